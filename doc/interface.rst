Interface
=========

This chapter states what the image shows at its pins and registers. The
formats chapter (Data formats and arithmetic) gives the bit layouts, the
arithmetic and the register map, the table swap chapter gives the swap
protocol, and this chapter gives the behaviour that a testbench checks:
what each port does in normal operation, after resets and losses, and the
outcome wherever two requests meet on one address or resource.

Ports
-----

================= ===== ===== ================= ===========================================
Port              Dir   Bits  Standard          Function
================= ===== ===== ================= ===========================================
``link_clk_p``    in    1     LVDS, bank 7      link clock, 122.88 MHz
``link_data_p``   in    5     LVDS, bank 7      link lanes, 491.52 Mb/s DDR
``adc_clk_p``     in    1     LVDS, bank 6      ADC clock, 122.88 MHz
``adc_data_p``    in    7     LVDS, bank 6      ADC data, two bits per pair per cycle
``cleaner_clk_p`` in    1     LVDS, bank 3      clock cleaner, 122.88 MHz
``dac_data_p``    out   16    LVDS, banks 2, 3  four data pairs per DAC, 491.52 Mb/s
``dac_clk_p``     out   4     LVDS, banks 2, 3  DAC frame clock, 30.72 MHz
``spi_sclk``      in    1     LVCMOS33, bank 0  host SPI clock, 10.24 MHz at most
``spi_cs_n``      in    1     LVCMOS33, bank 0  host SPI select, active low
``spi_mosi``      in    1     LVCMOS33, bank 0  host SPI data in
``spi_miso``      out   1     LVCMOS33, bank 0  host SPI data out
``pa_enable``     out   8     LVCMOS33, bank 0  amplifier enables, active high
================= ===== ===== ================= ===========================================

LVDS pairs are named by their positive pin. There is no reset pin; the image
resets itself from configuration.

Normal operation
----------------

After configuration every domain is held in reset until power-on ends
(clocks chapter, Resets), and then leaves reset as soon as its clock runs (and
its PLL has locked). The link then trains its sampling phase, which takes 140
to 235 us, before it sets frame lock, and does so again after every loss of
frame lock. LINK_TRAIN reports the position taken. A link whose eye is under
three positions wide stays down, trains again and counts each failure in
TRAIN_FAILS (link chapter, Sampling phase training). The passes are disabled, every table holds unity in tap
0, the trim is unity and the enables are masked, so the image passes the link
signal to the DACs unchanged once the release has armed, with all eight
``pa_enable`` outputs low. The host then loads thresholds, pulses, scale
tables, predictor coefficients and predistorter tables, swaps banks, enables
the passes and sets PA_ENABLE_MASK.

The release arms after HOLD_FRAMES link frames whose markers arrive exactly 80
dpd_clk cycles apart and carry consecutive frame numbers. It then plays the
first tick of the arming frame RELEASE_DELAY dpd_clk cycles after that frame's
marker and every later tick four cycles after the one before. The link-to-DAC
latency is therefore fixed by the marker, the same for every stream and
antenna, and the same after every reset and relock. DPD_STATUS bit 0 reports
the release armed and RELEASE_FRAME the first frame played.

DAC pins
~~~~~~~~

Each DAC receives one four-word wire frame per tick (formats chapter, DAC wire
frame). Before the first release and while the ramp is closed the words are
zero. The frame clock on ``dac_clk_p`` runs while zero ticks or released ticks
are played. It is held low for the slot before each release, so that its word
counter restarts at the released tick and word 0 of that tick falls on a
rising edge, and it stops during a sequenced reset from the closing of the
ramp until the host lets the mute request go.

Amplifier enables
~~~~~~~~~~~~~~~~~

``pa_enable[k]`` is high when PA_ENABLE_MASK bit k is set, the release is armed
and no loss or sequenced reset is in progress. An enable rises two dpd_clk
cycles after the release arms (DPD_STATUS bit 0), about RELEASE_DELAY cycles
ahead of the first released tick, from which the ramp opens. On a loss or a
sequenced reset it falls on the first tick after the ramp has reached zero.
A dpd_clk reset drops every enable at once, asynchronously, and so does a loss
of the cleaner PLL's lock.

SPI target
~~~~~~~~~~

``spi_miso`` is driven low except while a read frame shifts out its data bits.
Each data bit is registered two to three host_clk cycles after the rising SCLK
edge that ends the bit before has reached the input synchronizer. At 10.24 MHz
it can therefore change after the falling edge, and it is valid ahead of the
next rising edge by the margin of the SPI target budget in System
specification. The falling edge is not used, because detecting it through the
input synchronizer would leave no setup time at 10.24 MHz. A write takes effect
once ``spi_cs_n`` rises after the last bit of its frame. A read returns the
value of the register as the bridge sampled it, which for a status register may
already differ from its value at the end of the frame. A read whose answer is
not ready by bit 40 shifts out zeros and sets ERROR bit 0. A write to a
read-only register is ignored, a read of a write-only register returns zero,
and an address that no unit owns sets ERROR bit 0. A write whose frame ends
while the register bus still waits for the access before it, at most until the
bridge time-out, takes effect when that access ends.

Identity
~~~~~~~~

ID, VARIANT, RELEASE, REVISION and REVISION_STATE identify the image. RELEASE
is the release number of the source, 0x0100 for release 1.0. REVISION and
REVISION_STATE are fixed when the image is built. The synthesis flow and the
testbench build take the first 32 bits of the commit that the source tree is
on, and set REVISION_STATE bit 0 when a file that git tracks differs from that
commit (untracked files are not counted). A tree without git, or one in which
git gives no commit, builds with REVISION zero and REVISION_STATE bit 1 set,
and so does ``seginus_top`` when its parameters are not given. The values are
parameters of ``seginus_top`` that reach the host port through its ports, so
the shell netlist is the same in both variants and at every revision.

Losses and gaps
---------------

A frame that fails its CRC is played as one filler frame at its normal place.
The ramp closes from the first filler tick, stays closed for 64 ticks after the
last one and then opens again. The enables stay high and the latency does not
change.

A slot whose sync word or frame number is damaged on any lane, or that carries
no sync word at all (an idle slot), is a missed slot. While frame lock is set
(LINK_STATUS bit 0), the first and second missed slot in a row are each played
as one filler frame, exactly as a frame that fails its CRC, with the number
that the transmitter gave the slot. MISSED_SLOTS counts them and names the
lanes that missed their sync word. A single bit error on the link therefore
never causes a loss. The third missed slot in a row clears frame lock, which
is a link loss.

On a link loss the reader plays filler, and the dpd side sees the frame lock
fall or no marker for 160 dpd_clk cycles and declares a loss: the ramp closes
in 32 ticks, the enables drop, and LOSS_COUNT increments. When the link clock
stops, the enables are low and the outputs at zero within 2.1 us of the end of
the last good frame. When the clock runs on and the frames stop, the outputs
are at zero 3.22 us and the enables low 3.26 us after the last framed slot. The
specification's limit is 10 us. When frames return the link trains its sampling
phase (140 to 235 us) and sets frame lock, the reader reopens on a frame
boundary, the release re-arms by the normal rule after HOLD_FRAMES good
markers, the enables rise and the ramp opens. No stale sample is played after
relock.

A marker that arrives on a different dpd_clk cycle than the release counter
expects is a slip, and so is a released tick that breaks the 20-tick grid of
its frame (dpd chapter, Normal operation): the ramp closes, the enables drop,
SLIP_COUNT increments and the release re-arms by the normal rule. A
loop-to-dpd FIFO underflow, or a fill of 31 ticks, is treated the same way and
counted as a loss.

Resets
------

========== ============================ ==============================================
Domain     Reset source                 Effect on the other domains
========== ============================ ==============================================
link       power-on, link PLL lock,     no commits, so the reader plays filler and the
           RESET_CTRL                   dpd side sees a loss, as for a link loss
loop       power-on, right PLL lock,    for RESET_CTRL dpd ramps down and drops the
           RESET_CTRL (sequenced)       enables first, then the loop pipeline restarts
                                        with filler and the release re-arms, with
                                        LOSS_COUNT and the enables as System
                                        specification, Resets, gives
dpd        power-on, cleaner PLL lock,  enables drop at once; for RESET_CTRL the ramp
           RESET_CTRL (sequenced)       closes first; the release re-arms afterwards
adc        power-on, ADC clock          captures in progress are abandoned (done stays
           activity, RESET_CTRL         clear); no effect on the transmit path
host       power-on only                every domain is in reset with it, and LIVE_BANK
                                        and NOMINAL_PHASE, which every other reset
                                        leaves alone, are zero after it
========== ============================ ==============================================

No port accepts a transfer while the logic behind it is in reset. A register
access to a domain whose reset is asserted, or whose live-bank load has not
been acknowledged, ends at once with read data zero and ERROR bit 0 set.
STATUS bits 3 to 0 show each domain's reset as the host domain sees it and bit
4 shows that every domain has acknowledged the live banks. An access made in
the first cycle after a domain's reset ends is refused in this way, because
the host-side copy of the reset lags its release by the two-flop synchronizer.
From the first cycle in which the host sees the reset ended, a link or adc
access completes once the bridge's holdoff of 32 host_clk cycles has passed,
and a loop or dpd access is refused until the live-bank load is acknowledged.
The host polls STATUS until bits 3 to 0 are clear and bit 4 is set, after
which every access completes normally.

Register writes in traffic
--------------------------

Every register that the host can write while traffic flows either takes
effect on one defined tick, which the bit-exact model can be given, or is
written only while nothing that it sets is in use, and the unit that owns it
refuses the write at any other time. A refused write is not answered, the bridge ends it
after its 16 cycles with ERROR bit 0, and the register keeps its value. The
table covers every writable register of the map.

=================================== ==================================================
Register                            Rule in traffic
=================================== ==================================================
CFR_CTRL                            Taken on the first tick of the next frame at the
                                    pass input, reported in CFR_STATE. The model
                                    takes it on the same frame (model chapter,
                                    ``enable``).
TRIM_I, TRIM_Q                      Taken on the first released tick of the next
                                    frame at the predistorter output. The model takes
                                    it on the same frame (``trim``).
SWAP_REQ                            The tags flip on the first tick of a frame at the
                                    pass 1 input, reported in SWAP_FRAME (table swap
                                    chapter), and the model swaps on that frame.
CFR_T2, CFR_K, CFR_PULSE, CFR_SCALE Written only while the pass is idle (CFR_STATE bit
                                    9), refused otherwise, so no output uses them as
                                    they change.
NOMINAL_PHASE                       Written only while the release is not armed
                                    (DPD_STATUS bit 0 clear), refused otherwise,
                                    because a new phase moves the marker cycle that the
                                    running release checks.
NCO_FREQ, OBS_CTRL                  Written only while no observation record waits or
                                    runs, refused otherwise, so that a record is taken
                                    with one setting.
EXP_C0_I to EXP_C2_Q, EXP_CTRL,     Write only shadow banks, which no tick reads
DPD_TABLE                           before the swap that makes them live.
RELEASE_DELAY, HOLD_FRAMES          Used only when the release next arms. They set
                                    when that release falls, not what it plays.
CAP_CTRL, CAP_DELAY                 Start and place a capture, whose start counts are
                                    reported. No tick depends on them.
PA_ENABLE_MASK                      Acts on ``pa_enable`` only.
CFR_T                               Kept for the host, used by no tick.
RESET_CTRL                          A reset, not a setting. The outputs follow the
                                    rules under Resets, the model restarts at the loop
                                    reset and at the release, and the closing ramp is
                                    checked against the ramp rule rather than tick for
                                    tick, because the sequencer's mute falls on a tick
                                    that the crossing decides.
ERROR, CRC_ERRORS, GAP_FRAMES,      Flags and counters, which no tick uses.
CFR_DROPPED, CFR_PEAKS, SLIP_COUNT,
LOSS_COUNT, TRAIN_FAILS,
MISSED_SLOTS
MON_CTRL                            Taken by the next tick at the monitor input, whose
                                    index MON_STATE gives, and every monitor function
                                    changes on that tick, so the model's monitor can be
                                    given exactly the ticks that were counted.
=================================== ==================================================

Where requests meet
-------------------

================================== ===============================================
Requests                           Outcome
================================== ===============================================
Table write and swap of the same   A write to a stream whose swap is pending is
stream                             refused (ERROR bit 2) and nothing is written.
                                   Writes always go to the shadow bank, never to
                                   the live one. In variant B a write to either
                                   stream of an antenna is refused while either
                                   stream's swap is pending, because the two
                                   streams of a pair can be released in
                                   different polls.
Expander and host table writes     The expander writes only predictor tables, and
                                   the host writes only predistorter tables, so
                                   they never share a RAM. A second expander start
                                   while busy is refused (ERROR bit 3).
Expander and swap                  A swap that names the stream the expander is
                                   writing is refused (ERROR bit 1), and an
                                   expander start on a stream whose swap is
                                   pending is refused (ERROR bit 3).
Two swaps                          A swap request while any swap is pending is
                                   refused (ERROR bit 1).
Capture read and running capture   The read returns the word as it stands, old or
                                   new. Results are defined only after the done
                                   bit is set.
Histogram read and update          Answered from the frozen histogram only. A read
                                   while not frozen returns zero.
CFR_CTRL write and the ticks of    The pass takes the new enable at the first
the pass                           tick of the next frame that enters it, and
                                   CFR_STATE reports that frame. Earlier ticks
                                   keep the old enable.
CFR_T2, CFR_K, CFR_PULSE or        Refused unless the pass is idle (CFR_STATE
CFR_SCALE write and a running pass bit 9): no answer, ERROR bit 0, nothing
                                   written.
TRIM_I or TRIM_Q write and the     The frame after the write takes the new value
ticks at the output                from its first released tick. Earlier ticks keep
                                   the old trim.
Access in the first cycle after    Refused as described under Resets. A
a reset ends                       link or adc access in the first cycle
                                   that the host sees out of reset
                                   completes after the holdoff.
================================== ===============================================
