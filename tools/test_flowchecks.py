#!/usr/bin/env python3
"""Each flow check must pass on good input and fail on a doctored one."""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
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

def test_pnrcheck(pintest, work):
    report, log = os.path.join(pintest, "report.json"), os.path.join(pintest, "pnr.log")
    targets = os.path.join(ROOT, "flow", "clocks.tsv")
    checker = [sys.executable, os.path.join(HERE, "pnrcheck.py"), "--targets", targets]
    with open(report) as handle:
        data = json.load(handle)
    with open(log) as handle:
        text = handle.read()

    def case(name, passes, new_data=None, new_log=None, extra=(), missing_report=False):
        folder = os.path.join(work, "pnrcheck", name.replace(" ", "_"))
        os.makedirs(folder, exist_ok=True)
        report_path, log_path = os.path.join(folder, "report.json"), os.path.join(folder, "pnr.log")
        if not missing_report:
            write(report_path, json.dumps(data if new_data is None else new_data))
        elif os.path.exists(report_path):
            os.remove(report_path)
        write(log_path, text if new_log is None else new_log)
        expect(f"pnrcheck: {name}", checker + ["--report", report_path, "--log", log_path] + list(extra), passes)

    case("pin test run", True)

    clock = sorted(data["fmax"])[0]
    achieved = data["fmax"][clock]["achieved"]
    slow = json.loads(json.dumps(data))
    slow["fmax"][clock]["achieved"] = 50.0
    case("fmax below target", False, slow,
         text.replace(f"{achieved:.2f} MHz", "50.00 MHz"))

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
    case("report absent", False, missing_report=True)

    bounds = os.path.join(work, "pnrcheck", "bounds.tsv")
    write(bounds, "# from\tto\tbound\nhost_clk\tloop_clk\t-\n")
    case("unlisted crossing", False, extra=["--crossings", bounds])
    tight = os.path.join(work, "pnrcheck", "tight.tsv")
    pairs = sorted({(a, b) for a in ("link_clk", "adc_clk", "dpd_clk", "loop_clk", "host_clk", "marker_clk")
                    for b in ("link_clk", "adc_clk", "dpd_clk", "loop_clk", "host_clk", "marker_clk") if a != b})
    write(tight, "".join(f"{a}\t{b}\t0.01\n" for a, b in pairs))
    case("crossing over its bound", False, extra=["--crossings", tight])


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pintest", required=True, help="folder of a pin test place and route run")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    test_pnrcheck(args.pintest, args.work)
    test_pinplan(args.work)
    test_inputkey(args.work)
    test_faults(args.work)

    failed = results.count(False)
    print(f"flow self-test: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
