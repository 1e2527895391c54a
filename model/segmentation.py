# ============================================================================
# segmentation.py -- transport-block CRC and code-block segmentation
# ============================================================================

from math import ceil

from model.crc import attach
from model.lte_tables import TURBO_K
from model.nr_tables import LIFTING_SIZES, lifting

CB_CRC_LENGTH = 24

# ----------------------------------------------------------------------------
# NR LDPC, TS 38.212 sections 7.2.1 and 5.2.2
# ----------------------------------------------------------------------------

NR_CRC16_LIMIT = 3824
NR_MAX_CB      = {1: 8448, 2: 3840}


def nr_tb_crc(a_length):
    return "CRC24A" if a_length > NR_CRC16_LIMIT else "CRC16"


def nr_kb(bg, b):
    if bg == 1:
        return 22
    if b > 640:
        return 10
    if b > 560:
        return 9
    if b > 192:
        return 8
    return 6


def nr_parameters(a_length, bg):
    crc_name = nr_tb_crc(a_length)
    b = a_length + (24 if crc_name == "CRC24A" else 16)
    kcb = NR_MAX_CB[bg]
    if b <= kcb:
        c, cb_crc = 1, 0
    else:
        cb_crc = CB_CRC_LENGTH
        c = ceil(b / (kcb - cb_crc))

    # K' rounds up when B' is not a multiple of C. The last block is then
    # padded with zeros ahead of its CRC.
    data = ceil(b / c)
    kprime = data + cb_crc
    kb = nr_kb(bg, b)
    zc = min(z for z in LIFTING_SIZES if kb * z >= kprime)
    k = (22 if bg == 1 else 10) * zc
    return {
        "tb_crc": crc_name, "b": b, "c": c, "cb_crc": cb_crc, "data": data,
        "kprime": kprime, "kb": kb, "zc": zc, "ils": lifting(zc), "k": k,
        "filler": k - kprime,
    }


def nr_segment(a, bg):
    shape = nr_parameters(len(a), bg)
    b = attach(a, shape["tb_crc"])
    blocks = []
    for r in range(shape["c"]):
        data = b[r * shape["data"]:(r + 1) * shape["data"]]
        data = data + [0] * (shape["data"] - len(data))
        if shape["cb_crc"]:
            data = attach(data, "CRC24B")
        blocks.append(data + [0] * shape["filler"])
    return shape, blocks


# ----------------------------------------------------------------------------
# LTE turbo, TS 36.212 sections 5.1.1 and 5.1.2
# ----------------------------------------------------------------------------

LTE_MAX_CB = 6144


def lte_parameters(a_length):
    b = a_length + 24
    if b <= LTE_MAX_CB:
        c, cb_crc = 1, 0
    else:
        cb_crc = CB_CRC_LENGTH
        c = ceil(b / (LTE_MAX_CB - cb_crc))
    b_prime = b + c * cb_crc
    k_plus = min(k for k in TURBO_K if c * k >= b_prime)
    if c == 1:
        k_minus, c_plus, c_minus = 0, 1, 0
    else:
        k_minus = max(k for k in TURBO_K if k < k_plus)
        c_minus = (c * k_plus - b_prime) // (k_plus - k_minus)
        c_plus = c - c_minus
    filler = c_plus * k_plus + c_minus * k_minus - b_prime
    sizes = [k_minus] * c_minus + [k_plus] * c_plus
    return {
        "b": b, "c": c, "cb_crc": cb_crc, "k_plus": k_plus, "k_minus": k_minus,
        "c_plus": c_plus, "c_minus": c_minus, "filler": filler, "sizes": sizes,
    }


def lte_segment(a):
    shape = lte_parameters(len(a))
    b = attach(a, "CRC24A")

    # Fillers lead the first block and enter the encoder as zeros
    blocks = []
    position = 0
    for r, k in enumerate(shape["sizes"]):
        head = shape["filler"] if r == 0 else 0
        take = k - head - shape["cb_crc"]
        data = [0] * head + b[position:position + take]
        position += take
        if shape["cb_crc"]:
            data = data + attach(data, "CRC24B")[-shape["cb_crc"]:]
        blocks.append(data)
    assert position == len(b)
    return shape, blocks
