# capture flops and byte clock roots held against repair
# This comes after the power grid, because global_connect skips dont_touch cells.
set protected 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
    incr protected
  }
}
utl::info FLW 935 "Cells held against repair: $protected."

# Lane nets run from pin to lane buffer to capture flop with no other buffer, so that every lane's wire is alike.
set lanes 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [regexp {^rx\d_(data|valid)\[} [$bterm getName]] } {
    set net [$bterm getNet]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      [[[$iterm getInst] findITerm Y] getNet] setDoNotTouch 1
    }
    incr lanes
  }
}
utl::info FLW 936 "Lane nets held against buffering: $lanes."
