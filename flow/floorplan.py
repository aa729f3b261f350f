import os
import sys

# nextpnr runs this file with exec, so the folder of the flow is not on the path
sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from placement_names import canonical_names  # noqa: E402

SITES = {"TRELLIS_COMB": "LUT", "TRELLIS_FF": "FF", "TRELLIS_RAMW": "RAMW", "DP16KD": "EBR",
         "MULT18X18D": "MULT", "ALU54B": "ALU"}
FILL_LIMIT = 0.9

# Rows of kind "core" hold core cells in every run that reads the table. Rows
# of kind "shell" hold the shell's fabric cells in the reference run only
# (SHELL_REGIONS=yes); the variants take the shell from its placement file. A
# row of kind "beside" names flip-flops that go to the free slice nearest its
# first corner before placement, instead of a region. Where a shell placement
# file is given, its own cells follow the file and the row fixes the others.
# The reference run places the shell netlist alone (SHELL_ONLY=yes), so rows
# that name only core cells are left out there.
regions = []
beside = []
regions_path = os.environ.get("FLOORPLAN_REGIONS", "")
shell_regions = os.environ.get("SHELL_REGIONS", "") == "yes"
shell_only = os.environ.get("SHELL_ONLY", "") == "yes"
shell_placement = os.environ.get("SHELL_PLACEMENT", "")
# an ECO start holds the cells of the file that the netlist still has, with
# the same type, and leaves the rest of the shell to the placer
shell_partial = os.environ.get("SHELL_PLACEMENT_PARTIAL", "") == "yes"
if regions_path:
    with open(regions_path) as handle:
        for row in handle:
            if row.startswith("#") or not row.strip():
                continue
            name, kind, x0, y0, x1, y1, prefixes = row.rstrip("\n").split("\t")
            if kind == "beside":
                beside.append((name, int(x0), int(y0), prefixes.split()))
            elif kind == "core" or (kind == "shell" and shell_regions):
                regions.append((name, int(x0), int(y0), int(x1), int(y1), prefixes.split()))
            elif kind != "shell":
                raise SystemExit(f"floorplan: region {name} has kind '{kind}', not core, shell or beside")

names = canonical_names(ctx)


def region_of(name):
    # longest prefix wins, so dpd.dac[0]. goes to its own region ahead of dpd.
    best, length = None, 0
    for region in regions:
        for prefix in region[5]:
            if name.startswith(prefix) and len(prefix) > length:
                best, length = region, len(prefix)
    return best


# site count of every region, a site in two of its rows counted once
capacity = {region[0]: {} for region in regions}
for bel in ctx.getBels():
    kind = SITES.get(str(ctx.getBelType(bel)))
    if kind is None:
        continue
    loc = ctx.getBelLocation(bel)
    for name in {name for name, x0, y0, x1, y1, _ in regions if x0 <= loc.x <= x1 and y0 <= loc.y <= y1}:
        capacity[name][kind] = capacity[name].get(kind, 0) + 1

# a region is the union of the rectangles of its rows: the first row creates it,
# and the BELs of each further row with the same name are added to it
created = set()
for name, x0, y0, x1, y1, _ in regions:
    if name not in created:
        ctx.createRectangularRegion(name, x0, y0, x1, y1)
        created.add(name)
        continue
    for bel in ctx.getBels():
        loc = ctx.getBelLocation(bel)
        if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
            ctx.addBelToRegion(name, bel)


def clock_net(cell):
    port = cell.ports["CLK"] if "CLK" in cell.ports else None
    return str(port.net.name) if port is not None and port.net is not None else ""


def control(cell):
    # every flip-flop of a tile shares its clock and reset nets and their inversion
    lsr = cell.ports["LSR"] if "LSR" in cell.ports else None
    lsr_net = str(lsr.net.name) if lsr is not None and lsr.net is not None else ""
    inversions = tuple(str(cell.params[name]) if name in cell.params else "" for name in ("CLKMUX", "LSRMUX"))
    return (clock_net(cell), lsr_net) + inversions


def di_lut(cell):
    port = cell.ports["DI"] if "DI" in cell.ports else None
    if port is None or port.net is None or port.net.driver.cell is None:
        return None
    driver = port.net.driver.cell
    return driver if str(driver.type) == "TRELLIS_COMB" else None


reference = {}
if shell_placement:
    from shell_check import is_shell, read_placement, shell_prefixes  # noqa: E402

    reference = read_placement(shell_placement, need_routed=False)

# cells fixed beside a primitive or beside each other, each on FF0 of the free
# slice nearest the given tile. The flip-flops a row fixes share one clock
# net, and a tile takes flip-flops of one clock and reset, each with one
# inversion, as nextpnr's placement check requires. A flip-flop fed through DI takes the LUT that feeds it to K0 of
# its slice, since the placer leaves the free cell of such a pair unplaced.
# A row that names no flip-flop (outside the shell-only run), mixes clocks or
# names a flip-flop fed by a carry cell stops the run.
pinned = set()
if beside:
    slices = {}
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) in ("TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW"):
            slices.setdefault(str(bel).rsplit(".", 1)[0], []).append(bel)

    taken = set()
    tile_clocks = {}
    by_canonical = {canonical: name for name, canonical in names.items()}
    for canonical, (kind, bel) in reference.items():
        if kind in ("TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW"):
            taken.add(bel.rsplit(".", 1)[0])
        if kind == "TRELLIS_FF" and canonical in by_canonical:
            tile_clocks.setdefault(bel.rsplit("/", 1)[0], set()).add(control(ctx.cells[by_canonical[canonical]]))

    for name, x, y, prefixes in beside:
        # the binding's iterators work in plain loops only, not in comprehensions
        # a flip-flop whose DI LUT the file holds goes with that LUT
        flops, held = [], 0
        for item in ctx.cells:
            if str(item.second.type) == "TRELLIS_FF" and names[item.first].startswith(tuple(prefixes)):
                lut = di_lut(item.second)
                if names[item.first] in reference or (lut is not None and names.get(str(lut.name)) in reference):
                    held += 1
                else:
                    flops.append(item.first)
        if not flops and held:
            print(f"floorplan: beside row {name}: its {held} flip-flops follow the shell placement")
            continue
        if not flops and shell_only:
            print(f"floorplan: beside row {name}: no flip-flop in the shell netlist")
            continue
        if not flops:
            raise SystemExit(f"floorplan: beside row {name} names no flip-flop")
        clocks = sorted({clock_net(ctx.cells[flop]) for flop in flops})
        if len(clocks) != 1:
            raise SystemExit(f"floorplan: beside row {name} names flip-flops of {len(clocks)} clocks: "
                             + ", ".join(clocks))
        for flop in sorted(flops):
            key = control(ctx.cells[flop])
            free = []
            for site, bels in slices.items():
                tile = site.rsplit("/", 1)[0]
                if site in taken or not tile_clocks.get(tile, set()) <= {key}:
                    continue
                if not all(ctx.checkBelAvail(bel) for bel in bels):
                    continue
                tx, ty = (int(part[1:]) for part in site.split("/")[:2])
                free.append((abs(tx - x) + abs(ty - y), site))
            if not free:
                raise SystemExit(f"floorplan: beside row {name} finds no free slice for {names[flop]}")
            distance, site = min(free)
            lut = di_lut(ctx.cells[flop])
            if lut is not None:
                mode = str(lut.params["MODE"]) if "MODE" in lut.params else "LOGIC"
                if mode != "LOGIC":
                    raise SystemExit(f"floorplan: {names[flop]} of beside row {name} is fed by a {mode} cell")
                lut.setAttr("BEL", f"{site}.K0")
                pinned.add(str(lut.name))
            ctx.cells[flop].setAttr("BEL", f"{site}.FF0")
            taken.add(site)
            tile_clocks.setdefault(site.rsplit("/", 1)[0], set()).add(key)
            pinned.add(flop)
            print(f"floorplan: {names[flop]} fixed on {site}.FF0, {distance} tiles from X{x}/Y{y} ({name})"
                  + (", with the LUT that feeds it" if lut is not None else ""))

# A flip-flop fed through DI shares its slice with its LUT, and the cells of
# a carry chain sit in a row of slices, so each such group takes one region,
# the one that most of its cells name, a flip-flop counting twice. A LUT named in the link region feeding
# a flip-flop in right_clocks left the legalisers of the shell-only run
# searching without end.
chosen = {}
for item in ctx.cells:
    chosen[item.first] = region_of(names[item.first])

group_of = {}


def find(name):
    while group_of.get(name, name) != name:
        name = group_of[name]
    return name


def join(first, second):
    first, second = find(first), find(second)
    if first != second:
        group_of[max(first, second)] = min(first, second)


for item in ctx.cells:
    cell = item.second
    if str(cell.type) == "TRELLIS_FF":
        lut = di_lut(cell)
        if lut is not None:
            join(item.first, str(lut.name))
    elif str(cell.type) == "TRELLIS_COMB" and "FCO" in cell.ports and cell.ports["FCO"].net is not None:
        for user in cell.ports["FCO"].net.users:
            if str(user.port) == "FCI":
                join(item.first, str(user.cell.name))
members = {}
for name in group_of:
    members.setdefault(find(name), []).append(name)
for root, group in members.items():
    group.append(root)
    votes = {}
    for name in group:
        if chosen[name] is not None:
            weight = 2 if str(ctx.cells[name].type) == "TRELLIS_FF" else 1
            votes[chosen[name][0]] = votes.get(chosen[name][0], 0) + weight
    if len(votes) == 1 and len([name for name in group if chosen[name] is None]) == 0:
        continue
    if votes:
        winner = max(sorted(votes), key=lambda region_name: votes[region_name])
        region = next(region for region in regions if region[0] == winner)
        for name in group:
            chosen[name] = region

# constrain cells
demand = {region[0]: {} for region in regions}
bounds = {}
rectangles = {}
for name, x0, y0, x1, y1, _ in regions:
    rectangles.setdefault(name, []).append((x0, y0, x1, y1))
for item in ctx.cells:
    cell = item.second
    region = chosen[item.first]
    if region is None or str(cell.type) == "MULT18X18D" or item.first in pinned:
        continue
    ctx.constrainCellToRegion(item.first, region[0])
    bounds[item.first] = region[0]
    kind = SITES.get(str(cell.type))
    if kind is not None:
        demand[region[0]][kind] = demand[region[0]].get(kind, 0) + 1

# a region that cannot hold its own cells stops the run here
full = []
if regions:
    print("floorplan: region, then used/available sites of each kind")
for name in dict.fromkeys(region[0] for region in regions):
    columns = []
    for kind in ("LUT", "FF", "RAMW", "EBR", "MULT"):
        used, available = demand[name].get(kind, 0), capacity[name].get(kind, 0)
        columns.append(f"{kind} {used}/{available}")
        if used > FILL_LIMIT * available:
            full.append(f"{name} {kind} {used}/{available}")
    print(f"floorplan: {name:12} " + "  ".join(columns))
if full:
    raise SystemExit("floorplan: regions over {:.0%} full: {}".format(FILL_LIMIT, ", ".join(full)))

# shell cells go to the BELs of the reference run, the same in both variants
if shell_placement:
    actual = {canonical: name for name, canonical in names.items()}
    problems = []
    moves = []
    dropped = []
    if shell_partial:
        for canonical, (kind, bel) in reference.items():
            name = actual.get(canonical)
            if name is None or str(ctx.cells[name].type) != kind:
                dropped.append(canonical)
        for canonical in dropped:
            del reference[canonical]

        # A carry chain, a flip-flop with the LUT that feeds it through DI
        # and a distributed RAM with the cells of its slice are held only
        # when the file has every cell of the group, in a legal arrangement,
        # and otherwise go to the placer whole.
        parent = {}

        def root(name):
            while parent.get(name, name) != name:
                name = parent[name]
            return name

        def unite(first, second):
            first, second = root(first), root(second)
            if first != second:
                parent[max(first, second)] = min(first, second)

        for item in ctx.cells:
            cell = item.second
            if str(cell.type) == "TRELLIS_FF":
                lut = di_lut(cell)
                if lut is not None:
                    unite(item.first, str(lut.name))
            elif str(cell.type) == "TRELLIS_COMB" and "FCO" in cell.ports and cell.ports["FCO"].net is not None:
                for user in cell.ports["FCO"].net.users:
                    if str(user.port) == "FCI":
                        unite(item.first, str(user.cell.name))
            elif str(cell.type) == "TRELLIS_RAMW":
                for port in cell.ports:
                    if port.second.type == PortType.PORT_OUT and port.second.net is not None:
                        for user in port.second.net.users:
                            unite(item.first, str(user.cell.name))
        mates = {}
        for canonical, (kind, bel) in reference.items():
            mates.setdefault(bel.rsplit(".", 1)[0], []).append(canonical)
        for canonical, (kind, bel) in reference.items():
            if kind == "TRELLIS_RAMW":
                for mate in mates[bel.rsplit(".", 1)[0]]:
                    unite(actual[canonical], actual[mate])

        groups = {}
        for item in ctx.cells:
            groups.setdefault(root(item.first), []).append(item.first)
        split = []
        for group in groups.values():
            held = [names[name] for name in group if names[name] in reference]
            if not held or len(held) == len(group) and all(
                    di_lut(ctx.cells[name]) is None or str(ctx.cells[name].type) != "TRELLIS_FF" or
                    reference[names[str(di_lut(ctx.cells[name]).name)]][1] ==
                    reference[names[name]][1].replace(".FF", ".K") for name in group):
                continue
            split.extend(held)
        for canonical in split:
            del reference[canonical]
        dropped.extend(split)

    for canonical, (kind, bel) in sorted(reference.items()):
        name = actual.get(canonical)
        if name is None:
            problems.append(f"{canonical} is not in the netlist")
        elif str(ctx.cells[name].type) != kind:
            problems.append(f"{canonical} is a {ctx.cells[name].type}, the reference has a {kind}")
        elif str(ctx.cells[name].bel) not in ("None", ""):
            if str(ctx.cells[name].bel) != bel:
                moves.append((canonical, name, bel))
        else:
            ctx.cells[name].setAttr("BEL", bel)

    # The packer has already placed the pins, their IOLOGIC and the clock
    # primitives, so those are moved. All of them are lifted first, because
    # two of them can trade BELs.
    for _, name, _ in moves:
        ctx.unbindBel(ctx.cells[name].bel)
    for canonical, name, bel in moves:
        if not ctx.checkBelAvail(bel):
            problems.append(f"{canonical} cannot go to {bel}, which holds {ctx.getBoundBelCell(bel).name}")
            continue
        ctx.bindBel(bel, ctx.cells[name], STRENGTH_USER)

    # A flip-flop fed through DI shares its slice position with the LUT that
    # drives it, and the placer leaves the free cell of such a pair unplaced
    # when the other is fixed. The partner of a fixed cell is therefore put
    # beside it, whether or not it belongs to the shell.
    fixed = {actual[canonical]: bel for canonical, (_, bel) in reference.items() if canonical in actual}
    owner = {bel: canonical for canonical, (_, bel) in reference.items()}
    partners = 0
    for item in ctx.cells:
        flop = item.second
        if str(flop.type) != "TRELLIS_FF":
            continue
        for port in flop.ports:
            if port.first != "DI" or port.second.net is None or port.second.net.driver.cell is None:
                continue
            lut = port.second.net.driver.cell
            if str(lut.type) != "TRELLIS_COMB" or (lut.name in fixed) == (flop.name in fixed):
                continue
            # the partner's site must be one that the file leaves free
            partner, site = (flop, fixed[lut.name].replace(".K", ".FF")) if lut.name in fixed \
                else (lut, fixed[flop.name].replace(".FF", ".K"))
            if site in owner:
                problems.append(f"{names[partner.name]}, fed through DI or feeding it, needs {site}, "
                                f"which the file gives to {owner[site]}")
                continue
            partner.setAttr("BEL", site)
            partners += 1

    prefixes = shell_prefixes()
    free_shell = 0
    for canonical, name in sorted(actual.items()):
        if is_shell(canonical, prefixes, str(ctx.cells[name].type)) and canonical not in reference:
            if shell_partial:
                free_shell += 1
            else:
                problems.append(f"shell cell {canonical} has no reference BEL")
    print(f"floorplan: {len(reference) - len(problems)} shell cells fixed from {shell_placement}, "
          f"{len(moves)} of them moved from the packer's BEL, {partners} DI partners fixed beside them")
    if shell_partial:
        print(f"floorplan: ECO start, {len(dropped)} cells of the file not held ({len(split)} of them split from "
              f"their DI partner), {free_shell} shell cells left to the placer")
    if problems:
        raise SystemExit(f"floorplan: {len(problems)} shell placement problems, first: " + "; ".join(problems[:5]))

# multiplier rows and blocks: every MULT18X18D goes to the row of its unit
# (flow/dsp_rows.tsv), and within a row each clock gets its own range of whole
# DSP blocks, ordered left to right by the table's side column. The four
# multipliers of a block share one set of CLK, CE and RST lines, and nextpnr
# times a multiplier whose clock it moved to CLK1 against CLK0's clock.
row_plan = []
with open(os.path.join(os.getcwd(), "flow", "dsp_rows.tsv")) as handle:
    for row in handle:
        if row.startswith("#") or not row.strip():
            continue
        prefix, dsp_row, side, count = row.rstrip("\n").split("\t")
        if side not in ("left", "middle", "right"):
            raise SystemExit(f"floorplan: side '{side}' of {prefix} in flow/dsp_rows.tsv")
        # only a range at either end of the row stays put when the other counts change
        if count != "-" and (not count.isdigit() or side == "middle"):
            raise SystemExit(f"floorplan: block count '{count}' of {prefix} in flow/dsp_rows.tsv")
        row_plan.append((prefix, int(dsp_row), side, None if count == "-" else int(count)))

blocks = {}
sites_by_name = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "MULT18X18D":
        location = ctx.getBelLocation(bel)
        blocks.setdefault(location.y, set()).add(location.x - location.z)
        sites_by_name[str(bel)] = location
for _, dsp_row, _, _ in row_plan:
    if dsp_row not in blocks:
        raise SystemExit(f"floorplan: row {dsp_row} of flow/dsp_rows.tsv has no MULT18X18D sites")


def clock_of(cell):
    port = "CLK0"
    for parameter in ("REG_INPUTA_CLK", "REG_OUTPUT_CLK"):
        if parameter in cell.params and str(cell.params[parameter]) != "NONE":
            port = str(cell.params[parameter])
            break
    net = cell.ports[port].net if port in cell.ports else None
    if net is None:
        raise SystemExit(f"floorplan: multiplier {cell.name} has no clock on {port}")
    return str(net.name)


# every multiplier, the fixed shell ones included, counts towards its clock's range
groups = {}
for item in ctx.cells:
    cell = item.second
    if str(cell.type) != "MULT18X18D":
        continue
    name = names[item.first]
    matches = [(len(prefix), prefix) for prefix, *_ in row_plan if name.startswith(prefix)]
    if not matches:
        raise SystemExit(f"floorplan: multiplier {name} has no row in flow/dsp_rows.tsv")
    _, dsp_row, side, count = next(plan for plan in row_plan if plan[0] == max(matches)[1])
    group = groups.setdefault((dsp_row, clock_of(cell)), {"sides": set(), "counts": set(), "cells": []})
    group["sides"].add(side)
    group["counts"].add(count)
    group["cells"].append(item.first)

order = {"left": 0, "middle": 1, "right": 2}
ranges = {}
for dsp_row in sorted({key[0] for key in groups}):
    starts = sorted(blocks[dsp_row])
    clocks = [key for key in groups if key[0] == dsp_row]
    for key in clocks:
        if len(groups[key]["sides"]) != 1:
            raise SystemExit(f"floorplan: clock {key[1]} has units on sides {sorted(groups[key]['sides'])} of row {dsp_row}")
    clocks.sort(key=lambda key: order[next(iter(groups[key]["sides"]))])
    if len({next(iter(groups[key]["sides"])) for key in clocks}) != len(clocks):
        raise SystemExit(f"floorplan: two clocks share a side of row {dsp_row}")
    need = {key: -(-len(groups[key]["cells"]) // 4) for key in clocks}
    shared = []
    for key in clocks:
        if len(groups[key]["counts"]) != 1:
            raise SystemExit(f"floorplan: clock {key[1]} has units with block counts {sorted(map(str, groups[key]['counts']))} in row {dsp_row}")
        count = next(iter(groups[key]["counts"]))
        if count is None:
            shared.append(key)
        elif count < need[key]:
            raise SystemExit(f"floorplan: clock {key[1]} needs {need[key]} DSP blocks of row {dsp_row}, flow/dsp_rows.tsv gives it {count}")
        else:
            need[key] = count
    spare = len(starts) - sum(need.values())
    if spare < 0:
        raise SystemExit(f"floorplan: row {dsp_row} needs {sum(need.values())} DSP blocks of {len(starts)}")

    # spare blocks go one at a time to the range with the fewest free sites
    while spare > 0 and len(shared) > 1:
        key = min(shared, key=lambda key: (4 * need[key] - len(groups[key]["cells"]), -len(groups[key]["cells"])))
        need[key] += 1
        spare -= 1
    if len(shared) == 1:
        need[shared[0]] += spare

    # a right range ends at the last block, so a held count keeps it in place
    first = 0
    for key in clocks:
        if next(iter(groups[key]["sides"])) == "right":
            span = starts[len(starts) - need[key]:]
        else:
            span = starts[first:first + need[key]]
            first += need[key]
        ranges[key] = (span[0], span[-1] + 5)

# a fixed shell multiplier outside the range of its clock would share a block
# with another clock, and the block check would find that only after placement
fixed = reference if shell_placement else {}
outside = []
for key in sorted(groups):
    dsp_row, clock = key
    x0, x1 = ranges[key]
    for name in groups[key]["cells"]:
        if names[name] not in fixed:
            continue
        bel = fixed[names[name]][1]
        location = sites_by_name.get(bel)
        if location is None or location.y != dsp_row or not x0 <= location.x - location.z <= x1:
            outside.append(f"{names[name]} on {bel}, {clock} range row {dsp_row} columns {x0}-{x1}")
if outside:
    raise SystemExit(f"floorplan: {len(outside)} fixed multipliers outside their DSP blocks, first: " + "; ".join(outside[:5]))

# Every multiplier is fixed before placement. Left inside its range, the
# static placer spread the three multipliers of one predistorter engine over
# up to 50 columns and those of a predictor lane over 51, so their products
# and operands crossed the congested middle of the device (run record Routed
# runs, run 32). Shell multipliers fill their range from its end in name
# order, which the shell placement then keeps. The core's follow in name
# order, one unit after another, spread evenly over the sites left outside
# the shell regions, and over the first sites inside them only where those
# are too few.
from shell_check import is_shell as shell_cell, read_regions  # noqa: E402

shell_rows = [region for region in read_regions(regions_path or os.path.join("flow", "regions.tsv"))
              if region[1] == "shell"]
shell_names = tuple(prefix for region in shell_rows for prefix in region[6])


def in_shell_region(bel):
    location = sites_by_name[bel]
    return any(x0 <= location.x <= x1 and y0 <= location.y <= y1 for _, _, x0, y0, x1, y1, _ in shell_rows)


report = []
for key in sorted(groups):
    dsp_row, clock = key
    x0, x1 = ranges[key]
    sites = sorted((location.x - location.z, location.z, bel) for bel, location in sites_by_name.items()
                   if location.y == dsp_row and x0 <= location.x - location.z <= x1)
    if next(iter(groups[key]["sides"])) == "right":
        sites.sort(key=lambda site: (-site[0], -site[1]))
    taken = {fixed[names[name]][1] for name in groups[key]["cells"] if names[name] in fixed}
    free = [site[2] for site in sites if site[2] not in taken]
    shell, core = [], []
    for name in sorted(groups[key]["cells"], key=lambda name: names[name]):
        if names[name] in fixed:
            continue
        if str(ctx.cells[name].bel) not in ("None", ""):
            raise SystemExit(f"floorplan: multiplier {names[name]} is placed before the floorplan")
        (shell if shell_only or shell_cell(names[name], shell_names) else core).append(name)
    for name in shell:
        ctx.cells[name].setAttr("BEL", free.pop(0))
    inside = [bel for bel in free if in_shell_region(bel)]
    usable = set(bel for bel in free if bel not in inside) | set(inside[:max(0, len(core) - len(free) + len(inside))])
    usable = [bel for bel in free if bel in usable]
    for index, name in enumerate(core):
        ctx.cells[name].setAttr("BEL", usable[index * len(usable) // len(core)])
    report.append(f"row {dsp_row} columns {x0}-{x1} {clock} {len(groups[key]['cells'])}/{len(sites)} "
                  f"({len(taken)} from the shell placement, {len(shell)} shell and {len(core)} core fixed "
                  f"over {len(usable)} sites)")
print("floorplan: multiplier ranges: " + ", ".join(report))

# RAMs beside their multipliers. With the multipliers fixed, the static
# placer scattered the four gain tables of a predistorter engine over up to
# 90 columns and two EBR rows, so each engine's RAMs are fixed in the row of
# flow/ebr_rows.tsv nearest the column of its multipliers.
ebr_plan = []
with open(os.path.join(os.getcwd(), "flow", "ebr_rows.tsv")) as handle:
    for row in handle:
        if row.startswith("#") or not row.strip():
            continue
        prefix, ebr_row = row.rstrip("\n").split("\t")
        ebr_plan.append((prefix, int(ebr_row)))

ebr_sites = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "DP16KD":
        ebr_sites.setdefault(ctx.getBelLocation(bel).y, []).append((ctx.getBelLocation(bel).x, str(bel)))
ebr_taken = {bel for _, (kind, bel) in fixed.items() if kind == "DP16KD"}
ebrs, multiplier_columns = {}, {}
for item in ctx.cells:
    name = names[item.first]
    kind = str(item.second.type)
    if kind == "MULT18X18D" and "BEL" in item.second.attrs:
        multiplier_columns.setdefault(name, sites_by_name[str(item.second.attrs["BEL"])].x)
    elif kind == "MULT18X18D" and name in fixed:
        multiplier_columns.setdefault(name, sites_by_name[fixed[name][1]].x)
    elif kind == "DP16KD" and name not in fixed:
        ebrs[name] = item.first

ebr_report = []
for prefix, ebr_row in [] if shell_only else ebr_plan:
    if ebrs and ebr_row not in ebr_sites:
        raise SystemExit(f"floorplan: row {ebr_row} of flow/ebr_rows.tsv has no DP16KD sites")
    instances = {}
    for name in ebrs:
        if name.startswith(prefix) and "]" in name[len(prefix):]:
            instances.setdefault(name[:name.index("]", len(prefix)) + 1], []).append(name)
    if ebrs and not instances:
        raise SystemExit(f"floorplan: {prefix} of flow/ebr_rows.tsv names no DP16KD cells")
    for instance in sorted(instances):
        columns = [column for name, column in multiplier_columns.items() if name.startswith(instance)]
        if not columns:
            raise SystemExit(f"floorplan: {instance} of flow/ebr_rows.tsv has no multiplier")
        centre = sum(columns) / len(columns)
        free = sorted((abs(x - centre), x, bel) for x, bel in ebr_sites[ebr_row] if bel not in ebr_taken)
        if len(free) < len(instances[instance]):
            raise SystemExit(f"floorplan: row {ebr_row} has {len(free)} free EBR sites for the "
                             f"{len(instances[instance])} of {instance}")
        chosen = sorted(free[:len(instances[instance])], key=lambda site: site[1])
        for name, (_, _, bel) in zip(sorted(instances[instance]), chosen):
            ctx.cells[ebrs[name]].setAttr("BEL", bel)
            ebr_taken.add(bel)
        ebr_report.append(f"{instance} row {ebr_row} columns {chosen[0][1]}-{chosen[-1][1]}")
if ebr_report:
    print("floorplan: RAMs beside their multipliers: " + ", ".join(ebr_report))

# Core start. Placed around 18,000 fixed shell cells, the core cost the
# static placer a tenth of its wirelength (run record Routed runs, run 28), so
# the run that keeps the reference start binds its core where that start put
# it, weakly, and the placer's refinement goes on from there. A carry chain, a
# flip-flop with the LUT that feeds it through DI, and a distributed RAM with
# the cells of its write slice move as one group, shifted as a whole where the
# shell or a fixed cell now holds their BELs.
core_placement = os.environ.get("CORE_PLACEMENT", "")
if core_placement:
    from shell_check import read_placement  # noqa: E402

    start = read_placement(core_placement, need_routed=False)

    # the start must be the placement that the shell placement came from
    if shell_placement:
        differ = sorted(name for name, (_, bel) in reference.items()
                        if name in start and start[name][1] != bel)
        if differ:
            raise SystemExit(f"floorplan: {len(differ)} shell cells of {core_placement} are not on their BEL of "
                             f"{shell_placement}, first: " + ", ".join(differ[:5]))

    # cells fixed by attribute are bound first, so that the core is checked against them
    for item in ctx.cells:
        cell = item.second
        if "BEL" in cell.attrs and str(cell.bel) in ("None", ""):
            bel = str(cell.attrs["BEL"])
            if not ctx.checkBelAvail(bel):
                raise SystemExit(f"floorplan: {names[item.first]} cannot go to {bel}, which holds "
                                 f"{ctx.getBoundBelCell(bel).name}")
            ctx.bindBel(bel, cell, STRENGTH_USER)
            cell.unsetAttr("BEL")

    for item in ctx.cells:
        if str(item.second.type) != "TRELLIS_RAMW":
            continue
        for port in item.second.ports:
            net = port.second.net
            if port.second.type != PortType.PORT_OUT or net is None:
                continue
            for user in net.users:
                join(item.first, str(user.cell.name))

    # the write port of a distributed RAM holds the LUT sites of its slice
    # with cells that have no nets, so every cell of that slice goes with it
    by_site = {}
    for item in ctx.cells:
        entry = start.get(names[item.first])
        if entry is not None and "/" in entry[1]:
            by_site.setdefault(entry[1].rsplit(".", 1)[0], []).append(item.first)
    for item in ctx.cells:
        entry = start.get(names[item.first])
        if str(item.second.type) == "TRELLIS_RAMW" and entry is not None and "/" in entry[1]:
            for name in by_site[entry[1].rsplit(".", 1)[0]]:
                join(item.first, name)

    start_groups = {}
    for item in ctx.cells:
        start_groups.setdefault(find(item.first), []).append(item.first)

    bel_names = set()
    for bel in ctx.getBels():
        bel_names.add(str(bel))

    def inside(name, bel):
        if name not in bounds:
            return True
        x, y = (int(part[1:]) for part in bel.split("/")[:2])
        return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rectangles[bounds[name]])

    def try_bind(group, bels):
        for name, bel in zip(group, bels):
            if bel not in bel_names or not ctx.checkBelAvail(bel) or not inside(name, bel):
                return False
        for name, bel in zip(group, bels):
            if not ctx.isValidBelForCellType(ctx.cells[name].type, bel):
                return False
        for name, bel in zip(group, bels):
            ctx.bindBel(bel, ctx.cells[name], STRENGTH_WEAK)
        if all(ctx.isBelLocationValid(bel, False) for bel in bels):
            return True
        for bel in bels:
            ctx.unbindBel(bel)
        return False

    def shifted(bel, dx, dy):
        x, y, site = bel.split("/", 2)
        return f"X{int(x[1:]) + dx}/Y{int(y[1:]) + dy}/{site}"

    kept, moved, unplaced, missing, distances = 0, 0, [], [], []
    later = []
    for root in sorted(start_groups):
        group = sorted(start_groups[root])
        if any(str(ctx.cells[name].bel) not in ("None", "") for name in group):
            continue
        bels = []
        for name in group:
            entry = start.get(names[name])
            if entry is None or entry[0] != str(ctx.cells[name].type) or entry[1] not in bel_names:
                bels = None
                break
            bels.append(entry[1])
        if bels is not None:
            where = dict(zip(group, bels))
            for name in group:
                lut = di_lut(ctx.cells[name]) if str(ctx.cells[name].type) == "TRELLIS_FF" else None
                if lut is not None and str(lut.name) in where and \
                        where[str(lut.name)] != where[name].replace(".FF", ".K"):
                    bels = None
                    break
        if bels is None:
            missing.append(names[group[0]])
        elif try_bind(group, bels):
            kept += len(group)
        else:
            later.append((group, bels))

    if missing:
        raise SystemExit(f"floorplan: {len(missing)} cell groups have no BEL of their type in {core_placement}, "
                         f"or a flip-flop apart from the LUT that feeds it, first: " + ", ".join(missing[:5]))

    def rings(limit):
        for radius in range(1, limit + 1):
            ring = [(dx, dy) for dx in range(-radius, radius + 1) for dy in range(-radius, radius + 1)
                    if max(abs(dx), abs(dy)) == radius]
            ring.sort(key=lambda shift: (abs(shift[0]) + abs(shift[1]), shift))
            yield from ring

    def make_room(group, bels):
        # nearest shift whose BELs hold only weakly bound core cells, whose
        # groups are lifted and queued again
        for dx, dy in rings(40):
            targets = [shifted(bel, dx, dy) for bel in bels]
            blockers = set()
            usable = True
            for name, bel in zip(group, targets):
                if bel not in bel_names or not inside(name, bel) \
                        or not ctx.isValidBelForCellType(ctx.cells[name].type, bel):
                    usable = False
                    break
                other = ctx.getBoundBelCell(bel)
                if other is None:
                    continue
                if other.belStrength != STRENGTH_WEAK:
                    usable = False
                    break
                blockers.add(find(str(other.name)))
            if not usable:
                continue
            lifted = []
            for root in sorted(blockers):
                members = sorted(start_groups[root])
                held = [str(ctx.cells[name].bel) for name in members]
                for bel in held:
                    ctx.unbindBel(bel)
                lifted.append((members, held))
            if try_bind(group, targets):
                return lifted
            for members, held in lifted:
                for name, bel in zip(members, held):
                    ctx.bindBel(bel, ctx.cells[name], STRENGTH_WEAK)
        return None

    # the largest groups first, each to the nearest shift that is free and
    # legal, or else to the nearest one it can make room at
    queue = sorted(later, key=lambda entry: (-len(entry[0]), entry[0][0]))
    lifted_cells = 0
    while queue:
        group, bels = queue.pop(0)
        placed = False
        for dx, dy in rings(40):
            if try_bind(group, [shifted(bel, dx, dy) for bel in bels]):
                placed = True
                break
        if not placed and lifted_cells < 20000:
            lifted = make_room(group, bels)
            if lifted is not None:
                placed = True
                for members, _ in lifted:
                    lifted_cells += len(members)
                    queue.append((members, [start[names[name]][1] for name in members]))
        if not placed:
            unplaced.append(names[group[0]])

    # outcome per cell, from the BELs now bound
    kept = moved = 0
    for root, members in start_groups.items():
        cell = ctx.cells[members[0]]
        if cell.belStrength != STRENGTH_WEAK:
            continue
        first = start[names[members[0]]][1]
        if str(cell.bel) == first:
            kept += len(members)
        else:
            moved += len(members)
            (x0, y0), (x1, y1) = ((int(part[1:]) for part in bel.split("/")[:2]) for bel in (first, str(cell.bel)))
            distances.append(abs(x1 - x0) + abs(y1 - y0))
    distances.sort()
    print(f"floorplan: core start from {core_placement}: {kept} cells kept, {moved} shifted "
          f"(median {distances[len(distances) // 2] if distances else 0}, largest {distances[-1] if distances else 0} "
          f"tiles, {lifted_cells} lifted to make room), {len(unplaced)} groups left to the placer")
