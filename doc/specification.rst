Specification
=============

Kagoshima-CSI is the capture front end of an automotive data recorder. It receives four MIPI CSI-2 camera links from the chip's D-PHY receiver, decodes their packets, stores line data as frame tiles in eight SRAM banks, and streams completed tiles to the recording DMA in the order of their frame-start timestamps. It is one flat level, ``csi_capture``, in ASAP7 at a 1.125 GHz core clock, with the modes ``func`` and ``shift``. The ports and registers are in the interface document, the floorplan in the floorplan document, the timing budgets and constraints in the timing document.

Data flow
---------

Each camera port has its own byte-clock domain. Its lane bytes are captured at the block pins, merged into 32-bit words, decoded and written as entries into the port's two-clock buffer. Everything after the buffer runs on ``clk_core``. An unpacker per port reads entries and packs payload into 16-byte words. The write scheduler maps each packet to a channel context, allocates tiles and returns a write address, and the port then writes its word into a tile bank through the crossbar. A tile closes when it is full or when its line ends. Closed tiles wait in a queue sorted by timestamp, and the output merger reads them out of the banks and streams them.

=================  ==============  ======  ================================================================
Unit               Clock           Count   Function
=================  ==============  ======  ================================================================
lane_capture       rx_byteclkN     4       36 capture flops at the lane pins
lane_merger        rx_byteclkN     4       per-lane deskew FIFO of depth 4, lane alignment, 32-bit words
header_decoder     rx_byteclkN     4       header ECC, word count, payload CRC, buffer entries
port_buffer        both            4       64x64 two-clock SRAM, Gray pointers, overflow, clear handshake
port_unpacker      clk_core        4       entry reads, 16-byte packing, one request at a time
write_scheduler    clk_core        1       context lookup and state, tile allocation and closing
bank_crossbar      clk_core        1       request pipelines, bank arbiters, read return
output_merger      clk_core        1       sorted tile queue, bank reader, output FIFO, stream port
ahb_slave          hclk            1       AHB-Lite slave with wait states
reg_bridge         hclk, clk_core  1       request and acknowledge handshake into the core
reg_file           clk_core        1       context configuration, counters, interrupt
=================  ==============  ======  ================================================================

Wrappers hold every SRAM (``sram_256x128``, ``sram_2clk_64x64``), clock gate (``clock_gate`` around ``ICGx1_ASAP7_75t_R``) and synchronizer (``sync_bit``, ``reset_sync``). The project's own behavioural models of the two macros are in ``rtl/models``, because the kit's model of the two-clock register file has the wrong ports and the single-port model ORs writes.

Rates
~~~~~

At line rate a port delivers 32 bits each byte clock, which is one 16-byte word every 14.4 core cycles, 277.8 words per 1000 core cycles for the four ports. A 1920-pixel RAW12 line is a long packet of 2,880 payload bytes (180 words), which with header, CRC and the minimum gap of 4 byte cycles takes 726 byte cycles, so the four ports offer 275.5 words per 1000 core cycles. While tiles wait and ``out_ready`` is high, the output drains one beat per cycle, across tile boundaries as well and a line costs 180 data beats and 3 descriptor beats. The sustained workload must deliver at least 270 payload words per 1000 core cycles.

Each port is served one 16-byte word at a time: the scheduler answers in a few cycles and the crossbar write is acknowledged in a few more, well inside the 14.4 cycles that a word takes to arrive. A buffer of 64 entries holds 64 byte cycles, about 230 core cycles of stall.

Lane capture and merging
------------------------

``lane_capture`` registers ``rxN_data`` and ``rxN_valid`` on every rising edge of ``rx_byteclkN``. These 36 flops have no reset and no logic in front of them, and they are placed at their pins.

``lane_merger`` gives each lane a FIFO of four bytes. A burst starts when any lane's valid rises while the merger is idle. From then on each lane pushes its valid bytes, and a word is popped when all four FIFOs hold a byte, with lane L's byte in bits 8L+7 to 8L. A lane has ended once its valid has fallen. When every lane has ended, the remaining bytes form a last, partial word (lanes 0 upward, 1 to 3 bytes), and the burst ends. The merger marks the first word of a burst and gives every word its byte count.

When every lane's valid falls before the packet is complete, the burst has ended and the packet ends as truncated. A lane that has not started 4 cycles into a burst counts as ended, so that bursts of 1 to 3 bytes end. A header shorter than 4 bytes gives an ECC-error end entry. A last partial word that is not one byte per lane from lane 0 upward is an alignment error, and a burst that is one partial word not from lane 0 upward is an alignment error only. An alignment error inside an open long packet also marks it truncated. A bad last partial word is found after every valid has fallen, so the merger counts one alignment error and drops nothing, and the next burst, after the gap of 4 cycles, is taken whole.

A lane whose FIFO would take a fifth byte, or whose valid rises again before the burst ends, stops the burst. The merger then reports an alignment error and drops every byte until all four valids have been low for a cycle.

Header decoding
---------------

The first word of a burst is the packet header, bits D0 to D23 (the data identifier and word count, D0 being bit 0 of byte 0), D24 and D25 (VCX), and the received parity P5 to P0 in byte 3, bits 5:0. Parity bit Pk is the exclusive OR of the data bits whose column in the table below has bit k set.

====  ======  ====  ======  ====  ======  ====  ======  ====  ======  ====  ======
Bit   Column  Bit   Column  Bit   Column  Bit   Column  Bit   Column  Bit   Column
====  ======  ====  ======  ====  ======  ====  ======  ====  ======  ====  ======
D0    0x07    D5    0x15    D10   0x23    D15   0x2C    D20   0x1F    D25   0x3E
D1    0x0B    D6    0x16    D11   0x25    D16   0x31    D21   0x2F
D2    0x0D    D7    0x19    D12   0x26    D17   0x32    D22   0x37
D3    0x0E    D8    0x1A    D13   0x29    D18   0x34    D23   0x3B
D4    0x13    D9    0x1C    D14   0x2A    D19   0x38    D24   0x3D
====  ======  ====  ======  ====  ======  ====  ======  ====  ======  ====  ======

The syndrome is the received parity XOR the parity computed from the received bits. A zero syndrome is a good header. A syndrome equal to one data bit's column flips that bit, and a syndrome with exactly one bit set is an error in the parity itself; both count as corrected. Any other syndrome is an uncorrectable error: the decoder writes an ECC-error end entry and drops the rest of the burst. Every column has odd weight, so a double error always gives a syndrome of even weight that matches no column, and every double error is detected.

After the header, a long packet's payload bytes enter the CRC and leave as payload entries until WC bytes have passed. The next two bytes are the received CRC, low byte first. The CRC-16 has the polynomial x^16 + x^12 + x^5 + 1, takes each byte least significant bit first, starts from 0xFFFF and is not inverted at the end. In the reflected form, for each byte b: crc ^= b, then eight times crc = (crc >> 1) ^ (0x8408 if crc & 1 else 0). A zero-length payload has the CRC 0xFFFF. Bytes after the CRC in the burst are ignored. Bytes after a short packet's header in its burst are ignored too. A bad partial word among them counts in PORT_ALIGN, and the short packet still acts. A burst that ends before WC + 2 bytes ends the packet as truncated, and its CRC is not judged.

Buffer entries
~~~~~~~~~~~~~~

Each buffer entry is 64 bits: ``data`` in bits 31:0 and ``side`` in bits 63:32.

===========  ===========  =================================================================================
Kind         side[1:0]    Contents
===========  ===========  =================================================================================
payload      0            data: up to 4 payload bytes, first at bits 7:0. side[4:2]: byte count 1 to 4
long header  1            data: WC at 15:0, DT at 21:16, VC at 25:22. side[5]: corrected
short        2            data: data field at 15:0, DT at 21:16, VC at 25:22. side[5]: corrected
end          3            side[6] crc error, side[7] truncated, side[8] overflow, side[9] ECC error,
                          side[10] alignment error, side[23:16] packets lost to overflow since the last end
===========  ===========  =================================================================================

Every long packet whose header entry was written is followed by exactly one end entry. An end entry also reports a burst dropped for ECC or alignment, with no header before it. A short packet is one entry.

When the buffer is full, the entry is dropped and so is the rest of its packet. The write side then owes an end entry with ``overflow`` set (and ``truncated`` where the packet's header was written), which it writes as soon as there is room; packets that start while it is owed, or whose header entry finds the buffer full, are dropped whole and counted in its lost field, which stops at 255. The core adds one to PORT_OVERFLOWS for the owed end's own packet, if its header was written, and the lost count.

Port buffer
-----------

``port_buffer`` holds one ``fakeregfile_64x64`` through ``sram_2clk_64x64``: writes on ``rx_byteclkN``, reads on ``clk_core``, read data one cycle after the read. Pointers are 7-bit binary counters with Gray copies; each side passes its Gray pointer through a two-flop ``sync_bit`` chain per bit. The buffer is full when the write pointer is 64 ahead of the synchronized read pointer and empty when the read pointer equals the synchronized write pointer.

Clear handshake
~~~~~~~~~~~~~~~

Neither pointer is ever reset directly, because a pointer that jumps to zero is sampled by the other side as an arbitrary mix of old and new bits. Each side has a request level ``req`` and an acknowledge level ``ack`` that cross through ``sync_bit`` chains.

1. A side's own reset stops it: it uses neither the buffer nor the peer's pointer, and it clears its own "zeroed" flag. The reset leaves a request pending, and ``req`` rises after the reset ends, once the side has seen the peer's previous ``ack`` low, so that a stale high ``ack`` can never answer it.
2. A side that sees the peer's ``req`` stops. The byte side drops the rest of its packet in progress. The core side discards unread entries, and its unpacker ends the open packet as truncated. The side then zeroes its own pointer and sets ``ack``.
3. A side with ``req`` set that sees the peer's ``ack`` high, and has zeroed its own pointer, clears ``req``.
4. A side with ``ack`` set clears it only when it sees the peer's ``req`` low. A reset does not clear ``ack``, because the synchronizers have no reset and the peer must see the acknowledge fall in order.
5. A side runs again once its own and the peer's ``req`` and ``ack`` have all been seen clear for 3 of its own cycles.

At power-up every reset is applied together, with every clock running, for at least the minimum length of the slowest domain. A core reset therefore stops a byte side only when the core reset ends; the entries written meanwhile are discarded, so the outcome at the ports is the same.

A pointer is zeroed only by a side that is stopped and knows that the peer has stopped, and each side changes its pointer at least one of its own cycles before the level that tells the peer. Because a side runs again only after the synchronizers have carried that level and three more cycles, it never reads a pointer in transition. Both sides stay stopped while either request is set, so a core reset whose port has a stopped byte clock leaves the port cleared and waiting until the clock returns, while the other ports run. A byte side that restarts waits for the next burst.

Core write path
---------------

Port unpacker
~~~~~~~~~~~~~

The unpacker reads its buffer while it has room, one entry per cycle at most. It turns a header entry into a start request, a short entry into a short request, and an end entry into an end request, and packs payload bytes densely into 16-byte words. A word is requested when it holds 16 bytes, or at the packet's end with the remaining bytes. The unpacker presents one request at a time to the scheduler and waits for its answer. For a word, the answer is a bank and row, or a drop. The unpacker then sends the write through its own crossbar port and waits for the acknowledge before it presents the next request. When its buffer is cleared, the unpacker writes the word it has partly packed, if any, and then sends an end request marked truncated.

Write scheduler
~~~~~~~~~~~~~~~

The scheduler takes one request per cycle, round-robin between the four unpackers, and has at most one request of each port in its pipeline. A context write from the register file waits until the pipeline has drained and then passes through it alone, ahead of the ports, so requests before it use the old configuration and requests after it the new one. It holds a context table of CONTEXTS entries (configuration from CTX_CFG) and each context's state: frame-start timestamp, frame number, line count, whether a frame start was seen, and its open tile with word count, line, offset, last byte count and flags.

Requests are handled as follows.

- Start of a long packet: the enabled context with the same port, VC and DT, lowest number first, becomes the port's current context; with none, PORT_UNMATCHED and ``unmatched`` count it and the rest of the packet is dropped.
- Short packet: acts on every enabled context of the port and VC. A frame start (DT 0x00) first closes each one's open tile with ``forced``, then takes ``ts_value`` and the frame number and clears the line count. A frame end (DT 0x01) closes each open tile. Other short packets are counted only.
- Word: if the current context's open tile holds 64 words and a free tile exists, the full tile closes and the lowest-numbered free tile is allocated, as it is when there is no open tile. With no free tile, the word and the rest of the line are dropped, CTX_DROPS and ``pool_empty`` count it, and the tile already filled stays open and closes at the line's end with ``trunc``. The answer is bank = tile[4:2] and row = {tile[1:0], word index}. The tile records the line number and the word's offset in its line when it takes its first word.
- End: closes the open tile with ``end``, the CRC, truncated and overflow flags, adds one to the line count and updates the port counters.
- Context write (from the register file): closes the context's open tile with ``forced``, drops the rest of any line in progress on it, and clears its line count and its frame-start flag, so that its next tiles carry ``nofs`` until a frame start arrives.

A frame end closes tiles without ``forced``. When a short packet closes tiles of several contexts, it closes one tile per pass through the pipeline, and all of them take the timestamp of its last pass. The line count wraps at 16 bits.

A full tile closes only on the next request of its context, and a port sends that request only after its last write was acknowledged, so every word of a tile is written before the tile enters the queue. Each closed tile goes to the output merger's queue with a key and its descriptor fields, and CTX_TILES counts it. A tile of a context that has seen a frame start is keyed with that frame start's timestamp. A tile with ``nofs`` is keyed with ``ts_value`` as registered in the cycle that the tile closes, so it goes behind every queued tile of its own context while ``ts_value`` does not decrease, and its descriptor's ``ts`` field stays 0.

Tiles and banks
~~~~~~~~~~~~~~~

========  ==================  =====  ==============================================================
Memory    Macro               Count  Use
========  ==================  =====  ==============================================================
buffer    fakeregfile_64x64   4      one entry per 32-bit word, 64 entries
bank      fakeram_256x128     8      four tiles of 64 words; tile number {bank[2:0], slot[1:0]}
========  ==================  =====  ==============================================================

A bank read returns data on ``rd_out`` after the next edge, so read data is captured in the cycle after the access. Each SRAM's clock is gated in its wrapper by its enable (``ce_in``, ``wen_in``, ``ren_in``), because the Liberty views charge clock power on every edge and an idle SRAM should draw none. Both macros have a typical view only; their timing carries a 10% derate, and figures that rest on it are estimates.

Bank crossbar
~~~~~~~~~~~~~

Each port's write (valid, bank, row, 128-bit data) and the reader's read (valid, bank, row) travel from the corner to every bank pair through the same number of pipeline stages for every pair, data stage for stage with its request, and wait in a holding register at the pair. Each bank's arbiter grants one access per cycle: writes first, round-robin between ports, then the oldest waiting read. The grant and the address and data select fit in one core cycle, and the selected request drives the SRAM pins directly. The crossbar keeps an order queue of the pair that each read went to, and a pair's read can be granted only while that pair is at the head of the queue. Reads are therefore granted one at a time, in the order they were issued. A read held at its bank by writes is never overtaken by a later read, and two returns never meet on the return path. A granted write is acknowledged back to its port through the same number of stages for every pair. A granted read's data is captured at the pair and returns to the reader through a fixed number of stages, the same from every bank, so reads return in grant order.

Output merger
-------------

The queue holds up to 32 closed tiles sorted by key. An insert arrives through a register at the queue, so that the long wire from the scheduler stays out of the compare, and then takes two cycles: the first compares the new key with all entries in parallel, and also with the key being placed by the previous insert; the second shifts the entries behind the insertion point. A new key goes behind every equal key. A pop in either cycle moves the insertion point. Inserts can come in consecutive cycles.

The reader pops the head as soon as every read of the current tile has been issued, without waiting for their data, and then issues the new tile's reads in order. Each pop and each read reserves the next output FIFO slot in order, one reservation per cycle, and each needs a credit, that is, a slot not yet reserved. The FIFO holds 15 slots ahead of the output register, each with a 128-bit beat, the beat's context tag, a descriptor flag, a last flag, the byte count of a tile's last word and the tile number. Each read's data is written into its own slot when it returns. A descriptor's slot counts as filled at the pop, and its beat goes at the pop into a descriptor queue of 3 entries. The slots share one write bus: a return always has it, and in a cycle without a return the queue's oldest beat is written into its slot. When the output comes to a descriptor whose beat is still queued, the beat moves from the queue to the output register. Beats therefore leave in the order of reservation, and neither the output nor the reader waits for a descriptor to reach its slot. The reader pops no tile while the queue is full, which takes three descriptors reserved while reads returned in every cycle. Reads return in the order they were issued, and each return goes to the oldest slot that waits for data, stepping over descriptor slots.

A slot moves to the output register once it has been filled and the register is empty or its beat is being taken, and the bytes past the count of a tile's last word are cleared on the way. The slot's credit then returns to the reader. A read returns 5 cycles after it leaves the reader when no write holds its bank, and the loop from a reservation to its credit is 9 cycles, which the 15 slots cover with room for reads held by writes. No beat is dropped when ``out_ready`` falls, and the output drains one beat per cycle while tiles wait and ``out_ready`` is high. The tile goes back to the free pool when its last read returns.

Register access
---------------

``ahb_slave`` samples the address phase when ``hsel``, ``hready`` and ``htrans[1]`` are high, holds ``hreadyout`` low while the access is carried out, and returns OKAY or the two-cycle ERROR. ``reg_bridge`` carries one access at a time into ``clk_core`` with a four-phase request and acknowledge, address, write data and direction held steady from request to acknowledge, and read data held steady from acknowledge until the request falls. The core side reports ``core_ready`` to ``hclk`` through a ``sync_bit``. It is low during core reset. After its own reset, and whenever it sees ``core_ready`` low, the ``hclk`` side raises ``restart`` and starts no request until the core side has answered with ``restart_done`` and dropped it again. The core side raises ``core_ready`` only when that exchange has completed with the request low. The exchange keeps a request that was in flight across a reset from being carried out after its ERROR, and keeps a stale acknowledge from answering a new request. The ``hclk`` side answers ERROR without a request while ``core_ready`` is low, and ends a waiting request with ERROR when ``core_ready`` falls.

``reg_file`` holds the registers of the interface document. The interrupt level passes through a ``sync_bit`` into ``hclk``, and an ``hclk`` flop reset by ``hresetn`` drives ``irq``.

The read data is decoded from a registered select, one flop a global register (``u_regs.global_select``), and the bridge's 32 held read-data flops (``u_bridge.u_core_side.held_rdata``) share one clock gate, so the D pin of each is its read-data bit. PARAMS bits 23:20 hold the revision, which ``REVISION`` in ``rtl/reg_file.sv`` sets: 0 in releases 1.0 and 1.1, 1 in releases 1.2 and 1.3, 2 in release 1.4 and 3 in release 1.5. Releases 1.0 and 1.1 have no revision field and read 0 there. Release 1.2 adds the field as a metal-only change on release 1.1's layout, in which bit 20 becomes the OR of the read-data bit and PARAMS' select, built from two spare cells as ``NAND2(INV(access_rdata[20]), select_n)`` with ``select_n`` the QN output of the select flop. Release 1.3 makes the same change with the select buffered by two spare inverters and only the changed nets routed. Release 1.4, a new mask set for lower power, writes the field in ``rtl/``. Release 1.5, a new mask set, changes the lane merger's drop after a bad last word, the key of a tile with ``nofs`` and the output merger's reader.

Clocks and resets
-----------------

==============  ================  ===========  ========================================================
Clock           Port              Period       Domain
==============  ================  ===========  ========================================================
clk_core        clk_core          0.8889 ns    everything after the buffers, SRAM read side
rx_byteclkN     rx_byteclkN       3.2 ns       capture, merger, decoder, buffer write side of port N
hclk            hclk              2.5 ns       AHB slave, bridge ``hclk`` side, ``irq`` flop
==============  ================  ===========  ========================================================

The clocks are asynchronous to each other. In ``shift`` every clock port carries the 100 MHz test clock.

Each reset input passes through its domain's ``reset_sync``, two flops with no asynchronous reset, because no ASAP7 scan flop has one. The synchronized reset is active high, held inactive while ``test_mode`` is 1, and used synchronously. The minimum length is 4 cycles of the domain's clock: two cover the synchronizer and the rest is margin, because every handshake that a reset must clear is held by a level until the peer answers.

Crossings
~~~~~~~~~

==========================  ===============  ===============  ==========================================
Signal                      From             To               Scheme
==========================  ===============  ===============  ==========================================
buffer write pointer, Gray  rx_byteclkN      clk_core         two-flop synchronizer per bit
buffer read pointer, Gray   clk_core         rx_byteclkN      two-flop synchronizer per bit
clear req and ack           both ways        both ways        two-flop synchronizer
buffer read data            rx_byteclkN      clk_core         through the two-clock SRAM, qualified by the pointers
bridge request              hclk             clk_core         two-flop synchronizer
bridge acknowledge, ready   clk_core         hclk             two-flop synchronizer
bridge restart              hclk             clk_core         two-flop synchronizer
bridge restart done         clk_core         hclk             two-flop synchronizer
bridge address, data        hclk, clk_core   the other        held steady, qualified by request and acknowledge
interrupt level             clk_core         hclk             two-flop synchronizer, then an ``hclk`` flop
resets                      pins             each domain      ``reset_sync``
==========================  ===============  ===============  ==========================================

Modes and test
--------------

``func`` runs the clocks above with ``test_mode`` and ``scan_en`` at 0. ``shift`` holds both at 1, so clock gates are transparent and the synchronized resets are inactive. Synthesis gates the clock of every group of at least 16 registers with a common enable (Yosys ``clockgate`` with ``ICGx1_ASAP7_75t_R``, its SE pin on ``test_mode``), and the SRAM wrappers gate the macro clocks. A register whose synchronous reset comes before its enable has its enable widened to cover the reset first (enable or reset, ``dfflegalize`` to the enable-first form), so that its group can be gated and the reset still reaches it through the gate, also while its enable is low. The bank pairs' read queues, whose entries load 9 registers at a time, and the port unpackers' words, which load a byte at a time, are gated from 8 registers (``CLOCK_GATE_SMALL_GROUPS``). Other groups below 16 keep an enable multiplexer, since gating all of them took release 1.4's starting utilization below 53.5%. In release 1.5 synthesis gives 345 gates and lists each with its enable and registers in ``synth_clock_gates.txt`` of the synthesis reports. A gated group therefore has either no reset or an enable that covers its reset. Idle units stop through the enables of their leaf gates, and no gate is placed above a branch of the tree. The flow swaps every flop for an SDFH scan flop after synthesis and stitches 16 chains by location: chains 0 to 10 in ``clk_core``, 11 to 14 in ``rx_byteclk0`` to ``rx_byteclk3``, and 15 in ``hclk``. No chain crosses a domain, and none ends on the first stage of a synchronizer. The two static test signals get planned buffer trees of ``BUFx4f`` cells, each driving at most 24 loads that lie together in a band of rows (flow/scripts/fanout_tree.tcl): ``scan_en``'s at placement, and ``test_mode``'s at the clock-tree stage, after the tree builder has split the clock gates into clones beside their registers (1,234 gates in the derivative outline's build), since a tree built before that would gain the clones' loads.

Timing levels
-------------

``csi_capture`` is one level: a single flat netlist and layout with no hardened partition inside it, so sign-off times it as a whole at each corner and mode. Flat timing across a hierarchy of partitions, with views of each, does not apply to it.

Sizing
------

``CONTEXTS`` is a parameter of the top, from 8 to 24. It sets the context table, the context state and the per-context registers and counters. The tile pool is fixed by the banks.

The first synthesis, with ``CONTEXTS`` = 16, gave 81,228 instances (18,319 flops, 11,500 um2 of cells before the scan swap), against the 50,000 instances of the requirements' estimate. Most of the flops are in storage that the function needs at its stated size: the tile queue (32 entries of a 64-bit key and a descriptor), the output FIFO, the crossbar's holding registers at the four bank pairs, and the context state. ``CONTEXTS`` is therefore set to 8, the value nearest 50,000 instances, which gives 74,847 instances (16,602 flops, 10,560 um2 of cells before scan). No function was cut or padded to reach a size.

The planned size of the level is therefore about 77,000 synthesized instances at ``CONTEXTS`` = 8 (the frozen RTL gives 76,784 with the macros). Sign-off's size check holds the synthesized netlist, buffers and ties aside, to 1.5 times the ``cells`` figure of the limits (100,000). The cell count of the final database, which adds the clock trees, hold and repair buffers and fill, is reported as a figure and is not a limit.

RTL freeze and outline
----------------------

The RTL under ``rtl/`` is frozen as of commit ``ccb9663``, whose last change was the clear handshake of the port buffer after the buffer-clear proof found a stale acknowledge. From freeze on, an RTL change needs a reason from a report, a review or a failing test, and the change names it.

Release 1.5 mends three defects seen at the ports: a drop set by the late end of a one-cycle burst that took the next burst (``lane_merger``), a tile without a frame start keyed ahead of its own context's queued tiles (``write_scheduler``), and an output idle for a read round trip at every tile (``tile_reader``, ``output_fifo``, ``bank_crossbar``). PARAMS reads revision 3. Each has its own run in the testbench (``stray_burst``, ``context_write_order`` and ``output_rate``), which fails on release 1.4's RTL. A descriptor that met a read return then waited for a cycle without one and stopped the reader, so a short tile behind a full one left the output idle; the output FIFO's descriptor queue (``output_fifo``) mends it, with its own run (``short_tiles``). Its freeze is declared on the commit that ends these changes, which also holds the tile ownership proof of the new reader and FIFO; the commit message names it, and the README gives its hash.

Release 1.4 changes the RTL again for power, and its freeze is declared on the commit that ends those changes, ``1876367``. Only enables, gating and isolation may change, and the register map, every port's cycle behaviour, ``CONTEXTS`` and the sizes stay release 1.3's. The RTL change is the revision field (PARAMS reads 2); the gating changes are synthesis settings (``flow/scripts/synth.tcl``, ``flow/config.mk``), each named by its row of the power table in runs/power-recovery.rst.

Releases 1.2 and 1.3 changed the function after release 1.1 was signed off, and did it as an ECO: ``rtl/``, ``tb/``, the flow and ``signoff/csi_capture.toml`` stay as at ``fe83bed``, so that ``make`` still builds release 1.1's final database, and the RTL and testbench changes were patches that ``make`` applied to copies under the build folder. Their ECO stage and sign-off configuration are no longer on main, and release 1.3 is rebuilt from its own commit, ``9823926``.

The frozen RTL synthesizes to 76,784 cells with the macros. The outline is sized so that the frozen netlist fills 54% of the L-shaped core at the start of placement, the requirements' starting utilization.

Release 1.0 (commit ``3537699``) got this wrong: it made the L-shaped die, not the core, about 44,942 um2, and the 1.08 um core margin then left a core of 44,208 um2, which the netlist filled to 54.9%. Its floorplan check held the figure to 54.9% within a point, the frozen outline's own figure, so it could not see the miss; and that check left the tap cells out while the utilization own check counted them. Release 1.1 corrects the outline as follows.

The cell area is measured once, by ``scripts/core_utilization.py``, which the floorplan check and the utilization own check both use: every standard cell with the tap cells counted (they take sites in the rows like any other cell), fill and decap (LEF class CORE SPACER) left out, and the macros, over the area of the database's core polygon. On the floorplan database of the frozen netlist (``2_floorplan.odb`` of the release 1.1 run, runs/derivative-outline.rst) it gives:

======================  ========================================
Part                    Area
======================  ========================================
standard cells          11,858.1 um2 (77,242 instances, tie cells included)
tap cells               242.0 um2 (8,300 instances)
macros                  12,172.2 um2 (8 banks and 4 port buffers)
total                   24,272.3 um2
======================  ========================================

For a bounding box W by H whose notch is its lower-left quarter, W/2 by H/2, and a core margin m of 1.08 um, the L-shaped core is

   core = (W - 2m)(H - 2m) - WH/4

and the starting utilization is 24,272.3 um2 over that. At 54.0% the core must be 44,949 um2. The notch corner and both halves of each notch edge lie on the placement grid, so that the lane slots of each port start on a site and a row: H is a multiple of 1.08 um (two rows for each half of the notch's right edge) and W of 0.216 um (two sites for each half of its top edge). A step of H moves the figure by about 0.24 point and a step of W by about 0.046 point, so H is chosen first and W then brings the figure to 54.0%. The table gives the neighbours on that grid:

=====================  ============  ============  ============
H \ W (um)             255.744       255.960       256.176
=====================  ============  ============  ============
238.68                 54.28%        54.23%        54.19%
239.76                 54.03%        **53.99%**    53.94%
240.84                 53.79%        53.74%        53.69%
=====================  ============  ============  ============

Release 1.1's documents gave 239.22 and 240.30 um as the neighbouring heights, which are half-grid steps of 0.54 um, and a step of 0.12 point for them. The comment on the outline in ``flow/config.mk`` has the same 0.12 figure and is left as release 1.1 froze it.

The outline of release 1.1 (``OUTLINE_WIDTH``, ``OUTLINE_HEIGHT``, ``NOTCH_WIDTH`` and ``NOTCH_HEIGHT`` in ``flow/config.mk``):

======================  ========================================
Figure                  Value
======================  ========================================
bounding box            255.96 x 239.76 um, 61,369 um2
notch (lower left)      127.98 x 119.88 um
L-shaped die            46,027 um2
L-shaped core           44,961 um2, 1.08 um inside the die edge
starting utilization    53.99%, measured on the floorplan database
======================  ========================================

Release 1.1's floorplan check held the measured figure to 54.0% within 0.1 point. From release 1.4 on the outline is fixed, no longer sized from the area, so the floorplan check and the utilization own check hold the requirements' band of 53.5 to 54.5%, and their spoilt inputs fall below and above it. The bounding box lies in the locked band of 61,200 to 61,500 um2. Release 1.0's outline was 254.016 x 237.6 um with a 127.008 x 118.8 um notch, a 44,208 um2 core and 54.9%.
