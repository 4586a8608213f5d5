include = "signoff/csi_capture.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/csi_capture/base/1_2_yosys_plain.v"
odb = "build/flow/results/asap7/csi_capture/base/6_final.odb"
gds = "build/flow/results/asap7/csi_capture/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/csi_capture.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csi_capture.shift.sdc"]

# the kit's regfile model has other ports and its single-port model ORs writes
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis"

# crossings of each port buffer
[[crossing]]
scheme = "synchroniser"
from = ["gen_port*.u_buffer.write_gray*", "gen_port*.u_buffer.write_pointer[6]*", "gen_port*.u_buffer.read_gray*", "gen_port*.u_buffer.read_pointer[6]*"]
reason = "Gray pointers, one two-flop chain a bit; synthesis merges each top Gray bit with the binary pointer's"

[[crossing]]
scheme = "synchroniser"
from = ["gen_port*.u_buffer.u_write_clear.req*", "gen_port*.u_buffer.u_write_clear.ack*", "gen_port*.u_buffer.u_read_clear.req*", "gen_port*.u_buffer.u_read_clear.ack*"]
reason = "clear handshake levels, held until the peer answers"

# register bridge and interrupt
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_hclk_side.request*", "u_bridge.u_hclk_side.restart*", "u_bridge.u_core_side.acknowledge*", "u_bridge.u_core_side.core_ready*", "u_bridge.u_core_side.restart_done*"]
reason = "four-phase request and acknowledge, core ready and restart levels"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_hclk_side.held_*", "u_bridge.u_core_side.held_rdata*"]
reason = "address, direction and write data held from request to acknowledge, read data from acknowledge until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq_level*"]
reason = "interrupt level into hclk, where an hclk flop drives irq"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn", "rx0_rst_n", "rx1_rst_n", "rx2_rst_n", "rx3_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its domain's reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "hresetn", "rx0_rst_n", "rx1_rst_n", "rx2_rst_n", "rx3_rst_n"]
modes = ["shift"]
reason = "test_mode holds every synchronized reset inactive in shift, and the synchronizer flops only shift"

# Feed points 43.2 um apart in x and y, on every second M8 strap of each net (the straps of the
# current grid script repeat every 21.6 um). They stand in for the chip's bumps until those are known.
[power]
sources.VDD = [
  ["M8", 151.2, 5.48], ["M8", 194.4, 5.48], ["M8", 151.2, 48.68], ["M8", 194.4, 48.68],
  ["M8", 151.2, 91.88], ["M8", 194.4, 91.88], ["M8", 21.6, 135.08], ["M8", 64.8, 135.08],
  ["M8", 108.0, 135.08], ["M8", 151.2, 135.08], ["M8", 194.4, 135.08], ["M8", 21.6, 178.28],
  ["M8", 64.8, 178.28], ["M8", 108.0, 178.28], ["M8", 151.2, 178.28], ["M8", 194.4, 178.28],
]
sources.VSS = [
  ["M8", 151.2, 24.68], ["M8", 194.4, 24.68], ["M8", 151.2, 67.88], ["M8", 194.4, 67.88],
  ["M8", 21.6, 111.08], ["M8", 64.8, 111.08], ["M8", 108.0, 111.08], ["M8", 151.2, 111.08],
  ["M8", 194.4, 111.08], ["M8", 21.6, 154.28], ["M8", 64.8, 154.28], ["M8", 108.0, 154.28],
  ["M8", 151.2, 154.28], ["M8", 194.4, 154.28], ["M8", 21.6, 197.48], ["M8", 64.8, 197.48],
  ["M8", 108.0, 197.48], ["M8", 151.2, 197.48], ["M8", 194.4, 197.48],
]
