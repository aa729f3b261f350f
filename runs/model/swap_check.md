# Table swap model check

The three models of the table swap protocol (`formal/bridge.m`,
`formal/swap_msg.m`, `formal/swap_pipe.m`) were run with rumur 2025.02.02,
each verifier built by `gcc -std=c11 -O2 -mcx16` with two threads and
`--deadlock-detection stuck`, through `make model`. The final run passed: every
design configuration holds and every planted fault is caught.

```
run              model        expect result     states  seconds  detail
bridge           bridge.m     pass   pass         3956        0
msg_a            swap_msg.m   pass   pass      1756890       88
msg_b            swap_msg.m   pass   pass       717658       36
pipe_a           swap_pipe.m  pass   pass          336        0
pipe_b           swap_pipe.m  pass   pass          100        0
no_holdoff       bridge.m     fail   fail           82        0  deadlock
short_holdoff    bridge.m     fail   fail          649        0  Assertion failed: answer of another transfer taken
tag_reset        swap_msg.m   fail   fail        23339        1  invariant "order: one bank change per stream, only while its swap is pending" failed
release_on_any   swap_msg.m   fail   fail         8719        0  invariant "ownership: no read can reach the bank the host may write" failed
pair_not_joined  swap_msg.m   fail   fail         3640        0  invariant "data: the streams of an antenna share a live bank" failed
pair_gate        swap_msg.m   fail   fail        44332        2  invariant "ownership: no read can reach the bank the host may write" failed
bank_at_i_word   swap_pipe.m  fail   fail          224        0  Assertion failed: write to a bank that may be read
swap_in_job      swap_pipe.m  fail   fail           51        0  Assertion failed: half-written table made live
pipe_pair_gate   swap_pipe.m  fail   fail           38        0  Assertion failed: write to a bank that may be read
model check passed
```

With two threads the number of states that a failing run visits before its
counterexample changes from run to run. The planted faults are: no holdoff
after a bridge abort; a holdoff that covers only the far synchronizer; a loop
reset that clears the tags; a release on any seen output whatever its bank;
variant B swap sets not widened to the antenna; write permission in variant B
from the stream's own pending mark (in the message model and in the pipeline
model); the `DPD_TABLE` bank taken at the I word; a swap accepted during an
expander job on its stream.

## Counterexamples and fixes

The first message model put the bridge wires and the swap in one model. It
failed at once with `read of undefined value in next[r]`: after a host reset
the loop side still served the aborted load, whose payload the host had
discarded. The payload registers now have no reset and change only when a
request is raised, and `bridge.m` asserts that no payload or answer moves
while the other side may capture it.

That model then ran past five minutes (5.6 million states at 300 s with three
ticks in flight, 2.8 million at 120 s with two) and was cut down. The wires
went to `bridge.m`, and `swap_msg.m` uses channels that follow the rules
`bridge.m` checks. With several swaps allowed at once it passed with
2,843,954 states in 158 s; with one swap at a time, as the register interface
now requires, 1,756,890 states in 88 s.

`bridge.m` found three faults in turn:

- An acknowledge of a finished transfer, still high at the far side across a
  host reset, reached the freshly reset host synchronizer as a new
  acknowledge. The host side now ignores an acknowledge while no request is
  raised.
- Deadlock: the far synchronizer leaves reset high, and a request raised
  before it has seen the low is never taken. The holdoff now also follows the
  end of a far reset.
- With the far access time and a host timeout in the model, a timed-out
  request finished at the far side after a synchronizer-length holdoff; its
  acknowledge was still in the host synchronizer when the far side took the
  next request and changed the answer. Acknowledging only a request still
  raised failed the same way one step later. The holdoff now covers the
  longest far access (32 host_clk cycles, 521 ns, against 261 ns needed).

A sequence bit in request and answer was tried both ways:

| Bridge | Holdoff | Result | States |
|---|---|---|---|
| with sequence bit | synchronizer only | fail, answer changed under a capture | 1,002 |
| with sequence bit | longest access | pass | 7,153 |
| without | longest access | pass | 3,956 |
| without | none | fail, deadlock | 82 |

The bridge has no sequence bit.

`swap_pipe.m` in variant B failed with `write to a bank that may be read`:
the releases of the two streams of an antenna came in different polls, and a
write to the released stream was checked against its own pending mark while
the other stream's outputs still read its old bank. Writes and expander
starts now check both streams of the antenna.

One failure was in the model itself: a host reset while a far domain was in
reset left the far side waiting for a reset-seen condition that could no
longer arrive. The host reset now counts as seeing the far reset.

A loop reset that replays an unserved load was also run, and passed
(2,778,942 states, 151 s), because the load carries the whole live vector.
The bridge still drops it.

## Run with the 18-cycle far access

The register answer stage added in the bridges and the predistorter
registers lengthened the longest far access from 17 to 18 cycles. The models
carry no time, so they are unchanged, and the condition they rely on is the
holdoff against the longest access: 3 synchronizer cycles, 18 access cycles
and 1 acknowledge cycle at 92.16 MHz plus the host synchronizer, 272 ns,
against 32 host_clk cycles (521 ns). `make model` on the tree of commit
5bbcde4 with rumur 2025.02.02:

```
run              model        expect result     states  seconds  detail
bridge           bridge.m     pass   pass         3956        0  
msg_a            swap_msg.m   pass   pass      1756890      113  
msg_b            swap_msg.m   pass   pass       717658       43  
pipe_a           swap_pipe.m  pass   pass          336        0  
pipe_b           swap_pipe.m  pass   pass          100        0  
no_holdoff       bridge.m     fail   fail           82        0  deadlock
short_holdoff    bridge.m     fail   fail          353        0  Assertion failed: answer of another transfer taken
tag_reset        swap_msg.m   fail   fail        30276        1  invariant "order: one bank change per stream, only while its swap is pending" failed
release_on_any   swap_msg.m   fail   fail        21349        1  invariant "ownership: no read can reach the bank the host may write" failed
pair_not_joined  swap_msg.m   fail   fail         3688        0  invariant "data: the streams of an antenna share a live bank" failed
pair_gate        swap_msg.m   fail   fail        41777        2  invariant "ownership: no read can reach the bank the host may write" failed
bank_at_i_word   swap_pipe.m  fail   fail          190        0  Assertion failed: write to a bank that may be read
swap_in_job      swap_pipe.m  fail   fail           51        0  Assertion failed: half-written table made live
pipe_pair_gate   swap_pipe.m  fail   fail           38        0  Assertion failed: write to a bank that may be read
model check passed
```

## Not checked

More than two streams, a second antenna in variant B, more than three ticks
in flight, the check step of the swap controller, time (the holdoff and the
reset length enter as the conditions they guarantee), the expander arithmetic
and the SPI port. Resets are bounded to two per path in `swap_msg.m` and three
per path in `bridge.m`, so that a state without a move is reported once they
are used up. Liveness is rumur's form: from every reachable state some state
with the property is reachable.

## Rerun on the tree of 42dc197

`make model` was run again on the tree of 42dc197 (the RTL of 9d02b75) and
gave the same results, every design configuration passing and every planted
fault caught (`msg_a` 1,756,890 states in 85 s). The models do not hold the
register that now delays each predictor table write by one host_clk cycle,
so this rerun says nothing about that stage.
