// Test clock selection built from ASAP7 cells, since the library has no MUX2
module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_select;

  INVx2_ASAP7_75t_L u_select_inverter (
    .A (test_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (functional_clk),
    .A2 (functional_select),
    .B1 (test_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
