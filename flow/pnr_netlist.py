#!/usr/bin/env python3
"""Netlist for nextpnr: the synthesized netlist with constant flip-flop data moved from DI to M."""

import argparse
import json

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.netlist) as handle:
    design = json.load(handle)

# nextpnr's packer pairs the first flip-flop with constant DI in its own cell
# order with the constant LUT, in one slice, and feeds every other one through
# M. Which flip-flop comes first depends on the whole netlist, so a shell
# flip-flop was paired in one variant and not in the other, and the pair did
# not fit the shell placement of the other variant. Every flip-flop whose DI
# is a literal constant in its module now takes it through M. A constant that
# reaches DI through a module port is seen only after flattening, and those
# flip-flops (core ones only, in the observation's configuration pipe) are
# still left to the packer.
moved = 0
for module in design["modules"].values():
    for cell in module["cells"].values():
        if cell["type"] != "TRELLIS_FF" or cell["connections"].get("DI", [None])[0] not in ("0", "1"):
            continue
        cell["connections"]["M"] = cell["connections"].pop("DI")
        cell["port_directions"]["M"] = "input"
        cell["port_directions"].pop("DI", None)
        moved += 1

with open(args.output, "w") as handle:
    json.dump(design, handle)
print(f"{moved} flip-flops take their constant through M")
