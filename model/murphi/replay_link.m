-- Replay protocol of one port

-- What the model leaves out: timing (every timer is a free event), the
-- cycle-level receive pipeline, other ports and their interleaving, the
-- window shares of the replay buffer, data from end 1, and the 256-number
-- space (SEQ is small, so wrong aliasing shows sooner)
const
  SEQ: 8;
  WINDOW: 3;
  GROUP: 2;
  CHAN: 2;
  DATA: 3;
  MAX_RESETS: 1;

type
  seq_t: 0..SEQ-1;
  end_t: 0..1;
  data_t: 0..DATA-1;
  slot_t: 0..GROUP-1;
  kind_t: enum { NONE, ACK, NAK, RESTART };

  flit_t: record
    is_null: boolean;
    num: seq_t;
    data: data_t;
    bad: boolean;
  end;

  link_t: record
    first: seq_t;
    kind: kind_t;
    ack_seq: seq_t;
    null: boolean;
    reply: boolean;
    tag: 0..MAX_RESETS;
  end;

  -- The tag and the stale mark do not exist on the link. They stand in for
  -- the wait of RETRY_TIMEOUT cycles after a reset, in which a port ignores
  -- restart requests and replies: a request that was on its way at the
  -- reset, and a reply to a request sent before the reset, are ignored.
  -- Ignoring a fresh codeword as well is covered by codeword loss.

  codeword_t: record
    link: link_t;
    flits: array [slot_t] of flit_t;
    stale: boolean;
  end;

  channel_t: record
    queue: array [0..CHAN-1] of codeword_t;
    count: 0..CHAN;
  end;

  port_t: record
    restarting: boolean;
    owe_reply: boolean;
    answered: boolean;
    answer_tag: 0..MAX_RESETS;
    next: seq_t;
    oldest: seq_t;
    buffer: array [seq_t] of data_t;
    replaying: boolean;
    replay_ptr: seq_t;
    group_count: 0..GROUP-1;
    group_next: seq_t;
    group_closing: boolean;
    building: codeword_t;
    owed: kind_t;
    owed_seq: seq_t;
    expected: seq_t;
  end;

var
  port: array [end_t] of port_t;
  chan: array [end_t] of channel_t;
  core_next: 0..DATA;
  last_delivered: -1..DATA-1;
  may_skip: boolean;
  resets: 0..MAX_RESETS;
  epoch: array [end_t] of 0..MAX_RESETS;

-- Sequence arithmetic
function plus(a: seq_t; b: 0..SEQ): seq_t;
begin
  return (a + b) % SEQ;
end;

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (b + SEQ - a) % SEQ;
end;

function outstanding(t: end_t): seq_t;
begin
  return distance(port[t].oldest, port[t].next);
end;

function above(first: seq_t; expected: seq_t): boolean;
begin
  return distance(expected, first) != 0 & distance(expected, first) < SEQ / 2;
end;

function below(first: seq_t; expected: seq_t): boolean;
begin
  return distance(expected, first) >= SEQ / 2;
end;

-- Ghost checks of the receiving core
procedure deliver(d: data_t);
begin
  assert last_delivered < d "flit delivered twice or out of order";
  assert may_skip | d = last_delivered + 1 "gap in the delivered flits";
  last_delivered := d;
  may_skip := false;
end;

procedure free_oldest(t: end_t);
begin
  assert outstanding(t) != 0 "free with no entry outstanding";
  assert port[t].buffer[port[t].oldest] <= last_delivered "entry freed before delivery";
  undefine port[t].buffer[port[t].oldest];
  port[t].oldest := plus(port[t].oldest, 1);
end;

-- Transmit output
procedure push(t: end_t);
begin
  assert chan[t].count < CHAN "channel overflow";
  chan[t].queue[chan[t].count] := port[t].building;
  chan[t].queue[chan[t].count].stale := false;
  chan[t].count := chan[t].count + 1;
  undefine port[t].building;
  undefine port[t].group_next;
  port[t].group_count := 0;
  port[t].group_closing := false;
end;

procedure emit(t: end_t; f: flit_t);
begin
  port[t].building.flits[port[t].group_count] := f;
  if port[t].group_count = GROUP - 1 then
    push(t);
  else
    port[t].group_count := port[t].group_count + 1;
  end;
end;

procedure emit_null(t: end_t);
var f: flit_t;
begin
  undefine f;
  f.is_null := true;
  f.bad := false;
  emit(t, f);
end;

procedure emit_entry(t: end_t; n: seq_t);
var f: flit_t;
begin
  if port[t].group_count = 0 then
    port[t].building.link.first := n;
    port[t].building.link.kind := port[t].owed;
    if port[t].owed = NONE then
      undefine port[t].building.link.ack_seq;
    else
      port[t].building.link.ack_seq := port[t].owed_seq;
    end;
    port[t].building.link.null := false;
    port[t].building.link.reply := false;
    undefine port[t].building.link.tag;
    port[t].owed := NONE;
    undefine port[t].owed_seq;
  end;
  f.is_null := false;
  f.num := n;
  f.data := port[t].buffer[n];
  f.bad := false;
  assert port[t].group_count = 0 | port[t].group_next = n "flit out of its group's numbering";
  port[t].group_next := plus(n, 1);
  emit(t, f);
end;

procedure null_codeword(t: end_t; kind: kind_t; ack_seq: seq_t; reply: boolean);
var i: 0..GROUP;
begin
  undefine port[t].building.link.tag;
  if kind = RESTART then
    port[t].building.link.tag := reply ? port[t].answer_tag : epoch[t];
  end;
  port[t].building.link.first := 0;
  port[t].building.link.kind := kind;
  port[t].building.link.ack_seq := ack_seq;
  port[t].building.link.null := true;
  port[t].building.link.reply := reply;
  for i := 0 to GROUP - 1 do
    emit_null(t);
  end;
end;

-- Number reset of the restart handshake
procedure reset_numbers(t: end_t);
begin
  port[t].next := 0;
  port[t].oldest := 0;
  undefine port[t].buffer;
  port[t].replaying := false;
  undefine port[t].replay_ptr;
  port[t].expected := 0;
  port[t].owed := NONE;
  undefine port[t].owed_seq;
  if port[t].group_count != 0 then
    port[t].group_closing := true;
  end;
  may_skip := true;
end;

procedure start_replay(t: end_t; n: seq_t);
begin
  if outstanding(t) = 0 then
    port[t].replaying := false;
    undefine port[t].replay_ptr;
  else
    port[t].replaying := true;
    port[t].replay_ptr := n;
  end;
end;

procedure owe(r: end_t; kind: kind_t; n: seq_t);
begin
  port[r].owed := kind;
  port[r].owed_seq := n;
end;

-- Peer fields, applied at the end of a corrected codeword
procedure apply_peer(r: end_t; l: link_t; stale: boolean);
var offset: seq_t;
begin
  if l.kind = RESTART then
    if stale then
      return;
    end;

    -- Requests: a restarting port only answers, a running port also resets
    if !l.reply then
      port[r].answer_tag := l.tag;
      port[r].owe_reply := true;
      if !port[r].restarting then
        reset_numbers(r);
      end;
      port[r].answered := true;

    -- Replies: only the answer to this restart's own request resumes
    elsif port[r].restarting then
      if l.tag = epoch[r] then
        reset_numbers(r);
        port[r].restarting := false;
        owe(r, ACK, SEQ - 1);
      end;
    elsif port[r].owed = NONE then
      owe(r, ACK, plus(port[r].expected, SEQ - 1));
    end;
    return;
  end;

  port[r].answered := false;
  if l.kind != NONE & !port[r].restarting then
    offset := distance(port[r].oldest, l.ack_seq);
    if l.kind = ACK then
      if offset < outstanding(r) then
        while port[r].oldest != plus(l.ack_seq, 1) do
          free_oldest(r);
        end;
      else
        assert offset = SEQ - 1 "ack outside the window";
      end;
    else
      assert offset <= outstanding(r) "nak outside the window";
      while port[r].oldest != l.ack_seq do
        free_oldest(r);
      end;
      start_replay(r, l.ack_seq);
    end;
  end;
end;

-- Receive rules; fail_at < GROUP makes flits from fail_at on uncorrectable
procedure receive(r: end_t; cw: codeword_t; fail_at: 0..GROUP; bad_slot: 0..GROUP);
var
  failed: boolean;
  index: 0..GROUP;
  n: seq_t;
  f: flit_t;
begin
  if fail_at = 0 then
    if !port[r].restarting then
      owe(r, NAK, port[r].expected);
    end;
    return;
  end;

  -- Any data codeword ends the wait for the peer's first normal codeword
  if !cw.link.null then
    port[r].answered := false;
  end;

  if !port[r].restarting & !cw.link.null then
    if above(cw.link.first, port[r].expected) then
      owe(r, NAK, port[r].expected);
    else
      failed := false;
      index := 0;
      for j: slot_t do
        f := cw.flits[j];
        if j >= fail_at then
          failed := true;
        elsif !f.is_null then
          n := plus(cw.link.first, index);
          index := index + 1;
          if !below(n, port[r].expected) & !failed then
            if f.bad | j = bad_slot | f.num != n then
              failed := true;
            else
              deliver(f.data);
              port[r].expected := plus(port[r].expected, 1);
            end;
          end;
        end;
      end;
      if failed then
        owe(r, NAK, port[r].expected);
      else
        owe(r, ACK, plus(port[r].expected, SEQ - 1));
      end;
    end;
  end;

  if fail_at = GROUP then
    apply_peer(r, cw.link, cw.stale);
  end;
end;

procedure pop(t: end_t);
begin
  for i := 0 to CHAN - 2 do
    chan[t].queue[i] := chan[t].queue[i + 1];
  end;
  undefine chan[t].queue[CHAN - 1];
  chan[t].count := chan[t].count - 1;
end;

ruleset t: end_t do

  -- Core offers a new flit
  rule "send new flit"
    t = 0 & core_next < DATA & !port[t].restarting & !port[t].owe_reply
    & !port[t].answered
    & !port[t].replaying
    & outstanding(t) < WINDOW & !port[t].group_closing
    & (port[t].group_count = 0 | port[t].group_next = port[t].next)
    & chan[t].count < CHAN
  ==>
  begin
    port[t].buffer[port[t].next] := core_next;
    core_next := core_next + 1;
    emit_entry(t, port[t].next);
    port[t].next := plus(port[t].next, 1);
  end;

  -- Replay one flit, closing a group whose numbers would not follow
  rule "replay step"
    port[t].replaying & !port[t].owe_reply & !port[t].answered & chan[t].count < CHAN
  ==>
  var n: seq_t;
  begin
    n := port[t].replay_ptr;
    if distance(port[t].oldest, n) >= outstanding(t) then
      n := port[t].oldest;
    end;
    if outstanding(t) = 0 then
      port[t].replaying := false;
      undefine port[t].replay_ptr;
    elsif port[t].group_count != 0 & (port[t].group_closing | port[t].group_next != n) then
      emit_null(t);
    else
      emit_entry(t, n);
      if plus(n, 1) = port[t].next then
        port[t].replaying := false;
        undefine port[t].replay_ptr;
      else
        port[t].replay_ptr := plus(n, 1);
      end;
    end;
  end;

  rule "group wait closes the group"
    port[t].group_count != 0 & chan[t].count < CHAN
  ==>
  begin
    while port[t].group_count != 0 do
      emit_null(t);
    end;
  end;

  rule "owed verdict in a null codeword"
    port[t].group_count = 0 & port[t].owed != NONE & !port[t].restarting
    & !port[t].owe_reply & chan[t].count < CHAN
  ==>
  begin
    null_codeword(t, port[t].owed, port[t].owed_seq, false);
    port[t].owed := NONE;
    undefine port[t].owed_seq;
  end;

  rule "restart request"
    port[t].restarting & port[t].group_count = 0 & chan[t].count < CHAN
  ==>
  begin
    null_codeword(t, RESTART, 0, false);
  end;

  rule "restart reply"
    port[t].owe_reply & port[t].group_count = 0
    & chan[t].count < CHAN
  ==>
  begin
    null_codeword(t, RESTART, 0, true);
    port[t].owe_reply := false;
  end;

  rule "repeat restart reply"
    port[t].answered & !port[t].owe_reply & port[t].group_count = 0
    & chan[t].count < CHAN
  ==>
  begin
    null_codeword(t, RESTART, 0, true);
  end;

  rule "retry timeout"
    !port[t].restarting & !port[t].replaying & outstanding(t) != 0
  ==>
  begin
    start_replay(t, port[t].oldest);
  end;

  rule "reset"
    resets < MAX_RESETS
  ==>
  begin
    resets := resets + 1;
    epoch[t] := resets;
    for i := 0 to CHAN - 1 do
      if i < chan[1 - t].count then
        chan[1 - t].queue[i].stale := true;
      end;
    end;
    reset_numbers(t);
    port[t].restarting := true;
    port[t].owe_reply := false;
    port[t].answered := false;
    undefine port[t].building;
    undefine port[t].group_next;
    port[t].group_count := 0;
    port[t].group_closing := false;
  end;

  -- Receive the head of the other end's channel, with or without a fault
  --
  -- Nothing else reads a channel, so a fault at the head covers a fault at
  -- any earlier point.
  ruleset fail_at: 0..GROUP do
    ruleset bad_slot: 0..GROUP do
      rule "receive"
        chan[1 - t].count != 0
        & (fail_at = GROUP | bad_slot = GROUP)
        & (fail_at = 0 -> bad_slot = GROUP)
        & (chan[1 - t].queue[0].link.null -> (fail_at = 0 | fail_at = GROUP) & bad_slot = GROUP)
      ==>
      var cw: codeword_t;
      begin
        cw := chan[1 - t].queue[0];
        pop(1 - t);
        receive(t, cw, fail_at, bad_slot);
      end;
    end;
  end;

  rule "lose a codeword"
    chan[1 - t].count != 0
  ==>
  begin
    pop(1 - t);
  end;

end;

startstate
begin
  for t: end_t do
    port[t].restarting := false;
    port[t].owe_reply := false;
    port[t].answered := false;
    port[t].next := 0;
    port[t].oldest := 0;
    undefine port[t].buffer;
    port[t].replaying := false;
    undefine port[t].replay_ptr;
    port[t].group_count := 0;
    undefine port[t].group_next;
    port[t].group_closing := false;
    undefine port[t].building;
    port[t].owed := NONE;
    undefine port[t].owed_seq;
    port[t].expected := 0;
    chan[t].count := 0;
    undefine chan[t].queue;
  end;
  core_next := 0;
  last_delivered := -1;
  may_skip := false;
  resets := 0;
  for t: end_t do
    epoch[t] := 0;
    undefine port[t].answer_tag;
  end;
end;

invariant "window bound"
  outstanding(0) <= WINDOW;

liveness "link drains"
  core_next = DATA & outstanding(0) = 0
  & !port[0].restarting & !port[1].restarting;
