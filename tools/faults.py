#!/usr/bin/env python3
"""Planted faults: draw them into a table, then apply each to a copy of the tree and check it is caught."""

import argparse
import concurrent.futures
import difflib
import os
import random
import re
import shutil
import subprocess
import sys
import time

COLUMNS = ["id", "file", "anchor", "operator", "original", "mutated", "status", "note"]
STATUSES = ("live", "equivalent")
CONSTRAINT_SUFFIXES = (".lpf", ".tsv", ".tcl", ".mk", ".py")
SIMILARITY = 0.6
IDENTIFIER = re.compile(r"\b[A-Za-z_][A-Za-z0-9_]*\b")
KEYWORDS = {"if", "else", "begin", "end", "assign", "always_ff", "always_comb", "posedge", "negedge",
            "logic", "input", "output", "wire", "reg", "int", "for", "case", "default", "localparam",
            "parameter", "LOCATE", "COMP", "SITE", "IOBUF", "PORT", "IO_TYPE", "FREQUENCY", "MHZ", "LVDS"}


class FaultError(Exception):
    pass


# operators: each maps a line to the list of its possible mutations

def op_invert_condition(line):
    out = []
    for match in re.finditer(r"\b(if|while)\s*\(", line):
        start = match.end()
        depth, index = 1, start
        while index < len(line) and depth:
            depth += {"(": 1, ")": -1}.get(line[index], 0)
            index += 1
        if depth == 0:
            condition = line[start:index - 1]
            out.append(line[:start] + "!(" + condition + ")" + line[index - 1:])
    return out


def op_off_by_one(line):
    out = []
    for match in re.finditer(r"(?<![\w'.\[])(\d+)(?![\w.'])", line):
        value = int(match.group(1))
        out.append(line[:match.start()] + str(value + 1) + line[match.end():])
    return out


def op_swap_operands(line):
    out = []
    pattern = r"([A-Za-z_][\w.]*(?:\[[^\]]*\])?)\s*(-|<=|>=|<|>)\s*([A-Za-z_][\w.]*(?:\[[^\]]*\])?)"
    for match in re.finditer(pattern, line):
        if match.group(2) == "<=" and re.match(r"\s*[A-Za-z_][\w.\[\]:]*\s*$", line[:match.end(1)]):
            continue
        left, operator, right = match.groups()
        if left == right:
            continue
        out.append(line[:match.start()] + f"{right} {operator} {left}" + line[match.end():])
    return out


def op_drop_term(line):
    out = []
    for match in re.finditer(r"\s*(\+|\^|\||&)\s*([A-Za-z_][\w.]*(?:\[[^\]]*\])?|\d+'?[bdh]?[0-9a-fA-F_]*)", line):
        if match.group(1) in "|&" and line[match.start():match.start() + 2].strip() in ("||", "&&"):
            continue
        out.append(line[:match.start()] + line[match.end():])
    return out


def op_change_operator(line):
    swaps = [("==", "!="), ("!=", "=="), ("+", "-"), ("&&", "||"), ("||", "&&")]
    out = []
    for old, new in swaps:
        for match in re.finditer(re.escape(old), line):
            before, after = line[match.start() - 1:match.start()], line[match.end():match.end() + 1]
            if old == "+" and (before in "+:'" or after in "+:"):
                continue
            out.append(line[:match.start()] + new + line[match.end():])
    return out


def op_change_width(line):
    out = []
    for match in re.finditer(r"\[(\d+):0\]", line):
        value = int(match.group(1))
        if value > 0:
            out.append(line[:match.start()] + f"[{value - 1}:0]" + line[match.end():])
    return out


def op_change_frequency(line):
    out = []
    for match in re.finditer(r"(?<![\w.])(\d+\.\d+|\d+)(?=\s*MHZ|\t|$)", line, re.IGNORECASE):
        value = float(match.group(1))
        if value <= 0:
            continue
        out.append(line[:match.start(1)] + f"{value * 0.9:.2f}" + line[match.end(1):])
    return out


def op_change_pin(line, context):
    match = re.search(r'SITE "([A-Z]+\d+)"', line)
    if not match:
        return []
    sites = sorted(set(re.findall(r'SITE "([A-Z]+\d+)"', context)) - {match.group(1)})
    return [line[:match.start(1)] + site + line[match.end(1):] for site in sites[:1]]


def op_change_io_type(line):
    swaps = {"LVDS": "LVCMOS25", "LVCMOS33": "LVCMOS25"}
    match = re.search(r"IO_TYPE=(\w+)", line)
    if not match or match.group(1) not in swaps:
        return []
    return [line[:match.start(1)] + swaps[match.group(1)] + line[match.end(1):]]


def op_drop_constraint(line):
    if re.match(r"\s*(LOCATE|IOBUF|FREQUENCY)\b", line):
        return [""]
    return []


RTL_OPERATORS = {"invert_condition": op_invert_condition, "off_by_one": op_off_by_one,
                 "swap_operands": op_swap_operands, "drop_term": op_drop_term,
                 "change_operator": op_change_operator, "change_width": op_change_width}
CONSTRAINT_OPERATORS = {"change_frequency": op_change_frequency, "change_pin": op_change_pin,
                        "change_io_type": op_change_io_type, "drop_constraint": op_drop_constraint,
                        "off_by_one": op_off_by_one}


def operators_for(path):
    return CONSTRAINT_OPERATORS if path.endswith(CONSTRAINT_SUFFIXES) else RTL_OPERATORS


def protected_spans(path, line):
    """Comments, and string literals of the RTL, where a change would be equivalent."""
    spans = []
    rtl = not path.endswith(CONSTRAINT_SUFFIXES)
    index, quoted = 0, None
    while index < len(line):
        char = line[index]
        if quoted is not None:
            if char == "\\":
                index += 1
            elif char == '"':
                spans.append((quoted, index + 1))
                quoted = None
        elif rtl and char == '"':
            quoted = index
        elif rtl and line.startswith("//", index):
            spans.append((index, len(line)))
            break
        elif not rtl and char == "#" and (index == 0 or line[index - 1].isspace()):
            spans.append((index, len(line)))
            break
        index += 1
    return spans


def first_difference(line, mutated):
    index = 0
    while index < min(len(line), len(mutated)) and line[index] == mutated[index]:
        index += 1
    return index


def mutations(path, operator, line, context):
    function = operators_for(path).get(operator)
    if function is None:
        raise FaultError(f"operator {operator} does not apply to {path}")
    if operator == "change_pin":
        options = function(line, context)
    else:
        options = function(line)
    spans = protected_spans(path, line)
    return [text for text in options
            if not any(start <= first_difference(line, text) < end for start, end in spans)]


def is_candidate(path, line):
    text = line.strip()
    if not text or text.startswith(("//", "#", "/*", "*")):
        return False
    return True


def anchor_of(line):
    names = [name for name in IDENTIFIER.findall(line) if name not in KEYWORDS]
    quoted = re.findall(r'"([^"]+)"', line)
    if quoted:
        return quoted[0]
    return max(names, key=len) if names else ""


# table

# fields escape backslash and tab, because flow tables are tab-separated

def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t")


def unescape(text):
    return re.sub(r"\\(.)", lambda match: "\t" if match.group(1) == "t" else match.group(1), text)


def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise FaultError(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != COLUMNS:
        raise FaultError(f"{path}: first line must be the header {' '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise FaultError(f"{path}:{number}: expected {len(COLUMNS)} fields, found {len(fields)}")
        row = dict(zip(COLUMNS, (unescape(field) for field in fields)))
        if row["status"] not in STATUSES:
            raise FaultError(f"{path}:{number}: status must be one of {', '.join(STATUSES)}")
        rows.append(row)
    return rows


def append_rows(path, rows):
    with open(path, "a") as handle:
        for row in rows:
            handle.write("\t".join(escape(row[column]) for column in COLUMNS) + "\n")


# locating a row in the current tree

# An anchor that begins with "^" is a line anchor: it names the one line whose
# text begins with the rest of the anchor. Any other anchor is a name that
# only breaks ties between lines.

def is_line_anchor(anchor):
    return anchor.startswith("^")


def closest_mutation(row, line, context):
    options = mutations(row["file"], row["operator"], line, context)
    if not options:
        raise FaultError(f"{row['id']}: {row['operator']} no longer applies to '{line}' in {row['file']}; "
                         "update its row by hand, or remove it if its logic was deleted")
    return max(options, key=lambda text: difflib.SequenceMatcher(None, text, row["mutated"]).ratio())


def locate_by_line_anchor(row, lines, context):
    prefix = row["anchor"][1:]
    named = [index for index, line in enumerate(lines)
             if is_candidate(row["file"], line) and line.strip().startswith(prefix)]
    if len(named) != 1:
        raise FaultError(f"{row['id']}: anchor '{row['anchor']}' names {len(named)} lines of {row['file']}, "
                         "it must name exactly one")
    index = named[0]
    if lines[index].strip() == row["original"]:
        return index, row["mutated"]
    return index, closest_mutation(row, lines[index].strip(), context)


def locate(root, row):
    """Return (index, mutated line) of the row's fault in the file as it is now."""
    path = os.path.join(root, row["file"])
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise FaultError(f"{row['id']}: cannot read {row['file']}: {error}")
    context = "\n".join(lines)
    if is_line_anchor(row["anchor"]):
        return locate_by_line_anchor(row, lines, context)

    # A line whose text also stands inside another line could not be told
    # from it once rewritten, so such a row needs a line anchor.
    inside = [index + 1 for index, line in enumerate(lines)
              if is_candidate(row["file"], line) and row["original"] in line and line.strip() != row["original"]]
    if inside:
        raise FaultError(f"{row['id']}: '{row['original']}' also stands inside line "
                         f"{', '.join(map(str, inside))} of {row['file']}; give the row a line anchor (^...)")
    exact = [index for index, line in enumerate(lines) if line.strip() == row["original"]]
    if len(exact) == 1:
        return exact[0], row["mutated"]
    if len(exact) > 1:
        anchored = [index for index in exact if row["anchor"] in lines[index]]
        if len(anchored) == 1:
            return anchored[0], row["mutated"]
        raise FaultError(f"{row['id']}: its line occurs {len(exact)} times in {row['file']}")

    # the line was moved or rewritten: take the most similar line that the operator still applies to
    scored = []
    for index, line in enumerate(lines):
        if not is_candidate(row["file"], line):
            continue
        ratio = difflib.SequenceMatcher(None, line.strip(), row["original"]).ratio()
        if row["anchor"] and row["anchor"] in line:
            ratio += 0.2
        if ratio >= SIMILARITY and mutations(row["file"], row["operator"], line.strip(), context):
            scored.append((ratio, index))
    scored.sort(reverse=True)
    if not scored:
        raise FaultError(f"{row['id']}: no line of {row['file']} matches '{row['original']}'; "
                         "update its row by hand, or remove it if its logic was deleted")
    if len(scored) > 1 and scored[0][0] - scored[1][0] < 0.05:
        raise FaultError(f"{row['id']}: two lines of {row['file']} match '{row['original']}' equally")
    index = scored[0][1]
    return index, closest_mutation(row, lines[index].strip(), context)


def apply(root, row):
    index, mutated = locate(root, row)
    path = os.path.join(root, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + mutated if mutated else ""
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return index + 1


# copies of the tree

def git_top(root):
    try:
        top = subprocess.run(["git", "rev-parse", "--show-toplevel"], cwd=root,
                             capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return None
    return top if top and os.path.samefile(top, root) else None


def tree_files(root):
    # Ask git only when the root is the top of its own work tree, because a tree
    # under the build folder of a checkout would list as ignored and copy empty.
    if git_top(root):
        listing = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=root,
                                 capture_output=True, text=True, check=True).stdout.splitlines()
    else:
        listing = []
        for folder, subfolders, files in os.walk(root):
            subfolders[:] = [name for name in subfolders if name not in (".git", "build")]
            listing.extend(os.path.relpath(os.path.join(folder, name), root) for name in files)
    return [name for name in listing if not name.startswith("build/") and name != "build"]


def copy_tree(root, destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    for name in tree_files(root):
        source = os.path.join(root, name)
        if not os.path.isfile(source) or os.path.islink(source):
            continue
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target)


def run_check(command, folder, log_path, timeout, fault_file=""):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, shell=True, cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=dict(os.environ, FAULT_FILE=fault_file))
            return result.returncode
        except subprocess.TimeoutExpired:
            log.write(f"\ncheck timed out after {timeout} s\n")
            return None


# commands

def command_draw(args):
    root = os.path.abspath(args.root)
    rows = read_table(args.table)
    taken = {(row["file"], row["original"]) for row in rows}
    numbers = [int(row["id"][1:]) for row in rows if row["id"][1:].isdigit()]
    next_number = max(numbers, default=0) + 1
    generator = random.Random(args.seed)

    candidates = []
    for name in args.files:
        with open(os.path.join(root, name)) as handle:
            text = handle.read()
        counts = {}
        code = [line.strip() for line in text.split("\n") if is_candidate(name, line)]
        for line in text.split("\n"):
            counts[line.strip()] = counts.get(line.strip(), 0) + 1
        for line in text.split("\n"):
            # a line that occurs twice, or inside another line, could not be found again
            if not is_candidate(name, line) or (name, line.strip()) in taken or counts[line.strip()] > 1:
                continue
            if any(line.strip() in other and other != line.strip() for other in code):
                continue
            options = [(operator, mutated) for operator in operators_for(name)
                       for mutated in mutations(name, operator, line.strip(), text)]
            if options:
                candidates.append((name, line.strip(), options))
    generator.shuffle(candidates)

    added = []
    for name, original, options in candidates:
        if len(added) == args.count:
            break
        operators = sorted({operator for operator, _ in options})
        operator = generator.choice(operators)
        mutated = generator.choice([text for op, text in options if op == operator])
        row = {"id": f"F{next_number:03d}", "file": name, "anchor": anchor_of(original),
               "operator": operator, "original": original, "mutated": mutated, "status": "live", "note": ""}
        if args.build:
            folder = os.path.join(os.path.abspath(args.work), row["id"])
            copy_tree(root, folder)
            apply(folder, row)
            code = run_check(args.build, folder, folder + ".build.log", args.timeout)
            if code != 0:
                print(f"draw: {name}: '{original}' by {operator} does not build, drawing another")
                continue
        added.append(row)
        next_number += 1
        print(f"draw: {row['id']} {name} {operator}: '{original}' -> '{mutated}'")
    if len(added) < args.count:
        raise FaultError(f"only {len(added)} of {args.count} faults could be drawn")
    append_rows(args.table, added)
    return 0


def command_run(args):
    root = os.path.abspath(args.root)
    rows = read_table(args.table)
    live = [row for row in rows if row["status"] == "live"]
    if len(live) < args.minimum:
        raise FaultError(f"{args.table} has {len(live)} live faults, at least {args.minimum} are needed")
    if not any(row["file"].endswith(CONSTRAINT_SUFFIXES) for row in live):
        raise FaultError(f"{args.table} has no live fault in constraints or flow settings")
    if args.no_baseline and not args.outcomes:
        raise FaultError("--no-baseline needs --outcomes, so that 'judge' can weigh the rows against a baseline")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    shown = re.compile(args.show) if args.show else None

    # every row must still find its line before any check is spent
    for row in live:
        locate(root, row)

    def job(row):
        started = time.monotonic()
        folder = os.path.join(work, row["id"])
        copy_tree(root, folder)
        if row["id"] != "baseline":
            line = apply(folder, row)
        else:
            line = 0
        code = run_check(args.check, folder, folder + ".log", args.timeout, row["file"])
        return row, line, code, round(time.monotonic() - started), last_match(folder + ".log", shown)

    baseline = {"id": "baseline", "file": "-", "operator": "-"}
    outcomes = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for outcome in pool.map(job, ([] if args.no_baseline else [baseline]) + live):
            outcomes.append(outcome)

    failed = 0
    table = []
    for row, line, code, seconds, text in outcomes:
        if row["id"] == "baseline":
            verdict = "passes" if code == 0 else "FAILS"
            print(f"baseline: checks on the unmodified tree {verdict} ({seconds} s)")
            if code != 0:
                failed += 1
            continue
        verdict = verdict_of(code)
        print(describe(row["id"], row["file"], line, row["operator"], verdict, seconds, text))
        table.append([row["id"], row["file"], str(line), row["operator"], verdict, str(seconds), text])
        if verdict != "caught":
            failed += 1
    for row in rows:
        if row["status"] == "equivalent":
            print(f"{row['id']} {row['file']} {row['operator']}: equivalent, not run ({row['note']})")
    if args.outcomes:
        with open(args.outcomes, "w") as handle:
            for fields in table:
                handle.write("\t".join(escape(field) for field in fields) + "\n")
    if args.no_baseline:
        print(f"faults: {len(live) - failed} of {len(live)} live rows caught, baseline left to 'judge'")
    else:
        print(f"faults: {len(live) + 1 - failed} of {len(live) + 1} runs as required")
    return 1 if failed else 0


def command_judge(args):
    """Weigh the rows of an earlier run against the results of the same checks on the unmodified tree."""
    rows = read_table(args.table)
    live = [row for row in rows if row["status"] == "live"]
    results = {}
    try:
        with open(args.results) as handle:
            for line in handle.read().splitlines():
                fields = line.split()
                if len(fields) != 2 or fields[0] not in ("PASS", "FAIL", "LISTED"):
                    raise FaultError(f"{args.results}: cannot read '{line}'")
                results[fields[1]] = fields[0]
    except OSError as error:
        raise FaultError(f"cannot read the baseline results: {error}")

    # The rows count only when the unmodified tree passed every step, and
    # passed cleanly every step that the fault check runs again.
    undecided = [f"{step} failed" for step, result in results.items() if result == "FAIL"]
    for step in args.baseline_steps.split():
        if step not in results:
            undecided.append(f"{step} has no result")
        elif results[step] == "LISTED":
            undecided.append(f"{step} has listed misses")

    outcomes = {}
    try:
        with open(args.outcomes) as handle:
            for line in handle.read().splitlines():
                fields = [unescape(field) for field in line.split("\t")]
                if len(fields) != 7:
                    raise FaultError(f"{args.outcomes}: cannot read '{line}'")
                outcomes[fields[0]] = fields
    except OSError as error:
        raise FaultError(f"cannot read the outcomes of the run: {error}")

    failed = 0
    for row in live:
        if row["id"] not in outcomes:
            print(f"{row['id']} {row['file']} {row['operator']}: NOT RUN")
            failed += 1
            continue
        number, path, line, operator, verdict, seconds, text = outcomes[row["id"]]
        print(describe(number, path, line, operator, verdict, seconds, text))
        if verdict != "caught":
            failed += 1
    for row in rows:
        if row["status"] == "equivalent":
            print(f"{row['id']} {row['file']} {row['operator']}: equivalent, not run ({row['note']})")
    steps = len(args.baseline_steps.split())
    if undecided:
        print(f"faults: undecided, the unmodified tree is no baseline: {', '.join(undecided)}")
        return 1
    print(f"baseline: the unmodified tree passed all {len(results)} steps, {steps} of them rerun on the faults")
    print(f"faults: {len(live) - failed} of {len(live)} live rows caught")
    return 1 if failed else 0


def verdict_of(code):
    if code is None:
        return "TIMED OUT"
    return "caught" if code != 0 else "NOT CAUGHT"


def describe(number, path, line, operator, verdict, seconds, text):
    detail = f"{seconds} s" + (f", {text}" if text else "")
    return f"{number} {path}:{line} {operator}: {verdict} ({detail})"


def last_match(path, pattern):
    if pattern is None:
        return ""
    found = ""
    try:
        with open(path, errors="replace") as handle:
            for line in handle:
                if pattern.search(line):
                    found = line.strip()
    except OSError:
        pass
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".", help="tree to copy")
    commands = parser.add_subparsers(dest="command", required=True)

    draw = commands.add_parser("draw", help="add faults to the table")
    draw.add_argument("--table", required=True)
    draw.add_argument("--files", nargs="+", required=True)
    draw.add_argument("--count", type=int, default=1)
    draw.add_argument("--seed", type=int, required=True)
    draw.add_argument("--build", help="command that must pass on the faulty copy for the fault to be kept")
    draw.add_argument("--work", default="build/faults-draw")
    draw.add_argument("--timeout", type=int, default=1800)

    run = commands.add_parser("run", help="apply every live fault and check that it is caught")
    run.add_argument("--table", required=True)
    run.add_argument("--check", required=True, help="command run in each copy, must fail on a fault")
    run.add_argument("--work", default="build/faults")
    run.add_argument("--jobs", type=int, default=1)
    run.add_argument("--minimum", type=int, default=3)
    run.add_argument("--timeout", type=int, default=1800)
    run.add_argument("--no-baseline", action="store_true",
                     help="skip the unmodified copy, whose checks another run has made")
    run.add_argument("--outcomes", help="write the verdict of every row here")
    run.add_argument("--show", help="pattern of the log line to print beside each verdict")

    judge = commands.add_parser("judge", help="weigh the outcomes of a run against the baseline results")
    judge.add_argument("--table", required=True)
    judge.add_argument("--outcomes", required=True)
    judge.add_argument("--results", required=True, help="lines of PASS, FAIL or LISTED and a step name")
    judge.add_argument("--baseline-steps", required=True, help="steps the fault check runs again")

    args = parser.parse_args()
    commands_by_name = {"draw": command_draw, "run": command_run, "judge": command_judge}
    try:
        return commands_by_name[args.command](args)
    except FaultError as error:
        print(f"faults: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
