// ----------------------------------------------------------------------------
// nvmc_bank_port.sv : bank pin registers, capture and arbitration
// ----------------------------------------------------------------------------

module nvmc_bank_port
  import nvmc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_a_n,
  input  logic                 scan_mode,

  // read path
  input  logic                 rd_req,
  input  logic [11:0]          rd_addr,
  output logic                 rd_grant,
  output logic                 rd_valid,

  // engine or test engine steps
  input  logic                 step_req,
  input  logic [2:0]           step_cmd,
  input  logic [7:0]           step_width,
  input  logic [11:0]          step_addr,
  input  logic [LINE_BITS-1:0] step_mask,
  input  logic [CODE_BITS-1:0] step_ilim,
  input  logic [CODE_BITS-1:0] step_wterm,
  output logic                 step_grant,
  output logic                 step_done,
  output logic [LINE_BITS-1:0] cap_data,

  // bank pins
  input  logic [LINE_BITS-1:0] bank_rdata,
  output logic [11:0]          bank_addr,
  output logic [2:0]           bank_cmd,
  output logic [LINE_BITS-1:0] bank_mask,
  output logic [CODE_BITS-1:0] bank_ilim,
  output logic [CODE_BITS-1:0] bank_wterm
);

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  // busy_count is the number of cycles left before the next step boundary
  logic [7:0]           busy_count;
  logic [1:0]           lost_count;
  logic                 pulse_on;
  logic                 at_boundary;
  logic                 step_first;
  logic                 step_is_read;
  logic [7:0]           pulse_width;

  assign at_boundary  = (busy_count == 8'd0);
  assign step_first   = step_req & (lost_count == 2'd2);
  assign step_is_read = (step_cmd == CMD_READ);
  assign pulse_width  = (step_width == 8'd0) ? 8'd1 : step_width;

  assign rd_grant   = at_boundary & rd_req & ~step_first;
  assign step_grant = at_boundary & step_req & ~rd_grant;

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      busy_count <= 8'd0;
    end else if (rd_grant) begin
      busy_count <= 8'd2;
    end else if (step_grant && step_is_read) begin
      busy_count <= 8'd2;
    end else if (step_grant) begin
      busy_count <= pulse_width - 8'd1;
    end else if (!at_boundary) begin
      busy_count <= busy_count - 8'd1;
    end
  end

  // a step that lost twice in a row wins the next boundary
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      lost_count <= 2'd0;
    end else if (!step_req || step_grant) begin
      lost_count <= 2'd0;
    end else if (at_boundary) begin
      lost_count <= lost_count + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      pulse_on <= 1'b0;
    end else if (step_grant) begin
      pulse_on <= ~step_is_read;
    end else if (at_boundary) begin
      pulse_on <= 1'b0;
    end
  end

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic [11:0]          pin_addr;
  logic [2:0]           pin_cmd;
  logic [LINE_BITS-1:0] pin_mask;
  logic [CODE_BITS-1:0] pin_ilim;
  logic [CODE_BITS-1:0] pin_wterm;
  logic                 load_pulse;

  assign load_pulse = step_grant & ~step_is_read;

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      pin_cmd <= CMD_IDLE;
    end else if (rd_grant) begin
      pin_cmd <= CMD_READ;
    end else if (step_grant) begin
      pin_cmd <= step_cmd;
    end else if (at_boundary || pin_cmd == CMD_READ) begin
      pin_cmd <= CMD_IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      pin_addr <= '0;
    end else if (rd_grant) begin
      pin_addr <= rd_addr;
    end else if (step_grant) begin
      pin_addr <= step_addr;
    end
  end

  // the mask is cleared at every boundary, so it is zero outside pulses
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      pin_mask <= '0;
    end else if (load_pulse) begin
      pin_mask <= step_mask;
    end else if (at_boundary) begin
      pin_mask <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      pin_ilim  <= '0;
      pin_wterm <= '0;
    end else if (load_pulse) begin
      pin_ilim  <= step_ilim;
      pin_wterm <= step_wterm;
    end
  end

  // Gate command and mask after their flops, because in scan shift the flops
  // carry chain data and the bank must still see IDLE.
  assign bank_addr  = pin_addr;
  assign bank_cmd   = scan_mode ? CMD_IDLE : pin_cmd;
  assign bank_mask  = pin_mask & {LINE_BITS{~scan_mode}};
  assign bank_ilim  = pin_ilim;
  assign bank_wterm = pin_wterm;

  // ==========================================================================
  // Read data capture
  // ==========================================================================

  // Capture every cycle with no enable, because the sense data arrive late.
  // The word is valid only in the rd_valid or step_done cycle of a read.
  logic [LINE_BITS-1:0] capture;
  logic [3:0]           rd_pipe;
  logic [3:0]           step_pipe;

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      capture <= '0;
    end else begin
      capture <= bank_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      rd_pipe   <= '0;
      step_pipe <= '0;
    end else begin
      rd_pipe   <= {rd_pipe[2:0], rd_grant};
      step_pipe <= {step_pipe[2:0], step_grant & step_is_read};
    end
  end

  assign cap_data  = capture;
  assign rd_valid  = rd_pipe[3];
  assign step_done = step_pipe[3] | (pulse_on & at_boundary);

  // ==========================================================================
  // Protocol checks
  // ==========================================================================

  // A check is judged only when the reset was released at this edge and at
  // the one before, so that it never sees state that no reset has cleared.

  // READ leaves two idle cycles behind it
  assert property (@(posedge clk) !rst_a_n || !$past(rst_a_n) || $past(pin_cmd) != CMD_READ || pin_cmd == CMD_IDLE);
  assert property (@(posedge clk) !rst_a_n || !$past(rst_a_n) || $past(pin_cmd, 2) != CMD_READ || pin_cmd == CMD_IDLE);

  // nothing on the pins changes inside a pulse
  assert property (@(posedge clk) !rst_a_n || !$past(rst_a_n) || !$past(!at_boundary && pin_cmd != CMD_READ) || {pin_cmd, pin_addr, pin_mask, pin_ilim, pin_wterm} == $past({pin_cmd, pin_addr, pin_mask, pin_ilim, pin_wterm}));

  // grants only at a boundary, and never both
  assert property (@(posedge clk) !rst_a_n || !$past(rst_a_n) || !(rd_grant && step_grant));
  assert property (@(posedge clk) !rst_a_n || !$past(rst_a_n) || !(rd_grant || step_grant) || at_boundary);

  // a step that lost twice is granted
  assert property (@(posedge clk) !rst_a_n || !$past(rst_a_n) || !(at_boundary && step_req && lost_count == 2'd2) || step_grant);

endmodule
