"""SBAS messages and their K=7 rate 1/2 convolutional code."""

import numpy as np

MESSAGE_BITS = 250
MESSAGE_WORDS = 8
MESSAGE_SYMBOLS = 500
TAIL_BITS = 6
GENERATOR_A = 0o171
GENERATOR_B = 0o133


def parity(value):
    return bin(value).count("1") & 1


def encode(bits, previous=None):
    """Encoded symbols (0 or 1) of a 250-bit message.

    The register starts with bits 244 to 249 of the previous message, or with
    zeros when there is none.
    """
    bits = [int(bit) & 1 for bit in bits]
    assert len(bits) == MESSAGE_BITS
    history = [0] * TAIL_BITS if previous is None else [int(bit) & 1 for bit in previous[-TAIL_BITS:]]
    stream = history + bits
    symbols = np.zeros(MESSAGE_SYMBOLS, dtype=np.int64)
    for index in range(MESSAGE_BITS):
        register = 0
        for age in range(7):
            register |= stream[index + TAIL_BITS - age] << (6 - age)
        symbols[2 * index] = parity(register & GENERATOR_A)
        symbols[2 * index + 1] = parity(register & GENERATOR_B)
    return symbols


def words_from_bits(bits):
    """Eight 32-bit words, bit j in word j >> 5 at bit j & 31."""
    words = [0] * MESSAGE_WORDS
    for position, bit in enumerate(bits):
        if bit:
            words[position >> 5] |= 1 << (position & 31)
    return words


def bits_from_words(words):
    return [(words[position >> 5] >> (position & 31)) & 1 for position in range(MESSAGE_BITS)]

