set block [ord::get_db_block]

# nets of a built tree that clock registers directly, found through its buffers
# The walk stops at clock gates, so the leaves are those of the ungated register tree.
proc leaf_nets { net } {
  set leaves {}
  set pending [list $net]
  while { $pending ne {} } {
    set pending [lassign $pending current]
    set is_leaf 0
    foreach iterm [$current getITerms] {
      if { [[$iterm getMTerm] getIoType] ne "INPUT" } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [string match ICG* [$master getName]] } {
        continue
      }
      if { [$master isSequential] } {
        set is_leaf 1
      } elseif { [string match BUF* [$master getName]] && [[[$iterm getInst] findITerm Y] getNet] ne "NULL" } {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if { $is_leaf } {
      lappend leaves $current
    }
  }
  return $leaves
}

proc distance { iterm inst } {
  set pin [$iterm getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set box [$inst getBBox]
  return [expr { abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
}

# held clock pins back on the trees
# Each SRAM clock gate joins the register-tree leaf of its clock whose buffer is nearest, and each capture flop
# its byte clock's root net, which the hand-placed root buffer drives.
set hung 0
foreach entry $::held_clock_pins {
  lassign $entry iterm net_name kind
  set net [$block findNet $net_name]
  if { $kind eq "sram" } {
    set best {}
    foreach leaf [leaf_nets $net] {
      set driver [$leaf getFirstOutput]
      if { $driver eq "NULL" } {
        continue
      }
      set length [distance $iterm [$driver getInst]]
      if { $best eq {} || $length < [lindex $best 0] } {
        set best [list $length $leaf]
      }
    }
    if { $best ne {} } {
      set net [lindex $best 1]
    }
  }
  set held [$iterm getInst]
  set protected [$held isDoNotTouch]
  $held setDoNotTouch 0
  $iterm connect $net
  $held setDoNotTouch $protected
  incr hung
}
utl::info FLW 961 "Clock pins connected again: $hung."

# a buffer between each SRAM clock gate and its macro
# The macro's clock pin is 25 fF, which takes an ICGx1 about 150 ps at SS.
estimate_parasitics -placement
set sram_buffers 0
foreach entry $::held_clock_pins {
  lassign $entry iterm net_name kind
  if { $kind ne "sram" } {
    continue
  }
  set gate [$iterm getInst]
  set gated_net [[$gate findITerm GCLK] getNet]
  set location [$gate getLocation]
  set micron [$block getDbUnitsPerMicron]
  incr sram_buffers
  insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -net [$gated_net getName] \
    -location [list [expr { [lindex $location 0] / double($micron) }] [expr { [lindex $location 1] / double($micron) }]] \
    -buffer_name sram_clock_buffer_$sram_buffers -net_name sram_clock_net_$sram_buffers
}
utl::info FLW 965 "SRAM clock buffers inserted: $sram_buffers."

# constraints again with the trees built: port budgets now count from the mean clock arrival
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement

# early leaves of clk_core raised by delay buffers
# The tree builder balances the gated branches against the ungated ones only coarsely. A leaf net whose
# earliest sink is more than CLOCK_SKEW_TARGET ahead of the latest sink at the slow corner gets a chain of
# buffers in front of all its sinks, one for every CLOCK_BALANCE_STEP of the gap, a round at a time.
proc clock_leaf_arrivals { clock } {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [[$inst getMaster] isBlock] } {
      set pins {clk wclk rclk}
    } elseif { [[$inst getMaster] isSequential] && ![string match ICG* $master] } {
      set pins {CLK}
    } else {
      continue
    }
    foreach pin_name $pins {
      set iterm [$inst findITerm $pin_name]
      if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
        continue
      }
      set pin [get_pins [$inst getName]/$pin_name]
      if { [lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] < 0 } {
        continue
      }
      dict lappend leaves [[$iterm getNet] getName] [list [get_full_name $pin] [get_property $pin arrival_max_rise] $iterm]
    }
  }
  return $leaves
}

set balance_target $::env(CLOCK_SKEW_TARGET)
set balance_cell $::env(CLOCK_BALANCE_CELL)
set balance_step $::env(CLOCK_BALANCE_STEP)
set balance_count 0
for { set round 1 } { $round <= 4 } { incr round } {
  set leaves [clock_leaf_arrivals clk_core]
  set latest 0
  dict for {net sinks} $leaves {
    foreach sink $sinks {
      set latest [expr { max($latest, [lindex $sink 1]) }]
    }
  }
  set inserted 0
  dict for {net sinks} $leaves {
    set earliest [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
    if { $earliest >= $latest - $balance_target } {
      continue
    }
    set first_sink [lindex $sinks 0 2]
    set driver [[$first_sink getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      utl::warn FLW 967 "Clock leaf $net has no driving cell; its sinks are left as they are."
      continue
    }
    set location [[$driver getInst] getLocation]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr { [lindex $location 0] / double($micron) }] [expr { [lindex $location 1] / double($micron) }]]
    set steps [expr { max(1, int(($latest - $balance_target - $earliest) / $balance_step)) }]
    for { set step 0 } { $step < $steps } { incr step } {
      incr balance_count
      insert_buffer -buffer_cell $balance_cell -net [[$first_sink getNet] getName] -load_pins [lmap sink $sinks {lindex $sink 0}] \
        -location $location -buffer_name clock_balance_$balance_count -net_name clock_balance_net_$balance_count
    }
    incr inserted
  }
  utl::info FLW 964 [format "Clock balance round %d: latest sink %.1f ps, %d leaves delayed." $round $latest $inserted]
  if { $inserted == 0 } {
    break
  }
  estimate_parasitics -placement
}

source $::env(FLOW_SCRIPTS)/clock_report.tcl
report_stage_timing cts_before_repair

# setup repair, then hold repair
# The capture flops are clocked about 300 ps ahead of the rest of their domain, so hold repair buffers the
# nets that they drive. It cannot while the flops are dont_touch (RSZ-3009), so that is lifted for the repair.
# Hold buffers are capped at 10% of the instances: past that the skew between the tree's branches needs fixing,
# and the repair slows to a crawl. The cap ends the repair with RSZ-0060, which is reported and passed over.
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
