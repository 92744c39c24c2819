// ----------------------------------------------------------------------------
// nvmc_mbist_ctrl.sv : memory BIST controller
// ----------------------------------------------------------------------------

module nvmc_mbist_ctrl
  import nvmc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_a_n,

  input  logic       run,
  output logic       armed,
  output logic       answer,
  output logic       test_req,
  input  logic       test_grant,

  output logic       busy,
  output logic       done,
  output logic       pass,
  output logic [9:0] fail_map,

  output bist_bus_t  bist_bus,
  input  logic [9:0] bist_fail,
  input  logic [9:0] bist_done
);

  typedef enum logic [2:0] {
    IDLE,
    GRANT,
    SETTLE,
    RUN,
    ABORT
  } state_t;

  state_t     state_q;
  logic       armed_q;
  logic       answer_q;
  logic       req_q;
  logic       busy_q;
  logic       bus_run_q;
  logic [1:0] settle_q;
  logic       done_q;
  logic       pass_q;
  logic [9:0] fail_map_q;
  logic       all_done;

  assign all_done = &bist_done;

  // A run level is a new request only once it has been seen low since the
  // last request. The mark is kept through a core reset, and the run
  // synchronizer has no reset, so a level left high across a core reset
  // never starts a test again.
  always_ff @(posedge clk) begin
    if (!run) begin
      armed_q <= 1'b1;
    end else if (state_q != IDLE) begin
      armed_q <= 1'b0;
    end
  end

  // A collar clears its done flag two cycles after the bus rises, so the
  // flags are not read before SETTLE has counted down. The answer is held
  // from the end of a test, or from a level that is not a new request,
  // until run falls, and the TAP clears its run bit on it.
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      state_q    <= IDLE;
      answer_q   <= 1'b0;
      req_q      <= 1'b0;
      busy_q     <= 1'b0;
      bus_run_q  <= 1'b0;
      settle_q   <= '0;
      done_q     <= 1'b0;
      pass_q     <= 1'b0;
      fail_map_q <= '0;
    end else begin
      answer_q <= 1'b0;

      case (state_q)
        IDLE: begin
          if (run && armed_q) begin
            req_q      <= 1'b1;
            busy_q     <= 1'b1;
            done_q     <= 1'b0;
            pass_q     <= 1'b0;
            fail_map_q <= '0;
            state_q    <= GRANT;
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
            bus_run_q <= 1'b1;
            settle_q  <= 2'd3;
            state_q   <= SETTLE;
          end
        end

        SETTLE: begin
          settle_q <= settle_q - 2'd1;
          if (settle_q == 2'd1) begin
            state_q <= RUN;
          end
        end

        RUN: begin
          if (!run) begin
            bus_run_q <= 1'b0;
            state_q   <= ABORT;
          end else if (all_done) begin
            bus_run_q  <= 1'b0;
            req_q      <= 1'b0;
            busy_q     <= 1'b0;
            done_q     <= 1'b1;
            pass_q     <= ~|bist_fail;
            fail_map_q <= bist_fail;
            state_q    <= IDLE;
          end
        end

        // every macro back on its functional port before the block is freed
        default: begin
          if (all_done) begin
            req_q   <= 1'b0;
            busy_q  <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  assign armed        = armed_q;
  assign answer       = answer_q;
  assign test_req     = req_q;
  assign busy         = busy_q;
  assign done         = done_q;
  assign pass         = pass_q;
  assign fail_map     = fail_map_q;
  assign bist_bus.run = bus_run_q;

endmodule
