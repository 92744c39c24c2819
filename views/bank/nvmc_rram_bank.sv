// ----------------------------------------------------------------------------
// nvmc_rram_bank.sv : RRAM bank interface model
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module nvmc_rram_bank #(
  parameter int  BANK      = 0,
  parameter real HOLD_NS   = 1.0,
  parameter real ACCESS_NS = 4.4
) (
  input  logic         clk,
  input  logic [11:0]  addr,
  input  logic [2:0]   cmd,
  input  logic [175:0] mask,
  input  logic [43:0]  ilim,
  input  logic [43:0]  wterm,
  output logic [175:0] rdata
);

  // ==========================================================================
  // Cell array and faults
  // ==========================================================================

  localparam int LINES = 4096;
  localparam int BITS  = 176;

  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] READ  = 3'd1;
  localparam logic [2:0] SET   = 3'd2;
  localparam logic [2:0] RESET = 3'd3;
  localparam logic [2:0] FORM  = 3'd4;

  logic [BITS-1:0] cells  [LINES];
  logic [BITS-1:0] formed [LINES];

  // faults are keyed by line * BITS + bit
  int unsigned     weak_pulses [int];
  int unsigned     weak_level  [int];
  int unsigned     weak_taken  [int];
  logic [BITS-1:0] read_flip   [int];

  // stuck cells of each line and the value they hold
  logic [BITS-1:0] stuck_mask  [LINES];
  logic [BITS-1:0] stuck_data  [LINES];

  // commands seen
  int unsigned reads;
  int unsigned sets;
  int unsigned resets;
  int unsigned forms;
  int unsigned violations;

  // rule checks stay off until the controller has been reset
  bit checking;

  // ==========================================================================
  // Control from the testbench
  // ==========================================================================

  function automatic void erase_all();
    for (int line = 0; line < LINES; line++) begin
      cells[line]  = '0;
      formed[line] = '1;
    end
    clear_faults();
    clear_counters();
  endfunction

  function automatic void clear_faults();
    weak_pulses.delete();
    weak_level.delete();
    weak_taken.delete();
    read_flip.delete();
    for (int line = 0; line < LINES; line++) begin
      stuck_mask[line] = '0;
      stuck_data[line] = '0;
    end
  endfunction

  function automatic void clear_counters();
    reads      = 0;
    sets       = 0;
    resets     = 0;
    forms      = 0;
    violations = 0;
  endfunction

  function automatic void load_line(int line, logic [BITS-1:0] value);
    cells[line] = (value & ~stuck_mask[line]) | (stuck_data[line] & stuck_mask[line]);
  endfunction

  function automatic logic [BITS-1:0] peek_line(int line);
    return cells[line] & formed[line];
  endfunction

  function automatic void set_unformed(int line);
    formed[line] = '0;
  endfunction

  // A weak cell switches once it has taken `pulses` pulses whose slice ilim
  // code is at least `level`.
  function automatic void set_weak(int line, int bit_index, int pulses, int level);
    weak_pulses[line * BITS + bit_index] = pulses;
    weak_level[line * BITS + bit_index]  = level;
    weak_taken[line * BITS + bit_index]  = 0;
  endfunction

  function automatic void set_stuck(int line, int bit_index, logic value);
    stuck_mask[line][bit_index] = 1'b1;
    stuck_data[line][bit_index] = value;
    cells[line][bit_index]      = value;
  endfunction

  function automatic void set_read_flip(int line, logic [BITS-1:0] flip);
    if (flip == '0) begin
      read_flip.delete(line);
    end else begin
      read_flip[line] = flip;
    end
  endfunction

  // stuck cells override the given word
  function automatic logic [BITS-1:0] with_stuck(int line, logic [BITS-1:0] value);
    return (value & ~stuck_mask[line]) | (stuck_data[line] & stuck_mask[line]);
  endfunction

  // ==========================================================================
  // Pulse effect
  // ==========================================================================

  function automatic void apply_pulse(logic [2:0] kind, int line, logic [BITS-1:0] bits,
                                      logic [43:0] codes, int width);
    logic target;
    int   key;
    int   slice_ilim;

    target = (kind != RESET);
    for (int b = 0; b < BITS; b++) begin
      key        = line * BITS + b;
      slice_ilim = int'(codes[4 * (b / 16) +: 4]);
      if (!bits[b] || stuck_mask[line][b] || width < 2) begin
        continue;
      end
      if (kind == FORM) begin
        formed[line][b] = 1'b1;
        cells[line][b]  = 1'b1;
        continue;
      end
      if (!formed[line][b] || cells[line][b] == target) begin
        continue;
      end
      if (weak_pulses.exists(key)) begin
        if (slice_ilim < int'(weak_level[key])) begin
          continue;
        end
        weak_taken[key]++;
        if (weak_taken[key] < weak_pulses[key]) begin
          continue;
        end
        weak_taken[key] = 0;
      end
      cells[line][b] = target;
    end
  endfunction

  // ==========================================================================
  // Pin protocol
  // ==========================================================================

  logic [2:0]      pulse_cmd;
  logic [11:0]     pulse_addr;
  logic [BITS-1:0] pulse_mask;
  logic [43:0]     pulse_ilim;
  logic [43:0]     pulse_wterm;
  int              pulse_width;
  int              busy_left;
  bit              read_drive;
  logic [BITS-1:0] read_word;

  initial begin
    checking     = 1'b0;
    pulse_cmd    = IDLE;
    pulse_width  = 0;
    busy_left    = 0;
    read_drive   = 1'b0;
    erase_all();
  end

  function automatic logic [BITS-1:0] random_word();
    logic [BITS-1:0] word;
    for (int i = 0; i < BITS; i += 32) begin
      word[i +: 32] = $urandom;
    end
    return word;
  endfunction

  // Pins are sampled at the rising edge; the values seen are those of the
  // cycle that the edge ends.
  always @(posedge clk) begin
    logic [2:0] seen;

    seen = cmd;
    if (!checking && (seen > FORM || $isunknown(seen))) begin
      seen = IDLE;
    end

    read_drive = 1'b0;

    // pulse in progress
    if (pulse_cmd != IDLE) begin
      if (seen == pulse_cmd) begin
        if (checking && (addr !== pulse_addr || mask !== pulse_mask ||
                         ilim !== pulse_ilim || wterm !== pulse_wterm)) begin
          violations++;
          $error("bank %0d: address, mask or codes changed during a pulse (cmd %0d, line %0d)",
                 BANK, pulse_cmd, pulse_addr);
        end
        pulse_width++;
      end else begin
        apply_pulse(pulse_cmd, int'(pulse_addr), pulse_mask, pulse_ilim, pulse_width);
        pulse_cmd = IDLE;
      end
    end

    // READ busy cycles; data go out in the second one
    if (busy_left > 0) begin
      if (seen != IDLE && checking) begin
        violations++;
        $error("bank %0d: command %0d while busy with a read", BANK, seen);
      end
      seen = IDLE;
      busy_left--;
      read_drive = (busy_left == 1);
    end

    // new command
    if (pulse_cmd == IDLE) begin
      case (seen)
        IDLE: ;
        READ: begin
          reads++;
          busy_left = 2;
          read_word = cells[addr] & formed[addr];
          if (read_flip.exists(int'(addr))) begin
            read_word ^= read_flip[int'(addr)];
          end
        end
        SET, RESET, FORM: begin
          if (seen == SET) sets++;
          if (seen == RESET) resets++;
          if (seen == FORM) forms++;
          pulse_cmd   = seen;
          pulse_addr  = addr;
          pulse_mask  = mask;
          pulse_ilim  = ilim;
          pulse_wterm = wterm;
          pulse_width = 1;
        end
        default: begin
          violations++;
          $error("bank %0d: unknown command %b", BANK, cmd);
        end
      endcase
    end

    // Read data are driven late in the cycle that ends with the capture edge,
    // and random data stand on the bus at every other time.
    #(HOLD_NS);
    rdata = random_word();
    if (read_drive) begin
      #(ACCESS_NS - HOLD_NS);
      rdata = read_word;
    end
  end

endmodule
