"""Channel rotator: chirp NCO, branch twiddles and the frame phase."""

import numpy as np

from model.fixed import MASK24, MASK32, TWID, sat, twid

COS = np.array([pair[0] for pair in TWID], dtype=np.int64)
SIN = np.array([pair[1] for pair in TWID], dtype=np.int64)
BRANCH = np.arange(256, dtype=np.int64)


def channel_bin(freq, truncated=False):
    if truncated:
        return (freq & MASK32) >> 24
    return ((freq + (1 << 23)) & MASK32) >> 24


def accumulate(values, bin_index):
    index = 4 * ((BRANCH * bin_index) % 256)
    acc_i = int(((values * COS[index]) >> 14).sum())
    acc_q = -int(((values * SIN[index]) >> 14).sum())
    return acc_i, acc_q


def accumulate_whole(values, nco_phase, freq):
    """Accumulation with the NCO advancing by the whole frequency every cycle.

    This is the per-cycle NCO that the plan review rejected (finding R2); the
    model keeps it only to show that its checks catch it.
    """
    phases = (nco_phase + BRANCH * freq) & MASK32
    index = phases >> 22
    acc_i = int(((values * COS[index]) >> 14).sum())
    acc_q = -int(((values * SIN[index]) >> 14).sum())
    return acc_i, acc_q


def rotate(acc_i, acc_q, frame_phase):
    cos_value, sin_value = twid(frame_phase >> 14)
    rotated_i = (acc_i * cos_value + acc_q * sin_value) >> 14
    rotated_q = (acc_q * cos_value - acc_i * sin_value) >> 14
    return rotated_i, rotated_q


def frame_sample(rotated_i, rotated_q, out_shift):
    return sat(rotated_i >> out_shift, 16), sat(rotated_q >> out_shift, 16)


def advance_phase(frame_phase, freq):
    return (frame_phase + (freq & MASK24)) & MASK24
