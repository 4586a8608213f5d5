# Kagoshima-CSI capture front end

`csi_capture` is the four-port MIPI CSI-2 capture front end of an automotive data recorder, in ASAP7 at a 1.125 GHz core clock. Four camera links arrive from the chip's D-PHY receiver on their own forwarded byte clocks (312.5 MHz, four lanes each). Their packets are decoded with header ECC and payload CRC, buffered in a two-clock SRAM per port, mapped to channel contexts by port, virtual channel and data type, and written as 1 KiB frame tiles into eight 256x128 SRAM banks through a four-by-eight crossbar. Completed tiles leave on a 128-bit stream in the order of their frame-start timestamps. Registers are on AHB-Lite. The block has two modes, `func` and `shift`, full scan and clock gating, and an L-shaped outline around the PHY.

![layout](runs/layout.png)

The design is **not signed off**. The picture is the first full pass's final database (runs/route-to-gds.rst), drawn by `flow/scripts/picture.tcl` (`make layout-picture`): macros in green, cells in blue, clock-tree buffers in purple, lane buffers, capture flops and root buffers in orange. That pass reached a routed GDS with one router marker, and the whole `signoff run` on it, in both modes and every corner, ended `SIGNOFF OPEN csi_capture (not signed off): 24 passed; open: routing, slack, clocks, electrical` (`runs/signoff.csv`, written by `signoff run --record`). Its routed figures below come from commit `6512e6d`.

Since then the `clk_core` tree has been rebuilt as an H-tree from the inner corner of the L with the `clk_core` pin above it, the flow reads its constraints with `test_mode` and `scan_en` free for design repair and times no path from them, scan chains are reordered by the built tree, every scan output has a buffer, spare cells stand in six clusters, the M7 straps are at half pitch, and a hold ECO stage sits between detailed routing and the final stage (runs/clock-tree-rebuild.rst). The rebuilt tree's figures below come from its clock-tree stage, with the flow's estimate, on the commit before this one's last change to the flow's constraints and the spare flops' clock, and the design with them is not yet routed. This commit's placement is the one the next clock-tree stage starts from.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| core clock | 1.125 GHz (888.9 ps) | first pass, routed: setup -49.1 ps at SS (98 of 34,984 endpoints), signoff's extraction; rebuilt tree at clock tree synthesis, flow estimate: -79.2 ps at SS on 1,294 endpoints, all at clock-gate SE pins fed by `test_mode`, a path that the flow no longer times | runs/route-to-gds.rst, runs/clock-tree-rebuild.rst |
| hold at SS, TT and FF | 0 ps | first pass, routed: -71.4 ps at SS (467 endpoints), -81.3 ps at TT (1,329), -85.6 ps at FF (3,269), both modes, no ECO; rebuilt tree with the scan chains in clock order, at clock tree synthesis: +12.6 ps at SS and -15.4 ps at FF (3 endpoints), with 8,601 hold buffers, the cap | runs/route-to-gds.rst, runs/clock-tree-rebuild.rst |
| clk_core insertion and skew | 350 ps and 80 ps | first pass, routed: 580.2 ps and 129.5 ps at SS, 391.0 and 108.1 ps at FF (own check, signoff's extraction); rebuilt tree at clock tree synthesis, slow corner, flow estimate: late arrival 257.3 to 328.1 ps at the leaf outputs (71 ps of spread), insertion about 330 ps | runs/route-to-gds.rst, runs/clock-tree-rebuild.rst |
| byte-clock insertion, capture flops and rest of domain | 180 ps and 350 ps | 47.7 to 51.7 ps and 267.5 to 315.0 ps at SS (own check, signoff's extraction, first pass) | runs/route-to-gds.rst |
| clock-pin slew and port skew (signoff) | 60 ps, 44.4 ps | first pass: 138.5 ps at TT on 487 of 16,737 register clock pins behind `ICGx1` gates; clk_core port skew 46.5 ps at SS (3 of 230 port registers). The rebuilt tree drives every register from a leaf of at most 32 registers | runs/route-to-gds.rst |
| sustained workload (E3) | at least 270 words per 1000 core cycles, no overflow | 276.0 on the RTL; 276.0 on the first pass's final netlist with zero delay (6 min 38 s) | `make function`; `scripts/netlist_workload.py` (doc/own_checks.rst) |
| instances | planned about 77,000 synthesized (doc/specification.rst, Sizing); signoff's size check allows the synthesized netlist 1.5 times the limits' `cells` (100,000) | 76,784 after synthesis, which the size check passes; the final cell count is a figure: 108,475 standard cells without taps and fill in the first pass | runs/clock-rework.rst, runs/route-to-gds.rst |
| starting utilization | 54% of the L | 54.9%, the frozen outline's figure, held within a point by the floorplan check; the outline was frozen at that figure from the measured area, so the 54% of the requirements is not met exactly | runs/clock-rework.rst |
| final utilization | | 62.5% (cells and taps 15,441 um2, macros 12,172 um2), first pass | runs/route-to-gds.rst |
| global-route overflow, router markers | 0 | first pass: 0 overflow, 1 M2 spacing marker at bank 6 after 8 detailed-route iterations; the rebuilt tree's first global route overflowed on 42 gcells over bank 3 before its taps were kept off the banks | runs/route-to-gds.rst, runs/clock-tree-rebuild.rst |
| power | | 54.63 mW at TT (31.97 in the SRAMs, 13.65 in the clock network, 1.70 leakage), first pass | runs/route-to-gds.rst |
| static IR drop | 3% a rail | 2.94% (20.6 mV) on VSS at the stated feed points, first pass; the M7 straps have since gone to half pitch and the drop is not yet measured again | runs/route-to-gds.rst |
| DRC, LVS, antenna | clean | first pass: DRC clean on the 125 of 624 windows that signoff draws; LVS of metal and vias to the cells' pins clean; ASAP7 has no antenna rules | runs/route-to-gds.rst |
| electrical (signoff) | 0.32 ns slew, port buffers | first pass: test_mode's nets up to 5.67 ns at SS (318 pins), scan_en's first level 0.55 ns, 4 scan outputs without a port buffer; the flow now buffers both controls and every scan output | runs/route-to-gds.rst, runs/clock-tree-rebuild.rst |
| logic (signoff) | equivalence, RTL, gate simulation, crossings, structure | every one passes on the first pass's final netlist | runs/route-to-gds.rst |
| SLVT share | at most 25% of cells | 3.7% (4,047 of 108,475 cells), first pass; the rebuilt tree adds about 1,400 SLVT cells | runs/route-to-gds.rst |
| bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 10 of 10 runs in 21.4 s, 98.9% lines, 98.4% branches, 29 of 30 and 20 of 20 | `signoff run signoff/csi_capture.toml --only lock,design,bench,coverage,mutants` on 2026-12-26 (doc/verification.rst) |
| floorplan and scan rules | outline, keep-outs, pin sides, macro orientation and regions, 16 chains | 30 of 30 on this commit's placement | `make check` |
| lane skew (E2) | 40 ps a lane, 80 ps a port, from extracted parasitics | at most 6.9 ps a lane and 11.0 ps a port at SS, 7.1 and 11.5 ps at FF, first pass, signoff's extraction; the hand-off report `scripts/lane_skew_report.tcl` gives the same figures | runs/route-to-gds.rst |
| scan chains | 16 chains flushed | 16 chains, 16,737 flops, every pattern returned, first pass's final database | runs/route-to-gds.rst |

## RTL freeze and outline

The RTL is frozen as of commit `ccb9663`; after freeze an RTL change needs a reason from a report, a review or a failing test. The outline that the measured synthesized area gives at 54% starting utilization is fixed at a bounding box of 254.016 x 237.6 um with a notch of 127.008 x 118.8 um at the lower left, an L-shaped core of 44,208 um2 (1.08 um inside the die edge) and a starting utilization of 54.9% (doc/specification.rst, RTL freeze and outline). The locked limits hold the bounding box's area, 60,354.2 um2, as a goal.

## Closed and open

Closed: the specification and interface, the design review table, the reference model, the RTL (frozen at `ccb9663`), the testbench with its ten runs, coverage in CI (`make function`), constraints for both modes and the flow's own constraints with the test controls free (doc/timing.rst), the PHY's black-box view and its pin check, the flow from synthesis to GDS with scan, the hold ECO stage and the hand-off views (`make views`, doc/views.rst), the final-stage hooks for the L-shaped die, the own checks with `make signoff`, `make own-checks` and `make own-checks-bad` (doc/own_checks.rst), the lane-skew report and the netlist workload, the integration notes (doc/integration.rst), the outline for the limits, the first full pass to a routed GDS with the whole `signoff run` on it (runs/route-to-gds.rst), and the proofs: buffer clear (five tasks, `sby -f -j 4 buffer_clear.sby` on 2026-12-26, 7 min 8 s), queue order (34 tasks) and tile ownership (35 tasks), all passing by PDR and k-induction with smtbmc and Yices (doc/verification.rst). CI passed end to end in a fresh clone on the last landing, `6727c40`, in 1,161 s.

Open:
- The design with the rebuilt tree is not routed, so none of its figures rests on extraction. A detailed route of the first pass took 3 h 28 min on 14 threads, so the next route, the hold ECO on it, the final stage and the whole `signoff run` are the next work.
- Hold is not met in the first pass (above). With the scan chains in clock order the rebuilt tree's clock-tree stage met hold at SS and missed by 15.4 ps on 3 endpoints at FF, with its hold buffers at their cap; the hold ECO stage (flow/eco.mk) has run up to its detailed route on the first pass's database, where its first iteration reroutes the whole design and did not fit the run's time, so it is unproven.
- The clk_core tree: late arrival 257.3 to 328.1 ps at the leaf outputs in the flow's estimate, which prices every clock wire at M6's resistance at minimum width, although the root and junction nets are five times as wide. Whether insertion (350 ps) and skew (80 ps) are met is decided only on the routed design with signoff's extraction.
- Setup misses by 49.1 ps at SS in the first pass (the crossbar's hold registers to bank 0's write data, launched at the latest leaf of the old tree at 580 ps); the rebuilt tree has not yet been routed to show whether equal leaves remove the miss.
- One M2 spacing marker stayed after the first pass's detailed route, between `net8630` and bank 6's SRAM. Its cause at the macro's pin edge is not yet fixed.
- The static drop margin (2.94% against 3%) is not yet measured with the strengthened grid.
- One mutant survives: the `zeroed` term of the clear handshake's `answered`, which drops a request in the cycle of its zeroing instead of a cycle later. No port shows it, so the bench cannot kill it, and the buffer-clear proof's handshake task fails on it (doc/verification.rst). Runs with Z3 were not completed for the proofs.
- `signoff run`'s `rebuilt` check fails until views built from a signed-off run are committed (`make views`).
- The spoilt inputs of the own checks were last run on the clock-tree database of the first pass, not on a final database.
- DRC ran on the 125 of 624 windows that signoff draws by default, not on the whole die.
- CI takes about 20 to 27 minutes, around its 20-minute aim, because the flow through placement of 77,000 instances takes about 19 minutes on 8 threads.
- The starting utilization is 54.9% against the requirements' 54%, with the outline frozen.
- No limit in the locked limits file was found to misstate the requirements.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | units, formats, handshakes, clocks, resets, crossings, test, freeze and outline |
| [doc/interface.rst](doc/interface.rst) | ports, registers, outcomes where requests meet, resets |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, regions, macros, pins, clock trees, grid, scan chains |
| [doc/timing.rst](doc/timing.rst) | budgets and constraints by mode |
| [doc/phy_interface.rst](doc/phy_interface.rst) | the PHY's black-box view and pin order |
| [doc/verification.rst](doc/verification.rst) | test plan, runs and the workload figure |
| [doc/own_checks.rst](doc/own_checks.rst) | the project's checks for what sign-off does not measure |
| [doc/views.rst](doc/views.rst) | the hand-off views that `make views` builds |
| [doc/integration.rst](doc/integration.rst) | notes for the chip team |
| [doc/design_review.rst](doc/design_review.rst) | review cases and what covers each |
| [runs/](runs/) | the table of runs and a record of each run that decided something |

## Building

The project needs the machine's installed tools: OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, SymbiYosys with Yices and Z3, KLayout's Python module (`$PYTHON_EXE`), Python 3 with docutils, and the sign-off command `signoff`, which judges the design and is the project's only sign-off. `build/` holds every result and may be a link to a cache folder.

| Command | Result |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make function` | signoff's lock, design, bench, coverage and mutants checks |
| `make formal` | the SymbiYosys proofs under `formal/` |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `final` | the flow stage by stage to GDS, each stage redone when its inputs' content changes |
| `make check`, `make check-bad` | the floorplan and scan check on the placed design, and its bad case |
| `make early` | signoff's constraint and tap checks on the placed database |
| `make signoff` | the flow to GDS, the whole `signoff run` and every own check; fails where one fails |
| `make own-checks`, `make own-checks-bad` | the own checks alone, and each on its spoilt input |
| `make views` | the hand-off views from the final database of a sign-off run, into views/csi_capture/ |
| `make eco` | the hold ECO on the routed database (flow/eco.mk), which `make final` takes |
| `make layout-picture`, `make clock-picture` | runs/layout.png from the final database, runs/clock-tree.png from the clock-tree database |
| `bash .ci/run` | what CI runs on every landing: docs, function checks with coverage, the flow through placement, the floorplan check and its bad case, early sign-off |
