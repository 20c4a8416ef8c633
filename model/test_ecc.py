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
