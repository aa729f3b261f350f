# monitors out of context

nextpnr-ecp5 0.11.1, `--85k --package CABGA756 --speed 8 --placer static
--out-of-context`, seed 1 unless stated, dpd_clk constrained at 164 MHz,
synthesis by flow/synth.tcl:

```
make ooc UNIT=monitors CLOCKS="dpd_clk=164"
```

## First run

The first run failed at 106.6 MHz. The DP16KD of a histogram has no output
register in this mapping, and its 4.26 ns clock-to-out was followed by the
selection of the histogram answer. The read-modify-write had the same
structure, with the 36-bit increment between the EBR output and its data
input. The root took two steps of 20 bits per register stage.

```
Info:   clk-to-q  4.26  4.26 Source g_stream[0].counts.0.0.DOB15
Info:      setup  0.00  9.38 Source cfg_rdata_TRELLIS_FF_Q_1.DI
ERROR: Max frequency for clock 'dpd_clk': 106.59 MHz (FAIL at 164.02 MHz)
```

## Changes

The EBR output goes into a fabric register (`count_held`), which feeds the
increment and the histogram answer. The root keeps only as many remainder bits
as the root found so far allows (s + 2 after step s). Run 2 failed at
112.2 MHz from `window_log2` through the shift and subtraction of the window
length and the count compare into the enables of `power_latched` (8.91 ns).

The last count of a window (`window_last`) is now stored with the MON_CTRL
write. Run 3 failed at 147.6 MHz on the count compare into the same enables
(6.78 ns, 5.30 ns of it routes). The power sum now runs a cycle behind the
energy, and the compare of the energy's own cycle is registered as
`window_full`.

Run 4 failed at 157.5 MHz inside the root, on steps 6 and 7 of one stage
(6.35 ns). Every root from 512 up lands in bin 511, so the root is now taken
of the low 18 bits of `e >> 12` and the two bits above only mark the last bin.
Run 5 had the steps from step 3 on in stages of their own and passed at
173.2 MHz. Run 6 added the answer delays described below and the reset on the
new registers that drive the EBRs. It passed at 171.2 MHz on seed 1 but failed
at 163.7 MHz on seed 2, on steps 2 and 3 of one stage (6.11 ns).

Steps 0 and 1 now share the first stage and every later step has its own,
eight stages in all. Run 7 then failed on seed 1 at 166.8 MHz, a margin too
thin to keep, with the peak compare in front of the peak enables (5.99 ns).
The peak is now updated a cycle behind the energy as the sum is, with a
registered compare. Run 8 passed at 165.4 MHz with the answer selection over
all eight streams in front of `cfg_rdata` (6.05 ns). The power, peak and
histogram answer words are now selected into a register a cycle ahead of
`cfg_rdata`.

| Run | Change                                         | dpd_clk   | LUT4  | FF    |
|-----|------------------------------------------------|-----------|-------|-------|
| 1   | first version                                  | 106.6 MHz | 6,704 | 3,936 |
| 2   | EBR output register, narrow root steps         | 112.2 MHz | 5,291 | 3,920 |
| 3   | `window_last` stored with MON_CTRL             | 147.6 MHz | 5,284 | 3,937 |
| 4   | power sum a cycle behind, clear writes delayed | 157.5 MHz | 5,313 | 4,219 |
| 5   | 18-bit root in seven stages                    | 173.2 MHz | 5,134 | 4,544 |
| 6   | answers delayed, resets on the EBR drivers     | 171.2 MHz | 5,165 | 4,545 |
| 6   | seed 2                                         | 163.7 MHz |       |       |
| 7   | root in eight stages                           | 166.8 MHz | 5,220 | 4,723 |
| 8   | registered peak compare                        | 165.4 MHz | 5,224 | 4,734 |
| 9   | answer words selected a cycle ahead            | 178.7 MHz | 5,246 | 4,800 |
| 9   | seed 2                                         | 173.2 MHz |       |       |

LUT4 counts CCU2C as two cells, as nextpnr's utilisation does. The last run
on seed 1 has its worst path from a histogram EBR into `count_held`:

```
Info:   clk-to-q  4.26  4.26 Source g_stream[2].counts.0.0.DOB3
Info:      setup  0.00  5.59 Source g_stream[2].count_held_TRELLIS_FF_Q_21.DI
Info: Max frequency for clock 'dpd_clk': 178.73 MHz (PASS at 164.02 MHz)
```

No hold violation was reported on either seed.

## Behaviour

The energy is formed as before. Each power window closes on the same tick,
because `window_full` is the compare of the count and `window_last` in the
energy's own cycle. The peak compare is made in the energy's cycle as well,
against the peak as the old design held it then (the register, or zero after
a clear in the cycle before). `power_latched` and the peaks change one cycle
later, and MON_POWER is answered two cycles later than before (one to wait
for the words, one for the answer register), so every word read returns the
value that the old design returned.

A histogram update is still decided in the cycle that the old design used,
from the run, freeze and clear bits of that cycle. The decision waits three
cycles for the longer root, so the bin is read three cycles later than before
and written four cycles later. The clear writes are delayed by the same four
cycles, so every write reaches a histogram in the old order, and each
histogram holds in every cycle the contents that the old design held four
cycles earlier. A count is now written back two clock edges after its read
instead of one, and updates still come four cycles apart, so no forwarding is
needed between updates.
One collision is new: the last clear write (bin 511) and the first update read
after a clear now fall in the same cycle. That read takes zero, which is what
the old read found.

A frozen read is answered six cycles later than before, nine cycles after the
request, inside the 16 cycles the bus allows. It reads the memory four cycles
later than before and passes two registers, so it returns the same count,
during a clear as well. A read while not frozen is still answered at once
with zero. After a dpd reset the updates that were in flight are dropped
rather than written, and the clear that follows every reset removes them, so
the counts differ only in bins that this clear has not yet reached.

`make unit-obs` passed before and after with unchanged testbenches
(monitors_tb 64,916 checks passed, 0 failed, both times). The testbench now
reports frozen reads answered in up to 10 cycles instead of 4.

The previous and the new RTL were also simulated side by side with random
ticks, MON_CTRL writes, reads and resets (115,721 answers, 70,812 of them
histogram reads, 5,660 during a clear, half of those just ahead of the clear
address). Every answer matched, the power words
and peaks matched one cycle later, and two of the eight histograms, compared
with a four-cycle lag outside the clears after a reset, matched at every
comparison. That comparison failed on planted faults (the saturation flag
from one bit, the frozen read one cycle early, the bin 511 collision ignored,
the clear before a peak compare ignored).

The monitor section of the observation chapter still gives the old cycle
counts for the histogram update and the frozen read, and its resource figures
are those of the first version.

## Register bus and clear strobes

The full-size routes failed on the register side of this unit. In variant A,
`window_last`, `histogram_run` and `histogram_freeze` arrived at 8.8 to
9.4 ns against the 8.14 ns period, through the MON_CTRL address compare on
the bus. In the routed netlist that compare hangs off the release watch's
decode, because the request registers of the domain's bus stages had been
merged into one set. The
LSR of `clear_peaks` and `clear_histograms` arrived at 9.48 ns, `cfg_rdata` at
8.96 ns through the same decode, and `power_word` at 8.45 ns from `read_word`.
In variant B, `peak_greater` arrived at 9.74 ns behind the single
`peak_clearing` register, which fed the compare and the reset of all eight
peaks.

A MON_CTRL write now passes a registered strobe (`control_write`) and a copy
of the data (`control_replica`) before it reaches the control registers, so
the control registers, the window end and the clear pulses load from two
local registers. Each stream takes its own copy of the peak clear
(`clear_replica`). MON_CTRL reads and writes, and MON_POWER writes, are
answered from a registered decode, one cycle later than before. The power,
peak and histogram words are selected in two halves of four streams, each
half with its own copy of the word, stream and high-word selection loaded at
the request, and the answer register takes the half. Power reads and frozen
histogram reads are answered in the same cycle as before and return the same
words. Histogram accesses other than a frozen read are still answered at once
with zero, which the testbench checks. Run, freeze, window and the clears take
effect one cycle later after a MON_CTRL write.

Out of context, `make ooc UNIT=monitors CLOCKS="dpd_clk=164"`, seed 1. The
last columns give the latest arrival at the named registers:

| Run                          | dpd_clk   | LUT4  | FF    | `cfg_rdata` | `peak_greater` | power word |
|------------------------------|-----------|-------|-------|-------------|----------------|------------|
| 9 (as above, current tree)   | 178.7 MHz | 5,246 | 4,800 | 4.80 ns     | 5.18 ns        | 5.39 ns    |
| 10 registered bus side       | 180.0 MHz | 5,255 | 4,893 | 3.20 ns     | 4.83 ns        | 4.80 ns    |

The worst path is still the histogram EBR into `count_held` (5.56 ns, one LUT
level). This is an out-of-context figure and says little about the full-size
failures, which came from routing distance and fan-out. What changed for them
is that no register of this unit is loaded through the bus decode any more,
except the answer-at-once `cfg_ready` and the request registers of the frozen
and power reads, and that the peak clear drives one stream per copy. The full
design was not placed again.

`make unit-obs` passed with an unchanged testbench (monitors_tb 64,916 checks
passed, 0 failed, frozen reads answered in up to 10 cycles as before).

The previous and the new RTL were also simulated side by side with random
ticks, 3,000 power and peak reads during traffic (with peak clears among
them) and 3,000 frozen histogram reads. All 6,009 answers matched in content
and order.

## Word select per stream

On the tree of commit 9d02b75 each stream's answer word has its own word
select. Same command, seed 1:

| Run             | dpd_clk   | LUT4  | FF    | Hold violations |
|-----------------|-----------|-------|-------|-----------------|
| tree of 9d02b75 | 177.2 MHz | 5,396 | 6,197 | 0               |

The unit keeps more than a third of margin over 122.88 MHz. The worst path
is still the histogram EBR into `count_held` (5.64 ns, 4.26 ns of it the
clock-to-out of the DP16KD and one LUT). The word-select copies cost
little. Synthesis of the tree before them gives 3,165 LUT4 and 6,185
flip-flops against 3,170 and 6,197 now, so the rise in flip-flops since
run 10 comes from earlier changes. The full design was not placed again.
