set check lane_skew_report
set parasitics_default extracted
source [file join [file dirname [info script]] timing_corner.tcl]

set lane_limit 40
set port_limit 80
set capture_limit 180
set domain_limit 350

# one corner: every capture flop, then the byte-clock sinks of each port
if {[info exists ::env(CHECK_CORNER)]} {
  load_corner
  set corner $::env(CHECK_CORNER)
  if {![string match "extracted*" $::parasitics]} {
    fail "$corner has no extracted parasitics: $::parasitics"
  }
  # drivers without parasitics, which must not lie on the measured nets
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "unread parasitic annotation report: [string range $annotation 0 200]"
  }
  set unannotated_drivers {}
  foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      dict set unannotated_drivers $name 1
    }
  }
  set on_paths 0

  foreach port {0 1 2 3} {
    set capture {}
    foreach lane {0 1 2 3} {
      set names [list "rx${port}_valid\[$lane\]"]
      for {set bit [expr {8 * $lane + 7}]} {$bit >= 8 * $lane} {incr bit -1} {
        lappend names "rx${port}_data\[$bit\]"
      }
      foreach name $names {
        set data_pin [capture_flop $name]
        set clock_pin [clock_pin_of [$data_pin instance]]
        dict set capture $clock_pin 1
        foreach pin [list $data_pin $clock_pin] {
          foreach driver [get_pins -of_objects [get_nets -of_objects $pin]] {
            if {[get_property $driver direction] eq "output" && [dict exists $unannotated_drivers [get_full_name $driver]]} {
              incr on_paths
            }
          }
        }
        if {[dict exists $unannotated_drivers $name]} {
          incr on_paths
        }
        puts [format "FLOP %d %d %s %s %.4f %.4f %.4f %.4f" $port $lane $name [get_full_name [$data_pin instance]] \
          [clock_arrival $clock_pin max] [data_arrival $data_pin max] [clock_arrival $clock_pin min] [data_arrival $data_pin min]]
      }
    }

    # the rest of the domain: register clock pins and SRAM pins that the byte clock reaches
    set clock rx_byteclk$port
    if {[dict exists $unannotated_drivers $clock]} {
      incr on_paths
    }
    set rest {}
    foreach pin [all_registers -clock_pins] {
      if {$clock in [lmap c [get_property $pin clocks] {sta::get_name $c}] && ![dict exists $capture $pin]} {
        lappend rest $pin
      }
    }
    foreach inst [get_cells -hierarchical *] {
      if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        continue
      }
      foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_register_clock] &&
            $clock in [lmap c [get_property $pin clocks] {sta::get_name $c}]} {
          lappend rest $pin
        }
      }
    }
    if {[dict size $capture] != 36 || ![llength $rest]} {
      fail "$clock: [dict size $capture] capture flops and [llength $rest] other sinks"
    }
    foreach {group pins} [list capture [dict keys $capture] domain $rest] {
      set late [lmap pin $pins {clock_arrival $pin max}]
      puts [format "INSERTION %d %s %d %.4f %.4f" $port $group [llength $pins] \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
    }
  }
  puts "ANNOTATION $unannotated $partial $on_paths"
  puts "DONE $check $corner"
  exit 0
}

proc sha256 {path} {
  return [lindex [exec sha256sum $path] 0]
}

proc git_output {args} {
  if {[catch {exec git -C $::root {*}$args} text]} {
    fail "git $args: $text"
  }
  return $text
}

proc repository_path {path} {
  set root "$::root/"
  return [expr {[string first $root $path] == 0 ? [string range $path [string length $root] end] : $path}]
}

proc file_date {path} {
  return [clock format [file mtime $path] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc table {columns rows} {
  set widths [lmap column $columns {string length $column}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule [join [lmap width $widths cell $columns {format "%-*s" $width $cell}] "  "] $rule]
  foreach row $rows {
    lappend lines [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}] "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

# inputs and where they came from
set odb [file normalize [setting CHECK_ODB $results/6_final.odb]]
set spefs {}
foreach corner [dict keys $corner_tags] {
  set tag [dict get $corner_tags $corner]
  dict set spefs $tag $signoff_out/parasitics/$tag.spef
}
set signoff_report $signoff_out/report.json
foreach path [list $odb $signoff_report {*}[dict values $spefs]] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}
set odb_hash [sha256 $odb]
set spef_hashes [dict map {tag path} $spefs {sha256 $path}]

# The sign-off run records the hash of the database that it extracted, so the parasitics belong to this
# database only if the two hashes agree.
set signoff_summary [exec python3 -c {
import json, sys
report = json.load(open(sys.argv[1]))
inputs = report.get("inputs", {})
odb_hashes = [value for key, value in inputs.items() if key.endswith(".odb")]
print(report.get("version", "?"), report.get("verdict", "?"), inputs.get(sys.argv[2], "none"), *odb_hashes)
} $signoff_report constraints/csi_capture.func.sdc]
lassign $signoff_summary signoff_version signoff_verdict signoff_sdc_hash
set signoff_odb_hashes [lrange $signoff_summary 3 end]
if {$odb_hash ni $signoff_odb_hashes} {
  fail "$odb (sha256 [string range $odb_hash 0 15]) is not the database that the sign-off run in $signoff_out extracted"
}
set sdc [file normalize [setting CHECK_SDC $root/constraints/csi_capture.func.sdc]]
if {![file exists $sdc]} {
  fail "missing $sdc"
}
set sdc_hash [sha256 $sdc]

set commit [git_output rev-parse --short=7 HEAD]
set changed [lmap line [split [git_output status --porcelain --untracked-files=no] \n] {string range $line 3 end}]

# the flow's stage records beside the database: hashes of the repository files that built each stage
set tracked {}
foreach path [split [git_output ls-files] \n] {
  dict set tracked $path 1
}
set stage_records [lsort [glob -nocomplain [file dirname $odb]/*.inputs]]
set recorded 0
set differing {}
foreach record $stage_records {
  foreach line [split [read_file $record] \n] {
    if {[regexp {^([0-9a-f]{64})  (\S+)$} $line -> hash path] && [dict exists $tracked $path]} {
      incr recorded
      if {![file exists $root/$path] || [sha256 $root/$path] ne $hash} {
        lappend differing $path
      }
    }
  }
}
set differing [lsort -unique $differing]

# both corners, one session each
set outputs [run_corners [file normalize [info script]]]
set errors [corner_failures $outputs]
set flops {}
set insertion {}
set unannotated {}
dict for {corner text} $outputs {
  set tag [dict get $corner_tags $corner]
  foreach line [split $text \n] {
    if {[regexp {^FLOP (\d) (\d) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> port lane name inst clock_late data_late clock_early data_early]} {
      dict set flops $port $lane $name instance $inst
      dict set flops $port $lane $name $tag late [expr {$clock_late - $data_late}]
      dict set flops $port $lane $name $tag early [expr {$clock_early - $data_early}]
    } elseif {[regexp {^INSERTION (\d) (\w+) (\d+) (\S+) (\S+)$} $line -> port group count first last]} {
      dict set insertion $port $group $tag [list $count $first $last]
    } elseif {[regexp {^ANNOTATION (\d+) (\d+) (\d+)$} $line -> count partial on_paths]} {
      dict set unannotated $tag "$count drivers without parasitics ($on_paths on the lane and capture-clock nets), $partial partly annotated"
      incr errors $on_paths
    }
  }
}
set tags [lmap corner [dict keys $corner_tags] {dict get $corner_tags $corner}]

# spreads, limits and missing figures
set over {}
set missing 0
set lane_rows {}
set port_rows {}
set flop_rows {}
set worst {}
foreach port {0 1 2 3} {
  set port_cells {}
  array unset port_values
  foreach tag $tags {
    set port_values($tag,late) {}
    set port_values($tag,early) {}
  }
  foreach lane {0 1 2 3} {
    set lane_cells {}
    if {![dict exists $flops $port $lane] || [dict size [dict get $flops $port $lane]] != 9} {
      incr missing
      lappend lane_rows [list $port $lane - - $lane_limit "not measured"]
      continue
    }
    array unset lane_values
    dict for {name figures} [dict get $flops $port $lane] {
      set row [list $port $lane "``$name``" "``[dict get $figures instance]``"]
      foreach tag $tags {
        if {![dict exists $figures $tag]} {
          incr missing
          lappend row - -
          continue
        }
        foreach side {late early} {
          set value [dict get $figures $tag $side]
          lappend lane_values($tag,$side) $value
          lappend port_values($tag,$side) $value
          lappend row [format %.1f $value]
        }
      }
      lappend flop_rows $row
    }
    set verdict within
    foreach tag $tags {
      if {![info exists lane_values($tag,late)] || [llength $lane_values($tag,late)] != 9} {
        lappend lane_cells -
        set verdict "not measured"
        continue
      }
      set value [expr {max([spread $lane_values($tag,late)], [spread $lane_values($tag,early)])}]
      lappend lane_cells [format %.1f $value]
      dict lappend worst lane_$tag $value
      if {$value > $lane_limit} {
        set verdict over
        lappend over [format "%s port %d lane %d %.1f ps" $tag $port $lane $value]
      }
    }
    lappend lane_rows [list $port $lane {*}$lane_cells $lane_limit $verdict]
  }
  set verdict within
  foreach tag $tags {
    set late $port_values($tag,late)
    set early $port_values($tag,early)
    if {[llength $late] != 36 || [llength $early] != 36} {
      lappend port_cells -
      set verdict "not measured"
      incr missing
      continue
    }
    set value [expr {max([spread $late], [spread $early])}]
    lappend port_cells [format %.1f $value]
    dict lappend worst port_$tag $value
    if {$value > $port_limit} {
      set verdict over
      lappend over [format "%s port %d %.1f ps" $tag $port $value]
    }
  }
  lappend port_rows [list $port {*}$port_cells $port_limit $verdict]
}

set insertion_rows {}
foreach port {0 1 2 3} {
  foreach {group limit label} [list capture $capture_limit "capture flops" domain $domain_limit "rest of the domain"] {
    set cells {}
    set verdict within
    set count -
    foreach tag $tags {
      if {![dict exists $insertion $port $group $tag]} {
        lappend cells -
        set verdict "not measured"
        incr missing
        continue
      }
      lassign [dict get $insertion $port $group $tag] count first last
      lappend cells [format "%.1f to %.1f" $first $last]
      dict lappend worst ${group}_$tag $last
      if {$last > $limit} {
        set verdict over
        lappend over [format "%s rx_byteclk%d insertion to the %s %.1f ps" $tag $port $label $last]
      }
    }
    lappend insertion_rows [list rx_byteclk$port $label $count {*}$cells $limit $verdict]
  }
}

# the report
set report [output_dir]/lane_skew_report.rst
set channel [open $report w]
set title "Lane skew of csi_capture"
puts $channel $title
puts $channel [string repeat = [string length $title]]
puts $channel ""
puts $channel "Each camera port of csi_capture captures its four lanes in flops placed at the lane pins, nine a lane\
  (\`\`valid\`\` and \`\`data\[7:0\]\`\`), on the forwarded byte clock of the port. The PHY launches data and valid on the rising\
  edge of that clock and has no delay trims, so the spread of clock arrival minus data arrival over the capture flops\
  is the block's to keep within $lane_limit ps a lane and $port_limit ps over the four lanes of a port. The byte clock's\
  insertion delay must be at most $capture_limit ps to the capture flops and $domain_limit ps to the rest of the port's domain."
puts $channel ""
if {![llength $over] && !$missing && !$errors} {
  puts $channel [format "All sixteen lanes and all four ports are within their limits at %s. The largest spread is %.1f ps in a\
    lane and %.1f ps in a port at SS, and %.1f ps and %.1f ps at FF." [join $tags " and "] \
    [tcl::mathfunc::max {*}[dict get $worst lane_SS]] [tcl::mathfunc::max {*}[dict get $worst port_SS]] \
    [tcl::mathfunc::max {*}[dict get $worst lane_FF]] [tcl::mathfunc::max {*}[dict get $worst port_FF]]]
} else {
  puts $channel "The limits are not met or not every figure was measured:\
    [join [concat $over [expr {$missing ? [list "$missing figures missing"] : {}}]] ", "]."
}
puts $channel ""

puts $channel "Source"
puts $channel "------"
puts $channel ""
puts $channel "This report is written by \`\`scripts/lane_skew_report.tcl\`\` from the final database and the parasitics that\
  the sign-off command extracted from it. Regenerate it rather than edit it."
puts $channel ""
set source_rows [list \
  [list Checkout [expr {[llength $changed] ? "commit \`\`$commit\`\` with uncommitted changes in [join [lmap path $changed {string cat "``" $path "``"}] {, }]" : "commit \`\`$commit\`\`, no uncommitted changes"}]] \
  [list Database "\`\`[repository_path $odb]\`\` of [file_date $odb], sha256 \`\`[string range $odb_hash 0 15]\`\`"] \
  [list "Flow records" [expr {![llength $stage_records] ? "no stage records (\`\`*.inputs\`\`) beside the database" : [llength $differing] ? "[llength $stage_records] stage records hash $recorded repository files, of which [llength $differing] differ from the checkout: [join [lmap path $differing {string cat "``" $path "``"}] {, }]" : "[llength $stage_records] stage records hash $recorded repository files, all as in the checkout"}]] \
  [list Constraints "\`\`[repository_path $sdc]\`\`, sha256 \`\`[string range $sdc_hash 0 15]\`\`, [expr {$sdc_hash eq $signoff_sdc_hash ? "as read by the sign-off run" : "not the file that the sign-off run read"}]"] \
  [list "Sign-off run" "\`\`[repository_path $signoff_out]\`\` of [file_date $signoff_report], signoff $signoff_version, verdict $signoff_verdict, extracted from this database (same sha256)"]]
foreach tag $tags {
  set path [dict get $spefs $tag]
  lappend source_rows [list "$tag parasitics" "\`\`[repository_path $path]\`\`, sha256 \`\`[string range [dict get $spef_hashes $tag] 0 15]\`\`, [expr {[dict exists $unannotated $tag] ? [dict get $unannotated $tag] : "annotation not read"}]"]
}
puts $channel [table {Item Value} $source_rows]
puts $channel ""
if {[llength [lsort -unique [dict values $spef_hashes]]] == 1} {
  puts $channel "The [join $tags " and "] parasitics are the same file, because the kit's extraction rules have one corner, so the\
    corners differ in their cell views alone."
  puts $channel ""
}

puts $channel "Method"
puts $channel "------"
puts $channel ""
puts $channel "OpenROAD's static timing reads the database, the kit's NLDM views of every threshold voltage at the corner\
  (SS or FF), the typical views of the SRAMs, \`\`constraints/csi_capture.func.sdc\`\` with the clocks propagated, and\
  the corner's parasitics. Each corner runs in its own session, because the SRAMs' one typical view\
  cannot be read twice under its library name in one session. Every lane pin drives one lane buffer\
  (\`\`[flow_setting LANE_BUFFER_CELL]\`\`), which drives the \`\`D\`\` pin of the lane's capture flop, and the flop is found through\
  that buffer."
puts $channel ""
puts $channel "For each capture flop the clock arrival is that of the byte clock's rising edge at the flop's clock pin, from\
  the edge at the clock pin of the block. The data arrival at the \`\`D\`\` pin counts from the same edge, with the\
  constraints' input delay of the lane pins (900 ps late, 200 ps early) and the lane buffer. Both are taken in the late\
  analysis (latest clock, latest data, derate 1.05) and in the early one (earliest of each, derate 0.95). A spread\
  is the largest less the smallest value of clock minus data over a lane's 9 flops or a port's 36, and the figure is\
  the larger of the late and the early spread. Insertion delay is the latest arrival of the rising edge, over the 36\
  capture flops and over every other register clock pin and SRAM clock pin of the port's domain. All figures are in ps."
puts $channel ""

puts $channel "Lanes"
puts $channel "-----"
puts $channel ""
puts $channel [table [list Port Lane {*}[lmap tag $tags {string cat $tag " spread"}] Limit Result] $lane_rows]
puts $channel ""

puts $channel "Ports"
puts $channel "-----"
puts $channel ""
puts $channel [table [list Port {*}[lmap tag $tags {string cat $tag " spread"}] Limit Result] $port_rows]
puts $channel ""

puts $channel "Byte-clock insertion"
puts $channel "--------------------"
puts $channel ""
puts $channel "Earliest to latest arrival over each group of sinks."
puts $channel ""
puts $channel [table [list Clock Sinks Count {*}$tags Limit Result] $insertion_rows]
puts $channel ""

puts $channel "Capture flops"
puts $channel "-------------"
puts $channel ""
puts $channel "Clock arrival minus data arrival at each capture flop. The values are negative because the data counts from\
  the input delay of the lane pins, so only their spread matters."
puts $channel ""
set columns [list Port Lane Pin Flop]
foreach tag $tags {
  lappend columns "$tag late" "$tag early"
}
puts $channel [table $columns $flop_rows]
close $channel
puts "INFO $check: report in $report"

if {[llength $over] || $missing || $errors} {
  puts "FAIL $check: [llength $over] figures over their limits, $missing missing, $errors session failures, report in $report"
  exit 1
}
puts [format "PASS %s: 16 lanes within %d ps (at most %.1f ps), 4 ports within %d ps (at most %.1f ps), byte-clock insertion within %d and %d ps at %s, report in %s" \
  $check $lane_limit [tcl::mathfunc::max {*}[dict get $worst lane_SS] {*}[dict get $worst lane_FF]] \
  $port_limit [tcl::mathfunc::max {*}[dict get $worst port_SS] {*}[dict get $worst port_FF]] \
  $capture_limit $domain_limit [join $tags " and "] $report]
exit 0
