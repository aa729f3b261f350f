-- host_clk table-write pipeline, one rule per clock cycle: a register bus
-- operation is decided against live and pending in one cycle and its table
-- write reaches the EBR port register, which writes in the next cycle; the
-- expander has its own port to the predictor tables

const
  STREAMS: 2;
  ENTRIES: 2;
  PAIRED: false;
  BANK_AT_I_WORD: false;

type
  stream_t: 0..STREAMS-1;
  bank_t: 0..1;
  op_kind_t: enum { idle, swap, write_i, write_q, start };
  mask_t: 1..3;
  left_t: 0..ENTRIES;

  port_t: record
    valid: boolean;
    stream: stream_t;
    bank: bank_t;
  end;

var
  live: array [stream_t] of bank_t;
  pending: array [stream_t] of boolean;
  -- DPD_TABLE word I held for the word Q write
  held: boolean;
  held_bank: bank_t;
  -- EBR host-side write port registers
  dpd_port: port_t;
  pred_port: port_t;
  -- expander
  exp_busy: boolean;
  exp_stream: stream_t;
  exp_bank: bank_t;
  exp_left: left_t;
  exp_have: boolean;
  -- ghost
  partial: array [stream_t] of boolean;

function in_set(m: mask_t; s: stream_t): boolean;
var v: 0..3;
begin
  v := m;
  if s = 1 then v := v / 2; endif;
  return v % 2 = 1;
end;

function reads(r: stream_t; s: stream_t): boolean;
begin
  if PAIRED then
    return r / 2 = s / 2;
  endif;
  return r = s;
end;

function pair_pending(s: stream_t): boolean;
begin
  return exists r: stream_t do reads(r, s) & pending[r] endexists;
end;

-- a bank is readable while it is live or while its stream's swap is pending
procedure land(p: port_t);
begin
  if p.valid then
    for r: stream_t do
      if reads(r, p.stream) then
        assert p.bank != live[r] & !pending[r] "write to a bank that may be read";
      endif;
    endfor;
  endif;
end;

procedure empty(var p: port_t);
begin
  p.valid := false;
  undefine p.stream;
  undefine p.bank;
end;

startstate "power on"
begin
  for s: stream_t do
    live[s] := 0;
    pending[s] := false;
    partial[s] := false;
  endfor;
  held := false;
  undefine held_bank;
  empty(dpd_port);
  empty(pred_port);
  exp_busy := false;
  undefine exp_stream;
  undefine exp_bank;
  exp_left := 0;
  exp_have := false;
end;

ruleset kind: op_kind_t; m: mask_t; s: stream_t; answer: boolean; released: stream_t do
  rule "host_clk cycle"
    (kind = swap | m = 1) & (kind != swap & kind != idle | s = 0)
    & (answer | released = 0)
  ==>
  var n_live: array [stream_t] of bank_t;
      n_pending: array [stream_t] of boolean;
      n_dpd: port_t;
      n_pred: port_t;
      set: array [stream_t] of boolean;
      ok: boolean;
  begin
    -- port registers write the EBRs in this cycle
    land(dpd_port);
    land(pred_port);

    n_live := live;
    n_pending := pending;
    empty(n_dpd);
    empty(n_pred);

    -- register bus operation
    if kind = swap then
      for r: stream_t do set[r] := in_set(m, r); endfor;
      if PAIRED then
        for r: stream_t do
          for q: stream_t do
            if reads(q, r) & in_set(m, q) then set[r] := true; endif;
          endfor;
        endfor;
      endif;
      ok := true;
      for r: stream_t do
        if pending[r] then ok := false; endif;
        if set[r] & exp_busy then
          if exp_stream = r then ok := false; endif;
        endif;
      endfor;
      if ok then
        for r: stream_t do
          if set[r] then
            assert !partial[r] "half-written table made live";
            n_live[r] := 1 - live[r];
            n_pending[r] := true;
          endif;
        endfor;
      endif;
    elsif kind = write_i then
      held := true;
      if BANK_AT_I_WORD then held_bank := 1 - live[s]; endif;
    elsif kind = write_q then
      if !pair_pending(s) then
        n_dpd.valid := true;
        n_dpd.stream := s;
        if BANK_AT_I_WORD & held then
          n_dpd.bank := held_bank;
        else
          n_dpd.bank := 1 - live[s];
        endif;
      endif;
      held := false;
      undefine held_bank;
    elsif kind = start then
      if !pair_pending(s) & !exp_busy then
        exp_busy := true;
        exp_stream := s;
        exp_bank := 1 - live[s];
        exp_left := ENTRIES;
        exp_have := false;
        partial[s] := true;
      endif;
    endif;

    -- expander: one entry per two cycles
    if exp_busy & !(kind = start) then
      if !exp_have then
        exp_have := true;
      else
        n_pred.valid := true;
        n_pred.stream := exp_stream;
        n_pred.bank := exp_bank;
        exp_have := false;
        exp_left := exp_left - 1;
        if exp_left = 0 then
          exp_busy := false;
          partial[exp_stream] := false;
          undefine exp_stream;
          undefine exp_bank;
        endif;
      endif;
    endif;

    -- release answer from the dpd poll
    if answer then
      n_pending[released] := false;
    endif;

    live := n_live;
    pending := n_pending;
    dpd_port := n_dpd;
    pred_port := n_pred;
  end;
endruleset;

liveness "expander finishes and swaps complete"
  !exp_busy & forall s: stream_t do !pending[s] endforall;
