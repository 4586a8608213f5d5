Verification
============

The block is verified at its top level by one self-checking SystemVerilog testbench, ``tb/csi_capture_tb.sv``, written from the specification and the interface document, and by a Python reference model, ``model/csi_model.py``. The testbench drives the four camera ports, the output stream, the timestamp and the AHB port, predicts every tile that must leave, and checks every beat. Verilator builds it with ``--binary --timing``. It has twelve runs, selected by ``+test=NAME`` and ``+seed=N``, which together take about 42 s of simulation. ``+test=`` also takes a list of names separated by commas, run one after another with a core reset between them, because signoff's design check allows twelve bench entries. ``+verbose`` prints every burst and every tile.

Testbench
---------

Clocks and stimulus
~~~~~~~~~~~~~~~~~~~

Every run uses the clock periods of ``design.json`` (``clk_core`` 0.8889 ns, the byte clocks 3.2 ns, ``hclk`` 2.5 ns), except ``overflow``, which slows ``clk_core`` to a fifth (4.444 ns) and for its short-packet train to a fortieth (35.6 ns). A port at line rate then writes its buffer faster than the core can read it, which no other input can cause, because a blocked output only empties the tile pool. Each clock starts at a random phase, and each byte clock is offset from 3.2 ns by up to 200 ppm so that the ports drift against each other and against the core. Edges are placed on absolute times, so rounding to the 1 ps resolution does not accumulate.

Inputs change 0.3 ns (lanes) or 0.2 ns (AHB) after the rising edge of their clock, as from real launch flops. A drive exactly at the edge from a delayed task would be seen by the design's flops at that same edge in Verilator's timing scheduler.

Each port driver sends one packet per burst. Lane L carries bytes L, L+4 and so on, so lanes end at most one byte apart, each lane starts 0 to 3 cycles late, and at least 4 idle cycles separate bursts. Headers carry the ECC computed from the specification's column table and long packets the CRC-16 from its definition, both implemented in the testbench package ``tb/csi_tb_pkg.sv`` and again, independently, in the model. A packet can carry a header bit mask, a CRC mask, a shortened length or one of two alignment faults on a chosen lane: the lane starts five cycles before the others, or its valid falls after one byte and rises again a cycle later.

Payload is self-identifying. In word k of the packet with tag s, bytes 0 and 1 hold s, bytes 2 and 3 hold k, and the other twelve bytes are a hash of s, k and the byte position. A beat therefore names the line and the word that it claims to be, and a stale, lost, duplicated or swapped word is found wherever it appears.

``ts_value`` counts ``clk_core`` cycles from a random base up to 65,536 cycles below the carry into bit 63. Keys on the two sides of the carry differ in every bit above bit 15. A run can instead hold ``ts_value`` at a chosen key from before a frame start until well after the core has taken it, which the ``backpressure`` run does to place keys that differ in any chosen bit. The specification compares keys as unsigned 64-bit numbers and defines no wrap, so no run tests one.

Prediction and scoreboard
~~~~~~~~~~~~~~~~~~~~~~~~~

When a burst starts, the testbench decodes the header as the design must, applies the context rules of the write scheduler (lowest matching enabled context for a long packet, every enabled context of the port and VC for a short packet), and files a line record with the context: packet tag, received bytes, expected words, line number, frame start, and the ``corr``, ``crc`` and ``trunc`` flags. It also counts what every port counter, context counter and IRQ_STATUS bit must read.

Every tile that leaves is matched to the next record of its context and checked for its offset, word count, last byte count, every data byte, zero fill, the ``end`` flag on exactly the tile that holds the line's last word, the flags, the line number, the frame number and ``nofs``. The descriptor's ``ts`` must lie between ``ts_value`` when the frame start's last byte was driven and ``ts_value`` when the tile left, and must equal that of every earlier tile of the same frame start and context. Where ``ts_value`` was held across the frame start, ``ts`` must equal the held key, and the lines of such frames may leave out of line order, because a later frame of a context can have the lower key.

A record is exact unless a disturbance makes the outcome timing-dependent. The wider modes are:

================  =============================================================================================
Mode              What may leave for the line
================  =============================================================================================
exact             exactly the tiles of the rules, with the predicted flags
whole or none     the exact tiles or nothing (a burst that starts while its port is in reset or clearing)
prefix            nothing, or its tiles from word 0 without a gap, ending in ``end`` with ``trunc`` if cut short,
                  or in a ``forced`` tile (the line in flight at a port reset, an overflow or a context write)
loose             any of its tiles (lines in flight at a core reset, which are then purged)
================  =============================================================================================

Where a line may vanish, the following lines of its frame may be numbered one lower, and the record carries that range. The first tile of a line narrows the range of the later lines of its frame to what its own number allows. At the end of a run every exact line must have left completely, and where the counters are predictable every register is read and compared.

The output monitor also checks that a beat held by a low ``out_ready`` stays unchanged until taken, that no beat of another tile comes between a descriptor and its last beat, that ``out_last`` falls on the descriptor's word count, that bits 127:126 are 0, and that ``out_valid`` is low from the fourth cycle of a core reset. ``scan_out`` must stay 0.

AHB master
~~~~~~~~~~

The master issues single transfers and a write followed in the next address phase by a read of the same register. It checks the two-cycle form of ERROR, zero-wait OKAY for IDLE and BUSY, and aborts a transfer cut by ``hresetn``. After any reset it repeats a read until OKAY: every answer before that must be ERROR, and the first OKAY must carry the right data.

Reference model and directed cases
----------------------------------

``model/csi_model.py`` holds the header code, the CRC, the payload hash, the burst layout and a functional model of the contexts, tiles, tile pool and registers. ``model/gen_cases.py`` writes the directed cases into ``tests/cases/``: a list of steps (context writes, bursts, waits, ``out_ready`` modes and register reads), every tile that the model expects per context, and the final value of every counter and context register. The testbench plays the steps, checks each tile against its own prediction and against the model's list, and compares the registers with both. A disagreement between the two predictions is reported like a design error, so the model and the testbench check each other.

Only the workload depends on CONTEXTS, because it enables every context. ``gen_cases.py`` reads CONTEXTS from the top level's parameter (``--contexts N`` overrides it), and the other cases use the first eight contexts, which every allowed size has. The testbench reads CONTEXTS from PARAMS and stops with a message when the workload file was written for another size.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 70 16

   * - Run
     - What it covers
     - Answers
   * - workload
     - All four ports at line rate with 2,880-byte lines and 4-cycle gaps, every context enabled on its own VC (RAW12 and RAW10), frame starts and ends, ``out_ready`` high. Every tile is compared with the model. It ends with no overflow, no pool drop and every counter as predicted, and prints the figure.
     - E3, R4
   * - packet_errors
     - Single header errors on all 32 bits, including a short packet and the VCX bits, 14 double errors, CRC errors in payload lines and embedded data, unmatched packets and a disabled context, two contexts matching one packet, a generic short packet, word counts 0, 17, 1024 and 1040, all 24 orders of lane start offsets and 5 more, and both alignment faults on each lane between good bursts.
     - header ECC, CRC, lanes
   * - frames
     - Two contexts on one VC (RAW12 0x2C and embedded data 0x12) with their own line counts, a lost frame end followed by a frame start, word counts 0 to 1040 and lines cut after 1 to 501 bytes with lane offsets. Then frame starts 30 cycles apart on the four ports, lines ending together and frame ends together while ``out_ready`` is held, after which every tile but the first must leave in timestamp order.
     - R4, R7
   * - pool
     - The output is held while port 0 fills all 32 tiles on 8 contexts whose frame starts are in VC order, so that the first seven tiles to leave come alternately from bank 0 and bank 7, with eight back-to-back reads each. The 24 tiles of the middle banks each have their own frame start, so later inserts land among distinct keys deep in the queue, and their lines end with 4 to 15 bytes in the last word, so that the tile which the last insert shifts into queue entry 30 carries every bit of the byte count. A line needs a 33rd tile, so its filled tile closes at the line's end with ``trunc``, another line finds no tile at all, and POOL reads 0 free and 31 waiting. Three ports then get contexts, and their first words arrive while the reader is in the last bank-0 tile, so they are written into freed bank-0 tiles while it reads, and the next tile is in bank 1. The queue drains in key order, later with random ``out_ready``.
     - R5, pool exhaustion, a read losing to writes
   * - backpressure
     - Random lines with lane offsets and some corrected headers and CRC errors on eight contexts. ``out_ready`` first drops for one cycle at three positions of every tile, moving by one position per tile, so that each of the 65 beat positions sees a drop. Then it is random at 50%, held three times for 300 to 1,300 cycles, and random at 90% and 35%. Then the queue is filled to 32 tiles three times with ``out_ready`` held: 16 one-word tiles with one shared key on contexts 0 and 1, of which the first pass into the output FIFO, and then one tile per probe key on contexts 2 to 7 until POOL reads 0 free and 32 waiting. Probe k of fill f first differs from the shared key at bit 3k + f, below every queued key for odd k and above it for even k, so each of the 64 bits is once the highest bit in which an insert differs from every entry, with the lower bits pulling the other way. Probes equal to the highest one fill the pool, so queue entry 31 holds a key with 60 or more low zero bits. The tiles must then leave in exact key order, equal keys in insert order, each with its held key.
     - R6, queue order, equal keys, entry 31
   * - registers
     - Every register and field, RO writes ignored, unlisted and higher-context addresses, ERROR with no effect for byte, halfword, doubleword and unaligned transfers, IDLE and BUSY, a read right behind a write, every counter on every port to a count of 2 to 5 and its clear by any write, W1C bit by bit, each event alone on each port setting its own IRQ_STATUS bit, a lane gap in the middle of a packet on each port (the words before it leave as a line cut short with ``trunc``), and ``irq`` following each IRQ_ENABLE bit. ``irq`` is raised, survives ``hresetn`` alone with traffic running, is cleared by W1C, raised again and cleared by ``core_rst_n`` alone, with a read during the core reset. Then an access in the first cycle after each reset, ``hresetn`` in each of 14 cycles of a write, ``core_rst_n`` in each of 14 cycles of a read, and a context write in the middle of its line (``forced``).
     - R1, registers
   * - overflow
     - ``clk_core`` is slowed to a fifth so that back-to-back lines overflow every port buffer. Lines end with ``trunc`` and ``ovf``, PORT_OVERFLOWS and the overflow bit count them, the other error counters stay 0, and short lines with long gaps afterwards pass exactly. On each port PORT_OVERFLOWS must count every packet lost whole (sent packets less PORT_PACKETS) plus at least the lines that left with ``ovf`` and at most the long lines sent, so a packet counted twice or not at all is found. Next, ``clk_core`` runs at a fortieth while 160 short packets arrive on each port with the minimum gap. The buffers fill, later packets start while an end entry is owed and are lost whole, and on every port PORT_PACKETS and PORT_OVERFLOWS together must rise by exactly the packets sent, with at least one lost, so the lost count of an owed end entry is checked to the packet. Then, at a fifth again, each port receives 600 long packets of 1 to 8 payload bytes with a bad CRC and the minimum gap, so that headers also arrive in the byte cycle in which an owed end entry is written. Such a packet must be lost whole. Every packet counts once, so on every port PORT_CRC_ERRORS and PORT_OVERFLOWS together must rise by exactly the packets sent, PORT_PACKETS by the CRC errors plus at most the overflows, and exactly as many lines as CRC errors must leave with ``end`` and ``crc``.
     - buffer overflow, lost count, a header behind an owed end entry
   * - port_reset
     - Each ``rxN_rst_n`` alone, three times per port at random phases in the middle of a packet, for 4 to 7 cycles, with traffic on all ports. The lanes either stop with the reset, and a new burst starts in the first cycle after it, or continue the packet. The cut line is a prefix with ``trunc``, no stale word appears, no ECC, alignment, CRC or overflow error is counted, and the other ports run on exactly.
     - R2
   * - core_reset
     - ``rx_byteclk3`` stops in the middle of a packet, and ``core_rst_n`` pulses for 4 cycles with traffic on the other three ports and a read that must get ERROR. The contexts are written again and the three ports resume exactly. When the clock returns, port 3 drops the rest of its packet and resumes with no stale data, its first lines without a frame start carrying ``nofs``.
     - R3
   * - all_resets
     - Three times from random traffic and random ``out_ready``: all six resets together, each for exactly 4 cycles of its own clock, an AHB read in the first cycle after ``hresetn`` and a burst on each port in the first cycle after its reset, then reconfiguration and exact traffic with every counter checked.
     - resets together
   * - stray_burst, context_write_order, output_rate
     - One entry of three tests. ``stray_burst`` sends a one-cycle burst on each lane mask that is not lanes 0, 0-1 or 0-2, exactly 4 idle cycles, and then a whole packet, before a frame start and inside a frame, and a frame start after a burst on lane 1 and on lane 2. PORT_ALIGN and PORT_PACKETS must each rise by one and the packet must leave whole, with CTX_FRAME and the line's frame number following the frame start. ``context_write_order`` holds ``out_ready`` while a long line of port 1 fills the reader, then closes line A of context 0, rewrites CTX_CFG 0 with its own value (in odd rounds in the middle of line A, which then closes with ``forced``) and closes line B. In six rounds A must leave before B, B with ``nofs`` and ts 0. ``output_rate`` holds ``out_ready`` while 20 full tiles wait and then requires their 1,300 beats in 1,300 cycles, and sends lines of 1, 4 and 8 bytes back to back on four ports with CTX_DROPS staying 0. On release 1.4's RTL the three fail with 56, 15 and 1,563 errors (1,408 cycles, up to 89 of 100 lines dropped).
     - port defects of release 1.4
   * - short_tiles
     - Holds ``out_ready`` while each port closes a full tile and a one-word tile three times over (24 tiles), then requires their 804 beats in 804 cycles with the first within 4 cycles of ``out_ready`` rising and each context's tiles in the order full, one-word. It then holds 24 full tiles, raises ``out_ready`` while port 0 sends one-word lines with gaps of 8 to 30 byte cycles, and requires no idle output cycle from the first beat to the backlog's last, with at least 8 one-word tiles joined. The release 1.5 RTL with the output FIFO's hold register (``e127fef``) fails it: 853 cycles for the 804 beats, and 68 idle cycles in the backlog.
     - output rate behind short tiles

Long packets behind an owed end entry
-------------------------------------

A long header that reaches the write side of a port buffer in the byte cycle in which the buffer writes an owed end entry must be lost whole, with the rest of its packet. The long-packet train at the end of ``overflow`` reaches that cycle many times, and the port counters and the lines that leave show the outcome. On 2026-12-31 ``signoff run signoff/csi_capture.toml --only lock,design,bench --out build/signoff/bench -j 2`` passed all twelve runs, ``overflow`` in 2.9 s. The counters rose over the train as follows:

====  ====  ===============  ==============  ============
Port  Sent  PORT_CRC_ERRORS  PORT_OVERFLOWS  PORT_PACKETS
====  ====  ===============  ==============  ============
0     600   26               574             96
1     600   26               574             94
2     600   26               574             95
3     600   27               573             98
====  ====  ===============  ==============  ============

A copy of the RTL outside the repository that prints a message in that cycle counted 137 such headers in the same run, 32 to 37 on each port.

The revision check
------------------

PARAMS bits 23:20 read 3 in release 1.5 (2 in release 1.4, 1 in releases 1.2 and 1.3). The bench in ``tb/`` compares PARAMS with bits 23:20 masked, so the own check ``revision`` (``scripts/check_revision.py``) applies ``tests/cases/revision/revised_bench.patch`` to a copy of the bench under the build folder. The copy's package gives ``REVISION`` = 3, the start of every run stops unless PARAMS bits 31:20 read exactly that, and the ``registers`` run reads PARAMS after reset and after a write with every bit compared. ``make signoff`` runs it on the final netlist, and CI on the RTL. Its spoilt input is release 1.3's RTL, which reads 1, taken from the repository's history (``tests/cases/revision/release_1_3_rtl.sh``). Release 1.3's ECO stage, its patches and its configuration are kept in ``eco/`` outside the build and CI, and run at commit ``9823926``.

Workload figure
---------------

The ``workload`` run prints ``FIGURE words_per_kcycle N``, the payload data beats (``out_valid`` and ``out_ready`` high with ``out_desc`` low) delivered per 1000 ``clk_core`` cycles. Counting starts 1000 cycles after the first data beat and lasts 20,000 cycles, and the run fails unless every port is still sending when the window closes. The lines alone offer 275.5 words per 1000 cycles, and with the frame starts and ends between them the workload offers 274.9, which ``gen_cases.py`` prints. The run fails below 270. It measures 276.0, because the window edges fall inside tiles of 64 beats, so a single window can read up to about one tile above or below the offered rate.

Coverage and mutants
--------------------

``make function`` runs signoff's coverage and mutant checks over the bench's runs (``signoff help function`` says how mutants are drawn). The figures below come from ``signoff run signoff/csi_capture.toml --only lock,design,bench,coverage,mutants -j 3``, run on 2026-12-26 on the testbench of this page, which took 20 min 30 s.

=================================  ==============  ==================================================
Check                              Bar             Result
=================================  ==============  ==================================================
bench                              every run       10 of 10 runs pass, 21.4 s of simulation together
lines                              90%             98.9% (1,116 of 1,128)
branches                           90%             98.4% (478 of 486)
mutants over all modules           26 of 30        29 of 30 caught, 1 more set aside by rule
mutants in control logic           14 of 20        20 of 20 caught, 1 more proved equivalent
=================================  ==============  ==================================================

The whole sign-off run of release 1.0 (``runs/release.rst``), from a clean checkout, gave the same figures: every run passed, 98.9% of lines, 98.4% of branches, 29 of 30 mutants over all modules and 20 of 20 in control logic, with the same survivor.

The whole sign-off run of release 1.6's ``make signoff`` (runs/port-hold.rst), on the bench with the ``overflow`` run's long-packet phase, passed every run and gave 98.99% of lines, 98.46% of branches, 29 of 30 mutants over all modules and 19 of 20 in control logic. Besides the survivor below, its draw left ``reserved[read_pointer]`` stuck at 1 in the output FIFO's ``fill`` (``rtl/output_fifo.sv``) uncaught among the control mutants. That term is redundant in every state that the output path reaches: a slot is marked filled only by a return to a slot that waits for data, which is reserved, or by the reservation of a descriptor, which reserves it in the same cycle, and ``fill`` clears both marks together, so ``filled`` implies ``reserved``. Each of the 15 slot tasks of ``tile_ownership.sby`` proves this of its slot (``reserved[s] || !filled[s]``) by induction over the scheduler, queue, reader, FIFO and merger, with read returns only while reads are outstanding, and ``make build/formal/tile_ownership.status`` passed all 51 tasks on release 1.6's RTL (599 s at 8 jobs). Under the proof's assumptions the mutant therefore changes no output, and no run can catch it; signoff's own analysis did not replace it.

The queue fills of ``backpressure`` catch the mutants in queue entry 31 and in the compare tree (a node of bits 24 to 27 at entry 11 and the equality of bit 48 at entry 18), which the counting timestamps of the other runs never reach. The one survivor makes the core side of port 0 drop its clear request in the cycle in which it zeroes its pointer instead of a cycle later (``rtl/clear_handshake.sv``, the ``zeroed`` term of ``answered``). It is not visible at the ports (see Not covered). The buffer-clear proof and the clear order check below catch it, but neither counts in signoff's figures, because signoff's mutant check runs the bench on a flattened netlist of the mutated RTL in which the handshake's signals have no names, so there only a port can catch a mutant.

Clear order check
~~~~~~~~~~~~~~~~~

The specification requires a side of the buffer clear to change its pointer at least one of its own cycles before the level that tells the peer. ``tb/clear_order_check.svh`` asserts this in the runs of the whole block. It is bound into both sides of every ``port_buffer`` and stops a run with ``$error`` when a side's request falls or its acknowledge rises although its pointer, binary or Gray, was not zero in the cycle before. Checking starts two cycles after the side's first reset. It is the property of the handshake task of the buffer-clear proof, and the mutant above breaks it whenever a side zeroes a nonzero pointer on the peer's acknowledge.

Signoff's design check fails a bench that reaches inside the design (``bench/inside``), and a bind counts as such. The bench therefore includes the check only when ``CLEAR_ORDER_CHECK`` is defined, which no signoff build does, so signoff's bench, gate simulation, coverage and mutant checks and ``scripts/netlist_workload.py`` build the bench without it. ``python3 tb/clear_order_runs.py`` builds the bench with the check on the RTL and models that ``scripts/netlist_workload.py --rtl`` uses, runs every run of the bench and fails unless each ends in BENCH PASS with the check bound to all eight sides.

On 2026-12-26 the ten runs passed on the RTL (``python3 tb/clear_order_runs.py --jobs 3``, 319 s to build and 35 s to run). A spoilt copy of the RTL outside the repository, with the ``zeroed`` term removed from ``answered`` in every side, failed three runs with the check's message:

==============  ========================  ==========================================================
Run             Requests dropped (RTL)    Spoilt copy
==============  ========================  ==========================================================
registers       72, 4 after use           fails at 27,815 ns on the core side of port 0
port_reset      20, 11 after use          fails at 1,394 ns on the byte side of port 3
core_reset      12, 4 after use           fails at 2,787 ns on the core side of port 2
all_resets      32, 24 after use          passes
other six       8, none after use         pass
==============  ========================  ==========================================================

A request dropped after use is one whose clear zeroed a pointer that had been nonzero. ``all_resets`` passes on the spoilt copy because every side is reset together there, so each side zeroes its pointer on the peer's request before the peer's acknowledge arrives. The first failure of ``registers`` is at the survivor's place, the core side of port 0. With the check in the bench, the command of the table above gave the same figures and the same survivor on 2026-12-26, in 21 min 4 s.

Proofs
------

``make formal`` runs the SymbiYosys proofs in ``formal/``, each file with its own prefix under ``build/formal``, and fails unless every task ends in PASS. ``queue_order.sby`` proves the queue's sortedness and per-context order and ``tile_ownership.sby`` that each tile is in exactly one place, both by k-induction with smtbmc and Yices. For the reader, a tile is in one place while its reads are issued and in another from its last read's reservation until that read returns, when it is released. The output FIFO's own facts (pointers, the count of reserved slots against credits, the count of slots waiting for data against the reads in flight, the return slot being the oldest waiting one) form a task of their own, and each of the 15 slots another, so that the file has 51 tasks. ``buffer_clear.sby`` proves the port buffer's clear handshake on one ``port_buffer`` with both clocks free at any ratio (``multiclock on``). Its synchronizer flops are modelled without metastability, the resets and the write and read traffic are free after a power-up that holds both resets for 12 rounds of both clocks, and every write carries the number of earlier writes as its data.

=========  ======================  ==============================================================================
Task       Engine                  What it proves
=========  ======================  ==============================================================================
handshake  abc pdr                 a pointer goes from nonzero to zero only while both sides are stopped and neither is about to run, a pointer moves only while its side runs, a side drops its request only if its own pointer was already zero in its previous cycle, and once the resets stop both sides run again within 40 rounds
control    abc pdr                 the facts about the clear that the two data tasks assume
fresh      smtbmc yices, depth 1   an entry is read only if it was written after the read side last stopped and the write side last zeroed
order      smtbmc yices, depth 1   entries leave in write order
reach      smtbmc yices            both sides running, each zeroing from a nonzero pointer, and a delivery after a clear, within 80 steps
=========  ======================  ==============================================================================

The data property is not inductive on its own, and PDR on the whole buffer did not converge in 35 minutes. It is therefore proved in steps, in the manner of control-flow guided PDR ("Control-flow Guided Property Directed Reachability for Imperative Synchronous Programs", section 3): the reachable states of the clear are first described by facts about the handshake alone, which the control task proves with PDR, and these facts then restrict the transitions of the data tasks. The facts rest on ghost state in the harness: each side counts its zeroings, once per stop, each synchronizer stage carries the count that was current when it sampled, and the write side records the read side's count of stops at each of its zeroings. The control task proves that a stage is at most one zeroing behind, that while either side runs both sides have zeroed at least once and every stage is current, that a pointer is zeroed only while the peer is stopped, that the read side runs only after a write-side zeroing that followed its own last stop, and that while either side runs the two pointers start from the same clear. The fresh task assumes these facts and proves its property together with invariants on the pointers: the Gray copies, the order of the read pointer's copies at the write side, the read pointer, the write pointer's copies at the read side and the write pointer within 64 entries, and a written entry at every address between the read and the write pointer. The order task assumes the facts and those invariants and proves its property with the counts since the zeroing, the count and data held at the watched address and the count of each entry in the read prefetch. Every invariant is inductive in one step, so both tasks close by k-induction at depth 1, and because each task assumes only what an earlier task proves, the chain is sound.

The fresh and order tasks read the register file through ``formal/regfile_watched.sv``, which keeps one address, chosen freely at the start, and returns any value from every other address. It allows more behaviour than the macro, so a pass holds for the macro too.

The proof was seen to fail on two spoilt copies of the RTL, kept outside the repository, on 2026-12-26. With the write-side zeroing removed from ``port_buffer``, the fresh task ends UNKNOWN, because its invariants no longer hold, and a bounded check of the fresh property alone (smtbmc and Yices, 90 steps) reads a stale entry at step 49. The order task passes on that copy, since it assumes the fresh task's invariants, so only the two tasks together prove the order. With the ``zeroed`` term removed from ``answered`` in ``clear_handshake``, the change of the surviving mutant, the handshake task fails at step 38 on a request that falls before its pointer was zero. The facts and invariants were also checked not to exclude the property's cases: a cover run with the order task's assumptions (80 steps) reaches every cover of the reach task.

Not covered
-----------

The runs do not reach a 16-bit counter's limit of 0xFFFF, and they do not place a counter increment or a status event in the exact cycle of its clear, because the testbench cannot see the core cycle in which an AHB write lands. The queue's ordering under back-to-back inserts and pops is exercised by the ``frames``, ``pool`` and ``backpressure`` runs, and its proof is in the formal checks.

A side of the buffer clear zeroes its pointer a cycle before it drops its request. In simulation the pointer and the request cross in the same cycle, and the peer waits three more cycles before it runs, so this cycle of margin is invisible at the ports. Without it, a second core reset during an unfinished clear would end the clear inside the reset and repeat it afterwards, which only delays the port's restart by one exchange. The specification sets no limit on that delay, so no run checks it at the ports. The handshake task of the buffer-clear proof and the clear order check assert the margin instead.
