set eco_database $::env(RESULTS_DIR)/5_4_eco.odb
source $::env(FLOW_SCRIPTS)/eco_scenes.tcl

read_extracted $::env(RESULTS_DIR)/5_4_eco.spef
report_eco_timing eco
utl::info FLW 987 "Hold buffers in the routed database: [count_hold_buffers]."
