"""Reference model of csi_capture: packets, header ECC, CRC, contexts, tiles and registers."""

MASK32 = 0xFFFFFFFF

ECC_COLUMNS = [
    0x07, 0x0B, 0x0D, 0x0E, 0x13, 0x15, 0x16, 0x19, 0x1A, 0x1C,
    0x23, 0x25, 0x26, 0x29, 0x2A, 0x2C, 0x31, 0x32, 0x34, 0x38,
    0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E,
]

TILE_WORDS = 64
TILES = 32
FIFO_DEPTH_BYTES = 4

IRQ_ECC = 1 << 0
IRQ_CRC = 1 << 1
IRQ_OVERFLOW = 1 << 2
IRQ_POOL = 1 << 3
IRQ_UNMATCHED = 1 << 4
IRQ_ALIGN = 1 << 5

FLAG_END = 1 << 0
FLAG_CRC = 1 << 1
FLAG_TRUNC = 1 << 2
FLAG_CORR = 1 << 3
FLAG_FORCED = 1 << 4
FLAG_OVF = 1 << 5
FLAG_NOFS = 1 << 6

PORT_COUNTERS = ["packets", "corrected", "ecc_errors", "crc_errors", "overflows", "unmatched", "align"]


def ecc_parity(data26):
    parity = 0
    for bit, column in enumerate(ECC_COLUMNS):
        if (data26 >> bit) & 1:
            parity ^= column
    return parity


def crc16(payload):
    crc = 0xFFFF
    for byte in payload:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0x8408 if crc & 1 else 0)
    return crc


def mix(seq, word, group):
    x = (seq * 0x9E3779B1) ^ (word * 0x85EBCA77) ^ (group * 0xC2B2AE3D)
    x &= MASK32
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & MASK32
    x ^= x >> 12
    return x


def payload_byte(seq, index):
    word = index >> 4
    position = index & 15
    if position < 2:
        return (seq >> (8 * position)) & 0xFF
    if position < 4:
        return (word >> (8 * (position - 2))) & 0xFF
    return (mix(seq, word, position >> 2) >> (8 * (position & 3))) & 0xFF


def payload(seq, length):
    return [payload_byte(seq, i) for i in range(length)]


def header_word(vc, dt, wc):
    data = (dt & 0x3F) | ((vc & 3) << 6) | ((wc & 0xFFFF) << 8) | (((vc >> 2) & 3) << 24)
    parity = ecc_parity(data)
    return (data & 0xFFFFFF) | (parity << 24) | (((data >> 24) & 3) << 30)


def decode_header(word):
    """Return (status, vc, dt, wc) with status 'good', 'corrected' or 'error'."""
    data = (word & 0xFFFFFF) | (((word >> 30) & 3) << 24)
    received = (word >> 24) & 0x3F
    syndrome = received ^ ecc_parity(data)
    status = "good"
    if syndrome:
        status = "corrected"
        if syndrome in ECC_COLUMNS:
            data ^= 1 << ECC_COLUMNS.index(syndrome)
        elif bin(syndrome).count("1") != 1:
            return "error", 0, 0, 0
    dt = data & 0x3F
    vc = ((data >> 6) & 3) | (((data >> 24) & 3) << 2)
    wc = (data >> 8) & 0xFFFF
    return status, vc, dt, wc


class Packet:
    """One burst as the testbench drives it."""

    ALIGN_NONE = 0
    ALIGN_FIFTH_BYTE = 1
    ALIGN_RERISE = 2

    def __init__(self, port, vc, dt, wc, seq=0, header_xor=0, crc_xor=0, send_bytes=None,
                 skew=(0, 0, 0, 0), gap=4, align=ALIGN_NONE):
        self.port = port
        self.vc = vc
        self.dt = dt
        self.wc = wc
        self.seq = seq
        self.header_xor = header_xor
        self.crc_xor = crc_xor
        self.send_bytes = send_bytes
        self.skew = tuple(skew)
        self.gap = gap
        self.align = align

    def long(self):
        return self.dt >= 0x10

    def stream(self):
        header = header_word(self.vc, self.dt, self.wc) ^ self.header_xor
        data = [(header >> (8 * i)) & 0xFF for i in range(4)]
        if self.long():
            body = payload(self.seq, self.wc)
            crc = crc16(body) ^ self.crc_xor
            data += body + [crc & 0xFF, crc >> 8]
        if self.send_bytes is not None:
            data = data[:self.send_bytes]
        return data

    def fault_kind(self):
        return self.align & 3

    def fault_lane(self):
        return self.align >> 2

    def lane_cycles(self):
        """Per-cycle (valid mask, data word) for the burst, without the gap.

        The alignment faults put one lane five cycles ahead of the others, or make one
        lane's valid fall after its first byte and rise again a cycle later.
        """
        data = self.stream()
        lanes = [data[lane::4] for lane in range(4)]
        kind = self.fault_kind()
        faulty = self.fault_lane()
        starts = list(self.skew)
        if kind == Packet.ALIGN_FIFTH_BYTE:
            starts = [0 if lane == faulty else 5 for lane in range(4)]
        if kind == Packet.ALIGN_RERISE:
            starts = [0 if lane == faulty else 3 for lane in range(4)]
        length = max(starts[lane] + len(lanes[lane]) + (1 if kind == Packet.ALIGN_RERISE and lane == faulty else 0)
                     for lane in range(4))
        cycles = []
        for cycle in range(length):
            valid = 0
            word = 0
            for lane in range(4):
                index = cycle - starts[lane]
                if kind == Packet.ALIGN_RERISE and lane == faulty:
                    index = 0 if cycle == 0 else (-1 if cycle == 1 else cycle - 1)
                if 0 <= index < len(lanes[lane]):
                    valid |= 1 << lane
                    word |= lanes[lane][index] << (8 * lane)
            cycles.append((valid, word))
        return cycles


class Tile:
    def __init__(self, context, frame, fs_id, line, offset, seq, flags):
        self.context = context
        self.frame = frame
        self.fs_id = fs_id
        self.line = line
        self.offset = offset
        self.words = 0
        self.last_bytes = 0
        self.seq = seq
        self.flags = flags

    def bytes_field(self):
        return self.last_bytes & 15


class Context:
    def __init__(self):
        self.enable = 0
        self.port = 0
        self.vc = 0
        self.dt = 0
        self.fs_seen = False
        self.frame = 0
        self.fs_id = -1
        self.line = 0
        self.open = None
        self.tiles_count = 0
        self.drops = 0


class CaptureModel:
    """Functional model: what leaves the output per context, and the registers."""

    def __init__(self, contexts=16):
        self.contexts = [Context() for _ in range(contexts)]
        self.ports = [{name: 0 for name in PORT_COUNTERS} for _ in range(4)]
        self.irq_status = 0
        self.tiles = [[] for _ in range(contexts)]
        self.closed_order = []
        self.pool_free = TILES
        self.hold = False

    def write_config(self, index, value):
        context = self.contexts[index]
        self.close(index, FLAG_FORCED)
        enable = value & 1
        if enable and not context.enable:
            context.fs_seen = False
            context.fs_id = -1
            context.frame = 0
        context.enable = enable
        context.port = (value >> 4) & 3
        context.vc = (value >> 8) & 15
        context.dt = (value >> 16) & 0x3F

    def set_hold(self, hold):
        self.hold = hold
        if not hold:
            self.pool_free = TILES - sum(1 for c in self.contexts if c.open is not None)

    def close(self, index, flags):
        context = self.contexts[index]
        tile = context.open
        if tile is None:
            return
        tile.flags |= flags
        if not context.fs_seen:
            tile.flags |= FLAG_NOFS
        self.tiles[index].append(tile)
        self.closed_order.append(tile)
        context.open = None
        context.tiles_count += 1
        if not self.hold:
            self.pool_free += 1

    def send(self, packet, fs_id):
        counters = self.ports[packet.port]
        if packet.align != Packet.ALIGN_NONE:
            counters["align"] += 1
            self.irq_status |= IRQ_ALIGN
            return
        data = packet.stream()
        assert len(data) >= 4
        header = data[0] | (data[1] << 8) | (data[2] << 16) | (data[3] << 24)
        status, vc, dt, wc = decode_header(header)
        if status == "error":
            counters["ecc_errors"] += 1
            self.irq_status |= IRQ_ECC
            return
        counters["packets"] += 1
        corrected = status == "corrected"
        if corrected:
            counters["corrected"] += 1
        live = [i for i, c in enumerate(self.contexts)
                if c.enable and c.port == packet.port and c.vc == vc]
        if dt < 0x10:
            for index in live:
                context = self.contexts[index]
                if dt == 0x00:
                    self.close(index, FLAG_FORCED)
                    context.fs_seen = True
                    context.frame = wc
                    context.fs_id = fs_id
                    context.line = 0
                elif dt == 0x01:
                    self.close(index, 0)
            return
        matches = [i for i in live if self.contexts[i].dt == dt]
        body = data[4:]
        received = body[:wc]
        truncated = len(body) < wc + 2
        crc_error = False
        if not truncated:
            crc_error = crc16(received) != (body[wc] | (body[wc + 1] << 8))
        if not matches:
            counters["unmatched"] += 1
            self.irq_status |= IRQ_UNMATCHED
            if crc_error:
                counters["crc_errors"] += 1
                self.irq_status |= IRQ_CRC
            return
        index = matches[0]
        context = self.contexts[index]
        line_flags = FLAG_CORR if corrected else 0
        dropped = False
        words = (len(received) + 15) // 16
        for word in range(words):
            count = min(16, len(received) - 16 * word)
            tile = context.open
            if tile is not None and tile.words == TILE_WORDS:
                if self.pool_free == 0:
                    dropped = True
                    break
                self.close(index, 0)
                tile = None
            if tile is None:
                if self.pool_free == 0:
                    dropped = True
                    break
                self.pool_free -= 1
                frame = context.frame if context.fs_seen else 0
                tile = Tile(index, frame, context.fs_id if context.fs_seen else -1,
                            context.line, word, packet.seq, line_flags)
                context.open = tile
            tile.words += 1
            tile.last_bytes = count
        if dropped:
            context.drops += 1
            self.irq_status |= IRQ_POOL
        end_flags = FLAG_END
        if crc_error:
            end_flags |= FLAG_CRC
        if truncated or dropped:
            end_flags |= FLAG_TRUNC
        self.close(index, end_flags)
        context.line += 1
        if crc_error:
            counters["crc_errors"] += 1
            self.irq_status |= IRQ_CRC

    def registers(self):
        """Expected (address, value) of every counter and status register."""
        values = []
        for port in range(4):
            for i, name in enumerate(PORT_COUNTERS):
                values.append((0x100 + 32 * port + 4 * i, min(self.ports[port][name], 0xFFFF)))
        for index, context in enumerate(self.contexts):
            base = 0x400 + 16 * index
            config = context.enable | (context.port << 4) | (context.vc << 8) | (context.dt << 16)
            values.append((base, config))
            values.append((base + 4, (context.frame & 0xFFFF) | ((context.line & 0xFFFF) << 16)))
            values.append((base + 8, min(context.tiles_count, 0xFFFF)))
            values.append((base + 12, min(context.drops, 0xFFFF)))
        values.append((0x008, self.irq_status))
        values.append((0x010, TILES))
        return values
