// The stamper charges each transaction packet at its header, splits a group at the first packet
// that does not fit, adds the link-layer packets and fills the tail fields. A group moves from the
// input register to the check register, where the credit loop runs and a skid register keeps the
// rest of a split group, then to the issue register and to the stamped register, which holds SEQ
// and FRP. On a replay request we finish the open packet, send the ClearErrorAbort burst and leave
// the output to the retry buffer until the replay is done. Each IRTRY burst fills two groups, and
// one that serves a request while our own StartRetry is due carries both flags. The rest of a
// packet that was open at tl_tx when the link was cleared or reset is taken and dropped at the
// port. While the link fails we start nothing and finish what is on its way.
module tx_stamper #(
  parameter int TAIL_SLOTS = 4
) (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst,
  input  logic         clear,

  input  logic [511:0] tl_tx_data,
  input  logic [3:0]   tl_tx_valid,
  input  logic [3:0]   tl_tx_sop,
  input  logic [3:0]   tl_tx_eop,
  output logic         tl_tx_ready,

  input  logic         link_up,
  input  logic         send_init,
  input  logic         init_seen,
  input  logic         send_start_retry,
  input  logic         link_failing,
  input  logic [9:0]   good_frp,
  input  logic         start_retry,

  output logic [23:0]  lane_prefix,
  input  logic [3:0]   lane_room,
  input  logic         tret_room,
  output logic [4:0]   split_select,
  output logic         tret_taken,
  output logic         tokens_return,
  input  logic [4:0]   return_count,
  input  logic         tokens_owed_any,

  input  logic         replay_busy,
  input  logic         replay_stopping,
  output logic         replay_request,
  output logic         request_waiting,
  output logic         quiet,

  output logic [511:0] stamped_data,
  output logic [3:0]   stamped_valid,
  output logic [3:0]   stamped_header,
  output logic [3:0]   stamped_tail,
  output logic [3:0]   stamped_keep,

  output logic         start_retry_sent,
  output logic         init_set_sent,
  output logic         replay_active,
  output logic         busy
);

  import phobos_pkg::*;

  localparam logic [2:0] SLOTS = 3'(TAIL_SLOTS);

  // Link-layer flit with the header and tail fields it uses
  function automatic logic [127:0] link_flit(input logic [6:0] cmd, input logic flag_a, input logic flag_b,
                                            input logic [4:0] rtc);
    logic [127:0] flit;
    flit = '0;
    flit[CMD_LSB +: CMD_BITS] = cmd;
    flit[LNG_LSB +: LEN_BITS] = 4'd1;
    flit[DLN_LSB +: LEN_BITS] = 4'd1;
    flit[FLAG_A_BIT] = flag_a;
    flit[FLAG_B_BIT] = flag_b;
    flit[RTC_LSB +: RTC_BITS] = rtc;
    return flit;
  endfunction

  // Packet open at tl_tx
  // We follow the packets as the transaction layer offers them. A clear drops whatever we hold,
  // so a packet still open after the group taken in the clear cycle loses its remaining flits,
  // which we take and drop until the next flit with its start mark. A link reset may cut a
  // packet the same way, and the transaction layer is not reset with us, so we leave reset
  // dropping. A first packet always carries its start mark, so at power-up nothing is lost.
  logic       ready_q;
  logic       port_take;
  logic       port_open_q;
  logic       port_open_next;
  logic       dropping_q;
  logic [3:0] port_start;
  logic [3:0] port_start_seen;
  logic [3:0] port_keep;

  assign port_take = ready_q & (|tl_tx_valid);
  assign port_start = tl_tx_valid & tl_tx_sop;
  assign port_start_seen = {|port_start, |port_start[2:0], |port_start[1:0], port_start[0]};
  assign port_keep = tl_tx_valid & (dropping_q ? port_start_seen : 4'b1111);

  // the last flit taken decides
  always_comb begin
    port_open_next = port_open_q;
    for (int lane = 0; lane < 4; lane++) begin
      if (port_take & tl_tx_valid[lane]) begin
        port_open_next = ~tl_tx_eop[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_open_q <= 1'b0;
      dropping_q <= 1'b1;
    end else begin
      port_open_q <= port_open_next;
      if (clear) begin
        dropping_q <= port_open_next;
      end else if (ready_q & (|port_start)) begin
        dropping_q <= 1'b0;
      end
    end
  end

  // Transaction input register
  logic [511:0] port_data_q;
  logic [3:0]   port_valid_q;
  logic [3:0]   port_sop_q;
  logic [3:0]   port_eop_q;

  always_ff @(posedge clk) begin
    if (rst | clear | ~link_up) begin
      port_valid_q <= '0;
    end else if (ready_q) begin
      port_valid_q <= port_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      port_sop_q <= tl_tx_sop;
      port_eop_q <= tl_tx_eop;
    end
    if (ready_q & (|tl_tx_valid)) begin
      port_data_q <= tl_tx_data;
    end
  end

  // Check register
  // The input register moves here whenever it takes a new group, and the header-length prefix
  // of each lane is formed on the way, so the credit loop starts from flops. The prefix
  // follows the valid bits and starts at zero, since an empty group must charge nothing.
  logic [511:0] check_data_q;
  logic [3:0]   check_valid_q;
  logic [3:0]   check_sop_q;
  logic [3:0]   check_eop_q;
  logic [23:0]  check_prefix_q;
  logic [3:0]   port_length [4];
  logic [4:0]   port_pair_low;
  logic [4:0]   port_pair_high;
  logic [23:0]  port_prefix;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_port_length
    assign port_length[lane] = (port_valid_q[lane] & port_sop_q[lane]) ? port_data_q[128*lane + LNG_LSB +: LEN_BITS] : 4'd0;
  end

  assign port_pair_low = 5'(port_length[0]) + 5'(port_length[1]);
  assign port_pair_high = 5'(port_length[2]) + 5'(port_length[3]);
  assign port_prefix[5:0] = 6'(port_length[0]);
  assign port_prefix[11:6] = 6'(port_pair_low);
  assign port_prefix[17:12] = 6'(port_pair_low) + 6'(port_length[2]);
  assign port_prefix[23:18] = 6'(port_pair_low) + 6'(port_pair_high);

  always_ff @(posedge clk) begin
    if (rst | clear | ~link_up) begin
      check_valid_q <= '0;
      check_prefix_q <= '0;
    end else if (ready_q) begin
      check_valid_q <= port_valid_q;
      check_prefix_q <= port_prefix;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      check_sop_q <= port_sop_q;
      check_eop_q <= port_eop_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (ready_q & (|port_valid_q)) begin
      check_data_q <= port_data_q;
    end
  end

  // Head of the queue
  // The prefix of whichever group is at the head is kept in its own register, so the credit
  // loop does not wait for the head select.
  logic [511:0] skid_data_q;
  logic [3:0]   skid_valid_q;
  logic [3:0]   skid_sop_q;
  logic [3:0]   skid_eop_q;
  logic [23:0]  head_prefix_q;
  logic         head_is_skid;
  logic [511:0] head_data;
  logic [3:0]   head_valid;
  logic [3:0]   head_sop;
  logic [3:0]   head_eop;

  assign head_is_skid = |skid_valid_q;
  assign head_data = head_is_skid ? skid_data_q : check_data_q;
  assign head_valid = head_is_skid ? skid_valid_q : check_valid_q;
  assign head_sop = head_is_skid ? skid_sop_q : check_sop_q;
  assign head_eop = head_is_skid ? skid_eop_q : check_eop_q;
  assign lane_prefix = head_prefix_q;

  // Replay and burst state
  logic       open_q;
  logic       burst_second_q;
  logic       burst_flag_a_q;
  logic       burst_flag_b_q;
  logic       start_retry_sent_q;
  logic       request_pending_q;
  logic       replay_request_q;
  logic [9:0] last_rrp_q;
  logic [9:0] issued_rrp_q;
  logic       issued_rrp_valid_q;
  logic       init_set_sent_q;
  logic       replay_active_q;

  logic       request_now;
  logic       replay_phase;
  logic       start_retry_wanted;
  logic       burst_running;
  logic       boundary;
  logic       start_clear_abort;
  logic       start_start_retry;
  logic       irtry_group;
  logic       irtry_flag_a;
  logic       irtry_flag_b;
  logic       hold;
  logic       block_new;
  logic       rrp_differs;

  assign request_now = request_pending_q | start_retry;
  // A stopped replay sends nothing after its last group, so the burst may go in that cycle.
  assign replay_phase = replay_request_q | (replay_busy & ~replay_stopping);
  // link_control drops its request one cycle after our sent pulse, so that cycle is ignored.
  assign start_retry_wanted = send_start_retry & ~start_retry_sent_q;
  assign burst_running = burst_second_q;
  assign boundary = link_up & ~open_q & ~burst_running;
  // A request that comes while our own StartRetry burst runs starts a burst of both kinds in
  // place of its second group, since the far end has its two StartRetry groups by then.
  assign start_clear_abort = link_up & ~open_q & request_now & ~replay_phase & (~burst_running | ~burst_flag_b_q) &
                             ~link_failing;
  assign start_start_retry = boundary & ~request_now & start_retry_wanted & ~replay_phase;
  assign irtry_group = burst_running | start_clear_abort | start_start_retry;
  // Both kinds carry the last good FRP as RRP, so one burst can be both.
  assign irtry_flag_a = burst_running ? burst_flag_a_q : start_retry_wanted;
  assign irtry_flag_b = start_clear_abort | (burst_running & burst_flag_b_q);
  assign hold = burst_running | request_now | start_retry_wanted | replay_phase | link_failing;
  assign block_new = hold | ~link_up;
  // RRP goes into the tails at the output, so what reaches the wire is never older than what
  // we note here, and the RRP of the group issued last cycle counts as sent already.
  assign rrp_differs = (issued_rrp_valid_q ? issued_rrp_q : last_rrp_q) != good_frp;

  // Header check and split
  // Only headers are refused, so what is taken is always a prefix of the group and ends at a
  // packet boundary when it is cut short.
  logic [3:0] header;
  logic [3:0] tail;
  logic [3:0] slot_ok;
  logic [3:0] refuse;
  logic [3:0] refused_so_far;
  logic [3:0] take;
  logic [3:0] first_tail;
  logic       open_after;
  logic       any_take;

  assign header = head_valid & head_sop;
  assign tail = head_valid & head_eop;

  always_comb begin
    logic [2:0] tails_before;
    logic       refused;
    logic       tail_seen;
    logic       open_running;
    tails_before = '0;
    refused = 1'b0;
    tail_seen = 1'b0;
    open_running = open_q;
    for (int lane = 0; lane < 4; lane++) begin
      slot_ok[lane] = tails_before < SLOTS;
      refuse[lane] = header[lane] & (block_new | ~lane_room[lane] | ~slot_ok[lane]);
      refused = refused | refuse[lane];
      refused_so_far[lane] = refused;
      take[lane] = head_valid[lane] & ~refused & link_up;
      first_tail[lane] = tail[lane] & ~tail_seen;
      tail_seen = tail_seen | tail[lane];
      tails_before = tails_before + 3'(tail[lane]);
      if (head_valid[lane]) begin
        open_running = ~head_eop[lane];
      end
    end
    open_after = open_running;
  end

  assign any_take = |take;
  assign split_select[0] = refuse[0];
  for (genvar lane = 1; lane < 4; lane++) begin : gen_split
    assign split_select[lane] = refuse[lane] & ~refused_so_far[lane - 1];
  end
  assign split_select[4] = ~refused_so_far[3];

  // Idle insertion
  logic idle_allowed;
  logic send_tret;
  logic send_pret;

  assign idle_allowed = link_up & ~hold & ~any_take;
  assign send_tret = idle_allowed & tokens_owed_any & tret_room;
  assign send_pret = idle_allowed & ~send_tret & rrp_differs;
  assign tret_taken = send_tret;
  assign tokens_return = send_tret | (|(first_tail & take));

  // Group assembly
  logic [127:0] init_flit;
  logic [127:0] irtry_flit;
  logic [127:0] idle_flit;
  logic [511:0] transaction_data;
  logic [511:0] issue_data;
  logic [3:0]   irtry_lanes;
  logic [3:0]   issue_valid;
  logic [3:0]   issue_header;
  logic [3:0]   issue_tail;
  logic [3:0]   issue_keep;
  logic [3:0]   issue_sequenced_tail;

  assign init_flit = link_flit(CMD_INIT, init_seen, 1'b0, '0);
  assign irtry_flit = link_flit(CMD_IRTRY, irtry_flag_a, irtry_flag_b, '0);
  assign idle_flit = send_tret ? link_flit(CMD_TRET, 1'b0, 1'b0, return_count)
                               : link_flit(CMD_PRET, 1'b0, 1'b0, '0);

  // Tail fields of transaction packets
  // The first tail takes the RTC, and the rest of every tail stays zero here. RRP goes in at the
  // output, for new and replayed packets alike, so that it never steps back on the wire.
  for (genvar lane = 0; lane < 4; lane++) begin : gen_transaction
    logic [4:0] lane_rtc;
    assign lane_rtc = first_tail[lane] ? return_count : '0;
    assign transaction_data[128*lane +: 64] = head_data[128*lane +: 64];
    assign transaction_data[128*lane + 64 +: 64] = head_eop[lane]
                                                 ? {32'h0, 4'h0, lane_rtc, 23'h0}
                                                 : head_data[128*lane + 64 +: 64];
    assign irtry_lanes[lane] = 3'(lane) < SLOTS;
  end

  always_comb begin
    issue_data = transaction_data;
    issue_valid = take;
    issue_header = take & head_sop;
    issue_tail = take & head_eop;
    issue_keep = take;
    issue_sequenced_tail = take & head_eop;
    if (~link_up) begin
      issue_data[127:0] = init_flit;
      issue_valid = {3'b000, send_init};
      issue_header = {3'b000, send_init};
      issue_tail = {3'b000, send_init};
      issue_keep = '0;
      issue_sequenced_tail = '0;
    end else if (irtry_group) begin
      issue_data = {4{irtry_flit}};
      issue_valid = irtry_lanes;
      issue_header = irtry_lanes;
      issue_tail = irtry_lanes;
      issue_keep = '0;
      issue_sequenced_tail = '0;
    end else if (send_tret | send_pret) begin
      issue_data[127:0] = idle_flit;
      issue_valid = 4'b0001;
      issue_header = 4'b0001;
      issue_tail = 4'b0001;
      issue_keep = {3'b000, send_tret};
      issue_sequenced_tail = {3'b000, send_tret};
    end
  end

  // Skid register and ready
  // The prefix left after a split at lane k is the head prefix less that of lane k - 1. All
  // three are formed from flops, and the split only selects one.
  logic [3:0]  remainder;
  logic [23:0] split_prefix [4];
  logic [23:0] remainder_prefix;
  logic [23:0] head_prefix_next;
  logic [3:0]  skid_valid_next;

  assign remainder = head_valid & ~take;
  assign split_prefix[0] = head_prefix_q;

  for (genvar split = 1; split < 4; split++) begin : gen_split_prefix
    for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
      assign split_prefix[split][6*lane +: 6] = head_prefix_q[6*lane +: 6] - head_prefix_q[6*(split - 1) +: 6];
    end
  end

  always_comb begin
    remainder_prefix = '0;
    for (int split = 0; split < 4; split++) begin
      remainder_prefix = remainder_prefix | ({24{split_select[split]}} & split_prefix[split]);
    end
  end

  assign skid_valid_next = (link_up & ~clear) ? remainder : '0;

  always_comb begin
    if (|skid_valid_next) begin
      head_prefix_next = remainder_prefix;
    end else if (ready_q) begin
      head_prefix_next = port_prefix;
    end else begin
      head_prefix_next = check_prefix_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear | ~link_up) begin
      head_prefix_q <= '0;
    end else begin
      head_prefix_q <= head_prefix_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid_q <= '0;
      ready_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_next;
      ready_q <= link_up & ~clear & (skid_valid_next == '0);
    end
  end

  always_ff @(posedge gclk) begin
    if (|remainder) begin
      skid_data_q <= head_data;
      skid_sop_q <= head_sop;
      skid_eop_q <= head_eop;
    end
  end

  // Control state
  always_ff @(posedge clk) begin
    if (rst | clear | ~link_up) begin
      open_q <= 1'b0;
      burst_second_q <= 1'b0;
      burst_flag_a_q <= 1'b0;
      burst_flag_b_q <= 1'b0;
      start_retry_sent_q <= 1'b0;
      request_pending_q <= 1'b0;
      replay_request_q <= 1'b0;
      last_rrp_q <= '0;
      issued_rrp_valid_q <= 1'b0;
      replay_active_q <= 1'b0;
    end else begin
      if (any_take) begin
        open_q <= ~refused_so_far[3] & open_after;
      end
      burst_second_q <= irtry_group & (~burst_running | start_clear_abort);
      burst_flag_a_q <= irtry_flag_a;
      burst_flag_b_q <= irtry_flag_b;
      start_retry_sent_q <= burst_running & burst_flag_a_q & ~start_clear_abort;
      request_pending_q <= request_now & ~start_clear_abort;
      replay_request_q <= start_clear_abort;
      issued_rrp_valid_q <= irtry_group | send_tret | send_pret | (|(take & head_eop));
      if (issued_rrp_valid_q) begin
        last_rrp_q <= issued_rrp_q;
      end
      replay_active_q <= request_now | irtry_group | replay_phase;
    end
  end

  always_ff @(posedge clk) begin
    issued_rrp_q <= good_frp;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init_set_sent_q <= 1'b0;
    end else begin
      init_set_sent_q <= ~link_up & send_init & init_seen;
    end
  end

  // Issue register
  logic [511:0] issued_data_q;
  logic [3:0]   issued_valid_q;
  logic [3:0]   issued_header_q;
  logic [3:0]   issued_tail_q;
  logic [3:0]   issued_keep_q;
  logic [3:0]   issued_sequenced_tail_q;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      issued_valid_q <= '0;
      issued_header_q <= '0;
      issued_tail_q <= '0;
      issued_keep_q <= '0;
      issued_sequenced_tail_q <= '0;
    end else begin
      issued_valid_q <= issue_valid;
      issued_header_q <= issue_header;
      issued_tail_q <= issue_tail;
      issued_keep_q <= issue_keep;
      issued_sequenced_tail_q <= issue_sequenced_tail;
    end
  end

  always_ff @(posedge gclk) begin
    issued_data_q <= issue_data;
  end

  // SEQ and FRP
  // FRP after a packet counts every sequenced flit sent so far, so each tail gets the count
  // up to and including its own lane.
  logic [9:0]   frp_count_q;
  logic [2:0]   seq_count_q;
  logic [511:0] sequenced_data;
  logic [9:0]   lane_frp [4];
  logic [2:0]   lane_seq [4];

  always_comb begin
    logic [2:0] flits;
    logic [2:0] tails;
    flits = '0;
    tails = '0;
    sequenced_data = issued_data_q;
    for (int lane = 0; lane < 4; lane++) begin
      flits = flits + 3'(issued_keep_q[lane]);
      tails = tails + 3'(issued_sequenced_tail_q[lane]);
      lane_frp[lane] = frp_count_q + 10'(flits);
      lane_seq[lane] = seq_count_q + tails;
      if (issued_sequenced_tail_q[lane]) begin
        sequenced_data[128*lane + FRP_LSB +: PTR_BITS] = lane_frp[lane];
        sequenced_data[128*lane + SEQ_LSB +: SEQ_BITS] = lane_seq[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      frp_count_q <= '0;
      seq_count_q <= '0;
    end else begin
      frp_count_q <= lane_frp[3];
      seq_count_q <= lane_seq[3];
    end
  end

  // Stamped register
  logic [511:0] stamped_data_q;
  logic [3:0]   stamped_valid_q;
  logic [3:0]   stamped_header_q;
  logic [3:0]   stamped_tail_q;
  logic [3:0]   stamped_keep_q;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      stamped_valid_q <= '0;
      stamped_header_q <= '0;
      stamped_tail_q <= '0;
      stamped_keep_q <= '0;
    end else begin
      stamped_valid_q <= issued_valid_q;
      stamped_header_q <= issued_header_q;
      stamped_tail_q <= issued_tail_q;
      stamped_keep_q <= issued_keep_q;
    end
  end

  always_ff @(posedge gclk) begin
    stamped_data_q <= sequenced_data;
  end

  // Outputs
  assign tl_tx_ready = ready_q;
  assign replay_request = replay_request_q;
  // A failing link stops a replay after its open packet, as a waiting request does.
  assign request_waiting = request_now | link_failing;
  assign quiet = ~open_q & ~burst_running & ~replay_request_q & ~(|issued_valid_q) & ~(|stamped_valid_q);
  assign stamped_data = stamped_data_q;
  assign stamped_valid = stamped_valid_q;
  assign stamped_header = stamped_header_q;
  assign stamped_tail = stamped_tail_q;
  assign stamped_keep = stamped_keep_q;
  assign start_retry_sent = start_retry_sent_q;
  assign init_set_sent = init_set_sent_q;
  assign replay_active = replay_active_q;

  // The gate opens for every cycle in which the skid, issue or stamped register loads.
  assign busy = (|port_valid_q) | (|check_valid_q) | (|skid_valid_q) | send_init | start_retry_wanted | burst_running |
                request_now | tokens_owed_any | rrp_differs | (|issued_valid_q);

endmodule
