// Checks at the PHY ports: transmit format, sequencing, replay and replay latency
`timescale 1ns/1ps
module phobos_link_monitor
  import phobos_tb_pkg::*;
(
  input  logic         clk,
  input  logic         link_in_reset,
  input  logic         phy_up,
  input  logic [511:0] phy_tx_data,
  input  logic [511:0] phy_rx_data,
  input  tag_t [3:0]   phy_rx_tag,
  input  logic [3:0]   tl_rx_valid,
  input  logic         tx_pressure
);

  typedef struct packed {
    logic [9:0]  frp;
    logic [2:0]  seq;
    logic [4:0]  rtc;
    logic [3:0]  len;
    logic [63:0] header;
  } sent_t;

  int replay_bound = 12;

  // cycles from a ClearErrorAbort burst at phy_rx_data within which a StartRetry burst already under way may still
  // start at phy_tx_data
  int reaction_cycles = 12;

  // observations
  int  init_groups = 0;
  int  zero_groups_run = 0;
  int  sr_flits = 0;
  int  sr_bursts = 0;
  int  cea_flits = 0;
  int  cea_bursts = 0;
  int  both_bursts = 0;
  int  rx_clear_bursts = 0;
  int  rx_clear_cycle = -1000;
  int  replayed_packets = 0;
  int  last_replayed_cycle = -1;
  int  new_packets = 0;
  int  burst_cycles[$];
  int  request_cycles[$];
  int  down_start_cycle = -1;
  realtime down_start_time = 0;
  realtime up_start_time = 0;
  realtime last_cea_time = 0;
  realtime first_cea_time = 0;
  int  last_cea_cycle = -1000;
  bit  tx_down = 1;
  int  tret_sent = 0;
  int  pret_sent = 0;
  int  last_sr_cycle = -1000;
  int  requests_seen = 0;
  int  requests_acted = 0;
  int  requests_open = 0;

  // the block's receiver is in error abort as far as the ports show: a corrupted flit has reached it or it has sent a
  // StartRetry burst, and no complete ClearErrorAbort burst has reached it since
  bit  block_abort = 0;

  // initialization as seen at phy_tx
  int  down_groups = 0;
  bit  down_first_flag = 0;
  int  down_flag_cycle = -1;
  int  release_cycle = -1;
  bit  after_reset = 0;
  int  up_cycle = -1;
  int  last_down_groups = 0;
  bit  rrp_known = 0;
  logic [9:0] last_rrp = '0;

  // transmit framing
  int         open_start = 0;
  bit         open_after_cea = 0;
  bit         saw_init = 0;
  int         open_remaining = 0;
  packet_t    open_packet = '0;
  int         open_count = 0;
  sent_t      log_q[$];
  int         log_places = 0;
  logic [9:0] last_new_frp = '0;
  logic [2:0] last_new_seq = '0;
  bit         burst_open = 0;
  logic [1:0] burst_flags = '0;

  // a clear may cut the packet on the wire: zero flits, then INIT groups
  localparam int CUT_CYCLES = 8;
  localparam int FAILURE_GRACE = 12;
  bit         cut_pending = 0;
  int         cut_cycle = 0;
  packet_t    cut_packet = '0;
  int         cuts = 0;

  // running totals over new sequenced packets, never cleared
  longint     new_flits = 0;
  longint     rtc_returned = 0;

  // request tracking at phy_rx_data
  bit         run_active = 0;
  bit         pending = 0;
  int         pending_cycle = 0;
  logic [9:0] pending_pointer = '0;
  bit         pending_cea_seen = 0;
  bit         pending_measurable = 0;
  bit         pending_header_started = 0;
  bit         pending_in_abort = 0;
  int         last_corrupt_rx = -1000;
  int         last_run_flit = 0;
  bit         run_waiting = 0;
  group_kind_t rx_previous_kind = '0;

  int quiet_repeats = 0;
  int boundary_new = 0;
  int boundary_same = 0;

  // transaction flits on the wire in the throughput window
  int    window_tx_flits = 0;
  int    window_tx_short = 0;
  int    window_tx_gaps = 0;
  int    group_txn_flits = 0;
  string group_text;

  function automatic void reset_epoch();
    log_q.delete();
    log_places = 0;
    last_new_frp = '0;
    last_new_seq = '0;
    open_remaining = 0;
    pending = 0;
    run_active = 0;
    run_waiting = 0;
    block_abort = 0;
    rrp_known = 0;
    burst_open = 0;
    rx_previous_kind = '0;
    cut_pending = 0;
  endfunction

  function automatic bit pointer_at_log_start(logic [9:0] pointer);
    if (log_q.size() == 0) return 0;
    return pointer == 10'(log_q[0].frp - log_q[0].len);
  endfunction

  function automatic int log_find(logic [9:0] frp);
    foreach (log_q[i]) if (log_q[i].frp == frp) return i;
    return -1;
  endfunction

  function automatic void sent_packet(packet_t p, int now);
    flit_t head;
    flit_t last;
    sent_t entry;
    int index;
    head = p.flits[0];
    last = p.flits[p.len - 1];
    if (debug)
      $display("DBG %0d phy_tx cmd %02h len %0d seq %0d frp %0d rrp %0d rtc %0d flags %0d%0d", now, f_cmd(head), p.len,
               f_seq(last), f_frp(last), f_rrp(last), f_rtc(last), head[16], head[17]);
    if (!crc_good(p)) fail($sformatf("phy_tx: packet with CMD %0h sent with a wrong CRC", f_cmd(head)));
    if (last[95:92] != 0) fail("phy_tx: reserved tail bits set");

    // RRP is the last good FRP received, so it never moves back
    if (f_cmd(head) != CMD_INIT) begin
      if (rrp_known && 10'(f_rrp(last) - last_rrp) >= 10'd512)
        fail($sformatf("phy_tx: CMD %0h (flags %0d%0d) carries RRP %0d after RRP %0d was sent", f_cmd(head), head[16],
                       head[17], f_rrp(last), last_rrp));
      last_rrp = f_rrp(last);
      rrp_known = 1;
    end
    case (f_cmd(head))
      CMD_IRTRY: begin
        if (head[16]) sr_flits++;
        if (head[17]) begin
          cea_flits++;
          if (now - last_cea_cycle > 2) first_cea_time = $realtime;
          last_cea_cycle = now;
          last_cea_time = $realtime;
          if (pending && now > pending_cycle) pending_cea_seen = 1;
        end
        if (head[16]) begin
          last_sr_cycle = now;
          if (now > rx_clear_cycle + reaction_cycles) block_abort = 1;
        end
      end
      CMD_PRET: pret_sent++;
      CMD_INIT: ;
      default: begin
        if (f_cmd(head) == CMD_TRET) tret_sent++;
        if (f_frp(last) == 10'(last_new_frp + p.len) && f_seq(last) == 3'(last_new_seq + 1)) begin
          new_packets++;
          new_flits += longint'(p.len);
          rtc_returned += longint'(f_rtc(last));
          entry.frp = f_frp(last);
          entry.seq = f_seq(last);
          entry.rtc = f_rtc(last);
          entry.len = p.len;
          entry.header = head[63:0];
          log_q.push_back(entry);
          log_places += int'(p.len);
          while (log_places > 1024) begin
            log_places -= int'(log_q[0].len);
            void'(log_q.pop_front());
          end
          last_new_frp = f_frp(last);
          last_new_seq = f_seq(last);
          if (pending && open_after_cea) begin
            if (pending_measurable)
              fail($sformatf("replay: new packet FRP %0d sent before the replay from pointer %0d", f_frp(last),
                             pending_pointer));
            pending = 0;
          end
        end else begin
          replayed_packets++;
          last_replayed_cycle = now;
          index = log_find(f_frp(last));
          if (index < 0) fail($sformatf("phy_tx: packet with FRP %0d is neither new nor a replay", f_frp(last)));
          else if (log_q[index].seq != f_seq(last) || log_q[index].rtc != f_rtc(last) ||
                   log_q[index].header != head[63:0] || log_q[index].len != p.len)
            fail($sformatf("replay: packet FRP %0d differs from its first sending", f_frp(last)));
          if (pending && open_after_cea) begin
            if (pending_measurable) begin
              if (index > 0 && log_q[index-1].frp != pending_pointer)
                fail($sformatf("replay: started at FRP %0d, request pointer %0d", f_frp(last), pending_pointer));
              replay_latency_samples++;
              if (open_start - pending_cycle > worst_replay_latency) worst_replay_latency = open_start - pending_cycle;
              if (open_start - pending_cycle > replay_bound)
                fail($sformatf("replay latency %0d cycles, bound %0d", open_start - pending_cycle, replay_bound));
            end
            pending = 0;
          end
        end
      end
    endcase
  endfunction


  // Every IRTRY flit that the block sends belongs to a burst of two groups in a row, each with TAIL_SLOTS IRTRY flits
  // of the same flags from flit 0 and NULL flits after them. Only a link clear may cut a burst. A request served while
  // the own StartRetry burst runs may turn that burst's second group into the first of a burst of both kinds: the far
  // end still gets two StartRetry groups in a row and then two groups of both kinds in a row.
  function automatic void burst_shape(logic [511:0] group, int irtry_lanes, logic [1:0] flags, bit flags_differ,
                                      bit init_seen, int now);
    bit whole;
    if (irtry_lanes == 0) begin
      if (burst_open && !init_seen)
        fail($sformatf("phy_tx: burst of one group (flags %b), the next group is%s", burst_flags, group_text));
      burst_open = 0;
      return;
    end
    whole = irtry_lanes == (1 << TAIL_SLOTS) - 1 && !flags_differ && flags != 2'b00;
    for (int lane = TAIL_SLOTS; lane < 4; lane++) if (group[lane*128 +: 128] != '0) whole = 0;
    if (!whole)
      fail($sformatf("phy_tx: group%s is not a burst group of %0d IRTRY flits with the same flags", group_text,
                     TAIL_SLOTS));
    if (burst_open && burst_flags == 2'b01 && flags == 2'b11) begin
      burst_flags = flags;
      cea_bursts++;
      both_bursts++;
      return;
    end
    if (burst_open) begin
      if (flags != burst_flags)
        fail($sformatf("phy_tx: burst groups with flags %b and then %b", burst_flags, flags));
      burst_open = 0;
      return;
    end
    burst_open = 1;
    burst_flags = flags;
    if (flags[0]) begin
      sr_bursts++;
      burst_cycles.push_back(now);
    end
    if (flags[1]) cea_bursts++;
    if (flags == 2'b11) both_bursts++;
  endfunction

  function automatic bit cut_by_zeros(packet_t p);
    for (int i = 1; i < int'(p.len); i++) if (p.flits[i] == '0) return 1;
    return 0;
  endfunction

  function automatic void transmit_group(logic [511:0] group, int now);
    flit_t f;
    int tails;
    bit init_seen;
    int irtry_lanes;
    logic [1:0] flags;
    bit flags_differ;
    tails = 0;
    init_seen = 0;
    irtry_lanes = 0;
    flags = '0;
    flags_differ = 0;
    group_txn_flits = 0;
    group_text = "";
    for (int lane = 0; lane < 4; lane++) begin
      f = group[lane*128 +: 128];
      if (open_remaining > 0 && lane == 0 && f_cmd(f) == CMD_INIT && good_single(f) && group[511:128] == '0) begin
        if (debug) $display("DBG %0d phy_tx packet of %0d flits cut by INIT", now, open_packet.len);
        open_remaining = 0;
        cuts++;
      end
      if (open_remaining == 0) begin
        if (f_cmd(f) == CMD_NULL) begin
          if (f != '0) fail("phy_tx: NULL flit not all zeros");
          group_text = {group_text, " NULL"};
          continue;
        end
        if (f_cmd(f) == CMD_INIT) begin
          group_text = {group_text, " INIT"};
          init_seen = 1;
          if (lane != 0) fail("phy_tx: INIT flit outside flit 0");
          if (group[511:128] != '0) fail("phy_tx: INIT group with flits 1 to 3 not NULL");
          if (!good_single(f)) fail("phy_tx: malformed INIT flit");
          continue;
        end
        open_packet = '0;
        open_packet.len = f_lng(f);
        if (f_lng(f) != f_dln(f) || f_lng(f) == 0 || f_lng(f) > 9 || (f_cmd(f) < 8 && f_lng(f) != 1) ||
            (f_cmd(f) >= 5 && f_cmd(f) < 8))
          fail($sformatf("phy_tx: bad header %04h", f[15:0]));
        if (f_cmd(f) == CMD_IRTRY) begin
          if (irtry_lanes != 0 && flags != {f[17], f[16]}) flags_differ = 1;
          irtry_lanes |= 1 << lane;
          flags = {f[17], f[16]};
        end
        open_remaining = int'(f_lng(f));
        open_count = 0;
        open_start = now;
        open_after_cea = pending && pending_cea_seen && (f_cmd(f) == CMD_TRET || f_cmd(f) >= 8);
        if (open_after_cea) pending_header_started = 1;
      end
      open_packet.flits[open_count] = f;
      if (f_cmd(open_packet.flits[0]) >= 7'h08) begin
        group_txn_flits++;
        group_text = {group_text, $sformatf(" %s%0d/%0d", open_count == 0 ? "head" : "body", open_count + 1,
                                            open_packet.len)};
      end else begin
        case (f_cmd(f))
          CMD_PRET:  group_text = {group_text, " PRET"};
          CMD_TRET:  group_text = {group_text, " TRET"};
          CMD_IRTRY: group_text = {group_text, f[16] && f[17] ? " StartRetry+ClearErrorAbort" : f[16] ? " StartRetry" :
                                   " ClearErrorAbort"};
          default:   group_text = {group_text, $sformatf(" CMD%02h", f_cmd(f))};
        endcase
      end
      open_count++;
      open_remaining--;
      if (open_remaining == 0) begin
        tails++;
        if (!crc_good(open_packet) && cut_by_zeros(open_packet)) begin
          cut_pending = 1;
          cut_cycle = now;
          cut_packet = open_packet;
        end else begin
          sent_packet(open_packet, now);
        end
      end
    end
    if (cut_pending && init_seen) begin
      if (debug) $display("DBG %0d phy_tx packet of %0d flits cut by zeros", now, cut_packet.len);
      cut_pending = 0;
      cuts++;
    end
    else if (cut_pending && now - cut_cycle >= CUT_CYCLES) begin
      cut_pending = 0;
      sent_packet(cut_packet, cut_cycle);
    end
    if (tails > TAIL_SLOTS) fail($sformatf("phy_tx: %0d tails in one group", tails));
    burst_shape(group, irtry_lanes, flags, flags_differ, init_seen, now);
    if (init_seen) begin
      init_groups++;
      if (!tx_down) begin
        tx_down = 1;
        down_start_cycle = now;
        down_start_time = $realtime;
        down_groups = 0;
        note_clear();
        phobos_scoreboard::mark_lossy();
      end
      if (down_groups == 0) begin
        down_first_flag = group[16];
        down_flag_cycle = -1;
      end
      if (group[16] && down_flag_cycle < 0) down_flag_cycle = now;
      down_groups++;

      // the block is down for certain: unread input-buffer flits are gone and nothing is presented
      if (down_groups >= 3) begin
        phobos_scoreboard::discard_lossy(DIR_RX);
        if (tl_rx_valid != 0) fail("tl_rx_valid not zero while the block sends INIT groups");
      end
      if (debug && (down_groups < 4 || down_groups % 64 == 0))
        $display("DBG %0d phy_tx INIT flag %0d group %0d", now, group[16], down_groups);

      // after link_rst_n every INIT is ignored for INIT_GUARD cycles, so FLAG_A stays 0
      if (group[16] && after_reset) begin
        after_reset = 0;
        if (now - release_cycle < INIT_GUARD - 6)
          fail($sformatf("phy_tx: INIT with FLAG_A = 1 %0d cycles after link reset, within INIT_GUARD", now - release_cycle));
      end
      saw_init = 1;
      reset_epoch();
    end else if (tx_down && saw_init) begin
      tx_down = 0;
      saw_init = 0;
      last_down_groups = down_groups;
      up_start_time = $realtime;
      up_cycle = now;
    end
    if (group == '0) zero_groups_run++;
    else zero_groups_run = 0;
  endfunction

  function automatic bit start_retry_tag(tag_t tag);
    return int'(tag.kind) == K_SR || int'(tag.kind) == K_BOTH;
  endfunction

  function automatic void start_pending(int now, logic [9:0] pointer);
    request_cycles.push_back(now);
    pending = 1;
    pending_cycle = now;
    pending_pointer = pointer;
    pending_cea_seen = 0;
    pending_header_started = 0;
    pending_in_abort = block_abort;
    pending_measurable = (now - last_corrupt_rx) > 12 && pointer != last_new_frp &&
                         (log_find(pointer) >= 0 || pointer_at_log_start(pointer));
  endfunction

  // StartRetry runs at phy_rx_data. The first good flit of a run is a request when the block's receiver is not in error
  // abort; in error abort the run acts at the second group of a complete burst, or not at all.
  function automatic void receive_group(int now);
    tag_t tag;
    flit_t f;
    group_kind_t kind;
    kind = classify_group(phy_rx_data);
    for (int lane = 0; lane < 4; lane++) begin
      tag = phy_rx_tag[lane];
      f = phy_rx_data[lane*128 +: 128];
      if (tag.corrupt) begin
        last_corrupt_rx = now;
        if (!tx_down) block_abort = 1;
      end
      if (start_retry_tag(tag) && !tag.corrupt) begin
        // a repeat exactly at the end of the quiet gap may be counted either way by the block
        if (run_active && now - last_run_flit > RUN_GAP) begin
          quiet_repeats++;
          if (now - last_run_flit == RUN_GAP + 1 && !tx_down) boundary_new++;
          run_active = 0;
        end else if (run_active && now - last_run_flit == RUN_GAP && !tx_down) begin
          boundary_same++;
        end
        if (!run_active) begin
          requests_seen++;
          run_waiting = 0;
          if (!tx_down && !block_abort) begin
            requests_acted++;
            start_pending(now, f_rrp(f));
          end else if (!tx_down) begin
            requests_open++;
            run_waiting = 1;
          end
        end
        run_active = 1;
        last_run_flit = now;
      end else if (int'(tag.kind) != K_NULL && !start_retry_tag(tag) && !tag.corrupt) begin
        run_active = 0;
        run_waiting = 0;
      end
      if (debug && tag.kind != K_NULL)
        $display("DBG %0d phy_rx lane %0d kind %0d flags %0d%0d id %0h tail %b corrupt %b rrp %0d", now, lane, tag.kind,
                 f[16], f[17], tag.id, tag.tail,
                 tag.corrupt, f_rrp(f));
    end
    if (run_waiting && kind.start_retry && rx_previous_kind.start_retry) begin
      requests_open--;
      requests_acted++;
      run_waiting = 0;
      start_pending(now, kind.rrp);
    end
    if (kind.clear_abort && rx_previous_kind.clear_abort) begin
      block_abort = 0;
      rx_clear_bursts++;
      rx_clear_cycle = now;
    end
    rx_previous_kind = kind;
  endfunction


  always @(posedge clk) begin
    int now;
    now = int'(cycle);
    if (link_in_reset) begin
      if (phy_tx_data != '0) fail("phy_tx_data not zero while the link domain is in reset");
      reset_epoch();
      tx_down = 1;
      saw_init = 0;
      down_groups = 0;
      after_reset = 1;
      release_cycle = now + 1;
    end else if (phy_up) begin
      if ($isunknown(phy_tx_data)) fail("phy_tx_data unknown after reset");
      transmit_group(phy_tx_data, now);
      if (now >= window_start && now < window_end) begin
        window_tx_flits += group_txn_flits;
        if (group_txn_flits < 4) begin
          window_tx_short++;
          if (tx_pressure) begin
            window_tx_gaps++;
            $display("INFO transmit gap at cycle %0d with a full group offered and credits free: phy_tx_data%s",
                     now, group_text);
          end
        end
      end
      receive_group(now);
      // a request that the block takes in its own error abort may meet the end of its retry attempts, and then the
      // INIT groups of the link failure come in place of the replay
      if (pending && pending_measurable && !pending_header_started &&
          now - pending_cycle > replay_bound + (pending_in_abort ? FAILURE_GRACE : 0)) begin
        fail($sformatf("replay latency: no replayed flit within %0d cycles of the request at cycle %0d (pointer %0d)",
                       replay_bound, pending_cycle, pending_pointer));
        pending = 0;
      end
    end else begin
      reset_epoch();
    end
  end

endmodule
