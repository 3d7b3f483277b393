#!/usr/bin/env python3
"""Checks of the reference model against direct computations."""

import os
import random
import sys
import traceback
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

try:
    import benes
    import cgra_model as cm
    import programs as pg
except Exception:
    traceback.print_exc(file=sys.stdout)
    print("0 passed, 1 failed")
    sys.exit(1)

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


class Failure(Exception):
    pass


def expect(condition, message, *args):
    if not condition:
        raise Failure(message % args if args else message)


# independent references

def rfc1071(header):
    """IPv4 header checksum over bytes 14 to 33 in network order, checksum field taken as zero."""
    words = [(header[b] << 8) | header[b + 1] for b in range(14, 34, 2) if b != 24]
    total = sum(words)
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def rfc1624(checksum, old, new):
    """RFC 1624, eqn. 3, on 16-bit words in network order."""
    total = (~checksum & 0xFFFF) + (~old & 0xFFFF) + new
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def word_at(header, byte):
    return (header[byte] << 8) | header[byte + 1]


def random_header(rng, ttl=None, valid=True):
    header = bytearray(rng.getrandbits(8) for _ in range(128))
    header[12:14] = b"\x08\x00"
    header[14] = 0x45
    if ttl is not None:
        header[22] = ttl
    if valid:
        header[24:26] = rfc1071(header).to_bytes(2, "big")
    return header


def header_with_checksum(rng, target, change):
    """A header whose checksum after change(header) is target, found by adjusting the ID field."""
    header = random_header(rng)
    for ident in range(65536):
        header[18:20] = ident.to_bytes(2, "big")
        if rfc1071(change(bytearray(header))) == target:
            header[24:26] = rfc1071(header).to_bytes(2, "big")
            return header
    raise Failure("no ID gives checksum %04x" % target)


def load(cluster, program, context):
    for offset, value in program.words().items():
        cluster.cfg_write(cm.context_word(context, offset), value)


def fill_flow_state(cluster, rng):
    for m in range(cm.N_MPE):
        for row in range(cm.FLOW_ROWS):
            cluster.sram[m][row] = rng.getrandbits(64)


def run(cluster, header, context, row=0, action=0, tuser=0):
    desc = cm.descriptor(action, False, False, context, row, tuser)
    beats, meta = cluster.run(cm.beats_from_header(bytes(header)), desc)
    return bytearray(cm.header_from_beats(beats)), meta


# checks

@check
def benes_looping():
    rng = random.Random(11)
    for n in range(2000):
        sources = list(range(16))
        rng.shuffle(sources)
        settings = benes.settings_for(sources)
        expect(0 <= settings < 1 << benes.SETTING_BITS, "settings exceed 56 bits")
        inputs = [rng.getrandbits(16) for _ in range(16)]
        outputs = benes.route(settings, inputs)
        expected = [inputs[s] for s in sources]
        expect(outputs == expected, "permutation %d %r routed to %r", n, sources, benes.route(settings, list(range(16))))


@check
def crc_example():
    expect(cm.crc32(bytes(range(13))) == 0xE6FE46B8, "spec example gives %08x", cm.crc32(bytes(range(13))))
    rng = random.Random(12)
    for _ in range(500):
        key = bytes(rng.getrandbits(8) for _ in range(13))
        expect(cm.crc32(key) == zlib.crc32(key), "CRC of %s differs from zlib", key.hex())
        header = bytearray(rng.getrandbits(8) for _ in range(128))
        header[23] = key[0]
        header[26:38] = key[1:]
        crc = zlib.crc32(key)
        expect(cm.flow_hash(bytes(header)) == (crc & 0x7FF, crc >> 16), "index or tag of %s", key.hex())


def decremented(header):
    out = bytearray(header)
    word = ((header[22] | (header[23] << 8)) - 1) & 0xFFFF
    out[22], out[23] = word & 0xFF, word >> 8
    return out


def expected_ttl(header):
    out = decremented(header)
    out[24:26] = rfc1071(out).to_bytes(2, "big")
    return out


def updated(header, change, word):
    """The header after change, with its checksum updated by eqn. 3, so an invalid one stays invalid."""
    out = change(header)
    checksum = rfc1624(word_at(header, 24), word_at(header, word), word_at(out, word))
    out[24:26] = checksum.to_bytes(2, "big")
    return out


@check
def ttl_checksum():
    rng = random.Random(13)
    cluster = cm.Cluster()
    fill_flow_state(cluster, rng)
    load(cluster, pg.ttl(), 1)
    load(cluster, pg.counter(), 0)
    headers = [random_header(rng) for _ in range(600)]
    headers += [random_header(rng, ttl) for ttl in (0, 1, 2, 255)]
    headers += [header_with_checksum(rng, 0x0000, expected_ttl) for _ in range(2)]
    headers += [header_with_checksum(rng, 0xFFFE, expected_ttl) for _ in range(2)]
    invalid = [random_header(rng, valid=False) for _ in range(200)]
    for n, header in enumerate(headers + invalid):
        out, meta = run(cluster, header, 1, row=rng.randrange(128))
        expect(not meta & 0x8000, "header %d sets the error bit", n)
        expected = expected_ttl(header) if n < len(headers) else updated(header, decremented, 22)
        expect(out == expected, "header %d: bytes 22 to 25 %s, expected %s", n, out[22:26].hex(), expected[22:26].hex())
        # a counter packet between, which leaves other values in the PEs
        if n % 5 == 0:
            run(cluster, random_header(rng), 0, row=rng.randrange(128))


def marked(header):
    out = bytearray(header)
    out[15] |= 0x03
    return out


def expected_ecn(header):
    out = marked(header)
    out[24:26] = rfc1071(out).to_bytes(2, "big")
    return out


@check
def ecn_update():
    rng = random.Random(14)
    cluster = cm.Cluster()
    load(cluster, pg.ecn_update(), 2)
    load(cluster, pg.ttl(), 1)
    headers = [random_header(rng) for _ in range(400)]
    headers += [header_with_checksum(rng, 0x0000, expected_ecn) for _ in range(2)]
    headers += [header_with_checksum(rng, 0xFFFE, expected_ecn) for _ in range(2)]
    # some carry CE already, so the mark changes nothing
    for header in headers[:40]:
        header[15] |= 0x03
        header[24:26] = rfc1071(header).to_bytes(2, "big")
    invalid = [random_header(rng, valid=False) for _ in range(200)]
    for n, header in enumerate(headers + invalid):
        out, meta = run(cluster, header, 2)
        expect(not meta & 0x8000, "header %d sets the error bit", n)
        expected = expected_ecn(header) if n < len(headers) else updated(header, marked, 14)
        expect(out == expected, "header %d: bytes 14 to 33 %s, expected %s", n, out[14:34].hex(), expected[14:34].hex())
        if n % 7 == 0:
            run(cluster, random_header(rng), 1)


@check
def counter_increments():
    rng = random.Random(15)
    tile = cm.Tile()
    for context, build in enumerate((pg.counter, pg.ttl, pg.ecn_update)):
        for addr, data in cm.program_writes(build(), context):
            tile.apb_write(addr, data)
    starts = {0: 0x0000FFFE, 3: 0xFFFFFFFD, 9: 0x1234FFFF, 17: 0}
    other = {}
    for row, start in starts.items():
        for c in range(cm.CLUSTERS):
            low = (rng.getrandbits(48) << 16) | (start & 0xFFFF)
            high = (rng.getrandbits(48) << 16) | (start >> 16)
            other[(c, row)] = (low >> 16, high >> 16)
            for addr, data in cm.flow_state_writes(0, row, low, c) + cm.flow_state_writes(1, row, high, c):
                tile.apb_write(addr, data)
    # TTL and ECN flows in between, on rows that no counter uses
    flows = {}
    for row, context in ((3, 0), (9, 0), (17, 0), (120, 1), (121, 2)):
        header = random_header(rng)
        index, tag = cm.flow_hash(bytes(header))
        for addr, data in cm.table_writes(index, cm.table_entry(tag, context, row, 0x155)):
            tile.apb_write(addr, data)
        flows[row] = header
    counts = {(c, row): 0 for c in range(cm.CLUSTERS) for row in starts}
    for n in range(203):
        row = rng.choice(list(starts) + [120, 121])
        header = flows.get(row) or random_header(rng)
        egress = tile.ingress([(beat, 0, k == 3) for k, beat in enumerate(cm.beats_from_header(bytes(header)))])
        if row in starts:
            counts[(n % 4, row)] += 1
        meta = egress[0][1]
        expect(bool(meta & 0x2000) == (row == 0), "packet %d miss bit %d", n, (meta >> 13) & 1)
        expect(row == 0 or meta & 0x1FFF == 0x155, "packet %d action %03x", n, meta & 0x1FFF)
    for (c, row), count in counts.items():
        low, _ = tile.apb_read(cm.cluster_address(c, cm.flow_state_word(0, row, 0)))
        low_hi, _ = tile.apb_read(cm.cluster_address(c, cm.flow_state_word(0, row, 1)))
        high, _ = tile.apb_read(cm.cluster_address(c, cm.flow_state_word(1, row, 0)))
        value = (low & 0xFFFF) | ((high & 0xFFFF) << 16)
        expected = (starts[row] + count) & 0xFFFFFFFF
        expect(value == expected, "cluster %d row %d counts %08x, expected %08x", c, row, value, expected)
        untouched = ((low_hi << 16) | (low >> 16)) & ((1 << 48) - 1)
        expect(untouched == other[(c, row)][0] & ((1 << 48) - 1), "cluster %d row %d upper halfwords changed", c, row)
    misses, _ = tile.apb_read(cm.ADDR_MISSES)
    expect(misses == sum(v for (c, row), v in counts.items() if row == 0), "MISSES %d", misses)
    expect(sum(counts.values()) < 203, "no TTL or ECN packet ran between the counter packets")


@check
def framing():
    rng = random.Random(16)
    tile = cm.Tile()
    probe = cm.Program(16, 0, {0: cm.Compute("passb", "desc_hi")})
    for addr, data in cm.program_writes(probe, 0):
        tile.apb_write(addr, data)

    def header():
        return [rng.getrandbits(256) for _ in range(4)]

    sent = []
    expected = []

    def send(beats, tlast_at, keep, malformed):
        users = [rng.getrandbits(8) for _ in beats]
        sent.extend((b, u, k == tlast_at) for k, (b, u) in enumerate(zip(beats, users)))
        if keep:
            expected.append((beats[:4] + [0] * (4 - len(beats[:4])), users[0], malformed))

    send(header(), 3, True, False)
    for last in (0, 1, 2):
        send(header()[:last + 1], last, True, True)
    send(header() + [rng.getrandbits(256) for _ in range(3)], 6, True, True)
    send(header(), None, True, True)
    send(header(), 3, False, False)
    send(header(), 3, True, False)
    send(header()[:1], 0, True, True)
    send(header(), 3, True, False)

    # the lookup hashes the padded beats
    padded = header()[:1]
    key_header = cm.header_from_beats(padded + [0, 0, 0])
    index, tag = cm.flow_hash(key_header)
    for addr, data in cm.table_writes(index, cm.table_entry(tag, 0, 0, 0x0ACE)):
        tile.apb_write(addr, data)
    send(padded, 0, True, True)

    egress = tile.ingress(sent)
    expect(len(egress) == 4 * len(expected), "%d egress beats, expected %d", len(egress), 4 * len(expected))
    for n, (beats, tuser, malformed) in enumerate(expected):
        got = egress[4 * n:4 * n + 4]
        expect([g[0] for g in got] == beats, "header %d data", n)
        expect([g[2] for g in got] == [False, False, False, True], "header %d tlast", n)
        meta = got[0][1]
        expect(all(g[1] == meta for g in got), "header %d metadata changes across beats", n)
        expect(bool(meta & 0x4000) == malformed, "header %d malformed bit", n)
        expect(meta >> 24 == tuser, "header %d tuser %02x, expected %02x", n, meta >> 24, tuser)
    last_meta = egress[-1][1]
    expect(not last_meta & 0x2000 and last_meta & 0x1FFF == 0x0ACE, "padded header lookup %08x", last_meta)
    counters = [tile.apb_read(a)[0] for a in (cm.ADDR_PKT_IN, cm.ADDR_PKT_OUT, cm.ADDR_MALFORMED, cm.ADDR_MISSES)]
    malformed = sum(m for _, _, m in expected)
    expect(counters == [len(expected), len(expected), malformed, len(expected) - 1], "counters %r", counters)


@check
def access_rules():
    rng = random.Random(17)
    length = 16

    def probe(memory, routes, compute):
        program = cm.Program(length, 1, compute, memory, routes)
        cluster = cm.Cluster()
        fill_flow_state(cluster, rng)
        for row in range(16):
            cluster.sram[0][row] = 1 << row
        load(cluster, program, 0)
        header = random_header(rng)
        out, meta = run(cluster, header, 0)
        return cluster, header, out, meta

    accumulate = {1: cm.Compute("add", "r0", dest="r0", window=(1, 15))}

    # lookups: seven from step 1, the eighth is over the budget
    compute = dict(accumulate)
    compute[0] = cm.Compute("passb", "step")
    for count, total, error in ((7, 64, False), (8, 64, True)):
        cluster, _, _, meta = probe({0: cm.Memory("lookup", start=1, count=count)}, {12: 0, 1: 12}, compute)
        expect(meta >> 16 == total, "%d lookups deliver %04x, expected %04x", count, meta >> 16, total)
        expect(bool(meta & 0x8000) == error and cluster.sticky == error, "%d lookups error %d", count, (meta >> 15) & 1)

    # a read in step 0 is suppressed, in step 1 it is not
    for start, error in ((0, True), (1, False)):
        cluster, header, _, meta = probe({3: cm.Memory("read", start=start, count=1)}, {1: 15}, accumulate)
        word = 0 if error else header[24] | (header[25] << 8)
        expect(meta >> 16 == word, "read at step %d delivers %04x", start, meta >> 16)
        expect(bool(meta & 0x8000) == error, "read at step %d error bit", start)

    # a rewrite in step L-4 lands, one in step L-3 is suppressed with its W merge
    compute = {0: cm.Compute("passb", "imm", 0xBEEF)}
    for rewrite, error in ((length - 4, False), (length - 3, True)):
        _, header, out, meta = probe({1: cm.Memory("rmw", start=1, count=1, first=3, rewrite=rewrite)}, {13: 0}, compute)
        expected = bytearray(header)
        if not error:
            expected[14:16] = b"\xef\xbe"
        expect(out == expected, "rewrite at step %d gives bytes 8 to 15 %s", rewrite, out[8:16].hex())
        expect(bool(meta & 0x8000) == error, "rewrite at step %d error bit", rewrite)

    # a read and its rewrite in one step: the read goes ahead, the rewrite is suppressed
    compute = dict(accumulate)
    compute[0] = cm.Compute("passb", "imm", 0xBEEF)
    cluster, header, out, meta = probe({1: cm.Memory("rmw", start=2, count=1, first=3, rewrite=2)}, {13: 0, 1: 13}, compute)
    expect(out == header, "a colliding rewrite changed bytes 8 to 15 to %s", out[8:16].hex())
    expect(meta >> 16 == header[14] | (header[15] << 8) and meta & 0x8000, "a colliding read metadata %08x", meta)

    # lookups in the last four steps: step L-4 is served, the rest suppressed
    cluster, _, _, meta = probe({0: cm.Memory("lookup", start=length - 4, count=4)}, {12: 0, 1: 12}, {0: cm.Compute("passb", "imm", 5)})
    expect(meta & 0x8000 and cluster.sticky, "late lookups leave the error bit clear")

    # STATUS is write-one-to-clear
    cluster.cfg_write(cm.WORD_STATUS, 0)
    expect(cluster.cfg_read(cm.WORD_STATUS) == 1, "a zero write cleared STATUS")
    cluster.cfg_write(cm.WORD_STATUS, 1)
    expect(cluster.cfg_read(cm.WORD_STATUS) == 0, "a one write left STATUS set")


@check
def registers():
    tile = cm.Tile()
    expect(tile.apb_read(cm.ADDR_ID) == (0x43475241, False), "ID")
    for addr in (cm.ADDR_ID, cm.ADDR_STATUS, cm.ADDR_FT_READ_HI, cm.ADDR_PKT_IN, cm.ADDR_PKT_OUT):
        expect(tile.apb_write(addr, 0xFFFFFFFF) is False, "write to read-only 0x%04x flags an error", addr)
    expect(tile.apb_read(cm.ADDR_ID)[0] == 0x43475241 and tile.apb_read(cm.ADDR_PKT_IN)[0] == 0, "read-only registers changed")
    tile.apb_write(cm.ADDR_SCRATCH, 0xA5A55A5A)
    expect(tile.apb_read(cm.ADDR_SCRATCH + 3) == (0xA5A55A5A, False), "SCRATCH with address bits 1:0 set")
    for addr in (0x0008, 0x00FC, 0x010C, 0x0120, 0x1FFC, 0xE000, 0xFFFC):
        expect(tile.apb_read(addr) == (0, True) and tile.apb_write(addr, 1) is True, "address 0x%04x answers", addr)
    expect(tile.apb_read(cm.ADDR_BROADCAST) == (0, True), "BROADCAST read answers")

    # flow table
    tile.apb_write(cm.ADDR_FT_STAGE, 0xFF)
    expect(tile.apb_read(cm.ADDR_FT_STAGE)[0] == 0x7F, "FT_STAGE keeps bits above 6")
    tile.apb_write(cm.table_address(2047), 0x89ABCDEF)
    tile.apb_write(cm.ADDR_FT_STAGE, 0x15)
    tile.apb_write(cm.table_address(5), 0x01234567)
    expect(tile.apb_read(cm.table_address(2047)) == (0x89ABCDEF, False), "entry 2047")
    expect(tile.apb_read(cm.ADDR_FT_READ_HI)[0] == 0x7F, "FT_READ_HI after entry 2047")
    expect(tile.apb_read(cm.table_address(5)) == (0x01234567, False), "entry 5")
    expect(tile.apb_read(cm.ADDR_FT_READ_HI)[0] == 0x15, "FT_READ_HI after entry 5")
    expect(tile.table[5] == (0x15 << 32) | 0x01234567, "entry 5 holds FT_STAGE")

    # cluster registers
    absent = 2 * cm.N_CPE
    for offset, mask in ((0, 0x1FFFFF), (1, 0xFFFF), (absent - 2, 0x1FFFFF), (absent - 1, 0xFFFF), (absent, 0),
                         (23, 0), (24, 0x1FFFFFF), (28, 0xFFFFFFFF), (29, 0xFFFFFF), (30, 0x3FF), (31, 0), (63, 0)):
        word = cm.context_word(2, offset)
        tile.apb_write(cm.broadcast_address(word), 0xFFFFFFFF)
        for c in range(cm.CLUSTERS):
            got = tile.apb_read(cm.cluster_address(c, word))[0]
            expect(got == mask, "cluster %d context word %d reads %08x, expected %08x", c, offset, got, mask)
    tile.apb_write(cm.cluster_address(1, cm.context_word(0, 5)), 0x1234)
    reads = [tile.apb_read(cm.cluster_address(c, cm.context_word(0, 5)))[0] for c in range(cm.CLUSTERS)]
    expect(reads == [0, 0x1234, 0, 0], "per-cluster write reached %r", reads)
    for word in (0x101, 0x200, 0x3FF):
        tile.apb_write(cm.cluster_address(0, word), 0xFFFFFFFF)
        expect(tile.apb_read(cm.cluster_address(0, word))[0] == 0, "unused word %03x", word)

    # flow-state rows through the staging register
    tile.apb_write(cm.broadcast_address(cm.flow_state_word(3, 100, 0)), 0x11112222)
    for c in range(cm.CLUSTERS):
        tile.apb_write(cm.cluster_address(c, cm.flow_state_word(3, 100, 1)), 0x30 + c)
    for c in range(cm.CLUSTERS):
        low = tile.apb_read(cm.cluster_address(c, cm.flow_state_word(3, 100, 0)))[0]
        high = tile.apb_read(cm.cluster_address(c, cm.flow_state_word(3, 100, 1)))[0]
        expect((low, high) == (0x11112222, 0x30 + c), "cluster %d row reads %08x %08x", c, high, low)
        expect(tile.clusters[c].sram[3][100] == ((0x30 + c) << 32) | 0x11112222, "cluster %d SRAM row", c)


@check
def r0_r1_cleared():
    rng = random.Random(18)
    cluster = cm.Cluster()
    load(cluster, pg.alu_second(), 1)
    accumulator = pg.ALU_SECOND_ACCUMULATOR
    header = random_header(rng)
    total = sum(header[b] | (header[b + 1] << 8) for b in range(0, 8, 2)) & 0xFFFF
    outputs = []
    for n in range(3):
        trace = []
        desc = cm.descriptor(0, False, False, 1, 0, 0)
        outputs.append(cluster.run(cm.beats_from_header(bytes(header)), desc, trace))
        step, _, _, r0, _ = trace[-1]
        expect(r0[accumulator] == total, "r0 holds %04x in step %d, expected %04x", r0[accumulator], step, total)
        expect(cluster.r0 == [0] * cm.N_CPE and cluster.r1 == [0] * cm.N_CPE, "r0 or r1 survives the slot boundary")
        expect(outputs[-1][1] >> 16 == total, "accumulated %04x, expected %04x", outputs[-1][1] >> 16, total)
    expect(outputs[0] == outputs[1] == outputs[2], "the same packet gives different results")


@check
def pass_through_carries_state():
    rng = random.Random(19)
    cluster = cm.Cluster()
    load(cluster, pg.ttl(), 1)
    header = random_header(rng)
    out, meta = run(cluster, header, 3)
    expect(out == header and meta >> 16 == 0, "empty context after reset")
    run(cluster, header, 1)
    out, meta = run(cluster, header, 3)
    expect(out == header and meta >> 16 == 0xFFFF, "empty context after TTL gives %04x", meta >> 16)
    out, meta = run(cluster, header, 3)
    expect(meta >> 16 == 0xFFFF, "empty context twice gives %04x", meta >> 16)


@check
def alu_coverage():
    programs = [pg.alu_first(), pg.alu_second(), pg.ecn_update()]
    ops = {pe.op for p in programs for pe in p.compute.values()}
    sources = {pe.b for p in programs for pe in p.compute.values() if pe.op not in ("pass", "swap")}
    expect(ops == set(cm.OPCODES), "opcodes not exercised: %s", sorted(set(cm.OPCODES) - ops))
    expect(sources == set(cm.B_SOURCES), "operand B sources not exercised: %s", sorted(set(cm.B_SOURCES) - sources))

    rng = random.Random(20)
    headers = [random_header(rng) for _ in range(12)]
    for h in headers[::2]:
        h[2], h[3] = pg.EQ_CONSTANT & 0xFF, pg.EQ_CONSTANT >> 8

    def egress(program):
        cluster = cm.Cluster()
        load(cluster, program, 0)
        return [run(cluster, h, 0, row=7, action=0x1F5, tuser=0x3C) for h in headers]

    for build in (pg.alu_first, pg.alu_second):
        reference = egress(build())
        for pe in range(cm.N_CPE):
            op = build().compute[pe].op
            others = ["swap" if op != "swap" else "pass"]
            if build().compute[pe].b != "zero":
                others.append("xor" if op != "xor" else "add")
            for other in others:
                mutant = build()
                mutant.compute[pe].op = other
                expect(egress(mutant) != reference, "%s: compute PE %d as %s instead of %s leaves the egress alike",
                       build.__name__, pe, other, op)


@check
def window_coverage():
    rng = random.Random(22)
    headers = [random_header(rng) for _ in range(24)]

    def egress(program):
        cluster = cm.Cluster()
        load(cluster, program, 3)
        return [run(cluster, h, 3, row=n, action=0x1F5 + n, tuser=0x3C) for n, h in enumerate(headers)]

    # a window that opens or closes one step off, or writes the other register
    def changes(pe):
        first, last = pe.window
        yield "no window", {"dest": None}
        yield "the other register", {"dest": "r1" if pe.dest == "r0" else "r0"}
        yield "opening at step 0", {"window": (0, last)}
        yield "closing at the last step", {"window": (first, 63)}
        yield "opening a step late", {"window": (first + 1, last)}
        yield "closing a step early", {"window": (first, last - 1)}

    for build in (pg.windows_odd, pg.windows_even, pg.step_probe):
        reference = egress(build())
        for index, pe in build().compute.items():
            variants = list(changes(pe)) if pe.dest else []
            if pe.b != "zero":
                variants.append(("operand B zero", {"b": "zero"}))
            for name, change in variants:
                mutant = build()
                for key, value in change.items():
                    setattr(mutant.compute[index], key, value)
                expect(egress(mutant) != reference, "%s: compute PE %d with %s leaves the egress alike",
                       build.__name__, index, name)
    subtracting = {i for build in (pg.windows_odd, pg.windows_even)
                   for i, pe in build().compute.items() if pe.op == "sub"}
    expect(subtracting == set(range(cm.N_CPE)), "compute PEs %s never subtract", sorted(set(range(cm.N_CPE)) - subtracting))


def ones_complement_sum(a, b):
    total = a + b
    return (total & 0xFFFF) + (total >> 16)


@check
def long_slot_corners():
    rng = random.Random(23)
    cluster = cm.Cluster()
    fill_flow_state(cluster, rng)
    load(cluster, pg.long_slot(), 2)
    load(cluster, pg.alu_first(), 0)
    carries = 0
    for n in range(40):
        header = random_header(rng)
        trace = []
        desc = cm.descriptor(0, False, False, 2, rng.randrange(128), rng.getrandbits(8))
        beats, meta = cluster.run(cm.beats_from_header(bytes(header)), desc, trace)
        out = cm.header_from_beats(beats)
        expect(len(trace) == 64, "the slot runs %d steps", len(trace))
        expect(meta & 0x8000 and cluster.sticky, "packet %d: the step-0 stream leaves the error bit clear", n)
        expect(meta >> 16 == 0, "packet %d: PE 3 shows %04x in the last step", n, meta >> 16)
        expected = bytearray(header)
        for q in range(4):
            word = header[40 + 2 * q] | (header[41 + 2 * q] << 8)
            carries += word + pg.LONG_SLOT_ADDEND > 0xFFFF
            expected[40 + 2 * q:42 + 2 * q] = ones_complement_sum(word, pg.LONG_SLOT_ADDEND).to_bytes(2, "little")
        expect(out == expected, "packet %d: bytes 40 to 47 %s, expected %s; bytes 80 to 87 %s, expected %s",
               n, out[40:48].hex(), expected[40:48].hex(), out[80:88].hex(), header[80:88].hex())
        expect(all(r0[3] == 0 for _, _, _, r0, _ in trace), "packet %d: r0 of PE 3 changed", n)
        expect(trace[-1][4][4] == pg.LONG_SLOT_CONSTANT, "packet %d: r1 of PE 4 holds %04x", n, trace[-1][4][4])

        # the error bit stays with the packet that broke the rule
        _, meta = run(cluster, random_header(rng), 0)
        expect(not meta & 0x8000, "packet %d: the next packet carries the error bit", n)
    expect(0 < carries < 160, "%d of 160 sums carry", carries)

    # an r1 window that also writes r0, a select that ignores r1 and a sum without its end-around carry all show
    headers = [random_header(rng) for _ in range(8)]

    def egress(program):
        other = cm.Cluster()
        fill_flow_state(other, random.Random(24))
        load(other, program, 2)
        return [run(other, h, 2) for h in headers]

    reference = egress(pg.long_slot())
    for pe, change in ((3, {"dest": "r0"}), (4, {"op": "passb"}), (7, {"op": "add"})):
        mutant = pg.long_slot()
        for key, value in change.items():
            setattr(mutant.compute[pe], key, value)
        expect(egress(mutant) != reference, "long_slot: compute PE %d with %s leaves the egress alike", pe, change)


@check
def programs_fit():
    rng = random.Random(21)
    builders = [pg.ttl, pg.counter, pg.ecn_update, pg.alu_first, pg.alu_second, pg.lookups_early, pg.lookups_late,
                pg.counter_with_probe, pg.windows_odd, pg.windows_even, pg.lookups_after_others]
    cluster = cm.Cluster()
    fill_flow_state(cluster, rng)
    for build in builders:
        program = build()
        expect(program.length == cm.MIN_SLOT, "%s runs %d steps", build.__name__, program.length)
        load(cluster, program, 0)
        for _ in range(8):
            _, meta = run(cluster, random_header(rng), 0, row=rng.randrange(128))
            expect(not meta & 0x8000, "%s breaks the access rules", build.__name__)
    load(cluster, pg.access_errors(), 1)
    _, meta = run(cluster, random_header(rng), 1)
    expect(meta & 0x8000, "access_errors keeps the rules")

    # a PE beyond the cluster, and an operand that no PE takes
    beyond = cm.Program(16, 0, {cm.N_CPE: cm.Compute("pass")})
    idle = cm.Program(16, 0, {}, {}, {cm.N_CPE: 0})
    for program in (beyond, idle):
        try:
            program.words()
        except cm.ProgramError:
            continue
        raise Failure("a program outside the cluster's PEs was accepted")


def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s" % (function.__name__, error))
            if not isinstance(error, Failure):
                traceback.print_exc(file=sys.stdout)
        else:
            passed += 1
            print("pass %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
