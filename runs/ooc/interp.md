# interp out of context

yosys `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 `--85k --package CABGA756
--speed 8 --out-of-context`, seed 1, `loop_clk` at 123 MHz. The development
runs used the default placer and `--freq 123`; the final figures come from
the flow:

```
make ooc BUILD=build/core RTL_FILES=tb/unit/core/ooc/core_ooc.f UNIT=interp PARAMS="VARIANT=0" CLOCKS="loop_clk=123"
make ooc BUILD=build/core RTL_FILES=tb/unit/core/ooc/core_ooc.f UNIT=interp PARAMS="VARIANT=1" CLOCKS="loop_clk=123"
```

The first version met the clock in both variants with the multiplier as the
worst path (`s2_coef` through MULT18X18D into `prod_i`, 6.55 ns), but used
5,643 LUTs in variant A and 6,060 in variant B against the estimate of 4,500.
Three changes followed. The accumulator starts from the rounding constant
2^16, so the result needs only a shift and a saturation, and is 35 bits wide,
which the coefficient sums allow. The reads before the first input are masked
by the selects of the operand multiplexer and by the gate of a carry-cell
pre-add (`cfr_and_add`) instead of by gates of their own. The schedule is
registered one cycle ahead of the address stage, because in variant B the
path from the input counter through the validity compare into `take_b` left
only 125.0 MHz (8.00 ns).
That added one cycle of latency (109 to 110 cycles in A, 64 to 65 in B).

| Run (default placer)            | Variant | LUTs  | FFs   | MULT | Fmax (MHz) |
|---------------------------------|---------|-------|-------|------|------------|
| first                           | A       | 5,643 | 2,408 | 16   | 152.70     |
| first                           | B       | 6,060 | 2,576 | 16   | 146.28     |
| rounding start, merged masks    | A       | 4,990 | 2,564 | 16   | 137.63     |
| rounding start, merged masks    | B       | 5,276 | 2,704 | 16   | 124.98     |
| schedule stage                  | A       | 4,629 | 2,516 | 16   | 141.60     |
| schedule stage                  | B       | 4,962 | 2,693 | 16   | 149.79     |

The flow runs (static placer) give the figures of the final design:

| Variant | LUTs  | FFs   | EBR | MULT | Fmax (MHz) | Hold violations |
|---------|-------|-------|-----|------|------------|-----------------|
| A       | 4,629 | 2,516 | 0   | 16   | 154.13     | 0               |
| B       | 4,962 | 2,693 | 0   | 16   | 148.92     | 0               |

```
clock        target MHz constraint   achieved  result  net
loop_clk         123.00     123.00     154.13  pass    loop_clk
hold violations: 0
```

The unit stays above the estimate of 4,500 LUTs, by about 130 in variant A and
about 460 in variant B, where the two engines of an antenna share one history
write port and one HB1 result port through multiplexers. The 192 LUT RAM
blocks of the histories are a quarter of the total. Only seed 1 was run.

## Tree of commit 9d02b75

The unit was run again after the per-engine copies of the operand selects and
accumulator controls and the counter and output copies per stream pair, with
the same commands (seed 1, static placer, 123 MHz):

| Variant | LUT4  | FF    | MULT | Fmax loop_clk (MHz) | Hold violations |
|---------|-------|-------|------|---------------------|-----------------|
| A       | 4,691 | 1,770 | 16   | 168.89              | 0               |
| B       | 5,039 | 1,923 | 16   | 168.89              | 0               |

Both variants keep more than a third of margin over 92.16 MHz. The worst
path of variant A runs from a history read address through the LUT RAM and
the operand pre-add into the multiplier input (5.92 ns). In variant B it runs
from `period_slot` through the history write address of engine 6 into its
LUT RAM (5.92 ns). The flip-flop counts are lower than in the tables above
because the multiplier registers have since moved into the DSPs. Synthesis of
variant A on the tree before the copies gives 2,096 LUT4 and 1,668
flip-flops against 2,167 and 1,770 now. Only seed 1 was run.
