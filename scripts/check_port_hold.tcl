# Hold at the ports: every path from an input port (clock ports aside) to its first register has at least
# PORT_HOLD_MARGIN ps of hold slack (flow/config.mk) at the slow, typical and fast corners of both modes, timed
# on the final database with signoff's extraction of each corner and the project's constraints of each mode.
# The margin and its reason are in doc/timing.rst (hold at the ports).
#
#   CHECK_ODB=... CHECK_SIGNOFF_OUT=... CHECK_OUT=... openroad -no_init -exit scripts/check_port_hold.tcl
set check port_hold
set parasitics_default extracted
set sdc_after_parasitics 1
set liberty_from_signoff 1
source [file join [file dirname [info script]] timing_corner.tcl]
set corner_tags {slow SS typical TT fast FF}
set modes {func shift}
set margin [flow_setting PORT_HOLD_MARGIN]

if {![info exists ::env(CHECK_CORNER)]} {
  set out [output_dir]
  file mkdir $out
  set failures 0
  set rows {}
  foreach mode $modes {
    foreach corner [dict keys $corner_tags] {
      set log $out/$mode.$corner.log
      set sdc [file normalize [setting CHECK_SDC_$mode $root/constraints/csi_capture.$mode.sdc]]
      catch {exec env CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_SDC=$sdc openroad -no_init -exit [info script] >& $log} message
      set text [expr {[file exists $log] ? [read_file $log] : ""}]
      if {![regexp -line "^DONE $check $mode $corner\$" $text]} {
        puts "FAIL $check: the $mode $corner session ended without its result ($message), see $log"
        incr failures
        continue
      }
      if {![regexp -line {^WORST (\S+) (\S+) (\S+) (\d+)$} $text -> slack start end count]} {
        puts "FAIL $check: no worst path in the $mode $corner session, see $log"
        incr failures
        continue
      }
      lappend rows [list $mode [dict get $corner_tags $corner] $slack $start $end $count]
      foreach line [split $text \n] {
        if {[regexp {^(FAIL|INFO) } $line]} {
          puts $line
        }
        if {[regexp {^FAIL } $line]} {
          incr failures
        }
      }
    }
  }

  set report $out/port_hold.rpt
  set channel [open $report w]
  puts $channel "Hold at the ports of csi_capture"
  puts $channel ""
  puts $channel "Worst hold slack of the paths from input ports (clock ports aside) to their first register, in ps,"
  puts $channel "against the margin of $margin ps, with signoff's extraction of each corner and each mode's constraints."
  puts $channel ""
  puts $channel [format "%-6s %-7s %10s %9s  %-18s %s" mode corner "slack" endpoints startpoint endpoint]
  foreach row $rows {
    lassign $row mode tag slack start end count
    puts $channel [format "%-6s %-7s %10.1f %9d  %-18s %s" $mode $tag $slack $count $start $end]
  }
  close $channel
  puts [read_file $report]

  set expected [expr {[llength $modes] * [dict size $corner_tags]}]
  if {$failures || [llength $rows] != $expected} {
    puts "FAIL $check: $failures failures, [llength $rows] of $expected mode and corner results, table in $report"
    exit 1
  }
  set worst [lindex [lsort -real -index 2 $rows] 0]
  puts [format "PASS %s: every path from an input port has at least %s ps of hold slack in %d modes and corners, worst %.1f ps (%s %s, %s), table in %s" \
    $check $margin [llength $rows] [lindex $worst 2] [lindex $worst 0] [lindex $worst 1] [lindex $worst 3] $report]
  exit 0
}

load_corner
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set tag [dict get $corner_tags $corner]
set inputs [all_inputs -no_clocks]
if {![llength $inputs]} {
  fail "no input ports"
}

# the worst path from the input ports to each endpoint they reach
set paths [find_timing_paths -from $inputs -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  fail "$mode $tag: no timed path from an input port"
}
set below 0
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  if {$slack < $margin} {
    puts [format "FAIL %s: %s %s %s to %s hold slack %.1f ps (margin %s ps)" $check $mode $tag $start $end $slack $margin]
    incr below
  }
}
set first [lindex $paths 0]
puts [format "WORST %.1f %s %s %d" [get_property $first slack] \
  [get_full_name [get_property $first startpoint]] [get_full_name [get_property $first endpoint]] [llength $paths]]
puts "INFO $check: $mode $tag, $below of [llength $paths] endpoints below the margin, parasitics $::parasitics"
puts "DONE $check $mode $corner"
