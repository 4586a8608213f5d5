# Kagoshima-CSI capture front end

`csi_capture` is the four-port MIPI CSI-2 capture front end of an automotive data recorder, in ASAP7 at a 1.125 GHz core clock. Four camera links arrive from the chip's D-PHY receiver on their own forwarded byte clocks (312.5 MHz, four lanes each). Their packets are decoded with header ECC and payload CRC, buffered in a two-clock SRAM per port, mapped to channel contexts by port, virtual channel and data type, and written as 1 KiB frame tiles into eight 256x128 SRAM banks through a four-by-eight crossbar. Completed tiles leave on a 128-bit stream in the order of their frame-start timestamps. Registers are on AHB-Lite. The block has two modes, `func` and `shift`, full scan and clock gating, and an L-shaped outline around the PHY.

![layout after clock tree synthesis](runs/layout.png)

The figures below come from commit `663358c` and the runs named beside them; runs/ holds each run's record. The design is **not signed off**: the clock trees miss their limits and hold is not met, routing, GDS and a whole `signoff run` are still to come, and the open items are listed below and in `signoff/pending`.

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
| setup at SS after the clock tree | 0 ps | +1.8 ps (flow estimate, not sign-off) | runs/clock-trees.rst |
| hold at SS and FF | 0 ps | -76.4 ps at SS (628 endpoints), -54.1 ps at FF (1,524) | runs/clock-trees.rst |
| clk_core insertion and skew | 350 ps and 80 ps | 390.8 to 627.0 ps and 236.2 ps at SS | runs/clock-trees.rst |
| byte-clock insertion, capture flops and rest of domain | 180 ps and 350 ps | 34.7 to 36.5 ps and 276.6 to 309.3 ps at SS | runs/clock-trees.rst |
| lane skew from extracted parasitics (E2), static IR drop 3%, DRC, LVS, power | | not yet measured: no routed layout | |

## Closed and open

Closed: the specification and interface, the design review table, the reference model, the complete RTL at CONTEXTS = 8, the testbench with its ten runs (each design-review case R1 to R7 and the second review's cases S1 to S3 named in doc/design_review.rst), constraints for both modes, the PHY's black-box view, the flow through placement on the L-shaped floorplan with scan chains and the power grid, the own checks for what `signoff` does not measure, and CI through placement with the early sign-off checks.

Open:
- The clock trees miss the plan: clk_core insertion reaches 627 ps and its skew 236 ps against 350 and 80, and hold repair stops with 628 endpoints short at SS. The record gives the causes (two repair buffers on the clock port net, separate trees below and above 301 clock gates, SRAM clock pins hung on late leaves) and the next steps: the plan's trunk built with `-clk_nets`, SRAMs on ungated leaves, and shorter capture branches.
- Routing, GDS and the whole sign-off run in both modes (E1, E2). Until then no sign-off timing, power, drop, DRC or LVS figure exists, and `signoff run` without `--only` is not expected to pass.
- The buffer-clear proof (`formal/buffer_clear.sby`, both clocks free-running) proves that a pointer is zeroed only while both sides are stopped and that both sides run again (abc pdr), but its data task, that no stale entry is ever delivered, was undecided after two runs of about 55 minutes, so `make formal` fails there. The checker found stale-acknowledge failures in the first handshake, which was changed as the specification now states. The queue-order and tile-ownership proofs pass by k-induction with smtbmc and Yices (their properties compare 64-bit keys, and their only sums are 6- to 8-bit counters); a run with Z3 was not completed.
- Mutant survivors, although the bars are met: the clear handshake's acknowledge-after-zeroing bit, which no port shows (a proof is the right place for it), queue entry 31, which the reader's hold on the 32nd tile may keep empty, and two nodes of the queue's compare tree that the bench's timestamps never reach because they differ only in their low bits. No run yet loses a whole packet to a full buffer, so the lost count of the owed end entry is not exercised.
- The cell count is about 1.5 times the requirements' estimate of 50,000 instances; the specification gives the breakdown.
- The cell count grows from 73,106 to 93,566 in the clock-tree stage, 16,200 of them hold buffers.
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
