source $::env(FLOW_SCRIPTS)/plan.tcl

set block [ord::get_db_block]

proc snap_to_track { layer_name value } {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  if { [[[[ord::get_db] getTech] findLayer $layer_name] getDirection] eq "VERTICAL" } {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [expr { $origin + round(double($value - $origin) / $step) * $step }]
}

# pin shape from a point on the die edge into the core
proc place_block_pin { name layer_name x y inward } {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 910 "Port $name is not in the netlist."
  }
  set half [expr { [$layer getWidth] / 2 }]
  set length [um $::env(PIN_LENGTH)]
  switch $inward {
    down  { set box [list [expr {$x - $half}] [expr {$y - $length}] [expr {$x + $half}] $y] }
    up    { set box [list [expr {$x - $half}] $y [expr {$x + $half}] [expr {$y + $length}]] }
    left  { set box [list [expr {$x - $length}] [expr {$y - $half}] $x [expr {$y + $half}]] }
    right { set box [list $x [expr {$y - $half}] [expr {$x + $length}] [expr {$y + $half}]] }
  }
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$box
  $bpin setPlacementStatus FIRM
  lappend ::placed_pins $name
}

# pins spread evenly along an edge, in list order
proc spread_pins { names layer_name edge from to } {
  set count [llength $names]
  set step [expr { double($to - $from) / $count }]
  set index 0
  foreach name $names {
    set along [expr { round($from + ($index + 0.5) * $step) }]
    lassign [edge_point $edge [snap_to_track $layer_name $along]] x y inward
    place_block_pin $name $layer_name $x $y $inward
    incr index
  }
}

set ::placed_pins {}

# lane pins of the four camera ports
foreach port {0 1 2 3} {
  foreach slot [lane_slots $port] {
    lassign $slot name kind x y
    if { [port_edge $port] eq "notch_top" } {
      place_block_pin $name $::env(NOTCH_TOP_PIN_LAYER) [snap_to_track $::env(NOTCH_TOP_PIN_LAYER) $x] [um $::env(NOTCH_HEIGHT)] up
    } else {
      place_block_pin $name $::env(NOTCH_RIGHT_PIN_LAYER) [um $::env(NOTCH_WIDTH)] [snap_to_track $::env(NOTCH_RIGHT_PIN_LAYER) $y] right
    }
  }
}

# output stream on the right edge, beside the corner region
set stream [concat out_valid out_ready out_desc out_last [bits out_tag 4 0] [bits out_data 127 0]]
spread_pins $stream $::env(RIGHT_PIN_LAYER) right [um [expr {$::env(OUTLINE_HEIGHT) - 2}]] [um [expr {$::env(NOTCH_HEIGHT) + 2}]]

# test pins on the top edge over the upper arm
set test [list test_mode scan_en]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend test scan_in\[$chain\] scan_out\[$chain\]
}
spread_pins $test $::env(TOP_PIN_LAYER) top [um 2] [um [expr {$::env(NOTCH_WIDTH) - 2}]]

# core clock and reset, timestamp and AHB-Lite on the top edge over the corner
# clk_core comes first, straight above the inner corner of the L where its tree's junction stands.
set ahb [concat hclk hresetn hsel [bits htrans 1 0] hwrite [bits hsize 2 0] hready [bits haddr 11 0] \
  [bits hwdata 31 0] [bits hrdata 31 0] hreadyout hresp irq]
set corner_top [concat clk_core core_rst_n [bits ts_value 63 0] $ahb]
spread_pins $corner_top $::env(TOP_PIN_LAYER) top [um [expr {$::env(NOTCH_WIDTH) + 2}]] [um [expr {$::env(OUTLINE_WIDTH) - 2}]]

# every port must have a place
set missing {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $::placed_pins } {
    lappend missing [$bterm getName]
  }
}
if { $missing ne {} } {
  utl::error FLW 911 "Ports without a planned place: $missing."
}
utl::info FLW 912 "Pins placed: [llength $::placed_pins]."
