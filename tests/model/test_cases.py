# ============================================================================
# test_cases.py -- bench vectors in tests/cases
# ============================================================================

import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

import pytest

from model import encoder, polar, ratematch, segmentation
from model.descriptor import LDPC, POLAR, TURBO, pack, unpack
from model.encoder import DCI_MAX_E, MAX_E, align_descriptors, check

REPO = Path(__file__).resolve().parents[2]
CASES = REPO / "tests" / "cases"
NAMES = ("smoke", "ldpc_bg1", "ldpc_bg2", "nr_qm", "turbo", "polar",
         "family_change", "family_change_multi", "errors", "workload")
FILES = {"desc.hex": 16, "pld.hex": 17, "out.hex": 17, "regs.hex": 13,
         "count.hex": 8, "blocks.hex": 21, "tbs.hex": 13}


def read(name, file, root=CASES):
    lines = (root / name / file).read_text().splitlines()
    assert all(len(line) == FILES[file] for line in lines), file
    return [int(line, 16) for line in lines]


def test_regeneration_matches():
    run = subprocess.run([sys.executable, "-m", "model.gen_cases", "--check"],
                         cwd=REPO, capture_output=True, text=True)
    assert run.returncode == 0, run.stdout + run.stderr


def test_folder_size():
    total = sum(path.stat().st_size for path in CASES.rglob("*") if path.is_file())
    assert total < 15 * 2 ** 20


@pytest.mark.parametrize("name", NAMES)
def test_case_consistency(name):
    assert sorted(path.name for path in (CASES / name).iterdir()) == sorted(FILES)
    words, payload, output, regs = (read(name, file) for file in
                                    ("desc.hex", "pld.hex", "out.hex", "regs.hex"))
    counts = read(name, "count.hex")
    assert counts == [len(words), len(payload), len(output), counts[3], counts[4]]
    assert len(regs) == max(counts[3], 1)

    # TB table against the tlast flags of the output
    tbs = read(name, "tbs.hex")
    position = 0
    for line in tbs:
        first, beats = (line >> 24) & 0xFFFFFF, line & 0xFFFFFF
        assert first == position and beats > 0
        flags = [beat >> 64 for beat in output[first:first + beats]]
        assert flags == [0] * (beats - 1) + [1]
        position += beats
    assert position == len(output)

    # Code blocks tile each TB with no gap, and the last beat is zero-padded
    blocks = read(name, "blocks.hex")
    for index, line in enumerate(tbs):
        family, first, beats = line >> 48, (line >> 24) & 0xFFFFFF, line & 0xFFFFFF
        own = [block for block in blocks if block >> 68 == index]
        assert own and all((block >> 64) & 0xF == family for block in own)
        offset = 0
        for block in own:
            assert (block >> 40) & 0xFFFFFF == offset
            offset += (block >> 16) & 0xFFFFFF
        assert (offset + 63) // 64 == beats
        assert (output[first + beats - 1] & ((1 << 64) - 1)) >> (offset - 64 * (beats - 1)) == 0

        # Ncb, which is N for a DCI and one value for all code blocks of an LDPC TB
        ncb = [block & 0xFFFF for block in own]
        assert all(value > 0 for value in ncb)
        if family == POLAR:
            assert ncb[0] in (64, 128, 256, 512)
        if family == LDPC:
            assert len(set(ncb)) == 1


@pytest.mark.parametrize("name", ("smoke", "polar", "family_change", "family_change_multi", "errors", "workload"))
def test_masks_follow_frozen_sets(name):
    staging = 0
    rows = {}
    for line in read(name, "regs.hex"):
        address, data = line >> 32, line & 0xFFFFFFFF
        if 0x40 <= address <= 0x7C:
            word = (address - 0x40) // 4
            staging = staging & ~(0xFFFFFFFF << (32 * word)) | (data << (32 * word))
        elif address == 0x80:
            row = data & 0x3F
            rows[row] = staging & ((1 << 256) - 1)
            if data >> 8 & 1:
                rows[row + 1] = staging >> 256

    pairs, _ = align_descriptors(read(name, "desc.hex"))
    checked = 0
    for word0, word1 in pairs:
        fields = unpack(word0, word1)
        if fields["family"] != POLAR or check(fields):
            continue
        k = fields["tbs"] + polar.CRC_LENGTH
        n, frozen = polar.frozen_set(k, fields["g"])
        mask = rows[fields["mask"]]
        if n == polar.N_MAX:
            mask |= rows[fields["mask"] + 1] << 256
        assert [(mask >> i) & 1 for i in range(1 << n)] == frozen
        checked += 1
    assert checked > 0


def family_change_role(fields):
    family, a, g = fields["family"], fields["tbs"], fields["g"]
    per_symbol = fields["qm"] * fields["layers"]
    if family == POLAR:
        if a + polar.CRC_LENGTH + 1 == g and a == 12:
            return "shortest"
        if g == DCI_MAX_E and polar.code_exponent(a + polar.CRC_LENGTH, g) == polar.N_MAX:
            return "largest"
        return None
    if g == per_symbol and a == (24 if family == LDPC else 16):
        return "shortest"
    if family == LDPC:
        shape = segmentation.nr_parameters(a, fields["bg"] + 1)
        size = (shape["c"], shape["k"], shape["zc"]) == (1, 8448, 384)
    else:
        shape = segmentation.lte_parameters(a)
        size = (shape["c"], shape["sizes"]) == (1, [6144])
    if size and g + per_symbol > MAX_E:
        return "largest"
    return None


def case_pairs(name, root):
    pairs, _ = align_descriptors(read(name, "desc.hex", root))
    fields = [unpack(word0, word1) for word0, word1 in pairs]
    assert len(fields) % 2 == 0 and not any(check(tb) for tb in fields)
    return list(zip(fields[0::2], fields[1::2]))


def blocks_of(fields):
    return encoder.code_block_count(fields) if fields["family"] != POLAR else 1


def check_family_change(root):
    pairs = case_pairs("family_change", root)

    # Shortest TB of one family, then the largest code block of another
    seen = set()
    for first, second in pairs:
        assert first["family"] != second["family"] and blocks_of(second) == 1
        if family_change_role(first) == "shortest" and family_change_role(second) == "largest":
            rv = second["rv"] if second["family"] != POLAR else 0
            seen.add((first["family"], second["family"], rv))
    families = (LDPC, TURBO, POLAR)
    expected = {(before, after, rv) for before in families for after in families if before != after
                for rv in (range(4) if after != POLAR else (0,))}
    assert expected <= seen, sorted(expected - seen)

    # Turbo K = 6144 with the largest E after LDPC and after a DCI, each
    # N_IR at its rv exactly once
    measured = Counter((first["family"], second["rv"], second["soft"]) for first, second in pairs
                       if family_change_role(second) == "largest" and second["family"] == TURBO)
    single = [(rv, soft) for rv in range(4) for soft in (1 << 20, 18400, 12000)]
    single += [(2, 18527), (2, 17403), (2, 18528)]
    expected = Counter((before, rv, soft) for before in (LDPC, POLAR) for rv, soft in single)
    assert measured == expected, (sorted((measured - expected).elements()), sorted((expected - measured).elements()))

    # Turbo K just below 6144 with the largest E, after LDPC and after a DCI
    below = Counter()
    for first, second in pairs:
        if second["family"] == TURBO and second["g"] + second["qm"] * second["layers"] > MAX_E:
            shape = segmentation.lte_parameters(second["tbs"])
            if shape["c"] == 1 and shape["sizes"][0] < 6144:
                below[(first["family"], shape["sizes"][0], second["rv"], second["soft"])] += 1
    expected = Counter((before, k, rv, 1 << 20) for before in (LDPC, POLAR)
                       for k in (5696, 5824, 6016, 6080) for rv in range(4))
    expected += Counter((before, 6016, 2, 16794) for before in (LDPC, POLAR))
    assert below == expected, (sorted((below - expected).elements()), sorted((expected - below).elements()))

    # Turbo K = 6144 with the smallest E after and before another family
    fields = [tb for pair in pairs for tb in pair]
    short_turbo = [index for index, tb in enumerate(fields) if tb["family"] == TURBO
                   and tb["tbs"] == 6120 and tb["g"] == tb["qm"] * tb["layers"]]
    assert any(index % 2 == 1 for index in short_turbo)
    assert any(index % 2 == 0 for index in short_turbo)


def check_family_change_multi(root):
    pairs = case_pairs("family_change_multi", root)

    # Second blocks of K = 6144 turbo code blocks and of BG1 code blocks
    # with E = 12,800, after each other family at every rv, the turbo ones
    # with Ncb = Kw and Ncb limited by N_IR. Two pairs of one family follow.
    measured = Counter()
    for first, second in pairs:
        blocks = blocks_of(second)
        assert family_change_role(first) == "shortest" and blocks > 1
        assert second["g"] == blocks * 12800
        if second["family"] == TURBO:
            assert set(segmentation.lte_parameters(second["tbs"])["sizes"]) == {6144}
        else:
            shape = segmentation.nr_parameters(second["tbs"], second["bg"] + 1)
            assert (shape["k"], shape["zc"]) == (8448, 384)
        measured[(first["family"], second["family"], blocks, second["rv"], second["soft"])] += 1

    kw = ratematch.lte_kw(6144)
    assert [ratematch.lte_ncb(6144, 8, soft) for soft in (8 * kw, 139224, 114192)] == [kw, 17403, 14274]
    assert [ratematch.lte_ncb(6144, 4, soft) for soft in (4 * kw, 69612)] == [kw, 17403]
    expected = Counter((before, TURBO, blocks, rv, soft) for before in (LDPC, POLAR) for rv in range(4)
                       for blocks, buffers in ((8, (8 * kw, 139224, 114192)), (4, (4 * kw, 69612)))
                       for soft in buffers)
    expected += Counter((before, LDPC, 8, rv, 0) for before in (TURBO, POLAR) for rv in range(4))
    expected += Counter([(LDPC, LDPC, 8, 0, 0), (TURBO, TURBO, 8, 0, 8 * kw)])
    assert measured == expected, (sorted((measured - expected).elements()), sorted((expected - measured).elements()))


FAMILY_CHECKS = {"family_change": check_family_change, "family_change_multi": check_family_change_multi}


@pytest.mark.parametrize("name", sorted(FAMILY_CHECKS))
def test_family_change_pairs(name):
    FAMILY_CHECKS[name](CASES)


# Each pair check must fail on a copy of its case with one turbo N_IR raised
# by eight, which moves Ncb by one
ALTERED_N_IR = [("family_change", 17403), ("family_change", 16794), ("family_change_multi", 139224)]


@pytest.mark.parametrize("name, soft", ALTERED_N_IR)
def test_family_change_pairs_catch_one_n_ir(name, soft, tmp_path):
    shutil.copytree(CASES / name, tmp_path / name)
    path = tmp_path / name / "desc.hex"
    words = [int(line, 16) for line in path.read_text().splitlines()]
    pairs, _ = align_descriptors(words)
    fields = [unpack(word0, word1) for word0, word1 in pairs]
    index = next(index for index, tb in enumerate(fields)
                 if tb["family"] == TURBO and tb["soft"] == soft)
    fields[index]["soft"] += 8
    words[2 * index:2 * index + 2] = pack(fields[index])
    path.write_text("".join(f"{word:016x}\n" for word in words))
    with pytest.raises(AssertionError, match=str(soft + 8)):
        FAMILY_CHECKS[name](tmp_path)
