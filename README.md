# Kagoshima-CSI capture front end

`csi_capture` is the four-port MIPI CSI-2 capture front end of an automotive data recorder, in ASAP7 at a 1.125 GHz core clock. Four camera links arrive from the chip's D-PHY receiver on their own forwarded byte clocks (312.5 MHz, four lanes each). Their packets are decoded with header ECC and payload CRC, buffered in a two-clock SRAM per port, mapped to channel contexts by port, virtual channel and data type, and written as 1 KiB frame tiles into eight 256x128 SRAM banks through a four-by-eight crossbar. Completed tiles leave on a 128-bit stream in the order of their frame-start timestamps. Registers are on AHB-Lite. The block has two modes, `func` and `shift`, full scan and clock gating, and an L-shaped outline around the PHY.

![layout](runs/layout.png)

Release 1.0 is commit `3537699` and is signed off. `make signoff SIGNOFF_ARGS=--record`, run once from a clean checkout of that commit with an empty build folder, built every stage from synthesis to GDS and ended `SIGNOFF PASS csi_capture: 29 passed; not applicable: frozen, antenna, levels, faults, record` with every own check passing (`make signoff passed`) in 3 h 49 min 12 s (runs/release.rst). `signoff run --release` on that build ended `SIGNOFF PASS csi_capture: 30 passed; not applicable: frozen, antenna, levels, faults`. Every database of the clean build, from synthesis to the final one, equals byte for byte that of the fourth closure run (runs/fourth-closure.rst), whose flow the release keeps, so the figures below hold for both. Later commits add only the release's records and documents. The picture is the release's final database, drawn by `flow/scripts/picture.tcl` (`make layout-picture`): macros in green, cells in blue, clock-tree buffers in purple, lane buffers, capture flops and root buffers in orange. runs/clock-tree.png shows its `clk_core` tree (`make clock-picture`).

## Release 1.0

| Item | State |
|---|---|
| commit | `3537699` (2026-12-27) |
| `make signoff` from a clean checkout | `SIGNOFF PASS csi_capture: 29 passed; not applicable: frozen, antenna, levels, faults, record`, every own check passing, 3 h 49 min 12 s on this machine at a peak of 35.7 GB, in detailed routing (flow 2 h 24 min 28 s of it) |
| `signoff run --release` on the same build | `SIGNOFF PASS csi_capture: 30 passed; not applicable: frozen, antenna, levels, faults` |
| signoff/pending | empty |
| GDS, netlist, SPEF at SS and FF | `build/flow/views/csi_capture/csi_capture.gds.gz`, `.v.gz`, `.SS.spef.gz`, `.FF.spef.gz`, built by `make views` (and by `make signoff`); not committed, their SHA-256 in `views/csi_capture/csi_capture.sha256` |
| LEF abstract, Liberty at SS and FF, SDC of func and shift with the crossings file | `views/csi_capture/` (doc/views.rst), compared with the rebuilt ones by signoff's `rebuilt` check |
| PHY black-box view and pin order | `views/phy/`, doc/phy_interface.rst, checked against the block's pins by `make views` |
| lane-skew report (E2) | runs/lane-skew-report.rst, written by `make signoff` from the final database and signoff's SPEF |
| integration notes, release notes | doc/integration.rst, doc/release_notes.rst |

The figures below are the release run's (runs/release.rst) unless a row says otherwise; runs/signoff.csv is its record, and the committed views and runs/lane-skew-report.rst are its own. The fourth closure run's record (runs/fourth-closure.rst) describes the fixes that these figures rest on.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.125 GHz (888.9 ps), 3% setup uncertainty | setup met at SS, TT and FF in both modes with signoff's extraction: +5.7 ps at SS, +127.4 ps at TT, +190.5 ps at FF in `func` | runs/release.rst |
| hold at SS and FF | 0 ps with 10 ps hold uncertainty | met at every corner in both modes: +5.2 ps at SS, +3.9 ps at TT, +2.0 ps at FF | runs/release.rst |
| clk_core insertion and skew | 350 ps and 80 ps | insertion 307.7 ps at SS and 218.9 ps at FF, skew 64.7 ps and 51.8 ps (own check, signoff's extraction); the first closure run had 388.4 ps and 134.4 ps at SS | runs/release.rst |
| byte-clock insertion, capture flops and rest of domain | 180 ps and 350 ps | at most 52.1 ps and 303.6 ps at SS for the four byte clocks (own check, signoff's extraction) | runs/release.rst |
| lane skew (E2) | 40 ps a lane, 80 ps a port, from extracted parasitics at SS and FF | at most 7.2 ps a lane and 10.6 ps a port (own check and the lane-skew report, runs/lane-skew-report.rst) | runs/release.rst |
| interface budgets | lanes 0.20 to 0.90 ns, stream output 400 ps, `out_ready` and timestamp 355 ps, AHB 1.25 ns | every port carries its budget in both modes (doc/timing.rst), which signoff's `sdc` check holds to the limits; those paths are met within the setup and hold figures above | runs/release.rst |
| clock-pin slew and port skew (signoff) | 60 ps, 44.4 ps | every item passes: clock-pin slew at most 47.4 ps at TT (105.1 ps in the second closure run), `clk_core` port skew 21.7 ps | runs/release.rst |
| sustained workload (E3) | at least 270 words per 1000 core cycles, no overflow | 276.0 on the RTL (signoff's bench); 276.0 on the release's final netlist with zero delay (build 10 min 51 s, run 5 s) | runs/release.rst |
| instances | planned about 77,000 synthesized (doc/specification.rst, Sizing); signoff's size check allows the synthesized netlist 1.5 times the limits' `cells` (100,000) | 70,078 cells after synthesis by signoff's count with buffers and ties aside, which the size check passes; 87,147 standard cells without taps and fill in the final database | runs/release.rst |
| channel contexts | 8 to 24 once trial synthesis gives the area | 8, from the first synthesis's area | doc/specification.rst, Sizing |
| starting utilization | 54% of the L | 54.9%, the frozen outline's figure, held within a point by the floorplan check; the outline was frozen at that figure from the measured area, so the 54% of the requirements is not met exactly | runs/clock-rework.rst |
| final utilization | | 58.1% (cells and taps 13,514 um2, macros 12,172 um2) | runs/release.rst |
| SLVT share | at most 25% of cells | 5.5% (4,786 of 87,147 standard cells; own check) | runs/release.rst |
| global-route overflow, router markers | 0 | 0 overflow; 0 router markers after 7 iterations (74 min on 14 threads) | runs/release.rst |
| signal routing | M1 to M7 | M2 to M7 (floorplan check); signoff's routing check has no marker | runs/release.rst |
| power | | 50.88 mW at TT on the workload, 10.11 mW of it in the clock network, 31.97 mW in the SRAMs (an estimate on their typical views) | runs/release.rst |
| static IR drop | 3% a rail, 2.5 mW a bank and 0.8 mW a buffer | 1.79% on VDD, 1.95% on VSS | runs/release.rst |
| DRC, LVS, antenna | clean | DRC clean on the 125 of 624 windows that signoff draws; no router V1 cut under 23 nm, corner to corner, from a cell's own V1 cut on the whole die (the route stage's count); LVS of metal and vias to the cells' pins clean (ASAP7 has no LVS deck); ASAP7 has no antenna rules | runs/release.rst |
| electrical (signoff) | 0.32 ns slew, port buffers | no pin over 0.32 ns (worst 0.310 ns); every port meets a buffer | runs/release.rst |
| logic (signoff) | equivalence, RTL, gate simulation, crossings, structure | every one passes on the release's final netlist | runs/release.rst |
| bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 10 of 10 runs, 98.9% lines, 98.4% branches, 29 of 30 and 20 of 20 mutants; the clear order check (`make clear-order`) fails three runs on the one survivor | runs/release.rst, doc/verification.rst |
| floorplan and scan rules | outline, keep-outs, pin sides, macro orientation and regions, 16 chains | 30 of 30 on the release's placement, which is the fourth closure run's | `make check`, runs/fourth-closure.rst |
| scan shift and reset | 16 chains flushed, no unknown control output after reset | 16 chains, 16,737 flops, every pattern returned; no control output unknown after reset (own checks on the final database and the RTL) | runs/release.rst |

## RTL freeze and outline

The RTL is frozen as of commit `ccb9663`; after freeze an RTL change needs a reason from a report, a review or a failing test. The outline that the measured synthesized area gives at 54% starting utilization is fixed at a bounding box of 254.016 x 237.6 um with a notch of 127.008 x 118.8 um at the lower left, an L-shaped core of 44,208 um2 (1.08 um inside the die edge) and a starting utilization of 54.9% (doc/specification.rst, RTL freeze and outline). The locked limits hold the bounding box's area, 60,354.2 um2, as a goal.

## Closed and open

Closed: the specification and interface, the design review table, the reference model, the RTL (frozen at `ccb9663`), the testbench with its ten runs and the clear order check, coverage in CI (`make function`), constraints for both modes and the flow's own constraints with the test controls free (doc/timing.rst), the PHY's black-box view and its pin check, the flow from synthesis to GDS with scan, the timing ECO by threshold-voltage swaps, the final-stage hooks for the L-shaped die, the own checks with `make signoff`, `make own-checks` and `make own-checks-bad` (doc/own_checks.rst), the lane-skew report and the netlist workload, the hand-off views (`make views`, doc/views.rst), the integration notes (doc/integration.rst), the outline for the limits, and the proofs: buffer clear (five tasks, `sby -f -j 4 buffer_clear.sby` on 2026-12-26, 7 min 8 s), queue order (34 tasks) and tile ownership (35 tasks), all passing by PDR and k-induction with smtbmc and Yices (doc/verification.rst). Closure (runs/first-closure.rst to runs/fourth-closure.rst) and release 1.0 (runs/release.rst, doc/release_notes.rst): `make signoff` from a clean checkout of `3537699` passed, `SIGNOFF PASS` with every check of both modes at SS, TT and FF and every own check, and `signoff run --release` passed on the same build. signoff/pending is empty, and no limit in the locked limits file was found to misstate the requirements.

Open, and the known limits of release 1.0:
- DRC is judged by signoff on 125 of the die's 624 windows. Two more draws of 125 windows (`--seed 1` and `--seed 2`) on the release build also passed; the three draws cover about 233 distinct windows (runs/release.rst). The V1 corner rule (V1.S.2) is counted on the whole die by the route stage (0 pairs); the other rules are not known outside the drawn windows.
- Hold at FF is met by 2.0 ps (`scan_in[7]` to its chain's first flop) and at TT by 3.9 ps. In flat timing at a chip's top, hold inside a block can read a few ps worse than in the block alone, and this block leaves less than that.
- One mutant survives signoff's mutants check: the `zeroed` term of the clear handshake's `answered`, which drops a request in the cycle of its zeroing instead of a cycle later. No port shows it, and signoff's mutant runs simulate a flattened netlist in which the handshake has no names, so only the buffer-clear proof and the clear order check (`make clear-order`, which must not be part of signoff's bench) catch it (doc/verification.rst). Runs with Z3 were not completed for the proofs.
- The SRAM macros have typical-only Liberty views and empty layouts, so every timing and power figure through them is an estimate.
- CI took 1,376 s on the landing of `78253eb`, and 1,367 s in a fresh clone of `e5c9d38` with an empty `HOME` (runs/release.rst), over its 20-minute aim, because the flow through placement of 77,000 instances takes about 19 minutes on 8 threads.
- The starting utilization is 54.9% against the requirements' 54%, with the outline frozen.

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
| [doc/release_notes.rst](doc/release_notes.rst) | release 1.0 |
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
