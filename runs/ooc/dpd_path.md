# dpd_path out of context

nextpnr-ecp5 0.11.1, `--85k --package CABGA756 --speed 8 --placer static
--out-of-context`, seed 1 unless stated, synthesis by flow/synth.tcl:

```
make ooc RTL_FILES=tb/unit/dpd/ooc/dpd_ooc.f UNIT=dpd_path PARAMS="VARIANT=0" \
  CLOCKS="dpd_clk=164 marker_clk=164 loop_clk=123 host_clk=82"
```

and the same with `VARIANT=1`. nextpnr places an ODDRX2F only beside a
top-level pad, so the file list replaces the primitive with a register
stand-in (tb/unit/dpd/ooc/oddrx2f_register.sv) and the paths into the
serializers are timed as paths into fabric registers. The list turns the
duplicate definition of ODDRX2F into a warning so that the stand-in is used
in place of the black box. dac_eclk drives nothing in this netlist and is not
constrained. The routes from the `word` registers to the IOLOGIC on the right
edge are timed only in the full design.

## Release and FIFO paths

Joined together, the units failed on paths between them that no unit run
sees. The first run reached 100.5 MHz on the path from the release decision
through `pop` and the FIFO `load` to the clock enable of the 274-bit head
register:

```
Info:   clk-to-q  0.40  0.40 Source release_unit.delay_count_TRELLIS_FF_Q_3.Q
Info:    routing  0.79  5.79 Net release_unit.fire (41,29) -> (51,29)
Info:    routing  1.15  8.10 Net pop (41,29) -> (54,30)
Info:    routing  1.67  9.95 Net fifo.load (54,30) -> (24,30)
Info:      setup  0.00  9.95 Source fifo.head_TRELLIS_FF_Q_205.CE
ERROR: Max frequency for clock    'dpd_clk': 100.48 MHz (FAIL at 164.02 MHz)
```

The fixes came in steps, each found by the next run:

1. `pop` is a register. The release does not use the head in the cycle of a
   pop, when the FIFO still shows the entry that was taken.
2. The release decision is registered before it selects the 274 output bits.
   The head it took is still at the FIFO head a cycle later, because the pop
   is registered. The marker-to-release offset grew by one cycle to keep the
   release at RELEASE_DELAY, and the smallest delay is now 23. The ramp
   selects its input word a cycle ahead.
3. The FIFO registers its decoded write pointer. The release registers the
   marker grid match, the loss condition and the `delay_count` tests one
   cycle ahead. The address unit counts the pair to square in a register.
4. The fill and frame of a release are stored one cycle after the release, and
   the ramp adds its five terms as 2 + 2 + 1 in the first stage.
5. The frame comparisons on the head are registered, and a new head is used
   one cycle after it is loaded. The FIFO compares its pointers a cycle ahead
   and loads at most every other cycle, so `load` starts from registers only.
   The address unit registers the picked pair before the magnitudes, which
   adds one cycle to the predistorter.
6. The release sets the tick index and expected frame at every release
   attempt, outside the fault decision.
7. The address unit registers its tap sample select a cycle ahead (the
   engine's own run, seed 1, failed at 160.8 MHz on it).
8. A fault while running closes the release through its registered event
   one cycle later. `armed` and `run` still fall in the cycle after the
   fault, and the fault is counted once.

The release testbench passes in both variants after each step, with the same
fills and the same marker-to-release delay.

## Table outputs and the final runs

After step 6, variant B passed at 168.8 MHz and variant A failed at
158.7 MHz on one EBR output:

```
Info:   clk-to-q  4.10  4.10 Source engine.engine[2].stream_unit.gain_table[3].gains.0.0.DOA14
Info:    routing  2.20  6.30 Net engine.engine[2].stream_unit.table_read[116] (120,22) -> (81,23)
ERROR: Max frequency for clock    'dpd_clk': 158.65 MHz (FAIL at 164.02 MHz)
```

The EBR has no output register in the yosys mapping and its clock-to-out
leaves 1.8 to 2.0 ns for the route to `table_held`. The 32 tables fill one
EBR row here, and the 1,088 `table_held` registers compete for the tiles
beside them, so the placer sometimes leaves one far away. The same path
failed in variant A of run 4 and variant B of run 6, and met in the other
runs from run 5 on. Seed 2 of run 8 met it and failed by 0.03 ns elsewhere
(163.1 MHz). The EBR output register (REGMODE OUTREG) would remove the
exposure, but it needs the EBRs instantiated with their initial values and a
simulation model, and it has not been done.

Run 9 (step 7) failed in variant A at 161.9 MHz on the release state, from
the tick grid through the frame check of a running release into the state
register. Step 8 took the fault out of that path. Run 10 passes in both
variants:

```
A  Info:   clk-to-q  0.40  0.40 Source registers.hold_frames_TRELLIS_FF_Q_6.Q
A  Info:      setup  0.00  5.49 Source registers.cfg_rdata_TRELLIS_FF_Q_3.DI
A  Info: Max frequency for clock    'dpd_clk': 181.98 MHz (PASS at 164.02 MHz)
B  Info:   clk-to-q  0.40  0.40 Source release_unit.since_strobe_TRELLIS_FF_Q_1.Q
B  Info:      setup  0.00  5.97 Source release_unit.state_TRELLIS_FF_Q_1.DI
B  Info: Max frequency for clock    'dpd_clk': 167.64 MHz (PASS at 164.02 MHz)
```

Variant B's worst path still runs from the tick grid into the state register
(5.97 ns), 0.13 ns inside the period.

| Run | Change                       | Variant | Fmax dpd_clk | Fmax loop_clk | Fmax host_clk | LUT4 (CCU2C as 2) | FF     |
|-----|------------------------------|---------|--------------|---------------|---------------|-------------------|--------|
| 1   | units as closed alone        | A       | 100.5 MHz    | 272.4 MHz     | 257.3 MHz     | 9,767             | 12,423 |
| 2   | 1, registered pop            | A       | 105.6 MHz    | 230.5 MHz     | 250.0 MHz     | 9,752             | 12,424 |
| 2   |                              | B       | 103.4 MHz    | 262.1 MHz     | 265.5 MHz     | 9,758             | 11,944 |
| 3   | 2, registered output select  | A       | 141.4 MHz    | 281.1 MHz     | 258.6 MHz     | 9,654             | 12,435 |
| 3   |                              | B       | 140.2 MHz    | 248.5 MHz     | 254.1 MHz     | 9,659             | 11,955 |
| 4   | 3                            | A       | 154.6 MHz    | 270.1 MHz     | 260.4 MHz     | 9,683             | 12,444 |
| 4   |                              | B       | 167.1 MHz    | 312.8 MHz     | 255.6 MHz     | 9,686             | 11,964 |
| 5   | 4                            | A       | 162.7 MHz    | 291.6 MHz     | 218.1 MHz     | 9,809             | 12,511 |
| 5   |                              | B       | 174.0 MHz    | 308.0 MHz     | 255.0 MHz     | 9,836             | 12,031 |
| 6   | 5, first part (head flags)   | A       | 148.9 MHz    | 212.6 MHz     | 259.5 MHz     | 9,809             | 12,515 |
| 6   |                              | B       | 139.1 MHz    | 261.8 MHz     | 266.2 MHz     | 9,840             | 12,035 |
| 7   | 5                            | A       | 173.0 MHz    | 292.2 MHz     | 247.4 MHz     | 9,831             | 12,602 |
| 7   |                              | B       | 163.1 MHz    | 300.6 MHz     | 280.0 MHz     | 9,820             | 12,122 |
| 8   | 6                            | A       | 158.7 MHz    | 301.0 MHz     | 257.1 MHz     | 9,833             | 12,602 |
| 8   |                              | B       | 168.8 MHz    | 286.7 MHz     | 254.1 MHz     | 9,840             | 12,122 |
| 8   | 6, seed 2                    | A       | 163.1 MHz    | 294.9 MHz     | 256.2 MHz     |                   |        |
| 9   | 7                            | A       | 161.9 MHz    | 317.7 MHz     | 260.1 MHz     | 9,808             | 12,604 |
| 9   |                              | B       | 170.8 MHz    | 309.8 MHz     | 263.0 MHz     | 9,820             | 12,124 |
| 10  | 8                            | A       | 182.0 MHz    | 253.9 MHz     | 290.4 MHz     | 9,815             | 12,604 |
| 10  |                              | B       | 167.6 MHz    | 294.7 MHz     | 269.0 MHz     | 9,823             | 12,124 |

marker_clk met 522 MHz or more in every run. Every run used 32 EBR, 36
MULT18X18D and 138 DPR16X4 (the FIFO). The crossings of the report were
within their bounds in every run (run 10: write pointer into dpd_clk
0.98 ns routed, marker samplers into dpd_clk 1.19 ns).

The report check (tools/pnrcheck.py) fails every dpd_path run although all
clocks are met: `path negedge marker_clk -> posedge marker_clk is in the
report but not in the log`. The marker sampler on the falling marker_clk
edge feeds its retiming register on the rising edge, nextpnr reports that
half-cycle path as the marker_clk critical path, and the check takes it for
a crossing that the log does not list. The path routed in 0.56 ns. Only
seed 1 was run on the final netlist.

## Fan-out for the full-size runs

The full-size routed runs of the whole design failed dpd_clk (variant A
77.7 MHz, variant B 81.6 MHz against 122.88 MHz). In the predistorter the
late endpoints were on nets whose loads were spread over a large part of the
device, which the out-of-context runs above do not show:

```
A  12.87  1289 dpd.engine.address_strobe
A  11.11   100 dpd.engine.address_unit.out_q_TRELLIS_FF_Q_CE
A   9.24     1 dpd.engine.engine[1].stream_unit.part_re_CCU2C_A1_S1[36]
B  12.26     1 dpd.fifo.memory.0.6_DO_1_LUT4_C_Z[148]
B   9.54   276 dpd.release_unit.fire_held
B   8.29   276 dpd.fifo.load
```

(arrival in ns, loads, net). The causes and changes, none of which moves a
port by a cycle:

| Net (full size)                        | Cause                                           | Change |
|----------------------------------------|-------------------------------------------------|--------|
| `engine.address_strobe`, 1,289 loads   | one strobe enables the history of all streams   | 24 strobe copies, one per stream for I, Q and addresses, and `start` one per engine |
| `address_unit.out_q` enable, 100 loads | pair decode of the last root stage, then a LUT  | decode registered beside the last root stage, one copy per output group |
| `part_re` carry into `sum_re`          | yosys merged the valid chains of the eight engines, so one `stage_valid[7]` selected the seed in every engine | valid and slot chains named as replicas so that every engine keeps its own, and one seed select per sum; the engine strobe travels in the sideband in place of an AND over the engines |
| `fifo.read_binary` into the LUT-RAMs   | one read address to all 138 DPR16X4             | array in 18 groups of 16 bits, each with its own read pointer and load terms |
| `fifo.load`, 276 loads                 | one load to every head bit                      | each group loads on its own copies of `available`, `head_new` and `head_valid`, and only `pop` is shared |
| `release_unit.fire_held`, 276 loads    | one enable and select for every output bit      | `fire`, `head_ready` and the rest of `take_head` registered once per group of 16 bits |
| `delay_count`, `count_zero`            | arming decision in the load of the 12-bit count | count loaded from `delay_start` in every state but ARMED, where it alone is used |
| `ramp_gain`                            | gap tail and gain compares in the step          | `tail_active`, `ramp_closed` and `ramp_full` kept as registers |

yosys merges equal registers, and it merged equal bits of one register even
where the flow kept them, so every copy is its own register in a generate
loop and has `replica` in its name for the keep in flow/synth.tcl. The
synthesized netlist holds all 24 strobe copies and the 18 copies of each
FIFO and release term. The largest dpd_clk fan-out in these units is now 64
loads (one strobe copy).

Two paths that the copies made long were then shortened. The 18 FIFO
`available` copies were fed from the Gray decode of the write pointer
(6.45 ns in variant A, 155.1 MHz), so the read pointer is now also kept in
Gray code and compared with the synchronized write pointer directly. The
`take_head` copies came at the end of the release decision (6.20 ns in
variant B, 161.4 MHz), so `head_ready` and the remaining select term are
copied separately and joined in the output LUT.

The unit testbenches pass unchanged on the final netlist source (`make
unit-dpd`: engine A and B 3,906 each, formatter 3,600, release A and B 91
each, dsp 4,000, none failed), and both lint targets are clean. The top-level
testbench, case normal, passed in both variants (23 passed, 0 failed each)
on the version of run 11, before the two changes above.

| Run | Change                              | Variant | Seed | Fmax dpd_clk | Worst dpd_clk path                   | LUT4 (CCU2C as 2) | FF     |
|-----|-------------------------------------|---------|------|--------------|--------------------------------------|-------------------|--------|
| 10  | before                              | A       | 1    | 182.0 MHz    | `hold_frames` to `cfg_rdata`         | 9,815             | 12,604 |
| 10  | before                              | B       | 1    | 167.6 MHz    | tick grid to the release state       | 9,823             | 12,124 |
| 11  | copies                              | A       | 1    | 185.5 MHz    | FIFO `head_new` to the release state | 9,293             | 13,167 |
| 11  | copies                              | B       | 1    | 160.5 MHz    | EBR output to `table_held`           | 9,292             | 12,687 |
| 11  | copies                              | B       | 2    | 169.4 MHz    | formatter ramp input                 |                   |        |
| 12  | 11, Gray compare, split take copies | A       | 1    | 178.9 MHz    | EBR output to `table_held`           | 9,388             | 13,183 |
| 12  | 11, Gray compare, split take copies | B       | 1    | 174.9 MHz    | formatter ramp input                 | 9,336             | 12,712 |

Runs 11 and 12 synthesized the tree as it stood, which includes the new
request and write-decode registers of `dpd_regs`, so their LUT and register
counts are not those of these changes alone. The EBR output path described
above is still the one exposure of these units that depends on placement
(4.10 to 4.26 ns clock-to-out). Out of context is only a weak guide here,
because the failures addressed come from routing distance over the whole
device. The full-size runs have not been repeated with these changes, and
the top-level testbench was not run on the final version or on its other
cases.

## The remaining full-size paths

Runs 13 and 14 (Routed runs) left these dpd_clk paths over or near the
period at full size, all between units far apart or in DSP row 10:

| Path (run, seed)                                   | Arrival | Change                                                     |
|----------------------------------------------------|---------|------------------------------------------------------------|
| EBR table read to `table_held` (13 B 2)            | 8.80 ns | DP16KD output registers on both ports (`dpd_table`)         |
| FIFO `write_seen` (14 A 1)                          | 8.94 ns | pointer copies beside the reader and for the groups         |
| product to `k3_held` (14 A 1), `k1_held` (13 B 2)   | 8.79, 8.46 ns | relay register after each product                    |
| hold count enable (13 B 2)                          | 8.60 ns | release copies of the marker strobe, number and lock       |
| status word reset (13 B 2)                          | 8.57 ns | read decode applied in the answer                           |
| ramp gain and mute flag (14 A 1)                    | 8.54, 8.24 ns | flags handed over a cycle early, mute registered      |
| release fault events (13 B 2)                       | 8.16 to 8.35 ns | counter copies of the events, registered overflow   |
| address magnitudes (13 B 2)                         | 8.33 ns | own copy of the picked pair                                 |
| trim word resets (13 B 3 and 4)                     | 8.13 to 8.61 ns | read decode applied in the answer                   |
| loss count enable (13 B 2)                          | 8.03 ns | full flag beside the count                                  |
| marker number enable (13 B 2 and 3)                 | 7.89, 8.92 ns | registered arrival flag                               |

The product paths of A seed 1 over 6.5 ns all end at the eight multipliers
that the DSP block step moved after placement (Routed runs, run 14), which a
register cannot follow. The products of the multipliers it left in place
arrived by 5.73 ns there, and B seed 2 had none moved. The paths left
without a change are the FIFO's LUT-RAM read into the head groups (8.18 ns
on A seed 1, 11.96 ns on B seed 3), the release's frame comparisons on the
FIFO head (8.08 ns on A seed 1) and, outside these units, the bridge's
answer wait and the monitors' peak compare (under 8.1 ns).

On the tree of commit b89155a, with the tree of 606243b run on the same day:

| Run    | Variant | Fmax dpd_clk | Worst dpd_clk path                      | Latest `table_held` | LUT4 (CCU2C as 2) | FF     |
|--------|---------|--------------|-----------------------------------------|---------------------|-------------------|--------|
| before | A       | 187.2 MHz    | EBR output to `table_held`              | 5.34 ns             | 9,837             | 14,094 |
| before | B       | 158.0 MHz    | formatter ramp input to the first stage | 6.14 ns             | 9,825             | 13,614 |
| after  | A       | 184.1 MHz    | formatter ramp input to the first stage | 3.46 ns             | 9,831             | 15,281 |
| after  | B       | 174.2 MHz    | formatter ramp input to the first stage | 3.44 ns             | 9,831             | 14,801 |

```
B  Info:   clk-to-q  0.40  0.40 Source dac[1].formatter.ramp_input_TRELLIS_FF_Q_4.Q
B  Info:    routing  2.92  3.31 Net dac[1].formatter.ramp_input[3] (121,54) -> (55,53)
B  Info: Max frequency for clock    'dpd_clk': 174.16 MHz (PASS at 164.02 MHz)
```

The run before failed variant B at 158.0 MHz on this formatter path, with
the formatter's first ramp register placed 66 columns from its input
register. The formatter is a shell unit and was not changed, so its margin
out of context still depends on the placement. In the runs after, the worst
paths outside the formatters are the FIFO's LUT-RAM reads (5.3 to 5.6 ns).
Alone, with the same settings, the other changed units reached:

| Unit           | Before    | After     | Worst path after                          |
|----------------|-----------|-----------|-------------------------------------------|
| mute_ramp      | 349.3 MHz | 354.6 MHz | drain count, 2.82 ns                      |
| marker_capture | 296.0 MHz | 348.6 MHz | edge decode to the pending strobe, 2.87 ns |

All runs passed the report check. The unit testbenches pass (`make
unit-dpd`), and the engine latency of 35 cycles and the release to the DAC 0
frame clock edge of 49.75 cycles are measured there. Only seed 1 was run,
and the full design was not placed again, so the full-size figures above
are those of runs 13 and 14.

## Tree of commit 9d02b75

The path was run again after the FIFO write address per three groups, the
per-stream gain table bus and the twin of the predistorter output for the
observation reference. Variant A, same command, seed 1:

| Run             | Variant | Fmax dpd_clk | Fmax marker_clk | Fmax loop_clk | Fmax host_clk | LUT4 (CCU2C as 2) | FF     |
|-----------------|---------|--------------|-----------------|---------------|---------------|-------------------|--------|
| tree of 9d02b75 | A       | 217.8 MHz    | 548.9 MHz       | 350.9 MHz     | 436.1 MHz     | 9,897             | 16,163 |

Every clock keeps more than a third of margin. The worst dpd_clk path is in a
DAC formatter, from `ramp_high` through the full-scale compare into `ramped`
(4.59 ns), and the FIFO's LUT-RAM reads are no longer near it. The worst
host_clk path is a gain table data copy into its DP16KD (2.29 ns). The
report check passes. The crossings routed in 0.55 ns (write pointer into
dpd_clk) and 0.52 ns (marker samplers into dpd_clk), and the half-cycle
marker path in 0.52 ns against its 3.05 ns bound. Variant B and other seeds
were not run, and the full design was not placed again.
