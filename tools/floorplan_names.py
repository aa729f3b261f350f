#!/usr/bin/env python3
"""Every prefix of the region, DSP row and EBR row tables names cells of a synthesized netlist.

The pre-place script stops a run on a beside row that names no flip-flop, but
only once nextpnr has packed the design, and a region or DSP row whose prefix
matches nothing is silently empty. This check reads the yosys netlist instead,
with the hierarchy joined by dots as nextpnr joins it."""

import argparse
import json
import sys


def leaf_cells(modules, name, path, cells):
    for cell_name, cell in modules[name].get("cells", {}).items():
        child = modules.get(cell["type"])
        if child is not None and child.get("cells") and not child.get("attributes", {}).get("blackbox"):
            leaf_cells(modules, cell["type"], path + cell_name + ".", cells)
        else:
            cells.append((path + cell_name, cell["type"]))


def read_cells(path):
    with open(path) as handle:
        modules = json.load(handle).get("modules", {})
    tops = [name for name, module in modules.items() if str(module.get("attributes", {}).get("top", "0")).strip("0")]
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top modules")
    cells = []
    leaf_cells(modules, tops[0], "", cells)
    return cells


def read_rows(regions, dsp_rows, ebr_rows):
    rows = []
    with open(regions) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise ValueError(f"{regions}:{number}: expected 7 fields")
            kind = fields[1]
            wanted = "TRELLIS_FF" if kind == "beside" else None
            rows.append((f"{kind} row {fields[0]}", fields[6].split(), wanted))
    with open(dsp_rows) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{dsp_rows}:{number}: expected 4 fields")
            rows.append((f"DSP row {fields[1]} {fields[2]}", [fields[0]], "MULT18X18D"))
    with open(ebr_rows) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise ValueError(f"{ebr_rows}:{number}: expected 2 fields")
            rows.append((f"EBR row {fields[1]}", [fields[0]], "DP16KD"))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist of one variant")
    parser.add_argument("--regions", default="flow/regions.tsv")
    parser.add_argument("--dsp-rows", default="flow/dsp_rows.tsv")
    parser.add_argument("--ebr-rows", default="flow/ebr_rows.tsv")
    args = parser.parse_args()
    try:
        cells = read_cells(args.netlist)
        rows = read_rows(args.regions, args.dsp_rows, args.ebr_rows)
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"floorplan names: {error}")
        return 1
    if not rows:
        print(f"floorplan names: no rows in {args.regions}, {args.dsp_rows} and {args.ebr_rows}")
        return 1

    failures = 0
    for label, prefixes, wanted in rows:
        for prefix in prefixes:
            count = sum(1 for name, kind in cells if name.startswith(prefix) and (wanted is None or kind == wanted))
            what = "cells" if wanted is None else f"{wanted} cells"
            if count == 0:
                failures += 1
                print(f"FAIL {label}: {prefix} names no {what}")
            else:
                print(f"ok   {label}: {prefix} names {count} {what}")
    print(f"floorplan names: {failures} failures in {args.netlist}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
