set block [ord::get_db_block]
set db [ord::get_db]
set test_mode [[$block findBTerm test_mode] getNet]

# clock gates
# every gate is transparent in shift
set moved 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set enable [$inst findITerm SE]
  if { [$enable getNet] ne $test_mode } {
    $enable disconnect
    $enable connect $test_mode
    incr moved
  }
}
utl::info FLW 901 "Clock gates moved to test_mode: $moved."

# scan flops
# SDFH and SDFL have only QN, like the flops they replace, so the chains invert.
# SE and SI stay open until the chains are stitched after placement: one scan_en net to every flop would stall
# the placer's buffering, which rebuilds that net's Steiner tree after every change to one of its flops.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt] } {
    if { [[$inst getMaster] isSequential] && ![string match ICG* $master_name] && ![[$inst getMaster] isBlock] } {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}
utl::info FLW 902 "Flops swapped for scan flops: $swapped."
foreach entry $kept {
  utl::warn FLW 903 "Sequential cell left out of scan: $entry."
}

# The scan netlist takes the synthesized netlist's place, and the next session reads it with the constraints
# afresh: exceptions read before the swap lose the flops that were replaced.
set netlist $::env(RESULTS_DIR)/1_2_yosys.v
file copy -force $netlist $::env(RESULTS_DIR)/1_2_yosys_plain.v
write_verilog $netlist
