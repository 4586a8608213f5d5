# Kagoshima-CSI capture front end

`csi_capture` is the four-port MIPI CSI-2 capture front end of an automotive data recorder, in ASAP7 at a 1.125 GHz core clock. Four camera links arrive from the chip's D-PHY receiver on their own forwarded byte clocks (312.5 MHz, four lanes each). Their packets are decoded with header ECC and payload CRC, buffered in a two-clock SRAM per port, mapped to channel contexts by port, virtual channel and data type, and written as 1 KiB frame tiles into eight 256x128 SRAM banks through a four-by-eight crossbar. Completed tiles leave on a 128-bit stream in the order of their frame-start timestamps. Registers are on AHB-Lite. The block has two modes, `func` and `shift`, full scan and clock gating, and an L-shaped outline around the PHY.

![placed layout](runs/placement.png)

STATUS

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
