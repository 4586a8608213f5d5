Run confined-eco: release 1.3, the revision field in metal only, confined to its nets
======================================================================================

Release 1.3 makes release 1.2's change again, with the same patches in ``eco/`` (revision 1 in PARAMS bits 23:20), on release 1.1's final database, with the select buffered by two spare inverters and every wire outside the changed nets left as it is. The ECO stage (``make revision``, ``eco/revision.mk``) runs ``eco/revision_stage.py``: the netlist edit (``eco/revision_edit.py``), a route of the changed nets alone in a scratch session read from the DEF (``eco/revision_scratch.py``), and the splice of their wiring into the edited database (``eco/revision_splice.py``).

A fresh ``git clone`` of the repository at ``/work/clean5`` ran it. Its first ``make final`` began from an empty build folder at ``cd669eb`` and rebuilt release 1.1's base: ``1_2_yosys.v``, ``1_synth.odb``, ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb`` and ``5_1_grt.odb`` came out byte for byte release 1.1's (SHA-256 against run derivative-second-build's build), and the detailed route was then killed by the kernel for want of memory, 60 min in, at 35.4 GB, while a 12 GB routing check of the trial ran beside it. The checkout's ``build/`` was then linked to a copy of the flow folder of run revision-eco's clean build, whose every database from ``1_2_yosys.v`` to ``6_final.odb`` is byte for byte release 1.1's, and ``make final`` found every stage's input key equal and rebuilt nothing. So the base of this run was not routed again in this checkout; its final database, ``6_final.odb`` and ``6_final.def`` are byte for byte release 1.1's (SHA-256 ``076f3bd4...`` and ``759dba00...``), and its sign-off below ran on it.

The ECO's synthesis (``make revision-synth``) ran in this checkout. ``make revision`` ran three times, each redone because the stage's scripts had changed (their content is in the stage's key): at ``43f8efe`` with the stage's first method, 21 min 25 s; at ``eaa9e62`` with the select's branch anchored on its base wire and the router's check on the spliced database, 46 min 43 s; and at ``9823926`` with no M2 capacity between gcells in the scratch session's global route, 47 min 38 s, whose database this release is. The second run's database passed ``--only frozen,goals`` and went into ``make signoff SIGNOFF_JOBS=7 REV_SIGNOFF_ARGS=--record`` (started 14:29 at ``eaa9e62``); its ECO half read 0.3093 ns of slew at SS on the select's new run, 10.7 ps under the limit where the change must keep 20 ps, and was stopped by hand at 15:05 while the base half ran on to the end (below). The third run's database passed the trial checks, and ``make signoff-revision SIGNOFF_JOBS=7 REV_SIGNOFF_ARGS=--record`` at ``9823926`` signed off the ECO alone; ``signoff run signoff/csi_capture_rev1.toml --release`` followed once its whole run had ended. The scratch sessions and the splice's check ran on 8 threads (``REV_ROUTE_CORES``).

Verdict
-------

``make signoff-revision SIGNOFF_JOBS=7 REV_SIGNOFF_ARGS=--record`` at ``9823926`` (16:29 to 18:33, 2 h 3 min 44 s, at a peak of 12.3 GB for one process) found every ECO stage up to date and ended::

    SIGNOFF PASS csi_capture-rev1: 30 passed; not applicable: antenna, levels, faults, record

with every own check passing on the ECO's final database and the base's scan chains: four-state reset, scan shift, clock trees (``clk_core`` 305.8 ps and 56.3 ps at SS, 229.3 ps and 57.8 ps at FF), lane skew and the lane-skew report (at most 6.4 ps a lane and 10.1 ps a port), port hold (+16.5 ps at FF), netlist workload (276.0 with the revised bench, so the netlist reads revision 1), SLVT share (5.6%), utilization (53.99% and 57.12%) and ``revision_timing`` (worst setup +107.3 ps and worst hold +118.9 ps on the read-data path, worst slew of a changed net 287.6 ps). The whole run wrote the ECO's rows of runs/signoff.csv and rebuilt ``views/csi_capture_rev1/``. ``signoff run signoff/csi_capture_rev1.toml --release --out build/signoff/release-rev1 -j 6``, started at 17:48 once the ECO's whole run had ended, ended ``SIGNOFF PASS csi_capture-rev1: 31 passed; not applicable: antenna, levels, faults`` after 1 h 14 min 39 s, its ``record`` check passing 17 of 17 items against the rows that the whole run wrote.

The base's sign-off is the first half of ``make signoff SIGNOFF_JOBS=7 REV_SIGNOFF_ARGS=--record`` in this checkout (started at ``eaa9e62``, pulled to ``9823926`` while it ran, which changed only ``eco/revision_scratch.py`` and two new scripts that the base does not read), on the base's final database, byte for byte release 1.1's::

    SIGNOFF PASS csi_capture: 30 passed; not applicable: frozen, antenna, levels, faults

with ``record`` passing 17 of 17 items against release 1.1's rows, ``rebuilt`` 7 of 7 against ``views/csi_capture/``, and every own check passing; the base half took 1 h 58 min. The command as a whole exited with an error, because its ECO half had been stopped by hand (above).

The method
----------

The edit
~~~~~~~~

``eco/revision_edit.py`` finds the two registers by their RTL names, the read-data cluster as release 1.2 did, and the select's buffer cluster as the nearest one with two free inverters::

    [INFO FLW-0952] Select u_regs.global_select\[1\]$_DFF_P_ QN on _012347_, held u_bridge.u_core_side.held_rdata\[20\]$_DFF_P_ D on access_rdata\[20\], driven by _089566_.
    [INFO FLW-0956] Read-data cluster corner_right: spare_corner_right_5 and spare_corner_right_0, read-data path 130.8 um.
    [INFO FLW-0964] Cluster corner_right has fewer than two free inverters.
    [INFO FLW-0965] Cluster upper_right: spare_upper_right_5 44.4 um from the select flop.
    [INFO FLW-0967] Select buffer cluster upper_right: spare_upper_right_5 (INVx2_ASAP7_75t_L) then spare_upper_right_4 (INVx2_ASAP7_75t_L), 44.4 um from the select flop, 157.4 um to spare_corner_right_0.

(attempt 2's lines; the other clusters' distances are in ``6_0_revision.log``). Bit 20 becomes ``NAND2(INV(access_rdata[20]), INV(INV(select_n)))``, which is ``access_rdata[20] | select``. Eight nets change:

==========================  ===============================================================  ========================================================
Net                         Pins after the change                                            Wiring
==========================  ===============================================================  ========================================================
``access_rdata[20]``        ``_089566_/Y``, ``spare_corner_right_5/A``                       its 5 paths to the held flop's D taken off; routed anew
``revision_rdata_n``        ``spare_corner_right_5/Y``, ``spare_corner_right_0/A``           new
``revision_rdata``          ``spare_corner_right_0/Y``, the held flop's ``D``                new
``_012347_`` (select_n)     select flop's ``QN``, ``spare_upper_right_5/A`` and its 4 loads  its 69 base paths kept; a branch from the buffer's input
``revision_select``         ``spare_upper_right_5/Y``, ``spare_upper_right_4/A``             new
``revision_select_n``       ``spare_upper_right_4/Y``, ``spare_corner_right_0/B``            new
``spare_corner_right_low``  the tie cell and the 14 inputs still tied                        9 paths to the given-up pins taken off, 58 kept
``spare_upper_right_low``   the tie cell and the 15 inputs still tied                        11 paths to the given-up pins taken off, 79 kept
==========================  ===============================================================  ========================================================

The stubs are taken off by pruning: a path whose far end leads only to a given-up pin goes, and a patch goes with the via that it sits on. The script then checks that no kept path ends open and that each net's kept paths join all its remaining pins (F1).

The scratch session
~~~~~~~~~~~~~~~~~~~

``eco/revision_scratch.py`` reads the technology and cell LEFs and the DEF of the edited database, widens the cells' V1 obstructions by 5 database units as the base's route stage does (``flow/scripts/route_cut_spacing.tcl``; 1,167 obstructions in 114 masters), and makes every other net special wiring, shape for shape (88,497 nets, 1,838,623 shapes, no regular wiring left). The select net's base shapes become its own fixed special wiring, and its branch is routed from the buffer's input to a terminal on its nearest base wire (M3 at (139.320, 227.178) to (139.338, 230.325) um), so that no second cut lands on the flop's QN. The changed nets are routed on M2 to M4 (``set_routing_layers -signal M2-M4``; ``set_global_routing_layer_adjustment M2 1.0``, so that the global route leaves M2 only inside a pin's gcell and long runs lie on M3 and M4; ``global_route -allow_congestion``; ``detailed_route -droute_end_iter 10``). The session logs each chosen pin's access point and every router marker with the spares under it (F3, F5).

The splice and its check
~~~~~~~~~~~~~~~~~~~~~~~~

``eco/revision_splice.py`` encodes the scratch wiring of the changed nets into the edited database (for the select, its base paths and the branch), checks that each changed net joins all its pins, counts the router V1 cuts under the corner spacing of a cell's own cut on the whole die (F4), writes ``6_1_fill.odb``, and runs the router's checker (``check_drc``) on the spliced database, where every net is regular, over the box of the new wiring with 3 um round it. A marker there on a changed net makes the stage's next round route with the marker's place blocked (``eco/revision_stage.py``, at most four rounds an attempt); a marker on a chosen spare in the scratch session makes the next attempt leave that spare out (at most three attempts); anything else fails the stage.

The trials
----------

First method
~~~~~~~~~~~~

On a copy of release 1.1's final database (``/var/cache/csi_capture/r13_dev``), with the stage's first method (the branch routed from the flop's QN, no check on the spliced database):

* Access: every chosen pin had an access point on M1, logged with its offset from the cell's origin in database units: ``_089566_/Y`` (135, 45), ``spare_corner_right_5/A`` (45, 45) and ``/Y`` (117, 45), ``spare_corner_right_1/A`` (27, 81), ``/B`` (243, 117) and ``/Y`` (279, 81), ``spare_upper_right_5/A`` (27, 45) and ``/Y`` (135, 45), ``spare_upper_right_4/A`` (27, 45) and ``/Y`` (135, 45), the held flop's ``D`` (405, 117).
* Router markers on the changed nets: attempt 1 ended with one, a short on M2 at (232.087, 200.556) um between ``_013762_`` and ``revision_rdata`` at ``spare_corner_right_1/Y``, so attempt 2 left that NAND2 out and took ``spare_corner_right_0`` (``Y`` at (297, 81)), and routed with none.
* V1 pairs under the corner spacing after the splice, on the whole die: 0.
* ``signoff run --only frozen,goals`` on the trial's database: ``frozen`` passed 16 of 16 items, V4 to M9 with 0 changes, and the goals ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` were 0 and ``nets_rerouted`` 8 (at most 8). The goals ``bench_words_per_kcycle`` and ``die_area_um2`` report an error in such a partial run, which measures neither.

``signoff run --only routing`` on that database then failed 4 of 7 items: five corner-spacing markers on M2 and M3 between new wires and held wires of other nets (``_052171_`` against ``revision_select``, ``_039386_`` and ``clock_tap_18_net`` against ``revision_select_n``, ``_011983_`` and ``net12094`` against ``_012347_``), and a cut short on V1 where the select's branch put a second cut on the flop's QN at (140.697, 234.045) um; no opens, no shorts. The scratch router holds other nets as special wiring and does not apply the corner rule against it. Two changes followed (commit ``5b3f8f8``): the select's branch starts at a terminal on its base wire, and the splice runs the router's checker on the spliced database, with the rounds above. A second trial on the same copy routed the scratch session with 0 markers (381 s) and its check found the 6 markers on changed nets that the second clean run's first round repeats; it was not taken further.

Second clean run
~~~~~~~~~~~~~~~~

``make revision`` at ``eaa9e62`` converged at attempt 2, round 4 (6, 1, 1 and 0 markers on changed nets in the rounds' checks), 0 V1 pairs, and ``--only frozen,goals`` passed as in the trial (16 of 16, ``nets_rerouted`` 8). Its sign-off's whole run passed ``frozen``, ``electrical``, ``slack``, ``corners``, ``lvs`` and ``equiv`` before it was stopped, but ``electrical`` read the worst slew of the design at ``spare_corner_right_0/B``, 0.3093 ns at SS, which the 20 ps that the change must keep does not allow (``revision_timing`` would have failed at 300 ps). The scratch session's global route had put the select's 130 um horizontal run on M2 in one row of gcells (guides: M2 from x = 100.3 to 230.3 um at y = 219.4 um), and between the held wires the router could only zigzag there: ``revision_select_n`` had 83.6 um of M2, 37.2 um of M3 in 225 pieces, 49.0 um of M4, 100 V2 and 46 V3 cuts, and 7.08 kOhm and 26.1 fF in the extraction. M2 has the highest resistance of the three layers (0.046 Ohm/nm against 0.020 for M4 in the platform's figures). Commit ``9823926`` gives M2 no capacity between gcells in the scratch session's global route (``set_global_routing_layer_adjustment M2 1.0``), so that runs leave their pins' gcells on M3 or M4. A global route alone with it (``REV_SCRATCH_GUIDES_ONLY=1``, 51 s) gave the select's run 130.5 um of M4 and 30.2 um of M3 guides and no overflow, before the stage was run again.

Third clean run, the trial of this release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third ``make revision`` wrote the ECO variant's database from a copy of release 1.1's; it is the trial's database and this release's. Before ``make signoff-revision`` started:

* Access: the stage's log names each chosen pin's access point, the same as in the first trial, with ``spare_corner_right_0/A`` (27, 81), ``/B`` (243, 117) and ``/Y`` (297, 81).
* Router markers on the eight nets: attempt 1 again met the short at ``spare_corner_right_1/Y`` (M2 at (232.042, 200.556) um); attempt 2 routed with 0 scratch markers in every round, and the checks on the spliced database found 5, 1 and 0 markers on changed nets in rounds 1 to 3 (table below).
* V1 pairs under the corner spacing on the whole die: 0 after every splice.
* ``signoff run --only frozen,goals``: ``frozen`` 16 of 16 items, V4 to M9 with 0 changes; ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0, ``nets_rerouted`` 8 (at most 8); the same two errors of a partial run.
* ``signoff run --only parasitics`` into ``build/signoff/trial-rev1`` and ``eco/revision_timing.tcl`` with that extraction (10 min 18 s): every path through the spare cells met setup and hold, worst setup +107.3 ps (``func`` SS, read-data path) and worst hold +118.9 ps (FF, read-data path); worst slew of a changed net 287.6 ps, on ``revision_select_n`` at ``spare_corner_right_0/B`` at SS, 32.4 ps under the limit.

The ECO stage
-------------

``make revision`` at ``9823926`` (15:06 to 15:54, 47 min 38 s; peak 21.8 GB) ran these sessions:

=========  =====  =======================================================  =================================================================
Attempt    Round  Scratch session (8 threads)                              Router's check on the spliced database
=========  =====  =======================================================  =================================================================
1          1      1 marker, a short on M2 at ``spare_corner_right_1/Y``;   not run: the next attempt leaves ``spare_corner_right_1`` out
                  401 s
2          1      0 markers, 423 s                                         205 markers in the box, 5 on changed nets, all corner spacing on
                                                                           M3: ``_012347_`` against ``_002675_``, ``_001726_`` and
                                                                           ``_005234_``; ``revision_select_n`` against ``net12840`` and
                                                                           ``net11914``
2          2      0 markers, 443 s, 5 blockages                            201 markers, 1 on a changed net: corner spacing on M3,
                                                                           ``_012347_`` against ``_001757_``
2          3      0 markers, 360 s, 6 blockages                            200 markers, none on a changed net
=========  =====  =======================================================  =================================================================

Every splice counted 0 V1 pairs under the corner spacing on the whole die (265,026 router cuts and 263,179 cell cuts read). The checker's markers that touch no changed net lie on release 1.1's wires in the box; they were not compared with a check of the base over the same box, and the sign-off's ``routing`` and ``drc`` checks judge the whole database. The stage ended::

    [INFO FLW-1017] The change routed at attempt 2, round 3; plan .../6_0_work/6_0_attempt2_round3_plan.json.

and the final report and the GDS followed.

The eight nets' shapes, base against ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/revision_nets.py`` read each changed net's shapes layer by layer from release 1.1's and the ECO's final databases (``revision_nets.txt`` in the variant's reports; a via counts on its cut layer and as an enclosure on both its metals; a wire by its segments and patches; lengths are of segments):

==========================  ======  ============================================================  ================================================
Net                         Length  Layers with shapes added (+) or taken off (-), base -> ECO     Layers unchanged (shapes)
==========================  ======  ============================================================  ================================================
``access_rdata[20]``        67.05   M1 +1, V1 +1, M2 -3 +23, V2 -2 +14, M3 -3 +30, V3 +6, M4 +9
``_012347_`` (select_n)     79.71   M1 +1, V1 +1, M2 +36, V2 +23, M3 +90, V3 +36, M4 +54           V4 (2), M5 (8), V5 (2), M6 (3)
``spare_corner_right_low``  6.06    M1 -3, V1 -3, M2 -8, V2 -2, M3 -3                              V3 (2), M4 (3)
``spare_upper_right_low``   7.71    M1 -2, V1 -2, M2 -9, V2 -3, M3 -5                              V3 (6), M4 (13), V4 (2), M5 (7), V5 (2), M6 (3)
``revision_rdata_n``        1.52    new: M1 2, V1 2, M2 6, V2 2, M3 6, V3 2, M4 3
``revision_rdata``          67.45   new: M1 1, V1 1, M2 19, V2 12, M3 42, V3 16, M4 24
``revision_select``         0.94    new: M1 2, V1 2, M2 6, V2 2, M3 6, V3 2, M4 3
``revision_select_n``       170.48  new: M1 2, V1 2, M2 81, V2 52, M3 202, V3 82, M4 124
==========================  ======  ============================================================  ================================================

Lengths in um; V1 to V4 are ``VIA12`` to ``VIA45`` in the database. ``revision_select_n`` has 6.08 um of M2, 37.63 um of M3 and 126.77 um of M4 (second clean run: 83.59, 37.22 and 48.97 um). The select net keeps its 69 base paths and gains a branch of 9.31 um of M2, 18.89 um of M3 and 50.88 um of M4 in all; the read-data bit lost its stub to the held flop and runs 67 um to ``spare_corner_right_5``; the tie nets lost only their paths to the four inputs that they gave up.

The layers that change are M1 (the enclosure of each new or removed V1 cut), V1, M2, V2, M3, V3 and M4; V4 to M9 are release 1.1's on the changed nets, and the ECO's ``[frozen]`` table holds V4, M5, V5, M6, V6, M7, V7, M8, V8 and M9. Release 1.3 needs new masks for seven layers: M1, V1, M2, V2, M3, V3 and M4 (release 1.2: thirteen, M1 to M7 and V1 to V6).

Frozen check
------------

``signoff run signoff/csi_capture_rev1.toml --only frozen,goals -v`` on the ECO's final database, before the sign-off::

    PASS  frozen       16 of 16 items passed, 230 s
            pass base_layers: 0 changes
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass clock_tree: 0 changes
            pass layer/V4: 0 changes
            ...
            pass layer/M9: 0 changes
            pass cells_added: 0 (at most 0)
            pass cells_removed: 0 (at most 0)
            pass cells_moved: 0 (at most 0)
            pass cells_resized: 0 (at most 0)
            pass nets_rerouted: 8 (at most 8)
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=8

New paths
---------

``revision_timing`` timed the paths through the four spare cells with the whole run's extraction, one session a mode and corner (``revision_timing.rpt`` of ``build/own_checks_rev1``), in ps:

======  ======  ==============================  ==============================
Mode    Corner  read-data path, setup / hold    select path, setup / hold
======  ======  ==============================  ==============================
func    SS      +107.3 / +249.4                 +348.2 / +330.4
func    TT      +328.2 / +168.7                 +468.4 / +235.6
func    FF      +453.4 / +118.9                 +542.1 / +180.1
shift   SS      +8,945.0 / +249.4               +9,186.0 / +330.4
shift   TT      +9,166.0 / +168.7               +9,306.2 / +235.6
shift   FF      +9,291.2 / +118.9               +9,379.9 / +180.1
======  ======  ==============================  ==============================

The read-data path starts at ``u_regs.context_register[0]`` (setup) or ``u_regs.context_cfg[30]`` (hold), the select path at ``u_regs.global_select[1]``, and both end at the D pin of ``u_bridge.u_core_side.held_rdata[20]``. Worst slew at the pins of each changed signal net, in ps (the limit is 320 ps, and the change keeps 20 ps under it):

==========================  ======================================  =====  =====  =====
Net                         Worst pin                               SS     TT     FF
==========================  ======================================  =====  =====  =====
``access_rdata[20]``        ``spare_corner_right_5/A``              142.7  93.3   68.9
``_012347_`` (select_n)     ``spare_upper_right_5/A``               234.8  158.7  119.8
``revision_rdata_n``        ``spare_corner_right_0/A``              30.7   19.3   14.8
``revision_rdata``          held flop's ``D``                       174.9  128.3  102.8
``revision_select``         ``spare_upper_right_4/A``               44.7   28.3   22.0
``revision_select_n``       ``spare_corner_right_0/B``              287.6  245.8  227.6
==========================  ======================================  =====  =====  =====

The trial's run of the check, with its own extraction of the same database, gave the same report line for line. The worst slew of the design at SS is again release 1.1's, 0.2886 ns at ``place11434/A`` (signoff's ``electrical``); release 1.2 had 0.3199 ns at its NAND2's select input.


Before and after
----------------

Figures of release 1.1 (run derivative-second-build), release 1.2 (run revision-eco) and this run, from each sign-off run's ``report.json`` and own checks:

===========================================  ===========================  ===========================  ============================================
Figure                                       Release 1.1                  Release 1.2                  Release 1.3
===========================================  ===========================  ===========================  ============================================
nets rerouted; masks that change             (base)                       145; 13, M1 to M7, V1 to V6  8; 7, M1 to M4, V1 to V3
setup, ``func`` SS / TT / FF (ps)            +5.1 / +133.9 / +199.8       +5.1 / +133.6 / +199.8       +5.1 / +133.6 / +199.8
setup, ``shift`` SS / TT / FF (ps)           +461.7 / +612.1 / +690.2     +461.8 / +612.2 / +690.2     +461.7 / +612.1 / +690.2
hold, both modes, SS / TT / FF (ps)          +18.9 / +17.4 / +5.0         +18.9 / +17.4 / +4.7         +20.6 / +17.4 / +5.0
hold from input ports, SS / TT / FF (ps)     +18.9 / +19.3 / +16.5        +18.9 / +19.0 / +16.5        +20.6 / +19.1 / +16.5
``clk_core`` insertion and skew, SS (ps)     305.8 and 56.3               305.8 and 56.3               305.8 and 56.3
mean clock arrival at SS, ``clk_core`` (ps)  259.979                      259.979                      259.982
mean clock arrival at SS, byte clocks (ps)   160.2 to 185.9               160.5 to 186.5               160.2 to 185.9
lane skew, a lane and a port (ps)            6.4 and 10.1                 7.2 and 10.9                 6.4 and 10.1
clock-pin slew, worst (ps)                   46.3 at TT                   47.4 at TT                   46.3 at TT
slew, worst at SS (ns)                       0.2886 (``place11434/A``)    0.3199 (NAND2 select)        0.2886 (``place11434/A``)
static IR drop, worst rail                   1.81%                        1.81%                        1.81%
power at TT, of it the clock network (mW)    51.18 and 10.42              51.18 and 10.42              51.18 and 10.42
wire length (um), vias                       663,673, 942,187             663,930, 942,428             664,022, 942,433
wire length on M5, M6, M7 (um)               80,547, 89,754, 12,792       80,612, 89,743, 12,799       80,547, 89,754, 12,792
wire capacitance (pF)                        115.067                      115.114                      115.136
placed cells, cell area                      87,131, 13,268.4 um2         87,131, 13,268.4 um2         87,131, 13,268.4 um2
DRC, LVS                                     clean on 125 windows, clean  clean on 125 windows, clean  clean on 125 windows and 3 more draws, clean
===========================================  ===========================  ===========================  ============================================

Where release 1.3 differs from release 1.1 outside its own paths, the cause is the new wiring:

* Extraction: 1,911 nets have another total capacitance than in release 1.1 (SS, the same at every corner), the eight changed nets among them. ``scripts/revision_neighbours.py`` (``make revision-neighbours``) measured how far each of the other 1,907 lies from a shape that the change added or took off: 1,875 within 0.1 um, 1,896 within 0.5 um and 1,897 within 2 um, on their own metal or crossing on another. Ten lie 2.1 to 15.2 um from every changed shape and changed by -0.097 to +0.031 fF (``access_rdata[10]`` -0.097 fF at 2.1 um, ``_000651_`` -0.067 fF at 10.5 um, ``_000890_`` +0.031 fF at 9.9 um, ``access_rdata[29]`` +0.021 fF at 5.8 um, and six under 0.01 fF); the extraction's cause for those ten was not found, and the script fails on them (listed under Not checked).
* Register paths: at SS 2,076 endpoints of ``func`` have another slack than in release 1.1; beside the four endpoints of the edit's own paths, the largest move is -5.5 ps of setup on the output ``hrdata[23]``, whose launching net ``_015429_`` (the QN of ``u_ahb.hrdata[23]``) runs 0.06 um from a new wire and gained 0.73 fF (6.00 to 6.73 fF in the path's report), and -5.1 ps on ``u_bridge.u_core_side.held_rdata[9]``. No worst figure of any corner comes from such a path.
* Port budgets: sign-off's ``at_mean_arrival`` takes as reference the register whose clock arrives nearest the domain's mean. The mean ``clk_core`` arrival at SS moved by 0.004 ps (clock nets beside the new wires, such as ``clock_quadrant_corner_3_4_net`` and ``clock_tap_19_net``, gained up to 0.14 fF), and the nearest register changed at SS (``u_output.u_fifo.store[1870]`` to ``u_crossbar.gen_pair[0].u_pair.hold_data[374]``) and at TT (``u_output.u_queue.entry_desc[830]`` to ``entry_key[1453]``). Every ``clk_core`` port budget moved with it: +1.67 ps of hold at SS (190 endpoints), -0.27 ps at TT, none at FF. The worst hold at SS (+18.9 to +20.6 ps, ``scan_in[4]``) and the worst setup at TT (+133.9 to +133.6 ps, ``out_ready``) are such port paths.
* Hold at FF (+5.0 ps), the byte clocks' arrivals, the clock skew and port skew, the clock-pin slew, the lane skew and the drop equal release 1.1's to the reported digits; M5 to M7 wire lengths are release 1.1's.

DRC windows of the new wiring
-----------------------------

``make revision-windows REV_DRAWS="whole=... seed1=... seed2=... seed3=..."`` (``scripts/revision_windows.py``) read each draw's windows from their GDS clips and the 539 shapes (wires, patches and via cuts on M1 to M4 and V1 to V3) that the change added (515) or took off (24), from ``revision_shapes.json``. The whole run's draw and three further draws, ``signoff run signoff/csi_capture_rev1.toml --only lock,drc --seed N -j 2`` for N = 1, 2 and 3 (each 64 to 67 min, run beside the sign-off), each passed ``drc`` with 3 of 3 items, and the release run's draw repeats the whole run's:

=========  =================================================================================  ======================
Draw       Windows of the 125 that hold changed shapes                                        Changed shapes in them
=========  =================================================================================  ======================
whole run  0, 8, 13, 27, 33, 34, 37, 43, 44, 47, 49, 51, 52, 60, 81, 103, 106, 117, 122 (19)  412 of 539
seed 1     1, 15, 23, 29, 31, 41, 44, 46, 53, 54, 59, 70, 91, 96, 118 (15)
seed 2     9, 11, 36, 45, 48, 50, 53, 63, 100, 105 (10)
seed 3     1, 7, 10, 12, 18, 34, 39, 43, 44, 45, 50, 53, 54, 63, 97, 110 (16)
all four                                                                                      531 of 539
=========  =================================================================================  ======================

By net, the four draws cover every changed shape of ``_012347_`` (121), ``revision_rdata`` (57), ``revision_rdata_n``, ``revision_select`` and both tie nets, 45 of 46 of ``access_rdata[20]`` and 266 of 273 of ``revision_select_n``. Not drawn: one shape of ``access_rdata[20]`` at (231.07, 235.05) to (231.11, 235.09) um, and seven of ``revision_select_n`` between (122.43, 218.95) and (122.68, 219.15) um. The window boxes are read from each clip's layout, the box of its densest small layer, and a shape counts where its box meets a window's box. The per-window lists are in ``windows.txt`` of this run's work folder (``/var/cache/csi_capture/r13_win2``).

Not checked
-----------

* DRC ran on the windows of four draws, not on the whole die; eight of the 539 changed shapes lie in no drawn window (above). The router's checker ran over the whole box of the new wiring on every round, with no marker left on a changed net, and the V1 corner rule was counted on the whole die.
* ``scripts/revision_neighbours.py`` fails on this build: ten nets whose extracted capacitance changed lie more than 2 um from every changed shape, by up to 15.2 um, with changes of -0.097 to +0.031 fF. Their wires are release 1.1's (``frozen``), and no worst figure moved through them; why the extraction changed there was not found.
* The checker's 200 markers in the box of the new wiring that touch no changed net were not compared with a check of release 1.1's database over the same box.
* The base was not routed again in this checkout (the rebuild reached global route byte for byte release 1.1's and was killed for memory in detailed route); its databases are those of run revision-eco's clean build, byte for byte release 1.1's.
* ``make signoff`` did not run as one command on release 1.3's database: its base half passed at ``eaa9e62`` and the ECO was signed off by ``make signoff-revision`` at ``9823926``.
