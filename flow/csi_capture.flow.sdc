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

# no timing from the test controls
# Sign-off holds both controls by case analysis in every mode, so no path from them is timed there, and they
# change only with the clocks stopped or on the test clock. The flow leaves them free for design repair, which
# buffers their nets by the slew, capacitance and fanout rules, and times no path from them. Timed from clk_core
# they had failed setup by up to 932 ps into the other domains and by 78 ps into the clock gates' SE pins.
set_false_path -from [get_ports {test_mode scan_en}]
