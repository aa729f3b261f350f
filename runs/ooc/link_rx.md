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

## Full-size paths

The full-size routed runs met `link_clk` with little margin: 125.3 MHz in
variant A and 127.7 MHz in variant B, against 122.88 MHz. In variant A the
worst path ran from the bit history of lane 0 through the sync word compare
and the offset select into the clock enable of `good_count` (8.0 ns, 3.2 ns of
it on the first route). In variant B it ran from the address replica of the
register pipeline through the ownership decode into the synchronous reset of
all 32 read data bits (7.8 ns).

```
Info:   clk-to-q  0.40  0.40 Source link.receiver.lanes[0].aligner.history_TRELLIS_FF_Q_8.Q
Info:    routing  3.24  3.64 Net link.receiver.lanes[0].aligner.history[3]
...
Info:    routing  0.53  7.98 Net link.receiver.lanes[0].aligner.good_count_TRELLIS_FF_Q_CE
```

Two changes keep every port cycle unchanged:

- The lane compares the sync word on the history of the next cycle and
  registers the four matches, so the lock state machine starts from
  flip-flops.
- The read word is selected by `cfg_addr[1:0]` in every cycle and masked at
  the port by a registered read flag. The decode now drives one flip-flop
  instead of the reset of 32, and the answer still leaves one cycle after the
  request.

Both versions were run out of context in the same flow (seed 1, static
placer, `clk` at 164 MHz), the first on the committed sources:

| Version | LUT4  | FF  | Fmax (MHz) | `good_count` (ns) | lane state (ns) | `offset` (ns) |
|---------|-------|-----|------------|-------------------|-----------------|---------------|
| before  | 1,191 | 956 | 187.48     | 5.11              | 5.33            | 4.86          |
| after   | 1,187 | 977 | 202.96     | 4.09              | 4.56            | 2.46          |

The last three columns are the latest arrival at those registers. The worst
path afterwards is the deskew flush into a FIFO read pointer (4.93 ns). The
unit testbench passes unchanged. Out of context is a weak proxy here because
the full-size misses come from routing distance, and the full-size runs have
not been repeated. The link is a shell module, so the shell netlist changes
with it and the shell placement must be checked against the new netlist.

## Frame lock with bridged slots

The frame check now classifies each slot at nibble 8, compares the frame
numbers against lane 0 one nibble at a time, counts missed slots and keeps
`frame_lock` on an asynchronous clear. The same flow (seed 1, static placer,
`clk` at 164 MHz, `make ooc UNIT=link_rx CLOCKS="clk=164"`) gave:

| Version | LUT4  | FF  | Fmax (MHz) | Hold violations |
|---------|-------|-----|------------|-----------------|
| before  | 1,187 | 977 | 202.96     | 0               |
| after   | 1,255 | 966 | 219.78     | 0               |

The worst path is still the deskew flush (`deskew.lane_start` to the FIFO
pointers), none of the new decision logic. The placer's first estimate was
204.21 MHz. The full-size runs have not been repeated.


## Trained sampling phase

On the tree of commit 9d02b75 the receiver contains the phase training
(`link_train`, 16 frames per position as in the image). Same flow, seed 1,
static placer, `make ooc UNIT=link_rx CLOCKS="clk=164"`:

| Version                 | LUT4  | FF    | Fmax (MHz) | Hold violations |
|-------------------------|-------|-------|------------|-----------------|
| bridged slots (above)   | 1,255 | 966   | 219.78     | 0               |
| training, 9d02b75       | 1,606 | 1,067 | 190.95     | 0               |

The receiver keeps more than a third of margin over 122.88 MHz. The worst
path is now in the training. It runs from `best_length` through the middle of
the passing run and its wrap at the last position into `current` (5.24 ns,
four carry cells and two LUTs):

```
Info:   clk-to-q  0.40  0.40 Source train.best_length_TRELLIS_FF_Q.Q
Info:    routing  0.85  1.24 Net train.best_length[0] (72,56) -> (73,57)
...
Info:      setup  0.00  5.24 Source train.current_TRELLIS_FF_Q_2.DI
Info: Max frequency for clock 'clk': 190.95 MHz (PASS at 164.02 MHz)
```

The phase step and select outputs are ports and not timed in this mode. The
full-size runs have not been repeated.
