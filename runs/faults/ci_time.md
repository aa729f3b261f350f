# CI run time

CI took 2,648 s. Its steps ran one after another, place and route of both
variants ran beside them until the 2,400 s limit, and the planted-fault check
first ran every check on an unmodified copy of the tree (about 25 minutes)
before the faulty copies.

Place and route left CI and runs only in `make release`. Each variant is now
synthesized and packed for the device with `nextpnr-ecp5 --pack-only`, and
`tools/packcheck.py` reads every utilisation line of the pack log. The steps
run side by side, each in a sub-make with job slots of its own, and write
their own log and exit file under `build/ci/`. The model library and runner
are built before the steps and the shell netlist before synthesis, because
several sub-makes would otherwise build them at the same time. The fault rows
run beside the steps, each stopping at the first check that fails on it, and
`tools/faults.py judge` takes the results of the steps as the baseline, so no
unmodified copy is checked.

| Item                             | Before                                          | After                                                  |
|----------------------------------|-------------------------------------------------|--------------------------------------------------------|
| Steps                            | one after another                               | side by side, 3 slots, 4 for the top-level testbench   |
| Place and route                  | both variants beside the steps, stopped at 2,400 s | `make release` only                                 |
| Packing                          | whatever config the stopped run wrote (none)    | `--pack-only` on each netlist, utilisation checked     |
| Fault baseline                   | every check on an unmodified copy               | the results of the CI steps                            |
| Fault rows                       | two at a time, the unmodified copy among them   | two at a time, beside the steps, cheapest check first  |
| Wall time of `.ci/run`           | 2,648 s                                         | 811 s                                                  |

## Runs

Each run was made from a fresh clone with the changes copied in, as
`env -i HOME=$(mktemp -d) PATH=$PATH CI=true bash .ci/run`, except run 1,
which called `make ci`. Other jobs loaded the machine throughout. The core
figures are the CPU time of the CI processes, sampled every 10 s, and the
load is the machine's one-minute load average.

| Run | Job slots                                              | Wall time | Cores, mean and busiest minute | Load, mean |
|-----|--------------------------------------------------------|-----------|--------------------------------|------------|
| 1   | 6, shared with the steps' sub-makes                    | 794 s     | not sampled                    | 7.6        |
| 2   | 6, shared                                              | 861 s     | 5.2, 8.9                       | 10.8       |
| 3   | 4, shared                                              | 1,183 s   | 3.6, 7.3                       | 9.0        |
| 4   | 4, testbench step with 3 of its own                    | 1,224 s   | 4.2, 8.4                       | 11.7       |
| 5   | 4, testbench step with 5, its builds first             | 1,152 s   | 5.1, 8.5                       | 13.2       |
| 6   | as run 5, model built before the steps                 | 1,026 s   | 5.4, 10.6                      | 10.2       |
| 7   | 3, testbench step with 5, cases 5 at a time            | 875 s     | 5.7, 9.4                       | 12.7       |
| 8   | 3, testbench step with 4, cases 4 at a time            | 811 s     | 5.6, 7.2                       | 14.0       |

Every run ended with `15 passed, 0 failed`. Run 8 had the settings of that
time.
Two more runs were left out because the clone took in unrelated uncommitted
edits of the work tree.

Runs 3 to 6 show why the testbench step is scheduled as it is. When the
steps' sub-makes share the job slots, they take the free slots, and in run 3
the variant B testbench build waited about eight minutes for one. Verilator's
own make takes its jobs from the slots of the sub-make that calls it, so with
three slots the model tests held them, and the largest file of variant B
started about three minutes after that of variant A. In run 4 the variant A
build took 977 s while other jobs compiled the same testbench. In run 5 the
testbench step waited about 100 s behind the model build, because make did
not return to it when the model was done. Steps other than the testbench run
at `nice -n 10`.

Step times of run 8:

| Step           | Time  | Step           | Time  |
|----------------|-------|----------------|-------|
| `sim-ci`       | 802 s | `unit-dpd`     | 54 s  |
| planted faults | 486 s | `unit-obs`     | 42 s  |
| `unit-core`    | 218 s | `flow-check`   | 34 s  |
| `synth-a`      | 203 s | `dsp-ci`       | 33 s  |
| `synth-b`      | 199 s | `unit-host`    | 31 s  |
| `lint`         | 23 s  | `pack-check-a` | 22 s  |
| `unit-link`    | 21 s  | `pack-check-b` | 20 s  |
| `cmodel-test`  | 4 s   |                |       |

```
MULT18X18D: 128 of 156 (82 %)
TRELLIS_COMB: 51861 of 83640 (62 %)
pack check: 34 resources read, 0 failures
baseline: the unmodified tree passed all 14 steps, 12 of them rerun on the faults
faults: 5 of 5 live rows caught
15 passed, 0 failed
```

## Planted faults

The fault check runs lint, `flow-check`, `unit-link`, `unit-host`,
`unit-obs`, `unit-dpd` and `unit-core` in that order, then the top-level run
(`sim-quick`) and both packing checks side by side. A failed step leaves the
check undecided, and so does a listed miss in one of the twelve steps that it
runs again.

| Row  | Fault                                                 | Caught by    | Time, run 8 | Time, run 1 |
|------|-------------------------------------------------------|--------------|-------------|-------------|
| F001 | `adc_clk` to `host_clk` crossing bound 8.13 to 7.32 ns | `flow-check` | 97 s        | 44 s        |
| F002 | `cfr_pass`, `else if (load_alloc)` inverted            | `unit-core`  | 429 s       | 263 s       |
| F003 | `swap_control`, `if (loop_in_reset)` inverted          | `unit-host`  | 237 s       | 147 s       |
| F004 | `link_reader`, last row `ROWS - 1` to `ROWS - 2`       | `unit-link`  | 89 s        | 58 s        |
| F005 | `loop_clk` to `dpd_clk` description                    | equivalent, not run | -    | -           |
| F007 | `dac_data_p[14]` LVDS to LVCMOS25                      | `flow-check` | 62 s        | 32 s        |

```
FAIL adc_clk to host_clk: flow table 7.32 ns, specification 8.13 ns
FAIL variant A pass 2 on: A pass 2 on pass 1: 4794 of 4880 ticks differ
unit-host: 2 passed, 4 failed
unit-link: 86711 passed, 1212 failed
FAIL pinplan: committed constraints: exit 1
```

F001, the one row that no check caught in the first draw, is now caught by
the crossing bound check of `flow-check`.

## Top-level testbench build

The sim-ci step sets the wall time. Its two Verilator builds took 670 to
690 s in run 8 and up to 977 s on a busier machine, and the runs, the model
tests and the negative case took the last 114 s. Nearly all of a build is
one C++ file. The testbench's case code becomes a single coroutine of about
124,000 lines (9.9 MB of C++), with a second one of 85,000 lines, which
Verilator cannot spread over files, so the compiler handles it on one core.
More slots or a higher `SIM_JOBS` do not shorten it.

| `OPT_FAST`                | Largest file alone | Variant A build | `normal` case, variant A |
|---------------------------|--------------------|-----------------|--------------------------|
| `-Os` (Verilator default) | 541 s              | 604 to 977 s    | 10.2 s                   |
| `-O1`                     | 529 s              | not built       | not run                  |
| `-O0`                     | 27 s               | 42 s            | 65.8 s                   |

At `-O0` for the whole testbench the cases run 6.4 times slower, which eats
most of the gain over 24 cases. Building only the two coroutine files at
`-O0`, while the design stays at `-Os`, or splitting the case code of the
testbench into functions that Verilator does not inline, should take about
nine minutes off CI, going by the compile times above. Neither was tried.

## Not checked

The pin test design of `flow-check` and the floorplan self-test still run
nextpnr beyond packing, in CI and in every fault copy, for a few seconds
each. The packing check reads utilisation only, so timing, routing and the
bitstream stay with `make release`, which was not run. `make faults` on its
own, which still checks an unmodified copy first, was not run either.

## The testbench build

Four more top-level cases (sixteen a variant) made the testbench build the
longest step: all cases end up in one coroutine of about 200,000 lines in one
16 MB file, and its optimization took about 35 minutes per variant. The
runs below were made as `env -i HOME=$(mktemp -d) PATH=$PATH CI=true bash
.ci/run` from a fresh clone.

| Run | Commit | Machine | sim-ci | Wall time of `.ci/run` |
|-----|--------|---------|--------|------------------------|
| 9   | b4f532e | eight place and route runs beside it | 2,475 s | 2,491 s |
| 10  | e46fa9c | idle | 2,445 s | 2,460 s |
| 11  | b9725f5, files over 8 MB at -O0 (`tb/top/opt.mk`) | idle | 525 s | 902 s |
| 12  | 1d8d024, aimed reset accesses (two more resets in each reset case) | five place and route runs for its first 4 minutes, then idle | 666 s | 1,041 s |
| 13  | 8a80604, observation multipliers in row 10 | idle | 590 s | 917 s |
| 14  | 2aef2fc, ebr-check steps and two more flow self-test placements | two to six place and route runs beside it | 809 s | 1,207 s |
| 15  | dcee833, three more flow self-test placements | ten place and route runs beside it | 919 s | 1,853 s |
| 16  | c1a3152, shell netlist and beside-row self-tests, floorplan name steps | ten to twelve place and route runs beside it | 796 s | 2,318 s |
| 17  | ed3c1b4, the same with the self-test fixed | idle after its first minute | 898 s | 1,785 s |
| 18  | 420e31f, RTL faults checked by the unit testbenches first | idle | 770 s | 1,267 s |
| 19  | 9d02b75, `make ci` with the fan-out checks and the link training | eight place and route runs and three simulations beside it | 730 s | not recorded |
| 20  | 6a7ead3, the same tree with its records | idle | 668 s | 1,153 s |
| 21  | f5f4021, `make ci` in a clean worktree, source pipeline module and wide regions | ten place and route runs beside it | 687 s | 1,702 s |
| 22  | 17408cf, the same RTL with its records | idle | 461 s | 801 s |

All five ended with `15 passed, 0 failed`. In run 11 the variant A testbench
built in 4.6 minutes, and the capture loopback case ran in 55 s against 57 s
with the optimized build, because the design is in the other files. The
planted-fault rows took 584 s beside the steps and caught all five live rows.


In run 12 the planted-fault rows took 732 s beside the steps and caught all
five live rows. The reset cases now run about 20 s each, against a few
seconds before, for their two extra resets.
In run 13 the rows took 648 s and again caught all five.
Run 14 ended with `17 passed, 0 failed`, its sim-ci step with `38 runs
passed, 0 failed, 0 listed misses, 1535 checks passed`, and the planted-fault
rows took 1,149 s beside the steps and caught all five live rows. It was not
repeated on an idle machine.
Run 15 ended with `17 passed, 0 failed`, sim-ci with the same 38 runs and
1,535 checks, the flow self-test with 137 passed, and the planted-fault rows
took 1,835 s beside the steps and the ten place and route
runs, and caught all five live rows. It was not repeated on an idle machine.
Run 16 ended with `17 passed, 2 failed`: flow-check failed on one stale
self-test case of the shell netlist writer (fixed in 9e1da7f), and the
planted-fault judgement was undecided for want of a baseline. Run 17 ended
with `19 passed, 0 failed`, sim-ci with 38 runs and 1,535 checks, and all five
live planted faults caught, but the fault rows took 1,767 s, because each RTL
fault ran lint and the flow self-test (383 s) before the unit testbench that
caught it (F002 after 1,107 s). The fault check now runs the unit testbenches
first for a fault under `rtl/` (420e31f).
Run 18 ended with `19 passed, 0 failed`, all five live planted faults
caught, the fault rows in 997 s.
Run 19 was `make ci` (not `.ci/run`) in the main checkout of 9d02b75, with
eight place and route runs and three simulations on the machine. All 21 steps
passed, among them the two new fan-out checks, sim-ci in 730 s and unit-core
in 527 s, and the fault rows caught all five live rows in 1,376 s (F002 by
unit-core after 856 s). It is no idle figure and was not repeated on an idle
machine.
Run 20 ended with `21 passed, 0 failed`, all five live planted faults
caught, the fault rows in 866 s.
Run 21 was `make ci` in a fresh worktree of f5f4021 with ten place and route
runs on the machine. All 21 steps passed, sim-ci with 38 runs and 1,535
checks, and the fault rows caught all five live rows in 1,698 s (F001 by
flow-check after 1,280 s). It is no idle figure. An earlier `make ci` in the
main checkout of 0b040c1 failed flow-check alone, because its floorplan names
case read the variant A netlist of an earlier synthesis in that checkout
(`observation.pick.` named no cell there); the case passed on the fresh
netlist (195 of 195), and a clean checkout has no such netlist.
Run 22 was `.ci/run` from a fresh clone of 17408cf with an empty HOME on the
idle machine and ended with `21 passed, 0 failed`, all five live planted
faults caught, the fault rows in 744 s.
Run 23 was `make ci` in a fresh worktree of d902f87 with ten place and route
runs and three simulations on the machine. All 21 steps passed in 963 s,
flow-check with the core start cases in 430 s, sim-ci in 486 s, and the fault
rows caught all five live rows in 958 s. It is no idle figure.
Run 24 was `.ci/run` from a fresh clone of afcb786 with an empty HOME on the
idle machine and ended with `21 passed, 0 failed` in 770 s, all five live
planted faults caught, the fault rows in 747 s.
Run 25 was `make ci` in a fresh clone of 4982637 (the RTL fixes without their
cases) beside the shell reference run and the eight runs of run 37. sim-ci
failed: `reset_loop` and `reset_dpd` of both variants, whose aimed loop and
dpd accesses had queued behind a link request that the fix now ends at once
(`loop reset reached its hold count`), so the fault check was undecided.
Run 26 was `make ci` in a fresh clone of cd8871b (the fixes, their cases, the
adapted reset cases, the new four-state and netlist runs outside CI) with up
to twelve place and route runs and then the release run on the machine. All
20 steps passed, sim-ci in 646 s and unit-core in 431 s (146 s in run 25,
before the loop reset case), and the fault rows caught all five live
rows in 1,558 s (F002 by unit-core after 813 s). It is no idle figure.
Run 27 was `make ci` in a fresh clone of fe487ba on the otherwise idle
machine. All 20 steps passed in about 840 s from start to the last line,
sim-ci in 432 s, unit-core in 121 s, and the fault rows caught all five live
rows in 839 s (F001 by flow-check after 394 s, F007 after 409 s). It ran
`make ci` directly, not `.ci/run` with an empty HOME.
