# dpd_engine out of context

nextpnr-ecp5 0.11.1, `--85k --package CABGA756 --speed 8 --placer static
--out-of-context`, seed 1 unless stated, dpd_clk constrained at 164 MHz and
host_clk at 82 MHz, synthesis by flow/synth.tcl. The last run was made with

```
make ooc RTL_FILES=tb/unit/dpd/ooc/dpd_ooc.f UNIT=dpd_engine PARAMS="VARIANT=0" CLOCKS="dpd_clk=164 host_clk=82"
```

and the same with `VARIANT=1`. The file list holds the dpd units and
`dsp_multiply`, which rtl/files.f did not list at the time of the run.

## First runs, variant A

The first routed run failed at 149.7 MHz. Every failing path went through a
MULT18X18D, which yosys leaves combinational with its input and output
registers in fabric. The multiplier takes 3.07 ns and its output register had
been placed 18 rows away, because the same register also fed the tap
accumulator:

```
Info:   clk-to-q  0.40  0.40 Source engine[2].stream_unit.product_c_TRELLIS_FF_Q_12.Q
Info:    routing  1.18  1.58 Net engine[2].stream_unit.product_c[12] (74,61) -> (74,58)
Info:      logic  3.07  4.64 Source engine[2].stream_unit.product_c_MULT18X18D_A9.P0
Info:    routing  2.04  6.68 Net engine[2].stream_unit.product_c_MULT18X18D_A9_P9[0] (74,58) -> (74,76)
ERROR: Max frequency for clock  'dpd_clk': 149.66 MHz (FAIL at 164.02 MHz)
```

One register after each product (`k1_held` to `k3_held`) moved the failure
to the gain tables at 155.2 MHz. The DP16KD has no output register in this
mapping and its clock-to-out is 4.26 ns. A fabric register on each table
output (`table_held`) followed.

## Table register, both variants

With `table_held` in front of the OR of the four tables, variant A passed at
166.1 MHz and variant B failed at 160.2 MHz on a multiplier input. The
operand register was the sum output of a pre-adder, so it sat with the adder
and 14 columns from the DSP:

```
Info:   clk-to-q  0.40  0.40 Source engine[4].stream_unit.product_dc_TRELLIS_FF_Q.Q
Info:    routing  1.79  2.18 Net engine[4].stream_unit.product_dc[0] (107,44) -> (97,58)
Info:      logic  3.07  5.25 Source engine[4].stream_unit.product_a_MULT18X18D_B9.P33
Info:    routing  0.99  6.24 Net engine[4].stream_unit.product_a_MULT18X18D_B9_P9[33] (97,58) -> (97,55)
ERROR: Max frequency for clock  'dpd_clk': 160.23 MHz (FAIL at 164.02 MHz)
```

The pre-adds were moved one stage earlier, into the stage that takes the
gain and the sample, so that every multiplier operand is a plain copy of a
register. Both variants then failed near 157.5 MHz on the table outputs. The
`table_held` registers also fed the OR and the pre-adders, and the placer put
them between the EBR row and the DSP row:

```
Info:   clk-to-q  4.26  4.26 Source engine[2].stream_unit.gain_table[3].gains.0.0.DOB0
Info:    routing  2.09  6.35 Net engine[2].stream_unit.table_read[120] (60,46) -> (91,47)
ERROR: Max frequency for clock  'dpd_clk': 157.46 MHz (FAIL at 164.02 MHz)
```

The OR of the four tables is now registered a cycle later, so each
`table_held` register has the OR as its only load. The engine latency grew
from 31 to 32 cycles. Variant B passed at 168.2 MHz. Variant A failed at
157.2 MHz with the table paths met (0.10 ns slack) and ten multiplier output
paths failing, all in one engine, whose output register was placed 14 rows
from the DSP:

```
Info:      logic  3.07  4.58 Source engine[6].stream_unit.product_b_MULT18X18D_B9.P16
Info:    routing  1.78  6.36 Net engine[6].stream_unit.product_b_MULT18X18D_B9_P9[16] (73,58) -> (73,72)
ERROR: Max frequency for clock  'dpd_clk': 157.16 MHz (FAIL at 164.02 MHz)
```

Seed 2 failed in the same way at 156.3 MHz (14 multiplier endpoints). With a
combinational multiplier the two routes share 2.6 ns, and about 200 fabric
registers per engine compete for the tiles beside each DSP, so the margin
depends on the placement.

## Registered multipliers

Every product is now a `dsp_multiply`, which instantiates MULT18X18D with
REG_INPUTA_CLK, REG_INPUTB_CLK and REG_OUTPUT_CLK on CLK0, CE0 high and RST0
on `dpd_rst` (RESETMODE SYNC). The two register stages replace the fabric
operand and product registers, so the latency stays at 32 cycles and the
MULT18X18D count at 24. In simulation the module models the same two stages.
Both variants pass with the worst paths away from the multipliers:

```
A  Info:      logic  0.18  2.10 Source engine[0].stream_unit.slot_LUT4_D_Z_LUT4_Z.F
A  Info:    routing  2.68  4.78 Net engine[0].stream_unit.slot_LUT4_D_Z[3] (88,57) -> (71,30)
A  Info: Max frequency for clock  'dpd_clk': 179.15 MHz (PASS at 164.02 MHz)
B  Info:   clk-to-q  4.26  4.26 Source engine[1].stream_unit.gain_table[3].gains.0.0.DOB8
B  Info:    routing  1.24  5.50 Net engine[1].stream_unit.table_read[128] (82,46) -> (81,44)
B  Info: Max frequency for clock  'dpd_clk': 181.82 MHz (PASS at 164.02 MHz)
```

The variant A path is the tap slot select, which yosys merges across the
eight engines because they share `start`.

## Changes made for dpd_path

The address unit now registers the picked pair before the magnitudes (one
cycle more, 33 in all), for a path that failed in dpd_path. With that change
variant A failed alone at 160.8 MHz on the slot select above, whose register
drove all eight engines over 2.5 and 2.2 ns of routing:

```
Info:    routing  2.50  2.90 Net engine[0].stream_unit.active[2] (88,81) -> (73,51)
Info:    routing  2.21  5.29 Net engine[0].stream_unit.slot_LUT4_D_Z[3] (73,51) -> (52,71)
ERROR: Max frequency for clock  'dpd_clk': 160.80 MHz (FAIL at 164.02 MHz)
```

The sample select is now registered a cycle ahead from the slot, so only one
route follows the register. Both variants pass, limited by the EBR outputs:

```
A  Info:   clk-to-q  4.26  4.26 Source engine[7].stream_unit.gain_table[1].gains.0.0.DOB5
A  Info:    routing  1.30  5.57 Net engine[7].stream_unit.table_read[57] (73,46) -> (89,47)
A  Info: Max frequency for clock  'dpd_clk': 179.60 MHz (PASS at 164.02 MHz)
B  Info: Max frequency for clock  'dpd_clk': 174.00 MHz (PASS at 164.02 MHz)
```

| Run                        | Variant | Fmax dpd_clk | Fmax host_clk | LUT4 (CCU2C as 2) | FF     | EBR | MULT |
|----------------------------|---------|--------------|---------------|-------------------|--------|-----|------|
| first                      | A       | 149.7 MHz    | 305.7 MHz     | 5,104             | 7,984  | 32  | 24   |
| product register           | A       | 155.2 MHz    | 328.7 MHz     | 5,104             | 8,820  | 32  | 24   |
| table register             | A       | 166.1 MHz    | 284.5 MHz     | 5,104             | 10,184 | 32  | 24   |
| table register             | B       | 160.2 MHz    | 251.1 MHz     | 5,104             | 9,704  | 32  | 24   |
| plain operands             | A       | 157.5 MHz    | 247.8 MHz     | 5,105             | 10,472 | 32  | 24   |
| plain operands             | B       | 157.7 MHz    | 268.5 MHz     | 5,105             | 9,992  | 32  | 24   |
| registered OR              | A       | 157.2 MHz    | 265.7 MHz     | 5,104             | 11,020 | 32  | 24   |
| registered OR              | B       | 168.2 MHz    | 304.6 MHz     | 5,104             | 10,540 | 32  | 24   |
| registered OR, seed 2      | A       | 156.3 MHz    |               |                   |        |     |      |
| registered multipliers     | A       | 179.2 MHz    | 275.7 MHz     | 5,104             | 9,388  | 32  | 24   |
| registered multipliers     | B       | 181.8 MHz    | 284.8 MHz     | 5,104             | 8,908  | 32  | 24   |
| registered pair            | A       | 160.8 MHz    | 261.0 MHz     |                   |        | 32  | 24   |
| registered sample select   | A       | 179.6 MHz    | 288.9 MHz     | 5,026             | 9,475  | 32  | 24   |
| registered sample select   | B       | 174.0 MHz    | 271.5 MHz     | 5,026             | 8,995  | 32  | 24   |

The engine unit tests (tb/unit/dpd, both variants) match the model after
every step, at a latency of 33 cycles in the end. Only seed 1 was run on the
final version. nextpnr does not time the path between the DSP's own input
and output registers. That path is the multiplier alone, 3.07 ns in the same
timing data, against a period of 6.10 ns. The `dsp` unit test compares the
simulation branch of `dsp_multiply` with its primitive branch on the netlist
model of MULT18X18D (tb/gate) and found them identical over 4,000 cycles.

## Table output registers and product relays

The full-size runs 13 and 14 kept two kinds of engine path over the period.
The table read to `table_held` reached 8.80 ns on B seed 2 of run 13, with
4.26 ns of it the clock-to-out of a DP16KD without its output register, and
the product registers arrived at 8.46 ns on the same seed, where the
products come back from DSP row 10 to engine logic 25 to 40 columns and
rows away.

Each table is now an instantiated DP16KD (`dpd_table`) with REGMODE_A and
REGMODE_B set to OUTREG, because the yosys memory mapper always writes
NOREG. The netlist of the unit shows both parameters on all 32 blocks.
nextpnr times DOA by REGMODE_A and DOB by REGMODE_B, and the low half of a
36-bit word leaves on DOA. A one-block test with only REGMODE_B registered
still showed 4.10 ns on DOA, and with both registered it gave

```
Info:   clk-to-q  0.72  0.72 Source m.DOB16
```

`table_held` follows the block register and is cleared by the tap slot, so
the block's output reset is no longer used. Each product then passes a relay
register before `k1_held` to `k3_held`, and the magnitudes take their own
copy of the picked pair. The engine latency grew from 33 to 35 cycles.

Both variants on the tree of commit b89155a, compared with the tree of
606243b run on the same day:

| Run    | Variant | Fmax dpd_clk | Fmax host_clk | Latest `table_held` | LUT4 (CCU2C as 2) | FF     | EBR | MULT |
|--------|---------|--------------|---------------|---------------------|-------------------|--------|-----|------|
| before | A       | 182.2 MHz    |               | 5.49 ns             | 5,137             | 9,686  | 32  | 24   |
| before | B       | 186.7 MHz    |               | 5.36 ns             | 5,137             | 9,206  | 32  | 24   |
| after  | A       | 222.3 MHz    | 244.0 MHz     | 3.18 ns             | 5,137             | 10,830 | 32  | 24   |
| after  | B       | 234.6 MHz    | 240.1 MHz     | 3.06 ns             | 5,137             | 10,350 | 32  | 24   |

In the runs before, 1,075 and 1,073 `table_held` endpoints arrived after
4.5 ns. The worst paths after are in the square-root pipeline of the address
unit (4.50 and 4.26 ns). The engine unit tests match the model at a latency
of 35 cycles in both variants, and the unit test `table` finds the two
branches of `dpd_table` identical over 4,000 cycles (a corrupted expected
word fails it). Only seed 1 was run, and the full design was not placed
again.

## Per-stream table bus and pick copies

On the tree of commit 9d02b75 the gain table address and data are kept per
stream and the pair count of the address unit has one copy per picked word.
Variant A, same command, seed 1:

| Run             | Variant | Fmax dpd_clk | Fmax host_clk | LUT4 (CCU2C as 2) | FF     | EBR | MULT |
|-----------------|---------|--------------|---------------|-------------------|--------|-----|------|
| tree of 9d02b75 | A       | 239.4 MHz    | 462.3 MHz     | 5,146             | 11,396 | 32  | 24   |

Both clocks keep more than a third of margin. The worst dpd_clk path is in
the square-root pipeline of the address unit (`root_value` into
`root_remainder`, 4.18 ns). The worst host_clk path is a table data copy into
the data input of a gain table (2.16 ns, one route of 1.64 ns). Variant B and
other seeds were not run.
