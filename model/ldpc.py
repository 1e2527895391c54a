# ============================================================================
# ldpc.py -- NR LDPC encoder for both base graphs
# ============================================================================

from model.ldpc_base_graphs import BG1, BG2
from model.nr_tables import lifting

# ----------------------------------------------------------------------------
# Base graph geometry
# ----------------------------------------------------------------------------

INFORMATION_COLUMNS = {1: 22, 2: 10}
ROWS                = {1: 46, 2: 42}


# Base graphs are numbered 1 and 2 here. The job record field bg holds the
# number minus one, so callers that start from a job must add one.
def info_columns(bg):
    if bg not in INFORMATION_COLUMNS:
        raise ValueError(f"base graph {bg} is not 1 or 2")
    return INFORMATION_COLUMNS[bg]


def base_graph(bg):
    info_columns(bg)
    return BG1 if bg == 1 else BG2


def shift_table(bg, zc):
    ils = lifting(zc)
    rows = {}
    for entry in base_graph(bg):
        row, column = entry[0], entry[1]
        rows.setdefault(row, []).append((column, entry[2 + ils] % zc))
    return rows


# ----------------------------------------------------------------------------
# Column arithmetic on Zc-bit integers
# ----------------------------------------------------------------------------

def rotate(column, shift, zc):
    # Result bit t is input bit (t + shift) mod Zc, the product with P^shift
    if shift == 0:
        return column
    mask = (1 << zc) - 1
    return ((column >> shift) | (column << (zc - shift))) & mask


def to_columns(bits, zc):
    columns = []
    for start in range(0, len(bits), zc):
        value = 0
        for t, bit in enumerate(bits[start:start + zc]):
            value |= bit << t
        columns.append(value)
    return columns


def from_columns(columns, zc):
    return [(column >> t) & 1 for column in columns for t in range(zc)]


# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------

def encode_columns(info, bg, zc):
    kg = info_columns(bg)
    rows = shift_table(bg, zc)
    columns = list(info) + [None] * (ROWS[bg])

    # Row sums over the information columns
    def partial(row):
        total = 0
        for column, shift in rows[row]:
            if columns[column] is not None:
                total ^= rotate(columns[column], shift, zc)
        return total

    # First core parity column: the other core columns cancel over rows 0..3
    shifts = {}
    for row in range(4):
        for column, shift in rows[row]:
            if column == kg:
                shifts[shift] = shifts.get(shift, 0) ^ 1
    remaining = [shift for shift, odd in shifts.items() if odd]
    assert len(remaining) == 1
    total = 0
    for row in range(4):
        total ^= partial(row)
    columns[kg] = rotate(total, (zc - remaining[0]) % zc, zc)

    # Remaining core parity, one unknown per row
    solved = {kg}
    while len(solved) < 4:
        for row in range(4):
            unknown = [(column, shift) for column, shift in rows[row]
                       if kg <= column < kg + 4 and column not in solved]
            if len(unknown) == 1:
                column, shift = unknown[0]
                columns[column] = rotate(partial(row), (zc - shift) % zc, zc)
                solved.add(column)

    # Extension parity
    for row in range(4, ROWS[bg]):
        columns[kg + row] = partial(row)
    return columns


def encode_full(c, bg, zc):
    assert len(c) == info_columns(bg) * zc
    return from_columns(encode_columns(to_columns(c, zc), bg, zc), zc)


def encode(c, bg, zc):
    return encode_full(c, bg, zc)[2 * zc:]


def syndrome(codeword, bg, zc):
    columns = to_columns(codeword, zc)
    rows = shift_table(bg, zc)
    result = []
    for row in range(ROWS[bg]):
        total = 0
        for column, shift in rows[row]:
            total ^= rotate(columns[column], shift, zc)
        result.append(total)
    return result
