# A database in which every standard cell with an SLVT twin is swapped to it. check_slvt.py must fail it.
read_db $::env(GOOD_ODB)
set db [ord::get_db]

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t)_(L|R)$} [$master getName] -> stem] } {
    continue
  }
  set twin [$db findMaster ${stem}_SL]
  if { $twin ne "NULL" } {
    $inst setDoNotTouch 0
    $inst swapMaster $twin
  }
}

write_db $::env(BAD_ODB)
