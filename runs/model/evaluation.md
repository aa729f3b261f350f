# CFR and predistortion evaluation

`make dsp-full` runs `dsp/evaluate.py` against the bit-exact model runner and
writes `evaluation.json` in this folder. Both variants meet the two bars of
the Radio unit requirements (a PAR of at most 7.5 dB at 0.01 % CCDF after the
predistorter, and under 4 % rms EVM added by CFR) with both amplifier models. The
margins are small, and they are bought with cancellation energy in the
adjacent channel, so the CFR output has an ACLR of about 41.5 dB.

## Stimulus and method

Each antenna carries a full-load downlink carrier with random 64-QAM on every
resource element, normal cyclic prefix and 15 kHz spacing. Reference signals,
synchronization signals and control channels are not modelled. Symbol edges
are raised-cosine over 16 (A) or 32 (B) samples inside the cyclic prefix, which
gives the stimulus an ACLR of 66 dB (A) and 78 dB (B). The input is scaled to
-15 dBFS rms (full scale 32,767), and its largest I or Q value is -4.7 dBFS (A)
and -4.2 dBFS (B), so nothing clips at 16 bits. Antennas get independent data.
The evaluation set is 10 slots per antenna, 1,228,800 core-rate samples per
variant (A: 8 x 153,600 at 30.72 MS/s, B: 4 x 307,200 at 61.44 MS/s). The host
adaptation runs on a separate 4-slot training set with another seed.

The adaptation works on the signal path of the data formats chapter, computed
in numpy (`dsp/arith.py`), which matches the model runner sample for sample in
the short check. The predistorter tables come from indirect learning with a
four-tap polynomial in |x| of powers 0 to 7, evaluated at the 256 bin centres
and held flat above the 10^-5 quantile of the training amplitude. The
predictor of each pass is a least-squares fit of orders 1, 3 and 5 over two
taps to the predistorter output, weighted by a Gaussian window (sigma 0.15 T)
around the threshold. Three rounds of learning are run. The pass 2 threshold is
then the largest value whose predistorter output stays at or under 7.40 dB PAR
on the training set, and pass 1 sits 0.3 dB above it. One table set serves all
antennas because they share the amplifier model.

The pulse is a Kaiser-windowed sinc (beta 6) cut at 3.1 MHz for the 5 MHz
carrier and at the same fraction of the rate (6.2 MHz) for variant B, 33 taps
stored as 17 values of 12 bits. The scale shift K is the smallest that keeps
the largest P2 seen in training within the 256 bins (23 and 20 in A, 20 and 20
in B).

PAR is taken from the power CCDF of the predistorter output of all antennas.
EVM is measured on the pass 2 output. It is filtered by a 97-tap Kaiser lowpass
(beta 9, cut at one eighth of the core rate, ripple under 0.001 dB over the
occupied band, at least 93 dB rejection where images fold in), decimated by
four, and demodulated with an FFT at the end of each cyclic prefix. The first
and last symbols are dropped and one complex gain is removed. The same chain on
the interpolator output gives a floor of 0.06 %. ACLR uses a Welch estimate
(4,096-point Blackman-Harris) over a 4.5 MHz (A) or 9 MHz (B) channel at
5 MHz or 10 MHz offset, and the worse side is quoted. "Without DPD" drives the
amplifier with the CFR output, "with DPD" with the model's DAC output.

## Amplifier models

Amplitudes are in units of DAC full scale and the small-signal gain is one.
Both models run at the DAC rate as complex baseband, and the filter taps are
per DAC sample, so the memory spans half the time in variant B.

| Model | AM/AM | AM/PM | Memory | At the pass 2 threshold |
|---|---|---|---|---|
| memoryless | Rapp, saturation 0.47, smoothness 2 | Saleh, alpha 0.70 rad, beta 1.0 | none | 1.03 to 1.05 dB, 5.9 deg |
| memory | same form, saturation 0.47, smoothness 2 | Saleh, alpha 0.95 rad, beta 1.0 | Wiener-Hammerstein, input FIR (1, -0.10+0.05j, 0.02j), output FIR (1, 0.08-0.06j, -0.02), each scaled to unity gain at DC | 1.03 to 1.04 dB, 8.0 deg |

The compression and AM/PM are those of the static curve at the pass 2
threshold, which is -7.60 dBFS (A) and -7.63 dBFS (B).

## Results

| Variant | Amplifier | PAR in (dB) | PAR after CFR (dB) | PAR after DPD (dB) | EVM (%) | Peaks, pass 1 / 2 | Dropped, pass 1 / 2 | ACLR without / with DPD (dB) |
|---|---|---|---|---|---|---|---|---|
| A | memoryless | 9.63 | 6.56 | 7.42 | 3.79 | 4,135 / 4,875 | 18 / 35 | 36.0 / 41.4 |
| A | memory | 9.63 | 6.57 | 7.42 | 3.77 | 4,068 / 4,859 | 18 / 32 | 35.1 / 41.5 |
| B | memoryless | 9.68 | 6.53 | 7.38 | 3.80 | 3,998 / 5,015 | 15 / 28 | 36.1 / 41.5 |
| B | memory | 9.68 | 6.57 | 7.39 | 3.76 | 3,883 / 4,932 | 13 / 28 | 35.1 / 41.6 |

The predistorter leaves no visible residue. The EVM at the amplifier output
equals the CFR EVM within 0.01 %, and the ACLR with DPD is within 0.1 dB of
that of the CFR output, so the adjacent channel is set by the pulse, not by the
amplifier.

## Causes and attempts

The amplifier compresses about 1.05 dB at the threshold, so the predistorter
lifts the peaks by 0.82 to 0.86 dB more than the average. The CFR output must
therefore come down to about 6.55 dB PAR, where a two-pass cancellation with a
33-tap pulse costs close to 4 % EVM.

The scale table fill given in the data formats chapter (Scaling),
`S = 1 - T/|p|`, missed the EVM bar in variant A by a wide margin. Near the
threshold the predictor's static curve rises as |x|^1.5 (fitted slopes 1.26 to
1.58), so removing the fraction 1 - T/|p| of x cuts the predicted peak well
below T. The host now fills S as `1 - f^-1(T) / f^-1(|p|)`, where f is the
static curve of the pass's predictor (the sum of both taps), kept monotonic and
extended in proportion beyond its last rising point. This brings the predicted
peak to T exactly. The table format, index and arithmetic are unchanged, and
the model and the RTL use the table as written, but the fill rule in the
chapter should change to this one (`--scale-rule formats` keeps the old fill).

Full-size runs, design PAR 7.40 dB, EVM per case in the order A memoryless, A
memory, B memoryless, B memory:

| Scale fill | Pulse cutoff (MHz, A) | EVM (%) | PAR after DPD (dB) | ACLR with DPD (dB) | Bars |
|---|---|---|---|---|---|
| 1 - T/\|p\| | 3.1 | 5.39, 5.45, 3.97, 3.96 | 7.33 to 7.38 | 38.3 to 41.3 | A missed |
| inverse | 2.7 | 4.16, 4.16, 4.19, 4.17 | 7.33 to 7.40 | 44.6 to 44.8 | EVM missed |
| inverse | 2.9 | 3.97, 3.96, 3.99, 3.98 | 7.38 to 7.40 | 42.9 to 43.0 | met, 0.01 % margin |
| inverse | 3.1 | 3.79, 3.77, 3.80, 3.76 | 7.38 to 7.42 | 41.4 to 41.6 | met |
| inverse | 3.3 | 3.63, 3.62, 3.61, 3.60 | 7.39 to 7.45 | 40.2 to 40.4 | met |

These rows were run with a threshold search over 0.93 to 1.07 of the nominal
value, and the committed result over 0.85 to 1.10, which moves the 3.1 MHz row
by at most 0.01 %. Shorter numpy-only sweeps (variant A, memoryless amplifier,
3 slots, inverse fill, predictor weighted by the fourth power of the level,
EVM interpolated to 7.4 dB PAR) found that the other free parameters do not
move the trade between EVM and ACLR:

| Change from 33 taps, G = 2, pass 1 offset 0.3 dB, cutoff 2.7 MHz | EVM at 7.4 dB (%) | CFR ACLR (dB) |
|---|---|---|
| none | 4.18 | 44.5 |
| G = 4 | 4.20 | 44.4 |
| pass 1 offset 0 dB / 0.6 dB | 4.34 / 4.20 | 44.1 / 44.4 |
| 63 taps, G = 4 | 4.39 | 47.8 |
| 63 taps, G = 4, cutoff 3.1 MHz (33 taps: 3.79, 41.3 dB) | 3.86 | 41.4 |

A longer pulse buys adjacent-channel rejection with EVM at the same cutoff.
With 63 taps and two contexts the PAR after DPD stayed between 7.7 and 8.1 dB
at every threshold tried, which points at dropped peaks (not counted in that
sweep). L = 33 and G = 2 therefore stand. The 12-bit widths of c and of the
scale cost nothing measurable: a floating-point pass with the same 12-bit pulse
gave the same EVM as the integer arithmetic (4.85 % in both, old fill, 2.7 MHz
cutoff, variant A).

## Short check

`make dsp-ci` runs the same chain on one slot per antenna for both variants
and both amplifiers in about 25 s. It keeps the learned threshold instead of
the 0.01 % search, which needs more samples. It fails unless the model's pass 1,
pass 2 and predistorter outputs equal the numpy arithmetic sample for sample,
CFR lowers the PAR by at least 1 dB, the EVM lies between 0.5 % and 6 %, the
EVM floor stays under 0.3 %, the PAR after DPD stays under 8.5 dB, and DPD
improves the ACLR by at least 3 dB. It was seen to fail on a runner that exits
with an error (this case is part of the target), on a predistorter dump cut
short ("dpd.txt: 21610 numbers, not whole 21-field lines"), and on a config
whose pass 1 pulse centre was changed from 1024 to 1000 behind the host's back
("cfr1 of the model differs from the formats arithmetic", and the same for
cfr2 and dpd).

## Not met or not checked

The chosen pulse puts cancellation energy in the adjacent channel, and the CFR
output ACLR of 41.5 dB is below the 45 dB usually required of an LTE base
station. The requirement sets no ACLR bar, so this is recorded and not
counted. A lower cutoff or a softer amplifier (Rapp smoothness 1 gave 3.81 %
at 7.4 dB with a 2.7 MHz cutoff in the numpy sweep) would trade it back.

Pass 2 drops 28 to 35 peaks per 1.2 million samples with G = 2, a rate about a
quarter of the 0.01 % level. Each dropped peak is left in the output, so more
drops would show directly in the PAR. On the one-slot training set of the
short case (122,880 samples, about 12 above the 0.01 % level) the search found
no threshold for variant A down to 0.85 of the nominal value, and one
evaluation slot at a low threshold showed 10 pass 2 drops, which is why the
short case keeps the learned threshold.

The amplifier sees the DAC samples directly, without a reconstruction filter,
and odd-order products beyond half the DAC rate fold back into the band, so the
amplifier ACLR figures include that aliasing. The adaptation reads its own
numpy signal path rather than captures through the observation receiver. With
1.2 million samples about 120 lie above the 0.01 % level, so the PAR figures
carry a statistical spread of a few hundredths of a dB.
