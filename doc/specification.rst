System specification
====================

The image takes baseband for a subarray of amplifiers over a five-lane LVDS
link, interpolates it to the core rate, clips the peaks that the amplifier
will see after predistortion, predistorts, and drives four dual DACs. An
observation ADC and a reference capture feed the host's adaptation, and the
host reaches every register and table over a four-pin SPI target. The device
is the LFE5U-85F in the CABGA756 package, speed grade 8.

Both variants move eight streams of 30.72 MS/s, one tick of eight samples
every 32.55 ns. In variant A a stream is an antenna. In variant B streams
``2a`` and ``2a+1`` carry the even and odd samples of antenna ``a`` at
61.44 MS/s. The stream, tick and frame formats are those of Data formats and
arithmetic.

Data path
---------

================================ ========== ========================== ==========================
Unit                             Clock      In                         Out
================================ ========== ========================== ==========================
link receiver, deframer          link_clk   5 lanes at 491.52 Mb/s     committed frames, 40
                                                                       samples per 651.04 ns
elastic buffer and reader        link_clk,  committed frames           one stream-time of eight
                                 loop_clk                              samples per 12 cycles
channel interpolator             loop_clk   61.44 MS/s in all          245.76 MS/s in all, one
                                                                       tick per 3 cycles
bank tags, CFR pass 1 and 2      loop_clk   245.76 MS/s                245.76 MS/s
loop-to-dpd FIFO, release        loop_clk,  one tick per 3 loop cycles one tick per 4 dpd cycles
                                 dpd_clk
forward predistorter             dpd_clk    245.76 MS/s                245.76 MS/s
mute ramp, trim, DAC formatter   dpd_clk,   two streams per DAC        4 pairs at 491.52 Mb/s
                                 dac_eclk                              and a 30.72 MHz frame
                                                                       clock per DAC
power and CCDF monitors          dpd_clk    245.76 MS/s                registers, histograms
observation receiver, captures   adc_clk,   122.88 MS/s real, 14 bits  61.44 or 30.72 MS/s
                                 dpd_clk                               complex, 8,192 samples
host port, swap control          host_clk   SPI, 10.24 MHz at most     register bus, table ports
================================ ========== ========================== ==========================

The shell is the link receiver and elastic buffer (``link``), the DAC
formatters (``dac_formatter``), the observation receiver and captures
(``obs_unit``), the host port (``host_port``) and the clocks (``clocks``). The
core is the interpolator, the bank tags, both CFR passes, the loop-to-dpd FIFO
and release, the predistorter, the mute ramp and the monitors. The shell
keeps its pins, regions and placement in both variants.

Variants
--------

``seginus_top`` passes its parameter ``VARIANT`` to ``interp``, ``cfr_pass``
and ``dpd_path``, and ``dpd_path`` passes it on to ``dpd_engine``. No shell
module has a variant parameter.

================ ============================================================
Module           Difference
================ ============================================================
``interp``       Variant B serves each antenna with two engines six cycles
                 apart and interleaves their outputs. The output group waits
                 for stream-time ``t + 8`` in A and ``t + 5`` in B.
``cfr_pass``     Eight antennas in A, four in B. The older predictor sample of
                 a variant B stream comes from the other stream of its antenna.
                 Three scaling lanes in A, two in B. The delay ``D`` is 32
                 samples in A and 46 in B.
``dpd_path``     Sets the reset value of RELEASE_DELAY (parameter
                 ``RELEASE_DELAY_RESET`` of ``dpd_regs``), see Latency budget.
``dpd_engine``   In variant B the engines of an antenna take ``x[n-1]`` and
                 ``x[n-3]`` from each other.
================ ============================================================

The shell sees the variant only as the constant input ``variant`` of
``host_port``, which is read in the VARIANT register and widens a swap to
both streams of an antenna in variant B. The other variant differences in
the shell are run-time registers: OBS_CTRL bit 0 (second decimation stage)
and CAP_CTRL bit 4 (stream pair).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 32 15 15

   * - Unit
     - Count
     - Clock
     - Buffers and tables
     - Latency, A
     - Latency, B
   * - link receiver, deframer, elastic buffer
     - 1
     - link_clk, loop_clk
     - deskew FIFO of 16 x 5 bits per lane, buffer of 8 frame slots in one
       EBR (512 x 32)
     - first bit to the reader strobe of row 0, 1.357 to 1.485 us (measured)
     - as A
   * - channel interpolator
     - 8
     - loop_clk
     - history of 16 x 32 bits per engine in LUT RAM
     - 109 cycles, 1.18 us
     - 64 cycles, 0.69 us
   * - CFR pass
     - 2
     - loop_clk
     - predictor tables of 2 taps x 512 x 34 bits per stream (16 EBR), scale
       table copy of 256 x 12 bits per scaling lane, delay line of 32 ticks in LUT
       RAM, pulse of 17 x 12 bits
     - 106 cycles, 1.15 us (in progress)
     - 79 cycles, 0.86 us (in progress)
   * - loop-to-dpd FIFO and release
     - 1
     - loop_clk, dpd_clk
     - 32 ticks in LUT RAM
     - 5 to 6 dpd cycles to the head, then RELEASE_DELAY
     - as A
   * - forward predistorter
     - 8
     - dpd_clk
     - 4 taps x 512 x 34 bits per stream (32 EBR)
     - 35 cycles, 0.28 us
     - as A
   * - DAC formatter with trim
     - 4
     - dpd_clk, dac_eclk
     - none
     - 10 cycles to the ODDRX2F
     - as A
   * - observation receiver, captures
     - 1
     - adc_clk, dpd_clk
     - NCO table of 1,024 entries (2 EBR), 8,192 x 32 bits per record (16 EBR
       each)
     - 8 (one stage) or 12 (two stages) adc_clk cycles to the capture
     - as A
   * - power and CCDF monitors
     - 8
     - dpd_clk
     - histogram of 512 x 36 bits per stream (1 EBR each)
     - outside the signal path
     - as A
   * - host port, control, clocks
     - 1
     - host_clk
     - none
     - one SPI frame of 72 bits, 7.0 us at 10.24 MHz
     - as A

The link figures are the link chapter's testbench figures with a lane skew of
37 bits. The interpolator and pass latencies are those of the loop core
chapter. The pass is still being finished, and its latency and resources can
still change.

Resources
~~~~~~~~~

Each unit was synthesized alone, and the whole design for both variants,
with yosys (``read_slang`` of ``rtl/files.f`` with the primitive black boxes,
then ``synth_ecp5 -nowidelut`` and ``stat``), at the commit that adds this
chapter:

.. code-block:: text

   yosys -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v -f rtl/files.f \
             --top <unit> -G <parameter>=<value>; synth_ecp5 -nowidelut -top <unit>; stat"
   make synth-a synth-b

LUT is LUT4 plus twice CCU2C. The distributed RAM (TRELLIS_DPR16X4) is
counted on its own. The two ``seginus_top`` rows and the predistorter row
are from commit b89155a, after the multiplier registers moved into the DSPs,
the CFR sample history into LUT RAM, the observation unit and monitors were
pipelined, the high fan-out nets were given per-group copies and the long
dpd_clk routes were made register to register (about 7,200 flip-flops in
variant A in all); the other unit rows are older. The estimate is that of Radio unit requirements, variant
A.

===================================== ====== ====== ===== ===== ===== ======== ======== ========
Unit (module, count)                  LUT    FF     DPR   EBR   MULT  Estimate Estimate Estimate
                                                                      LUT      RAM      MULT
===================================== ====== ====== ===== ===== ===== ======== ======== ========
link receiver, elastic buffer         1,413  1,611  10    1     0     1,800    4        0
(``link``)
channel interpolator (``interp``)     4,523  2,598  192   0     16    4,500    6        18
CFR passes (2 ``cfr_pass``,           23,459 28,991 318   38    60    19,000   36       40
``swap_tag``)
forward predistorter (``dpd_engine``) 5,137  10,830 0     32    24    5,600    32       24
DAC formatters (4 ``dac_formatter``)  2,496  2,084  0     0     12    2,400    0        12
observation, captures (``obs_unit``)  2,151  1,811  0     34    8     4,500    40       8
monitors (``monitors``)               6,199  4,127  0     8     8     4,800    8        8
host port, control, clocks            3,408  3,051  138   0     0     2,500    2        0
(``host_port``, ``clocks``, FIFO,
release, ramp, marker, dpd registers,
``swap_release``)
sum of units                          48,786 55,103 658   113   128   45,100   128      110
``seginus_top``, variant A            44,666 53,841 776   111   128   45,100   128      110
``seginus_top``, variant B            44,837 51,178 776   109   124   47,000   136      112
device                                83,640 83,640       208   156
===================================== ====== ====== ===== ===== ===== ======== ======== ========

Variant B changes the interpolator (4,896 LUTs), the passes (2 x 10,825 LUTs,
36 EBR, 56 multipliers) and the predistorter (10,350 FFs). nextpnr packs
variant A into 53,849 TRELLIS_COMB cells (64 % of 83,640), which includes the
LUT RAM and its write ports (run record Routed runs, run 13). The top level of
variant A is 434 LUTs under the estimate of 45,100, while the CFR passes and
the monitors are over their own estimates. It uses 18 multipliers more than
the estimate, 20 more in the passes and 2 fewer in the interpolator. Both
variants fit the device, with 28 (A) and 32 (B) multipliers to spare.

CFR pass row
~~~~~~~~~~~~

The pulse products are the part of a pass that grows with the product widths
and the number of contexts. With G = 2 contexts, pulse and amplitude widths of
12 bits, and I and Q, a stream needs four real products per sample. A pass
folds eight streams onto three pulse groups of four fabric multipliers, one
stream per loop cycle, so it has 12 products. At about a x b LUTs per product:

.. code-block:: text

   products per pass       3 groups x 2 contexts x 2 (I, Q)          = 12
   LUTs per product        12 x 12                                    = 144
   products, both passes   2 x 12 x 144                               = 3,456 LUTs
   rest of both passes     19,500 - 12,300 (review case, Design       = 7,200 LUTs
                           review R6)
   derived CFR row                                                    = 10,656 LUTs

Synthesis gives 208 LUTs for one ``cfr_pulse_mult`` (1.44 a x b, because the
rows are added on carry chains) and 23,440 LUTs for two variant A passes. The
parts below were each synthesized alone:

=========================================== ============ ==========
Part of one variant A pass                  LUTs         MULT
=========================================== ============ ==========
address lanes, 3 x ``cfr_address_lane``     861          0
predictor lanes, 3 x ``cfr_predict_lane``   2,829        24
scaling lanes, 3 x ``cfr_scale_lane``       1,587        6
pulse groups, 3 x ``cfr_pulse_group``       4,419        0
of which 12 pulse products                  2,496        0
rest (banks, delay line, peak search,       2,024        0
allocation, registers)
whole ``cfr_pass``                          11,720       30
=========================================== ============ ==========

The pulse products of both passes are 1,536 LUTs above the derived figure.
The rest of the excess of 12,800 LUTs over the derived row lies in the folded
lanes, the pulse accumulation and the pass framework, which the review's
figure underestimated. The passes also exceed the requirement's 40
multipliers. Each pass has 18 predictor, 6 squaring and 6 scaling
multipliers (4 scaling in B), which is what the product table of the formats
chapter gives for three folded lanes.

Clocks and crossings
--------------------

The clocks and their sources are those of the clocks chapter. loop_clk,
host_clk, marker_clk and dpd_clk come from one PLL, but every crossing
between them is built as asynchronous.

============ =========== =========== ======================================
Clock        Frequency   Period      Domain
============ =========== =========== ======================================
link_clk     122.88 MHz  8.138 ns    link receiver, commit side of the
                                     elastic buffer
loop_clk     92.16 MHz   10.851 ns   reader, interpolator, passes
dpd_clk      122.88 MHz  8.138 ns    release, predistorter, ramp, DACs,
                                     monitors, reference capture
marker_clk   122.88 MHz  8.138 ns    marker samplers, 90 degrees after
                                     dpd_clk
adc_clk      122.88 MHz  8.138 ns    observation receiver
host_clk     61.44 MHz   16.276 ns   host port, table write ports
link_eclk,   245.76 MHz  4.069 ns    IDDRX2F and ODDRX2F only
dac_eclk
============ =========== =========== ======================================

Every crossing through fabric is listed below and in ``flow/crossings.tsv``,
which ``tools/pnrcheck.py`` reads. A routed crossing that the list lacks, or
whose worst path exceeds its bound, fails the run, and so does a listed
crossing that has no path in the report, unless the list gives ``none`` as
its bound and the reason in its last column. The bound applies to the whole
path from the launching register to the capturing register, as nextpnr
reports it.

.. list-table::
   :header-rows: 1
   :widths: 10 10 20 26 8 26

   * - From
     - To
     - What
     - Synchronizer
     - Bound (ns)
     - Reason for the bound
   * - link_clk
     - loop_clk
     - commit count
     - 4-bit Gray code from a register, two flops
     - 8.13
     - One source period, so the sampled code is one of two adjacent counts.
   * - link_clk
     - marker_clk, dpd_clk
     - frame marker toggle
     - four samplers a quarter cycle apart, each retimed on its own edge
     - 2.03
     - One quarter of a dpd cycle, so the spread of the four sampler delays
       stays under one step of the measurement.
   * - link_clk
     - dpd_clk
     - marker frame number (8 bits), ``link_locked``
     - frame number taken two dpd cycles after the toggle is seen and held
       for 80 link cycles, lock level through two flops
     - 2.03
     - The pair bound of the toggle. The frame number alone would allow up
       to two dpd cycles.
   * - marker_clk
     - dpd_clk
     - retimed marker samples, right divider release
     - marker_clk register into a dpd_clk register 6.10 ns later, release
       into the dpd reset (asserted at once, released through two flops)
     - 5.08
     - The 6.10 ns window less one eighth of a dpd cycle (1.02 ns, assumed)
       for the skew between the two clock nets, which nextpnr does not
       report.
   * - left_release_clk
     - link_clk
     - left divider release
     - release into the link reset, asserted at once and released through
       two flops
     - 8.13
     - One destination period.
   * - left_release_clk
     - left_divider
     - left divider release into the CLKDIVF reset
     - falling-edge flop of ``divider_release``, sampled by the link edge
       clock in the divider
     - 2.03
     - The release must reach the divider before the edge clock edge 2.03 ns
       after the falling edge (clocks chapter, Divider phase).
   * - marker_clk
     - right_divider
     - right divider release into the CLKDIVF reset
     - falling-edge flop of ``divider_release``, sampled by the dac edge
       clock in the divider
     - 2.03
     - As for the left divider.
   * - loop_clk
     - dpd_clk
     - tick FIFO write pointer and LUT RAM read
     - 6-bit Gray code from a register, two flops, RAM word read after the
       pointer is seen
     - 8.13
     - The pointer needs one source period (10.85 ns) and the data two dpd
       cycles, so one dpd period covers both.
   * - dpd_clk
     - adc_clk
     - capture trigger
     - toggle, three flops
     - 8.13
     - One source period.
   * - host_clk
     - link_clk, loop_clk, dpd_clk, adc_clk
     - bridge request and payload, reset request, power-on, ``seq_mute_req``
       (dpd only)
     - request through two flops and an edge detector with the payload held
       until the acknowledge, resets asserted at once and released through two flops,
       mute request through two flops
     - 8.13, 10.85 (loop)
     - One destination period. The payload is taken two cycles after the
       request is seen, and a reset release passes two flops.
   * - link_clk, loop_clk, dpd_clk, adc_clk
     - host_clk
     - bridge answer, domain reset status, ``seq_muted`` (dpd), adc clock
       activity (adc)
     - acknowledge through two flops with the answer held until the next
       request, levels through two flops, adc_clk divided by 8 into three
       flops
     - 8.13, 10.85 (loop)
     - The smaller of the two periods. The answer and the levels would allow
       more, and the divided adc clock needs one source period.

Four crossings go through EBRs and have no fabric path: the elastic buffer
(link_clk to loop_clk), the predictor and predistorter tables (host_clk to
loop_clk and dpd_clk, made safe by the bank discipline of the table swap
chapter), and the capture records (adc_clk and dpd_clk to host_clk, read after
the done bit). The histograms are read through the dpd_clk bridge. The
PLL lock inputs of the reset and status flops are asynchronous and not timed.
nextpnr reports the two CLKDIVF reset paths only as port paths, so they are
read from the arrival time at the divider's reset in the detailed net timing
of the report. Both release clocks are on primary clock nets (``left_release_clk``
through its own DCCA), and each release flop drives its divider's reset
directly from a slice beside the divider, so the arrival is the flop's
clock-to-output and one short route. The rule subtracts the edge clock insertion delay, which nextpnr
does not report. It is taken as zero, which can only make the check stricter
for a release that comes late, and a release that comes early is not checked.

The routed figures of the release tree d94c6c6 (run record Routed runs, run
39, the seven routed runs of both variants), worst path of each pair in route
delay:

============================== ============= ========= ======================
Pair                           Routed        Bound     Note
============================== ============= ========= ======================
link_clk to dpd_clk            0.80-1.14 ns  2.03 ns   marker and lock
link_clk to marker_clk         0.75 ns       2.03 ns   falling-edge sampler
marker_clk to dpd_clk          at most 2.21  5.08 ns   right divider release
                               ns
left_release_clk to link_clk   0.82 ns       8.13 ns
right CLKDIVF reset            0.81 ns       2.03 ns   arrival at the divider
left CLKDIVF reset             0.81 ns       2.03 ns   arrival at the divider
other pairs                    at most 6.32  8.13 or
                               ns            10.85 ns
============================== ============= ========= ======================

The marker and lock samplers are fixed beside their sources by the beside rows
of ``flow/regions.tsv`` (Floorplan, Fixed input stages), and every clock of
the report, ``left_release_clk`` included, has a row in ``flow/clocks.tsv``.

Resets
------

Every domain reset is asserted asynchronously and released through two flops
of its clock. The sources are those of the clocks chapter, and the effects
are those of the interface chapter.

======== =============================== ===================================== =================================
Domain   Held while                      Reset of this domain alone            Closed while in reset
======== =============================== ===================================== =================================
link     power-on, left PLL unlocked or  Commits stop and ``link_locked``      IDDRX2F cells and frame checks
         its divider stopped,            falls at once. The reader plays       in reset, no commit. Link
         RESET_CTRL bit 0                filler after 72 loop cycles, and the  registers refused by the host.
                                         dpd side declares a loss, ramps down
                                         and drops the enables. The release
                                         re-arms after relock.
loop     power-on, right PLL unlocked,   For RESET_CTRL the dpd side ramps     FIFO writes gated off, write
         RESET_CTRL bit 1 (sequenced)    down and drops the enables first,     pointer held. Reader,
                                         and the FIFO write pointer holds.     interpolator and passes restart.
                                         When the mute request falls, the      Loop registers refused until the
                                         release can arm on markers held       domain has acknowledged its live
                                         through the reset before the          banks.
                                         restarted pipeline delivers the
                                         arming frame. It then underflows,
                                         counts a loss and arms again at the
                                         next marker, so a sequenced loop
                                         reset counts no loss or one, and the
                                         enables can rise, fall and rise
                                         again. Bank tags are kept.
dpd      power-on, right PLL unlocked or The enables drop and the mute sets at FIFO read side flushed to the
         its divider stopped,            once, asynchronously. For RESET_CTRL  write pointer, ODDRX2F cells in
         RESET_CTRL bit 2 (sequenced)    the ramp closes first. Loop and link  reset. Dpd registers, table
                                         run on, and the release re-arms.      writes and swaps refused until
                                                                               the domain has acknowledged.
adc      power-on, adc_clk inactive,     Captures in progress are abandoned    Observation receiver in reset.
         RESET_CTRL bit 3                with done clear. No effect on the     Adc registers refused.
                                         transmit path.
host     power-on only                   Everything starts from power-on.      SPI target ignores frames.
======== =============================== ===================================== =================================

No port accepts a transfer while the logic behind it is in reset. The host
refuses a register access to a domain whose reset it sees in
``domain_in_reset``, or whose live banks have not been acknowledged, with read
data zero and ERROR bit 0. The far side of a bridge leaves reset with its
request synchronizer set, so a request held over the reset is served only
after it has been seen low. The table and capture ports are host_clk ports of
EBRs, whose host-side logic is reset only at power-on, and table writes need
every domain's acknowledgement. An access in the first cycle after a reset
ends is refused, because the host's copy of the reset lags its release by two
host_clk cycles. In the first cycle that the host sees out of reset, a link or
adc access waits out the bridge's holdoff and completes, and a loop or dpd
access is refused until the live-bank load is acknowledged.

Latency budget
--------------

The link-to-DAC latency is set by the release, not by the upstream units. The
dpd side captures each link frame marker, and the release plays the first
tick of the arming frame RELEASE_DELAY dpd cycles after the resolved marker
cycle. Upstream units only have to deliver that tick to the FIFO head before
the release, and the FIFO absorbs their spread.

Output latency
~~~~~~~~~~~~~~

The latency runs from the first bit of a frame on the link pins to the first
word of its first tick at the DAC pins:

========================================== ================= ========== ======================
Stage                                      Cycles            Time       Source
========================================== ================= ========== ======================
first bit to ``marker_toggle`` (nibble 8   about 27 link_clk 0.22 us    derived from the link
of the deskewed frame), lane skew 37 bits                               testbench figures
routed toggle path and samplers            routed            < 2.03 ns  crossing bound
toggle to resolved marker cycle            0 to 2 dpd_clk    0 to       dpd chapter
                                                             0.016 us
marker to release                          RELEASE_DELAY     R x        register
                                           dpd_clk           8.138 ns
release to the frame clock edge at DAC 0   49.75 dpd_clk     0.40 us    dpd testbench
(predistorter 35, ramp, trim and formatter                              (measured)
13, ODDRX2F)
ODDRX2F and LVDS output buffer             cells             1.9 ns     Trellis database,
                                                                        speed 8
========================================== ================= ========== ======================

The first term is the link testbench's first-bit-to-commit time (1.357 us less
0.540 us, and 1.485 us less 0.669 us, both 0.817 us) less the 73 link cycles
(0.594 us) from nibble 8 to the commit. It grows with the board's lane skew,
which does not change between resets.

Upstream arrival
~~~~~~~~~~~~~~~~

========================================== ================== ==================
Stage                                      Variant A          Variant B
========================================== ================== ==================
link frame, deskew and CRC, to the commit  0.817 us           0.817 us
elastic buffer, commit to row 0 strobe     0.540 to 0.669 us  0.540 to 0.669 us
interpolator                               1.18 us            0.69 us
two CFR passes                             2.30 us            1.72 us
FIFO write to head                         0.05 us            0.05 us
first bit to the tick at the FIFO head     4.89 to 5.02 us    3.82 to 3.95 us
========================================== ================== ==================

The spread of 0.13 us is the reader's stream-time grid, which can move by one
stream-time at each reopen.

The FIFO holds 32 ticks and a fill of 31 is a loss. RELEASE_DELAY must leave
at least two ticks in the FIFO at the latest arrival and at most 28 at the
earliest:

.. code-block:: text

   release after the first bit = 0.223 to 0.239 us + R x 8.138 ns
   fill at the release        = (release - arrival) / 32.55 ns

   variant A   R from 598 to 683, reset value 636, fill 11.6 to 16.1 ticks
   variant B   R from 466 to 552, reset value 504, fill 11.5 to 16.0 ticks

RELEASE_DELAY resets to 636 in variant A and 504 in variant B. The two
windows do not overlap, and each reset value lies inside the window of its
variant. A dpd reset restores the reset value, so traffic resumes without
host action after every loss and every reset in both variants, and a value
that the host writes holds only until the next dpd reset. The figures above
are derived from unit figures, and the top-level testbench measures the
total.

============================== ===================== =====================
Total, first bit to DAC pins   Variant A, R = 636    Variant B, R = 504
============================== ===================== =====================
derived                        5.81 to 5.82 us       4.73 to 4.75 us
limit                          8 us                  8 us
============================== ===================== =====================

Equal and repeatable latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================== ===================================================
Property                           Mechanism
================================== ===================================================
equal across antennas within one   All eight streams travel in one tick on one bus from
DAC sample                         the reader to the formatters and are released on
                                   one dpd cycle. Every formatter restarts its word
                                   counter at the release, so the four DACs start
                                   their wire frames on the same dpd cycle. What
                                   remains is the edge clock skew between banks 2
                                   and 3 and the board, against a DAC sample of
                                   32.55 ns (A) or 16.28 ns (B).
same after every reset             Both CLKDIVF dividers start in a fixed phase. The
                                   marker arrival is measured in quarter cycles and
                                   resolved to the cycle nearest NOMINAL_PHASE, which
                                   survives every reset but power-on. The release
                                   arms only after HOLD_FRAMES markers on the 80-cycle
                                   grid and counts RELEASE_DELAY from the resolved
                                   cycle. The clock cleaner's phase to the link clock
                                   must repeat after each lock (assumed).
upstream spread absorbed           The FIFO fill at the release takes up the reader's
                                   grid step and any reopen, so it never reaches the
                                   output.
================================== ===================================================

Loss budget
-----------

A loss is declared on the dpd side when no marker has arrived for 160 dpd
cycles or ``link_locked`` is low. The ramp then closes over the samples in
flight, one step per tick, and the enables drop on the first tick after the
ramp gain reaches zero.

=============================================== ============ ====================
Step, link clock stopped                        Time         Source
=============================================== ============ ====================
last marker toggle of the last good frame       0            reference
its marker strobe, 5 to 7 dpd cycles later      0.06 us      dpd chapter
no marker for 160 dpd cycles after the strobe   1.35 us      ``tick_release``
first ramp step, next tick                      1.38 us      formats, Mute ramp
ramp at zero, 32 steps of one tick              2.42 us      formats, Mute ramp
enables low, first tick after r = 0             2.46 us      dpd chapter
ramped words at the DAC pins                    2.52 us      dpd chapter
limit                                           10 us        requirement
=============================================== ============ ====================

The last marker falls 0.43 us before the end of its frame on the wire, so the
outputs are at zero 2.09 us after the last good frame has ended.

Other losses end sooner or within the same bound:

===================================== ==========================================================
Case                                  Outcome
===================================== ==========================================================
link data lost, clock running         The first two missed slots are bridged, so the marker keeps
                                      its period. The third clears ``link_locked`` at its end,
                                      2.12 us after the last framed slot ended on the wire, or
                                      shortly before when the lanes have lost their sync words
                                      and the aligners give them up. The
                                      outputs are at zero 3.22 us and the enables low 3.26 us
                                      after the last framed slot ended (link chapter, Loss
                                      count).
frames failing CRC and bridged slots  Each is played as filler. The ramp closes when the first
                                      filler tick reaches it, so the outputs are at zero about
                                      6.8 us after the frame, and the enables stay high because
                                      the link has not been lost.
clock cleaner or right PLL lost       ``dpd_rst`` drops the enables and sets the mute at once,
                                      asynchronously. With dpd_clk stopped the ramp cannot run,
                                      so the outputs stop without a ramp.
===================================== ==========================================================

The path back to traffic needs no host action:

================================================ ===================== ===================
Step                                             Time                  Source
================================================ ===================== ===================
link clock returns, left PLL locks, link_rst     PLL lock time         assumed
released                                         (not in a database)
sampling phase trained, 12 positions             140 to 235 us         link chapter
lanes aligned, three sync words each             up to 2.60 us         link chapter
deskew runs, first marker and commit             up to 1.30 us         link chapter
reader reopens on a frame boundary               within one frame      link chapter
HOLD_FRAMES markers on the grid, release arms,   16 frames, 10.4 us    dpd chapter
enables rise
release RELEASE_DELAY after the arming marker    4.1 to 5.2 us         register
ramp opens, one step per tick                    1.04 us               formats, Mute ramp
================================================ ===================== ===================

Traffic is back at full scale about 21 us after the link clock has returned,
plus the PLL lock time and the training of the sampling phase. A marker that slips later mutes, re-arms and is
counted.

I/O timing budgets
------------------

Each external interface has one budget below. The amplifier enables are
static levels and need none. Every figure names its source:

* data sheet: typed in from the ECP5 and ECP5-5G High-Speed I/O Interface
  technical note, sections Receive Centered Interface and Transmit Aligned
  Interfaces, which quote the External Switching Characteristics of the ECP5
  and ECP5-5G Family Data Sheet for the mode at its 400 MHz maximum edge clock
  (800 Mb/s), the figure of the fastest speed grade, 8,
* Trellis: the Project Trellis timing database for the LFE5U-85F at speed
  grade 8 (cell timing, ``cells.json``),
* run 14: the routed reports of run 14 (run record Routed runs, RTL of commit
  591d053, variant A seed 1 and variant B seed 4), the worse of the two,
* assumed: a board or far-end figure chosen by the project, to be replaced by
  the board's and the far devices' own.

No routed figure of a clock insertion delay exists. The run 14 report gives
the routed delay of every timed data net sink but of no clock net, because
nextpnr times every sink of a global or edge clock at zero delay, and the
Trellis interconnect timing has no class for the PLL, ECLKSYNCB, CLKDIVF, DCCA,
edge clock or global clock paths. A post-route query of nextpnr's delay model
on the pin test design returned zero for every such sink and fixed figures of
50 to 250 ps for the hops from a pad into a PLL or buffer, which are the same
on every run and are no measurement either. No script can therefore take
these delays from a report, and the two budgets that need one (link and ADC)
say how they close without it.

Link receiver
~~~~~~~~~~~~~

Five lanes at 491.52 Mb/s DDR, unit interval 2,034.5 ps, are deserialized by
IDDRX2F on the link edge clock. The edge clock comes from the left PLL, which
takes the forwarded 122.88 MHz clock on ULC_GPLL0 and places the sampling
instant with its output phase in steps of 169.5 ps (one eighth of the VCO
cycle). Whole bits of skew between lanes are removed by the lane alignment and
the deskew FIFO (up to 15 link cycles), so the budget covers the position
within the unit interval. The capture window is that of the
GDDRX2_RX.ECLK.Centered mode, in which the IDDRX2F samples in the middle of the
eye, as the trained phase below does.

=============================================== ========== ===========================
Contribution                                    ps         Source
=============================================== ========== ===========================
IDDRX2F setup and hold, GDDRX2_RX.ECLK.Centered 640        data sheet (320 + 320)
transmitter skew between lanes                  200        assumed
transmitter jitter, peak to peak                300        assumed
board skew between lanes                        100        assumed
edge clock skew across rows 14 to 26 of bank 7  50         assumed
left PLL output jitter, peak to peak            100        assumed
phase placement, half a 169.5 ps step           85         clocks chapter
clock insertion offset at the IDDRX2F           trained    trained out at every lock
total                                           1,475
margin of 2,034.5 ps                            559.5
=============================================== ========== ===========================

The clock insertion offset is the delay from the clock pin through the PLL,
ECLKSYNCB and edge clock to the IDDRX2F, less the lane's input path, and the
margin is there only when the sampling instant sits in the middle of the eye.
With the fixed LINK_SAMPLE_PHASE of the image the offset would have to be known
within 280 ps either way at every process, voltage and temperature corner and
on every board. The data sheet characterises an edge clock fed from a clock pin
without a PLL, and the routed report gives no clock insertion delay, so no
source gives the offset and the fixed phase does not close the budget. The
sampling phase is therefore trained at every lock.

The left PLL's dynamic phase port (PHASESEL, PHASEDIR, PHASESTEP) moves CLKOS,
and so the sampling instant. After the left PLL locks and the link divider
runs, and after every loss of frame lock, the link receiver takes in turn each
of the 12 positions that start at LINK_SAMPLE_PHASE, one unit interval. A
position passes when every lane finds its sync word at an unchanged bit
position in 16 consecutive frames and each of those frames passes its CRC. The
receiver keeps the middle position of the longest run of passing positions,
counted cyclically (the lower of two middles), and reports it to the host.
A longest run under three positions means an eye narrower than this budget,
and the link then stays down, counts the failure and trains again. A passing
position takes one frame of settling and its 16 frames, and a position that
does not pass within 28 frames fails, so training takes 140 to 235 us, which
adds to the return to traffic after a loss. The step of the dynamic port is
assumed to be the 169.5 ps of the static setting (link chapter, Sampling
phase training).

A trained position that differs from the previous lock's moves link_clk and the
frame marker by less than one unit interval (2.03 ns, a quarter of a dpd_clk
cycle). The marker capture measures the arrival at every lock (dpd chapter,
Marker capture), so such a move resolves to the same release cycle or raises
the guard band flag, as any other change of the link clock's phase does.

Observation ADC
~~~~~~~~~~~~~~~

Seven pairs at 245.76 Mb/s DDR, unit interval 4,069 ps, are taken by IDDRX1F
on adc_clk, which is the ``adc_clk_p`` pin on a primary clock. There is no
PLL and no input delay in the path, so the clock insertion delay ``d`` (clock
pin to the IDDRX1F, less data pin to the IDDRX1F) sets the sampling instant.
The data sheet's window for this mode was not available, so the capture window
is the Trellis cell figure.

=============================================== ========== ===========================
Contribution                                    ps         Source
=============================================== ========== ===========================
IDDRX1F setup and hold (305 + 197)              502        Trellis
LVDS input buffer, data and clock               437 each   Trellis, cancels
ADC data-to-clock skew and jitter               600        assumed
board skew, data to clock                       100        assumed
clock insertion delay ``d``                     unknown    not in the run 14 report
total without ``d``                             1,202
eye left for ``d``                              2,867
=============================================== ========== ===========================

An edge-aligned ADC output needs ``d`` between 0.66 and 3.52 ns, and a
centre-aligned one between -1.38 and 1.49 ns. The budget stays open until
``d`` is measured on the board and found inside the window of the ADC's output
mode, or until the ADC's own output clock adjustment (assumed) moves the
window over ``d``. Failing both, an input delay on the seven data pairs is
needed.

DACs
~~~~

Each DAC takes four data pairs and a frame clock pair, all from ODDRX2F on
dac_eclk at 491.52 Mb/s, unit interval 2,034.5 ps. The frame clock is sent as
data (``1111`` and ``0000``), so its edges leave with the timing of the data
and mark word 0. This is the GDDRX2_TX.ECLK.Aligned mode, a clock leaving the
edge clock of its data, in which every data edge falls within 160 ps before
(tDIB) or after (tDIA) the clock edge. A DAC keeps its five pairs in one bank
on consecutive rows.

=============================================== ========== ===========================
Contribution                                    ps         Source
=============================================== ========== ===========================
ODDRX2F pair skew, GDDRX2_TX.ECLK.Aligned       320        data sheet (2 x 160)
edge clock skew across five rows of one bank    50         assumed
dac_eclk jitter, peak to peak                   100        assumed
LVDS driver duty-cycle distortion               100        assumed
board skew between the pairs of one DAC         100        assumed
DAC input setup and hold                        300        assumed
total                                           970
margin of 2,034.5 ps                            1,064.5
=============================================== ========== ===========================

The margin is the room for the DAC's sampling instant, which the DAC's clock
from the clock cleaner and its input delay set (assumed adjustable). The phase
of the data against that clock (cleaner pin through the right PLL, ECLKSYNCB
and edge clock to the ODDRX2F) is in no report, and the DAC's adjustment takes
it up, so it is no term here. The DAC's acceptance of a frame clock that is
edge-aligned with the data is assumed. The skew between the edge clocks of
banks 2 and 3 is not reported by nextpnr and matters only between DACs, where
the requirement allows one DAC sample.

SPI target
~~~~~~~~~~

SCLK runs at 10.24 MHz at most, a period of 97.66 ns. ``spi_sclk``,
``spi_mosi`` and ``spi_cs_n`` pass two host_clk flops, and a rising SCLK edge
is acted on at the host_clk edge after the second flop shows it, 2 to 3
host_clk cycles (32.55 to 48.83 ns) after the edge reaches the first flop.
The next MISO bit is registered at that edge. The synchronizer and the MISO
flop are on one global clock, so the host_clk insertion delay cancels.

=============================================== ========== ===========================
Contribution, rising SCLK edge to MISO valid    ns         Source
=============================================== ========== ===========================
LVCMOS33 input buffer, PAD to PADDI             0.97       Trellis
SCLK routing to its first flop                  3.40       run 14 (B seed 4: 2.92)
synchronizer and decision, up to 3 cycles       48.83      ``spi_target``
MISO clock to output and routing to the pad     3.70       run 14 (A seed 1: 3.48)
LVCMOS33 output buffer, PADDO to PAD            2.19       Trellis
MISO valid after the rising edge, at most       59.09
board, SCLK out and MISO back                   2.00       assumed
master setup                                    10.00      assumed
setup margin to the next rising edge            26.57
=============================================== ========== ===========================

The earliest MISO change is 2 host_clk cycles after the edge reaches the first
flop, at least 35.3 ns after the rising edge with the shortest buffer figures
and no routing, which leaves over 30 ns of hold at the master. Note that MISO
therefore moves after the rising edge and often before the falling edge. A mode
0 master samples only on the rising edge, so the margins hold either way.

MOSI is taken at the host_clk edge at which the first flop first shows SCLK
high, 0 to 16.3 ns after the rising edge reaches that flop. The master must
hold MOSI for that time plus the amount by which the SCLK input path exceeds
the MOSI path, which is negative in run 14 (MOSI 3.84 and 3.30 ns against
SCLK 3.40 and 2.92 ns). Mode 0 gives 48.8 ns by changing MOSI after the
falling edge. ``spi_cs_n`` is sampled in the same way, so it must fall before
the first rising edge and rise more than one host_clk cycle after the last.
SCLK must stay high and low for more than one host_clk cycle (16.3 ns) to be
seen.

The report check reads the four routed figures of this budget (the three input
paths and the MISO path) from every routed run and fails a run in which one is
missing or longer than 8.0 ns (``tools/iopaths.py``, ``flow/io_paths.tsv``).
With 8.0 ns in both routed rows the setup margin is still 17.67 ns, and the
MOSI hold at the master stays under 24.3 ns.

Figures not yet established
---------------------------

* The CFR pass latency and resources, which can still change.
* The top-level measurement of RELEASE_FILL in both variants.
* The clock cleaner's phase repeatability, the PLL lock times, and every
  figure marked assumed in the I/O budgets.
* The ADC clock insertion delay ``d`` and the ADC's output mode, without which
  the ADC budget does not close.
* The step of the left PLL's dynamic phase port on the device, and whether
  the PLL keeps its dynamic phase through a loss of lock, which the trained
  link sampling phase assumes.
* The data sheet's own tables for the figures marked data sheet, typed in by
  way of the technical note, and its window for IDDRX1F.
