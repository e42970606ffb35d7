// AHB-Lite master for the register port

module ahb_master
  import frc_bench_pkg::*;
(
  input  logic        hclk,
  input  logic        test_clk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  input  logic        irq
);

  timeunit 1ns;
  timeprecision 1ps;

  bit use_test_clock = 1'b0;
  bit busy = 1'b0;
  int last_waits = 0;
  int transfers = 0;
  int reset_cycles = 0;

  logic bus_clk;
  assign bus_clk = use_test_clock ? test_clk : hclk;

  initial begin
    hsel = 1'b0;
    haddr = 12'h000;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'h0;
  end

  // Transfer handed to the bus process
  logic [11:0] request_address;
  bit          request_write;
  logic [2:0]  request_size;
  logic [31:0] request_data;
  logic [31:0] response_data;
  bit          request_pending = 1'b0;

  // Queue one transfer and wait for it; the bus work runs in one process below
  task automatic transfer(input logic [11:0] address, input bit write, input logic [2:0] size,
                          input logic [31:0] write_data, output logic [31:0] read_data);
    while (busy)
      @(negedge bus_clk);
    busy = 1'b1;
    request_address = address;
    request_write = write;
    request_size = size;
    request_data = write_data;
    request_pending = 1'b1;
    wait (!request_pending);
    read_data = response_data;
    busy = 1'b0;
  endtask

  // One transfer with an idle cycle after it
  always begin
    int waits;
    int address_waits;
    wait (request_pending);

    // Drive the address phase
    @(negedge bus_clk);
    hsel = 1'b1;
    haddr = request_address;
    htrans = 2'b10;
    hwrite = request_write;
    hsize = request_size;
    address_waits = 0;
    while (!hreadyout) begin
      address_waits++;
      @(negedge bus_clk);
    end

    // Drive the data phase
    @(negedge bus_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    if (request_write)
      hwdata = request_data;
    waits = 0;
    while (!hreadyout) begin
      waits++;
      @(negedge bus_clk);
      if (waits > 64) begin
        fail($sformatf("AHB transfer to 0x%03h never completed", request_address));
        break;
      end
    end
    response_data = hrdata;
    if (hresp !== 1'b0)
      fail($sformatf("AHB response to 0x%03h is not OKAY", request_address));
    last_waits = address_waits + waits;
    transfers++;
    @(posedge bus_clk);
    request_pending = 1'b0;
  end

  task automatic write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    transfer(address, 1'b1, 3'd2, value, unused);
  endtask

  // Write one byte or halfword, with the data on its own lanes
  task automatic write_sized(input logic [11:0] address, input logic [2:0] size, input logic [31:0] value);
    logic [31:0] unused;
    logic [31:0] lanes;
    lanes = value << (8 * address[1:0]);
    transfer(address, 1'b1, size, lanes, unused);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value);
    transfer(address, 1'b0, 3'd2, 32'h0, value);
  endtask

  task automatic expect_value(input logic [11:0] address, input logic [31:0] expected,
                              input logic [31:0] mask, input string name);
    logic [31:0] value;
    read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, value & mask, expected & mask));
  endtask

  // Quiet register port while hresetn is asserted
  always @(negedge hresetn) begin
    reset_cycles = 0;
    while (!hresetn) begin
      @(negedge bus_clk);
      reset_cycles++;
      if (reset_cycles >= 2 && !hresetn) begin
        if (hreadyout !== 1'b1)
          fail("hreadyout is low while hresetn is asserted");
        if (irq !== 1'b0)
          fail("irq is high while hresetn is asserted");
        if (hresp !== 1'b0)
          fail("hresp is high while hresetn is asserted");
      end
    end
  end

endmodule
