import numpy as np


class Memoryless:
    """Rapp AM/AM with Saleh AM/PM. Amplitudes are in DAC full-scale units, small-signal gain is one."""

    def __init__(self, saturation, smoothness, phase_alpha, phase_beta):
        self.saturation = saturation
        self.smoothness = smoothness
        self.phase_alpha = phase_alpha
        self.phase_beta = phase_beta

    def curve(self, amplitude):
        p = self.smoothness
        output = amplitude / (1 + (amplitude / self.saturation) ** (2 * p)) ** (1 / (2 * p))
        phase = self.phase_alpha * amplitude ** 2 / (1 + self.phase_beta * amplitude ** 2)
        return output, phase

    def __call__(self, signal):
        amplitude = np.abs(signal)
        output, phase = self.curve(amplitude)
        gain = np.where(amplitude > 0, output / np.maximum(amplitude, 1e-30), 1.0)
        return signal * gain * np.exp(1j * phase)

    def parameters(self):
        return {"model": "Rapp AM/AM, Saleh AM/PM", "saturation_fs": self.saturation,
                "smoothness": self.smoothness, "am_pm_alpha_rad": self.phase_alpha,
                "am_pm_beta_per_fs2": self.phase_beta}


class WienerHammerstein:
    """Input filter, memoryless core, output filter, both filters with unity gain at DC."""

    def __init__(self, core, input_taps, output_taps):
        self.core = core
        self.input_taps = np.asarray(input_taps, complex) / np.sum(input_taps)
        self.output_taps = np.asarray(output_taps, complex) / np.sum(output_taps)

    def curve(self, amplitude):
        return self.core.curve(amplitude)

    def __call__(self, signal):
        inner = np.convolve(signal, self.input_taps)[:len(signal)]
        return np.convolve(self.core(inner), self.output_taps)[:len(signal)]

    def parameters(self):
        def taps(values):
            return [[round(v.real, 6), round(v.imag, 6)] for v in values]
        return {"model": "Wiener-Hammerstein", "core": self.core.parameters(),
                "input_taps": taps(self.input_taps), "output_taps": taps(self.output_taps)}


# the taps are per DAC sample, so the memory of the second model spans half the time in variant B
AMPLIFIERS = {
    "memoryless": Memoryless(saturation=0.47, smoothness=2.0, phase_alpha=0.70, phase_beta=1.0),
    "memory": WienerHammerstein(Memoryless(saturation=0.47, smoothness=2.0, phase_alpha=0.95, phase_beta=1.0),
                                input_taps=[1.0, -0.10 + 0.05j, 0.02j],
                                output_taps=[1.0, 0.08 - 0.06j, -0.02]),
}


def characteristic(model, amplitude):
    """Gain compression in dB and AM/PM in degrees of the static curve at one input amplitude."""
    output, phase = model.curve(np.asarray(amplitude, float))
    return float(20 * np.log10(amplitude / output)), float(np.degrees(phase))
