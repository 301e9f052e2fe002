// Transaction layer at the block: tl_tx source, tl_rx sink and receive latency
`timescale 1ns/1ps
module phobos_tl_agent
  import phobos_tb_pkg::*;
(
  input  logic         clk,
  input  logic         link_in_reset,
  input  logic         checks_on,

  output logic [511:0] tl_tx_data,
  output logic [3:0]   tl_tx_valid,
  output logic [3:0]   tl_tx_sop,
  output logic [3:0]   tl_tx_eop,
  input  logic         tl_tx_ready,

  input  logic [511:0] tl_rx_data,
  input  logic [3:0]   tl_rx_valid,
  input  logic [3:0]   tl_rx_sop,
  input  logic [3:0]   tl_rx_eop,
  output logic         tl_rx_ready,

  input  tag_t [3:0]   phy_rx_tag
);

  // configuration, set by the test
  int gen_enable = 0;
  int gen_left = -1;
  int gen_min_len = 1;
  int gen_max_len = 9;
  int gen_gap_pct = 0;
  int gen_gap_cycles = 0;
  int gen_gap_min = 1;
  int ready_mode = 1;
  int ready_pct = 100;
  int latency_bound = 10;
  // the transaction layer is in neither reset domain, so it may go on offering an open packet across a link reset
  bit keep_open_on_reset = 0;

  // observations
  int tx_taken_flits = 0;
  int rx_taken_flits = 0;
  int window_rx_flits = 0;
  int window_rx_short = 0;

  // the last group taken at tl_tx
  int         taken_groups = 0;
  logic [3:0] taken_valid = '0;
  logic [3:0] taken_sop = '0;

  packet_t source[$];
  packet_t staged[$];
  int      next_id = 1;

  // transmit stream position
  packet_t open_tx = '0;
  int      open_tx_index = 0;
  bit      open_tx_active = 0;
  bit      group_valid = 0;
  int      gap_left = 0;

  // receive assembly
  packet_t      open_rx = '0;
  int           open_rx_count = 0;
  bit           open_rx_active = 0;
  int           open_rx_clears = 0;
  logic [511:0] held_data = '0;
  logic [3:0]   held_valid = '0;
  logic [3:0]   held_sop = '0;
  logic [3:0]   held_eop = '0;
  bit           held = 0;
  int           held_change_cycle = -1;
  int           held_change_clears = 0;

  // latency bookkeeping per packet id
  int      tail_cycle[logic [31:0]];
  bit      tail_empty[logic [31:0]];
  int      ready_low_cycle = -1;

  function automatic void generate_packets();
    packet_t p;
    if (!gen_enable) return;
    while (source.size() < 4 && gen_left != 0) begin
      p = make_packet(32'h8000_0000 | 32'(next_id), $urandom_range(gen_min_len, gen_max_len), DIR_TX);
      next_id++;
      source.push_back(p);
      if (gen_left > 0) gen_left--;
    end
  endfunction

  // a link reset loses the packet that is open at tl_tx
  function automatic void abandon_open();
    open_tx_active = 0;
  endfunction

  // next group: continuation first, then whole packets; a packet left open must fill to flit 3
  function automatic void build_group();
    int lane;
    logic [511:0] data;
    logic [3:0] valid;
    logic [3:0] sop;
    logic [3:0] eop;
    data = '0;
    valid = '0;
    sop = '0;
    eop = '0;
    lane = 0;
    while (lane < 4) begin
      if (!open_tx_active) begin
        if (gap_left > 0 || source.size() == 0) break;
        open_tx = source.pop_front();
        staged.push_back(open_tx);
        open_tx_index = 0;
        open_tx_active = 1;
        if (gen_gap_pct > 0 && $urandom_range(0, 99) < gen_gap_pct) gap_left = $urandom_range(gen_gap_min, gen_gap_cycles);
      end
      data[lane*128 +: 128] = open_tx.flits[open_tx_index];
      valid[lane] = 1;
      sop[lane] = (open_tx_index == 0);
      eop[lane] = (open_tx_index == int'(open_tx.len) - 1);
      open_tx_index++;
      if (open_tx_index == int'(open_tx.len)) open_tx_active = 0;
      lane++;
    end
    tl_tx_data <= data;
    tl_tx_valid <= valid;
    tl_tx_sop <= sop;
    tl_tx_eop <= eop;
    group_valid = valid != 0;
  endfunction

  initial begin
    tl_tx_data = '0;
    tl_tx_valid = '0;
    tl_tx_sop = '0;
    tl_tx_eop = '0;
    tl_rx_ready = 1;
  end


  always @(posedge clk) begin
    bit taken;
    packet_t p;

    // transmit handshake
    taken = tl_tx_valid != 0 && tl_tx_ready === 1'b1;
    if (tl_tx_ready === 1'b1 && link_in_reset) fail("tl_tx_ready high while the link domain is in reset");
    if (tl_rx_valid != 0 && link_in_reset) fail("tl_rx_valid not zero while the link domain is in reset");
    if ($isunknown(tl_tx_ready) && !link_in_reset && cycle > 8) fail("tl_tx_ready unknown");
    if (taken) begin
      taken_groups++;
      taken_valid = tl_tx_valid;
      taken_sop = tl_tx_sop & tl_tx_valid;
      for (int lane = 0; lane < 4; lane++) begin
        if (tl_tx_valid[lane]) tx_taken_flits++;
        if (tl_tx_valid[lane] && tl_tx_sop[lane]) begin
          p = staged.pop_front();
          phobos_scoreboard::expect_packet(DIR_TX, p);
        end
      end
    end
    if (link_in_reset && !keep_open_on_reset) begin
      abandon_open();
      staged.delete();
      taken = 1;
    end
    if (taken || !group_valid) begin
      if (gap_left > 0) gap_left--;
      generate_packets();
      build_group();
    end

    if (checks_on) receive_side();
  end

  // receive side
  function automatic void receive_side();
    bit rx_taken;
    flit_t f;
    int now;
    now = int'(cycle);

    // tail arrivals at phy_rx_data
    for (int lane = 0; lane < 4; lane++) begin
      if (phy_rx_tag[lane].tail && (int'(phy_rx_tag[lane].kind) == K_HEAD || int'(phy_rx_tag[lane].kind) == K_BODY)) begin
        tail_cycle[phy_rx_tag[lane].id] = now;
        tail_empty[phy_rx_tag[lane].id] = !open_rx_active && phobos_scoreboard::front_is(DIR_RX, phy_rx_tag[lane].id)
                                          && tl_rx_ready && ready_mode == 1;
      end
    end

    if (tl_rx_valid != 0) begin
      if (!(tl_rx_valid inside {4'b0001, 4'b0011, 4'b0111, 4'b1111}))
        fail($sformatf("tl_rx_valid %b not packed from flit 0", tl_rx_valid));
      if (((tl_rx_sop | tl_rx_eop) & ~tl_rx_valid) != 0) fail("tl_rx_sop/eop set on an invalid flit");
    end

    // held group must not change until taken; a link clear discards it, and the clear may show at phy_tx a little later
    if (held && (now - last_clear_cycle) > 64 && !link_in_reset && held_change_cycle < 0) begin
      if (tl_rx_valid != held_valid || tl_rx_data != held_data || tl_rx_sop != held_sop || tl_rx_eop != held_eop) begin
        held_change_cycle = now;
        held_change_clears = clear_events;
      end
    end
    if (held_change_cycle >= 0) begin
      if (clear_events != held_change_clears || link_in_reset) held_change_cycle = -1;
      else if (now - held_change_cycle > 16) begin
        fail($sformatf("tl_rx group changed at cycle %0d before it was taken, with no link clear", held_change_cycle));
        held_change_cycle = -1;
      end
    end

    // first flit presented: latency
    for (int lane = 0; lane < 4; lane++) begin
      if (tl_rx_valid[lane] && tl_rx_sop[lane] && !held) begin
        f = tl_rx_data[lane*128 +: 128];
        if (tail_cycle.exists(f_id(f)) && tail_empty[f_id(f)] && ready_low_cycle < tail_cycle[f_id(f)]) begin
          rx_latency_samples++;
          if (now - tail_cycle[f_id(f)] > worst_rx_latency) worst_rx_latency = now - tail_cycle[f_id(f)];
          if (now - tail_cycle[f_id(f)] > latency_bound)
            fail($sformatf("receive latency %0d cycles for packet %0h, bound %0d", now - tail_cycle[f_id(f)], f_id(f),
                           latency_bound));
        end
        if (tail_cycle.exists(f_id(f))) begin
          tail_cycle.delete(f_id(f));
          tail_empty.delete(f_id(f));
        end
      end
    end

    rx_taken = tl_rx_valid != 0 && tl_rx_ready;
    if (now >= window_start && now < window_end) begin
      if (rx_taken) window_rx_flits += $countones(tl_rx_valid);
      if (!rx_taken || tl_rx_valid != 4'hF) begin
        window_rx_short++;
        if (tl_rx_ready)
          $display("INFO receive gap at cycle %0d with tl_rx_ready high: tl_rx_valid %b", now, tl_rx_valid);
      end
    end
    if (rx_taken) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (!tl_rx_valid[lane]) continue;
        f = tl_rx_data[lane*128 +: 128];
        rx_taken_flits++;
        if (debug)
          $display("DBG %0d tl_rx lane %0d sop %b eop %b id %0h lng %0d", cycle, lane, tl_rx_sop[lane], tl_rx_eop[lane],
                   f_id(f), f_lng(f));
        if (tl_rx_sop[lane]) begin
          if (open_rx_active) begin
            if (clear_events == open_rx_clears)
              fail($sformatf("tl_rx: new packet started inside packet %0h", open_rx.id));
          end
          open_rx = '0;
          open_rx.id = f_id(f);
          open_rx.len = f_lng(f);
          open_rx_count = 0;
          open_rx_active = 1;
          open_rx_clears = clear_events;
        end else if (!open_rx_active) begin
          fail("tl_rx: flit outside a packet");
        end
        if (open_rx_count >= 9) fail("tl_rx: packet longer than 9 flits");
        open_rx.flits[open_rx_count] = f;
        open_rx_count++;
        if (tl_rx_eop[lane]) begin
          if (open_rx_count != int'(open_rx.len))
            fail($sformatf("tl_rx: packet %0h has %0d flits, LNG %0d", open_rx.id, open_rx_count, open_rx.len));
          phobos_scoreboard::deliver(DIR_RX, open_rx);
          open_rx_active = 0;
        end
      end
    end

    if (!tl_rx_ready) ready_low_cycle = now;
    held = tl_rx_valid != 0 && !tl_rx_ready;
    held_data = tl_rx_data;
    held_valid = tl_rx_valid;
    held_sop = tl_rx_sop;
    held_eop = tl_rx_eop;

    // next ready
    case (ready_mode)
      0: tl_rx_ready <= 0;
      1: tl_rx_ready <= 1;
      default: tl_rx_ready <= $urandom_range(0, 99) < ready_pct;
    endcase
  endfunction

endmodule
