Release notes
=============

Release 1.6
-----------

Release 1.6 of ``csi_capture`` is release 1.5's RTL in a new layout, and is a new mask set. Its hold repairs at the clock-tree and global-route stages read the minimum input delays of the ports 20 ps earlier (``PORT_HOLD_ROUTE_GUARD`` = 10 ps over the project's 10 ps margin), so that the paths from input ports keep at least 10 ps of hold after routing. Release 1.5 kept 9.2 ps at FF from ``ts_value[33]``. It was built from a clean checkout of ``af5b1ea`` by ``make signoff``, whose whole sign-off run ended ``SIGNOFF PASS csi_capture: 29 passed``. ``signoff run --release`` on the same build ended ``SIGNOFF PASS csi_capture: 30 passed``, its ``record`` check included. PARAMS bits 23:20 read 3. The register map, modes, constraints, outline, pins, LEF and PHY view are release 1.5's; the timing models and the hashes of the GDS, netlist and SPEF are new (runs/port-hold.rst).

* Paths from input ports have at least +19.7 ps of hold at FF, +26.3 ps at TT and +34.2 ps at SS, in both modes.
* Setup +5.3 ps at SS, hold +5.5 ps at FF, power 46.740 mW at TT on the workload, clock-pin slew 51.3 ps at TT, worst slew 0.3196 ns at SS.
* The bench's ``overflow`` run ends with 600 long packets with a bad CRC on each port, which also start in the cycle in which an owed end entry is written, and checks that each is counted exactly once.

Release 1.5
-----------

Release 1.5 of ``csi_capture`` mends three defects at the block's ports and is a new mask set. It is commit ``f40ba62`` of 2026-12-31 (local tag ``release-1.5``; RTL freeze ``ce10a03``), built and not signed off: ``make signoff`` from a clean checkout ended ``make signoff failed: signoff port_hold``, and ``signoff run --release`` on that build ended ``SIGNOFF PASS csi_capture: 30 passed``. The own check ``port_hold`` misses the project's 10 ps hold margin at three ``ts_value`` bits by 0.8 ps (doc/integration.rst, known limits of release 1.5). PARAMS bits 23:20 read 3. The register map, modes, constraints, outline, pins, LEF and PHY view are release 1.1's, and the power measures are release 1.4's with the two clock-gating changes below.

What changed against release 1.4:

* A one-cycle burst on lanes that are not 0, 0-1 or 0-2 is an alignment error found in the burst's fourth idle cycle. It no longer starts a drop, so the next burst, which may begin in the following cycle, is taken whole (``lane_merger``).
* A tile whose line had no frame start (``nofs``) is queued with the value of ``ts_value`` registered in the cycle it closes, so it goes behind every queued tile of its own context while ``ts_value`` does not decrease. Its descriptor still shows ts 0 (``write_scheduler``, ``tile_reader``).
* The reader pops the next tile once every read of the current tile has been issued. Each pop and read reserves the next output FIFO slot in order, each return fills its own slot, and the crossbar grants reads in the order they were issued through a read order queue. A descriptor's beat waits in a queue of 3 entries until a cycle without a return writes it into its slot, or moves from there straight to the output register, so neither the reader nor the output waits for it. The output drains one beat per cycle across tile boundaries, so 20 waiting full tiles leave in 1,300 cycles (release 1.4: 1,408), 12 full and 12 one-word tiles in 804 cycles for 804 beats, and lines of 1, 4 and 8 bytes at line rate no longer run out of tiles (``tile_reader``, ``output_fifo``, ``bank_crossbar``).
* The flow repairs the scan inputs' hold 15 ps further than the other ports at the clock-tree and global-route stages (``SCAN_IN_HOLD_MARGIN``, doc/timing.rst), and shift hops between ``clk_core``'s square branches 20 ps further after global routing (``BRANCH_HOLD_MARGIN``).
* The port unpackers' words are gated from 8 registers, 64 more clock gates (``CLOCK_GATE_SMALL_GROUPS``), to win back the power that the new reader and FIFO added; the starting utilization is 54.45%.
* A leaf gate's registers are split further where the leaf's estimated load passes 24 fF (``CLOCK_LEAF_GATE_LOAD``), so that the output register's 32 registers no longer hang from one gate.
* The testbench has two entries for these defects, ``stray_burst``, ``context_write_order`` and ``output_rate`` in one and ``short_tiles`` in the other (doc/verification.rst), and the tile ownership proof covers the new reader and FIFO.

Software sees the descriptor ``ts`` and the register map unchanged. A DMA that relied on each context's tiles leaving in close order now gets that order across CTX_CFG writes as well.

Release 1.4
-----------

Release 1.4 of ``csi_capture`` lowers the block's power on the workload (``test=workload``, all four ports at line rate) and is a new mask set. Its function, register map, cycle behaviour, modes, constraints, outline, pins, LEF and PHY view are release 1.1's, so it drops into the chip's floorplan as release 1.1 did. PARAMS bits 23:20 read 2. The power table, the measures and the build are in runs/power-recovery.rst.

What changed against release 1.3:

* Synthesis widens the enable of every register whose synchronous reset comes before its enable to enable or reset, and then gates it: 900 more registers behind clock gates (the register file's counters and configuration, the scheduler's line counts, the decoders' CRC registers). A gated group therefore has no reset or an enable that covers it.
* The bank pairs' read queues are gated from 8 registers, one gate for each 9-register entry (576 registers). Other groups below 16 registers keep their enable multiplexers, because gating them would take the starting utilization below 53.5%.
* The ``clk_core`` tree's leaf gates of more than 15 registers are ``ICGx5`` in place of ``ICGx8DC``, and a tap drives up to 12 leaves and 60 fF in place of 8 and 40 fF.
* After the timing ECO, leakage recovery moves cells to a higher threshold voltage where every path through them keeps 25 ps of setup in every scene and its hold margin, clock-network cells and gates left out (``flow/scripts/leakage_recovery.tcl``).
* PARAMS bits 23:20 read 2, set in ``rtl/reg_file.sv``. The own check ``revision`` runs the bench with that revision patched into a copy on the final netlist.
* The floorplan check and the utilization own check hold the requirements' 53.5 to 54.5%, since the outline is fixed.
* ``signoff/csi_capture.toml`` has a goal of at most 47.0 mW on ``power_mw``. Release 1.3's ECO stage and configuration are no longer on main.

Release 1.3
-----------

Release 1.3 of ``csi_capture`` is commit ``9823926`` of 2026-12-28 (local tag ``release-1.3``). It replaces release 1.2 as the hand-off of the metal-only change that adds the revision field to PARAMS (bits 23:20, 1 as in release 1.2; software reads the same PARAMS). It makes the same change, with the same patches in ``eco/``, on release 1.1's final database, and routes only the nets that the change needs, so that every other wire and via stays as release 1.1 has it. Why it replaces release 1.2:

* Release 1.2's ECO ran the detailed router on the whole die, which rerouted 145 nets, 99 of them with new V1 landings far from the edit and five with new V6 vias (one on the trunk of ``rx_byteclk1``). Its masks M1 to M7 and V1 to V6 change, thirteen in all. Release 1.3 changes seven: M1, V1, M2, V2, M3, V3 and M4. V4 to M9 are release 1.1's, which the ECO's ``frozen`` check holds.
* In release 1.2 the select flop's ``SDFHx1`` drove 138 um to the NAND2, whose input read 0.3199 ns of slew at SS against 0.32 ns. Release 1.3 buffers the select with two spare ``INVx2`` of cluster upper_right, 44.4 um from the flop: the flop's QN keeps a short branch, and the second inverter drives the long run, routed on M3 and M4. The worst slew of a changed net is 287.6 ps at SS.
* Release 1.2 moved hold at FF from +5.0 to +4.7 ps and the lane skew from 6.4/10.1 to 7.2/10.9 ps on paths that its edit does not touch; release 1.3 keeps release 1.1's figures except beside the new wires (hold at FF +5.0 ps, lane skew 6.4/10.1 ps, byte-clock arrivals, clock-pin slew and drop equal release 1.1's; runs/confined-eco.rst names each figure that moved and why).

What changed against release 1.1, as in release 1.2 unless said:

* The RTL and testbench changes are the patches ``eco/revision_rtl.patch`` and ``eco/revision_tb.patch``, applied to copies under ``build/rev1/src``; ``rtl/``, ``tb/``, the flow and ``signoff/csi_capture.toml`` stay as at ``fe83bed``.
* In the layout bit 20 of the read data becomes ``NAND2(INV(access_rdata[20]), INV(INV(select_n)))``, which is ``access_rdata[20] | select``: the inverter ``spare_corner_right_5`` and the NAND2 ``spare_corner_right_0`` of cluster corner_right, and the inverters ``spare_upper_right_5`` and ``spare_upper_right_4`` of cluster upper_right, all found by query. Eight nets change: the read-data bit, the select's QN net, the four new nets and the two clusters' tie nets.
* The ECO stage (``make revision``, ``eco/revision_stage.py``) edits the netlist, routes the changed nets alone on M2 to M4 in a scratch session read from the DEF with every other net held as special wiring, splices their wiring back, counts the V1 pairs on the whole die and runs the router's checker over the new wiring; a marker on a chosen spare takes the cluster's other spare of that kind, and a marker against a held wire routes again with that place blocked. Release 1.2's stage (``eco/revision.tcl`` with a whole-die route) has left main and is rebuilt from its tag.
* The ECO's configuration ``signoff/csi_capture_rev1.toml`` holds V4 to M9 under ``[frozen]`` and has the goals of zero cells added, removed, moved and resized and at most eight rerouted nets. The own check ``revision_timing`` times the paths through all four spare cells and holds every changed net's slew 20 ps under the limit.

A fresh clone with an empty build folder ran the ECO stage on release 1.1's final database (run confined-eco, runs/confined-eco.rst): the base's databases are byte for byte release 1.1's, and the base's half of ``make signoff`` in that checkout ended ``SIGNOFF PASS csi_capture: 30 passed``. ``make signoff-revision SIGNOFF_JOBS=7 REV_SIGNOFF_ARGS=--record`` at ``9823926`` ended::

    SIGNOFF PASS csi_capture-rev1: 30 passed; not applicable: antenna, levels, faults, record

with every own check passing on the ECO's final database (2 h 3 min 44 s), and ``signoff run signoff/csi_capture_rev1.toml --release`` on the same build ended::

    SIGNOFF PASS csi_capture-rev1: 31 passed; not applicable: antenna, levels, faults

The first route of this release put the select's long run on M2, where it zigzagged and read 0.3093 ns of slew at SS; that sign-off was stopped, and the scratch session's global route now gives M2 no capacity between gcells.

=============================  ========================  =============================================================  ========================
Target                         Limit                     Release 1.3                                                    Release 1.2
=============================  ========================  =============================================================  ========================
setup at SS, 5% OCV            888.9 ps period           +5.1 ps in func (TT +133.6 ps, FF +199.8 ps), shift +461.7 ps  +5.1 ps
hold at SS, TT and FF          0 ps                      +20.6, +17.4 and +5.0 ps, both modes                           +18.9, +17.4, +4.7 ps
paths through the spare cells  0 ps                      setup +107.3 ps at SS, hold +118.9 ps at FF                    +82.3 ps, +118.9 ps
slew of every changed net      300 ps (0.32 ns less 20)  287.6 ps (``revision_select_n`` at SS)                         319.9 ps
electrical slew                0.32 ns                   0.2886 ns worst (release 1.1's ``place11434/A`` at SS)         0.3199 ns
clock-pin slew, lane skew      60 ps; 40 and 80 ps       46.3 ps at TT; 6.4 and 10.1 ps                                 47.4 ps; 7.2 and 10.9 ps
cells added, removed, moved    0                         0, and 0 resized                                               0
nets rerouted, masks changed   8 at most                 8; M1 to M4 and V1 to V3                                       145; M1 to M7, V1 to V6
static IR drop                 3%                        1.81%                                                          1.81%
power at TT                                              51.18 mW, 10.42 mW of it in the clock network                  51.18 mW
=============================  ========================  =============================================================  ========================

Release 1.2
-----------

Release 1.2 is rebuilt from its own commit: ``git clone`` this repository, ``git checkout 31c6323`` (or the tag ``release-1.2``), link ``build/`` to an empty folder and run ``make signoff SIGNOFF_JOBS=7 REV_SIGNOFF_ARGS=--record``, which builds release 1.1's base, the ECO stage of that commit and both sign-offs (runs/revision-eco.rst).

Release 1.2 of ``csi_capture`` is commit ``31c6323`` of 2026-12-28 (local tag ``release-1.2``). It adds the revision field to PARAMS (bits 23:20, 1 in this release and 0 in releases 1.0 and 1.1) as a metal-only change on release 1.1's final database, so that software can tell a part with a metal change from the base (doc/interface.rst, registers). Release 1.1's base layers stay: every cell keeps its master and place, fill included, and only metal and vias change. What changed:

* The RTL and testbench changes are patches in ``eco/`` (``revision_rtl.patch``, ``revision_tb.patch``) that ``make`` applies to copies under ``build/rev1/src``. ``rtl/``, ``tb/``, the flow and ``signoff/csi_capture.toml`` stay as at ``fe83bed``, so that ``make`` still builds release 1.1's final database byte for byte.
* In the layout, bit 20 of the read data becomes ``NAND2(INV(access_rdata[20]), select_n)``, built from the spare inverter ``spare_corner_right_5`` and the spare NAND2 ``spare_corner_right_1`` (``eco/revision.tcl``), which the ECO stage finds by query from the registers' RTL names.
* The ECO has its own work folder and stamps (``build/rev1/``), its own sign-off configuration (``signoff/csi_capture_rev1.toml``, with the same locked limits, a ``[frozen]`` table and goals of zero cells added, removed, moved and resized), its own own-check run with the base's scan chains and a check of the new paths' timing (``eco/revision_timing.tcl``), and its own committed views (``views/csi_capture_rev1/``). ``make signoff`` signs off the base and the ECO side by side.
* CI runs the ECO configuration's bench on the patched copies.

A fresh clone with an empty build folder built the base with ``make final`` at ``1634e5a``, whose base inputs are ``fe83bed``'s, was brought forward step by step, ran ``make revision`` (routed at ``37ba147``, final report and GDS at ``032960c``) and, at ``31c6323``, ``make signoff SIGNOFF_JOBS=7 REV_SIGNOFF_ARGS=--record``, which found every stage up to date and signed off both configurations side by side (runs/revision-eco.rst). Every base database, ``1_2_yosys.v`` to ``6_final.odb``, is byte for byte release 1.1's. The two whole runs ended::

    SIGNOFF PASS csi_capture: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS csi_capture-rev1: 30 passed; not applicable: antenna, levels, faults, record

Every own check passed on the ECO's final database, with the base's scan chains, and on the base's, and ``make signoff passed`` after 2 h 9 min 53 s at a peak of 12.3 GB for one process. ``signoff run signoff/csi_capture_rev1.toml --release`` on the same build ended::

    SIGNOFF PASS csi_capture-rev1: 31 passed; not applicable: antenna, levels, faults

The ECO's ``frozen`` check passed with no cell added, removed, moved or resized, the base layers, ports, pins, pin order, outline and clock-tree cells unchanged, and 145 nets rerouted. The detailed router, which walks the whole die, moved wires on M1 to M7 and V1 to V6, so those masks change. The select net's new load has the worst slew at SS, 0.3199 ns against 0.32 ns.

=================================  ====================  ==========================================================
Target                             Limit                 Release 1.2
=================================  ====================  ==========================================================
setup at SS, 5% OCV                888.9 ps period       +5.1 ps in func (TT +133.6 ps, FF +199.8 ps), shift +461.8 ps or more
hold at SS, TT and FF              0 ps                  +18.9, +17.4 and +4.7 ps, both modes
paths through the spare cells      0 ps                  setup +82.3 ps at SS, hold +118.9 ps at FF
clock-pin slew, port skew          60 ps, 44.4 ps        47.4 ps at TT, port skew passes
electrical slew                    0.32 ns               0.3199 ns worst (``spare_corner_right_1/B`` at SS)
cells added, removed, moved        0                     0, and 0 resized
static IR drop                     3%                    1.81%
power at TT                                              51.18 mW, 10.42 mW of it in the clock network
=================================  ====================  ==========================================================


Release 1.1 is commit ``fe83bed`` and release 1.0 commit ``3537699``. Each is rebuilt from its own commit with an empty build folder and ``make signoff``, and the current commit's ``make signoff`` rebuilds release 1.1's database as the base of release 1.2.

Release 1.1
-----------

Release 1.1 of ``csi_capture`` is commit ``fe83bed`` of 2026-12-27 (local tag ``release-1.1``). It is release 1.0's design in a new outline, so that the frozen netlist fills 54% of the L-shaped core at the start of placement, the requirements' figure, where release 1.0 had 54.9%. The RTL, the synthesized netlist, the units, modes, clocks, constraints, region plan and closure stages are release 1.0's; synthesis is byte for byte the same. What changed:

* Outline 255.96 x 239.76 um with a 127.98 x 119.88 um notch (release 1.0: 254.016 x 237.6 um and 127.008 x 118.8 um), derived from the measured cell area in doc/specification.rst (RTL freeze and outline): 53.99% at the start.
* One utilization measure, tap cells counted, for the floorplan check and the utilization own check (``scripts/core_utilization.py``), held to 54.0% within 0.1 point; the floorplan check's bad case fails release 1.0's outline.
* Macro coordinates rounded toward the inside of their regions; the PHY's black-box view sized from the notch, with its pin edges and order kept and its document's pin table printed from the one rule that places both sides' lane pins.
* A hold margin of 10 ps on every path from an input port to its first register (doc/timing.rst, hold at the ports), with the flow's hold repairs reading the minimum input delays 10 ps earlier, an ECO pass for those paths that also tries the capturing register with a slower cell, the ECO reading its extraction before the constraints as sign-off does, and a new own check, ``port_hold``.
* A planned buffer tree for ``test_mode``, built at the clock-tree stage after the clock gates are split into clones (``BUFx4f`` cells, at most 24 loads each), in place of the chain of large buffers that design repair had made.

``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran once in a fresh clone of that commit with an empty build folder, from synthesis to GDS and through every check (runs/derivative-second-build.rst)::

    SIGNOFF PASS csi_capture: 29 passed; not applicable: frozen, antenna, levels, faults, record

It took 3 h 48 min 38 s at a peak of 37.3 GB, in detailed routing, and every own check passed. ``signoff run signoff/csi_capture.toml --release`` on the same build ended::

    SIGNOFF PASS csi_capture: 30 passed; not applicable: frozen, antenna, levels, faults

in 52 min 44 s, its ``record`` check passing 17 of 17 items against the runs/signoff.csv that the build's ``--record`` wrote.

Later commits add the build's views, ``runs/signoff.csv``, pictures, records and documents only.

Release 1.1's first build, from a clean checkout of ``7627f96`` (runs/derivative-outline.rst), had ended ``SIGNOFF FAIL csi_capture (not signed off): 28 passed; failed: electrical``: two SE pins of leaf clock gates on one ``test_mode`` net of 112 loads reached 0.3206 and 0.3204 ns of slew at FF against 0.32 ns, and ``port_hold`` failed with 8.0 ps at FF. The last two items of the list above are the fixes; runs/derivative-outline.rst records the three tries before them that left the slew open.

=================================  ====================  ==========================================================
Target                             Limit                 Release 1.1
=================================  ====================  ==========================================================
setup at SS, 5% OCV                888.9 ps period       +5.1 ps in func (TT +133.9 ps, FF +199.8 ps), shift +461.7 ps or more
hold at SS, TT and FF              0 ps                  +18.9, +17.4 and +5.0 ps, both modes
hold from input ports              10 ps, own margin     +18.9, +19.3 and +16.5 ps, both modes
clk_core insertion and skew        350 ps, 80 ps         305.8 and 56.3 ps at SS, 229.3 and 57.8 ps at FF
byte-clock insertion               180 ps, 350 ps        at most 51.7 ps to the capture flops, 296.3 ps to the rest
lane skew (E2)                     40 ps, 80 ps          at most 6.4 ps a lane and 10.1 ps a port at SS and FF
sustained workload (E3)            270 words a kcycle    276.0 on the RTL and on the final netlist, no overflow
clock-pin slew, port skew          60 ps, 44.4 ps        46.3 ps at TT, 29.0 ps (clk_core at FF)
electrical slew                    0.32 ns               0.2886 ns worst
static IR drop                     3% a rail             1.81% VDD, 1.79% VSS
power at TT on the workload                              51.18 mW, 10.42 mW of it in the clock network
SLVT share                         25% of cells          5.6%
utilization                        54% at the start      53.99% at the start, 57.1% final
die area                           61,200 to 61,500 um2  61,369 um2 of bounding box
DRC, LVS, routing                  clean                 clean on the 125 of 624 windows drawn, LVS clean, no router marker
=================================  ====================  ==========================================================

Release 1.0
-----------

Release 1.0 of ``csi_capture`` is commit ``3537699`` of 2026-12-27. It is the design of the fourth closure run (runs/fourth-closure.rst) with two changes to how its views are made: ``make signoff`` builds the views before the whole sign-off run, and the GDS view has the stream's dates zeroed. Neither change touches an input of a flow stage. Later commits add only the records and documents of the release.

``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran once in a fresh clone of that commit with an empty build folder, from synthesis to GDS and through every check (runs/release.rst)::

    SIGNOFF PASS csi_capture: 29 passed; not applicable: frozen, antenna, levels, faults, record

It took 3 h 49 min 12 s at a peak of 35.7 GB, in detailed routing, and every own check passed. Every stage's database up to the final one equals, byte for byte, that of the fourth closure run, so the figures of that run hold for the release. ``signoff run signoff/csi_capture.toml --release`` on the same build ended::

    SIGNOFF PASS csi_capture: 30 passed; not applicable: frozen, antenna, levels, faults

Figures
-------

=================================  ====================  ==========================================================
Target                             Limit                 Release 1.0
=================================  ====================  ==========================================================
setup at SS, 5% OCV                888.9 ps period       +5.7 ps in func (TT +127.4 ps, FF +190.5 ps), shift +499.1 ps or more
hold at SS, TT and FF              0 ps                  +5.2, +3.9 and +2.0 ps, both modes
clk_core insertion and skew        350 ps, 80 ps         307.7 and 64.7 ps at SS, 218.9 and 51.8 ps at FF
byte-clock insertion               180 ps, 350 ps        at most 52.1 ps to the capture flops, 303.6 ps to the rest
lane skew (E2)                     40 ps, 80 ps          at most 7.2 ps a lane and 10.6 ps a port at SS and FF
sustained workload (E3)            270 words a kcycle    276.0 on the RTL and on the final netlist, no overflow
clock-pin slew, port skew          60 ps, 44.4 ps        47.4 ps at TT, 21.7 ps
electrical slew                    0.32 ns               0.310 ns worst
static IR drop                     3% a rail             1.79% VDD, 1.95% VSS
power at TT on the workload                              50.88 mW, 10.11 mW of it in the clock network
SLVT share                         25% of cells          5.5%
utilization                        54% at the start      54.9% at the start, 58.1% final
DRC, LVS, routing                  clean                 clean on the 125 of 624 windows drawn, LVS clean, no router marker
=================================  ====================  ==========================================================

Hand-off views
--------------

=================================  ==========================================================================================
View                               Path
=================================  ==========================================================================================
GDS                                ``build/flow/views/csi_capture/csi_capture.gds.gz``, SHA-256 in ``views/csi_capture/csi_capture.sha256``
netlist                            ``build/flow/views/csi_capture/csi_capture.v.gz``, SHA-256 in the same record
SPEF at SS and FF                  ``build/flow/views/csi_capture/csi_capture.SS.spef.gz`` and ``.FF.spef.gz``, SHA-256 in the same record
LEF abstract                       ``views/csi_capture/csi_capture.lef``
Liberty at SS and FF               ``views/csi_capture/csi_capture_SS.lib`` and ``csi_capture_FF.lib``
SDC, func and shift                ``views/csi_capture/csi_capture.func.sdc``, ``csi_capture.shift.sdc`` and ``csi_capture.crossings.tcl``
PHY black-box view                 ``views/phy/`` and its pin order in doc/phy_interface.rst
lane-skew report                   runs/lane-skew-report.rst
scan chain order                   ``build/flow/results/asap7/csi_capture/base/scan_chains.txt``
=================================  ==========================================================================================

The GDS, the netlist and the SPEF are not committed. ``make signoff`` rebuilds them from the release commit, and the record's hashes identify them. The SRAM masters are empty cells in the GDS, because the kit's ``fakeram`` macros have an abstract only.

Known limits and open items
---------------------------

Nothing is in ``signoff/pending``, and no check of the sign-off or of the project's own was left open. The release has these known limits:

* DRC is judged on the 125 of the die's 624 windows that signoff draws. Two more draws of 125 windows (``--seed 1`` and ``--seed 2``) on the release build also passed; the three draws cover about 233 distinct windows (runs/release.rst). The route stage counts the V1 corner rule on the whole die (no pair under 23 nm); the other rules are not known outside the drawn windows.
* Hold at FF has 2.0 ps of margin in the block alone (``scan_in[7]`` to its chain's first flop). Flat timing at the chip's top can read hold inside a block a few ps worse.
* The SRAM macros have typical-only Liberty views and empty layouts, so the timing and power figures through them are estimates, and the chip merges or replaces their layout.
* One mutant survives signoff's mutants check, the ``zeroed`` term of the clear handshake's ``answered``. No port shows it; the buffer-clear proof and the clear order check catch it (doc/verification.rst).
* The starting utilization is 54.9% against the requirements' 54%, with the outline frozen at that figure.
* LVS traces metal and vias to the cells' pins, because ASAP7 has no LVS deck, and ASAP7 has no antenna rules.
