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

