"""Fixed-point helpers shared by the model's stages."""

import math

MASK16 = 0xFFFF
MASK24 = 0xFFFFFF
MASK32 = 0xFFFFFFFF


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if value < low:
        return low, True
    if value > high:
        return high, True
    return value, False


def sat(value, bits):
    return saturate(value, bits)[0]


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def bitrev(value, bits):
    result = 0
    for i in range(bits):
        result = (result << 1) | ((value >> i) & 1)
    return result


def twid_exact(index):
    angle = 2.0 * math.pi * index / 1024.0
    cos_value = math.floor(16384.0 * math.cos(angle) + 0.5)
    sin_value = math.floor(16384.0 * math.sin(angle) + 0.5)
    return cos_value, sin_value


TWID = [twid_exact(i) for i in range(1024)]


def twid(index):
    return TWID[index & 1023]
