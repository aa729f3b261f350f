# samples are complex128 arrays of integers, exact below 2^53
import numpy as np

HB1 = (81215, -21761, 8249, -2757, 635, -45)
HB2 = (79502, -17387, 3421)
PULSE_HALF = 16
PULSE_TAPS = 2 * PULSE_HALF + 1
CONTEXTS = 2
GAIN_UNITY = 16384
SCALE_UNITY = 4096
TABLE_SIZE = 256


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return np.clip(value, -high - 1, high)


def parts(signal):
    return np.real(signal).astype(np.int64), np.imag(signal).astype(np.int64)


def join(i, q):
    return i.astype(float) + 1j * q.astype(float)


def halfband(u, taps):
    count = len(taps)
    padded = np.r_[np.zeros(count, np.int64), u, np.zeros(count, np.int64)]
    total = np.zeros(len(u), np.int64)
    for index, c in enumerate(taps):
        earlier = padded[count - index:count - index + len(u)]
        later = padded[count + 1 + index:count + 1 + index + len(u)]
        total += c * (earlier + later)
    v = np.empty(2 * len(u), np.int64)
    v[0::2] = u
    v[1::2] = sat((total + (1 << 16)) >> 17, 16)
    return v


def interpolate(signal):
    # zeros follow the last input, as in the model, so the tail of the first stage reaches the second
    i, q = parts(np.r_[signal, np.zeros(8)])
    for taps in (HB1, HB2):
        i, q = halfband(i, taps), halfband(q, taps)
    return join(i, q)[:4 * len(signal)]


def delayed(values, tap):
    return np.r_[np.zeros(tap, values.dtype), values[:len(values) - tap]]


def gain_product(xi, xq, table, address):
    gi, gq = parts(table[address])
    return xi * gi - xq * gq, xi * gq + xq * gi


def predictor_address(xi, xq):
    return np.minimum(255, ((xi >> 6) ** 2 + (xq >> 6) ** 2) >> 10)


def predistorter_address(xi, xq):
    v = ((xi >> 4) ** 2 + (xq >> 4) ** 2) >> 6
    root = np.floor(np.sqrt(v.astype(float))).astype(np.int64)
    root -= (root * root > v)
    root += ((root + 1) * (root + 1) <= v)
    return np.minimum(255, root)


def taps_sum(signal, tables, address_of):
    xi, xq = parts(signal)
    address = address_of(xi, xq)
    re = np.zeros(len(xi), np.int64)
    im = np.zeros(len(xi), np.int64)
    for tap, table in enumerate(tables):
        r, m = gain_product(delayed(xi, tap), delayed(xq, tap), table, delayed(address, tap))
        re += r
        im += m
    return re, im


def predict(signal, tables):
    re, im = taps_sum(signal, tables, predictor_address)
    pi = sat((re + (1 << 13)) >> 14, 17)
    pq = sat((im + (1 << 13)) >> 14, 17)
    return pi * pi + pq * pq


def expand(coefficients):
    """Table expander: three complex coefficients of 24-bit parts to a 256-entry gain table."""
    u = (2 * np.arange(TABLE_SIZE, dtype=np.int64) + 1) * 128
    u2 = (u * u) >> 16

    def part(c):
        return sat(c[0] + ((c[1] * u) >> 16) + ((c[2] * u2) >> 16), 17)

    ci, cq = parts(np.asarray(coefficients))
    return join(part(ci), part(cq))


def find_peaks(power, threshold_squared):
    padded = np.r_[0, 0, power, 0, 0]
    n = len(power)
    middle = padded[2:2 + n]
    candidate = (middle > threshold_squared) & (middle > padded[1:1 + n]) & (middle > padded[0:n])
    candidate &= (middle >= padded[3:3 + n]) & (middle >= padded[4:4 + n])
    return np.flatnonzero(candidate)


def allocate(peaks):
    """Peaks that win a pulse context, in sample order, and the number dropped."""
    last = [None] * CONTEXTS
    taken = []
    for n in peaks:
        for context in range(CONTEXTS):
            if last[context] is None or n - last[context] >= PULSE_TAPS:
                last[context] = n
                taken.append(n)
                break
    return np.array(taken, np.int64), len(peaks) - len(taken)


def cfr_pass(signal, setting):
    """One pass. setting: tables (2,256), t2, k, scale (256,), pulse (17,) integers, enable."""
    if not setting["enable"]:
        return signal, 0, 0
    power = predict(signal, setting["tables"])
    peaks = find_peaks(power, setting["t2"])
    taken, dropped = allocate(peaks)
    xi, xq = parts(signal)
    index = np.minimum(255, (power[taken] - setting["t2"]) >> setting["k"])
    scale = np.asarray(setting["scale"], np.int64)[index]
    ci = np.zeros(len(xi), np.int64)
    cq = np.zeros(len(xi), np.int64)
    ci[taken] = sat((xi[taken] * scale + (1 << 15)) >> 16, 12)
    cq[taken] = sat((xq[taken] * scale + (1 << 15)) >> 16, 12)
    half = np.asarray(setting["pulse"], np.int64)
    pulse = np.r_[half, half[-2::-1]]
    acc_i = np.convolve(ci, pulse)[PULSE_HALF:PULSE_HALF + len(xi)]
    acc_q = np.convolve(cq, pulse)[PULSE_HALF:PULSE_HALF + len(xi)]
    yi = sat(xi - ((acc_i + 32) >> 6), 16)
    yq = sat(xq - ((acc_q + 32) >> 6), 16)
    return join(yi, yq), len(peaks), dropped


def predistort(signal, tables):
    re, im = taps_sum(signal, tables, predistorter_address)
    return join(sat((re + (1 << 13)) >> 14, 16), sat((im + (1 << 13)) >> 14, 16))
