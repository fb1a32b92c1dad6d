"""Dechirp transform unit: double buffer, 128-point FFT, magnitudes, peaks."""

from model.fixed import bitrev, sat, twid

POINTS = 128
PEAKS = 4
HEADER = 0xA5000000
PEAK_FLAG = 0x80000000
PEAK_VALID = 1 << 17


def fft128(values):
    """In-place radix-2 DIT on a buffer filled at bit-reversed addresses."""
    data = [list(pair) for pair in values]
    for stage in range(7):
        span = 1 << stage
        for group in range(0, POINTS, 2 * span):
            for t in range(span):
                a = group + t
                b = a + span
                cos_value, sin_value = twid(8 * t * (64 // span))
                b_re, b_im = data[b]
                a_re, a_im = data[a]
                t_re = (b_re * cos_value + b_im * sin_value) >> 14
                t_im = (b_im * cos_value - b_re * sin_value) >> 14
                data[a] = [sat((a_re + t_re) >> 1, 16), sat((a_im + t_im) >> 1, 16)]
                data[b] = [sat((a_re - t_re) >> 1, 16), sat((a_im - t_im) >> 1, 16)]
    return [tuple(pair) for pair in data]


def magnitude(re, im):
    large = max(abs(re), abs(im))
    small = min(abs(re), abs(im))
    return large + (small >> 2) + (small >> 3)


def find_peaks(mags, largest_bins=False):
    """Four strongest peaks as (bin, magnitude), strongest first.

    largest_bins takes the four largest bins instead of peaks, the rule that the
    plan review found wrong (finding R5); the model keeps it only for its checks.
    """
    if largest_bins:
        candidates = list(range(POINTS))
    else:
        candidates = [
            i for i in range(POINTS)
            if mags[i] >= mags[(i - 1) % POINTS] and mags[i] > mags[(i + 1) % POINTS]
        ]
    ranked = sorted(candidates, key=lambda i: (-mags[i], i))
    return [(i, mags[i]) for i in ranked[:PEAKS]]


def packet(channel, number, mags, peaks):
    """Words of one packet as (last, data) pairs."""
    words = [HEADER | (channel & 3) << 16 | (number & 0xFFFF)]
    words += [(i << 24) | mags[i] for i in range(POINTS)]
    for rank in range(PEAKS):
        if rank < len(peaks):
            bin_index, mag = peaks[rank]
            words.append(PEAK_FLAG | bin_index << 24 | PEAK_VALID | mag)
        else:
            words.append(PEAK_FLAG)
    return [(index == len(words) - 1, word) for index, word in enumerate(words)]


def spectrum(buffer, largest_bins=False):
    bins = fft128(buffer)
    mags = [magnitude(re, im) for re, im in bins]
    return mags, find_peaks(mags, largest_bins)


class Dechirp:
    def __init__(self, channels, half=0, largest_bins=False):
        self.channels = channels
        self.half = half
        self.largest_bins = largest_bins
        self.buffers = [[[(0, 0)] * POINTS for _ in range(2)] for _ in range(channels)]
        self.index = 0
        self.number = 0
        self.spectra = []

    def start_run(self):
        self.index = 0
        self.number = 0

    def fill(self, samples):
        """Write one frame's samples; returns the packets when the halves swap."""
        address = bitrev(self.index, 7)
        for channel, sample in enumerate(samples):
            self.buffers[channel][self.half][address] = sample
        self.index += 1
        if self.index < POINTS:
            return []

        words = []
        for channel in range(self.channels):
            mags, peaks = spectrum(self.buffers[channel][self.half], self.largest_bins)
            self.spectra.append((self.number, channel, mags, peaks))
            words += packet(channel, self.number, mags, peaks)
        self.half ^= 1
        self.index = 0
        self.number = (self.number + 1) & 0xFFFF
        return words

    def stop(self):
        # A stopped run abandons its fill; the next run refills the same half from index 0.
        self.index = 0

    def status(self):
        return (self.number << 16) | (self.index << 8) | (self.half << 1)
