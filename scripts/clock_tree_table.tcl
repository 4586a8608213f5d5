set check clock_tree_table
set parasitics_default any
source [file join [file dirname [info script]] timing_corner.tcl]

if {![info exists ::env(CHECK_CORNER)]} {
  set outputs [run_corners [file normalize [info script]]]
  set table [setting CHECK_TABLE [file join [output_dir] clk_core_tree.txt]]
  set channel [open $table w]
  puts $channel "clk_core tree, stage by stage, from the clock pin to the latest and the earliest register clock pin"
  puts $channel "(scripts/clock_tree_table.tcl on [setting CHECK_ODB $::results/6_final.odb])"
  dict for {corner text} $outputs {
    foreach line [split $text \n] {
      if {[regexp {^(INFO|STAGE|SINK) } $line]} {
        puts $channel [regsub {^STAGE } $line {  }]
      }
    }
  }
  close $channel
  puts "INFO $check: written to $table"
  exit 0
}

load_corner
set corner $::env(CHECK_CORNER)

# latest and earliest clk_core register clock pins, late arrivals
set late {}
foreach pin [all_registers -clock_pins] {
  if {[lsearch -exact [lmap clock [get_property $pin clocks] {sta::get_name $clock}] clk_core] >= 0} {
    lappend late [list [clock_arrival $pin max] $pin]
  }
}
if {![llength $late]} {
  fail "clk_core reaches no register"
}
set late [lsort -real -index 0 $late]

foreach {label entry} [list latest [lindex $late end] earliest [lindex $late 0]] {
  lassign $entry time pin
  puts [format "SINK %s %s clk_core sink %s at %.1f ps" $corner $label [get_full_name $pin] $time]
  puts [format "STAGE %-8s %7s %8s %8s %8s %8s  %s" fanout "" "load fF" "slew ps" "delay ps" "time ps" "pin (cell)"]
  sta::redirect_string_begin
  report_checks -from [get_cells -of_objects $pin] -path_delay max -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 -group_path_count 1
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if {[regexp {^\s*(\d+)?\s+([\d.]+)?\s+([\d.]+)\s+([-\d.]+)\s+([-\d.]+) [\^v] (\S+)(.*)$} $line -> fanout load slew delay arrival name cell]} {
      puts [format "STAGE %-8s %7s %8s %8s %8s %8s  %s%s" $fanout "" $load $slew $delay $arrival $name $cell]
      if {$name eq [get_full_name $pin]} {
        break
      }
    }
  }
}
puts "DONE $check $corner"
