// ----------------------------------------------------------------------------
// nvmc_sram.sv : single-port SRAM macro wrapper
// ----------------------------------------------------------------------------

module nvmc_sram #(
  parameter int DEPTH = 512,
  parameter int WIDTH = 64,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_a_n,
  input  logic                 scan_mode,

  // functional port
  input  logic                 men,
  input  logic                 wen,
  input  logic                 ren,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [WIDTH-1:0]     din,
  input  logic [WIDTH-1:0]     bm,
  output logic [WIDTH-1:0]     dout,

  // BIST port
  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [ADDR_BITS-1:0] bist_addr,
  input  logic [WIDTH-1:0]     bist_din,
  input  logic [WIDTH-1:0]     bist_bm
);

  logic             macro_men;
  logic             macro_wen;
  logic             macro_ren;
  logic             macro_bist_men;
  logic             macro_bist_wen;
  logic             macro_bist_ren;
  logic [WIDTH-1:0] macro_dout;
  logic [WIDTH-1:0] dout_q;

  // Enables held off in scan mode
  assign macro_men      = men & ~scan_mode;
  assign macro_wen      = wen & ~scan_mode;
  assign macro_ren      = ren & ~scan_mode;
  assign macro_bist_men = bist_men & ~scan_mode;
  assign macro_bist_wen = bist_wen & ~scan_mode;
  assign macro_bist_ren = bist_ren & ~scan_mode;

  // ==========================================================================
  // Macro
  // ==========================================================================

  if (DEPTH == 512 && WIDTH == 64) begin : g_512x64
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (macro_wen),
      .A_REN       (macro_ren),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (bm),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (macro_bist_men),
      .A_BIST_WEN  (macro_bist_wen),
      .A_BIST_REN  (macro_bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   (bist_bm)
    );
  end else if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (macro_wen),
      .A_REN       (macro_ren),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (bm),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (macro_bist_men),
      .A_BIST_WEN  (macro_bist_wen),
      .A_BIST_REN  (macro_bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   (bist_bm)
    );
  end else if (DEPTH == 512 && WIDTH == 32) begin : g_512x32
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (macro_wen),
      .A_REN       (macro_ren),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (bm),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (macro_bist_men),
      .A_BIST_WEN  (macro_bist_wen),
      .A_BIST_REN  (macro_bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   (bist_bm)
    );
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // Read data leave the macro late in the cycle, so they are registered with
  // nothing in front of the flops.
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      dout_q <= '0;
    end else begin
      dout_q <= macro_dout;
    end
  end

  assign dout = dout_q;

endmodule
