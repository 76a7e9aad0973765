# =============================================================================
# test_block.py : timeline model rules on small event lists
# =============================================================================

import random
import unittest

import context  # noqa: F401
from siaya_model import block, construction, polar, ratematch
from siaya_model.block import Event

CONFIG = 0x80
SOFT   = 0x00


def packet(table, words):
    events = [Event(block.OP_BEAT, tuser=CONFIG, data=table)]
    for i, word in enumerate(words):
        events.append(Event(block.OP_BEAT, tuser=CONFIG, data=word, tlast=int(i == len(words) - 1)))
    return events


def control(num_subbands=2, num_cce=4, candidates=2, threshold=0):
    word0 = 0x1234 | num_subbands << 32 | 1 << 35 | num_cce << 37 | candidates << 51
    return [word0, threshold, 0, 0, 0, 0, 0, 0, 0]


def setup(num_subbands=2, candidates=2, threshold=0):
    # AL1 candidates on CCEs 0 to 3, N = 64 with K = 40; the mask freezes the first 24
    words = [block.candidate_word(c % 4, 0, 1, 0, 40) for c in range(candidates)]
    mask = [(1 << 24) - 1] + [0] * 7 + [0] * 24
    events = [Event(block.OP_RESET, data=16)]
    events += packet(0, control(num_subbands, 4, candidates, threshold))
    events += packet(1, words)
    events += packet(2, mask)
    events += packet(3, [0xFFFFFFFFFFFFFFFF] * 128)
    events.append(Event(block.OP_SLOT, delay=100, slot=3))
    return events


def occasion(delay=200):
    beats = [Event(block.OP_BEAT, tuser=SOFT, data=0x0842108421084210) for _ in range(36)]
    beats[0].delay = delay
    beats[-1].tlast = 1
    return beats


def summaries(records):
    return [r.data for r in records if r.data >> 60 == block.RECORD_SUMMARY]


class TimelineTest(unittest.TestCase):

    def test_report_contents(self):
        events = setup() + occasion() + [Event(block.OP_END)]
        records, model = block.expected_records(events)
        kinds = [r.data >> 60 for r in records]
        self.assertEqual(kinds, [2, 2, 1, 1, 3])
        self.assertEqual(records[2].ordinal, 4)
        self.assertEqual([r.last for r in records], [0, 1, 0, 0, 1])
        summary = summaries(records)[0]
        self.assertEqual(summary & 31, 2)
        self.assertEqual((summary >> 52) & 15, 0)

    def test_pruning_by_threshold(self):
        events = setup(threshold=1) + occasion() + [Event(block.OP_END)]
        records, model = block.run(events)
        summary = summaries(records)[0]
        self.assertEqual(summary & 31, 0)
        self.assertEqual((summary >> 10) & 31, 2)

    def test_decoder_deadline(self):
        # The second occasion ends 20,000 cycles after the first: base = 28,000,
        # so 46,000 - 28,000 leaves room for seven decodes
        events = setup(candidates=16) + occasion() + occasion(delay=20000 - 36) + [Event(block.OP_END)]
        records, model = block.run(events)
        second = summaries(records)[1]
        self.assertEqual(second & 31, 7)
        self.assertEqual((second >> 15) & 31, 9)
        self.assertEqual((second >> 21) & 1, 1)

    def test_fifo_drop_and_overflow_flag(self):
        events = setup(num_subbands=5) + [Event(block.OP_READY, delay=100, data=2)]
        for _ in range(3):
            events += occasion(delay=25000)
        events.append(Event(block.OP_READY, delay=60000, data=0))
        events += occasion(delay=100)
        events.append(Event(block.OP_END))
        records, model = block.run(events)
        sequences = [(s >> 52) & 15 for s in summaries(records)]
        self.assertEqual(sequences, [0, 1, 3])
        flagged = [i for i, r in enumerate(records) if (r.data >> 51) & 1]
        self.assertEqual(flagged, [len(records) - 6])

    def test_reset_discards_pending_report(self):
        events = setup() + occasion() + [Event(block.OP_RESET, delay=1000, data=16), Event(block.OP_END)]
        records, model = block.run(events)
        self.assertEqual([r.data >> 60 for r in records], [2, 2])

    def test_abort_flag(self):
        events = setup() + occasion()[:10] + packet(0, control()) + occasion() + [Event(block.OP_END)]
        records, model = block.run(events)
        self.assertEqual([(s >> 22) & 1 for s in summaries(records)], [1])

    def test_short_reset_is_refused(self):
        with self.assertRaises(block.ModelError):
            block.run([Event(block.OP_RESET, data=15)])

    def test_stream_held_after_tlast(self):
        # A beat offered at once transfers, later ones wait for edge 64
        second = occasion(delay=0)
        second[1].delay = 5
        events = setup() + occasion() + second + [Event(block.OP_END)]
        records, model = block.run(events)
        ends = [occasion.end_time for time, occasion in model.log["update"]]
        self.assertEqual(ends[1] - ends[0], block.TLAST_SPACING + 34)

    def test_one_beat_occasion_after_tlast_is_refused(self):
        lone = Event(block.OP_BEAT, tuser=SOFT, data=0, tlast=1)
        events = setup() + occasion() + [lone, Event(block.OP_END)]
        with self.assertRaises(block.ModelError):
            block.run(events)


class WestSliceTest(unittest.TestCase):

    def test_packet_of_one_word_transfers_at_once(self):
        # Both beats wait in the slice for the map update, so a slot strobe timed
        # from their handshakes ends the occasion's slot before its report
        events = setup() + occasion() + packet(0, [control(num_subbands=1)[0]])
        events[-2].delay = 1000
        events += [Event(block.OP_SLOT, delay=3000, slot=4), Event(block.OP_END)]
        records, model = block.expected_records(events)
        self.assertEqual([r.data >> 60 for r in records], [2, 2, 2, 2, 1, 1, 3])
        self.assertEqual([(r.data >> 46) & 31 for r in records[4:6]], [4, 4])

    def test_third_beat_waits_for_the_take(self):
        events = setup() + occasion() + packet(0, control()[:2])
        events[-3].delay = 1000
        model = block.Block()
        times = [model.step(event) for event in events]
        tlast = times[-4]
        self.assertEqual(times[-3:], [tlast + 1001, tlast + 1002, tlast + block.UPDATE_CYCLE + 2])

    def test_symbol_stall_holds_the_beats_behind(self):
        # The first DMRS beat of an occasion transfers, and the beats behind it wait at
        # the port until the third edge after its stall ends
        dmrs = [Event(block.OP_BEAT, tuser=0x40 | 3, data=0) for _ in range(4)]
        model = block.Block(block.Timing(symbol_stall=100))
        times = [model.step(event) for event in setup() + dmrs]
        start = times[-4]
        self.assertEqual(times[-3:], [start + 103, start + 104, start + 105])

    def test_later_symbol_holds_the_beats_behind(self):
        # A later symbol's first beat is seen on the port, so it stalls the beats behind
        # it as the first symbol does
        dmrs = [Event(block.OP_BEAT, tuser=0x40 | s << 2 | 3, data=0) for s in (0, 0, 0, 1, 1, 1, 1)]
        model = block.Block(block.Timing(symbol_stall=100))
        times = [model.step(event) for event in setup() + dmrs]
        start = times[-4]
        self.assertEqual(times[-3:], [start + 103, start + 104, start + 105])

    def test_tlast_waits_at_the_port_during_a_stall(self):
        # A DMRS beat and a tlast beat: the tlast handshake waits for the seeding, so
        # it is still cycle 0 of the occasion
        beats = [Event(block.OP_BEAT, tuser=0x40 | 3, data=0, delay=100),
                 Event(block.OP_BEAT, tuser=SOFT, data=0, tlast=1)]
        events = setup(threshold=1) + beats + [Event(block.OP_END)]
        model = block.Block(block.Timing(symbol_stall=100))
        times = [model.step(event) for event in events]
        ends = [occasion.end_time for time, occasion in model.log["update"]]
        self.assertEqual(times[-2], times[-3] + 103)
        self.assertEqual(ends, [times[-2]])

    def test_short_later_symbol_keeps_cycle_0(self):
        # A later symbol of one beat right before the tlast
        dmrs = [Event(block.OP_BEAT, tuser=0x40 | s << 2 | 3, data=0) for s in (0, 0, 0, 1)]
        events = setup(threshold=1) + dmrs + [Event(block.OP_BEAT, tuser=SOFT, data=0, tlast=1)]
        model = block.Block(block.Timing(symbol_stall=100))
        times = [model.step(event) for event in events + [Event(block.OP_END)]]
        ends = [occasion.end_time for time, occasion in model.log["update"]]
        self.assertEqual(times[-2], times[-3] + 103)
        self.assertEqual(ends, [times[-2]])

    def test_reserved_beat_before_a_symbol(self):
        # A reserved beat taken right before the next symbol's first beat does not hide
        # it, even with the same symbol field
        beats = [Event(block.OP_BEAT, tuser=0x40 | s << 2 | 3, data=0) for s in (0, 0, 0)]
        beats += [Event(block.OP_BEAT, tuser=0xC0 | 1 << 2, data=0),
                  Event(block.OP_BEAT, tuser=0x40 | 1 << 2 | 3, data=0),
                  Event(block.OP_BEAT, tuser=SOFT, data=0, tlast=1)]
        events = setup(threshold=1) + beats + [Event(block.OP_END)]
        model = block.Block(block.Timing(symbol_stall=100))
        times = [model.step(event) for event in events]
        ends = [occasion.end_time for time, occasion in model.log["update"]]
        self.assertEqual(times[-2], times[-3] + 103)
        self.assertEqual(ends, [times[-2]])

    def test_reserved_beat_keeps_the_symbol(self):
        # The same reserved beat one edge earlier leaves the symbol of the last DMRS beat
        # in place, so the later symbol still holds the tlast beat at the port
        beats = [Event(block.OP_BEAT, tuser=0x40 | s << 2 | 3, data=0) for s in (0, 0, 0)]
        beats += [Event(block.OP_BEAT, tuser=0xC0 | 1 << 2, data=0),
                  Event(block.OP_BEAT, tuser=0x40 | 1 << 2 | 3, data=0, delay=1),
                  Event(block.OP_BEAT, tuser=SOFT, data=0, tlast=1)]
        events = setup(threshold=1) + beats + [Event(block.OP_END)]
        model = block.Block(block.Timing(symbol_stall=100))
        times = [model.step(event) for event in events]
        ends = [occasion.end_time for time, occasion in model.log["update"]]
        self.assertEqual(times[-2], times[-3] + 103)
        self.assertEqual(ends, [times[-2]])

    def test_third_occasion_waits_for_a_buffer(self):
        # Both buffers are held, so the beats of the third occasion wait at the port
        # until the third edge after the first report frees one
        short = occasion(delay=100)[-2:]
        short[0].delay = 100
        events = setup(threshold=1) + occasion() + occasion(delay=100) + short + [Event(block.OP_END)]
        model = block.Block()
        times = [model.step(event) for event in events]
        ends = [occasion.end_time for time, occasion in model.log["update"]]
        self.assertEqual(ends[2], ends[0] + block.REPORT_CYCLE - block.REPORT_DEPTH + 4)
        self.assertEqual(times[-3:-1], [ends[2] - 1, ends[2]])


class InformationBitsTest(unittest.TestCase):

    def decode_counts(self, n, positions, k):
        """Decoded and passed counts of one candidate whose mask holds the given
        number of information positions and whose soft bits carry a clean
        codeword of that many bits, announced with k."""
        # E is at least N, so rate recovery repeats whatever k says
        al_log2 = 0 if n == 6 else 2
        frozen = [1] * ((1 << n) - positions) + [0] * positions
        draw = random.Random(positions)
        bits = [draw.randint(0, 1) for _ in range(positions - 24)]
        coded = ratematch.match(polar.encode(bits, frozen, n, 0x1234), n, positions, 108 << al_log2)
        soft = [-8 if bit else 8 for bit in coded] + [8] * (432 - len(coded))

        events = [Event(block.OP_RESET, data=16)]
        events += packet(0, control(num_cce=4, candidates=1))
        events += packet(1, [block.candidate_word(0, al_log2, n - 5, 0, k)])
        events += packet(2, construction.mask_words(frozen))
        events.append(Event(block.OP_SLOT, delay=100, slot=3))
        for start in range(0, 432, 12):
            data = sum((value & 0x1F) << (5 * j) for j, value in enumerate(soft[start:start + 12]))
            events.append(Event(block.OP_BEAT, delay=200 if start == 0 else 0, tuser=SOFT, data=data,
                                tlast=int(start == 420)))
        events.append(Event(block.OP_END))
        records, model = block.run(events)
        summary = summaries(records)[0]
        return summary & 31, (summary >> 5) & 31

    def test_k_and_mask_in_rule_pass(self):
        for n, positions in ((6, 36), (6, 41), (8, 152)):
            with self.subTest(positions=positions):
                self.assertEqual(self.decode_counts(n, positions, positions), (1, 1))

    def test_mask_count_other_than_k_fails(self):
        for n, positions, k in ((6, 41, 40), (6, 36, 40), (8, 152, 151)):
            with self.subTest(positions=positions, k=k):
                self.assertEqual(self.decode_counts(n, positions, k), (1, 0))

    def test_k_out_of_range_fails(self):
        for n, positions in ((6, 30), (6, 35), (8, 153), (8, 160)):
            with self.subTest(positions=positions):
                self.assertEqual(self.decode_counts(n, positions, positions), (1, 0))


class HazardTest(unittest.TestCase):

    def test_slot_strobe_at_map_update(self):
        events = setup() + occasion()
        events.append(Event(block.OP_SLOT, delay=block.UPDATE_CYCLE - 10, slot=4))
        events.append(Event(block.OP_END))
        with self.assertRaises(block.Hazard):
            block.run(events)

    def test_drs_at_report_read(self):
        events = setup() + occasion()
        events.append(Event(block.OP_DRS, delay=block.REPORT_CYCLE - 30, data=8))
        events.append(Event(block.OP_END))
        with self.assertRaises(block.Hazard):
            block.run(events)

    def test_drs_clear_of_report_read(self):
        events = setup() + occasion()
        events.append(Event(block.OP_DRS, delay=block.REPORT_CYCLE - 200, data=9))
        events.append(Event(block.OP_END))
        records, model = block.expected_records(events)
        self.assertEqual((records[3].data >> 29) & 1, 1)

    def test_stall_dependence_is_found(self):
        # The second occasion's DMRS stall moves its tlast across a deadline step
        dmrs = [Event(block.OP_BEAT, tuser=0x40 | 3, data=0) for _ in range(6)]
        second = dmrs + occasion(delay=0)
        second[0].delay = 21300 - 42 - 1000
        events = setup(candidates=16) + occasion() + second + [Event(block.OP_END)]
        with self.assertRaises(block.Hazard):
            block.expected_records(events)


class ReportWindowTest(unittest.TestCase):

    # report read, 47,995 cycles after the tlast
    READ = 47995

    def records_after(self, *events):
        """Records of one occasion followed by the given events, each event's
        delay counted from the occasion's tlast."""
        run = setup() + occasion()
        previous = 0
        for offset, event in events:
            event.delay = offset - previous - 1
            previous = offset
            run.append(event)
        run.append(Event(block.OP_END))
        records, model = block.expected_records(run)
        read, report, cot = model.log["read"][0]
        self.assertEqual(read, report.end_time + self.READ)
        return records[2:]

    def test_drs_after_the_read_gives_a_slot_report(self):
        records = self.records_after((self.READ + 301, Event(block.OP_DRS, data=9)),
                                     (60000, Event(block.OP_SLOT, slot=4)))
        self.assertEqual([r.data >> 60 for r in records], [1, 1, 3, 2, 2])
        self.assertEqual([(r.data >> 29) & 1 for r in records[3:]], [0, 1])
        self.assertEqual(records[-1].last, 1)

    def test_drs_without_effect_gives_none(self):
        for data in (1, 10):
            with self.subTest(data=data):
                records = self.records_after((self.READ + 301, Event(block.OP_DRS, data=data)),
                                             (60000, Event(block.OP_SLOT, slot=4)))
                self.assertEqual([r.data >> 60 for r in records], [1, 1, 3])

    def test_drs_just_outside_the_window(self):
        records = self.records_after((self.READ - 65, Event(block.OP_DRS, data=9)))
        self.assertEqual((records[1].data >> 29) & 1, 1)
        for offset in (self.READ - 64, self.READ + 64):
            with self.subTest(offset=offset):
                with self.assertRaises(block.Hazard):
                    self.records_after((offset, Event(block.OP_DRS, data=9)))

    def test_slot_strobe_just_outside_the_window(self):
        records = self.records_after((self.READ - 65, Event(block.OP_SLOT, slot=4)))
        self.assertEqual([r.data >> 60 for r in records], [2, 2, 1, 1, 3])
        self.assertEqual([(r.data >> 46) & 31 for r in records[:3]], [3, 3, 4])
        with self.assertRaises(block.Hazard):
            self.records_after((self.READ - 64, Event(block.OP_SLOT, slot=4)))

    def test_slot_strobe_after_the_read(self):
        # The report keeps the latched slot, and that slot then has no slot report
        records = self.records_after((self.READ, Event(block.OP_SLOT, slot=4)))
        self.assertEqual([r.data >> 60 for r in records], [1, 1, 3])
        self.assertEqual((records[0].data >> 46) & 31, 3)


if __name__ == "__main__":
    unittest.main()
