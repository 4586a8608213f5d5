# Setup and hold of the paths through the revision cells of release 1.2, at SS, TT and FF in both modes, with
# signoff's extraction of each corner and each mode's constraints. The two spare cells are found from the held
# read-data flop of bit 20, whose D pin the NAND2 drives, and a database without them fails.
#
#   CHECK_ODB=... CHECK_SIGNOFF_OUT=... CHECK_OUT=... openroad -no_init -exit eco/revision_timing.tcl
set check revision_timing
set parasitics_default extracted
set sdc_after_parasitics 1
set liberty_from_signoff 1
source [file join [file dirname [info script]] .. scripts timing_corner.tcl]
set corner_tags {slow SS typical TT fast FF}
set modes {func shift}
set held_name {u_bridge.u_core_side.held_rdata[20]}

if {![info exists ::env(CHECK_CORNER)]} {
  set out [output_dir]
  file mkdir $out
  set failures 0
  set rows {}
  foreach mode $modes {
    foreach corner [dict keys $corner_tags] {
      set log $out/$mode.$corner.log
      set sdc [file normalize $root/constraints/csi_capture.$mode.sdc]
      catch {exec env CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_SDC=$sdc openroad -no_init -exit [info script] >& $log} message
      set text [expr {[file exists $log] ? [read_file $log] : ""}]
      if {![regexp -line "^DONE $check $mode $corner\$" $text]} {
        puts "FAIL $check: the $mode $corner session ended without its result ($message), see $log"
        foreach line [split $text \n] {
          if {[regexp {^FAIL } $line]} {
            puts $line
          }
        }
        incr failures
        continue
      }
      foreach line [split $text \n] {
        if {[regexp {^PATH (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> branch delay slack start end]} {
          lappend rows [list $mode [dict get $corner_tags $corner] $branch $delay $slack $start $end]
        }
        if {[regexp {^INFO } $line]} {
          puts $line
        }
      }
    }
  }

  set report $out/revision_timing.rpt
  set channel [open $report w]
  puts $channel "Paths through the revision cells of csi_capture"
  puts $channel ""
  puts $channel "Worst slack in ps of the paths through each input of the NAND2 that drives the held read-data flop of"
  puts $channel "bit 20, with signoff's extraction of each corner and each mode's constraints."
  puts $channel ""
  puts $channel [format "%-6s %-7s %-11s %-6s %9s  %-36s %s" mode corner branch check slack startpoint endpoint]
  foreach row $rows {
    lassign $row mode tag branch delay slack start end
    puts $channel [format "%-6s %-7s %-11s %-6s %9.1f  %-36s %s" $mode $tag $branch [expr {$delay eq "max" ? "setup" : "hold"}] $slack $start $end]
  }
  close $channel
  puts [read_file $report]

  set expected [expr {[llength $modes] * [dict size $corner_tags] * 4}]
  if {$failures || [llength $rows] != $expected} {
    puts "FAIL $check: $failures failed sessions, [llength $rows] of $expected paths, table in $report"
    exit 1
  }
  set worst_setup [lindex [lsort -real -index 4 [lsearch -all -inline -index 3 $rows max]] 0]
  set worst_hold [lindex [lsort -real -index 4 [lsearch -all -inline -index 3 $rows min]] 0]
  set summary [format "worst setup %.1f ps (%s %s, %s), worst hold %.1f ps (%s %s, %s), table in %s" \
    [lindex $worst_setup 4] [lindex $worst_setup 0] [lindex $worst_setup 1] [lindex $worst_setup 2] \
    [lindex $worst_hold 4] [lindex $worst_hold 0] [lindex $worst_hold 1] [lindex $worst_hold 2] $report]
  if {[lindex $worst_setup 4] < 0 || [lindex $worst_hold 4] < 0} {
    puts "FAIL $check: $summary"
    exit 1
  }
  puts "PASS $check: every path through the revision cells meets setup and hold in [llength $modes] modes at [dict size $corner_tags] corners, $summary"
  exit 0
}

load_corner
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set block [ord::get_db_block]

# the held flop by its RTL name, the NAND2 on its D pin and the inverter on the NAND2's other input
set held {}
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  if {$plain eq $held_name || [string first "${held_name}\$" $plain] == 0} {
    lappend held $inst
  }
}
if {[llength $held] != 1} {
  fail "$held_name matches [llength $held] instances"
}
set driver {}
set d_net [[[lindex $held 0] findITerm D] getNet]
foreach iterm [$d_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq "" || ![string match NAND2* [[$driver getMaster] getName]] || ![string match spare_* [$driver getName]]} {
  fail "the D pin of $held_name is not driven by a spare NAND2 (net [$d_net getName])"
}
set inverter {}
foreach iterm [[[$driver findITerm A] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set inverter [$iterm getInst]
  }
}
if {$inverter eq "" || ![string match INV* [[$inverter getMaster] getName]] || ![string match spare_* [$inverter getName]]} {
  fail "input A of [$driver getName] is not driven by a spare inverter"
}
puts "INFO $check: $mode [dict get $corner_tags $corner], [$inverter getName] and [$driver getName] drive [$d_net getName], parasitics $::parasitics"

foreach {branch through} [list read_data [get_pins [$inverter getName]/A] select [get_pins [$driver getName]/B]] {
  foreach delay {max min} {
    set paths [find_timing_paths -through $through -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      fail "$mode $corner: no $delay path through [get_full_name $through]"
    }
    set path [lindex $paths 0]
    puts [format "PATH %s %s %.1f %s %s" $branch $delay [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
puts "DONE $check $mode $corner"
