Lane skew of csi_capture
========================

Each camera port of csi_capture captures its four lanes in flops placed at the lane pins, nine a lane (``valid`` and ``data[7:0]``), on the forwarded byte clock of the port. The PHY launches data and valid on the rising edge of that clock and has no delay trims, so the spread of clock arrival minus data arrival over the capture flops is the block's to keep within 40 ps a lane and 80 ps over the four lanes of a port. The byte clock's insertion delay must be at most 180 ps to the capture flops and 350 ps to the rest of the port's domain.

All sixteen lanes and all four ports are within their limits at SS and FF. The largest spread is 7.2 ps in a lane and 10.4 ps in a port at SS, and 7.2 ps and 10.6 ps at FF.

Source
------

This report is written by ``scripts/lane_skew_report.tcl`` from the final database and the parasitics that the sign-off command extracted from it. Regenerate it rather than edit it. This copy, from the release run (runs/release.rst), has its build paths shortened.

=============  =====================================================================================================================================================================================================
Item           Value                                                                                                                                                                                                
=============  =====================================================================================================================================================================================================
Checkout       commit ``3537699``, no uncommitted changes
Database       ``build/flow/results/asap7/csi_capture/base/6_final.odb`` of 2026-12-27 06:52 UTC, sha256 ``3cfcd8bd0e68f448``
Flow records   8 stage records hash 67 repository files, all as in the checkout
Constraints    ``constraints/csi_capture.func.sdc``, sha256 ``ada3a6945031bef9``, as read by the sign-off run
Sign-off run   ``build/signoff/csi_capture`` of 2026-12-27 08:00 UTC, signoff 1.6d, verdict PASS, extracted from this database (same sha256)
SS parasitics  ``build/signoff/csi_capture/parasitics/SS.spef``, sha256 ``026fa65a37b68302``, 204 drivers without parasitics (0 on the lane and capture-clock nets), 0 partly annotated
FF parasitics  ``build/signoff/csi_capture/parasitics/FF.spef``, sha256 ``026fa65a37b68302``, 204 drivers without parasitics (0 on the lane and capture-clock nets), 0 partly annotated
=============  =====================================================================================================================================================================================================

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
0     0     1.5        1.5        40     within
0     1     4.2        4.1        40     within
0     2     7.2        7.2        40     within
0     3     2.4        2.7        40     within
1     0     1.0        0.9        40     within
1     1     3.1        3.2        40     within
1     2     3.8        4.0        40     within
1     3     0.9        0.9        40     within
2     0     0.9        0.9        40     within
2     1     3.3        3.3        40     within
2     2     3.0        2.9        40     within
2     3     0.9        0.9        40     within
3     0     4.0        4.2        40     within
3     1     5.8        5.5        40     within
3     2     2.6        2.5        40     within
3     3     0.8        0.8        40     within
====  ====  =========  =========  =====  ======

Ports
-----

====  =========  =========  =====  ======
Port  SS spread  FF spread  Limit  Result
====  =========  =========  =====  ======
0     10.3       10.6       80     within
1     5.1        5.2        80     within
2     4.4        4.4        80     within
3     10.4       10.3       80     within
====  =========  =========  =====  ======

Byte-clock insertion
--------------------

Earliest to latest arrival over each group of sinks.

===========  ==================  =====  ==============  ==============  =====  ======
Clock        Sinks               Count  SS              FF              Limit  Result
===========  ==================  =====  ==============  ==============  =====  ======
rx_byteclk0  capture flops       36     40.7 to 51.0    21.6 to 32.3    180    within
rx_byteclk0  rest of the domain  334    169.1 to 277.9  107.6 to 175.5  350    within
rx_byteclk1  capture flops       36     42.5 to 47.7    22.8 to 28.1    180    within
rx_byteclk1  rest of the domain  334    150.3 to 267.4  91.3 to 157.7   350    within
rx_byteclk2  capture flops       36     43.3 to 47.6    23.6 to 28.0    180    within
rx_byteclk2  rest of the domain  334    151.0 to 264.6  92.7 to 162.3   350    within
rx_byteclk3  capture flops       36     41.6 to 52.1    22.8 to 33.1    180    within
rx_byteclk3  rest of the domain  334    185.7 to 303.6  126.6 to 193.8  350    within
===========  ==================  =====  ==============  ==============  =====  ======

Capture flops
-------------

Clock arrival minus data arrival at each capture flop. The values are negative because the data counts from the input delay of the lane pins, so only their spread matters.

====  ====  ================  ============================================  =======  ========  =======  ========
Port  Lane  Pin               Flop                                          SS late  SS early  FF late  FF early
====  ====  ================  ============================================  =======  ========  =======  ========
0     0     ``rx0_valid[0]``  ``gen_port[0].u_capture.valid_q[0]$_DFF_P_``  -877.1   -181.7    -884.6   -187.7
0     0     ``rx0_data[7]``   ``gen_port[0].u_capture.data_q[7]$_DFF_P_``   -877.1   -181.7    -884.6   -187.7
0     0     ``rx0_data[6]``   ``gen_port[0].u_capture.data_q[6]$_DFF_P_``   -877.2   -181.8    -884.6   -187.8
0     0     ``rx0_data[5]``   ``gen_port[0].u_capture.data_q[5]$_DFF_P_``   -877.2   -181.8    -884.7   -187.8
0     0     ``rx0_data[4]``   ``gen_port[0].u_capture.data_q[4]$_DFF_P_``   -877.4   -182.0    -884.9   -187.9
0     0     ``rx0_data[3]``   ``gen_port[0].u_capture.data_q[3]$_DFF_P_``   -877.5   -182.0    -885.0   -188.1
0     0     ``rx0_data[2]``   ``gen_port[0].u_capture.data_q[2]$_DFF_P_``   -877.8   -182.2    -885.3   -188.2
0     0     ``rx0_data[1]``   ``gen_port[0].u_capture.data_q[1]$_DFF_P_``   -878.2   -182.5    -885.7   -188.5
0     0     ``rx0_data[0]``   ``gen_port[0].u_capture.data_q[0]$_DFF_P_``   -878.6   -182.8    -886.1   -188.8
0     1     ``rx0_valid[1]``  ``gen_port[0].u_capture.valid_q[1]$_DFF_P_``  -878.7   -183.0    -886.2   -189.0
0     1     ``rx0_data[15]``  ``gen_port[0].u_capture.data_q[15]$_DFF_P_``  -879.1   -183.2    -886.5   -189.2
0     1     ``rx0_data[14]``  ``gen_port[0].u_capture.data_q[14]$_DFF_P_``  -879.3   -183.4    -886.8   -189.4
0     1     ``rx0_data[13]``  ``gen_port[0].u_capture.data_q[13]$_DFF_P_``  -880.0   -183.9    -887.4   -189.9
0     1     ``rx0_data[12]``  ``gen_port[0].u_capture.data_q[12]$_DFF_P_``  -880.6   -184.4    -888.0   -190.4
0     1     ``rx0_data[11]``  ``gen_port[0].u_capture.data_q[11]$_DFF_P_``  -881.1   -184.7    -888.5   -190.7
0     1     ``rx0_data[10]``  ``gen_port[0].u_capture.data_q[10]$_DFF_P_``  -881.5   -185.0    -888.8   -191.0
0     1     ``rx0_data[9]``   ``gen_port[0].u_capture.data_q[9]$_DFF_P_``   -882.2   -185.5    -889.6   -191.6
0     1     ``rx0_data[8]``   ``gen_port[0].u_capture.data_q[8]$_DFF_P_``   -882.9   -186.1    -890.3   -192.2
0     2     ``rx0_valid[2]``  ``gen_port[0].u_capture.valid_q[2]$_DFF_P_``  -882.7   -185.8    -890.1   -192.0
0     2     ``rx0_data[23]``  ``gen_port[0].u_capture.data_q[23]$_DFF_P_``  -881.5   -185.0    -888.9   -191.0
0     2     ``rx0_data[22]``  ``gen_port[0].u_capture.data_q[22]$_DFF_P_``  -880.0   -183.8    -887.5   -189.9
0     2     ``rx0_data[21]``  ``gen_port[0].u_capture.data_q[21]$_DFF_P_``  -879.1   -183.1    -886.6   -189.2
0     2     ``rx0_data[20]``  ``gen_port[0].u_capture.data_q[20]$_DFF_P_``  -878.1   -182.3    -885.7   -188.5
0     2     ``rx0_data[19]``  ``gen_port[0].u_capture.data_q[19]$_DFF_P_``  -877.2   -181.7    -884.8   -187.8
0     2     ``rx0_data[18]``  ``gen_port[0].u_capture.data_q[18]$_DFF_P_``  -876.9   -181.4    -884.3   -187.5
0     2     ``rx0_data[17]``  ``gen_port[0].u_capture.data_q[17]$_DFF_P_``  -875.9   -180.6    -883.4   -186.7
0     2     ``rx0_data[16]``  ``gen_port[0].u_capture.data_q[16]$_DFF_P_``  -875.4   -180.3    -882.8   -186.3
0     3     ``rx0_valid[3]``  ``gen_port[0].u_capture.valid_q[3]$_DFF_P_``  -875.0   -180.0    -882.4   -185.9
0     3     ``rx0_data[31]``  ``gen_port[0].u_capture.data_q[31]$_DFF_P_``  -874.6   -179.6    -881.9   -185.6
0     3     ``rx0_data[30]``  ``gen_port[0].u_capture.data_q[30]$_DFF_P_``  -874.4   -179.5    -881.6   -185.3
0     3     ``rx0_data[29]``  ``gen_port[0].u_capture.data_q[29]$_DFF_P_``  -874.0   -179.2    -881.2   -185.0
0     3     ``rx0_data[28]``  ``gen_port[0].u_capture.data_q[28]$_DFF_P_``  -873.7   -179.0    -880.9   -184.7
0     3     ``rx0_data[27]``  ``gen_port[0].u_capture.data_q[27]$_DFF_P_``  -873.5   -178.8    -880.6   -184.5
0     3     ``rx0_data[26]``  ``gen_port[0].u_capture.data_q[26]$_DFF_P_``  -873.0   -178.4    -880.2   -184.2
0     3     ``rx0_data[25]``  ``gen_port[0].u_capture.data_q[25]$_DFF_P_``  -872.8   -178.3    -880.0   -184.0
0     3     ``rx0_data[24]``  ``gen_port[0].u_capture.data_q[24]$_DFF_P_``  -872.6   -178.1    -879.7   -183.8
1     0     ``rx1_valid[0]``  ``gen_port[1].u_capture.valid_q[0]$_DFF_P_``  -876.8   -181.5    -884.8   -187.9
1     0     ``rx1_data[7]``   ``gen_port[1].u_capture.data_q[7]$_DFF_P_``   -876.8   -181.5    -884.8   -187.9
1     0     ``rx1_data[6]``   ``gen_port[1].u_capture.data_q[6]$_DFF_P_``   -876.9   -181.6    -884.9   -187.9
1     0     ``rx1_data[5]``   ``gen_port[1].u_capture.data_q[5]$_DFF_P_``   -876.9   -181.6    -885.0   -188.0
1     0     ``rx1_data[4]``   ``gen_port[1].u_capture.data_q[4]$_DFF_P_``   -877.1   -181.8    -885.1   -188.1
1     0     ``rx1_data[3]``   ``gen_port[1].u_capture.data_q[3]$_DFF_P_``   -877.1   -181.8    -885.2   -188.1
1     0     ``rx1_data[2]``   ``gen_port[1].u_capture.data_q[2]$_DFF_P_``   -877.5   -182.1    -885.5   -188.4
1     0     ``rx1_data[1]``   ``gen_port[1].u_capture.data_q[1]$_DFF_P_``   -877.6   -182.1    -885.6   -188.4
1     0     ``rx1_data[0]``   ``gen_port[1].u_capture.data_q[0]$_DFF_P_``   -877.8   -182.2    -885.8   -188.6
1     1     ``rx1_valid[1]``  ``gen_port[1].u_capture.valid_q[1]$_DFF_P_``  -878.0   -182.4    -886.0   -188.8
1     1     ``rx1_data[15]``  ``gen_port[1].u_capture.data_q[15]$_DFF_P_``  -878.3   -182.7    -886.3   -189.0
1     1     ``rx1_data[14]``  ``gen_port[1].u_capture.data_q[14]$_DFF_P_``  -878.6   -182.9    -886.6   -189.3
1     1     ``rx1_data[13]``  ``gen_port[1].u_capture.data_q[13]$_DFF_P_``  -878.9   -183.1    -886.9   -189.5
1     1     ``rx1_data[12]``  ``gen_port[1].u_capture.data_q[12]$_DFF_P_``  -879.3   -183.4    -887.3   -189.8
1     1     ``rx1_data[11]``  ``gen_port[1].u_capture.data_q[11]$_DFF_P_``  -879.8   -183.8    -887.7   -190.2
1     1     ``rx1_data[10]``  ``gen_port[1].u_capture.data_q[10]$_DFF_P_``  -880.2   -184.1    -888.2   -190.5
1     1     ``rx1_data[9]``   ``gen_port[1].u_capture.data_q[9]$_DFF_P_``   -880.7   -184.4    -888.7   -190.9
1     1     ``rx1_data[8]``   ``gen_port[1].u_capture.data_q[8]$_DFF_P_``   -881.2   -184.8    -889.2   -191.3
1     2     ``rx1_valid[2]``  ``gen_port[1].u_capture.valid_q[2]$_DFF_P_``  -881.1   -184.7    -889.2   -191.3
1     2     ``rx1_data[23]``  ``gen_port[1].u_capture.data_q[23]$_DFF_P_``  -880.6   -184.3    -888.5   -190.8
1     2     ``rx1_data[22]``  ``gen_port[1].u_capture.data_q[22]$_DFF_P_``  -879.9   -184.0    -887.8   -190.2
1     2     ``rx1_data[21]``  ``gen_port[1].u_capture.data_q[21]$_DFF_P_``  -879.2   -183.3    -887.0   -189.6
1     2     ``rx1_data[20]``  ``gen_port[1].u_capture.data_q[20]$_DFF_P_``  -878.6   -182.9    -886.5   -189.2
1     2     ``rx1_data[19]``  ``gen_port[1].u_capture.data_q[19]$_DFF_P_``  -878.2   -182.6    -886.1   -188.9
1     2     ``rx1_data[18]``  ``gen_port[1].u_capture.data_q[18]$_DFF_P_``  -877.9   -182.4    -885.8   -188.6
1     2     ``rx1_data[17]``  ``gen_port[1].u_capture.data_q[17]$_DFF_P_``  -877.5   -182.1    -885.5   -188.4
1     2     ``rx1_data[16]``  ``gen_port[1].u_capture.data_q[16]$_DFF_P_``  -877.3   -181.9    -885.2   -188.2
1     3     ``rx1_valid[3]``  ``gen_port[1].u_capture.valid_q[3]$_DFF_P_``  -877.0   -181.7    -885.0   -188.0
1     3     ``rx1_data[31]``  ``gen_port[1].u_capture.data_q[31]$_DFF_P_``  -876.8   -181.6    -884.7   -187.8
1     3     ``rx1_data[30]``  ``gen_port[1].u_capture.data_q[30]$_DFF_P_``  -876.6   -181.4    -884.6   -187.7
1     3     ``rx1_data[29]``  ``gen_port[1].u_capture.data_q[29]$_DFF_P_``  -876.6   -181.4    -884.5   -187.6
1     3     ``rx1_data[28]``  ``gen_port[1].u_capture.data_q[28]$_DFF_P_``  -876.3   -181.2    -884.3   -187.5
1     3     ``rx1_data[27]``  ``gen_port[1].u_capture.data_q[27]$_DFF_P_``  -876.3   -181.2    -884.2   -187.4
1     3     ``rx1_data[26]``  ``gen_port[1].u_capture.data_q[26]$_DFF_P_``  -876.2   -181.1    -884.1   -187.3
1     3     ``rx1_data[25]``  ``gen_port[1].u_capture.data_q[25]$_DFF_P_``  -876.2   -181.1    -884.1   -187.3
1     3     ``rx1_data[24]``  ``gen_port[1].u_capture.data_q[24]$_DFF_P_``  -876.1   -181.0    -884.0   -187.2
2     0     ``rx2_valid[0]``  ``gen_port[2].u_capture.valid_q[0]$_DFF_P_``  -876.3   -181.2    -884.1   -187.4
2     0     ``rx2_data[7]``   ``gen_port[2].u_capture.data_q[7]$_DFF_P_``   -876.4   -181.3    -884.2   -187.4
2     0     ``rx2_data[6]``   ``gen_port[2].u_capture.data_q[6]$_DFF_P_``   -876.4   -181.3    -884.2   -187.5
2     0     ``rx2_data[5]``   ``gen_port[2].u_capture.data_q[5]$_DFF_P_``   -876.5   -181.4    -884.3   -187.5
2     0     ``rx2_data[4]``   ``gen_port[2].u_capture.data_q[4]$_DFF_P_``   -876.5   -181.5    -884.4   -187.6
2     0     ``rx2_data[3]``   ``gen_port[2].u_capture.data_q[3]$_DFF_P_``   -876.7   -181.5    -884.5   -187.7
2     0     ``rx2_data[2]``   ``gen_port[2].u_capture.data_q[2]$_DFF_P_``   -877.0   -181.8    -884.8   -187.9
2     0     ``rx2_data[1]``   ``gen_port[2].u_capture.data_q[1]$_DFF_P_``   -877.0   -181.8    -884.8   -187.9
2     0     ``rx2_data[0]``   ``gen_port[2].u_capture.data_q[0]$_DFF_P_``   -877.1   -181.9    -885.0   -188.1
2     1     ``rx2_valid[1]``  ``gen_port[2].u_capture.valid_q[1]$_DFF_P_``  -877.4   -182.1    -885.2   -188.2
2     1     ``rx2_data[15]``  ``gen_port[2].u_capture.data_q[15]$_DFF_P_``  -877.6   -182.2    -885.5   -188.4
2     1     ``rx2_data[14]``  ``gen_port[2].u_capture.data_q[14]$_DFF_P_``  -877.9   -182.5    -885.7   -188.6
2     1     ``rx2_data[13]``  ``gen_port[2].u_capture.data_q[13]$_DFF_P_``  -878.2   -182.6    -886.0   -188.8
2     1     ``rx2_data[12]``  ``gen_port[2].u_capture.data_q[12]$_DFF_P_``  -878.5   -182.9    -886.3   -189.1
2     1     ``rx2_data[11]``  ``gen_port[2].u_capture.data_q[11]$_DFF_P_``  -879.0   -183.2    -886.8   -189.4
2     1     ``rx2_data[10]``  ``gen_port[2].u_capture.data_q[10]$_DFF_P_``  -879.4   -183.5    -887.2   -189.8
2     1     ``rx2_data[9]``   ``gen_port[2].u_capture.data_q[9]$_DFF_P_``   -880.0   -183.9    -887.8   -190.2
2     1     ``rx2_data[8]``   ``gen_port[2].u_capture.data_q[8]$_DFF_P_``   -880.6   -184.4    -888.5   -190.8
2     2     ``rx2_valid[2]``  ``gen_port[2].u_capture.valid_q[2]$_DFF_P_``  -880.5   -184.4    -888.2   -190.6
2     2     ``rx2_data[23]``  ``gen_port[2].u_capture.data_q[23]$_DFF_P_``  -879.8   -183.8    -887.7   -190.1
2     2     ``rx2_data[22]``  ``gen_port[2].u_capture.data_q[22]$_DFF_P_``  -879.5   -183.6    -887.3   -189.8
2     2     ``rx2_data[21]``  ``gen_port[2].u_capture.data_q[21]$_DFF_P_``  -879.0   -183.2    -886.9   -189.5
2     2     ``rx2_data[20]``  ``gen_port[2].u_capture.data_q[20]$_DFF_P_``  -878.6   -182.9    -886.5   -189.2
2     2     ``rx2_data[19]``  ``gen_port[2].u_capture.data_q[19]$_DFF_P_``  -878.3   -182.7    -886.2   -189.0
2     2     ``rx2_data[18]``  ``gen_port[2].u_capture.data_q[18]$_DFF_P_``  -878.0   -182.4    -885.9   -188.7
2     2     ``rx2_data[17]``  ``gen_port[2].u_capture.data_q[17]$_DFF_P_``  -877.7   -182.3    -885.7   -188.5
2     2     ``rx2_data[16]``  ``gen_port[2].u_capture.data_q[16]$_DFF_P_``  -877.4   -182.0    -885.4   -188.3
2     3     ``rx2_valid[3]``  ``gen_port[2].u_capture.valid_q[3]$_DFF_P_``  -877.2   -181.9    -885.2   -188.2
2     3     ``rx2_data[31]``  ``gen_port[2].u_capture.data_q[31]$_DFF_P_``  -877.0   -181.7    -885.0   -188.0
2     3     ``rx2_data[30]``  ``gen_port[2].u_capture.data_q[30]$_DFF_P_``  -876.8   -181.6    -884.8   -187.9
2     3     ``rx2_data[29]``  ``gen_port[2].u_capture.data_q[29]$_DFF_P_``  -876.9   -181.8    -884.8   -187.9
2     3     ``rx2_data[28]``  ``gen_port[2].u_capture.data_q[28]$_DFF_P_``  -876.6   -181.4    -884.5   -187.7
2     3     ``rx2_data[27]``  ``gen_port[2].u_capture.data_q[27]$_DFF_P_``  -876.5   -181.3    -884.4   -187.6
2     3     ``rx2_data[26]``  ``gen_port[2].u_capture.data_q[26]$_DFF_P_``  -876.4   -181.3    -884.4   -187.5
2     3     ``rx2_data[25]``  ``gen_port[2].u_capture.data_q[25]$_DFF_P_``  -876.4   -181.3    -884.4   -187.5
2     3     ``rx2_data[24]``  ``gen_port[2].u_capture.data_q[24]$_DFF_P_``  -876.3   -181.2    -884.3   -187.5
3     0     ``rx3_valid[0]``  ``gen_port[3].u_capture.valid_q[0]$_DFF_P_``  -871.6   -177.1    -878.9   -182.9
3     0     ``rx3_data[7]``   ``gen_port[3].u_capture.data_q[7]$_DFF_P_``   -871.9   -177.3    -879.2   -183.2
3     0     ``rx3_data[6]``   ``gen_port[3].u_capture.data_q[6]$_DFF_P_``   -872.5   -177.8    -879.9   -183.7
3     0     ``rx3_data[5]``   ``gen_port[3].u_capture.data_q[5]$_DFF_P_``   -873.1   -178.3    -880.5   -184.2
3     0     ``rx3_data[4]``   ``gen_port[3].u_capture.data_q[4]$_DFF_P_``   -873.5   -178.7    -881.0   -184.6
3     0     ``rx3_data[3]``   ``gen_port[3].u_capture.data_q[3]$_DFF_P_``   -874.0   -179.1    -881.5   -185.0
3     0     ``rx3_data[2]``   ``gen_port[3].u_capture.data_q[2]$_DFF_P_``   -874.5   -179.5    -882.0   -185.5
3     0     ``rx3_data[1]``   ``gen_port[3].u_capture.data_q[1]$_DFF_P_``   -875.0   -179.8    -882.5   -185.9
3     0     ``rx3_data[0]``   ``gen_port[3].u_capture.data_q[0]$_DFF_P_``   -875.6   -180.3    -883.1   -186.4
3     1     ``rx3_valid[1]``  ``gen_port[3].u_capture.valid_q[1]$_DFF_P_``  -876.1   -180.8    -883.7   -186.8
3     1     ``rx3_data[15]``  ``gen_port[3].u_capture.data_q[15]$_DFF_P_``  -876.7   -181.2    -884.3   -187.3
3     1     ``rx3_data[14]``  ``gen_port[3].u_capture.data_q[14]$_DFF_P_``  -877.3   -181.7    -884.9   -187.8
3     1     ``rx3_data[13]``  ``gen_port[3].u_capture.data_q[13]$_DFF_P_``  -878.0   -182.2    -885.5   -188.3
3     1     ``rx3_data[12]``  ``gen_port[3].u_capture.data_q[12]$_DFF_P_``  -878.6   -182.8    -886.1   -188.8
3     1     ``rx3_data[11]``  ``gen_port[3].u_capture.data_q[11]$_DFF_P_``  -879.4   -183.4    -886.9   -189.4
3     1     ``rx3_data[10]``  ``gen_port[3].u_capture.data_q[10]$_DFF_P_``  -880.2   -184.0    -887.5   -189.9
3     1     ``rx3_data[9]``   ``gen_port[3].u_capture.data_q[9]$_DFF_P_``   -881.2   -184.8    -888.4   -190.7
3     1     ``rx3_data[8]``   ``gen_port[3].u_capture.data_q[8]$_DFF_P_``   -881.9   -185.3    -889.2   -191.3
3     2     ``rx3_valid[2]``  ``gen_port[3].u_capture.valid_q[2]$_DFF_P_``  -881.9   -185.5    -889.2   -191.3
3     2     ``rx3_data[23]``  ``gen_port[3].u_capture.data_q[23]$_DFF_P_``  -881.6   -185.2    -888.8   -191.0
3     2     ``rx3_data[22]``  ``gen_port[3].u_capture.data_q[22]$_DFF_P_``  -881.1   -184.9    -888.4   -190.7
3     2     ``rx3_data[21]``  ``gen_port[3].u_capture.data_q[21]$_DFF_P_``  -880.8   -184.7    -888.1   -190.5
3     2     ``rx3_data[20]``  ``gen_port[3].u_capture.data_q[20]$_DFF_P_``  -880.5   -184.4    -887.7   -190.2
3     2     ``rx3_data[19]``  ``gen_port[3].u_capture.data_q[19]$_DFF_P_``  -880.2   -184.2    -887.4   -190.0
3     2     ``rx3_data[18]``  ``gen_port[3].u_capture.data_q[18]$_DFF_P_``  -879.8   -183.9    -887.1   -189.7
3     2     ``rx3_data[17]``  ``gen_port[3].u_capture.data_q[17]$_DFF_P_``  -879.6   -183.8    -886.9   -189.6
3     2     ``rx3_data[16]``  ``gen_port[3].u_capture.data_q[16]$_DFF_P_``  -879.4   -183.6    -886.7   -189.4
3     3     ``rx3_valid[3]``  ``gen_port[3].u_capture.valid_q[3]$_DFF_P_``  -879.2   -183.5    -886.5   -189.3
3     3     ``rx3_data[31]``  ``gen_port[3].u_capture.data_q[31]$_DFF_P_``  -879.0   -183.4    -886.4   -189.2
3     3     ``rx3_data[30]``  ``gen_port[3].u_capture.data_q[30]$_DFF_P_``  -878.8   -183.2    -886.2   -189.0
3     3     ``rx3_data[29]``  ``gen_port[3].u_capture.data_q[29]$_DFF_P_``  -878.7   -183.1    -886.0   -188.9
3     3     ``rx3_data[28]``  ``gen_port[3].u_capture.data_q[28]$_DFF_P_``  -878.6   -183.0    -885.9   -188.8
3     3     ``rx3_data[27]``  ``gen_port[3].u_capture.data_q[27]$_DFF_P_``  -878.5   -183.0    -885.8   -188.8
3     3     ``rx3_data[26]``  ``gen_port[3].u_capture.data_q[26]$_DFF_P_``  -878.4   -182.9    -885.8   -188.7
3     3     ``rx3_data[25]``  ``gen_port[3].u_capture.data_q[25]$_DFF_P_``  -878.4   -182.9    -885.7   -188.7
3     3     ``rx3_data[24]``  ``gen_port[3].u_capture.data_q[24]$_DFF_P_``  -878.4   -182.9    -885.7   -188.7
====  ====  ================  ============================================  =======  ========  =======  ========
