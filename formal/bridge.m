-- one request-acknowledge bridge at the level of its wires: host_clk request,
-- two-flop synchronizers each way, far and host resets, host timeout

const
  HOLDOFF: true;
  RESETS: 3;

type
  id_t: 0..2;
  far_state_t: enum { far_idle, far_busy, far_acking };

var
  -- host_clk
  req: boolean;
  payload: id_t;
  current: id_t;
  waiting: boolean;
  ack_sync: boolean;
  ack_seen: boolean;
  rst_seen: boolean;
  holdoff: boolean;
  -- far clock
  req_sync: boolean;
  req_seen: boolean;
  ack: boolean;
  answer: id_t;
  far: far_state_t;
  in_reset: boolean;
  -- ghost
  served: array [id_t] of boolean;
  residual: boolean;
  resets: 0..RESETS;
  rst_caught: boolean;

procedure abort();
begin
  waiting := false;
  req := false;
  residual := true;
  if HOLDOFF then holdoff := true; endif;
end;

procedure raise();
begin
  -- the payload must not move while the far side may still capture it
  assert !(req_sync & !req_seen) "payload changed under a pending capture";
  payload := current;
  req := true;
end;

function quiet(): boolean;
begin
  return !req & !ack_sync & !ack_seen & !rst_seen & !holdoff;
end;

startstate "power on"
begin
  req := false;
  undefine payload;
  current := 0;
  waiting := false;
  ack_sync := false;
  ack_seen := false;
  rst_seen := true;
  holdoff := false;
  req_sync := true;
  req_seen := true;
  ack := false;
  undefine answer;
  far := far_idle;
  in_reset := true;
  for i: id_t do served[i] := false; endfor;
  residual := false;
  resets := 0;
  rst_caught := true;
end;

-- host side

rule "host starts transfer"
  !waiting & quiet()
==>
begin
  current := (current + 1) % 3;
  served[current] := false;
  waiting := true;
  raise();
end;

rule "host ack synchronizer"
  ack_sync != ack
==>
begin
  ack_sync := ack;
end;

rule "host sees ack"
  ack_seen != ack_sync
==>
begin
  ack_seen := ack_sync;
  if ack_seen then
    if req then
      assert waiting "acknowledge without a request";
      assert answer = current "answer of another transfer taken";
      waiting := false;
      req := false;
      residual := false;
    else
      assert residual "unexpected acknowledge";
    endif;
  endif;
end;

rule "host sees far reset change"
  rst_seen != in_reset
==>
begin
  rst_seen := in_reset;
  if rst_seen then
    rst_caught := true;
    abort();
  elsif HOLDOFF then
    -- the far synchronizer leaves reset holding a request
    holdoff := true;
  endif;
end;

-- a fixed wait after an abort covers the far synchronizer and the longest
-- register access, so the far side is idle when it ends
rule "host holdoff ends"
  holdoff & !req_sync & !req_seen & far = far_idle & !ack
==>
begin
  holdoff := false;
  if !req then undefine payload; endif;
end;

rule "host timeout"
  waiting & resets < RESETS
==>
begin
  resets := resets + 1;
  abort();
end;

rule "host reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  abort();
  ack_sync := false;
  ack_seen := false;
  rst_seen := true;
  rst_caught := true;
end;

-- far side

rule "far req synchronizer"
  !in_reset & req_sync != req
==>
begin
  req_sync := req;
end;

rule "far sees req"
  !in_reset & req_seen != req_sync
==>
begin
  req_seen := req_sync;
  if req_seen & far = far_idle then
    assert !(ack_sync & !ack_seen) "answer changed under a pending capture";
    assert !served[payload] "request served twice";
    served[payload] := true;
    answer := payload;
    far := far_busy;
  endif;
end;

-- the register access ends with cfg_ready or the 16-cycle timeout, whatever
-- the request has done meanwhile
rule "far access ends"
  !in_reset & far = far_busy
==>
begin
  ack := true;
  far := far_acking;
end;

rule "far drops ack"
  !in_reset & far = far_acking & !req_seen
==>
begin
  ack := false;
  far := far_idle;
end;

rule "far reset"
  !in_reset & resets < RESETS
==>
begin
  resets := resets + 1;
  in_reset := true;
  rst_caught := rst_seen;
  req_sync := true;
  req_seen := true;
  ack := false;
  far := far_idle;
end;

rule "far leaves reset"
  in_reset & rst_caught
==>
begin
  in_reset := false;
end;

liveness "every transfer ends"
  !waiting;
