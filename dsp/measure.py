import numpy as np

from . import lte


def lowpass(taps, cutoff, beta):
    n = np.arange(taps) - (taps - 1) / 2
    h = 2 * cutoff * np.sinc(2 * cutoff * n) * np.kaiser(taps, beta)
    return h / h.sum()


# measurement decimator, 97 taps so that its delay is a whole carrier sample
DECIMATOR = lowpass(97, 0.125, 9.0)


def par(signal, probability=1e-4):
    """Peak to average power ratio in dB at the given point of the power CCDF."""
    power = np.abs(np.ravel(signal)) ** 2
    level = np.quantile(power, 1 - probability)
    return float(10 * np.log10(level / power.mean()))


def decimate(signal, factor):
    delay = (len(DECIMATOR) - 1) // 2
    return np.convolve(signal, DECIMATOR)[delay:delay + len(signal):factor]


def evm(variant, signal, symbols, slots, factor):
    """rms EVM in percent of a core-rate signal aligned to the carrier, after one complex gain."""
    carrier = lte.CARRIERS[variant]
    baseband = decimate(signal, factor)
    received = lte.demodulate(carrier, baseband, slots)
    reference = symbols
    # drop the first and last symbols, which hold the filter and pipeline edges
    received = received[1:-1]
    reference = reference[1:-1]
    gain = np.vdot(reference, received) / np.vdot(reference, reference)
    error = received / gain - reference
    return float(100 * np.sqrt(np.sum(np.abs(error) ** 2) / np.sum(np.abs(reference) ** 2)))


def blackman_harris(length):
    n = np.arange(length) / length
    a = (0.35875, 0.48829, 0.14128, 0.01168)
    return a[0] - a[1] * np.cos(2 * np.pi * n) + a[2] * np.cos(4 * np.pi * n) - a[3] * np.cos(6 * np.pi * n)


def spectrum(signal, rate, segment=4096):
    window = blackman_harris(segment)
    hops = range(0, len(signal) - segment + 1, segment // 2)
    power = np.zeros(segment)
    for start in hops:
        power += np.abs(np.fft.fft(signal[start:start + segment] * window)) ** 2
    frequency = np.fft.fftfreq(segment, 1 / rate)
    order = np.argsort(frequency)
    return frequency[order], power[order] / len(hops)


def aclr(variant, signal, rate):
    """Adjacent channel leakage ratios (lower, upper) in dB against an E-UTRA neighbour of equal bandwidth."""
    carrier = lte.CARRIERS[variant]
    rows = np.atleast_2d(signal)
    frequency = spectrum(rows[0], rate)[0]
    power = sum(spectrum(row, rate)[1] for row in rows)
    width = 0.9 * carrier.bandwidth

    def band(centre):
        return power[np.abs(frequency - centre) <= width / 2].sum()

    main = band(0.0)
    return (float(10 * np.log10(main / band(-carrier.bandwidth))),
            float(10 * np.log10(main / band(carrier.bandwidth))))
