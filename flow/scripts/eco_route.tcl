source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_route.sdc
set block [ord::get_db_block]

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

# nets left without wires by the repair
set open_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
       && [$net getWire] eq "NULL" } {
    incr open_nets
  }
}
utl::info FLW 986 "Signal nets without wires before detailed routing: $open_nets."

# detailed routing
# With no net to route the repaired database is kept as it is.
# DRT-1231 (a pin without an access point) can stop the router on nets that the repair did not touch. Their wires
# are destroyed too and the router runs again.
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1]
append_env_var route_arguments dbProcessNode -db_process_node 1
append_env_var route_arguments OR_SEED -or_seed 1
append_env_var route_arguments OR_K -or_k 1
append_env_var route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
for { set attempt 1 } { $open_nets > 0 } { incr attempt } {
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

