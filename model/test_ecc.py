#!/usr/bin/env python3
import itertools
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ecc  # noqa: E402

WORDS = [0, (1 << 64) - 1, 0x0123_4567_89AB_CDEF, 0xA5A5_5A5A_F0F0_0F0F]
BITS = ecc.DATA_BITS + ecc.CHECK_BITS

# POISON RULE
# Position p is data bit p below 64 and check bit p - 64 above.
POISON = 0xFF
POISON_MISCORRECTED = 16
POISON_POSITIONS = [0, 5, 20, 21, 36, 46, 52, 55] + list(range(56, 64))


def flip(data, check, positions):
    for position in positions:
        if position < ecc.DATA_BITS:
            data ^= 1 << position
        else:
            check ^= 1 << (position - ecc.DATA_BITS)
    return data, check


def code_faults(code):
    """Every way in which `code` fails to correct a single error or detect a double one."""
    faults = []
    for word in WORDS:
        check = code.encode(word)
        if code.decode(word, check) != (word, check, ecc.OK):
            faults.append(f"clean word {word:#x} not accepted")
        for position in range(BITS):
            data, bad = flip(word, check, [position])
            if code.decode(data, bad) != (word, check, ecc.CORRECTED):
                faults.append(f"single error at bit {position} of {word:#x} not corrected")
        for pair in itertools.combinations(range(BITS), 2):
            data, bad = flip(word, check, pair)
            if code.decode(data, bad)[2] != ecc.UNCORRECTABLE:
                faults.append(f"double error at bits {pair} of {word:#x} not detected")
    return faults


def poison_outcomes(pattern, code=ecc.CODE):
    """Decoder status of a word poisoned with `pattern` after one further flip, by position."""
    outcomes = {}
    for position in range(BITS):
        seen = set()
        for word in WORDS:
            check = code.encode(word) ^ pattern
            data, bad = flip(word, check, [position])
            result_data, result_check, status = code.decode(data, bad)
            if status == ecc.UNCORRECTABLE and (result_data, result_check) != (data, bad):
                status = "altered"
            seen.add(status)
        outcomes[position] = seen.pop() if len(seen) == 1 else "mixed"
    return outcomes


def miscorrected(pattern, code=ecc.CODE):
    return [position for position, status in poison_outcomes(pattern, code).items() if status == ecc.CORRECTED]


class CodeTest(unittest.TestCase):
    def test_columns_are_distinct_and_odd(self):
        columns = ecc.CODE.columns
        self.assertEqual(len(columns), ecc.DATA_BITS)
        self.assertEqual(len(set(columns)), ecc.DATA_BITS)
        for column in columns:
            self.assertEqual(bin(column).count("1") % 2, 1)
            self.assertNotEqual(bin(column).count("1"), 1)

    def test_rows_are_balanced(self):
        weights = {bin(mask).count("1") for mask in ecc.CODE.masks}
        self.assertEqual(weights, {26})

    def test_every_single_corrected_and_double_detected(self):
        self.assertEqual(code_faults(ecc.CODE), [])

    def test_corrupted_column_is_caught(self):
        # Column 5 takes the syndrome of column 6, so two data bits alias.
        columns = list(ecc.CODE.columns)
        columns[5] = columns[6]
        self.assertNotEqual(code_faults(ecc.SecDed(columns)), [])

    def test_even_column_is_caught(self):
        columns = list(ecc.CODE.columns)
        columns[0] = 0b0000_0011
        self.assertNotEqual(code_faults(ecc.SecDed(columns)), [])

    def test_poison_is_uncorrectable(self):
        for word in WORDS:
            check = ecc.encode(word) ^ ecc.POISON
            self.assertEqual(ecc.decode(word, check)[2], ecc.UNCORRECTABLE)

    def test_poison_is_all_ones(self):
        self.assertEqual(ecc.POISON, POISON)

    def test_poison_with_one_more_error(self):
        outcomes = poison_outcomes(ecc.POISON)
        positions = [position for position, status in outcomes.items() if status == ecc.CORRECTED]
        self.assertEqual(len(positions), POISON_MISCORRECTED)
        self.assertEqual(positions, POISON_POSITIONS)
        for position, status in outcomes.items():
            if position not in positions:
                self.assertEqual(status, ecc.UNCORRECTABLE, f"position {position}")

    def test_poison_count_matches_generator(self):
        reported = getattr(ecc, "POISON_MISCORRECTED", None)
        self.assertIsNotNone(reported, "model/ecc.py reports no miscorrected positions for POISON")
        self.assertEqual(len(reported), len(miscorrected(ecc.POISON)))
        self.assertEqual(list(reported), miscorrected(ecc.POISON))

    def test_poison_is_best_even_syndrome(self):
        patterns = [pattern for pattern in range(1, 1 << ecc.CHECK_BITS) if bin(pattern).count("1") % 2 == 0]
        self.assertEqual(len(patterns), 127)
        counts = {pattern: len(miscorrected(pattern)) for pattern in patterns}
        fewest = min(counts.values())
        best = min(pattern for pattern in patterns if counts[pattern] == fewest)
        self.assertEqual((best, fewest), (POISON, POISON_MISCORRECTED))

    def test_two_bit_poison_is_caught(self):
        # The earlier pattern must fail the rule that the tests above apply.
        self.assertEqual(len(miscorrected(0x03)), 52)
        self.assertNotEqual(len(miscorrected(0x03)), POISON_MISCORRECTED)

    def test_wide_bus(self):
        generator = random.Random(7)
        for words in (2, 4):
            for _ in range(50):
                data = generator.getrandbits(64 * words)
                poison = generator.getrandbits(words)
                check = ecc.encode_wide(data, words, poison)
                clean = [word for word in range(words) if not poison >> word & 1]
                if not clean:
                    continue
                word = generator.choice(clean)
                bit = generator.randrange(64)
                damaged = data ^ (1 << (64 * word + bit))
                result, corrected, uncorrectable = ecc.decode_wide(damaged, check, words)
                self.assertEqual(uncorrectable, poison)
                self.assertEqual(corrected, 1 << word)
                mask = sum(((1 << 64) - 1) << (64 * index) for index in clean)
                self.assertEqual(result & mask, data & mask)


if __name__ == "__main__":
    unittest.main()
