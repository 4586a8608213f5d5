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
