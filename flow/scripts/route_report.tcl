# nets held by route_prepare.tcl
foreach net $::held_nets {
  $net setDoNotTouch 0
}

source $::env(FLOW_SCRIPTS)/clock_report.tcl
report_stage_timing global_route
