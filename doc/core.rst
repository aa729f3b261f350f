Loop core
=========

The loop core runs in ``loop_clk`` (92.16 MHz). The channel interpolator
``interp`` turns the played link stream-times into ticks of eight streams at
30.72 MS/s, and two instances of ``cfr_pass`` clip the peaks. Both units take
the parameter ``VARIANT`` (0 for A, 1 for B) and follow the arithmetic of
"Data formats and arithmetic", sections Interpolator, CFR pass and Product
widths, bit for bit. Every register uses ``loop_rst`` synchronously.

Channel interpolator
--------------------

The interpolator has one engine per stream (``interp_engine``). An engine
holds the input history of its antenna and the HB1 results in LUT RAM and
runs the twelve products of one stream-time, six for HB1 and three for each of
two HB2 outputs, through one multiplier for I and one for Q. The unit uses 16
multipliers in both variants. In variant A engine ``s`` serves antenna ``s``.
In variant B the engines of streams ``2a`` and ``2a+1`` both serve antenna
``a``, each with its own copy of the history, and the second runs six cycles
behind the first so that their HB1 results reach the shared history on
different cycles.

The engines of one variant run the same schedule, so synthesis would merge
their control registers into single nets that reach every engine. Each engine
therefore keeps its own operand selects, capture enables and accumulator
controls, and each pair of streams has its own copies of the period and wrap
counters and of the output load and valid, which keeps every such net below
about 70 sink pins.

Output group ``t`` is the four ticks made from stream-time ``t``. In variant A
tick ``r`` of the group carries ``z[4t+r]`` on every stream. In variant B it
carries ``z_a[8t+2r]`` on stream ``2a`` and ``z_a[8t+2r+1]`` on stream
``2a+1``. The group takes the frame number and ``gap`` of stream-time ``t``,
``frame_start`` marks its first tick when stream-time ``t`` opened a frame, and
the bank field is zero.

The first stream-time after reset is input index 0, and history before it
reads as zero. No tick leaves the unit before the first tick of group 0, and
from then on ``out_tick`` is asserted every third cycle.

=========== ===== ======== ================================================
Port        Dir   Width    Meaning
=========== ===== ======== ================================================
loop_clk    in    1        loop clock
loop_rst    in    1        loop domain reset
in_valid    in    1        one-cycle strobe of a stream-time, every 12 cycles
in          in    tick_t   stream-time, valid with ``in_valid``
out_tick    out   1        one-cycle strobe of an output tick
out         out   tick_t   output tick, held until the next strobe
=========== ===== ======== ================================================

The latency follows from the look-ahead of the filters. Group ``t`` needs
input up to stream-time ``t + 7`` in variant A and ``t + 4`` in variant B.
The table gives the cycles from the clock edge that takes ``in_valid`` of
stream-time ``t`` to the edge that takes ``out_tick`` of the first tick of
group ``t``.

========= ======= ========
Variant   Cycles  Time
========= ======= ========
A         110     1.19 us
B         65      0.71 us
========= ======= ========

CFR pass
--------

A pass keeps the three-cycle tick in aligned banks, which load in the last
cycle of each tick. Between the banks, folded lanes serve three streams or
antennas each, one per cycle. Every lane keeps its own slot counter, and a
second one for its other selects where one would drive more than about 150,
and the banks take their load strobes from ten ``cfr_phase`` counters,
because a single counter would drive thousands of loads and miss the clock.
Each counter runs on its own feedback and gives one strobe register per
stream, antenna group or sideband field, so that no strobe drives more than
about 150 loads. All counters restart on every ``in_tick``, so ``in_tick``
must come exactly every third cycle.

========================= ================================================
Block                     Content
========================= ================================================
``cfr_address_lane`` (3)  table address in fabric, six stages
``cfr_predict_lane`` (3)  both taps and ``P2`` on eight multipliers, nine
                          stages
peak search, allocation   parallel per stream and antenna, in the top
``cfr_scale_lane`` (3/2)  ``c`` on two multipliers, scale table read, nine
                          stages
``cfr_pulse_group`` (3)   pulse products of both contexts on four fabric
                          multipliers, subtraction, nine stages
========================= ================================================

Predictor
~~~~~~~~~

The address lanes square ``|x >>> 6|`` from a split into a 1-bit, a 4-bit and
a 4-bit part, with the 4-bit squares taken from tables. The table EBRs of a
stream are read once per tick, at the bank load, with the bank tag of the
newest sample for both taps. Tap 1 reads the address and the sample of the
antenna's previous sample, which in variant B is the odd sample of the
previous tick for stream ``2a`` and the even sample of the same tick for
stream ``2a+1``. Every tap reads the tables of the stream that carries the
output. A predictor lane forms both three-multiplier products, rounds ``p``
and squares it on two more multipliers.

The tables are written from ``host_clk`` through the write port of each EBR,
behind one register stage per group of three streams. A write therefore lands
one cycle later, which no read can see, because only the shadow bank is
written (see Table swap).
``pred_addr`` is ``{pass, stream, tap, bank, index}`` and ``pred_wdata`` is
``{I[16:0], Q[16:0]}``. A pass takes the writes whose pass bit equals its
``PASS`` parameter. At configuration tap 0 holds 16,384 + j0 in both banks and
tap 1 holds zero.

Peak search, allocation and scaling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The comparisons ``P2 > T2``, ``P2[n] > P2[n-1]`` and ``P2[n] > P2[n-2]`` are
made once per sample, each as the carry out of ``a + ~b`` on one carry chain
(``cfr_greater``). A decision also needs the comparisons of the next two
samples, which lie in the next two ticks in variant A and in the next tick in
variant B, so one decision per antenna is made per tick. The comparisons, the
decision and the free state of the contexts are registered in the middle of
the tick, because the banks they read change only at a load.

Each antenna keeps for each context the number of samples until it is free,
so a context is busy for exactly 33 samples. A peak takes the lowest free
context or is dropped. The scaling lanes take ``P2 - T2``, shift it by ``K``,
read ``S`` and form ``c``. The index shifts only the eight bits it keeps and
takes the clamp from the OR of the bits above them.

Cancellation
~~~~~~~~~~~~

A context starts its pulse when its first sample meets the delayed input. The
delay ``D`` of the format is 32 samples in variant A (a decision latency of 14
samples) and 46 samples (23 ticks) in variant B. The input waits first in the
sample history of the peak search and then in a 16-entry LUT RAM, with the
bank tags and the sideband beside it.

Each context keeps one tap position per antenna. At each load it sets, for
every stream, the tap and the amplitude that the pulse groups use in the next
tick. In variant B a context freed by an even peak can take an odd peak exactly
33 samples later. Tap 32 of the old pulse then falls on the even sample of the
tick in which the new pulse starts on the odd sample, so the even stream keeps
the old tap and amplitude for that tick and takes the new amplitude one tick
later.

A pulse group forms ``c h`` for both contexts of the stream in each slot,
subtracts the rounded sum and saturates. A product is three chains of four
rows of ``h``, each row added on a carry chain by ``cfr_and_add``, whose
carry cells gate the row inside their own lookup tables. The row of ``h[11]``
is subtracted. ``cfr_and_add`` is plain behaviour in simulation and
carry-cell instances in synthesis (``SYNTHESIS`` defined), as is
``cfr_greater``. Because the primitive library that the flow reads declares
no carry cell, ``cfr_and_add.sv`` declares ``CCU2C`` as a black box for
synthesis.

Enable
~~~~~~

The enable travels with the ticks, as the formats chapter defines it
(section Enable). At each ``in_tick`` whose tick has ``frame_start`` set, the
pass copies CFR_CTRL bit 0 into the sideband of the input bank
(``side_in.enable``), and every other tick keeps the bit of the tick before
it. The bit moves through the sideband history and the delay line beside the
samples. The allocation takes the bit of the candidate's own tick, and the
pulse groups gate their products with the bit of the tick that they subtract
from, so a pulse is cut exactly at the frame where the bit changes. The
predictor and the comparisons run in both states.

A write reaches the ticks at the first ``in_tick`` with ``frame_start`` after
the cycle in which the register changes. Pass 1 therefore takes it on the
first frame that the interpolator starts after the write, and pass 2 on the
first frame that pass 1 puts out after it, which can be one frame later than
pass 1. CFR_STATE records the frame number and the bit taken. A testbench
that keeps the model in step cannot wait for that register, because a read
returns after the first changed ticks have reached the pins. It takes the
change from ``side_in.enable`` and ``side_in.frame`` at each pass input and
gives it to the model before that frame is pushed (model chapter,
``enable``).

The settings that the ticks use, CFR_T2, CFR_K, CFR_PULSE and CFR_SCALE, are
written only while the pass is idle: CFR_CTRL bit 0 clear, the input ticks
taking a clear bit, and 40 ticks passed since the last tick with the bit set
entered the pass. That is more than the pass latency in both variants (36
ticks in A, 27 in B), so no enabled tick is left inside and no output uses
the settings while they change. A write to one of them at any other time is
not answered, the bridge ends it with ERROR bit 0 after its 16 cycles, and
nothing is written. CFR_STATE bit 9 shows the idle state. CFR_CTRL, CFR_T and
the counter clears are taken at any time.

As in the interpolator, no tick leaves the pass before its first input, and
pulse samples that fall before the first input are dropped.

=========== ===== ======== ================================================
Port        Dir   Width    Meaning
=========== ===== ======== ================================================
loop_clk    in    1        loop clock
loop_rst    in    1        loop domain reset
in_tick     in    1        one-cycle strobe, every third cycle
in          in    tick_t   input tick, valid with ``in_tick``
out_tick    out   1        one-cycle strobe of an output tick
out         out   tick_t   output tick, held until the next strobe
cfg_valid   in    1        register request
cfg_write   in    1        write when set
cfg_addr    in    16       register address, bits 15 to 0
cfg_wdata   in    32       write data
cfg_ready   out   1        answer, one cycle after ``cfg_valid``, none for
                           a refused write
cfg_rdata   out   32       read data with ``cfg_ready``, zero otherwise
host_clk    in    1        table write clock
pred_we     in    1        table write enable
pred_addr   in    14       ``{pass, stream[2:0], tap, bank, index[7:0]}``
pred_wdata  in    34       ``{I[16:0], Q[16:0]}``
=========== ===== ======== ================================================

The table gives the cycles from the edge that takes ``in_tick`` of sample
``n`` to the edge that takes ``out_tick`` of output ``n``.

========= ======= ========
Variant   Cycles  Time
========= ======= ========
A         106     1.15 us
B         79      0.86 us
========= ======= ========

Registers
~~~~~~~~~

Pass ``p`` (``PASS`` parameter, 0 or 1) owns the block at ``0x0100 (p + 1)``
of the loop domain and the scale table at ``0x1000 + 0x100 p``. Offsets that
the map does not name are not answered.

======== ============ ====== ====== ==========================================
Offset   Name         Access Reset  Content
======== ============ ====== ====== ==========================================
0x00     CFR_CTRL     RW     0      bit 0 enable
0x01     CFR_T        RW     0      threshold T, 17 bits, kept for the host
0x02     CFR_T2       RW     0      T squared, 32 bits
0x03     CFR_K        RW     0      scale index shift, 5 bits
0x04     CFR_DROPPED  RO     0      peaks dropped, a write clears
0x05     CFR_PEAKS    RO     0      peaks found, dropped ones included, a
                                    write clears
0x06     CFR_STATE    RO     0x200  bits 7:0 frame number of the tick that
                                    took the last change of the enable, bit
                                    8 the bit taken, bit 9 idle, bit 31 a
                                    change taken since the loop reset
0x10+k   CFR_PULSE    RW     --     hc[k], k = 0 to 16, 12-bit signed
======== ============ ====== ====== ==========================================

``CFR_PULSE`` is held in LUT RAM, with ``hc[16]`` in a register. It is zero
after configuration and keeps its contents through a loop reset, as does the
scale table. The ``CFR_SCALE`` write shares a memory port with a scaling
lane, which the idle rule keeps apart as well. A read of a scale table address
is answered with zero.

Resources
~~~~~~~~~

Figures from out-of-context runs of the flow (``make ooc``, ``loop_clk`` at
123 MHz, seed 1), per instance. LUTs are the logic cells that nextpnr
reports, carry and LUT RAM cells included.

========== ======== ======= ======= ===== ========== ============
Unit       Variant  LUTs    FFs     EBR   MULT18X18D Fmax (MHz)
========== ======== ======= ======= ===== ========== ============
interp     A        4,629   2,516   0     16         154.1
interp     B        4,962   2,693   0     16         148.9
cfr_pass   A        11,945  15,041  18    30         139.9
cfr_pass   B        11,729  13,741  17    28         138.7
========== ======== ======= ======= ===== ========== ============

The multipliers of a pass are 24 for the predictor and ``P2`` and two per
scaling lane. The EBRs are the 16 predictor tables and the scale table, once
per two scaling lanes. Both units exceed the LUT estimates of the
requirements, 4,500 for the interpolator and about 9,500 per pass. The run
records give the breakdown.

Unit tests
----------

``tb/unit/core/run_core.py`` writes a test signal with peaks, a filler frame
and two bank swaps, runs the model runner and compares every output tick of
the interpolator and both passes with the model's stage dumps at the
latencies above, and the peak counters with its statistics. It runs both
variants, once with pass 2 disabled and high thresholds and once with low
thresholds that fill both contexts and drop peaks. A third case plays
full-load 64-QAM OFDM in LTE numerology (5 MHz in variant A, 10 MHz in
variant B, complex rms 9,000, peaks near full scale) for 3,000 stream-times
into both passes, with thresholds of 12,500 and 12,000 and pulses whose outer
taps are not zero. Before comparing, the script reads the model's peak log and
fails unless every antenna has peaks (on even and odd samples in variant B),
context 1 is used, peaks are dropped, and each pass takes a context again
exactly 33 samples after a pulse of non-zero amplitude at least 10 times (after
an even peak in variant B). A pass that lost the even-sample tail of such a
pulse was seen to fail this case in variant B, with 34 of 12,080 ticks of
pass 1 differing. Before the traffic the
testbench writes the tables through ``pred_we`` and the registers through the
register port, reads them back, and checks that offsets outside the map and
the other pass's block stay unanswered. A fourth case writes all 17 pulse
words of each pass, resets the loop domain, reads them back unchanged, writes
CFR_T, CFR_T2 and CFR_K again but not the pulse or the scale table, and
compares the traffic of both passes with the model. The script also checks
``cfr_and_add`` and ``cfr_greater`` (every input at 7 bits) and
``cfr_pulse_mult`` (200,000 random products and the extremes) in their
carry-cell form with Icarus and the cell model that yosys installs, and that a
single changed sample in the expected data makes the comparison fail. The
carry-cell checks were seen to fail with a wrong propagate or generate bit in
``INIT``. The three address lanes are checked on every pair of coarse I and Q
values (``x >>> 6``, 1,048,576 inputs with random low bits) against
``min(255, (a_i a_i + a_q a_q) >>> 10)``. The top-level cases never drive a
pass input to -32,705 or below, where the coarse value is -512. The check was
seen to fail with -512 taken as 0.
