// One direction of the link: fixed delay with error injection
`timescale 1ns/1ps
module phobos_channel
  import phobos_tb_pkg::*;
#(
  parameter int DELAY = 2
) (
  input  logic         clk,
  input  logic         carry,
  input  logic [511:0] in_data,
  output logic [511:0] out_data,
  output tag_t [3:0]   out_tag
);

  // injection controls, set by the test
  int     flip_mask = 0;
  int     flip_count = 0;
  int     flip_skip = 0;
  int     flip_bits = 1;
  int     flip_arm_kind = -1;
  bit     flip_armed = 0;
  int     erase_mask = 0;
  int     erase_count = 0;
  int     xor_mask_kinds = 0;
  int     xor_count = 0;
  flit_t  xor_pattern = '0;
  int     burst_groups = 0;
  int     random_per_mille = 0;
  int     random_mask = 0;

  int     corrupted = 0;
  int     erased = 0;
  int     flip_group_kinds = 0;
  int     flip_length_errors = 0;
  realtime last_corrupt_time = 0;

  int           open_remaining = 0;
  logic [31:0]  open_id = '0;
  packet_t      open_packet = '0;
  bit           open_cut = 0;
  logic [511:0] data_line[DELAY];
  tag_t [3:0]   tag_line[DELAY];

  function automatic bit kind_in(int mask, tag_t tag);
    if (mask[tag.kind]) return 1;
    if (int'(tag.kind) == K_BOTH && (mask[K_SR] || mask[K_CEA])) return 1;
    if (mask[9] && tag.tail && (int'(tag.kind) == K_HEAD || int'(tag.kind) == K_BODY)) return 1;
    return 0;
  endfunction

  function automatic flit_t flip(flit_t f, int bits);
    int position;
    for (int i = 0; i < bits; i++) begin
      position = $urandom_range(0, 127);
      f[position] ^= 1'b1;
    end
    return f;
  endfunction

  function automatic void clear_injection();
    flip_count = 0;
    flip_skip = 0;
    flip_arm_kind = -1;
    flip_armed = 0;
    erase_count = 0;
    xor_count = 0;
    burst_groups = 0;
    random_per_mille = 0;
  endfunction

  // the group in flight is kept at module level: Verilator drops the write-back of a wide inout argument here
  logic [511:0] group;
  tag_t [3:0]   tags;

  // framing of the clean stream, for the tags that travel with the data. We keep the state at module level because an
  // inout struct argument lost its updates between groups in this simulator, and the tags fell out of step with the
  // packets. Every framed packet must have a good CRC, unless a clear cut it and zero flits filled it up.
  function automatic void frame();
    flit_t f;
    int lng;
    for (int lane = 0; lane < 4; lane++) begin
      f = group[lane*128 +: 128];
      tags[lane] = '0;
      // a packet cut by a link clear is followed by INIT groups
      if (open_remaining > 0 && lane == 0 && f_cmd(f) == CMD_INIT && group[511:128] == '0 && good_single(f))
        open_remaining = 0;
      if (open_remaining > 0) begin
        open_remaining--;
        tags[lane].kind = 4'(K_BODY);
        tags[lane].id = open_id;
        tags[lane].tail = (open_remaining == 0);
        open_packet.flits[int'(open_packet.len) - open_remaining - 1] = f;
        if (f == '0) open_cut = 1;
        if (open_remaining == 0 && !open_cut && !crc_good(open_packet))
          fail($sformatf("channel %m: framing out of step with the stream (packet of %0d flits ending in lane %0d)",
                         open_packet.len, lane));
      end else if (f_cmd(f) == CMD_NULL) begin
        tags[lane].kind = 4'(K_NULL);
      end else if (f_cmd(f) >= 7'h08) begin
        lng = int'(f_lng(f));
        if (lng < 1 || lng > 9) lng = 1;
        open_remaining = lng - 1;
        open_id = f_id(f);
        open_packet = '0;
        open_packet.len = 4'(lng);
        open_packet.flits[0] = f;
        open_cut = 0;
        if (lng == 1 && !crc_good(open_packet))
          fail($sformatf("channel %m: framing out of step with the stream (one-flit packet in lane %0d)", lane));
        tags[lane].kind = 4'(K_HEAD);
        tags[lane].id = f_id(f);
        tags[lane].tail = (lng == 1);
      end else begin
        if (!crc_good(single(f)))
          fail($sformatf("channel %m: framing out of step with the stream (link flit CMD %0h in lane %0d)", f_cmd(f), lane));
        tags[lane].tail = 1;
        case (f_cmd(f))
          CMD_PRET:  tags[lane].kind = 4'(K_PRET);
          CMD_TRET:  tags[lane].kind = 4'(K_TRET);
          CMD_IRTRY: tags[lane].kind = f[16] && f[17] ? 4'(K_BOTH) : f[16] ? 4'(K_SR) : 4'(K_CEA);
          CMD_INIT:  tags[lane].kind = 4'(K_INIT);
          default:   tags[lane].kind = 4'(K_BAD);
        endcase
      end
    end
  endfunction

  function automatic void inject();
    flit_t f;
    bit burst;
    burst = burst_groups > 0;
    if (burst) burst_groups--;
    for (int lane = 0; lane < 4; lane++) begin
      f = group[lane*128 +: 128];
      if (erase_count != 0 && kind_in(erase_mask, tags[lane])) begin
        if (debug) $display("DBG %0d channel %m erases lane %0d kind %0d", cycle, lane, tags[lane].kind);
        f = '0;
        tags[lane].kind = 4'(K_NULL);
        if (erase_count > 0) erase_count--;
        erased++;
      end else if (burst) begin
        f = flip(f, 3);
        tags[lane].corrupt = 1;
      end else if (xor_count > 0 && kind_in(xor_mask_kinds, tags[lane])) begin
        f ^= xor_pattern;
        xor_count--;
        tags[lane].corrupt = 1;
      end else if (flip_count > 0 && (flip_arm_kind < 0 || flip_armed) && kind_in(flip_mask, tags[lane])) begin
        if (flip_skip > 0) flip_skip--;
        else begin
          f = flip(f, flip_bits);
          flip_count--;
          tags[lane].corrupt = 1;
          if (!length_ok(f)) flip_length_errors++;
          flip_group_kinds = 0;
          for (int other = 0; other < 4; other++) flip_group_kinds |= 1 << int'(tags[other].kind);
          if (debug) $display("DBG %0d channel %m flips lane %0d kind %0d", cycle, lane, tags[lane].kind);
          if (flip_count == 0) begin
            flip_arm_kind = -1;
            flip_armed = 0;
          end
        end
      end else if (random_per_mille > 0 && kind_in(random_mask, tags[lane]) &&
                   $urandom_range(0, 999) < random_per_mille) begin
        f = flip(f, 1 + $urandom_range(0, 1));
        tags[lane].corrupt = 1;
      end
      // counting of flip_skip starts after the first clean flit of the arming kind
      if (flip_arm_kind >= 0 && !flip_armed && kind_in(1 << flip_arm_kind, tags[lane]) && !tags[lane].corrupt)
        flip_armed = 1;
      if (tags[lane].corrupt) begin
        corrupted++;
        last_corrupt_time = $realtime;
      end
      group[lane*128 +: 128] = f;
    end
  endfunction

  initial begin
    out_data = '0;
    out_tag = '0;
    open_remaining = 0;
    for (int i = 0; i < DELAY; i++) begin
      data_line[i] = '0;
      tag_line[i] = '0;
    end
  end

  always @(posedge clk) begin
    group = carry ? in_data : '0;
    frame();
    inject();
    for (int i = DELAY - 1; i > 0; i--) begin
      data_line[i] <= data_line[i-1];
      tag_line[i] <= tag_line[i-1];
    end
    data_line[0] <= group;
    tag_line[0] <= tags;
    out_data <= data_line[DELAY-1];
    out_tag <= tag_line[DELAY-1];
  end

endmodule
