"""Integer helpers shared by the units."""

MASK32 = 0xFFFFFFFF


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    if value > top:
        return top
    if value < -top - 1:
        return -top - 1
    return value


def usat(value, bits):
    top = (1 << bits) - 1
    if value > top:
        return top
    if value < 0:
        return 0
    return value


def clip(value, low, high):
    if value < low:
        return low
    if value > high:
        return high
    return value


def wrap(value, bits=32):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value
