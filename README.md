# Kagoshima-CSI capture front end

`csi_capture` is the four-port MIPI CSI-2 capture front end of an automotive data recorder, in ASAP7 at a 1.125 GHz core clock. Four camera links arrive from the chip's D-PHY receiver on their own forwarded byte clocks (312.5 MHz, four lanes each). Their packets are decoded with header ECC and payload CRC, buffered in a two-clock SRAM per port, mapped to channel contexts by port, virtual channel and data type, and written as 1 KiB frame tiles into eight 256x128 SRAM banks through a four-by-eight crossbar. Completed tiles leave on a 128-bit stream in the order of their frame-start timestamps. Registers are on AHB-Lite. The block has two modes, `func` and `shift`, full scan and clock gating, and an L-shaped outline around the PHY.

![placed layout](doc/floorplan.png)

The figures below come from commit `ec2e016` and the runs named beside them; runs/ holds each run's record. The design is **not signed off**: the clock trees, routing, GDS and a whole `signoff run` are still to come, and the open items are listed below and in `signoff/pending`.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| core clock | 1.125 GHz (888.9 ps) | clk_core WNS -15.2 ps, TNS -22.0 ps at SS, placed, ideal clocks | runs/outline-placement.rst |
| byte clocks, hclk | 3.2 ns, 2.5 ns | WNS +1,860.9 ps and +943.7 ps at SS, placed | runs/outline-placement.rst |
| sustained workload (E3) | at least 270 words per 1000 core cycles, no overflow | 276.0 words per 1000 cycles, no overflow, no pool drop | `make function`, run test=workload |
| instances | about 50,000 (ceiling 100,000) | 73,746 after synthesis with CONTEXTS = 8 | runs/first-placement.rst |
| starting utilization | 54% | 53.7% of the 44,208 um2 L-shaped core | runs/outline-placement.rst |
| SLVT share | at most 25% of cells | 8.9% after synthesis | runs/first-placement.rst |
| bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 10 of 10 runs, 98.7% lines, 97.9% branches, 27 of 30 and 19 of 20 | `make function` |
| floorplan and scan rules | outline, keep-outs, pin sides, macro orientation and regions, 16 chains | 29 of 29 checks pass | `make check` on runs/outline-placement.rst |
| setup at SS, hold at SS and FF with 5% OCV, clk_core skew 80 ps and insertion 350 ps, byte-clock insertion 180 and 350 ps, lane skew 40 and 80 ps (E2), static IR drop 3% | | not yet measured: no clock tree or routed layout | |

## Closed and open

Closed: the specification and interface, the design review table, the reference model, the complete RTL at CONTEXTS = 8, the testbench with its ten runs (each design-review case R1 to R7 and the second review's cases S1 to S3 named in doc/design_review.rst), constraints for both modes, the PHY's black-box view, the flow through placement on the L-shaped floorplan with scan chains and the power grid, the own checks for what `signoff` does not measure, and CI through placement with the early sign-off checks.

Open:
- Clock trees, routing, GDS and the whole sign-off run in both modes (E1, E2). Until then no timing, power, drop, DRC or LVS figure exists, and `signoff run` without `--only` is not expected to pass.
- Three surviving mutants (clear handshake acknowledge, the 31st queue entry's descriptor, port 1's drop-while-owed rule) still want better tests, although the mutant bars are met.
- The cell count is about 1.5 times the requirements' estimate of 50,000 instances; the specification gives the breakdown.
- The remaining placed clk_core miss is the sorted-queue insert compare (-15.2 ps), expected to close in repair after the tree.
- CI takes about 25 to 30 minutes, over its 20-minute aim, because the flow through global placement of 74,000 instances takes about 19 minutes on 8 threads.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | units, formats, handshakes, clocks, resets, crossings, test |
| [doc/interface.rst](doc/interface.rst) | ports, registers, outcomes where requests meet, resets |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, regions, macros, pins, grid, scan chains |
| [doc/timing.rst](doc/timing.rst) | budgets and constraints by mode |
| [doc/phy_interface.rst](doc/phy_interface.rst) | the PHY's black-box view and pin order |
| [doc/verification.rst](doc/verification.rst) | test plan, runs and the workload figure |
| [doc/own_checks.rst](doc/own_checks.rst) | the project's checks for what sign-off does not measure |
| [doc/design_review.rst](doc/design_review.rst) | review cases and what covers each |
| [runs/](runs/) | the table of runs and a record of each run that decided something |

## Building

The project needs the machine's installed tools: OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, SymbiYosys with Yices and Z3, Python 3 with docutils, and the sign-off command `signoff`, which judges the design and is the project's only sign-off. `build/` holds every result and may be a link to a cache folder.

| Command | Result |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make function` | signoff's lock, design, bench, coverage and mutants checks |
| `make formal` | the SymbiYosys proofs under `formal/` |
| `make synth`, `make floorplan`, `make place` | the flow to a placed database, each stage redone when its inputs' content changes |
| `make check`, `make check-bad` | the floorplan and scan check on the placed design, and its bad case |
| `make early` | signoff's constraint and tap checks on the placed database |
| `make signoff` | the whole sign-off run |
| `bash .ci/run` | what CI runs on every landing |
