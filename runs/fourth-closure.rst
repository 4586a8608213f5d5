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

Timing ECO
----------

``make final`` ran the ECO (extraction in a session of its own, then the swaps, on 6 threads) from 01:26 to 01:37 and the final stage to 01:45. With the flow's extraction and six scenes, before and after the swaps::

    scene     check        before (ps)   after (ps)
    func_SS   setup              -18.0          5.7
    func_SS   hold                 5.7          5.7
    func_TT   hold                 6.7          6.7
    func_FF   hold                 1.3          5.4
    func_FF   sram_hold            1.3          5.6
    shift_FF  hold                 8.5          8.5

61 endpoints were below the setup margin of 5 ps and took 22 swaps to faster cells; 17 were below the hold margin and took 18 swaps to slower ones; none was taken back, and no pin was over the slew limit.

Views before the sign-off run
-----------------------------

signoff's ``rebuilt`` check compares the committed views with those that ``make views`` built from the run's final database, and it runs first. The views of this run were therefore built before the whole run: ``signoff run signoff/csi_capture.toml --only lock,parasitics,lvs,sdc --out build/signoff/csi_capture -j 12`` (15 min; the GDS is read by ``lvs`` and the constraints by ``sdc``, which ``scripts/view_sources.py`` requires) extracted the final database, and ``make views`` (4 min 32 s) built the views from it, of which the Liberty models and the SHA-256 record changed. They were committed, and the empty ``signoff/pending`` with them, before ``make signoff`` started.

Two whole runs were stopped within their first minutes: one started right after the final stage, before the views existed, which would have failed ``rebuilt``; and one started with the third closure run's ``drc`` row still in ``signoff/pending``, which fails a check that nothing fails under.

Sign-off
--------

``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran ``signoff run`` from 02:10 to 02:48 and wrote runs/signoff.csv::

    SIGNOFF PASS csi_capture: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures of this run:

=====================  ===========================================================================================
Check                  Result
=====================  ===========================================================================================
setup                  met at SS, TT and FF in both modes, +5.7 ps at SS in ``func``
                       (``u_crossbar.gen_pair[2].u_pair.hold_valid[2]`` to ``wd_in[8]`` of bank 5)
hold                   met at SS (+5.2 ps), TT (+3.9 ps) and FF (+2.0 ps) in both modes, worst ``scan_in[7]`` to
                       its chain's first flop
clocks                 every item passes: register clock-pin slew at most 47.4 ps at TT against 60, port skew of
                       ``clk_core`` 21.7 ps against 44.4
electrical             no pin over 0.32 ns of slew (worst 0.310 ns); every port meets a buffer
power                  50.88 mW at TT on the workload, 10.11 mW of it in the clock network, 1.73 mW leakage
drop                   1.79% VDD, 1.95% VSS
DRC                    0 markers on the 125 of 624 windows drawn (73,972 in the 18 rules that stock blocks break
                       too, not judged); 0 router V1 cuts under 23 nm from a cell's own cut on the whole die
routing, LVS           no marker, clean
logic                  equivalence, RTL, gate simulation, crossings, structure, bench, coverage and mutants pass
=====================  ===========================================================================================

The own checks, run by ``make signoff`` on the same extraction:

=====================  ===========================================================================================
Check                  Result
=====================  ===========================================================================================
clk_core tree          skew 64.7 ps at SS and 51.8 ps at FF (limit 80), insertion 307.7 ps and 218.9 ps (limit
                       350)
byte clocks            insertion to the capture flops at most 52.1 ps at SS (limit 180), to the rest of each
                       domain at most 303.6 ps (limit 350)
lane skew              at most 7.2 ps a lane and 10.6 ps a port (limits 40 and 80)
scan shift, reset      16 chains, 16,737 flops, every pattern returned; no unknown control output
netlist workload       276.0 words per 1000 core cycles on the final netlist with zero delay, no overflow (build
                       8 min 22 s, run 4 s)
SLVT share             5.5% (4,786 of 87,147 standard cells)
utilization            54.9% at the start, 58.1% final (cells and taps 13,514 um2, macros 12,172 um2)
=====================  ===========================================================================================

The whole ``make signoff`` took 56 min 35 s with the own checks, at a peak of 11.2 GB, and ended ``make signoff passed``. It ran in the working tree of commit ``8c36ab2``, on a build whose stages up to global routing were those of the third closure run, kept because their inputs' content had not changed; a ``make signoff`` from a clean checkout, which builds every stage, has not been run. ``signoff run`` draws 125 of the die's 624 DRC windows; the V1 corner rule is counted on the whole die by the route stage, the other rules only in the drawn windows.

``make own-checks-bad`` on the same final database then took each own check's spoilt input, and every check failed on it with the expected lines (doc/own_checks.rst). ``make check-floorplan`` (30 of 30 rules, and its spoilt database failed) and ``make early`` (5 passed) ran on this build's placement, as CI runs them.

``signoff run signoff/csi_capture.toml --release --out build/signoff/release -j 8`` on the same build, from 02:49 (beside the own checks and their spoilt inputs) to 03:38, 49 min::

    SIGNOFF PASS csi_capture: 30 passed; not applicable: frozen, antenna, levels, faults

Its ``record`` check, which compares runs/signoff.csv with the run's figures, passed too. It drew the same 125 DRC windows. This build is not a clean checkout's, so it is not yet the release build.
