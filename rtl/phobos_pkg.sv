// Flit fields, commands and CRC-32K matrices shared by the receive and transmit paths
package phobos_pkg;

  localparam int FLIT_BITS = 128;
  localparam int LANES = 4;
  localparam int GROUP_BITS = FLIT_BITS * LANES;

  // header fields
  localparam int CMD_LSB = 0;
  localparam int CMD_BITS = 7;
  localparam int LNG_LSB = 7;
  localparam int DLN_LSB = 11;
  localparam int LEN_BITS = 4;
  localparam int FLAG_A_BIT = 16;
  localparam int FLAG_B_BIT = 17;

  // tail fields
  localparam int RRP_LSB = 64;
  localparam int FRP_LSB = 74;
  localparam int PTR_BITS = 10;
  localparam int SEQ_LSB = 84;
  localparam int SEQ_BITS = 3;
  localparam int RTC_LSB = 87;
  localparam int RTC_BITS = 5;
  localparam int CRC_LSB = 96;
  localparam int CRC_BITS = 32;

  // commands
  localparam logic [6:0] CMD_NULL = 7'h00;
  localparam logic [6:0] CMD_PRET = 7'h01;
  localparam logic [6:0] CMD_TRET = 7'h02;
  localparam logic [6:0] CMD_IRTRY = 7'h03;
  localparam logic [6:0] CMD_INIT = 7'h04;
  localparam logic [6:0] CMD_FIRST_TRANSACTION = 7'h08;

  localparam int MAX_PACKET_FLITS = 9;
  localparam int INPUT_BUFFER_FLITS = 256;
  localparam int RETRY_BUFFER_FLITS = 1024;
  localparam int MAX_RTC = 31;

  localparam logic [31:0] CRC_POLY = 32'h741B8CD7;

  function automatic logic [31:0] crc_bit_step(input logic [31:0] remainder, input logic data_bit);
    logic feedback;
    feedback = remainder[31] ^ data_bit;
    crc_bit_step = {remainder[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
  endfunction

  // Row i selects the flit bits whose parity is bit i of the flit's CRC; bit 0 enters first.
  function automatic logic [32*FLIT_BITS-1:0] crc_flit_rows();
    logic [32*FLIT_BITS-1:0] rows;
    logic [31:0] remainder;
    for (int column = 0; column < FLIT_BITS; column++) begin
      remainder = 32'h0;
      for (int position = 0; position < FLIT_BITS; position++) begin
        remainder = crc_bit_step(remainder, position == column);
      end
      for (int row = 0; row < 32; row++) begin
        rows[row*FLIT_BITS + column] = remainder[row];
      end
    end
    return rows;
  endfunction

  // Row i selects the remainder bits whose parity is bit i after the given number of zero flits.
  function automatic logic [32*32-1:0] crc_shift_rows(input int flits);
    logic [32*32-1:0] rows;
    logic [31:0] remainder;
    for (int column = 0; column < 32; column++) begin
      remainder = 32'h1 << column;
      for (int position = 0; position < flits * FLIT_BITS; position++) begin
        remainder = crc_bit_step(remainder, 1'b0);
      end
      for (int row = 0; row < 32; row++) begin
        rows[row*32 + column] = remainder[row];
      end
    end
    return rows;
  endfunction

  localparam logic [32*FLIT_BITS-1:0] CRC_FLIT_ROWS = crc_flit_rows();
  localparam logic [32*32-1:0] CRC_SHIFT1_ROWS = crc_shift_rows(1);
  localparam logic [32*32-1:0] CRC_SHIFT2_ROWS = crc_shift_rows(2);
  localparam logic [32*32-1:0] CRC_SHIFT3_ROWS = crc_shift_rows(3);
  localparam logic [32*32-1:0] CRC_SHIFT4_ROWS = crc_shift_rows(4);

  // CRC of one flit from a zero remainder, as a balanced XOR of its bits
  function automatic logic [31:0] crc_of_flit(input logic [FLIT_BITS-1:0] flit);
    logic [31:0] result;
    for (int row = 0; row < 32; row++) begin
      result[row] = ^(flit & CRC_FLIT_ROWS[row*FLIT_BITS +: FLIT_BITS]);
    end
    return result;
  endfunction

  // Remainder carried through 1 to 4 further flits of zeros
  function automatic logic [31:0] crc_shift(input logic [31:0] remainder, input int flits);
    logic [32*32-1:0] rows;
    logic [31:0] result;
    case (flits)
      1: rows = CRC_SHIFT1_ROWS;
      2: rows = CRC_SHIFT2_ROWS;
      3: rows = CRC_SHIFT3_ROWS;
      default: rows = CRC_SHIFT4_ROWS;
    endcase
    for (int row = 0; row < 32; row++) begin
      result[row] = ^(remainder & rows[row*32 +: 32]);
    end
    return result;
  endfunction

  // A flit's header and tail views
  function automatic logic [6:0] flit_cmd(input logic [FLIT_BITS-1:0] flit);
    return flit[CMD_LSB +: CMD_BITS];
  endfunction

  function automatic logic [3:0] flit_lng(input logic [FLIT_BITS-1:0] flit);
    return flit[LNG_LSB +: LEN_BITS];
  endfunction

  function automatic logic [3:0] flit_dln(input logic [FLIT_BITS-1:0] flit);
    return flit[DLN_LSB +: LEN_BITS];
  endfunction

  function automatic logic is_transaction(input logic [6:0] cmd);
    return cmd >= CMD_FIRST_TRANSACTION;
  endfunction

endpackage
