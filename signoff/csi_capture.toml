include = "signoff/csi_capture.limits.toml"
design = "design.json"

# the flow's work folder and the committed hand-off views, which a trial run can replace with -D work=FOLDER
# and -D views=FOLDER
[vars]
work = "build/flow"
views = "views/csi_capture"

[files]
synth = "$work/results/asap7/csi_capture/base/1_2_yosys_plain.v"
odb = "$work/results/asap7/csi_capture/base/6_final.odb"
gds = "$work/results/asap7/csi_capture/base/6_final.gds"

# hand-off views against those that make views built from this run into $work/views/csi_capture
[[rebuilt]]
committed = "$views/csi_capture.lef"
built = "$work/views/csi_capture/csi_capture.lef"

[[rebuilt]]
committed = "$views/csi_capture_*.lib"
built = "$work/views/csi_capture/csi_capture_*.lib"

[[rebuilt]]
committed = "$views/csi_capture.*.sdc"
built = "$work/views/csi_capture/csi_capture.*.sdc"

[[rebuilt]]
committed = "$views/csi_capture.crossings.tcl"
built = "$work/views/csi_capture/csi_capture.crossings.tcl"

# the GDS, the netlist and the SPEF are compared by their SHA-256
[[rebuilt]]
committed = "$views/csi_capture.sha256"
built = "$work/views/csi_capture/csi_capture.sha256"

# the workload's power at TT, release 1.3's 51.18 mW less 4.2 mW of the standard cells' share
[[goal]]
figure = "power_mw"
max = 47.0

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

# inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[6]", "hwdata[7]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "htrans[0] only tells BUSY from IDLE, which an AHB-Lite slave answers alike; the hwdata bits lie in no writable register field (doc/interface.rst, registers)"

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
# Mode shift only shifts the scan chains and the command searches it for no crossing, so no entry names it.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn", "rx0_rst_n", "rx1_rst_n", "rx2_rst_n", "rx3_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its domain's reset_sync"

# Feed points stand in for the chip's bumps until those are known. Each net has one every 43.2 um
# along every second M8 strap of its own, over a crossing M7 strap of the same net, and the VDD and
# VSS points alternate in both directions. The notch at the lower left has no straps.
[power]
sources.VDD = [
  ["M8", 133.448, 5.48], ["M8", 176.648, 5.48], ["M8", 219.848, 5.48],
  ["M8", 133.448, 48.68], ["M8", 176.648, 48.68], ["M8", 219.848, 48.68],
  ["M8", 133.448, 91.88], ["M8", 176.648, 91.88], ["M8", 219.848, 91.88],
  ["M8", 3.848, 135.08], ["M8", 47.048, 135.08], ["M8", 90.248, 135.08], ["M8", 133.448, 135.08], ["M8", 176.648, 135.08], ["M8", 219.848, 135.08],
  ["M8", 3.848, 178.28], ["M8", 47.048, 178.28], ["M8", 90.248, 178.28], ["M8", 133.448, 178.28], ["M8", 176.648, 178.28], ["M8", 219.848, 178.28],
  ["M8", 3.848, 221.48], ["M8", 47.048, 221.48], ["M8", 90.248, 221.48], ["M8", 133.448, 221.48], ["M8", 176.648, 221.48], ["M8", 219.848, 221.48],
]
sources.VSS = [
  ["M8", 154.28, 24.68], ["M8", 197.48, 24.68], ["M8", 240.68, 24.68],
  ["M8", 154.28, 67.88], ["M8", 197.48, 67.88], ["M8", 240.68, 67.88],
  ["M8", 154.28, 111.08], ["M8", 197.48, 111.08], ["M8", 240.68, 111.08],
  ["M8", 24.68, 154.28], ["M8", 67.88, 154.28], ["M8", 111.08, 154.28], ["M8", 154.28, 154.28], ["M8", 197.48, 154.28], ["M8", 240.68, 154.28],
  ["M8", 24.68, 197.48], ["M8", 67.88, 197.48], ["M8", 111.08, 197.48], ["M8", 154.28, 197.48], ["M8", 197.48, 197.48], ["M8", 240.68, 197.48],
]
