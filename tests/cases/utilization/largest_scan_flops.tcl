# The floorplan database with every scan flop at the kit's largest scan flop, as a scan swap that took the wrong
# drive would leave it, about 3.3 points higher. check_utilization.py and check_floorplan.py must fail it.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
  if { ![regexp {^SDF([HL])x[123]_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge vt] } {
    continue
  }
  $inst setDoNotTouch 0
  if { ![$inst swapMaster [$db findMaster SDF${edge}x4_ASAP7_75t_$vt]] } {
    puts "FAIL no swap for [$inst getName]"
    exit 1
  }
  incr swapped
}
puts "flops swapped to drive 4: $swapped"

write_db $::env(BAD_ODB)
