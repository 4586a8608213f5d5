source $::env(FLOW_SCRIPTS)/clock_connect.tcl

# far registers of the built trees' leaves
# The tree builder's clusters can leave a register far from its leaf buffer: one byte-clock register stood 117 um
# from it and saw 118 ps of clock slew against sign-off's 60. Registers beyond CLOCK_FAR_SINK um get a buffer of
# their own at their centre.
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set far_buffers 0
foreach net [[ord::get_db_block] getNets] {
  set driver [$net getFirstOutput]
  if { ![string match clknet_leaf_* [$net getName]] || $driver eq "NULL" } {
    continue
  }
  set origin [[$driver getInst] getBBox]
  set far {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set length [expr { abs([$box xMin] + [$box xMax] - [$origin xMin] - [$origin xMax]) / 2.0 \
                     + abs([$box yMin] + [$box yMax] - [$origin yMin] - [$origin yMax]) / 2.0 }]
    if { [$iterm isInputSignal] && $length > $::env(CLOCK_FAR_SINK) * $micron } {
      lappend far $iterm
    }
  }
  if { $far eq {} } {
    continue
  }
  set x 0.0
  set y 0.0
  foreach iterm $far {
    set box [[$iterm getInst] getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 / $micron / [llength $far] }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 / $micron / [llength $far] }]
  }
  incr far_buffers
  insert_buffer -buffer_cell $::env(CLOCK_FAR_SINK_BUFFER) -net [$net getName] \
    -load_pins [lmap iterm $far {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
    -location [list $x $y] -buffer_name clock_far_buffer_$far_buffers -net_name clock_far_net_$far_buffers
}
utl::info FLW 967 "Buffers for far registers of the built trees: $far_buffers."

# constraints again with the trees built: port budgets now count from the mean clock arrival
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/port_hold_margin.tcl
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

# test_mode tree to the clock gates
# The tree builder's clones join their gate's SE net, so test_mode reaches about eight times the clock gates that
# placement buffered it for. Left to design repair, it became a chain of large buffers whose last, a BUFx24, drove
# 112 SE pins over 27 x 66 um, and sign-off measured 0.3206 ns of slew at FF against its 0.32 ns limit on release
# 1.1's first build (runs/derivative-outline.rst). test_mode is static in both modes, so the buffers behind its
# port buffer are taken out and its loads get a tree of their own, built as the placement stage builds scan_en's.
source $::env(FLOW_SCRIPTS)/fanout_tree.tcl
proc is_buffer { inst } {
  set master [$inst getMaster]
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } { incr inputs }
    if { [$mterm getIoType] eq "OUTPUT" } { incr outputs }
  }
  return [expr { [string match BUF* [$master getName]] && $inputs == 1 && $outputs == 1 && ![$inst isDoNotTouch] }]
}
set block [ord::get_db_block]
set test_mode [[$block findBTerm test_mode] getNet]
set port_loads [lmap iterm [$test_mode getITerms] {expr { [$iterm isInputSignal] ? $iterm : [continue] }}]
if { [llength $port_loads] == 1 && [is_buffer [[lindex $port_loads 0] getInst]] } {
  set test_mode [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}
set pending [list $test_mode]
set sinks {}
set removed {}
while { $pending ne {} } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      lappend removed $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  reconnect $iterm $test_mode
}
foreach inst $removed {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set levels [fanout_tree $test_mode [[ord::get_db] findMaster $::env(TEST_MODE_BUFFER)] $::env(TEST_MODE_FANOUT)]
utl::info FLW 964 "test_mode reaches [llength $sinks] loads through a tree of $levels levels, in place of [llength $removed] buffers."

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
