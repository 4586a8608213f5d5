# The floorplan database with every scan flop swapped back to the plain flop that synthesis chose, as the cell area
# stood before the scan swap, about 2.7 points lower. check_utilization.py and check_floorplan.py must fail it.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set swapped 0
foreach inst [$block getInsts] {
  if { ![regexp {^SDF([HL])x(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt] } {
    continue
  }
  set plain [$db findMaster DFF${edge}QNx${drive}_ASAP7_75t_$vt]
  if { $plain eq "NULL" } {
    puts "FAIL no plain flop for [$inst getName]"
    exit 1
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $plain $name]
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$flop findITerm $pin] connect $net
    }
  }
  incr swapped
}
puts "flops swapped back: $swapped"

write_db $::env(BAD_ODB)
