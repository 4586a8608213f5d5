# outline, macros, cells, pins and keep-outs as boxes
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set boxes [open $::env(PICTURE_PNG).boxes w]

set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend outline [$point getX] [$point getY]
}
puts $boxes "die $outline"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [$master isBlock] } {
    set kind macro
  } elseif { [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] || [$inst getPlacementStatus] in {NONE UNPLACED} } {
    continue
  } elseif { [$inst getPlacementStatus] eq "FIRM" } {
    set kind fixed
  } elseif { [regexp {^(clkbuf|delaybuf|clkload|clock_balance_|sram_clock_buffer_|clk_core_root)} [$inst getName]] } {
    set kind clock
  } else {
    set kind cell
  }
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $boxes "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $boxes "keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes

exec $::env(PYTHON_EXE) $::env(FLOW_SCRIPTS)/picture.py $::env(PICTURE_PNG).boxes $::env(PICTURE_PNG) 2>@ stderr
file delete $::env(PICTURE_PNG).boxes
