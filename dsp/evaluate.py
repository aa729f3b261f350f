import argparse
import json
import sys
import time

import numpy as np

from . import adapt, amplifier, arith, lte, measure, runner

INPUT_RMS_DBFS = -15.0
PAR_BAR = 7.5
EVM_BAR = 4.0


class Plan:
    def __init__(self, short, scale_rule="inverse", cutoff_mhz=3.1, beta=6.0, design_par=7.40):
        self.short = short
        self.slots = 1 if short else 10
        self.training_slots = 1 if short else 4
        self.learning_rounds = 2 if short else 3
        self.design_par = design_par
        self.pass1_offset_db = 0.3
        # cutoff given for the 5 MHz carrier at 30.72 MS/s, the same fraction of the rate in variant B
        self.pulse_cutoff = cutoff_mhz / 30.72
        self.pulse_beta = beta
        self.scale_rule = scale_rule


def antennas(variant):
    return 8 if variant == "A" else 4


def carriers(variant, slots, seed):
    rms = 32767 * 10 ** (INPUT_RMS_DBFS / 20)
    return lte.generate(variant, antennas(variant), slots, rms, seed)


def rms(signal):
    return float(np.sqrt(np.mean(np.abs(signal) ** 2)))


def run_passes(core, settings):
    first = [arith.cfr_pass(x, settings[0])[0] for x in core]
    second = [arith.cfr_pass(x, settings[1])[0] for x in first]
    return np.array(first), np.array(second)


def with_tables(setting):
    return dict(setting, tables=np.array([arith.expand(c) for c in setting["coefficients"][0]]))


class Adaptation:
    """What the host software does from its captures: tables, coefficients, thresholds and pulse."""

    def __init__(self, plan, core, model):
        self.plan = plan
        self.core = core
        self.model = model
        self.pulse = adapt.design_pulse(plan.pulse_cutoff, plan.pulse_beta)
        self.tables = adapt.identity_tables()
        self.coefficients = [adapt.identity_coefficients(), adapt.identity_coefficients()]
        self.log = []

    def settings(self, threshold):
        count = self.core.shape[0]
        thresholds = (threshold * 10 ** (self.plan.pass1_offset_db / 20), threshold)
        result = []
        source = self.core
        for number in range(2):
            tables = np.array([arith.expand(c) for c in self.coefficients[number]])
            largest = int(np.max(arith.predict(np.concatenate(source), tables)))
            setting = adapt.pass_setting(thresholds[number], [self.coefficients[number]] * count, self.pulse, largest,
                                         self.plan.scale_rule)
            result.append(with_tables(setting))
            if number == 0:
                source = np.array([arith.cfr_pass(x, result[0])[0] for x in self.core])
        return result

    def threshold_for(self, par):
        reference = np.concatenate(self.core)
        return rms(arith.predistort(reference, self.tables)) * 10 ** (par / 20)

    def learn(self):
        threshold = self.threshold_for(self.plan.design_par)
        for round_number in range(self.plan.learning_rounds):
            settings = self.settings(threshold)
            first, second = run_passes(self.core, settings)
            span = np.concatenate(second)[: 1 << 18]
            self.tables, history = adapt.learn_predistorter(span, self.model, tables=self.tables)
            sources = (np.concatenate(self.core), np.concatenate(first))
            for number, source in enumerate(sources):
                target = arith.predistort(source, self.tables)
                self.coefficients[number] = adapt.fit_predictor(source, target, settings[number]["t"])
            output = arith.predistort(np.concatenate(second), self.tables)
            threshold = rms(output) * 10 ** (self.plan.design_par / 20)
            self.log.append({"round": round_number, "dpd_residual_db": [round(h, 1) for h in history],
                             "par_dpd_db": round(measure.par(output), 2)})
        return threshold

    def search(self, low, high, steps=8):
        """Largest threshold whose predistorter output stays within the design PAR on the training set."""
        best = None
        for _ in range(steps):
            middle = 0.5 * (low + high)
            settings = self.settings(middle)
            second = run_passes(self.core, settings)[1]
            par = measure.par(arith.predistort(np.concatenate(second), self.tables))
            if par <= self.plan.design_par:
                best, low = settings, middle
            else:
                high = middle
        if best is None:
            raise RuntimeError(f"no threshold down to {low:.0f} meets the design PAR on the training set")
        return best


def evaluate(variant, name, plan, binary, work):
    model = amplifier.AMPLIFIERS[name]
    rate = lte.CARRIERS[variant].rate * 4
    started = time.time()

    training, _ = carriers(variant, plan.training_slots, seed=101)
    host = Adaptation(plan, np.array([arith.interpolate(x) for x in training]), model)
    nominal = host.learn()
    # the short case has too few samples for a 0.01 % search, so it keeps the learned threshold
    settings = host.settings(nominal) if plan.short else host.search(0.85 * nominal, 1.10 * nominal)

    signal, symbols = carriers(variant, plan.slots, seed=202)
    count = signal.shape[0]
    out = runner.run(binary, f"{work}/{variant}_{name}", variant, signal, settings,
                     [host.tables] * count)
    factor = 4
    edge = 64

    interp = np.array([arith.interpolate(x) for x in signal])
    cfr2 = out["cfr2"][:, :interp.shape[1]]
    dpd = out["dpd"][:, edge:-edge]
    dac = out["dac"][:, 256:-edge]

    evm = [measure.evm(variant, y, s, plan.slots, factor) for y, s in zip(cfr2, symbols)]
    floor = [measure.evm(variant, y, s, plan.slots, factor) for y, s in zip(interp, symbols)]
    amplified = np.array([model(y / adapt.FULL_SCALE) for y in dac])
    plain = np.array([model(y / adapt.FULL_SCALE) for y in cfr2[:, 256:-edge]])
    amplified_evm = [measure.evm(variant, model(y / adapt.FULL_SCALE), s, plan.slots, factor)
                     for y, s in zip(out["dpd"][:, :interp.shape[1]], symbols)]
    compression, am_pm = amplifier.characteristic(model, settings[1]["t"] / adapt.FULL_SCALE)
    stats = out["stats"]
    samples = int(cfr2.size)

    result = {
        "variant": variant,
        "amplifier": name,
        "amplifier_parameters": model.parameters(),
        "antennas": count,
        "core_samples": samples,
        "dac_rate_msps": rate / 1e6,
        "input_rms_dbfs": INPUT_RMS_DBFS,
        "input_peak_dbfs": round(20 * np.log10(np.max(np.abs(np.r_[signal.real.ravel(), signal.imag.ravel()])) / 32767), 2),
        "par_input_db": round(measure.par(interp), 2),
        "par_cfr_db": round(measure.par(cfr2), 2),
        "par_dpd_db": round(measure.par(dpd), 2),
        "evm_cfr_percent": round(float(np.sqrt(np.mean(np.square(evm)))), 2),
        "evm_floor_percent": round(float(np.sqrt(np.mean(np.square(floor)))), 3),
        "evm_amplifier_percent": round(float(np.sqrt(np.mean(np.square(amplified_evm)))), 2),
        "peaks": [int(stats[1][:, 0].sum()), int(stats[2][:, 0].sum())],
        "dropped": [int(stats[1][:, 1].sum()), int(stats[2][:, 1].sum())],
        "aclr_input_db": [round(v, 1) for v in measure.aclr(variant, interp, rate)],
        "aclr_cfr_db": [round(v, 1) for v in measure.aclr(variant, cfr2, rate)],
        "aclr_amplifier_without_dpd_db": [round(v, 1) for v in measure.aclr(variant, plain, rate)],
        "aclr_amplifier_with_dpd_db": [round(v, 1) for v in measure.aclr(variant, amplified, rate)],
        "compression_at_threshold_db": round(compression, 2),
        "am_pm_at_threshold_deg": round(am_pm, 2),
        "threshold": [settings[0]["t"], settings[1]["t"]],
        "threshold_dbfs": [round(20 * np.log10(s["t"] / 32767), 2) for s in settings],
        "scale_shift": [settings[0]["k"], settings[1]["k"]],
        "pulse": host.pulse,
        "predictor": [[[int(c.real), int(c.imag)] for c in host.coefficients[p].ravel()] for p in range(2)],
        "learning": host.log,
        "seconds": round(time.time() - started, 1),
    }
    return result, out, settings, host, signal


def check_short(result, out, settings, host, signal, variant):
    """Sanity bars for the short case: the chain runs and the figures are plausible."""
    failures = []
    reference = runner.reference(variant, signal, settings, [host.tables] * signal.shape[0])
    for name in ("cfr1", "cfr2", "dpd"):
        if not np.array_equal(reference[name], out[name][:, :reference[name].shape[1]]):
            failures.append(f"{name} of the model differs from the formats arithmetic")
    if result["par_input_db"] - result["par_cfr_db"] < 1.0:
        failures.append("CFR lowers the PAR by less than 1 dB")
    if not 0.5 < result["evm_cfr_percent"] < 6.0:
        failures.append(f"EVM {result['evm_cfr_percent']} % outside 0.5 to 6")
    if result["evm_floor_percent"] > 0.3:
        failures.append(f"EVM floor {result['evm_floor_percent']} % above 0.3")
    if result["par_dpd_db"] > 8.5:
        failures.append(f"PAR after the predistorter {result['par_dpd_db']} dB above 8.5")
    if min(result["aclr_amplifier_with_dpd_db"]) < min(result["aclr_amplifier_without_dpd_db"]) + 3:
        failures.append("predistortion improves the ACLR by less than 3 dB")
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--runner", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--short", action="store_true")
    parser.add_argument("--variants", default="AB")
    parser.add_argument("--amplifiers", default="memoryless,memory")
    parser.add_argument("--par-bar", type=float, default=PAR_BAR)
    parser.add_argument("--evm-bar", type=float, default=EVM_BAR)
    parser.add_argument("--scale-rule", choices=("formats", "inverse"), default="inverse")
    parser.add_argument("--pulse-cutoff", type=float, default=3.1, help="MHz for the 5 MHz carrier")
    parser.add_argument("--pulse-beta", type=float, default=6.0)
    parser.add_argument("--design-par", type=float, default=7.40)
    arguments = parser.parse_args(argv)

    plan = Plan(arguments.short, arguments.scale_rule, arguments.pulse_cutoff, arguments.pulse_beta, arguments.design_par)
    results = []
    failures = []
    cases = [(variant, name) for variant in arguments.variants for name in arguments.amplifiers.split(",")]
    failed = 0
    for variant, name in cases:
        problems = []
        try:
            result, out, settings, host, signal = evaluate(variant, name, plan, arguments.runner, arguments.work)
        except Exception as error:
            problems.append(str(error))
        else:
            result["passed"] = bool(result["par_dpd_db"] <= arguments.par_bar and
                                    result["evm_cfr_percent"] < arguments.evm_bar)
            results.append(result)
            if arguments.short:
                problems += check_short(result, out, settings, host, signal, variant)
            elif not result["passed"]:
                problems.append(f"PAR {result['par_dpd_db']} dB against {arguments.par_bar}, "
                                f"EVM {result['evm_cfr_percent']} % against {arguments.evm_bar}")
            print(f"{variant} {name:10s} PAR in {result['par_input_db']:5.2f} cfr {result['par_cfr_db']:5.2f} "
                  f"dpd {result['par_dpd_db']:5.2f} dB  EVM {result['evm_cfr_percent']:4.2f} %  "
                  f"peaks {result['peaks']} dropped {result['dropped']}  "
                  f"ACLR {min(result['aclr_amplifier_without_dpd_db']):.1f} -> "
                  f"{min(result['aclr_amplifier_with_dpd_db']):.1f} dB  "
                  f"compression {result['compression_at_threshold_db']:.2f} dB {result['am_pm_at_threshold_deg']:.1f} deg",
                  flush=True)
        failures += [f"{variant} {name}: {text}" for text in problems]
        failed += bool(problems)

    settings_used = {"scale_rule": plan.scale_rule, "pulse_cutoff_fraction": plan.pulse_cutoff,
                     "pulse_beta": plan.pulse_beta, "design_par_db": plan.design_par,
                     "pass1_offset_db": plan.pass1_offset_db, "slots": plan.slots,
                     "training_slots": plan.training_slots}
    with open(arguments.json, "w") as out:
        json.dump({"generator": "dsp/evaluate.py", "par_bar_db": arguments.par_bar,
                   "evm_bar_percent": arguments.evm_bar, "short": arguments.short, "plan": settings_used,
                   "results": results, "failures": failures}, out, indent=1)
    for text in failures:
        print("FAIL", text)
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
