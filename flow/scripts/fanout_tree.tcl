# procedures shared by the placement and clock-tree stages

# capture flops are dont_touch against resizing, not against stitching
proc reconnect { iterm net } {
  set inst [$iterm getInst]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $touch
}

# a static signal's buffer tree: the net's loads in serpentine order (rows of SCAN_BIN um), cut into groups of
# the given fanout, one buffer at the centre of each group, level by level up to the net's driver. It returns the
# number of levels. The placement stage builds scan_en's tree with it and the clock-tree stage test_mode's.
proc fanout_tree { net master fanout } {
  set block [ord::get_db_block]
  set level 0
  while { 1 } {
    set loads [lmap iterm [$net getITerms] {expr { [$iterm isInputSignal] ? $iterm : [continue] }}]
    if { [llength $loads] <= $fanout } {
      return $level
    }
    set keyed {}
    set bin [expr { round($::env(SCAN_BIN) * [$block getDbUnitsPerMicron]) }]
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      set row [expr { $y / $bin }]
      lappend keyed [list [expr { $row * 100000000 + ($row % 2 ? -$x : $x) }] $iterm]
    }
    set ordered [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set index 0
    for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
      set group [lrange $ordered $first [expr { $first + $fanout - 1 }]]
      set name [$net getName]_tree_${level}_$index
      set branch [odb::dbNet_create $block $name]
      set buffer [odb::dbInst_create $block $master $name]
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        reconnect $iterm $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
      $buffer setPlacementStatus PLACED
      incr index
    }
    incr level
  }
}
