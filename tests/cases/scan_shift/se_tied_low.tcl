# A stitched database in which one flop in the middle of chain 12 has its scan enable tied low, so that it takes
# its functional input in shift. scan_shift_sim.py must fail chain 12 and no other.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set chains [open $::env(GOOD_CHAINS)]
set chain -1
set position 0
while { [gets $chains line] >= 0 } {
  if { [regexp {^chain (\d+) } $line -> chain] } {
    set position 0
  } elseif { $chain == 12 && [incr position] == 100 } {
    set flop [$block findInst [string trim $line]]
    break
  }
}
close $chains

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_enable_tie]
set low [odb::dbNet_create $block scan_enable_low]
[$tie findITerm L] connect $low
$tie setLocation {*}[$flop getLocation]
$tie setPlacementStatus PLACED
set touch [$flop isDoNotTouch]
$flop setDoNotTouch 0
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
$flop setDoNotTouch $touch

write_db $::env(BAD_ODB)
