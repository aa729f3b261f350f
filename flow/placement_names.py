def carry_neighbour(cell, seen):
    """Named cell of the carry chain that a packer feed cell belongs to."""
    for port in ("FCI", "FCO"):
        for item in cell.ports:
            if item.first != port or item.second.net is None:
                continue
            net = item.second.net
            others = []
            if net.driver.cell is not None:
                others.append(net.driver.cell)
            for user in net.users:
                others.append(user.cell)
            for other in others:
                if other.name in seen:
                    continue
                seen.add(other.name)
                if not other.name.startswith("$nextpnr_"):
                    return other.name, port
                found = carry_neighbour(other, seen)
                if found[0] is not None:
                    return found
    return None, None


def canonical_names(ctx):
    """Cell name to a name that does not depend on the rest of the design.

    The packer numbers the carry feed-in and feed-out cells it adds across the
    whole design, so the same shell chain gets other numbers in each variant.
    Such a cell is named after the chain cell next to it instead.
    """
    names = {}
    for item in ctx.cells:
        name = item.first
        if name.startswith("$nextpnr_CCU2C_"):
            neighbour, port = carry_neighbour(item.second, {name})
            if neighbour is not None:
                suffix = name[name.index("$CCU2_COMB"):] if "$CCU2_COMB" in name else ""
                direction = "feedout" if port == "FCI" else "feedin"
                name = f"{neighbour}${direction}{suffix}"
        names[item.first] = name
    return names
