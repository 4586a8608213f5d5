Floorplan
=========

``csi_capture`` is an L-shaped block around the D-PHY protocol macro, which fills a notch at the lower left of the bounding box. The camera lanes enter on the two inner edges of the notch, the output stream leaves on the right edge, and the register port, timestamp and test pins are on the top edge. The port buffers sit at the inner corner of the L, where the byte-clock logic of all four ports meets the core, and the eight tile banks fill the two arms. The flow that builds it is ``flow/flow.mk`` on OpenROAD-flow-scripts, with the floorplan, pins, macros, capture flops, power grid and scan written as scripts under ``flow/scripts``.

.. figure:: floorplan.png
   :width: 60%

   The placed block: banks and port buffers in green, cells in blue, pins in red and the notch in grey.
   ``make -f flow/flow.mk picture`` draws it from the placed database.

Outline
-------

The die is a polygon, so the notch has neither rows nor cells. The core is the same polygon less a margin on every edge, which keeps the outermost supply rails inside the die with all their vias. Every figure of the outline is a variable in ``flow/config.mk``, so that the outline can be reset from the measured area at RTL freeze.

=========================  ===============  ==================
Item                       Variable         Value
=========================  ===============  ==================
bounding box               OUTLINE_WIDTH,   255.96 x 239.76 um
                           OUTLINE_HEIGHT
notch at the lower left    NOTCH_WIDTH,     127.98 x 119.88 um
                           NOTCH_HEIGHT
die area                                    46,027 um2
core margin                CORE_MARGIN      1.08 um (4 rows)
core area                                   44,961 um2
=========================  ===============  ==================

The outline of release 1.1 gives the frozen netlist the specification's starting utilization of 54.0% (53.99% measured on the floorplan database); its derivation is in doc/specification.rst (RTL freeze and outline). Release 1.0 had a 254.016 x 237.6 um bounding box with a 127.008 x 118.8 um notch, a 44,208 um2 core and 54.9%. Everything placed from the outline moves with it: the region bounds, the macro columns and pairs, the lane bands and pin spreads, and the PHY's view.

OpenROAD turns the polygon into a hard placement blockage and an obstruction on every layer over the notch, so that no later step (legalisation, buffering, routing) can use it even where a tool reads the bounding box in place of the polygon.

Regions and macros
------------------

=========  ==========================  =================================================================
Region     Bounds (um)                 Contents
=========  ==========================  =================================================================
upper arm  x 0 to 128, y 120 to 240    lane band of ports 0 and 1 (y 120 to 134), banks 0 to 3 above it
lower arm  x 128 to 256, y 0 to 120    lane band of ports 2 and 3 (x 128 to 142), banks 4 to 7 beside it
corner     x 128 to 256, y 120 to 240  port buffers 0 to 3 in a row at the notch corner, core logic
=========  ==========================  =================================================================

The macros are found by master name (``fakeram_256x128`` for the banks, ``fakeregfile_64x64`` for the buffers), and each takes its number from the index in its wrapper's instance name, which is the tile-bank number or the camera port of the RTL. Their pins are all on M4 on one edge, so they stand upright. In each bank pair the lower-numbered bank is mirrored (MY) and the higher-numbered one is not (R0), so that both face the 12 um channel between them, which holds the pair's arbiters, selects and read capture registers. The backs of neighbouring pairs are 2 um apart.

=============  ============================  ===========  ==================================
Macro          Lower left (um)               Orientation  Note
=============  ============================  ===========  ==================================
bank 0         33.102, 133.920               MY           pair 0, far from the corner
bank 1         61.830, 133.920               R0           pair 0
bank 2         80.568, 133.920               MY           pair 1
bank 3         109.296, 133.920              R0           pair 1, 2 um short of the corner
bank 4         142.020, 33.840               MY           pair 2, beside the lane band
bank 5         170.748, 33.840               R0           pair 2
bank 6         189.432, 33.840               MY           pair 3
bank 7         218.160, 33.840               R0           pair 3
buffer 0 to 3  134.028 to 177.066, 121.920   R0           6 um apart, pins to the left
=============  ============================  ===========  ==================================

The banks are placed from the notch corner, so the distances from the corner to the pairs are those of release 1.0 and only the paths from the pairs to the right edge and the ``clk_core`` branches are about 1 um longer. Each macro's position is snapped so that its pins sit on the M4 tracks, and each coordinate is rounded toward the inside of the macro's region (``flow/scripts/macro_place.tcl``): x up to the site grid, y up for the upper banks and the buffers and down for the lower banks. The upper banks' lower edge at the notch height plus the 14 um lane band, 133.88 um, falls between the grid points 133.872 and 133.920, and the nearer one would put them 8 nm into the lane band; the floorplan check's macro region rule covers it. Rows are cut 2 um around every macro (``MACRO_ROWS_HALO_X`` and ``_Y``), which is its keep-out. The upper arm keeps about 32 um of width at its outer end and 21 um of height above the banks, and the lower arm about 20 um of width at the right edge and 33 um of height below the banks.

Pins
----

Pins are placed by script on the tracks of their layer, each as a 0.24 um shape reaching into the core from the die edge.

========================================  ======================================  =====  ====================================
Interface                                 Edge                                    Layer  Order
========================================  ======================================  =====  ====================================
lanes of ports 0 and 1                    notch top edge, y = 119.88, x 0 to 128  M5     port 0 then port 1, left to right
lanes of ports 2 and 3                    notch right edge, x = 127.98, y 0 to    M4     port 2 then port 3, top to bottom
                                          120
output stream                             right edge, y 122 to 238                M4     valid, ready, desc, last, tag, data
test_mode, scan_en, scan_in, scan_out     top edge, x 2 to 126                    M5     scan_in[i] beside scan_out[i]
clk_core, core_rst_n, ts_value, AHB-Lite  top edge, x 130 to 254                  M5     core clock first, above the L's inner corner
========================================  ======================================  =====  ====================================

Each camera port takes half of its notch edge and 38 slots in the PHY's order walking clockwise round the notch: lane 0 (``rxN_valid[0]``, ``rxN_data[7]`` down to ``rxN_data[0]``), lane 1, ``rx_byteclkN`` and ``rxN_rst_n``, lane 2, lane 3. A slot is 27 sites (1.458 um) on the top edge and 5 rows (1.35 um) on the right edge.

Lane capture
------------

Every lane pin drives one ``BUFx2_ASAP7_75t_L`` (``LANE_BUFFER_CELL``), because sign-off wants a buffer at every port that switches, and the buffer is the same for every lane. The buffer is fixed in the first row or site inside the core at its pin, and the lane's capture flop of ``gen_port[N].u_capture`` one step further in: the row above on the notch's top edge, the sites to the right on its right edge. Each lane therefore has the same short wires. A tap cell that falls on a capture slot moves by a few sites. The pin nets and the buffers' output nets are marked dont_touch, so no repair buffer enters them, and the capture flops are held against resizing.

Each byte clock pin drives one ``BUFx12f`` root buffer (instance ``rx_byteclkN_root``, output net ``rx_byteclkN_tree``), fixed at the clock slot between lanes 1 and 2. Clock tree synthesis builds the tree of the rest of the domain below it, and the capture flops are then hung directly on its output net, which is the short branch.

Clock trees
-----------

The ``clk_core`` tree is built by script (``flow/scripts/core_clock_tree.tcl``) after the tree builder has made the byte-clock and ``hclk`` trees, whose sinks it never sees. The L is three squares of 127 by 119 um, and its inner corner is 123 um from the centre of each, so the ``clk_core`` pin stands on the top edge straight above that corner. A root buffer at the pin drives the trunk down to a junction buffer at the corner, and the junction drives three equal branches, one to each square's centre. In each square an H reaches the four quadrant points; a quadrant that holds no leaf has no buffer. The leaves under a tap are buffers for free registers and clones of a register's own clock gate for gated ones (with the original's ``ENA`` and ``SE`` inputs), so every register is six cells from the pin.

Every driver of the tree has a bounded load, because the registers are far from evenly spread: the corner region holds about two thirds of the leaves. A leaf drives at most 32 registers within 35 um (half perimeter), and a tap at most 12 leaves and 60 fF, standing at the centre of its leaves (8 and 40 fF up to release 1.3). A gate's registers are split further wherever a leaf's estimated load (half a fF a register and 0.17 fF a um of estimated wire) would pass 24 fF: in the first build of release 1.5 the output register's gate drove 32 registers, an estimated 32.8 fF, and 22 of them read up to 68.98 ps of clock-pin slew at TT against sign-off's 60 ps. A leaf gate is an ``ICGx3`` up to 6 registers, an ``ICGx4`` up to 15 and an ``ICGx5`` above (release 1.3 had ``ICGx8DC`` there, whose clock pin has almost three times the capacitance). The taps of a quadrant are shared among quadrant buffers of at most 8 taps and 40 fF each, all standing at the quadrant's point, so a crowded quadrant of the corner region has several buffers in parallel and a quadrant with two taps has one small buffer. A square buffer drives at most 12 quadrant buffers, which gives the corner region two. Each cell is sized once by its estimated load. The leaves of a quadrant are split at every bank between them, and a buffer whose point falls on a macro stands at the macro's nearer side, so no tap net crosses a bank. A tap left with a single leaf joins the nearest tap that it reaches clear of the banks, because such a tap and its leaf carry almost no load and run ahead of the rest. Each SRAM clock gate stands at its macro's clock pin as a leaf of the nearest tap, an ``ICGx8DC`` sized for the 25 fF pin. Every cell of the tree is SLVT. The root and junction nets are 0.16 um wide on M6 and M7 (0.12 um on M5) at double spacing. The square and quadrant nets, which cross the banks where M6 is the only free horizontal layer, keep the default rule, since global routing stopped with GRT-0228 (an edge count wrapped below zero) whenever they carried a double-spacing rule beside the trunk's. Clock nets are routed on M5 to M7.

``flow/scripts/clock_balance.tcl`` then sizes quadrant buffers one step either way and taps one step down, toward the median leaf arrival, with no cell added. A tap is never sized up, since that would raise its quadrant buffer's load and make every other tap of that buffer later.

Each byte clock pin drives one ``BUFx12f`` root buffer at its pin, the tree builder makes the tree of the rest of the domain below it, and the lane capture flops hang directly on the root's output net. The tree builder's clusters can leave a register far from its leaf buffer, so after the trees are built the registers of a byte-clock or ``hclk`` leaf net that stand more than 45 um (``CLOCK_FAR_SINK``, centre to centre in x plus y) from its buffer get a ``BUFx4f`` of their own at their centre (``flow/scripts/clock_finish.tcl``). The records of the trees are in ``runs/clock-tree-rebuild.rst``, and the leaf span and far-register buffers of the release in ``runs/third-closure.rst``.

Power grid
----------

==========  ===========  ========  =========  ==========================================
Layer       Direction    Width     Pitch      Use
==========  ===========  ========  =========  ==========================================
M1, M2      horizontal   0.018 um  0.54 um    rails on the rows
M5          vertical     0.12 um   5.4 um     straps over cells and macros, to the macros' M4 pins
M6          horizontal   0.288 um  5.4 um     straps
M7          vertical     0.544 um  10.8 um    straps
M8          horizontal   1.6 um    21.6 um    straps and the block's supply pins
==========  ===========  ========  =========  ==========================================

The grid is tied to the core's origin, which the derivative outline did not move. The sign-off configuration's feed points (``signoff/csi_capture.toml``, ``[power]``) stand in for the chip's bumps: one point of each net every 43.2 um along every second M8 strap of its own, over a crossing M7 strap, VDD from (3.848, 5.48) and VSS from (24.68, 24.68) um, with none in the notch. In the grown outline that rule gives the same 48 points: the next column and row of each net (x 263.048 and 283.88, y 264.68 and 240.68 um) fall outside the 255.96 x 239.76 um box, and the points that the grown notch (127.98 x 119.88 um) could take, such as VSS at (111.08, 111.08), were already in the old notch. The points were therefore kept as they are; signoff's grid and drop checks on the final database cover them.

The vias between M6 and M7 are laid with a cut pitch of 0.078 um, because the default array puts cuts 34 nm apart where the rules ask for 45 nm. The platform gives M8 and M9 no resistance, so the flow sets 8.4e-3 and 8.9e-3 for them, which the drop analysis needs.

Spare cells
-----------

Six clusters of spare cells are placed after global placement (``flow/scripts/spare_cells.tcl``) for later metal-only changes, two in each of the L's squares. Each cluster holds two ``NAND2x1``, two ``NOR2x1``, two ``INVx2``, one ``AO22x1`` (a multiplexer with an inverter) and one ``SDFHx1``, all with their inputs on a ``TIELOx1`` of their own and their outputs open, except the flop's clock, which is ``clk_core``, so that the flop has a clock in every mode and a leaf of the tree. The logic spares are dont_touch so that repair leaves them in place, and the flop is not, because a dont_touch flop stops the tree builder. The 48 cells and 6 ties take 6.0 um2, 0.05% of the cell area. The positions below are the clusters' first cells before legalization, which moves each cell by a few sites.

=============  ============  ====================================
Cluster        Point (um)    Square
=============  ============  ====================================
upper_left     (30, 228)     upper arm, above bank 0
upper_right    (100, 228)    upper arm, above banks 2 and 3
corner_left    (150, 160)    corner region, beside the buffers
corner_right   (230, 200)    corner region, near the output stage
lower_top      (136, 100)    lower arm, in the lane band
lower_bottom   (245, 20)     lower arm, right of bank 7
=============  ============  ====================================

Scan
----

After synthesis every ``DFFHQN`` flop is replaced by the ``SDFH`` flop of the same drive and threshold voltage, and the netlist is written again. Both flops have only a QN output, so a chain inverts at every flop. Every clock gate, whether from the RTL's ``clock_gate`` or from synthesis, has its SE pin on ``test_mode``. The scan inputs and enables stay open through global placement, because a single ``scan_en`` net to every flop stalls the placer's buffering. After global placement the flops are stitched into 16 chains by location, and ``scan_en`` reaches them through a tree of ``BUFx4f`` cells, each driving 24 flops or buffers that lie next to each other on the chain's serpentine. Each ``scan_out`` pin is driven through a ``BUFx4f`` at the pin (``SCAN_OUT_BUFFER``), since port buffering passes over outputs that the netlist ties low, and each ``scan_in`` pin drives a ``BUFx4f`` at the pin (``SCAN_IN_BUFFER``), since a scan input has no load in the netlist and the chain's first flop can stand far from it. The flow's constraints leave ``test_mode`` and ``scan_en`` free (doc/timing.rst), so design repair completes both nets' buffer trees.

========  ==========================  ===========================================================
Chains    Clock                       Order
========  ==========================  ===========================================================
0 to 10   clk_core                    one serpentine over 10 um bins, cut into eleven equal parts
11 to 14  rx_byteclk0 to rx_byteclk3  serpentine over the domain
15        hclk                        serpentine over the domain
========  ==========================  ===========================================================

Each bit of a ``sync_bit`` or ``reset_sync`` is one unit of a chain, first stage then second stage, so the first stage's output reaches only its own second stage and no chain ends on a first stage. No chain starts or ends on a capture flop either, because those are held against repair and the long net to the scan pin needs buffers. The chain order is written to ``scan_chains.txt`` beside the placed database.

Checks
------

``scripts/check_floorplan.py`` holds the placed database and the flow's settings to this plan: the outline, no rows or cells in the notch and its keep-outs on every layer, the starting utilization of the core (54.9 +- 1%, the frozen outline's figure, measured on the floorplan database after the scan swap), every pin on its interface's edge and the lane pins in the PHY's order, the macros upright, in their regions, fixed and facing across their channels, no rows in the macros' keep-outs, the capture flops at their pins, 16 chains from ``scan_in`` to ``scan_out`` with no domain crossing and no chain ending on a synchronizer's first stage, every scan enable on ``scan_en``, and signal routing on M2 to M7. ``make -f flow/flow.mk check-bad`` spoils a copy of the placed database four ways (a bank turned R90, an output pin on the top edge, a cell in the notch, a core chain flop clocked from ``hclk``) and passes only if the check reports each of them.
