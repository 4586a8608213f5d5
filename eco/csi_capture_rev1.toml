include = "signoff/csi_capture.limits.toml"
name = "csi_capture-rev1"
design = "$sources/design.json"

# release 1.3: the metal-only change that adds the revision field to PARAMS, on release 1.1's final database,
# confined to its nets (eco/revision_stage.py). The design file names the patched copies of rtl/ and tb/ that make
# revision-sources writes; -D sources=FOLDER takes other copies.
[vars]
sources = "build/rev1/src"
base = "build/flow/results/asap7/csi_capture/base"
work = "build/rev1/flow"
views = "views/csi_capture_rev1"

[files]
synth = "$work/results/asap7/csi_capture/rev1/1_2_yosys.v"
odb = "$work/results/asap7/csi_capture/rev1/6_final.odb"
gds = "$work/results/asap7/csi_capture/rev1/6_final.gds"

# Only metal and vias may change: every cell keeps its master and place, fill included. The layers named are held
# unchanged. Eight nets change: the read-data bit, the select's QN net, the two clusters' tie nets and the four new
# nets of the OR and the select's buffer. Their shapes in the base and the ECO (eco/revision_nets.py, in
# runs/confined-eco.rst) change M1 (V1 landings on cell pins), V1, M2, V2, M3, V3 and M4 only: the select net keeps
# its base wiring up to M6 and gains a branch on M2 to M4, and every other net keeps its wiring.
[frozen]
start = "$base/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the eight changed nets and no other
[[goal]]
figure = "nets_rerouted"
max = 8

# hand-off views of release 1.3 against those that make views built from the ECO's final database
[[rebuilt]]
committed = "$views/csi_capture.lef"
built = "$work/views/csi_capture/csi_capture.lef"

# a metal-only change keeps the abstract of release 1.1
[[rebuilt]]
committed = "views/csi_capture/csi_capture.lef"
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
