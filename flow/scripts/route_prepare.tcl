# instances that share a net's name
# Verilog keeps cells and nets in one name space, so the written netlist would be illegal. The scan-enable
# buffers of the placement stage are named after the nets that they drive.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$block findNet $name] ne "NULL" } {
    $inst rename ${name}_cell
    incr renamed
  }
}
utl::info FLW 970 "Instances renamed apart from nets: $renamed."

# more of M2 and M3 left to the detailed router
# After the first detailed-route iteration of the first route, 20,205 of the 37,739 violations lay on M2 and
# 9,458 on M3 (end-of-line keep-out, shorts and spacing among dense pins), with a quarter of all tracks used.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
