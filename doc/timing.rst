Timing
======

``csi_capture`` runs on six clocks in ``func``: ``clk_core`` for everything after the port buffers, one forwarded byte clock for each camera port, and ``hclk`` for the register port. They are asynchronous to each other. In ``shift`` every clock port carries the 100 MHz test clock. The constraints are one file for each mode, ``constraints/csi_capture.func.sdc`` and ``constraints/csi_capture.shift.sdc``, in ps and fF and arranged by clock and interface, with the crossings between clocks in ``constraints/csi_capture.crossings.tcl``. The port budgets, uncertainties, drivers and loads are the specification's limits, and every exception has its reason beside it.

Clocks
------

============  =============  =============  ==================  =================  ==============
Clock         Port           Period         Setup uncertainty   Hold uncertainty   Shift period
============  =============  =============  ==================  =================  ==============
clk_core      clk_core       888.9 ps       26.7 ps             10 ps              10,000 ps
rx_byteclkN   rx_byteclkN    3,200 ps       96 ps               10 ps              10,000 ps
hclk          hclk           2,500 ps       75 ps               10 ps              10,000 ps
============  =============  =============  ==================  =================  ==============

Setup uncertainty is 3% of each period, 300 ps in ``shift``. Each clock is created on its port under its own name in both modes, so that every port keeps the mean arrival of its own domain in ``shift`` as well. The clocks are ideal until the tree is built and propagated after it.

Core clock budget
-----------------

A ``clk_core`` path between two registers at the slow corner (SS, 0.63 V, 100 C) has the following budget.

=====================================================  =========
Item                                                   ps
=====================================================  =========
period                                                 888.9
setup uncertainty                                      -26.7
late and early derate on the separate clock branches   -20
skew between sink groups                               -80
clock to output of the launching scan flop             -80
setup of the capturing scan flop                       -25
left for logic and wire, before derate                 657.2
left for logic and wire, after the 5% late derate      626
=====================================================  =========

The derate term assumes about 200 ps of clock path below the last common buffer on each side, at 5% each. The 626 ps must cover the longest paths of the floorplan, which are the 128-bit write and read buses between the corner and the far bank pair (about 200 um), the bank grant with its address and data select, and the sorted-queue compare with its 64-bit fanout to 32 entries.

A path that starts at an SRAM output has less. A ``fakeram_256x128`` read takes 218 ps in its Liberty view, 240 ps with the 10% derate for a typical-only view. In place of the 80 ps clock to output that leaves 497 ps before derate and 473 ps of logic and wire after it, from ``rd_out`` to the read-data capture register in the pair's channel. Figures that rest on the SRAM views are estimates, because the views are typical only.

Lane inputs
-----------

The PHY launches ``rxN_data`` and ``rxN_valid`` on the rising edge of ``rx_byteclkN``, and at the block pins they change between 200 and 900 ps after that edge at the clock pin. They are constrained against the byte clock at its pin (input delay 200 ps minimum and 900 ps maximum, with no reference to the mean arrival), and each lane bit is captured by a flop placed at its pin.

Setup has the rest of the 3,200 ps period. Less the 900 ps window edge, 96 ps of uncertainty and about 25 ps of setup, 2,179 ps remain for the pin-to-flop path, and the capture clock's insertion delay adds to that. Setup is therefore no concern.

Hold binds. The earliest data reaches the pin 200 ps after the edge, and the capture clock reaches the flops after the tree's insertion delay, which the 5% late derate lengthens. At the slow corner the scan flop's hold time is about 10 ps at a 40 ps clock slew, and the BUFx2 that drives each lane pin in the constraints adds about 4 ps, so the data reaches a capture flop that sits at its pin at about 204 ps. Less 10 ps of hold uncertainty and the hold time, the capture clock may arrive no later than about 184 ps after derate, which is an insertion delay of 175 ps. That is 5 ps less than the specification's 180 ps. The capture branch of each byte clock must therefore stay within 175 ps at the slow corner, or each lane pin needs a buffer in front of its flop, which adds about 25 ps at the slow corner and keeps the wires of a lane equal. The fast corner has more margin, because its insertion delay is shorter.

The spread of clock minus data arrival across the flops of a lane (40 ps at most) and of a port (80 ps at most) is a placement rule and is measured by the lane-skew report, not by the constraints.

Port budgets
------------

Every other port delay counts from the mean clock arrival at the registers of its domain (``at_mean_arrival``). Before the tree this is the ideal clock edge. After it, each delay takes as reference pin the register whose clock arrival is nearest the mean, so the outside world sees the block's average insertion delay and the tree does not eat the budget.

====================================================  ============  ==============  ==============
Ports                                                 Clock         Input max/min   Output max/min
====================================================  ============  ==============  ==============
rxN_data, rxN_valid (at the pin)                      rx_byteclkN   900 / 200
out_valid, out_data, out_tag, out_desc, out_last      clk_core                      400 / 0
out_ready                                             clk_core      355 / 0
ts_value                                              clk_core      355 / 0
hsel, haddr, htrans, hwrite, hsize, hwdata, hready    hclk          1,250 / 0
hrdata, hreadyout, hresp, irq                         hclk                          1,250 / 0
core_rst_n, test_mode, scan_en                        clk_core      266.7 / 0
rxN_rst_n                                             rx_byteclkN   960 / 0
hresetn                                               hclk          750 / 0
scan_in, scan_out chains 0 to 10                      clk_core      266.7 / 0       266.7 / 0
scan_in, scan_out chain 11 + N                        rx_byteclkN   960 / 0         960 / 0
scan_in, scan_out chain 15                            hclk          750 / 0         750 / 0
====================================================  ============  ==============  ==============

Resets, test and scan ports have 30% of their clock's period. In ``shift`` every port has 3,000 ps (30% of the test clock) as its maximum and 0 as its minimum, on the clock of its functional domain and from the mean arrival, the lane inputs included.

Every input is driven by a BUFx2_ASAP7_75t_R, clock ports included. Outputs carry 5 fF, and the AHB outputs and ``irq`` 10 fF.

Derates
-------

Cells and nets carry a derate of 5%, early and late. The two SRAM macros, ``fakeram_256x128`` and ``fakeregfile_64x64``, have a typical view only, so their cell delays carry 10% in its place.

Crossings
---------

Every path between two clocks, and every path from an asynchronous reset input, is bounded by ``set_max_delay -ignore_clock_latency`` and has its hold check removed by ``set_false_path -hold``. The bound limits the delay from the launching register's clock pin (or the input pin) to the first synchronizer stage or the qualified register, whatever the clock trees do, so the protocol on top of it holds at every corner. No crossing uses clock groups or a false path on setup, and no exception names clocks alone.

============================================  ===========  ===========  ========  ====================================================================================
Crossing                                      From         To           Bound     Launching registers and receiving stage
============================================  ===========  ===========  ========  ====================================================================================
buffer write pointer, Gray                    rx_byteclkN  clk_core     888.9 ps  ``write_gray`` to ``u_write_pointer_sync``
buffer read pointer, Gray                     clk_core     rx_byteclkN  888.9 ps  ``read_gray`` to ``u_read_pointer_sync``
clear request and acknowledge                 rx_byteclkN  clk_core     888.9 ps  ``u_write_clear`` to ``u_read_clear.u_peer_sync``
clear request and acknowledge                 clk_core     rx_byteclkN  888.9 ps  ``u_read_clear`` to ``u_write_clear.u_peer_sync``
bridge request and restart                    hclk         clk_core     888.9 ps  ``u_hclk_side`` to ``u_request_sync``, ``u_restart_sync``
bridge acknowledge, core ready, restart done  clk_core     hclk         888.9 ps  ``u_core_side`` to ``u_acknowledge_sync``, ``u_ready_sync``, ``u_restart_done_sync``
bridge address, direction, data               hclk         clk_core     888.9 ps  ``held_addr``, ``held_write``, ``held_wdata`` to clk_core registers
bridge read data                              clk_core     hclk         888.9 ps  ``held_rdata`` to ``u_ahb.hrdata``
interrupt level                               clk_core     hclk         888.9 ps  ``u_regs.irq_level`` to ``u_irq_sync``
core_rst_n                                    pin          clk_core     888.9 ps  ``u_core_reset``
hresetn                                       pin          hclk         2,500 ps  ``u_ahb_reset``
rxN_rst_n                                     pin          rx_byteclkN  3,200 ps  ``gen_port[N].u_byte_reset``
============================================  ===========  ===========  ========  ====================================================================================

The buffer crossings are inside ``gen_port[N].u_buffer`` and the bridge crossings inside ``u_bridge``. Synthesis merges the top bit of each Gray pointer with the top bit of its binary pointer, which is the same value, so the constraints and the crossing list name both registers.

The Gray pointers are bounded by the shortest period on either side, one core cycle. A Gray pointer is sampled correctly when the arrival times of its bits differ by less than one period of its source clock, so that the first stages see each bit either at its old or at its new value. The clear handshake needs the same bound for another reason: a side zeroes its pointer at least one of its own cycles before it changes the level that tells the peer, and the peer must see the zeroed pointer settled before it sees that level. With both bounded by one core cycle, the pointer is settled before the level can arrive.

The bridge holds its address, write data and direction steady from the request until the acknowledge, and its read data from the acknowledge until the request falls. The receiving side takes them only after the second stage of the request or acknowledge synchronizer, at least one cycle of its clock after the first stage. With the held data bounded by one core cycle, which is no longer than either side's period, the data is settled when it is taken. These are the qualified crossings of the crossings check.

The resets are asynchronous inputs into each domain's ``reset_sync``. The bound keeps the raw reset within one cycle of its synchronizer's clock, including its 30% input delay, so the four-cycle minimum reset length covers it at every corner.

The two-clock SRAM ``fakeregfile_64x64`` of each port buffer is written on ``rx_byteclkN`` and read on ``clk_core``. Its Liberty view has no arc from ``wclk`` to the read data, so each side is timed in its own clock and the array itself is the crossing. An entry is read only below the synchronized write pointer, so it was written at least two core cycles before the read. The crossings check does not see inside the macro, and this crossing rests on the Gray-pointer protocol and its tests.

Inside one clock there are no multicycle or false paths.

Constraints by mode
-------------------

=======================  ========================================  ==========================================
Setting                  func                                      shift
=======================  ========================================  ==========================================
clocks                   six, at their functional periods          six, 10,000 ps each
test_mode                0 by case analysis                        1 by case analysis
scan_en                  0 by case analysis                        1 by case analysis
port delays              as in Port budgets                        3,000 / 0 ps on the domain's clock
clock crossings          bounded as above                          bounded as above
reset pins               bounded at one period of their domain     bounded at 10,000 ps
drivers, loads, derates  as above                                  as above
=======================  ========================================  ==========================================

OpenSTA still times the D input of a scan flop while ``scan_en`` holds it on its scan input, so the functional paths between clocks are timed in ``shift`` as well, on test clocks that share one waveform. They keep the bounds of ``func``, from the same file, because a hold check between two different clock trees on a path that does not matter in shift would only add buffers. The reset pins have 3,000 ps of input delay in ``shift``, so their bound there is one test-clock period. In shift they reach only the first stage of each ``reset_sync``, whose D input the scan flop ignores, and ``test_mode`` holds the synchronized resets inactive. No scan chain crosses a domain.

Use in the flow
---------------

The crossings between clocks are in ``constraints/csi_capture.crossings.tcl``, which both mode files source from their own folder. A flow that reads a copy of a mode file from elsewhere finds the crossings under ``$PROJECT_ROOT/constraints`` instead. Both files also read ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``.

The flow reads ``flow/csi_capture.flow.sdc``, which sets ``::test_controls_free`` and sources ``csi_capture.func.sdc``. It differs from the functional mode in one point: ``test_mode`` and ``scan_en`` are left free instead of being held at 0 by case analysis. Under case analysis the repair commands treat both nets as constants, so the first routed build left them unbuffered (``test_mode`` drove 146 clock-gate SE pins and an inverter with about 150 loads at 5.67 ns of slew, and the first level of the ``scan_en`` tree read 0.55 ns). Free, they get buffer trees from design repair by the slew, capacitance and fanout rules like any other net. No path from either port is timed in the flow (``set_false_path -from``), because sign-off holds both by case analysis in every mode and they change only with the clocks stopped or on the test clock. Timed from ``clk_core``, their input delays had made functional crossings of their paths into the byte and register domains (-932 ps after repair) and failed the clock gates' SE pins by 78 ps. The shift paths from each scan flop's output to the next flop's scan input keep their hold checks in the flow, since the scan flop checks its scan input whatever the enable, so hold repair covers them.

The flow reads these constraints before the clock tree with ideal clocks, and sources them again after clock tree synthesis with ``::clock_tree_built`` set to 1. The clocks are then propagated and the port delays take their reference pins from the built tree. The exceptions name registers, so the file must be read again after any step that replaces instances, such as the swap to scan flops, or the exceptions lose their registers.

Hold at the ports
-----------------

Every path from an input port (clock ports aside) to its first register must have at least 10 ps of hold slack at the slow, typical and fast corners of both modes, on the final database with sign-off's extraction. This margin is the project's own, on top of the 10 ps of hold uncertainty that the constraints give every clock.

The reason: the minimum input delays count from a register of the block at the mean clock arrival (port budgets above), so the block's hold slack at a port assumes that the chip's launching register sees its clock edge when that reference register does. Flat timing at the chip's top replaces the reference register by the real launching register, whose clock arrives by the chip's tree, not this block's, and the top's extraction of the port wire differs from the block's. Release 1.0 left 2.0 ps at FF from ``scan_in[7]``, which leaves nothing for either difference. A register-to-register path inside the block has no such unknown and keeps the common margin. The margin is the same 10 ps as the hold uncertainty because that is the smallest figure the project already takes for an unmodelled clock difference at hold; it is not derived from a chip's tree, which is not known.

How the flow meets it (``PORT_HOLD_MARGIN`` = 10, ``PORT_HOLD_ROUTE_GUARD`` = 10 and ``SCAN_IN_HOLD_MARGIN`` = 15 in ``flow/config.mk``):

* After the clock trees are built, the flow reads the constraints again with every minimum input delay 20 ps earlier, the margin and the route guard together (``flow/scripts/port_hold_margin.tcl``). The clock-tree stage's hold repair (15 ps margin) and the global-route stage's hold repair (10 ps margin) therefore leave port paths 20 ps more than the rest in the flow's estimate. The guard covers what the route takes from that estimate. With the delays read only 10 ps earlier, release 1.5's build read 9.2 ps at FF from ``ts_value[33]`` to ``u_scheduler.timestamp[33]`` on the routed database, although global route's repair had left every port path at least 20 ps in its estimate. The scan inputs' minimum delays are read 25 ps earlier, because their first flops were the worst port paths of every build (``scan_in[7]`` at 2.0 and 8.0 ps in releases 1.0 and 1.1, ``scan_in[4]`` at 7.2 ps in release 1.4, all at FF). Each drives its chain's first flop through one buffer at its pin, and the route took up to 20 ps from what the estimate gave them. The stage SDC files that the later flow stages read carry the earlier minimum delays; the maximum delays, the output delays and the exceptions are the constraints' own. Sign-off, the timing ECO and the own checks read ``constraints/`` itself.
* The timing ECO on the routed database (``flow/scripts/eco_swap.tcl``) takes a third pass after setup and hold: endpoints of paths from input ports whose hold slack, in its own extraction and all six scenes, is under 15 ps (the ECO's hold margin of 5 ps plus the port margin) take slower threshold-voltage cells along the path, and a swap that would take the worst setup slack below its margin is taken back. Its report has a ``port_hold`` row for each scene.
* The own check ``port_hold`` (``scripts/check_port_hold.tcl``) times every mode and corner on the final database with sign-off's extraction and the constraints, and fails any path from an input port under 10 ps. It is seen to fail on a final database whose scan inputs drive their first flop straight (``tests/cases/port_hold``), and it fails release 1.0's final database (below).

Release 1.0's final database, timed by the ``port_hold`` check with the parasitics of its release sign-off run:

======  ======  ===============  ==================================================================
Mode    Corner  Worst (ps)       Path
======  ======  ===============  ==================================================================
func    SS      +5.2             ``scan_in[7]`` to ``u_output.u_queue.entry_desc[1252]``/SI
func    TT      +3.9             the same
func    FF      +2.0             the same; 7 endpoints under 10 ps (``out_ready`` +3.7, ``ts_value[38]`` +6.6, ``scan_in[9]`` +7.3)
shift   SS      +5.2             the same as func
shift   TT      +3.9             the same as func
shift   FF      +2.0             the same as func
======  ======  ===============  ==================================================================

The check failed with 18 paths under the margin in the six modes and corners (``port_hold.rpt`` of the check run on release 1.0's ``6_final.odb`` with the ``SS``, ``TT`` and ``FF`` extraction of runs/release.rst). The figures equal sign-off's own hold figures of that run at each corner.

Hold on shift hops between clock branches
-----------------------------------------

A scan shift hop joins a flop's ``QN`` to the next flop's ``SI``, often through hold buffers only, so its hold slack is the clock skew between the two flops less a short data path. Where the two flops hang from different square buffers of ``clk_core``, the skew comes from the trunk wires from the junction to the squares, which the global-route stage estimates and the route sets: in the build of ``619d7c3`` one such hop read +10.3 ps of hold at FF in the estimate (26.5 ps of skew) and -10.2 ps after the route and the timing ECO (56 ps of skew). 168 of the 17,083 hops of the scan chains cross square branches.

The global-route stage therefore raises the hold uncertainty at the capturing clock pin of each such hop from 10 to 30 ps (``BRANCH_HOLD_MARGIN`` = 20 in ``flow/config.mk``, ``flow/scripts/branch_hold_margin.tcl``) for its repairs, and sets it back before the stage's report and SDC are written, so every later stage and sign-off time the constraints' own 10 ps. On the global-route database of ``619d7c3`` the margin put 148 endpoints under the repair's 10 ps (6 without it). Sign-off's ``slack`` check judges the result.

Results of release 1.3
----------------------

The sign-off run of release 1.3's ECO (runs/confined-eco.rst, configuration ``signoff/csi_capture_rev1.toml``) timed the ECO's final database with its own extraction, one corner a session:

======  ======  ==========  =========  ==========================  ======================
Mode    Corner  Setup (ps)  Hold (ps)  Release 1.1 (setup, hold)   Hold from ports (ps)
======  ======  ==========  =========  ==========================  ======================
func    SS      +5.1        +20.6      +5.1, +18.9                 +20.6
func    TT      +133.6      +17.4      +133.9, +17.4               +19.1
func    FF      +199.8      +5.0       +199.8, +5.0                +16.5
shift   SS      +461.7      +20.6      +461.7, +18.9               +20.6
shift   TT      +612.1      +17.4      +612.1, +17.4               +19.1
shift   FF      +690.2      +5.0       +690.2, +5.0                +16.5
======  ======  ==========  =========  ==========================  ======================

The worst setup path at SS is release 1.1's, ``u_output.u_reader.credit_available`` to the enable of the clock gate ``_128046_``, +5.1 ps (5.144 against 5.145 ps), and the worst hold at FF is release 1.1's path in port 2's clear handshake, +5.031 ps as in release 1.1. The worst hold at SS (``scan_in[4]``) and the worst setup at TT (``out_ready``) are port paths, whose budgets count from the register whose clock arrives nearest the domain's mean (``at_mean_arrival``): the new wiring's coupling moved the mean ``clk_core`` arrival by 0.004 ps at SS, another register became the reference at SS and TT, and every ``clk_core`` port budget moved by +1.7 ps of hold at SS and -0.3 ps at TT (runs/confined-eco.rst, before and after). The paths through the four spare cells are timed by the ``revision_timing`` own check: the read-data path has +107.3 ps of setup at SS (from ``u_regs.context_register[0]``), +328.2 ps at TT and +453.4 ps at FF, and the select path +348.2 ps at SS; hold is at least +118.9 ps at FF, on the read-data path. The changed nets' slew is at most 287.6 ps, at the NAND2's select input at SS.

Results of release 1.2
----------------------

Release 1.3 replaces release 1.2. The sign-off run of release 1.2's ECO (runs/revision-eco.rst, configuration ``signoff/csi_capture_rev1.toml``) timed the ECO's final database with its own extraction, one corner a session:

======  ======  ==========  =========  ======================
Mode    Corner  Setup (ps)  Hold (ps)  Release 1.1 (setup, hold)
======  ======  ==========  =========  ======================
func    SS      +5.1        +18.9      +5.1, +18.9
func    TT      +133.6      +17.4      +133.9, +17.4
func    FF      +199.8      +4.7       +199.8, +5.0
shift   SS      +461.8      +18.9      +461.7, +18.9
shift   TT      +612.2      +17.4      +612.1, +17.4
shift   FF      +690.2      +4.7       +690.2, +5.0
======  ======  ==========  =========  ======================

The worst setup path at SS is release 1.1's, ``u_output.u_reader.credit_available`` to the enable of the clock gate ``_128046_`` of 16 flops of ``u_output.u_fifo.store``, +5.1 ps (``timing/func/SS/setup.rpt``). The worst hold at FF is also release 1.1's path, ``gen_port[2].u_buffer.u_write_clear.settle[0]`` to ``settle[1]`` on ``rx_byteclk2``, now +4.7 ps against +5.0 ps (``timing/func/FF/hold.rpt``, the same in ``shift``). The edit does not touch that path, and the 0.3 ps come from the ECO's detailed route, which rerouted 145 nets over the die. The paths through the two spare cells are timed by the ``revision_timing`` own check: the read-data path through the inverter has +82.3 ps of setup at SS (from ``u_regs.context_register[0]``), +313.4 ps at TT and +443.5 ps at FF, and the select path +444.2 ps. Hold is at least +118.9 ps on the select path at FF (``revision_timing.rpt`` of the ECO's own checks).

Results of release 1.1
----------------------

The sign-off run of release 1.1 (runs/derivative-second-build.rst, a clean checkout of commit ``fe83bed``) timed its final database with its own extraction, one corner a session:

======  ======  ==========  =========  ======================
Mode    Corner  Setup (ps)  Hold (ps)  Hold from ports (ps)
======  ======  ==========  =========  ======================
func    SS      +5.1        +18.9      +18.9
func    TT      +133.9      +17.4      +19.3
func    FF      +199.8      +5.0       +16.5
shift   SS      +461.7      +18.9      +18.9
shift   TT      +612.1      +17.4      +19.3
shift   FF      +690.2      +5.0       +16.5
======  ======  ==========  =========  ======================

The hold from ports is the ``port_hold`` own check's, with the same extraction, and meets the 10 ps margin at every corner of both modes. The ECO's port pass, with its margin of 15 ps and the capturing register's slower cell (commit ``04a3a2d``), kept three swaps. Setup at SS is 0.5 ps lower than in the first build.

The worst paths of ``func`` in that run, from the timing reports in its sign-off output folder and from the ``port_hold`` own check, are these:

================  ================================================  =====================================================  ===========  ==========  ===================================
Path              Start point                                       End point                                              Clock        Slack (ps)  Report
================  ================================================  =====================================================  ===========  ==========  ===================================
setup at SS       ``u_output.u_reader.credit_available``            ``_128046_/ENA``, a clock gate of ``u_output.u_fifo``  clk_core     +5.1        ``timing/func/SS/setup.rpt``
hold at FF        ``gen_port[2].u_buffer.u_write_clear.settle[0]``  ``gen_port[2].u_buffer.u_write_clear.settle[1]``       rx_byteclk2  +5.0        ``timing/func/FF/hold.rpt``
hold at FF, port  ``ts_value[60]``                                  ``u_scheduler.timestamp[60]``                          clk_core     +16.5       ``port_hold.log`` of the own checks
hold at SS, port  ``scan_in[4]``                                    ``SI`` of ``gen_port[0].u_unpacker.command[6]``        clk_core     +18.9       ``timing/func/SS/hold.rpt``
================  ================================================  =====================================================  ===========  ==========  ===================================

Each path starts and ends on the one clock given. The worst setup path runs from the output reader's credit flag through its fanout buffers to the enable of the clock gate of 16 flops of ``u_output.u_fifo.store``. The next one, +5.3 ps, is the first cycle of the sorted queue's insert compare (``u_output.u_queue.arrive_key[2]`` to ``place_ahead[3]``). No crossbar path is among the five worst of ``clk_core`` in that report, where release 1.0's worst ran to bank 5 (below). At TT and FF the worst setup runs from ``out_ready`` to the enable of a clock gate of ``u_output.u_fifo.out_data``, as in release 1.0 (``report.json`` of the run).

The worst hold at FF, +5.0 ps, is a path between two registers, in both modes (``timing/shift/FF/hold.rpt`` has the same path). It runs from bit 0 to bit 1 of the settle counter in the write side of port 2's clear handshake, through two hold buffers and an ``AOI21``. The worst on ``clk_core`` at FF is +5.2 ps, a shift path from ``u_output.u_queue.entry_desc[118]`` to the ``SI`` pin of ``entry_key[408]``. No path from an input port is among the five worst of any clock in the FF reports, and the worst of those paths, +16.5 ps, is given by the ``port_hold`` check. At SS the worst hold is a path from an input port, so the two hold columns of the table above agree there. The setup slack at SS and the hold slack at FF equal those of the table above and of runs/derivative-second-build.rst, and the sign-off run's ``report.json`` gives them as 5.145 ps and 5.031 ps.

Results of release 1.1's first build
------------------------------------

The sign-off run of release 1.1's first build (runs/derivative-outline.rst, commit ``7627f96``) timed its final database with its own extraction, one corner a session:

======  ======  ==========  =========  ======================
Mode    Corner  Setup (ps)  Hold (ps)  Hold from ports (ps)
======  ======  ==========  =========  ======================
func    SS      +5.6        +21.4      +21.4
func    TT      +136.9      +14.8      +14.8
func    FF      +201.6      +4.9       +8.0
shift   SS      +463.5      +21.4      +21.4
shift   TT      +613.5      +14.8      +14.8
shift   FF      +691.3      +4.9       +8.0
======  ======  ==========  =========  ======================

The hold from ports is the ``port_hold`` own check's, with the same extraction. At FF it misses the 10 ps margin on one path, ``scan_in[7]`` through a hold buffer and the scan-in buffer, both RVT after the ECO, and a 20 fF wire to ``u_scheduler.context_ts[177]``/SI, whose clock arrives 35 ps after the reference register's. After global routing the flow's estimate had given every port path at least 20 ps there. The ECO change of commit ``04a3a2d``, which also tries the capturing register with a slower cell, reached 12.5 ps in the ECO's own extraction of the same routed database; sign-off has not timed it. Setup, hold and the other ports are met at every corner. The same build fails sign-off's slew limit at FF on two clock-gate SE pins (runs/derivative-outline.rst).

Results of release 1.0
----------------------

The sign-off run of release 1.0 (``runs/release.rst``) timed the final database with its own extraction, one corner a session, with these constraints:

======  ======  ==========  =========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  =========
func    SS      +5.7        +5.2
func    TT      +127.4      +3.9
func    FF      +190.5      +2.0
shift   SS      +499.1      +5.2
shift   TT      +629.7      +3.9
shift   FF      +701.8      +2.0
======  ======  ==========  =========

At SS the worst setup path in ``func`` runs from ``u_crossbar.gen_pair[2].u_pair.hold_valid[2]`` to ``wd_in[8]`` of bank 5, and at TT and FF from ``out_ready`` to the enable of a clock gate. At every corner the worst hold path in both modes runs from ``scan_in[7]`` to the ``SI`` pin of its chain's first flop (``u_output.u_queue.entry_desc[1252]``), because a scan flop keeps the hold check of its scan input whatever ``scan_en`` holds.

