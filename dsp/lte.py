import numpy as np


class Carrier:
    def __init__(self, bandwidth, fft_size, subcarriers, rate):
        self.bandwidth = bandwidth
        self.fft_size = fft_size
        self.subcarriers = subcarriers
        self.rate = rate
        scale = fft_size // 128
        self.cyclic_prefix = (10 * scale, 9 * scale)

    def bins(self):
        half = self.subcarriers // 2
        return np.r_[np.arange(self.fft_size - half, self.fft_size), np.arange(1, half + 1)]

    def symbol_starts(self, slots):
        starts = []
        position = 0
        for _ in range(slots):
            for symbol in range(7):
                position += self.cyclic_prefix[0 if symbol == 0 else 1]
                starts.append(position)
                position += self.fft_size
        return np.array(starts)


CARRIERS = {
    "A": Carrier(5e6, 512, 300, 7.68e6),
    "B": Carrier(10e6, 1024, 600, 15.36e6),
}

QAM_LEVELS = np.array([-7, -5, -3, -1, 1, 3, 5, 7]) / np.sqrt(42.0)


def qam64(indices):
    return QAM_LEVELS[indices & 7] + 1j * QAM_LEVELS[indices >> 3]


def ofdm_symbols(carrier, slots, rng):
    count = 7 * slots
    return qam64(rng.integers(0, 64, size=(count, carrier.subcarriers)))


def modulate(carrier, symbols):
    grid = np.zeros((len(symbols), carrier.fft_size), complex)
    grid[:, carrier.bins()] = symbols
    body = np.fft.ifft(grid, axis=1) * carrier.fft_size / np.sqrt(carrier.subcarriers)

    # raised-cosine edges overlapped inside the cyclic prefix keep the sidelobes out of the neighbour channel
    overlap = carrier.fft_size // 32
    ramp = 0.5 - 0.5 * np.cos(np.pi * (np.arange(overlap) + 0.5) / overlap)
    total = sum(carrier.cyclic_prefix[0 if index % 7 == 0 else 1] for index in range(len(body))) + body.size
    output = np.zeros(total + overlap, complex)
    position = 0
    for index, symbol in enumerate(body):
        prefix = carrier.cyclic_prefix[0 if index % 7 == 0 else 1]
        block = np.r_[symbol[-prefix:], symbol, symbol[:overlap]]
        block[:overlap] *= ramp
        block[-overlap:] *= ramp[::-1]
        output[position:position + len(block)] += block
        position += prefix + carrier.fft_size
    return output[:total]


def demodulate(carrier, signal, slots):
    starts = carrier.symbol_starts(slots)
    frames = np.stack([signal[start:start + carrier.fft_size] for start in starts])
    spectrum = np.fft.fft(frames, axis=1) * np.sqrt(carrier.subcarriers) / carrier.fft_size
    return spectrum[:, carrier.bins()]


def generate(variant, antennas, slots, rms, seed):
    """Full-load 64-QAM carriers, one per antenna, as int16 I/Q and their symbols."""
    carrier = CARRIERS[variant]
    samples = []
    symbols = []
    for antenna in range(antennas):
        rng = np.random.default_rng([seed, antenna])
        data = ofdm_symbols(carrier, slots, rng)
        wave = modulate(carrier, data) * rms
        peak = max(np.abs(wave.real).max(), np.abs(wave.imag).max())
        if peak > 32767:
            raise ValueError(f"carrier clips at 16 bits (peak {peak:.0f}) at rms {rms}")
        samples.append(np.round(wave.real) + 1j * np.round(wave.imag))
        symbols.append(data)
    return np.array(samples), np.array(symbols)
