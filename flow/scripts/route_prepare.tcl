# instances that share a net's name
# Verilog keeps cells and nets in one name space, so the written netlist would be illegal. The scan-enable
# buffers of the placement stage are named after the nets that they drive.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$block findNet $name] ne "NULL" } {
    $inst rename ${name}_cell
    incr renamed
  }
}
utl::info FLW 970 "Instances renamed apart from nets: $renamed."


# upper layers
# Over the SRAMs M6 is the only horizontal layer, and the crossbar's write data to the upper arm's channels crosses
# bank 3 on it. With the platform's 25% reservation, global routing ended with overflow there (runs/first-closure.rst)
# while M4 to M7 carried 23, 17, 17 and 3% of their tracks, so these layers keep 10% for the detailed router.
set_global_routing_layer_adjustment M4-M7 0.10

# signal nets into dont_touch cells
# Design repair stops with RSZ-3006 when it would buffer a net in front of a dont_touch load, such as the scan
# enable of a capture flop, so those nets are held through the repairs and released after them.
set ::held_nets {}
foreach inst [$block getInsts] {
  if { ![$inst isDoNotTouch] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      lappend ::held_nets $net
    }
  }
}
utl::info FLW 971 "Nets held through the repairs after global routing: [llength $::held_nets]."

source $::env(FLOW_SCRIPTS)/branch_hold_margin.tcl
