// ----------------------------------------------------------------------------
// sync_reset_behind_gate.v : synchronous reset behind a closed gate
// ----------------------------------------------------------------------------

// count_q[1] is cleared through rst_s_n, but its gate is enabled by run_q
// alone, which the core reset holds at 0. gated_resets.py must fail here.

module gated_case(clk, rst_n, scan_mode, scan_en, start, count_q);
  input clk;
  input rst_n;
  input scan_mode;
  input scan_en;
  input start;
  output [1:0] count_q;
  wire clk;
  wire rst_n;
  wire scan_mode;
  wire scan_en;
  wire start;
  wire [1:0] count_q;
  wire high;
  wire \u_reset_sync.async_stage1_q ;
  wire \u_reset_sync.async_stage2_q ;
  wire \u_reset_sync.sync_stage1_q ;
  wire \u_reset_sync.sync_stage2_q ;
  wire rst_a_n;
  wire rst_s_n;
  wire run_q;
  wire gclk;
  wire count_next0;
  wire count_sum1;
  wire count_next1;

  sg13g2_tiehi tie_high (
    .L_HI(high)
  );
  sg13g2_dfrbpq_1 \u_reset_sync.async_stage1_q$_DFF_PN0_  (
    .CLK(clk),
    .D(high),
    .Q(\u_reset_sync.async_stage1_q ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_reset_sync.async_stage2_q$_DFF_PN0_  (
    .CLK(clk),
    .D(\u_reset_sync.async_stage1_q ),
    .Q(\u_reset_sync.async_stage2_q ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_reset_sync.sync_stage1_q$_DFF_P_  (
    .CLK(clk),
    .D(rst_n),
    .Q(\u_reset_sync.sync_stage1_q ),
    .RESET_B(high)
  );
  sg13g2_dfrbpq_1 \u_reset_sync.sync_stage2_q$_DFF_P_  (
    .CLK(clk),
    .D(\u_reset_sync.sync_stage1_q ),
    .Q(\u_reset_sync.sync_stage2_q ),
    .RESET_B(high)
  );
  sg13g2_mux2_1 rst_a_n_mux (
    .A0(\u_reset_sync.async_stage2_q ),
    .A1(rst_n),
    .S(scan_mode),
    .X(rst_a_n)
  );
  sg13g2_mux2_1 rst_s_n_mux (
    .A0(\u_reset_sync.sync_stage2_q ),
    .A1(rst_n),
    .S(scan_mode),
    .X(rst_s_n)
  );
  sg13g2_dfrbpq_1 \run_q$_DFF_PN0_  (
    .CLK(clk),
    .D(start),
    .Q(run_q),
    .RESET_B(rst_a_n)
  );
  sg13g2_slgcp_1 \u_gate.u_cell  (
    .CLK(clk),
    .GATE(run_q),
    .GCLK(gclk),
    .SCE(scan_en)
  );
  sg13g2_inv_1 count_invert (
    .A(count_q[0]),
    .Y(count_next0)
  );
  sg13g2_dfrbpq_1 \count_q[0]$_DFF_PN0_  (
    .CLK(gclk),
    .D(count_next0),
    .Q(count_q[0]),
    .RESET_B(rst_a_n)
  );
  sg13g2_xor2_1 count_carry (
    .A(count_q[1]),
    .B(count_q[0]),
    .X(count_sum1)
  );
  sg13g2_and2_1 count_clear (
    .A(count_sum1),
    .B(rst_s_n),
    .X(count_next1)
  );
  sg13g2_dfrbpq_1 \count_q[1]$_SDFF_PN0_  (
    .CLK(gclk),
    .D(count_next1),
    .Q(count_q[1]),
    .RESET_B(high)
  );
endmodule
