# Kagoshima-CSI capture front end

`csi_capture` is the four-port MIPI CSI-2 capture front end of an automotive data recorder, in ASAP7 at a 1.125 GHz core clock. Four camera links arrive from the chip's D-PHY receiver on their own forwarded byte clocks (312.5 MHz, four lanes each). Their packets are decoded with header ECC and payload CRC, buffered in a two-clock SRAM per port, mapped to channel contexts by port, virtual channel and data type, and written as 1 KiB frame tiles into eight 256x128 SRAM banks through a four-by-eight crossbar. Completed tiles leave on a 128-bit stream in the order of their frame-start timestamps. Registers are on AHB-Lite. The block has two modes, `func` and `shift`, full scan and clock gating, and an L-shaped outline around the PHY.

![layout](runs/layout.png)

**Release 1.2 is signed off.** It adds the revision field to PARAMS in metal only on release 1.1's layout. Release 1.2 is commit `31c6323` (local tag `release-1.2`). A clean checkout's `make signoff SIGNOFF_JOBS=7 REV_SIGNOFF_ARGS=--record` (runs/revision-eco.rst) built release 1.1's base, signed it off as release 1.1 was (`SIGNOFF PASS csi_capture: 30 passed; not applicable: frozen, antenna, levels, faults`), ran the ECO stage, and signed the ECO off on its own configuration (`SIGNOFF PASS csi_capture-rev1: 30 passed; not applicable: antenna, levels, faults, record`), every own check passing on the ECO's final database, `revision_timing` among them, and `make signoff passed` after 2 h 9 min 53 s. `signoff run signoff/csi_capture_rev1.toml --release` on that build ended `SIGNOFF PASS csi_capture-rev1: 31 passed; not applicable: antenna, levels, faults` (1 h 4 min 13 s, started once the ECO's whole run had ended), its `record` check passing 17 of 17 items. Release 1.1 is commit `fe83bed` (tag `release-1.1`) and release 1.0 commit `3537699` (tag `release-1.0`), both below.

The figures below are that build's. Later commits add its records, views and documents only.

The picture is release 1.2's final database, drawn by `flow/scripts/picture.tcl` (`make revision-picture`): macros in green, cells in blue, clock-tree buffers in purple, lane buffers, capture flops and root buffers in orange. It equals release 1.1's picture byte for byte, since it draws cells and macros, which the ECO keeps. runs/clock-tree.png shows the `clk_core` tree of release 1.1, which release 1.2 keeps (`make clock-picture`).

## Release 1.2

Release 1.2 adds the revision field to PARAMS (bits 23:20 read 1; 0 in releases 1.0 and 1.1) as a metal-only change on release 1.1's final database: every cell keeps its master and place, fill included, and two spare cells of cluster corner_right, an inverter and a NAND2, make bit 20 the OR of the read-data bit and PARAMS' select. `rtl/`, `tb/`, the flow and `signoff/csi_capture.toml` are release 1.1's, and the change is a pair of patches in `eco/` that make applies to copies, the ECO stage `eco/revision.tcl` and its configuration `signoff/csi_capture_rev1.toml` (doc/specification.rst, register access; runs/revision-eco.rst).

| Item | State |
|---|---|
| commit | `31c6323` (2026-12-28); the clean checkout built the base with `make final` at `1634e5a`, whose base inputs are `fe83bed`'s, and was then brought forward; `make revision` routed at `37ba147` and finished at `032960c`; `make signoff` at `31c6323`, which found every stage up to date (runs/revision-eco.rst) |
| base | every database byte for byte release 1.1's, `1_2_yosys.v` to `6_final.odb`; `1_2_yosys_plain.v` differs in its source paths only; base sign-off `SIGNOFF PASS csi_capture: 30 passed`, `record` passing against release 1.1's rows; `views/csi_capture/` rebuilt equal |
| the edit | `spare_corner_right_5` (`INVx2`) and `spare_corner_right_1` (`NAND2x1`), found by query; five nets changed, `access_rdata[20]` 67.0 um, `revision_rdata` 67.7 um and the select 138.1 um routed |
| frozen | base layers, ports, pins, pin order, outline and clock-tree cells unchanged; 0 cells added, removed, moved or resized; 145 nets rerouted, on M1 to M7 and V1 to V6; V7 to M9 unchanged |
| ECO route | `detailed_route` on the whole die, 425 to 0 violations in 7 iterations, 31 min 51 s on 14 threads, 36.7 GB; no V1 pair under 23 nm |
| ECO sign-off | `SIGNOFF PASS csi_capture-rev1: 30 passed`; `equiv`, `rtl`, `bench`, `gatesim`, `coverage` and `mutants` on the patched copies; `rebuilt` 8 of 8, the LEF equal to release 1.1's |
| signoff/pending | empty |
| views | `views/csi_capture_rev1/`, rebuilt by the ECO's `make views`; LEF and `views/phy/` equal to release 1.1's, netlist, SPEF and GDS records changed |

Targets of the requirements, measured on that build (runs/revision-eco.rst, which also compares every figure with release 1.1):

| Target (requirements) | Limit | Release 1.2 | Release 1.1 |
|---|---|---|---|
| core clock, setup with 5% OCV | 888.9 ps, 3% setup uncertainty | +5.1 ps at SS, +133.6 ps at TT, +199.8 ps at FF in `func`; `shift` +461.8 ps or more | +5.1, +133.9, +199.8 ps |
| hold | 0 ps with 10 ps hold uncertainty | +18.9 ps at SS, +17.4 ps at TT, +4.7 ps at FF, both modes | +18.9, +17.4, +5.0 ps |
| new path through the spares | setup and hold at every corner | setup +82.3 ps at SS on the read-data path, hold at least +118.9 ps at FF on the select path, in both modes (own check `revision_timing`) | (no such path) |
| hold from input ports (the project's margin) | 10 ps at every corner | met: +18.9 ps at SS, +19.0 ps at TT, +16.5 ps at FF (`ts_value[60]`) | +18.9, +19.3, +16.5 ps |
| clk_core insertion and skew | 350 ps and 80 ps | insertion 305.8 ps at SS and 229.3 ps at FF, skew 56.3 ps and 57.8 ps (own check, signoff's extraction); byte clocks at most 52.1 ps to the capture flops and 297.1 ps to the rest at SS | 305.8 and 56.3 ps at SS, 229.3 and 57.8 ps at FF |
| lane skew (E2) | 40 ps a lane, 80 ps a port | at most 7.2 ps a lane and 10.9 ps a port (own check and the lane-skew report) | 6.4 and 10.1 ps |
| electrical (signoff) | 0.32 ns slew, port buffers | met: worst 0.3199 ns at SS on `spare_corner_right_1/B`, the select's new load, and 0.2843 ns at FF | 0.2886 and 0.2843 ns |
| clock-pin slew and port skew (signoff) | 60 ps, 44.4 ps | clock-pin slew at most 47.4 ps at TT; port skew passes | 46.3 ps |
| sustained workload (E3) | 270 words per 1000 core cycles | 276.0 on the patched RTL (signoff's bench) and on the ECO's final netlist with zero delay and the revised bench (build 596 s, run 5 s) | 276.0 and 276.0 |
| starting and final utilization | 54% of the L | 53.99% and 57.12%, the base's cells unchanged | 53.99% and 57.12% |
| die area (locked band) | 61,200 to 61,500 um2 | 61,369 um2 | 61,369 um2 |
| cells | | 87,131 placed, 0 added, removed, moved or resized | 87,131 |
| router markers | 0 | 0 after 7 iterations of the ECO's route | 0 after 7 iterations |
| power | | 51.18 mW at TT on the workload, 10.42 mW in the clock network (an estimate through the SRAMs' typical views) | 51.18 and 10.42 mW |
| static IR drop | 3% a rail | 1.81% worst rail | 1.81% |
| DRC, LVS, antenna | clean | DRC clean on the 125 of 624 windows that signoff draws; no V1 pair under 23 nm on the whole die; LVS of metal and vias to the cells' pins clean; ASAP7 has no antenna rules | the same |
| logic, bench, coverage, mutants | equivalence, RTL, gate simulation, crossings, structure; 90% lines and branches | every one passes on the patched copies: 10 of 10 runs, 98.9% lines, 98.4% branches, 29 of 30 and 20 of 20 mutants | the same on release 1.1's RTL |

## Release 1.1

Release 1.1 is release 1.0's design in the outline that gives the requirements' 54% starting utilization (255.96 x 239.76 um with a 127.98 x 119.88 um notch, 53.99% measured on the floorplan database).

| Item | State |
|---|---|
| commit | `fe83bed` (2026-12-27), built from a clean checkout with an empty build folder |
| `make signoff` | `SIGNOFF PASS csi_capture: 29 passed; not applicable: frozen, antenna, levels, faults, record`; every own check passed; `make signoff passed` after 3 h 48 min 38 s at a peak of 37.3 GB; flow 2 h 16 min, detailed routing 71 min 0 s |
| `signoff run --release` on the same build | `SIGNOFF PASS csi_capture: 30 passed; not applicable: frozen, antenna, levels, faults` (52 min 44 s, 12.3 GB); `record` 17 of 17 |
| synthesis | `1_2_yosys.v` and `1_synth.odb` byte for byte release 1.0's |
| signoff/pending | empty |
| views | `views/csi_capture/` and the SHA-256 record rebuilt from this build by `make views` (signoff's `rebuilt` passed 7 of 7), committed after the run; `views/phy/` sized from the notch, its pins checked against the block's (`phy_pins` passed) |

Release 1.1 is rebuilt from its own commit: `git clone` this repository, `git checkout fe83bed` (or the tag), link `build/` to an empty folder and run `make signoff`. The current commit's `make signoff` also builds its final database, byte for byte, as the base of release 1.2. Its targets table is in runs/derivative-second-build.rst and its notes in doc/release_notes.rst; release 1.2's table below gives its figures beside release 1.2's.

## Release 1.1's first build and the fixes since

The first build, from a clean checkout of `7627f96` (runs/derivative-outline.rst), ended `SIGNOFF FAIL csi_capture (not signed off): 28 passed; failed: electrical`: two SE pins of leaf clock gates on one `test_mode` net of 112 loads reached 0.3206 and 0.3204 ns of slew at FF against 0.32 ns, and the own check `port_hold` failed with 8.0 ps at FF. `signoff run --release` on it ended `SIGNOFF FAIL` on the same pins. Two changes closed both:

- Port hold: the ECO's port pass also tries the capturing register with a slower cell, kept only where the endpoint's slack rises (commit `04a3a2d`). The second build has +16.5 ps at FF.
- Slew: three tries left it open (the ECO's VT swap of the driver; a swap of the cells before a driver already at SLVT; a fanout limit of 64 for the repair after global routing, which put a `BUFx2` before 64 SE pins and was not routed). Reading the net showed the cause: the clock-tree stage splits each clock gate into clones that join its SE net, and design repair then made `test_mode`'s 1,234 gates a chain of large buffers, the last driving 112 SE pins; the repair after global routing left it because the pin read 172.2 ps with the placement estimate against 255.4 ps with global routing's at SS. The fourth try (commit `563b2e9`) builds `test_mode`'s tree by plan after the clones are made, `BUFx4f` cells in groups of at most 24 loads, as `scan_en`'s is at placement: at global route the worst clock-gate SE pin read 116.3 ps at FF (first build 259.5 ps), and in the second build no clock-gate SE pin is among the worst slews.

## Release 1.0

Release 1.0 is commit `3537699` (local tag `release-1.0`) and is signed off: `make signoff SIGNOFF_ARGS=--record`, run once from a clean checkout of that commit, ended `SIGNOFF PASS csi_capture: 29 passed; not applicable: frozen, antenna, levels, faults, record` with every own check passing in 3 h 49 min 12 s, and `signoff run --release` on that build ended `SIGNOFF PASS csi_capture: 30 passed; not applicable: frozen, antenna, levels, faults` (runs/release.rst, doc/release_notes.rst). Its outline is 254.016 x 237.6 um with a 127.008 x 118.8 um notch and a starting utilization of 54.9%. To rebuild it: `git clone` this repository, `git checkout 3537699` (or the tag), link `build/` to an empty folder and run `make signoff`. That commit's limits file holds release 1.0's die-area goal (60,353 to 60,355 um2), so where the locked limits are release 1.1's, signoff's `lock` check finds that file different from the locked one and fails (read from the check's rule, not run here). Its figures are in runs/release.rst and runs/fourth-closure.rst.

## RTL freeze and outline

The RTL is frozen as of commit `ccb9663`; after freeze an RTL change needs a reason from a report, a review or a failing test. Release 1.1's outline is derived in doc/specification.rst (RTL freeze and outline) from the cell area that the floorplan check and the utilization own check both measure (`scripts/core_utilization.py`, tap cells counted): 24,272 um2 of cells, taps and macros need 44,949 um2 of core at 54.0%; 255.96 x 239.76 um, with H on a 1.08 um grid and W on a 0.216 um grid so that each half of each notch edge is whole rows and sites, gives 44,961 um2 and 53.99%. Release 1.0's text had sized the die, not the core, from that figure. The locked limits hold the bounding box to 61,200 to 61,500 um2.

## Closed and open

Closed: the specification and interface, the design review table (R, S, D and E cases), the reference model, the RTL (frozen at `ccb9663`), the testbench with its ten runs and the clear order check, coverage in CI (`make function`), constraints for both modes and the flow's own constraints with the test controls free (doc/timing.rst), the PHY's black-box view sized from the notch and its pin check, the flow from synthesis to GDS with scan, the timing ECO by threshold-voltage swaps, the final-stage hooks for the L-shaped die, the own checks with `make signoff`, `make own-checks` and `make own-checks-bad` (doc/own_checks.rst; the spoilt inputs were run again on release 1.1's build and every one failed its check as expected), the lane-skew report and the netlist workload, the hand-off views (`make views`, doc/views.rst), the integration notes (doc/integration.rst), the derivative outline at 54% with its shared utilization measure, the 10 ps hold margin at the ports, the planned `test_mode` tree, release 1.2's metal-only change with its own configuration, frozen check, revised bench and revision timing check, and the proofs: buffer clear (five tasks), queue order (34 tasks) and tile ownership (35 tasks), all passing by PDR and k-induction with smtbmc and Yices (doc/verification.rst). Releases 1.2 (`31c6323`), 1.1 (`fe83bed`) and 1.0 (`3537699`) are signed off. No limit in the locked limits file was found to misstate the requirements.

Open:
- The spare cells are 48 in six clusters, 0.05% of the cell area, with one flop each, all on `clk_core`; none is in a byte-clock or `hclk` domain. Release 1.2 used an inverter and a NAND2 of cluster corner_right, and 46 are left (doc/integration.rst, spare cells). A later metal change needing a register outside `clk_core`, more than one flop in one place, or more than about seven gates in one cluster cannot be built from them.
- The ECO's detailed route walks every worker of the die: it rerouted 145 nets, with new V1 landings and V6 vias far from the change (one on the trunk of `rx_byteclk1`), so release 1.2 changes M1 to M7 and V1 to V6 where the edit alone needed M2 to M6. A route of the five changed nets only, with every other net held, would limit the masks; it was not tried. The reroute moved the worst hold at FF from +5.0 to +4.7 ps on a path of port 2 that the edit does not touch.
- The select net's new load, `spare_corner_right_1/B`, has the worst slew of the design at SS, 0.3199 ns against the 0.32 ns limit, because the select flop's `SDFHx1` now drives 138 um. It passes with 0.1 ps to spare. A later metal change on that net should buffer it with two spare inverters of cluster upper_right, 43 um from the flop, or route it wider or higher.
- DRC is judged by signoff on 125 of the die's 624 windows of each build. On release 1.1's build a further draw, `--seed 5`, passed as well; read by the centre of each window's layout, it and the whole run's draw cover about 188 distinct windows of that build. The first build's draws passed on a layout that differs only in the `test_mode` tree; with them about 245 window positions have been drawn. Release 1.2's whole run and its release run drew 125 windows each, which passed; no further seed was drawn on release 1.2's layout. The V1 corner rule (V1.S.2) is counted on the whole die by the route stages (0 pairs in the base and in the ECO); the other rules are not known outside the drawn windows.
- One mutant survives signoff's mutants check, in release 1.1's RTL and in the patched copy alike: the `zeroed` term of the clear handshake's `answered`, which drops a request in the cycle of its zeroing instead of a cycle later. No port shows it, and signoff's mutant runs simulate a flattened netlist in which the handshake has no names, so only the buffer-clear proof and the clear order check (`make clear-order`, which must not be part of signoff's bench) catch it (doc/verification.rst). Runs with Z3 were not completed for the proofs.
- The SRAM macros have typical-only Liberty views and empty layouts, so every timing and power figure through them is an estimate.
- CI was last timed at 1,387 s in a fresh clone of `d52e508` with its own `HOME` (7 passed), and the landing of release 1.1's records took 1,477 s, over its 20-minute aim, because the flow through placement of 77,000 instances takes about 17 minutes on 8 threads. CI now also runs release 1.2's bench on the patched copies (`make revision-bench`, on two jobs beside placement; 235 s on four jobs when run alone). It was not run in a fresh clone of release 1.2's commits before they landed, because the machine's cores were taken by the sign-off runs.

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
| [doc/integration.rst](doc/integration.rst) | notes for the chip team, spare cells and metal changes |
| [doc/release_notes.rst](doc/release_notes.rst) | releases 1.0, 1.1 and 1.2 |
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
| `make signoff` | the base's flow to GDS and release 1.2's ECO stage, then for each of the two configurations side by side a partial `signoff run` that extracts it, `make views`, the whole `signoff run` and every own check, each to build/signoff/NAME.log; fails where one fails; `SIGNOFF_ARGS=--record` (base) and `REV_SIGNOFF_ARGS=--record` (ECO) write runs/signoff.csv |
| `make own-checks`, `make own-checks-bad` | the own checks alone, and each on its spoilt input |
| `make views` | the hand-off views from the final database of a sign-off run, into build/flow/views/csi_capture/, and the committed ones into views/csi_capture/ |
| `make eco` | the timing ECO on the routed database by threshold-voltage swaps (flow/eco.mk), which `make final` takes |
| `make revision` | release 1.2's metal-only change on a copy of the base's final database (eco/revision.mk): patched copies of `rtl/` and `tb/` under build/rev1/src, the edit and its route (eco/revision.tcl), then the final report and GDS in build/rev1/flow |
| `make revision-synth` | synthesis of the patched copy, the ECO's `files.synth`, never laid out |
| `make signoff-revision`, `make own-checks-revision`, `make own-checks-revision-bad` | the ECO's sign-off, own checks and spoilt inputs alone |
| `make revision-bench`, `make revision-bench-bad` | the ECO configuration's bench on the patched copies, and the revised bench against release 1.1's RTL, which must fail |
| `make revision-picture` | runs/layout.png from the ECO's final database |
| `make layout-picture`, `make clock-picture` | runs/layout.png from the final database, runs/clock-tree.png from the clock-tree database |
| `bash .ci/run` | what CI runs on every landing: docs, function checks with coverage, the clear order check, release 1.2's bench on the patched copies, the flow through placement, the floorplan check and its bad case, early sign-off |
