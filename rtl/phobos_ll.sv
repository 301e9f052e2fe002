// Phobos-LL link layer: clocking, resets and the units of both directions.
// The receive path frames, checks and buffers what the PHY delivers, and the
// transmit path stamps, protects, keeps and sends what the transaction layer
// offers. link_control runs initialization and the retry handshakes, and
// ahb_regs carries configuration and status across to hclk.
module phobos_ll #(
  parameter int TAIL_SLOTS = 4
) (
  input  logic         link_clk,
  input  logic         link_rst_n,

  input  logic [511:0] phy_rx_data,
  input  logic         phy_rx_valid,
  output logic [511:0] phy_tx_data,
  input  logic         phy_tx_ready,

  output logic [511:0] tl_rx_data,
  output logic [3:0]   tl_rx_valid,
  output logic [3:0]   tl_rx_sop,
  output logic [3:0]   tl_rx_eop,
  input  logic         tl_rx_ready,

  input  logic [511:0] tl_tx_data,
  input  logic [3:0]   tl_tx_valid,
  input  logic [3:0]   tl_tx_sop,
  input  logic [3:0]   tl_tx_eop,
  output logic         tl_tx_ready,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clock selection
  logic link_root_clk;
  logic ahb_root_clk;

  clock_mux u_link_clk_mux (
    .functional_clk (link_clk),
    .test_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (link_root_clk)
  );

  clock_mux u_hclk_mux (
    .functional_clk (hclk),
    .test_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (ahb_root_clk)
  );

  // link-domain reset
  logic link_rst;

  reset_sync u_link_reset_sync (
    .clk       (link_root_clk),
    .rst_n_in  (link_rst_n),
    .rst_out   (link_rst)
  );

  // link state from link_control
  logic link_up;
  logic receive_up;
  logic link_clear;
  logic send_init;
  logic init_seen;
  logic send_start_retry;
  logic link_failing;
  logic tx_quiet;

  // receive path to the rest
  logic       rx_error_abort;
  logic       rx_error;
  logic [9:0] rx_good_frp;
  logic       rx_start_retry;
  logic [9:0] rx_start_retry_ptr;
  logic       rx_init_clear;
  logic       rx_init_set;
  logic       rx_rtc_valid;
  logic [6:0] rx_rtc_sum;
  logic       rx_rrp_valid;
  logic [9:0] rx_rrp;
  logic       phy_trained;
  logic [2:0] tokens_freed;

  // transmit path to the rest
  logic        tx_start_retry_sent;
  logic        tx_init_set_sent;
  logic        tx_replay_active;
  logic        tx_replay_start;
  logic [8:0]  tx_credits;
  logic [10:0] tx_retry_free;

  // configuration and events
  logic [15:0] cfg_retry_timeout;
  logic [3:0]  cfg_retry_limit;
  logic        event_link_up;
  logic        event_link_down;
  logic        event_link_failed;

  // coarse clock gates
  logic rx_gate_enable;
  logic read_gate_enable;
  logic tx_gate_enable;
  logic rx_clk;
  logic read_clk;
  logic tx_clk;
  logic rx_framer_busy;
  logic rx_check_busy;
  logic buffer_write_busy;
  logic buffer_read_busy;
  logic tx_busy;

  assign rx_gate_enable = link_rst | rx_framer_busy | rx_check_busy | buffer_write_busy;
  assign read_gate_enable = link_rst | buffer_read_busy;
  assign tx_gate_enable = link_rst | tx_busy;

  clock_gate u_rx_gate (
    .clk         (link_root_clk),
    .enable      (rx_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (rx_clk)
  );

  clock_gate u_read_gate (
    .clk         (link_root_clk),
    .enable      (read_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  clock_gate u_tx_gate (
    .clk         (link_root_clk),
    .enable      (tx_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (tx_clk)
  );

  // receive path
  logic [511:0] framed_data;
  logic [127:0] framed_crc_term;
  logic [3:0]   framed_packet;
  logic [3:0]   framed_header;
  logic [3:0]   framed_tail;
  logic [3:0]   framed_transaction;
  logic [3:0]   framed_sequenced;
  logic [3:0]   framed_carries_rrp;
  logic [15:0]  framed_length;
  logic [3:0]   framed_header_error;
  logic [3:0]   framed_slot_error;
  logic [3:0]   framed_init;
  logic         framed_init_burst;
  logic         framed_resume;
  logic [3:0]   checked_write;
  logic [511:0] checked_data;
  logic         checked_commit;
  logic         checked_abort;
  logic [2:0]   checked_write_count;
  logic [2:0]   checked_commit_count;
  logic [8:0]   buffer_free;

  rx_framer #(
    .TAIL_SLOTS (TAIL_SLOTS)
  ) u_rx_framer (
    .clk                (link_root_clk),
    .gclk               (rx_clk),
    .rst                (link_rst),
    .clear              (link_clear),
    .phy_rx_data        (phy_rx_data),
    .phy_rx_valid       (phy_rx_valid),
    .phy_tx_ready       (phy_tx_ready),
    .link_up            (link_up),
    .error_abort        (rx_error_abort),
    .phy_trained        (phy_trained),
    .start_retry        (rx_start_retry),
    .start_retry_ptr    (rx_start_retry_ptr),
    .framed_data        (framed_data),
    .framed_crc_term    (framed_crc_term),
    .framed_packet      (framed_packet),
    .framed_header      (framed_header),
    .framed_tail        (framed_tail),
    .framed_transaction (framed_transaction),
    .framed_sequenced   (framed_sequenced),
    .framed_carries_rrp (framed_carries_rrp),
    .framed_length      (framed_length),
    .framed_header_error(framed_header_error),
    .framed_slot_error  (framed_slot_error),
    .framed_init        (framed_init),
    .framed_init_burst  (framed_init_burst),
    .framed_resume      (framed_resume),
    .busy               (rx_framer_busy)
  );

  rx_check u_rx_check (
    .clk                 (link_root_clk),
    .gclk                (rx_clk),
    .rst                 (link_rst),
    .clear               (link_clear),
    .receive_up          (receive_up),
    .framed_data         (framed_data),
    .framed_crc_term     (framed_crc_term),
    .framed_packet       (framed_packet),
    .framed_header       (framed_header),
    .framed_tail         (framed_tail),
    .framed_transaction  (framed_transaction),
    .framed_sequenced    (framed_sequenced),
    .framed_carries_rrp  (framed_carries_rrp),
    .framed_length       (framed_length),
    .framed_header_error (framed_header_error),
    .framed_slot_error   (framed_slot_error),
    .framed_init         (framed_init),
    .framed_init_burst   (framed_init_burst),
    .framed_resume       (framed_resume),
    .buffer_free         (buffer_free),
    .checked_write       (checked_write),
    .checked_data        (checked_data),
    .checked_write_count (checked_write_count),
    .checked_commit      (checked_commit),
    .checked_commit_count(checked_commit_count),
    .checked_abort       (checked_abort),
    .error_abort         (rx_error_abort),
    .error_event         (rx_error),
    .good_frp            (rx_good_frp),
    .init_clear          (rx_init_clear),
    .init_set            (rx_init_set),
    .rtc_valid           (rx_rtc_valid),
    .rtc_sum             (rx_rtc_sum),
    .rrp_valid           (rx_rrp_valid),
    .rrp                 (rx_rrp),
    .busy                (rx_check_busy)
  );

  // The buffer's write side has no gated register: the macros take rx_check's registers.
  assign buffer_write_busy = 1'b0;

  input_buffer u_input_buffer (
    .clk                 (link_root_clk),
    .read_clk            (read_clk),
    .rst                 (link_rst),
    .clear               (link_clear),
    .link_up             (link_up),
    .checked_write       (checked_write),
    .checked_data        (checked_data),
    .checked_write_count (checked_write_count),
    .checked_commit      (checked_commit),
    .checked_commit_count(checked_commit_count),
    .checked_abort       (checked_abort),
    .buffer_free         (buffer_free),
    .tl_rx_data          (tl_rx_data),
    .tl_rx_valid         (tl_rx_valid),
    .tl_rx_sop           (tl_rx_sop),
    .tl_rx_eop           (tl_rx_eop),
    .tl_rx_ready         (tl_rx_ready),
    .tokens_freed        (tokens_freed),
    .read_busy           (buffer_read_busy)
  );

  // link control
  link_control u_link_control (
    .clk                (link_root_clk),
    .rst                (link_rst),
    .phy_trained        (phy_trained),
    .rx_error_abort     (rx_error_abort),
    .rx_error           (rx_error),
    .rx_init_clear      (rx_init_clear),
    .rx_init_set        (rx_init_set),
    .tx_start_retry_sent(tx_start_retry_sent),
    .tx_init_set_sent   (tx_init_set_sent),
    .tx_quiet           (tx_quiet),
    .cfg_retry_timeout  (cfg_retry_timeout),
    .cfg_retry_limit    (cfg_retry_limit),
    .link_up            (link_up),
    .receive_up         (receive_up),
    .link_clear         (link_clear),
    .send_init          (send_init),
    .init_seen          (init_seen),
    .send_start_retry   (send_start_retry),
    .link_failing       (link_failing),
    .event_link_up      (event_link_up),
    .event_link_down    (event_link_down),
    .event_link_failed  (event_link_failed)
  );

  // transmit path
  logic [23:0]  lane_prefix;
  logic [3:0]   lane_room;
  logic         tret_room;
  logic [4:0]   split_select;
  logic         tret_taken;
  logic         tokens_return;
  logic [4:0]   return_count;
  logic         tokens_owed_any;
  logic [10:0]  ack_advance;
  logic [511:0] stamped_data;
  logic [3:0]   stamped_valid;
  logic [3:0]   stamped_header;
  logic [3:0]   stamped_tail;
  logic [3:0]   stamped_keep;
  logic [511:0] replay_data;
  logic         replay_group;
  logic [3:0]   replay_valid;
  logic [3:0]   replay_header;
  logic [3:0]   replay_tail;
  logic         replay_request;
  logic         request_waiting;
  logic         replay_busy;
  logic         replay_stopping;
  logic         replay_idle;
  logic         stamper_quiet;
  logic         crc_quiet;
  logic         tx_stamper_busy;
  logic         tx_crc_busy;
  logic         retry_busy;

  assign tx_busy = tx_stamper_busy | tx_crc_busy | retry_busy;
  assign tx_quiet = stamper_quiet & replay_idle & crc_quiet;

  token_counters u_token_counters (
    .clk              (link_root_clk),
    .rst              (link_rst),
    .clear            (link_clear),
    .link_up          (link_up),
    .rx_rtc_valid     (rx_rtc_valid),
    .rx_rtc_sum       (rx_rtc_sum),
    .tokens_freed     (tokens_freed),
    .ack_advance      (ack_advance),
    .lane_prefix      (lane_prefix),
    .lane_room        (lane_room),
    .tret_room        (tret_room),
    .split_select     (split_select),
    .tret_taken       (tret_taken),
    .tokens_return    (tokens_return),
    .return_count     (return_count),
    .tokens_owed_any  (tokens_owed_any),
    .credits          (tx_credits)
  );

  tx_stamper #(
    .TAIL_SLOTS (TAIL_SLOTS)
  ) u_tx_stamper (
    .clk              (link_root_clk),
    .gclk             (tx_clk),
    .rst              (link_rst),
    .clear            (link_clear),
    .tl_tx_data       (tl_tx_data),
    .tl_tx_valid      (tl_tx_valid),
    .tl_tx_sop        (tl_tx_sop),
    .tl_tx_eop        (tl_tx_eop),
    .tl_tx_ready      (tl_tx_ready),
    .link_up          (link_up),
    .send_init        (send_init),
    .init_seen        (init_seen),
    .send_start_retry (send_start_retry),
    .link_failing     (link_failing),
    .good_frp         (rx_good_frp),
    .start_retry      (rx_start_retry),
    .lane_prefix      (lane_prefix),
    .lane_room        (lane_room),
    .tret_room        (tret_room),
    .split_select     (split_select),
    .tret_taken       (tret_taken),
    .tokens_return    (tokens_return),
    .return_count     (return_count),
    .tokens_owed_any  (tokens_owed_any),
    .replay_busy      (replay_busy),
    .replay_stopping  (replay_stopping),
    .replay_request   (replay_request),
    .request_waiting  (request_waiting),
    .quiet            (stamper_quiet),
    .stamped_data     (stamped_data),
    .stamped_valid    (stamped_valid),
    .stamped_header   (stamped_header),
    .stamped_tail     (stamped_tail),
    .stamped_keep     (stamped_keep),
    .start_retry_sent (tx_start_retry_sent),
    .init_set_sent    (tx_init_set_sent),
    .replay_active    (tx_replay_active),
    .busy             (tx_stamper_busy)
  );

  assign tx_replay_start = replay_request;

  retry_buffer #(
    .TAIL_SLOTS (TAIL_SLOTS)
  ) u_retry_buffer (
    .clk             (link_root_clk),
    .gclk            (tx_clk),
    .rst             (link_rst),
    .clear           (link_clear),
    .link_up         (link_up),
    .stamped_data    (stamped_data),
    .stamped_keep    (stamped_keep),
    .rx_rrp_valid    (rx_rrp_valid),
    .rx_rrp          (rx_rrp),
    .start_retry     (rx_start_retry),
    .start_retry_ptr (rx_start_retry_ptr),
    .replay_request  (replay_request),
    .request_waiting (request_waiting),
    .replay_data     (replay_data),
    .replay_group    (replay_group),
    .replay_valid    (replay_valid),
    .replay_header   (replay_header),
    .replay_tail     (replay_tail),
    .replay_busy     (replay_busy),
    .replay_stopping (replay_stopping),
    .replay_idle     (replay_idle),
    .ack_advance     (ack_advance),
    .retry_free      (tx_retry_free),
    .busy            (retry_busy)
  );

  tx_crc u_tx_crc (
    .clk            (link_root_clk),
    .gclk           (tx_clk),
    .rst            (link_rst),
    .clear          (link_clear),
    .stamped_data   (stamped_data),
    .stamped_valid  (stamped_valid),
    .stamped_header (stamped_header),
    .stamped_tail   (stamped_tail),
    .replay_data    (replay_data),
    .replay_group   (replay_group),
    .replay_valid   (replay_valid),
    .replay_header  (replay_header),
    .replay_tail    (replay_tail),
    .good_frp       (rx_good_frp),
    .phy_tx_data    (phy_tx_data),
    .quiet          (crc_quiet),
    .busy           (tx_crc_busy)
  );

  // register file and crossings
  ahb_regs u_ahb_regs (
    .hclk              (ahb_root_clk),
    .hresetn           (hresetn),
    .scan_en           (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_irq           (ahb_irq),
    .link_clk          (link_root_clk),
    .link_rst          (link_rst),
    .cfg_retry_timeout (cfg_retry_timeout),
    .cfg_retry_limit   (cfg_retry_limit),
    .link_up           (link_up),
    .error_abort       (rx_error_abort),
    .replay_active     (tx_replay_active),
    .credits           (tx_credits),
    .retry_free        (tx_retry_free),
    .event_link_up     (event_link_up),
    .event_link_down   (event_link_down),
    .event_rx_error    (rx_error),
    .event_link_failed (event_link_failed),
    .event_replay      (tx_replay_start)
  );

  // Each scan_out is held low in functional mode; scan stitching puts the chain ends on these gates.
  for (genvar chain = 0; chain < 16; chain++) begin : gen_scan_out
    assign scan_out[chain] = test_mode & scan_in[chain];
  end

endmodule
