First route
===========

The first routing of the full design, from the clock-tree database of ``clock-rework.rst`` (commit ``6842af8`` for the global route and ``1b7448b`` for the rest of the flow, which differ only in the picture target). It decides that hold is not repaired at global routing, and it shows that detailed routing of this database is slow: it converges, but had not ended when the session that started it stopped.

Global route
------------

``make final`` on 14 threads (``ROUTE_CORES``), stage ``5_1_grt`` in 19 minutes. The instances that shared a net's name were renamed first, so that the written netlist is legal Verilog::

    [INFO FLW-0970] Instances renamed apart from nets: 730.
    Took 453 seconds: pin_access
    Took 361 seconds: global_route -congestion_report_file ... -congestion_iterations 30 ...
    Total          5334184       1343601           25.19%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 958318 um
    Took 143 seconds: repair_timing -setup_margin 0 -hold_margin -1000 -repair_tns 100 -verbose

=====  ========  ===========
Layer  Usage     Overflow
=====  ========  ===========
M2     35.1%     0
M3     39.9%     0
M4     22.3%     0
M5     21.0%     0
M6     19.9%     0
M7      6.9%     0
=====  ========  ===========

The first attempt repaired hold as well. Its hold repair found 10,446 endpoints and advanced about 20 iterations a minute (total negative slack from -29,598 to -25,164 ps in ten minutes), so it was stopped, and the stage now repairs setup only, with a hold margin of -1000 ps (``ROUTE_HOLD_SLACK_MARGIN``). The hold misses are left for an ECO on the routed database.

Timing at global route, from the global-route parasitics (``global_route_timing.txt``), in ps:

=======  ====================  ====================
Corner   Setup                 Hold
=======  ====================  ====================
SS       -44.3, 143 endpoints  -79.0, 590 endpoints
FF       +196.8                -90.5, 3,775 endpoints
=======  ====================  ====================

clk_core latency is 419.7 to 629.9 ps at SS (skew 210.2 ps) and 265.8 to 422.5 ps at FF.

Detailed route
--------------

Stage ``5_2_route``, at most 20 iterations (``DETAILED_ROUTE_END_ITERATION``), 14 threads, with the function checks of CI running beside it at low priority for the first 65 minutes::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 27975 violations.
        elapsed time = 00:40:17, memory = 32173.03 (MB).
    [INFO DRT-0199]   Number of violations = 37739.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 5684.
    [INFO DRT-0267] cpu time = 14:00:27, elapsed time = 01:03:28, memory = 33176.97 (MB), peak = 37090.11 (MB)
    [INFO DRT-0195] Start 2nd optimization iteration.

The stage was still in its second iteration, 2 hours after it started, when the session stopped, which ends every run, so it left no routed database.

The trial route of the previous clock-tree database, with the stock clock layers and without balance chains, reached 13,577 violations at 70% of its first iteration. This run had 37,739 after it and 5,684 after the second. Two causes of the slow start are likely and neither is confirmed yet: clock nets are held to M5 and above (``MIN_CLK_ROUTING_LAYER``), which puts a via stack on each of about 17,000 clock pins, and the 8,088 balance buffers sit in chains at their leaf drivers, which crowds the pins there.

The global-routed database shows the chains as dense purple clusters, most of them in the upper arm and at the right edge:

.. figure:: layout.png
   :width: 60%

   The global-routed database: macros in green, cells in blue, clock-tree and balance buffers in purple, lane buffers, capture flops and root buffers in orange.

``scripts/check_slvt.py`` on this database: 4,047 of 108,475 standard cells are SLVT, 3.7%.

Own checks on the global-routed database
----------------------------------------

The own checks that read a database ran on ``5_1_grt.odb``, the timing ones with the placement estimate (``CHECK_PARASITICS=estimate``), which takes clock wires at the platform's 51 ohm/um and reads higher than the flow's report above, since no extraction exists yet::

    PASS scan_shift: every scan_out returned its pattern after its chain's length; 16 chains of 88 to 1380 flops (16737 in all) ...
    FAIL clock_tree: slow clk_core skew 194.5 ps (limit 80 ps), over 15185 sinks, 12 of them SRAM clock pins
    FAIL clock_tree: slow clk_core insertion 728.8 ps (limit 350 ps), earliest 459.4 ps
    FAIL clock_tree: slow rx_byteclk3 insertion to the rest of its domain 370.3 ps (limit 350 ps), 334 sinks, earliest 239.9 ps
    FAIL clock_tree: fast clk_core skew 187.2 ps (limit 80 ps), over 15185 sinks, 12 of them SRAM clock pins
    FAIL clock_tree: fast clk_core insertion 537.7 ps (limit 350 ps), earliest 303.4 ps
    PASS lane_skew: all 16 lanes within 40 ps and all 4 ports within 80 ps at SS and FF ...

The byte clocks reach their capture flops in 49.8 to 57.2 ps at SS and the rest of their domains in 285.6 to 310.9 ps, except ``rx_byteclk3`` at 370.3 ps. The widest lane spread is 7.5 ps (port 3, lane 1) and the widest port spread 12.9 ps (port 3), both at SS. These lane figures are estimates; E2 asks for extracted parasitics.

What next
---------

- Run the route again to its end, with the machine to itself, and read the violation types from ``5_route_drc.rpt``.
- Route clock nets from M4, as the platform does, and give the balance chains room, or replace them with a trunk and gate trees that need none.
- Repair hold by ECO on the routed database, as a scripted stage.
