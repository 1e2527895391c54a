# ============================================================================
# descriptor.py -- descriptor word packing and checks
# ============================================================================

LDPC  = 0
TURBO = 1
POLAR = 2

# ----------------------------------------------------------------------------
# Field layout: name, word, low bit, width
# ----------------------------------------------------------------------------

FIELDS = (
    ("first",     0,  0,  1),
    ("family",    0,  1,  2),
    ("tbs",       0,  3, 21),
    ("bg",        0, 24,  1),
    ("rv",        0, 25,  2),
    ("qm",        0, 27,  4),
    ("layers",    0, 31,  3),
    ("g",         0, 34, 24),
    ("reserved0", 0, 58,  6),
    ("first1",    1,  0,  1),
    ("lbrm",      1,  1,  1),
    ("soft",      1,  2, 24),
    ("rnti",      1, 26, 16),
    ("mask",      1, 42,  6),
    ("reserved1", 1, 48, 16),
)


def complete(fields):
    values = {name: 0 for name, _, _, _ in FIELDS}
    values["first"] = 1
    values.update(fields)
    return values


def pack(fields):
    values = complete(fields)
    words = [0, 0]
    for name, word, low, width in FIELDS:
        value = values[name]
        assert 0 <= value < (1 << width), name
        words[word] |= value << low
    return words[0], words[1]


def unpack(word0, word1):
    words = (word0, word1)
    return {name: (words[word] >> low) & ((1 << width) - 1)
            for name, word, low, width in FIELDS}


# ----------------------------------------------------------------------------
# Descriptor checks
# ----------------------------------------------------------------------------

NR_QM  = (2, 4, 6, 8, 10)
LTE_QM = (2, 4, 6, 8)


def malformed(fields):
    fields = complete(fields)
    family = fields["family"]
    if family == 3 or fields["reserved0"] or fields["reserved1"]:
        return True
    if fields["first"] != 1 or fields["first1"] != 0:
        return True
    if family == LDPC and fields["qm"] not in NR_QM:
        return True
    if family == TURBO and fields["qm"] not in LTE_QM:
        return True
    if family in (LDPC, TURBO) and not 1 <= fields["layers"] <= 4:
        return True
    return False
