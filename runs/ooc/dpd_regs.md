# dpd_regs out of context

nextpnr-ecp5 0.11.1, `--85k --package CABGA756 --speed 8 --placer static
--out-of-context`, seed 1, dpd_clk constrained at 164 MHz:

```
make ooc RTL_FILES=tb/unit/dpd/ooc/dpd_ooc.f UNIT=dpd_regs CLOCKS="dpd_clk=164"
```

The unit passed on the first run. The worst path is the read multiplexer
from a trim register to `cfg_rdata`:

```
Info:   clk-to-q  0.40  0.40 Source trim_q_TRELLIS_FF_Q_116.Q
Info:      setup  0.00  4.38 Source cfg_rdata_TRELLIS_FF_Q_3.DI
Info: Max frequency for clock 'dpd_clk': 228.41 MHz (PASS at 164.02 MHz)
```

| Run   | Fmax dpd_clk | LUT4 (CCU2C as 2) | FF  |
|-------|--------------|-------------------|-----|
| first | 228.4 MHz    | 447               | 352 |
