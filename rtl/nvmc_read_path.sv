// ----------------------------------------------------------------------------
// nvmc_read_path.sv : line reads, transport and decoders
// ----------------------------------------------------------------------------

module nvmc_read_path (
  input  logic                  clk,
  input  logic                  dec_clk,
  input  logic                  rst_a_n,
  input  logic                  rst_s_n,

  // AXI slave
  input  logic                  ln_valid,
  input  logic [13:0]           ln_addr,
  output logic                  ln_ready,
  output logic                  ret_valid,
  output logic [127:0]          ret_data,
  output logic                  ret_err,

  // page buffer
  input  logic [1:0]            inflight_valid,
  input  logic [1:0][4:0]       inflight_page,
  output logic                  pr_req,
  output logic                  pr_half,
  output logic [8:0]            pr_line,
  input  logic                  pr_grant,
  input  logic [127:0]          pr_data,

  // bank ports
  output logic [3:0]            rd_req,
  output logic [3:0][11:0]      rd_addr,
  input  logic [3:0]            rd_grant,
  input  logic [3:0]            rd_valid,
  input  logic [3:0][175:0]     cap_data,

  // decoder clock gate and counters
  output logic                  dec_clk_en,
  output logic [31:0]           ecc_corrected,
  output logic [31:0]           ecc_uncorrectable
);

  // ==========================================================================
  // Request queue
  // ==========================================================================

  // Two entries at the spine take the line requests, so that the bank-port
  // grant only pops the head here and never reaches the AXI slave in the
  // same cycle. ln_ready is a register: the second entry is free.
  logic        head_valid;
  logic [13:0] head_addr;
  logic        skid_valid;
  logic [13:0] skid_addr;
  logic        accept;
  logic        issue;

  assign ln_ready = !skid_valid;
  assign accept   = ln_valid && !skid_valid;

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      head_valid <= 1'b0;
      head_addr  <= '0;
      skid_valid <= 1'b0;
      skid_addr  <= '0;
    end else begin
      if (issue && skid_valid) begin
        head_addr  <= skid_addr;
        skid_valid <= 1'b0;
      end else if (issue || !head_valid) begin
        head_valid <= accept;
        head_addr  <= ln_addr;
      end else if (accept) begin
        skid_valid <= 1'b1;
        skid_addr  <= ln_addr;
      end
    end
  end

  // ==========================================================================
  // Target of the head line
  // ==========================================================================

  logic [1:0] page_hit;
  logic       to_buffer;
  logic [1:0] bank;

  assign page_hit[0] = inflight_valid[0] && (inflight_page[0] == head_addr[13:9]);
  assign page_hit[1] = inflight_valid[1] && (inflight_page[1] == head_addr[13:9]);
  assign to_buffer   = |page_hit;
  assign bank        = head_addr[1:0];

  assign pr_req  = head_valid && to_buffer;
  assign pr_half = page_hit[1];
  assign pr_line = head_addr[8:0];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      rd_req[b]  = head_valid && !to_buffer && (bank == 2'(b));
      rd_addr[b] = head_addr[13:2];
    end
  end

  // a grant comes only for the request raised, so any grant pops the head
  assign issue = pr_grant || (|rd_grant);

  // ==========================================================================
  // Slot tracking, grant to capture
  // ==========================================================================

  // Every line reaches the transport mux four cycles after its grant, from
  // the bank capture register or from the delayed page-buffer data, so lines
  // stay in issue order.
  typedef struct packed {
    logic       valid;
    logic       buffer;
    logic [1:0] bank;
  } track_t;

  track_t     track_q [1:4];
  logic [127:0] buffer_data_q [3:4];

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      for (int i = 1; i <= 4; i++) begin
        track_q[i] <= '0;
      end
    end else begin
      track_q[1].valid  <= issue;
      track_q[1].buffer <= to_buffer;
      track_q[1].bank   <= bank;
      for (int i = 2; i <= 4; i++) begin
        track_q[i] <= track_q[i - 1];
      end
    end
  end

  // page-buffer data arrive two cycles after the grant
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      buffer_data_q[3] <= '0;
      buffer_data_q[4] <= '0;
    end else begin
      if (track_q[2].valid && track_q[2].buffer) begin
        buffer_data_q[3] <= pr_data;
      end
      if (track_q[3].valid && track_q[3].buffer) begin
        buffer_data_q[4] <= buffer_data_q[3];
      end
    end
  end

  // ==========================================================================
  // Transport register and line mux
  // ==========================================================================

  logic [4:0]   source_q;
  logic         transport_valid;
  logic         transport_raw;
  logic [175:0] transport_line;
  logic [175:0] selected_line;
  logic [175:0] buffer_line;

  // raw data sit in the data bits of each codeword, parity bits zero
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      buffer_line[44 * i +: 44] = {buffer_data_q[4][32 * i +: 32], 12'd0};
    end
  end

  // one-hot mux select, decoded a cycle early
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      source_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        source_q[b] <= !track_q[3].buffer && (track_q[3].bank == 2'(b));
      end
      source_q[4] <= track_q[3].buffer;
    end
  end

  always_comb begin
    selected_line = '0;
    for (int b = 0; b < 4; b++) begin
      selected_line = selected_line | (cap_data[b] & {176{source_q[b]}});
    end
    selected_line = selected_line | (buffer_line & {176{source_q[4]}});
  end

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      transport_valid <= 1'b0;
      transport_raw   <= 1'b0;
      transport_line  <= '0;
    end else begin
      transport_valid <= track_q[4].valid;
      if (track_q[4].valid) begin
        transport_raw  <= source_q[4];
        transport_line <= selected_line;
      end
    end
  end

  // ==========================================================================
  // Decoders
  // ==========================================================================

  logic       stage1_valid;
  logic [3:0] corrected;
  logic [3:0] uncorrectable;

  for (genvar i = 0; i < 4; i++) begin : g_decoder
    nvmc_bch_decoder u_decoder (
      .clk           (dec_clk),
      .rst_a_n       (rst_a_n),
      .codeword      (transport_line[44 * i +: 44]),
      .bypass        (transport_raw),
      .data          (ret_data[32 * i +: 32]),
      .corrected     (corrected[i]),
      .uncorrectable (uncorrectable[i])
    );
  end

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= transport_valid;
    end
  end

  // decoder stages capture only on valid lines
  assign dec_clk_en = transport_valid || stage1_valid;

  assign ret_valid = stage1_valid;
  assign ret_err   = stage1_valid && (|uncorrectable);

  // ==========================================================================
  // ECC counters
  // ==========================================================================

  logic [3:0]  corrected_q;
  logic [3:0]  uncorrectable_q;
  logic [32:0] corrected_sum;
  logic [32:0] uncorrectable_sum;

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      corrected_q     <= '0;
      uncorrectable_q <= '0;
    end else begin
      corrected_q     <= corrected & {4{stage1_valid}};
      uncorrectable_q <= uncorrectable & {4{stage1_valid}};
    end
  end

  assign corrected_sum     = {1'b0, ecc_corrected} + 33'(ones(corrected_q));
  assign uncorrectable_sum = {1'b0, ecc_uncorrectable} + 33'(ones(uncorrectable_q));

  function automatic logic [2:0] ones(input logic [3:0] flags);
    return 3'(flags[0]) + 3'(flags[1]) + 3'(flags[2]) + 3'(flags[3]);
  endfunction

  // read by the register file, so reset synchronously
  always_ff @(posedge clk) begin
    if (!rst_s_n) begin
      ecc_corrected     <= '0;
      ecc_uncorrectable <= '0;
    end else begin
      ecc_corrected     <= corrected_sum[32] ? '1 : corrected_sum[31:0];
      ecc_uncorrectable <= uncorrectable_sum[32] ? '1 : uncorrectable_sum[31:0];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A check is judged only when the reset was released at this edge and at
  // the one before, so that it never sees state that no reset has cleared.

  // a granted bank read returns in the slot reserved for it
  assert property (@(posedge clk) !rst_a_n || !$past(rst_a_n) || !(track_q[4].valid && !track_q[4].buffer) || rd_valid[track_q[4].bank]);

  // grants answer the head request only
  assert property (@(posedge clk) !rst_a_n || !$past(rst_a_n) || ((rd_grant & ~rd_req) == '0 && !(pr_grant && !pr_req)));
  assert property (@(posedge clk) !rst_a_n || !$past(rst_a_n) || !(pr_grant && (|rd_grant)));

endmodule
