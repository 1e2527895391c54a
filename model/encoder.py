# ============================================================================
# encoder.py -- transport-block encoder and stream model
# ============================================================================

from math import ceil

from model import ldpc, polar, ratematch, segmentation, turbo
from model.descriptor import LDPC, POLAR, TURBO, complete, malformed, unpack

# ----------------------------------------------------------------------------
# Job record, enc_job_t field order (first field is the most significant)
# ----------------------------------------------------------------------------

JOB_FIELDS = (
    ("family",    2),
    ("slot",      3),
    ("first_cb",  1),
    ("last_cb",   1),
    ("bg",        1),
    ("ils",       3),
    ("zc",        9),
    ("kb",        5),
    ("k",        14),
    ("kprime",   14),
    ("filler",    6),
    ("a",         8),
    ("e",        16),
    ("ncb",      15),
    ("k0",       15),
    ("qm",        4),
    ("rnti",     16),
    ("mask",      6),
    ("log2n",     4),
)

CB_SLOTS     = 8
CB_ROW_BITS  = 384
BEAT_BITS    = 64
MAX_E        = 65535
LDPC_MIN_A   = 24
LDPC_MAX_A   = 1277992
TURBO_MIN_A  = 16
TURBO_MAX_A  = 391656
DCI_MIN_A    = 12
DCI_MAX_A    = 140
DCI_MAX_E    = 8192
MASK_ROWS    = 64


def pack_job(job):
    value = 0
    for name, width in JOB_FIELDS:
        assert 0 <= job[name] < (1 << width), name
        value = (value << width) | job[name]
    return value


def new_job(family):
    job = {name: 0 for name, _ in JOB_FIELDS}
    job["family"] = family
    return job


def bits_to_int(bits):
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return value


# ----------------------------------------------------------------------------
# Descriptor checks
# ----------------------------------------------------------------------------

def base_graph(fields):
    return 2 if fields["bg"] else 1


def code_block_count(fields):
    a_length = fields["tbs"]
    if fields["family"] == LDPC:
        shape = segmentation.nr_parameters(a_length, base_graph(fields))
        return shape["c"]
    return segmentation.lte_parameters(a_length)["c"]


def check(fields):
    fields = complete(fields)
    if malformed(fields):
        return "malformed"
    family = fields["family"]
    a_length = fields["tbs"]

    if family == POLAR:
        k = a_length + polar.CRC_LENGTH
        if not DCI_MIN_A <= a_length <= DCI_MAX_A:
            return "unsupported"
        if not k < fields["g"] <= DCI_MAX_E:
            return "unsupported"
        n = polar.code_exponent(k, fields["g"])
        rows = 2 if n == polar.N_MAX else 1
        if fields["mask"] + rows > MASK_ROWS:
            return "unsupported"
        return None

    low, high = (LDPC_MIN_A, LDPC_MAX_A) if family == LDPC else (TURBO_MIN_A, TURBO_MAX_A)
    if not low <= a_length <= high:
        return "unsupported"
    per_symbol = fields["layers"] * fields["qm"]
    c = code_block_count(fields)
    if fields["g"] % per_symbol or fields["g"] < c * per_symbol:
        return "unsupported"
    if max(ratematch.e_sizes(fields["g"], c, fields["layers"], fields["qm"])) > MAX_E:
        return "unsupported"
    return None


# ----------------------------------------------------------------------------
# Code blocks of one transport block
# ----------------------------------------------------------------------------

def ldpc_blocks(fields, a):
    bg = base_graph(fields)
    shape, blocks = segmentation.nr_segment(a, bg)
    sizes = ratematch.e_sizes(fields["g"], shape["c"], fields["layers"], fields["qm"])
    tbs_lbrm = fields["soft"] if fields["lbrm"] else None
    ncb = ratematch.nr_ncb(bg, shape["zc"], shape["c"], tbs_lbrm)
    zc = shape["zc"]
    result = []
    for r, c in enumerate(blocks):
        job = new_job(LDPC)
        job.update(bg=bg - 1, ils=shape["ils"], zc=zc, kb=shape["kb"], k=shape["k"],
                   kprime=shape["kprime"], e=sizes[r], ncb=ncb,
                   k0=ratematch.nr_k0(bg, zc, ncb, fields["rv"]), qm=fields["qm"])
        rows = [bits_to_int(c[j * zc:(j + 1) * zc]) for j in range(shape["kb"])]
        d = ldpc.encode(c, bg, zc)
        output = ratematch.nr_ratematch(d, bg, zc, shape["kprime"], sizes[r],
                                        fields["rv"], fields["qm"], ncb)
        result.append((job, rows, c, output))
    return result


def turbo_blocks(fields, a):
    shape, blocks = segmentation.lte_segment(a)
    sizes = ratematch.e_sizes(fields["g"], shape["c"], fields["layers"], fields["qm"])
    result = []
    for r, c in enumerate(blocks):
        k = len(c)
        filler = shape["filler"] if r == 0 else 0
        ncb = ratematch.lte_ncb(k, shape["c"], fields["soft"])
        job = new_job(TURBO)
        job.update(k=k, filler=filler, e=sizes[r], ncb=ncb,
                   k0=ratematch.lte_k0(k, ncb, fields["rv"]), qm=1)
        rows = [bits_to_int(c[j:j + CB_ROW_BITS]) for j in range(0, k, CB_ROW_BITS)]
        d0, d1, d2 = turbo.encode(c)
        output = ratematch.lte_ratematch(d0, d1, d2, filler, sizes[r], fields["rv"], ncb)
        result.append((job, rows, c, output))
    return result


def polar_blocks(fields, a, frozen=None):
    k = len(a) + polar.CRC_LENGTH
    e = fields["g"]
    n, standard = polar.frozen_set(k, e)
    frozen = standard if frozen is None else frozen
    job = new_job(POLAR)
    job.update(k=k, a=len(a), e=e, ncb=1 << n,
               k0=polar.start_position(k, e, 1 << n), qm=1,
               rnti=fields["rnti"], mask=fields["mask"], log2n=n)
    output = polar.encode_dci(a, fields["rnti"], e, frozen)
    return [(job, [bits_to_int(a)], list(a), output)]


def build(fields, a, first_slot=0, frozen=None):
    fields = complete(fields)
    family = fields["family"]
    if family == LDPC:
        blocks = ldpc_blocks(fields, a)
    elif family == TURBO:
        blocks = turbo_blocks(fields, a)
    else:
        blocks = polar_blocks(fields, a, frozen)

    offset = 0
    for r, (job, _, _, output) in enumerate(blocks):
        job["slot"] = (first_slot + r) % CB_SLOTS
        job["first_cb"] = int(r == 0)
        job["last_cb"] = int(r == len(blocks) - 1)
        job["offset"] = offset
        offset += len(output)
    return blocks


def code_blocks(desc_fields, payload_bits, first_slot=0):
    if check(desc_fields):
        return []
    return [(rows, job) for job, rows, _, _ in build(desc_fields, payload_bits, first_slot)]


def encode_tb(desc_fields, payload_bits, first_slot=0, frozen=None):
    if check(desc_fields):
        return [], []
    blocks = build(desc_fields, payload_bits, first_slot, frozen)
    output = [bit for _, _, _, bits in blocks for bit in bits]
    return output, [job for job, _, _, _ in blocks]


# ----------------------------------------------------------------------------
# Stream model: descriptor link, payload stream and output stream
# ----------------------------------------------------------------------------

def align_descriptors(words):
    pairs = []
    dropped = 0
    held = None
    for word in words:
        first = word & 1
        if held is None:
            if first:
                held = word
        elif first:
            dropped += 1
            held = word
        else:
            pairs.append((held, word))
            held = None
    return pairs, dropped


def beats_to_bits(beats, length):
    bits = []
    for data, _ in beats:
        bits += [(data >> t) & 1 for t in range(BEAT_BITS)]
    return bits[:length]


def bits_to_beats(bits):
    beats = []
    for start in range(0, len(bits), BEAT_BITS):
        chunk = bits[start:start + BEAT_BITS]
        beats.append([bits_to_int(chunk), 0])
    if beats:
        beats[-1][1] = 1
    return [tuple(beat) for beat in beats]


def skip_to_last(beats, position):
    while position < len(beats):
        position += 1
        if beats[position - 1][1]:
            break
    return position


def held_payload_bits(fields):
    if fields["family"] == LDPC:
        shape = segmentation.nr_parameters(fields["tbs"], base_graph(fields))
        return CB_SLOTS * shape["data"]
    shape = segmentation.lte_parameters(fields["tbs"])
    return sum(k - shape["cb_crc"] for k in shape["sizes"][:CB_SLOTS]) - shape["filler"]


def completes_with_error(fields, taken, needed):
    # Jobs of a block that cannot be held whole have left by the time its
    # length error is seen, so the block is completed to keep the framing
    if fields["family"] == POLAR or code_block_count(fields) <= CB_SLOTS:
        return False
    if len(taken) >= needed:
        return True
    return BEAT_BITS * len(taken) >= held_payload_bits(fields)


def run_stream(words, beats, masks=None):
    masks = masks or {}
    pairs, misaligned = align_descriptors(words)
    result = {"beats": [], "tbs": [], "blocks": [], "dropped": [],
              "misaligned": misaligned}
    position = 0
    slot = 0

    for index, (word0, word1) in enumerate(pairs):
        fields = unpack(word0, word1)
        error = check(fields)
        if position >= len(beats):
            break

        # Bad descriptors still consume their payload up to tlast, except
        # that one with A = 0 owns no payload beat
        if error:
            if fields["tbs"]:
                position = skip_to_last(beats, position)
            result["dropped"].append((index, error))
            continue

        needed = ceil(fields["tbs"] / BEAT_BITS)
        taken = []
        while len(taken) < needed and position < len(beats):
            taken.append(beats[position])
            position += 1
            if taken[-1][1]:
                break
        if len(taken) < needed or not taken[-1][1]:
            if not taken[-1][1]:
                position = skip_to_last(beats, position)
            result["dropped"].append((index, "length"))
            if not completes_with_error(fields, taken, needed):
                continue
            taken = taken + [(0, 0)] * (needed - len(taken))

        a = beats_to_bits(taken, fields["tbs"])
        frozen = None
        if fields["family"] == POLAR and fields["mask"] in masks:
            frozen = masks[fields["mask"]]
        output, jobs = encode_tb(fields, a, slot, frozen)
        slot += len(jobs)

        tb_index = len(result["tbs"])
        first_beat = len(result["beats"])
        result["beats"] += bits_to_beats(output)
        result["tbs"].append({"family": fields["family"], "first_beat": first_beat,
                              "beats": len(result["beats"]) - first_beat,
                              "descriptor": index})
        for job in jobs:
            result["blocks"].append(dict(job, tb=tb_index))
    return result
