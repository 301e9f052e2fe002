// We put the CRC into every packet and drive the PHY output register. The new and the replayed
// streams never overlap, so a group is taken from the replay register whenever it holds one. We
// form each lane's CRC-32K term first, and in the next cycle carry each term to the lanes after it
// up to the packet's tail, add the remainder of a packet that spans groups and put the result in
// every tail. Every tail but INIT also gets the current RRP here, for new and replayed packets
// alike.
module tx_crc (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst,
  input  logic         clear,

  input  logic [511:0] stamped_data,
  input  logic [3:0]   stamped_valid,
  input  logic [3:0]   stamped_header,
  input  logic [3:0]   stamped_tail,
  input  logic [511:0] replay_data,
  input  logic         replay_group,
  input  logic [3:0]   replay_valid,
  input  logic [3:0]   replay_header,
  input  logic [3:0]   replay_tail,
  input  logic [9:0]   good_frp,

  output logic [511:0] phy_tx_data,
  output logic         quiet,
  output logic         busy
);

  import phobos_pkg::*;

  // Stream select and lane terms
  logic         replay_selected;
  logic [511:0] group_data;
  logic [3:0]   group_valid;
  logic [3:0]   group_header;
  logic [3:0]   group_tail;
  logic [31:0]  group_term [4];

  assign replay_selected = replay_group;
  assign group_data = replay_selected ? replay_data : stamped_data;
  assign group_valid = replay_selected ? replay_valid : stamped_valid;
  assign group_header = replay_selected ? replay_header : stamped_header;
  assign group_tail = replay_selected ? replay_tail : stamped_tail;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_term
    assign group_term[lane] = crc_of_flit(group_data[128*lane +: 128]);
  end

  logic [511:0] term_data_q;
  logic [31:0]  term_q [4];
  logic [3:0]   term_valid_q;
  logic [3:0]   term_header_q;
  logic [3:0]   term_tail_q;

  always_ff @(posedge gclk) begin
    term_data_q <= group_data;
    for (int lane = 0; lane < 4; lane++) begin
      term_q[lane] <= group_term[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      term_valid_q <= '0;
      term_header_q <= '0;
      term_tail_q <= '0;
    end else begin
      term_valid_q <= group_valid;
      term_header_q <= group_header;
      term_tail_q <= group_tail;
    end
  end

  // Packet remainders
  // Lane i's remainder is the XOR of the terms of lanes j <= i of its packet, each carried
  // through i - j further flits, plus the carried remainder shifted through i + 1 flits when
  // the packet began in an earlier group.
  logic [31:0] remainder_q;
  logic        packet_open_q;
  logic [31:0] lane_remainder [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic reaches;
      reaches = 1'b1;
      lane_remainder[lane] = term_q[lane];
      for (int source = lane - 1; source >= 0; source--) begin
        reaches = reaches & ~term_header_q[source + 1];
        if (reaches) begin
          lane_remainder[lane] = lane_remainder[lane] ^ crc_shift(term_q[source], lane - source);
        end
      end
      reaches = reaches & ~term_header_q[0] & packet_open_q;
      if (reaches) begin
        lane_remainder[lane] = lane_remainder[lane] ^ crc_shift(remainder_q, lane + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      packet_open_q <= 1'b0;
    end else if (|term_valid_q) begin
      packet_open_q <= term_valid_q[3] & ~term_tail_q[3];
    end
  end

  always_ff @(posedge gclk) begin
    remainder_q <= lane_remainder[3];
  end

  // RRP, CRC insertion and output register
  // Tails arrive with RRP zero, so the current RRP adds the CRC of a flit that holds only the
  // RRP to each tail's remainder, the tail being the last flit of its packet. An INIT flit
  // carries no RRP.
  logic [127:0] rrp_flit;
  logic [31:0]  rrp_term;
  logic [511:0] output_data;
  logic         output_valid_q;

  always_comb begin
    rrp_flit = '0;
    rrp_flit[RRP_LSB +: PTR_BITS] = good_frp;
  end

  assign rrp_term = crc_of_flit(rrp_flit);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      output_data[128*lane +: 128] = term_valid_q[lane] ? term_data_q[128*lane +: 128] : 128'h0;
      if (term_valid_q[lane] & term_tail_q[lane]) begin
        if (term_header_q[lane] & (term_data_q[128*lane + CMD_LSB +: CMD_BITS] == CMD_INIT)) begin
          output_data[128*lane + CRC_LSB +: CRC_BITS] = lane_remainder[lane];
        end else begin
          output_data[128*lane + RRP_LSB +: PTR_BITS] = good_frp;
          output_data[128*lane + CRC_LSB +: CRC_BITS] = lane_remainder[lane] ^ rrp_term;
        end
      end
    end
  end

  logic [511:0] phy_data_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      phy_data_q <= '0;
    end else begin
      phy_data_q <= output_data;
    end
  end

  assign phy_tx_data = phy_data_q;
  assign quiet = ~(|term_valid_q);

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      output_valid_q <= 1'b0;
    end else begin
      output_valid_q <= |term_valid_q;
    end
  end

  // The output register loads once more after the last group, to return to zero.
  assign busy = (|stamped_valid) | replay_group | (|term_valid_q) | output_valid_q;

endmodule
