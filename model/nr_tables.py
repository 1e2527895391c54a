# ============================================================================
# nr_tables.py -- NR LDPC lifting sizes
# ============================================================================

# Lifting sizes Zc of each set index iLS, TS 38.212 Table 5.3.2-1

LIFTING_SETS = {
    0: [2, 4, 8, 16, 32, 64, 128, 256],
    1: [3, 6, 12, 24, 48, 96, 192, 384],
    2: [5, 10, 20, 40, 80, 160, 320],
    3: [7, 14, 28, 56, 112, 224],
    4: [9, 18, 36, 72, 144, 288],
    5: [11, 22, 44, 88, 176, 352],
    6: [13, 26, 52, 104, 208],
    7: [15, 30, 60, 120, 240],
}

LIFTING_SIZES = sorted(zc for sizes in LIFTING_SETS.values() for zc in sizes)


def lifting(zc):
    for ils, sizes in LIFTING_SETS.items():
        if zc in sizes:
            return ils
    raise ValueError(f"{zc} is not an LDPC lifting size")
