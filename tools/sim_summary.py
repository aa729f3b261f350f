#!/usr/bin/env python3
"""Summarize top-level testbench runs, tolerating only listed misses."""
import argparse
import re
import sys


def read_known(path):
    known = {}
    if not path:
        return known
    try:
        rows = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"cannot read {path}: {error}")
    for number, row in enumerate(rows, 1):
        if not row.strip() or row.startswith("#"):
            continue
        fields = row.split("\t")
        if len(fields) != 3 or fields[0] not in ("a", "b") or not fields[2].strip():
            sys.exit(f"{path}:{number}: expected variant, case and reason separated by tabs")
        known[(fields[0], fields[1])] = fields[2]
    return known


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="simulation build folder")
    parser.add_argument("--variants", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--known-misses", help="tolerate the runs listed here")
    args = parser.parse_args()

    known = read_known(args.known_misses)
    passed = failed = listed = checks = 0
    for variant in args.variants.split():
        for case in args.cases.split():
            log_path = f"{args.build}/{variant}/run/{case}.log"
            try:
                text = open(log_path, errors="replace").read()
            except OSError:
                text = ""
            match = re.search(rf"^seginus_tb {re.escape(case)} variant [AB]: (\d+) passed, (\d+) failed$",
                              text, re.MULTILINE)
            clean = match is not None and match.group(2) == "0" and re.search(r"^exit status 0$", text,
                                                                              re.MULTILINE)
            reason = known.get((variant, case))
            if clean:
                passed += 1
                checks += int(match.group(1))
                print(match.group(0))
                if reason:
                    print(f"LISTED MISS NOW PASSES {variant} {case}: remove it from the known misses")
                continue
            for line in text.splitlines():
                if re.match(r"^(FAIL|ERROR)|.*(Fatal|%Error)", line):
                    print("  " + line)
                    break
            if reason:
                listed += 1
                print(f"LISTED MISS {variant} {case}: {reason} (see {log_path})")
            else:
                failed += 1
                print(f"FAIL {variant} {case}: no clean result, see {log_path}")
    print(f"{args.name}: {passed} runs passed, {failed} failed, {listed} listed misses, {checks} checks passed")
    return 1 if failed or passed + listed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
