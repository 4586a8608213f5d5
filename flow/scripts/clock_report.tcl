# setup and hold slack at each corner, and the clocks' latency and skew, in REPORTS_DIR/NAME_timing.txt
proc report_stage_timing { name } {
  set file_name $::env(REPORTS_DIR)/${name}_timing.txt
  set report [open $file_name w]
  puts $report [format "%-6s %-6s %10s %12s %8s" corner check "WNS (ps)" "TNS (ps)" failing]
  foreach scene {slow fast} {
    foreach {check delay} {setup max hold min} {
      set worst {}
      foreach path [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if { $worst eq {} || $slack < $worst } {
          set worst $slack
        }
      }
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        set total [expr { $total + [get_property $path slack] }]
        incr failing
      }
      puts $report [format "%-6s %-6s %10.1f %12.1f %8d" $scene $check $worst $total $failing]
    }
  }
  close $report
  foreach scene {slow fast} {
    report_clock_latency -scenes $scene -digits 1 >> $file_name
  }
  utl::info FLW 962 "Timing of $name written to $file_name."
}
