#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_comb_model.py : self-tests of the reference model
# ----------------------------------------------------------------------------
import os
import random
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import comb_model as m  # noqa: E402


class HeaderCheck(unittest.TestCase):

    def test_published_check_value(self):
        # CRC-8 with polynomial 0x07 and initial value 0 gives 0xF4 on "123456789"
        bits = [(byte >> bit) & 1 for byte in b"123456789" for bit in range(7, -1, -1)]
        self.assertEqual(m.crc8_bits(bits, init=0), 0xF4)
        self.assertEqual(m.crc8_bytes(b"123456789", init=0), 0xF4)

    def test_bitwise_equals_bytewise(self):
        rng = random.Random(3)
        for _ in range(50):
            data = bytes(rng.getrandbits(8) for _ in range(32))
            bits = [(byte >> bit) & 1 for byte in data for bit in range(7, -1, -1)]
            self.assertEqual(m.crc8_bits(bits), m.crc8_bytes(data))

    def test_fixed_header(self):
        header = m.Header(seq=5, c_init=0x12345678, offset=0x1ABCD, slot=0x21, cb_index=0x03, length=14, carrier=6,
                          layers=2, qm_code=1, perm=0b0001, weight=0x80)
        h0, h1 = m.encode_header(header)
        self.assertEqual(h0, [0xB5E55678, 0xB5E51234, 0xB5E5ABCD, 0xB5E50001])
        self.assertEqual(h1[:3], [0x21030DC0, 0x50180000, 0])
        vector = m.header_vector(h0, h1).to_bytes(32, "big")
        self.assertEqual(h1[3], m.crc8_bytes(vector))
        self.assertEqual(h1[3], 0x49)

    def test_round_trip_and_faults(self):
        header = m.Header(seq=15, c_init=0x7FFFFFFF, offset=0x1FFFFF, slot=255, cb_index=255, length=256, carrier=7,
                          layers=4, qm_code=3, perm=0b00011011, weight=255)
        h0, h1 = m.encode_header(header)
        self.assertEqual(m.decode_header(h0, h1), (header, None))
        bad = list(h1)
        bad[3] ^= 1
        self.assertEqual(m.decode_header(h0, bad)[1], "check")
        bad = list(h0)
        bad[2] ^= 1 << 16
        self.assertEqual(m.decode_header(bad, h1)[1], "seq")
        bad = list(h0)
        bad[1] ^= 1 << 31
        self.assertEqual(m.decode_header(bad, h1)[1], "sync")
        bad = list(h1)
        bad[2] = 1
        self.assertEqual(m.decode_header(h0, bad)[1], "reserved")

    def test_perm_rule(self):
        for layers, perm, good in ((1, 0, True), (1, 0b0100, False), (2, 0b0001, True), (2, 0b0101, False),
                                   (3, 0b100100, True), (3, 0b11100100, False), (4, 0b00011011, True)):
            header = m.Header(seq=0, c_init=1, offset=0, slot=0, cb_index=0, length=1, carrier=0, layers=layers,
                              qm_code=0, perm=perm, weight=1)
            h0, h1 = m.encode_header(header)
            self.assertEqual(m.decode_header(h0, h1)[1] is None, good, (layers, bin(perm)))


class GoldSequence(unittest.TestCase):

    def test_first_bits_for_zero(self):
        # c(0) .. c(31) for c_init = 0, from the recurrences written out in full
        bits = m.gold_literal(0, 32)
        self.assertEqual(m.gold_stepped(0, 0, 32), bits)
        self.assertEqual(m.gold(0, 0, 32), bits)
        self.assertEqual(int("".join(map(str, bits)), 2), 0x021A127A)

    def test_stepped_equals_literal(self):
        for c_init in (1, 0x5A5A5A5A & m.mask(31), 0x7FFFFFFF):
            self.assertEqual(m.gold_stepped(c_init, 0, 200), m.gold_literal(c_init, 200))

    def test_jump_equals_stepping(self):
        rng = random.Random(7)
        for offset in (0, 1, 31, 1600, 4095, rng.getrandbits(16), rng.getrandbits(21)):
            c_init = rng.getrandbits(31)
            self.assertEqual(m.gold(c_init, offset, 64), m.gold_stepped(c_init, offset, 64), hex(offset))

    def test_largest_offset(self):
        self.assertEqual(m.gold(0x2468ACE, 0x1FFFFF, 48), m.gold_stepped(0x2468ACE, 0x1FFFFF, 48))


class Arithmetic(unittest.TestCase):

    def test_weight_corners(self):
        self.assertEqual(m.weigh(-128, 255, 1), 8160)
        self.assertEqual(m.weigh(-128, 255, 0), -8160)
        self.assertEqual(m.weigh(127, 255, 0), 8096)
        self.assertEqual(m.weigh(127, 255, 1), -8096)
        self.assertEqual(m.weigh(1, 1, 0), 0)
        self.assertEqual(m.weigh(2, 1, 0), 1)
        self.assertEqual(m.weigh(-2, 1, 0), 0)
        self.assertEqual(m.weigh(-3, 1, 0), -1)
        self.assertEqual(m.weigh(-128, 0, 1), 0)

    def test_weight_range(self):
        values = {m.weigh(llr, weight, bit) for llr in range(-128, 128) for weight in (0, 1, 254, 255) for bit in (0, 1)}
        self.assertEqual(max(values), 8160)
        self.assertEqual(min(values), -8160)

    def test_four_contributions_fit(self):
        self.assertLess(4 * 8160, 1 << 15)

    def test_scale(self):
        self.assertEqual(m.scale(8160, 1, 7), 64)
        self.assertEqual(m.scale(8096, 1, 7), 63)
        self.assertEqual(m.scale(-8160, 1, 7), -64)
        self.assertEqual(m.scale(1, 255, 0), 127)
        self.assertEqual(m.scale(-1, 255, 0), -127)
        self.assertEqual(m.scale(-32640, 255, 15), -127)
        self.assertEqual(m.scale(3, 1, 1), 2)
        self.assertEqual(m.scale(-3, 1, 1), -1)
        self.assertEqual(m.scale(100, 0, 4), 0)
        self.assertEqual(m.scale(-32768, 255, 15), -127)
        self.assertEqual(m.scale(12000, 255, 15), 93)

    def test_reorder(self):
        values = list(range(16))
        self.assertEqual(m.reorder(values, 2, 4, 0b0001), [4, 5, 6, 7, 0, 1, 2, 3, 12, 13, 14, 15, 8, 9, 10, 11])
        self.assertEqual(m.reorder(values, 1, 2, 0), values)
        # one element of 12 values, then four trailing values in link order
        self.assertEqual(m.reorder(values, 3, 4, 0b000110), [8, 9, 10, 11, 4, 5, 6, 7, 0, 1, 2, 3, 12, 13, 14, 15])
        # an element longer than the data passes unchanged
        self.assertEqual(m.reorder(values, 4, 8, 0b00011011), values)

    def test_codeword_index_matches_reorder(self):
        for layers, qm, perm in ((2, 4, 0b0001), (3, 6, 0b010010), (4, 2, 0b10110001)):
            values = list(range(48))
            ordered = m.reorder(values, layers, qm, perm)
            for index in range(48):
                self.assertEqual(ordered[m._codeword_index(index, layers, qm, perm, layers * qm, 48)], index)

    def test_combine_wraps_and_prefix(self):
        self.assertEqual(m.combine([[32767] * 16, [1] * 16], 1)[0], -32768)
        sums = m.combine([[1] * 32, [2] * 32], 2, prefixes=[2, 1])
        self.assertEqual(sums[0], 3)
        self.assertEqual(sums[16], 1)

    def test_deadline_and_keys(self):
        self.assertEqual(m.deadline(255, 200), 136)
        self.assertTrue(m.passed(136, 136))
        self.assertFalse(m.passed(16320, 136))
        self.assertTrue(m.key_not_newer(0x0500, 0x0500))
        self.assertTrue(m.key_not_newer(0x04FF, 0x0500))
        self.assertFalse(m.key_not_newer(0x0000, 0xFF05))


class Registers(unittest.TestCase):

    def test_map(self):
        regs = m.RegisterFile()
        self.assertEqual(regs.read(0x000), 0x434F4D42)
        regs.write(0x004, 0xFFFFFFFF)
        self.assertEqual(regs.read(0x004), 0xF)
        regs.write(0x044, 0x12345678, strobe=0b0101)
        self.assertEqual(regs.read(0x044), 0x00340078)
        regs.write(0x044, 0xFFFFFFFF, strobe=0b1000)
        self.assertEqual(regs.read(0x044), 0x8F340078)
        self.assertEqual(regs.read(0x100), 0)
        regs.counters["drop_dup"] = 70000
        self.assertEqual(regs.read(0x0AC), 0xFFFF)
        regs.write(0x0AC, 0x1234)
        self.assertEqual(regs.read(0x0AC), 0)
        regs.clear_with_event(0x0BC)
        self.assertEqual(regs.read(0x0BC), 1)
        regs.reset_cfg()
        self.assertEqual(regs.read(0x044), 0)


class Golden(unittest.TestCase):

    def test_generator(self):
        with tempfile.TemporaryDirectory() as folder:
            codeblocks, words = m.write_golden(folder)
            self.assertEqual(codeblocks, 9)
            self.assertEqual(words, 3 + 5 + 1 + 4)
            lines = open(os.path.join(folder, "golden_link.hex")).read().split("\n")
            self.assertTrue(lines[0].startswith("// generated by model/comb_model.py"))

    def test_negated_corner_in_vectors(self):
        cases, carriers = m.golden_cases()
        first = cases[0]
        values = m.contribution(first.header, first.llrs)
        self.assertIn(8160, values)
        self.assertNotIn(-8160, values)
        outputs = m.expected_outputs(cases, carriers)
        data = outputs[first.header.tag][0][0]
        self.assertIn(64, [(data >> (8 * value)) & 0xFF for value in range(16)])

    def test_committed_vectors_are_current(self):
        folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
        if not os.path.exists(os.path.join(folder, "golden_link.hex")):
            self.fail("tests/cases holds no golden vectors; run " + m.GENERATOR)
        with tempfile.TemporaryDirectory() as fresh:
            m.write_golden(fresh)
            for name in ("golden_link.hex", "golden_dec.hex", "golden_config.hex"):
                with open(os.path.join(folder, name)) as old, open(os.path.join(fresh, name)) as new:
                    self.assertEqual(old.read(), new.read(), name)


if __name__ == "__main__":
    unittest.main()
