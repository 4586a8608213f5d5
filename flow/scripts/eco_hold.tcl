set eco_database $::env(RESULTS_DIR)/5_route.odb
source $::env(FLOW_SCRIPTS)/eco_scenes.tcl

remove_fillers
estimate_parasitics -placement
read_extracted $::env(RESULTS_DIR)/5_4_eco_before.spef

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

# Detailed routing runs in a session of its own, without the six timing scenes in memory.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb

