# link_reader and the joined link out of context

Both runs used `flow/synth.tcl`, nextpnr-ecp5 0.11.1 with `--85k --package
CABGA756 --speed 8 --placer static --out-of-context` and seed 1, with the
clocks constrained through `flow/ooc_clocks.py`.

`link_reader` alone, `clk` at 123 MHz, passed on the first run (183.22 MHz)
and again after its output word and sample registers were rewritten for
Icarus and given a synchronous reset:

```
Info: Max frequency for clock 'clk': 189.11 MHz (PASS at 123.00 MHz)
```

The receiver, buffer and reader were also run together (a wrapper of `link`
without the IDDRX2F, so that the EBR paths of both clocks are timed), link_clk
at 164 MHz and loop_clk at 123 MHz:

```
Info: Max frequency for clock 'loop_clk': 184.13 MHz (PASS at 123.00 MHz)
Info: Max frequency for clock 'link_clk': 187.86 MHz (PASS at 164.02 MHz)
link_clk     loop_clk          0.93      0.53      6.10  pass    receiver.gray_TRELLIS_FF_Q_3 -> reader.commit_meta_TRELLIS_FF_Q_3
```

| Run | Clock targets (MHz) | Fmax (MHz) | LUT4 | FF | EBR | MULT18X18D |
|---|---|---|---|---|---|---|
| link_reader | clk 123 | 189.11 | 432 | 658 | 0 | 0 |
| receiver, buffer, reader | link_clk 164, loop_clk 123 | 187.86, 184.13 | 1,568 | 1,611 | 1 | 0 |

`tools/pnrcheck.py` found no hold violation in either run. The only fabric
path between the two clocks is the Gray commit count into its first
synchronizer flop. The wrapper used for the joined run is not part of the
design, and the clock module was not run out of context because its PLLs and
edge clock primitives need their pins.
