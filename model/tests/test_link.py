"""CRC, flit and link word tests"""

import binascii
import random
import unittest

import model_path  # noqa: F401
from keila_model import flits, link, rs


def bytes_to_flit_bits(message):
    """Feed each byte most significant bit first, as a byte-wise CRC does"""
    value = 0
    n = 0
    for byte in message:
        for k in range(7, -1, -1):
            value |= ((byte >> k) & 1) << n
            n += 1
    return value, n


class CrcTest(unittest.TestCase):
    def test_zero_flit(self):
        self.assertEqual(flits.crc16(0), 0xC9DB)
        self.assertEqual(flits.NULL_FIELD, 0x3624)
        self.assertEqual(flits.crc_field(flits.NULL_FLIT), 0x3624)

    def test_check_string(self):
        value, bits = bytes_to_flit_bits(b"123456789")
        self.assertEqual(flits.crc16(value, bits), 0x29B1)

    def test_against_library(self):
        generator = random.Random(21)
        for _ in range(20):
            message = bytes(generator.randrange(256) for _ in range(62))
            value, bits = bytes_to_flit_bits(message)
            self.assertEqual(bits, 496)
            self.assertEqual(flits.crc16(value), binascii.crc_hqx(message, 0xFFFF))

    def test_sequence_number_on_the_link(self):
        flit = flits.with_crc(0x1234_5678)
        on_link = flits.apply_seq(flit, 0x5A)
        self.assertEqual(on_link ^ flit, 0x5A << 496)
        self.assertEqual(flits.check(on_link, 0x5A), (True, flit))
        self.assertFalse(flits.check(on_link, 0x5B)[0])

    def test_null_flit_never_passes_as_data(self):
        self.assertFalse(flits.crc_ok(flits.NULL_FLIT))
        for seq in range(256):
            self.assertFalse(flits.is_null(flits.apply_seq(flits.with_crc(0), seq)))


class LinkWordTest(unittest.TestCase):
    def test_field_positions(self):
        word = link.LinkWord(first_seq=0xA5, ack_kind=2, ack_seq=0x3C, null=True).pack()
        self.assertEqual(word, 0xA5 | 2 << 8 | 0x3C << 10 | 1 << 18)
        self.assertEqual(link.LinkWord(ack_kind=3, reply=True).pack(), 3 << 8 | 1 << 19)

    def test_round_trip(self):
        generator = random.Random(22)
        for _ in range(200):
            kind = generator.randrange(4)
            word = link.LinkWord(generator.randrange(256), kind, generator.randrange(256),
                                 bool(generator.randrange(2)),
                                 kind == 3 and bool(generator.randrange(2)))
            self.assertEqual(link.LinkWord.unpack(word.pack()), word)

    def test_reply_only_with_restart(self):
        with self.assertRaises(ValueError):
            link.LinkWord(ack_kind=1, reply=True).pack()

    def test_compare(self):
        self.assertEqual(link.compare(7, 7), "equal")
        self.assertEqual(link.compare(8, 7), "above")
        self.assertEqual(link.compare(134, 7), "above")
        self.assertEqual(link.compare(135, 7), "below")
        self.assertEqual(link.compare(255, 0), "below")
        self.assertEqual(link.compare(0, 255), "above")


class PayloadTest(unittest.TestCase):
    def test_bit_positions(self):
        word = link.LinkWord(first_seq=1)
        flit_list = [0] * 10
        flit_list[3] = 1 << 511
        payload = link.build_payload(word, flit_list)
        self.assertEqual(payload, 1 | 1 << (20 + 512 * 3 + 511))
        symbols = link.payload_to_symbols(payload)
        bit = 20 + 512 * 3 + 511
        self.assertEqual(symbols[bit // 10], 1 << (bit % 10))
        self.assertEqual(symbols[0], 1)

    def test_codeword_round_trip(self):
        generator = random.Random(23)
        word = link.LinkWord(first_seq=200, ack_kind=1, ack_seq=17)
        flit_list = [flits.apply_seq(flits.with_crc(generator.getrandbits(496)), 200 + f)
                     for f in range(10)]
        codeword = link.build_codeword(word, flit_list)
        self.assertEqual(len(codeword), rs.N)
        self.assertEqual(rs.syndromes(codeword), [0] * 30)
        self.assertEqual(link.split_codeword(codeword), (word, flit_list))


if __name__ == "__main__":
    unittest.main()
