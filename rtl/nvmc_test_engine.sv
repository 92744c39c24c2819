// ----------------------------------------------------------------------------
// nvmc_test_engine.sv : RRAM march and forming test
// ----------------------------------------------------------------------------

module nvmc_test_engine
  import nvmc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_a_n,

  // control from the TAP
  input  logic             run,
  output logic             armed,
  output logic             answer,
  input  logic             bist_run,
  input  logic [1:0]       pattern,
  input  logic [3:0]       banks,
  input  logic [3:0]       span,
  input  logic             log_req,
  input  logic [9:0]       log_index,
  output logic             log_ack,
  output logic [31:0]      log_data,

  // block ownership
  output logic             test_req,
  input  logic             test_grant,

  // results
  output logic             busy,
  output logic             done,
  output logic             pass,
  output logic [7:0]       log_count,

  // bank port steps
  output logic [3:0]       step_req,
  output logic [3:0][2:0]  step_cmd,
  output logic [3:0][7:0]  step_width,
  output logic [3:0][11:0] step_addr,
  output logic [3:0][175:0] step_mask,
  output logic [3:0][43:0] step_ilim,
  output logic [3:0][43:0] step_wterm,
  input  logic [3:0]       step_grant,
  input  logic [3:0]       step_done,
  input  logic [3:0][175:0] cap_data,

  // failure log SRAMs
  output logic [1:0]       tl_men,
  output logic [1:0]       tl_wen,
  output logic [1:0]       tl_ren,
  output logic [1:0][8:0]  tl_addr,
  output logic [1:0][31:0] tl_din,
  input  logic [1:0][31:0] tl_dout
);

  localparam logic [7:0]  PULSE_WIDTH = 8'd15;
  localparam logic [43:0] TEST_ILIM   = {SLICES{4'd4}};
  localparam logic [43:0] TEST_WTERM  = {SLICES{4'd8}};
  localparam int          LOG_DEPTH   = 1024;

  typedef enum logic [2:0] {
    IDLE,
    GRANT,
    LOAD,
    WAIT,
    LOG,
    ADVANCE
  } state_t;

  state_t      state_q;
  logic        armed_q;
  logic        answer_q;
  logic        req_q;
  logic        busy_q;
  logic        done_q;
  logic        pass_q;
  logic        failed_q;
  logic        abort_q;
  logic [1:0]  pattern_q;
  logic [3:0]  banks_q;
  logic [11:0] last_line_q;

  // sequence position
  logic [2:0]  element_q;
  logic [1:0]  phase_q;
  logic [11:0] line_q;

  // current step
  logic [2:0]  cmd_q;
  logic        read_q;
  logic        expect_q;
  logic        mask_q;
  logic [3:0]  step_req_q;
  logic [3:0]  pending_q;

  // read results
  logic [3:0]      fail_bank_q;
  logic [3:0][7:0] fail_index_q;

  // log
  logic [10:0] log_count_q;
  logic        log_kept_q;

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // March C-: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0). Forming to zero is up(form,w0,r0) and forming
  // to one is up(form,r1). Pattern 3 runs March C-.
  logic [2:0] op_cmd;
  logic       op_expect;
  logic       op_last_phase;
  logic       op_last_element;
  logic       op_descending;
  logic       march;

  assign march = (pattern_q == 2'd0) || (pattern_q == 2'd3);

  always_comb begin
    op_cmd          = CMD_READ;
    op_expect       = 1'b0;
    op_last_phase   = 1'b1;
    op_last_element = 1'b1;
    op_descending   = 1'b0;
    if (march) begin
      op_last_element = (element_q == 3'd5);
      op_descending   = (element_q == 3'd3) || (element_q == 3'd4);
      case (element_q)
        3'd0: begin
          op_cmd = CMD_RESET;
        end
        3'd1,
        3'd3: begin
          op_cmd        = phase_q[0] ? CMD_SET : CMD_READ;
          op_expect     = 1'b0;
          op_last_phase = phase_q[0];
        end
        3'd2,
        3'd4: begin
          op_cmd        = phase_q[0] ? CMD_RESET : CMD_READ;
          op_expect     = 1'b1;
          op_last_phase = phase_q[0];
        end
        default: begin
          op_cmd    = CMD_READ;
          op_expect = 1'b0;
        end
      endcase
    end else if (pattern_q == 2'd1) begin
      op_last_phase = (phase_q == 2'd2);
      case (phase_q)
        2'd0:    op_cmd = CMD_FORM;
        2'd1:    op_cmd = CMD_RESET;
        default: op_cmd = CMD_READ;
      endcase
      op_expect = 1'b0;
    end else begin
      op_last_phase = (phase_q == 2'd1);
      op_cmd        = (phase_q == 2'd0) ? CMD_FORM : CMD_READ;
      op_expect     = 1'b1;
    end
  end

  // ==========================================================================
  // Sequence advance
  // ==========================================================================

  logic [2:0]  next_element;
  logic [1:0]  next_phase;
  logic [11:0] next_line;
  logic        next_finished;
  logic [11:0] end_line;
  logic [3:0]  span_clamped;

  assign end_line     = op_descending ? 12'd0 : last_line_q;
  assign span_clamped = (span > 4'd12) ? 4'd12 : span;

  always_comb begin
    next_element  = element_q;
    next_phase    = 2'd0;
    next_line     = line_q;
    next_finished = 1'b0;
    if (!op_last_phase) begin
      next_phase = phase_q + 2'd1;
    end else if (line_q != end_line) begin
      next_line = op_descending ? line_q - 12'd1 : line_q + 12'd1;
    end else if (!op_last_element) begin
      next_element = element_q + 3'd1;
      next_line    = (element_q == 3'd2 || element_q == 3'd3) ? last_line_q : 12'd0;
    end else begin
      next_finished = 1'b1;
    end
  end

  // ==========================================================================
  // Read compare
  // ==========================================================================

  // Lowest failing bit, found in 16-bit slices to keep the path shallow
  function automatic logic [7:0] first_set(input logic [175:0] bits);
    logic [10:0]     slice_any;
    logic [10:0][3:0] slice_index;
    logic [7:0]      index;
    for (int s = 0; s < 11; s++) begin
      slice_any[s]   = |bits[16*s +: 16];
      slice_index[s] = 4'd0;
      for (int k = 15; k >= 0; k--) begin
        if (bits[16*s+k]) begin
          slice_index[s] = 4'(k);
        end
      end
    end
    index = 8'd0;
    for (int s = 10; s >= 0; s--) begin
      if (slice_any[s]) begin
        index = {4'(s), slice_index[s]};
      end
    end
    return index;
  endfunction

  logic [3:0][175:0] mismatch;

  for (genvar b = 0; b < 4; b++) begin : g_compare
    assign mismatch[b] = cap_data[b] ^ {LINE_BITS{expect_q}};
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  logic       log_write;
  logic [1:0] log_bank;
  logic       log_full;

  assign log_full = (log_count_q == 11'(LOG_DEPTH));

  always_comb begin
    log_bank = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (fail_bank_q[b]) begin
        log_bank = 2'(b);
      end
    end
  end

  assign log_write = (state_q == LOG) && (|fail_bank_q) && !log_full;

  // run handshake, as in the memory BIST controller
  always_ff @(posedge clk) begin
    if (!run) begin
      armed_q <= 1'b1;
    end else if (state_q != IDLE) begin
      armed_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      state_q      <= IDLE;
      answer_q     <= 1'b0;
      req_q        <= 1'b0;
      busy_q       <= 1'b0;
      done_q       <= 1'b0;
      pass_q       <= 1'b0;
      failed_q     <= 1'b0;
      abort_q      <= 1'b0;
      pattern_q    <= '0;
      banks_q      <= '0;
      last_line_q  <= '0;
      element_q    <= '0;
      phase_q      <= '0;
      line_q       <= '0;
      cmd_q        <= CMD_IDLE;
      read_q       <= 1'b0;
      expect_q     <= 1'b0;
      mask_q       <= 1'b0;
      step_req_q   <= '0;
      pending_q    <= '0;
      fail_bank_q  <= '0;
      fail_index_q <= '0;
      log_count_q  <= '0;
      log_kept_q   <= 1'b0;
    end else begin
      answer_q <= 1'b0;

      // memory BIST overwrites TL0 and TL1
      if (bist_run) begin
        log_kept_q <= 1'b0;
      end

      // bank handshakes
      for (int b = 0; b < 4; b++) begin
        if (step_grant[b]) begin
          step_req_q[b] <= 1'b0;
        end
        if (step_done[b] && pending_q[b] && !step_req_q[b]) begin
          pending_q[b] <= 1'b0;
          if (read_q) begin
            fail_bank_q[b]  <= |mismatch[b];
            fail_index_q[b] <= first_set(mismatch[b]);
          end
        end
      end

      case (state_q)
        IDLE: begin
          if (run && armed_q) begin
            req_q       <= 1'b1;
            busy_q      <= 1'b1;
            done_q      <= 1'b0;
            pass_q      <= 1'b0;
            failed_q    <= 1'b0;
            abort_q     <= 1'b0;
            pattern_q   <= pattern;
            banks_q     <= banks;
            last_line_q <= 12'hFFF >> span_clamped;
            element_q   <= '0;
            phase_q     <= '0;
            line_q      <= '0;
            log_count_q <= '0;
            state_q     <= GRANT;
          end else begin
            answer_q <= run;
          end
        end

        GRANT: begin
          if (!run) begin
            req_q   <= 1'b0;
            busy_q  <= 1'b0;
            state_q <= IDLE;
          end else if (test_grant) begin
            // memory BIST cannot run until this test ends: the log is kept
            log_kept_q <= 1'b1;
            state_q    <= LOAD;
          end
        end

        LOAD: begin
          if (!run) begin
            req_q   <= 1'b0;
            busy_q  <= 1'b0;
            state_q <= IDLE;
          end else begin
            cmd_q       <= op_cmd;
            read_q      <= (op_cmd == CMD_READ);
            expect_q    <= op_expect;
            mask_q      <= (op_cmd != CMD_READ);
            step_req_q  <= banks_q;
            pending_q   <= banks_q;
            fail_bank_q <= '0;
            state_q     <= WAIT;
          end
        end

        // a step in progress is always completed, also on an abort
        WAIT: begin
          if (!run) begin
            abort_q <= 1'b1;
          end
          if (pending_q == '0) begin
            if (abort_q || !run) begin
              req_q   <= 1'b0;
              busy_q  <= 1'b0;
              state_q <= IDLE;
            end else if (read_q && |fail_bank_q) begin
              failed_q <= 1'b1;
              state_q  <= LOG;
            end else begin
              state_q <= ADVANCE;
            end
          end
        end

        LOG: begin
          if (|fail_bank_q) begin
            fail_bank_q[log_bank] <= 1'b0;
            if (!log_full) begin
              log_count_q <= log_count_q + 11'd1;
            end
          end else begin
            state_q <= ADVANCE;
          end
        end

        default: begin
          if (next_finished) begin
            req_q   <= 1'b0;
            busy_q  <= 1'b0;
            done_q  <= 1'b1;
            pass_q  <= ~failed_q;
            state_q <= IDLE;
          end else begin
            element_q <= next_element;
            phase_q   <= next_phase;
            line_q    <= next_line;
            state_q   <= LOAD;
          end
        end
      endcase
    end
  end

  assign armed     = armed_q;
  assign answer    = answer_q;
  assign test_req  = req_q;
  assign busy      = busy_q;
  assign done      = done_q;
  assign pass      = pass_q;
  assign log_count = (log_count_q > 11'd255) ? 8'hFF : log_count_q[7:0];

  // ==========================================================================
  // Bank steps
  // ==========================================================================

  for (genvar b = 0; b < 4; b++) begin : g_step
    assign step_req[b]   = step_req_q[b];
    assign step_cmd[b]   = cmd_q;
    assign step_width[b] = read_q ? 8'd1 : PULSE_WIDTH;
    assign step_addr[b]  = line_q;
    assign step_mask[b]  = {LINE_BITS{mask_q}};
    assign step_ilim[b]  = TEST_ILIM;
    assign step_wterm[b] = TEST_WTERM;
  end

  // ==========================================================================
  // Failure log port
  // ==========================================================================

  // Log writes take the port first. A read for the TAP waits for a cycle
  // without a write.
  typedef enum logic [2:0] {
    READ_IDLE,
    READ_ISSUED,
    READ_WAIT,
    READ_CAPTURE,
    READ_ACK
  } read_state_t;

  read_state_t read_state_q;
  logic        tl_men_q;
  logic        tl_select_q;
  logic        tl_wen_q;
  logic        tl_ren_q;
  logic [8:0]  tl_addr_q;
  logic [31:0] tl_din_q;
  logic        log_ack_q;
  logic [31:0] log_data_q;
  logic        index_valid_q;
  logic        read_start;
  logic [31:0] entry;

  assign entry      = {1'b1, 6'd0, element_q, fail_index_q[log_bank], log_bank, line_q};
  assign read_start = (read_state_q == READ_IDLE) && log_req && !log_write;

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      read_state_q  <= READ_IDLE;
      tl_men_q      <= 1'b0;
      tl_select_q   <= 1'b0;
      tl_wen_q      <= 1'b0;
      tl_ren_q      <= 1'b0;
      tl_addr_q     <= '0;
      tl_din_q      <= '0;
      log_ack_q     <= 1'b0;
      log_data_q    <= '0;
      index_valid_q <= 1'b0;
    end else begin
      tl_men_q <= 1'b0;
      tl_wen_q <= 1'b0;
      tl_ren_q <= 1'b0;
      if (log_write) begin
        tl_men_q    <= 1'b1;
        tl_select_q <= log_count_q[9];
        tl_wen_q    <= 1'b1;
        tl_addr_q   <= log_count_q[8:0];
        tl_din_q    <= entry;
      end else if (read_start) begin
        tl_men_q    <= 1'b1;
        tl_select_q <= log_index[9];
        tl_ren_q    <= 1'b1;
        tl_addr_q   <= log_index[8:0];
      end

      case (read_state_q)
        READ_IDLE: begin
          if (read_start) begin
            index_valid_q <= log_kept_q && ({1'b0, log_index} < log_count_q);
            read_state_q  <= READ_ISSUED;
          end
        end
        READ_ISSUED: begin
          read_state_q <= READ_WAIT;
        end
        READ_WAIT: begin
          read_state_q <= READ_CAPTURE;
        end
        READ_CAPTURE: begin
          log_data_q   <= index_valid_q ? tl_dout[log_index[9]] : 32'h0;
          log_ack_q    <= 1'b1;
          read_state_q <= READ_ACK;
        end
        default: begin
          if (!log_req) begin
            log_ack_q    <= 1'b0;
            read_state_q <= READ_IDLE;
          end
        end
      endcase
    end
  end

  assign tl_men[0]  = tl_men_q & ~tl_select_q;
  assign tl_men[1]  = tl_men_q & tl_select_q;
  assign tl_wen     = {2{tl_wen_q}};
  assign tl_ren     = {2{tl_ren_q}};
  assign tl_addr    = {2{tl_addr_q}};
  assign tl_din     = {2{tl_din_q}};
  assign log_ack    = log_ack_q;
  assign log_data   = log_data_q;

endmodule
