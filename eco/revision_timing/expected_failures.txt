the D pin of u_bridge.u_core_side.held_rdata\[20\] is not driven by a spare NAND2
