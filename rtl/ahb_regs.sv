// AHB-Lite register file and the crossings between hclk and link_clk. The link side pulls
// CTRL with a continuous four-phase handshake and pushes snapshots of its status, counters
// and accumulated events with a second one. Each side holds its bus steady while its
// request or acknowledge is up, and the receiver loads it only on its synchronized view
// of that handshake, so a reset of either side alone returns both handshakes to rest.
module ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  input  logic        link_clk,
  input  logic        link_rst,
  output logic [15:0] cfg_retry_timeout,
  output logic [3:0]  cfg_retry_limit,
  input  logic        link_up,
  input  logic        error_abort,
  input  logic        replay_active,
  input  logic [8:0]  credits,
  input  logic [10:0] retry_free,
  input  logic        event_link_up,
  input  logic        event_link_down,
  input  logic        event_rx_error,
  input  logic        event_link_failed,
  input  logic        event_replay
);

  localparam logic [31:0] ID_VALUE = 32'h504C_0001;
  localparam logic [19:0] CTRL_RESET = 20'h7_0400;

  localparam logic [2:0] WORD_ID = 3'd0;
  localparam logic [2:0] WORD_CTRL = 3'd1;
  localparam logic [2:0] WORD_STATUS = 3'd2;
  localparam logic [2:0] WORD_IRQ_STATUS = 3'd3;
  localparam logic [2:0] WORD_IRQ_ENABLE = 3'd4;
  localparam logic [2:0] WORD_CREDITS = 3'd5;
  localparam logic [2:0] WORD_RX_ERRORS = 3'd6;
  localparam logic [2:0] WORD_REPLAYS = 3'd7;

  localparam int SNAPSHOT_BITS = 60;

  // address phase decode
  logic       address_valid;
  logic       address_good;
  logic [2:0] address_word;

  assign address_valid = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign address_good = (ahb_hsize == 3'b010) & (ahb_haddr[11:5] == 7'd0) & (ahb_haddr[1:0] == 2'd0);
  assign address_word = ahb_haddr[4:2];

  // data phase and response
  logic       write_q;
  logic [2:0] write_word_q;
  logic       hreadyout_q;
  logic       hresp_q;
  logic       error_start;

  assign error_start = address_valid & ~address_good;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_q <= 1'b0;
      write_word_q <= 3'd0;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else begin
      write_q <= address_valid & address_good & ahb_hwrite;
      write_word_q <= address_word;
      hreadyout_q <= ~error_start;
      hresp_q <= error_start | (hresp_q & ~hreadyout_q);
    end
  end

  // Storage clock gate
  // The enable is registered, so the gate is open in every data phase and from the
  // second cycle of hresetn on. hresetn must therefore last two cycles.
  logic gate_open_q;
  logic storage_clk;

  always_ff @(posedge hclk) begin
    gate_open_q <= ~hresetn | address_valid;
  end

  clock_gate u_storage_gate (
    .clk         (hclk),
    .enable      (gate_open_q),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  // written registers
  logic        write_ctrl;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic [19:0] ctrl_q;
  logic [4:0]  irq_enable_q;
  logic [19:0] ctrl_next;
  logic [4:0]  irq_enable_next;

  assign write_ctrl = write_q & (write_word_q == WORD_CTRL);
  assign write_irq_status = write_q & (write_word_q == WORD_IRQ_STATUS);
  assign write_irq_enable = write_q & (write_word_q == WORD_IRQ_ENABLE);
  assign ctrl_next = write_ctrl ? ahb_hwdata[19:0] : ctrl_q;
  assign irq_enable_next = write_irq_enable ? ahb_hwdata[4:0] : irq_enable_q;

  always_ff @(posedge storage_clk) begin
    if (!hresetn) begin
      ctrl_q <= CTRL_RESET;
      irq_enable_q <= 5'd0;
    end else begin
      ctrl_q <= ctrl_next;
      irq_enable_q <= irq_enable_next;
    end
  end

  // Configuration handshake, hclk side
  // The acknowledge follows the request in every cycle, hresetn included, and the shadow
  // loads only as the acknowledge rises. It then holds while the link side copies it.
  logic        cfg_req_sync;
  logic        cfg_ack_q;
  logic [19:0] cfg_shadow_q;

  always_ff @(posedge hclk) begin
    cfg_ack_q <= cfg_req_sync;
    if (cfg_req_sync & ~cfg_ack_q) begin
      cfg_shadow_q <= hresetn ? ctrl_q : CTRL_RESET;
    end
  end

  // Status handshake, hclk side
  // During hresetn and three cycles after it the acknowledge may fall but never rise, so
  // a snapshot taken before the reset is not taken again and one offered during it waits.
  // The three cycles let a link domain reset together with hclk at power-up drop its
  // request before we trust the synchronized view of it.
  logic                     status_req_sync;
  logic                     status_ack_q;
  logic                     status_capture;
  logic                     status_ready;
  logic [2:0]               status_ready_q;
  logic [SNAPSHOT_BITS-1:0] snapshot_q;
  logic [4:0]               snapshot_events;

  assign status_ready = hresetn & status_ready_q[2];
  assign status_capture = status_req_sync & ~status_ack_q & status_ready;
  assign snapshot_events = snapshot_q[59:55];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_ready_q <= 3'd0;
    end else begin
      status_ready_q <= {status_ready_q[1:0], 1'b1};
    end
  end

  always_ff @(posedge hclk) begin
    status_ack_q <= status_req_sync & (status_ready | status_ack_q);
  end

  // Link status copies
  // link_reset_q rises on the edge that clears the copies, so STATUS never shows
  // LINK_RESET with stale fields.
  logic        link_reset_sync;
  logic        link_reset_q;
  logic        copy_link_up_q;
  logic        copy_error_abort_q;
  logic        copy_replay_active_q;
  logic [8:0]  copy_credits_q;
  logic [10:0] copy_retry_free_q;
  logic [15:0] copy_rx_errors_q;
  logic [15:0] copy_replays_q;

  always_ff @(posedge hclk) begin
    link_reset_q <= link_reset_sync;
  end

  always_ff @(posedge hclk) begin
    if (!hresetn | link_reset_sync) begin
      copy_link_up_q <= 1'b0;
      copy_error_abort_q <= 1'b0;
      copy_replay_active_q <= 1'b0;
      copy_credits_q <= 9'd0;
      copy_retry_free_q <= 11'd0;
      copy_rx_errors_q <= 16'd0;
      copy_replays_q <= 16'd0;
    end else if (status_capture) begin
      copy_link_up_q <= snapshot_q[54];
      copy_error_abort_q <= snapshot_q[53];
      copy_replay_active_q <= snapshot_q[52];
      copy_credits_q <= snapshot_q[51:43];
      copy_retry_free_q <= snapshot_q[42:32];
      copy_rx_errors_q <= snapshot_q[31:16];
      copy_replays_q <= snapshot_q[15:0];
    end
  end

  // interrupts
  logic [4:0] irq_status_q;
  logic [4:0] irq_status_kept;
  logic [4:0] irq_status_next;
  logic [4:0] link_lost;
  logic       irq_q;

  // A link reset while the link was up loses its LINK_DOWN event with the rest of the link
  // domain, so we raise that cause here. The link state comes through its own synchronizer,
  // since a snapshot may not have told us of a link-up yet.
  logic link_up_sync;
  logic link_was_up_q;

  always_ff @(posedge hclk) begin
    if (!hresetn | link_reset_sync) begin
      link_was_up_q <= 1'b0;
    end else begin
      link_was_up_q <= link_was_up_q | link_up_sync;
    end
  end

  assign link_lost = {3'd0, link_reset_sync & (link_was_up_q | link_up_sync), 1'b0};

  assign irq_status_kept = irq_status_q & ~(write_irq_status ? ahb_hwdata[4:0] : 5'd0);
  assign irq_status_next = irq_status_kept | (status_capture ? snapshot_events : 5'd0) | link_lost;

  // ahb_irq is loaded from the next values, so it changes at the same edge as IRQ_STATUS.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_status_q <= 5'd0;
      irq_q <= 1'b0;
    end else begin
      irq_status_q <= irq_status_next;
      irq_q <= |(irq_status_next & irq_enable_next);
    end
  end

  // Read data
  // We register the word at the end of the address phase. Fields written in the data
  // phase under way are read as they will be after it.
  logic [31:0] read_value;
  logic [31:0] hrdata_q;

  always_comb begin
    case (address_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CTRL: read_value = {12'd0, ctrl_next};
      WORD_STATUS: read_value = {28'd0, link_reset_q, copy_replay_active_q, copy_error_abort_q, copy_link_up_q};
      WORD_IRQ_STATUS: read_value = {27'd0, irq_status_kept};
      WORD_IRQ_ENABLE: read_value = {27'd0, irq_enable_next};
      WORD_CREDITS: read_value = {5'd0, copy_retry_free_q, 7'd0, copy_credits_q};
      WORD_RX_ERRORS: read_value = {16'd0, copy_rx_errors_q};
      WORD_REPLAYS: read_value = {16'd0, copy_replays_q};
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata_q <= 32'd0;
    end else if (address_valid & address_good & ~ahb_hwrite) begin
      hrdata_q <= read_value;
    end
  end

  assign ahb_hrdata = hrdata_q;
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_irq = irq_q;

  // Settling after a link reset
  // An acknowledge to a request dropped by the reset can still be on its way. We keep
  // both requests low for 15 cycles after the reset, which covers that round trip at the
  // 500 MHz hclk, so a stale acknowledge is never taken for a new one.
  logic [3:0] settle_q;
  logic       settled;

  assign settled = &settle_q;

  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      settle_q <= 4'd0;
    end else if (!settled) begin
      settle_q <= settle_q + 4'd1;
    end
  end

  // Configuration handshake, link side
  logic        cfg_ack_sync;
  logic        cfg_req_q;
  logic [15:0] cfg_timeout_q;
  logic [3:0]  cfg_limit_q;

  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      cfg_req_q <= 1'b0;
      cfg_timeout_q <= CTRL_RESET[15:0];
      cfg_limit_q <= CTRL_RESET[19:16];
    end else if (cfg_req_q & cfg_ack_sync) begin
      cfg_req_q <= 1'b0;
      cfg_timeout_q <= cfg_shadow_q[15:0];
      cfg_limit_q <= cfg_shadow_q[19:16];
    end else if (~cfg_req_q & ~cfg_ack_sync & settled) begin
      cfg_req_q <= 1'b1;
    end
  end

  assign cfg_retry_timeout = cfg_timeout_q;
  assign cfg_retry_limit = cfg_limit_q;

  // event counters
  logic [15:0] rx_errors_q;
  logic [15:0] replays_q;

  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      rx_errors_q <= 16'd0;
      replays_q <= 16'd0;
    end else begin
      if (event_rx_error & ~&rx_errors_q) begin
        rx_errors_q <= rx_errors_q + 16'd1;
      end
      if (event_replay & ~&replays_q) begin
        replays_q <= replays_q + 16'd1;
      end
    end
  end

  // Status handshake, link side
  // Events are gathered in pending_q and move into the snapshot as the request rises.
  // The snapshot has no reset, so it still holds if a link reset drops the request
  // while the hclk side samples it.
  logic       status_ack_sync;
  logic       status_req_q;
  logic       status_load;
  logic [4:0] events_now;
  logic [4:0] pending_q;

  assign events_now = {event_replay, event_link_failed, event_rx_error, event_link_down, event_link_up};
  assign status_load = ~status_req_q & ~status_ack_sync & settled;

  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      status_req_q <= 1'b0;
      pending_q <= 5'd0;
    end else if (status_load) begin
      status_req_q <= 1'b1;
      pending_q <= events_now;
    end else begin
      pending_q <= pending_q | events_now;
      if (status_req_q & status_ack_sync) begin
        status_req_q <= 1'b0;
      end
    end
  end

  // snapshot
  always_ff @(posedge link_clk) begin
    if (status_load) begin
      snapshot_q <= {pending_q, link_up, error_abort, replay_active, credits, retry_free, rx_errors_q, replays_q};
    end
  end

  // synchronizers
  sync_cell u_cfg_req_sync (
    .clk      (hclk),
    .data_in  (cfg_req_q),
    .data_out (cfg_req_sync)
  );

  sync_cell u_status_req_sync (
    .clk      (hclk),
    .data_in  (status_req_q),
    .data_out (status_req_sync)
  );

  sync_cell u_link_up_sync (
    .clk      (hclk),
    .data_in  (link_up),
    .data_out (link_up_sync)
  );

  sync_cell u_link_reset_sync (
    .clk      (hclk),
    .data_in  (link_rst),
    .data_out (link_reset_sync)
  );

  sync_cell u_cfg_ack_sync (
    .clk      (link_clk),
    .data_in  (cfg_ack_q),
    .data_out (cfg_ack_sync)
  );

  sync_cell u_status_ack_sync (
    .clk      (link_clk),
    .data_in  (status_ack_q),
    .data_out (status_ack_sync)
  );

endmodule
