source $::env(FLOW_SCRIPTS)/clock_report.tcl
report_stage_timing global_route
