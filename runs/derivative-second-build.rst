Run derivative-second-build: release 1.1's second build, from a clean checkout of ``fe83bed``
=============================================================================================

``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` from a clean checkout of commit ``fe83bed``: a fresh ``git clone`` with an empty build folder (``/var/cache/csi_capture/build_r11c``), every flow stage built from synthesis, then the extraction, the views, the whole sign-off and every own check, under ``/usr/bin/time -v``. The flow's thread counts are those of ``flow/config.mk`` and ``flow/eco.mk`` (8, 14 for global and detailed routing, 6 for the ECO). The commit differs from the first build's (``7627f96``, runs/derivative-outline.rst) by the ECO's port pass of ``04a3a2d``, the planned ``test_mode`` tree of ``563b2e9`` and the removal of the slew row from ``signoff/pending`` (sign-off fails a pending row under which nothing fails); the rest of the commits between them change documents only. The fix was judged at global route in the working build first (runs/derivative-outline.rst, the fourth try); this run's databases up to ``5_1_grt.odb`` are MD5-identical to the working build's, and up to ``3_place.odb`` to the first build's.

Verdict
-------

The whole sign-off run ended::

    SIGNOFF PASS csi_capture: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every own check passed, so ``make signoff`` ended ``make signoff passed`` after 3 h 48 min 38 s of wall-clock time, at a peak of 37.3 GB in detailed routing. ``electrical`` passed 13 of 13 items; the worst slew is now 0.2886 ns at SS on ``place11434/A`` and 0.2843 ns at FF on ``_083139_/B``, against 0.32 ns. The clock-gate SE pins no longer lead the list.

Own checks
----------

======================  ======  ===========================================================================================
Check                   Result  Figures
======================  ======  ===========================================================================================
four-state reset        PASS    0 of 22 control outputs and 0 of 24 SRAM control pins unknown over 2,000 core cycles
scan shift              PASS    16 chains of 88 to 1,380 flops (16,737 in all) returned their 96-bit patterns
clock trees             PASS    ``clk_core`` skew 56.3 ps at SS and 57.8 ps at FF (limit 80), insertion 305.8 ps and
                                229.3 ps (limit 350); byte clocks at most 51.7 ps to the capture flops and 296.3 ps to
                                the rest at SS
lane skew               PASS    at most 6.4 ps a lane and 10.1 ps a port (limits 40 and 80)
lane-skew report        PASS    the same figures, runs/lane-skew-report.rst
port hold               PASS    +18.9 ps at SS, +19.3 ps at TT, +16.5 ps at FF in both modes against 10 ps; worst
                                ``ts_value[60]`` to ``u_scheduler.timestamp[60]`` at FF
netlist workload        PASS    276.0 words per 1000 core cycles on the final netlist, no overflow (build 529 s, run 3 s)
SLVT share              PASS    4,871 of 87,131 standard cells, 5.6%
utilization             PASS    starting 53.99% (cells and taps 12,100 um2, macros 12,172 um2, core 44,961 um2);
                                final 57.12% (cells and taps 13,510 um2)
======================  ======  ===========================================================================================

Stages
------

The run started at 19:12:54. The CI script ran in another fresh clone beside its synthesis and placement (1,387 s), so placement took longer than in the first build.

============================  ========  ===============  ========================================
Stage                         Ended     Time             Note
============================  ========  ===============  ========================================
synthesis and scan swap       19:16:56  4 min 2 s        ``1_2_yosys.v`` and ``1_synth.odb`` byte for byte the first build's
floorplan                     19:18:54  1 min 58 s       ``2_floorplan.odb`` byte for byte the first build's
placement                     19:32:36  13 min 42 s      ``3_place.odb`` byte for byte the first build's
clock trees                   19:44:31  11 min 55 s      the ``test_mode`` tree: 1,235 loads, 2 levels
global route                  19:57:24  12 min 53 s      no overflow
detailed route and fill       21:10:13  1 h 12 min 49 s  ``detailed_route`` 71 min 0 s, 37.3 GB
timing ECO                    21:20:04  9 min 51 s
final report and GDS          21:28:37  8 min 33 s
partial sign-off run          21:44     about 15 min     ``lock``, ``lvs``, ``parasitics``, ``sdc``
``make views``                21:48:37  about 5 min      every view rebuilt; ``phy_pins`` passed
whole ``signoff run``         22:26:59  38 min 22 s      ``SIGNOFF PASS``
own checks                    23:01     about 35 min     every one passed
============================  ========  ===============  ========================================

The detailed router ended with no marker after seven iterations of its cap of eight, with counts of 26,861, 3,056, 2,153, 44, 11, 11 and 0 (first build: 27,009, 3,248, 2,187, 67, 10, 10, 0). The route stage counted no router V1 cut under 23 nm from a cell's own V1 cut on the whole die. The ECO kept 12 swaps for setup, 25 for hold and 3 in its port pass (margin 15 ps), and found no pin over the slew limit.

Before and after
----------------

Sign-off's figures (``report.json`` of this run, of the first build and of runs/release.rst) and the own checks':

=====================================  ==============================  ==============================  ==============================
Figure                                 Release 1.0 (runs/release.rst)  First build of 1.1              This run
=====================================  ==============================  ==============================  ==============================
bounding box                           254.016 x 237.6 um, 60,354 um2  255.96 x 239.76 um, 61,369 um2  255.96 x 239.76 um, 61,369 um2
starting utilization                   54.90%                          53.99%                          53.99%
final utilization                      58.1%                           57.1%                           57.1%
setup, func SS / TT / FF               +5.7 / +127.4 / +190.5 ps       +5.6 / +136.9 / +201.6 ps       +5.1 / +133.9 / +199.8 ps
setup, shift SS / TT / FF              +499.1 / +629.7 / +701.8 ps     +463.5 / +613.5 / +691.3 ps     +461.7 / +612.1 / +690.2 ps
hold, both modes SS / TT / FF          +5.2 / +3.9 / +2.0 ps           +21.4 / +14.8 / +4.9 ps         +18.9 / +17.4 / +5.0 ps
hold from input ports SS / TT / FF     +5.2 / +3.9 / +2.0 ps           +21.4 / +14.8 / +8.0 ps         +18.9 / +19.3 / +16.5 ps
clk_core insertion and skew, SS        307.7 ps, 64.7 ps               305.1 ps, 56.2 ps               305.8 ps, 56.3 ps
clk_core insertion and skew, FF        218.9 ps, 51.8 ps               231.2 ps, 60.5 ps               229.3 ps, 57.8 ps
byte clocks to capture / rest, SS      52.1 ps / 303.6 ps              51.8 ps / 294.5 ps              51.7 ps / 296.3 ps
lane skew, lane / port                 7.2 ps / 10.6 ps                6.6 ps / 10.2 ps                6.4 ps / 10.1 ps
clock-pin slew (signoff)               47.4 ps                         46.6 ps                         46.3 ps
worst slew at a pin                    0.310 ns                        0.3206 ns at FF (limit 0.32)    0.2886 ns at SS
static IR drop (worst rail)            1.95%                           1.80%                           1.81%
power at TT on the workload            50.88 mW, 10.11 mW clock        51.17 mW, 10.41 mW clock        51.18 mW, 10.42 mW clock
wire length (signoff)                  676,609 um                      661,935 um                      663,673 um
router iterations                      7, no marker                    7, no marker                    7, no marker
standard cells, final                  87,147                          87,104                          87,131
SLVT share                             5.5%                            5.6%                            5.6%
netlist workload                       276.0                           276.0                           276.0
=====================================  ==============================  ==============================  ==============================

The hold figure at FF in both modes (+5.0 ps) is the worst hold path of the whole design, on a path between registers; the project's 10 ps margin is on the paths from input ports only (doc/timing.rst, hold at the ports), where this run has +16.5 ps.

Release check
-------------

``signoff run signoff/csi_capture.toml --release --out build/signoff/release -j 8`` ran on the same build from 22:27, beside the own checks and a DRC draw. It ended::

    SIGNOFF PASS csi_capture: 30 passed; not applicable: frozen, antenna, levels, faults

It took 52 min 44 s at a peak of 12.3 GB, and its ``record`` check passed 17 of 17 items against the runs/signoff.csv that this run's ``--record`` wrote. Release 1.1 is therefore signed off, as commit ``fe83bed``.

More DRC windows
----------------

``signoff run signoff/csi_capture.toml --only lock,drc --seed 5 --out build/signoff/drc_seed5 -j 3`` ran on the same build from 23:01, beside the release run, and ended with ``drc`` passing, 3 of 3 items, in 55 min 42 s (77,248 markers in the 19 rules that stock blocks break too, not judged). Read by the centre of each window's layout, the whole run's draw and this one cover about 188 distinct windows of the 624 (124 each); the release run's draw repeats the whole run's. With the first build's three draws, on a layout that differs only in the ``test_mode`` tree, about 245 window positions have been drawn.
