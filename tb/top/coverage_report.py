#!/usr/bin/env python3
"""Line coverage of the design files from a verilator_coverage info file."""

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("info", help="lcov info file written by verilator_coverage --write-info")
    parser.add_argument("--files", required=True, help="file list of the design")
    parser.add_argument("--target", type=float, required=True, help="required line coverage in percent")
    args = parser.parse_args()

    with open(args.files) as handle:
        design = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    wanted = {os.path.normpath(path): path for path in design}

    lines = {}
    current = None
    with open(args.info) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("SF:"):
                path = os.path.normpath(os.path.relpath(line[3:]))
                current = path if path in wanted else None
            elif line.startswith("DA:") and current:
                fields = line[3:].split(",")
                if len(fields) < 2:
                    sys.exit(f"{args.info}:{number}: cannot read '{line}'")
                key = (current, int(fields[0]))
                lines[key] = max(lines.get(key, 0), int(fields[1]))
            elif line == "end_of_record":
                current = None

    missing = [path for path in wanted if not any(key[0] == path for key in lines)]
    total = len(lines)
    if total == 0:
        sys.exit("no design lines in the coverage data")
    hit = sum(1 for count in lines.values() if count > 0)

    print(f"{'file':48} {'lines':>6} {'hit':>6} {'cover':>7}")
    for path in sorted(wanted):
        file_lines = [count for key, count in lines.items() if key[0] == path]
        if file_lines:
            covered = sum(1 for count in file_lines if count > 0)
            print(f"{path:48} {len(file_lines):6} {covered:6} {100.0 * covered / len(file_lines):6.1f}%")
    # packages and purely structural files have no counted lines
    for path in missing:
        print(f"{path:48} no counted lines")
    percent = 100.0 * hit / total
    print(f"design line coverage {percent:.1f}% ({hit} of {total} lines), target {args.target:.0f}%")
    if percent < args.target:
        sys.exit(1)


if __name__ == "__main__":
    main()
