"""GF(2^10) and RS(544,514) tests"""

import random
import sys
import unittest

import model_path  # noqa: F401
from keila_model import gf, rs


def add_errors(codeword, count, generator, positions=None):
    received = list(codeword)
    if positions is None:
        positions = generator.sample(range(rs.N), count)
    for position in positions:
        received[position] ^= generator.randrange(1, 1024)
    return received, sorted(positions)


class FieldTest(unittest.TestCase):
    def test_tables_match_shift_and_add(self):
        generator = random.Random(11)
        for _ in range(3000):
            a = generator.randrange(1024)
            b = generator.randrange(1024)
            self.assertEqual(gf.mul(a, b), gf.mul_slow(a, b))

    def test_alpha_is_primitive(self):
        seen = {gf.alpha(k) for k in range(gf.ORDER)}
        self.assertEqual(len(seen), 1023)
        self.assertEqual(gf.alpha(10), gf.alpha(3) ^ 1)

    def test_inverse(self):
        for a in range(1, 1024):
            self.assertEqual(gf.mul(a, gf.inv(a)), 1)


class GeneratorTest(unittest.TestCase):
    def test_roots(self):
        self.assertEqual(len(rs.GENERATOR), 31)
        self.assertEqual(rs.GENERATOR[30], 1)
        for j in range(30):
            self.assertEqual(gf.poly_eval(rs.GENERATOR, gf.alpha(j)), 0)
        self.assertNotEqual(gf.poly_eval(rs.GENERATOR, gf.alpha(30)), 0)


class EncodeTest(unittest.TestCase):
    def test_systematic_and_zero_syndromes(self):
        generator = random.Random(12)
        for _ in range(5):
            payload = [generator.randrange(1024) for _ in range(rs.K)]
            codeword = rs.encode(payload)
            self.assertEqual(codeword[:rs.K], payload)
            self.assertEqual(rs.syndromes(codeword), [0] * 30)

            # Evaluate c(x) directly, c(0) as the coefficient of x^543
            low_first = list(reversed(codeword))
            for j in (0, 1, 17, 29):
                self.assertEqual(gf.poly_eval(low_first, gf.alpha(j)), 0)

    def test_single_symbol_payload(self):
        payload = [0] * rs.K
        payload[rs.K - 1] = 1
        codeword = rs.encode(payload)

        # c(513) = 1 is x^30, so the parity is x^30 mod g(x) = g(x) - x^30
        expected = [rs.GENERATOR[k] for k in range(29, -1, -1)]
        self.assertEqual(codeword[rs.K:], expected)


class DecodeTest(unittest.TestCase):
    def setUp(self):
        self.generator = random.Random(13)
        payload = [self.generator.randrange(1024) for _ in range(rs.K)]
        self.codeword = rs.encode(payload)

    def test_up_to_fifteen_errors(self):
        for count in range(16):
            for _ in range(6):
                received, positions = add_errors(self.codeword, count, self.generator)
                result = rs.decode(received)
                self.assertFalse(result.fail, "count %d" % count)
                self.assertEqual(result.degree, count)
                self.assertEqual(result.positions, positions)
                self.assertEqual(result.corrected, self.codeword)

    def test_fifteen_errors_in_parity_and_edges(self):
        positions = [0, 1, 513, 514, 543] + list(range(530, 540))
        received, _ = add_errors(self.codeword, 15, self.generator, positions)
        result = rs.decode(received)
        self.assertFalse(result.fail)
        self.assertEqual(result.corrected, self.codeword)

    def test_every_single_position(self):
        for position in range(rs.N):
            received, _ = add_errors(self.codeword, 1, self.generator, [position])
            result = rs.decode(received)
            self.assertEqual(result.positions, [position])
            self.assertEqual(result.corrected, self.codeword)

    def test_key_equation_outputs(self):
        received, _ = add_errors(self.codeword, 9, self.generator)
        result = rs.decode(received)
        self.assertEqual(len(result.lam), 16)
        self.assertEqual(result.lam[0], 1)
        self.assertTrue(all(c == 0 for c in result.omega[result.degree:]))

        # A scaled Lambda and Omega give the same error values
        scale = 0x155
        lam = [gf.mul(scale, c) for c in result.lam]
        omega = [gf.mul(scale, c) for c in result.omega]
        for position, value in zip(result.positions, result.values):
            self.assertEqual(rs.forney(lam, omega, position), value)

    def test_degree_above_fifteen(self):
        # Add prod (x - alpha^j), j = 0 to 28: only S(29) is nonzero, so L = 30
        pattern = [1]
        for j in range(29):
            pattern = gf.poly_mul(pattern, [gf.alpha(j), 1])
        received = list(self.codeword)
        for k, coefficient in enumerate(pattern):
            received[rs.N - 1 - k] ^= coefficient
        result = rs.decode(received)
        self.assertEqual(result.syndromes[:29], [0] * 29)
        self.assertEqual(result.degree, 30)
        self.assertTrue(result.fail)
        self.assertEqual(result.positions, [])
        self.assertEqual(result.corrected, received)

    def test_more_than_fifteen_errors(self):
        trials = 300
        miscorrected = 0
        for count in (16, 17, 20, 40):
            for _ in range(trials if count == 16 else 40):
                received, _ = add_errors(self.codeword, count, self.generator)
                result = rs.decode(received)
                if result.degree > rs.T:
                    self.assertTrue(result.fail)
                    self.assertEqual(result.positions, [])
                    self.assertEqual(result.corrected, received)
                if result.fail:
                    continue

                # A miscorrection must still land on a codeword
                self.assertEqual(rs.syndromes(result.corrected), [0] * 30)
                self.assertNotEqual(result.corrected, self.codeword)
                if count == 16:
                    miscorrected += 1
        sys.stderr.write("\n  16 errors: %d of %d miscorrected\n" % (miscorrected, trials))
        self.assertLess(miscorrected, trials // 100 + 1)


if __name__ == "__main__":
    unittest.main()
