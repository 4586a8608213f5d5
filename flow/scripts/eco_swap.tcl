set eco_database $::env(RESULTS_DIR)/5_route.odb
# The scenes read the ECO's extraction before the constraints (flow/scripts/eco_scenes.tcl).
source $::env(FLOW_SCRIPTS)/eco_scenes.tcl

report_eco_timing eco_before

# threshold voltage swaps on the routed database
# The RVT, LVT and SLVT cells of the kit share their layout and pins, so a swap changes no wire. Setup misses
# take faster cells, hold misses slower ones, and a swap that pushes the other check below its margin anywhere
# is taken back.
set flavours {R L SL}
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set dont_use [split $::env(FLOW_DONT_USE)]

proc flavour_master { inst step } {
  set master [$inst getMaster]
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour] } {
    return NULL
  }
  set index [expr { [lsearch -exact $::flavours $flavour] + $step }]
  if { $index < 0 || $index >= [llength $::flavours] } {
    return NULL
  }
  set name $stem[lindex $::flavours $index]
  foreach pattern $::dont_use {
    if { [string match $pattern $name] } {
      return NULL
    }
  }
  set other [[ord::get_db] findMaster $name]
  if { $other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight] } {
    return NULL
  }
  return $other
}

proc worst_slack { delay } {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -scenes $::scenes -sort_by_slack -group_path_count 1 \
                  -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq {} || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc endpoint_slack { pin delay {from {}} } {
  set worst {}
  foreach path [find_timing_paths {*}$from -to $pin -path_delay $delay -scenes $::scenes -group_path_count 1 \
                  -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq {} || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# cells of an endpoint's worst path, largest stage delay first
# A hold path may also slow its launching register, since a register that drives the next directly leaves no
# other cell to swap.
proc path_cells { pin delay {from {}} } {
  set paths [find_timing_paths {*}$from -to $pin -path_delay $delay -scenes $::scenes -group_path_count 1 -endpoint_path_count 1 \
               -sort_by_slack]
  if { $paths eq {} } {
    return {}
  }
  set stages {}
  set previous {}
  set launch {}
  foreach point [get_property [lindex $paths 0] points] {
    set point_pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst NULL
    if { [get_property $point_pin direction] eq "output" && ![catch { get_cells -of_objects $point_pin } cell] } {
      set inst [sta::sta_to_db_inst $cell]
    }
    if { $inst ne "NULL" && ($delay eq "min" || ![[$inst getMaster] isSequential]) && ![[$inst getMaster] isBlock]
         && ![$inst isDoNotTouch] && $previous ne {} } {
      lappend stages [list $inst [expr { $arrival - $previous }]]
    }
    # The path's first point is the launching register's output, with no stage before it in the list; on a
    # hold path that register is tried after the cells between.
    if { $previous eq {} && $delay eq "min" && $inst ne "NULL" && [[$inst getMaster] isSequential]
         && ![[$inst getMaster] isBlock] && ![$inst isDoNotTouch] } {
      set launch $inst
    }
    set previous $arrival
  }
  set cells [lmap stage [lsort -real -decreasing -index 1 $stages] {lindex $stage 0}]
  if { $launch ne {} } {
    lappend cells $launch
  }
  # A hold path from an input port has no launching register; its capturing register is tried last, since a
  # slower register can have a lower hold time (the kit's SDFHx1 at FF has a lower scan-input hold for RVT than
  # for LVT over part of its tables and a higher one over the rest); swap_endpoints takes that swap back where
  # the endpoint's slack falls.
  if { $delay eq "min" && $from ne {} } {
    set capture [get_cells -quiet -of_objects $pin]
    if { $capture ne {} } {
      set inst [sta::sta_to_db_inst $capture]
      if { [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![$inst isDoNotTouch] } {
        lappend cells $inst
      }
    }
  }
  return $cells
}

# Each endpoint below its margin takes swaps along its worst path until it meets the margin, the path has no
# candidate left, or the other check's worst slack would fall below its own margin. With from, only paths from
# those startpoints count.
proc swap_endpoints { delay step margin other other_margin {from {}} } {
  set swapped 0
  set undone 0
  set ends [find_timing_paths {*}$from -path_delay $delay -scenes $::scenes -slack_max $margin -group_path_count 100000 \
              -endpoint_path_count 1]
  set pins [lsort -unique [lmap path $ends {get_full_name [get_property $path endpoint]}]]
  utl::info FLW 993 "Endpoints below the $delay margin of $margin ps: [llength $pins]."
  set floor [expr { min($other_margin, [worst_slack $other]) }]
  foreach name $pins {
    set pin [get_pins $name]
    set tried {}
    while { [endpoint_slack $pin $delay $from] < $margin } {
      set candidate {}
      foreach inst [path_cells $pin $delay $from] {
        if { [lsearch -exact $tried [$inst getName]] < 0 && [flavour_master $inst $step] ne "NULL" } {
          set candidate $inst
          break
        }
      }
      if { $candidate eq {} } {
        break
      }
      lappend tried [$candidate getName]
      set master [$candidate getMaster]
      set capture [expr { $from ne {} && [sta::sta_to_db_inst [get_cells -of_objects $pin]] eq $candidate }]
      set before [expr { $capture ? [endpoint_slack $pin $delay $from] : 0 }]
      $candidate swapMaster [flavour_master $candidate $step]
      if { [worst_slack $other] < $floor || ($capture && [endpoint_slack $pin $delay $from] <= $before) } {
        $candidate swapMaster $master
        incr undone
      } else {
        incr swapped
      }
    }
  }
  utl::info FLW 994 "Swaps for $delay: $swapped kept, $undone taken back."
}

swap_endpoints max 1 $setup_margin min $hold_margin
swap_endpoints min -1 $hold_margin max $setup_margin
# hold at the ports: paths from input ports to their first register are held to PORT_HOLD_MARGIN more than the
# rest (doc/timing.rst, hold at the ports)
swap_endpoints min -1 [expr { $hold_margin + $::env(PORT_HOLD_MARGIN) }] max $setup_margin [list -from [all_inputs -no_clocks]]

# slew over Liberty's limit
# The drivers of pins over the limit take faster cells, up to SLVT. Most are the buffers of the test_mode
# nets to the clock gates' SE pins, which the repairs before routing left just under the limit.
proc slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if { [regexp {^\s*(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+} $line -> name] } {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}
set slew_swaps 0
for { set round 1 } { $round <= 2 } { incr round } {
  set drivers {}
  foreach name [slew_pins] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    set iterm [expr { $pin eq {} ? "NULL" : [sta::sta_to_db_pin $pin] }]
    if { $iterm eq "NULL" } {
      utl::warn FLW 998 "Pin $name over the slew limit is not in the database."
      continue
    }
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getFirstOutput] ne "NULL" } {
      dict set drivers [[[$net getFirstOutput] getInst] getName] 1
    }
  }
  utl::info FLW 996 "Slew round $round: [dict size $drivers] drivers of pins over the limit."
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if { ![$inst isDoNotTouch] && [flavour_master $inst 1] ne "NULL" } {
      $inst swapMaster [flavour_master $inst 1]
      incr slew_swaps
    }
  }
}
utl::info FLW 997 "Slew swaps: $slew_swaps; pins still over the limit: [llength [slew_pins]]."

source $::env(FLOW_SCRIPTS)/leakage_recovery.tcl

# supplies of cells added after the grid
# global_connect skips dont_touch cells, so that is lifted around it.
set held [lmap inst [$block getInsts] {expr { [$inst isDoNotTouch] ? $inst : [continue] }}]
foreach inst $held {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/5_4_eco.sdc

report_eco_timing eco
set counts {}
foreach inst [$block getInsts] {
  if { [regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour] } {
    dict incr counts $flavour
  }
}
utl::info FLW 995 "Cells by threshold voltage after the ECO: $counts."
