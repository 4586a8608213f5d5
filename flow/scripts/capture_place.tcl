source $::env(FLOW_SCRIPTS)/plan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
lassign [site_size] site_width row_height

proc row_at { x y } {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { [$box yMin] == $y && [$box xMin] - [um 1] <= $x && $x < [$box xMax] } {
      return $row
    }
  }
  utl::error FLW 930 "No row at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um."
}

# occupied stretches of each row, from the taps, end caps and macros already placed
proc occupied_rows { } {
  set occupied {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
      continue
    }
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] $inst]
  }
  return $occupied
}

proc occupants { x1 x2 y } {
  set found {}
  dict for {bottom stretches} $::occupied {
    if { $bottom > $y } {
      continue
    }
    foreach stretch $stretches {
      lassign $stretch left right top inst
      if { $y < $top && $left < $x2 && $x1 < $right } {
        lappend found $inst
      }
    }
  }
  return $found
}

proc occupy { inst } {
  set box [$inst getBBox]
  dict lappend ::occupied [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] $inst]
}

proc vacate { inst } {
  set bottom [[$inst getBBox] yMin]
  dict set ::occupied $bottom [lsearch -all -inline -not -index 3 [dict get $::occupied $bottom] $inst]
}

# fix a cell in the row at y, at x or as near as other cells allow
# A tap cell in the way moves aside by a few sites instead, which keeps every flop square to its pin.
proc place_in_row { inst x y } {
  lassign [site_size] site_width row_height
  set width [[$inst getMaster] getWidth]
  set row [row_at $x $y]
  set row_left [[$row getBBox] xMin]
  set row_right [[$row getBBox] xMax]
  set base [expr { $row_left + round(double($x - $row_left) / $site_width) * $site_width }]
  foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    set left [expr { $base + $shift * $site_width }]
    set right [expr { $left + $width }]
    if { $left < $row_left || $right > $row_right } {
      continue
    }
    set blocking [occupants $left $right $y]
    if { [lsearch -not -glob [lmap b $blocking {[$b getMaster] getName}] TAPCELL*] >= 0 } {
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    occupy $inst
    foreach tap $blocking {
      move_tap $tap $row
    }
    return
  }
  utl::error FLW 931 "No free site for [$inst getName] near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um."
}

proc move_tap { tap row } {
  lassign [site_size] site_width row_height
  vacate $tap
  lassign [$tap getLocation] x y
  set width [[$tap getMaster] getWidth]
  for {set shift 1} {$shift <= 40} {incr shift} {
    foreach left [list [expr {$x + $shift * $site_width}] [expr {$x - $shift * $site_width}]] {
      if { $left >= [[$row getBBox] xMin] && $left + $width <= [[$row getBBox] xMax] && [occupants $left [expr {$left + $width}] $y] eq {} } {
        set status [$tap getPlacementStatus]
        $tap setPlacementStatus PLACED
        $tap setLocation $left $y
        $tap setPlacementStatus $status
        occupy $tap
        return
      }
    }
  }
  utl::error FLW 934 "No free site for tap [$tap getName]."
}

# capture flop: the one flop whose D the lane pin drives
proc capture_flop { port_name } {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set flops {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D" } {
      lappend flops [$iterm getInst]
    }
  }
  if { [llength $flops] != 1 || [llength [$net getITerms]] != 1 } {
    utl::error FLW 932 "Pin $port_name drives [llength [$net getITerms]] loads, not one capture flop."
  }
  return [lindex $flops 0]
}

proc pin_offset_x { master pin_name } {
  set box [lindex [[lindex [[$master findMTerm $pin_name] getMPins] 0] getGeometry] 0]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

set ::occupied [occupied_rows]

# byte clock roots: the clock tree is built below each root later
set root_master [$db findMaster $::env(BYTE_CLOCK_ROOT_CELL)]
foreach port {0 1 2 3} {
  set name rx_byteclk$port
  set clock_net [[$block findBTerm $name] getNet]
  set root_net [odb::dbNet_create $block ${name}_tree]
  $root_net setSigType CLOCK
  foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  set root [odb::dbInst_create $block $root_master ${name}_root]
  [$root findITerm A] connect $clock_net
  [$root findITerm Y] connect $root_net
}

# lane buffers: one of the same cell between every lane pin and its capture flop
set ::buffer_master [$db findMaster $::env(LANE_BUFFER_CELL)]
proc lane_buffer { port_name flop } {
  set block [ord::get_db_block]
  set name [string map {[ _ ] {}} $port_name]
  set buffered [odb::dbNet_create $block ${name}_buffered]
  set buffer [odb::dbInst_create $block $::buffer_master ${name}_buffer]
  set data [$flop findITerm D]
  set lane_net [$data getNet]
  $data disconnect
  $data connect $buffered
  [$buffer findITerm A] connect $lane_net
  [$buffer findITerm Y] connect $buffered
  return $buffer
}

# lane buffers, capture flops and roots at their slots
# The buffer takes the first row or site inside the core, square to the pin, and its flop the next one inward:
# the row above on the top edge, the sites to the right on the right edge.
foreach port {0 1 2 3} {
  foreach slot [lane_slots $port] {
    lassign $slot name kind x y
    if { $kind eq "lane" } {
      set flop [capture_flop $name]
      set inst [lane_buffer $name $flop]
      set pin_name A
    } elseif { $kind eq "clock" } {
      set inst [$block findInst ${name}_root]
      set pin_name A
    } else {
      continue
    }
    if { [port_edge $port] eq "notch_top" } {
      set first_row [expr { $y + [um $::env(CORE_MARGIN)] }]
      place_in_row $inst [expr { $x - [pin_offset_x [$inst getMaster] $pin_name] }] $first_row
      if { $kind eq "lane" } {
        set flop_x [expr { [lindex [$inst getLocation] 0] + [pin_offset_x [$inst getMaster] Y] - [pin_offset_x [$flop getMaster] D] }]
        place_in_row $flop $flop_x [expr { $first_row + $row_height }]
      }
    } else {
      set row_y [expr { $y - $row_height / 2 }]
      place_in_row $inst [expr { $x + [um $::env(CORE_MARGIN)] }] $row_y
      if { $kind eq "lane" } {
        place_in_row $flop [[$inst getBBox] xMax] $row_y
      }
    }
  }
  utl::info FLW 933 "Lane buffers, capture flops and byte clock root of port $port placed."
}
