Fourth closure run
==================

The third closure run's global route (runs/third-closure.rst) routed again with V1 obstructions around the cells' own V1 cuts (branch ``v1-spacing``, merged into main at commit ``12445c7``), then the timing ECO, the final report and the whole ``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record``. Synthesis, floorplan, placement, clock trees and global route are the third closure run's, whose inputs the change leaves alone.

Diagnosis
---------

The third closure run's one DRC marker, V1.S.2 at (222.65, 165.41), is a router cut on ``clock_tap_72_net``, the lower cut of a VIA12 and VIA23 stack that the router dropped on the M1 part of the ``CLK`` pin of clock gate ``_128000__clone_1002`` (``ICGx8DC``), 18 nm above one of the pin's own V1 cuts between its M1 and its M2 bar, with the edges offset by 10 nm. The kit's deck asks 23 nm between the corners of two V1 cuts; the technology LEF gives V1 only an 18 nm spacing, so neither pin access nor the router sees the rule. Read on the whole die with ``flow/scripts/cut_spacing.tcl``, the third closure run's routed database holds 12 such pairs, 10 on clock tap nets at clock gates and 2 on scan-enable nets at flops, all 18 nm apart in y; the second closure run's held 15, the first closure run's 14, and of these the first and third showed 2 and 1 in the 125 windows that signoff draws. A reroute of the affected nets on the routed database had swept the whole die (runs/second-closure.rst), so the fix goes before detailed routing.

Fix
---

``flow/scripts/route_cut_spacing.tcl`` (``PRE_DETAIL_ROUTE_TCL``) adds to every master, before detailed routing, a V1 obstruction over each of its own V1 cuts, pins and obstructions alike, 5 nm wider on each side: 23 nm, the deck's corner spacing (``ROUTE_CUT_CORNER_SPACING``), less V1's 18 nm spacing. A router cut at 18 nm from the obstruction's edge is then at least 23 nm from the cut in every direction. Pin access sees the obstructions as the cell's own shapes, and the router checks its cuts against them. OpenDB cannot take a box out of a master again, so the 1,167 obstructions in 114 masters stay in the database's masters; the GDS takes the cells' layout from the kit. ``flow/scripts/route_cut_report.tcl`` (``POST_DETAIL_ROUTE_TCL``) then counts the pairs left on the whole die into ``reports/.../route_cut_spacing.txt``; on the second closure run's routed database, routed without the obstructions, it counted that run's 15 pairs.

Detailed route
--------------

``make route`` on 14 threads took 74 min 55 s (the third closure run's own checks and views ran beside it for its first 50 minutes) and ended with no marker after seven iterations, at a peak of 36.6 GB. Pin access took 6 min 29 s, as before. The iterations::

    iteration   violations after   elapsed
    0           27,961             19 min 2 s
    1            3,264             20 min 38 s
    2            2,216             15 min 48 s
    3               72              6 min 25 s
    4                9              0 min 41 s
    5                9              0 min 25 s
    6                0              2 min 58 s

The count after routing::

    [INFO FLW-0978] Router V1 cuts near a cell's own cut: 0 under 0.023 um corner to corner, 0 under the edge spacing

against 12 in the third closure run, with 264,960 router V1 cuts checked against 262,925 cell cuts.
