# Kagoshima-CSI capture front end

`csi_capture` is the four-port MIPI CSI-2 capture front end of an automotive data recorder, in ASAP7 at a 1.125 GHz core clock. Four camera links arrive from the chip's D-PHY receiver on their own forwarded byte clocks (312.5 MHz, four lanes each). Their packets are decoded with header ECC and payload CRC, buffered in a two-clock SRAM per port, mapped to channel contexts by port, virtual channel and data type, and written as 1 KiB frame tiles into eight 256x128 SRAM banks through a four-by-eight crossbar. Completed tiles leave on a 128-bit stream in the order of their frame-start timestamps. Registers are on AHB-Lite. The block has two modes, `func` and `shift`, full scan and clock gating, and an L-shaped outline around the PHY.

![layout](runs/layout.png)

The figures below come from the runs named beside them, built from commit `6512e6d` (the stages through global routing are unchanged since `6842af8`), and runs/ holds each run's record. The design is **not signed off**. The first full pass has reached a routed GDS of the full design (one router marker left), and the whole `signoff run` has been made on it in both modes and every corner, with the own checks on signoff's extraction (runs/route-to-gds.rst). The recorded run ends `SIGNOFF OPEN csi_capture (not signed off): 24 passed; open: routing, slack, clocks, electrical`, and its main figures are in `runs/signoff.csv` (written by `signoff run --record`): it fails on timing, the clock trees, the slew of the test-control nets and that one marker, each listed below and in `signoff/pending`, with the own clock check failing as well. The picture is the final database, drawn by `flow/scripts/picture.tcl` (`make layout-picture`): macros in green, cells in blue, clock-tree buffers in purple, lane buffers, capture flops and root buffers in orange.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| core clock | 1.125 GHz (888.9 ps) | setup -49.1 ps at SS (98 of 34,984 endpoints), signoff's extraction | runs/route-to-gds.rst |
| hold at SS, TT and FF | 0 ps | -71.4 ps at SS (467 endpoints), -81.3 ps at TT (1,329), -85.6 ps at FF (3,269), in both modes; no hold ECO yet | runs/route-to-gds.rst |
| clk_core insertion and skew | 350 ps and 80 ps | 580.2 ps and 129.5 ps at SS, 391.0 ps and 108.1 ps at FF (own check, signoff's extraction) | runs/route-to-gds.rst |
| byte-clock insertion, capture flops and rest of domain | 180 ps and 350 ps | 47.7 to 51.7 ps and 267.5 to 315.0 ps at SS (own check, signoff's extraction) | runs/route-to-gds.rst |
| clock-pin slew and port skew (signoff) | 60 ps, 44.4 ps | 138.5 ps at TT on 487 of 16,737 register clock pins; clk_core port skew 46.5 ps at SS (3 of 230 port registers) | runs/route-to-gds.rst |
| sustained workload (E3) | at least 270 words per 1000 core cycles, no overflow | 276.0 words per 1000 cycles, no overflow, no pool drop | `make function`, run test=workload |
| instances | about 50,000 (ceiling 100,000) | 76,784 after synthesis; 108,475 standard cells without taps and fill in the final database, of which about 21,000 hold buffers and 8,088 balance buffers | runs/clock-rework.rst, runs/route-to-gds.rst |
| starting utilization | 54% | 54.9% of the 44,208 um2 L-shaped core | runs/clock-rework.rst |
| final utilization | | 62.5% (cells and taps 15,441 um2, macros 12,172 um2) | runs/route-to-gds.rst |
| global-route overflow, router markers | 0 | 0 overflow; 1 M2 spacing marker at bank 6 after 8 detailed-route iterations | runs/first-route.rst, runs/route-to-gds.rst |
| power | | 54.63 mW at TT (31.97 in the SRAMs, 13.65 in the clock network, 1.70 leakage) | runs/route-to-gds.rst |
| static IR drop | 3% a rail | 2.94% (20.6 mV) at the stated feed points, signoff limit ir_drop_pct = 3 | runs/route-to-gds.rst |
| DRC, LVS, antenna | clean | DRC clean on the 125 of 624 windows that signoff draws; LVS of metal and vias to the cells' pins clean; ASAP7 has no antenna rules | runs/route-to-gds.rst |
| electrical (signoff) | 0.32 ns slew, port buffers | test_mode's nets up to 5.67 ns at SS (318 pins), scan_en's first level 0.55 ns; 4 scan outputs without a port buffer | runs/route-to-gds.rst |
| logic (signoff) | equivalence, RTL, gate simulation, crossings, structure | every one passes on the final netlist | runs/route-to-gds.rst |
| SLVT share | at most 25% of cells | 3.7% (4,047 of 108,475 cells) | runs/route-to-gds.rst |
| bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 10 of 10 runs in 21.4 s, 98.9% lines, 98.4% branches, 29 of 30 and 20 of 20 | `signoff run signoff/csi_capture.toml --only lock,design,bench,coverage,mutants` on 2026-12-26 (doc/verification.rst) |
| floorplan and scan rules | outline, keep-outs, pin sides, macro orientation and regions, 16 chains | every check passes | `make check`, CI on `1b7448b` |
| lane skew (E2) | 40 ps a lane, 80 ps a port, from extracted parasitics | at most 6.9 ps a lane and 11.0 ps a port at SS, 7.1 and 11.5 ps at FF, from signoff's extraction | runs/route-to-gds.rst |
| scan chains | 16 chains flushed | 16 chains, 16,737 flops, every pattern returned, on the final database | runs/route-to-gds.rst |

## RTL freeze and outline

The RTL is frozen as of commit `ccb9663`; after freeze an RTL change needs a reason from a report, a review or a failing test. The outline that the measured synthesized area gives at 54% starting utilization is fixed at a bounding box of 254.016 x 237.6 um with a notch of 127.008 x 118.8 um at the lower left, an L-shaped core of 44,208 um2 (1.08 um inside the die edge) and a starting utilization of 54.9% (doc/specification.rst, RTL freeze and outline).

## Closed and open

Closed: the specification and interface, the design review table, the reference model, the RTL (frozen at `ccb9663`), the testbench with its ten runs, coverage in CI (`make function`), constraints for both modes, the PHY's black-box view, the flow from synthesis to GDS with scan, the power grid and reworked clock trees, the final-stage hooks for the L-shaped die, the own checks with `make signoff`, `make own-checks` and `make own-checks-bad` (each spoilt input seen to fail, doc/own_checks.rst), the outline for the limits, a routed GDS of the full design with the whole `signoff run` in both modes and every own check run on it (runs/route-to-gds.rst), the buffer-clear proof, whose five tasks pass (handshake and control by PDR, the data property in two k-induction tasks resting on the proved facts of the clear, and its reach covers; `sby -f -j 4 buffer_clear.sby` on 2026-12-26, 7 min 8 s, doc/verification.rst), and CI, which passed end to end in a fresh clone on `1b7448b` (6 passed, 0 failed). In that run every logic check, placement, macros, the grid, power, static drop, DRC on the drawn windows, LVS, corners, parasitics and the constraint checks pass.

Open:
- Hold is not met: -71.4 ps at SS, -81.3 ps at TT and -85.6 ps at FF (3,269 endpoints at FF), in both modes. The clock-tree stage caps its hold buffers at 10% of the instances and global routing repairs setup only; the hold ECO on the routed database is not written yet. Setup misses by 49.1 ps at SS on 98 endpoints (the crossbar's hold registers to bank 0's write data).
- The clk_core tree misses its limits: 580.2 ps of insertion and 129.5 ps of skew at SS, 391.0 and 108.1 ps at FF, against 350 and 80 (own check on signoff's extraction). Each tree level costs 55 to 95 ps at SS with its wire, so the plan's six levels and a gate do not fit in 350 ps; the plan's wide trunk on M6 and M7 is not built. Signoff also finds 487 register clock pins over its 60 ps clock slew at TT (138.5 ps at worst) and a clk_core port skew of 46.5 ps against 44.4 ps.
- The flow SDC holds `test_mode` and `scan_en` by case analysis, so repair sees them as constants and never buffers them: `test_mode` reaches the 146 clock gates' SE pins and an inverter with about 150 loads with up to 5.67 ns of slew at SS against 0.32 ns, and the `scan_en` tree's first level reads 0.55 ns. Four scan outputs (`scan_out[8]`, `[9]`, `[10]`, `[13]`) leave from chain flops without a port buffer. Both need the flow SDC to leave the test controls free and a placement rerun, or an ECO.
- One M2 spacing marker stays after detailed routing, between `net8630` and bank 6's SRAM; detailed routing took 3 h 28 min on 14 threads, most of it in the first three iterations, which reroute every net.
- The cell count (108,475 without taps and fill) is over the requirements' ceiling of 100,000; hold and balance buffers are about 29,000 of them.
- The queue-order and tile-ownership proofs pass by k-induction with smtbmc and Yices (all 34 and 35 tasks, `sby -f` on 2026-12-26, 20 min with 2 threads and 11 min with 3). Runs with Z3 were not completed, for these and for the buffer clear's order task, which Z3 had not decided after 40 minutes.
- One mutant survives in the run of 2026-12-26 above: the `zeroed` term of the clear handshake's `answered`, which drops a request in the cycle of its zeroing instead of a cycle later. No port shows it, so the bench cannot kill it, and the buffer-clear proof's handshake task fails on it (doc/verification.rst). The queue fills of the backpressure run kill the mutants in queue entry 31 and in the compare tree, and the overflow run counts the packets lost while an end entry is owed.
- The spoilt inputs of the own checks were last run on the clock-tree database, not on the final one.
- DRC ran on the 125 of 624 windows that signoff draws by default, not on the whole die.
- CI takes about 23 to 27 minutes, over its 20-minute aim, because the flow through placement of 77,000 instances takes about 19 minutes on 8 threads.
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
| `make layout-picture` | runs/layout.png from the final database |
| `bash .ci/run` | what CI runs on every landing: docs, function checks with coverage, the flow through placement, the floorplan check and its bad case, early sign-off |
