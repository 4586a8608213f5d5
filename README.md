# Kagoshima-CSI capture front end

`csi_capture` is the four-port MIPI CSI-2 capture front end of an automotive data recorder, in ASAP7 at a 1.125 GHz core clock. Four camera links arrive from the chip's D-PHY receiver on their own forwarded byte clocks (312.5 MHz, four lanes each). Their packets are decoded with header ECC and payload CRC, buffered in a two-clock SRAM per port, mapped to channel contexts by port, virtual channel and data type, and written as 1 KiB frame tiles into eight 256x128 SRAM banks through a four-by-eight crossbar. Completed tiles leave on a 128-bit stream in the order of their frame-start timestamps. Registers are on AHB-Lite. The block has two modes, `func` and `shift`, full scan and clock gating, and an L-shaped outline around the PHY.

![layout](runs/layout.png)

The design is **not signed off**. The picture is the final database of the first closure run of the rebuilt `clk_core` tree (runs/first-closure.rst), drawn by `flow/scripts/picture.tcl` (`make layout-picture`): macros in green, cells in blue, clock-tree buffers in purple, lane buffers, capture flops and root buffers in orange.

That run took the placement of commit `4aefbc4` through clock tree synthesis, global and detailed routing with the flow of commit `80e1aee`, then a timing ECO by threshold-voltage swaps and the final report with the flow of commit `0b12545`. Detailed routing took 85 minutes and left no marker. With signoff's extraction, setup is met at every corner and hold misses by 9.8 ps on 4 endpoints at FF. The first whole `signoff run` on it was stopped once its routing and layout checks were seen to read a database that the ECO had damaged by extracting it before writing it, and the checks that the repaired ECO affects were run again with `signoff run --only` (below). runs/signoff.csv is still the first pass's record (runs/route-to-gds.rst). The figures below come from that run unless a row says otherwise.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| core clock | 1.125 GHz (888.9 ps) | setup met at SS, TT and FF in both modes with signoff's extraction; +5.4 ps at SS with the flow's extraction after the ECO (-6.3 ps before it) | runs/first-closure.rst |
| hold at SS, TT and FF | 0 ps | -9.8 ps at FF on 4 of 35,613 endpoints, both modes (`arrive_key[49]` to `place_key[49]` in the output queue, and stream outputs), signoff's extraction; met at SS and TT | runs/first-closure.rst |
| clk_core insertion and skew | 350 ps and 80 ps | insertion 388.4 ps at SS and 314.9 ps at FF, skew 134.4 ps and 132.9 ps (own check, signoff's extraction); the first pass had 580.2 and 129.5 ps at SS. The spread is made at the quadrants, whose loads differ from 2 to 39 taps | runs/first-closure.rst |
| byte-clock insertion, capture flops and rest of domain | 180 ps and 350 ps | 47.7 to 51.7 ps and 265.6 to 300.2 ps at SS, 28.0 to 33.0 ps and 162.3 to 192.5 ps at FF (own check, signoff's extraction) | runs/first-closure.rst |
| clock-pin slew and port skew (signoff) | 60 ps, 44.4 ps | 117.9 ps at TT on 1 of 16,743 register clock pins (`gen_port[2].u_buffer.lost[6]`); clk_core port skew 46.7 ps at TT and 51.5 ps at FF on 1 of 230 port registers (`u_output.u_queue.place_key[9]`) | runs/first-closure.rst |
| sustained workload (E3) | at least 270 words per 1000 core cycles, no overflow | 276.0 on the RTL; 276.0 on the final netlist of the first closure run with zero delay (6 min 57 s) | `make function`; `scripts/netlist_workload.py` (doc/own_checks.rst), runs/first-closure.rst |
| instances | planned about 77,000 synthesized (doc/specification.rst, Sizing); signoff's size check allows the synthesized netlist 1.5 times the limits' `cells` (100,000) | 76,784 after synthesis, which the size check passes; 88,116 standard cells without taps and fill in the final database (108,475 in the first pass) | runs/clock-rework.rst, runs/first-closure.rst |
| starting utilization | 54% of the L | 54.9%, the frozen outline's figure, held within a point by the floorplan check; the outline was frozen at that figure from the measured area, so the 54% of the requirements is not met exactly | runs/clock-rework.rst |
| final utilization | | 58.2% (cells and taps 13,575 um2, macros 12,172 um2) | runs/first-closure.rst |
| global-route overflow, router markers | 0 | 0 overflow once M4 to M7 keep 10% for the detailed router (64 gcells with the platform's 25%); 0 router markers after 7 iterations | runs/first-closure.rst |
| power | | 51.79 mW at TT (signoff's power check passes; 54.63 mW in the first pass) | runs/first-closure.rst |
| static IR drop | 3% a rail | not counted in this run: the spare cells' supply pins were on no net; 2.94% in the first pass with the weaker grid | runs/first-closure.rst |
| DRC, LVS, antenna | clean | LVS of metal and vias to the cells' pins clean (ASAP7 has no LVS deck), signoff's routing check without a marker; DRC on the 125 of 624 windows that signoff draws: 2 V1 corner-to-corner spacing markers (V1.S.2, at (182.25, 221.57) and (242.89, 34.19) um), 29 min 27 s; ASAP7 has no antenna rules | runs/first-closure.rst |
| electrical (signoff) | 0.32 ns slew, port buffers | 26 pins over at SS, 20 at TT and 54 at FF, worst 0.390 ns at FF on the `SE` pins of clock gates that `test_mode` reaches through one repair buffer; every port buffered | runs/first-closure.rst |
| logic (signoff) | equivalence, RTL, gate simulation, crossings, structure | every one passes on the final netlist of the first voltage-swap ECO, whose cells differ from this one's only in 8 threshold voltages | runs/first-closure.rst |
| SLVT share | at most 25% of cells | 5.2% (4,598 of 88,116 standard cells; own check on the final database) | runs/first-closure.rst |
| bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 10 of 10 runs, 98.9% lines, 98.4% branches, 29 of 30 and 20 of 20; the clear order check (`make clear-order`) fails three runs on the one survivor | `signoff run signoff/csi_capture.toml --only lock,design,bench,coverage,mutants` on 2026-12-26 (doc/verification.rst) |
| floorplan and scan rules | outline, keep-outs, pin sides, macro orientation and regions, 16 chains | 30 of 30 on the placement of `4aefbc4` | `make check` |
| lane skew (E2) | 40 ps a lane, 80 ps a port, from extracted parasitics | at most 7.4 ps a lane and 10.9 ps a port at SS, 7.4 and 11.3 ps at FF (own check, signoff's extraction) | runs/first-closure.rst |
| scan chains | 16 chains flushed | 16 chains, 16,737 flops, every pattern returned (own check on the final database) | runs/first-closure.rst |

## RTL freeze and outline

The RTL is frozen as of commit `ccb9663`; after freeze an RTL change needs a reason from a report, a review or a failing test. The outline that the measured synthesized area gives at 54% starting utilization is fixed at a bounding box of 254.016 x 237.6 um with a notch of 127.008 x 118.8 um at the lower left, an L-shaped core of 44,208 um2 (1.08 um inside the die edge) and a starting utilization of 54.9% (doc/specification.rst, RTL freeze and outline). The locked limits hold the bounding box's area, 60,354.2 um2, as a goal.

## Closed and open

Closed: the specification and interface, the design review table, the reference model, the RTL (frozen at `ccb9663`), the testbench with its ten runs and the clear order check, coverage in CI (`make function`), constraints for both modes and the flow's own constraints with the test controls free (doc/timing.rst), the PHY's black-box view and its pin check, the flow from synthesis to GDS with scan, the timing ECO by threshold-voltage swaps and the hand-off views (`make views`, doc/views.rst), the final-stage hooks for the L-shaped die, the own checks with `make signoff`, `make own-checks` and `make own-checks-bad` (doc/own_checks.rst), the lane-skew report and the netlist workload, the integration notes (doc/integration.rst), the outline for the limits, the routed design with the rebuilt tree (runs/first-closure.rst: no global-route overflow, no router marker, setup met with signoff's extraction), and the proofs: buffer clear (five tasks, `sby -f -j 4 buffer_clear.sby` on 2026-12-26, 7 min 8 s), queue order (34 tasks) and tile ownership (35 tasks), all passing by PDR and k-induction with smtbmc and Yices (doc/verification.rst). CI passed end to end in a fresh clone on the last landing, `4aefbc4`, in 1,440 s.

Open:
- The `clk_core` tree: 134.4 ps of skew at SS and 132.9 ps at FF against 80, and 388.4 ps of insertion at SS against 350 (314.9 ps at FF), with signoff's extraction. The quadrant buffers drive from 2 to 39 taps, and the balance step, which sized late taps up, loaded the busiest quadrants further (runs/first-closure.rst). The third design below fixes that at clock tree synthesis.
- Hold misses by 9.8 ps at FF on 4 endpoints. The ECO's swaps found no cell to slow on them: one is a register driving the next directly, and the stream outputs' registers hang on the earliest branch of the tree, whose spread is the cause.
- Electrical: 26 to 54 pins per corner over 0.32 ns, worst 0.390 ns at FF, on the `SE` pins of clock gates that `test_mode` reaches through one repair buffer and on a few data pins. Faster drivers by swap did not bring them under; a buffer tree for the clone gates' `SE` pins before routing is the fix.
- Spare cells: their supply pins were on no net in this run (signoff's grid check fails on 96 pins, and the drop could not be counted with them), because `global_connect` skips dont_touch cells. `flow/scripts/spare_cells.tcl` and the ECO now tie them; neither has run since.
- The ECO may slow a hold path's launching register, but it swapped none on the four paths left, and why it found no candidate there has not been read yet.
- A third design of the tree's middle levels (parallel quadrant buffers) cut the register clock-pin spread at SS from 95.4 to 35.6 ps with the flow's estimate at clock tree synthesis, but its global route stopped with GRT-0228 at the corner region's quadrant point; it is on the branch `clock-tree-parallel-quadrants`, not in the flow.
- The whole `make signoff` has not run on this design to its end; runs/signoff.csv is the first pass's. `signoff run`'s `rebuilt` check fails until views built from a signed-off run are committed (`make views`).
- The spoilt inputs of the own checks were last run on the clock-tree database of the first pass, not on a final database.
- DRC: 2 V1 corner-to-corner spacing markers (V1.S.2) on the 125 of 624 windows that signoff draws by default (`signoff run --only drc`, 29 min 27 s); their cause is not yet read, and the other windows were not run.
- One mutant survives signoff's mutants check: the `zeroed` term of the clear handshake's `answered`, which drops a request in the cycle of its zeroing instead of a cycle later. No port shows it, and signoff's mutant runs simulate a flattened netlist in which the handshake has no names, so only the buffer-clear proof and the clear order check (`make clear-order`, which must not be part of signoff's bench) catch it (doc/verification.rst). Runs with Z3 were not completed for the proofs.
- CI took 1,440 s on the last landing, over its 20-minute aim, because the flow through placement of 77,000 instances takes about 19 minutes on 8 threads; the clear order check now runs beside it.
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
