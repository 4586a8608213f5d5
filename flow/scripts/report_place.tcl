source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/place_timing.txt w]

# slack per clock at the slow corner
puts $report [format "%-12s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set worst {}
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -corner slow -sort_by_slack -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq {} } {
      set worst $slack
    }
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
  }
  puts $report [format "%-12s %10.1f %12.1f %10d" $clock $worst $total $failing]
}

# worst paths at the slow corner
puts $report ""
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  puts $report "worst paths to $clock"
  foreach path [find_timing_paths -path_group $clock -corner slow -sort_by_slack -group_path_count 8 -endpoint_path_count 1] {
    puts $report [format "  %8.1f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report

report_checks -path_group clk_core -corner slow -fields {fanout cap slew input_pin} -digits 1 > $::env(REPORTS_DIR)/place_clk_core_path.txt
report_design_area > $::env(REPORTS_DIR)/place_area.txt
exit
