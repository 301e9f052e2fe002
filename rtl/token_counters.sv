// We keep the transmit credits, the retry-buffer room and the tokens owed, and close the one-cycle
// check and update loop on them. The stamper gives us the header-length prefix at each lane of the
// group it checks, and we answer with the lanes whose packets fit both the credits and the
// retry-buffer room. It then tells us where the group was split, and we take that prefix off both
// counts. Each candidate result is a carry-save reduction followed by a carry-lookahead add, formed
// in parallel with the compare, so the loop ends in a one-hot select.
module token_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        link_up,

  input  logic        rx_rtc_valid,
  input  logic [6:0]  rx_rtc_sum,
  input  logic [2:0]  tokens_freed,
  input  logic [10:0] ack_advance,

  input  logic [23:0] lane_prefix,
  output logic [3:0]  lane_room,
  output logic        tret_room,
  input  logic [4:0]  split_select,
  input  logic        tret_taken,
  input  logic        tokens_return,
  output logic [4:0]  return_count,
  output logic        tokens_owed_any,

  output logic [8:0]  credits
);

  localparam int WIDTH = 12;
  localparam logic [8:0] LINK_UP_CREDITS = 9'd256;
  // One place is kept back, so an RRP equal to the write pointer always means an empty buffer.
  localparam logic [10:0] RETRY_ROOM = 11'd1023;

  // Carry-lookahead adder (Kogge-Stone prefix of generate and propagate)
  function automatic logic [WIDTH:0] lookahead_add(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                  input logic carry_in);
    logic [WIDTH-1:0] half_sum;
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;
    logic [WIDTH:0]   carry;
    half_sum = a ^ b;
    group_generate = a & b;
    group_propagate = half_sum;
    for (int level = 0; level < 4; level++) begin
      for (int position = WIDTH - 1; position >= (1 << level); position--) begin
        group_generate[position] = group_generate[position] |
                                   (group_propagate[position] & group_generate[position - (1 << level)]);
        group_propagate[position] = group_propagate[position] & group_propagate[position - (1 << level)];
      end
    end
    carry[0] = carry_in;
    for (int position = 0; position < WIDTH; position++) begin
      carry[position + 1] = group_generate[position] | (group_propagate[position] & carry_in);
    end
    return {carry[WIDTH], half_sum ^ carry[WIDTH-1:0]};
  endfunction

  // a + b - c as a carry-save row and one lookahead add
  function automatic logic [WIDTH-1:0] add_subtract(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                   input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] save_sum;
    logic [WIDTH-1:0] save_carry;
    logic [WIDTH:0]   result;
    save_sum = a ^ b ^ ~c;
    save_carry = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & ~c[WIDTH-2:0]) | (b[WIDTH-2:0] & ~c[WIDTH-2:0]), 1'b0};
    result = lookahead_add(save_sum, save_carry, 1'b1);
    return result[WIDTH-1:0];
  endfunction

  // a >= b
  function automatic logic at_least(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b);
    logic [WIDTH:0] result;
    result = lookahead_add(a, ~b, 1'b1);
    return result[WIDTH];
  endfunction

  logic [8:0]  credits_q;
  logic [10:0] room_q;
  logic [8:0]  owed_q;
  logic        up_q;

  // split candidates
  logic [WIDTH-1:0] taken_length [5];
  logic [WIDTH-1:0] rtc_added;

  assign taken_length[0] = '0;
  for (genvar lane = 0; lane < 4; lane++) begin : gen_taken
    assign taken_length[lane + 1] = WIDTH'(lane_prefix[6*lane +: 6]);
  end
  assign rtc_added = rx_rtc_valid ? WIDTH'(rx_rtc_sum) : '0;

  // room compare
  for (genvar lane = 0; lane < 4; lane++) begin : gen_room
    assign lane_room[lane] = at_least(WIDTH'(credits_q), taken_length[lane + 1]) &
                             at_least(WIDTH'(room_q), taken_length[lane + 1]);
  end
  assign tret_room = room_q != '0;

  // next credits and room
  logic [WIDTH-1:0] credit_candidate [5];
  logic [WIDTH-1:0] room_candidate [5];
  logic [WIDTH-1:0] room_after_tret;
  logic [8:0]       credits_next;
  logic [10:0]      room_next;

  for (genvar split = 0; split < 5; split++) begin : gen_candidate
    assign credit_candidate[split] = add_subtract(WIDTH'(credits_q), rtc_added, taken_length[split]);
    assign room_candidate[split] = add_subtract(WIDTH'(room_q), WIDTH'(ack_advance), taken_length[split]);
  end
  assign room_after_tret = add_subtract(WIDTH'(room_q), WIDTH'(ack_advance), WIDTH'(1));

  always_comb begin
    credits_next = '0;
    room_next = tret_taken ? room_after_tret[10:0] : '0;
    for (int split = 0; split < 5; split++) begin
      credits_next = credits_next | ({9{split_select[split]}} & credit_candidate[split][8:0]);
      room_next = room_next | ({11{split_select[split] & ~tret_taken}} & room_candidate[split][10:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear | ~link_up) begin
      credits_q <= '0;
      room_q <= RETRY_ROOM;
      up_q <= 1'b0;
    end else begin
      up_q <= 1'b1;
      credits_q <= up_q ? credits_next : LINK_UP_CREDITS;
      room_q <= room_next;
    end
  end

  // tokens owed
  logic [WIDTH-1:0] owed_plus_freed;
  logic [WIDTH-1:0] owed_after_return;

  assign return_count = (owed_q >= 9'd31) ? 5'd31 : owed_q[4:0];
  assign owed_plus_freed = add_subtract(WIDTH'(owed_q), WIDTH'(tokens_freed), '0);
  assign owed_after_return = add_subtract(WIDTH'(owed_q), WIDTH'(tokens_freed), WIDTH'(return_count));

  always_ff @(posedge clk) begin
    if (rst | clear | ~link_up) begin
      owed_q <= '0;
    end else begin
      owed_q <= tokens_return ? owed_after_return[8:0] : owed_plus_freed[8:0];
    end
  end

  assign tokens_owed_any = owed_q != '0;
  assign credits = credits_q;

endmodule
