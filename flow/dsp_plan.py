# First pass of the two-pass placement: pack, place, give every DSP block to
# one clock (flow/dsp_blocks.py) and write the multiplier sites to a file
# (DSP_PLAN_OUT), which the second pass fixes before it places the rest of
# the design.
import os

flow = os.path.join(os.getcwd(), "flow")

ctx.pack()
with open(os.path.join(flow, "floorplan.py")) as handle:
    exec(handle.read())
ctx.place()
with open(os.path.join(flow, "dsp_blocks.py")) as handle:
    exec(handle.read())

rows = []
for item in ctx.cells:
    cell = item.second
    if str(cell.type) == "MULT18X18D":
        rows.append(f"{item.first}\t{cell.bel}\n")
with open(os.environ["DSP_PLAN_OUT"], "w") as handle:
    handle.writelines(sorted(rows))
print(f"dsp_plan: {len(rows)} multiplier sites written to {os.environ['DSP_PLAN_OUT']}")
