#!/usr/bin/env python3
"""The shell alone for the reference run: a variant's netlist with the core cells of the top removed, except
the flip-flops that shell logic feeds through DI."""

import argparse
import json
import sys

from shell_check import SHELL_MODULES

LOGIC_OUTPUTS = {"LUT4": ("Z",), "CCU2C": ("S0", "S1"), "PFUMX": ("Z",), "L6MUX21": ("Z",),
                 "TRELLIS_DPR16X4": ("DO0", "DO1", "DO2", "DO3")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist of a variant")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    with open(args.netlist) as handle:
        design = json.load(handle)

    tops = [name for name, module in design["modules"].items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"shell_netlist: {args.netlist} has {len(tops)} top modules")
    top = design["modules"][tops[0]]

    # the shell modules are instances of the top, and every other cell of the
    # top belongs to the core; the nets they drove into the shell are left
    # undriven
    shell = {name: cell for name, cell in top["cells"].items() if cell["type"] in SHELL_MODULES}
    missing = sorted(set(SHELL_MODULES) - {cell["type"] for cell in shell.values()})
    if missing:
        sys.exit(f"shell_netlist: no instance of {', '.join(missing)} in {args.netlist}")

    # A core flip-flop fed by a shell LUT shares that LUT's slice, so the
    # variants fix it beside the LUT. It stays in the shell-only run to hold
    # its site, which the reference would otherwise give to a shell cell.
    logic_outputs = set()
    for name, cell in shell.items():
        module = design["modules"].get(cell["type"])
        if module is None:
            sys.exit(f"shell_netlist: {args.netlist} has no module {cell['type']} for {name}")
        driven = set()
        for inner in module.get("cells", {}).values():
            for port in LOGIC_OUTPUTS.get(inner["type"], ()):
                driven.update(bit for bit in inner["connections"].get(port, []) if isinstance(bit, int))
        for port, item in module.get("ports", {}).items():
            if item["direction"] != "output":
                continue
            for position, bit in enumerate(item["bits"]):
                outer = cell["connections"].get(port, [])
                if bit in driven and position < len(outer) and isinstance(outer[position], int):
                    logic_outputs.add(outer[position])
    partners = {name: cell for name, cell in top["cells"].items()
                if cell["type"] == "TRELLIS_FF" and any(bit in logic_outputs for bit in cell["connections"].get("DI", []))}

    removed = len(top["cells"]) - len(shell) - len(partners)
    top["cells"] = dict(shell, **partners)
    top.setdefault("attributes", {})["shell_only"] = "00000000000000000000000000000001"

    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print(f"shell_netlist: {len(shell)} shell instances kept, {len(partners)} core flip-flops fed by shell logic "
          f"kept beside them, {removed} core cells removed")


if __name__ == "__main__":
    main()
