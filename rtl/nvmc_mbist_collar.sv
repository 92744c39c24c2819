// ----------------------------------------------------------------------------
// nvmc_mbist_collar.sv : SRAM with its own March C- BIST
// ----------------------------------------------------------------------------

module nvmc_mbist_collar
  import nvmc_pkg::*;
#(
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

  // BIST
  input  bist_bus_t            bist_bus,
  output logic                 bist_fail,
  output logic [8:0]           bist_fail_addr,
  output logic                 bist_done
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    DRAIN,
    GUARD_OUT,
    HOLD
  } state_t;

  localparam logic [ADDR_BITS-1:0] ADDR_LAST = ADDR_BITS'(DEPTH - 1);

  state_t               state_q;
  logic                 run_q;
  logic                 func_open_q;
  logic                 done_q;
  logic                 fail_q;
  logic                 drain_q;

  // sequencer, holding the next operation
  logic [2:0]           element_q;
  logic                 phase_q;
  logic [ADDR_BITS-1:0] seq_addr_q;
  logic                 finished_q;

  // macro BIST pins
  logic                 bist_en_q;
  logic                 bist_men_q;
  logic                 bist_wen_q;
  logic                 bist_ren_q;
  logic                 bist_data_q;
  logic [ADDR_BITS-1:0] bist_addr_q;

  // read compare pipeline
  logic                 read1_q;
  logic                 expect1_q;
  logic [ADDR_BITS-1:0] addr1_q;
  logic                 read2_q;
  logic                 expect2_q;
  logic [ADDR_BITS-1:0] addr2_q;
  logic [ADDR_BITS-1:0] fail_addr_q;

  logic                 sram_men;
  logic                 mismatch;

  // ==========================================================================
  // March C- sequence
  // ==========================================================================

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0).
  logic                 op_write;
  logic                 op_data;
  logic                 last_phase;
  logic                 descending;
  logic                 last_address;
  logic [2:0]           next_element;
  logic                 next_phase;
  logic [ADDR_BITS-1:0] next_addr;
  logic                 next_finished;

  always_comb begin
    op_write = 1'b0;
    op_data  = 1'b0;
    case (element_q)
      3'd0: begin
        op_write = 1'b1;
        op_data  = 1'b0;
      end
      3'd1,
      3'd3: begin
        op_write = phase_q;
        op_data  = phase_q;
      end
      3'd2,
      3'd4: begin
        op_write = phase_q;
        op_data  = ~phase_q;
      end
      default: begin
        op_write = 1'b0;
        op_data  = 1'b0;
      end
    endcase
  end

  assign last_phase   = (element_q == 3'd0 || element_q == 3'd5) ? 1'b1 : phase_q;
  assign descending   = (element_q == 3'd3 || element_q == 3'd4);
  assign last_address = descending ? (seq_addr_q == '0) : (seq_addr_q == ADDR_LAST);

  always_comb begin
    next_element  = element_q;
    next_phase    = 1'b0;
    next_addr     = seq_addr_q;
    next_finished = 1'b0;
    if (!last_phase) begin
      next_phase = 1'b1;
    end else if (!last_address) begin
      next_addr = descending ? seq_addr_q - 1'b1 : seq_addr_q + 1'b1;
    end else if (element_q == 3'd5) begin
      next_finished = 1'b1;
    end else begin
      next_element = element_q + 3'd1;
      next_addr    = (element_q == 3'd2 || element_q == 3'd3) ? ADDR_LAST : '0;
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  // Both enables stay low for a cycle on each side of every change of
  // A_BIST_EN. On entry these are ENTER and the first MARCH cycle, whose
  // operation is loaded only at its end. On exit they are DRAIN and
  // GUARD_OUT.
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      state_q     <= IDLE;
      run_q       <= 1'b0;
      func_open_q <= 1'b0;
      done_q      <= 1'b0;
      drain_q     <= 1'b0;
      element_q   <= '0;
      phase_q     <= 1'b0;
      seq_addr_q  <= '0;
      finished_q  <= 1'b0;
      bist_en_q   <= 1'b0;
      bist_men_q  <= 1'b0;
      bist_wen_q  <= 1'b0;
      bist_ren_q  <= 1'b0;
      bist_data_q <= 1'b0;
      bist_addr_q <= '0;
    end else begin
      run_q <= bist_bus.run;
      case (state_q)
        IDLE: begin
          func_open_q <= 1'b1;
          if (run_q) begin
            func_open_q <= 1'b0;
            done_q      <= 1'b0;
            state_q     <= ENTER;
          end
        end

        ENTER: begin
          bist_en_q  <= 1'b1;
          element_q  <= '0;
          phase_q    <= 1'b0;
          seq_addr_q <= '0;
          finished_q <= 1'b0;
          state_q    <= MARCH;
        end

        MARCH: begin
          if (!run_q || finished_q) begin
            bist_men_q <= 1'b0;
            bist_wen_q <= 1'b0;
            bist_ren_q <= 1'b0;
            drain_q    <= 1'b0;
            state_q    <= DRAIN;
          end else begin
            bist_men_q  <= 1'b1;
            bist_wen_q  <= op_write;
            bist_ren_q  <= ~op_write;
            bist_data_q <= op_data;
            bist_addr_q <= seq_addr_q;
            element_q   <= next_element;
            phase_q     <= next_phase;
            seq_addr_q  <= next_addr;
            finished_q  <= next_finished;
            state_q     <= MARCH;
          end
        end

        // two cycles for the last read to reach the comparator
        DRAIN: begin
          drain_q <= 1'b1;
          if (drain_q) begin
            bist_en_q <= 1'b0;
            state_q   <= GUARD_OUT;
          end
        end

        GUARD_OUT: begin
          func_open_q <= 1'b1;
          done_q      <= 1'b1;
          state_q     <= HOLD;
        end

        default: begin
          if (!run_q) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Comparator
  // ==========================================================================

  assign mismatch = |(dout ^ {WIDTH{expect2_q}});

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      read1_q     <= 1'b0;
      expect1_q   <= 1'b0;
      addr1_q     <= '0;
      read2_q     <= 1'b0;
      expect2_q   <= 1'b0;
      addr2_q     <= '0;
      fail_q      <= 1'b0;
      fail_addr_q <= '0;
    end else begin
      read1_q   <= bist_men_q & bist_ren_q;
      expect1_q <= bist_data_q;
      addr1_q   <= bist_addr_q;
      read2_q   <= read1_q;
      expect2_q <= expect1_q;
      addr2_q   <= addr1_q;
      if (state_q == IDLE && run_q) begin
        fail_q      <= 1'b0;
        fail_addr_q <= '0;
      end else if (read2_q && mismatch && !fail_q) begin
        fail_q      <= 1'b1;
        fail_addr_q <= addr2_q;
      end
    end
  end

  assign bist_fail      = fail_q;
  assign bist_fail_addr = 9'(fail_addr_q);
  assign bist_done = done_q;

  // ==========================================================================
  // Macro
  // ==========================================================================

  assign sram_men = men & func_open_q;

  nvmc_sram #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) u_sram (
    .clk       (clk),
    .rst_a_n   (rst_a_n),
    .scan_mode (scan_mode),
    .men       (sram_men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr),
    .din       (din),
    .bm        (bm),
    .dout      (dout),
    .bist_en   (bist_en_q),
    .bist_men  (bist_men_q),
    .bist_wen  (bist_wen_q),
    .bist_ren  (bist_ren_q),
    .bist_addr (bist_addr_q),
    .bist_din  ({WIDTH{bist_data_q}}),
    .bist_bm   ({WIDTH{1'b1}})
  );

  // ==========================================================================
  // Enable guard around A_BIST_EN
  // ==========================================================================

  logic macro_men;
  logic macro_bist_men;

  assign macro_men      = sram_men & ~scan_mode;
  assign macro_bist_men = bist_men_q & ~scan_mode;

  // A check is judged only when the reset was released at this edge and at
  // the one before, so that it never sees state that no reset has cleared.

  // written without implication so that synthesis front ends read it
  assert property (@(posedge clk) !rst_a_n || !$past(rst_a_n) ||
    (bist_en_q == $past(bist_en_q)) || (!macro_men && !macro_bist_men && !$past(macro_men) && !$past(macro_bist_men)));

endmodule
