# ============================================================================
# cachalot_model.py - reference model of the decoder and its host script
# ============================================================================

import argparse
import math
import os
import sys

# ----------------------------------------------------------------------------
# Sizes and formats
# ----------------------------------------------------------------------------

SCORE_MIN = -(1 << 21)
SCORE_MAX = (1 << 21) - 1
SLOTS = 512
PROBES = 8
OVERFLOW_ENTRIES = 8
LATTICE_RECORDS = 1024
BANK_RECORDS = 512
FRAME_WORDS = 1024
SENONES = 2048
HIST_BINS = 32
ARC_LINES = 32
LINE_WORDS = 64
STATE_ENTRIES = 512
COUNTER_MAX = 0xFFFFFFFF

KIND_START = 0
KIND_WORD = 1
KIND_FINAL = 2
KIND_NO_PATH = 3

OPCODE_START = 1
OPCODE_FRAME = 2
OPCODE_END = 3

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

REGISTERS = {
    "ID": 0x00, "CONTROL": 0x01, "STATUS": 0x02, "ERRORS": 0x03, "IRQ_ENABLE": 0x04,
    "BEAM": 0x08, "MAX_ACTIVE": 0x09, "HIST_SHIFT": 0x0A, "EPS_LIMIT": 0x0B,
    "WEIGHT0": 0x0C, "WEIGHT1": 0x0D, "WEIGHT2": 0x0E, "WEIGHT3": 0x0F,
    "WEIGHT4": 0x10, "WEIGHT5": 0x11, "WEIGHT6": 0x12, "WEIGHT7": 0x13,
    "FRAME_COUNT": 0x20, "ARCS": 0x21, "CYCLES": 0x22, "MISS_STALLS": 0x23,
    "COLL_STALLS": 0x24, "OVERRUNS": 0x25, "TOKEN_DROPS": 0x26, "LAT_DROPS": 0x27,
    "ACTIVE": 0x28, "BEST": 0x29, "OFFSET": 0x2A, "CUTOFF": 0x2B,
    "LAT_INDEX": 0x30, "LAT_RELEASE": 0x31, "LAT_ADDR": 0x32, "LAT_LO": 0x33,
    "LAT_HI": 0x34, "BIST_CTRL": 0x38, "BIST_STATUS": 0x39,
}
REGISTER_NAMES = {address: name for name, address in REGISTERS.items()}
# ID: fixed upper 24 bits and the revision number, metal-programmable on 1.3
CHIP_ID_BASE = 0xCA0C00
REVISION = 0x01
CHIP_ID = (CHIP_ID_BASE << 8) | REVISION

STATUS_FRAME_DONE = 1 << 0
STATUS_UTT_DONE = 1 << 1
STATUS_LAT_READY0 = 1 << 2
STATUS_LAT_READY1 = 1 << 3
STATUS_ERROR = 1 << 4

ERR_OVERRUN = 1 << 0
ERR_LAT_DROP = 1 << 1
ERR_TOKEN_DROP = 1 << 2
ERR_SHORT_FRAME = 1 << 3
ERR_BAD_CMD = 1 << 4
ERR_EPS_LIMIT = 1 << 5
ERR_FILL_UNEXPECTED = 1 << 6

# Registers whose value follows the script alone, so they can be read while a
# frame may still be decoding.
SCRIPT_ONLY_REGISTERS = {"ID", "IRQ_ENABLE", "BEAM", "MAX_ACTIVE", "HIST_SHIFT", "EPS_LIMIT",
                         "WEIGHT0", "WEIGHT1", "WEIGHT2", "WEIGHT3", "WEIGHT4", "WEIGHT5",
                         "WEIGHT6", "WEIGHT7", "LAT_ADDR", "OVERRUNS"}

# ----------------------------------------------------------------------------
# Script operations
# ----------------------------------------------------------------------------

OP_SCORE = 0x10
OP_COMMAND = 0x13
OP_RING_WRITE = 0x20
OP_RING_DATA = 0x21
OP_RING_READ = 0x22
OP_RING_EXPECT = 0x23
OP_RING_MASK = 0x24
OP_WAIT_FRAME = 0x30
OP_WAIT_UTT = 0x31
OP_IDLE = 0x32
OP_CHECK_IRQ = 0x34
OP_READ_LATTICE = 0x40
OP_RELEASE = 0x41
OP_CORE_RESET = 0x50
OP_CHIP_RESET = 0x51
OP_STOP = 0xFF

# ----------------------------------------------------------------------------
# Timing assumptions of the script checker
# ----------------------------------------------------------------------------
# Times are in port_clk cycles. A ring frame is 48 bits plus the 8-cycle gap on
# the 10 MHz ring clock, five port cycles each.

CORE_PER_PORT = 20.0 / 8.695
RING_FRAME = 56 * 5
LOAD_TO_DECODE = 12
LATENCY_NOMINAL = 16
LATENCY_MAX = 64
STATE_CLEAR_CYCLES = 512


class ModelError(Exception):
    """The graph or the script asks for something the model does not cover."""


class ScriptError(Exception):
    """The script's outcome would depend on timing, or a check is malformed."""


# ----------------------------------------------------------------------------
# Arithmetic and packing
# ----------------------------------------------------------------------------

def saturate(value):
    return max(SCORE_MIN, min(SCORE_MAX, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def count_up(value, step=1):
    return min(COUNTER_MAX, value + step)


def hash_index(state):
    return (state & 0x1FF) ^ ((state >> 9) & 0x7F)


def pack_arc(eps, code, label, dest):
    return (eps & 1) << 31 | (code & 0xF) << 27 | (label & 0x7FF) << 16 | (dest & 0xFFFF)


def unpack_arc(word):
    return word >> 31 & 1, word >> 27 & 0xF, word >> 16 & 0x7FF, word & 0xFFFF


def pack_state(count, first):
    return (count & 0xFF) << 24 | (first & 0xFFFF)


def pack_record(kind, frame, word, bp, score):
    return ((kind & 3) << 62 | (frame & 0xFFFF) << 46 | (word & 0x7FF) << 35
            | (bp & 0x3FF) << 25 | (score & 0x3FFFFF))


def unpack_record(record):
    return {"kind": record >> 62 & 3, "frame": record >> 46 & 0xFFFF, "word": record >> 35 & 0x7FF,
            "bp": record >> 25 & 0x3FF, "score": signed(record, 22)}


def pack_scores(scores):
    """Turn 2,048 senone scores into the 1,024 score words of a frame."""
    if len(scores) != SENONES:
        raise ModelError("a frame holds %d scores" % SENONES)
    words = []
    for w in range(FRAME_WORDS):
        words.append((scores[2 * w + 1] & 0xFFFF) << 16 | (scores[2 * w] & 0xFFFF))
    return words


def unpack_scores(words):
    scores = []
    for word in words:
        scores.append(signed(word, 16))
        scores.append(signed(word >> 16, 16))
    return scores


# ----------------------------------------------------------------------------
# Word graph
# ----------------------------------------------------------------------------

class Graph:
    def __init__(self, arcs=None, states=None):
        self.arcs = dict(arcs or {})
        self.states = dict(states or {})

    def arcs_of(self, state):
        if state not in self.states:
            raise ModelError("state %d has no entry in the state table" % state)
        entry = self.states[state]
        count = entry >> 24 & 0xFF
        first = entry & 0xFFFF
        if first + count > 0x10000:
            raise ModelError("arcs of state %d run past the arc memory" % state)
        result = []
        for address in range(first, first + count):
            if address not in self.arcs:
                raise ModelError("arc word %d of state %d is not in the arc memory" % (address, state))
            result.append((address, self.arcs[address]))
        return result


# ----------------------------------------------------------------------------
# Token tables
# ----------------------------------------------------------------------------

class Token:
    __slots__ = ("key", "score", "bp", "dirty")

    def __init__(self, key, score, bp):
        self.key = key
        self.score = score
        self.bp = bp
        self.dirty = True


class Table:
    def __init__(self):
        self.clear()

    def clear(self):
        self.slots = [None] * SLOTS
        self.overflow = [None] * OVERFLOW_ENTRIES
        self.best = SCORE_MIN
        self.best_bp = 0

    def tokens(self):
        """Tokens in scan order: valid slots ascending, then overflow entries."""
        return [t for t in self.slots if t is not None] + [t for t in self.overflow if t is not None]

    def count(self):
        return len(self.tokens())

    def note_write(self, token):
        if token.score > self.best:
            self.best = token.score
            self.best_bp = token.bp


# ----------------------------------------------------------------------------
# Pass statistics for the cycle estimate
# ----------------------------------------------------------------------------

class PassStats:
    FIELDS = ("emit_arcs", "eps_arcs", "walked", "tokens", "pruned", "copied", "eps_passes",
              "probes", "overflow_ops", "beam_drops", "token_drops", "records", "state_misses",
              "line_misses")

    def __init__(self, kind, frame):
        self.kind = kind
        self.frame = frame
        for name in self.FIELDS:
            setattr(self, name, 0)

    def fill_words(self):
        return self.line_misses * LINE_WORDS + self.state_misses

    def requests(self):
        return self.line_misses + self.state_misses

    def lower_core_cycles(self):
        # every expanded arc needs its own next-table read
        return self.emit_arcs + self.eps_arcs

    def nominal_core_cycles(self, latency=LATENCY_NOMINAL):
        cycles = self.walked + 2 * self.probes + 3 * self.overflow_ops
        cycles += self.copied + 10 * (self.eps_passes + 1) + 12 + HIST_BINS
        cycles += self.line_misses * (latency + LINE_WORDS + 8) * CORE_PER_PORT
        cycles += self.state_misses * (latency + 1 + 8) * CORE_PER_PORT
        return int(math.ceil(cycles))

    def upper_port_cycles(self):
        busy = 3 * self.nominal_core_cycles(0) + 1000
        return busy / CORE_PER_PORT + self.fill_words() + self.requests() * (LATENCY_MAX + 12)


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

class Config:
    def __init__(self, beam, max_active, hist_shift, eps_limit, weights):
        self.beam = beam
        self.max_active = max_active
        self.hist_shift = hist_shift
        self.eps_limit = eps_limit if eps_limit else 16
        self.weights = weights


class Decoder:
    def __init__(self, graph, hist_bins=HIST_BINS):
        self.graph = graph
        self.hist_bins = hist_bins

        # configuration registers
        self.beam = 0x2000
        self.max_active = 512
        self.hist_shift = 6
        self.eps_limit = 8
        self.weight_words = [0] * 8
        self.irq_enable = 0xF
        self.lat_addr = 0
        self.lat_high = 0
        self.fresh = True

        # decoder state
        self.tables = [Table(), Table()]
        self.current = 0
        self.cutoff = hist_bins - 1
        self.frame_count = 0
        self.offset = 0
        self.active = 0
        self.config = self._sample()

        # counters and flags
        self.arcs = 0
        self.overruns = 0
        self.token_drops = 0
        self.lat_drops = 0
        self.errors = 0
        self.frame_done = False
        self.utt_done = False

        # lattice
        self.lattice = [None] * LATTICE_RECORDS
        self.trusted = None
        self.lat_index = 0
        self.lat_ready = [False, False]

        # score buffers
        self.loading = None
        self.held = []
        self.frames_loaded = 0

        # caches, for the cycle estimate only
        self.state_cache = {}
        self.arc_cache = {}

        self.passes = []
        self.stats = PassStats("reset", 0)

    # ---- configuration -----------------------------------------------------

    def weights(self):
        result = []
        for word in self.weight_words:
            result.append(signed(word, 16))
            result.append(signed(word >> 16, 16))
        return result

    def _sample(self):
        return Config(self.beam, self.max_active, self.hist_shift, self.eps_limit, self.weights())

    # ---- inbound words -----------------------------------------------------

    def score_word(self, word):
        if self.loading is None:
            self.overruns = count_up(self.overruns)
            self.errors |= ERR_OVERRUN
            return None
        self.loading.append(word & 0xFFFFFFFF)
        if len(self.loading) < FRAME_WORDS:
            return None
        words = self.loading
        self.loading = None
        sequence = self.frames_loaded
        self.frames_loaded += 1
        self.held.append(sequence)
        self._decode(unpack_scores(words))
        return sequence

    def command(self, word):
        opcode = word >> 28 & 0xF
        if opcode == OPCODE_START:
            self._start(word & 0xFFFF)
        elif opcode == OPCODE_FRAME:
            self._open_frame()
        elif opcode == OPCODE_END:
            self._end()
        else:
            self.errors |= ERR_BAD_CMD

    def release_buffer(self, sequence):
        self.held.remove(sequence)

    def _open_frame(self):
        if self.loading is not None:
            if self.loading:
                self.errors |= ERR_SHORT_FRAME
            self.loading = []
        elif len(self.held) < 2:
            self.loading = []
        else:
            self.errors |= ERR_OVERRUN

    # ---- START, frame and END ----------------------------------------------

    def _start(self, state):
        if self.held:
            self.errors |= ERR_BAD_CMD
            return
        self.fresh = False
        self.config = self._sample()
        self.stats = PassStats("start", 0)
        self.passes.append(self.stats)

        for table in self.tables:
            table.clear()
        self.cutoff = self.hist_bins - 1
        self.frame_count = 0
        self.offset = 0
        self.arcs = 0
        self.overruns = 0
        self.token_drops = 0
        self.lat_drops = 0
        self.lat_index = 0
        self.lat_ready = [False, False]
        self._lattice_write(pack_record(KIND_START, 0, 0, 0, 0))

        following = self.tables[1 - self.current]
        token = Token(state, 0, 0)
        following.slots[hash_index(state)] = token
        following.best = 0
        following.best_bp = 0

        self._epsilon_passes(histogram=False)
        self._swap()

    def _decode(self, acoustic):
        self.fresh = False
        self.config = self._sample()
        self.stats = PassStats("frame", self.frame_count)
        self.passes.append(self.stats)
        self._emitting_pass(acoustic)
        self._epsilon_passes(histogram=True)
        self._swap()
        self.frame_count = (self.frame_count + 1) & 0xFFFFFFFF
        self.frame_done = True

    def _end(self):
        table = self.tables[self.current]
        if table.count():
            record = pack_record(KIND_FINAL, self.frame_count, 0, table.best_bp, table.best)
        else:
            record = pack_record(KIND_NO_PATH, self.frame_count, 0, 0, 0)
        self._lattice_write(record)
        self.utt_done = True

    def _swap(self):
        self.current = 1 - self.current
        self.tables[1 - self.current].clear()
        self.active = self.tables[self.current].count()

    # ---- passes ------------------------------------------------------------

    def _emitting_pass(self, acoustic):
        config = self.config
        stats = self.stats
        table = self.tables[self.current]
        best = table.best
        self.offset = (self.offset + best) & 0xFFFFFFFF
        arcs = 0
        for token in table.tokens():
            stats.tokens += 1
            self._state_lookup(token.key)
            normalized = saturate(token.score - best)
            distance = min((-normalized) >> config.hist_shift, self.hist_bins - 1)
            if distance > self.cutoff:
                stats.pruned += 1
                continue
            for address, word in self.graph.arcs_of(token.key):
                self._line_lookup(address)
                stats.walked += 1
                eps, code, label, dest = unpack_arc(word)
                if eps:
                    continue
                arcs += 1
                score = saturate(normalized + config.weights[code] + acoustic[label])
                self._update(dest, score, token.bp, 0)
        stats.emit_arcs = arcs
        self.arcs = arcs

    def _epsilon_passes(self, histogram):
        config = self.config
        stats = self.stats
        following = self.tables[1 - self.current]
        scanned = self.tables[self.current]
        passes = 0
        while True:
            scanned.clear()
            copy = [(t.key, t.score, t.bp) for t in following.tokens() if t.dirty]
            if histogram:
                self._set_cutoff(following)
                histogram = False
            for token in following.tokens():
                token.dirty = False
            stats.copied += len(copy)
            if not copy:
                break
            if passes == config.eps_limit:
                self.errors |= ERR_EPS_LIMIT
                break
            passes += 1
            stats.eps_passes += 1
            for key, score, bp in copy:
                stats.tokens += 1
                self._state_lookup(key)
                for address, word in self.graph.arcs_of(key):
                    self._line_lookup(address)
                    stats.walked += 1
                    eps, code, label, dest = unpack_arc(word)
                    if not eps:
                        continue
                    stats.eps_arcs += 1
                    self._update(dest, saturate(score + config.weights[code]), bp, label)

    def _set_cutoff(self, table):
        config = self.config
        counts = [0] * self.hist_bins
        for token in table.tokens():
            counts[min((table.best - token.score) >> config.hist_shift, self.hist_bins - 1)] += 1
        total = 0
        self.cutoff = self.hist_bins - 1
        for b, count in enumerate(counts):
            total += count
            if total >= config.max_active:
                self.cutoff = b
                break

    # ---- token update ------------------------------------------------------

    def _update(self, dest, score, source_bp, word):
        stats = self.stats
        table = self.tables[1 - self.current]
        if score < table.best - self.config.beam:
            stats.beam_drops += 1
            return

        index = hash_index(dest)
        for probe in range(PROBES):
            slot = (index + probe) % SLOTS
            token = table.slots[slot]
            if token is None:
                token = Token(dest, score, source_bp)
                table.slots[slot] = token
                self._write(table, token, score, source_bp, word)
                return
            if token.key == dest:
                if score > token.score:
                    self._write(table, token, score, source_bp, word)
                return
            stats.probes += 1

        stats.overflow_ops += 1
        entries = table.overflow
        for token in entries:
            if token is not None and token.key == dest:
                if score > token.score:
                    self._write(table, token, score, source_bp, word)
                return
        for entry, token in enumerate(entries):
            if token is None:
                token = Token(dest, score, source_bp)
                entries[entry] = token
                self._write(table, token, score, source_bp, word)
                return

        lowest = 0
        for entry in range(1, OVERFLOW_ENTRIES):
            if entries[entry].score < entries[lowest].score:
                lowest = entry
        self.token_drops = count_up(self.token_drops)
        self.errors |= ERR_TOKEN_DROP
        stats.token_drops += 1
        if score > entries[lowest].score:
            token = Token(dest, score, source_bp)
            entries[lowest] = token
            self._write(table, token, score, source_bp, word)

    def _write(self, table, token, score, source_bp, word):
        bp = source_bp
        if word:
            record = pack_record(KIND_WORD, self.frame_count, word, source_bp, score)
            index = self._lattice_write(record)
            if index is not None:
                bp = index
                self.stats.records += 1
        token.score = score
        token.bp = bp
        token.dirty = True
        table.note_write(token)

    # ---- lattice -----------------------------------------------------------

    def _lattice_write(self, record):
        bank = self.lat_index // BANK_RECORDS
        if self.lat_ready[bank]:
            self.lat_drops = count_up(self.lat_drops)
            self.errors |= ERR_LAT_DROP
            return None
        index = self.lat_index
        self.lattice[index] = record
        if self.trusted is not None:
            self.trusted.add(index)
        if index % BANK_RECORDS == BANK_RECORDS - 1:
            self.lat_ready[bank] = True
        self.lat_index = (index + 1) % LATTICE_RECORDS
        return index

    # ---- caches ------------------------------------------------------------

    def _state_lookup(self, state):
        index = state % STATE_ENTRIES
        if self.state_cache.get(index) != state:
            self.state_cache[index] = state
            self.stats.state_misses += 1

    def _line_lookup(self, address):
        line = address // LINE_WORDS
        index = line % ARC_LINES
        if self.arc_cache.get(index) != line:
            self.arc_cache[index] = line
            self.stats.line_misses += 1

    # ---- register ring -----------------------------------------------------

    def pending(self):
        value = 0
        if self.errors:
            value |= 8
        if self.lat_ready[0] or self.lat_ready[1]:
            value |= 4
        if self.utt_done:
            value |= 2
        if self.frame_done:
            value |= 1
        return value

    def irq(self):
        return 1 if self.pending() & self.irq_enable else 0

    def read(self, address):
        """Register value, or None where the model does not follow it."""
        name = REGISTER_NAMES.get(address)
        if name is None:
            return 0
        if name == "ID":
            return CHIP_ID
        if name == "STATUS":
            value = STATUS_FRAME_DONE if self.frame_done else 0
            value |= STATUS_UTT_DONE if self.utt_done else 0
            value |= STATUS_LAT_READY0 if self.lat_ready[0] else 0
            value |= STATUS_LAT_READY1 if self.lat_ready[1] else 0
            value |= STATUS_ERROR if self.errors else 0
            return value
        if name.startswith("WEIGHT"):
            return self.weight_words[address - REGISTERS["WEIGHT0"]]
        if name in ("CYCLES", "MISS_STALLS", "COLL_STALLS"):
            return 0 if self.fresh else None
        if name == "LAT_LO":
            record = self.record(self.lat_addr)
            return None if record is None else record & 0xFFFFFFFF
        if name == "LAT_HI":
            return self.lat_high
        values = {
            "CONTROL": 0, "ERRORS": self.errors, "IRQ_ENABLE": self.irq_enable,
            "BEAM": self.beam, "MAX_ACTIVE": self.max_active, "HIST_SHIFT": self.hist_shift,
            "EPS_LIMIT": self.eps_limit, "FRAME_COUNT": self.frame_count, "ARCS": self.arcs,
            "OVERRUNS": self.overruns, "TOKEN_DROPS": self.token_drops, "LAT_DROPS": self.lat_drops,
            "ACTIVE": self.active, "BEST": self.tables[self.current].best & 0xFFFFFFFF,
            "OFFSET": self.offset, "CUTOFF": self.cutoff, "LAT_INDEX": self.lat_index,
            "LAT_ADDR": self.lat_addr, "BIST_CTRL": 0, "BIST_STATUS": 0,
        }
        return values.get(name, 0)

    def write(self, address, data):
        name = REGISTER_NAMES.get(address)
        data &= 0xFFFFFFFF
        if name in ("CONTROL", "BIST_CTRL"):
            raise ModelError("%s is driven by the testbench, not by a case script" % name)
        if name == "STATUS":
            if data & STATUS_FRAME_DONE:
                self.frame_done = False
            if data & STATUS_UTT_DONE:
                self.utt_done = False
        elif name == "ERRORS":
            self.errors &= ~data & 0x7F
        elif name == "IRQ_ENABLE":
            self.irq_enable = data & 0xF
        elif name == "BEAM":
            self.beam = data & 0xFFFF
        elif name == "MAX_ACTIVE":
            self.max_active = data & 0x3FF
        elif name == "HIST_SHIFT":
            self.hist_shift = data & 0xF
        elif name == "EPS_LIMIT":
            self.eps_limit = data & 0xF
        elif name is not None and name.startswith("WEIGHT"):
            self.weight_words[address - REGISTERS["WEIGHT0"]] = data
        elif name == "LAT_RELEASE":
            self.lat_ready[data & 1] = False
        elif name == "LAT_ADDR":
            self.lat_addr = data & 0x3FF
            self.lattice_read()

    def lattice_read(self):
        """A LAT_ADDR write or a LAT_LO read: LAT_HI keeps bits 63:32 of the record read."""
        record = self.record(self.lat_addr)
        self.lat_high = None if record is None else record >> 32

    def record(self, index):
        """A lattice record, or None where it was not written since the last reset."""
        if self.trusted is not None and index not in self.trusted:
            return None
        return self.lattice[index]


# ----------------------------------------------------------------------------
# Host script interpreter
# ----------------------------------------------------------------------------

class Work:
    """A START or a decoded frame whose end the script has not yet observed."""

    def __init__(self, sequence, stats, start_bounds):
        self.sequence = sequence
        self.stats = stats
        self.end_lo = start_bounds[0] + stats.lower_core_cycles() / CORE_PER_PORT
        self.end_hi = start_bounds[1] + stats.upper_port_cycles()
        self.elapsed_lo = 0.0
        self.elapsed_hi = 0.0

    def surely_done(self):
        return self.end_hi <= self.elapsed_lo

    def surely_busy(self):
        return self.end_lo > self.elapsed_hi


class Host:
    """Runs a case script against the decoder as the testbench's sender would."""

    def __init__(self, graph, expect=None, hist_bins=HIST_BINS):
        self.decoder = Decoder(graph, hist_bins)
        self.expect = expect
        self.mismatches = []
        self.pending = []
        self.frame_done_known = True
        self.partial = None
        self.position = 0

        # nominal timeline for the case size estimate
        self.now = 0.0
        self.decode_end = 0.0

    # ---- timing bookkeeping ------------------------------------------------

    def _advance(self, low, high, nominal):
        for work in self.pending:
            work.elapsed_lo += low
            work.elapsed_hi += high
        self.now += nominal

    def _schedule(self, sequence):
        stats = self.decoder.passes[-1]
        start = (0.0, LOAD_TO_DECODE)
        if self.pending:
            last = self.pending[-1]
            start = (max(0.0, last.end_lo - last.elapsed_hi),
                     max(0.0, last.end_hi - last.elapsed_lo) + LOAD_TO_DECODE)
        work = Work(sequence, stats, start)
        self.pending.append(work)

        # fill words of this decode may slip in ahead of any later script word
        for other in self.pending:
            other.elapsed_hi += stats.fill_words()

        begin = max(self.now + LOAD_TO_DECODE, self.decode_end)
        self.decode_end = begin + stats.nominal_core_cycles() / CORE_PER_PORT
        work.nominal_end = self.decode_end
        self.now += stats.fill_words() * 0.5

    def _retire(self, work):
        self.pending.remove(work)
        if work.sequence is not None:
            self.decoder.release_buffer(work.sequence)
        self.now = max(self.now, work.nominal_end)

    def _frames(self):
        return [work for work in self.pending if work.sequence is not None]

    def _observe(self, sequence):
        """The script has seen frame `sequence` finish, and all work before it."""
        while self.pending:
            work = self.pending[0]
            if work.sequence is not None and work.sequence > sequence:
                break
            self._retire(work)
            if work.sequence == sequence:
                break
        for work in self.pending:
            work.elapsed_hi = math.inf

    def _settle(self, what):
        """Every START and frame must surely be finished before `what`."""
        for work in list(self.pending):
            if not work.surely_done():
                name = "START" if work.sequence is None else "frame %d" % work.sequence
                raise ScriptError("op %d: %s while %s may still be running" % (self.position, what, name))
            self._retire(work)

    # ---- operations --------------------------------------------------------

    def run(self, entries):
        for op, arg in entries:
            self.step(op, arg)
            if op == OP_STOP:
                return True
        raise ScriptError("script has no end entry")

    def step(self, op, arg):
        if self.partial is not None:
            self._continue(op, arg)
        elif op == OP_SCORE:
            self._advance(1, 1.25, 1)
            sequence = self.decoder.score_word(arg)
            if sequence is not None:
                self._schedule(sequence)
        elif op == OP_COMMAND:
            self._command(arg)
        elif op in (OP_RING_WRITE, OP_RING_READ):
            self.partial = [op, arg]
        elif op == OP_WAIT_FRAME:
            self._wait_frame(arg)
        elif op == OP_WAIT_UTT:
            self._wait_utterance(arg)
        elif op == OP_IDLE:
            self._advance(arg, arg + 2, arg)
        elif op == OP_CHECK_IRQ:
            self._check_irq(arg)
        elif op == OP_READ_LATTICE:
            self._read_lattice(arg)
        elif op == OP_STOP:
            pass
        elif op == OP_RELEASE:
            self._settle("lattice release")
            self.decoder.write(REGISTERS["LAT_RELEASE"], arg & 1)
            self._advance(RING_FRAME, 3 * RING_FRAME, RING_FRAME)
        elif op in (OP_CORE_RESET, OP_CHIP_RESET):
            self._reset()
        else:
            raise ScriptError("op %d: unknown operation 0x%02x" % (self.position, op))
        self.position += 1

    def _continue(self, op, arg):
        kind = self.partial[0]
        if kind == OP_RING_WRITE:
            if op != OP_RING_DATA:
                raise ScriptError("op %d: ring write without its data entry" % self.position)
            self._ring_write(self.partial[1] & 0xFF, arg)
            self.partial = None
        elif len(self.partial) == 2:
            if op != OP_RING_EXPECT:
                raise ScriptError("op %d: ring read without its expected value" % self.position)
            self.partial.append(arg)
        else:
            if op != OP_RING_MASK:
                raise ScriptError("op %d: ring read without its mask" % self.position)
            self._ring_read(self.partial[1] & 0xFF, self.partial[2], arg)
            self.partial = None

    def _command(self, word):
        opcode = word >> 28 & 0xF
        decoder = self.decoder
        if opcode == OPCODE_START:
            self._settle("START")
        elif opcode == OPCODE_FRAME and decoder.loading is None and len(decoder.held) == 2:
            oldest = self._frames()[0]
            if oldest.surely_done():
                while self.pending[0] is not oldest:
                    self._retire(self.pending[0])
                self._retire(oldest)
            elif not oldest.surely_busy():
                raise ScriptError("op %d: FRAME may or may not find frame %d finished"
                                  % (self.position, oldest.sequence))
        self._advance(1, 1.25, 1)
        ran_start = opcode == OPCODE_START and not decoder.held
        decoder.command(word)
        if ran_start:
            self._schedule(None)

    def _ring_write(self, address, data):
        name = REGISTER_NAMES.get(address)
        if name not in ("LAT_ADDR", "IRQ_ENABLE"):
            self._settle("ring write of %s" % name)
        self._advance(RING_FRAME, 3 * RING_FRAME, RING_FRAME)
        self.decoder.write(address, data)
        if name == "LAT_ADDR" and self.pending:
            # the record may be written before or after this read
            self.decoder.lat_high = None
        if name == "STATUS" and data & STATUS_FRAME_DONE:
            self.frame_done_known = True

    def peek(self, address):
        """Value and known bits of a register at this point of the script."""
        name = REGISTER_NAMES.get(address)
        if name not in SCRIPT_ONLY_REGISTERS:
            self._settle("read of %s" % name)
        value = self.decoder.read(address)
        if value is None:
            return 0, 0
        known = 0xFFFFFFFF
        if name == "STATUS" and not self.frame_done_known:
            known &= ~STATUS_FRAME_DONE
        return value, known

    def _ring_read(self, address, expected, mask):
        value, known = self.peek(address)
        self._advance(RING_FRAME, 3 * RING_FRAME, 2 * RING_FRAME)
        name = REGISTER_NAMES.get(address, "0x%02x" % address)
        if mask & ~known & 0xFFFFFFFF:
            raise ScriptError("op %d: read of %s checks bits 0x%08x that the model does not follow"
                              % (self.position, name, mask & ~known & 0xFFFFFFFF))
        if (value ^ expected) & mask:
            self.mismatches.append("op %d: %s reads 0x%08x in the model, script expects 0x%08x (mask 0x%08x)"
                                   % (self.position, name, value, expected, mask))
        if name == "LAT_LO":
            self.decoder.lattice_read()

    def _wait_frame(self, count):
        # The bench polls until FRAME_COUNT reaches count and fails above count + 1.
        decoder = self.decoder
        if decoder.frame_count < count:
            raise ScriptError("op %d: wait for FRAME_COUNT %d, which the script never reaches"
                              % (self.position, count))
        if decoder.frame_count > count + 1:
            raise ScriptError("op %d: wait for FRAME_COUNT %d with frames up to %d sent"
                              % (self.position, count, decoder.frame_count))
        self._observe(count - 1)
        self._advance(2 * RING_FRAME, math.inf, 5 * RING_FRAME)
        if decoder.frame_count == count:
            decoder.frame_done = False
            self.frame_done_known = True
        else:
            self.frame_done_known = False

    def _wait_utterance(self, count):
        if not self.decoder.utt_done:
            raise ScriptError("op %d: utterance wait before END" % self.position)
        while self.pending:
            self._retire(self.pending[0])
        if self.decoder.frame_count != count:
            self.mismatches.append("op %d: utterance wait expects FRAME_COUNT %d, the model has %d"
                                   % (self.position, count, self.decoder.frame_count))
        self._advance(2 * RING_FRAME, math.inf, 5 * RING_FRAME)
        self.decoder.utt_done = False

    def _check_irq(self, level):
        self._settle("irq check")
        if not self.frame_done_known and self.decoder.irq_enable & 1:
            raise ScriptError("op %d: irq check while FRAME_DONE is not known" % self.position)
        if self.decoder.irq() != (level & 1):
            self.mismatches.append("op %d: irq is %d in the model, script expects %d"
                                   % (self.position, self.decoder.irq(), level & 1))
        self._advance(0, 10, 10)

    def _read_lattice(self, count):
        self._settle("lattice read")
        for index in range(count):
            record = self.decoder.record(index)
            if record is None:
                raise ScriptError("op %d: lattice record %d was never written" % (self.position, index))
            if self.expect is not None:
                if index >= len(self.expect) or self.expect[index] != record:
                    held = self.expect[index] if index < len(self.expect) else None
                    self.mismatches.append("op %d: lattice record %d is %s in the model, expect file holds %s"
                                           % (self.position, index, "%016x" % record,
                                              "%016x" % held if held is not None else "nothing"))
        if count:
            self.decoder.lat_addr = count - 1
            self.decoder.lattice_read()
        self._advance(4 * count * RING_FRAME, math.inf, 4 * count * RING_FRAME)

    def _reset(self):
        # Core state returns to its power-up value. The lattice macros keep
        # their contents, but nothing read from them is trusted.
        self._settle("reset")
        old = self.decoder
        self.decoder = Decoder(old.graph, old.hist_bins)
        self.decoder.passes = old.passes
        self.decoder.lattice = old.lattice
        self.decoder.trusted = set()
        self.frame_done_known = True
        self._advance(2 * RING_FRAME, 2 * RING_FRAME + 300, 2 * RING_FRAME + 250)

    # ---- summary -----------------------------------------------------------

    def core_cycles(self):
        return int(STATE_CLEAR_CYCLES + 100 + max(self.now, self.decode_end) * CORE_PER_PORT)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

HEADER = "// generated by model/gen_cases.py"


def read_hex(path):
    """Entries of a $readmemh file as (address, value) in file order."""
    entries = []
    address = 0
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            for item in line.split():
                if item.startswith("@"):
                    address = int(item[1:], 16)
                    continue
                entries.append((address, int(item.replace("_", ""), 16)))
                address += 1
    return entries


def write_hex(path, values, digits):
    """Write (address, value) pairs, with @address lines where they jump."""
    lines = [HEADER]
    expected = 0
    for address, value in values:
        if address != expected:
            lines.append("@%x" % address)
        lines.append("%0*x" % (digits, value))
        expected = address + 1
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def load_graph(folder):
    arcs = dict(read_hex(os.path.join(folder, "arcs.hex")))
    states = dict(read_hex(os.path.join(folder, "states.hex")))
    return Graph(arcs, states)


def load_stream(folder):
    return [(value >> 32 & 0xFF, value & 0xFFFFFFFF) for _, value in read_hex(os.path.join(folder, "stream.hex"))]


def load_expect(folder):
    expect = []
    for address, value in read_hex(os.path.join(folder, "expect.hex")):
        while len(expect) < address:
            expect.append(None)
        if address < len(expect):
            expect[address] = value
        else:
            expect.append(value)
    return expect


def check_case(folder, hist_bins=HIST_BINS):
    """Replay a case folder through the model; returns a list of faults."""
    try:
        graph = load_graph(folder)
        stream = load_stream(folder)
        expect = load_expect(folder)
    except (OSError, ValueError) as error:
        return ["%s: %s" % (folder, error)]
    host = Host(graph, expect=expect, hist_bins=hist_bins)
    faults = []
    try:
        host.run(stream)
    except (ScriptError, ModelError) as error:
        faults.append(str(error))
    return faults + host.mismatches


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Check case folders against the reference model.")
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--hist-bins", type=int, default=HIST_BINS)
    options = parser.parse_args(argv)
    failed = 0
    for folder in options.folders:
        faults = check_case(folder, options.hist_bins)
        for fault in faults:
            print("%s: %s" % (folder, fault))
        print("%s %s" % ("FAIL" if faults else "PASS", folder))
        failed += bool(faults)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
