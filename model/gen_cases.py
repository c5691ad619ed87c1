# ============================================================================
# gen_cases.py - testbench case folders from the reference model
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cachalot_model import (  # noqa: E402
    HEADER, HIST_BINS, OPCODE_END, OPCODE_FRAME, OPCODE_START,
    OP_CHECK_IRQ, OP_CHIP_RESET, OP_COMMAND, OP_CORE_RESET, OP_IDLE, OP_READ_LATTICE, OP_RELEASE,
    OP_RING_DATA, OP_RING_EXPECT, OP_RING_MASK, OP_RING_READ, OP_RING_WRITE, OP_SCORE, OP_STOP,
    OP_WAIT_FRAME, OP_WAIT_UTT, REGISTERS, SENONES, Graph, Host, ScriptError, check_case, hash_index,
    pack_arc, pack_scores, pack_state, unpack_arc, write_hex)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
FULL = 0xFFFFFFFF
CORE_MHZ = 115.0

# Weight table used by most cases; codes 10 to 15 are positive for epsilon loops
WEIGHTS = [0, -16, -32, -64, -128, -256, -512, -1024,
           -2048, -4096, 256, 128, 64, 32, 16, 8]


def emit(code, label, dest):
    return pack_arc(0, code, label, dest)


def eps(code, word, dest):
    return pack_arc(1, code, word, dest)


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, text, seed, hist_bins, root):
        self.name = name
        self.root = root
        self.text = text
        self.rng = random.Random(seed)
        self.hist_bins = hist_bins
        self.arcs = {}
        self.states = {}
        self.cursor = 0
        self.entries = []
        self.host = None

    # ---- graph -------------------------------------------------------------

    def state(self, state, arcs, at=None):
        address = self.cursor if at is None else at
        for offset, word in enumerate(arcs):
            if address + offset in self.arcs:
                raise ValueError("%s: arc word %d placed twice" % (self.name, address + offset))
            self.arcs[address + offset] = word
        self.states[state] = pack_state(len(arcs), address if arcs else 0)
        self.cursor = max(self.cursor, address + len(arcs))
        return address

    def alias(self, state, first, count):
        self.states[state] = pack_state(count, first)

    def codes_used(self):
        return {unpack_arc(word)[1] for word in self.arcs.values()}

    # ---- script ------------------------------------------------------------

    def begin(self):
        self.host = Host(Graph(self.arcs, self.states), hist_bins=self.hist_bins)

    @property
    def decoder(self):
        return self.host.decoder

    def put(self, op, arg=0):
        arg &= FULL
        self.entries.append((op, arg))
        self.host.step(op, arg)

    def write(self, name, value):
        self.write_address(REGISTERS[name], value)

    def write_address(self, address, value):
        self.put(OP_RING_WRITE, address)
        self.put(OP_RING_DATA, value)

    def check(self, name, mask=FULL):
        return self.check_address(REGISTERS[name], mask)

    def check_address(self, address, mask=FULL):
        value, known = self.host.peek(address)
        if mask & ~known & FULL:
            raise ScriptError("%s: register 0x%02x has bits the model does not follow" % (self.name, address))
        self.put(OP_RING_READ, address)
        self.put(OP_RING_EXPECT, value)
        self.put(OP_RING_MASK, mask)
        return value

    def weights(self, table=WEIGHTS):
        used = self.codes_used()
        for k in range(8):
            if 2 * k in used or 2 * k + 1 in used:
                self.write("WEIGHT%d" % k, (table[2 * k] & 0xFFFF) | (table[2 * k + 1] & 0xFFFF) << 16)

    def start(self, state):
        self.put(OP_COMMAND, OPCODE_START << 28 | state)

    def frame(self, scores, words=None):
        self.put(OP_COMMAND, OPCODE_FRAME << 28)
        packed = pack_scores(scores)
        for word in packed[:words]:
            self.put(OP_SCORE, word)

    def end(self):
        self.put(OP_COMMAND, OPCODE_END << 28)

    def wait_frame(self, count=None):
        self.put(OP_WAIT_FRAME, self.decoder.frame_count if count is None else count)

    def wait_utterance(self):
        self.put(OP_WAIT_UTT, self.decoder.frame_count)

    def read_lattice(self, count=None):
        self.put(OP_READ_LATTICE, self.decoder.lat_index if count is None else count)

    def read_record(self, index):
        self.write("LAT_ADDR", index)
        self.check("LAT_LO")
        self.check("LAT_HI")

    def read_record_high_first(self, index):
        # the LAT_ADDR write reads the record, so LAT_HI needs no LAT_LO read
        self.write("LAT_ADDR", index)
        self.check("LAT_HI")
        self.check("LAT_LO")

    def release(self, bank):
        self.put(OP_RELEASE, bank)

    def irq(self, level):
        self.put(OP_CHECK_IRQ, level)

    def idle(self, cycles):
        self.put(OP_IDLE, cycles)

    def status(self):
        self.check("STATUS", 0x1C)

    # A reset op returns once in_ready is up again, or at once when `wait` is
    # false, so that the next bus word meets the first cycle of in_ready.
    def core_reset(self, wait=True):
        self.put(OP_CORE_RESET, 0 if wait else 1)

    def chip_reset(self, wait=True):
        self.put(OP_CHIP_RESET, 0 if wait else 1)

    def reset_checks(self):
        for name in ("ID", "CONTROL", "STATUS", "ERRORS", "IRQ_ENABLE", "BEAM", "MAX_ACTIVE", "HIST_SHIFT",
                     "EPS_LIMIT") + tuple("WEIGHT%d" % k for k in range(8)) + (
                     "FRAME_COUNT", "ARCS", "CYCLES", "MISS_STALLS", "COLL_STALLS", "OVERRUNS",
                     "TOKEN_DROPS", "LAT_DROPS", "ACTIVE", "BEST", "OFFSET", "CUTOFF", "LAT_INDEX",
                     "LAT_ADDR", "BIST_CTRL", "BIST_STATUS"):
            self.check(name)
        for address in (0x05, 0x14, 0x2C, 0x3F, 0xFF):
            self.check_address(address)
        self.write_address(0x3F, 0xA5A55A5A)
        self.check_address(0x3F)
        self.write("ID", 0x12345678)
        self.check("ID")
        self.irq(0)

    def frame_checks(self, names=("ACTIVE", "BEST", "OFFSET", "LAT_INDEX")):
        for name in names:
            self.check(name)

    # ---- scores ------------------------------------------------------------

    def scores(self, low, high, labels=None):
        if labels is None:
            return [self.rng.randint(low, high) for _ in range(SENONES)]
        values = [low] * SENONES
        for label in labels:
            values[label] = self.rng.randint(low, high)
        return values

    def command_like(self, scores):
        """Score words of senones no arc reads, shaped as START, FRAME, END and other opcodes."""
        used = {unpack_arc(word)[2] for word in self.arcs.values() if not unpack_arc(word)[0]}
        words = [(0x2000, 0x0000), (0x1000, 0x0005), (0x3000, 0x0000), (0x2FFF, 0xFFFF), (0x2000, 0x0000),
                 (0x1ABC, 0x0001), (0x3001, 0x8000), (0x4000, 0x0000), (0x7FFF, 0x2000)]
        free = [w for w in range(SENONES // 2) if 2 * w not in used and 2 * w + 1 not in used]
        places = [free[0], free[1], free[-1]] + [free[k * len(free) // 7] for k in range(1, 7)]
        for w, (high, low) in zip(places, words):
            scores[2 * w + 1] = high - 0x10000 if high & 0x8000 else high
            scores[2 * w] = low - 0x10000 if low & 0x8000 else low
        return scores

    # ---- output ------------------------------------------------------------

    def finish(self):
        self.put(OP_STOP, 0)
        folder = os.path.join(self.root, self.name)
        os.makedirs(folder, exist_ok=True)
        write_hex(os.path.join(folder, "arcs.hex"), sorted(self.arcs.items()), 8)
        write_hex(os.path.join(folder, "states.hex"), sorted(self.states.items()), 8)
        write_hex(os.path.join(folder, "stream.hex"),
                  [(i, op << 32 | arg) for i, (op, arg) in enumerate(self.entries)], 10)
        records = [(i, r) for i, r in enumerate(self.decoder.lattice) if r is not None]
        write_hex(os.path.join(folder, "expect.hex"), records, 16)
        with open(os.path.join(folder, "case.txt"), "w") as handle:
            handle.write("%s (%s)\n" % (self.text, HEADER[3:]))
        faults = check_case(folder, self.hist_bins)
        if faults:
            raise ScriptError("%s: replay of the written files fails: %s" % (self.name, faults[0]))
        return self.summary()

    def summary(self):
        frames = [p for p in self.decoder.passes if p.kind == "frame"]
        emitting = [p.emit_arcs for p in frames]
        cycles = self.host.core_cycles()
        return {
            "name": self.name,
            "frames": len(frames),
            "arcs": "%d..%d" % (min(emitting), max(emitting)) if emitting else "0",
            "total_arcs": sum(emitting),
            "probes": sum(p.probes for p in self.decoder.passes),
            "line_fills": sum(p.line_misses for p in self.decoder.passes),
            "state_fills": sum(p.state_misses for p in self.decoder.passes),
            "records": self.decoder.lat_index,
            "entries": len(self.entries),
            "cycles": cycles,
            "time_us": cycles / CORE_MHZ,
        }


# ----------------------------------------------------------------------------
# short: START, two frames, END
# ----------------------------------------------------------------------------

def case_short(hist_bins, root, name="short"):
    case = Case(name, "%s: START, two frames and END on a five-state graph with word ends and score words "
                "shaped as commands, for the reset and BIST runs" % name, 11, hist_bins, root)
    start = 5
    case.state(start, [emit(1, 3, 10), emit(2, 700, 11), eps(0, 0, 12)], at=62)
    case.state(12, [emit(1, 5, 10), eps(11, 0, 13)], at=200)
    case.state(10, [emit(0, 8, 10), emit(3, 9, 11), eps(0, 42, 13)], at=330)
    case.state(11, [emit(1, 10, 11), eps(2, 43, 13)])
    case.state(13, [emit(0, 11, 10), emit(4, 12, 12)], at=1000)

    case.begin()
    case.check("ID")
    case.weights()
    case.start(start)
    for _ in range(2):
        case.frame(case.command_like(case.scores(-600, 0)))
        case.wait_frame()
        case.frame_checks(("ACTIVE", "BEST", "OFFSET", "LAT_INDEX", "ARCS"))
    case.end()
    case.wait_utterance()
    case.read_lattice()
    case.check("ERRORS")
    case.status()
    return case.finish()


# ----------------------------------------------------------------------------
# workload: every arc hits, no token collides
# ----------------------------------------------------------------------------

def case_workload(hist_bins, root):
    case = Case("workload", "workload: 64 states of 10 emitting arcs, 640 arcs a pass, all hits and no "
                "collision from the second frame on; FIGURE from ARCS and CYCLES of the last frame",
                21, hist_bins, root)
    ring = 64
    steps = [0, 1, 2, 3, 5, 8, 13, 21, 34, 55]
    for state in range(ring):
        arcs = [emit(case.rng.randint(0, 7), case.rng.randrange(SENONES), (state + step) % ring)
                for step in steps]
        case.state(state, arcs)
    start = 100
    case.state(start, [emit(case.rng.randint(0, 7), case.rng.randrange(SENONES), s) for s in range(ring)])
    assert len({hash_index(s) for s in list(range(ring)) + [start]}) == ring + 1

    case.begin()
    case.write("BEAM", 0x4000)
    case.weights()
    case.start(start)
    for t in range(6):
        case.frame(case.scores(-2000, 0))
        case.wait_frame()
        if t >= 3:
            case.check("ARCS")
            case.check("CYCLES", 0)
    case.frame_checks(("ACTIVE", "BEST", "OFFSET"))
    case.end()
    case.wait_utterance()
    case.read_lattice()
    case.check("ERRORS")

    for stats in case.decoder.passes[2:]:
        assert stats.line_misses == 0 and stats.state_misses == 0 and stats.probes == 0
        assert stats.beam_drops == 0 and stats.emit_arcs == 640
    return case.finish()


# ----------------------------------------------------------------------------
# virus: every macro busy through one emitting pass
# ----------------------------------------------------------------------------
# Each source state has one emitting arc, so the scan of the current table,
# the lookup and insert in the next table and the score-buffer read all run
# in every cycle of an emitting pass. The arcs lie in scan order. The first
# and the last token of a pass read lines 0 and 32, which share a cache line,
# so each pass starts and ends on a miss that the pins show. Line 0 refills
# into bank 0 while the tokens after it read bank 1. Four partner states hash
# onto the slot before a free one and collide in every pass.

VIRUS_HOMES = (100, 200, 300, 400)
VIRUS_SEEDS = (509, 510)
VIRUS_START = 511
VIRUS_SPREAD = 4000


def case_virus(hist_bins, root):
    case = Case("virus", "virus: 509 states of one emitting arc in scan order, all SRAMs busy through "
                "each emitting pass, four pairs colliding in every pass, lines 0 and 32 refilled in every "
                "pass, line 0 while bank 1 hits, frame 2 loaded while frame 1 decodes", 31, hist_bins, root)
    rng = case.rng

    # tokens in slot order, each partner in the free slot after its home
    partners = {home: 1 << 9 | (home + 1) for home in VIRUS_HOMES}
    sources = []
    for key in range(VIRUS_SEEDS[0]):
        if key - 1 in partners:
            sources.append(partners[key - 1])
        else:
            sources.append(key)
    rank = {state: k for k, state in enumerate(sources)}
    assert all(hash_index(partner) == home for home, partner in partners.items())
    assert len({s % 512 for s in sources + list(VIRUS_SEEDS) + [VIRUS_START]}) == len(sources) + 3

    # A partner reached before its home state would take the home slot.
    order = sources[:]
    rng.shuffle(order)
    dest = dict(zip(sources, order))
    source_of = {d: s for s, d in dest.items()}
    for home, partner in partners.items():
        a, b = source_of[home], source_of[partner]
        if rank[b] < rank[a]:
            dest[a], dest[b] = partner, home
    labels = {state: rng.randrange(SENONES) for state in sources}

    # arc addresses by scan rank: line 0, bank 1 lines, bank 0 lines, line 32
    bank1 = [64 * line + k for line in (1, 3, 5, 7) for k in range(64)]
    bank0 = [64 * line + k for line in (2, 4, 6, 8) for k in range(64)]
    places = ([0] + bank1 + bank0)[:len(sources) - 1] + [32 * 64]
    for state in sources:
        case.state(state, [emit(rng.randint(0, 1), labels[state], dest[state])], at=places[rank[state]])

    # START reaches every source through two seeds, in slot order
    half = (len(sources) + 1) // 2
    case.state(VIRUS_SEEDS[0], [eps(0, 0, s) for s in sources[:half]], at=16 * 64)
    case.state(VIRUS_SEEDS[1], [eps(0, 0, s) for s in sources[half:]], at=20 * 64)
    case.state(VIRUS_START, [eps(0, 0, s) for s in VIRUS_SEEDS], at=24 * 64)

    # Arc labels score within a narrow range, so no token leaves the beam.
    def frame_scores():
        scores = [rng.randint(-32768, 32767) for _ in range(SENONES)]
        for label in labels.values():
            scores[label] = -rng.randint(0, VIRUS_SPREAD)
        return scores

    # Frame 1 starts on its last score word and decodes while frame 2 loads.
    # END, not a frame wait, follows them, because a FRAME_DONE clear that
    # lands after the next frame's end would hide that end.
    case.begin()
    case.write("BEAM", 0xFFFF)
    case.weights()
    case.start(VIRUS_START)
    case.frame(frame_scores())
    case.wait_frame(1)
    case.frame(frame_scores())
    case.frame(frame_scores())
    case.end()
    case.wait_utterance()
    case.frame_checks(("BEST", "LAT_INDEX", "ARCS"))

    for stats in case.decoder.passes[2:]:
        assert stats.emit_arcs == len(sources) and stats.probes == len(partners)
        assert stats.beam_drops == 0 and stats.pruned == 0 and stats.state_misses == 0
        assert stats.line_misses == 4
    table = case.decoder.tables[case.decoder.current]
    assert [token.key for token in table.tokens()] == sources
    return case.finish()


# ----------------------------------------------------------------------------
# misses: state-cache and arc-cache misses, lines crossing, long arc lists
# ----------------------------------------------------------------------------

def case_misses(hist_bins, root):
    case = Case("misses", "misses: three states on one state-cache entry, arc lines 0, 32 and 64 on one "
                "cache line, a 255-arc state over five lines, arcs crossing a line, a state with no arcs, "
                "score words shaped as commands",
                41, hist_bins, root)
    start, first, second, third, large, crossing, empty = 1, 0x040, 0x240, 0x440, 7, 9, 11
    rng = case.rng
    case.state(first, [emit(1, 20, first), emit(2, 21, second), emit(3, 22, large)], at=0)
    case.state(crossing, [emit(0, 30 + k, (crossing, first, empty, third)[k % 4]) for k in range(9)]
               + [eps(0, 12, empty)], at=58)
    case.state(second, [emit(1, 23, second), emit(2, 24, third), emit(1, 25, crossing)], at=32 * 64)
    case.state(third, [emit(1, 26, first), emit(4, 27, crossing), emit(5, 28, empty), eps(0, 13, large)],
               at=64 * 64 + 10)
    arcs = [emit(rng.randint(0, 7), rng.randrange(SENONES), rng.choice((large, first, second, third, crossing)))
            for _ in range(254)]
    arcs.insert(200, eps(2, 14, empty))
    case.state(large, arcs, at=3000)
    case.state(empty, [])
    case.state(start, [emit(0, 1, first), emit(0, 2, second), emit(0, 3, third),
                       emit(0, 4, large), emit(0, 5, crossing), emit(0, 6, empty)], at=5000)
    assert len({hash_index(s) for s in case.states}) == len(case.states)

    case.begin()
    case.weights()
    case.start(start)
    for _ in range(3):
        case.frame(case.command_like(case.scores(-1500, 0)))
        case.wait_frame()
        case.frame_checks(("ACTIVE", "BEST", "LAT_INDEX", "ARCS"))
    case.end()
    case.wait_utterance()
    case.read_lattice()
    case.check("ERRORS")
    return case.finish()


# ----------------------------------------------------------------------------
# collide: probing across the table end, overflow, replace-lowest and drops
# ----------------------------------------------------------------------------

def case_collide(hist_bins, root):
    case = Case("collide", "collide: 20 states on hash index 508 with the probe window wrapping past 511, "
                "overflow filled, lowest replaced, ties and lower tokens dropped, sinks colliding in the "
                "epsilon pass", 51, hist_bins, root)
    home = 508
    cluster = [(a << 9) | (home ^ a) for a in range(20)]
    assert all(hash_index(s) == home for s in cluster)
    neighbours = [510, 1]
    sink_home = 300
    sinks = [(a << 9) | (sink_home ^ a) for a in range(1, 11)] + [120 + k for k in range(10)]
    witnesses = [150 + k for k in range(20)]
    final = 200

    # start arcs in order: neighbours, then the cluster with designed scores
    targets = neighbours + cluster[:16] + [cluster[9], cluster[3]] + cluster[16:20]
    scores = [-50, -60,
              -100, -110, -120, -130, -140, -150,
              -300, -250, -400, -260, -400, -270, -280, -290,
              -200, -500,
              -150, -90,
              -400, -350, -360, -340]
    labels = list(range(10, 10 + len(targets)))
    start = 3
    case.state(start, [emit(0, label, dest) for label, dest in zip(labels, targets)])
    for state in neighbours:
        case.state(state, [emit(0, 40, state)])
    for k, state in enumerate(cluster):
        case.state(state, [emit(0, 50 + k, witnesses[k]), eps(0, 100 + k, sinks[k])])
    for state in sinks:
        case.state(state, [])
    for state in witnesses:
        case.state(state, [emit(case.rng.randint(0, 3), 80, final)])
    case.state(final, [emit(0, 81, final)])

    case.begin()
    case.weights()
    case.start(start)
    first = [0] * SENONES
    for label, score in zip(labels, scores):
        first[label] = score
    case.frame(first)
    case.wait_frame()
    case.frame_checks(("ACTIVE", "BEST", "TOKEN_DROPS", "ERRORS"))
    case.write("ERRORS", 0x7F)
    case.check("ERRORS")
    for _ in range(2):
        case.frame(case.scores(-800, 0))
        case.wait_frame()
        case.frame_checks(("ACTIVE", "BEST", "TOKEN_DROPS", "ARCS"))
    case.end()
    case.wait_utterance()
    case.read_lattice()
    return case.finish()


# ----------------------------------------------------------------------------
# overflow: repeated updates of tokens that sit in overflow entries
# ----------------------------------------------------------------------------

def case_overflow(hist_bins, root):
    case = Case("overflow", "overflow: slots 64 to 79 full, eight overflow entries from hash indexes 64 to 72, "
                "keys one bit apart, each entry improved, matched without a write and matched lower, then "
                "replace-lowest and a drop; START first after a core soft reset, weights all 0",
                111, hist_bins, root)

    def key(index, upper):
        return upper << 9 | (index ^ upper)

    fillers = [key(64, u) for u in range(8)] + [key(72, u) for u in range(8)]
    base = key(64, 8)
    entries = [base, key(65, 13), key(66, 10), key(68, 11), key(72, 12), base ^ 1, base ^ 1 << 9, base ^ 1 << 11]
    late = [key(66, 20), key(70, 21)]
    assert all(64 <= hash_index(k) <= 72 for k in entries + late)
    assert len(set(fillers + entries + late)) == len(fillers) + len(entries) + len(late)

    # start arcs: fill the slots, fill the overflow, then revisit every entry
    updates = [(k, -100 - n) for n, k in enumerate(fillers)]
    updates += [(k, -300 - 10 * e) for e, k in enumerate(entries)]
    improve = [2, 5, 0, 7, 3, 6, 1, 4]
    updates += [(entries[e], -200 - 7 * n) for n, e in enumerate(improve)]
    updates += [(entries[e], -200 - 7 * improve.index(e)) for e in (4, 1)]
    updates += [(entries[e], -600) for e in range(8)]
    updates += [(late[0], -50), (late[1], -900), (late[0], -40)]
    updates += [(entries[e], -150 - e) for e in (6, 2, 0)]
    labels = list(range(16, 16 + len(updates)))
    start = 7
    case.state(start, [emit(0, label, dest) for label, (dest, _) in zip(labels, updates)])
    for k in fillers:
        case.state(k, [])
    for n, k in enumerate(entries + late):
        witness = 400 + n
        sink = 200 + n
        case.state(k, [emit(0, 120 + n, witness), eps(0, 30 + n, sink)])
        case.state(witness, [emit(0, 140 + n, witness)])
        case.state(sink, [])

    case.begin()
    case.start(start)
    first = [-2000] * SENONES
    for label, (_, score) in zip(labels, updates):
        first[label] = score
    case.frame(first)
    case.wait_frame()
    case.frame_checks(("ACTIVE", "BEST", "TOKEN_DROPS", "ERRORS", "LAT_INDEX"))
    case.frame(case.scores(-300, 0))
    case.wait_frame()
    case.frame_checks(("ACTIVE", "BEST", "ARCS", "LAT_INDEX"))
    case.end()
    case.wait_utterance()
    case.read_lattice()
    return case.finish()


# ----------------------------------------------------------------------------
# epsilon: chains, improvement within a pass, word ends, EPS_LIMIT
# ----------------------------------------------------------------------------

def case_epsilon(hist_bins, root):
    case = Case("epsilon", "epsilon: chain A-eps-B-eps-C-emit-D, an epsilon arc improving a token that a "
                "later arc of the same pass starts from, word ends on epsilon arcs, a positive epsilon loop "
                "stopped by EPS_LIMIT 4", 61, hist_bins, root)
    s0, s1, s2 = 2, 3, 4
    a, b, c, d, e = 10, 11, 12, 13, 14
    x, y, z = 40, 90, 91
    p, q, r = 60, 61, 62
    case.state(s0, [eps(0, 0, s1)])
    case.state(s1, [eps(1, 3, s2)])
    case.state(s2, [emit(0, 5, a), emit(0, 6, x), emit(0, 7, y)])
    case.state(a, [eps(1, 0, b)])
    case.state(b, [eps(2, 0, c)])
    case.state(c, [emit(0, 8, d)])
    case.state(d, [emit(0, 9, p), eps(0, 5, e)])
    case.state(e, [])
    case.state(x, [eps(10, 0, y)])
    case.state(y, [eps(0, 7, z)])
    case.state(z, [])
    case.state(p, [eps(15, 0, q), emit(0, 11, r)])
    case.state(q, [eps(15, 0, p), emit(1, 12, r)])
    case.state(r, [emit(0, 13, r)])

    case.begin()
    case.weights()
    case.write("EPS_LIMIT", 4)
    case.start(s0)
    for t in range(4):
        scores = case.scores(-300, 0)
        if t == 0:
            scores[6] = -10
            scores[7] = -40
        case.frame(scores)
        case.wait_frame()
        case.frame_checks(("ACTIVE", "BEST", "OFFSET", "LAT_INDEX", "ERRORS"))
        if t == 2:
            case.write("ERRORS", 0x7F)
    case.end()
    case.wait_utterance()
    case.read_lattice()
    return case.finish()


# ----------------------------------------------------------------------------
# pacing: frame t+2 sent early, overrun, short frame, stray word, bad command
# ----------------------------------------------------------------------------

def case_pacing(hist_bins, root):
    case = Case("pacing", "pacing: frame 4 sent while frames 2 and 3 hold both buffers (5000-arc frames), "
                "OVERRUNS and OVERRUN checked, then a short frame, a stray score word and a bad command, "
                "and decoding goes on", 71, hist_bins, root)
    hubs = list(range(20, 120))
    targets = list(range(300, 350))
    rng = case.rng
    block_hubs = case.state(hubs[0], [emit(rng.randint(0, 3), rng.randrange(SENONES), t) for t in targets])
    for hub in hubs[1:]:
        case.alias(hub, block_hubs, len(targets))
    block_targets = case.state(targets[0], [emit(rng.randint(0, 3), rng.randrange(SENONES), h) for h in hubs])
    for target in targets[1:]:
        case.alias(target, block_targets, len(hubs))
    start = 511
    case.state(start, [eps(0, 0, h) for h in hubs])
    assert len({hash_index(s) for s in case.states}) == len(case.states)

    case.begin()
    case.weights()
    case.start(start)
    for _ in range(2):
        case.frame(case.scores(-1000, 0))
        case.wait_frame()
    case.frame(case.scores(-1000, 0))
    case.frame(case.scores(-1000, 0))
    case.frame(case.scores(-1000, 0))
    case.wait_frame(4)
    case.check("OVERRUNS")
    case.check("ERRORS")
    case.status()
    case.irq(1)
    case.write("ERRORS", 0x7F)
    case.irq(0)

    case.frame(case.scores(-1000, 0), words=100)
    case.frame(case.scores(-1000, 0))
    case.wait_frame()
    case.put(OP_SCORE, 0x12345678)
    case.put(OP_COMMAND, 0x00000000)
    case.check("OVERRUNS")
    case.check("ERRORS")
    case.write("ERRORS", 0x7F)
    case.frame(case.scores(-1000, 0))
    case.wait_frame()
    case.frame_checks(("ACTIVE", "BEST", "OFFSET", "ARCS"))
    case.end()
    case.wait_utterance()
    case.read_lattice()
    case.check("ERRORS")
    return case.finish()


# ----------------------------------------------------------------------------
# lattice: both banks filled, host reads and releases, drops
# ----------------------------------------------------------------------------

LATTICE_WEIGHTS = list(range(16))


def case_lattice(hist_bins, root):
    case = Case("lattice", "lattice: 300 word ends a pass fill bank 0 (LAT_READY0, irq), then bank 1, then "
                "drop while no bank is free; host reads, releases bank 0, writing resumes at index 0; LAT_HI "
                "across a rewrite; core soft reset and rst_n with a full bank, then every register",
                81, hist_bins, root)
    words = list(range(20, 40))
    sinks = list(range(100, 120))
    for k, (word_state, sink) in enumerate(zip(words, sinks)):
        arcs = [emit(0, 200 + k, word_state)]
        arcs += [eps(code, 1 + 15 * k + code - 1, sink) for code in range(1, 16)]
        case.state(word_state, arcs)
        case.state(sink, [])
    start = 5
    case.state(start, [eps(0, 0, w) for w in words])

    case.begin()
    case.weights(LATTICE_WEIGHTS)
    case.start(start)
    case.frame(case.scores(-500, 0))
    case.wait_frame()
    case.check("LAT_INDEX")
    case.status()
    case.irq(1)
    case.read_record(0)
    case.read_record_high_first(1)
    case.read_record_high_first(300)
    case.read_record(511)

    for _ in range(2):
        case.frame(case.scores(-500, 0))
        case.wait_frame()
    case.frame_checks(("LAT_INDEX", "LAT_DROPS", "ERRORS", "BEST"))
    case.status()
    case.read_record(1023)
    case.release(0)
    case.status()
    case.write("ERRORS", 0x7F)

    # LAT_HI keeps the read made before the frame rewrote record 5
    case.write("LAT_ADDR", 5)
    case.check("LAT_LO")
    case.frame(case.scores(-500, 0))
    case.wait_frame()
    case.check("LAT_HI")
    case.check("LAT_LO")
    case.check("LAT_HI")
    case.frame_checks(("LAT_INDEX", "LAT_DROPS"))
    case.end()
    case.wait_utterance()
    case.read_record(0)
    case.read_record_high_first(3)
    case.read_record_high_first(299)
    case.read_record(300)
    case.status()
    case.irq(1)

    # each core reset with a bank full
    case.core_reset()
    case.reset_checks()
    case.weights(LATTICE_WEIGHTS)
    case.start(start)
    for _ in range(2):
        case.frame(case.scores(-500, 0))
        case.wait_frame()
    case.status()
    case.chip_reset()
    case.reset_checks()
    return case.finish()


# ----------------------------------------------------------------------------
# pruning: histogram cutoff, a pruned state's slot reused two frames later
# ----------------------------------------------------------------------------

def case_pruning(hist_bins, root):
    case = Case("pruning", "pruning: MAX_ACTIVE 4 and HIST_SHIFT 4 prune six of ten tokens; the pruned state "
                "in slot 44 comes back two frames later with a lower score, and a new state takes slot 44",
                91, hist_bins, root)
    start = 1
    tokens = [10, 11, 12, 13, 14, 15, 44, 16, 17, 18]
    ghost = tokens[6]
    newcomer = (1 << 9) | (44 ^ 1)
    middle, ghost_next, newcomer_next, sink = 70, 71, 72, 73
    assert hash_index(newcomer) == 44
    case.state(start, [emit(0, 10 + k, t) for k, t in enumerate(tokens)])
    for k, state in enumerate(tokens):
        arcs = [emit(0, 100 + k, state)]
        if k == 0:
            arcs.append(emit(0, 120, middle))
        if state == ghost:
            arcs = [emit(0, 121, ghost_next), eps(0, 9, sink)]
        case.state(state, arcs)
    case.state(middle, [emit(0, 123, newcomer), emit(7, 122, ghost)])
    case.state(newcomer, [emit(0, 124, newcomer_next)])
    case.state(ghost_next, [emit(0, 125, ghost_next)])
    case.state(newcomer_next, [emit(0, 126, newcomer_next)])
    case.state(sink, [])

    case.begin()
    case.weights()
    case.write("MAX_ACTIVE", 4)
    case.write("HIST_SHIFT", 4)
    case.start(start)
    first = [0] * SENONES
    for k, score in enumerate([0, -10, -20, -40, -60, -100, -150, -200, -300, -2000]):
        first[10 + k] = score
    case.frame(first)
    case.wait_frame()
    case.frame_checks(("ACTIVE", "BEST", "CUTOFF", "LAT_INDEX"))
    for t in range(1, 5):
        if t == 3:
            case.write("MAX_ACTIVE", 512)
        case.frame(case.scores(-100, 0))
        case.wait_frame()
        case.frame_checks(("ACTIVE", "BEST", "CUTOFF", "LAT_INDEX", "ARCS"))
    case.end()
    case.wait_utterance()
    case.read_lattice()
    return case.finish()


# ----------------------------------------------------------------------------
# long: 41 frames losing about 57,000 a frame, kept in range by normalization
# ----------------------------------------------------------------------------

LONG_WEIGHTS = [0, -30000, -29000, -31000, -28000, -30500, 0, 0,
                0, 0, 0, 0, 0, 0, 0, 0]


def case_long(hist_bins, root):
    case = Case("long", "long: 41 frames on a four-state graph, each losing about 57,000 (2.3 million in "
                "all, past the 22-bit range), OFFSET and BEST checked every ten frames", 101, hist_bins, root)
    l0, l1, l2, l3, start = 30, 31, 32, 33, 34
    case.state(l0, [emit(1, 1, l0), emit(2, 2, l1)])
    case.state(l1, [emit(1, 3, l1), emit(3, 4, l2)])
    case.state(l2, [emit(4, 5, l2), emit(1, 6, l0), eps(0, 20, l3)])
    case.state(l3, [emit(5, 7, l0)])
    case.state(start, [emit(0, 8, l0)])

    case.begin()
    case.weights(LONG_WEIGHTS)
    case.write("BEAM", 0x8000)
    case.start(start)
    frames = 41
    for t in range(frames):
        case.frame(case.scores(-32768, -25000, labels=range(1, 9)))
        if t < 2:
            case.wait_frame()
        if t in (9, 19, 29):
            case.wait_frame(t + 1)
            case.frame_checks(("OFFSET", "BEST"))
    case.wait_frame(frames)
    case.frame_checks(("OFFSET", "BEST", "ACTIVE", "LAT_INDEX"))
    case.end()
    case.wait_utterance()
    case.read_lattice(4)
    case.read_record(case.decoder.lat_index - 1)
    case.check("ERRORS")
    offset = case.decoder.offset - (1 << 32 if case.decoder.offset >> 31 else 0)
    assert offset < -(1 << 21), "the utterance must pass the 22-bit score range"
    return case.finish()


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

GENERATORS = {
    "workload": case_workload,
    "virus": case_virus,
    "misses": case_misses,
    "collide": case_collide,
    "overflow": case_overflow,
    "epsilon": case_epsilon,
    "pacing": case_pacing,
    "lattice": case_lattice,
    "pruning": case_pruning,
    "long": case_long,
    "short": case_short,
    "resets": lambda hist_bins, root: case_short(hist_bins, root, "resets"),
    "bist": lambda hist_bins, root: case_short(hist_bins, root, "bist"),
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench case folders.")
    parser.add_argument("out", nargs="?", default=CASES, help="folder for the case folders")
    parser.add_argument("--case", action="append", choices=sorted(GENERATORS), help="one case (repeatable)")
    parser.add_argument("--hist-bins", type=int, default=HIST_BINS)
    options = parser.parse_args(argv)
    names = options.case or list(GENERATORS)
    print("%-10s %6s %10s %8s %7s %6s %6s %7s %8s %8s" % (
        "case", "frames", "arcs/pass", "arcs", "probes", "lines", "states", "records", "cycles", "time_us"))
    for name in names:
        row = GENERATORS[name](options.hist_bins, options.out)
        print("%-10s %6d %10s %8d %7d %6d %6d %7d %8d %8.0f" % (
            row["name"], row["frames"], row["arcs"], row["total_arcs"], row["probes"], row["line_fills"],
            row["state_fills"], row["records"], row["cycles"], row["time_us"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
