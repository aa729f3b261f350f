#!/usr/bin/env python3
"""Pin and bank plan for seginus_top on the LFE5U-85F in CABGA756."""

import argparse
import collections
import json
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"
LEFT_COLUMN = 0
RIGHT_COLUMN = 126

# port, bank, PIC row, PIO, standard, required pin function
# LVDS ports name the true (A) pin of an A/B pair, so the complement is B.
PLAN = []


def lvds(port, bank, rows, function=None):
    for index, row in enumerate(rows):
        name = port if len(rows) == 1 else f"{port}[{index}]"
        PLAN.append((name, bank, row, "A", "LVDS", function))


def cmos(port, bank, sites):
    for index, (column, pio) in enumerate(sites):
        name = port if len(sites) == 1 else f"{port}[{index}]"
        PLAN.append((name, bank, column, pio, "LVCMOS33", None))


# link, top of bank 7
lvds("link_clk_p", 7, [11], "ULC_GPLL0T_IN")
lvds("link_data_p", 7, [14, 17, 20, 23, 26])

# observation adc, bank 6
lvds("adc_clk_p", 6, [47], "PCLKT6_1")
lvds("adc_data_p", 6, [50, 53, 56, 59, 62, 65, 68])

# clock cleaner, bank 3 corner
PLAN.append(("cleaner_clk_p", 3, 92, "C", "LVDS", "LRC_GPLL0T_IN"))

# dacs: two per bank, clock pair in the middle of its four data pairs
DAC_ROWS = {0: (2, [14, 17, 20, 23, 26]),
            1: (2, [29, 32, 35, 38, 41]),
            2: (3, [53, 56, 59, 62, 65]),
            3: (3, [68, 71, 74, 77, 80])}
for dac, (bank, rows) in DAC_ROWS.items():
    data_rows = rows[:2] + rows[3:]
    for lane, row in enumerate(data_rows):
        PLAN.append((f"dac_data_p[{4 * dac + lane}]", bank, row, "A", "LVDS", None))
    PLAN.append((f"dac_clk_p[{dac}]", bank, rows[2], "A", "LVDS", None))

# host port and amplifier enables, middle of bank 0
cmos("spi_sclk", 0, [(38, "A")])
cmos("spi_cs_n", 0, [(38, "B")])
cmos("spi_mosi", 0, [(40, "A")])
cmos("spi_miso", 0, [(40, "B")])
cmos("pa_enable", 0, [(42, "A"), (42, "B"), (45, "A"), (45, "B"),
                      (47, "A"), (47, "B"), (49, "A"), (49, "B")])

OUTPUTS = ("dac_data_p", "dac_clk_p", "spi_miso", "pa_enable")
IOBUF_EXTRA = {"spi_cs_n": "PULLMODE=UP", "spi_sclk": "PULLMODE=DOWN",
               "spi_mosi": "PULLMODE=DOWN"}


class PlanError(Exception):
    pass


def load(path):
    try:
        with open(path) as handle:
            database = json.load(handle)
    except (OSError, ValueError) as error:
        raise PlanError(f"cannot read {path}: {error}")
    package = database["packages"].get(PACKAGE)
    if not package:
        raise PlanError(f"{PACKAGE} missing from {path}")
    meta = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    sites = {}
    for ball, location in package.items():
        key = (location["row"], location["col"], location["pio"])
        if key not in meta:
            raise PlanError(f"ball {ball} has no PIO metadata")
        sites[key] = dict(meta[key], ball=ball)
    return sites


def side(site):
    if site["col"] == LEFT_COLUMN:
        return "left"
    if site["col"] == RIGHT_COLUMN:
        return "right"
    return "top" if site["row"] == 0 else "bottom"


def resolve(sites):
    """Return one row per port bit, or raise on the first illegal entry."""
    rows = []
    taken = {}
    for port, bank, position, pio, standard, function in PLAN:
        base = port.split("[")[0]
        output = base in OUTPUTS
        if standard == "LVDS":
            column = LEFT_COLUMN if bank in (6, 7) else RIGHT_COLUMN
            key = (position, column, pio)
        else:
            key = (0, position, pio)
        site = sites.get(key)
        if site is None:
            raise PlanError(f"{port}: no bonded pin at R{key[0]}C{key[1]}{pio}")
        if site["bank"] != bank:
            raise PlanError(f"{port}: {site['ball']} is in bank {site['bank']}, not {bank}")
        if function and site.get("function") != function:
            raise PlanError(f"{port}: {site['ball']} is {site.get('function')}, not {function}")
        used = [site]
        if standard == "LVDS":
            if side(site) not in ("left", "right"):
                raise PlanError(f"{port}: LVDS on the {side(site)} side")
            mate_pio = {"A": "B", "C": "D"}.get(pio)
            if mate_pio is None:
                raise PlanError(f"{port}: LVDS true pin must be A or C, not {pio}")
            if output and pio != "A":
                raise PlanError(f"{port}: true LVDS output needs an A/B pair, not {pio}")
            mate = sites.get((key[0], key[1], mate_pio))
            if mate is None:
                raise PlanError(f"{port}: complement of {site['ball']} is not bonded")
            used.append(mate)
        for pin in used:
            if pin["ball"] in taken:
                raise PlanError(f"{port}: {pin['ball']} already used by {taken[pin['ball']]}")
            taken[pin["ball"]] = port
        rows.append({"port": port, "bank": bank, "standard": standard,
                     "ball": site["ball"], "complement": used[1]["ball"] if len(used) > 1 else "",
                     "site": f"R{key[0]}C{key[1]}{pio}", "dqs": site.get("dqs", ""),
                     "function": site.get("function", ""),
                     "mate_function": used[1].get("function", "") if len(used) > 1 else "",
                     "direction": "out" if output else "in"})
    return rows


def pair_count(sites):
    """A/B pairs with both pins bonded, per right-side bank."""
    count = collections.Counter()
    for (row, column, pio), site in sites.items():
        if pio == "A" and side(site) == "right" and (row, column, "B") in sites:
            count[site["bank"]] += 1
    return count


def lpf_text(rows):
    lines = ["# generated by tools/pinplan.py from the Trellis I/O database, do not edit", ""]
    groups = [("link", ("link_",)), ("adc", ("adc_",)), ("clock cleaner", ("cleaner_",)),
              ("dacs", ("dac_",)), ("host port and amplifier enables", ("spi_", "pa_"))]
    for label, prefixes in groups:
        lines.append(f"# {label}")
        for row in rows:
            if row["port"].startswith(prefixes):
                lines.append(f'LOCATE COMP "{row["port"]}" SITE "{row["ball"]}";')
        for row in rows:
            if row["port"].startswith(prefixes):
                extra = IOBUF_EXTRA.get(row["port"], "")
                extra = " " + extra if extra else ""
                lines.append(f'IOBUF PORT "{row["port"]}" IO_TYPE={row["standard"]}{extra};')
        lines.append("")
    return "\n".join(lines)


def table_text(rows):
    out = []
    for row in rows:
        functions = ", ".join(f for f in (row["function"], row["mate_function"]) if f)
        out.append(f'{row["port"]} {row["direction"]} {row["bank"]} {row["ball"]} '
                   f'{row["complement"] or "-"} {row["site"]} {row["dqs"] or "-"} '
                   f'{functions or "-"}')
    return "\n".join(out)


def check_doc(rows, path):
    """Every port bit must appear in the document with its ball and complement."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise PlanError(f"cannot read {path}: {error}")
    lines = text.splitlines()
    missing = []
    for row in rows:
        cells = [row["port"], row["ball"]] + ([row["complement"]] if row["complement"] else [])
        if not any(all(f" {cell} " in f" {line} " for cell in cells) for line in lines):
            missing.append(f'{row["port"]} {row["ball"]}')
    if missing:
        raise PlanError(f"{path} lacks: " + "; ".join(missing))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--database", default=DATABASE)
    parser.add_argument("--lpf", help="write the pin constraint file here")
    parser.add_argument("--check-lpf", help="fail unless this file matches the plan")
    parser.add_argument("--check-doc", help="fail unless this document lists every pin")
    parser.add_argument("--table", action="store_true", help="print the pin table")
    args = parser.parse_args()

    try:
        sites = load(args.database)
        rows = resolve(sites)
        text = lpf_text(rows)
        if args.lpf:
            with open(args.lpf, "w") as handle:
                handle.write(text)
        if args.check_lpf:
            try:
                with open(args.check_lpf) as handle:
                    current = handle.read()
            except OSError as error:
                raise PlanError(f"cannot read {args.check_lpf}: {error}")
            if current != text:
                raise PlanError(f"{args.check_lpf} differs from the plan, rerun tools/pinplan.py --lpf")
        if args.check_doc:
            check_doc(rows, args.check_doc)
        if args.table:
            print(table_text(rows))
    except PlanError as error:
        print(f"pinplan: {error}", file=sys.stderr)
        return 1

    pairs = pair_count(sites)
    dac_pairs = sum(1 for row in rows if row["port"].startswith("dac_"))
    print(f"pinplan: {len(rows)} port bits placed, "
          f"A/B pairs bank 2 {pairs[2]}, bank 3 {pairs[3]}, DAC pairs used {dac_pairs}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
