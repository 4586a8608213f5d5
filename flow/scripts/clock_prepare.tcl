# clock wires at M6's resistance, the middle of the M5 to M7 range that the trees are routed on, not the
# platform's estimate
set_wire_rc -clock -layer M6

# clk_core sinks held off the tree builder
# The clk_core tree is built by script after the builder has made the other trees (core_clock_tree.tcl), so
# every register and clock gate on the port's net is disconnected here and listed.
set block [ord::get_db_block]
set ::core_clock_sinks {}
foreach iterm [[$block findNet clk_core] getITerms] {
  if { [$iterm isInputSignal] } {
    set inst [$iterm getInst]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch $touch
    lappend ::core_clock_sinks $iterm
  }
}
utl::info FLW 966 "clk_core sinks held off the tree builder: [llength $::core_clock_sinks]."

# byte-clock SRAM clock gates and lane capture flops stay off the trees while they are built
# Each SRAM clock pin is driven by the clock gate of its wrapper. The tree builder would treat those gates as
# macro sinks and balance them on a tree of their own, so their clock inputs are held off and hung on a leaf of
# the register tree afterwards. The clk_core gates are already held above. The capture flops would otherwise
# land at the leaves of their byte clock's tree.
set block [ord::get_db_block]
set ::held_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] ni {clk wclk rclk} || [$iterm getNet] eq "NULL" } {
      continue
    }
    set gate [[[$iterm getNet] getFirstOutput] getInst]
    set clock_pin [$gate findITerm CLK]
    if { [$clock_pin getNet] eq "NULL" } {
      continue
    }
    lappend ::held_clock_pins [list $clock_pin [[$clock_pin getNet] getName] sram]
    $clock_pin disconnect
  }
}
foreach bterm [$block getBTerms] {
  if { ![regexp {^rx\d_(data|valid)\[} [$bterm getName]] } {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if { [llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "A" } {
    set loads [[[[[lindex $loads 0] getInst] findITerm Y] getNet] getITerms]
  }
  foreach iterm $loads {
    if { [[$iterm getMTerm] getName] eq "D" } {
      set flop [$iterm getInst]
      set clock_pin [$flop findITerm CLK]
      lappend ::held_clock_pins [list $clock_pin [[$clock_pin getNet] getName] capture]
      $flop setDoNotTouch 0
      $clock_pin disconnect
      $flop setDoNotTouch 1
    }
  }
}
utl::info FLW 960 "Clock pins held off the trees: [llength $::held_clock_pins]."
