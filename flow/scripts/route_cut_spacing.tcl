# V1 corner spacing at the cells' own cuts, before detailed routing
# The kit's deck asks 23 nm between the corners of two V1 cuts (V1.S.2), but the technology LEF gives V1 only its
# 18 nm spacing, so the router can land a VIA12 18 nm from a cut of the cell itself. In the second closure run it
# did so 15 times, 13 of them on the M1 part of a clock gate's CLK pin beside that pin's own V1 (runs/third-closure.rst).
# Every V1 cut of every master, pins and obstructions, gets a V1 obstruction ROUTE_CUT_CORNER_SPACING less the
# edge spacing wider on each side. A router cut at the edge spacing from it is then at the corner spacing from the
# cut in every direction. Pin access sees the obstructions as the cell's own, and the router checks its cuts against
# them. OpenDB cannot take a box out of a master again, so the obstructions stay in the database's masters; the
# GDS takes the cells' layout from the kit.
source $::env(FLOW_SCRIPTS)/cut_spacing.tcl

proc widen_cell_cuts {} {
  set tech [ord::get_db_tech]
  set layer [$tech findLayer V1]
  set units [$tech getDbUnitsPerMicron]
  set bloat [expr { round($::env(ROUTE_CUT_CORNER_SPACING) * $units) - [$layer getSpacing] }]
  if { $bloat <= 0 } {
    utl::error FLW 976 "ROUTE_CUT_CORNER_SPACING $::env(ROUTE_CUT_CORNER_SPACING) um is not over V1's spacing."
  }
  set masters 0
  set boxes 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master isBlock] } {
        continue
      }
      set cuts [master_cuts $master]
      if { $cuts eq {} } {
        continue
      }
      foreach cut $cuts {
        lassign $cut x1 y1 x2 y2
        odb::dbBox_create $master $layer [expr { $x1 - $bloat }] [expr { $y1 - $bloat }] [expr { $x2 + $bloat }] \
          [expr { $y2 + $bloat }]
        incr boxes
      }
      incr masters
    }
  }
  utl::info FLW 977 "V1 obstructions $bloat database units wider than the cells' cuts: $boxes in $masters masters."
}

widen_cell_cuts
