# ============================================================================
# ratematch.py -- NR LDPC and LTE turbo rate matching
# ============================================================================

from math import ceil

from model.lte_tables import SUBBLOCK_PERMUTATION

NULL = None

# ----------------------------------------------------------------------------
# Code-block sizes E_r, TS 38.212 section 5.4.2.1, TS 36.212 section 5.1.4.1.2
# ----------------------------------------------------------------------------

def e_sizes(g, c, layers, qm):
    symbols = g // (layers * qm)
    small = layers * qm * (symbols // c)
    large = layers * qm * ceil(symbols / c)
    return [small if r <= c - (symbols % c) - 1 else large for r in range(c)]


# ----------------------------------------------------------------------------
# NR LDPC, TS 38.212 sections 5.4.2.1 and 5.4.2.2
# ----------------------------------------------------------------------------

R_LBRM_NUMERATOR   = 2
R_LBRM_DENOMINATOR = 3

K0_FACTORS = {
    1: (0, 17, 33, 56),
    2: (0, 13, 25, 43),
}

CODED_COLUMNS = {1: 66, 2: 50}


def nr_ncb(bg, zc, c, tbs_lbrm=None):
    n = CODED_COLUMNS[bg] * zc
    if tbs_lbrm is None:
        return n
    n_ref = (tbs_lbrm * R_LBRM_DENOMINATOR) // (c * R_LBRM_NUMERATOR)
    return min(n, n_ref)


def nr_k0(bg, zc, ncb, rv):
    n = CODED_COLUMNS[bg] * zc
    return (K0_FACTORS[bg][rv] * ncb // n) * zc


def nr_circular_buffer(d, zc, kprime, k):
    buffer = list(d)
    for index in range(kprime - 2 * zc, k - 2 * zc):
        buffer[index] = NULL
    return buffer


def select_bits(buffer, ncb, k0, e):
    valid = sum(1 for bit in buffer[:ncb] if bit is not NULL)
    assert valid > 0
    output = []
    j = 0
    while len(output) < e:
        bit = buffer[(k0 + j) % ncb]
        if bit is not NULL:
            output.append(bit)
        j += 1
    return output


def bit_interleave(e_bits, qm):
    rows = len(e_bits) // qm
    return [e_bits[i * rows + j] for j in range(rows) for i in range(qm)]


def nr_ratematch(d, bg, zc, kprime, e, rv, qm, ncb):
    k = (22 if bg == 1 else 10) * zc
    buffer = nr_circular_buffer(d, zc, kprime, k)
    k0 = nr_k0(bg, zc, ncb, rv)
    return bit_interleave(select_bits(buffer, ncb, k0, e), qm)


# ----------------------------------------------------------------------------
# LTE turbo, TS 36.212 section 5.1.4.1
# ----------------------------------------------------------------------------

COLUMNS = 32


def subblock_rows(d_length):
    return ceil(d_length / COLUMNS)


def subblock_interleave(stream, parity=False):
    rows = subblock_rows(len(stream))
    size = rows * COLUMNS
    dummy = size - len(stream)
    y = [NULL] * dummy + list(stream)
    if not parity:
        return [y[row * COLUMNS + SUBBLOCK_PERMUTATION[column]]
                for column in range(COLUMNS) for row in range(rows)]
    return [y[(SUBBLOCK_PERMUTATION[k // rows] + COLUMNS * (k % rows) + 1) % size]
            for k in range(size)]


def lte_circular_buffer(d0, d1, d2, filler):
    d0 = [NULL] * filler + list(d0[filler:])
    d1 = [NULL] * filler + list(d1[filler:])
    v0 = subblock_interleave(d0)
    v1 = subblock_interleave(d1)
    v2 = subblock_interleave(d2, parity=True)
    w = list(v0)
    for bit1, bit2 in zip(v1, v2):
        w += [bit1, bit2]
    return w


def lte_kw(k):
    return 3 * COLUMNS * subblock_rows(k + 4)


def lte_ncb(k, c, n_ir):
    return min(n_ir // c, lte_kw(k))


def lte_k0(k, ncb, rv):
    rows = subblock_rows(k + 4)
    return rows * (2 * ceil(ncb / (8 * rows)) * rv + 2)


def lte_ratematch(d0, d1, d2, filler, e, rv, ncb):
    k = len(d0) - 4
    buffer = lte_circular_buffer(d0, d1, d2, filler)
    return select_bits(buffer, ncb, lte_k0(k, ncb, rv), e)
