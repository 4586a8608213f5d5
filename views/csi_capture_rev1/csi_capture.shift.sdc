source /opt/signoff/sdc.tcl

# test clock on every clock port
foreach clock {clk_core rx_byteclk0 rx_byteclk1 rx_byteclk2 rx_byteclk3 hclk} {
    create_clock -name $clock -period 10000 [get_ports $clock]
    set_clock_uncertainty -setup 300 [get_clocks $clock]
    set_clock_uncertainty -hold 10 [get_clocks $clock]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode: clock gates pass the clock and the synchronized resets are held inactive
set_case_analysis 1 [get_ports test_mode]
# shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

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
# OpenSTA still times the D input of a scan flop while scan_en is 1, so the functional crossings keep their bounds.
set crossings [file join [file dirname [file normalize [info script]]] csi_capture.crossings.tcl]
if {![file exists $crossings]} {
    # a flow may read a copy of this file from its own folder
    set crossings [file join $::env(PROJECT_ROOT) constraints csi_capture.crossings.tcl]
}
source $crossings

# asynchronous resets: one test-clock period, input delay included, since in shift the raw reset only reaches
# the first synchronizer stage, whose D input the scan flop ignores
set reset_stages [get_cells {u_core_reset.sync_stage* u_ahb_reset.sync_stage* gen_port*.u_byte_reset.sync_stage*}]
set reset_pins [get_ports {core_rst_n hresetn rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n}]
set_max_delay -ignore_clock_latency 10000 -from $reset_pins -to $reset_stages
set_false_path -hold -from $reset_pins -to $reset_stages

# every port on its functional domain's test clock, 30% of the period, from the mean arrival
set core_clock [at_mean_arrival clk_core]
set register_clock [at_mean_arrival hclk]
foreach port {0 1 2 3} {
    set byte_clock($port) [at_mean_arrival rx_byteclk$port]
}

# core ports
set core_inputs [get_ports {out_ready ts_value* core_rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_outputs [get_ports {out_valid out_data* out_tag* out_desc out_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# camera ports
foreach port {0 1 2 3} {
    set chain [expr {11 + $port}]
    set byte_inputs [get_ports [list rx${port}_data* rx${port}_valid* rx${port}_rst_n "scan_in\[$chain\]"]]
    set_input_delay {*}$byte_clock($port) -max 3000 $byte_inputs
    set_input_delay {*}$byte_clock($port) -min 0 $byte_inputs
    set_output_delay {*}$byte_clock($port) -max 3000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$byte_clock($port) -min 0 [get_ports "scan_out\[$chain\]"]
}

# register port
set register_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[15]}]
set register_outputs [get_ports {hrdata* hreadyout hresp irq scan_out[15]}]
set_input_delay {*}$register_clock -max 3000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 3000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs
