import os

for item in os.environ["OOC_CLOCKS"].split():
    net, mhz = item.split("=")
    ctx.addClock(net, float(mhz))
