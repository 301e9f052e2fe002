// Every sequenced flit is kept in four single-port RAM banks until the far end acknowledges it, and
// a replay reads the kept packets back four flits per cycle. Flit address a lives in bank a mod 4,
// row a div 4, so a write rotates the kept lanes onto the banks from the write pointer and a replay
// read rotates them back into the replay register. There the stream is framed again, which marks
// the tails for the new RRP and CRC and lets a request that waits during a replay stop the stream
// at the end of its open packet, so that the replay restarts from the new pointer.
module retry_buffer #(
  parameter int TAIL_SLOTS = 4
) (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst,
  input  logic         clear,
  input  logic         link_up,

  input  logic [511:0] stamped_data,
  input  logic [3:0]   stamped_keep,

  input  logic         rx_rrp_valid,
  input  logic [9:0]   rx_rrp,
  input  logic         start_retry,
  input  logic [9:0]   start_retry_ptr,
  input  logic         replay_request,
  input  logic         request_waiting,

  output logic [511:0] replay_data,
  output logic         replay_group,
  output logic [3:0]   replay_valid,
  output logic [3:0]   replay_header,
  output logic [3:0]   replay_tail,
  output logic         replay_busy,
  output logic         replay_stopping,
  output logic         replay_idle,
  output logic [10:0]  ack_advance,
  output logic [10:0]  retry_free,
  output logic         busy
);

  import phobos_pkg::*;

  logic [10:0] write_ptr_q;
  logic [10:0] ack_ptr_q;
  logic [10:0] read_ptr_q;
  logic        replay_busy_q;
  logic        stopping_q;
  logic [3:0]  read_lanes_q;
  logic [1:0]  read_rotate_q;
  logic [10:0] read_next_q [3];
  logic [3:0]  group_lanes_q;
  logic [2:0]  group_count_q;
  logic [10:0] group_next_q [3];
  logic [3:0]  flits_left_q;

  // Write rotator
  logic [1:0]   write_bank [4];
  logic [2:0]   write_count;
  logic [3:0]   bank_write;
  logic [127:0] bank_write_data [4];
  logic [7:0]   bank_write_row [4];

  always_comb begin
    logic [1:0] index;
    index = '0;
    for (int lane = 0; lane < 4; lane++) begin
      write_bank[lane] = write_ptr_q[1:0] + index;
      index = index + 2'(stamped_keep[lane]);
    end
  end

  assign write_count = 3'(stamped_keep[0]) + 3'(stamped_keep[1]) + 3'(stamped_keep[2]) + 3'(stamped_keep[3]);

  for (genvar bank = 0; bank < 4; bank++) begin : gen_write
    logic [3:0] lane_select;
    for (genvar lane = 0; lane < 4; lane++) begin : gen_select
      assign lane_select[lane] = stamped_keep[lane] & (write_bank[lane] == 2'(bank));
    end
    assign bank_write[bank] = |lane_select;
    assign bank_write_data[bank] = ({128{lane_select[0]}} & stamped_data[127:0]) |
                                   ({128{lane_select[1]}} & stamped_data[255:128]) |
                                   ({128{lane_select[2]}} & stamped_data[383:256]) |
                                   ({128{lane_select[3]}} & stamped_data[511:384]);
    assign bank_write_row[bank] = write_ptr_q[9:2] + 8'(2'(bank) < write_ptr_q[1:0]);
  end

  // Replay reads
  // Every bank is read while a replay runs. Flits past the write pointer are dropped by the
  // lane valid bits, which keeps the read count out of the path to the macro pins.
  logic [3:0] bank_read;
  logic [7:0] bank_read_row [4];

  for (genvar bank = 0; bank < 4; bank++) begin : gen_read
    assign bank_read[bank] = replay_busy_q;
    assign bank_read_row[bank] = read_ptr_q[9:2] + 8'(2'(bank) < read_ptr_q[1:0]);
  end

  // Banks
  // The stamper takes no new packet during a replay, so a bank never sees a read and a write
  // together.
  logic [127:0] bank_read_data [4];

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    sram_1p_256x128 u_bank (
      .clk          (clk),
      .enable       (bank_write[bank] | bank_read[bank]),
      .write_enable (bank_write[bank]),
      .address      (bank_write[bank] ? bank_write_row[bank] : bank_read_row[bank]),
      .write_data   (bank_write_data[bank]),
      .read_data    (bank_read_data[bank])
    );
  end

  // Replay register
  // Read data is rotated into lane order straight from the banks. Framing waits for the next
  // cycle, so the macro output only passes the rotator.
  logic [511:0] rotated_data;
  logic [511:0] replay_data_q;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_rotate
    logic [1:0] bank;
    assign bank = read_rotate_q + 2'(lane);
    assign rotated_data[128*lane +: 128] = bank_read_data[bank];
  end

  always_ff @(posedge gclk) begin
    replay_data_q <= rotated_data;
  end

  // Replay framing
  logic [15:0] group_length;
  logic [3:0]  lane_start;
  logic [3:0]  lane_end;
  logic [3:0]  flits_left_out;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_length
    assign group_length[4*lane +: 4] = replay_data_q[128*lane + LNG_LSB +: LEN_BITS];
  end

  packet_boundary u_replay_boundary (
    .flits_left_in  (flits_left_q),
    .lane_length    (group_length),
    .lane_present   (group_lanes_q),
    .lane_start     (lane_start),
    .lane_end       (lane_end),
    .flits_left_out (flits_left_out)
  );

  // Tail slots
  // A group with more tails than the far end resolves is cut after the last tail that fits,
  // which is a packet end. The two reads behind it are dropped, and reading starts again from
  // the first flit that was cut off.
  logic        cut;
  logic [3:0]  cut_lanes;
  logic [10:0] cut_ptr;

  always_comb begin
    logic [2:0] tails;
    tails = '0;
    cut_lanes = '0;
    cut_ptr = group_next_q[0];
    for (int lane = 0; lane < 4; lane++) begin
      if (tails < 3'(TAIL_SLOTS)) begin
        cut_lanes[lane] = group_lanes_q[lane];
        if (lane < 3) begin
          cut_ptr = group_next_q[lane];
        end
      end
      tails = tails + 3'(lane_end[lane]);
    end
    cut = (TAIL_SLOTS < 4) & (tails > 3'(TAIL_SLOTS)) & ~stopping_q;
  end

  // Stop at the end of the open packet
  logic       stop_done;
  logic [3:0] open_lanes;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_open
    assign open_lanes[lane] = 4'(lane) < flits_left_q;
  end

  assign stop_done = stopping_q & ({1'b0, group_count_q} >= flits_left_q);

  always_comb begin
    if (stopping_q) begin
      replay_valid = group_lanes_q & open_lanes;
    end else if (cut) begin
      replay_valid = cut_lanes;
    end else begin
      replay_valid = group_lanes_q;
    end
  end

  assign replay_header = replay_valid & lane_start;
  assign replay_tail = replay_valid & lane_end;

  // Replay control
  // With four tail slots the replay ends when its last read is issued. With fewer, it ends
  // once the last group has been framed without a cut.
  logic [10:0] read_left;
  logic        read_more;
  logic [2:0]  read_count;
  logic [3:0]  read_lanes;
  logic [10:0] used;
  logic [10:0] ack_next;
  logic        reads_done;
  logic        replay_busy_next;
  logic        drop;

  assign read_left = write_ptr_q - read_ptr_q;
  assign read_more = read_left > 11'd4;
  assign read_count = ~replay_busy_q ? 3'd0 : read_more ? 3'd4 : read_left[2:0];
  assign used = write_ptr_q - ack_ptr_q;
  assign reads_done = (TAIL_SLOTS >= 4) ? ~read_more
                                        : ((read_left == '0) & (read_lanes_q == '0) & (group_lanes_q == '0)) | stop_done;
  assign drop = stop_done | cut;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_read_lanes
    assign read_lanes[lane] = 3'(lane) < read_count;
  end

  always_comb begin
    // The last packet before the request may still be on its way to the banks, so an empty
    // replay is found one cycle later, when the read count comes out zero.
    if (replay_request) begin
      replay_busy_next = 1'b1;
    end else if (stop_done | (reads_done & ~cut)) begin
      replay_busy_next = 1'b0;
    end else begin
      replay_busy_next = replay_busy_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      read_ptr_q <= '0;
      replay_busy_q <= 1'b0;
      stopping_q <= 1'b0;
      read_lanes_q <= '0;
      read_rotate_q <= '0;
      group_lanes_q <= '0;
      group_count_q <= '0;
      flits_left_q <= '0;
    end else begin
      if (replay_request) begin
        read_ptr_q <= ack_next;
      end else if (cut) begin
        read_ptr_q <= cut_ptr;
      end else if (replay_busy_q) begin
        read_ptr_q <= read_more ? read_ptr_q + 11'd4 : write_ptr_q;
      end
      replay_busy_q <= replay_busy_next;
      stopping_q <= replay_busy_next & ((stopping_q & ~replay_request) | request_waiting);
      read_lanes_q <= drop ? 4'b0000 : read_lanes;
      read_rotate_q <= read_ptr_q[1:0];
      group_lanes_q <= drop ? 4'b0000 : read_lanes_q;
      group_count_q <= drop ? 3'd0 : 3'(read_lanes_q[0]) + 3'(read_lanes_q[1]) + 3'(read_lanes_q[2]) + 3'(read_lanes_q[3]);
      flits_left_q <= drop ? 4'd0 : flits_left_out;
    end
  end

  always_ff @(posedge clk) begin
    for (int flits = 1; flits < 4; flits++) begin
      read_next_q[flits - 1] <= read_ptr_q + 11'(flits);
      group_next_q[flits - 1] <= read_next_q[flits - 1];
    end
  end

  // Acknowledge pointer
  // RRP is ten bits, so it is taken as a distance from the acknowledge pointer and kept only
  // if it lies within what has been written. The pointer moves a cycle later and only forward,
  // past what the previous move has already covered. The StartRetry pointer frees the buffer
  // the same way, so a replay starts from the acknowledge pointer, and a stale request that
  // crossed a newer RRP starts from the oldest kept flit.
  logic [9:0]  ack_source;
  logic [9:0]  ack_step;
  logic [9:0]  ack_step_q;
  logic [10:0] ack_target_q;
  logic        ack_valid_q;
  logic        ack_forward;
  logic [10:0] write_next;
  logic [10:0] advance_q;
  logic [10:0] free_q;

  assign ack_source = start_retry ? start_retry_ptr : rx_rrp;
  assign ack_step = ack_source - ack_ptr_q[9:0];
  assign ack_forward = ack_valid_q & (11'(ack_step_q) > advance_q);
  assign ack_next = ack_forward ? ack_target_q : ack_ptr_q;
  assign write_next = write_ptr_q + 11'(write_count);

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      write_ptr_q <= '0;
      ack_ptr_q <= '0;
      ack_step_q <= '0;
      ack_target_q <= '0;
      ack_valid_q <= 1'b0;
      advance_q <= '0;
      free_q <= '0;
    end else begin
      write_ptr_q <= write_next;
      ack_ptr_q <= ack_next;
      ack_step_q <= ack_step;
      ack_target_q <= ack_ptr_q + 11'(ack_step);
      ack_valid_q <= (start_retry | rx_rrp_valid) & (11'(ack_step) <= used);
      advance_q <= ack_forward ? 11'(ack_step_q) - advance_q : 11'd0;
      // At most 1023 flits are kept, so the free places are 1023 - used.
      free_q <= link_up ? {1'b0, ~used[9:0]} : 11'd0;
    end
  end

  assign replay_data = replay_data_q;
  assign replay_group = |group_lanes_q;
  assign replay_busy = replay_busy_q;
  assign replay_stopping = stop_done;
  assign replay_idle = ~replay_busy_q & ~(|read_lanes_q) & ~(|group_lanes_q);
  assign ack_advance = advance_q;
  assign retry_free = free_q;
  assign busy = |read_lanes_q;

endmodule
