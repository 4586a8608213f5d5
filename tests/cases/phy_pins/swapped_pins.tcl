# A database in which two lane pins of port 1 trade places and one lane pin of port 2 moves from M4 to M5.
# check_phy_pins.tcl must fail the order, both moved centres and the layer.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc pin_box {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc move_pin {name layer_name x_min y_min x_max y_max} {
  set term [[ord::get_db_block] findBTerm $name]
  foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer $layer_name] $x_min $y_min $x_max $y_max
  $pin setPlacementStatus FIRM
}

set third [pin_box {rx1_data[3]}]
set fourth [pin_box {rx1_data[4]}]
move_pin {rx1_data[3]} {*}$fourth
move_pin {rx1_data[4]} {*}$third

set valid [pin_box {rx2_valid[0]}]
move_pin {rx2_valid[0]} M5 {*}[lrange $valid 1 end]

write_db $::env(BAD_ODB)
