// Flit formats, CRC-32K and run bookkeeping shared by the bench components
`timescale 1ns/1ps
package phobos_tb_pkg;

  typedef logic [127:0] flit_t;

  localparam logic [31:0] CRC_POLY = 32'h741B_8CD7;

  localparam logic [6:0] CMD_NULL  = 7'h00;
  localparam logic [6:0] CMD_PRET  = 7'h01;
  localparam logic [6:0] CMD_TRET  = 7'h02;
  localparam logic [6:0] CMD_IRTRY = 7'h03;
  localparam logic [6:0] CMD_INIT  = 7'h04;

  localparam int TAIL_SLOTS = 4;

  // INIT flits are ignored this long after a reset, an own clear and (FLAG_A = 1 only) after link-up
  localparam int INIT_GUARD = 256;

  // a StartRetry run ends after this many cycles without a good StartRetry flit
  localparam int RUN_GAP = 8;

  // the retry buffer keeps one of its 1024 places free
  localparam int RETRY_PLACES = 1023;

  localparam int TIMER_MIN = 64;

  localparam int DIR_RX = 0;
  localparam int DIR_TX = 1;

  // flit kinds carried beside the data through the channels
  localparam int K_NULL = 0;
  localparam int K_PRET = 1;
  localparam int K_TRET = 2;
  localparam int K_SR   = 3;
  localparam int K_CEA  = 4;
  localparam int K_INIT = 5;
  localparam int K_HEAD = 6;
  localparam int K_BODY = 7;
  localparam int K_BAD  = 8;
  // an IRTRY with FLAG_A = FLAG_B = 1 is a StartRetry and a ClearErrorAbort; kind masks with either bit match it
  localparam int K_BOTH = 10;

  typedef struct packed {
    logic [3:0]  kind;
    logic        tail;
    logic        corrupt;
    logic [31:0] id;
  } tag_t;

  typedef struct packed {
    logic [31:0]        id;
    logic [3:0]         len;
    logic [8:0][127:0]  flits;
  } packet_t;

  // run state
  longint unsigned cycle = 0;
  longint unsigned hcycle = 0;
  bit              failed = 0;
  bit              debug = 0;
  bit              explore = 0;
  bit              reported[string];
  int              last_clear_cycle = -100000;
  int              clear_events = 0;
  int              worst_rx_latency = -1;
  int              worst_replay_latency = -1;
  int              rx_latency_samples = 0;
  int              replay_latency_samples = 0;

  // throughput window, cycles from window_start up to but not including window_end
  int              window_start = -1;
  int              window_end = -1;

  // with +explore the run goes on after the first failure, for debugging
  function automatic void fail(string reason);
    if (explore) begin
      if (!reported.exists(reason)) $display("BENCH FAIL cycle %0d: %s", cycle, reason);
      reported[reason] = 1;
    end
    else if (!failed) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, reason);
      $finish;
    end
    failed = 1;
  endfunction

  function automatic void note_clear();
    last_clear_cycle = int'(cycle);
    clear_events++;
  endfunction

  // header and tail fields
  function automatic logic [6:0] f_cmd(flit_t f);
    return f[6:0];
  endfunction

  function automatic logic [3:0] f_lng(flit_t f);
    return f[10:7];
  endfunction

  function automatic logic [3:0] f_dln(flit_t f);
    return f[14:11];
  endfunction

  // length fields of a header that is not a NULL flit
  function automatic bit length_ok(flit_t f);
    logic [6:0] cmd;
    cmd = f_cmd(f);
    if (f_lng(f) != f_dln(f)) return 0;
    if (cmd >= 7'h08) return f_lng(f) >= 1 && f_lng(f) <= 9;
    if (cmd >= 7'h05) return 0;
    return f_lng(f) == 1;
  endfunction

  function automatic logic [9:0] f_rrp(flit_t f);
    return f[73:64];
  endfunction

  function automatic logic [9:0] f_frp(flit_t f);
    return f[83:74];
  endfunction

  function automatic logic [2:0] f_seq(flit_t f);
    return f[86:84];
  endfunction

  function automatic logic [4:0] f_rtc(flit_t f);
    return f[91:87];
  endfunction

  function automatic logic [31:0] f_crc(flit_t f);
    return f[127:96];
  endfunction

  function automatic logic [31:0] f_id(flit_t f);
    return f[49:18];
  endfunction

  // CRC-32K, bit 0 of each flit first
  function automatic logic [31:0] crc_flit(logic [31:0] r, flit_t f);
    logic feedback;
    for (int i = 0; i < 128; i++) begin
      feedback = r[31] ^ f[i];
      r = {r[30:0], 1'b0};
      if (feedback) r ^= CRC_POLY;
    end
    return r;
  endfunction

  function automatic logic [31:0] packet_crc(packet_t p);
    logic [31:0] r;
    flit_t f;
    r = '0;
    for (int i = 0; i < int'(p.len); i++) begin
      f = p.flits[i];
      if (i == int'(p.len) - 1) f[127:96] = '0;
      r = crc_flit(r, f);
    end
    return r;
  endfunction

  function automatic logic crc_good(packet_t p);
    return packet_crc(p) == p.flits[p.len - 1][127:96];
  endfunction

  function automatic packet_t single(flit_t f);
    packet_t p;
    p = '0;
    p.len = 1;
    p.flits[0] = f;
    return p;
  endfunction

  // good single-flit link packet (LNG = DLN = 1, CRC right)
  function automatic logic good_single(flit_t f);
    if (f_lng(f) != 1 || f_dln(f) != 1) return 0;
    return crc_good(single(f));
  endfunction

  function automatic packet_t seal(packet_t p);
    p.flits[p.len - 1][127:96] = packet_crc(p);
    return p;
  endfunction

  function automatic flit_t link_flit(logic [6:0] cmd, logic flag_a, logic flag_b, logic [9:0] rrp,
                                      logic [9:0] frp, logic [2:0] seq, logic [4:0] rtc);
    packet_t p;
    p = '0;
    p.len = 1;
    p.flits[0][6:0] = cmd;
    p.flits[0][10:7] = 4'd1;
    p.flits[0][14:11] = 4'd1;
    p.flits[0][16] = flag_a;
    p.flits[0][17] = flag_b;
    p.flits[0][73:64] = rrp;
    p.flits[0][83:74] = frp;
    p.flits[0][86:84] = seq;
    p.flits[0][91:87] = rtc;
    p = seal(p);
    return p.flits[0];
  endfunction

  function automatic flit_t init_flit(logic flag_a);
    return link_flit(CMD_INIT, flag_a, 1'b0, '0, '0, '0, '0);
  endfunction

  // one group of an IRTRY burst: TAIL_SLOTS IRTRY flits from flit 0, NULL flits after them
  function automatic logic [511:0] burst_group(logic flag_a, logic flag_b, logic [9:0] rrp);
    logic [511:0] group;
    group = '0;
    for (int lane = 0; lane < TAIL_SLOTS; lane++)
      group[lane*128 +: 128] = link_flit(CMD_IRTRY, flag_a, flag_b, rrp, '0, '0, '0);
    return group;
  endfunction

  // what a group can be part of, whatever its framing: a burst group of StartRetry (FLAG_A) or ClearErrorAbort
  // (FLAG_B) flits, or an INIT group, each with every flit NULL or a good single-flit IRTRY or INIT of its kind
  typedef struct packed {
    logic       start_retry;
    logic       clear_abort;
    logic       init;
    logic       init_flag;
    logic [9:0] rrp;
  } group_kind_t;

  function automatic group_kind_t classify_group(logic [511:0] group);
    group_kind_t kind;
    flit_t f;
    bit sr_all;
    bit cea_all;
    bit init_all;
    bit sr_any;
    bit cea_any;
    bit init_any;
    kind = '0;
    sr_all = 1;
    cea_all = 1;
    init_all = 1;
    sr_any = 0;
    cea_any = 0;
    init_any = 0;
    for (int lane = 3; lane >= 0; lane--) begin
      f = group[lane*128 +: 128];
      if (f == '0) continue;
      if (f_cmd(f) == CMD_IRTRY && good_single(f)) begin
        init_all = 0;
        if (f[16]) begin
          sr_any = 1;
          kind.rrp = f_rrp(f);
        end
        else sr_all = 0;
        if (f[17]) cea_any = 1;
        else cea_all = 0;
      end else if (f_cmd(f) == CMD_INIT && good_single(f)) begin
        sr_all = 0;
        cea_all = 0;
        init_any = 1;
        kind.init_flag = f[16];
      end else begin
        sr_all = 0;
        cea_all = 0;
        init_all = 0;
      end
    end
    kind.start_retry = sr_all && sr_any;
    kind.clear_abort = cea_all && cea_any;
    kind.init = init_all && init_any;
    return kind;
  endfunction

  // transaction packet as the transaction layer offers it (tail fields zero)
  function automatic packet_t make_packet(logic [31:0] id, int len, int dir);
    packet_t p;
    p = '0;
    p.id = id;
    p.len = 4'(len);
    for (int i = 0; i < len; i++) p.flits[i] = {$urandom, $urandom, $urandom, $urandom};
    p.flits[0][6:0] = 7'(8 + $urandom_range(0, 119));
    p.flits[0][10:7] = 4'(len);
    p.flits[0][14:11] = 4'(len);
    p.flits[0][17:15] = '0;
    p.flits[0][49:18] = id;
    p.flits[0][50] = 1'(dir);
    p.flits[len - 1][127:64] = '0;
    return p;
  endfunction

endpackage
