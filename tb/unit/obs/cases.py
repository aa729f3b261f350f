#!/usr/bin/env python3
"""Stimulus and expected results of the observation and monitor unit tests, from the bit-exact model."""

import argparse
import pathlib
import subprocess
import sys

import numpy as np

# must match OBS_UNIT_FIRST_SAMPLE in obs_unit_tb.sv
OBS_UNIT_FIRST_SAMPLE = 64
OBS_UNIT_SAMPLES = 420000

MONITOR_SEGMENTS = {"A": 1200, "B": 900, "C": 300, "D": 100, "E": 700}
MONITOR_SHORT_RUNS = {0: 40, 2: 96}
MONITOR_WINDOW = 5


def run_model(model, arguments, text):
    result = subprocess.run([model] + arguments, input=text, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"seginus-model {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def write_lines(path, rows):
    path.write_text("".join(" ".join(str(int(value)) for value in row) + "\n" for row in rows))


def observe(model, words, frequency, second_stage):
    arguments = ["obs", "--freq", str(frequency)] + (["--second-stage"] if second_stage else [])
    output = run_model(model, arguments, "".join(f"{int(w)}\n" for w in words))
    return [[int(field) for field in line.split()] for line in output.splitlines()]


def adc_words(random, count, kind):
    n = np.arange(count)
    if kind == "uniform":
        words = random.integers(-8192, 8192, count)
    elif kind == "full_scale":
        words = np.where(random.integers(0, 2, count) == 1, 8191, -8192)
    elif kind == "tone":
        words = np.round(7900 * np.cos(2 * np.pi * 0.0913 * n + 0.4)) + random.integers(-40, 41, count)
    elif kind == "two_tones":
        words = np.round(4000 * np.cos(2 * np.pi * 0.2471 * n) + 3900 * np.sin(2 * np.pi * 0.0281 * n + 1.0))
    else:
        raise ValueError(kind)
    return np.clip(words, -8192, 8191).astype(np.int64)


def obs_rx_cases(model, folder):
    random = np.random.default_rng(2024)
    cases = [
        (0x00000000, "uniform", 3000),
        (0x12345678, "tone", 3000),
        (0x80000000, "full_scale", 2000),
        (0xF0000001, "two_tones", 3000),
        (int(random.integers(0, 1 << 32)), "uniform", 3000),
        (0x40000000, "full_scale", 2000),
    ]
    listing = []
    saturated = 0
    for number, (frequency, kind, count) in enumerate(cases):
        # the first sample register value after reset is the IDDRX1F reset output
        words = adc_words(random, count, kind)
        words[0] = 0
        write_lines(folder / f"case{number}_adc.txt", [[w] for w in words])
        for stage, second in (("s1", False), ("s2", True)):
            rows = observe(model, words, frequency, second)
            saturated += sum(1 for row in rows if 32767 in row or -32768 in row)
            write_lines(folder / f"case{number}_{stage}.txt", rows)
        listing.append([frequency, count])
    write_lines(folder / "cases.txt", listing)
    return f"{len(cases)} cases, {saturated} saturated outputs"


def obs_unit_case(model, folder):
    random = np.random.default_rng(77)
    frequency = 0x2A5F3C71
    parts = [adc_words(random, OBS_UNIT_SAMPLES // 2, "uniform"), adc_words(random, OBS_UNIT_SAMPLES // 2, "tone")]
    words = np.concatenate(parts)
    write_lines(folder / "adc.txt", [[w] for w in words])
    write_lines(folder / "frequency.txt", [[frequency]])
    for stage, second in (("s1", False), ("s2", True)):
        write_lines(folder / f"{stage}.txt", observe(model, words, frequency, second))
    return f"{len(words)} ADC samples from sample {OBS_UNIT_FIRST_SAMPLE}"


def monitor_ticks(random, count):
    kind = random.integers(0, 10, count)
    radius = 46341 * np.sqrt(random.random(count))
    angle = 2 * np.pi * random.random(count)
    polar_i = np.round(radius * np.cos(angle))
    polar_q = np.round(radius * np.sin(angle))
    small_i = np.round(random.normal(0, 3000, count))
    small_q = np.round(random.normal(0, 3000, count))
    corners = np.array([-32768, 32767, 0, -1, 1])
    edge_i = corners[random.integers(0, len(corners), count)]
    edge_q = corners[random.integers(0, len(corners), count)]
    i = np.where(kind < 6, polar_i, np.where(kind < 9, small_i, edge_i))
    q = np.where(kind < 6, polar_q, np.where(kind < 9, small_q, edge_q))
    return np.clip(i, -32768, 32767).astype(np.int64), np.clip(q, -32768, 32767).astype(np.int64)


def monitor_run(model, ticks, window):
    text = "".join(" ".join(str(int(v)) for v in row) + "\n" for row in ticks)
    power, peak, histogram = [], [], []
    for line in run_model(model, ["monitor", "--window", str(window)], text).splitlines():
        fields = line.split()
        values = [int(field) for field in fields[1:]]
        {"power": power, "peak": peak, "hist": histogram}[fields[0]].append(values)
    return power, peak, histogram


def monitor_cases(model, folder):
    random = np.random.default_rng(99)
    total = sum(MONITOR_SEGMENTS.values())
    i, q = monitor_ticks(random, total)
    ticks = np.empty((total, 16), dtype=np.int64)
    for stream in range(8):
        # a different order per stream, so that a wrong stream index shows
        order = (np.arange(total) * 7 + stream * 131) % total
        ticks[:, 2 * stream] = i[order]
        ticks[:, 2 * stream + 1] = q[order]

    # scale the segments after A down, differently per stream, so that each
    # peak after a clear is lower than before it and differs between streams
    start = {}
    position = 0
    for number, (name, length) in enumerate(MONITOR_SEGMENTS.items()):
        start[name] = (position, position + length)
        if number > 0:
            for stream in range(8):
                gain = 0.3 + 0.1 * number + 0.04 * stream
                block = ticks[position:position + length, 2 * stream:2 * stream + 2]
                block[:] = np.round(block * gain)
        position += length
    write_lines(folder / "ticks.txt", ticks)
    write_lines(folder / "plan.txt", [[MONITOR_WINDOW] + list(MONITOR_SEGMENTS.values())])

    def span(first, last):
        return ticks[start[first][0]:start[last][1]]

    power, _, _ = monitor_run(model, ticks, MONITOR_WINDOW)
    write_lines(folder / "power.txt", power)
    for label, first, last in (("A", "A", "A"), ("B", "B", "B"), ("C", "B", "C"), ("E", "B", "E")):
        _, peak, _ = monitor_run(model, span(first, last), MONITOR_WINDOW)
        write_lines(folder / f"peak_{label}.txt", peak)
    for label, first, last in (("A", "A", "A"), ("B", "A", "B"), ("E", "E", "E")):
        _, _, histogram = monitor_run(model, span(first, last), MONITOR_WINDOW)
        write_lines(folder / f"hist_{label}.txt", histogram)

    for window, length in MONITOR_SHORT_RUNS.items():
        short = ticks[:length]
        write_lines(folder / f"short{window}_ticks.txt", short)
        power, _, _ = monitor_run(model, short, window)
        write_lines(folder / f"short{window}_power.txt", power)
    write_lines(folder / "short.txt", [[window, length] for window, length in MONITOR_SHORT_RUNS.items()])
    return f"{total} ticks, window 2^{MONITOR_WINDOW}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="seginus-model runner")
    parser.add_argument("--out", required=True, help="output folder")
    arguments = parser.parse_args()
    root = pathlib.Path(arguments.out)
    for name, generate in (("obs_rx", obs_rx_cases), ("obs_unit", obs_unit_case), ("monitors", monitor_cases)):
        folder = root / name
        folder.mkdir(parents=True, exist_ok=True)
        print(f"{name}: {generate(arguments.model, folder)}")


if __name__ == "__main__":
    main()
