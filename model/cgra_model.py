"""Reference model of the Palatka-CGRA tile, bit-exact at the stream and APB ports."""

from dataclasses import dataclass, field

import benes

N_CPE = 8
N_MPE = 4
PORTS = 16
MPE_PORT = 12
CONTEXTS = 4
CLUSTERS = 4
MIN_SLOT = 16
MAX_SLOT = 64
FLOW_ROWS = 128
HEADER_AREAS = 32
TABLE_ENTRIES = 2048
TILE_ID = 0x43475241
MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF

OPCODES = {
    "pass": 0, "add": 1, "sub": 2, "addc": 3, "and": 4, "or": 5, "xor": 6, "andn": 7,
    "shl": 8, "shr": 9, "eq": 10, "ltu": 11, "sel": 12, "minu": 13, "passb": 14, "swap": 15,
}
B_SOURCES = {
    "r0": 0, "r1": 1, "imm": 2, "step": 3, "ring": 4, "desc_lo": 5, "desc_hi": 6, "zero": 7,
}
MODES = {"idle": 0, "read": 1, "write": 2, "lookup": 3, "rmw": 4}
AREAS = {"header": 0, "flow": 1}

# tile address map
ADDR_ID = 0x0000
ADDR_SCRATCH = 0x0004
ADDR_STATUS = 0x0100
ADDR_FT_STAGE = 0x0104
ADDR_FT_READ_HI = 0x0108
ADDR_PKT_IN = 0x0110
ADDR_PKT_OUT = 0x0114
ADDR_MALFORMED = 0x0118
ADDR_MISSES = 0x011C
ADDR_FLOW_TABLE = 0x2000
ADDR_CLUSTER = 0x4000
ADDR_BROADCAST = 0xC000
CLUSTER_WINDOW = 0x2000

# cluster word addresses
WORD_STATUS = 0x100
WORD_FLOW_STATE = 0x400


class ProgramError(Exception):
    """A configuration whose behaviour the interface leaves undefined."""


class UnknownRow(Exception):
    """An SRAM row read before anything wrote it."""


def cluster_address(cluster, word):
    return ADDR_CLUSTER + CLUSTER_WINDOW * cluster + 4 * word


def broadcast_address(word):
    return ADDR_BROADCAST + 4 * word


def context_word(context, offset):
    return 64 * context + offset


def flow_state_word(mpe, row, half):
    return WORD_FLOW_STATE + 256 * mpe + 2 * row + half


def table_address(index):
    return ADDR_FLOW_TABLE + 4 * index


# hash

def crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ 0xEDB88320
            else:
                crc >>= 1
    return crc ^ 0xFFFFFFFF


def flow_key(header):
    return bytes([header[23]]) + bytes(header[26:38])


def flow_hash(header):
    crc = crc32(flow_key(header))
    return crc & 0x7FF, crc >> 16


def table_entry(tag, context, row, action, valid=True):
    return (int(valid) << 38) | ((tag & MASK16) << 22) | ((context & 3) << 20) | ((row & 127) << 13) | (action & 0x1FFF)


def descriptor(action, miss, malformed, context, row, tuser):
    return ((action & 0x1FFF) | (int(miss) << 13) | (int(malformed) << 14) | ((context & 3) << 15)
            | ((row & 127) << 17) | ((tuser & 0xFF) << 24))


# beats and headers

def header_from_beats(beats):
    data = bytearray()
    for beat in beats:
        data += beat.to_bytes(32, "little")
    return bytes(data)


def beats_from_header(header):
    return [int.from_bytes(header[32 * k:32 * k + 32], "little") for k in range(4)]


def halfword(word, index):
    return (word >> (16 * index)) & MASK16


def with_halfword(word, index, value):
    shift = 16 * index
    return (word & ~(MASK16 << shift)) | ((value & MASK16) << shift)


# ALU

def alu(op, a, b, r1):
    if op == 0:
        return a
    if op == 1:
        return (a + b) & MASK16
    if op == 2:
        return (a - b) & MASK16
    if op == 3:
        t = a + b
        return (t & MASK16) + (t >> 16)
    if op == 4:
        return a & b
    if op == 5:
        return a | b
    if op == 6:
        return a ^ b
    if op == 7:
        return a & ~b & MASK16
    if op == 8:
        return (a << (b & 15)) & MASK16
    if op == 9:
        return a >> (b & 15)
    if op == 10:
        return int(a == b)
    if op == 11:
        return int(a < b)
    if op == 12:
        return a if r1 != 0 else b
    if op == 13:
        return min(a, b)
    if op == 14:
        return b
    return ((a & 0xFF) << 8) | (a >> 8)


# configuration words

def compute_control(op, b="zero", dest=None, window=(0, 0)):
    word = OPCODES[op] | (B_SOURCES[b] << 4)
    if dest is not None:
        first, last = window
        word |= (1 << 7) | ({"r0": 0, "r1": 1}[dest] << 8) | ((first & 63) << 9) | ((last & 63) << 15)
    return word


def memory_control(mode, area="header", start=0, count=0, first=0, rewrite=0):
    if not 0 <= count <= 16:
        raise ProgramError("stream count %d out of 0 to 16" % count)
    return (MODES[mode] | (AREAS[area] << 3) | ((start & 63) << 4) | ((count & 31) << 10)
            | ((first & 15) << 15) | ((rewrite & 63) << 19))


def slot_control(length, meta_port):
    if not MIN_SLOT <= length <= MAX_SLOT:
        raise ProgramError("slot length %d out of 16 to 64" % length)
    return (length - 1) | ((meta_port & 15) << 6)


@dataclass
class Compute:
    op: str = "pass"
    b: str = "zero"
    imm: int = 0
    dest: str = None
    window: tuple = (0, 0)


@dataclass
class Memory:
    mode: str = "idle"
    area: str = "header"
    start: int = 0
    count: int = 0
    first: int = 0
    rewrite: int = 0


@dataclass
class Program:
    """A context written as PE operations and switch routes {output port: input port}."""
    length: int = MIN_SLOT
    meta: int = 0
    compute: dict = field(default_factory=dict)
    memory: dict = field(default_factory=dict)
    routes: dict = field(default_factory=dict)

    def merged(self, other, length=None, meta=None):
        for kind in ("compute", "memory", "routes"):
            overlap = set(getattr(self, kind)) & set(getattr(other, kind))
            if overlap:
                raise ProgramError("programs share %s %s" % (kind, sorted(overlap)))
        return Program(length or max(self.length, other.length),
                       self.meta if meta is None else meta,
                       {**self.compute, **other.compute},
                       {**self.memory, **other.memory},
                       {**self.routes, **other.routes})

    def sources(self):
        return benes.complete(self.routes)

    def check_ports(self):
        """Every compute PE and every routed operand must exist in the cluster."""
        missing = sorted(pe for pe in self.compute if not 0 <= pe < N_CPE)
        if missing:
            raise ProgramError("compute PEs %s are beyond the %d of the cluster" % (missing, N_CPE))
        idle = sorted(out for out in self.routes if N_CPE <= out < MPE_PORT)
        if idle:
            raise ProgramError("switch outputs %s feed no PE" % idle)

    def words(self):
        """Register values of the context as {offset: value}, offsets 0 to 30."""
        self.check_ports()
        values = {}
        for i in range(N_CPE):
            pe = self.compute.get(i, Compute())
            values[2 * i] = compute_control(pe.op, pe.b, pe.dest, pe.window)
            values[2 * i + 1] = pe.imm & MASK16
        for m in range(N_MPE):
            mp = self.memory.get(m, Memory())
            values[24 + m] = memory_control(mp.mode, mp.area, mp.start, mp.count, mp.first, mp.rewrite)
        settings = benes.settings_for(self.sources())
        values[28] = settings & MASK32
        values[29] = settings >> 32
        values[30] = slot_control(self.length, self.meta)
        return values


# cluster

@dataclass
class StreamEvent:
    step: int
    kind: str
    index: int = 0
    access: bool = False
    blocked: bool = False


def _stream_events(mode, start, count, first, rewrite):
    reads = []
    writes = []
    lookups = []
    for k in range(count):
        index = (first + k) % 16
        if mode in (1, 4):
            reads.append(StreamEvent(start + k, "read", index, k == 0 or index % 4 == 0))
        if mode == 2:
            writes.append(StreamEvent(start + k, "write", index, k == count - 1 or index % 4 == 3))
        if mode == 4:
            writes.append(StreamEvent(rewrite + k, "write", index, k == count - 1 or index % 4 == 3))
        if mode == 3:
            lookups.append(StreamEvent(start + k, "lookup", 0, True))
    return reads + writes + lookups


class Cluster:
    def __init__(self):
        self.registers = [0] * 256
        self.sticky = 0
        self.staging = 0
        self.sram = [[None] * 256 for _ in range(N_MPE)]
        self.received = 0
        self.result = [0] * PORTS
        self.operand = [0] * PORTS
        self.r0 = [0] * N_CPE
        self.r1 = [0] * N_CPE
        self.buffer = [0] * N_MPE

    # configuration port

    def _flow_state_location(self, word):
        offset = word - WORD_FLOW_STATE
        return offset >> 8, (offset >> 1) & 127, offset & 1

    def cfg_write(self, word, data):
        word &= 0xFFF
        data &= MASK32
        if word < 256:
            mask = _context_mask(word & 63)
            self.registers[word] = data & mask
        elif word == WORD_STATUS:
            if data & 1:
                self.sticky = 0
        elif WORD_FLOW_STATE <= word < WORD_FLOW_STATE + 256 * N_MPE:
            mpe, row, half = self._flow_state_location(word)
            if half == 0:
                self.staging = data
            else:
                self.sram[mpe][row] = (data << 32) | self.staging

    def cfg_read(self, word):
        word &= 0xFFF
        if word < 256:
            return self.registers[word]
        if word == WORD_STATUS:
            return self.sticky
        if WORD_FLOW_STATE <= word < WORD_FLOW_STATE + 256 * N_MPE:
            mpe, row, half = self._flow_state_location(word)
            value = self.sram[mpe][row]
            if value is None:
                raise UnknownRow("APB read of flow-state row %d of memory PE %d before any write" % (row, mpe))
            return (value >> (32 * half)) & MASK32
        return 0

    # slot

    def _read_row(self, mpe, row):
        value = self.sram[mpe][row]
        if value is None:
            raise UnknownRow("memory PE %d reads row %d before any write" % (mpe, row))
        return value

    def run(self, beats, desc, trace=None):
        """Run one packet's slot; returns (rewritten beats, metadata)."""
        area = self.received % HEADER_AREAS
        self.received += 1
        header_row = 128 + 4 * area
        for k, beat in enumerate(beats):
            for m in range(N_MPE):
                self.sram[m][header_row + k] = (beat >> (64 * m)) & ((1 << 64) - 1)

        context = (desc >> 15) & 3
        flow_row = (desc >> 17) & 127
        regs = self.registers[64 * context:64 * context + 64]
        length = max(MIN_SLOT, (regs[30] & 63) + 1)
        meta_port = (regs[30] >> 6) & 15
        budget = length - 9
        settings = regs[28] | (regs[29] << 32)

        ops = []
        for i in range(N_CPE):
            ctrl = regs[2 * i]
            ops.append((ctrl & 15, (ctrl >> 4) & 7, (ctrl >> 7) & 1, (ctrl >> 8) & 1,
                        (ctrl >> 9) & 63, (ctrl >> 15) & 63, regs[2 * i + 1]))

        events = []
        areas = []
        for m in range(N_MPE):
            ctrl = regs[24 + m]
            mode = ctrl & 7
            count = (ctrl >> 10) & 31
            if mode > 4:
                mode = 0
            if count > 16:
                raise ProgramError("memory PE %d stream count %d is above 16" % (m, count))
            per_step = {}
            for event in _stream_events(mode, (ctrl >> 4) & 63, count, (ctrl >> 15) & 15, (ctrl >> 19) & 63):
                if event.step >= length:
                    continue
                per_step.setdefault(event.step, []).append(event)
            # when both streams of a read and rewrite need the SRAM, the read goes ahead
            for group in per_step.values():
                if sum(e.access for e in group) > 1:
                    for event in group:
                        event.blocked = event.kind == "write"
            events.append(per_step)
            areas.append((ctrl >> 3) & 1)

        def area_row(m, index):
            j = index // 4
            if areas[m]:
                return (flow_row + j) % FLOW_ROWS
            return header_row + j

        desc_lo = desc & MASK16
        desc_hi = desc >> 16
        accesses = [0] * N_MPE
        error = False
        delivery = [dict() for _ in range(N_MPE)]
        load = [dict() for _ in range(N_MPE)]
        meta = 0

        for s in range(length):
            result = self.result
            operand = self.operand
            if s == length - 1:
                meta = result[meta_port]
            if trace is not None:
                trace.append((s, list(result), list(operand), list(self.r0), list(self.r1)))
            new_result = [0] * PORTS
            new_r0 = list(self.r0)
            new_r1 = list(self.r1)

            # compute PEs
            for i in range(N_CPE):
                op, bsel, we, dest, first, last, imm = ops[i]
                b = (self.r0[i], self.r1[i], imm, s, result[(i + 1) % N_CPE], desc_lo, desc_hi, 0)[bsel]
                y = alu(op, operand[i], b, self.r1[i])
                new_result[i] = y
                if we and first <= s <= last:
                    if dest:
                        new_r1[i] = y
                    else:
                        new_r0[i] = y

            # memory PEs
            new_buffer = list(self.buffer)
            for m in range(N_MPE):
                port = MPE_PORT + m
                due = delivery[m].pop(s + 1, None)
                if due is not None:
                    source, value = due
                    new_result[port] = halfword(self.buffer[m], value) if source == "buffer" else value
                if s in load[m]:
                    new_buffer[m] = load[m].pop(s)
                for event in events[m].get(s, ()):
                    suppressed = event.blocked or not 1 <= s <= length - 4
                    if not suppressed and event.access:
                        if accesses[m] >= budget:
                            suppressed = True
                        else:
                            accesses[m] += 1
                    if suppressed:
                        error = True
                        continue
                    if event.kind == "read":
                        if event.access:
                            row = self._read_row(m, area_row(m, event.index))
                            load[m][s + 1] = row
                            delivery[m][s + 2] = ("sram", halfword(row, event.index % 4))
                        else:
                            delivery[m][s + 2] = ("buffer", event.index % 4)
                    elif event.kind == "write":
                        new_buffer[m] = with_halfword(new_buffer[m], event.index % 4, operand[port])
                        if event.access:
                            self.sram[m][area_row(m, event.index)] = new_buffer[m]
                    else:
                        address = operand[port]
                        row = self._read_row(m, address & 127)
                        delivery[m][s + 2] = ("sram", halfword(row, (address >> 7) & 3))

            # switch
            sources = _sources_cache(settings)
            new_operand = [result[sources[p]] for p in range(PORTS)]

            self.result = new_result
            self.operand = new_operand
            self.r0 = new_r0
            self.r1 = new_r1
            self.buffer = new_buffer

        # context load clears r0 and r1, overriding a window write in step L-1
        self.r0 = [0] * N_CPE
        self.r1 = [0] * N_CPE
        if error:
            self.sticky = 1

        out = []
        for k in range(4):
            beat = 0
            for m in range(N_MPE):
                beat |= self.sram[m][header_row + k] << (64 * m)
            out.append(beat)
        meta_word = (desc & 0x7FFF) | (int(error) << 15) | (meta << 16)
        return out, meta_word


_SOURCE_TABLE = {}


def _sources_cache(settings):
    sources = _SOURCE_TABLE.get(settings)
    if sources is None:
        sources = benes.route(settings, list(range(PORTS)))
        _SOURCE_TABLE[settings] = sources
    return sources


def _context_mask(offset):
    if offset < 24:
        if offset // 2 >= N_CPE:
            return 0
        return 0x1FFFFF if offset % 2 == 0 else MASK16
    if offset < 28:
        return 0x1FFFFFF
    if offset == 28:
        return MASK32
    if offset == 29:
        return 0xFFFFFF
    if offset == 30:
        return 0x3FF
    return 0


# tile

@dataclass
class Header:
    beats: list
    tuser: int
    malformed: bool


class Tile:
    def __init__(self):
        self.clusters = [Cluster() for _ in range(CLUSTERS)]
        self.table = [0] * TABLE_ENTRIES
        self.scratch = 0
        self.ft_stage = 0
        self.ft_read_hi = 0
        self.pkt_in = 0
        self.pkt_out = 0
        self.malformed = 0
        self.misses = 0
        self.packets = 0
        self._beats = []
        self._tuser = 0
        self._dropping = False

    # APB

    def _cluster_target(self, addr):
        if ADDR_CLUSTER <= addr < ADDR_BROADCAST:
            return (addr - ADDR_CLUSTER) // CLUSTER_WINDOW, (addr % CLUSTER_WINDOW) >> 2
        return None

    def apb_write(self, addr, data):
        """Returns True when the access completes with pslverr."""
        addr &= 0xFFFC
        data &= MASK32
        if addr == ADDR_SCRATCH:
            self.scratch = data
        elif addr == ADDR_FT_STAGE:
            self.ft_stage = data & 0x7F
        elif addr in (ADDR_ID, ADDR_STATUS, ADDR_FT_READ_HI, ADDR_PKT_IN, ADDR_PKT_OUT, ADDR_MALFORMED, ADDR_MISSES):
            pass
        elif ADDR_FLOW_TABLE <= addr < ADDR_CLUSTER:
            self.table[(addr - ADDR_FLOW_TABLE) >> 2] = (self.ft_stage << 32) | data
        elif self._cluster_target(addr) is not None:
            cluster, word = self._cluster_target(addr)
            self.clusters[cluster].cfg_write(word, data)
        elif ADDR_BROADCAST <= addr < ADDR_BROADCAST + CLUSTER_WINDOW:
            for c in self.clusters:
                c.cfg_write((addr % CLUSTER_WINDOW) >> 2, data)
        else:
            return True
        return False

    def apb_read(self, addr):
        """Returns (prdata, pslverr)."""
        addr &= 0xFFFC
        fixed = {
            ADDR_ID: TILE_ID, ADDR_SCRATCH: self.scratch, ADDR_STATUS: 1,
            ADDR_FT_STAGE: self.ft_stage, ADDR_FT_READ_HI: self.ft_read_hi,
            ADDR_PKT_IN: self.pkt_in, ADDR_PKT_OUT: self.pkt_out,
            ADDR_MALFORMED: self.malformed, ADDR_MISSES: self.misses,
        }
        if addr in fixed:
            return fixed[addr] & MASK32, False
        if ADDR_FLOW_TABLE <= addr < ADDR_CLUSTER:
            entry = self.table[(addr - ADDR_FLOW_TABLE) >> 2]
            self.ft_read_hi = entry >> 32
            return entry & MASK32, False
        target = self._cluster_target(addr)
        if target is not None:
            cluster, word = target
            return self.clusters[cluster].cfg_read(word), False
        return 0, True

    # streams

    def ingress(self, beats):
        """Feed ingress beats (tdata, tuser, tlast); returns egress beats (tdata, tuser, tlast)."""
        egress = []
        for tdata, tuser, tlast in beats:
            if self._dropping:
                if tlast:
                    self._dropping = False
                continue
            if not self._beats:
                self._tuser = tuser
            self._beats.append(tdata)
            if tlast:
                malformed = len(self._beats) < 4
                self._beats += [0] * (4 - len(self._beats))
                egress += self._process(Header(self._beats, self._tuser, malformed))
                self._beats = []
            elif len(self._beats) == 4:
                egress += self._process(Header(self._beats, self._tuser, True))
                self._beats = []
                self._dropping = True
        return egress

    def lookup(self, header_bytes):
        index, tag = flow_hash(header_bytes)
        entry = self.table[index]
        hit = (entry >> 38) & 1 and ((entry >> 22) & MASK16) == tag
        if hit:
            return False, (entry >> 20) & 3, (entry >> 13) & 127, entry & 0x1FFF
        return True, 0, 0, 0

    def _process(self, header):
        self.pkt_in = (self.pkt_in + 1) & MASK32
        if header.malformed:
            self.malformed = (self.malformed + 1) & MASK32
        miss, context, row, action = self.lookup(header_from_beats(header.beats))
        if miss:
            self.misses = (self.misses + 1) & MASK32
        desc = descriptor(action, miss, header.malformed, context, row, header.tuser)
        cluster = self.clusters[self.packets % CLUSTERS]
        self.packets += 1
        out, meta = cluster.run(header.beats, desc)
        self.pkt_out = (self.pkt_out + 1) & MASK32
        return [(beat, meta, k == 3) for k, beat in enumerate(out)]


# configuration helpers

def program_writes(program, context, cluster=None):
    """APB writes that load a program into a context, per cluster or broadcast."""
    writes = []
    for offset, value in sorted(program.words().items()):
        word = context_word(context, offset)
        addr = broadcast_address(word) if cluster is None else cluster_address(cluster, word)
        writes.append((addr, value))
    return writes


def flow_state_writes(mpe, row, value, cluster=None):
    """APB writes of one 64-bit flow-state row, half 0 first."""
    writes = []
    for half in (0, 1):
        word = flow_state_word(mpe, row, half)
        addr = broadcast_address(word) if cluster is None else cluster_address(cluster, word)
        writes.append((addr, (value >> (32 * half)) & MASK32))
    return writes


def table_writes(index, entry):
    """APB writes of one flow-table entry: FT_STAGE, then the entry."""
    return [(ADDR_FT_STAGE, entry >> 32), (table_address(index), entry & MASK32)]
