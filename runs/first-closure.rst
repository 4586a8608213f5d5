First closure run of the rebuilt tree
=====================================

The first build of the rebuilt ``clk_core`` tree (runs/clock-tree-rebuild.rst) taken from its placement through clock tree synthesis, global and detailed routing. The placement is that of commit ``4aefbc4``. The clock-tree stage ran on that commit's flow, and global routing on the flow of ``b400cd2``, which adds the two changes below.

Clock tree synthesis
--------------------

``make cts`` on 8 threads took 13 min 47 s. The flow's report at SS and FF, with the flow's estimate (``reports/.../cts_timing.txt``)::

    corner check    WNS (ps)     TNS (ps)  failing
    slow   setup       -12.2        -23.2        2
    slow   hold         28.3          0.0        0
    fast   setup       200.3          0.0        0
    fast   hold         14.0          0.0        0

Hold repair at a margin of 15 ps met hold with 5,290 buffers, under the cap of 10% of the instances. The previous clock-tree stage of this tree needed 8,601, the cap, and still missed by 15.4 ps at FF. The scan chains in clock order and the test controls left free explain the difference (runs/clock-tree-rebuild.rst).

The tree's level arrivals at SS (``FLW-0992``)::

    clk_core junction         1 pins, arrival 57.6 to 57.6 ps, median 57.6 ps
    clk_core squares          3 pins, arrival 117.7 to 127.9 ps, median 126.7 ps
    clk_core quadrants       12 pins, arrival 163.2 to 180.8 ps, median 179.7 ps
    clk_core taps           189 pins, arrival 196.6 to 257.0 ps, median 236.0 ps
    clk_core leaves         150 pins, arrival 223.3 to 305.7 ps, median 270.1 ps
    clk_core leaf gates     902 pins, arrival 224.3 to 306.8 ps, median 280.2 ps
    clk_core leaf outputs  1052 pins, arrival 246.4 to 340.7 ps, median 305.5 ps

The spread is made at the quadrants. Every quadrant's input arrives within 18 ps, but the four quadrants of the corner region drive 24 to 39 taps each, most of them ``BUFx16f`` to ``BUFx24``, and their taps' inputs arrive at 227 to 257 ps, while two quadrants of the arms drive two taps each, whose inputs arrive at 197 and 209 ps. The balance step causes most of it. It sizes a tap up when the leaves below it are late, which loads its quadrant and makes every other tap of that quadrant later, so the corner quadrants end with rows of ``BUFx24`` taps driving six to nine leaves each. The picture of the tree (runs/clock-tree.png) is drawn from this database.

Global route
------------

The first global route of this database ended after all 30 extra iterations with 64 gcells of overflow (54 on M6, 7 on M4, 3 on M5), in 29 min 34 s::

    M4                   878745        205311           23.36%             1 /  0 /  7
    M5                   970504        165196           17.02%             1 /  0 /  3
    M6                   736170        122850           16.69%             1 /  0 / 54
    Total               5281807       1271557           24.07%             3 /  0 / 64
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report put it over bank 3 again, at y = 162.5 um between x = 120.8 and 124.8 um, where six nets, among them a clock-gate clone's output and the crossbar's write data to the upper arm, cross the bank on M6 with a capacity of six tracks a gcell. Over the SRAMs M6 is the only horizontal layer, and the platform's 25% reservation on it held back tracks on a layer that carried 17% of its capacity. ``flow/scripts/route_prepare.tcl`` now keeps 10% of M4 to M7 for the detailed router and leaves M2 and M3 at the platform's 25%, where the first route's detailed-route violations lay (runs/route-to-gds.rst). Global routing then ended with no overflow::

    Total          5971796       1181570           19.79%             0 /  0 /  0

Hold is repaired after global routing with a margin of 10 ps, since the flow times only SS and FF with its own estimate while sign-off adds TT and its own extraction. The repair met setup at SS and left one hold endpoint at FF (``reports/.../global_route_timing.txt``, global-route estimate)::

    corner check    WNS (ps)     TNS (ps)  failing
    slow   setup         0.4          0.0        0
    slow   hold         32.0          0.0        0
    fast   setup       204.3          0.0        0
    fast   hold        -12.8        -12.8        1

The stage took 28 min 30 s on 14 threads. With the global route's parasitics, the stock clock report gives ``clk_core`` 211.2 to 376.6 ps of latency at SS and 165.4 ps of skew. The same report on the first pass read 629.9 ps and 210.2 ps at global route, against 580.2 ps and 129.5 ps from signoff's extraction, so it is read here only as a comparison.

Detailed route
--------------

``make route`` on 14 threads took 85 min, against 3 h 28 min for the first pass, and ended with no marker after seven iterations. Pin access took 7 min 47 s, and the iterations::

    iteration   violations after   elapsed
    0           28,699             24 min 35 s
    1            3,625             25 min 35 s
    2            2,264             13 min 43 s
    3               75              6 min 29 s
    4, 5            17              1 min 44 s
    6                0

The first pass had 37,739 violations after the first iteration and 5,684 after the second, with 39 and 57 minutes for them. The types after the first iteration, by layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    252      0    132      0     62      0     10      0
    EOL                  0   1428      0    291      0    100      0      7      0      5      0      0
    Metal Spacing      126    730      0   1581      0    125      0     91      0     42      0      2
    Recheck             28   5107      0   3376      0    713      0    131      0     45      0      2
    Rect Only            0      0      0      0      0      0      0     16      0      0      0      0
    Short                0   2835     76    694     17    152     30    142     16    130      4      0
    eolKeepOut           0   8691      0    994      0    434      0     28      0     54      0      0

M2 still carries 18,791 of them (20,205 in the first pass), most of them end-of-line keep-outs and shorts at the cells' pins, so pin access on M2 remains the bulk of the first iteration. The count fell mostly on M3 and above, where the first pass's 8,088 balance buffers and their clock nets stood. The M2 marker at bank 6 of the first pass did not recur.

Timing ECO
----------

The routed database with the flow's extraction, in both modes at SS, TT and FF (``reports/.../eco_before_timing.txt``) missed setup by 6.3 ps at SS on 12 endpoints and hold by 10.2 ps at FF on 4, and met everything else, the SRAM inputs' hold included (1.7 ps at FF, 19.5 ps at TT).

The buffer ECO of ``b400cd2`` ran first. Hold repair at a margin of 10 ps added 219 buffers (10,410 to 10,629 ``hold*`` instances) and left 443 nets without wires, which incremental global routing guided. Detailed routing of them, in a session of its own on 14 threads, passed pin access in 8 minutes, and its first iteration then counted 1,195,507 violations at 30% of the die, with markers on nets that the repair had not touched (``scan_en_tree_0_696`` and others). The run was stopped. A router that reopens the whole design costs as much as the route itself, so the ECO now changes no wire.

``flow/scripts/eco_swap.tcl`` swaps threshold voltages on the routed database: the kit's RVT, LVT and SLVT cells share their layout and pins. Each endpoint below a margin of 5 ps takes swaps along its worst path, largest stage first, faster cells for setup and slower ones for hold, and a swap that pulls the other check's worst slack below its margin anywhere is taken back. It took 7 min 57 s on 6 threads::

    FLW-0993 Endpoints below the max margin of 5 ps: 30.
    FLW-0994 Swaps for max: 18 kept, 0 taken back.
    FLW-0993 Endpoints below the min margin of 5 ps: 41.
    FLW-0994 Swaps for min: 12 kept, 0 taken back.

    scene     check        WNS (ps)     TNS (ps)  failing
    func_SS   setup             5.4          0.0        0
    func_TT   sram_hold        22.3          0.0        0
    func_FF   hold             -9.8        -21.8        4
    func_FF   sram_hold         2.2          0.0        0

The four hold misses left are outputs of the stream (``out_data[0]``, ``[33]``, ``[57]``, ``[40]``), whose minimum output delay of 0 counts from the mean ``clk_core`` arrival. Their registers hang on the lower square's branch of the tree, which is the earliest: at FF the register ``u_output.u_fifo.out_data[0]`` is clocked at 167.2 ps against a capturing edge of 248.4 ps, and its path (the register, an RVT inverter and the port buffer, which is kept) has no cell left to slow. The cause is the tree's spread.
