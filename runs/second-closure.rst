Second closure run
==================

The ``clk_core`` tree with parallel quadrant buffers (doc/floorplan.rst, Clock trees) taken from the placement of the first closure run (commit ``4aefbc4``, runs/first-closure.rst) through clock tree synthesis, global and detailed routing, the timing ECO and the final report, with the flow of commit ``9be3042``. Placement did not run again: its inputs are those of ``4aefbc4``, since the spare cells take their supplies at the ECO's ``global_connect``, which lifts their dont_touch for it.

Clock tree synthesis
--------------------

``make cts`` on 8 threads took 12 min 47 s. The tree has the root and junction, 4 square buffers (two in the corner region), 28 quadrant buffers, 172 taps and 1,052 leaves (150 buffers and 902 clock gates). The level arrivals at SS with the flow's estimate (``FLW-0992``)::

    clk_core junction         1 pins, arrival 57.8 to 57.8 ps, median 57.8 ps
    clk_core squares          4 pins, arrival 112.4 to 120.3 ps, median 120.3 ps
    clk_core quadrants       28 pins, arrival 162.8 to 174.3 ps, median 172.8 ps
    clk_core taps           172 pins, arrival 196.6 to 215.5 ps, median 207.4 ps
    clk_core leaves         150 pins, arrival 229.3 to 250.6 ps, median 235.7 ps
    clk_core leaf gates     902 pins, arrival 229.0 to 253.7 ps, median 241.6 ps
    clk_core leaf outputs  1052 pins, arrival 252.1 to 287.3 ps, median 266.9 ps

The first closure run's tree spread its leaf outputs over 246.4 to 340.7 ps. The taps' inputs now arrive within 18.9 ps of each other, against 60.4 ps, since no quadrant buffer drives more than 8 taps or 40 fF. Hold repair at a margin of 15 ps inserted 6,472 buffers (5,290 for the first closure run's tree). The flow's report (``reports/.../cts_timing.txt``, the flow's estimate)::

    corner check    WNS (ps)     TNS (ps)  failing
    slow   setup         1.2          0.0        0
    slow   hold         31.6          0.0        0
    fast   setup       211.3          0.0        0
    fast   hold         10.4          0.0        0

Global route
------------

The first global route of this tree stopped at once with the error that had stopped it on the branch::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (278, 316) usage=65443 limit=3300

The gcell (278, 316) lies at (158.5, 180.4) um in the corner region and holds only logic cells, no clock buffer. Global routing alone (``global_route`` with two extra iterations, without pin access, on 4 threads) was run on the clock-tree database four ways:

===============================================  ==============
rules on the clock nets                          global route
===============================================  ==============
trunk rule and double spacing on square nets     GRT-0228
no rule on any net                               no overflow
trunk rule only                                  no overflow
double spacing on square nets only               no overflow
===============================================  ==============

The branch's own trial, with the double-spacing rule taken off its quadrant nets as well, had stopped the same way. The count wraps only when both rules are present, which points at the router's handling of two rules rather than at the tree. ``flow/scripts/core_clock_tree.tcl`` now keeps the trunk's rule (0.16 um on M6 and M7 at double spacing) and gives the square and quadrant nets the default rule.

The second global route then ended with no overflow, but design repair stopped on its first net with a dont_touch load::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'gen_port\[0\].u_capture.data_q\[4\]$_DFF_P_/SE' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_en_tree_0_160

Repair after global routing now aims 25% under the slew limit (``ROUTE_SLEW_MARGIN``), for the clock gates' ``SE`` nets that the first closure run left at 0.39 ns against 0.32 in signoff's extraction, and with that margin it reached a scan-enable net of the capture flops, which are dont_touch. ``flow/scripts/route_prepare.tcl`` holds the 197 signal nets into dont_touch cells through the repairs, and ``route_report.tcl`` releases them before the database is written.

The third global route took 16 min 32 s on 14 threads (pin access 9 min 51 s, routing 1 min 21 s) and ended with no overflow::

    Total          5971787       1173423           19.65%             0 /  0 /  0

Design repair found 55 slew violations and inserted 64 buffers in 42 nets, and hold repair at a margin of 10 ps inserted 129 buffers. The flow's report (``reports/.../global_route_timing.txt``, global-route estimate)::

    corner check    WNS (ps)     TNS (ps)  failing
    slow   setup         0.7          0.0        0
    slow   hold         29.7          0.0        0
    fast   setup       222.8          0.0        0
    fast   hold          3.3          0.0        0

The own clock check on a copy of this database with the placement estimate (``CHECK_PARASITICS=estimate``, scripts/check_clocks.tcl) passed: ``clk_core`` skew 35.5 ps at SS and 32.5 ps at FF, insertion 288.1 ps and 204.5 ps. The first closure run's tree read 134.4 ps of skew at SS from signoff's extraction, so the routed figure below is the one that counts.

Detailed route
--------------

``make route`` on 14 threads took 71 min 24 s (85 min in the first closure run) and ended with no marker after seven iterations, at a peak of 34.9 GB. Pin access took 8 min 5 s, and the iterations::

    iteration   violations after   elapsed
    0           28,473             18 min 35 s
    1            3,323             22 min 8 s
    2            2,185             13 min 13 s
    3               34              5 min 27 s
    4, 5             5              0 min 34 s
    6                0              1 min 46 s

The types after the first iteration, by layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    243      0    117      0     61      0      6      0
    EOL                  0   1375      0    271      0    123      0      6      0      5      0      0
    Metal Spacing      144    737      0   1481      0    108      0     58      0     26      0      0
    Recheck             23   5154      0   3434      0    747      0    148      0     37      0      2
    Rect Only            0      0      0      0      0      0      0     19      0      0      0      0
    Short                0   2782     92    736     16    156     23    104      8    138      4      1
    eolKeepOut           0   8586      0    898      0    527      0     40      0     37      0      0

The counts are close to the first closure run's, as the placement is the same. The first ``make final`` after this route reused the first closure run's ECO database: the final stage's key named ``$(ECO)`` before ``flow/eco.mk`` defined it, so the name was empty. ``flow/flow.mk`` now defines it with the other stage results (commit ``3d0859f``), and the signoff run that had started on the stale database was stopped.

Timing ECO
----------

``make final`` ran the ECO (extraction in a session of its own, 1 min 6 s, then the threshold-voltage swaps, 8 min 13 s, on 6 threads) from 19:04:52 to 19:14:11. With the flow's extraction and six scenes, before and after the swaps (``reports/.../eco_before_timing.txt`` and ``eco_timing.txt``)::

    scene     check        before (ps)   after (ps)
    func_SS   setup               -5.7          6.8
    func_TT   hold                14.2         14.2
    func_FF   hold                -5.4         -0.6
    func_FF   sram_hold           -5.4         -0.6
    shift_FF  hold                10.2         10.2

45 endpoints were below the setup margin of 5 ps and took 9 swaps to faster cells; 7 were below the hold margin and took 5 swaps to slower ones, and none was taken back. One hold endpoint at FF, an SRAM input, was left at -0.6 ps with no slower cell on its path. No pin was over the slew limit with the flow's extraction, so no slew swap was made. The ECO's ``global_connect``, with dont_touch lifted, tied the spare cells' supply pins.

Final stage and sign-off
------------------------

The final stage (report, fill check and GDS, 8 min) wrote ``6_final.odb`` and ``6_final.gds``. ``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` then ran the whole sign-off on it, from 19:22 to 19:57, and wrote runs/signoff.csv::

    SIGNOFF FAIL csi_capture (not signed off): 23 passed; failed: grid, ir; open: slack, clocks, electrical, rebuilt

Grid and drop failed only on their pending rows, which no longer had a miss under them: the spare cells' supply pins are tied, and the drop is 1.77% on VDD and 1.94% on VSS against 3%. The rows are removed. The figures of this run:

=====================  ===========================================================================================
Check                  Result
=====================  ===========================================================================================
setup                  met at SS, TT and FF in both modes, +6.8 ps at SS in ``func``
hold                   met at SS (+24.1 ps) and TT (+14.1 ps); -0.6 ps at FF on 1 of 35,613 endpoints in both
                       modes, ``gen_port[2].u_decoder.entry[14]`` to ``wdata_in[14]`` of port 2's buffer SRAM
clocks                 38 of 40 items; port skew passes (46.7 and 51.5 ps on one register in the first closure
                       run); register clock-pin slew 105.1 ps at TT on 6 of 16,743 pins against 60, worst
                       ``gen_port[2].u_buffer.lost[6]``
electrical             no pin over 0.32 ns of slew (26 to 54 in the first closure run); ``scan_in[8]`` meets its
                       chain's first flop with no buffer between
power                  50.48 mW at TT on the workload, 9.70 mW of it in the clock network (13.65 mW in the first
                       pass)
drop                   1.77% VDD, 1.94% VSS
DRC                    0 markers on the 125 of 624 windows drawn
routing, LVS           no marker, clean
logic                  equivalence, RTL, gate simulation, crossings, structure, bench, coverage and mutants pass
=====================  ===========================================================================================

The views of this run (``make views``) were then copied to ``views/csi_capture``, and ``signoff run signoff/csi_capture.toml --only lock,rebuilt --out build/signoff/rebuilt_check`` passed with the pending row for ``rebuilt`` removed.

The own checks, run by ``make signoff`` on the same extraction:

=====================  ===========================================================================================
Check                  Result
=====================  ===========================================================================================
clk_core tree          skew 46.5 ps at SS and 46.9 ps at FF (limit 80), insertion 296.7 ps and 221.1 ps (limit
                       350); the first closure run had 134.4 and 132.9 ps of skew and 388.4 ps of insertion at SS
byte clocks            insertion to the capture flops and to the rest of each domain within 180 and 350 ps at
                       both corners
lane skew              at most 7.3 ps a lane and 11.0 ps a port (limits 40 and 80)
scan shift, reset      16 chains, 16,737 flops, every pattern returned; no unknown control output
netlist workload       276.0 words per 1000 core cycles on the final netlist with zero delay, no overflow (build
                       6 min 51 s, run 3 s)
SLVT share             5.2% (4,492 of 87,111 standard cells)
utilization            54.9% at the start, 58.1% final (cells and taps 13,504 um2, macros 12,172 um2)
=====================  ===========================================================================================

``make own-checks-bad`` on the same final database then took each own check's spoilt input, and every check failed on it with the expected lines. The spoilt inputs had last run on the first pass's clock-tree database.

What is left
------------

Three items keep the run from SIGNOFF PASS.

The hold miss of 0.6 ps at FF is on an SRAM input of port 2's buffer, on a path of an LVT flop, a ``BUFx2`` and a ``NOR2x1``, both RVT. Only the flop had a slower flavour, and the ECO left it as it was.

Of the six register clock pins over 60 ps at TT (read again from signoff's SPEF in an OpenSTA session of our own, which gave the same 105.1 ps), one is ``gen_port[2].u_buffer.lost[6]``, 117 um from the leaf buffer of the byte-clock tree that the tree builder gave it, and five are crossbar registers (``u_crossbar.gen_pair[0].u_pair.hold_data[283]`` and four more) at 65.7 to 67.9 ps, at the far end of the net of clock gate ``_128060__clone_199``, which drives 17 registers over 30 by 11 um from its left end. The branch ``byte-clock-far-sinks``, merged into ``next-run``, gives every register more than 45 um from its leaf buffer a buffer of its own at its centre. On this run's clock-tree database it added two, and the pin's slew fell from 99.7 to 12.8 ps with the placement estimate. Its global route on 3 threads ended with no overflow, setup +0.1 ps and hold +2.2 ps (flow's estimate). The leaf gates' span (``CLOCK_LEAF_SPAN``, 50 um) and their place at the centre of their registers are the next change for the other five.

``scan_in[8]`` meets the first flop of its chain directly. The scan stitch connects each scan input's port to the chain without a buffer, since port buffering skips the scan inputs, which have no load in the netlist, and the other fifteen inputs had a repair or hold buffer there by chance. The branch ``next-run`` buffers each scan input at its pin in the stitch; that changes the placement.

DRC passed on the 125 windows drawn. A probe of the routed database (not part of the flow) found 15 router V1 cuts within 23 nm, corner to corner, of a cell's own V1 cut, the case of the kit's V1.S.2 that the first closure run showed twice in its drawn windows; 13 of them are tap nets at clock gates' ``CLK`` pins. The technology LEF gives the router only the edge spacing of V1. Rerouting those nets on the routed database (cut blockages 5 nm wider than the cells' cuts, the nets' wires destroyed, ``detailed_route``) swept the whole die, and was stopped after 52 minutes on 3 threads at 30 GB, still in its first iteration.

Trial of the next flow to global route
--------------------------------------

The branch ``next-run`` at commit ``b119c79`` holds three flow changes that no routed run has used yet: a buffer at each scan input's pin, a buffer for each register more than 45 um from its leaf buffer on the built trees, and leaves of at most 35 um (``CLOCK_LEAF_SPAN``, 50 before). Its ``make global-route`` (placement, clock tree synthesis and global route from the floorplan of this run, 42 min) gave:

* a ``BUFx4f`` at the pin of every scan input, in front of any hold buffer;
* 1,316 leaves (1,150 of them clock gates) where this run has 1,052, and 30 gated leaf nets with a register more than 25 um from its gate where this run has 107; the leaf outputs arrive within 249.0 to 287.8 ps at SS with the flow's estimate (252.1 to 287.3 ps here);
* two far-register buffers, as on this run's clock-tree database;
* no global-route overflow, and with the flow's estimate after repair setup +0.1 ps and hold +17.8 ps at SS, setup +205.3 ps and hold +6.9 ps at FF.
* the own clock check with the placement estimate on a copy of its global-route database: ``clk_core`` skew 40.2 ps at SS and 35.4 ps at FF, insertion 289.2 ps and 207.0 ps (35.5 and 288.1 ps at SS with the same estimate on this run's).

It has not been routed, so whether the six clock pins come under 60 ps and the scan input passes the port-buffer check is not yet known.
