# Release 1.3: the revision field as a metal-only change confined to its nets, on a copy of release 1.1's final
# database (6_0_base.odb). The flow's environment gives the LEFs, the scripts folder, the V1 corner spacing and the
# thread count; eco/revision_stage.py runs the edit, the scratch session that routes the changed nets with every
# other net held, and the splice, and writes 6_1_fill.odb. The constraints are the base's.
set eco [file dirname [file normalize [info script]]]
set status [catch {
  exec python3 $eco/revision_stage.py $::env(RESULTS_DIR)/6_0_base.odb $::env(RESULTS_DIR)/6_0_work \
    $::env(REPORTS_DIR) $::env(NUM_CORES) $::env(REV_END_ITERATION) $::env(RESULTS_DIR)/6_1_fill.odb >@ stdout 2>@ stderr
} message]
if {$status} {
  utl::error FLW 1019 "The confined change failed: $message"
}
file copy -force $::env(RESULTS_DIR)/6_0_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
