Integration
===========

``csi_capture`` is one flat ASAP7 block, an L-shaped outline of 255.96 x 239.76 um whose notch of 127.98 x 119.88 um at the lower left holds the chip's D-PHY receiver. It takes four camera ports on their forwarded byte clocks across the notch edges, writes frame tiles into eight SRAM banks, and streams them to the recording DMA at the right edge. The register port, timestamp, core clock and reset, and the test pins are on the top edge.

Release 1.6 keeps release 1.1's outline, pins, pin order, LEF, supply straps and PHY view, so the block drops into the chip's floorplan as before. It is release 1.5's RTL, and its cells, clock trees, timing views and GDS are new. It is signed off: a clean checkout of commit ``af5b1ea`` ran ``make signoff``, whose whole sign-off run ended ``SIGNOFF PASS csi_capture: 29 passed``, and the project's own checks passed on the same extraction, the 10 ps hold margin at the ports among them (Known limits of release 1.6). At the ports release 1.5 differs from release 1.3 in three ways that software and the DMA see: the output drains one beat per cycle across tile boundaries, each context's tiles leave in the order they were closed across CTX_CFG writes, and a burst right after a one-cycle burst with an alignment error is taken. PARAMS reads revision 3.

Release 1.6 is the hand-off, and its figures are in Known limits of release 1.6 below and in the README. Sections below that give timing, clock-arrival, chain, drop and power figures without naming release 1.5 or 1.6 give those of release 1.3, the hand-off before release 1.6, which releases 1.5 and 1.6 do not keep: the chains, clock trees and cells are rebuilt. Release 1.3 is commit ``9823926`` (doc/release_notes.rst); it replaces release 1.2 (commit ``31c6323``). It is release 1.1 (commit ``fe83bed``) with the revision field of PARAMS added in metal only, routed on its own nets: every cell keeps its master and place, the pins, outline, chains and clock-tree cells are unchanged, and V4 to M9 are release 1.1's (the ECO's ``frozen`` check). Figures that only those set, such as pin positions, chain lengths and strap extents, come from release 1.1's build, run derivative-second-build (runs/derivative-second-build.rst), a clean-checkout ``make signoff`` that ended ``SIGNOFF PASS``. Figures that a metal change can move, timing, clock arrivals, lane skew, drop and power, are release 1.3's, from run confined-eco (runs/confined-eco.rst), read from its sign-off run's reports and its own checks' logs. Figures of release 1.0 (runs/release.rst) are given only where they are compared, and are marked as such.

Hand-off
--------

=========================  ================================================================================================  ===================================================
Item                       File                                                                                              Built by
=========================  ================================================================================================  ===================================================
layout                     ``build/flow/views/csi_capture/csi_capture.gds.gz``, ``6_final.gds`` with its write dates zeroed  ``make signoff``, through ``make views``
netlist, with scan         ``build/flow/views/csi_capture/csi_capture.v.gz``                                                 ``make signoff``, through ``make views``
parasitics, SS and FF      ``build/flow/views/csi_capture/csi_capture.SS.spef.gz``, ``.FF.spef.gz``                          ``make signoff``, through ``make views``
constraints, functional    ``constraints/csi_capture.func.sdc``                                                              (source)
constraints, scan shift    ``constraints/csi_capture.shift.sdc``                                                             (source)
crossings of both modes    ``constraints/csi_capture.crossings.tcl``                                                         (source)
PHY black-box view         ``views/phy/``                                                                                    ``views/phy/make_views.py``
scan chain order           ``build/flow/results/asap7/csi_capture/base/scan_chains.txt``                                     ``make place``
lane-skew report           ``runs/lane-skew-report.rst``, rebuilt in ``build/own_checks/lane_skew_report/``                  ``make signoff`` (``scripts/lane_skew_report.tcl``)
LEF, Liberty, SDC, hashes  ``views/csi_capture/`` (doc/views.rst)                                                            ``make signoff``, through ``make views``
=========================  ================================================================================================  ===================================================

The GDS leaves the two SRAM masters empty (``GDS_ALLOW_EMPTY`` in ``flow/config.mk``), since the kit's ``fakeram`` macros have an abstract only. The chip merges their layout, or replaces them, at its own level. Both constraint files source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival`` and find the crossings file in their own folder, or under ``$PROJECT_ROOT/constraints``.

Clocks
------

All six clocks are asynchronous to each other, and the block needs no phase relation between them. Each is created on its own port, in both modes.

=============  ==================================  ==========  ============  =======================================
Clock port     Source                              Frequency   Period        Pin
=============  ==================================  ==========  ============  =======================================
clk_core       chip PLL                            1.125 GHz   888.9 ps      top edge, M5
rx_byteclk0-3  forwarded by the D-PHY, one a port  312.5 MHz   3,200 ps      PHY slot 18 of the port, notch edge
hclk           fabric                              400 MHz     2,500 ps      top edge, M5
=============  ==================================  ==========  ============  =======================================

In ``shift`` every clock port must carry the 100 MHz test clock (10,000 ps). The ``clk_core`` pin is at x = 130.380 um on the top edge, above the inner corner of the L, beside ``core_rst_n`` at 131.196 um. The ``hclk`` pin is at x = 183.180 um, beside ``hresetn`` at 183.948 um. Both are M5 pins on the final database of run derivative-second-build.

A byte clock that is stopped during a core reset leaves that port cleared and waiting until the clock returns, and the other ports are not delayed.

Clock-tree figures of release 1.3, run confined-eco, from the ``clock_tree`` own check (``clock_tree.log``) with sign-off's extraction, in ps. They are release 1.1's to the 0.1 ps:

======================================================  ==============  ==============  ======
Figure                                                  SS              FF              Limit
======================================================  ==============  ==============  ======
``clk_core`` insertion, earliest to latest sink         212.0 to 305.8  147.5 to 229.3  350
``clk_core`` skew                                       56.3            57.8            80
byte-clock insertion to the 36 capture flops, latest    47.3 to 51.7    27.8 to 32.7    180
byte-clock insertion to the rest of the domain, latest  256.9 to 296.3  153.8 to 187.0  350
======================================================  ==============  ==============  ======

The byte-clock rows give the range of the four ports' latest arrivals.

The port budgets below count from the mean clock arrival at the registers of each domain, so the chip sees the block's average insertion delay and not its tree.

Resets
------

Each domain has its own asynchronous, active-low reset, synchronized inside the block by a two-flop ``reset_sync`` and then used synchronously. A reset must be held low for at least 4 cycles of its own clock with that clock running. The resets may be asserted and released in any order and may overlap in any way.

==========  ==============  =================  =========================
Reset       Domain clock    Minimum length     Pin
==========  ==============  =================  =========================
core_rst_n  clk_core        4 cycles, 3.6 ns   top edge
hresetn     hclk            4 cycles, 10 ns    top edge
rxN_rst_n   rx_byteclkN     4 cycles, 12.8 ns  PHY slot 19 of port N
==========  ==============  =================  =========================

At power-up every reset is asserted together, with every clock running, for at least 12.8 ns, the minimum of the slowest domain. Until the logic behind a port has left reset, that port accepts nothing: an AHB transfer gets the two-cycle ERROR response, a burst on a camera port is dropped, and ``out_valid`` stays low. The interface document (Resets) gives, for each reset, the time from its release after which AHB transfers get OKAY and a burst is taken whole.

A reset of one domain alone has these effects.

==========  ==============================================================================================================
Reset       Effect when asserted alone
==========  ==============================================================================================================
rxN_rst_n   Port N's lane logic restarts and waits for the next burst. Entries of port N that the core has not read are discarded and the line in progress ends as truncated (``trunc`` in its last tile's descriptor). The other ports run on.
core_rst_n  Every context is disabled, and every counter, the tile queue and the tile pool are cleared. ``out_valid`` is held low. Each camera port drops its packet in progress and accepts nothing until the core has left reset and the port's buffer has been cleared. AHB transfers get ERROR. The contexts must then be configured again.
hresetn     The AHB slave, the ``hclk`` side of the register bridge and the ``irq`` flop are reset, and the core registers keep their values. A transfer cut by the reset may or may not have taken effect.
==========  ==============================================================================================================

In ``shift`` ``test_mode`` holds every synchronized reset inactive, so the reset pins have no effect on the chains.

PHY abutment and pin order
--------------------------

The PHY macro ``dphy_receiver`` is 127.98 x 119.88 um (release 1.0: 127.008 x 118.8 um) and is placed in the notch without rotation, its lower-left corner at the origin of the block's bounding box. Its lane pins are on its top edge (M5) and right edge (M4) and face the block's pins on the same layer and centre. Ports 0 and 1 run left to right along the top edge, and ports 2 and 3 top to bottom along the right edge, each in the order below, walking clockwise round the notch.

=====  ======================================  =====  ======================================
Slot   Pin                                     Slot   Pin
=====  ======================================  =====  ======================================
0      ``rxN_valid[0]``                        19     ``rxN_rst_n``
1-8    ``rxN_data[7]`` to ``rxN_data[0]``      20     ``rxN_valid[2]``
9      ``rxN_valid[1]``                        21-28  ``rxN_data[23]`` to ``rxN_data[16]``
10-17  ``rxN_data[15]`` to ``rxN_data[8]``     29     ``rxN_valid[3]``
18     ``rx_byteclkN``                         30-37  ``rxN_data[31]`` to ``rxN_data[24]``
=====  ======================================  =====  ======================================

Pin centres, in um from the block's origin, from ``views/phy/dphy_receiver.lef``:

=====  ============  =====  ==============  ==============  ==============
Port   Edge          Layer  Slot 0          Slot 18         Slot 37
=====  ============  =====  ==============  ==============  ==============
0      y = 119.88    M5     x = 5.004       x = 31.260      x = 58.956
1      y = 119.88    M5     x = 68.988      x = 95.244      x = 122.940
2      x = 127.98    M4     y = 114.876     y = 90.588      y = 64.956
3      x = 127.98    M4     y = 54.924      y = 30.636      y = 5.004
=====  ============  =====  ==============  ==============  ==============

Each pin is 0.024 um wide and reaches 0.24 um from the edge, the PHY's into the notch and the block's into the core. On the final database of run derivative-second-build, all 152 PHY-facing pins abut the pins of ``views/phy/dphy_receiver.lef`` on the same layer and centre, and the PHY pin check of ``make views`` passed. Each of the 144 lane pins drives one ``BUFx2_ASAP7_75t_L``, whose centre is within 0.13 um of the pin's along the edge, and that buffer drives only the lane's capture flop. A lane pin therefore loads the PHY with one buffer input.

Boundary budgets
----------------

The limits file ``signoff/csi_capture.limits.toml`` states each budget as the specification's, and ``constraints/csi_capture.func.sdc`` carries it for timing. Delays are in ps at the block pins. The lane inputs count from the byte-clock edge at its pin, and every other port from the mean clock arrival at the registers of its domain (``at_mean_arrival``).

====================================================  ============  =============  ==============  ========================
Ports                                                 Clock         Input max/min  Output max/min  Section of the SDC
====================================================  ============  =============  ==============  ========================
rxN_data, rxN_valid                                   rx_byteclkN   900 / 200                      lanes
out_valid, out_data, out_tag, out_desc, out_last      clk_core                     400 / 0         output stream
out_ready                                             clk_core      355 / 0                        output stream
ts_value                                              clk_core      355 / 0                        timestamp
hsel, haddr, htrans, hwrite, hsize, hwdata, hready    hclk          1,250 / 0                      AHB-Lite and interrupt
hrdata, hreadyout, hresp, irq                         hclk                         1,250 / 0       AHB-Lite and interrupt
core_rst_n, test_mode, scan_en                        clk_core      266.7 / 0                      core reset, test inputs
rxN_rst_n                                             rx_byteclkN   960 / 0                        byte resets
hresetn                                               hclk          750 / 0                        register reset
scan_in, scan_out of chains 0 to 10                   clk_core      266.7 / 0      266.7 / 0       core reset, test inputs
scan_in, scan_out of chain 11 + N                     rx_byteclkN   960 / 0        960 / 0         byte resets
scan_in, scan_out of chain 15                         hclk          750 / 0        750 / 0         register reset
====================================================  ============  =============  ==============  ========================

In the limits file the lanes are the entry with ``against = "pin"``, the stream, timestamp and AHB entries give ``input_ns`` and ``output_ns``, and the resets, clocks and test ports take 30% of their clock's period (``input_pct`` and ``output_pct``). Every input is driven by a ``BUFx2_ASAP7_75t_R``. Outputs are loaded with 5 fF, and ``hrdata``, ``hreadyout``, ``hresp`` and ``irq`` with 10 fF. In ``shift`` every port has 3,000 ps maximum and 0 minimum on its functional domain's clock (``constraints/csi_capture.shift.sdc``).

Data and valid from the PHY may change only between 200 and 900 ps after the rising edge of the byte clock at its pin, at every corner, since the PHY has no trims. The block is responsible for the rest of the capture. The spread of clock minus data arrival over the capture flops must be at most 40 ps in a lane and 80 ps in a port, and the lane-skew report gives it for every flop at SS and FF. In release 1.2 (run revision-eco) it is at most 7.2 ps in a lane and 10.7 ps in a port at SS, and 7.1 ps and 10.9 ps at FF (``lane_skew.log`` of the ECO's own checks, with sign-off's extraction), against 6.4 and 10.1 ps in release 1.1, since the ECO's route moved some byte-clock wires.

The reset pins are asynchronous. ``set_max_delay -ignore_clock_latency`` bounds each one to its first synchronizer stage at one period of its domain's clock (888.9, 2,500 and 3,200 ps), and hold is not checked there.

Test mode and scan
------------------

=========  ===========  =======  ==============================================================
Mode       test_mode    scan_en  Effect
=========  ===========  =======  ==============================================================
``func``   0            0        clock gates follow their enables, synchronized resets act, every scan flop takes D
``shift``  1            1        clock gates are transparent, synchronized resets are held inactive, every scan flop takes SI
=========  ===========  =======  ==============================================================

Both pins must be held at 0 in mission mode, which the functional constraints assume by case analysis. ``test_mode`` drives the SE pin of every clock gate (146 after synthesis; the clock-tree stage splits them into 1,234 gates and clones, counted on the final database of run derivative-second-build) and the reset synchronizers. The functional D paths are also timed in ``shift`` on the test clocks, because OpenSTA times a scan flop's D input while ``scan_en`` holds it on SI.

The flops are ``SDFH`` scan flops, which have only a ``QN`` output, so each chain inverts once per flop. On the final database of run derivative-second-build, the shift path between every two neighbours of every chain, and from the ports to the first and last flops, holds buffers only and no inverter. ``scan_out[i]`` returns ``scan_in[i]`` after the chain's length in shift cycles, inverted when that length is odd, and the scan shift check of that run (``scan_shift.log``) passed on every chain. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, and no chain crosses a clock domain. The test pins are M5 pins on the top edge over the upper arm: ``test_mode`` at x = 3.804 um, ``scan_en`` at 7.452 um, then the chains in pairs with ``scan_in[i]`` 3.648 um left of ``scan_out[i]``, from 11.100 um (``scan_in[0]``) to 124.140 um (``scan_out[15]``) in run derivative-second-build.

The clock-tree stage reorders each chain by clock arrival and rewrites ``scan_chains.txt``, so the list beside the final database gives the order that was built. Chains of run derivative-second-build, from that list, with the inversion traced through the final database:

=====  ===========  ======  ========  ===========  ==============
Chain  Clock        Length  Inverts   scan_in      scan_out
=====  ===========  ======  ========  ===========  ==============
0      clk_core     1,379   yes       scan_in[0]   scan_out[0]
1      clk_core     1,380   no        scan_in[1]   scan_out[1]
2      clk_core     1,379   yes       scan_in[2]   scan_out[2]
3      clk_core     1,379   yes       scan_in[3]   scan_out[3]
4      clk_core     1,380   no        scan_in[4]   scan_out[4]
5      clk_core     1,379   yes       scan_in[5]   scan_out[5]
6      clk_core     1,380   no        scan_in[6]   scan_out[6]
7      clk_core     1,379   yes       scan_in[7]   scan_out[7]
8      clk_core     1,379   yes       scan_in[8]   scan_out[8]
9      clk_core     1,380   no        scan_in[9]   scan_out[9]
10     clk_core     1,379   yes       scan_in[10]  scan_out[10]
11     rx_byteclk0  369     yes       scan_in[11]  scan_out[11]
12     rx_byteclk1  369     yes       scan_in[12]  scan_out[12]
13     rx_byteclk2  369     yes       scan_in[13]  scan_out[13]
14     rx_byteclk3  369     yes       scan_in[14]  scan_out[14]
15     hclk         88      no        scan_in[15]  scan_out[15]
=====  ===========  ======  ========  ===========  ==============

The 16 chains hold 16,737 flops. Their lengths and order follow the placement and the clock tree and can change with every build, so the list beside the database in use is the one to load into the tester.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, for its cells and its macros. Both are pins on M8 straps 1.6 um wide, each net at a pitch of 21.6 um, with each VSS strap 2.4 um (centre to centre) below a VDD strap, and the chip grid connects to them from above. The straps run horizontally, from x = 1.08 to 254.88 um over the upper arm and from x = 128.98 to 254.88 um over the lower arm, and each strap is one pin of its net (11 a net). There is no strap over the notch. Centres and extents were measured on the final database of run derivative-second-build (release 1.0, 254.016 um wide, had them end at 252.936 um).

==========  ====================================================================  =================================
Net         Strap centres (y, um)                                                 Extent (x, um)
==========  ====================================================================  =================================
VDD         5.48, 27.08, 48.68, 70.28, 91.88, 113.48                              128.98 to 254.88
VDD         135.08, 156.68, 178.28, 199.88, 221.48                                1.08 to 254.88
VSS         3.08, 24.68, 46.28, 67.88, 89.48, 111.08                              128.98 to 254.88
VSS         132.68, 154.28, 175.88, 197.48, 219.08                                1.08 to 254.88
==========  ====================================================================  =================================

The static drop was analysed with the chip's feed points taken as the points below, in the ``[power]`` table of ``signoff/csi_capture.toml``. Each net has one every 43.2 um along every second M8 strap of its own, over a crossing M7 strap of the same net, and VDD and VSS points alternate in both directions. The chip must connect each of these points, or a denser set, to its grid.

=====  ===============================  ===========================================
Net    y (um)                           x (um)
=====  ===============================  ===========================================
VDD    5.48, 48.68, 91.88               133.448, 176.648, 219.848
VDD    135.08, 178.28, 221.48           3.848, 47.048, 90.248, 133.448, 176.648, 219.848
VSS    24.68, 67.88, 111.08             154.28, 197.48, 240.68
VSS    154.28, 197.48                   24.68, 67.88, 111.08, 154.28, 197.48, 240.68
=====  ===============================  ===========================================

That gives 27 VDD and 21 VSS points. On the final database of run derivative-second-build each of them lies on an M8 strap of its net over an M7 strap of the same net. With them, sign-off's drop in release 1.3 (run confined-eco) is 1.81% (12.6 mV) on VDD and 1.79% (12.5 mV) on VSS against 3% a rail, for 51.18 mW at TT on the workload (31.97 mW in the SRAMs, 10.42 mW in the clock network, 1.73 mW leakage), from the ``ir`` and ``power`` checks of its ``report.json``, the same as release 1.1's to the reported digits. The analysis adds 2.5 mW for each bank and 0.8 mW for each port buffer to what the SRAMs' Liberty views charge. The SRAM figures rest on typical-only views and are estimates. The 3% is the drop within the block alone, and the chip's own drop to these points adds to it.

Macros
------

==============================================  ==================  ==============  ============  =================================
Instance                                        Master              Size (um)       Orientation   Use
==============================================  ==================  ==============  ============  =================================
``u_crossbar.gen_bank[0..7].u_bank.u_macro``    fakeram_256x128     16.72 x 84.0    MY or R0      tile banks 0 to 7, on clk_core
``gen_port[0..3].u_buffer.u_sram.u_macro``      fakeregfile_64x64   8.36 x 28.0     R0            port buffers, write on the byte clock, read on ``clk_core``
==============================================  ==================  ==============  ============  =================================

Banks with even numbers are mirrored (MY) and odd ones are not (R0), so that the two banks of a pair face each other across their channel. Banks 0 to 3 stand in the upper arm and 4 to 7 in the lower arm, and the port buffers stand in a row at the inner corner of the L. Their positions are in the floorplan document. Each SRAM clock is gated in its wrapper by its enable. Both masters have one typical Liberty view, which the block's timing reads at every corner with a 10% derate on its cell delays.

Spare cells and metal changes
-----------------------------

The floorplan holds 48 spare cells for metal-only changes, in six clusters of eight (doc/floorplan.rst, spare cells): two ``NAND2x1``, two ``NOR2x1``, two ``INVx2``, one ``AO22x1`` and one ``SDFHx1`` flop each, with the inputs on the cluster's own ``TIELOx1`` and the outputs open. Every spare flop is clocked by ``clk_core`` from a leaf of its tree, and none is in a byte-clock or ``hclk`` domain. The 48 cells and 6 ties take 6.0 um2, 0.05% of the cell area.

Release 1.3 uses four of them for the revision field (doc/specification.rst, register access), found by query from the registers' RTL names: the inverter ``spare_corner_right_5`` and the NAND2 ``spare_corner_right_0`` of cluster corner_right, whose path from the read-data bit's driver through both cells to the held read-data flop is the shortest (130.8 um between cell centres, against 214.3 um for upper_right), and the inverters ``spare_upper_right_5`` and ``spare_upper_right_4`` of cluster upper_right, the cluster with two free inverters nearest the select flop (44.4 um), which buffer the select. The stage first chose ``spare_corner_right_1``, the cluster's other NAND2, whose output had no clean route with its neighbours held (a short on M2 at its Y pin), and took ``spare_corner_right_0`` instead. Release 1.2 had used ``spare_corner_right_5`` and ``spare_corner_right_1``; release 1.3 starts from release 1.1's layout, where all 48 are free.

=============  ======================================  ==========================================================
Cluster        Release 1.1                             Release 1.3
=============  ======================================  ==========================================================
upper_left     2 NAND2, 2 NOR2, 2 INV, AO22, flop      unchanged
upper_right    2 NAND2, 2 NOR2, 2 INV, AO22, flop      2 NAND2, 2 NOR2, AO22, flop (both INV used)
corner_left    2 NAND2, 2 NOR2, 2 INV, AO22, flop      unchanged
corner_right   2 NAND2, 2 NOR2, 2 INV, AO22, flop      1 NAND2 (``_1``, no clean output access), 2 NOR2, 1 INV, AO22, flop
lower_top      2 NAND2, 2 NOR2, 2 INV, AO22, flop      unchanged
lower_bottom   2 NAND2, 2 NOR2, 2 INV, AO22, flop      unchanged
=============  ======================================  ==========================================================

With the 44 cells left, a later metal change can build small logic fixes of up to about seven gates in a cluster (a missing term, an inverted condition, a changed constant, a multiplexer from the ``AO22``), and a register on ``clk_core`` at each cluster, outside the scan chains unless a chain is rewired through it. It cannot build a register in a byte-clock or ``hclk`` domain, since no spare flop sits on those trees, nor a change that needs more than one flop or eight gates in one place, a wider datapath, or a new port. Logic far from every cluster pays for the wire: at 888.9 ps a path of about 130 um through two spares fits, and every change must be timed again at every corner.

Release 1.3's ECO stage is ``make revision`` (``eco/revision.mk``), which runs at commit ``9823926`` (eco/README.rst); the Makefile of later releases does not include it. At that commit it builds release 1.1's final database if it is missing, copies it into ``build/rev1/flow``, runs ``eco/revision_stage.py`` there (through ``eco/revision.tcl``) and then only the final report and the GDS, and writes nothing into the base's results. The stage edits the netlist, routes the changed nets alone on M2 to M4 in a scratch session read from the DEF with every other net held as special wiring, splices their wiring back, and checks the result with the router's checker over the new wiring; a spare without a clean route is replaced by the cluster's other spare of its kind (runs/confined-eco.rst). There ``make signoff`` signs off the base and the ECO side by side (``signoff/csi_capture.toml`` and ``signoff/csi_capture_rev1.toml``), and ``make signoff-revision`` signs off the ECO alone. A later change follows the same pattern: its RTL and testbench changes as patches in ``eco/``, a script that finds its registers by RTL name and its spares by query, a route of its own nets only, and a configuration whose ``[frozen]`` table holds every layer that its nets leave alone.

Masks
-----

Release 1.6 is a new mask set: its cells and wiring change against release 1.5, and its LEF, pins and supply straps are release 1.1's.

Release 1.5 is a new mask set: every layer changes against release 1.3. Its LEF, pins and supply straps are release 1.1's.

Release 1.3 changes seven masks against release 1.1: M1 (the enclosures of new and removed V1 cuts), V1, M2, V2, M3, V3 and M4. V4, M5, V5, M6, V6, M7, V7, M8, V8 and M9 are release 1.1's, which the ECO's ``frozen`` check holds shape for shape. Only the eight changed nets have new or removed shapes (``nets_rerouted`` 8; runs/confined-eco.rst lists each net's shapes by layer). Release 1.2 changed thirteen masks, M1 to M7 and V1 to V6.

Known limits of release 1.6
---------------------------

Release 1.6 was signed off with nothing in ``signoff/pending`` (run port-hold, in runs/port-hold.rst). Its state, from that build's sign-off run and the own checks on the same extraction:

==============  ==============================================================================================================
Item            State in release 1.6
==============  ==============================================================================================================
setup           met at SS, TT and FF in both modes, worst +5.3 ps at SS, ``u_crossbar.gen_pair[3].u_pair.hold_valid[2]`` to ``wd_in[64]`` of bank 6.
hold            met at SS, TT and FF in both modes, worst +5.5 ps at FF, ``u_output.u_fifo.descriptor[2][105]`` to ``out_data[105]``.
port hold       paths from input ports have at least +19.7 ps at FF, from ``scan_in[5]`` to ``gen_port[3].u_unpacker.word[78]``; +34.2 ps at SS and +26.3 ps at TT.
clocks          ``clk_core`` insertion 311.2 ps and skew 63.4 ps at SS, 232.0 and 62.3 ps at FF; clock-pin slew at most 51.3 ps at TT against 60, on ``u_output.u_fifo.slot[16]``. Port skew passes.
slew            met, worst 0.3196 ns at SS on ``_105937_/A``, 0.4 ps under the limit.
lane skew       at most 5.0 ps a lane and 8.5 ps a port.
power           46.740 mW at TT on the workload, the SRAMs' fixed 23.2 mW included; drop 1.77% on VDD and 1.72% on VSS.
DRC             clean on the windows of the sign-off run's draw; LVS of metal and vias to the cells' pins clean.
==============  ==============================================================================================================

* The chip's clock arrival and extraction at the ports may differ from the constraints' by at least 19.7 ps at FF before hold fails at a port, of which the project keeps 10 ps (doc/timing.rst, hold at the ports).
* The views of release 1.6 are in ``views/csi_capture/``, rebuilt from that build. The chip must read them, not those of release 1.3, the hand-off before it (``views/csi_capture_rev1/``).

Known limits of release 1.5
---------------------------

Release 1.5, which release 1.6 replaces, was built and not signed off: its ``make signoff`` ended ``make signoff failed: signoff port_hold``, its whole sign-off run having failed ``clocks`` and ``goals`` on the earlier build's rows left in ``signoff/pending`` and the own check ``port_hold`` reading +9.2 ps of hold at FF from ``ts_value[33]`` against the project's 10 ps margin (run port-defects, closure build, in runs/port-defects.rst). Its state, from that build's sign-off run and own checks:

==============  ==============================================================================================================
Item            State in release 1.5
==============  ==============================================================================================================
setup           met at SS, TT and FF in both modes, worst +5.6 ps at SS, ``u_output.u_queue.arrive_key[2]`` to ``place_ahead[15]``.
hold            met at SS, TT and FF in both modes, worst +5.1 ps at FF, ``u_crossbar.gen_pair[1].u_pair.hold_data[331]`` to ``wd_in[75]`` of bank 3.
port hold       paths from input ports have at least +9.2 ps at FF, from ``ts_value[33]`` to ``u_scheduler.timestamp[33]`` (also ``ts_value[25]`` and ``[51]`` at 9.8 ps), under the project's 10 ps margin (``port_hold`` fails); +35.3 ps at SS and +26.7 ps at TT.
clocks          ``clk_core`` insertion 310.1 ps and skew 63.3 ps at SS, 230.9 and 62.1 ps at FF; clock-pin slew at most 53.4 ps at TT against 60, on ``u_output.u_fifo.slot[16]``. Port skew passes.
slew            met, worst 0.3164 ns at SS on ``place10481/A``.
lane skew       at most 5.0 ps a lane and 8.5 ps a port (runs/lane-skew-report.rst).
power           46.876 mW at TT on the workload, the SRAMs' fixed 23.2 mW included; drop 1.77% on VDD and 1.73% on VSS.
DRC             clean on the windows of the sign-off run's draw; LVS of metal and vias to the cells' pins clean.
==============  ==============================================================================================================

* At ``ts_value[33]``, ``[25]`` and ``[51]`` the chip's clock arrival and extraction may differ from the constraints' by at most 9.2 ps at FF before hold fails there, 0.8 ps less than the 10 ps the project keeps at the other ports. No hold buffer ECO on these paths has been made.
* The views of release 1.5 are those of ``views/csi_capture/`` at commit ``a3eb291``, rebuilt from that build.

Known limits of release 1.3
---------------------------

Release 1.3 was signed off with nothing in ``signoff/pending`` (run confined-eco). Its state, from the ECO's sign-off run and own checks:

==============  ==============================================================================================================
Item            State in release 1.3
==============  ==============================================================================================================
setup           met at SS, TT and FF in both modes, worst +5.1 ps at SS on release 1.1's path (doc/timing.rst, results of release 1.3).
hold            met at SS, TT and FF in both modes, worst +5.0 ps at FF on release 1.1's path in port 2's clear handshake, as in release 1.1. Paths from input ports have at least +16.5 ps, worst at FF from ``ts_value[60]`` (``port_hold``).
new paths       the paths through the four spare cells meet setup with +107.3 ps at SS on the read-data path and hold with at least +118.9 ps at FF (``revision_timing``).
slew            met, worst 0.2886 ns at SS on release 1.1's ``place11434/A``. The changed nets have at most 287.6 ps, on the select's long run at ``spare_corner_right_0/B`` at SS, 32.4 ps under the limit.
clock-pin slew  at most 46.3 ps at TT against 60, as in release 1.1. Port skew passes.
DRC             clean on the 125 of 624 windows of the sign-off run's draw and of three more draws; 531 of the 539 shapes that the change adds or takes off lie in a drawn window. No router V1 cut is under 23 nm from a cell's own cut on the whole die.
==============  ==============================================================================================================

* Figures outside the new paths are release 1.1's except beside the new wiring, where extraction adds coupling: some register paths moved by up to 5.5 ps (the output ``hrdata[23]`` the most) and the ``clk_core`` port budgets moved by +1.7 ps at SS and -0.3 ps at TT, because sign-off's mean-arrival reference register changed (runs/confined-eco.rst, before and after).
* The views of release 1.3 are in ``views/csi_capture_rev1/``. Its LEF equals release 1.1's. Its Liberty models differ from release 1.1's in 731 lines at SS and 729 at FF, by at most 5.7 ps at SS and 2.7 ps at FF, on the output ``hrdata[23]``, whose launching net runs beside the new wiring; most other values move by a few thousandths of a ps. The chip must read release 1.3's models.
* Eight of the changed shapes lie in no drawn DRC window (runs/confined-eco.rst).

Known limits of release 1.1
---------------------------

Release 1.1 was signed off with nothing in ``signoff/pending``. The state below is that of run derivative-second-build, from its sign-off run's ``report.json`` and timing reports and from the own checks' logs.

==============  ==============================================================================================================
Item            State in release 1.1
==============  ==============================================================================================================
setup           met at SS, TT and FF in both modes with sign-off's extraction, worst +5.1 ps at SS in ``func`` on the enable of a clock gate of ``u_output.u_fifo`` (doc/timing.rst).
hold            met at SS, TT and FF in both modes, worst +5.0 ps at FF between two registers on ``rx_byteclk2``, ``gen_port[2].u_buffer.u_write_clear.settle[0]`` to ``settle[1]``. Paths from input ports have at least +16.5 ps, worst at FF from ``ts_value[60]`` (release 1.0: +2.0 ps from ``scan_in[7]``).
clock-pin slew  at most 46.3 ps at TT against 60, on ``gen_port[3].u_capture.valid_q[0]``. Port skew passes.
DRC             clean on the 125 of 624 windows of the whole run's draw and on the 125 of a draw with ``--seed 5``, about 188 distinct windows together. No router V1 cut is under 23 nm from a cell's own cut on the whole die.
==============  ==============================================================================================================

Other limits of the release:

* DRC was run on windows, not on the whole die. Sign-off draws 125 of the die's 624 windows, and on release 1.1's build the whole run's draw and a draw with ``--seed 5`` passed. Read by the centre of each window's layout, the two cover about 188 distinct windows, and the release run's draw repeats the whole run's (runs/derivative-second-build.rst). The first build of release 1.1, whose layout differs only in the ``test_mode`` tree, passed three more draws, and with them about 245 window positions have been drawn.
* The route stage keeps router V1 cuts 23 nm from the cells' own V1 cuts (the kit's V1.S.2, which the technology LEF does not carry) and counts such pairs on the whole die: none in run derivative-second-build. Other rules are not known outside the drawn windows. LVS compares metal and vias to the cells' pins, because ASAP7 has no LVS deck, and ASAP7 has no antenna rules.
* The SRAM macros have typical-only Liberty views and empty GDS. Their timing and power figures are estimates.
* ``make views`` builds the LEF abstract, the Liberty models at SS and FF, the constraints and the hashes of the GDS, the netlist and the SPEF from the final database of a sign-off run (doc/views.rst). Those committed were rebuilt from run derivative-second-build, and the GDS's record is of the stream with its dates zeroed.
* In releases 1.1 and 1.3 every path from an input port keeps at least 10 ps of hold slack at every corner (16.5 ps at FF in run derivative-second-build); release 1.5 keeps 9.2 ps at FF on three ``ts_value`` bits, and release 1.6 at least 19.7 ps. The 10 ps is the margin left for the chip's clock arrival and extraction at the ports (doc/timing.rst, hold at the ports). Paths between registers inside the block have at least 5.0 ps at FF, with the 10 ps hold uncertainty of every clock.
