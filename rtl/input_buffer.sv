// Input buffer: 256 flits in four lane banks between rx_check and the transaction layer.
// Checked flits are packed and rotated onto the banks at the write pointer. Only flits
// below the commit pointer are read, and an abort returns the write pointer to it. A read
// group waits in the macros' read latches, a skid group or the output group, so reads keep
// up four flits per cycle although the read decision never looks at tl_rx_ready.
module input_buffer (
  input  logic         clk,
  input  logic         read_clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         link_up,

  input  logic [3:0]   checked_write,
  input  logic [511:0] checked_data,
  input  logic [2:0]   checked_write_count,
  input  logic         checked_commit,
  input  logic [2:0]   checked_commit_count,
  input  logic         checked_abort,
  output logic [8:0]   buffer_free,

  output logic [511:0] tl_rx_data,
  output logic [3:0]   tl_rx_valid,
  output logic [3:0]   tl_rx_sop,
  output logic [3:0]   tl_rx_eop,
  input  logic         tl_rx_ready,
  output logic [2:0]   tokens_freed,
  output logic         read_busy
);

  import phobos_pkg::*;

  logic reset;

  assign reset = rst | clear;

  // pointers, one bit wider than the address
  logic [8:0] write_ptr;
  logic [8:0] commit_ptr;
  logic [8:0] read_ptr;
  logic [8:0] taken_ptr;
  logic [8:0] commit_ptr_next;

  // write packing and rotation
  logic [3:0]   bank_write;
  logic [23:0]  bank_write_row;
  logic [511:0] bank_write_data;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_write
    logic [1:0] offset;

    assign offset = 2'(bank) - write_ptr[1:0];
    assign bank_write[bank] = {1'b0, offset} < checked_write_count;
    assign bank_write_row[6*bank +: 6] = write_ptr[7:2] + {5'd0, 2'(bank) < write_ptr[1:0]};

    always_comb begin
      logic [1:0] index;
      bank_write_data[128*bank +: 128] = 128'd0;
      index = 2'd0;
      for (int lane = 0; lane < 4; lane++) begin
        if (checked_write[lane] & (index == offset)) begin
          bank_write_data[128*bank +: 128] = checked_data[128*lane +: 128];
        end
        index = index + {1'b0, checked_write[lane]};
      end
    end
  end

  assign commit_ptr_next = checked_commit ? write_ptr + {6'd0, checked_commit_count} : commit_ptr;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= 9'd0;
      commit_ptr <= 9'd0;
    end else begin
      commit_ptr <= commit_ptr_next;
      write_ptr <= checked_abort ? commit_ptr_next : write_ptr + {6'd0, checked_write_count};
    end
  end

  // read issue
  logic       read_valid;
  logic       skid_valid;
  logic       output_valid;
  logic [8:0] readable;
  logic [2:0] read_count;
  logic       read_issue;
  logic [3:0] bank_read;
  logic [23:0] bank_read_row;

  assign readable = commit_ptr - read_ptr;
  assign read_count = (readable >= 9'd4) ? 3'd4 : readable[2:0];

  // Packets that follow the far end's last INIT are taken before link_up rises, and the last
  // INIT group we issue leaves phy_tx_data three cycles after it does. Reads wait two cycles
  // after link_up, so no flit is at tl_rx while an INIT group is still at the PHY.
  logic [1:0] up_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      up_delay <= 2'b00;
    end else begin
      up_delay <= {up_delay[0] & link_up, link_up};
    end
  end

  // The read latches of the macros hold a group until the next read, so a read is issued
  // only when that group is sure to move on at the same edge.
  assign read_issue = (readable != 9'd0) & up_delay[1] & (!read_valid | !skid_valid | !output_valid);

  for (genvar bank = 0; bank < 4; bank++) begin : gen_read
    logic [1:0] offset;

    assign offset = 2'(bank) - read_ptr[1:0];
    assign bank_read[bank] = read_issue & ({1'b0, offset} < read_count);
    assign bank_read_row[6*bank +: 6] = read_ptr[7:2] + {5'd0, 2'(bank) < read_ptr[1:0]};
  end

  // macros
  logic [511:0] bank_read_data;

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    sram_2p_64x64 u_low (
      .clk           (clk),
      .write_enable  (bank_write[b]),
      .write_address (bank_write_row[6*b +: 6]),
      .write_data    (bank_write_data[128*b +: 64]),
      .read_enable   (bank_read[b]),
      .read_address  (bank_read_row[6*b +: 6]),
      .read_data     (bank_read_data[128*b +: 64])
    );

    sram_2p_64x64 u_high (
      .clk           (clk),
      .write_enable  (bank_write[b]),
      .write_address (bank_write_row[6*b +: 6]),
      .write_data    (bank_write_data[128*b+64 +: 64]),
      .read_enable   (bank_read[b]),
      .read_address  (bank_read_row[6*b +: 6]),
      .read_data     (bank_read_data[128*b+64 +: 64])
    );
  end

  // read group in lane order
  logic [2:0]   read_group_count;
  logic [1:0]   read_rotate;
  logic [511:0] read_data;
  logic [3:0]   read_lane_valid;
  logic [15:0]  read_length;

  // An empty lane repeats flit 0, since the banks that were not read may still hold no data.
  for (genvar lane = 0; lane < 4; lane++) begin : gen_rotate
    logic [1:0] bank;

    assign read_lane_valid[lane] = 3'(lane) < read_group_count;
    assign bank = read_rotate + (read_lane_valid[lane] ? 2'(lane) : 2'd0);
    assign read_data[128*lane +: 128] = bank_read_data[128*bank +: 128];
    assign read_length[4*lane +: 4] = flit_lng(read_data[128*lane +: 128]);
  end

  // packet marks on the read stream
  logic [3:0] read_flits_left;
  logic [3:0] read_flits_left_next;
  logic [3:0] read_sop;
  logic [3:0] read_eop;

  packet_boundary u_boundary (
    .flits_left_in  (read_flits_left),
    .lane_length    (read_length),
    .lane_present   (read_lane_valid),
    .lane_start     (read_sop),
    .lane_end       (read_eop),
    .flits_left_out (read_flits_left_next)
  );

  // read group, skid group and output group
  logic         output_free;
  logic         read_moves;
  logic         skid_load;
  logic         output_load;
  logic [511:0] skid_data;
  logic [3:0]   skid_lane_valid;
  logic [3:0]   skid_sop;
  logic [3:0]   skid_eop;

  assign skid_valid = skid_lane_valid[0];
  assign output_valid = tl_rx_valid[0];

  assign output_free = !output_valid | tl_rx_ready;
  assign output_load = output_free & (skid_valid | read_valid);
  assign read_moves = read_valid & (output_free | !skid_valid);
  assign skid_load = read_valid & (skid_valid ? output_free : !output_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_ptr <= 9'd0;
      read_valid <= 1'b0;
      read_group_count <= 3'd0;
      read_rotate <= 2'd0;
      read_flits_left <= 4'd0;
    end else begin
      if (read_issue) begin
        read_ptr <= read_ptr + {6'd0, read_count};
        read_group_count <= read_count;
        read_rotate <= read_ptr[1:0];
      end
      read_valid <= read_issue | (read_valid & !read_moves);
      if (read_moves) begin
        read_flits_left <= read_flits_left_next;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (skid_load) begin
      skid_data <= read_data;
    end
  end

  // The output data is reset so that tl_rx_data is defined from reset on.
  always_ff @(posedge read_clk) begin
    if (rst) begin
      tl_rx_data <= 512'd0;
    end else if (output_load) begin
      tl_rx_data <= skid_valid ? skid_data : read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_lane_valid <= 4'd0;
      skid_sop <= 4'd0;
      skid_eop <= 4'd0;
      tl_rx_valid <= 4'd0;
      tl_rx_sop <= 4'd0;
      tl_rx_eop <= 4'd0;
    end else begin
      if (skid_load) begin
        skid_lane_valid <= read_lane_valid;
        skid_sop <= read_sop;
        skid_eop <= read_eop;
      end else if (output_free) begin
        skid_lane_valid <= 4'd0;
      end
      if (output_load) begin
        tl_rx_valid <= skid_valid ? skid_lane_valid : read_lane_valid;
        tl_rx_sop <= skid_valid ? skid_sop : read_sop;
        tl_rx_eop <= skid_valid ? skid_eop : read_eop;
      end else if (output_free) begin
        tl_rx_valid <= 4'd0;
        tl_rx_sop <= 4'd0;
        tl_rx_eop <= 4'd0;
      end
    end
  end

  // flits taken and places freed
  logic [2:0] output_count;
  logic [2:0] taken_count;

  // valid flits are packed from flit 0
  assign output_count = tl_rx_valid[3] ? 3'd4 : {1'b0, tl_rx_valid[1], tl_rx_valid[2] | (tl_rx_valid[0] & !tl_rx_valid[1])};
  assign taken_count = (output_valid & tl_rx_ready) ? output_count : 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      taken_ptr <= 9'd0;
      tokens_freed <= 3'd0;
      buffer_free <= 9'd256;
    end else begin
      taken_ptr <= taken_ptr + {6'd0, taken_count};
      tokens_freed <= taken_count;
      buffer_free <= 9'd256 - (write_ptr - taken_ptr);
    end
  end

  assign read_busy = read_valid | skid_valid;

endmodule
