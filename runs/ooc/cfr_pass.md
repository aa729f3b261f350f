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
