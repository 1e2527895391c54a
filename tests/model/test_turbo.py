# ============================================================================
# test_turbo.py -- LTE turbo encoder, serial and windowed
# ============================================================================

import random

from model import turbo
from model.lte_tables import TURBO_K


def test_windowed_equals_serial_for_every_k():
    rng = random.Random("windows")
    for k in TURBO_K:
        c = [rng.getrandbits(1) for _ in range(k)]
        assert turbo.encode_windowed(c) == turbo.encode(c), k


def test_windowed_equals_serial_for_sparse_inputs():
    for k in (40, 1024, 6144):
        for position in (0, k // 8 - 1, k // 2, k - 1):
            c = [0] * k
            c[position] = 1
            assert turbo.encode_windowed(c) == turbo.encode(c), (k, position)


def test_impulse_response_matches_transfer_function():
    # Parity series of (1 + D + D^3) / (1 + D^2 + D^3)
    length = 40
    quotient = [1, 0, 1]
    while len(quotient) < length:
        n = len(quotient)
        quotient.append(quotient[n - 2] ^ quotient[n - 3])
    expected = [quotient[n] ^ (quotient[n - 1] if n >= 1 else 0) ^ (quotient[n - 3] if n >= 3 else 0)
                for n in range(length)]
    parity, _ = turbo.run([1] + [0] * (length - 1))
    assert parity == expected


def test_zero_input_gives_zero_output():
    d0, d1, d2 = turbo.encode([0] * 6144)
    assert not any(d0 + d1 + d2)
    assert len(d0) == len(d1) == len(d2) == 6148


def register_tail(bits):
    # Shift register of Figure 5.1.3-2 driven to zero by its own feedback
    registers = [0, 0, 0]
    for bit in bits:
        feedback = bit ^ registers[1] ^ registers[2]
        registers = [feedback] + registers[:2]
    systematic, parity = [], []
    for _ in range(3):
        x = registers[1] ^ registers[2]
        parity.append(registers[0] ^ registers[2])
        systematic.append(x)
        registers = [0] + registers[:2]
    return systematic, parity


def test_trellis_termination():
    rng = random.Random("tail")
    for _ in range(16):
        k = rng.choice((40, 512, 6144))
        c = [rng.getrandbits(1) for _ in range(k)]
        d0, d1, d2 = turbo.encode(c)
        x, z = register_tail(c)
        xi, zi = register_tail(turbo.interleave(c))
        assert d0[k:] == [x[0], z[1], xi[0], zi[1]]
        assert d1[k:] == [z[0], x[2], zi[0], xi[2]]
        assert d2[k:] == [x[1], z[2], xi[1], zi[2]]


def test_interleaver_example():
    assert turbo.qpp_indices(40)[:6] == [0, 13, 6, 19, 12, 25]


def test_window_start_states_follow_serial_states():
    rng = random.Random("states")
    for k in (40, 1056, 6144):
        c = [rng.getrandbits(1) for _ in range(k)]
        _, _, starts = turbo.window_states(c, 8)
        length = k // 8
        assert starts == [turbo.run(c[:w * length])[1] for w in range(9)]
