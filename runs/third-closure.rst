Third closure run
=================

The flow of the branch ``next-run`` (scan inputs buffered at their pins, a buffer for each register more than 45 um from its leaf buffer, leaves of at most 35 um), merged into main at commit ``f9102b0``, taken through detailed routing, the timing ECO with the launching-register fix of commit ``b363815``, the final report and the whole ``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record``. Placement, clock tree synthesis and global route are those of the branch's trial (runs/second-closure.rst, Trial of the next flow to global route, from the second closure run's floorplan); their inputs are unchanged by the merge, so ``make route`` started from that trial's ``5_1_grt.odb``.

Detailed route
--------------

``make route`` on 14 threads took 65 min 21 s and ended with no marker after seven iterations, at a peak of 34.9 GB. Pin access took 6 min 42 s, and the iterations::

    iteration   violations after   elapsed
    0           28,308             20 min 16 s
    1            3,154             19 min 17 s
    2            2,017              9 min 9 s
    3               59              5 min 27 s
    4               12              0 min 18 s
    5                7              0 min 8 s
    6                0              2 min 31 s

Timing ECO
----------

The second closure run had left one hold miss at FF (-0.6 ps on ``wdata_in[14]`` of port 2's buffer SRAM) whose path had only one cell with a slower flavour, its LVT launching flop. Read in an ECO session on that run's routed database and extraction, the swap procedure's list of candidates for that endpoint held the ``NOR2x1_R``, with no slower flavour, and the ``BUFx2_L``, and not the flop: a path's first point is the launching register's output, and the list skipped the first point since it has no stage before it. With the flop added as the last candidate of a hold path (``flow/scripts/eco_swap.tcl``, commit ``b363815``), the same session took that endpoint from -5.4 ps to +6.8 ps at FF, with the worst setup slack unchanged at +6.8 ps and no swap taken back.

``make final`` ran the ECO (extraction in a session of its own, then the swaps, on 6 threads) from 23:20 to 23:30 and the final stage to 23:37. With the flow's extraction and six scenes, before and after the swaps (``reports/.../eco_before_timing.txt`` and ``eco_timing.txt``)::

    scene     check        before (ps)   after (ps)
    func_SS   setup              -24.2          6.2
    func_SS   hold                 8.5          8.5
    func_TT   hold                 9.3          9.3
    func_FF   hold                 1.5          5.0
    func_FF   sram_hold            1.5          5.3
    shift_FF  hold                 8.0          8.0

25 endpoints were below the setup margin of 5 ps and took 17 swaps to faster cells; 15 were below the hold margin and took 16 swaps to slower ones; none was taken back, and no pin was over the slew limit.

Sign-off
--------

``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran from 23:37 to 00:13 for ``signoff run`` and wrote runs/signoff.csv::

    SIGNOFF FAIL csi_capture (not signed off): 25 passed; failed: drc, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record

The whole ``make signoff`` took 56 min 14 s, the own checks included, at a peak of 11.1 GB. ``slack``, ``clocks`` and ``electrical`` failed only on their pending rows, with nothing failing under them; the rows are removed. ``drc`` failed on one marker of the kit's V1.S.2. The figures of this run:

=====================  ===========================================================================================
Check                  Result
=====================  ===========================================================================================
setup                  met at SS, TT and FF in both modes, +6.2 ps at SS in ``func``
                       (``u_output.u_queue.arrive_key[40]`` to ``place_ahead[31]``)
hold                   met at SS (+8.4 ps), TT (+7.0 ps) and FF (+4.6 ps) in both modes, worst ``scan_in[7]`` to
                       its chain's first flop
clocks                 every item passes: register clock-pin slew at most 46.8 ps at TT against 60 (105.1 ps in
                       the second closure run), port skew of ``clk_core`` 22.3 ps against 44.4
electrical             no pin over 0.32 ns of slew (worst 0.306 ns); every port meets a buffer, ``scan_in[8]``
                       too
power                  50.89 mW at TT on the workload, 10.12 mW of it in the clock network
drop                   1.79% VDD, 1.95% VSS
DRC                    1 V1.S.2 marker on the 125 of 624 windows drawn, at (222.65, 165.41)
routing, LVS           no marker, clean
logic                  equivalence, RTL, gate simulation, crossings, structure, bench, coverage and mutants pass
=====================  ===========================================================================================

``rebuilt`` passed, but ``make views`` had not run on this run's final database, so it compared the committed views of the second closure run with the copies that the build folder still held from that run. Hold repair inserted 6,586 buffers at clock tree synthesis and 219 after global routing (6,472 and 129 in the second closure run).

The own checks, run by ``make signoff`` on the same extraction:

=====================  ===========================================================================================
Check                  Result
=====================  ===========================================================================================
clk_core tree          skew 65.4 ps at SS and 52.5 ps at FF (limit 80), insertion 308.2 ps and 219.5 ps (limit
                       350); the second closure run had 46.5 and 296.7 ps at SS
byte clocks            insertion to the capture flops at most 51.9 ps at SS (limit 180), to the rest of each
                       domain at most 303.0 ps (limit 350)
lane skew              at most 7.2 ps a lane and 10.6 ps a port (limits 40 and 80)
scan shift, reset      16 chains, 16,737 flops, every pattern returned; no unknown control output
netlist workload       276.0 words per 1000 core cycles on the final netlist with zero delay, no overflow (build
                       7 min, run 5 s)
SLVT share             5.5% (4,785 of 87,147 standard cells)
utilization            54.9% at the start, 58.1% final (cells and taps 13,514 um2, macros 12,172 um2)
=====================  ===========================================================================================

What is left
------------

The DRC marker is a router VIA12 on the M1 part of the ``CLK`` pin of clock gate ``_128000__clone_1002`` (an ``ICGx8DC``), dropped from the tap net ``clock_tap_72_net`` 18 nm, corner to corner, from one of that pin's own V1 cuts. The deck's V1.S.2 asks 23 nm; the technology LEF gives V1 only its 18 nm spacing, so neither pin access nor the router sees the rule. The probe of runs/second-closure.rst, now ``flow/scripts/cut_spacing.tcl``, finds 12 such pairs on the whole die of this run (15 in the second closure run), 10 of them on clock tap nets at clock gates and 2 on scan-enable nets at flops; only this one lies in a drawn window. In the second closure run every such router cut was the lower via of a VIA12 and VIA23 stack onto the pin's M1, beside the pin's own V1 to its M2 bar.

The fix is in the route stage: before detailed routing, ``flow/scripts/route_cut_spacing.tcl`` gives every V1 cut of every master, pin or obstruction, a V1 obstruction 5 nm wider on each side (1,167 in 114 masters), so that a router cut at the edge spacing from it is at 23 nm from the cut; after routing, ``flow/scripts/route_cut_report.tcl`` counts the pairs left on the whole die. On the second closure run's routed database the report counts its 15 pairs. The fix changes the route's inputs, so it needs a new detailed route of this run's global route.

Views
-----

``make views`` then built the hand-off views from this run's final database and sign-off output (9 min); of the committed views the Liberty models and the SHA-256 record changed, the LEF abstract and the constraints did not. ``signoff run signoff/csi_capture.toml --only lock,rebuilt --out build/signoff/rebuilt_check`` passed on them. runs/lane-skew-report.rst is this run's lane-skew report and runs/layout.png its layout picture.
