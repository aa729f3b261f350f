#!/usr/bin/env python3
"""Each flow check must pass on good input and fail on a doctored one."""

import argparse
import copy
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)

import floorplan_stub  # noqa: E402
import pnrcheck  # noqa: E402
import shell_check  # noqa: E402  (pnrcheck puts the flow folder on the path)
results = []


def run(command, cwd=None):
    return subprocess.run(command, cwd=cwd, capture_output=True, text=True)


def expect(name, command, passes, cwd=None, output=None):
    result = run(command, cwd)
    ok = (result.returncode == 0) == passes
    if ok and output is not None:
        ok = output in result.stdout + result.stderr
    results.append(ok)
    print(f"{'ok  ' if ok else 'FAIL'} {name} ({'passes' if passes else 'fails'} as expected)"
          if ok else f"FAIL {name}: exit {result.returncode}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


# report checker

def present_crossings(data, targets):
    """Crossing list rows for the pairs of clocks that a report has, bound '-'."""
    table = pnrcheck.read_targets(targets, pnrcheck.Report())
    pairs = set()
    for entry in data["critical_paths"]:
        source, sink = pnrcheck.clock_name(entry["from"], table), pnrcheck.clock_name(entry["to"], table)
        if "<async>" not in (entry["from"], entry["to"]) and source != sink:
            pairs.add((source, sink))
    return "".join(f"{source}\t{sink}\t-\tpath of the pin test\n" for source, sink in sorted(pairs))


def test_pnrcheck(pintest, work):
    report, log = os.path.join(pintest, "report.json"), os.path.join(pintest, "pnr.log")
    targets = os.path.join(ROOT, "flow", "clocks.tsv")
    checker = [sys.executable, os.path.join(HERE, "pnrcheck.py"), "--targets", targets]
    with open(report) as handle:
        data = json.load(handle)
    with open(log) as handle:
        text = handle.read()

    def case(name, passes, new_data=None, new_log=None, extra=(), missing_report=False,
             exit_text="nextpnr exit 0", pack_text="ecppack exit 0", misses=None, output=None):
        folder = os.path.join(work, "pnrcheck", name.replace(" ", "_"))
        os.makedirs(folder, exist_ok=True)
        report_path, log_path = os.path.join(folder, "report.json"), os.path.join(folder, "pnr.log")
        exit_path, pack_path = os.path.join(folder, "exit"), os.path.join(folder, "pack.exit")
        for path, content in ((report_path, None if missing_report else json.dumps(data if new_data is None
                                                                                     else new_data)),
                              (exit_path, exit_text), (pack_path, pack_text)):
            if content is not None:
                write(path, content + "\n")
            elif os.path.exists(path):
                os.remove(path)
        write(log_path, text if new_log is None else new_log)
        command = checker + ["--report", report_path, "--log", log_path, "--exit", exit_path, "--pack", pack_path]
        if misses is not None:
            misses_path = os.path.join(folder, "known_misses.tsv")
            write(misses_path, misses)
            command += ["--known-misses", misses_path, "--variant", "a"]
        expect(f"pnrcheck: {name}", command + list(extra), passes, output=output)

    case("pin test run", True)

    clock = sorted(data["fmax"])[0]
    achieved = data["fmax"][clock]["achieved"]
    slow = json.loads(json.dumps(data))
    slow["fmax"][clock]["achieved"] = 50.0
    slow_log = text.replace(f"{achieved:.2f} MHz", "50.00 MHz")
    case("fmax below target", False, slow, slow_log)

    weak = json.loads(json.dumps(data))
    weak["fmax"][clock]["constraint"] = data["fmax"][clock]["constraint"] * 0.8
    case("weakened constraint", False, weak)

    no_fmax = {key: value for key, value in data.items() if key != "fmax"}
    case("fmax section missing", False, no_fmax)

    fewer = json.loads(json.dumps(data))
    del fewer["fmax"][clock]
    case("clock missing from report", False, fewer)

    case("log truncated", False, new_log=text.rsplit("Info: Program finished normally.", 1)[0])
    case("unparsed fmax line", False,
         new_log=text.replace("Info: Max frequency for clock", "Info: Max frequency for clock ???", 1))
    case("hold violation", False,
         new_log=text.replace("Info: Program finished normally.",
                              "Info: 3 Hold/min time violations (showing 10 worst paths):\n"
                              "Info: Program finished normally."))
    case("multiplier on a moved clock line", False,
         new_log=text.replace("Info: Program finished normally.",
                              "Info: DSP: MULT18X18D 'dpd.engine.multiplier': Connection to CLK0 remapped to CLK1\n"
                              "Info: Program finished normally."), output="wrong one")
    case("report absent", False, missing_report=True)

    # run and packing
    case("time-out", False, exit_text="nextpnr exit 124", pack_text=None, output="time limit")
    case("exit 1 without an error", False, exit_text="nextpnr exit 1", output="without an error")
    case("exit status absent", False, exit_text=None)
    case("no config packed", False, pack_text=None, output="nothing was packed")
    case("packing failed", False, pack_text="ecppack exit 1")


    # half-cycle path of one clock: timed against half its period, never a crossing
    halves = [entry for entry in data["critical_paths"]
              if entry["from"].split(" ")[-1] == entry["to"].split(" ")[-1] and entry["from"] != entry["to"]]
    listed = os.path.join(work, "pnrcheck", "listed.tsv")
    write(listed, present_crossings(data, targets))
    if not halves:
        results.append(False)
        print("FAIL pnrcheck: the pin test run has no half-cycle path")
    else:
        case("half-cycle path with every crossing listed", True, extra=["--crossings", listed],
             output="Half-cycle paths")
        long_half = json.loads(json.dumps(data))
        for entry in long_half["critical_paths"]:
            if entry in halves:
                entry["path"][-1]["delay"] += 5.0
        case("half-cycle path over half the period", False, long_half, output="over half")

    bounds = os.path.join(work, "pnrcheck", "bounds.tsv")
    write(bounds, "# from\tto\tbound\nhost_clk\tloop_clk\t-\n")
    case("unlisted crossing", False, extra=["--crossings", bounds])
    tight = os.path.join(work, "pnrcheck", "tight.tsv")
    write(tight, present_crossings(data, targets).replace("\t-\t", "\t0.01\t"))
    case("crossing over its bound", False, extra=["--crossings", tight], output="over its bound")

    # every listed crossing needs a path in the report, or its reason for none
    present = present_crossings(data, targets)
    absent = os.path.join(work, "pnrcheck", "absent.tsv")
    write(absent, present + "adc_clk\tloop_clk\t8.13\tno such path in the pin test\n")
    case("listed crossing without a path", False, extra=["--crossings", absent], output="has no path in the report")
    none = os.path.join(work, "pnrcheck", "none.tsv")
    write(none, present + "adc_clk\tloop_clk\tnone\tthe pin test has no such path\n")
    case("crossing listed as having none", True, extra=["--crossings", none], output="no path: the pin test")
    write(none, present + "adc_clk\tloop_clk\tnone\n")
    case("crossing listed as having none, without its reason", False, extra=["--crossings", none],
         output="needs its reason")
    present_pair = present.splitlines()[0].split("\t")[:2]
    write(none, present.replace(f"{present_pair[0]}\t{present_pair[1]}\t-\t",
                                f"{present_pair[0]}\t{present_pair[1]}\tnone\t", 1))
    case("crossing listed as having none that has a path", False, extra=["--crossings", none],
         output="listed as having no path")

    # the divider resets, which nextpnr gives only as port paths, read from the detailed net timing
    dividers = os.path.join(work, "pnrcheck", "dividers.tsv")
    write(dividers, present + "left_release_clk\tleft_divider\t5.0\tleft release\n"
                              "marker_clk\tright_divider\t5.0\tright release\n")
    case("divider resets within their bound", True, extra=["--crossings", dividers], output="left_divider")
    write(dividers, present + "left_release_clk\tleft_divider\t0.5\tleft release\n"
                              "marker_clk\tright_divider\t5.0\tright release\n")
    case("divider reset over its bound", False, extra=["--crossings", dividers],
         output="crossing left_release_clk -> left_divider")
    write(dividers, present + "marker_clk\tthird_divider\t5.0\tno such divider\n")
    case("divider reset without a path", False, extra=["--crossings", dividers], output="has no path in the report")
    write(dividers, present + "left_release_clk\tleft_divider\t5.0\tleft release\n")
    plain = {key: value for key, value in data.items() if key != "detailed_net_timings"}
    case("divider resets without the detailed net timing", False, plain, extra=["--crossings", dividers],
         output="no 'detailed_net_timings'")

    # port paths of the I/O budgets
    io_paths = ["--io-paths", os.path.join(ROOT, "flow", "io_paths.tsv")]
    case("port paths within their bounds", True, extra=io_paths, output="spi_miso     out")
    no_nets = {key: value for key, value in data.items() if key != "detailed_net_timings"}
    case("port paths without the detailed net timings", False, no_nets, extra=io_paths,
         output="no 'detailed_net_timings' section")
    no_sclk = json.loads(json.dumps(data))
    no_sclk["detailed_net_timings"] = [net for net in data["detailed_net_timings"]
                                       if net["driver"] != "spi_sclk$tr_io"]
    case("port path missing", False, no_sclk, extra=io_paths, output="spi_sclk: no routed input path")
    slow_miso = json.loads(json.dumps(data))
    for net in slow_miso["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            if endpoint["cell"] == "spi_miso$tr_io":
                endpoint["delay"] = [value + 10.0 for value in endpoint["delay"]]
    case("port path over its bound", False, slow_miso, extra=io_paths, output="spi_miso: ")
    bad_bounds = os.path.join(work, "pnrcheck", "io_bad.tsv")
    write(bad_bounds, "spi_sclk\tsideways\t8.0\n")
    case("port bound table unreadable", False, extra=["--io-paths", bad_bounds], output="expected port")
    standalone = os.path.join(work, "pnrcheck", "no_nets.json")
    write(standalone, json.dumps(no_nets))
    expect("iopaths: report without the detailed net timings",
           [sys.executable, os.path.join(HERE, "iopaths.py"), "--report", standalone, "--bounds", io_paths[1]],
           False, output="detailed_net_timings")

    # known misses
    slow_name = "fmax:" + pnrcheck.clock_name(clock, pnrcheck.read_targets(targets, pnrcheck.Report()))
    case("listed miss is tolerated", True, slow, slow_log, misses=f"a\t{slow_name}\tunder study\n",
         output=f"LISTED MISS {slow_name}")
    case("unlisted miss fails", False, slow, slow_log, misses="", output=f"UNLISTED FAILURE {slow_name}")
    case("miss listed for the other variant fails", False, slow, slow_log,
         misses=f"b\t{slow_name}\tunder study\n")
    case("listed miss that passes is reported", True, misses=f"a\t{slow_name}\tunder study\n",
         output=f"LISTED MISS NOW PASSES {slow_name}")
    case("listed clock of a run stopped by the time limit", False, exit_text="nextpnr exit 124", pack_text=None,
         misses=f"a\t{slow_name}\tunder study\n", output=f"LISTED MISS {slow_name}: not checked")
    missed_log = slow_log.replace("Info: Max frequency for clock", "ERROR: Max frequency for clock")
    case("missed clock with exit 1 is only that clock's miss", True, slow, missed_log, exit_text="nextpnr exit 1",
         misses=f"a\t{slow_name}\tunder study\n")
    case("known-miss row without a reason", False, slow, slow_log, misses=f"a\t{slow_name}\n")
    case("run row of the other variant", False, misses="b\trun\tdoes not route\n",
         output="known_misses.tsv:1: 'run' cannot be listed")
    case("pack row", False, misses="a\tpack\tno config\n", output="known_misses.tsv:1: 'pack' cannot be listed")

    # implement-a on a run stopped by the time limit, which no row may tolerate
    implement = ["--crossings", os.path.join(ROOT, "flow", "crossings.tsv"),
                 "--io-paths", io_paths[1], "--shell-reference", os.path.join(ROOT, "flow", "shell_placement.tsv"),
                 "--placement", os.path.join(work, "pnrcheck", "stopped", "placement.tsv")]
    stopped_log = text.split("Info: Routing complete.")[0]
    case("implement-a stopped, run and pack listed", False, new_log=stopped_log, missing_report=True,
         exit_text="nextpnr exit 124", pack_text=None, extra=implement,
         misses="a\trun\tdoes not route\na\tpack\tno config\n", output="known_misses.tsv:1: 'run' cannot be listed")
    case("implement-a stopped, nothing listed", False, new_log=stopped_log, missing_report=True,
         exit_text="nextpnr exit 124", pack_text=None, extra=implement, misses="",
         output="UNLISTED FAILURE run: nextpnr was stopped by the time limit")

    # a measured miss of a finished run can still be listed
    dpd_net = "$glbnet$dpd_clk"
    dpd_achieved = data["fmax"][dpd_net]["achieved"]
    slow_dpd = json.loads(json.dumps(data))
    slow_dpd["fmax"][dpd_net]["achieved"] = 100.0
    slow_dpd_log = text.replace(f"'{dpd_net}': {dpd_achieved:.2f} MHz", f"'{dpd_net}': 100.00 MHz")
    case("listed dpd_clk miss", True, slow_dpd, slow_dpd_log, misses="a\tfmax:dpd_clk\tunder study\n",
         output="LISTED MISS fmax:dpd_clk: dpd_clk: 100.00 MHz achieved")
    case("unlisted dpd_clk miss", False, slow_dpd, slow_dpd_log, misses="",
         output="UNLISTED FAILURE fmax:dpd_clk")
    case("report fault cannot be listed", False, misses="a\treport\ttolerated\n")
    case("known-misses file absent", False, extra=["--known-misses", os.path.join(work, "none.tsv"),
                                                   "--variant", "a"])


# shell identity and floorplan

PIN_SHELL = "link_ adc_ host_ shift sclk_sync release_bit left_run right_run"


def pin_regions(folder, name, *corners, extra=""):
    """Region table that makes the host, link and adc logic of the pin test design its shell, one row of region
    pins for each rectangle."""
    path = os.path.join(folder, f"{name}.tsv")
    write(path, "# region\tkind\tx0\ty0\tx1\ty1\tcells\n"
          + "".join(f"pins\tshell\t{rectangle}\t{PIN_SHELL}\n" for rectangle in corners) + extra)
    return path


def test_shell(pintest, work):
    folder = os.path.join(work, "shell")
    checker = [sys.executable, os.path.join(ROOT, "flow", "shell_check.py")]
    placement = os.path.join(pintest, "placement.tsv")
    with open(placement) as handle:
        rows = handle.read().splitlines()
    header, cells = rows[0], [row for row in rows[1:] if not row.startswith("#")]
    prefixes = shell_check.shell_prefixes()
    shell = [row for row in cells if shell_check.is_shell(row.split("\t")[0], prefixes, row.split("\t")[1])]
    kinds = {row.split("\t")[1] for row in shell}
    missing_kinds = set(shell_check.EXPORT_KINDS) - {"TRELLIS_COMB", "TRELLIS_FF"} - kinds
    results.append(not missing_kinds)
    print(f"{'ok  ' if not missing_kinds else 'FAIL'} shell: the pin test has a shell cell of every fixed kind"
          + (f", not {sorted(missing_kinds)}" if missing_kinds else ""))

    reference = os.path.join(folder, "reference.tsv")
    write(reference, "# reference\n" + "\n".join(shell) + "\n")
    expect("shell: same placement in both runs", checker + ["placement", "--reference", reference,
                                                           placement, placement], True)
    moved_row = shell[0].rsplit("\t", 1)[0] + "\tX1/Y1/PIOA"
    moved = os.path.join(folder, "moved.tsv")
    write(moved, "\n".join([header] + [moved_row if row == shell[0] else row for row in cells]) + "\n")
    expect("shell: one cell placed elsewhere", checker + ["placement", "--reference", reference, placement, moved],
           False, output="placed elsewhere")
    pll = next(row for row in shell if row.split("\t")[1] == "EHXPLLL")
    other_pll = os.path.join(folder, "pll.tsv")
    write(other_pll, "\n".join([header] + [pll.rsplit("\t", 1)[0] + "\tX124/Y0/EHXPLL_UR" if row == pll else row
                                           for row in cells]) + "\n")
    expect("shell: PLL placed elsewhere in one variant", checker + ["placement", "--reference", reference,
                                                                   placement, other_pll],
           False, output="in A")
    dropped = os.path.join(folder, "dropped.tsv")
    write(dropped, "\n".join([header] + [row for row in cells if row != shell[-1]]) + "\n")
    expect("shell: one cell missing", checker + ["placement", "--reference", reference, dropped, placement],
           False, output="missing")
    unrouted = os.path.join(folder, "unrouted.tsv")
    write(unrouted, "\n".join(["# placed, 3 of 281 nets routed"] + cells) + "\n")
    expect("shell: run not routed", checker + ["placement", "--reference", reference, placement, unrouted], False)

    pnrcheck = [sys.executable, os.path.join(HERE, "pnrcheck.py"), "--targets", os.path.join(ROOT, "flow", "clocks.tsv"),
                "--report", os.path.join(pintest, "report.json"), "--log", os.path.join(pintest, "pnr.log"),
                "--exit", os.path.join(pintest, "exit"), "--pack", os.path.join(pintest, "pack.exit")]
    expect("pnrcheck: shell kept", pnrcheck + ["--shell-reference", reference, "--placement", placement], True)
    expect("pnrcheck: shell moved", pnrcheck + ["--shell-reference", reference, "--placement", moved], False,
           output="shell:")

    # export: every fixed kind named, from a routed run or a start placement
    whole = pin_regions(folder, "whole", "0\t0\t126\t95")
    exported = os.path.join(folder, "exported.tsv")
    expect("shell: export of the pin test", checker + ["export", placement, "--variant", "a", "--output", exported,
                                                       "--regions", whole], True, output="TRELLIS_ECLKBUF")
    expect("shell: export lacking a kind", checker + ["export", placement, "--variant", "a", "--output", exported + "x",
                                                      "--regions", whole, "--kinds", "EHXPLLL DP16KD"],
           False, output="no shell cell of kind DP16KD")
    expect("shell: export of a start placement, not routed", checker + ["export", unrouted, "--variant", "a",
                                                                        "--output", exported + "x", "--regions", whole],
           True, output="shell cells written")

    # shell-only judgement of the reference run
    with open(os.path.join(pintest, "report.json")) as handle:
        data = json.load(handle)
    targets = os.path.join(ROOT, "flow", "clocks.tsv")
    crossings = os.path.join(folder, "crossings.tsv")
    write(crossings, present_crossings(data, targets) + "left_release_clk\tleft_divider\t5.0\tleft release\n"
                                                        "marker_clk\tright_divider\t5.0\tright release\n")
    shell_only = [sys.executable, os.path.join(HERE, "pnrcheck.py"), "--shell-only", "--targets", targets,
                  "--crossings", crossings, "--log", os.path.join(pintest, "pnr.log"),
                  "--exit", os.path.join(pintest, "exit")]

    def judged(name, passes, new_data=None, regions=whole, cells_path=placement, log_text=None, output=None):
        report = os.path.join(pintest, "report.json")
        if new_data is not None:
            report = os.path.join(folder, name.replace(" ", "_") + ".json")
            write(report, json.dumps(new_data))
        command = shell_only + ["--report", report, "--placement", cells_path, "--regions", regions]
        if log_text is not None:
            log = os.path.join(folder, name.replace(" ", "_") + ".log")
            write(log, log_text)
            command[command.index("--log") + 1] = log
        expect(f"pnrcheck shell-only: {name}", command, passes, output=output)

    def slower(clock_cell, end_cell):
        """The report with the clock path that ends at clock_cell, and every arrival at end_cell, 20 ns later."""
        doctored = json.loads(json.dumps(data))
        for entry in doctored["critical_paths"]:
            if entry["from"] == entry["to"] and entry["path"][-1]["to"]["cell"] == clock_cell:
                entry["path"][-2]["delay"] += 20.0
                net = entry["from"].split(" ")[-1]
                doctored["fmax"][net]["achieved"] = 1000.0 / (1000.0 / doctored["fmax"][net]["achieved"] + 20.0)
        for net in doctored["detailed_net_timings"]:
            for endpoint in net["endpoints"]:
                if endpoint["cell"] == end_cell:
                    endpoint["delay"][1] += 20.0
        return doctored

    def clock_end(prefix):
        return next(entry["path"][-1]["to"]["cell"] for entry in data["critical_paths"]
                    if entry["from"] == entry["to"] and entry["path"][-1]["to"]["cell"].startswith(prefix))

    judged("pin test shell", True, output="Shell paths")
    judged("core path missing its clock", True, slower(clock_end("loop_"), clock_end("loop_")))
    judged("shell path missing its clock", False, slower(clock_end("host_"), clock_end("host_")),
           output="shell path host_clk -> host_clk")
    judged("shell cells outside their region", False, regions=pin_regions(folder, "corner", "0\t0\t1\t1"),
           output="outside their region")

    # rows of one name: the shell's tiles split between two rows, each of which alone leaves cells outside
    tiles = [shell_check.bel_tile(bel) for name, (kind, bel) in shell_check.read_placement(placement, True).items()
             if name.startswith(tuple(PIN_SHELL.split())) and kind in shell_check.FABRIC_KINDS - {"MULT18X18D"}]
    tile_rows = sorted(tile[1] for tile in tiles if tile is not None)
    middle = tile_rows[len(tile_rows) // 2] if tile_rows else 0
    lower, upper = f"0\t0\t126\t{middle - 1}", f"0\t{middle}\t126\t95"
    split = bool(tile_rows) and tile_rows[0] < middle
    results.append(split)
    print(f"{'ok  ' if split else 'FAIL'} shell: the pin test has shell cells in more than one row of tiles")
    judged("shell region of two rows", True, regions=pin_regions(folder, "halves", lower, upper),
           output=", 0 outside their region")
    judged("first of the two rows alone", False, regions=pin_regions(folder, "lower", lower),
           output="outside their region")
    judged("second of the two rows alone", False, regions=pin_regions(folder, "upper", upper),
           output="outside their region")
    judged("rectangle of another region", False,
           regions=pin_regions(folder, "other", lower, extra=f"spare\tshell\t{upper}\tno_such_cell\n"),
           output="outside their region")
    judged("report without the detailed net timing", False,
           {key: value for key, value in data.items() if key != "detailed_net_timings"},
           output="no 'detailed_net_timings'")
    judged("run not routed", False, cells_path=unrouted, output="not routed")
    with open(os.path.join(pintest, "pnr.log")) as handle:
        log_text = handle.read()
    judged("hold violation", False, log_text=log_text.replace(
        "Info: Program finished normally.",
        "Info: 2 Hold/min time violations (showing 10 worst paths):\nInfo: Program finished normally."),
        output="hold violations")

    # netlists: the shell modules must be the same and nothing of the shell flattened into the top
    module = {"ports": {"clk": {"direction": "input", "bits": [2]}},
              "cells": {"q": {"type": "TRELLIS_FF", "parameters": {}, "connections": {"CLK": [2]}}}}

    def netlist(name, shell_module, top_cells):
        path = os.path.join(folder, name)
        modules = {"seginus_top": {"cells": top_cells}}
        modules.update({kind: shell_module for kind in ("clocks", "host_port", "link", "obs_unit",
                                                         "dac_formatter")})
        write(path, json.dumps({"modules": modules}))
        return path

    top = {"host": {"type": "host_port"}, "pass1.x": {"type": "LUT4"}}
    first = netlist("a.json", module, top)
    expect("shell: identical shell netlists", checker + ["netlist", first, netlist("b.json", module, top)], True)
    changed = json.loads(json.dumps(module))
    changed["cells"]["q"]["connections"]["CLK"] = [3]
    expect("shell: shell module differs", checker + ["netlist", first, netlist("c.json", changed, top)], False)
    flat = dict(top, **{"host.y": {"type": "LUT4"}})
    expect("shell: shell cells flattened into the top", checker + ["netlist", netlist("d.json", module, flat),
                                                                 netlist("e.json", module, flat)], False)


# pack check on a real pack of the pin test design

def test_packcheck(pintest, work):
    folder = os.path.join(work, "packcheck")
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "pack.log")
    command = ["timeout", "600", "nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8",
               "--json", os.path.join(pintest, "synth.json"),
               "--lpf", os.path.join(ROOT, "constraints", "seginus_pins.lpf"),
               "--lpf", os.path.join(ROOT, "constraints", "seginus_clocks.lpf"), "--pack-only", "-l", log, "-q"]
    status = run(command).returncode
    try:
        with open(log) as handle:
            text = handle.read()
    except OSError:
        text = ""
    checker = [sys.executable, os.path.join(HERE, "packcheck.py")]

    def case(name, passes, new_text=None, exit_status=status, output=None):
        path = os.path.join(folder, name.replace(" ", "_") + ".log")
        write(path, text if new_text is None else new_text)
        expect(f"packcheck: {name}", checker + ["--log", path, "--status", str(exit_status)], passes, output=output)

    case("pin test pack", True)
    io_line = next((line for line in text.splitlines() if "TRELLIS_IO:" in line), "")
    full = re.sub(r"(\d+)/( *)(\d+)( +)\d+%$", lambda match: f"{int(match[3]) + 1}/{match[2]}{match[3]}{match[4]}101%",
                  io_line)
    case("resource over 100 %", False, text.replace(io_line, full), output="over 100 %")
    section = text.index("Info: Device utilisation:") if "Info: Device utilisation:" in text else len(text)
    case("utilisation section missing", False, text[:section] + "Info: Program finished normally.\n",
         output="no 'Info: Device utilisation:'")
    case("unparsed utilisation line", False, text.replace(io_line, io_line.replace("/", " of ")),
         output="unparsed")
    case("resource line missing", False, text.replace(io_line + "\n", ""), output="no TRELLIS_IO")
    case("nextpnr exit 1", False, exit_status=1, output="nextpnr exit 1")
    case("log truncated", False, text[:section], output="does not end")
    expect("packcheck: log absent", checker + ["--log", os.path.join(folder, "none.log"), "--status", "0"], False)


def synthesize_ebr_case(folder, write_async, read_async):
    """The design of tests/cases/ebr_reset.sv, its write port registers synthesized apart and read back in, as the
    shell is in the image."""
    source = os.path.join(ROOT, "tests", "cases", "ebr_reset.sv")
    writer, netlist = os.path.join(folder, "writer.json"), os.path.join(folder, "case.json")
    scripts = [
        f"read_slang {source} --top ebr_reset_writer -G WRITE_ASYNC={write_async}; hierarchy -top ebr_reset_writer; "
        f"synth_ecp5 -top ebr_reset_writer; design -save writer; design -reset; "
        f"design -copy-from writer -as ebr_reset_writer ebr_reset_writer; write_json {writer}",
        f"read_slang {source} --top ebr_reset_case -G WRITE_ASYNC={write_async} -G READ_ASYNC={read_async} "
        f"--blackboxed-module ebr_reset_writer; hierarchy -top ebr_reset_case; "
        f"setparam -unset WRITE_ASYNC t:ebr_reset_writer; synth_ecp5 -top ebr_reset_case; "
        f"delete =ebr_reset_writer; read_json {writer}; hierarchy -check -top ebr_reset_case; write_json {netlist}",
    ]
    os.makedirs(folder, exist_ok=True)
    for script in scripts:
        result = run(["yosys", "-q", "-l", os.path.join(folder, "yosys.log"), "-p", script])
        if result.returncode != 0:
            return None
    return netlist


def test_ebr_reset(work):
    checker = [sys.executable, os.path.join(HERE, "ebr_reset_check.py")]
    folder = os.path.join(work, "ebr_reset")
    netlists = {}
    for name, write_async, read_async in (("clean", 0, 0), ("write", 1, 0), ("read", 0, 1)):
        netlists[name] = synthesize_ebr_case(os.path.join(folder, name), write_async, read_async)
        results.append(netlists[name] is not None)
        if netlists[name] is None:
            print(f"FAIL ebr reset check: the {name} case does not synthesize, see {folder}/{name}/yosys.log")
            return

    expect("ebr reset check: synchronous resets", checker + [netlists["clean"]], True, output="0 failures")
    expect("ebr reset check: write address register reset asynchronously", checker + [netlists["write"]], False,
           output="writer.write_address")
    expect("ebr reset check: read address register reset asynchronously", checker + [netlists["read"]], False,
           output="read_held")

    with open(netlists["clean"]) as handle:
        data = json.load(handle)

    def doctored(name, change, passes, output):
        copy = json.loads(json.dumps(data))
        change(copy["modules"]["ebr_reset_case"]["cells"])
        path = os.path.join(folder, name.replace(" ", "_") + ".json")
        write(path, json.dumps(copy))
        expect(f"ebr reset check: {name}", checker + [path], passes, output=output)

    def ebr_cell(cells):
        return next(cell for cell in cells.values() if cell["type"] == "DP16KD")

    def driver_of(cells, bit):
        return next(cell for cell in cells.values() if cell["type"] == "TRELLIS_FF" and cell["connections"]["Q"] == [bit])

    def set_async(cells):
        driver_of(cells, ebr_cell(cells)["connections"]["ADB3"][0])["parameters"]["SRMODE"] = "ASYNC"

    def unknown_type(cells):
        for cell in cells.values():
            if cell["type"] == "LUT4":
                cell["type"] = "LUT9"

    def no_ebr(cells):
        for name in [name for name, cell in cells.items() if cell["type"] == "DP16KD"]:
            del cells[name]

    doctored("register set to asynchronous reset", set_async, False, "asynchronous reset")
    doctored("unknown cell in a cone", unknown_type, False, "unknown type LUT9")
    doctored("no EBR", no_ebr, False, "no DP16KD")
    expect("ebr reset check: netlist absent", checker + [os.path.join(folder, "none.json")], False)


def test_floorplan(pintest, work):
    folder = os.path.join(work, "floorplan")
    netlist = os.path.join(pintest, "synth.json")

    def place(name, regions, passes, wanted="floorplan: dac ", shell_regions="", absent=None, variables=None,
              placed=None, inside=None):
        table = os.path.join(folder, f"{name}.tsv")
        write(table, "# region\tkind\tx0\ty0\tx1\ty1\tcells\n" + regions)
        placement = os.path.join(folder, f"{name}.placement.tsv")
        environment = dict(os.environ, FLOORPLAN_REGIONS=table, SHELL_PLACEMENT="", SHELL_REGIONS=shell_regions,
                           SHELL_ONLY="", PLACEMENT_TSV=placement)
        environment.update(variables or {})
        command = ["timeout", "600", "nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8",
                   "--json", netlist, "--lpf", os.path.join(ROOT, "constraints", "seginus_pins.lpf"),
                   "--pre-place", os.path.join("flow", "floorplan.py"), "--placer", "static",
                   "-l", os.path.join(folder, f"{name}.log"), "-q"]
        if placed or inside:
            command += ["--post-route", os.path.join("flow", "write_placement.py")]
            if os.path.exists(placement):
                os.remove(placement)
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=environment)
        with open(os.path.join(folder, f"{name}.log")) as handle:
            log = result.stdout + result.stderr + handle.read()
        wanted = [wanted] if isinstance(wanted, str) else wanted
        absent = [] if absent is None else [absent] if isinstance(absent, str) else absent
        found = all(text in log for text in wanted) and not any(text in log for text in absent)

        # an ERROR line fails the run even when nextpnr exits 0
        errors = [line for line in log.splitlines() if line.startswith("ERROR:")]
        ok = (result.returncode == 0 and not errors) == passes and found

        misplaced = []
        if placed or inside:
            bels = {}
            if os.path.exists(placement):
                with open(placement) as handle:
                    bels = {row.split("\t")[0]: row.rstrip("\n").split("\t")[2] for row in handle
                            if not row.startswith("#")}
            misplaced = [f"{cell} on {bels.get(cell)}, not {site}" for cell, site in sorted((placed or {}).items())
                         if not str(bels.get(cell)).startswith(site)]

        # every cell of the prefix in one of the rectangles, and each rectangle used
        if inside:
            prefix, rectangles = inside
            tiles = {cell: shell_check.bel_tile(bel) for cell, bel in bels.items() if cell.startswith(prefix)}
            holding = {(x0, y0, x1, y1): [cell for cell, tile in tiles.items()
                                          if tile is not None and x0 <= tile[0] <= x1 and y0 <= tile[1] <= y1]
                       for x0, y0, x1, y1 in rectangles}
            misplaced += [f"{cell} on {bels[cell]}, outside the region" for cell in sorted(tiles)
                          if not any(cell in held for held in holding.values())]
            misplaced += [f"no {prefix} cell in {rectangle}" for rectangle, held in holding.items() if not held]
        ok = ok and not misplaced
        results.append(ok)
        problems = [f"exit {result.returncode}"] + errors[:1] + [f"no '{text}'" for text in wanted if text not in log]
        problems += [f"'{text}' seen" for text in absent if text in log] + misplaced
        print(f"{'ok  ' if ok else 'FAIL'} floorplan: {name} ({'passes' if passes else 'fails'} as expected)"
              if ok else f"FAIL floorplan: {name}: {', '.join(problems)}\n{log[-2000:]}")
        return log

    place("roomy region", "dac\tcore\t60\t30\t90\t60\tdac_word\n", True)
    place("region too small for its cells", "dac\tcore\t60\t40\t60\t40\tdac_word\n", False)

    # rows of one name: the 80 flip-flops of dac_word need both rectangles of 48 sites
    def dac_rows(*rectangles):
        return "".join(f"dac\tcore\t{x0}\t{y0}\t{x1}\t{y1}\tdac_word\n" for x0, y0, x1, y1 in rectangles)

    halves = ((60, 40, 62, 41), (60, 42, 65, 42))
    place("region of two rows, each too small alone", dac_rows(*halves), True, ("floorplan: dac ", "FF 80/96"),
          inside=("dac_word", halves))
    place("region of two rows, too small together", dac_rows((60, 40, 62, 41), (60, 42, 62, 42)), False,
          "regions over 90% full: dac FF 80/72")

    # a site that two rows of one region share counts once
    place("region of two overlapping rows", dac_rows((60, 40, 62, 42), (60, 41, 62, 43)), True,
          ("floorplan: dac ", "FF 80/96"))
    place("region of two overlapping rows, too small", dac_rows((60, 40, 62, 41), (61, 40, 63, 41)), False,
          "regions over 90% full: dac FF 80/64")

    # a shell row holds its cells in the reference run only
    place("shell row too small, outside the reference run", "dac\tshell\t60\t40\t60\t40\tdac_word\n", True, "",
          absent="floorplan: dac ")
    place("shell row too small, in the reference run", "dac\tshell\t60\t40\t60\t40\tdac_word\n", False,
          shell_regions="yes")
    place("row of an unknown kind", "dac\tplace\t60\t30\t90\t60\tdac_word\n", False, "has kind 'place'")
    place("beside row fixes its flip-flop", "near\tbeside\t126\t46\t126\t46\tadc_bit\n", True,
          "floorplan: adc_bit_TRELLIS_FF_Q fixed on X124/")
    place("beside row that names no flip-flop", "near\tbeside\t126\t46\t126\t46\tno_such_cell\n", False,
          "names no flip-flop")
    # adc_reg runs on adc_clk and dac_word on the dac clock
    place("beside row of two clocks", "near\tbeside\t60\t40\t60\t40\tadc_reg dac_word\n", False,
          "flip-flops of 2 clocks")
    place("beside rows of two clocks share no tile",
          "adc\tbeside\t60\t40\t60\t40\tadc_reg\ndac\tbeside\t60\t40\t60\t40\tdac_word_TRELLIS_FF_Q_1\n", True,
          "floorplan: dac_word_TRELLIS_FF_Q_1 fixed on X61/Y40/SLICEA.FF0",
          absent="dac_word_TRELLIS_FF_Q_1 fixed on X60/")

    # marker_bit and marker_fall differ only in CLKMUX
    log = place("beside row of both clock edges", "marker\tbeside\t60\t40\t60\t40\tmarker_bit marker_fall\n", True,
                ("floorplan: marker_bit_TRELLIS_FF_Q fixed on", "floorplan: marker_fall_TRELLIS_FF_Q fixed on"))
    tiles = {"rising": set(), "falling": set()}
    for cell, tile in re.findall(r"^floorplan: (marker_\w+) fixed on (X\d+/Y\d+)/SLICE[A-D]\.FF0", log, re.M):
        tiles["falling" if cell.startswith("marker_fall") else "rising"].add(tile)
    apart = all(tiles.values()) and not tiles["rising"] & tiles["falling"]
    results.append(apart)
    print(f"{'ok  ' if apart else 'FAIL'} floorplan: rising and falling flip-flops of one row in different tiles"
          + ("" if apart else f", not {tiles}"))

    place("beside flip-flop fed through DI takes its LUT", "near\tbeside\t60\t40\t60\t40\tenables\n", True,
          "with the LUT that feeds it")
    place("shell-only run skips a beside row that names no flip-flop",
          "none\tbeside\t126\t46\t126\t46\tno_such_cell\nnear\tbeside\t126\t46\t126\t46\tadc_bit\n", True,
          ("floorplan: beside row none: no flip-flop in the shell netlist",
           "floorplan: adc_bit_TRELLIS_FF_Q fixed on X124/"), variables={"SHELL_ONLY": "yes"})

    # beside rows against a shell placement, exported with adc_ in the shell
    whole = pin_regions(folder, "whole", "0\t0\t126\t95")
    reference = os.path.join(folder, "reference.tsv")
    exported = run([sys.executable, os.path.join(ROOT, "flow", "shell_check.py"), "export",
                    os.path.join(pintest, "placement.tsv"), "--variant", "a", "--output", reference, "--regions", whole])
    if exported.returncode != 0:
        results.append(False)
        print(f"FAIL floorplan: no shell placement to place against\n{exported.stdout[-2000:]}")
        return
    with open(reference) as handle:
        rows = handle.read().splitlines()
    cells = {row.split("\t")[0]: row.split("\t")[1:] for row in rows if not row.startswith("#")}
    adc_flops = sorted(cell for cell, (kind, _) in cells.items() if cell.startswith("adc_reg") and kind == "TRELLIS_FF")

    def shell_file(name, moved, dropped=(), added=None):
        path = os.path.join(folder, f"{name}.shell.tsv")
        kept = {cell: (kind, moved.get(cell, bel)) for cell, (kind, bel) in cells.items() if cell not in dropped}
        kept.update(added or {})
        write(path, rows[0] + "\n" + "".join(f"{cell}\t{kind}\t{bel}\n" for cell, (kind, bel) in sorted(kept.items())))
        return path

    place("beside flip-flops all in the shell placement", "near\tbeside\t60\t40\t60\t40\tadc_reg\n", True,
          f"floorplan: beside row near: its {len(adc_flops)} flip-flops follow the shell placement",
          absent=" fixed on X", variables={"SHELL_PLACEMENT": shell_file("all", {})})

    # slices A and B take two listed flip-flops and C a listed LUT, so the first of the others goes to D
    listed = {"adc_reg_TRELLIS_FF_Q": "X60/Y40/SLICEA.FF0", "adc_reg_TRELLIS_FF_Q_1": "X60/Y40/SLICEB.FF0",
              "left_run_LUT4_D": "X60/Y40/SLICEC.K0"}
    partial = shell_file("partial", listed, [cell for cell in adc_flops if cell not in listed])
    place("beside flip-flops beside the slices of the shell placement", "near\tbeside\t60\t40\t60\t40\tadc_reg\n",
          True, "floorplan: adc_reg_TRELLIS_FF_Q_10 fixed on X60/Y40/SLICED.FF0",
          absent=("adc_reg_TRELLIS_FF_Q fixed", "adc_reg_TRELLIS_FF_Q_1 fixed", "fixed on X60/Y40/SLICEA",
                  "fixed on X60/Y40/SLICEB", "fixed on X60/Y40/SLICEC"), variables={"SHELL_PLACEMENT": partial})
    place("beside flip-flop outside a tile of another clock in the shell placement",
          "dac\tbeside\t60\t40\t60\t40\tdac_word_TRELLIS_FF_Q_1\n", True,
          "floorplan: dac_word_TRELLIS_FF_Q_1 fixed on", absent="fixed on X60/Y40/",
          variables={"SHELL_PLACEMENT": partial})

    # the file's two clocks in tile X60/Y40 keep the row's flip-flop out of it. nextpnr allows one clock
    # per tile, so the file itself fails the validity check there and the run is expected to fail.
    mixed = shell_file("mixed", {"adc_reg_TRELLIS_FF_Q": "X60/Y40/SLICEA.FF0"},
                       added={"dac_word_TRELLIS_FF_Q_2": ("TRELLIS_FF", "X60/Y40/SLICEB.FF0")})
    place("beside flip-flop outside a tile of two clocks in the shell placement",
          "dac\tbeside\t60\t40\t60\t40\tdac_word_TRELLIS_FF_Q_1\n", False,
          ("floorplan: dac_word_TRELLIS_FF_Q_1 fixed on", "post-placement validity check failed for Bel 'X60/Y40/"),
          absent="dac_word_TRELLIS_FF_Q_1 fixed on X60/Y40/", variables={"SHELL_PLACEMENT": mixed})

    # the LUT on enables_TRELLIS_FF_Q_1's DI is listed, so the flip-flop goes with it
    feeding = shell_file("feeding", {}, added={"spi_miso_LUT4_B_Z_LUT4_Z_5": ("TRELLIS_COMB", "X60/Y40/SLICEA.K0")})
    place("beside flip-flop whose DI LUT the shell placement holds", "near\tbeside\t60\t40\t60\t40\tenables\n",
          True, "floorplan: enables_TRELLIS_FF_Q fixed on",
          absent=("enables_TRELLIS_FF_Q_1 fixed on", "fixed on X60/Y40/SLICEA"),
          variables={"SHELL_PLACEMENT": feeding}, placed={"enables_TRELLIS_FF_Q_1": "X60/Y40/SLICEA."})


def test_shell_application(pintest, work):
    """Both variants get every cell of the shell placement, and a placement that does not fit stops the run."""
    folder = os.path.join(work, "application")
    whole = pin_regions(folder, "whole", "0\t0\t126\t95")
    reference = os.path.join(folder, "reference.tsv")
    run([sys.executable, os.path.join(ROOT, "flow", "shell_check.py"), "export", os.path.join(pintest, "placement.tsv"),
         "--variant", "a", "--output", reference, "--regions", whole])
    with open(reference) as handle:
        rows = handle.read().splitlines()
    bels = {row.split("\t")[0]: row.split("\t")[2] for row in rows if not row.startswith("#")}

    # two clock buffers trade BELs, and a flip-flop moves with the LUT of its slice
    buffers = sorted(name for name, bel in bels.items() if re.search(r"/RDCC\d+$", bel))[:2]
    flop = next(name for name, bel in sorted(bels.items()) if bel.endswith(".FF0") and bel[:-3] + "K0" in bels.values())
    lut = next(name for name, bel in bels.items() if bel == bels[flop][:-3] + "K0")
    wanted = dict(bels)
    wanted[buffers[0]], wanted[buffers[1]] = bels[buffers[1]], bels[buffers[0]]
    wanted[flop], wanted[lut] = "X70/Y60/SLICEA.FF0", "X70/Y60/SLICEA.K0"

    def doctored(name, changes, drop=None, add=""):
        path = os.path.join(folder, f"{name}.tsv")
        lines = []
        for row in rows:
            fields = row.split("\t")
            if row.startswith("#") or fields[0] != drop:
                lines.append(row if row.startswith("#") or fields[0] not in changes
                             else f"{fields[0]}\t{fields[1]}\t{changes[fields[0]]}")
        write(path, "\n".join(lines) + "\n" + add)
        return path

    def place(name, shell_placement, passes, output, pre_route=os.path.join("flow", "pre_route.py")):
        placed = os.path.join(folder, f"{name}.placement.tsv")
        environment = dict(os.environ, SHELL_PLACEMENT=shell_placement, PLACEMENT_TSV=placed)
        command = ["timeout", "600", "nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8",
                   "--json", os.path.join(pintest, "synth.json"),
                   "--lpf", os.path.join(ROOT, "constraints", "seginus_pins.lpf"),
                   "--lpf", os.path.join(ROOT, "constraints", "seginus_clocks.lpf"), "--placer", "static",
                   "--router", "router2", "--pre-place", os.path.join("flow", "floorplan.py"),
                   "--pre-route", pre_route, "--post-route", os.path.join("flow", "write_placement.py"),
                   "-l", os.path.join(folder, f"{name}.log"), "-q"]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=environment)
        text = result.stdout + result.stderr
        ok = (result.returncode == 0) == passes and output in text
        results.append(ok)
        print(f"{'ok  ' if ok else 'FAIL'} shell placement: {name} ({'passes' if passes else 'fails'} as expected)"
              if ok else f"FAIL shell placement: {name}: exit {result.returncode}\n{text[-2000:]}")
        return placed

    placed = place("moved clock buffers and slice", doctored("moved", wanted), True, "shell kept: ")
    try:
        got = shell_check.read_placement(placed, need_routed=True)
        wrong = [name for name in (buffers + [flop, lut]) if got.get(name, ("", ""))[1] != wanted[name]]
    except (OSError, ValueError) as error:
        wrong = [str(error)]
    results.append(not wrong)
    print(f"{'ok  ' if not wrong else 'FAIL'} shell placement: routed run has the moved cells on their BELs"
          + (f", not {wrong}" if wrong else ""))

    place("cell missing from the netlist", doctored("extra", {}, add="no_such_cell\tTRELLIS_FF\tX70/Y61/SLICEA.FF0\n"),
          False, "no_such_cell is not in the netlist")
    pll = next(name for name, bel in bels.items() if "EHXPLL" in bel)
    place("shell cell missing from the placement", doctored("dropped", {}, drop=pll), False,
          f"shell cell {pll} has no reference BEL")

    # a cell moved after placement is caught before routing
    elsewhere = doctored("elsewhere", dict(wanted, **{flop: "X71/Y60/SLICEA.FF0", lut: "X71/Y60/SLICEA.K0"}))
    wrapper = os.path.join(folder, "pre_route_elsewhere.py")
    write(wrapper, f"import os\nos.environ['SHELL_PLACEMENT'] = {elsewhere!r}\n"
                   f"exec(open(os.path.join('flow', 'shell_kept.py')).read())\n")
    place("cell off its BEL before routing", doctored("kept", wanted), False, "off their reference BEL",
          pre_route=wrapper)


# core start placement

FLOORPLAN_STAGE = """import os

# the placement as the floorplan leaves it, before the placer
ctx.pack()
with open(os.path.join(os.getcwd(), "flow", "floorplan.py")) as handle:
    exec(handle.read())
placement_stage = "floorplan"
with open(os.path.join(os.getcwd(), "flow", "write_placement.py")) as handle:
    exec(handle.read())
"""

CORE_START_LINE = re.compile(r"^floorplan: core start from \S+: (\d+) cells kept, (\d+) shifted "
                             r"\(median \d+, largest \d+ tiles, \d+ lifted to make room\), (\d+) groups left to the placer$", re.M)


def test_core_start(pintest, work):
    """Start placements from flow/place_only.py, bound again by the floorplan, kept, shifted around a shell
    placement, kept as a gzip copy, and rejected when they do not fit the netlist or the shell placement."""
    folder = os.path.join(work, "core_start")
    os.makedirs(folder, exist_ok=True)
    stage_script = os.path.join(folder, "floorplan_stage.py")
    write(stage_script, FLOORPLAN_STAGE)

    # The pin test has flip-flops fed through DI but no carry chain or
    # distributed RAM, so the case design adds both.
    source = os.path.join(ROOT, "tests", "cases", "core_start.sv")
    small = os.path.join(folder, "core_start.json")
    synthesis = run(["yosys", "-q", "-l", os.path.join(folder, "yosys.log"), "-p",
                     f"read_slang {source} --top core_start_case; synth_ecp5 -nowidelut -top core_start_case; "
                     f"write_json {small}"])
    results.append(synthesis.returncode == 0)
    if synthesis.returncode != 0:
        print(f"FAIL core start: the case design does not synthesize, see {folder}/yosys.log")
        return
    netlists = {"pin test": (os.path.join(pintest, "synth.json"), True), "case design": (small, False)}

    # The clock constraints are left out, so a timing miss of the small
    # designs cannot decide these runs.
    def nextpnr(name, design, stage, seed=1, **variables):
        netlist, pins = netlists[design]
        placement = os.path.join(folder, f"{name}.tsv")
        if os.path.exists(placement):
            os.remove(placement)
        environment = dict(os.environ, PLACEMENT_TSV=placement, FLOORPLAN_REGIONS="", SHELL_PLACEMENT="",
                           SHELL_REGIONS="", SHELL_ONLY="", CORE_PLACEMENT="")
        environment.update(variables)
        command = ["timeout", "600", "nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8",
                   "--placer", "static", "--seed", str(seed), "--json", netlist,
                   "-l", os.path.join(folder, f"{name}.log"), "-q"]
        if pins:
            command += ["--lpf", os.path.join(ROOT, "constraints", "seginus_pins.lpf")]
        if stage == "start":
            command += ["--run", os.path.join("flow", "place_only.py")]
        elif stage == "floorplan":
            command += ["--run", stage_script]
        else:
            command += ["--router", "router2", "--pre-place", os.path.join("flow", "floorplan.py"),
                        "--pre-route", os.path.join("flow", "pre_route.py"),
                        "--post-route", os.path.join("flow", "write_placement.py")]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=environment)
        try:
            with open(placement) as handle:
                header = handle.readline().strip()
            cells = shell_check.read_placement(placement, need_routed=False)
        except (OSError, ValueError):
            header, cells = "", {}
        match = CORE_START_LINE.search(result.stdout)
        counts = tuple(int(value) for value in match.groups()) if match else None
        return {"status": result.returncode, "text": result.stdout + result.stderr, "header": header,
                "cells": cells, "counts": counts, "path": placement}

    def judge(name, problems, note=""):
        results.append(not problems)
        print(f"ok   core start: {name}{note}" if not problems else f"FAIL core start: {name}: " + "; ".join(problems))

    def finished(outcome, stage):
        """Problems of a run that must end with every cell on a BEL."""
        problems = [] if outcome["status"] == 0 else [f"exit {outcome['status']}\n{outcome['text'][-1500:]}"]
        if not outcome["header"].startswith(f"# {stage}"):
            problems.append(f"stage line '{outcome['header']}', not '# {stage}'")
        unplaced = sorted(name for name, (_, bel) in outcome["cells"].items() if bel in ("", "None"))
        if unplaced:
            problems.append(f"{len(unplaced)} cells without a BEL, first {unplaced[:3]}")
        if not outcome["cells"]:
            problems.append("no placement list")
        return problems

    def counted(outcome, shifted=None, left=0):
        """Problems of the floorplan's core start line: shifted None for any number above zero."""
        if outcome["counts"] is None:
            return ["no core start line"]
        kept, moved, unplaced = outcome["counts"]
        problems = [] if kept > 0 else ["no cell kept"]
        if (moved == 0) if shifted is None else (moved != shifted):
            problems.append(f"{moved} cells shifted, not {'some' if shifted is None else shifted}")
        if unplaced != left:
            problems.append(f"{unplaced} groups left to the placer, not {left}")
        return problems

    def list_file(name, header, cells):
        path = os.path.join(folder, f"{name}.tsv")
        write(path, header + "\n" + "".join(f"{cell}\t{kind}\t{bel}\n" for cell, (kind, bel) in sorted(cells.items())))
        return path

    # start placements
    starts = {}
    for design in netlists:
        tag = design.replace(" ", "_")
        starts[design] = nextpnr(f"{tag}_start", design, "start")
        problems = finished(starts[design], "placed")
        packer_names = sorted(name for name in starts[design]["cells"] if name.startswith("$nextpnr_"))
        if packer_names:
            problems.append(f"{len(packer_names)} cells under the packer's numbered names, first {packer_names[:2]}")
        judge(f"{design} start placement", problems, f" ({len(starts[design]['cells'])} cells placed)")
    if any(not starts[design]["cells"] for design in netlists):
        return
    small_start = starts["case design"]

    # start kept, nothing in its way
    for design in netlists:
        tag = design.replace(" ", "_")
        start = starts[design]
        bound = nextpnr(f"{tag}_kept", design, "floorplan", CORE_PLACEMENT=start["path"])
        problems = finished(bound, "floorplan") + counted(bound, shifted=0)
        elsewhere = sorted(name for name, value in start["cells"].items() if bound["cells"].get(name) != value)
        if elsewhere:
            problems.append(f"{len(elsewhere)} cells off their start BEL, first {elsewhere[:3]}")
        judge(f"{design} start kept whole", problems)

        whole = nextpnr(f"{tag}_kept_routed", design, "routed", CORE_PLACEMENT=start["path"])
        problems = finished(whole, "routed") + counted(whole, shifted=0)
        same = sum(1 for name, value in start["cells"].items() if whole["cells"].get(name) == value)
        judge(f"{design} routed from its start", problems,
              f" ({same} of {len(start['cells'])} cells still on their start BEL)")

    # pin test shell tiles moved whole onto the two fullest core tiles
    start = starts["pin test"]
    regions = pin_regions(folder, "whole", "0\t0\t126\t95")
    exported = os.path.join(folder, "pin_test.shell.tsv")
    export = run([sys.executable, os.path.join(ROOT, "flow", "shell_check.py"), "export", start["path"],
                  "--variant", "a", "--output", exported, "--regions", regions])
    if export.returncode != 0:
        judge("shell exported from the start placement", [export.stdout[-1500:]])
        return
    shell = shell_check.read_placement(exported, need_routed=False)
    fabric = ("TRELLIS_FF", "TRELLIS_COMB")
    occupancy = {}
    for name, (kind, bel) in start["cells"].items():
        if kind in fabric:
            occupancy.setdefault(shell_check.bel_tile(bel), {"shell": 0, "core": 0})["shell" if name in shell
                                                                                  else "core"] += 1
    sources = sorted((tile for tile, count in occupancy.items() if count["shell"] and not count["core"]),
                     key=lambda tile: (-occupancy[tile]["shell"], tile))[:2]
    targets = sorted((tile for tile, count in occupancy.items() if count["core"] and not count["shell"]),
                     key=lambda tile: (-occupancy[tile]["core"], tile))[:2]
    moved_shell = dict(shell)
    for source_tile, target_tile in zip(sources, targets):
        for name, (kind, bel) in shell.items():
            if shell_check.bel_tile(bel) == source_tile:
                moved_shell[name] = (kind, f"X{target_tile[0]}/Y{target_tile[1]}/{bel.split('/', 2)[2]}")
    taken = {bel for name, (_, bel) in moved_shell.items() if shell[name][1] != bel}
    displaced = sorted(name for name, (_, bel) in start["cells"].items() if name not in shell and bel in taken)
    shell_path = list_file("pin_test.moved_shell", "# shell tiles moved onto core tiles", moved_shell)

    # The floorplan stops a start that lists a shell cell off its shell
    # placement BEL, so the moved shell cells are left out of the start list.
    # They are fixed by the shell placement, and the core groups in their way
    # still have to be shifted.
    pin_start = list_file("pin_test.start_without_moved_shell", start["header"],
                          {name: value for name, value in start["cells"].items()
                           if moved_shell.get(name, value) == value})

    def around_shell(outcome, stage):
        problems = finished(outcome, stage) + counted(outcome, left=0)
        off = sorted(name for name, value in moved_shell.items() if outcome["cells"].get(name) != value)
        if off:
            problems.append(f"{len(off)} shell cells off their BEL, first {off[:3]}")
        still = [name for name in displaced if outcome["cells"].get(name, ("", ""))[1] == start["cells"][name][1]]
        if still:
            problems.append(f"{len(still)} core cells on a BEL of the shell, first {still[:3]}")
        return problems

    bound = nextpnr("pin_test_shifted", "pin test", "floorplan", SHELL_PLACEMENT=shell_path,
                    CORE_PLACEMENT=pin_start)
    problems = around_shell(bound, "floorplan")

    # a group moves by whole tiles, and nothing outside the two tiles moves
    for name in displaced:
        bel = bound["cells"].get(name, ("", ""))[1]
        if bel.split("/", 2)[-1] != start["cells"][name][1].split("/", 2)[-1]:
            problems.append(f"{name} moved from {start['cells'][name][1]} to {bel}, not by whole tiles")
    outside = sorted(name for name, (kind, bel) in start["cells"].items()
                     if name not in shell and shell_check.bel_tile(bel) not in targets
                     and bound["cells"].get(name) != (kind, bel))
    if outside:
        problems.append(f"{len(outside)} core cells outside the shell's new tiles moved, first {outside[:3]}")
    if not displaced or len(sources) < 2 or len(targets) < 2:
        problems.append(f"case setup: {len(sources)} shell and {len(targets)} core tiles, "
                        f"{len(displaced)} core cells displaced")
    judge("pin test groups on the shell's BELs shifted", problems,
          f" ({len(displaced)} core cells displaced by {len(taken)} shell cells, "
          f"{bound['counts'][1] if bound['counts'] else '?'} shifted)")

    whole = nextpnr("pin_test_shifted_routed", "pin test", "routed", SHELL_PLACEMENT=shell_path,
                    CORE_PLACEMENT=pin_start)
    problems = around_shell(whole, "routed")
    if f"shell kept: {len(moved_shell)} of {len(moved_shell)} shell cells" not in whole["text"]:
        problems.append("no 'shell kept' line for every shell cell")
    judge("pin test routed around the moved shell", problems)

    # case design shell: a DI pair on the carry chain's first slice, a constant LUT on the RAM's
    cells = small_start["cells"]
    chain = sorted(name for name in cells if name.startswith("count_") and "CCU2" in name)
    chain += sorted(name for name in cells if name.startswith("count_") and cells[name][0] == "TRELLIS_FF"
                    and name != "count_TRELLIS_FF_Q")
    # the two RAMW_BLOCK cells hold the LUTs of the RAM's write slice, so they move with it
    memory = sorted(name for name in cells if name.startswith(("memory", "stored_TRELLIS_FF")))
    feed_in = next((name for name in chain if "$feedin" in name), None)
    small_shell = {name: value for name, value in cells.items() if value[0] in ("TRELLIS_IO", "DCCA")}
    if feed_in is not None:
        slice_site = cells[feed_in][1].rsplit(".", 1)[0]
        small_shell["wrapped_TRELLIS_FF_Q"] = ("TRELLIS_FF", f"{slice_site}.FF0")
        small_shell["wrapped_TRELLIS_FF_Q_DI_LUT4_Z"] = ("TRELLIS_COMB", f"{slice_site}.K0")
    ram_lut = next((cells[name][1] for name in memory if name.endswith("$DPRAM_COMB0")), None)
    if ram_lut is not None:
        small_shell["$PACKER_VCC"] = ("TRELLIS_COMB", ram_lut)
    small_shell_path = list_file("case_design.shell", "# case design shell", small_shell)
    small_trimmed = list_file("case_design.start_without_moved_shell", small_start["header"],
                              {name: value for name, value in cells.items() if small_shell.get(name, value) == value})
    bound = nextpnr("case_design_shifted", "case design", "floorplan", SHELL_PLACEMENT=small_shell_path,
                    CORE_PLACEMENT=small_trimmed)
    problems = finished(bound, "floorplan") + counted(bound, shifted=len(chain) + len(memory))
    if feed_in is None or ram_lut is None or len(chain) != 35 or len(memory) != 11:
        problems.append(f"case setup: carry group of {len(chain)} cells, RAM group of {len(memory)}")
    for label, group in (("carry chain", chain), ("distributed RAM", memory)):
        offsets = set()
        for name in group:
            before, after = cells[name][1], bound["cells"].get(name, ("", "None"))[1]
            if after.split("/", 2)[-1] != before.split("/", 2)[-1]:
                offsets.add(None)
                continue
            (x0, y0), (x1, y1) = shell_check.bel_tile(before), shell_check.bel_tile(after)
            offsets.add((x1 - x0, y1 - y0))
        if len(offsets) != 1 or None in offsets or (0, 0) in offsets:
            problems.append(f"{label} moved by {sorted(offsets, key=str)}, not by one shift")
    off = sorted(name for name, value in small_shell.items() if bound["cells"].get(name) != value)
    if off:
        problems.append(f"{len(off)} shell cells off their BEL, first {off[:3]}")
    judge("case design carry chain and RAM shifted whole", problems)

    whole = nextpnr("case_design_shifted_routed", "case design", "routed", SHELL_PLACEMENT=small_shell_path,
                    CORE_PLACEMENT=small_trimmed)
    problems = finished(whole, "routed") + counted(whole, shifted=None)
    if f"shell kept: {len(small_shell)} of {len(small_shell)} shell cells" not in whole["text"]:
        problems.append("no 'shell kept' line for every shell cell")
    judge("case design routed around its shell", problems)

    # lists that do not fit the netlist
    def rejected(name, listed, groups=1, first=None):
        path = list_file(f"case_design.{name.replace(' ', '_')}", small_start["header"], listed)
        outcome = nextpnr(f"case_design_{name.replace(' ', '_')}", "case design", "floorplan", CORE_PLACEMENT=path)
        message = re.search(r"floorplan: (\d+) cell groups have no BEL of their type in (\S+), or a flip-flop "
                            r"apart from the LUT that feeds it, first: (.*)$",
                            outcome["text"], re.M)
        problems = [] if outcome["status"] != 0 else ["exit 0"]
        if message is None or message.group(2) != path or groups is not None and int(message.group(1)) != groups:
            problems.append(f"no 'floorplan: {groups or 'N'} cell groups have no BEL of their type in {path}'\n"
                            f"{outcome['text'][-1500:]}")
        elif first is not None and first not in message.group(3).split(", "):
            problems.append(f"{first} not named in '{message.group(0)}'")
        judge(f"start list with {name} stops the run", problems)

    rejected("the carry feed-in cell missing", {name: value for name, value in cells.items() if name != feed_in})
    flop = "stored_TRELLIS_FF_Q_2"
    as_lut = ("TRELLIS_COMB", cells[flop][1].replace(".FF", ".K"))
    rejected("a flip-flop listed as a LUT", dict(cells, **{flop: as_lut}))
    rejected("a cell without a BEL", dict(cells, **{flop: (cells[flop][0], "None")}))
    rejected("the cells of another netlist", starts["pin test"]["cells"], groups=None)

    # Rows taken in turn from two seeds split the carry chain, the RAM slice
    # and the DI pairs between them, which the floorplan refuses.
    second = nextpnr("case_design_start_seed2", "case design", "start", seed=2)
    judge("case design start placement on seed 2", finished(second, "placed"))
    names = sorted(cells)
    mixed = {name: (second["cells"] if index % 2 else cells).get(name, cells[name]) for index, name in enumerate(names)}
    rejected("rows of two seeds in turn", mixed, groups=None)

    # whole groups of seed 2 beside the rest of seed 1
    pairs = ["count_TRELLIS_FF_Q", "count_TRELLIS_FF_Q_DI_LUT4_Z", "wrapped_TRELLIS_FF_Q",
             "wrapped_TRELLIS_FF_Q_DI_LUT4_Z"]
    from_second = [name for name in memory + pairs if name in second["cells"]]
    mixed = dict(cells, **{name: second["cells"][name] for name in from_second})
    crossing = {bel for _, bel in (mixed[name] for name in from_second)} & \
        {bel for name, (_, bel) in mixed.items() if name not in from_second}
    mixed_path = list_file("case_design.mixed_seeds", small_start["header"], mixed)
    whole = nextpnr("case_design_mixed_routed", "case design", "routed", CORE_PLACEMENT=mixed_path)
    problems = finished(whole, "routed") + counted(whole, shifted=None if crossing else 0)
    if len(from_second) != len(memory) + len(pairs):
        problems.append(f"case setup: {len(from_second)} cells of seed 2's groups listed")
    judge("case design routed from whole groups of two seeds", problems,
          f" ({whole['counts'][0] if whole['counts'] else '?'} kept, "
          f"{whole['counts'][1] if whole['counts'] else '?'} shifted)")

    # another netlist's rows beside the case design's; the constant cells carry the same names in both,
    # and a name may be listed once
    joined = dict(starts["pin test"]["cells"], **cells)
    joined_path = list_file("case_design.joined", small_start["header"], joined)
    bound = nextpnr("case_design_joined", "case design", "floorplan", CORE_PLACEMENT=joined_path)
    problems = finished(bound, "floorplan") + counted(bound, shifted=0)
    elsewhere = sorted(name for name, value in cells.items() if bound["cells"].get(name) != value)
    if elsewhere:
        problems.append(f"{len(elsewhere)} cells off their start BEL, first {elsewhere[:3]}")
    judge("case design list with the pin test's cells beside it", problems)

    # A shifted group must stay in its core region. The constant LUTs take the
    # chain's feed-in LUT and the LUT one tile past its feed-out, so the
    # shifts by one tile along the row are taken and the nearest free one
    # leaves the row, while shifts further along the row are free.
    region = os.path.join(folder, "case_design.regions.tsv")
    write(region, "# region\tkind\tx0\ty0\tx1\ty1\tcells\ncore\tcore\t40\t35\t80\t35\tcount_ wrapped_\n")
    boxed = nextpnr("case_design_region_start", "case design", "start", FLOORPLAN_REGIONS=region)
    boxed_cells = boxed["cells"]
    feed_out = sorted(name for name in boxed_cells if "$feedout" in name)
    blockers = {name: value for name, value in boxed_cells.items() if value[0] in ("TRELLIS_IO", "DCCA")}
    if feed_in in boxed_cells and feed_out:
        blockers["$PACKER_VCC"] = ("TRELLIS_COMB", boxed_cells[feed_in][1])
        x, y, site = boxed_cells[feed_out[-1]][1].split("/", 2)
        blockers["$PACKER_GND"] = ("TRELLIS_COMB", f"X{int(x[1:]) + 1}/{y}/{site}")
    blockers_path = list_file("case_design.region_shell", "# case design shell in the region", blockers)
    boxed_trimmed = list_file("case_design.region_start_without_constants", boxed["header"],
                              {name: value for name, value in boxed_cells.items()
                               if blockers.get(name, value) == value})
    bound = nextpnr("case_design_region", "case design", "floorplan", FLOORPLAN_REGIONS=region,
                    SHELL_PLACEMENT=blockers_path, CORE_PLACEMENT=boxed_trimmed)
    problems = finished(boxed, "placed") + finished(bound, "floorplan") + counted(bound, left=0)
    if len(blockers) < 3:
        problems.append("case setup: no carry feed cells in the region start")
    astray = []
    for name, (_, bel) in sorted(bound["cells"].items()):
        tile = shell_check.bel_tile(bel)
        if name.startswith(("count_", "wrapped_")) and (tile is None or not 40 <= tile[0] <= 80 or tile[1] != 35):
            astray.append(f"{name} on {bel}")
    if astray:
        problems.append(f"{len(astray)} region cells outside X40-80/Y35, first {astray[:2]}")
    judge("case design carry chain shifted within its core region", problems)

    # kept start written gzipped, twice for the same bytes
    def keep(listed, output):
        return run([sys.executable, os.path.join(ROOT, "flow", "shell_check.py"), "start", listed,
                    "--variant", "a", "--seed", "1", "--output", output])

    kept_gz = os.path.join(folder, "case_design_start.tsv.gz")
    copies, problems = [], []
    for _ in range(2):
        if os.path.exists(kept_gz):
            os.remove(kept_gz)
        result = keep(small_start["path"], kept_gz)
        if result.returncode != 0 or not os.path.exists(kept_gz):
            problems.append(f"exit {result.returncode}\n{result.stdout[-1500:]}{result.stderr[-1500:]}")
            break
        with open(kept_gz, "rb") as handle:
            copies.append(handle.read())
    if not problems:
        with open(small_start["path"]) as handle:
            source = handle.read().splitlines()
        try:
            with gzip.open(kept_gz, "rt") as handle:
                copy_lines = handle.read().splitlines()
            listed = shell_check.read_placement(kept_gz, need_routed=False)
        except (OSError, ValueError) as error:
            copy_lines, listed = [], {}
            problems.append(f"{kept_gz} unreadable: {error}")
        if copy_lines[:1] != source[:1]:
            problems.append(f"stage line {copy_lines[:1]}, not {source[:1]}")
        generator = copy_lines[1] if len(copy_lines) > 1 else ""
        if not generator.startswith("# generated by flow/shell_check.py start ") \
                or "variant A, seed 1" not in generator:
            problems.append(f"second line '{generator}' does not name the generator, variant A and seed 1")
        if copy_lines[2:] != source[1:]:
            problems.append("the rows differ from the start list")
        if listed != cells:
            problems.append(f"read_placement gives {len(listed)} cells from the copy, {len(cells)} from the start")
        if copies[0] != copies[1]:
            problems.append("two runs wrote different bytes")
    judge("start list kept as a gzip copy", problems)

    broken = os.path.join(folder, "case_design.broken_start.tsv")
    write(broken, small_start["header"] + "\nwrapped_TRELLIS_FF_Q\tTRELLIS_FF\n")
    broken_gz = os.path.join(folder, "case_design.broken_start.tsv.gz")
    if os.path.exists(broken_gz):
        os.remove(broken_gz)
    result = keep(broken, broken_gz)
    problems = [] if result.returncode != 0 else ["exit 0"]
    if "FAIL ValueError" not in result.stdout:
        problems.append(f"no ValueError line\n{result.stdout[-1500:]}{result.stderr[-1500:]}")
    if os.path.exists(broken_gz):
        problems.append(f"{broken_gz} written")
    judge("start list with a row of two fields is not kept", problems)

    bound = nextpnr("case_design_kept_gz", "case design", "floorplan", CORE_PLACEMENT=kept_gz)
    problems = finished(bound, "floorplan") + counted(bound, shifted=0)
    if f"floorplan: core start from {kept_gz}: " not in bound["text"]:
        problems.append(f"no core start line naming {kept_gz}")
    elsewhere = sorted(name for name, value in cells.items() if bound["cells"].get(name) != value)
    if elsewhere:
        problems.append(f"{len(elsewhere)} cells off their start BEL, first {elsewhere[:3]}")
    judge("case design bound from the gzip start list", problems)

    # a DI pair moved in the start list, together to an empty tile or apart
    flop, lut = "wrapped_TRELLIS_FF_Q", "wrapped_TRELLIS_FF_Q_DI_LUT4_Z"
    used = {shell_check.bel_tile(bel) for _, bel in cells.values()}
    column, row = shell_check.bel_tile(cells[flop][1]) if flop in cells else (0, 0)
    empty = next((f"X{x}/Y{row}" for x in range(column + 1, column + 20) if (x, row) not in used), None)
    if flop not in cells or lut not in cells or empty is None:
        judge("DI pair cases", [f"case setup: {flop} or {lut} not in the start, or no empty tile beside it"])
        return
    together = dict(cells, **{flop: ("TRELLIS_FF", f"{empty}/SLICEA.FF0"),
                              lut: ("TRELLIS_COMB", f"{empty}/SLICEA.K0")})
    together_path = list_file("case_design.pair_moved", small_start["header"], together)
    bound = nextpnr("case_design_pair_moved", "case design", "floorplan", CORE_PLACEMENT=together_path)
    problems = finished(bound, "floorplan") + counted(bound, shifted=0)
    elsewhere = sorted(name for name, value in together.items() if bound["cells"].get(name) != value)
    if elsewhere:
        problems.append(f"{len(elsewhere)} cells off their listed BEL, first {elsewhere[:3]}")
    judge(f"case design DI pair moved whole to {empty} is kept", problems)

    rejected("a DI pair split over two slices", dict(together, **{flop: ("TRELLIS_FF", f"{empty}/SLICEB.FF0")}),
             first=flop)
    rejected("a flip-flop beside the other LUT of its slice",
             dict(together, **{flop: ("TRELLIS_FF", f"{empty}/SLICEA.FF1")}), first=flop)

    # a start that lists a shell cell off its BEL of the shell placement
    flop_shell = {name: value for name, value in cells.items() if value[0] in ("TRELLIS_IO", "DCCA")}
    flop_shell[flop] = cells[flop]
    flop_shell_path = list_file("case_design.flop_shell", "# case design shell with a flip-flop fed through DI",
                                flop_shell)
    bound = nextpnr("case_design_shell_agrees", "case design", "floorplan", SHELL_PLACEMENT=flop_shell_path,
                    CORE_PLACEMENT=small_start["path"])
    problems = finished(bound, "floorplan") + counted(bound, shifted=0)
    if "are not on their BEL of" in bound["text"]:
        problems.append("shell cells reported off their BEL")
    if "1 DI partners fixed beside them" not in bound["text"]:
        problems.append(f"{lut} not fixed beside {flop}")
    elsewhere = sorted(name for name, value in cells.items() if bound["cells"].get(name) != value)
    if elsewhere:
        problems.append(f"{len(elsewhere)} cells off their start BEL, first {elsewhere[:3]}")
    judge("case design start that agrees with its shell placement is kept", problems)

    outcome = nextpnr("case_design_shell_disagrees", "case design", "floorplan", SHELL_PLACEMENT=flop_shell_path,
                      CORE_PLACEMENT=together_path)
    wanted = (f"floorplan: 1 shell cells of {together_path} are not on their BEL of {flop_shell_path}, "
              f"first: {flop}")
    problems = [] if outcome["status"] != 0 else ["exit 0"]
    if not re.search(f"^{re.escape(wanted)}$", outcome["text"], re.M):
        problems.append(f"no '{wanted}'\n{outcome['text'][-1500:]}")
    if outcome["counts"] is not None:
        problems.append("the core was bound before the stop")
    judge("start list with a shell cell off its shell placement BEL stops the run", problems)


# netlist for nextpnr

def constant_moves(before, after):
    """Differences between a netlist and its copy for nextpnr, other than a literal constant of a TRELLIS_FF
    moved from DI to M, and the names of the flip-flops moved."""
    problems, moved = [], []
    for key in sorted(set(before) | set(after)):
        if key != "modules" and before.get(key) != after.get(key):
            problems.append(f"top-level {key} changed")
    modules, copies = before.get("modules", {}), after.get("modules", {})
    for name in sorted(set(modules) ^ set(copies)):
        problems.append(f"module {name} only in {'the input' if name in modules else 'the copy'}")
    for module_name in sorted(set(modules) & set(copies)):
        module, other = modules[module_name], copies[module_name]
        for key in sorted(set(module) | set(other)):
            if key != "cells" and module.get(key) != other.get(key):
                problems.append(f"{module_name}: {key} changed")
        cells, copied = module.get("cells", {}), other.get("cells", {})
        for name in sorted(set(cells) ^ set(copied)):
            problems.append(f"{module_name}: cell {name} only in {'the input' if name in cells else 'the copy'}")
        for name in sorted(set(cells) & set(copied)):
            wanted = copy.deepcopy(cells[name])
            if wanted["type"] == "TRELLIS_FF" and wanted["connections"].get("DI") in (["0"], ["1"]):
                wanted["connections"]["M"] = wanted["connections"].pop("DI")
                wanted["port_directions"].pop("DI", None)
                wanted["port_directions"]["M"] = "input"
                moved.append(name)
            for key in sorted(set(wanted) | set(copied[name])):
                if copied[name].get(key) != wanted.get(key):
                    problems.append(f"{module_name}: {key} of {name} is {copied[name].get(key)}, "
                                    f"not {wanted.get(key)}")
    return problems, moved


def test_pnr_netlist(work):
    folder = os.path.join(work, "pnr_netlist")
    os.makedirs(folder, exist_ok=True)
    source = os.path.join(ROOT, "tests", "cases", "constant_flops.sv")
    netlist = os.path.join(folder, "synth.json")
    synthesis = run(["yosys", "-q", "-l", os.path.join(folder, "yosys.log"), "-p",
                     f"read_slang {source} --top constant_flops_case; synth_ecp5 -nowidelut -top constant_flops_case; "
                     f"write_json {netlist}"])
    results.append(synthesis.returncode == 0)
    if synthesis.returncode != 0:
        print(f"FAIL pnr netlist: the case design does not synthesize, see {folder}/yosys.log")
        return
    written = os.path.join(folder, "pnr.json")
    result = run([sys.executable, os.path.join(ROOT, "flow", "pnr_netlist.py"), netlist, "--output", written])
    with open(netlist) as handle:
        before = json.load(handle)
    try:
        with open(written) as handle:
            after = json.load(handle)
    except (OSError, ValueError):
        after = {}

    # release_sync's first stage, armed and idle take a literal constant on DI
    constant = ["armed_TRELLIS_FF_Q", "idle_TRELLIS_FF_Q", "release_sync_TRELLIS_FF_Q"]
    problems = [] if result.returncode == 0 else [f"exit {result.returncode}\n{result.stderr[-1500:]}"]
    found, moved = constant_moves(before, after)
    problems += found
    if sorted(moved) != constant:
        problems.append(f"flip-flops with a constant on DI {sorted(moved)}, not {constant}")
    if f"{len(constant)} flip-flops take their constant through M" not in result.stdout:
        problems.append(f"no count of {len(constant)} in '{result.stdout.strip()}'")
    top = after.get("modules", {}).get("constant_flops_case", {}).get("cells", {})
    if any(cell["type"] == "TRELLIS_FF" and cell["connections"].get("DI") in (["0"], ["1"]) for cell in top.values()):
        problems.append("a constant is left on DI")
    results.append(not problems)
    print("ok   pnr netlist: constant DI moved to M, nothing else changed" if not problems
          else "FAIL pnr netlist: " + "; ".join(problems[:10]))

    # the comparison must see a planted move of plain data and a constant left behind
    def planted(name, change):
        doctored = copy.deepcopy(after)
        cells = doctored.get("modules", {}).get("constant_flops_case", {}).get("cells", {})
        try:
            change(cells)
        except KeyError as error:
            results.append(False)
            print(f"FAIL pnr netlist: {name}: case setup, no {error}")
            return
        found, _ = constant_moves(before, doctored)
        results.append(bool(found))
        print(f"ok   pnr netlist: {name} (fails as expected)" if found
              else f"FAIL pnr netlist: {name} passes the comparison")

    def data_moved(cells):
        cell = cells["held_TRELLIS_FF_Q"]
        cell["connections"]["M"] = cell["connections"].pop("DI")
        cell["port_directions"]["M"] = cell["port_directions"].pop("DI")

    def constant_left(cells):
        cell = cells["idle_TRELLIS_FF_Q"]
        cell["connections"]["DI"] = cell["connections"].pop("M")
        cell["port_directions"]["DI"] = cell["port_directions"].pop("M")

    planted("plain data moved from DI to M", data_moved)
    planted("constant left on DI", constant_left)

    # the copy packs for the device
    log = os.path.join(folder, "pack.log")
    packed = run(["timeout", "600", "nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8",
                  "--json", written, "--pack-only", "-l", log, "-q"])
    expect("pnr netlist: copy packs", [sys.executable, os.path.join(HERE, "packcheck.py"), "--log", log,
                                       "--status", str(packed.returncode)], True)


def test_shell_netlist(work):
    folder = os.path.join(work, "shell_netlist")
    tool = [sys.executable, os.path.join(ROOT, "flow", "shell_netlist.py")]
    top_attribute = {"top": "00000000000000000000000000000001"}
    module = {"ports": {"clk": {"direction": "input", "bits": [2]}},
              "cells": {"q": {"type": "TRELLIS_FF", "parameters": {}, "connections": {"CLK": [2]}}}}
    shell = {"clocks": "clocks", "host": "host_port", "link": "link", "observation": "obs_unit",
             "dpd.dac[0]": "dac_formatter", "dpd.dac[1]": "dac_formatter"}
    core = {"pass1.x": "LUT4", "loop_q": "TRELLIS_FF"}

    def netlist(name, instances, tops=1, bodies=None, wiring=None):
        modules = {kind: module for kind in ("clocks", "host_port", "link", "obs_unit", "dac_formatter")}
        modules.update(bodies or {})
        cells = {cell: {"type": kind, "parameters": {}, "connections": (wiring or {}).get(cell, {})}
                 for cell, kind in instances.items()}
        modules["seginus_top"] = {"attributes": top_attribute if tops else {}, "cells": cells}
        if tops == 2:
            modules["spare_top"] = {"attributes": top_attribute, "cells": {}}
        path = os.path.join(folder, f"{name}.json")
        write(path, json.dumps({"modules": modules}))
        return path

    def top_cells(path):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
        return modules, tops[0]["cells"] if len(tops) == 1 else {}

    def same_shell(name, source, written, partners=False):
        try:
            modules, cells = top_cells(source)
            kept_modules, kept = top_cells(written)
            wanted = {cell: value["type"] for cell, value in cells.items() if value["type"] in set(shell.values())}
            left = sorted(set(kept) - set(wanted))
            # the core flip-flops that shell logic feeds through DI stay
            if partners:
                left = [cell for cell in left if kept[cell]["type"] != "TRELLIS_FF"]
            lost = sorted(set(wanted) - set(kept))
            wrong = [f"{len(left)} other cells left in the top, first {left[:3]}"] if left else []
            wrong += [f"{len(lost)} shell instances lost, first {lost[:3]}"] if lost else []
            wrong += [f"shell kinds {sorted(set(wanted.values()))}"] if len(set(wanted.values())) != 5 else []
            wrong += [f"module {kind} changed" for kind in modules if kind != "seginus_top"
                      and modules[kind] != kept_modules.get(kind)]
        except (OSError, ValueError, KeyError) as error:
            wrong = [str(error)]
        results.append(not wrong)
        print(f"{'ok  ' if not wrong else 'FAIL'} shell_netlist: {name}" + (f", not {wrong[:3]}" if wrong else ""))

    def top_left(name, written, wanted):
        try:
            _, kept = top_cells(written)
            wrong = [f"{cell} {'left' if cell in kept else 'lost'}" for cell in sorted(set(kept) ^ set(wanted))]
        except (OSError, ValueError, KeyError) as error:
            wrong = [str(error)]
        results.append(not wrong)
        print(f"{'ok  ' if not wrong else 'FAIL'} shell_netlist: {name}" + (f", not {wrong[:3]}" if wrong else ""))

    whole = netlist("whole", dict(shell, **core))
    output = os.path.join(folder, "whole_shell.json")
    expect("shell_netlist: core cells removed", tool + [whole, "--output", output], True,
           output="shell_netlist: 6 shell instances kept, 0 core flip-flops fed by shell logic kept beside them, 2 core cells removed")
    same_shell("written netlist keeps the shell instances alone", whole, output)
    no_link = netlist("no_link", dict({cell: kind for cell, kind in shell.items() if kind != "link"}, **core))
    expect("shell_netlist: top without a link instance", tool + [no_link, "--output", output + "x"], False,
           output="no instance of link")
    expect("shell_netlist: netlist without a top module", tool + [netlist("no_top", dict(shell, **core), tops=0),
                                                                  "--output", output + "x"], False)
    expect("shell_netlist: netlist with two top modules", tool + [netlist("two_tops", dict(shell, **core), tops=2),
                                                                  "--output", output + "x"], False)

    # link outputs from a lut and from a register
    # The top nets are numbered apart from the link's own bits, so a tool that
    # mixes the two cannot pass by chance.
    link = {"ports": {"clk": {"direction": "input", "bits": [2]}, "rx": {"direction": "input", "bits": [3]},
                      "status": {"direction": "output", "bits": ["0", 4]},
                      "locked": {"direction": "output", "bits": [5]}},
            "cells": {"valid_lut": {"type": "LUT4", "parameters": {}, "connections": {"A": [3], "Z": [4]}},
                      "locked_q": {"type": "TRELLIS_FF", "parameters": {},
                                   "connections": {"CLK": [2], "DI": [4], "Q": [5]}}}}
    link_wiring = {"clk": [10], "rx": [11], "status": [12, 13], "locked": [14]}
    wiring = {"link": link_wiring,
              "interp0.valid_q": {"CLK": [10], "DI": [13], "Q": [20]},
              "interp0.locked_q": {"CLK": [10], "DI": [14], "Q": [21]},
              "interp0.select": {"A": [13], "B": [14], "Z": [22]},
              "interp0.sum_q": {"CLK": [10], "DI": [22], "Q": [23]}}
    fed = {"interp0.valid_q": "TRELLIS_FF", "interp0.locked_q": "TRELLIS_FF", "interp0.select": "LUT4",
           "interp0.sum_q": "TRELLIS_FF"}
    wired = netlist("wired", dict(shell, **fed), bodies={"link": link}, wiring=wiring)
    output = os.path.join(folder, "wired_shell.json")
    expect("shell_netlist: flip-flop on a shell lut kept", tool + [wired, "--output", output], True,
           output="shell_netlist: 6 shell instances kept, 1 core flip-flops fed by shell logic kept beside them, 3 core cells removed")
    same_shell("wired netlist keeps the shell instances and DI partner", wired, output, partners=True)
    top_left("only the flip-flop on the shell lut is kept", output, list(shell) + ["interp0.valid_q"])

    # shell lut on the enable
    wiring = {"link": link_wiring,
              "interp0.select": {"A": [11], "Z": [22]},
              "interp0.enable_q": {"CLK": [10], "CE": [13], "DI": [22], "Q": [23]}}
    enable = netlist("enable", dict(shell, **{"interp0.select": "LUT4", "interp0.enable_q": "TRELLIS_FF"}),
                     bodies={"link": link}, wiring=wiring)
    output = os.path.join(folder, "enable_shell.json")
    expect("shell_netlist: flip-flop with a shell lut on CE removed", tool + [enable, "--output", output], True,
           output="shell_netlist: 6 shell instances kept, 0 core flip-flops fed by shell logic kept beside them, 2 core cells removed")
    top_left("flip-flop with a shell lut on CE is not kept", output, list(shell))

    variant = os.path.join(ROOT, "build", "flow", "b", "synth.json")
    if not os.path.exists(variant):
        print(f"skip shell_netlist: {variant} is not built, so the variant B case was not run")
        return
    variant_output = os.path.join(folder, "b_shell.json")
    expect("shell_netlist: variant B", tool + [variant, "--output", variant_output], True,
           output=" shell instances kept, ")
    same_shell("variant B keeps the shell instances and DI partners alone", variant, variant_output, partners=True)


def test_dsp_ranges(work):
    folder = os.path.join(work, "dsp_ranges")
    stub = [sys.executable, os.path.join(HERE, "floorplan_stub.py")]
    units = {"dpd.engine.": ("dpd_clk", 24), "dpd.dac[0].": ("dpd_clk", 3), "dpd.dac[1].": ("dpd_clk", 3),
             "monitors.": ("dpd_clk", 8), "observation.": ("adc_clk", 8), "pass2.": ("loop_clk", 30),
             "dpd.dac[2].": ("dpd_clk", 3), "dpd.dac[3].": ("dpd_clk", 3), "interp.": ("loop_clk", 16),
             "pass1.": ("loop_clk", 30)}
    shell_rows = [row for row in shell_check.read_regions(os.path.join(ROOT, "flow", "regions.tsv"))
                  if row[1] == "shell"]

    # shell multipliers on BELs that a reference run can give them, spread over the first three blocks of row 34
    def sites(row, columns):
        return [f"X{column}/Y{row}/MULT18_{z}" for column, z in columns]
    observation = sites(34, [(4, 0), (5, 1), (8, 4), (13, 0), (14, 1), (17, 4), (22, 0), (26, 4)])
    upper, lower = (sites(row, [(105, 0), (106, 1), (109, 4), (110, 5), (114, 0), (115, 1)]) for row in (34, 58))
    fixed = {f"observation.multiplier_{index}": bel for index, bel in enumerate(observation)}
    for index in range(3):
        fixed.update({f"dpd.dac[0].multiplier_{index}": upper[index], f"dpd.dac[1].multiplier_{index}": upper[3 + index],
                      f"dpd.dac[2].multiplier_{index}": lower[index], f"dpd.dac[3].multiplier_{index}": lower[3 + index]})

    def entry(row, columns, clock, count, total, from_file, shell, core, usable):
        return (f"row {row} columns {columns} {clock} {count}/{total} ({from_file} from the shell placement, "
                f"{shell} shell and {core} core fixed over {usable} sites)")

    def case(name, passes, counts=None, moved=None, output=None, with_fixed=True):
        path = os.path.join(folder, name.replace(" ", "_") + ".json")
        content = {"units": [[prefix, clock, (counts or {}).get(prefix, count)]
                             for prefix, (clock, count) in units.items()]}
        if with_fixed:
            content["fixed"] = dict(fixed, **(moved or {}))
        write(path, json.dumps(content))
        expect(f"dsp ranges: {name}", stub + [path, "--work", path[:-5]], passes, output=output)

    def block(bel):
        x, y, z = (int(part) for part in re.match(r"X(\d+)/Y(\d+)/MULT18_(\d+)$", bel).groups())
        return y, x - z

    def in_shell(bel):
        x, y, _ = (int(part) for part in re.match(r"X(\d+)/Y(\d+)/MULT18_(\d+)$", bel).groups())
        return any(x0 <= x <= x1 and y0 <= y <= y1 for _, _, x0, y0, x1, y1, _ in shell_rows)

    # every multiplier fixed, no site twice, the file's on their own BELs
    def placed(name, case_units, output, wanted, case_fixed=None, shell_only=False, empty=(), same=str,
               outside=False):
        path = os.path.join(folder, name.replace(" ", "_") + ".json")
        content = {"units": case_units, "shell_only": shell_only}
        if case_fixed:
            content["fixed"] = case_fixed
        write(path, json.dumps(content))
        result = run(stub + [path, "--work", path[:-5]])
        found = dict(re.findall(r"^stub: (\S+) on (\S+)$", result.stdout, re.M))
        count = sum(unit[2] for unit in case_units)
        output = tuple(output) + (f"stub: 0 multipliers held to a range, {count} fixed",)
        wrong = [f"exit {result.returncode}"] if result.returncode else []
        wrong += [f"no '{text}'" for text in output if text not in result.stdout]
        wrong += [f"{cell} on {found.get(cell)}, not {bel}" for cell, bel in {**(case_fixed or {}), **wanted}.items()
                  if cell not in found or same(found[cell]) != same(bel)]
        wrong += [f"{bel} taken twice" for bel in sorted(set(found.values())) if list(found.values()).count(bel) > 1]
        wrong += [f"{cell} on {bel}, which stays empty" for cell, bel in found.items() if bel in empty]
        if outside:
            wrong += [f"{cell} on {bel}, inside a shell region" for cell, bel in found.items() if in_shell(bel)]
        results.append(not wrong)
        print(f"{'ok  ' if not wrong else 'FAIL'} dsp ranges: {name}" + (f", not {wrong[:4]}" if wrong else ""))

    # Variant A. Row 10 has 38 sites outside the link and upper formatter
    # regions for 46 core multipliers, so the first 8 inside sites from the
    # left are used (up to X106) and X109 stays empty. Pass 2 spreads 30 over
    # the 32 sites of row 34 and skips sites 15 and 31 (X63, X101). Row 58
    # has 30 sites outside for 32 and takes X119 and X118 beside the fixed
    # formatters. The sites are derived from the placement rules, not copied
    # from a run.
    full = [[prefix, clock, count] for prefix, (clock, count) in units.items()]
    variant_a = dict(zip(["interp.multiplier_0", "interp.multiplier_9", "pass1.multiplier_0", "pass1.multiplier_9"],
                         sites(10, [(4, 0), (36, 5), (40, 0), (106, 1)])))
    variant_a.update(zip(["pass2.multiplier_0", "pass2.multiplier_21", "pass2.multiplier_22", "pass2.multiplier_9"],
                         sites(34, [(31, 0), (62, 4), (69, 0), (100, 4)])))
    variant_a.update(zip(["dpd.engine.multiplier_0", "dpd.engine.multiplier_1", "dpd.engine.multiplier_10",
                          "monitors.multiplier_7"], sites(58, [(119, 5), (118, 4), (101, 5), (35, 4)])))
    placed("variant A", full,
           (entry(10, "4-119", "loop_clk", 46, 52, 0, 0, 46, 46), entry(34, "4-27", "adc_clk", 8, 12, 8, 0, 0, 3),
            entry(34, "105-119", "dpd_clk", 6, 8, 6, 0, 0, 0), entry(34, "31-101", "loop_clk", 30, 32, 0, 0, 30, 32),
            entry(58, "4-119", "dpd_clk", 38, 52, 6, 0, 32, 32)),
           variant_a, fixed, empty=sites(10, [(109, 4)]) + sites(34, [(63, 5), (101, 5)]) + sites(58, [(32, 1)]))

    # variant B: 44 in row 10 need only the 6 link sites, pass 2 skips the fourth site of every other block
    full_b = [[prefix, clock, {"pass1.": 28, "pass2.": 28}.get(prefix, count)]
              for prefix, (clock, count) in units.items()]
    variant_b = dict(zip(["interp.multiplier_0", "pass1.multiplier_9"], sites(10, [(4, 0), (101, 5)])))
    variant_b.update(zip(["pass2.multiplier_14", "pass2.multiplier_15", "pass2.multiplier_9"],
                         sites(34, [(44, 4), (49, 0), (100, 4)])))
    placed("variant B", full_b,
           (entry(10, "4-119", "loop_clk", 44, 52, 0, 0, 44, 44), entry(34, "4-27", "adc_clk", 8, 12, 8, 0, 0, 3),
            entry(34, "105-119", "dpd_clk", 6, 8, 6, 0, 0, 0), entry(34, "31-101", "loop_clk", 28, 32, 0, 0, 28, 32),
            entry(58, "4-119", "dpd_clk", 38, 52, 6, 0, 32, 32)),
           variant_b, fixed, empty=sites(10, [(105, 0)]) + sites(34, [(45, 5), (63, 5), (83, 5), (101, 5)]))

    case("pass 2 grown to 32 keeps the shell ranges", True, {"pass2.": 32},
         output=", ".join([entry(34, "4-27", "adc_clk", 8, 12, 8, 0, 0, 3),
                           entry(34, "105-119", "dpd_clk", 6, 8, 6, 0, 0, 0),
                           entry(34, "31-101", "loop_clk", 32, 32, 0, 0, 32, 32)]))
    case("pass 2 of 33 over row 34", False, {"pass2.": 33}, output="row 34 needs 14 DSP blocks of 13")
    case("observation over its held blocks", False, {"observation.": 13}, with_fixed=False,
         output="adc_clk needs 4 DSP blocks of row 34, flow/dsp_rows.tsv gives it 3")
    case("fixed observation multiplier in the loop range", False,
         moved={"observation.multiplier_7": "X31/Y34/MULT18_0"}, output="outside their DSP blocks")
    case("fixed formatter multiplier in another row", False,
         moved={"dpd.dac[0].multiplier_0": "X96/Y10/MULT18_0"}, output="outside their DSP blocks")

    # Row 58 alone, a right range: the 30 sites outside the observation and
    # lower formatter regions run from X101 down to X35, and 14 core
    # multipliers take sites 15i/7 of them, the predistorter's in name order
    # and then the monitors'.
    spread = sites(58, [(101, 5), (97, 1), (92, 5), (88, 1), (83, 5), (79, 1), (74, 5), (69, 0), (62, 4), (58, 0),
                        (53, 4), (49, 0), (44, 4), (40, 0)])
    ordered = [f"dpd.engine.multiplier_{index}" for index in (0, 1, 10, 11, 2, 3, 4, 5, 6, 7, 8, 9)]
    placed("core multipliers spread in name order outside the shell regions",
           [["monitors.", "dpd_clk", 2], ["dpd.engine.", "dpd_clk", 12]],
           (entry(58, "4-119", "dpd_clk", 14, 52, 0, 0, 14, 30),),
           dict(zip(ordered + ["monitors.multiplier_0", "monitors.multiplier_1"], spread)), outside=True)

    # formatters 2 and 3 fixed where the reference run puts them, at the end
    # of the range, so the two inside sites that the core needs are X106 and X105
    packed = sites(58, [(119, 5), (118, 4), (115, 1), (114, 0), (110, 5), (109, 4)])
    formatters = {f"dpd.dac[{unit}].multiplier_{index}": bel
                  for (unit, index), bel in zip([(2, 0), (2, 1), (2, 2), (3, 0), (3, 1), (3, 2)], packed)}
    placed("fixed shell sites at the end of the range are not reused",
           [["dpd.dac[2].", "dpd_clk", 3], ["dpd.dac[3].", "dpd_clk", 3], ["dpd.engine.", "dpd_clk", 32]],
           (entry(58, "4-119", "dpd_clk", 38, 52, 6, 0, 32, 32),),
           dict(zip(["dpd.engine.multiplier_0", "dpd.engine.multiplier_1", "dpd.engine.multiplier_10",
                     "dpd.engine.multiplier_9"], sites(58, [(106, 1), (105, 0), (101, 5), (35, 4)]))),
           formatters, empty=sites(58, [(32, 1)]))

    # observation at the left end of row 34, formatters 2 and 3 at the right end of row 58
    small = [["observation.", "adc_clk", 11], ["dpd.dac[2].", "dpd_clk", 3], ["dpd.dac[3].", "dpd_clk", 3]]
    shell_order = sorted(f"observation.multiplier_{index}" for index in range(11))
    shell_order += [f"dpd.dac[{unit}].multiplier_{index}" for unit in (2, 3) for index in range(3)]
    left = sites(34, [(4, 0), (5, 1), (8, 4), (9, 5), (13, 0), (14, 1), (17, 4), (18, 5), (22, 0), (23, 1), (26, 4)])
    wanted = dict(zip(shell_order, left + packed))
    small_report = (entry(34, "4-27", "adc_clk", 11, 12, 0, 11, 0, 1),
                    entry(58, "4-119", "dpd_clk", 6, 52, 0, 6, 0, 30))
    placed("shell-only run fixes multipliers block by block from the end of their range", small, small_report,
           wanted, shell_only=True, same=block)
    placed("shell-only run fixes multipliers on the sites of their range in name order", small, small_report,
           wanted, shell_only=True)
    placed("shell-only run packs a multiplier of any name", [["dpd.engine.", "dpd_clk", 3]],
           (entry(58, "4-119", "dpd_clk", 3, 52, 0, 3, 0, 30),),
           dict(zip([f"dpd.engine.multiplier_{index}" for index in range(3)], packed)), shell_only=True)
    placed("shell multipliers without a shell placement are packed from the end of their range", small,
           small_report, wanted)


def test_ebr_rows(work):
    folder = os.path.join(work, "ebr_rows")
    stub = [sys.executable, os.path.join(HERE, "floorplan_stub.py")]
    engines = [[f"dpd.engine.engine[{index}].", "dpd_clk", 3] for index in range(3)]
    engine_rams = [[f"dpd.engine.engine[{index}].", 4] for index in range(3)]

    def arguments(name, units, rams, fixed=None, **extra):
        path = os.path.join(folder, name.replace(" ", "_") + ".json")
        content = dict(units=units, rams=rams, **extra)
        if fixed:
            content["fixed"] = fixed
        write(path, json.dumps(content))
        return [path, "--work", path[:-5]]

    def case(name, output, *content, **extra):
        expect(f"ebr rows: {name}", stub + arguments(name, *content, **extra), False, output=output)

    # every RAM on its site, none twice, none on a site that the file gives a RAM, none outside row 70
    def placed(name, units, rams, fixed, wanted, report):
        result = run(stub + arguments(name, units, rams, fixed))
        found = dict(re.findall(r"^stub: (\S+) on (\S+)$", result.stdout, re.M))
        held = {bel for bel in fixed.values() if "/EBR" in bel}
        count = sum(count for _, count in rams)
        wrong = [f"exit {result.returncode}"] if result.returncode else []
        wrong += [f"no '{text}'" for text in (report, f"stub: {count} of {count} RAMs fixed")
                  if text not in result.stdout]
        wrong += [f"{cell} on {found.get(cell)}, not {bel}" for cell, bel in {**fixed, **wanted}.items()
                  if found.get(cell) != bel]
        wrong += [f"{bel} taken twice" for bel in sorted(set(found.values())) if list(found.values()).count(bel) > 1]
        wrong += [f"{cell} on {bel}, which the file gives a shell RAM" for cell, bel in found.items()
                  if bel in held and cell not in fixed]
        wrong += [f"{cell} on {bel}, outside row 70" for cell, bel in found.items()
                  if cell.startswith("dpd.engine.engine[") and "/EBR" in bel and "/Y70/" not in bel]
        results.append(not wrong)
        print(f"{'ok  ' if not wrong else 'FAIL'} ebr rows: {name}" + (f", not {wrong[:4]}" if wrong else ""))

    def named(prefix, kind, bels):
        return {f"{prefix}{kind}_{index}": bel for index, bel in enumerate(bels.split())}

    # Three engines of 3 multipliers and 4 RAMs. The multiplier step puts the
    # 9 multipliers on sites 0, 3, 6 and so on of the 30 that row 58 has
    # outside the shell regions (X101 down to X35), so the engines are
    # centred on X95, X71.7 and X48. The file holds X96 and X71 of row 70 for
    # two shell RAMs, so engine 0 takes X91 to X100, engine 1 X69 to X78 and
    # engine 2 X44 to X51.
    shell_rams = named("observation.", "ram", "X71/Y70/EBR1 X96/Y70/EBR0")
    wanted = named("dpd.engine.engine[0].", "multiplier", "X101/Y58/MULT18_5 X96/Y58/MULT18_0 X88/Y58/MULT18_1")
    wanted.update(named("dpd.engine.engine[1].", "multiplier", "X79/Y58/MULT18_1 X73/Y58/MULT18_4 X63/Y58/MULT18_5"))
    wanted.update(named("dpd.engine.engine[2].", "multiplier", "X54/Y58/MULT18_5 X49/Y58/MULT18_0 X41/Y58/MULT18_1"))
    wanted.update(named("dpd.engine.engine[0].", "ram", "X91/Y70/EBR2 X93/Y70/EBR3 X98/Y70/EBR1 X100/Y70/EBR2"))
    wanted.update(named("dpd.engine.engine[1].", "ram", "X69/Y70/EBR0 X73/Y70/EBR2 X75/Y70/EBR3 X78/Y70/EBR0"))
    wanted.update(named("dpd.engine.engine[2].", "ram", "X44/Y70/EBR2 X46/Y70/EBR3 X49/Y70/EBR0 X51/Y70/EBR1"))
    rams = engine_rams + [["observation.", 2]]
    placed("engine RAMs beside their own multipliers", engines, rams, shell_rams, wanted,
           "floorplan: RAMs beside their multipliers: dpd.engine.engine[0] row 70 columns 91-100, "
           "dpd.engine.engine[1] row 70 columns 69-78, dpd.engine.engine[2] row 70 columns 44-51")

    # Engines 0 and 1 have their multipliers in the file, centred on X90 and
    # X89. Engine 0 takes five sites, and the tie between X84 and X96 goes to
    # X84. Engine 1 comes second in name order and takes the four nearest
    # sites that are left. Engine 2 has one multiplier in the file (X40) and
    # two from the multiplier step on sites 0 and 11 of the 23 left outside
    # the shell regions (X101, X62), so it is centred on X67.7.
    from_file = named("dpd.engine.engine[0].", "multiplier", "X87/Y58/MULT18_0 X91/Y58/MULT18_4 X92/Y58/MULT18_5")
    from_file.update(named("dpd.engine.engine[1].", "multiplier", "X83/Y58/MULT18_5 X88/Y58/MULT18_1 X96/Y58/MULT18_0"))
    from_file["dpd.engine.engine[2].multiplier_0"] = "X40/Y58/MULT18_0"
    wanted = named("dpd.engine.engine[0].", "ram", "X84/Y70/EBR3 X87/Y70/EBR0 X89/Y70/EBR1 X91/Y70/EBR2 X93/Y70/EBR3")
    wanted.update(named("dpd.engine.engine[1].", "ram", "X80/Y70/EBR1 X82/Y70/EBR2 X96/Y70/EBR0 X98/Y70/EBR1"))
    wanted.update(named("dpd.engine.engine[2].", "ram", "X69/Y70/EBR0 X71/Y70/EBR1"))
    wanted.update({"dpd.engine.engine[2].multiplier_1": "X101/Y58/MULT18_5",
                   "dpd.engine.engine[2].multiplier_2": "X62/Y58/MULT18_4"})
    rams = [["dpd.engine.engine[0].", 5], ["dpd.engine.engine[1].", 4], ["dpd.engine.engine[2].", 2]]
    placed("engines of one neighbourhood in name order", engines, rams, from_file, wanted,
           "floorplan: RAMs beside their multipliers: dpd.engine.engine[0] row 70 columns 84-93, "
           "dpd.engine.engine[1] row 70 columns 80-98, dpd.engine.engine[2] row 70 columns 69-71")

    case("engine without multipliers", "floorplan: dpd.engine.engine[3] of flow/ebr_rows.tsv has no multiplier",
         engines, engine_rams + [["dpd.engine.engine[3].", 4]])

    # the file holds 45 of the 52 sites of row 70, engine 0 takes 4 of the other 7
    open_sites = {87, 89, 91, 93, 96, 98, 100}
    row_sites = [f"X{start + 2 * k}/Y70/EBR{k}" for start in floorplan_stub.BLOCK_STARTS for k in range(4)
                 if start + 2 * k not in open_sites]
    case("too few free sites in the row", "floorplan: row 70 has 3 free EBR sites for the 4 of dpd.engine.engine[1]",
         engines[:2], engine_rams[:2] + [["observation.", 45]], named("observation.", "ram", " ".join(row_sites)))

    case("prefix naming no RAM", "floorplan: dpd.engine.engine[ of flow/ebr_rows.tsv names no DP16KD cells",
         engines, [["pass1.", 2]])
    case("row without EBR sites", "floorplan: row 70 of flow/ebr_rows.tsv has no DP16KD sites",
         engines, engine_rams, ebr_rows=[22, 46, 82])

    # the shell netlist has link and observation RAMs but no engine, and the shell-only run leaves them free
    shell_only = [["observation.", "adc_clk", 8]]
    expect("ebr rows: shell-only run fixes no RAM",
           stub + arguments("shell-only run fixes no RAM", shell_only, [["observation.", 6]], shell_only=True),
           True, output="stub: 0 of 6 RAMs fixed")


def test_floorplan_names(work):
    folder = os.path.join(work, "floorplan_names")
    tool = [sys.executable, os.path.join(HERE, "floorplan_names.py")]
    top_attribute = {"top": "00000000000000000000000000000001"}

    def cells(**kinds):
        return {name: {"type": kind, "parameters": {}, "connections": {}} for name, kind in kinds.items()}

    # dpd holds a flip-flop, a LUT and the engine, two levels down from the top
    modules = {"seginus_top": {"attributes": top_attribute,
                               "cells": cells(dpd="dpd_unit", loop_enable="LUT4", loop_state="TRELLIS_FF")},
               "dpd_unit": {"cells": cells(release_state="TRELLIS_FF", gate="LUT4", engine="engine")},
               "engine": {"cells": cells(multiplier_0="MULT18X18D", table_0="DP16KD", sum="LUT4")}}

    def netlist(name, content):
        path = os.path.join(folder, f"{name}.json")
        write(path, json.dumps({"modules": content}))
        return path

    good = netlist("good", modules)
    two_tops = netlist("two_tops", dict(modules, spare_top={"attributes": top_attribute, "cells": cells(spare="LUT4")}))
    no_top = netlist("no_top", dict(modules, seginus_top={"cells": modules["seginus_top"]["cells"]}))

    def row(name, kind, prefixes):
        return f"{name}\t{kind}\t0\t0\t10\t10\t{prefixes}\n"

    regions = row("dpd", "shell", "dpd.") + row("loop", "core", "loop_ dpd.gate") + \
        row("release", "beside", "dpd.release_state")
    dsp_rows = "dpd.\t58\tright\t-\n"
    ebr_rows = "dpd.engine.table\t70\n"

    def check(name, passes, region_rows=regions, dsp_table=dsp_rows, path=good, output=None, ebr_table=ebr_rows):
        stem = os.path.join(folder, name.replace(" ", "_"))
        write(stem + ".regions.tsv", "# region\tkind\tx0\ty0\tx1\ty1\tcells\n" + region_rows)
        write(stem + ".dsp_rows.tsv", "# prefix\trow\tside\tblocks\n" + dsp_table)
        write(stem + ".ebr_rows.tsv", "# prefix\trow\n" + ebr_table)
        expect(f"floorplan names: {name}", tool + [path, "--regions", stem + ".regions.tsv",
                                                   "--dsp-rows", stem + ".dsp_rows.tsv",
                                                   "--ebr-rows", stem + ".ebr_rows.tsv"], passes, output=output)

    check("every prefix names its cells", True, output="floorplan names: 0 failures")
    check("beside row naming only a LUT", False, row("release", "beside", "dpd.gate"), "",
          output="FAIL beside row release: dpd.gate names no TRELLIS_FF cells")
    check("region prefix naming nothing", False, regions + row("pass", "core", "pass1."),
          output="FAIL core row pass: pass1. names no cells")
    check("DSP row without a multiplier", False, dsp_table=dsp_rows + "loop_\t10\tmiddle\t-\n",
          output="FAIL DSP row 10 middle: loop_ names no MULT18X18D cells")
    check("EBR row naming only a multiplier", False, ebr_table=ebr_rows + "dpd.engine.multiplier\t46\n",
          output="FAIL EBR row 46: dpd.engine.multiplier names no DP16KD cells")
    check("EBR prefix naming nothing", False, ebr_table=ebr_rows + "pass1.table\t22\n",
          output="FAIL EBR row 22: pass1.table names no DP16KD cells")

    # names joined through two instances
    check("prefix inside a submodule instance", True, row("engine", "core", "dpd.engine.sum"),
          "dpd.engine.multiplier_0\t34\tmiddle\t-\n", output="dpd.engine.multiplier_0 names 1 MULT18X18D cells")
    check("cell named without its instance", False, "", "engine.multiplier_0\t34\tmiddle\t-\n",
          output="FAIL DSP row 34 middle: engine.multiplier_0")

    # bad input
    check("two top modules", False, path=two_tops, output="2 top modules")
    check("no top module", False, path=no_top, output="0 top modules")
    check("region row without its cells field", False, regions + "pass\tcore\t0\t0\t10\t10\n",
          output="expected 7 fields")
    check("DSP row without its count", False, dsp_table=dsp_rows + "pass2.\t34\tmiddle\n", output="expected 4 fields")
    check("EBR row with a space for its tab", False, ebr_table=ebr_rows + "dpd.engine.table 70\n",
          output="ebr_rows.tsv:3: expected 2 fields")
    check("all tables empty", False, "", "", output="no rows", ebr_table="")
    check("netlist absent", False, path=os.path.join(folder, "none.json"), output="No such file")

    variant = os.path.join(ROOT, "build", "flow", "a", "synth.json")
    if not os.path.exists(variant):
        print(f"skip floorplan names: {variant} is not built, so the variant A case was not run")
        return
    expect("floorplan names: variant A", tool + [variant, "--regions", os.path.join(ROOT, "flow", "regions.tsv"),
                                                 "--dsp-rows", os.path.join(ROOT, "flow", "dsp_rows.tsv"),
                                                 "--ebr-rows", os.path.join(ROOT, "flow", "ebr_rows.tsv")],
           True, output="floorplan names: 0 failures")



def test_fanout(work):
    folder = os.path.join(work, "fanout")
    checker = [sys.executable, os.path.join(HERE, "fanout_check.py")]
    case = os.path.join(ROOT, "tests", "cases", "fanout_netlist.json")
    none = os.path.join(folder, "none.tsv")
    write(none, "# pattern\treason\n")

    def check(name, passes, limit, exceptions=none, path=case, output=None):
        expect(f"fanout check: {name}", checker + [path, "--limit", str(limit), "--exceptions", exceptions],
               passes, output=output)

    # enable_gate drives six LUT pins across the unit instance, the clock
    # eight clock pins and domain_rst four LSR pins and one LUT pin
    check("every net within the limit", True, 6, output="fanout check: 0 failures above 6")
    check("net above the limit", False, 5, output="FAIL 6 enable_gate")
    check("two nets above the limit", False, 4, output="FAIL 5 strobe")
    check("clock and reset pins of global nets left out", True, 6, output="ok   1 domain_rst")
    excepted = os.path.join(folder, "excepted.tsv")
    write(excepted, "# pattern\treason\nenable_*\tspread by design in this case\n")
    check("listed exception", True, 5, excepted, output="excepted 6 enable_gate")
    check("exception does not hide another net", False, 4, excepted, output="FAIL 5 strobe")

    # bad input
    with open(case) as handle:
        data = json.load(handle)
    del data["modules"]["case_top"]["attributes"]["top"]
    no_top = os.path.join(folder, "no_top.json")
    write(no_top, json.dumps(data))
    check("no top module", False, 100, path=no_top, output="0 top modules")
    broken = os.path.join(folder, "broken.json")
    write(broken, '{"modules": {')
    check("netlist unreadable", False, 100, path=broken, output="fanout check:")
    check("netlist absent", False, 100, path=os.path.join(folder, "none.json"), output="No such file")
    reasonless = os.path.join(folder, "reasonless.tsv")
    write(reasonless, "enable_*\n")
    check("exception without a reason", False, 100, reasonless, output="expected a pattern and a reason")


# pin plan

def test_pinplan(work):
    planner = [sys.executable, os.path.join(HERE, "pinplan.py")]
    lpf = os.path.join(ROOT, "constraints", "seginus_pins.lpf")
    expect("pinplan: committed constraints", planner + ["--check-lpf", lpf], True)

    with open(lpf) as handle:
        text = handle.read()
    moved = os.path.join(work, "pinplan", "moved.lpf")
    write(moved, text.replace('SITE "D4"', 'SITE "E4"', 1))
    expect("pinplan: moved pin", planner + ["--check-lpf", moved], False)
    dropped = os.path.join(work, "pinplan", "dropped.lpf")
    write(dropped, "\n".join(line for line in text.splitlines() if "adc_clk_p" not in line))
    expect("pinplan: dropped constraint", planner + ["--check-lpf", dropped], False)

    with open("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json") as handle:
        database = json.load(handle)
    for entry in database["pio_metadata"]:
        if entry.get("function") == "LRC_GPLL0T_IN":
            del entry["function"]
    doctored = os.path.join(work, "pinplan", "iodb.json")
    write(doctored, json.dumps(database))
    expect("pinplan: clock pin without its function", planner + ["--database", doctored], False)
    expect("pinplan: database absent", planner + ["--database", os.path.join(work, "none.json")], False)


# content keys

def test_inputkey(work):
    folder = os.path.join(work, "inputkey")
    source, key = os.path.join(folder, "source.sv"), os.path.join(folder, "stage.key")
    write(source, "module m; endmodule\n")
    write(os.path.join(folder, "files.f"), source + "\n")
    keyer = [sys.executable, os.path.join(HERE, "inputkey.py"), key, "--filelist", os.path.join(folder, "files.f")]
    expect("inputkey: first key", keyer, True)
    before = os.stat(key).st_mtime_ns
    time.sleep(0.01)
    os.utime(source)
    run(keyer)
    same = os.stat(key).st_mtime_ns == before
    results.append(same)
    print(f"{'ok  ' if same else 'FAIL'} inputkey: touched input keeps the key")
    write(source, "module m2; endmodule\n")
    run(keyer)
    changed = os.stat(key).st_mtime_ns != before
    results.append(changed)
    print(f"{'ok  ' if changed else 'FAIL'} inputkey: edited input changes the key")
    os.remove(source)
    expect("inputkey: missing input", keyer, False)


# fault framework on a throwaway design

DESIGN = """module counter (input logic clk, input logic clear, output logic [3:0] count);
  always_ff @(posedge clk) begin
    if (clear) count <= 4'd0;
    else count <= count + 4'd1;
  end
endmodule
"""

REWRITTEN = """module counter (input logic clk, input logic clear, output logic [3:0] count);
  logic [3:0] value;

  assign count = value;

  always_ff @(posedge clk) begin
    if (clear)
      value <= 4'd0;
    else
      value <= value + 4'd1;
  end
endmodule
"""

BENCH = """module bench;
  logic clk = 0, clear = 1;
  logic [3:0] count;
  counter dut (.clk(clk), .clear(clear), .count(count));
  always #5 clk = ~clk;
  initial begin
    @(negedge clk); clear = 0;
    repeat (10) @(negedge clk);
    if (count === 4'd10) $display("PASS");
    $finish;
  end
endmodule
"""

PINS = """LOCATE COMP "clk" SITE "A1";
LOCATE COMP "clear" SITE "B2";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 100.00 MHZ;
"""

CHECK = """set -e
iverilog -g2012 -o build/bench counter.sv bench.sv
vvp -n build/bench > build/bench.log
grep -q PASS build/bench.log
cmp pins.lpf expected.lpf
"""


def test_faults(work):
    folder = os.path.join(work, "faults", "tree")
    if os.path.exists(folder):
        shutil.rmtree(folder)
    write(os.path.join(folder, "counter.sv"), DESIGN)
    write(os.path.join(folder, "bench.sv"), BENCH)
    write(os.path.join(folder, "pins.lpf"), PINS)
    write(os.path.join(folder, "expected.lpf"), PINS)
    write(os.path.join(folder, "check.sh"), CHECK.replace("set -e", "set -e\nmkdir -p build"))
    table = os.path.join(folder, "faults.tsv")
    write(table, "id\tfile\tanchor\toperator\toriginal\tmutated\tstatus\tnote\n")
    tool = [sys.executable, os.path.join(HERE, "faults.py"), "--root", folder]
    check = "bash check.sh"
    build = "mkdir -p build && iverilog -g2012 -o build/bench counter.sv bench.sv"
    expect("faults: empty table fails", tool + ["run", "--table", table, "--check", check,
                                                "--work", os.path.join(work, "faults", "run0")], False)
    expect("faults: draw in the design", tool + ["draw", "--table", table, "--files", "counter.sv", "--count", "2",
                                                 "--seed", "7", "--build", build,
                                                 "--work", os.path.join(work, "faults", "draw")], True)
    expect("faults: draw in the constraints", tool + ["draw", "--table", table, "--files", "pins.lpf",
                                                      "--count", "1", "--seed", "3"], True)
    with open(table) as handle:
        drawn = handle.read()
    print(drawn, end="")
    expect("faults: every fault caught", tool + ["run", "--table", table, "--check", check, "--jobs", "2",
                                                 "--work", os.path.join(work, "faults", "run1")], True,
           output="caught")

    # rows run without the unmodified copy count only against clean baseline results
    outcomes = os.path.join(work, "faults", "outcomes.tsv")
    expect("faults: rows without the unmodified copy", tool + ["run", "--table", table, "--check", check,
                                                              "--no-baseline", "--outcomes", outcomes,
                                                              "--work", os.path.join(work, "faults", "rows")], True)
    judge = tool + ["judge", "--table", table, "--outcomes", outcomes, "--baseline-steps", "bench pins"]

    def judged(name, results, passes, output=None):
        path = os.path.join(work, "faults", name.replace(" ", "_") + ".results")
        write(path, results)
        expect(f"faults: {name}", judge + ["--results", path], passes, output=output)

    judged("clean baseline", "PASS bench\nPASS pins\nLISTED other\n", True, output="caught")
    judged("failed step leaves it undecided", "PASS bench\nPASS pins\nFAIL other\n", False, output="undecided")
    judged("listed miss in a rerun step", "PASS bench\nLISTED pins\n", False, output="undecided")
    judged("rerun step without a result", "PASS bench\n", False, output="undecided")
    expect("faults: baseline results absent", judge + ["--results", os.path.join(work, "faults", "none")], False)
    with open(outcomes) as handle:
        remaining = handle.read().splitlines()[1:]
    write(outcomes, "\n".join(remaining) + "\n")
    judged("row missing from the outcomes", "PASS bench\nPASS pins\n", False, output="NOT RUN")

    # a rewritten line keeps its fault
    write(os.path.join(folder, "counter.sv"), REWRITTEN)
    expect("faults: rewritten lines are found again", tool + ["run", "--table", table, "--check", check,
                                                             "--work", os.path.join(work, "faults", "run2")], True)

    # a fault the checks cannot see must fail the run
    write(os.path.join(folder, "pins.lpf"), PINS + 'LOCATE COMP "spare" SITE "C3";\n')
    write(os.path.join(folder, "expected.lpf"), PINS + 'LOCATE COMP "spare" SITE "C3";\n')
    with open(table, "a") as handle:
        handle.write("F900\tpins.lpf\tspare\tdrop_constraint\tLOCATE COMP \"spare\" SITE \"C3\";\t\tlive\t\n")
    write(os.path.join(folder, "check.sh"), CHECK.replace("set -e", "set -e\nmkdir -p build")
          .replace("cmp pins.lpf expected.lpf", "grep -q 'SITE \"A1\"' pins.lpf"))
    expect("faults: an uncaught fault fails the run", tool + ["run", "--table", table, "--check", check,
                                                             "--work", os.path.join(work, "faults", "run3")],
           False, output="NOT CAUGHT")

    # a row whose line has gone fails instead of passing silently
    write(os.path.join(folder, "pins.lpf"), PINS)
    expect("faults: a lost line fails the run", tool + ["run", "--table", table, "--check", check,
                                                       "--work", os.path.join(work, "faults", "run4")], False)


# the same text stands alone in counter and inside a line of twin, which
# the bench never instantiates
TWIN = DESIGN + """
module twin (input logic clk, input logic clear, input logic hold, output logic [3:0] count);
  always_ff @(posedge clk) begin
    if (hold) count <= count;
    else if (clear) count <= 4'd0;
  end
endmodule
"""

TWIN_REWRITTEN = TWIN.replace("if (clear) count <= 4'd0;\n    else count", "if (clear) count <= '0;\n    else count")


def test_fault_anchors(work):
    folder = os.path.join(work, "anchors", "tree")
    if os.path.exists(folder):
        shutil.rmtree(folder)
    write(os.path.join(folder, "counter.sv"), TWIN)
    write(os.path.join(folder, "bench.sv"), BENCH)
    write(os.path.join(folder, "pins.lpf"), PINS)
    write(os.path.join(folder, "expected.lpf"), PINS)
    write(os.path.join(folder, "check.sh"), CHECK.replace("set -e", "set -e\nmkdir -p build"))
    tool = [sys.executable, os.path.join(HERE, "faults.py"), "--root", folder]
    check = "bash check.sh"
    header = "id\tfile\tanchor\toperator\toriginal\tmutated\tstatus\tnote\n"
    row = "F{number}\tcounter.sv\t{anchor}\tinvert_condition\tif (clear) count <= 4'd0;\t" \
          "if (!(clear)) count <= 4'd0;\tlive\t\n"
    pins = ('F002\tpins.lpf\tclk\tdrop_constraint\tFREQUENCY PORT "clk" 100.00 MHZ;\t\tlive\t\n'
            'F003\tpins.lpf\tclear\tdrop_constraint\tLOCATE COMP "clear" SITE "B2";\t\tlive\t\n')

    def table(name, anchor):
        path = os.path.join(work, "anchors", name.replace(" ", "_") + ".tsv")
        write(path, header + row.format(number="001", anchor=anchor) + pins)
        return path

    def run_table(name, anchor, passes, output):
        expect(f"faults: {name}", tool + ["run", "--table", table(name, anchor), "--check", check,
                                          "--work", os.path.join(work, "anchors", name.replace(" ", "_"))],
               passes, output=output)

    run_table("a name anchor on a line that stands inside another fails", "clear", False, "stands inside line")
    run_table("a line anchor naming two lines fails", "^if (", False, "names 2 lines")
    run_table("a line anchor naming no line fails", "^if (reset)", False, "names 0 lines")
    run_table("a line anchor naming one line is caught", "^if (clear)", True, "counter.sv:3 invert_condition: caught")
    write(os.path.join(folder, "counter.sv"), TWIN_REWRITTEN)
    run_table("a rewritten anchored line keeps its fault", "^if (clear)", True, "counter.sv:3 invert_condition: caught")


def coverage_point(path, line, count):
    key = f"\x01f\x02{path}\x01l\x02{line}\x01n\x020\x01t\x02line\x01page\x02v_line/small\x01o\x02block" \
          f"\x01S\x02{line}\x01h\x02top.small"
    return f"C '{key}' {count}\n"


def test_coverage(work):
    """The per-variant line coverage report on a small module."""
    folder = os.path.join(work, "coverage")
    shutil.rmtree(folder, ignore_errors=True)
    source = "module small (input logic a, b, output logic y);\n  always_comb\n    if (a)\n      y = 1;\n" \
             "    else if (b)\n      y = 0;\n    else\n      y = 1;\nendmodule\n"
    write(os.path.join(folder, "rtl", "small.sv"), source)
    write(os.path.join(folder, "files.f"), "rtl/small.sv\n")
    header = "# variant\tfile\tline\tline text\treason\n"
    write(os.path.join(folder, "none.tsv"), header)
    write(os.path.join(folder, "excluded.tsv"), header + "b\trtl/small.sv\t8\ty = 1;\tother variant\n")
    write(os.path.join(folder, "moved.tsv"), header + "b\trtl/small.sv\t7\ty = 1;\tother variant\n")
    write(os.path.join(folder, "reached.tsv"), header + "a\trtl/small.sv\t4\ty = 1;\tnever reached\n")
    hits = {"a": {3: 5, 4: 2, 5: 3, 6: 3, 8: 0}, "b": {3: 5, 4: 5, 5: 0, 6: 0, 8: 0}}
    for variant, lines in hits.items():
        for case in ("one", "two"):
            points = "".join(coverage_point("rtl/small.sv", line, count if case == "one" else 0)
                             for line, count in lines.items())
            write(os.path.join(folder, "data", f"{variant}-{case}.dat"), "# SystemC::Coverage-3\n" + points)
            write(os.path.join(folder, "logs", f"{variant}-{case}.log"),
                  f"seginus_tb {case} variant {variant.upper()}: 3 passed, 0 failed\nexit status 0\n")
    report = [sys.executable, os.path.join(ROOT, "tb", "top", "coverage_report.py"), "--variants", "a b",
              "--cases", "one two", "--files", "files.f", "--logs", "logs/{variant}-{case}.log"]

    def check(name, exclusions, target, passes, output=None, data="data"):
        expect(f"coverage: {name}", report + ["--coverage", data, "--exclusions", exclusions, "--target", str(target)],
               passes, cwd=folder, output=output)

    # a: 4 of 5 lines, b: 2 of 5, or 2 of 4 with line 8 left out
    check("both variants over the target", "none.tsv", 40, True, output="variant B line coverage 40.0%")
    check("one variant under the target", "none.tsv", 50, False, output="variant B line coverage 40.0%")
    check("excluded line", "excluded.tsv", 50, True, output="variant B line coverage 50.0% (2 of 4 lines, 1 excluded")
    check("excluded line no longer as listed", "moved.tsv", 40, False, output="no longer reads")
    check("excluded line reached", "reached.tsv", 40, False, output="was reached")
    shutil.copytree(os.path.join(folder, "data"), os.path.join(folder, "short"))
    os.remove(os.path.join(folder, "short", "b-two.dat"))
    check("coverage file missing", "none.tsv", 40, False, output="coverage file missing", data="short")
    shutil.copytree(os.path.join(folder, "data"), os.path.join(folder, "broken"))
    write(os.path.join(folder, "broken", "a-two.dat"), "# SystemC::Coverage-3\nC 'no key\n")
    check("coverage file unreadable", "none.tsv", 40, False, output="cannot read", data="broken")
    write(os.path.join(folder, "logs", "a-two.log"), "seginus_tb two variant A: 3 passed, 1 failed\nexit status 1\n")
    check("run not clean", "none.tsv", 40, False, output="did not end cleanly")

    # a record that verilator_coverage would not write
    sys.path.insert(0, os.path.join(ROOT, "tb", "top"))
    import coverage_report
    info = os.path.join(folder, "odd.info")
    write(info, "TN:verilator_coverage\nSF:rtl/small.sv\nDA:3,5\nXY:3\nend_of_record\n")
    try:
        coverage_report.read_info(info, {"rtl/small.sv": "small"})
        caught = False
    except coverage_report.Failure:
        caught = True
    results.append(caught)
    print(f"{'ok  ' if caught else 'FAIL'} coverage: unknown record in the merged data (fails as expected)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pintest", required=True, help="folder of a pin test place and route run")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    test_pnrcheck(args.pintest, args.work)
    test_shell(args.pintest, args.work)
    test_packcheck(args.pintest, args.work)
    test_floorplan(args.pintest, args.work)
    test_shell_application(args.pintest, args.work)
    test_core_start(args.pintest, args.work)
    test_pnr_netlist(args.work)
    test_shell_netlist(args.work)
    test_dsp_ranges(args.work)
    test_ebr_rows(args.work)
    test_floorplan_names(args.work)
    test_pinplan(args.work)
    test_inputkey(args.work)
    test_faults(args.work)
    test_fault_anchors(args.work)
    test_coverage(args.work)
    test_ebr_reset(args.work)
    test_fanout(args.work)

    failed = results.count(False)
    print(f"flow self-test: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
