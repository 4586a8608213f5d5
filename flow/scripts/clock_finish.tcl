source $::env(FLOW_SCRIPTS)/clock_connect.tcl

# constraints again with the trees built: port budgets now count from the mean clock arrival
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement

# scan chains in the clock tree's order, so that few shift paths need hold buffers
source $::env(FLOW_SCRIPTS)/scan_reorder.tcl

source $::env(FLOW_SCRIPTS)/clock_report.tcl
report_stage_timing cts_before_repair

# capture flops open to repair
# They are dont_touch against resizing, which also stops repair on the nets at their pins (ODB-0370 on a scan
# enable, RSZ-3009 on a data output), so that is lifted until hold repair has run. Hold repair buffers the nets
# they drive, because they are clocked about 250 ps ahead of the rest of their domain.
set capture_flops {}
foreach entry $::held_clock_pins {
  lassign $entry iterm net_name kind
  if { $kind eq "capture" } {
    lappend capture_flops [$iterm getInst]
  }
}
foreach flop $capture_flops {
  $flop setDoNotTouch 0
}

# design repair for the clock-gate clones' new loads on the enable and test_mode nets, setup repair, then
# hold repair
# Hold buffers are capped at 10% of the instances, since past that the repair slows to a crawl. A repair that
# reaches the cap ends with RSZ-0060, which is reported and passed over.
estimate_parasitics -placement
repair_design
repair_timing_helper -setup
if { [catch { repair_timing_helper -hold -max_buffer_percent 10 } message] } {
  utl::warn FLW 963 "Hold repair stopped: $message"
}
foreach flop $capture_flops {
  $flop setDoNotTouch 1
}
detailed_placement
check_placement
estimate_parasitics -placement
report_stage_timing cts
