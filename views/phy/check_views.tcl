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

# the PHY fills the block's notch, NOTCH_WIDTH by NOTCH_HEIGHT of the flow's settings
set notch {}
set config [open [file join $views .. .. flow config.mk]]
while {[gets $config line] >= 0} {
    if {[regexp {^\s*export\s+(NOTCH_WIDTH|NOTCH_HEIGHT)\s*=\s*([0-9.]+)\s*$} $line -> name value]} {
        dict set notch $name [expr {round($value * 1000)}]
    }
}
close $config
if {[dict size $notch] != 2} {
    fail "NOTCH_WIDTH and NOTCH_HEIGHT not found in flow/config.mk"
    set width -1
    set height -1
} else {
    set width [dict get $notch NOTCH_WIDTH]
    set height [dict get $notch NOTCH_HEIGHT]
}
if {[$master getWidth] != $width || [$master getHeight] != $height} {
    fail "outline is not [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um"
}

# pin order, walking clockwise: x rises along the top edge, then y falls along the right edge
set walk {}
foreach term [$master getMTerms] {
    set box [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box yMax] == $height && $layer eq "M5"} {
        lappend walk [list [expr {[$box xMin] + [$box xMax]}] [$term getName]]
    } elseif {[$box xMax] == $width && $layer eq "M4"} {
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
        if {[$phy_box yMax] == $height} {
            set abuts [expr {[$block_box yMin] == $height}]
            set centred [expr {[$block_box xMin] + [$block_box xMax] == [$phy_box xMin] + [$phy_box xMax]}]
        } else {
            set abuts [expr {[$block_box xMin] == $width}]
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
