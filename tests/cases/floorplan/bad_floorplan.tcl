# A placed database spoilt four ways, each of which check_floorplan.py must report; release_outline.py gives
# the floorplan database release 1.0's outline.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# a bank turned on its side
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x128" } {
    set bank $inst
  }
}
$bank setPlacementStatus PLACED
$bank setOrient R90
$bank setPlacementStatus FIRM

# an output stream pin moved to the top edge
set top [[$block getDieArea] yMax]
set x [expr { [[$block getDieArea] xMax] - 20012 }]
odb::dbBPin_destroy [lindex [[$block findBTerm out_valid] getBPins] 0]
set bpin [odb::dbBPin_create [$block findBTerm out_valid]]
odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer M5] $x [expr { $top - 240 }] [expr { $x + 24 }] $top
$bpin setPlacementStatus FIRM

# a cell moved into the notch
foreach inst [$block getInsts] {
  if { [string match INV* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setLocation 10000 10000
    break
  }
}

# a core chain flop clocked from hclk
set chains [open $::env(GOOD_CHAINS)]
while { [gets $chains line] >= 0 } {
  if { [string match "  *" $line] } {
    set flop [$block findInst [string trim $line]]
    break
  }
}
close $chains
set clock [$flop findITerm CLK]
set touch [$flop isDoNotTouch]
$flop setDoNotTouch 0
$clock disconnect
$clock connect [[$block findBTerm hclk] getNet]
$flop setDoNotTouch $touch

write_db $::env(BAD_ODB)
