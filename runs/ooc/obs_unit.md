# obs_unit out of context

nextpnr-ecp5 0.11.1, `--85k --package CABGA756 --speed 8 --placer static
--out-of-context`, seed 1 unless stated, adc_clk and dpd_clk constrained at
164 MHz and host_clk at 82 MHz, synthesis by flow/synth.tcl:

```
make ooc RTL_FILES=tb/unit/obs/ooc/obs_ooc.f UNIT=obs_unit CLOCKS="adc_clk=164 dpd_clk=164 host_clk=82"
```

With rtl/files.f nextpnr stops while packing (`IDDRX1F
'receiver.g_pair[6].adc_ddr' D input must be connected only to a top level
input`). The file list replaces the IDDRX1F with two fabric registers, so the
ADC pins are left to the full design. The unit's ports are not timed out of
context either, which leaves out the routes from `predistorter_in` and
`predistorter_out` that made the reference capture fail in the full design.

## First run

adc_clk failed at 107.4 MHz. The worst path ran from a multiplier of the
second decimator through the 38-bit sum into `out_q`. yosys builds the
saturation test as a second carry chain behind the sum, and 6.05 ns of the
path were routes:

```
Info:   clk-to-q  0.58  0.58 Source receiver.stage2.g_tap[1].multiply.multiplier.P18
Info:      setup  0.00  9.31 Source receiver.stage2.out_q_TRELLIS_FF_Q_12.M
ERROR: Max frequency for clock  'adc_clk': 107.42 MHz (FAIL at 164.02 MHz)
```

dpd_clk passed at 184.9 MHz with the path from `reference_pair` through seven
LUT levels of the 16:1 selection into `reference_data` (5.41 ns).

## Changes

Each decimator adds its three products and the rounded centre in two cycles,
as two registered partial sums and then the final sum with the saturation.
The cycle comes from the front of the stage: the pre-adds now take the
arriving sample from the input instead of the history register, so the fire
decision and the pre-adds happen one cycle earlier. The saturation tests the
top five bits of the shifted sum instead of comparing it with the limits.

Run 2 then failed at 123.2 MHz from the NCO table through the negation of the
sine into the multiplier's B input (8.11 ns). The table now holds the negated
sine, which never reaches -32768. It is read with the next phase, and its word
is registered once more in the fabric before the multipliers. The mixer's
rounding tests the top bits in the same way as the decimators.

Run 4 failed at 156.2 MHz from `delay_left` through its zero test and the
capture start into the enables of `observation_data` (6.40 ns, 5.11 ns of it
routes). The zero test is now the register `delay_zero`, loaded at the
trigger from a flag stored with CAP_DELAY and updated with each decrement.
The observation word is taken in every cycle without an enable, and is written
only with `observation_write`.

On dpd_clk the stream selection is registered with the CAP_CTRL write, one
copy per capture point. Two stages follow: an 8:1 selection at each point,
then the choice between the points. Every input of the capture logic (ticks,
data, the pair bit, the trigger write and the tick counted for
CAP_REF_STATUS) passes both stages.

| Run | Change                                      | adc_clk   | dpd_clk   | host_clk  | LUT4  | FF    |
|-----|---------------------------------------------|-----------|-----------|-----------|-------|-------|
| 1   | first version                               | 107.4 MHz | 184.9 MHz | 149.9 MHz | 2,540 | 2,088 |
| 2   | split decimator sum, reference stages       | 123.2 MHz | 294.1 MHz | 132.8 MHz | 2,543 | 2,383 |
| 3   | negated sine table, NCO word registered     | 156.2 MHz | 274.6 MHz | 140.0 MHz | 2,510 | 2,415 |
| 4   | saturation from the top bits                | 156.2 MHz | 282.2 MHz | 144.0 MHz | 2,340 | 2,415 |
| 5   | `delay_zero`, word register without enable  | 183.4 MHz | 256.7 MHz | 138.4 MHz | 2,346 | 2,417 |
| 6   | CAP_REF_STATUS answer, datapath resets      | 183.7 MHz | 282.6 MHz | 137.0 MHz | 2,363 | 2,419 |
| 6   | seed 2                                      | 189.1 MHz | 266.7 MHz | 142.4 MHz |       |       |

LUT4 counts CCU2C as two cells, as nextpnr's utilisation does. The last run
has its worst adc_clk path from the frequency word through the phase adder into
the table address:

```
Info:   clk-to-q  0.40  0.40 Source nco_freq_TRELLIS_FF_Q_1.Q
Info:      setup  0.20  5.44 Source receiver.nco_word_DP16KD_DOA9.ADA11
Info: Max frequency for clock  'adc_clk': 183.72 MHz (PASS at 164.02 MHz)
Info: Max frequency for clock  'dpd_clk': 282.57 MHz (PASS at 164.02 MHz)
Info: Max frequency for clock 'host_clk': 136.95 MHz (PASS at 82.00 MHz)
```

The trigger crossing (dpd_clk to adc_clk) routed in 0.51 ns. No hold
violation was reported on either seed.

## Behaviour

The decimators give the same outputs in the same cycles as before. The
earlier pre-add uses exactly the samples that the history would have held one
cycle later, and its fire condition (input valid, newest sample even, at
least five samples in) is the old one taken one cycle ahead. The latency of
8 or 12 adc_clk cycles to the capture is unchanged. The NCO table is read one
cycle ahead with the phase that the register will take, so the multipliers see
the same words in the same cycles, and the reset forces that phase to zero as
the register's own reset did. The saturation tests give the same results as
the comparisons for every input. `delay_zero` always equals `delay_left == 0`,
so the observation record starts on the same decimated sample.

The reference capture processes every input two cycles late, so it takes the
same ticks of the same stream as before, and CAP_REF_STATUS holds the same
tick count. The trigger toggle into adc_clk is taken from the undelayed write,
so the observation record keeps its place against the written trigger. Only
the capture state runs two cycles late, and CAP_REF_STATUS is therefore
answered two cycles later than before, with the state as it stood at the
request. CAP_CTRL is answered as before. The reference writes reach the
EBRs two cycles later, which the host does not see, because it reads the
record only after the done bit. The inputs of the two cycles before a dpd
reset are dropped, and they belong to a capture that the reset abandons.

`make unit-obs` passed before (first block) and after (second block) with
unchanged testbenches:

```
obs_rx_tb: 12012 passed, 0 failed
obs_unit_tb: 55527 passed, 0 failed
monitors_tb: 64916 passed, 0 failed
unit-obs: 132455 passed, 0 failed
```

```
obs_rx_tb: 12012 passed, 0 failed
obs_unit_tb: 33685 passed, 0 failed
monitors_tb: 64916 passed, 0 failed
unit-obs: 110613 passed, 0 failed
```

obs_unit_tb counts one check per register access, and it polls the done bits.
Each CAP_REF_STATUS poll takes two cycles longer, so it polls fewer times, and
its triggers land on other ticks (input tick 16,478 instead of 16,476 for
capture 1). Each capture is checked against the ticks and samples at its own
trigger.

The previous and the new RTL were also simulated side by side with random
ticks, accesses, CAP_DELAY values and resets for 718 triggers. The adc side
matched in every cycle, the capture state matched two cycles later except in
the first cycles after a dpd reset, and every register answer and both
records matched. Both saturation tests were compared with the old comparisons
over every input value (2^20 and 2^31).

The full design was not placed again, so the routes from the predistorter
to the new selection stages are not yet measured.

## Third source stage

The full-size routes failed on the reference selection. In variant B, 13
endpoints of `in_first` arrived at up to 9.48 ns against the 8.14 ns period
and 16 of `in_second` at 9.01 ns, and `source_first` and `source_second`
followed at 8.88 ns. Each bit of `in_first` was an 8:1 selection over the
predistorter ticks of all eight streams, which are spread over the core.

The selection now takes three stages instead of two. The first selects a
stream within each half of four streams, with its own copy of the selection
per point and half (`first_in_low_replica` and so on). The second selects the
half, and the third the point, as before. Every input of the capture (ticks,
the output and pair bits, the trigger write and the tick counted for
CAP_REF_STATUS) passes the extra stage, so the capture still takes the same
ticks of the same stream and CAP_REF_STATUS holds the same count. The trigger
toggle into adc_clk is still taken from the undelayed write. CAP_REF_STATUS is
answered three cycles after the request instead of two, with the state as it
stood at the request.

Out of context, `make ooc RTL_FILES=tb/unit/obs/ooc/obs_ooc.f UNIT=obs_unit
CLOCKS="adc_clk=164 dpd_clk=164 host_clk=82"`, seed 1:

| Run                  | adc_clk   | dpd_clk   | host_clk  | LUT4  | FF    | latest selection arrival |
|----------------------|-----------|-----------|-----------|-------|-------|--------------------------|
| 6 (current tree)     | 183.7 MHz | 282.6 MHz | 137.0 MHz | 2,363 | 2,419 | 3.28 ns (`in_first`)     |
| 7 third source stage | 196.0 MHz | 286.8 MHz | 136.7 MHz | 2,489 | 2,689 | 2.59 ns (`in_first_high`)|

Out of context the predistorter ticks are ports, placed wherever nextpnr
likes, so this figure does not show the full-size routes from the eight
streams. The change there is one LUT level less behind each route and a
selection register for each half. The adc_clk change is placement noise, no
adc_clk logic changed. The full design was not placed again.

`make unit-obs` passed with an unchanged testbench (obs_rx_tb 12,012,
obs_unit_tb 28,227, monitors_tb 64,916 checks, none failed). obs_unit_tb
counts one check per register access and polls the done bits, and each
CAP_REF_STATUS poll takes a cycle longer, so it polls fewer times than the
33,685 checks of the run before. Every record word matched its ticks and
samples.

The previous and the new RTL were also simulated side by side with random
ticks, CAP_CTRL writes and triggers, CAP_REF_STATUS reads and dpd resets.
The 28,901 reference EBR writes of the new unit matched those of the old one
a cycle later, as did the capture state, and all 3,916 register answers
matched in content and order.
