// ----------------------------------------------------------------------------
// nvmc_kit_cells.sv : zero-delay models of kit cells in the RTL
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// The kit's own cell models route every input through the delayed nets of
// their timing checks, which Verilator leaves undriven, so the two cells that
// the RTL instantiates are modelled here from their Liberty functions.

module sg13g2_mux2_2 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire S
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  logic enable_latched;

  // Transparent while CLK is low
  always_latch begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
