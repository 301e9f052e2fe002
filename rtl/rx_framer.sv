// Receive framing: finds the packets in the flit groups that the PHY delivers.
// The first stage decodes every lane and checks it as a single-flit packet, which
// finds the IRTRY and INIT flits, and classes each group as a burst group when it holds
// nothing but IRTRY flits of one kind, or INIT flits, and zeros. The second stage runs the
// flits-left loop through packet_boundary, marks headers and tails with the class of their
// packet, detects StartRetry requests and restarts the framing after a ClearErrorAbort
// burst. A burst is two such groups in a row, which no packet's payload can form.
module rx_framer #(
  parameter int TAIL_SLOTS = 4
) (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst,
  input  logic         clear,

  input  logic [511:0] phy_rx_data,
  input  logic         phy_rx_valid,
  input  logic         phy_tx_ready,

  input  logic         link_up,
  input  logic         error_abort,

  output logic         phy_trained,
  output logic         start_retry,
  output logic [9:0]   start_retry_ptr,

  output logic [511:0] framed_data,
  output logic [127:0] framed_crc_term,
  output logic [3:0]   framed_packet,
  output logic [3:0]   framed_header,
  output logic [3:0]   framed_tail,
  output logic [3:0]   framed_transaction,
  output logic [3:0]   framed_sequenced,
  output logic [3:0]   framed_carries_rrp,
  output logic [15:0]  framed_length,
  output logic [3:0]   framed_header_error,
  output logic [3:0]   framed_slot_error,
  output logic [3:0]   framed_init,
  output logic         framed_init_burst,
  output logic         framed_resume,
  output logic         busy
);

  import phobos_pkg::*;

  logic reset;

  assign reset = rst | clear;

  // PHY input register
  logic [511:0] input_data;
  logic         input_rx_valid;
  logic         input_tx_ready;

  always_ff @(posedge clk) begin
    input_data <= phy_rx_data;
  end

  // The PHY status is not cleared with the link, since link_control must see training drop.
  always_ff @(posedge clk) begin
    if (rst) begin
      input_rx_valid <= 1'b0;
      input_tx_ready <= 1'b0;
      phy_trained <= 1'b0;
    end else begin
      input_rx_valid <= phy_rx_valid;
      input_tx_ready <= phy_tx_ready;
      phy_trained <= input_rx_valid & input_tx_ready;
    end
  end

  // lane decode and single-flit check
  logic [3:0]   lane_nonzero;
  logic [511:0] decoded_data;
  logic [127:0] decoded_crc_low;
  logic [127:0] decoded_crc_high;
  logic [15:0]  decoded_length;
  logic [3:0]   decoded_null;
  logic [3:0]   decoded_zero;
  logic [3:0]   decoded_header_error;
  logic [3:0]   decoded_transaction;
  logic [3:0]   decoded_sequenced;
  logic [3:0]   decoded_carries_rrp;
  logic [3:0]   decoded_start_retry;
  logic [3:0]   decoded_clear_abort;
  logic [3:0]   decoded_init;
  logic [3:0]   decoded_breaker;
  logic [3:0]   decoded_long;
  logic         decoded_nonzero;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_decode
    logic [127:0] flit;
    logic [6:0]   command;
    logic [3:0]   lng;
    logic [3:0]   dln;
    logic         is_null;
    logic         transaction_command;
    logic         is_link_command;
    logic         length_ok;
    logic         single_length;
    logic [31:0]  crc_low;
    logic [31:0]  crc_high;
    logic         crc_good;
    logic         single_good;

    assign flit = input_data[128*lane +: 128];
    assign command = flit_cmd(flit);
    assign lng = flit_lng(flit);
    assign dln = flit_dln(flit);
    assign lane_nonzero[lane] = |flit;

    assign is_null = command == CMD_NULL;
    assign transaction_command = is_transaction(command);
    assign is_link_command = (command >= CMD_PRET) & (command <= CMD_INIT);
    assign single_length = (lng == 4'd1) & (dln == 4'd1);
    assign length_ok = (lng == dln) & (transaction_command ? (lng != 4'd0) & (lng <= 4'd9) : is_link_command & (lng == 4'd1));

    // The CRC field counts as zero, so the tail half is kept apart for tails.
    assign crc_low = crc_of_flit({32'h0, flit[95:0]});
    assign crc_high = crc_of_flit({flit[127:96], 96'h0});
    assign crc_good = crc_low == flit[CRC_LSB +: CRC_BITS];
    assign single_good = crc_good & single_length;

    always_ff @(posedge gclk) begin
      decoded_data[128*lane +: 128] <= flit;
      decoded_crc_low[32*lane +: 32] <= crc_low;
      decoded_crc_high[32*lane +: 32] <= crc_high;
      decoded_length[4*lane +: 4] <= (transaction_command & length_ok) ? lng : 4'd1;
      decoded_null[lane] <= is_null;
      decoded_zero[lane] <= !lane_nonzero[lane];
      decoded_header_error[lane] <= is_null ? lane_nonzero[lane] : !length_ok;
      decoded_transaction[lane] <= transaction_command;
      decoded_sequenced[lane] <= transaction_command | (command == CMD_TRET);
      decoded_carries_rrp[lane] <= transaction_command | ((command >= CMD_PRET) & (command <= CMD_IRTRY));
      decoded_start_retry[lane] <= single_good & (command == CMD_IRTRY) & flit[FLAG_A_BIT];
      decoded_clear_abort[lane] <= single_good & (command == CMD_IRTRY) & flit[FLAG_B_BIT];
      decoded_init[lane] <= single_good & (command == CMD_INIT);
      decoded_breaker[lane] <= single_good & !is_null & !((command == CMD_IRTRY) & flit[FLAG_A_BIT]);
      decoded_long[lane] <= transaction_command & length_ok & (lng != 4'd1);
    end
  end

  // Gated stages load whenever their input or their content is not zero, so a
  // closed gate never leaves a stale non-zero group behind.
  always_ff @(posedge clk) begin
    if (rst) begin
      decoded_nonzero <= 1'b0;
    end else begin
      decoded_nonzero <= |lane_nonzero;
    end
  end

  // burst groups
  // A group counts when each flit is zero or a good single-flit IRTRY of the kind (INIT for
  // the INIT groups) and at least one is. A packet has at most seven flits between its
  // first and its last, and a transaction packet's first flit never passes, so two such
  // groups in a row always come from the far end's link layer.
  logic start_retry_group;
  logic clear_abort_group;
  logic init_group;
  logic start_retry_group_q;
  logic clear_abort_group_q;
  logic init_group_q;
  logic start_retry_burst;
  logic clear_abort_burst;
  logic init_burst;

  assign start_retry_group = phy_trained & (&(decoded_start_retry | decoded_zero)) & (|decoded_start_retry);
  assign clear_abort_group = phy_trained & (&(decoded_clear_abort | decoded_zero)) & (|decoded_clear_abort);
  assign init_group = phy_trained & (&(decoded_init | decoded_zero)) & (|decoded_init);
  assign start_retry_burst = start_retry_group & start_retry_group_q;
  assign clear_abort_burst = clear_abort_group & clear_abort_group_q;
  assign init_burst = init_group & init_group_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_retry_group_q <= 1'b0;
      clear_abort_group_q <= 1'b0;
      init_group_q <= 1'b0;
    end else begin
      start_retry_group_q <= start_retry_group;
      clear_abort_group_q <= clear_abort_group;
      init_group_q <= init_group;
    end
  end

  // packet boundaries
  logic [3:0] flits_left;
  logic [3:0] flits_left_next;
  logic [3:0] present;
  logic [3:0] lane_start;
  logic [3:0] lane_end;

  assign present = {4{phy_trained}};

  packet_boundary u_boundary (
    .flits_left_in  (flits_left),
    .lane_length    (decoded_length),
    .lane_present   (present),
    .lane_start     (lane_start),
    .lane_end       (lane_end),
    .flits_left_out (flits_left_next)
  );

  // Framing goes on while the link is down and in error abort, so the far end's INIT groups
  // keep it aligned for the packets that follow its link-up. A ClearErrorAbort burst starts
  // it again at the next group.
  always_ff @(posedge clk) begin
    if (reset | clear_abort_burst) begin
      flits_left <= 4'd0;
    end else begin
      flits_left <= flits_left_next;
    end
  end

  // headers, tails and the class of each lane's packet
  logic [3:0] null_start;
  logic [3:0] packet;
  logic [3:0] header;
  logic [3:0] tail;
  logic       open_transaction;
  logic       open_sequenced;
  logic       open_carries_rrp;
  logic [3:0] open_length;
  logic [3:0] lane_transaction;
  logic [3:0] lane_sequenced;
  logic [3:0] lane_carries_rrp;
  logic [15:0] lane_length;

  assign null_start = lane_start & decoded_null;
  assign packet = present & ~null_start;
  assign header = lane_start & ~decoded_null;
  assign tail = lane_end & ~null_start;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_class
    if (lane == 0) begin : gen_first
      assign lane_transaction[0] = header[0] ? decoded_transaction[0] : open_transaction;
      assign lane_sequenced[0] = header[0] ? decoded_sequenced[0] : open_sequenced;
      assign lane_carries_rrp[0] = header[0] ? decoded_carries_rrp[0] : open_carries_rrp;
      assign lane_length[3:0] = header[0] ? decoded_length[3:0] : open_length;
    end else begin : gen_next
      assign lane_transaction[lane] = header[lane] ? decoded_transaction[lane] : lane_transaction[lane-1];
      assign lane_sequenced[lane] = header[lane] ? decoded_sequenced[lane] : lane_sequenced[lane-1];
      assign lane_carries_rrp[lane] = header[lane] ? decoded_carries_rrp[lane] : lane_carries_rrp[lane-1];
      assign lane_length[4*lane +: 4] = header[lane] ? decoded_length[4*lane +: 4] : lane_length[4*lane-4 +: 4];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open_transaction <= 1'b0;
      open_sequenced <= 1'b0;
      open_carries_rrp <= 1'b0;
      open_length <= 4'd1;
    end else begin
      open_transaction <= lane_transaction[3];
      open_sequenced <= lane_sequenced[3];
      open_carries_rrp <= lane_carries_rrp[3];
      open_length <= lane_length[15:12];
    end
  end

  // tail slots
  logic [3:0] slot_error;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_slot
    if (lane < TAIL_SLOTS) begin : gen_free
      assign slot_error[lane] = 1'b0;
    end else begin : gen_count
      logic [2:0] tails_before;

      always_comb begin
        tails_before = 3'd0;
        for (int earlier = 0; earlier < lane; earlier++) begin
          tails_before = tails_before + {2'b0, tail[earlier]};
        end
      end

      assign slot_error[lane] = tail[lane] & (tails_before >= 3'(TAIL_SLOTS));
    end
  end

  // CRC term of each lane, without the CRC field at a tail
  logic [127:0] crc_term;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_term
    assign crc_term[32*lane +: 32] = decoded_crc_low[32*lane +: 32] ^ ({32{!tail[lane]}} & decoded_crc_high[32*lane +: 32]);
  end

  // StartRetry runs
  // A run also ends after RUN_GAP groups without a StartRetry flit, so a burst that the far
  // end repeats after its timeout over an idle link is a new request. The CRC of a packet of
  // two or more flits is known only at its tail, two stages on, so we let its header end the
  // run. A corrupted long packet then ends a run as well, which at worst serves a repeated
  // burst once more, and the receiver rejects the packets it has already accepted.
  // A run acts once. A StartRetry flit at a packet start acts while framing is trusted, and
  // otherwise only the second group of a whole burst does.
  localparam logic [3:0] RUN_GAP = 4'd8;

  logic       in_run;
  logic       served_q;
  logic [3:0] run_quiet;
  logic       run_flit_seen;
  logic [4:0] run;
  logic [4:0] served;
  logic [3:0] recognized;
  logic [3:0] request;
  logic [9:0] request_ptr;

  assign run_flit_seen = phy_trained & |decoded_start_retry;
  assign run[0] = in_run & (run_quiet < RUN_GAP);
  assign served[0] = served_q & run[0];

  // Framing is not trusted in error abort, and from a length error on until the checker's
  // error abort state reaches us. After a ClearErrorAbort burst that state lags two groups,
  // and what it shows then is older than the burst.
  logic       lost_q;
  logic [1:0] resumed_q;
  logic [4:0] lost;
  logic       abort_seen;

  assign abort_seen = error_abort & ~(|resumed_q);
  assign lost[0] = lost_q | abort_seen;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_run
    logic start_retry_flit;
    logic breaker_flit;

    assign start_retry_flit = phy_trained & decoded_start_retry[lane];
    assign breaker_flit = phy_trained & (decoded_breaker[lane] | (lane_start[lane] & decoded_long[lane]));
    assign run[lane+1] = start_retry_flit | (run[lane] & !breaker_flit);
    assign recognized[lane] = link_up & start_retry_flit & ((lane_start[lane] & !lost[lane]) | start_retry_burst);
    assign request[lane] = recognized[lane] & !served[lane];
    assign served[lane+1] = run[lane+1] & (served[lane] | request[lane]);
    assign lost[lane+1] = lost[lane] | (lane_start[lane] & decoded_header_error[lane]);
  end

  always_ff @(posedge clk) begin
    if (reset | !link_up | clear_abort_burst) begin
      lost_q <= 1'b0;
    end else begin
      lost_q <= lost_q | (|(lane_start & decoded_header_error));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      resumed_q <= 2'd0;
    end else begin
      resumed_q <= {resumed_q[0], clear_abort_burst};
    end
  end

  // A second request in the same group is newer, so the last one wins.
  always_comb begin
    request_ptr = 10'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (request[lane]) begin
        request_ptr = decoded_data[128*lane + RRP_LSB +: PTR_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_run <= 1'b0;
      served_q <= 1'b0;
      run_quiet <= RUN_GAP;
      start_retry <= 1'b0;
      start_retry_ptr <= 10'd0;
    end else begin
      in_run <= run[4];
      served_q <= served[4];
      if (run_flit_seen) begin
        run_quiet <= 4'd0;
      end else if (run_quiet < RUN_GAP) begin
        run_quiet <= run_quiet + 4'd1;
      end
      start_retry <= |request;
      if (|request) begin
        start_retry_ptr <= request_ptr;
      end
    end
  end

  // framed group
  logic framed_nonzero;

  always_ff @(posedge gclk) begin
    framed_data <= decoded_data;
    framed_crc_term <= crc_term;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      framed_packet <= 4'd0;
      framed_header <= 4'd0;
      framed_tail <= 4'd0;
      framed_transaction <= 4'd0;
      framed_sequenced <= 4'd0;
      framed_carries_rrp <= 4'd0;
      framed_length <= 16'd0;
      framed_header_error <= 4'd0;
      framed_slot_error <= 4'd0;
      framed_init <= 4'd0;
      framed_init_burst <= 1'b0;
      framed_resume <= 1'b0;
      framed_nonzero <= 1'b0;
    end else begin
      framed_packet <= packet;
      framed_header <= header;
      framed_tail <= tail;
      framed_transaction <= packet & lane_transaction;
      framed_sequenced <= tail & lane_sequenced;
      framed_carries_rrp <= tail & lane_carries_rrp;
      framed_length <= lane_length;
      framed_header_error <= lane_start & decoded_header_error;
      framed_slot_error <= slot_error;
      framed_init <= {4{phy_trained}} & decoded_init;
      framed_init_burst <= init_burst;
      framed_resume <= clear_abort_burst;
      framed_nonzero <= decoded_nonzero;
    end
  end

  // The last term covers the first stage of rx_check, which loads from the framed group.
  assign busy = (|lane_nonzero) | decoded_nonzero | framed_nonzero | (|framed_packet);

endmodule
