Outline placement
=================

The full RTL placed in the reset outline, 254.016 by 237.6 um with a notch of 127.008 by 118.8 um at the lower left, and the floorplan scripts otherwise unchanged from the first placement. It decides that the outline gives the planned starting utilization and that placed timing is within the target, so the clock trees can be built on it.

Run
---

::

    make place
    make check

The placed database is ``build/flow/results/asap7/csi_capture/base/3_place.odb``. Floorplan and placement took 14 minutes on 8 threads, 9 of them in timing-driven global placement.

::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1001] Global placement finished at iteration 723
    [INFO GPL-0042] Number of overflowed tiles: 39722 (21.46%)
    [INFO GPL-0043] Average top 0.5% routing congestion: 1.1617
    Instance count before 81135, after 81193
    PASS starting utilization 54 +- 5%: 53.7% (cells 11587 um2, macros 12172 um2, L core 44208 um2)
    29 passed, 0 failed

Results
-------

==============================================  ===================================  ===================================
Figure                                          First placement (232 x 216 um)       This run (254.016 x 237.6 um)
==============================================  ===================================  ===================================
core area                                       36,621 um2                           44,208 um2
starting utilization                            64.9%                                53.7%
placed utilization                              65.2%                                53.8%
congestion in placement (top 0.5%)              1.22                                 1.16
clk_core WNS / TNS at SS                        -20.2 ps / -46.0 ps (7 endpoints)    -15.2 ps / -22.0 ps (2 endpoints)
hclk WNS at SS                                  +945.8 ps                            +943.7 ps
rx_byteclk0 to 3 WNS at SS                      +1,870 ps or more                    +1,860.9 ps or more
check_floorplan.py                              28 passed, 1 failed                  29 passed, 0 failed
==============================================  ===================================  ===================================

Timing comes from ``make report-place`` (placement parasitics, slow corner, ideal clocks). The two failing endpoints are the sorted-queue insert of the first placement, one key bit through the compare into ``place_ahead``:

=========  ====================================  =======================================
Slack      Startpoint                            Endpoint
=========  ====================================  =======================================
-15.2 ps   u_output.u_queue.arrive_key[6]        u_output.u_queue.place_ahead[30]
-6.8 ps    u_output.u_queue.arrive_key[6]        u_output.u_queue.place_ahead[29]
+2.5 ps    u_output.u_queue.arrive_key[6]        u_output.u_queue.place_ahead[28]
=========  ====================================  =======================================

The synchronized core reset, which missed by 15 ps in the first placement, now meets timing. Both misses are within the placed target of about 5% of the period, and repair after the tree is expected to close them.
