// ----------------------------------------------------------------------------
// nvmc_page_buffer.sv : page halves, ownership, PROGRAM and engine port
// ----------------------------------------------------------------------------

module nvmc_page_buffer
  import nvmc_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input  logic                       clk,
  input  logic                       rst_a_n,
  input  logic                       rst_s_n,

  // AXI slave
  input  logic                       hw_valid,
  input  logic                       hw_half,
  input  logic [8:0]                 hw_line,
  input  logic [127:0]               hw_data,
  input  logic [15:0]                hw_strb,
  input  logic                       aw_check,
  input  logic                       aw_check_half,
  output logic                       aw_refuse,
  input  logic [1:0]                 wr_open,
  input  logic                       wr_done,
  input  logic                       wr_done_half,
  input  logic                       axi_busy,
  input  logic                       axi_handshake,
  output logic                       test_active,

  // read path
  output logic [1:0]                 inflight_valid,
  output logic [1:0][4:0]            inflight_page,
  input  logic                       pr_req,
  input  logic                       pr_half,
  input  logic [8:0]                 pr_line,
  output logic                       pr_grant,
  output logic [127:0]               pr_data,

  // SRAM halves
  output logic [1:0]                 pb_men,
  output logic [1:0]                 pb_wen,
  output logic [1:0]                 pb_ren,
  output logic [1:0][8:0]            pb_addr,
  output logic [1:0][127:0]          pb_din,
  output logic [1:0][127:0]          pb_bm,
  input  logic [1:0][127:0]          pb_dout,

  // write engines
  output logic                       engines_run,
  input  logic [ENGINES-1:0]         fetch_req,
  input  logic [ENGINES-1:0]         fetch_half,
  input  logic [ENGINES-1:0][8:0]    fetch_line,
  output logic [ENGINES-1:0]         fetch_grant,
  output logic [ENGINES-1:0]         tgt_valid,
  output logic [175:0]               tgt_data,
  output logic [ENGINES-1:0]         page_start,
  output logic                       page_half,
  output logic [4:0]                 page_num,
  input  logic [ENGINES-1:0]         page_done,
  input  logic [ENGINES-1:0]         engine_busy,
  input  logic [ENGINES-1:0]         queue_empty,
  input  logic [ENGINES-1:0]         hardfail,
  input  logic [ENGINES-1:0][1:0]    hardfail_bank,
  input  logic [ENGINES-1:0][11:0]   hardfail_line,
  input  logic [ENGINES-1:0][1:0]    hardfail_cw,

  // register file
  input  logic                       prog_req,
  input  logic                       prog_half,
  input  logic [4:0]                 prog_page,
  output logic                       prog_ack,
  output logic                       prog_nak,
  output logic                       evt_page_done,
  output logic                       evt_hardfail,
  output core_status_t               core_status,

  // tests
  input  logic [1:0]                 test_req,
  output logic [1:0]                 test_grant
);

  localparam int ENGINE_BITS = (ENGINES > 1) ? $clog2(ENGINES) : 1;

  // ==========================================================================
  // Ownership state
  // ==========================================================================

  logic [1:0]                owned;
  logic [1:0][4:0]           page_q;
  logic [1:0]                invalid;
  logic                      older_half;
  logic [1:0][ENGINES-1:0]   started;
  logic [1:0][ENGINES-1:0]   finished;
  logic [ENGINES-1:0]        engine_active;
  logic [ENGINES-1:0]        engine_half;
  logic                      run_q;

  logic [1:0]                owned_d;
  logic                      older_half_d;
  logic [1:0][ENGINES-1:0]   started_d;
  logic [1:0][ENGINES-1:0]   finished_d;
  logic [ENGINES-1:0]        engine_active_d;
  logic [ENGINES-1:0]        engine_half_d;
  logic [1:0]                release_half;

  assign inflight_valid = owned;
  assign inflight_page  = page_q;
  assign test_active    = |test_grant;
  assign engines_run    = run_q;
  assign aw_refuse      = aw_check && (owned[aw_check_half] || test_active);

  // ==========================================================================
  // PROGRAM judge
  // ==========================================================================

  logic prog_req_q;
  logic prog_new;
  logic prog_refused;
  logic prog_accept;
  logic prog_reject;

  assign prog_new     = prog_req && !prog_req_q;
  assign prog_refused = owned[prog_half] || test_active || invalid[prog_half] || (owned[!prog_half] && (page_q[!prog_half] == prog_page));
  assign prog_accept  = prog_new && !prog_refused;
  assign prog_reject  = prog_new && prog_refused;

  // ==========================================================================
  // Page dispatch
  // ==========================================================================

  logic                head;
  logic [1:0]          eligible;
  logic [ENGINES-1:0]  wants_head;
  logic                dispatch;
  logic                dispatch_half;
  logic [ENGINES-1:0]  dispatch_engines;

  // A page starts only while its half has no open write burst and the
  // engine clocks already run, so a gated engine sees the pulse. Only the
  // older half's page is dispatched. An engine that has finished its share
  // waits for the release, so a queued page never starts before the page
  // ahead of it has ended.
  assign head        = older_half;
  assign eligible[0] = owned[0] && !wr_open[0] && run_q;
  assign eligible[1] = owned[1] && !wr_open[1] && run_q;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      wants_head[e] = !engine_active[e] && owned[head] && !started[head][e];
    end
  end

  assign dispatch         = eligible[head] && (|wants_head);
  assign dispatch_half    = head;
  assign dispatch_engines = dispatch ? wants_head : '0;

  // ==========================================================================
  // Next ownership state
  // ==========================================================================

  always_comb begin
    owned_d         = owned;
    older_half_d    = older_half;
    started_d       = started;
    finished_d      = finished;
    engine_active_d = engine_active;
    engine_half_d   = engine_half;

    // engine reports
    for (int e = 0; e < ENGINES; e++) begin
      if (page_done[e] && engine_active[e]) begin
        engine_active_d[e]                  = 1'b0;
        finished_d[engine_half[e]][e] = 1'b1;
      end
    end

    // starts
    for (int e = 0; e < ENGINES; e++) begin
      if (dispatch && dispatch_engines[e]) begin
        engine_active_d[e]           = 1'b1;
        engine_half_d[e]             = dispatch_half;
        started_d[dispatch_half][e] = 1'b1;
      end
    end

    // release when every engine has finished the page
    for (int h = 0; h < 2; h++) begin
      release_half[h] = owned[h] && (&finished_d[h]);
      if (release_half[h]) begin
        owned_d[h]    = 1'b0;
        started_d[h]  = '0;
        finished_d[h] = '0;
        older_half_d  = (h == 0);
      end
    end

    // acceptance, queued behind the other half when that one is owned
    if (prog_accept) begin
      owned_d[prog_half] = 1'b1;
      if (!owned_d[!prog_half]) begin
        older_half_d = prog_half;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      prog_req_q    <= 1'b0;
      owned         <= '0;
      page_q        <= '0;
      invalid       <= '0;
      older_half    <= 1'b0;
      started       <= '0;
      finished      <= '0;
      engine_active <= '0;
      engine_half   <= '0;
      run_q         <= 1'b0;
    end else begin
      prog_req_q    <= prog_req;
      owned         <= owned_d;
      older_half    <= older_half_d;
      started       <= started_d;
      finished      <= finished_d;
      engine_active <= engine_active_d;
      engine_half   <= engine_half_d;
      run_q         <= (|owned_d) || (|engine_active_d) || (|engine_busy);
      if (prog_accept) begin
        page_q[prog_half] <= prog_page;
      end
      if (test_grant[0]) begin
        invalid <= 2'b11;
      end else if (wr_done) begin
        invalid[wr_done_half] <= 1'b0;
      end
    end
  end

  // page start bus
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      page_start <= '0;
      page_half  <= 1'b0;
      page_num   <= '0;
    end else begin
      page_start <= dispatch_engines;
      if (dispatch) begin
        page_half <= dispatch_half;
        page_num  <= page_q[dispatch_half];
      end
    end
  end

  // ==========================================================================
  // Test grant
  // ==========================================================================

  logic idle;

  assign idle = !axi_busy && !axi_handshake && (owned == '0) && !prog_req && !prog_req_q &&
                (&queue_empty) && !(|engine_busy) && !(|engine_active);

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      test_grant <= '0;
    end else begin
      if (test_grant == '0) begin
        if (idle && test_req[0]) begin
          test_grant <= 2'b01;
        end else if (idle && test_req[1]) begin
          test_grant <= 2'b10;
        end
      end else begin
        test_grant <= test_grant & test_req;
      end
    end
  end

  // ==========================================================================
  // Engine port arbitration
  // ==========================================================================

  logic                   pr_ok;
  logic [ENGINES-1:0]     fetch_ok;
  logic                   fetch_first;
  logic                   grant_fetch;
  logic [ENGINE_BITS-1:0] winner;
  logic [ENGINE_BITS-1:0] rr_next;
  logic [1:0]             fetch_lost;
  logic                   read_half;
  logic [8:0]             read_line;
  logic [1:0]             write_sel;
  logic [1:0]             read_sel;

  // a host write beat owns its half for the cycle
  assign pr_ok = pr_req && !(hw_valid && (hw_half == pr_half));

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      fetch_ok[e] = fetch_req[e] && !(hw_valid && (hw_half == fetch_half[e]));
    end
  end

  // round robin from the engine after the last winner
  always_comb begin
    winner = '0;
    for (int i = ENGINES - 1; i >= 0; i--) begin
      if (fetch_ok[ENGINE_BITS'((32'(rr_next) + i) % ENGINES)]) begin
        winner = ENGINE_BITS'((32'(rr_next) + i) % ENGINES);
      end
    end
  end

  assign fetch_first = fetch_lost == 2'd2;
  assign pr_grant    = pr_ok && !((|fetch_ok) && fetch_first);
  assign grant_fetch = (|fetch_ok) && !pr_grant;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      fetch_grant[e] = grant_fetch && (winner == ENGINE_BITS'(e));
    end
  end

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      fetch_lost <= '0;
      rr_next    <= '0;
    end else begin
      if (grant_fetch) begin
        fetch_lost <= '0;
        rr_next    <= ENGINE_BITS'((32'(winner) + 1) % ENGINES);
      end else if ((|fetch_ok) && pr_grant) begin
        fetch_lost <= fetch_lost + 2'd1;
      end else begin
        fetch_lost <= '0;
      end
    end
  end

  // ==========================================================================
  // SRAM halves
  // ==========================================================================

  logic [127:0] bit_mask;

  assign read_half = pr_grant ? pr_half : fetch_half[winner];
  assign read_line = pr_grant ? pr_line : fetch_line[winner];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      bit_mask[8 * i +: 8] = {8{hw_strb[i]}};
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      write_sel[h] = hw_valid && (hw_half == 1'(h));
      read_sel[h]  = (pr_grant || grant_fetch) && (read_half == 1'(h));
      pb_men[h]    = write_sel[h] || read_sel[h];
      pb_wen[h]    = write_sel[h];
      pb_ren[h]    = read_sel[h];
      pb_addr[h]   = write_sel[h] ? hw_line : read_line;
      pb_din[h]    = hw_data;
      pb_bm[h]     = bit_mask;
    end
  end

  // ==========================================================================
  // Read data: raw to the read path, encoded to the engines
  // ==========================================================================

  logic                 read1_valid;
  logic                 read1_fetch;
  logic                 read1_half;
  logic [ENGINES-1:0]   read1_engine;
  logic                 read2_valid;
  logic                 read2_fetch;
  logic                 read2_half;
  logic [ENGINES-1:0]   read2_engine;
  logic [127:0]         read_data;
  logic [175:0]         encoded;

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      read1_valid  <= 1'b0;
      read1_fetch  <= 1'b0;
      read1_half   <= 1'b0;
      read1_engine <= '0;
      read2_valid  <= 1'b0;
      read2_fetch  <= 1'b0;
      read2_half   <= 1'b0;
      read2_engine <= '0;
    end else begin
      read1_valid  <= pr_grant || grant_fetch;
      read1_fetch  <= grant_fetch;
      read1_half   <= read_half;
      read1_engine <= fetch_grant;
      read2_valid  <= read1_valid;
      read2_fetch  <= read1_fetch;
      read2_half   <= read1_half;
      read2_engine <= read1_engine;
    end
  end

  assign read_data = pb_dout[read2_half];
  assign pr_data   = read_data;

  for (genvar i = 0; i < 4; i++) begin : g_encoder
    nvmc_bch_encoder u_encoder (
      .data     (read_data[32 * i +: 32]),
      .codeword (encoded[44 * i +: 44])
    );
  end

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      tgt_valid <= '0;
      tgt_data  <= '0;
    end else begin
      tgt_valid <= read2_engine & {ENGINES{read2_valid && read2_fetch}};
      if (read2_valid && read2_fetch) begin
        tgt_data <= encoded;
      end
    end
  end

  // ==========================================================================
  // Answers, events and status for the register file
  // ==========================================================================

  // These registers are sampled on lite_clk, so they take the synchronous
  // reset and never change between two clk edges.
  logic                   answer_first;
  logic                   page_event_first;
  logic                   fail_event_first;
  logic                   any_hardfail;
  logic [ENGINE_BITS-1:0] fail_engine;
  logic [16:0]            fail_count_sum;
  logic                   active_update;
  logic                   active_valid_d;
  logic                   active_half_d;

  assign any_hardfail   = |hardfail;
  assign fail_count_sum = {1'b0, core_status.hardfail_count} + 17'(count_ones(hardfail));

  always_comb begin
    fail_engine = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (hardfail[e]) begin
        fail_engine = ENGINE_BITS'(e);
      end
    end
  end

  function automatic logic [2:0] count_ones(input logic [ENGINES-1:0] flags);
    logic [2:0] total;
    total = '0;
    for (int e = 0; e < ENGINES; e++) begin
      total = total + 3'(flags[e]);
    end
    return total;
  endfunction

  // The active page changes only on a start or a release, so it still
  // holds the page in flight when the core reset clears the ownership.
  assign active_update = dispatch || (|release_half);

  assign active_valid_d = owned_d[older_half_d] && (|started_d[older_half_d]);
  assign active_half_d  = older_half_d;

  always_ff @(posedge clk) begin
    if (!rst_s_n) begin
      prog_ack         <= 1'b0;
      prog_nak         <= 1'b0;
      answer_first     <= 1'b0;
      evt_page_done    <= 1'b0;
      page_event_first <= 1'b0;
      evt_hardfail     <= 1'b0;
      fail_event_first <= 1'b0;
      core_status      <= '0;
    end else begin
      answer_first     <= prog_new;
      prog_ack         <= prog_accept || (prog_ack && answer_first);
      prog_nak         <= prog_reject || (prog_nak && answer_first);
      page_event_first <= |release_half;
      evt_page_done    <= (|release_half) || (evt_page_done && page_event_first);
      fail_event_first <= any_hardfail;
      evt_hardfail     <= any_hardfail || (evt_hardfail && fail_event_first);

      core_status.owned        <= owned;
      core_status.invalid      <= invalid;
      core_status.test_active  <= test_active;
      core_status.queues_empty <= &queue_empty;

      if (active_update) begin
        core_status.active_valid <= active_valid_d;
        core_status.active_half  <= active_half_d;
        core_status.active_page  <= page_q[active_half_d];
      end

      if (any_hardfail) begin
        core_status.hardfail_valid <= 1'b1;
        core_status.hardfail_line  <= hardfail_line[fail_engine];
        core_status.hardfail_bank  <= hardfail_bank[fail_engine];
        core_status.hardfail_cw    <= hardfail_cw[fail_engine];
        core_status.hardfail_count <= fail_count_sum[16] ? 16'hffff : fail_count_sum[15:0];
      end

      core_status.pages_done <= core_status.pages_done + 16'(release_half[0]) + 16'(release_half[1]);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A check is judged only when the reset was released at this edge and at
  // the one before, so that it never sees state that no reset has cleared.

  // PROGRAM answers: never both, and high for exactly two cycles
  assert property (@(posedge clk) !rst_a_n || !$past(rst_a_n) || !(prog_ack && prog_nak));
  assert property (@(posedge clk) !rst_a_n || !$past(rst_a_n) || !(prog_ack && $past(prog_ack) && $past($past(prog_ack))));
  assert property (@(posedge clk) !rst_a_n || !$past(rst_a_n) || !($past(prog_ack) && !prog_ack && !$past($past(prog_ack))));
  assert property (@(posedge clk) !rst_a_n || !$past(rst_a_n) || !(prog_nak && $past(prog_nak) && $past($past(prog_nak))));
  assert property (@(posedge clk) !rst_a_n || !$past(rst_a_n) || !($past(prog_nak) && !prog_nak && !$past($past(prog_nak))));

  // one grant per cycle on the engine port
  assert property (@(posedge clk) !rst_a_n || !$past(rst_a_n) || !(pr_grant && grant_fetch));

  // the younger half's page never starts while the older one is owned
  assert property (@(posedge clk) !rst_a_n || !$past(rst_a_n) || !(owned[older_half] && (|started[!older_half])));

  // both halves never hold the same page
  assert property (@(posedge clk) !rst_a_n || !$past(rst_a_n) || !((owned == 2'b11) && (page_q[0] == page_q[1])));

endmodule
