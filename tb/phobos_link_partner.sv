// Far end of the link: a behavioural Phobos-LL with its own transaction layer
`timescale 1ns/1ps
module phobos_link_partner
  import phobos_tb_pkg::*;
(
  input  logic         clk,
  input  logic         phy_up,
  input  logic [511:0] rx_data,
  output logic [511:0] tx_data
);

  typedef enum int {DOWN_FIRST, DOWN_SEEN, UP} link_state_e;

  // configuration, set by the test
  int retry_timeout = 1024;
  int retry_limit = 7;
  int drain_rate = 4;
  int drain_stall_pct = 0;
  int gen_enable = 0;
  int gen_left = -1;
  int gen_min_len = 1;
  int gen_max_len = 9;
  int gen_gap_pct = 0;
  int gen_gap_cycles = 0;
  int gen_gap_min = 1;
  int start_skew = 0;
  int send_enable = 1;
  bit combine_bursts = 1;

  // groups sent as they are, ahead of everything else, while the link is up
  logic [511:0] script[$];

  // out of protocol: every PRET, TRET and transaction tail carries rrp_held instead of the last good FRP
  bit         rrp_hold = 0;
  logic [9:0] rrp_held = '0;

  // observations
  int rx_error_count = 0;
  int rx_crc_errors = 0;
  int rx_seq_errors = 0;
  int rx_length_errors = 0;
  int rx_overflow_errors = 0;
  int rx_null_errors = 0;
  int rx_tail_errors = 0;
  int requests_served = 0;
  int sr_bursts_sent = 0;
  int link_up_count = 0;
  int link_down_count = 0;
  int link_failed_count = 0;
  int late_init_clears = 0;
  int init_cancels = 0;
  int rx_txn_flits = 0;
  int max_buffer_flits = 0;
  string last_error;

  link_state_e state = DOWN_FIRST;
  bit sent_flag_a = 0;
  bit received_flag_a = 0;
  longint init_guard_end = INIT_GUARD;
  longint up_guard_end = 0;

  // receive side
  bit          rx_abort = 0;
  int          open_len = 0;
  int          open_count = 0;
  packet_t     open_packet = '0;
  logic [2:0]  last_seq = '0;
  logic [9:0]  last_frp = '0;
  bit          retry_run = 0;
  bit          run_served = 0;
  int          last_retry_flit = 0;
  group_kind_t previous_kind = '0;

  packet_t     input_buffer[$];
  int          buffer_flits = 0;
  int          head_taken = 0;
  int          tokens_owed = 0;
  int          retry_timer = 0;
  int          retry_bursts = 0;
  bit          timer_running = 0;
  bit          failing = 0;

  // transmit side
  int          credits = 0;
  packet_t     retry_queue[$];
  int          retry_used = 0;
  logic [9:0]  retry_free = '0;
  longint      retry_base = 0;
  logic [2:0]  tx_seq = '0;
  logic [9:0]  tx_frp = '0;
  logic [9:0]  rrp_sent = '0;
  bit          start_retry_due = 0;
  bit          clear_abort_due = 0;
  int          burst_left = 0;
  bit          burst_flag_a = 0;
  bit          burst_flag_b = 0;
  bit          replay_active = 0;
  longint      replay_next = 0;
  packet_t     current = '0;
  int          current_index = 0;
  bit          current_active = 0;
  packet_t     source[$];
  int          next_id = 1;
  int          gap_left = 0;

  function automatic int timeout_cycles();
    return retry_timeout < TIMER_MIN ? TIMER_MIN : retry_timeout;
  endfunction

  function automatic int limit_bursts();
    return retry_limit < 1 ? 1 : retry_limit;
  endfunction

  function automatic void clear_link(link_state_e next, bit own = 0);
    if (debug) $display("DBG %0d partner clear link, state %0d -> %0d", cycle, state, next);
    if (state == UP) begin
      link_down_count++;
      note_clear();
    end
    phobos_scoreboard::mark_lossy();
    state = next;
    sent_flag_a = 0;
    received_flag_a = 0;
    if (own) init_guard_end = longint'(cycle) + INIT_GUARD;
    rx_abort = 0;
    open_len = 0;
    open_count = 0;
    last_seq = '0;
    last_frp = '0;
    retry_run = 0;
    run_served = 0;
    previous_kind = '0;
    input_buffer.delete();
    buffer_flits = 0;
    head_taken = 0;
    tokens_owed = 0;
    timer_running = 0;
    retry_bursts = 0;
    failing = 0;
    credits = 0;
    retry_queue.delete();
    retry_used = 0;
    retry_free = '0;
    retry_base = 0;
    tx_seq = '0;
    tx_frp = '0;
    rrp_sent = '0;
    start_retry_due = 0;
    clear_abort_due = 0;
    burst_left = 0;
    replay_active = 0;
    replay_next = 0;
    current_active = 0;
    script.delete();
  endfunction

  function automatic logic [9:0] rrp_out();
    return rrp_hold ? rrp_held : last_frp;
  endfunction

  function automatic bit is_up();
    return state == UP;
  endfunction

  // a reset of the far end block
  task automatic reset_link();
    clear_link(DOWN_FIRST, 1);
  endtask

  function automatic void link_up();
    if (debug) $display("DBG %0d partner link up", cycle);
    state = UP;
    up_guard_end = longint'(cycle) + INIT_GUARD;
    credits = 256;
    link_up_count++;
    phobos_scoreboard::mark_lossy();
  endfunction

  // retry buffer, freed up to a returned pointer
  function automatic void free_retry(logic [9:0] pointer, string what);
    int distance;
    int span;
    distance = int'(10'(pointer - retry_free));
    if (distance == 0) return;
    if (distance > retry_used) begin
      fail($sformatf("partner: %s pointer %0d outside retry buffer (free at %0d, %0d kept)",
                     what, pointer, retry_free, retry_used));
      return;
    end
    while (retry_queue.size() != 0) begin
      span = int'(10'(f_frp(retry_queue[0].flits[retry_queue[0].len - 1]) - retry_free));
      if (span > distance) break;
      retry_used -= int'(retry_queue[0].len);
      void'(retry_queue.pop_front());
      retry_base++;
    end
    retry_free = pointer;
  endfunction

  function automatic void enter_abort(string reason);
    if (debug) $display("DBG %0d partner error abort: %s", cycle, reason);
    rx_error_count++;
    last_error = reason;
    rx_abort = 1;
    open_len = 0;
    start_retry_due = 1;
    retry_bursts = 1;
    timer_running = 0;
  endfunction

  // a complete ClearErrorAbort burst; an own StartRetry burst that has not started is no longer sent
  function automatic void leave_abort();
    if (debug && rx_abort) $display("DBG %0d partner leaves error abort", cycle);
    rx_abort = 0;
    open_len = 0;
    timer_running = 0;
    retry_bursts = 0;
    start_retry_due = 0;
  endfunction

  function automatic void serve_request(logic [9:0] pointer);
    if (failing) return;
    if (debug) $display("DBG %0d partner serves a request from pointer %0d", cycle, pointer);
    free_retry(pointer, "StartRetry");
    requests_served++;
    clear_abort_due = 1;
    replay_active = 0;
  endfunction

  // a run ends at another good flit, or after RUN_GAP cycles without a good StartRetry flit
  function automatic void extend_run();
    if (!retry_run || int'(cycle) - last_retry_flit > RUN_GAP) run_served = 0;
    retry_run = 1;
    last_retry_flit = int'(cycle);
  endfunction

  // outside error abort a StartRetry at a packet start acts at once, once a run
  function automatic void start_retry_flit(flit_t f);
    extend_run();
    if (!run_served) serve_request(f_rrp(f));
    run_served = 1;
  endfunction

  // INIT while the link is up: FLAG_A = 0 restarts at step 2, a late FLAG_A = 1 at step 3 with it counted
  function automatic void init_while_up(logic flag_a);
    retry_run = 0;
    if (!flag_a) clear_link(DOWN_SEEN);
    else if (longint'(cycle) >= up_guard_end) begin
      late_init_clears++;
      clear_link(DOWN_SEEN);
      received_flag_a = 1;
    end
  endfunction

  // one received packet, in framing
  function automatic void receive_packet(packet_t p);
    flit_t head;
    flit_t last;
    logic [6:0] cmd;
    head = p.flits[0];
    last = p.flits[p.len - 1];
    cmd = f_cmd(head);
    if (!crc_good(p)) begin
      rx_crc_errors++;
      enter_abort("CRC");
      return;
    end
    case (cmd)
      CMD_PRET: begin
        free_retry(f_rrp(last), "PRET RRP");
        retry_run = 0;
      end
      CMD_IRTRY: begin
        if (head[16]) start_retry_flit(head);
        else begin
          retry_run = 0;
          free_retry(f_rrp(last), "IRTRY RRP");
        end
      end
      CMD_INIT: init_while_up(head[16]);
      default: begin
        retry_run = 0;
        if (f_seq(last) != 3'(last_seq + 1) || f_frp(last) != 10'(last_frp + p.len)) begin
          rx_seq_errors++;
          enter_abort($sformatf("SEQ/FRP %0d/%0d, expected %0d/%0d", f_seq(last), f_frp(last),
                                3'(last_seq + 1), 10'(last_frp + p.len)));
          return;
        end
        if (cmd != CMD_TRET && buffer_flits + int'(p.len) > 256) begin
          rx_overflow_errors++;
          enter_abort("input buffer overflow");
          return;
        end
        last_seq = f_seq(last);
        last_frp = f_frp(last);
        credits += int'(f_rtc(last));
        if (credits > 256) fail($sformatf("partner: credits %0d above 256 after RTC %0d", credits, f_rtc(last)));
        free_retry(f_rrp(last), "RRP");
        if (cmd != CMD_TRET) begin
          input_buffer.push_back(p);
          buffer_flits += int'(p.len);
          rx_txn_flits += int'(p.len);
          if (buffer_flits > max_buffer_flits) max_buffer_flits = buffer_flits;
        end
      end
    endcase
  endfunction

  // flits in error abort only keep the run of StartRetry flits; bursts act at the end of the group
  function automatic void scan_flit(flit_t f);
    if (f == '0 || !good_single(f)) return;
    if (f_cmd(f) == CMD_IRTRY && f[16]) extend_run();
    else retry_run = 0;
  endfunction

  // In error abort a request acts at the second group of a complete StartRetry burst and INIT flits count as two INIT
  // groups in a row. A complete ClearErrorAbort burst ends error abort and restarts framing after its second group.
  function automatic void burst_check(group_kind_t kind);
    if (rx_abort && kind.start_retry && previous_kind.start_retry && retry_run && !run_served) begin
      serve_request(kind.rrp);
      run_served = 1;
    end
    if (kind.clear_abort && previous_kind.clear_abort) leave_abort();
    if (rx_abort && kind.init && previous_kind.init) init_while_up(kind.init_flag);
  endfunction

  function automatic void receive_group(logic [511:0] group);
    flit_t f;
    int tails;
    group_kind_t kind;
    tails = 0;
    for (int lane = 0; lane < 4; lane++) begin
      f = group[lane*128 +: 128];
      if (state != UP) begin
        if (f_cmd(f) == CMD_INIT && good_single(f) && longint'(cycle) >= init_guard_end) begin
          if (state == DOWN_FIRST) state = DOWN_SEEN;
          if (!f[16] && received_flag_a) init_cancels++;
          received_flag_a = f[16];
        end
        continue;
      end
      if (rx_abort) begin
        scan_flit(f);
        continue;
      end
      if (open_len == 0) begin
        if (f_cmd(f) == CMD_NULL) begin
          if (f != '0) begin
            rx_null_errors++;
            enter_abort("NULL flit not zero");
          end
          continue;
        end
        if (!length_ok(f)) begin
          rx_length_errors++;
          enter_abort($sformatf("length error in header %0h", f[15:0]));
          continue;
        end
        open_len = int'(f_lng(f));
        open_count = 0;
        open_packet = '0;
        open_packet.len = 4'(open_len);
        open_packet.id = f_id(f);
      end
      open_packet.flits[open_count] = f;
      open_count++;
      if (open_count == open_len) begin
        open_len = 0;
        tails++;
        if (tails > TAIL_SLOTS) begin
          rx_tail_errors++;
          enter_abort("too many tails in a group");
          continue;
        end
        receive_packet(open_packet);
      end
    end
    if (state == UP) begin
      kind = classify_group(group);
      burst_check(kind);
      previous_kind = kind;
    end
  endfunction

  // transaction layer taking flits from the input buffer
  function automatic void drain();
    int budget;
    budget = drain_rate;
    if (drain_stall_pct > 0 && $urandom_range(0, 99) < drain_stall_pct) budget = 0;
    while (budget > 0 && input_buffer.size() != 0) begin
      budget--;
      head_taken++;
      buffer_flits--;
      tokens_owed++;
      if (head_taken == int'(input_buffer[0].len)) begin
        phobos_scoreboard::deliver(DIR_TX, input_buffer[0]);
        void'(input_buffer.pop_front());
        head_taken = 0;
      end
    end
  endfunction

  function automatic void generate_packets();
    packet_t p;
    if (!gen_enable) return;
    while (source.size() < 4 && gen_left != 0) begin
      p = make_packet(32'h4000_0000 | 32'(next_id), $urandom_range(gen_min_len, gen_max_len), DIR_RX);
      next_id++;
      source.push_back(p);
      if (gen_left > 0) gen_left--;
    end
  endfunction

  function automatic void add_packet(packet_t p);
    source.push_back(p);
  endfunction

  function automatic packet_t restamp(packet_t p);
    p.flits[p.len - 1][73:64] = rrp_out();
    p.flits[p.len - 1][127:96] = '0;
    return seal(p);
  endfunction

  function automatic int take_tokens();
    int count;
    count = tokens_owed > 31 ? 31 : tokens_owed;
    tokens_owed -= count;
    return count;
  endfunction

  function automatic packet_t stamp_new(packet_t p);
    int last;
    last = int'(p.len) - 1;
    tx_seq = 3'(tx_seq + 1);
    tx_frp = 10'(tx_frp + p.len);
    p.flits[last][86:84] = tx_seq;
    p.flits[last][83:74] = tx_frp;
    p.flits[last][91:87] = 5'(take_tokens());
    p = restamp(p);
    retry_queue.push_back(p);
    retry_used += int'(p.len);
    return p;
  endfunction

  function automatic logic [511:0] transmit_group();
    logic [511:0] group;
    int lane;
    int tails;
    bit transaction_sent;
    packet_t p;
    longint index;
    group = '0;
    if (state != UP) begin
      group[127:0] = init_flit(state == DOWN_SEEN);
      if (state == DOWN_SEEN) sent_flag_a = 1;
      return group;
    end
    if (script.size() != 0) return script.pop_front();

    // a burst starts at a group boundary and takes two whole groups
    if (burst_left == 0 && !current_active && !failing && (start_retry_due || clear_abort_due)) begin
      burst_flag_b = clear_abort_due;
      burst_flag_a = start_retry_due && (combine_bursts || !clear_abort_due);
      if (burst_flag_a) start_retry_due = 0;
      if (burst_flag_b) clear_abort_due = 0;
      burst_left = 2;
    end
    if (burst_left > 0) begin
      group = burst_group(burst_flag_a, burst_flag_b, last_frp);
      rrp_sent = last_frp;
      burst_left--;
      if (burst_left == 0 && burst_flag_a && !failing) begin
        sr_bursts_sent++;
        timer_running = 1;
        retry_timer = timeout_cycles();
      end
      if (burst_left == 0 && burst_flag_b && !failing) begin
        replay_active = 1;
        replay_next = retry_base;
      end
      return group;
    end

    lane = 0;
    if (start_skew && !current_active && !replay_active) lane = $urandom_range(0, 3);
    tails = 0;
    transaction_sent = 0;
    while (lane < 4) begin
      if (current_active) begin
        group[lane*128 +: 128] = current.flits[current_index];
        if (f_cmd(current.flits[0]) >= 7'h08) transaction_sent = 1;
        current_index++;
        lane++;
        if (current_index == int'(current.len)) begin
          current_active = 0;
          tails++;
        end
        continue;
      end
      if (tails >= TAIL_SLOTS || start_retry_due || clear_abort_due || failing) break;
      if (replay_active) begin
        if (replay_next < retry_base) replay_next = retry_base;
        index = replay_next - retry_base;
        if (index < retry_queue.size()) begin
          current = restamp(retry_queue[index]);
          rrp_sent = rrp_out();
          current_index = 0;
          current_active = 1;
          replay_next++;
          continue;
        end
        replay_active = 0;
      end
      if (send_enable && gap_left == 0 && source.size() != 0 && int'(source[0].len) <= credits &&
          int'(source[0].len) <= RETRY_PLACES - retry_used) begin
        p = source.pop_front();
        credits -= int'(p.len);
        current = stamp_new(p);
        rrp_sent = rrp_out();
        phobos_scoreboard::expect_packet(DIR_RX, current);
        current_index = 0;
        current_active = 1;
        if (gen_gap_pct > 0 && $urandom_range(0, 99) < gen_gap_pct) gap_left = $urandom_range(gen_gap_min, gen_gap_cycles);
        continue;
      end
      break;
    end
    if (!transaction_sent && lane < 4 && tails < TAIL_SLOTS && !replay_active && !clear_abort_due && !failing) begin
      if (tokens_owed > 0 && retry_used < RETRY_PLACES) begin
        p = single(link_flit(CMD_TRET, 1'b0, 1'b0, '0, '0, '0, '0));
        p.flits[0][127:64] = '0;
        p = stamp_new(p);
        group[lane*128 +: 128] = p.flits[0];
        rrp_sent = rrp_out();
      end else if (rrp_sent != rrp_out()) begin
        group[lane*128 +: 128] = link_flit(CMD_PRET, 1'b0, 1'b0, rrp_out(), '0, '0, '0);
        rrp_sent = rrp_out();
      end
    end
    return group;
  endfunction

  function automatic void run_timer();
    if (!rx_abort || !timer_running) return;
    retry_timer--;
    if (retry_timer > 0) return;
    timer_running = 0;
    if (retry_bursts >= limit_bursts()) begin
      failing = 1;
    end else begin
      retry_bursts++;
      start_retry_due = 1;
    end
  endfunction

  initial begin
    tx_data = '0;
    clear_link(DOWN_FIRST, 1);
    link_down_count = 0;
  end

  always @(posedge clk) begin
    if (!phy_up) begin
      if (state != DOWN_FIRST || sent_flag_a || received_flag_a) clear_link(DOWN_FIRST, 1);
      tx_data <= '0;
    end else begin
      receive_group(rx_data);
      if (state == UP) begin
        drain();
        run_timer();
        // a link failure waits for the packet or burst on its way
        if (failing && !current_active && burst_left == 0) begin
          link_failed_count++;
          clear_link(DOWN_FIRST, 1);
        end
      end
      if (gap_left > 0) gap_left--;
      generate_packets();
      tx_data <= transmit_group();
      if (state != UP && received_flag_a && sent_flag_a) link_up();
    end
  end

endmodule
