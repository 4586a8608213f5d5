# Kagoshima-CSI capture front end

`csi_capture` is the four-port MIPI CSI-2 capture front end of an automotive data recorder, in ASAP7 at a 1.125 GHz core clock. Four camera links arrive from the chip's D-PHY receiver on their own forwarded byte clocks (312.5 MHz, four lanes each). Their packets are decoded with header ECC and payload CRC, buffered in a two-clock SRAM per port, mapped to channel contexts by port, virtual channel and data type, and written as 1 KiB frame tiles into eight 256x128 SRAM banks through a four-by-eight crossbar. Completed tiles leave on a 128-bit stream in the order of their frame-start timestamps. Registers are on AHB-Lite. The block has two modes, `func` and `shift`, full scan and clock gating, and an L-shaped outline around the PHY.

![layout](runs/layout.png)

@LEAD@

The picture is release 1.2's final database, drawn by `flow/scripts/picture.tcl` (`make revision-picture`): macros in green, cells in blue, clock-tree buffers in purple, lane buffers, capture flops and root buffers in orange. runs/clock-tree.png shows the `clk_core` tree of release 1.1, which release 1.2 keeps (`make clock-picture`).

## Release 1.2

Release 1.2 adds the revision field to PARAMS (bits 23:20 read 1; 0 in releases 1.0 and 1.1) as a metal-only change on release 1.1's final database: every cell keeps its master and place, fill included, and two spare cells of cluster corner_right, an inverter and a NAND2, make bit 20 the OR of the read-data bit and PARAMS' select. `rtl/`, `tb/`, the flow and `signoff/csi_capture.toml` are release 1.1's, and the change is a pair of patches in `eco/` that make applies to copies, the ECO stage `eco/revision.tcl` and its configuration `signoff/csi_capture_rev1.toml` (doc/specification.rst, register access; runs/revision-eco.rst).

@ITEMS@

Targets of the requirements, measured on that build (runs/revision-eco.rst, which also compares every figure with release 1.1):

@TARGETS@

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

Closed: the specification and interface, the design review table (R, S and D cases), the reference model, the RTL (frozen at `ccb9663`), the testbench with its ten runs and the clear order check, coverage in CI (`make function`), constraints for both modes and the flow's own constraints with the test controls free (doc/timing.rst), the PHY's black-box view sized from the notch and its pin check, the flow from synthesis to GDS with scan, the timing ECO by threshold-voltage swaps, the final-stage hooks for the L-shaped die, the own checks with `make signoff`, `make own-checks` and `make own-checks-bad` (doc/own_checks.rst), the lane-skew report and the netlist workload, the hand-off views (`make views`, doc/views.rst), the integration notes (doc/integration.rst), the derivative outline at 54% with its shared utilization measure, the 10 ps hold margin at the ports, the planned `test_mode` tree, and the proofs: buffer clear (five tasks), queue order (34 tasks) and tile ownership (35 tasks), all passing by PDR and k-induction with smtbmc and Yices (doc/verification.rst). Release 1.1 (`fe83bed`) and release 1.0 (`3537699`) are signed off. No limit in the locked limits file was found to misstate the requirements.

Open:
- DRC is judged by signoff on 125 of the die's 624 windows of each build. On release 1.1's build a further draw, `--seed 5`, passed as well (55 min 42 s on 3 threads, beside the release run); read by the centre of each window's layout, it and the whole run's draw cover about 188 distinct windows of that build (the release run's draw repeats the whole run's). The first build's draws (the whole run's, `--seed 3` and `--seed 4`, runs/derivative-outline.rst) passed on a layout that differs only in the `test_mode` tree; with them about 245 window positions have been drawn. Release 1.0's three draws covered about 233. The V1 corner rule (V1.S.2) is counted on the whole die by the route stage (0 pairs); the other rules are not known outside the drawn windows.
- One mutant survives signoff's mutants check: the `zeroed` term of the clear handshake's `answered`, which drops a request in the cycle of its zeroing instead of a cycle later. No port shows it, and signoff's mutant runs simulate a flattened netlist in which the handshake has no names, so only the buffer-clear proof and the clear order check (`make clear-order`, which must not be part of signoff's bench) catch it (doc/verification.rst). Runs with Z3 were not completed for the proofs.
- The SRAM macros have typical-only Liberty views and empty layouts, so every timing and power figure through them is an estimate.
- CI took 1,387 s in a fresh clone of `d52e508` with its own `HOME` (7 passed), run beside the second build's synthesis and placement, over its 20-minute aim, because the flow through placement of 77,000 instances takes about 17 minutes on 8 threads; later commits change records, views and documents only. The first build's CI, in a fresh clone of `7627f96`, took 1,215 s.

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
