# Each bound runs from the launching clock pin, or the input pin, to the receiving register, whatever the trees add.
# Hold is not checked, because a synchronizer or a held handshake decides when the value is taken.

foreach port {0 1 2 3} {
    set buffer "gen_port\[$port\].u_buffer"

    # Gray write pointer, whose top bit synthesis merges with the binary pointer's: one core period, so all bits
    # land within one period of either clock and before the clear level that follows a zeroed pointer by a cycle
    set pointer [get_cells [list $buffer.write_gray* $buffer.write_pointer*]]
    set stages [get_cells $buffer.u_write_pointer_sync.sync_stage*]
    set_max_delay -ignore_clock_latency 888.9 -from $pointer -to $stages
    set_false_path -hold -from $pointer -to $stages

    # Gray read pointer: one core period, for the same reasons as the write pointer
    set pointer [get_cells [list $buffer.read_gray* $buffer.read_pointer*]]
    set stages [get_cells $buffer.u_read_pointer_sync.sync_stage*]
    set_max_delay -ignore_clock_latency 888.9 -from $pointer -to $stages
    set_false_path -hold -from $pointer -to $stages

    # clear request and acknowledge of the byte side, levels: one core period, so each lands after the pointer it reports
    set levels [get_cells [list $buffer.u_write_clear.req* $buffer.u_write_clear.ack*]]
    set stages [get_cells $buffer.u_read_clear.u_peer_sync.sync_stage*]
    set_max_delay -ignore_clock_latency 888.9 -from $levels -to $stages
    set_false_path -hold -from $levels -to $stages

    # clear request and acknowledge of the core side, levels: one core period, as for the byte side
    set levels [get_cells [list $buffer.u_read_clear.req* $buffer.u_read_clear.ack*]]
    set stages [get_cells $buffer.u_write_clear.u_peer_sync.sync_stage*]
    set_max_delay -ignore_clock_latency 888.9 -from $levels -to $stages
    set_false_path -hold -from $levels -to $stages
}

# bridge request and restart, levels from hclk: one core period, which only adds to the access time
set levels [get_cells {u_bridge.u_hclk_side.request* u_bridge.u_hclk_side.restart*}]
set stages [get_cells {u_bridge.u_core_side.u_request_sync.sync_stage* u_bridge.u_core_side.u_restart_sync.sync_stage*}]
set_max_delay -ignore_clock_latency 888.9 -from $levels -to $stages
set_false_path -hold -from $levels -to $stages

# bridge acknowledge, core ready and restart done, levels from clk_core: one core period, as the request
set levels [get_cells {u_bridge.u_core_side.acknowledge* u_bridge.u_core_side.core_ready* u_bridge.u_core_side.restart_done*}]
set stages [get_cells {u_bridge.u_hclk_side.u_acknowledge_sync.sync_stage* u_bridge.u_hclk_side.u_ready_sync.sync_stage* u_bridge.u_hclk_side.u_restart_done_sync.sync_stage*}]
set_max_delay -ignore_clock_latency 888.9 -from $levels -to $stages
set_false_path -hold -from $levels -to $stages

# held address, direction and write data, taken by the core only after the request has passed two stages:
# one core period, so they have settled by then
set held [get_cells u_bridge.u_hclk_side.held_*]
set_max_delay -ignore_clock_latency 888.9 -from $held -to [get_clocks clk_core]
set_false_path -hold -from $held -to [get_clocks clk_core]

# held read data, taken by hclk only after the acknowledge has passed two stages: one core period, as above
set held [get_cells u_bridge.u_core_side.held_rdata*]
set_max_delay -ignore_clock_latency 888.9 -from $held -to [get_cells u_ahb.hrdata*]
set_false_path -hold -from $held -to [get_cells u_ahb.hrdata*]

# interrupt level from the core registers: one core period, which only delays irq
set_max_delay -ignore_clock_latency 888.9 -from [get_cells u_regs.irq_level*] -to [get_cells u_irq_sync.sync_stage*]
set_false_path -hold -from [get_cells u_regs.irq_level*] -to [get_cells u_irq_sync.sync_stage*]
