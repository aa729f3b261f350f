#!/usr/bin/env python3
"""Check a nextpnr-ecp5 run against the clock targets and list its crossings."""

import argparse
import json
import re
import sys

FMAX_LINE = re.compile(r"^(Info|ERROR|Warning): Max frequency for clock +'(?P<clock>[^']+)': "
                       r"(?P<achieved>[0-9.]+) MHz \((?P<verdict>PASS|FAIL) at (?P<target>[0-9.]+) MHz\)$")
DELAY_LINE = re.compile(r"^Info: Max delay (?P<start>.+?) +-> (?P<end>.+?) *: (?P<delay>[0-9.]+) ns$")
UTIL_LINE = re.compile(r"^Info: \t *(?P<name>\w+): +(?P<used>\d+)/ *(?P<available>\d+) +\d+%$")
HOLD_LINE = re.compile(r"(\d+) Hold/min time violations")
FINISHED = "Program finished normally."
TOLERANCE = 1e-3

UTILIZATION = [("LUT4", "TRELLIS_COMB"), ("flip-flops", "TRELLIS_FF"), ("EBR", "DP16KD"),
               ("multipliers", "MULT18X18D"), ("I/O", "TRELLIS_IO"), ("PLL", "EHXPLLL"),
               ("global buffers", "DCCA")]


class Report:
    def __init__(self):
        self.failures = []
        self.lines = []

    def fail(self, message):
        self.failures.append(message)

    def say(self, text=""):
        self.lines.append(text)


def read_targets(path, report):
    targets = []
    try:
        with open(path) as handle:
            rows = handle.read().splitlines()
    except OSError as error:
        report.fail(f"cannot read targets {path}: {error}")
        return targets
    for number, row in enumerate(rows, 1):
        if not row.strip() or row.startswith("#"):
            continue
        fields = row.split("\t")
        try:
            name, pattern, mhz = fields
            targets.append((name, re.compile(r"(^|[./$])(" + pattern + ")"), float(mhz)))
        except (ValueError, re.error):
            report.fail(f"{path}:{number}: cannot parse '{row}'")
    if not targets:
        report.fail(f"{path}: no clock targets")
    return targets


def read_bounds(path, report):
    bounds = {}
    try:
        with open(path) as handle:
            rows = handle.read().splitlines()
    except OSError as error:
        report.fail(f"cannot read crossings {path}: {error}")
        return bounds
    for number, row in enumerate(rows, 1):
        if not row.strip() or row.startswith("#"):
            continue
        fields = row.split("\t")
        try:
            source, sink, bound = fields[:3]
            bounds[(source, sink)] = None if bound == "-" else float(bound)
        except ValueError:
            report.fail(f"{path}:{number}: cannot parse '{row}'")
    return bounds


def clock_name(event, targets):
    """Map a nextpnr clock event or net to its target name, or None."""
    net = re.sub(r"^(posedge|negedge) ", "", event).replace("$glbnet$", "")
    for name, pattern, _ in targets:
        if pattern.search(net):
            return name
    return None


def parse_log(path, report):
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        report.fail(f"cannot read log {path}: {error}")
        return None
    log = {"fmax": [], "delays": [], "utilization": {}, "errors": [], "hold": 0}
    block = None
    delay_block = None
    in_utilization = False
    for line in lines:
        if "Max frequency for clock" in line:
            match = FMAX_LINE.match(line)
            if not match:
                report.fail(f"unparsed log line: {line}")
                continue
            if block is None:
                block = []
                log["fmax"].append(block)
            block.append(match.groupdict())
            continue
        if line.startswith("Info: Max delay"):
            match = DELAY_LINE.match(line)
            if not match:
                report.fail(f"unparsed log line: {line}")
                continue
            if delay_block is None:
                delay_block = []
                log["delays"].append(delay_block)
            delay_block.append(match.groupdict())
            continue
        if line.strip() != "Info:":
            delay_block = None
        block = None
        if line.startswith("Info: Device utilisation:"):
            in_utilization = True
            log["utilization"] = {}
            continue
        if in_utilization:
            match = UTIL_LINE.match(line)
            if match:
                log["utilization"][match["name"]] = (int(match["used"]), int(match["available"]))
                continue
            if line.strip() in ("", "Info:"):
                in_utilization = False
                continue
            report.fail(f"unparsed log line: {line}")
            in_utilization = False
        if line.startswith("ERROR:"):
            log["errors"].append(line)
        hold = HOLD_LINE.search(line)
        if hold:
            log["hold"] += int(hold.group(1))
    if not lines or lines[-1].strip() != f"Info: {FINISHED}":
        report.fail(f"{path} does not end with '{FINISHED}' (crash, time-out or error)")
    if not log["fmax"]:
        report.fail(f"{path} has no 'Max frequency' section")
    if not log["utilization"]:
        report.fail(f"{path} has no utilisation section")
    return log


def read_json(path, report):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        report.fail(f"cannot read report {path}: {error}")
        return None
    for key in ("fmax", "utilization", "critical_paths"):
        if key not in data:
            report.fail(f"{path} has no '{key}' section")
            return None
    return data


def check_utilization(data, log, report):
    report.say("Utilization")
    report.say(f"{'resource':16} {'used':>8} {'available':>10} {'percent':>8}")
    for label, key in UTILIZATION:
        entry = data["utilization"].get(key)
        if entry is None:
            report.fail(f"utilization has no {key}")
            continue
        used, available = entry["used"], entry["available"]
        if log and key in log["utilization"] and log["utilization"][key] != (used, available):
            report.fail(f"{key}: log says {log['utilization'][key]}, report says {(used, available)}")
        report.say(f"{label:16} {used:8d} {available:10d} {100.0 * used / available:7.1f}%")
    report.say()


def check_fmax(data, log, targets, report):
    report.say("Clocks")
    report.say(f"{'clock':12} {'target MHz':>10} {'constraint':>10} {'achieved':>10}  result  net")
    matched = {name: [] for name, _, _ in targets}
    for net, entry in sorted(data["fmax"].items()):
        name = clock_name(net, targets)
        if name is None:
            report.fail(f"clock net {net} is not in the target table")
            continue
        matched[name].append((net, entry))

    for name, _, target in targets:
        if not matched[name]:
            report.fail(f"{name}: no timing result in the report")
            report.say(f"{name:12} {target:10.2f} {'-':>10} {'-':>10}  MISSING")
            continue
        for net, entry in matched[name]:
            constraint, achieved = entry["constraint"], entry["achieved"]
            verdict = "pass"
            if abs(constraint - target) > TOLERANCE * target:
                report.fail(f"{name}: constrained at {constraint:.2f} MHz, target {target:.2f} MHz")
                verdict = "FAIL"
            if achieved < target:
                report.fail(f"{name}: {achieved:.2f} MHz achieved, target {target:.2f} MHz")
                verdict = "FAIL"
            report.say(f"{name:12} {target:10.2f} {constraint:10.2f} {achieved:10.2f}  {verdict:6}  {net}")

    if log and log["fmax"]:
        final = {row["clock"]: float(row["achieved"]) for row in log["fmax"][-1]}
        reported = {net: entry["achieved"] for net, entry in data["fmax"].items()}
        if set(final) != set(reported):
            report.fail(f"log and report list different clocks: {sorted(final)} against {sorted(reported)}")
        for net in set(final) & set(reported):
            if abs(final[net] - reported[net]) > 0.01:
                report.fail(f"{net}: log says {final[net]:.2f} MHz, report says {reported[net]:.2f} MHz")
        if log["hold"]:
            report.fail(f"{log['hold']} hold violations in the log")
        for line in log["errors"]:
            report.fail(f"log: {line}")
    report.say(f"hold violations: {log['hold'] if log else 'unknown'}")
    report.say()


def path_delays(path):
    routing = sum(step["delay"] for step in path if step["type"] == "routing")
    total = sum(step["delay"] for step in path)
    return total, routing


def check_crossings(data, log, targets, bounds, report):
    periods = {name: 1000.0 / mhz for name, _, mhz in targets}
    logged = {}
    if log and log["delays"]:
        logged = {(row["start"].strip(), row["end"].strip()): float(row["delay"]) for row in log["delays"][-1]}
    crossings, ports = [], []
    for entry in data["critical_paths"]:
        if entry["from"] == entry["to"]:
            continue
        total, routing = path_delays(entry["path"])
        pair = (entry["from"], entry["to"])
        if log is not None:
            if pair not in logged:
                report.fail(f"path {pair[0]} -> {pair[1]} is in the report but not in the log")
            elif abs(logged.pop(pair) - total) > 0.02:
                report.fail(f"path {pair[0]} -> {pair[1]}: log and report delays differ")
        start = entry["path"][0]["from"]["cell"] if entry["path"] else "-"
        end = entry["path"][-1]["to"]["cell"] if entry["path"] else "-"
        if "<async>" in (entry["from"], entry["to"]):
            ports.append((entry["from"], entry["to"], total, routing, start, end))
            continue
        source, sink = clock_name(entry["from"], targets), clock_name(entry["to"], targets)
        if source is None or sink is None:
            report.fail(f"crossing {entry['from']} -> {entry['to']} has a clock outside the target table")
            continue
        crossings.append((source, sink, total, routing, start, end))

    for start, end in logged:
        report.fail(f"path {start} -> {end} is in the log but not in the report")

    report.say("Clock crossings (worst path of each pair)")
    report.say(f"{'from':12} {'to':12} {'delay ns':>9} {'routed ns':>9} {'bound ns':>9}  result  start -> end")
    for source, sink, total, routing, start, end in sorted(crossings):
        bound = min(periods[source], periods[sink])
        verdict = "pass"
        if bounds is not None:
            if (source, sink) not in bounds:
                report.fail(f"crossing {source} -> {sink} is not in the crossing list")
                verdict = "UNLISTED"
            elif bounds[(source, sink)] is not None:
                bound = bounds[(source, sink)]
        if total > bound:
            report.fail(f"crossing {source} -> {sink}: {total:.2f} ns over its bound of {bound:.2f} ns")
            verdict = "FAIL"
        report.say(f"{source:12} {sink:12} {total:9.2f} {routing:9.2f} {bound:9.2f}  {verdict:6}  {start} -> {end}")
    if not crossings:
        report.say("none")
    report.say()

    report.say("Port paths (worst path of each clock)")
    for source, sink, total, routing, start, end in sorted(ports):
        report.say(f"{source:40} -> {sink:40} {total:7.2f} ns, routed {routing:.2f} ns")
    report.say()
    return crossings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="nextpnr --report JSON")
    parser.add_argument("--log", required=True, help="nextpnr log")
    parser.add_argument("--targets", required=True, help="clock target table")
    parser.add_argument("--crossings", help="list of expected crossings and their bounds")
    parser.add_argument("--summary", help="write the summary here as well")
    args = parser.parse_args()

    report = Report()
    targets = read_targets(args.targets, report)
    bounds = read_bounds(args.crossings, report) if args.crossings else None
    log = parse_log(args.log, report)
    data = read_json(args.report, report)
    if data is not None and targets:
        check_utilization(data, log, report)
        check_fmax(data, log, targets, report)
        check_crossings(data, log, targets, bounds, report)

    if report.failures:
        report.say("FAILED")
        report.lines.extend(f"  {failure}" for failure in report.failures)
    else:
        report.say("PASSED")
    text = "\n".join(report.lines) + "\n"
    sys.stdout.write(text)
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
