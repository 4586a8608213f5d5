set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set results $root/build/flow/results/asap7/csi_capture/base
set corner_tags {slow SS fast FF}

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

  set ::clock_tree_built 1
  read_sdc $sdc

  # Parasitics: signoff's extraction of this corner, or the flow's estimate from placement. The check names the
  # default (extracted, or any for the extraction where it exists), and CHECK_PARASITICS=estimate overrides it.
  set mode [setting CHECK_PARASITICS $::parasitics_default]
  set spef [setting CHECK_SPEF ""]
  if {$spef eq "" && $mode ne "estimate"} {
    foreach name [list $tag [dict get {SS WC FF BC} $tag] $corner] {
      set candidate $::root/build/signoff/csi_capture/parasitics/$name.spef
      if {[file exists $candidate]} {
        set spef $candidate
        break
      }
    }
  }
  if {$spef ne "" && $mode ne "estimate"} {
    if {![file exists $spef]} {
      fail "missing $spef"
    }
    read_spef $spef
    set ::parasitics "extracted ($spef)"
  } elseif {$mode in {estimate any}} {
    set ::env(PLATFORM_DIR) $::platform_dir
    source $::root/flow/scripts/set_rc.tcl
    estimate_parasitics -placement
    set ::parasitics "estimated from placement"
  } else {
    fail "no extracted parasitics for $corner in build/signoff/csi_capture/parasitics"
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

# The capture flop of a lane pin is the one flop whose D its net drives, with nothing in between.
proc capture_flop {port_name} {
  if {[catch {get_nets $port_name} net] || $net eq ""} {
    fail "no net named $port_name on its lane pin"
  }
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  if {[llength $loads] != 1 || [get_property [lindex $loads 0] lib_pin_name] ne "D"} {
    fail "$port_name drives [join [lmap pin $loads {get_full_name $pin}] {, }], not one capture flop's D"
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
