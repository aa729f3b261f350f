import numpy as np

from . import arith

FULL_SCALE = 32768.0


def delayed(signal, tap):
    return np.r_[np.zeros(tap, signal.dtype), signal[:len(signal) - tap]]


def memory_basis(signal, taps, powers):
    """Columns x(n-m) |x(n-m)|^k for every tap m and every power k."""
    amplitude = np.abs(signal)
    columns = []
    for tap in range(taps):
        for power in powers:
            columns.append(delayed(signal * amplitude ** power, tap))
    return np.stack(columns, axis=1)


def solve(basis, target, weight=None):
    if weight is not None:
        root = np.sqrt(weight)
        basis = basis * root[:, None]
        target = target * root
    scale = np.linalg.norm(basis, axis=0)
    scale[scale == 0] = 1
    return np.linalg.lstsq(basis / scale, target, rcond=None)[0] / scale


def quantize_gain(values, bits=17):
    scaled = np.round(np.asarray(values) * arith.GAIN_UNITY)
    return arith.sat(scaled.real, bits) + 1j * arith.sat(scaled.imag, bits)


# predistorter

def identity_tables():
    tables = np.zeros((4, arith.TABLE_SIZE), complex)
    tables[0] = arith.GAIN_UNITY
    return tables


def tables_from_polynomial(coefficients, powers, limit):
    """Per-tap gain polynomials in |x| evaluated at the bin centres, held flat above limit."""
    centre = (np.arange(arith.TABLE_SIZE) + 0.5) / arith.TABLE_SIZE
    grid = np.minimum(centre, limit)[:, None] ** np.asarray(powers)[None, :]
    count = len(powers)
    gains = np.stack([grid @ coefficients[tap * count:(tap + 1) * count] for tap in range(4)])
    return quantize_gain(gains)


def learn_predistorter(signal, amplifier, iterations=4, powers=tuple(range(8)), tables=None):
    """Indirect learning on the bit-exact predistorter output against an amplifier of unity gain."""
    tables = identity_tables() if tables is None else tables
    history = []
    for _ in range(iterations):
        drive = arith.predistort(signal, tables) / FULL_SCALE
        output = amplifier(drive)
        coefficients = solve(memory_basis(output, 4, powers), drive)
        limit = np.quantile(np.abs(output), 1 - 1e-5)
        tables = tables_from_polynomial(coefficients, powers, limit)
        residual = amplifier(arith.predistort(signal, tables) / FULL_SCALE) - signal / FULL_SCALE
        history.append(10 * np.log10(np.mean(np.abs(residual) ** 2) / np.mean(np.abs(signal / FULL_SCALE) ** 2)))
    return tables, history


# predictor

def identity_coefficients():
    return np.array([[arith.GAIN_UNITY, 0, 0], [0, 0, 0]], complex)


def fit_predictor(signal, target, threshold):
    """Orders 1, 3 and 5 over two taps. The weight centres on the threshold, where both the peak
    decision and the scale read the curve."""
    x = signal / FULL_SCALE
    basis = memory_basis(x, 2, [0, 2, 4])
    level = np.abs(target)
    weight = 1e-3 + np.exp(-0.5 * ((level - threshold) / (0.15 * threshold)) ** 2)
    solution = solve(basis, target / FULL_SCALE, weight)
    coefficients = np.round(solution.reshape(2, 3) * arith.GAIN_UNITY)
    if np.max(np.abs(np.r_[coefficients.real, coefficients.imag])) >= 1 << 23:
        raise ValueError("predictor coefficient outside 24 bits")
    return coefficients


# cancellation

def design_pulse(cutoff, beta):
    """Kaiser-windowed sinc, cutoff as a fraction of the antenna rate, as 17 half values with unity 1024."""
    n = np.arange(arith.PULSE_TAPS) - arith.PULSE_HALF
    pulse = np.sinc(2 * cutoff * n) * np.kaiser(arith.PULSE_TAPS, beta)
    half = np.round(1024 * pulse[:arith.PULSE_HALF + 1] / pulse[arith.PULSE_HALF]).astype(int)
    return [int(v) for v in half]


def static_curve(coefficients):
    """Predictor output amplitude against a constant input amplitude, both in sample units, kept monotonic."""
    amplitude = np.linspace(0, FULL_SCALE, 4097)
    power = (amplitude / FULL_SCALE) ** 2
    gain = coefficients.sum(axis=0) / arith.GAIN_UNITY
    output = amplitude * np.abs(gain[0] + power * (gain[1] + power * gain[2]))
    rising = np.flatnonzero(np.diff(output) <= 0)
    end = rising[0] + 1 if len(rising) else len(output)
    return amplitude[:end], output[:end]


def scale_table(t, t2, k, coefficients=None):
    """Without coefficients the fill of the formats, 1 - T/|p|. With them the cancellation that brings the
    predicted peak to T through the predictor's static curve, 1 - f^-1(T)/f^-1(|p|)."""
    index = np.arange(arith.TABLE_SIZE)
    magnitude = np.sqrt(t2 + (index + 0.5) * 2.0 ** k)
    if coefficients is None:
        value = 1 - t / magnitude
    else:
        amplitude, output = static_curve(coefficients)

        def inverse(level):
            return np.where(level <= output[-1], np.interp(level, output, amplitude), amplitude[-1] * level / output[-1])

        value = 1 - inverse(t) / inverse(magnitude)
    return [int(v) for v in np.clip(np.round(4096 * value), 0, 4095)]


def scale_shift(t2, largest):
    """Smallest K that keeps the largest expected P2 inside the 256 bins."""
    for k in range(32):
        if (largest - t2) >> k <= 255:
            return k
    raise ValueError("P2 range does not fit the scale table")


def pass_setting(threshold, coefficients, pulse, largest_p2, rule="formats"):
    t = int(round(threshold))
    t2 = t * t
    if t >= 1 << 17 or t2 >= 1 << 32:
        raise ValueError(f"threshold {t} outside its register")
    k = scale_shift(t2, max(largest_p2, t2))
    return {"enable": True, "t": t, "t2": t2, "k": k, "pulse": pulse,
            "scale": scale_table(t, t2, k, None if rule == "formats" else coefficients[0]),
            "coefficients": coefficients}
