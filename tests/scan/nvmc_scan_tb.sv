// ----------------------------------------------------------------------------
// nvmc_scan_tb.sv : scan shift flush through every chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module nvmc_scan_tb;

  localparam real TCK_PERIOD = 40.0;
  localparam int  CHAINS     = 16;
  localparam int  FLUSH_TAIL = 16;

  // Chain lengths, polarities and reset values traced from the netlist
  `include "scan_chains.svh"

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         lite_clk;
  logic         lite_rst_n;
  logic         tck;
  logic         trst_n;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  logic         tap_tms;
  logic         tap_tdi;
  wire          tap_tdo;
  logic [175:0] bank0_rdata;
  wire  [11:0]  bank0_addr;
  wire  [2:0]   bank0_cmd;
  wire  [175:0] bank0_mask;
  wire  [43:0]  bank0_ilim;
  wire  [43:0]  bank0_wterm;
  logic [175:0] bank1_rdata;
  wire  [11:0]  bank1_addr;
  wire  [2:0]   bank1_cmd;
  wire  [175:0] bank1_mask;
  wire  [43:0]  bank1_ilim;
  wire  [43:0]  bank1_wterm;
  logic [175:0] bank2_rdata;
  wire  [11:0]  bank2_addr;
  wire  [2:0]   bank2_cmd;
  wire  [175:0] bank2_mask;
  wire  [43:0]  bank2_ilim;
  wire  [43:0]  bank2_wterm;
  logic [175:0] bank3_rdata;
  wire  [11:0]  bank3_addr;
  wire  [2:0]   bank3_cmd;
  wire  [175:0] bank3_mask;
  wire  [43:0]  bank3_ilim;
  wire  [43:0]  bank3_wterm;
  logic [3:0]   s_axi_awid;
  logic [31:0]  s_axi_awaddr;
  logic [7:0]   s_axi_awlen;
  logic [2:0]   s_axi_awsize;
  logic [1:0]   s_axi_awburst;
  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [127:0] s_axi_wdata;
  logic [15:0]  s_axi_wstrb;
  logic         s_axi_wlast;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  wire  [3:0]   s_axi_bid;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  logic [3:0]   s_axi_arid;
  logic [31:0]  s_axi_araddr;
  logic [7:0]   s_axi_arlen;
  logic [2:0]   s_axi_arsize;
  logic [1:0]   s_axi_arburst;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  wire  [3:0]   s_axi_rid;
  wire  [127:0] s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rlast;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready;
  wire          irq;

  nvmc dut (.*);

  // ==========================================================================
  // Static inputs
  // ==========================================================================

  // Functional clocks are held low, every functional input is idle
  initial begin
    clk            = 1'b0;
    lite_clk       = 1'b0;
    tck            = 1'b0;
    scan_mode      = 1'b1;
    scan_en        = 1'b1;
    scan_in        = '0;
    rst_n          = 1'b1;
    lite_rst_n     = 1'b1;
    trst_n         = 1'b1;
    tap_tms        = 1'b1;
    tap_tdi        = 1'b0;
    bank0_rdata    = '0;
    bank1_rdata    = '0;
    bank2_rdata    = '0;
    bank3_rdata    = '0;
    s_axi_awid     = '0;
    s_axi_awaddr   = '0;
    s_axi_awlen    = '0;
    s_axi_awsize   = '0;
    s_axi_awburst  = '0;
    s_axi_awvalid  = 1'b0;
    s_axi_wdata    = '0;
    s_axi_wstrb    = '0;
    s_axi_wlast    = 1'b0;
    s_axi_wvalid   = 1'b0;
    s_axi_bready   = 1'b0;
    s_axi_arid     = '0;
    s_axi_araddr   = '0;
    s_axi_arlen    = '0;
    s_axi_arsize   = '0;
    s_axi_arburst  = '0;
    s_axi_arvalid  = 1'b0;
    s_axi_rready   = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_araddr  = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  int errors [CHAINS];
  int first_error [CHAINS];

  function automatic logic flush_bit(input int index);
    return (index % 4) >= 2;
  endfunction

  // One tck cycle: scan_in is set at the falling edge, the chain shifts at
  // the rising edge and scan_out is compared before the next falling edge.
  task automatic shift(input logic [15:0] value);
    scan_in = value;
    #(TCK_PERIOD / 2.0);
    tck = 1'b1;
    #(TCK_PERIOD / 2.0 - 1.0);
  endtask

  task automatic compare(input int chain, input logic expected, input int step, input string phase);
    if (scan_out[chain] !== expected) begin
      if (errors[chain] == 0) begin
        first_error[chain] = step;
        $display("MISMATCH chain %0d %s step %0d: scan_out %b, expected %b", chain, phase, step,
                 scan_out[chain], expected);
      end
      errors[chain]++;
    end
  endtask

  task automatic fill_ones(input string phase);
    for (int step = 1; step <= MAX_LENGTH + 2; step++) begin
      shift('1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step >= CHAIN_LENGTH[chain]) begin
          compare(chain, 1'b1 ^ CHAIN_INVERT[chain], step, phase);
        end
      end
      #1.0 tck = 1'b0;
    end
  endtask

  // The first 0 of the flush leaves a chain filled with ones after exactly
  // its length, so a chain that is too long or too short shows a mismatch.
  task automatic flush(input string phase);
    logic [15:0] value;
    for (int step = 1; step <= MAX_LENGTH + FLUSH_TAIL; step++) begin
      value = {16{flush_bit(step - 1)}};
      shift(value);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step >= CHAIN_LENGTH[chain]) begin
          compare(chain, flush_bit(step - CHAIN_LENGTH[chain]) ^ CHAIN_INVERT[chain], step, phase);
        end else begin
          compare(chain, 1'b1 ^ CHAIN_INVERT[chain], step, phase);
        end
      end
      #1.0 tck = 1'b0;
    end
  endtask

  // With scan_mode high the reset pins reach the registers directly, so a
  // pulse with tck stopped clears every register with an asynchronous reset
  // and leaves the others holding their ones.
  task automatic reset_pulse_and_unload();
    #(TCK_PERIOD);
    rst_n      = 1'b0;
    lite_rst_n = 1'b0;
    trst_n     = 1'b0;
    #(TCK_PERIOD);
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;
    trst_n     = 1'b1;
    #(TCK_PERIOD);
    for (int step = 0; step < MAX_LENGTH; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step < CHAIN_LENGTH[chain]) begin
          compare(chain, RESET_VALUE[chain][step], step, "unload after reset");
        end
      end
      shift('1);
      #1.0 tck = 1'b0;
    end
  endtask

  initial begin
    int failed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain]      = 0;
      first_error[chain] = -1;
    end
    #(TCK_PERIOD);

    fill_ones("fill");
    flush("flush");
    fill_ones("refill");
    reset_pulse_and_unload();
    flush("flush after reset");

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d mismatches %0d", chain, CHAIN_LENGTH[chain], errors[chain]);
      if (errors[chain] != 0) begin
        failed++;
      end
    end
    $display("RESULT chains=%0d failed=%0d", CHAINS, failed);
    $finish;
  end

endmodule
