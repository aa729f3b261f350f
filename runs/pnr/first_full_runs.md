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

## Run 3: resets on primary nets, registered multipliers, both variants

Same flags, router2, with the domain resets on DCCA-driven primary nets and
every shell product registered inside its multiplier.

| | Variant A | Variant B |
|---|---|---|
| LUT4 + CCU2C | 24,520 + 9,701 | 23,698 + 9,643 |
| TRELLIS_FF | 54,393 | 51,106 |
| DP16KD, MULT18X18D, DPR16X4 | 111, 128, 520 | 109, 124, 520 |
| Slice logic (TRELLIS_COMB) | 61 % | 60 % |
| Best overuse (router2 iteration) | 5,371 (19), then rising | 2,720 (22), then rising |

| Clock (placement estimate) | Target MHz | A | B |
|---|---|---|---|
| loop_clk | 92.16 | 80.8 | 82.5 |
| dpd_clk | 122.88 | 68.6 | 75.9 |
| adc_clk | 122.88 | 85.8 | 74.4 |
| link_clk | 122.88 | 143.4 | 113.0 |
| host_clk | 61.44 | 94.6 | 82.7 |

Neither variant routed: router2 turned back up after about 20 iterations in
both, and the runs were stopped. The resets left the congestion list, and
loop_clk gained 13 MHz in the placement estimate, but dpd_clk and adc_clk
stayed far below target although every dpd and observation unit meets
164 MHz alone. Each register bus was one cycle from its bridge, near the host
port at the top, to every unit of its domain, so the buses were pipelined
next (two request registers and one answer register per unit). Placement
without a floorplan spreads the core over the middle of the device, where
the overuse sits, and that is the open item.

## Run 4: pipelined register buses, shell netlist stitched, `make implement`

`make implement-a` and `implement-b` on the current flow (shell synthesized
once, static placer, router2, 2,400 s limit). Placement took about 15 minutes
in each variant. Placement estimates and the router's state at the time of
writing:

| Clock (placement estimate) | Target MHz | A | B |
|---|---|---|---|
| loop_clk | 92.16 | 75.8 | 52.9 |
| dpd_clk | 122.88 | 83.4 | 74.2 |
| adc_clk | 122.88 | 79.1 | 58.9 |
| link_clk | 122.88 | 153.9 | 139.3 |
| host_clk | 61.44 | 83.8 | 75.4 |

| Router2 | A | B |
|---|---|---|
| overused wires | 10,622 at iteration 10 | 1,825 at iteration 49, 2,081 at 50 |

dpd_clk gained 15 MHz in variant A from the bus pipelining, but the
estimates move by as much from run to run as from the changes, and neither
variant has routed. `placed_a.png` and `placed_b.png` in this folder are the
placements of this run, one tile per pixel block coloured by the unit with
most cells in it (`tools/placement_png.py`): link blue, clocks grey, host
brown, observation purple, interpolator cyan, pass 1 orange, pass 2 red, DAC
formatters navy, predistorter and release green, monitors olive.
