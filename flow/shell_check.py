#!/usr/bin/env python3
"""Shell identity across the variants: netlists, placement export and placement comparison."""

import argparse
import collections
import functools
import gzip
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
REGIONS = os.path.join(HERE, "regions.tsv")
SHELL_MODULES = ("clocks", "host_port", "link", "obs_unit", "dac_formatter")

# the pins, their IOLOGIC, the global clock buffers and the edge clock buffers belong to the shell as well
SHELL_NAMES = re.compile(r"\$tr_io(\$IOL)?$|^\$gbuf\$|\$eclk\d+_\d+\$buffer$")

# the core has no pin, I/O register or clock primitive, so every cell of these kinds is a shell cell
SHELL_KINDS = frozenset({"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCCA",
                         "DCSC", "TRELLIS_ECLKBUF", "ECLKBRIDGECS", "DLLDELD", "DDRDLL", "DQSBUFM"})
FABRIC_KINDS = frozenset({"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"})
EXPORT_KINDS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_IO", "IOLOGIC", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCCA",
                "TRELLIS_ECLKBUF")
BEL_TILE = re.compile(r"^X(\d+)/Y(\d+)/")


@functools.lru_cache(maxsize=None)
def read_regions(path=REGIONS):
    """Rows of a region table as (name, kind, x0, y0, x1, y1, prefixes)."""
    regions = []
    with open(path) as handle:
        for number, row in enumerate(handle, 1):
            if row.startswith("#") or not row.strip():
                continue
            fields = row.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise ValueError(f"{path}:{number}: expected 7 fields")
            try:
                corners = tuple(int(value) for value in fields[2:6])
            except ValueError:
                raise ValueError(f"{path}:{number}: cannot parse the corners '{row.strip()}'") from None
            regions.append((fields[0], fields[1], *corners, tuple(fields[6].split())))
    return tuple(regions)


@functools.lru_cache(maxsize=None)
def shell_prefixes(path=REGIONS):
    prefixes = tuple(prefix for region in read_regions(path) if region[1] == "shell" for prefix in region[6])
    if not prefixes:
        raise ValueError(f"{path}: no shell region")
    return prefixes


def is_shell(name, prefixes, kind=None):
    return name.startswith(prefixes) or SHELL_NAMES.search(name) is not None or kind in SHELL_KINDS


def region_of(name, regions):
    """Region row whose longest prefix starts the name, or None."""
    best, length = None, 0
    for region in regions:
        for prefix in region[6]:
            if name.startswith(prefix) and len(prefix) > length:
                best, length = region, len(prefix)
    return best


def bel_tile(bel):
    match = BEL_TILE.match(bel)
    return (int(match.group(1)), int(match.group(2))) if match else None


def read_placement(path, need_routed):
    """Cell to (type, BEL) of a placement list written by flow/write_placement.py."""
    cells = {}
    with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
        header = handle.readline()
        if not header.startswith("# "):
            raise ValueError(f"{path}: no stage line")
        if need_routed and not header.startswith("# routed"):
            raise ValueError(f"{path}: the run was not routed ({header[2:].strip()})")
        for number, row in enumerate(handle, 2):
            if row.startswith("#"):
                continue
            fields = row.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: cannot parse '{row.strip()}'")
            name, kind, bel = fields
            if name in cells:
                raise ValueError(f"{path}:{number}: {name} listed twice")
            cells[name] = (kind, bel)
    return cells


def read_aliases(path):
    """nextpnr's name to the placement list's name, for the cells that flow/placement_names.py renames."""
    aliases = {}
    with open(path) as handle:
        for row in handle:
            if row.startswith("# alias\t"):
                _, name, canonical = row.rstrip("\n").split("\t")
                aliases[name] = canonical
    return aliases


def compare_netlists(args):
    designs = []
    for path in (args.a, args.b):
        with open(path) as handle:
            designs.append(json.load(handle)["modules"])
    failures = []

    # shell modules, stitched in from the shared shell netlist
    for module in SHELL_MODULES:
        present = [module in modules for modules in designs]
        if not all(present):
            failures.append(f"module {module} missing from {'A' if not present[0] else 'B'}")
            continue
        first, second = (json.dumps(modules[module], sort_keys=True) for modules in designs)
        if first != second:
            failures.append(f"module {module} differs between the variants")
        else:
            print(f"module {module}: {len(designs[0][module].get('cells', {}))} cells, identical")

    # shell instances and any shell cell flattened into the top
    prefixes = shell_prefixes(args.regions)
    shells = []
    for modules in designs:
        cells = modules["seginus_top"]["cells"]
        shells.append({name: cell["type"] for name, cell in cells.items()
                       if cell["type"] in SHELL_MODULES or is_shell(name, prefixes, cell["type"])})
    only_a = sorted(set(shells[0]) - set(shells[1]))
    only_b = sorted(set(shells[1]) - set(shells[0]))
    retyped = sorted(name for name in set(shells[0]) & set(shells[1]) if shells[0][name] != shells[1][name])
    flattened = sum(1 for kind in shells[0].values() if kind not in SHELL_MODULES)
    for label, names in (("only in A", only_a), ("only in B", only_b), ("of another type", retyped)):
        if names:
            failures.append(f"{len(names)} shell cells {label}, first {names[:3]}")
    if flattened:
        failures.append(f"{flattened} shell cells are flattened into the top, so the core can change them")
    print(f"shell cells in the top: {len(shells[0])} in A, {len(shells[1])} in B")
    return failures


def export(args):
    cells = read_placement(args.placement, need_routed=False)
    prefixes = shell_prefixes(args.regions)
    shell = {name: value for name, value in cells.items() if is_shell(name, prefixes, value[0])}
    if not shell:
        return [f"{args.placement}: no shell cell"]
    failures = []
    unplaced = sorted(name for name, (_, bel) in shell.items() if bel in ("", "None"))
    if unplaced:
        failures.append(f"{len(unplaced)} shell cells have no BEL, first {unplaced[:3]}")

    # every kind the shell must fix, each named in the export
    kinds = collections.Counter(kind for kind, _ in shell.values())
    print(f"{'kind':16} {'cells':>7}")
    for kind, count in sorted(kinds.items()):
        print(f"{kind:16} {count:7d}")
    absent = [kind for kind in args.kinds.split() if kinds[kind] == 0]
    if absent:
        failures.append(f"no shell cell of kind {', '.join(absent)} in the export")
    if failures:
        return failures

    with open(args.output, "w") as handle:
        how = ("with the cells of the previous shell placement that kept their names held on their BELs "
               "(make shell-eco)" if args.eco else "with the shell placed freely (make shell-reference)")
        handle.write(f"# generated by flow/shell_check.py export from the start placement of variant "
                     f"{args.variant.upper()}, seed {args.seed}, {how}\n")
        handle.write("# cell\ttype\tBEL\n")
        handle.writelines(f"{name}\t{kind}\t{bel}\n" for name, (kind, bel) in sorted(shell.items()))
    print(f"{len(shell)} shell cells written to {args.output}")
    return []


def keep_start(args):
    """Copy of the reference run's start placement, for the run that keeps it whole."""
    read_placement(args.placement, need_routed=False)
    with open(args.placement) as source, gzip.GzipFile(args.output, "wb", mtime=0) as raw:
        header = source.readline()
        raw.write(header.encode())
        raw.write(f"# generated by flow/shell_check.py start from the start placement of variant "
                  f"{args.variant.upper()}, seed {args.seed} (make shell-reference)\n".encode())
        for row in source:
            raw.write(row.encode())
    return []


def shell_differences(reference, cells, label, regions=REGIONS):
    """Every way in which the shell cells of one run differ from the reference."""
    prefixes = shell_prefixes(regions)
    shell = {name: value for name, value in cells.items() if is_shell(name, prefixes, value[0])}
    missing = sorted(set(reference) - set(shell))
    extra = sorted(set(shell) - set(reference))
    moved = sorted(name for name in set(reference) & set(shell) if shell[name] != reference[name])
    failures = []
    for what, names in (("missing", missing), ("not in the reference", extra), ("placed elsewhere", moved)):
        if names:
            failures.append(f"{label}: {len(names)} shell cells {what}, first {names[:3]}")
    summary = (f"{label}: {len(shell)} shell cells, {len(moved)} placed elsewhere, "
               f"{len(missing)} missing, {len(extra)} not in the reference")
    return failures, summary


def compare_placements(args):
    reference = read_placement(args.reference, need_routed=False)
    failures = []
    runs = [read_placement(path, need_routed=True) for path in (args.a, args.b)]
    for label, cells in zip(("variant A", "variant B"), runs):
        found, summary = shell_differences(reference, cells, label, args.regions)
        failures.extend(found)
        print(summary)
    prefixes = shell_prefixes(args.regions)
    for name in sorted(set(runs[0]) | set(runs[1])):
        kind = (runs[0].get(name) or runs[1].get(name))[0]
        if is_shell(name, prefixes, kind) and runs[0].get(name) != runs[1].get(name):
            failures.append(f"{name}: {runs[0].get(name)} in A, {runs[1].get(name)} in B")
            break
    same = sum(1 for name in reference if runs[0].get(name) == runs[1].get(name) == reference[name])
    print(f"{same} of {len(reference)} reference shell cells on the same BEL in both variants")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    netlist = commands.add_parser("netlist", help="compare the shell of two synthesized netlists")
    netlist.add_argument("a")
    netlist.add_argument("b")
    out = commands.add_parser("export", help="write the shell placement of a start placement")
    out.add_argument("placement")
    out.add_argument("--output", required=True)
    out.add_argument("--variant", required=True)
    out.add_argument("--seed", default="1")
    out.add_argument("--kinds", default=" ".join(EXPORT_KINDS), help="cell kinds the export must contain")
    out.add_argument("--eco", action="store_true", help="the start held the cells of the previous shell placement")
    start = commands.add_parser("start", help="keep the whole start placement of the reference run")
    start.add_argument("placement")
    start.add_argument("--output", required=True)
    start.add_argument("--variant", required=True)
    start.add_argument("--seed", default="1")
    placement = commands.add_parser("placement", help="compare the shell placement of both variants")
    placement.add_argument("--reference", required=True)
    placement.add_argument("a")
    placement.add_argument("b")
    for command in (netlist, out, start, placement):
        command.add_argument("--regions", default=REGIONS, help="region table naming the shell prefixes")
    args = parser.parse_args()

    action = {"netlist": compare_netlists, "export": export, "start": keep_start,
              "placement": compare_placements}[args.command]
    try:
        failures = action(args)
    except (OSError, ValueError, KeyError) as error:
        failures = [f"{type(error).__name__}: {error}"]
    for failure in failures:
        print(f"FAIL {failure}")
    print("FAILED" if failures else "PASSED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
