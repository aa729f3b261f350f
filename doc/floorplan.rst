Floorplan
=========

The shell's placement is the same in both variants. It is taken from a free
placement of the whole of variant A, in which the placer put the link and the
clocks beside the link pins on the left edge, the observation receiver next to
the ADC pins below them, the host port beside the link and ADC pins and the
DAC formatters beside their banks on the right edge. The core (interpolators,
the two CFR passes, the predistorter, release logic and monitors) is placed by
nextpnr around it, with its multipliers held to rows and blocks in data order
(the interpolators and pass 1 in row 10, pass 2, the observation receiver and
DAC formatters 0 and 1 in row 34, the predistorter, the monitors and DAC
formatters 2 and 3 in row 58) and the release control held in one core region
beside the predistorter's inputs. The regions are listed in
``flow/regions.tsv`` and applied by the pre-place script ``flow/floorplan.py``.
Its shell rows name the shell's parts and hold them in the shell-only run, and
the core region applies in every run.

Device
------

Tile coordinates are nextpnr's X (column, 0 at the left edge) and Y (row, 0 at
the top edge). The counts below are taken from the device database by
``flow/floorplan.py``.

================== ======================== ====================================
Resource           Where                    Sites
================== ======================== ====================================
logic tiles        X 2 to 124, Y 2 to 93,   10,455 tiles of 8 LUT4 and 8 FF
                   except the rows below    (83,640 each)
MULT18X18D         rows 10, 34 and 58       52 a row, 156 in all, in column
                                            pairs (4, 5), (8, 9), (13, 14) up to
                                            (118, 119)
DP16KD             rows 22, 46, 70 and 82   52 a row, 208 in all
================== ======================== ====================================

Every multiplier row lies in the upper two thirds of the device, so below row
58 there are only EBR rows. The pins that fix the shell regions are given in
Pin and bank plan (Pins): the link on the left in rows 11 to 26, the ADC on the
left in rows 47 to 68, the DACs on the right in rows 14 to 80 and the SPI
target on top in columns 38 and 40.

Shell regions
-------------

The shell regions hold the shell in the shell-only run (``make shell-only``),
which places the shell netlist alone. The variants take the shell from the
shell placement below, which does not keep to these regions.

A region holds every cell whose hierarchical name starts with one of its
prefixes (the longest prefix wins). A flip-flop fed through DI shares its
slice with the LUT that feeds it, and the cells of a carry chain sit in one
row of slices, so each such group takes the region that most of its cells
name, a flip-flop counting twice. Synthesis names such a LUT after its own
output, which can fall under another prefix (``clocks.right_lock_LUT4_D``
feeds a flip-flop of ``clocks.right_release.``), and a pair split over two
regions has no legal placement: the heap placer stops on it, and the static
placer's strict legaliser searched for one without end in the reference runs
of runs 19 to 21. The pins, their IOLOGIC and the clock buffers are placed by
the pin constraints and the clock network and need no region. Regions do not
keep other cells out, so the core uses the sites that the shell leaves free.
A region is the union of the rectangles of the table rows that carry its
name.

================ ================ ============================ =======================
Region           Tiles (X, Y)     Cells                        Sized by
================ ================ ============================ =======================
link             2-15, 2-35       ``link.``, ``clocks.``       slices next to the
                                                               link pins
right_clocks     104-124, 45-47   ``clocks.right_release.``,   rows between the DAC
                                  ``clocks.dpd_reset.``        regions, beside the
                                                               right divider
host             22-79, 2-9       ``host.``                    slices between the top
                                                               pins and row 10
observation      2-33, 40-93      ``observation.``             EBR of rows 46, 70, 82
observation_pick 36-55, 59-69     ``observation.pick.``        beside the predistorter
                                                               and the release output
dac_upper        104-124, 2-44    ``dpd.dac[0].``,             multipliers of rows
                                  ``dpd.dac[1].``              10 and 34
dac_lower        104-124, 48-93   ``dpd.dac[2].``,             multipliers of row 58
                                  ``dpd.dac[3].``
================ ================ ============================ =======================

The fill of each region by its own cells, from the report of
``flow/floorplan.py`` in the shell-only reference run of 8d91057 (the shell
netlist is the same in both variants), is:

================ ============== ============== ==========
Region           LUT            FF             EBR
================ ============== ============== ==========
link             2,075 / 3,472  1,811 / 3,472  1 / 6
host             2,192 / 3,712  1,988 / 3,712  0 / 0
observation      1,528 / 12,800 2,238 / 12,800 34 / 42
observation_pick 1,006 / 1,760  487 / 1,760    0 / 0
dac_upper        1,356 / 6,720  1,132 / 6,720  0 / 8
dac_lower        1,356 / 7,224  1,132 / 7,224  0 / 16
right_clocks     2 / 336        7 / 336        0 / 8
================ ============== ============== ==========

The right divider's release chain and the dpd domain reset sit in
``right_clocks``, the three rows between the two DAC regions, because from the
link region the synchronized lock would cross the device to the release flop
at the right divider in half a marker_clk period (4.07 ns), and the release
would cross it again into the dpd reset hold.

The observation region is 32 columns wide because its captures need 34 EBR
and the three EBR rows below row 40 have 14 sites each up to column 33 (81 %
used). The DAC regions were sized when they held their formatters'
multipliers. Regions drawn at 45 to 65 % fill next to the pins (the
observation logic in columns 2 to 25 and rows 47 to 69 with its EBR in rows
46 and 70, the DAC regions nine columns wide) routed no better in either
variant and worse in variant B (run record Routed runs, runs 26 and 27), so
the wide regions stay. The observation's source pipeline (``obs_pick``, the
three stages that pick the captured stream from the predistorter's input and
output ticks) has a region of its own at the left end of the release control
region, so that the two ticks of 256 data bits each end beside the
predistorter and only the two picked 32-bit words and their flags cross to
the observation region. The shell's multipliers are held to the
DSP ranges of Multiplier rows and blocks, outside the regions, and the table
above counts no multipliers. The host band is eight rows deep (rows 2 to 9,
above the first multiplier row) and 58 columns wide, so that its logic fills
59 % of the LUTs. The script stops the run when any region is more than 90 %
full in LUT, FF, RAMW or EBR.

Shell placement
---------------

Regions alone would let the shell move inside them from one variant to the
other. The BEL of every shell cell is therefore kept in
``flow/shell_placement.tsv``, which both variants load. The shell cells are
the cells under the shell prefixes of ``flow/regions.tsv`` and every cell of a
kind that only the shell has: the I/O buffers, the IOLOGIC that holds the
IDDRX2F, IDDRX1F and ODDRX2F registers, the PLLs, the ECLKSYNCB and CLKDIVF
cells, the DCCA global buffers and the edge clock buffers.

The file is the shell of a free placement of the whole of variant A on the
committed seed. ``make shell-reference`` places variant A's netlist with the
core regions, the DSP ranges, the EBR rows and the beside rows but no shell
region (``flow/place_only.py``, placement only), exports the shell cells of that
start placement. Every run, variant A's on the committed seed included, fixes
the shell and places its core around it, so a change of the core keeps the
shell placement. Variant A is the reference because it
holds more flip-flops (56,321 against 53,578 after packing) and routed from
its own free placement sooner than B (run record Routed runs, run 29).

The shell was first placed alone in its regions (``make shell-only``, the
netlist of variant B with every core cell removed by
``flow/shell_netlist.py``), and both variants placed their core around it.
Fixing the shell cost the static placer about a tenth of its wirelength even
where a free run had put the shell itself, and the shell-only placement packed
its regions without regard to the core, 22 tiles at the median and 103 at the
90th percentile from where the free placements of the whole design put the
same cells. No variant run routed with it in runs 22 to 28. Free placements
of A and B put the shell within 8 to 9 tiles of each other at the median (20
at the 90th percentile), and two seeds of one variant within 4 (run record
Routed runs, run 29). The shell placement therefore follows the design, and
the shell regions are kept for the prefixes that name the shell and for the
shell-only run, which times the shell's own paths and crossings without the
core.

The shell placement is generated, its header lines name
``flow/shell_check.py`` and the run, and it is regenerated only by ``make
shell-reference`` or, after a change of the shell, by ``make shell-eco``.
The ECO start holds every cell of the committed file that the netlist still
has, with its type, except the carry chains, DI pairs and distributed RAM
slices that the file splits or has only in part, and places the rest of the
shell with the core. ``make release`` uses the committed file and fails when
it is absent. Until the trim decode change of 503a1eb, variant A's run on the
committed seed also bound its core to the whole start placement, which was
committed beside the shell placement. A start binds only the netlist that it
was placed from, so every change of the core needed a new shell placement. The
one made for 503a1eb spread the observation unit's register decode, which
missed adc_clk on two B seeds (run record Routed runs, run 34), so the shell
placement of 2efabc1 was restored and the kept start dropped. The committed
file is the ECO of that placement on the shell of 4982637, which holds 14,617
of its 18,483 cells on their BELs of 2efabc1 (run record Routed runs, run
37).

The pre-place script ``flow/floorplan.py`` stops any run in which a listed
shell cell is not in the netlist or has another type, or a shell cell of the
netlist is not listed, so a shell netlist that gained or lost cells fails every
run within minutes of its start. It sets the BEL of every listed fabric cell.
The pins, their IOLOGIC and the clock primitives are already placed by the
packer, so the script lifts all of those that must move before it binds them
to their reference BELs, since two of them can trade places. A flip-flop that
is fed through DI shares its slice position with the LUT that drives it, and
the placer leaves the free cell of such a pair unplaced when the other is
fixed, so the script fixes the partner of every fixed cell beside it, even when
the partner is a core cell. Before routing, ``flow/shell_kept.py`` stops the run
if any listed cell is off its reference BEL. ``make shell-check`` compares the
shell cells of the routed runs of both variants with the file and with each
other.

In the run that keeps the start, the script binds the shell and the fixed
cells first and then each group of core cells on its start BELs, weakly, so
that the placer's refinement may still move them. A group is a carry chain, a
flip-flop with the LUT that feeds it through DI, or a distributed RAM with the
other cells of its write slice, and it moves as a whole. A group whose BELs
the shell or a fixed cell now holds is shifted to the nearest position where
every BEL is free, legal and inside its region or DSP range, or else lifts the
weakly bound groups in its way at the nearest usable position, which are then
shifted in turn. The static placer takes every bound cell as placed and its
refinement starts from there. A start list that lacks a cell of the netlist,
gives it another type or no BEL stops the run.

nextpnr's packer pairs the first flip-flop with a constant D in its own cell
order with the constant LUT, in one slice, and feeds every other such
flip-flop through M. Which flip-flop comes first depends on the whole
netlist, and in variant B it was a shell flip-flop (``link.receiver.whole``)
whose LUT position the shell of variant A gives to another shell cell. The
netlist that nextpnr reads (``pnr.json``, written by ``flow/pnr_netlist.py``)
therefore takes every constant flip-flop input through M, as the packer does
for all but one of them.

The shell netlist is the same in both variants because it is synthesized once
as its own netlist (see the Implementation flow). When the whole design was
flattened in one synthesis run, the shell of variant B differed from variant A
in 3,071 cell names of variant A and 3,081 of variant B, out of about 14,200,
because constants and logic were optimized across the shell boundary and the
host port receives ``variant`` as a constant.

Core regions
------------

One core region is applied in every run. It holds the release unit, the tick
FIFO, the mute ramp and the predistorter's early flags (``dpd.release_unit.``,
``dpd.fifo.``, ``dpd.ramp.``, ``dpd.early_``) in columns 34 to 103 and rows 50
to 70, round the predistorter's multiplier row, beside the inputs that the
release output copies and the FIFO head groups feed. Placed freely, with the
predistorter in row 10, the release control sat 50 to 60 rows
below them, near the ramp and the right edge, and its output decision took
11.1 ns to the farthest copy against the dpd_clk period of 8.14 ns (run
record Routed runs, run 18). The region's fill and the paths that cross its
edge are worked through in the Design review (Release control region).

Regions for the whole core in data order were tried in two forms: horizontal
bands (pass 1 across the top, pass 2 across the middle, predistorter and
monitors across the bottom) and columns from left to right (interpolators,
pass 1, pass 2, predistorter), each overlapping its neighbours. They are not
used. Disjoint columns do not fit the multiplier rows. When the right column holds
the 44 multipliers of the predistorter, monitors and DAC formatters, pass 1 and
pass 2 are left with exactly 30 sites each for their 30 multipliers. The
columns must therefore overlap, and with overlapping regions the heap placer
stops in legalisation and the static placer's legaliser did not finish within
39 minutes (run record Shell floorplan and core regions).

Fixed input stages
------------------

Beside rows of ``flow/regions.tsv`` fix a few flip-flops before placement, each
on its own slice next to a given tile. Besides the release and marker rows, the
first flop of the lock synchronizer sits at X10/Y40 (row ``lock_dpd``), where
the shell placement of 773663b had put ``link.link_locked`` (X9/Y43 in the
committed shell placement), and the input stage of each DAC formatter (input
copies, held words, ramp input, step chain and ramp gain copy) next to its
multipliers (rows ``dac0_input`` to ``dac3_input``). The start placement of
773663b had pulled formatter 3's input stage 70 columns toward the engines that
feed it, and its ramp input missed dpd_clk on five of eight runs (run 32).
Holding the formatters to their regions in the start placement instead left the
static placer's strict legalisation running for more than 38 minutes. With the
rows, the lock crossing took 0.77 to 0.83 ns of route on every seed of run 33,
against up to 1.86 ns in run 32.

Multiplier rows and blocks
--------------------------

Each DSP block holds four MULT18X18D (columns x, x + 1, x + 4 and x + 5 of a
block that starts at x = 4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105 or 114)
and one set of four CLK, CE and RST lines. When a block holds multipliers of
two clock domains, nextpnr moves the second clock to CLK1 and rewrites the
register parameters, which is correct in the bitstream, but its timing model
times every registered multiplier against CLK0, so the moved multiplier is
timed against the other domain's clock.

The pre-place script therefore holds every MULT18X18D, the shell's included,
to the row of its unit from the table ``flow/dsp_rows.tsv`` (longest
hierarchy prefix first), and within the row to a range of whole blocks of its
own clock. The clocks of a row take their ranges from left to right in the
order of the table's side column. A shell clock holds the number of blocks
that the table gives it at one end of its row, so that its range, and with it
the shell placement, does not move when the core's counts change. Every other
range holds the multipliers of its clock rounded up to whole blocks, and the
row's spare blocks go one at a time to the range with the fewest free sites.
Within its range every multiplier is then fixed on a site before
placement. Shell multipliers fill the range from its end in name order, and
the shell placement keeps them there. The core's multipliers follow in name
order, so that the multipliers of one unit sit side by side, spread evenly
over the sites left outside the shell regions (and over the first sites
inside them only where those are too few). Left to the placer inside the
range, the three multipliers of a predistorter engine lay up to 52 columns
apart and those of a predictor lane up to 51, and nets on a multiplier pin
averaged 15 tiles, a fifth of the core's wirelength (run 31, B seed 1).

With the multipliers fixed, the placer in turn scattered the four gain
tables of an engine over up to 90 columns and two EBR rows, so the RAMs of
every instance that ``flow/ebr_rows.tsv`` names are fixed too: each engine's
four tables take the free sites of EBR row 70 nearest the mean column of its
multipliers. Both steps together brought the start placement of variant A
from a legalised wirelength of 633,731 to 566,365 (run 32). The script stops
the run
before placement when a row or a held range is too small for its multipliers,
or when a fixed shell multiplier lies outside the range of its clock. Row 34
leaves pass 2 eight blocks, so it can take 32 multipliers, two more than in
variant A. The pre-route script ``flow/dsp_blocks.py`` moves nothing: it
stops the run if any block holds two clocks, and the report check still fails
a run whose log shows a multiplier clock moved to CLK1 to CLK3.

========================= ==== ======== ===================== =====================
Units                     Row  Clock    Blocks (columns), A   Blocks (columns), B
========================= ==== ======== ===================== =====================
interpolators, pass 1     10   loop_clk 13 (4-119), 46 / 52   13 (4-119), 44 / 52
observation receiver      34   adc_clk  3 (4-27), 8 / 12      3 (4-27), 8 / 12
pass 2                    34   loop_clk 8 (31-101), 30 / 32   8 (31-101), 28 / 32
DAC formatters 0 and 1    34   dpd_clk  2 (105-119), 6 / 8    2 (105-119), 6 / 8
predistorter, monitors,   58   dpd_clk  13 (4-119), 38 / 52   13 (4-119), 38 / 52
DAC formatters 2 and 3
========================= ==== ======== ===================== =====================

The rows follow the data from the top edge down: the interpolators and pass
1 next to the link and the host band, pass 2 in the middle, and the
predistorter with its monitors in row 58, where the rows below it hold only
EBR and the free sites of the lower half. Each DAC formatter pair has its
multipliers in the row inside its own region (row 34 for the upper region,
row 58 for the lower). The observation receiver's region reaches row 40 and
its multipliers sit in row 34 below the link.

Until run 20 the order was reversed, with the predistorter, the monitors and
DAC formatters 0 and 1 in row 10 and the interpolators and pass 1 in row 58.
The predistorter then shared the band between rows 10 and 34 with pass 2, and
its nets led router2's overuse (18 to 39 % of the overuse counted by net at
the stop of four variant runs of run 20, the gain table reads from EBR row 22
first), while the
monitors' logic lay at rows 43 to 87, up to 77 rows from their multipliers
(run record Routed runs, runs 18 and 20). The reversed order gives the
predistorter and the monitors, whose nets need the most routing for their
cells, the lower half to themselves, and puts the larger CFR passes in the
upper half (Design review, D7). Row 10 cannot also
hold the two blocks of a DAC formatter pair beside the 46 multipliers of
pass 1 and the interpolators, so both pairs moved to the rows of their own
regions.

Without the table the placer put the multipliers of both CFR passes in row 58
(41 of its 52 sites in variant A and 51 in variant B), so the six predictor
lanes, their table outputs and their product adders shared the band between
rows 46 and 70. The product and operand nets of the predictor lanes then led
router2's congestion list, and no run of either variant converged. With one
pass a row, both variants route (run record Routed runs, run 9). The monitors
were first held to row 10 with the predistorter, up to 60 columns and 70 rows
from their own logic at the right edge, and with the observation receiver row
10 was full. Once each monitor had a register before its multiplier and two
after it, no run converged, and router2's congestion map was led by the band
from row 6 to row 16 across columns 49 to 98, with the predistorter's product
nets first by net (run record Routed runs, run 12). With the monitors in row
34 and the observation receiver in row 10, both variants routed on at least
one seed (run 14), but a post-placement step that moved multipliers into
blocks of their own clock left four to eight of them remapped by nextpnr on
every seed. The ranges above replace that step.

Confining each clock domain to its own blocks with whole-row regions (the
predistorter's 44 multipliers in row 10, the loop's 76 in rows 34 and 58, each
pass free to use both rows) slowed router2 by about half (run record Routed
runs, run 7), because each pass then spread over both rows.

Marker samplers
---------------

The frame marker crosses from ``link_clk`` to ``dpd_clk`` and ``marker_clk``
with a bound of a quarter period (2.03 ns), which nextpnr does not time, so
the placer puts the samplers (``dpd.capture.sample_*`` and
``dpd.capture.marker_number``) beside the capture logic that they feed, up to
3.75 ns of route from the marker registers (run record Routed runs, run 9).
Before routing, the pre-route script ``flow/marker_samplers.py`` moves the
samplers, the marker number registers, the retiming registers and the
aligned word, in that order, each into an empty slice next to the register
that feeds it, in a tile whose other registers share its clock. A register fed
through a LUT of its own slice stays. A sampler sharing a tile with registers
of other clocks could not be reached by its clock in the global router, and
moving the samplers alone lengthened the next stage (run record Routed runs,
runs 10 and 11).

A region of columns 16 to 21 and rows 2 to 35 beside the link region held the
marker capture in earlier runs, but with it the static placer's legaliser did
not finish within 40 minutes on two of four seeds of variant A (same run). The
region is no longer applied. With the multipliers in data order the
interpolators and pass 1 took the slices round the link, and the samplers
moved before routing landed 22 to 31 tiles from the marker registers, where
the marker number took 2.37 ns and the marker 2.22 ns against 2.03 ns (run
record Routed runs, run 21).

The marker registers and their samplers are therefore fixed before placement
by three rows of kind ``beside`` at X13/Y28 in the link region:
``marker_link`` holds the link's ``marker_state`` and ``marker_number``
(link_clk), ``marker_dpd`` the dpd_clk samplers, ``marker_number_sample``,
the dpd_clk retiming registers and the aligned word, and ``marker_fast`` the
two marker_clk samplers and their retiming registers. The retiming registers
are fixed with the samplers because the pre-route step would otherwise find
free slices for them only 26 to 36 tiles away, on half-cycle paths (Design
review, R22-8). Each flip-flop takes FF0 of its own slice, a tile takes the
flip-flops of one row's clock only, and a flip-flop fed through DI takes the
LUT that feeds it to K0 of the same slice. The pre-place script stops the run
when a row mixes clocks or a flip-flop is fed by a carry cell. With a shell
placement file the link's marker registers follow the file, and the rows fix
the core's samplers beside them on slices that the file leaves free.

The divider release flops (``clocks.left_release.hold_state`` and
``clocks.right_release.hold_state``) drive their CLKDIVF resets with no LUT
between, and the release must reach the divider within a quarter of a dpd_clk
period (Clocks and resets, Divider phase). Moved by the pre-route step,
they landed 9 to 34 tiles from their dividers, because the slices near the
edge clock banks were full of other clocks' registers, and the release took
2.06 and 2.10 ns (run record Routed runs, run 18). The region table therefore
has a row of kind ``beside`` for each, and in every run in which the shell
placement file does not hold them, the pre-place script fixes each flop on the
free slice nearest its divider's tile (X0/Y46 on the left, X126/Y46 on the right, set by the edge
clock banks of the link and DAC pins) before anything else is placed. With
the file the flops follow the shell placement, and the pre-route step only
reports their distance. The same flop also held the domain resets of its side
until run 21, where the dpd reset hold 57 columns away took 5.30 ns against
its 5.08 ns bound. The reset holds now take ``hold_replica`` at the end of a
synchronizer chain of its own, which the placer can put beside them.

The two synchronizer flops ahead of each release flop (``hold_sync``) are
fixed beside the same tile by the rows ``left_sync`` and ``right_sync``,
because the left one reached its release flop in 4.07 ns against half a period
of 4.07 ns (run record Routed runs, run 29).

Results
-------

With each clock's multipliers held to its own DSP blocks no block mixes
clocks on any run placed since (run record Routed runs, runs 15 to 21). The
routing converges on few placements. With the rows in the earlier order,
variant A routed on one of four seeds with the shell placed freely (run 18,
seed 2), the reference run of variant B with the shell regions diverged on
four seeds (run 19), and with router2's alternative weights no run routed
within 90 minutes (run 20). Their overuse lay in the band between DSP rows
10 and 34, which the predistorter and pass 2 shared. With the rows in data
order (run 21) the overuse moved to the upper half, which both CFR passes and
the interpolators now share, while rows 60 to 93 stayed almost clear. One of
the eight variant runs routed (A seed 2, after 2 hours 40 minutes), and on it
dpd_clk reached 139.33 MHz with the release control region, against 90.11 MHz
without it in run 18. The reference run with the shell
regions and the core region did not leave the static placer's legaliser
within 105 minutes, because a LUT and the flip-flop it feeds through DI were
named into two regions. With pairs kept in one region, the shell netlist
alone placed in minutes and routed, every shell clock met its target, and its
placement is in ``flow/shell_placement.tsv``. With the release copies and
the marker rows and the shell placed freely, no run of either variant routed
within four hours (run 22, least overuse 213 wires on A seed 4 and 3,475 in
B). With the shell placement both variants placed, every shell cell on its
BEL, but router2 fell two to three times more slowly than in run 22, the host
port and the observation receiver joining the nets that led the overuse, and
the runs were stopped unrouted (run 23). The fixed shell packs the link
region and the host band densely, and the core routes round and into them.

With the shell taken from a free placement of variant A (run 29), variant A on
seed 1 routed from that placement in 29 minutes of routing, and the placements
of variant B around A's fixed shell came within 10 % of B's free wirelength.
The pictures ``run29_a.png`` (routed) and ``run31_a.png`` and ``run31_b.png``
(seed 1 of run 31, placed, with the shell placement of 3e00ffa) in
``runs/pnr/`` show where each unit lies. The outlines are the rectangles of the
region table, whose shell rows hold only in the shell-only run. The host port
sits beside the link and ADC pins in rows 47 to 69 rather than under the top
pins, with the observation receiver above and below it. In both variants the
overuse that remains lies in the middle of the device, round the predistorter
and pass 2, while rows below 72 stay almost clear (run record Routed runs, runs
29 to 31).

On the release tree (run record Routed runs, run 39) the shell placement is
the ECO of 2efabc1's on the shell of 4982637, and every run places its core
around it. Both variants use the same DSP rows and ranges: row 10 for loop_clk
(46 multipliers in A, 44 in B), row 34 for adc_clk (8, from the shell),
loop_clk (30 in A, 28 in B) and dpd_clk (6, from the shell), and row 58 for
dpd_clk (38, 6 of them the shell's). The eight predistorter engines keep their
32 gain tables in EBR row 70, four beside each engine's multipliers from
columns 100-107 (engine 0) to 35-42 (engine 7). Pass 1 takes row 22 (18 blocks
in A, 17 in B) and pass 2 row 46 (16 blocks and 2 in row 22 in A, 17 in B),
the monitors row 82 (8), the observation captures rows 46, 70 and 82 (18, 14,
2) and the link one block in row 22. ``runs/pnr/run39_a.png`` and
``run39_b.png`` show seed 1 of each variant.

The EBR rows taken by each unit, from the placements of run 21 (rows in data
order, shell placed freely, seed 1) and of the earlier order:

============= ================= ================= ============================= ===========================
Unit          A, run 21         B, run 21         B, reference run 19, seed 1   A, run 18, seed 2
============= ================= ================= ============================= ===========================
predistorter  46, 70 (27, 5)    46 (32)           22 (32)                       22 (32)
pass 2        22, 46 (4, 14)    22 (17)           22, 46 (11, 6)                22, 46 (8, 10)
pass 1        22 (18)           22 (17)           46, 70 (6, 11)                46, 70 (11, 7)
monitors      70, 82 (2, 6)     70, 82 (2, 6)     22, 46 (4, 4)                 70, 82 (1, 7)
observation   46, 70, 82        22, 46, 70, 82    46, 70, 82 (14, 11, 9)        22, 46, 70 (12, 12, 10)
              (11, 9, 14)       (5, 11, 10, 8)
link          22 (1)            22 (1)            22 (1)                        82 (1)
============= ================= ================= ============================= ===========================

The multipliers take the same rows in both variants (table above), with
two fewer in each loop_clk range of variant B. The EBR rows differ between
the variants in run 21 where pass 2 and the observation captures share row
22, and they differ where the shell regions apply: with them the observation
captures stay below row 40.
