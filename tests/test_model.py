"""Checks of the reference model, each shown to fail on a known-wrong variant."""

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import csr_model, prototype  # noqa: E402
from model.csr_model import Channel, Run, Variant  # noqa: E402

COEFFICIENTS = prototype.design()
TAPS = prototype.full(COEFFICIENTS)
GROUP_DELAY = (prototype.TAPS - 1) / 2.0
FRACTION = 1 << 24


def tone(bins, amplitude, count, phase=0.0):
    n = np.arange(count)
    return amplitude * np.cos(2.0 * np.pi * bins * n / 256.0 + phase)


def quantize(signal):
    return np.clip(np.round(signal), -2048, 2047).astype(np.int64)


def run_channels(samples, channels, frames, variant, out_shift=0):
    case = Run(COEFFICIENTS, samples, np.zeros(len(samples), dtype=bool), frames, channels,
               track=False, out_shift=out_shift)
    return csr_model.run(case, variant, keep_trace=True)


def rotated(result, channel):
    return {entry["frame"]: complex(*entry["rotated"])
            for entry in result.trace if entry["channel"] == channel}


def channel_gain(offset_bins, amplitude):
    # real tone of amplitude A: A/2 at the channel, PFB output scaled by 2^-9
    return amplitude / 2.0 * prototype.response(COEFFICIENTS, offset_bins) / 512.0


# R1: off-bin tones against the direct-form filter

R1_BIN = 40
R1_OFFSETS = (0.25, 1.25, 2.25)
R1_AMPLITUDE = 1500
R1_FRAMES = 16
# floor of 256 branch outputs and 512 products, with margin
R1_TOLERANCE = 1024


def direct_form(samples, bin_index, frame):
    end = 256 * frame + 255
    n = np.arange(prototype.TAPS)
    index = end - n
    valid = index >= 0
    mixed = samples[index[valid]] * np.exp(-2j * np.pi * bin_index * index[valid] / 256.0)
    return np.sum(TAPS[valid] * mixed) / 512.0


def check_r1(variant):
    worst = 0.0
    passband = None
    for offset in R1_OFFSETS:
        samples = quantize(tone(R1_BIN + offset, R1_AMPLITUDE, 256 * R1_FRAMES, 0.3))
        channels = [Channel(freq=R1_BIN * FRACTION)]
        result = run_channels(samples, channels, R1_FRAMES, variant)
        outputs = rotated(result, 0)
        for frame in range(8, R1_FRAMES):
            reference = direct_form(samples, R1_BIN, frame)
            worst = max(worst, abs(outputs[frame] - reference))
            if offset == R1_OFFSETS[0]:
                passband = abs(reference)
    return worst <= R1_TOLERANCE and passband > 1e6, worst


def test_r1_filter_bank_matches_direct_form():
    ok, worst = check_r1(Variant())
    assert ok, f"largest difference {worst:.1f}"


def test_r1_reversed_taps_caught():
    ok, worst = check_r1(Variant(reversed_taps=True))
    assert not ok, f"reversed taps passed, largest difference {worst:.1f}"


# R2: a chirp crossing a bin edge with the NCO following it

R2_START = 40.3
R2_RATE = 1.0 / 256.0
R2_AMPLITUDE = 1500
R2_FRAMES = 264
# floors in the bank and rotator, and the chirp's curvature over the window
R2_ALLOWANCE = 0.005


def check_r2(variant):
    count = 256 * R2_FRAMES
    n = np.arange(count)
    phase = 2.0 * np.pi / 256.0 * (R2_START * n + R2_RATE * n * n / 512.0)
    samples = quantize(R2_AMPLITUDE * np.cos(phase))

    # NCO at frame 0 set to the filter output's frequency averaged over frame 1
    start = R2_START + R2_RATE * (256.0 + 127.5 - GROUP_DELAY) / 256.0
    channels = [Channel(freq=round(start * FRACTION), sweep=round(R2_RATE * FRACTION))]
    result = run_channels(samples, channels, R2_FRAMES, variant)
    outputs = rotated(result, 0)
    bins = {entry["frame"]: entry["bin"] for entry in result.trace}

    worst = np.inf
    offsets = []
    for frame in range(8, R2_FRAMES):
        delayed = R2_START + R2_RATE * (256 * frame + 255 - GROUP_DELAY) / 256.0
        offset = delayed - bins[frame]
        offsets.append(offset)
        expected = channel_gain(offset, R2_AMPLITUDE)[0]
        worst = min(worst, abs(outputs[frame]) / expected)
    crossed = min(offsets) < -0.45 and max(offsets) > 0.45
    return crossed and worst >= 1.0 - R2_ALLOWANCE, worst


def test_r2_chirp_keeps_prototype_response():
    ok, worst = check_r2(Variant())
    assert ok, f"lowest ratio to the prototype's response {worst:.4f}"


def test_r2_whole_frequency_nco_caught():
    ok, worst = check_r2(Variant(whole_frequency_nco=True))
    assert not ok, f"whole-frequency NCO passed, lowest ratio {worst:.4f}"


# rounded bin: FREQ of 40.9 bins must select bin 41

ROUNDING_FREQ = 40.9
ROUNDING_AMPLITUDE = 1500
ROUNDING_FRAMES = 16
ROUNDING_WINDOW_DB = 0.5


def check_rounded_bin(variant):
    samples = quantize(tone(ROUNDING_FREQ, ROUNDING_AMPLITUDE, 256 * ROUNDING_FRAMES))
    channels = [Channel(freq=round(ROUNDING_FREQ * FRACTION))]
    result = run_channels(samples, channels, ROUNDING_FRAMES, variant)
    outputs = rotated(result, 0)
    passband = channel_gain(0.0, ROUNDING_AMPLITUDE)[0]
    levels = [20.0 * np.log10(abs(outputs[frame]) / passband + 1e-12)
              for frame in range(8, ROUNDING_FRAMES)]
    worst = max(abs(level) for level in levels)
    return worst <= ROUNDING_WINDOW_DB, worst


def test_rounded_bin_passes_tone():
    ok, worst = check_rounded_bin(Variant())
    assert ok, f"{worst:.2f} dB from the passband gain"


def test_truncated_bin_caught():
    ok, worst = check_rounded_bin(Variant(truncated_bin=True))
    assert not ok, f"truncated bin passed, {worst:.2f} dB from the passband gain"


# R5: four echoes, one between delay bins

R5_BIN = 40
R5_ECHOES = ((20.5, 1200), (45, 500), (70, 450), (90, 400))
R5_FRAMES = 257
R5_OUT_SHIFT = 8


def check_echo_peaks(variant):
    count = 256 * R5_FRAMES
    signal = np.zeros(count)
    for index, (delay_bin, amplitude) in enumerate(R5_ECHOES):
        beat = delay_bin / 128.0
        if beat > 0.5:
            beat -= 1.0
        signal += tone(R5_BIN + beat, amplitude, count, 0.7 * index)
    samples = quantize(signal)
    channels = [Channel(freq=R5_BIN * FRACTION)]
    result = run_channels(samples, channels, R5_FRAMES, variant, R5_OUT_SHIFT)
    number, channel, mags, peaks = result.spectra[1]
    reported = sorted(bin_index for bin_index, _ in peaks)
    between = [bin_index for bin_index in reported if bin_index in (20, 21)]
    others = [bin_index for bin_index in reported if bin_index not in (20, 21)]
    ok = len(reported) == 4 and len(between) == 1 and others == [45, 70, 90]
    return ok, reported


def test_r5_every_echo_reported_once():
    ok, reported = check_echo_peaks(Variant())
    assert ok, f"reported bins {reported}"


def test_r5_largest_bins_caught():
    ok, reported = check_echo_peaks(Variant(largest_bins=True))
    assert not ok, f"largest bins passed, reported {reported}"


@pytest.mark.parametrize("index", [0, 1, 255, 256, 511, 768, 1023])
def test_prototype_symmetry_and_range(index):
    assert TAPS[index] == TAPS[prototype.TAPS - 1 - index]
    assert -8192 <= TAPS[index] <= 8191


def test_fft_against_floating_point():
    from model import dechirp
    from model.fixed import bitrev
    generator = np.random.default_rng(7)
    values = generator.integers(-12000, 12000, (128, 2))
    buffer = [None] * 128
    for index in range(128):
        buffer[bitrev(index, 7)] = (int(values[index, 0]), int(values[index, 1]))
    bins = np.array([complex(*pair) for pair in dechirp.fft128(buffer)])
    reference = np.fft.fft(values[:, 0] + 1j * values[:, 1]) / 128.0
    assert np.max(np.abs(bins - reference)) < 4.0


def test_cordic_against_atan2():
    from model import tracker
    generator = np.random.default_rng(11)
    for _ in range(2000):
        current = tuple(int(value) for value in generator.integers(-32768, 32768, 2))
        previous = tuple(int(value) for value in generator.integers(-32768, 32768, 2))
        step = tracker.phase_step(current, previous)
        product = complex(*current) * complex(*previous).conjugate()
        if abs(product) < 1e4:
            continue
        expected = np.angle(product) / (2.0 * np.pi) * 65536.0
        difference = (step - expected + 32768.0) % 65536.0 - 32768.0
        assert abs(difference) <= 4.0
