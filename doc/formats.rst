Data formats and arithmetic
===========================

This chapter fixes every format that crosses a unit boundary and every
arithmetic step of the signal path. The bit-exact model and the RTL are both
written from it, so each rounding, saturation and index rule below is exact.
Notation: ``>>>`` is an arithmetic right shift (floor), ``sat_N(v)`` clamps
``v`` to the signed N-bit range, ``clamp(v, lo, hi)`` clamps to an interval,
``isqrt(v)`` is ``floor(sqrt(v))``. Products and sums are exact integers
before the stated shift.

Variants and streams
--------------------

One source builds both images. The top-level parameter ``VARIANT`` (0 for
variant A, 1 for variant B) reaches the core only.

========= ========= ============ =============== ==================
Variant   Antennas  Carrier      Link rate       Core rate
========= ========= ============ =============== ==================
A         8         5 MHz LTE    7.68 MS/s       30.72 MS/s
B         4         10 MHz LTE   15.36 MS/s      61.44 MS/s
========= ========= ============ =============== ==================

Both variants carry eight streams of 30.72 MS/s. In variant A stream ``s`` is
antenna ``s``. In variant B streams ``2a`` and ``2a+1`` carry the even and odd
samples of antenna ``a``: antenna sample ``x_a[2k]`` is stream ``2a`` sample
``k`` and ``x_a[2k+1]`` is stream ``2a+1`` sample ``k``. Every signal
processing rule below is written for the antenna sequence ``x[n]``. DAC ``d``
takes streams ``2d`` and ``2d+1`` in both variants.

A sample is 16-bit two's complement I and Q, full scale ``0x7FFF``. Inside the
core each sample carries a bank tag (one bit per stream) that selects the table
bank of every table read made for it.

Ticks
-----

The loop clock (92.16 MHz) runs the core in ticks of three cycles. One tick
carries one sample of each of the eight streams, so a tick is 32.55 ns and
both variants move 245.76 MS/s. The dpd clock (122.88 MHz) runs the same ticks
in four cycles. Every unit between the elastic buffer and the DAC formatter
passes ticks on a parallel bus with a one-cycle strobe. Once the loop domain
leaves reset its strobe never stops: missing link data becomes filler ticks,
so no unit has a stall.

=============== ======= =================================================
Field           Bits    Meaning
=============== ======= =================================================
``i[s]``        8 x 16  I of stream ``s``
``q[s]``        8 x 16  Q of stream ``s``
``bank``        8       bank tag of each stream
``frame``       8       low byte of the link frame number
``frame_start`` 1       first tick of a frame
``gap``         1       tick belongs to a filler frame
=============== ======= =================================================

A link frame is 651.04 ns: five link stream-times, 20 ticks, 60 loop cycles,
80 dpd cycles and 80 link cycles. The sideband fields travel with the samples
and are delayed by exactly the pipeline latency of each unit, so ``frame`` and
``frame_start`` at any point name the frame whose samples entered the
interpolator on the same pipeline position. The type is ``tick_t`` in
``seginus_pkg``.

Link frame
----------

Five LVDS lanes at 491.52 Mb/s carry 2,457.6 Mb/s. Each lane carries its own
frame of 320 bits every 80 link cycles (IDDRX2F, 4 bits per link cycle, the
oldest bit in ``Q0``). Bits are sent most significant bit first within each
field.

========= ====== ==================================================
Bits      Field  Content
========= ====== ==================================================
0-15      SYNC   ``0xF628``
16-31     FNUM   frame number, modulo 65536, equal on all lanes
32-47     CTRL   bit 0 set on a transmitter restart, others zero
48-303    DATA   eight samples, 32 bits each (I then Q)
304-319   CRC    CRC-16 over bits 16 to 303
========= ====== ==================================================

The CRC is CRC-16/CCITT-FALSE: polynomial ``0x1021``, initial value
``0xFFFF``, no reflection, no final XOR, computed over FNUM, CTRL and DATA in
transmission order. Payload is 1,280 of 1,600 bits per frame (80 %), exactly
eight streams of 7.68 MS/s at 32 bits.

Lane ``l`` carries stream-time ``l`` of the frame. Its sample ``j`` (bits
``48 + 32 j`` onward) is stream ``j``. The link therefore carries streams, not
antennas, and is the same for both variants. In variant B the transmitter puts
the even sample of antenna ``a`` in stream ``2a`` and the odd sample in stream
``2a+1``, so stream-time ``t`` of a frame holds antenna samples ``2t`` and
``2t+1`` of that frame's ten.

A slot is framed when all five lanes carry the sync word with equal frame
numbers. A framed slot is committed to the elastic buffer as good when all
five CRCs pass and as bad otherwise, and it sets frame lock. Any other slot is
missed. While frame lock is set, the first and second missed slot in a row
are committed as bad with the number one above the slot before, and the third
clears frame lock without a commit. A missed slot is never committed while
frame lock is clear. A bad frame is played as a filler frame. The link
chapter gives the marker and the counters of each case.

Elastic buffer and filler
-------------------------

The loop-side reader plays one frame every 60 loop cycles, one stream-time
every 12 cycles. At each frame boundary it plays the next committed frame, or
a filler frame when none is committed. A filler frame has zero samples,
``gap`` set and the frame number one above the last played. After a loop reset
the first filler frame is numbered 0. A bad frame is played as filler with its
own number. The reader only moves to a new read phase, and the dpd side only
re-arms, after a loss (no commit within 1.2 frames), so a single bad frame
never shifts the latency.

Interpolator
------------

Each antenna is interpolated by four in two half-band stages with the same
coefficients in both variants (variant A: 7.68 to 30.72 MS/s per stream;
variant B: 15.36 to 61.44 MS/s per antenna). A stage with ``M`` coefficients
``c[0..M-1]`` maps input ``u[j]`` to output ``v``:

.. code-block:: text

   v[2j]   = u[j]
   v[2j+1] = sat_16((sum_{i=0}^{M-1} c[i] * (u[j-i] + u[j+1+i]) + 2^16) >>> 17)

I and Q are filtered separately. Samples before the first input are zero.

====== === ==================================================
Stage  M   c[0..M-1]
====== === ==================================================
HB1    6   81215, -21761, 8249, -2757, 635, -45
HB2    3   79502, -17387, 3421
====== === ==================================================

The sums of the coefficients are 65,536, so both stages have unity gain at DC.
HB1 (input to twice the input rate) has 69 dB stopband rejection beyond 0.354
of its output rate and HB2 has 58 dB beyond 0.427. The interpolator output
for antenna ``a`` is ``z = HB2(HB1(x))``. Note that ``v[2j+1]`` needs
``u[j+M]``, so the output is produced ``M`` input samples late. The model
carries the same delay implicitly by sequence index.

CFR pass
--------

A pass runs at the antenna rate on ``x[n]`` and outputs ``y[n]``. Pass 2 runs
the same rules on the output of pass 1 with its own registers and tables.

Predictor
~~~~~~~~~

.. code-block:: text

   a_i = x.i >>> 6, a_q = x.q >>> 6                      (10-bit)
   addr(x) = min(255, (a_i*a_i + a_q*a_q) >>> 10)
   p[n] = sum_{m=0}^{1} x[n-m] * g_m^{b(n)}[addr(x[n-m])]  (complex)
   p.i = sat_17((re + 2^13) >>> 14), p.q = sat_17((im + 2^13) >>> 14)
   P2[n] = p.i^2 + p.q^2                                 (34-bit unsigned)

``g_m`` is tap ``m``'s table, 256 complex entries of 17-bit signed I and Q
with unity at 16,384. ``b(n)`` is the bank tag of ``x[n]``: every tap of
output ``n`` reads the bank of the newest sample, including taps taken from
the other stream of a variant B antenna. Each complex product uses three
DSP multipliers with the gain's two parts pre-added (18 bits); the integer
result equals the four-multiplier form.

Table expander
~~~~~~~~~~~~~~

The host writes three complex coefficients per table and the expander fills
the shadow bank. With ``U_i = (2i + 1) * 128`` (the bin centre of
``|x|^2`` in units of ``2^-16`` of full scale squared) and 24-bit signed
coefficients ``c0, c1, c2``, real and imaginary parts separately:

.. code-block:: text

   g[i] = sat_17(c0 + ((c1 * U_i) >>> 16) + ((c2 * ((U_i * U_i) >>> 16)) >>> 16))

Peak search
~~~~~~~~~~~

Sample ``n`` is a peak when all of these hold, with ``P2`` of samples before
the first input taken as zero:

.. code-block:: text

   P2[n] > T2,  P2[n] > P2[n-1],  P2[n] > P2[n-2],
   P2[n] >= P2[n+1],  P2[n] >= P2[n+2]

The window is five samples (W = 5). Two peaks are therefore at least three
samples apart, so at most one peak per antenna falls in a tick in both
variants.

Scaling
~~~~~~~

.. code-block:: text

   idx = min(255, (P2[n] - T2) >>> K)
   s = S[idx]                                  (12-bit unsigned, 1.0 = 4096)
   c.i = sat_12((x.i[n] * s + 2^15) >>> 16)
   c.q = sat_12((x.q[n] * s + 2^15) >>> 16)

``S`` is a 256-entry table per pass written by the host, and the model and
the RTL use it as written. The reference adaptation fills it with
``S[k] = 1 - f^-1(T) / f^-1(|p_k|)``, where ``|p_k|`` is the bin centre
``sqrt(T2 + (k + 0.5) 2^K)`` and ``f`` is the predictor's static amplitude
curve, so that the cancelled sample lands on the threshold after the
predictor. The plain ``1 - T/|p_k|`` over-cancels by the predictor's expansion
near the threshold and costs EVM (the signal evaluation record gives the
figures). ``c`` is in units of 16 LSB of the sample.

Allocation
~~~~~~~~~~

Each antenna has G = 2 pulse contexts. Peaks are taken in sample order. A peak
at ``n`` takes the lowest-numbered context that has never been used or whose
last peak ``p_j`` satisfies ``n - p_j >= L``. With none free the peak is
dropped and counted. A context is therefore busy for exactly ``L`` samples.

Cancellation
~~~~~~~~~~~~

The pulse is real and symmetric, L = 33 taps, stored as 17 values
``hc[0..16]`` of 12-bit signed with unity at 1,024, and
``h[k] = hc[16 - |k - 16|]`` for ``k = 0..32``.

.. code-block:: text

   acc.i[n] = sum_p c_p.i * h[n - p + 16]   over allocated peaks p with 0 <= n - p + 16 <= 32
   y.i[n]   = sat_16(x.i[n] - ((acc.i[n] + 32) >>> 6))

and the same for Q. The sum runs over allocated peaks, not over contexts: a
context taken again exactly ``L`` samples after its last peak still gives
that peak's last tap at ``n = p + 16`` while the new pulse starts. The
decision needs ``P2[n+2]``, so the pass delays its input by
``D = 16 + 2 + decision latency`` samples and starts each pulse exactly when
its first sample meets the delayed input.

Enable
~~~~~~

Every sample carries an enable bit ``e[n]`` for each pass, the same for all
samples of a tick. A pass takes CFR_CTRL bit 0 into ``e`` at the first tick of
each frame that enters it, so ``e`` changes only on the first tick of a frame
at the pass input, and a write reaches the samples from the first frame that
starts after it. The enable acts in two places only:

.. code-block:: text

   peak at n:  as in Peak search, and e[n] set   (decided, counted, allocated)
   y[n]     =  x[n] - pulses as above            if e[n] set
            =  x[n]                              otherwise

``P2`` is formed and compared for every sample whatever ``e``, so the
decisions after an enable see the same ``P2`` history as if the pass had run
throughout. A pulse allocated before a disable ends at the first output with
``e`` clear, and the leading taps of the first pulses after an enable fall on
outputs with ``e`` clear and are not subtracted. Contexts are taken only by
allocated peaks, and a context stays busy for ``L`` samples whatever ``e``.

Forward predistorter
--------------------

.. code-block:: text

   v(x) = (x.i >>> 4)^2 + (x.q >>> 4)^2
   a(x) = min(255, isqrt(v(x) >>> 6))
   y[n] = sum_{m=0}^{3} x[n-m] * G_m^{b(n)}[a(x[n-m])]   (complex)
   y.i = sat_16((re + 2^13) >>> 14), y.q = sat_16((im + 2^13) >>> 14)

``G_m`` is a 256-entry complex table of 17-bit signed I and Q per tap and
stream, unity at 16,384, double-banked. All four taps use the bank of
``x[n]``. The sequence is the antenna sequence: in variant B the two engines
of an antenna take their older taps from each other. At configuration every
table of both banks holds unity in tap 0 and zero in taps 1 to 3 (predictor
tables likewise hold unity in tap 0 and zero in tap 1), so an image that was
never written passes the signal unchanged. Before the first released tick the
predistorter history is zero.

Mute ramp
---------

One ramp gain ``r`` in 0 to 32 serves all streams and advances once per tick
in dpd_clk:

.. code-block:: text

   r[t] = max(0, r[t-1] - 1)   if mute[t]
        = min(32, r[t-1] + 1)  otherwise
   out = (y * r[t] + 16) >>> 5          (I and Q separately)

``mute[t]`` is set while the release is not armed, during a loss or a
sequenced reset, and for a gap: from the first tick with ``gap`` set until
64 ticks after the last one. ``r`` is 0 before the first released tick, so the
first released tick has ``r = 1``. The ramp closes or opens in 32 ticks
(1.04 us).

Trim
----

.. code-block:: text

   z = sat_16((out * t_s + 2^13) >>> 14)     (complex, per stream)

``t_s`` is 17-bit signed I and Q, unity (16,384, 0) after reset. A trim
write takes effect from the first released tick of the next frame at the
predistorter output, and every tick of a frame uses one trim. The I and Q
parts are written separately, so they can reach the output in different
frames.

DAC wire frame
--------------

DAC ``d`` has four data pairs ``dac_data_p[4d+3:4d]`` and a clock pair
``dac_clk_p[d]``, each driven by ODDRX2F at 491.52 Mb/s (4 bits per dpd_clk
cycle, ``D0`` first). One 16-bit word is sent per dpd cycle, and a wire frame
is four words, one tick:

===== ==================
Word  Content
===== ==================
0     I of stream 2d
1     Q of stream 2d
2     I of stream 2d+1
3     Q of stream 2d+1
===== ==================

Pair ``k`` (``dac_data_p[4d+k]``) sends word bits ``4k``, ``4k+1``, ``4k+2``,
``4k+3`` in that order. The clock pair sends ``1111`` during words 0 and 1
and ``0000`` during words 2 and 3, a 30.72 MHz clock whose rising edge marks
word 0. The word counter restarts at each release.

Observation receiver
--------------------

The ADC sample ``w[n]`` is 14-bit signed at 122.88 MS/s. Pair ``k`` of
``adc_data_p`` carries bit ``2k`` on the rising edge and ``2k+1`` on the
falling edge (IDDRX1F). The NCO has a 32-bit phase accumulator that adds the
frequency word ``F`` after each sample (phase 0 after reset), and a table
``cos_t[k] = round(32767 cos(2 pi k / 1024))``, ``sin_t[k] =
round(32767 sin(2 pi k / 1024))`` indexed by the top ten phase bits:

.. code-block:: text

   m.i = sat_16((w[n] *  cos_t[k] + 2^12) >>> 13)
   m.q = sat_16((w[n] * -sin_t[k] + 2^12) >>> 13)

Decimation by two uses the HB2 coefficients. A stage maps ``u`` to ``v``:

.. code-block:: text

   v[j] = sat_16((u[2j] * 2^17 + sum_{i=0}^{2} c[i] * (u[2j-2i-1] + u[2j+2i+1]) + 2^17) >>> 18)

The first stage gives 61.44 MS/s. A second identical stage, enabled by a
register, gives 30.72 MS/s for variant A.

Monitors
--------

At the predistorter output of each stream, before the ramp, with
``e = y.i^2 + y.q^2`` (32-bit unsigned):

=============== ====================================================
Monitor         Rule
=============== ====================================================
Mean power      sum of ``e`` over ``2^N`` samples, latched at the end of
                each window (48 bits), N from 0 to 16 (larger values act
                as 16), the first window starting at the first sample
Peak hold       maximum ``e`` since the last clear (MON_CTRL bit 11)
Histogram       ``count[min(511, isqrt(e >>> 12))] += 1`` while running,
                512 bins of 36 bits
=============== ====================================================

Product widths
--------------

============================== ================== ===========
Product                        Operands (bits)    Resource
============================== ================== ===========
Interpolator taps              17 x 18            DSP
Predictor, x * g               17 x 17, 16 x 18   DSP (3)
Predictor, P2                  17 x 17            DSP
Scaling, x * s                 16 x 13            DSP
Pulse, c * h                   12 x 12            fabric
Predistorter, x * G            17 x 17, 16 x 18   DSP (3)
Mute ramp, y * r               16 x 6             fabric
Trim, out * t                  17 x 17, 16 x 18   DSP (3)
Mixer, w * cos                 14 x 16            DSP
Decimator taps                 17 x 18            DSP
Power monitor, y.i^2           16 x 16            DSP
Predistorter address v(x)      12 x 12            fabric
Expander                       24 x 17            fabric, sequential
============================== ================== ===========

In the three-multiplier form ``(a + jb)(c + jd)`` is
``k1 = c(a + b)``, ``k2 = a(d - c)``, ``k3 = b(c + d)``, real part
``k1 - k3`` and imaginary part ``k1 + k2``. With 17-bit gains ``c + d`` and
``d - c`` fit 18 bits, and ``a + b`` of a 16-bit sample fits 17 bits.

Host port
---------

SPI frame
~~~~~~~~~

The SPI target is mode 0 (data sampled on the rising SCLK edge), most
significant bit first, sampled by host_clk. MISO moves two to three host_clk
cycles after each rising edge, so it can change before or after the falling
edge (System specification, SPI target).
SCLK must not exceed 10.24 MHz (host_clk / 6). A frame is 72 bits with
``spi_cs_n`` low throughout:

======= ======= =================================================
Bits    Dir     Content
======= ======= =================================================
0       MOSI    1 for read, 0 for write
1-7     MOSI    zero
8-31    MOSI    24-bit word address
32-39   --      turnaround, MISO drives 0
40-71   both    32-bit data: MOSI for a write, MISO for a read
======= ======= =================================================

A write takes effect after bit 71. A frame of any other length is discarded
and sets the SPI frame error flag. The bits of a frame under way when the host
domain leaves reset are counted from there, so such a frame counts as one of
another length. ``spi_miso`` is 0 when ``spi_cs_n`` is high.

Register bus and bridges
~~~~~~~~~~~~~~~~~~~~~~~~

Address bits 23 to 16 select the target. Each clock domain has one
request-acknowledge bridge. Its far side drives every unit of the domain with
the same request:

============= ===== ==========================================
Signal        Dir   Meaning
============= ===== ==========================================
cfg_valid     out   one-cycle request
cfg_write     out   write when set
cfg_addr      out   address bits 15 to 0
cfg_wdata     out   write data
cfg_ready     in    one-cycle answer, within 16 cycles
cfg_rdata     in    read data, valid with cfg_ready
============= ===== ==========================================

A unit answers only addresses it owns and drives ``cfg_rdata`` to zero
otherwise, so the domain ORs the answers. An address that nobody answers
within 16 cycles of the far clock, or a request to a domain in reset, ends
at once with read data zero and the access error flag set. A domain reset
ends the bridge's pending transfer on both sides without replay.

Register map
~~~~~~~~~~~~

All registers are 32 bits. RW registers reset to the value given when their
domain resets, except where marked "power-on", which only power-on clears.

========== ====== ================ ====== =========================================
Address    Domain Name             Access Content
========== ====== ================ ====== =========================================
0x000000   host   ID               RO     0x53454731
0x000001   host   VARIANT          RO     0 for A, 1 for B
0x000002   host   RESET_CTRL       RW     bit 0 link, 1 loop, 2 dpd, 3 adc: request
                                          a sequenced reset. A write adds its bits
                                          to those pending, which are served one at
                                          a time from bit 0 up. A bit clears once
                                          STATUS shows its domain out of reset. For
                                          the link or adc domain whose clock is
                                          away (STATUS bit 8 or 10 clear) it clears
                                          once the reset has been held, and the
                                          domain leaves reset when its clock
                                          returns
0x000003   host   STATUS           RO     bits 3:0 domain in reset (link, loop, dpd,
                                          adc), bit 4 live banks acknowledged by all
                                          domains, bit 5 swap pending, bit 6 expander
                                          busy, bit 8 left PLL locked, bit 9 right
                                          PLL locked, bit 10 adc_clk active
0x000004   host   ERROR            RW1C   bit 0 access to a domain in reset or
                                          unanswered, bit 1 swap refused, bit 2 table
                                          write refused, bit 3 expander start
                                          refused, bit 4 SPI frame error
0x000005   host   LIVE_BANK        RO     bit s: live bank of stream s (power-on)
0x000006   host   SWAP_REQ         WO     bits 7:0 stream set to swap
0x000007   host   SWAP_FRAME       RO     bits 7:0 frame at which the last swap
                                          flipped at the pass 1 input, bit 31 valid
0x000008   host   RELEASE          RO     bits 15:8 major, bits 7:0 minor release
                                          number (0x0100 for release 1.0)
0x000009   host   REVISION         RO     first 32 bits of the source commit, zero
                                          when the build had no revision
0x00000A   host   REVISION_STATE   RO     bit 0 the source differed from the
                                          commit, bit 1 the build had no revision
0x000010   host   EXP_C0_I..       RW     0x10 to 0x15: c0.i, c0.q, c1.i, c1.q,
                                          c2.i, c2.q (24-bit signed, read
                                          back sign-extended)
0x000016   host   EXP_CTRL         WO     bits 2:0 stream, bit 3 tap, bit 4 pass,
                                          bit 31 start
0x010000   link   LINK_STATUS      RO     bit 0 frame lock, bits 12:8 lane aligned
0x010001   link   CRC_ERRORS       RO     framed slots that failed their CRC
                                          (write clears)
0x010002   link   FRAMES           RO     frames committed
0x010003   link   LAST_FRAME       RO     bits 15:0 last committed frame number
0x010004   link   MISSED_SLOTS     RO     bits 15:0 missed slots while frame lock
                                          was set, bits 20:16 lanes that missed
                                          their sync word in one of them (write
                                          clears)
0x010005   link   LINK_TRAIN       RO     bits 3:0 position, bits 7:4 longest
                                          passing run and bits 19:8 passing map
                                          of the last finished sampling phase
                                          training, bit 31 trained and in use
0x010006   link   TRAIN_FAILS      RO     bits 15:0 trainings with a longest
                                          run under three positions (write
                                          clears)
0x020000   loop   LOOP_STATUS      RO     bit 0 reader open
0x020001   loop   GAP_FRAMES       RO     filler frames played (write clears)
0x020100   loop   CFR_CTRL         RW     pass 0 at 0x0201xx, pass 1 at 0x0202xx:
                                          +0x00 bit 0 enable (reset 0)
0x0201xx   loop   CFR_T            RW     +0x01 threshold T (17-bit)
0x0201xx   loop   CFR_T2           RW     +0x02 T squared (32-bit)
0x0201xx   loop   CFR_K            RW     +0x03 scale index shift (5-bit)
0x0201xx   loop   CFR_DROPPED      RO     +0x04 peaks dropped (write clears)
0x0201xx   loop   CFR_PEAKS        RO     +0x05 peaks found (write clears)
0x0201xx   loop   CFR_STATE        RO     +0x06 bits 7:0 frame whose first tick
                                          took the last change of the enable,
                                          bit 8 the enable taken, bit 9 idle,
                                          bit 31 a change taken since the
                                          loop reset
0x0201xx   loop   CFR_PULSE        RW     +0x10 to +0x20: hc[0..16] (12-bit)
0x021000   loop   CFR_SCALE        WO     pass p entry k at 0x021000 + 0x100 p + k
0x030000   dpd    DPD_STATUS       RO     bit 0 armed, bit 1 muted, bit 2 markers
                                          held, bit 3 guard band hit on the last
                                          measurement, bit 4 enable state, before
                                          PA_ENABLE_MASK
0x030001   dpd    RELEASE_DELAY    RW     dpd cycles from marker to release
0x030002   dpd    HOLD_FRAMES      RW     markers that must hold before arming (16)
0x030003   dpd    SLIP_COUNT       RO     marker slips (write clears)
0x030004   dpd    LOSS_COUNT       RO     losses (write clears)
0x030005   dpd    MARKER_PHASE     RO     last marker arrival in quarter cycles
0x030006   dpd    NOMINAL_PHASE    RW     nominal marker phase (power-on, 0),
                                          refused while armed
0x030007   dpd    PA_ENABLE_MASK   RW     bit k allows pa_enable[k] (0)
0x030008   dpd    RELEASE_FRAME    RO     bits 7:0 frame released first after the
                                          last arming
0x030009   dpd    RELEASE_FILL     RO     FIFO fill at the last release
0x030010   dpd    TRIM_I           RW     0x030010 + s (16384), from the next
                                          frame, reads the value written
0x030018   dpd    TRIM_Q           RW     0x030018 + s (0), as TRIM_I
0x030100   dpd    MON_CTRL         RW     bits 4:0 N, bit 8 histogram run, bit 9
                                          freeze, bit 10 clear histograms, bit 11
                                          clear peaks
0x030101   dpd    MON_STATE        RO     bits 15:0 index of the tick that took the
                                          last MON_CTRL write, counted from the dpd
                                          reset, bit 31 a write taken
0x030110   dpd    MON_POWER        RO     0x030110 + 4 s: power low word, + 1 high
                                          word, + 2 peak, each word read from the
                                          window latched at its own read
0x030200   dpd    CAP_CTRL         RW     bit 0 trigger (self-clearing), bits 3:1
                                          stream, bit 4 stream pair (variant B),
                                          bit 5 point: 0 predistorter input,
                                          1 output
0x030201   dpd    CAP_REF_STATUS   RO     bit 31 done, bit 30 running, bits 15:0
                                          ticks at the selected point up to the
                                          reference start
0x034000   dpd    HISTOGRAM        RO     0x034000 + 0x400 s + 2 bin + w: word 0
                                          bits 31:0, word 1 bits 35:32
0x040000   adc    NCO_FREQ         RW     frequency word (0), refused while an
                                          observation record waits or runs
0x040001   adc    OBS_CTRL         RW     bit 0 second decimation stage (0), as
                                          NCO_FREQ
0x040002   adc    CAP_DELAY        RW     observation start after the trigger,
                                          in decimated samples
0x040003   adc    CAP_STATUS       RO     bit 31 done, bit 30 running (clear while
                                          waiting for CAP_DELAY), bits 15:0
                                          decimated sample count when the trigger
                                          arrived
0x100000   host   DPD_TABLE        WO     0x100000 + 2 ((4 s + m) 256 + k) + w:
                                          w = 0 I, w = 1 Q and write
0x200000   host   CAP_OBS          RO     0x200000 + k: {I, Q} of sample k
0x210000   host   CAP_REF          RO     0x210000 + k: {I, Q} of sample k
========== ====== ================ ====== =========================================

Table writes (``DPD_TABLE``, ``CFR_SCALE``, expander) always go to the
shadow bank of their stream, which is ``not LIVE_BANK[s]``. The predistorter
and predictor tables reach their EBRs through the EBR's host-side write port,
clocked by host_clk, so they need no bridge. ``CFR_SCALE`` is single-banked and
is written only while its pass is disabled.

Clocks and resets
-----------------

============ =========== ===============================================
Clock        Frequency   Source
============ =========== ===============================================
link_clk     122.88 MHz  left PLL from ``link_clk_p``, CLKDIVF of the
                         245.76 MHz link edge clock
adc_clk      122.88 MHz  ``adc_clk_p``
dac_eclk     245.76 MHz  right PLL from ``cleaner_clk_p``, VCO 737.28 MHz / 3
dpd_clk      122.88 MHz  CLKDIVF of dac_eclk
loop_clk     92.16 MHz   right PLL, VCO / 8
host_clk     61.44 MHz   right PLL, VCO / 12
marker_clk   122.88 MHz  right PLL, VCO / 6, 90 degrees after dpd_clk
============ =========== ===============================================

Each domain has a reset ``<domain>_rst``, active high, asserted
asynchronously and released through two flops of its clock, from power-on, its
clock's lock, and the host's request. Every register that drives an EBR
address, data or write enable, and in practice every datapath register, uses
the reset synchronously. Only the amplifier enables and the output mute use
it asynchronously, so they drop even with the clock stopped.
