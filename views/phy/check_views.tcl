set views [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/dphy_receiver.lef
set master [[ord::get_db] findMaster dphy_receiver]
if {[$master getWidth] != 127008 || [$master getHeight] != 118800} {
    fail "outline is not 127.008 x 118.8 um"
}

# pin order, walking clockwise: x rises along the top edge, then y falls along the right edge
set walk {}
foreach term [$master getMTerms] {
    set box [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box yMax] == 118800 && $layer eq "M5"} {
        lappend walk [list [expr {[$box xMin] + [$box xMax]}] [$term getName]]
    } elseif {[$box xMax] == 127008 && $layer eq "M4"} {
        lappend walk [list [expr {1000000 - [$box yMin] - [$box yMax]}] [$term getName]]
    } else {
        fail "[$term getName] is not on the top edge in M5 or the right edge in M4"
    }
}
set order {}
foreach pin [lsort -integer -index 0 $walk] {
    lappend order [lindex $pin 1]
}
set expected {}
foreach port {0 1 2 3} {
    foreach lane {0 1 2 3} {
        if {$lane == 2} {
            lappend expected rx_byteclk$port rx${port}_rst_n
        }
        lappend expected "rx${port}_valid\[$lane\]"
        for {set bit 7} {$bit >= 0} {incr bit -1} {
            lappend expected "rx${port}_data\[[expr {8 * $lane + $bit}]\]"
        }
    }
}
if {$order ne $expected} {
    fail "pin order differs from the PHY's order"
}

# with BLOCK_ODB set, each lane pin of the placed block must abut its PHY pin on the same layer and centre
if {[info exists ::env(BLOCK_ODB)]} {
    set block_db [odb::dbDatabase_create]
    odb::read_db $block_db $::env(BLOCK_ODB)
    set block [[$block_db getChip] getBlock]
    foreach term [$master getMTerms] {
        set name [$term getName]
        set phy_box [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            fail "$name is not a port of the block"
            continue
        }
        set block_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set same_layer [expr {[[$block_box getTechLayer] getName] eq [[$phy_box getTechLayer] getName]}]
        if {[$phy_box yMax] == 118800} {
            set abuts [expr {[$block_box yMin] == 118800}]
            set centred [expr {[$block_box xMin] + [$block_box xMax] == [$phy_box xMin] + [$phy_box xMax]}]
        } else {
            set abuts [expr {[$block_box xMin] == 127008}]
            set centred [expr {[$block_box yMin] + [$block_box yMax] == [$phy_box yMin] + [$phy_box yMax]}]
        }
        if {!($same_layer && $abuts && $centred)} {
            fail "$name of the block does not face its PHY pin"
        }
    }
}

# launch window through the Liberty views, into one capture flop a port
read_liberty -max $views/dphy_receiver_late.lib
read_liberty -min $views/dphy_receiver_early.lib
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set harness [file join [pwd] build/timing/phy_harness.v]
file mkdir [file dirname $harness]
set stream [open $harness w]
puts $stream "module phy_harness (output \[3:0\] q);"
puts $stream "  wire \[3:0\] clock;"
puts $stream "  wire \[3:0\] lane_bit;"
set connections {}
foreach port {0 1 2 3} {
    lappend connections ".rx_byteclk$port\(clock\[$port\]\)" ".rx${port}_data\(\{lane_bit\[$port\], unused$port\}\)"
    puts $stream "  wire \[30:0\] unused$port;"
    puts $stream "  DFFHQNx1_ASAP7_75t_R capture$port (.CLK(clock\[$port\]), .D(lane_bit\[$port\]), .QN(q\[$port\]));"
}
puts $stream "  dphy_receiver phy ([join $connections {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $harness
link_design phy_harness

foreach port {0 1 2 3} {
    create_clock -name rx_byteclk$port -period 3200 [get_pins phy/rx_byteclk$port]
}
foreach port {0 1 2 3} {
    foreach {side edge} {min 200 max 900} {
        set path [find_timing_paths -path_delay $side -to capture$port/D]
        set arrival [sta::format_time [$path data_arrival_time] 0]
        if {$arrival != $edge} {
            fail "port $port $side arrival is $arrival ps, not $edge"
        }
    }
}

if {$failures} {
    puts "views: $failures failed"
    exit 1
}
puts "views: passed"
exit 0
