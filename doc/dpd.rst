Predistorter side
=================

The dpd_clk side takes the tick stream of pass 2 across from loop_clk,
releases it at a fixed time after the link frame marker, predistorts it,
ramps it and trims it, and drives the four dual DACs. ``dpd_path`` joins the
units below. Every arithmetic rule is that of Data formats and arithmetic
(Forward predistorter, Mute ramp, Trim, DAC wire frame), and the register map
is its dpd block.

============== ================================================================
Unit           Function
============== ================================================================
tick_fifo      loop_clk to dpd_clk crossing of ``tick_t``, 32 ticks
marker_capture marker arrival in quarter cycles, nearest cycle to the nominal
               phase
tick_release   hold, arming, fixed-latency release, slip and loss checks
dpd_engine     eight predistorter engines with their gain tables
mute_ramp      ramp gain, amplifier enables, sequenced reset handshake
dac_formatter  ramp product, trim, wire frame and ODDRX2F, one per DAC
dpd_regs       registers 0x030000 to 0x030009 and 0x030010 to 0x03001F
dsp_multiply   one product in a MULT18X18D with its input and output registers
============== ================================================================

Normal operation
----------------

While the release is not armed the FIFO is drained and a zero tick is played
every four dpd cycles. The pop is registered and a new head is compared a
cycle after it is loaded, so the FIFO drains at one tick every three cycles,
faster than the one tick every four cycles at which it fills. Each zero tick carries the bank tags of the last tick
taken from the FIFO, so a table swap completes even while the output is
quiet.

Markers are counted while each arrives exactly 80 dpd cycles after the one
before and carries the next frame number. The marker that completes
HOLD_FRAMES such markers arms the release and names frame ``F``. The FIFO is
then drained up to the first tick of frame ``F``, which is played exactly
RELEASE_DELAY cycles after that marker's resolved cycle, and one tick follows
every four cycles. The enables rise when the release arms, and the ramp opens
from the first released tick (``r = 1``). RELEASE_FRAME holds ``F`` and
RELEASE_FILL the FIFO fill at that moment.

Zero ticks due in the seven cycles before the release are held back. At least
one tick slot before the release is therefore empty, and the frame clock of
every DAC restarts at the released tick, 8 to 11 cycles after the previous
rising edge. Without the hold-back a release that falls on the running grid
(as after every relock on an unchanged marker grid) would not be visible on
the frame clock.

While running, every marker must fall on the 80-cycle grid set by the arming
marker, and every tick at position 0 of the 20-tick grid must be the first
tick of the next frame in sequence (and no other tick may be one). The tick
grid restarts at the release, and so does the word counter of every DAC.

Marker capture
--------------

``marker_toggle`` is sampled on four edges one quarter of a dpd cycle
(2.03 ns) apart: dpd_clk rising, marker_clk rising, dpd_clk falling and
marker_clk falling. Every sample is retimed on its own edge and brought into
dpd_clk with at least half a cycle of routing time, so all four samples of
one cycle reach the decision in the same cycle. The arrival quarter ``q`` is
the number of samples in the arrival cycle that still show the old level.
This is the first sampling instant at or after the toggle.

The residual ``q - NOMINAL_PHASE``, taken into -1 to 2, selects the resolved
cycle, the dpd cycle whose nominal instant lies nearest the arrival:

========= =================== ===============
Residual  Resolved cycle      Guard band flag
========= =================== ===============
0, 1      arrival cycle       clear
2         arrival cycle       set
-1        next cycle if q < 3 set
========= =================== ===============

The resolved cycle changes only where the arrival crosses the instant half a
cycle away from the nominal phase. Arrivals within one quarter of that
instant, on either side, raise the flag (DPD_STATUS bit 3), and every arrival
within one quarter of the nominal phase resolves to the same cycle after
every lock. MARKER_PHASE reports ``q``. The host can copy it into
NOMINAL_PHASE after the first lock, and NOMINAL_PHASE survives every reset
except power-on.

The four sampling flops see an asynchronous input, so the spread of their
routed input delays adds to the quarter-cycle steps. They should be placed
together and their delay spread bounded in the crossing list.
``marker_frame`` is captured two cycles after the toggle is seen, at least
three dpd cycles after it changed, and it is stable for 80 link cycles.
The crossing register of the frame number sits beside the link and samples
``marker_frame`` in every cycle, with no enable. A register beside the edge
logic keeps its sample on a registered copy of the arrival, so the kept sample
was taken at least two dpd cycles after the number changed. The capture logic sits beside the
samplers, so the strobe, phase and guard flag leave the unit from an output
stage of their own. The release takes the strobe, number and lock level on
registers of its own before it uses them and allows for both cycles, so
``link_locked`` passes four flops.

Faults and re-arming
--------------------

============================================ ====================== ==========
Fault                                        Action                 Counter
============================================ ====================== ==========
marker off the 80-cycle grid                 close, re-arm          SLIP_COUNT
released tick not the expected frame start   close, re-arm          SLIP_COUNT
no marker for 160 cycles, or link_locked low close, re-arm          LOSS_COUNT
FIFO empty at a release or tick time         close, re-arm          LOSS_COUNT
FIFO fill of 31 ticks                        close, re-arm          LOSS_COUNT
``seq_mute_req`` high                        close, stop the grid   none
============================================ ====================== ==========

Closing keeps the tick grid running with the ticks still in the FIFO, zero
ticks after an underflow, while the ramp falls to zero over 32 ticks. When
the ramp gain reaches zero the release falls back to counting markers and the
enables drop. A fault before the release (while draining) goes straight back
to counting. Re-arming follows the normal rule, so the latency after a fault
is again set by the marker.

Mute ramp and enables
---------------------

The gain ``r`` follows the Mute ramp rule once per tick at the predistorter
output. ``mute`` is set for a tick that was not released, while the release
is not running, while ``seq_mute_req`` is high, on a gap tick and for 64
ticks after the last gap tick (the gap memory is cleared by any tick that was
not released). The product ``(y r + 16) >>> 5`` is made in fabric in each
formatter, one word per cycle.

The engine hands its strobe, released and gap flags to the ramp from the
stage before its output, and the ramp registers them, so its copies are in
step with the output tick. The mute decision is registered from the early
flags in the same cycle, so the release state (``run``) is taken one cycle
before the output strobe, and a change of ``run`` in the strobe's own cycle
acts from the next tick.

``pa_enable[k]`` is PA_ENABLE_MASK bit ``k`` and the enable state. The state
rises when the release arms and falls when it is no longer armed and ``r`` is
zero. ``dpd_rst`` clears the enables and ``r`` and sets the mute flag and
``seq_muted`` asynchronously, so they hold even with dpd_clk stopped. Clearing
a mask bit drops its enable at once.

Sequenced reset
---------------

The host raises ``seq_mute_req`` (host_clk level, two flops into dpd_clk),
waits for ``seq_muted``, resets loop_clk or dpd_clk, releases the reset and
drops the request. The release closes as for a fault and does not arm while
the request is high. Once the ramp is closed and the release is back in hold,
the tick grid stops. The FIFO is still drained, but no tick reaches the
predistorter or the formatters, so the last wire frame completes and the data
and clock pairs then stay low.

``seq_muted`` rises 20 cycles after the last predistorter output strobe. The
last word of a tick leaves the ODDRX2F 18 cycles after that strobe, so the
pins are quiet before the host can start the reset, and a reset never cuts a
wire frame or a high phase of the frame clock. The synchronizer flops of the
request are set by ``dpd_rst``, so a request held across a dpd reset keeps the
grid stopped from the first cycle after it. The grid restarts four cycles after
the request falls, and its first zero tick restarts the frame clock.

Reset of one domain
-------------------

================ ===============================================================
Reset            Effect on the other side
================ ===============================================================
loop_rst         writes stop and the write pointer holds (it is outside the
                 reset, so its Gray code never jumps). The dpd side sees no new
                 ticks. A loop reset alone is always sequenced, so the release
                 is closed before it, and System specification, Resets, gives
                 what follows for LOSS_COUNT and the enables.
dpd_rst          the read pointer is loaded from the synchronized write
                 pointer, so the FIFO is flushed. The writer is not affected.
================ ===============================================================

Predistorter
------------

The amplitude address is shared by all engines. Two streams per cycle go
through four 12 x 12 fabric squarers (symmetric partial products, three adder
levels) and two eight-stage square-root pipelines, so the eight addresses of
a tick are ready 19 cycles after it enters. Each engine then keeps four
samples with their addresses and runs one complex multiplier (three
MULT18X18D, the three-multiplier form of the formats chapter) over taps 0 to
3 in four consecutive cycles. Tap ``m`` is read from its own EBR (512 x 36,
address ``{bank, index}``, ``{I[16:0], Q[16:0]}``), and its word is used
only in its own cycle. The held words of the other three taps are cleared, so
the four are ORed instead of multiplexed. The sum is seeded with the rounding
constant, so the final step only saturates.

The pipeline is arranged for 164 MHz out of context:

- The pair to square is counted in a register and the picked pair is
  registered before its magnitudes are formed, in one copy for the
  magnitudes and one for the entry that travels with it.
- Each table is a DP16KD instantiated with its output register in use
  (REGMODE_A and REGMODE_B OUTREG, ``dpd_table``), because the yosys memory
  mapper always writes NOREG. In the 36-bit mode the low half of the word
  leaves on DOA and the high half on DOB, and nextpnr times each port by its
  own mode, 0.72 ns from the clock with the register and 4.26 ns without.
  ``dpd_table`` models the same two read stages in simulation, and the unit
  test ``table`` compares the two branches, the primitive one on the netlist
  model of DP16KD, over 4,000 cycles of reads and writes to the other bank.
- Each table word is then registered alone (``table_held``), cleared by the
  tap slot when it is not its tap's turn, and the OR of the four registers is
  taken into a register in the next cycle, so the four EBRs of an engine may
  be placed apart.
- The pre-adds of the gain (``d - c``, ``c + d``) are formed in the OR stage
  and the pre-add of the sample (``a + b``) in parallel with it, so only
  registers drive the multipliers.
- Every product is a MULT18X18D with its input and output registers in use
  (``dsp_multiply``). Neither yosys nor nextpnr moves fabric registers into
  the DSP, and with a combinational multiplier (3.07 ns) the routes on both
  sides had 2.6 ns between them. ``dsp_multiply`` instantiates the primitive
  in synthesis and models the same two register stages in simulation. The
  unit test ``dsp`` runs both branches, the primitive one on the netlist
  model of MULT18X18D, over 4,000 cycles with a reset, and requires the same
  products.
- The products are registered twice more in fabric before the tap sums. The
  multipliers sit in DSP row 10, and the first register relays each product
  over the distance to the engine logic.
- The tap sample select is registered a cycle ahead. yosys merges the slot
  registers of the eight engines, so one register drives all of them.

In variant B the engine of stream ``2a`` takes ``x[n-1]`` and ``x[n-3]`` from
the history of stream ``2a+1`` and the engine of stream ``2a+1`` takes
``x[n-1]`` and ``x[n-3]`` from stream ``2a``. Every tap reads the tables of
the engine's own stream with the bank tag of the engine's newest sample.

The history is not cleared at a release. The release plays at least three
zero ticks before each release (RELEASE_DELAY is raised to 28 if set lower),
and they clear it.

Table writes come from the host port on host_clk through each EBR's write
port: ``dpd_we``, ``dpd_addr[13:0] = {stream, tap, bank, index}`` and
``dpd_wdata[33:0] = {I, Q}``, registered once and decoded in host_clk. After
configuration every table holds unity (16,384, 0) in tap 0 and zero in taps 1
to 3, in both banks.

Ticks must reach the predistorter at least four cycles apart. The release
guarantees it by holding back every grid tick due less than eight cycles
before the release.

DAC formatter
-------------

The tick, its strobe and the ramp gain are registered at the input of each
formatter, so the formatter runs one dpd cycle behind the predistorter output
and every route from the engines and the ramp to the pins is register to
register. Per DAC the two streams ``2d`` and ``2d+1`` are ramped one word per cycle,
trimmed by one complex multiplier (three MULT18X18D) shared by the two
streams, saturated and sent as words 0 to 3 of the wire frame, one word per
dpd cycle. The word to ramp is selected a cycle ahead, and the ramp product
adds its five shifted terms in two pipeline stages. The trim operands, with their pre-adds, are registered a cycle
before the multipliers, which are ``dsp_multiply`` instances as in the
predistorter. Pair ``k`` gets word bits ``4k`` to ``4k+3`` on ``D0`` to ``D3``
of its ODDRX2F (ECLK ``dac_eclk``, SCLK ``dpd_clk``, RST ``dpd_rst``), and
the clock pair gets ``1111`` for words 0 and 1 and ``0000`` otherwise. When a
tick is held back before a release, the words between frames are zero with
the clock pair low.

The formatter reads the trim of stream ``2d`` five cycles and that of stream
``2d+1`` seven cycles after the tick's strobe at the predistorter output.
``dpd_regs`` keeps the trims written by the host as pending values and loads
all of them into the trims that the formatters read on the fourth edge after
the strobe of the first released tick of each frame, between the last read of
the tick before and the first read of that tick. Every tick of a frame
therefore uses one trim, and a write reaches the output from the first frame
that starts after it.

Ports of dpd_path
-----------------

==================== ===== ====== ===================================================
Port                 Dir   Bits   Meaning
==================== ===== ====== ===================================================
loop_clk, loop_rst   in    1      loop domain
loop_tick            in    274    ``tick_t`` from pass 2
loop_strobe          in    1      tick strobe, every third loop cycle
dpd_clk, dpd_rst     in    1      dpd domain, ``dpd_rst`` also asynchronous to the
                                  enables and the mute
marker_clk           in    1      dpd_clk frequency, 90 degrees after dpd_clk
dac_eclk             in    1      ODDRX2F edge clock
marker_toggle        in    1      link_clk register, toggles at each frame marker
marker_frame         in    8      frame number of the marker
link_locked          in    1      link_clk level
host_clk, host_rst   in    1      table write port domain
dpd_we               in    1      table write
dpd_addr             in    14     ``{stream[2:0], tap[1:0], bank, index[7:0]}``
dpd_wdata            in    34     ``{I[16:0], Q[16:0]}``
seq_mute_req         in    1      host_clk level
seq_muted            out   1      dpd_clk level, set in reset
cfg_*                both         dpd domain register port
pd_in_tick           out   274    predistorter input tick
pd_in_strobe         out   1      its strobe
pd_in_released       out   1      the tick was released (zero ticks have it clear)
pd_out_tick          out   274    predistorter output, before the ramp
pd_out_strobe        out   1      its strobe, also the last table read of the tick
pd_out_released      out   1      the tick was released
pd_out_bank          out   8      bank tag of the output tick
pa_enable            out   8      amplifier enables
dac_data             out   16     ODDRX2F outputs, pair ``4d + k``
dac_clock            out   4      ODDRX2F outputs of the clock pairs
==================== ===== ====== ===================================================

Registers
---------

Addresses are within the dpd block (bits 23 to 16 = 0x03). ``dpd_regs``
answers three cycles after ``cfg_valid``, and leaves a refused write
unanswered. The request is first copied beside
the control registers, beside the trims and beside the status multiplexer, and
its write decode and its read multiplexer each end in a register after that.
The read words are selected whatever the request, and a registered read flag
beside each gates it in the answer. A written value is in place by the cycle
of the answer, and a read returns the values of the cycle of ``cfg_valid``.

======== ============== ====== ======= ===========================================
Address  Name           Access Reset   Content
======== ============== ====== ======= ===========================================
0x0000   DPD_STATUS     RO             bit 0 armed, bit 1 muted, bit 2 markers
                                       held, bit 3 guard band hit on the last
                                       measurement, bit 4 enable state, before
                                       PA_ENABLE_MASK
0x0001   RELEASE_DELAY  RW     636 A,  bits 11:0, dpd cycles from the resolved
                               504 B   marker cycle to the release (minimum 28)
0x0002   HOLD_FRAMES    RW     16      bits 7:0, 0 counts as 1
0x0003   SLIP_COUNT     RO     0       bits 15:0, saturating, a write clears
0x0004   LOSS_COUNT     RO     0       bits 15:0, saturating, a write clears
0x0005   MARKER_PHASE   RO     0       bits 1:0, quarter of the last marker
0x0006   NOMINAL_PHASE  RW     0       bits 1:0, power-on only, a write while
                                       armed is refused
0x0007   PA_ENABLE_MASK RW     0       bits 7:0
0x0008   RELEASE_FRAME  RO     0       bits 7:0, first frame of the last release
0x0009   RELEASE_FILL   RO     0       bits 5:0, FIFO fill in ticks at the last
                                       release, head included
0x0010+s TRIM_I         RW     16384   bits 16:0, the pending value, read back
                                       sign-extended
0x0018+s TRIM_Q         RW     0       bits 16:0, as TRIM_I
======== ============== ====== ======= ===========================================

Latency
-------

========================================= ============= ===== ==========================
Interval                                  dpd cycles    ticks Note
========================================= ============= ===== ==========================
FIFO write to head                        5 to 6              after one loop cycle
toggle arrival to marker strobe           5 to 7              resolved cycle + 5
marker strobe to the release's copy       1
resolved marker cycle to released tick    RELEASE_DELAY
predistorter, input strobe to output      35            8.75
output strobe to word 0 at the ODDRX2F    13            3.25
release to the frame clock edge at DAC 0  49.75               measured by release_tb
========================================= ============= ===== ==========================

Release delay
~~~~~~~~~~~~~

The first tick of the armed frame leaves the FIFO head exactly RELEASE_DELAY
cycles after the resolved marker cycle. The ticks written in between are the
fill at the release (RELEASE_FILL, head included). It must stay between 1
and 30 ticks at every lock, because below 1 the release underflows and a fill
of 31 is an overflow fault. The upstream latency from the marker to the FIFO
write of the frame's first tick is built up as follows. The variants differ
only in the interpolator and the passes.

============================== ================= ================= ==========================
Interval                       Variant A         Variant B         Source
============================== ================= ================= ==========================
marker toggle to reader        1,134 to 1,263 ns 1,134 to 1,263 ns link chapter: 73 link
strobe of row 0                                                    cycles from nibble 8 to
                                                                   the commit, then the
                                                                   measured 540 to 669 ns
interpolator                   108 loop cycles   63 loop cycles    latency checked by the
                                                                   core unit test
CFR pass 1 and pass 2          2 x 105 loop      2 x 78 loop       latency checked by the
                               cycles            cycles            core unit test
marker to FIFO write           4,585 to 4,714 ns 3,510 to 3,639 ns sum
in dpd cycles                  563 to 579        431 to 447
============================== ================= ================= ==========================

The variants therefore differ by 99 loop cycles (1,074 ns, 132 dpd cycles),
and the reset value of RELEASE_DELAY differs by the same 132 cycles. Each
value puts the fill near the middle of the FIFO over the whole window, after
the crossing from the FIFO write to the head (one loop cycle and four to
five dpd cycles):

=================================== ================== ==================
Figure                              Variant A          Variant B
=================================== ================== ==================
RELEASE_DELAY reset value           636 (5,176 ns)     504 (4,102 ns)
RELEASE_FILL at the early end       17                 17
RELEASE_FILL at the late end        13                 13
margin to underflow                 12 ticks (391 ns)  12 ticks (391 ns)
margin to overflow                  13 ticks (423 ns)  13 ticks (423 ns)
link-to-DAC latency                 5.80 us            4.73 us
=================================== ================== ==================

The fills are those measured by the release testbench (``release_tb``) with
ticks written at each end of the upstream window. The same testbench checks
that the other variant's value fails: in variant A the frame start is not at
the head when 504 cycles have passed, and in variant B 636 cycles overflow
the FIFO. The link-to-DAC latency adds 0.22 us from the first bit on the wire
to the marker (the link chapter's 1,357 to 1,485 ns to the reader, less the
marker figure above) and the 405 ns from the release to the frame clock edge
at the DAC pins. The upstream window rests on unit-test figures and is to be
confirmed by RELEASE_FILL in the top-level testbench.

Resources
---------

yosys ``synth_ecp5 -nowidelut``, each unit alone, variant A (the engine has
480 fewer registers in variant B):

=============== ======= ====== ======= ====== ====== =======
Unit            LUT4    CCU2C  FF      EBR    MULT   DPR16X4
=============== ======= ====== ======= ====== ====== =======
dpd_engine      2,893   1,122  10,830  32     24     0
dac_formatter   442     101    581     0      3      0
tick_fifo       893     63     879     0      0      138
tick_release    442     69     484     0      0      0
mute_ramp       54      13     50      0      0      0
marker_capture  9       0      35      0      0      0
dpd_regs        396     16     682     0      0      0
=============== ======= ====== ======= ====== ====== =======

A CCU2C holds two LUT4s. The predistorter is therefore about 5,000 LUTs
against the estimate of 5,600 and the four formatters about 2,600 against
2,400. The dac_formatter figure is from an earlier tree. The tick FIFO
nearly doubled because each group of head bits keeps its own read pointer and
compares it with its own copy of the write pointer. The engine's registers
include the product relays (816) and the table registers (1,088).

Out-of-context timing
---------------------

Each unit was placed and routed alone with nextpnr-ecp5 on seed 1, with
dpd_clk and marker_clk at 164 MHz, loop_clk at 123 MHz and host_clk at
82 MHz. The formatter and dpd_path runs replace the ODDRX2F with a register,
because nextpnr places an ODDRX2F only beside a pad.

=============== ======= ============ =========================================
Unit            Variant dpd_clk Fmax Worst path
=============== ======= ============ =========================================
dpd_engine      A       222.3 MHz    square-root stage
dpd_engine      B       234.6 MHz    square-root stage
dac_formatter           235.4 MHz    second ramp stage
tick_fifo               206.7 MHz    group read pointer to head
tick_release            229.9 MHz    hold count to its comparison
mute_ramp               354.6 MHz    drain count
marker_capture          348.6 MHz    edge decode to the pending strobe
dpd_regs                268.7 MHz    status request copy to the read multiplexer
dpd_path        A       184.1 MHz    formatter ramp input to the first stage
dpd_path        B       174.2 MHz    formatter ramp input to the first stage
=============== ======= ============ =========================================

In dpd_path the paths into ``table_held`` arrive by 3.5 ns (6.1 ns without
the EBR output registers), and the worst paths outside the formatters run
from the FIFO's LUT-RAM to the head groups (5.3 to 5.6 ns). The dac_formatter
figure is from an earlier tree. loop_clk, marker_clk and host_clk met their
targets with more than 50 % to spare.
