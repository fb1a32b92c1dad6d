"""Polyphase filter bank: 256 branches, eight taps each."""

import numpy as np

from model.prototype import BRANCHES, full

TAPS_PER_BRANCH = 8
OUTPUT_BITS = 18


def tap_matrix(stored, reversed_taps=False):
    """Coefficient of tap m, branch k, as row m, column k.

    reversed_taps pairs sample k with h[k + 256m], the tap order that the plan
    review found wrong (finding R1); it is kept only so that the model's checks
    can show that they catch it.
    """
    taps = full(stored)
    branch = np.arange(BRANCHES)
    tap = np.arange(TAPS_PER_BRANCH)[:, None]
    if reversed_taps:
        index = branch + BRANCHES * tap
    else:
        index = BRANCHES - 1 - branch + BRANCHES * tap
    return taps[index]


def branch_outputs(samples, frame, taps):
    """Branch outputs v_k of one frame and whether any of them saturated.

    samples holds the run's samples from the first sample of frame 0 on.
    """
    history = np.zeros((TAPS_PER_BRANCH, BRANCHES), dtype=np.int64)
    for tap in range(TAPS_PER_BRANCH):
        if frame >= tap:
            start = BRANCHES * (frame - tap)
            history[tap] = samples[start:start + BRANCHES]

    total = (history * taps).sum(axis=0)
    shifted = total >> 9
    low = -(1 << (OUTPUT_BITS - 1))
    high = (1 << (OUTPUT_BITS - 1)) - 1
    clamped = np.clip(shifted, low, high)
    return clamped, bool(np.any(clamped != shifted))
