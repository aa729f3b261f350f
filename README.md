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
and the planted-fault check. The steps run side by side, each in a sub-make
with its own log in `build/ci/`, and the last lines of a failed step's log are
printed at the end. The planted faults run beside the steps on copies of the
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

Figures name the run that made them; the runs are recorded under `runs/`.
They come from the tree at commit 31e915e (the testbench and place and route
figures) or from the earlier commits that their run records name (the model
evaluation, the unit timing, the swap model check).

| Target (source) | Status | Figure and run |
|---|---|---|
| PAR after the predistorter at most 7.5 dB at 0.01 % CCDF (requirements) | met in the model, both variants, both amplifier models | 7.38 to 7.42 dB, `make dsp-full`, 1,228,800 samples per variant, `runs/model/evaluation.md` |
| EVM added by CFR under 4 % rms (requirements) | met in the model, both variants | 3.76 to 3.80 %, same run |
| RTL matches the model sample for sample | met in simulation: all 12 top-level cases of each variant compare every DAC word of every stream with the model | `make sim-ci`, `runs/sim/top_cases.md` |
| Link-to-DAC latency under 8 us, equal across antennas, the same after every reset | met in simulation: 5778.2 ns (A) and 4704.0 ns (B), the same after every relock and reset | link_loss, reset and phases cases, `runs/sim/top_cases.md` |
| Loss: outputs at zero and enables low within 10 us | met in simulation | link_loss case, about 2.1 us from the link stopping (`release_tb`) |
| Table swap without glitches | swap protocol model-checked; swap case passes in variant A | `make model`, `runs/model/swap_check.md`; swap case |
| Every clock met with real I/O at full size, both variants | **not met**: neither variant routes yet | `runs/pnr/first_full_runs.md`, `runs/pnr/floorplan.md` |
| Each unit a third faster than its clock out of context | met for every unit timed | `runs/ooc/` (e.g. cfr_pass 136.5 / 145.7 MHz against 123, dpd_engine 179.6 / 174.0 MHz against 164) |
| Resources near the estimate (45,100 LUT, 128 RAM, 110 multipliers for A) | 24,520 LUT4 + 9,701 CCU2C, 54,393 FF, 111 EBR, 128 MULT18X18D (A); 23,698 + 9,643, 51,106 FF, 109 EBR, 124 MULT18X18D (B) | yosys `synth_ecp5 -nowidelut`, `runs/pnr/first_full_runs.md` run 3 |
| Shell placement identical in both variants | shell netlist identical by construction (synthesized once); placement check built, no routed reference run yet | `flow/shell_check.py`, `doc/floorplan.rst` |
| Planted faults caught by CI | 5 live rows, 1 equivalent, each caught by a named check | `tests/cases/faults.tsv`, `runs/faults/draw.md` |
| Line coverage at least 90 % | 90.4 % (variant A, 2,626 of 2,905 lines) | `make cov`, before the latest dpd and link fixes |
| CI within about twenty minutes | **not met**: place and route alone is stopped at 2,400 s per variant | `Makefile` ci target |


## Known issues

Each entry is a missed target, a failing or unwritten test, or a weakness
found on the way, with its cause.

1. **No full-size place and route has routed, so no clock is shown met at
   full size in either variant, no bitstream exists and the release seeds were
   not run.** router2 comes down to between 2,700 and 5,400 overused wires after
   about 20 iterations and then diverges. Three different attempts missed: the
   placer and router settings (router1, router2, static and heap placers, heap
   density 0.7), the resets moved to primary clock nets with every shell
   product registered inside its multiplier, and shell regions in a floorplan
   (core regions broke both placers' legalisers). The congestion is local:
   76 % of the overuse sits in columns 32 to 95 by rows 40 to 79, where the two
   CFR passes and the predistorter are placed, while the slice logic is 61 %
   used. Best placement estimates, variant A: loop_clk 80.8 of 92.16 MHz,
   dpd_clk 68.6 of 122.88, adc_clk 85.8 of 122.88 (`runs/pnr/first_full_runs.md`
   run 3, `runs/pnr/floorplan.md`). The register bus pipelining that followed
   has not been placed yet. CI reports these as listed misses
   (`flow/known_misses.tsv`).
2. **The two shell placements are not yet shown identical.** The shell netlist
   is the same in both variants by construction, and the placement check is
   built and tested on the pin test design, but the reference placement needs
   a routed run (item 1).
3. **Resources above the estimate.** The CFR passes use about 23,700 LUTs
   (LUT4 plus twice CCU2C) and 60 multipliers for both passes against 19,000
   and 40, the design 128 multipliers against 110 and about 54,000 flip-flops.
   Under the formats chapter the predictor and P2 alone need 64 products per
   tick, at least 22 multipliers per pass, so the estimate's 40 for two passes
   cannot be met without another arithmetic plan.
4. **CI takes longer than twenty minutes**, mainly the 2,400 s place and route
   limit per variant (run beside the other steps) and the fault check, which
   repeats every check on an unmodified copy before the faulty ones.
5. **Testbench cases not yet written:** a host-domain reset during an
   expansion (second review S4), the capture loopback with the observation
   delay (S6, covered by the observation unit test only), a frozen histogram
   read at the top level (R8, covered by the monitor unit test only), a loop
   reset during a swap. An access in exactly the first cycle after a reset
   ends is not aimed at, because an SPI frame takes 7 us; the reset cases
   check accesses during the reset and right after STATUS shows it ended.
6. **Netlist smoke test and four-state run not passed on the final tree.**
   The netlist run matched all 4,895 compared DAC ticks once DP16KD was
   modelled, with one testbench ordering failure that was then corrected but
   not rerun. The four-state run passed (8 of 8) on a copy with both
   power-on fixes, which are now committed, and was not rerun.
7. **Coverage** (90.4 %) was measured on variant A before the latest link,
   dpd and CFR fixes; variant B was not measured.
8. **Filler frames after a reopen.** The link reader reopens on a stream-time
   boundary, so the first filler frame after start-up is cut short, and after a
   relock whose latency is longer than before, the first played frame can carry
   a number no higher than the last filler (`doc/link.rst`). The model expects
   whole frames, and the testbench pads such fillers.
9. **CFR enable during traffic.** The RTL computes P2 while a pass is disabled
   and the model does not, so the first decisions after an enable can differ.
   The enable is meant to change while the output is muted (`doc/core.rst`).
10. **Adjacent channel leakage of CFR.** The PAR and EVM bars are met with a
    pulse cut at 3.1 MHz (A) and 6.2 MHz (B), which leaves an ACLR of about
    41.5 dB at the CFR output (information only, `runs/model/evaluation.md`).
    The scale tables are filled by the inverse of the predictor's static curve,
    not by the plain `1 - T/|p|`, which over-cancels (5.4 % EVM in A).
11. **Open timing items of the specification:** the routed crossing delays are
    not checked (item 1), nextpnr reports the two CLKDIVF reset paths only as
    port paths, the ADC input budget has no measured clock insertion delay,
    and the link sampling phase is a build parameter, not trained.
12. **A single sync-word bit error on one lane is a loss**, because a slot is
    committed only when every lane carries the sync word; the dpd side then
    ramps down and re-arms.

