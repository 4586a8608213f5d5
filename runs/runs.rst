Runs
====

One row for each flow run that decided something. Timing is at the slow corner with 5% derates and setup uncertainty, before any clock tree (ideal clocks), unless the row says otherwise. Area is standard cells after the scan swap plus the 12 macros (12,172 um2), and the percentage is the utilization of the L-shaped core.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - clk_core WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - first-placement.rst, plan's outline, first queue
     - CONTEXTS 8, carry-chain queue compare
     - detailed placement
     - -68.2 ps
     - -990.1 ps
     - not judged
     - not run
     - not run
     - 11,914 + 12,172 um2 (65.8%)
   * - first-placement.rst, plan's outline, tree compare
     - queue key registered at the queue, tree compare
     - detailed placement
     - -20.2 ps
     - -46.0 ps
     - not judged
     - 161 in 143 gcells (global route estimate)
     - not run
     - 11,720 + 12,172 um2 (65.2%)
   * - outline-placement.rst, reset outline
     - as the row above
     - detailed placement
     - -15.2 ps
     - -22.0 ps
     - not judged
     - not run (placement congestion 1.16)
     - not run
     - 11,620 + 12,172 um2 (53.8%)
   * - clock-trees.rst, lane buffers and clock trees
     - as the row above
     - clock tree synthesis with repair, propagated clocks
     - +1.8 ps
     - 0
     - -76.4 ps at SS (628 endpoints), -54.1 ps at FF (1,524)
     - not run
     - not run
     - 13,622 + 12,172 um2 (58.3%)
   * - clock-rework.rst, new synthesis, reworked trees
     - frozen RTL (``ccb9663``), gates of 16 registers or more
     - clock tree synthesis with balance chains and repair, propagated clocks
     - -33.9 ps
     - -1,183.1 ps
     - -59.5 ps at SS (501 endpoints), -59.7 ps at FF (2,667)
     - not run
     - not run
     - 15,196 + 12,172 um2 (61.9%)
   * - first-route.rst, first route
     - as the row above
     - global route; detailed route stopped in its third iteration by the end of the session
     - -44.3 ps (global route)
     - -3,147.9 ps (global route)
     - -79.0 ps at SS (590 endpoints), -90.5 ps at FF (3,775), hold repair left for an ECO
     - 0 (25.2% of tracks used)
     - 37,739 after the first detailed-route iteration, 5,684 after the second
     - 15,202 + 12,172 um2 (61.9%), 108,475 cells without taps
   * - route-to-gds.rst, route to GDS
     - as the row above
     - detailed route (8 iterations), fill, final report and GDS
     - -49.1 ps (flow's extraction)
     - -1,219.6 ps (flow's extraction)
     - -71.4 ps at SS (488 endpoints), -85.6 ps at FF (3,274), no hold ECO yet
     - 0 at global route
     - 1 router marker (M2 spacing at bank 6); signoff: DRC clean on its 125 drawn windows, LVS clean
     - 15,202 + 12,172 um2 cells and macros, 108,475 cells without taps and fill
   * - clock-tree-rebuild.rst, H-tree from the L's inner corner
     - as the row above
     - clock tree synthesis with repair; global route stopped with overflow
     - +5.7 ps (flow estimate)
     - 0
     - -66.5 ps at SS (95 endpoints), -43.4 ps at FF (522), hold buffers at their cap
     - 42 (M4 29, M6 13) over bank 3, GRT-0116
     - not run
     - cells and taps 12,143 um2 at placement (55.0%), 8,596 hold buffers at clock tree synthesis
   * - clock-tree-rebuild.rst, balance points, scan chains in clock order, test controls free
     - as the row above
     - clock tree synthesis with repair
     - -79.2 ps (flow estimate; clock-gate SE pins fed by test_mode, no longer timed)
     - -18,659.3 ps
     - +12.6 ps at SS, -15.4 ps at FF (3 endpoints), 8,601 hold buffers (cap)
     - not run
     - not run
     - leaf outputs 257.3 to 328.1 ps late arrival at SS
   * - first-closure.rst, rebuilt tree to GDS
     - as the row above
     - clock tree synthesis, global route with hold repair, detailed route (7 iterations), voltage-swap ECO, final report and GDS
     - +5.4 ps after the ECO (flow's extraction; -6.3 ps before it)
     - 0
     - -9.8 ps at FF on 4 stream outputs (flow's extraction, both modes, SS, TT and FF); 10,410 hold buffers
     - 0 after M4 to M7 kept 10% (64 with the platform's 25%)
     - 0 router markers; 28,699 violations after the first iteration, 85 min to route
     - 13,575 + 12,172 um2 cells with taps and macros (58.2%), 88,116 cells without taps and fill
   * - first-closure.rst, repaired ECO, signoff --only
     - as the row above
     - final database, signoff run of the physical and timing checks, own checks
     - +5.4 ps (signoff's extraction, every corner)
     - 0
     - -9.8 ps at FF (4 of 35,613 endpoints); met at SS and TT
     - 0
     - routing check: no marker; LVS clean; DRC 2 V1.S.2 markers on 125 of 624 windows
     - 13,336 um2 of cells by signoff's count, 12,172 um2 of macros
   * - second-closure.rst, parallel quadrant buffers to GDS, whole signoff
     - as the row above
     - clock tree synthesis, global route with slew margin and hold repair, detailed route (7 iterations), voltage-swap ECO, final report and GDS, ``make signoff --record``
     - +6.8 ps (signoff's extraction, SS; every corner met)
     - 0
     - -0.6 ps at FF on 1 of 35,613 endpoints (an SRAM input); met at SS and TT; 6,601 hold buffers
     - 0
     - 0 router markers; 28,473 violations after the first iteration, 71 min to route; DRC clean on 125 of 624 windows; LVS clean
     - 13,504 + 12,172 um2 cells with taps and macros (58.1%), 87,111 cells without taps and fill
   * - third-closure.rst, scan-input buffers, far-register clock buffers, 35 um leaves, launching-flop ECO; whole signoff
     - as the row above
     - placement, clock tree synthesis and global route of the ``next-run`` trial, detailed route (7 iterations), voltage-swap ECO, final report and GDS, ``make signoff --record``
     - +6.2 ps (signoff's extraction, SS; every corner met)
     - 0
     - met at SS, TT and FF in both modes, +4.6 ps at FF; 6,805 hold buffers
     - 0
     - 0 router markers; 28,308 violations after the first iteration, 65 min to route; DRC 1 V1.S.2 marker on 125 of 624 windows; LVS clean
     - 13,514 + 12,172 um2 cells with taps and macros (58.1%), 87,147 cells without taps and fill
   * - fourth-closure.rst, V1 obstructions in the route stage; whole signoff
     - as the row above
     - detailed route of the third closure run's global route (7 iterations), voltage-swap ECO, final report and GDS, ``make signoff --record``: SIGNOFF PASS
     - +5.7 ps (signoff's extraction, SS; every corner met)
     - 0
     - met at SS, TT and FF in both modes, +2.0 ps at FF
     - 0
     - 0 router markers; 27,961 violations after the first iteration, 75 min to route; 0 V1 pairs under 23 nm on the whole die; DRC clean on 125 of 624 windows; LVS clean
     - 13,514 + 12,172 um2 cells with taps and macros (58.1%), 87,147 cells without taps and fill
   * - release.rst, release 1.0, ``make signoff`` from a clean checkout of ``3537699``
     - as the row above
     - every stage from synthesis (each database equal to the fourth closure run's), voltage-swap ECO, final report and GDS, views, ``make signoff --record``: SIGNOFF PASS csi_capture: 29 passed; not applicable: frozen, antenna, levels, faults, record
     - +5.7 ps (signoff's extraction, SS; every corner met)
     - 0
     - met at SS, TT and FF in both modes, +2.0 ps at FF
     - 0
     - 0 router markers after 7 iterations, 74 min to route; 0 V1 pairs under 23 nm on the whole die; DRC clean on 125 of 624 windows; LVS clean
     - 13,514 + 12,172 um2 cells with taps and macros (58.1%), 87,147 cells without taps and fill
   * - derivative-outline.rst, release 1.1's first build, ``make signoff`` from a clean checkout of ``7627f96``; outline 255.96 x 239.76 um
     - as the row above
     - every stage from synthesis (synthesis equal to release 1.0's), voltage-swap ECO with the port pass, final report and GDS, views, ``make signoff --record``: SIGNOFF FAIL csi_capture: 28 passed; failed: electrical (2 SE pins at 0.3206 and 0.3204 ns against 0.32 at FF)
     - +5.6 ps (signoff's extraction, SS; every corner met)
     - 0
     - met at SS, TT and FF in both modes, +4.9 ps at FF; from input ports +8.0 ps at FF against the project's 10 ps
     - 0
     - 0 router markers after 7 iterations, 66 min to route; 0 V1 pairs under 23 nm on the whole die; DRC clean on 125 of 624 windows; LVS clean
     - 13,514 + 12,172 um2 cells with taps and macros (57.1%), 87,104 cells without taps and fill
   * - derivative-outline.rst, fanout limit of 64 in the repair after global routing (not kept)
     - as the row above
     - global route only, from the first build's clock-tree database; not routed
     - +1.0 ps (flow's estimate after global routing)
     - 0
     - +10.0 ps at the fast corner (flow's estimate)
     - 0
     - not run; worst clock-gate SE slew 333 ps at FF in a global-routing estimate (first build: 259.5 ps)
     - 116 repair buffers in 83 nets
   * - derivative-outline.rst, ``test_mode`` tree after the clock-gate clones (commit ``563b2e9``)
     - as the row above
     - placement, clock trees and global route in the working build; ``3_place.odb`` MD5-identical to the first build's
     - +1.1 ps (flow's estimate after global routing)
     - 0
     - +10.0 ps at the fast corner (flow's estimate)
     - 0
     - not routed in the working build; worst clock-gate SE slew 116.3 ps at FF and 185.2 ps at SS in a global-routing estimate (first build: 259.5 and 255.4 ps)
     - 59 repair buffers in 37 nets after global routing (first build: 68 in 46)
   * - derivative-second-build.rst, release 1.1's second build, ``make signoff`` from a clean checkout of ``fe83bed``
     - as the row above
     - every stage from synthesis (databases to placement equal to the first build's, to global route to the working build's), voltage-swap ECO with the port pass, final report and GDS, views, ``make signoff --record``: SIGNOFF PASS csi_capture: 29 passed; not applicable: frozen, antenna, levels, faults, record
     - +5.1 ps (signoff's extraction, SS; every corner met)
     - 0
     - met at SS, TT and FF in both modes, +5.0 ps at FF; from input ports +16.5 ps at FF against the project's 10 ps
     - 0
     - 0 router markers after 7 iterations, 71 min to route; 0 V1 pairs under 23 nm on the whole die; DRC clean on 125 of 624 windows; LVS clean
     - 13,510 + 12,172 um2 cells with taps and macros (57.1%), 87,131 cells without taps and fill
   * - revision-eco.rst, release 1.2, the revision field in metal only (``make signoff`` of a clean checkout at ``31c6323``)
     - release 1.1's RTL for the base; the patched copy (``eco/revision_rtl.patch``) for the ECO's ``files.synth``
     - base rebuilt byte for byte release 1.1's and signed off (SIGNOFF PASS csi_capture: 30 passed); ECO stage on a copy of its final database, final report and GDS; SIGNOFF PASS csi_capture-rev1: 30 passed; every own check passed; ``signoff run --release`` on the ECO: SIGNOFF PASS csi_capture-rev1: 31 passed
     - +5.1 ps (signoff's extraction, SS; every corner met)
     - 0
     - met at SS, TT and FF in both modes, +4.7 ps at FF (release 1.1: +5.0 ps)
     - not reported (the incremental global route printed no overflow line)
     - 0 router markers after 7 iterations, 32 min to route; 145 nets rerouted; 0 V1 pairs under 23 nm; DRC clean on 125 of 624 windows; LVS clean
     - 0 cells added, removed, moved or resized; 87,131 cells, as release 1.1
   * - confined-eco.rst, release 1.3, the revision field in metal only on its own nets (clean checkout; ``make revision`` at ``9823926``, ``make signoff-revision``; base half of ``make signoff`` at ``eaa9e62``)
     - release 1.1's RTL for the base; the patched copy for the ECO's ``files.synth``
     - ECO stage on a copy of release 1.1's final database: 8 nets routed on M2 to M4 in a scratch session with every other net held and spliced back, final report and GDS; SIGNOFF PASS csi_capture: 30 passed (base); SIGNOFF PASS csi_capture-rev1: 30 passed; every own check passed; ``signoff run --release`` on the ECO: SIGNOFF PASS csi_capture-rev1: 31 passed
     - +5.1 ps (signoff's extraction, SS; every corner met)
     - 0
     - met at SS, TT and FF in both modes, +5.0 ps at FF as in release 1.1; new paths +118.9 ps at FF; changed nets' slew at most 287.6 ps
     - not reported (the scratch session's global route of 6 nets had no overflow)
     - scratch router 0 markers in attempt 2; router's check 0 markers on changed nets after 3 rounds; 8 nets rerouted, V4 to M9 unchanged; 0 V1 pairs under 23 nm; DRC clean on the whole run's 125 windows and 3 more draws; LVS clean
     - 0 cells added, removed, moved or resized; 87,131 cells, as release 1.1
   * - power-recovery.rst, release 1.4, power recovery (``make signoff`` of a clean checkout at ``194248a``)
     - release 1.3's RTL with PARAMS revision 2; reset-first enables widened and gated, the pairs' read queues gated from 8 registers
     - flow to GDS with ``ICGx5`` leaf gates, taps of 12 leaves and leakage recovery; SIGNOFF FAIL csi_capture: 29 passed, failed: record (run without ``--record``); power 45.80 mW at TT on the workload (goal 47.0); own checks ``port_hold`` and ``scan_shift`` failed, ``scan_shift`` passed again with its netlist reader fixed
     - +6.4 ps (signoff's extraction, SS; every corner met)
     - 0
     - met in both modes, +7.2 ps at FF; from input ports +7.2 ps at FF against the project's 10 ps
     - 0 on every layer at global route
     - 0 router markers at the end of detailed route; DRC clean on the run's windows; LVS clean
     - 11,889 + 12,172 um2 at the start (53.52%), 12,892 um2 of cells at the end (56.29% with taps)
   * - port-defects.rst, release 1.5, port defects (``make signoff SIGNOFF_ARGS=--record`` of a clean checkout of ``619d7c3``, fast-forwarded to ``030685e`` during the flow)
     - release 1.4's RTL with the three port mends and PARAMS revision 3, without the freeze's return-pointer term
     - flow to GDS; whole sign-off run still going when this row was written: 16 checks passed, slack failed (hold at FF)
     - +5.2 ps (timing ECO's own extraction, SS)
     - 0
     - -10.2 ps at FF on 4 shift paths in ``func`` and ``shift`` (signoff); from input ports +13.8 ps at FF (timing ECO)
     - 0 on every layer at global route
     - 0 violations at the end of detailed route
     - 12,155 + 12,172 um2 at the start (54.11%)
   * - port-defects.rst, release 1.5 freeze (``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` of a clean checkout of ``ce10a03``)
     - the freeze: the four port mends with the output FIFO's descriptor queue, PARAMS revision 3; flow with the hold margin for shift hops between square branches
     - flow to GDS; SIGNOFF FAIL csi_capture: 26 passed, failed: slack (the earlier build's pending row only), clocks (clock-pin slew 68.98 ps at TT), goals (power 47.326 mW against 47.0)
     - +5.4 ps (signoff's extraction, SS; every corner met)
     - 0
     - met in both modes, +3.4 ps at FF; from input ports +17.3 ps at FF (timing ECO)
     - 0 on every layer at global route
     - 0 violations at the end of detailed route (81 min 31 s, 36.4 GB); DRC clean on the run's windows; LVS clean
     - 12,235 + 12,172 um2 at the start (54.28%), 13,492 um2 of cells at the end
   * - port-defects.rst, closure build (``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` of a clean checkout of ``f40ba62``)
     - the freeze ``ce10a03``; flow with the unpackers' words gated from 8 registers and leaf gates split above 24 fF
     - flow to GDS; SIGNOFF FAIL csi_capture: 27 passed, failed: clocks and goals, each only on the earlier build's pending row (clock-pin slew 53.4 ps at TT, power 46.876 mW against 47.0)
     - +5.6 ps (signoff's extraction, SS; every corner met)
     - 0
     - met in both modes, +5.1 ps at FF; from input ports +9.2 ps at FF against the project's 10 ps (own check ``port_hold`` fails)
     - 0 on every layer at global route
     - 0 violations at the end of detailed route (36 min 54 s, 35.8 GB); DRC clean on the run's windows; LVS clean
     - 12,308 + 12,172 um2 at the start (54.45%), 13,469 um2 of cells at the end
   * - port-hold.rst, release 1.6 (``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` of a clean checkout of ``af5b1ea``, fast-forwarded to ``0028a38`` during the flow)
     - the freeze ``ce10a03``; flow of ``f40ba62`` with port hold repairs 20 ps over the rest
     - flow to GDS; SIGNOFF PASS csi_capture: 29 passed (power 46.740 mW, clock-pin slew 51.3 ps at TT)
     - +5.3 ps (signoff's extraction, SS; every corner met)
     - 0
     - met in both modes, +5.5 ps at FF; from input ports +19.7 ps at FF (own check ``port_hold`` passes)
     - 0 on every layer at global route
     - 0 violations at the end of detailed route (1 h 26 min 31 s, 35.4 GB); DRC clean on the run's windows; LVS clean
     - 12,308 + 12,172 um2 at the start (54.45%), 13,474 um2 of cells at the end
