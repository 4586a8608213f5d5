set block [ord::get_db_block]

source $::env(FLOW_SCRIPTS)/fanout_tree.tcl

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# clock port behind a clock net, through buffers, inverters and clock gates
proc clock_source { net } {
  if { [dict exists $::clock_sources $net] } {
    return [dict get $::clock_sources $net]
  }
  set source {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set source [$bterm getName]
    }
  }
  if { $source eq {} } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      utl::error FLW 940 "Clock net [$net getName] has no driver."
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set source [clock_source [[$inst findITerm CLK] getNet]]
    } elseif { [string match BUF* $master] || [string match INV* $master] } {
      set source [clock_source [[$inst findITerm A] getNet]]
    } else {
      utl::error FLW 941 "Clock net [$net getName] is driven by [$inst getName] ($master)."
    }
  }
  dict set ::clock_sources $net $source
  return $source
}

# the flop that drives a net, through at most one buffer or inverter
proc flop_driving { net } {
  set driver [driver_of $net]
  if { $driver eq "NULL" } {
    return NULL
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if { [string match BUF* $master] || [string match INV* $master] } {
    set driver [driver_of [[$inst findITerm A] getNet]]
    if { $driver eq "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
  }
  return $inst
}

set ::clock_sources {}
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

# Each bit of a synchronizer is stitched as one unit, first stage then the next, so that the first stage's
# output reaches only its own second stage.
set synchronizers {}
set listing [open $::env(RESULTS_DIR)/synchronizers.txt]
while { [gets $listing line] >= 0 } {
  lassign $line kind path
  lappend synchronizers $path
}
close $listing
set members {}
foreach inst $flops {
  set name [string map {\\ {}} [$inst getName]]
  foreach path $synchronizers {
    if { [string first $path. $name] == 0 } {
      dict lappend members $path $inst
      break
    }
  }
}
set units {}
set in_synchronizer {}
dict for {path stages} $members {
  set source_of {}
  foreach inst $stages {
    dict set source_of $inst [flop_driving [[$inst findITerm D] getNet]]
  }
  foreach inst $stages {
    if { [lsearch -exact $stages [dict get $source_of $inst]] >= 0 } {
      continue
    }
    set unit [list $inst]
    set current $inst
    while { 1 } {
      set next {}
      dict for {candidate source} $source_of {
        if { $source eq $current } {
          set next $candidate
        }
      }
      if { $next eq {} } {
        break
      }
      lappend unit $next
      set current $next
    }
    lappend units $unit
    foreach stage $unit {
      dict set in_synchronizer $stage 1
    }
  }
  if { [llength [lsearch -all -inline -not [lmap i $stages {dict exists $in_synchronizer $i}] 1]] > 0 } {
    utl::error FLW 942 "Synchronizer $path has stages outside any bit's order."
  }
}
foreach inst $flops {
  if { ![dict exists $in_synchronizer $inst] } {
    lappend units [list $inst]
  }
}

# domains
set domains {}
foreach unit $units {
  set clock [clock_source [[[lindex $unit 0] findITerm CLK] getNet]]
  foreach inst $unit {
    if { [clock_source [[$inst findITerm CLK] getNet]] ne $clock } {
      utl::error FLW 943 "Synchronizer stages of [$inst getName] are in two clock domains."
    }
  }
  dict lappend domains $clock $unit
}

# serpentine over bins of SCAN_BIN um, rows from the bottom, alternately left and right
proc serpentine_sorted { units } {
  set bin [expr { round($::env(SCAN_BIN) * [[ord::get_db_block] getDbUnitsPerMicron]) }]
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set row [expr { $y / $bin }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list [expr { $row * 100000000 + $along }] $unit]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

# chains: clk_core cut into equal pieces of its serpentine, one chain for every other domain
set chain_clocks [concat [lrepeat $::env(SCAN_CHAINS_CORE) clk_core] rx_byteclk0 rx_byteclk1 rx_byteclk2 rx_byteclk3 hclk]
foreach clock [dict keys $domains] {
  if { $clock ni $chain_clocks } {
    utl::error FLW 944 "Flops clocked from $clock have no chain."
  }
}
set chains {}
set core_units [serpentine_sorted [dict get $domains clk_core]]
set core_flops 0
foreach unit $core_units {
  incr core_flops [llength $unit]
}
set share [expr { double($core_flops) / $::env(SCAN_CHAINS_CORE) }]
set chain {}
set count 0
foreach unit $core_units {
  if { [llength $chains] < $::env(SCAN_CHAINS_CORE) - 1 && $count + [llength $unit] > $share * ([llength $chains] + 1) + 0.5 } {
    lappend chains $chain
    set chain {}
  }
  lappend chain {*}$unit
  incr count [llength $unit]
}
lappend chains $chain
foreach clock {rx_byteclk0 rx_byteclk1 rx_byteclk2 rx_byteclk3 hclk} {
  set chain {}
  foreach unit [serpentine_sorted [dict get $domains $clock]] {
    lappend chain {*}$unit
  }
  lappend chains $chain
}

# The tie cell that holds a scan output low in the netlist gives way to the chain's last flop,
# through any buffer that port buffering put in between.
proc connect_scan_out { port_name chain_net } {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set load $bterm
  set net [$bterm getNet]
  while { $net ne "NULL" } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match TIE* $master] } {
      break
    } elseif { [string match BUF* $master] } {
      set load [$inst findITerm A]
      set net [$load getNet]
    } else {
      utl::error FLW 945 "Port $port_name is driven by [$inst getName] ($master), not by a tie cell."
    }
  }
  if { [string match *dbITerm $load] } {
    reconnect $load $chain_net
  } else {
    # a scan output that port buffering left unbuffered (it was tied low) gets its own buffer at the pin
    set block [ord::get_db_block]
    set name [regsub -all {[][]} $port_name _]buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] $name]
    set port_net [odb::dbNet_create $block ${name}_net]
    $load disconnect
    $load connect $port_net
    [$buffer findITerm Y] connect $port_net
    [$buffer findITerm A] connect $chain_net
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr { min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth]) }]
    set y [expr { min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight]) }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 946 "Buffer $name added at $port_name."
  }
  if { $net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1 } {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# A chain must not start or end on a dont_touch capture flop, because its long net to the scan pin could not be
# buffered. The nearest flop that is neither protected nor a synchronizer stage takes the end place instead.
proc free_ends { chain synchronizer_stages } {
  set free [lmap inst $chain {expr { [$inst isDoNotTouch] || [dict exists $synchronizer_stages $inst] ? [continue] : $inst }}]
  if { $free eq {} } {
    return $chain
  }
  set first [lindex $free 0]
  set last [lindex $free end]
  set chain [lsearch -all -inline -not -exact $chain $first]
  set chain [lsearch -all -inline -not -exact $chain $last]
  return [concat [list $first] $chain [list $last]]
}
set chains [lmap chain $chains {free_ends $chain $in_synchronizer}]

# A scan input has no load in the netlist, so port buffering leaves it bare. It gets a buffer at its pin, since
# the chain's first flop can stand far from it and sign-off wants a buffer behind every port.
proc scan_in_net { port_name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set name [regsub -all {[][]} $port_name _]
  set port_net [$bterm getNet]
  if { $port_net eq "NULL" } {
    set port_net [odb::dbNet_create $block ${name}port]
    $bterm connect $port_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_IN_BUFFER)] ${name}buffer]
  set net [odb::dbNet_create $block ${name}buffer_net]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth]) }]
  set y [expr { min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains clock $chain_clocks {
  set net [scan_in_net scan_in\[$index\]]
  foreach inst $chain {
    reconnect [$inst findITerm SI] $net
    set net [[$inst findITerm QN] getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      reconnect [$inst findITerm QN] $net
    }
  }
  connect_scan_out scan_out\[$index\] $net
  puts $report "chain $index $clock [llength $chain]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
  utl::info FLW 947 "Scan chain $index in $clock: [llength $chain] flops."
  incr index
}
close $report

# scan_en tree (flow/scripts/fanout_tree.tcl)
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable eq "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
foreach inst $flops {
  reconnect [$inst findITerm SE] $scan_enable
}
set levels [fanout_tree $scan_enable [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)] $::env(SCAN_ENABLE_FANOUT)]
utl::info FLW 951 "scan_en reaches [llength $flops] flops through a tree of $levels levels."
