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

