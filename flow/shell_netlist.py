#!/usr/bin/env python3
"""The shell alone: a variant's netlist with every core cell of the top removed, for the reference run."""

import argparse
import json
import sys

from shell_check import SHELL_MODULES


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
    removed = len(top["cells"]) - len(shell)
    top["cells"] = shell
    top.setdefault("attributes", {})["shell_only"] = "00000000000000000000000000000001"

    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print(f"shell_netlist: {len(shell)} shell instances kept, {removed} core cells removed")


if __name__ == "__main__":
    main()
