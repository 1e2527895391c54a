# ============================================================================
# crc.py -- NR and LTE cyclic redundancy checks
# ============================================================================

# Generator polynomials without the leading term, TS 38.212 section 5.1
# and TS 36.212 section 5.1.1

POLYNOMIALS = {
    "CRC24A": (24, 0x864CFB),
    "CRC24B": (24, 0x800063),
    "CRC24C": (24, 0xB2B117),
    "CRC16":  (16, 0x1021),
    "CRC11":  (11, 0x621),
    "CRC6":   (6,  0x21),
}


def crc_value(bits, name, initial=0):
    length, polynomial = POLYNOMIALS[name]
    top = 1 << (length - 1)
    mask = (1 << length) - 1
    register = initial
    for bit in bits:
        feedback = bit ^ (1 if register & top else 0)
        register = (register << 1) & mask
        if feedback:
            register ^= polynomial
    return register


def crc(bits, name):
    length = POLYNOMIALS[name][0]
    value = crc_value(bits, name)
    return [(value >> (length - 1 - i)) & 1 for i in range(length)]


def attach(bits, name):
    return list(bits) + crc(bits, name)
