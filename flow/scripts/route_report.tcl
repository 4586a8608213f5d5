# nets held by route_prepare.tcl
foreach net $::held_nets {
  $net setDoNotTouch 0
}

# the constraints' own hold uncertainty again at the pins that branch_hold_margin.tcl raised
if { [llength $::branch_hold_pins] > 0 } {
  unset_clock_uncertainty -hold $::branch_hold_pins
}

source $::env(FLOW_SCRIPTS)/clock_report.tcl
report_stage_timing global_route
