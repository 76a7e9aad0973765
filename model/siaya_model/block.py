# =============================================================================
# block.py : whole-block timeline model, stimulus events to records
# =============================================================================

import heapq
import math
from dataclasses import dataclass, field, replace

from . import dci, dmrs, polar, ratematch, slotformat

# =============================================================================
# Stimulus and record formats
# =============================================================================

OP_BEAT   = 0x01
OP_DRS    = 0x02
OP_SYMBOL = 0x03
OP_SLOT   = 0x04
OP_RESET  = 0x05
OP_READY  = 0x06
OP_WAIT   = 0x07
OP_RANDOM = 0x08
OP_END    = 0xFF

KIND_SOFT     = 0
KIND_DMRS     = 1
KIND_CONFIG   = 2
KIND_RESERVED = 3

NO_ORDINAL = 0xFF


@dataclass
class Event:
    op:    int
    delay: int = 0
    tuser: int = 0
    tlast: int = 0
    slot:  int = 0
    data:  int = 0

    def word(self):
        return ((self.op & 0xFF) << 120 | (self.delay & 0xFFFFFF) << 96 | (self.tuser & 0xFF) << 88
                | (self.tlast & 1) << 80 | (self.slot & 0x1F) << 72 | (self.data & (2**64 - 1)))


@dataclass
class Transfer:
    event:     Event
    handshake: int
    ordinal:   int
    due:       int = None
    stall:     int = 0
    taken:     int = None


@dataclass
class Record:
    ordinal: int
    last:    int
    data:    int

    def word(self):
        return (self.ordinal & 0xFF) << 72 | (self.last & 1) << 64 | self.data


# =============================================================================
# Fixed numbers of the block
# =============================================================================

REPORT_CYCLE      = 48000
UPDATE_CYCLE      = 46000
DECODE_BUDGET     = 2400
FIFO_DEPTH        = 12
MAP_CLEAR_CYCLES  = 256
RESET_SYNC_EDGES  = 2
RESET_MIN_CYCLES  = 16
SOFT_PER_CCE      = 108
SOFT_PER_BEAT     = 12
MAX_SOFT_BEATS    = 216
BUFFERS           = 2
RING_SLOTS        = 32
SUBBAND_CODES     = 8
SLOT_STROBE_GAP   = 2048
SYMBOL_STROBE_GAP = 64
SYMBOL_INDEX_MAX  = 15
TLAST_SPACING     = 64

WORD_AVAILABLE = 1 << 28
WORD_DRS       = 1 << 29
WORD_BURST     = 1 << 30
WORD_WRITTEN   = 1 << 31

RECORD_OCCASION = 1
RECORD_SLOT     = 2
RECORD_SUMMARY  = 3

# The report read comes REPORT_DEPTH cycles before the first record, and the
# order windows around it are measured at the ports.
REPORT_DEPTH = 5
ORDER_WINDOW = 64

# Symbol strobes and aborts stay clear of the 96 cycles before a first record,
# the window that every report depth up to 32 needed.
QUIET_BEFORE = 96

# =============================================================================
# Timing freedom of the implementation
# =============================================================================


@dataclass(frozen=True)
class Timing:
    symbol_stall:  int = 0      # hold of a beat that starts a DMRS symbol
    release_delay: int = 0      # buffer free, after the report read
    clear_extra:   int = 0      # tready rise after the map clear
    update_span:   int = 0      # map update length, gates configuration
    ready_lag:     int = 0      # registered tready after a wait
    tlast_pass:    int = 1      # cycles after a tlast in which a beat still transfers
    record_lag:    int = 1      # FIFO entry to east transfer, ready high
    random_gap:    int = 1      # cycles per record, random east ready
    capacity:      int = FIFO_DEPTH

    def slow(self):
        return replace(self, symbol_stall=1024, release_delay=64, clear_extra=16,
                       update_span=200, ready_lag=2, tlast_pass=0)

    def late_drain(self):
        return replace(self, record_lag=8, random_gap=None)

    def wide(self):
        return replace(self, capacity=FIFO_DEPTH + 2)


NOMINAL = Timing()


def variants():
    result = []
    for stall in (False, True):
        for drain in (False, True):
            for wide in (False, True):
                timing = NOMINAL
                if stall:
                    timing = timing.slow()
                if drain:
                    timing = timing.late_drain()
                if wide:
                    timing = timing.wide()
                result.append(timing)
    return result


class ModelError(Exception):
    pass


class Hazard(ModelError):
    pass


# =============================================================================
# Configuration tables
# =============================================================================

TABLE_WORDS = {0: 9, 1: 16, 2: 32, 3: 128}


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


class Configuration:

    def __init__(self, sfc=None):
        self.control = [0] * 9
        self.candidates = [0] * 16
        self.masks = [0] * 32
        self.sfc = sfc if sfc is not None else [None] * 128

    def copy(self):
        other = Configuration(list(self.sfc))
        other.control = list(self.control)
        other.candidates = list(self.candidates)
        other.masks = list(self.masks)
        return other

    def write(self, table, address, word):
        if address >= TABLE_WORDS.get(table, 0):
            return
        [self.control, self.candidates, self.masks, self.sfc][table][address] = word

    # control word 0
    sfi_rnti        = property(lambda self: bits(self.control[0], 15, 0))
    n_id            = property(lambda self: bits(self.control[0], 31, 16))
    num_subbands    = property(lambda self: bits(self.control[0], 34, 32))
    coreset_symbols = property(lambda self: bits(self.control[0], 36, 35))
    num_cce         = property(lambda self: bits(self.control[0], 41, 37))
    rb_start        = property(lambda self: bits(self.control[0], 50, 42))
    num_candidates  = property(lambda self: bits(self.control[0], 55, 51))

    # control words 1 and 2
    energy_threshold = property(lambda self: bits(self.control[1], 31, 0))
    sfi_pos          = property(lambda self: bits(self.control[2], 7, 0))
    sfi_width        = property(lambda self: bits(self.control[2], 10, 8))
    rb_pos           = property(lambda self: bits(self.control[2], 18, 11))
    rb_present       = property(lambda self: bits(self.control[2], 19, 19))
    cot_pos          = property(lambda self: bits(self.control[2], 27, 20))
    cot_width        = property(lambda self: bits(self.control[2], 30, 28))

    def cce_subband(self, cce):
        if cce < 16:
            return bits(self.control[3], 3 * cce + 2, 3 * cce)
        return bits(self.control[4], 3 * (cce - 16) + 2, 3 * (cce - 16))

    def cot_duration(self, entry):
        word = self.control[5 + entry // 4]
        return bits(word, 16 * (entry % 4) + 10, 16 * (entry % 4))

    def frozen(self, mask):
        return [(self.masks[8 * mask + i // 64] >> (i % 64)) & 1 for i in range(512)]


def candidate_fields(word):
    return {
        "cce_start": bits(word, 4, 0),
        "al_log2":   bits(word, 7, 5),
        "n_code":    bits(word, 10, 8),
        "mask":      bits(word, 12, 11),
        "k":         bits(word, 20, 13),
    }


def candidate_word(cce_start, al_log2, n_code, mask, k):
    return cce_start | al_log2 << 5 | n_code << 8 | mask << 11 | k << 13


# =============================================================================
# Occasion processing
# =============================================================================

# A k outside this range, or a mask with another number of information
# positions, fails the candidate whatever its paths decode.
INFO_BITS_MIN = 36
INFO_BITS_MAX = 152

_decode_cache = {}
_search_cache = {}


def cached_decode(llrs, frozen, n, list_size, rnti):
    key = (tuple(llrs), tuple(frozen[:1 << n]), n, list_size, rnti)
    if key not in _decode_cache:
        _decode_cache[key] = polar.decode(llrs, frozen, n, list_size, rnti)
    return _decode_cache[key]


def cached_search(beats, config, slot_num):
    key = (tuple(beats), config.n_id, slot_num, config.rb_start, config.coreset_symbols,
           config.num_cce, config.energy_threshold)
    if key not in _search_cache:
        _search_cache[key] = dmrs.search(beats, config.n_id, slot_num, config.rb_start,
                                         config.coreset_symbols, config.num_cce,
                                         config.energy_threshold)
    return _search_cache[key]


def soft_value(data, j):
    value = (data >> (5 * j)) & 0x1F
    return value - 32 if value & 0x10 else value


@dataclass
class Outcome:
    status:  str
    payload: list = None


@dataclass
class Occasion:
    config:      Configuration
    first_time:  int
    slot_count:  int
    slot_num:    int
    buffer:      int
    dmrs_beats:  list = field(default_factory=list)
    soft_beats:  list = field(default_factory=list)
    end_time:    int = None
    ordinal:     int = None
    sequence:    int = None
    base:        int = None
    passed_cces: list = None
    present:     list = None
    outcomes:    list = None

    def soft_bits(self, first, count):
        values = []
        for e in range(first, first + count):
            beat = e // SOFT_PER_BEAT
            if beat >= len(self.soft_beats):
                raise ModelError("candidate reads soft bit %d beyond the occasion" % e)
            values.append(soft_value(self.soft_beats[beat], e % SOFT_PER_BEAT))
        return values


def evaluate(occasion, list_size):
    config = occasion.config
    if config.num_cce > 24:
        raise ModelError("num_cce above 24")
    if config.num_cce and config.coreset_symbols in (1, 2, 3):
        energies, passed = cached_search(occasion.dmrs_beats, config, occasion.slot_num)
    else:
        passed = []
    passed = list(passed) + [False] * (24 - len(passed))
    occasion.passed_cces = passed

    present = [False] * SUBBAND_CODES
    for cce in range(config.num_cce):
        if passed[cce]:
            present[config.cce_subband(cce)] = True
    occasion.present = present

    outcomes = []
    unpruned = 0
    for index in range(min(config.num_candidates, 16)):
        candidate = candidate_fields(config.candidates[index])
        level = 1 << candidate["al_log2"]
        cces = range(candidate["cce_start"], candidate["cce_start"] + level)
        if candidate["cce_start"] + level > config.num_cce or not any(passed[c] for c in cces):
            outcomes.append(Outcome("pruned"))
            continue

        if occasion.base + DECODE_BUDGET * (unpruned + 1) > UPDATE_CYCLE:
            outcomes.append(Outcome("abandoned"))
            unpruned += 1
            continue
        unpruned += 1

        if candidate["al_log2"] > 4 or candidate["n_code"] > 4:
            raise ModelError("candidate %d has an undefined level or code length" % index)
        n = candidate["n_code"] + 5
        e = SOFT_PER_CCE * level
        soft = occasion.soft_bits(SOFT_PER_CCE * candidate["cce_start"], e)
        llrs = ratematch.recover(soft, n, candidate["k"])
        frozen = config.frozen(candidate["mask"])
        positions = (1 << n) - sum(frozen[:1 << n])
        if not INFO_BITS_MIN <= candidate["k"] <= INFO_BITS_MAX or positions != candidate["k"]:
            outcomes.append(Outcome("failed"))
            continue
        ok, payload = cached_decode(llrs, frozen, n, list_size, config.sfi_rnti)
        outcomes.append(Outcome("passed" if ok else "failed", payload))
    occasion.outcomes = outcomes


# =============================================================================
# Block
# =============================================================================

class Block:

    def __init__(self, timing=NOMINAL, list_size=4):
        self.timing = timing
        self.list_size = list_size
        self.now = 0
        self.records = []
        self.tlast_count = 0
        self.ready_mode = (0, 1.0)
        self.known = False
        self.sfc = [None] * 128
        self.queue = []
        self.queue_order = 0
        self.log = {"slot": [], "symbol": [], "drs": [], "update": [], "read": [], "abort": [],
                    "reset": [], "first": []}
        self.drain = []
        self.drain_time = 0
        self.last_leave = 0
        self.clear_state()
        self.ready_time = None

    # -------------------------------------------------------------------------
    # Reset state
    # -------------------------------------------------------------------------

    def clear_state(self):
        self.config = Configuration(self.sfc)
        self.slot_count = 0
        self.slot_num = 0
        self.history = [(0, 0)]
        self.symbol_index = 0
        self.cot = 0
        self.map = {}
        self.read_slots = set()
        self.written_after_read = set()
        self.previous_present = [False] * SUBBAND_CODES
        self.occasion_count = 0
        self.aborted_pending = False
        self.overflow_pending = False
        self.free_buffers = list(range(BUFFERS))
        self.partial = None
        self.pending = []
        self.previous_report = None
        self.last_tlast = None
        self.owned_until = None
        self.stall_start = None
        self.stall_hidden = False
        self.taken_symbols = []
        self.packet = None
        self.last_symbol = None
        self.slice = []
        self.transfers = []
        self.last_take = -1
        self.queue = []
        self.drain = []

    def word(self, slot, subband):
        return self.map.get((slot % RING_SLOTS, subband), 0)

    def set_word(self, slot, subband, value):
        # A slot written after an occasion report has read it gets its slot report.
        self.map[(slot % RING_SLOTS, subband)] = value
        if slot in self.read_slots:
            self.written_after_read.add(slot)

    # -------------------------------------------------------------------------
    # Internal actions in time order
    # -------------------------------------------------------------------------

    def schedule(self, time, action, *arguments):
        heapq.heappush(self.queue, (time, self.queue_order, action, arguments))
        self.queue_order += 1

    def advance(self, time):
        while True:
            moment, step = self.next_moment()
            if moment is None or moment > time:
                break
            self.drain_until(moment)
            step(moment)
        self.drain_until(time)

    def next_moment(self):
        """Time and handler of the next internal step. At equal times a queued
        action comes before the west slice, so a buffer freed in a cycle can
        be taken in that cycle."""
        head = step = None
        if self.slice:
            entry = self.slice[0]
            if entry.due is None:
                head, step = max(entry.handshake, self.last_take + 1), self.reach_head
            else:
                head, step = entry.due, self.take
        if self.queue and (head is None or self.queue[0][0] <= head):
            return self.queue[0][0], self.run_action
        return head, step

    def run_action(self, time):
        when, order, action, arguments = heapq.heappop(self.queue)
        action(when, *arguments)

    # -------------------------------------------------------------------------
    # Record FIFO
    # -------------------------------------------------------------------------

    def gap(self):
        mode, probability = self.ready_mode
        if mode == 0:
            return 1
        if mode == 2:
            return None
        if self.timing.random_gap is not None:
            return self.timing.random_gap
        return max(1, math.ceil(math.log(1e-12) / math.log(1.0 - probability))) if probability < 1 else 1

    def drain_until(self, time):
        while self.drain:
            step = self.gap()
            if step is None:
                break
            entry, record = self.drain[0]
            leave = max(entry + self.timing.record_lag, self.last_leave + step, self.drain_time + 1)
            if leave > time:
                break
            self.drain.pop(0)
            self.last_leave = leave
            self.records.append(record)
        self.drain_time = max(self.drain_time, time)

    def admit(self, time, report):
        self.drain_until(time)
        free = self.timing.capacity - len(self.drain)
        if free < len(report):
            self.overflow_pending = True
            return False
        if self.overflow_pending:
            report[0].data |= 1 << 51
            self.overflow_pending = False
        for record in report:
            self.drain.append((time, record))
        return True

    def set_ready(self, time, mode, probability):
        self.advance(time)
        if self.ready_mode[0] == 2 and mode != 2:
            self.drain_time = time
            self.last_leave = time
        self.ready_mode = (mode, probability)

    # -------------------------------------------------------------------------
    # Map engine actions
    # -------------------------------------------------------------------------

    def map_update(self, time, occasion):
        self.log["update"].append((time, occasion))
        config = occasion.config
        current = self.slot_count
        n = occasion.slot_count

        # burst edges
        for b in range(config.num_subbands):
            if occasion.present[b] and not self.previous_present[b] and n >= current:
                self.set_word(n, b, self.word(n, b) | WORD_BURST)
        self.previous_present = list(occasion.present)

        # DCI format 2_0
        winner = next((o for o in occasion.outcomes if o.status == "passed"), None)
        occasion.cot_set = False
        if winner is None:
            return
        sfi, available, cot = dci.format_2_0(winner.payload, config)

        if sfi is not None:
            combination = config.sfc[sfi]
            if combination is None:
                raise ModelError("SFC word %d is used but was never written" % sfi)
            formats = [(combination >> (8 * j)) & 0xFF for j in range(8)]
            length = next((j for j, value in enumerate(formats) if value == 255), 8)
            slots = [(n + j, formats[j]) for j in range(max(1, length))]
        else:
            slots = [(n, None)]

        for s, index in slots:
            if s < current or s > current + RING_SLOTS - 1:
                continue
            for b in range(config.num_subbands):
                value = self.word(s, b)
                if index is not None and index < slotformat.FORMAT_COUNT:
                    value = (value & ~slotformat.SYMBOL_MASK) | slotformat.symbols(index)
                value |= WORD_WRITTEN
                if config.rb_present:
                    value = value & ~WORD_AVAILABLE | (WORD_AVAILABLE if available[b] else 0)
                self.set_word(s, b, value)

        if cot is not None:
            duration = config.cot_duration(cot)
            self.cot = max(0, duration - 14 * (current - n) - self.symbol_index)
            occasion.cot_set = True

    def report_read(self, time, occasion):
        self.log["read"].append((time, occasion, self.cot))
        config = occasion.config
        current = self.slot_count
        self.read_slots.add(current)
        self.written_after_read.discard(current)

        report = []
        for b in range(config.num_subbands):
            data = (self.word(current, b) | self.cot << 32 | b << 43 | self.slot_num << 46
                    | occasion.sequence << 52 | RECORD_OCCASION << 60)
            report.append(Record(NO_ORDINAL, 0, data))

        counts = {status: sum(1 for o in occasion.outcomes if o.status == status)
                  for status in ("passed", "failed", "pruned", "abandoned")}
        decoded = counts["passed"] + counts["failed"]
        summary = (decoded | counts["passed"] << 5 | counts["pruned"] << 10 | counts["abandoned"] << 15
                   | (1 << 20 if counts["passed"] else 0) | (1 << 21 if counts["abandoned"] else 0)
                   | (1 << 22 if self.aborted_pending else 0)
                   | occasion.sequence << 52 | RECORD_SUMMARY << 60)
        self.aborted_pending = False
        report.append(Record(NO_ORDINAL, 1, summary))
        report[0].ordinal = occasion.ordinal
        self.admit(time, report)

    def release(self, time, occasion):
        if self.partial is None and not self.free_buffers:
            self.owned_until = time
        self.pending.remove(occasion)
        self.free_buffers.append(occasion.buffer)

    # -------------------------------------------------------------------------
    # Strobes and DRS
    # -------------------------------------------------------------------------

    def symbol_strobe(self, time):
        self.log["symbol"].append(time)
        self.cot = max(0, self.cot - 1)
        self.symbol_index = min(SYMBOL_INDEX_MAX, self.symbol_index + 1)

    def slot_strobe(self, time, number):
        self.log["slot"].append(time)
        self.cot = max(0, self.cot - 1)

        # slot end
        ending = self.slot_count
        count = self.config.num_subbands
        reported = ending in self.read_slots and ending not in self.written_after_read
        if not reported and count:
            report = []
            for b in range(count):
                data = (self.word(ending, b) | self.cot << 32 | b << 43 | self.slot_num << 46
                        | RECORD_SLOT << 60)
                report.append(Record(NO_ORDINAL, 0, data))
            report[-1].last = 1
            self.admit(time, report)
        for b in range(SUBBAND_CODES):
            self.map.pop((ending % RING_SLOTS, b), None)
        self.read_slots.discard(ending)
        self.written_after_read.discard(ending)

        # next slot
        self.slot_count += 1
        self.slot_num = number
        self.history = [(self.slot_count, number)] + self.history[:3]
        self.symbol_index = 0

    def drs_report(self, time, data):
        self.log["drs"].append(time)
        subband = data & 7
        if data & 8 and subband < self.config.num_subbands:
            self.set_word(self.slot_count, subband, self.word(self.slot_count, subband) | WORD_DRS)

    # -------------------------------------------------------------------------
    # West beats
    # -------------------------------------------------------------------------

    def buffer_free_time(self, time):
        if self.free_buffers:
            return time
        releases = [t for t, o, action, a in self.queue if action == self.release]
        if not releases:
            raise ModelError("west stream blocked forever")
        return min(releases)

    def configuration_time(self, time):
        updates = [o.end_time + UPDATE_CYCLE + self.timing.update_span for o in self.pending
                   if o.end_time + UPDATE_CYCLE + self.timing.update_span > time]
        return max(updates, default=None)

    def wait_until(self, time):
        if time > self.now:
            self.advance(time - 1)
            self.now = time + self.timing.ready_lag
            self.advance(self.now)

    def occasion_slot(self, tag):
        for count, number in self.history:
            if number & 3 == tag:
                return count, number
        raise ModelError("slot tag %d matches no slot since reset" % tag)

    # -------------------------------------------------------------------------
    # West slice
    # -------------------------------------------------------------------------

    def handshake(self, event, ordinal):
        time = self.now
        lag = self.timing.ready_lag

        # Two beats can wait in the slice. Because tready is registered, a beat
        # transfers only from the second edge after the beat two places ahead
        # of it was taken.
        if len(self.transfers) == 2:
            older = self.transfers[0]
            while older.taken is None:
                self.advance(self.next_moment()[0])
            if older.taken + 2 > time:
                time = older.taken + 2 + lag
        elif self.slice:
            # tready can drop every other cycle while one beat waits
            time += lag

        # The west stream is held after an occasion's tlast, but a beat offered at once
        # still transfers.
        if self.last_tlast is not None:
            hold_end = self.last_tlast + TLAST_SPACING
            if self.last_tlast + self.timing.tlast_pass < time < hold_end:
                time = hold_end + lag

        # tready drops two edges ahead of any stall, so that the tlast handshake stays
        # cycle 0. Between occasions it is low while both buffers are owned, and it rises
        # for the third edge after the release.
        if self.last_tlast is not None and time > self.last_tlast + self.timing.tlast_pass:
            self.advance(time)
            if self.partial is None and not self.free_buffers:
                self.owned_until = self.buffer_free_time(time)
            if self.owned_until is not None and time < self.owned_until + 3:
                time = self.owned_until + 3 + lag

        # No beat follows a DMRS beat that starts a symbol until its stall ends. A later
        # symbol is told by its symbol field against that of the last DMRS beat taken two
        # edges before it. Where that compare misses the symbol, the two beats already on
        # their way enter the slice.
        if self.stall_start is not None and time < self.last_take + 3:
            passing = 2 if self.stall_hidden else 0
            if time > self.stall_start + passing:
                time = self.last_take + 3 + lag

        if event.tlast and event.tuser >> 6 in (KIND_SOFT, KIND_DMRS):
            if self.last_tlast is not None and time - self.last_tlast < TLAST_SPACING:
                raise ModelError("occasion of one beat at %d, right after the tlast at %d"
                                 % (time, self.last_tlast))
            self.last_tlast = time

        self.now = time
        entry = Transfer(event, time, ordinal)
        self.slice.append(entry)
        self.transfers = self.transfers[-1:] + [entry]
        self.advance(time)

    def reach_head(self, time):
        entry = self.slice[0]
        event = entry.event
        kind = event.tuser >> 6
        entry.due = time

        if kind == KIND_CONFIG:
            if self.partial is not None:
                self.log["abort"].append(time)
                self.free_buffers.append(self.partial.buffer)
                self.partial = None
                self.aborted_pending = True
            ready = self.configuration_time(time)
            if ready is not None:
                entry.due = ready
            return

        if kind == KIND_RESERVED:
            return

        # A beat that starts a DMRS symbol leaves the slice but holds the beats
        # behind it there while the Gold sequence is prepared.
        starts = self.partial is None
        if starts:
            entry.due = self.buffer_free_time(time)
        if kind == KIND_DMRS and (starts or (event.tuser >> 2) & 0xF != self.last_symbol):
            entry.stall = self.timing.symbol_stall

    def take(self, time):
        entry = self.slice.pop(0)
        entry.taken = time
        self.last_take = time + entry.stall
        event = entry.event
        kind = event.tuser >> 6
        self.stall_start = time if entry.stall else None
        field = (event.tuser >> 2) & 0xF
        seen = [symbol for taken, symbol in self.taken_symbols if taken <= entry.handshake - 2]
        self.stall_hidden = (bool(entry.stall) and self.partial is not None
                             and bool(self.partial.dmrs_beats) and seen[-1:] == [field])
        if kind == KIND_DMRS:
            self.taken_symbols = self.taken_symbols[-2:] + [(time, field)]

        if kind == KIND_CONFIG:
            self.configuration_beat(event)
            return

        if self.packet is not None:
            raise ModelError("configuration packet interrupted by another beat")

        if kind == KIND_RESERVED:
            if self.partial is None and not self.free_buffers:
                raise ModelError("reserved beat offered while the west stream is blocked")
            return

        if self.partial is None:
            if kind == KIND_SOFT:
                slot_count, slot_num = self.slot_count, self.slot_num
            else:
                slot_count, slot_num = self.occasion_slot(event.tuser & 3)
            self.partial = Occasion(self.config.copy(), time, slot_count, slot_num,
                                    self.free_buffers.pop(0))
            self.log["first"].append(time)
            self.last_symbol = None

        occasion = self.partial
        if kind == KIND_DMRS:
            if occasion.soft_beats:
                raise ModelError("DMRS beat after soft bits")
            if event.tlast:
                raise ModelError("tlast on a DMRS beat")
            self.last_symbol = (event.tuser >> 2) & 0xF
            occasion.dmrs_beats.append((self.last_symbol, event.data))
            return

        if len(occasion.soft_beats) < MAX_SOFT_BEATS:
            occasion.soft_beats.append(event.data & ((1 << 60) - 1))

        # Cycle 0 of the occasion is its tlast handshake, which the stream holds back
        # until the beat can be taken at once.
        if event.tlast:
            if time != entry.handshake:
                raise ModelError("tlast beat of %d taken at %d, behind a DMRS symbol that the "
                                 "ready rule missed" % (entry.handshake, time))
            self.end_occasion(occasion, time, entry.ordinal)

    def end_occasion(self, occasion, time, ordinal):
        self.partial = None
        occasion.end_time = time
        occasion.ordinal = ordinal
        occasion.sequence = self.occasion_count % 16
        self.occasion_count += 1
        if self.previous_report is None or self.previous_report <= time:
            occasion.base = 0
        else:
            occasion.base = self.previous_report - time
        self.previous_report = time + REPORT_CYCLE
        evaluate(occasion, self.list_size)

        self.pending.append(occasion)
        read = time + REPORT_CYCLE - REPORT_DEPTH
        self.schedule(time + UPDATE_CYCLE, self.map_update, occasion)
        self.schedule(read, self.report_read, occasion)
        self.schedule(read + self.timing.release_delay, self.release, occasion)

    def configuration_beat(self, event):
        if self.packet is None:
            self.packet = [event.data & 0xFF, (event.data >> 8) & 0xFF]
            if event.tlast:
                self.packet = None
            return
        table, address = self.packet
        self.config.write(table, address, event.data)
        self.packet[1] = address + 1
        if event.tlast:
            self.packet = None

    # -------------------------------------------------------------------------
    # Stimulus
    # -------------------------------------------------------------------------

    def step(self, event):
        present = self.now + event.delay + 1
        op = event.op

        if op in (OP_READY, OP_WAIT):
            self.now += event.delay
            self.advance(self.now)
            if op == OP_READY:
                mode = event.data & 3
                self.set_ready(self.now, mode, ((event.data >> 8) & 0xFF) / 256.0)
            return self.finish(event)

        if op == OP_END:
            self.now = present
            self.advance(10 ** 12)
            return self.finish(event)

        if op == OP_RESET:
            length = event.data & 0xFFFF
            if length < RESET_MIN_CYCLES:
                raise ModelError("reset shorter than %d cycles" % RESET_MIN_CYCLES)
            self.advance(present - 1)
            self.drain_until(present - 1)
            self.log["reset"].append((present, present + length + RESET_SYNC_EDGES + MAP_CLEAR_CYCLES))
            self.clear_state()
            self.drain_time = present
            self.last_leave = present
            self.known = True
            self.now = present + length
            self.ready_time = (present + length + RESET_SYNC_EDGES + MAP_CLEAR_CYCLES
                               + self.timing.clear_extra)
            return self.finish(event)

        if op == OP_RANDOM:
            if self.known:
                raise ModelError("random start after the block state is known")
            self.now = present + (event.data & 0xFFFF) - 1
            self.sfc[:] = [None] * 128
            return self.finish(event)

        if not self.known:
            raise ModelError("stimulus before the first reset")

        self.advance(present)
        self.now = present

        if op in (OP_SYMBOL, OP_SLOT):
            if self.ready_time is not None and self.now < self.ready_time + 8:
                raise Hazard("strobe at %d during reset or map clear" % self.now)
            if op == OP_SLOT:
                self.slot_strobe(self.now, event.slot)
            else:
                self.symbol_strobe(self.now)
            return self.finish(event)

        if self.now < self.ready_time:
            self.wait_until(self.ready_time)

        if op == OP_DRS:
            self.drs_report(self.now, event.data & 0xFFFFFFFF)
            return self.finish(event)

        if op == OP_BEAT:
            if event.tlast:
                self.tlast_count += 1
            self.handshake(event, self.tlast_count - 1)
            return self.finish(event)

        raise ModelError("unknown op %02x" % op)

    def finish(self, event):
        return self.now

    # -------------------------------------------------------------------------
    # Hazard check over the whole run
    # -------------------------------------------------------------------------

    def hazards(self):
        found = []
        slots = self.log["slot"]
        symbols = sorted(self.log["symbol"] + slots)
        drs = self.log["drs"]

        for a, b in zip(slots, slots[1:]):
            if b - a < SLOT_STROBE_GAP and not self.reset_between(a, b):
                found.append("slot strobes %d and %d closer than %d" % (a, b, SLOT_STROBE_GAP))
        for a, b in zip(symbols, symbols[1:]):
            if b - a < SYMBOL_STROBE_GAP and not self.reset_between(a, b):
                found.append("symbol strobes %d and %d closer than %d" % (a, b, SYMBOL_STROBE_GAP))
        for a, b in zip(drs, drs[1:]):
            if b - a < 300:
                found.append("DRS reports %d and %d closer than 300" % (a, b))

        for time, occasion in self.log["update"]:
            for s in slots:
                if time - ORDER_WINDOW <= s <= time + ORDER_WINDOW:
                    found.append("slot strobe %d within %d of map update %d" % (s, ORDER_WINDOW, time))
            if getattr(occasion, "cot_set", False):
                for s in symbols:
                    if time - ORDER_WINDOW <= s <= time + 160:
                        found.append("symbol strobe %d at COT update %d" % (s, time))
            for read, other, cot in self.log["read"]:
                if other is not occasion and abs(read - time) <= 200:
                    found.append("map update %d meets report read %d" % (time, read))

        for read, occasion, cot in self.log["read"]:
            first = occasion.end_time + REPORT_CYCLE
            early = first - QUIET_BEFORE

            # A strobe from 64 cycles before the read up to the read may move the
            # report to the new slot or not. From the read on the report keeps its slot.
            for s in slots:
                if read - ORDER_WINDOW <= s < read or first + 8 < s <= first + 200:
                    found.append("slot strobe %d in free order around report read %d" % (s, read))
            for d in drs:
                if read - ORDER_WINDOW <= d <= read + ORDER_WINDOW:
                    found.append("DRS %d in free order around report read %d" % (d, read))
            if cot:
                for s in symbols:
                    if early <= s <= first + 100:
                        found.append("symbol strobe %d changes COT at report %d" % (s, first))
            for a in self.log["abort"]:
                if early <= a <= first + ORDER_WINDOW:
                    found.append("abort %d near summary of report %d" % (a, first))

        for d in drs:
            for s in slots:
                if s - 200 <= d <= s + 16:
                    found.append("DRS %d at slot strobe %d" % (d, s))
        for f in self.log["first"]:
            for s in slots:
                if abs(f - s) <= 16:
                    found.append("first beat %d at slot strobe %d" % (f, s))
        return found

    def reset_between(self, a, b):
        return any(a <= start <= b for start, end in self.log["reset"])


# =============================================================================
# Runs
# =============================================================================

def load_events(path):
    """Events of a stim.hex file."""
    events = []
    for line in open(path):
        line = line.split("//")[0].strip()
        if not line:
            continue
        word = int(line, 16)
        events.append(Event(op=word >> 120, delay=(word >> 96) & 0xFFFFFF, tuser=(word >> 88) & 0xFF,
                            tlast=(word >> 80) & 1, slot=(word >> 72) & 0x1F, data=word & (2**64 - 1)))
    return events


def run(events, timing=NOMINAL, list_size=4):
    block = Block(timing, list_size)
    for event in events:
        block.step(event)
        if event.op == OP_END:
            break
    found = block.hazards()
    if found:
        raise Hazard("; ".join(found[:8]))
    return block.records, block


def expected_records(events, list_size=4):
    """Records of the nominal run, after checking that every timing variant
    of the implementation gives the same list."""
    reference, block = run(events, NOMINAL, list_size)
    words = [r.word() for r in reference]
    for timing in variants()[1:]:
        other, _ = run(events, timing, list_size)
        other_words = [r.word() for r in other]
        if other_words != words:
            index = next((i for i, (x, y) in enumerate(zip(words, other_words)) if x != y),
                         min(len(words), len(other_words)))
            raise Hazard("records depend on implementation timing %r: record %d of %d/%d is %s, not %s"
                         % (timing, index, len(words), len(other_words),
                            "%020x" % other_words[index] if index < len(other_words) else "missing",
                            "%020x" % words[index] if index < len(words) else "missing"))
    return reference, block
