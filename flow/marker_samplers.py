import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from placement_names import canonical_names  # noqa: E402

# The samplers of the frame marker take it from link_clk with a bound of a
# quarter period (Clock and reset plan), which nextpnr does not time, and the
# placer puts them beside the capture logic instead. Before routing each one
# moves to the nearest empty slice of the register that drives it, then the
# retiming registers and the aligned word follow them in that order, so that
# no stage of the capture is left a long way from the one before. A slice is
# taken only in a tile whose other registers run on the same clock, because
# the global router could not bring a second clock into a full tile.

ORDER = ("dpd.capture.sample_", "dpd.capture.marker_number", "dpd.capture.locked_meta",
         "dpd.capture.retime_", "dpd.capture.aligned")

# The divider release flops go beside the CLKDIVF whose reset they drive
# (Clock and reset plan, Divider phase), unless the shell placement holds them.
TOWARDS_LOAD = ("clocks.left_release.hold_state", "clocks.right_release.hold_state")


def marker_samplers(ctx, names):
    slices = {}
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) in ("TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW"):
            slices.setdefault(str(bel).rsplit(".", 1)[0], []).append(bel)
    tiles = {}
    for site in slices:
        tiles.setdefault(site.rsplit("/", 1)[0], []).append(site)

    def location(name):
        x, y = name.split("/")[:2]
        return int(x[1:]), int(y[1:])

    def clock_of(cell):
        net = cell.ports["CLK"].net if "CLK" in cell.ports else None
        return str(net.name) if net is not None else ""

    def tile_clocks(tile):
        clocks = set()
        for site in tiles[tile]:
            for bel in slices[site]:
                other = ctx.getBoundBelCell(bel)
                if other is not None and str(other.type) == "TRELLIS_FF":
                    clocks.add(clock_of(other))
        return clocks

    def load_of(cell):
        # the release flop also feeds the domain reset holds, whose inputs
        # are asynchronous; only the divider reset has the phase rule
        net = cell.ports["Q"].net if "Q" in cell.ports else None
        dividers = []
        if net is not None:
            for user in net.users:
                if str(user.cell.type) == "CLKDIVF":
                    dividers.append(user.cell)
        if len(dividers) != 1:
            raise SystemExit(f"marker_samplers: {cell.name} drives {len(dividers)} dividers, expected one")
        return dividers[0]

    moved = []
    for prefix in ORDER + TOWARDS_LOAD:
        for item in ctx.cells:
            cell = item.second
            if str(cell.type) != "TRELLIS_FF" or not names[item.first].startswith(prefix):
                continue
            if int(cell.belStrength) >= int(STRENGTH_USER):
                if prefix in TOWARDS_LOAD:
                    # fixed before placement (reference run) or by the shell placement
                    x, y = location(str(cell.bel))
                    divider = location(str(load_of(cell).bel))
                    print(f"marker_samplers: {names[item.first]} fixed "
                          f"{abs(x - divider[0]) + abs(y - divider[1])} tiles from its divider")
                continue
            # a register fed through DI takes its LUT of the same slice along,
            # so only registers fed on M move
            if "DI" in cell.ports and cell.ports["DI"].net is not None:
                print(f"marker_samplers: {names[item.first]} is fed by a LUT of its slice and stays")
                continue
            if prefix in TOWARDS_LOAD:
                anchor = load_of(cell)
            else:
                net = cell.ports["M"].net if "M" in cell.ports else None
                anchor = net.driver.cell if net is not None else None
            if anchor is None or str(anchor.bel) in ("None", ""):
                raise SystemExit(f"marker_samplers: no placed anchor for {names[item.first]}")
            source = location(str(anchor.bel))
            clock = clock_of(cell)
            bel_before, strength = cell.bel, cell.belStrength
            ctx.unbindBel(bel_before)
            ranked = sorted((abs(x - source[0]) + abs(y - source[1]), tile) for tile in tiles
                            for x, y in [location(tile)])
            placed = None
            for distance, tile in ranked:
                if not tile_clocks(tile) <= {clock}:
                    continue
                for site in sorted(tiles[tile]):
                    if not all(ctx.checkBelAvail(bel) for bel in slices[site]):
                        continue
                    ctx.bindBel(f"{site}.FF0", cell, strength)
                    if ctx.isBelLocationValid(str(cell.bel), False):
                        placed = distance
                        break
                    ctx.unbindBel(cell.bel)
                if placed is not None:
                    break
            if placed is None:
                ctx.bindBel(bel_before, cell, strength)
                print(f"marker_samplers: no free slice for {names[item.first]}, left in place")
                continue
            moved.append((names[item.first], placed))
    for name, distance in moved:
        print(f"marker_samplers: {name} placed {distance} tiles from its anchor")
    if not moved:
        print("marker_samplers: no marker sampler in this design")


marker_samplers(ctx, canonical_names(ctx))
