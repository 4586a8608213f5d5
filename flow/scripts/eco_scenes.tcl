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
read_db $::eco_database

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
proc read_extracted { spef } {
  foreach scene $::scenes {
    read_spef -corner $scene $spef
  }
}

# extracted parasitics, then the constraints of both modes, as sign-off reads them
# The port delays take as reference the register at the mean clock arrival, which the constraints measure when
# they are read, so they are read after the parasitics as sign-off reads them; read before, they chose their
# reference registers without wires, and the ECO's hold at the ports read up to a few ps off sign-off's.
# read_sdc -mode puts the constraints in the mode of the current scene, not in the one named, so each file is
# read with a scene of its own mode made current. The port helper keeps one record of referenced ports for the
# session: it is cleared between modes, whose clocks are distinct objects.
read_extracted $::env(RESULTS_DIR)/5_4_eco.spef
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

# setup and hold at every scene, with the SRAM inputs' hold and the hold of paths from input ports apart
proc report_eco_timing { name } {
  set file_name $::env(REPORTS_DIR)/${name}_timing.txt
  set report [open $file_name w]
  puts $report [format "%-9s %-10s %10s %12s %8s" scene check "WNS (ps)" "TNS (ps)" failing]
  foreach scene $::scenes {
    foreach {check delay selection} [list setup max {} hold min {} sram_hold min [list -to $::sram_cells] \
                                       port_hold min [list -from [all_inputs -no_clocks]]] {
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

