-- Receive sequence checker of one channel

-- Each cycle either idles or takes the next group of the channel's codeword
-- stream. Every decision reads the expected-number table as it was at the
-- start of the cycle, and no bypass is modelled. A ghost reference applies
-- the receive rules to each whole codeword at once, in arrival order, and
-- every delivery and verdict of the pipeline must match it.
--
-- What the model leaves out: the restart state of the port, core
-- backpressure, dropped codewords, the verdict output, and the real
-- codeword length (flit 0 ends in group 10 and the last group is 102 there,
-- which only widens the gap that DEFER_LINK relies on)
const
  PORTS: 2;
  SEQ: 8;
  FLITS: 2;
  FIRST_END: 2;
  LAST_GROUP: FIRST_END + FLITS - 1;
  CHECK_DELAY: 2;
  LINK_DELAY: 1;
  DEPTH: 3;
  EVENTS: 3;

  -- The link decision comes with the first flit's check, not LINK_DELAY
  -- cycles after group 0, so that it sees the previous codeword's updates
  DEFER_LINK: true;

type
  seq_t: 0..SEQ-1;
  port_t: 0..PORTS-1;
  slot_t: 0..1;
  flit_t: 0..FLITS-1;
  event_kind_t: enum { NOTHING, LINK, FLIT, FINISH };
  verdict_kind_t: enum { NONE, ACK, NAK };

  codeword_t: record
    port: port_t;
    first: seq_t;
    null: boolean;
    data_flits: 1..FLITS;
    bad: 0..FLITS;
    fail: boolean;
    restart: boolean;
  end;

  context_t: record
    busy: boolean;
    dropped: boolean;
    running: seq_t;
    failed: boolean;
    expect_first: seq_t;
    expect_count: 0..FLITS;
    seen: 0..FLITS;
    expect_kind: verdict_kind_t;
    expect_seq: seq_t;
  end;

  event_t: record
    kind: event_kind_t;
    slot: slot_t;
    flit: flit_t;
  end;

var
  table: array [port_t] of seq_t;
  reference: array [port_t] of seq_t;
  word: array [slot_t] of codeword_t;
  context: array [slot_t] of context_t;
  pipe: array [0..DEPTH-1] of array [0..EVENTS-1] of event_t;
  input_busy: boolean;
  input_slot: slot_t;
  input_group: 0..LAST_GROUP;

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (b + SEQ - a) % SEQ;
end;

function above(first: seq_t; expected: seq_t): boolean;
begin
  return distance(expected, first) != 0 & distance(expected, first) < SEQ / 2;
end;

function below(first: seq_t; expected: seq_t): boolean;
begin
  return distance(expected, first) >= SEQ / 2;
end;

-- Queue an event that fires delay cycles from now
procedure schedule(delay: 0..DEPTH; kind: event_kind_t; s: slot_t; f: flit_t);
var placed: boolean;
begin
  assert delay >= 1 "event scheduled into the current cycle";
  placed := false;
  for e := 0 to EVENTS - 1 do
    if !placed & pipe[delay - 1][e].kind = NOTHING then
      pipe[delay - 1][e].kind := kind;
      pipe[delay - 1][e].slot := s;
      pipe[delay - 1][e].flit := f;
      placed := true;
    end;
  end;
  assert placed "pipeline stage overflow";
end;

-- Reference: the receive rules on the whole codeword at once
procedure judge(s: slot_t);
var
  w: codeword_t;
  e: seq_t;
  n: seq_t;
  failed: boolean;
begin
  w := word[s];
  e := reference[w.port];
  context[s].expect_count := 0;
  context[s].expect_first := e;
  context[s].expect_kind := NONE;
  undefine context[s].expect_seq;
  if !w.null then
    if above(w.first, e) then
      context[s].expect_kind := NAK;
      context[s].expect_seq := e;
    else
      failed := false;
      for f: flit_t do
        if f < w.data_flits then
          n := (w.first + f) % SEQ;
          if w.fail & f = FLITS - 1 then
            failed := true;
          elsif !below(n, e) & !failed then
            if f = w.bad then
              failed := true;
            else
              e := (e + 1) % SEQ;
              context[s].expect_count := context[s].expect_count + 1;
            end;
          end;
        elsif w.fail & f = FLITS - 1 then
          failed := true;
        end;
      end;
      context[s].expect_kind := failed ? NAK : ACK;
      context[s].expect_seq := failed ? e : (e + SEQ - 1) % SEQ;
    end;
  end;
  if w.restart & !w.fail then
    e := 0;
  end;
  reference[w.port] := e;
end;

-- Pipeline events, reading the table as it was at the start of the cycle
procedure fire(ev: event_t; snapshot: array [port_t] of seq_t);
var
  w: codeword_t;
  n: seq_t;
begin
  w := word[ev.slot];
  if ev.kind = LINK then
    context[ev.slot].running := snapshot[w.port];
    context[ev.slot].dropped := !w.null & above(w.first, snapshot[w.port]);
  elsif ev.kind = FLIT then
    if !w.null & !context[ev.slot].dropped & ev.flit < w.data_flits then
      n := (w.first + ev.flit) % SEQ;
      if w.fail & ev.flit = FLITS - 1 then
        context[ev.slot].failed := true;
      elsif !below(n, context[ev.slot].running) & !context[ev.slot].failed then
        if ev.flit = w.bad then
          context[ev.slot].failed := true;
        else
          assert context[ev.slot].seen < context[ev.slot].expect_count "extra flit delivered";
          assert n = (context[ev.slot].expect_first + context[ev.slot].seen) % SEQ
            "flit delivered under the wrong number";
          context[ev.slot].seen := context[ev.slot].seen + 1;
          context[ev.slot].running := (n + 1) % SEQ;
          table[w.port] := context[ev.slot].running;
        end;
      end;
    elsif !w.null & !context[ev.slot].dropped & w.fail & ev.flit = FLITS - 1 then
      context[ev.slot].failed := true;
    end;
  else
    assert context[ev.slot].seen = context[ev.slot].expect_count "flit missing";
    if w.null then
      assert context[ev.slot].expect_kind = NONE "verdict for a null codeword";
    elsif context[ev.slot].dropped | context[ev.slot].failed then
      assert context[ev.slot].expect_kind = NAK "nak where the rules give an ack";
      assert context[ev.slot].expect_seq = context[ev.slot].running "nak names the wrong flit";
    else
      assert context[ev.slot].expect_kind = ACK "ack where the rules give a nak";
      assert context[ev.slot].expect_seq = (context[ev.slot].running + SEQ - 1) % SEQ
        "ack names the wrong flit";
    end;
    if w.restart & !w.fail then
      table[w.port] := 0;
    end;
    undefine context[ev.slot];
    context[ev.slot].busy := false;
    undefine word[ev.slot];
  end;
end;

-- One clock edge: fire the due events, shift, then take the input group
procedure tick(take: boolean);
var
  snapshot: array [port_t] of seq_t;
  due: array [0..EVENTS-1] of event_t;
begin
  snapshot := table;
  due := pipe[0];
  for d := 0 to DEPTH - 2 do
    pipe[d] := pipe[d + 1];
  end;
  for e := 0 to EVENTS - 1 do
    pipe[DEPTH - 1][e].kind := NOTHING;
    undefine pipe[DEPTH - 1][e].slot;
    undefine pipe[DEPTH - 1][e].flit;
  end;
  for e := 0 to EVENTS - 1 do
    if due[e].kind != NOTHING then
      fire(due[e], snapshot);
    end;
  end;

  if take then
    if input_group = 0 & !DEFER_LINK then
      schedule(LINK_DELAY, LINK, input_slot, 0);
    end;
    if input_group >= FIRST_END then
      if input_group = FIRST_END & DEFER_LINK then
        schedule(CHECK_DELAY, LINK, input_slot, 0);
      end;
      schedule(CHECK_DELAY, FLIT, input_slot, input_group - FIRST_END);
    end;
    if input_group = LAST_GROUP then
      schedule(CHECK_DELAY, FINISH, input_slot, 0);
      input_busy := false;
      input_slot := 1 - input_slot;
      input_group := 0;
    else
      input_group := input_group + 1;
    end;
  end;
end;

rule "idle cycle"
  true
==>
begin
  tick(false);
end;

rule "next group"
  input_busy
==>
begin
  tick(true);
end;

-- Start a codeword with every combination of contents
ruleset p: port_t; offset: 0..2; null: boolean; count: 1..FLITS; bad: 0..FLITS;
        fail: boolean; restart: boolean do
  rule "first group"
    !input_busy & !context[input_slot].busy
    & (null -> (count = FLITS & bad = FLITS & !fail))
    & (restart -> null)
  ==>
  begin
    word[input_slot].port := p;
    word[input_slot].first := (reference[p] + SEQ - 1 + offset) % SEQ;
    word[input_slot].null := null;
    word[input_slot].data_flits := count;
    word[input_slot].bad := bad;
    word[input_slot].fail := fail;
    word[input_slot].restart := restart;
    context[input_slot].busy := true;
    context[input_slot].failed := false;
    context[input_slot].dropped := false;
    context[input_slot].seen := 0;
    undefine context[input_slot].running;
    judge(input_slot);
    input_busy := true;
    tick(true);
  end;
end;

startstate
begin
  for p: port_t do
    table[p] := 0;
    reference[p] := 0;
  end;
  undefine word;
  for s: slot_t do
    undefine context[s];
    context[s].busy := false;
  end;
  for d := 0 to DEPTH - 1 do
    for e := 0 to EVENTS - 1 do
      pipe[d][e].kind := NOTHING;
      undefine pipe[d][e].slot;
      undefine pipe[d][e].flit;
    end;
  end;
  input_busy := false;
  input_slot := 0;
  input_group := 0;
end;

invariant "table follows the rules when the channel is empty"
  (!context[0].busy & !context[1].busy) -> table = reference;
