// ----------------------------------------------------------------------------
// nvmc_axil_bus.sv : AXI4-Lite master for the testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// Inputs change at the falling edge of clk in the low half of lite_clk and
// are judged 1 ns later, half a clk period before the lite_clk rising edge.
interface nvmc_axil_bus (
  input logic clk,
  input logic lite_clk,
  input logic lite_rst_n
);

  import nvmc_tb_pkg::*;

  logic [11:0] awaddr;
  logic        awvalid;
  logic        awready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        wvalid;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready;
  logic [11:0] araddr;
  logic        arvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready;

  // cycle of the last response
  longint response_cycle;

  initial begin
    awaddr         = '0;
    awvalid        = 1'b0;
    wdata          = '0;
    wstrb          = '0;
    wvalid         = 1'b0;
    bready         = 1'b1;
    araddr         = '0;
    arvalid        = 1'b0;
    rready         = 1'b1;
    response_cycle = 0;
  end

  task automatic step();
    do begin
      @(negedge clk);
    end while (lite_clk !== 1'b0);
  endtask

  // A lite reset abandons the transfer, as the master is reset with the slave.
  task automatic write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp,
                       input logic [3:0] strobe = 4'hF);
    bit aw_done;
    bit w_done;

    resp    = 2'bxx;
    aw_done = 1'b0;
    w_done  = 1'b0;
    step();
    awaddr  = addr;
    awvalid = 1'b1;
    wdata   = data;
    wstrb   = strobe;
    wvalid  = 1'b1;
    forever begin
      #1;
      if (!lite_rst_n) break;
      if (awvalid && awready) aw_done = 1'b1;
      if (wvalid && wready) w_done = 1'b1;
      step();
      if (aw_done) awvalid = 1'b0;
      if (w_done) wvalid = 1'b0;
      if (aw_done && w_done) break;
    end
    if (!lite_rst_n) begin
      awvalid = 1'b0;
      wvalid  = 1'b0;
      return;
    end
    #1;
    while (!bvalid) begin
      step();
      #1;
      if (!lite_rst_n) return;
    end
    response_cycle = cycle;
    resp = bresp;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    resp = 2'bxx;
    data = 'x;
    step();
    araddr  = addr;
    arvalid = 1'b1;
    #1;
    while (!arready) begin
      step();
      #1;
      if (!lite_rst_n) begin
        arvalid = 1'b0;
        return;
      end
    end
    step();
    arvalid = 1'b0;
    #1;
    while (!rvalid) begin
      step();
      #1;
      if (!lite_rst_n) return;
    end
    response_cycle = cycle;
    data = rdata;
    resp = rresp;
  endtask

endinterface
