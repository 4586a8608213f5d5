# clk_core tree, built by script on the sinks that clock_prepare.tcl held off the tree builder
# The L is three squares of equal size, and the inner corner of the L is equally far from their centres, so the
# trunk runs from the pin straight down to a junction at that corner and splits into three equal branches.
# In each square an H reaches four quadrant points, where parallel quadrant buffers share the quadrant's taps.
# Six cell stages lead from the pin to every register: root, junction, square, quadrant, tap, and a leaf that is
# a buffer or a clone of the register's clock gate. Balance comes from equal depth, equal branch lengths and
# drivers sized to their loads, with no delay cells.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# groups of at most LIMIT items within SPAN (half perimeter, dbu) and, where LOAD is above 0, an estimated leaf
# load (leaf_load) of at most LOAD fF, split at the median of the longer side
proc bisect { items limit span { load 0 } } {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $items] <= $limit && $width + $height <= $span && ($load <= 0 || [leaf_load $items] <= $load) } {
    return [list $items]
  }
  if { [llength $items] == 1 } {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr { $width >= $height ? 0 : 1 }] $items]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [bisect [lrange $sorted 0 [expr { $half - 1 }]] $limit $span $load] \
            [bisect [lrange $sorted $half end] $limit $span $load]]
}

proc centre { items } {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  return [list [expr { $x / [llength $items] }] [expr { $y / [llength $items] }]]
}

proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# wire of a net over its loads in um: half perimeter and a share for each load
proc wire_estimate { items } {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 1000.0 }]
  set height [expr { ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0 }]
  return [expr { $width + $height + 0.7 * sqrt([llength $items] * max($width * $height, 1.0)) }]
}

# estimated load of a leaf in fF: half a fF a register clock pin and the estimated wire
proc leaf_load { items } {
  return [expr { 0.5 * [llength $items] + 0.17 * [wire_estimate $items] }]
}

# the first cell of a size list whose load limit covers the load
proc sized { sizes load } {
  foreach {limit master} $sizes {
    if { $load <= $limit } {
      return $master
    }
  }
  return [lindex $sizes end]
}

# COUNT groups of items, as equal in number as can be, split across the longer side
proc divide { items count } {
  set count [expr { min($count, [llength $items]) }]
  if { $count <= 1 } {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 0 : 1 }] $items]
  set first [expr { $count / 2 }]
  set cut [expr { round([llength $sorted] * double($first) / $count) }]
  return [concat [divide [lrange $sorted 0 [expr { $cut - 1 }]] $first] \
            [divide [lrange $sorted $cut end] [expr { $count - $first }]]]
}

# load of a net in fF: the input pins of its items and the estimated wire
# An item of two elements is the driver's own point, which counts for the wire only.
set ::pin_capacitances {}
proc net_load { items } {
  set load [expr { 0.17 * [wire_estimate $items] }]
  foreach item $items {
    if { [llength $item] < 3 } {
      continue
    }
    set iterm [lindex $item 2]
    set name [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if { ![dict exists $::pin_capacitances $name] } {
      set capacitances [lmap pin [get_lib_pins */$name] {get_property $pin capacitance}]
      dict set ::pin_capacitances $name [tcl::mathfunc::max {*}$capacitances]
    }
    set load [expr { $load + [dict get $::pin_capacitances $name] }]
  }
  return $load
}

# the number of groups that keeps each within FANOUT items and LIMIT fF
proc group_count { items fanout limit } {
  return [expr { max(([llength $items] + $fanout - 1) / $fanout, int(ceil([net_load $items] / $limit))) }]
}

proc place_driver { inst location } {
  lassign $location x y
  $inst setLocation [expr { $x - [[$inst getMaster] getWidth] / 2 }] [expr { $y - [[$inst getMaster] getHeight] / 2 }]
  $inst setPlacementStatus PLACED
}

# a buffer at LOCATION driving the items' pins (the third element of each item)
proc drive { name master location items input_net } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  if { $input_net ne "NULL" } {
    [$inst findITerm A] connect $input_net
  }
  [$inst findITerm Y] connect $net
  foreach item $items {
    connect_pin [lindex $item 2] $net
  }
  place_driver $inst $location
  return $inst
}

# registers may be dont_touch against resizing, not against a new clock net
proc connect_pin { iterm net } {
  set inst [$iterm getInst]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $touch
}

set leaf_fanout $::env(CLOCK_LEAF_FANOUT)
set leaf_span [expr { round($::env(CLOCK_LEAF_SPAN) * $micron) }]
set tap_fanout $::env(CLOCK_TAP_FANOUT)
set leaf_buffers $::env(CLOCK_LEAF_BUFFERS)
set leaf_gates $::env(CLOCK_LEAF_GATES)
set sram_gate $::env(CLOCK_SRAM_GATE)
set tap_buffers $::env(CLOCK_TAP_BUFFERS)
set trunk_buffer $::env(CLOCK_TRUNK_BUFFER)

# sinks: free registers, and the registers and SRAM clock pin behind each clock gate
set free_sinks {}
set gated_sinks {}
set sram_gates {}
foreach iterm $::core_clock_sinks {
  set inst [$iterm getInst]
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    lappend free_sinks [concat [pin_centre $iterm] [list $iterm]]
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set loads [lmap load [$gated_net getITerms] {expr { [$load isInputSignal] ? $load : [continue] }}]
  if { [llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock] } {
    lappend sram_gates $inst
    continue
  }
  foreach load $loads {
    if { ![[[$load getInst] getMaster] isSequential] } {
      utl::error FLW 985 "Clock gate [$inst getName] drives [[$load getInst] getName], which is not a register."
    }
    dict lappend gated_sinks $inst [concat [pin_centre $load] [list $load]]
  }
}
utl::info FLW 986 [format "clk_core sinks: %d free registers, %d clock gates with %d registers, %d SRAM clock gates." \
  [llength $free_sinks] [dict size $gated_sinks] [tcl::mathfunc::round [expr { [llength [join [dict values $gated_sinks]]] }]] \
  [llength $sram_gates]]

# leaves: a buffer for each group of free registers, a gate for each group of a gate's registers
# The first group of a gate keeps the original cell, the others get clones with the same enable inputs.
set leaves {}
set leaf_count 0
foreach group [bisect $free_sinks $leaf_fanout $leaf_span] {
  set load [leaf_load $group]
  set inst [drive clock_leaf_[incr leaf_count] [sized $leaf_buffers $load] [centre $group] $group NULL]
  lappend leaves [concat [pin_centre [$inst findITerm A]] [list [$inst findITerm A]]]
}
set clone_count 0
dict for {gate sinks} $gated_sinks {
  set first 1
  foreach group [bisect $sinks $leaf_fanout $leaf_span $::env(CLOCK_LEAF_GATE_LOAD)] {
    set load [leaf_load $group]
    set master [$db findMaster [sized $leaf_gates $load]]
    if { $first } {
      set inst $gate
      $inst swapMaster $master
      set gated_net [[$inst findITerm GCLK] getNet]
    } else {
      set name [$gate getName]_clone_[incr clone_count]
      set inst [odb::dbInst_create $block $master $name]
      foreach pin {ENA SE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set gated_net [odb::dbNet_create $block ${name}_gclk]
      $gated_net setSigType CLOCK
      [$inst findITerm GCLK] connect $gated_net
      foreach item $group {
        connect_pin [lindex $item 2] $gated_net
      }
    }
    place_driver $inst [centre $group]
    lappend leaves [concat [pin_centre [$inst findITerm CLK]] [list [$inst findITerm CLK]]]
    set first 0
  }
}
foreach gate $sram_gates {
  $gate swapMaster [$db findMaster $sram_gate]
  set macro_pin [lindex [lmap load [[[$gate findITerm GCLK] getNet] getITerms] {expr { [$load isInputSignal] ? $load : [continue] }}] 0]
  place_driver $gate [pin_centre $macro_pin]
  lappend leaves [concat [pin_centre [$gate findITerm CLK]] [list [$gate findITerm CLK]]]
}
utl::info FLW 987 "clk_core leaves: $leaf_count buffers, [expr { [dict size $gated_sinks] + $clone_count }] register clock gates ($clone_count of them clones), [llength $sram_gates] SRAM clock gates."

# the three squares and their quadrants
set core [$block getCoreArea]
set notch_x [expr { round($::env(NOTCH_WIDTH) * $micron) }]
set notch_y [expr { round($::env(NOTCH_HEIGHT) * $micron) }]
set squares [dict create \
  upper  [list [$core xMin] $notch_y $notch_x [$core yMax]] \
  corner [list $notch_x $notch_y [$core xMax] [$core yMax]] \
  lower  [list $notch_x [$core yMin] [$core xMax] $notch_y]]
proc quarters { box } {
  lassign $box x0 y0 x1 y1
  set xm [expr { ($x0 + $x1) / 2 }]
  set ym [expr { ($y0 + $y1) / 2 }]
  return [list [list $x0 $y0 $xm $ym] [list $xm $y0 $x1 $ym] [list $x0 $ym $xm $y1] [list $xm $ym $x1 $y1]]
}

# the quadrant of a point: square by the notch's lines, then quadrant by the square's midlines
proc quadrant_of { item } {
  upvar 1 squares squares notch_x notch_x notch_y notch_y
  lassign $item x y
  set square [expr { $x < $notch_x ? "upper" : ($y < $notch_y ? "lower" : "corner") }]
  lassign [dict get $squares $square] x0 y0 x1 y1
  return ${square}_[expr { ($x >= ($x0 + $x1) / 2 ? 1 : 0) + ($y >= ($y0 + $y1) / 2 ? 2 : 0) }]
}

# macros with their keep-out
# A tree buffer that falls on a macro moves to the macro's nearer side, and the leaves of a quadrant are split
# at every macro between them, so that no tap net crosses a bank.
set keepout [expr { round($::env(CLOCK_MACRO_KEEPOUT) * $micron) }]
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr { [$box xMin] - $keepout }] [expr { [$box yMin] - $keepout }] \
      [expr { [$box xMax] + $keepout }] [expr { [$box yMax] + $keepout }]]
  }
}
proc clear_of_macros { location items } {
  upvar 1 macro_boxes macro_boxes
  lassign $location x y
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      set left 0
      foreach item $items {
        incr left [expr { [lindex $item 0] < ($x0 + $x1) / 2 ? 1 : -1 }]
      }
      if { $left > 0 || ($left == 0 && $x - $x0 < $x1 - $x) } {
        return [list $x0 $y]
      }
      return [list $x1 $y]
    }
  }
  return $location
}
proc band_of { item } {
  upvar 1 macro_boxes macro_boxes
  lassign $item x y
  set band {}
  foreach box $macro_boxes index [lsearch -all $macro_boxes *] {
    lassign $box x0 y0 x1 y1
    if { $y > $y0 && $y < $y1 && $x >= $x1 } {
      lappend band $index
    }
  }
  return [join $band .]
}

# the leaf pins get their positions again, since their cells were placed after they were listed
set quadrant_leaves {}
foreach leaf $leaves {
  set leaf [concat [pin_centre [lindex $leaf 2]] [list [lindex $leaf 2]]]
  dict lappend quadrant_leaves "[quadrant_of $leaf]/[band_of $leaf]" $leaf
}

# the point of BOX, clear of the macros, whose Manhattan distances to the points differ least
# A buffer that stands there drives equal wires to its loads wherever the macros have moved them.
proc balance_point { points box } {
  upvar 1 macro_boxes macro_boxes micron micron notch_x notch_x notch_y notch_y
  lassign $box x0 y0 x1 y1
  set best {}
  for { set x $x0 } { $x <= $x1 } { incr x $micron } {
    for { set y $y0 } { $y <= $y1 } { incr y $micron } {
      if { [clear_of_macros [list $x $y] {}] ne [list $x $y] || ($x < $notch_x && $y < $notch_y) } {
        continue
      }
      set distances [lmap point $points {expr { abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) }}]
      set cost [list [expr { [tcl::mathfunc::max {*}$distances] - [tcl::mathfunc::min {*}$distances] }] \
        [tcl::mathfunc::max {*}$distances]]
      if { $best eq {} || [lindex $cost 0] < [lindex $best 0] ||
           ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1]) } {
        set best [concat $cost [list [list $x $y]]]
      }
    }
  }
  return [lindex $best 2]
}

# taps over the leaves of each quadrant between two macros, at most CLOCK_TAP_FANOUT leaves and CLOCK_TAP_LOAD fF
# a tap, each at the centre of its leaves
set taps {}
dict for {key members} $quadrant_leaves {
  foreach group [divide $members [group_count $members $tap_fanout $::env(CLOCK_TAP_LOAD)]] {
    dict lappend taps [lindex [split $key /] 0] [list [clear_of_macros [centre $group] $group] $group]
  }
}

# a tap of one leaf joins the nearest tap of its quadrant whose leaves it reaches clear of the macros
# Such a tap and its leaf carry almost no load and run about 30 ps ahead of the rest, and no cell of the tree is
# slow enough to hold them back. The bands also split leaves that no macro separates, such as a spare flop beside
# a bank's corner and the registers above it.
proc clear_of_banks { items } {
  upvar 1 macro_boxes macro_boxes
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  foreach box $macro_boxes {
    if { $x0 < [lindex $box 2] && $x1 > [lindex $box 0] && $y0 < [lindex $box 3] && $y1 > [lindex $box 1] } {
      return 0
    }
  }
  return 1
}
set joined {}
dict for {key quadrant_taps} $taps {
  set kept [lmap tap $quadrant_taps {expr { [llength [lindex $tap 1]] > 1 ? $tap : [continue] }}]
  foreach tap $quadrant_taps {
    if { [llength [lindex $tap 1]] > 1 } {
      continue
    }
    set leaf [lindex $tap 1 0]
    set best {}
    foreach other $kept index [lsearch -all $kept *] {
      lassign $other location group
      set length [expr { abs([lindex $location 0] - [lindex $leaf 0]) + abs([lindex $location 1] - [lindex $leaf 1]) }]
      if { [llength $group] < $tap_fanout && [clear_of_banks [concat $group [list $leaf]]] &&
           ($best eq {} || $length < [lindex $best 0]) } {
        set best [list $length $index]
      }
    }
    if { $best eq {} } {
      lappend kept $tap
      continue
    }
    set group [concat [lindex $kept [lindex $best 1] 1] [list $leaf]]
    lset kept [lindex $best 1] [list [clear_of_macros [centre $group] $group] $group]
  }
  dict set joined $key $kept
}
set taps $joined

# from the bottom up, each quadrant, square and the junction at the point that balances the wires to its loads
set quadrant_points {}
set square_points {}
dict for {square box} $squares {
  set points {}
  foreach quadrant [quarters $box] quadrant_index {0 1 2 3} {
    # a quadrant that holds no leaf gets no buffer
    if { ![dict exists $taps ${square}_$quadrant_index] } {
      continue
    }
    set point [balance_point [lmap tap [dict get $taps ${square}_$quadrant_index] {lindex $tap 0}] $quadrant]
    dict set quadrant_points ${square}_$quadrant_index $point
    lappend points $point
  }
  dict set square_points $square [balance_point $points $box]
}
set reach [expr { 30 * $micron }]
set junction_point [balance_point [dict values $square_points] [list [expr { $notch_x - $reach }] [expr { $notch_y - $reach }] \
  [expr { $notch_x + $reach }] [expr { $notch_y + $reach }]]]

set root_net [odb::dbNet_create $block clk_core_trunk]
$root_net setSigType CLOCK
set junction_net [odb::dbNet_create $block clk_core_junction]
$junction_net setSigType CLOCK
set trunk_nets [list $root_net $junction_net]

# taps, then quadrant buffers: the taps of a quadrant in groups of at most CLOCK_QUADRANT_FANOUT taps and
# CLOCK_QUADRANT_LOAD fF, each group on a buffer of its own at the quadrant's point
# A quadrant of the corner region holds up to forty taps, whose load made a single buffer late by itself. Parallel
# buffers at one point share that load, and the square's H still reaches each of them equally far.
set quadrant_fanout $::env(CLOCK_QUADRANT_FANOUT)
set quadrant_buffers $::env(CLOCK_QUADRANT_BUFFERS)
set square_fanout $::env(CLOCK_SQUARE_FANOUT)
set tap_count 0
set quadrant_count 0
set square_count 0
dict for {square box} $squares {
  set quadrant_drivers {}
  foreach quadrant_index {0 1 2 3} {
    set key ${square}_$quadrant_index
    if { ![dict exists $quadrant_points $key] } {
      continue
    }
    set point [dict get $quadrant_points $key]
    set tap_pins {}
    foreach tap [dict get $taps $key] {
      lassign $tap location group
      set inst [drive clock_tap_[incr tap_count] [sized $tap_buffers [net_load $group]] $location $group NULL]
      lappend tap_pins [concat $location [list [$inst findITerm A]]]
    }
    set part 0
    foreach group [divide $tap_pins [group_count $tap_pins $quadrant_fanout $::env(CLOCK_QUADRANT_LOAD)]] {
      set master [sized $quadrant_buffers [net_load [concat $group [list $point]]]]
      set inst [drive clock_quadrant_${key}_[incr part] $master $point $group NULL]
      dict lappend quadrant_drivers $quadrant_index [concat $point [list [$inst findITerm A]]]
      incr quadrant_count
    }
  }

  # square buffers at the square's point, at most CLOCK_SQUARE_FANOUT quadrant buffers each, whole quadrants
  # to each, the quadrant with most buffers first on the square buffer with fewest
  set count [expr { ([llength [join [dict values $quadrant_drivers]]] + $square_fanout - 1) / $square_fanout }]
  set shares [lrepeat $count {}]
  set order [lmap {index drivers} $quadrant_drivers {list [llength $drivers] $index}]
  foreach entry [lsort -integer -decreasing -index 0 $order] {
    set quadrant_index [lindex $entry 1]
    set sizes [lmap share $shares {llength $share}]
    set least [lsearch -exact $sizes [tcl::mathfunc::min {*}$sizes]]
    lset shares $least [concat [lindex $shares $least] [dict get $quadrant_drivers $quadrant_index]]
  }
  set part 0
  foreach share $shares {
    set point [dict get $square_points $square]
    set inst [drive clock_square_${square}_[incr part] $trunk_buffer $point $share $junction_net]
    incr square_count
  }
}

# root at the pin, junction at its balance point by the inner corner of the L
set root_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root [odb::dbInst_create $block [$db findMaster $::env(CORE_CLOCK_ROOT_CELL)] clk_core_root]
[$root findITerm A] connect [$block findNet clk_core]
[$root findITerm Y] connect $root_net
place_driver $root [list [expr { ([$root_box xMin] + [$root_box xMax]) / 2 }] [expr { [$core yMax] - 2 * $micron }]]
set junction [odb::dbInst_create $block [$db findMaster $trunk_buffer] clock_junction]
[$junction findITerm A] connect $root_net
[$junction findITerm Y] connect $junction_net
place_driver $junction $junction_point
utl::info FLW 989 "clk_core tree: root, junction at [lmap value $junction_point {expr { $value / double($micron) }}],\
  $square_count square buffers, $quadrant_count quadrant buffers, $tap_count taps, [llength $leaves] leaves."

# root and junction nets: wide, double-spaced wire on the upper clock layers
# The square and quadrant nets keep the default rule. With double spacing on the square nets beside the trunk's
# rule, global routing stopped at once with GRT-0228 (an edge usage of 65443, a count wrapped below zero, in the
# corner region); with either rule alone it routed without overflow.
create_ndr -name clock_trunk -width $::env(CLOCK_TRUNK_WIDTH) -spacing $::env(CLOCK_TRUNK_SPACING)
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
