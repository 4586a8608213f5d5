Run power-recovery: release 1.4, clock power on the workload
==============================================================

Release 1.3 draws 51.18 mW at TT on the workload (``test=workload``, the whole run, mode ``func``), by sign-off's
power check. 31.97 mW of it is in the SRAMs, 23.2 mW of which is the requirements' fixed bank and buffer power,
and 19.21 mW in standard cells. Release 1.4 must bring the total to 47.0 mW or less in release 1.1's outline and
pins. This record gives the power table that the measures were chosen from, the measures with their estimated
saving and area, and the build that carries them.

Power table of release 1.3
--------------------------

Release 1.3's power equals release 1.1's outside its eight rerouted nets, so the table is read from the base
sign-off of run confined-eco: ``power/instances.tsv`` and ``activity/activity.tcl`` of
``build/signoff/csi_capture`` and the netlist that sign-off exported. ``scripts/power_table.py`` sums each
instance by group, unit and threshold voltage, finds the clock gate or tree buffer behind every register, and
reads each gate's enable duty and each register's data rate from the activity that the power was computed
with. The groups add up to sign-off's own split (clock 10.42 mW, sequential 6.43 mW, combinational 2.36 mW).

=============================== ============ ============= ========== ==========
Group                           Internal mW  Switching mW  Leakage mW Total mW
=============================== ============ ============= ========== ==========
SRAMs (Liberty only)            7.184        0.036         1.547      8.766
clock tree                      3.613        5.018         0.015      8.647
registers on a free clock       5.110        0.150         0.012      5.272
logic                           0.882        1.429         0.053      2.363
clock gates and clones          1.455        0.244         0.073      1.771
registers behind a gate         1.010        0.115         0.035      1.161
all instances                   19.254       6.992         1.735      27.981
=============================== ============ ============= ========== ==========

The SRAMs' 8.77 mW is what their Liberty views charge (1.345 pJ a clock edge, 0.129 mW of leakage each), and
sign-off adds the requirements' 23.2 mW to it. Leakage is 1.73 mW, but 1.55 mW of that is the twelve macros'.
The standard cells leak 0.19 mW at TT: 0.122 mW in the 10,448 SLVT cells, 0.059 mW in the 81,438 LVT cells and
0.007 mW in the 124,697 RVT cells (fill and taps included).

The ``clk_core`` tree above the leaves is cheap. Its taps and leaf buffers are not:

=================== ======= ======== ================================================================
Level               Cells   mW       Loads
=================== ======= ======== ================================================================
root and junction   2       0.073    the trunk
squares             4       0.181    quadrant buffers
quadrants           31      0.700    taps
taps                200     4.584    1,389 leaves: 173 leaf buffers, 1,204 gates and clones, 12 SRAM gates
leaf buffers        173     2.483    3,145 free-running registers
byte clocks, hclk   137     0.450    their own trees
=================== ======= ======== ================================================================

A tap drives up to eight leaves, and a leaf that is a gate clone costs its tap as much as one that is a buffer of
32 registers. The clones are leaves of ``ICGx3`` (up to 6 registers), ``ICGx4`` (up to 15) and ``ICGx8DC``
(more). The 433 ``ICGx8DC`` clones drew 1.02 mW of internal power, against 0.42 mW for the 412 ``ICGx4``, and
each has 6.4 fF on its clock pin against 2.35 fF for every smaller gate, which the taps charge on every edge.

Registers behind each unit's gates, with their enables' duty (weighted by register):

=============== ====== ======= ========== ========== =============== =========
Unit            Gates  Clones  Registers  Gates mW   Registers mW    Duty
=============== ====== ======= ========== ========== =============== =========
output merger   100    734     6,805      0.905      0.308           0.013
bank crossbar   50     334     3,380      0.457      0.348           0.037
write scheduler 34     93      1,116      0.176      0.112           0.055
port buffers    16     28      408        0.145      0.296           0.425
port unpackers  13     13      264        0.041      0.065           0.086
=============== ====== ======= ========== ========== =============== =========

The tile queue alone has 4,652 registers behind 544 clones. Its entries are placed bit by bit for the compare, so
a 35 um leaf catches about eight registers of any one entry.

Registers that no gate serves, by unit (4,709, of which 3,145 in ``clk_core``):

=============== ========== ======== ==========================================================================
Unit            Registers  mW       Largest groups (data toggles per clock edge)
=============== ========== ======== ==========================================================================
register file   828        1.160    ``port_count`` 448 (0.0000), ``context_drops`` and ``context_tiles`` 128 each, ``context_cfg`` 104
bank crossbar   734        1.055    pairs' read ``queue`` 576 (0.0004), ``queue_valid`` 64
write scheduler 661        0.918    ``context_lines`` 128, ``config_copy`` 104, ``context_tile`` 96, ``timestamp`` 64 (0.0156)
port unpackers  624        0.913    ``word`` 512 (0.027)
lane mergers    768        0.373    ``fifo`` 512 (0.053), ``word_data`` 128 (0.250)
port buffers    368        0.337    pointer synchronizers, Gray and binary pointers
header decoders 356        0.205    ``entry`` 148 (0.217), ``crc`` 64
lane capture    144        0.095    ``data_q`` 128 (0.250)
output merger   114        0.168    reader and queue control
=============== ========== ======== ==========================================================================

Most of them hold still: 1,979 are registers whose synchronous reset comes before their enable, which synthesis
cannot gate (2.64 mW), and 1,543 have an enable in groups below the 16 registers that synthesis gates (1.64 mW).
A free-running ``clk_core`` register costs about 1.4 uW with its share of the leaf buffers, one behind a gate
about 0.1 uW plus its share of the clone.

The SRAMs are accessed as often as the function needs. Each port buffer is written and read 0.236 times a core
cycle, once for each 32-bit entry at the line rate that the workload drives, and banks 0 and 1 take 0.236
accesses a cycle each, the writes and reads of the tiles that the run fills. Banks 2 to 7 are never clocked.
No measure is taken on the SRAMs.

Logic is 2.36 mW. 1.77 mW of the logic group and the buffers beside it is in 15,107 buffers, 12,120 of them
``BUFx2`` hold and repair buffers that follow their data, and no unit's compare or select logic stands out, so
no operand isolation is added.

Measures and estimates
----------------------

Each measure's area is counted as the floorplan check and the utilization own check count it, on the floorplan
database after the scan swap (cells and taps, release 1.3: 12,100 um2, 53.99%). The band is 53.5 to 54.5%, so
the measures together may remove at most 218 um2. Gating a register removes its enable multiplexer (about 0.13
um2), so the area, not the power, limits how many registers can be gated.

=== ================================================= ========== ========== ============= ================
#   Measure                                           Registers  Area um2   Estimate mW   Taken
=== ================================================= ========== ========== ============= ================
1   reset-first enables widened to cover the reset,   900        -110       1.3           yes
    gated from 16 registers
2   the pairs' read queues gated from 8 registers     576        -101       0.9           yes
3   the unpackers' words gated from 8 registers       512        -90        0.8           no: 53.38%
4   every group gated from 8 registers                3,224      -417       4.2           no: 53.06%
5   leaf gates of more than 15 registers as ``ICGx5`` 0          0          1.3           yes
6   taps of 12 leaves and 60 fF (8 and 40 before)     0          0          0.5           yes
7   taps of 16 leaves and 80 fF                       0          0          1.2           no: skew
8   leakage recovery after routing                    0          0          0.06          yes
=== ================================================= ========== ========== ============= ================

Measures 1 and 2 were measured together on the floorplan database: 11,889 um2 of cells and taps, 53.52%.
Measure 3 on top of them read 53.38%, and measure 4, 53.06%, both below the band, so neither was taken although
measure 4 alone would reach the target. The estimates of measures 1 to 4 take each newly gated register's own
power from the table, less 0.1 uW behind its gate and its share of a new clone and tap, plus the leaf buffers it
frees (0.1, 0.47 and 0.65 uW a register, from the tables above).

Measures 5 to 7 change one level of the ``clk_core`` tree as a whole. Their estimates come from clock-tree builds
of one placement (that of measures 1 and 2) with the project's own estimate, ``scripts/power_estimate.tcl``:
OpenSTA at TT with placement parasitics and the workload's activity carried over by register name from release
1.3's sign-off run, so that only the clock gates' and the logic's activity is propagated.

======================================== ========== ========== ========= ================ ===============
Build, after the clock tree              Clock mW   Registers  Total mW  Skew, flow's     Hold, flow's
                                                    mW                   estimate at SS   estimate at SS
======================================== ========== ========== ========= ================ ===============
release 1.3 (release 1.1's build)        8.79       7.63       40.59     72.5 ps          +18.8 ps
measures 1 and 2, release 1.3's tree     7.88       5.71       38.33     74.6 ps          -46.1 ps
and measure 5                            6.55       5.71       37.00     75.0 ps          -46.1 ps
and measure 6                            6.03       5.71       36.47     88.6 ps          +23.5 ps
measure 7 in place of 6                  6.05       8.98       (a)       101.7 ps         (a)
======================================== ========== ========== ========= ================ ===============

(a) on an earlier netlist whose registers had lost their names (below), so only its clock group compares.

The estimate's absolute figures are higher than sign-off's (40.59 against 27.98 mW of instances), because
propagated activity overstates the logic and the SRAM clocks, so only differences are used: 4.12 mW less on the
build of measures 1, 2, 5 and 6 at this stage, and about 0.06 mW more from measure 8, against the 4.18 mW that
the target needs. The logic rose by 0.56 mW in the estimate, mostly in ``XOR2`` and ``XNOR2`` cells whose inputs
are counters that now sit behind gates; the estimate takes their inputs as independent, and the workload's
simulation at sign-off does not. Together that is 4.18 mW, the target on paper with no margin.

At global route, with the guides' parasitics, the same estimate gave 42.43 mW for release 1.1's ``5_1_grt.odb``
and 38.14 mW for this build's (clock 10.38 to 7.41 mW, registers 7.64 to 5.72 mW, logic 6.40 to 7.00 mW), 4.29 mW
less, or 46.83 mW with measure 8 once applied to sign-off's 51.18 mW. The flow's report at global route read setup
+0.5 ps and hold +19.3 ps at SS, hold +10.1 ps at FF, ``clk_core`` skew 89.0 ps (release 1.1: 74.3 ps), and the
global route had no overflow on any layer, so detailed routing was started.

Trials before the build
-----------------------

The first netlist with measures 1 and 2 unmapped the enables of every register outside the listed small groups
before the second pass of gating, so that the pass would not see them. The unmapped flops came back from Yosys
with generated names (2,046 of them), the crossing constraints, which name their registers, no longer found the
bridge's and buffers' levels, and the tree stage read -312 ps of setup and -172 ps of hold on paths into
synchronizers, with hold repair stopped at its buffer limit. ``opt_dff`` after the second pass now folds those
enables back into their flops, which also gives them their names again; the netlist then has no unnamed flop and
the same 262 gates. That trial's clock trees were kept only for their clock groups (measures 5 and 7). Measure 8's estimate
comes from the stage's trial on release 1.1's database: 22,374 swaps, standard-cell leakage at TT from 0.175
to 0.111 mW by OpenSTA's figure, worst setup at SS from 5.145 to 5.03 ps, every other scene equal or better.

The build below measures what they give.

The build
---------

``make signoff`` from a clean checkout of ``194248a`` with an empty build folder (``build`` linked to an empty
folder, nothing else of the flow's on the machine) ran from 21:31 to 01:27, 3 h 55 min 54 s, at a peak of 35.0 GB.
Synthesis, floorplan, placement, the clock tree and global route were byte for byte those of the development
folders in which the measures were judged. The whole ``signoff run`` ended::

    SIGNOFF FAIL csi_capture (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

``goals`` passed 4 of 4, ``power_mw`` among them: 45.80 mW at TT on the workload, against 47.0 mW. ``record``
failed because the run was not made with ``--record`` and its power (45.80 against 51.18 mW), cell area (12,892
against 13,268 um2) and synthesized cells (73,913 against 76,772) moved by more than 2% from release 1.1's rows
of runs/signoff.csv. ``rebuilt`` passed 7 of 7.

========================== =========== =========== ==========
Power at TT, workload      Release 1.3 Release 1.4 Change
========================== =========== =========== ==========
total                      51.18 mW    45.80 mW    -5.38 mW
clock network              10.42 mW    7.28 mW     -3.14 mW
registers                  6.43 mW     4.27 mW     -2.17 mW
logic                      2.36 mW     2.29 mW     -0.08 mW
SRAMs, fixed share in      31.97 mW    31.96 mW    -0.01 mW
leakage, macros in         1.73 mW     1.64 mW     -0.09 mW
========================== =========== =========== ==========

By unit (``scripts/power_table.py`` on both sign-off runs; the SRAMs are in their units, gates with their
registers' unit, the tree above the gates under the clock network):

=================== =========== =========== ==========
Unit                Release 1.3 Release 1.4 Change
=================== =========== =========== ==========
clock network       8.707 mW    5.871 mW    -2.836 mW
port buffers        7.071 mW    7.006 mW    -0.065 mW
bank crossbar       4.337 mW    3.535 mW    -0.802 mW
logic, no unit      2.372 mW    2.295 mW    -0.077 mW
output merger       1.391 mW    1.053 mW    -0.338 mW
write scheduler     1.215 mW    0.982 mW    -0.233 mW
register file       1.164 mW    0.208 mW    -0.956 mW
port unpackers      1.018 mW    0.969 mW    -0.049 mW
lane mergers        0.371 mW    0.362 mW    -0.009 mW
header decoders     0.201 mW    0.187 mW    -0.014 mW
lane capture        0.095 mW    0.092 mW    -0.003 mW
=================== =========== =========== ==========

Registers on a free-running clock fell from 5.27 to 3.18 mW (3,301 of them left, from 4,709), the clock tree
from 8.65 to 5.81 mW and the gates and clones from 1.77 to 1.48 mW. By threshold voltage the standard cells now
hold 7,130 SLVT, 64,695 LVT and 142,442 RVT instances (fill and taps included), and their leakage is 0.093 mW.

The standard cells drop from 19.21 to 13.84 mW, 5.38 mW or 28%, against the estimate's 4.35 mW at global route
with leakage recovery. The estimate overstated the logic, as expected above: sign-off's simulated logic fell
slightly where the estimate had it rise by 0.6 mW.

The leakage stage made 23,128 swaps (SLVT to LVT 2,304, LVT to RVT 20,824) in 631 s, and OpenSTA's standard-cell
leakage at TT fell from 0.149 to 0.086 mW.

Other figures of the run: setup +6.4 ps at SS (``u_output.u_queue.arrive_key[41]`` to ``place_ahead[31]``), hold
+7.2 ps (FF, ``scan_in[4]`` to ``gen_port[1].u_unpacker.carry[7]/SI``), ``clk_core`` latency 274.0 ps and
clock-pin slew 49.7 ps at TT (limit 60), drop 1.83% on VDD and 1.68% on VSS, DRC, LVS, routing, equivalence,
gate simulation, bench (18 of 18), coverage and mutants passed. Starting utilization 53.52%, final 56.29%.

Own checks: four-state reset, clock trees (``clk_core`` skew 65.2 ps at SS), lane skew and the lane-skew report
(5.3 ps a lane, 9.1 ps a port), netlist workload (276.0), ``revision`` (PARAMS reads 00242008 on the final
netlist), SLVT share (2.4%) and utilization passed. Two failed, so ``make signoff`` ended ``make signoff failed:
signoff scan_shift port_hold``:

* ``port_hold``: ``scan_in[4]`` to ``gen_port[1].u_unpacker.carry[7]/SI`` has 7.2 ps of hold at FF in both
  modes, against the project's 10 ps margin (sign-off's own hold check passes it). The timing ECO's report
  read 1.1 ps of port hold at FF before its port pass and 7.7 ps after it (release 1.1's build: 16.5 ps), so the
  route left the path short of the margin that the clock-tree and global-route stages repair to, and the ECO's
  port pass, which only swaps threshold voltages along the path, stopped at 7.7 ps under its target of 15 ps
  (``ECO_HOLD_MARGIN`` plus ``PORT_HOLD_MARGIN``). The leakage stage kept it (its floor is the ECO's 5 ps). A fix in the ECO's port
  pass needs a new build.
* ``scan_shift``: the check's simulation stopped in elaboration, ``Unknown module type: ICGx8DC_ASAP7_75t_SL``
  (the twelve SRAM clock gates, now the only ``ICGx8DC`` cells); the check's model list was not read yet. A check
  that cannot run fails, so the chains are not shown to shift on this build.

``make views`` in the checkout rebuilt the hand-off views from this build: the LEF, both SDC files and the
crossings file are byte for byte release 1.1's, so the block's abstract and pins are unchanged, and the two timing
views and the SHA-256 record (GDS, netlist, SPEF) are new. They are committed in ``views/csi_capture/``.
``views/phy/`` is not built by the flow and is unchanged.

``signoff run signoff/csi_capture.toml --record --out build/signoff/record14 -j 8`` on the same build (02:00 to
02:40) ended ``SIGNOFF PASS csi_capture: 29 passed; not applicable: frozen, antenna, levels, faults, record`` and
wrote release 1.4's rows of runs/signoff.csv (power 45.80 mW, cell area 12,892 um2, setup +6.4 ps, hold +7.2 ps).

Not run yet on this build: ``signoff run --release`` and ``make own-checks-bad`` as a whole (the spoilt input of
``scan_shift`` was run after its reader was fixed, and failed as it must: chain 12, 96 of 96 bits wrong).

Pictures
--------

``runs/layout-1.4.png`` (the final database, ``flow/scripts/picture.tcl``) and ``runs/clock-tree-1.4.png`` (the
clock-tree database, ``flow/scripts/clock_picture.tcl``) are drawn from this build, with ``PICTURE_ODB`` set to
the build's databases, since the README's pictures stay release 1.3's until release 1.4 is signed off. The taps
(orange) now reach up to 12 leaves each.

.. image:: clock-tree-1.4.png
