"""Cluster programs used by the test cases."""

from cgra_model import Compute, Memory, Program, ProgramError, MPE_PORT, N_CPE

MPE0, MPE1, MPE2, MPE3 = range(MPE_PORT, MPE_PORT + 4)


def _ring_next(pe):
    return (pe + 1) % N_CPE


def _check_ring(place, pairs):
    for consumer, producer in pairs:
        if _ring_next(place[consumer]) != place[producer]:
            raise ProgramError("%s must sit just below %s on the ring" % (consumer, producer))


def _zero_port():
    # A switch input with no compute PE behind it reads zero.
    if N_CPE >= MPE_PORT:
        raise ProgramError("every switch input below the memory PEs has a compute PE")
    return N_CPE


# Incremental checksum update of RFC 1624, eqn. 3: HC' = ~(~HC + ~m + m'), in
# ones' complement. The rewritten word m is halfword 3 of row 0 of one memory
# PE, and the checksum is halfword 0 of memory PE 3, byte-swapped, which the
# ones' complement sum does not mind. The checksum reaches memory PE 3 in step
# 12, which is L-4 at L = 16, so the update takes all eight compute PEs.

UPDATE_ROLES = ("total", "word_sum", "update", "complement", "copy", "checksum_complement", "checksum", "ones")


def _checksum_update(word_mpe, update, place):
    p = place
    if sorted(p) != sorted(UPDATE_ROLES):
        raise ProgramError("placement names %s" % sorted(p))
    _check_ring(p, [("complement", "copy"), ("word_sum", "update"), ("total", "word_sum")])
    word_port = MPE0 + word_mpe
    compute = {
        p["copy"]: Compute("pass"),
        p["complement"]: Compute("sub", "ring"),
        p["update"]: update,
        p["word_sum"]: Compute("addc", "ring"),
        p["checksum_complement"]: Compute("xor", "imm", 0xFFFF),
        p["total"]: Compute("addc", "ring"),
        p["checksum"]: Compute("xor", "imm", 0xFFFF),
        p["ones"]: Compute("passb", "imm", 0xFFFF),
    }
    memory = {
        word_mpe: Memory("rmw", "header", start=1, count=1, first=3, rewrite=8),
        3: Memory("rmw", "header", start=3, count=1, first=0, rewrite=12),
    }
    routes = {
        p["copy"]: word_port,
        p["complement"]: p["ones"],
        p["update"]: p["copy"],
        word_port: p["update"],
        p["word_sum"]: p["complement"],
        p["checksum_complement"]: MPE3,
        p["total"]: p["checksum_complement"],
        p["checksum"]: p["total"],
        MPE3: p["checksum"],
    }
    return Program(16, p["checksum"], compute, memory, routes)


# TTL decrement. Byte 22 (TTL) and byte 23 (protocol) form halfword 3 of memory
# PE 2, so the TTL is the low byte and the decrement is m - 1.

TTL_PLACE = {
    "total": 0, "word_sum": 1, "update": 2, "complement": 3,
    "copy": 4, "checksum_complement": 5, "checksum": 6, "ones": 7,
}


def ttl():
    return _checksum_update(2, Compute("sub", "imm", 1), TTL_PLACE)


# ECN mark: CE in the low two bits of byte 15. Bytes 14 and 15 form halfword 3
# of memory PE 1. The placement is the TTL's turned by four, so the copy sits
# across the ring's wrap from PE 7 to PE 0.

ECN_PLACE = {role: (pe + 4) % N_CPE for role, pe in TTL_PLACE.items()}


def ecn_update():
    return _checksum_update(1, Compute("or", "imm", 0x0300), ECN_PLACE)


# 32-bit packet counter in flow-state row R: low half in halfword 0 of memory
# PE 0, high half in halfword 0 of memory PE 1. The carry is (low + 1 == 0),
# against a zero from a switch input without a PE. The carry reads the low half
# across the ring's wrap.

COUNTER_PLACE = {"high": 6, "carry": 7, "low": 0}


def counter():
    p = COUNTER_PLACE
    _check_ring(p, [("carry", "low"), ("high", "carry")])
    compute = {
        p["low"]: Compute("add", "imm", 1),
        p["carry"]: Compute("eq", "ring"),
        p["high"]: Compute("add", "ring"),
    }
    memory = {
        0: Memory("rmw", "flow", start=1, count=1, first=0, rewrite=6),
        1: Memory("rmw", "flow", start=3, count=1, first=0, rewrite=8),
    }
    routes = {
        p["low"]: MPE0,
        MPE0: p["low"],
        p["carry"]: _zero_port(),
        p["high"]: MPE1,
        MPE1: p["high"],
    }
    return Program(16, p["high"], compute, memory, routes)


# Probe in the PEs that the counter leaves idle. Compute PEs 1 and 2 turn the
# step number into a pattern. PE 3 selects between the step and zero on an r1
# that it writes itself, which alternates in its window, and PEs 4 and 5 mix in
# both descriptor halves. Memory PEs 2 and 3 write each chain's result of
# steps 4 to 12 over the first nine halfwords of their slices, so a step or an
# operand source that is wrong in any step shows in the header that leaves.

def step_probe():
    # The counter's carry takes the first zero input, so the chains take the next two.
    zero = _zero_port()
    compute = {
        1: Compute("sub", "step"),
        2: Compute("swap"),
        3: Compute("sel", "step", dest="r1", window=(4, 6)),
        4: Compute("xor", "desc_hi"),
        5: Compute("andn", "desc_lo"),
    }
    routes = {1: zero + 1, 2: 1, MPE2: 2, 3: zero + 2, 4: 3, 5: 4, MPE3: 5}
    memory = {m: Memory("write", "header", start=4, count=9) for m in (2, 3)}
    return Program(16, 0, compute, memory, routes)


def counter_with_probe():
    return counter().merged(step_probe())


# Window edges. Memory PE m reads five halfwords of its slice from halfword 4m
# and rewrites them from a chain of two compute PEs. The head keeps its result
# in r0 in steps 5 and 6, the tail keeps its difference in r1 in steps 7 and 8,
# and each takes its kept register as operand B, so the rewritten halfwords
# change when a window opens or closes one step off. Heads sit on the odd or
# the even compute PEs. With both placements every compute PE has an r0
# window, an r1 window and a subtraction.

WINDOW_HEAD_OPS = ("sub", "shl", "shr", "sub")


def windows(heads_odd):
    compute = {}
    routes = {}
    memory = {}
    tails = []
    for m, op in enumerate(WINDOW_HEAD_OPS):
        head, tail = (2 * m + 1, 2 * m) if heads_odd else (2 * m, 2 * m + 1)
        compute[head] = Compute(op, "r0", dest="r0", window=(5, 6))
        compute[tail] = Compute("sub", "r1", dest="r1", window=(7, 8))
        routes[head] = MPE0 + m
        routes[tail] = head
        routes[MPE0 + m] = tail
        memory[m] = Memory("rmw", "header", start=1, count=5, first=4 * m, rewrite=8)
        tails.append(tail)
    return Program(16, tails[0], compute, memory, routes)


def windows_odd():
    return windows(True)


def windows_even():
    return windows(False)


# ALU exercise: memory PE m reads beat m's four halfwords of its SRAM and
# rewrites them from a chain of two compute PEs. The head (2m + 1) takes the
# stream, the tail (2m) reads the head on the ring, and the tail's A operand is
# the head of the chain before it.

EQ_CONSTANT = 0x1234
ALU_SECOND_ACCUMULATOR = 1
MINU_PE = 7


def _alu_chains(heads, tails, meta):
    compute = {}
    routes = {}
    for m in range(4):
        tail, head = 2 * m, 2 * m + 1
        compute[head] = heads[m]
        compute[tail] = tails[m]
        routes[head] = MPE0 + m
        routes[tail] = 2 * ((m + 3) % 4) + 1
        routes[MPE0 + m] = tail
    memory = {m: Memory("rmw", "header", start=1, count=4, first=4 * m, rewrite=8) for m in range(4)}
    return Program(16, meta, compute, memory, routes)


def alu_first():
    heads = [
        Compute("eq", "imm", EQ_CONSTANT),
        Compute("shl", "step"),
        Compute("add", "desc_lo"),
        Compute("sub", "desc_hi"),
    ]
    # The EQ result is 0 or 1, so its ring consumer shifts by it.
    tails = [Compute("shr", "ring"), Compute("andn", "ring"), Compute("ltu", "ring"), Compute("and", "ring")]
    # PE 5 shows the descriptor's low half once its stream is idle.
    return _alu_chains(heads, tails, meta=5)


def alu_second(minu_constant=0x8000):
    heads = [
        # accumulates into r0 up to the end of the slot
        Compute("add", "r0", dest="r0", window=(4, 40)),
        Compute("xor", "r1", dest="r1", window=(4, 6)),
        # nonzero immediate, so a zero source read as the immediate shows
        Compute("or", "zero", 0x00FF),
        Compute("minu", "imm", minu_constant),
    ]
    tails = [
        Compute("sel", "ring", dest="r1", window=(6, 6)),
        Compute("passb", "ring"),
        Compute("swap", "ring"),
        Compute("sub", "ring"),
    ]
    return _alu_chains(heads, tails, meta=ALU_SECOND_ACCUMULATOR)


# Access budget at L = 16. Every memory PE makes seven lookups, in steps 1 to 7
# or 6 to 12. Mask PEs keep every address in flow-state rows 0 to 63, whatever
# the previous packet left in them, so rows 120 to 127 stay free for APB
# traffic. The narrower mask keeps them in rows 0 to 7, for cases that write
# only those. Each mask feeds the next memory PE's lookups from the data of the
# one after it, and an XOR ring of observers, each just below its mask, folds
# the data into the metadata.

LOOKUP_MASK = 0x01BF
LOOKUP_MASK_ROWS_0_7 = 0x0187
MASKS = {0: 1, 1: 3, 2: 5, 3: 7}
OBSERVERS = [0, 2, 4, 6]


def _lookup_program(memory, mask):
    compute = {}
    routes = {}
    for m, pe in MASKS.items():
        compute[pe] = Compute("and", "imm", mask)
        routes[MPE0 + m] = pe
        routes[pe] = MPE0 + (m + 1) % 4
    for k, pe in enumerate(OBSERVERS):
        compute[pe] = Compute("xor", "ring")
        routes[pe] = OBSERVERS[(k + 1) % len(OBSERVERS)]
    return Program(16, OBSERVERS[0], compute, memory, routes)


def lookups_early(mask=LOOKUP_MASK):
    return _lookup_program({m: Memory("lookup", start=1, count=7) for m in range(4)}, mask)


def lookups_late(mask=LOOKUP_MASK):
    return _lookup_program({m: Memory("lookup", start=6, count=7) for m in range(4)}, mask)


# The full budget after other programs: seven lookups in steps 3 to 9, where
# every address comes from a mask of this context. Two idle steps come before
# the first lookup, so a budget count that drifts while idle shows as well.

def lookups_after_others(mask=LOOKUP_MASK_ROWS_0_7):
    return _lookup_program({m: Memory("lookup", start=3, count=7) for m in range(4)}, mask)


# Lookups in steps 12 to 15, of which the last three are suppressed. No other
# access breaks a rule, so the error bit shows the window check alone.

def late_lookups(mask=LOOKUP_MASK_ROWS_0_7):
    return _lookup_program({0: Memory("lookup", start=12, count=4)}, mask)


# Memory PE 1 starts in step 2 so that its first address comes from a mask of
# this context. The TTL that runs before it on the same cluster leaves 0xFFFF
# in PE 3, which would look up row 127.

def access_errors(mask=LOOKUP_MASK):
    return _lookup_program({
        0: Memory("lookup", start=12, count=4),
        1: Memory("lookup", start=2, count=8),
        2: Memory("read", "header", start=0, count=1, first=0),
    }, mask)


# A 64-step slot with corners that the other programs leave out.
#
# Memory PE 3 reads and rewrites one halfword in step 0. Both accesses are
# suppressed, and the error bit is this packet's alone: at L = 64 the step after
# the last one wraps to step 0, so a check that runs past the slot's end would
# mark the next packet as well.
#
# Memory PE 0 makes sixteen lookups from step 1, through a mask on its own
# data, only to hold its port. The inbox's writes of the next header and the
# outbox's reads of the previous packet's rows in memory PE 0 wait behind the
# lookups until step 17 and later, so the reads land after the earliest time
# at which the outbox may offer that packet, and the header must not leave
# before its rows in memory PE 0 are read.
#
# Memory PEs 1 and 2 rewrite beats 1 and 2 of their slices from two chains. In
# the first, PE 7 forms the ones' complement sum with an immediate, which
# carries for most data, and PE 4 selects it once its r1 holds the nonzero
# constant of PE 5, written in step 5. In the second, PE 3 keeps its result in
# r1 and takes B from r0, which no window writes, so it passes its data
# unchanged and shows zero in the metadata.

LONG_SLOT_ADDEND = 0xC35A
LONG_SLOT_CONSTANT = 0x5A0F
LONG_SLOT_META = 3


def long_slot():
    compute = {
        0: Compute("and", "imm", LOOKUP_MASK_ROWS_0_7),
        2: Compute("pass"),
        3: Compute("xor", "r0", dest="r1", window=(4, 6)),
        4: Compute("sel", "ring", dest="r1", window=(5, 5)),
        5: Compute("passb", "imm", LONG_SLOT_CONSTANT),
        7: Compute("addc", "imm", LONG_SLOT_ADDEND),
    }
    routes = {0: MPE0, MPE0: 0, 7: MPE1, 4: 7, MPE1: 4, 3: MPE2, 2: 3, MPE2: 2}
    memory = {
        0: Memory("lookup", start=1, count=16),
        1: Memory("rmw", "header", start=1, count=4, first=4, rewrite=8),
        2: Memory("rmw", "header", start=1, count=4, first=8, rewrite=8),
        3: Memory("rmw", "header", start=0, count=1, first=3, rewrite=0),
    }
    return Program(64, LONG_SLOT_META, compute, memory, routes)
