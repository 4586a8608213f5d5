set check lane_skew
set parasitics_default extracted
source [file join [file dirname [info script]] timing_corner.tcl]

set lane_limit 40
set port_limit 80

if {![info exists ::env(CHECK_CORNER)]} {
  set outputs [run_corners [file normalize [info script]]]
  set failures [corner_failures $outputs]

  # one table of all sixteen lanes at both corners
  set spreads {}
  set notes {}
  dict for {corner text} $outputs {
    foreach line [split $text \n] {
      if {[regexp {^LANE (\d) (\d) ([-\d.]+)$} $line -> port lane value]} {
        dict set spreads $corner lane $port $lane $value
      } elseif {[regexp {^PORT (\d) ([-\d.]+)$} $line -> port value]} {
        dict set spreads $corner port $port $value
      } elseif {[regexp {^INFO lane_skew: (.*)$} $line -> note]} {
        lappend notes $note
      }
    }
  }
  set corners [dict keys $corner_tags]
  set report [output_dir]/lane_skew.rpt
  set channel [open $report w]
  puts $channel "Lane skew of csi_capture"
  puts $channel ""
  puts $channel "Spread (max - min) of clock arrival minus data arrival at the capture flops, in ps,"
  puts $channel "the larger of the late and the early analysis. Data arrival counts from the lane pins with the"
  puts $channel "SDC's input delays. Limits: $lane_limit ps a lane, $port_limit ps a port."
  foreach note $notes {
    puts $channel "  $note"
  }
  puts $channel ""
  puts $channel [format "%-6s %-6s %10s %10s %8s" port lane {*}[lmap c $corners {dict get $corner_tags $c}] limit]
  set missing 0
  foreach port {0 1 2 3} {
    foreach lane {0 1 2 3} {
      set values {}
      foreach corner $corners {
        if {[dict exists $spreads $corner lane $port $lane]} {
          lappend values [format %.1f [dict get $spreads $corner lane $port $lane]]
        } else {
          lappend values -
          incr missing
        }
      }
      puts $channel [format "%-6s %-6s %10s %10s %8s" $port $lane {*}$values $lane_limit]
    }
  }
  puts $channel ""
  foreach port {0 1 2 3} {
    set values {}
    foreach corner $corners {
      if {[dict exists $spreads $corner port $port]} {
        lappend values [format %.1f [dict get $spreads $corner port $port]]
      } else {
        lappend values -
        incr missing
      }
    }
    puts $channel [format "%-6s %-6s %10s %10s %8s" $port all {*}$values $port_limit]
  }
  close $channel
  puts [read_file $report]

  if {$failures || $missing} {
    puts "FAIL $check: $failures spreads over their limits or not measured, $missing figures missing, table in $report"
    exit 1
  }
  puts "PASS $check: all 16 lanes within $lane_limit ps and all 4 ports within $port_limit ps at [join [lmap c $corners {dict get $corner_tags $c}] { and }], table in $report"
  exit 0
}

load_corner
set corner $::env(CHECK_CORNER)
set tag [dict get $corner_tags $corner]

# each capture flop: clock arrival minus data arrival, late and early
foreach port {0 1 2 3} {
  set port_values {late {} early {}}
  foreach lane {0 1 2 3} {
    set lane_values {late {} early {}}
    set names [list "rx${port}_valid\[$lane\]"]
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
      lappend names "rx${port}_data\[$bit\]"
    }
    foreach name $names {
      set data_pin [capture_flop $name]
      set clock_pin [clock_pin_of [$data_pin instance]]
      set late [expr {[clock_arrival $clock_pin max] - [data_arrival $data_pin max]}]
      set early [expr {[clock_arrival $clock_pin min] - [data_arrival $data_pin min]}]
      dict lappend lane_values late $late
      dict lappend lane_values early $early
      dict lappend port_values late $late
      dict lappend port_values early $early
      puts [format "FLOP %s %s late %.1f early %.1f" $name [get_full_name [$data_pin instance]] $late $early]
    }
    set spread 0
    foreach side {late early} {
      set values [dict get $lane_values $side]
      set spread [expr {max($spread, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
    }
    puts [format "LANE %d %d %.1f" $port $lane $spread]
    if {$spread > $lane_limit} {
      puts [format "FAIL %s: %s port %d lane %d spread %.1f ps (limit %d ps)" $check $tag $port $lane $spread $lane_limit]
    }
  }
  set spread 0
  foreach side {late early} {
    set values [dict get $port_values $side]
    set spread [expr {max($spread, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
  }
  puts [format "PORT %d %.1f" $port $spread]
  if {$spread > $port_limit} {
    puts [format "FAIL %s: %s port %d spread over its four lanes %.1f ps (limit %d ps)" $check $tag $port $spread $port_limit]
  }
}
puts "DONE $check $corner"
