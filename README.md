# Kagoshima-CSI capture front end

`csi_capture` is the four-port MIPI CSI-2 capture front end of an automotive data recorder, in ASAP7 at a 1.125 GHz core clock. Four camera links arrive from the chip's D-PHY receiver on their own forwarded byte clocks (312.5 MHz, four lanes each). Their packets are decoded with header ECC and payload CRC, buffered in a two-clock SRAM per port, mapped to channel contexts by port, virtual channel and data type, and written as 1 KiB frame tiles into eight 256x128 SRAM banks through a four-by-eight crossbar. Completed tiles leave on a 128-bit stream in the order of their frame-start timestamps. Registers are on AHB-Lite. The block has two modes, `func` and `shift`, full scan and clock gating, and an L-shaped outline around the PHY.

![layout](runs/layout-1.6.png)

**Release 1.6 (port hold) is signed off** and is the current hand-off. It is release 1.5's RTL (freeze `ce10a03`, PARAMS revision 3) in a new layout whose hold repairs keep 20 ps more on the paths from input ports than on the rest, where release 1.5 kept 10 ps and missed the project's 10 ps port hold margin at 9.2 ps (doc/timing.rst, hold at the ports; runs/port-hold.rst). A clean checkout of `af5b1ea`, `build/` linked to an empty folder, ran `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12` as one command from 21:48 UTC on 2026-12-31; it was fast-forwarded to `0028a38` during detailed routing, a commit that adds a phase to the bench's `overflow` run and changes no flow input. Its whole sign-off run ended `SIGNOFF PASS csi_capture: 29 passed; not applicable: frozen, antenna, levels, faults, record`. Every own check passed on the extraction of the make's partial run, which differs from the whole run's only in the SPEF date line, run beside the whole run (`port_hold` worst +19.7 ps at FF); the make's own pass of the same checks, one after another after the whole run, then passed every one, and the make ended `make signoff passed` at 03:48 UTC on 2027-01-01 (6 h 0 min 43 s). `signoff run --release` on the same build, run afterwards from a checkout of `6f70797` with `build/` linked to the build's folder, ended `SIGNOFF PASS csi_capture: 30 passed; not applicable: frozen, antenna, levels, faults` (1 h 47 min 13 s, its `record` check passing 17 of 17 items), and `make own-checks-bad` there saw every spoilt input fail its check (runs/port-hold.rst). The figures below and runs/layout-1.6.png come from that build; the views and runs/signoff.csv are its `make views` and `--record`, committed as `ede2aa8` (local tag `release-1.6`), the release commit; later commits change documents, run records, the lane-skew report written by that make's own checks, the `make lint` target and two analysis scripts (`scripts/cone_cells.py`, `scripts/drc_window_centres.py`), none of which the flow or signoff reads.

**Release 1.5 (port defects) was built and not signed off**: its `make signoff` failed, the own check `port_hold` reading 9.2 ps of hold at FF against the project's 10 ps margin. It mends four defects at the ports of release 1.4: the burst after a one-cycle burst with an alignment error was lost, a context's tiles could leave out of order across a CTX_CFG write, the output idled for a read round trip at every tile, and a descriptor that met a read return stopped the reader, so a short tile behind a full one left the output idle (doc/release_notes.rst, runs/port-defects.rst). PARAMS reads revision 3. The RTL freeze is `ce10a03`; the release is commit `f40ba62` (local tag `release-1.5`), which adds two flow changes to the freeze's layout: the port unpackers' words gated from 8 registers, and leaf clock gates split above 24 fF of estimated load. A clean checkout of `f40ba62`, `build/` linked to an empty folder, ran `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12` as one command from 04:30 UTC on 2026-12-31. Its whole sign-off run ended `SIGNOFF FAIL csi_capture (not signed off): 27 passed; failed: clocks, goals`, each only because signoff/pending still held the earlier build's row with nothing failing under it any more; the rows were removed (`cc86d50`), and `signoff run --release` on the same build then ended `SIGNOFF PASS csi_capture: 30 passed; not applicable: frozen, antenna, levels, faults`. Every own check passed but one: `port_hold` reads 9.2 ps of hold at FF from `ts_value[33]` against the project's 10 ps margin (`ts_value[25]` and `[51]` 9.8 ps), so `make signoff` ended `make signoff failed: signoff port_hold`. Its figures (section Release 1.5) and runs/layout-1.5.png (drawn by `flow/scripts/picture.tcl`) come from that build; later commits change documents, records, views from its `make views`, the pending list and one spoilt input's expected line.

**Release 1.4 (power recovery, commit `194248a`) was built and not signed off** (runs/power-recovery.rst): the workload's power at TT was 45.80 mW against the 47.0 mW goal, `signoff run --record` on its build passed, and the own check `port_hold` failed with 7.2 ps at FF on `scan_in[4]`. Release 1.5 keeps its power measures and adds a flow change for that path (doc/timing.rst, hold at the ports).

**Release 1.3 is signed off** and was the hand-off before release 1.6. It adds the revision field to PARAMS (bits 23:20 read 1) in metal only on release 1.1's layout, routing only the eight nets that the change needs, and it replaces release 1.2, which made the same change with a whole-die route. Release 1.3 is commit `9823926` (local tag `release-1.3`); its figures come from the build of run confined-eco (runs/confined-eco.rst), a clean checkout at `9823926`; later commits add records, views, documents, and scripts and make targets that read the changed wiring (`scripts/revision_windows.py`, `scripts/revision_neighbours.py`), none of which the build or sign-off runs. In that checkout `make signoff SIGNOFF_JOBS=7 REV_SIGNOFF_ARGS=--record` signed off the base (`SIGNOFF PASS csi_capture: 30 passed; not applicable: frozen, antenna, levels, faults`, every database byte for byte release 1.1's, every own check passing), and after its ECO half was stopped for a slew 10.7 ps under the limit, a new ECO route and `make signoff-revision SIGNOFF_JOBS=7 REV_SIGNOFF_ARGS=--record` signed off the ECO (`SIGNOFF PASS csi_capture-rev1: 30 passed; not applicable: antenna, levels, faults, record`, every own check passing, `revision_timing` among them). `signoff run signoff/csi_capture_rev1.toml --release` on that build ended `SIGNOFF PASS csi_capture-rev1: 31 passed; not applicable: antenna, levels, faults` (1 h 14 min 39 s, its `record` check passing 17 of 17 items).

Release 1.2 is commit `31c6323` (tag `release-1.2`), release 1.1 commit `fe83bed` (tag `release-1.1`) and release 1.0 commit `3537699` (tag `release-1.0`); how to rebuild each is below. Release 1.3 is rebuilt by `git checkout 9823926`, `build/` linked to an empty folder, and `make signoff SIGNOFF_JOBS=7 REV_SIGNOFF_ARGS=--record`, which builds release 1.1's base and the ECO and signs off both; release 1.4 by `git checkout 194248a` and `make signoff SIGNOFF_ARGS=--record`.

The picture at the top is release 1.6's final database (runs/layout-1.6.png, drawn by `flow/scripts/picture.tcl`); runs/layout-1.5.png is release 1.5's. runs/layout.png is release 1.3's, drawn by `flow/scripts/picture.tcl` (`make revision-picture` at `9823926`): macros in green, cells in blue, clock-tree buffers in purple, lane buffers, capture flops and root buffers in orange. It equals release 1.1's picture byte for byte, since it draws cells and macros, which the ECO keeps. runs/revision-wiring.png draws the wiring that release 1.3 adds (M2 blue, M3 green, M4 orange) and takes off (grey), with the six cells that it connects (`make revision-wiring` at `9823926`). runs/clock-tree.png shows the `clk_core` tree of release 1.1, which release 1.3 keeps (`make clock-picture`).


## Release 1.6

Targets of the requirements on the clean build of `af5b1ea` (sign-off's report of that `make signoff`, and the own checks run beside it on the same extraction):

| Target (requirements) | Limit | Release 1.6 | Release 1.5 |
|---|---|---|---|
| core clock, setup with 5% OCV | 888.9 ps, 3% setup uncertainty | +5.3 ps at SS, +144.9 ps at TT, +207.6 ps at FF in `func`; `shift` +290.0 ps or more | +5.6, +143.8, +206.9 ps |
| hold | 0 ps with 10 ps hold uncertainty | +34.0 ps at SS, +20.4 ps at TT, +5.5 ps at FF, both modes | +33.6, +18.6, +5.1 ps |
| hold from input ports (the project's margin) | 10 ps at every corner | +34.2 ps at SS, +26.3 ps at TT, +19.7 ps at FF (`scan_in[5]`), both modes: `port_hold` passes | +35.3, +26.7, **+9.2** ps |
| clk_core insertion and skew | 350 ps and 80 ps | 311.2 and 63.4 ps at SS, 232.0 and 62.3 ps at FF; byte clocks at most 49.6 ps to the capture flops and 277.0 ps to the rest at SS | 310.1 and 63.3 ps at SS |
| lane skew (E2) | 40 ps a lane, 80 ps a port | 5.0 ps and 8.5 ps | 5.0 and 8.5 ps |
| electrical (signoff) | 0.32 ns slew, port buffers | met: worst 0.3196 ns at SS (`_105937_/A`), 0.284 ns at FF | 0.3164 ns |
| clock-pin slew and port skew (signoff) | 60 ps, 44.4 ps | 51.3 ps at TT (`u_output.u_fifo.slot[16]`); port skew passes | 53.4 ps |
| sustained workload (E3) | 270 words per 1000 core cycles | 276 in sign-off's bench, 276.0 on the final netlist (`netlist_workload`) | 276.0 |
| starting and final utilization | 54% of the L (band 53.5 to 54.5%) | 54.45% and 57.58% | 54.45% and 57.57% |
| die area (locked band) | 61,200 to 61,500 um2 | 61,369 um2 | 61,369 um2 |
| cells | | 76,923 synthesized; 2,522 of 88,657 SLVT (2.8%) | 2,626 of 88,588 (3.0%) |
| power (project goal) | 47.0 mW at TT on the workload | 46.740 mW | 46.876 mW |
| static IR drop | 3% a rail | 1.77% on VDD, 1.72% on VSS | 1.77%, 1.73% |
| DRC, LVS, antenna | clean | DRC clean on the whole run's 125 windows; 0 route violations; LVS of metal and vias to the cells' pins clean; ASAP7 has no antenna rules | the same |
| logic, bench, coverage, mutants | equivalence, RTL, gate simulation, crossings, structure; 90% lines and branches | every one passes: bench 20 of 20 with the new `overflow` phase, 98.99% lines, 98.46% branches, 29 of 30 and 19 of 20 mutants | the same figures without that phase |

Own checks, on the extraction of the make's partial run: `phy_pins` (in `make views`), `x_after_reset`, `scan_shift` (16 chains, 17,368 flops), `clock_tree`, `lane_skew`, `lane_skew_report`, `port_hold`, `netlist_workload`, `revision` (PARAMS 00342008, revision 3), `slvt_share` and `utilization` pass.

## Release 1.5

Targets of the requirements on the clean build of `f40ba62` (sign-off's report and the own checks' logs of that `make signoff`, and its release run):

| Target (requirements) | Limit | Release 1.5 | Release 1.3 |
|---|---|---|---|
| core clock, setup with 5% OCV | 888.9 ps, 3% setup uncertainty | +5.6 ps at SS, +143.8 ps at TT, +206.9 ps at FF in `func`; `shift` +296.9 ps or more | +5.1, +133.6, +199.8 ps |
| hold | 0 ps with 10 ps hold uncertainty | +33.6 ps at SS, +18.6 ps at TT, +5.1 ps at FF, both modes | +20.6, +17.4, +5.0 ps |
| hold from input ports (the project's margin) | 10 ps at every corner | +35.3 ps at SS, +26.7 ps at TT, **+9.2 ps at FF** (`ts_value[33]`): `port_hold` fails | +20.6, +19.1, +16.5 ps |
| clk_core insertion and skew | 350 ps and 80 ps | 310.1 and 63.3 ps at SS, 230.9 and 62.1 ps at FF; byte clocks at most 49.6 ps to the capture flops and 277.7 ps to the rest at SS | 305.8 and 56.3 ps at SS |
| lane skew (E2) | 40 ps a lane, 80 ps a port | 5.0 ps and 8.5 ps | 6.4 and 10.1 ps |
| electrical (signoff) | 0.32 ns slew, port buffers | met: worst 0.3164 ns at SS (`place10481/A`), 0.2818 ns at FF | 0.2886 ns |
| clock-pin slew and port skew (signoff) | 60 ps, 44.4 ps | 53.4 ps at TT (`u_output.u_fifo.slot[16]`); port skew passes | 46.3 ps |
| sustained workload (E3) | 270 words per 1000 core cycles | 276 in sign-off's bench, 276.0 on the final netlist (`netlist_workload`) | 276.0 |
| starting and final utilization | 54% of the L (band 53.5 to 54.5%) | 54.45% and 57.57% | 53.99% and 57.12% |
| die area (locked band) | 61,200 to 61,500 um2 | 61,369 um2 | 61,369 um2 |
| cells | | 76,911 synthesized; 70,522 placed, buffers and ties aside; 2,626 of 88,588 SLVT (3.0%) | 87,131 placed |
| power (project goal) | 47.0 mW at TT on the workload | 46.876 mW | 51.18 mW |
| static IR drop | 3% a rail | 1.77% on VDD, 1.73% on VSS | 1.81% |
| DRC, LVS, antenna | clean | DRC clean on the windows of the whole run's and the release run's draws; 0 route violations; LVS of metal and vias to the cells' pins clean; ASAP7 has no antenna rules | clean on 125 windows |
| logic, bench, coverage, mutants | equivalence, RTL, gate simulation, crossings, structure; 90% lines and branches | every one passes: bench 20 of 20, 98.99% lines, 98.46% branches, 29 of 30 and 19 of 20 mutants | the same on release 1.3's RTL |

Own checks of that `make signoff`: `phy_pins`, `x_after_reset`, `scan_shift` (16 chains, 17,368 flops), `clock_tree`, `lane_skew`, `lane_skew_report`, `netlist_workload`, `revision` (PARAMS 00342008, revision 3), `slvt_share` and `utilization` pass; `port_hold` fails as above. `make own-checks-bad` on that build: every spoilt input made its check fail; the revision check's expected line still named revision 2 and was corrected (`c018f6c`), and `make own-checks-bad OWN_CHECKS=revision` on the same build then ended `every own check failed its spoilt input as expected`.

## Release 1.3

Release 1.3 makes bit 20 of the read data `NAND2(INV(access_rdata[20]), INV(INV(select_n)))`, the OR of the read-data bit and PARAMS' select, from four spare cells found by query: the inverter `spare_corner_right_5` and the NAND2 `spare_corner_right_0` of cluster corner_right, and the inverters `spare_upper_right_5` and `spare_upper_right_4` of cluster upper_right, 44.4 um from the select flop, which buffer the select. Every cell keeps its master and place. Eight nets change; they are routed alone on M2 to M4 in a scratch session with every other net held as special wiring and spliced back (`eco/revision_stage.py`), so that only M1 to M4 and V1 to V3 change. `rtl/`, `tb/`, the flow and `signoff/csi_capture.toml` are release 1.1's; the change is the patches in `eco/`, the ECO stage and its configuration `signoff/csi_capture_rev1.toml` (doc/specification.rst, register access; doc/release_notes.rst).

| Item | State |
|---|---|
| commit | `9823926` (2026-12-28); the build is a clean checkout at `9823926` (runs/confined-eco.rst) |
| base | every database byte for byte release 1.1's; the checkout's own rebuild reached global route byte for byte and was killed for memory in detailed route, and its build folder is then a copy of release 1.2's clean build (byte for byte release 1.1's), which `make final` found up to date; base sign-off `SIGNOFF PASS csi_capture: 30 passed`, `record` passing against release 1.1's rows |
| the edit | eight nets: `access_rdata[20]` 67.05 um, `_012347_` (select_n, base wires kept, branch added) 79.71 um, `revision_rdata` 67.45 um, `revision_select_n` 170.48 um (126.8 um on M4), the two short nets and the two tie nets, which lose only their stubs |
| ECO route | scratch sessions on 8 threads: attempt 1 met a short at `spare_corner_right_1/Y`, attempt 2 with `spare_corner_right_0` routed in three rounds of the router's check on the spliced database (5, 1, 0 markers on changed nets); 0 V1 pairs under 23 nm on the whole die; `make revision` 47 min 38 s |
| frozen | base layers, ports, pins, pin order, outline, clock-tree cells and V4 to M9 unchanged; 0 cells added, removed, moved or resized; 8 nets rerouted |
| masks | M1, V1, M2, V2, M3, V3, M4 (release 1.2: thirteen, M1 to M7 and V1 to V6) |
| ECO sign-off | `SIGNOFF PASS csi_capture-rev1: 30 passed`; `equiv`, `rtl`, `bench`, `gatesim`, `coverage` and `mutants` on the patched copies; `rebuilt` 8 of 8, the LEF equal to release 1.1's; release run `SIGNOFF PASS csi_capture-rev1: 31 passed` |
| signoff/pending | empty |
| views | `views/csi_capture_rev1/`, rebuilt by the ECO's `make views`; LEF and `views/phy/` equal to release 1.1's |

Targets of the requirements, measured on that build (runs/confined-eco.rst compares every figure):

| Target (requirements) | Limit | Release 1.3 | Release 1.2 | Release 1.1 |
|---|---|---|---|---|
| core clock, setup with 5% OCV | 888.9 ps, 3% setup uncertainty | +5.1 ps at SS, +133.6 ps at TT, +199.8 ps at FF in `func`; `shift` +461.7 ps or more | +5.1, +133.6, +199.8 ps | +5.1, +133.9, +199.8 ps |
| hold | 0 ps with 10 ps hold uncertainty | +20.6 ps at SS, +17.4 ps at TT, +5.0 ps at FF, both modes | +18.9, +17.4, +4.7 ps | +18.9, +17.4, +5.0 ps |
| paths through the spares | setup and hold at every corner | setup +107.3 ps at SS on the read-data path, hold at least +118.9 ps at FF, in both modes (`revision_timing`) | +82.3 ps, +118.9 ps | (none) |
| slew of every changed net | 20 ps under 0.32 ns | at most 287.6 ps (`revision_select_n` at SS), 32.4 ps under | 319.9 ps | (none) |
| hold from input ports (the project's margin) | 10 ps at every corner | +20.6 ps at SS, +19.1 ps at TT, +16.5 ps at FF | +18.9, +19.0, +16.5 ps | +18.9, +19.3, +16.5 ps |
| clk_core insertion and skew | 350 ps and 80 ps | 305.8 and 56.3 ps at SS, 229.3 and 57.8 ps at FF; byte clocks at most 51.7 ps to the capture flops and 296.3 ps to the rest at SS | the same; byte clocks 52.1 and 297.1 ps | equal to release 1.3's |
| lane skew (E2) | 40 ps a lane, 80 ps a port | 6.4 ps and 10.1 ps | 7.2 and 10.9 ps | 6.4 and 10.1 ps |
| electrical (signoff) | 0.32 ns slew, port buffers | met: worst 0.2886 ns at SS (`place11434/A`) and 0.2843 ns at FF | 0.3199 ns | 0.2886 ns |
| clock-pin slew and port skew (signoff) | 60 ps, 44.4 ps | 46.3 ps at TT; port skew passes | 47.4 ps | 46.3 ps |
| sustained workload (E3) | 270 words per 1000 core cycles | 276.0 on the patched RTL and on the ECO's netlist with the revised bench | 276.0 | 276.0 |
| starting and final utilization | 54% of the L | 53.99% and 57.12% | the same | the same |
| die area (locked band) | 61,200 to 61,500 um2 | 61,369 um2 | 61,369 um2 | 61,369 um2 |
| cells | | 87,131 placed; 0 added, removed, moved or resized | the same | 87,131 |
| power | | 51.18 mW at TT, 10.42 mW in the clock network (SRAMs through typical views) | the same | the same |
| static IR drop | 3% a rail | 1.81% | 1.81% | 1.81% |
| DRC, LVS, antenna | clean | DRC clean on the whole run's 125 windows and three more draws, which hold 531 of the 539 shapes that the change adds or takes off; 0 V1 pairs under 23 nm on the whole die; LVS of metal and vias to the cells' pins clean; ASAP7 has no antenna rules | clean on 125 windows | clean on 125 windows and a second draw |
| logic, bench, coverage, mutants | equivalence, RTL, gate simulation, crossings, structure; 90% lines and branches | every one passes on the patched copies: 98.9% lines, 98.4% branches, 29 of 30 and 20 of 20 mutants | the same | the same on release 1.1's RTL |

Outside the new paths, release 1.3's figures equal release 1.1's except beside the new wiring: hold at FF, the byte clocks, lane skew, clock-pin slew and drop are equal, and the setup and hold of some register and port paths moved by up to 5.5 ps, all of them named with their cause in runs/confined-eco.rst (before and after).

## Release 1.2

Release 1.2 (commit `31c6323`, tag `release-1.2`, runs/revision-eco.rst) made the same change with a detailed route of the whole die, which rerouted 145 nets and changed the masks of M1 to M7 and V1 to V6; its select net read 0.3199 ns of slew at SS. Release 1.3 replaces it; its ECO stage (`eco/revision.tcl` with a whole-die route) and configuration are not on main. To rebuild it: `git clone` this repository, `git checkout 31c6323` (or the tag), link `build/` to an empty folder and run `make signoff SIGNOFF_JOBS=7 REV_SIGNOFF_ARGS=--record`, which builds release 1.1's base, that commit's ECO stage, and signs off both.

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

The RTL of release 1.5 is frozen as of commit `ce10a03`, whose message names its changes (doc/specification.rst, RTL freeze and outline); after freeze an RTL change needs a reason from a report, a review or a failing test. Release 1.1's outline, which every later release keeps, is derived in doc/specification.rst from the cell area that the floorplan check and the utilization own check both measure (`scripts/core_utilization.py`, tap cells counted): 255.96 x 239.76 um with a 127.98 x 119.88 um notch and a 44,961 um2 core. With the outline fixed, both checks hold the requirements' starting utilization of 54% as 53.5 to 54.5%; release 1.6's floorplan database reads 54.45%. The locked limits hold the bounding box to 61,200 to 61,500 um2.

## Closed and open

Closed: the specification and interface (with the camera ports' clock-stop bound, reserved bits, reset times and wait states), the design review table, the reference model, the RTL of release 1.5 with its freeze, the testbench with its twelve runs and the clear order check, coverage and mutants (`make function` on `619d7c3`: bench 19 of 19, coverage 3 of 3, mutants 2 of 2; on `ce10a03` before `short_tiles` was added, signoff's bench passed 19 of 19), constraints for both modes and the flow's own constraints, the PHY's black-box view and its pin check, the flow from synthesis to GDS with scan, the timing ECO and leakage recovery, the own checks with `make signoff`, `make own-checks` and `make own-checks-bad`, the hand-off views, the 54% outline with its shared utilization measure, the 10 ps hold margin at the ports, and the proofs: buffer clear (five tasks), queue order (34 tasks) and tile ownership (51 tasks), all passing by PDR and k-induction with smtbmc and Yices (doc/verification.rst). Releases 1.6 (build of `af5b1ea`), 1.3 (`9823926`), 1.2 (`31c6323`), 1.1 (`fe83bed`) and 1.0 (`3537699`) are signed off, and releases 1.5 (`f40ba62`, `port_hold` 9.2 ps at FF) and 1.4 (`194248a`) were built and not signed off; release 1.6 is the current hand-off, with its power goal (46.740 mW against 47.0 mW), clock-pin slew (51.3 ps against 60 ps) and port hold margin (+19.7 ps at FF against 10 ps) met and signoff/pending empty. The bench's `overflow` run catches a header that arrives on a buffer's write side in the cycle in which an owed end entry is written, which no earlier run reached (doc/verification.rst). Release 1.3's metal change stays in `eco/`, outside the build and CI, and runs at `9823926` (eco/README.rst). No limit in the locked limits file was found to misstate the requirements.

Open:
- The worst slew of release 1.6 is 0.3196 ns at SS on `_105937_/A`, 0.4 ps under the 0.32 ns limit. On the final database its net `_003212_` has no buffer: the QN of `gen_port[1].u_decoder.entry[20]` (`SDFHx1`) drives the SI of the next flop of its scan chain, beside it, and the `NOR2x1` `_105937_`, whose origin lies 70.7 um to the right and 2.4 um above the flop's. No repair of that net was tried.
- Signoff's mutants check left one control mutant uncaught on release 1.6's sign-off: `reserved[read_pointer]` stuck at 1 in the output FIFO's `fill` (`rtl/output_fifo.sv`). The term is redundant: the slot tasks of the tile ownership proof show that a filled slot is always reserved, and the proof passed all 51 tasks on release 1.6's RTL, so under its assumptions the mutant changes no output and no test can catch it (doc/verification.rst). Release 1.5's sign-off also caught 19 of 20 control mutants, and its records do not name the survivor.
- The bench's twelve runs take 40 to 42 s together with the new `overflow` phase, at signoff's 40 s guide for the bench, which it notes as making gate simulation and mutants slow.
- The gating of the unpackers' words also gave 477 more hold endpoints at the clock-tree stage, which were not looked into. Its 675 more synthesized cells were read against a synthesis without that gating (76,248 cells, as before): 64 are the new clock gates; the logic before the 512 word registers' D pins is 483 cells smaller (an `AND2` where the hold multiplexer had an `OAI22` or `OA21`); and the rest is the mapping of logic that the gating does not change, which came out larger, most before the decoders' registers (+472 over four ports) and the output path's (+497) (runs/port-hold.rst). The clock-tree script's leaf split and empty-quadrant rule were judged only on this one build.
- The reader stops while the output FIFO's descriptor queue holds 3 descriptors that met read returns in every cycle since their pops; one such stop was seen in `short_tiles`, with no idle output cycle. No run measures the output rate of one-word tiles back to back behind bank writes.
- `short_tiles` and `output_rate` take the cycle after `out_ready` rises as the start of their drain, so a beat that transfers in the very cycle that `out_ready` rises would go uncounted and the run would fail on the beat count; it has not been seen with seed 1. In `short_tiles`' backlog, one-word tiles that leave after the last full tile are not held to the rate, and two one-word tiles back to back occur by the seed, not by a fixed case.
- The spare cells are 48 in six clusters, 0.05% of the cell area, with one flop each, all on `clk_core` (doc/integration.rst, spare cells).
- DRC is judged by signoff on 125 of the die's 624 windows of each build. On release 1.6's build four more draws (`--seed 1` to `--seed 4`) passed, and with the whole run's they cover 260 distinct windows by `scripts/drc_window_centres.py` (runs/port-hold.rst); the other 364 were not checked.
- One mutant survives signoff's mutants check when drawn: the `zeroed` term of the clear handshake's `answered`, which no port shows; the buffer-clear proof and the clear order check (`make clear-order`) catch it (doc/verification.rst). Runs with Z3 were not completed for the proofs.
- The SRAM macros have typical-only Liberty views and empty layouts, so every timing and power figure through them is an estimate.
- CI (`bash .ci/run`) ran in a fresh clone of `8b997c0`, `build/` linked to an empty folder, with only `PATH` and an empty `HOME` set: 9 passed, 0 failed (docs, place, function, clear-order, floorplan, floorplan-bad-case, floorplan-band, early, revision) in 4,300 s, far over its 20-minute aim; it ran beside the release run and `make own-checks-bad` on release 1.6's build, and placement alone took 1,405 s. Later commits change documents, run records, the `make lint` target (which CI does not run) and two analysis scripts; CI has not run on them in a fresh clone here.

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
| [doc/release_notes.rst](doc/release_notes.rst) | releases 1.0 to 1.5 |
| [doc/design_review.rst](doc/design_review.rst) | review cases and what covers each |
| [runs/](runs/) | the table of runs and a record of each run that decided something |

## Building

The project needs the machine's installed tools: OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, SymbiYosys with Yices and Z3, KLayout's Python module (`$PYTHON_EXE`), Python 3 with docutils, and the sign-off command `signoff`, which judges the design and is the project's only sign-off. `build/` holds every result and may be a link to a cache folder.

| Command | Result |
|---|---|
| `make lint` | Verilator lint (`-Wall`) of the RTL with the SRAM macro models and the proofs' clock-gate model; passes at `922ecab`'s RTL, and fails on a width mismatch put into a scratch copy of `rtl/sync_bit.sv` |
| `make function` | signoff's lock, design, bench, coverage and mutants checks |
| `make clear-order` | the ten bench runs with the clear order check bound into the port buffers (doc/verification.rst) |
| `make formal` | the SymbiYosys proofs under `formal/` |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `final` | the flow stage by stage to GDS, each stage redone when its inputs' content changes |
| `make check`, `make check-bad` | the floorplan and scan check on the placed design, and its bad case |
| `make early` | signoff's constraint and tap checks on the placed database |
| `make signoff` | the flow to GDS, a partial `signoff run` that extracts the final database, `make views`, the whole `signoff run` and every own check; fails where one fails; `SIGNOFF_ARGS=--record` writes runs/signoff.csv |
| `make own-checks`, `make own-checks-bad` | the own checks alone, and each on its spoilt input |
| `make check-bad-utilization` | the floorplan check on two spoilt floorplan databases, below and above the 53.5 to 54.5% band |
| `make views` | the hand-off views from the final database of a sign-off run, into build/flow/views/csi_capture/, and the committed ones into views/csi_capture/ |
| `make eco` | the timing ECO on the routed database by threshold-voltage swaps, then leakage recovery (flow/eco.mk), which `make final` takes |
| `make layout-picture`, `make clock-picture` | runs/layout.png from the final database, runs/clock-tree.png from the clock-tree database |
| `python3 scripts/power_table.py RUN OUT` | the power table of a sign-off run by group, unit, threshold voltage, clock gate, ungated register group and SRAM access |
| `POWER_ODB=... POWER_ACTIVITY=... POWER_OUT=... openroad -no_init -exit scripts/power_estimate.tcl` | the project's power estimate at TT of a database at any stage, with a sign-off run's activity carried over by register name |
| `bash .ci/run` | what CI runs on every landing: docs, function checks with coverage, the clear order check, the revision check on the RTL, the flow through placement, the floorplan check and its bad case, early sign-off |
