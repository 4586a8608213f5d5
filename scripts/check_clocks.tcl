set check clock_tree
set parasitics_default any
source [file join [file dirname [info script]] timing_corner.tcl]

if {![info exists ::env(CHECK_CORNER)]} {
  set failures [corner_failures [run_corners [file normalize [info script]]]]
  set corners [join [dict keys $corner_tags] " and "]
  if {$failures} {
    puts "FAIL $check: $failures figures over their limits or not measured, at $corners"
    exit 1
  }
  puts "PASS $check: clk_core skew and insertion, byte-clock insertion to capture flops and to the rest of each domain within limits at $corners"
  exit 0
}

load_corner
set corner $::env(CHECK_CORNER)

proc judge {name value limit detail} {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  puts [format "%s %s: %s %s %.1f ps (limit %d ps), %s" $verdict $::check $::corner $name $value $limit $detail]
}

proc spread {pins side} {
  set times [lmap pin $pins {clock_arrival $pin $side}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# sinks: register clock pins, and every macro input that a clock reaches
set sinks {}
set macro_sinks {}
foreach pin [all_registers -clock_pins] {
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [sta::get_name $clock] $pin
  }
}
foreach inst [get_cells -hierarchical *] {
  if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      dict set macro_sinks $pin 1
      if {![get_property $pin is_register_clock]} {
        dict lappend sinks [sta::get_name $clock] $pin
      }
    }
  }
}

# core clock over every sink, SRAM clock pins included
if {![dict exists $sinks clk_core]} {
  fail "clk_core reaches no register"
}
set pins [dict get $sinks clk_core]
set sram_pins [llength [lmap pin $pins {expr {[dict exists $macro_sinks $pin] ? $pin : [continue]}}]]
lassign [spread $pins max] late_first late_last
lassign [spread $pins min] early_first early_last
set skew [expr {max($late_last - $late_first, $early_last - $early_first)}]
judge "clk_core skew" $skew 80 "over [llength $pins] sinks, $sram_pins of them SRAM clock pins"
judge "clk_core insertion" $late_last 350 [format "earliest %.1f ps" $early_first]

# byte clocks: the 36 capture flops of each port, then the rest of its domain
foreach port {0 1 2 3} {
  set clock rx_byteclk$port
  if {![dict exists $sinks $clock]} {
    fail "$clock reaches no register"
  }
  set capture {}
  for {set bit 0} {$bit < 32} {incr bit} {
    dict set capture [clock_pin_of [[capture_flop "rx${port}_data\[$bit\]"] instance]] 1
  }
  for {set lane 0} {$lane < 4} {incr lane} {
    dict set capture [clock_pin_of [[capture_flop "rx${port}_valid\[$lane\]"] instance]] 1
  }
  set rest {}
  set found 0
  foreach pin [dict get $sinks $clock] {
    if {[dict exists $capture $pin]} {
      incr found
    } else {
      lappend rest $pin
    }
  }
  if {$found != 36} {
    fail "$clock reaches $found of the 36 capture flops of port $port"
  }
  lassign [spread [dict keys $capture] max] first last
  judge "$clock insertion to its capture flops" $last 180 [format "36 flops, earliest %.1f ps" $first]
  lassign [spread $rest max] first last
  judge "$clock insertion to the rest of its domain" $last 350 [format "%d sinks, earliest %.1f ps" [llength $rest] $first]
}
puts "DONE $check $corner"
