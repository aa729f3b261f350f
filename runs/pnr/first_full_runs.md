# First full place and route runs, variant A

nextpnr-ecp5 0.11.1, `--85k --package CABGA756 --speed 8`, constraints
`constraints/seginus_pins.lpf` and `constraints/seginus_clocks.lpf`, seed 1,
no allow-fail option. These runs decided the reset distribution and the
multiplier registers; none of them reached a routed result.

## Run 1: first integration, router1

The netlist had every unit but a stand-in for the host port (34,901 LUT4,
48,279 FF, 113 EBR, 128 MULT18X18D). The static placer took about 20 minutes
and router1 stopped converging at about 250,000 unrouted arcs after 19
minutes, so the run was stopped. router2 on the same placement plateaued at
about 24,000 overused wires from its eighth iteration and was stopped too.
The heap placer (default density and `--placer-heap-beta 0.7`) gave the same
picture. Placement estimates:

```
Info: Max frequency for clock '$glbnet$loop_clk': 46.68 MHz (FAIL at 92.17 MHz)
Info: Max frequency for clock '$glbnet$dpd_clk': 47.84 MHz (FAIL at 122.94 MHz)
Info: Max frequency for clock '$glbnet$adc_clk_p$TRELLIS_IO_IN': 67.00 MHz (FAIL at 122.88 MHz)
```

## Run 2: complete RTL, router2 with a congestion map

With the real host port, the reworked CFR pass and the registered
predistorter multipliers (24,398 LUT4, 9,730 CCU2C, 54,110 FF, 111 EBR,
128 MULT18X18D, 520 DPR16X4; 61 % of the slice logic) router2 came down to
about 3,500 overused wires by iteration 30 and then grew again. The
congestion map put the overuse in the middle of the device, where the two
CFR passes and the predistorter sit, and the congestion-by-net list was led
by the loop domain reset:

```
loop_rst,117
adc_rst,9
pass1.gain1[189],7
```

Every datapath register uses its domain reset synchronously, so each reset
was one fabric net of up to 30,000 loads, routed through the busiest part of
the device and timed as a single-cycle path.

| Clock (placement estimate) | Target MHz | Run 1 | Run 2 |
|---|---|---|---|
| loop_clk | 92.16 | 46.7 | 67.5 |
| dpd_clk | 122.88 | 47.8 | 72.7 |
| adc_clk | 122.88 | 67.0 | 70.5 |
| link_clk | 122.88 | 113.5 | 124.5 |
| host_clk | 61.44 | 96.3 | 87.3 |

## Fixes taken into the next run

- Each domain reset leaves its synchronizer through a DCCA, so nextpnr routes
  it on a primary clock net (checked on a small design: the net is promoted
  and routed as a global).
- The mixer, decimator and monitor products use the multiplier's own input
  and output registers, as the predistorter and trim already did.
- The capture records are banked with registered write and read ports per
  bank, so no register drives sixteen EBRs.
