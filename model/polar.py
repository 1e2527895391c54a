# ============================================================================
# polar.py -- NR polar encoder for DCI
# ============================================================================

from model.crc import crc
from model.polar_tables import SUBBLOCK_INTERLEAVER, input_interleaver, reliability

N_MIN      = 5
N_MAX      = 9
CRC_LENGTH = 24
RNTI_BITS  = 16

# ----------------------------------------------------------------------------
# Code length and frozen set, TS 38.212 sections 5.3.1 and 5.3.1.2
# ----------------------------------------------------------------------------

def ceil_log2(value):
    return (value - 1).bit_length()


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


def code_exponent(k, e):
    n1 = ceil_log2(e)
    if 8 * e <= 9 * 2 ** (n1 - 1) and 16 * k < 9 * e:
        n1 -= 1
    n2 = ceil_log2(8 * k)
    return max(min(n1, n2, N_MAX), N_MIN)


def is_puncturing(k, e):
    return 16 * k <= 7 * e


def subblock_index(n, size):
    block = size // 32
    return SUBBLOCK_INTERLEAVER[n // block] * block + n % block


def frozen_set(k, e):
    n = code_exponent(k, e)
    size = 1 << n

    # Positions removed by puncturing or shortening
    excluded = set()
    if e < size:
        if is_puncturing(k, e):
            excluded.update(subblock_index(i, size) for i in range(size - e))
            if 4 * e >= 3 * size:
                limit = ceil_div(3 * size - 2 * e, 4)
            else:
                limit = ceil_div(9 * size - 4 * e, 16)
            excluded.update(range(limit))
        else:
            excluded.update(subblock_index(i, size) for i in range(e, size))

    # K most reliable of the rest carry information
    candidates = [index for index in reliability(size) if index not in excluded]
    information = set(candidates[len(candidates) - k:])
    frozen = [0 if index in information else 1 for index in range(size)]
    return n, frozen


# ----------------------------------------------------------------------------
# Encoder chain, TS 38.212 sections 7.3.2 to 7.3.4
# ----------------------------------------------------------------------------

def attach_crc(a, rnti):
    parity = crc([1] * CRC_LENGTH + list(a), "CRC24C")
    scramble = [(rnti >> (RNTI_BITS - 1 - i)) & 1 for i in range(RNTI_BITS)]
    tail = [p ^ x for p, x in zip(parity[CRC_LENGTH - RNTI_BITS:], scramble)]
    return list(a) + parity[:CRC_LENGTH - RNTI_BITS] + tail


def transform(u):
    d = list(u)
    size = len(d)
    half = 1
    while half < size:
        for start in range(0, size, 2 * half):
            for i in range(start, start + half):
                d[i] ^= d[i + half]
        half *= 2
    return d


def place(c, frozen):
    pattern = input_interleaver(len(c))
    interleaved = [c[index] for index in pattern]
    u = [0] * len(frozen)
    positions = [index for index, bit in enumerate(frozen) if not bit]
    assert len(positions) == len(c)
    for index, bit in zip(positions, interleaved):
        u[index] = bit
    return u


def subblock_interleave(d):
    size = len(d)
    return [d[subblock_index(i, size)] for i in range(size)]


def start_position(k, e, size):
    if e < size and is_puncturing(k, e):
        return size - e
    return 0


def select(y, k, e):
    size = len(y)
    start = start_position(k, e, size)
    return [y[(start + i) % size] for i in range(e)]


def encode_dci(a, rnti, e, frozen):
    c = attach_crc(a, rnti)
    d = transform(place(c, frozen))
    return select(subblock_interleave(d), len(c), e)
