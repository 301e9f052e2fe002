// Power-up, minimum resets and an idle link in loopback, with every output sampled
`timescale 1ns/1ps
module reset_x_tb;

  localparam real LINK_HALF_NS = 0.4444;
  localparam real HCLK_HALF_NS = 1.0;
  localparam real SCAN_HALF_NS = 5.0;
  localparam int LINK_RESET_CYCLES = 4;
  localparam int HCLK_RESET_CYCLES = 2;
  localparam int LOOP_DELAY = 4;

  int link_cycles = 700;

  logic         link_clk = 1'b0;
  logic         link_rst_n = 1'b0;
  logic [511:0] phy_rx_data;
  logic         phy_rx_valid = 1'b1;
  logic [511:0] phy_tx_data;
  logic         phy_tx_ready = 1'b1;
  logic [511:0] tl_rx_data;
  logic [3:0]   tl_rx_valid;
  logic [3:0]   tl_rx_sop;
  logic [3:0]   tl_rx_eop;
  logic         tl_rx_ready = 1'b1;
  logic [511:0] tl_tx_data = '0;
  logic [3:0]   tl_tx_valid = '0;
  logic [3:0]   tl_tx_sop = '0;
  logic [3:0]   tl_tx_eop = '0;
  logic         tl_tx_ready;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  phobos_ll dut (.*);

  always #(LINK_HALF_NS) link_clk = ~link_clk;
  always #(HCLK_HALF_NS) hclk = ~hclk;
  always #(SCAN_HALF_NS) scan_clk = ~scan_clk;

  // rising edges seen so far in each domain
  int link_edges = 0;
  int hclk_edges = 0;
  always @(posedge link_clk) link_edges <= link_edges + 1;
  always @(posedge hclk) hclk_edges <= hclk_edges + 1;

  // Loopback partner: the block's own groups come back after a few cycles, which is
  // enough for initialization since both ends of a link are the same block.
  logic [511:0] loop_pipe [LOOP_DELAY];
  logic loop_on = 1'b0;
  initial
    for (int stage = 0; stage < LOOP_DELAY; stage++)
      loop_pipe[stage] = '0;
  always @(posedge link_clk) begin
    loop_pipe[0] <= loop_on ? phy_tx_data : '0;
    for (int stage = 1; stage < LOOP_DELAY; stage++)
      loop_pipe[stage] <= loop_pipe[stage - 1];
  end
  assign phy_rx_data = loop_pipe[LOOP_DELAY - 1];

  // resets from power-up at their minimum lengths
  initial begin
    repeat (LINK_RESET_CYCLES) @(posedge link_clk);
    @(negedge link_clk);
    link_rst_n = 1'b1;
    $display("LINK_RST_RISE %0d", link_edges);
  end

  initial begin
    repeat (HCLK_RESET_CYCLES) @(posedge hclk);
    #0.1 hresetn = 1'b1;
    $display("HRESETN_RISE %0d", hclk_edges);
  end

  // Samples at the falling edge, so each line holds the state after that many rising edges.
  always @(negedge link_clk) begin
    if (link_rst_n)
      loop_on <= 1'b1;
    $display("LINK %0d %b %b %b %b %b %h %0d %0d", link_edges, tl_tx_ready, tl_rx_valid, tl_rx_sop, tl_rx_eop,
             scan_out, phy_tx_data, $countbits(tl_rx_data, 'x, 'z), $countbits(phy_rx_data, 'x, 'z));
  end

  always @(negedge hclk)
    $display("HCLK %0d %b %b %b %0d", hclk_edges, ahb_hreadyout, ahb_hresp, ahb_irq, $countbits(ahb_hrdata, 'x, 'z));

  initial begin
    void'($value$plusargs("link_cycles=%d", link_cycles));
    repeat (link_cycles) @(posedge link_clk);
    @(negedge link_clk);
    #0.01 $display("RESET_X END");
    $finish;
  end

endmodule
