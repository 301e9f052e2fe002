// Link reset synchronizer: two stages of the raw pin, then a registered active-high reset
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic stage1_q;
  logic stage2_q;
  logic rst_q;

  // Assertion is taken from the first stage and release needs both stages, so the
  // reset is high from the second edge after the pin falls until the third edge after
  // it rises. Each path to rst_q still has one full cycle to resolve.
  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
    rst_q <= ~(stage1_q & stage2_q);
  end

  assign rst_out = rst_q;

endmodule
