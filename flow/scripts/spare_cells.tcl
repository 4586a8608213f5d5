# spare cells for metal-only changes
# One cluster in each half of the three regions, inputs tied low through a tie cell of their own and outputs
# left open. The flop's clock is clk_core, so that it has a clock in every mode and a leaf of the tree. The
# logic cells are dont_touch so that repair leaves them alone, and the flop is not, because the tree builder
# would stop on it.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set clusters {
  upper_left   30  228
  upper_right  100 228
  corner_left  150 160
  corner_right 230 200
  lower_top    136 100
  lower_bottom 245 20
}
set kinds [split $::env(SPARE_CELLS)]

foreach {region x y} $clusters {
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SPARE_TIE_CELL)] spare_${region}_tie]
  set tie_net [odb::dbNet_create $block spare_${region}_low]
  [$tie findITerm L] connect $tie_net
  $tie setLocation [expr { round($x * $micron) }] [expr { round($y * $micron) }]
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  set index 0
  foreach master_name $kinds {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${region}_$index]
    foreach mterm [$master getMTerms] {
      if { [$mterm getIoType] ne "INPUT" } {
        continue
      }
      if { [$mterm getSigType] eq "CLOCK" } {
        [$inst findITerm [$mterm getName]] connect [[$block findBTerm clk_core] getNet]
      } elseif { [$mterm getSigType] eq "SIGNAL" } {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    $inst setLocation [expr { round(($x + 1.5 * ($index % 4)) * $micron) }] \
      [expr { round(($y + 0.27 * ($index / 4 + 1)) * $micron) }]
    $inst setPlacementStatus PLACED
    if { ![$master isSequential] } {
      $inst setDoNotTouch 1
    }
    incr index
  }
}
utl::info FLW 980 "Spare cells placed: [llength $kinds] in each of [expr { [llength $clusters] / 3 }] clusters."
