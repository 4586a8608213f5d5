source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk_core -period 888.9 [get_ports clk_core]
set_clock_uncertainty -setup 26.7 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# byte clocks
foreach port {0 1 2 3} {
    create_clock -name rx_byteclk$port -period 3200 [get_ports rx_byteclk$port]
    set_clock_uncertainty -setup 96 [get_clocks rx_byteclk$port]
    set_clock_uncertainty -hold 10 [get_clocks rx_byteclk$port]
}

# register clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode: clock gates follow their enables, the synchronized resets act and every scan flop takes
# its D input
# The flow leaves both test controls free so that their nets get buffer trees and the shift paths get hold
# repair (flow/csi_capture.flow.sdc).
if {![info exists ::test_controls_free] || !$::test_controls_free} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {hrdata* hreadyout hresp irq}]

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# crossings between clocks, the same in both modes
set crossings [file join [file dirname [file normalize [info script]]] csi_capture.crossings.tcl]
if {![file exists $crossings]} {
    # a flow may read a copy of this file from its own folder
    set crossings [file join $::env(PROJECT_ROOT) constraints csi_capture.crossings.tcl]
}
source $crossings

# asynchronous resets: one period of the synchronizer's clock, input delay included, so the four-cycle
# minimum reset covers the release at every corner
set_max_delay -ignore_clock_latency 888.9 -from [get_ports core_rst_n] -to [get_cells u_core_reset.sync_stage*]
set_false_path -hold -from [get_ports core_rst_n] -to [get_cells u_core_reset.sync_stage*]
set_max_delay -ignore_clock_latency 2500 -from [get_ports hresetn] -to [get_cells u_ahb_reset.sync_stage*]
set_false_path -hold -from [get_ports hresetn] -to [get_cells u_ahb_reset.sync_stage*]
foreach port {0 1 2 3} {
    set stages [get_cells "gen_port\[$port\].u_byte_reset.sync_stage*"]
    set_max_delay -ignore_clock_latency 3200 -from [get_ports rx${port}_rst_n] -to $stages
    set_false_path -hold -from [get_ports rx${port}_rst_n] -to $stages
}

# port delays count from the mean clock arrival at the registers once the tree is built
set core_clock [at_mean_arrival clk_core]
set register_clock [at_mean_arrival hclk]
foreach port {0 1 2 3} {
    set byte_clock($port) [at_mean_arrival rx_byteclk$port]
}

# output stream
set stream_outputs [get_ports {out_valid out_data* out_tag* out_desc out_last}]
set_output_delay {*}$core_clock -max 400 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs
set_input_delay {*}$core_clock -max 355 [get_ports out_ready]
set_input_delay {*}$core_clock -min 0 [get_ports out_ready]

# timestamp
set_input_delay {*}$core_clock -max 355 [get_ports ts_value*]
set_input_delay {*}$core_clock -min 0 [get_ports ts_value*]

# core reset, test inputs and scan chains 0 to 10, 30% of the core period
set core_inputs [get_ports {core_rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_clock -max 266.7 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 266.7 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# lanes, against their byte clock at its pin because the PHY launches them on that edge
foreach port {0 1 2 3} {
    set lanes [get_ports [list rx${port}_data* rx${port}_valid*]]
    set_input_delay -clock rx_byteclk$port -max 900 $lanes
    set_input_delay -clock rx_byteclk$port -min 200 $lanes
}

# byte resets and scan chains 11 to 14, 30% of the byte period
foreach port {0 1 2 3} {
    set chain [expr {11 + $port}]
    set byte_inputs [get_ports [list rx${port}_rst_n "scan_in\[$chain\]"]]
    set_input_delay {*}$byte_clock($port) -max 960 $byte_inputs
    set_input_delay {*}$byte_clock($port) -min 0 $byte_inputs
    set_output_delay {*}$byte_clock($port) -max 960 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$byte_clock($port) -min 0 [get_ports "scan_out\[$chain\]"]
}

# AHB-Lite and interrupt
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp irq}]
set_input_delay {*}$register_clock -max 1250 $ahb_inputs
set_input_delay {*}$register_clock -min 0 $ahb_inputs
set_output_delay {*}$register_clock -max 1250 $ahb_outputs
set_output_delay {*}$register_clock -min 0 $ahb_outputs

# register reset and scan chain 15, 30% of the hclk period
set_input_delay {*}$register_clock -max 750 [get_ports {hresetn scan_in[15]}]
set_input_delay {*}$register_clock -min 0 [get_ports {hresetn scan_in[15]}]
set_output_delay {*}$register_clock -max 750 [get_ports {scan_out[15]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[15]}]
