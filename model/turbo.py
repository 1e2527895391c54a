# ============================================================================
# turbo.py -- LTE turbo encoder, serial and eight-window
# ============================================================================

from model.lte_tables import QPP

# ----------------------------------------------------------------------------
# Constituent encoder
# ----------------------------------------------------------------------------

# State bit 0 is the newest register. Feedback g0 = 1 + D^2 + D^3,
# parity g1 = 1 + D + D^3, TS 36.212 section 5.1.3.2.1.

STATE_PERIOD = 7


def step(state, bit):
    s0, s1, s2 = state & 1, (state >> 1) & 1, (state >> 2) & 1
    feedback = bit ^ s1 ^ s2
    parity = feedback ^ s0 ^ s2
    return ((state << 1) & 0b110) | feedback, parity


def run(bits, state=0):
    parity = []
    for bit in bits:
        state, z = step(state, bit)
        parity.append(z)
    return parity, state


def terminate(state):
    systematic, parity = [], []
    for _ in range(3):
        bit = ((state >> 1) ^ (state >> 2)) & 1
        state, z = step(state, bit)
        systematic.append(bit)
        parity.append(z)
    assert state == 0
    return systematic, parity


def qpp_indices(k):
    f1, f2 = QPP[k]
    return [(f1 * i + f2 * i * i) % k for i in range(k)]


def interleave(c):
    return [c[index] for index in qpp_indices(len(c))]


# ----------------------------------------------------------------------------
# Output streams with trellis termination, TS 36.212 section 5.1.3.2.2
# ----------------------------------------------------------------------------

def assemble(c, z1, z2, state1, state2):
    x1, t1 = terminate(state1)
    x2, t2 = terminate(state2)
    d0 = list(c) + [x1[0], t1[1], x2[0], t2[1]]
    d1 = list(z1) + [t1[0], x1[2], t2[0], x2[2]]
    d2 = list(z2) + [x1[1], t1[2], x2[1], t2[2]]
    return d0, d1, d2


def encode(c):
    z1, state1 = run(c)
    z2, state2 = run(interleave(c))
    return assemble(c, z1, z2, state1, state2)


# ----------------------------------------------------------------------------
# Windowed encoder
# ----------------------------------------------------------------------------

def zero_input(state, steps):
    parity = []
    for _ in range(steps):
        state, z = step(state, 0)
        parity.append(z)
    return parity, state


def window_states(bits, windows):
    length = len(bits) // windows

    # Every window starts from the zero state
    parities, ends = [], []
    for w in range(windows):
        parity, end = run(bits[w * length:(w + 1) * length])
        parities.append(parity)
        ends.append(end)

    # True start states, carried over each window by its zero-input response
    starts = [0]
    for w in range(windows):
        carried = zero_input(starts[w], length % STATE_PERIOD)[1]
        starts.append(ends[w] ^ carried)
    return parities, ends, starts


def run_windowed(bits, windows):
    parities, _, starts = window_states(bits, windows)

    # Parity correction. The zero-input response repeats every 7 steps.
    corrected = []
    for w, parity in enumerate(parities):
        response, _ = zero_input(starts[w], STATE_PERIOD)
        corrected += [z ^ response[t % STATE_PERIOD] for t, z in enumerate(parity)]
    return corrected, starts[windows]


def encode_windowed(c, windows=8):
    assert len(c) % windows == 0
    z1, state1 = run_windowed(c, windows)
    z2, state2 = run_windowed(interleave(c), windows)
    return assemble(c, z1, z2, state1, state2)
