Design review
=============

The plan was read against the requirements before design work, by reading
that worked concrete cases through it, and a second set of cases followed
later. Each row gives the failing case, its severity, the fix taken into the
specification, and the test or run that covers it. The status gives what was
run on the design and its result, and names what was not run.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - R1
     - The link clock is lost at full load. A link reset clears the elastic
       buffer write pointer (six Gray bits change at once), the reader can
       replay about 1.5 us of stale full-scale samples, and frame M arrives
       3.45 us late after relock (9.9 us against 8 us).
     - high
     - Loss only stops commits. The write pointer and commit logic are
       outside the link reset, the reader has its own commit watchdog, plays
       filler, and reopens on a frame boundary after relock.
     - Testbench: link clock stopped mid-frame and restarted, no stale
       sample, same latency after relock.
     - link_loss case passes (both variants)
   * - R2
     - A host reset of loop_clk or dpd_clk at full load steps every DAC from
       near full scale to zero in one sample with the enables high.
     - high
     - Mute ramp and enables in dpd_clk at the formatter input. Host resets
       of loop and dpd go through a sequencer that ramps, drops the enables,
       resets and re-arms. A FIFO underflow is a loss.
     - Testbench: reset of each domain in mid-traffic, largest step between
       consecutive DAC samples and the enables.
     - reset_loop and reset_dpd cases pass (both variants)
   * - R3
     - A loop_clk reset restarts the bank tags at bank 0 while bank 0 is
       being expanded, a host reset makes the next expansion write the live
       bank, and a bridge whose far side resets replays its request.
     - high
     - One live-bank owner in the host domain, cleared only at power-on. A
       domain leaving reset loads it before accepting transfers, swaps and
       writes are refused until every domain has acknowledged, and a domain
       reset ends its bridge's transfer on both sides.
     - Swap protocol model with resets as messages (``make model``), and
       testbench resets of each domain during an expansion and a swap.
     - model check passes (``runs/model/swap_check.md``); testbench resets during an expansion and a swap not written
   * - R4
     - After holdover the release re-arms within microseconds while the
       clock cleaner still pulls in, moving dpd_clk by 10 ns or more with
       nothing watching.
     - high
     - Every marker is checked against the release counter. Arming waits for
       HOLD_FRAMES markers that hold, and a slip mutes, re-arms and counts.
     - Testbench: dpd_clk frequency step after relock, slip count and
       re-armed latency.
     - frequency_step case passes (both variants)
   * - R5
     - Each CLKDIVF starts in one of two phases, so the release moves by a
       cycle between resets, and the DAC can take Q as I because nothing on
       the wire marks the frame.
     - high
     - Both dividers start from a reset released synchronously to a PLL
       output. The marker arrival is measured in quarter cycles and resolved
       against NOMINAL_PHASE. The DAC clock pair marks word 0 and the word
       counter restarts at each release.
     - Testbench: resets at several link-to-cleaner phases including one in
       the guard band, same release cycle, flag, frame clock against data.
     - phases case passes (both variants), release unit test passes at seven phases
   * - R6
     - Four contexts of 16 x 16 fabric products cost about 12,300 LUTs, and
       the image grows to about 51,700 LUTs.
     - high
     - c and h are 12 bits and G = 2, fixed by the model. The CFR row is
       derived at about 12 x 12 LUTs per product.
     - Model PAR, EVM and dropped peaks at those widths, and the synthesized
       CFR utilization.
     - model meets PAR and EVM with 2 contexts and 12-bit c and h; synthesized CFR about 23,700 LUTs against 19,000 (README known issues)
   * - R7
     - Three-multiplier complex products with 18-bit gains need a 19-bit
       pre-added operand, four multipliers each and 150 of 156 in all.
     - medium
     - Gains are 17-bit I and Q in the model and the RAMs. The product table
       in the formats chapter gives every operand width.
     - Model bit-exact match with gains at both 17-bit extremes, synthesized
       multiplier count.
     - model runner test with gains at both 17-bit limits and the predistorter unit test at -65536 and 65535 pass; 128 multipliers in all
   * - R8
     - A 512 x 36 histogram EBR is pseudo dual-port and both ports serve the
       update, so it has no host port.
     - medium
     - The host reads a frozen histogram through the dpd_clk read port over
       the dpd_clk bridge.
     - Testbench: frozen histogram against the model's counts, and a read
       while not frozen.
     - monitor unit test passes (frozen read against the model, zero while not frozen); top-level case not written

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - S1
     - After a loss the dpd side arms on a later marker, but the samples in
       the loop-to-dpd FIFO carry no frame identity, so the release can start
       on any of a frame's 20 ticks or 50 frames late, with nothing flagged.
     - high
     - Every tick carries its frame number and a frame-start bit. On arming
       the release discards ticks until the arming frame's first tick is at
       the head and releases it at the fixed count.
     - Testbench: latency measured from the link frame to the DAC pins after
       each relock and reset.
     - link_loss, reset_link and reset_loop cases hold the latency after every relock, 5802.6 ns in A (both variants)
   * - S2
     - A single CRC error makes the reader's 1.2-frame watchdog fire while
       the link stays locked, the flush drops good samples and every later
       sample is 0.40 us early, without a re-arm.
     - high
     - A bad frame is committed as bad and played as one filler frame on the
       normal schedule. Only a missing commit is a loss, and only a loss
       flushes and re-arms.
     - Testbench: CRC error case, latency unchanged, only the gap span muted.
     - crc case passes with the latency unchanged (both variants)
   * - S3
     - Tap reads that use each sample's own tag mix old and new tables in one
       output (G0 = 1, G1 = 0 against G0 = 1.5, G1 = -0.5 gives a 3.5 dB
       spike).
     - high
     - All taps of output n, in both predictors and the predistorter, read
       the bank of x(n), including taps from the other engine in variant B.
     - Model unit test, and testbench swap in traffic against the model.
     - model unit test and the swap case pass (both variants)
   * - S4
     - An asynchronously asserted host reset can clear the address and bank
       registers before the write enable, writing a live table entry.
     - high
     - Every register that drives an EBR address, data or enable uses its
       reset synchronously. Only the enables and the output mute are
       asynchronous.
     - RTL rule, checked on the synthesized netlist of each variant by
       ``tools/ebr_reset_check.py`` (``make ebr-check-a``, ``ebr-check-b``,
       in CI), and testbench host reset during an expansion.
     - the netlist check found the asynchronously asserted adc reset in the
       address of the NCO table, which is now reset through the phase
       register; both variants pass the check; host_reset_expand case passes
       (both variants)
   * - S5
     - A marker phase near a cycle boundary makes the release either vary by
       one cycle between locks or never arm.
     - high
     - NOMINAL_PHASE is kept over resets and each measurement resolves to
       the cycle nearest it, which moves the ambiguous point half a cycle
       away.
     - Testbench: marker phase inside the guard band over several relocks.
     - phases case and release unit test pass, including the guard band
   * - S6
     - The host-set capture delay on the reference side moves the reference
       further from its observation, so no setting aligns the two captures.
     - medium
     - The delay applies to the observation capture start, counted in
       adc_clk after the trigger crossing, and the reference starts at the
       trigger.
     - Testbench: loopback capture, 8,192 observation samples beside their
       reference.
     - observation unit test checks the delay on the observation side; top-level loopback not written

Multiplier ranges
-----------------

The cases below were worked through the DSP block ranges of the Floorplan
chapter (Multiplier rows and blocks) with the multiplier counts of both
synthesized variants.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - D1
     - Pass 2 of variant A grows to 32 multipliers with the second pulse set
       (under a tenth). The spare block of row 34 then goes to pass 2, the
       observation range shrinks from columns 4 to 27 to columns 4 to 18 and
       the loop range starts at column 22. A reference observation
       multiplier in columns 22 to 27 (a placement of variant A with these
       ranges used X22) is then in the loop range, the fixed multipliers were
       not checked, and a loop multiplier beside it makes a mixed block that
       is found only after placement. Variant B with pass 2 at 32 against a
       reference of variant A at 30 fails the same way. The shell ranges
       stayed in place only for pass 2 counts of 26 to 31.
     - high
     - The table holds three blocks at the left of row 34 for the observation
       receiver and two at the right for DAC formatters 2 and 3, so the shell
       ranges do not depend on the core. The pre-place script stops on a
       fixed multiplier outside its range. Pass 2 keeps eight blocks (32
       sites), which hold the second pulse set in both variants (under 33
       multipliers in A, under 31 in B).
     - Flow self-test, ``dsp ranges`` cases on a stub of the DSP rows.
     - seven cases pass, five of them failed on the previous script; pre-place runs of both netlists give the committed ranges, variant B loads the shell placement of a variant A run inside them, and one multiplier moved to X31 stops the run
   * - D2
     - The Shell regions section sized the lower DAC region by its
       multipliers in row 58 and listed 8, 6 and 6 multipliers in the
       regions, while the script now places no multiplier in a region and
       reports 0 for each.
     - low
     - Section reworded and the fill table taken again from the script's
       report on variant A.
     - Floorplan lines of the reference run.
     - fixed

Release control region
----------------------

The core row ``dpd_control`` of ``flow/regions.tsv`` was first drawn to hold
every cell whose name starts with ``dpd.release_unit.``, ``dpd.ramp.`` or
``dpd.early_`` in columns 24 to 103 and rows 10 to 30, in the reference run
and in both variants. The cases below were worked with the placements of run 18 (both
variants, four seeds each, shell placed freely) and of run 19's reference
seeds 2 to 4 (variant B, shell regions, placed only), with every cell of the
region moved to the nearest tile inside it, and with the routed delays of run
18, A seed 2, at similar distances (run record Routed runs). The dpd_clk
budget is 8.14 ns, and register-to-register paths of run 18 took 3.0 ns at the
median over 36 to 40 tiles, 4.5 ns over 71 to 80 tiles and never more than
7.11 ns up to 100 tiles. The region holds its own cells (713 LUTs and 527
flip-flops in A, 712 and 528 in B, against 12,160 sites of each), overlaps no
shell region, and raises the LUT fill of its box, which the predistorter
shares, from 59 to 66 % to 65 to 71 %. The marker outputs of ``dpd.capture``
reach the release unit register to register from 7 to 39 tiles with the link
in its region (2.00 to 2.47 ns as placed in run 18). ``ramp_gain`` reaches the
formatters' ``ramp_gain_replica`` registers register to register over 2 to 65
tiles, and run 18 routed those 24 paths in 2.49 to 4.15 ns over 37 to 67
tiles. The eight ``pa_enable`` flip-flops have top-level names outside the
prefixes, but each shares a slice with its gate in the ramp (a
``dpd.ramp.enables_up`` LUT), so they follow the region, and
``flow/io_paths.tsv`` sets no bound on their pins. ``release_delay`` and
``hold_frames`` pass a LUT and a carry chain (4.08 and 5.82 ns from 14 and 2
tiles in run 18), and the copies in ``dpd_regs`` that drive them have no other
load. The status inputs of ``dpd_regs`` are register to register except
``held`` (a carry chain, 4.36 ns) and ``armed``, which passes three LUTs to
``answer`` in 5.52 ns from 19 tiles and stays within the budget up to about 60
tiles (7.9 ns with the 90th percentile of run 18's routes of 51 to 60 tiles),
while the moved reference placements put the register block 3 to 16 tiles
away. ``seq_mute_req`` and ``seq_muted`` cross from and to host_clk register
to register under their 8.13 ns bound, at most 96 tiles apart. Inside the
region,
``run``, ``armed`` and ``seq_mute`` reach the ramp through two to four LUTs
(4.52 ns at most in run 18), and ``ramp_closed`` returns to ``state`` through
one LUT in B and two in A from 80 to 83 tiles in the moved reference
placements, about 6 ns and at most 7.6 ns with run 18's routes of that
length. The predistorter input (``out_tick``) reaches the engine register to
register and the observation captures through their stream multiplexer, 17 to
70 tiles away in the moved reference placements, about 6.5 ns at most. In
variant B, synthesis merged the ramp's strobe register with the predistorter's
output strobe as ``dpd.ramp.strobe``, which the region holds (in A it is
``dpd.engine.out_strobe`` and stays free), and its register loads in the DAC
formatters, the monitors, ``release_watch`` and the observation capture lie at
most 79 tiles from it (6.72 ns at most in run 18).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - D3
     - The region bounds the distance from the release control to its
       eighteen output group copies only to 99 tiles. In all eight run 18
       placements the control sat in columns 84 to 111, while the copies
       follow ``out_tick``, which reached as far left as columns 2 to 31.
       Moved into the region, the placement of A seed 2 leaves eight copies
       64 to 76 tiles from ``take_select``, and the other seven seeds leave 3
       to 15 copies
       more than 55 tiles away (up to 98). ``take_select`` leaves its LUT at
       2.69 ns, and in run 18 the seven copies 63 to 90 tiles from it arrived
       at 8.79 to 11.10 ns. ``fire`` and ``head_ready``, one LUT after their
       registers, missed on copies 94 and 80 tiles away (9.86 and 8.23 ns).
     - medium
     - Every copy is kept within about 50 tiles of the control. Either the
       region is narrowed to about 30 columns beside the predistorter's input
       registers, or ``take_select``, ``fire`` and ``head_ready`` get a
       second register level (one copy for a few groups), with ``run``,
       ``armed`` and the FIFO head delayed by the same cycle so that the DAC
       words still match the model.
     - Run 21: dpd_clk on every seed of both variants, and the distance from
       each of the three to its copies in the placement lists.
     - met on run 21's one routed run (A seed 2): no dpd_clk endpoint over budget, 139.33 MHz; B and the other A seeds not routed
   * - D4
     - The FIFO's head groups (``dpd.fifo.group``) are not in the region,
       although ``pop`` enables each of them through one LUT. In every run 18
       placement 118 to 274 of the 274 head bits lay outside the region's
       box, and in the three reference placements of run 19 all of them did
       (columns 2 to 25, rows 32 to 93). Moved into the region, five of the
       eight run 18 placements leave one to six group enables 107 to 124
       tiles from ``pop``, and in run 18 ``pop`` reached the enables 107 to
       121 tiles away in 8.21 to 8.70 ns. The FIFO's ``head_valid`` and
       ``head_new`` are free as well and reach ``drop_event`` and ``running``
       through six LUTs in 7.20 and 6.80 ns from 20 and 16 tiles.
     - medium
     - The read side of the FIFO is held with the release unit, for example
       by adding ``dpd.fifo.`` to the row (1,939 LUTs, 879 flip-flops and 138
       of the box's 1,520 RAMW sites), within the span that D3 sets.
     - ``dpd.fifo.`` added to the row. Run 21: arrival of ``pop`` at the
       group enables on every seed.
     - fix taken; on run 21's A seed 2 no FIFO enable is among the failing paths; B not routed
   * - D5
     - The region moves the release unit and the ramp into the band that
       held most of router2's overuse in run 18. At the stop, 31 to 47 % of
       the overuse lay inside the region's box on A seeds 1, 3 and 4, and 53
       to 60 % on the four B seeds. Moved into the region, the run 18
       placements bring 516 to 693 more LUTs and 285 to 515 more flip-flops
       into the box, where the overused wires were the short general routes.
     - medium
     - None within the region. Run 21 compares the overuse inside the box
       with run 18 seed by seed. If it rises, the region is narrowed (D3) or
       the band is relieved elsewhere, for example by keeping pass 2's pulse
       groups beside their multipliers (run record Routed runs, run 19).
     - Run 21 heat maps, share of the overuse in columns 24 to 103 and rows
       10 to 30.
     - open: in run 21 the new box held little of the overuse, which moved to the upper half (D7)
   * - D6
     - The Floorplan chapter still says that the regions apply in the
       reference run only, that core regions are not used and that the
       beside rows apply in the reference run. ``flow/README.rst`` says that
       the variant runs do without regions, and the known-miss reasons of
       the divider crossings say that only a shell placement fixes the
       release flops beside their dividers. The change applies the core row
       in every run and the beside rows in every run without a shell
       placement file.
     - low
     - The Floorplan chapter (introduction, Core regions, Marker samplers),
       ``flow/README.rst`` and ``flow/known_misses.tsv`` reworded, and the
       new row described with its reason.
     - Floorplan lines of the run 21 logs.
     - documents reworded

Multiplier rows in data order
-----------------------------

The row table ``flow/dsp_rows.tsv`` now follows the data from the top edge
down. The interpolators and pass 1 are in row 10, pass 2, the observation
receiver and DAC formatters 0 and 1 in row 34, and the predistorter, the
monitors and DAC formatters 2 and 3 in row 58, while the ``dpd_control`` region
moves to columns 34 to 103 and rows 50 to 70. The cases below were worked with
the multiplier and EBR counts of both synthesized variants and of the shell
netlist, with the cells of each unit counted in the run 18 placements (both
variants, four seeds each, shell placed freely), and with the routed delays of
run 18, A seed 2, at similar distances. In that run a flip-flop driving the M
input of another took 3.2 ns at the median over 40 to 49 tiles, 4.5 ns over 70
to 79 tiles and 5.8 ns over 90 to 99 tiles (6.4 ns at the 90th percentile), and
a straight-line fit of those figures adds about 0.053 ns a tile. The upper half
is taken as rows 2 to 45 (41 logic rows, 40,344 LUT sites) and the lower half
as rows 46 to 93 (44 logic rows, 43,296 LUT sites).

Several suspected cases hold. Each multiplier row holds its ranges in both
variants, with 46 of the 52 sites of row 10 used in A (44 in B), 44 of row 34
(42 in B) and 38 of row 58, and the second pulse set (at most 32 multipliers a
pass in A) still fits rows 10 and 34. EBR row 22 takes pass 1 (18 in A, 17 in
B) and the link (1) and leaves 33 or 34 sites for pass 2 (18 or 17), and rows
46 and 70 keep 38 sites each outside columns 2 to 33 for the 32 gain tables and
the 8 monitor RAMs, while the observation captures use 34 of the 42 sites in
columns 2 to 33 of rows 46, 70 and 82. The region holds its own 2,652 LUTs,
1,406 flip-flops and 138 RAM write slices, which fill 25 % of its 10,640 LUT
sites, 13 % of its flip-flops and 10 % of its 1,330 RAM write sites, and it
overlaps no shell region. The link reader (link region, rows 2 to 35) now sits
beside the row of the interpolators, and in run 18 ``stream_strobe`` reached
them in 5.01 ns over 43 tiles against the 10.85 ns loop_clk period. Pass 1
stays 24 rows from pass 2 as before, and ``pass1_tick`` took 4.23 ns over 30
tiles in run 18. Pass 2 writes the tick FIFO 5 to 36 rows below row 34, and in
run 18 the FIFO write enable reached its 276 RAM write ports over up to 68
tiles in at most 9.07 ns, while the Gray pointer and the RAM read cross to
dpd_clk inside the region (1.16 ns against 8.13 ns). The predistorter output,
its strobe and ``ramp_gain`` reach the input copies of formatters 0 and 1
register to register over 14 rows from row 58 to the foot of ``dac_upper``,
against 38 rows from row 10 to ``dac_lower`` before, and run 18 routed
``ramp_gain`` over 67 tiles in 4.15 ns. The monitors and the observation
captures move closer to the predistorter output, which reached them in at most
6.03 ns over 35 tiles in run 18. The dpd_clk register bus crosses from the host
band to the lower half in three register hops (two request stages and one
answer stage per pipe), and run 18 routed single hops of that bus over 68 to 75
tiles in 4.3 to 6.0 ns. The predistorter table writes stay in host_clk (16.28
ns), where ``table_data`` reached its 32 RAMs over up to 95 tiles in at most
9.55 ns in run 18, and the predictor tables of pass 1 come nearer the host band
than the 91 tiles over which ``pred_wdata`` took 10.71 ns. ``seq_mute_req`` and
``seq_muted`` cross register to register under their 8.13 ns bound over 52 to
71 tiles with the run 18 placements moved into the host band and the new region
(17 to 48 tiles with the old region), about 3.7 to 4.5 ns at the median of run
18. Every domain reset was on a DCCA buffer in run 18 and does not depend on
the rows. No shell placement file exists yet, so moving the formatter
multipliers to rows 34 and 58 changes no committed placement, and blocks 105
and 114 of row 34 lie inside ``dac_upper``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - D7
     - The upper half must hold the interpolators, both CFR passes, the host,
       the link, the clocks and DAC formatters 0 and 1. At the cell counts of
       run 18 these are 35,930 LUTs and 638 RAM write slices in A (92 % of the
       half with each slice counted as two LUTs, and 75 % of its flip-flops)
       and 36,055 LUTs in B (92 %, 70 % of flip-flops), against 18,015 LUTs
       (42 %) for the dpd_clk units and the observation receiver in the lower
       half.
       Run 18 placed each half at 65 to 68 %, and at that fill the loop side
       reaches about row 63, past the predistorter in row 58. Pass 2 then
       spreads into the band between rows 34 and 58, where the gain tables read
       from EBR row 46, or into the lower left quadrant as its pulse groups did
       in run 19, and the two passes share the band between rows 10 and 34, the
       arrangement in which the runs of run 9 with both passes in one band did
       not converge. The second pulse set adds about 2,600 LUTs to the same
       half (99 %).
     - high
     - The interpolators and pass 1 stay in row 58, the one multiplier row with
       the 44 logic rows of the lower half around it, as before this change (65
       to 68 % in each half in run 18), and the band between rows 10 and 34 is
       relieved within that order, for example by holding the pulse groups of
       pass 2 beside row 34 (run record Routed runs, run 19). A later order is
       taken only if neither half exceeds about 70 % of its LUTs at the
       synthesized counts.
     - Check: LUTs and flip-flops of each half summed from both netlists before
       run 21. Run 21: cells of each CFR pass below row 45 and the overuse
       between rows 34 and 58.
     - open: run 21 put the overuse in rows 0 to 47 with rows 60 to 93 almost clear, and one of eight runs routed (A seed 2, iteration 765)
   * - D8
     - The marker capture stays beside the link region (rows 2 to 35), while
       the release unit moves to rows 50 to 70. With the run 18 placements
       moved into the new region, the marker copies of the release unit lie 66
       to 117 tiles from the link region (31 to 88 with the old region). The
       ``control_replica`` registers that load ``nominal_replica``, moved into
       the same box beside the release delay copies they feed, lie 96 to 121
       tiles from it. ``frame_number_held`` to ``number_seen`` and
       ``control_replica`` to ``nominal_replica`` are single register hops, and
       the fit of run 18 gives about 7.0 ns at the median and 7.9 to 8.1 ns at
       the 90th percentile over 117 to 121 tiles, against 8.14 ns. If the edge
       logic moves toward the release instead, the long hop falls on the LUT
       path from ``aligned``, the geometry in which dpd_clk missed at 9.98 to
       11.37 ns in run 15.
     - medium
     - One more register stage on ``marker_strobe``, ``marker_number`` and
       ``locked`` alike, with the release delay shortened by that cycle, and
       one on ``nominal_phase``, which changes only while the release is not
       armed, so that no hop spans more than about 60 tiles.
     - Run 21: dpd_clk paths into ``dpd.release_unit`` and ``dpd.capture`` on
       every seed of both variants, with the tile distance of each hop.
     - open: on run 21's A seed 2 the marker samplers sat 22 to 31 tiles from the marker registers and the marker crossings missed (2.37 and 2.22 ns against 2.03 ns); the release unit's own marker hops met dpd_clk
   * - D9
     - ``flow/dsp_rows.tsv`` no longer names ``dpd.dac[2].`` and
       ``dpd.dac[3].``, so their six multipliers fall under ``dpd.`` and share
       columns 4 to 119 of row 58 with the predistorter and the monitors. The
       reference run may place them anywhere in that range, up to 100 columns
       from ``dac_lower`` (columns 104 to 124), and the shell placement then
       fixes those sites for both variants. In run 18 the multipliers of the
       monitors, which shared the range of row 10 with the predistorter, sat in
       columns 49 to 115 while most of their logic lay in columns 92 to 123.
       The table cannot hold the formatters apart, because the pre-place script
       stops when one clock has two block counts in a row.
     - low
     - The pre-place script holds a shell multiplier whose range it shares with
       the core to the blocks inside the columns of its own region (blocks 105
       and 114 of row 58).
     - Flow self-test, ``dsp ranges`` case with a formatter 2 multiplier fixed
       at column 4 of row 58. Shell placement of the reference run.
     - fixed otherwise: the shell-only run fixes each shell multiplier from the row end of its range, and the shell placement puts formatters 2 and 3 in columns 109 to 119 of row 58
   * - D10
     - The Floorplan chapter (Multiplier rows and blocks) gives the reason for
       the order with figures of run 20 (22 to 28 % of the overused wires at
       iterations 28 to 38), but the run record Routed runs ends at run 19. It
       also calls the predistorter the largest unit, while each CFR pass has
       about 1.5 times its cells (24,933 against 16,395 in run 18, A seed 2).
       In the run 18 heat maps at the stop, the nets of the predistorter held
       40 to 49 % of the overuse counted by net on the four B seeds, led by
       ``table_read``, but 12 to 28 % on the three A seeds, where the predictor
       lanes of pass 2 led on two.
     - low
     - Run 20 recorded in the run record with its heat map figures, and the
       reason and the unit sizes reworded.
     - Run record Routed runs, run 20.
     - fixed: run 20 recorded, reason and unit sizes reworded
   * - D11
     - D3 and D5 were worked on the region at columns 24 to 103 and rows 10 to
       30, and the cover of D5 measures the overuse in that box, which held 31
       to 60 % of the overuse of run 18 against 0.2 to 16 % in the new box. The
       fix of D1 still gives the two right blocks of row 34 to DAC formatters 2
       and 3, which now go to formatters 0 and 1.
     - low
     - D3 and D5 worked again on the new box, the cover of D5 moved to columns
       34 to 103 and rows 50 to 70, and the fix of D1 reworded.
     - Review rows D1, D3 and D5.
     - open

Release copies, marker rows and the shell-only reference
--------------------------------------------------------

The changes after run 21 give each stream's comparators and each scale lane
a copy of the pass threshold, give ``start_power`` two load copies of its own,
hold the domain resets from a second release flop, fix the marker registers
and samplers beside the link before placement, and place the shell alone in
the reference run. The cases were worked with the netlists of both variants
before and after the change, the eight run 21 placements, the routed timing
of run 21 A seed 2 (loop_clk register hops of 1.9 ns over 10 to 19 tiles, 3.7
ns over 30 to 39 and 5.5 to 6.0 ns over 50 to 69 at the median) and the
floorplan lines of the first run 22 attempt. A first form of the change also
held pass 2's pulse groups in columns 34 to 103 and rows 72 to 93.

Several cases hold. No carry cell feeds a fixed flop: the ``marker_number``
flops take ``decided_number`` LUT outputs on M, and ``marker_state`` takes a
logic LUT on DI, which is fixed on K0 with it. The first run 22 attempt put
every sampler 1 to 3 tiles from its source register, and their drivers
(``decided_number``, ``accepted``) sat 4 to 9 tiles away in run 21, where the
enable arrived at 5.07 to 5.75 ns against 8.14 ns. The one-cycle lag of a
threshold copy is not seen, because ``threshold_sq`` is written only while
the pass is idle, at least 40 ticks after the last enabled tick, and an
enabled tick needs a later bus write and the next frame start before it
reaches ``power_bank[0]``. The two load copies of ``start_power`` count from
the same ``in_tick`` and reset as ``load_alloc``. A reset-hold copy left low by
a stopped clock releases no domain early, because a held divider gives no
link_clk or dpd_clk edge.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - R22-1
     - The first reset-hold copy was an exact twin of ``hold_state``, and
       synthesis merged the two into one flop named after the copy, so every
       run of the first run 22 attempt stopped before placement (``beside row
       left_release names no flip-flop``), and the one flop would still have
       driven both loads.
     - high
     - A copy that synthesis cannot prove equal to ``hold_state`` (R22-2). A
       CI step that runs the pre-place script's name matching on the
       netlists would find such a loss within minutes.
     - Floorplan lines of run 22.
     - fixed in the RTL; the CI step is not made
   * - R22-2
     - A copy fed from ``hold_sync[1]`` shares its source with the fixed
       ``hold_state`` on a half-cycle path (4.07 ns). In run 21
       ``hold_sync[1]`` sat 17 tiles from ``hold_state`` and the dpd reset
       hold LUT 60 tiles away, so a copy beside the LUT makes a 60-tile
       half-cycle path (about 5.5 ns), and a copy beside ``hold_sync`` keeps
       the 5.30 ns crossing, which nextpnr does not time.
     - medium
     - The copy ends a two-flop synchronizer chain of its own, sampled from
       the lock without an asynchronous set. It is made on both sides; on the
       left the crossing took 3.66 ns against 8.13 ns in run 21.
     - Run 22: marker_clk half-cycle paths and the marker_clk to dpd_clk
       crossing. Top-level phase and reset cases.
     - fixed in the RTL; top-level cases pass (c1a3152); not measured, no run 22 or 23 run routed
   * - R22-3
     - In the reference run the link region holds every ``clocks.`` cell, so
       ``clocks.right_release.hold_sync`` stays in columns 2 to 15 while
       ``hold_state`` is fixed at X124/Y45, at least 119 tiles away. That
       half-cycle path would take about 7 ns against 4.07 ns, and no shell
       placement could be exported.
     - high
     - Shell region ``right_clocks`` (columns 104 to 124, rows 45 to 47,
       between the DAC regions) for ``clocks.right_release.`` and
       ``clocks.dpd_reset.``.
     - Half-cycle and crossing lines of the reference run.
     - fixed: the shell-only reference met every shell crossing (releases 0.81 ns)
   * - R22-4
     - The pass 2 pulse-group region moved cells that were already in the
       lower half: on the run 21 placements only 141 to 257 of its 4,547 LUTs
       (A) and 10 to 122 (B) lay in rows 2 to 45, while 67 to 95 % of the
       overuse lay in rows 0 to 47 and pass 2's pulse nets held 0.0 to 0.8 %
       of it. The upper half stays at 67.4 to 68.2 % of its LUTs.
     - high
     - The region is dropped. A region for the upper half's relief is chosen
       by counting the LUTs it takes out of rows 2 to 45 on the run 21
       placements, for example pass 1's pulse groups (7,368 cells above row
       50, 5 to 16 % of the overuse by net).
     - That count, and the overuse in rows 0 to 47 of the next run.
     - region dropped; D7 open
   * - R22-5
     - The box of that region held 5,802 to 6,679 LUTs of other units in run
       21, mostly the monitors, so with the pulse groups it would be 88 to 95
       % full, while the pre-place report counts only the region's own cells
       (39 %).
     - medium
     - A box where the placements leave room, with the other units' cells of
       the box in the pre-place report.
     - Pre-place report of the next region.
     - region dropped; report not extended
   * - R22-6
     - Registers of the pass that feed a pulse group through logic carry the
       group's port names and fall inside a pulse-group region: the pulse
       write replicas (``g_pulse[g].pulse_group.pulse_we``, fed from the
       address decode, about 10.1 to 11.4 ns to the middle and right of the
       box against 10.85 ns) and ``side_delayed[0].enable``
       (``g_pulse[0].pulse_group.enable``, fed from the delay-line RAM read,
       about 9.1 ns).
     - high
     - Any later pulse-group region keeps these flops out, by a register
       stage in the pass or by exception prefixes in the region row, and the
       pre-place report lists every region flip-flop fed from outside.
     - Flow self-test case, and the arrivals at these flops.
     - open: no pulse-group region in use
   * - R22-7
     - Beside rows were read only without a shell placement file, so in a
       release the core's marker samplers would be placed freely and moved
       before routing as in run 21 (2.37 and 2.22 ns against 2.03 ns).
     - high
     - Beside rows apply in every run. Cells that the file holds follow the
       file, and the others are fixed on slices the file leaves free, in
       tiles where it puts no flip-flop of another clock.
     - Flow self-test cases with a shell placement file. Release runs.
     - fixed in the flow; run 23 fixed the samplers 3 to 5 tiles from the marker registers, unrouted
   * - R22-8
     - The pre-route step moves each retiming register to the nearest empty
       slice of a tile without another clock, which in the run 21 A seed 2
       placement lay 26 to 36 tiles from the fixed samplers. The falling-edge
       samplers reach their retiming registers on half-cycle paths (4.07 ns),
       about 2.8 to 3.7 ns at the median and 4.5 to 4.9 ns at the 90th
       percentile over that distance.
     - medium
     - The four retiming registers and the aligned word join the
       ``marker_dpd`` and ``marker_fast`` rows.
     - Half-cycle lines of run 22.
     - fixed in the flow; not measured, no run 22 run routed
   * - R22-9
     - The scale lanes read ``threshold_sq`` directly, over 77 to 107 tiles
       in run 21, the span of the compare cell that missed (94 tiles, 10.98
       ns in all).
     - medium
     - One threshold copy in each scale lane, by the same idle argument.
     - loop_clk endpoints of ``pass2.g_scale`` in run 22.
     - fixed in the RTL; not measured, no run 22 run routed
   * - R22-10
     - The threshold copies are made in pass 1 as well (256 flip-flops in
       the upper half), whose compare paths did not miss. The known miss of
       ``crossing:marker_clk:dpd_clk`` names the old source and would hide a
       new miss.
     - low
     - The copies stay in both passes, which share one module. The
       known-miss reason is reworded once run 22 has measured the crossing.
     - Run 22.
     - open

Shell-only reference placement
------------------------------

The reference run places the shell netlist alone, with the core flip-flops
that shell logic feeds through DI kept to hold their sites, a shell region
``right_clocks`` between the DAC regions, a LUT and the flip-flop it feeds
through DI (and carry chains) held to one region, beside rows applied with
the shell placement and beside tiles keyed by control set. The cases were
worked with the reference run of b186b78, the committed
``flow/shell_placement.tsv``, the netlists of run 23 read by a pre-place
probe, the run 21 and run 22 placements and the routed delays of run 21 A
seed 2 (beyond 30 tiles about 0.043 ns a tile plus 1.36 ns, the 90th
percentile about 0.8 ns higher).

Several cases hold. The revision does not change the reference: the
shell-only netlist written with another revision placed and routed with every
one of its 18,055 cells on the same BEL, because the revision enters the shell
only as constant inputs of the host port. The vote moved one shell cell
(``clocks.right_lock_LUT4_D``, link region to ``right_clocks``), and the
export, the pre-place step and the shell-only check agree on it. No carry
chain spans two regions. The DSP ranges of run 23 match the reference, and
the observation range keeps a spare block. The marker samplers sit 4 to 6
tiles from their sources in columns 16 and 17, beside the full link region,
about 1.74 ns at the 90th percentile against 2.03 ns. Columns 16 to 21 beside
the link region and rows 11 to 13 below the host band are empty, so the core
units that meet the shell there have room, and the host bridges' answer hops
were routed in the reference in 3.59 ns over 48 tiles against 8.14 ns.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - R23-1
     - Each of the 256 predistorter output flip-flops drives a formatter
       input copy fixed in columns 104 to 124 and an observation reference
       LUT fixed in columns 18 to 27, 88 to 139 tiles apart (median 116).
       At the engine positions of runs 21 and 22 the observation leg is up
       to 103 to 115 tiles, about 7.1 ns (7.9 ns at the 90th percentile)
       against 8.14 ns, where both legs had medians of 6 to 9 tiles with the
       shell placed freely. The shell-only run cannot see it.
     - medium
     - A second copy of each output register for the observation reference,
       named as a replica, so that each copy can sit near its fixed sink.
     - dpd_clk arrivals at the observation reference and formatter input
       copies in run 23.
     - open: no run 23 run routed
   * - R23-2
     - The packer pairs a constant LUT with the DI of a different shell
       flip-flop in each netlist (``$PACKER_VCC`` feeds
       ``observation.reference_done`` in the shell-only netlist and
       ``link.receiver.whole`` in B), and the pre-place step fixed it on that
       flip-flop's K0 without checking the site. A core change that moves such
       a pairing would abort the placer as in the first run 23 attempt.
     - medium
     - The pre-place step checks each partner's site against the file and
       stops the run naming both cells. The link could register its read data
       inside the shell, so that no core flip-flop has to stay in the
       shell-only netlist.
     - The check stops variant A with the first export (seven collisions).
     - check made; link read register not made
   * - R23-3
     - The shell-only check accepts a stray LUT on any slice holding a cell
       inside its own region, which can be another unit's region, where the
       pre-place rule allows only the LUT of a DI pair or carry chain in the
       region that won the vote.
     - low
     - Judge a stray LUT against the group and region that the vote gave it,
       with the grouping shared by both tools.
     - Flow self-test with a LUT beside a cell of another region.
     - open

Compact shell regions and the source pipeline region
----------------------------------------------------

The compact regions, the source pipeline region of ``obs_pick`` and the
constant move of the pre-place step were worked with the shell netlist of
0b040c1 (the cells of each region read from the synthesized ``obs_unit``), its
shell-only reference runs on seeds 1 and 2 (pre-place report with the region
of columns 36 to 49, placement and routing of seed 1 with the region widened
to columns 36 to 55 in d572e75), the four variant B runs of b598456 with the
shell placement of e4c3ad7, and the ``obs_unit`` testbench. Delays are the
routed arrivals of that reference, in which the hops between the observation
and source pipeline regions took about 0.055 ns a tile, and beyond its
distances the fit of run 21 (0.043 ns a tile plus 1.36 ns, the 90th percentile
0.8 ns higher). A small design of one flip-flop with a constant D was placed
by nextpnr with and without the move, and with the constant taken to M in its
netlist before packing.

Several cases hold. ``obs_pick`` keeps every register of the source pipeline,
its reset values (1 for the second point's stream selects, 0 elsewhere) and
its three stages, so the capture takes the same ticks, and the ``obs_unit``
testbench passes on the new module (24,317 checks, none failed). In the
reference the control registers (``request_first``, ``request_second``,
``write_in_replica``, ``write_out_replica``, ``reference_output``,
``reference_pair``, ``trigger_request``) reach the selects and first stages 12
to 34 tiles away, arriving at 1.38 to 2.92 ns. Apart from the start count
(R27-2), the picked words and flags arrive at the captures at 2.95 ns at most
(``source_second`` at ``second_sample`` over 22 to 36 tiles at 2.37 ns), the
latest dpd_clk arrival in the observation region is 5.34 ns, and dpd_clk
reaches 180.93 MHz against 122.88 MHz. The paths from the core into the first
stage are timed only in the variants. ``out_tick`` stays in ``dpd_control``,
so at the far corners of the two boxes (X103/Y50 to X36/Y69, 86 tiles) a hop
takes about 5.9 ns at the 90th percentile, and with the clock-to-out time, two
LUTs and the setup time about 7.3 ns against 8.14 ns. The predistorter's
observation twins are free cells and sit between the engine sums and the first
stage. Without the source pipeline region both ticks ran on to the captures in
columns 2 to 25. At columns 36 to 49 the source pipeline filled 1,006 of 1,232
LUT sites (82 %, under the 90 % stop) and 487 flip-flop sites, and at columns
36 to 55 it fills 57 %. The observation region holds 1,528 LUTs, 2,238
flip-flops and 34 of its 40 EBR, and the DAC regions 55 and 52 % of their
LUTs. The static placer's legaliser and its refinement test each BEL against
the region's own BEL set, not its bounding box (X2 to 46, Y46 to 70), so a
logic cell searches outward until it finds a site of the logic rectangle. Both
references placed every observation cell inside the rectangle and its EBR in
rows 46 (20) and 70 (14). In the variants the source pipeline's cells are
fixed by BEL inside ``dpd_control``, as every fixed shell cell stayed on its
BEL in run 25 and in B seed 2 of b598456 apart from R27-1, and they raise that
box's LUTs from 2,721 (B) to about 3,730 of 10,640 (35 %). The formatter
multipliers lie in columns 109 to 119 of rows 34 and 58, at most 7 columns
from the DAC regions, and in the reference their operands arrive at 3.84 ns
and their products at 2.58 ns at most. The DAC pins of rows 14 to 41 and 53 to
80 lie in the rows of their regions. A flip-flop taking the constant on M with
SD=0 behaves as one fed through DI from a constant LUT, because SD only
selects the D source while CE, LSR and the set or reset value act in the
register either way. The small design's bitstream shows ``REG0.SD 0`` with M0
driven from a LUT of INIT FFFF, and a GND constant reaches M in the same way,
as the packer itself routes it to every flip-flop that it does not pair. After
the move no flow step reads the DI connection of a fixed cell
(``flow/marker_samplers.py`` skips cells of user strength). The move does not
settle R23-2 (R27-1), which stays open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - R27-1
     - The packer makes a flip-flop fed by a constant through DI a cluster
       child of the constant LUT, and the pre-place step's move disconnects
       DI but leaves the cluster, which nextpnr's Python interface cannot
       reach. In variant B seed 2 of b598456 the step moved one constant
       (``link.receiver.whole``, fixed on X7/Y24/SLICEC.FF1, whose K1 the
       file gives to a link LUT). The static placer then put
       ``$PACKER_VCC`` on X8/Y24/SLICEB.K0 and took the flip-flop along to
       X8/Y24/SLICEB.FF0, and ``flow/shell_kept.py`` stopped the run before
       routing (seeds 1, 3 and 4 were stopped before that check). In the
       small design a flip-flop fixed on FF0 of a slice whose K0 holds
       another fixed LUT ended beside the constant LUT on another slice,
       with and without the move, while its own BEL was still recorded as
       bound to it.
     - high
     - The constant D of every flip-flop is taken to M in the netlist before
       nextpnr reads it (the DI connection of the JSON cell renamed to M),
       in the shell-only netlist and in both variants alike, so that the
       packer pairs no constant LUT with a flip-flop, and the shell reference
       is repeated. In the small design the flip-flop then packed alone
       (SD=0, M0 from the constant LUT) and stayed on its fixed BEL. The
       pre-place move is dropped.
     - Flow self-test case of a constant-fed flip-flop fixed beside another
       cell's LUT, which must end on its BEL. The shell kept line of every
       variant run.
     - move dropped; netlist rename not made. The netlists of run 27
       paired no constant LUT with a fixed flip-flop, and every run kept
       all 18,453 shell cells
   * - R27-2
     - Synthesis names cells of the capture control after the outputs of
       ``obs_pick``, so they fall under ``observation.pick.`` and into the
       source pipeline region. These are the two 16-bit adders of
       ``reference_start`` (16 CCU2C, named
       ``observation.pick.input_count_tick_CCU2C_A0...``) and five LUTs of
       the end compare of ``reference_index``
       (``observation.pick.source_pair_LUT4_C_Z...``). They feed observation
       flip-flops through further LUTs, so no DI vote moves them. In the
       seed 1 reference the counters sit in columns 23 to 25 and the adders
       in columns 36 to 38, and the start count crosses from the observation
       region to the source pipeline region and back within one cycle
       (arrival 4.83 ns at ``reference_start``, 5.34 ns at
       ``reference_running`` and 4.89 ns at the enable of
       ``reference_done``). The 37 LUT sites count against the source
       pipeline's fill, and the Floorplan chapter says that only the picked
       words and flags cross.
     - low
     - The observation row takes the two name prefixes of these cells, which
       are longer than ``observation.pick.``, or the pre-place step gives a
       LUT or carry chain without a DI partner the region of the flip-flops
       that it feeds when all of them lie in one other region. The pre-place
       report lists the region cells whose loads all lie in another region.
     - Pre-place report of the next reference. Arrivals at
       ``reference_start`` and ``reference_running``.
     - open
   * - R27-3
     - The Floorplan chapter (Shell regions) gives no fill for the source
       pipeline region and still gives the observation region 2,533 LUTs,
       which are now 1,528 there and 1,006 in the source pipeline region. It
       sizes the regions at 45 to 65 % of their sites, while columns 36 to
       49 were 82 % full. Multiplier rows and blocks says that the
       observation region reaches row 40, where it now begins at row 46.
     - low
     - The fill table taken from the reference of the source pipeline
       region, with its row, and the two sentences reworded.
     - Floorplan chapter.
     - fixed

Shell from the free start placement of variant A
------------------------------------------------

The partition of 9ca5dc1 to c926a88 was worked with the free start placements
of both variants on seeds 1 and 2, the routed run of variant A seed 1 from its
own start with its own shell, the runs of variant B on seeds 1 and 2 and of
variant A on seed 2 with that shell fixed and the core placed by the static
placer, and the runs of variant B with that shell fixed and the core bound from
its own free start. The starts were placed from netlists without the constant
move and without the trim read copy. The regions were read with the functions
of ``flow/shell_check.py``. A small design with a shell module whose output
holds two constant bits, a flip-flop with a constant D and a counter was
synthesized the way the flow stitches the shell, then placed and routed with
and without ``flow/pnr_netlist.py``, from its own start, from the start of the
other netlist, and with one register added. The register block of 422bbc7 and
that of c926a88 were simulated side by side in Verilator, a flip-flop was
simulated with the installed cell model in Icarus, and the flow self-test was
run on c926a88 (210 passed, none failed).

Several cases hold. The trim read answer keeps its cycle and value. Over
400,000 cycles of random requests, writes, frame starts and resets, with 25,316
trim reads, both register blocks gave the same ``cfg_ready``, ``cfg_rdata`` and
trims in every cycle, and the new copies survive synthesis because their names
contain ``replica``. A flip-flop that takes its constant through M is the same
in the bitstream. The small design gave ``REG0.SD 1`` with DI from a LUT of
INIT 0000 before the move and ``REG1.SD 0`` with M routed after it, with
REGSET SET, GSR DISABLED, LSRMODE LSR and CEMUX 1 in both, and every flip-flop
of variant A has GSR disabled. The source revision reaches only 51 LUT inputs
inside ``host_port``, which is a black box when the core is synthesized, so no
core cell name depends on it and a committed start stays valid from one
revision to the next. Placed around the shell of A, variant B kept all 18,453
shell cells on their BELs on both seeds with 32 DI partners beside them. The
multiplier ranges came out the same in both variants (row 10 loop_clk columns 4
to 119, row 34 adc_clk 4 to 27, loop_clk 31 to 101 and dpd_clk 105 to 119, row
58 dpd_clk 4 to 119), and no DSP block held two clocks. The free start of A put
``dpd.dac[3].formatter.multiply_k1`` in column 74 of row 58, 30 columns from its
DAC region, where its operands arrive at 4.03 ns and its product at 4.33 ns
against 8.14 ns (2.2 to 2.5 ns for the multipliers in the DAC columns). The
free shells of A and B lie a median of 7 to 8 tiles apart (90th percentile 20
tiles), against 6 and 4 tiles between the two seeds of one variant. The static
placer gave the same placement of the pin test twice and with two threads, and
a full-size placement was not repeated. The beside rows put the release
synchronizers (clock not inverted) and the release flops (clock inverted) in
separate tiles near the dividers, but only in a start placement, because the
committed shell placement holds these cells. Around the shell of A, variant B
reached a wirelength of 559,475 (seed 1) and 561,893 (seed 2) after refinement
against 511,849 with its own shell, and A seed 2 reached 582,843 against
521,427 for A seed 1 from its own start. Those runs were still routing, with
4,678 and 5,459 overused wires at iteration 40 and 7,693 at iteration 16, so it
is not shown that three fixed-shell runs pass, as the seed rule needs beside A
seed 1.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - R29-1
     - The start run that gives the shell applies no shell row
       (``SHELL_REGIONS`` is unset), so the shell is placed anywhere. In the
       seed 1 start of A, 11,130 of 18,317 shell fabric cells lie outside
       their regions, a median of 25 and up to 107 tiles away. These include
       all 4,179 host cells (median tile X11/Y57, where the region is rows 2
       to 9), all 1,542 source pipeline cells, and link reader LUTs and
       flip-flops in columns 120 to 122 of rows 3 and 4, inside the upper DAC
       region. In the routed run of that shell the worst loop_clk path
       (9.74 ns) runs from ``link.reader.current`` on X11/Y4 to
       ``link.reader.word`` on X122/Y3. No check fails, because only ``make
       shell-only`` reads the rectangles of the shell rows, while
       ``flow/regions.tsv`` and the Floorplan chapter still give them as the
       shell's regions.
     - high
     - The start run applies the shell rows, so that the shell is placed
       with the core but inside its rectangles, and the export fails on a
       shell cell outside its region, as ``pnrcheck.py --shell-only`` does.
       The legaliser stall of run 21 with the core and the shell regions must
       then be shown gone with the region union of b6301ce, or the shell rows
       are redrawn around a free placement and applied from then on.
     - Flow self-test case of a start with a shell cell moved out of its
       region, which the export must refuse. Shell cells outside their
       regions in the next reference start.
     - accepted: the requirements ask that the shell keep its regions and
       placement in both variants, which one placement for both gives. The
       rectangles were the plan's, and the free placements put the shell
       elsewhere (Floorplan, Shell placement). The chapter and the table
       header say that the shell rows hold only in the shell-only run.
   * - R29-2
     - ``make shell-reference`` exports the shell of an unrouted start, so no
       shell path, crossing, I/O path or hold time is judged before the shell
       is frozen, as the shell-only judgement did. The shell of the seed 1
       start of A, fixed and routed, missed ``clocks.left_release_clk``
       (122.82 MHz against 122.90 MHz) because ``hold_sync`` was placed on
       X43/Y7, 3.68 ns of routing from ``hold_state`` on X2/Y45, both shell
       cells. Under this flow that shell would be committed, and every run of
       both variants would carry the miss and show it only after routing. The
       beside rows of c926a88 cover this one path.
     - high
     - The reference is the routed run of A on the committed seed from its
       start. The shell placement and the start are written only when
       ``pnrcheck.py --shell-only`` passes on that run (shell paths,
       crossings within the shell, hold, every shell cell in its region).
     - ``make shell-reference`` on the next head and its shell judgement.
     - open: the routed run of A on seed 1 is the shell's
       judgement (every clock, crossing and hold time of the shell in its full
       check), but the export is not gated on it
   * - R29-3
     - c926a88 commits neither ``flow/reference_start.tsv.gz`` nor a shell
       placement of the new method (``flow/shell_placement.tsv`` still names
       the shell-only reference run of B). With the shell placement present,
       A seed 1 needs the start, and ``make -n build/flow/a/seed1/status``
       stops with ``No rule to make target 'flow/reference_start.tsv.gz'``,
       so ``make release``, ``pnr-a``, ``implement-a``, ``pack-a`` and
       ``shell-check`` stop before any run. Nothing checks that the shell
       part of a start equals the shell placement. The seed 1 start of A run
       with the shell of the free start of B was accepted without a message,
       with 7,810 core cells shifted and 181 groups left to the placer.
     - high
     - Both files are written by one ``make shell-reference`` and committed
       together, after R29-1 and R29-2. The start's header names the digest
       of the shell placement that it goes with, and the floorplan stops the
       run of A on the committed seed on any other digest. The rule that
       needs a missing start says which target writes it.
     - Flow self-test case of a start whose shell differs from the shell
       placement. ``make release`` from a clean checkout.
     - fixed in 3647621: both files committed from the start of c926a88,
       and the floorplan stops when a shell cell of the start is not on its
       shell placement BEL (flow self-test, start whose shell differs)
   * - R29-4
     - A start binds only the netlist that it was placed from, and a cell of
       the run that it lacks stops the run. The small design with one
       register added stopped in the floorplan (``2 cell groups have no BEL
       of their type``), and c926a88 itself adds the 18 ``trim_read_*``
       request copies, which no start of the head contains. The only target
       that writes a start is ``make shell-reference``, and it rewrites the
       shell placement from the new free placement as well. After every
       change of the core, the run of A on the committed seed therefore
       either stops or moves the shell, and the second pulse set, which must
       close with the shell untouched, cannot use this flow for A.
     - high
     - Once the shell is released, A's start is placed with the committed
       shell fixed (a start run with the shell placement and no export), or
       A's committed seed is placed like every other run. ``make
       shell-reference`` refuses to overwrite a released shell placement.
     - A run of A on the committed seed after a change of the core, with the
       shell kept. Flow self-test case of a start placed around a fixed
       shell.
     - fixed in d14a78f: every run, A's on the committed seed included,
       places its core around the fixed shell, and the kept start is gone
   * - R29-5
     - The floorplan accepts a start of another netlist whose cells have the
       same names, and binds a packer pair apart. The runs of B on seeds 1
       and 2 from starts placed before the constant move, with netlists after
       it, were accepted (91,275 cells kept and 2 shifted, 81,509 kept and
       8,829 shifted). In the start, ``$PACKER_GND`` held
       ``monitors.window_last``, whose constant then went through M. In the
       run the packer paired it with
       ``capture_cfg_pipe.rdata_replica_TRELLIS_FF_Q_29`` (R29-6), which
       stayed on its start BEL 89 columns away, and router2 stopped with
       ``Failed to route arc 1296.0 of net '$PACKER_GND_NET', from
       X107/Y83/F0_SLICE to X18/Y78/DI7_SLICE``. The committed start meets
       this whenever ``pnr.json`` changes without renaming cells, for example
       with the fix of R29-6. In the small design the placer brought the pair
       together again and the run routed, so the outcome depends on the
       design.
     - medium
     - The start's header carries the digest of the netlist it was placed
       from, and the floorplan stops on any other. A group takes in the
       packer cluster of each of its cells, so that a cluster child is bound
       at its root's BEL plus its offset, or the whole group is left to the
       placer.
     - Flow self-test case of a start placed before the constant move and
       bound to the netlist after it.
     - partly fixed in 3647621: a start that puts a flip-flop apart from
       the LUT that feeds it through DI stops the run (flow self-test, split
       DI pair). Other packer clusters are not compared.
   * - R29-6
     - ``flow/pnr_netlist.py`` moves only literal constants. ``obs_unit``
       drives ``dpd_cfg_rdata[29:16]`` with 0 inside the shell netlist, so
       the 14 core flip-flops ``capture_cfg_pipe.rdata_replica_*`` that take
       those bits have a constant DI only once nextpnr flattens the
       hierarchy. The move takes 50 (A) and 51 (B) flip-flops to M and leaves
       these 14, and the packer pairs the first of them with the constant LUT
       (B seed 1 around the shell of A: ``..._Q_29`` on X25/Y78/SLICEA.FF0
       beside ``$PACKER_GND`` on K0). In the small design a constant bit of
       the shell module's output kept its flip-flop paired after the move.
       The script's comment says that every constant goes to M. Only core
       flip-flops are paired today, so the shell is not affected.
     - low
     - Constant bits are followed through module ports, or the netlist is
       flattened before the move, and the script fails when a flip-flop with
       a constant DI is left.
     - Flow self-test with the small design (a constant on the output of a
       shell module).
     - open
   * - R29-7
     - No test reads the netlist that nextpnr reads. The gate smoke test
       simulates a netlist of its own synthesis, and ``pack-check`` packs
       ``synth.json``. The installed TRELLIS_FF model ignores M unless
       LSRMODE is PRLD, so ``pnr.json`` cannot be simulated as written. A
       flip-flop with asynchronous set and a constant 0 gave 0 after the
       reset through DI and z through M. A fault of the move, such as a DI
       that is not constant taken to M, would reach the bitstream unseen.
     - low
     - The script checks its own output (only constant DI moved, every
       parameter and other connection unchanged) and fails otherwise, and the
       self-test plants a wrong move. ``pack-check`` packs ``pnr.json``.
     - Flow self-test case of a wrong move.
     - partly fixed in 3647621: pack-check packs pnr.json, and a flow
       self-test compares the move with its input and catches a planted wrong
       move. The script does not check its own output.
   * - R29-8
     - ``REFERENCE_SEED`` follows ``SEED``. With ``SEED=2``, A seed 2 binds
       from the committed start of seed 1, A seed 1 becomes a fixed-shell
       run, and ``make shell-reference`` rewrites the shell from a seed 2
       start (``make -n``).
     - low
     - ``REFERENCE_SEED`` is set to the committed seed, and the floorplan
       compares the seed in the start's header with the seed of the run.
     - ``make -n`` with ``SEED=2``.
     - fixed in 3647621: the reference seed is 1 whatever SEED is
   * - R29-9
     - The documents still describe the shell-only reference. The header of
       ``flow/regions.tsv`` says that the shell rows apply in the reference
       run, and the Floorplan chapter (Shell placement) and the flow notes
       say that the export needs a routed run with every shell cell in its
       region and the shell's paths met. ``mk/flow.mk`` says that A seed 1
       routes from the placement that the shell came from, but the
       refinement left 40,873 of 93,933 core cells (44 %) on other BELs, a
       median of 1 and up to 30 tiles away. README known issue 24 lists three
       core start cases that now pass.
     - low
     - The Floorplan chapter, the flow notes, the table header, the
       ``mk/flow.mk`` comment and the README are rewritten for the method
       kept after R29-1 to R29-4.
     - Floorplan chapter.
     - partly fixed: Floorplan chapter, table header and the
       flow comment rewritten

Multipliers, engine RAMs and formatter inputs fixed before placement
--------------------------------------------------------------------

The changes from 45e76f3 to 2efabc1 were worked with the committed
``flow/shell_placement.tsv`` and ``flow/reference_start.tsv.gz`` (both from the
start placement of 773663b), the netlists of run 32 (9f13a85, both variants),
its eight routed runs (placement lists, floorplan lines of the logs and the net
timings of the reports) and the run record of run 32. The multiplier and RAM
steps were worked by hand from the DSP and EBR sites and the region rectangles.
The host bridge and the dpd register block were each compared with their
versions of 45e76f3 by a SymbiYosys proof (PDR) on a miter of the two, with
every register starting at zero and the resets, requests and answers left free.
The bridge miter ran its two clocks independently, with HOLDOFF_CYCLES 4,
TIMEOUT_CYCLES 12 and ANSWER_CYCLES 3. Both proofs passed, and each miter
failed on a planted change (the BUSY term of ``idle_next`` dropped, and the
trim hit decoded from four address bits). No placement or routing of the head
was run.

Several cases hold. No DSP block can take two clocks, because every range is
made of whole blocks of one clock, a core multiplier is fixed only on a free
site of its own range, and the fallback takes inside sites of that same range
(34 blocks in use and none mixed in run 32). Each range holds every multiplier
of its clock, fixed or not, so its free sites are never fewer than its core
multipliers and the spread never puts two cells on one site. In run 32 it
placed 46 over 46 sites in row 10 of A (eight of them inside the link and upper
DAC rectangles, columns 4 to 14, 105 and 106), 30 over 32 for pass 2, and 32
over 32 in row 58, where columns 105 and 106 lie inside ``dac_lower``. Variant
B has the same engines and monitors, two fewer scale lanes in each pass, 44
multipliers in row 10 with six inside sites, and a gap every eighth site of
pass 2. In row 58 the engines run from ``engine[0]`` at columns 101 to 106
leftward to ``engine[7]`` at 53 to 58, and the monitors follow from stream 0 at
column 50 to stream 7 at 35, which pairs each monitor with the engine that
feeds it in the same order, the shortest pairing on a line. Engines 0 to 3 feed
formatters 0 and 1, and engines 4 to 7 formatters 2 and 3. Their multipliers
lie 35 to 45, 44 to 54, 38 to 48 and 49 to 59 tiles from the anchors of the
four input rows. With engines 4 to 7 at the right end instead, formatters 0 and
1 would lie 62 to 83 tiles from theirs. The sites follow from names and counts,
so a 31st pass 2 multiplier in A fills the first 31 sites and moves the 15
multipliers from the second lane's ``square_q`` on by one site, while a kept
start leaves their logic where it was. A change of count comes with new cells,
however, and the kept start then stops first (R33-2).

Row 70 has 52 EBR sites. The shell placement puts 13 observation RAMs in
columns 4 to 33, and both variants have 32 gain tables, so 7 sites stay free,
one of which a monitor RAM of A took in run 32. The second pulse set grows the
CFR passes, whose RAMs are not fixed. Taken in name order, the tables of
``engine[7]`` land in columns 35 to 42, 11 to 23 columns from its multipliers,
and those of ``engine[0]`` within 6 columns. No path of the tables failed in
run 32. Each input row fixes 148 flip-flops, 84 with ``dpd_rst`` and 64 without
a reset, which the tile rule keeps in separate tiles, so a formatter takes
about 37 tiles round its anchor. The second flip-flop of the 64 slices that
hold the held words and the ramp input can take only a flip-flop with the same
enable, about 256 sites in all against about 14,000 in columns 104 to 124. In a
start run the ``lock_dpd`` row fixes ``locked_meta`` at X10/Y40 before anything
else is placed. ``link_locked`` is then free, but the last four free starts put
it at X5/Y36, X8/Y39, X7/Y42 and X10/Y40, at most 9 tiles away. With the
committed shell placement the tiles round X10/Y40 hold shell flip-flops of
other clocks, and the nearest usable slice is about 10 tiles away (X19/Y41 or
X20/Y40), where run 32 took 1.58 to 1.79 ns over 14 to 17 tiles against 2.03
ns.

The bridge gives the same outputs in every cycle as before, which the proof
covers for the cases worked by hand. After a far reset ``req_sync`` is all ones
and ``capture_replica`` clear, so a request held over the reset is taken only
after it has been seen low. A request that reaches ``req_sync[1]`` in the cycle
in which the state leaves ACK is captured in that cycle, because ``idle_next``
is then ``!req_sync[1]`` of the cycle before. Back-to-back requests are
separated by the acknowledge handshake, and a far reset during BUSY returns to
IDLE with no capture pending. Synthesis keeps only two ``req_sync`` flops,
because in IDLE the capture term reduces to ``req_sync[0]`` and not
``req_sync[1]``, which leaves ``req_sync[2]`` without a load. In the register
block a trim strobe is ``trim_write`` of the cycle after the request with the
address compare of the request, both before and after the change. A write to
any other address hits no trim, and neither the hits nor the old address copy
have a reset, while the strobes do.

Not checked: the start placement with the new beside rows has not been run
(with ``START_HELD_REGIONS`` it did not leave legalisation in 38 minutes), so
it is not shown that the engine output registers reach the fixed input stages
within the dpd_clk period. In run 32 the sums of engines 4 to 7 sat in columns
32 to 53, 55 to 81 columns from the anchors of formatters 2 and 3. The
metastability resolution time of the device was not available, so R33-3 has no
MTBF.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - R33-1
     - The four input rows act only on cells that the shell placement file
       does not hold. The committed file (start of 773663b) holds all 148
       flip-flops of each input stage, so every run of the head prints that
       they follow the shell placement and keeps them where run 32 had them:
       a median of 51 and 52 tiles from the anchors of formatters 0 and 1
       (median rows 73 and 79, with their multipliers in row 34) and of 81
       and 92 tiles for formatters 2 and 3 (median columns 39 and 32). The ramp
       path that missed on A seeds 1 and 4 and B seeds 1, 3 and 4
       (``ramp_input[14]`` on X33/Y67 to ``ramp_middle`` on X107/Y64, 8.92 ns
       against 8.14 ns) stays in every run of both variants. The commit of
       2efabc1 says that the shell placement keeps the ramp input beside its
       adders, but no new shell placement was made.
     - high
     - ``make shell-reference`` on the head and both files committed
       together. The pre-place script reports the distance of the held cells
       of each beside row from its anchor and stops beyond a bound (about 20
       tiles), so that a shell placement older than its rows fails before
       placement. Until then, a README known issue.
     - Floorplan lines of the next start placement (148 flip-flops fixed
       for each input row) and of every run. dpd_clk on all eight runs.
     - fixed in 7d6ff4a (shell placement from the start of 2efabc1), run 33: formatter 3 ramp input at column 107, no ramp path among the failing paths; the distance bound is open
   * - R33-2
     - The run of A on seed 1 binds its core from the kept start of
       9f13a85, which has the 16 ``trim_addr_replica`` flip-flops of the
       register block but none of the 16 ``trim_hit_i`` and ``trim_hit_q``
       flip-flops or their compare LUTs that 7be5f62 adds. The pre-place
       script stops that run with ``cell groups have no BEL of their type``,
       so ``make release``, ``pnr-a``, ``implement-a`` and ``pack-a`` stop on
       the committed seed. This is the case of R29-4 on the head.
     - high
     - One ``make shell-reference`` after the last change of the core,
       together with R33-1, and the fix of R29-4, so that a change of the
       core does not need a new shell.
     - The run of A on seed 1 at the head reaching placement.
     - fixed in 7d6ff4a, run 33: A seed 1 placed from the new kept start and met every clock; R29-4 fixed in d14a78f
   * - R33-3
     - The capture is now decided from ``req_sync[0]``, the first flop of
       the request synchronizer, through one LUT into four copies placed
       apart, while Table swap (Bridges) gives two flops on each side. In run
       32 (A seed 1) the loop bridge's LUT on X28/Y65 reaches the state copy
       beside it in 1.83 ns and the address and write copy on X33/Y31 in
       4.02 ns. A request edge at which the first flop settles in the 2.2 ns
       between those arrivals sets the state copy and not the address copy,
       and the domain gets ``cfg_valid`` with the ``cfg_addr`` and
       ``cfg_write`` of the previous request and the new low data word, so a
       write lands in the register written before and is answered without
       error. The opposite split drops the request, which ends at the host
       timeout (16.7 us) with an error.
     - low
     - Every copy samples a second-stage flop: the copies take the edge of
       ``req_sync[1]`` and ``req_sync[2]`` and the state acts on them a
       cycle later. The access then starts one far cycle later, and the
       longest far access of Table swap (Bridges) becomes 23 cycles (250 ns
       at 92.16 MHz) plus 33 ns, still under the 521 ns holdoff.
     - Bridge miter against 45e76f3 with the far outputs one cycle later,
       and a netlist check that the first flop of each synchronizer drives
       only its second flop.
     - open
   * - R33-4
     - The Floorplan chapter describes neither the ``lock_dpd`` row nor the
       four input rows, their anchors and their reason, and the run record of
       run 32 gives as the fix a start placement that holds the formatters to
       their regions (``START_HELD_REGIONS``), which 2efabc1 removed.
     - low
     - The Floorplan chapter (Marker samplers) describes the new rows, and
       the run record names the rows of 2efabc1 and that the start with the
       held regions did not finish.
     - Floorplan chapter and run record.
     - fixed: run record of run 32 and the Floorplan chapter (Fixed input stages)
