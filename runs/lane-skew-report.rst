Lane skew of csi_capture
========================

Each camera port of csi_capture captures its four lanes in flops placed at the lane pins, nine a lane (``valid`` and ``data[7:0]``), on the forwarded byte clock of the port. The PHY launches data and valid on the rising edge of that clock and has no delay trims, so the spread of clock arrival minus data arrival over the capture flops is the block's to keep within 40 ps a lane and 80 ps over the four lanes of a port. The byte clock's insertion delay must be at most 180 ps to the capture flops and 350 ps to the rest of the port's domain.

All sixteen lanes and all four ports are within their limits at SS and FF. The largest spread is 5.0 ps in a lane and 8.4 ps in a port at SS, and 4.8 ps and 8.5 ps at FF.

Source
------

This report is written by ``scripts/lane_skew_report.tcl`` from the final database and the parasitics that the sign-off command extracted from it. Regenerate it rather than edit it.

=============  ===============================================================================================================================================================================================================================================
Item           Value                                                                                                                                                                                                                                          
=============  ===============================================================================================================================================================================================================================================
Checkout       commit ``0028a38`` with uncommitted changes in ``runs/signoff.csv``, ``tests/cases/revision/revised_bench.patch``, ``views/csi_capture/csi_capture.sha256``, ``views/csi_capture/csi_capture_FF.lib``, ``views/csi_capture/csi_capture_SS.lib``
Database       ``/var/cache/csi_capture/build19/flow/results/asap7/csi_capture/base/6_final.odb`` of 2027-01-01 00:54 UTC, sha256 ``545dda4696479998``
Flow records   8 stage records hash 73 repository files, all as in the checkout
Constraints    ``constraints/csi_capture.func.sdc``, sha256 ``ada3a6945031bef9``, as read by the sign-off run
Sign-off run   ``/var/cache/csi_capture/build19/signoff/csi_capture`` of 2027-01-01 02:37 UTC, signoff 1.6d, verdict PASS, extracted from this database (same sha256)
SS parasitics  ``/var/cache/csi_capture/build19/signoff/csi_capture/parasitics/SS.spef``, sha256 ``4e0656e1f002d5b9``, 206 drivers without parasitics (0 on the lane and capture-clock nets), 0 partly annotated
FF parasitics  ``/var/cache/csi_capture/build19/signoff/csi_capture/parasitics/FF.spef``, sha256 ``4e0656e1f002d5b9``, 206 drivers without parasitics (0 on the lane and capture-clock nets), 0 partly annotated
=============  ===============================================================================================================================================================================================================================================

The SS and FF parasitics are the same file, because the kit's extraction rules have one corner, so the corners differ in their cell views alone.

Method
------

OpenROAD's static timing reads the database, the kit's NLDM views of every threshold voltage at the corner (SS or FF), the typical views of the SRAMs, ``constraints/csi_capture.func.sdc`` with the clocks propagated, and the corner's parasitics. Each corner runs in its own session, because the SRAMs' one typical view cannot be read twice under its library name in one session. Every lane pin drives one lane buffer (``BUFx2_ASAP7_75t_L``), which drives the ``D`` pin of the lane's capture flop, and the flop is found through that buffer.

For each capture flop the clock arrival is that of the byte clock's rising edge at the flop's clock pin, from the edge at the clock pin of the block. The data arrival at the ``D`` pin counts from the same edge, with the constraints' input delay of the lane pins (900 ps late, 200 ps early) and the lane buffer. Both are taken in the late analysis (latest clock, latest data, derate 1.05) and in the early one (earliest of each, derate 0.95). A spread is the largest less the smallest value of clock minus data over a lane's 9 flops or a port's 36, and the figure is the larger of the late and the early spread. Insertion delay is the latest arrival of the rising edge, over the 36 capture flops and over every other register clock pin and SRAM clock pin of the port's domain. All figures are in ps.

Lanes
-----

====  ====  =========  =========  =====  ======
Port  Lane  SS spread  FF spread  Limit  Result
====  ====  =========  =========  =====  ======
0     0     1.3        1.3        40     within
0     1     3.1        3.1        40     within
0     2     4.6        4.6        40     within
0     3     2.5        2.6        40     within
1     0     1.0        1.0        40     within
1     1     3.1        3.0        40     within
1     2     3.1        3.1        40     within
1     3     1.0        1.0        40     within
2     0     0.9        0.9        40     within
2     1     2.6        2.6        40     within
2     2     4.3        4.4        40     within
2     3     0.9        0.9        40     within
3     0     2.9        3.1        40     within
3     1     5.0        4.8        40     within
3     2     2.6        2.6        40     within
3     3     0.8        0.8        40     within
====  ====  =========  =========  =====  ======

Ports
-----

====  =========  =========  =====  ======
Port  SS spread  FF spread  Limit  Result
====  =========  =========  =====  ======
0     7.6        7.7        80     within
1     4.9        5.0        80     within
2     6.5        6.6        80     within
3     8.4        8.5        80     within
====  =========  =========  =====  ======

Byte-clock insertion
--------------------

Earliest to latest arrival over each group of sinks.

===========  ==================  =====  ==============  ==============  =====  ======
Clock        Sinks               Count  SS              FF              Limit  Result
===========  ==================  =====  ==============  ==============  =====  ======
rx_byteclk0  capture flops       36     41.9 to 49.6    22.3 to 30.0    180    within
rx_byteclk0  rest of the domain  334    153.1 to 271.8  96.9 to 169.5   350    within
rx_byteclk1  capture flops       36     43.2 to 48.2    23.3 to 28.4    180    within
rx_byteclk1  rest of the domain  334    152.7 to 268.5  94.2 to 160.1   350    within
rx_byteclk2  capture flops       36     42.5 to 48.9    23.0 to 29.6    180    within
rx_byteclk2  rest of the domain  334    157.2 to 277.0  99.1 to 169.0   350    within
rx_byteclk3  capture flops       36     41.2 to 49.6    22.4 to 30.8    180    within
rx_byteclk3  rest of the domain  334    167.0 to 276.8  110.6 to 175.6  350    within
===========  ==================  =====  ==============  ==============  =====  ======

Capture flops
-------------

Clock arrival minus data arrival at each capture flop. The values are negative because the data counts from the input delay of the lane pins, so only their spread matters.

====  ====  ================  ============================================  =======  ========  =======  ========
Port  Lane  Pin               Flop                                          SS late  SS early  FF late  FF early
====  ====  ================  ============================================  =======  ========  =======  ========
0     0     ``rx0_valid[0]``  ``gen_port[0].u_capture.valid_q[0]$_DFF_P_``  -877.0   -181.7    -885.1   -188.1
0     0     ``rx0_data[7]``   ``gen_port[0].u_capture.data_q[7]$_DFF_P_``   -877.0   -181.7    -885.1   -188.1
0     0     ``rx0_data[6]``   ``gen_port[0].u_capture.data_q[6]$_DFF_P_``   -877.1   -181.7    -885.1   -188.1
0     0     ``rx0_data[5]``   ``gen_port[0].u_capture.data_q[5]$_DFF_P_``   -877.2   -181.7    -885.2   -188.2
0     0     ``rx0_data[4]``   ``gen_port[0].u_capture.data_q[4]$_DFF_P_``   -877.5   -182.1    -885.4   -188.3
0     0     ``rx0_data[3]``   ``gen_port[0].u_capture.data_q[3]$_DFF_P_``   -877.5   -182.0    -885.5   -188.4
0     0     ``rx0_data[2]``   ``gen_port[0].u_capture.data_q[2]$_DFF_P_``   -877.6   -182.1    -885.6   -188.4
0     0     ``rx0_data[1]``   ``gen_port[0].u_capture.data_q[1]$_DFF_P_``   -878.0   -182.4    -886.0   -188.8
0     0     ``rx0_data[0]``   ``gen_port[0].u_capture.data_q[0]$_DFF_P_``   -878.4   -182.7    -886.3   -189.0
0     1     ``rx0_valid[1]``  ``gen_port[0].u_capture.valid_q[1]$_DFF_P_``  -878.6   -182.8    -886.5   -189.2
0     1     ``rx0_data[15]``  ``gen_port[0].u_capture.data_q[15]$_DFF_P_``  -878.9   -183.1    -886.8   -189.4
0     1     ``rx0_data[14]``  ``gen_port[0].u_capture.data_q[14]$_DFF_P_``  -879.2   -183.3    -887.1   -189.6
0     1     ``rx0_data[13]``  ``gen_port[0].u_capture.data_q[13]$_DFF_P_``  -879.6   -183.6    -887.5   -190.0
0     1     ``rx0_data[12]``  ``gen_port[0].u_capture.data_q[12]$_DFF_P_``  -879.9   -183.9    -887.8   -190.2
0     1     ``rx0_data[11]``  ``gen_port[0].u_capture.data_q[11]$_DFF_P_``  -880.3   -184.1    -888.2   -190.5
0     1     ``rx0_data[10]``  ``gen_port[0].u_capture.data_q[10]$_DFF_P_``  -880.7   -184.4    -888.7   -190.9
0     1     ``rx0_data[9]``   ``gen_port[0].u_capture.data_q[9]$_DFF_P_``   -881.4   -185.0    -889.3   -191.4
0     1     ``rx0_data[8]``   ``gen_port[0].u_capture.data_q[8]$_DFF_P_``   -881.7   -185.1    -889.7   -191.7
0     2     ``rx0_valid[2]``  ``gen_port[0].u_capture.valid_q[2]$_DFF_P_``  -881.7   -185.1    -889.7   -191.7
0     2     ``rx0_data[23]``  ``gen_port[0].u_capture.data_q[23]$_DFF_P_``  -881.0   -184.6    -889.0   -191.1
0     2     ``rx0_data[22]``  ``gen_port[0].u_capture.data_q[22]$_DFF_P_``  -880.3   -184.1    -888.3   -190.5
0     2     ``rx0_data[21]``  ``gen_port[0].u_capture.data_q[21]$_DFF_P_``  -879.6   -183.5    -887.5   -189.9
0     2     ``rx0_data[20]``  ``gen_port[0].u_capture.data_q[20]$_DFF_P_``  -879.0   -183.1    -887.0   -189.5
0     2     ``rx0_data[19]``  ``gen_port[0].u_capture.data_q[19]$_DFF_P_``  -878.4   -182.6    -886.4   -189.1
0     2     ``rx0_data[18]``  ``gen_port[0].u_capture.data_q[18]$_DFF_P_``  -877.9   -182.2    -885.9   -188.6
0     2     ``rx0_data[17]``  ``gen_port[0].u_capture.data_q[17]$_DFF_P_``  -877.4   -181.8    -885.4   -188.3
0     2     ``rx0_data[16]``  ``gen_port[0].u_capture.data_q[16]$_DFF_P_``  -877.1   -181.6    -885.0   -188.0
0     3     ``rx0_valid[3]``  ``gen_port[0].u_capture.valid_q[3]$_DFF_P_``  -876.5   -181.1    -884.5   -187.6
0     3     ``rx0_data[31]``  ``gen_port[0].u_capture.data_q[31]$_DFF_P_``  -876.1   -180.8    -884.1   -187.3
0     3     ``rx0_data[30]``  ``gen_port[0].u_capture.data_q[30]$_DFF_P_``  -875.7   -180.5    -883.8   -187.0
0     3     ``rx0_data[29]``  ``gen_port[0].u_capture.data_q[29]$_DFF_P_``  -875.3   -180.3    -883.4   -186.7
0     3     ``rx0_data[28]``  ``gen_port[0].u_capture.data_q[28]$_DFF_P_``  -875.0   -180.0    -883.1   -186.4
0     3     ``rx0_data[27]``  ``gen_port[0].u_capture.data_q[27]$_DFF_P_``  -874.7   -179.8    -882.7   -186.2
0     3     ``rx0_data[26]``  ``gen_port[0].u_capture.data_q[26]$_DFF_P_``  -874.5   -179.6    -882.5   -186.0
0     3     ``rx0_data[25]``  ``gen_port[0].u_capture.data_q[25]$_DFF_P_``  -874.3   -179.4    -882.2   -185.8
0     3     ``rx0_data[24]``  ``gen_port[0].u_capture.data_q[24]$_DFF_P_``  -874.0   -179.2    -882.0   -185.6
1     0     ``rx1_valid[0]``  ``gen_port[1].u_capture.valid_q[0]$_DFF_P_``  -876.2   -181.0    -884.4   -187.6
1     0     ``rx1_data[7]``   ``gen_port[1].u_capture.data_q[7]$_DFF_P_``   -876.2   -181.0    -884.4   -187.6
1     0     ``rx1_data[6]``   ``gen_port[1].u_capture.data_q[6]$_DFF_P_``   -876.2   -181.0    -884.5   -187.6
1     0     ``rx1_data[5]``   ``gen_port[1].u_capture.data_q[5]$_DFF_P_``   -876.3   -181.1    -884.6   -187.7
1     0     ``rx1_data[4]``   ``gen_port[1].u_capture.data_q[4]$_DFF_P_``   -876.4   -181.2    -884.7   -187.8
1     0     ``rx1_data[3]``   ``gen_port[1].u_capture.data_q[3]$_DFF_P_``   -876.9   -181.6    -885.0   -188.0
1     0     ``rx1_data[2]``   ``gen_port[1].u_capture.data_q[2]$_DFF_P_``   -876.7   -181.4    -885.0   -188.0
1     0     ``rx1_data[1]``   ``gen_port[1].u_capture.data_q[1]$_DFF_P_``   -876.9   -181.5    -885.2   -188.1
1     0     ``rx1_data[0]``   ``gen_port[1].u_capture.data_q[0]$_DFF_P_``   -877.1   -181.7    -885.4   -188.3
1     1     ``rx1_valid[1]``  ``gen_port[1].u_capture.valid_q[1]$_DFF_P_``  -877.4   -181.9    -885.7   -188.5
1     1     ``rx1_data[15]``  ``gen_port[1].u_capture.data_q[15]$_DFF_P_``  -877.6   -182.0    -885.9   -188.7
1     1     ``rx1_data[14]``  ``gen_port[1].u_capture.data_q[14]$_DFF_P_``  -878.0   -182.3    -886.2   -188.9
1     1     ``rx1_data[13]``  ``gen_port[1].u_capture.data_q[13]$_DFF_P_``  -878.5   -182.8    -886.6   -189.3
1     1     ``rx1_data[12]``  ``gen_port[1].u_capture.data_q[12]$_DFF_P_``  -878.7   -182.9    -886.9   -189.5
1     1     ``rx1_data[11]``  ``gen_port[1].u_capture.data_q[11]$_DFF_P_``  -879.1   -183.1    -887.3   -189.8
1     1     ``rx1_data[10]``  ``gen_port[1].u_capture.data_q[10]$_DFF_P_``  -879.7   -183.7    -887.8   -190.2
1     1     ``rx1_data[9]``   ``gen_port[1].u_capture.data_q[9]$_DFF_P_``   -879.9   -183.8    -888.2   -190.5
1     1     ``rx1_data[8]``   ``gen_port[1].u_capture.data_q[8]$_DFF_P_``   -880.5   -184.2    -888.7   -190.9
1     2     ``rx1_valid[2]``  ``gen_port[1].u_capture.valid_q[2]$_DFF_P_``  -879.9   -183.7    -888.1   -190.4
1     2     ``rx1_data[23]``  ``gen_port[1].u_capture.data_q[23]$_DFF_P_``  -879.2   -183.3    -887.4   -189.8
1     2     ``rx1_data[22]``  ``gen_port[1].u_capture.data_q[22]$_DFF_P_``  -878.8   -182.9    -887.0   -189.5
1     2     ``rx1_data[21]``  ``gen_port[1].u_capture.data_q[21]$_DFF_P_``  -878.4   -182.7    -886.6   -189.2
1     2     ``rx1_data[20]``  ``gen_port[1].u_capture.data_q[20]$_DFF_P_``  -878.2   -182.5    -886.3   -189.0
1     2     ``rx1_data[19]``  ``gen_port[1].u_capture.data_q[19]$_DFF_P_``  -877.7   -182.2    -885.9   -188.7
1     2     ``rx1_data[18]``  ``gen_port[1].u_capture.data_q[18]$_DFF_P_``  -877.3   -181.8    -885.5   -188.4
1     2     ``rx1_data[17]``  ``gen_port[1].u_capture.data_q[17]$_DFF_P_``  -877.2   -181.9    -885.3   -188.3
1     2     ``rx1_data[16]``  ``gen_port[1].u_capture.data_q[16]$_DFF_P_``  -876.8   -181.5    -885.0   -188.0
1     3     ``rx1_valid[3]``  ``gen_port[1].u_capture.valid_q[3]$_DFF_P_``  -876.5   -181.2    -884.7   -187.7
1     3     ``rx1_data[31]``  ``gen_port[1].u_capture.data_q[31]$_DFF_P_``  -876.4   -181.1    -884.5   -187.6
1     3     ``rx1_data[30]``  ``gen_port[1].u_capture.data_q[30]$_DFF_P_``  -876.1   -180.9    -884.3   -187.4
1     3     ``rx1_data[29]``  ``gen_port[1].u_capture.data_q[29]$_DFF_P_``  -875.9   -180.8    -884.1   -187.3
1     3     ``rx1_data[28]``  ``gen_port[1].u_capture.data_q[28]$_DFF_P_``  -876.0   -180.9    -884.0   -187.3
1     3     ``rx1_data[27]``  ``gen_port[1].u_capture.data_q[27]$_DFF_P_``  -875.8   -180.7    -883.9   -187.1
1     3     ``rx1_data[26]``  ``gen_port[1].u_capture.data_q[26]$_DFF_P_``  -875.9   -180.9    -883.9   -187.2
1     3     ``rx1_data[25]``  ``gen_port[1].u_capture.data_q[25]$_DFF_P_``  -875.6   -180.5    -883.7   -187.0
1     3     ``rx1_data[24]``  ``gen_port[1].u_capture.data_q[24]$_DFF_P_``  -875.5   -180.5    -883.7   -187.0
2     0     ``rx2_valid[0]``  ``gen_port[2].u_capture.valid_q[0]$_DFF_P_``  -877.6   -182.2    -885.3   -188.3
2     0     ``rx2_data[7]``   ``gen_port[2].u_capture.data_q[7]$_DFF_P_``   -877.6   -182.3    -885.4   -188.4
2     0     ``rx2_data[6]``   ``gen_port[2].u_capture.data_q[6]$_DFF_P_``   -877.7   -182.3    -885.4   -188.4
2     0     ``rx2_data[5]``   ``gen_port[2].u_capture.data_q[5]$_DFF_P_``   -877.8   -182.4    -885.5   -188.5
2     0     ``rx2_data[4]``   ``gen_port[2].u_capture.data_q[4]$_DFF_P_``   -877.8   -182.4    -885.6   -188.5
2     0     ``rx2_data[3]``   ``gen_port[2].u_capture.data_q[3]$_DFF_P_``   -877.9   -182.5    -885.7   -188.6
2     0     ``rx2_data[2]``   ``gen_port[2].u_capture.data_q[2]$_DFF_P_``   -878.1   -182.6    -885.8   -188.7
2     0     ``rx2_data[1]``   ``gen_port[2].u_capture.data_q[1]$_DFF_P_``   -878.3   -182.7    -886.0   -188.9
2     0     ``rx2_data[0]``   ``gen_port[2].u_capture.data_q[0]$_DFF_P_``   -878.4   -182.9    -886.2   -189.0
2     1     ``rx2_valid[1]``  ``gen_port[2].u_capture.valid_q[1]$_DFF_P_``  -878.7   -183.0    -886.5   -189.2
2     1     ``rx2_data[15]``  ``gen_port[2].u_capture.data_q[15]$_DFF_P_``  -878.9   -183.2    -886.7   -189.4
2     1     ``rx2_data[14]``  ``gen_port[2].u_capture.data_q[14]$_DFF_P_``  -879.2   -183.4    -887.0   -189.6
2     1     ``rx2_data[13]``  ``gen_port[2].u_capture.data_q[13]$_DFF_P_``  -879.6   -183.7    -887.3   -189.8
2     1     ``rx2_data[12]``  ``gen_port[2].u_capture.data_q[12]$_DFF_P_``  -879.8   -183.8    -887.6   -190.0
2     1     ``rx2_data[11]``  ``gen_port[2].u_capture.data_q[11]$_DFF_P_``  -880.1   -184.0    -887.9   -190.2
2     1     ``rx2_data[10]``  ``gen_port[2].u_capture.data_q[10]$_DFF_P_``  -880.4   -184.3    -888.3   -190.6
2     1     ``rx2_data[9]``   ``gen_port[2].u_capture.data_q[9]$_DFF_P_``   -880.9   -184.6    -888.6   -190.9
2     1     ``rx2_data[8]``   ``gen_port[2].u_capture.data_q[8]$_DFF_P_``   -881.3   -184.9    -889.1   -191.2
2     2     ``rx2_valid[2]``  ``gen_port[2].u_capture.valid_q[2]$_DFF_P_``  -880.4   -184.2    -888.3   -190.5
2     2     ``rx2_data[23]``  ``gen_port[2].u_capture.data_q[23]$_DFF_P_``  -879.7   -183.6    -887.6   -190.0
2     2     ``rx2_data[22]``  ``gen_port[2].u_capture.data_q[22]$_DFF_P_``  -879.1   -183.2    -887.0   -189.5
2     2     ``rx2_data[21]``  ``gen_port[2].u_capture.data_q[21]$_DFF_P_``  -878.6   -182.8    -886.4   -189.1
2     2     ``rx2_data[20]``  ``gen_port[2].u_capture.data_q[20]$_DFF_P_``  -877.6   -182.1    -885.5   -188.4
2     2     ``rx2_data[19]``  ``gen_port[2].u_capture.data_q[19]$_DFF_P_``  -877.4   -182.0    -885.1   -188.1
2     2     ``rx2_data[18]``  ``gen_port[2].u_capture.data_q[18]$_DFF_P_``  -876.9   -181.5    -884.7   -187.7
2     2     ``rx2_data[17]``  ``gen_port[2].u_capture.data_q[17]$_DFF_P_``  -876.6   -181.3    -884.4   -187.5
2     2     ``rx2_data[16]``  ``gen_port[2].u_capture.data_q[16]$_DFF_P_``  -876.1   -180.9    -883.9   -187.1
2     3     ``rx2_valid[3]``  ``gen_port[2].u_capture.valid_q[3]$_DFF_P_``  -875.7   -180.6    -883.4   -186.7
2     3     ``rx2_data[31]``  ``gen_port[2].u_capture.data_q[31]$_DFF_P_``  -875.5   -180.5    -883.2   -186.6
2     3     ``rx2_data[30]``  ``gen_port[2].u_capture.data_q[30]$_DFF_P_``  -875.3   -180.3    -883.0   -186.4
2     3     ``rx2_data[29]``  ``gen_port[2].u_capture.data_q[29]$_DFF_P_``  -875.2   -180.2    -882.9   -186.3
2     3     ``rx2_data[28]``  ``gen_port[2].u_capture.data_q[28]$_DFF_P_``  -875.0   -180.1    -882.7   -186.2
2     3     ``rx2_data[27]``  ``gen_port[2].u_capture.data_q[27]$_DFF_P_``  -875.0   -180.1    -882.7   -186.2
2     3     ``rx2_data[26]``  ``gen_port[2].u_capture.data_q[26]$_DFF_P_``  -875.0   -180.1    -882.6   -186.1
2     3     ``rx2_data[25]``  ``gen_port[2].u_capture.data_q[25]$_DFF_P_``  -874.8   -179.9    -882.5   -186.0
2     3     ``rx2_data[24]``  ``gen_port[2].u_capture.data_q[24]$_DFF_P_``  -874.8   -179.9    -882.5   -186.0
3     0     ``rx3_valid[0]``  ``gen_port[3].u_capture.valid_q[0]$_DFF_P_``  -874.0   -179.2    -881.2   -184.9
3     0     ``rx3_data[7]``   ``gen_port[3].u_capture.data_q[7]$_DFF_P_``   -874.4   -179.6    -881.6   -185.3
3     0     ``rx3_data[6]``   ``gen_port[3].u_capture.data_q[6]$_DFF_P_``   -874.6   -179.7    -881.8   -185.4
3     0     ``rx3_data[5]``   ``gen_port[3].u_capture.data_q[5]$_DFF_P_``   -875.0   -180.0    -882.2   -185.7
3     0     ``rx3_data[4]``   ``gen_port[3].u_capture.data_q[4]$_DFF_P_``   -875.3   -180.2    -882.5   -186.0
3     0     ``rx3_data[3]``   ``gen_port[3].u_capture.data_q[3]$_DFF_P_``   -875.7   -180.5    -883.0   -186.4
3     0     ``rx3_data[2]``   ``gen_port[3].u_capture.data_q[2]$_DFF_P_``   -876.0   -180.8    -883.4   -186.7
3     0     ``rx3_data[1]``   ``gen_port[3].u_capture.data_q[1]$_DFF_P_``   -876.5   -181.2    -883.8   -187.1
3     0     ``rx3_data[0]``   ``gen_port[3].u_capture.data_q[0]$_DFF_P_``   -876.9   -181.5    -884.3   -187.4
3     1     ``rx3_valid[1]``  ``gen_port[3].u_capture.valid_q[1]$_DFF_P_``  -877.4   -181.9    -884.8   -187.8
3     1     ``rx3_data[15]``  ``gen_port[3].u_capture.data_q[15]$_DFF_P_``  -877.8   -182.3    -885.3   -188.2
3     1     ``rx3_data[14]``  ``gen_port[3].u_capture.data_q[14]$_DFF_P_``  -878.4   -182.7    -885.8   -188.6
3     1     ``rx3_data[13]``  ``gen_port[3].u_capture.data_q[13]$_DFF_P_``  -878.9   -183.1    -886.3   -189.0
3     1     ``rx3_data[12]``  ``gen_port[3].u_capture.data_q[12]$_DFF_P_``  -879.6   -183.6    -887.0   -189.5
3     1     ``rx3_data[11]``  ``gen_port[3].u_capture.data_q[11]$_DFF_P_``  -880.2   -184.1    -887.5   -190.0
3     1     ``rx3_data[10]``  ``gen_port[3].u_capture.data_q[10]$_DFF_P_``  -881.0   -184.8    -888.2   -190.6
3     1     ``rx3_data[9]``   ``gen_port[3].u_capture.data_q[9]$_DFF_P_``   -881.6   -185.2    -888.8   -191.0
3     1     ``rx3_data[8]``   ``gen_port[3].u_capture.data_q[8]$_DFF_P_``   -882.4   -185.8    -889.6   -191.7
3     2     ``rx3_valid[2]``  ``gen_port[3].u_capture.valid_q[2]$_DFF_P_``  -882.3   -185.8    -889.5   -191.6
3     2     ``rx3_data[23]``  ``gen_port[3].u_capture.data_q[23]$_DFF_P_``  -881.9   -185.5    -889.1   -191.3
3     2     ``rx3_data[22]``  ``gen_port[3].u_capture.data_q[22]$_DFF_P_``  -881.5   -185.2    -888.7   -191.0
3     2     ``rx3_data[21]``  ``gen_port[3].u_capture.data_q[21]$_DFF_P_``  -881.2   -185.0    -888.4   -190.7
3     2     ``rx3_data[20]``  ``gen_port[3].u_capture.data_q[20]$_DFF_P_``  -880.8   -184.7    -888.0   -190.4
3     2     ``rx3_data[19]``  ``gen_port[3].u_capture.data_q[19]$_DFF_P_``  -880.5   -184.4    -887.7   -190.2
3     2     ``rx3_data[18]``  ``gen_port[3].u_capture.data_q[18]$_DFF_P_``  -880.2   -184.2    -887.4   -190.0
3     2     ``rx3_data[17]``  ``gen_port[3].u_capture.data_q[17]$_DFF_P_``  -879.9   -184.1    -887.2   -189.8
3     2     ``rx3_data[16]``  ``gen_port[3].u_capture.data_q[16]$_DFF_P_``  -879.7   -183.9    -887.0   -189.6
3     3     ``rx3_valid[3]``  ``gen_port[3].u_capture.valid_q[3]$_DFF_P_``  -879.5   -183.7    -886.8   -189.5
3     3     ``rx3_data[31]``  ``gen_port[3].u_capture.data_q[31]$_DFF_P_``  -879.3   -183.6    -886.6   -189.3
3     3     ``rx3_data[30]``  ``gen_port[3].u_capture.data_q[30]$_DFF_P_``  -879.3   -183.6    -886.5   -189.3
3     3     ``rx3_data[29]``  ``gen_port[3].u_capture.data_q[29]$_DFF_P_``  -879.0   -183.4    -886.3   -189.1
3     3     ``rx3_data[28]``  ``gen_port[3].u_capture.data_q[28]$_DFF_P_``  -878.9   -183.3    -886.2   -189.0
3     3     ``rx3_data[27]``  ``gen_port[3].u_capture.data_q[27]$_DFF_P_``  -878.8   -183.2    -886.1   -189.0
3     3     ``rx3_data[26]``  ``gen_port[3].u_capture.data_q[26]$_DFF_P_``  -878.8   -183.2    -886.0   -188.9
3     3     ``rx3_data[25]``  ``gen_port[3].u_capture.data_q[25]$_DFF_P_``  -878.7   -183.2    -886.0   -188.9
3     3     ``rx3_data[24]``  ``gen_port[3].u_capture.data_q[24]$_DFF_P_``  -878.7   -183.1    -886.0   -188.9
====  ====  ================  ============================================  =======  ========  =======  ========
