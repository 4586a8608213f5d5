Route to GDS
============

The first routing of the full design that ended, from the global-routed database of ``first-route.rst`` (the same ``5_1_grt.odb``, built from the frozen RTL at ``ccb9663`` with the flow of ``6842af8``). It decides that detailed routing of this database converges when it is left to run: the first three iterations reroute every net and take most of the time, and the later ones work only on the markers.

Detailed route
--------------

``make route`` on 14 threads (``ROUTE_CORES``) with at most 8 iterations (``DETAILED_ROUTE_END_ITERATION``), alone on the machine. The stage took 3 h 28 min and 38 GB of memory at its peak. The router's own lines, one group an iteration::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 37739.
    [INFO DRT-0267] cpu time = 08:36:25, elapsed time = 00:39:09, memory = 31292.73 (MB), peak = 34626.08 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 5684.
    [INFO DRT-0267] cpu time = 12:37:25, elapsed time = 00:57:19, memory = 33204.87 (MB), peak = 37149.14 (MB)
    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 4844.
    [INFO DRT-0267] cpu time = 11:01:31, elapsed time = 00:51:01, memory = 32481.35 (MB), peak = 37149.14 (MB)
    [INFO DRT-0195] Start 3rd optimization iteration.
    [INFO DRT-0199]   Number of violations = 202.
    [INFO DRT-0267] cpu time = 06:35:39, elapsed time = 00:30:27, memory = 32275.29 (MB), peak = 37149.14 (MB)
    [INFO DRT-0195] Start 4th optimization iteration.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0195] Start 5th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0195] Start 6th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0195] Start 7th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0267] cpu time = 02:02:13, elapsed time = 00:09:25, memory = 31561.05 (MB), peak = 37149.14 (MB)
    [INFO DRT-0195] Start 8th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 1.
    Viol/Layer          M2
    Metal Spacing        1

The one marker left (``5_route_drc.rpt``) is an M2 spacing between net ``net8630`` and the pin or obstruction of bank 6's SRAM, at (205.18, 112.58) um. Wire length is 759,215 um with 1,121,455 vias; nothing is routed on M1, M8 or M9.

Diagnosis. The stopped run of ``first-route.rst`` was read as slow to converge. With the same input and the same thread count the figures repeat exactly (37,739 and 5,684), and the drop comes after the second iteration: the router's first three iterations rip up and reroute every net in every tile, whatever its markers, so they cost about the same (39 to 57 minutes each), and from the fourth on it reroutes only around markers (202 after 30 minutes, then minutes each). The causes suspected there, clock nets held to M5 and above and the balance chains, are not confirmed or ruled out by this run; they would show as a lower count after the first iteration.

Fill and final stage
--------------------

``5_3_fillcell`` placed 108,355 fill cells in 23 s. ``make final`` took 9 minutes for the final report (OpenRCX extraction, the SPEF read at each corner) and 18 s for the GDS merge, whose two SRAM masters are empty by ``GDS_ALLOW_EMPTY``. The cells are unchanged from global routing: 108,475 standard cells without taps and fill (16,737 flops, 146 clock gates, 9,967 clock buffers, 25,711 repair buffers), 8,195 taps and 12 macros.

Timing in the final report, from the flow's extraction read at each corner (``final_timing.txt``), in ps:

=======  ===================  =====================
Corner   Setup                Hold
=======  ===================  =====================
SS       -49.1, 98 endpoints  -71.4, 488 endpoints
FF       +213.6               -85.6, 3,274 endpoints
=======  ===================  =====================

clk_core latency is 383.9 to 580.2 ps at SS (skew 196.3 ps) and 244.6 to 391.0 ps at FF (skew 146.4 ps), against 350 and 80.

.. figure:: layout.png
   :width: 60%

   The final database (``make layout-picture``): macros in green, cells in blue, clock-tree and balance buffers in purple, lane buffers, capture flops and root buffers in orange.

Sign-off
--------

``make signoff SIGNOFF_JOBS=12`` on this GDS ran the whole ``signoff run`` in both modes and every corner in 44 minutes, then the own checks. The command's verdict, with the pending list of the previous landing still in place::

    SIGNOFF FAIL csi_capture (not signed off): 12 passed; failed: placement, macros, grid, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions; open: routing, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults
    figures: ... cell_area_um2=15202 wire_length_um=7.5922e+05 power_mw=54.63 period_ns=0.8889 setup_slack_ns=-0.04908 hold_slack_ns=-0.085627 timed_endpoints=70342 ...

Each failed check failed only on its pending row (``nothing fails under the pending row``): those checks pass on this layout, and their rows are removed. Logic: bench, coverage, mutants, gatesim, size, structure, crossings, equiv and rtl pass (rtl rests 96 of 52,265 compare points on random cycles, in the output FIFO's store). A trial on the global-routed netlist, which differs only by fill, had shown two faults of the configuration first, both fixed before this run: 17 top inputs that no logic reads (``htrans[0]`` and the ``hwdata`` bits of no register field) were not listed under ``[[allow]]``, and the reset entry for mode ``shift`` matched nothing, since the command does not search that mode for crossings.

Layout figures from the run: power 54.63 mW at TT (31.97 mW in the SRAMs, 13.65 mW in the clock network, 1.70 mW leakage), static drop 2.94% (20.6 mV) with the feed points of ``power.sources``, DRC clean on the 125 of 624 windows that the command draws (67,173 markers in 18 rules that stock blocks break too, not judged), LVS of metal and vias to the cells' pins clean (ASAP7 has no LVS deck), antenna not applicable in ASAP7.

What stays open, each in ``signoff/pending``:

- routing: the one M2 marker at bank 6 above.
- slack: setup -49.1 ps at SS (98 endpoints, from the crossbar's hold registers to bank 0's write data); hold -71.4 ps at SS, -81.3 ps at TT and -85.6 ps at FF (3,269 endpoints), the same in both modes. No hold ECO has been run.
- clocks: clk_core port skew 46.5 ps against 44.4 ps at SS (3 of 230 port registers), and clock-pin slew up to 138.5 ps against 60 ps at TT on 487 of 16,737 register clock pins.
- electrical: ``test_mode`` drives the 146 clock gates' SE pins and an inverter with about 150 loads, with no buffer, at up to 5.67 ns of slew against 0.32 ns, and the ``scan_en`` tree's first level reads 0.55 ns. The cause is in the flow: its SDC holds ``test_mode`` and ``scan_en`` by case analysis, so repair sees them as constants and never buffers them. ``scan_out[8]``, ``[9]``, ``[10]`` and ``[13]`` leave from chain flops with no port buffer.

Own checks
----------

``make signoff`` ran the own checks after the command, on ``6_final.odb`` with signoff's ``SS.spef`` and ``FF.spef``::

    PASS x_after_reset: 0 of 22 control outputs and 0 of 24 SRAM control pins (12 SRAMs) unknown over 2000 core cycles after the resets, 9864 samples
    PASS scan_shift: every scan_out returned its pattern after its chain's length; 16 chains of 88 to 1380 flops (16737 in all), a 96-bit pattern each, 1476 cycles of the 100 MHz test clock, in 6_final.odb
    FAIL clock_tree: slow clk_core skew 129.5 ps (limit 80 ps), over 15185 sinks, 12 of them SRAM clock pins
    FAIL clock_tree: slow clk_core insertion 580.2 ps (limit 350 ps), earliest 383.9 ps
    FAIL clock_tree: fast clk_core skew 108.1 ps (limit 80 ps), over 15185 sinks, 12 of them SRAM clock pins
    FAIL clock_tree: fast clk_core insertion 391.0 ps (limit 350 ps), earliest 244.6 ps
    PASS lane_skew: all 16 lanes within 40 ps and all 4 ports within 80 ps at SS and FF
    PASS slvt_share: 4047 of 108475 standard cells are SLVT, 3.7% (limit 25%)
    PASS utilization: starting 54.9% of the L core (cells and taps 12,097 um2, macros 12,172 um2, core 44,208 um2)
    PASS utilization: final 62.5% of the L core (cells and taps 15,441 um2, macros 12,172 um2, core 44,208 um2), no limit
    make signoff failed: signoff clock_tree

The byte clocks pass at both corners: 47.7 to 51.7 ps to the capture flops and 267.5 to 315.0 ps to the rest of each domain at SS. ``lane-skew.rpt`` beside this record is the lane check's table from this run, as ``scripts/check_lane_skew.tcl`` wrote it, with the build paths shortened.

Recorded run
------------

With the pending list rewritten from the run above, a second whole run, ``signoff run signoff/csi_capture.toml --record`` on the same GDS, wrote the main figures to ``runs/signoff.csv`` (a file that the command generates and compares in later runs) and ended::

    SIGNOFF OPEN csi_capture (not signed off): 24 passed; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Nothing failed outside the pending list; the four open checks are those listed above.

First iteration's violations
----------------------------

The router's report after its first iteration (``5_2_route.log`` of this run), by type and layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    558      0    774      0     41      0     22      0
    EOL                  0   1659      0    505      0    314      0     42      0      4      0      9
    Metal Spacing      117    922      0   2575      0    787      0    542      0     35      0     19
    Recheck             16   4703      0   3395      0   1188      0    380      0     70      0     12
    Short                0   3285    145   1260     30    598     84    506     10     99      0      8
    eolKeepOut           0   9639      0   1723      0   1393      0    216      0     27      0     27

20,205 of the 37,739 lie on M2 and 9,458 on M3, mostly end-of-line keep-outs, rechecks and shorts among the cells' pins, where the global route had used 35.1% of M2 and 39.9% of M3. The clock layers M5 to M7 hold 1,994 of them. The cause is the density of pins and short wires in the rows rather than the clock nets' layers or rules: the 8,088 balance buffers and 21,065 hold buffers of this build sat in the rows among the registers they served, and each added two pins and a short net on M2 and M3. The first iteration took 39 minutes and the first three together about 2.5 hours, each rerouting every net. The rebuilt tree has no balance buffers, and with the scan chains in clock order its clock-tree stage inserted 3,937 hold buffers in a trial where the stage without the reorder stopped at its cap of 8,596 (runs/clock-tree-rebuild.rst); a global route that reserved more of M2 and M3 for the detailed router did not converge and was dropped.
