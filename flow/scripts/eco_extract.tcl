# parasitics of the routed database, in a session that writes no database
# Extraction reorders the wires that it reads, and a database written after it showed tens of thousands of
# markers to the router's check where the routed one had none (runs/first-closure.rst).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
