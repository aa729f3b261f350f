import os

# placement without routing: pack, the floorplan, the placer, then the
# placement list, for the start of a run that keeps a shell placement
ctx.pack()
with open(os.path.join(os.getcwd(), "flow", "floorplan.py")) as handle:
    exec(handle.read())
ctx.place()
placement_stage = "placed"
with open(os.path.join(os.getcwd(), "flow", "write_placement.py")) as handle:
    exec(handle.read())
