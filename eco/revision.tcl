# revision field in metal only
# PARAMS bit 20 becomes the OR of the read-data bit and the PARAMS select, built from one cluster's spare
# inverter and NAND2: NAND2(INV(access_rdata[20]), select_n), where select_n is the select flop's QN. Every
# other cell keeps its master and place.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# global routing of the changed nets
# The incremental router marks only the nets that change after it starts, so it starts before any edit.
source $::env(PLATFORM_DIR)/fastroute.tcl
set_global_routing_layer_adjustment M4-M7 0.10
global_route -start_incremental

# registers by their RTL names
# Flops keep their RTL names with the mapping's suffix, and the database escapes the brackets.
proc find_register { name } {
  set found {}
  foreach inst [$::block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if { $plain eq $name || [string first "${name}\$" $plain] == 0 } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 950 "Register $name matches [llength $found] instances."
  }
  return [lindex $found 0]
}

set select [find_register {u_regs.global_select[1]}]
set held [find_register {u_bridge.u_core_side.held_rdata[20]}]
set select_pin [$select findITerm QN]
set held_pin [$held findITerm D]
set select_net [$select_pin getNet]
set rdata_net [$held_pin getNet]
set rdata_driver {}
foreach iterm [$rdata_net getITerms] {
  if { [$iterm isOutputSignal] } {
    lappend rdata_driver $iterm
  }
}
if { [llength $rdata_driver] != 1 || [llength [$rdata_net getITerms]] != 2 } {
  utl::error FLW 951 "Net [$rdata_net getName] has [llength [$rdata_net getITerms]] pins; the held flop's D should be its only load."
}
utl::info FLW 952 "Select [$select getName] QN on [$select_net getName], held [$held getName] D on [$rdata_net getName], driven by [[[lindex $rdata_driver 0] getInst] getName]."

proc pin_point { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr { (abs($ax - $bx) + abs($ay - $by)) / double($::micron) }]
}

# free spares by cluster
# A spare is free while every input is on its cluster's tie net and its output is open.
proc free_spare { region pattern } {
  set tie_net [$::block findNet spare_${region}_low]
  foreach inst [$::block getInsts] {
    if { ![string match spare_${region}_\[0-9\]* [$inst getName]] || ![string match $pattern [[$inst getMaster] getName]] } {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne $tie_net } {
        set free 0
      }
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set free 0
      }
    }
    if { $free } {
      return $inst
    }
  }
  return NULL
}

# The read-data bit is the late input, so the cluster is chosen by the length of its path from the driver
# through the two spares to the held flop, and the select's wire follows.
set driver_point [pin_point [lindex $rdata_driver 0]]
set held_point [pin_point $held_pin]
set select_point [pin_point $select_pin]
set best {}
foreach tie [$block getInsts] {
  if { ![regexp {^spare_(.*)_tie$} [$tie getName] -> region] } {
    continue
  }
  set inverter [free_spare $region INV*]
  set nand [free_spare $region NAND2*]
  if { $inverter eq "NULL" || $nand eq "NULL" } {
    utl::info FLW 953 "Cluster $region has no free inverter and NAND2."
    continue
  }
  set inverter_point [pin_point [$inverter findITerm A]]
  set nand_point [pin_point [$nand findITerm Y]]
  set data_path [expr { [distance $driver_point $inverter_point] + [distance $inverter_point $nand_point] + \
                          [distance $nand_point $held_point] }]
  set select_path [distance $select_point $nand_point]
  utl::info FLW 954 [format "Cluster %s: %s and %s, read-data path %.1f um, select %.1f um." $region \
                       [$inverter getName] [$nand getName] $data_path $select_path]
  if { $best eq {} || $data_path < [lindex $best 0] } {
    set best [list $data_path $select_path $region $inverter $nand]
  }
}
if { $best eq {} } {
  utl::error FLW 955 "No cluster has a free inverter and NAND2."
}
lassign $best data_path select_path region inverter nand
set tie_net [$block findNet spare_${region}_low]
utl::info FLW 956 [format "Chosen cluster %s: %s and %s, read-data path %.1f um, select %.1f um." $region \
                     [$inverter getName] [$nand getName] $data_path $select_path]

# edit
# The spares are dont_touch, which the database enforces, so it is lifted on the two chosen ones only.
set touched_nets [list $rdata_net $select_net $tie_net]
foreach net $touched_nets {
  if { [$net isDoNotTouch] } {
    utl::error FLW 957 "Net [$net getName] is dont_touch."
  }
}
foreach inst [list $inverter $nand] {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
    }
  }
}
$held_pin disconnect
set inverted_net [odb::dbNet_create $block revision_rdata_n]
set ored_net [odb::dbNet_create $block revision_rdata]
[$inverter findITerm A] connect $rdata_net
[$inverter findITerm Y] connect $inverted_net
[$nand findITerm A] connect $inverted_net
[$nand findITerm B] connect $select_net
[$nand findITerm Y] connect $ored_net
$held_pin connect $ored_net
lappend touched_nets $inverted_net $ored_net

foreach net $touched_nets {
  set pins [lmap iterm [$net getITerms] {
    expr { "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }]
  utl::info FLW 958 "Net [$net getName]: [join $pins {, }]."
}

# routing of the changed nets
foreach net $touched_nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_revision_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# V1 corner pairs on the whole die
# The masters keep the V1 obstructions that the base's route stage added around the cells' own cuts
# (flow/scripts/route_cut_spacing.tcl), so the router sees them here too, and the pairs are counted again.
source $::env(FLOW_SCRIPTS)/route_cut_report.tcl

foreach inst [list $inverter $nand] {
  $inst setDoNotTouch 1
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
