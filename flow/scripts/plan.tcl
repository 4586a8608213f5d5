proc um { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc bits { name msb lsb } {
  set names {}
  set step [expr { $msb >= $lsb ? -1 : 1 }]
  for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
    lappend names $name\[$bit\]
  }
  return $names
}

# boundary point and inward direction for a position along an outer edge
proc edge_point { edge along } {
  switch $edge {
    top   { return [list $along [um $::env(OUTLINE_HEIGHT)] down] }
    right { return [list [um $::env(OUTLINE_WIDTH)] $along left] }
  }
}

# ports 0 and 1 on the notch's top edge, 2 and 3 on its right edge
proc port_edge { port } {
  return [expr { $port < 2 ? "notch_top" : "notch_right" }]
}

proc site_size { } {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  return [list [$site getWidth] [$site getHeight]]
}

# the PHY's order walking clockwise round the notch: lane 0, lane 1, clock and reset, lane 2, lane 3
proc lane_slot_names { port } {
  set slots {}
  foreach lane {0 1 clock 2 3} {
    if { $lane eq "clock" } {
      lappend slots [list rx_byteclk$port clock] [list rx${port}_rst_n reset]
      continue
    }
    lappend slots [list rx${port}_valid\[$lane\] lane]
    foreach name [bits rx${port}_data [expr {8 * $lane + 7}] [expr {8 * $lane}]] {
      lappend slots [list $name lane]
    }
  }
  return $slots
}

# slots of one port as {name kind x y}, at the slot's centre on the notch edge
# Slots on the top edge are LANE_SLOT_SITES sites apart, those on the right edge LANE_SLOT_ROWS rows,
# so that each capture flop stands square to its pin.
proc lane_slots { port } {
  lassign [site_size] site_width row_height
  set names [lane_slot_names $port]
  set count [llength $names]
  set result {}
  if { [port_edge $port] eq "notch_top" } {
    set region [expr { [um $::env(NOTCH_WIDTH)] / 2 }]
    set start [expr { $port * $region }]
    set pitch [expr { $::env(LANE_SLOT_SITES) * $site_width }]
    set margin [expr { (($region - $count * $pitch) / 2 / $site_width) * $site_width }]
    set index 0
    foreach slot $names {
      set x [expr { $start + $margin + $index * $pitch + $pitch / 2 }]
      lappend result [list {*}$slot $x [um $::env(NOTCH_HEIGHT)]]
      incr index
    }
  } else {
    set region_rows [expr { [um $::env(NOTCH_HEIGHT)] / 2 / $row_height }]
    set top_row [expr { (4 - $port) * $region_rows - 1 }]
    set used [expr { ($count - 1) * $::env(LANE_SLOT_ROWS) + 1 }]
    set first [expr { $top_row - ($region_rows - $used) / 2 }]
    set index 0
    foreach slot $names {
      set row [expr { $first - $index * $::env(LANE_SLOT_ROWS) }]
      lappend result [list {*}$slot [um $::env(NOTCH_WIDTH)] [expr { $row * $row_height + $row_height / 2 }]]
      incr index
    }
  }
  return $result
}
