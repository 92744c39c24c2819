// ----------------------------------------------------------------------------
// nvmc_tap.sv : IEEE 1149.1 test access port
// ----------------------------------------------------------------------------

module nvmc_tap (
  input  logic            tck,
  input  logic            rst_a_n,
  input  logic            tms,
  input  logic            tdi,
  output logic            tdo,

  // run levels and settings
  output logic            mbist_run,
  output logic            rtest_run,
  output logic [1:0]      rtest_pattern,
  output logic [3:0]      rtest_banks,
  output logic [3:0]      rtest_span,
  output logic            log_req,
  output logic [9:0]      log_index,

  // status from the clk domain
  input  logic            mbist_answer,
  input  logic            mbist_busy,
  input  logic            mbist_done,
  input  logic            mbist_pass,
  input  logic [9:0]      mbist_fail_map,
  input  logic [9:0][8:0] mbist_fail_addr,
  input  logic            rtest_answer,
  input  logic            rtest_busy,
  input  logic            rtest_done,
  input  logic            rtest_pass,
  input  logic [7:0]      rtest_log_count,
  input  logic            log_ack,
  input  logic [31:0]     log_data
);

  // ==========================================================================
  // State machine
  // ==========================================================================

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state_q;
  tap_state_t state_next;

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge rst_a_n) begin
    if (!rst_a_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // ==========================================================================
  // Status synchronizers
  // ==========================================================================

  logic mbist_answer_sync;
  logic mbist_busy_sync;
  logic mbist_done_sync;
  logic rtest_answer_sync;
  logic rtest_busy_sync;
  logic rtest_done_sync;
  logic log_ack_sync;

  nvmc_sync u_mbist_answer_sync (
    .clk     (tck),
    .rst_a_n (rst_a_n),
    .d       (mbist_answer),
    .q       (mbist_answer_sync)
  );

  nvmc_sync u_rtest_answer_sync (
    .clk     (tck),
    .rst_a_n (rst_a_n),
    .d       (rtest_answer),
    .q       (rtest_answer_sync)
  );

  nvmc_sync u_mbist_busy_sync (
    .clk     (tck),
    .rst_a_n (rst_a_n),
    .d       (mbist_busy),
    .q       (mbist_busy_sync)
  );

  nvmc_sync u_mbist_done_sync (
    .clk     (tck),
    .rst_a_n (rst_a_n),
    .d       (mbist_done),
    .q       (mbist_done_sync)
  );

  nvmc_sync u_rtest_busy_sync (
    .clk     (tck),
    .rst_a_n (rst_a_n),
    .d       (rtest_busy),
    .q       (rtest_busy_sync)
  );

  nvmc_sync u_rtest_done_sync (
    .clk     (tck),
    .rst_a_n (rst_a_n),
    .d       (rtest_done),
    .q       (rtest_done_sync)
  );

  nvmc_sync u_log_ack_sync (
    .clk     (tck),
    .rst_a_n (rst_a_n),
    .d       (log_ack),
    .q       (log_ack_sync)
  );

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  localparam logic [3:0] IR_IDCODE  = 4'b0001;
  localparam logic [3:0] IR_MBIST   = 4'b0010;
  localparam logic [3:0] IR_RTEST   = 4'b0011;
  localparam logic [3:0] IR_LOGREAD = 4'b0100;
  localparam logic [3:0] IR_STATUS  = 4'b0101;
  localparam logic [3:0] IR_BISTADDR = 4'b0110;

  localparam logic [31:0] IDCODE = 32'h1A5E_C0DB;

  logic [3:0] ir_shift_q;
  logic [3:0] ir_q;

  always_ff @(posedge tck or negedge rst_a_n) begin
    if (!rst_a_n) begin
      ir_shift_q <= 4'b0001;
      ir_q       <= IR_IDCODE;
    end else begin
      case (state_q)
        TEST_LOGIC_RESET: ir_q <= IR_IDCODE;
        CAPTURE_IR:       ir_shift_q <= 4'b0001;
        SHIFT_IR:         ir_shift_q <= {tdi, ir_shift_q[3:1]};
        UPDATE_IR:        ir_q <= ir_shift_q;
        default:          ;
      endcase
    end
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================

  // One shift register serves every data register. TDI enters at the top
  // bit of the selected length and TDO leaves from bit 0.
  logic [39:0] dr_q;
  logic [5:0]  dr_length;
  logic [39:0] dr_capture;
  logic        log_seen_q;
  logic [3:0]  macro_index_q;
  logic        mbist_valid;
  logic        rtest_valid;
  logic        mbist_run_q;
  logic        rtest_run_q;

  // Results are stale from the run bit being set until the controller
  // clears its done flag, so they read as not done while the run bit is 1.
  assign mbist_valid = mbist_done_sync & ~mbist_run_q;
  assign rtest_valid = rtest_done_sync & ~rtest_run_q;

  always_comb begin
    dr_capture = '0;
    case (ir_q)
      IR_IDCODE: begin
        dr_length  = 6'd32;
        dr_capture = {8'h00, IDCODE};
      end
      IR_MBIST: begin
        dr_length  = 6'd4;
        dr_capture[0] = mbist_busy_sync;
        dr_capture[1] = mbist_valid;
        dr_capture[2] = mbist_valid & mbist_pass;
        dr_capture[3] = mbist_valid & ~mbist_pass;
      end
      IR_RTEST: begin
        dr_length  = 6'd12;
        dr_capture[0]    = rtest_busy_sync;
        dr_capture[1]    = rtest_valid;
        dr_capture[2]    = rtest_valid & rtest_pass;
        dr_capture[3]    = rtest_valid & ~rtest_pass;
        dr_capture[11:4] = rtest_valid ? rtest_log_count : 8'h00;
      end
      IR_LOGREAD: begin
        dr_length  = 6'd40;
        dr_capture[31:0] = log_seen_q ? log_data : 32'h0;
      end
      IR_STATUS: begin
        dr_length  = 6'd32;
        dr_capture[0]    = mbist_busy_sync;
        dr_capture[1]    = mbist_valid;
        dr_capture[2]    = mbist_valid & mbist_pass;
        dr_capture[3]    = rtest_busy_sync;
        dr_capture[4]    = rtest_valid;
        dr_capture[5]    = rtest_valid & rtest_pass;
        dr_capture[15:6] = mbist_valid ? mbist_fail_map : 10'h000;
      end
      IR_BISTADDR: begin
        dr_length  = 6'd16;
        if (mbist_valid && macro_index_q <= 4'd9) begin
          dr_capture[8:0] = mbist_fail_addr[macro_index_q];
          dr_capture[15]  = mbist_fail_map[macro_index_q];
        end
      end
      default: begin
        dr_length  = 6'd1;
      end
    endcase
  end

  always_ff @(posedge tck or negedge rst_a_n) begin
    if (!rst_a_n) begin
      dr_q <= '0;
    end else if (state_q == CAPTURE_DR) begin
      dr_q <= dr_capture;
    end else if (state_q == SHIFT_DR) begin
      for (int i = 0; i < 40; i++) begin
        if (i == 39 || 6'(i + 1) == dr_length) begin
          dr_q[i] <= tdi;
        end else begin
          dr_q[i] <= dr_q[i+1];
        end
      end
    end
  end

  // ==========================================================================
  // Run levels and settings
  // ==========================================================================

  // A run bit is cleared by the answer of its controller, which is held
  // until the controller has seen the bit low. A write of run = 1 is taken
  // only while the run bit, the answer and busy (in the last two samples)
  // are low, so a new request never meets the answer to the last one. The
  // settings load with it. A write of run = 0 is always taken (abort).
  logic       mbist_busy_seen_q;
  logic       rtest_busy_seen_q;
  logic       mbist_idle;
  logic       rtest_idle;
  logic       mbist_update;
  logic       rtest_update;
  logic [1:0] pattern_q;
  logic [3:0] banks_q;
  logic [3:0] span_q;

  assign mbist_idle   = ~mbist_run_q & ~mbist_answer_sync & ~mbist_busy_seen_q & ~mbist_busy_sync;
  assign rtest_idle   = ~rtest_run_q & ~rtest_answer_sync & ~rtest_busy_seen_q & ~rtest_busy_sync;
  assign mbist_update = (state_q == UPDATE_DR) && (ir_q == IR_MBIST);
  assign rtest_update = (state_q == UPDATE_DR) && (ir_q == IR_RTEST);

  always_ff @(posedge tck or negedge rst_a_n) begin
    if (!rst_a_n) begin
      mbist_busy_seen_q <= 1'b0;
      rtest_busy_seen_q <= 1'b0;
    end else begin
      mbist_busy_seen_q <= mbist_busy_sync;
      rtest_busy_seen_q <= rtest_busy_sync;
    end
  end

  always_ff @(posedge tck or negedge rst_a_n) begin
    if (!rst_a_n) begin
      mbist_run_q <= 1'b0;
      rtest_run_q <= 1'b0;
      pattern_q   <= '0;
      banks_q     <= '0;
      span_q      <= '0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      mbist_run_q <= 1'b0;
      rtest_run_q <= 1'b0;
    end else begin
      if (mbist_answer_sync) begin
        mbist_run_q <= 1'b0;
      end else if (mbist_update && !dr_q[0]) begin
        mbist_run_q <= 1'b0;
      end else if (mbist_update && mbist_idle) begin
        mbist_run_q <= 1'b1;
      end

      if (rtest_answer_sync) begin
        rtest_run_q <= 1'b0;
      end else if (rtest_update && !dr_q[0]) begin
        rtest_run_q <= 1'b0;
      end else if (rtest_update && rtest_idle) begin
        rtest_run_q <= 1'b1;
        pattern_q   <= dr_q[2:1];
        banks_q     <= dr_q[6:3];
        span_q      <= dr_q[10:7];
      end
    end
  end

  // macro selected for BISTADDR
  always_ff @(posedge tck or negedge rst_a_n) begin
    if (!rst_a_n) begin
      macro_index_q <= '0;
    end else if (state_q == UPDATE_DR && ir_q == IR_BISTADDR) begin
      macro_index_q <= dr_q[3:0];
    end
  end

  assign mbist_run     = mbist_run_q;
  assign rtest_run     = rtest_run_q;
  assign rtest_pattern = pattern_q;
  assign rtest_banks   = banks_q;
  assign rtest_span    = span_q;

  // ==========================================================================
  // Log read handshake
  // ==========================================================================

  // An index updated while a handshake is still open waits in
  // pending_index_q, so log_index never moves while log_req is high.
  logic       log_req_q;
  logic [9:0] log_index_q;
  logic       pending_q;
  logic [9:0] pending_index_q;
  logic       log_update;

  assign log_update = (state_q == UPDATE_DR) && (ir_q == IR_LOGREAD);

  always_ff @(posedge tck or negedge rst_a_n) begin
    if (!rst_a_n) begin
      log_req_q       <= 1'b0;
      log_index_q     <= '0;
      pending_q       <= 1'b0;
      pending_index_q <= '0;
      log_seen_q      <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      log_req_q  <= 1'b0;
      pending_q  <= 1'b0;
      log_seen_q <= 1'b0;
    end else begin
      if (log_update) begin
        pending_q       <= 1'b1;
        pending_index_q <= dr_q[9:0];
        log_seen_q      <= 1'b0;
      end else if (pending_q && !log_req_q && !log_ack_sync) begin
        pending_q   <= 1'b0;
        log_req_q   <= 1'b1;
        log_index_q <= pending_index_q;
      end else if (log_req_q && log_ack_sync) begin
        log_req_q  <= 1'b0;
        log_seen_q <= ~pending_q;
      end
    end
  end

  assign log_req   = log_req_q;
  assign log_index = log_index_q;

  // ==========================================================================
  // TDO
  // ==========================================================================

  logic tdo_q;

  always_ff @(negedge tck or negedge rst_a_n) begin
    if (!rst_a_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

endmodule
