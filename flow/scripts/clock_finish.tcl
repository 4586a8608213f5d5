source $::env(FLOW_SCRIPTS)/clock_connect.tcl

# constraints again with the trees built: port budgets now count from the mean clock arrival
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/clock_report.tcl
report_stage_timing cts_before_repair

# design repair for the clock-gate clones' new loads on the enable and test_mode nets, setup repair, then
# hold repair
# The capture flops are clocked about 300 ps ahead of the rest of their domain, so hold repair buffers the
# nets that they drive. It cannot while the flops are dont_touch (RSZ-3009), so that is lifted for the repair.
# Hold buffers are capped at 10% of the instances: past that the skew between the tree's branches needs fixing,
# and the repair slows to a crawl. The cap ends the repair with RSZ-0060, which is reported and passed over.
# the clock-gate clones add loads to the enable and test_mode nets
# A net driven by an input port is left alone by design repair, so test_mode, which now reaches every leaf clock
# gate's SE pin, and scan_en each get a buffer at their pin, and repair then builds the rest of their trees.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach port {test_mode scan_en} {
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2.0 / $micron }]
  set y [expr { [[$block getCoreArea] yMax] / double($micron) - 2.0 }]
  insert_buffer -buffer_cell $::env(TEST_PORT_BUFFER) -net [[[$block findBTerm $port] getNet] getName] -location [list $x $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
estimate_parasitics -placement
repair_design
repair_timing_helper -setup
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
