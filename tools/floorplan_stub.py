#!/usr/bin/env python3
"""Run flow/floorplan.py on a stub of nextpnr's context: the DSP and EBR rows of the LFE5U-85F, multipliers and RAMs."""

import argparse
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

# MULT18X18D sites of the LFE5U-85F as nextpnr-ecp5 lists them: a DSP block
# starts at each column below and holds multipliers at z 0, 1, 4 and 5
DSP_ROWS = (10, 34, 58)
BLOCK_STARTS = (4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105, 114)
MULTIPLIER_Z = (0, 1, 4, 5)

# DP16KD sites as nextpnr-ecp5 lists them: EBR k of a block at column start + 2k, z k
EBR_ROWS = (22, 46, 70, 82)


class Location:
    def __init__(self, x, y, z):
        self.x, self.y, self.z = x, y, z


class Bel:
    def __init__(self, kind, x, y, z):
        self.kind = kind
        self.location = Location(x, y, z)

    def __str__(self):
        site = "MULT18_" if self.kind == "MULT18X18D" else "EBR"
        return f"X{self.location.x}/Y{self.location.y}/{site}{self.location.z}"


class Net:
    def __init__(self, name):
        self.name = name


class Port:
    def __init__(self, net):
        self.net = net


class Cell:
    def __init__(self, name, clock, kind="MULT18X18D"):
        self.name = name
        self.type = kind
        self.bel = None
        self.attrs = {}
        self.region = None
        self.params, self.ports = {}, {}
        if kind == "MULT18X18D":
            self.params = {"REG_INPUTA_CLK": "CLK0", "REG_OUTPUT_CLK": "CLK0"}
            self.ports = {"CLK0": Port(Net(clock) if clock else None), "CE0": Port(Net("$PACKER_VCC_NET"))}

    def setAttr(self, name, value):
        self.attrs[name] = value


class Pair:
    def __init__(self, first, second):
        self.first, self.second = first, second


class CellMap(dict):
    def __iter__(self):
        return iter([Pair(name, cell) for name, cell in self.items()])


class Context:
    def __init__(self, cells, ebr_rows=EBR_ROWS):
        self.cells = CellMap((cell.name, cell) for cell in cells)
        self.bels = [Bel("MULT18X18D", start + z, row, z)
                     for row in DSP_ROWS for start in BLOCK_STARTS for z in MULTIPLIER_Z]
        self.bels += [Bel("DP16KD", start + 2 * k, row, k)
                      for row in ebr_rows for start in BLOCK_STARTS for k in range(4)]
        self.regions = {}

    def getBels(self):
        return self.bels

    def getBelType(self, bel):
        return bel.kind

    def getBelLocation(self, bel):
        return bel.location

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        if name in self.regions:
            raise ValueError(f"region {name} created twice")
        self.regions[name] = (x0, y0, x1, y1)

    def constrainCellToRegion(self, cell, region):
        self.cells[cell].region = region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="JSON: units (prefix, clock, count) of multipliers, optional rams (prefix, "
                                      "count), fixed BELs (name to BEL), ebr_rows (rows that have DP16KD sites) "
                                      "and shell_only (true for the shell-only run)")
    parser.add_argument("--work", required=True, help="folder for the shell placement of the case")
    args = parser.parse_args()
    with open(args.case) as handle:
        case = json.load(handle)

    cells = [Cell(f"{prefix}multiplier_{index}", clock)
             for prefix, clock, count in case["units"] for index in range(count)]
    rams = [Cell(f"{prefix}ram_{index}", None, "DP16KD")
            for prefix, count in case.get("rams", []) for index in range(count)]
    context = Context(cells + rams, case.get("ebr_rows", EBR_ROWS))

    shell_placement = ""
    if "fixed" in case:
        os.makedirs(args.work, exist_ok=True)
        shell_placement = os.path.abspath(os.path.join(args.work, "shell_placement.tsv"))
        with open(shell_placement, "w") as handle:
            handle.write("# stub shell placement\n")
            handle.writelines(f"{name}\t{'DP16KD' if '/EBR' in bel else 'MULT18X18D'}\t{bel}\n"
                              for name, bel in sorted(case["fixed"].items()))

    os.environ["FLOORPLAN_REGIONS"] = ""
    os.environ["SHELL_PLACEMENT"] = shell_placement
    os.environ["SHELL_ONLY"] = "yes" if case.get("shell_only") else ""
    os.chdir(ROOT)
    with open(os.path.join("flow", "floorplan.py")) as handle:
        script = handle.read()
    try:
        exec(compile(script, "flow/floorplan.py", "exec"), {"ctx": context, "STRENGTH_USER": 0,
                                                            "__name__": "floorplan"})
    except SystemExit as stop:
        print(stop)
        return 1
    multipliers = [cell for cell in context.cells.values() if cell.type == "MULT18X18D"]
    held = sum(cell.region is not None for cell in multipliers)
    fixed = sum("BEL" in cell.attrs for cell in multipliers)
    print(f"stub: {held} multipliers held to a range, {fixed} fixed, {len(context.regions)} ranges")
    if rams:
        print(f"stub: {sum('BEL' in cell.attrs for cell in rams)} of {len(rams)} RAMs fixed")
    for cell in sorted(context.cells.values(), key=lambda cell: cell.name):
        if "BEL" in cell.attrs:
            print(f"stub: {cell.name} on {cell.attrs['BEL']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
