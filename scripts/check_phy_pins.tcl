set check phy_pins
set root [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {reason} {
  puts "FAIL $::check: $reason"
  incr ::failures
}

proc stop {reason} {
  fail $reason
  exit 1
}

proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

# the PHY's order round the notch: lane 0 (valid, data 7 to 0), lane 1, byte clock and reset, lane 2, lane 3
proc port_order {port} {
  set names {}
  foreach lane {0 1 2 3} {
    if {$lane == 2} {
      lappend names rx_byteclk$port rx${port}_rst_n
    }
    lappend names "rx${port}_valid\[$lane\]"
    for {set bit 7} {$bit >= 0} {incr bit -1} {
      lappend names "rx${port}_data\[[expr {8 * $lane + $bit}]\]"
    }
  }
  return $names
}

set expected {}
set expected_edge {}
foreach port {0 1 2 3} {
  foreach name [port_order $port] {
    lappend expected $name
    dict set expected_edge $name [expr {$port < 2 ? "top" : "right"}]
  }
}

set odb [file normalize [setting CHECK_ODB $root/build/flow/results/asap7/csi_capture/base/6_final.odb]]
set phy_lef [file normalize [setting PHY_LEF $root/views/phy/dphy_receiver.lef]]
set phy_views [file dirname $phy_lef]
set phy_libs [list $phy_views/dphy_receiver_early.lib $phy_views/dphy_receiver_late.lib]
set phy_model $phy_views/dphy_receiver.v
foreach path [list $odb $phy_lef {*}$phy_libs $phy_model] {
  if {![file exists $path]} {
    stop "missing $path"
  }
}
read_db $odb
read_lef $phy_lef
set block [ord::get_db_block]
set phy [[ord::get_db] findMaster dphy_receiver]
if {$phy eq "NULL"} {
  stop "$phy_lef has no macro dphy_receiver"
}
puts "INFO $check: block $odb, PHY $phy_lef"

# notch from the die outline: an L whose missing corner is at the lower left
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend corners [list [$point getX] [$point getY]]
}
set corners [lsort -unique $corners]
set inner [lmap corner $corners {
  lassign $corner x y
  expr {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax] ? $corner : [continue]}
}]
if {[llength $corners] != 6 || [llength $inner] != 1 || [list [$die xMin] [$die yMin]] in $corners} {
  stop "the die is not an L with its notch at the lower left: corners $corners"
}
lassign [lindex $inner 0] notch_width notch_height
if {[$die xMin] != 0 || [$die yMin] != 0} {
  stop "the die's lower-left corner is not at the origin"
}
puts "INFO $check: notch [um $notch_width] x [um $notch_height] um in a [um [$die xMax]] x [um [$die yMax]] um box"
if {[$phy getWidth] != $notch_width || [$phy getHeight] != $notch_height} {
  fail "the PHY is [um [$phy getWidth]] x [um [$phy getHeight]] um, the notch [um $notch_width] x [um $notch_height] um"
}

# Each pin is one rectangle. A PHY pin lies on its top or right edge and a block pin on the notch's top or
# right inner edge, both in the block's coordinates with the PHY unrotated at the origin.
proc one_box {name shapes} {
  if {[llength $shapes] != 1} {
    fail "$name has [llength $shapes] shapes, not one"
    return {}
  }
  set box [lindex $shapes 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc edge_of {box} {
  lassign $box layer x_min y_min x_max y_max
  if {$y_min == $::notch_height || $y_max == $::notch_height} {
    if {$x_max <= $::notch_width} {
      return top
    }
  } elseif {$x_min == $::notch_width || $x_max == $::notch_width} {
    if {$y_max <= $::notch_height} {
      return right
    }
  }
  return none
}

# position along the walk: left to right over the notch, then down its right edge
proc walk_position {edge box} {
  lassign $box layer x_min y_min x_max y_max
  if {$edge eq "top"} {
    return [expr {$x_min + $x_max}]
  }
  return [expr {4 * $::notch_width + 2 * $::notch_height - $y_min - $y_max}]
}

proc centre {edge box} {
  lassign $box layer x_min y_min x_max y_max
  return [expr {$edge eq "top" ? ($x_min + $x_max) / 2.0 : ($y_min + $y_max) / 2.0}]
}

set phy_pins {}
foreach term [$phy getMTerms] {
  set shapes {}
  foreach pin [$term getMPins] {
    lappend shapes {*}[$pin getGeometry]
  }
  dict set phy_pins [$term getName] [list [one_box [$term getName] $shapes] [$term getIoType]]
}
set block_pins {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![regexp {^(rx\d_(data|valid)\[\d+\]|rx_byteclk\d|rx\d_rst_n)$} $name]} {
    continue
  }
  set shapes {}
  foreach pin [$term getBPins] {
    lappend shapes {*}[$pin getBoxes]
  }
  dict set block_pins $name [list [one_box $name $shapes] [$term getIoType]]
}

# names
foreach {side pins} [list PHY $phy_pins block $block_pins] {
  set missing [lmap name $expected {expr {[dict exists $pins $name] ? [continue] : $name}}]
  set extra [lmap name [dict keys $pins] {expr {$name in $expected ? [continue] : $name}}]
  if {[llength $missing]} {
    fail "the $side lacks [llength $missing] lane pins: [lrange $missing 0 7]"
  }
  if {[llength $extra]} {
    fail "the $side has [llength $extra] lane pins outside the PHY's order: [lrange $extra 0 7]"
  }
}

# pin names of the Liberty views and the model
proc compare_names {view names} {
  set missing [lmap name $::expected {expr {$name in $names ? [continue] : $name}}]
  set extra [lmap name $names {expr {$name in $::expected ? [continue] : $name}}]
  if {[llength $missing] || [llength $extra]} {
    fail "$view lacks [llength $missing] lane pins ([lrange $missing 0 3]) and has [llength $extra] others ([lrange $extra 0 3])"
  }
}
foreach path $phy_libs {
  read_liberty $path
  set names {}
  foreach pin [get_lib_pins -quiet [file rootname [file tail $path]]/dphy_receiver/*] {
    if {![$pin is_bus]} {
      lappend names [get_name $pin]
    }
  }
  compare_names [file tail $path] $names
}
set channel [open $phy_model]
set model [read $channel]
close $channel
set names {}
foreach {match high low name} [regexp -all -inline {output\s+(?:reg|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)} $model] {
  if {$high eq ""} {
    lappend names $name
    continue
  }
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
}
compare_names [file tail $phy_model] $names

# directions, edges and walking order of each side
foreach {side pins direction} [list PHY $phy_pins OUTPUT block $block_pins INPUT] {
  set walk {}
  foreach name $expected {
    if {![dict exists $pins $name]} {
      continue
    }
    lassign [dict get $pins $name] box io_type
    if {$io_type ne $direction} {
      fail "$name is $io_type on the $side, not $direction"
    }
    if {$box eq ""} {
      continue
    }
    set edge [edge_of $box]
    if {$edge ne [dict get $expected_edge $name]} {
      fail "$name is on the $side's $edge edge of the notch, not its [dict get $expected_edge $name] edge"
      continue
    }
    lappend walk [list [walk_position $edge $box] $name]
  }
  set order [lmap step [lsort -integer -index 0 $walk] {lindex $step 1}]
  set placed [lmap name $expected {expr {$name in $order ? $name : [continue]}}]
  for {set index 0} {$index < [llength $order]} {incr index} {
    if {[lindex $order $index] ne [lindex $placed $index]} {
      fail "the $side's pin order departs from the PHY's at position $index: [lindex $order $index] in place of [lindex $placed $index]"
      break
    }
  }
  set positions [lsort -integer -index 0 $walk]
  for {set index 1} {$index < [llength $positions]} {incr index} {
    if {[lindex $positions $index 0] == [lindex $positions [expr {$index - 1}] 0]} {
      fail "[lindex $positions $index 1] shares its place on the $side with [lindex $positions [expr {$index - 1}] 1]"
    }
  }
}

# each block pin faces its PHY pin: same layer, same edge, same centre
set facing 0
foreach name $expected {
  if {![dict exists $phy_pins $name] || ![dict exists $block_pins $name]} {
    continue
  }
  set phy_box [lindex [dict get $phy_pins $name] 0]
  set block_box [lindex [dict get $block_pins $name] 0]
  if {$phy_box eq "" || $block_box eq ""} {
    continue
  }
  set edge [edge_of $phy_box]
  if {[lindex $phy_box 0] ne [lindex $block_box 0]} {
    fail "$name is on [lindex $block_box 0] in the block and on [lindex $phy_box 0] in the PHY"
  } elseif {$edge ne [edge_of $block_box]} {
    fail "$name is on the notch's [edge_of $block_box] edge in the block and its $edge edge in the PHY"
  } elseif {[centre $edge $phy_box] != [centre $edge $block_box]} {
    set axis [expr {$edge eq "top" ? "x" : "y"}]
    fail "$name is centred at $axis = [um [centre $edge $block_box]] um in the block and [um [centre $edge $phy_box]] um in the PHY"
  } else {
    incr facing
  }
}

if {$failures} {
  puts "FAIL $check: $failures mismatches between the block's lane pins and the PHY's view"
  exit 1
}
puts "PASS $check: all $facing lane pins face the PHY's pins on the same layer and centre, in the PHY's order round the notch,\
  and the PHY's Liberty views and model have the same pins"
exit 0
