// Link state and retry supervision. While down we send INIT and raise init_seen on any
// INIT received, and the link comes up once the far end has sent FLAG_A = 1 and we have
// sent it too. While up, a far-end INIT with FLAG_A = 0, a late INIT with FLAG_A = 1,
// lost PHY training or retry attempts running out clear the link. In error abort we
// request StartRetry bursts and time each one, counting attempts against the limit. When the
// attempts run out, the transmitter first finishes what it has on its way to the PHY.
module link_control (
  input  logic        clk,
  input  logic        rst,

  input  logic        phy_trained,
  input  logic        rx_error_abort,
  input  logic        rx_error,
  input  logic        rx_init_clear,
  input  logic        rx_init_set,
  input  logic        tx_start_retry_sent,
  input  logic        tx_init_set_sent,
  input  logic        tx_quiet,
  input  logic [15:0] cfg_retry_timeout,
  input  logic [3:0]  cfg_retry_limit,

  output logic        link_up,
  output logic        receive_up,
  output logic        link_clear,
  output logic        send_init,
  output logic        init_seen,
  output logic        send_start_retry,
  output logic        link_failing,
  output logic        event_link_up,
  output logic        event_link_down,
  output logic        event_link_failed
);

  localparam logic [15:0] MIN_RETRY_TIMEOUT = 16'd64;
  localparam logic [8:0] INIT_GUARD = 9'd256;

  logic        up_q;
  logic        clear_q;
  logic        send_init_q;
  logic        init_seen_q;
  logic        init_set_received_q;
  logic        init_set_sent_q;
  logic        retry_request_q;
  logic        fail_pending_q;
  logic        timer_running_q;
  logic [15:0] timer_q;
  logic        timer_one_q;
  logic [3:0]  attempts_q;
  logic        event_up_q;
  logic        event_down_q;
  logic        event_failed_q;

  // retry limits
  logic [15:0] timer_load;
  logic [3:0]  attempt_limit;
  logic        timer_expired;
  logic        attempts_exhausted;
  logic        retry_failed;
  logic        failing;
  logic        link_failed;

  assign timer_load = (cfg_retry_timeout < MIN_RETRY_TIMEOUT) ? MIN_RETRY_TIMEOUT : cfg_retry_timeout;
  assign attempt_limit = (cfg_retry_limit == 4'd0) ? 4'd1 : cfg_retry_limit;
  // timer_one_q is timer_q == 1, kept in a flop so that the hold it starts reaches the transmitter early.
  assign timer_expired = timer_running_q & timer_one_q;
  assign attempts_exhausted = attempts_q >= attempt_limit;
  assign retry_failed = up_q & timer_expired & rx_error_abort & attempts_exhausted;

  // INIT guard
  // INIT flits from before a reset or a clear of our own may still be on the wire, and
  // right after link-up the far end may still be sending INIT with FLAG_A = 1, so for
  // INIT_GUARD cycles after each of these we act on no received INIT of that kind. A clear
  // that the far end asks for ends the guard left from link-up, since the INIT flits that
  // follow are the far end's new ones.
  logic [8:0] guard_q;
  logic       guarded;
  logic       late_init_set;

  assign guarded = guard_q != 9'd0;
  assign late_init_set = up_q & ~guarded & rx_init_set;

  // Receive side up
  // The far end may send its first packets in the group right after the INIT that brings us
  // up, which reaches rx_check while link_up is still two cycles away. So the receive side is
  // up already in the cycle of that INIT's report and in the cycle of go_up. If training drops
  // in between, go_up never comes, and we clear what the receive side may have taken.
  logic up_pending;
  logic up_pending_q;
  logic up_missed;
  logic go_up;

  assign up_pending = ~up_q & ~clear_q & ~guarded & phy_trained & init_seen_q & init_set_sent_q & rx_init_set;
  assign up_missed = up_pending_q & ~up_q & ~go_up;

  // link state changes
  logic go_down;
  logic own_clear;

  assign go_up = ~up_q & phy_trained & init_seen_q & init_set_received_q & init_set_sent_q;
  assign own_clear = up_q & (~phy_trained | link_failed);
  assign go_down = up_q & (~phy_trained | rx_init_clear | late_init_set | link_failed);

  // Link failure
  // The far end is still up and framing what we send, so a packet cut by the clear would
  // reach it as a CRC error. From the cycle in which the attempts run out we start nothing
  // new, and we clear in the first cycle with nothing left on its way to the PHY.
  assign failing = retry_failed | fail_pending_q;
  assign link_failed = failing & tx_quiet;

  always_ff @(posedge clk) begin
    if (rst | go_down) begin
      fail_pending_q <= 1'b0;
    end else if (retry_failed) begin
      fail_pending_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | own_clear | up_missed | go_up) begin
      guard_q <= INIT_GUARD;
    end else if (go_down) begin
      guard_q <= 9'd0;
    end else if (guarded) begin
      guard_q <= guard_q - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      up_q <= 1'b0;
      up_pending_q <= 1'b0;
      clear_q <= 1'b0;
      send_init_q <= 1'b1;
      event_up_q <= 1'b0;
      event_down_q <= 1'b0;
      event_failed_q <= 1'b0;
    end else begin
      up_q <= (up_q & ~go_down) | go_up;
      up_pending_q <= up_pending;
      clear_q <= go_down | up_missed;
      send_init_q <= (~up_q & ~go_up) | go_down;
      event_up_q <= go_up;
      event_down_q <= go_down;
      event_failed_q <= failing & go_down;
    end
  end

  // Initialization handshake
  // We ignore the receive and transmit pulses in the clear cycle, since they come from
  // state that the clear is about to discard. A far-end INIT with FLAG_A = 0 while up
  // leaves init_seen set, so we resume at step 2.
  always_ff @(posedge clk) begin
    if (rst) begin
      init_seen_q <= 1'b0;
      init_set_received_q <= 1'b0;
      init_set_sent_q <= 1'b0;
    end else if (go_down) begin
      init_seen_q <= phy_trained & ~failing & (rx_init_clear | late_init_set);
      init_set_received_q <= phy_trained & ~failing & ~rx_init_clear & late_init_set;
      init_set_sent_q <= 1'b0;
    end else if (~up_q & ~phy_trained) begin
      init_seen_q <= 1'b0;
      init_set_received_q <= 1'b0;
      init_set_sent_q <= 1'b0;
    end else if (~up_q & ~clear_q & ~guarded) begin
      if (rx_init_clear | rx_init_set) begin
        init_seen_q <= 1'b1;
      end
      // An INIT with FLAG_A = 0 after an earlier FLAG_A = 1 means the far end was reset
      // in between, so that earlier one belongs to a session that no longer exists.
      if (rx_init_set) begin
        init_set_received_q <= 1'b1;
      end else if (rx_init_clear) begin
        init_set_received_q <= 1'b0;
      end
      if (init_seen_q & tx_init_set_sent) begin
        init_set_sent_q <= 1'b1;
      end
    end
  end

  // StartRetry requests and attempt timer
  // The end of error abort withdraws a request whose burst has not started. The transmitter
  // finishes a burst that it has started, and one that finishes after error abort has ended
  // starts no timer. Nothing is kept while the link is down or failing.
  always_ff @(posedge clk) begin
    if (rst | ~(up_q | go_up) | go_down | fail_pending_q) begin
      retry_request_q <= 1'b0;
      timer_running_q <= 1'b0;
      timer_q <= 16'd0;
      timer_one_q <= 1'b0;
      attempts_q <= 4'd0;
    end else begin
      if (rx_error) begin
        retry_request_q <= 1'b1;
        attempts_q <= 4'd0;
        timer_running_q <= 1'b0;
      end else if (~rx_error_abort) begin
        retry_request_q <= 1'b0;
        timer_running_q <= 1'b0;
        attempts_q <= 4'd0;
      end else if (tx_start_retry_sent & retry_request_q) begin
        retry_request_q <= 1'b0;
        attempts_q <= attempts_q + 4'd1;
        timer_running_q <= 1'b1;
        timer_q <= timer_load;
        timer_one_q <= 1'b0;
      end else if (timer_running_q) begin
        timer_q <= timer_q - 16'd1;
        timer_one_q <= timer_q == 16'd2;
        if (timer_expired) begin
          timer_running_q <= 1'b0;
          retry_request_q <= ~attempts_exhausted;
        end
      end
    end
  end

  assign link_up = up_q;
  assign receive_up = up_q | go_up | up_pending;
  assign link_clear = clear_q;
  assign send_init = send_init_q;
  assign init_seen = init_seen_q;
  assign send_start_retry = retry_request_q;
  assign link_failing = failing;
  assign event_link_up = event_up_q;
  assign event_link_down = event_down_q;
  assign event_link_failed = event_failed_q;

endmodule
