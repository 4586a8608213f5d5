# V1 corner pairs after detailed routing
# Counts router V1 cuts under ROUTE_CUT_CORNER_SPACING, corner to corner, from a cut of a cell, and those under
# V1's edge spacing, on the whole die, into reports/route_cut_spacing.txt. The master obstructions that
# route_cut_spacing.tcl added are not counted as cuts, since master_cuts reads the cuts of the LEF's size only.
source $::env(FLOW_SCRIPTS)/cut_spacing.tcl
set pairs [find_cut_pairs $::env(ROUTE_CUT_CORNER_SPACING)]
write_cut_pairs $pairs $::env(REPORTS_DIR)/route_cut_spacing.txt
utl::info FLW 978 "Router V1 cuts near a cell's own cut: [llength [lsearch -all -index 6 $pairs corner]] under\
  $::env(ROUTE_CUT_CORNER_SPACING) um corner to corner, [llength [lsearch -all -index 6 $pairs edge]] under the edge\
  spacing; see $::env(REPORTS_DIR)/route_cut_spacing.txt."
