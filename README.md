# Kagoshima-CSI capture front end

`csi_capture` is the four-port MIPI CSI-2 capture front end of an automotive data recorder, in ASAP7 at a 1.125 GHz core clock. Four camera links arrive from the chip's D-PHY receiver on their own forwarded byte clocks (312.5 MHz, four lanes each). Their packets are decoded with header ECC and payload CRC, buffered in a two-clock SRAM per port, mapped to channel contexts by port, virtual channel and data type, and written as 1 KiB frame tiles into eight 256x128 SRAM banks through a four-by-eight crossbar. Completed tiles leave on a 128-bit stream in the order of their frame-start timestamps. Registers are on AHB-Lite. The block has two modes, `func` and `shift`, full scan and clock gating, and an L-shaped outline around the PHY.

![layout](runs/layout.png)

**Release 1.1 is not signed off.** It is release 1.0's design in the outline that gives the requirements' 54% starting utilization (255.96 x 239.76 um with a 127.98 x 119.88 um notch, 53.99% measured on the floorplan database). Its first build, `make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record` from a clean checkout of commit `7627f96` (runs/derivative-outline.rst), ended `SIGNOFF FAIL csi_capture (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record`: two SE pins of leaf clock gates on one `test_mode` net of 112 loads reached 0.3206 and 0.3204 ns of slew at FF against 0.32 ns. The project's own `port_hold` check failed too, with 8.0 ps at FF against its 10 ps margin. `signoff run --release` on that build ended `SIGNOFF FAIL csi_capture (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, faults`, with the same two pins; its `record` check passed 17 of 17 items against runs/signoff.csv. Release 1.0 stays the signed-off release: commit `3537699`, tag `release-1.0` (below).

A fourth try at the slew, a planned `test_mode` tree built after the clock-gate clones (commit `563b2e9`, flow/scripts/clock_finish.tcl), read 116.3 ps at FF and 185.2 ps at SS on the worst clock-gate SE pin at global route in the working build, against 259.5 ps and 255.4 ps for the first build (runs/derivative-outline.rst). A second build of release 1.1 from a clean checkout of the commit that removes the pending row is the run that judges it; until its record lands, the figures below are the first build's.

The picture is release 1.1's first build's final database, drawn by `flow/scripts/picture.tcl` (`make layout-picture`): macros in green, cells in blue, clock-tree buffers in purple, lane buffers, capture flops and root buffers in orange. runs/clock-tree.png shows its `clk_core` tree (`make clock-picture`).

## Release 1.1, first build

| Item | State |
|---|---|
| commit | `7627f96` (2026-12-27), built from a clean checkout with an empty build folder |
| `make signoff` | `SIGNOFF FAIL csi_capture (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record`; own checks: every one passed but `port_hold` (8.0 ps at FF against its 10 ps margin), so `make signoff` ended `make signoff failed: signoff port_hold` after 3 h 33 min 50 s at a peak of 35.4 GB; flow 2 h 7 min, detailed routing 66 min 31 s at 35.4 GB |
| `signoff run --release` on the same build | `SIGNOFF FAIL csi_capture (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, faults` (50 min 29 s, 12.2 GB); `record` 17 of 17 |
| synthesis | `1_2_yosys.v`, `1_synth.odb` and `1_synth.sdc` byte for byte release 1.0's |
| signoff/pending | had one row, `csi_capture:electrical:slew/*/FF`, with the two pins' figures and the three tries that left it open; it is removed with the fourth try (below), because sign-off fails a row under which nothing fails, so that build's run reads `SIGNOFF PASS` only if the slew is met; the project's own `port_hold` margin is not a check of the sign-off command, so it cannot stand there and is listed below |
| views | `views/csi_capture/` and the SHA-256 record rebuilt from this build by `make views` (signoff's `rebuilt` passed 7 of 7); `views/phy/` sized from the notch, its pins checked against the block's (`phy_pins` passed) |

Targets of the requirements, measured on this build (runs/derivative-outline.rst, which also compares every figure with release 1.0):

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup with 5% OCV | 888.9 ps, 3% setup uncertainty | met at SS, TT and FF in both modes: +5.6 ps at SS, +136.9 ps at TT, +201.6 ps at FF in `func` | runs/derivative-outline.rst |
| hold | 0 ps with 10 ps hold uncertainty | met at every corner in both modes: +21.4 ps at SS, +14.8 ps at TT, +4.9 ps at FF | runs/derivative-outline.rst |
| hold from input ports (the project's margin, doc/timing.rst) | 10 ps at every corner | **not met at FF**: +21.4 ps at SS, +14.8 ps at TT, +8.0 ps at FF (`scan_in[7]` to its chain's first flop); release 1.0 had +2.0 ps | runs/derivative-outline.rst |
| clk_core insertion and skew | 350 ps and 80 ps | insertion 305.1 ps at SS and 231.2 ps at FF, skew 56.2 ps and 60.5 ps (own check, signoff's extraction); release 1.0 had 307.7 ps and 64.7 ps at SS | runs/derivative-outline.rst |
| byte-clock insertion, capture flops and rest of domain | 180 ps and 350 ps | at most 51.8 ps and 294.5 ps at SS for the four byte clocks (own check, signoff's extraction) | runs/derivative-outline.rst |
| lane skew (E2) | 40 ps a lane, 80 ps a port | at most 6.6 ps a lane and 10.2 ps a port (own check and the lane-skew report) | runs/derivative-outline.rst, runs/lane-skew-report.rst |
| electrical (signoff) | 0.32 ns slew, port buffers | **fails at FF**: 2 pins at 0.3206 and 0.3204 ns (0.3009 ns at SS); every port meets a buffer | runs/derivative-outline.rst |
| clock-pin slew and port skew (signoff) | 60 ps, 44.4 ps | every item passes, clock-pin slew at most 46.6 ps | runs/derivative-outline.rst |
| sustained workload (E3) | 270 words per 1000 core cycles | 276.0 on the RTL (signoff's bench); 276.0 on the first build's final netlist with zero delay (build 440 s, run 3 s) | runs/derivative-outline.rst |
| starting utilization | 54% of the L | 53.99%, by the one measure of the floorplan check and the own check, held to 54.0 +- 0.1 points | runs/derivative-outline.rst |
| die area (locked band) | 61,200 to 61,500 um2 of bounding box | 61,369 um2 | runs/derivative-outline.rst |
| final utilization | | 57.1% (cells and taps 13,514 um2, macros 12,172 um2) | runs/derivative-outline.rst |
| SLVT share | at most 25% of cells | 5.6% (4,862 of 87,104 standard cells; own check) | runs/derivative-outline.rst |
| global-route overflow, router markers | 0 | 0 overflow; 0 router markers after 7 iterations (66 min on 14 threads) | runs/derivative-outline.rst |
| power | | 51.17 mW at TT on the workload, 10.41 mW of it in the clock network, 31.97 mW in the SRAMs (an estimate on their typical views) | runs/derivative-outline.rst |
| static IR drop | 3% a rail | 1.80% worst rail | runs/derivative-outline.rst |
| DRC, LVS, antenna | clean | DRC clean on the 125 of 624 windows that signoff draws; no router V1 cut under 23 nm from a cell's own V1 cut on the whole die; LVS of metal and vias to the cells' pins clean; ASAP7 has no antenna rules | runs/derivative-outline.rst |
| logic, bench, coverage, mutants | equivalence, RTL, gate simulation, crossings, structure; 90% lines and branches | every one passes; 10 of 10 runs, 98.9% lines, 98.4% branches, 29 of 30 and 20 of 20 mutants | runs/derivative-outline.rst |
| floorplan and scan rules | outline, keep-outs, pin sides, macro orientation and regions, 16 chains | 31 of 31, with the starting utilization and the macros' regions after rounding toward the inside | `make check` on the placed database of `7627f96` |

## Fixes since the first build

- Port hold: the ECO's port pass also tries the capturing register with a slower cell, kept only where the endpoint's slack rises (commit `04a3a2d`). Run by the ECO stage's own script on a copy of the first build's routed database, it raised the port hold at FF from 8.8 to 12.5 ps in the ECO's own extraction (sign-off read 8.0 ps where the ECO had read 8.8). No sign-off run has judged it.
- Slew: the ECO's VT swap of the driver, which the first build ran, left the two pins over. A second pass that also sped the cells driving a driver already at SLVT was run on the same copy and left both pins over; it was not kept. A fanout limit of 64 loads for the design repair after global routing (`set_max_fanout 64` before it in flow/scripts/route_prepare.tcl, tried in the working build and not kept) split 83 nets, but read at global route with the flow's views it left another clock gate's SE pin at 333 ps at FF, worse than the first build's 259.5 ps there (both read by one re-run of global routing with the FF views, `estimate_parasitics -global_routing`), so it was not routed: the repair had put a `BUFx2` in front of 64 SE pins over 38 x 50 um. The first build's pin read 255.4 ps at SS in the same way, over the repair's target of 240 ps (25% under the limit), and the repair had left it there with a `BUFx24` driving all 112 loads; why it did not split or strengthen that net is not yet known.

## Release 1.0

Release 1.0 is commit `3537699` (local tag `release-1.0`) and is signed off: `make signoff SIGNOFF_ARGS=--record`, run once from a clean checkout of that commit, ended `SIGNOFF PASS csi_capture: 29 passed; not applicable: frozen, antenna, levels, faults, record` with every own check passing in 3 h 49 min 12 s, and `signoff run --release` on that build ended `SIGNOFF PASS csi_capture: 30 passed; not applicable: frozen, antenna, levels, faults` (runs/release.rst, doc/release_notes.rst). Its outline is 254.016 x 237.6 um with a 127.008 x 118.8 um notch and a starting utilization of 54.9%. To rebuild it: `git clone` this repository, `git checkout 3537699` (or the tag), link `build/` to an empty folder and run `make signoff`. That commit's limits file holds release 1.0's die-area goal (60,353 to 60,355 um2), so where the locked limits are release 1.1's, signoff's `lock` check finds that file different from the locked one and fails (read from the check's rule, not run here). Its figures are in runs/release.rst and runs/fourth-closure.rst.

## RTL freeze and outline

The RTL is frozen as of commit `ccb9663`; after freeze an RTL change needs a reason from a report, a review or a failing test. Release 1.1's outline is derived in doc/specification.rst (RTL freeze and outline) from the cell area that the floorplan check and the utilization own check both measure (`scripts/core_utilization.py`, tap cells counted): 24,272 um2 of cells, taps and macros need 44,949 um2 of core at 54.0%; 255.96 x 239.76 um, with H on a 1.08 um grid and W on a 0.216 um grid so that each half of each notch edge is whole rows and sites, gives 44,961 um2 and 53.99%. Release 1.0's text had sized the die, not the core, from that figure. The locked limits hold the bounding box to 61,200 to 61,500 um2.

## Closed and open

Closed: the specification and interface, the design review table (R, S and D cases), the reference model, the RTL (frozen at `ccb9663`), the testbench with its ten runs and the clear order check, coverage in CI (`make function`), constraints for both modes and the flow's own constraints with the test controls free (doc/timing.rst), the PHY's black-box view sized from the notch and its pin check, the flow from synthesis to GDS with scan, the timing ECO by threshold-voltage swaps, the final-stage hooks for the L-shaped die, the own checks with `make signoff`, `make own-checks` and `make own-checks-bad` (doc/own_checks.rst), the lane-skew report and the netlist workload, the hand-off views (`make views`, doc/views.rst), the integration notes (doc/integration.rst), the derivative outline at 54% with its shared utilization measure, and the proofs: buffer clear (five tasks), queue order (34 tasks) and tile ownership (35 tasks), all passing by PDR and k-induction with smtbmc and Yices (doc/verification.rst). Release 1.0 (`3537699`) is signed off. No limit in the locked limits file was found to misstate the requirements.

Open:
- Release 1.1 is not signed off: sign-off's `electrical` fails at FF on two clock-gate SE pins (0.3206 and 0.3204 ns against 0.32), which stands in signoff/pending, and a new global and detailed route that splits or strengthens that `test_mode` net, then a clean-checkout `make signoff` and `signoff run --release`, are still to run. The three tries so far are listed above.
- The project's 10 ps hold margin on paths from input ports is not met at FF in the first build (8.0 ps, `scan_in[7]`); the ECO change of `04a3a2d` reaches 12.5 ps in the ECO's own extraction but has not been judged by sign-off.
- DRC is judged by signoff on 125 of the die's 624 windows of each build. On release 1.1's first build two more draws (`--seed 3` and `--seed 4`) also passed; read by the centre of each window's layout, the three draws cover about 226 distinct windows (runs/derivative-outline.rst). Release 1.0's three draws covered about 233. The V1 corner rule (V1.S.2) is counted on the whole die by the route stage (0 pairs); the other rules are not known outside the drawn windows.
- One mutant survives signoff's mutants check: the `zeroed` term of the clear handshake's `answered`, which drops a request in the cycle of its zeroing instead of a cycle later. No port shows it, and signoff's mutant runs simulate a flattened netlist in which the handshake has no names, so only the buffer-clear proof and the clear order check (`make clear-order`, which must not be part of signoff's bench) catch it (doc/verification.rst). Runs with Z3 were not completed for the proofs.
- The SRAM macros have typical-only Liberty views and empty layouts, so every timing and power figure through them is an estimate.
- CI took 1,215 s in a fresh clone of `7627f96` with its own `HOME`, run at low priority beside the first build's placement, just over its 20-minute aim, because the flow through placement of 77,000 instances takes about 17 minutes on 8 threads.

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
| [doc/release_notes.rst](doc/release_notes.rst) | release 1.0 and the state of release 1.1 |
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
| `make signoff` | the flow to GDS, a partial `signoff run` that extracts it, `make views`, the whole `signoff run` and every own check; fails where one fails; `SIGNOFF_ARGS=--record` writes runs/signoff.csv |
| `make own-checks`, `make own-checks-bad` | the own checks alone, and each on its spoilt input |
| `make views` | the hand-off views from the final database of a sign-off run, into build/flow/views/csi_capture/, and the committed ones into views/csi_capture/ |
| `make eco` | the timing ECO on the routed database by threshold-voltage swaps (flow/eco.mk), which `make final` takes |
| `make layout-picture`, `make clock-picture` | runs/layout.png from the final database, runs/clock-tree.png from the clock-tree database |
| `bash .ci/run` | what CI runs on every landing: docs, function checks with coverage, the clear order check, the flow through placement, the floorplan check and its bad case, early sign-off |
