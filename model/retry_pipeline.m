-- Phobos-LL replay path of one block, cycle by cycle, from StartRetry at phy_rx_data to phy_tx_data
--
-- Left out: data, credits and tokens (a header may be refused in any cycle, as a credit or tail-slot
-- split or a due StartRetry burst would do), and PRET and TRET insertion. A transaction group either
-- ends with the open packet or is full, and a split refuses all new packets of the group. Replayed
-- packet boundaries are chosen freely within the kept flits. Every IRTRY burst is two groups. The
-- block's own StartRetry burst may start at any packet boundary outside a replay with no request
-- pending. A request served while it is due sends a ClearErrorAbort burst with both flags, which
-- is timed as any ClearErrorAbort burst. TAIL_SLOTS is 2, which gives the most replay cuts. The
-- receive side is a three-cycle delay from phy_rx_data to rx_start_retry, from the first group of
-- a burst or, for a request in error abort, from its second group.

const
  TAIL_SLOTS: 2;
  RETRY_FLITS: 12;
  MAX_LENGTH: 9;
  BURST_GROUPS: 2;
  BOUND_OPEN: 12;
  BOUND_IDLE: 9;
  HORIZON: 13;

type
  Choice: 0..3;
  Lanes: 0..4;
  Left: 0..MAX_LENGTH - 1;
  Flits: 0..RETRY_FLITS;
  Kind: enum { NO_GROUP, NEW_GROUP, START_RETRY_GROUP, CLEAR_GROUP, REPLAY_GROUP };

  -- cont flits end the open packet, fresh flits start new packets, left flits of the last one follow
  Group: record
    cont: Lanes;
    fresh: Lanes;
    left: Left;
  end;

  Stage: record
    kind: Kind;
    flits: Lanes;
    current: boolean;
  end;

var
  -- receive pipeline, stage k holds a StartRetry that was at phy_rx_data k cycles ago
  rx_stage: array [1..2] of boolean;
  rx_start_retry: boolean;

  -- transaction layer, input, check and skid registers
  tl_left: Left;
  ready: boolean;
  port: Group;
  check: Group;
  skid: Group;

  -- stamper control
  open_left: Left;
  own_due: boolean;
  acknowledge: boolean;
  clear_abort_left: 0..BURST_GROUPS;
  start_retry_left: 0..BURST_GROUPS;
  request_pending: boolean;
  replay_request: boolean;

  -- issue, stamped, CRC term and PHY output registers
  issued: Stage;
  stamped: Stage;
  term: Stage;
  phy: Stage;

  -- retry buffer
  used: Flits;
  kept: Flits;
  unread: Flits;
  replay_busy: boolean;
  stopping: boolean;
  read_lanes: Lanes;
  read_current: boolean;
  group_lanes: Lanes;
  group_current: boolean;
  flits_left: Left;

  -- latency of the current request
  timing: boolean;
  since: 0..HORIZON;
  acted: boolean;
  idle_at_request: boolean;
  clear_seen: 0..BURST_GROUPS;

function group_flits(g: Group): 0..8;
begin
  return g.cont + g.fresh;
end;

procedure empty_group(var g: Group);
begin
  g.cont := 0;
  g.fresh := 0;
  g.left := 0;
end;

procedure empty_stage(var s: Stage);
begin
  s.kind := NO_GROUP;
  s.flits := 0;
  s.current := false;
end;

-- A new packet has 0, 1, 4 or 8 flits still to come after the group in which it starts.
function choice_left(c: Choice): Left;
begin
  switch c
  case 0: return 0;
  case 1: return 1;
  case 2: return 4;
  else return MAX_LENGTH - 1;
  endswitch;
end;

-- phy_tx_data checks
procedure check_output(s: Stage);
begin
  if !timing | !s.current then
    return;
  endif;
  switch s.kind
  case NEW_GROUP:
    error "new traffic after the request was acted on and before its replay";
  case START_RETRY_GROUP:
    error "own StartRetry burst after the request was acted on and before its replay";
  case CLEAR_GROUP:
    clear_seen := clear_seen + 1;
  case REPLAY_GROUP:
    assert clear_seen = BURST_GROUPS "replay before the whole ClearErrorAbort burst";
    assert since <= BOUND_OPEN "first replayed flit later than the bound";
    assert !idle_at_request | since <= BOUND_IDLE "first replayed flit late with no open packet";
    timing := false;
  else
  endswitch;
end;

-- The own StartRetry burst, when due, goes out at a packet boundary outside a replay with no
-- request to serve. Only a burst that starts while a request is timed can delay its replay,
-- and any other is idle time to the model.
function own_burst_can_start(): boolean;
begin
  return timing & open_left = 0 & clear_abort_left = 0 & start_retry_left = 0 & !request_pending
       & !rx_start_retry & !replay_request & !(replay_busy & !(stopping & group_lanes >= flits_left));
end;

-- events that take effect at the next link_clk edge
rule "own StartRetry burst due"
  !own_due & own_burst_can_start()
==>
begin
  own_due := true;
end;

rule "far end acknowledges a kept flit"
  !acknowledge & kept > 0 & !replay_busy & !replay_request & !timing
==>
begin
  acknowledge := true;
end;

-- offer 0 hands over no new packet, offer c > 0 fills the group with new packets, the last
-- with choice_left(c - 1) flits to come. Replay choice c < 4 frames the replayed group with
-- choice_left(c) flits to come, and c >= 4 cuts it after c - 2 lanes.
ruleset start_retry: boolean; offer: 0..4; refuse: boolean; replay_choice: 0..5 do
  alias offer_new: offer > 0; offer_choice: (offer > 0 ? offer - 1 : 0);
        cut_lanes: (replay_choice >= 4 ? replay_choice - 2 : 0); frame_choice: (replay_choice >= 4 ? 0 : replay_choice) do
  rule "link_clk"
    -- replay framing: cut_lanes sent of a group cut at the tail slots, or the open flits after it
    ((group_lanes = 0 | flits_left >= group_lanes) ? replay_choice = 0 :
         choice_left(frame_choice) <= read_lanes + unread
         & (cut_lanes > 0 -> !stopping & choice_left(frame_choice) = 0 & cut_lanes >= TAIL_SLOTS & cut_lanes >= flits_left
              & cut_lanes < group_lanes & (flits_left > 0 ? 1 : 0) + group_lanes - flits_left > TAIL_SLOTS))
    & (refuse -> (group_flits(skid) > 0 ? skid.fresh : check.fresh) > 0)
    -- the transaction layer hands over a group only while ready, continuing an open packet first
    & (!ready | tl_left >= 4 -> offer = 0)
    -- a request is one StartRetry run, and runs are at least three cycles apart
    & (start_retry -> !rx_stage[1] & !rx_stage[2])
  ==>
  var request_now: boolean;
  var replay_phase: boolean;
  var burst_running: boolean;
  var boundary: boolean;
  var start_clear_abort: boolean;
  var own: boolean;
  var hold: boolean;
  var head: Group;
  var head_is_skid: boolean;
  var taken: Group;
  var remainder: Group;
  var next_issue: Stage;
  var stop_done: boolean;
  var cut: boolean;
  var reads_done: boolean;
  var read_count: Lanes;
  var replay_valid: Lanes;
  var replay_stage: Stage;
  var busy_next: boolean;
  var arriving: Group;
  var next_left: Left;
  begin
    -- the request reaches the stamper in cycle 3
    if rx_start_retry & timing & since = 3 then
      idle_at_request := open_left = 0 & clear_abort_left = 0 & start_retry_left = 0 & !request_pending
                       & !replay_request & !replay_busy;
    endif;

    -- stamper
    own := own_due;
    own_due := false;
    request_now := request_pending | rx_start_retry;
    stop_done := stopping & group_lanes >= flits_left;
    replay_phase := replay_request | replay_busy & !stop_done;
    burst_running := clear_abort_left > 0 | start_retry_left > 0;
    boundary := open_left = 0 & !burst_running;
    start_clear_abort := boundary & request_now & !replay_phase;
    hold := burst_running | request_now | replay_phase | own;

    head_is_skid := group_flits(skid) > 0;
    head := head_is_skid ? skid : check;
    empty_group(taken);
    empty_group(remainder);
    taken.cont := head.cont;
    if head.fresh > 0 then
      if hold | refuse | used + head.fresh + head.left > RETRY_FLITS then
        remainder.fresh := head.fresh;
        remainder.left := head.left;
      else
        taken.fresh := head.fresh;
        taken.left := head.left;
        used := used + head.fresh + head.left;
      endif;
    endif;
    assert taken.cont <= open_left "continuation flits without an open packet";

    empty_stage(next_issue);
    if start_clear_abort | burst_running | own then
      assert group_flits(taken) = 0 "transaction flits taken in an IRTRY group";
      next_issue.flits := TAIL_SLOTS;
      if start_clear_abort | clear_abort_left > 0 then
        clear_abort_left := (start_clear_abort ? BURST_GROUPS : clear_abort_left) - 1;
        next_issue.kind := CLEAR_GROUP;
      else
        start_retry_left := (own ? BURST_GROUPS : start_retry_left) - 1;
        next_issue.kind := START_RETRY_GROUP;
      endif;
    elsif group_flits(taken) > 0 then
      next_issue.kind := NEW_GROUP;
      next_issue.flits := group_flits(taken);
      if taken.fresh > 0 then
        open_left := taken.left;
      else
        open_left := open_left - taken.cont;
      endif;
    endif;
    -- requests before this one may still be served, so only a burst from cycle 3 on is its own
    if start_clear_abort & timing & since >= 3 then
      acted := true;
    endif;
    next_issue.current := acted;
    request_pending := request_now & !start_clear_abort;

    -- retry buffer: framing, stop and cut of the group in the replay register
    cut := cut_lanes > 0;
    replay_valid := group_lanes;
    if stopping then
      replay_valid := flits_left < group_lanes ? flits_left : group_lanes;
    elsif cut then
      replay_valid := cut_lanes;
    endif;
    empty_stage(replay_stage);
    if group_lanes > 0 then
      replay_stage.kind := REPLAY_GROUP;
      replay_stage.flits := replay_valid;
      replay_stage.current := group_current;
      assert stamped.kind = NO_GROUP "replayed and new groups overlap at the CRC stage";
    endif;

    read_count := !replay_busy ? 0 : (unread > 4 ? 4 : unread);
    reads_done := unread = 0 & read_lanes = 0 & group_lanes = 0 | stop_done;
    if replay_request then
      busy_next := true;
    elsif stop_done | reads_done & !cut then
      busy_next := false;
    else
      busy_next := replay_busy;
    endif;

    -- output pipeline; the CRC stage takes the replay register whenever it holds a group
    check_output(phy);
    phy := term;
    if phy.kind = REPLAY_GROUP & phy.flits = 0 then
      empty_stage(phy);
    endif;
    term := group_lanes > 0 ? replay_stage : stamped;
    if stamped.kind = NEW_GROUP then
      kept := kept + stamped.flits;
      assert !replay_busy "retry buffer written during a replay";
    endif;
    stamped := issued;
    issued := next_issue;

    -- retry buffer registers
    if replay_request then
      unread := kept;
    elsif cut then
      unread := unread + read_lanes + group_lanes - cut_lanes;
    elsif busy_next then
      unread := unread - read_count;
    else
      unread := 0;
    endif;
    if stop_done | cut then
      next_left := 0;
    elsif flits_left >= group_lanes then
      next_left := flits_left - group_lanes;
    else
      next_left := choice_left(frame_choice);
    endif;
    stopping := busy_next & (stopping & !replay_request | rx_start_retry);
    group_lanes := stop_done | cut ? 0 : read_lanes;
    group_current := read_current;
    read_lanes := stop_done | cut ? 0 : read_count;
    read_current := acted;
    flits_left := next_left;
    replay_busy := busy_next;
    replay_request := start_clear_abort;
    if start_clear_abort & acted & kept + (stamped.kind = NEW_GROUP ? stamped.flits : 0) = 0 then
      -- nothing kept, so nothing is replayed
      timing := false;
    endif;

    if acknowledge then
      acknowledge := false;
      kept := kept - 1;
      used := used - 1;
    endif;

    -- input, check and skid registers
    arriving.cont := tl_left > 4 ? 4 : tl_left;
    arriving.fresh := offer_new ? 4 - arriving.cont : 0;
    arriving.left := choice_left(offer_choice);
    skid := remainder;
    if ready then
      check := port;
      port := arriving;
      tl_left := offer_new ? choice_left(offer_choice) : tl_left - arriving.cont;
    endif;
    ready := group_flits(remainder) = 0;

    -- receive pipeline
    rx_start_retry := rx_stage[2];
    rx_stage[2] := rx_stage[1];
    rx_stage[1] := start_retry;

    -- latency of a new request
    if timing then
      assert since < HORIZON "replay never started";
      since := since + 1;
    endif;
    if start_retry then
      timing := true;
      since := 1;
      acted := false;
      clear_seen := 0;
      idle_at_request := false;
      issued.current := false;
      stamped.current := false;
      term.current := false;
      phy.current := false;
      read_current := false;
      group_current := false;
    endif;
  end;
  endalias;
endruleset;

startstate "after link-up"
begin
  rx_stage[1] := false;
  rx_stage[2] := false;
  rx_start_retry := false;
  tl_left := 0;
  ready := true;
  empty_group(port);
  empty_group(check);
  empty_group(skid);
  open_left := 0;
  own_due := false;
  acknowledge := false;
  clear_abort_left := 0;
  start_retry_left := 0;
  request_pending := false;
  replay_request := false;
  empty_stage(issued);
  empty_stage(stamped);
  empty_stage(term);
  empty_stage(phy);
  used := 0;
  kept := 0;
  unread := 0;
  replay_busy := false;
  stopping := false;
  read_lanes := 0;
  read_current := false;
  group_lanes := 0;
  group_current := false;
  flits_left := 0;
  timing := false;
  since := 0;
  acted := false;
  idle_at_request := false;
  clear_seen := 0;
end;

invariant "kept flits within the retry buffer"
  kept <= used & used <= RETRY_FLITS;

invariant "open packet known to the transaction layer"
  open_left <= MAX_LENGTH - 1 & tl_left <= MAX_LENGTH - 1;

liveness "replay ends"
  !timing & !replay_busy & clear_abort_left = 0 & start_retry_left = 0;
