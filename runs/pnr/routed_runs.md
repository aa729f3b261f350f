# Routed runs

nextpnr-ecp5 0.11.1, `--85k --package CABGA756 --speed 8 --placer static
--router router2`, the constraints of `constraints/`, seed 1, no allow-fail
option, no time limit unless given, seed 1 unless given. These runs follow the
four of `first_full_runs.md` and decided the flip-flop cut, the multiplier
block rule and the multiplier rows.

## Run 5: the netlist of run 4 without a time limit

Variant A and B of commit 61ee899, router2 left to run.

| Router2 iteration | 1      | 10     | 11     | 19     | 32  | 37    |
|-------------------|--------|--------|--------|--------|-----|-------|
| A overused wires  | 76,567 | 10,622 | 10,134 | 13,699 | -   | -     |
| B overused wires  | 73,612 | 4,646  | 3,922  | 1,483  | 886 | 1,018 |

Both were stopped. A diverged from iteration 12, B had stalled between 900
and 1,000 for ten iterations. The congestion heat map of variant A
(`--router2-heatmap`) put the overuse in bands around the multiplier rows
(rows 55 to 61 round row 58, 33 to 35 round row 34) and the EBR row 70, and
the nets of the six predictor lanes led the congestion list:

```
4469 pass1.g_predict.predict_lane
4414 pass2.g_predict.predict_lane
 637 pass2.g_scale.scale_lane
 614 pass2.g_pulse.pulse_group
 591 pred_wdata
```

The inferred multipliers of the predictor, scaling and interpolator lanes kept
their operand and product registers in the fabric, about 68 flip-flops per
multiplier placed next to the multiplier rows, and each CFR pass kept its
11-tick sample history in 2,816 flip-flops.

## Run 6: registers inside the multipliers, history in LUT RAM

Commit f57bb3e moves the registers of those 76 multipliers into the
MULT18X18D and the sample history into distributed RAM (45,335 flip-flops in
variant A instead of 54,393). Variant A routed, the first full-size route of
the design: 69,325 overused wires at iteration 1, 3,281 at 10, 452 at 23 and 0
at iteration 140 (router2 520 s, the whole run 16 minutes).

| Resource (variant A) | Used   | Available | Percent |
|----------------------|--------|-----------|---------|
| TRELLIS_COMB         | 52,939 | 83,640    | 63 %    |
| TRELLIS_FF           | 45,335 | 83,640    | 54 %    |
| TRELLIS_RAMW         | 776    | 10,455    | 7 %     |
| DP16KD               | 111    | 208       | 53 %    |
| MULT18X18D           | 128    | 156       | 82 %    |

```
ERROR: Max frequency for clock         '$glbnet$dpd_clk': 64.80 MHz (FAIL at 122.94 MHz)
ERROR: Max frequency for clock        '$glbnet$loop_clk': 73.43 MHz (FAIL at 92.17 MHz)
ERROR: Max frequency for clock         '$glbnet$adc_clk': 60.82 MHz (FAIL at 122.88 MHz)
Info: Max frequency for clock        '$glbnet$link_clk': 151.61 MHz (PASS at 122.94 MHz)
Info: Max frequency for clock        '$glbnet$host_clk': 83.02 MHz (PASS at 61.44 MHz)
```

These figures are not valid for every path. The log also showed

```
Info: DSP: MULT18X18D 'dpd.engine.engine[4].stream_unit.multiply_k1.multiplier': Connection to CLK0 remapped to CLK1
```

for 30 multipliers. A DSP block of four multipliers has one set of CLK, CE and
RST lines, and when the placer mixes clock domains in a block nextpnr moves
the second clock to CLK1 to CLK3. The bitstream is right, but nextpnr times
every registered multiplier against CLK0, so these 30 were timed against the
other domain's clock. The report then listed crossings that do not exist
(adc_clk to dpd_clk through a predistorter multiplier) and left real
single-clock paths untimed, such as the 8.41 ns route from a predistorter
multiplier to its product register. `tools/pnrcheck.py` now fails a run whose
log shows such a move (check `dsp_clock`).

Counted from the detailed net timings, the endpoints over their period were
112 on loop_clk (pulse table writes, interpolator and predictor multiplier
inputs), 1,557 on dpd_clk (monitors 602, predistorter registers 263,
predistorter address enables 45) and 89 on adc_clk (the second decimator's
sum). The worst paths:

| Clock    | Path                                                                  | Delay    |
|----------|-----------------------------------------------------------------------|----------|
| adc_clk  | decimator multiplier, 38-bit three-product sum and saturation, `out_i` | 16.44 ns |
| dpd_clk  | `reference_stream` through the 16:1 capture selection, 8.24 ns route  | 15.43 ns |
| loop_clk | interpolator pre-add to a multiplier 98 columns away (7.17 ns route)   | 13.62 ns |

## Run 7: one clock domain per multiplier region

Each domain's multipliers were held in placement regions of whole blocks (the
predistorter's 44 in row 10, the loop's 76 in rows 34 and 58, the
observation's 8 in row 34). Router2 converged half as fast as in run 6 (6,900
overused wires at iteration 10 against 3,281, 4,536 at iteration 17), because
the loop's multipliers and their logic were pressed into two rows, and the
runs were stopped.

## Run 8: multipliers moved into blocks of their own clock after placement

The pre-route script `flow/dsp_blocks.py` gives each block to the clock of
most of its multipliers and moves the others to the nearest free site of a
block of their clock (10 moves in variant A, 7 in B). Both runs stopped in
the global router:

```
ERROR: failed to route HPBX0300 to X106/Y34/MULT18_1.CLK0
```

nextpnr had already moved the second clocks to CLK1 at the end of placement,
so a moved multiplier still had the other domain's clock on CLK0. The script
now also assigns the CLK, CE and RST lines of every used block again, with the
block's clock on CLK0, and rewrites the register parameters to match. On a
test design of twelve multipliers in two clocks, scattered so that blocks
mixed them, four moved, every multiplier ended on CLK0 with its own clock, the
design routed and no multiplier path was reported between the clocks.

## Run 9: one CFR pass a multiplier row

The netlist of commit 132efa5 (the RTL of 59c6a0a), which adds the pipelined
observation unit, monitors and register writes to that of run 6. Several runs
ran side by side on a loaded machine.

| Run | Flow | Variant, seed | Result |
|-----|------|---------------|--------|
| 9a | two passes, marker region | A 1, 3 | router2 rising, 16,278 and 14,235 overused wires at iterations 9 and 12, stopped |
| 9b | two passes, marker region | A 2, 4 | static legaliser not finished after 40 minutes, stopped |
| 9c | two passes, marker region | B 1 to 4 | router2 between 6,912 and 13,836 at iterations 9 to 15 and rising, stopped |
| 9d | one pass, DSP block check before routing | A 1 | 10,119 at iteration 10, 13,762 at 18, stopped |
| 9e | one pass, DSP block check before routing | B 1 | 5,200 at iteration 14, 8,393 at 31, stopped |
| 9f | router1 on the placements of 9d and 9e | A, B | 66,796 and 24,182 arcs still unrouted after 383,000 and 379,000 iterations (40 minutes), stopped |
| 9g | as 9d, netlist of run 6 | A 1 | routed at iteration 72 |
| 9h | as 9d, multiplier rows | A 1 | **routed** at iteration 92, router2 389 s |
| 9i | as 9d, multiplier rows | B 2 | **routed** at iteration 65, router2 358 s |
| 9j | as 9d, multiplier rows | B 1 | 440 at iteration 41, converging |
| 9k | as 9d, multiplier rows | A 2 | 4 overused wires from iteration 79 to 126, stopped |
| 9l | multiplier rows and marker region | A 1 | static legaliser not finished after 20 minutes, stopped |

The router2 heat map of run 9e's placement at iteration 6 put the predictor
lanes of both passes at the top of the congestion list, and within them the
product nets of the multipliers (`k1_0`, `sq_i`, `k1_1`, `sq_q`, `k2_0`, `k3_0`)
ahead of their operands:

```
5520 pass2.g_predict[].predict_lane
5039 pass1.g_predict[].predict_lane
2175 pass2.g_pulse[].pulse_group
1040 dpd.engine.engine[]
1019 interp.g_engine[].engine
```

The placements differed in where the multipliers went. Row 58 held both
passes in the diverging runs, and the passes in different rows in the run
that routed:

| Run | Row 10 | Row 34 | Row 58 |
|-----|--------|--------|--------|
| 9d (A, diverged) | dpd 17, monitors 7, interp 3, pass 1 5, pass 2 2 | dpd 15, interp 12, monitors 1, obs 5, pass 1 7, pass 2 5 | dpd 4, interp 1, obs 3, pass 1 18, pass 2 23 |
| 9e (B, diverged) | dpd 17, monitors 8, interp 3, obs 3 | dpd 19, interp 12, obs 5, pass 1 3, pass 2 2 | interp 1, pass 1 25, pass 2 26 |
| 9g (A, routed) | dpd 6, monitors 8, obs 1, pass 1 2, pass 2 24 | dpd 16, interp 3, obs 4, pass 1 15, pass 2 6 | dpd 14, interp 13, obs 3, pass 1 13 |

Runs 9h to 9l hold each unit's multipliers to one row by a pre-place script
(pass 1 and the interpolators in row 58, pass 2 and the observation receiver
in row 34, the predistorter and monitors in row 10). This is now the flow's
table `flow/dsp_rows.tsv`. The marker region was dropped from the variant
runs after runs 9b and 9l.

Figures of runs 9h (A) and 9i (B), `tools/pnrcheck.py` on their reports:

| Item | Variant A (9h) | Variant B (9i) |
|------|----------------|----------------|
| LUT4 | 51,861 (62.0 %) | 51,771 (61.9 %) |
| Flip-flops | 46,656 (55.8 %) | 43,881 (52.5 %) |
| EBR | 111 (53.4 %) | 109 (52.4 %) |
| MULT18X18D | 128 (82.1 %) | 124 (79.5 %) |
| link_clk, target 122.88 MHz | 125.31 | 127.70 |
| adc_clk, 122.88 | 148.04 | 142.27 |
| dpd_clk, 122.88 | **77.72** | **81.59** |
| loop_clk, 92.16 | **88.90** | 99.94 |
| host_clk, 61.44 | 69.79 | 82.63 |
| marker_clk, 122.88 | 258.40 | 491.16 |
| hold violations | 0 | 0 |
| link_clk to dpd_clk marker crossing, bound 2.03 ns | **3.28 ns** | **3.18 ns** |
| link_clk to marker_clk marker crossing, bound 2.03 ns | **2.95 ns** | **3.75 ns** |

Every other crossing is within its bound. No multiplier clock was moved to
CLK1 to CLK3 (the DSP block check moved no multiplier). The misses come from
fan-out and distance, not logic depth:

| Clock | Worst path | Delay | Route |
|-------|------------|-------|-------|
| dpd_clk (A) | `dpd.engine.address_strobe`, 1,289 clock enables of the address history | 12.87 ns | 12.47 ns |
| dpd_clk (B) | `dpd.fifo.read_binary` to the LUT-RAM read of the tick FIFO and `dpd.fifo.head` | 12.26 ns | 11.50 ns |
| loop_clk (A) | `pass1.history_wp` to the LUT-RAM write address of the sample history | 11.25 ns | 10.49 ns |

In variant A, 134 endpoints of `dpd.engine.history_i`, 112 of
`history_address`, 96 of `history_q`, 87 of `dpd.fifo.head` and 32 each of
the predistorter registers' read and write paths arrive within 0.3 ns of the
dpd_clk period or later. These runs were made by scripts outside the flow
with the same row table; the flow's own runs follow.


## Run 10: per-group copies of the high fan-out nets, both variants on four seeds

Commit b4f532e, `make release-seeds` (flow of commit bd3e601 with the marker
sampler move of b4f532e), both variants on seeds 1 to 4, eight runs side by
side with CI on the same machine. The netlist has about 3,900 more
flip-flops than run 9 in variant A (50,532), from the copies.

| Run | Router2 | link_clk | adc_clk | dpd_clk | loop_clk | host_clk | marker_clk |
|-----|---------|----------|---------|---------|----------|----------|------------|
| target | | 122.88 | 122.88 | 122.88 | 92.16 | 61.44 | 122.88 |
| A seed 1 | routed, iteration 90, 440 s | 143.35 | 146.09 | **88.29** | 102.29 | 79.17 | **106.61** |
| A seed 2 | routed, iteration 64, 775 s | 146.39 | 131.16 | **105.08** | 93.66 | 93.15 | **115.71** |
| A seed 3 | 482 overused wires at iteration 26, 1,312 at 49, rising, stopped | | | | | | |
| A seed 4 | 1,401 at iteration 23, 2,353 at 30, rising, stopped | | | | | | |
| B seed 1 | routed, iteration 73, 386 s | 158.55 | 143.31 | **105.79** | 107.61 | 78.77 | 157.18 |
| B seed 2 | routed, iteration 349, 1,022 s | 160.36 | 131.35 | **95.20** | **62.34** | **53.42** | 177.49 |
| B seed 3 | routed, iteration 44, 354 s | 157.68 | 134.88 | **105.25** | 102.57 | 84.49 | 262.33 |
| B seed 4 | routed, iteration 64, 393 s | 167.73 | 147.02 | **107.81** | 103.82 | 92.29 | 125.44 |

No routed run has a hold violation. Against run 9, loop_clk passes on every
seed that routed in fewer than 100 iterations (88.9 MHz before, 102.3 MHz
now in variant A on seed 1), link_clk gained about 20 MHz, and dpd_clk rose
from 77.7 to between 88.3 and 105.1 MHz in A and from 81.6 to between 95.2
and 107.8 MHz in B. B seed 2 spent 349 iterations on its last few overused wires, and its
detours cost loop_clk and host_clk.

The dpd_clk misses that remain, counted from the detailed net timings:

| Variant, seed | Endpoints | Cause |
|---------------|-----------|-------|
| A 1 | 76 in `dpd.dac[].formatter` | `dpd.engine.out_strobe` reaches the four formatters through one net, 10.57 ns of route in an 11.33 ns path to `ramp_input` |
| A 1 | 27 each in `monitors.g_stream[].sample_i/q`, 37 in `energy` | the enable `pd_out_strobe` to every monitor stream |
| B 4 | 16 in `dpd.release_unit.hold_count` | `dpd.capture.marker_number`, moved by the marker step next to the link, 7.98 ns of route to the release unit |

The marker samplers, moved next to their drivers before routing, now meet
the 2.03 ns bound in most runs (1.43 to 1.96 ns), but three new misses came
with the move. In variant A the sampler-to-retime paths inside marker_clk got
long (marker_clk 106.61 MHz on seed 1, and 4.69 ns on the half-cycle path from
`sample_marker_fall` against 4.07 ns); where no empty tile was near, a
marker number register went up to 43 tiles from its driver (B seed 4, 3.12 ns
against 2.03 ns); and the lock synchronizer `dpd.capture.locked_meta`, which
the step does not move, is 3.35 ns from `clocks.link_reset.chain` (A seed 1).
The placement pictures of this run on seed 1 are `routed_a.png` and
`routed_b.png`, coloured as in the first full runs.

## Run 11: the marker step moves the whole capture chain

The marker step of run 10 put each sampler in the nearest empty tile, which
lengthened the next stage, and moved a marker number register 42 tiles in a
dense part of the device. It now moves, in this order, the samplers, the
marker number registers, the retiming registers and the aligned word, each
next to the register that feeds it, into an empty slice of a tile whose
other registers share its clock. The netlist of run 10, the same flow
otherwise, the two runs whose marker misses were worst:

| Item | A seed 1, run 10 | A seed 1, run 11 | B seed 4, run 10 | B seed 4, run 11 |
|------|------------------|------------------|------------------|------------------|
| Router2 | iteration 90 | iteration 87 | iteration 64 | iteration 69 |
| dpd_clk, 122.88 MHz | 88.29 | **103.97** | 107.81 | **117.15** |
| marker_clk, 122.88 MHz | **106.61** | 290.53 | 125.44 | 358.94 |
| loop_clk, 92.16 MHz | 102.29 | 102.42 | 103.82 | 106.34 |
| link_clk to marker_clk samplers, bound 2.03 ns | 1.92 | 1.38 | **2.16** | **2.16** |
| link_clk to dpd_clk samplers, bound 2.03 ns | 1.96 | 1.80 | 1.96 | **2.16** |
| link_clk to dpd_clk, worst path | **3.35** (`locked_meta`) | **3.35** (`locked_meta`) | **3.12** (marker number) | **2.66** (`locked_meta`) |
| marker_clk half-cycle path, bound 4.07 ns | **4.69** | pass | 3.99 | 1.39 |

The worst dpd_clk path of B seed 4 in run 10, marker number to the release
unit's hold count (9.28 ns), is gone. The lock synchronizer is fed through a
LUT and stays where the placer put it. These runs were made with the
commands of `mk/flow.mk` outside make, so that the run 10 folders were kept.


## Run 12: dpd_clk paths made register to register, monitors in row 10

The dpd_clk misses of runs 10 and 11 were about sixty groups of endpoints,
most of them control logic whose inputs came from units 30 to 100 tiles
apart: the release decisions, the register decodes, the FIFO group enables,
the formatter inputs, the monitor accumulators and the observation requests.
The formatters, swap_release and the bridge's far side (6df88c8), and the
monitors and the observation unit (a135d84), were changed first so that each
long route ends on a local register. Variant A and B on seeds 1 and 2, tree
of commit a135d84:

| Run | Router2 when stopped | Overused wires |
|-----|----------------------|----------------|
| A seed 1 | iteration 55 | 7,236, rising since iteration 25 (892) |
| A seed 2 | iteration 51 | 3,500, rising since iteration 25 (487) |
| B seed 1 | iteration 24 | 9,583 |
| B seed 2 | iteration 88 | 9,203, rising since iteration 43 (191) |

No run converged. The runs of run 11 had under 420 overused wires by
iteration 17. The utilisation hardly moved (52,085 TRELLIS_FF and 53,187
TRELLIS_COMB in A against 50,532 and 53,319). A run of A seed 1 with
`--router2-heatmap` showed the overuse in two bands: rows 6 to 16 across
columns 49 to 98, where the predistorter's multipliers sit in DSP row 10,
and rows 42 to 48 across columns 76 to 103 beside pass 2's table EBRs in row
46. By net the predistorter's product nets led (4,365), then pass 2's
predictor lanes (1,157) and the formatters (962). The monitors' multipliers
were in row 10 too, at columns 36 to 91 in run 11, up to 60 columns and 70
rows from their logic at the right edge, and each now has a register before
it and two after it, which the placer pulls toward that band (the placement
of run 12 was not written, so this was not measured). `flow/dsp_rows.tsv` now holds
the monitors to row 34, within the span of their own logic (591d053). The
runs were stopped, so they have no timing figures.

## Run 13: every dpd_clk change, monitor multipliers in row 34

Tree of commit 591d053: the changes of run 12, the register and FIFO copies
(68dda85) and the release decisions and marker output stage (4190816), with
the monitor multipliers held to DSP row 34. `make release-seeds`, four seeds
per variant side by side. Utilisation after packing: variant A 53,849
TRELLIS_COMB and 52,654 TRELLIS_FF, variant B 53,956 and 49,991.

| Clock, target | B seed 2 | B seed 3 | B seed 4 |
|---|---|---|---|
| Router2 | converged, iteration 115 | converged, iteration 91 | converged, iteration 63 |
| dpd_clk, 122.88 MHz | **112.91** | **83.61** | **118.85** |
| loop_clk, 92.16 MHz | 96.67 | **90.77** | **82.57** |
| adc_clk, 122.88 MHz | 145.37 | 134.88 | **119.29** |
| link_clk, 122.88 MHz | 147.54 | 155.86 | 145.94 |
| host_clk, 61.44 MHz | 85.30 | 84.80 | 97.16 |
| marker_clk, 122.88 MHz | 363.37 | 290.02 | 519.21 |
| link_clk to dpd_clk, bound 2.03 ns | **3.30** | **3.55** | **3.62** |
| link_clk to marker_clk, bound 2.03 ns | 1.58 | **2.04** | 1.10 |
| multipliers moved to another clock's block | 0 | 4 | 4 |

B seed 1 and all four seeds of variant A did not converge. Their overused
wires fell to a lowest value and then rose again, and they were stopped
about 55 minutes into routing:

| Run | Lowest overuse | When stopped |
|---|---|---|
| A seed 1 | 1,993 at iteration 24 | 5,592 at iteration 35 |
| A seed 2 | 1,338 at iteration 22 | 6,169 at iteration 38 |
| A seed 3 | 806 at iteration 24 | 3,028 at iteration 40 |
| A seed 4 | 487 at iteration 41 | 5,258 at iteration 62 |
| B seed 1 | 1,036 at iteration 23 | 4,393 at iteration 42 |

Of the sixty dpd_clk groups of runs 10 and 11, the routed B seeds keep only a
few. On B seed 2 the worst are the EBR output to `table_held` (8.80 ns, the
unregistered table read), the hold count's enable (8.60 ns, now a nine-bit
compare), the register block's status word reset (8.57 ns) and the release
fault events (8.16 to 8.35 ns); every other endpoint arrives by 8.1 ns.
`locked_meta` is still fed through a LUT, and the marker step leaves it,
so the link_clk to dpd_clk crossing still misses.

Row 34 now holds the multipliers of three clocks (pass 2, the observation
receiver and the monitors). On B seeds 3 and 4 the DSP block step moved
four of pass 2's multipliers a distance of 96 in its measure (a row counted
as four columns), nextpnr still remapped their clock to CLK1, the report check
fails them (`dsp_clock`), and both seeds miss loop_clk. Variant A was not diagnosed with a heatmap in this
run, so the cause of its congestion is not known.

The placement picture of B seed 2 is `run13_b.png`.

## Run 14: observation multipliers in row 10

Run 13 left three clocks in DSP row 34. The observation receiver's eight
multipliers (adc_clk) were moved to row 10, beside the predistorter and the
formatters, so that row 34 holds pass 2 and the monitors. Same netlists as run
13 (the RTL of commit 591d053), five runs side by side:

| Clock, target | A seed 1 | B seed 4 |
|---|---|---|
| Router2 | converged, iteration 108 | converged, iteration 97 |
| dpd_clk, 122.88 MHz | **111.79** | **100.45** |
| loop_clk, 92.16 MHz | 97.46 | **77.78** |
| adc_clk, 122.88 MHz | 127.52 | **116.09** |
| link_clk, 122.88 MHz | 137.74 | 136.46 |
| host_clk, 61.44 MHz | 76.91 | **61.24** |
| marker_clk, 122.88 MHz | 296.03 | 361.01 |
| link_clk to dpd_clk, bound 2.03 ns | **2.66** | **2.79** |
| link_clk to marker_clk, bound 2.03 ns | 1.71 | 1.57 |
| multipliers in a block of another clock | 8 | 8 |

A seed 3 (lowest overuse 131 at iteration 50, 2,043 at iteration 96), A seed
4 (368 at iteration 36, 2,275 at iteration 70) and B seed 3 (657 at
iteration 36, 1,910 at iteration 48) were diverging when they were stopped.
This is the first routed run of variant A on the tree of 591d053. Its worst
dpd_clk paths are the FIFO's write flag (8.94 ns), a predistorter product
register (8.79 ns) and the ramp gain (8.54 ns). On B seed 4 the worst are
the predistorter products of the engines whose multipliers the DSP block
step moved (9.95 ns). On both seeds the step moved eight multipliers and
nextpnr remapped their clock, so those paths are timed against the other
clock of their block, and the report check fails the runs for it
(`dsp_clock`). `flow/dsp_rows.tsv` keeps this arrangement, because it is the
one in which both variants route; B seed 2 of run 13 remains the best
variant B result. The placement picture of A seed 1 is `run14_a.png`.

### Run 14 read again: divider resets and the shell alone

The reports of A seed 1 and B seed 4 were checked again with the report check
of the shell placement export, without a new place and route. The two CLKDIVF
reset paths, until then seen only as port paths, were read from the arrival
time at the divider reset in the detailed net timing. That arrival counts the
routing of `left_release_clk`, which is off the global buffers, from the PLL
output to the release flop (about 3.7 ns on A seed 1):

| Crossing, bound | A seed 1 | B seed 4 |
|---|---|---|
| `left_release_clk` to `left_divider`, 2.03 ns | **8.91** (port path 5.24) | **6.39** (port path 3.08) |
| `marker_clk` to `right_divider`, 2.03 ns | **3.79** | **3.76** |

Neither run places the release flop and its inverting LUT near the divider
(A seed 1 has them at tiles (50, 17) and (14, 37) for the left divider at
(0, 46)), so the release reaches each divider one or more edge clock cycles
after the edge that the divider phase rule of the clocks chapter relies on.

`pnrcheck.py --shell-only`, given the placement lists with the first line
set to "routed" (both logs end with "Routing complete."), judged the shell
alone. These runs place the shell without regions, so 14,858 (A) and 15,570
(B) shell cells lie outside the regions, and the region check fails. Besides
the divider resets, the shell's own paths miss as follows:

| Shell paths | A seed 1 | B seed 4 |
|---|---|---|
| adc_clk, within the observation receiver | met | **8.61 ns** of 8.14 |
| host_clk, host port answer | met | **16.33 ns** of 16.28 |
| dpd_clk | **8.48 ns** of 8.14, a formatter multiplier timed against another clock | **8.15 ns** of 8.14, reset input of a bridge answer register |
| crossings within the shell, I/O paths | met | met |

No reference run with the shell regions was made, so no shell placement was
exported.

## Run 15: each clock's multipliers held to its own DSP blocks

Tree of commit f5bfd33 (RTL of 591d053 with nothing changed in the design):
every MULT18X18D, the shell's included, held before placement to a range of
whole DSP blocks of its own clock, the observation receiver and DAC
formatters 2 and 3 in row 34 beside pass 2, the monitors in row 10 with the
predistorter, and the post-placement block step reduced to a check. Variant
A on seeds 1 to 4, variant B on seeds 1 and 2, and the reference run with the
shell regions, all side by side with router2's heat map.

No block held two clocks (`dsp_blocks: ... 0 with more than one clock` on
every seed) and no log line remapped a multiplier clock, so `dsp_clock` passed
on every routed seed. nextpnr still moves a second reset net of a block to
RST1, which is correct and timed.

| Clock, MHz | A s1 | A s3 | A s4 | A s2, B s1, B s2 |
|---|---|---|---|---|
| router2 iterations | 114 | 50 | 51 | diverged, stopped at 61, 32 and 56 |
| link_clk (122.88) | 149.86 | 159.26 | 152.56 | |
| adc_clk (122.88) | 155.91 | 145.67 | 143.23 | |
| dpd_clk (122.88) | **100.22** | **96.56** | **87.94** | |
| loop_clk (92.16) | 93.69 | 106.36 | 98.78 | |
| host_clk (61.44) | 87.15 | 92.22 | 91.75 | |

Three of four A seeds routed, against one of three in run 14. The two B seeds
diverged, with the overuse in the band of columns 64 to 88 and rows 0 to 24
around the predistorter (its engine nets first, then the address unit and
pass 2's pulse groups), the band that led run 12 when the monitors were last
in row 10. A seed 2 diverged around pass 2 (columns 40 to 72, rows 16 to 40,
the predictor lanes first), whose range is now eight blocks wide.

dpd_clk is worse than in run 14 on every seed. Its worst path on all three is
the enable of `dpd.capture.marker_number_sample` from `edge_seen` (9.98 to
11.37 ns): the marker step moves the number registers and the aligned word
beside the link, and the capture logic that reads the aligned word and
enables the number stays wherever the placer put it. The capture's own
`pending` and `resolved_*` registers (8.7 to 9.7 ns) and the release unit's
output groups (`take_select`, 7.9 to 9.6 ns) follow.

Crossings: the lock path to `dpd.capture.locked_meta` now starts at the link
reset flop through `link_locked = frame_lock && !rst` (4.46 ns on A s4). The
CLKDIVF releases take 4.38 ns (left) and 3.00 ns (right) through an inverter
LUT from release logic in the link region.

The reference run with the five shell regions and the marker region did not
finish: the static placer's strict legaliser was still running after 50
minutes and the run was stopped. A trial with the heap placer stopped with
`Unable to find legal placement for cell 'link.link_locked_LUT4_Z'`.

Fixes that followed: `link_locked` leaves a flip-flop cleared by the link
reset; each divider release flop drives its reset with no LUT and is moved
beside its divider before routing, `left_release_clk` goes out on a DCCA, and
the marker and release regions are dropped, so the reference run keeps only
the shell regions.

## Run 16: stopped before routing on every seed

Tree of 2ad696d: the gain tables read through the DP16KD output registers and
the other dpd_clk changes of the predistorter side, the frame number of the
marker sampled with no enable and kept beside the edge logic, the link and
host changes of the shell, and the reference run of the shell placement made
with variant B. The reference run (variant B, seed 1, shell regions) and
variants A and B on seeds 1 to 4 with the shell placed freely were started
together.

Every run placed, and every run stopped in the pre-route script:

```
  File "<string>", line 52, in load_of
TypeError: 'nextpnrpy_ecp5.PortRefVectorIterator' object is not iterable
ERROR: Error occurred while executing Python script flow/pre_route.py
```

The step that moves each divider release flop beside its divider built the
list of the flop's loads with a comprehension over `net.users`, which the
binding does not allow. The pin test design has no divider release flops, so
the flow self-test never reached the line. No run routed, so no clock,
crossing or shell figure was measured.

The run did show that the static placer legalises the reference run of
variant B with the five shell regions: 56,492 cells strictly legalised and
the pre-route step reached 12.5 minutes after the start. The variant runs
reached it in 8 to 9 minutes. Placement estimates of dpd_clk (before
routing, not a timing result): 95.39 MHz in the reference run, 82.22 to
105.30 MHz in A and 85.71 to 99.45 MHz in B.

Fix that followed: the loads are collected in a plain loop over `net.users`,
as `flow/placement_names.py` already does (commit after 2ad696d). It has not
been run at full size.

## Run 17: stopped before routing again

Tree of 9abbff4 (f483216's loop in the pre-route step). The same nine runs
as run 16. Every run placed, the DSP block step reported no block with more
than one clock on any run (35 to 38 blocks in use), and every run stopped in
the same pre-route step:

```
marker_samplers: clocks.left_release.hold_state_TRELLIS_FF_Q drives 2 cells, expected its divider
```

The divider release flop drives the CLKDIVF reset and also the hold input of
the link domain reset (`clocks.sv`), so the step's rule of exactly one load
was wrong. Placement estimates (not timing results): dpd_clk 82.22 to
105.30 MHz, loop_clk 67.13 to 101.29 MHz, link_clk 120.21 MHz on A seed 3.

Fix that followed: the step anchors the flop on its one CLKDIVF load and
stops if there is not exactly one. The pre-route step was then run on a
design of the clocks module alone with one link input and one DAC output
pin (nextpnr default placer, the static placer asserts on a design that
small): both release flops were placed three tiles from their dividers and
the step finished.

## Run 18: the head routed on one seed, the other seeds diverged

Tree of 4bf51da (the pre-route step anchored on the CLKDIVF load). The
reference run and both variants on seeds 1 to 4 with the shell placed freely,
started together. The reference run was stopped in router2 at iteration 13
(5,104 overused wires) to restart it with the release flops fixed (below).
The variant runs that had not converged after 50 minutes were stopped with
their overuse rising.

| Run  | Router2 at the stop              | dpd_clk MHz | loop_clk MHz | Other clocks |
|------|----------------------------------|-------------|--------------|--------------|
| A s1 | iteration 37, 4,326 overused     | (82.22)     | (80.02)      | -            |
| A s2 | routed, iteration 64             | 90.11       | 97.30        | met          |
| A s3 | iteration 36, 8,405 overused     | (105.30)    | (101.29)     | -            |
| A s4 | iteration 71, 5,618 overused     | (83.93)     | (75.56)      | -            |
| B s1 | iteration 33, 8,123 overused     | (85.71)     | (84.68)      | -            |
| B s2 | iteration 34, 8,953 overused     | (89.52)     | (67.13)      | -            |
| B s3 | iteration 11, 13,870 overused    | (99.45)     | (94.83)      | -            |
| B s4 | iteration 39, 9,237 overused     | (92.60)     | (69.38)      | -            |

Figures in brackets are placement estimates. No run had a DSP block with two
clocks (35 to 38 blocks in use), so no multiplier was remapped to another
clock line.

On A seed 2 the lock crossing met its bound (1.46 ns to `sample_fall`, 1.70
ns to `marker_number_sample`, bound 2.03 ns), and the samplers of
`marker_clk` took 1.47 and 1.66 ns. The divider releases missed by a few
tens of picoseconds:

```
left_release_clk left_divider   2.06  2.06  2.03  FAIL  clocks.left_release.hold_state_TRELLIS_FF_Q -> clocks.left_divider.RST
marker_clk       right_divider  2.10  2.10  2.03  FAIL  clocks.right_release.hold_state_TRELLIS_FF_Q -> clocks.right_divider.RST
```

The pre-route step had moved the flops 26 to 34 tiles from their dividers on
every seed, because the tiles near the edge clock banks held registers of
other clocks. 184 dpd_clk endpoints missed 8.14 ns. The worst were the
release unit's group copies of its output decision, 8.2 to 11.1 ns:

```
clk-to-q  0.395 dpd.release_unit.release_due_TRELLIS_FF_Q      [91, 72]
routing   1.089 -> dpd.release_unit.release_now_LUT4_Z          [93, 68]
routing   0.842 -> dpd.release_unit.take_select_LUT4_Z          [93, 68]
routing   8.412 -> dpd.release_unit.output_group[15].select_replica_TRELLIS_FF_Q [81, 12]
```

The release unit's control sat at row 68 and its sixteen output groups beside
the predistorter's inputs at rows 12 to 19. The FIFO's head groups followed
(8.2 to 8.7 ns, the registered pop reaching the group enables), then the
observation unit's reference start (8.4 to 8.6 ns) and the predistorter's
address selection (8.26 ns). The dpd_clk logic spread over 70 rows: the
predistorter at rows 3 to 27, the FIFO groups at 4 to 19, the release
control, ramp and register block at rows 40 to 76, and the marker capture
beside the link at row 77.

Congestion: router2's heat maps at the stop put 57 to 93 % of the overuse in
columns 40 to 83 and rows 0 to 40, the band between DSP row 10 (predistorter)
and row 34 (pass 2), shared by the predistorter's 16,000 cells, pass 2's
25,000 and the FIFO groups. The overused wires were the short general
routes (H02, V02, H06, V06). Pass 2's predictor phase and load copies, the
FIFO's write pointer and the predictor table write data led the net list:

```
pass2.g_predict[0].predict_lane.phase[1],52
dpd.fifo.write_binary[3],47
pass2.g_predict[0].predict_lane.phase[0],44
pass2.g_pulse[0].pulse_group.operand_phase[1],43
pass2.load[4],38
```

Fix that followed: the reference run fixes each release flop before
placement on the free slice nearest its divider (X2/Y45 and X124/Y45, three
tiles away), which routed in 0.81 ns on a design of the clocks module alone.
The dpd_clk paths and the congestion were not changed in this run's follow-up.

## Run 19: the shell reference run diverged on every seed

Tree of c0c3738: each divider release flop fixed before placement on the
free slice nearest its divider (`floorplan: clocks.left_release.hold_state_TRELLIS_FF_Q
fixed on X2/Y45/SLICEA.FF0, 3 tiles from X0/Y46`, and X124/Y45 on the right).
`make shell-reference` (variant B, seed 1, shell regions) and, by hand with
the same command and netlist, seeds 2 to 4, then variant A with the shell
regions on seeds 1 and 2, and variant B with the heap placer and a density
limit (`--placer heap --placer-heap-beta 0.75`).

| Run | Placement | Router2 |
|---|---|---|
| B s1 (make) | legalised 56,490 cells, 20 minutes to routing | least overuse 3,462 at iteration 14, rising to 8,281 at iteration 27, stopped by the 90-minute limit |
| B s2 | legalised | 5,353 at iteration 18, rising, stopped |
| B s3 | legalised | least 1,973 at iteration 23, rising to 4,213 at iteration 31, stopped |
| B s4 | legalised | least 2,108 at iteration 19, rising to 5,028 at iteration 30, stopped |
| B, heap placer | `Unable to find legal placement for cell 'host.g_bridge[2].bridge.rdata_TRELLIS_FF_Q_30'` | - |
| A s1, A s2 | strict legaliser still running on 59,414 cells after 23 minutes, stopped | - |

Seed 1's heat map at iteration 20 put 68 % of the overuse in columns 40 to
83 and rows 0 to 40, most of it in columns 40 to 63 and rows 16 to 47 round
pass 2, with pass 2's predictor phase nets first (71 and 60 overused wires),
then its scale phases and load copies. The placement (picture
`run19_reference_b.png`, seed 1) shows the cause: 4,010 cells of pass 2's
pulse groups, its side history and its output went to the free sites of
the lower left quadrant (columns 2 to 33, rows 55 to 93, inside the
observation region, which its own cells fill to a fifth), 25 to 60 rows from
pass 2's multipliers in row 34, so that their nets cross the band that pass
2 shares with the predistorter.

No reference run routed, so no shell placement was exported, and the
divider release delay with the flops fixed beside the dividers is not known
at full size.

Not done in this run's follow-up: a region or a row assignment that keeps
pass 2's pulse groups beside its multipliers, which is the change the
placement points to. Core regions made the static legaliser slow in the
earlier trials (Floorplan chapter, Core regions), so such a region needs a
trial of its own.

A further trial moved the host region from the top band (columns 22 to 79,
rows 2 to 9) to the top left corner beside the link (columns 16 to 39, rows
2 to 20, 63 % of its LUTs), so that the top rows stay free for the
predistorter, as in the one routed run of variant A. The region table of
the trial was not committed. Variant B then legalised in about 7 minutes,
but router2 again turned after its least overuse on all four seeds: 2,836
at iteration 17 on seed 1, 3,256 at iteration 15 on seed 2, 3,740 at
iteration 14 on seed 3 and 3,052 at iteration 17 on seed 4, each rising for
ten iterations or more before it was stopped (6,397 at iteration 29 on seed
1). The overuse moved with the predistorter to columns 24 to
52 and rows 12 to 35, still round pass 2, led by a load copy of pass 2
(`pass2.g_load[2].copy.load_LUT4_C_Z`, 55 to 67 overused wires), its
predictor phases and the predictor table write data. The band that pass 2
shares with the predistorter, not the host band, is the limit.

## Run 20: router2's alternative weights

Tree of c79e7f1: router2 with `--router2-alt-weights`, which holds the
present-congestion weight constant and lets the history cost negotiate, where
the default weights double the present weight every iteration. Nothing else
changed. Both variants on seeds 1 to 4 with the shell placed freely and the
reference run, side by side. Seeds 1 and 3 of A and seed 3 of B were stopped
after 11 to 37 iterations, and the other runs except A seed 2 after 46 to 134
iterations, to give their cores to run 21.

| Run | Iterations at the stop | Least overuse (iteration) | Overuse at the stop |
|---|---|---|---|
| A s1 | 26 | 6,039 (26) | 6,039 |
| A s2 | 232, stopped by the 90-minute limit | 952 (232) | 952 |
| A s3 | 37 | 5,005 (37) | 5,005 |
| A s4 | 134 | 2,069 (130) | 2,250 |
| B s1 | 108 | 2,143 (99) | 2,329 |
| B s2 | 94 | 2,492 (87) | 2,496 |
| B s3 | 11 | 16,324 (11) | 16,324 |
| B s4 | 97 | 2,251 (86) | 2,347 |
| reference | 46 | 5,232 (46) | 5,232 |

No run routed, so no clock figure was measured. The overuse no longer turned
and rose after its least, as it did on most runs of runs 15 to 19, but fell
slowly with a noise of a few hundred wires. A seed 2 went from 2,996 at
iteration 60 to 1,372 at 160 and 952 at 232, still falling when the time
limit stopped it:

```
Info:     iter=232 wires=1217513 overused=952 overuse=952 archfail=NA
```

Router2's heat maps at the stop of A seed 4 and B seeds 1, 2 and 4 put 51 to
77 % of the overuse in rows 0 to 35 (73 to 77 % on the B seeds), the band
of the predistorter and pass 2, and 17 to 44 % in rows 36 to 59. Counted by
net, the predistorter led on all four (18 to 39 %), with its gain table reads
from EBR row 22 (`table_read`, `table_held`) and its table write data first,
then pass 2's pulse groups and predictor lanes (6 to 12 % each). The
overused wires spread over 1,317 tiles with about 2.5 each at the last
iteration of A seed 2, with no tile above 12.

A trial by hand of A seed 1 with the first release control region (tree of
ff15bce: release unit, ramp and early flags in columns 24 to 103 and rows 10
to 30) legalised in about 8 minutes and reached its least overuse, 1,453, at
iteration 57, then stayed between 1,460 and 1,600 until it was stopped at
iteration 67. At iteration 66, 55 % of its overuse lay in rows 36 to 59,
columns 48 to 111, between pass 2 and pass 1.

Fixes that followed: the multiplier rows in data order (4416b03), the
interpolators and pass 1 in row 10 and the predistorter, the monitors and
DAC formatters 2 and 3 in row 58, so that the predistorter leaves the band it
shared with pass 2; the release control region with the tick FIFO beside the
predistorter's inputs (9967b1c, moved with the predistorter in 4416b03). The
90-minute limit stops the alternative weights while they still converge, so
it is raised to four hours.

## Run 21: multiplier rows in data order, release control region

Tree of 4416b03: the interpolators and pass 1 in DSP row 10, pass 2 in row
34, the predistorter, the monitors and DAC formatters 2 and 3 in row 58, the
release unit, tick FIFO, ramp and early flags held in columns 34 to 103 and
rows 50 to 70, each divider release flop fixed beside its divider, router2
with the alternative weights. Both variants on seeds 1 to 4 with the shell
placed freely, and the reference run, side by side. Placement took 23 to 28
minutes with ten runs on the machine. The variant runs were left to run past
the 90-minute limit of their tree by stopping the `timeout` wrappers, so
that the slow convergence of run 20 could be followed.

| Run | Iterations at the stop | Least overuse (iteration) | Overuse at the stop |
|---|---|---|---|
| A s1 | 84 | 7,897 (83) | 8,042 |
| A s2 | routed at 765 | 0 (765) | 0 |
| A s3 | 455 | 591 (336) | 697 |
| A s4 | 271 | 1,488 (222) | 2,156 |
| B s1 | 355 | 1,100 (293) | 1,677 |
| B s2 | 241 | 2,689 (213) | 3,157 |
| B s3 | 278 | 2,463 (278) | 2,463 |
| B s4 | 173 | 3,092 (136) | 4,095 |

The runs other than A seed 2 were stopped 4 hours 7 minutes after the start.

Variant A seed 2 routed at iteration 765, 2 hours 40 minutes after
the start, and its config packed. Its exit status went with the stopped
wrapper, so ecppack, the picture and the report check were run by hand with
the commands of `mk/flow.mk`; the log ends normally with one error, the
loop_clk miss. Its figures against run 18's one routed
seed (A seed 2, earlier row order, no region, default weights):

| Clock, MHz | Target | Run 18 A s2 | Run 21 A s2 |
|---|---|---|---|
| link_clk | 122.88 | 141.04 | 158.88 |
| adc_clk | 122.88 | 129.67 | 152.88 |
| dpd_clk | 122.88 | **90.11** | 139.33 |
| loop_clk | 92.16 | 97.30 | **91.04** |
| host_clk | 61.44 | 92.28 | 81.77 |
| marker_clk | 122.88 | 200.24 | 265.67 |
| left_release_clk | 122.88 | 159.08 | 149.93 |

No hold violation, and every I/O budget path passed. No dpd_clk endpoint
missed, so the release control region removed the run 18 misses (the
output copies and the FIFO group enables). loop_clk missed on three
endpoints, the worst a register route across pass 2 from the threshold
register to a compare cell, and two load-copy enables at 10.46 ns:

```
clk-to-q  0.40  0.40 Source pass2.threshold_sq_TRELLIS_FF_Q_17.Q
routing   9.34  9.73 Net pass2.threshold_sq[17] (26,23) -> (100,43)
                     Sink pass2.g_compare[6].compare_t2.g_cell[8].carry_cell$CCU2_COMB1.B
```

The divider releases met their rule with the flops fixed beside the
dividers (0.81 ns each against 2.03 ns, 2.06 and 2.10 ns in run 18). Three
crossings missed:

```
link_clk   dpd_clk     2.37  1.98  2.03  FAIL  link.receiver.marker_number_TRELLIS_FF_Q_3 -> dpd.capture.marker_number_sample_TRELLIS_FF_Q_4
link_clk   marker_clk  2.22  1.83  2.03  FAIL  link.receiver.marker_state_TRELLIS_FF_Q -> dpd.capture.sample_marker_fall_TRELLIS_FF_Q
marker_clk dpd_clk     5.30  4.44  5.08  FAIL  clocks.right_release.hold_state_TRELLIS_FF_Q -> clocks.dpd_reset.chain_TRELLIS_FF_Q_1
```

The marker samplers sat 22 to 31 tiles from the marker registers (the
marker number ran from X12/Y32 to X28/Y43), where run 18 had them within
17. The right release flop, now fixed at X124/Y45 beside its divider, also
drives the dpd domain's reset hold, whose LUT and chain the placer put at
X67 (2.71 ns to the LUT, 1.73 ns on to the chain at row 7).

Every run placed, every DSP block held one clock (35 to 38 blocks in use),
and each release flop was fixed three tiles from its divider:

```
floorplan: dpd_control  LUT 2652/10640  FF 1406/10640  RAMW 138/1330  EBR 0/30  MULT 0/30
dsp_blocks: 38 blocks in use, 0 with more than one clock
marker_samplers: clocks.left_release.hold_state_TRELLIS_FF_Q fixed 3 tiles from its divider
```

Placement estimates of dpd_clk (before routing, not timing results) rose from
82.22 to 105.30 MHz in A and 85.71 to 99.45 MHz in B on the placements of runs
18 and 20, which were the same, to 100.25 to 110.56 MHz in A and 94.83 to
111.94 MHz in B. The marker samplers, moved before routing, landed 24 to 35
tiles from their anchors at the farthest, against 10 to 17 tiles on the three
seeds of run 18 read (A 1 and 2, B 1), most likely because the interpolators
and pass 1 now take the slices round the link, and on the routed seed the
marker crossings missed their 2.03 ns bound (above).

Routing fell faster than in run 20 on the seeds that can be compared (A
seed 2: 1,744 at iteration 90 and 1,269 at 120, against 2,424 and 2,595).
A seed 2 then swung between about 200 and 1,000 overused wires from
iteration 220 until it converged, and the other runs levelled higher and
swung by a few hundred wires. The heat maps moved
with the order, as the design review foresaw (Design review, D7): on A
seeds 2 and 3 and B seeds 1 and 3 the overuse lay in rows 0 to 47, with
rows 60 to 93 almost clear, and by net pass 1's pulse groups and predictor
lanes, pass 2's predictor lanes and the interpolator engines led (6 to 14 %
each), with the predistorter down to 6 to 9 %. The placement (picture
`run21_a.png`, seed 1) shows pass 1 across the top 25 rows, pass 2 below it
and spilling into the lower left quadrant, the predistorter round row 58
and the monitors at the bottom.

The reference run (variant B, shell regions and the core region) was still
in the static placer's strict legaliser 105 minutes after it began, and a
trial with the heap placer and no cell placement limit
(`--placer heap --placer-heap-cell-placement-timeout 0`) had not finished
its first analytical iteration after 70 minutes. Both were stopped, so no
shell placement was exported.

Not done in this run's follow-up, for want of a run to measure them: the
band of the two passes is now the routing limit, and the remedies left are
those of the design review (D7), a split of the upper half's units that
keeps either half under about 70 % of its LUTs, or pass 2's pulse groups
held beside row 34. The loop_clk miss needs a copy of the threshold
register beside each stream's compare cells and a load copy of its own for
the `start_power` registers, the marker crossings free
slices beside the link for the samplers (or the samplers held there before
placement, as the release flops are), and the dpd reset hold a copy of the
right release state that is not fixed beside the divider.

## Run 22, first attempt: the release copy merged away

Tree of d720971 (the threshold copies, the `start_power` load copies, a copy
of the release flop for the reset holds, the marker registers and samplers
fixed beside the link, pass 2's pulse groups held in the lower half). Every
run of both variants stopped in the pre-place step:

```
floorplan: beside row left_release names no flip-flop
```

Synthesis had merged `hold_state` with its copy into one flop named after the
copy (`clocks.left_release.hold_replica_TRELLIS_FF_Q`), because the two were
exact twins. Keep on both did not stop it (a trial of the shell synthesis with
both flops selected for keep gave the same single flop), nor did storing the
inverted level. The copy now ends a two-flop synchronizer chain of its own,
sampled from the lock without an asynchronous set, which synthesis keeps
apart (Design review, R22-1 and R22-2). The pass 2 pulse-group region was
dropped on the review's count (R22-4): its cells already lay in the lower half.

## Shell-only reference run

The reference run with the core in it never left the static placer's strict
legaliser (runs 19 and 21). It now places the shell netlist alone
(`flow/shell_netlist.py`: variant B's netlist with the 72,348 core cells of
its top removed, the eight shell instances kept). The first trial (tree of
b6fa5dd) stalled twice. The static placer's analytical phase left a fifth of
the 20 shell multipliers overlapping after 3,000 iterations, so in this run
each shell multiplier is now fixed on a site of its clock's range. Then the
strict legaliser ran for over 15 minutes on 11,380 cells, and a heap placer
trial on the same netlist stopped at once with the cause:

```
ERROR: Unable to find legal placement for cell 'clocks.right_lock_LUT4_D' of type 'TRELLIS_COMB' after 40603567 attempts
```

That LUT feeds the first flop of the new reset-hold chain through DI, so the
two must share a slice, but the LUT's name put it in the link region and the
flop's in the new `right_clocks` region. A LUT and the flip-flop it feeds
through DI, and the cells of a carry chain, now take one region (Floorplan,
Shell regions), most likely the cause of the earlier legaliser stalls as
well. With that (tree of 939eb53), `make shell-reference` placed the shell in
minutes and routed it at router2 iteration 861, 13 minutes after the start
of nextpnr, with nine other runs on the machine. Its shell-only check first failed
on nine cells outside their regions, eight multipliers, which the DSP ranges
hold outside the regions by design, and the paired LUT. With the check of
bb4f84f, which skips multipliers and accepts a LUT on a slice whose other
cell is inside its region, the same run passed and was exported:

```
Shell cells
2 CLKDIVF, 12 DCCA, 35 DP16KD, 2 ECLKSYNCB, 2 EHXPLLL, 32 IOLOGIC, 20 MULT18X18D, 9183 TRELLIS_COMB, 3 TRELLIS_ECLKBUF, 8673 TRELLIS_FF, 47 TRELLIS_IO, 10 TRELLIS_RAMW
0 not placed, 0 outside their region, 1 LUTs in the region of their slice
marker_clk       right_divider         0.81      0.81      2.03  pass    clocks.right_release.hold_state_TRELLIS_FF_Q -> clocks.right_divider.RST
18021 shell cells written to flow/shell_placement.tsv
```

| Clock, MHz | Target | Shell-only reference |
|---|---|---|
| link_clk | 122.88 | 151.58 |
| adc_clk | 122.88 | 169.06 |
| dpd_clk | 122.88 | 194.40 |
| loop_clk | 92.16 | 169.87 |
| host_clk | 61.44 | 105.69 |
| marker_clk | 122.88 | 543.48 |
| left_release_clk | 122.88 | 345.54 |

No hold violation. The worst crossing within the shell was the power-on
level into the dpd reset hold, 6.93 ns against 8.13 ns. The shell's paths to
and from the core are not timed in this run, since the core is absent. The
pre-place step of both variants (netlists of b6fa5dd, whose shell is the
same) fixed all 18,021 cells from the file, moved none of the packer's, and
fixed 33 core cells beside the shell cells that feed them or that they feed
through DI.

The placement (picture `shell_reference.png`) fills the link region and the
host band densely, keeps the observation receiver in the upper two thirds of
its region, and puts each DAC formatter pair in the inner part of its region
beside the pins.

## Run 23, first attempt: the shell placement collided with DI partners

Tree of 35d6fdf, both variants on seeds 1 and 2 with the shell placement of
the shell-only reference run. Every run passed the pre-place step (18,021
shell cells fixed, 33 DI partners fixed beside them) and then aborted in the
static placer:

```
terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
  what():  Assertion failure: ctx->checkBelAvail(bel) (/.in/nextpnr/common/place/placer_static.cc:283)
```

A scan of the BELs set before placement found seven pairs of cells given one
site, each a core flip-flop of the link's register pipe
(`link_unit_cfg_pipe.rdata_replica_*`) fixed beside the shell LUT that feeds
it through DI, on a flip-flop site that the reference run had given to a
link register (`link.receiver.number_*`, `link.receiver.hold_*`). In the
shell-only run the core flip-flop was absent, so its site was free. The
shell-only netlist now keeps the core flip-flops that shell logic feeds
through DI (32 in variant B), so the reference holds their sites, and the
reference run was repeated.

## Run 22: closure copies, marker rows, shell placed freely

Tree of b6fa5dd: the threshold copies of each stream's comparators and of
each scale lane, two `start_power` load copies, the reset-hold chain of each
divider release, the marker registers, samplers, retiming registers and
aligned word fixed at X13/Y28 before placement, the pass 2 pulse-group region
dropped. Both variants on seeds 1 to 4, shell placed freely, limit four hours.
Every run placed in about 25 minutes, every DSP block held one clock, and the
samplers were fixed 0 to 2 tiles from the marker registers. Every run then
logged

```
ERROR: post-placement validity check failed for Bel 'X12/Y27/SLICEA.K0' (no cell)
```

because the dpd_clk sampler row had put falling-edge and rising-edge
flip-flops in one tile, which nextpnr's placement check forbids. The runs
routed on, but no placement of this run is legal, so its figures are
diagnostics only. Beside tiles are now keyed by clock net, reset net and their
inversions (2c4be04), with a flow self-test case of both edges.

No run routed. B seeds 3 and 4 were stopped by hand after 2 hours 20 minutes,
to give their cores to the other runs, and the others at the limit.

| Run | Iterations at the stop | Least overuse (iteration) | Overuse at the stop |
|---|---|---|---|
| A s1 | 266 | 1,758 (231) | 2,545 |
| A s2 | 340 | 1,658 (250) | 2,356 |
| A s3 | 552 | 947 (430) | 1,387 |
| A s4 | 904 | 213 (539) | 414 |
| B s1 | 175 | 3,475 (171) | 3,823 |
| B s2 | 181 | 3,643 (181) | 3,643 |
| B s3 | 103 | 4,587 (88) | 4,908 |
| B s4 | 84 | 5,550 (74) | 5,988 |

A seed 4 fell as run 21's A seed 2 did and swung between about 200 and 1,100
overused wires from iteration 400 to the stop. Variant B fell slowly, at
about one iteration a minute. By net, at the stop of A seed 4 pass 2's
predictor lanes (11 %), the predistorter (10 %) and pass 1's pulse groups
(10 %) led, with 88 % of the overuse in rows 0 to 47. On B seed 1 pass 1's
pulse groups and the predistorter led with 15 % each, the predistorter's
share mostly the host_clk gain table writes (`table_data`, `table_address`)
from the host band to the tables in EBR rows 46 and 70, and 78 % of the
overuse lay in rows 0 to 47. The copies of this tree were not measured,
since no run routed.

## Run 23: both variants with the shell placement

Tree of 019c67b, both variants on seeds 1 and 2 with the committed shell
placement (18,021 cells fixed, 33 DI partners fixed beside them, no
collision), limit 2 hours 45 minutes. Every run placed; the samplers were
fixed 3 to 5 tiles from the marker registers, outside the full link region,
and every DSP block held one clock. With the shell fixed, pass 1 moved to the
upper right and pass 2 to the left half (pictures `run23_a.png`,
`run23_b.png`, seed 1). Router2 fell much more slowly than in run 22:

| Run | Iterations at the stop | Least overuse (iteration) | Run 22, same variant, at that iteration |
|---|---|---|---|
| A s1 | 66 | 7,941 (57) | 2,514 to 3,802 |
| A s2 | 76 | 6,757 (74) | 1,961 to 4,200 |
| B s1 | 86 | 6,351 (86) | 4,227 to 4,699 |
| B s2 | 89 | 5,584 (84) | 4,457 to 4,655 |

The runs were stopped by hand 2 hours 19 minutes after the start, when none
could converge within its limit. By net the predistorter led (10 %), then
the host port (5 to 7 %), the predictor lanes of both passes and the
interpolator engines, with the observation receiver at 4 to 5 %; 65 to 70 %
of the overuse lay in rows 0 to 47. The host and observation nets had not led
before: the shell-only reference packed the link region and the host band
densely (run record Shell-only reference run), and the core now routes round
and into those blocks. The shell check of the routed variants (`make
shell-check`) has therefore not been run.

## Run 24: fan-out copies, the shell fixed and free

Tree of c23d61a. At the stop of runs 22 and 23, router2's congestion table
by net was led by nets of very high fan-out that spread over a whole unit,
and the packed netlist of variant A confirmed them:

```
1160 pass1.g_load[2].copy.load_LUT4_C_Z      (pass 2 the same)
1120 pass1.load[0]
 608 pass1.load[3]
 560 interp.g_engine[0].engine.s3_first
 276 pass1.line_rp (each bit, through a DI LUT)
 276 dpd.fifo.write_LUT4_D_Z[0]
```

In variant A the eight interpolator engines have the same parameters and
inputs, so synthesis had merged their control into the copy of engine 0,
which drove the data path of all sixteen multipliers. Each stream, field,
antenna group or engine now has its own copy of its load strobe, select,
counter or pointer (registers named `*replica*`, kept by `flow/synth.tcl`),
the predictor table writes take one host_clk register per group of three
streams, the gain-table write bus one register per stream, and the
observation reference a twin of the predistorter output register. The
largest core nets are now the ticks into the two passes (324 and 323 sink
pins in variant A), and `tools/fanout_check.py` holds every core net of both
netlists below 330 in CI. Variant A synthesized to 25,961 LUT4, 9,748 CCU2C
and 56,220 flip-flops (25,511, 9,722 and 54,984 before), variant B to 26,135,
9,667 and 53,477.

Both variants ran on seeds 1 to 4 with the committed shell placement (18,021
cells kept on their BELs), and, in a second tree of the same commit, on
seeds 1 and 2 with the shell placed freely as in run 22. Every run placed,
every DSP block held one clock (37 or 38 blocks in use). Overuse at equal
iterations against the runs of the same seeds before the copies:

| Run | Iteration | Run 23, shell fixed | Run 24, shell fixed | Run 22, shell free | Run 24, shell free |
|---|---|---|---|---|---|
| A s1 | 20 | 11,607 | 10,353 | 7,205 | (12,955) |
| A s1 | 60 | 8,155 | 6,354 | 3,661 | - |
| A s2 | 20 | 11,014 | 10,313 | 6,172 | 11,018 |
| A s2 | 60 | 7,211 | 6,400 | 3,117 | - |
| B s1 | 20 | 10,793 | 9,634 | 7,508 | 5,873 |
| B s1 | 60 | 7,417 | 5,899 | 4,804 | 2,947 |
| B s2 | 20 | 10,409 | 8,700 | 7,889 | 7,055 |
| B s2 | 60 | 7,043 | 5,873 | 4,938 | 4,102 |

The copies took 11 to 22 % off the overuse of the fixed-shell runs at
iteration 60, and in variant B with the shell free 17 to 39 %. Fixing the
shell still costs more than the copies gained: in variant B at iteration 60
the fixed-shell runs stood 43 and 100 % above the free ones, with the extra
overuse in the observation region (2,323 overused wires against 768 in run
22 at iteration 20 of A seed 2) and the upper DAC region (1,921 against 604)
as well as spread over the rest. The shell-only placement was made without
the core, so the shell's ends of the nets to and from the core sit where the
shell's own wiring put them. In variant A the free shell did not help: A
seed 1 had 12,955 overused wires at iteration 20 against 10,353 with the
shell fixed and 7,205 in run 22, and its iterations took several times as
long, so the A figures of run 22 were not repeated on this tree. The cause
was not found.

No run converged. Seeds 3 and 4 with the shell fixed were stopped by hand
after about 50 minutes of routing, to give their cores to the free-shell runs
and the checks, and the others 2 hours 40 minutes after the start:

| Run | Shell | Iterations at the stop | Least overuse (iteration) |
|---|---|---|---|
| A s1 | fixed | 100 | 5,550 (99) |
| A s2 | fixed | 114 | 5,245 (111) |
| A s3 | fixed | 26 | 9,138 (26) |
| A s4 | fixed | 26 | 10,438 (26) |
| B s1 | fixed | 146 | 3,714 (130) |
| B s2 | fixed | 117 | 4,086 (111) |
| B s3 | fixed | 36 | 6,823 (35) |
| B s4 | fixed | 39 | 6,634 (37) |
| A s1 | free | 30 | 11,309 (30) |
| A s2 | free | 49 | 8,170 (47) |
| B s1 | free | 300 | 1,443 (202) |
| B s2 | free | 135 | 2,933 (135) |

B seed 1 with the shell free fell as run 21's A seed 2 had and then swung
between about 1,450 and 1,900 overused wires for 100 iterations. At its least,
72 % of the overuse lay in rows 0 to 47 and 16 % in the upper DAC region, and
by net pass 1 (18 %), pass 2 (16 %), the predistorter engine (13 %) and pass
1's pulse groups (11 %) led, with no single net above 13 overused wires
(`pass1.shift[1]`, `pass1.g_predict[0].predict_lane.gain_phase[0]`).

A reference run with the core, variant B's full netlist with the shell
regions and no shell placement (seeds 1 and 2), was tried beside them. Both
entered the static placer's strict legaliser on 58,543 cells and had not left
it 30 and 40 minutes later, when they were stopped. The DI pairs that stalled
the shell-only run now take one region, so that was not the cause this time,
and the legaliser gives no further figure. No shell placement was exported
from it.

## Shell-only reference run of 9d02b75

The link's sampling phase training (9d02b75) changed the shell netlist, so
`make shell-reference` was repeated. It routed at router2 iteration 318 with
every shell clock met (link_clk 158.76 MHz, host_clk 97.26 MHz), no hold
violation, every crossing within the shell inside its bound (the power-on
level into the dpd reset hold 6.93 ns against 8.13 ns), 0 cells outside their
region, and wrote 18,451 cells to `flow/shell_placement.tsv`. The three core
crossings that the shell-only netlist cannot hold were reported missing, as
before.

## Run 25: the head with its shell placement

Tree of 3fc9e05 (the RTL of 9d02b75 and the repeated shell placement), both
variants on seed 1, to show that the head places with its own shell
placement. Both kept all 18,451 shell cells on their BELs (32 and 33 DI
partners fixed beside them) and every DSP block held one clock. They were
stopped in routing 70 minutes after the start, A at iteration 47 (least 7,346
at 43) and B at iteration 70 (least 5,514 at 67), within a few per cent of
run 24's fixed-shell runs at the same iterations. The pictures of the
committed seed are `run25_a.png` and `run25_b.png` (placed, not routed).

## Run 26: compact shell regions, and the head with the shell free

Run 24 put the cost of the fixed shell in the observation and upper DAC
regions, where the shell-only placement had spread 20 % of the sites with
shell cells. The shell regions were drawn again at 45 to 65 % fill next to
their pins (15e5686): the observation logic in columns 2 to 25 and rows 47
to 69 beside the ADC pins, with its 34 EBR in rows 46 and 70 (a region may
now be the union of several table rows), and the DAC regions nine columns
wide along the right edge. The shell-only reference routed on all three
seeds tried (iterations 491, 525 and 401), every shell clock and crossing
met (seed 1: link_clk 163.16 MHz, adc_clk 139.96 MHz, dpd_clk 154.58 MHz,
host_clk 96.57 MHz, divider releases 0.81 ns), and seed 1 was exported
(e4c3ad7).

Variant A on seeds 1 to 4 with that placement did worse than run 24 at
equal iterations, and was stopped at iterations 32 to 39:

| Seed | Run 24, iteration 20 | Run 26, iteration 20 | Run 26, at the stop |
|---|---|---|---|
| A s1 | 10,353 | 12,963 | 11,691 (32) |
| A s2 | 10,313 | 12,408 | 10,477 (39) |
| A s3 | - | 12,220 | 11,303 (35) |
| A s4 | - | 11,928 | 10,418 (36) |

On A seed 4 at iteration 33 the compact observation region alone held 15 %
of the overuse (3,273 of 21,399 in router2's map by coordinate), against
282 of 7,559 on A seed 2 with the shell free, and the 8-tile blocks of
columns 16 to 23, rows 48 to 71 were the hottest of the device. Both full
ticks of the predistorter (512 data bits) end there.

Variant B stopped in the pre-place step on every seed:

```
floorplan: 1 shell placement problems, first: $PACKER_VCC, fed through DI or feeding it, needs X7/Y24/SLICEC.K1, which the file gives to link.receiver.sync_pass_LUT4_Z_4_D_LUT4_Z_2
```

The netlists are the same at that flip-flop (`link.receiver.whole`, D tied
to 1), but the packer fed the constant through M in the shell-only netlist
and through DI from its constant LUT in variant B, the case R23-2 of the
Design review foresaw. A pre-place step that moved the constant to M
(b598456) placed, but the placer then took the flip-flop along to the
constant LUT's slice and `flow/shell_kept.py` stopped the run before routing
(R27-1); the step was dropped. The runs of run 27 paired no constant with a
fixed flip-flop.

Beside these, both variants of the head (42dc197, RTL of 9d02b75) ran with
the shell placed freely on seeds 1 and 2, as the nearest thing to a routed
figure of the head. Seeds A 1 and B 2 were stopped early (A 1 took over three
minutes an iteration, 12,539 at iteration 24; B 2 3,427 at 124). The other
two came close and then swung for hundreds of iterations, and were stopped
after 4 hours 10 minutes of routing:

| Run | 20 | 60 | 100 | Least (iteration) | At the stop |
|---|---|---|---|---|---|
| A s2, shell free | 5,333 | 2,082 | 1,660 | 136 (658) | iteration 1,616 |
| B s1, shell free | 5,079 | 2,091 | 1,249 | 78 (1,208) | iteration 1,672 |

Neither routed, so the head has no clock figure from them either.

## Run 27: the observation's source pipeline beside the predistorter

The three stages that pick the captured stream from the predistorter's
input and output ticks moved unchanged into a module of their own
(`obs_pick`, 0b040c1) with a shell region of columns 36 to 55, rows 59 to 69,
beside the release control, so that the two ticks end there and only the
two picked words and their flags cross to the observation region. The first
region, columns 36 to 49, was 82 % full in LUTs and was widened before the
reference ran (d572e75). The shell-only reference routed on seeds 1 and 2
(iterations 348 and 329; seed 1 link_clk 156.27 MHz, dpd_clk 180.93 MHz,
adc_clk 156.27 MHz, every crossing met), and so did one with the earlier wide
observation and DAC regions and the new region (iteration 363). Both were
exported, and both variants ran on seeds 1 and 2 with each (`c` compact
regions, tree of b8ad246; `w` wide regions, tree of 5f6b1a0). No run needed a
constant moved and every run kept all 18,453 shell cells.

Overused wires at equal iterations, with the fixed-shell runs of run 24 (tree
of c23d61a, wide regions, the shell-only placement of that shell) for
comparison:

| Run | 20 | 40 | 60 | 100 | Least (iteration) |
|---|---|---|---|---|---|
| A s1, run 24 | 10,353 | - | 6,354 | - | 5,550 (99) |
| A s1, c | 10,303 | 7,225 | 6,360 | 5,403 | 4,618 (166) |
| A s1, w | 9,834 | 7,245 | 6,427 | 5,307 | 4,473 (172) |
| A s2, run 24 | 10,313 | - | 6,400 | - | 5,245 (111) |
| A s2, c | 11,173 | 9,180 | 7,776 | 7,563 | 6,936 (135) |
| A s2, w | 12,129 | 9,468 | 8,273 | 6,862 | 6,777 (101) |
| B s1, run 24 | 9,634 | - | 5,899 | - | 3,714 (130) |
| B s1, c | 10,729 | 8,216 | 7,939 | 6,875 | 6,337 (126) |
| B s1, w | 9,386 | 7,334 | 6,244 | 5,224 | 4,351 (181) |
| B s2, run 24 | 8,700 | - | 5,873 | - | 4,086 (111) |
| B s2, c | 10,187 | 8,232 | 7,585 | 6,574 | 6,095 (122) |
| B s2, w | 21,784 | 20,291 | - | - | 20,239 (36) |

The source pipeline region took the compact regions back to about the
figures of run 24 in variant A, and the wide regions with it were no better
than run 24 either, B seed 2 of `w` far worse on its placement. The nets
into the source pipeline still led after the passes and the engine: on A
seed 1 of `w` at iteration 20, `pd_observe` 878 and `pd_in` 770 of 20,056
in router2's table by net, against none of either in the free run. Every
unit's nets were about twice as congested as with the shell free (pass 1
2,733 against 1,311, the engine 2,536 against 1,138, the predictor lanes
1,527 and 1,364 against 659 and 915, A seed 2 free for comparison). The
landed tree keeps the wide regions with the source pipeline region and the
`w` shell placement (f5f4021), whose pre-place step fixes all 18,453 shell
cells in both variants.

## Run 28: the host port at the bottom edge

Runs 26 and 27 left the whole core about twice as congested as with the
shell free, and the host band sits in rows 2 to 9 above the multipliers of
pass 1 and the interpolators in row 10. The host port's logic moved to a
region of columns 34 to 84, rows 83 to 93 (46 % of its LUTs), its SPI target
to columns 34 to 47, rows 2 to 5 beside the pins, with the wide regions and
the source pipeline region (tree of 2285725). The shell-only reference
routed at iteration 322 with every shell clock and crossing met and the SPI
port paths within 8 ns (host_clk 108.61 MHz). A seed 2 stayed in the static
placer at 15.7 % multiplier overlap for over an hour and was stopped.

| Run | 20 | 40 | 60 | 100 | Least (iteration) |
|---|---|---|---|---|---|
| A s1 | 10,791 | 9,106 | 8,138 | - | 7,635 (70) |
| B s1 | 9,132 | 6,687 | 5,766 | 5,005 | 4,720 (113) |
| B s2 | 11,020 | 8,421 | 7,951 | - | 7,321 (78) |

B seed 1 came out as B seed 1 of run 27 `w`, A seed 1 was the worst A run
of runs 27 and 28, and B seed 2 no better than before, so the move was not
kept.

## Fixed or free: the shell fixed where the free run put it

To part the cost of fixing the shell from the cost of where the shell-only
run put it, variant B seed 1 of run 26's free-shell runs (tree of 42dc197)
was run again with every shell cell fixed on the BEL that that free run's
placement had given it (11,420 of its 18,286 fabric shell cells lie outside
the shell regions there, so this is a diagnostic, not a shell placement).
The same netlist, the same seed:

| Run | Placer wirelength | 20 | 40 | 60 | 100 |
|---|---|---|---|---|---|
| shell free | 504,110 | 5,079 | 3,070 | 2,091 | 1,249 |
| shell fixed where the free run put it | 556,458 | 8,287 | 5,698 | 5,105 | 4,771 |
| shell fixed from the shell-only reference (run 27 `w`) | 608,035 | 9,386 | 7,334 | 6,244 | 5,224 |

The run was stopped at iteration 131 with 4,120 overused wires at its
least (iteration 128), where the free run had 1,315.

Fixing the shell cells costs the static placer about 10 % of wirelength and
most of the router's excess even where the cells stand where it had put them
itself; the blind placement of the shell-only run adds about as much again.
Regions, the source pipeline and the host band moved only the second share.
The cause inside the placer was not found. Two ways remain that keep the
placement identical in both variants: a placer that treats the fixed shell
as it treats its own cells (the heap placer did not finish with the regions
in run 21), and a core flow that starts from a free placement and then
brings the shell onto its reference BELs with the core around it kept.

The heap placer was tried once on the landed tree (f5f4021, variant B seed 1,
shell fixed from its file, `--placer heap`). It placed in about 12 minutes
with a final wirelength of 779,904 against 608,035 for the static placer on
the same shell placement, and router2 had 32,236 overused wires at iteration
9, about twice the static runs, so it was stopped.

## Run 29: the shell taken from a free placement of the whole design

Tree of 422bbc7 (the RTL of 0b040c1). Runs 22 to 28 had shown that placing
the core around a fixed shell cost the static placer about a tenth of its
wirelength, and that the shell-only placement stood far from where the placer
put the same cells with the core. Both variants were placed freely on seeds 1
and 2, placement only (`flow/place_only.py`). Their shells lay close together,
in Manhattan tiles per shell cell:

| Placements compared | Median | 90th percentile |
|---|---|---|
| A seed 1, B seed 1 | 8 | 20 |
| A seed 1, B seed 2 | 7 | 20 |
| A seed 1, A seed 2 | 6 | 15 |
| B seed 1, B seed 2 | 4 | 13 |
| A seed 1, shell-only reference of 8d91057 | 22 | 103 |

The shell of each free placement was then exported as a shell placement and
runs were made from it in three ways: the core bound where its own free
placement had put it (the placement the shell came from, or another seed's
with the groups that the shell displaced shifted), or the core placed by the
static placer around the fixed shell as before. Placer wirelength after the
refinement, and router2's overused wires at equal iterations:

| Run | Shell from | Core | Wirelength | 20 | 60 | 100 | Least (iteration) |
|---|---|---|---|---|---|---|---|
| A s1 | A s1 | its own start | 521,427 | 4,839 | 1,573 | 950 | routed (515) |
| B s1 | B s1 | its own start | 511,849 | 6,575 | 3,067 | 2,344 | 1,887 (140), stopped |
| B s1 | A s1 | static placer | 559,475 | 6,806 | | | |
| B s2 | A s1 | static placer | 561,893 | 7,766 | | | |
| A s2 | A s1 | static placer | 582,843 | | | | |
| B s1 | A s1 | its own start, 8,662 cells shifted | 629,075 | | | | stopped in the refinement |
| B s2 | A s1 | its own start, 8,829 cells shifted | 626,419 | | | | stopped in the refinement |
| A s2 | A s1 | its own start, 10,072 cells shifted | 635,816 | | | | |
| A s1 | B s1 | its own start, 7,810 cells shifted | 621,072 | 7,791 | | | stopped |

Variant A on seed 1, with the shell and the core where its own free placement
put them, routed at router2 iteration 515 after 29 minutes of routing, the
first routed run of the head. Its clocks:

| Clock | Target MHz | Achieved MHz | Result |
|---|---|---|---|
| link_clk | 122.88 | 160.23 | pass |
| adc_clk | 122.88 | 152.30 | pass |
| dpd_clk | 122.88 | 101.09 | fail |
| loop_clk | 92.16 | 102.66 | pass |
| host_clk | 61.44 | 91.38 | pass |
| marker_clk | 122.88 | 315.06 | pass |
| left_release_clk | 122.88 | 122.82 | fail (half cycle) |

Every crossing of `flow/crossings.tsv` met its bound (the lock into dpd_clk
1.20 ns and the marker 0.97 ns against 2.03 ns, the CLKDIVF releases 0.81 ns),
no hold time was violated, and the SPI port paths met their budget. loop_clk,
which missed in run 21 (91.04 MHz), met with 10 % to spare. The dpd_clk path
crossed the device once, from the trim read decode to the trim write strobes:

```
clk-to-q  0.40  0.40 Source dpd.registers.trim_addr_replica_TRELLIS_FF_Q_3.Q
routing   0.71  1.11 Net dpd.registers.trim_addr_replica[5] (23,87) -> (23,87)
routing   5.66  7.58 Net dpd.registers.read_trim_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D[2] (23,87) -> (116,45)
setup     0.00  9.89 Source dpd.registers.write_trim_q_TRELLIS_FF_Q_6.DI
1.29 ns logic, 8.60 ns routing
```

Synthesis had shared the compare of the trim address between the read
decode, at the read tree in the lower left, and the write strobes beside the
pending trims on the right. Arrival times summed from the routed net delays
(0.18 ns a LUT, 0.40 ns clock to output) put 22 dpd_clk endpoints over the
period: 16 trim write strobes, 4 trim read flags, one monitor answer word
select (`monitors.power_read` to `g_half[1].word_replica`) and one far-side
request register of the dpd_clk host bridge. The left release synchronizer
(`hold_sync`) reached its release flop (`hold_state`, on the falling edge) in
4.07 ns against half a period of 4.07 ns, placed 3.68 ns of route away.

Variant B with its own shell fell more slowly than A (2,344 overused wires at
iteration 100 against 950) and was stopped. Bound from its own start around
A's shell, B lost a fifth of its wirelength to the 8,662 shifted cells and
the refinement ran for more than 40 minutes, while the static placer around
A's fixed shell came within 10 % of the free wirelength and routed as B's own
placement did at iteration 20. Router2's bounding box margin widened from 3 to
8 tiles (`router2/bbMargin` in the netlist's settings) made B's iterations
faster but its overuse no lower (2,474 at iteration 100), so it was not kept.
The first free shell of B had paired the constant LUT with the shell
flip-flop `link.receiver.whole`, which A's shell placement could not hold, and
the run stopped in the pre-place step.

Fixes that followed (c926a88): the shell placement is the shell of variant
A's free start placement on the committed seed, whose run keeps that whole
placement and every other run places its core around the fixed shell; the
constant flip-flop inputs go through M in the netlist that nextpnr reads; the
trim reads have their own request copy; the release synchronizers are fixed
beside their release flops.

## Run 30: the committed shell placement on six seeds

Tree of 3647621: the shell placement and kept start from variant A's start
placement of c926a88 (trim read copy, constant inputs through M, release
synchronizers beside their flops), A seed 1 from the kept start (93,213 cells
kept, 2 shifted), the other runs with the shell fixed and the core placed by
the static placer. Every run kept the 18,453 shell cells on their BELs with 32
DI partners beside them, and every DSP block held one clock. Seeds 4 of both
variants were stopped after placement to make room for run 31, and A seeds 1
and 3 and B seeds 1 and 2 after about 50 minutes of routing, when run 31
started.

| Run | Wirelength | 20 | 60 | 100 | Least (iteration) | Stop |
|---|---|---|---|---|---|---|
| A s1 (kept start) | 521,610 | 6,014 | 3,221 | 2,577 | 2,215 (114) | iteration 146 |
| A s2 | 561,636 | 6,299 | 3,383 | 2,543 | 1,769 (265) | iteration 284, with run 31 |
| A s3 | 562,962 | 6,055 | 3,244 | 2,518 | 2,291 (143) | iteration 145 |
| B s1 | 564,362 | 7,590 | 4,041 | 3,614 | 3,034 (107) | iteration 127 |
| B s2 | 556,551 | 6,647 | 3,744 | 3,058 | 2,937 (93) | iteration 108 |
| B s3 | 560,099 | 6,710 | 3,315 | 2,288 | 1,307 (205) | iteration 397, with run 31 |

The kept start gave A seed 1 7 % less wirelength than the other seeds but no
faster routing, so the seed counts for as much as the shell's origin.

## Run 31: the committed shell placement of 3e00ffa

Tree of d902f87: the shell placement and kept start from variant A's start
placement of 3e00ffa, which adds the monitors' word select change to run 30's
RTL. The same flow as run 30 on seeds 1 to 4 of both variants, seeds 3 and 4
started 40 minutes after the others. A seed 1 kept 93,164 cells of its start
and shifted 2. Every run kept the 18,453 shell cells on their BELs, every DSP
block held one clock, and `make ci` passed 21 of 21 on the tree (16 minutes,
beside the runs).

Router2's overused wires at equal iterations, and at the stop (07:10, 3 hours
of routing for seeds 1 and 2 and 2 hours 20 minutes for seeds 3 and 4):

| Run | Wirelength | 20 | 60 | 100 | 200 | Least (iteration) | Iterations |
|---|---|---|---|---|---|---|---|
| A s1 (kept start) | 527,159 | 6,739 | 3,683 | 3,409 | | 2,603 (150) | 186 |
| A s2 | 573,386 | 7,286 | 3,401 | 2,531 | 2,378 | 1,686 (317) | 365 |
| A s3 | 565,187 | 7,246 | 4,046 | 2,725 | 2,797 | 2,213 (180) | 248 |
| A s4 | 569,484 | 7,388 | 3,997 | 3,280 | 2,783 | 2,462 (225) | 236 |
| B s1 | 567,462 | 6,335 | 3,139 | 2,242 | 1,440 | 1,261 (282) | 437 |
| B s2 | 556,112 | 7,050 | 3,141 | 2,160 | 2,047 | 1,644 (312) | 327 |
| B s3 | 558,932 | 6,598 | 3,292 | 2,476 | 1,842 | 1,526 (260) | 298 |
| B s4 | 573,109 | 7,430 | 3,634 | 2,692 | 2,662 | 2,215 (211) | 231 |

No run routed. After iteration 150 to 250 each swung by a few hundred wires
about a level of 1,300 to 2,800 overused wires, and the runs were stopped for
the records. Run 30's A seed 2 and B seed 3 ran on beside them to 2,103 and
2,062 overused wires at iterations 284 and 397 (least 1,769 and 1,307), and
were stopped with them.

Router2's history weight (`router2/histCongWeight`, 0.5 with the alternative
weights) was raised to 1.0 and 2.0 in the netlist's settings on A seed 1,
whose kept start gives the same placement each time (wirelength 527,159 in
all three). At 1.0 the overuse was 5,998 at iteration 20 against 6,739 and
4,826 at iteration 40 against 4,501; at 2.0 it was 6,922 at iteration 20, with
the iterations taking twice as long. Neither was kept.

Congestion on B seed 1 at iteration 196, by net: the predistorter engine led
(557 of 2,776 overused wire uses), then pass 2 (411) and its predictor lanes
(309), pass 1's pulse groups (174) and the tick FIFO (166). The overuse lay
in columns 40 to 95 and rows 24 to 71, round DSP row 58 and EBR rows 46 and
70, and rows below 72 were almost clear.

## Run 32: multipliers and engine RAMs fixed before placement

Run 31 left every run with 1,300 to 2,800 overused wires. Its B seed 1 was
read net by net (placement list and netlist, half-perimeter per net): nets on
a multiplier pin made 94,801 of the core's 472,409 tiles of wirelength, 15.3
tiles each. The static placer had spread the three multipliers of one
predistorter engine over up to 52 columns of row 58 and the eight of a pass 2
predictor lane over 51 columns of row 34, inside the DSP range of their
clock, so each engine's products and operands crossed the congested middle.
The predistorter engines alone made 21 % of the core's wirelength at 7.2
tiles a net.

Fixing every multiplier on a site before placement (shell ones packed from
the end of their range, the core's in name order spread over the range,
140fdcc) shortened the multiplier nets to 9 tiles but let the placer scatter
each engine's four gain tables over up to 90 columns and two EBR rows: the
start placement of variant A grew from a legalised wirelength of 633,731
(c926a88) to 647,945. The engines' RAMs were then fixed too, in EBR row 70
on the free sites nearest their multipliers (773663b, `flow/ebr_rows.tsv`),
which brought the start to 566,365. B seed 1 with the shell placement of
d902f87 and both steps placed at 541,690 against 567,462 in run 31, and
routed with 2,617 overused wires at iteration 60 and 1,939 at iteration 100
against 3,139 and 2,242.

Run 32 is the tree of 9f13a85: the shell placement and kept start taken
from A seed 1's start placement of 773663b, the host bridge's capture decided
a cycle ahead with one enable copy per register group, and both fixing
steps. Every run kept the 18,469 shell cells on their BELs. Placer
wirelength after the refinement and router2's overused wires:

| Run | Wirelength | 20 | 60 | 100 | 200 | Routed at iteration |
|---|---|---|---|---|---|---|
| A s1 (kept start) | 495,302 | 4,921 | 1,490 | 1,003 | 280 | 1,097 |
| A s2 | 508,594 | 5,173 | 1,400 | 622 | 198 | 553 |
| A s3 | 511,948 | 5,385 | 1,723 | 921 | 563 | 632 |
| A s4 | 505,500 | 4,740 | 1,271 | 499 | 120 | 714 |
| B s1 | 497,819 | 5,112 | 1,547 | 749 | 283 | 849 |
| B s2 | 492,998 | 4,815 | 1,461 | 735 | 378 | 981 |
| B s3 | 497,579 | 5,400 | 1,696 | 653 | 315 | 544 |
| B s4 | 496,477 | 4,766 | 1,404 | 683 | 331 | 556 |

Every run routed, the first with the committed shell placement and the first
of variant B since run 13, in 25 to 60 minutes of routing (A seed 1 spent
its last 500 iterations on one or two wires). Clocks in MHz (targets 122.88,
loop_clk 92.16, host_clk 61.44):

| Clock | A s1 | A s2 | A s3 | A s4 | B s1 | B s2 | B s3 | B s4 |
|---|---|---|---|---|---|---|---|---|
| link_clk | 148.30 | 156.45 | 150.53 | 153.80 | 145.12 | 146.46 | 157.55 | 142.67 |
| adc_clk | 125.72 | 145.41 | 142.07 | 140.67 | 143.62 | 126.86 | 143.16 | 147.15 |
| dpd_clk | 116.73 fail | 120.03 fail | 127.78 | 119.15 fail | 121.26 fail | 124.41 | 117.50 fail | 112.08 fail |
| loop_clk | 101.46 | 102.34 | 98.01 | 94.89 | 96.01 | 95.08 | 97.08 | 100.49 |
| host_clk | 87.10 | 100.20 | 95.43 | 80.07 | 93.23 | 94.86 | 92.69 | 88.62 |
| marker_clk | 363.11 | 363.11 | 372.30 | 363.11 | 363.11 | 363.11 | 363.11 | 363.11 |
| left_release_clk | 293.26 | 293.43 | 293.26 | 293.26 | 293.26 | 293.26 | 293.26 | 293.43 |

B seed 2 met every clock and every crossing, the first run of the head to
pass. A seed 3 met every clock but missed the lock crossing.

No hold time was violated. Every crossing met its bound but the lock into
dpd_clk, which took 2.05 to 2.26 ns with the clock to output against 2.03 ns
on A seeds 1 and 3 and B seeds 1 and 3 (1.67 ns of route on B seed 3). `flow/shell_check.py placement` on the routed pairs A seed 2
with B seed 3 and A seed 4 with B seed 4 found all 18,469 shell cells on the
same BEL in both variants, and `shell_check.py netlist` the shell modules
identical.

Arrival times summed from the routed net delays put 3 to 12 dpd_clk
endpoints of each failing run over the period, of three kinds. Trim write
strobes (A seeds 2 and 4): the trim address copy sat by the register bus at the left and its
compare reached the strobes by the formatters, 85 columns away, in one cycle:

```
clk-to-q  0.40  0.40 Source dpd.registers.trim_addr_replica_TRELLIS_FF_Q_4.Q
routing   1.23  1.63 Net dpd.registers.trim_addr_replica[14] (17,52) -> (31,48)
routing   3.82  6.13 Net ..._LUT4_Z_D_LUT4_Z_D[1] (31,48) -> (114,45)
setup     0.00  8.33 Source dpd.registers.write_trim_i_TRELLIS_FF_Q.DI
1.29 ns logic, 7.04 ns routing
```

The mute ramp of DAC formatter 3 (A seeds 1 and 4, B seeds 1, 3 and 4): the start
placement had pulled the formatter's input stage (input copies, held words,
ramp input) to columns 24 to 40, toward the engines that feed it, while its
ramp adders sat at columns 102 to 109, so the ramp input crossed 70 columns
in the shell placement itself:

```
clk-to-q  0.40  0.40 Source dpd.dac[3].formatter.ramp_input_TRELLIS_FF_Q_14.Q
routing   6.41  6.81 Net dpd.dac[3].formatter.ramp_input[14] (33,67) -> (106,67)
setup     0.00  8.92 Source dpd.dac[3].formatter.ramp_middle_TRELLIS_FF_Q_16.M
1.31 ns logic, 7.61 ns routing
```

On A seed 1 alone, six bits of the register block's answer took 8.46 ns
of route from `dpd.registers.cfg_rdata` to the answer copy of its register
pipe, a register-to-register hop that the kept start had left across the
device.

Fixes that followed (7be5f62): the trim writes take their address decoded
at the request copy, one hit register per trim, so the strobe is one AND of
two registers; the start placement holds the DAC formatters to their shell
regions (`START_HELD_REGIONS`), so the shell placement keeps each formatter
beside its pins whatever core surrounds it; and the lock synchronizer's first
flop is fixed beside `link_locked` (beside row `lock_dpd`). The answer hop of
A seed 1 was left to the new start placement.

The beside rows of 2efabc1 replaced the held regions: held to the DAC
regions, the start placement did not leave the static placer's strict
legalisation within 38 minutes, and was stopped.

## Run 33: the release tree

Tree of 7d6ff4a: run 32's flow with the trim hit decode, the lock
synchronizer beside `link_locked` and the DAC formatter input stages beside
their multipliers, and the shell placement and kept start taken from A seed
1's start placement of 2efabc1 (legalised wirelength 587,815). Formatter 3's
ramp input sits at column 107 beside its adders (column 34 in run 32).

| Run | Wirelength | 20 | 60 | 100 | 200 | Routed at iteration |
|---|---|---|---|---|---|---|
| A s1 (kept start) | 505,768 | 4,639 | 1,905 | 1,077 | 265 | 661 |
| A s2 | 516,139 | 4,665 | 1,250 | 396 | 134 | 762 |
| A s3 | 516,322 | 4,902 | 1,393 | 804 | 169 | 625 |
| A s4 | 516,225 | 5,355 | 1,680 | 822 | 316 | 913 |
| B s1 | 509,853 | 5,006 | 1,596 | 697 | 396 | 778 |
| B s2 | 511,151 | 4,662 | 1,418 | 696 | 451 | 696 |
| B s3 | 507,028 | 4,802 | 1,309 | 778 | 363 | 592 |
| B s4 | 506,085 | 4,464 | 1,834 | 894 | 215 | 719 |

| Clock | A s1 | A s2 | A s3 | A s4 | B s1 | B s2 | B s3 | B s4 |
|---|---|---|---|---|---|---|---|---|
| link_clk | 162.60 | 153.63 | 144.97 | 148.46 | 151.40 | 136.80 | 158.40 | 161.24 |
| adc_clk | 144.51 | 148.02 | 151.33 | 143.95 | 144.49 | 152.86 | 146.01 | 151.72 |
| dpd_clk | 125.94 | 129.05 | 122.76 fail | 126.33 | 131.58 | 124.36 | 123.98 | 114.97 fail |
| loop_clk | 97.48 | 104.71 | 106.22 | 107.32 | 98.78 | 95.31 | 96.98 | 101.77 |
| host_clk | 90.51 | 96.39 | 92.08 | 100.07 | 98.08 | 99.48 | 94.79 | 102.72 |
| marker_clk | 302.48 | 302.48 | 302.48 | 302.48 | 302.48 | 302.48 | 302.48 | 302.48 |
| left_release_clk | 499.50 | 499.50 | 499.50 | 499.50 | 499.50 | 499.50 | 499.50 | 499.50 |

Every run routed. Six of eight met every clock and every crossing of
`flow/crossings.tsv`, the committed seed 1 of both variants among them, with
no hold violation; both seed 1 bitstreams packed (ecppack exit 0). The lock
into dpd_clk took 0.77 to 0.83 ns of route against 2.03 ns (1.67 ns in run
32). `flow/shell_check.py` found the shell modules identical and all 18,469
shell cells on the same BEL in A seed 1 and B seed 1.

A seed 3 missed dpd_clk by 0.01 ns. B seed 4 missed it on a trim read flag,
whose read address copy sat by the bus 87 columns from the flag, the read
side of the path fixed for writes in 7be5f62:

```
clk-to-q  0.40  0.40 Source dpd.registers.trim_read_addr_replica_TRELLIS_FF_Q_6.Q
routing   4.48  7.46 Net dpd.registers.read_trim_LUT4_Z_1_D_LUT4_Z_D[1] (27,45) -> (114,45)
setup     0.00  8.70 Source dpd.registers.trim_read_TRELLIS_FF_Q_1.DI
1.29 ns logic, 7.40 ns routing
```

Not run on this tree: `make release` as one target from a clean checkout
(the runs above are its place-and-route and pack stages, run by hand in a
worktree of 7d6ff4a) and the full-length simulations. The netlist run (20 of
20 checks per variant), the four-state run (9 of 9 per variant) and
coverage (97.4 % in A, 97.6 % in B) were repeated on 7d6ff4a.

## Run 34: release attempt with a new shell placement

Tree of 247d092: the trim write and read hits of the register block split
into nibble hits of the request (503a1eb), so that no more than one LUT
precedes the route from the bus to the strobes by the formatters, and a new
shell placement from A seed 1's start of 503a1eb (`make shell-reference`,
legalised wirelength 604,794 against 587,815 for the one of 2efabc1), because
A seed 1's kept start lacked the new trim cells (R29-4). `make release` was
started from a clean clone.

| Run | Wirelength | 20 | 60 | 100 | 200 | Routed at iteration |
|---|---|---|---|---|---|---|
| A s1 (kept start) | 532,287 | 6,709 | 2,798 | 1,855 | 1,454 | stopped at 423 (1,522) |
| A s2 | 536,373 | 5,777 | 2,686 | 1,812 | 1,063 | stopped at 413 (1,167) |
| A s3 | 533,499 | | | | | router2 error |
| A s4 | 535,726 | 6,572 | 2,761 | 2,195 | 1,236 | stopped at 262 (1,333) |
| B s1 | 523,186 | 5,436 | 1,610 | 850 | 324 | 1,028 |
| B s2 | 523,921 | 5,487 | 1,841 | 996 | 565 | 729 |
| B s3 | 517,540 | 5,317 | 1,518 | 1,109 | 377 | 552 |
| B s4 | 517,392 | 4,608 | 1,300 | 654 | 249 | 555 |

| Clock | B s1 | B s2 | B s3 | B s4 |
|---|---|---|---|---|
| link_clk | 146.78 | 163.08 | 148.39 | 144.26 |
| adc_clk | 138.72 | 119.72 fail | 122.17 fail | 128.68 |
| dpd_clk | 136.59 | 138.29 | 121.68 fail | 149.28 |
| loop_clk | 95.95 | 101.97 | 96.75 | 95.75 |
| host_clk | 99.20 | 98.78 | 98.32 | 93.23 |

The new shell placement cost variant A about 4 % of wirelength against run 33
and left two to three times the overuse at iteration 100 and about five times
at iteration 200.
A's overuse still stood at 1,100 to 1,500 wires after 260 to 420 iterations
and rose again between them, so the three A runs were stopped. A seed 3 stopped
at the first router2 iteration on a two-tile arc between two shell LUTs,

```
ERROR: Failed to route arc 0.0 of net 'link.loop_cfg_write_LUT4_B_D[2]', from X66/Y25/F0_SLICE to X68/Y25/D5_SLICE.
```

whose sink pin has more than eight drivers in the routing graph; its cause was
not found.

In B the trim paths no longer appeared, and dpd_clk reached 136.59 to 149.28
MHz on three seeds. The misses came from the moved shell. adc_clk missed on
the observation unit's register decode, which the new placement spread over
(13,42), (5,61) and (7,56) on its way to the reset of the read data register:

```
clk-to-q  0.40  0.40 Source adc_unit_cfg_pipe.addr_replica[1]_TRELLIS_FF_Q_13.Q
routing   2.24  5.76 Net observation.adc_cfg_write_LUT4_A_D[1] (13,45) -> (5,61)
setup     0.29  8.35 Source observation.adc_cfg_rdata_TRELLIS_FF_Q_29.LSR
1.58 ns logic, 6.77 ns routing
```

and B seed 3's dpd_clk on the register block's answer, whose status read flag
by the bus reached the answer word by the formatters in one cycle (7.46 ns of
route). The swap model check, the full-length simulations (38 of 38 runs,
1,555 checks), coverage (97.4 % and 97.6 %), the netlist runs (20 of 20 per
variant), the four-state runs (9 of 9 per variant) and the evaluation passed
in this attempt.

The shell RTL had not changed since 2efabc1, whose shell placement routed all
eight runs of run 33, and the kept start was what forced a new shell. The fix
(d14a78f) restores that shell placement and places A's committed seed around
the fixed shell like every other run, so the kept start is dropped (R29-4).

## Run 35: the shell of 2efabc1 around the nibble-hit netlist

Tree of d14a78f: run 34's RTL, the shell placement of 2efabc1 restored, and
every run placed around it, A seed 1 included, with no kept start. `make
release` from a clean clone.

| Run | Wirelength | 20 | 60 | 100 | 200 | Routed at iteration |
|---|---|---|---|---|---|---|
| A s1 | 525,767 | 6,468 | 2,611 | 1,750 | 1,183 | stopped at 471 (1,042) |
| A s2 | 527,968 | 6,286 | 2,219 | 1,884 | 979 | stopped at 523 (762) |
| A s3 | 522,447 | 6,323 | 2,470 | 1,950 | 814 | stopped at 521 (874) |
| A s4 | 520,647 | 6,231 | 2,526 | 1,718 | 872 | stopped at 614 (754) |
| B s1 | 509,925 | 4,916 | 1,503 | 895 | 264 | 637 |
| B s2 | 506,396 | 4,773 | 1,197 | 544 | 84 | 945 |
| B s3 | 505,239 | 4,934 | 1,383 | 542 | 341 | 682 |
| B s4 | 503,845 | 4,695 | 1,612 | 615 | 117 | 641 |

| Clock | B s1 | B s2 | B s3 | B s4 |
|---|---|---|---|---|
| link_clk | 159.95 | 157.58 | 158.78 | 161.26 |
| adc_clk | 152.49 | 153.70 | 149.68 | 149.77 |
| dpd_clk | 125.55 | 149.23 | 146.65 | 145.10 |
| loop_clk | 96.81 | 103.25 | 104.44 | 99.80 |
| host_clk | 94.39 | 101.43 | 95.39 | 98.71 |

Every B run met every clock and crossing with no hold violation, the first run
of all four B seeds to do so, and dpd_clk reached 145 to 149 MHz on three of
them. With the old shell the adc_clk misses of run 34 were gone. Variant A
stayed as congested as in run 34, with 750 to 1,050 wires still overused after
470 to 610 iterations, and its runs were stopped.

The cause lies in synthesis, not in the placement. The netlist of d14a78f has
205 LUT4 more in pass 1 and 181 more in pass 2 than that of 7d6ff4a (7 CCU2C
fewer in each), while the RTL of the passes is unchanged and the dpd register
block differs by a few LUTs. The mapping of the flattened design moves with any
change elsewhere, and pass 1's predictor lanes and pulse groups, the hot spot
of columns 56 to 80 and rows 8 to 24 in the router's congestion map, grew with
it. 66338f6 therefore restores the trim decode of 7d6ff4a, whose netlist
routed all eight runs of run 33, and keeps the nibble-hit decode out of the
release. Its cell counts per unit equal those of run 33's netlists.

## Run 36: release 1.0

Tree of 66338f6: the RTL of 7d6ff4a, the shell placement of 2efabc1, every run
placed around the fixed shell (A seed 1 included, no kept start). `make release`
from a clean clone into an empty build folder passed as one target in 69
minutes, with no option beyond the job counts (`RELEASE_JOBS=12 SIM_JOBS=3`).

| Run | Wirelength | 20 | 60 | 100 | 200 | Routed at iteration |
|---|---|---|---|---|---|---|
| A s1 | 513,999 | 4,831 | 1,530 | 676 | 114 | 938 |
| A s2 | 516,139 | 4,665 | 1,250 | 396 | 134 | 762 |
| A s3 | 516,322 | 4,902 | 1,393 | 804 | 169 | 625 |
| A s4 | 516,225 | 5,355 | 1,680 | 822 | 316 | 913 |
| B s1 | 509,853 | 5,006 | 1,596 | 697 | 396 | 778 |
| B s2 | 511,151 | 4,662 | 1,418 | 696 | 451 | 696 |
| B s3 | 507,028 | 4,802 | 1,309 | 778 | 363 | 592 |
| B s4 | 506,085 | 4,464 | 1,834 | 894 | 215 | 719 |

| Clock | A s1 | A s2 | A s3 | A s4 | B s1 | B s2 | B s3 | B s4 |
|---|---|---|---|---|---|---|---|---|
| link_clk | 150.88 | 153.63 | 144.97 | 148.46 | 151.40 | 136.80 | 158.40 | 161.24 |
| adc_clk | 148.35 | 148.02 | 151.33 | 143.95 | 144.49 | 152.86 | 146.01 | 151.72 |
| dpd_clk | 128.68 | 129.05 | 122.76 fail | 126.33 | 131.58 | 124.36 | 123.98 | 114.97 fail |
| loop_clk | 106.53 | 104.71 | 106.22 | 107.32 | 98.78 | 95.31 | 96.98 | 101.77 |
| host_clk | 93.00 | 96.39 | 92.08 | 100.07 | 98.08 | 99.48 | 94.79 | 102.72 |
| marker_clk | 302.48 | 302.48 | 302.48 | 302.48 | 302.48 | 302.48 | 302.48 | 302.48 |
| left_release_clk | 499.50 | 499.50 | 499.50 | 499.50 | 499.50 | 499.50 | 499.50 | 499.50 |

The core netlists equal those of run 33 unit for unit, and seeds 2 to 4 of A
and all of B repeated run 33 to the figure. A seed 1, now placed around the
fixed shell, routed at iteration 938 and met every clock. The seed rule held:
A seeds 1, 2, 4 and B seeds 1, 2, 3 met every clock, every crossing of
`flow/crossings.tsv` and hold. The marker and lock into dpd_clk and marker_clk
took 0.73 to 1.13 ns of route against 2.03 ns on every run, the CLKDIVF
releases 0.81 ns. `make shell-check` found the shell modules identical and all
18,469 shell cells on their reference BEL in A seed 1 and B seed 1, and both
seed 1 bitstreams packed. The misses are those of run 33: A seed 3 on the trim
write hit (0.01 ns) and B seed 4 on the trim read flag (8.70 ns).

The other release stages on the same tree: the swap model check passed, the
full-length simulations 38 of 38 runs (1,555 checks, 245.76 MS/s in all per
variant), coverage 97.4 % in A (3,639 of 3,735 lines) and 97.6 % in B (3,653 of
3,744), the netlist runs 20 of 20 per variant, the four-state runs 9 of 9 per
variant, and the evaluation every bar. The placement pictures of seed 1 are
`run36_a.png` and `run36_b.png`.

## Run 37: the shell change of 4982637, fresh reference and ECO

The fixes of 4982637 change three shell modules (link receiver, training,
host port) and the CFR pass. yosys renamed part of the link and host
modules, so 1,919 shell cells of the new netlist had no BEL in the committed
placement, a netlist that the floorplan refuses. `make shell-reference`
placed variant A freely on seed 1 and exported a new file, and all eight runs
were started around it.

| Run | Wirelength | 20 | 60 | 100 | 200 | Last |
|---|---|---|---|---|---|---|
| A s1 | 535,544 | 5,725 | 2,720 | 1,640 | 918 | 1,153 at 291 |
| A s2 | 528,859 | 5,479 | 2,093 | 1,172 | 632 | 285 at 637 |
| A s3 | 532,609 | 5,809 | 2,091 | 1,370 | 1,072 | 663 at 305 |
| A s4 | 530,628 | 5,592 | 2,529 | 1,374 | 664 | 866 at 335 |
| B s1 | 512,372 | 4,530 | 1,187 | 656 | 394 | routed at 743 |
| B s2 | 512,591 | 5,647 | 1,625 | 975 | 347 | routed at 579 |
| B s3 | 516,367 | 5,764 | 2,429 | 1,418 | 782 | 653 at 311 |
| B s4 | 519,518 | 5,473 | 2,569 | 1,510 | 735 | 743 at 253 |

Variant A placed with 3 to 4 % more wirelength than in run 36 and routed with
about twice its overuse from iteration 60 on, the pattern of run 34. B seeds 1
and 2 routed but missed dpd_clk: seed 1 at 120.02 MHz on the trim read decode
(`dpd.registers.trim_read_addr_replica` to `trim_read_write_replica`, 1.29 ns
logic, 7.04 ns route), seed 2 at 118.93 MHz on the status answer hop
(`dpd.registers.status_read` to `read_value`, 7.65 ns route) and loop_clk at
90.79 MHz on the interpolator tick into pass 1's pulse group phase reset.

The shell's RTL changed in a few registers only, so `make shell-eco` (cd8871b)
kept the committed placement where the netlist allows: its start held 14,617
of the 18,483 shell cells on their BELs of 2efabc1's placement and left 3,866
to the placer with the core. A first ECO start that held single cells of
carry chains, DI pairs and distributed RAM slices stopped nextpnr's
refinement on an assertion (`index < length` in `relptr.h`); the ECO now
releases such a group whole. The start reached 528,199 of wirelength against
527,981 for the free start. Around the ECO placement variant A placed with
519,758 to 527,417 and had 4,474 to 5,073 overused wires at iteration 20
(run 36: 4,665 to 5,355, run 37's fresh reference: 5,479 to 5,809). Both
sets were stopped there: the fresh reference for its variant A congestion,
the ECO runs because the release tree changes the core netlist again.

The passes of variant A mapped to 4,898 and 4,866 LUT4 on 4982637 against
4,799 and 4,715 in release 1.0, with their RTL changed only in hc[16]. With
the trim decode of 503a1eb they map to 4,829 and 4,702, and that decode
closed the trim read path on every B seed of run 35, so the release tree
8c2d5c6 takes it, with the ECO placement (813be1d).

## Run 38: release attempts on 813be1d

Tree of 813be1d: the fixes of 4982637, the trim decode of 503a1eb and the ECO
shell placement. The first `make release` from a clean clone stopped within a
minute: the swap model check found no `rumur` on this machine (`FAIL: rumur
not found`), and make started no further job, so no synthesis ran. After
`apt-get install rumur` (`make model-install`) the second attempt ran for 48
minutes. The full-length simulations passed (38 runs, 1,563 checks), as did
the netlist run of variant A (20 of 20) and the four-state run of variant B
(19 of 19), but the evaluation had rewritten the time fields of
`runs/model/evaluation.json` in the clone, and the sub-make of `sim-gate-b`,
started after it, built the netlist testbench for revision state 1 against a
netlist synthesized with state 0. That run could only fail, and the packing
and shell check would not have started after it, so it was stopped with the
router at these figures:

| Run | Wirelength | 20 | 60 | 100 | 200 | Last |
|---|---|---|---|---|---|---|
| A s1 | 529,397 | 5,255 | 1,592 | 955 | 346 | 326 at 207 |
| A s2 | 521,817 | 5,575 | 1,649 | 1,109 | | 339 at 194 |
| A s3 | 531,641 | 5,256 | 2,017 | 1,016 | | 395 at 170 |
| A s4 | 522,379 | 4,672 | 1,550 | 619 | 397 | 243 at 249 |
| B s1 | 509,077 | 4,885 | 1,978 | 945 | 432 | 252 at 255 |
| B s2 | 512,713 | 5,158 | 1,541 | 647 | 46 | 26 at 329 |
| B s3 | 520,099 | 5,392 | 1,866 | 1,235 | | 758 at 147 |
| B s4 | 517,386 | 5,688 | 1,891 | 1,084 | 328 | 336 at 211 |

Variant A's overuse at iteration 100 (619 to 1,109) lies near run 36's (396
to 822) and well under run 37's fresh reference (1,172 to 1,640). The release
make now reads the revision once and passes it to every sub-make (3f13811).

## Run 39: the release tree d94c6c6

Tree of d94c6c6: the fixes of 4982637, the trim decode of 503a1eb, the ECO
shell placement of 813be1d, the revision read once by the release make, and
the coverage exclusions moved with cfr_pass. A first clean release of be17116
placed and routed seven of the eight seeds, every one with the figures below,
but `make cov` stopped at its first exclusion row: the hc[16] register had
moved the lines of `rtl/core/cfr_pass.sv` that the exclusions name five lines
down (`line 271 no longer reads 'end else if (s % 2 == 0) begin'`), and the
release make started no job after it. The rows were moved (d94c6c6), the
coverage report on that run's data gave the figures below, and `make release`
of d94c6c6 ran from a clean clone into an empty build folder with no option
beyond the job counts (`RELEASE_JOBS=12 SIM_JOBS=3`). Its router figures
repeat those of be17116 seed for seed. B seed 3 had not routed after 1,317
router iterations, 1 hour 50 minutes into the run, and was stopped by hand within the 4-hour limit so that the run
could be recorded, so the target ended with an error
(`build/flow/b/seed3/exit] Terminated`) after every other stage had passed.

| Run | Wirelength | 20 | 60 | 100 | 200 | Routed at iteration |
|---|---|---|---|---|---|---|
| A s1 | 529,397 | 5,255 | 1,592 | 955 | 346 | 741 |
| A s2 | 521,817 | 5,575 | 1,649 | 1,109 | 249 | 641 |
| A s3 | 531,641 | 5,256 | 2,017 | 1,016 | 254 | 901 |
| A s4 | 522,379 | 4,672 | 1,550 | 619 | 397 | 718 |
| B s1 | 509,077 | 4,885 | 1,978 | 945 | 432 | 1,152 |
| B s2 | 512,713 | 5,158 | 1,541 | 647 | 46 | 458 |
| B s3 | 520,099 | 5,392 | 1,866 | 1,235 | 659 | stopped at 1,317 (155) |
| B s4 | 517,386 | 5,688 | 1,891 | 1,084 | 328 | 947 |

| Clock | A s1 | A s2 | A s3 | A s4 | B s1 | B s2 | B s4 |
|---|---|---|---|---|---|---|---|
| link_clk | 137.53 | 143.97 | 133.74 | 148.70 | 141.96 | 144.95 | 142.09 |
| adc_clk | 146.20 | 141.24 | 150.83 | 150.44 | 141.28 | 146.33 | 146.26 |
| dpd_clk | 128.68 | 119.65 fail | 132.93 | 130.68 | 136.11 | 139.53 | 132.38 |
| loop_clk | 98.07 | 100.53 | 98.66 | 105.84 | 102.28 | 100.48 | 105.61 |
| host_clk | 92.79 | 99.11 | 88.38 | 89.91 | 100.37 | 88.75 | 96.62 |
| marker_clk | 302.48 | 302.48 | 302.48 | 302.48 | 302.48 | 302.48 | 302.48 |
| left_release_clk | 499.50 | 499.50 | 499.50 | 499.50 | 499.50 | 499.50 | 499.50 |

The seed rule held on the seven routed seeds: A seeds 1, 3, 4 and B seeds 1, 2, 4 met every clock, every
crossing of `flow/crossings.tsv` and hold. A seed 2 missed dpd_clk at 119.65
MHz on a plain route from `dpd.engine.dac_strobe_replica` to
`dpd.dac[0].formatter.strobe_replica` (0.40 ns logic, 7.96 ns route); B seed 4,
which met the clock at 132.38 MHz, has the same kind of route to formatter 3
as its worst path. B seed 3 stayed between 63 and 155 overused wires from iteration 1,000 on. No trim decode path is among the worst paths of
any run. The marker and lock into dpd_clk and marker_clk took 0.53 to 1.14 ns
of route against 2.03 ns, the CLKDIVF releases 0.81 ns. `make shell-check`
found the shell modules identical and all 18,483 shell cells on their
reference BEL in A seed 1 and B seed 1, and both seed 1 bitstreams packed.

The other release stages on the same tree: the swap model check passed, the
full-length simulations 38 of 38 runs (1,563 checks, 245.76 MS/s in all per
variant, latency 5802.6 ns in A and 4728.4 ns in B), coverage 97.4 % in A
(3,651 of 3,747 lines) and 97.6 % in B (3,665 of 3,756), the netlist runs on
the flow's netlists 20 of 20 per variant (5806.7 and 4732.5 ns), the
four-state runs 19 of 19 per variant with no unknown output sample and
traffic from 235.0 us (A) and 234.0 us (B), and the evaluation every bar
(PAR after the predistorter 7.38 to 7.42 dB, EVM 3.76 to 3.80 %). The
placement pictures of seed 1 are `run39_a.png` and `run39_b.png`.
