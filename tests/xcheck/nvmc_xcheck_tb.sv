// ----------------------------------------------------------------------------
// nvmc_xcheck_tb.sv : four-state reset check of control outputs
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module nvmc_xcheck_tb;

  localparam real CLK_PERIOD   = 8.695;
  localparam real TCK_PERIOD   = 40.0;
  localparam int  RESET_TCKS   = 5;
  localparam int  CHECK_CYCLES = 20;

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
  // Control outputs
  // ==========================================================================

  // Handshakes, bank commands, interrupt, TDO and scan outputs. Data,
  // address, ID and response fields are qualified by these and left out.
  localparam int CONTROL_BITS = 10 + 4 * 3 + 1 + 1 + 16;

  wire [CONTROL_BITS-1:0] control = {
    s_axi_awready,  s_axi_wready,  s_axi_bvalid,  s_axi_arready,  s_axi_rvalid,
    s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid,
    bank0_cmd, bank1_cmd, bank2_cmd, bank3_cmd,
    irq,
    tap_tdo,
    scan_out
  };

  function automatic string control_name(input int bit_index);
    string names [10];
    int    index;
    names = '{"s_axil_rvalid", "s_axil_arready", "s_axil_bvalid", "s_axil_wready", "s_axil_awready",
              "s_axi_rvalid", "s_axi_arready", "s_axi_bvalid", "s_axi_wready", "s_axi_awready"};
    if (bit_index < 16) begin
      return $sformatf("scan_out[%0d]", bit_index);
    end
    if (bit_index == 16) begin
      return "tap_tdo";
    end
    if (bit_index == 17) begin
      return "irq";
    end
    if (bit_index < 30) begin
      index = bit_index - 18;
      return $sformatf("bank%0d_cmd[%0d]", 3 - index / 3, index % 3);
    end
    return names[bit_index - 30];
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // lite_clk rises with every other rising edge of clk
  initial begin
    clk      = 1'b0;
    lite_clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2.0);
      clk      = 1'b1;
      lite_clk = ~lite_clk;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  // tck is asynchronous to clk
  initial begin
    tck = 1'b0;
    #3.1;
    forever begin
      #(TCK_PERIOD / 2.0);
      tck = ~tck;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Handshake inputs are held idle, every data and address input is X.
  initial begin
    scan_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = 'x;
    tap_tms        = 1'b1;
    tap_tdi        = 1'bx;
    bank0_rdata    = 'x;
    bank1_rdata    = 'x;
    bank2_rdata    = 'x;
    bank3_rdata    = 'x;
    s_axi_awid     = 'x;
    s_axi_awaddr   = 'x;
    s_axi_awlen    = 'x;
    s_axi_awsize   = 'x;
    s_axi_awburst  = 'x;
    s_axi_awvalid  = 1'b0;
    s_axi_wdata    = 'x;
    s_axi_wstrb    = 'x;
    s_axi_wlast    = 1'bx;
    s_axi_wvalid   = 1'b0;
    s_axi_bready   = 1'b0;
    s_axi_arid     = 'x;
    s_axi_araddr   = 'x;
    s_axi_arlen    = 'x;
    s_axi_arsize   = 'x;
    s_axi_arburst  = 'x;
    s_axi_arvalid  = 1'b0;
    s_axi_rready   = 1'b0;
    s_axil_awaddr  = 'x;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = 'x;
    s_axil_wstrb   = 'x;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_araddr  = 'x;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    rst_n          = 1'bx;
    lite_rst_n     = 1'bx;
    trst_n         = 1'bx;
  end

  // ==========================================================================
  // Reset and check
  // ==========================================================================

  logic [CONTROL_BITS-1:0] seen;
  int                      unknown_count;

  initial begin
    seen          = '0;
    unknown_count = 0;

    // Assertion while every clock runs
    #(CLK_PERIOD * 2.3);
    rst_n      = 1'b0;
    lite_rst_n = 1'b0;
    trst_n     = 1'b0;
    #(TCK_PERIOD * RESET_TCKS);

    // Release away from the clk edge
    @(negedge clk);
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;
    trst_n     = 1'b1;

    // Every cycle after the release counts
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int bit_index = 0; bit_index < CONTROL_BITS; bit_index++) begin
        if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1 && !seen[bit_index]) begin
          seen[bit_index] = 1'b1;
          unknown_count++;
          $display("UNKNOWN %s = %b in cycle %0d after the release", control_name(bit_index),
                   control[bit_index], cycle);
        end
      end
    end

    $display("RESULT control_bits=%0d unknown=%0d cycles=%0d", CONTROL_BITS, unknown_count, CHECK_CYCLES);
    $finish;
  end

endmodule
