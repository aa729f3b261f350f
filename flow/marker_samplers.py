import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from placement_names import canonical_names  # noqa: E402

# The samplers of the frame marker take it from link_clk with a bound of a
# quarter period (Clock and reset plan), which nextpnr does not time, and the
# placer puts them beside the capture logic instead. Before routing each one
# moves to the nearest empty tile of the register or LUT that drives it,
# alone in its tile so that it shares no clock or control lines.

SAMPLERS = ("dpd.capture.sample_", "dpd.capture.marker_number")


def marker_samplers(ctx, names):
    tiles = {}
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) not in ("TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW"):
            continue
        tiles.setdefault(str(bel).rsplit("/", 1)[0], []).append(bel)

    def location(tile):
        x, y = tile.split("/")[:2]
        return int(x[1:]), int(y[1:])

    moved = []
    for item in ctx.cells:
        cell = item.second
        if str(cell.type) != "TRELLIS_FF" or not names[item.first].startswith(SAMPLERS):
            continue
        # a register fed through DI takes its LUT of the same slice along, so
        # only registers fed on M move
        if "DI" in cell.ports and cell.ports["DI"].net is not None:
            print(f"marker_samplers: {names[item.first]} is fed by a LUT of its slice and stays")
            continue
        driver = cell.ports["M"].net.driver.cell if "M" in cell.ports and cell.ports["M"].net is not None else None
        if driver is None or str(driver.bel) in ("None", ""):
            raise SystemExit(f"marker_samplers: no placed driver for {names[item.first]}")
        source = location(str(driver.bel))
        ranked = sorted((abs(x - source[0]) + abs(y - source[1]), tile) for tile in tiles for x, y in [location(tile)])
        placed = False
        bel_before, strength = cell.bel, cell.belStrength
        ctx.unbindBel(bel_before)
        for distance, tile in ranked:
            if not all(ctx.checkBelAvail(bel) for bel in tiles[tile]):
                continue
            ctx.bindBel(f"{tile}/SLICEA.FF0", cell, strength)
            if ctx.isBelLocationValid(str(cell.bel), False):
                placed = True
                break
            ctx.unbindBel(cell.bel)
        if not placed:
            raise SystemExit(f"marker_samplers: no empty tile for {names[item.first]}")
        moved.append((names[item.first], distance))
    for name, distance in moved:
        print(f"marker_samplers: {name} placed {distance} tiles from its driver")
    if not moved:
        print("marker_samplers: no marker sampler in this design")


marker_samplers(ctx, canonical_names(ctx))
