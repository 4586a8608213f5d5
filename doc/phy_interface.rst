PHY interface
=============

The D-PHY receiver ``dphy_receiver`` is a hard macro outside ``csi_capture``. It fills the 127.98 by 119.88 um notch at the lower left of the block's bounding box, and for each of the four camera ports it drives four lanes of byte data with a valid per lane, a forwarded byte clock and the port's reset. The block's lane pins face the PHY's pins across the notch edges, in the same order, so that every lane wire is short and of the same length.

The PHY is delivered as a black box. Its views describe only the side that faces the block: the serial lanes, the supplies and the PHY's configuration belong to the chip and are not in them.

========================================  ==========================================================
View                                      Contents
========================================  ==========================================================
``views/phy/dphy_receiver.lef``           outline, pins on the top and right edges, obstructions
``views/phy/dphy_receiver_late.lib``      launch of data and valid at the late edge of the window
``views/phy/dphy_receiver_early.lib``     launch of data and valid at the early edge of the window
``views/phy/dphy_receiver.v``             behavioural model for simulation
``views/phy/make_views.py``               the generator of the four files above
``views/phy/check_views.tcl``             a check of the LEF and Liberty views
========================================  ==========================================================

The views are regenerated with ``python3 views/phy/make_views.py``, which takes the PHY's size from the notch of ``flow/config.mk`` (``NOTCH_WIDTH`` and ``NOTCH_HEIGHT``), so that the PHY grows with the block's notch and keeps its pin edges and order. ``openroad -no_init -exit views/phy/check_views.tcl`` reads the LEF, checks its outline and pin order, and times one lane bit of each port through both Liberty views into a flop, where it must arrive at exactly 200 and 900 ps.

Pins
----

Each port has 38 pins, walking clockwise round the notch: lane 0 (valid, then data bits 7 to 0), lane 1, the byte clock and the reset, lane 2 and lane 3. Lane L of port N carries ``rxN_data[8L+7:8L]`` and ``rxN_valid[L]``. All pins are outputs of the PHY and inputs of the block, with the same names on both sides.

=====  ======================================  =====  ======================================
Slot   Pin                                     Slot   Pin
=====  ======================================  =====  ======================================
0      ``rxN_valid[0]``                        19     ``rxN_rst_n``
1-8    ``rxN_data[7]`` to ``rxN_data[0]``      20     ``rxN_valid[2]``
9      ``rxN_valid[1]``                        21-28  ``rxN_data[23]`` to ``rxN_data[16]``
10-17  ``rxN_data[15]`` to ``rxN_data[8]``     29     ``rxN_valid[3]``
18     ``rx_byteclkN``                         30-37  ``rxN_data[31]`` to ``rxN_data[24]``
=====  ======================================  =====  ======================================

One rule places the lane pins of the PHY and of the block: ports 0 and 1 sit on the PHY's top edge from left to right, and ports 2 and 3 on its right edge from top to bottom, each port's 38 slots centred in its half of the edge, with the margin before the first slot rounded down to whole sites. A slot is 27 placement sites (1.458 um) on the top edge and five rows (1.35 um) on the right edge, so that the block can place each capture flop square to its pin, and each pin centre is moved to the nearest routing track of the block (M5 at x = 0.012 + 0.048k, M4 at y = 0.012 + 0.048k). The rule is written twice, in ``views/phy/make_views.py`` for the PHY's view and in ``flow/scripts/plan.tcl`` (``lane_slots``) for the block, and ``make views`` checks that every lane pin of the block faces its PHY pin (``scripts/check_phy_pins.tcl``). Neighbouring pins are therefore 1.440 or 1.488 um apart on the top edge and 1.344 or 1.392 um apart on the right edge, and the centre of a port's span lies within 0.02 um of the centre of its half edge (31.995, 95.985, 89.91 and 29.97 um). Coordinates are in um from the PHY's lower-left corner, which is also the origin of the block's bounding box when the PHY is placed in the notch without rotation. The table is printed by ``python3 views/phy/make_views.py --table``:

=====  =====  =====  ==================  ==================  ==================  =============
Port   Edge   Layer  Slot 0              Slot 37             Centre of span      Slot order
=====  =====  =====  ==================  ==================  ==================  =============
0      top    M5     x = 5.004           x = 58.956          x = 31.980          left to right
1      top    M5     x = 68.988          x = 122.940         x = 95.964          left to right
2      right  M4     y = 114.876         y = 64.956          y = 89.916          top to bottom
3      right  M4     y = 54.924          y = 5.004           y = 29.964          top to bottom
=====  =====  =====  ==================  ==================  ==================  =============

Release 1.0's text gave the same rule, but its table was left from an earlier rule (port 0 from x = 2.028 to 55.980, a centre of 29.0 um against the half-edge centre of 31.75 um), while its views and block placed port 0 from x = 4.764 to 58.716.

A top-edge pin is 0.024 um wide and reaches 0.24 um down from y = 119.88, and a right-edge pin is 0.024 um tall and reaches 0.24 um in from x = 127.98. The block's lane pins follow the same rule on the other side of each edge, on the same layer and at the same centre. With ``BLOCK_ODB`` set to a placed database of the block, ``check_views.tcl`` also checks that every lane pin of the block abuts its PHY pin.

The obstructions cover the whole outline on M1 to M3, M6 and M7, and on M4 and M5 all but a 0.5 um strip along the top and right edges, where the pins are.

Timing
------

The PHY launches data and valid on the rising edge of the port's byte clock. At the pins they change between 200 ps and 900 ps after that edge at the pin of ``rx_byteclkN``, at every corner. The PHY has no delay trims, so this window is the whole of the PHY's share and the block's capture has the rest of the 3.2 ns byte-clock period (see the timing document).

The Liberty views model each data and valid pin with a ``rising_edge`` arc from its port's byte-clock pin. OpenSTA keeps only one arc of a kind between two pins, so the window is split into two views of the same cell: the late view holds 900 ps and the early view 200 ps. Both are read for every corner, the late one for maximum and the early one for minimum delay:

.. code-block:: tcl

   read_liberty -max views/phy/dphy_receiver_late.lib
   read_liberty -min views/phy/dphy_receiver_early.lib
   create_clock -name rx_byteclk0 -period 3200 [get_pins u_phy/rx_byteclk0]

A tool that takes one Liberty file for each corner can be given the late view at the slow corner and the early view at the fast one. That is optimistic for hold at the slow corner and for setup at the fast corner, so the block's own constraints keep the whole window at every corner.

Each byte-clock pin carries ``clock : true`` and has no arc into it, so the chip's constraints create the byte clock on that pin. The reset pins have no arcs, because ``rxN_rst_n`` is asynchronous and is synchronized inside the block. The output transition follows the load as a BUFx2 does at the slow corner (17 ps at 1.44 fF, 168 ps at 23 fF), and each pin drives at most 46 fF. These match the driving cell that the block's constraints put on its lane pins.

OpenSTA reads the views with warning 1214 for each arc, because the arcs start at an output pin. Liberty allows this for a forwarded clock, and the arcs are timed as intended. Yosys reads both views as a black box with the same ports as the LEF and the model.

Model
-----

The Verilog model is for simulation only. Each port's byte clock runs at 3.2 ns, starting at 0, 0.7, 1.3 and 2.1 ns for ports 0 to 3 so that no two ports share an edge. Each reset is released 200 ps after the eighth rising edge of its byte clock, and the lanes stay idle with valid low. The model has the period and the reset length as parameters. It is not used in synthesis, where the Liberty views stand for the PHY.
