# A database with eight buffers in front of the clock pin of the capture flop of rx1_data[13], in lane 1 of
# port 1. check_lane_skew.tcl must fail that lane and port 1.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# the capture flop behind the lane buffer
foreach buffer_input [[[$block findBTerm {rx1_data[13]}] getNet] getITerms] {
  foreach iterm [[[[$buffer_input getInst] findITerm Y] getNet] getITerms] {
    if { [[$iterm getMTerm] getName] eq "D" } {
      set flop [$iterm getInst]
    }
  }
}
set pin [$flop findITerm CLK]
set net [$pin getNet]
lassign [$flop getLocation] x y
$flop setDoNotTouch 0
$net setDoNotTouch 0
$pin disconnect
for {set index 0} {$index < 8} {incr index} {
  set buffer [odb::dbInst_create $block $buffer_master lane_delay_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block lane_delayed_$index]
  [$buffer findITerm Y] connect $net
}
$pin connect $net

write_db $::env(BAD_ODB)
