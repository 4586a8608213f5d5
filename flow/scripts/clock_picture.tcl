# the clk_core tree over the floorplan: root, junction and square wires in red, quadrant wires in orange,
# tap wires in purple, from each driver to its loads
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set boxes [open $::env(PICTURE_PNG).boxes w]

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend outline [$point getX] [$point getY]
}
puts $boxes "die $outline"
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts $boxes "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

foreach {pattern kind} {clk_core_root trunk clock_junction trunk clock_square_* trunk clock_quadrant_* branch clock_tap_* tap} {
  foreach inst [$block getInsts] {
    if { ![string match $pattern [$inst getName]] } {
      continue
    }
    lassign [centre $inst] x y
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [centre [$iterm getInst]] load_x load_y
        puts $boxes "line_$kind $x $y $load_x $load_y"
      }
    }
  }
}
set pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
puts $boxes "pin [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]"
close $boxes

exec $::env(PYTHON_EXE) $::env(FLOW_SCRIPTS)/picture.py $::env(PICTURE_PNG).boxes $::env(PICTURE_PNG) 2>@ stderr
file delete $::env(PICTURE_PNG).boxes
