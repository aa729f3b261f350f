#!/usr/bin/env python3
"""Check the utilisation that nextpnr-ecp5 reports after packing a netlist for the device."""

import argparse
import re
import sys

USAGE_LINE = re.compile(r"^Info:\s+(?P<name>\w[\w ]*?):\s+(?P<used>\d+)/\s*(?P<available>\d+)\s+(?P<percent>\d+)%$")
SECTION = "Info: Device utilisation:"
FINISHED = "Info: Program finished normally."
REQUIRED = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_IO", "DP16KD", "MULT18X18D")


def device_sections(lines, failures):
    """Each device utilisation section of the log, as name -> (used, available, percent)."""
    sections = []
    for start in [index for index, line in enumerate(lines) if line == SECTION]:
        usage = {}
        for line in lines[start + 1:]:
            if line.strip() in ("", "Info:"):
                break
            match = USAGE_LINE.match(line)
            if not match:
                failures.append(f"unparsed line in the utilisation section: {line.strip()}")
                break
            usage[match["name"]] = (int(match["used"]), int(match["available"]), int(match["percent"]))
        sections.append(usage)
    if not sections:
        failures.append(f"the log has no '{SECTION}' section")
    for usage in sections:
        for name in REQUIRED:
            if name not in usage:
                failures.append(f"the utilisation section has no {name} line")
    return sections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="nextpnr log of a --pack-only run")
    parser.add_argument("--status", required=True, type=int, help="exit status of that run")
    args = parser.parse_args()

    failures = []
    if args.status != 0:
        failures.append(f"nextpnr exit {args.status}")
    try:
        with open(args.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        lines = []
        failures.append(f"cannot read {args.log}: {error}")
    if lines and lines[-1] != FINISHED:
        failures.append(f"the log does not end with '{FINISHED}'")
    failures.extend(f"log: {line}" for line in lines if line.startswith("ERROR:"))

    sections = device_sections(lines, failures) if lines else []

    # the logic counts before packing use the same line format
    counts = {}
    for line in lines:
        match = USAGE_LINE.match(line)
        if match:
            counts[match["name"].strip()] = (int(match["used"]), int(match["available"]), int(match["percent"]))
    for usage in sections:
        counts.update(usage)
    for name, (used, available, percent) in sorted(counts.items()):
        if used > available or percent > 100:
            failures.append(f"{name}: {used} of {available} ({percent} %), over 100 %")
        elif used:
            print(f"{name}: {used} of {available} ({percent} %)")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"pack check: {len(counts)} resources read, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
