# dpd_engine out of context

nextpnr-ecp5 0.11.1, `--85k --package CABGA756 --speed 8 --placer static
--out-of-context`, seed 1, variant A (`VARIANT=0`), dpd_clk constrained at
164 MHz and host_clk at 82 MHz, synthesis by flow/synth.tcl.

The first routed run failed. Every failing path went through a MULT18X18D,
which yosys leaves combinational with its input and output registers in
fabric. The multiplier takes 3.07 ns and its output register had been placed
18 rows away, because the same register also fed the tap accumulator:

```
Info:   clk-to-q  0.40  0.40 Source engine[2].stream_unit.product_c_TRELLIS_FF_Q_12.Q
Info:    routing  1.18  1.58 Net engine[2].stream_unit.product_c[12] (74,61) -> (74,58)
Info:      logic  3.07  4.64 Source engine[2].stream_unit.product_c_MULT18X18D_A9.P0
Info:    routing  2.04  6.68 Net engine[2].stream_unit.product_c_MULT18X18D_A9_P9[0] (74,58) -> (74,76)
Info: Max frequency for clock 'host_clk': 305.72 MHz (PASS at 82.00 MHz)
ERROR: Max frequency for clock  'dpd_clk': 149.66 MHz (FAIL at 164.02 MHz)
```

About a hundred endpoints had negative slack, all of them product registers.
The fix adds one register after each product (`k1_held` to `k3_held`) so
that the product registers drive only that register and can sit beside the
multiplier. The latency grows from 29 to 30 cycles. The unit test against
the model passes on the changed engine.

The second run met the multiplier paths but failed on the gain tables. The
DP16KD read port has no output register here, and its clock-to-out of
4.26 ns left 1.9 ns for the route to the OR of the four tables:

```
Info:   clk-to-q  4.26  4.26 Source engine[3].stream_unit.gain_table[3].gains.0.0.DOB8
Info:    routing  1.88  6.15 Net engine[3].stream_unit.table_read[128] (87,22) -> (87,42)
Info:      logic  0.18  6.33 Source engine[3].stream_unit.gain_LUT4_Z_30.F
ERROR: Max frequency for clock  'dpd_clk': 155.18 MHz (FAIL at 164.02 MHz)
```

yosys does not infer the EBR output register, so the table outputs now go
through one fabric register each (`table_held`) before the OR. The latency is
31 cycles. The unit tests pass on this version, but it has not been placed
and routed yet.

| Run              | Fmax dpd_clk | Fmax host_clk | LUT4  | CCU2C | FF    | EBR | MULT |
|------------------|--------------|---------------|-------|-------|-------|-----|------|
| first            | 149.7 MHz    | 305.7 MHz     | 2,860 | 1,122 | 7,984 | 32  | 24   |
| product register | 155.2 MHz    | 328.7 MHz     | 2,860 | 1,122 | 8,820 | 32  | 24   |
| table register   | not run      | not run       | 2,860 | 1,122 | 10,184| 32  | 24   |

dpd_engine is therefore not yet shown to meet 164 MHz. If the table register
is not enough, the next step is the EBR output register (REGMODE OUTREG),
then the registered MULT18X18D (REG_INPUTA_CLK, REG_INPUTB_CLK and
REG_OUTPUT_CLK on CLK0). Both need the primitive instantiated and a
simulation model, which the primitive models do not have yet. A trial of one
registered multiplier routed at 616 MHz, because nextpnr then times only the
fabric routes to and from the block. Variant B was not run.
