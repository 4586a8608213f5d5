# A database whose lane pins rx0_data[0] and rx0_data[1] drive each other's lane buffer, so that two bits of
# lane 0 of port 0 trade places. netlist_workload.py must fail the workload run.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# the input pin of each lane buffer
set buffer_inputs {}
foreach name {rx0_data[0] rx0_data[1]} {
  set net [[$block findBTerm $name] getNet]
  $net setDoNotTouch 0
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    puts "FAIL $name drives [llength $loads] pins, not one lane buffer"
    exit 1
  }
  [[lindex $loads 0] getInst] setDoNotTouch 0
  lappend buffer_inputs $net [lindex $loads 0]
}

lassign $buffer_inputs first_net first_input second_net second_input
$first_input disconnect
$second_input disconnect
$first_input connect $second_net
$second_input connect $first_net

write_db $::env(BAD_ODB)
