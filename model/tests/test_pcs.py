"""PCS bus packing tests"""

import random
import unittest

import model_path  # noqa: F401
from keila_model import pcs, rs


class PackingTest(unittest.TestCase):
    def setUp(self):
        generator = random.Random(31)
        self.codewords = [[generator.randrange(1024) for _ in range(rs.N)] for _ in range(3)]

    def test_every_start_offset(self):
        for offset in range(5):
            beats = pcs.pack_codewords(self.codewords, offset)
            starts = [(n, beat.offset) for n, beat in enumerate(beats) if beat.start]
            expected = [((offset + rs.N * k) // 5, (offset + rs.N * k) % 5) for k in range(3)]
            self.assertEqual(starts, expected)

            # Symbol order inside the beats
            first = beats[0].symbols()
            self.assertEqual(first[offset:], self.codewords[0][:5 - offset])

            framer = pcs.Framer()
            for beat in beats:
                framer.beat(beat)
            self.assertEqual(framer.events, [("codeword", c) for c in self.codewords])

    def test_beat_ends_one_codeword_and_starts_the_next(self):
        beats = pcs.pack_codewords(self.codewords, 2)
        shared = beats[(2 + rs.N) // 5]
        self.assertTrue(shared.start)
        self.assertEqual(shared.offset, 1)
        self.assertEqual(shared.symbols()[0], self.codewords[0][-1])
        self.assertEqual(shared.symbols()[1], self.codewords[1][0])

    def test_early_start_drops_the_open_codeword(self):
        beats = pcs.pack_codewords(self.codewords[:1], 0)
        framer = pcs.Framer()
        for beat in beats[:50]:
            framer.beat(beat)
        for beat in pcs.pack_codewords(self.codewords[1:2], 3):
            framer.beat(beat)
        self.assertEqual(framer.events, [("dropped", None), ("codeword", self.codewords[1])])

    def test_beats_before_a_start_are_discarded(self):
        beats = pcs.pack_codewords(self.codewords[:2], 0)
        framer = pcs.Framer()
        for beat in beats[5:]:
            framer.beat(beat)
        self.assertEqual(framer.events, [("codeword", self.codewords[1])])


class BusTest(unittest.TestCase):
    def test_tag_fields(self):
        self.assertEqual(pcs.slot_tag(True, 2, True, 4), 0b100_1_10_1)
        self.assertEqual(pcs.slot_tag(False, 3, True, 4), 0)

    def test_bus_round_trip(self):
        beat_a = pcs.Beat(0x3_FFFF_FFFF_FFFF, True, 3)
        beat_b = pcs.Beat(0x1234, False, 0)
        slots = [None, (1, beat_a), None, (3, beat_b)]
        valid, data, tag = pcs.bus_word(slots)
        self.assertEqual(valid, 1)
        self.assertEqual(data, beat_a.data << 50 | beat_b.data << 150)
        self.assertEqual(tag >> 7 & 0x7F, 0b011_1_01_1)
        self.assertEqual(pcs.split_bus(valid, data, tag),
                         [None, (5, beat_a), None, (15, beat_b)])
        self.assertEqual(pcs.split_bus(0, data, tag), [None] * 4)


if __name__ == "__main__":
    unittest.main()
