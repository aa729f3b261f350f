# Top-level testbench cases

`make sim-ci` builds the testbench of each variant with Verilator
(`tb/top/seginus_tb.sv`, cases in `tb/top/cases.svh`) and runs the twelve
short cases, comparing every DAC word of every stream with the C++ model and
measuring the latency from the first bit of a frame on lane 0 to the frame
clock edge of its first tick.

## First full run

The first run of every case (coverage build, variant A, and the variant B
runs) found five design faults and one testbench fault:

| Case | Failure | Cause | Fix |
|---|---|---|---|
| stall | filler numbered 66816 after frame 66781 | an idle slot went through a locked lane as a bad frame numbered 0 | `link_rx` commits a slot only when every lane carries the sync word |
| link_loss, reset_link, reset_loop, phases | release 32.55 ns early | the frame clock did not restart at a relock on the running zero-tick grid, so the testbench took the tick before the release | zero ticks due in the seven cycles before a release are held back |
| reset_dpd, phases | truncated wire frame with 0x7736, broken frame clock | the sequenced dpd reset came while the last ramped tick was in the formatter | `seq_muted` waits for the formatter to drain, and the tick grid stops |
| every variant B case | pass 1 I differs by 1 to 3 LSB on streams 2 and 6 | a context reused 33 samples after an even peak dropped the old pulse's last tap | tap and amplitude per stream and context |
| four-state | `pa_enable`, `dac_clk_p`, `dac_data_p` unknown | `host_lock` and two link commit registers had no power-on value | power-on values |
| netlist | no release, LOSS_COUNT rising | DP16KD is an empty box in the installed cell library | `tb/gate/dp16kd.sv` |

## Run after the fixes

```
seginus_tb normal variant A: 23 passed, 0 failed
seginus_tb phases variant A: 27 passed, 0 failed
seginus_tb reset_loop variant B: 21 passed, 0 failed
FAIL b reset_dpd: no clean result, see build/tb/b/run/reset_dpd.log
FAIL b phases: no clean result, see build/tb/b/run/phases.log
sim-ci: 22 runs passed, 2 failed, 0 listed misses, 442 checks passed
```

All twelve variant A cases and ten of the twelve variant B cases passed. The
two variant B failures moved the latency by 195 ns (24 dpd cycles) after a
dpd reset:

```
ERROR latency: release 1: 4703.993 ns against 4508.680 ns (987.910 us)
```

The testbench wrote RELEASE_DELAY = 480 for variant B, a value chosen when the
register reset to 600 in both variants. It now resets to 504 in variant B, and
a dpd reset restores 504 before the testbench writes 480 again. The testbench
now leaves the register at its reset value, and both cases then pass:

```
seginus_tb reset_dpd variant B: 21 passed, 0 failed
seginus_tb phases variant B: 27 passed, 0 failed
latency link frame to dac pins 4703.993 ns
```

The other ten variant B cases were then run again on the reset value:

```
b-check: 12 runs passed, 0 failed, 0 listed misses, 245 checks passed
```

The variant A cases were not rerun after this testbench change, which does
not touch variant A.

| Measurement | Variant A | Variant B |
|---|---|---|
| Link-to-DAC latency | 5778.2 ns (RELEASE_DELAY 636) | 4704.0 ns (RELEASE_DELAY 504) |
| Rates | 30.72 MS/s per stream, 245.76 MS/s in all, link payload 1966.08 Mb/s | same |

## Sixteen cases

Four cases were added from the second design review's items: a host reset in
the middle of an expander job (S4), a loop reset between a swap request and
its release, the capture loopback with the observation delay (S6) and a
frozen histogram read against the model (R8). `make sim-ci` on the tree of
commit 59c6a0a with these cases, both variants, every case comparing every
DAC word of every stream with the model:

```
seginus_tb host_reset_expand variant A: 27 passed, 0 failed
seginus_tb loop_reset_swap variant A: 29 passed, 0 failed
seginus_tb capture_loopback variant A: 34 passed, 0 failed
seginus_tb frozen_histogram variant A: 87 passed, 0 failed
seginus_tb host_reset_expand variant B: 27 passed, 0 failed
seginus_tb loop_reset_swap variant B: 29 passed, 0 failed
seginus_tb capture_loopback variant B: 34 passed, 0 failed
seginus_tb frozen_histogram variant B: 83 passed, 0 failed
sim-ci: 32 runs passed, 0 failed, 0 listed misses, 840 checks passed
```

What each case checks:

| Case | Checks |
|---|---|
| host_reset_expand | the host reset is forced on the reset flops while the write strobe of entry 128 is high; exactly 129 entries written, none after; STATUS shows the expander idle and no swap pending, LIVE_BANK and ERROR unchanged; a second job writes all 256 entries and its swap flips the requested streams (whole antennas in B) at a frame start; no re-arm, no enable drop |
| loop_reset_swap | a sequenced loop reset is held at its mute step while a swap is requested; the tags flip before the reset and the first tick after it carries the new bank; one flip in all, SWAP_FRAME valid, a second swap after the release flips only its streams; two releases, no register transfer reaches a domain in reset |
| capture_loopback | DAC 1 looped to the ADC; the loop delay measured with no observation delay (14.344 samples in A, 21.438 in B), then with the delay set the records agree within half a sample at three windows (lags -0.406, -0.375, -0.375 in A, -0.188, -0.156, -0.406 in B), the reference record continuous |
| frozen_histogram | MON_CTRL writes land in runs of quiet ticks; every occupied bin of stream 2 and seven bins round the peak of stream 7 equal the model's counts between the two writes; the counts hold while traffic runs on, the read while not frozen returns 0, ERROR stays 0 |

The host domain resets only at power-on in the image, so the case forces the
host reset flops (`dut.clocks.host_reset.chain`) and lets them release through
their second stage. The loop reset case holds the dpd side's mute answer
(`dut.host.sequencer.muted_sync`) so that the swap can be requested inside
the reset sequence, because a swap completes within one SPI frame.

Each case ran in about one minute of simulated traffic per variant; the build
of each variant's testbench dominates the step.

The same 32 runs passed again in CI at commits b4f532e and b9725f5, after
the fan-out changes of the RTL (`sim-ci: 32 runs passed, 0 failed, 0 listed
misses, 840 checks passed`).


## Accesses aimed at the end of each reset

The reset cases now land a register access in an exact host_clk cycle at the
end of each domain's reset. The SPI host shifts the whole frame but its last
edge (the rising SCLK edge of bit 32 for a read, the CS rise for a write),
the sequencer is held at its mute step meanwhile (`muted_sync` forced, as in
the loop reset swap case), and the last edge is given so that the host port
decodes the access in the chosen cycle, counted from the first cycle in which
`domain_in_reset` is low. The testbench measures where the decode landed and
resets the domain again with a corrected edge on a miss, up to five tries.
Each case makes two more resets, at offsets 0 and -1.

The first run, on the tree of commit 3f8480a, failed `reset_loop` in both
variants (`2 releases at the pins, expected 3`, `enables up again`): after
the second loop reset the release never re-armed. `tick_release` formed
`hold_ready` as `hold_count + 1 >= hold_needed` in eight bits, and the count
saturates at 255 after about 166 us of steady markers, so the sum wrapped to
zero and the release stayed in hold until a loss. It is now formed in nine
bits (4190816). A loop reset leaves the hold count alone, so the release
re-arms at the first marker after it.

`make sim-ci` on the tree of commit 591d053, which also holds the timing
changes of runs 12 and 13 (formatter input registers, monitor and
observation copies, register and FIFO copies, release decisions):

```
aimed link read of 010000: offset 0 (try 1, edge to decode 4 cycles, request to domain_in_reset 2), completed, data 00000000
aimed link read of 010000: offset -1 (try 1, ...), refused with ERROR bit 0, data 00000000
aimed loop write of 020201: offset 0 (try 1, edge to decode 4 cycles, request to domain_in_reset 3), refused with ERROR bit 0, reads back 00000000
aimed dpd write of 030007: offset 0 (try 1, ...), refused with ERROR bit 0, reads back 00000000
aimed adc write of 040000: offset 0 (try 1, ...), completed, reads back 23456789
seginus_tb reset_link variant A: 39 passed, 0 failed
seginus_tb reset_loop variant A: 39 passed, 0 failed
seginus_tb reset_dpd variant A: 39 passed, 0 failed
seginus_tb reset_adc variant A: 35 passed, 0 failed
sim-ci: 32 runs passed, 0 failed, 0 listed misses, 978 checks passed
```

| Domain | Access | Offset 0 | Offset -1 |
|---|---|---|---|
| link | read LINK_STATUS | completed | refused, ERROR bit 0, data 0 |
| loop | write CFR_T of pass 2 | refused (live banks not yet acknowledged), reads back 0 | refused, reads back 0 |
| dpd | write PA_ENABLE_MASK | refused (live banks not yet acknowledged), reads back 0 | refused, reads back 0 |
| adc | write NCO_FREQ | completed, reads back the value | refused, reads back 0 |

Both variants gave the same outcomes, each on the first try. A check of the
aim itself was run once on a planted fault: with the `domain_in_reset` term
removed from the host port's refusal and the starting latency guess set one
cycle late, the aim missed on the first try, hit on the second, and the case
failed with `aimed adc access at offset -1 accepted` and `aimed link access
at offset -1 accepted`, which the earlier reset checks had not caught.

The link read at offset 0 completes only about 65 ns before the SPI read
deadline (bit 40), because the bridge's 32-cycle holdoff starts in that cycle.
A slower far answer would make it late, and it would then be refused with
ERROR bit 0, which the specification allows.

With the formatter input registers the link-to-DAC latency is 5786.35 ns in
variant A and 4712.13 ns in variant B, one dpd cycle more than before, the
same after every relock and reset. The capture loopback case measured a loop
delay of 14.656 samples (A) and 20.562 (B), and lags of 0.375 to 0.406 (A)
and -0.594 to -0.875 (B) against predicted 0.344 and -0.562. On the tree of
commit a135d84 the same case predicted -1.438 in variant B against a bound of
1.5: the reference start moves in steps of two samples in variant B and the
trigger in steps of one, so the predicted lag depends on the cycle in which
the request lands.

## Netlist, four-state and coverage runs on the final tree

Run on the RTL of commit 591d053:

| Run | Result |
|---|---|
| `make sim-4state` (Icarus, power-up with every register unknown) | `four_state_tb: 8 passed, 0 failed` |
| `make sim-gate` (yosys netlist with the cell models, variant A, case gate) | `seginus_tb gate variant A: 17 passed, 0 failed`, 7,516 DAC ticks compared, all exact |
| `make cov` (line coverage over the 16 CI cases of both variants) | `design line coverage 95.6% (3207 of 3353 lines), target 90%` |

The first netlist run failed with 322 `stale` errors, the first of them
`non-zero dac sample for frame 65519, which was not played`, while every
compared tick was exact. The netlist has no probes, so the testbench feeds
the model from the release frame that the case reads back over SPI, and
that read now ends after the first ticks of the release have reached the
pins. The testbench now fills the model when the release is read back and
holds the first DAC word until then. The gate case measures the latency from
the first non-zero word (5790.4 ns) and not from the release probe, so its
figure is not the one of the latency target.

The files under 90 % are `cfr_address_lane` (71.6 %), `obs_rx` (75.5 %) and
`host_port` (81.5 %). Coverage counts both variants together; each variant
alone was not measured.

## Line coverage per variant, netlist and four-state runs of both variants

`make cov` now merges the runs of each variant on their own and checks each
against 90 %. On the tree of 606243b the two variants counted on their own
gave 94.6 % (A, 3,171 of 3,352 lines) and 95.1 % (B, 3,184 of 3,348), against
95.6 % for both together.

Most of the misses of `cfr_address_lane`, `obs_rx` and `host_port` were not
misses. Verilator drops the line point of a branch that ends in `return`, so
the square table and magnitude of the address lane and every case of the
host register read read as zero although every case runs them. A three-line
module shows it: the case items that return read zero, the same items that
assign a result count every call. The functions of the three modules now
assign a result and return once (b57ba8d). A yosys equivalence check of each
module against its previous form proved all 399 (address lane), 2,559
(`obs_rx`) and 2,368 (`host_port`) equivalence points. The same check on a
copy with one square table entry changed left 12 unproven.

The host port then still missed its refusals and the unmapped host offsets.
The normal case now reads unowned host offsets and blocks, writes read-only
registers, reads write-only ones and reads back the expander coefficients.
The host reset case refuses a second expander start and a swap of the stream
being written, and the loop reset case, while its swap is held pending,
refuses a second swap, a table write to a pending stream (both streams of
antenna 0 in variant B, where stream 1 is written in variant A) and an
expander start. All 32 runs passed on the coverage build:

```
seginus_tb normal variant A: 52 passed, 0 failed
seginus_tb host_reset_expand variant A: 32 passed, 0 failed
seginus_tb loop_reset_swap variant A: 41 passed, 0 failed
seginus_tb loop_reset_swap variant B: 40 passed, 0 failed
variant A line coverage 97.1% (3225 of 3320 lines, 40 excluded; 96.0% of all 3360), target 90% met
variant B line coverage 97.3% (3238 of 3328 lines, 28 excluded; 96.5% of all 3356), target 90% met
```

| Module | Before, A and B | After, A | After, B |
|---|---|---|---|
| `cfr_address_lane` | 71.6 % (53 of 74) | 97.4 % (76 of 78) | 97.4 % (76 of 78) |
| `obs_rx` | 75.5 % (40 of 53) | 100 % (43 of 43, 12 excluded) | 100 % (43 of 43, 12 excluded) |
| `host_port` | 81.5 % (141 of 173) | 96.6 % (169 of 175) | 96.6 % (169 of 175) |
| design | 94.6 % / 95.1 % | 97.1 % (96.0 % with no exclusion) | 97.3 % (96.5 % with no exclusion) |

The excluded lines are listed in `tb/top/coverage_exclusions.tsv`: the
branches of a `VARIANT` or `RATE` test that only the other variant takes (28
lines in A, 16 in B), and in `obs_rx` the NCO table functions, which run at
elaboration, and the mixer saturation, which no input reaches (12 lines in
both). The lines that the top-level cases still miss in the three modules are
checked in unit testbenches:

| Lines | Why the top level misses them | Unit check |
|---|---|---|
| `cfr_address_lane` magnitude of -512 | no pass input reaches -32,705 | every coarse I and Q pair against the address formula, `make unit-core` |
| `host_port` refusal in `BUS_BRIDGE` | needs a domain reset inside the bridge holdoff | `tb/unit/host`, adc held in reset again while the access waits |
| `host_port` held request | needs a far clock stopped with no reset | `tb/unit/host`, write after a read of a stopped adc clock |

Each new check was seen to fail once. The address lane check gave 2,043
errors with -512 taken as 0. The host testbench failed with the `BUS_BRIDGE`
reset test removed (`ERROR 0x00, expected 0x01`) and with the held request
never set (the write was lost). The report failed on a variant under the
target, an excluded line that moved or was reached, a missing or unreadable
coverage file, a run that did not end cleanly and an unknown record; these
are now part of the flow self-test. `verilator_coverage` skipped a broken
line of a coverage file without an error, so the report reads each file
itself first.

The added checks lengthen the normal case by 0.5 ms of simulated time
(walltime 20 to 36 s in A and 26 to 36 s in B on the loaded machine) and the
loop reset case by 0.14 ms (1 to 2 s). The host reset case is unchanged,
because its checks run inside the expander job. No case was added to
`SIM_CASES_CI`. The address lane check adds about 15 s to each variant of
`make unit-core`.

### Netlist and four-state runs

Both targets now take both variants, and the netlists are built one after the
other. The netlist run had measured its latency from the first non-zero DAC
word. It now takes the first frame clock restart after the enables rise as
the released tick, as the RTL cases do from their release probe. On the RTL
built without probes the rule gives 5,786.350 ns, the figure of the RTL
cases. Taken without the restart condition it gave 309.462 ns and failed
every compared tick.

| Run | Variant A | Variant B |
|---|---|---|
| `make sim-4state` | `four_state_tb variant A: 9 passed, 0 failed` | `four_state_tb variant B: 9 passed, 0 failed` |
| netlist synthesis | 478 s | 416 s |
| netlist testbench build (Verilator, -O0) | 719 s | 688 s |
| `make sim-gate` | `seginus_tb gate variant A: 17 passed, 0 failed` | `seginus_tb gate variant B: 17 passed, 0 failed` |
| ticks compared, all exact | 7,516 | 7,549 |
| latency at the pins | 5,790.419 ns | 4,716.200 ns |
| RTL latency | 5,786.35 ns | 4,712.13 ns |

The four-state run now also reads VARIANT, so each netlist shows which
variant it is; both took 1,263 s together. Both netlist latencies are one
dac_eclk cycle (4.07 ns, half a dpd_clk cycle) above the RTL figure. The
netlists report MARKER_PHASE 3 with the guard band flag set (DPD_STATUS
0x1d), where the RTL without probes reports MARKER_PHASE 0 (DPD_STATUS 0x15),
so the marker arrives at another quarter of the dpd cycle in the netlist. The
difference lies inside the three quarters of a cycle that the RTL cases allow
between releases, and every compared word is exact. Why the netlist places
the dpd_clk edges one edge clock later was not established.

`make sim-ci` on the tree of 77d9624 then passed on the builds without
coverage, and the run with a corrupted expected sample failed as it must:

```
sim-ci: 32 runs passed, 0 failed, 0 listed misses, 1069 checks passed
```

## Frames as the reader plays them, and aimed resets held from the pins

The model took five stream-times per frame, so the testbench padded every
filler that a reopen cut short with zero rows. It now passes each played
frame as it is, with its start flag, and the model keeps the reader's frame
rules (Bit-exact model, Signal path). The aimed accesses forced the reset
sequencer's mute synchronizer to hold it idle while the SPI frame was
shifted. Each try now holds the reset from the pins instead:

| Domain | Reset held by | Anchor to `domain_in_reset` | Offset 0 | Offset -1 |
|---|---|---|---|---|
| link | link clock and data stopped | 131 cycles from the restart | completed | refused, ERROR bit 0 |
| loop | the same stop, loop step queued behind the link step | 3 cycles from the request fall | refused | refused |
| dpd | as loop | 2 cycles | refused | refused |
| adc | ADC clock stopped | 2 cycles from the window end | completed, reads back | refused |

The first run started the link and adc lags at 134 and 5 cycles. Both missed
by three cycles on the first try and hit on the second (`aimed link access to
010000 at offset 0 missed, offset 3 (try 1)`), and the guesses are now the
measured figures. `make sim-ci` on the tree of commit 2dabdb0:

```
aimed link read of 010000: offset 0 (try 1, edge to decode 4 cycles, anchor to domain_in_reset 131), completed, data 00000000
aimed adc write of 040000: offset 0 (try 1, edge to decode 4 cycles, anchor to domain_in_reset 2), completed, reads back 23456789
seginus_tb reset_loop variant A: 41 passed, 0 failed
seginus_tb reset_adc variant B: 37 passed, 0 failed
sim-ci: 32 runs passed, 0 failed, 0 listed misses, 990 checks passed
```

| Measurement | Before (606243b) | After |
|---|---|---|
| checks passed, 32 runs | 978 | 990 |
| reset_link, reset_loop, reset_dpd, reset_adc (A) | 39, 39, 39, 35 | 39, 41, 41, 37 |
| fillers cut short (A) | 1 a case, 2 in loop_reset_swap, 3 in reset_loop | 1 a case, 2 in loop_reset_swap, 4 in reset_loop |
| link-to-DAC latency | 5786.35 ns (A), 4712.13 ns (B) | the same |

Every aimed access of both variants hit on its first try. No run played a
frame numbered at or below the filler before it (the summary line counts
them), so that case of the reader is covered only by the model's unit and
runner tests. The host reset of host_reset_expand and the mute answer of
loop_reset_swap are still forced, for the reasons in the test list. The
netlist run (`make sim-gate`) was not repeated; its code path was linted.

## Merged model and testbench, and the stall case under frame lock

The model now takes the frames as the reader plays them and carries the pass
enable and trim changes on those frames, so a change made on the data frame
that follows a cut filler lands on its first tick as played. The testbench
replays the enable and trim changes by frame ordinal, as it does the swaps
and releases. The runner test puts an enable and a trim change on that data
frame, and it fails when the enable change is moved one frame
(`42 passed, 8 failed`).

The stall case expected its single idle slot to re-arm the release. Under
frame lock that slot is bridged, so the case now holds it to the rule of
the bridged slots (Link receiver, Frame lock): one filler frame in its own
place, every DAC word equal to the model with the ramp closing around the
filler, no release, enables high and `MISSED_SLOTS` at one slot on every
lane. The four idle slots that follow must clear frame lock and re-arm once
at the first latency. Both variants pass and the case has left the test list.

```
four idle slots: outputs at zero 3.198 us, enables low 3.137 us after the last framed slot ended
seginus_tb stall variant A: 36 passed, 0 failed
seginus_tb stall variant B: 36 passed, 0 failed
sim-ci: 38 runs passed, 0 failed, 0 listed misses, 1535 checks passed
```

| Measurement | Stall listed | Tree of 2d800ac |
|---|---|---|
| stall, A and B | listed miss, 2 releases and 1 enable fall against 3 and 2 expected | passed, 2 and 1 expected |
| listed misses in sim-ci | 2 | 0 |

The link-to-DAC latency is 5802.626 ns (A) and 4728.407 ns (B) in every case
but drift, also after the re-arm of the stall case. The drift case gives
5802.732 ns (A) and 4728.593 ns (B), inside the cleaner wander that its
release check allows. The netlist and four-state runs were not repeated on
the merged tree.

## Netlist, four-state and coverage runs on the head's RTL

The RTL of 9abbff4 (unchanged since in `rtl/`), each target run alone. The
coverage exclusions had their lines moved by the CFR enable and host
changes, which `make cov` caught on its first try
(`coverage_exclusions.tsv:2: rtl/core/cfr_pass.sv line 210 no longer reads
'end else if (s % 2 == 0) begin'`). Their anchors were moved to the same
text 42 and 46 lines down in `cfr_pass.sv` and 3 lines down in `obs_rx.sv`,
and the run was repeated.

| Run | Variant A | Variant B |
|---|---|---|
| `make sim-4state` | `four_state_tb variant A: 9 passed, 0 failed` | `four_state_tb variant B: 9 passed, 0 failed` |
| `make sim-gate` | `seginus_tb gate variant A: 20 passed, 0 failed` | `seginus_tb gate variant B: 20 passed, 0 failed` |
| ticks compared, all exact | 7,504 | 7,537 |
| latency at the pins, netlist | 5,806.695 ns | 4,732.476 ns |
| latency, RTL cases | 5,802.626 ns | 4,728.407 ns |
| `make cov` | 97.3 % (3,397 of 3,492 lines, 40 excluded) | 97.4 % (3,410 of 3,500 lines, 28 excluded) |
| the same with no exclusion | 96.2 % of 3,532 | 96.7 % of 3,528 |

The netlists are still one dac_eclk cycle (4.07 ns) above the RTL figure.

## Netlist, four-state and coverage runs after the closure copies

The RTL of bb4f84f, which adds the threshold copies of each stream's
comparators and of each scale lane, the two `start_power` load copies and the
reset-hold chain of each divider release. Each target was run alone in its
own checkout, with place and route runs on the rest of the machine. The
coverage exclusions of `cfr_pass.sv` had been moved to the shifted lines with
the RTL change, and one was added for the variant B branch of the new
`start_power` block.

| Run | Variant A | Variant B |
|---|---|---|
| `make sim-4state` | `four_state_tb variant A: 9 passed, 0 failed` | `four_state_tb variant B: 9 passed, 0 failed` |
| `make sim-gate` | `seginus_tb gate variant A: 20 passed, 0 failed` | `seginus_tb gate variant B: 20 passed, 0 failed` |
| ticks compared, all exact | 7,504 | 7,537 |
| latency at the pins, netlist | 5,806.695 ns | 4,732.476 ns |
| `make cov` | 97.3 % (3,417 of 3,512 lines, 41 excluded) | 97.4 % (3,431 of 3,521 lines, 28 excluded) |
| the same with no exclusion | 96.2 % of 3,553 | 96.7 % of 3,549 |

The netlist latencies are those of the RTL of 9abbff4, so the copies moved no
sample, and the netlists are still one dac_eclk cycle above the RTL figure.

## Netlist, four-state and coverage runs after the fan-out copies and the link training

The RTL of 9d02b75: the fan-out copies of the passes, the interpolators and
the predistorter side, and the trained link sampling phase. `make sim-ci`
passed inside `make ci` on that tree (38 runs, 1,535 checks, no listed miss),
with the top-level set training on 2 frames per position. The netlist and
four-state runs use the image's 16 frames per position. The three targets
below ran side by side in one checkout, with place and route runs on the rest
of the machine. `make cov` first stopped on a coverage exclusion of
`cfr_pass.sv` whose line the copies had moved; the exclusions were moved to
the new lines (eed1974) and the report step was rerun on the coverage data of
the same run.

| Run | Variant A | Variant B |
|---|---|---|
| `make sim-4state` | `four_state_tb variant A: 9 passed, 0 failed` | `four_state_tb variant B: 9 passed, 0 failed` |
| `make sim-gate` | `seginus_tb gate variant A: 20 passed, 0 failed` | `seginus_tb gate variant B: 20 passed, 0 failed` |
| ticks compared, all exact | 7,477 | 7,510 |
| latency at the pins, netlist | 5,806.695 ns | 4,732.476 ns |
| `make cov` | 97.3 % (3,613 of 3,712 lines, 41 excluded) | 97.5 % (3,627 of 3,721 lines, 28 excluded) |
| the same with no exclusion | 96.3 % of 3,753 | 96.7 % of 3,749 |

The netlist latencies are those of bb4f84f, so neither the copies nor the
training moved a sample. Fewer ticks fall in the compared span because the
training delays the first lock.

## Full-length runs

`make sim-full` builds the testbench with the image's 16 training frames per
position and runs every case of the CI set with each traffic phase twenty
times longer (`+full`). Its first run on the RTL of 9d02b75 (tree of
42dc197) passed 34 of 38 runs: `normal` and `drift` stopped in both variants
at the testbench's time-out,

```
[5000000000000] %Fatal: seginus_tb.sv:1340: Assertion failed in seginus_tb.unnamedblk96: seginus_tb normal: time-out after 5000 us
```

because their 200 and 250 us of traffic become 4,000 and 5,000 us, after
bring-up at about 1,170 us. Nothing had failed in either case before the
time-out. The time-out now grows to 100,000 us under `+full` (e221ff3), and
the rerun on that tree (same RTL) passed:

```
sim-full: 38 runs passed, 0 failed, 0 listed misses, 1555 checks passed
rate normal variant A: 135540 ticks compared in 4412.109 us, 30.7200 MS/s per stream, 245.760 MS/s in all
rate normal variant A: 6800 data frames played, link payload 1966.08 Mb/s over the compared span
rate normal variant B: 135573 ticks compared in 4413.184 us, 30.7200 MS/s per stream, 245.760 MS/s in all
```

The observation unit's source pipeline was moved into a module of its own
after this run (0b040c1). `make sim-ci` passed on that tree inside `make ci`
(38 runs, 1,535 checks), and `make sim-full` was not repeated on it.

## Netlist, four-state and coverage runs after the source pipeline module

The RTL of 0b040c1, in which the observation unit's source pipeline is a
module of its own (`rtl/obs/obs_pick.sv`), was run on the tree of 422bbc7,
whose `rtl/` is the same. `make cov` and `make sim-4state` ran side by side
from an empty build folder, and `make sim-gate` started when the four-state
run ended, with one Verilator job (`SIM_JOBS=1`) to keep the three targets
on three cores beside place and route runs. Each target passed on its first
run, and no coverage exclusion had to be moved.

```
variant A line coverage 97.3% (3613 of 3712 lines, 41 excluded; 96.3% of all 3753), target 90% met
variant B line coverage 97.5% (3627 of 3721 lines, 28 excluded; 96.7% of all 3749), target 90% met
four_state_tb variant A: 9 passed, 0 failed
four_state_tb variant B: 9 passed, 0 failed
gate: latency 5806.695 ns, largest step with enables up 9638
seginus_tb gate variant A: 20 passed, 0 failed
gate: latency 4732.476 ns, largest step with enables up 20165
seginus_tb gate variant B: 20 passed, 0 failed
```

| Run | Variant A | Variant B |
|---|---|---|
| `make sim-4state` | `four_state_tb variant A: 9 passed, 0 failed` | `four_state_tb variant B: 9 passed, 0 failed` |
| `make sim-gate` | `seginus_tb gate variant A: 20 passed, 0 failed` | `seginus_tb gate variant B: 20 passed, 0 failed` |
| ticks compared, all exact | 7,477 | 7,510 |
| latency at the pins, netlist | 5,806.695 ns | 4,732.476 ns |
| latency, RTL cases of the coverage build | 5,802.626 ns | 4,728.407 ns |
| `make cov` | 97.3 % (3,613 of 3,712 lines, 41 excluded) | 97.5 % (3,627 of 3,721 lines, 28 excluded) |
| the same with no exclusion | 96.3 % of 3,753 | 96.7 % of 3,749 |
| `obs_pick` | 100 % (104 of 104) | 100 % (104 of 104) |
| `obs_unit` | 94.4 % (187 of 198) | 97.0 % (192 of 198) |

The run of 9d02b75 (Netlist, four-state and coverage runs after the fan-out
copies and the link training) gave the same figures in every row it has. The
pipeline moved into `obs_pick` line for line, so the same lines are counted
in another module, and every one of them is hit in both variants. All 38
coverage runs ended cleanly with no listed miss.

The netlists are still one dac_eclk cycle (4.07 ns) above the RTL figure.
Both read MARKER_PHASE 1 with the guard band flag clear (DPD_STATUS 0x15),
where the first netlist runs of both variants read 3 with the flag set
(Netlist and four-state runs). The marker phase of the RTL without probes
was not read on this tree. The netlists also report revision 0 with state 2
in the identity registers, because the netlist synthesis sets only VARIANT.

| Step | Variant A | Variant B |
|---|---|---|
| four-state netlist, Icarus build and run | 335 s | 287 s |
| netlist synthesis | 236 s | 231 s |
| netlist testbench build (Verilator, -O0, one job) | 637 s | 627 s |
| netlist run | 372 s | 330 s |
| coverage testbench build | 245 s | 244 s |

`make sim-4state` took 605 s, `make sim-gate` 2,435 s and `make cov` 844 s,
of which 367 s were the 38 runs, two at a time. `make sim-full` was not
repeated on this tree.

## Netlist, four-state and coverage runs after the two dpd_clk changes

The head's RTL differs from that of 0b040c1 in two dpd_clk paths. The trim
reads of the register block take their own copy of the request (c926a88),
and the monitors' power word selects follow the address in every cycle
instead of taking the read decode as enable (3e00ffa). The testbench is
unchanged. The three targets ran on the tree of d902f87, whose `rtl/` is that
of the head, from an empty build folder. `make cov` (two jobs) and
`make sim-gate` (`SIM_JOBS=1`) started together, and `make sim-4state`
followed when the coverage ended, so that the netlist builds did not wait
behind the four-state runs and three cores were still enough. Each target
passed on its first run, and no coverage exclusion had to be moved.

```
variant A line coverage 97.4% (3620 of 3716 lines, 41 excluded; 96.4% of all 3757), target 90% met
variant B line coverage 97.6% (3634 of 3725 lines, 28 excluded; 96.8% of all 3753), target 90% met
four_state_tb variant A: 9 passed, 0 failed
four_state_tb variant B: 9 passed, 0 failed
gate: latency 5806.695 ns, largest step with enables up 9638
seginus_tb gate variant A: 20 passed, 0 failed
gate: latency 4732.476 ns, largest step with enables up 20165
seginus_tb gate variant B: 20 passed, 0 failed
```

| Run | A, 0b040c1 | A, head | B, 0b040c1 | B, head |
|---|---|---|---|---|
| `make sim-4state` | 9 passed | 9 passed | 9 passed | 9 passed |
| `make sim-gate` | 20 passed | 20 passed | 20 passed | 20 passed |
| ticks compared, all exact | 7,477 | 7,477 | 7,510 | 7,510 |
| latency at the pins, netlist | 5,806.695 ns | 5,806.695 ns | 4,732.476 ns | 4,732.476 ns |
| latency, RTL cases of the coverage build | 5,802.626 ns | 5,802.626 ns | 4,728.407 ns | 4,728.407 ns |
| `make cov` | 97.3 % of 3,712 | 97.4 % of 3,716 | 97.5 % of 3,721 | 97.6 % of 3,725 |
| the same with no exclusion | 96.3 % of 3,753 | 96.4 % of 3,757 | 96.7 % of 3,749 | 96.8 % of 3,753 |
| `dpd_regs` | 134 of 144 | 137 of 147 | 134 of 144 | 137 of 147 |
| `monitors` | 237 of 245 | 241 of 246 | 237 of 245 | 241 of 246 |

The netlist and four-state figures equal the earlier ones. Both netlist logs
match those of 422bbc7 line for line except for the run time, down to the
largest step with the enables up (9,638 and 20,165) and the register values
read back, and the four-state logs of both variants are unchanged. Both
netlists still read MARKER_PHASE 1 with the guard band flag clear
(DPD_STATUS 0x15) and stay one dac_eclk cycle (4.07 ns) above the RTL
latency.

Line coverage rose by 0.1 point in each variant and every other module has
the same figures as before. The register block gained the three lines of the
trim read copy, which are hit, and misses the same ten lines as before. In
the monitors the word selects now load in every cycle, so the select arms for
the upper power half and the peak word are hit by whatever address passes.
That is not a new check, because no top-level case reads a power word (the
`power_read` branch is still never taken), and the power words stay covered
by the monitors unit testbench. All 38 coverage runs ended cleanly with no
listed miss.

| Step | Variant A | Variant B |
|---|---|---|
| four-state netlist, Icarus build and run | 280 s | 267 s |
| netlist synthesis | 224 s | 212 s |
| netlist testbench build (Verilator, -O0, one job) | 581 s | 547 s |
| netlist run | 331 s | 274 s |
| coverage testbench build | 222 s | 227 s |

`make sim-4state` took 547 s, `make sim-gate` 2,171 s and `make cov` 814 s,
of which 364 s were the 38 runs, two at a time. `make sim-full` was not
repeated, and the marker phase of the RTL without probes was not read.

## Full-length runs on the head

`make sim-full` was repeated on the tree of ded222f (the head's RTL, with both
dpd_clk changes) with eight simulation jobs, in 10 minutes 26 seconds from an
empty build folder:

```
sim-full: 38 runs passed, 0 failed, 0 listed misses, 1555 checks passed
rate normal variant A: 135540 ticks compared in 4412.109 us, 30.7200 MS/s per stream, 245.760 MS/s in all
rate normal variant B: 135573 ticks compared in 4413.184 us, 30.7200 MS/s per stream, 245.760 MS/s in all
```

The figures are those of the run on e221ff3.

## Four-state run into traffic and netlist run on the flow's netlist

The four-state run of the earlier records wrote PA_ENABLE_MASK and stopped at
about 131 us, while the training with the image's 16 frames per position
ends 140 to 235 us after the link reset, so no four-state run since the
training reached traffic. Run past its checks on 935585f, frame lock never
set: the training stepper sampled `move`, which had only a synchronous
reset, at the first link_clk edge and went unknown. The records above also
described the run as a power-up with every register unknown. The netlist is
`read_slang` flattened with `proc`, so it keeps every power-on value of the
RTL: 47 registers (446 bits: the reset chains, the power-on count, the lock
synchronizers and release holds, the training stepper, the link's commit and
marker registers, the FIFO write pointers, the replica registers, hc[16]) and
the contents of 88 of 293 memories (gain tables, CFR pass tables, ROMs). The
other 3,388 registers and 205 memories start unknown.

`four_state_tb` now waits for frame lock, the release and 200 non-zero ticks
on each DAC (`dac_rx`), checks `pa_enable` at 0xFF and the status registers,
and counts unknown samples of every top-level output at each dac_eclk edge
and output change from the domains' release to the end. On the RTL of
4982637 (`make sim-4state`, machine loaded by place and route):

```
four_state_tb variant A: unknown samples pa_enable 0, spi_miso 0, dac_clk_p 0, dac_data_p 0 of 127977
four_state_tb variant A: non-zero dac ticks 1159 1159 1159 1159
four_state_tb variant A: 19 passed, 0 failed
four_state_tb variant B: unknown samples pa_enable 0, spi_miso 0, dac_clk_p 0, dac_data_p 0 of 128460
four_state_tb variant B: 19 passed, 0 failed
```

The domains leave reset at 71.0 us and the first non-zero tick reaches the
pins at 235.0 us (A) and 234.0 us (B). The same bench on 935585f fails in both
variants (`LINK_STATUS 00001f00, no frame lock 239.1 us after the resets`,
`LINK_TRAIN 000xxxxx`, `spi_miso unknown in 1081 of 136402 samples`). With
the power-on value of `clocks.host_lock` removed from a copy of the netlist
every unknown count failed. Setting the reset value of `dpd.ramp.enables_up`
to x showed nothing, because the register is loaded at the next edge. The
run does not compare the DAC words with the link data. Each variant took 566
to 760 s (vvp 380 to 620 s).

`make sim-gate` built its own flat synthesis with VARIANT only, so the
placed netlist, with the stitched shell, its removed parameters, the kept
replicas and the revision from git, was never simulated. It now writes the
flow's `synth.json` as Verilog and builds the gate testbench with the
revision parameters of the RTL testbench. On the netlists of 4982637:

```
seginus_tb gate variant A: 20 passed, 0 failed
latency link frame to dac pins 5806.695 ns
seginus_tb gate variant B: 20 passed, 0 failed
latency link frame to dac pins 4732.476 ns
```

The identity checks now compare revision 4982637e with state 0; a testbench
built without the parameters failed both (`18 passed, 2 failed`). The
netlist that placement reads has the constant flip-flop inputs moved from DI
to M (`pnr.json`), which is not simulated, because the installed TRELLIS_FF
model takes M only as the preload value. Latencies, tick counts (7,477 and
7,510, all exact) and the largest steps equal those of the separate
synthesis.
