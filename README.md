# Kagoshima-CSI capture front end

`csi_capture` is the four-port MIPI CSI-2 capture front end of an automotive data recorder, in ASAP7 at a 1.125 GHz core clock. Four camera links arrive from the chip's D-PHY receiver on their own forwarded byte clocks (312.5 MHz, four lanes each). Their packets are decoded with header ECC and payload CRC, buffered in a two-clock SRAM per port, mapped to channel contexts by port, virtual channel and data type, and written as 1 KiB frame tiles into eight 256x128 SRAM banks through a four-by-eight crossbar. Completed tiles leave on a 128-bit stream in the order of their frame-start timestamps. Registers are on AHB-Lite. The block has two modes, `func` and `shift`, full scan and clock gating, and an L-shaped outline around the PHY.

![layout](runs/layout.png)

The design passes the project's sign-off: in the fourth closure run (runs/fourth-closure.rst) `make signoff SIGNOFF_ARGS=--record` ended `SIGNOFF PASS csi_capture: 29 passed; not applicable: frozen, antenna, levels, faults, record`, and every own check passed (`make signoff passed`); `signoff run --release` on the same build ended `SIGNOFF PASS csi_capture: 30 passed`. That run was made in the working tree of commit `8c36ab2` on a build whose stages up to global routing came from the third closure run with unchanged inputs; a `make signoff` from a clean checkout has not yet been run, and release 1.0 has not been made. The picture is that run's final database, drawn by `flow/scripts/picture.tcl` (`make layout-picture`): macros in green, cells in blue, clock-tree buffers in purple, lane buffers, capture flops and root buffers in orange. runs/clock-tree.png shows its `clk_core` tree (`make clock-picture`).

The figures below come from the fourth closure run unless a row says otherwise. It took the third closure run's global route (scan inputs buffered at their pins, far-register clock buffers, leaves of at most 35 um) through a detailed route with V1 obstructions around the cells' own V1 cuts (merged at commit `12445c7`), the timing ECO with the launching-register fix of commit `b363815`, the final report and the whole sign-off. runs/signoff.csv is its record, and the committed views, runs/lane-skew-report.rst and the pictures are its own.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| core clock | 1.125 GHz (888.9 ps) | setup met at SS, TT and FF in both modes with signoff's extraction, +5.7 ps at SS | runs/fourth-closure.rst |
| hold at SS, TT and FF | 0 ps | met at every corner in both modes: +5.2 ps at SS, +3.9 ps at TT, +2.0 ps at FF | runs/fourth-closure.rst |
| clk_core insertion and skew | 350 ps and 80 ps | insertion 307.7 ps at SS and 218.9 ps at FF, skew 64.7 ps and 51.8 ps (own check, signoff's extraction); the first closure run had 388.4 ps and 134.4 ps at SS | runs/fourth-closure.rst |
| byte-clock insertion, capture flops and rest of domain | 180 ps and 350 ps | at most 52.1 ps and 303.6 ps at SS for the four byte clocks (own check, signoff's extraction) | runs/fourth-closure.rst |
| clock-pin slew and port skew (signoff) | 60 ps, 44.4 ps | every item passes: clock-pin slew at most 47.4 ps at TT (105.1 ps in the second closure run), `clk_core` port skew 21.7 ps | runs/fourth-closure.rst |
| sustained workload (E3) | at least 270 words per 1000 core cycles, no overflow | 276.0 on the RTL; 276.0 on this run's final netlist with zero delay (build 8 min 22 s, run 4 s) | `make function`; `make signoff` (doc/own_checks.rst), runs/fourth-closure.rst |
| instances | planned about 77,000 synthesized (doc/specification.rst, Sizing); signoff's size check allows the synthesized netlist 1.5 times the limits' `cells` (100,000) | 70,078 cells after synthesis by signoff's count with buffers and ties aside, which the size check passes; 87,147 standard cells without taps and fill in the final database | runs/clock-rework.rst, runs/fourth-closure.rst |
| starting utilization | 54% of the L | 54.9%, the frozen outline's figure, held within a point by the floorplan check; the outline was frozen at that figure from the measured area, so the 54% of the requirements is not met exactly | runs/clock-rework.rst |
| final utilization | | 58.1% (cells and taps 13,514 um2, macros 12,172 um2) | runs/fourth-closure.rst |
| global-route overflow, router markers | 0 | 0 overflow; 0 router markers after 7 iterations (75 min on 14 threads) | runs/third-closure.rst, runs/fourth-closure.rst |
| power | | 50.88 mW at TT on the workload, 10.11 mW of it in the clock network (54.63 and 13.65 mW in the first pass) | runs/fourth-closure.rst |
| static IR drop | 3% a rail | 1.79% on VDD, 1.95% on VSS | runs/fourth-closure.rst |
| DRC, LVS, antenna | clean | DRC clean on the 125 of 624 windows that signoff draws; no router V1 cut under 23 nm, corner to corner, from a cell's own V1 cut on the whole die (the route stage's count; the third closure run had 12 and one V1.S.2 marker); LVS of metal and vias to the cells' pins clean (ASAP7 has no LVS deck); signoff's routing check without a marker; ASAP7 has no antenna rules | runs/fourth-closure.rst |
| electrical (signoff) | 0.32 ns slew, port buffers | no pin over 0.32 ns (worst 0.310 ns); every port meets a buffer | runs/fourth-closure.rst |
| logic (signoff) | equivalence, RTL, gate simulation, crossings, structure | every one passes on this run's final netlist | runs/fourth-closure.rst |
| SLVT share | at most 25% of cells | 5.5% (4,786 of 87,147 standard cells; own check) | runs/fourth-closure.rst |
| bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 10 of 10 runs, 98.9% lines, 98.4% branches, 29 of 30 and 20 of 20 mutants in this run's `make signoff`; the clear order check (`make clear-order`) fails three runs on the one survivor | runs/fourth-closure.rst, doc/verification.rst |
| floorplan and scan rules | outline, keep-outs, pin sides, macro orientation and regions, 16 chains | 30 of 30 on the placement of `4aefbc4` | `make check` |
| lane skew (E2) | 40 ps a lane, 80 ps a port, from extracted parasitics | at most 7.2 ps a lane and 10.6 ps a port at SS and FF (own check and the lane-skew report, runs/lane-skew-report.rst) | runs/fourth-closure.rst |
| scan chains | 16 chains flushed | 16 chains, 16,737 flops, every pattern returned (own check on the final database) | runs/fourth-closure.rst |

## RTL freeze and outline

The RTL is frozen as of commit `ccb9663`; after freeze an RTL change needs a reason from a report, a review or a failing test. The outline that the measured synthesized area gives at 54% starting utilization is fixed at a bounding box of 254.016 x 237.6 um with a notch of 127.008 x 118.8 um at the lower left, an L-shaped core of 44,208 um2 (1.08 um inside the die edge) and a starting utilization of 54.9% (doc/specification.rst, RTL freeze and outline). The locked limits hold the bounding box's area, 60,354.2 um2, as a goal.

## Closed and open

Closed: the specification and interface, the design review table, the reference model, the RTL (frozen at `ccb9663`), the testbench with its ten runs and the clear order check, coverage in CI (`make function`), constraints for both modes and the flow's own constraints with the test controls free (doc/timing.rst), the PHY's black-box view and its pin check, the flow from synthesis to GDS with scan, the timing ECO by threshold-voltage swaps, the hand-off views (`make views`, doc/views.rst; the committed ones are the fourth closure run's and pass signoff's `rebuilt` check), the final-stage hooks for the L-shaped die, the own checks with `make signoff`, `make own-checks` and `make own-checks-bad` (doc/own_checks.rst), the lane-skew report (runs/lane-skew-report.rst) and the netlist workload, the integration notes (doc/integration.rst), the outline for the limits, and the proofs: buffer clear (five tasks, `sby -f -j 4 buffer_clear.sby` on 2026-12-26, 7 min 8 s), queue order (34 tasks) and tile ownership (35 tasks), all passing by PDR and k-induction with smtbmc and Yices (doc/verification.rst). Closure (runs/first-closure.rst to runs/fourth-closure.rst): in the fourth closure run the whole `make signoff` passed, `SIGNOFF PASS` with every check of both modes at SS, TT and FF, and every own check, including the `clk_core` tree's skew and insertion (64.7 and 307.7 ps at SS), the byte clocks, lane skew, SLVT share, utilization, scan shift and the four-state reset. CI passed end to end in a fresh clone on the last landing, `02bddf8`, in 1,165 s.

Open:
- `make signoff` has not been run from a clean checkout. The passing run reused the stages up to global routing of the third closure run, whose inputs had not changed; the stage times measured in these runs add up to 3 h 14 min without synthesis and floorplan (placement 18 min on 8 threads, clock trees 13 min, global route 14 min and detailed route 65 to 75 min on 14 threads, ECO and final stage 17 min, `make signoff` 57 min with the own checks).
- DRC is judged by signoff on 125 of the die's 624 windows. The V1 corner rule (V1.S.2) is counted on the whole die by the route stage (0 pairs); the other rules are not known outside the drawn windows.
- Hold at FF is met by 2.0 ps (`scan_in[7]` to its chain's first flop) and at TT by 3.9 ps. The flow's hold margin left little: in flat timing at a chip's top, hold inside a block can read a few ps worse than in the block alone, and this block leaves less than that.
- One mutant survives signoff's mutants check: the `zeroed` term of the clear handshake's `answered`, which drops a request in the cycle of its zeroing instead of a cycle later. No port shows it, and signoff's mutant runs simulate a flattened netlist in which the handshake has no names, so only the buffer-clear proof and the clear order check (`make clear-order`, which must not be part of signoff's bench) catch it (doc/verification.rst). Runs with Z3 were not completed for the proofs.
- CI took 1,165 s on the last landing, near its 20-minute aim, because the flow through placement of 77,000 instances takes about 19 minutes on 8 threads.
- The starting utilization is 54.9% against the requirements' 54%, with the outline frozen.
- Release 1.0 has not been made: it needs the verdict of a `make signoff` from a clean checkout of the release commit, and `signoff run --release` on that build (on the fourth closure run's build it passed).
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
