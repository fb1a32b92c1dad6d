"""Frame-level model of one run of the block, with its stream and registers."""

from dataclasses import dataclass, field

import numpy as np

from model import dechirp, pfb, rotator, tracker
from model.fixed import MASK16, MASK32, signed

ID_VALUE = 0x52435352
VERSION = 0x01

REG_ID = 0x00
REG_CONFIG = 0x01
REG_MODE = 0x02
REG_CLKSTAT = 0x03
REG_CTRL = 0x04
REG_STATUS = 0x05
REG_FLAGS = 0x06
REG_FRAME = 0x07
REG_COEF_ADDR = 0x08
REG_COEF_DATA = 0x09
REG_FREQ = 0x10
REG_SWEEP = 0x11
REG_TRK_CFG = 0x12
REG_TRK_TARGET = 0x13
REG_TRK_STEP = 0x14
REG_FPHASE = 0x15
REG_SAMPLE = 0x16

FLAG_ADC_OVR = 1 << 0
FLAG_RES_DROP = 1 << 1
FLAG_COEF_REJECT = 1 << 2
FLAG_PFB_SAT = 1 << 3


def channel_register(base, channel):
    return base + 8 * channel


def ctrl_value(track, out_shift):
    return (int(track) << 1) | (out_shift << 8)


@dataclass(frozen=True)
class Variant:
    """Known design faults, kept only to show that the model's checks catch them."""

    reversed_taps: bool = False
    whole_frequency_nco: bool = False
    truncated_bin: bool = False
    largest_bins: bool = False


@dataclass
class Channel:
    freq: int = 0
    sweep: int = 0
    kf: int = 0
    ks: int = 0
    enable: bool = False
    target: int = 0

    def trk_cfg(self):
        return (self.kf & 31) | (self.ks & 31) << 8 | int(self.enable) << 16

    def setup(self, channel):
        return [
            (channel_register(REG_FREQ, channel), self.freq & MASK32),
            (channel_register(REG_SWEEP, channel), self.sweep & MASK32),
            (channel_register(REG_TRK_CFG, channel), self.trk_cfg()),
            (channel_register(REG_TRK_TARGET, channel), self.target & MASK16),
        ]


@dataclass
class Run:
    coefficients: list
    samples: np.ndarray
    overrange: np.ndarray
    stop_frame: int
    channels: list
    track: bool = False
    out_shift: int = 0

    @property
    def ctrl(self):
        return ctrl_value(self.track, self.out_shift)


@dataclass
class ChannelState:
    freq: int
    sweep: int
    kf: int
    ks: int
    enable: bool
    target: int
    phase: int = 0
    nco_phase: int = 0
    step: int = 0
    sample: tuple = (0, 0)
    pending: tuple = None


@dataclass
class Result:
    stream: list = field(default_factory=list)
    registers: list = field(default_factory=list)
    flags: int = 0
    swap_frames: list = field(default_factory=list)
    spectra: list = field(default_factory=list)
    trace: list = field(default_factory=list)


def run(case, variant=Variant(), keep_trace=False):
    """Run frames 0 .. stop_frame - 1 and stop inside frame stop_frame."""
    taps = pfb.tap_matrix(case.coefficients, variant.reversed_taps)
    samples = np.asarray(case.samples, dtype=np.int64)
    states = [
        ChannelState(ch.freq & MASK32, ch.sweep & MASK32, ch.kf, ch.ks, ch.enable, signed(ch.target, 16))
        for ch in case.channels
    ]
    unit = dechirp.Dechirp(len(states), largest_bins=variant.largest_bins)
    unit.start_run()
    result = Result()

    for frame in range(case.stop_frame):
        if np.any(case.overrange[256 * frame:256 * frame + 256]):
            result.flags |= FLAG_ADC_OVR

        # branch 0 of frame f enters the rotators
        bins = [rotator.channel_bin(state.freq, variant.truncated_bin) for state in states]

        values, saturated = pfb.branch_outputs(samples, frame, taps)
        if saturated:
            result.flags |= FLAG_PFB_SAT

        accumulators = []
        for state, bin_index in zip(states, bins):
            if variant.whole_frequency_nco:
                accumulators.append(rotator.accumulate_whole(values, state.nco_phase, state.freq))
                state.nco_phase = (state.nco_phase + 256 * state.freq) & MASK32
            else:
                accumulators.append(rotator.accumulate(values, bin_index))

        # correction for frame f-1 lands inside frame f
        for state in states:
            if state.pending is not None:
                corr_freq, corr_sweep = state.pending
                state.freq = (state.freq + corr_freq) & MASK32
                state.sweep = (state.sweep + corr_sweep) & MASK32
                state.pending = None

        # last branch of frame f: frame phase and ramp
        phases = []
        for state in states:
            phases.append(state.phase)
            state.phase = rotator.advance_phase(state.phase, state.freq)
            state.freq = (state.freq + state.sweep) & MASK32

        frame_samples = []
        for index, state in enumerate(states):
            acc_i, acc_q = accumulators[index]
            if variant.whole_frequency_nco:
                rotated = (acc_i, acc_q)
            else:
                rotated = rotator.rotate(acc_i, acc_q, phases[index])
            sample = rotator.frame_sample(rotated[0], rotated[1], case.out_shift)
            frame_samples.append(sample)

            step = None
            if frame >= tracker.FIRST_FRAME:
                step = tracker.phase_step(sample, state.sample)
                state.step = step
                if case.track and state.enable:
                    state.pending = tracker.corrections(step, state.target, state.kf, state.ks)
            state.sample = sample

            if keep_trace:
                result.trace.append({
                    "frame": frame, "channel": index, "bin": bins[index],
                    "acc": accumulators[index], "rotated": rotated, "sample": sample,
                    "step": step, "freq": state.freq, "sweep": state.sweep,
                })

        words = unit.fill(frame_samples)
        if words:
            result.swap_frames.append(frame)
            result.stream += words

    # frame stop_frame is abandoned, but the correction for the frame before lands
    for state in states:
        if state.pending is not None:
            corr_freq, corr_sweep = state.pending
            state.freq = (state.freq + corr_freq) & MASK32
            state.sweep = (state.sweep + corr_sweep) & MASK32
            state.pending = None

    result.spectra = unit.spectra
    unit.stop()
    result.registers = core_registers(case, states, unit, result.flags)
    return result


def core_registers(case, states, unit, flags):
    reads = [
        (REG_CTRL, case.ctrl),
        (REG_STATUS, unit.status()),
        (REG_FLAGS, flags),
        (REG_FRAME, case.stop_frame),
    ]
    for channel, (state, config) in enumerate(zip(states, case.channels)):
        sample_i, sample_q = state.sample
        reads += [
            (channel_register(REG_FREQ, channel), state.freq),
            (channel_register(REG_SWEEP, channel), state.sweep),
            (channel_register(REG_TRK_CFG, channel), config.trk_cfg()),
            (channel_register(REG_TRK_TARGET, channel), config.target & MASK16),
            (channel_register(REG_TRK_STEP, channel), state.step & MASK32),
            (channel_register(REG_FPHASE, channel), state.phase),
            (channel_register(REG_SAMPLE, channel), (sample_i & MASK16) << 16 | (sample_q & MASK16)),
        ]
    return reads
