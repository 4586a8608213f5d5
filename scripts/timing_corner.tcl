set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set results $root/build/flow/results/asap7/csi_capture/base
set corner_tags {slow SS fast FF}
set signoff_out [file normalize [expr {[info exists ::env(CHECK_SIGNOFF_OUT)] && $::env(CHECK_SIGNOFF_OUT) ne "" ? $::env(CHECK_SIGNOFF_OUT) : "$root/build/signoff/csi_capture"}]]

proc fail {reason} {
  puts "FAIL $::check: $reason"
  exit 1
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# the cell that the flow puts between each lane pin and its capture flop
proc flow_setting {name} {
  set path $::root/flow/config.mk
  if {![file exists $path] || ![regexp -line "^export\\s+$name\\s*=\\s*(\\S+)\\s*\$" [read_file $path] -> value]} {
    fail "no $name in $path"
  }
  return $value
}
set lane_buffer_cell [flow_setting LANE_BUFFER_CELL]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc output_dir {} {
  return [file normalize [setting CHECK_OUT [file join $::root build own_checks $::check]]]
}

# The parent session starts one child session a corner, each with one corner's Liberty and parasitics,
# and returns each child's output. A child that ends without its DONE line and without a failure has stopped.
proc run_corners {script} {
  set out [output_dir]
  file mkdir $out
  set outputs {}
  foreach corner [dict keys $::corner_tags] {
    set log $out/$corner.log
    catch {exec env CHECK_CORNER=$corner openroad -no_init -exit $script >& $log} message
    set text [expr {[file exists $log] ? [read_file $log] : ""}]
    if {![regexp -line "^DONE $::check $corner\$" $text] && ![regexp -line {^FAIL } $text]} {
      fail "the $corner session stopped ($message), see $log"
    }
    dict set outputs $corner $text
  }
  return $outputs
}

# Echoes each corner's result lines and counts its failures.
proc corner_failures {outputs} {
  set failures 0
  dict for {corner text} $outputs {
    foreach line [split $text \n] {
      if {[regexp {^(PASS|FAIL|INFO) } $line]} {
        puts $line
      }
      if {[regexp {^FAIL } $line]} {
        incr failures
      }
    }
  }
  return $failures
}

# one corner: Liberty, database, constraints with propagated clocks, parasitics
proc load_corner {} {
  set corner $::env(CHECK_CORNER)
  if {![dict exists $::corner_tags $corner]} {
    fail "unknown corner $corner"
  }
  set tag [dict get $::corner_tags $corner]
  set odb [setting CHECK_ODB $::results/6_final.odb]
  set sdc [setting CHECK_SDC $::root/constraints/csi_capture.func.sdc]
  foreach path [list $odb $sdc] {
    if {![file exists $path]} {
      fail "missing $path"
    }
  }
  read_db $odb

  # every threshold voltage of the kit's NLDM views, as the platform names them
  foreach vt {LVT RVT SLVT} {
    foreach {group date extension} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SEQ 220123 .lib SIMPLE 211120 .lib.gz} {
      set liberty $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}$extension
      if {![file exists $liberty]} {
        fail "missing $liberty"
      }
      # A check that sets liberty_from_signoff reads signoff's own copy of a view where signoff made one (it
      # drops the clock gates' conditions on their timing arcs), so that it times as signoff does.
      set copy $::signoff_out/liberty[file rootname $liberty]
      if {[info exists ::liberty_from_signoff] && $::liberty_from_signoff} {
        foreach candidate [list $::signoff_out/liberty$liberty $copy] {
          if {[file exists $candidate]} {
            set liberty $candidate
            break
          }
        }
      }
      read_liberty $liberty
    }
  }

  # the macros have one typical view, read at both corners
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [[$inst getMaster] getName] 1
    }
  }
  foreach macro [dict keys $macros] {
    set liberty $::platform_dir/lib/NLDM/$macro.lib
    if {![file exists $liberty]} {
      fail "missing $liberty"
    }
    read_liberty $liberty
  }

  # The constraints' port budgets count from the mean clock arrival, which the constraints measure when they are
  # read; a check that sets sdc_after_parasitics reads them after the parasitics, as sign-off does.
  set ::clock_tree_built 1
  if {![info exists ::sdc_after_parasitics] || !$::sdc_after_parasitics} {
    read_sdc $sdc
  }

  # Parasitics: signoff's extraction of this corner (OUT/parasitics/SS.spef or FF.spef of its --out folder), or
  # the flow's estimate from placement. The check names the default (extracted, or any for the extraction where
  # it exists), and CHECK_PARASITICS=estimate overrides it.
  set mode [setting CHECK_PARASITICS $::parasitics_default]
  set spef $::signoff_out/parasitics/$tag.spef
  if {$mode ne "estimate" && [file exists $spef]} {
    read_spef $spef
    set ::parasitics "extracted ($spef)"
  } elseif {$mode in {estimate any}} {
    set ::env(PLATFORM_DIR) $::platform_dir
    source $::root/flow/scripts/set_rc.tcl
    # clock wires as the flow's clock-tree stage estimates them
    set_wire_rc -clock -layer M6
    estimate_parasitics -placement
    set ::parasitics [expr {$mode eq "estimate" ? "estimated from placement (CHECK_PARASITICS=estimate)" : "estimated from placement, since $spef does not exist"}]
  } else {
    fail "no extracted parasitics for $corner: missing $spef"
  }
  if {[info exists ::sdc_after_parasitics] && $::sdc_after_parasitics} {
    read_sdc $sdc
  }
  sta::worst_slack_cmd max
  puts "INFO $::check: $corner ($tag), $odb, parasitics $::parasitics"
}

# latest (max) or earliest (min) arrival of the clock's rising edge at a pin, from its source edge, in ps
proc clock_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL" || $path eq ""} {
    fail "no clock arrives at [get_full_name $pin]"
  }
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
    fail "no clock edge on the path to [get_full_name $pin]: [$path tag]"
  }
  if {$kind ne "prop"} {
    fail "$clock is ideal at [get_full_name $pin]"
  }
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  return [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
}

# latest or earliest data arrival at a pin over both transitions, in ps
proc data_arrival {pin side} {
  set times {}
  foreach transition {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition $side]
    if {$path ne "NULL" && $path ne ""} {
      lappend times [expr {[$path arrival] * 1e12}]
    }
  }
  if {![llength $times]} {
    fail "no data arrives at [get_full_name $pin]"
  }
  return [tcl::mathfunc::$side {*}$times]
}

proc input_pins {net} {
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  return $loads
}

# A lane pin drives one lane buffer (the flow's LANE_BUFFER_CELL), and that buffer the D pin of one flop.
proc capture_flop {port_name} {
  if {[catch {get_nets $port_name} net] || $net eq ""} {
    fail "no net named $port_name on its lane pin"
  }
  set loads [input_pins $net]
  set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] instance] : ""}]
  if {$buffer eq "" || [get_property $buffer ref_name] ne $::lane_buffer_cell} {
    fail "$port_name drives [join [lmap pin $loads {get_full_name $pin}] {, }], not one $::lane_buffer_cell"
  }
  set outputs [lmap pin [get_pins -of_objects $buffer] {expr {[get_property $pin direction] eq "output" ? $pin : [continue]}}]
  if {[llength $outputs] != 1 || [catch {get_nets -of_objects [lindex $outputs 0]} buffered] || $buffered eq ""} {
    fail "the lane buffer [get_full_name $buffer] of $port_name drives no net"
  }
  set loads [input_pins $buffered]
  if {[llength $loads] != 1 || [get_property [lindex $loads 0] lib_pin_name] ne "D"} {
    fail "the lane buffer [get_full_name $buffer] of $port_name drives [join [lmap pin $loads {get_full_name $pin}] {, }], not one capture flop's D"
  }
  return [lindex $loads 0]
}

proc clock_pin_of {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      return $pin
    }
  }
  fail "[get_full_name $inst] has no CLK pin"
}
