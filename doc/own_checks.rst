Own checks
==========

The sign-off command does not measure every target of ``csi_capture``. Short scripts under ``scripts/`` measure the rest, and ``make signoff`` runs them after the command. Each prints ``PASS`` or ``FAIL`` lines with its figures and exits non-zero on a miss. A missing input, tool, report or parse fails the check, never passes it. Each check also has a spoilt input under ``tests/cases/<check>/``, on which it must fail.

================  ========================================================  ======================================================  =====================
Check             Command, from the repository's root                       Reads                                                   Spoilt input
================  ========================================================  ======================================================  =====================
four-state reset  ``python3 scripts/check_x_after_reset.py``                the RTL of ``design.json``                              ``x_after_reset/``
scan shift        ``python3 scripts/scan_shift_sim.py``                     ``6_final.odb``, ``scan_chains.txt``                    ``scan_shift/``
clock trees       ``openroad -no_init -exit scripts/check_clocks.tcl``      ``6_final.odb``, signoff's ``SS.spef`` and ``FF.spef``  ``clock_tree/``
lane skew         ``openroad -no_init -exit scripts/check_lane_skew.tcl``   ``6_final.odb``, signoff's ``SS.spef`` and ``FF.spef``  ``lane_skew/``
lane-skew report  ``openroad -no_init -exit scripts/lane_skew_report.tcl``  ``6_final.odb``, signoff's ``SS.spef`` and ``FF.spef``  ``lane_skew_report/``
port hold         ``openroad -no_init -exit scripts/check_port_hold.tcl``   ``6_final.odb``, signoff's SPEF and Liberty at SS,      ``port_hold/``
                                                                            TT and FF
netlist workload  ``python3 scripts/netlist_workload.py``                   ``6_final.v`` and the behavioural SRAM models           ``netlist_workload/``
SLVT share        ``openroad -python -exit scripts/check_slvt.py``          ``6_final.odb``                                         ``slvt_share/``
utilization       ``openroad -python -exit scripts/check_utilization.py``   ``2_floorplan.odb`` and ``6_final.odb``                 ``utilization/``
revision          ``python3 scripts/check_revision.py``                     ``6_final.v``, the bench with the revision patched in   ``revision/``
================  ========================================================  ======================================================  =====================

The lane-skew report is the hand-off document of the lane timing: every capture flop's clock minus data arrival at SS and FF, the spread of each lane and port, the byte clocks' insertion, the run and commit it came from and how it was computed, written to ``build/own_checks/lane_skew_report/lane_skew_report.rst``. It refuses a database that the sign-off run did not extract. The netlist workload runs the bench's ``test=workload`` on the final netlist with zero delay (Verilator, the kit's cell models read from Liberty and an own model of the clock gate in ``scripts/clock_gate_cells.sv``) and fails below 270 words per 1000 cycles. On the first routed build it gave 276.0, the same as the RTL, in 6 minutes 38 seconds.

The databases are the flow's, in ``build/flow/results/asap7/csi_capture/base/``, unless told otherwise (``--odb`` and ``--final`` for the Python scripts, ``CHECK_ODB`` for the Tcl scripts). The parasitics are those that the sign-off command extracted into the ``parasitics`` folder of its output folder, ``build/signoff/csi_capture/`` or ``CHECK_SIGNOFF_OUT``. Working files and reports are under ``build/own_checks/`` or ``CHECK_OUT``.

Make targets
------------

=========================  ===========================================================================================
Target                     Action
=========================  ===========================================================================================
``make signoff``           builds the flow to ``6_final.odb`` and its GDS (the ``final`` target of ``flow/flow.mk``), extracts it with a partial ``signoff run`` (``lock``, ``parasitics``, ``lvs``, ``sdc``), builds the views from that (``make views``), runs the whole ``signoff run signoff/csi_capture.toml --out build/signoff/csi_capture``, then every own check on the final database with signoff's extracted parasitics
``make own-checks``        every own check on the existing databases and extraction
``make own-checks-bad``    every spoilt input, each followed by its check
=========================  ===========================================================================================

``make signoff`` and ``make own-checks`` run all checks one after another, even after a failure, and write each check's output to ``build/own_checks/<check>.log``. They print every ``PASS`` and ``FAIL`` line and fail at the end if the sign-off command or any own check failed. In these targets the clock and lane checks judge extracted parasitics only (``CHECK_PARASITICS=extracted``). ``make own-checks-bad`` spoils a copy of the final database (of the floorplan database for utilization) under ``build/own_checks/bad/``. It fails unless each check exits non-zero and its output matches every line of the case's ``expected_failures.txt``, one ``grep -E`` pattern a line. The clock and lane cases are judged with the estimate, since the extraction is of the unspoilt layout.

The targets take these variables, so that they can run on another build:

==================  ==========================================================  ====================================
Variable            Meaning                                                     Default
==================  ==========================================================  ====================================
``OWN_FINAL``       database of the scan, clock, lane, SLVT and final checks    the flow's ``6_final.odb``
``OWN_START``       database of the starting utilization                        the flow's ``2_floorplan.odb``
``SIGNOFF_OUT``     the sign-off command's output folder                        ``build/signoff/csi_capture``
``OWN_PARASITICS``  ``extracted``, ``any`` or ``estimate``                      ``extracted``
``OWN_OUT``         logs and working files                                      ``build/own_checks``
==================  ==========================================================  ====================================

The chain list ``scan_chains.txt`` is read from the folder of ``OWN_FINAL``.

Four-state reset
----------------

The RTL of ``design.json`` runs in Icarus Verilog with four-state values, the SRAM models of ``rtl/models`` and the kit's own model of ``ICGx1_ASAP7_75t_R`` (``asap7sc7p5t_SEQ_RVT_TT_220101.v``, read in place). The testbench ``scripts/x_after_reset_tb.sv`` runs all six clocks at their periods from ``design.json``, each from its own phase, holds every input at its idle value and asserts all six resets together from time zero. Each reset is released after 4 cycles of its own clock, the specification's minimum length. From the last release on, for 2,000 core cycles, the testbench samples at every edge of every clock:

* the control outputs ``out_valid``, ``out_desc``, ``out_last``, ``hreadyout``, ``hresp``, ``irq`` and ``scan_out``,
* the control pins of every SRAM, ``ce_in`` and ``we_in`` of the banks and ``wen_in`` and ``ren_in`` of the port buffers.

The check fails on any X or Z in a sample.

Icarus 13 reads neither packed array parameters nor variable indices into multi-dimensional packed arrays, both of which the RTL uses. Yosys therefore elaborates the RTL first (``read_slang``, ``proc``, ``flatten``, no optimization) into a flat word-level netlist. Yosys writes every branch as a multiplexer, which merges both inputs under an unknown select. A multiplexer whose source location is an ``if`` or ``case`` statement is rewritten to take its else input under an unknown condition, as an RTL simulator does, and one from a ``?:`` expression keeps the merge. Without that rewrite, the clear handshake of each port buffer, whose request level has no reset, stays unknown after a core reset that ends before the byte side's acknowledge is known.

The spoilt input ``core_reset_missing.args`` never asserts ``core_rst_n``. The check must then report unknown control outputs.

Scan shift
----------

The check traces the 16 chains of the stitched database from each ``scan_in`` pin through the ``SI`` pins, buffers and inverters to its ``scan_out`` pin (``scripts/scan_chain_trace.py``), and fails unless every chain holds exactly the flops of the flow's list ``scan_chains.txt``, in its order. Each SDFH stage inverts, because the cell has only ``QN``, and so does each inverter on the path. The netlist is written from the same database with ``write_verilog``. The placement stage names each scan-enable buffer after the net that it drives, which Verilog does not allow in one module. The flow renames those instances with the suffix ``_cell`` before global routing, and the simulated copy of the netlist does the same for any that remain, so that the check also runs on a database from before that stage. Cell models come from the functions of the kit's Liberty views (Yosys ``read_liberty``), which leave out the clock gates, so each clock gate master gets a behavioural model: a latch that is open while the clock is low, then an AND with the clock.

The testbench ``scripts/scan_shift_tb.sv`` holds ``test_mode`` and ``scan_en`` at 1 and drives all six clock ports from one 100 MHz test clock. It shifts a different 96-bit pseudo-random pattern into each chain and compares every ``scan_out`` with its pattern, inverted where the chain inverts, from the chain's length onwards. The check fails on any wrong or unknown bit. A run takes about two minutes.

The spoilt input ``se_tied_low.tcl`` ties the scan enable of the 100th flop of chain 12 low. The check must fail chain 12 and no other.

Timing sessions
---------------

The clock and lane checks run one OpenROAD session for each corner, slow with the kit's SS views and fast with its FF views, each with every threshold voltage of the kit and the typical views of the SRAMs (``scripts/timing_corner.tcl``). A session reads the database and ``constraints/csi_capture.func.sdc`` with the clocks propagated. It then reads the parasitics that the sign-off command extracted for the corner, ``parasitics/SS.spef`` or ``parasitics/FF.spef`` in its output folder. ``CHECK_PARASITICS`` chooses between the extraction and the flow's estimate from placement:

==================  =========================================================  ===============================================
Value               Parasitics                                                 Used by
==================  =========================================================  ===============================================
``extracted``       the extraction, and the check fails where it is missing    lane skew by default, both checks in make targets
``any``             the extraction, or the estimate where it is missing        clock trees by default
``estimate``        the estimate                                               spoilt inputs, databases before routing
==================  =========================================================  ===============================================

Each session prints which it used, and the lane report repeats it. Arrivals are those of the rising clock edge from the clock pin, with the SDC's derates, in ps.

Every lane pin drives one lane buffer, the flow's ``LANE_BUFFER_CELL`` (``BUFx2_ASAP7_75t_L``, read from ``flow/config.mk``), and that buffer drives the ``D`` pin of the lane's capture flop. The checks find each capture flop through its buffer and fail if a lane pin drives anything else, or the buffer more than that one pin.

Clock trees
-----------

===========================================================  ======
Figure, at each corner                                       Limit
===========================================================  ======
``clk_core`` skew over every sink, SRAM clock pins included  80 ps
``clk_core`` insertion delay                                 350 ps
``rx_byteclkN`` insertion to its 36 capture flops            180 ps
``rx_byteclkN`` insertion to the rest of its domain          350 ps
===========================================================  ======

The sinks are the clock pins of all registers and every SRAM pin that a clock reaches, the read and write clocks of the port buffers included. Clock gates are not sinks. Skew is the larger spread of the late and of the early arrivals over the sinks, and insertion delay is the latest arrival. The check fails on a figure over its limit at either corner.

The spoilt input ``delayed_sinks.tcl`` puts twelve buffers in front of the clock pin of one ``clk_core`` flop and of the capture flop of ``rx2_valid[0]``. The check must fail the ``clk_core`` skew and the capture insertion of ``rx_byteclk2`` at the slow corner.

Lane skew
---------

For each capture flop (``data_q`` and ``valid_q`` of ``lane_capture``, 9 a lane, 16 lanes) the check takes the clock arrival at the flop's clock pin minus the data arrival at its ``D`` pin. The data counts from the lane pin with the SDC's input delay, through the lane buffer. The check does so in the late analysis (latest clock, latest data) and in the early one. The spread is the maximum less the minimum of these values, the larger of the two analyses.

===========================  ======
Spread, at SS and at FF      Limit
===========================  ======
the 9 flops of a lane        40 ps
the 36 flops of a port       80 ps
===========================  ======

The table of all sixteen lanes and four ports at both corners is written to ``build/own_checks/lane_skew/lane_skew.rpt``, which goes with the hand-off. The check fails on a spread over its limit, a missing figure or missing extracted parasitics.

The spoilt input ``delayed_flop.tcl`` puts eight buffers in front of the clock pin of the capture flop of ``rx1_data[13]``. The check must fail lane 1 of port 1 and port 1 as a whole at SS, and the same lane at FF.

SLVT share
----------

The share of standard cells of the final database whose master ends in ``_SL``, at most 25%. Fill and decap cells (LEF class ``CORE SPACER``), tap cells (``CORE WELLTAP``) and macros are left out, as the sign-off command leaves them out of its cell count. The spoilt input ``all_slvt.tcl`` swaps every cell that has an SLVT twin to it.

Hold at the ports
-----------------

Every path from an input port (clock ports aside) to its first register must have at least ``PORT_HOLD_MARGIN`` (10 ps, read from ``flow/config.mk``) of hold slack, in both modes at SS, TT and FF; doc/timing.rst (hold at the ports) gives the margin's reason. The parent session starts one session for each mode and corner. Each reads the final database, the kit's views of that corner with signoff's own copies where signoff made one (it drops the clock gates' conditions on their timing arcs), the typical views of the SRAMs, signoff's extraction of that corner and then the mode's constraints, in the order in which sign-off reads them, since the port delays choose their reference register from the clock arrivals when they are read. It times every endpoint that an input port reaches and fails each below the margin. The table is written to ``build/own_checks/port_hold/port_hold.rpt``. A session that ends without its result, a mode and corner without a timed path, or a missing file fails the check.

The spoilt input ``buffers_bypassed.tcl`` takes the scan-in buffer and any hold buffers out between each ``scan_in`` pin and its chain's first flop, which is then judged with the estimate. The check must fail a scan input at FF. It also fails release 1.0's final database with that release's extraction (doc/timing.rst).

Utilization
-----------

Utilization is the area of the standard cells, taps included and fill and decap left out, plus the area of the macros, over the area of the L-shaped core polygon. ``scripts/core_utilization.py`` measures it, and the floorplan check uses the same function, so the two cannot disagree on the taps. The check measures it twice:

========  ====================  ===================================================
Figure    Database              Judged
========  ====================  ===================================================
starting  ``2_floorplan.odb``   within the specification's 54%, 53.5 to 54.5%
final     ``6_final.odb``       reported, since the specification sets no limit
========  ====================  ===================================================

The final figure fails only if the database is missing, has no L-shaped core, or holds no cells or no macros. Release 1.1 sized the outline from the area and held the starting figure to 54.0% within 0.1 point. From release 1.4 on the outline, pins and views are fixed, so the figure moves with the cell area, and the check holds the requirements' band. Two spoilt inputs fall outside it: ``flops_before_scan_swap.tcl`` puts the plain flops back in place of the scan flops (about 51.3%), and ``largest_scan_flops.tcl`` gives every scan flop drive 4 (about 57.2%). ``make own-checks-bad`` runs both with a missing final database, and ``make check-bad-utilization`` runs the floorplan check on both.

Revision
--------

PARAMS bits 23:20 read the revision, 2 in release 1.4 (doc/specification.rst, register access). The locked bench masks
those bits, so the check applies ``tests/cases/revision/revised_bench.patch`` to a copy of the bench under
``build/own_checks/revision`` and runs its ``registers`` test on the final netlist (``6_final.v``) with the behavioural
SRAM models. The patched bench prints what PARAMS read and fails unless bits 23:20 are 2. The netlist takes about 8.5
minutes to build. The spoilt input is release 1.3's RTL (commit ``9823926`` with its revision patch, which reads 1),
taken from the repository's history by ``tests/cases/revision/release_1_3_rtl.sh``, and the check must fail it with
``PARAMS reads revision 1``.

Clock-pin slew
--------------

The constraints set no ``set_max_transition -clock_path``, so the design has no clock-path slew limit of its own and no script measures one. The sign-off command judges clock-pin slew against its own limit.

Results
-------

Release 1.3 (runs/confined-eco.rst, a clean checkout at ``9823926``) ran every own check from ``make signoff-revision`` on the ECO's final database with the base's scan chains and the sign-off run's extraction, and every one passed: four-state reset, scan shift, clock trees (``clk_core`` 305.8 and 56.3 ps at SS), lane skew and the lane-skew report (6.4 ps a lane, 10.1 ps a port), port hold (+20.6 ps at SS, +19.1 ps at TT, +16.5 ps at FF), netlist workload (276.0), SLVT share (5.6%), utilization (53.99% and 57.12%) and revision timing (setup +107.3 ps, hold +118.9 ps, changed nets' slew at most 287.6 ps). ``make own-checks-revision-bad`` then ran on the same build (50 min 36 s on one thread beside the release run), and every spoilt input, ``revision_timing``'s among them, failed its check with every expected line (``every own check failed its spoilt input as expected``). The base's own checks passed in the same checkout's ``make signoff``.

Release 1.1 (runs/derivative-second-build.rst, a clean checkout of commit ``fe83bed``) ran every own check from ``make signoff``, on its final database with the sign-off run's extraction, and every one passed: four-state reset, scan shift (16 chains, 16,737 flops), clock trees (``clk_core`` skew 56.3 ps at SS and 57.8 ps at FF, insertion 305.8 and 229.3 ps), lane skew (at most 6.4 ps a lane, 10.1 ps a port), the lane-skew report, port hold (+18.9 ps at SS, +19.3 ps at TT, +16.5 ps at FF in both modes against 10 ps), netlist workload (276.0), SLVT share (5.6%) and utilization (53.99% at the start, 57.12% final). ``make own-checks-bad`` then ran on that build's final and floorplan databases (a checkout of ``fe83bed`` with the build folder of that run, ``OWN_FINAL`` and ``OWN_START`` given as the files, 24 min on one thread beside release 1.2's base route), and every spoilt input failed its check with every expected line (``every own check failed its spoilt input as expected``). With the scan-in and hold buffers taken out, ``port_hold`` failed 18 paths, worst -7.6 ps at FF from ``scan_in[9]``.

Release 1.1's first build (runs/derivative-outline.rst, commit ``7627f96``) ran every own check from ``make signoff``: all passed but ``port_hold``, which failed with 8.0 ps at FF against its 10 ps margin (21.4 ps at SS, 14.8 ps at TT); its table of every check's figures is in that record. ``make own-checks-bad OWN_CHECKS=port_hold`` on that build: with the scan-in and hold buffers of the 16 scan inputs taken out, the check failed 18 paths, worst -7.6 ps at FF from ``scan_in[9]``, and matched its expected line (``every own check failed its spoilt input as expected``).

The results below come from ``make signoff`` on the final database of the run in ``runs/fourth-closure.rst`` (``6_final.odb``, after detailed routing, the timing ECO and fill), with the floorplan database (``2_floorplan.odb``) as the start and the parasitics that the sign-off run of the same command extracted (``SS.spef`` and ``FF.spef``). The SRAM timing rests on its typical view.

================  ======  ===========================================================================================
Check             Result  Figures
================  ======  ===========================================================================================
four-state reset  PASS    0 of 22 control outputs and 0 of 24 SRAM control pins unknown over 2,000 core cycles
scan shift        PASS    16 chains of 88 to 1,380 flops (16,737 in all) returned their 96-bit patterns
clock trees       PASS    every figure within its limit at both corners (table below)
lane skew         PASS    at most 7.2 ps in a lane and 10.4 ps in a port at SS, 7.2 ps and 10.6 ps at FF
lane-skew report  PASS    the same figures, written to runs/lane-skew-report.rst
netlist workload  PASS    276.0 words per 1000 core cycles on the final netlist, no overflow
SLVT share        PASS    4,786 of 87,147 standard cells, 5.5%
utilization       PASS    starting 54.9% (cells and taps 12,097 um2, macros 12,172 um2, core 44,208 um2); final 58.1% (cells and taps 13,514 um2)
================  ======  ===========================================================================================

==================================================  ==================  ==================  ======
Clock-tree figure                                   SS                  FF                  Limit
==================================================  ==================  ==================  ======
``clk_core`` skew, 15,191 sinks with 12 SRAM pins   64.7 ps             51.8 ps             80 ps
``clk_core`` insertion                              307.7 ps            218.9 ps            350 ps
``rx_byteclkN`` insertion to the capture flops      47.6 to 52.1 ps     28.0 to 33.1 ps     180 ps
``rx_byteclkN`` insertion to the rest, 334 sinks    264.6 to 303.6 ps   157.7 to 193.8 ps   350 ps
==================================================  ==================  ==================  ======

The first pass (``runs/route-to-gds.rst``) had 129.5 ps of skew and 580.2 ps of insertion at SS; ``runs/clock-tree-rebuild.rst`` to ``runs/second-closure.rst`` record the tree's rebuild.

``make own-checks-bad`` ran on the same final database, and every spoilt input failed its check with every expected line (``every own check failed its spoilt input as expected``):

================  ===================================================================================================
Spoilt input      Failure
================  ===================================================================================================
x_after_reset     3 of 22 control outputs and 20 of 24 SRAM control pins unknown
scan_shift        chain 12 alone (``rx_byteclk1``, 369 flops), 96 of 96 bits wrong
clock_tree        ``clk_core`` skew 316.4 ps at SS and 168.9 ps at FF, insertion 565.4 ps at SS, ``rx_byteclk2`` capture insertion 353.7 ps at SS and 180.8 ps at FF
lane_skew         port 1 lane 1 spread 208.9 ps at SS and 105.7 ps at FF, port 1 the same
lane_skew_report  refused the floorplan database, which the sign-off run did not extract
netlist_workload  the workload on the netlist with two lane bits swapped did not pass (``BENCH FAIL``)
slvt_share        86,833 of 87,147 cells SLVT, 99.6%
utilization       starting 28.1% with the logic removed, and the missing final database
================  ===================================================================================================

The clock and lane cases are judged with the placement estimate, since signoff's extraction is of the unspoilt layout.
