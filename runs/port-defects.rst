Release 1.5: port defects
=========================

Release 1.4's RTL lost the burst after a one-cycle burst with a bad lane pattern, let a tile without a frame start overtake its own context's queued tiles after a CTX_CFG write, and idled the output for a read round trip at every tile. This record covers the mends, their tests and proof, and the build of the new RTL.

Causes and mends
----------------

* ``lane_merger``: a bad last partial word was part of ``error``, which also set ``dropping`` until every valid was low. A lane that never starts is counted as ended when ``age`` reaches 4, which for a one-cycle burst is the burst's fourth idle cycle, so the drop was still set when the next burst began a cycle later and held to its end. The drop is now set only by an error in a cycle with a valid byte, since a bad tail is found with every valid already low.
* ``write_scheduler``: a tile without a frame start was queued with key 0, ahead of every queued tile that had one, its own context's too. It is now keyed with ``timestamp``, the ``ts_value`` registered in the cycle it closes, and ``tile_reader`` writes ts 0 into the descriptor of a ``nofs`` tile.
* ``tile_reader``: the next tile was popped only once the last read of the current one had returned. The reader now pops it once every read has been issued. Each pop and read reserves the next output FIFO slot in order, and each return fills its own slot. The crossbar keeps a read order queue of the pair that each read went to and grants a pair's head read only when that pair heads the queue, so reads are granted in issue order, one a cycle. A read held at its bank is never overtaken and the pairs' returns never meet in the merge.

The first FIFO gave every slot two write ports, one for descriptors and one for returns. Its floorplan database read 54.80% starting utilization (12,467 um2 of cells and taps) against the band of 53.5 to 54.5%. One write bus with a hold register for a descriptor that meets a return took it to 54.14% (12,170 um2), and the build below reads 54.11% (release 1.4: 53.52%).

With that bus the ``backpressure`` and ``all_resets`` runs failed on a word out of place. A trace of the FIFO showed the return pointer stepping over a held descriptor slot of the previous lap, so the next read's data went one slot ahead (``output_fifo.sv`` assertion on the return slot). The return now goes to the first slot at or after the pointer that waits for data.

The tile ownership proof, rewritten for the new reader and FIFO, then failed its FIFO task on that RTL: with the oldest read still outstanding, the return pointer could stay on a drained descriptor slot until 14 later reservations reserved that slot again, and the next return would land there instead of on the oldest read. The RTL now moves the pointer off a descriptor slot as soon as the read behind it waits.

Tests
-----

The testbench's new entry runs ``stray_burst``, ``context_write_order`` and ``output_rate`` (doc/verification.rst). On release 1.4's RTL (``3432251``):

::

    ERROR 1563.560 ns test=stray_burst: lanes 0010: PORT_PACKETS rose by 0 for the packet after the burst
    ERROR 9833.707 ns test=context_write_order: round 0: ctx 0 tile 1 of line A (flags 01) left after line B, which followed a context write
    output rate: 1300 beats in 1408 cycles, first beat 1 cycles after out_ready
    ERROR 5883.435 ns test=output_rate: 1300 beats of 20 waiting tiles took 1408 cycles from the first to the last

On the mended RTL all three pass, with 1,300 beats in 1,300 cycles and no line dropped at 1, 4 or 8 bytes, and signoff's bench passed 19 of 19 items.

Build
-----

A clean clone of ``619d7c3`` (the RTL before the last FIFO mend) ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` from 00:21. It was fast-forwarded to ``030685e`` during the flow, which adds the testbench runs, documents and the revised bench patch of the revision check and changes no flow input. The proof's finding came after the flow had started, so this build's netlist has the return pointer of ``619d7c3``, and the RTL of the freeze differs from it by that one term.

=====================  ===========================================================
Stage                  Figure
=====================  ===========================================================
floorplan              starting utilization 54.11%
clock tree             hold repair stopped at its cap of 8,560 buffers (RSZ-0060)
global route           0 overflow; setup +0.1 ps at SS, hold +8.1 ps at FF (estimate)
detailed route         0 violations after 7 iterations, 80 min 29 s, peak 35.8 GB
timing ECO             own extraction: setup +5.2 ps at SS; hold -10.2 ps at FF on 4 endpoints in
                       ``func`` (before the ECO -18.3 ps on 35); port hold +13.8 ps at FF (scan
                       inputs' first flops among them)
leakage recovery       23,761 swaps in 984 s; standard-cell leakage at TT 0.1617 to 0.0947 mW
=====================  ===========================================================

The timing ECO, which only swaps threshold voltages, left four ``func`` endpoints under 0 ps of hold at FF in its own extraction. Release 1.4's build had none there. Sign-off's extraction agreed. The whole run's ``slack`` check failed 2 of its 36 items, hold at FF in ``func`` and in ``shift``, on the same four endpoints, the worst at -10.2 ps:

::

    u_crossbar.gen_pair[3].u_pair.hold_data[248]/CLK   0.1607
    .../QN (SDFHx1_ASAP7_75t_R)                         0.1981
    hold15244/Y (BUFx2_ASAP7_75t_R)                     0.2146
    u_crossbar.gen_pair[2].u_pair.hold_data[248]/SI     0.2147  data arrival
    u_crossbar.gen_pair[2].u_pair.hold_data[248]/CLK    0.2169  + library hold 0.0066 = 0.2249 required
                                                                slack -0.0102

Each is a shift path between neighbouring flops of two bank pairs whose clocks arrive 56 ps apart. The global-route stage's repair left +8.1 ps of hold at FF in its estimate, the route took it below 0, and the timing ECO, which swaps threshold voltages only, could not restore it. The row stands in signoff/pending. The cause to work on is the chain's order across the pairs' branches, or a buffer added by an ECO on the routed database; neither was tried in this session.

When this record was last written (04:14), the whole run had also passed lock, rebuilt, size, placement, structure, design, grid, equiv, lvs, parasitics, electrical, corners, crossings, macros, coverage and bench (19 of 19). Its power, drop, DRC, routing, clocks, gate simulation and mutant checks, the own checks and the record of runs/signoff.csv had not ended, so ``make signoff`` is not known to have finished, and ``signoff run --release`` and ``make own-checks-bad`` were not run on this build.

Output rate behind short tiles
------------------------------

The FIFO of ``619d7c3`` wrote a descriptor that met a read return in the next cycle without one, and the reader popped nothing while it waited. A short tile popped right after a full tile's last read therefore waited for all of the full tile's returns, and the output ran dry before the next full tile's first return. The new bench entry ``short_tiles`` measured it on ``e127fef``: 804 beats of 12 full and 12 one-word tiles took 853 cycles (49 idle, in 10 gaps of up to 5 cycles), and a 24-tile backlog drained with one-word lines joining it had 68 idle cycles.

Three mends were tried on the floorplan database and the bench:

=====================================================  ===========  ==========================================
FIFO                                                   Starting     Bench
                                                       utilization
=====================================================  ===========  ==========================================
descriptor queue of 4, the output reads descriptors    54.54%       not run (out of the 53.5 to 54.5% band)
from the queue only, the returns alone fill the slots
the same with 3 entries                                54.38%       ``backpressure`` failed: with the output
                                                                    held, the FIFO kept only 4 one-word tiles,
                                                                    and its fills found 20 free tiles for 22
                                                                    probes; 18 of 19 items
queue of 3 whose head is written into its slot in a    54.28%       19 of 19 items, then ``short_tiles``
cycle without a return, and goes straight to the                    passing: 804 beats in 804 cycles; backlog
output register when the output reaches it first                    of 1,596 beats in 1,596 cycles with 18
(the freeze, ``ce10a03``)                                           one-word tiles joined
=====================================================  ===========  ==========================================

A probe in a copy of the bench counted the cycles in which the reader had a tile, credit and a full descriptor queue: one in all of ``short_tiles``. The same probe with 4 entries counted none, and that run passed as well. The tile ownership proof's FIFO task now holds the queue's entries as reserved descriptor slots in order from the head, and all 51 tasks pass.

Hold on shift hops between clock branches
-----------------------------------------

The path of the build above that missed hold at FF, read in sign-off's report: the launching flop's clock came through ``clock_square_lower_1`` and reached it at 160.7 ps, the capturing flop's through ``clock_square_corner_2`` at 216.9 ps, and the data path was the flop's ``QN`` and one hold buffer. On that build's global-route database, timed with the stage's own estimate, the same hop read +10.3 ps of hold at FF with 26.5 ps of skew, and ``clock_square_corner_2`` added 36.9 ps where sign-off's extraction gave it 59.4 ps. Global route's repair, with its 10 ps margin, had left the hop at that +10.3 ps, so the route's extra skew took it below 0.

Two changes were weighed on that database. A hold margin of 25 ps for every path after global routing would have put 14,055 endpoints under it (11,252 of them scan inputs), against 6 at 10 ps, so it was not taken. Raising the hold uncertainty only at the capturing clock pins of the 168 hops whose two flops hang from different square buffers, from 10 to 30 ps, put 148 endpoints under the repair's 10 ps; the margin is taken off again before the stage writes its SDC, which that session showed holding the constraints' uncertainties only. That is commit ``9293226`` (doc/timing.rst, hold on shift hops between clock branches).

Build of the freeze
-------------------

A clean clone of ``ce10a03`` (the freeze, with the flow of ``9293226``) ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` as one command from 16:34 UTC on 2026-12-30, ``build/`` linked to an empty cache folder. CI ran beside it at a lower priority until 17:35.

=====================  ===========================================================
Stage                  Figure
=====================  ===========================================================
floorplan              starting utilization 54.28%
clock tree             hold repair within its 15 ps margin with 7,801 buffers (no cap reached)
global route           175 of 17,352 shift hops across square branches took the 30 ps hold
                       uncertainty; repair 224 hold endpoints, 265 buffers; 0 overflow; setup
                       +0.7 ps at SS, hold +10.0 ps at FF (estimate, constraints' uncertainty)
detailed route         0 violations, 81 min 31 s, peak 36.4 GB
timing ECO             own extraction, before: setup -24.0 ps at SS (23 endpoints), hold -5.8 ps
                       at FF in ``func`` (16 endpoints; the build of ``619d7c3``: -18.3 ps on 35);
                       after: setup +5.4 ps at SS, hold +3.4 ps at FF, port hold +17.3 ps at FF
leakage recovery       23,809 swaps in 956 s; standard-cell leakage at TT 0.1729 to 0.1053 mW
=====================  ===========================================================

The whole sign-off run of that build ended ``SIGNOFF FAIL csi_capture (not signed off): 26 passed; failed: slack, clocks, goals; not applicable: frozen, antenna, levels, faults, record``. Every timing item of ``slack`` passed: setup +5.4 ps at SS (``u_crossbar.gen_pair[1].u_pair.hold_valid[3]`` to ``wd_in[2]`` of bank 2), hold +3.4 ps at FF in both modes (``gen_pair[3]``'s ``return_data[97]`` to ``read_return_data[97]``), and the check failed only on the pending row of the earlier build, which it found with nothing failing under it. ``clocks`` failed clock-pin slew at TT in both modes: 68.98 ps against 60 ps at ``u_output.u_fifo.out_data[16]``, 22 of 17,374 pins over. ``goals`` failed power: 47.326 mW at TT on the workload against at most 47.0. Bench 20 of 20, coverage, mutants, gate simulation, equivalence, LVS, DRC on its windows, drop (2.04% on VDD) and the electrical checks passed (worst slew 0.3176 ns at SS).

Closure build: clock leaves and power
-------------------------------------

The build of the freeze above missed clock-pin slew and power. Its clock-tree database was rebuilt on this machine by a clean ``make signoff`` of ``2b1b86b`` (the same flow inputs as ``ce10a03``), which was stopped early in detailed routing, since its databases up to global routing were the same as the earlier build's in every figure the stages print (7,801 hold buffers at the tree, 175 shift hops across branches, setup +0.7 ps at SS and hold +10.0 ps at FF at global route).

* On that clock-tree database the output register's gate (``_126065_``) drove 32 of the 128 ``out_data`` registers over 10.9 by 24.0 um at the right edge, an estimated leaf load of 32.8 fF (half a fF a register and 0.17 fF a um of estimated wire), the largest of any leaf. The next four were clones of the crossbar's read-return gate at 27.7 to 29.9 fF, and those registers were the latest ``clk_core`` sinks in the stage's estimate (294.5 ps at SS). 14 gates were above 24 fF. A gate's registers are now split further above ``CLOCK_LEAF_GATE_LOAD`` = 24 fF.
* The port unpackers' 512 word registers load a byte at a time and ran on a free clock, which runs/power-recovery.rst priced at 0.8 mW on release 1.3 (measure 3, cut then for area). With the new reader's queue the floorplan had room: gated from 8 registers they give 64 more gates and a starting utilization of 54.45%, inside the 53.5 to 54.5% band. Synthesis also gave 675 more cells (76,923 against 76,248), mostly ``AND2`` and ``AND3``; the cause was not looked into.
* With that netlist the lower square's lower-left quadrant holds no ``clk_core`` leaf, and the tree script stopped on it; such a quadrant now gets no buffer.

Both went in as ``f40ba62``. A clean clone of ``f40ba62`` ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` as one command from 04:30 UTC on 2026-12-31, ``build/`` linked to an empty cache folder, with CI beside it at a lower priority until 05:25.

=====================  ===========================================================
Stage                  Figure
=====================  ===========================================================
synthesis              345 clock gates, 15,055 registers and macros behind them
                       (``ce10a03``'s build: 281 and 14,543)
floorplan              starting utilization 54.45%
clock tree             1,638 register clock gates (1,323 clones), 27 quadrant buffers,
                       167 taps; hold repair stopped at its cap of 8,698 buffers
                       (RSZ-0060) with -24.5 ps at FF left in the stage's estimate,
                       worst on ``ts_value`` to ``u_scheduler.timestamp``
global route           0 overflow; repair 680 hold endpoints, 1,162 buffers; 170 of
                       17,352 shift hops took the 30 ps hold uncertainty; setup
                       +0.3 ps at SS, hold +10.0 ps at FF (estimate)
detailed route         0 violations, 36 min 54 s, peak 35.8 GB
timing ECO             own extraction, before: setup -46.0 ps at SS (61 endpoints),
                       hold -1.4 ps at FF (1); after: setup +5.2 ps at SS, hold
                       +5.1 ps at FF, port hold +8.8 ps at FF
leakage recovery       13,445 swaps in 535 s; standard-cell leakage at TT 0.1778 to
                       0.1285 mW; a batch of 10,790 swaps was taken back because the
                       path to ``u_scheduler.timestamp[33]`` fell to 8.7 ps, under its
                       floor
=====================  ===========================================================

On the extraction of the make's first, partial sign-off run (copied aside before the whole run emptied the folder), the own ``clock_tree`` check passed: ``clk_core`` insertion 310.1 ps and skew 63.3 ps at SS, 230.9 and 62.1 ps at FF (the build of ``ce10a03``: 364.3 and 81.5 ps at SS). ``signoff run --only clocks,slack`` with its own output folder passed ``slack`` 36 of 36 (setup +5.6 ps, hold +5.1 ps) and every item of ``clocks`` but the pending row of the earlier build, under which nothing failed any more. The own ``port_hold`` check failed by 0.8 ps: ``ts_value[33]``, ``[25]`` and ``[51]`` to ``u_scheduler.timestamp`` read 9.2, 9.8 and 9.8 ps of hold at FF against the project's 10 ps, in both modes. Those registers are among the latest ``clk_core`` sinks after the tree, and the timing ECO, which only swaps threshold voltages, left them under the margin. No buffer ECO on the routed database was tried in this session.

The whole sign-off run of that ``make signoff`` ended ``SIGNOFF FAIL csi_capture (not signed off): 27 passed; failed: clocks, goals; not applicable: frozen, antenna, levels, faults, record``. ``clocks`` and ``goals`` each failed only on the earlier build's pending row, under which nothing failed any more: clock-pin slew at TT read 53.356 ps at ``u_output.u_fifo.slot[16]`` (0 of 17,374 pins over 60 ps) and power 46.876 mW at TT on the workload against 47.0 mW (standard cells and the SRAMs' Liberty 23.676 mW, summed from ``power/instances.tsv``, and the SRAMs' fixed 23.2 mW). Setup +5.6 ps at SS, hold +5.1 ps at FF, bench 20 of 20, coverage, mutants, gate simulation, equivalence, LVS, DRC on its windows and drop (1.77% on VDD) passed. The own checks: ``port_hold`` failed as read above (9.2 ps at FF), and ``phy_pins``, ``x_after_reset``, ``scan_shift``, ``clock_tree``, ``lane_skew``, ``lane_skew_report``, ``netlist_workload`` (276.0), ``revision`` (revision 3), ``slvt_share`` (3.0%) and ``utilization`` (54.45% at the start, 57.57% at the end) passed. The make ended ``make signoff failed: signoff port_hold``.

signoff/pending was emptied (``cc86d50``), the clean checkout fast-forwarded to it, and ``signoff run --release --out build/signoff/release -j 10`` on the same build from 07:25 UTC ended ``SIGNOFF PASS csi_capture: 30 passed; not applicable: frozen, antenna, levels, faults`` with ``record`` 17 of 17.

``make own-checks-bad`` on that build, beside the release run: every spoilt input made its check fail, and every expected line was found but the revision check's, which still named release 1.4's revision 2 while the check read ``PARAMS reads revision 1 on the RTL of .../release_1_3/design.json, expected 3``. The expected line now names revision 3 (``c018f6c``), and ``make own-checks-bad OWN_CHECKS=revision`` on the same build then ended ``every own check failed its spoilt input as expected``.
