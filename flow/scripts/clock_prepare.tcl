# clock wires at M5's resistance, which the trees are routed on, not the platform's estimate
set_wire_rc -clock -layer M5

# clk_core root buffer at its pin
# Without it the tree starts wherever the builder puts its first buffer, and the port drives that wire alone.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $micron }]
set root_y [expr { [[$block getCoreArea] yMax] / double($micron) - 2.0 }]
insert_buffer -buffer_cell $::env(CORE_CLOCK_ROOT_CELL) -net clk_core -location [list $root_x $root_y] \
  -buffer_name clk_core_root -net_name clk_core_tree

# clock gates at the centre of their registers
# Placement puts a gate beside its enable logic, since it leaves the high-fanout gated net out. The gate then
# drives a long wire to the root of its own tree.
set moved_gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if { $gated_net eq "NULL" } {
    continue
  }
  set x 0
  set y 0
  set loads 0
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set location [[$iterm getInst] getLocation]
    set x [expr { $x + [lindex $location 0] }]
    set y [expr { $y + [lindex $location 1] }]
    incr loads
  }
  if { $loads < 2 } {
    continue
  }
  $inst setLocation [expr { $x / $loads }] [expr { $y / $loads }]
  incr moved_gates
}
utl::info FLW 966 "Clock gates moved to the centre of their registers: $moved_gates."

# SRAM clock gates and lane capture flops stay off the trees while they are built
# Each SRAM clock pin is driven by the clock gate of its wrapper. The tree builder would treat those gates as
# macro sinks and balance them on a tree of their own, so their clock inputs are held off and hung on a leaf of
# the register tree afterwards. The capture flops would otherwise land at the leaves of their byte clock's tree.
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
