# cfr_pass out of context

yosys `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 `--85k --package CABGA756
--speed 8 --out-of-context`, seed 1, `loop_clk` at 123 MHz, one instance
(`PASS` 0). The development runs used the default placer and `--freq 123`; the
final figures come from the flow:

```
make ooc BUILD=build/core RTL_FILES=tb/unit/core/ooc/core_ooc.f UNIT=cfr_pass PARAMS="VARIANT=0" CLOCKS="loop_clk=123"
make ooc BUILD=build/core RTL_FILES=tb/unit/core/ooc/core_ooc.f UNIT=cfr_pass PARAMS="VARIANT=1" CLOCKS="loop_clk=123"
```

The first version failed in variant B at 117.7 MHz. The path ran from a
context's position through the tap index arithmetic and the range check into
the sync reset of the pulse operand register. The tap index and its range are
now worked out per stream and context when the contexts load, so the pulse
lane only selects them.

The first version that met the clock used 17,697 LUTs in variant A against
about 9,500 per pass in the resource estimate. Most of it was fabric
arithmetic that yosys maps to full adders in LUTs: the 16 pulse products
(about 370 LUTs each), the multi-operand sums of the address squarers and 24
comparators of 34 bits (68 LUTs each, half of them inverters in front of the
carry chain). The changes, in order:

- Partial-product rows are added on carry chains built from CCU2C instances
  (`cfr_and_add`), whose lookup tables gate the row, so a row costs one carry
  cell per two bits and no AND gates.
- The squarer splits `|x >>> 6|` into 1 + 4 + 4 bits and takes the 4-bit
  squares from tables.
- The pulse products of three streams share four multipliers over the three
  slots of a tick instead of two multipliers per stream (12 instead of 16).
- The row of `h[11]` is subtracted on the chain, which removes `-c` from the
  scaling lanes and the contexts.
- The comparators take `a > b` from the carry out of `a + ~b` (`cfr_greater`).
- The delay line is 16 entries of LUT RAM behind 11 ticks of the sample
  history that the scaling already keeps, instead of 32 entries.
- The scale table memory carries `no_rw_check`; without it yosys split the
  memory of the first two scaling lanes into two EBRs.

Splitting the unit into lanes first cost timing in variant A (112.2 MHz),
because the single tick phase counter drove about 9,000 loads. Each lane now counts
its own phase, the banks load from eight registered strobes (`cfr_phase`),
and the comparisons, the peak decision and the free state of the contexts are
registered in the middle of the tick.

```
clock        target MHz constraint   achieved  result  net
loop_clk         123.00     123.00     136.52  pass    loop_clk
hold violations: 0
```

| Run (default placer)            | Variant | LUTs   | FFs    | EBR | MULT | Fmax (MHz) |
|---------------------------------|---------|--------|--------|-----|------|------------|
| first, flat                     | A       | 17,697 | 14,413 | 19  | 30   | 130.75     |
| first, flat                     | B       | 16,882 | 12,641 | 18  | 28   | 128.57     |
| lanes, carry-cell rows          | A       | 15,419 | 14,889 | 19  | 30   | 112.18 (fails) |
| lanes, carry-cell rows          | B       | 14,716 | 12,845 | 18  | 28   | 123.79     |
| pulse groups, phase copies      | A       | 14,224 | 14,708 | 19  | 30   | 124.16     |
| registered strobes, short line  | A       | 13,769 | 16,018 | 19  | 30   | 130.75     |
| subtracted sign row             | A       | 12,873 | 15,076 | 19  | 30   | 132.89     |
| one scale table EBR             | A       | 12,826 | 15,041 | 18  | 30   | 136.57     |
| carry-out comparators           | A       | 12,125 | 15,041 | 18  | 30   | 135.45     |
| trimmed rows, pruned index      | A       | 11,974 | 15,041 | 18  | 30   | 135.74     |
| trimmed rows, pruned index      | B       | 11,314 | 13,549 | 17  | 28   | 140.10     |

The flow runs (static placer) give the figures of the final design:

| Variant | LUTs   | FFs    | EBR | MULT | Fmax (MHz) | Hold violations |
|---------|--------|--------|-----|------|------------|-----------------|
| A       | 11,974 | 15,041 | 18  | 30   | 136.52     | 0               |
| B       | 11,314 | 13,549 | 17  | 28   | 145.73     | 0               |

The pass still needs about 12,000 LUTs in variant A against the estimate of
about 9,500. Counted from the cell names of the synthesized netlist of
variant A (10,436 cells as yosys counts them, carry cells as two), the pulse
groups take 3,675, the predictor lanes 2,466, the scaling lanes 1,139, the
comparators 864, the address lanes 827 and the allocation, contexts, delay
line and registers 1,430. Only seed 1 was run, and the unit was not placed
beside the shell.

## After the variant B context-reuse fix

The tap and amplitude of a pulse context are now set per stream, so a context
reused exactly 33 samples after an even peak keeps the old pulse's last tap
on the even stream. Same flow, 123 MHz, seed 1:

| Variant | LUTs   | FFs    | EBR | MULT | Fmax before (MHz) | Fmax after (MHz) |
|---------|--------|--------|-----|------|-------------------|------------------|
| A       | 11,945 | 15,041 | 18  | 30   | 136.5             | 139.9            |
| B       | 11,729 | 13,741 | 17  | 28   | 145.7             | 138.7            |

The worst path of both variants is still inside the pulse multiplier.

## Full-size fan-out fixes

The full-size routed runs missed `loop_clk` in variant A (88.9 MHz against
92.16 MHz) and kept little margin in variant B (99.9 MHz). The worst path of
both ran from the history write pointer through the read address of the
sample history into the write data of the delay line:

```
Info:   clk-to-q  0.40  0.40 Source pass1.history_wp_TRELLIS_FF_Q_2.Q
Info:    routing  4.24  4.63 Net pass1.history_wp[2] (84,66) -> (79,69)
Info:    routing  4.42  9.23 Net pass1.history.1.3_RAD_1[3] (79,69) -> (78,66)
Info:    routing  1.77 11.18 Net pass1.x_last[112] (78,66) -> (74,73)
```

Each pointer bit had about 130 loads over all the LUT RAM of the history. The
other paths near the period were the tap decode of the contexts (10.75 ns),
the third row of a pulse product chain (10.72 ns), the history read into
`start_x` (10.45 ns) and the operand zeroing of a pulse group, whose 24
flip-flops took the tap decode on their reset (9.2 ns). The changes keep every
port cycle as it was:

- The history is one memory per stream with its own write, peak and last
  pointers (20 loads a bit). The pointers count on their own feedback, so
  synthesis keeps the eight copies apart. Both taps are read into registers
  in every cycle. Loads are at least three cycles apart, so the cycle before a
  load already reads what the load cycle would.
- The next position and tap of each context are worked out in two registered
  steps between loads, and the load only takes the result.
- A pulse product is four chains of three rows instead of three of four, so
  neither stage of the multiplier has more than two carry chains in series.
- A pulse group takes the amplitude whole and zeroes it one stage later from a
  registered live flag. A second slot counter drives the operand selects.
- The enable of the delayed bank (275 loads) uses one full flag per stream.
- The register read word is selected by the low address bits in every cycle
  and masked at the port by a registered hit.

Note that registers with the same input are merged by synthesis even when
their name marks them as replicas. Only copies with their own feedback, as
above, stay apart.

Both versions were run in the same flow (seed 1, static placer, 123 MHz),
the first on the committed sources:

| Variant | Version | LUT4   | FF     | EBR | MULT | Fmax (MHz) |
|---------|---------|--------|--------|-----|------|------------|
| A       | before  | 12,809 | 10,532 | 18  | 30   | 133.35     |
| A       | after   | 13,040 | 11,577 | 18  | 30   | 137.87     |
| B       | before  | 12,510 | 9,304  | 17  | 28   | 138.97     |
| B       | after   | 13,119 | 10,405 | 17  | 28   | 138.56     |

The worst path out of context is now in the predictor lanes, which these
changes leave alone: the `|p|^2` adder in variant A (7.25 ns) and the
predictor table read into `sel_g0` in variant B. The Fmax therefore says
little about the changed paths. Their latest arrivals, in ns:

| Variant | Version | history to `start_x` | delay line | tap decode | pulse product | delayed bank |
|---------|---------|----------------------|------------|------------|---------------|--------------|
| A       | before  | 5.24                 | 5.16       | 5.99       | 6.83          | 4.80         |
| A       | after   | 2.64                 | 3.52       | 3.44       | 5.80          | 3.38         |
| B       | before  | 4.94                 | 4.69       | 6.83       | 7.05          | 4.73         |
| B       | after   | 3.89                 | 3.38       | 5.37       | 6.27          | 3.34         |

The unit testbench passes unchanged in both variants. Out of context is a weak
proxy because the full-size misses come from routing distance, and the
full-size runs have not been repeated. The predictor lanes (`sel_g0`,
`sel_g1`, the address magnitude) were not changed, because their inputs must
be valid in the first cycle after a load.

## Tree of commit 9d02b75

The pass now has load strobes per stream, antenna group and field, a delay
line per stream and the predictor table write registered per group of three
streams. That register is clocked by `host_clk`, so the runs constrain it
as well:

```
make ooc BUILD=build/core RTL_FILES=tb/unit/core/ooc/core_ooc.f UNIT=cfr_pass PARAMS="VARIANT=0" CLOCKS="loop_clk=123 host_clk=82"
make ooc BUILD=build/core RTL_FILES=tb/unit/core/ooc/core_ooc.f UNIT=cfr_pass PARAMS="VARIANT=1" CLOCKS="loop_clk=123 host_clk=82"
```

The first runs used the old command with `loop_clk` alone. nextpnr then
timed `host_clk` at its default of 12 MHz and the report check failed with
`clock net host_clk is not in the target table`. The runs with both clocks
gave the same figures and pass the check. Seed 1, static
placer:

| Variant | LUT4   | FF     | EBR | MULT | Fmax loop_clk (MHz) | Fmax host_clk (MHz) | Hold violations |
|---------|--------|--------|-----|------|---------------------|---------------------|-----------------|
| A       | 13,336 | 12,232 | 18  | 30   | 134.84              | 273.67              | 0               |
| B       | 13,250 | 11,024 | 17  | 28   | 141.72              | 289.86              | 0               |

Both variants keep more than a third of margin over 92.16 MHz. The worst
loop_clk path of both is still in a predictor lane, from `im` through the
rounding of `p_q` into the input of its squaring multiplier (7.42 ns in A,
7.06 ns in B):

```
A  Info:   clk-to-q  0.40  0.40 Source g_predict[2].predict_lane.im_TRELLIS_FF_Q_1.Q
A  Info:    routing  1.10  1.50 Net g_predict[2].predict_lane.im[14] (100,25) -> (100,19)
A  ...
A  Info:      setup  0.04  7.42 Source g_predict[2].predict_lane.square_q.multiplier.A9
A  Info: Max frequency for clock 'loop_clk': 134.84 MHz (PASS at 123.00 MHz)
```

The worst host_clk path runs from a write copy (`pred_we_replica` in A,
`pred_addr_replica` in B) through the write decode into a predictor table
(3.65 and 3.45 ns). Against the runs after the full-size fan-out fixes,
variant A has 296 more LUT4 and 655 more flip-flops and lost 3.0 MHz.
Variant B has 131 more LUT4 and 619 more flip-flops and gained 3.2 MHz. Only seed 1 was run, and the full-size runs have
not been repeated.
