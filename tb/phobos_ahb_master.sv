// AHB-Lite master for the register file
`timescale 1ns/1ps
module phobos_ahb_master (
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hready,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  int transfers = 0;
  bit busy = 0;

  // slave outputs as they were just before the last hclk edge
  logic [31:0] sampled_hrdata = '0;
  logic        sampled_hready = '0;
  logic        sampled_hresp = '0;

  always @(posedge hclk) begin
    sampled_hrdata = hrdata;
    sampled_hready = hready;
    sampled_hresp = hresp;
  end

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
  end

  // every task starts right after an hclk edge and drives a little later, so the slave samples at the next edge
  task automatic address_phase(input logic write, input logic [11:0] address, input logic [2:0] size);
    #0.1;
    hsel = 1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize = size;
  endtask

  task automatic idle_phase();
    #0.1;
    hsel = 0;
    htrans = IDLE;
    hwrite = 0;
  endtask

  // one bus cycle driven as given, for transfers the slave must ignore
  task automatic raw_cycle(input logic select, input logic [1:0] trans, input logic write, input logic [11:0] address,
                           input logic [31:0] wdata);
    #0.1;
    hsel = select;
    htrans = trans;
    hwrite = write;
    haddr = address;
    hsize = 3'd2;
    hwdata = wdata;
    @(posedge hclk);
  endtask

  // data phase until HREADY; returns the read data and whether ERROR was given
  task automatic data_phase(input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    int waits;
    error = 0;
    hwdata = wdata;
    waits = 0;
    @(posedge hclk);
    #0.05;
    while (sampled_hready !== 1'b1) begin
      if (sampled_hresp === 1'b1) error = 1;
      waits++;
      if (waits > 16) begin
        phobos_tb_pkg::fail("AHB: no HREADY within 16 cycles");
        return;
      end
      @(posedge hclk);
      #0.05;
    end
    if (sampled_hresp === 1'b1 && !error) phobos_tb_pkg::fail("AHB: ERROR response without its first cycle");
    if (sampled_hresp === 1'b1) error = 1;
    if (error && waits != 1) phobos_tb_pkg::fail($sformatf("AHB: ERROR response took %0d wait cycles, expected 1", waits));
    if (!error && waits != 0) phobos_tb_pkg::fail("AHB: wait state on a good transfer");
    rdata = sampled_hrdata;
  endtask

  // one transfer, starting right after an hclk edge
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output bit error);
    busy = 1;
    address_phase(write, address, size);
    @(posedge hclk);
    idle_phase();
    data_phase(wdata, rdata, error);
    transfers++;
    busy = 0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    transfer(1, address, data, 3'd2, unused, error);
    if (error) phobos_tb_pkg::fail($sformatf("AHB: ERROR on write to %03h", address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    transfer(0, address, '0, 3'd2, data, error);
    if (error) phobos_tb_pkg::fail($sformatf("AHB: ERROR on read of %03h", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask))
      phobos_tb_pkg::fail($sformatf("AHB: %s read %08h, expected %08h (mask %08h)", what, data, expected, mask));
  endtask

  // write followed at once by a read: the read address phase overlaps the write data phase
  task automatic write_then_read(input logic [11:0] waddress, input logic [31:0] wdata,
                                 input logic [11:0] raddress, output logic [31:0] rdata);
    bit error;
    logic [31:0] unused;
    busy = 1;
    address_phase(1, waddress, 3'd2);
    @(posedge hclk);
    address_phase(0, raddress, 3'd2);
    hwdata = wdata;
    @(posedge hclk);
    #0.05;
    if (sampled_hready !== 1'b1 || sampled_hresp !== 1'b0) phobos_tb_pkg::fail("AHB: pipelined write not completed at once");
    idle_phase();
    data_phase('0, rdata, error);
    if (error) phobos_tb_pkg::fail("AHB: ERROR on pipelined read");
    transfers += 2;
    busy = 0;
  endtask

endmodule
