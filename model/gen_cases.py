#!/usr/bin/env python3
"""Write the testbench's case files into tests/cases/<case>/ and tests/cases/four_channels/<case>/."""

import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import csr_model, prototype  # noqa: E402
from model.csr_model import Channel, Run  # noqa: E402

CASES = ROOT / "tests" / "cases"
FRAME = 256
FRACTION = 1 << 24
GROUP_DELAY = (prototype.TAPS - 1) / 2.0

# Leaves the testbench time for reset, setup and the 1024 coefficient writes
RUN_START = 512 * FRAME


@dataclass(frozen=True)
class Build:
    channels: int
    folder: Path


# The block, and the four-channel derivative with its cases in a folder of their own
BLOCK = Build(3, CASES)
DERIVATIVE = Build(4, CASES / "four_channels")


@dataclass
class Case:
    name: str
    coefficients: list
    setup: list = field(default_factory=list)
    reads: list = field(default_factory=list)
    stimulus: list = field(default_factory=list)
    stream: list = field(default_factory=list)
    run_start: int = 0
    stop_frame: int = 0
    ctrl: int = 0
    start_mode: int = 0
    switch_sample: int = 0
    ready_pattern: int = 0


@dataclass
class Chirp:
    start: float
    rate: float
    amplitude: float
    phase: float = 0.0

    def frequency(self, sample):
        return self.start + self.rate * sample / FRAME

    def signal(self, count, delay=0.0):
        n = np.arange(count) - delay
        return self.amplitude * np.cos(
            2.0 * np.pi / FRAME * (self.start * n + self.rate * n * n / (2 * FRAME)) + self.phase)

    def tuned(self, delay=0.0, offset_bins=0.0):
        """FREQ at frame 0 that holds the delayed chirp at zero beat."""
        # The step of frame f compares FREQ of frame f-1 with the output's
        # frequency over frame f, so frame 0 takes the average over frame 1.
        output = self.frequency(FRAME + FRAME / 2 - 0.5 - GROUP_DELAY - delay)
        return round((output + offset_bins) * FRACTION) & 0xFFFFFFFF


def write_lines(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value & mask:0{digits}x}\n")


def write_case(case, build):
    folder = build.folder / case.name
    folder.mkdir(parents=True, exist_ok=True)
    params = [
        case.run_start,
        case.stop_frame,
        len(case.stimulus),
        len(case.stream),
        len(case.reads),
        len(case.setup),
        case.ctrl,
        case.start_mode,
        case.switch_sample,
        case.ready_pattern,
    ]
    write_lines(folder / "params.hex", params, 8)
    write_lines(folder / "stimulus.hex", case.stimulus, 4)
    write_lines(folder / "coef.hex", case.coefficients, 4)
    write_lines(folder / "setup.hex", [address << 32 | data for address, data in case.setup], 10)
    write_lines(folder / "expected_stream.hex", [int(last) << 32 | word for last, word in case.stream], 9)
    write_lines(folder / "expected_regs.hex", [address << 32 | data for address, data in case.reads], 10)
    print(f"{case.name}, {build.channels} channels: {len(case.stimulus)} samples, {len(case.stream)} stream words, "
          f"{len(case.reads)} register reads")


def local_reads(mode, channels):
    config = channels | csr_model.VERSION << 8
    clock_status = 2 if mode else 1
    return [
        (csr_model.REG_ID, csr_model.ID_VALUE),
        (csr_model.REG_CONFIG, config),
        (csr_model.REG_MODE, mode),
        (csr_model.REG_CLKSTAT, clock_status),
    ]


def to_stimulus(signal, overrange):
    data = np.clip(np.round(signal), -2048, 2047).astype(np.int64)
    words = (data & 0xFFF) | (overrange.astype(np.int64) << 12)
    return data, [int(word) for word in words]


def run_case(build, name, signal, overrange, channels, stop_frame, track, out_shift,
             start_mode=0, switch_sample=0, ready_pattern=0):
    if len(channels) < build.channels:
        raise SystemExit(f"{name}: {len(channels)} channels set up, {build.channels} built")
    coefficients = prototype.design()
    samples, stimulus = to_stimulus(signal, overrange)
    channels = channels[:build.channels]
    run = Run(coefficients, samples, overrange, stop_frame, channels, track, out_shift)

    # the stop frame must not decide a flag, wherever the stop lands in it
    last = slice(FRAME * stop_frame, FRAME * (stop_frame + 1))
    if np.any(overrange[last]):
        raise SystemExit(f"{name}: overrange inside the stop frame")
    result = csr_model.run(run)
    longer = csr_model.run(Run(coefficients, samples, overrange, stop_frame + 1, channels, track, out_shift))
    if (longer.flags ^ result.flags) & csr_model.FLAG_PFB_SAT:
        raise SystemExit(f"{name}: bank saturates inside the stop frame")
    if stop_frame % 128 == 0:
        raise SystemExit(f"{name}: the frame before the stop would swap the halves")

    peak = max(max(abs(value) for value in entry["sample"])
               for entry in csr_model.run(run, keep_trace=True).trace)
    setup = [(csr_model.REG_COEF_ADDR, 0)]
    for index, channel in enumerate(channels):
        setup += channel.setup(index)
    final_mode = start_mode ^ (1 if switch_sample else 0)
    case = Case(
        name=name,
        coefficients=coefficients,
        setup=setup,
        reads=local_reads(final_mode, build.channels) + result.registers,
        stimulus=stimulus,
        stream=result.stream,
        run_start=RUN_START,
        stop_frame=stop_frame,
        ctrl=run.ctrl,
        start_mode=start_mode,
        switch_sample=switch_sample,
        ready_pattern=ready_pattern,
    )
    write_case(case, build)
    print(f"  largest frame sample {peak}, flags {result.flags:#x}, swaps after frames {result.swap_frames}")
    return result


def sounding_signal(chirp, echoes, count, noise, seed):
    generator = np.random.default_rng(seed)
    signal = chirp.signal(count)
    for delay, gain, phase in echoes:
        echo = Chirp(chirp.start, chirp.rate, chirp.amplitude * gain, chirp.phase + phase)
        signal = signal + echo.signal(count, delay)
    return signal + generator.normal(0.0, noise, count)


def workload(build):
    # Up-chirp of 1/16 bin a frame: a delay of 32 samples is one delay bin
    chirp = Chirp(start=30.2, rate=1.0 / 16.0, amplitude=900.0, phase=0.4)
    echoes = [(656.0, 0.4, 1.1), (1440.0, 0.25, 2.3)]
    stop_frame = 256 + 60
    count = FRAME * (stop_frame + 1)
    signal = sounding_signal(chirp, echoes, count, 2.0, 1001)

    # ADC clipping burst in frame 290, inside the abandoned third spectrum
    overrange = np.zeros(count, dtype=bool)
    burst = slice(FRAME * 290 + 40, FRAME * 290 + 56)
    signal[burst] = 2047.0
    overrange[burst] = True

    sweep = round(chirp.rate * FRACTION)
    channels = [
        Channel(freq=chirp.tuned(), sweep=sweep, kf=4, ks=9, enable=True, target=0),
        Channel(freq=chirp.tuned(offset_bins=0.08), sweep=round(0.9 * sweep), kf=3, ks=7,
                enable=True, target=-1024),
        Channel(freq=chirp.tuned(delay=656.0), sweep=sweep, kf=5, ks=10, enable=False, target=0),
        Channel(freq=chirp.tuned(delay=1440.0), sweep=round(1.05 * sweep), kf=4, ks=8, enable=True,
                target=512),
    ]
    result = run_case(build, "workload", signal, overrange, channels, stop_frame, True, 7)
    first, second = result.swap_frames[:2]
    interval = (second - first) * FRAME
    print(f"  spectrum interval {interval} cycles")
    return result


def mode_b(build):
    chirp = Chirp(start=72.6, rate=-1.0 / 16.0, amplitude=850.0, phase=1.7)
    echoes = [(400.0, 0.35, 0.5), (1008.0, 0.3, 1.9)]
    stop_frame = 128 + 60
    count = FRAME * (stop_frame + 1)
    signal = sounding_signal(chirp, echoes, count, 2.0, 2002)
    sweep = round(chirp.rate * FRACTION)
    channels = [
        Channel(freq=chirp.tuned(), sweep=sweep, kf=3, ks=8, enable=True, target=0),
        Channel(freq=chirp.tuned(offset_bins=-0.05), sweep=round(1.1 * sweep), kf=3, ks=7,
                enable=True, target=0),
        Channel(freq=chirp.tuned(delay=400.0), sweep=sweep, kf=4, ks=9, enable=False, target=0),
        Channel(freq=chirp.tuned(delay=1008.0), sweep=round(0.95 * sweep), kf=4, ks=8, enable=True,
                target=-256),
    ]
    return run_case(build, "mode_b", signal, np.zeros(count, dtype=bool), channels, stop_frame, True, 7,
                    start_mode=1, ready_pattern=0x5EED1234)


def switch(build):
    chirp = Chirp(start=110.4, rate=1.0 / 16.0, amplitude=900.0, phase=2.9)
    echoes = [(528.0, 0.4, 0.2), (2000.0, 0.2, 1.3)]
    stop_frame = 128 + 60
    count = FRAME * (stop_frame + 1)
    signal = sounding_signal(chirp, echoes, count, 2.0, 3003)
    sweep = round(chirp.rate * FRACTION)
    channels = [
        Channel(freq=chirp.tuned(), sweep=sweep, kf=4, ks=9, enable=True, target=0),
        Channel(freq=chirp.tuned(offset_bins=0.05), sweep=sweep, kf=3, ks=8, enable=True, target=256),
        Channel(freq=chirp.tuned(delay=528.0), sweep=sweep, kf=4, ks=9, enable=False, target=0),
        Channel(freq=chirp.tuned(delay=2000.0), sweep=round(1.05 * sweep), kf=5, ks=9, enable=True,
                target=384),
    ]
    return run_case(build, "switch", signal, np.zeros(count, dtype=bool), channels, stop_frame, True, 7,
                    switch_sample=RUN_START + 70 * FRAME + 37)


def offbin(build):
    # Tone 1.25 bins above bin 40: channel 40 must reject it, channel 41 pass it
    stop_frame = 128 + 60
    count = FRAME * (stop_frame + 1)
    generator = np.random.default_rng(4004)
    n = np.arange(count)
    signal = 1500.0 * np.cos(2.0 * np.pi * 41.25 * n / FRAME + 0.6) + generator.normal(0.0, 1.0, count)
    channels = [
        Channel(freq=40 * FRACTION),
        Channel(freq=41 * FRACTION),
        Channel(freq=round(41.25 * FRACTION)),
        Channel(freq=42 * FRACTION),
    ]
    return run_case(build, "offbin", signal, np.zeros(count, dtype=bool), channels, stop_frame, False, 7)


# Coefficient indices read back after the load, in groups after a COEF_ADDR write
COEF_READS = ((0, 8), (252, 8), (508, 8), (764, 8), (1020, 6))


def coef(build):
    generator = np.random.default_rng(5005)
    values = [int(value) for value in generator.integers(-8192, 8192, 1024)]
    values[0] = 8191
    values[1] = -8192
    values[2] = 0x1555
    values[3] = -0x1556
    reads = []
    for start, length in COEF_READS:
        reads.append((csr_model.REG_COEF_ADDR, start))
        for offset in range(length):
            reads.append((csr_model.REG_COEF_DATA, values[(start + offset) % 1024] & 0xFFFFFFFF))
    case = Case(name="coef", coefficients=values, setup=[(csr_model.REG_COEF_ADDR, 0)], reads=reads)
    write_case(case, build)


def main():
    for build in (BLOCK, DERIVATIVE):
        workload(build)
        mode_b(build)
        switch(build)
        offbin(build)
        coef(build)


if __name__ == "__main__":
    main()
