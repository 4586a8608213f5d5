# the functional constraints with test_mode and scan_en free
# Under case analysis repair sees both as constants, so their nets were never buffered and no shift path was
# repaired for hold. Signoff's modes still hold them at 0 (func) and 1 (shift).
set ::test_controls_free 1
source [file join [file dirname [file normalize [info script]]] .. constraints csi_capture.func.sdc]
