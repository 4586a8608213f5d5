# Power at TT of a database at any stage, with the workload's activity taken from a sign-off run.
#
#   POWER_ODB=... POWER_ACTIVITY=.../activity/activity.tcl POWER_OUT=dir [POWER_SPEF=...] \
#     openroad -no_init -exit scripts/power_estimate.tcl
#
# Registers keep their names through synthesis up to the type suffix, so the activity of each register's
# output, the ports and the SRAM pins is carried over by name, and OpenSTA propagates it through the logic
# and the clock gates. Without POWER_SPEF the wires are estimated from placement, or from the global route's
# guides where the database has them.
set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set out $::env(POWER_OUT)
file mkdir $out

# typical corner
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $files] != 1} {
      puts "FAIL power_estimate: no single $group $vt TT library in $lib_dir"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(POWER_ODB)
read_sdc $root/constraints/csi_capture.func.sdc
source $flow_home/platforms/asap7/setRC.tcl
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} elseif {[catch {estimate_parasitics -global_routing}]} {
  estimate_parasitics -placement
}

# activity by name
set channel [open $::env(POWER_ACTIVITY)]
array set activity {}
while {[gets $channel line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    set name [string map {\\ {}} $name]
    regsub {\$[^.]*\.} $name . name
    set activity($name) [list $density $duty]
  }
}
close $channel

set annotated 0
set missing 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists activity($name)]} {
    sta::set_power_input_port_activity $port {*}$activity($name)
    incr annotated
  }
}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {![string match SDFH* $cell] && ![string match fake* $cell]} {
    continue
  }
  set base [string map {\\ {}} [get_full_name $inst]]
  regsub {\$.*$} $base {} base
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set name $base.[lindex [split [get_full_name $pin] /] end]
    if {[info exists activity($name)]} {
      sta::set_power_pin_activity $pin {*}$activity($name)
      incr annotated
    } else {
      incr missing
    }
  }
}
puts "activity: $annotated pins annotated by name, $missing register or SRAM outputs without a match"

report_power > $out/power.txt
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts [exec cat $out/power.txt]
