# =============================================================================
# casegen.py : shared stimulus builder of the test cases
# =============================================================================

import cmath
import math
import os
import random
import sys
from dataclasses import dataclass, field

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from siaya_model import block, construction, dci, dmrs, polar, ratematch, slotformat  # noqa: E402,F401
from siaya_model.block import Event  # noqa: E402

LIST_SIZE      = 4
SOFT_SCALE     = 6
DMRS_AMPLITUDE = 1200
DMRS_NOISE     = 250
THRESHOLD      = 20000

# 30 kHz subcarriers at 900 MHz: 0.5 ms slots of 14 symbols
SLOT_CYCLES   = 449820
SYMBOL_CYCLES = SLOT_CYCLES // 14

KIND_SOFT   = 0x00
KIND_DMRS   = 0x40
KIND_CONFIG = 0x80
KIND_OTHER  = 0xC0

# =============================================================================
# Configuration
# =============================================================================


@dataclass
class Candidate:
    cce_start: int
    al_log2:   int
    n:         int
    mask:      int
    k:         int

    @property
    def level(self):
        return 1 << self.al_log2

    @property
    def e(self):
        return 108 * self.level

    def word(self):
        return block.candidate_word(self.cce_start, self.al_log2, self.n - 5, self.mask, self.k)


@dataclass
class Setup:
    sfi_rnti:        int = 0x4A31
    n_id:            int = 301
    num_subbands:    int = 5
    coreset_symbols: int = 2
    num_cce:         int = 24
    rb_start:        int = 12
    threshold:       int = THRESHOLD
    sfi_pos:         int = 0
    sfi_width:       int = 7
    rb_pos:          int = 7
    rb_present:      int = 1
    cot_pos:         int = 12
    cot_width:       int = 4
    cce_subband:     list = field(default_factory=lambda: [c * 5 // 24 for c in range(24)])
    cot_duration:    list = field(default_factory=lambda: [14 * (i + 1) for i in range(16)])
    candidates:      list = field(default_factory=list)
    masks:           list = field(default_factory=lambda: [None] * 4)
    sfc:             list = field(default_factory=list)

    def control_words(self):
        word0 = (self.sfi_rnti | self.n_id << 16 | self.num_subbands << 32 | self.coreset_symbols << 35
                 | self.num_cce << 37 | self.rb_start << 42 | len(self.candidates) << 51)
        word2 = (self.sfi_pos | self.sfi_width << 8 | self.rb_pos << 11 | self.rb_present << 19
                 | self.cot_pos << 20 | self.cot_width << 28)
        word3 = sum(self.cce_subband[c] << (3 * c) for c in range(16))
        word4 = sum(self.cce_subband[c] << (3 * (c - 16)) for c in range(16, 24))
        durations = [0] * 4
        for i, value in enumerate(self.cot_duration):
            durations[i // 4] |= value << (16 * (i % 4))
        return [word0, self.threshold, word2, word3, word4] + durations

    def design_masks(self, design_snr_db=0.0):
        """One mask per distinct (N, K) of the candidate list, designed for the
        first candidate that uses it."""
        designs = []
        for candidate in self.candidates:
            keys = [(n, k) for n, k, e in designs]
            if (candidate.n, candidate.k) not in keys:
                designs.append((candidate.n, candidate.k, candidate.e))
                keys.append((candidate.n, candidate.k))
            candidate.mask = keys.index((candidate.n, candidate.k))
        if len(designs) > 4:
            raise ValueError("candidate list needs %d masks" % len(designs))
        self.masks = [construction.frozen_mask(n, k, e, design_snr_db) for n, k, e in designs]
        self.masks += [None] * (4 - len(self.masks))
        for candidate in self.candidates:
            if not construction.check_shortening(self.masks[candidate.mask], candidate.n, candidate.k, candidate.e):
                raise ValueError("mask %d does not clear the shortened bits of %r" % (candidate.mask, candidate))

    def mask_table(self):
        words = []
        for mask in self.masks:
            words += construction.mask_words(mask if mask is not None else [1] * 512)
        return words

    def frozen(self, candidate):
        return self.masks[candidate.mask]

    def sfc_table(self):
        return list(self.sfc) + [0xFFFFFFFFFFFFFFFF] * (128 - len(self.sfc))


def occasion_length(setup):
    """West beats of one full occasion: DMRS pairs, then soft bits."""
    res = 3 * 6 * setup.num_cce // setup.coreset_symbols
    return setup.coreset_symbols * ((res + 1) // 2) + 9 * setup.num_cce


def sfc_word(formats):
    """Combination word from slot format indices, 255 after the last."""
    padded = list(formats) + [255] * (8 - len(formats))
    return sum(value << (8 * j) for j, value in enumerate(padded[:8]))


def payload(setup, k, rng, sfi=0, available=None, cot=0):
    bits = [rng.randint(0, 1) for _ in range(k - 24)]
    if setup.sfi_width:
        dci.place(bits, setup.sfi_pos, setup.sfi_width, sfi)
    if setup.rb_present:
        available = available if available is not None else [1] * setup.num_subbands
        for b, value in enumerate(available):
            dci.place(bits, setup.rb_pos + b, 1, value)
    if setup.cot_width:
        dci.place(bits, setup.cot_pos, setup.cot_width, cot)
    return bits


# =============================================================================
# Channel
# =============================================================================

def noise_sigma(snr_db):
    return math.sqrt(1.0 / (2.0 * 10.0 ** (snr_db / 10.0)))


def soft_bits(coded, snr_db, rng):
    sigma = noise_sigma(snr_db)
    return [max(-16, min(15, round(((1 - 2 * b) + rng.gauss(0.0, sigma)) * SOFT_SCALE))) for b in coded]


def noise_bits(count, rng):
    return [max(-16, min(15, round(rng.gauss(0.0, 1.0) * SOFT_SCALE))) for _ in range(count)]


def codeword(setup, candidate, bits, rnti):
    frozen = setup.frozen(candidate)
    d = polar.encode(bits, frozen, candidate.n, rnti)
    return ratematch.match(d, candidate.n, candidate.k, candidate.e)


def pack_soft(values):
    beats = []
    for start in range(0, len(values), 12):
        word = 0
        for j, value in enumerate(values[start:start + 12]):
            word |= (value & 0x1F) << (5 * j)
        beats.append(word)
    return beats


def pack_res(res, rng):
    beats = []
    for p in range(0, len(res), 2):
        pair = list(res[p:p + 2])
        if len(pair) == 1:
            # RE 1 of the last beat of an odd symbol is ignored, so fill it with junk
            pair.append((rng.randint(-30000, 30000), rng.randint(-30000, 30000)))
        word = 0
        for r, (i, q) in enumerate(pair):
            word |= (i & 0xFFFF) << (32 * r) | (q & 0xFFFF) << (32 * r + 16)
        beats.append(word)
    return beats


def dmrs_symbol(setup, slot_num, symbol, lit_cces, phases, rng, amplitude=DMRS_AMPLITUDE):
    gains = {cce: amplitude * phases[cce] for cce in lit_cces}
    return dmrs_gains_symbol(setup, slot_num, symbol, gains, rng)


def dmrs_gains_symbol(setup, slot_num, symbol, gains, rng):
    """One DMRS symbol in which CCE c carries the reference times gains[c]."""
    count = 3 * 6 * setup.num_cce // setup.coreset_symbols
    reference = dmrs.reference(setup.n_id, slot_num, symbol, setup.rb_start, count)
    res = []
    for p, (s0, s1) in enumerate(reference):
        cce = dmrs.cce_of_position(p, setup.coreset_symbols)
        value = complex(rng.gauss(0, DMRS_NOISE), rng.gauss(0, DMRS_NOISE))
        if cce in gains:
            value += complex(s0, s1) * gains[cce]
        res.append((max(-32768, min(32767, round(value.real))), max(-32768, min(32767, round(value.imag)))))
    return pack_res(res, rng)


def dmrs_beats(setup, slot_num, tag, first_symbol, gains, rng):
    """DMRS beats of a whole occasion with a gain for each lit CCE."""
    beats = []
    for s in range(setup.coreset_symbols):
        symbol = first_symbol + s
        tuser = KIND_DMRS | symbol << 2 | tag
        beats += [(tuser, word, 0) for word in dmrs_gains_symbol(setup, slot_num, symbol, gains, rng)]
    return beats


def correlation_sums(setup, slot_num, beats):
    """Per-CCE sums acc_re and acc_im of DMRS beats, as the energy test forms them."""
    acc_re = [0] * setup.num_cce
    acc_im = [0] * setup.num_cce
    limit = 3 * 6 * setup.num_cce // setup.coreset_symbols
    runs = dmrs.split_symbols([((tuser >> 2) & 0xF, word) for tuser, word, last in beats])
    for symbol, res in runs:
        res = res[:limit]
        reference = dmrs.reference(setup.n_id, slot_num, symbol, setup.rb_start, len(res))
        for p, ((i, q), (s0, s1)) in enumerate(zip(res, reference)):
            cce = dmrs.cce_of_position(p, setup.coreset_symbols)
            acc_re[cce] += i * s0 + q * s1
            acc_im[cce] += q * s0 - i * s1
    return acc_re, acc_im


def energy(acc_re, acc_im):
    return (acc_re >> dmrs.ENERGY_SHIFT) ** 2 + (acc_im >> dmrs.ENERGY_SHIFT) ** 2


# =============================================================================
# Stimulus
# =============================================================================

@dataclass
class Transmission:
    candidate: int
    bits:      list
    rnti:      int
    snr_db:    float
    soft:      list = None


class Stimulus:

    def __init__(self, script, seed):
        self.script = os.path.basename(script)
        self.name = os.path.splitext(self.script)[0]
        self.rng = random.Random(seed)
        self.events = []
        self.sim = block.Block(block.NOMINAL, LIST_SIZE)
        self.pending = []

    @property
    def now(self):
        return self.sim.now

    def add(self, event, at=None):
        if at is not None:
            if at < self.now + 1:
                raise ValueError("event at %d but the previous one completes at %d" % (at, self.now))
            event.delay = at - self.now - 1
        self.events.append(event)
        return self.sim.step(event)

    def later(self, time, method, *arguments, **options):
        self.pending.append((time, len(self.pending), method, arguments, options))

    def flush(self, until=None):
        """Emit the pending timed events up to a cycle, in time order."""
        self.pending.sort(key=lambda item: item[:2])
        while self.pending and (until is None or self.pending[0][0] <= until):
            time, order, method, arguments, options = self.pending.pop(0)

            # Symbol strobes due while the west stream held the sequence are skipped
            if method == self.symbol and time <= self.now:
                continue
            method(*arguments, at=time, **options)

    def strobes(self, start, slots, slot_cycles, first_number, symbols=14, symbol_cycles=None):
        """Queue slot strobes from start, each with its symbol strobes."""
        symbol_cycles = symbol_cycles or slot_cycles // symbols
        for i in range(slots):
            base = start + i * slot_cycles
            self.later(base, self.slot, (first_number + i) % 20)
            for s in range(1, symbols):
                self.later(base + s * symbol_cycles, self.symbol)

    # -------------------------------------------------------------------------
    # Single events
    # -------------------------------------------------------------------------

    def reset(self, cycles=16, at=None):
        return self.add(Event(block.OP_RESET, data=cycles), at)

    def random_start(self, cycles):
        return self.add(Event(block.OP_RANDOM, data=cycles))

    def slot(self, number, at=None):
        return self.add(Event(block.OP_SLOT, slot=number), at)

    def symbol(self, at=None):
        return self.add(Event(block.OP_SYMBOL), at)

    def drs(self, subband, detected=True, at=None):
        return self.add(Event(block.OP_DRS, data=subband | (8 if detected else 0)), at)

    def ready(self, mode, probability=0.5, seed=1, at=None):
        data = mode | int(probability * 256) << 8 | seed << 16
        event = Event(block.OP_READY, data=data)
        if at is not None:
            event.delay = at - self.now
        self.events.append(event)
        return self.sim.step(event)

    def wait(self, cycles):
        event = Event(block.OP_WAIT, delay=cycles)
        self.events.append(event)
        return self.sim.step(event)

    def beat(self, tuser, data, last=0, at=None):
        return self.add(Event(block.OP_BEAT, tuser=tuser, tlast=last, data=data), at)

    def end(self):
        self.flush()
        return self.add(Event(block.OP_END))

    # -------------------------------------------------------------------------
    # Packets
    # -------------------------------------------------------------------------

    def packet(self, table, address, words, at=None):
        time = self.beat(KIND_CONFIG, table | address << 8, 0, at)
        for i, word in enumerate(words):
            time = self.beat(KIND_CONFIG, word, int(i == len(words) - 1))
        return time

    def configure(self, setup, tables=(0, 1, 2, 3), at=None):
        contents = {
            0: setup.control_words(),
            1: [candidate.word() for candidate in setup.candidates] or [0],
            2: setup.mask_table(),
            3: setup.sfc_table(),
        }
        time = None
        for table in tables:
            time = self.packet(table, 0, contents[table], at if time is None else None)
        return time

    # -------------------------------------------------------------------------
    # Occasions
    # -------------------------------------------------------------------------

    def transmit(self, setup, index, rng=None, rnti=None, snr_db=8.0, **fields):
        rng = rng or self.rng
        candidate = setup.candidates[index]
        bits = payload(setup, candidate.k, rng, **fields)
        return Transmission(index, bits, setup.sfi_rnti if rnti is None else rnti, snr_db)

    def occasion_beats(self, setup, slot_num, tag, first_symbol, transmissions, lit_cces=None, dmrs=True):
        rng = self.rng
        values = [None] * (108 * setup.num_cce)
        covered = set()
        for tx in transmissions:
            candidate = setup.candidates[tx.candidate]
            if tx.soft is not None:
                soft = tx.soft
            else:
                soft = soft_bits(codeword(setup, candidate, tx.bits, tx.rnti), tx.snr_db, rng)
            start = 108 * candidate.cce_start
            values[start:start + candidate.e] = soft
            covered.update(range(candidate.cce_start, candidate.cce_start + candidate.level))
        for cce in range(setup.num_cce):
            if cce not in covered:
                values[108 * cce:108 * cce + 108] = noise_bits(108, rng)

        lit = covered if lit_cces is None else set(lit_cces)
        phases = {cce: cmath.exp(1j * rng.uniform(0, 2 * math.pi)) for cce in range(setup.num_cce)}
        beats = []
        if isinstance(dmrs, list):
            beats += dmrs
        for s in range(setup.coreset_symbols if dmrs is True else 0):
            symbol = first_symbol + s
            tuser = KIND_DMRS | symbol << 2 | tag
            beats += [(tuser, word, 0) for word in dmrs_symbol(setup, slot_num, symbol, lit, phases, rng)]
        soft = pack_soft(values)
        beats += [(KIND_SOFT, word, int(i == len(soft) - 1)) for i, word in enumerate(soft)]
        return beats

    def occasion(self, setup, slot_num, tag, transmissions, first_symbol=0, lit_cces=None, at=None,
                 stop=None, soft_gap=0, dmrs=True):
        beats = self.occasion_beats(setup, slot_num, tag, first_symbol, transmissions, lit_cces, dmrs)
        if stop is not None:
            beats = beats[:stop]

        # Queued symbol strobes that would fall among the beats are dropped,
        # because the stimulus is one sequence and cannot interleave them.
        if at is not None:
            busy_until = at + len(beats) + soft_gap + 64
            self.pending = [item for item in self.pending
                            if not (item[2] == self.symbol and at <= item[0] <= busy_until)]
        time = None
        previous = None
        for i, (tuser, data, last) in enumerate(beats):
            event = Event(block.OP_BEAT, tuser=tuser, tlast=last, data=data)
            if i == 0 and at is not None:
                if at < self.now + 1:
                    raise ValueError("occasion at %d but the previous event completes at %d" % (at, self.now))
                event.delay = at - self.now - 1
            elif tuser == KIND_SOFT and previous != KIND_SOFT:
                event.delay = soft_gap
            self.events.append(event)
            time = self.sim.step(event)
            previous = tuser
        if stop is None:
            self.protect(time)
        return time

    def protect(self, end):
        """Drop queued symbol strobes from the order-free windows of an
        occasion that ended at cycle end."""
        update = end + block.UPDATE_CYCLE
        first = end + block.REPORT_CYCLE
        windows = [(update - 100, update + 200), (first - 140, first + 140)]
        kept = []
        for item in self.pending:
            time, order, method, arguments, options = item
            inside = any(low <= time <= high for low, high in windows)
            if inside and method == self.symbol:
                continue
            kept.append(item)
        self.pending = kept

    # -------------------------------------------------------------------------
    # Output
    # -------------------------------------------------------------------------

    def write(self):
        """Write the two hex files, or with CASE_CHECK set compare them with
        the files in the case folder and fail on any difference."""
        records, model = block.expected_records(self.events, LIST_SIZE)
        folder = os.path.join(HERE, self.name)
        banner = "// generated by tests/cases/%s, do not edit\n" % self.script
        contents = {
            "stim.hex":   banner + "".join("%032x\n" % event.word() for event in self.events),
            "expect.hex": banner + "".join("%020x\n" % record.word() for record in records),
        }
        for name, text in contents.items():
            path = os.path.join(folder, name)
            if os.environ.get("CASE_CHECK"):
                if not os.path.exists(path) or open(path).read() != text:
                    raise SystemExit("%s differs from its generator" % os.path.relpath(path, HERE))
            else:
                os.makedirs(folder, exist_ok=True)
                with open(path, "w") as handle:
                    handle.write(text)
        last = model.last_leave if records else model.now
        print("%-16s %6d events %4d records %8d cycles" % (self.name, len(self.events), len(records), last))
        return records, model


def write_kept(script):
    """Records of a case whose stim.hex is kept as it was drawn. Writes its
    expect.hex, or with CASE_CHECK set compares it, and never touches stim.hex."""
    name = os.path.splitext(os.path.basename(script))[0]
    folder = os.path.join(HERE, name)
    events = block.load_events(os.path.join(folder, "stim.hex"))
    records, model = block.expected_records(events, LIST_SIZE)
    banner = "// generated by tests/cases/%s, do not edit\n" % os.path.basename(script)
    text = banner + "".join("%020x\n" % record.word() for record in records)
    path = os.path.join(folder, "expect.hex")
    if os.environ.get("CASE_CHECK"):
        if open(path).read() != text:
            raise SystemExit("%s differs from its generator" % os.path.relpath(path, HERE))
    else:
        with open(path, "w") as handle:
            handle.write(text)
    last = model.last_leave if records else model.now
    print("%-16s %6d events %4d records %8d cycles" % (name, len(events), len(records), last))
    return records, model


# =============================================================================
# Record fields, for the checks in the case scripts
# =============================================================================

def kind(record):
    return record.data >> 60


def summary_fields(record):
    data = record.data
    return {
        "decoded":    data & 31,
        "passed":     (data >> 5) & 31,
        "pruned":     (data >> 10) & 31,
        "abandoned":  (data >> 15) & 31,
        "applied":    (data >> 20) & 1,
        "incomplete": (data >> 21) & 1,
        "aborted":    (data >> 22) & 1,
        "overflow":   (data >> 51) & 1,
        "sequence":   (data >> 52) & 15,
    }


def map_fields(record):
    data = record.data
    return {
        "symbols":   data & ((1 << 28) - 1),
        "available": (data >> 28) & 1,
        "drs":       (data >> 29) & 1,
        "burst":     (data >> 30) & 1,
        "written":   (data >> 31) & 1,
        "cot":       (data >> 32) & 0x7FF,
        "subband":   (data >> 43) & 7,
        "slot_num":  (data >> 46) & 31,
        "overflow":  (data >> 51) & 1,
        "sequence":  (data >> 52) & 15,
    }


def require(condition, message):
    if not condition:
        raise SystemExit("case check failed: " + message)
