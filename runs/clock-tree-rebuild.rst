clk_core tree rebuilt as an H-tree
==================================

The first routed build clocked ``clk_core`` through the tree builder's clusters and 8,088 ``BUFx4f`` balance buffers that raised early leaves toward the late ones. It reached 580.2 ps of insertion and 129.5 ps of skew at SS against 350 and 80 (runs/route-to-gds.rst). This run replaces that tree with one built by script, as the plan draws it, and judges it at clock tree synthesis and global route.

Structure
---------

``flow/scripts/core_clock_tree.tcl`` builds the tree on the ``clk_core`` sinks that ``clock_prepare.tcl`` holds off the tree builder, after the builder has made the byte-clock and ``hclk`` trees.

The L is three squares of 127 by 119 um (upper arm, corner region, lower arm), and the inner corner of the L is 123 um (Manhattan) from the centre of each. The ``clk_core`` pin now stands on the top edge straight above that corner (``flow/scripts/pins.tcl``), so the trunk runs 117 um down to a junction buffer at the corner, which drives three equal branches to the squares' centres. In each square a two-level H reaches four quadrant buffers and then sixteen tap points. The leaves below the taps are buffers for free registers and clones of the register's own clock gate for gated ones, so that a gated register and a free one are equally deep. Each SRAM clock gate stands at its macro's clock pin as a leaf.

==========  =============================================  ========  ====================================
Stage       Cell                                           Count     Placed at
==========  =============================================  ========  ====================================
root        ``BUFx24_ASAP7_75t_SL``                        1         the clk_core pin
junction    ``BUFx24_ASAP7_75t_SL``                        1         the inner corner of the L
square      ``BUFx24_ASAP7_75t_SL``                        3         each square's centre
quadrant    ``BUFx24_ASAP7_75t_SL`` or smaller             12        each quadrant's centre
tap         ``BUFx12`` to ``BUFx24``                       194       the sixteen tap points of a square
leaf        ``BUFx4`` to ``BUFx24``, or ``ICGx2`` to       1,119     the centre of its registers
            ``ICGx8DC``, sized to the load
==========  =============================================  ========  ====================================

A leaf drives at most 32 registers within 50 um (half perimeter), and a tap at most 8 leaves of its area. The 116 register clock gates of synthesis became 959 leaf gates, 843 of them clones with the original's ``ENA`` and ``SE`` inputs. Every stage is SLVT: with LVT the six stages came to about 400 ps at SS in the trials below. The nets from the root down to the quadrants carry a non-default rule of 0.16 um width on M6 and M7 (0.12 um on M5) at double spacing. ``flow/scripts/clock_balance.tcl`` then sizes quadrant buffers, taps and leaves one step at a time toward the median leaf arrival, two rounds, and adds no cell.

.. figure:: clock-tree.png
   :width: 60%

   The clk_core tree of the last clock-tree stage below, drawn from its database by ``flow/scripts/clock_picture.tcl`` (``make clock-picture``) as lines from each driver to its loads: root, junction and square wires in red, quadrant wires in orange, tap wires in purple, over the banks and buffers in green. The lines show connections, not routes.

Trials
------

Each trial built the trees on a placed database in a scratch session and read the slow-corner arrivals with the flow's placement estimate. The first five ran on the placement of the first routed build, the rest on this run's placement with the ``clk_core`` pin still at x = 180 um. The clock wires were estimated at M5's resistance up to trial 8 and at M6's from trial 9, since M6 is the middle of the M5 to M7 range the trees are routed on.

===  ===========================================================  ===============================  ============
No.  Tree                                                         Late arrival at leaf outputs     Note
===  ===========================================================  ===============================  ============
2    gate clones as leaves, trunk buffers at the junction,        192 to 378 ps at sinks           1,023 gates
     regions over taps, LVT
4    branches halfway between junction and regions, gates as      191 to 314 ps at sinks           skew 122 ps
     taps, LVT
6    as 4, on this run's placement                                234 to 316 ps                    regions 135 to 180 ps
7    as 6 with 60 um spans and leaf sizing                        223 to 334 ps                    worse
8    H-tree from the L's inner corner, LVT                        348 to 446 ps                    M5 estimate
9    as 8                                                         316 to 400 ps                    M6 estimate
10   as 9, SLVT, taps of 8 leaves                                 273 to 340 ps                    chosen
===  ===========================================================  ===============================  ============

Trials 2 to 7 placed buffers at the centres of their loads. Their arrivals spread at every level where one net reached loads at very different distances: 181 ps through the region stage of trial 2, whose net ran 130 um into the upper arm, against 62 ps for a region in the corner. The H-tree gives every path from the junction the same wire lengths down to the tap points, and its spread at the quadrants was 14 ps.

Result at clock tree synthesis
------------------------------

``make cts`` on 8 threads took 10 minutes 33 seconds, against 43 minutes for the first build's balance rounds. Arrivals at the slow corner with the flow's estimate, after balancing::

    [INFO FLW-0992] clk_core junction         1 pins, arrival 55.7 to 55.7 ps, median 55.7 ps
    [INFO FLW-0992] clk_core squares          3 pins, arrival 115.4 to 124.8 ps, median 121.8 ps
    [INFO FLW-0992] clk_core quadrants       12 pins, arrival 166.9 to 180.1 ps, median 175.2 ps
    [INFO FLW-0992] clk_core taps           194 pins, arrival 193.7 to 243.5 ps, median 234.6 ps
    [INFO FLW-0992] clk_core leaves         148 pins, arrival 228.0 to 293.5 ps, median 247.2 ps
    [INFO FLW-0992] clk_core leaf gates     971 pins, arrival 222.0 to 295.1 ps, median 274.9 ps
    [INFO FLW-0992] clk_core leaf outputs  1119 pins, arrival 248.3 to 322.9 ps, median 298.7 ps

The quadrant-to-tap stage adds most of the spread (13 ps at the quadrants, 50 ps at the taps), because the quadrants carry from a few to about thirty taps each.

==================================  =======================  =======================
Figure (flow estimate)              First build              This run
==================================  =======================  =======================
clk_core late insertion, SS         585.3 ps                 327.9 ps
clk_core late arrival spread, SS    183.2 ps                 about 75 ps
setup after repair, SS              -33.9 ps                 +5.7 ps
hold after repair, SS               -59.5 ps (501)           -66.5 ps (95)
hold after repair, FF               -59.7 ps (2,667)         -43.4 ps (522)
hold buffers                        21,065                   8,596 (the cap of 10%)
balance buffers                     8,088                    none
==================================  =======================  =======================

With ``scan_en`` free in the flow's constraints, the shift paths are repaired for hold as well. The worst hold endpoint left after the cap is a scan input in port 1's byte domain, where a capture flop clocked about 35 ps after the pin precedes a flop of the rest of the domain on the chain.

Global route
------------

The first global route of this tree (``make global-route`` on 14 threads) reserved more of M2 and M3 for the detailed router (adjustments of 0.5 and 0.35 in place of the platform's 0.25), because 20,205 of the 37,739 violations after the first detailed-route iteration of the first route lay on M2 and 9,458 on M3 (end-of-line keep-out 9,639 and shorts 3,285 on M2 alone). Global routing then ran 24 of its 30 extra iterations for overflow in 26 minutes without ending, and was stopped. The reservation was taken out again.

With the platform's adjustments the global route ended after all 30 extra iterations with overflow, in 39 minutes::

    M4                   878745        186417           21.21%             1 /  0 / 29
    M6                   736170        126340           17.16%             3 /  0 / 13
    Total               5283265       1286718           24.35%             4 /  0 / 42
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report puts the overflow over bank 3 at y = 162 um, where M6 is the only horizontal layer with free tracks (six a gcell), on a tap net, a gate clone's net and the crossbar's write data to pair 0::

    srcs: net:clock_tap_12_net net:_128066__clone_178_gclk ... net:u_crossbar.corner_write_data\[160\]
    comment: capacity:6 usage:7 overflow:1

The cause is the tree. Several of the upper arm's tap points lie on a bank (x = 47.6 and 111.1 um fall on banks 0 and 3), so a tap stood at a bank's edge and drove leaves on both sides across it, and the square and quadrant nets, wide at 0.16 um, took about five M6 tracks each where they crossed the banks. The tree now splits the leaves of a tap area at every macro between them, places each tap at its tap point or the nearest point of its leaves' bounding box, moves any tree buffer off a macro to the side of its loads, and keeps the square and quadrant nets at the minimum width with double spacing. Only the root and junction nets, which cross no bank, stay wide.

The same tree at clock tree synthesis, slow corner, flow estimate::

    [INFO FLW-0992] clk_core squares          3 pins, arrival 107.6 to 121.1 ps, median 119.5 ps
    [INFO FLW-0992] clk_core quadrants       12 pins, arrival 152.4 to 173.9 ps, median 171.9 ps
    [INFO FLW-0992] clk_core taps           211 pins, arrival 184.3 to 253.5 ps, median 232.3 ps
    [INFO FLW-0992] clk_core leaf outputs  1119 pins, arrival 215.0 to 337.8 ps, median 299.3 ps

Moving the upper square's buffer off bank 1 widened the spread at the quadrants from 13 to 21 ps, and taps off their points widened it at the taps, so the leaf outputs spread over 123 ps in this estimate, against 75 ps with every tap at its point. Setup after repair was +1.7 ps at SS, hold -66.5 ps at SS (88 endpoints) and -43.4 ps at FF (509), with the hold buffers at their cap.

Test controls
-------------

That clock-tree database still held ``test_mode`` and ``scan_en`` by case analysis, and ``test_mode`` reached 991 pins through one buffer. The flow's synthesis step copies the constraints into ``1_2_yosys.sdc`` when it runs, and the floorplan stage reads that copy, so the flow's constraints (``flow/csi_capture.flow.sdc``), written after the last synthesis, had never reached the flow. The floorplan stage now takes a fresh copy of the constraints before it starts, and the flow's constraints find the functional file from the results folder. A new floorplan has no case analysis in its constraints, and the design is placed, clocked and routed globally again from it.

Hold buffers by class
---------------------

The hold buffers of the first clock-tree database of this tree, each followed to the pins that its chain ends on (``hold*`` instances in ``4_cts.odb``, 11,196 in all with those of placement)::

    6859 ('SDFHx1:SI',)
     430 ('SDFHx1:D',)
     423 ('INVx1:A', 'SDFHx1:SI')
     394 ('BUFx2:A',)
     359 ('OAI21x1:A1', 'SDFHx1:SI')
     350 ('macro:wd_in',)

About 7,800 of them serve shift paths, from one scan flop's output to the next flop's scan input, which the flow repairs because ``scan_en`` is free in its constraints. Neighbours on a chain, stitched by location before the tree exists, hang on different leaves, whose arrivals differ by up to the tree's spread, and a shift path is a few picoseconds long. The 350 at the banks' write-data pins are the SRAMs' 50 ps hold. Functional register-to-register paths take fewer than a thousand. The shift paths are therefore the class to fix at its cause: a chain order that follows the clock tree, so that each hop goes from a later leaf to an earlier one or stays on one leaf.

Balance points, scan order and the test controls' crossings
-----------------------------------------------------------

Moving buffers off the macros left the H's branches unequal. Each quadrant buffer, each square buffer and the junction now stands at the point of its box, clear of the macros and the notch, whose Manhattan distances to its loads differ least (``balance_point`` in ``core_clock_tree.tcl``), computed from the taps up. The junction's point is (125.0, 120.8) um, beside the inner corner. Resizing the leaves in the balance moved as many leaves out of the band as into it, so the balance now sizes quadrant buffers and taps only, over five rounds. At clock tree synthesis on the placement with free test controls::

    [INFO FLW-0992] clk_core squares          3 pins, arrival 115.3 to 123.0 ps, median 122.5 ps
    [INFO FLW-0992] clk_core quadrants       12 pins, arrival 161.5 to 178.7 ps, median 174.4 ps
    [INFO FLW-0992] clk_core taps           216 pins, arrival 193.9 to 257.0 ps, median 238.4 ps
    [INFO FLW-0992] clk_core leaf outputs  1158 pins, arrival 250.8 to 337.8 ps, median 302.1 ps

``flow/scripts/scan_reorder.tcl`` then orders each chain's flops by their clock driver, latest arrival first, in bands of 10 ps walked nearest-first, keeping each chain's ends, its flops and every synchronizer's stages together::

    [INFO FLW-0955] Scan chains reordered: 15699 scan inputs moved, 2 buffers without loads removed.

Before repair, hold failed on 467 endpoints at SS and 1,514 at FF, against 686 and 2,826 in the same stage without the reorder. In a scratch run of the whole stage on the first placement of this tree, the reorder halved the hold endpoints (12,871 to 6,123), and hold repair ended complete with 3,937 buffers instead of stopping at its cap of 8,596, with hold met at both corners (+27.9 ps at SS, +10.3 ps at FF) and setup at +3.8 ps.

With the test controls free, setup repair met 11,327 failing endpoints and ended at -932 ps, all at scan enables and clock-gate test inputs in the byte and register domains::

    final |       3 |     377 |       91 |     29 |     0 |    +0.1% | -932.373 |   -26604.9 | -2031640.6 |   7685 | gen_port\[2\].u_capture.valid_q\[2\]$_DFF_P_/SE

The input delays of ``test_mode`` and ``scan_en`` count from ``clk_core``, so their paths into the other domains were timed as crossings between unrelated functional clocks. The controls are static in functional use and change only with the clocks stopped or on the test clock, and sign-off holds them by case analysis in both modes, so the flow's constraints cut their paths into the byte and register domains.

The clock-tree stage was run again with that cut and the scan reorder on a new placement. The tree, slow corner, flow estimate::

    [INFO FLW-0992] clk_core squares          3 pins, arrival 114.5 to 121.5 ps, median 121.5 ps
    [INFO FLW-0992] clk_core quadrants       12 pins, arrival 160.5 to 177.4 ps, median 172.2 ps
    [INFO FLW-0992] clk_core taps           201 pins, arrival 191.7 to 251.5 ps, median 231.5 ps
    [INFO FLW-0992] clk_core leaf outputs  1088 pins, arrival 257.3 to 328.1 ps, median 298.2 ps

After repair, hold was met at SS (+12.6 ps) and missed by 15.4 ps on 3 endpoints at FF, with 8,601 hold buffers, the cap. Setup failed by 79.2 ps at SS on 1,294 endpoints, the worst at a clock gate's SE pin (``_128041_/SE``), where ``test_mode`` arrived through its buffer tree against a gate clocked at its tap. Both controls are static wherever sign-off times the block, so the flow's constraints now time no path from them at all and leave their nets to design repair's rules.

At the same time signoff's early check on that placement failed ``constrained`` on the six spare flops, whose clock pins were tied low. The spare flops are now clocked by ``clk_core`` and hang on a leaf of the tree.
