Clock trees
===========

The first build of the clock trees, on the reset outline with a buffer at every lane pin. It decides the tree builder's settings, shows that the stock tree misses the plan's clk_core insertion and skew, and that the hold repair which that skew causes cannot finish in one stage.

Lane buffers and placement
--------------------------

The floorplan now puts one ``BUFx2_ASAP7_75t_L`` (``LANE_BUFFER_CELL``) between each lane pin and its capture flop, so that every switching port has a buffer. The buffer takes the first row or site inside the core, square to its pin, and its capture flop the next one inward: the row above on the notch's top edge, the sites to the right on its right edge. Both nets of a lane are dont_touch, so every lane has the same buffer and wires. The byte clock's root net is now ``rx_byteclkN_tree``, since a net and an instance of the same name, ``rx_byteclkN_root``, made the written netlist illegal Verilog.

::

    make place
    openroad -python -exit scripts/check_floorplan.py --config flow/config.mk --synchronizers ... --floorplan ... --placed 3_place.odb
    signoff run signoff/csi_capture.toml --early build/flow_checks/3_place.odb --out build/signoff/early -j 4

    [INFO FLW-0935] Cells held against repair: 292.
    [INFO FLW-0936] Lane nets held against buffering: 144.
    [INFO GPL-0043] Average top 0.5% routing congestion: 1.1458
    Instance count before 81243, after 81313
    PASS starting utilization 54 +- 5%: 53.8% (cells 11598 um2, macros 12172 um2, L core 44208 um2)
    PASS one fixed BUFx2_ASAP7_75t_L at each lane pin
    PASS lane buffers and capture flops fixed at their lane pins
    30 passed, 0 failed
    SIGNOFF PARTIAL csi_capture (not signed off): 5 passed

The spoilt copy of this database fails the check on all four spoilt rules. Placement took 13 minutes on 8 threads.

Settings
--------

The trees are built by ``make cts`` (ORFS ``do-cts``) with these settings, in ``flow/config.mk``:

==========================  ==================================================================================
Setting                     Value
==========================  ==================================================================================
clock wire estimate         ``set_wire_rc -clock -layer M5`` (``clock_prepare.tcl``)
CTS_ARGS                    ``-sink_clustering_enable -repair_clock_nets``, root and tree buffers ``BUFx12_ASAP7_75t_L``
held off the trees          the 16 SRAM clock pins and the 144 capture flops (``clock_prepare.tcl``)
after the trees             SRAM pins on the nearest leaf of their clock's tree, capture flops on ``rx_byteclkN_tree``
SKIP_CTS_REPAIR_TIMING      1
POST_CTS_TCL                ``clock_finish.tcl``: ``::clock_tree_built`` 1, the SDC from ``FUNCTIONAL_SDC``, setup repair, hold repair
HOLD_SLACK_MARGIN           15 ps
hold buffers                at most 10% of the instances (``-max_buffer_percent 10``)
==========================  ==================================================================================

Three trials on the first placement's database chose them. ``-balance_levels`` is obsolete in this OpenROAD (CTS-0132) and changed nothing. A sink clustering of 30 sinks and 100 um left the insertion as it was and made setup worse, -199.7 ps over 4,267 endpoints against -160.7 ps over 1,700. The first hold repair stopped with ``RSZ-3009 insert_buffer failed on drvr_pin gen_port[1].u_capture.valid_q[2]/QN``: the capture flops are dont_touch, so the repair could not buffer the nets that they drive. Their dont_touch is now lifted for the repair and set again after it. That repair then ran to over 17,000 buffers with the worst hold slack stuck at -88.9 ps, which is why the buffers are capped.

Results
-------
The trees were built on the placed database of this outline (its netlist predates the latest RTL edits), with ``do-cts`` run straight from ORFS, in 11 minutes on 8 threads::

    cd build/flow && make -f $FLOW_HOME/Makefile DESIGN_CONFIG=<repository>/flow/config.mk ... NUM_CORES=8 do-cts

    [INFO CTS-0011]  Clock net "clk_core" for macros has 229 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 2194 sinks.
    [INFO CTS-0037] Total number of delay buffers: 95
    [INFO FLW-0961] Clock pins connected again: 160.
    [INFO RSZ-0046] Found 15270 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 8558 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    [WARNING FLW-0963] Hold repair stopped: RSZ-0060

The tree builder counts the 301 clock gates as macros: it builds a tree below each gate first, then one tree to the gates and one to the 2,194 ungated flops, and balances the two with delay buffers. Clock latency in ps, from ``report_clock_latency`` on the repaired database (``cts_timing.txt``), rising edges, with the 5% derates:

==========================================  =================  =================  =========================
Clock and sinks                             SS                 FF                 Limit
==========================================  =================  =================  =========================
clk_core, all sinks                         390.8 to 627.0     219.2 to 330.2     insertion 350
clk_core skew                               236.2              111.0              80
rx_byteclk0 to 3, capture flops             34.7 to 36.5       19.2 to 20.2       180
rx_byteclk0 to 3, rest of the domain        276.6 to 309.3     161.8 to 188.8     350
hclk                                        124.5 to 162.2     72.6 to 90.1
==========================================  =================  =================  =========================

Slack in ps over all clocks (``cts_before_repair_timing.txt`` and ``cts_timing.txt``):

==============  ======================================  ======================================
Check           Before repair                           After repair
==============  ======================================  ======================================
setup, SS       WNS -201.7, TNS -3,984.6, 82 ends       WNS +1.8, TNS 0
setup, FF       WNS +175.6                              WNS +233.5
hold, SS        WNS -201.1, TNS -158,674.8, 3,804 ends  WNS -76.4, TNS -13,199.6, 628 ends
hold, FF        WNS -139.1, TNS -139,649.4, 7,144 ends  WNS -54.1, TNS -19,756.8, 1,524 ends
==============  ======================================  ======================================

==========================================  ==============  ==============
Figure                                      Placed          After the trees
==========================================  ==============  ==============
cells, without taps and macros              73,106          93,566
clock buffers, delay buffers, dummy loads                   3,039 and 1,216
hold buffers                                                16,200
cell area                                   11,632 um2      13,622 um2
utilization of the L core                   53.8%           58.3%
==========================================  ==============  ==============

.. figure:: clock-trees.png
   :width: 60%

   The database after the trees, drawn by ``flow/scripts/picture.tcl``: macros in green, cells in blue, the trees' buffers in purple, lane buffers, capture flops and root buffers in orange.

Diagnosis
---------

The stock tree misses the plan's clk_core limits by a wide margin. A trace of the latest paths in the trial shows where the time goes: the clock port's net to the first tree buffer carries two buffers that placement's repair put on the long wire (84 ps), the branch to the ungated flops carries five of the tree builder's delay buffers (about 125 ps) to match the gated branches, and a flop behind a clock gate sits below five or six levels of ``BUFx12``, the gate and three or four levels more, each level 25 to 40 ps at SS. The 301 clock gates are what make the tree deep, and the builder balances the gated against the ungated branches only coarsely, which gives the skew. The latest sink is bank 1's clock pin at 627 ps: the leaf nearest to it belongs to a late gated branch, so the nearest leaf is not the right rule for hanging the SRAMs.

The byte clocks behave as planned. The capture flops hang on the root net at about 35 ps and the rest of each domain sits at 275 to 310 ps at SS. That gap of about 250 ps is the price of the short capture net: every path from a capture flop into its domain, and every scan hop from a capture flop to the next flop of its chain, needs about 250 ps of hold buffers.

Hold repair fixes most endpoints but cannot reach the rest within the cap. Its worst endpoints are the SRAMs' address and write-data inputs, whose clock pins hang on a leaf of the register tree while their data comes from flops clocked earlier, and the scan inputs of flops behind late gates.

What next
---------

- Build clk_core as the plan has it: a hand-placed trunk from the pin to the corner region with a non-default rule on M6 and M7 and no repair buffers on the port net, the register tree and the gated trees below it with ``-clk_nets``, and the gates placed near their own sinks. Six levels of about 35 ps leave room for the gate within 350 ps.
- Stitch each byte chain with its 36 capture flops next to each other, so that the chain crosses from the capture flops to the rest of the domain once a port instead of at every lane.
- Give the capture flops a clock of about 150 ps, with delay buffers on their root branch, which halves their hold gap and still leaves 50 ps against the lanes' 200 ps minimum input delay.
- Hang each SRAM clock pin on a leaf of the ungated register tree, chosen by arrival rather than distance.
- Global routing waits for a tree that meets its limits, because hold repair at this scale would be repeated there.
