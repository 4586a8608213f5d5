source $::env(FLOW_SCRIPTS)/plan.tcl

set block [ord::get_db_block]

# bank or camera port number from the wrapper's instance name
proc macro_index { inst } {
  set path [regsub -all {\d+x\d+} [$inst getName] {}]
  set numbers [lsort -unique -integer [regexp -all -inline {\d+} $path]]
  if { [llength $numbers] != 1 } {
    utl::error FLW 920 "No single index in macro name [$inst getName]."
  }
  return [lindex $numbers 0]
}

proc macros_by_index { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      dict set found [macro_index $inst] $inst
    }
  }
  return $found
}

# x on the site grid, y with the pins on their layer's tracks
# Each coordinate is rounded toward the inside of the macro's region, in the direction given for it (up or
# down): a bank whose edge falls between two grid points would stand a few nanometres outside its region if
# rounded to the nearer one.
proc grid_round { value step direction } {
  if { $direction eq "up" } {
    return [expr { int(ceil(double($value) / $step)) * $step }]
  }
  return [expr { int(floor(double($value) / $step)) * $step }]
}

proc place_at { inst x y orientation x_direction y_direction } {
  set block [ord::get_db_block]
  lassign [site_size] site_width row_height
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" } {
      set pin [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      break
    }
  }
  set layer [$pin getTechLayer]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
  set offset [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set y [expr { $origin + [grid_round [expr { $y + $offset - $origin }] $step $y_direction] - $offset }]
  set x [grid_round $x $site_width $x_direction]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

set banks [macros_by_index $::env(BANK_MASTER)]
set buffers [macros_by_index $::env(BUFFER_MASTER)]
if { [lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7} || [lsort -integer [dict keys $buffers]] ne {0 1 2 3} } {
  utl::error FLW 921 "Expected banks 0 to 7 and buffers 0 to 3, found [dict keys $banks] and [dict keys $buffers]."
}

set bank_master [[dict get $banks 0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set channel [um $::env(PAIR_CHANNEL)]
set back_gap [um $::env(PAIR_BACK_GAP)]
set group_width [expr { 4 * $bank_width + 2 * $channel + $back_gap }]

# The first bank of a pair is mirrored so that its pins, on the left in R0, face the channel.
proc place_bank_group { banks first x y y_direction } {
  upvar bank_width bank_width channel channel back_gap back_gap
  foreach index [list $first [expr {$first + 1}] [expr {$first + 2}] [expr {$first + 3}]] {
    set inst [dict get $banks $index]
    if { ($index - $first) % 2 == 0 } {
      place_at $inst $x $y MY up $y_direction
      set x [expr { $x + $bank_width + $channel }]
    } else {
      place_at $inst $x $y R0 up $y_direction
      set x [expr { $x + $bank_width + $back_gap }]
    }
  }
}

# banks 0 to 3 in the upper arm, above the lane band, ending short of the corner
# Their x is rounded up, toward the corner, which the gap of BANK_CORNER_GAP keeps them short of, and their
# y up, away from the lane band.
set upper_x [expr { [um $::env(NOTCH_WIDTH)] - [um $::env(BANK_CORNER_GAP)] - $group_width }]
set upper_y [expr { [um $::env(NOTCH_HEIGHT)] + [um $::env(LANE_BAND)] }]
place_bank_group $banks 0 $upper_x $upper_y up

# banks 4 to 7 in the lower arm, beside the lane band, ending short of the corner
# Their x is rounded up, away from the lane band, and their y down, away from the corner.
set lower_x [expr { [um $::env(NOTCH_WIDTH)] + [um $::env(LANE_BAND)] }]
set lower_y [expr { [um $::env(NOTCH_HEIGHT)] - [um $::env(BANK_CORNER_GAP)] - $bank_height }]
place_bank_group $banks 4 $lower_x $lower_y down

# port buffers in a row at the notch corner, pins to the left
set buffer_width [[[dict get $buffers 0] getMaster] getWidth]
set x [expr { [um $::env(NOTCH_WIDTH)] + [um $::env(BUFFER_GAP)] }]
set y [expr { [um $::env(NOTCH_HEIGHT)] + [um $::env(BANK_CORNER_GAP)] }]
foreach index {0 1 2 3} {
  place_at [dict get $buffers $index] $x $y R0 up up
  set x [expr { $x + $buffer_width + [um $::env(BUFFER_GAP)] }]
}

foreach index [lsort -integer [dict keys $banks]] {
  set inst [dict get $banks $index]
  utl::info FLW 922 "Bank $index [$inst getName] at [$inst getLocation] [$inst getOrient]."
}
foreach index [lsort -integer [dict keys $buffers]] {
  set inst [dict get $buffers $index]
  utl::info FLW 923 "Buffer $index [$inst getName] at [$inst getLocation] [$inst getOrient]."
}
