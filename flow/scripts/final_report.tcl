# parasitics at each corner
# The stock report reads the SPEF once, which leaves the fast corner's hold a few picoseconds off sign-off's.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source $::env(FLOW_SCRIPTS)/clock_report.tcl
report_stage_timing final
