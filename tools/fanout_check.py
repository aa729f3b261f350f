#!/usr/bin/env python3
"""No logic net of a synthesized netlist drives more than a limit of sink pins.

The design is flattened from its top module and every input pin of a cell
counts as one sink of the net it is on. The nets that nextpnr promotes to the
global network (every net that reaches a clock pin, and the domain resets
named *_rst) are left out and only listed by their pins off the clock and
reset inputs, as are the constants and the nets whose reported name matches a pattern of the exceptions file. A net is
reported by its public name nearest the top, so a net that enters a shell
module from the core keeps its core name and cannot be excepted as the
shell's."""

import argparse
import collections
import fnmatch
import json
import re
import sys

CLOCK_PINS = re.compile(r"^(CLK|WCK|CLK[AB]|CLK[0-3]|CLKI|ECLKI|SCLK|ECLK)$")
RESET_PINS = re.compile(r"^(LSR|RST|RST[AB]|RST[0-3])$")


class Netlist:
    def __init__(self, data):
        self.modules = data.get("modules", {})
        tops = [name for name, module in self.modules.items()
                if str(module.get("attributes", {}).get("top", "0")).strip("0")]
        if len(tops) != 1:
            raise ValueError(f"{len(tops)} top modules")
        self.next_net = 0
        self.names = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)
        top = self.modules[tops[0]]
        nets = {}
        for port in top.get("ports", {}).values():
            for bit in port["bits"]:
                if isinstance(bit, int) and bit not in nets:
                    nets[bit] = self.fresh()
        self.walk(tops[0], nets, "")

    def fresh(self):
        self.next_net += 1
        return self.next_net

    def walk(self, name, nets, path):
        module = self.modules[name]

        def net_of(bit):
            if bit not in nets:
                nets[bit] = self.fresh()
            return nets[bit]

        for net_name, item in module.get("netnames", {}).items():
            bits = item["bits"]
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    label = path + net_name + (f"[{index}]" if len(bits) > 1 else "")
                    self.names[net_of(bit)].append((item.get("hide_name", 0), label))

        for cell_name, cell in module.get("cells", {}).items():
            child = self.modules.get(cell["type"])
            if child is not None and child.get("cells") and not child.get("attributes", {}).get("blackbox"):
                inner = {}
                for pin, bits in cell["connections"].items():
                    for bit, inner_bit in zip(bits, child["ports"][pin]["bits"]):
                        if isinstance(bit, int) and isinstance(inner_bit, int):
                            inner[inner_bit] = net_of(bit)
                self.walk(cell["type"], inner, path + cell_name + ".")
                continue
            directions = dict(cell.get("port_directions", {}))
            if child is not None:
                for pin, port in child.get("ports", {}).items():
                    directions.setdefault(pin, port["direction"])
            for pin, bits in cell["connections"].items():
                if directions.get(pin, "input") == "output":
                    continue
                for bit in bits:
                    if isinstance(bit, int):
                        self.sinks[net_of(bit)].append(pin)

    def name(self, net):
        labels = sorted(self.names.get(net, []), key=lambda item: (item[0], item[1].count("."), item[1]))
        return labels[0][1] if labels else f"net {net}"

    def is_global(self, net):
        if any(CLOCK_PINS.match(pin) for pin in self.sinks[net]):
            return True
        return any(label.rsplit(".", 1)[-1].split("[")[0].endswith("_rst") for _, label in self.names.get(net, []))


def read_exceptions(path):
    patterns = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[1].strip():
                raise ValueError(f"{path}:{number}: expected a pattern and a reason")
            patterns.append(fields[0])
    return patterns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist of one variant")
    parser.add_argument("--limit", type=int, default=300, help="most sink pins allowed on a net")
    parser.add_argument("--exceptions", default="flow/fanout_exceptions.tsv")
    parser.add_argument("--show", type=int, default=10, help="largest passing nets to list")
    args = parser.parse_args()
    try:
        with open(args.netlist) as handle:
            netlist = Netlist(json.load(handle))
        patterns = read_exceptions(args.exceptions)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"fanout check: {error}")
        return 1

    # a global net is listed by its pins outside the clock and reset inputs
    counts = []
    for net, pins in netlist.sinks.items():
        on_global = netlist.is_global(net)
        if on_global:
            pins = [pin for pin in pins if not CLOCK_PINS.match(pin) and not RESET_PINS.match(pin)]
        counts.append((len(pins), netlist.name(net), on_global))
    counts.sort(key=lambda item: (-item[0], item[1]))

    failures = 0
    shown = 0
    for count, name, on_global in counts:
        excepted = any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)
        if count > args.limit and on_global:
            print(f"global {count} {name}")
        elif count > args.limit and excepted:
            print(f"excepted {count} {name}")
        elif count > args.limit:
            failures += 1
            print(f"FAIL {count} {name}")
        elif shown < args.show:
            shown += 1
            print(f"ok   {count} {name}")
    print(f"fanout check: {failures} failures above {args.limit} sink pins in {args.netlist}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
