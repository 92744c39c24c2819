// ----------------------------------------------------------------------------
// nvmc_write_engine.sv : page programming with verify and retry queue
// ----------------------------------------------------------------------------

module nvmc_write_engine
  import nvmc_pkg::*;
#(
  parameter int ENGINE = 0,
  parameter int PORTS  = 1
) (
  input  logic                            clk,
  input  logic                            rst_a_n,
  input  logic                            rst_s_n,

  // page control
  input  settings_t                       settings,
  input  logic                            page_start,
  input  logic                            page_half,
  input  logic [PAGE_BITS-1:0]            page_num,
  output logic                            page_done,
  output logic                            busy,
  output logic                            queue_empty,

  // page buffer port
  output logic                            fetch_req,
  output logic                            fetch_half,
  output logic [PAGE_LINE_BITS-1:0]       fetch_line,
  input  logic                            fetch_grant,
  input  logic                            tgt_valid,
  input  logic [LINE_BITS-1:0]            tgt_data,

  // bank port steps
  output logic [PORTS-1:0]                step_req,
  output logic [PORTS-1:0][2:0]           step_cmd,
  output logic [PORTS-1:0][7:0]           step_width,
  output logic [PORTS-1:0][11:0]          step_addr,
  output logic [PORTS-1:0][LINE_BITS-1:0] step_mask,
  output logic [PORTS-1:0][CODE_BITS-1:0] step_ilim,
  output logic [PORTS-1:0][CODE_BITS-1:0] step_wterm,
  input  logic [PORTS-1:0]                step_grant,
  input  logic [PORTS-1:0]                step_done,
  input  logic [PORTS-1:0][LINE_BITS-1:0] cap_data,

  // retry queue SRAM
  output logic                            rq_men,
  output logic                            rq_wen,
  output logic                            rq_ren,
  output logic [RQ_ADDR_BITS-1:0]         rq_addr,
  output logic [63:0]                     rq_din,
  input  logic [63:0]                     rq_dout,

  // hard failure event
  output logic                            hardfail,
  output logic [1:0]                      hardfail_bank,
  output logic [11:0]                     hardfail_line,
  output logic [1:0]                      hardfail_cw
);

  localparam int LINES       = 128 * PORTS;
  localparam int QUEUE_DEPTH = 1 << RQ_ADDR_BITS;

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_NEXT,
    ST_POP,
    ST_POP_WAIT,
    ST_ENTRY,
    ST_FETCH_WAIT,
    ST_RBW,
    ST_RBW_WAIT,
    ST_RESET,
    ST_SET,
    ST_VERIFY,
    ST_VERIFY_WAIT,
    ST_PUSH
  } state_t;

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_REQ,
    FETCH_WAIT
  } fetch_state_t;

  state_t                    state;
  settings_t                 config_q;
  logic [PAGE_BITS-1:0]      page_q;
  logic                      half_q;

  // ==========================================================================
  // Line order
  // ==========================================================================

  // With two ports the lines alternate between the two banks of the engine.
  logic [8:0]                line_index;
  logic                      lines_left;
  logic                      normal_port;
  logic [6:0]                normal_k;
  logic [11:0]               normal_addr;
  logic [1:0]                normal_bank;
  logic [8:0]                following_index;
  logic                      following_port;
  logic [6:0]                following_k;
  logic [1:0]                following_bank;

  assign lines_left      = (line_index != 9'(LINES));
  assign following_index = line_index + 9'd1;

  if (PORTS == 1) begin : g_order_one
    assign normal_port    = 1'b0;
    assign normal_k       = line_index[6:0];
    assign following_port = 1'b0;
    assign following_k    = following_index[6:0];
  end else begin : g_order_two
    assign normal_port    = line_index[0];
    assign normal_k       = line_index[7:1];
    assign following_port = following_index[0];
    assign following_k    = following_index[7:1];
  end

  assign normal_bank    = 2'(ENGINE * PORTS) + {1'b0, normal_port};
  assign following_bank = 2'(ENGINE * PORTS) + {1'b0, following_port};
  assign normal_addr    = {page_q, normal_k};

  // ==========================================================================
  // Target fetch
  // ==========================================================================

  fetch_state_t              fetch_state;
  logic [PAGE_LINE_BITS-1:0] fetch_line_q;
  logic                      fetch_cmd;
  logic [PAGE_LINE_BITS-1:0] fetch_cmd_line;
  logic                      fetch_idle;
  logic                      next_valid;
  logic                      next_ok;
  logic [LINE_BITS-1:0]      next_target;
  logic                      job_start;

  assign fetch_idle = (fetch_state == FETCH_IDLE);
  assign fetch_req  = (fetch_state == FETCH_REQ);
  assign fetch_half = half_q;
  assign fetch_line = fetch_line_q;

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      fetch_state  <= FETCH_IDLE;
      fetch_line_q <= '0;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (fetch_cmd) begin
            fetch_state  <= FETCH_REQ;
            fetch_line_q <= fetch_cmd_line;
          end
        end
        FETCH_REQ: begin
          if (fetch_grant) begin
            fetch_state <= FETCH_WAIT;
          end
        end
        default: begin
          if (tgt_valid) begin
            fetch_state <= FETCH_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      next_valid <= 1'b0;
    end else if (fetch_state == FETCH_WAIT && tgt_valid) begin
      next_valid <= 1'b1;
    end else if (job_start || fetch_cmd) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      next_target <= '0;
    end else if (fetch_state == FETCH_WAIT && tgt_valid) begin
      next_target <= tgt_data;
    end
  end

  // ==========================================================================
  // Job registers
  // ==========================================================================

  logic [LINE_BITS-1:0]      target;
  logic [LINE_BITS-1:0]      diff;
  logic [11:0]               job_addr;
  logic                      job_port;
  logic                      job_drain;
  logic [1:0]                job_cw;
  logic [2:0]                job_level;
  logic [CW_BITS-1:0]        residual;
  logic                      use_residual;
  logic [3:0]                retries;
  logic                      any_reset;
  logic                      any_set;
  logic [3:0]                cw_fail;
  logic                      draining;
  logic [1:0]                job_bank;

  assign job_bank = 2'(ENGINE * PORTS) + {1'b0, job_port};

  // ==========================================================================
  // Port select
  // ==========================================================================

  logic                      port_sel;
  logic                      port_grant;
  logic                      port_done;
  logic [LINE_BITS-1:0]      cap_word;

  assign port_sel = (state == ST_NEXT) ? normal_port : job_port;

  if (PORTS == 1) begin : g_port_one
    assign port_grant = step_grant[0];
    assign port_done  = step_done[0];
    assign cap_word   = cap_data[0];
  end else begin : g_port_two
    assign port_grant = step_grant[port_sel];
    assign port_done  = step_done[port_sel];
    assign cap_word   = cap_data[port_sel];
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  // Bit-sliced so that the read word reaches the diff flops through one XOR
  // and one AND, and the decision through a 176-bit OR tree only.
  logic [LINE_BITS-1:0]      scope;
  logic [LINE_BITS-1:0]      diff_next;
  logic [3:0]                cw_fail_next;
  logic                      any_fail_next;
  logic                      any_reset_next;
  logic                      any_set_next;

  for (genvar i = 0; i < 4; i++) begin : g_codeword
    logic [CW_BITS-1:0] drain_scope;

    assign drain_scope = use_residual ? residual : {CW_BITS{1'b1}};
    assign scope[CW_BITS*i +: CW_BITS] = !job_drain ? {CW_BITS{1'b1}} : (job_cw == 2'(i)) ? drain_scope : '0;
    assign cw_fail_next[i] = |diff_next[CW_BITS*i +: CW_BITS];
  end

  assign diff_next      = (cap_word ^ target) & scope;
  assign any_fail_next  = |cw_fail_next;
  assign any_reset_next = |(diff_next & ~target);
  assign any_set_next   = |(diff_next & target);

  // ==========================================================================
  // Retry queue
  // ==========================================================================

  logic [RQ_ADDR_BITS-1:0]   head;
  logic [RQ_ADDR_BITS-1:0]   tail;
  logic [RQ_ADDR_BITS:0]     count;
  logic                      queue_low;
  logic                      pop;
  logic                      push;
  logic                      give_up;
  logic [1:0]                push_cw;
  logic [3:0]                push_level;
  logic                      push_over;
  logic [CW_BITS-1:0]        push_residual;

  assign queue_low  = (count > 9'(QUEUE_DEPTH - 4));
  assign push_level = {1'b0, job_level} + 4'd1;
  assign push_over  = (push_level > {1'b0, config_q.max_level});
  assign give_up    = (state == ST_PUSH) && push_over;
  assign pop        = (state == ST_POP);
  assign push       = (state == ST_PUSH) && !push_over;

  always_comb begin
    push_cw = 2'd3;
    for (int i = 2; i >= 0; i--) begin
      if (cw_fail[i]) begin
        push_cw = 2'(i);
      end
    end
  end

  assign push_residual = diff[CW_BITS*push_cw +: CW_BITS];

  assign rq_men  = pop | push;
  assign rq_wen  = push;
  assign rq_ren  = pop;
  assign rq_addr = push ? tail : head;
  // bit 61 names the bank of a two-port engine and is 0 with one port
  assign rq_din  = {2'b00, (PORTS > 1) & job_port, push_level[2:0], push_residual, push_cw, job_addr};

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      head <= '0;
    end else if (pop) begin
      head <= head + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      tail <= '0;
    end else if (push) begin
      tail <= tail + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      count <= '0;
    end else if (push) begin
      count <= count + 1'b1;
    end else if (pop) begin
      count <= count - 1'b1;
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic                      need_drain;
  logic                      start_normal;
  logic                      retry;

  assign need_drain   = (draining || queue_low || !lines_left) && (count != '0);
  assign start_normal = (state == ST_NEXT) && !need_drain && lines_left && next_ok && next_valid;
  assign job_start    = start_normal || (state == ST_FETCH_WAIT && next_valid);
  assign retry        = (retries != config_q.retry_count);

  always_comb begin
    fetch_cmd      = 1'b0;
    fetch_cmd_line = {normal_k, normal_bank};
    if (start_normal && following_index != 9'(LINES)) begin
      fetch_cmd      = 1'b1;
      fetch_cmd_line = {following_k, following_bank};
    end else if (state == ST_NEXT && !need_drain && lines_left && !next_ok && fetch_idle) begin
      fetch_cmd = 1'b1;
    end else if (state == ST_ENTRY) begin
      fetch_cmd      = 1'b1;
      fetch_cmd_line = {rq_dout[6:0], 2'(ENGINE * PORTS) + {1'b0, (PORTS > 1) & rq_dout[61]}};
    end
  end

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      state <= ST_IDLE;
    end else begin
      case (state)
        ST_IDLE: begin
          if (page_start) begin
            state <= ST_NEXT;
          end
        end
        ST_NEXT: begin
          if (need_drain && fetch_idle) begin
            state <= ST_POP;
          end else if (start_normal && port_grant) begin
            state <= ST_RBW_WAIT;
          end else if (start_normal) begin
            state <= ST_RBW;
          end else if (!need_drain && !lines_left && fetch_idle) begin
            state <= ST_IDLE;
          end
        end
        ST_POP: begin
          state <= ST_POP_WAIT;
        end
        ST_POP_WAIT: begin
          state <= ST_ENTRY;
        end
        ST_ENTRY: begin
          state <= ST_FETCH_WAIT;
        end
        ST_FETCH_WAIT: begin
          if (next_valid) begin
            state <= ST_RBW;
          end
        end
        ST_RBW: begin
          if (port_grant) begin
            state <= ST_RBW_WAIT;
          end
        end
        ST_RBW_WAIT: begin
          if (port_done && any_fail_next) begin
            state <= ST_RESET;
          end else if (port_done) begin
            state <= ST_NEXT;
          end
        end
        ST_RESET: begin
          if (port_grant) begin
            state <= ST_SET;
          end
        end
        ST_SET: begin
          if (port_grant) begin
            state <= ST_VERIFY;
          end
        end
        ST_VERIFY: begin
          if (port_grant) begin
            state <= ST_VERIFY_WAIT;
          end
        end
        ST_VERIFY_WAIT: begin
          if (port_done && !any_fail_next) begin
            state <= ST_NEXT;
          end else if (port_done && retry) begin
            state <= ST_RESET;
          end else if (port_done) begin
            state <= ST_PUSH;
          end
        end
        ST_PUSH: begin
          if (cw_fail == (4'b0001 << push_cw)) begin
            state <= ST_NEXT;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // settings and page copied at the start of the share
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      config_q <= '0;
      page_q   <= '0;
      half_q   <= 1'b0;
    end else if (state == ST_IDLE && page_start) begin
      config_q <= settings;
      page_q   <= page_num;
      half_q   <= page_half;
    end
  end

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      line_index <= '0;
    end else if (state == ST_IDLE && page_start) begin
      line_index <= '0;
    end else if (start_normal) begin
      line_index <= following_index;
    end
  end

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      next_ok <= 1'b0;
    end else if (state == ST_IDLE) begin
      next_ok <= 1'b0;
    end else if (state == ST_ENTRY) begin
      next_ok <= 1'b0;
    end else if (start_normal) begin
      next_ok <= fetch_cmd;
    end else if (fetch_cmd) begin
      next_ok <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      draining <= 1'b0;
    end else if (state == ST_NEXT && need_drain) begin
      draining <= 1'b1;
    end else if (state == ST_NEXT) begin
      draining <= 1'b0;
    end
  end

  // job set-up, from the line order or from a queue entry
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      job_addr  <= '0;
      job_port  <= 1'b0;
      job_drain <= 1'b0;
      job_cw    <= '0;
      job_level <= '0;
      residual  <= '0;
    end else if (start_normal) begin
      job_addr  <= normal_addr;
      job_port  <= normal_port;
      job_drain <= 1'b0;
      job_level <= '0;
    end else if (state == ST_ENTRY) begin
      job_addr  <= rq_dout[11:0];
      job_port  <= (PORTS > 1) & rq_dout[61];
      job_drain <= 1'b1;
      job_cw    <= rq_dout[13:12];
      residual  <= rq_dout[57:14];
      job_level <= rq_dout[60:58];
    end
  end

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      target <= '0;
    end else if (job_start) begin
      target <= next_target;
    end
  end

  // the residual limits only the first mask of a queued codeword
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      use_residual <= 1'b0;
    end else if (state == ST_ENTRY) begin
      use_residual <= 1'b1;
    end else if (state == ST_RBW_WAIT && port_done) begin
      use_residual <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      retries <= '0;
    end else if (job_start) begin
      retries <= '0;
    end else if (state == ST_VERIFY_WAIT && port_done && retry) begin
      retries <= retries + 4'd1;
    end
  end

  // compare results of the read-before-write and of each verify
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      diff      <= '0;
      any_reset <= 1'b0;
      any_set   <= 1'b0;
    end else if ((state == ST_RBW_WAIT || state == ST_VERIFY_WAIT) && port_done) begin
      diff      <= diff_next;
      any_reset <= any_reset_next;
      any_set   <= any_set_next;
    end
  end

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      cw_fail <= '0;
    end else if ((state == ST_RBW_WAIT || state == ST_VERIFY_WAIT) && port_done) begin
      cw_fail <= cw_fail_next;
    end else if (state == ST_PUSH) begin
      cw_fail[push_cw] <= 1'b0;
    end
  end

  // ==========================================================================
  // Step request
  // ==========================================================================

  logic                      step_on;
  logic [2:0]                cmd_out;
  logic [7:0]                width_out;
  logic [11:0]               addr_out;
  logic [LINE_BITS-1:0]      mask_out;
  logic [CODE_BITS-1:0]      ilim_out;
  logic [CODE_BITS-1:0]      wterm_out;

  assign step_on = start_normal
                || (state == ST_RBW)
                || (state == ST_RESET)
                || (state == ST_SET)
                || (state == ST_VERIFY);

  // an empty mask keeps the pins idle for the width of the pulse
  always_comb begin
    cmd_out   = CMD_READ;
    width_out = config_q.reset_width;
    if (state == ST_RESET) begin
      cmd_out = any_reset ? CMD_RESET : CMD_IDLE;
    end else if (state == ST_SET) begin
      cmd_out   = any_set ? CMD_SET : CMD_IDLE;
      width_out = config_q.set_width;
    end
  end

  assign addr_out = (state == ST_NEXT) ? normal_addr : job_addr;
  assign mask_out = (state == ST_SET) ? (diff & target) : (diff & ~target);

  // slice codes at the escalation level, saturating at 15
  logic [6:0]                ilim_raise;
  logic [6:0]                wterm_raise;

  assign ilim_raise  = job_level * config_q.ilim_step;
  assign wterm_raise = job_level * config_q.wterm_step;

  for (genvar j = 0; j < SLICES; j++) begin : g_slice
    logic [7:0] ilim_sum;
    logic [7:0] wterm_sum;

    assign ilim_sum  = {4'd0, config_q.ilim[4*j +: 4]} + {1'b0, ilim_raise};
    assign wterm_sum = {4'd0, config_q.wterm[4*j +: 4]} + {1'b0, wterm_raise};
    assign ilim_out[4*j +: 4]  = (ilim_sum[7:4] != 4'd0) ? 4'hf : ilim_sum[3:0];
    assign wterm_out[4*j +: 4] = (wterm_sum[7:4] != 4'd0) ? 4'hf : wterm_sum[3:0];
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_step
    assign step_req[p]   = step_on && (port_sel == 1'(p));
    assign step_cmd[p]   = cmd_out;
    assign step_width[p] = width_out;
    assign step_addr[p]  = addr_out;
    assign step_mask[p]  = mask_out;
    assign step_ilim[p]  = ilim_out;
    assign step_wterm[p] = wterm_out;
  end

  // ==========================================================================
  // Status and events
  // ==========================================================================

  logic                      share_end;

  assign share_end = (state == ST_NEXT) && !need_drain && !lines_left && fetch_idle;

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      page_done <= 1'b0;
    end else begin
      page_done <= share_end;
    end
  end

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      hardfail      <= 1'b0;
      hardfail_bank <= '0;
      hardfail_line <= '0;
      hardfail_cw   <= '0;
    end else begin
      hardfail <= give_up;
      if (give_up) begin
        hardfail_bank <= job_bank;
        hardfail_line <= job_addr;
        hardfail_cw   <= push_cw;
      end
    end
  end

  // page_done stays inside busy, so a gated clock still clears it
  assign busy        = (state != ST_IDLE) || page_done;
  assign queue_empty = (count == '0) && !draining;

  // ==========================================================================
  // Protocol checks
  // ==========================================================================

  // A check is judged only when the reset was released at this edge and at
  // the one before, so that it never sees state that no reset has cleared.

  // queue bounds
  assert property (@(posedge clk) !rst_a_n || !$past(rst_a_n) || !push || count != (RQ_ADDR_BITS+1)'(QUEUE_DEPTH));
  assert property (@(posedge clk) !rst_a_n || !$past(rst_a_n) || !pop || count != '0);
  assert property (@(posedge clk) !rst_a_n || !$past(rst_a_n) || !page_done || count == '0);

  // one fetch at a time
  assert property (@(posedge clk) !rst_a_n || !$past(rst_a_n) || !fetch_cmd || fetch_idle);

  // a waiting step keeps its command, address and port
  // The history is held in registers cleared with the engine, because the
  // engine clock can still be stopped when a reset cuts a step off, and
  // $past would then hold that step.
  logic        step_waiting_q;
  logic [15:0] step_held_q;

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      step_waiting_q <= 1'b0;
      step_held_q    <= '0;
    end else begin
      step_waiting_q <= step_on && !port_grant;
      step_held_q    <= {cmd_out, addr_out, port_sel};
    end
  end

  assert property (@(posedge clk) !rst_a_n || !$past(rst_a_n) || !step_waiting_q || (step_on && {cmd_out, addr_out, port_sel} == step_held_q));

endmodule
