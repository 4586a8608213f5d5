Clock tree rework
=================

The second build of the clock trees, on a new synthesis of the current RTL. It decides the clock-gate size, the clk_core root, where the SRAM clock gates hang and how early leaves are raised, and it shows that the tree builder cannot reach the plan's 350 ps insertion on this block.

Synthesis and placement
-----------------------

The buffer-clear handshake changed after the previous placement, so the design was synthesized and placed again (``make place``). Clock gates now need at least 16 registers (``CLOCK_GATE_MIN_FLOPS``). The previous run had 317 gates, of which 187 clocked fewer than 16 registers and 1,527 registers in all, and each small gate added a shallow branch that the builder had to balance against deep ones. The large gates of the plan (context state, queue entries, bank-side and port core-side registers) all stay.

::

    [INFO FLW-0901] Clock gates moved to test_mode: 130.
    [INFO FLW-0902] Flops swapped for scan flops: 16737.
    cells after synthesis, macros included: 76784
    PASS utilization: starting 54.9% of the L core (cells and taps 12,097 um2, macros 12,172 um2, core 44,208 um2)

Trials
------

Each trial built the trees on the new placed database in a scratch session (``clock_tree_synthesis`` and the project's hooks, no repair) and read the clk_core arrivals at the slow corner with the flow's placement estimate and the clock wires at M5's resistance. The table gives the arrival at register clock pins in ps.

=================================================================  ==========  ==========  ==========
Trial                                                              2% latest   median      latest
=================================================================  ==========  ==========  ==========
stock balancing, ``BUFx12``, buffers 150 um apart                  597         534         613
stock balancing, ``BUFx12``, buffers 60 um apart                   594         554         602
``-no_insertion_delay``, ``BUFx12``, 150 um                        695         517         726
``-no_insertion_delay``, ``BUFx16f``, 100 um                       652         466         684
=================================================================  ==========  ==========  ==========

The latest paths show where the time goes. With the stock balancing the register tree carries nine delay buffers (``delaybuf_84`` to ``delaybuf_92``, 31 ps each) ahead of its first level, to match the builder's estimate of the gated branches. Without it the latest sink sits behind a clock gate that placement left beside its enable logic, 20 fF of wire from the root of its own tree::

     4   40.3   38.1   81.8  571.4 v clkbuf_0_clk_core_tree12701/Y (BUFx16f_ASAP7_75t_L)
     4   25.1   29.4   81.4  652.8 v clkbuf_2_3_0_clk_core_tree12701/Y (BUFx16f_ASAP7_75t_L)
    13   61.4   46.7   55.3  708.1 v clkbuf_4_14__f_clk_core_tree12701/Y (BUFx16f_ASAP7_75t_L)
    16   21.8   25.9   78.8  786.9 v clkbuf_leaf_177_clk_core_tree12701/Y (BUFx16f_ASAP7_75t_L)
     1   20.2  229.0  117.7  904.6 v _128045_/GCLK (ICGx1_ASAP7_75t_R)
    16   71.6   65.1   95.8 1000.5 v clkbuf_0__068207_/Y (BUFx16f_ASAP7_75t_L)

Every level of the tree costs 55 to 95 ps at SS with its wire, against the 35 ps that the plan's budget assumed, so six levels and a gate already exceed 350 ps.

The SRAM clocks were the latest sinks of all. Each macro clock pin is 25 fF, and the wrapper's ``ICGx1`` took 148 ps to drive it, with a slew of 249 ps.

Settings chosen
---------------

==============================  ==================================================================================
Setting                         Value
==============================  ==================================================================================
``CLOCK_GATE_MIN_FLOPS``        16
``CORE_CLOCK_ROOT_CELL``        ``BUFx24_ASAP7_75t_L`` at the clk_core pin (``clock_prepare.tcl``)
clock gates                     moved to the centre of their registers before the trees are built
``CTS_ARGS``                    ``-sink_clustering_enable -no_insertion_delay``, ``BUFx16f``, buffers 100 um apart
SRAM clock gates                held off the trees, then hung on the nearest register leaf of their clock
``SRAM_CLOCK_BUFFER``           ``BUFx6f_ASAP7_75t_L`` between each SRAM clock gate and its macro
``CLOCK_SKEW_TARGET``           55 ps: a leaf more than this ahead of the latest sink gets a chain of
                                ``BUFx4f`` (``CLOCK_BALANCE_STEP`` 45 ps a buffer), four rounds at most
==============================  ==================================================================================

Result
------

``make cts`` on 8 threads, 43 minutes, of which the four balance rounds took about 25, setup repair 6 and hold repair 10::

    [INFO FLW-0966] Clock gates moved to the centre of their registers: 130.
    [INFO FLW-0965] SRAM clock buffers inserted: 16.
    [INFO FLW-0964] Clock balance round 1: latest sink 590.8 ps, 1565 leaves delayed.
    [INFO FLW-0964] Clock balance round 2: latest sink 585.3 ps, 1482 leaves delayed.
    [INFO FLW-0964] Clock balance round 3: latest sink 585.3 ps, 1467 leaves delayed.
    [INFO FLW-0964] Clock balance round 4: latest sink 585.3 ps, 1252 leaves delayed.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

=====================================  =======================  =======================
Figure (flow estimate, SS)             Before repair            After repair
=====================================  =======================  =======================
clk_core latency, all sinks            402.1 to 585.3 ps        405.4 to 585.3 ps
clk_core skew                          183.2 ps                 179.9 ps
byte clocks, capture flops             33 to 36 ps              34.8 to 36.3 ps
byte clocks, latest sink               267 to 326 ps            267.6 to 325.6 ps
setup, SS                              -211.7 ps, 410 ends      -33.9 ps, 126 ends
hold, SS                               -176.5 ps, 5,978 ends    -59.5 ps, 501 ends
hold, FF                               -131.2 ps, 12,272 ends   -59.7 ps, 2,667 ends
=====================================  =======================  =======================

================================  ==============
Figure                            After the trees
================================  ==============
cells, without taps and macros    108,448
tree buffers and dummy loads      1,861 and 1,533
balance buffers                   8,088
hold buffers (named ``holdN``)    21,065
cell area                         15,196 um2
utilization of the L core         61.9%
================================  ==============

Diagnosis
---------

The balance chains raised the earliest leaves from about 270 ps to 405 ps, but each ``BUFx4f`` at its driver's spot added less than the 45 ps assumed, so four rounds left 180 ps of skew and cost 8,088 buffers. Raising early leaves cannot bring the insertion under 350 ps. That needs fewer levels above the gates: the plan's trunk on M6 and M7 with wide wire, and gate trees whose roots sit at the gates. Both stay open, with the clk_core insertion and skew limits, in ``signoff/pending``.
