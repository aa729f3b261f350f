# link_rx out of context

`link_rx` (lane aligners, deskew, frame check, commit and link registers,
without the IDDRX2F) was synthesized with `flow/synth.tcl` and placed and
routed with nextpnr-ecp5 0.11.1 `--85k --package CABGA756 --speed 8 --placer
static --out-of-context`, clock `clk` at 164 MHz through
`flow/ooc_clocks.py`. The ports are not timed in this mode.

The first three runs failed. Each critical path ended on the synchronous reset
(LSR) of the deskew or write-control registers and began in the deskew.

```
ERROR: Max frequency for clock 'clk': 152.35 MHz (FAIL at 164.02 MHz)
Info:   clk-to-q  0.40  0.40 Source deskew.fifo[0].read_pointer_TRELLIS_FF_Q_4.Q
...
Info:      setup  0.29  6.56 Source deskew.fifo[0].memory.0.1_RAD_TRELLIS_FF_Q_1.LSR
```

1. The slip check compared the frame-start bits read combinationally from the
   five FIFOs and flushed all of them in the same cycle. The bits are now
   registered and the slip is acted on one cycle later.
2. The frame position was a mux of the deskew's start flag and the position
   counter, decoded again for the sample writes. The receiver now takes the
   deskewed nibbles one stage later, with a position register that is already
   correct for them.
3. The start of reading compared the read and write pointers of all five
   FIFOs. Before reading starts the read pointer rests at zero, so the
   lane's own writing flag and the top bit of the write pointer now give the
   fill and the overflow.

| Run | Change | Fmax (MHz) | Result |
|---|---|---|---|
| 1 | first version | 152.35 | fail |
| 2 | registered slip check | 156.52 | fail |
| 3 | position one stage later | 158.45 | fail |
| 4 | fill from the writing flag | 182.95 | pass |
| 5 | synchronous reset on the buffer write registers | 175.19 | pass |
| 5, seed 2 | same netlist | 183.65 | pass |

Final figures (run 5, seed 1): 1,154 LUT4 cells (TRELLIS_COMB), 953
flip-flops, 10 distributed RAM write ports (TRELLIS_RAMW), 0 EBR, 0
MULT18X18D, no hold violation in `tools/pnrcheck.py`. The unit testbench was
rerun after each change and passes.
