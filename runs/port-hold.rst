Port hold
=========

Release 1.5's build missed the project's 10 ps hold margin at the ports: the own check ``port_hold`` read 9.2 ps at FF from ``ts_value[33]`` to ``u_scheduler.timestamp[33]`` (``ts_value[25]`` and ``[51]`` 9.8 ps), in both modes, and ``make signoff`` ended ``make signoff failed: signoff port_hold``. This record covers the flow change and the build that closes it.

Cause and fix
-------------

The clock-tree and global-route stages repair hold with the minimum input delays read earlier, so that port paths keep more slack than register paths. With the delays read 10 ps earlier, the global-route stage ended at +10.0 ps of hold at FF in its estimate, so every port path had at least 20 ps there. The timing ECO's own extraction of the routed database found ``ts_value[33]`` at +8.8 ps after its swaps, and sign-off 9.2 ps. The timestamp registers are among the latest ``clk_core`` sinks, and the route took more from these paths than the 10 ps that the repairs kept over the margin. The ECO only swaps threshold voltages and could not make up the rest.

The repairs now read the minimum input delays of the ports other than the scan inputs ``PORT_HOLD_MARGIN`` + ``PORT_HOLD_ROUTE_GUARD`` = 20 ps earlier (``flow/config.mk``, ``flow/scripts/port_hold_margin.tcl``). The scan inputs keep 25 ps. The own check and sign-off still read the constraints themselves, and the check's margin stays 10 ps.

The build
---------

A clean clone of ``af5b1ea`` ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` as one command from 21:48 UTC on 2026-12-31, ``build/`` linked to an empty cache folder. It was fast-forwarded to ``0028a38`` during detailed routing; that commit adds a phase to the bench's ``overflow`` run and documents, and changes no flow input. Synthesis gave 76,923 cells, as release 1.5's build did.

=====================  ==========================================  ==========================================
Stage                  This build                                  Release 1.5's build
=====================  ==========================================  ==========================================
clock tree             hold repair stopped at its cap of 8,698     the same cap, -24.5 ps
                       buffers (RSZ-0060), -34.5 ps at FF left in
                       the stage's estimate with the port delays
                       20 ps earlier
global route           0 overflow; 680 hold endpoints, 1,231       0 overflow; 680 endpoints, 1,162
                       buffers; setup +0.3 ps at SS, hold          buffers; +0.3 ps, +10.0 ps
                       +10.0 ps at FF (estimate)
detailed route         7 iterations, 0 violations, 1 h 26 min      0 violations, 36 min 54 s, 35.8 GB
                       31 s at 14 threads, peak 35.4 GB
timing ECO, before     setup -41.5 ps at SS (61 endpoints), hold   setup -46.0 ps (61), hold -1.4 ps (1)
                       -1.6 ps at FF (1), port hold +11.7 ps at
                       FF
timing ECO and         setup +5.3 ps at SS, hold +5.5 ps at FF,    setup +5.2 ps, hold +5.1 ps, port
leakage recovery,      port hold +19.4 ps at FF                    hold +8.8 ps at FF
after
leakage recovery       24,730 swaps in 983 s; standard-cell        13,445 swaps; 0.1778 to 0.1285 mW, a
                       leakage at TT 0.1779 to 0.1048 mW           batch of 10,790 taken back at
                                                                   ``u_scheduler.timestamp[33]``
=====================  ==========================================  ==========================================

Detailed routing took more than twice as long as in release 1.5's build with the same number of iterations. The machine was another one, with 15 cores of a 2.0 GHz Xeon, and a testbench build shared it for the first 40 minutes.

Sign-off
--------

The make's partial run, ``make views`` and the whole run followed. ``rebuilt`` passed 7 of 7 with the views from this build; the LEF and the SDC views equal release 1.5's, and the two timing models and the hashes of the GDS, netlist and SPEF changed. The whole run ended ``SIGNOFF PASS csi_capture: 29 passed; not applicable: frozen, antenna, levels, faults, record`` after about 67 minutes (01:31 to 02:38 UTC).

The own checks in ``make signoff`` come after the whole run and one after another. To have them sooner, the extraction of the partial run was copied aside before the whole run emptied the folder, and every own check was run on it beside the whole run, in three groups (``make own-checks OWN_CHECKS=...`` with ``SIGNOFF_OUT`` set to the copy). Its SPEF files differ from the whole run's only in the ``*DATE`` line. All passed. ``revision`` first failed there because ``tests/cases/revision/revised_bench.patch`` applied 4 lines off after the bench change, and ``scripts/patched_copy.py`` refuses an offset. The hunk was moved (``5506d7c``) and the check passed.

===================  ==============================================  ==============================================
Figure               This build                                      Release 1.5
===================  ==============================================  ==============================================
port hold (own)      +34.2 / +26.3 / +19.7 ps at SS / TT / FF,       +35.3 / +26.7 / +9.2 ps, ``ts_value[33]`` to
                     ``scan_in[5]`` to                               ``u_scheduler.timestamp[33]`` at FF
                     ``gen_port[3].u_unpacker.word[78]``/SI
setup                +5.3 ps at SS, +144.9 at TT, +207.6 at FF       +5.6, +143.8, +206.9 ps
hold                 +34.0 / +20.4 / +5.5 ps at SS / TT / FF         +33.6, +18.6, +5.1 ps
clk_core             311.2 and 63.4 ps at SS, 232.0 and 62.3 ps at   310.1 and 63.3 ps at SS
                     FF
clock-pin slew       51.3 ps at TT, ``u_output.u_fifo.slot[16]``     53.4 ps
worst slew           0.3196 ns at SS, ``_105937_/A``, limit 0.32 ns  0.3164 ns
lane skew            5.0 ps a lane, 8.5 ps a port                    5.0 and 8.5 ps
power at TT          46.740 mW, leakage 1.660 mW                     46.876 mW
drop                 1.77% on VDD, 1.72% on VSS                      1.77% and 1.73%
cells                76,923 synthesized, 88,657 at the end, 2.8%     2,626 of 88,588 SLVT (3.0%)
                     SLVT
utilization          54.45% at the start, 57.58% at the end          54.45% and 57.57%
bench, coverage      12 runs pass, 98.99% lines, 98.46% branches,    the runs without the new phase, 98.99%,
                     mutants 29 of 30 and 19 of 20                   98.46%, 29 of 30, 19 of 20
===================  ==============================================  ==============================================

The other own checks: ``x_after_reset``, ``scan_shift`` (16 chains, 17,368 flops), ``clock_tree``, ``lane_skew``, ``lane_skew_report``, ``netlist_workload`` (276.0), ``revision`` (PARAMS 00342008, revision 3), ``slvt_share`` and ``utilization`` passed; ``phy_pins`` passed in ``make views``.

The worst slew, 0.3196 ns at SS on ``_105937_/A``, is 0.4 ps under signoff's limit. Its driver was not looked at in this session.

The mutants check's two survivors are the clear handshake's ``zeroed`` term, as before, and, among the control mutants, ``reserved[read_pointer]`` stuck at 1 in the output FIFO's ``fill`` (``rtl/output_fifo.sv``). The RTL is release 1.5's, whose sign-off also caught 19 of 20 control mutants, and its records do not name that survivor. No test for it was written in this session.

The make's own pass of the checks then ran them one after another on the whole run's extraction with the same results (``port_hold`` worst +19.7 ps at FF, ``scan_in[5]``), and the make ended ``make signoff passed`` at 03:48 UTC on 2027-01-01, 6 h 0 min 43 s after it started, at a peak of 35.4 GB.

The make did not run ``signoff run --release``, ``make own-checks-bad`` or CI in a fresh clone; they ran on the same build folder afterwards (below).

Runs on this build after the make
---------------------------------

A new checkout of ``6f70797`` (2027-01-01), whose flow inputs, RTL and bench are those of the make's checkout and whose views and runs/signoff.csv are the ones that the make wrote, had ``build/`` linked to the build's folder. Three runs started there at 05:43 UTC side by side:

* ``signoff run signoff/csi_capture.toml --release --out build/signoff/release -j 8`` ended ``SIGNOFF PASS csi_capture: 30 passed; not applicable: frozen, antenna, levels, faults`` after 6,433 s (1 h 47 min 13 s), its ``record`` check passing 17 of 17 items against runs/signoff.csv and ``rebuilt`` 7 of 7 against the committed views. Its figures equal the whole run's: setup +5.3 ps at SS, hold +5.5 ps at FF, power 46.740 mW, clock-pin slew 51.28 ps, 0 DRC violations on its windows, mutants 29 of 30 and 19 of 20 with the same two survivors.
* ``make own-checks-bad OWN_OUT=build/own_checks_bad19`` ended ``every own check failed its spoilt input as expected`` after 3,885 s. The first failure of each: ``x_after_reset`` 3 of 22 control outputs and 20 of 24 SRAM control pins unknown; ``scan_shift`` chain 12, 96 of 96 bits wrong; ``clock_tree`` ``clk_core`` skew 312.6 ps at SS; ``lane_skew`` port 1 lane 1 spread 209.1 ps at SS; ``lane_skew_report`` refused the floorplan database; ``port_hold`` -27.0 ps at SS from ``scan_in[9]``; ``netlist_workload`` BENCH FAIL with two lane bits swapped; ``revision`` reads 1 on release 1.3's RTL; ``slvt_share`` 99.6%; ``utilization`` a start of 51.63% and one of 57.83%, outside 53.5 to 54.5%, and the missing final database.
* ``make build/formal/tile_ownership.status`` in the main checkout passed all 51 tasks in 599 s at 8 jobs. Its 15 slot tasks prove ``reserved[s] || !filled[s]`` for each output FIFO slot, so the ``reserved[read_pointer]`` term of ``fill`` is redundant in every state that the output path reaches under the proof's assumptions, and the control mutant that stuck it at 1 changes no output (doc/verification.rst).

Four more DRC draws ran on the build in the checkout of ``922ecab``: ``signoff run signoff/csi_capture.toml --only lock,drc --seed 1 --out build/signoff/drc_seed1 -j 6`` and the same with ``--seed 2`` from 08:08 UTC, beside the analysis below, and ``--seed 3`` and ``--seed 4`` at ``-j 4`` from 08:40. Each ended with ``drc`` passing, 3 of 3 items, in 1,464, 1,522, 2,161 and 2,270 s (72,769 to 76,094 markers in the 17 or 18 rules that stock blocks break too, not judged). ``scripts/drc_window_centres.py`` names each drawn window by the column and row of the die's 26 x 24 windows that hold the centre of its V1, V2, V3 or M3 shapes: the whole run's draw and the four seeds cover 260 distinct windows of the 624 (236 with seeds 1 and 2 alone), since the draws repeat many windows; 12 drawn windows with none of those shapes were not placed. The release run's draw repeats the whole run's.

CI (``bash .ci/run``) in a fresh clone of ``8b997c0``, ``build/`` linked to an empty folder and only ``PATH`` and an empty ``HOME`` set, started at 06:45 UTC beside the first two runs: 9 passed, 0 failed in 4,300 s (placement 1,405 s).

The 675 synthesized cells that the gating of the unpackers' words added (runs/port-defects.rst) were read against ``make synth`` of ``88d8b42`` with ``CLOCK_GATE_SMALL_GROUPS`` left at the crossbar queues alone, in a work folder of its own (302 s), which gave 76,248 cells, the number before the gating, against this build's 76,923. ``scripts/cone_cells.py`` counts in each netlist the cells that lie before a register's D pin, a clock gate's enable or a macro's inputs, up to the nearest registers, and groups the registers by their unit (cones overlap, so the groups do not add up to the totals): the four unpackers' cones are 103 to 153 cells smaller gated, and those of the 512 word registers alone 1,582 against 2,065 (318 more ``AND2``, 312 fewer ``OAI22``, 138 fewer ``OA21``), since a gated word register needs no path that holds its value; the four decoders' cones are 75 to 178 cells larger (+472), the output path's 497 larger and the crossbar's 24 larger, though the gating changes none of their logic. So the rise is the 64 clock gates and a different mapping of unchanged logic, larger than the logic that the gating removed.

The worst slew's net, read from the final database: ``_003212_`` has no buffer; the QN of ``gen_port[1].u_decoder.entry[20]`` (``SDFHx1``) drives the SI of the next flop of its chain, beside it, and ``_105937_`` (``NOR2x1``), whose origin lies 70.7 um to the right of the flop's and 2.4 um above it. No repair of the net was tried.

