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
  realtime last_corrupt_time = 0;

  parse_t       parse_state = '0;
  logic [511:0] data_line[DELAY];
  tag_t [3:0]   tag_line[DELAY];

  function automatic bit kind_in(int mask, tag_t tag);
    if (mask[tag.kind]) return 1;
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

  function automatic void resync();
    parse_state = '0;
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

  function automatic void inject();
    flit_t f;
    bit burst;
    burst = burst_groups > 0;
    if (burst) burst_groups--;
    for (int lane = 0; lane < 4; lane++) begin
      f = group[lane*128 +: 128];
      if (erase_count != 0 && kind_in(erase_mask, tags[lane])) begin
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
      if (flip_arm_kind >= 0 && !flip_armed && int'(tags[lane].kind) == flip_arm_kind && !tags[lane].corrupt)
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
    parse_state = '0;
    for (int i = 0; i < DELAY; i++) begin
      data_line[i] = '0;
      tag_line[i] = '0;
    end
  end

  always @(posedge clk) begin
    group = carry ? in_data : '0;
    parse_group(parse_state, group, tags);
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
