# ============================================================================
# test_tables.py -- standard tables against their defining rules
# ============================================================================

from importlib.resources import as_file, files

import numpy as np
import py3gpp.helper
from py3gpp import codes

from model import ldpc_base_graphs, nr_tables, polar_tables
from model.lte_tables import QPP, SUBBLOCK_PERMUTATION, TURBO_K

# ----------------------------------------------------------------------------
# LTE
# ----------------------------------------------------------------------------

def test_turbo_block_sizes():
    expected = (list(range(40, 513, 8)) + list(range(528, 1025, 16))
                + list(range(1056, 2049, 32)) + list(range(2112, 6145, 64)))
    assert len(expected) == 188
    assert TURBO_K == expected


def test_qpp_is_permutation():
    for k, (f1, f2) in QPP.items():
        indices = [(f1 * i + f2 * i * i) % k for i in range(k)]
        assert sorted(indices) == list(range(k)), k


def test_turbo_subblock_permutation():
    assert sorted(SUBBLOCK_PERMUTATION) == list(range(32))
    assert SUBBLOCK_PERMUTATION == tuple(int(f"{i:05b}"[::-1], 2) for i in range(32))


# ----------------------------------------------------------------------------
# NR LDPC
# ----------------------------------------------------------------------------

def test_lifting_sets():
    sizes = nr_tables.LIFTING_SIZES
    assert len(sizes) == 51 and len(set(sizes)) == 51
    for ils, a in enumerate((2, 3, 5, 7, 9, 11, 13, 15)):
        expected = [a << j for j in range(8) if a << j <= 384]
        assert nr_tables.LIFTING_SETS[ils] == expected
        assert all(nr_tables.lifting(zc) == ils for zc in expected)


def load_py3gpp_graph(bg):
    with as_file(files(codes).joinpath(f"bg{bg}.csv")) as path:
        table = np.genfromtxt(path, delimiter=";")
    entries = []
    row = 0
    for line in table[2:]:
        if not np.isnan(line[0]):
            row = int(line[0])
        entries.append((row, int(line[1])) + tuple(int(v) for v in line[2:10]))
    return tuple(entries)


def test_base_graphs_match_py3gpp():
    assert len(ldpc_base_graphs.BG1) == 316
    assert len(ldpc_base_graphs.BG2) == 197
    assert ldpc_base_graphs.BG1 == load_py3gpp_graph(1)
    assert ldpc_base_graphs.BG2 == load_py3gpp_graph(2)


# ----------------------------------------------------------------------------
# NR polar
# ----------------------------------------------------------------------------

def test_reliability_sequence():
    assert sorted(polar_tables.RELIABILITY) == list(range(1024))
    assert list(polar_tables.RELIABILITY) == list(py3gpp.helper.frozen_pos_table)


def test_input_interleaver():
    assert sorted(polar_tables.INPUT_INTERLEAVER_MAX) == list(range(164))
    for k in range(1, 165):
        pattern = polar_tables.input_interleaver(k)
        assert sorted(pattern) == list(range(k))
        assert pattern == list(py3gpp.helper.polar_precode_interleave(k))


def test_polar_subblock_interleaver():
    assert sorted(polar_tables.SUBBLOCK_INTERLEAVER) == list(range(32))
    size = 32
    identity = np.arange(size)
    reference = py3gpp.nrRateMatchPolar(identity, 0, size)
    assert list(reference) == list(polar_tables.SUBBLOCK_INTERLEAVER)
