Run derivative-outline: release 1.1's first build, from a clean checkout of ``7627f96``
=======================================================================================

``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` from a clean checkout of commit ``7627f96``: a fresh ``git clone`` with an empty build folder, every flow stage built from synthesis with the derivative outline (255.96 x 239.76 um, doc/specification.rst, RTL freeze and outline), then the extraction, the views, the whole sign-off and every own check, under ``/usr/bin/time -v``. The flow's thread counts are those of ``flow/config.mk`` and ``flow/eco.mk`` (8, 14 for global and detailed routing, 6 for the ECO). The same commit's flow had been run to global routing in the working build first, and judged there against release 1.0 before this run was started; every database of this run up to ``5_1_grt.odb`` is MD5-identical to that one.

Verdict
-------

The whole sign-off run ended::

    SIGNOFF FAIL csi_capture (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record

``electrical`` failed 2 of its 13 items, the slew at FF in both modes::

    fail slew/func/FF: 2 pins over; worst _128024__clone_740/SE 0.3206 ns (at most 0.32), _128023__clone_752/SE 0.3204 ns (at most 0.32)

Both pins are SE pins of leaf clock gates on one net of the ``test_mode`` tree, ``net12831``, where one ``BUFx24`` drives 112 clock-gate SE pins spread over the die. The same pins read 0.3009 ns at SS. The timing ECO swapped the driver to SLVT, its fastest cell, and left the two pins over the limit in its own estimate as well (``pins still over the limit: 2``). Release 1.0 had 0.310 ns worst. The own check ``port_hold`` failed as well (below). ``make signoff`` therefore failed; nothing of this build is signed off.

Own checks
----------

======================  ======  ===========================================================================================
Check                   Result  Figures
======================  ======  ===========================================================================================
four-state reset        PASS    0 of 22 control outputs and 0 of 24 SRAM control pins unknown over 2,000 core cycles
scan shift              PASS    16 chains of 88 to 1,380 flops (16,737 in all) returned their 96-bit patterns
clock trees             PASS    ``clk_core`` skew 56.2 ps at SS and 60.5 ps at FF (limit 80), insertion 305.1 ps and
                                231.2 ps (limit 350); byte clocks at most 51.8 ps to the capture flops and 294.5 ps to
                                the rest at SS
lane skew               PASS    at most 6.6 ps a lane and 10.2 ps a port (limits 40 and 80)
lane-skew report        PASS    the same figures, runs/lane-skew-report.rst
port hold               FAIL    +21.4 ps at SS, +14.8 ps at TT, +8.0 ps at FF in both modes against 10 ps: one path,
                                ``scan_in[7]`` to ``u_scheduler.context_ts[177]``/SI
netlist workload        PASS    276.0 words per 1000 core cycles on the final netlist, no overflow (build 440 s, run 3 s)
SLVT share              PASS    4,862 of 87,104 standard cells, 5.6%
utilization             PASS    starting 53.99% (cells and taps 12,100 um2, macros 12,172 um2, core 44,961 um2);
                                final 57.13% (cells and taps 13,514 um2)
======================  ======  ===========================================================================================

``make signoff`` ended ``make signoff failed: signoff port_hold`` after 3 h 33 min 50 s of wall-clock time, at a peak of 35.4 GB in detailed routing (``/usr/bin/time -v``).

Stages
------

The run started at 12:48:07.

============================  ========  ===============  ========================================
Stage                         Ended     Time             Note
============================  ========  ===============  ========================================
synthesis and scan swap       12:52:19  4 min 12 s       ``1_2_yosys.v``, ``1_synth.odb`` and ``1_synth.sdc`` byte for byte release 1.0's
floorplan                     12:54:38  2 min 19 s       starting utilization 53.99%
placement                     13:04:53  10 min 15 s      global placement 6 min 56 s
clock trees                   13:16:16  11 min 23 s
global route                  13:30:56  14 min 40 s      no overflow
detailed route and fill       14:38:06  1 h 7 min 10 s   ``detailed_route`` 66 min 31 s, 35.4 GB
timing ECO                    14:47:06  9 min 0 s
final report and GDS          14:55:11  8 min 5 s
partial sign-off run          15:09     about 14 min     ``lock``, ``lvs``, ``parasitics``, ``sdc``
``make views``                15:14:29  about 5 min      every view rebuilt; ``phy_pins`` passed
whole ``signoff run``         15:49     about 35 min     ``SIGNOFF FAIL``, electrical
============================  ========  ===============  ========================================

The flow took 2 h 7 min against release 1.0's 2 h 24 min on the same thread counts. The detailed router ended with no marker after seven iterations of its cap of eight, with counts of 27,009, 3,248, 2,187, 67, 10, 10 and 0 (release 1.0: 27,961, 3,264, 2,216, 72, 9, 9, 0). The route stage counted no router V1 cut under 23 nm from a cell's own V1 cut on the whole die.

Release check
-------------

``signoff run signoff/csi_capture.toml --release --out build/signoff/release -j 8`` ran on the same build from 15:50, beside the own checks, and ended::

    SIGNOFF FAIL csi_capture (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, faults

with the same two pins over the slew limit at FF. It took 50 min 29 s at a peak of 12.2 GB, and its ``record`` check passed 17 of 17 items against the runs/signoff.csv that this run's ``--record`` wrote.

More DRC windows
----------------

``signoff run signoff/csi_capture.toml --only lock,drc --seed 3 --out build/signoff/drc_seed3 -j 4`` ran on the same build from 16:25 (35 min 22 s) and ended with ``drc`` passing, 3 of 3 items, on another 125 windows (71,375 markers in the 17 rules that stock blocks break too, not judged). ``--seed 4`` (``-j 5``, from 16:44, 30 min 17 s) passed as well (72,427 markers in those rules). Read by the centre of each window's layout, the whole run's draw and the two seeds cover about 226 distinct windows of the 624 (124, 121 and 124 each), so most of the die has not been checked for the rules other than V1.S.2.

Judged at global route
----------------------

Before this run the working build of the same commit was judged at placement and global route against release 1.0:

=====================================  ======================  ======================
Figure (flow's own estimate)           Release 1.0             Release 1.1
=====================================  ======================  ======================
placed HPWL after detailed placement   544,957 um              535,204 um
global-route overflow                  0                       0
global-route wire length               841,984 um              826,014 um
slow setup after global route          +0.1 ps                 +0.6 ps
fast hold after global route           +6.9 ps                 +10.0 ps
clk_core latency and skew (slow)       284.8 ps, 86.9 ps       272.8 ps, 75.0 ps
=====================================  ======================  ======================

Every figure was as good as release 1.0's or better, so detailed routing was started.

Before and after
----------------

Sign-off's figures (``report.json`` of this run and of runs/release.rst) and the own checks':

=====================================  ==============================  ==============================
Figure                                 Release 1.0 (runs/release.rst)  This run
=====================================  ==============================  ==============================
bounding box                           254.016 x 237.6 um, 60,354 um2  255.96 x 239.76 um, 61,369 um2
notch                                  127.008 x 118.8 um              127.98 x 119.88 um
L core                                 44,208 um2                      44,961 um2
starting utilization                   54.90%                          53.99%
final utilization                      58.1%                           57.1%
setup, func SS / TT / FF               +5.7 / +127.4 / +190.5 ps       +5.6 / +136.9 / +201.6 ps
setup, shift SS / TT / FF              +499.1 / +629.7 / +701.8 ps     +463.5 / +613.5 / +691.3 ps
hold, both modes SS / TT / FF          +5.2 / +3.9 / +2.0 ps           +21.4 / +14.8 / +4.9 ps
hold from input ports SS / TT / FF     +5.2 / +3.9 / +2.0 ps           +21.4 / +14.8 / +8.0 ps
clk_core insertion and skew, SS        307.7 ps, 64.7 ps               305.1 ps, 56.2 ps
clk_core insertion and skew, FF        218.9 ps, 51.8 ps               231.2 ps, 60.5 ps
byte clocks to capture / rest, SS      52.1 ps / 303.6 ps              51.8 ps / 294.5 ps
lane skew, lane / port                 7.2 ps / 10.6 ps                6.6 ps / 10.2 ps
clock-pin slew (signoff)               47.4 ps                         46.6 ps
worst slew at a pin                    0.310 ns                        0.3206 ns at FF (limit 0.32)
static IR drop (worst rail)            1.95%                           1.80%
power at TT on the workload            50.88 mW, 10.11 mW clock        51.17 mW, 10.41 mW clock
wire length (signoff)                  676,609 um                      661,935 um
router iterations                      7, no marker                    7, no marker
standard cells, final                  87,147                          87,104
cells after synthesis (signoff)        70,078                          70,078
SLVT share                             5.5%                            5.6%
netlist workload                       276.0                           276.0
=====================================  ==============================  ==============================

Fixes tried on this build's routed database
-------------------------------------------

Each was run on a copy of this build's ``5_route.odb`` with its ``5_4_eco.spef``, by the ECO stage's own script, and judged in the ECO's own report:

.. list-table::
   :header-rows: 1

   * - Change to ``flow/scripts/eco_swap.tcl``
     - Result
   * - the driver of a pin over the slew limit that is already at SLVT speeds the cells that drive its input (four rounds)
     - the two SE pins stayed over the limit; not kept
   * - a hold path from an input port also tries its capturing register with a slower cell, kept only where the endpoint's slack rises
     - port hold at FF from 8.8 to 12.5 ps in the ECO's extraction; kept (commit ``04a3a2d``)

A slew over the limit on a net of 112 loads is not a swap's to fix: the net must be split or driven harder before detailed routing. A third try did that at global routing: the design repair after global routing was given a fanout limit of 64 loads (``set_max_fanout 64`` in ``flow/scripts/route_prepare.tcl``, with a setting ``ROUTE_MAX_FANOUT``), which is not kept. The global-route stage was rerun from this build's clock-tree database in the working build and judged there before any detailed routing:

=====================================  ======================  ======================
Figure                                 This run                Fanout limit of 64
=====================================  ======================  ======================
repair after global routing            68 buffers in 46 nets   116 buffers in 83 nets
overflow                               0                       0
slow setup, fast hold (flow estimate)  +0.6 ps, +10.0 ps       +1.0 ps, +10.0 ps
worst clock-gate SE slew, FF           259.5 ps                333.3 ps
worst clock-gate SE slew, SS           255.4 ps                not read
=====================================  ======================  ======================

The SE slews were read by one OpenROAD session on each stage database with the kit's views of one corner, ``5_1_grt.sdc``, a new ``global_route`` and ``estimate_parasitics -global_routing``; they are not the flow's own figures. The fanout repair had put a ``BUFx2`` (``fanout22008``) in front of 64 SE pins over 38 x 50 um, so the try was not routed. The first build's pin read 255.4 ps at SS, over the 240 ps at which the repair aims (25% under 0.32 ns), yet the repair left one ``BUFx24`` driving all 112 loads; why it neither split nor strengthened that net is not yet known, and it is the next thing to read.

Why the repair left the net, and a fourth try
---------------------------------------------

The ``test_mode`` net of the clock-tree database was traced from its port buffer. Placement had buffered it for the 146 clock gates of synthesis with eight buffers. The clock-tree stage then splits each gate into clones next to its registers (flow/scripts/core_clock_tree.tcl), and a clone joins its gate's SE net, so the same nets came to carry 1,234 clock gates. The design repair of ``flow/scripts/clock_finish.tcl`` then made of it a chain of large buffers: one path from the port passes through ten of them (``BUFx16f`` and ``BUFx24``), each driving 37 to 112 loads, and the last, ``wire12832`` (``BUFx24``), drives the 112 SE pins of ``net12831`` over 27 x 66 um.

Read on the first build's global-route database with the kit's SS views in one OpenROAD session, the worst pin of ``net12831`` had 172.2 ps of slew with the placement estimate (``estimate_parasitics -placement``) and 255.4 ps with the global-routing estimate. The repair after global routing finds its violations with the global-routing estimate, but the driver was already the largest buffer and no buffer went in; the placement figure, under the 240 ps target, points to the repair planning its buffers on its own wire model, which was not read further. The sign-off extraction of the first build's final database, read with sign-off's views and constraints by the same scripts that the project's timing checks use, gave 320.6 ps at FF on the worst pin (sign-off: 0.3206 ns) and 19 pins of ``net12831`` over 280 ps; the worst pin off that net had 279.7 ps (``_092688_/A2``).

The fourth try builds ``test_mode``'s tree by plan instead of by repair: after the clock trees and before the stage's repairs, the buffers behind the port buffer are removed and every load of ``test_mode`` (1,234 clock-gate SE pins and one inverter) gets a tree of ``BUFx4f`` in groups of at most 24 (``TEST_MODE_BUFFER`` and ``TEST_MODE_FANOUT`` in flow/config.mk), built by the procedure that builds ``scan_en``'s tree at placement, now in flow/scripts/fanout_tree.tcl. It is commit ``563b2e9``. The working build reran placement (its ``3_place.odb`` MD5-identical to the first build's), the clock trees and global routing:

=====================================  ======================  ======================
Figure                                 First build             test_mode tree
=====================================  ======================  ======================
test_mode buffers after placement      8                       8, then 52 + 3 of the tree
repair at the clock-tree stage         287 buffers in 97 nets  272 buffers in 94 nets
clock-tree stage timing report         reference               first 40 lines equal
repair after global routing            68 buffers in 46 nets   59 buffers in 37 nets
overflow                               0                       0
global-route wire length               826,014 um              827,689 um
slow setup, fast hold (flow estimate)  +0.6 ps, +10.0 ps       +1.1 ps, +10.0 ps
clk_core latency and skew (slow)       272.8 ps, 75.0 ps       273.6 ps, 74.3 ps
worst clock-gate SE slew, FF           259.5 ps                116.3 ps
worst clock-gate SE slew, SS           255.4 ps                185.2 ps
worst slew at any pin, FF / SS         not read                235.2 ps / 242.3 ps
=====================================  ======================  ======================

The slews were read as in the third try. Every figure was as good as the first build's or better, so the second build of release 1.1 was started from a clean checkout (runs/derivative-second-build.rst).

Open after this run
-------------------

The three items below were open when this record was written; release 1.1's second build (runs/derivative-second-build.rst, from a clean checkout of ``fe83bed``) closed all three: ``SIGNOFF PASS``, port hold +16.5 ps at FF, and ``signoff run --release`` on it.

* Sign-off's ``electrical`` fails at FF on two clock-gate SE pins of ``net12831``, 0.6 ps of slew over the limit.
* The port hold margin of 10 ps is not met at FF (8.0 ps); the ECO change of ``04a3a2d`` reached 12.5 ps in the ECO's own extraction of this routed database and has not been judged by sign-off.
* A new global and detailed route with a fix for the first item, then a clean-checkout ``make signoff`` and ``signoff run --release``, are needed before release 1.1 can be signed off.
