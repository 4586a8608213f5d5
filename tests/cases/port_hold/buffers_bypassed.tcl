# A final database whose scan inputs drive their first flop's SI pin straight, with the scan-in buffer and
# any hold buffers between taken out. check_port_hold.tcl must fail it.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

proc only_load { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

set bypassed 0
for { set chain 0 } { $chain < 16 } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  $net setDoNotTouch 0
  while { 1 } {
    set loads [only_load $net]
    if { [llength $loads] != 1 } {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] && ![string match HB* [[$inst getMaster] getName]] } {
      break
    }
    set output {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set output [$iterm getNet]
      }
    }
    $inst setDoNotTouch 0
    $output setDoNotTouch 0
    set moved [only_load $output]
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    foreach iterm $moved {
      set flop [$iterm getInst]
      set touch [$flop isDoNotTouch]
      $flop setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $flop setDoNotTouch $touch
    }
    odb::dbNet_destroy $output
    incr bypassed
  }
}
puts "buffers bypassed: $bypassed"
write_db $::env(BAD_ODB)
