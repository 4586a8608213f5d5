First placement
===============

The first runs of the full RTL through global and detailed placement, with the functional constraints, the slow and fast corners and the floorplan of the plan. They decide two things: the outline of the plan is too small for the synthesized design, and two clk_core paths need RTL changes before the clock tree.

Run
---

::

    make -k -f flow/flow.mk place check check-bad report-place picture congestion

Synthesis used ``flow/scripts/synth.tcl`` (``read_slang``, ``clockgate`` with ``ICGx1_ASAP7_75t_R`` ahead of flop mapping, ABC with the speed script on the merged LVT, RVT and SLVT views of the slow corner, no adder map). The scan swap, floorplan, macro and pin placement, capture flops, power grid and chain stitching are the flow's own scripts. The placed database is ``build/flow/results/asap7/csi_capture/base/3_place.odb``. From synthesis to the placed database the run took about 19 minutes on 8 threads, 7.7 of them in timing-driven global placement.

Synthesis
---------

::

    73746 2.23E+04 cells
    Chip area for module '\csi_capture': 22276.798960
    [INFO FLW-0901] Clock gates moved to test_mode: 301.
    [INFO FLW-0902] Flops swapped for scan flops: 16737.

================================  =====================================
Item                              Value
================================  =====================================
cells, macros included            73,746
flops (all scan flops)            16,737
clock gates                       317 (301 from synthesis, 16 in wrappers)
threshold voltages of the cells   RVT 66.7%, LVT 24.5%, SLVT 8.9%
cell area after the scan swap     11,587 um2
================================  =====================================

Most flops sit in the output merger's tile queue, the write scheduler, the output FIFO, the register file and the four bank pairs. The plan estimated 8,100 um2 of cells with scan.

Placement
---------

::

    [INFO GPL-0042] Number of overflowed tiles: 39538 (25.70%)
    [INFO GPL-0043] Average top 0.5% routing congestion: 1.2157
    [INFO GPL-1001] Global placement finished at iteration 1020
    [INFO FLW-0951] scan_en reaches 16737 flops through a tree of 3 levels.
    Instance count before 80986, after 81104

The chains were stitched after global placement: eleven of 1,379 or 1,380 flops in clk_core, 369 in each byte domain and 88 in hclk.

================================================  ========================================
Figure                                            Value
================================================  ========================================
starting utilization of the core (36,621 um2)     64.9%
placed utilization                                65.2%
clk_core WNS / TNS at SS                          -20.2 ps / -46.0 ps (7 endpoints)
hclk WNS at SS                                    +945.8 ps
rx_byteclk0 to 3 WNS at SS                        +1,870 ps or more
routing congestion in placement (top 0.5%)        1.22
global route of the placed cells                  143 gcells over capacity, overflow 161 (144 H, 17 V)
check_floorplan.py                                28 passed, 1 failed (starting utilization)
check-bad                                         the check fails the spoilt database on all four rules
================================================  ========================================

An earlier placement of the same flow, on the RTL before the tile queue's compare was restructured, had a clk_core WNS of -68.2 ps and a TNS of -990.1 ps over 43 endpoints, with the same two path families at the top.

Diagnosis
---------

The starting utilization misses the 54% target because the cells take 11,587 um2 where the plan assumed 8,100 um2. At 54% with the same notch and margin, the core must be about 44,000 um2, which an outline of 250 by 232 um gives (53.5%). Reducing ``CONTEXTS`` or the tile queue would act the other way.

The worst clk_core paths are in the RTL, not the floorplan:

=========  ================================================  ======================================================
Slack      Startpoint                                        Endpoint
=========  ================================================  ======================================================
-20.2 ps   u_output.u_queue.arrive_key[23]                   u_output.u_queue.place_ahead[24]
-15.0 ps   u_core_reset.sync_stage[1]                        gen_port[2].u_buffer.u_sram.u_macro/ren_in
-5.8 ps    u_output.u_queue.arrive_key[46]                   u_output.u_queue.place_ahead[26]
-1.8 ps    u_output.u_queue.arrive_key[23]                   u_output.u_queue.place_ahead[22]
-1.1 ps    u_output.u_reader.credit_available                u_output.u_queue.entry_key[1081]
=========  ================================================  ======================================================

The first is the sorted-queue insert: one key bit fans out through a buffer to 28 loads and then passes 16 gates of compare and place-ahead logic, so the gates alone take the period. The second is the synchronized core reset, which drives the far port buffers' read enables and pointers directly from one flop across the corner. The compare wants one more level of its tree in the cycle before, and the reset a register stage per region after the synchronizer. The run meets the placed target of about 5% of the period (WNS no worse than -44 ps) on every clock.

Congestion and what was not checked
-----------------------------------

The global route of the placed cells (``make -f flow/flow.mk congestion``, 10 congestion iterations, 12 minutes) ends with overflow one track deep in most gcells, along the upper arm's lane band and beside bank 3, where the write data of the upper banks passes. One gcell at the notch corner has no capacity and one wire, which detailed routing must keep out of the notch.

The clock trees are not built, so every clock is ideal and hold is not judged. The SRAM timing rests on typical-only views with a 10% derate, so the figures that involve them are estimates.
