# tick_fifo out of context

nextpnr-ecp5 0.11.1, `--85k --package CABGA756 --speed 8 --placer static
--out-of-context`, seed 1, dpd_clk constrained at 164 MHz and loop_clk at
123 MHz:

```
make ooc RTL_FILES=tb/unit/dpd/ooc/dpd_ooc.f UNIT=tick_fifo CLOCKS="dpd_clk=164 loop_clk=123"
```

The unit passed on the first run. Its worst dpd_clk path ran from the
synchronized write pointer through the Gray decode and `load` to the clock
enable of the 274-bit head register:

```
Info:   clk-to-q  0.40  0.40 Source write_gray_sync_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  5.04 Source head_TRELLIS_FF_Q_227.CE
Info: Max frequency for clock 'loop_clk': 303.40 MHz (PASS at 123.00 MHz)
Info: Max frequency for clock  'dpd_clk': 198.26 MHz (PASS at 164.02 MHz)
```

The unit was changed afterwards for dpd_path, where `load` failed (see the
dpd_path record). The decoded write pointer is registered, the pointer
comparison is made a cycle ahead and the head loads at most every other
cycle, and a `head_new` output tells the release which head was just loaded.
The second run passed with the worst path from the read pointer to its own
increment (3.76 ns).

| Run    | Fmax dpd_clk | Fmax loop_clk | LUT4 (CCU2C as 2) | FF  | DPR16X4 |
|--------|--------------|---------------|-------------------|-----|---------|
| first  | 198.3 MHz    | 303.4 MHz     | 1,154             | 310 | 138     |
| second | 266.0 MHz    | 303.9 MHz     | 1,159             | 318 | 138     |

The write-pointer crossing into dpd_clk routed in 0.55 ns (Gray bit 4 to its
first synchronizer flop) in the first run, against the 6.10 ns bound of the
report check. The `pop` input is not timed out of context. Only seed 1 was
run.
