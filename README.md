# Kagoshima-CSI capture front end

`csi_capture` is the four-port MIPI CSI-2 capture front end of an automotive data recorder, in ASAP7 at a 1.125 GHz core clock. Four camera links arrive from the chip's D-PHY receiver on their own forwarded byte clocks (312.5 MHz, four lanes each). Their packets are decoded with header ECC and payload CRC, buffered in a two-clock SRAM per port, mapped to channel contexts by port, virtual channel and data type, and written as 1 KiB frame tiles into eight 256x128 SRAM banks through a four-by-eight crossbar. Completed tiles leave on a 128-bit stream in the order of their frame-start timestamps. Registers are on AHB-Lite. The block has two modes, `func` and `shift`, full scan and clock gating, and an L-shaped outline around the PHY.

![layout](runs/layout.png)

The figures below come from the runs named beside them, built from commit `6842af8` (the flow through global routing; `1b7448b` adds only the picture target), and runs/ holds each run's record. The design is **not signed off**. The first full pass stands at detailed routing, which converges slowly (37,739 violations after its first iteration and 5,684 after its second, two hours in) and was stopped with the session, so no GDS exists and no whole `signoff run` has been made. The clock trees miss their limits and hold is not met. Every open item is listed below and in `signoff/pending`. The picture is the global-routed database, drawn by `flow/scripts/picture.tcl` (`make layout-picture` draws the final database once it exists): macros in green, cells in blue, clock-tree buffers in purple, lane buffers, capture flops and root buffers in orange.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| core clock | 1.125 GHz (888.9 ps) | setup -44.3 ps at SS (143 endpoints), +196.8 ps at FF, global-route estimate | runs/first-route.rst |
| hold at SS and FF | 0 ps | -79.0 ps at SS (590 endpoints), -90.5 ps at FF (3,775), global-route estimate, hold repair left for an ECO | runs/first-route.rst |
| clk_core insertion and skew | 350 ps and 80 ps | 419.7 to 629.9 ps and 210.2 ps at SS, global-route estimate | runs/first-route.rst |
| byte-clock insertion, capture flops and rest of domain | 180 ps and 350 ps | 49.8 to 57.2 ps and 285.6 to 370.3 ps at SS (rx_byteclk3 over), own check with the placement estimate on the global-routed database | runs/first-route.rst |
| sustained workload (E3) | at least 270 words per 1000 core cycles, no overflow | 276.0 words per 1000 cycles, no overflow, no pool drop | `make function`, run test=workload |
| instances | about 50,000 (ceiling 100,000) | 76,784 after synthesis; 108,475 cells without taps after the clock trees and global route, of which 21,053 hold buffers and 8,088 balance buffers | runs/clock-rework.rst, runs/first-route.rst |
| starting utilization | 54% | 54.9% of the 44,208 um2 L-shaped core | runs/clock-rework.rst |
| utilization after global route | | 61.9% | runs/first-route.rst |
| global-route overflow | 0 | 0, 25.2% of tracks used | runs/first-route.rst |
| SLVT share | at most 25% of cells | 3.7% (4,047 of 108,475 cells), `scripts/check_slvt.py` on the global-routed database | runs/first-route.rst |
| bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 10 of 10 runs, 98.7% lines, 97.9% branches, 27 of 30 and 19 of 20 (CI on `1b7448b` passed `make function`) | `make function` |
| floorplan and scan rules | outline, keep-outs, pin sides, macro orientation and regions, 16 chains | every check passes | `make check`, CI on `1b7448b` |
| lane skew (E2) | 40 ps a lane, 80 ps a port, from extracted parasitics | 7.5 ps and 12.9 ps at worst with the placement estimate; not yet from extracted parasitics | runs/first-route.rst |
| scan chains | 16 chains flushed | 16 chains, 16,737 flops, every pattern returned | runs/first-route.rst |
| static IR drop 3%, DRC, LVS, power | | not measured: no routed layout | |

## RTL freeze and outline

The RTL is frozen as of commit `ccb9663`; after freeze an RTL change needs a reason from a report, a review or a failing test. The outline that the measured synthesized area gives at 54% starting utilization is fixed at a bounding box of 254.016 x 237.6 um with a notch of 127.008 x 118.8 um at the lower left, an L-shaped core of 44,208 um2 (1.08 um inside the die edge) and a starting utilization of 54.9% (doc/specification.rst, RTL freeze and outline).

## Closed and open

Closed: the specification and interface, the design review table, the reference model, the RTL (frozen at `ccb9663`), the testbench with its ten runs, coverage in CI (`make function`), constraints for both modes, the PHY's black-box view, the flow from synthesis through global routing with scan, the power grid and reworked clock trees, the final-stage hooks for the L-shaped die, the own checks with `make signoff`, `make own-checks` and `make own-checks-bad` (each spoilt input seen to fail, doc/own_checks.rst), the outline for the limits, and CI, which passed end to end in a fresh clone on `1b7448b` (6 passed, 0 failed; 62 minutes while the route ran beside it at higher priority).

Open:
- Detailed routing of the first route converges slowly (37,739 violations after the first iteration, 5,684 after the second, 63 minutes for that one on 14 threads) and was stopped with the session in its third iteration. Until it ends there is no GDS, no whole `signoff run` in either mode, no extracted timing, power, drop, DRC or LVS figure, and the own checks have not run on a routed database (E1, E2). The suspected causes, clock nets held to M5 and above and crowded balance chains, are in runs/first-route.rst and not yet confirmed.
- The clk_core tree misses its limits: about 630 ps of insertion and 210 ps of skew at SS against 350 and 80. Each tree level costs 55 to 95 ps at SS with its wire, so the plan's six levels and a gate do not fit in 350 ps. The plan's wide trunk on M6 and M7 is not built. The balance chains cost 8,088 buffers and still leave 180 ps. The own clock check reads 728.8 ps of insertion with the placement estimate, and 370.3 ps from `rx_byteclk3` to the rest of its domain against 350.
- Hold: 21,053 hold buffers from the clock-tree stage, and misses of about 80 to 90 ps at SS and FF remain at global route, left for an ECO on the routed database that is not written yet.
- The cell count after the clock trees (108,475 without taps) is over the requirements' ceiling of 100,000; hold and balance buffers are 29,141 of them.
- The buffer-clear proof (`formal/buffer_clear.sby`) proves the handshake and that both sides run again, but its data task, that no stale entry is ever delivered, was undecided, so `make formal` fails there. The queue-order and tile-ownership proofs pass by k-induction with smtbmc and Yices; a run with Z3 was not completed.
- Mutant survivors, although the bars are met: the clear handshake's acknowledge-after-zeroing bit, which no port shows, queue entry 31, and two nodes of the queue's compare tree that the bench's timestamps never reach. The lost count of an owed end entry is not exercised.
- CI takes about 27 minutes on an idle machine, over its 20-minute aim, because the flow through placement of 77,000 instances takes about 19 minutes on 8 threads.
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
