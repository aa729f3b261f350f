Observation receiver, captures and monitors
===========================================

The observation path gives the host's adaptation software two aligned
records: 8,192 complex samples of the amplifier output, taken by the
observation ADC, and 8,192 complex samples of the predistorter input or
output of one antenna. The monitors run on every stream all the time.

Observation receiver
--------------------

``obs_rx`` runs on adc_clk. Seven IDDRX1F cells deliver one 14-bit sample per
cycle. The NCO table (1,024 entries of cosine and sine) is a ROM in two EBRs,
filled at elaboration from the formula in the formats chapter, with the sine
stored negated as the mixer uses it. The table is read one cycle ahead with
the next phase and its word registered before the two mixer multipliers. Each
``halfband_decimator`` stage pre-adds its symmetric pairs from the arriving
sample and its history when an output is due, multiplies I in one cycle and Q
in the next on three shared multipliers, and adds the three products and the
rounded centre in two registered steps. The first stage gives 61.44 MS/s and the second
30.72 MS/s. Both stages run continuously from the adc reset, so their phases
are fixed by it, and OBS_CTRL bit 0 only selects which one is captured.
NCO_FREQ and OBS_CTRL hold while an observation record waits for its start
or runs, and a write to either of them then is not answered, so that every
record is taken with one setting. The NCO phase runs on from the adc reset
through every change of NCO_FREQ and is not reported, so a record is compared
with the model from the adc reset with one frequency (unit testbench) or by
alignment (capture loopback case).

============================ =========== =====================================
Stage                        Latency     Resources
============================ =========== =====================================
IDDRX1F to sample register   1 cycle
NCO and mixer                3 cycles    2 MULT18X18D, 2 EBR
Decimator stage              4 cycles    3 MULT18X18D each
============================ =========== =====================================

Captures
--------

The unit takes every dpd_clk request from a registered decode and acts on it
one cycle after it arrives. A write of CAP_CTRL with bit 0 set starts the
reference capture on the first tick after that cycle at the selected point
(bit 5: predistorter input or output) and stream (bits 3:1). With bit 4 set, the two streams of the pair that contains the
selected stream are written in turn, even stream first, which is the antenna
sequence of variant B at 61.44 MS/s. The same write toggles a trigger that
crosses into adc_clk through three flops. The observation capture starts
CAP_DELAY decimated samples after the trigger arrives, so the host can set the
delay to the loop delay from the predistorter through the DAC, the amplifier
and the ADC, and the two records then hold the same 8,192 samples.

The selected words reach the reference capture through three dpd_clk stages
(``obs_pick``): the first picks a stream within each half of the tick, the
second the half and the third the point. The tick flags, the pair bit and the
start request pass the same three stages, so the capture takes exactly the
ticks it would take without them. The stages form a unit of their own, placed
beside the predistorter (Floorplan, Shell regions), so that only the two
picked words cross the device to the captures.

CAP_REF_STATUS holds the number of ticks at the selected point since the dpd
reset up to the reference start, which is the index of the first reference
tick. Each point has its own count, because the output ticks trail the input
ticks by a latency that is not a whole number of ticks. CAP_STATUS holds the
decimated sample count when the trigger arrived. The two counts let the host
place both records on one time base to within the trigger crossing, which is
two to three adc_clk cycles. CAP_CTRL is answered two cycles after the request and
CAP_REF_STATUS five, with the state that the capture had at the request.

Each record is 8,192 words of ``{I, Q}`` in four banks of four EBRs. Every
bank takes its own registered copy of the write port and of the host read
address, so no register drives all sixteen EBRs of a record. The host reads
through the EBRs' host_clk ports, and the word arrives four host_clk cycles
after the address. A read during a running capture returns the word at that address
as it stands, old or new, so the host reads only after the done bit is set. A
new trigger during a capture restarts both records from index 0.

Monitors
--------

``monitors`` runs on dpd_clk and taps the predistorter output of each stream.
One multiplier per stream forms ``e = I^2 + Q^2`` in two cycles of each tick.
The multiplier sits in the DSP row of the predistorter, with one register
before it and two after it, so ``e`` is formed eight cycles after the tick
and a window's mean power is latched two cycles after its last ``e``.
MON_POWER and the peak words are answered four cycles after the request.

======================== ==========================================================
Monitor                  Behaviour
======================== ==========================================================
Mean power               sum of ``e`` over ``2^N`` ticks (N from MON_CTRL bits 4:0),
                         latched into MON_POWER at the end of each window
Peak hold                largest ``e`` since MON_CTRL bit 11 was last written as 1
Histogram                512 bins of 36 bits in one EBR per stream, bin
                         ``min(511, isqrt(e >> 12))``
======================== ==========================================================

The histogram is updated by read-modify-write: the bin is read seven cycles
after ``e`` is formed and written back three cycles later. Updates arrive once
per four cycles, so an update always reads the result of the one before and no
forwarding is needed. The histograms count while MON_CTRL bit 8 is set and bit
9 is clear. Writing bit 10 clears all eight histograms in 512 cycles, during
which they do not count.

A MON_CTRL write is taken by the next tick at the input, and every function
loads it at the stage where that tick reaches it (the window end, the power
window restart, the peak clear, run and freeze, and the histogram clear, from
4 to 13 cycles after the tick's strobe). Each function therefore changes
between the same two ticks, and the new value governs that tick and every
later one. The power window restarts on that tick when N changes. When no
tick has come for 20 cycles, nothing is in the pipeline and the write is taken
at once. MON_STATE holds the index of the tick that took the last write,
counted from 0 at the first tick after the dpd reset, so the host (or a
testbench) can give the model exactly the ticks that were counted. A read of
MON_CTRL returns the value written, with bits 10 and 11 as zero.

The host reads a histogram through the dpd_clk bridge, because the EBR's two
ports are both taken by the update. A read is answered only while the
histograms are frozen (bit 9 set): the read port then belongs to the host, and
the answer comes nine cycles after the request. A read while not frozen is
answered at once with zero.

Resources
---------

Figures from ``yosys synth_ecp5 -nowidelut`` of each unit alone with
``flow/synth.tcl``, which keeps the replica registers. The CCU2C cells (897 in
the monitors, 342 in obs_unit) are not counted in the LUT4 column.

================ ====== ====== ====== ============
Unit             LUT4   FF     EBR    MULT18X18D
================ ====== ====== ====== ============
obs_unit         1,712  2,725  34     8
monitors         3,112  6,103  8      8
================ ====== ====== ====== ============
