// Receive check: decides which framed packets are good and keeps the error abort state.
// The first stage forms the CRC of every packet that ends in the group from per-lane
// terms and the running remainder of the open packet, and prepares the SEQ and FRP
// links between the tails of one group. The second stage finds the first packet with
// an error, commits or aborts the input-buffer writes, and reports RTC, RRP and INIT.
module rx_check (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst,
  input  logic         clear,
  input  logic         receive_up,

  input  logic [511:0] framed_data,
  input  logic [127:0] framed_crc_term,
  input  logic [3:0]   framed_packet,
  input  logic [3:0]   framed_header,
  input  logic [3:0]   framed_tail,
  input  logic [3:0]   framed_transaction,
  input  logic [3:0]   framed_sequenced,
  input  logic [3:0]   framed_carries_rrp,
  input  logic [15:0]  framed_length,
  input  logic [3:0]   framed_header_error,
  input  logic [3:0]   framed_slot_error,
  input  logic [3:0]   framed_init,
  input  logic         framed_init_burst,
  input  logic         framed_resume,
  input  logic [8:0]   buffer_free,

  output logic [3:0]   checked_write,
  output logic [511:0] checked_data,
  output logic [2:0]   checked_write_count,
  output logic         checked_commit,
  output logic [2:0]   checked_commit_count,
  output logic         checked_abort,

  output logic         error_abort,
  output logic         error_event,
  output logic [9:0]   good_frp,
  output logic         init_clear,
  output logic         init_set,
  output logic         rtc_valid,
  output logic [6:0]   rtc_sum,
  output logic         rrp_valid,
  output logic [9:0]   rrp,
  output logic         busy
);

  import phobos_pkg::*;

  logic reset;

  assign reset = rst | clear;

  // packet CRCs
  logic [31:0]  remainder;
  logic [31:0]  open_sum;
  logic [3:0]   crc_bad;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_crc
    logic [31:0] sum;

    // Each earlier lane of the same packet enters shifted by the flits between.
    always_comb begin
      logic same_packet;
      sum = framed_crc_term[32*lane +: 32];
      same_packet = !framed_header[lane];
      for (int earlier = lane - 1; earlier >= 0; earlier--) begin
        if (same_packet) begin
          sum = sum ^ crc_shift(framed_crc_term[32*earlier +: 32], lane - earlier);
        end
        same_packet = same_packet & !framed_header[earlier];
      end
      if (same_packet) begin
        sum = sum ^ crc_shift(remainder, lane + 1);
      end
    end

    assign crc_bad[lane] = sum != framed_data[128*lane + CRC_LSB +: CRC_BITS];

    if (lane == 3) begin : gen_open
      assign open_sum = sum;
    end
  end

  always_ff @(posedge gclk) begin
    if (|framed_packet) begin
      remainder <= open_sum;
    end
  end

  // SEQ and FRP links between the sequenced tails of the group
  logic [11:0] seq_base;
  logic [39:0] frp_base;
  logic [3:0]  first_sequenced;
  logic [3:0]  link_ok;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_link
    logic [2:0] seq_field;
    logic [9:0] frp_field;
    logic [2:0] previous_seq;
    logic [9:0] previous_frp;
    logic       previous_found;

    assign seq_field = framed_data[128*lane + SEQ_LSB +: SEQ_BITS];
    assign frp_field = framed_data[128*lane + FRP_LSB +: PTR_BITS];
    assign seq_base[3*lane +: 3] = seq_field - 3'd1;
    assign frp_base[10*lane +: 10] = frp_field - {6'd0, framed_length[4*lane +: 4]};

    always_comb begin
      previous_found = 1'b0;
      previous_seq = 3'd0;
      previous_frp = 10'd0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (framed_sequenced[earlier]) begin
          previous_found = 1'b1;
          previous_seq = framed_data[128*earlier + SEQ_LSB +: SEQ_BITS];
          previous_frp = framed_data[128*earlier + FRP_LSB +: PTR_BITS];
        end
      end
    end

    assign first_sequenced[lane] = !previous_found;
    assign link_ok[lane] = (seq_base[3*lane +: 3] == previous_seq) & (frp_base[10*lane +: 10] == previous_frp);
  end

  // running sums of RTC and of transaction flits over the lanes
  logic [27:0] rtc_prefix;
  logic [8:0]  write_prefix;

  always_comb begin
    logic [6:0] rtc_running;
    logic [2:0] write_running;
    rtc_running = 7'd0;
    write_running = 3'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (framed_sequenced[lane]) begin
        rtc_running = rtc_running + {2'd0, framed_data[128*lane + RTC_LSB +: RTC_BITS]};
      end
      rtc_prefix[7*lane +: 7] = rtc_running;
      if (lane < 3) begin
        write_running = write_running + {2'd0, framed_transaction[lane]};
        write_prefix[3*lane +: 3] = write_running;
      end
    end
  end

  // first stage registers
  logic [511:0] stage_data;
  logic [3:0]   stage_crc_bad;
  logic [11:0]  stage_seq_base;
  logic [39:0]  stage_frp_base;
  logic [3:0]   stage_first_sequenced;
  logic [3:0]   stage_link_ok;
  logic [27:0]  stage_rtc_prefix;
  logic [8:0]   stage_write_prefix;
  logic [3:0]   stage_packet;
  logic [3:0]   stage_header;
  logic [3:0]   stage_tail;
  logic [3:0]   stage_transaction;
  logic [3:0]   stage_sequenced;
  logic [3:0]   stage_carries_rrp;
  logic [3:0]   stage_header_error;
  logic [3:0]   stage_slot_error;
  logic [3:0]   stage_init;
  logic         stage_init_burst;
  logic         stage_resume;

  always_ff @(posedge gclk) begin
    stage_data <= framed_data;
    stage_crc_bad <= crc_bad;
    stage_seq_base <= seq_base;
    stage_frp_base <= frp_base;
    stage_first_sequenced <= first_sequenced;
    stage_link_ok <= link_ok;
    stage_rtc_prefix <= rtc_prefix;
    stage_write_prefix <= write_prefix;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_packet <= 4'd0;
      stage_header <= 4'd0;
      stage_tail <= 4'd0;
      stage_transaction <= 4'd0;
      stage_sequenced <= 4'd0;
      stage_carries_rrp <= 4'd0;
      stage_header_error <= 4'd0;
      stage_slot_error <= 4'd0;
      stage_init <= 4'd0;
      stage_init_burst <= 1'b0;
      stage_resume <= 1'b0;
    end else begin
      stage_packet <= framed_packet;
      stage_header <= framed_header;
      stage_tail <= framed_tail;
      stage_transaction <= framed_transaction;
      stage_sequenced <= framed_sequenced;
      stage_carries_rrp <= framed_carries_rrp;
      stage_header_error <= framed_header_error;
      stage_slot_error <= framed_slot_error;
      stage_init <= framed_init;
      stage_init_burst <= framed_init_burst;
      stage_resume <= framed_resume;
    end
  end

  // input-buffer room after the writes still on their way
  logic [2:0] write_count_before;
  logic [8:0] room;

  assign room = buffer_free - {6'd0, checked_write_count} - {6'd0, write_count_before};

  // errors in lane order
  logic [2:0] last_seq;
  logic [9:0] last_frp;
  logic [3:0] eligible;
  logic [3:0] error;
  logic [3:0] hit;
  logic [3:0] clean;
  logic [3:0] accepted;
  logic [3:0] write;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_error
    logic [2:0] writes_before;
    logic       overflow;
    logic       sequence_error;

    if (lane == 0) begin : gen_first
      assign writes_before = 3'd0;
      assign eligible[0] = receive_up & !error_abort;
      assign clean[0] = 1'b1;
    end else begin : gen_next
      assign writes_before = stage_write_prefix[3*lane-3 +: 3];
      assign eligible[lane] = receive_up & !error_abort;
      assign clean[lane] = !(|hit[lane-1:0]);
    end

    assign overflow = stage_transaction[lane] & ({6'd0, writes_before} >= room);
    assign sequence_error = stage_first_sequenced[lane] ? (stage_seq_base[3*lane +: 3] != last_seq) | (stage_frp_base[10*lane +: 10] != last_frp) : !stage_link_ok[lane];
    assign error[lane] = stage_header_error[lane] | stage_slot_error[lane] | overflow | (stage_tail[lane] & stage_crc_bad[lane]) | (stage_sequenced[lane] & sequence_error);
    assign hit[lane] = eligible[lane] & error[lane];
    assign accepted[lane] = eligible[lane] & clean[lane] & !error[lane];
    assign write[lane] = stage_transaction[lane] & accepted[lane];
  end

  // last good packets of each kind
  logic [3:0] good_tail;
  logic       commit;
  logic [2:0] commit_count;
  logic [2:0] write_count;
  logic       sequenced_found;
  logic [2:0] sequenced_seq;
  logic [9:0] sequenced_frp;
  logic [6:0] sequenced_rtc;
  logic       rrp_found;
  logic [9:0] rrp_value;

  assign good_tail = stage_tail & accepted;

  always_comb begin
    logic [2:0] written;
    written = 3'd0;
    commit = 1'b0;
    commit_count = 3'd0;
    sequenced_found = 1'b0;
    sequenced_seq = 3'd0;
    sequenced_frp = 10'd0;
    sequenced_rtc = 7'd0;
    rrp_found = 1'b0;
    rrp_value = 10'd0;
    for (int lane = 0; lane < 4; lane++) begin
      written = written + {2'd0, write[lane]};
      if (good_tail[lane] & stage_transaction[lane]) begin
        commit = 1'b1;
        commit_count = written;
      end
      if (good_tail[lane] & stage_sequenced[lane]) begin
        sequenced_found = 1'b1;
        sequenced_seq = stage_data[128*lane + SEQ_LSB +: SEQ_BITS];
        sequenced_frp = stage_data[128*lane + FRP_LSB +: PTR_BITS];
        sequenced_rtc = stage_rtc_prefix[7*lane +: 7];
      end
      if (good_tail[lane] & stage_carries_rrp[lane]) begin
        rrp_found = 1'b1;
        rrp_value = stage_data[128*lane + RRP_LSB +: PTR_BITS];
      end
    end
    write_count = written;
  end

  // INIT flits count in any lane while down and at a packet start while up. In error abort
  // only a pair of INIT groups counts, since a single group may be payload.
  logic [3:0] init_recognized;
  logic [3:0] framing_good;

  assign framing_good = eligible & clean;
  assign init_recognized = stage_init & (~{4{receive_up}} | (framing_good & stage_header) | (~framing_good & {4{stage_init_burst}}));

  // error abort and sequence state
  always_ff @(posedge clk) begin
    if (reset) begin
      error_abort <= 1'b0;
      error_event <= 1'b0;
      last_seq <= 3'd0;
      last_frp <= 10'd0;
    end else begin
      // The ClearErrorAbort burst ends error abort after its second group, and an error
      // found within that group belongs to the abort that the burst ends.
      error_abort <= receive_up & !stage_resume & (error_abort | (|hit));
      error_event <= !stage_resume & (|hit);
      if (sequenced_found) begin
        last_seq <= sequenced_seq;
        last_frp <= sequenced_frp;
      end
    end
  end

  assign good_frp = last_frp;

  // reports
  logic [3:0] init_with_flag;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_init
    assign init_with_flag[lane] = stage_data[128*lane + FLAG_A_BIT];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      init_clear <= 1'b0;
      init_set <= 1'b0;
      rtc_valid <= 1'b0;
      rtc_sum <= 7'd0;
      rrp_valid <= 1'b0;
      rrp <= 10'd0;
    end else begin
      init_clear <= |(init_recognized & ~init_with_flag);
      init_set <= |(init_recognized & init_with_flag);
      rtc_valid <= sequenced_found;
      rtc_sum <= sequenced_rtc;
      rrp_valid <= rrp_found;
      if (rrp_found) begin
        rrp <= rrp_value;
      end
    end
  end

  // input-buffer commands
  always_ff @(posedge gclk) begin
    checked_data <= stage_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      checked_write <= 4'd0;
      checked_write_count <= 3'd0;
      checked_commit <= 1'b0;
      checked_commit_count <= 3'd0;
      checked_abort <= 1'b0;
      write_count_before <= 3'd0;
    end else begin
      checked_write <= write;
      checked_write_count <= write_count;
      checked_commit <= commit;
      checked_commit_count <= commit_count;
      checked_abort <= |hit;
      write_count_before <= checked_write_count;
    end
  end

  // The framer's busy covers this unit's first stage, which loads from the framed group.
  assign busy = |stage_packet;

endmodule
