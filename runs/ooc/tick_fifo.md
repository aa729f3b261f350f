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

## Copies of the synchronized write pointer

On A seed 1 of run 14 the write flag `write_seen` arrived at 8.94 ns: the
second synchronizer flop sat by the writer at (32,7), and its route of
6.57 ns to the reader at (76,20) was followed by four LUTs of the Gray
decode. The reader's availability compare took the same route (7.83 ns).
The synchronized pointer now feeds two copies a cycle later, one beside the
reader for the decode and the compare, and one that spreads to the group
copies, which stay in step with the reader. The head arrives one dpd cycle
later (5 to 6 cycles after the write), and the release testbench measures
the same fills as before (17 and 13 ticks at the two ends of the upstream
window, both variants).

| Run                       | Fmax dpd_clk | Fmax loop_clk | Worst dpd_clk path                  | LUT4 (CCU2C as 2) | FF  | DPR16X4 |
|---------------------------|--------------|---------------|-------------------------------------|-------------------|-----|---------|
| before (tree of 606243b)  | 232.0 MHz    |               | group read pointer to head, 4.68 ns | 1,028             | 866 | 138     |
| copies (tree of b89155a)  | 206.7 MHz    | 323.9 MHz     | group read pointer to head, 4.84 ns | 1,019             | 879 | 138     |

The worst path is the same LUT-RAM read in both runs, and the difference in
Fmax is placement. Only seed 1 was run.

## Write address per three groups

On the tree of commit 9d02b75 each group keeps its own write pointer, with
one write address copy per three groups. Same command, seed 1:

| Run                    | Fmax dpd_clk | Fmax loop_clk | Worst dpd_clk path                  | LUT4 (CCU2C as 2) | FF  | DPR16X4 |
|------------------------|--------------|---------------|-------------------------------------|-------------------|-----|---------|
| tree of 9d02b75        | 219.6 MHz    | 337.7 MHz     | group read pointer to head, 4.55 ns | 1,085             | 909 | 138     |

The LUT4 count is taken from the synthesis statistics, as above (nextpnr
reports 2,023 TRELLIS_COMB with the LUT RAM). Both clocks keep more than a
third of margin. The worst dpd_clk path is still the LUT-RAM read of a group
into its head register, and the worst loop_clk path is the write pointer's
Gray encode (2.96 ns). The write-pointer crossing into dpd_clk routed in
0.55 ns against the 6.10 ns bound. Only seed 1 was run.
