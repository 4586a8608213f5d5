Design review
=============

The plan was reviewed against the requirements before design work began, by readers who had no part in it and who worked concrete cases through it. A second reading of the plan and the requirements added cases S1 to S3. Each row gives the failing case, its severity, the fix that the specification now carries, and the test or run that covers it. Bench runs are named by their plusargs, as in the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The interrupt sources are in ``clk_core`` but ``irq`` is an ``hclk`` port with a 1.25 ns budget. Timed from ``clk_core`` it misses by 388 ps, and cut as asynchronous it has no bound.
     - The level passes through a ``sync_bit`` into ``hclk``, and an ``hclk`` flop reset by ``hresetn`` drives the pin.
     - Crossings check. Run ``test=registers`` raises, reads and clears an interrupt with each of ``hresetn`` and ``core_rst_n`` alone.
   * - R2
     - serious
     - A byte-domain reset zeroes the Gray write pointer in one edge, the core samples a mix of old and new bits and delivers a stale entry into an open packet.
     - Pointers are never reset. A reset raises a held clear request, and both pointers are zeroed only while both sides are stopped.
     - Proof ``formal/buffer_clear.sby``, whose five tasks pass (doc/verification.rst). Run ``test=port_reset`` resets each port alone mid-packet at random phases.
   * - R3
     - serious
     - With a byte clock stopped, a core reset clears the read pointer, and the core waits forever or restarts against a stale write pointer.
     - The clear request is a level held until acknowledged, so the port stays stopped until its clock returns while the other ports run.
     - Run ``test=core_reset`` stops one byte clock, resets the core and restarts the clock.
   * - R4
     - serious
     - A lookup keyed on {port, VC, DT} let frame start and frame end match no line context, so timestamps went stale and the last words of a frame waited for the next frame.
     - Short packets match {port, VC} and act on every enabled context of that VC.
     - Runs ``test=workload`` and ``test=frames`` (two contexts on one VC, RAW12 and embedded data).
   * - R5
     - serious
     - With unequal pipeline depths a bank sampled one word's data at another's address, and reads from near and far banks arrived in one cycle.
     - Write data travels with its request stage for stage, equal for every pair. Read data returns with one fixed latency from every bank.
     - Crossbar assertion on the data at the bank pins. Run ``test=pool`` alternates tiles between bank 0 and bank 7 with back-to-back reads.
   * - R6
     - serious
     - ``out_ready`` falls while 4 or 5 reads are in flight, and a two-entry skid buffer loses beats.
     - The reader is credit-based, and the output FIFO covers the read round trip and the registered ``out_ready``.
     - Run ``test=backpressure`` with random ``out_ready``, a drop in every cycle of a tile, and long holds.
   * - R7
     - serious
     - Back-to-back inserts both compare against the old queue, and the queue loses its order.
     - An insert also compares against the key being placed, a pop moves the insertion point, and equal keys go behind.
     - Proof ``formal/queue_order.sby``. Run ``test=frames`` with frame ends on all four ports within a few cycles.
   * - R8
     - serious
     - Liberty charges every SRAM clock edge, so the 12 macros draw 62.9 mW, not the 23.2 mW that the grid was planned for.
     - Each SRAM clock is gated in its wrapper by its enable, and the grid is sized for the signed-off total.
     - signoff power and ir on the routed design of runs/route-to-gds.rst: 54.63 mW at TT, 31.97 mW of it in the SRAMs, and a static drop of 2.94% against 3%. The grid has been strengthened since (M7 straps at half pitch). On the routed design of runs/second-closure.rst signoff's power and drop checks pass: 50.48 mW at TT, 31.97 mW of it in the SRAMs, and a drop of 1.77% on VDD and 1.94% on VSS. On that of runs/third-closure.rst they pass again: 50.89 mW at TT and a drop of 1.79% on VDD and 1.95% on VSS, and on the signed-off design of runs/fourth-closure.rst: 50.88 mW at TT, 1.79% on VDD and 1.95% on VSS. Release 1.0 (runs/release.rst), built from a clean checkout into the same final database, gave the same figures.
   * - R9
     - serious
     - The lower arm left 0.76 um for two port buffers.
     - All four buffers sit in a row at the notch corner.
     - Floorplan check in CI, and signoff placement.
   * - R10
     - minor
     - The arbiters were in the corner in one place and in the pair channels in another.
     - The arbiters sit in the pair channels and the request pipeline in the corner.
     - Floorplan picture and the placed timing of the grant path.
   * - R11
     - minor
     - The budget omitted the 80 ps of skew, swapped the SRAM read figures, and sized the read path at 150 um.
     - About 630 ps of logic and wire. 218 ps in Liberty and 240 ps derated. The read path is sized at 200 um.
     - The timing budget in the timing document, checked against the first placed timing report.
   * - S1
     - serious
     - A read that loses to a write is granted a cycle late, in the same cycle as the next tile's first read at another bank, and the two collide on the return path or swap.
     - Reads wait in order at their bank, and the reader starts the next tile only after the last read of the current one has returned.
     - Run ``test=pool``: writes meet the reads at a bank while the next tile waits in another bank, and the crossbar asserts one read grant per cycle. The pins cannot show which cycle a read was granted in.
   * - S2
     - serious
     - After a lost frame end, the next frame start relabels the old frame's open tile, and its words lead the new frame.
     - Every tile closes at its line's end, and a frame start first closes any open tile with the old labels, flagged ``forced``.
     - Run ``test=frames``: a frame end is lost before the next frame start.
   * - S3
     - serious
     - After a truncated or odd-length line the descriptor cannot locate lines, because tiles mix lines and padding is invisible.
     - A tile closes at the end of each long packet, and its descriptor gives the line, the word offset within it and the valid bytes of the last word.
     - Runs ``test=frames`` and ``test=packet_errors`` with truncated and odd-length lines.

Derivative outline
------------------

Release 1.1 changes only the outline, so that the starting utilization is the specification's 54%. Its plan (doc/specification.rst, RTL freeze and outline) was reviewed against the requirements, the plan and release 1.0's floorplan settings, checks and records before any flow was run; cases D1 to D5 came from that reading. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Case
     - Severity
     - Failing case
     - Fix
     - Test or run that covers it
   * - D1
     - serious
     - The core was to be sized from the area of standard cells and taps, but the floorplan check's utilization left out the tap cells while the utilization own check counted them. With about 240 um2 of taps the floorplan check would read about 0.5 point low on an outline sized for 54.0% and fail a 0.1-point band.
     - One function, ``scripts/core_utilization.py``, measures the area that sizes the core, tap cells counted, on the frozen netlist's floorplan database, and both checks use it.
     - The floorplan check (31 of 31 on the derivative's placement, ``make check``) and the utilization own check both read 53.99% on the derivative's floorplan database: cells and taps 12,100 um2, macros 12,172 um2, core 44,961 um2 (runs/derivative-outline.rst). ``make check-bad`` fails release 1.0's outline at 54.90%.
   * - D2
     - minor
     - A height step of 0.54 um moves the figure by 0.123 point, so neighbouring grid points need not both fall within 0.1 point of 54.0%, though both lie in the locked area band.
     - H is chosen first and W then tunes the figure; the floorplan check, not the area band, holds 54.0% within 0.1 point.
     - The derivation in doc/specification.rst (RTL freeze and outline) gives the chosen W and H with the measured figure: 255.96 x 239.76 um and 53.99%.
   * - D3
     - minor
     - The sign-off configuration's feed points are typed, not derived, and might have needed to move with the outline.
     - Their rule gives the same 48 points in the grown outline and none in the grown notch, so they stay (doc/floorplan.rst, power grid).
     - signoff's grid (7 of 7) and ir (2 of 2, 1.80% on the worst rail) checks passed on the derivative's final database (runs/derivative-outline.rst).
   * - D4
     - minor
     - The upper banks' lower edge at the notch height plus the 14 um lane band (133.88 um) falls between two grid points (133.872 and 133.920), and rounding to the nearest puts the banks 8 nm into the lane band.
     - Each macro coordinate is rounded toward the inside of its region (``flow/scripts/macro_place.tcl``).
     - The floorplan check's macro region rule passes on the derivative's placement, with banks 0 to 3 at y = 133.920 um; signoff's macros check passed 11 of 11 (runs/derivative-outline.rst).
   * - D5
     - minor
     - doc/phy_interface.rst said each port's lanes are centred in its half of the notch edge, but its table put port 0's centre at 29.0 um against a half-edge centre of 31.75 um.
     - The PHY's views take their size from the notch of ``flow/config.mk``; the document's table is printed by the views' generator from the one rule that the block's pins follow.
     - ``make views`` on the derivative's build: ``phy_pins`` passed, all 152 lane pins facing the PHY's pins on the same layer and centre in the PHY's order; ``views/phy/check_views.tcl`` passes on the regenerated views.

Metal-only change
-----------------

Release 1.2 adds the revision field to PARAMS in metal only, on release 1.1's base layers (doc/specification.rst, register access). Its plan was reviewed against the requirements, the plan and release 1.1's RTL, flow, spare cells and sign-off configuration before any flow was run. The reading confirmed the patch's logic (the select flop's QN is the inverted select, and the held read-data flops share one clock gate, so each D pin is its read-data bit) and found no timing miss on the new path. Cases E1 to E4 came from it. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Case
     - Severity
     - Failing case
     - Fix
     - Test or run that covers it
   * - E1
     - serious
     - The spare logic cells are dont_touch, so the database refuses to disconnect their inputs and the first edit stops the session. Run after the edits, ``global_route -start_incremental`` only registers its callback, so no changed net is marked, the two new nets get no guides and stay open, and ``routing`` fails.
     - ``eco/revision.tcl`` starts the incremental global route first, lifts dont_touch on the two chosen spares only, makes the edits, destroys the wires of the changed nets, ends the incremental global route, runs ``detailed_route`` and sets dont_touch again.
     - The ECO stage's log in run revision-eco: the incremental global route started before the edits, the two spares' dont_touch lifted and set again, and the router ended with 0 violations after seven iterations (runs/revision-eco.rst). In a trial with the detailed route left out the new nets had guides (10 and 3). Signoff's ``routing`` on the ECO's final database: passed 5 of 5 items, 0 of 88,570 signal nets open, 0 shorts, 0 violations.
   * - E2
     - serious
     - The plan edited ``rtl/`` in place with a ``REVISION`` parameter. The requirements keep an ECO's frozen RTL and scripts as they are, and the base synthesis could no longer equal release 1.1's byte for byte, since its netlist carries each flop's source line.
     - ``rtl/``, ``tb/``, the flow and ``signoff/csi_capture.toml`` stay as at ``fe83bed``. The RTL and testbench changes are patches in ``eco/`` that ``make`` applies to copies under ``build/rev1/src``, whose synthesis is the ECO's ``files.synth`` and whose design file the ECO's configuration names.
     - In run revision-eco every base database, ``1_2_yosys.v`` to ``6_final.odb``, is byte for byte release 1.1's, and ``1_2_yosys_plain.v`` differs only in its source paths. The ECO's sign-off: ``equiv`` 6 of 6 (16,753 registers' next states and 171 outputs proved equal to the patched copy's synthesis), ``rtl`` 7 of 7, ``bench`` 18 of 18 with the revised PARAMS read, ``gatesim`` 20 of 20 and ``mutants`` 2 of 2 (29 of 30, the survivor of release 1.1) passed; ``make revision-bench-bad`` fails the revised bench on release 1.1's RTL.
   * - E3
     - serious
     - The flow's final stage copies the timing ECO's database to ``6_1_fill.odb``, and that stage's rule runs threshold-voltage swaps. Reused for the ECO, it either overwrites the patched database in the base folder or, in a new folder, rebuilds the timing ECO, whose swaps break the base layers.
     - The ECO script writes the variant's ``6_1_fill.odb`` and SDC itself, and only the final report and the GDS run after it (``eco/revision.mk``).
     - The ECO's sign-off in run revision-eco: ``frozen`` (base_layers 0 changes, no cell added, removed, resized or moved) and ``equiv`` against the patched copy's synthesis: ``frozen`` passed 10 of 10 items (base_layers 0 changes, 0 cells added, removed, moved or resized), and ``equiv`` 6 of 6. The base's own results folder was not written by the ECO: its databases stayed byte for byte release 1.1's.
   * - E4
     - medium
     - Results and stamps shared with the base would let a synthesis of the revised RTL rewrite the base netlist, and the next stage would lay out the wrong design. The view and own-check targets take their scan-chain list and views from the base folder and would fail or judge the base.
     - The revised synthesis and the ECO have their own work folder and stamps (``build/rev1/``). The views and own checks are given the variant's final database and the base's scan-chain list.
     - ``make signoff`` of run revision-eco: both configurations' whole runs ended SIGNOFF PASS (``csi_capture``: 30 passed; ``csi_capture-rev1``: 30 passed). The own checks of the ECO ran on ``build/rev1/flow/results/asap7/csi_capture/rev1/6_final.odb`` with the base's ``scan_chains.txt`` and wrote to ``build/own_checks_rev1/``.

Metal-only change confined to its nets
--------------------------------------

Release 1.3 makes release 1.2's change again on release 1.1's base, with the select buffered by two spare inverters and every wire outside the changed nets left as it is (doc/specification.rst, register access; runs/confined-eco.rst). Its plan was reviewed against the requirements, the plan, release 1.2's ECO scripts, sign-off configuration and run record, and the sign-off command's rules for the frozen check, routing and ECOs, before any flow was run. The reading confirmed the edit's function (``NAND2(INV(rdata20), INV(INV(select_n)))`` is ``rdata20 | select``), the count of eight changed nets and, by hand from the SS Liberty, about 0.24 ns of slew at the NAND2's select input. Cases F1 to F6 came from it. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Case
     - Severity
     - Failing case
     - Fix
     - Test or run that covers it
   * - F1
     - serious
     - The edit's own nets reach M6: release 1.2's trial without a route changed M2 to M6 and V1 to V5 on them alone. Routing the select net anew on M2 to M4 removes its base shapes on V4 to M6, and a frozen table holding V4 to M9 then fails.
     - The select net keeps its base wiring and gains only the branch to the buffer (``eco/revision_scratch.py``, ``eco/revision_splice.py``); the read-data bit and the two tie nets lose only the paths that led to the pins they give up (``eco/revision_edit.py``). The layers that change are read from the eight nets' base and ECO shapes (``eco/revision_nets.py``) before the table is written.
     - runs/confined-eco.rst, the eight nets' shapes layer by layer, base against ECO: the select net keeps its 69 base paths and its V4, M5, V5 and M6 shapes unchanged, and the read-data bit and the tie nets lose only shapes on M1 to M3 and V1 and V2; the changed layers are M1 to M4 and V1 to V3, and the ECO sign-off's ``frozen`` check passed with V4 to M9 in its table (run confined-eco: 16 of 16 items, every layer from V4 to M9 with 0 changes).
   * - F2
     - serious
     - Marking other nets' wires fixed changes nothing: the router still moves neighbours and clock trunks, and a route along the flow's guides lands on M5.
     - A scratch session read from the DEF of the edited database holds every other net as special wiring, shape for shape, routes the changed nets on M2 to M4, and their wiring is spliced back into the edited database.
     - The trial's ``--only frozen,goals`` on a copy of release 1.1's database and the same on this release's database, each with ``nets_rerouted`` 8 of at most 8; the whole run's ``frozen`` and ``routing`` checks (run confined-eco: ``frozen`` 16 of 16, ``nets_rerouted`` 8 of at most 8, ``routing`` with 0 opens, 0 shorts and 0 rule violations). The first trial's ``routing`` check failed on corner spacing against held wires, which the scratch router does not see; the stage's check on the spliced database and its rounds were added for it (runs/confined-eco.rst, the trials).
   * - F3
     - medium
     - The spares' outputs were never routed in release 1.1, so with the neighbours held a spare pin can have no clean access, and destroying the blocking nets' wires would break the net goal.
     - A router marker on a chosen spare makes the stage's next attempt leave that spare out and take the cluster's other spare of that kind, or the next cluster's (``eco/revision_stage.py``); a marker on no spare fails the stage. Routing layers are never raised.
     - The trials' and the stage's logs name each chosen pin's access point on M1. No pin was without access; attempt 1 of every run met a short at ``spare_corner_right_1/Y`` with the neighbours held, and attempt 2 took the cluster's other NAND2, ``spare_corner_right_0`` (runs/confined-eco.rst).
   * - F4
     - medium
     - The base's route stage adds V1 obstructions to the masters for the corner rule V1.S.2; a scratch session from the DEF loads the kit's LEFs without them, and its router could place cuts 18 to 23 nm from a cell's cut.
     - The scratch session widens the cells' cuts as the base's route stage does (``flow/scripts/route_cut_spacing.tcl``), and the splice counts the V1 pairs on the whole die and fails on any.
     - The stage's V1 pair count on the whole die after every splice: 0 under 23 nm in every round of every run; signoff's ``drc`` passed on the whole run's 125 windows and on three more draws, run confined-eco.
   * - F5
     - medium
     - A bare ``check_drc`` on the whole die reports false markers at its tiles' edges, so a gate of no markers fails on release 1.1's own wires.
     - The stage is gated on the scratch router's own markers, each placed against the chosen spares, and on the markers that the router's checker finds on the eight nets in the spliced database, over the box of the new wiring; the sign-off judges ``routing``.
     - The trials' and the stage's logs give the scratch router's markers and the check's markers on the eight nets only; the whole run's ``routing`` check (run confined-eco: 0 rule violations, 0 opens, 0 shorts).
   * - F6
     - medium
     - Drawing every DRC window that holds a changed wire could take about ten draws of 30 to 56 minutes.
     - The record names the windows that hold changed wires and which draw covered each, from the whole run's draw and up to three further seeds; those not drawn are listed.
     - runs/confined-eco.rst, DRC windows of the new wiring: the windows that hold shapes added or taken off, against the whole run's draw, the release run's and three further seeds (run confined-eco: the whole run's draw holds 412 of the 539 changed shapes, the three seeds bring it to 531; eight shapes, one of ``access_rdata[20]`` and seven of ``revision_select_n``, were not drawn).

Power recovery
--------------

Release 1.4 lowers the block's power on the workload with enables, gating and the clock tree's leaf and tap levels, in release 1.1's outline and pins (doc/specification.rst, modes and test; runs/power-recovery.rst). Its plan was reviewed against the requirements, the plan, release 1.3's sign-off configuration, RTL, flow scripts and run records, and the sign-off command's rules for the workload, power, lock and mutants, before any flow was run. The reading confirmed the target's arithmetic (4.18 mW is 22% of the standard cells' 19.21 mW) and that gates stay transparent in ``shift``. Cases P1 to P6 came from it. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Case
     - Severity
     - Failing case
     - Fix
     - Test or run that covers it
   * - P1
     - serious
     - A gate above a whole branch adds a stage of 55 to 117 ps to an insertion of 305.8 ps against 350, and the tree builder stops on a gate that drives anything but registers or one SRAM. Leakage recovery's slack rule passes every tree buffer and gate, since no data path runs through them, and a swap on one branch moves hold at FF, skew and lane skew.
     - Idle units stop through their leaf gates' enables only. The tree's cells change only as whole levels (leaf gates of more than 15 registers as ``ICGx5``, taps of 12 leaves, gates split at 24 fF of estimated leaf load), judged on insertion and skew. Leakage recovery leaves out every cell that drives or reads a clock net other than as a register's clock pin, and every gate.
     - The clock-tree own check at SS and FF, sign-off's hold at FF, the lane-skew report, and the leakage stage's log of its swaps and of the clock nets it left out (run power-recovery).
   * - P2
     - serious
     - The floorplan check and the utilization own check held 54.0% within 0.1 point, so the first measure that removes enable multiplexers fails both, and the plan counted the area at synthesis rather than on the floorplan database.
     - Both checks hold the requirements' 53.5 to 54.5%, with the reason written in them. Each measure's area is counted on the floorplan database after the scan swap, and measures whose area leaves the band were cut (the other small groups). The unpackers' words, cut in release 1.4 at 53.38%, are gated in release 1.5 at 54.45%.
     - The floorplan check and the utilization own check on release 1.4's floorplan database, and their spoilt inputs below and above the band (``make check-bad-utilization``, ``make own-checks-bad``).
   * - P3
     - serious
     - Synthesis's gating moves a flop's enable to the gated clock, so a register written with its reset ahead of its enable would be cleared only in a cycle with its enable.
     - Synthesis widens the enable of every reset-first register to enable or reset before gating (``dfflegalize`` to the enable-first form), so a gated group has no reset or an enable that covers it. ``synth_clock_gates.txt`` lists each gate with its enable and registers.
     - The four-state reset own check and sign-off's gate simulation from random starts on the final netlist, and the bench's reset runs (each reset alone in mid-traffic and all together at the minimum length) at RTL and on the final netlist.
   * - P4
     - serious
     - Deriving a new outline when the area left the band changes the pins and the PHY's notch and leaves the locked die band.
     - No fallback: the outline, the LEF and the PHY view stay release 1.1's, and the band is held by cutting measures.
     - The LEF and PHY view of release 1.4 compared with release 1.1's in the record; the ``die_area_um2`` goal.
   * - P5
     - medium
     - Isolating the queue insert's compares saves nothing, since their operands are registers that load only with an insert, and would lengthen the one-cycle compare.
     - No isolation is added: the power table shows no wide logic toggling without use.
     - The power table by unit before and after (run power-recovery).
   * - P6
     - medium
     - The locked bench masks PARAMS bits 23:20, so a wrong revision passes.
     - The own check ``revision`` runs the bench's ``registers`` test with the revision patched in (2) on a copy, on the final netlist.
     - The check on release 1.4's final netlist; it failed on release 1.3's final netlist and on release 1.3's RTL, which read 1 (its spoilt input).

Port defects
------------

Release 1.5 mends three defects at the ports (doc/release_notes.rst; runs/port-defects.rst). The hazards below were found while the mends were worked out and by the tile ownership proof, and each has its cover.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 22

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - A reader that pops the next tile while reads are in flight lets that tile's reads, in another bank pair, pass a read held at its bank by writes, and two pairs' returns meet in the crossbar's OR merge.
     - The crossbar grants reads in issue order through a read order queue, one a cycle.
     - The crossbar's assertions (one grant a cycle, a grant only at the head), the ``pool`` run's reads that lose to writes, and the tile ownership proof with an abstract crossbar that returns in order.
   * - G2
     - serious
     - A descriptor written into the FIFO at its pop would sit ahead of the previous tile's data still in flight.
     - Each pop and read reserves its slot in order, and beats leave in reservation order.
     - ``output_rate``, ``backpressure`` and the proof's FIFO task.
   * - G3
     - serious
     - Two write ports on every FIFO slot took the starting utilization to 54.80%, out of the band.
     - One write bus, which a return always has; a descriptor's beat waits in a descriptor queue of 3 entries for a cycle without a return (G6).
     - The floorplan check and the utilization own check.
   * - G4
     - serious
     - A return pointer left on a drained descriptor slot takes an older read's return once that slot is reserved again.
     - The pointer leaves a descriptor slot as soon as the read behind it waits.
     - The proof's FIFO task, which fails without the change.
   * - G5
     - medium
     - A ``nofs`` tile keyed with the close time goes behind its context's tiles only while ``ts_value`` does not decrease.
     - The interface states the order rule with that condition.
     - ``context_write_order``.
   * - G6
     - serious
     - A descriptor held for a cycle without a return stops the reader while the previous tile's reads return back to back, so a short tile after a full one leaves the output idle for up to 5 cycles before the next full tile.
     - The descriptor queue of 3 entries takes the beat at the pop, and the output takes a beat still queued straight from the queue, so neither the reader nor the output waits for a cycle without a return. The reader stops only while the queue is full.
     - ``short_tiles``, which fails with the hold register; the proof's FIFO task for the queue's entries; ``backpressure``, whose fills need the 15 slots' room for tiles while the output is held.
