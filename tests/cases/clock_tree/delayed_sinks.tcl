# A database with twelve buffers in front of the clock pin of one clk_core flop and of the capture flop of
# rx2_valid[0]. check_clocks.tcl must fail clk_core skew and the capture insertion of rx_byteclk2.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

proc delay_clock { flop count } {
  set block [ord::get_db_block]
  set pin [$flop findITerm CLK]
  set net [$pin getNet]
  lassign [$flop getLocation] x y
  set touch [$flop isDoNotTouch]
  $flop setDoNotTouch 0
  $net setDoNotTouch 0
  $pin disconnect
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $::buffer_master [$flop getName]_delay_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block [$flop getName]_delayed_$index]
    [$buffer findITerm Y] connect $net
  }
  $pin connect $net
  $flop setDoNotTouch $touch
}

foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] && [string match *u_regs.* [$inst getName]] } {
    delay_clock $inst 12
    break
  }
}
# the capture flop behind the lane buffer
foreach buffer_input [[[$block findBTerm {rx2_valid[0]}] getNet] getITerms] {
  foreach iterm [[[[$buffer_input getInst] findITerm Y] getNet] getITerms] {
    if { [[$iterm getMTerm] getName] eq "D" } {
      delay_clock [$iterm getInst] 12
    }
  }
}

write_db $::env(BAD_ODB)
