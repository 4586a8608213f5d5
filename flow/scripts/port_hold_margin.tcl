# port hold margin
# Sourced in place of `source $::env(FUNCTIONAL_SDC)` after the clock trees are built. Every minimum input delay
# that the constraints set is read PORT_HOLD_MARGIN + PORT_HOLD_ROUTE_GUARD ps earlier, so that the hold repairs of
# the clock-tree and global-route stages leave paths from input ports to their first register that much more hold
# slack than the rest, and the scan inputs' PORT_HOLD_MARGIN + SCAN_IN_HOLD_MARGIN ps earlier. The maximum delays, the output delays and everything else are the constraints' own. The stage's SDC,
# which global routing reads, carries the earlier minimum delays; sign-off and the timing ECO read the
# constraints themselves (doc/timing.rst, hold at the ports).
rename ::set_input_delay ::port_hold_set_input_delay
proc ::set_input_delay { args } {
  set index [lsearch -exact $args -min]
  if { $index < 0 } {
    uplevel 1 [list ::port_hold_set_input_delay {*}$args]
    return
  }
  set value [lindex $args [expr { $index + 1 }]]
  set scan_ports {}
  set other_ports {}
  foreach port [lindex $args end] {
    if { [string match scan_in* [get_full_name $port]] } {
      lappend scan_ports $port
    } else {
      lappend other_ports $port
    }
  }
  foreach ports [list $other_ports $scan_ports] margin [list \
      [expr { $::env(PORT_HOLD_MARGIN) + $::env(PORT_HOLD_ROUTE_GUARD) }] \
      [expr { $::env(PORT_HOLD_MARGIN) + $::env(SCAN_IN_HOLD_MARGIN) }]] {
    if { $ports ne {} } {
      set port_args [lreplace $args end end $ports]
      lset port_args [expr { $index + 1 }] [expr { $value - $margin }]
      uplevel 1 [list ::port_hold_set_input_delay {*}$port_args]
    }
  }
}
set port_hold_status [catch { uplevel #0 [list source $::env(FUNCTIONAL_SDC)] } port_hold_message port_hold_options]
rename ::set_input_delay {}
rename ::port_hold_set_input_delay ::set_input_delay
if { $port_hold_status } {
  return -options $port_hold_options $port_hold_message
}
utl::info FLW 968 "Minimum input delays read [expr { $::env(PORT_HOLD_MARGIN) + $::env(PORT_HOLD_ROUTE_GUARD) }] ps earlier for hold repair,\
  scan inputs [expr { $::env(PORT_HOLD_MARGIN) + $::env(SCAN_IN_HOLD_MARGIN) }] ps."
