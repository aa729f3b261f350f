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
The place and route and synthesis figures come from the RTL of commit
b4f532e (run records Routed runs, runs 10 and 11), the testbench and CI
figures from commit b9725f5, the head of the tree (Top-level testbench cases,
CI run time), the others from the earlier commits that their run records name (the model
evaluation, the unit timing, the swap model check, coverage).

| Target (source) | Status | Figure and run |
|---|---|---|
| PAR after the predistorter at most 7.5 dB at 0.01 % CCDF (requirements) | met in the model, both variants, both amplifier models | 7.38 to 7.42 dB, `make dsp-full`, 1,228,800 samples per variant, `runs/model/evaluation.md` |
| EVM added by CFR under 4 % rms (requirements) | met in the model, both variants | 3.76 to 3.80 %, same run |
| RTL matches the model sample for sample | met in simulation: all 16 top-level cases of each variant compare every DAC word of every stream with the model | `make sim-ci`, 32 runs, 840 checks, `runs/sim/top_cases.md`; CI runs at b4f532e, e46fa9c and b9725f5 |
| Link-to-DAC latency under 8 us, equal across antennas, the same after every reset | met in simulation: 5778.2 ns (A) and 4704.0 ns (B), the same after every relock and reset | link_loss, reset and phases cases, `runs/sim/top_cases.md` |
| Loss: outputs at zero and enables low within 10 us | met in simulation | link_loss case, about 2.1 us from the link stopping (`release_tb`) |
| Table swap without glitches | swap protocol model-checked; swap, host reset and loop reset cases pass in both variants | `make model`, `runs/model/swap_check.md`; `runs/sim/top_cases.md` |
| Every clock met with real I/O at full size, both variants | **not met**: both variants place and route; link_clk, adc_clk, loop_clk and host_clk meet their targets on every seed that routed in fewer than 100 router iterations, dpd_clk does not (best 117.15 MHz in B, 105.08 MHz in A, against 122.88) | `runs/pnr/routed_runs.md` runs 10 and 11 |
| Every crossing within its bound in the routed delays | **not met**: the marker and lock paths from link_clk exceed the 2.03 ns bound by 0.13 to 1.5 ns | same runs |
| Each unit a third faster than its clock out of context | met for every unit timed | `runs/ooc/` (e.g. cfr_pass 137.9 / 138.6 MHz against 123, dpd_path 178.9 / 174.9 MHz against 164) |
| Resources near the estimate (45,100 LUT, 128 RAM, 110 multipliers for A) | 24,899 LUT4 + 9,657 CCU2C (44,213 LUT), 50,532 FF, 111 EBR, 128 MULT18X18D (A); 25,111 + 9,571 (44,253 LUT), 47,869 FF, 109 EBR, 124 MULT18X18D (B); 53,319 TRELLIS_COMB (64 %) placed in A | yosys `synth_ecp5 -nowidelut`, `doc/specification.rst`; run 10 |
| Shell placement identical in both variants | shell netlist identical by construction (synthesized once); placement not shown, no reference run | `flow/shell_check.py`, `doc/floorplan.rst` |
| Planted faults caught by CI | 5 live rows, 1 equivalent, each caught by a named check | `tests/cases/faults.tsv`, `runs/faults/draw.md`; CI run at b9725f5 |
| Line coverage at least 90 % | 90.4 % (variant A, 2,626 of 2,905 lines), on an older tree | `make cov`, before the fan-out and latest dpd and link changes |
| CI within about twenty minutes | met: 15 steps passed, 0 failed, in 902 s | `.ci/run` from a fresh clone of b9725f5 on an otherwise idle machine, `runs/faults/ci_time.md` run 11 |

## Known issues

Each entry is a missed target, a failing or unwritten test, or a weakness
found on the way, with its cause.

1. **dpd_clk misses 122.88 MHz at full size in both variants** (best 117.15
   MHz in B, 105.08 MHz in A; run records Routed runs, runs 10 and 11). The
   remaining paths are long routes of single nets: `dpd.engine.out_strobe` to
   the four DAC formatters (10.6 ns of route in an 11.3 ns path, variant A
   seed 1), the monitor enable `pd_out_strobe` to all eight monitor streams,
   and the marker number capture to the release unit's hold count. Three
   attempts have been made on this clock: the register bus and observation
   pipelining (132efa5), the per-group copies of the high fan-out nets
   (b4f532e), and the marker step of the flow. The formatter inputs need a
   register stage beside each formatter, which adds one dpd_clk cycle to the
   link-to-DAC latency and was not made.
2. **The frame marker crossings exceed their bound** of a quarter period
   (2.03 ns) on every seed, by 0.13 to 1.5 ns: the samplers, the marker number
   capture and the lock synchronizer `dpd.capture.locked_meta`, which is fed
   through a LUT and is not moved. The flow moves the samplers next to their
   drivers before routing (`flow/marker_samplers.py`), but in the dense parts
   of the device the nearest free slice is up to 26 tiles away. The marker
   region that placed the capture beside the link stalled the static placer's
   legaliser (run 9). The report check fails on them.
3. **Routing depends on the seed.** Of eight runs in run 10, six routed
   within 100 router2 iterations. B seed 2 needed 349 iterations and its
   detours left loop_clk at 62.34 and host_clk at 53.42 MHz; A seeds 3 and 4
   were diverging (1,312 and 2,353 overused wires, rising) when stopped. The release rule (the committed seed and one other pass) cannot
   hold while dpd_clk misses, so `make release` fails and no release
   bitstream is written; each run's design.bit is packed.
4. **The two shell placements are not yet shown identical.** The shell netlist
   is the same in both variants by construction, and the placement check is
   built and tested on the pin test design, but the reference run that writes
   `flow/shell_placement.tsv` has not been made, so both variants place the
   shell freely (listed in `flow/known_misses.tsv`).
5. **Resources above the estimate in places.** Variant A now uses 44,213 LUTs
   against 45,100, but 50,532 flip-flops (the copies of run 10 added about
   3,900), and 128 multipliers against 110. Under the formats chapter the
   predictor and P2 alone need 64 products per tick, at least 22 multipliers
   per pass, so the estimate's 40 for two passes cannot be met without another
   arithmetic plan. The CFR passes use about 26,000 LUTs against 19,000.
6. **The EBR outputs are not registered.** The predistorter's table read
   (4.1 to 4.3 ns clock-to-out) leaves under 2 ns for the route to
   `table_held`; registering it needs instantiated EBRs with initial values
   and a model for the testbench.
7. **Netlist smoke test, four-state run and coverage not rerun on the final
   tree.** The netlist run matched all 4,895 compared DAC ticks on an earlier
   tree once DP16KD was modelled, with one testbench ordering failure that was
   then corrected but not rerun. The four-state run passed (8 of 8) on an
   earlier tree with both power-on fixes. Coverage (90.4 %) was measured on
   variant A before the fan-out changes; variant B was not measured.
8. **Register answers are later than before.** The predistorter registers,
   MON_CTRL, SWAP_RELEASE and CAP_REF_STATUS answer one cycle later, and every
   bridge acknowledges one far cycle later, which `doc/dpd.rst` and
   `doc/swap.rst` give. The swap protocol model check was not rerun with the
   longer access (18 cycles instead of 17).
9. **Two top-level cases force internal state.** The host domain resets only
   at power-on, so the host reset case forces the host reset flops, and the
   loop reset swap case holds the mute answer of the reset sequencer to
   request a swap inside a reset. An access in exactly the first cycle after
   a reset ends is not aimed at, because an SPI frame takes 7 us; the reset
   cases check accesses during the reset and right after STATUS shows it
   ended.
10. **Filler frames after a reopen.** The link reader reopens on a stream-time
    boundary, so the first filler frame after start-up is cut short, and after
    a relock whose latency is longer than before, the first played frame can
    carry a number no higher than the last filler (`doc/link.rst`). The model
    expects whole frames, and the testbench pads such fillers.
11. **CFR enable during traffic.** The RTL computes P2 while a pass is
    disabled and the model does not, so the first decisions after an enable
    can differ. The enable is meant to change while the output is muted
    (`doc/core.rst`).
12. **Adjacent channel leakage of CFR.** The PAR and EVM bars are met with a
    pulse cut at 3.1 MHz (A) and 6.2 MHz (B), which leaves an ACLR of about
    41.5 dB at the CFR output (information only, `runs/model/evaluation.md`).
    The scale tables are filled by the inverse of the predictor's static
    curve, not by the plain `1 - T/|p|`, which over-cancels (5.4 % EVM in A).
13. **Open timing items of the specification:** nextpnr reports the two
    CLKDIVF reset paths only as port paths, the ADC input budget has no
    measured clock insertion delay, and the link sampling phase is a build
    parameter, not trained.
14. **A single sync-word bit error on one lane is a loss**, because a slot is
    committed only when every lane carries the sync word; the dpd side then
    ramps down and re-arms.
15. **The testbench's case coroutine is compiled without optimization.**
    Verilator puts every case into one coroutine of about 200,000 lines,
    whose optimization took about 35 minutes per variant; `tb/top/opt.mk`
    compiles files over 8 MB at -O0. The rule depends on that file size, so
    a testbench that Verilator splits differently would build slowly again
    without failing.
