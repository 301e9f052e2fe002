// Packet starts and ends in one flit group, given the flits left of the open packet.
// The count of flits left is carried one-hot from lane to lane, so each lane adds one
// two-way select to the chain. A lane that starts a packet loads its length minus one,
// and any other present lane shifts the count down by one.
module packet_boundary (
  input  logic [3:0]  flits_left_in,
  input  logic [15:0] lane_length,
  input  logic [3:0]  lane_present,
  output logic [3:0]  lane_start,
  output logic [3:0]  lane_end,
  output logic [3:0]  flits_left_out
);

  // one-hot counts, bit k set for k flits left (0 to 8)
  logic [4:0][8:0] left;

  for (genvar k = 0; k < 9; k++) begin : gen_decode
    assign left[0][k] = flits_left_in == 4'(k);
  end

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    logic [3:0] length;
    logic [8:0] loaded;

    assign length = lane_length[4*lane +: 4];

    // length minus one
    for (genvar k = 0; k < 9; k++) begin : gen_loaded
      assign loaded[k] = length == 4'(k + 1);
    end

    assign lane_start[lane] = lane_present[lane] & left[lane][0];
    assign lane_end[lane] = lane_present[lane] & (left[lane][0] ? loaded[0] : left[lane][1]);

    always_comb begin
      if (!lane_present[lane]) begin
        left[lane+1] = left[lane];
      end else if (left[lane][0]) begin
        left[lane+1] = loaded;
      end else begin
        left[lane+1] = {1'b0, left[lane][8:1]};
      end
    end
  end

  // back to binary
  always_comb begin
    flits_left_out = 4'd0;
    for (int k = 1; k < 9; k++) begin
      flits_left_out = flits_left_out | ({4{left[4][k]}} & 4'(k));
    end
  end

endmodule
