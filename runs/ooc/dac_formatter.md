# dac_formatter out of context

nextpnr-ecp5 0.11.1, `--85k --package CABGA756 --speed 8 --placer static
--out-of-context`, seed 1, dpd_clk constrained at 164 MHz, synthesis by
flow/synth.tcl:

```
make ooc RTL_FILES=tb/unit/dpd/ooc/dpd_ooc.f UNIT=dac_formatter CLOCKS="dpd_clk=164"
```

With rtl/files.f nextpnr stops while packing (`ODDRX2F 'data_pair[3].serializer'
Q output must be connected only to a top level output`), because out of
context there are no pads. The file list replaces the ODDRX2F with a register
stand-in, so the paths into the serializers end in fabric registers and the
routes to the IOLOGIC on the right edge are left to the full design.

The first run reached 72.6 MHz. The ramp product `(y r + 16) >>> 5` was one
chain of five conditional shifted adds behind the word multiplexer, 13.8 ns
of carry chains and routes from `step` to `ramped`. The product and trim
operands also came straight from adders into the combinational multipliers.

The ramp now adds its terms in two stages, the trim operands and pre-adds are
registered a cycle before the multipliers, and the products use
`dsp_multiply` with the MULT18X18D input and output registers. The formatter
latency grew from 10 to 12 cycles. The second run passed at 168.4 MHz with
the worst path from `step` through the word multiplexer into the first ramp
stage (5.94 ns). The input word is now selected a cycle ahead into a
register and the first stage adds its terms as 2 + 2 + 1, which leaves the
latency at 12 cycles. The third run passed at 234.7 MHz, the worst path now
being the second ramp stage:

```
Info:   clk-to-q  0.40  0.40 Source ramp_low_TRELLIS_FF_Q_6.Q
Info:      setup  0.00  4.26 Source ramped_TRELLIS_FF_Q_15.DI
Info: Max frequency for clock 'dpd_clk': 234.74 MHz (PASS at 164.02 MHz)
```

| Run                       | Fmax dpd_clk | LUT4 (CCU2C as 2) | FF  | MULT |
|---------------------------|--------------|-------------------|-----|------|
| first                     | 72.6 MHz     | 626               | 536 | 3    |
| two-stage ramp            | 168.4 MHz    | 635               | 495 | 3    |
| word selected ahead       | 234.7 MHz    | 644               | 510 | 3    |

The ramp and formatter unit test matches the model after each change. Only
seed 1 was run.
