import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from placement_names import canonical_names  # noqa: E402

# run as both --pre-route and --post-route, so a run stopped in the router still leaves its placement
routable = routed = 0
for item in ctx.nets:
    net = item.second
    if net.driver.cell is None or len(net.users) == 0:
        continue
    routable += 1
    if len(net.wires) > 0:
        routed += 1
stage = "routed" if routed == routable else "placed"

names = canonical_names(ctx)
rows = []
for item in ctx.cells:
    rows.append(f"{names[item.first]}\t{item.second.type}\t{item.second.bel}\n")

with open(os.environ["PLACEMENT_TSV"], "w") as handle:
    handle.write(f"# {stage}, {routed} of {routable} nets routed\n")
    handle.writelines(sorted(rows))
