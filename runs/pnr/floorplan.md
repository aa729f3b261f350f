# Shell floorplan and core regions

nextpnr-ecp5 0.11.1, `--85k --package CABGA756 --speed 8`, seed 1, the pin
and clock constraints of `constraints/`, no allow-fail option. Variant A was
run on one netlist throughout (the stitched netlist of `flow/synth_shell.tcl`
and `flow/synth.tcl`, RTL before the multiplier-register and capture-banking
change), so the region experiments compare like with like. Variant B was run
through `make implement-b` with the shell regions. No run routed, so no run
has an Fmax after routing, and the figures below are nextpnr's placement
estimates and router2's overuse counts.

## Shell netlist

Synthesized flat, the two variants' shells differ: `flow/shell_check.py
netlist` on the flat netlists gave

```
FAIL 3071 shell cells only in A, first ['clocks.adc_monitor.divider_TRELLIS_FF_Q_1_DI_LUT4_Z', ...]
FAIL 3081 shell cells only in B, first ['clocks.adc_monitor.active_LUT4_B_Z_LUT4_Z', ...]
```

out of about 14,200 shell cells. The shell modules are now synthesized once
on their own and read into each variant as black boxes
(`read_slang --blackboxed-module`), which makes them identical by
construction. read_slang puts the localparams and genvars of a black-boxed
module on its instances as parameters, and `hierarchy` then rejects them
("Module `dac_formatter' is used with parameters but is not parametric"), so
`flow/synth.tcl` removes them before `synth_ecp5`.

The packer numbers the carry feed-in and feed-out cells
(`$nextpnr_CCU2C_<n>`, 2,176 of them in variant A) across the whole design, so
a shell chain gets other numbers in the other variant. `flow/placement_names.py`
names them after the neighbouring chain cell. The global and edge clock
buffers are placed before the pre-place script runs, so a BEL attribute set
there has no effect on them; on the pin test design the script now moves them,
and the placement check found the one buffer it had not moved before:

```
FAIL variant A: 1 shell cells placed elsewhere, first ['$gbuf$marker_clk']
```

## Regions and placers

| Run | Placer | Regions | Placement | Router2 minimum overused wires (iteration) |
|---|---|---|---|---|
| A1 | heap | shell and overlapping core regions | stopped in legalisation at once | - |
| A2 | static | shell and overlapping core regions | legalisation of 60,642 cells unfinished when stopped at 39 min | - |
| A3 | heap | shell regions | stopped in legalisation at once | - |
| A4 | static | shell regions | legalisation unfinished at the 3,600 s limit | - |
| A5 | static | none | 23 min | 3,838 (21), 7,434 at iteration 31 |
| B1 | static | shell regions | 23 min | 4,064 (16), 4,912 at iteration 19 (2,400 s limit) |

The heap placer stopped with

```
ERROR: Unable to find legal placement for cell 'dpd_cfg_rdata_LUT4_Z_9' of type 'TRELLIS_COMB' after 10001 attempts
```

both times on an unconstrained top-level cell, and `--placer-heap-cell-placement-timeout`
did not raise the 10,000 attempts. The static placer solves without regions
and only its legaliser enforces them, searching outwards from where the
solver put each cell. Variant B with the shell regions legalised in minutes,
variant A did not within the hour. The variant runs therefore take the shell
placement as fixed cells and use the regions only in the reference run.

Placement estimates (MHz):

| Clock | Target | A, router1 baseline | A5 | B, router1 baseline | B1 |
|---|---|---|---|---|---|
| loop_clk | 92.16 | 67.5 | 85.0 | 84.9 | 62.3 |
| dpd_clk | 122.88 | 72.7 | 75.5 | 82.0 | 54.2 |
| adc_clk | 122.88 | 70.5 | 56.9 | 74.1 | 93.4 |
| link_clk | 122.88 | 124.5 | 131.5 | 144.3 | 82.3 |
| host_clk | 61.44 | 87.3 | 89.4 | 95.0 | 93.5 |

The baselines are the flat netlists with router1, which after 1,608 s (A) and
1,695 s (B) of routing still had 240,476 of 265,177 and 108,552 of 253,995
arcs unrouted when the 2,400 s limit stopped them. With the shell held at the
edges, variant B's loop, dpd and link estimates fell and its adc estimate
rose. The critical paths of these runs were not analysed.

## Congestion

router2's map of run A5 at its minimum (iteration 21): 7,701 overuse in 1,901
tiles, 83 % of it in the hottest 10 % of the tiles and 76 % in columns 32 to
95 and rows 40 to 79, which is 26 % of the device. At iteration 8, tiles
whose cells are mostly observation captures carried 4.9 overused wires each,
pass 2 2.2, host 2.1, the predistorter 1.7 and pass 1 1.1. The same map of the
earlier run with router2 on the previous netlist (minimum 2,084 overused
wires at iteration 21) put 92 % of the overuse in the hottest 10 % of the
tiles at iteration 22. The congestion is local to the centre, not spread over a full device:
the slice logic is 61 % used, and the corners and edges stay nearly free.

## Not done

The shell placement file does not exist, because no reference run has
routed. `make shell-check` and the shell part of the run check have
therefore only run on the pin test design and the checks' own tests. The core
regions in data order were not measured after routing.
