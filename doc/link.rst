Link receiver and elastic buffer
================================

The link receiver turns the five 491.52 Mb/s lanes into committed frames in
link_clk, and the elastic buffer hands them to the loop domain. Each lane is
deserialized by an IDDRX2F (4 bits per link_clk cycle), aligned on its own
sync word, and deskewed against the other four. The frame fields and a CRC are
taken per lane, and a frame whose five lanes carry the sync word and agree on
the frame number is committed to one EBR. While frame lock holds, a slot that
fails these checks is committed as a bad frame in its place. The loop-side
reader plays the committed frames at a fixed cadence and fills every missing
frame with a filler frame, so its strobe never stops. The frame format and the
commit and filler rules are those of Data formats and arithmetic (Link frame,
Elastic buffer and filler).

Receive path
------------

Lane alignment
~~~~~~~~~~~~~~

``link_lane`` keeps the last 19 received bits and compares the sync word
``0xF628`` at each of the four bit offsets in every cycle. In the hunt state
the first match fixes the offset and the frame position. The lane is aligned
after three consecutive sync words at the expected position, 80 cycles apart,
and goes back to the hunt after four consecutive misses, one more than the
loss count of the frame check. A single miss therefore does not break
alignment, and the aligner still flags the frame start of the slot without a
sync word. The lane output is one nibble per cycle, most significant bit
first, with a flag on the first nibble of each frame.

Deskew
~~~~~~

``link_deskew`` has one 16 x 5 bit FIFO per lane in distributed RAM. An
aligned lane starts writing at its next frame start. Reading begins in the
first cycle in which all five FIFOs hold data, so the heads of all lanes are
frame starts, and from then on all lanes are read together every cycle. A lane
whose FIFO fills before the others have started is flushed and waits for its
next frame start. The deskew restarts when any lane loses alignment, when the
frame starts leaving the FIFOs disagree, or at the third missed slot in a row
(Frame check and commit).

The FIFO depth gives a tolerance of 15 link_clk cycles (60 bit times,
122 ns) between the earliest and the latest lane. With more skew the lanes
meet on different frames, the frame numbers never agree and nothing is
committed. The testbench shows both cases.

Frame check and commit
~~~~~~~~~~~~~~~~~~~~~~

``link_rx`` counts the position of the deskewed nibbles within the frame and
takes, per lane, the sync word (nibbles 0 to 3), the frame number (nibbles 4
to 7), the eight samples (nibbles 12 to 75) and the received CRC (nibbles 76
to 79). The CRC-16/CCITT-FALSE is computed four bits per cycle over nibbles 4
to 75. When sample ``j`` is complete on all lanes (nibble ``19 + 8j``) the
five words are held and written to the buffer in the next five cycles, lane
``l`` to row ``l``.

A slot is framed when all five lanes carry the sync word and the five frame
numbers are equal. Every other slot is a missed slot, whether a sync word is
missing or damaged on one lane or more or a frame number differs between
lanes. The frame numbers are compared nibble by nibble against lane 0, so the
slot is classified in the cycle of nibble 8. A slot that was deskewed from its
first to its last nibble is committed, if at all, two cycles after its last
nibble. The commit writes the frame header word and advances the commit
count.

Frame lock is set by the commit of a framed slot, once the sampling phase is
trained (Sampling phase training), and holds through missed
slots up to the loss count of three. While it is set, the first and second
missed slot in a row are bridged: each is committed as bad, with the number
one above the slot before, so the reader plays it as one filler frame at its
normal place, as it plays a frame that fails its CRC. The third missed slot in
a row is not committed, clears frame lock at its end and restarts the deskew.
A framed slot clears the count of missed slots, and so does a restart of the
deskew.

==================================== ========== ====== ========== ========
Slot                                 Committed  Marker Frame lock Deskew
==================================== ========== ====== ========== ========
framed, five CRCs pass               good       yes    set        runs on
framed, a CRC fails                  bad        yes    set        runs on
missed, lock set, first or second    bad        yes    held       runs on
missed, lock clear, first or second  no         no     clear      runs on
missed, third in a row               no         no     cleared    restarts
==================================== ========== ====== ========== ========

The number of a bridged slot is the number that the transmitter gives that
slot, because it numbers its frames by slot. A bit error in the sync word of
one lane and a bit error in the frame number of one lane therefore have the
same outcome: the slot is bridged with its own number and played as filler,
the marker keeps its period, and neither the reader nor the dpd side declares
a loss. The ramp closes and opens again around the filler frame as it does for
a CRC error. The lane with the damaged number also fails its CRC, which does
not change the outcome. An idle slot of the transmitter carries no sync word
on any lane, and it is bridged in the same way while frame lock holds. A lane
aligner gives up its lane at the fourth missed sync word in a row. It looks
for a sync word before the deskewed stream has finished the slot ahead of it,
so a lane that stays silent stops the deskew, and clears frame lock, near the
end of the third missed slot, after the first two have been bridged.

Each missed slot that arrives while frame lock is set, including the one that
clears it, is counted in MISSED_SLOTS with the lanes whose sync word was
missing. The slot that clears it can be cut short when the aligners give up
their lanes, and it then counts with the lanes that lost alignment or had no
sync word. Framed slots that fail their CRC are counted in CRC_ERRORS, and
bridged slots are not.

The data of a slot that is not committed stays in the buffer slot and is
overwritten by the next frame, and the reader never reads a slot beyond the
commit count. The commit count and the data path to the buffer have no
reset, so a link reset or loss only stops commits. The count crosses to
loop_clk as a 4-bit Gray code from a register and moves by one step per
commit.

Loss count
~~~~~~~~~~

A bridged slot keeps the marker and the commits going, so a link whose clock
runs on while its frames stop is seen as a loss on the dpd side only when
``link_locked`` falls. The loss count ``n`` must therefore bring the outputs
to zero and the amplifier enables low within the specification's 10 us of
the last framed slot. A slot takes 80 link_clk cycles (0.651 us). The time
from the end of a slot on the wire to its commit point is the testbench's
first-bit-to-commit time of 0.817 us less one slot. The steps after the loss
are those of the loss budget in System specification (Loss budget), where the
ramp reaches zero 1.07 us and the enables fall 1.11 us after the loss is
declared.

============================================ ============ ==================
Step after the last framed slot on the wire  Adds         Source
============================================ ============ ==================
end of missed slot ``n``                     n x 0.651 us 80 link_clk cycles
commit point of that slot, lane skew 37 bits 0.166 us     link testbench
``link_locked`` seen as a loss               0.033 us     dpd chapter
ramp at zero                                 1.07 us      loss budget
enables low                                  0.04 us      loss budget
============================================ ============ ==================

``link_locked`` passes three dpd_clk flops and the loss register, four cycles
in all. The enables fall ``n x 0.651 + 1.31`` us after the last framed slot,
so the limit allows ``n`` up to 13. The loss count is 3, which gives 3.22 us
to zero output and 3.26 us to the enables falling. A single bit error in a
sync word or frame number misses one slot, and lock is lost only when three
slots in a row are missed.

Sampling phase training
~~~~~~~~~~~~~~~~~~~~~~~

``link_train`` places the sampling instant in the middle of the eye through the
left PLL's dynamic phase port. It trains after the link reset, which follows
every lock of the left PLL and the start of the link divider, and after every
loss of frame lock. While it trains, no slot is committed or marked, frame
lock is not set and CRC_ERRORS does not count, but the lane aligners, the
deskew and the frame check run as usual and judge each position.

The 12 positions are LINK_SAMPLE_PHASE plus 0 to 11 eighths of a VCO cycle
(169.5 ps each, one unit interval in all). At each position the training
waits 112 cycles, one frame and the deskew depth, so that no slot counted
holds bits taken at the position before. The position passes when 16 slots in
a row are framed with five good CRCs, and fails when 28 frames go by without
that run. A missed or failed slot and a restart of the deskew end the run.
A lane whose sync word moves by a bit loses its alignment and restarts the
deskew, so the run also shows that every lane kept its bit position.

The result is the middle of the longest run of passing positions, taken
cyclically, so that position 11 and position 0 are neighbours. Of two middles
the lower is kept, and a fully open eye counts as one run from position 0,
whose middle is position 5. Of two runs of the same length, the one that
starts at the lower position wins, and a run that wraps past position 11
starts at its first position, so a run of 10, 11, 0 and 1 loses to a run of 4
to 7. A longest run under three positions is an eye narrower than the link
budget (Specification, I/O timing budgets): the training counts the failure in
TRAIN_FAILS and starts again, and the link stays down until a training passes.
A link that trains but does not set frame lock within 64 frames trains again.

Each move of the phase is a delay step of CLKOS followed by one of CLKOS2, so
the divider release keeps its place against the edge clock (Clocks and resets,
Divider phase). Steps only ever delay, so that no link_clk cycle is shortened,
and the move counter wraps after 48 moves, one link_clk cycle. The return to
position 0 before a training therefore takes 48 moves less the current
position. The stepper and its counter are kept out of the link reset, because
the PLL is not reset at a loss of lock and keeps its phase, and a move under
way must finish for the counter to stay true. The link edge clock and link_clk
move together, since link_clk is the CLKDIVF output, so the IDDRX2F keeps its
edge clock to link_clk relation and the edge clock is not stopped.

A passing position takes one frame of settling and its 16 frames, and a
failing one 28 frames, so a training takes 140 us with every position passing
and 235 us with none. The link testbench's training with one failing
position takes 147 us.

Buffer layout
~~~~~~~~~~~~~

The buffer is one DP16KD used as 512 x 32 bits, written in link_clk and read in
loop_clk, and holds eight frame slots of 64 words. The slot of a frame is the
low three bits of the commit count when it is written.

============================ ================================================
Word address                 Content
============================ ================================================
``64 slot + 8 row + stream`` sample of ``stream`` in stream-time ``row``
                             (0 to 4), I in bits 31 to 16, Q in bits 15 to 0
``64 slot + 40``             header: bit 16 good, bits 15 to 0 frame number
============================ ================================================

Frame marker
~~~~~~~~~~~~

``marker_toggle`` changes level when nibble 8 of a deskewed slot is reached,
the first nibble after the frame number, if the slot will be committed.
``marker_frame`` takes the low byte of the slot's number on the same edge,
the frame number of a framed slot or the number of a bridged one. Both are
link_clk registers and hold until the next slot, 80 cycles later, so the
marker period is exactly one frame while slots are committed, bridged slots
included. The marker skips a slot that is not committed and stops when the
deskew stops. Both registers are kept out of the link reset because a reset
must not move the toggle.

``link_locked`` is the frame lock register itself. It is set at the commit
of a framed slot and cleared by the third missed slot in a row, by the deskew
stopping and by the link reset. ``link_rst`` clears it asynchronously, so it
falls even when link_clk has stopped, and the crossing to dpd_clk starts at
a flip-flop.

Reader
------

``link_reader`` runs a free 12-cycle stream-time cadence from the release of
loop_rst. Cycles 0 to 7 read the eight samples of the current row, cycle 8
decides the next row and reads the header of the next frame when one is
opened, cycle 10 takes the header, and cycle 11 loads the output word. The
strobe is high in the cycle after, once every 12 cycles. The word carries the
eight samples of one stream-time, bank 0, the frame number, ``frame_start`` on
row 0 and ``gap`` for a filler frame. Filler rows carry zero samples.

The commit count passes two flops in loop_clk and is converted to binary. The
reader measures the time since the last change of the count (the commit
watchdog) and keeps its own read count. The decision at cycle 8 of the last
row of a frame follows these rules:

=============================================== ===================================
Condition                                       Next frame
=============================================== ===================================
open, a frame is waiting, last commit seen      the next committed frame, at its
less than 72 cycles (1.2 frames) ago, at most   slot, played as data if good and
two frames waiting                              as filler with its own number if bad
open, otherwise                                 loss: the reader closes and plays a
                                                filler frame numbered one above the
                                                last played
closed                                          filler, numbered one above the last
                                                played
=============================================== ===================================

A closed reader reopens at the first stream-time boundary at which a frame is
waiting and the newest commit was seen between 30 and 71 cycles before. It
flushes to that newest frame (read count set to the commit count) and plays it
from row 0. A filler frame in progress is cut short at the reopen, so a filler
frame can have fewer than five rows. A data frame always has five. When the
link comes back at a later phase than before the loss, the frame opened can
carry a number that is not above that of the filler frame it cuts short. The
first filler after a loop reset is cut short in the same way, at the first
reopen. The bit-exact model takes the frames in this form, each as long as
the reader plays it (Bit-exact model, Signal path).

Depth and latency
~~~~~~~~~~~~~~~~~

The reader opens at least 30 loop cycles (half a frame, 326 ns) after it has
seen the commit of the frame it plays, and the stream-time grid places the
open within 12 cycles of that, so the margin against a late commit is 30 to
41 cycles. The commits arrive every 60 loop cycles because the link and
cleaner clocks are locked, so the margin holds from frame to frame and only a
commit more than 30 cycles late would underflow. An underflow, an overrun
(three frames waiting) or a missing commit closes the reader, and it reopens
with a new margin. A single bad frame is committed at its normal time and
does not close it.

At most two frames wait and one is being read, so the writer stays at least
five slots away from the slot being read. Eight slots fill the EBR and leave
the rest as spare.

====================================== ================= ====================
Interval                               Cycles            Time
====================================== ================= ====================
last nibble of a frame to commit       2 link_clk        16.3 ns
commit seen to first read (margin)     30 to 41 loop_clk 326 to 445 ns
commit to reader strobe of row 0       measured          540 to 669 ns
first bit on the wire to reader strobe measured, lane    1.357 to 1.485 us
of row 0                               skew 37 bits
====================================== ================= ====================

The measured figures come from the unit testbench over six cleaner phases. The
spread of one stream-time (130 ns, four ticks) between reopens is the grid
step of the margin. Since missed slots are bridged, the run reopens the reader
less often, and its latest figures are 599 ns and 1.416 us, inside the same
stream-time. The downstream release absorbs it because it releases at
a fixed time after the frame marker.

Ports
-----

``link`` joins the deserializer, receiver, buffer and reader.

======================= ===== ====== ===================================================
Port                    Dir   Bits   Meaning
======================= ===== ====== ===================================================
``link_eclk``           in    1      245.76 MHz link edge clock (ECLKSYNCB output)
``link_clk``            in    1      link_clk
``link_rst``            in    1      link reset
``link_data_p``         in    5      lane pins, LVDS
``marker_toggle``       out   1      frame marker, link_clk register
``marker_frame``        out   8      frame number of the last marker, link_clk register
``link_locked``         out   1      frame lock, link_clk register cleared
                                     asynchronously by ``link_rst``
``link_phase_step``     out   1      PHASESTEP of the left PLL, link_clk register
``link_phase_select``   out   1      PHASESEL0 of the left PLL (0 CLKOS, 1 CLKOS2),
                                     link_clk register
``link_cfg_*``          both         link_clk register port
``loop_clk``            in    1      loop_clk
``loop_rst``            in    1      loop reset
``stream_word``         out   tick_t one stream-time of eight streams
``stream_strobe``       out   1      ``stream_word`` is new, every 12 loop_clk cycles
``loop_cfg_*``          both         loop_clk register port
======================= ===== ====== ===================================================

``link_rx`` has ``clk``, ``rst``, ``lane_bits[5][4]`` (bit 0 the oldest) and
the buffer write port (``buffer_write``, ``buffer_address[9]``,
``buffer_data[32]``, ``commit_gray[4]``) besides the marker outputs and its
register port. ``link_reader`` has ``clk``, ``rst``, ``commit_gray``, the
buffer read port (``buffer_address[9]`` out, ``buffer_data[32]`` in, one cycle
of read latency after the address register), ``stream_word``, ``strobe`` and
its register port.

Registers
---------

========== ============= ====== ============================================
Address    Name          Access Content
========== ============= ====== ============================================
0x010000   LINK_STATUS   RO     bit 0 frame lock, bits 12 to 8 lane aligned
0x010001   CRC_ERRORS    RO     framed slots committed as bad, saturating,
                                any write clears
0x010002   FRAMES        RO     frames committed, bridged slots included,
                                wrapping
0x010003   LAST_FRAME    RO     bits 15 to 0 number of the last committed
                                frame
0x010004   MISSED_SLOTS  RO     bits 15 to 0 missed slots while frame lock
                                was set, saturating, bits 20 to 16 lanes
                                that missed their sync word in one of them,
                                any write clears both
0x010005   LINK_TRAIN    RO     bits 3 to 0 position, bits 7 to 4 length
                                of the longest passing run and bits 19 to 8
                                passing map (bit k for position k) of the
                                last finished training, passing or failed,
                                kept while the next one runs, bit 31
                                trained and in use
0x010006   TRAIN_FAILS   RO     bits 15 to 0 trainings whose longest run was
                                under three positions, saturating, any
                                write clears
0x020000   LOOP_STATUS   RO     bit 0 reader open
0x020001   GAP_FRAMES    RO     filler frames started, including bad frames
                                and shortened filler frames, saturating, any
                                write clears
========== ============= ====== ============================================

The link registers reset with link_rst and the loop registers with loop_rst.
Each port answers one cycle after the request and drives zero read data for
addresses it does not own.

Resources
---------

========== ====== ====== ====== ===== ======== ============
Unit       LUT4   CCU2C  FF     EBR   RAM16X4  MULT18X18D
========== ====== ====== ====== ===== ======== ============
``link``   1,484  165    1,725  1     10       0
========== ====== ====== ====== ===== ======== ============

The figures are those of ``link`` in the shell netlist
(``make build/flow/shell/shell.json``), with its five IDDRX2F. The sampling
phase training takes 251 LUT4, 33 CCU2C and 101 flip-flops of them. The
out-of-context timing under ``runs/ooc`` was recorded before the training was
added.

Verification
------------

``tb/unit/link`` runs ``link_tb`` in Verilator with the clock generator, the
PLL, CLKDIVF, ECLKSYNCB and IDDRX2F simulation models and a behavioural
transmitter (``make -C tb/unit/link``). The lanes are skewed by 0, 5, 22, 13
and 37 bits. The transmitter numbers its frames by slot, so a stop skips
numbers. The run injects one frame with a CRC error, a lane that carries
another frame number, a sync word bit error on one lane, two missed slots in a
row (a sync word error and a frame number bit error on different lanes), three
missed slots in a row (sync word errors on three different lanes, so that
every aligner keeps its lane), a 3 us stop of the link clock in mid-frame, a
link reset, one idle slot, four idle slots in a row and a loop reset, and
checks:

- the strobe spacing of 12 cycles after every loop reset,
- every data word against the transmitted pattern of its frame and row,
  and every filler word for zero,
- every data frame has five rows, starts with ``frame_start`` and was sent at
  most three frames before it is played, and frame numbers increase,
- every filler frame is numbered one above the frame before it,
- every commit is one of the last three frames sent and carries its number, a
  missed slot is committed only when it is bridged and then as bad, and every
  bridged slot is committed once and played as filler while the reader stays
  open,
- the bad frame is played as filler with its own number while the reader
  stays open, and CRC_ERRORS counts it but no bridged slot,
- the number mismatch, the sync word error, the two missed slots and the
  single idle slot neither close the reader nor clear frame lock, and
  MISSED_SLOTS counts them with the lanes of the missing sync words,
- the three missed slots and the four idle slots each clear frame lock once,
  0.6 to 0.9 us after the third missed slot began, and close the reader once,
  and it reopens,
- the reader reopens once after the clock stop and again after the link
  reset, and during the clock stop frame lock falls between two link_clk
  edges, through the asynchronous clear, and stays low,
- the Gray commit count moves by one bit per step through all of them,
- the marker period of 80 cycles and a marker frame number one above the last
  while frame lock is set, and markers only for committed slots,
- the spread of the wire-to-reader latency stays within one stream-time,
- the register values, and that unowned addresses are not answered and read
  zero.

Frame lock falls 0.817 us after the first bit of the third missed slot when
the loss count acts, which is the commit point of the derivation above, and
0.727 us after it when four idle slots let the aligners give up their lanes.
In the clock stop it falls 17 ns after the stop, in the same time step as the
last link_clk edge, with the link reset already high.

Every lock trains the sampling phase first, so the run places each fault one
training gap (300 frames) after the lock before it.

``make -C tb/unit/link link-phases`` repeats the run at six cleaner phases, and
``wide-skew`` must fail because one lane is skewed by 70 bits.

``make -C tb/unit/link link-training`` runs the training cases without the
faults. The transmitter there makes a bit random when the sampling instant
falls within a window around its transition, and delays every transition by
its own phase. The testbench works out the passing positions and the middle
of the open window from the window and the phase, and checks LINK_TRAIN
against them:

============ ======== ======== ===============================================
Case         Phase    Window   Checks
============ ======== ======== ===============================================
eye-0        0 ps     600 ps   position 0 of a run of 9 that wraps from
                               position 8, frame lock holds, no CRC error
eye-700      700 ps   600 ps   position 4 of a run of 9
eye-1300     1,300 ps 600 ps   position 7 of a run of 8, the lower middle
narrow       1,300 ps 1,750 ps no frame lock in 450 us, TRAIN_FAILS counts,
                               then with a 600 ps window the link trains to
                               position 7 and locks, and a write clears
                               TRAIN_FAILS
retrain      0 ps     600 ps   position 0, then a jump of the transmitter by
             then              1,300 ps loses frame lock once, and the link
             1,300 ps          trains again to position 7 and holds lock
narrow-map   600 ps   1,700 ps two failed trainings, each leaving LINK_TRAIN
                      then     with a run of 2 and the map 0x018, which reads
                      700 ps   the same every 2 us through the next training,
                               then the link trains to position 3 of a run of
                               8 (map 0x0FF)
============ ======== ======== ===============================================

``make -C tb/unit/link link-slots`` runs the missed-slot case ``loss`` without
the faults: after a write clears MISSED_SLOTS, six idle slots must clear frame
lock once, 0.6 to 0.9 us after the third began, and leave MISSED_SLOTS at
0x001F0003, and after relock sync word errors on lanes 3, 4 and 0 in a row
must leave 0x00190003.

Copies of ``link_train`` with the middle one position late, with a failure
threshold of one position, without the second pass over the map, or without
the training after a loss each fail their cases.
