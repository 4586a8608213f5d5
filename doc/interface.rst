Interface
=========

``csi_capture`` has four camera ports on forwarded byte clocks, an output stream and a timestamp input on ``clk_core``, an AHB-Lite register port on ``hclk``, and scan ports. Every input is sampled on the rising edge of the clock named for it. This page gives every port and register, and the outcome wherever two requests can meet on one resource.

Ports
-----

Camera ports (N is 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ======  ==============  =====================================================
Port               Dir    Width   Clock           Meaning
=================  =====  ======  ==============  =====================================================
rx_byteclkN        in     1       (clock)         byte clock forwarded by the PHY, 312.5 MHz
rxN_rst_n          in     1       asynchronous    reset of the port's byte domain, active low
rxN_data           in     32      rx_byteclkN     lane L byte at bits 8L+7 to 8L
rxN_valid          in     4       rx_byteclkN     lane L byte valid at bit L
=================  =====  ======  ==============  =====================================================

A transmission (burst) holds exactly one CSI-2 packet. On each lane, valid rises once at the start of the burst, stays high for one byte per cycle, and falls once. Lane L carries bytes L, L+4, L+8 and so on of the packet, so lanes end at most one byte apart. The first valid byte of the four lanes may arrive in different cycles, at most 3 byte-clock cycles apart. Between the last valid byte of one burst (on any lane) and the first of the next, every valid is low for at least 4 cycles.

``rx_byteclkN`` may stop between bursts. A burst that finds room in the port's buffer reaches the core once the clock has run 8 cycles after its last valid byte, or else when the clock runs again.

A packet starts with its 4-byte header. Byte 0 is the data identifier (DT in bits 5:0, VC[1:0] in bits 7:6), bytes 1 and 2 are the word count WC (low byte first), and byte 3 holds the ECC in bits 5:0 and VCX, which is VC[3:2], in bits 7:6. A long packet (DT 0x10 and above) continues with WC payload bytes and a 2-byte CRC, low byte first. A short packet (DT 0x00 to 0x0F) ends after its header, and its WC field is a 16-bit data field (the frame number for a frame start).

Output stream
~~~~~~~~~~~~~

=============  =====  ======  =================================================================
Port           Dir    Width   Meaning
=============  =====  ======  =================================================================
out_valid      out    1       a beat is presented
out_ready      in     1       the DMA takes the beat
out_data       out    128     descriptor or payload data
out_tag        out    5       context number of the tile
out_desc       out    1       this beat is the tile's descriptor
out_last       out    1       this beat is the tile's last data beat
=============  =====  ======  =================================================================

A beat transfers on each rising edge of ``clk_core`` at which ``out_valid`` and ``out_ready`` are both high. While ``out_valid`` is high and the beat has not transferred, ``out_data``, ``out_tag``, ``out_desc`` and ``out_last`` hold. Each tile leaves as one descriptor beat followed by its data beats, with no beat of another tile between them. ``out_valid`` never waits for ``out_ready``.

Descriptor beat (``out_desc`` = 1):

=========  ======  ============================================================================
Bits       Field   Meaning
=========  ======  ============================================================================
63:0       ts      ``ts_value`` sampled at the context's last frame start
79:64      frame   frame number from that frame start's data field
95:80      line    line number within the frame (0 for the first long packet after frame start)
107:96     offset  index of the tile's first data word within its line, in 16-byte words
114:108    words   number of data beats, 1 to 64
118:115    bytes   valid bytes in the last data beat, 0 meaning 16
119        end     the tile was closed by its line's end
120        crc     the line's CRC failed (only with ``end``)
121        trunc   the line is incomplete: lanes stopped, buffer overflow, a reset, or no free tile
122        corr    the line's header had a corrected single-bit error
123        forced  the tile was closed by a frame start or a context write, not by its line's end. A tile closed by a context write carries ``trunc`` only if its line had already lost a word for want of a tile.
124        ovf     the port's buffer overflowed during this line
125        nofs    no frame start was seen since the context's last CTX_CFG write, so ts and frame are 0
127:126    zero    always 0
=========  ======  ============================================================================

Data beats carry payload bytes in order, the first at bits 7:0. Bytes past ``bytes`` in the last beat are 0.

Timestamp
~~~~~~~~~

=============  =====  ======  =================================================================
Port           Dir    Width   Meaning
=============  =====  ======  =================================================================
ts_value       in     64      time from the time-sync unit, on ``clk_core``
=============  =====  ======  =================================================================

A frame start takes ``ts_value`` as registered at the input on some ``clk_core`` edge after the frame start's last byte reached the lane pins and before any tile of the new frame leaves. The testbench holds ``ts_value`` steady around frame starts, or checks the value against that window.

Register port
~~~~~~~~~~~~~

AHB-Lite slave on ``hclk`` with ``hresetn``: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready`` in, and ``hrdata[31:0]``, ``hreadyout``, ``hresp`` out. ``irq`` is an ``hclk`` output, active high.

Only word transfers (``hsize`` = 2) to word-aligned addresses are served. Every other NONSEQ or SEQ transfer gets the two-cycle ERROR response, and so does every transfer while the core is in reset (see Resets). A served transfer inserts at most 10 wait states while it crosses into ``clk_core`` and back, and then gives OKAY. Transfers complete in order, and each one takes effect in the core before the next starts, so a read after a write to the same register returns the written value. IDLE and BUSY transfers get a zero-wait OKAY.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=============  =====  ======  ====================================================================
Port           Dir    Width   Meaning
=============  =====  ======  ====================================================================
clk_core       in     1       core clock, 1.125 GHz
core_rst_n     in     1       core reset, asynchronous, active low
hclk           in     1       register port clock, 400 MHz
hresetn        in     1       register port reset, asynchronous, active low
test_mode      in     1       0 in function; 1 makes clock gates transparent and holds resets off
scan_en        in     1       scan shift enable
scan_in        in     16      scan chain inputs
scan_out       out    16      scan chain outputs, 0 in the RTL and the last flop of each chain in the netlist
=============  =====  ======  ====================================================================

Registers
---------

Addresses are byte offsets in ``haddr[11:0]``. Unlisted addresses read 0 and ignore writes, with an OKAY response. Bits that a register's row does not list read 0 and ignore writes. RO registers ignore writes unless the table says that a write clears them. At power-up and after a core reset every register reads 0, except ID, PARAMS and POOL (32 free tiles, none waiting). Counters are 16 bits wide, stop at 0xFFFF, and read in bits 15:0.

=============  ===============  ======  =========================================================
Offset         Name             Access  Contents
=============  ===============  ======  =========================================================
0x000          ID               RO      0x43534932
0x004          PARAMS           RO      bits 7:0 CONTEXTS, bits 15:8 tiles (32), bits 19:16 ports (4), bits 23:20 revision
0x008          IRQ_STATUS       W1C     event bits, below
0x00C          IRQ_ENABLE       RW      one enable for each IRQ_STATUS bit
0x010          POOL             RO      bits 5:0 free tiles, bits 13:8 tiles waiting in the queue
0x100 + 32P    PORT_PACKETS     RC      packets whose header was good or corrected, port P
0x104 + 32P    PORT_CORRECTED   RC      headers with a corrected single-bit error
0x108 + 32P    PORT_ECC_ERRORS  RC      headers with an uncorrectable error (packet dropped)
0x10C + 32P    PORT_CRC_ERRORS  RC      long packets whose CRC failed, matched or not
0x110 + 32P    PORT_OVERFLOWS   RC      packets cut or lost by a full port buffer
0x114 + 32P    PORT_UNMATCHED   RC      long packets that matched no enabled context
0x118 + 32P    PORT_ALIGN       RC      bursts dropped because the lanes could not be aligned
0x400 + 16C    CTX_CFG          RW      bit 0 enable, bits 5:4 port, bits 11:8 VC, bits 21:16 DT
0x404 + 16C    CTX_FRAME        RO      bits 15:0 frame number (0 from a CTX_CFG write or a core reset until the context's next frame start), bits 31:16 line count
0x408 + 16C    CTX_TILES        RC      tiles of context C handed to the output queue
0x40C + 16C    CTX_DROPS        RC      lines cut short because no tile was free
=============  ===============  ======  =========================================================

RC means read-only, and any write clears the counter. C runs from 0 to CONTEXTS-1; addresses of higher contexts read 0.

The revision field of PARAMS tells software which release of the block it runs on:

=======  ========  ==========================================================================
Release  Revision  Change
=======  ========  ==========================================================================
1.0      0         first release
1.1      0         new outline at 54% starting utilization
1.2      1         revision field, a metal-only change on release 1.1
1.3      1         the same change on release 1.1, confined to its nets
1.4      2         lower power on the same function, a new mask set
1.5      3         lane merger, tile queue key and output reader mended, a new mask set
=======  ========  ==========================================================================

IRQ_STATUS bits (W1C: writing 1 clears the bit):

===  ============  ================================================================
Bit  Name          Set when
===  ============  ================================================================
0    ecc_error     a header had an uncorrectable error
1    crc_error     a long packet's CRC failed
2    overflow      a port buffer dropped an entry
3    pool_empty    a line was cut because no tile was free
4    unmatched     a long packet matched no enabled context
5    align_error   a burst was dropped for lane alignment
===  ============  ================================================================

``irq`` is high while any bit is set in both IRQ_STATUS and IRQ_ENABLE. It follows the core's registers through a synchronizer into ``hclk``, 2 to 4 ``hclk`` cycles later.

Outcomes where requests meet
----------------------------

=================================================  ===========================================================================
Case                                               Outcome
=================================================  ===========================================================================
Two camera ports write one bank in one cycle       One write is granted per bank per cycle, round-robin between ports. The other waits; no data is lost. The order is free.
A write and a read meet at one bank                The write is granted, and the read waits at its bank. Reads are granted in the order they were issued, so no later read, of the same tile or the next, overtakes it, and the beats of two tiles never interleave.
Queue insert meets a pop                           Both happen. The popped tile is the head before the insert, and the inserted tile is placed among the rest.
Two inserts in consecutive cycles                  Both take their sorted places. A tile goes behind every queued tile with an equal timestamp, so each context's tiles leave in the order they were closed, while ``ts_value`` does not decrease. A tile with ``nofs`` is keyed with ``ts_value`` as registered in the cycle that the tile closes, so it too goes behind every queued tile of its own context, and its descriptor's ``ts`` stays 0.
Two contexts match one long packet                 The lowest-numbered enabled context takes it.
A short packet and several contexts                It acts on every enabled context with the packet's port and VC, whatever their DT.
An AHB access during core reset                    ERROR response; the core sees nothing.
An AHB access that meets a core reset              ERROR response. A write may or may not have reached the core before the reset cleared it. A transfer that the core carried out before the reset reached it ends with OKAY, up to 5 ``hclk`` cycles after ``core_rst_n`` falls.
A write to CTX_CFG of a live context               Takes effect for the next packet. The context's open tile, if any, is closed with ``forced``, the rest of a line in progress on it is dropped, and its line count and frame start are cleared.
A counter increments in the cycle of its clear     The clear wins, and the count restarts at 0.
An event in the cycle of its W1C                   The event wins, and the bit stays set.
A port buffer is full                              The entry is dropped, and the rest of that packet too. Its line ends with ``trunc`` and ``ovf``, and PORT_OVERFLOWS counts it and every packet lost before space returned, up to 255 for one overflow.
No tile is free for a line's next word             The word and the rest of the line are dropped, and CTX_DROPS counts the line. The tile already filled closes at the line's end with ``end``, ``trunc`` and the line's ``crc``, its ``bytes`` that of its own last beat.
=================================================  ===========================================================================

Resets
------

Each reset is an asynchronous input, synchronized inside the block, and must be held low for at least 4 cycles of its own clock, with that clock running. The resets can be applied in any order and overlap in any way.

=============  ==========================================================================================
Reset          What a reset of this domain alone does
=============  ==========================================================================================
rxN_rst_n      Port N's lane logic restarts and waits for the next burst. The entries of port N that the core has not yet read are discarded, the line in progress ends as truncated, and the other ports run on.
core_rst_n     Every register returns to its power-up value, so every context is disabled. The queue and the tile pool are cleared, and the output stream holds ``out_valid`` low. Each camera port discards its packet in progress and accepts nothing until the core is out of reset and the port's buffer has been cleared. AHB transfers get ERROR.
hresetn        The AHB slave, the ``hclk`` side of the register bridge and the ``irq`` flop reset. Core registers keep their values. A transfer cut by the reset may or may not have taken effect, and a write cut in its data phase can be carried out with whatever ``hwdata`` the master drives while it is itself in reset, because the slave leaves reset two or three cycles after the pin.
=============  ==========================================================================================

A camera port whose byte clock is stopped during a core reset keeps its buffer cleared and waits. When its clock returns, the port restarts with its next burst, and the other ports are not delayed.

After a reset is released, AHB transfers get OKAY and bursts are taken whole from the times below, at the clock frequencies given under Ports. A time counts from the rising edge of the reset pin to the sampled address phase of the transfer, or to the first valid byte of the burst at the lane pins. An earlier transfer may get ERROR, and an earlier burst may be dropped.

=============  ========================================================================================  ============================
Reset          AHB transfers get OKAY                                                                    A burst is taken whole
=============  ========================================================================================  ============================
rxN_rst_n      throughout                                                                                from 28.8 ns, on port N
core_rst_n     from 27 ns                                                                                from 28.3 ns, on every port
hresetn        from 7.5 ns, or from 17.5 ns where ``core_rst_n`` was released while ``hresetn`` was low  throughout
=============  ========================================================================================  ============================

After a core reset the core side of the register bridge reports ready only once a restart level from the ``hclk`` side has come and gone (doc/specification.rst, register access). The ``hclk`` side holds that level high while it is itself in reset, and answers every transfer ERROR until it sees ready. Where ``core_rst_n`` was released while ``hresetn`` was low, the exchange therefore starts from ``hresetn``: the ``hclk`` side leaves reset at the second ``hclk`` edge after the pin rises and drops its restart level at the third, or later where the core's answer reaches it late (a core reset released less than 3 ``clk_core`` cycles, 2.7 ns, before ``hresetn``); the core raises ready at its third edge after the level falls, and the ``hclk`` side sees ready at its second edge after that. At the worst phases of the two clocks the first OKAY comes at most 6 ``hclk`` cycles (15.0 ns) after ``hresetn`` rises in the first case and less than 7 (17.5 ns) in the second. Both ``hresetn`` times count each two-flop synchronizer as passing a level at the second edge of its clock after the level changes; a first flop that resolves late adds one cycle of its clock for each synchronizer on the way.

