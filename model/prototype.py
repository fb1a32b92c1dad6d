"""Prototype filter of the 256-branch bank: 2048 taps, symmetric, 14-bit."""

import numpy as np

TAPS = 2048
BRANCHES = 256
STORED = TAPS // 2
PEAK = 8191

# Half-amplitude at 0.5 bin, so neighbouring channels cross at -6 dB
CUTOFF_BINS = 0.5
KAISER_BETA = 9.0


def design():
    n = np.arange(TAPS) - (TAPS - 1) / 2.0
    cutoff = CUTOFF_BINS / BRANCHES
    ideal = 2.0 * cutoff * np.sinc(2.0 * cutoff * n)
    window = np.kaiser(TAPS, KAISER_BETA)
    taps = ideal * window
    scaled = np.round(taps * PEAK / taps.max()).astype(np.int64)
    return [int(value) for value in scaled[:STORED]]


def full(stored):
    stored = list(stored)
    return np.array(stored + stored[::-1], dtype=np.int64)


def response(stored, offset_bins):
    taps = full(stored).astype(np.float64)
    n = np.arange(TAPS)
    offsets = np.atleast_1d(np.asarray(offset_bins, dtype=np.float64))
    phase = np.exp(-2j * np.pi * np.outer(offsets, n) / BRANCHES)
    return np.abs(phase @ taps)


def write_hex(stored, path):
    with open(path, "w") as handle:
        for value in stored:
            handle.write(f"{value & 0xFFFF:04x}\n")


if __name__ == "__main__":
    stored = design()
    gain = response(stored, 0.0)[0]
    for offset in (0.25, 0.5, 0.9, 1.0, 1.25, 2.25):
        level = 20.0 * np.log10(response(stored, offset)[0] / gain)
        print(f"{offset:5.2f} bin  {level:7.1f} dB")
