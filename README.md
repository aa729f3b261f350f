# seginus-cfr

Radio unit image for the LFE5U-85F (grade 8, CABGA756): crest factor reduction
on the signal that the amplifier will see after predistortion, a forward
predistorter with one amplitude-addressed gain table per tap, and four dual
DACs, over one fixed interface shell. One SystemVerilog source builds two
images:

| Variant | Antennas | Carrier | Link rate | Core rate | `VARIANT` |
|---|---|---|---|---|---|
| A | 8 | 5 MHz LTE | 7.68 MS/s | 30.72 MS/s | 0 |
| B | 4 | 10 MHz LTE | 15.36 MS/s | 61.44 MS/s | 1 |

The specification is in `doc/` (reStructuredText, root `doc/index.rst`):

| Chapter | Content |
|---|---|
| `doc/specification.rst` | the design, unit table, resources, clocks and crossings, resets, latency, loss and I/O budgets |
| `doc/formats.rst` | streams, ticks, link frame, every arithmetic rule, DAC wire frame, SPI frame, register map |
| `doc/interface.rst` | pins and registers as seen from outside, resets, losses, where requests meet |
| `doc/swap.rst` | table swap protocol and its model check |
| `doc/clocks.rst`, `doc/pins.rst`, `doc/floorplan.rst` | clock and reset plan, pin and bank plan, floorplan |
| `doc/link.rst`, `doc/core.rst`, `doc/dpd.rst`, `doc/obs.rst` | units |
| `doc/model.rst` | bit-exact C++ model and its runner |
| `doc/design_review.rst` | review cases, fixes and covers |

## Building and testing

The test command is

    make ci

It runs lint (slang and Verilator), the flow checks (pin plan, pin test
design, crossing bounds against the specification, the checks' own tests), the
model's unit tests, the signal evaluation on a short case, the unit testbenches
(link, core, dpd, host, observation), the top-level testbench of both
variants, synthesis of both variants with a packing check for the device
(`nextpnr-ecp5 --pack-only`, every utilisation line read, none over 100 %),
the EBR reset check and the floorplan name check on each netlist (every
prefix of `flow/regions.tsv` and `flow/dsp_rows.tsv` names cells of it, a
beside row flip-flops), and the planted-fault check. The steps run side by side, each in a sub-make
with its own log in `build/ci/`, and the last lines of a failed step's log are
printed at the end. Synthesis and the testbench build take the source revision
from git for the identity registers, and a tree without git builds with
revision zero and a flag that says so (`doc/interface.rst`, Identity). The
planted faults run beside the steps on copies of the
tree, each stopping at the first check that catches it, and the results of
the steps are their baseline, so the fault check fails as undecided when any
step fails. `.ci/run` installs what it needs, calls `make ci` and prints one
`N passed, N failed` line over the steps.

The full-size runs (both variants on four seeds, full-length simulations,
coverage, netlist smoke test, four-state run, the 10^6-sample evaluation, swap
model check, bitstream pack) are `make release`, run outside CI. `make model`
runs the swap protocol model check alone (it needs the rumur package,
`make model-install`). Build outputs go to `build/`.

Tools: yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator 5, Icarus
Verilog, g++ (C++17), Python 3 with numpy.

## Status

Figures name the run that made them; the runs are recorded under `runs/`. The
routed place and route figures of the head come from run 21 on the tree of
4416b03, whose RTL, floorplan and flow settings are the head's apart from the
time limit (variant A seed 2, the only routed run of the head, shell placed
freely), and from run 18 on 4bf51da (same RTL, earlier row order); runs 19 and
20 routed no run (run record Routed runs), and the earlier figures come from
the RTL of commit 591d053 (runs 13 to 15). The top-level testbench figures come
from `.ci/run` on dcee833, whose RTL and testbench are the head's (38 runs,
1,535 checks, no listed miss), the netlist, four-state and coverage figures
from the RTL of commit 9abbff4 (run record Top-level testbench cases), the swap
model check from commit 5bbcde4, the CI times from commits 8a80604 and dcee833
(CI run time), and the others from the earlier commits that their run records
name (the model evaluation, the unit timing).

| Target (source) | Status | Figure and run |
|---|---|---|
| PAR after the predistorter at most 7.5 dB at 0.01 % CCDF (requirements) | met in the model, both variants, both amplifier models | 7.38 to 7.42 dB, `make dsp-full`, 1,228,800 samples per variant, `runs/model/evaluation.md` |
| EVM added by CFR under 4 % rms (requirements) | met in the model, both variants | 3.76 to 3.80 %, same run |
| RTL matches the model sample for sample | met in simulation: every top-level case of each variant compares every DAC word of every stream with the model; the netlists of the head's RTL match on 7,504 ticks (A) and 7,537 (B) | `make sim-ci` at the head, 38 runs, 1,535 checks, and `make sim-gate` on the RTL of 9abbff4, `runs/sim/top_cases.md` |
| Link-to-DAC latency under 8 us, equal across antennas, the same after every reset | met in simulation: 5802.6 ns (A) and 4728.4 ns (B) at the head (two dpd cycles more than at 591d053, from the gain table output registers and the added stages), the same after every relock and reset | link_loss, reset and phases cases, `runs/sim/top_cases.md` |
| Each domain's reset alone in mid-traffic, with an access in the first cycle after it ends | met in simulation: each reset case lands an access in exactly the first host_clk cycle with the domain out of reset and in the cycle before it; each completes or is refused with ERROR bit 0 as the specification gives | reset cases, `runs/sim/top_cases.md` (Accesses aimed at the end of each reset) |
| Loss: outputs at zero and enables low within 10 us | met in simulation for a stopped link clock; derived for a link that runs on without frames | link_loss case, about 2.1 us from the link stopping (`release_tb`); 3.26 us to the enables with the loss count of three (`doc/link.rst`, Loss count), frame lock lost 0.817 us after the third missed slot began in `unit-link` |
| Table swap without glitches | swap protocol model-checked, rerun with the 18-cycle far access; swap, host reset and loop reset cases pass in both variants | `make model`, `runs/model/swap_check.md`; `runs/sim/top_cases.md` |
| Every clock met with real I/O at full size, both variants | **not met**: on the head's one routed run (run 21, variant A seed 2, shell placed freely) every clock meets its target but loop_clk, 91.04 MHz against 92.16 MHz (three endpoints); dpd_clk reaches 139.33 MHz, no hold violation. Variant B has not routed on the head (run 18 and run 21, four seeds each); on the RTL of 591d053 it reached 118.85 MHz on dpd_clk (run 13) | `runs/pnr/routed_runs.md` runs 13, 18 and 21 |
| Every crossing within its bound in the routed delays | **not met**: on run 21 A seed 2 the CLKDIVF releases meet their rule (0.81 ns each against 2.03 ns, with the flops fixed beside the dividers), but three crossings miss: the marker number into dpd_clk (2.37 ns) and the marker into marker_clk (2.22 ns) against 2.03 ns, and the right release into the dpd reset (5.30 ns against 5.08 ns). On run 18 A seed 2 the marker paths met (1.46 and 1.70 ns) and the releases missed (2.06 and 2.10 ns) | runs 18 and 21 |
| Each unit a third faster than its clock out of context | met for every unit timed | `runs/ooc/` (e.g. cfr_pass 137.9 / 138.6 MHz against 123, dpd_path 178.9 / 174.9 MHz against 164) |
| Resources near the estimate (45,100 LUT, 128 RAM, 110 multipliers for A) | 25,369 LUT4 + 9,681 CCU2C (44,731 LUT), 52,654 FF, 111 EBR, 128 MULT18X18D (A); 25,672 + 9,588 (44,848 LUT), 49,991 FF, 109 EBR, 124 MULT18X18D (B), synthesized on the RTL of run 13; packed in A on the head, 53,945 TRELLIS_COMB (64.5 %), 54,262 FF, 111 EBR, 128 multipliers | yosys `synth_ecp5 -nowidelut`, `doc/specification.rst`; runs 13 and 18 |
| Shell placement identical in both variants | **not met**: shell netlist identical by construction (synthesized once); no reference run has routed (variant B diverged on four seeds with each of two host regions in run 19 and on one in run 20, and did not leave the legaliser in run 21), so the placement is not fixed. Export, application to both variants and comparison run on the pin test design | `flow/shell_check.py`, `make flow-selftest`, `doc/floorplan.rst`, runs 19 to 21 |
| Planted faults caught by CI | 5 live rows, 1 equivalent, each caught by a named check | `tests/cases/faults.tsv`, `runs/faults/draw.md`; CI runs at 8a80604 and dcee833 |
| Line coverage at least 90 % | met in each variant: 97.3 % in A (3,397 of 3,492 lines, 40 excluded), 97.4 % in B (3,410 of 3,500, 28 excluded), 96.2 % and 96.7 % with no exclusion | `make cov` on the RTL of 9abbff4, `runs/sim/top_cases.md` |
| CI within about twenty minutes | met on an idle machine at 8a80604: 15 steps in 917 s; at dcee833 17 steps passed, 0 failed, in 1,853 s with ten place and route runs beside it, all five live planted faults caught; not timed on an idle machine since 8a80604 | `.ci/run` from fresh clones, `runs/faults/ci_time.md` runs 13 to 15 |

## Known issues

Each entry is a missed target, a failing or unwritten test, or a weakness
found on the way, with its cause.

1. **loop_clk misses on the head's one routed seed, and dpd_clk is met
   there only.** On run 21's variant A seed 2 (rows in data order, release
   control region, shell placed freely) dpd_clk reaches 139.33 MHz against
   122.88 MHz, where run 18's seed 2 of the same RTL reached 90.11 MHz with
   the release control 50 to 60 rows from the predistorter inputs. The
   region (9967b1c, 4416b03) was the sixth attempt on this clock, after the
   register bus and observation pipelining, the per-group copies, the marker
   step, the register-to-register routes and the gain tables through the
   DP16KD output registers. loop_clk reaches 91.04 MHz against 92.16 MHz on
   three endpoints: the threshold register of pass 2 reaches a compare cell
   74 columns away over 9.34 ns of route, and a load copy reaches two
   `start_power` enables in 10.46 ns. Both must go: a copy of the threshold
   register beside each stream's compare cells (the register changes only
   while the pass is idle, so a copy a cycle late is never seen) and a load
   copy of its own for the `start_power` registers. Variant B has no
   routed seed of the head, and the other three A seeds of run 21 had not
   converged when they were stopped, so neither clock is shown on the release
   rule's second seed.
2. **Few seeds route.** Since each clock's multipliers were held to their own
   DSP blocks (run 15) no block mixes clocks and no multiplier is timed
   against another clock, on every run placed. Routing converges on few
   placements: three of four A seeds and none of two B seeds in run 15, one
   of eight runs in run 18 (A seed 2, iteration 64), none of the reference
   runs of run 19, none in run 20 with router2's alternative weights (whose
   overuse falls slowly instead of turning; A seed 2 was at 952 overused
   wires and still falling at iteration 232 when the 90-minute limit, now
   four hours, stopped it), and one of eight in run 21 with the rows in data
   order (A seed 2 at iteration 765 after 2 hours 40 minutes; the others
   stood at 697 to 8,042 overused wires when they were stopped after 4
   hours, the least 591 on A seed 3). The overuse is spread
   thinly over about 1,300 tiles of the short general wires (H02, V02, H06,
   V06), in whichever band two of the three large datapaths share: the
   predistorter and pass 2 in the earlier row order (run 20, the gain table
   reads first), the two CFR passes and the interpolators in data order (run
   21, Design review D7), with the lower third of the device almost clear.
   The remedy not yet made is a split that keeps each half of the device
   under about 70 % of its LUTs, for example pass 2's pulse groups (7,400
   cells, no multipliers) held in the lower half, or fewer fan-out copies in
   the predictor lanes.
3. **The marker crossings miss on the head's routed seed.** With
   `frame_lock` driving `link_locked` from a flip-flop, the lock path took
   1.46 ns and the marker number 1.70 ns against 2.03 ns on run 18's A seed
   2. On run 21's A seed 2 the pre-route step could only move the marker
   samplers to slices 22 to 31 tiles from the marker registers, and the
   marker number took 2.37 ns into dpd_clk and the marker 2.22 ns into
   marker_clk. Samplers held beside the link before placement, as the
   divider release flops are, would keep them within reach.
4. **Routing depends on the seed.** The release rule (the committed seed
   and one other pass) cannot hold while loop_clk and the marker crossings
   miss and one seed of the head routes, so `make release` fails and no
   release bitstream is written. Each routed run's design.bit is packed.
5. **The two shell placements are not yet shown identical.** The shell netlist
   is the same in both variants by construction, and the export, its
   application and the placement check are built and tested on the pin test
   design, but no reference run has routed, so `flow/shell_placement.tsv` does
   not exist, both variants place the shell freely, and `make shell-check`
   cannot pass (listed in `flow/known_misses.tsv`). The reference run of
   variant B with the shell regions diverged on seeds 1 to 4 in run 19 and on
   seed 1 in run 20. With the core region and the rows in data order (run 21)
   the static placer's legaliser had not placed it after 105 minutes, and the
   heap placer without a cell placement limit had not finished its first
   iteration after 70 minutes. The shell reference waits on the routing
   congestion and, in data order, on a legal placement of the shell regions.
   In data order the formatters 2 and 3 share row 58's range with the
   predistorter, so the reference run can place their multipliers far from
   their region (Design review, D9). The shell-only check counts a path
   through LUTs against the shell when the last net before the shell input is
   driven by a shell cell, even if the path began in the core.
6. **The EBR output registers rest on the tools.** The gain tables are
   read through the DP16KD output registers (`rtl/dpd/dpd_table.sv`, 0.72 ns
   clock-to-out against 4.26 ns in nextpnr's timing out of context). The
   OUTREG setting of the 36-bit mode rests on the netlist model of DP16KD
   and on nextpnr's packing of the primitive, not on hardware. At full size
   (run 18, A seed 2) no table read is among the failing paths.
7. **Resources above the estimate in places.** Variant A uses 44,731 LUTs
   against 45,100, but 52,654 flip-flops (the copies and pipeline registers
   of runs 10 to 13 added about 6,000) and 128 multipliers against 110. Under
   the formats chapter the predictor and P2 alone need 64 products per tick,
   at least 22 multipliers per pass, so the estimate's 40 for two passes
   cannot be met without another arithmetic plan. The CFR passes use about
   26,000 LUTs against 19,000.
8. **Register answers are later than before.** The predistorter registers
   answer three cycles after `cfg_valid`, MON_POWER and the peak words four,
   CAP_CTRL two and CAP_REF_STATUS five, SWAP_RELEASE shows an output a cycle
   later, and every bridge acknowledges one far cycle later (`doc/dpd.rst`,
   `doc/obs.rst`, `doc/swap.rst`). The swap model check has no time, so its
   rerun with the 18-cycle access shows only that the models still hold; the
   holdoff margin (272 ns needed, 521 ns given) is derived in `doc/swap.rst`,
   not checked by a tool.
9. **Two top-level cases force internal state.** The host domain resets
   only at power-on, so the host reset case forces the host reset flops, and
   the loop reset swap case holds the sequencer's copy of the mute answer to
   request a swap inside a reset. The aimed reset accesses are driven from
   the pins. The reasons are in `tb/README.rst` (Forced state).
10. **Filler frames after a reopen.** The link reader reopens on a stream-time
    boundary, so the first filler frame after start-up is cut short, and after
    a relock whose latency is longer than before, the first played frame can
    carry a number no higher than the last filler (`doc/link.rst`). The model
    takes the frames as the reader plays them, so the testbench no longer
    pads such fillers.
11. **Adjacent channel leakage of CFR.** The PAR and EVM bars are met with a
    pulse cut at 3.1 MHz (A) and 6.2 MHz (B), which leaves an ACLR of about
    41.5 dB at the CFR output (information only, `runs/model/evaluation.md`).
    The scale tables are filled by the inverse of the predictor's static
    curve, not by the plain `1 - T/|p|`, which over-cancels (5.4 % EVM in A).
12. **The dpd reset hold misses its bound, and other timing items are
    open.** The two CLKDIVF reset paths are read from the arrival at the
    divider reset and checked against 2.03 ns. With each release flop fixed
    before placement three tiles from its divider they took 0.81 ns on run
    21's A seed 2, where run 18 moved them 26 to 34 tiles away and they took
    2.06 and 2.10 ns. The right flop also drives the dpd domain's reset hold,
    which the placer put 57 columns away, and that path took 5.30 ns against
    its 5.08 ns bound. A second copy of the release state for the reset hold
    would let the fixed flop drive the divider alone. The edge clock
    insertion delay that the divider rule subtracts is not reported and is
    taken as zero, and a release that comes early is not checked. The ADC
    input budget has no measured clock insertion delay, and the link
    sampling phase is a build parameter, not trained.
13. **Bridged slots still mute.** A slot whose sync word or frame number is
    damaged, or an idle slot, is bridged under frame lock and played as one
    filler frame, so a single bit error no longer re-arms, but the ramp
    closes around the filler frame as for a CRC error. Lock is lost at the
    third missed slot in a row. The unit testbench and the top-level
    `link_errors` and `stall` cases cover the rule.
14. **The testbench's case coroutine is compiled without optimization.**
    Verilator puts every case into one coroutine of about 200,000 lines,
    whose optimization took about 35 minutes per variant; `tb/top/opt.mk`
    compiles files over 8 MB at -O0. The rule depends on that file size, so
    a testbench that Verilator splits differently would build slowly again
    without failing.
15. **The capture loopback case depends on where a request lands.** In
    variant B the reference start moves in steps of two samples and the
    trigger in steps of one, so the predicted lag moves by a sample with the
    request cycle: -0.562 samples on the tree of 591d053, -1.438 against the
    bound of 1.5 on the tree of a135d84.
16. **The netlists release one edge clock later than the RTL.** Both
    netlist runs pass with every compared word exact, but their latency is
    4.07 ns (one dac_eclk cycle) above the RTL figure, with the marker in
    another quarter of the dpd cycle. The cause was not established. The
    netlist, four-state and coverage runs were repeated on the RTL of 9abbff4
    with the same gap.
17. **Paths left as they were.** The first stage of the monitor and path
    configuration pipes is a plain register route across the device (8.3 to
    8.9 ns in run 11), the release unit's pop reaches the FIFO groups through
    one LUT (about 8.1 ns), and the interpolator pair paths sit at 10.0 of
    10.85 ns. On the predistorter side the FIFO's LUT-RAM read into the head
    groups (8.18 ns on A seed 1 of run 14, 11.96 ns on B seed 3 of run 13)
    and the release's frame comparisons on the FIFO head (8.08 ns) were left
    as they were, because a register there would slow the FIFO drain to its
    fill rate.
18. **The head has routed on one seed only.** Run 21 routed variant A seed 2
    of the head's floorplan with the shell placed freely, 2 hours 40 minutes
    after its start. Variant B has no routed figure of the head's RTL (runs
    18, 20 and 21), so `make release` cannot pass.
19. **A pass enable change could land on the wrong frame after a reopen.**
    The testbench gives the model an enable change on the last played frame
    with its number. Just after a reopen whose first frame reuses a filler's
    number it could be given to the wrong frame. Swaps have a queue of their
    own for this, enables do not. No case has hit it.
20. **The rows in data order crowd the upper half.** Both CFR passes, the
    interpolators, the host band, the link and DAC formatters 0 and 1 need
    about 92 % of the upper half's LUTs at run 18's cell counts, against 42 %
    below (Design review, D7), and in run 21 the overuse sat in the upper
    half. The marker samplers, moved beside their sources before routing,
    landed up to 35 tiles away there (17 in run 18), and the marker
    crossings missed (item 3), and the marker and nominal-phase hops from
    the link to the release region span up to about 120 tiles (D8). The
    order was kept because run 21 fell further than run 20 on the seeds that
    can be compared, routed one seed and met dpd_clk on it.
