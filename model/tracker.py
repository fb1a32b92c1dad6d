"""Tracker: phase step between frame samples and the loop corrections."""

import math

from model.fixed import MASK16, MASK32, signed

ANGLES = [math.floor(65536.0 * math.atan(2.0 ** -i) / (2.0 * math.pi) + 0.5) for i in range(16)]
FIRST_FRAME = 8
CORDIC_BITS = 36


def cordic_angle(x, y):
    limit = 1 << (CORDIC_BITS - 1)
    angle = 0
    if x < 0:
        x = -x
        y = -y
        angle = 32768
    for i in range(16):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ANGLES[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ANGLES[i]
        if not (-limit <= x < limit and -limit <= y < limit):
            raise OverflowError("CORDIC value outside 36 bits")
    return signed(angle & MASK16, 16)


def phase_step(current, previous):
    current_i, current_q = current
    previous_i, previous_q = previous
    product_re = current_i * previous_i + current_q * previous_q
    product_im = current_q * previous_i - current_i * previous_q
    return cordic_angle(product_re, product_im)


def corrections(step, target, kf, ks):
    error = signed(step - target, 16)
    base = error << 8
    return (base >> kf) & MASK32, (base >> ks) & MASK32
