source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# routing congestion estimate from a global route of the placed cells
global_route -allow_congestion -verbose -congestion_iterations 10 -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt
exit
