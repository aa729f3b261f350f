#!/usr/bin/env python3
"""Check a nextpnr-ecp5 run against the clock targets, list its crossings and sort its misses."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow"))
import shell_check  # noqa: E402
import iopaths  # noqa: E402

FMAX_LINE = re.compile(r"^(Info|ERROR|Warning): Max frequency for clock +'(?P<clock>[^']+)': "
                       r"(?P<achieved>[0-9.]+) MHz \((?P<verdict>PASS|FAIL) at (?P<target>[0-9.]+) MHz\)$")
DELAY_LINE = re.compile(r"^Info: Max delay (?P<start>.+?) +-> (?P<end>.+?) *: (?P<delay>[0-9.]+) ns$")
UTIL_LINE = re.compile(r"^Info: \t *(?P<name>\w+): +(?P<used>\d+)/ *(?P<available>\d+) +\d+%$")
HOLD_LINE = re.compile(r"(\d+) Hold/min time violations")
EXIT_LINE = re.compile(r"^(nextpnr|ecppack) exit (\d+)$")
DSP_CLOCK_LINE = re.compile(r"^Info: DSP: MULT18X18D '(?P<cell>[^']+)': Connection to CLK\d remapped to CLK\d$")
FINISHED = "Program finished normally."
NO_PATH = "none"
TIME_OUT = 124
TOLERANCE = 1e-3

UTILIZATION = [("LUT4", "TRELLIS_COMB"), ("flip-flops", "TRELLIS_FF"), ("EBR", "DP16KD"),
               ("multipliers", "MULT18X18D"), ("I/O", "TRELLIS_IO"), ("PLL", "EHXPLLL"),
               ("global buffers", "DCCA")]

# a known-misses row names only a check judged on the report of a finished
# run, so run and pack (a crash, a time-out, no config) and report and table
# faults are never tolerated
LISTABLE = re.compile(r"^(hold|shell|(fmax|constraint):\w+|(crossing|unlisted):\w+:\w+)$")
UNFINISHED = ("run", "pack")


class Report:
    def __init__(self):
        self.failures = []
        self.lines = []
        self.not_run = set()

    def fail(self, check, message):
        self.failures.append((check, message))

    def say(self, text=""):
        self.lines.append(text)

    def failed(self, check):
        return any(name == check for name, _ in self.failures)


def read_rows(path, report, what):
    try:
        with open(path) as handle:
            rows = handle.read().splitlines()
    except OSError as error:
        report.fail("tables", f"cannot read {what} {path}: {error}")
        return []
    return [(number, row) for number, row in enumerate(rows, 1) if row.strip() and not row.startswith("#")]


def read_targets(path, report):
    targets = []
    for number, row in read_rows(path, report, "targets"):
        try:
            name, pattern, mhz = row.split("\t")
            targets.append((name, re.compile(r"(^|[./$])(" + pattern + ")"), float(mhz)))
        except (ValueError, re.error):
            report.fail("tables", f"{path}:{number}: cannot parse '{row}'")
    if not targets:
        report.fail("tables", f"{path}: no clock targets")
    return targets


def read_bounds(path, report):
    """Listed crossing to (bound, what): bound None for the smaller period, NO_PATH for none."""
    bounds = {}
    for number, row in read_rows(path, report, "crossings"):
        fields = row.split("\t")
        what = fields[3].strip() if len(fields) > 3 else ""
        try:
            source, sink, bound = fields[:3]
            value = bound if bound in ("-", NO_PATH) else float(bound)
        except ValueError:
            report.fail("tables", f"{path}:{number}: cannot parse '{row}'")
            continue
        bounds[(source, sink)] = (None if value == "-" else value, what)
        if value == NO_PATH and not what:
            report.fail("tables", f"{path}:{number}: a crossing listed without a path needs its reason")
    return bounds


def read_exit(path, tool, report):
    """Exit code recorded as '<tool> exit N', or None when the file is absent."""
    try:
        with open(path) as handle:
            text = handle.read().strip()
    except OSError:
        return None
    match = EXIT_LINE.match(text)
    if not match or match.group(1) != tool:
        report.fail("report", f"{path}: cannot parse '{text}'")
        return None
    return int(match.group(2))


def split_event(event):
    """Edge and net of a nextpnr clock event such as 'negedge $glbnet$marker_clk'."""
    match = re.match(r"^(posedge|negedge) (.*)$", event)
    edge, net = (match.group(1), match.group(2)) if match else ("posedge", event)
    return edge, net.replace("$glbnet$", "")


def clock_name(event, targets):
    """Map a nextpnr clock event or net to its target name, or None."""
    _, net = split_event(event)
    for name, pattern, _ in targets:
        if pattern.search(net):
            return name
    return None


def parse_log(path, report):
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        report.fail("run", f"cannot read log {path}: {error}")
        return None
    log = {"fmax": [], "delays": [], "utilization": {}, "errors": [], "timing_errors": 0, "hold": 0,
           "dsp_clocks": [],
           "finished": bool(lines) and lines[-1].strip() == f"Info: {FINISHED}"}
    block = None
    delay_block = None
    in_utilization = False
    for line in lines:
        if "Max frequency for clock" in line:
            match = FMAX_LINE.match(line)
            if not match:
                report.fail("report", f"unparsed log line: {line}")
                continue
            if block is None:
                block = []
                log["fmax"].append(block)
            block.append(match.groupdict())
            if line.startswith("ERROR:"):
                log["timing_errors"] += 1
            continue
        if line.startswith("Info: Max delay"):
            match = DELAY_LINE.match(line)
            if not match:
                report.fail("report", f"unparsed log line: {line}")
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
            report.fail("report", f"unparsed log line: {line}")
            in_utilization = False
        if line.startswith("ERROR:"):
            log["errors"].append(line)
        if "Connection to CLK" in line:
            match = DSP_CLOCK_LINE.match(line)
            if not match:
                report.fail("report", f"unparsed log line: {line}")
                continue
            log["dsp_clocks"].append(match["cell"])
        hold = HOLD_LINE.search(line)
        if hold:
            log["hold"] += int(hold.group(1))
    return log


def check_run(log, exit_code, exit_given, report, counts=lambda cell: True):
    """True when nextpnr finished, so that its report can be checked."""
    if log is None:
        return False
    if exit_given and exit_code is None:
        report.fail("run", "no nextpnr exit status")
        return False
    if exit_code == TIME_OUT:
        report.fail("run", "nextpnr was stopped by the time limit")
        return False
    if not log["finished"]:
        report.fail("run", f"the log does not end with '{FINISHED}' (crash, time-out or error)")
        return False
    for line in log["errors"]:
        report.fail("run", f"log: {line}")
    errors = len(log["errors"]) + log["timing_errors"]
    if exit_code not in (None, 0) and not errors:
        report.fail("run", f"nextpnr exit {exit_code} without an error in the log")
    if exit_code == 0 and errors:
        report.fail("run", "nextpnr exit 0 with errors in the log")
    if not log["fmax"]:
        report.fail("report", "the log has no 'Max frequency' section")
    if not log["utilization"]:
        report.fail("report", "the log has no utilisation section")
    # nextpnr times every registered multiplier against CLK0, so a multiplier
    # moved to another clock line of its block is timed against the wrong clock
    moved = [cell for cell in log["dsp_clocks"] if counts(cell)]
    if moved:
        report.fail("dsp_clock", f"{len(moved)} multipliers share a block with another clock and "
                    f"are timed against the wrong one, first {moved[0]}")
    return True


def check_pack(exit_code, report):
    if exit_code is None:
        report.fail("pack", "no config was written, so nothing was packed")
    elif exit_code != 0:
        report.fail("pack", f"ecppack exit {exit_code}")


def read_json(path, report):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        report.fail("report", f"cannot read report {path}: {error}")
        return None
    for key in ("fmax", "utilization", "critical_paths"):
        if key not in data:
            report.fail("report", f"{path} has no '{key}' section")
            return None
    return data


def check_utilization(data, log, report):
    report.say("Utilization")
    report.say(f"{'resource':16} {'used':>8} {'available':>10} {'percent':>8}")
    for label, key in UTILIZATION:
        entry = data["utilization"].get(key)
        if entry is None:
            report.fail("report", f"utilization has no {key}")
            continue
        used, available = entry["used"], entry["available"]
        if log and key in log["utilization"] and log["utilization"][key] != (used, available):
            report.fail("report", f"{key}: log says {log['utilization'][key]}, report says {(used, available)}")
        report.say(f"{label:16} {used:8d} {available:10d} {100.0 * used / available:7.1f}%")
    report.say()


def check_fmax(data, log, targets, report):
    report.say("Clocks")
    report.say(f"{'clock':16} {'target MHz':>10} {'constraint':>10} {'achieved':>10}  result  net")
    matched = {name: [] for name, _, _ in targets}
    for net, entry in sorted(data["fmax"].items()):
        name = clock_name(net, targets)
        if name is None:
            report.fail("tables", f"clock net {net} is not in the target table")
            continue
        matched[name].append((net, entry))

    for name, _, target in targets:
        if not matched[name]:
            report.fail(f"fmax:{name}", f"{name}: no timing result in the report")
            report.say(f"{name:16} {target:10.2f} {'-':>10} {'-':>10}  MISSING")
            continue
        for net, entry in matched[name]:
            constraint, achieved = entry["constraint"], entry["achieved"]
            verdict = "pass"
            if abs(constraint - target) > TOLERANCE * target:
                report.fail(f"constraint:{name}", f"{name}: constrained at {constraint:.2f} MHz, "
                                                  f"target {target:.2f} MHz")
                verdict = "FAIL"
            if achieved < target:
                report.fail(f"fmax:{name}", f"{name}: {achieved:.2f} MHz achieved, target {target:.2f} MHz")
                verdict = "FAIL"
            report.say(f"{name:16} {target:10.2f} {constraint:10.2f} {achieved:10.2f}  {verdict:6}  {net}")

    if log and log["fmax"]:
        final = {row["clock"]: float(row["achieved"]) for row in log["fmax"][-1]}
        reported = {net: entry["achieved"] for net, entry in data["fmax"].items()}
        if set(final) != set(reported):
            report.fail("report", f"log and report list different clocks: {sorted(final)} "
                                  f"against {sorted(reported)}")
        for net in set(final) & set(reported):
            if abs(final[net] - reported[net]) > 0.01:
                report.fail("report", f"{net}: log says {final[net]:.2f} MHz, report says {reported[net]:.2f} MHz")
        if log["hold"]:
            report.fail("hold", f"{log['hold']} hold violations in the log")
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
    crossings, ports, half_cycle = [], [], []
    for entry in data["critical_paths"]:
        if entry["from"] == entry["to"]:
            continue
        total, routing = path_delays(entry["path"])
        pair = (entry["from"], entry["to"])
        start = entry["path"][0]["from"]["cell"] if entry["path"] else "-"
        end = entry["path"][-1]["to"]["cell"] if entry["path"] else "-"
        source, sink = clock_name(entry["from"], targets), clock_name(entry["to"], targets)
        (from_edge, from_net), (to_edge, to_net) = split_event(entry["from"]), split_event(entry["to"])

        # both edges of one clock net: nextpnr times this as the clock's own
        # half-cycle path and leaves it out of the log's cross-domain list
        if from_net == to_net and from_edge != to_edge and source is not None:
            half_cycle.append((source, from_edge, to_edge, total, routing, start, end))
            continue

        if log is not None:
            if pair not in logged:
                report.fail("report", f"path {pair[0]} -> {pair[1]} is in the report but not in the log")
            elif abs(logged.pop(pair) - total) > 0.02:
                report.fail("report", f"path {pair[0]} -> {pair[1]}: log and report delays differ")
        if "<async>" in pair:
            ports.append((entry["from"], entry["to"], total, routing, start, end))
            continue
        if source is None or sink is None:
            report.fail("tables", f"crossing {entry['from']} -> {entry['to']} has a clock outside the target table")
            continue
        crossings.append((source, sink, total, routing, start, end))

    for start, end in logged:
        report.fail("report", f"path {start} -> {end} is in the log but not in the report")

    report.say("Clock crossings (worst path of each pair)")
    report.say(f"{'from':16} {'to':16} {'delay ns':>9} {'routed ns':>9} {'bound ns':>9}  result  start -> end")
    for source, sink, total, routing, start, end in sorted(crossings):
        bound = min(periods[source], periods[sink])
        verdict = "pass"
        if bounds is not None:
            listed, _ = bounds.get((source, sink), (None, ""))
            if (source, sink) not in bounds:
                report.fail(f"unlisted:{source}:{sink}", f"crossing {source} -> {sink} is not in the crossing list")
                verdict = "UNLISTED"
            elif listed == NO_PATH:
                report.fail(f"crossing:{source}:{sink}", f"crossing {source} -> {sink} is listed as having no "
                                                         f"path, but the report has one")
                verdict = "FAIL"
            elif listed is not None:
                bound = listed
        if total > bound:
            report.fail(f"crossing:{source}:{sink}",
                        f"crossing {source} -> {sink}: {total:.2f} ns over its bound of {bound:.2f} ns")
            verdict = "FAIL"
        report.say(f"{source:16} {sink:16} {total:9.2f} {routing:9.2f} {bound:9.2f}  {verdict:6}  {start} -> {end}")
    if not crossings:
        report.say("none")

    # every listed crossing between two clocks needs a path, or its reason for none
    names = {name for name, _, _ in targets}
    found = {(source, sink) for source, sink, *_ in crossings}
    for (source, sink), (listed, what) in sorted((bounds or {}).items()):
        if sink not in names or (source, sink) in found:
            continue
        if listed == NO_PATH:
            report.say(f"{source:16} {sink:16} {'-':>9} {'-':>9} {'none':>9}  pass    no path: {what}")
        else:
            report.fail(f"crossing:{source}:{sink}", f"crossing {source} -> {sink} of the list has no path in the "
                                                     f"report")
            report.say(f"{source:16} {sink:16} {'-':>9} {'-':>9} {'-':>9}  FAIL    no path in the report")
    report.say()

    if half_cycle:
        report.say("Half-cycle paths (worst path of each clock and edge pair)")
        report.say(f"{'clock':16} {'edges':16} {'delay ns':>9} {'routed ns':>9} {'bound ns':>9}  result  start -> end")
        for name, from_edge, to_edge, total, routing, start, end in sorted(half_cycle):
            bound = periods[name] / 2
            verdict = "pass"
            if total > bound:
                report.fail(f"fmax:{name}", f"{name} {from_edge} to {to_edge}: {total:.2f} ns over half "
                                            f"the period, {bound:.2f} ns")
                verdict = "FAIL"
            edges = f"{from_edge[:3]} -> {to_edge[:3]}"
            report.say(f"{name:16} {edges:16} {total:9.2f} {routing:9.2f} {bound:9.2f}  {verdict:6}  {start} -> {end}")
        report.say()

    report.say("Port paths (worst path of each clock)")
    for source, sink, total, routing, start, end in sorted(ports):
        report.say(f"{source:40} -> {sink:40} {total:7.2f} ns, routed {routing:.2f} ns")
    report.say()
    return crossings


def endpoint_name(cell):
    return cell.rsplit(".", 1)[-1]


def check_endpoint_crossings(data, targets, bounds, report):
    """Listed crossings into a cell input that nextpnr times as asynchronous, such as a CLKDIVF reset.

    nextpnr gives these only as port paths, so they are read from the arrival
    times of the detailed net timing, which also count the routed delay of a
    launching clock that is not on a global buffer.
    """
    names = {name for name, _, _ in targets}
    rows = {pair: value for pair, value in (bounds or {}).items() if pair[1] not in names}
    if not rows:
        return
    if "detailed_net_timings" not in data:
        report.fail("report", "the report has no 'detailed_net_timings' section, so the crossings into "
                              f"{', '.join(sorted(sink for _, sink in rows))} cannot be read")
        return
    sinks = {sink for _, sink in rows}
    found = {}
    for net in data["detailed_net_timings"]:
        source = None if net["event"] == "<async>" else clock_name(net["event"], targets)
        for endpoint in net["endpoints"]:
            sink = endpoint_name(endpoint["cell"])
            if endpoint["event"] != "<async>" or sink not in sinks:
                continue
            if (source, sink) not in rows:
                report.fail(f"unlisted:{source}:{sink}", f"crossing {net['event']} -> {endpoint['cell']}."
                                                         f"{endpoint['port']} is not in the crossing list")
                continue
            found.setdefault((source, sink), []).append((endpoint["delay"][1], net["driver"],
                                                         f"{endpoint['cell']}.{endpoint['port']}"))
    ports = {}
    for entry in data["critical_paths"]:
        if entry["to"] == "<async>" and entry["path"]:
            total, _ = path_delays(entry["path"])
            ports[endpoint_name(entry["path"][-1]["to"]["cell"])] = total

    periods = {name: 1000.0 / mhz for name, _, mhz in targets}
    report.say("Crossings into asynchronous cell inputs (arrival from the launching clock's source)")
    report.say(f"{'from':16} {'to':16} {'delay ns':>9} {'port ns':>9} {'bound ns':>9}  result  start -> end")
    for (source, sink), (listed, what) in sorted(rows.items()):
        paths = found.get((source, sink))
        if listed == NO_PATH:
            if paths:
                report.fail(f"crossing:{source}:{sink}", f"crossing {source} -> {sink} is listed as having no "
                                                         f"path, but the report has one")
            report.say(f"{source:16} {sink:16} {'-':>9} {'-':>9} {'none':>9}  "
                       f"{'FAIL' if paths else 'pass':6}  no path: {what}")
            continue
        if not paths:
            report.fail(f"crossing:{source}:{sink}", f"crossing {source} -> {sink} of the list has no path in the "
                                                     f"report")
            report.say(f"{source:16} {sink:16} {'-':>9} {'-':>9} {'-':>9}  FAIL    no path in the report")
            continue
        delay, start, end = max(paths)
        bound = listed if listed is not None else periods[source]
        verdict = "pass"
        if delay > bound:
            report.fail(f"crossing:{source}:{sink}",
                        f"crossing {source} -> {sink}: {delay:.2f} ns over its bound of {bound:.2f} ns")
            verdict = "FAIL"
        port = f"{ports[sink]:9.2f}" if sink in ports else f"{'-':>9}"
        report.say(f"{source:16} {sink:16} {delay:9.2f} {port} {bound:9.2f}  {verdict:6}  {start} -> {end}")
    report.say()


def check_shell(reference_path, placement_path, report):
    try:
        reference = shell_check.read_placement(reference_path, need_routed=False)
        cells = shell_check.read_placement(placement_path, need_routed=True)
    except (OSError, ValueError) as error:
        report.fail("shell", str(error))
        return
    failures, summary = shell_check.shell_differences(reference, cells, "shell")
    for failure in failures:
        report.fail("shell", failure)
    report.say("Shell placement")
    report.say(summary)
    report.say()


class ShellCells:
    """Kind and shell membership of the cells named in a report, from the run's placement list."""

    def __init__(self, placement, regions):
        self.cells = shell_check.read_placement(placement, need_routed=True)
        self.aliases = shell_check.read_aliases(placement)
        self.regions = shell_check.read_regions(regions)
        self.prefixes = shell_check.shell_prefixes(regions)
        self.unknown = set()

    def lookup(self, name):
        """(kind, in the shell) of a cell of the report."""
        canonical = self.aliases.get(name, name)
        if canonical in self.cells:
            kind = self.cells[canonical][0]
            return kind, shell_check.is_shell(canonical, self.prefixes, kind)
        # a packer cell that the list renamed without saying so counts as shell, so that it is judged
        self.unknown.add(name)
        return None, True


def check_shell_cells(cells, report):
    """Every shell cell placed, and every shell cell of the fabric inside its own region.

    Multipliers are held to their DSP ranges instead, and a LUT may sit in the
    region of the cell that shares its slice, as the pre-place script puts a
    LUT with the flip-flop that it feeds through DI."""
    counts, unplaced, outside, strays = {}, [], [], []
    inside_slices = set()
    for name, (kind, bel) in sorted(cells.cells.items()):
        if not shell_check.is_shell(name, cells.prefixes, kind):
            continue
        counts[kind] = counts.get(kind, 0) + 1
        tile = shell_check.bel_tile(bel)
        if tile is None:
            unplaced.append(name)
            continue
        region = shell_check.region_of(name, cells.regions)
        if kind not in shell_check.FABRIC_KINDS or kind == "MULT18X18D" or region is None or region[1] != "shell":
            continue
        # a region is the union of the rectangles of the rows that share its name
        if any(row[0] == region[0] and row[2] <= tile[0] <= row[4] and row[3] <= tile[1] <= row[5]
               for row in cells.regions):
            inside_slices.add(bel.rsplit(".", 1)[0])
        else:
            strays.append((name, kind, bel, region[0]))
    paired = 0
    for name, kind, bel, region_name in strays:
        if kind == "TRELLIS_COMB" and bel.rsplit(".", 1)[0] in inside_slices:
            paired += 1
        else:
            outside.append(f"{name} on {bel}, outside {region_name}")
    if unplaced:
        report.fail("shell", f"{len(unplaced)} shell cells are not placed, first {unplaced[:3]}")
    if outside:
        report.fail("shell", f"{len(outside)} shell cells are outside their region, first {outside[:3]}")
    report.say("Shell cells")
    report.say(", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    report.say(f"{len(unplaced)} not placed, {len(outside)} outside their region, "
               f"{paired} LUTs in the region of their slice")
    report.say()


def check_shell_paths(data, targets, bounds, cells, report):
    """Paths that start and end in the shell, judged from the arrival time at every shell input.

    The detailed net timing gives, for every register input, the latest
    arrival from each launching clock and the net that reaches it. A path
    counts as the shell's own when that net is driven by a shell cell and the
    input is a shell cell. The net does not tell where a path through LUTs
    began, so such a path counts against the shell even when it started in the
    core. Where nextpnr's worst path of a pair of clock edges meets its bound,
    every path of that pair does. The report does not say which of several
    launching clocks an arrival belongs to, so such an arrival is judged
    against the tightest bound of every clock edge that could have launched
    it: one whose worst path into this clock is at least as long, or a clock
    off the global buffers, whose arrival also counts its own routing.
    """
    if "detailed_net_timings" not in data:
        report.fail("report", "the report has no 'detailed_net_timings' section, so the shell paths cannot be "
                              "judged")
        return
    periods = {name: 1000.0 / mhz for name, _, mhz in targets}
    worst, setups = {}, {}
    for entry in data["critical_paths"]:
        total, _ = path_delays(entry["path"])
        pair = (entry["from"], entry["to"])
        worst[pair] = max(worst.get(pair, 0.0), total)
        for step in entry["path"]:
            if step["type"] == "setup":
                setups[step["to"]["port"]] = max(setups.get(step["to"]["port"], 0.0), step["delay"])
    largest_setup = max(setups.values(), default=0.0)

    # The arrival from a clock off the global buffers counts that clock's own
    # routing, which nextpnr's paths leave out. It is estimated from the
    # clock's worst path, whose end also has an arrival time.
    arrival_at = {}
    for net in data["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            key = (endpoint["cell"], endpoint["port"])
            arrival_at[key] = None if key in arrival_at else endpoint["delay"][1]
    insertion = {}
    for entry in data["critical_paths"]:
        if entry["from"] != entry["to"] or "$glbnet$" in entry["from"] or not entry["path"]:
            continue
        end = entry["path"][-1]["to"]
        arrival = arrival_at.get((end["cell"], end["port"]))
        if arrival is not None:
            inside = sum(step["delay"] for step in entry["path"] if step["type"] not in ("clk-skew", "setup"))
            insertion[clock_name(entry["from"], targets)] = max(0.0, arrival - inside)

    def budget(launch, capture):
        """Bound of a path between two clock events, or None for a pair that is not timed."""
        source = None if launch == "<async>" else clock_name(launch, targets)
        sink = None if capture == "<async>" else clock_name(capture, targets)
        if source is None:
            return periods[sink]
        if sink is None:
            return periods[source]
        if source == sink:
            return periods[sink] / (1 if split_event(launch)[0] == split_event(capture)[0] else 2)
        value = (bounds or {}).get((source, sink), (None, ""))[0]
        return value if isinstance(value, float) else min(periods[source], periods[sink])

    groups = {}
    for net in data["detailed_net_timings"]:
        driver_kind, driver_shell = cells.lookup(net["driver"])
        if not driver_shell or (net["event"] == "<async>" and driver_kind == "EHXPLLL"):
            # a PLL lock, which the specification leaves untimed
            continue
        arrivals = {}
        for endpoint in net["endpoints"]:
            key = (endpoint["cell"], endpoint["port"])
            arrivals[key] = arrivals.get(key, 0) + 1
        for endpoint in net["endpoints"]:
            kind, shell = cells.lookup(endpoint["cell"])
            capture = endpoint["event"]
            if not shell or (capture == "<async>" and kind != "TRELLIS_IO"):
                # crossings into other asynchronous inputs are judged from the crossing list
                continue
            if capture != "<async>" and clock_name(capture, targets) is None:
                report.fail("tables", f"{capture} at {endpoint['cell']} is not in the target table")
                continue
            if net["event"] != "<async>" and clock_name(net["event"], targets) is None:
                report.fail("tables", f"{net['event']} of {net['net']} is not in the target table")
                continue
            delay = endpoint["delay"][1] + (0.0 if capture == "<async>" else
                                            setups.get(endpoint["port"], largest_setup))
            if arrivals[(endpoint["cell"], endpoint["port"])] == 1:
                launches = [net["event"]]
                delay -= insertion.get(clock_name(net["event"], targets), 0.0)
            else:
                launches = [launch for (launch, to), total in worst.items() if to == capture and
                            (total >= delay - TOLERANCE or "$glbnet$" not in launch)]
            failing = [launch for launch in launches
                       if worst.get((launch, capture), float("inf")) > budget(launch, capture) + TOLERANCE]
            source = "several" if len(launches) > 1 else (
                "<async>" if launches[0] == "<async>" else clock_name(launches[0], targets))
            sink = "<async>" if capture == "<async>" else clock_name(capture, targets)
            if len(launches) == 1 and source not in ("<async>", sink) and sink != "<async>" \
                    and (source, sink) not in (bounds or {}):
                report.fail(f"unlisted:{source}:{sink}", f"shell crossing {source} -> {sink} is not in the "
                                                         f"crossing list")
            bound = min((budget(launch, capture) for launch in failing), default=None)
            group = (source, sink)
            margin = float("inf") if bound is None else bound - delay
            if group not in groups or margin < groups[group][0]:
                groups[group] = (margin, delay, bound, net["driver"], f"{endpoint['cell']}.{endpoint['port']}")

    if cells.unknown:
        report.say(f"{len(cells.unknown)} cells of the report are not in the placement list and count as shell, "
                   f"first {sorted(cells.unknown)[:3]}")
    report.say("Shell paths (latest arrival at a shell input with its setup time, worst of each pair of clocks)")
    for name, value in sorted(insertion.items()):
        report.say(f"{name} is off the global buffers, {value:.2f} ns of its routing taken off its arrivals")
    report.say(f"{'from':16} {'to':16} {'delay ns':>9} {'bound ns':>9}  result  start -> end")
    for (source, sink), (margin, delay, bound, start, end) in sorted(groups.items()):
        verdict = "pass"
        if margin < 0:
            check = f"fmax:{sink}" if source == sink else f"crossing:{source}:{sink}"
            if "<async>" in (source, sink):
                check = f"io:{sink if source == '<async>' else source}"
            report.fail(check, f"shell path {source} -> {sink}: {delay:.2f} ns over {bound:.2f} ns "
                               f"({start} -> {end})")
            verdict = "FAIL"
        shown = f"{bound:9.2f}" if bound is not None else f"{'met':>9}"
        report.say(f"{source:16} {sink:16} {delay:9.2f} {shown}  {verdict:6}  {start} -> {end}")
    if not groups:
        report.fail("report", "no shell path in the detailed net timing")
    report.say()


def judge_shell(args, targets, bounds, log, exit_code, report):
    """The shell alone, so that its placement can be exported before the core meets timing."""
    try:
        cells = ShellCells(args.placement, args.regions)
    except (OSError, ValueError) as error:
        report.fail("shell", str(error))
        return
    if not check_run(log, exit_code, bool(args.exit), report, lambda cell: cells.lookup(cell)[1]):
        report.say("The run did not finish, so the shell was not judged.")
        report.say()
        return
    if log["hold"]:
        report.fail("hold", f"{log['hold']} hold violations in the log, which does not say whether they are in "
                            f"the shell")
    check_shell_cells(cells, report)
    data = read_json(args.report, report)
    if data is not None and targets:
        check_shell_paths(data, targets, bounds, cells, report)
        check_endpoint_crossings(data, targets, bounds, report)


def read_known_misses(path, variant, report):
    """Rows of the known-misses list for one variant, as check -> reason."""
    listed = {}
    for number, row in read_rows(path, report, "known misses"):
        fields = row.split("\t")
        if len(fields) != 3 or not fields[2].strip():
            report.fail("tables", f"{path}:{number}: expected variant, check and reason: '{row}'")
            continue
        row_variant, check, reason = fields
        if row_variant not in ("a", "b"):
            report.fail("tables", f"{path}:{number}: unknown variant '{row_variant}'")
        elif check in UNFINISHED:
            report.fail("tables", f"{path}:{number}: '{check}' cannot be listed, only a measured miss of a "
                                  f"finished run can")
        elif not LISTABLE.match(check):
            report.fail("tables", f"{path}:{number}: '{check}' is not a check that may be listed")
        elif row_variant == variant:
            if check in listed:
                report.fail("tables", f"{path}:{number}: {check} is listed twice")
            listed[check] = reason
    return listed


def sort_misses(report, listed, run_finished):
    """Split the failures into listed and unlisted misses; True when none is unlisted."""
    failing = {}
    for check, message in report.failures:
        failing.setdefault(check, []).append(message)
    lines, unlisted = [], 0
    for check, messages in failing.items():
        if check in listed:
            lines.append(f"LISTED MISS {check}: {'; '.join(messages)} (listed: {listed[check]})")
        else:
            lines.append(f"UNLISTED FAILURE {check}: {'; '.join(messages)}")
            unlisted += 1
    for check, reason in listed.items():
        if check in failing:
            continue
        if not run_finished:
            lines.append(f"LISTED MISS {check}: not checked, the run did not finish (listed: {reason})")
        else:
            lines.append(f"LISTED MISS NOW PASSES {check}: remove it from the known misses")
    return lines, unlisted == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="nextpnr --report JSON")
    parser.add_argument("--log", required=True, help="nextpnr log")
    parser.add_argument("--targets", required=True, help="clock target table")
    parser.add_argument("--crossings", help="list of expected crossings and their bounds")
    parser.add_argument("--io-paths", help="bounds of the routed port paths of the I/O budgets")
    parser.add_argument("--exit", help="file holding 'nextpnr exit N'")
    parser.add_argument("--pack", help="file holding 'ecppack exit N', absent when no config was written")
    parser.add_argument("--shell-reference", help="shell placement that the run must have kept")
    parser.add_argument("--placement", help="placement list of the run, for --shell-reference and --shell-only")
    parser.add_argument("--shell-only", action="store_true",
                        help="judge only the shell: its cells placed in their regions, its own paths and the "
                             "crossings within it (the reference run before export)")
    parser.add_argument("--regions", default=shell_check.REGIONS, help="region table, for --shell-only")
    parser.add_argument("--summary", help="write the summary here as well")
    parser.add_argument("--failures", help="write the failed checks here, one 'check<TAB>message' a line")
    parser.add_argument("--known-misses", help="tolerate the misses listed here for --variant")
    parser.add_argument("--variant", choices=("a", "b"), help="variant of the run, for --known-misses")
    args = parser.parse_args()
    if args.known_misses and not args.variant:
        parser.error("--known-misses needs --variant")
    if args.shell_reference and not args.placement:
        parser.error("--shell-reference needs --placement")
    if args.shell_only and not args.placement:
        parser.error("--shell-only needs --placement")
    if args.shell_only and (args.shell_reference or args.known_misses):
        parser.error("--shell-only goes with neither --shell-reference nor --known-misses")

    report = Report()
    targets = read_targets(args.targets, report)
    bounds = read_bounds(args.crossings, report) if args.crossings else None
    io_bounds = []
    if args.io_paths:
        try:
            io_bounds = iopaths.read_bounds(args.io_paths)
        except (OSError, ValueError) as error:
            report.fail("tables", str(error))
    listed = read_known_misses(args.known_misses, args.variant, report) if args.known_misses else {}
    log = parse_log(args.log, report)
    exit_code = read_exit(args.exit, "nextpnr", report) if args.exit else None

    if args.shell_only:
        judge_shell(args, targets, bounds, log, exit_code, report)
        finished = False
    else:
        finished = check_run(log, exit_code, bool(args.exit), report)
        if args.pack:
            check_pack(read_exit(args.pack, "ecppack", report), report)
        if finished:
            data = read_json(args.report, report)
            if data is not None and targets:
                check_utilization(data, log, report)
                check_fmax(data, log, targets, report)
                check_crossings(data, log, targets, bounds, report)
                check_endpoint_crossings(data, targets, bounds, report)
                if io_bounds:
                    iopaths.check(data, io_bounds, report.fail, report.say)
            if args.shell_reference:
                check_shell(args.shell_reference, args.placement, report)
        else:
            report.say("The run did not finish, so fmax, hold, crossings, port paths and the shell placement were "
                           "not checked.")
            report.say()

    if report.failures:
        report.say("FAILED")
        report.lines.extend(f"  {check}: {message}" for check, message in report.failures)
    else:
        report.say("PASSED")

    status = 1 if report.failures else 0
    if args.known_misses:
        lines, tolerated = sort_misses(report, listed, finished)
        report.say()
        report.say(f"Known misses of variant {args.variant} ({args.known_misses})")
        report.lines.extend(lines or ["no failure and no listed miss"])
        status = 0 if tolerated else 1

    text = "\n".join(report.lines) + "\n"
    sys.stdout.write(text)
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text)
    if args.failures:
        with open(args.failures, "w") as handle:
            handle.writelines(f"{check}\t{message}\n" for check, message in report.failures)
    return status


if __name__ == "__main__":
    sys.exit(main())
