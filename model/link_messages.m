-- Phobos-LL link protocol at message level, both ends over two in-order channels
--
-- Left out: transaction packets flow one way only (the other end sends TRET, PRET and IRTRY),
-- SEQ and pointers count modulo 3, channels hold two messages, and the retry timer expires
-- only once the answer to the last burst has arrived or been corrupted. Packets are whole
-- messages, so flit framing, lanes, group splits and latency are left to retry_pipeline.m and
-- the reference model. An IRTRY message is one burst group, or both groups of a burst, and an
-- INIT message is one INIT group. Channels corrupt (a corruption may swallow the next message,
-- as a misframed header does, or only the second group of a burst) but never lose a message
-- silently. A run of NULL flits long enough for a timer expiry is one GAP message. INIT_GUARD
-- is modelled by its effect: it covers every INIT flit sent within one round trip of the event
-- that starts it.
--
-- Payload is free data, so a transaction packet seen in error abort may hold a group that passes
-- as a burst group or an INIT group of any kind, pointer or flag. It lies between the group of
-- the packet's header and the group of its tail, which never pass. SINGLE_FLIT 1, 2 and 3 let
-- every single good IRTRY or INIT flit act in error abort, with payload that looks like a
-- ClearErrorAbort, an INIT or a StartRetry flit, and the check must then fail.
--
-- CONFIG 0 checks up to two faults while both ends are up, CONFIG 1 a reset followed by at
-- most one fault, both with bursts of one message, and CONFIG 2 the return to idle after one
-- fault or one reset, with bursts of two messages.

const
  INPUT_FLITS: 2;
  RETRY_FLITS: 3;
  SEQ_COUNT: 3;
  MAX_LENGTH: 2;
  CHANNEL_DEPTH: 2;
  RETRY_LIMIT: 2;
  CONFIG: 0;
  SINGLE_FLIT: 0;
  BURST: CONFIG = 2 ? 2 : 1;
  BURST_GROUPS: 2 / BURST;
  FAULT_BUDGET: CONFIG = 2 ? 1 : 2;
  RESET_BUDGET: CONFIG = 0 ? 0 : 1;
  IDLE_CHECK: CONFIG = 2;
  TAG_COUNT: 2;
  EPOCH_COUNT: 2;

type
  EndId: 0..1;
  SeqValue: 0..SEQ_COUNT-1;
  Pointer: 0..RETRY_FLITS-1;
  Length: 1..MAX_LENGTH;
  Flits: 0..RETRY_FLITS;
  Tokens: 0..INPUT_FLITS;
  Tag: 0..TAG_COUNT-1;
  Epoch: 0..EPOCH_COUNT-1;

  Kind: enum { INIT, PACKET, TRET, PRET, IRTRY, CORRUPT, GAP };
  Look: enum { NO_LOOK, LOOK_CLEAR, LOOK_INIT, LOOK_START_RETRY, LOOK_BOTH };

  Message: record
    kind: Kind;
    flag_a: boolean;
    flag_b: boolean;
    seq: SeqValue;
    frp: Pointer;
    rrp: Pointer;
    rtc: Tokens;
    length: Length;
    tag: Tag;
    epoch: Epoch;
    stale: boolean;
    old: boolean;
    guarded: boolean;
    from_init: boolean;
    torn: boolean;
  end;

  Channel: record
    count: 0..CHANNEL_DEPTH;
    slot: array [0..CHANNEL_DEPTH-1] of Message;
  end;

  Entry: record
    transaction: boolean;
    length: Length;
    rtc: Tokens;
  end;

  LinkState: enum { STEP1, STEP2, UP };
  TxMode: enum { NEW_TRAFFIC, CLEAR_BURST, REPLAY };

  EndState: record
    link: LinkState;
    init_set_received: boolean;
    init_set_sent: boolean;
    epoch: Epoch;
    peer_epoch: Epoch;

    tx_seq: SeqValue;
    tx_frp: Pointer;
    entries: 0..RETRY_FLITS;
    entry: array [0..RETRY_FLITS-1] of Entry;
    used: Flits;
    credits: Tokens;
    owed: Tokens;
    rrp_sent: Pointer;
    tx_mode: TxMode;
    burst_left: 0..BURST;
    both_flags: boolean;
    replay_index: 0..RETRY_FLITS;
    next_tag: Tag;
    last_start_retry: boolean;

    rx_seq: SeqValue;
    rx_frp: Pointer;
    buffered: Tokens;
    expected_tag: Tag;
    abort: boolean;
    prior_start_retry: boolean;
    prior_clear_abort: boolean;
    prior_init: boolean;
    start_retry_request: boolean;
    start_retry_left: 0..BURST;
    timer: boolean;
    attempts: 0..RETRY_LIMIT;
    in_run: boolean;
    stale_out: boolean;
    guard: boolean;
    echo: boolean;
  end;

var
  side: array [EndId] of EndState;
  wire: array [EndId] of Channel;
  faults_left: 0..FAULT_BUDGET;
  resets_left: 0..RESET_BUDGET;

-- pointer arithmetic
function ack_pointer(e: EndState): Pointer;
begin
  return (e.tx_frp + RETRY_FLITS - (e.used % RETRY_FLITS)) % RETRY_FLITS;
end;

function entry_frp(e: EndState; k: 0..RETRY_FLITS-1): Pointer;
var position: 0..RETRY_FLITS*MAX_LENGTH;
begin
  position := ack_pointer(e);
  for j: 0..RETRY_FLITS-1 do
    if j <= k then
      position := (position + e.entry[j].length) % RETRY_FLITS;
    endif;
  endfor;
  return position;
end;

function entry_seq(e: EndState; k: 0..RETRY_FLITS-1): SeqValue;
begin
  return (e.tx_seq + SEQ_COUNT * 2 - (e.entries - 1 - k)) % SEQ_COUNT;
end;

function entry_tag(e: EndState; k: 0..RETRY_FLITS-1): Tag;
var later: 0..RETRY_FLITS;
begin
  later := 0;
  for j: 0..RETRY_FLITS-1 do
    if j >= k & j < e.entries & e.entry[j].transaction then
      later := later + 1;
    endif;
  endfor;
  return (e.next_tag + TAG_COUNT * 2 - later) % TAG_COUNT;
end;

-- Entries whose flits come before pointer p, or -1 when p is no entry boundary.
function entries_before(e: EndState; p: Pointer): -1..RETRY_FLITS;
var offset: 0..RETRY_FLITS;
var sum: 0..RETRY_FLITS*MAX_LENGTH;
begin
  offset := (p + RETRY_FLITS - ack_pointer(e)) % RETRY_FLITS;
  if offset = 0 then
    return 0;
  endif;
  sum := 0;
  for k: 0..RETRY_FLITS-1 do
    if k < e.entries & sum < offset then
      sum := sum + e.entry[k].length;
      if sum = offset then
        return k + 1;
      endif;
    endif;
  endfor;
  return -1;
end;

-- channel handling
procedure push(var c: Channel; m: Message);
begin
  assert c.count < CHANNEL_DEPTH "channel overflow";
  c.slot[c.count] := m;
  c.count := c.count + 1;
end;

procedure pop(var c: Channel);
begin
  for k: 0..CHANNEL_DEPTH-2 do
    if k + 1 < c.count then
      c.slot[k] := c.slot[k + 1];
    endif;
  endfor;
  c.count := c.count - 1;
  undefine c.slot[c.count];
end;

procedure blank(var m: Message; kind: Kind; e: EndState);
begin
  undefine m;
  m.kind := kind;
  m.epoch := e.epoch;
  m.stale := e.stale_out;
  m.old := false;
  m.guarded := e.echo;
  m.from_init := kind = INIT;
  m.torn := false;
end;

procedure corrupt(var m: Message);
var kept: Message;
begin
  kept := m;
  undefine m;
  m.kind := CORRUPT;
  m.epoch := kept.epoch;
  m.stale := kept.stale;
  m.old := kept.old;
  m.guarded := kept.guarded;
  m.from_init := kept.from_init;
end;

-- link clear
-- A new epoch starts only when an end that was up clears, since a down end holds nothing.
procedure clear_end(var e: EndState; step: LinkState);
var epoch: Epoch;
begin
  epoch := e.link = UP ? (e.epoch + 1) % EPOCH_COUNT : e.epoch;
  undefine e;
  e.link := step;
  e.init_set_received := false;
  e.init_set_sent := false;
  e.epoch := epoch;
  e.tx_seq := 0;
  e.tx_frp := 0;
  e.entries := 0;
  e.used := 0;
  e.credits := 0;
  e.owed := 0;
  e.rrp_sent := 0;
  e.tx_mode := NEW_TRAFFIC;
  e.burst_left := 0;
  e.both_flags := false;
  e.replay_index := 0;
  e.next_tag := 0;
  e.last_start_retry := false;
  e.rx_seq := 0;
  e.rx_frp := 0;
  e.buffered := 0;
  e.expected_tag := 0;
  e.abort := false;
  e.prior_start_retry := false;
  e.prior_clear_abort := false;
  e.prior_init := false;
  e.start_retry_request := false;
  e.start_retry_left := 0;
  e.timer := false;
  e.attempts := 0;
  e.in_run := false;
  e.stale_out := false;
  e.guard := false;
  e.echo := false;
end;

procedure check_up(var e: EndState);
begin
  if e.link = STEP2 & e.init_set_received & e.init_set_sent then
    e.link := UP;
    e.credits := INPUT_FLITS;
  endif;
end;

-- retry buffer release up to pointer p
procedure release(var e: EndState; p: Pointer);
var freed: -1..RETRY_FLITS;
begin
  freed := entries_before(e, p);
  if freed < 0 then
    error "acknowledged pointer inside a packet or outside the retry buffer";
  endif;
  for k: 0..RETRY_FLITS-1 do
    if k < freed then
      e.used := e.used - e.entry[k].length;
    endif;
  endfor;
  for k: 0..RETRY_FLITS-1 do
    if k + freed < e.entries then
      e.entry[k] := e.entry[k + freed];
    elsif k < e.entries then
      undefine e.entry[k];
    endif;
  endfor;
  e.entries := e.entries - freed;
  if e.tx_mode = REPLAY then
    if e.replay_index <= freed then
      e.replay_index := 0;
    else
      e.replay_index := e.replay_index - freed;
    endif;
    if e.replay_index >= e.entries then
      e.tx_mode := NEW_TRAFFIC;
      e.replay_index := 0;
    endif;
  endif;
end;

procedure enter_abort(var e: EndState);
begin
  e.abort := true;
  e.start_retry_request := true;
  e.timer := false;
  e.attempts := 1;
  e.in_run := false;
end;

procedure take_credits(var e: EndState; rtc: Tokens);
begin
  if e.credits + rtc > INPUT_FLITS then
    error "returned tokens exceed the input buffer";
  endif;
  e.credits := e.credits + rtc;
end;

procedure send_irtry(var e: EndState; var c: Channel; start_retry: boolean; clear_abort: boolean);
var m: Message;
begin
  blank(m, IRTRY, e);
  m.flag_a := start_retry;
  m.flag_b := clear_abort;
  m.rrp := e.rx_frp;
  push(c, m);
  e.rrp_sent := e.rx_frp;
  e.last_start_retry := start_retry;
end;

-- transmitter: what one end sends next, offer = 0 means no transaction packet offered
function tx_has_work(e: EndState; offer: 0..MAX_LENGTH): boolean;
var limit: Flits;
begin
  if e.link != UP then
    return true;
  endif;
  if e.start_retry_left > 0 | e.start_retry_request | e.tx_mode != NEW_TRAFFIC then
    return true;
  endif;
  limit := RETRY_FLITS - 1;
  if offer > 0 & e.credits >= offer & e.used + offer <= limit then
    return true;
  endif;
  if e.owed > 0 & e.used + 1 <= limit then
    return true;
  endif;
  return e.rrp_sent != e.rx_frp;
end;

procedure transmit(var e: EndState; var c: Channel; offer: 0..MAX_LENGTH);
var m: Message;
var limit: Flits;
var rtc: Tokens;
begin
  limit := RETRY_FLITS - 1;

  -- initialization
  if e.link != UP then
    blank(m, INIT, e);
    m.flag_a := e.link = STEP2;
    push(c, m);
    if m.flag_a then
      e.init_set_sent := true;
      check_up(e);
    endif;
    return;
  endif;

  -- own StartRetry burst under way
  if e.start_retry_left > 0 then
    send_irtry(e, c, true, false);
    e.start_retry_left := e.start_retry_left - 1;
    if e.start_retry_left = 0 then
      e.timer := true;
    endif;
    return;
  endif;

  -- The far end takes StartRetry flits without a gap between them as one run, so a new
  -- StartRetry burst waits for a gap after the last one.
  if e.start_retry_request & e.last_start_retry
     & (e.tx_mode = NEW_TRAFFIC | e.tx_mode = CLEAR_BURST & e.burst_left = BURST) then
    blank(m, GAP, e);
    push(c, m);
    e.last_start_retry := false;
    return;
  endif;

  -- ClearErrorAbort burst, carrying the own StartRetry burst when that is due
  if e.tx_mode = CLEAR_BURST then
    if e.burst_left = BURST then
      e.both_flags := e.start_retry_request;
      e.start_retry_request := false;
    endif;
    send_irtry(e, c, e.both_flags, true);
    e.burst_left := e.burst_left - 1;
    if e.burst_left = 0 then
      if e.both_flags then
        e.timer := true;
      endif;
      e.both_flags := false;
      if e.entries > 0 then
        e.tx_mode := REPLAY;
        e.replay_index := 0;
      else
        e.tx_mode := NEW_TRAFFIC;
      endif;
    endif;
    return;
  endif;

  -- own StartRetry burst, outside a replay
  if e.start_retry_request & e.tx_mode = NEW_TRAFFIC then
    e.start_retry_request := false;
    e.start_retry_left := BURST - 1;
    send_irtry(e, c, true, false);
    if e.start_retry_left = 0 then
      e.timer := true;
    endif;
    return;
  endif;
  e.last_start_retry := false;

  -- replay
  if e.tx_mode = REPLAY then
    alias entry: e.entry[e.replay_index] do
      blank(m, entry.transaction ? PACKET : TRET, e);
      m.seq := entry_seq(e, e.replay_index);
      m.frp := entry_frp(e, e.replay_index);
      m.rrp := e.rx_frp;
      m.rtc := entry.rtc;
      m.length := entry.length;
      if entry.transaction then
        m.tag := entry_tag(e, e.replay_index);
      endif;
    endalias;
    push(c, m);
    e.rrp_sent := e.rx_frp;
    e.replay_index := e.replay_index + 1;
    if e.replay_index = e.entries then
      e.tx_mode := NEW_TRAFFIC;
      e.replay_index := 0;
    endif;
    return;
  endif;

  -- new traffic
  if offer > 0 & e.credits >= offer & e.used + offer <= limit
  | e.owed > 0 & e.used + 1 <= limit then
    rtc := e.owed;
    e.owed := 0;
    e.tx_seq := (e.tx_seq + 1) % SEQ_COUNT;
    if offer > 0 & e.credits >= offer & e.used + offer <= limit then
      blank(m, PACKET, e);
      m.length := offer;
      m.tag := e.next_tag;
      e.next_tag := (e.next_tag + 1) % TAG_COUNT;
      e.credits := e.credits - offer;
    else
      blank(m, TRET, e);
      m.length := 1;
    endif;
    e.tx_frp := (e.tx_frp + m.length) % RETRY_FLITS;
    m.seq := e.tx_seq;
    m.frp := e.tx_frp;
    m.rrp := e.rx_frp;
    m.rtc := rtc;
    e.entry[e.entries].transaction := m.kind = PACKET;
    e.entry[e.entries].length := m.length;
    e.entry[e.entries].rtc := rtc;
    e.entries := e.entries + 1;
    e.used := e.used + m.length;
    push(c, m);
    e.rrp_sent := e.rx_frp;
    return;
  endif;

  blank(m, PRET, e);
  m.rrp := e.rx_frp;
  push(c, m);
  e.rrp_sent := e.rx_frp;
end;

-- Replay request with pointer p. A ClearErrorAbort burst under way is sent to its end, and the
-- replay then starts from p.
procedure serve_start_retry(var e: EndState; p: Pointer);
begin
  release(e, p);
  if e.tx_mode != CLEAR_BURST then
    e.tx_mode := CLEAR_BURST;
    e.burst_left := BURST;
  endif;
  e.replay_index := 0;
end;

-- INIT while up, which clears the link unless the link-up guard covers it
procedure init_while_up(var e: EndState; m: Message; payload: boolean);
begin
  if !m.flag_a then
    assert !payload "link cleared by a packet's payload";
    clear_end(e, STEP2);
    e.peer_epoch := m.epoch;
  elsif !e.guard then
    assert !payload "link cleared by a packet's payload";
    -- the far end is still down, so it counts as an INIT with FLAG_A = 1 received at step 3
    clear_end(e, STEP2);
    e.peer_epoch := m.epoch;
    e.init_set_received := true;
  endif;
end;

procedure forget_groups(var e: EndState);
begin
  e.prior_start_retry := false;
  e.prior_clear_abort := false;
  e.prior_init := false;
end;

procedure end_abort(var e: EndState);
begin
  e.abort := false;
  e.start_retry_request := false;
  e.timer := false;
  e.attempts := 0;
  forget_groups(e);
end;

-- receiver, up and not in error abort: one message or burst group
procedure receive_up(var e: EndState; m: Message; forged: boolean);
var ok: boolean;
begin
  switch m.kind
  case INIT:
    init_while_up(e, m, false);
  case IRTRY:
    if m.flag_a then
      if !e.in_run then
        e.in_run := true;
        serve_start_retry(e, m.rrp);
      endif;
    else
      e.in_run := false;
      release(e, m.rrp);
    endif;
  case CORRUPT:
    enter_abort(e);
  case GAP:
    e.in_run := false;
  case PACKET, TRET:
    e.in_run := false;
    ok := m.seq = (e.rx_seq + 1) % SEQ_COUNT & m.frp = (e.rx_frp + m.length) % RETRY_FLITS;
    if m.kind = PACKET & e.buffered + m.length > INPUT_FLITS then
      ok := false;
    endif;
    if !ok then
      enter_abort(e);
      return;
    endif;
    e.rx_seq := m.seq;
    e.rx_frp := m.frp;
    if m.kind = PACKET then
      assert !forged "packet delivered that the far end never sent";
      assert m.epoch = e.peer_epoch "packet from another session delivered";
      assert m.tag = e.expected_tag "packet delivered out of order, twice or changed";
      e.expected_tag := (e.expected_tag + 1) % TAG_COUNT;
      e.buffered := e.buffered + m.length;
    endif;
    take_credits(e, m.rtc);
    release(e, m.rrp);
  case PRET:
    e.in_run := false;
    release(e, m.rrp);
  endswitch;
end;

-- receiver in error abort: a group that is not a burst or INIT group
procedure abort_other(var e: EndState; m: Message);
begin
  forget_groups(e);
  if m.kind != CORRUPT then
    e.in_run := false;
  endif;
end;

-- receiver in error abort: a burst or INIT group, which acts only as the second of two
-- consecutive groups of its kind (or alone under SINGLE_FLIT)
procedure abort_group(var e: EndState; m: Message; payload: boolean);
var start_retry: boolean;
var clear_abort: boolean;
var init_group: boolean;
begin
  start_retry := m.kind = IRTRY & m.flag_a;
  clear_abort := m.kind = IRTRY & m.flag_b;
  init_group := m.kind = INIT;

  if init_group & (e.prior_init | SINGLE_FLIT > 0) then
    init_while_up(e, m, payload);
    if e.link != UP then
      return;
    endif;
  endif;

  if start_retry then
    if (e.prior_start_retry | SINGLE_FLIT > 0) & !e.in_run then
      e.in_run := true;
      serve_start_retry(e, m.rrp);
    endif;
  else
    e.in_run := false;
  endif;

  if clear_abort & (e.prior_clear_abort | SINGLE_FLIT > 0) then
    end_abort(e);
  else
    e.prior_start_retry := start_retry;
    e.prior_clear_abort := clear_abort;
    e.prior_init := init_group;
  endif;
end;

procedure receive_group(var e: EndState; m: Message);
begin
  if !e.abort then
    receive_up(e, m, false);
  elsif m.kind = IRTRY | m.kind = INIT then
    abort_group(e, m, false);
  else
    abort_other(e, m);
  endif;
end;

-- receiver: one message at the head of the channel, with a packet's payload seen as look
procedure receive(var e: EndState; var c: Channel; look: Look; detail: Pointer);
var m: Message;
var copy: Message;
begin
  m := c.slot[0];
  pop(c);

  -- new far-end INIT heard
  if m.kind = INIT & !m.flag_a & !m.old then
    e.stale_out := false;
  endif;

  -- while down only INIT flits count
  if e.link != UP then
    if m.kind = INIT & !m.stale then
      e.peer_epoch := m.epoch;
      if e.link = STEP1 then
        e.link := STEP2;
      endif;
      -- FLAG_A = 0 cancels an earlier FLAG_A = 1, since the far end has been reset in between
      e.init_set_received := m.flag_a;
      check_up(e);
    endif;
    return;
  endif;

  -- burst groups, the second one maybe corrupted
  if m.kind = IRTRY then
    for group: 1..BURST_GROUPS do
      receive_group(e, m);
    endfor;
    if m.torn then
      copy := m;
      corrupt(copy);
      receive_group(e, copy);
    endif;
    return;
  endif;

  -- payload in error abort: the header's group, a group that passes as look, the tail's group
  if e.abort & look != NO_LOOK then
    abort_other(e, m);
    copy := m;
    copy.kind := look = LOOK_INIT ? INIT : IRTRY;
    copy.flag_a := look = LOOK_INIT ? detail = 1 : look = LOOK_START_RETRY | look = LOOK_BOTH;
    copy.flag_b := look = LOOK_CLEAR | look = LOOK_BOTH;
    copy.rrp := detail;
    abort_group(e, copy, true);
    if e.link != UP then
      return;
    endif;
    if e.abort then
      abort_other(e, m);
    else
      -- framing restarts after the look-alike, and the next payload flit happens to pass as a
      -- single-flit transaction packet that follows the last good one
      copy := m;
      copy.length := 1;
      copy.seq := (e.rx_seq + 1) % SEQ_COUNT;
      copy.frp := (e.rx_frp + 1) % RETRY_FLITS;
      copy.rrp := ack_pointer(e);
      copy.rtc := 0;
      receive_up(e, copy, true);
    endif;
    return;
  endif;

  receive_group(e, m);
end;

-- The timer expires only once the far end's answer to the last burst has arrived or been lost.
function response_settled(i: EndId): boolean;
begin
  if side[1 - i].tx_mode = CLEAR_BURST then
    return false;
  endif;
  for k: 0..CHANNEL_DEPTH-1 do
    if k < wire[i].count & wire[i].slot[k].kind = IRTRY & wire[i].slot[k].flag_a then
      return false;
    endif;
    if k < wire[1 - i].count & wire[1 - i].slot[k].kind = IRTRY & wire[1 - i].slot[k].flag_b then
      return false;
    endif;
  endfor;
  return true;
end;

-- After its own reset or clear an end sends INIT with FLAG_A = 0 and ignores INIT flits for
-- well over the round trip, so every far-end flit sent before the far end received a good new
-- INIT is stale.
procedure start_hold(i: EndId);
begin
  for k: 0..CHANNEL_DEPTH-1 do
    if k < wire[1 - i].count then
      wire[1 - i].slot[k].stale := true;
    endif;
    if k < wire[i].count then
      wire[i].slot[k].old := true;
    endif;
  endfor;
  side[1 - i].stale_out := true;
end;

-- After link-up an end ignores INIT flits with FLAG_A = 1 for longer than the round trip, so
-- the guard covers every far-end flit sent before the far end received the first flits that
-- followed link-up.
procedure start_guard(i: EndId);
begin
  side[i].guard := true;
  side[1 - i].echo := true;
  for k: 0..CHANNEL_DEPTH-1 do
    if k < wire[1 - i].count then
      wire[1 - i].slot[k].guarded := true;
    endif;
  endfor;
end;

function guard_covers(i: EndId): boolean;
begin
  if side[1 - i].echo then
    return true;
  endif;
  for k: 0..CHANNEL_DEPTH-1 do
    if k < wire[1 - i].count & wire[1 - i].slot[k].guarded then
      return true;
    endif;
  endfor;
  return false;
end;

-- rules
function fault_possible(): boolean;
begin
  return faults_left > RESET_BUDGET - resets_left & (CONFIG != 1 | resets_left = 0)
       & (CONFIG != 0 | side[0].link = UP & side[1].link = UP);
end;

ruleset i: EndId; offer: 0..MAX_LENGTH do
  rule "transmit"
    wire[i].count < CHANNEL_DEPTH & tx_has_work(side[i], offer)
    & (offer = 0 | side[i].link = UP & i = 0)
  ==>
  var was_up: boolean;
  begin
    was_up := side[i].link = UP;
    transmit(side[i], wire[i], offer);
    if !was_up & side[i].link = UP then
      start_guard(i);
    endif;
  end;
endruleset;

ruleset i: EndId do
  rule "receive"
    wire[1 - i].count > 0
  ==>
  var was_up: boolean;
  begin
    was_up := side[i].link = UP;
    receive(side[i], wire[1 - i], NO_LOOK, 0);
    if !was_up & side[i].link = UP then
      start_guard(i);
    endif;
  end;
endruleset;

-- Payload is seen as link-layer flits only by a receiver in error abort. The two-group rule is
-- tried with a group that passes as a burst group of both kinds and with INIT groups, and
-- SINGLE_FLIT 1 to 3 each try one look. The detail is the RRP of an IRTRY look-alike or the
-- FLAG_A of an INIT one.
function look_possible(look: Look; detail: Pointer): boolean;
begin
  switch SINGLE_FLIT
  case 0: return look = LOOK_BOTH | look = LOOK_INIT & detail <= 1;
  case 1: return look = LOOK_CLEAR & detail = 0;
  case 2: return look = LOOK_INIT & detail <= 1;
  else return look = LOOK_START_RETRY;
  endswitch;
end;

ruleset i: EndId; look: Look; detail: Pointer do
  rule "receive a packet whose payload looks like link-layer flits"
    side[i].abort & wire[1 - i].count > 0 & wire[1 - i].slot[0].kind = PACKET & side[i].link = UP
    & look_possible(look, detail)
  ==>
  begin
    receive(side[i], wire[1 - i], look, detail);
  end;
endruleset;

ruleset i: EndId do
  -- The far end's first flits after link-up have arrived once its last INIT has, unless that
  -- INIT had FLAG_A = 1 and this end has still to answer it.
  rule "far end link-up heard"
    side[i].echo & side[1 - i].link = UP & !(side[i].link != UP & side[i].init_set_received)
    & forall k: 0..CHANNEL_DEPTH-1 do k >= wire[1 - i].count | !wire[1 - i].slot[k].from_init endforall
  ==>
  begin
    side[i].echo := false;
  end;

  rule "link-up guard ends"
    side[i].link = UP & side[i].guard & !guard_covers(i)
  ==>
  begin
    side[i].guard := false;
  end;

  rule "transaction layer takes a flit"
    side[i].link = UP & side[i].buffered > 0
  ==>
  begin
    side[i].buffered := side[i].buffered - 1;
    side[i].owed := side[i].owed + 1;
  end;

  rule "retry timer expires"
    side[i].link = UP & side[i].abort & side[i].timer & response_settled(i)
  ==>
  begin
    side[i].timer := false;
    if side[i].attempts >= RETRY_LIMIT then
      assert resets_left < RESET_BUDGET | FAULT_BUDGET - faults_left >= RETRY_LIMIT
        "link failed although a retry got through";
      clear_end(side[i], STEP1);
      start_hold(i);
    else
      side[i].attempts := side[i].attempts + 1;
      side[i].start_retry_request := true;
    endif;
  end;

  rule "link reset"
    resets_left > 0 & faults_left = FAULT_BUDGET
  ==>
  begin
    resets_left := resets_left - 1;
    clear_end(side[i], STEP1);
    start_hold(i);
  end;

  rule "flit corrupted"
    fault_possible() & wire[i].count > 0 & wire[i].slot[0].kind != CORRUPT
  ==>
  begin
    faults_left := faults_left - 1;
    corrupt(wire[i].slot[0]);
  end;

  rule "corrupted header swallows the next message"
    fault_possible() & wire[i].count > 1
  ==>
  begin
    faults_left := faults_left - 1;
    pop(wire[i]);
    corrupt(wire[i].slot[0]);
  end;

  rule "second group of a burst corrupted"
    BURST_GROUPS = 2 & fault_possible() & wire[i].count > 0 & wire[i].slot[0].kind = IRTRY & !wire[i].slot[0].torn
  ==>
  begin
    faults_left := faults_left - 1;
    wire[i].slot[0].torn := true;
  end;
endruleset;

startstate "both ends after reset"
begin
  for i: EndId do
    side[i].epoch := 0;
    side[i].link := STEP1;
    clear_end(side[i], STEP1);
    wire[i].count := 0;
    undefine wire[i].slot;
  endfor;
  faults_left := FAULT_BUDGET;
  resets_left := RESET_BUDGET;
end;

-- checks
function paired(): boolean;
begin
  return side[0].link = UP & side[1].link = UP
       & side[0].peer_epoch = side[1].epoch & side[1].peer_epoch = side[0].epoch;
end;

-- Each end's retry buffer from the first entry that the far end has not accepted yet must
-- match the far end's pointers and SEQ, and account for the tokens in flight.
function ends_agree(): boolean;
var first: array [EndId] of -1..RETRY_FLITS;
var flits: array [EndId] of 0..RETRY_FLITS*MAX_LENGTH;
var tokens: array [EndId] of 0..RETRY_FLITS*INPUT_FLITS;
begin
  for i: EndId do
    first[i] := entries_before(side[i], side[1 - i].rx_frp);
  endfor;
  assert first[0] >= 0 & first[1] >= 0 "retry buffer and receiver pointers agree";

  for i: EndId do
    assert side[1 - i].rx_seq = (side[i].tx_seq + SEQ_COUNT * 2 - (side[i].entries - first[i])) % SEQ_COUNT
      "receiver SEQ follows the sender";
    flits[i] := 0;
    tokens[i] := 0;
    for k: 0..RETRY_FLITS-1 do
      if k >= first[i] & k < side[i].entries then
        alias entry: side[i].entry[k] do
          if entry.transaction then
            flits[i] := flits[i] + entry.length;
          endif;
          tokens[i] := tokens[i] + entry.rtc;
        endalias;
      endif;
    endfor;
  endfor;
  for i: EndId do
    assert side[i].credits + flits[i] + side[1 - i].buffered + side[1 - i].owed + tokens[1 - i] = INPUT_FLITS
      "tokens: credits + in flight + buffered + owed = input buffer";
  endfor;
  return true;
end;

invariant "paired ends agree"
  paired() -> ends_agree();

liveness "link returns to idle"
  !IDLE_CHECK | paired() & forall i: EndId do
    wire[i].count = 0 & !side[i].abort & side[i].entries = 0 & side[i].buffered = 0 & side[i].owed = 0
    & side[i].credits = INPUT_FLITS & side[i].tx_mode = NEW_TRAFFIC & side[i].start_retry_left = 0
    & !side[i].start_retry_request & side[i].rrp_sent = side[i].rx_frp
  endforall;
