source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

# libraries and scenes
# Sign-off times every mode at SS, TT and FF, so each pair is a scene of its own. The typical corner reads the
# TT cells and a third copy of the SRAMs' only view, whose hold limits then apply at every corner.
set corners {slow SS typical TT fast FF}
set libraries {}
foreach {corner name} $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    if { $library ni $libraries } {
      read_liberty $library
      lappend libraries $library
    }
  }
}
read_db $::env(RESULTS_DIR)/5_route.odb

set scenes {}
foreach mode {func shift} {
  set_mode $mode
  foreach {corner name} $corners {
    define_scene ${mode}_$name -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    lappend scenes ${mode}_$name
  }
}
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]

# extracted parasitics in every scene
# Nets that repair changes are estimated from placement until the wires are extracted again.
define_process_corner -ext_model_index 0 X
proc read_extracted { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene $::scenes {
    read_spef -corner $scene $spef
  }
}

remove_fillers
estimate_parasitics -placement
read_extracted $::env(RESULTS_DIR)/5_4_eco_before.spef

# constraints of both modes, as sign-off reads them
# read_sdc -mode puts the constraints in the mode of the current scene, not in the one named, so each file is
# read with a scene of its own mode made current. The port helper keeps one record of referenced ports for the
# session: it is cleared between modes, whose clocks are distinct objects.
set ::clock_tree_built 1
foreach mode {func shift} {
  sta::set_cmd_scene [sta::find_scene ${mode}_SS]
  if { [info exists ::clock_arrival::referenced] } {
    set ::clock_arrival::referenced {}
  }
  read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME).$mode.sdc
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# SRAM inputs, as the timing checks of the macros
set sram_cells {}
foreach master $::env(MACRO_MASTERS) {
  lappend sram_cells {*}[get_cells -quiet -filter "ref_name == $master" *]
}

# setup and hold at every scene, with the SRAM inputs' hold apart
proc report_eco_timing { name } {
  set file_name $::env(REPORTS_DIR)/${name}_timing.txt
  set report [open $file_name w]
  puts $report [format "%-9s %-10s %10s %12s %8s" scene check "WNS (ps)" "TNS (ps)" failing]
  foreach scene $::scenes {
    foreach {check delay to} [list setup max {} hold min {} sram_hold min $::sram_cells] {
      set selection [expr { $to eq {} ? {} : [list -to $to] }]
      set worst {}
      foreach path [find_timing_paths -path_delay $delay -scenes $scene {*}$selection -sort_by_slack \
                      -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if { $worst eq {} || $slack < $worst } {
          set worst $slack
        }
      }
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -path_delay $delay -scenes $scene {*}$selection -slack_max 0 \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set total [expr { $total + [get_property $path slack] }]
        incr failing
      }
      if { $worst eq {} } {
        set worst none
      } else {
        set worst [format %.1f $worst]
      }
      set line [format "%-9s %-10s %10s %12.1f %8d" $scene $check $worst $total $failing]
      puts $report $line
      puts "$name: $line"
    }
  }
  close $report
  utl::info FLW 980 "Timing of $name written to $file_name."
}

proc count_hold_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match hold* [$inst getName]] } {
      incr count
    }
  }
  return $count
}

report_eco_timing eco_before
set hold_buffers_before [count_hold_buffers]
set instances_before [llength [$block getInsts]]

# cells and nets before repair
set cell_state {}
foreach inst [$block getInsts] {
  dict set cell_state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set net_pins {}
foreach net [$block getNets] {
  dict set net_pins [$net getName] [llength [$net getITerms]]
}

# hold repair
# The lane capture flops are dont_touch, which stops repair on the nets that they drive (RSZ-3009), so that is
# lifted for the repair only. A repair that ends on its buffer cap (RSZ-0060) is reported and passed over.
set capture_flops {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] && [[$inst getMaster] isSequential] } {
    $inst setDoNotTouch 0
    lappend capture_flops $inst
  }
}
utl::info FLW 981 "Capture flops released for repair: [llength $capture_flops]."

# Repair works in the mode of the current scene: func first, whose setup binds, then what shift alone misses.
global_route -start_incremental
foreach mode {func shift} {
  sta::set_cmd_scene [sta::find_scene ${mode}_SS]
  if { [catch { repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
                  -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) -verbose } message] } {
    utl::warn FLW 982 "Hold repair in mode $mode stopped: $message"
  }
}
foreach inst $capture_flops {
  $inst setDoNotTouch 1
}

# legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $cell_state $name]
       && [dict get $cell_state $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set hold_buffers_after [count_hold_buffers]
utl::info FLW 985 [format "Hold buffers: %d before, %d after (%d added); instances without fill %d before, %d after." \
  $hold_buffers_before $hold_buffers_after [expr { $hold_buffers_after - $hold_buffers_before }] \
  $instances_before [llength [$block getInsts]]]

# timing after repair, with the new nets estimated from placement
report_eco_timing eco_repaired

# wires of the changed nets
# Repair already removes the wires of the nets that it edits. A net is also rerouted when one of its cells is
# new, resized or moved, or when its pin count changed.
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cell_state $name]
       && [dict get $cell_state $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] eq "SIGNAL" && (![dict exists $net_pins $name] || [dict get $net_pins $name] != [llength [$net getITerms]]) } {
    dict set changed_nets $name $net
  }
}
proc destroy_wires { nets } {
  set destroyed 0
  foreach net $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}
set destroyed [destroy_wires [dict values $changed_nets]]
utl::info FLW 983 "Nets changed by the repair: [dict size $changed_nets], wires still present and destroyed: $destroyed."
global_route -end_incremental

# A detailed route of this size takes hours, so the repaired and globally routed database is kept for a rerun.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb

# detailed routing
# DRT-1231 (a pin without an access point) can stop the router on nets that the repair did not touch. Their wires
# are destroyed too and the router runs again.
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1]
append_env_var route_arguments dbProcessNode -db_process_node 1
append_env_var route_arguments OR_SEED -or_seed 1
append_env_var route_arguments OR_K -or_k 1
append_env_var route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
for { set attempt 1 } { 1 } { incr attempt } {
  if { ![catch { tee -variable route_log [list detailed_route {*}$route_arguments] } message] } {
    break
  }
  if { $attempt == 3 || ![string match *DRT-1231* $message$route_log] } {
    error "Detailed routing failed: $message"
  }
  set blocked {}
  foreach {match inst_name pin_name} [regexp -all -inline {No access point for ([^/ ]+)/([^ .()]+)} $route_log] {
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      lappend blocked [$iterm getNet]
    }
  }
  if { $blocked eq {} } {
    error "Detailed routing stopped with DRT-1231 on no net that could be found: $message"
  }
  utl::warn FLW 984 "Detailed routing stopped with DRT-1231; wires of [llength $blocked] nets destroyed: [lmap net $blocked {$net getName}]."
  destroy_wires $blocked
}
if { ![design_is_routed] } {
  error "Design has unrouted nets after the ECO."
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/5_4_eco.sdc

read_extracted $::env(RESULTS_DIR)/5_4_eco.spef
report_eco_timing eco
