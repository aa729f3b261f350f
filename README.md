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

The specification is in `doc/` (reStructuredText):

| Chapter | Content |
|---|---|
| `doc/formats.rst` | streams, ticks, link frame, every arithmetic rule, DAC wire frame, SPI frame, register map |
| `doc/interface.rst` | pins and registers as seen from outside, resets, losses, where requests meet |
| `doc/swap.rst` | table swap protocol and its model check |
| `doc/clocks.rst`, `doc/pins.rst` | clock and reset plan, pin and bank plan |
| `doc/link.rst`, `doc/core.rst`, `doc/dpd.rst`, `doc/obs.rst` | units |
| `doc/model.rst` | bit-exact C++ model and its runner |
| `doc/design_review.rst` | review cases, fixes and covers |

## Building and testing

The test command is

    make ci

It runs lint, the flow checks, the model's unit tests, the signal evaluation
on a short case, the unit and top-level testbenches, the planted-fault check,
and synthesis, place and route and packing of both variants. `.ci/run`
installs what it needs and calls it. The full-size runs (both variants on four
seeds, full-length simulations, coverage, netlist smoke test, four-state run,
the 10^6-sample evaluation, bitstream pack) are `make release`, run outside
CI. `make model` runs the swap protocol model check (needs rumur). Build
outputs go to `build/`.

Tools: yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator 5, Icarus
Verilog, g++ (C++17), Python 3 with numpy.

## Status

Figures below name the run that made them, at the commit given.

STATUS_TABLE

## Known issues

KNOWN_ISSUES
