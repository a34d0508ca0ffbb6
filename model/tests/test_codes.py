import random
import unittest

from model import checks, gf256, line, rs, scrambler, xgtc


class GaloisFieldTest(unittest.TestCase):
    def test_alpha_has_order_255(self):
        seen = {gf256.alpha_power(i) for i in range(255)}
        self.assertEqual(len(seen), 255)
        self.assertEqual(gf256.alpha_power(255), 1)

    def test_inverse(self):
        for a in range(1, 256):
            self.assertEqual(gf256.mul(a, gf256.inverse(a)), 1)


class ReedSolomonTest(unittest.TestCase):
    def setUp(self):
        self.random = random.Random(248232)

    def codeword(self):
        data = bytes(self.random.randrange(256) for _ in range(rs.K))
        return data, rs.encode(data)

    def corrupt(self, word, count):
        damaged = bytearray(word)
        for position in self.random.sample(range(rs.N), count):
            damaged[position] ^= self.random.randrange(1, 256)
        return bytes(damaged)

    def test_generator_roots(self):
        self.assertEqual(len(rs.GENERATOR), 17)
        for i in range(16):
            self.assertEqual(gf256.poly_eval(rs.GENERATOR, gf256.alpha_power(i)), 0)

    def test_codeword_has_zero_syndromes(self):
        _, word = self.codeword()
        self.assertEqual(rs.syndromes(word), [0] * 16)

    def test_round_trip_up_to_eight_errors(self):
        for count in range(9):
            for _ in range(4):
                data, word = self.codeword()
                result = rs.decode(self.corrupt(word, count))
                self.assertFalse(result.uncorrectable, count)
                self.assertEqual(result.errors, count)
                self.assertEqual(result.data, data)

    def test_errors_in_parity_and_first_byte(self):
        data, word = self.codeword()
        damaged = bytearray(word)
        for position in (0, 1, 231, 232, 240, 247):
            damaged[position] ^= 0x5A
        result = rs.decode(bytes(damaged))
        self.assertEqual(result.errors, 6)
        self.assertEqual(result.data, data)

    def test_nine_errors_are_flagged(self):
        flagged = 0
        for _ in range(20):
            _, word = self.codeword()
            damaged = self.corrupt(word, 9)
            result = rs.decode(damaged)
            if result.uncorrectable:
                flagged += 1
                self.assertEqual(result.codeword, damaged)
        self.assertEqual(flagged, 20)


class ScramblerTest(unittest.TestCase):
    def test_word_step_matches_bit_step(self):
        state = scrambler.preset(0x2A5, 0x1234, 9876, 0xABC)
        bits, _ = scrambler.keystream_bits(state, 640)
        stream = scrambler.keystream(state, 80)
        unpacked = [(stream[i // 8] >> (7 - i % 8)) & 1 for i in range(640)]
        self.assertEqual(bits, unpacked)

    def test_first_key_bits_are_the_preset(self):
        state = scrambler.preset(0x3FF, 0, 0, 0)
        bits, _ = scrambler.keystream_bits(state, 10)
        self.assertEqual(bits, [1] * 10)

    def test_involution(self):
        state = scrambler.preset(17, 1025, 300, 0x5)
        data = bytes(random.Random(58).randrange(256) for _ in range(496))
        once = scrambler.scramble(data, state)
        self.assertNotEqual(once, data)
        self.assertEqual(scrambler.scramble(once, state), data)


class HeaderCheckTest(unittest.TestCase):
    # x^12 mod g = x^10+x^8+x^5+x^4+x^3+1 (0x539), and one data bit plus six remainder bits
    # need a parity bit of 1
    def test_hec_single_bit(self):
        self.assertEqual(checks.hec(1, 19), 0xA73)
        self.assertEqual(checks.hec(1, 51), 0xA73)

    def test_hec_zero(self):
        self.assertEqual(checks.hec(0, 19), 0)

    def test_hec_is_linear(self):
        a, b = 0x5A5A5, 0x12345
        self.assertEqual(checks.hec(a ^ b, 19), checks.hec(a, 19) ^ checks.hec(b, 19))

    def test_hec_detects_every_single_bit_error(self):
        word = int.from_bytes(xgtc.xgem_header(1518, 0, 0x123, 0x2AAAA, 1), "big")
        self.assertTrue(checks.hec_ok(word, 51))
        for bit in range(64):
            self.assertFalse(checks.hec_ok(word ^ (1 << bit), 51))

    # CRC of M is M * x^8 mod (x^8+x^2+x+1): 1 gives 0x07, x gives 0x0E
    def test_crc8_known_answers(self):
        self.assertEqual(checks.crc8(bytes([0, 0, 1])), 0x07)
        self.assertEqual(checks.crc8(bytes([0, 0, 2])), 0x0E)
        self.assertEqual(checks.crc8(bytes([0, 0, 0])), 0x00)
        self.assertEqual(checks.crc8(bytes([0, 0, 0x80])), 0x89)

    def test_bip32(self):
        self.assertEqual(checks.bip32(bytes([1, 2, 3, 4, 1, 2, 3, 5])), 1)


class LineTest(unittest.TestCase):
    def test_delimiter_found_at_every_offset(self):
        data = bytes(random.Random(7).randrange(256) for _ in range(248))
        for offset in range(32):
            words = line.encode(data, offset, preamble_words=2)
            position = line.find_delimiter(words)
            self.assertEqual(position, 64 + offset)
            self.assertEqual(line.burst_bits(words, position)[:248], data)
