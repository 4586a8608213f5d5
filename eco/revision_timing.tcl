# Setup and hold of the paths through the revision cells of release 1.3, at SS, TT and FF in both modes, with
# signoff's extraction of each corner and each mode's constraints, and the slew at every pin of the changed signal
# nets against the 320 ps limit less 20 ps. The four spare cells are found from the held read-data flop of bit 20,
# whose D pin the NAND2 drives: the inverter on its input A, and the two inverters in series on its input B. A
# database without them fails.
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
# the slew limit of 320 ps less the 20 ps that each changed net keeps
set slew_limit 300.0

if {![info exists ::env(CHECK_CORNER)]} {
  set out [output_dir]
  file mkdir $out
  set failures 0
  set rows {}
  set slews {}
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
        if {[regexp {^SLEW (\S+) (\S+) (\S+)$} $line -> net slew pin]} {
          lappend slews [list $mode [dict get $corner_tags $corner] $net $slew $pin]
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
  puts $channel "Worst slack in ps of the paths through the read-data inverter and through the select's buffer, into the"
  puts $channel "NAND2 that drives the held read-data flop of bit 20, with signoff's extraction of each corner and each"
  puts $channel "mode's constraints."
  puts $channel ""
  puts $channel [format "%-6s %-7s %-11s %-6s %9s  %-36s %s" mode corner branch check slack startpoint endpoint]
  foreach row $rows {
    lassign $row mode tag branch delay slack start end
    puts $channel [format "%-6s %-7s %-11s %-6s %9.1f  %-36s %s" $mode $tag $branch [expr {$delay eq "max" ? "setup" : "hold"}] $slack $start $end]
  }
  puts $channel ""
  puts $channel "Worst slew in ps at the pins of each changed signal net; the limit is 320 ps and the change keeps 20 ps"
  puts $channel "under it, so at most $slew_limit ps."
  puts $channel ""
  puts $channel [format "%-6s %-7s %-28s %9s  %s" mode corner net slew pin]
  foreach row $slews {
    lassign $row mode tag net slew pin
    puts $channel [format "%-6s %-7s %-28s %9.1f  %s" $mode $tag $net $slew $pin]
  }
  close $channel
  puts [read_file $report]

  set expected [expr {[llength $modes] * [dict size $corner_tags] * 4}]
  set expected_slews [expr {[llength $modes] * [dict size $corner_tags] * 6}]
  if {$failures || [llength $rows] != $expected || [llength $slews] != $expected_slews} {
    puts "FAIL $check: $failures failed sessions, [llength $rows] of $expected paths, [llength $slews] of\
      $expected_slews net slews, table in $report"
    exit 1
  }
  set worst_slew [lindex [lsort -real -decreasing -index 3 $slews] 0]
  if {[lindex $worst_slew 3] > $slew_limit} {
    puts [format "FAIL $check: slew %.1f ps on %s (%s %s) over %s ps, table in %s" [lindex $worst_slew 3] \
      [lindex $worst_slew 2] [lindex $worst_slew 0] [lindex $worst_slew 1] $slew_limit $report]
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
  puts [format "PASS $check: every path through the revision cells meets setup and hold in %d modes at %d corners, %s; worst slew of a changed net %.1f ps (%s, %s %s)" \
    [llength $modes] [dict size $corner_tags] $summary [lindex $worst_slew 3] [lindex $worst_slew 2] [lindex $worst_slew 0] [lindex $worst_slew 1]]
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
# the select's buffer: the spare inverter on the NAND2's input B, and the spare inverter on that one's input A
set second {}
foreach iterm [[[$driver findITerm B] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set second [$iterm getInst]
  }
}
if {$second eq "" || ![string match INV* [[$second getMaster] getName]] || ![string match spare_* [$second getName]]} {
  fail "input B of [$driver getName] is not driven by a spare inverter"
}
set first {}
foreach iterm [[[$second findITerm A] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set first [$iterm getInst]
  }
}
if {$first eq "" || ![string match INV* [[$first getMaster] getName]] || ![string match spare_* [$first getName]]} {
  fail "input A of [$second getName] is not driven by a spare inverter"
}
puts "INFO $check: $mode [dict get $corner_tags $corner], [$inverter getName] and [$driver getName] drive [$d_net getName],\
  the select buffered by [$first getName] and [$second getName], parasitics $::parasitics"

foreach {branch through} [list read_data [get_pins [$inverter getName]/A] select [get_pins [$first getName]/A]] {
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

# the slew at every pin of the changed signal nets: the read-data bit, the select's QN net and the four new nets
foreach net [list [[$inverter findITerm A] getNet] [[$first findITerm A] getNet] [[$inverter findITerm Y] getNet] \
               [[$first findITerm Y] getNet] [[$second findITerm Y] getNet] $d_net] {
  set worst 0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    if {$pin eq ""} {
      fail "$mode $corner: no pin $name in the timing graph"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      fail "$mode $corner: no slew at $name ($slew)"
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
  }
  puts [format "SLEW %s %.1f %s" [$net getName] $worst $worst_pin]
}
puts "DONE $check $mode $corner"
