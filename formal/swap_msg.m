-- table swap across host_clk, loop_clk and dpd_clk as messages over the two
-- bridges, with a reset of each domain as an event; the channel rules are
-- those that bridge.m checks on the wires

const
  STREAMS: 2;
  DEPTH: 3;
  PAIRED: false;
  RESETS: 2;

type
  stream_t: 0..STREAMS-1;
  bank_t: 0..1;
  banks_t: array [stream_t] of bank_t;
  flags_t: array [stream_t] of boolean;
  count_t: 0..DEPTH;
  slot_t: 0..DEPTH-1;
  mask_t: 1..3;

  queue_t: record
    count: count_t;
    tag: array [slot_t] of bank_t;
  end;

  domain_t: enum { loop, dpd };

  -- wait: the host waits for an answer
  -- req: a request the far side has not served, payload in live
  -- stale: that request was aborted, so serving it drops the answer
  -- answer: an answer on its way to the host, with valid and tag for a poll
  channel_t: record
    wait: boolean;
    req: boolean;
    stale: boolean;
    live: banks_t;
    answer: boolean;
    valid: flags_t;
    tag: banks_t;
    in_reset: boolean;
    rst_seen: boolean;
    rst_caught: boolean;
  end;

var
  live: banks_t;
  busy: flags_t;
  ready: array [domain_t] of boolean;
  need_load: boolean;
  chan: array [domain_t] of channel_t;
  tag: banks_t;
  pending: boolean;
  next: banks_t;
  flight: array [stream_t] of queue_t;
  out_valid: flags_t;
  out_tag: banks_t;
  resets: 0..RESETS;

function in_set(m: mask_t; s: stream_t): boolean;
var v: 0..3;
begin
  v := m;
  if s = 1 then v := v / 2; endif;
  return v % 2 = 1;
end;

-- outputs of stream r read the tables of stream s
function reads(r: stream_t; s: stream_t): boolean;
begin
  if PAIRED then
    return r / 2 = s / 2;
  endif;
  return r = s;
end;

function may_read(s: stream_t; b: bank_t): boolean;
begin
  for r: stream_t do
    if reads(r, s) then
      if tag[r] = b then return true; endif;
      if pending then
        if next[r] = b then return true; endif;
      endif;
      if chan[loop].req then
        if chan[loop].live[r] = b then return true; endif;
      endif;
      for i: slot_t do
        if i < flight[r].count then
          if flight[r].tag[i] = b then return true; endif;
        endif;
      endfor;
    endif;
  endfor;
  return false;
end;

function settled(s: stream_t): boolean;
begin
  for r: stream_t do
    if reads(r, s) & busy[r] then return false; endif;
  endfor;
  return true;
end;

function changes(s: stream_t): 0..DEPTH+3;
var n: 0..DEPTH+3;
    have: boolean;
    last: bank_t;
begin
  n := 0;
  have := out_valid[s];
  if have then last := out_tag[s]; endif;
  for i: slot_t do
    if i < flight[s].count then
      if have & flight[s].tag[i] != last then n := n + 1; endif;
      have := true;
      last := flight[s].tag[i];
    endif;
  endfor;
  if have & tag[s] != last then n := n + 1; endif;
  last := tag[s];
  if pending then
    if next[s] != last then n := n + 1; endif;
  endif;
  return n;
end;

function may_start(d: domain_t): boolean;
begin
  return !chan[d].wait & !chan[d].req & !chan[d].answer & !chan[d].rst_seen;
end;

procedure abort(d: domain_t);
begin
  chan[d].wait := false;
  chan[d].answer := false;
  undefine chan[d].valid;
  undefine chan[d].tag;
  if chan[d].req then chan[d].stale := true; endif;
end;

procedure pop(s: stream_t);
begin
  for i: slot_t do
    if i + 1 < flight[s].count then
      flight[s].tag[i] := flight[s].tag[i + 1];
    endif;
  endfor;
  flight[s].count := flight[s].count - 1;
  undefine flight[s].tag[flight[s].count];
end;

startstate "power on"
begin
  for s: stream_t do
    live[s] := 0;
    busy[s] := false;
    tag[s] := 0;
    out_valid[s] := false;
    flight[s].count := 0;
    undefine flight[s].tag;
  endfor;
  undefine out_tag;
  pending := false;
  undefine next;
  need_load := true;
  resets := 0;
  for d: domain_t do
    ready[d] := false;
    chan[d].wait := false;
    chan[d].req := false;
    chan[d].stale := false;
    undefine chan[d].live;
    chan[d].answer := false;
    undefine chan[d].valid;
    undefine chan[d].tag;
    chan[d].in_reset := true;
    chan[d].rst_seen := true;
    chan[d].rst_caught := true;
  endfor;
end;

-- host_clk: swap controller

ruleset m: mask_t do
  rule "swap request"
    ready[loop] & ready[dpd]
  ==>
  var set: flags_t;
      ok: boolean;
  begin
    for s: stream_t do set[s] := in_set(m, s); endfor;
    if PAIRED then
      for s: stream_t do
        for r: stream_t do
          if reads(r, s) & in_set(m, r) then set[s] := true; endif;
        endfor;
      endfor;
    endif;
    ok := true;
    for s: stream_t do
      if busy[s] then ok := false; endif;
    endfor;
    if ok then
      for s: stream_t do
        if set[s] then
          live[s] := 1 - live[s];
          busy[s] := true;
        endif;
      endfor;
      need_load := true;
    endif;
  end;
endruleset;

rule "host sends load"
  need_load & may_start(loop)
==>
begin
  need_load := false;
  chan[loop].wait := true;
  chan[loop].req := true;
  chan[loop].stale := false;
  chan[loop].live := live;
end;

rule "host sends poll"
  may_start(dpd) & (!ready[dpd] | exists s: stream_t do busy[s] endexists)
==>
begin
  chan[dpd].wait := true;
  chan[dpd].req := true;
  chan[dpd].stale := false;
end;

ruleset d: domain_t do
  rule "host takes answer"
    chan[d].answer
  ==>
  begin
    assert chan[d].wait "unexpected answer";
    if d = loop then
      ready[loop] := true;
    else
      for s: stream_t do
        if busy[s] & chan[d].valid[s] then
          if chan[d].tag[s] = live[s] then busy[s] := false; endif;
        endif;
      endfor;
      ready[dpd] := true;
    endif;
    chan[d].wait := false;
    chan[d].answer := false;
    undefine chan[d].valid;
    undefine chan[d].tag;
  end;

  rule "host sees far reset change"
    chan[d].rst_seen != chan[d].in_reset
  ==>
  begin
    chan[d].rst_seen := chan[d].in_reset;
    if chan[d].rst_seen then
      chan[d].rst_caught := true;
      ready[d] := false;
      if d = loop then need_load := true; endif;
      abort(d);
    endif;
  end;

  -- the holdoff ends an aborted request that the far side has not taken
  rule "host holdoff ends"
    chan[d].req & chan[d].stale
  ==>
  begin
    chan[d].req := false;
    chan[d].stale := false;
    undefine chan[d].live;
  end;

  -- far side
  rule "far serves request"
    chan[d].req & !chan[d].in_reset
  ==>
  begin
    if d = loop then
      next := chan[d].live;
      pending := true;
    endif;
    if !chan[d].stale then
      assert !chan[d].answer "second answer";
      chan[d].answer := true;
      if d = dpd then
        chan[d].valid := out_valid;
        for s: stream_t do
          if out_valid[s] then
            chan[d].tag[s] := out_tag[s];
          else
            undefine chan[d].tag[s];
          endif;
        endfor;
      endif;
    endif;
    chan[d].req := false;
    chan[d].stale := false;
    undefine chan[d].live;
  end;

  rule "far leaves reset"
    chan[d].in_reset & chan[d].rst_caught
  ==>
  begin
    chan[d].in_reset := false;
  end;
endruleset;

rule "host reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  for d: domain_t do
    abort(d);
    chan[d].rst_seen := true;
    chan[d].rst_caught := true;
    ready[d] := false;
  endfor;
  need_load := true;
end;

-- a domain reset drops the request it has not served and, in the loop, the
-- newest k ticks; in the dpd domain, the oldest k
ruleset k: count_t do
  rule "loop reset"
    !chan[loop].in_reset & resets < RESETS
  ==>
  begin
    resets := resets + 1;
    chan[loop].in_reset := true;
    chan[loop].rst_caught := chan[loop].rst_seen;
    if chan[loop].req then
      chan[loop].req := false;
      chan[loop].stale := false;
      undefine chan[loop].live;
    endif;
    pending := false;
    undefine next;
    for s: stream_t do
      for j: count_t do
        if j < k & flight[s].count > 0 then
          flight[s].count := flight[s].count - 1;
          undefine flight[s].tag[flight[s].count];
        endif;
      endfor;
    endfor;
  end;

  rule "dpd reset"
    !chan[dpd].in_reset & resets < RESETS
  ==>
  begin
    resets := resets + 1;
    chan[dpd].in_reset := true;
    chan[dpd].rst_caught := chan[dpd].rst_seen;
    if chan[dpd].req then
      chan[dpd].req := false;
      chan[dpd].stale := false;
    endif;
    undefine out_tag;
    for s: stream_t do
      out_valid[s] := false;
      for j: count_t do
        if j < k & flight[s].count > 0 then pop(s); endif;
      endfor;
    endfor;
  end;
endruleset;

-- loop_clk: swap_tag at the pass 1 input

rule "frame start"
  !chan[loop].in_reset & pending
==>
begin
  tag := next;
  pending := false;
  undefine next;
end;

ruleset s: stream_t do
  rule "tick enters pass 1"
    !chan[loop].in_reset & flight[s].count < DEPTH
  ==>
  begin
    flight[s].tag[flight[s].count] := tag[s];
    flight[s].count := flight[s].count + 1;
  end;

  -- dpd_clk: the output makes its last table read
  rule "output leaves predistorter"
    !chan[dpd].in_reset & flight[s].count > 0
  ==>
  begin
    out_valid[s] := true;
    out_tag[s] := flight[s].tag[0];
    pop(s);
  end;
endruleset;

invariant "ownership: no read can reach the bank the host may write"
  forall s: stream_t do
    settled(s) -> !may_read(s, 1 - live[s])
  endforall;

invariant "order: one bank change per stream, only while its swap is pending"
  forall s: stream_t do
    changes(s) <= 1 & (changes(s) = 1 -> busy[s])
  endforall;

invariant "data: the streams of an antenna share a live bank"
  forall s: stream_t do
    forall r: stream_t do
      reads(r, s) -> live[r] = live[s]
    endforall
  endforall;

liveness "every swap completes"
  forall s: stream_t do !busy[s] endforall;

liveness "every domain acknowledges"
  ready[loop] & ready[dpd];
