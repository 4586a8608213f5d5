set eco_database $::env(RESULTS_DIR)/5_route.odb
source $::env(FLOW_SCRIPTS)/eco_scenes.tcl

read_extracted $::env(RESULTS_DIR)/5_4_eco_before.spef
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

proc endpoint_slack { pin delay } {
  set worst {}
  foreach path [find_timing_paths -to $pin -path_delay $delay -scenes $::scenes -group_path_count 1 \
                  -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq {} || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# combinational cells of an endpoint's worst path, largest stage delay first
proc path_cells { pin delay } {
  set paths [find_timing_paths -to $pin -path_delay $delay -scenes $::scenes -group_path_count 1 -endpoint_path_count 1 \
               -sort_by_slack]
  if { $paths eq {} } {
    return {}
  }
  set stages {}
  set previous {}
  foreach point [get_property [lindex $paths 0] points] {
    set point_pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst NULL
    if { [get_property $point_pin direction] eq "output" && ![catch { get_cells -of_objects $point_pin } cell] } {
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    }
    if { $inst ne "NULL" && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]
         && $previous ne {} } {
      lappend stages [list $inst [expr { $arrival - $previous }]]
    }
    set previous $arrival
  }
  return [lmap stage [lsort -real -decreasing -index 1 $stages] {lindex $stage 0}]
}

# Each endpoint below its margin takes swaps along its worst path until it meets the margin, the path has no
# candidate left, or the other check's worst slack would fall below its own margin.
proc swap_endpoints { delay step margin other other_margin } {
  set swapped 0
  set undone 0
  set ends [find_timing_paths -path_delay $delay -scenes $::scenes -slack_max $margin -group_path_count 100000 \
              -endpoint_path_count 1]
  set pins [lsort -unique [lmap path $ends {get_full_name [get_property $path endpoint]}]]
  utl::info FLW 993 "Endpoints below the $delay margin of $margin ps: [llength $pins]."
  set floor [expr { min($other_margin, [worst_slack $other]) }]
  foreach name $pins {
    set pin [get_pins $name]
    set tried {}
    while { [endpoint_slack $pin $delay] < $margin } {
      set candidate {}
      foreach inst [path_cells $pin $delay] {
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
      $candidate swapMaster [flavour_master $candidate $step]
      if { [worst_slack $other] < $floor } {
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
