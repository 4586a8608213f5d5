Own checks
==========

The sign-off command does not measure every target of ``csi_capture``. Short scripts under ``scripts/`` measure the rest, and ``make signoff`` runs them after the command. Each prints one ``PASS`` or ``FAIL`` line with its figure and exits non-zero on a miss. A missing input, tool, report or parse fails the check, never passes it. Each check also has a spoilt input under ``tests/cases/<check>/``, on which it must fail.

================  =======================================================  ==================
Check             Command, from the repository's root                      Spoilt input
================  =======================================================  ==================
four-state reset  ``python3 scripts/check_x_after_reset.py``               ``x_after_reset/``
scan shift        ``python3 scripts/scan_shift_sim.py``                    ``scan_shift/``
clock trees       ``openroad -no_init -exit scripts/check_clocks.tcl``     ``clock_tree/``
lane skew         ``openroad -no_init -exit scripts/check_lane_skew.tcl``  ``lane_skew/``
SLVT share        ``openroad -python -exit scripts/check_slvt.py``         ``slvt_share/``
utilization       ``openroad -python -exit scripts/check_utilization.py``  ``utilization/``
================  =======================================================  ==================

The database checks read the flow's final database ``build/flow/results/asap7/csi_capture/base/6_final.odb``, and the utilization check its floorplan database ``2_floorplan.odb`` in the same folder, unless told otherwise (``--odb`` for the Python scripts, ``CHECK_ODB`` for the Tcl scripts). Their working files and reports are under ``build/own_checks/``.

Four-state reset
----------------

The RTL of ``design.json`` runs in Icarus Verilog with four-state values, the SRAM models of ``rtl/models`` and the kit's own model of ``ICGx1_ASAP7_75t_R`` (``asap7sc7p5t_SEQ_RVT_TT_220101.v``, read in place). The testbench ``scripts/x_after_reset_tb.sv`` runs all six clocks at their periods from ``design.json``, each from its own phase, holds every input at its idle value and asserts all six resets together from time zero. Each reset is released after 4 cycles of its own clock, the specification's minimum length. From the last release on, for 2,000 core cycles, the testbench samples at every edge of every clock:

* the control outputs ``out_valid``, ``out_desc``, ``out_last``, ``hreadyout``, ``hresp``, ``irq`` and ``scan_out``,
* the control pins of every SRAM, ``ce_in`` and ``we_in`` of the banks and ``wen_in`` and ``ren_in`` of the port buffers.

The check fails on any X or Z in a sample.

Icarus 13 reads neither packed array parameters nor variable indices into multi-dimensional packed arrays, both of which the RTL uses. Yosys therefore elaborates the RTL first (``read_slang``, ``proc``, ``flatten``, no optimization) into a flat word-level netlist. Yosys writes every branch as a multiplexer, which merges both inputs under an unknown select. A multiplexer whose source location is an ``if`` or ``case`` statement is rewritten to take its else input under an unknown condition, as an RTL simulator does, and one from a ``?:`` expression keeps the merge. Without that rewrite, the clear handshake of each port buffer, whose request level has no reset, stays unknown after a core reset that ends before the byte side's acknowledge is known.

The spoilt input ``core_reset_missing.args`` never asserts ``core_rst_n``:

.. code-block:: sh

   python3 scripts/check_x_after_reset.py --case tests/cases/x_after_reset/core_reset_missing.args

Scan shift
----------

The check traces the 16 chains of the stitched database from each ``scan_in`` pin through the ``SI`` pins, buffers and inverters to its ``scan_out`` pin (``scripts/scan_chain_trace.py``), and fails unless every chain holds exactly the flops of the flow's list ``scan_chains.txt``, in its order. Each SDFH stage inverts, because the cell has only ``QN``, and so does each inverter on the path. The netlist is written from the same database with ``write_verilog``. Cell models come from the functions of the kit's Liberty views (Yosys ``read_liberty``), which leave out the clock gates, so each clock gate master gets a behavioural model: a latch that is open while the clock is low, then an AND with the clock.

The testbench ``scripts/scan_shift_tb.sv`` holds ``test_mode`` and ``scan_en`` at 1 and drives all six clock ports from one 100 MHz test clock. It shifts a different 96-bit pseudo-random pattern into each chain and compares every ``scan_out`` with its pattern, inverted where the chain inverts, from the chain's length onwards. The check fails on any wrong or unknown bit. A run takes about two minutes.

The spoilt input ``se_tied_low.tcl`` ties the scan enable of the 100th flop of chain 12 low:

.. code-block:: sh

   GOOD_ODB=build/flow/results/asap7/csi_capture/base/6_final.odb \
   GOOD_CHAINS=build/flow/results/asap7/csi_capture/base/scan_chains.txt \
   BAD_ODB=build/own_checks/bad/scan_shift.odb \
     openroad -no_init -exit tests/cases/scan_shift/se_tied_low.tcl
   python3 scripts/scan_shift_sim.py --odb build/own_checks/bad/scan_shift.odb \
     --chains build/flow/results/asap7/csi_capture/base/scan_chains.txt --out build/own_checks/bad/scan_shift

Timing sessions
---------------

The clock and lane checks run one OpenROAD session for each corner, slow with the kit's SS views and fast with its FF views, each with every threshold voltage of the kit and the typical views of the SRAMs (``scripts/timing_corner.tcl``). A session reads the database and ``constraints/csi_capture.func.sdc`` with the clocks propagated. It then reads the parasitics that sign-off extracted for the corner (``build/signoff/csi_capture/parasitics/SS.spef`` and ``FF.spef``), or ``CHECK_SPEF``. The clock check falls back to the flow's estimate from placement where no extraction exists and says so. The lane check does not, since its limit is judged on extracted parasitics, unless ``CHECK_PARASITICS=estimate`` is set. Arrivals are those of the rising clock edge from the clock pin, with the SDC's derates, in ps.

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

The sinks are the clock pins of all registers and every SRAM pin that a clock reaches, the read and write clocks of the port buffers included. Clock gates are not sinks. Skew is the larger spread of the late and of the early arrivals over the sinks, and insertion delay is the latest arrival. A capture flop is the one flop whose ``D`` a lane pin drives. The check fails on a figure over its limit at either corner.

The spoilt input ``delayed_sinks.tcl`` puts twelve buffers in front of the clock pin of one ``clk_core`` flop and of the capture flop of ``rx2_valid[0]``. It is judged with the estimate, since the extraction no longer matches it:

.. code-block:: sh

   GOOD_ODB=build/flow/results/asap7/csi_capture/base/6_final.odb BAD_ODB=build/own_checks/bad/clock_tree.odb \
     openroad -no_init -exit tests/cases/clock_tree/delayed_sinks.tcl
   CHECK_ODB=build/own_checks/bad/clock_tree.odb CHECK_PARASITICS=estimate CHECK_OUT=build/own_checks/bad/clock_tree \
     openroad -no_init -exit scripts/check_clocks.tcl

Lane skew
---------

For each capture flop (``data_q`` and ``valid_q`` of ``lane_capture``, 9 a lane, 16 lanes) the check takes the clock arrival at the flop's clock pin minus the data arrival at its ``D`` pin, where the data counts from the lane pin with the SDC's input delay. It does so in the late analysis (latest clock, latest data) and in the early one. The spread is the maximum less the minimum of these values, the larger of the two analyses.

===========================  ======
Spread, at SS and at FF      Limit
===========================  ======
the 9 flops of a lane        40 ps
the 36 flops of a port       80 ps
===========================  ======

The table of all sixteen lanes and four ports at both corners is written to ``build/own_checks/lane_skew/lane_skew.rpt``, which goes with the hand-off. The check fails on a spread over its limit, a missing figure or missing extracted parasitics.

The spoilt input ``delayed_flop.tcl`` puts eight buffers in front of the clock pin of the capture flop of ``rx1_data[13]``:

.. code-block:: sh

   GOOD_ODB=build/flow/results/asap7/csi_capture/base/6_final.odb BAD_ODB=build/own_checks/bad/lane_skew.odb \
     openroad -no_init -exit tests/cases/lane_skew/delayed_flop.tcl
   CHECK_ODB=build/own_checks/bad/lane_skew.odb CHECK_PARASITICS=estimate CHECK_OUT=build/own_checks/bad/lane_skew \
     openroad -no_init -exit scripts/check_lane_skew.tcl

SLVT share
----------

The share of standard cells of the final database whose master ends in ``_SL``, at most 25%. Fill and decap cells (LEF class ``CORE SPACER``), tap cells (``CORE WELLTAP``) and macros are left out, as the sign-off command leaves them out of its cell count. The spoilt input ``all_slvt.tcl`` swaps every cell that has an SLVT twin to it:

.. code-block:: sh

   GOOD_ODB=build/flow/results/asap7/csi_capture/base/6_final.odb BAD_ODB=build/own_checks/bad/slvt_share.odb \
     openroad -no_init -exit tests/cases/slvt_share/all_slvt.tcl
   openroad -python -exit scripts/check_slvt.py --odb build/own_checks/bad/slvt_share.odb

Utilization
-----------

The area of the standard cells, taps included and fill and decap left out, plus the area of the macros, over the area of the L-shaped core polygon. It is measured on the floorplan database ``2_floorplan.odb``, where the design starts, and must lie within 5 points of the starting target of 54%. The spoilt input ``logic_removed.tcl`` removes the logic and keeps the macros and taps:

.. code-block:: sh

   GOOD_ODB=build/flow/results/asap7/csi_capture/base/2_floorplan.odb BAD_ODB=build/own_checks/bad/utilization.odb \
     openroad -no_init -exit tests/cases/utilization/logic_removed.tcl
   openroad -python -exit scripts/check_utilization.py --odb build/own_checks/bad/utilization.odb

Clock-pin slew
--------------

The constraints set no ``set_max_transition -clock_path``, so the design has no clock-path slew limit of its own and no script measures one. The sign-off command judges clock-pin slew against its own limit.
