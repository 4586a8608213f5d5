# clock wires at M5's resistance, which the trees are routed on, not the platform's estimate
set_wire_rc -clock -layer M5

# SRAM clock pins and lane capture flops stay off the trees while they are built
# The tree builder would give the SRAMs a macro tree of their own, clocked apart from the flops, and would put
# the capture flops at the leaves of their byte clock's tree. Both are connected again once the trees stand.
set block [ord::get_db_block]
set ::held_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL" } {
      lappend ::held_clock_pins [list $iterm [[$iterm getNet] getName] sram]
      $iterm disconnect
    }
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
