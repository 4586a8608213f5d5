# Kagoshima-CSI capture front end

`csi_capture` is the four-port MIPI CSI-2 capture front end of an automotive data recorder, in ASAP7 at a 1.125 GHz core clock. Four camera links arrive from the chip's D-PHY receiver on their own forwarded byte clocks (312.5 MHz, four lanes each). Their packets are decoded with header ECC and payload CRC, buffered in a two-clock SRAM per port, mapped to channel contexts by port, virtual channel and data type, and written as 1 KiB frame tiles into eight 256x128 SRAM banks through a four-by-eight crossbar. Completed tiles leave on a 128-bit stream in the order of their frame-start timestamps. Registers are on AHB-Lite. The block has two modes, `func` and `shift`, full scan and clock gating, and an L-shaped outline around the PHY.

![layout](runs/layout.png)

The design is **not signed off**. The picture is the final database of the second closure run (runs/second-closure.rst), drawn by `flow/scripts/picture.tcl` (`make layout-picture`): macros in green, cells in blue, clock-tree buffers in purple, lane buffers, capture flops and root buffers in orange.

That run took the placement of commit `4aefbc4` through the `clk_core` tree with parallel quadrant buffers, global and detailed routing, the timing ECO by threshold-voltage swaps, the final report and the whole `make signoff SIGNOFF_ARGS=--record`, with the flow of commit `3d0859f`. Its verdict was `SIGNOFF FAIL csi_capture (not signed off): 23 passed; failed: grid, ir; open: slack, clocks, electrical, rebuilt`. Grid and drop failed only on pending rows with no miss left under them, which were then removed, and `rebuilt` passed once the run's views were committed (`signoff run --only lock,rebuilt`). Three items stay open: a hold miss of 0.6 ps at FF on one SRAM input, the clock slew at 6 register clock pins, and one scan input without a port buffer. runs/signoff.csv is this run's record. The figures below come from that run unless a row says otherwise. Main's flow now also holds the scan-input port buffers, the far-register clock buffers and leaves of at most 35 um (merged from the branch `next-run`), which that run did not have; the third closure run takes them to GDS.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| core clock | 1.125 GHz (888.9 ps) | setup met at SS, TT and FF in both modes with signoff's extraction, +6.8 ps at SS | runs/second-closure.rst |
| hold at SS, TT and FF | 0 ps | -0.6 ps at FF on 1 of 35,613 endpoints in both modes (`gen_port[2].u_decoder.entry[14]` to `wdata_in[14]` of port 2's buffer SRAM); met at SS (+24.1 ps) and TT (+14.1 ps) | runs/second-closure.rst |
| clk_core insertion and skew | 350 ps and 80 ps | insertion 296.7 ps at SS and 221.1 ps at FF, skew 46.5 ps and 46.9 ps (own check, signoff's extraction); the first closure run had 388.4 ps and 134.4 ps at SS | runs/second-closure.rst |
| byte-clock insertion, capture flops and rest of domain | 180 ps and 350 ps | within both limits at SS and FF for all four byte clocks (own check, signoff's extraction) | runs/second-closure.rst |
| clock-pin slew and port skew (signoff) | 60 ps, 44.4 ps | port skew passes; 105.1 ps at TT on `gen_port[2].u_buffer.lost[6]`, 117 um from its byte-clock leaf buffer, and 65.7 to 67.9 ps on five crossbar registers at the far end of one clock gate's leaf, against 60 | runs/second-closure.rst |
| sustained workload (E3) | at least 270 words per 1000 core cycles, no overflow | 276.0 on the RTL; 276.0 on this run's final netlist with zero delay (build 6 min 51 s, run 3 s) | `make function`; `make signoff` (doc/own_checks.rst), runs/second-closure.rst |
| instances | planned about 77,000 synthesized (doc/specification.rst, Sizing); signoff's size check allows the synthesized netlist 1.5 times the limits' `cells` (100,000) | 70,078 cells after synthesis by signoff's count with buffers and ties aside, which the size check passes; 87,111 standard cells without taps and fill in the final database | runs/clock-rework.rst, runs/second-closure.rst |
| starting utilization | 54% of the L | 54.9%, the frozen outline's figure, held within a point by the floorplan check; the outline was frozen at that figure from the measured area, so the 54% of the requirements is not met exactly | runs/clock-rework.rst |
| final utilization | | 58.1% (cells and taps 13,504 um2, macros 12,172 um2) | runs/second-closure.rst |
| global-route overflow, router markers | 0 | 0 overflow; 0 router markers after 7 iterations (71 min on 14 threads) | runs/second-closure.rst |
| power | | 50.48 mW at TT on the workload, 9.70 mW of it in the clock network (54.63 and 13.65 mW in the first pass) | runs/second-closure.rst |
| static IR drop | 3% a rail | 1.77% on VDD, 1.94% on VSS | runs/second-closure.rst |
| DRC, LVS, antenna | clean | DRC clean on the 125 of 624 windows that signoff draws; LVS of metal and vias to the cells' pins clean (ASAP7 has no LVS deck); signoff's routing check without a marker; ASAP7 has no antenna rules. A probe found 15 router V1 cuts under 23 nm corner to corner from a cell's own V1 cut, which the deck's V1.S.2 can flag in windows not drawn | runs/second-closure.rst |
| electrical (signoff) | 0.32 ns slew, port buffers | no pin over 0.32 ns (54 in the first closure run); `scan_in[8]` meets its chain's first flop with no buffer between | runs/second-closure.rst |
| logic (signoff) | equivalence, RTL, gate simulation, crossings, structure | every one passes on this run's final netlist | runs/second-closure.rst |
| SLVT share | at most 25% of cells | 5.2% (4,492 of 87,111 standard cells; own check) | runs/second-closure.rst |
| bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 10 of 10 runs, 98.9% lines, 98.4% branches, 29 of 30 and 20 of 20 mutants in this run's `make signoff`; the clear order check (`make clear-order`) fails three runs on the one survivor | runs/second-closure.rst, doc/verification.rst |
| floorplan and scan rules | outline, keep-outs, pin sides, macro orientation and regions, 16 chains | 30 of 30 on the placement of `4aefbc4` | `make check` |
| lane skew (E2) | 40 ps a lane, 80 ps a port, from extracted parasitics | at most 7.3 ps a lane and 11.0 ps a port at SS and FF (own check and the lane-skew report, runs/lane-skew-report.rst) | runs/second-closure.rst |
| scan chains | 16 chains flushed | 16 chains, 16,737 flops, every pattern returned (own check on the final database) | runs/second-closure.rst |

## RTL freeze and outline

The RTL is frozen as of commit `ccb9663`; after freeze an RTL change needs a reason from a report, a review or a failing test. The outline that the measured synthesized area gives at 54% starting utilization is fixed at a bounding box of 254.016 x 237.6 um with a notch of 127.008 x 118.8 um at the lower left, an L-shaped core of 44,208 um2 (1.08 um inside the die edge) and a starting utilization of 54.9% (doc/specification.rst, RTL freeze and outline). The locked limits hold the bounding box's area, 60,354.2 um2, as a goal.

## Closed and open

Closed: the specification and interface, the design review table, the reference model, the RTL (frozen at `ccb9663`), the testbench with its ten runs and the clear order check, coverage in CI (`make function`), constraints for both modes and the flow's own constraints with the test controls free (doc/timing.rst), the PHY's black-box view and its pin check, the flow from synthesis to GDS with scan, the timing ECO by threshold-voltage swaps, the hand-off views (`make views`, doc/views.rst; the committed ones are the second closure run's and pass signoff's `rebuilt` check), the final-stage hooks for the L-shaped die, the own checks with `make signoff`, `make own-checks` and `make own-checks-bad` (doc/own_checks.rst), the lane-skew report (runs/lane-skew-report.rst) and the netlist workload, the integration notes (doc/integration.rst), the outline for the limits, and the proofs: buffer clear (five tasks, `sby -f -j 4 buffer_clear.sby` on 2026-12-26, 7 min 8 s), queue order (34 tasks) and tile ownership (35 tasks), all passing by PDR and k-induction with smtbmc and Yices (doc/verification.rst). In the second closure run (runs/second-closure.rst) the `clk_core` tree meets its skew and insertion limits with signoff's extraction (46.5 and 296.7 ps at SS), setup is met at every corner, no pin is over the slew limit, the spare cells are on the supplies, the drop is under 2%, and routing, LVS and DRC on the drawn windows are clean. CI passed end to end in a fresh clone on the last landing, `aa75271`, in 1,203 s.

Open:
- Hold misses by 0.6 ps at FF on one SRAM input (`gen_port[2].u_decoder.entry[14]` to `wdata_in[14]` of port 2's buffer SRAM), which the timing ECO did not repair.
- Clock-pin slew: `gen_port[2].u_buffer.lost[6]` stands 117 um from its byte-clock leaf buffer (105.1 ps at TT), and five crossbar registers at the far end of one leaf gate's net, whose gate stands at one end of its 30 um by 11 um group, see 65.7 to 67.9 ps, against 60. A buffer for each register more than 45 um from its leaf buffer is on the branch `next-run` (from `byte-clock-far-sinks`), whose global route passed (no overflow, setup +0.1 ps and hold +2.2 ps with the flow's estimate) but which has not been routed. The leaf gates' span and place are not yet changed.
- `scan_in[8]` meets its chain's first flop with no buffer between, since the scan stitch leaves the unread scan inputs bare; the other fifteen had a repair or hold buffer there by chance. A buffer at each scan input's pin is on the branch `next-run`, not yet run; it changes the placement.
- DRC ran on the 125 of 624 windows that signoff draws. A probe of the routed database found 15 router V1 cuts that stand under 23 nm corner to corner from a cell's own V1 cut (the kit's V1.S.2), mostly tap nets at the clock gates' `CLK` pins, because the technology LEF gives the router only V1's edge spacing. The first closure run had 2 such markers in its drawn windows. A repair that rerouted the nets needed a detailed route of the whole die (pin access alone took 31 min on 3 threads) and was not finished.
- One mutant survives signoff's mutants check: the `zeroed` term of the clear handshake's `answered`, which drops a request in the cycle of its zeroing instead of a cycle later. No port shows it, and signoff's mutant runs simulate a flattened netlist in which the handshake has no names, so only the buffer-clear proof and the clear order check (`make clear-order`, which must not be part of signoff's bench) catch it (doc/verification.rst). Runs with Z3 were not completed for the proofs.
- CI took 1,203 s on the last landing, at its 20-minute aim, because the flow through placement of 77,000 instances takes about 19 minutes on 8 threads.
- The starting utilization is 54.9% against the requirements' 54%, with the outline frozen.
- The three flow changes for the clock-pin slew and the scan input are merged into main; their placement, clock tree and global route passed without overflow (runs/second-closure.rst, Trial of the next flow to global route), and the third closure run routes them.
- Release 1.0 has not been made: the design is not signed off.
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
| `make clear-order` | the ten bench runs with the clear order check bound into the port buffers (doc/verification.rst) |
| `make formal` | the SymbiYosys proofs under `formal/` |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `final` | the flow stage by stage to GDS, each stage redone when its inputs' content changes |
| `make check`, `make check-bad` | the floorplan and scan check on the placed design, and its bad case |
| `make early` | signoff's constraint and tap checks on the placed database |
| `make signoff` | the flow to GDS, the whole `signoff run` and every own check; fails where one fails; `SIGNOFF_ARGS=--record` writes runs/signoff.csv |
| `make own-checks`, `make own-checks-bad` | the own checks alone, and each on its spoilt input |
| `make views` | the hand-off views from the final database of a sign-off run, into views/csi_capture/ |
| `make eco` | the timing ECO on the routed database by threshold-voltage swaps (flow/eco.mk), which `make final` takes |
| `make layout-picture`, `make clock-picture` | runs/layout.png from the final database, runs/clock-tree.png from the clock-tree database |
| `bash .ci/run` | what CI runs on every landing: docs, function checks with coverage, the clear order check, the flow through placement, the floorplan check and its bad case, early sign-off |
