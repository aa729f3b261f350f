# Every four multipliers of a DSP block share its CLK, CE and RST lines.
# nextpnr moves a second clock of a block to CLK1 to CLK3 at the end of
# placement but times every registered multiplier against CLK0, so a block
# that mixes clock domains is timed against the wrong clock. Before routing,
# each block is given to the clock that most of its multipliers use (or that
# its fixed ones use), every other multiplier moves to the nearest free site
# of a block of its own clock or of an empty block, and the CLK, CE and RST
# lines of every used block are assigned again with the clock on CLK0.

GROUPS = (("CLK0", "CLK1", "CLK2", "CLK3"), ("CE0", "CE1", "CE2", "CE3"), ("RST0", "RST1", "RST2", "RST3"))


def dsp_blocks(ctx, held_strengths, row_weight=4):
    def clock_of(cell):
        port = "CLK0"
        for name in ("REG_INPUTA_CLK", "REG_OUTPUT_CLK"):
            if name in cell.params and str(cell.params[name]) != "NONE":
                port = str(cell.params[name])
                break
        net = cell.ports[port].net if port in cell.ports else None
        return str(net.name) if net is not None else ""

    def fixed(cell):
        return int(cell.belStrength) in held_strengths

    blocks = {}
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) != "MULT18X18D":
            continue
        loc = ctx.getBelLocation(bel)
        blocks.setdefault((loc.y, loc.x - loc.z), []).append(bel)

    owner = {}
    problems = []
    for key in sorted(blocks):
        counts = {}
        held = set()
        for bel in blocks[key]:
            cell = ctx.getBoundBelCell(bel)
            if cell is None:
                continue
            clock = clock_of(cell)
            counts[clock] = counts.get(clock, 0) + 1
            if fixed(cell):
                held.add(clock)
        if len(held) > 1:
            problems.append(f"block at row {key[0]} column {key[1]} holds fixed multipliers of {sorted(held)}")
        elif held:
            owner[key] = held.pop()
        elif counts:
            owner[key] = max(sorted(counts), key=lambda clock: counts[clock])

    moves = []
    for key in sorted(blocks):
        for bel in blocks[key]:
            cell = ctx.getBoundBelCell(bel)
            if cell is None or key not in owner or clock_of(cell) == owner[key]:
                continue
            if fixed(cell):
                problems.append(f"{cell.name} is fixed in a block of {owner[key]}")
                continue
            moves.append((cell, bel, key))

    for cell, bel, key in moves:
        clock = clock_of(cell)
        best, best_cost = None, None
        for other in sorted(blocks):
            if owner.get(other, clock) != clock:
                continue
            for site in blocks[other]:
                if not ctx.checkBelAvail(site):
                    continue
                cost = abs(other[1] - key[1]) + row_weight * abs(other[0] - key[0])
                if best is None or cost < best_cost:
                    best, best_cost = (other, site), cost
        if best is None:
            problems.append(f"no free multiplier site for {cell.name} on {clock}")
            continue
        strength = cell.belStrength
        ctx.unbindBel(bel)
        ctx.bindBel(best[1], cell, strength)
        owner[best[0]] = clock
        print(f"dsp_blocks: {cell.name} moved by {best_cost} to a block of {clock}")

    print(f"dsp_blocks: {len(moves)} multipliers moved, {len(owner)} blocks in use")
    if problems:
        raise SystemExit("dsp_blocks: " + "; ".join(problems[:5]))

    for key in sorted(blocks):
        cells = []
        for bel in blocks[key]:
            cell = ctx.getBoundBelCell(bel)
            if cell is not None:
                cells.append(cell)
        for ports in GROUPS:
            # the net behind each port a parameter names, taken before any change
            wanted = []
            for cell in cells:
                uses = {}
                for item in cell.params:
                    name, value = str(item.first), str(item.second)
                    if value in ports:
                        net = cell.ports[value].net
                        uses[name] = str(net.name) if net is not None else None
                wanted.append(uses)
            nets = []
            for uses in wanted:
                for net in uses.values():
                    if net is not None and net not in nets:
                        nets.append(net)
            if len(nets) > len(ports):
                raise SystemExit(f"dsp_blocks: block at row {key[0]} column {key[1]} needs {len(nets)} {ports[0][:-1]} lines")
            for cell, uses in zip(cells, wanted):
                for port in ports:
                    if cell.ports[port].net is not None:
                        ctx.disconnectPort(cell.name, port)
                for index, net in enumerate(nets):
                    ctx.connectPort(net, cell.name, ports[index])
                for name, net in uses.items():
                    if net is not None:
                        cell.setParam(name, ports[nets.index(net)])


dsp_blocks(ctx, {int(STRENGTH_USER), int(STRENGTH_FIXED), int(STRENGTH_LOCKED)})
