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

# the clk_core tree on the held sinks, then legal places for every new cell
source $::env(FLOW_SCRIPTS)/core_clock_tree.tcl
detailed_placement
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
