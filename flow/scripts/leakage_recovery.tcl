# margins of the leakage recovery
# A swap moves a cell one step up in threshold voltage (SLVT to LVT, LVT to RVT) and changes no wire. The setup
# margin is a guard over the timing ECO's, since sign-off's own extraction must still read setup >= 0 at SS.
set leakage_setup_margin $::env(LEAKAGE_SETUP_MARGIN)
set leakage_hold_margin $::env(LEAKAGE_HOLD_MARGIN)
if { $leakage_setup_margin < $::env(ECO_SETUP_MARGIN) || $leakage_hold_margin < $::env(ECO_HOLD_MARGIN) } {
  utl::error FLW 981 "Leakage recovery margins ($leakage_setup_margin, $leakage_hold_margin ps) are below the timing ECO's."
}
set leakage_start [clock seconds]
report_eco_timing leakage_before

# clock network
# Cells that drive or read a clock net stay as the tree plan built them, since one swapped branch moves skew,
# lane skew and hold. Registers are only loads of the tree and may move.
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    dict set clock_nets [$net getName] 1
  }
}
utl::info FLW 982 "Clock nets left out of leakage recovery: [dict size $clock_nets]."

# worst setup and hold through a cell over all scenes, in ps
proc cell_slacks { cell } {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] && $slack < $setup } {
      set setup $slack
    }
    set slack [get_property $pin slack_min]
    if { [string is double -strict $slack] && $slack < $hold } {
      set hold $slack
    }
  }
  return [list $setup $hold]
}

# candidates, highest leakage at TT first
set power_scene [sta::find_scene func_TT]
set candidates {}
set kept_out 0
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || [flavour_master $inst -1] eq "NULL" } {
    continue
  }
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [dict exists $clock_nets [$net getName]] && ([$iterm isOutputSignal] || ![$master isSequential]) } {
      set clocked 1
    }
  }
  if { $clocked || [$inst isDoNotTouch] || [string match spare_* [$inst getName]] || [string match ICG* [$master getName]] } {
    incr kept_out
    continue
  }
  lappend candidates [list [lindex [sta::instance_power $cell $power_scene] 2] $inst $cell]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
set power_before [sta::design_power $power_scene]
set limits_start [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
utl::info FLW 983 "Leakage recovery candidates: [llength $candidates]; clock, clock gate, spare and dont_touch cells left out: $kept_out."

# floors of every scene
# No scene may fall below the timing ECO's margins, or below where it stands now if that is lower. A swapped
# register's clock pin loads its leaf a little differently, which moves paths that do not pass through it by
# hundredths of a ps. Paths from input ports keep the port margin on top. Worst slacks are read from paths:
# sta::worst_slack_scene kept stale values after swaps in a trial on this design.
set port_inputs [all_inputs -no_clocks]
proc scene_worst { scene delay args } {
  set worst 1e9
  foreach path [find_timing_paths {*}$args -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1 \
                  -endpoint_path_count 1] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}
set floors {}
foreach scene $scenes {
  dict set floors $scene [list [expr { min([scene_worst $scene max], $setup_margin) }] \
                            [expr { min([scene_worst $scene min], $hold_margin) }] \
                            [expr { min([scene_worst $scene min -from $port_inputs], $hold_margin + $::env(PORT_HOLD_MARGIN)) }]]
}
# worst path of the first scene found below a floor, or nothing
proc floor_miss {} {
  foreach scene $::scenes {
    lassign [dict get $::floors $scene] setup hold port
    foreach {delay floor selection} [list max $setup {} min $hold {} min $port [list -from $::port_inputs]] {
      foreach path [find_timing_paths {*}$selection -path_delay $delay -scenes $scene -sort_by_slack \
                      -group_path_count 1 -endpoint_path_count 1] {
        if { [get_property $path slack] < $floor } {
          return $path
        }
      }
    }
  }
  return {}
}

# cells of a path and every cell that shares a net with one of them, clock nets included
proc path_neighbours { path } {
  set neighbours {}
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if { $iterm eq "NULL" } {
      continue
    }
    foreach other [[$iterm getInst] getITerms] {
      set net [$other getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        foreach load [$net getITerms] {
          dict set neighbours [$load getInst] 1
        }
      }
    }
  }
  return $neighbours
}

# swaps in batches
# A batch is swapped at once and timed, and cells whose paths fall below a margin go back over a few rounds.
# Cells that share their worst path show the same slack: of such a group, the half that saves least goes back
# in each round, and a cell that fails alone goes back.
proc recover_batch { batch } {
  set swapped {}
  foreach entry $batch {
    lassign $entry leakage inst cell
    lassign [cell_slacks $cell] setup hold
    if { $setup > $::leakage_setup_margin } {
      lappend swapped [list $leakage $inst $cell [$inst getMaster] $setup $hold]
    }
  }
  foreach entry $swapped {
    set inst [lindex $entry 1]
    $inst swapMaster [flavour_master $inst -1]
  }
  set undone {}
  for { set round 1 } { $swapped ne {} } { incr round } {
    set groups {}
    foreach entry $swapped {
      lassign $entry leakage inst cell master setup_before hold_before
      lassign [cell_slacks $cell] setup hold
      if { $setup < $::leakage_setup_margin || ($hold < $::leakage_hold_margin && $hold < $hold_before) } {
        dict lappend groups [format %.3f [expr { min($setup, $hold) }]] $entry
      }
    }
    if { $groups eq {} } {
      break
    }
    set taken {}
    foreach {slack group} $groups {
      if { $round < 8 } {
        set group [lrange $group [expr { [llength $group] / 2 }] end]
      }
      foreach entry $group {
        [lindex $entry 1] swapMaster [lindex $entry 3]
        dict set taken [lindex $entry 1] 1
        lappend undone $entry
      }
    }
    set swapped [lmap entry $swapped { expr { [dict exists $taken [lindex $entry 1]] ? [continue] : $entry } }]
  }

  # A path that falls below its scene's floor without passing through a swap was moved by a neighbour's load,
  # mostly a register's clock pin on its leaf, so the swaps beside the path go back. If none are beside it, or
  # the path keeps moving to new places, the batch goes back whole.
  for { set attempt 1 } { $swapped ne {} } { incr attempt } {
    set path [floor_miss]
    if { $path eq {} } {
      break
    }
    set neighbours [path_neighbours $path]
    set back [lmap entry $swapped { expr { [dict exists $neighbours [lindex $entry 1]] ? $entry : [continue] } }]
    set miss "[get_full_name [get_property $path endpoint]] at [format %.3f [get_property $path slack]] ps"
    if { $back eq {} || $attempt > 10 } {
      utl::warn FLW 984 "Path to $miss below its floor: a batch of [llength $swapped] swaps is taken back."
      set back $swapped
    }
    set taken {}
    foreach entry $back {
      [lindex $entry 1] swapMaster [lindex $entry 3]
      dict set taken [lindex $entry 1] 1
    }
    set swapped [lmap entry $swapped { expr { [dict exists $taken [lindex $entry 1]] ? [continue] : $entry } }]
    lappend undone {*}$back
  }
  return [list $swapped $undone]
}

# A cell taken back from a path that it shared may fit once the others on it are settled, so the cells taken
# back get a second pass.
set batch_size $::env(LEAKAGE_BATCH)
set recovered {}
foreach pass {1 2} {
  set retry {}
  for { set first 0 } { $first < [llength $candidates] } { incr first $batch_size } {
    lassign [recover_batch [lrange $candidates $first [expr { $first + $batch_size - 1 }]]] kept undone
    lappend recovered {*}$kept
    lappend retry {*}[lmap entry $undone {lrange $entry 0 2}]
    utl::info FLW 988 "Leakage recovery pass $pass, from candidate $first: [llength $kept] swaps kept,\
      [llength $undone] taken back, [expr { [clock seconds] - $leakage_start }] s."
  }
  set candidates [lsort -real -decreasing -index 0 $retry]
}

# Later batches and the floors can move paths through earlier swaps, so every swap is timed once more and
# those now below a margin go back.
proc below_margin { entry } {
  lassign $entry leakage inst cell master setup_before hold_before
  lassign [cell_slacks $cell] setup hold
  return [expr { $setup < $::leakage_setup_margin || ($hold < $::leakage_hold_margin && $hold < $hold_before) }]
}
for { set round 1 } { $round <= 3 } { incr round } {
  set below [lmap entry $recovered { expr { [below_margin $entry] ? $entry : [continue] } }]
  if { $below eq {} } {
    break
  }
  set taken {}
  foreach entry $below {
    [lindex $entry 1] swapMaster [lindex $entry 3]
    dict set taken [lindex $entry 1] 1
  }
  set recovered [lmap entry $recovered { expr { [dict exists $taken [lindex $entry 1]] ? [continue] : $entry } }]
  utl::info FLW 974 "Swaps below a margin after the last batch, taken back: [llength $below]."
}

# slew and capacitance limits
# A slower cell can put its net over a Liberty limit. The drivers of nets over a limit go back where they
# were swapped here.
proc limit_pins { check } {
  sta::redirect_string_begin
  report_check_types $check -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if { [regexp {^\s*(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+} $line -> name] } {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}
set limit_undone 0
foreach check {-max_slew -max_capacitance} {
  set drivers {}
  foreach name [limit_pins $check] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    set net [expr { $pin eq {} ? "NULL" : [[sta::sta_to_db_pin $pin] getNet] }]
    if { $net ne "NULL" && [$net getFirstOutput] ne "NULL" } {
      dict set drivers [[$net getFirstOutput] getInst] 1
    }
  }
  set recovered [lmap entry $recovered {
    if { [dict exists $drivers [lindex $entry 1]] } {
      [lindex $entry 1] swapMaster [lindex $entry 3]
      incr limit_undone
      continue
    }
    set entry
  }]
}
set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
utl::info FLW 990 "Swaps taken back for slew or capacitance: $limit_undone; pins over the slew and capacitance limits:\
  [join $limits_start { and }] before the stage, [join $limits { and }] after."
if { [lindex $limits 0] > [lindex $limits_start 0] || [lindex $limits 1] > [lindex $limits_start 1] } {
  utl::error FLW 979 "Leakage recovery left more pins over the slew or capacitance limit than it found."
}

# log of the swaps and leakage at TT
set report [open $::env(REPORTS_DIR)/leakage_recovery.txt w]
puts $report [format "%-40s %-22s %-22s %9s %9s %9s %9s %10s %10s" instance before after \
                "setup_ps" "setup_ps" "hold_ps" "hold_ps" "leak_nW" "leak_nW"]
set steps {}
set below 0
foreach entry $recovered {
  lassign $entry leakage inst cell master setup_before hold_before
  lassign [cell_slacks $cell] setup hold
  if { [below_margin $entry] } {
    incr below
  }
  dict incr steps "[regsub {.*_} [$master getName] {}] to [regsub {.*_} [[$inst getMaster] getName] {}]"
  puts $report [format "%-40s %-22s %-22s %9.1f %9.1f %9.1f %9.1f %10.3f %10.3f" [$inst getName] [$master getName] \
                  [[$inst getMaster] getName] $setup_before $setup $hold_before $hold [expr { $leakage * 1e9 }] \
                  [expr { [lindex [sta::instance_power $cell $power_scene] 2] * 1e9 }]]
}

# Standard-cell leakage is the design's leakage less the macros' (design_power lists the total, then
# sequential, combinational, clock, macro and pad, each as internal, switching, leakage and total).
set power_after [sta::design_power $power_scene]
set leakage_before [expr { ([lindex $power_before 2] - [lindex $power_before 18]) * 1e3 }]
set leakage_after [expr { ([lindex $power_after 2] - [lindex $power_after 18]) * 1e3 }]
set summary [format "Leakage recovery: %d swaps (%s) in %d s; standard-cell leakage at TT %.4f mW before, %.4f mW after." \
               [llength $recovered] [join [lmap {step count} $steps {expr {"$step $count"}}] ", "] \
               [expr { [clock seconds] - $leakage_start }] $leakage_before $leakage_after]
puts $report $summary
close $report
utl::info FLW 975 $summary
if { $below > 0 } {
  utl::error FLW 999 "$below swaps are below a leakage recovery margin after the slew and capacitance check."
}
