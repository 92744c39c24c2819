// ----------------------------------------------------------------------------
// nvmc_reset_sync.sv : reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module nvmc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_a_n,
  output logic rst_s_n
);

  logic async_stage1_q;
  logic async_stage2_q;
  logic sync_stage1_q;
  logic sync_stage2_q;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      async_stage1_q <= 1'b0;
      async_stage2_q <= 1'b0;
    end else begin
      async_stage1_q <= 1'b1;
      async_stage2_q <= async_stage1_q;
    end
  end

  // Synchronous assertion and release
  // The pin acts as a synchronous clear of the first stage and the first
  // stage as that of the second, so the raw pin never reaches an
  // asynchronous input and only the first stage can go metastable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_stage1_q <= 1'b0;
    end else begin
      sync_stage1_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!sync_stage1_q) begin
      sync_stage2_q <= 1'b0;
    end else begin
      sync_stage2_q <= 1'b1;
    end
  end

  // Scan bypass
  // In scan mode the stages are left out of the path, so a shifted value
  // never resets the domain.
  assign rst_a_n = scan_mode ? rst_n : async_stage2_q;
  assign rst_s_n = scan_mode ? rst_n : sync_stage2_q;

endmodule
