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

The buffer ECO of ``b400cd2`` ran first. Hold repair at a margin of 10 ps added 219 buffers (10,410 to 10,629 ``hold*`` instances) and left 443 nets without wires, which incremental global routing guided. Detailed routing of them, in a session of its own on 14 threads, passed pin access in 8 minutes, and its first iteration then counted 1,195,507 violations at 30% of the die, with markers on nets that the repair had not touched (``scan_en_tree_0_696`` and others). The run was stopped. A router that reopens the whole design costs as much as the route itself, so the ECO now changes no wire. The cause of the markers was found later (below): the repair session had extracted the routed database before it wrote it.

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

A third design of the tree's middle levels
------------------------------------------

The quadrant imbalance above was taken to a trial of its own on copies of this run's placement, with the clock-tree stage run as the flow runs it at 2 threads and judged with the flow's estimate at SS and FF. Each quadrant's taps are shared among parallel quadrant buffers of at most 8 taps and 40 fF each, all at the quadrant's point, a square buffer drives at most 12 of them, every tap and quadrant buffer is sized once from its load, and balance sizes quadrant buffers either way and taps only down, along a list of buffers ordered by their delay at 10 to 60 fF. Register clock pins of ``clk_core``, late arrival, with the flow's estimate::

    trial                                        SS spread          FF spread          insertion SS / FF
    this run's tree                              246.4-341.8 (95.4)  170.0-246.9 (76.9)  341.8 / 246.9
    parallel quadrant buffers, taps down only    256.8-302.6 (45.8)  174.8-220.4 (45.7)  302.6 / 220.4
    taps per quadrant at their leaves' centre    244.4-284.1 (39.6)  165.0-205.0 (40.0)  284.1 / 205.0
    the same with the 40 fF limits               252.6-288.1 (35.6)  172.0-204.5 (32.5)  288.1 / 204.5

The own clock check passed on the last of these with the estimate (35.6 ps of skew and 288.1 ps of insertion at SS, 32.5 and 204.5 ps at FF). In the flow (``make cts`` on 3 threads from this run's placement) the leaf outputs spread over 252.1 to 287.3 ps at SS, setup was met at SS (+1.2 ps) and hold at both corners (+31.6 and +10.4 ps). Global routing of that database stopped at once::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (278, 316) usage=65444 limit=3300

A usage of 65,444 on one gcell edge is a count that has wrapped below zero. The gcell, at (158.5, 180.4) um in the corner region, holds only logic cells and no clock buffer, and global routing of the same tree went through once either the trunk's rule or the square nets' double-spacing rule was taken off (runs/second-closure.rst). The design was first kept on the branch ``clock-tree-parallel-quadrants``.

Extraction and the written database
-----------------------------------

The whole ``signoff run`` on the final database of the first voltage-swap ECO failed its routing check with 21,778 M2 minimum-area and 1,356 M4 corner-spacing markers among others (33,870 lines in ``routing/violations.txt``), its layout check with 14 M2 wires of the database missing from the GDS, its grid check with 96 supply pins of the spare cells on no net, and could not count the drop for the same reason. The router's own check (``drt::check_drc``) over one box of 12 by 20 um at (20, 120) um gave 0 markers on ``5_2_route.odb`` and on ``5_route.odb``, and 24,551 on the ECO's output. The ECO session was the only step between them: it extracted the routed database with OpenRCX and then wrote it, and extraction reorders the wires that it reads. The missing M2 pieces in the GDS were of the same kind, 3 nm wire stubs with no end extension at scan-flop pins (``( 128820 * ) ( 128817 * 0 )`` in the DEF). The buffer ECO above had extracted before its detailed route as well, which explains why its router saw the whole design as broken.

``flow/scripts/eco_extract.tcl`` now extracts in a session of its own that writes no database, and the ECO reads that SPEF. The same ECO also connects the supplies of cells added after the grid (``global_connect``), slows a hold path's launching register where no other cell of the path can be slowed, and swaps the drivers of pins over Liberty's slew limit to faster cells. That run was stopped, with its routing and layout results known to come from the damaged database, before its DRC and its record were written.

Sign-off of the repaired ECO
----------------------------

The ECO with its extraction apart (``make eco``, 13 min 15 s) gave the same timing as before, and ``make final`` took 11 min. The router's check over the box above then gave 0 markers on ``5_4_eco.odb``. ``signoff run signoff/csi_capture.toml --only lock,placement,size,structure,grid,lvs,routing,parasitics,electrical,slack,corners,power,ir,clocks,macros,constrained,exceptions,sdc --out build/signoff/closure -j 9`` took 20 min 21 s::

    PASS  lvs          7 of 7 items passed
    FAIL  routing      5 of 6 items passed
            fail pending/*: nothing fails under the pending row csi_capture:routing: remove the row
    OPEN  slack        34 of 36 items passed
            fail hold/func/FF: -0.009798 ns (at least 0), u_output.u_queue.arrive_key[49]$_DFF_P_/QN to u_output.u_queue.place_key[49]$_DFF_P_/D; 4 of 35613 endpoints miss
    OPEN  clocks       36 of 40 items passed
            fail slew/func/TT: 117.87 ps (at most 60), gen_port[2].u_buffer.lost[6]$_SDFFE_PP0P_/CLK; 1 of 16743 pins over
            fail port_skew/func/TT/clk_core: 0.046739 ns (at most 0.044445), u_output.u_queue.place_key[9]$_DFF_P_/CLK at 0.2916, mean 0.2449; 1 of 230 port registers over
            fail port_skew/func/FF/clk_core: 0.051454 ns (at most 0.044445), u_output.u_queue.place_key[9]$_DFF_P_/CLK at 0.2704, mean 0.219; 1 of 230 port registers over
    OPEN  electrical   7 of 13 items passed
            fail slew/func/FF: 54 pins over; worst _128032_/SE 0.3903 ns (at most 0.32)
    FAIL  grid         6 of 7 items passed
            fail pins: 96 supply pins are on no net of their kind (global_connect ties cells that were added late)
    ERROR ir           0 of 1 items passed
            error run: the current of spare_lower_bottom_6, spare_lower_bottom_5, spare_lower_bottom_4 and 45 more cannot be counted
    figures: synth_cells=76772 cell_area_um2=13336 wire_length_um=6.8135e+05 power_mw=51.793 period_ns=0.8889 setup_slack_ns=0.005398 hold_slack_ns=-0.009798
    SIGNOFF FAIL csi_capture (not signed off): 12 passed; failed: grid, routing, ir; open: slack, clocks, electrical

The routing check found no marker, and its only failure is the pending row that this commit removes. The grid and drop failures come from the spare cells, whose ECO ``global_connect`` left them unconnected because they are dont_touch. Power is 51.79 mW at TT, against 54.63 mW in the first pass. The logic checks (equivalence, RTL, gate simulation, crossings, bench, coverage, mutants) passed in the stopped whole run on the first ECO's netlist, which differs from this one in 8 threshold-voltage swaps only.

The own clock check on that run's extraction (``make own-checks SIGNOFF_OUT=build/signoff/closure``)::

    FAIL clock_tree: slow clk_core skew 134.4 ps (limit 80 ps), over 15191 sinks, 12 of them SRAM clock pins
    FAIL clock_tree: slow clk_core insertion 388.4 ps (limit 350 ps), earliest 222.0 ps
    FAIL clock_tree: fast clk_core skew 132.9 ps (limit 80 ps), over 15191 sinks, 12 of them SRAM clock pins
    PASS clock_tree: fast clk_core insertion 314.9 ps (limit 350 ps), earliest 157.3 ps
    PASS clock_tree: slow rx_byteclk0 insertion to its capture flops 51.7 ps (limit 180 ps), 36 flops, earliest 40.7 ps
    PASS clock_tree: slow rx_byteclk3 insertion to the rest of its domain 300.2 ps (limit 350 ps), 334 sinks, earliest 177.7 ps

Every byte-clock figure passes at both corners. Insertion fell from 580.2 ps at SS in the first pass to 388.4 ps, and skew stayed about where it was (129.5 ps then), as the level arrivals of the clock-tree stage predicted. The scan shift and reset checks pass on the final database (16 chains, 16,737 flops; no unknown control output over 2,000 cycles).

Attempts on the clk_core skew so far: the tree builder's clusters with balance buffers (first pass, 129.5 ps at SS), this H-tree with balance by sizing (134.4 ps), and parallel quadrant buffers with taps sized once (35.6 ps with the flow's estimate, global route stopped). The third is the one to finish.

DRC of the same database, ``signoff run signoff/csi_capture.toml --only drc --out build/signoff/closure_drc -j 5``, 29 min 27 s::

    FAIL  drc          3 of 4 items passed, 1767 s
            fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (182.25, 221.57) in csi_capture, (242.89, 34.19) in csi_capture; stock blocks have none
            note: the deck ran on 125 of the die's 624 windows; --seed draws others

The two markers have not been read yet.

The netlist workload first failed on this netlist with ``no model for ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL``, the leaf clock gates of the rebuilt tree. ``scripts/clock_gate_cells.sv`` now models every size of the kit's clock gate in the three threshold voltages, and the workload then passed: ``FIGURE words_per_kcycle 276.0``, no overflow, 6 min 57 s. The lane-skew report passed as well (at most 7.4 ps a lane and 11.3 ps a port, byte-clock insertion within its limits at SS and FF), and ``make clear-order`` still passed its ten runs with the new models (5 min 11 s).
