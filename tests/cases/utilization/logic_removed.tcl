# A database with its logic removed, leaving the macros and taps. check_utilization.py must fail it.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set logic {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE" } {
    lappend logic $inst
  }
}
foreach inst $logic {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}

write_db $::env(BAD_ODB)
