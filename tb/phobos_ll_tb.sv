// Phobos-LL top-level bench: the block against a behavioural far end
`timescale 1ns/1ps
module phobos_ll_tb;
  import phobos_tb_pkg::*;

  localparam logic [11:0] A_ID         = 12'h000;
  localparam logic [11:0] A_CTRL       = 12'h004;
  localparam logic [11:0] A_STATUS     = 12'h008;
  localparam logic [11:0] A_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] A_CREDITS    = 12'h014;
  localparam logic [11:0] A_RX_ERRORS  = 12'h018;
  localparam logic [11:0] A_REPLAYS    = 12'h01C;

  localparam logic [31:0] ID_VALUE   = 32'h504C_0001;
  localparam logic [31:0] CTRL_RESET = 32'h0007_0400;
  localparam logic [31:0] CREDITS_IDLE = 32'h03FF_0100;

  localparam int IRQ_LINK_UP     = 0;
  localparam int IRQ_LINK_DOWN   = 1;
  localparam int IRQ_RX_ERROR    = 2;
  localparam int IRQ_LINK_FAILED = 3;
  localparam int IRQ_REPLAY      = 4;

  // an hclk-side event shows within 20 hclk cycles; we allow the link-side detection on top
  localparam int IRQ_WAIT_HCLK = 20 + 12;

  real   period_ns = 0.8888;
  string test = "workload";
  string phase = "";
  int    seed = 1;

  logic link_clk = 0;
  logic hclk = 0;
  logic link_rst_n = 0;
  logic hresetn = 0;
  logic phy_up = 0;

  logic [511:0] phy_rx_data;
  logic [511:0] phy_tx_data;
  logic [511:0] tl_rx_data;
  logic [3:0]   tl_rx_valid;
  logic [3:0]   tl_rx_sop;
  logic [3:0]   tl_rx_eop;
  logic         tl_rx_ready;
  logic [511:0] tl_tx_data;
  logic [3:0]   tl_tx_valid;
  logic [3:0]   tl_tx_sop;
  logic [3:0]   tl_tx_eop;
  logic         tl_tx_ready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic         scan_clk = 0;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic [511:0] partner_tx;
  logic [511:0] partner_rx;
  tag_t [3:0]   rx_tag;
  tag_t [3:0]   up_tag;

  phobos_ll dut (
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_n),
    .phy_rx_data   (phy_rx_data),
    .phy_rx_valid  (phy_up),
    .phy_tx_data   (phy_tx_data),
    .phy_tx_ready  (phy_up),
    .tl_rx_data    (tl_rx_data),
    .tl_rx_valid   (tl_rx_valid),
    .tl_rx_sop     (tl_rx_sop),
    .tl_rx_eop     (tl_rx_eop),
    .tl_rx_ready   (tl_rx_ready),
    .tl_tx_data    (tl_tx_data),
    .tl_tx_valid   (tl_tx_valid),
    .tl_tx_sop     (tl_tx_sop),
    .tl_tx_eop     (tl_tx_eop),
    .tl_tx_ready   (tl_tx_ready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  phobos_channel #(.DELAY(2)) up_channel (
    .clk      (link_clk),
    .carry    (phy_up),
    .in_data  (phy_tx_data),
    .out_data (partner_rx),
    .out_tag  (up_tag)
  );

  phobos_channel #(.DELAY(2)) down_channel (
    .clk      (link_clk),
    .carry    (1'b1),
    .in_data  (partner_tx),
    .out_data (phy_rx_data),
    .out_tag  (rx_tag)
  );

  phobos_link_partner partner (
    .clk     (link_clk),
    .phy_up  (phy_up),
    .rx_data (partner_rx),
    .tx_data (partner_tx)
  );

  phobos_tl_agent agent (
    .clk             (link_clk),
    .link_in_reset   (link_in_reset),
    .checks_on       (link_reset_applied && !scan_session),
    .tl_tx_data      (tl_tx_data),
    .tl_tx_valid     (tl_tx_valid),
    .tl_tx_sop       (tl_tx_sop),
    .tl_tx_eop       (tl_tx_eop),
    .tl_tx_ready     (tl_tx_ready),
    .tl_rx_data      (tl_rx_data),
    .tl_rx_valid     (tl_rx_valid),
    .tl_rx_sop       (tl_rx_sop),
    .tl_rx_eop       (tl_rx_eop),
    .tl_rx_ready     (tl_rx_ready),
    .phy_rx_tag      (rx_tag)
  );

  // the transaction layer has offered a full group for 16 cycles and the far end holds too little to exhaust credits
  int   full_offer_cycles = 0;
  logic tx_pressure;

  always @(posedge link_clk) full_offer_cycles <= tl_tx_valid == 4'hF ? full_offer_cycles + 1 : 0;

  assign tx_pressure = full_offer_cycles >= 16 && partner.buffer_flits + partner.tokens_owed < 128;

  phobos_link_monitor monitor (
    .clk           (link_clk),
    .link_in_reset (link_in_reset),
    .phy_up        (phy_up),
    .phy_tx_data   (phy_tx_data),
    .phy_rx_data   (phy_rx_data),
    .phy_rx_tag    (rx_tag),
    .tl_rx_valid   (tl_rx_valid),
    .tx_pressure   (tx_pressure)
  );

  phobos_ahb_master ahb (
    .hclk   (hclk),
    .hsel   (ahb_hsel),
    .haddr  (ahb_haddr),
    .htrans (ahb_htrans),
    .hwrite (ahb_hwrite),
    .hsize  (ahb_hsize),
    .hwdata (ahb_hwdata),
    .hrdata (ahb_hrdata),
    .hready (ahb_hreadyout),
    .hresp  (ahb_hresp)
  );

  // clocks; each stops low when its running bit is cleared
  bit link_clk_running = 1;
  bit hclk_running = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (link_clk_running || link_clk) link_clk = ~link_clk;
    end
  end

  initial forever begin
    #1.0;
    if (hclk_running || hclk) hclk = ~hclk;
  end

  // link-domain reset window: the edges that sample link_rst_n low are counted from 1, outputs take their reset values
  // at edge 4 and keep them until the fourth edge that samples it high; a check at an edge sees the previous edge's values
  int  low_seen = 0;
  int  last_low = 0;
  int  high_seen = 1000;
  bit  link_in_reset;
  bit  link_first_cycle;
  bit  link_reset_applied = 0;

  // Test mode may shift every register, the reset synchronizer's included, so entering it clears the count. The window
  // starts again at the first edge after test mode that samples link_rst_n low.
  always @(posedge link_clk or posedge test_mode) begin
    if (test_mode) begin
      low_seen <= 0;
      last_low <= 0;
      link_reset_applied <= 0;
    end else begin
      cycle <= cycle + 1;
      if (!link_rst_n) begin
        low_seen <= low_seen + 1;
        high_seen <= 0;
      end else begin
        if (low_seen != 0) last_low <= low_seen;
        low_seen <= 0;
        if (high_seen < 1000) high_seen <= high_seen + 1;
      end
      if (low_seen >= 4) link_reset_applied <= 1;
    end
  end

  assign link_in_reset = (low_seen >= 4) || (last_low >= 4 && low_seen == 0 && high_seen <= 3);
  assign link_first_cycle = last_low >= 4 && low_seen == 0 && high_seen == 4;

  // hclk side
  int  hlow_seen = 0;
  int  hhigh_seen = 1000;
  bit  hreset_applied = 0;
  int  irq_rise_during_transfer = 0;
  realtime irq_rise_time = 0;
  int  first_cycle_checks = 0;
  logic irq_previous = '0;

  // The hclk window starts again after test mode in the same way, at the first edge that samples hresetn low.
  always @(posedge hclk or posedge test_mode) begin
    if (test_mode) begin
      hlow_seen <= 0;
      hreset_applied <= 0;
    end else begin
      hcycle <= hcycle + 1;
      if (!hresetn) begin
        hlow_seen <= hlow_seen + 1;
        hhigh_seen <= 0;
      end else begin
        hlow_seen <= 0;
        if (hhigh_seen < 1000) hhigh_seen <= hhigh_seen + 1;
      end
      if (hlow_seen >= 1) hreset_applied <= 1;
      if (hreset_applied && hresetn) begin
        if ($isunknown({ahb_hrdata, ahb_hreadyout, ahb_hresp, ahb_irq})) fail("AHB output unknown after reset");
        if (!ahb_hsel && !ahb_htrans[1] && ahb_hreadyout !== 1'b1 && !ahb.busy) fail("ahb_hreadyout low with the bus idle");
      end
      if (debug && hcycle > 0)
        $display("DBG h%0d hresetn %b sel %b trans %b write %b addr %03h wdata %08h | ready %b resp %b rdata %08h irq %b", hcycle, hresetn,
                 ahb_hsel, ahb_htrans, ahb_hwrite, ahb_haddr, ahb_hwdata, ahb_hreadyout, ahb_hresp, ahb_hrdata, ahb_irq);
      if (ahb_irq === 1'b1 && irq_previous !== 1'b1) begin
        irq_rise_time = $realtime;
        if (ahb.busy) irq_rise_during_transfer++;
      end
      irq_previous = ahb_irq;
    end
  end

  // outputs that must be settled once the link domain has been reset
  always @(posedge link_clk) begin
    if (link_reset_applied && !link_in_reset) begin
      if ($isunknown({phy_tx_data, tl_rx_data, tl_rx_valid, tl_rx_sop, tl_rx_eop, tl_tx_ready}))
        fail("link output unknown after reset");
    end
    if (link_reset_applied && hreset_applied && !test_mode && scan_out !== 16'h0000)
      fail($sformatf("scan_out %04h with scan_in %04h in functional mode", scan_out, scan_in));
    if (link_first_cycle && tl_tx_ready !== 1'b0) fail("tl_tx_ready high in the first cycle after link reset");
    if (link_first_cycle) first_cycle_checks++;
    if (debug && (low_seen != 0 || high_seen < 6))
      $display("DBG %0d rst %b low %0d high %0d in_reset %b tx_zero %b tl_tx_ready %b tl_rx_valid %b", cycle, link_rst_n,
               low_seen, high_seen, link_in_reset, phy_tx_data == '0, tl_tx_ready, tl_rx_valid);
  end

  // scan_in changes every cycle in functional mode, which scan_out must not show; an xorshift of its own leaves the
  // runs' random sequences as they were
  logic [31:0] scan_pattern = 32'h2545_F491;
  logic [15:0] scan_drive = '0;
  bit          scan_session = 0;

  always @(posedge link_clk) begin
    if (!scan_session) begin
      scan_pattern = scan_pattern ^ (scan_pattern << 13);
      scan_pattern = scan_pattern ^ (scan_pattern >> 17);
      scan_pattern = scan_pattern ^ (scan_pattern << 5);
    end
  end

  assign scan_in = scan_session ? scan_drive : scan_pattern[15:0];

  // watchdog, in link cycles
  int watchdog_cycles = 40000;

  always @(posedge link_clk) begin
    if (cycle > longint'(watchdog_cycles)) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
      $finish;
    end
  end

  // ---------------------------------------------------------------- common tasks

  task automatic link_cycles(int count);
    repeat (count) @(posedge link_clk);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    @(posedge hclk);
    ahb.write(address, data);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    ahb.read(address, data);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    @(posedge hclk);
    ahb.read_expect(address, expected, mask, what);
  endtask

  // an idle link owes nothing: 256 transmit credits and all 1023 usable retry places free
  task automatic expect_credits_idle(string what);
    logic [31:0] data;
    reg_read(A_CREDITS, data);
    if (data != CREDITS_IDLE)
      fail($sformatf("%s: CREDITS reads %0d transmit credits and %0d free retry places, expected 256 and 1023", what,
                     data[8:0], data[26:16]));
  endtask

  task automatic reg_error(logic write, logic [11:0] address, logic [2:0] size, string what);
    logic [31:0] data;
    bit error;
    @(posedge hclk);
    ahb.transfer(write, address, 32'hFFFF_FFFF, size, data, error);
    if (!error) fail($sformatf("AHB: %s did not get the ERROR response", what));
  endtask

  task automatic power_on();
    link_rst_n = 0;
    hresetn = 0;
    phy_up = 0;
    link_cycles(8);
    @(posedge hclk);
    #0.1 hresetn = 1;
    @(posedge link_clk);
    #0.1 link_rst_n = 1;
    link_cycles(6);
  endtask

  task automatic wait_link_up(int limit = 3000);
    int start;
    start = int'(cycle);
    while (!(partner.is_up() && !monitor.tx_down)) begin
      @(posedge link_clk);
      if (int'(cycle) - start > limit) fail("link did not come up");
    end
  endtask

  task automatic bring_up();
    power_on();
    @(posedge link_clk);
    #0.1 phy_up = 1;
    wait_link_up();
    link_cycles(20);
  endtask

  task automatic traffic(int both, int gap_pct = 0, int gap_cycles = 0);
    partner.gen_enable = 1;
    partner.gen_left = -1;
    partner.gen_gap_pct = gap_pct;
    partner.gen_gap_cycles = gap_cycles;
    if (both) begin
      agent.gen_enable = 1;
      agent.gen_left = -1;
      agent.gen_gap_pct = gap_pct;
      agent.gen_gap_cycles = gap_cycles;
    end
  endtask

  task automatic stop_traffic();
    partner.gen_enable = 0;
    agent.gen_enable = 0;
  endtask

  // wait until every packet that can still arrive has arrived
  task automatic drain(int limit = 6000);
    int start;
    stop_traffic();
    start = int'(cycle);
    while (partner.source.size() != 0 || agent.source.size() != 0 || agent.open_tx_active ||
           phobos_scoreboard::outstanding(DIR_RX) != 0 || phobos_scoreboard::outstanding(DIR_TX) != 0) begin
      @(posedge link_clk);
      if (int'(cycle) - start > limit)
        fail($sformatf("drain: %0d packets to tl_rx and %0d to the partner still missing (partner last error: %s)",
                       phobos_scoreboard::outstanding(DIR_RX), phobos_scoreboard::outstanding(DIR_TX),
                       partner.last_error));
    end
    link_cycles(200);
    phobos_scoreboard::drop_lossy();
    if (phobos_scoreboard::queued(DIR_RX) != 0 || phobos_scoreboard::queued(DIR_TX) != 0)
      fail("drain: packets left after the link settled");
  endtask

  task automatic expect_no_partner_errors(string what);
    if (partner.rx_error_count != 0)
      fail($sformatf("%s: the far end saw %0d receive errors (last: %s)", what, partner.rx_error_count, partner.last_error));
  endtask

  task automatic expect_no_loss(string what);
    if (phobos_scoreboard::lost[DIR_RX] != 0 || phobos_scoreboard::lost[DIR_TX] != 0)
      fail($sformatf("%s: %0d/%0d packets lost", what, phobos_scoreboard::lost[DIR_RX], phobos_scoreboard::lost[DIR_TX]));
  endtask

  task automatic wait_irq_bit(int bit_index, string what);
    logic [31:0] status;
    hclk_cycles(IRQ_WAIT_HCLK);
    reg_read(A_IRQ_STATUS, status);
    if (!status[bit_index]) fail($sformatf("%s: IRQ_STATUS bit %0d not set (IRQ_STATUS %08h)", what, bit_index, status));
  endtask

  // ahb_irq must rise on its own, with no transfer on the bus, within 20 hclk cycles of the event
  localparam int EVENT_LINK_UP = 0;
  localparam int EVENT_LINK_DOWN = 1;
  localparam int EVENT_RX_ERROR = 2;
  localparam int EVENT_REPLAY = 4;

  task automatic expect_irq_rise(int event_kind, string what);
    int start;
    realtime reference;
    realtime allowed;
    start = int'(hcycle);
    while (ahb_irq !== 1'b1) begin
      @(posedge hclk);
      if (int'(hcycle) - start > 400) fail($sformatf("%s: ahb_irq did not rise with the bus idle", what));
    end
    case (event_kind)
      EVENT_LINK_UP:   reference = monitor.up_start_time;
      EVENT_LINK_DOWN: reference = monitor.down_start_time;
      EVENT_RX_ERROR:  reference = down_channel.last_corrupt_time;
      default:         reference = monitor.first_cea_time;
    endcase
    // the link-side event may lead its trace at the ports by the channel delay and the block pipeline
    allowed = 20 * 2.0 + 16 * period_ns + 1.0;
    if (irq_rise_time - reference > allowed)
      fail($sformatf("%s: ahb_irq rose %0.1f ns after the event, allowed %0.1f ns", what, irq_rise_time - reference, allowed));
  endtask

  task automatic clear_irq(logic [31:0] bits);
    reg_write(A_IRQ_STATUS, bits);
  endtask

  // an error that the block's receiver sees: a NULL flit that is not zero
  task automatic hit_block_receiver();
    down_channel.flip_mask = (1 << K_NULL) | (1 << K_HEAD) | (1 << K_TRET) | (1 << K_PRET);
    down_channel.flip_count = 1;
    down_channel.flip_skip = 0;
  endtask

  task automatic hit_partner_receiver();
    up_channel.flip_mask = (1 << K_NULL) | (1 << K_HEAD) | (1 << K_TRET) | (1 << K_PRET);
    up_channel.flip_count = 1;
    up_channel.flip_skip = 0;
  endtask

  task automatic wait_quiet(int limit = 4000);
    int start;
    start = int'(cycle);
    while (partner.rx_abort || !partner.is_up() || monitor.tx_down || monitor.block_abort || down_channel.flip_count != 0 ||
           up_channel.flip_count != 0) begin
      @(posedge link_clk);
      if (int'(cycle) - start > limit)
        fail($sformatf("link did not recover: far end up %b abort %b (last error %s), block INIT %b abort %b, flips pending %0d/%0d",
                       partner.is_up(), partner.rx_abort, partner.last_error, monitor.tx_down, monitor.block_abort,
                       down_channel.flip_count,
                       up_channel.flip_count));
    end
    link_cycles(60);
  endtask

  // packets taken in the first edges of the reset window are lost as well, so they are marked once it has acted
  task automatic pulse_link_reset(int length, bit at_once = 0);
    if (!at_once) @(posedge link_clk);
    #0.1 link_rst_n = 0;
    note_clear();
    phobos_scoreboard::mark_lossy();
    link_cycles(length);
    phobos_scoreboard::mark_lossy();
    #0.1 link_rst_n = 1;
    link_cycles(2);
  endtask

  task automatic pulse_hreset(int length);
    @(posedge hclk);
    #0.1 hresetn = 0;
    hclk_cycles(length);
    #0.1 hresetn = 1;
  endtask

  // CTRL as the link domain uses it: retry bursts of the block while the far end never answers
  task automatic probe_ctrl(int timeout, int limit, string what);
    int bursts_before;
    int downs_before;
    int start;
    int bound;
    int first;
    int count;
    timeout = timeout < 64 ? 64 : timeout;
    limit = limit < 1 ? 1 : limit;
    wait_quiet();
    bursts_before = monitor.burst_cycles.size();
    downs_before = partner.link_down_count;
    up_channel.erase_mask = 1 << K_SR;
    up_channel.erase_count = -1;
    hit_block_receiver();
    start = int'(cycle);
    bound = timeout * limit + 400;
    while (partner.link_down_count == downs_before) begin
      @(posedge link_clk);
      if (int'(cycle) - start > bound)
        fail($sformatf("%s: no link failure within %0d cycles, expected %0d bursts %0d apart", what, bound, limit, timeout));
    end
    up_channel.erase_count = 0;
    count = monitor.burst_cycles.size() - bursts_before;
    if (count != limit) fail($sformatf("%s: %0d StartRetry bursts before link failure, expected %0d", what, count, limit));
    for (int i = bursts_before + 1; i < monitor.burst_cycles.size(); i++) begin
      if (monitor.burst_cycles[i] - monitor.burst_cycles[i-1] < timeout - 2 ||
          monitor.burst_cycles[i] - monitor.burst_cycles[i-1] > timeout + 12)
        fail($sformatf("%s: StartRetry bursts %0d cycles apart, expected %0d", what,
                       monitor.burst_cycles[i] - monitor.burst_cycles[i-1], timeout));
    end
    first = monitor.burst_cycles[monitor.burst_cycles.size() - 1];
    if (monitor.down_start_cycle - first < timeout - 2 || monitor.down_start_cycle - first > timeout + 12)
      fail($sformatf("%s: link failure %0d cycles after the last burst, expected %0d", what,
                     monitor.down_start_cycle - first, timeout));
    wait_link_up();
    if (monitor.down_flag_cycle - monitor.down_start_cycle < INIT_GUARD - 6)
      fail($sformatf("%s: INIT with FLAG_A = 1 %0d cycles after the link failure, within INIT_GUARD", what,
                     monitor.down_flag_cycle - monitor.down_start_cycle));
    link_cycles(40);
  endtask

  task automatic set_ctrl(int timeout, int limit);
    reg_write(A_CTRL, (32'(limit) << 16) | 32'(timeout));
    partner.retry_timeout = timeout;
    partner.retry_limit = limit;
  endtask

  task automatic finish_run();
    link_cycles(20);
    if (!failed) begin
      $display("INFO test %s seed %0d: %0d/%0d packets delivered (tl_rx/partner), %0d/%0d lost at clears, cycle %0d",
               test, seed, phobos_scoreboard::delivered[DIR_RX], phobos_scoreboard::delivered[DIR_TX],
               phobos_scoreboard::lost[DIR_RX], phobos_scoreboard::lost[DIR_TX], cycle);
      $display("INFO worst receive latency %0d (%0d samples), worst replay latency %0d (%0d samples)",
               worst_rx_latency, rx_latency_samples, worst_replay_latency, replay_latency_samples);
      $display("INFO far end: %0d receive errors (CRC %0d, length %0d, SEQ/FRP %0d, overflow %0d, NULL %0d, tails %0d), %0d requests served, %0d StartRetry bursts, %0d link-ups, %0d failures, %0d late INIT clears, %0d INIT cancels",
               partner.rx_error_count, partner.rx_crc_errors, partner.rx_length_errors, partner.rx_seq_errors,
               partner.rx_overflow_errors, partner.rx_null_errors, partner.rx_tail_errors, partner.requests_served,
               partner.sr_bursts_sent, partner.link_up_count, partner.link_failed_count, partner.late_init_clears,
               partner.init_cancels);
      $display("INFO block: %0d new and %0d replayed packets, %0d TRET, %0d PRET, %0d StartRetry and %0d ClearErrorAbort bursts (%0d both), %0d INIT groups, %0d requests seen (%0d acted, %0d open, %0d quiet repeats)",
               monitor.new_packets, monitor.replayed_packets, monitor.tret_sent, monitor.pret_sent, monitor.sr_bursts,
               monitor.cea_bursts, monitor.both_bursts, monitor.init_groups, monitor.requests_seen,
               monitor.requests_acted, monitor.requests_open, monitor.quiet_repeats);
      $display("INFO channels: %0d/%0d flits corrupted, %0d/%0d erased (to the block/to the far end)", down_channel.corrupted,
               up_channel.corrupted, down_channel.erased, up_channel.erased);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------- tests

  task automatic test_workload();
    int window;
    real rx_rate;
    real tx_rate;
    bring_up();
    traffic(1);
    link_cycles(600);

    // transaction flits per cycle on the wire at phy_tx_data and taken at tl_rx, over the same cycles
    window = 2400;
    window_start = int'(cycle) + 1;
    window_end = window_start + window;
    $display("FIGURE workload_start_ns %0d", int'($realtime));
    while (int'(cycle) < window_end + 1) @(posedge link_clk);
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    rx_rate = real'(agent.window_rx_flits) / real'(window);
    tx_rate = real'(monitor.window_tx_flits) / real'(window);
    $display("FIGURE rx_flits_per_cycle %0.3f", rx_rate);
    $display("FIGURE tx_flits_per_cycle %0.3f", tx_rate);
    $display("INFO window cycles %0d to %0d: %0d transaction flits at phy_tx_data (%0d short groups, %0d with a full group offered), %0d taken at tl_rx (%0d short groups)",
             window_start, window_end - 1, monitor.window_tx_flits, monitor.window_tx_short, monitor.window_tx_gaps,
             agent.window_rx_flits, agent.window_rx_short);
    drain();
    expect_no_partner_errors("workload");
    expect_no_loss("workload");
    if (monitor.sr_flits != 0) fail("workload: the block requested a retry without any injected error");
    reg_expect(A_RX_ERRORS, 0, 32'hFFFF_FFFF, "RX_ERRORS after clean traffic");
    reg_expect(A_REPLAYS, 0, 32'hFFFF_FFFF, "REPLAYS after clean traffic");
  endtask

  task automatic test_idle();
    int start;
    bring_up();
    traffic(1, 30, 6);
    link_cycles(800);
    drain();
    link_cycles(100);
    start = monitor.zero_groups_run;
    if (start < 50) fail($sformatf("idle: block still sends non-NULL groups after settling (run of %0d zero groups)", start));
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    link_cycles(2200);
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    if (monitor.zero_groups_run < 2200) fail("idle: the block sent a non-NULL flit while idle");
    if (tl_rx_valid != 0) fail("idle: tl_rx_valid not zero");
    if (tl_tx_ready !== 1'b1) fail("idle: tl_tx_ready low on an idle link");
    expect_credits_idle("CREDITS on an idle link");
    reg_expect(A_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS on an idle link");
    if (partner.credits != 256 || partner.tokens_owed != 0 || partner.retry_used != 0)
      fail($sformatf("idle: far end has credits %0d, owes %0d, keeps %0d", partner.credits, partner.tokens_owed,
                     partner.retry_used));
    expect_no_partner_errors("idle");
  endtask

  task automatic test_latency();
    bring_up();
    partner.gen_enable = 1;
    partner.gen_gap_pct = 100;
    partner.gen_gap_min = 14;
    partner.gen_gap_cycles = 24;
    partner.start_skew = 1;
    agent.gen_enable = 1;
    agent.gen_gap_pct = 100;
    agent.gen_gap_min = 5;
    agent.gen_gap_cycles = 40;
    link_cycles(9000);
    drain();
    if (rx_latency_samples < 200) fail($sformatf("latency: only %0d packets measured", rx_latency_samples));
    $display("FIGURE rx_latency_cycles %0d", worst_rx_latency);
    expect_no_partner_errors("latency");
    expect_no_loss("latency");
  endtask

  task automatic test_replay();
    bring_up();
    set_ctrl(200, 7);
    traffic(1, 40, 4);
    link_cycles(300);

    // single errors each way, then both at once
    repeat (6) begin
      hit_block_receiver();
      wait_quiet();
      link_cycles($urandom_range(20, 120));
      hit_partner_receiver();
      wait_quiet();
      link_cycles($urandom_range(20, 120));
    end
    repeat (4) begin
      hit_block_receiver();
      hit_partner_receiver();
      wait_quiet();
      link_cycles($urandom_range(20, 120));
    end

    // corrupted IRTRY flits, from one to a whole burst: a single one voids its burst, so the request or the end of
    // error abort that it carries waits for the burst that the timeout repeats
    foreach (damaged_counts[i]) damaged_start_retry_to_block(damaged_counts[i]);
    foreach (damaged_counts[i]) damaged_start_retry_to_partner(damaged_counts[i]);
    foreach (damaged_counts[i]) damaged_clear_abort_to_partner(damaged_counts[i]);
    foreach (damaged_counts[i]) damaged_clear_abort_to_block(damaged_counts[i]);

    // errors during a replay: hit the replayed packets in both directions
    repeat (4) begin
      hit_partner_receiver();
      link_cycles(14);
      up_channel.flip_mask = (1 << K_HEAD) | (1 << K_BODY) | (1 << K_TRET);
      up_channel.flip_count = 1;
      up_channel.flip_skip = $urandom_range(0, 3);
      wait_quiet();
      hit_block_receiver();
      link_cycles(12);
      down_channel.flip_mask = (1 << K_HEAD) | (1 << K_BODY) | (1 << K_TRET);
      down_channel.flip_count = 1;
      down_channel.flip_skip = $urandom_range(0, 3);
      wait_quiet();
    end

    // burst errors and random errors both ways
    repeat (3) begin
      down_channel.burst_groups = 2;
      up_channel.burst_groups = 2;
      wait_quiet();
      link_cycles(80);
    end
    down_channel.random_mask = 32'h3FF;
    up_channel.random_mask = 32'h3FF;
    down_channel.random_per_mille = 4;
    up_channel.random_per_mille = 4;
    link_cycles(3000);
    down_channel.random_per_mille = 0;
    up_channel.random_per_mille = 0;
    wait_quiet();
    drain(8000);
    expect_no_loss("replay");
    if (replay_latency_samples < 10) fail($sformatf("replay: only %0d replays measured", replay_latency_samples));
    $display("FIGURE replay_latency_cycles %0d", worst_replay_latency);
    begin
      logic [31:0] replays;
      logic [31:0] errors;
      reg_read(A_REPLAYS, replays);
      reg_read(A_RX_ERRORS, errors);
      if (replays != 32'(monitor.cea_bursts))
        fail($sformatf("REPLAYS %0d, the block sent %0d ClearErrorAbort bursts", replays, monitor.cea_bursts));
      if (errors == 0 || errors > 32'(monitor.sr_bursts))
        fail($sformatf("RX_ERRORS %0d, the block sent %0d StartRetry bursts", errors, monitor.sr_bursts));
    end
    expect_requests_served("replay");
    payload_phase();
  endtask

  task automatic payload_phase();
    set_ctrl(200, 7);
    hclk_cycles(IRQ_WAIT_HCLK);
    for (int form = 0; form < 3; form++) payload_in_error_abort(form);
  endtask

  localparam int PAYLOAD_CLEAR_ABORT = 0;
  localparam int PAYLOAD_INIT = 1;
  localparam int PAYLOAD_START_RETRY = 2;

  // The block's receiver is in error abort when a legal four-flit transaction packet arrives whose second flit is a good
  // single-flit ClearErrorAbort, INIT with FLAG_A = 0 or StartRetry. For the ClearErrorAbort the third flit is a good
  // one-flit transaction packet with the SEQ and FRP that the block expects next. The block must take none of them as
  // a link-layer flit: it delivers nothing that the far end did not send, keeps the link, and neither frees retry places
  // nor replays from the StartRetry's pointer, which points into the packets that the far end holds unacknowledged.
  task automatic payload_in_error_abort(int form);
    packet_t     lost;
    packet_t     carrier;
    packet_t     invented;
    logic [9:0]  pointer;
    logic [31:0] errors_before;
    logic [31:0] errors;
    logic [31:0] places_before;
    logic [31:0] places;
    logic [31:0] status;
    int          downs_before;
    int          inits_before;
    int          clears_before;
    int          replayed_before;
    int          bursts_before;
    int          start;
    string       what;
    what = form == PAYLOAD_CLEAR_ABORT ? "ClearErrorAbort" : form == PAYLOAD_INIT ? "INIT" : "StartRetry";
    drain();
    wait_quiet();
    pointer = '0;
    if (form == PAYLOAD_START_RETRY) begin
      partner.rrp_held = partner.last_frp;
      partner.rrp_hold = 1;
      agent.gen_enable = 1;
      agent.gen_left = 12;
      agent.gen_gap_pct = 0;
      while (agent.gen_left != 0 || agent.source.size() != 0 || agent.open_tx_active) @(posedge link_clk);
      drain();
      if (monitor.log_q.size() < 12) fail("payload StartRetry: the block sent too few packets");
      else pointer = monitor.log_q[monitor.log_q.size() - 6].frp;
    end
    start = int'(cycle);
    while (partner.source.size() != 0 || partner.current_active || partner.tokens_owed != 0 || partner.buffer_flits != 0) begin
      @(posedge link_clk);
      if (int'(cycle) - start > 1000) fail("payload: the far end does not settle");
    end
    link_cycles(20);
    hclk_cycles(IRQ_WAIT_HCLK);
    reg_read(A_RX_ERRORS, errors_before);
    reg_read(A_CREDITS, places_before);
    downs_before = partner.link_down_count;
    inits_before = monitor.init_groups;
    clears_before = monitor.cea_bursts;
    replayed_before = monitor.replayed_packets;
    bursts_before = monitor.burst_cycles.size();
    if (form == PAYLOAD_START_RETRY && places_before[26:16] == 11'd1023)
      fail("payload StartRetry: the block keeps nothing for the far end");

    // the block's bursts are lost until the checks are done, so it stays in error abort
    up_channel.erase_mask = 1 << K_SR;
    up_channel.erase_count = -1;
    lost = make_packet(32'h4E00_0000 | 32'(2 * form), 2, DIR_RX);
    carrier = make_packet(32'h4E00_0000 | 32'(2 * form + 1), 4, DIR_RX);
    case (form)
      PAYLOAD_CLEAR_ABORT: begin
        carrier.flits[1] = link_flit(CMD_IRTRY, 1'b0, 1'b1, '0, '0, '0, '0);
        invented = make_packet(32'h4EEE_0000, 1, DIR_RX);
        invented.flits[0][73:64] = partner.rrp_out();
        invented.flits[0][83:74] = 10'(partner.tx_frp + 1);
        invented.flits[0][86:84] = 3'(partner.tx_seq + 1);
        invented = seal(invented);
        carrier.flits[2] = invented.flits[0];
      end
      PAYLOAD_INIT: carrier.flits[1] = init_flit(1'b0);
      default: carrier.flits[1] = link_flit(CMD_IRTRY, 1'b1, 1'b0, pointer, '0, '0, '0);
    endcase

    // bit 33 of the lost packet's second flit is hit, and the carrier follows six cycles later
    down_channel.xor_mask_kinds = 1 << K_BODY;
    down_channel.xor_pattern = '0;
    down_channel.xor_pattern[33] = 1'b1;
    down_channel.xor_count = 1;
    partner.add_packet(lost);
    link_cycles(6);
    partner.add_packet(carrier);
    link_cycles(40);
    hclk_cycles(IRQ_WAIT_HCLK);
    reg_read(A_STATUS, status);
    reg_read(A_RX_ERRORS, errors);
    reg_read(A_CREDITS, places);
    $display("INFO payload %s in error abort: STATUS %08h, RX_ERRORS +%0d, %0d StartRetry and %0d ClearErrorAbort bursts, %0d replayed packets, %0d free retry places (%0d before), %0d link clears",
             what, status, errors - errors_before, monitor.burst_cycles.size() - bursts_before,
             monitor.cea_bursts - clears_before, monitor.replayed_packets - replayed_before, places[26:16],
             places_before[26:16], partner.link_down_count - downs_before);
    if (down_channel.xor_count != 0) fail("payload: the lost packet was not hit");
    if (status != 32'h3)
      fail($sformatf("payload %s in error abort: STATUS %08h, expected the link up and in error abort", what, status));
    if (errors != errors_before + 1)
      fail($sformatf("payload %s in error abort: RX_ERRORS %0d after %0d, expected one entry", what, errors, errors_before));
    if (monitor.burst_cycles.size() - bursts_before != 1)
      fail($sformatf("payload %s in error abort: %0d StartRetry bursts from the block, expected 1", what,
                     monitor.burst_cycles.size() - bursts_before));
    if (partner.link_down_count != downs_before || monitor.init_groups != inits_before)
      fail($sformatf("payload %s in error abort: the link was cleared", what));
    if (monitor.cea_bursts != clears_before || monitor.replayed_packets != replayed_before)
      fail($sformatf("payload %s in error abort: the block replayed (%0d ClearErrorAbort bursts, %0d packets)", what,
                     monitor.cea_bursts - clears_before, monitor.replayed_packets - replayed_before));
    if (places[26:16] != places_before[26:16])
      fail($sformatf("payload %s in error abort: %0d free retry places, %0d before", what, places[26:16],
                     places_before[26:16]));

    // the block's next burst gets through and the far end replays both packets
    up_channel.erase_count = 0;
    partner.rrp_hold = 0;
    wait_quiet();
    drain();
    expect_no_loss($sformatf("payload %s", what));
  endtask

  int damaged_counts[5] = '{1, 2, 3, 4, 2 * TAIL_SLOTS};

  // The far end's burst is hit, and the first bad flit starts error abort in the block. A length error there stops
  // the burst's other flits from acting at once, while a CRC error reaches the framer only with the error abort,
  // three groups on, so a good StartRetry flit of the same burst still acts. A burst hit in every flit never acts.
  task automatic damaged_start_retry_to_block(int count);
    int bursts_before;
    int clears_before;
    int lengths_before;
    int start;
    bit served_now;
    bursts_before = partner.sr_bursts_sent;
    clears_before = monitor.cea_bursts;
    lengths_before = down_channel.flip_length_errors;
    down_channel.flip_mask = 1 << K_SR;
    down_channel.flip_count = count;
    hit_partner_receiver();
    start = int'(cycle);
    while (monitor.cea_bursts == clears_before && int'(cycle) - start < 2000) @(posedge link_clk);
    served_now = count < 2 * TAIL_SLOTS && down_channel.flip_length_errors == lengths_before;
    if (served_now && partner.sr_bursts_sent - bursts_before != 1)
      fail($sformatf("damaged StartRetry burst: %0d corrupted flits without a length error, served after %0d bursts, expected the first",
                     count, partner.sr_bursts_sent - bursts_before));
    if (!served_now && partner.sr_bursts_sent - bursts_before < 2)
      fail($sformatf("damaged StartRetry burst: the block served a burst with %0d corrupted flits, %0d of them with a length error",
                     count, down_channel.flip_length_errors - lengths_before));
    wait_quiet();
    link_cycles(50);
  endtask

  // the block's burst is hit: the far end serves only its repeat one RETRY_TIMEOUT later
  task automatic damaged_start_retry_to_partner(int count);
    int bursts_before;
    int served_before;
    int start;
    bursts_before = monitor.sr_bursts;
    served_before = partner.requests_served;
    up_channel.flip_mask = 1 << K_SR;
    up_channel.flip_count = count;
    hit_block_receiver();
    start = int'(cycle);
    while (partner.requests_served == served_before && int'(cycle) - start < 2000) @(posedge link_clk);
    if (monitor.sr_bursts - bursts_before != 2)
      fail($sformatf("damaged StartRetry burst to the far end (%0d flits): served after %0d bursts of the block, expected 2",
                     count, monitor.sr_bursts - bursts_before));
    wait_quiet();
    link_cycles(50);
  endtask

  // The block's ClearErrorAbort burst is hit: the far end repeats its request and the block serves it again. The hit
  // that starts the episode uses the same channel, so the burst's flips are armed once it has been applied.
  task automatic damaged_clear_abort_to_partner(int count);
    int clears_before;
    clears_before = monitor.cea_bursts;
    hit_partner_receiver();
    while (up_channel.flip_count != 0) @(posedge link_clk);
    up_channel.flip_mask = 1 << K_CEA;
    up_channel.flip_count = count;
    wait_quiet();
    if (monitor.cea_bursts - clears_before != 2)
      fail($sformatf("damaged ClearErrorAbort burst to the far end (%0d flits): %0d ClearErrorAbort bursts from the block, expected 2",
                     count, monitor.cea_bursts - clears_before));
    link_cycles(50);
  endtask

  // the far end's ClearErrorAbort burst is hit: the block stays in error abort and repeats its StartRetry burst
  task automatic damaged_clear_abort_to_block(int count);
    int first;
    first = monitor.burst_cycles.size();
    hit_block_receiver();
    while (down_channel.flip_count != 0) @(posedge link_clk);
    down_channel.flip_mask = 1 << K_CEA;
    down_channel.flip_count = count;
    wait_quiet();
    if (monitor.burst_cycles.size() - first != 2)
      fail($sformatf("damaged ClearErrorAbort burst to the block (%0d flits): %0d StartRetry bursts, expected 2 one RETRY_TIMEOUT apart",
                     count, monitor.burst_cycles.size() - first));
    else if (!apart(monitor.burst_cycles[first + 1] - monitor.burst_cycles[first], partner.timeout_cycles()))
      fail($sformatf("damaged ClearErrorAbort burst to the block (%0d flits): StartRetry bursts %0d cycles apart, expected %0d",
                     count, monitor.burst_cycles[first + 1] - monitor.burst_cycles[first], partner.timeout_cycles()));
    link_cycles(50);
  endtask

  // ---------------------------------------------------------------- resets


  task automatic link_reset_mid_traffic(int length, string what);
    int downs_before;
    int inits_before;
    downs_before = partner.link_down_count;
    inits_before = monitor.init_groups;
    link_cycles($urandom_range(5, 200));
    pulse_link_reset(length);
    wait_link_up();
    if (partner.link_down_count == downs_before) fail($sformatf("%s: the far end did not see the block go down", what));
    if (monitor.init_groups == inits_before) fail($sformatf("%s: no INIT after link reset", what));
  endtask

  task automatic hreset_mid_traffic(int length, string what);
    int downs_before;
    logic [31:0] data;
    downs_before = partner.link_down_count;
    hclk_cycles($urandom_range(3, 200));
    pulse_hreset(length);
    ahb.read(A_ID, data);
    if (data != ID_VALUE) fail($sformatf("%s: ID read %08h in the first cycle after hresetn", what, data));
    link_cycles(100);
    if (partner.link_down_count != downs_before) fail($sformatf("%s: hresetn disturbed the link", what));
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] values[2];
    int lost_before;
    bring_up();
    traffic(1, 10, 4);
    link_cycles(300);

    // each reset alone and both together at minimum length, from random states
    repeat (3) link_reset_mid_traffic(4, "link reset");
    drain();
    lost_before = phobos_scoreboard::lost[DIR_RX] + phobos_scoreboard::lost[DIR_TX];
    traffic(1, 10, 4);
    repeat (3) hreset_mid_traffic(2, "hresetn");
    drain();
    if (phobos_scoreboard::lost[DIR_RX] + phobos_scoreboard::lost[DIR_TX] != lost_before)
      fail("hresetn alone lost packets");
    traffic(1, 10, 4);
    repeat (3) begin
      int downs_before;
      downs_before = partner.link_down_count;
      link_cycles($urandom_range(5, 200));
      fork
        pulse_link_reset(4);
        pulse_hreset(2);
      join
      ahb.read(A_CTRL, data);
      if (data != CTRL_RESET) fail($sformatf("both resets: CTRL %08h after reset", data));
      wait_link_up();
      if (partner.link_down_count == downs_before) fail("both resets: the far end did not see the block go down");
    end
    drain();

    // link reset swept over a CTRL transfer: the link domain must end with the last value written
    values[0] = 32'h0001_0040;
    values[1] = 32'h0002_0050;
    traffic(1, 30, 6);
    for (int k = 0; k < 14; k++) begin
      @(posedge hclk);
      ahb.write(A_CTRL, values[k % 2]);
      hclk_cycles(k);
      pulse_link_reset(4);
      wait_link_up();
      reg_expect(A_CTRL, values[k % 2], 32'hFFFF_FFFF, "CTRL after link reset");
      hclk_cycles(25);
      stop_traffic();
      probe_ctrl(int'(values[k % 2][15:0]), int'(values[k % 2][19:16]), $sformatf("CTRL sweep %0d", k));
      traffic(1, 30, 6);
    end

    // hresetn swept over a CTRL transfer: the link domain falls back to the reset value
    for (int k = 0; k < 6; k++) begin
      @(posedge hclk);
      ahb.write(A_CTRL, values[k % 2]);
      hclk_cycles(k);
      pulse_hreset(2);
      ahb.read(A_CTRL, data);
      if (data != CTRL_RESET) fail($sformatf("CTRL %08h after hresetn", data));
    end
    drain();
    set_ctrl(200, 2);
    probe_ctrl(200, 2, "CTRL after write following the hresetn sweep");

    // hresetn swept over an event crossing: reported once, never lost
    for (int k = 0; k < 28; k++) hresetn_over_event(k);

    // link reset swept over an event crossing
    for (int k = 0; k < 52; k += 2) link_reset_over_event(k);

    open_packet_resets();
    traffic(1, 10, 4);
    link_cycles(200);
    drain();
    if (first_cycle_checks < 20) fail($sformatf("only %0d first cycles after a link reset were checked", first_cycle_checks));
  endtask

  // Back-to-back 9-flit packets at tl_tx, and a link reset right after the group that takes the last flits of one packet
  // and the first flits of the next, P, from flit first_lane on. The transaction layer goes on offering P's other flits
  // across the reset, and the block must take and drop them up to the next start mark.
  task automatic open_packet_resets();
    for (int k = 0; k < 4; k++) reset_with_open_packet(2 + k % 2);
  endtask

  task automatic reset_with_open_packet(int first_lane);
    int errors_before;
    int groups;
    int start;
    bit found;
    traffic(1, 10, 4);
    agent.gen_gap_pct = 0;
    agent.gen_min_len = 9;
    agent.gen_max_len = 9;
    agent.keep_open_on_reset = 1;
    wait_quiet();
    start = int'(cycle);
    found = 0;
    groups = agent.taken_groups;
    while (!found) begin
      @(posedge link_clk);
      #0.1;
      found = agent.taken_groups == groups + 1 && agent.taken_valid == 4'hF && agent.taken_sop == 4'(1 << first_lane);
      groups = agent.taken_groups;
      if (int'(cycle) - start > 2000) begin
        fail($sformatf("open packet at link reset: no group taken with a packet starting in flit %0d", first_lane));
        break;
      end
    end
    pulse_link_reset(4, 1);

    // the reset may cut a packet on the wire, which the far end sees before it initializes again
    wait_link_up();
    errors_before = partner.rx_error_count;
    link_cycles(100);
    if (partner.rx_error_count != errors_before)
      fail($sformatf("link reset with %0d flits of a packet taken at tl_tx: the far end saw a receive error afterwards (last: %s)",
                     4 - first_lane, partner.last_error));
    agent.keep_open_on_reset = 0;
    agent.gen_min_len = 1;
    agent.gen_max_len = 9;
    drain();
  endtask

  // an RX_ERROR event and an hresetn k hclk cycles after its cause
  task automatic hresetn_over_event(int k);
    int flip_cycle;
    bit seen_before;
    logic [31:0] status;
    wait_quiet();
    reg_write(A_IRQ_ENABLE, 32'h1F);
    reg_write(A_IRQ_STATUS, 32'h1F);
    hclk_cycles(4);
    if (ahb_irq !== 1'b0) fail("event sweep: ahb_irq high after clearing");
    hit_block_receiver();
    while (down_channel.flip_count != 0) @(posedge hclk);
    hclk_cycles(k);
    // the bit counts as delivered if ahb_irq shows it just before hresetn falls
    @(posedge hclk);
    #0.05;
    seen_before = ahb_irq === 1'b1;
    #0.05 hresetn = 0;
    hclk_cycles(2);
    #0.1 hresetn = 1;
    hclk_cycles(IRQ_WAIT_HCLK + 8);
    reg_read(A_IRQ_STATUS, status);
    if (seen_before && status[IRQ_RX_ERROR]) fail($sformatf("event sweep %0d: RX_ERROR reported again after hresetn", k));
    if (!seen_before && !status[IRQ_RX_ERROR])
      fail($sformatf("event sweep %0d: RX_ERROR lost across hresetn", k));
    if (status[IRQ_RX_ERROR]) clear_irq(32'h1F);
    hclk_cycles(40);
    reg_read(A_IRQ_STATUS, status);
    if (status[IRQ_RX_ERROR]) fail($sformatf("event sweep %0d: RX_ERROR set twice", k));
  endtask

  // a link reset may lose an event still on its way to the hclk side, but never one that ahb_irq already shows
  task automatic link_reset_over_event(int k);
    logic [31:0] status;
    bit delivered;
    wait_quiet();
    reg_write(A_IRQ_ENABLE, 32'h1F);
    reg_write(A_IRQ_STATUS, 32'h1F);
    hclk_cycles(4);
    if (ahb_irq !== 1'b0) fail("link reset sweep: ahb_irq high after clearing");
    hit_block_receiver();
    while (down_channel.flip_count != 0) @(posedge link_clk);
    link_cycles(k);
    @(posedge link_clk);
    delivered = ahb_irq === 1'b1;
    pulse_link_reset(4);
    wait_link_up();
    hclk_cycles(IRQ_WAIT_HCLK + 8);
    reg_read(A_IRQ_STATUS, status);
    if (delivered && !status[IRQ_RX_ERROR])
      fail($sformatf("link reset %0d cycles after an error: RX_ERROR lost though ahb_irq had shown it", k));
    if (!status[IRQ_LINK_DOWN]) fail($sformatf("link reset sweep %0d: LINK_DOWN not raised by a link reset while up", k));
    if (!status[IRQ_LINK_UP]) fail($sformatf("link reset sweep %0d: LINK_UP not reported after re-initialization", k));
    clear_irq(32'h1F);
    hclk_cycles(40);
    reg_read(A_IRQ_STATUS, status);
    if (status != 0) fail($sformatf("link reset %0d cycles after an error: IRQ_STATUS %08h set again after clearing", k, status));
  endtask

  // ---------------------------------------------------------------- registers

  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] status;

    // reset values with the link domain held in reset
    link_rst_n = 0;
    hresetn = 0;
    hclk_cycles(4);
    @(posedge hclk);
    #0.1 hresetn = 1;
    hclk_cycles(30);
    reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(A_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL reset value");
    reg_expect(A_STATUS, 32'h8, 32'hFFFF_FFFF, "STATUS with the link domain in reset");
    reg_expect(A_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS reset value");
    reg_expect(A_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "IRQ_ENABLE reset value");
    reg_expect(A_CREDITS, 0, 32'hFFFF_FFFF, "CREDITS reset value");
    reg_expect(A_RX_ERRORS, 0, 32'hFFFF_FFFF, "RX_ERRORS reset value");
    reg_expect(A_REPLAYS, 0, 32'hFFFF_FFFF, "REPLAYS reset value");
    if (ahb_irq !== 1'b0) fail("ahb_irq high after reset");

    // read-only registers ignore writes, unused bits read zero
    reg_write(A_ID, 32'h1234_5678);
    reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_write(A_STATUS, 32'hFFFF_FFFF);
    reg_write(A_CREDITS, 32'hFFFF_FFFF);
    reg_write(A_RX_ERRORS, 32'hFFFF_FFFF);
    reg_write(A_REPLAYS, 32'hFFFF_FFFF);
    reg_expect(A_STATUS, 32'h8, 32'hFFFF_FFFF, "STATUS after a write");
    reg_expect(A_CREDITS, 0, 32'hFFFF_FFFF, "CREDITS after a write");
    reg_expect(A_RX_ERRORS, 0, 32'hFFFF_FFFF, "RX_ERRORS after a write");
    reg_expect(A_REPLAYS, 0, 32'hFFFF_FFFF, "REPLAYS after a write");
    reg_write(A_CTRL, 32'hFFFF_FFFF);
    reg_expect(A_CTRL, 32'h000F_FFFF, 32'hFFFF_FFFF, "CTRL unused bits");
    reg_write(A_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(A_IRQ_ENABLE, 32'h1F, 32'hFFFF_FFFF, "IRQ_ENABLE unused bits");
    reg_write(A_IRQ_ENABLE, 0);
    reg_write(A_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_expect(A_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS after writing ones with nothing set");

    // a read in the transfer right after a write returns the new value
    @(posedge hclk);
    ahb.write_then_read(A_CTRL, 32'h0003_0123, A_CTRL, data);
    if (data != 32'h0003_0123) fail($sformatf("CTRL read right after its write returned %08h", data));
    @(posedge hclk);
    ahb.write_then_read(A_IRQ_ENABLE, 32'h0000_0015, A_IRQ_ENABLE, data);
    if (data != 32'h15) fail($sformatf("IRQ_ENABLE read right after its write returned %08h", data));

    // ERROR responses and no effect
    reg_write(A_CTRL, 32'h0002_0100);
    reg_error(1, A_CTRL, 3'd0, "byte write");
    reg_error(1, A_CTRL, 3'd1, "halfword write");
    reg_error(1, A_CTRL, 3'd3, "doubleword write");
    reg_error(0, A_CTRL, 3'd1, "halfword read");
    reg_error(1, 12'h020, 3'd2, "write to an unmapped address");
    reg_error(0, 12'h020, 3'd2, "read of an unmapped address");
    reg_error(0, 12'hFFC, 3'd2, "read of the last address");
    reg_error(1, 12'h006, 3'd2, "misaligned write");
    reg_error(1, 12'h005, 3'd2, "misaligned word write");
    reg_expect(A_CTRL, 32'h0002_0100, 32'hFFFF_FFFF, "CTRL after refused writes");
    reg_write(A_IRQ_ENABLE, 0);

    // transfers the slave must ignore: not selected, then BUSY
    @(posedge hclk);
    ahb.raw_cycle(0, 2'b10, 1, A_CTRL, 32'h0001_0077);
    ahb.raw_cycle(1, 2'b01, 1, A_CTRL, 32'h0001_0077);
    ahb.raw_cycle(0, 2'b00, 0, A_CTRL, 32'h0001_0077);
    if (ahb.sampled_hresp !== 1'b0 || ahb.sampled_hready !== 1'b1) fail("AHB: response to a BUSY or unselected transfer");
    ahb.raw_cycle(0, 2'b00, 0, A_CTRL, 32'h0);
    reg_expect(A_CTRL, 32'h0002_0100, 32'hFFFF_FFFF, "CTRL after BUSY and unselected writes");

    // bring the link up with interrupts enabled and the bus idle
    reg_write(A_IRQ_ENABLE, 32'h1F);
    reg_write(A_CTRL, CTRL_RESET);
    @(posedge link_clk);
    #0.1 link_rst_n = 1;
    link_cycles(6);
    #0.1 phy_up = 1;
    wait_link_up();
    expect_irq_rise(EVENT_LINK_UP, "LINK_UP");
    if (irq_rise_during_transfer != 0) fail("ahb_irq rose only during a transfer");
    reg_read(A_IRQ_STATUS, status);
    if (status != 32'h1) fail($sformatf("IRQ_STATUS %08h after link-up, expected LINK_UP alone", status));
    reg_expect(A_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS with the link up");
    expect_credits_idle("CREDITS with the link up");

    // W1C: writing zero leaves the bit, writing one clears it and ahb_irq follows
    reg_write(A_IRQ_STATUS, 32'h1E);
    reg_expect(A_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "IRQ_STATUS after writing ones to clear bits");
    reg_write(A_IRQ_STATUS, 32'h1);
    if (ahb_irq !== 1'b0) fail("ahb_irq still high after the edge that cleared its IRQ_STATUS bit");
    reg_expect(A_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after W1C");

    // each cause, raised with the bus idle
    irq_cause_checks();

    // traffic and counters
    traffic(1, 20, 4);
    link_cycles(500);
    drain();
    expect_credits_idle("CREDITS after traffic");

    // CTRL values that act as the minimum, reloaded after a link reset after even and odd write counts
    set_ctrl(10, 0);
    reg_expect(A_CTRL, 32'h0000_000A, 32'hFFFF_FFFF, "CTRL small values");
    probe_ctrl(64, 1, "CTRL timeout below 64 and limit 0");
    for (int writes = 2; writes <= 3; writes++) begin
      for (int i = 0; i < writes; i++) reg_write(A_CTRL, i == writes - 1 ? 32'h0002_0060 + 32'(writes) : 32'h0005_0300);
      pulse_link_reset(4);
      wait_link_up();
      hclk_cycles(25);
      probe_ctrl(32'h60 + writes, 2, $sformatf("CTRL after link reset after %0d writes", writes));
    end
    reg_write(A_IRQ_STATUS, 32'h1F);
    reg_write(A_IRQ_ENABLE, 32'h0);
    hclk_cycles(4);
    if (ahb_irq !== 1'b0) fail("ahb_irq high with IRQ_ENABLE zero");

    // the one flit corrupted toward the far end for the REPLAY cause is its only receive error
    if (partner.rx_error_count != up_channel.corrupted)
      fail($sformatf("ahb: the far end saw %0d receive errors for %0d flits corrupted toward it (last: %s)",
                     partner.rx_error_count, up_channel.corrupted, partner.last_error));
  endtask

  // LINK_UP, LINK_DOWN, RX_ERROR, LINK_FAILED and REPLAY, each with the bus idle
  task automatic irq_cause_checks();
    logic [31:0] status;
    logic [31:0] count_before;
    logic [31:0] count_after;

    reg_read(A_RX_ERRORS, count_before);
    hit_block_receiver();
    expect_irq_rise(EVENT_RX_ERROR, "RX_ERROR");
    wait_quiet();
    reg_read(A_IRQ_STATUS, status);
    if (status != (32'h1 << IRQ_RX_ERROR)) fail($sformatf("IRQ_STATUS %08h after one receive error", status));
    clear_irq(status);
    hclk_cycles(IRQ_WAIT_HCLK);
    reg_read(A_RX_ERRORS, count_after);
    if (count_after != count_before + 1) fail($sformatf("RX_ERRORS %0d after one error, was %0d", count_after, count_before));
    reg_expect(A_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS after clearing RX_ERROR");

    reg_read(A_REPLAYS, count_before);
    hit_partner_receiver();
    expect_irq_rise(EVENT_REPLAY, "REPLAY");
    wait_quiet();
    reg_read(A_IRQ_STATUS, status);
    if (status != (32'h1 << IRQ_REPLAY)) fail($sformatf("IRQ_STATUS %08h after one replay", status));
    clear_irq(status);
    hclk_cycles(IRQ_WAIT_HCLK);
    reg_read(A_REPLAYS, count_after);
    if (count_after != count_before + 1) fail($sformatf("REPLAYS %0d after one request, was %0d", count_after, count_before));
    reg_expect(A_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS after clearing REPLAY");

    // far end reset: LINK_DOWN, then LINK_UP; the INIT with FLAG_A = 0 puts the block at step 2 at once
    partner.reset_link();
    expect_irq_rise(EVENT_LINK_DOWN, "LINK_DOWN");
    wait_link_up();
    if (!monitor.down_first_flag) fail("far-end reset: the block's first INIT after the clear has FLAG_A = 0");
    hclk_cycles(IRQ_WAIT_HCLK);
    reg_read(A_IRQ_STATUS, status);
    if (status != ((32'h1 << IRQ_LINK_DOWN) | (32'h1 << IRQ_LINK_UP)))
      fail($sformatf("IRQ_STATUS %08h after a far-end reset", status));
    clear_irq(status);

    // retries run out: LINK_FAILED with RX_ERROR and LINK_DOWN, then LINK_UP
    set_ctrl(300, 2);
    hclk_cycles(IRQ_WAIT_HCLK);
    up_channel.erase_mask = 1 << K_SR;
    up_channel.erase_count = -1;
    hit_block_receiver();
    expect_irq_rise(EVENT_RX_ERROR, "RX_ERROR before LINK_FAILED");
    hclk_cycles(60);
    reg_expect(A_STATUS, 32'h3, 32'hFFFF_FFFF, "STATUS in error abort");
    clear_irq(32'h1 << IRQ_RX_ERROR);
    hclk_cycles(4);
    if (ahb_irq !== 1'b0) fail("ahb_irq high after clearing RX_ERROR");
    expect_irq_rise(EVENT_LINK_DOWN, "LINK_FAILED");
    up_channel.erase_count = 0;
    wait_link_up();
    hclk_cycles(IRQ_WAIT_HCLK);
    reg_read(A_IRQ_STATUS, status);
    if (status != ((32'h1 << IRQ_LINK_FAILED) | (32'h1 << IRQ_LINK_DOWN) | (32'h1 << IRQ_LINK_UP)))
      fail($sformatf("IRQ_STATUS %08h after retries ran out", status));
    clear_irq(status);
    set_ctrl(32'h400, 7);
    hclk_cycles(40);
    reg_expect(A_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS after the causes");
  endtask

  // ---------------------------------------------------------------- flow control

  task automatic test_backpressure();
    int sent_flits;
    int stored;
    bring_up();

    // the block's input buffer fills while the transaction layer stalls
    agent.ready_mode = 0;
    partner.gen_enable = 1;
    link_cycles(400);
    if (partner.credits >= 9 && partner.source.size() != 0 && partner.credits >= int'(partner.source[0].len))
      fail($sformatf("backpressure: far end still has %0d credits with tl_rx stalled", partner.credits));
    stored = phobos_scoreboard::outstanding(DIR_RX);
    if (tl_rx_valid == 0) fail("backpressure: nothing presented at tl_rx with a full buffer");
    if (monitor.zero_groups_run < 100) fail("backpressure: the block is not idle with a full buffer");
    if (256 - partner.credits < 247) fail($sformatf("backpressure: only %0d flits stored", 256 - partner.credits));
    link_cycles(300);
    agent.ready_mode = 1;
    link_cycles(400);
    partner.gen_enable = 0;
    drain();

    // one way, far past the buffer size, each way in turn (tokens come back in TRETs)
    partner.gen_enable = 1;
    partner.gen_left = 400;
    link_cycles(1200);
    drain();
    agent.gen_enable = 1;
    agent.gen_left = 400;
    link_cycles(1200);
    drain();

    // random stalls at tl_rx
    agent.ready_mode = 2;
    agent.ready_pct = 30;
    traffic(1);
    link_cycles(1500);
    agent.ready_mode = 1;
    drain();

    // the far end drains slowly: credits near zero with mixed lengths
    partner.drain_rate = 1;
    partner.drain_stall_pct = 60;
    partner.max_buffer_flits = 0;
    agent.gen_enable = 1;
    agent.gen_left = -1;
    link_cycles(2500);
    if (partner.max_buffer_flits < 248)
      fail($sformatf("backpressure: the far end buffer reached only %0d flits", partner.max_buffer_flits));
    partner.drain_rate = 4;
    partner.drain_stall_pct = 0;
    drain();
    expect_no_partner_errors("backpressure");
    expect_no_loss("backpressure");
    if (monitor.sr_flits != 0) fail("backpressure: the block requested a retry without any injected error");
    expect_credits_idle("CREDITS after backpressure");
    retry_fill();
    retry_space();
  endtask

  // flits and transaction flits that the block has sent and the far end has not acknowledged
  function automatic int kept_flits(bit transactions_only);
    int count;
    int distance;
    int outstanding;
    outstanding = int'(10'(monitor.last_new_frp - partner.last_frp));
    count = 0;
    foreach (monitor.log_q[i]) begin
      distance = int'(10'(monitor.log_q[i].frp - partner.last_frp));
      if (distance == 0 || distance > outstanding) continue;
      if (!transactions_only || monitor.log_q[i].header[6:0] >= 7'h08) count += int'(monitor.log_q[i].len);
    end
    return count;
  endfunction

  // the far end stays in error abort (its StartRetry bursts lost, its timeout long) while its traffic reaches the block,
  // whose transaction layer reads it and keeps offering packets, so nothing frees the block's retry buffer until the
  // far end's second burst is served. A conforming far end never lets the block keep much more than 512 flits, since
  // the 256 credits bound the unacknowledged transaction flits and the 256 tokens bound the unacknowledged TRETs, so
  // credits always run out before retry space. We check the free count exactly against what the block has sent.
  task automatic retry_fill();
    logic [31:0] data;
    int start;
    int free_places;
    int previous_free;
    int least_free;
    int kept;
    int kept_transactions;
    int new_before;
    int quiet_since;
    int taken_before;
    int reads;
    int errors_before;
    int requests_before;
    int index;
    flit_t refused;
    logic [31:0] last_id;

    errors_before = partner.rx_error_count;
    requests_before = monitor.sr_flits;
    partner.retry_timeout = 1500;
    down_channel.erase_mask = 1 << K_SR;
    down_channel.erase_count = -1;
    hit_partner_receiver();
    start = int'(cycle);
    while (!partner.rx_abort) begin
      @(posedge link_clk);
      if (int'(cycle) - start > 100) fail("retry fill: the far end did not enter error abort");
    end

    // one-flit packets one per cycle from the far end, so the block owes a token per cycle and sends many TRETs
    partner.gen_min_len = 1;
    partner.gen_max_len = 1;
    partner.gen_gap_pct = 100;
    partner.gen_gap_min = 1;
    partner.gen_gap_cycles = 1;
    partner.gen_enable = 1;
    partner.gen_left = -1;
    agent.gen_enable = 1;
    agent.gen_left = -1;
    agent.gen_gap_pct = 0;

    // free places only fall while nothing is acknowledged, and never below what the block has sent unacknowledged
    // (transmit pipeline allowed for)
    previous_free = 1023;
    least_free = 1023;
    reads = 0;
    new_before = monitor.new_packets;
    quiet_since = int'(cycle);
    while (int'(cycle) - quiet_since < 200) begin
      reg_read(A_CREDITS, data);
      free_places = int'(data[26:16]);
      reads++;
      if (free_places > 1023) fail($sformatf("retry fill: CREDITS reads %0d free retry places", free_places));
      if (free_places > previous_free)
        fail($sformatf("retry fill: free retry places rose from %0d to %0d with nothing acknowledged", previous_free,
                       free_places));
      if (free_places < 1023 - kept_flits(0) - 64)
        fail($sformatf("retry fill: %0d free retry places with %0d flits sent unacknowledged", free_places, kept_flits(0)));
      previous_free = free_places;
      if (free_places < least_free) least_free = free_places;
      if (monitor.new_packets != new_before) begin
        new_before = monitor.new_packets;
        quiet_since = int'(cycle);
      end
      if (int'(cycle) - start > 3000) begin
        fail("retry fill: the block kept sending new packets");
        break;
      end
    end

    // settled: the block holds what the far end dropped, and refuses the next header for lack of credits
    taken_before = agent.tx_taken_flits;
    hclk_cycles(IRQ_WAIT_HCLK);
    reg_read(A_CREDITS, data);
    kept = kept_flits(0);
    kept_transactions = kept_flits(1);
    $display("INFO retry fill: %0d flits kept (%0d in transaction packets, %0d TRET), CREDITS reads %0d credits and %0d free places, least %0d in %0d reads",
             kept, kept_transactions, kept - kept_transactions, data[8:0], data[26:16], least_free, reads);
    if (int'(data[26:16]) != 1023 - kept)
      fail($sformatf("retry fill: %0d free retry places with %0d flits kept", data[26:16], kept));
    if (int'(data[8:0]) != 256 - kept_transactions)
      fail($sformatf("retry fill: %0d transmit credits with %0d transaction flits unreturned", data[8:0], kept_transactions));
    if (agent.tx_taken_flits != taken_before) fail("retry fill: tl_tx still takes flits with the credits used up");
    last_id = '1;
    foreach (monitor.log_q[i])
      if (monitor.log_q[i].header[6:0] >= 7'h08) last_id = monitor.log_q[i].header[49:18];
    index = -1;
    foreach (phobos_scoreboard::expected[DIR_TX][i])
      if (phobos_scoreboard::expected[DIR_TX][i].id == last_id) index = i;
    if (index < 0) fail("retry fill: the last packet sent is not among those taken at tl_tx");
    else if (index + 1 < phobos_scoreboard::expected[DIR_TX].size()) refused = phobos_scoreboard::expected[DIR_TX][index + 1].flits[0];
    else if (tl_tx_valid[0] && tl_tx_sop[0]) refused = tl_tx_data[127:0];
    else refused = '0;
    if (refused == '0) fail("retry fill: no header waiting at tl_tx");
    else if (int'(f_lng(refused)) <= int'(data[8:0]))
      fail($sformatf("retry fill: header of %0d flits held with %0d credits left", f_lng(refused), data[8:0]));

    // the far end's next burst gets through: one replay, every packet delivered once, every place freed
    down_channel.erase_count = 0;
    start = int'(cycle);
    while (partner.rx_abort) begin
      @(posedge link_clk);
      if (int'(cycle) - start > 2000) fail("retry fill: the far end stayed in error abort");
    end
    partner.gen_min_len = 1;
    partner.gen_max_len = 9;
    partner.gen_gap_pct = 0;
    partner.retry_timeout = 1024;
    link_cycles(300);
    drain();
    if (partner.rx_error_count != errors_before + 1)
      fail($sformatf("retry fill: the far end saw %0d receive errors after the one injected (last: %s)",
                     partner.rx_error_count - errors_before - 1, partner.last_error));
    if (monitor.sr_flits != requests_before) fail("retry fill: the block requested a retry");
    expect_no_loss("retry fill");
    expect_credits_idle("CREDITS after the retry-buffer fill");
  endtask

  // the header that the block holds back: the first packet taken at tl_tx and not yet sent, else the one offered there
  function automatic int waiting_header_length();
    if (phobos_scoreboard::expected[DIR_TX].size() != 0) return int'(f_lng(phobos_scoreboard::expected[DIR_TX][0].flits[0]));
    if (tl_tx_valid[0] && tl_tx_sop[0]) return int'(f_lng(tl_tx_data[127:0]));
    return 0;
  endfunction

  // The far end takes every packet and returns its tokens but holds its RRP back, out of protocol, so nothing in the
  // block's retry buffer is acknowledged and retry space, not credits, stops the transmitter. In each round the block
  // must use its 1,023 places exactly: a header waits only when it no longer fits, and while tokens are owed TRETs take
  // the last places. The far end then acknowledges part of what is kept, all of it in every fourth round, and sends
  // packets of its own in every other round so that the block owes tokens.
  localparam int SPACE_ROUNDS = 16;

  task automatic retry_space();
    logic [31:0] data;
    logic [9:0]  held;
    longint      base;
    longint      rx_taken_before;
    longint      rtc_before;
    int          kept;
    int          owed;
    int          waiting;
    int          new_before;
    int          tx_taken_before;
    int          quiet_since;
    int          start;
    int          downs_before;
    int          errors_before;
    int          requests_before;
    int          unacknowledged;
    int          places;
    int          pick;
    int          owed_rounds;
    int          least_kept;

    drain();
    expect_credits_idle("retry space: CREDITS before the RRP is held");
    downs_before = partner.link_down_count;
    errors_before = partner.rx_error_count;
    requests_before = monitor.sr_flits;
    held = partner.last_frp;
    if (held != monitor.last_new_frp)
      fail($sformatf("retry space: far end at FRP %0d, block last sent FRP %0d after draining", held, monitor.last_new_frp));
    base = monitor.new_flits;
    rx_taken_before = agent.rx_taken_flits;
    rtc_before = monitor.rtc_returned;
    partner.rrp_held = held;
    partner.rrp_hold = 1;
    agent.gen_enable = 1;
    agent.gen_left = -1;
    agent.gen_gap_pct = 0;
    owed_rounds = 0;
    least_kept = RETRY_PLACES;

    for (int round = 0; round < SPACE_ROUNDS; round++) begin
      partner.gen_enable = round % 2;
      partner.gen_left = -1;
      partner.gen_gap_pct = 0;

      // fill until the block sends no sequenced packet for 40 cycles; the far end sends for at least 60 cycles, which
      // covers the time its RRP takes to free places, and stops halfway through the quiet
      start = int'(cycle);
      quiet_since = int'(cycle);
      new_before = monitor.new_packets;
      while (int'(cycle) - quiet_since < 40 || partner.gen_enable) begin
        @(posedge link_clk);
        if (partner.gen_enable && int'(cycle) - quiet_since >= 20 && int'(cycle) - start >= 60) partner.gen_enable = 0;
        if (monitor.new_flits - base > RETRY_PLACES)
          fail($sformatf("retry space: %0d flits sent and not acknowledged, the retry buffer keeps at most %0d",
                         monitor.new_flits - base, RETRY_PLACES));
        if (monitor.new_packets != new_before) begin
          new_before = monitor.new_packets;
          quiet_since = int'(cycle);
        end
        if (int'(cycle) - start > 2000) begin
          fail("retry space: the block kept sending new packets with its RRP held");
          break;
        end
      end

      // settled: the far end's last packets taken, tokens owed counted from what tl_rx took and RTC returned
      partner.gen_enable = 0;
      tx_taken_before = agent.tx_taken_flits;
      hclk_cycles(IRQ_WAIT_HCLK);
      reg_read(A_CREDITS, data);
      if (monitor.new_packets != new_before) fail("retry space: the block sent a sequenced packet after settling");
      kept = int'(monitor.new_flits - base);
      owed = int'((agent.rx_taken_flits - rx_taken_before) - (monitor.rtc_returned - rtc_before));
      waiting = waiting_header_length();
      if (kept < least_kept) least_kept = kept;
      if (owed > 0) owed_rounds++;
      if (int'(data[26:16]) != RETRY_PLACES - kept)
        fail($sformatf("retry space round %0d: CREDITS reads %0d free retry places with %0d flits kept", round, data[26:16],
                       kept));
      if (int'(data[8:0]) != 256 - partner.buffer_flits - partner.tokens_owed)
        fail($sformatf("retry space round %0d: CREDITS reads %0d transmit credits, the far end holds %0d flits and owes %0d tokens",
                       round, data[8:0], partner.buffer_flits, partner.tokens_owed));
      if (agent.tx_taken_flits != tx_taken_before) fail($sformatf("retry space round %0d: tl_tx took flits after settling", round));
      if (waiting == 0) fail($sformatf("retry space round %0d: no header waiting at tl_tx", round));
      else if (owed == 0 && RETRY_PLACES - kept >= waiting)
        fail($sformatf("retry space round %0d: header of %0d flits held with %0d retry places free and %0d credits",
                       round, waiting, RETRY_PLACES - kept, data[8:0]));
      if (owed > 0 && kept != RETRY_PLACES)
        fail($sformatf("retry space round %0d: %0d tokens owed and %0d retry places free, but no TRET sent", round, owed,
                       RETRY_PLACES - kept));

      // acknowledge the oldest kept packets; the kept flits are the newest entries of the block's log
      unacknowledged = 0;
      places = 0;
      for (int i = monitor.log_q.size() - 1; i >= 0 && places < kept; i--) begin
        places += int'(monitor.log_q[i].len);
        unacknowledged++;
      end
      if (places != kept || unacknowledged == 0) begin
        fail($sformatf("retry space round %0d: %0d flits kept do not end at a packet of the log", round, kept));
        break;
      end
      pick = (round % 4 == 3) ? unacknowledged : $urandom_range(1, unacknowledged);
      partner.rrp_held = monitor.log_q[monitor.log_q.size() - unacknowledged + pick - 1].frp;
      base += longint'(10'(partner.rrp_held - held));
      held = partner.rrp_held;
    end

    // the far end returns to the protocol and acknowledges everything
    partner.rrp_hold = 0;
    stop_traffic();
    drain();
    $display("INFO retry space: %0d rounds, fewest flits kept at a stop %0d, %0d rounds ended with tokens owed",
             SPACE_ROUNDS, least_kept, owed_rounds);
    if (owed_rounds < SPACE_ROUNDS / 4)
      fail($sformatf("retry space: only %0d rounds ended with tokens owed", owed_rounds));
    if (partner.link_down_count != downs_before) fail("retry space: the link went down");
    if (partner.rx_error_count != errors_before)
      fail($sformatf("retry space: the far end saw a receive error (last: %s)", partner.last_error));
    if (monitor.sr_flits != requests_before) fail("retry space: the block requested a retry");
    expect_no_loss("retry space");
    expect_credits_idle("CREDITS after the held RRP");
  endtask

  // ---------------------------------------------------------------- power-up

  task automatic test_powerup();
    logic [31:0] status;
    link_rst_n = 0;
    hresetn = 0;
    phy_up = 0;
    link_cycles(10);
    @(posedge link_clk);
    #0.1 link_rst_n = 1;
    link_cycles(5);
    @(posedge hclk);
    #0.1 hresetn = 1;
    agent.gen_enable = 1;
    agent.gen_left = 5;
    link_cycles(300);
    if (tl_tx_ready !== 1'b0) fail("power-up: tl_tx_ready high with the PHY untrained");
    if (tl_rx_valid !== 4'b0000) fail("power-up: tl_rx_valid set with the PHY untrained");
    if (ahb_irq !== 1'b0) fail("power-up: ahb_irq high");
    if (agent.tx_taken_flits != 0) fail("power-up: tl_tx taken before the link is up");
    if (phy_tx_data !== {384'b0, init_flit(1'b0)}) fail("power-up: the block does not send INIT with FLAG_A = 0 while untrained");
    @(posedge link_clk);
    #0.1 phy_up = 1;
    wait_link_up();
    traffic(1, 20, 6);
    link_cycles(1500);
    drain();
    expect_no_partner_errors("power-up");
    expect_no_loss("power-up");
    reg_read(A_IRQ_STATUS, status);
    if (status != 32'h1) fail($sformatf("power-up: IRQ_STATUS %08h, expected LINK_UP", status));
    reg_expect(A_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after power-up");

    // hclk stopped: traffic and a replay each way with the reset CTRL
    hclk_running = 0;
    traffic(1, 20, 6);
    link_cycles(300);
    hit_block_receiver();
    wait_quiet();
    hit_partner_receiver();
    wait_quiet();
    link_cycles(300);
    drain();
    hclk_running = 1;
    hclk_cycles(IRQ_WAIT_HCLK);
    reg_read(A_IRQ_STATUS, status);
    if (status != ((32'h1 << IRQ_LINK_UP) | (32'h1 << IRQ_RX_ERROR) | (32'h1 << IRQ_REPLAY)))
      fail($sformatf("IRQ_STATUS %08h for events recorded while hclk was stopped", status));
    expect_no_loss("hclk stopped");
    late_init();
    init_cancel();
    scan_gate();
  endtask

  // the block, past its guard with the far end's INIT flits erased, gets exactly one INIT with FLAG_A = 1, and the far
  // end is reset before its next group, so an INIT with FLAG_A = 0 follows before the block has sent FLAG_A = 1
  task automatic init_cancel();
    int start;
    int now;
    int stale_cycle;
    int cancel_cycle;
    int fresh_cycle;
    int flag_cycle;
    int lost_before;
    int delivered_rx;
    int delivered_tx;
    int errors_before;
    int requests_before;
    flit_t rx_flit;
    logic [511:0] tx_group;
    logic tx_ready;

    drain();
    lost_before = phobos_scoreboard::lost[DIR_RX] + phobos_scoreboard::lost[DIR_TX];
    delivered_rx = phobos_scoreboard::delivered[DIR_RX];
    delivered_tx = phobos_scoreboard::delivered[DIR_TX];
    errors_before = partner.rx_error_count;
    requests_before = monitor.sr_flits;

    // block reset and held at step 1 past its guard, far end at step 2
    down_channel.erase_mask = 1 << K_INIT;
    down_channel.erase_count = -1;
    pulse_link_reset(4);
    link_cycles(INIT_GUARD + 150);
    if (partner.is_up() || !partner.sent_flag_a) fail("INIT cancel: the far end is not sending INIT with FLAG_A = 1");
    if (!monitor.tx_down || monitor.down_flag_cycle >= 0) fail("INIT cancel: the block left step 1 with no INIT received");

    // packets wait on both sides for the link
    agent.gen_enable = 1;
    agent.gen_left = 6;
    partner.gen_enable = 1;
    partner.gen_left = 6;

    // one INIT with FLAG_A = 1 passes, then the far end is reset
    @(posedge link_clk);
    #0.1;
    down_channel.erase_count = 0;
    partner.reset_link();

    // the block answers with FLAG_A = 1 but stays down until the far end's new session says FLAG_A = 1
    stale_cycle = -1;
    cancel_cycle = -1;
    fresh_cycle = -1;
    flag_cycle = -1;
    start = int'(cycle);
    while (fresh_cycle < 0) begin
      @(posedge link_clk);
      now = int'(cycle);
      rx_flit = phy_rx_data[127:0];
      tx_group = phy_tx_data;
      tx_ready = tl_tx_ready;
      if (f_cmd(rx_flit) == CMD_INIT && rx_flit[16] && stale_cycle < 0) stale_cycle = now;
      else if (f_cmd(rx_flit) == CMD_INIT && !rx_flit[16] && stale_cycle >= 0 && cancel_cycle < 0) cancel_cycle = now;
      else if (f_cmd(rx_flit) == CMD_INIT && rx_flit[16] && cancel_cycle >= 0) fresh_cycle = now;
      #0.1;
      if (!monitor.tx_down)
        fail($sformatf("INIT cancel: the block left INIT groups at cycle %0d, before the far end's new session said FLAG_A = 1 (stale INIT at cycle %0d)",
                       monitor.up_cycle, stale_cycle));
      if (tx_ready !== 1'b0) fail($sformatf("INIT cancel: tl_tx_ready high at cycle %0d while down", now));
      if (tx_group[16] && flag_cycle < 0) flag_cycle = now;
      if (!tx_group[16] && flag_cycle >= 0)
        fail($sformatf("INIT cancel: the block sent FLAG_A = 0 at cycle %0d after it had seen an INIT", now));
      if (now - start > INIT_GUARD + 200) begin
        fail("INIT cancel: no INIT with FLAG_A = 1 from the far end after its reset");
        break;
      end
    end

    // one stale INIT ahead of the cancel, and the block's own FLAG_A = 1 no earlier than the cancel
    if (cancel_cycle != stale_cycle + 1)
      fail($sformatf("INIT cancel: INIT with FLAG_A = 1 at cycle %0d and FLAG_A = 0 at cycle %0d, expected back to back",
                     stale_cycle, cancel_cycle));
    if (flag_cycle < cancel_cycle)
      fail($sformatf("INIT cancel: the block sent FLAG_A = 1 at cycle %0d, before the INIT with FLAG_A = 0 reached it at cycle %0d",
                     flag_cycle, cancel_cycle));
    wait_link_up();
    $display("INFO INIT cancel: stale INIT at cycle %0d, cancel at %0d, FLAG_A = 1 sent from %0d, new session at %0d, up at %0d",
             stale_cycle, cancel_cycle, flag_cycle, fresh_cycle, monitor.up_cycle);

    // every packet once, SEQ from 1 on both sides
    link_cycles(300);
    drain();
    if (phobos_scoreboard::lost[DIR_RX] + phobos_scoreboard::lost[DIR_TX] != lost_before)
      fail("INIT cancel: packets lost across the far end's reset");
    if (phobos_scoreboard::delivered[DIR_RX] - delivered_rx != 6 || phobos_scoreboard::delivered[DIR_TX] - delivered_tx != 6)
      fail($sformatf("INIT cancel: %0d/%0d packets delivered (tl_rx/partner), expected 6 each way",
                     phobos_scoreboard::delivered[DIR_RX] - delivered_rx, phobos_scoreboard::delivered[DIR_TX] - delivered_tx));
    if (monitor.log_q.size() == 0 || monitor.log_q[0].seq != 3'd1)
      fail("INIT cancel: the block's first packet after link-up does not carry SEQ 1");
    if (partner.rx_error_count != errors_before)
      fail($sformatf("INIT cancel: the far end saw a receive error (last: %s)", partner.last_error));
    if (monitor.sr_flits != requests_before) fail("INIT cancel: the block requested a retry after link-up");
  endtask

  // the far end misses the block's INIT with FLAG_A = 1 and stays down sending its own, so the block comes up alone,
  // takes the INIT after INIT_GUARD cycles as late, clears and comes up again after one INIT with FLAG_A = 1
  task automatic late_init();
    int start;
    int lonely;
    start = int'(cycle);
    pulse_link_reset(4);
    while (partner.is_up()) begin
      @(posedge link_clk);
      if (int'(cycle) - start > 400) fail("late INIT: the far end did not see the block's reset");
    end
    up_channel.erase_mask = 1 << K_INIT;
    up_channel.erase_count = -1;
    while (monitor.tx_down) begin
      @(posedge link_clk);
      if (int'(cycle) - start > 1000) fail("late INIT: the block did not come up on the far end's INIT flits");
    end
    link_cycles(100);
    up_channel.erase_count = 0;
    if (partner.is_up()) fail("late INIT: the far end came up without an INIT from the block");
    while (!monitor.tx_down) begin
      @(posedge link_clk);
      if (int'(cycle) - monitor.up_cycle > INIT_GUARD + 40)
        fail("late INIT: the block ignored an INIT with FLAG_A = 1 after INIT_GUARD while up");
    end
    lonely = monitor.down_start_cycle - monitor.up_cycle;
    if (lonely < INIT_GUARD - 2) fail($sformatf("late INIT: the block cleared %0d cycles after link-up, within INIT_GUARD", lonely));
    wait_link_up();
    if (!monitor.down_first_flag) fail("late INIT: the block did not restart at step 3 with FLAG_A = 1");
    if (monitor.last_down_groups > 2)
      fail($sformatf("late INIT: the block sent %0d INIT groups before coming up again, expected one",
                     monitor.last_down_groups));
    $display("INFO late INIT: the block cleared %0d cycles after coming up alone and sent %0d INIT groups",
             lonely, monitor.last_down_groups);
    traffic(1, 20, 6);
    link_cycles(400);
    drain();
  endtask

  // ---------------------------------------------------------------- test mode

  // Before stitching a chain has no stage, so scan_out follows scan_in at once. After it, each flop of a chain is an SDFH
  // whose QN feeds the next, so what enters leaves as many shift cycles later as the chain has flops, inverted once per
  // flop. A chain that holds still while scan_in changes is shifted to find its length.
  localparam int  SCAN_LONGEST = 1024;
  localparam int  SCAN_WINDOW = 64;
  localparam int  SCAN_SHIFTS = SCAN_LONGEST + SCAN_WINDOW;
  localparam real SCAN_HALF_NS = 5.0;

  task automatic scan_gate();
    logic [15:0] follows;
    logic [15:0] inverts;
    logic [15:0] steady;
    logic [15:0] seen;
    logic [15:0] first_seen;
    logic [15:0] shifted_in[SCAN_SHIFTS];
    logic [15:0] shifted_out[SCAN_SHIFTS];
    int          errors_before;
    int          lag;
    bit          agrees;

    // both domains in reset with the PHY down, then the clocks stopped low; nothing at tl_rx is taken until the reset
    // has acted again, since test mode leaves the registers as it found or shifted them
    stop_traffic();
    drain();
    errors_before = partner.rx_error_count;
    agent.ready_mode = 0;
    link_cycles(2);
    @(posedge link_clk);
    #0.1;
    phy_up = 0;
    link_rst_n = 0;
    note_clear();
    phobos_scoreboard::mark_lossy();
    scan_drive = scan_pattern[15:0];
    scan_session = 1;
    link_cycles(8);
    @(posedge hclk);
    #0.1 hresetn = 0;
    hclk_cycles(4);
    link_clk_running = 0;
    hclk_running = 0;
    #10;

    // functional mode: scan_out low whatever scan_in and scan_en do
    for (int i = 0; i < 64; i++) begin
      scan_drive = 16'($urandom);
      scan_en = i[0];
      #1;
      if (scan_out !== 16'h0000) fail($sformatf("scan_out %04h with scan_in %04h and test_mode low", scan_out, scan_drive));
    end

    // test mode with the scan clock still: each chain follows scan_in, or holds until it is shifted
    test_mode = 1;
    steady = '0;
    for (int enable = 0; enable < 2; enable++) begin
      scan_en = 1'(enable);
      follows = '1;
      inverts = '1;
      steady = '1;
      for (int i = 0; i < 64; i++) begin
        scan_drive = 16'($urandom);
        #1;
        seen = scan_out;
        if (i == 0) first_seen = seen;
        if ($isunknown(seen)) fail($sformatf("scan_out %04h unknown in test mode", seen));
        follows &= ~(seen ^ scan_drive);
        inverts &= seen ^ scan_drive;
        steady &= ~(seen ^ first_seen);
      end
      for (int chain = 0; chain < 16; chain++) begin
        if (inverts[chain])
          fail($sformatf("scan_out[%0d] shows scan_in inverted with no stage between them (scan_en %0d)", chain, enable));
        else if (!follows[chain] && !steady[chain])
          fail($sformatf("scan_out[%0d] neither follows scan_in nor holds with the scan clock still (scan_en %0d)", chain,
                         enable));
      end
    end

    // chains with stages: shift and find each one's length
    if (steady != '0) begin
      scan_en = 1;
      for (int k = 0; k < SCAN_SHIFTS; k++) begin
        scan_drive = 16'($urandom);
        shifted_in[k] = scan_drive;
        #(SCAN_HALF_NS - 1.0);
        shifted_out[k] = scan_out;
        #1.0 scan_clk = 1;
        #(SCAN_HALF_NS) scan_clk = 0;
      end
      for (int chain = 0; chain < 16; chain++) begin
        if (!steady[chain]) continue;
        agrees = 0;
        for (lag = 1; lag <= SCAN_LONGEST && !agrees; lag++) begin
          agrees = 1;
          for (int k = lag; k < SCAN_SHIFTS && agrees; k++)
            agrees = shifted_out[k][chain] === (shifted_in[k - lag][chain] ^ lag[0]);
        end
        if (!agrees)
          fail($sformatf("scan chain %0d: scan_in never reaches scan_out, inverted once per stage, within %0d shifts", chain,
                         SCAN_LONGEST));
        else
          $display("INFO scan chain %0d shifts through %0d stages", chain, lag - 1);
      end
    end
    $display("INFO test mode: %0d chains pass scan_in straight to scan_out, %0d have stages", 16 - $countones(steady),
             $countones(steady));

    // back to functional mode under both resets, and up again with the reset configuration
    scan_en = 0;
    test_mode = 0;
    #10;
    link_clk_running = 1;
    hclk_running = 1;
    link_cycles(8);
    scan_session = 0;
    agent.ready_mode = 1;
    @(posedge hclk);
    #0.1 hresetn = 1;
    @(posedge link_clk);
    #0.1 link_rst_n = 1;
    link_cycles(6);
    @(posedge link_clk);
    #0.1 phy_up = 1;
    wait_link_up();
    hclk_cycles(IRQ_WAIT_HCLK);
    reg_expect(A_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after test mode");
    reg_expect(A_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after test mode");
    expect_credits_idle("CREDITS after test mode");
    traffic(1, 20, 6);
    link_cycles(600);
    drain();
    if (partner.rx_error_count != errors_before)
      fail($sformatf("test mode: the far end saw a receive error afterwards (last: %s)", partner.last_error));
    expect_no_loss("after test mode");
  endtask

  // ---------------------------------------------------------------- interrupts and resets of one side

  task automatic test_irq();
    logic [31:0] status;
    logic [31:0] data;
    bring_up();
    reg_write(A_IRQ_STATUS, 32'h1F);
    reg_write(A_IRQ_ENABLE, 32'h1F);
    hclk_cycles(8);
    irq_cause_checks();

    // a config write while the link domain is in reset, which raises LINK_DOWN itself
    reg_write(A_IRQ_ENABLE, 32'h1F);
    hclk_cycles(IRQ_WAIT_HCLK);
    clear_irq(32'h1F);
    hclk_cycles(4);
    @(posedge link_clk);
    #0.1 link_rst_n = 0;
    note_clear();
    phobos_scoreboard::mark_lossy();
    link_cycles(6);
    reg_write(A_CTRL, 32'h0002_0070);
    reg_expect(A_STATUS, 32'h8, 32'hFFFF_FFFF, "STATUS with the link domain in reset");
    reg_expect(A_CREDITS, 0, 32'hFFFF_FFFF, "CREDITS with the link domain in reset");
    link_cycles(20);
    @(posedge link_clk);
    #0.1 link_rst_n = 1;
    wait_link_up();
    hclk_cycles(IRQ_WAIT_HCLK);
    reg_read(A_IRQ_STATUS, status);
    if (status != ((32'h1 << IRQ_LINK_DOWN) | (32'h1 << IRQ_LINK_UP)))
      fail($sformatf("IRQ_STATUS %08h after a link reset while up, expected LINK_DOWN and LINK_UP", status));
    clear_irq(status);
    probe_ctrl(32'h70, 2, "CTRL written during link reset");
    hclk_cycles(IRQ_WAIT_HCLK);
    reg_read(A_IRQ_STATUS, status);
    clear_irq(status);

    // a link event while hresetn is low is reported after it ends
    @(posedge hclk);
    #0.1 hresetn = 0;
    hit_block_receiver();
    wait_quiet();
    @(posedge hclk);
    #0.1 hresetn = 1;
    ahb.read(A_IRQ_ENABLE, data);
    if (data != 0) fail("IRQ_ENABLE not reset by hresetn");
    hclk_cycles(IRQ_WAIT_HCLK);
    reg_read(A_IRQ_STATUS, status);
    if (status != (32'h1 << IRQ_RX_ERROR))
      fail($sformatf("IRQ_STATUS %08h after an error recorded during hresetn, expected RX_ERROR alone", status));
    clear_irq(status);

    // clearing in the cycle of the event: the bit may only stay set
    reg_write(A_IRQ_ENABLE, 32'h1F);
    for (int k = 0; k < 24; k++) w1c_race(k);

    link_down_after_short_epochs();

    // C5: a StartRetry with the transmit side idle, a lone AHB read with the bus idle
    stop_traffic();
    link_cycles(100);
    hit_partner_receiver();
    wait_quiet();
    if (partner.rx_abort) fail("StartRetry with the transmit side idle: the far end stays in error abort");
    hclk_cycles(50);
    reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "lone read");
    hclk_cycles(50);
    reg_expect(A_STATUS, 32'h1, 32'hFFFF_FFFF, "lone read of STATUS");
    traffic(1, 20, 4);
    link_cycles(400);
    drain();
  endtask

  // A link reset while the link is up raises LINK_DOWN, also in the first hclk cycle after hresetn and one or two cycles
  // after link-up. The LINK_UP of so short an epoch may be lost.
  task automatic link_down_after_short_epochs();
    logic [31:0] status;
    int start;
    int delay;
    bit before_init;
    wait_quiet();
    link_cycles(200);
    @(posedge hclk);
    #0.1 hresetn = 0;
    hclk_cycles(2);
    #0.1 hresetn = 1;
    pulse_link_reset(4, 1);
    hclk_cycles(30);
    reg_read(A_IRQ_STATUS, status);
    if (!status[IRQ_LINK_DOWN])
      fail($sformatf("link reset in the first hclk cycle after hresetn: IRQ_STATUS %08h without LINK_DOWN", status));
    wait_link_up();
    hclk_cycles(IRQ_WAIT_HCLK);
    clear_irq(32'h1F);

    for (int k = 0; k < 8; k++) begin
      delay = 1 + k % 2;
      pulse_link_reset(4);
      hclk_cycles(IRQ_WAIT_HCLK);
      clear_irq(32'h1F);
      hclk_cycles(4);
      reg_read(A_IRQ_STATUS, status);
      if (status != 0 || !monitor.tx_down)
        fail($sformatf("short epoch: IRQ_STATUS %08h before link-up, block down %b", status, monitor.tx_down));
      // phy_tx_data is looked at just after the edge that drives it
      start = int'(cycle);
      before_init = 1;
      while ((before_init || f_cmd(phy_tx_data[127:0]) == CMD_INIT) && int'(cycle) - start < 3000) begin
        if (f_cmd(phy_tx_data[127:0]) == CMD_INIT) before_init = 0;
        @(posedge link_clk);
        #0.1;
      end
      link_cycles(delay - 1);
      pulse_link_reset(4);
      hclk_cycles(30);
      reg_read(A_IRQ_STATUS, status);
      $display("INFO link reset %0d cycles after link-up at cycle %0d: IRQ_STATUS %08h", delay, monitor.up_cycle, status);
      if (!status[IRQ_LINK_DOWN])
        fail($sformatf("link reset %0d cycles after link-up: IRQ_STATUS %08h without LINK_DOWN", delay, status));
      wait_link_up();
      hclk_cycles(IRQ_WAIT_HCLK);
      clear_irq(32'h1F);
    end
  endtask

  // write 1 to RX_ERROR around the cycle its event arrives
  task automatic w1c_race(int k);
    logic [31:0] status;
    bit seen;
    int start;
    wait_quiet();
    reg_write(A_IRQ_STATUS, 32'h1F);
    hclk_cycles(4);
    hit_block_receiver();
    while (down_channel.flip_count != 0) @(posedge hclk);
    hclk_cycles(k);
    @(posedge hclk);
    ahb.raw_cycle(1, 2'b10, 1, A_IRQ_STATUS, 32'h0);
    #0.05;
    seen = irq_previous === 1'b1;
    ahb.raw_cycle(0, 2'b00, 0, A_IRQ_STATUS, 32'h1 << IRQ_RX_ERROR);
    #0.05;
    seen = seen || irq_previous === 1'b1;
    hclk_cycles(IRQ_WAIT_HCLK + 8);
    reg_read(A_IRQ_STATUS, status);
    if (!seen && !status[IRQ_RX_ERROR]) fail($sformatf("W1C race %0d: RX_ERROR lost", k));
    if (status[IRQ_RX_ERROR]) clear_irq(32'h1F);
  endtask

  // R5 and R6: each reset alone after even and odd counts of config writes and error events
  task automatic test_reset_cfg();
    logic [31:0] data;
    logic [31:0] status;
    bring_up();
    traffic(1, 30, 6);

    // an AHB write and a read in the first cycle after hresetn
    @(posedge hclk);
    #0.1 hresetn = 0;
    hclk_cycles(2);
    #0.1 hresetn = 1;
    ahb.write_then_read(A_CTRL, 32'h0001_0123, A_CTRL, data);
    if (data != 32'h0001_0123) fail($sformatf("CTRL %08h after a write in the first cycle after hresetn", data));
    @(posedge hclk);
    #0.1 hresetn = 0;
    hclk_cycles(2);
    #0.1 hresetn = 1;
    ahb.read(A_CTRL, data);
    if (data != CTRL_RESET) fail($sformatf("CTRL %08h read in the first cycle after hresetn", data));

    for (int parity = 0; parity < 2; parity++) begin
      for (int which = 0; which < 2; which++) begin
        int writes;
        logic [31:0] value;
        writes = 2 + parity;
        value = 32'h0002_0080 + 32'(parity * 16 + which * 8);
        for (int i = 0; i < writes; i++) reg_write(A_CTRL, i == writes - 1 ? value : 32'h0006_0200 + 32'(i));
        reg_write(A_IRQ_ENABLE, 32'h1F);
        reg_write(A_IRQ_STATUS, 32'h1F);
        for (int e = 0; e < writes; e++) begin
          hit_block_receiver();
          wait_quiet();
        end
        hclk_cycles(IRQ_WAIT_HCLK);
        reg_read(A_IRQ_STATUS, status);
        if (status != (32'h1 << IRQ_RX_ERROR)) fail($sformatf("IRQ_STATUS %08h after %0d errors", status, writes));
        if (which == 0) begin
          pulse_link_reset(4);
          wait_link_up();
          hclk_cycles(IRQ_WAIT_HCLK + 5);
          reg_expect(A_CTRL, value, 32'hFFFF_FFFF, "CTRL after link reset");
          reg_expect(A_IRQ_ENABLE, 32'h1F, 32'hFFFF_FFFF, "IRQ_ENABLE after link reset");
          reg_read(A_IRQ_STATUS, status);
          if (status != ((32'h1 << IRQ_RX_ERROR) | (32'h1 << IRQ_LINK_DOWN) | (32'h1 << IRQ_LINK_UP)))
            fail($sformatf("IRQ_STATUS %08h after link reset, expected RX_ERROR kept, LINK_DOWN and LINK_UP", status));
          reg_expect(A_RX_ERRORS, 0, 32'hFFFF_FFFF, "RX_ERRORS after link reset");
          clear_irq(32'h1F);
          hclk_cycles(60);
          reg_expect(A_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS after clearing, link reset");
          stop_traffic();
          probe_ctrl(int'(value[15:0]), int'(value[19:16]), "CTRL reloaded after link reset");
          traffic(1, 30, 6);
        end else begin
          pulse_hreset(2);
          hclk_cycles(IRQ_WAIT_HCLK + 5);
          reg_expect(A_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after hresetn");
          reg_expect(A_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "IRQ_ENABLE after hresetn");
          reg_expect(A_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS after hresetn");
          reg_read(A_RX_ERRORS, data);
          if (data != 32'(writes) * (parity + 1) && data == 0) fail("RX_ERRORS lost its link-domain value after hresetn");
          hclk_cycles(60);
          reg_expect(A_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS a while after hresetn");
          if (ahb_irq !== 1'b0) fail("ahb_irq after hresetn");
          // the link domain runs with the reset CTRL: first retry burst 1024 cycles after the error
          stop_traffic();
          probe_reset_ctrl();
          traffic(1, 30, 6);
          reg_write(A_IRQ_ENABLE, 32'h1F);
          hit_block_receiver();
          wait_quiet();
          hclk_cycles(IRQ_WAIT_HCLK);
          reg_read(A_IRQ_STATUS, status);
          if (status != (32'h1 << IRQ_RX_ERROR)) fail($sformatf("IRQ_STATUS %08h for an error after hresetn", status));
          clear_irq(32'h1F);
        end
      end
    end
    drain();
  endtask

  // the reset RETRY_TIMEOUT of 1024: two lost bursts, then the far end answers
  task automatic probe_reset_ctrl();
    int first_burst;
    wait_quiet();
    first_burst = monitor.burst_cycles.size();
    up_channel.erase_mask = 1 << K_SR;
    up_channel.erase_count = 4 * TAIL_SLOTS;
    hit_block_receiver();
    while (monitor.burst_cycles.size() < first_burst + 3) begin
      @(posedge link_clk);
      if (monitor.burst_cycles.size() == first_burst && int'(cycle) > watchdog_cycles - 10) fail("no retry burst");
    end
    for (int i = first_burst + 1; i < first_burst + 3; i++)
      if (monitor.burst_cycles[i] - monitor.burst_cycles[i-1] < 1022 || monitor.burst_cycles[i] - monitor.burst_cycles[i-1] > 1036)
        fail($sformatf("reset CTRL: bursts %0d cycles apart, expected 1024",
                       monitor.burst_cycles[i] - monitor.burst_cycles[i-1]));
    wait_quiet();
  endtask

  // ---------------------------------------------------------------- cases C1 and C3

  task automatic test_overflow();
    packet_t p;
    int downs_before;
    logic [31:0] data;
    bring_up();

    // C1: 256 flits stored and unread, then a TRET bent into a 9-flit header
    agent.ready_mode = 0;
    for (int i = 0; i < 32; i++) begin
      p = make_packet(32'h4100_0000 | 32'(i), 8, DIR_RX);
      partner.add_packet(p);
    end
    link_cycles(200);
    if (partner.credits != 0) fail($sformatf("C1: far end has %0d credits after 256 flits", partner.credits));
    agent.gen_enable = 1;
    agent.gen_gap_pct = 50;
    agent.gen_gap_cycles = 4;
    partner.gen_enable = 1;
    down_channel.xor_mask_kinds = 1 << K_TRET;
    down_channel.xor_pattern = '0;
    down_channel.xor_pattern[3] = 1'b1;
    down_channel.xor_pattern[10] = 1'b1;
    down_channel.xor_pattern[14] = 1'b1;
    down_channel.xor_count = 1;
    begin
      int start;
      start = int'(cycle);
      while (down_channel.xor_count != 0) begin
        @(posedge link_clk);
        if (int'(cycle) - start > 3000) fail("C1: the far end sent no TRET");
      end
    end
    link_cycles(40);
    if (monitor.sr_flits == 0) fail("C1: the block did not enter error abort on a header it has no room for");
    link_cycles(300);
    agent.ready_mode = 1;
    link_cycles(500);
    drain();
    expect_no_loss("C1");

    // C3: the block reset with a nearly full buffer, then the far end reset with its buffer nearly full
    agent.ready_mode = 0;
    partner.gen_enable = 1;
    agent.gen_enable = 1;
    agent.gen_gap_pct = 0;
    link_cycles(300);
    pulse_link_reset(4);
    agent.ready_mode = 1;
    wait_link_up();
    link_cycles(400);
    drain();
    expect_credits_idle("C3: CREDITS after the block's reset");
    if (partner.credits != 256) fail($sformatf("C3: far end credits %0d after re-initialization", partner.credits));
    partner.drain_rate = 0;
    traffic(1);
    link_cycles(300);
    downs_before = partner.link_down_count;
    partner.reset_link();
    partner.drain_rate = 4;
    wait_link_up();
    link_cycles(600);
    drain();
    if (partner.tokens_owed != 0 || partner.buffer_flits != 0)
      fail($sformatf("C3: far end owes %0d tokens with %0d flits buffered", partner.tokens_owed, partner.buffer_flits));
    expect_credits_idle("C3: CREDITS after the far end's reset");
    reg_expect(A_STATUS, 32'h1, 32'hFFFF_FFFF, "C3: STATUS");
    if (partner.rx_seq_errors != 0) fail("C3: sequence error after re-initialization");
  endtask

  // ---------------------------------------------------------------- cases C2 and C5

  task automatic test_retry_corner();
    int delivered_before;
    bring_up();
    traffic(1, 30, 4);
    link_cycles(200);

    // C2: after each ClearErrorAbort the far end finds a new error t flits later, so its next StartRetry burst reaches
    // the block during its ClearErrorAbort burst or its replay; the far end's timer stays at the 64-cycle minimum
    partner.retry_timeout = TIMER_MIN;
    for (int t = 0; t <= 26; t += 2) error_after_clear_abort(t);
    stop_traffic();
    link_cycles(200);
    for (int t = 0; t <= 27; t += 3) begin
      agent.gen_enable = 1;
      agent.gen_left = 3;
      link_cycles(4);
      error_after_clear_abort(t);
    end
    partner.retry_timeout = 1024;

    // C5: StartRetry group with the block's transmit side idle
    stop_traffic();
    drain();
    repeat (4) begin
      hit_partner_receiver();
      wait_quiet();
      if (partner.rx_abort) fail("C5: far end still in error abort");
    end
    // a lone packet each way with the other side idle
    repeat (8) begin
      partner.gen_enable = 1;
      partner.gen_left = 1;
      link_cycles(60);
      agent.gen_enable = 1;
      agent.gen_left = 1;
      link_cycles(60);
    end
    drain();
    lone_start_retry_phase();
    expect_no_loss("retry corner");
    expect_requests_served("retry corner");

    // attempts counted per entry into error abort, also for an entry right behind a ClearErrorAbort; each pair of
    // episodes ends in a link failure, which may lose packets
    attempt_count_episodes();
    drain();

    failure_packets_phase();
    far_end_failure_phase();
    failure_requests_phase();
    drain();
    late_clear_abort_phase();
    starved_phase();
    repeat_after_clear_abort();
    set_ctrl(32'h400, 7);
    partner.retry_timeout = 1024;
    hclk_cycles(IRQ_WAIT_HCLK);
    traffic(1, 30, 4);
    link_cycles(300);
    drain();
  endtask

  // Link failures while long packets go out at 1 to 3 flits a cycle. The far end is up and framing until the INIT
  // groups come, so every packet on the wire before them must be whole and the far end must count no error. The
  // first INIT group may come later than RETRY_TIMEOUT + 4 cycles after the last burst by the packets on their way.
  // In every second episode the far end also finds an error, and its first StartRetry burst is lost, so that the
  // block replays a long stretch to it while its own attempts run out.
  localparam int FAILURE_EPISODES = 16;
  localparam int FAILURE_EXTRA_BOUND = 12;

  task automatic failure_packets_phase();
    int timeout;
    int limit;
    int cuts_before;
    int errors_before;
    int downs_before;
    int bursts_before;
    int start;
    int extra;
    int max_extra;
    int late;
    int replaying;
    bit replay_episode;
    max_extra = 0;
    late = 0;
    replaying = 0;
    partner.gen_enable = 0;
    for (int episode = 0; episode < FAILURE_EPISODES; episode++) begin
      timeout = 64 + (episode * 7) % 27;
      limit = 1 + episode % 2;
      set_ctrl(timeout, limit);
      partner.retry_timeout = TIMER_MIN;
      partner.retry_limit = 7;
      hclk_cycles(IRQ_WAIT_HCLK);
      wait_quiet();

      // credits must last through the error abort, whose TRETs the block drops
      agent.gen_min_len = episode % 4 == 3 ? 5 : 9;
      agent.gen_max_len = 9;
      agent.gen_gap_pct = 100;
      agent.gen_gap_min = 2 * limit + 1;
      agent.gen_gap_cycles = 3 * limit + 2;
      agent.gen_left = -1;
      agent.gen_enable = 1;
      link_cycles(20 + episode);

      cuts_before = monitor.cuts;
      errors_before = partner.rx_error_count;
      downs_before = partner.link_down_count;
      bursts_before = monitor.burst_cycles.size();
      up_channel.erase_mask = 1 << K_SR;
      up_channel.erase_count = -1;
      hit_block_receiver();
      start = int'(cycle);
      replay_episode = episode % 2 == 1;
      if (replay_episode) begin
        link_cycles(timeout * limit - TIMER_MIN - 16 + 3 * ((episode / 2) % 6));
        down_channel.erase_mask = 1 << K_SR;
        down_channel.erase_count = 2 * TAIL_SLOTS;
        hit_partner_receiver();
      end
      while (partner.link_down_count == downs_before) begin
        @(posedge link_clk);
        if (int'(cycle) - start > timeout * limit + 400) fail($sformatf("failure %0d: no link failure", episode));
      end
      up_channel.erase_count = 0;
      down_channel.erase_count = 0;
      agent.gen_enable = 0;

      if (monitor.burst_cycles.size() - bursts_before != limit)
        fail($sformatf("failure %0d: %0d StartRetry bursts, expected %0d", episode,
                       monitor.burst_cycles.size() - bursts_before, limit));
      extra = monitor.down_start_cycle - monitor.burst_cycles[monitor.burst_cycles.size() - 1] - timeout;
      if (extra > max_extra) max_extra = extra;
      if (extra > 4) late++;
      if (extra < 2 || extra > FAILURE_EXTRA_BOUND)
        fail($sformatf("failure %0d: first INIT group RETRY_TIMEOUT + %0d cycles after the last burst, expected + 2 to %0d",
                       episode, extra, FAILURE_EXTRA_BOUND));
      if (monitor.cuts != cuts_before)
        fail($sformatf("failure %0d (RETRY_TIMEOUT %0d, RETRY_LIMIT %0d): a packet cut on the wire before the INIT groups",
                       episode, timeout, limit));
      if (replay_episode && monitor.down_start_cycle - monitor.last_replayed_cycle <= 8) replaying++;
      if (partner.rx_error_count != errors_before + int'(replay_episode))
        fail($sformatf("failure %0d: the far end counted %0d receive errors before the INIT groups, expected %0d (last: %s)",
                       episode, partner.rx_error_count - errors_before, int'(replay_episode), partner.last_error));
      wait_link_up();
      link_cycles(40);
    end
    $display("INFO link failures with packets on their way: %0d of %0d (%0d in a replay), first INIT group up to RETRY_TIMEOUT + %0d",
             late, FAILURE_EPISODES, replaying, max_extra);
    if (late == 0) fail("link failures: no failure came with a packet on its way");
    if (replaying == 0) fail("link failures: no failure came with a replay on its way");
    agent.gen_min_len = 1;
    agent.gen_gap_pct = 30;
    agent.gen_gap_min = 1;
    agent.gen_gap_cycles = 4;
    set_ctrl(32'h400, 7);
    hclk_cycles(IRQ_WAIT_HCLK);
  endtask

  // Outside error abort a good StartRetry flit at a packet start acts at once, in whichever lane it comes. With the
  // far end idle, each request gives one ClearErrorAbort burst and an empty replay.
  task automatic lone_start_retry_phase();
    logic [511:0] group;
    int bursts_before;
    stop_traffic();
    drain();
    for (int round = 0; round < 2; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        wait_quiet();
        bursts_before = monitor.cea_bursts;
        group = '0;
        group[lane*128 +: 128] = link_flit(CMD_IRTRY, 1'b1, 1'b0, partner.rrp_out(), '0, '0, '0);
        partner.script.push_back(group);
        link_cycles(40);
        if (monitor.cea_bursts != bursts_before + 1)
          fail($sformatf("lone StartRetry flit in lane %0d: %0d ClearErrorAbort bursts, expected 1", lane,
                         monitor.cea_bursts - bursts_before));
      end
    end
  endtask

  // The far end's own link failure while its long packets go out: its StartRetry bursts never reach the block. The
  // block must see whole packets up to the far end's INIT groups, so RX_ERROR stays clear.
  task automatic far_end_failure_phase();
    logic [31:0] status;
    int failed_before;
    int start;
    stop_traffic();
    drain();
    for (int episode = 0; episode < 6; episode++) begin
      partner.retry_timeout = TIMER_MIN + 5 * episode;
      partner.retry_limit = 1 + episode % 2;
      wait_quiet();
      hclk_cycles(IRQ_WAIT_HCLK);
      reg_read(A_IRQ_STATUS, status);
      clear_irq(status);
      partner.gen_min_len = 9;
      partner.gen_max_len = 9;
      partner.gen_gap_pct = 100;
      partner.gen_gap_min = 3;
      partner.gen_gap_cycles = 6;
      partner.gen_left = -1;
      partner.gen_enable = 1;
      link_cycles(20 + episode);
      failed_before = partner.link_failed_count;
      down_channel.erase_mask = 1 << K_SR;
      down_channel.erase_count = -1;
      hit_partner_receiver();
      start = int'(cycle);
      while (partner.link_failed_count == failed_before) begin
        @(posedge link_clk);
        if (int'(cycle) - start > 2000) fail($sformatf("far-end failure %0d: the far end did not fail", episode));
      end
      down_channel.erase_count = 0;
      partner.gen_enable = 0;
      wait_link_up();
      hclk_cycles(IRQ_WAIT_HCLK);
      reg_read(A_IRQ_STATUS, status);
      if (status[IRQ_RX_ERROR])
        fail($sformatf("far-end failure %0d: the block counted a receive error before the far end's INIT groups", episode));
      clear_irq(status);
    end
    partner.retry_timeout = 1024;
    partner.retry_limit = 7;
    partner.gen_min_len = 1;
    partner.gen_gap_pct = 30;
    partner.gen_gap_min = 1;
    partner.gen_gap_cycles = 4;
  endtask

  // Link failures at RETRY_LIMIT 1 with the far end's StartRetry burst placed around the run-out of the block's
  // attempts: its second group reaches phy_rx_data from 24 cycles before the block's first INIT group to 2 cycles
  // after it. The far end never sees the block's own StartRetry burst. REPLAYS must count, and IRQ_STATUS.REPLAY show,
  // only the ClearErrorAbort bursts that reach phy_tx_data, and the packets and INIT timing follow the failure rule.
  localparam int REQUEST_FIRST_OFFSET = -24;
  localparam int REQUEST_LAST_OFFSET = 2;

  task automatic failure_requests_phase();
    logic [31:0] status;
    logic [31:0] replays_before;
    logic [31:0] replays_after;
    int timeout;
    int bursts_before;
    int cea_before;
    int cuts_before;
    int errors_before;
    int downs_before;
    int requests_before;
    int block_burst;
    int start;
    int hit;
    int lead;
    int placed;
    int extra;
    int bursts_sent;
    int served;
    int unserved;
    string placements;
    lead = 12;
    served = 0;
    unserved = 0;
    placements = "";
    stop_traffic();
    drain();
    for (int offset = REQUEST_FIRST_OFFSET; offset <= REQUEST_LAST_OFFSET; offset++) begin
      timeout = 64 + ((offset - REQUEST_FIRST_OFFSET) * 7) % 27;
      set_ctrl(timeout, 1);
      partner.retry_timeout = TIMER_MIN;
      partner.retry_limit = 7;
      hclk_cycles(IRQ_WAIT_HCLK);
      wait_quiet();
      reg_read(A_IRQ_STATUS, status);
      clear_irq(status);
      reg_read(A_REPLAYS, replays_before);

      agent.gen_min_len = 1;
      agent.gen_max_len = 9;
      agent.gen_gap_pct = 30;
      agent.gen_gap_min = 1;
      agent.gen_gap_cycles = 4;
      agent.gen_left = -1;
      agent.gen_enable = 1;
      link_cycles(20 + offset - REQUEST_FIRST_OFFSET);

      bursts_before = monitor.burst_cycles.size();
      cea_before = monitor.cea_bursts;
      cuts_before = monitor.cuts;
      errors_before = partner.rx_error_count;
      downs_before = partner.link_down_count;
      up_channel.erase_mask = 1 << K_SR;
      up_channel.erase_count = -1;
      hit_block_receiver();
      start = int'(cycle);
      while (monitor.burst_cycles.size() == bursts_before) begin
        @(posedge link_clk);
        if (int'(cycle) - start > 200) fail($sformatf("failure request %0d: no StartRetry burst from the block", offset));
      end
      block_burst = monitor.burst_cycles[bursts_before];
      // the far end's burst is placed against the first INIT group that the block gives with nothing on its way
      while (int'(cycle) < block_burst + timeout + 4 + offset - lead) @(posedge link_clk);
      requests_before = monitor.request_cycles.size();
      hit_partner_receiver();
      hit = int'(cycle);
      while (partner.link_down_count == downs_before) begin
        @(posedge link_clk);
        if (int'(cycle) - start > timeout + 400) fail($sformatf("failure request %0d: no link failure", offset));
      end
      up_channel.erase_count = 0;
      agent.gen_enable = 0;

      // where the far end's burst came, from the monitor when the block was still up, else from the last lead seen
      placed = hit + lead;
      if (monitor.request_cycles.size() > requests_before) begin
        placed = monitor.request_cycles[requests_before];
        lead = placed - hit;
      end
      bursts_sent = monitor.cea_bursts - cea_before;
      placements = $sformatf("%s %0d/%0d%s", placements, placed - monitor.down_start_cycle, placed - block_burst - timeout,
                             bursts_sent > 0 ? "s" : "");
      if (bursts_sent > 0) served++;
      else unserved++;

      extra = monitor.down_start_cycle - block_burst - timeout;
      if (extra < 2 || extra > FAILURE_EXTRA_BOUND)
        fail($sformatf("failure request %0d: first INIT group RETRY_TIMEOUT + %0d cycles after the last burst, expected + 2 to %0d",
                       offset, extra, FAILURE_EXTRA_BOUND));
      if (monitor.cuts != cuts_before)
        fail($sformatf("failure request %0d: a packet cut on the wire before the INIT groups", offset));
      if (partner.rx_error_count != errors_before + 1)
        fail($sformatf("failure request %0d: the far end counted %0d receive errors before the INIT groups, expected 1 (last: %s)",
                       offset, partner.rx_error_count - errors_before, partner.last_error));
      wait_link_up();
      hclk_cycles(IRQ_WAIT_HCLK);
      reg_read(A_REPLAYS, replays_after);
      reg_read(A_IRQ_STATUS, status);
      if (replays_after - replays_before != 32'(bursts_sent))
        fail($sformatf("failure request %0d (far-end burst %0d cycles from the first INIT group): REPLAYS rose by %0d, the block sent %0d ClearErrorAbort bursts",
                       offset, placed - monitor.down_start_cycle, replays_after - replays_before, bursts_sent));
      if (status[IRQ_REPLAY] != (bursts_sent > 0))
        fail($sformatf("failure request %0d (far-end burst %0d cycles from the first INIT group): IRQ_STATUS.REPLAY %b, the block sent %0d ClearErrorAbort bursts",
                       offset, placed - monitor.down_start_cycle, status[IRQ_REPLAY], bursts_sent));
      link_cycles(40);
    end
    // each placement: the far-end burst's second group at phy_rx_data against the first INIT group and against the run-out
    // (RETRY_TIMEOUT after the block's burst), marked s where the block served it
    $display("INFO far-end requests at link failures: %0d served, %0d not served; placements:%s",
             served, unserved, placements);
    if (served == 0 || unserved == 0) fail("failure requests: the far-end bursts did not span the run-out");
    agent.gen_gap_pct = 30;
    set_ctrl(32'h400, 7);
    partner.retry_timeout = 1024;
    hclk_cycles(IRQ_WAIT_HCLK);
  endtask

  task automatic late_clear_abort_phase();
    set_ctrl(TIMER_MIN, 15);
    hclk_cycles(IRQ_WAIT_HCLK);
    for (int gap = 1; gap <= 5; gap++) clear_abort_after_error(gap);
  endtask

  task automatic starved_phase();
    for (int requests = 6; requests <= 18; requests += 4) starved_start_retry(requests, 15);
    starved_start_retry(60, 4);
  endtask

  // With the far end idle and the block's bursts lost, one lane brings a PRET whose CRC is hit, and a ClearErrorAbort
  // burst follows with its first group gap cycles later. Error abort must end at the burst: RX_ERRORS counts one entry,
  // STATUS shows no error abort, and no StartRetry burst starts later than reaction_cycles after the burst.
  task automatic clear_abort_after_error(int gap);
    logic [511:0] group;
    logic [31:0]  errors_before;
    logic [31:0]  errors;
    logic [31:0]  status;
    int           bursts_before;
    int           clears_before;
    int           late;
    int           start;
    stop_traffic();
    wait_quiet();
    link_cycles(40);
    reg_read(A_RX_ERRORS, errors_before);
    bursts_before = monitor.burst_cycles.size();
    clears_before = monitor.rx_clear_bursts;
    up_channel.erase_mask = 1 << K_SR;
    up_channel.erase_count = -1;

    group = '0;
    group[$urandom_range(0, 3)*128 +: 128] = link_flit(CMD_PRET, 1'b0, 1'b0, partner.rrp_out(), '0, '0, '0);
    down_channel.xor_mask_kinds = 1 << K_PRET;
    down_channel.xor_pattern = '0;
    down_channel.xor_pattern[96 + $urandom_range(0, 31)] = 1'b1;
    down_channel.xor_count = 1;
    partner.script.push_back(group);
    repeat (gap - 1) partner.script.push_back('0);
    repeat (2) partner.script.push_back(burst_group(1'b0, 1'b1, partner.last_frp));
    start = int'(cycle);
    while (monitor.rx_clear_bursts == clears_before && int'(cycle) - start < 100) @(posedge link_clk);
    if (monitor.rx_clear_cycle - monitor.last_corrupt_rx != gap + 1)
      fail($sformatf("late ClearErrorAbort: burst ends %0d cycles after the bad PRET, expected %0d",
                     monitor.rx_clear_cycle - monitor.last_corrupt_rx, gap + 1));
    link_cycles(3 * TIMER_MIN + 40);
    late = 0;
    for (int i = bursts_before; i < monitor.burst_cycles.size(); i++)
      if (monitor.burst_cycles[i] > monitor.rx_clear_cycle + monitor.reaction_cycles) late++;
    reg_read(A_STATUS, status);
    reg_read(A_RX_ERRORS, errors);
    $display("INFO ClearErrorAbort %0d cycles after a bad PRET: %0d StartRetry bursts, %0d after the burst, STATUS %08h",
             gap, monitor.burst_cycles.size() - bursts_before, late, status);
    if (late != 0 || status != 32'h1)
      fail($sformatf("ClearErrorAbort burst %0d cycles after a bad PRET: error abort did not end (%0d later StartRetry bursts, STATUS %08h)",
                     gap, late, status));
    if (errors != errors_before + 1)
      fail($sformatf("ClearErrorAbort burst %0d cycles after a bad PRET: RX_ERRORS %0d after %0d", gap, errors,
                     errors_before));
    up_channel.erase_count = 0;
  endtask

  // The far end asks again as soon as it sees the first packet of each replay, which is hit on its way, and 20 cycles
  // after its first request a packet from the far end reaches the block with a bit flipped. The block's own StartRetry
  // burst must go out with the next request that it serves. With the far end's ClearErrorAbort bursts hit as well
  // (limit below 15), the block must repeat its burst every RETRY_TIMEOUT while the requests go on, and clear the link
  // after RETRY_LIMIT bursts.
  int starve_entry;
  int starve_hit_at;

  task automatic starve_step(int requests_before);
    @(posedge link_clk);
    if (starve_hit_at < 0 && monitor.request_cycles.size() > requests_before &&
        int'(cycle) >= monitor.request_cycles[requests_before] + 20 && down_channel.flip_count == 0) begin
      down_channel.flip_mask = (1 << K_HEAD) | (1 << K_BODY);
      down_channel.flip_skip = 0;
      down_channel.flip_count = 1;
      starve_hit_at = int'(cycle);
    end
    if (starve_hit_at >= 0 && starve_entry < 0 && down_channel.flip_count == 0 && monitor.last_corrupt_rx > starve_hit_at)
      starve_entry = monitor.last_corrupt_rx;
  endtask

  task automatic starved_start_retry(int requests, int limit);
    int requests_before;
    int bursts_before;
    int downs_before;
    int start;
    int next_request;
    int own;
    int last_request;
    int count;
    bit voiding;
    set_ctrl(TIMER_MIN, limit);
    partner.retry_timeout = TIMER_MIN;
    partner.combine_bursts = limit == 15;
    hclk_cycles(IRQ_WAIT_HCLK);
    traffic(1);
    wait_quiet();
    link_cycles(100);
    requests_before = monitor.request_cycles.size();
    bursts_before = monitor.burst_cycles.size();
    downs_before = partner.link_down_count;
    starve_entry = -1;
    starve_hit_at = -1;
    voiding = 0;

    hit_partner_receiver();
    while (up_channel.flip_count != 0) @(posedge link_clk);
    for (int i = 1; i < requests && partner.link_down_count == downs_before; i++) begin
      up_channel.flip_mask = (1 << K_HEAD) | (1 << K_BODY) | (1 << K_TRET);
      up_channel.flip_arm_kind = K_CEA;
      up_channel.flip_armed = 0;
      up_channel.flip_skip = 0;
      up_channel.flip_count = 1;
      start = int'(cycle);
      while (up_channel.flip_count != 0 && partner.link_down_count == downs_before) begin
        starve_step(requests_before);
        if (limit != 15 && starve_entry >= 0 && !voiding) begin
          down_channel.flip_mask = 1 << K_CEA;
          down_channel.flip_skip = 0;
          down_channel.flip_count = 100000;
          voiding = 1;
        end
        if (int'(cycle) - start > 400) begin
          fail($sformatf("starved StartRetry: no replay for the far end's request %0d", i + 1));
          break;
        end
      end
    end
    up_channel.flip_count = 0;
    up_channel.flip_arm_kind = -1;
    down_channel.flip_count = 0;
    if (starve_entry < 0) begin
      fail("starved StartRetry: the packet for the block was not hit while the far end kept asking");
      return;
    end

    // the first request at least 12 cycles after the entry carries the block's own burst
    next_request = -1;
    for (int i = requests_before; i < monitor.request_cycles.size() && next_request < 0; i++)
      if (monitor.request_cycles[i] >= starve_entry + 12) next_request = monitor.request_cycles[i];
    last_request = monitor.request_cycles[monitor.request_cycles.size() - 1];
    own = -1;
    for (int i = bursts_before; i < monitor.burst_cycles.size() && own < 0; i++)
      if (monitor.burst_cycles[i] > starve_entry) own = monitor.burst_cycles[i];
    count = monitor.burst_cycles.size() - bursts_before;
    $display("INFO starved StartRetry, %0d requests, RETRY_LIMIT %0d: entry at %0d, next request +%0d, own burst %s, %0d bursts, last request +%0d",
             monitor.request_cycles.size() - requests_before, limit, starve_entry, next_request - starve_entry,
             own < 0 ? "none" : $sformatf("+%0d", own - starve_entry), count, last_request - starve_entry);
    if (next_request < 0) fail("starved StartRetry: no request from the far end after the entry into error abort");
    else if (own < 0)
      fail($sformatf("starved StartRetry: no own StartRetry burst while the far end asked %0d times in %0d cycles",
                     monitor.request_cycles.size() - requests_before, last_request - starve_entry));
    else if (own > next_request + 12)
      fail($sformatf("starved StartRetry: own StartRetry burst %0d cycles after the entry into error abort, the far end's request at %0d",
                     own - starve_entry, next_request - starve_entry));

    if (limit != 15) begin
      if (partner.link_down_count == downs_before)
        fail($sformatf("starved StartRetry: no link failure with RETRY_LIMIT %0d while the far end kept asking", limit));
      else if (count != limit)
        fail($sformatf("starved StartRetry: %0d StartRetry bursts before the link failure, RETRY_LIMIT %0d", count, limit));
      else begin
        for (int i = bursts_before + 1; i < monitor.burst_cycles.size(); i++)
          if (monitor.burst_cycles[i] - monitor.burst_cycles[i - 1] < TIMER_MIN - 2 ||
              monitor.burst_cycles[i] - monitor.burst_cycles[i - 1] > TIMER_MIN + 40)
            fail($sformatf("starved StartRetry: StartRetry bursts %0d cycles apart while the far end asks, RETRY_TIMEOUT %0d",
                           monitor.burst_cycles[i] - monitor.burst_cycles[i - 1], TIMER_MIN));
        if (monitor.down_start_cycle - monitor.burst_cycles[monitor.burst_cycles.size() - 1] > TIMER_MIN + 40)
          fail("starved StartRetry: link failure late after the last burst");
        if (last_request < monitor.burst_cycles[monitor.burst_cycles.size() - 1])
          fail("starved StartRetry: the far end stopped asking before the block's last burst");
      end
      wait_link_up();
    end
    partner.combine_bursts = 1;
    wait_quiet();
    link_cycles(40);
  endtask

  // The far end's requests are lost while the block fills its retry buffer, the block enters error abort and its
  // bursts are lost too, and the far end's next request makes the block replay what it keeps. The block's repeat falls
  // due during that replay, and a ClearErrorAbort burst from the far end then ends error abort before the replay is
  // over: the repeat must not be sent.
  task automatic repeat_after_clear_abort();
    int bursts_before;
    int clears_before;
    int rx_clears_before;
    int replayed_at_clear;
    int first;
    int late;
    int start;
    set_ctrl(TIMER_MIN, 15);
    partner.retry_timeout = 1500;
    hclk_cycles(IRQ_WAIT_HCLK);
    traffic(1);
    wait_quiet();
    link_cycles(100);

    down_channel.erase_mask = 1 << K_SR;
    down_channel.erase_count = -1;
    hit_partner_receiver();
    start = int'(cycle);
    while (!partner.rx_abort && int'(cycle) - start < 100) @(posedge link_clk);
    link_cycles(120);

    bursts_before = monitor.burst_cycles.size();
    up_channel.erase_mask = 1 << K_SR;
    up_channel.erase_count = -1;
    hit_block_receiver();
    start = int'(cycle);
    while (monitor.burst_cycles.size() == bursts_before && int'(cycle) - start < 100) @(posedge link_clk);
    if (monitor.burst_cycles.size() == bursts_before) begin
      fail("withdrawn repeat: no StartRetry burst after the block's error");
      return;
    end
    first = monitor.burst_cycles[bursts_before];

    // the far end's next request gets through, late enough that the replay covers the time the repeat falls due
    while (int'(cycle) < first + 30) @(posedge link_clk);
    clears_before = monitor.cea_bursts;
    down_channel.erase_count = 0;
    partner.start_retry_due = 1;

    // the far end answers the block's lost burst out of protocol, once the repeat has fallen due
    while (int'(cycle) < first + TIMER_MIN + 14) @(posedge link_clk);
    if (monitor.cea_bursts == clears_before) fail("withdrawn repeat: the block did not serve the far end's request");
    rx_clears_before = monitor.rx_clear_bursts;
    partner.serve_request(monitor.last_rrp);
    start = int'(cycle);
    while (monitor.rx_clear_bursts == rx_clears_before && int'(cycle) - start < 40) @(posedge link_clk);
    replayed_at_clear = monitor.replayed_packets;
    link_cycles(200);
    late = 0;
    for (int i = bursts_before; i < monitor.burst_cycles.size(); i++)
      if (monitor.burst_cycles[i] > monitor.rx_clear_cycle + monitor.reaction_cycles) late++;
    $display("INFO withdrawn repeat: first burst at %0d, ClearErrorAbort burst at +%0d, %0d packets replayed after it, %0d bursts, %0d after it",
             first, monitor.rx_clear_cycle - first, monitor.replayed_packets - replayed_at_clear,
             monitor.burst_cycles.size() - bursts_before, late);
    if (monitor.rx_clear_cycle - first <= TIMER_MIN + 12)
      fail("withdrawn repeat: the ClearErrorAbort burst came before the repeat was due");
    if (monitor.replayed_packets == replayed_at_clear)
      fail("withdrawn repeat: the block's replay had ended when the ClearErrorAbort burst reached it");
    if (late != 0)
      fail($sformatf("withdrawn repeat: %0d StartRetry bursts after a ClearErrorAbort burst ended error abort", late));
    up_channel.erase_count = 0;
    partner.retry_timeout = 1024;
    wait_quiet();
    link_cycles(40);
  endtask

  // RETRY_LIMIT = 2: each pair of episodes ends in LINK_FAILED, and the second episode, entered on the first replayed
  // packet right behind the far end's ClearErrorAbort flits, must still get two StartRetry bursts
  task automatic attempt_count_episodes();
    localparam int TIMEOUT = 80;
    int same_group;
    int next_group;
    int pairs;
    bit same;
    set_ctrl(TIMEOUT, 2);
    hclk_cycles(IRQ_WAIT_HCLK);
    same_group = 0;
    next_group = 0;
    pairs = 0;
    // the far end's ClearErrorAbort burst groups hold nothing else, so the first replayed flit is in the group after them
    while (pairs < 3) begin
      error_behind_clear_abort(TIMEOUT, 1, same);
      if (same) same_group++;
      else next_group++;
      pairs++;
    end
    error_behind_clear_abort(TIMEOUT, 0, same);
    if (same) same_group++;
    if (same_group != 0) fail($sformatf("attempt count: a replayed flit in a ClearErrorAbort burst group %0d times", same_group));

    // a late ClearErrorAbort swept from 16 cycles before the second burst is due to 2 cycles after it
    for (int offset = -16; offset <= 2; offset++) late_clear_abort(TIMEOUT, offset);
    partner.gen_max_len = 9;
    partner.gen_min_len = 1;
    partner.gen_gap_min = 1;
    stop_traffic();
    set_ctrl(32'h400, 7);
    hclk_cycles(IRQ_WAIT_HCLK);
  endtask

  // first episode: the block's first burst is lost when lose_first is set, the next one is served; second episode: an
  // error in the first replayed flit after the ClearErrorAbort flits, every burst lost until the link fails
  task automatic error_behind_clear_abort(int timeout, bit lose_first, output bit same);
    int bursts_before;
    int served_before;
    int downs_before;
    int start;
    int hit_cycle;
    int first;
    int second;
    int last_burst;
    logic [31:0] errors_before;
    logic [31:0] errors;

    // 9-flit packets from the far end at about two flits per cycle, so that its credits outlast one timeout and a
    // packet is open at about half of the group boundaries when it serves the request
    traffic(1, 30, 4);
    partner.gen_min_len = 9;
    partner.gen_gap_pct = 100;
    partner.gen_gap_min = 4;
    partner.gen_gap_cycles = 5;
    wait_quiet();
    reg_read(A_RX_ERRORS, errors_before);
    bursts_before = monitor.burst_cycles.size();
    served_before = partner.requests_served;
    downs_before = partner.link_down_count;
    start = int'(cycle);

    // a transaction header is hit, so the far end has a packet to replay
    up_channel.erase_mask = 1 << K_SR;
    up_channel.erase_count = lose_first ? 2 * TAIL_SLOTS : 0;
    down_channel.flip_mask = 1 << K_HEAD;
    down_channel.flip_skip = 0;
    down_channel.flip_count = 1;
    while (down_channel.flip_count != 0) begin
      @(posedge link_clk);
      if (int'(cycle) - start > 2000) fail("attempt count: no transaction header to hit");
    end
    down_channel.flip_mask = (1 << K_HEAD) | (1 << K_BODY) | (1 << K_TRET);
    down_channel.flip_arm_kind = K_CEA;
    down_channel.flip_armed = 0;
    down_channel.flip_skip = 0;
    down_channel.flip_count = 1;
    while (partner.requests_served == served_before) begin
      @(posedge link_clk);
      if (int'(cycle) - start > 3 * timeout + 200) fail("attempt count: the far end served no request of the first episode");
    end
    up_channel.erase_count = -1;
    while (down_channel.flip_count != 0) begin
      @(posedge link_clk);
      if (int'(cycle) - start > 3 * timeout + 400) fail("attempt count: no replayed flit after the ClearErrorAbort flits");
    end
    hit_cycle = int'(cycle);
    same = down_channel.flip_group_kinds[K_CEA];

    // entries into error abort, read while the second episode runs
    link_cycles(60);
    reg_read(A_RX_ERRORS, errors);
    if (errors != errors_before + 2)
      fail($sformatf("attempt count: RX_ERRORS %0d, was %0d before two entries into error abort", errors, errors_before));
    while (partner.link_down_count == downs_before) begin
      @(posedge link_clk);
      if (int'(cycle) - hit_cycle > 4 * timeout + 200)
        fail($sformatf("attempt count: no link failure within %0d cycles of the second entry", 4 * timeout + 200));
    end
    up_channel.erase_count = 0;

    // bursts per episode, split at the error behind the ClearErrorAbort flits
    first = 0;
    second = 0;
    for (int i = bursts_before; i < monitor.burst_cycles.size(); i++) begin
      if (monitor.burst_cycles[i] < hit_cycle) first++;
      else second++;
    end
    $display("INFO attempt count: %0d and %0d StartRetry bursts, error in the %s", first, second,
             same ? string'("group of the last ClearErrorAbort flits") : string'("group after the ClearErrorAbort flits"));
    if (first != (lose_first ? 2 : 1))
      fail($sformatf("attempt count: %0d StartRetry bursts in the first episode, expected %0d", first, lose_first ? 2 : 1));
    if (second != 2)
      fail($sformatf("attempt count: %0d StartRetry bursts after an error right behind a ClearErrorAbort, expected 2 with RETRY_LIMIT = 2",
                     second));
    else begin
      last_burst = monitor.burst_cycles[monitor.burst_cycles.size() - 1];
      if (monitor.burst_cycles[monitor.burst_cycles.size() - 2] - hit_cycle > 20)
        fail("attempt count: first burst of the second episode late");
      if (last_burst - monitor.burst_cycles[monitor.burst_cycles.size() - 2] < timeout - 2 ||
          last_burst - monitor.burst_cycles[monitor.burst_cycles.size() - 2] > timeout + 12)
        fail("attempt count: second episode bursts not one RETRY_TIMEOUT apart");
      if (monitor.down_start_cycle - last_burst < timeout - 2 || monitor.down_start_cycle - last_burst > timeout + 12)
        fail($sformatf("attempt count: link failure %0d cycles after the last burst, expected %0d",
                       monitor.down_start_cycle - last_burst, timeout));
    end
    wait_link_up();
    link_cycles(40);
  endtask

  // bursts one RETRY_TIMEOUT apart, as probe_ctrl allows
  function automatic bit apart(int distance, int timeout);
    return distance >= timeout - 2 && distance <= timeout + 12;
  endfunction

  // The far end answers the block's first StartRetry burst late, out of protocol, so that its ClearErrorAbort reaches the
  // block about when the second burst goes out, and the first packet behind it fails. That new entry into error abort
  // gets RETRY_LIMIT bursts of its own wherever the ClearErrorAbort fell, even when it arrives just as a burst goes
  // out. Every burst is lost, so the link fails after them.
  task automatic late_clear_abort(int timeout, int offset);
    int bursts_before;
    int downs_before;
    int start;
    int first_burst;
    int hit_cycle;
    int count;
    int bursts[4];

    // one-flit packets from the far end, so that the first packet behind the ClearErrorAbort flits fails in the next group
    traffic(1, 30, 4);
    partner.gen_min_len = 1;
    partner.gen_max_len = 1;
    wait_quiet();
    bursts_before = monitor.burst_cycles.size();
    downs_before = partner.link_down_count;
    start = int'(cycle);

    // a transaction header is hit and the block's bursts never reach the far end
    up_channel.erase_mask = 1 << K_SR;
    up_channel.erase_count = -1;
    down_channel.flip_mask = 1 << K_HEAD;
    down_channel.flip_skip = 0;
    down_channel.flip_count = 1;
    while (monitor.burst_cycles.size() == bursts_before) begin
      @(posedge link_clk);
      if (int'(cycle) - start > 2000) begin
        fail("late ClearErrorAbort: no StartRetry burst after the error");
        return;
      end
    end
    first_burst = monitor.burst_cycles[bursts_before];
    partner.gen_enable = 0;

    // the late answer, with the first packet behind its ClearErrorAbort flits hit
    while (int'(cycle) < first_burst + timeout + offset) @(posedge link_clk);
    down_channel.flip_mask = (1 << K_HEAD) | (1 << K_BODY) | (1 << K_TRET);
    down_channel.flip_arm_kind = K_CEA;
    down_channel.flip_armed = 0;
    down_channel.flip_skip = 0;
    down_channel.flip_count = 1;
    partner.serve_request(monitor.last_rrp);
    while (down_channel.flip_count != 0) begin
      @(posedge link_clk);
      if (int'(cycle) - first_burst > timeout + offset + 200) begin
        fail("late ClearErrorAbort: no packet behind the ClearErrorAbort flits");
        return;
      end
    end
    hit_cycle = int'(cycle);
    while (partner.link_down_count == downs_before) begin
      @(posedge link_clk);
      if (int'(cycle) - hit_cycle > 4 * timeout + 200) begin
        fail($sformatf("late ClearErrorAbort: no link failure within %0d cycles of the second entry", 4 * timeout + 200));
        break;
      end
    end
    up_channel.erase_count = 0;

    // the new entry's bursts are the last two, one RETRY_TIMEOUT apart and the failure one more after them; before them
    // stand the first burst and, if it was due before the ClearErrorAbort arrived, the second
    count = monitor.burst_cycles.size() - bursts_before;
    for (int i = 0; i < 4; i++) bursts[i] = i < count ? monitor.burst_cycles[bursts_before + i] - first_burst : 0;
    $display("INFO late ClearErrorAbort at offset %0d: %0d StartRetry bursts, at %0d, %0d, %0d and %0d cycles after the first, failure at %0d",
             offset, count, bursts[0], bursts[1], bursts[2], bursts[3], monitor.down_start_cycle - first_burst);
    if (count < 3 || count > 4)
      fail($sformatf("late ClearErrorAbort at offset %0d: %0d StartRetry bursts, expected 1 or 2 and then 2 with RETRY_LIMIT = 2",
                     offset, count));
    else begin
      if (!apart(bursts[count - 1] - bursts[count - 2], timeout) ||
          !apart(monitor.down_start_cycle - first_burst - bursts[count - 1], timeout))
        fail($sformatf("late ClearErrorAbort at offset %0d: the new entry's bursts at %0d and %0d and the failure at %0d are not one RETRY_TIMEOUT apart",
                       offset, bursts[count - 2], bursts[count - 1], monitor.down_start_cycle - first_burst));
      if (monitor.burst_cycles[bursts_before + count - 2] - hit_cycle > 20)
        fail($sformatf("late ClearErrorAbort at offset %0d: first burst of the new entry late", offset));
      if (count == 4 && !apart(bursts[1], timeout))
        fail($sformatf("late ClearErrorAbort at offset %0d: second burst at %0d, one RETRY_TIMEOUT after the first is %0d",
                       offset, bursts[1], timeout));
    end
    wait_link_up();
    link_cycles(40);
  endtask

  task automatic error_after_clear_abort(int t);
    hit_partner_receiver();
    while (up_channel.flip_count != 0) @(posedge link_clk);
    up_channel.flip_mask = (1 << K_NULL) | (1 << K_HEAD) | (1 << K_BODY) | (1 << K_TRET) | (1 << K_PRET) | (1 << K_CEA);
    up_channel.flip_arm_kind = K_CEA;
    up_channel.flip_armed = 0;
    up_channel.flip_skip = t;
    up_channel.flip_count = 1;
    wait_quiet();
    link_cycles(40);
  endtask

  // every StartRetry run at phy_rx that acts is one request served, counted in REPLAYS; a run that began while the
  // block may have been in error abort and brought no complete burst may or may not have acted
  task automatic expect_requests_served(string what);
    logic [31:0] replays;
    hclk_cycles(IRQ_WAIT_HCLK);
    reg_read(A_REPLAYS, replays);
    if (int'(replays) < monitor.requests_acted - monitor.boundary_new ||
        int'(replays) > monitor.requests_acted + monitor.requests_open + monitor.boundary_same)
      fail($sformatf("%s: REPLAYS %0d, but %0d StartRetry requests acted at the block and %0d more may have", what,
                     replays, monitor.requests_acted, monitor.requests_open));
    $display("INFO %s: REPLAYS %0d for %0d requests, %0d more that may have acted (%0d runs ended by the quiet gap, %0d/%0d at its boundary)",
             what, replays, monitor.requests_acted, monitor.requests_open, monitor.quiet_repeats, monitor.boundary_new,
             monitor.boundary_same);
  endtask

  // ---------------------------------------------------------------- CRC vectors of the reference model

  localparam int CRC_RECORDS = 64;

  logic [127:0] crc_lines[CRC_RECORDS * 10];

  task automatic check_crc_vectors();
    string path;
    packet_t p;
    int count;
    logic [31:0] want;
    logic [31:0] got;
    path = "tests/cases/crc_vectors.hex";
    void'($value$plusargs("crc_vectors=%s", path));
    // lines that the file does not fill keep all ones, which no record line holds
    foreach (crc_lines[i]) crc_lines[i] = '1;
    $readmemh(path, crc_lines);
    for (int r = 0; r < CRC_RECORDS; r++) begin
      for (int i = 0; i < 10; i++)
        if (crc_lines[r * 10 + i] === '1) fail($sformatf("CRC vectors: %s record %0d line %0d missing", path, r, i));
      count = int'(crc_lines[r * 10][3:0]);
      want = crc_lines[r * 10][63:32];
      if (count < 1 || count > 9 || crc_lines[r * 10][127:64] != 0 || crc_lines[r * 10][31:4] != 0)
        fail($sformatf("CRC vectors: record %0d line 0 %032h is not a flit count and CRC", r, crc_lines[r * 10]));
      for (int i = count + 1; i < 10; i++)
        if (crc_lines[r * 10 + i] != 0) fail($sformatf("CRC vectors: record %0d has data past its %0d flits", r, count));
      p = '0;
      p.len = 4'(count);
      for (int i = 0; i < count; i++) p.flits[i] = crc_lines[r * 10 + 1 + i];
      got = packet_crc(p);
      if (got !== want) fail($sformatf("CRC vectors: record %0d (%0d flits) CRC %08h, reference %08h", r, count, got, want));
    end
    $display("INFO %0d CRC vectors checked", CRC_RECORDS);
  endtask

  // ---------------------------------------------------------------- run

  // with +phase=NAME one of these runs alone after link-up, for debugging
  task automatic run_phase(string phase);
    bring_up();
    traffic(1, 30, 4);
    link_cycles(200);
    case (phase)
      "open_packet":      open_packet_resets();
      "short_epochs":     link_down_after_short_epochs();
      "payload":          payload_phase();
      "payload_clear_abort", "payload_init", "payload_start_retry": begin
        set_ctrl(200, 7);
        hclk_cycles(IRQ_WAIT_HCLK);
        payload_in_error_abort(phase == "payload_clear_abort" ? PAYLOAD_CLEAR_ABORT :
                               phase == "payload_init" ? PAYLOAD_INIT : PAYLOAD_START_RETRY);
      end
      "late_clear_abort": late_clear_abort_phase();
      "starved":          starved_phase();
      "withdrawn_repeat": repeat_after_clear_abort();
      "failure_packets":  failure_packets_phase();
      "lone_start_retry": lone_start_retry_phase();
      "far_end_failure":  far_end_failure_phase();
      "failure_requests": failure_requests_phase();
      default: fail($sformatf("unknown phase %s", phase));
    endcase
    drain();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    debug = $test$plusargs("debug");
    explore = $test$plusargs("explore");
    void'($urandom(seed));
    check_crc_vectors();
    case (test)
      "workload": watchdog_cycles = 12000;
      "idle": watchdog_cycles = 12000;
      default: watchdog_cycles = 200000;
    endcase
    if ($value$plusargs("phase=%s", phase)) run_phase(phase);
    else case (test)
      "workload":     test_workload();
      "idle":         test_idle();
      "latency":      test_latency();
      "replay":       test_replay();
      "resets":       test_resets();
      "ahb":          test_ahb();
      "backpressure": test_backpressure();
      "powerup":      test_powerup();
      "irq":          test_irq();
      "reset_cfg":    test_reset_cfg();
      "overflow":     test_overflow();
      "retry_corner": test_retry_corner();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
