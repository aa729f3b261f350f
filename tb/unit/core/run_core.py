#!/usr/bin/env python3

import argparse
import math
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))

# loop cycles from the edge that takes the input strobe to the edge that takes
# the output strobe of the same sample
LATENCY = {
    ("interp", 0): 110,
    ("interp", 1): 65,
    ("cfr_pass", 0): 106,
    ("cfr_pass", 1): 79,
}

# CFR_STATE bits
IDLE = 1 << 9
TAKEN = 1 << 8
CHANGED = 1 << 31
# ticks after the last enabled one until the pass is idle
IDLE_TICKS = 40

STREAM_TIMES = 1200
TAIL_FRAMES = 4
LTE_STREAM_TIMES = 3000
LTE_REUSES = 10


class Failure(Exception):
    pass


def run(command, **kwargs):
    result = subprocess.run(command, capture_output=True, text=True, **kwargs)
    if result.returncode != 0:
        raise Failure(f"{' '.join(command[:3])} failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return result


def stimulus(rng, variant, path):
    frames = STREAM_TIMES // 5
    frame = 40000
    lines = []
    for f in range(frames + TAIL_FRAMES):
        # one filler frame and a trailing run of zero frames
        gap = f == 37
        quiet = gap or f >= frames
        for t in range(5):
            if quiet:
                words = [0] * 16
            else:
                z = rng.normal(0.0, 5200.0, 16)
                if rng.random() < 0.03:
                    z[rng.integers(0, 16)] = rng.choice([-1, 1]) * rng.uniform(20000, 32767)
                words = [int(np.clip(round(v), -32768, 32767)) for v in z]
            lines.append(f"{frame & 0xFFFF} {int(t == 0)} {int(gap)} " + " ".join(map(str, words)))
        frame += 1
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(lines)


def lte_stimulus(rng, variant, path, stream_times=LTE_STREAM_TIMES, rms=9000.0):
    """Full-load 64-QAM OFDM on every antenna, 5 MHz (A) or 10 MHz (B) in LTE numerology."""
    rate = 1 + variant
    size, used, prefix = 512 * rate, 300 * rate, 36 * rate
    samples = stream_times * rate
    levels = np.array([-7, -5, -3, -1, 1, 3, 5, 7]) / math.sqrt(42.0)
    antennas = []
    for _ in range(8 // rate):
        parts, length = [], 0
        while length < samples:
            bins = np.zeros(size, complex)
            data = rng.choice(levels, used) + 1j * rng.choice(levels, used)
            bins[1:used // 2 + 1] = data[:used // 2]
            bins[-(used // 2):] = data[used // 2:]
            symbol = np.fft.ifft(bins) * size / math.sqrt(used)
            parts.append(np.concatenate([symbol[-prefix:], symbol]))
            length += size + prefix
        antennas.append(np.concatenate(parts)[:samples] * rms)
    streams = []
    for signal in antennas:
        for phase in range(rate):
            streams.append(signal[phase::rate])
    frames = stream_times // 5
    frame = 40000
    lines = []
    for f in range(frames + TAIL_FRAMES):
        for t in range(5):
            if f >= frames:
                words = [0] * 16
            else:
                words = []
                for stream in streams:
                    value = stream[5 * f + t]
                    words += [int(np.clip(round(value.real), -32768, 32767)),
                              int(np.clip(round(value.imag), -32768, 32767))]
            lines.append(f"{frame & 0xFFFF} {int(t == 0)} 0 " + " ".join(map(str, words)))
        frame += 1
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(lines)


def pulse_shape(centre, width, pedestal=0.0):
    half = []
    for k in range(17):
        d = 16 - k
        window = pedestal + (1.0 - pedestal) * (0.5 + 0.5 * math.cos(math.pi * d / 17.0))
        value = centre * window * (1.0 if d == 0 else math.sin(math.pi * d / width) / (math.pi * d / width))
        half.append(int(round(value)))
    return half


def tables(rng, strength):
    """Predictor gains per stream, tap and bank, 17-bit I and Q."""
    result = {}
    for s in range(8):
        for b in range(2):
            i = np.arange(256)
            amp = 1.0 + strength * (0.3 + 0.1 * s + 0.2 * b) * (i / 255.0) ** 2
            phase = strength * (0.2 + 0.05 * s - 0.1 * b) * (i / 255.0)
            g0 = np.round(16384 * amp * np.exp(1j * phase))
            g1 = np.round(16384 * strength * (0.05 + 0.01 * s) * np.exp(1j * (1.0 + b)) * (i / 255.0))
            g0i = np.clip(g0.real, -65536, 65535).astype(int)
            g0q = np.clip(g0.imag, -65536, 65535).astype(int)
            g1i = np.clip(g1.real, -65536, 65535).astype(int)
            g1q = np.clip(g1.imag, -65536, 65535).astype(int)
            # the 17-bit extremes, in entries that large samples reach
            if b == 1 and s % 3 == 0:
                g0i[250], g0q[250] = 65535, -65536
                g1i[251], g1q[251] = -65536, 65535
            result[(s, 0, b)] = (g0i, g0q)
            result[(s, 1, b)] = (g1i, g1q)
    return result


def scale_table(model, t, t2, k):
    out = run([model, "scale-table", str(t), str(t2), str(k)]).stdout.split()
    if len(out) != 256:
        raise Failure("scale-table did not give 256 values")
    return [int(v) for v in out]


def write_config(path, variant, passes, model):
    with open(path, "w") as handle:
        handle.write(f"variant {variant}\n")
        for p, setting in passes.items():
            handle.write(f"cfr{p} enable {int(setting['enable'])}\n")
            handle.write(f"cfr{p} t {setting['t']}\ncfr{p} t2 {setting['t2']}\ncfr{p} k {setting['k']}\n")
            handle.write(f"cfr{p} pulse " + " ".join(map(str, setting["pulse"])) + "\n")
            handle.write(f"cfr{p} scale " + " ".join(map(str, setting["scale"])) + "\n")
            for (s, m, b), (gi, gq) in setting["tables"].items():
                pairs = " ".join(f"{a} {c}" for a, c in zip(gi, gq))
                handle.write(f"cfr{p} table {s} {m} {b} {pairs}\n")


def write_setup(path, index, setting):
    base = 0x100 * (index + 1)
    lines = []
    for (s, m, b), (gi, gq) in setting["tables"].items():
        for k in range(256):
            addr = (index << 13) | (s << 10) | (m << 9) | (b << 8) | k
            lines.append(f"table {addr} {gi[k] & 0x1FFFF} {gq[k] & 0x1FFFF}")
    # CFR_PULSE keeps every word through a loop reset, hc[16] included
    if setting.get("loop_reset"):
        pattern = [(0x1A5 + 0x0C3 * k + 0x111 * index) & 0xFFF for k in range(16)] + [0xD5D ^ index]
        for k, value in enumerate(pattern):
            lines.append(f"write {base + 0x10 + k} {value} 0")
        for k, value in enumerate(pattern):
            lines.append(f"read {base + 0x10 + k} 0 {value}")
        lines.append("reset 0 0 0")
        for k, value in enumerate(pattern):
            lines.append(f"read {base + 0x10 + k} 0 {value}")
    lines.append(f"write {base + 1} {setting['t']} 0")
    lines.append(f"write {base + 2} {setting['t2']} 0")
    lines.append(f"write {base + 3} {setting['k']} 0")
    for k, value in enumerate(setting["pulse"]):
        lines.append(f"write {base + 0x10 + k} {value & 0xFFF} 0")
    for k, value in enumerate(setting["scale"]):
        lines.append(f"write {0x1000 + 0x100 * index + k} {value} 0")
    # The loop reset clears the thresholds and the shift but keeps the pulse
    # and the scale table, so the traffic after it needs only T, T2 and K
    # again to match the model.
    if setting.get("loop_reset"):
        lines.append("reset 0 0 0")
        for offset, value in ((0, 0), (1, 0), (2, 0), (3, 0), (6, IDLE)):
            lines.append(f"read {base + offset} 0 {value}")
        for k, value in enumerate(setting["pulse"]):
            lines.append(f"read {base + 0x10 + k} 0 {value & 0xFFF}")
        lines.append(f"write {base + 1} {setting['t']} 0")
        lines.append(f"write {base + 2} {setting['t2']} 0")
        lines.append(f"write {base + 3} {setting['k']} 0")
    lines.append(f"write {base} {int(setting['enable'])} 0")
    lines.append(f"read {base} 0 {int(setting['enable'])}")
    lines.append(f"read {base + 1} 0 {setting['t']}")
    lines.append(f"read {base + 2} 0 {setting['t2']}")
    lines.append(f"read {base + 3} 0 {setting['k']}")
    for k in (0, 7, 15, 16):
        lines.append(f"read {base + 0x10 + k} 0 {setting['pulse'][k] & 0xFFF}")
    # An enabled pass is not idle, so its settings refuse writes. No tick has
    # taken the enable yet.
    if setting["enable"]:
        lines.append(f"refused {base + 2} 12345 0")
        lines.append(f"refused {base + 0x10} 5 0")
        lines.append(f"refused {base + 0x20} 5 0")
        lines.append(f"read {base + 2} 0 {setting['t2']}")
        lines.append(f"read {base + 0x10} 0 {setting['pulse'][0] & 0xFFF}")
        lines.append(f"read {base + 0x20} 0 {setting['pulse'][16] & 0xFFF}")
    lines.append(f"read {base + 6} 0 {0 if setting['enable'] else IDLE}")
    # counters start cleared, the scale table reads as zero, and neither an
    # unnamed offset nor the other pass's block is answered
    lines.append(f"read {base + 4} 0 0")
    lines.append(f"read {base + 5} 0 0")
    lines.append(f"read {0x1000 + 0x100 * index + 7} 0 0")
    lines.append(f"silent {base + 7} 0 0")
    lines.append(f"silent {base + 0x21} 0 0")
    lines.append(f"silent {0x100 * (2 - index) + 1} 0 0")
    lines.append(f"silent {0x1000 + 0x100 * (1 - index)} 0 0")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_dump(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                rows.append([int(v) for v in line.split()])
    return rows


def read_rtl(path):
    rows, notes = [], {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                key, value = line[1:].split()
                notes[key] = int(value)
            elif line.strip():
                rows.append([int(v) for v in line.split()])
    return rows, notes


def compare(name, rtl_path, dump, latency, stats=None, bank=True, quiet=False):
    rows, notes = read_rtl(rtl_path)
    if "first" not in notes:
        raise Failure(f"{name}: no input was applied")
    first = notes["first"]
    by_cycle = {row[0]: row[1:] for row in rows}
    expected_cycle = first + latency
    if expected_cycle not in by_cycle:
        near = [c - first for c in by_cycle if abs(c - expected_cycle) < 6]
        raise Failure(f"{name}: no output tick {latency} cycles after the first input (ticks at {near})")
    # the first tick is the first sample, and the strobe never pauses
    early = [cycle for cycle in by_cycle if cycle < expected_cycle]
    if early:
        raise Failure(f"{name}: {len(early)} ticks before the first sample, from cycle {min(early)}")
    cycles = sorted(by_cycle)
    if any(b - a != 3 for a, b in zip(cycles, cycles[1:])):
        raise Failure(f"{name}: output strobe is not every third cycle")
    mismatches = 0
    for k, want in enumerate(dump):
        got = by_cycle.get(expected_cycle + 3 * k)
        if got is None:
            raise Failure(f"{name}: output tick {k} missing")
        want_fields = [want[1] & 0xFF] + want[2:]
        if not bank:
            # tags are set after the interpolator, which sends zero
            want_fields[3] = 0
        if got != want_fields:
            mismatches += 1
            if mismatches <= 5 and not quiet:
                print(f"{name}: tick {k}\n  rtl   {got}\n  model {want_fields}")
    if mismatches:
        raise Failure(f"{name}: {mismatches} of {len(dump)} ticks differ")
    if stats is not None:
        found, dropped = stats
        if notes.get("found") != found or notes.get("dropped") != dropped:
            raise Failure(f"{name}: counters {notes.get('found')} found, {notes.get('dropped')} dropped, "
                          f"model {found} and {dropped}")
    return len(dump)


def build(unit, variant, pass_index, build_dir):
    target = f"{unit}_v{variant}_p{pass_index}"
    obj = os.path.join(build_dir, "obj_" + target)
    sources = [os.path.join(ROOT, "rtl", "seginus_pkg.sv"), os.path.join(ROOT, "rtl", "dpd", "dsp_multiply.sv")]
    if unit == "interp":
        sources += [os.path.join(ROOT, "rtl", "core", f) for f in ("cfr_and_add.sv", "interp_engine.sv", "interp.sv")]
        params = [f"-GVARIANT={variant}"]
    else:
        sources += [os.path.join(ROOT, "rtl", "core", f) for f in (
            "cfr_phase.sv", "cfr_and_add.sv", "cfr_greater.sv", "cfr_pulse_mult.sv", "cfr_address_lane.sv", "cfr_predict_lane.sv",
            "cfr_scale_lane.sv", "cfr_pulse_group.sv", "cfr_pass.sv")]
        params = [f"-GVARIANT={variant}", f"-GPASS={pass_index}"]
    sources.append(os.path.join(ROOT, "tb", "unit", "core", f"{unit}_tb.sv"))
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O2",
         "--top-module", f"{unit}_tb", "--Mdir", obj, "-o", "sim", "-j", "2"] + params + sources)
    return os.path.join(obj, "sim")


def carry_cells(build_dir):
    """The adders built from carry cells, checked with the synthesis model of the cell."""
    share = run(["yosys-config", "--datdir"]).stdout.strip()
    model = os.path.join(share, "ecp5")
    for name in ("ccu2c_sim.vh", "common_sim.vh"):
        if not os.path.exists(os.path.join(model, name)):
            raise Failure(f"{name} not found in {model}")
    os.makedirs(build_dir, exist_ok=True)
    wrapper = os.path.join(build_dir, "carry_cell_model.v")
    with open(wrapper, "w") as handle:
        handle.write('`include "common_sim.vh"\n`include "ccu2c_sim.vh"\n')
    core = os.path.join(ROOT, "rtl", "core")
    results = []
    benches = (("and_add", ["cfr_and_add.sv"]), ("greater", ["cfr_greater.sv"]),
               ("pulse_mult", ["cfr_and_add.sv", "cfr_pulse_mult.sv"]))
    for bench, sources in benches:
        for synthesis in (True, False):
            image = os.path.join(build_dir, f"{bench}_{int(synthesis)}.vvp")
            command = ["iverilog", "-g2012", "-o", image, "-I", model]
            if synthesis:
                command += ["-DSYNTHESIS", "-DCARRY_CELL_MODEL", wrapper]
            command += [os.path.join(core, f) for f in sources]
            command.append(os.path.join(ROOT, "tb", "unit", "core", f"{bench}_tb.sv"))
            run(command)
            out = run(["vvp", "-n", image]).stdout
            line = [l for l in out.splitlines() if l.startswith(f"{bench} errors")]
            if not line or line[0].split()[-1] != "0":
                raise Failure(f"{bench} ({'carry cells' if synthesis else 'behavioural'}): {line or out[-300:]}")
            results.append(f"{bench} {'carry cells' if synthesis else 'behavioural'}")
    return results


def address_lane(build_dir):
    """Every pair of coarse I and Q values through the three address lanes, against the formula."""
    obj = os.path.join(build_dir, "obj_address_lane")
    os.makedirs(obj, exist_ok=True)
    sources = [os.path.join(ROOT, "rtl", "seginus_pkg.sv")]
    sources += [os.path.join(ROOT, "rtl", "core", f) for f in ("cfr_and_add.sv", "cfr_address_lane.sv")]
    sources.append(os.path.join(ROOT, "tb", "unit", "core", "address_lane_tb.sv"))
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O2",
         "--top-module", "address_lane_tb", "--Mdir", obj, "-o", "sim", "-j", "2"] + sources)
    out = run([os.path.join(obj, "sim")]).stdout
    checked = [l for l in out.splitlines() if l.startswith("address_lane checked")]
    errors = [l for l in out.splitlines() if l.startswith("address_lane errors")]
    if not checked or int(checked[0].split()[-1]) < 1024 * 1024 or not errors or errors[0].split()[-1] != "0":
        raise Failure(f"address lane: {out[-600:]}")
    return f"address lane, {checked[0].split()[-1]} inputs"


def stats_of(path, pass_number):
    found = dropped = 0
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == f"cfr{pass_number}":
                found += int(fields[2])
                dropped += int(fields[3])
    return found, dropped


def peak_coverage(path, variant, passes, reuses):
    """Checks that the model's peak decisions reach the cases the stimulus is meant for."""
    rows = read_dump(path)
    notes = []
    for index in passes:
        peaks = [row for row in rows if row[0] == index + 1]
        antennas = sorted({row[1] for row in peaks})
        parities = {(row[1], row[2] % 2) for row in peaks}
        wanted = {(a, p) for a in range(8 // (1 + variant)) for p in range(1 + variant)}
        if not wanted <= parities:
            raise Failure(f"pass {index + 1}: no peak on {sorted(wanted - parities)} (antenna, parity)")
        dropped = sum(1 for row in peaks if row[7] < 0)
        second = sum(1 for row in peaks if row[7] == 1)
        if not dropped or not second:
            raise Failure(f"pass {index + 1}: {second} peaks in context 1 and {dropped} dropped")
        # a context taken again at the first free sample while its last pulse
        # has a tail, which in variant B lands an odd start beside an even tail
        previous, count = {}, 0
        for _, antenna, n, _, _, c_i, c_q, context in peaks:
            if context < 0:
                continue
            last = previous.get((antenna, context))
            if last and n - last[0] == 33 and (last[1] or last[2]) and (variant == 0 or last[0] % 2 == 0):
                count += 1
            previous[(antenna, context)] = (n, c_i, c_q)
        if count < reuses:
            raise Failure(f"pass {index + 1}: {count} contexts reused at the first free sample, "
                          f"{reuses} needed")
        notes.append(f"pass {index + 1} {len(antennas)} antennas, {second} in context 1, "
                     f"{dropped} dropped, {count} reused at once")
    return "; ".join(notes)


def toggles(pass_settings, changes, frame_number):
    """Enable changes in traffic as register accesses after input ticks, and
    the model events of the frames that take them. changes: pass -> [(tick,
    enable)] in tick order; frame_number gives the input frame number of a
    frame ordinal. Around each disable the settings refuse a write until the
    pass is idle and take one after, and CFR_STATE names the frame."""
    actions, events = {}, []
    for number, items in changes.items():
        setting = pass_settings[number]
        base = 0x100 * number
        lines = []
        for change, (tick, on) in enumerate(items):
            frame = tick // 20 + 1
            first = 20 * frame
            following = items[change + 1][0] if change + 1 < len(items) else 1 << 30
            state = CHANGED | (TAKEN if on else 0) | (frame_number(frame) & 0xFF)
            lines.append((tick, f"write {base} {int(on)} 0"))
            events.append(f"enable {number} {int(on)} @{frame}")
            if following > first + 4:
                lines.append((first + 2, f"read {base + 6} 0 {state}"))
            if not on and following > first + 4:
                lines.append((first + 3, f"refused {base + 2} {setting['t2'] ^ 1} 0"))
                lines.append((first + 4, f"read {base + 2} 0 {setting['t2']}"))
            if not on and following > first + IDLE_TICKS + 4:
                lines.append((first + IDLE_TICKS + 2, f"read {base + 6} 0 {state | IDLE}"))
                lines.append((first + IDLE_TICKS + 3, f"write {base + 2} {setting['t2']} 0"))
                lines.append((first + IDLE_TICKS + 4,
                              f"write {0x1000 + 0x100 * (number - 1) + 9} {setting['scale'][9]} 0"))
        actions[number - 1] = [f"{tick} {text}" for tick, text in sorted(lines, key=lambda line: line[0])]
    return actions, events


def case(name, variant, rng, model, work, pass_settings, events, signal=stimulus, reuses=0, actions=None):
    os.makedirs(work, exist_ok=True)
    link = os.path.join(work, "link.txt")
    signal(rng, variant, link)
    config = os.path.join(work, "config.txt")
    write_config(config, variant, pass_settings, model)
    event_file = os.path.join(work, "events.txt")
    with open(event_file, "w") as handle:
        handle.write("\n".join(events) + "\n")
    dumps = {stage: os.path.join(work, f"{stage}.txt") for stage in ("interp", "cfr1", "cfr2", "stats", "peaks")}
    run([model, "run", "--config", config, "--input", link, "--output", os.path.join(work, "dac.txt"),
         "--events", event_file, "--dump-interp", dumps["interp"], "--dump-cfr1", dumps["cfr1"],
         "--dump-cfr2", dumps["cfr2"], "--stats", dumps["stats"], "--peaks", dumps["peaks"]])
    interp_dump = read_dump(dumps["interp"])
    cfr1_dump = read_dump(dumps["cfr1"])
    cfr2_dump = read_dump(dumps["cfr2"])

    results = []
    if reuses:
        enabled = [index for index in (0, 1) if pass_settings[index + 1]["enable"]]
        results.append(("peaks", peak_coverage(dumps["peaks"], variant, enabled, reuses)))
    sim = build("interp", variant, 0, os.path.dirname(work))
    out = os.path.join(work, "interp_rtl.txt")
    run([sim, f"+input={link}", f"+output={out}", "+tail=12"])
    results.append(("interp", compare(f"{name} interp", out, interp_dump, LATENCY[("interp", variant)],
                                      bank=False)))

    # the pass inputs carry the bank tags that travel with the samples
    stages = [(interp_dump, cfr1_dump, 0), (cfr1_dump, cfr2_dump, 1)]
    for source, expected, index in stages:
        pass_in = os.path.join(work, f"cfr{index + 1}_in.txt")
        with open(pass_in, "w") as handle:
            for src, exp in zip(source, expected):
                handle.write(" ".join(map(str, src[:4] + [exp[4]] + src[5:])) + "\n")
        setup = os.path.join(work, f"cfr{index + 1}_setup.txt")
        write_setup(setup, index, pass_settings[index + 1])
        sim = build("cfr_pass", variant, index, os.path.dirname(work))
        out = os.path.join(work, f"cfr{index + 1}_rtl.txt")
        extra = []
        if actions and actions.get(index):
            action_file = os.path.join(work, f"cfr{index + 1}_actions.txt")
            with open(action_file, "w") as handle:
                handle.write("\n".join(actions[index]) + "\n")
            extra.append(f"+actions={action_file}")
        run([sim, f"+setup={setup}", f"+input={pass_in}", f"+output={out}", "+tail=40"] + extra)
        stats = stats_of(dumps["stats"], index + 1)
        ticks = compare(f"{name} pass {index + 1}", out, expected, LATENCY[("cfr_pass", variant)], stats)
        results.append((f"pass {index + 1}", ticks, stats))
        # the comparison itself must catch a single changed sample
        planted = [row[:] for row in expected]
        planted[len(planted) // 2][5] += 1
        try:
            compare(f"{name} pass {index + 1} planted", out, planted, LATENCY[("cfr_pass", variant)], quiet=True)
        except Failure:
            pass
        else:
            raise Failure(f"{name} pass {index + 1}: a changed sample went unnoticed")
    return results


def main():
    parser = argparse.ArgumentParser(description="interpolator and CFR pass against the bit-exact model")
    parser.add_argument("--model", default=os.path.join(ROOT, "build", "model", "seginus-model"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "core", "unit"))
    parser.add_argument("--variant", type=int, choices=(0, 1), action="append")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    if not os.access(args.model, os.X_OK):
        print(f"model runner {args.model} not found (make cmodel builds it)")
        return 1

    failures = 0
    try:
        for line in carry_cells(os.path.join(args.work, "carry")):
            print(f"PASS {line}")
    except Failure as error:
        failures += 1
        print(f"FAIL carry cells: {error}")
    try:
        print(f"PASS {address_lane(os.path.join(args.work, 'address'))}")
    except Failure as error:
        failures += 1
        print(f"FAIL {error}")
    for variant in args.variant or [0, 1]:
        rng = np.random.default_rng(args.seed + variant)
        name = "AB"[variant]
        t1, k1 = 21000, 19
        first = {"enable": True, "t": t1, "t2": t1 * t1, "k": k1, "pulse": pulse_shape(1024, 3.2),
                 "scale": scale_table(args.model, t1, t1 * t1, k1), "tables": tables(rng, 0.6)}
        t2, k2 = 19500, 21
        second = {"enable": False, "t": t2, "t2": t2 * t2, "k": k2, "pulse": pulse_shape(980, 2.7),
                  "scale": scale_table(args.model, t2, t2 * t2, k2), "tables": tables(rng, 0.4)}
        # low thresholds give clusters of peaks, so both contexts fill and peaks drop
        t3, k3 = 12500, 17
        low = dict(first, t=t3, t2=t3 * t3, k=k3, scale=scale_table(args.model, t3, t3 * t3, k3))
        t4, k4 = 11800, 23
        lower = dict(second, enable=True, t=t4, t2=t4 * t4, k=k4, scale=scale_table(args.model, t4, t4 * t4, k4))
        # Full-load OFDM near full scale against low thresholds keeps both
        # contexts busy on every antenna. The pedestal under the pulse window
        # makes the outer taps non-zero, so a lost or misplaced pulse end shows
        # in the output.
        t5, k5 = 12500, 23
        loaded = dict(first, t=t5, t2=t5 * t5, k=k5, pulse=pulse_shape(1024, 3.6, 0.2),
                      scale=scale_table(args.model, t5, t5 * t5, k5))
        t6, k6 = 12000, 23
        reloaded = dict(second, enable=True, t=t6, t2=t6 * t6, k=k6, pulse=pulse_shape(900, 3.0, 0.25),
                        scale=scale_table(args.model, t6, t6 * t6, k6))
        # Enable changes in traffic: each pass off and on again, once for a
        # single frame, and pass 2 starting disabled.
        toggled = {1: loaded, 2: dict(reloaded, enable=False)}
        actions, enable_events = toggles(toggled, {
            1: [(2010, False), (2405, True), (4777, False), (4790, True), (8003, False)],
            2: [(1200, True), (3010, False), (3333, True), (6019, False), (6030, True)],
        }, lambda ordinal: (40000 + ordinal) & 0xFFFF)
        cases = [
            ("pass 2 off", {1: first, 2: second}, ["swap @60 181", "swap @130 15"], stimulus, 0, None),
            ("pass 2 on", {1: low, 2: lower}, ["swap @90 255", "swap @170 60"], stimulus, 0, None),
            ("lte load", {1: loaded, 2: reloaded}, ["swap @150 102", "swap @400 255"], lte_stimulus,
             LTE_REUSES, None),
            ("enable toggles", toggled, ["swap @150 102"] + enable_events, lte_stimulus, 0, actions),
            ("loop reset", {1: dict(low, loop_reset=True), 2: dict(lower, loop_reset=True)},
             ["swap @90 255", "swap @170 60"], stimulus, 0, None),
        ]
        for label, settings, events, signal, reuses, moves in cases:
            work = os.path.join(args.work, f"{name.lower()}_{label.replace(' ', '_')}")
            try:
                for unit, ticks, *stats in case(f"{name} {label}", variant, rng, args.model, work,
                                                settings, events, signal, reuses, moves):
                    if unit == "peaks":
                        print(f"PASS variant {name} {label}: peaks, {ticks}")
                        continue
                    extra = f", {stats[0][0]} peaks, {stats[0][1]} dropped" if stats else ""
                    print(f"PASS variant {name} {label}: {unit}, {ticks} ticks{extra}")
            except Failure as error:
                failures += 1
                print(f"FAIL variant {name} {label}: {error}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
