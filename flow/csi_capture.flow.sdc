# the functional constraints with test_mode and scan_en free
# Under case analysis repair sees both as constants, so their nets were never buffered and no shift path was
# repaired for hold. Signoff's modes still hold them at 0 (func) and 1 (shift).
set ::test_controls_free 1
set functional [file join [file dirname [file normalize [info script]]] .. constraints csi_capture.func.sdc]
if {![file exists $functional]} {
    # the flow reads a copy of this file from its results folder
    set functional [file join $::env(PROJECT_ROOT) constraints csi_capture.func.sdc]
}
source $functional

# test controls into the other domains
# Both controls are static in functional use and change only with the clocks stopped or on the test clock.
# Their input delays count from clk_core, so their paths into the byte and register domains would be timed as
# crossings at the functional clocks, which no use of the block has; within clk_core they stay timed.
set_false_path -from [get_ports {test_mode scan_en}] -to [get_clocks {rx_byteclk0 rx_byteclk1 rx_byteclk2 rx_byteclk3 hclk}]
