set block [ord::get_db_block]

# nets of a built tree that clock registers, found through its buffers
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
# Each SRAM pin joins the leaf of its clock's tree whose buffer is nearest, and each capture flop its byte
# clock's root net, which the hand-placed root buffer drives.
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

# constraints again with the trees built: port budgets now count from the mean clock arrival
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement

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
