// Link reset synchronizer: two stages of the raw pin, then a registered active-high reset
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic stage1_q;
  logic stage2_q;
  logic rst_q;

  // The raw pin reaches only the first stage, which feeds only the second, so both
  // edges of the reset pass two synchronizer stages before the reset register.
  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
    rst_q <= ~stage2_q;
  end

  assign rst_out = rst_q;

endmodule
