# clk_core balance by sizing
# Each quadrant buffer is sized one step up or down, and each tap one step down, when the mean arrival at the leaf
# outputs below it is more than CLOCK_BALANCE_TOLERANCE from the median, a level at a time from the top. A tap
# is never sized up for lateness: that raised its quadrant buffer's load and made every other tap of that buffer
# later. Leaves keep the size that their load gives. Sizing keeps the depth of every path, and no cell is added.
set block [ord::get_db_block]
set_propagated_clock [get_clocks clk_core]
estimate_parasitics -placement

set ladders [list BUF [split $::env(CLOCK_BUFFER_LADDER)] ICG [split $::env(CLOCK_GATE_LADDER)]]
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)

# leaf outputs below a driver, through the tree's buffers and gates
proc leaf_pins { inst } {
  set found {}
  set pending [list $inst]
  while { $pending ne {} } {
    set pending [lassign $pending current]
    set name [$current getName]
    set output [expr { [string match ICG* [[$current getMaster] getName]] ? "GCLK" : "Y" }]
    set net [[$current findITerm $output] getNet]
    set below {}
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if { [$iterm isInputSignal] && ![[$load getMaster] isSequential] && ![[$load getMaster] isBlock] } {
        lappend below $load
      } elseif { [$iterm isInputSignal] && [string match ICG* [[$load getMaster] getName]] } {
        lappend below $load
      }
    }
    if { $below eq {} } {
      lappend found "$name/$output"
    } else {
      lappend pending {*}$below
    }
  }
  return $found
}

proc arrival { pin_name } {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# leaf gates: register and SRAM clock gates that a tap drives
set leaf_gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL" } {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if { $driver ne "NULL" && [string match clock_tap_* [[$driver getInst] getName]] } {
      lappend leaf_gates $inst
    }
  }
}
for { set round 1 } { $round <= $::env(CLOCK_BALANCE_ROUNDS) } { incr round } {
  foreach pattern {clock_quadrant_* clock_tap_*} {
    set drivers [lmap inst [$block getInsts] {expr { [string match $pattern [$inst getName]] ? $inst : [continue] }}]
    set all {}
    set means {}
    foreach inst $drivers {
      set times [lmap pin [leaf_pins $inst] {arrival $pin}]
      lappend all {*}$times
      dict set means $inst [expr { [tcl::mathfunc::double [tcl::mathop::+ {*}$times]] / [llength $times] }]
    }
    set sorted [lsort -real $all]
    set median [lindex $sorted [expr { [llength $sorted] / 2 }]]
    set resized 0
    dict for {inst mean} $means {
      set master [[$inst getMaster] getName]
      set ladder [dict get $ladders [string range $master 0 2]]
      set step [lsearch -exact $ladder $master]
      if { $step < 0 } {
        continue
      }
      if { $mean < $median - $tolerance && $step > 0 } {
        incr step -1
      } elseif { $mean > $median + $tolerance && $step < [llength $ladder] - 1 && $pattern ne "clock_tap_*" } {
        incr step 1
      } else {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $step]]
      incr resized
    }
    estimate_parasitics -placement
    utl::info FLW 991 [format "Clock balance round %d, %s: median leaf %.1f ps, spread %.1f to %.1f ps, %d resized." \
      $round $pattern $median [lindex $sorted 0] [lindex $sorted end] $resized]
  }
}

# arrival at each level of the tree, slow corner
proc level_spread { label pins } {
  set times [lsort -real [lmap pin $pins {arrival $pin}]]
  set count [llength $times]
  utl::info FLW 992 [format "clk_core %-12s %5d pins, arrival %.1f to %.1f ps, median %.1f ps" $label $count \
    [lindex $times 0] [lindex $times end] [lindex $times [expr { $count / 2 }]]]
}
foreach {label pattern pin} {junction clock_junction A squares clock_square_* A quadrants clock_quadrant_* A taps clock_tap_* A \
                              leaves clock_leaf_* A} {
  level_spread $label [lmap inst [$block getInsts] {expr { [string match $pattern [$inst getName]] ? "[$inst getName]/$pin" : [continue] }}]
}
level_spread "leaf gates" [lmap inst $leaf_gates {expr { "[$inst getName]/CLK" }}]
level_spread "leaf outputs" [concat [lmap inst [$block getInsts] {expr { [string match clock_leaf_* [$inst getName]] ? "[$inst getName]/Y" : [continue] }}] \
  [lmap inst $leaf_gates {expr { "[$inst getName]/GCLK" }}]]
