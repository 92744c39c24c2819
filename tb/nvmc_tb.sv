// ----------------------------------------------------------------------------
// nvmc_tb.sv : nvmc top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module nvmc_tb;

  import nvmc_tb_pkg::*;

  localparam logic [2:0] CMD_IDLE  = 3'd0;
  localparam logic [2:0] CMD_READ  = 3'd1;
  localparam logic [2:0] CMD_SET   = 3'd2;
  localparam logic [2:0] CMD_RESET = 3'd3;
  localparam logic [2:0] CMD_FORM  = 3'd4;

  // Write engines as read from CONFIG; the nominal page time and the bound
  // under a full-rate read stream follow from them.
  int engines;
  int nominal_page_cycles;
  int stream_page_bound;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  period_ns;
  logic clk;
  logic lite_clk;
  logic tck;
  logic scan_mode = 1'b0;
  bit   tck_hold;
  bit   lite_skip;
  int   lite_phase;

  // Each reset starts released and is asserted in the first time step. The
  // falling edge is needed because a simulated flip-flop takes its
  // asynchronous clear only on that edge, and one behind a gated clock would
  // otherwise keep its random start value through the reset.
  logic rst_n      = 1'b1;
  logic lite_rst_n = 1'b1;
  logic trst_n     = 1'b1;

  // no port is judged before the power-up reset is released
  bit ports_judged = 1'b0;

  // lite_clk toggles on every rising edge of clk in the same time step, so
  // both trees see their edges together; skipping one toggle moves lite_clk
  // to the other phase.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.695;
    end
    clk        = 1'b0;
    lite_clk   = 1'b0;
    lite_skip  = 1'b0;
    lite_phase = 0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      if (lite_skip) begin
        lite_skip = 1'b0;
      end else begin
        lite_clk = ~lite_clk;
      end
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // tck_hold stops tck low, and tck resumes in its old phase
  real tck_half_ns = 20.0;

  initial begin
    tck      = 1'b0;
    tck_hold = 1'b0;
    #(3.3);
    forever begin
      #(tck_half_ns);
      if (tck || !tck_hold) begin
        tck = ~tck;
      end
    end
  end

  // the new period takes effect from the next tck edge
  task automatic tck_period(input real period);
    tck_half_ns = period / 2.0;
    @(posedge tck);
  endtask

  initial begin
    cycle  = 0;
    errors = 0;
  end

  always @(posedge clk) begin
    cycle++;
  end

  task automatic shift_lite_phase();
    @(negedge clk);
    lite_skip  = 1'b1;
    lite_phase = 1 - lite_phase;
    @(negedge clk);
  endtask

  // ==========================================================================
  // Design and banks
  // ==========================================================================

  nvmc_axi_bus  axi  (.clk(clk));
  nvmc_axil_bus axil (.clk(clk), .lite_clk(lite_clk), .lite_rst_n(lite_rst_n));
  nvmc_tap_bus  tap  (.tck(tck));

  logic [175:0] bank_rdata [4];
  logic [11:0]  bank_addr  [4];
  logic [2:0]   bank_cmd   [4];
  logic [175:0] bank_mask  [4];
  logic [43:0]  bank_ilim  [4];
  logic [43:0]  bank_wterm [4];
  logic [15:0]  scan_out;
  logic         irq;

  nvmc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lite_clk       (lite_clk),
    .lite_rst_n     (lite_rst_n),
    .tck            (tck),
    .trst_n         (trst_n),
    .scan_mode      (scan_mode),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out),
    .tap_tms        (tap.tms),
    .tap_tdi        (tap.tdi),
    .tap_tdo        (tap.tdo),
    .bank0_rdata    (bank_rdata[0]),
    .bank0_addr     (bank_addr[0]),
    .bank0_cmd      (bank_cmd[0]),
    .bank0_mask     (bank_mask[0]),
    .bank0_ilim     (bank_ilim[0]),
    .bank0_wterm    (bank_wterm[0]),
    .bank1_rdata    (bank_rdata[1]),
    .bank1_addr     (bank_addr[1]),
    .bank1_cmd      (bank_cmd[1]),
    .bank1_mask     (bank_mask[1]),
    .bank1_ilim     (bank_ilim[1]),
    .bank1_wterm    (bank_wterm[1]),
    .bank2_rdata    (bank_rdata[2]),
    .bank2_addr     (bank_addr[2]),
    .bank2_cmd      (bank_cmd[2]),
    .bank2_mask     (bank_mask[2]),
    .bank2_ilim     (bank_ilim[2]),
    .bank2_wterm    (bank_wterm[2]),
    .bank3_rdata    (bank_rdata[3]),
    .bank3_addr     (bank_addr[3]),
    .bank3_cmd      (bank_cmd[3]),
    .bank3_mask     (bank_mask[3]),
    .bank3_ilim     (bank_ilim[3]),
    .bank3_wterm    (bank_wterm[3]),
    .s_axi_awid     (axi.awid),
    .s_axi_awaddr   (axi.awaddr),
    .s_axi_awlen    (axi.awlen),
    .s_axi_awsize   (axi.awsize),
    .s_axi_awburst  (axi.awburst),
    .s_axi_awvalid  (axi.awvalid),
    .s_axi_awready  (axi.awready),
    .s_axi_wdata    (axi.wdata),
    .s_axi_wstrb    (axi.wstrb),
    .s_axi_wlast    (axi.wlast),
    .s_axi_wvalid   (axi.wvalid),
    .s_axi_wready   (axi.wready),
    .s_axi_bid      (axi.bid),
    .s_axi_bresp    (axi.bresp),
    .s_axi_bvalid   (axi.bvalid),
    .s_axi_bready   (axi.bready),
    .s_axi_arid     (axi.arid),
    .s_axi_araddr   (axi.araddr),
    .s_axi_arlen    (axi.arlen),
    .s_axi_arsize   (axi.arsize),
    .s_axi_arburst  (axi.arburst),
    .s_axi_arvalid  (axi.arvalid),
    .s_axi_arready  (axi.arready),
    .s_axi_rid      (axi.rid),
    .s_axi_rdata    (axi.rdata),
    .s_axi_rresp    (axi.rresp),
    .s_axi_rlast    (axi.rlast),
    .s_axi_rvalid   (axi.rvalid),
    .s_axi_rready   (axi.rready),
    .s_axil_awaddr  (axil.awaddr),
    .s_axil_awvalid (axil.awvalid),
    .s_axil_awready (axil.awready),
    .s_axil_wdata   (axil.wdata),
    .s_axil_wstrb   (axil.wstrb),
    .s_axil_wvalid  (axil.wvalid),
    .s_axil_wready  (axil.wready),
    .s_axil_bresp   (axil.bresp),
    .s_axil_bvalid  (axil.bvalid),
    .s_axil_bready  (axil.bready),
    .s_axil_araddr  (axil.araddr),
    .s_axil_arvalid (axil.arvalid),
    .s_axil_arready (axil.arready),
    .s_axil_rdata   (axil.rdata),
    .s_axil_rresp   (axil.rresp),
    .s_axil_rvalid  (axil.rvalid),
    .s_axil_rready  (axil.rready),
    .irq            (irq)
  );

  nvmc_rram_bank #(.BANK(0)) u_bank0 (
    .clk(clk), .addr(bank_addr[0]), .cmd(bank_cmd[0]), .mask(bank_mask[0]),
    .ilim(bank_ilim[0]), .wterm(bank_wterm[0]), .rdata(bank_rdata[0])
  );

  nvmc_rram_bank #(.BANK(1)) u_bank1 (
    .clk(clk), .addr(bank_addr[1]), .cmd(bank_cmd[1]), .mask(bank_mask[1]),
    .ilim(bank_ilim[1]), .wterm(bank_wterm[1]), .rdata(bank_rdata[1])
  );

  nvmc_rram_bank #(.BANK(2)) u_bank2 (
    .clk(clk), .addr(bank_addr[2]), .cmd(bank_cmd[2]), .mask(bank_mask[2]),
    .ilim(bank_ilim[2]), .wterm(bank_wterm[2]), .rdata(bank_rdata[2])
  );

  nvmc_rram_bank #(.BANK(3)) u_bank3 (
    .clk(clk), .addr(bank_addr[3]), .cmd(bank_cmd[3]), .mask(bank_mask[3]),
    .ilim(bank_ilim[3]), .wterm(bank_wterm[3]), .rdata(bank_rdata[3])
  );

  // ==========================================================================
  // Bank model access
  // ==========================================================================

  function automatic void bank_load(int bank, int line, logic [175:0] value);
    case (bank)
      0: u_bank0.load_line(line, value);
      1: u_bank1.load_line(line, value);
      2: u_bank2.load_line(line, value);
      default: u_bank3.load_line(line, value);
    endcase
  endfunction

  function automatic logic [175:0] bank_peek(int bank, int line);
    case (bank)
      0: return u_bank0.peek_line(line);
      1: return u_bank1.peek_line(line);
      2: return u_bank2.peek_line(line);
      default: return u_bank3.peek_line(line);
    endcase
  endfunction

  function automatic void bank_weak(int bank, int line, int bit_index, int pulses, int level);
    case (bank)
      0: u_bank0.set_weak(line, bit_index, pulses, level);
      1: u_bank1.set_weak(line, bit_index, pulses, level);
      2: u_bank2.set_weak(line, bit_index, pulses, level);
      default: u_bank3.set_weak(line, bit_index, pulses, level);
    endcase
  endfunction

  function automatic void bank_stuck(int bank, int line, int bit_index, logic value);
    case (bank)
      0: u_bank0.set_stuck(line, bit_index, value);
      1: u_bank1.set_stuck(line, bit_index, value);
      2: u_bank2.set_stuck(line, bit_index, value);
      default: u_bank3.set_stuck(line, bit_index, value);
    endcase
  endfunction

  function automatic void bank_unformed(int bank, int line);
    case (bank)
      0: u_bank0.set_unformed(line);
      1: u_bank1.set_unformed(line);
      2: u_bank2.set_unformed(line);
      default: u_bank3.set_unformed(line);
    endcase
  endfunction

  function automatic logic [175:0] bank_with_stuck(int bank, int line, logic [175:0] value);
    case (bank)
      0: return u_bank0.with_stuck(line, value);
      1: return u_bank1.with_stuck(line, value);
      2: return u_bank2.with_stuck(line, value);
      default: return u_bank3.with_stuck(line, value);
    endcase
  endfunction

  function automatic void bank_flip(int bank, int line, logic [175:0] flip);
    case (bank)
      0: u_bank0.set_read_flip(line, flip);
      1: u_bank1.set_read_flip(line, flip);
      2: u_bank2.set_read_flip(line, flip);
      default: u_bank3.set_read_flip(line, flip);
    endcase
  endfunction

  function automatic int unsigned bank_reads(int bank);
    case (bank)
      0: return u_bank0.reads;
      1: return u_bank1.reads;
      2: return u_bank2.reads;
      default: return u_bank3.reads;
    endcase
  endfunction

  function automatic int unsigned bank_violations();
    return u_bank0.violations + u_bank1.violations + u_bank2.violations + u_bank3.violations;
  endfunction

  function automatic void banks_erase();
    u_bank0.erase_all();
    u_bank1.erase_all();
    u_bank2.erase_all();
    u_bank3.erase_all();
  endfunction

  function automatic void banks_clear_faults();
    u_bank0.clear_faults();
    u_bank1.clear_faults();
    u_bank2.clear_faults();
    u_bank3.clear_faults();
  endfunction

  function automatic void banks_checking(bit on);
    u_bank0.checking = on;
    u_bank1.checking = on;
    u_bank2.checking = on;
    u_bank3.checking = on;
  endfunction

  // array line n sits in bank n[1:0] at bank line n[13:2]
  function automatic void preload(int line, logic [127:0] data);
    bank_load(line % 4, line / 4, line_encode(data));
    expected_line[line] = data;
  endfunction

  // cells expected in an array line: the code of its data, stuck cells aside
  function automatic logic [175:0] expected_cells(int line);
    return bank_with_stuck(line % 4, line / 4, line_encode(expected_line[line]));
  endfunction

  // line bit b of the code of page-plan line l
  function automatic logic plan_bit(int l, int b);
    logic [175:0] cells;

    cells = line_encode(page_plan[l]);
    return cells[b];
  endfunction

  // The array compare runs in a process of its own for the same reason as
  // the bus servers; a request takes no simulated time.
  bit    compare_pending;
  int    compare_first;
  int    compare_count;
  string compare_what;

  initial begin
    compare_pending = 1'b0;
    forever begin
      wait (compare_pending);
      compare_array(compare_first, compare_count, compare_what);
      compare_pending = 1'b0;
    end
  end

  task automatic check_array(input int first, input int count, input string what);
    wait (!compare_pending);
    compare_first   = first;
    compare_count   = count;
    compare_what    = what;
    compare_pending = 1'b1;
    wait (!compare_pending);
  endtask

  function automatic void compare_array(int first, int count, string what);
    logic [175:0] seen;
    logic [175:0] expected;
    int           wrong;

    wrong = 0;
    for (int n = first; n < first + count; n++) begin
      seen     = bank_peek(n % 4, n / 4);
      expected = expected_cells(n);
      if (seen !== expected) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("%s: array line %0d (bank %0d line %0d) holds 0x%044h, expected 0x%044h",
                         what, n, n % 4, n / 4, seen, expected));
        end
      end
    end
    if (wrong > 4) begin
      fail($sformatf("%s: %0d array lines differ in all", what, wrong));
    end
  endfunction

  // ==========================================================================
  // Bank pin monitor
  // ==========================================================================

  typedef struct {
    int           bank;
    longint       cycle;
    logic [2:0]   cmd;
    int           line;
    int           width;
    logic [175:0] mask;
    logic [43:0]  ilim;
    logic [43:0]  wterm;
  } pulse_t;

  typedef struct {
    int     bank;
    longint cycle;
    int     line;
  } bank_read_t;

  pulse_t     pulse_log [$];
  bank_read_t read_log [$];
  pulse_t     open_pulse [4];
  bit         pulse_open [4];
  longint     first_command;
  longint     last_read;
  int         commands;
  int         pulsing_max;

  function automatic void monitor_clear();
    pulse_log.delete();
    read_log.delete();
    first_command = -1;
    last_read     = -1;
    commands      = 0;
    pulsing_max   = 0;
  endfunction

  bit trace_banks;

  initial begin
    trace_banks = $test$plusargs("trace_banks");
    for (int b = 0; b < 4; b++) begin
      pulse_open[b] = 1'b0;
    end
    monitor_clear();
  end

  // Pins are looked at in the middle of each cycle, from the power-up release.
  always @(negedge clk) begin
    pulse_t     record;
    bank_read_t read;
    logic [2:0] command;
    int         pulsing;

    if (ports_judged) begin
      pulsing = 0;
      for (int b = 0; b < 4; b++) begin
        command = bank_cmd[b];
        if (trace_banks && command != CMD_IDLE) begin
          $display("cycle %0d: bank %0d cmd %0d line %0d mask 0x%044h", cycle, b, command, bank_addr[b], bank_mask[b]);
        end
        if (pulse_open[b] && command != open_pulse[b].cmd) begin
          pulse_log.push_back(open_pulse[b]);
          pulse_open[b] = 1'b0;
        end
        if (command == CMD_SET || command == CMD_RESET || command == CMD_FORM) begin
          pulsing++;
        end
        if (pulse_open[b]) begin
          open_pulse[b].width++;
        end else if (command == CMD_SET || command == CMD_RESET || command == CMD_FORM) begin
          record.bank   = b;
          record.cycle  = cycle;
          record.cmd    = command;
          record.line   = int'(bank_addr[b]);
          record.width  = 1;
          record.mask   = bank_mask[b];
          record.ilim   = bank_ilim[b];
          record.wterm  = bank_wterm[b];
          open_pulse[b] = record;
          pulse_open[b] = 1'b1;
          commands++;
          if (first_command < 0) first_command = cycle;
        end
        if (command == CMD_READ) begin
          read.bank  = b;
          read.cycle = cycle;
          read.line  = int'(bank_addr[b]);
          read_log.push_back(read);
          last_read = cycle;
          commands++;
          if (first_command < 0) first_command = cycle;
        end
      end
      if (pulsing > pulsing_max) pulsing_max = pulsing;
    end
  end

  // AR handshakes and last R beats, judged as the bus judges them
  longint ar_accepts [$];
  longint burst_ends [$];

  always @(negedge clk) begin
    #1;
    if (ports_judged && axi.arvalid && axi.arready) ar_accepts.push_back(cycle);
    if (ports_judged && axi.rvalid && axi.rready && axi.rlast) burst_ends.push_back(cycle);
  end

  // bank commands counted up to the last release of rst_n
  int commands_at_release;

  always @(posedge rst_n) begin
    commands_at_release = commands;
  end

  // waits until bank b carries a pulse of cmd at line (the bank line)
  task automatic wait_pulse(int bank, logic [2:0] command, int line);
    do begin
      @(negedge clk);
      #0.5;
    end while (!(pulse_open[bank] && open_pulse[bank].cmd == command && open_pulse[bank].line == line));
  endtask

  // ==========================================================================
  // Reset rules at the ports
  // ==========================================================================

  int core_edges_after_reset;
  int lite_edges_after_reset;

  initial begin
    core_edges_after_reset = 0;
    lite_edges_after_reset = 0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_edges_after_reset <= 0;
    else if (core_edges_after_reset < 8) core_edges_after_reset <= core_edges_after_reset + 1;
  end

  always @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) lite_edges_after_reset <= 0;
    else if (lite_edges_after_reset < 8) lite_edges_after_reset <= lite_edges_after_reset + 1;
  end

  // Two synchronizer edges after release the domain is still held in reset.
  bit reset_checks = 1'b0;

  always @(negedge clk) begin
    if (reset_checks && (!rst_n || core_edges_after_reset <= 2)) begin
      if (axi.awready !== 1'b0 || axi.arready !== 1'b0 || axi.wready !== 1'b0 ||
          axi.bvalid !== 1'b0 || axi.rvalid !== 1'b0) begin
        fail($sformatf("AXI ready or valid high in core reset (awready %b arready %b wready %b bvalid %b rvalid %b)",
                       axi.awready, axi.arready, axi.wready, axi.bvalid, axi.rvalid));
      end
      for (int b = 0; b < 4; b++) begin
        if (bank_cmd[b] !== CMD_IDLE) begin
          fail($sformatf("bank %0d cmd %0d in core reset", b, bank_cmd[b]));
        end
      end
    end
    if (reset_checks && (!lite_rst_n || lite_edges_after_reset <= 2)) begin
      if (axil.awready !== 1'b0 || axil.arready !== 1'b0 || axil.wready !== 1'b0 ||
          axil.bvalid !== 1'b0 || axil.rvalid !== 1'b0 || irq !== 1'b0) begin
        fail($sformatf("AXI-Lite ready, valid or irq high in lite reset (awready %b wready %b arready %b irq %b)",
                       axil.awready, axil.wready, axil.arready, irq));
      end
    end
  end

  // ==========================================================================
  // Watchdog and verdict
  // ==========================================================================

  longint watchdog_cycles;
  string  test_name;

  initial begin
    watchdog_cycles = 400000;
  end

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog in run %s (%0d bank commands since the last mark, %0d pulses logged)",
               cycle, test_name, commands, pulse_log.size());
      if (pulse_log.size() > 0) begin
        $display("last pulse: bank %0d line %0d cmd %0d cycle %0d", pulse_log[$].bank, pulse_log[$].line,
                 pulse_log[$].cmd, pulse_log[$].cycle);
        if (verbose) begin
          foreach (pulse_log[i]) begin
            if (pulse_log[i].bank == 2 && pulse_log[i].line >= 948 && pulse_log[i].line <= 951)
              $display("pulse: bank %0d line %0d cmd %0d cycle %0d width %0d", pulse_log[i].bank, pulse_log[i].line,
                       pulse_log[i].cmd, pulse_log[i].cycle, pulse_log[i].width);
          end
        end
      end
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  task automatic finish_run();
    repeat (20) @(negedge clk);
    if (bank_violations() != 0) begin
      fail($sformatf("%0d bank protocol violations", bank_violations()));
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("run %s: %0d cycles, no errors", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d errors", test_name, errors);
      $display("BENCH FAIL %s", test_name);
    end
    $finish;
  endtask

  // ==========================================================================
  // Bus servers
  // ==========================================================================

  // Every bus transfer runs in one process per bus, and the tests hand it
  // their requests, so the simulator inlines the long bus sequences once
  // rather than at every call.

  bit           lite_pending;
  bit           lite_is_write;
  logic [11:0]  lite_addr;
  logic [31:0]  lite_wdata;
  logic [3:0]   lite_strobe;
  logic [31:0]  lite_rdata;
  logic [1:0]   lite_resp;

  bit           write_pending;
  logic [31:0]  write_addr;
  logic [127:0] write_data [$];
  logic [15:0]  write_strobes [$];
  logic [1:0]   write_burst;
  logic [1:0]   write_resp;

  bit           scan_pending;
  bit           scan_instruction;
  logic [3:0]   scan_code;
  int           scan_width;
  logic [63:0]  scan_data_in;
  logic [63:0]  scan_data_out;
  logic [3:0]   scan_captured;

  bit verbose;

  initial begin
    verbose      = $test$plusargs("verbose");
    lite_pending = 1'b0;
    forever begin
      wait (lite_pending);
      if (lite_is_write) begin
        axil.write(lite_addr, lite_wdata, lite_resp, lite_strobe);
      end else begin
        axil.read(lite_addr, lite_rdata, lite_resp);
      end
      if (verbose) begin
        $display("cycle %0d: register %s 0x%03h data 0x%08h resp %0d", cycle, lite_is_write ? "write" : "read",
                 lite_addr, lite_is_write ? lite_wdata : lite_rdata, lite_resp);
      end
      lite_pending = 1'b0;
    end
  end

  initial begin
    write_pending = 1'b0;
    forever begin
      wait (write_pending);
      axi.write(write_addr, write_data, write_strobes, write_resp, write_burst);
      if (verbose) begin
        $display("cycle %0d: write burst 0x%08h, %0d beats, resp %0d", cycle, write_addr, write_data.size(), write_resp);
      end
      write_pending = 1'b0;
    end
  end

  initial begin
    scan_pending = 1'b0;
    forever begin
      wait (scan_pending);
      scan_captured = 4'b0001;
      if (scan_instruction) begin
        tap.instruction(scan_code, scan_captured);
      end
      tap.data(scan_width, scan_data_in, scan_data_out);
      if (verbose) begin
        $display("cycle %0d: TAP scan IR %b width %0d in 0x%0h out 0x%0h", cycle, scan_code, scan_width,
                 scan_data_in, scan_data_out);
      end
      scan_pending = 1'b0;
    end
  end

  // A request may be left running while the run goes on; its answer is
  // then collected by the matching finish task.
  task automatic lite_start(input bit is_write, input logic [11:0] addr, input logic [31:0] data,
                            input logic [3:0] strobe);
    wait (!lite_pending);
    lite_is_write = is_write;
    lite_addr     = addr;
    lite_wdata    = data;
    lite_strobe   = strobe;
    lite_pending  = 1'b1;
  endtask

  task automatic lite_access(input bit is_write, input logic [11:0] addr, input logic [31:0] data,
                             input logic [3:0] strobe, output logic [31:0] read_data,
                             output logic [1:0] resp);
    lite_start(is_write, addr, data, strobe);
    wait (!lite_pending);
    read_data = lite_rdata;
    resp      = lite_resp;
  endtask

  task automatic axi_write_start(input logic [31:0] addr, input logic [127:0] data [$],
                                 input logic [15:0] strobes [$], input logic [1:0] burst = INCR);
    wait (!write_pending);
    write_addr    = addr;
    write_data    = data;
    write_strobes = strobes;
    write_burst   = burst;
    write_pending = 1'b1;
  endtask

  task automatic axi_write_finish(output logic [1:0] resp);
    wait (!write_pending);
    resp = write_resp;
  endtask

  task automatic axi_write(input logic [31:0] addr, input logic [127:0] data [$],
                           input logic [15:0] strobes [$], output logic [1:0] resp,
                           input logic [1:0] burst = INCR);
    axi_write_start(addr, data, strobes, burst);
    axi_write_finish(resp);
  endtask

  task automatic tap_shift(input bit instruction, input logic [3:0] code, input int width,
                           input logic [63:0] data_in, output logic [63:0] data_out,
                           output logic [3:0] captured);
    wait (!scan_pending);
    scan_instruction = instruction;
    scan_code        = code;
    scan_width       = width;
    scan_data_in     = data_in;
    scan_pending     = 1'b1;
    wait (!scan_pending);
    data_out = scan_data_out;
    captured = scan_captured;
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [1:0] expected = OKAY, input logic [3:0] strobe = 4'hF);
    logic [1:0]  resp;
    logic [31:0] unused;

    lite_access(1'b1, addr, data, strobe, unused, resp);
    if (resp !== expected) begin
      fail($sformatf("register write 0x%03h: BRESP %0d, expected %0d", addr, resp, expected));
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data,
                          input logic [1:0] expected = OKAY);
    logic [1:0] resp;

    lite_access(1'b0, addr, 32'd0, 4'h0, data, resp);
    if (resp !== expected) begin
      fail($sformatf("register read 0x%03h: RRESP %0d, expected %0d", addr, resp, expected));
    end
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF, input string name = "");
    logic [31:0] data;

    reg_read(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %s (0x%03h): read 0x%08h, expected 0x%08h under mask 0x%08h",
                     name, addr, data, expected, mask));
    end
  endtask

  task automatic program_page(input int half, input int page, output logic [1:0] resp);
    logic [31:0] unused;

    lite_access(1'b1, REG_PROGRAM, {23'd0, 1'(half), 3'd0, 5'(page)}, 4'hF, unused, resp);
  endtask

  // the page now in flight reads as the half's contents
  function automatic void commit_page(int half, int page);
    for (int l = 0; l < PAGE_LINES; l++) begin
      expected_line[page * PAGE_LINES + l] = buffer_line[half][l];
    end
  endfunction

  task automatic program_expect(input int half, input int page, input logic [1:0] expected,
                                input bit commit = 1'b1);
    logic [1:0] resp;

    program_page(half, page, resp);
    if (resp !== expected) begin
      fail($sformatf("PROGRAM half %0d page %0d: BRESP %0d, expected %0d", half, page, resp, expected));
    end
    if (resp === OKAY && commit) begin
      commit_page(half, page);
    end
  endtask

  // waits until both halves are free; returns the cycle
  task automatic wait_free(input int limit, output longint done_cycle, input string what = "page");
    logic [31:0] status;
    longint      start;

    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[1:0] == 2'b00) break;
      if (cycle - start > limit) begin
        fail($sformatf("%s not finished after %0d cycles (STATUS 0x%08h)", what, limit, status));
        break;
      end
      repeat (16) @(negedge clk);
    end
    done_cycle = cycle;
  endtask

  // ==========================================================================
  // Page buffer loads
  // ==========================================================================

  logic [127:0] page_plan [PAGE_LINES];

  task automatic write_lines_start(input int half, input int first, input int count);
    logic [127:0] data [$];
    logic [15:0]  strobes [$];

    data.delete();
    strobes.delete();
    for (int l = first; l < first + count; l++) begin
      data.push_back(page_plan[l]);
    end
    axi_write_start(page_buffer_address(half, first), data, strobes);
  endtask

  // page_plan must be unchanged since the start
  task automatic write_lines_finish(input int half, input int first, input int count,
                                    input logic [1:0] expected = OKAY, input bit update = 1'b1);
    logic [1:0] resp;

    axi_write_finish(resp);
    if (resp !== expected) begin
      fail($sformatf("write burst to half %0d lines %0d..%0d: BRESP %0d, expected %0d",
                     half, first, first + count - 1, resp, expected));
    end
    if (resp === OKAY && update) begin
      for (int l = first; l < first + count; l++) begin
        buffer_line[half][l] = page_plan[l];
      end
    end
  endtask

  task automatic write_lines(input int half, input int first, input int count,
                             input logic [1:0] expected = OKAY, input bit update = 1'b1);
    write_lines_start(half, first, count);
    write_lines_finish(half, first, count, expected, update);
  endtask

  task automatic fill_half(input int half);
    write_lines(half, 0, 256);
    write_lines(half, 256, 256);
  endtask

  // New data for every line of the page; the array keeps its old data where
  // it is to change, on the first `changed` lines of each bank, and holds
  // the new data elsewhere, so only those lines are pulsed.
  task automatic plan_page(input int page, input int changed = 128);
    int n;

    for (int l = 0; l < PAGE_LINES; l++) begin
      n = page * PAGE_LINES + l;
      page_plan[l] = random_data();
      if (l / 4 < changed) begin
        preload(n, random_data());
      end else begin
        preload(n, page_plan[l]);
      end
    end
  endtask

  // ==========================================================================
  // Settings as the engines will copy them
  // ==========================================================================

  logic [7:0]  set_reset_width;
  logic [7:0]  set_set_width;
  logic [43:0] set_ilim;
  logic [43:0] set_wterm;
  logic [3:0]  set_ilim_step;
  logic [3:0]  set_wterm_step;

  function automatic void settings_default();
    set_reset_width = 8'd15;
    set_set_width   = 8'd15;
    set_ilim        = {11{4'h4}};
    set_wterm       = {11{4'h8}};
    set_ilim_step   = 4'd2;
    set_wterm_step  = 4'd2;
  endfunction

  task automatic write_settings(input logic [31:0] pulse, input logic [31:0] ilim_lo,
                                input logic [31:0] ilim_hi, input logic [31:0] wterm_lo,
                                input logic [31:0] wterm_hi, input logic [31:0] step);
    reg_write(REG_PULSE, pulse);
    reg_write(REG_ILIM_LO, ilim_lo);
    reg_write(REG_ILIM_HI, ilim_hi);
    reg_write(REG_WTERM_LO, wterm_lo);
    reg_write(REG_WTERM_HI, wterm_hi);
    reg_write(REG_STEP, step);
    set_reset_width = (pulse[7:0] == 0) ? 8'd1 : pulse[7:0];
    set_set_width   = (pulse[15:8] == 0) ? 8'd1 : pulse[15:8];
    set_ilim        = {ilim_hi[11:0], ilim_lo};
    set_wterm       = {wterm_hi[11:0], wterm_lo};
    set_ilim_step   = step[3:0];
    set_wterm_step  = step[7:4];
  endtask

  function automatic logic [43:0] level_codes(logic [43:0] base, logic [3:0] step, int level);
    /* verilator no_inline_task */
    logic [43:0] codes;
    int          value;

    for (int j = 0; j < 11; j++) begin
      value = int'(base[4 * j +: 4]) + level * int'(step);
      codes[4 * j +: 4] = (value > 15) ? 4'd15 : 4'(value);
    end
    return codes;
  endfunction

  // escalation level whose codes a pulse carries, or -1
  function automatic int pulse_level(pulse_t pulse);
    for (int level = 0; level < 8; level++) begin
      if (pulse.ilim === level_codes(set_ilim, set_ilim_step, level) &&
          pulse.wterm === level_codes(set_wterm, set_wterm_step, level)) begin
        return level;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // All three resets, then an AXI read and a register read in the first cycle
  // after release. The power-up reset judges no port before its release.
  task automatic reset_all(input bit power_up = 1'b0);
    logic [31:0] id;

    reset_checks = 1'b0;
    rst_n      = 1'b0;
    lite_rst_n = 1'b0;
    trst_n     = 1'b0;
    axi.abort();

    // Six clk cycles cover three lite_clk periods. Three rising edges of tck
    // clear the synchronous stages of the TAP reset synchronizer as well.
    fork
      repeat (6) @(negedge clk);
      repeat (3) @(posedge tck);
    join
    @(negedge clk);
    if (!power_up) begin
      banks_checking(1'b1);
      reset_checks = 1'b1;
    end
    #1;

    // release
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;
    trst_n     = 1'b1;
    if (power_up) begin
      ports_judged = 1'b1;
      banks_checking(1'b1);
      reset_checks = 1'b1;
    end
    axi.resume();

    // first accesses
    axi.read(array_address(0), 1);
    reg_read(REG_ID, id);
    if (id !== 32'h4E56_4D43) begin
      fail($sformatf("ID read in the first cycle after reset: 0x%08h", id));
    end
    axi.read_wait();
    tap.reset();
  endtask

  // rst_n alone, asserted `offset` ns after a falling clk edge, then a read
  // of array line `line` from the first cycle after release (none for a
  // negative line)
  task automatic core_reset(input int cycles, input real offset = 1.0, input int line = 0);
    @(negedge clk);
    #(offset);
    rst_n = 1'b0;
    axi.abort();
    repeat (cycles) @(negedge clk);
    #1;
    rst_n = 1'b1;
    axi.resume();
    if (line >= 0) begin
      axi.read(array_address(line), 1);
      axi.read_wait();
    end
  endtask

  // lite_rst_n alone, then a register read from the first lite_clk cycle
  // after release
  task automatic lite_reset(input int lite_cycles, input real offset = 1.0);
    logic [31:0] id;

    @(negedge clk);
    #(offset);
    lite_rst_n = 1'b0;
    repeat (2 * lite_cycles) @(negedge clk);
    #1;
    lite_rst_n = 1'b1;
    reg_read(REG_ID, id);
    if (id !== 32'h4E56_4D43) fail($sformatf("ID read after lite_rst_n: 0x%08h", id));
  endtask

  // ==========================================================================
  // TAP access
  // ==========================================================================

  task automatic tap_scan(input logic [3:0] code, input int width, input logic [63:0] data_in,
                          output logic [63:0] data_out);
    logic [3:0] captured;

    tap_shift(1'b1, code, width, data_in, data_out, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("Capture-IR gave %b, expected 0001", captured));
    end
  endtask

  task automatic tap_status(output logic [31:0] status);
    logic [63:0] out;

    tap_scan(IR_STATUS, 32, 64'd0, out);
    status = out[31:0];
  endtask

  // MBIST capture: {fail, pass, done, busy}
  task automatic mbist_request(input bit run, output logic [3:0] state);
    logic [63:0] out;

    tap_scan(IR_MBIST, 4, 64'(run), out);
    state = out[3:0];
  endtask

  function automatic logic [11:0] rtest_word(bit run, int pattern, logic [3:0] banks, int span);
    return {1'b0, 4'(span), banks, 2'(pattern), run};
  endfunction

  task automatic rtest_request(input logic [11:0] word, output logic [11:0] state);
    logic [63:0] out;

    tap_scan(IR_RTEST, 12, 64'(word), out);
    state = out[11:0];
  endtask

  task automatic log_read(input int index, output logic [31:0] entry);
    logic [63:0] out;

    tap_scan(IR_LOGREAD, 40, 64'(index), out);
    tap_scan(IR_LOGREAD, 40, 64'(index), out);
    entry = out[31:0];
  endtask

  task automatic wait_test_active(input bit active, input int limit, input string what);
    logic [31:0] status;
    longint      start;

    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[4] == active) break;
      if (cycle - start > limit) begin
        fail($sformatf("%s: STATUS test active not %0d after %0d cycles", what, active, limit));
        break;
      end
      repeat (8) @(negedge clk);
    end
  endtask

  // Every Update-DR of the MBIST or RTEST register is a command, so progress
  // is polled through the STATUS instruction. The result is then captured
  // with run = 0 shifted in, which does nothing once the test has ended.
  task automatic mbist_wait_done(input int limit, output logic [3:0] state, output logic [31:0] status);
    logic [31:0] after;
    longint      start;

    start = cycle;
    forever begin
      tap_status(status);
      if (status[1]) break;
      if (cycle - start > limit) begin
        fail($sformatf("memory BIST not done after %0d cycles (TAP STATUS 0x%08h)", limit, status));
        break;
      end
    end
    if (status[0] !== 1'b0) fail($sformatf("TAP STATUS 0x%08h shows memory BIST done and busy", status));
    mbist_request(1'b0, state);
    tap_status(after);
    if (after[2:0] !== status[2:0] || after[15:6] !== status[15:6]) begin
      fail($sformatf("memory BIST result changed by a run = 0 update after the end (TAP STATUS 0x%08h, then 0x%08h)",
                     status, after));
    end
  endtask

  task automatic rtest_wait_done(input int limit, output logic [31:0] status);
    longint      start;

    start = cycle;
    forever begin
      tap_status(status);
      if (status[4]) break;
      if (cycle - start > limit) begin
        fail($sformatf("RRAM test not done after %0d cycles (TAP STATUS 0x%08h)", limit, status));
        break;
      end
    end
    if (status[3] !== 1'b0) fail($sformatf("TAP STATUS 0x%08h shows the RRAM test done and busy", status));
  endtask

  // capture of the RRAM test register after the end, run = 0 shifted in
  task automatic rtest_result(output logic [11:0] state);
    logic [31:0] prior;
    logic [31:0] status;

    tap_status(prior);
    rtest_request(rtest_word(1'b0, 0, 4'h0, 0), state);
    tap_status(status);
    if (status[5:3] !== prior[5:3]) begin
      fail($sformatf("RRAM test result changed by a run = 0 update after the end (TAP STATUS 0x%08h, then 0x%08h)",
                     prior, status));
    end
  endtask

  // first failing address and fail flag of every SRAM, PB0..PB3, RQ0..RQ3, TL0, TL1
  task automatic bistaddr_check(input string what);
    logic [63:0] out;

    tap_scan(IR_BISTADDR, 16, 64'd0, out);
    for (int macro = 0; macro < 10; macro++) begin
      tap_scan(IR_BISTADDR, 16, 64'(macro + 1), out);
      if (out[15:0] !== 16'd0) begin
        fail($sformatf("%s: BISTADDR of macro %0d reads 0x%04h, expected 0", what, macro, out[15:0]));
      end
    end
  endtask

  // STATUS test active is polled in a process of its own, beside the TAP
  // scans of the run, until it has risen and fallen once.
  bit     watch_pending;
  int     watch_limit;
  string  watch_what;
  longint watch_rise;
  longint watch_fall;

  initial begin
    logic [31:0] status;
    longint      start;

    watch_pending = 1'b0;
    forever begin
      wait (watch_pending);
      start      = cycle;
      watch_rise = -1;
      watch_fall = -1;
      forever begin
        reg_read(REG_STATUS, status);
        if (status[4] && watch_rise < 0) watch_rise = cycle;
        if (!status[4] && watch_rise >= 0) begin
          watch_fall = cycle;
          break;
        end
        if (cycle - start > watch_limit) begin
          fail($sformatf("%s: STATUS test active did not rise and fall within %0d cycles", watch_what, watch_limit));
          break;
        end
      end
      watch_pending = 1'b0;
    end
  end

  task automatic watch_start(input int limit, input string what);
    wait (!watch_pending);
    watch_limit   = limit;
    watch_what    = what;
    watch_pending = 1'b1;
  endtask

  task automatic watch_end(output longint rise, output longint fall);
    wait (!watch_pending);
    rise = watch_rise;
    fall = watch_fall;
  endtask

  // no test may start for `cycles` cycles
  task automatic expect_no_test(input int cycles, input string what);
    int          prior_commands;
    logic [31:0] status;
    longint      start;

    prior_commands = commands;
    start = cycle;
    while (cycle - start < cycles) begin
      reg_read(REG_STATUS, status);
      if (status[4]) begin
        fail($sformatf("%s: STATUS shows a test active", what));
        break;
      end
    end
    if (commands != prior_commands) begin
      fail($sformatf("%s: %0d bank commands", what, commands - prior_commands));
    end
    tap_status(status);
    if (status[0] !== 1'b0 || status[3] !== 1'b0) begin
      fail($sformatf("%s: TAP STATUS 0x%08h shows a test busy", what, status));
    end
  endtask

  // ==========================================================================
  // Read stream for the whole of a page program
  // ==========================================================================

  bit stream_on;
  int stream_first;
  int stream_lines;

  initial begin
    stream_on = 1'b0;
  end

  always @(negedge clk) begin
    if (stream_on && axi.reads_queued() < 2) begin
      axi.read(array_address(stream_first), 256);
      stream_first = stream_first + 256;
      if (stream_first + 256 > stream_lines) begin
        stream_first = 0;
      end
    end
  end

  // ==========================================================================
  // Page timing at the bank pins
  // ==========================================================================

  // Clock periods from the edge at which the banks take the first command of
  // the page to the edge that captures its last verify read.
  function automatic longint page_cycles();
    return last_read + 2 - first_command;
  endfunction

  // every command of the monitor log falls in the page
  function automatic void check_page_commands(int page, string what);
    int low;

    low = page * 128;
    foreach (pulse_log[i]) begin
      if (pulse_log[i].line < low || pulse_log[i].line >= low + 128) begin
        fail($sformatf("%s: pulse on bank %0d line %0d outside page %0d", what, pulse_log[i].bank,
                       pulse_log[i].line, page));
        break;
      end
    end
    foreach (read_log[i]) begin
      if (read_log[i].line < low || read_log[i].line >= low + 128) begin
        fail($sformatf("%s: read on bank %0d line %0d outside page %0d", what, read_log[i].bank,
                       read_log[i].line, page));
        break;
      end
    end
  endfunction

  // First and last cycle of the bank commands on a page, and the first
  // cycle of each engine on it
  longint span_first;
  longint span_last;
  longint span_engine_first [4];

  function automatic void span_note(int bank, longint start, longint stop);
    int engine;

    engine = bank / (4 / engines);
    if (span_first < 0 || start < span_first) span_first = start;
    if (stop > span_last) span_last = stop;
    if (span_engine_first[engine] < 0 || start < span_engine_first[engine]) span_engine_first[engine] = start;
  endfunction

  function automatic void page_span(int page);
    span_first = -1;
    span_last  = -1;
    for (int e = 0; e < 4; e++) span_engine_first[e] = -1;
    foreach (pulse_log[i]) begin
      if (pulse_log[i].line / 128 == page) begin
        span_note(pulse_log[i].bank, pulse_log[i].cycle, pulse_log[i].cycle + pulse_log[i].width - 1);
      end
    end
    foreach (read_log[i]) begin
      if (read_log[i].line / 128 == page) span_note(read_log[i].bank, read_log[i].cycle, read_log[i].cycle);
    end
  endfunction

  // ==========================================================================
  // Two queued pages behind a slow engine
  // ==========================================================================

  function automatic bit last_engine_bank(int bank);
    return bank / (4 / engines) == engines - 1;
  endfunction

  // Page `first` from half A at 3-cycle pulses, with a weak cell that takes
  // eight pulses in 32 lines of each bank of the last engine, so that engine
  // retries and drains its queue well after the others have finished their
  // shares. Page `second` is then queued from half B.
  task automatic slow_engine_pages(input int first, input int second, input bit commit_second);
    int n;
    int bits [4];

    reg_write(REG_PULSE, 32'h0000_0303);
    plan_page(first);
    for (int l = 0; l < PAGE_LINES; l++) begin
      if (!last_engine_bank(l % 4) || l / 4 >= 32) continue;
      n = first * PAGE_LINES + l;
      changing_bits(n, (l / 4) % 4, 1, bits);
      bank_weak(l % 4, n / 4, bits[0], 8, 0);
    end
    fill_half(0);
    monitor_clear();
    program_expect(0, first, OKAY);

    plan_page(second);
    fill_half(1);
    program_expect(1, second, OKAY, commit_second);
    reg_check(REG_STATUS, 32'h3, 32'h3, "STATUS with two pages queued");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // workload: sustained read stream through the four decoders
  // --------------------------------------------------------------------------
  task automatic run_workload();
    int          lines;
    longint      span;
    int          start;
    int          len;
    int          reads_before;
    logic [31:0] value;
    logic [1:0]  burst;

    for (int n = 0; n < 4096; n++) begin
      preload(n, random_data());
    end

    // eight bursts of 256 lines issued back to back
    reads_before = bank_reads(0) + bank_reads(1) + bank_reads(2) + bank_reads(3);
    axi.clear_stats();
    axi.rready_percent = 100;
    for (int i = 0; i < 8; i++) begin
      axi.read(array_address(256 * i), 256, READ_CHECK, INCR, 3'd4, 4'(i));
    end
    axi.read_wait();
    lines = axi.beats_seen;
    span  = axi.last_beat_cycle - axi.first_beat_cycle;
    $display("FIGURE read_lines %0d", lines);
    $display("FIGURE read_cycles %0d", span);
    $display("FIGURE stream_start_ns %0.1f", real'(axi.first_beat_cycle) * period_ns);
    $display("FIGURE stream_end_ns %0.1f", real'(axi.last_beat_cycle) * period_ns);
    $display("stream: %0d lines from the first to the last R beat in %0d clock periods", lines, span);
    if (lines != 2048) begin
      fail($sformatf("stream returned %0d beats, expected 2048", lines));
    end
    if (span >= lines) begin
      fail($sformatf("stream of %0d lines took %0d cycles, under one line per cycle", lines, span));
    end
    reads_before = bank_reads(0) + bank_reads(1) + bank_reads(2) + bank_reads(3) - reads_before;
    if (reads_before != 2048) begin
      fail($sformatf("stream of 2048 lines made %0d bank reads", reads_before));
    end

    // bursts of every kind against back-pressure
    axi.rready_percent = 60;
    for (int i = 0; i < 60; i++) begin
      start = $urandom_range(4095 - 256, 0);
      case (i % 4)
        0: begin burst = INCR; len = $urandom_range(256, 1); end
        1: begin burst = WRAP; len = 2 << $urandom_range(3, 0); end
        2: begin burst = INCR; len = $urandom_range(16, 1); end
        default: begin burst = WRAP; len = 16; end
      endcase
      axi.read(array_address(start) + 32'(burst == WRAP ? 16 * $urandom_range(len - 1, 0) : 0),
               len, READ_CHECK, burst, 3'd4, 4'($urandom_range(15, 0)));
    end
    axi.read_wait();
    axi.rready_percent = 100;

    reg_check(REG_ECC_CORRECTED, 0, 32'hFFFF_FFFF, "ECC_CORRECTED");
    reg_check(REG_ECC_UNCORRECTABLE, 0, 32'hFFFF_FFFF, "ECC_UNCORRECTABLE");
    reg_read(REG_STATUS, value);
    if (value[1:0] != 0) fail("a half is owned after reads only");
  endtask

  // WRAP lengths that the slave refuses
  int wrap_refused [5] = '{3, 6, 32, 48, 64};

  // --------------------------------------------------------------------------
  // program: one page at the nominal profile
  // --------------------------------------------------------------------------
  task automatic run_program();
    int           page;
    int           half;
    logic [175:0] old_cells [PAGE_LINES];
    logic [175:0] new_cells;
    logic [175:0] expected_mask;
    logic [127:0] data [$];
    logic [15:0]  strobes [$];
    logic [1:0]   resp;
    logic [31:0]  address;
    int           n;
    int           reads_per_line [PAGE_LINES];
    longint       done_cycle;
    longint       cycles;

    page = 5;
    half = 1;
    reg_write(REG_IRQ_ENABLE, 32'h1);
    plan_page(page);
    fill_half(half);

    // strobed rewrite of 16 lines
    data.delete();
    strobes.delete();
    for (int l = 32; l < 48; l++) begin
      data.push_back(random_data());
      strobes.push_back(16'($urandom));
    end
    axi_write(page_buffer_address(half, 32), data, strobes, resp);
    if (resp !== OKAY) fail($sformatf("strobed write burst: BRESP %0d", resp));
    for (int i = 0; i < 16; i++) begin
      for (int k = 0; k < 16; k++) begin
        if (strobes[i][k]) buffer_line[half][32 + i][8 * k +: 8] = data[i][8 * k +: 8];
      end
    end

    // wrapping write of 4 lines starting at the third
    data.delete();
    strobes.delete();
    for (int i = 0; i < 4; i++) data.push_back(random_data());
    axi_write(page_buffer_address(half, 66), data, strobes, resp, WRAP);
    if (resp !== OKAY) fail($sformatf("wrapping write burst: BRESP %0d", resp));
    for (int i = 0; i < 4; i++) begin
      address = beat_address(page_buffer_address(half, 66), 4, 3'd4, WRAP, i);
      buffer_line[half][address[12:4]] = data[i];
    end

    // a FIXED burst and a write outside the page buffer write nothing
    data.delete();
    for (int i = 0; i < 4; i++) data.push_back(random_data());
    axi_write(page_buffer_address(half, 80), data, strobes, resp, FIXED);
    if (resp !== SLVERR) fail($sformatf("FIXED write burst: BRESP %0d, expected SLVERR", resp));
    axi_write(array_address(2 * 512), data, strobes, resp);
    if (resp !== DECERR) fail($sformatf("write to the array window: BRESP %0d, expected DECERR", resp));
    axi_write(32'h0004_4000, data, strobes, resp);
    if (resp !== DECERR) fail($sformatf("write above the page buffer: BRESP %0d, expected DECERR", resp));

    // WRAP bursts of other lengths are refused and write nothing
    foreach (wrap_refused[i]) begin
      data.delete();
      for (int k = 0; k < wrap_refused[i]; k++) data.push_back(random_data());
      axi_write(page_buffer_address(half, 128), data, strobes, resp, WRAP);
      if (resp !== SLVERR) fail($sformatf("WRAP write burst of %0d beats: BRESP %0d, expected SLVERR", wrap_refused[i], resp));
    end

    for (int l = 0; l < PAGE_LINES; l++) begin
      n = page * PAGE_LINES + l;
      old_cells[l] = bank_peek(n % 4, n / 4);
      reads_per_line[l] = 0;
    end

    monitor_clear();
    program_expect(half, page, OKAY);
    wait_free(3 * nominal_page_cycles, done_cycle);
    cycles = page_cycles();
    $display("FIGURE write_lines 512");
    $display("FIGURE write_cycles %0d", cycles);
    $display("FIGURE write_engines %0d", engines);
    $display("page %0d: first bank command in cycle %0d, last verify capture %0d clock periods later",
             page, first_command, cycles);
    if (cycles * engines > 40 * 512) begin
      fail($sformatf("page took %0d cycles, over 40 per line and engine", cycles));
    end

    // one engine pulses one bank at a time, and every engine takes part
    if (pulsing_max != engines) begin
      fail($sformatf("up to %0d banks pulsed in one cycle, CONFIG gives %0d write engines", pulsing_max, engines));
    end

    // each line: a read before write, one RESET and one SET with exactly the
    // bits to change at the nominal codes, and a verify read
    check_page_commands(page, "program");
    foreach (read_log[i]) begin
      reads_per_line[(read_log[i].line - page * 128) * 4 + read_log[i].bank]++;
    end
    for (int l = 0; l < PAGE_LINES; l++) begin
      new_cells = line_encode(buffer_line[half][l]);
      if (reads_per_line[l] != ((new_cells == old_cells[l]) ? 1 : 2)) begin
        fail($sformatf("line %0d of the page was read %0d times", l, reads_per_line[l]));
      end
    end
    foreach (pulse_log[i]) begin
      n = (pulse_log[i].line - page * 128) * 4 + pulse_log[i].bank;
      new_cells = line_encode(buffer_line[half][n]);
      expected_mask = (pulse_log[i].cmd == CMD_SET) ? (new_cells & ~old_cells[n]) : (old_cells[n] & ~new_cells);
      if (pulse_log[i].mask !== expected_mask) begin
        fail($sformatf("%s pulse on page line %0d: mask 0x%044h, expected 0x%044h",
                       pulse_log[i].cmd == CMD_SET ? "SET" : "RESET", n, pulse_log[i].mask, expected_mask));
      end
      if (pulse_log[i].cmd == CMD_FORM) begin
        fail("FORM pulse during a page program");
      end
      if (pulse_log[i].width != ((pulse_log[i].cmd == CMD_SET) ? set_set_width : set_reset_width)) begin
        fail($sformatf("pulse width %0d, expected the nominal 15", pulse_log[i].width));
      end
      if (pulse_level(pulse_log[i]) != 0) begin
        fail($sformatf("pulse codes ilim 0x%011h wterm 0x%011h, expected the level-0 codes",
                       pulse_log[i].ilim, pulse_log[i].wterm));
      end
    end
    if (pulse_log.size() > 2 * PAGE_LINES) begin
      fail($sformatf("%0d pulses for %0d lines", pulse_log.size(), PAGE_LINES));
    end

    check_array(page * PAGE_LINES, PAGE_LINES, "programmed page");
    check_array(0, page * PAGE_LINES, "pages below");
    check_array((page + 1) * PAGE_LINES, LINES - (page + 1) * PAGE_LINES, "pages above");
    reg_check(REG_PAGES_DONE, 1, 32'hFFFF, "PAGES_DONE");
    reg_check(REG_HARDFAIL_COUNT, 0, 32'hFFFF, "HARDFAIL_COUNT");
    reg_check(REG_IRQ_STATUS, 32'h1, 32'h7, "IRQ_STATUS");
    reg_check(REG_STATUS, 32'h40, 32'h7FFF, "STATUS after the page");
    if (irq !== 1'b1) fail("irq low after page done with the page-done interrupt enabled");
    reg_write(REG_IRQ_STATUS, 32'h1);
    repeat (6) @(negedge clk);
    if (irq !== 1'b0) fail("irq high after the page-done bit was cleared");

    // the page reads back through the decoders
    axi.read(array_address(page * PAGE_LINES), 256);
    axi.read(array_address(page * PAGE_LINES + 256), 256);
    axi.read_wait();

    program_held_lines();
  endtask

  // Lines of the last engine already hold their targets and end after the
  // mask cycle, 5 cycles each, while the other engines pulse. Their target
  // fetches can lose the engine port only to another engine's fetch, so each
  // gap above 5 cycles needs a line start of another engine.
  task automatic program_held_lines();
    int     page;
    int     half;
    int     n;
    int     banks_per_engine;
    bit     fast [4];
    longint fast_first;
    longint fast_last;
    longint previous;
    int     fast_reads;
    int     gaps;
    int     others;
    longint done_cycle;
    bit     started [int];

    page = 9;
    half = 0;
    banks_per_engine = 4 / engines;
    for (int b = 0; b < 4; b++) fast[b] = (b / banks_per_engine == engines - 1);
    for (int l = 0; l < PAGE_LINES; l++) begin
      n = page * PAGE_LINES + l;
      page_plan[l] = random_data();
      if (!fast[l % 4] && l / 4 < 24) begin
        preload(n, random_data());
      end else begin
        preload(n, page_plan[l]);
      end
    end
    fill_half(half);
    monitor_clear();
    program_expect(half, page, OKAY);
    wait_free(3 * nominal_page_cycles, done_cycle, "page with held lines");

    fast_first = -1;
    fast_last  = -1;
    fast_reads = 0;
    gaps       = 0;
    previous   = -1;
    foreach (read_log[i]) begin
      if (!fast[read_log[i].bank]) continue;
      fast_reads++;
      if (fast_first < 0) fast_first = read_log[i].cycle;
      fast_last = read_log[i].cycle;
      if (previous >= 0 && read_log[i].cycle - previous > 5) gaps++;
      previous = read_log[i].cycle;
    end
    others = 0;
    foreach (read_log[i]) begin
      if (fast[read_log[i].bank] || read_log[i].cycle < fast_first || read_log[i].cycle > fast_last) continue;
      n = read_log[i].bank * 4096 + read_log[i].line;
      if (!started.exists(n)) others++;
      started[n] = 1'b1;
    end
    $display("held lines: %0d reads of the last engine over %0d cycles, %0d gaps above 5 cycles, %0d line starts of the others",
             fast_reads, fast_last - fast_first, gaps, others);
    if (fast_reads != PAGE_LINES / engines) begin
      fail($sformatf("held lines: the last engine read %0d lines, expected %0d", fast_reads, PAGE_LINES / engines));
    end
    if (gaps > others) begin
      fail($sformatf("held lines: %0d gaps above 5 cycles between reads of the last engine, only %0d line starts of the others",
                     gaps, others));
    end
    if (engines > 1 && pulse_log.size() == 0) fail("held lines: no pulses on the lines to change");
    check_page_commands(page, "held lines");
    check_array(page * PAGE_LINES, PAGE_LINES, "page with held lines");
  endtask

  // --------------------------------------------------------------------------
  // latency_ecc: read latency, corrections and detections
  // --------------------------------------------------------------------------

  logic [175:0] read_flips [int];
  int           ecc_corrected;
  int           ecc_uncorrectable;

  // flips cells of an array line on every read, and sets what the read returns
  function automatic void inject(int line, logic [175:0] flip);
    logic [127:0] data;
    int           corrected;
    int           uncorrectable;

    read_flips[line] = flip;
    bank_flip(line % 4, line / 4, flip);
    data = line_decode(line_encode(expected_line[line]) ^ flip, corrected, uncorrectable);
    if (uncorrectable > 0) begin
      expected_resp[line] = SLVERR;
      expected_line[line] = data;
    end
  endfunction

  // queues a burst and adds up the codewords that its reads correct or flag
  function automatic void read_counted(int line, int len);
    logic [127:0] data;
    int           corrected;
    int           uncorrectable;

    axi.read(array_address(line), len);
    for (int n = line; n < line + len; n++) begin
      if (read_flips.exists(n)) begin
        data = line_decode(bank_peek(n % 4, n / 4) ^ read_flips[n], corrected, uncorrectable);
        ecc_corrected     += corrected;
        ecc_uncorrectable += uncorrectable;
      end
    end
  endfunction

  // three flips in one codeword that the code detects
  function automatic logic [43:0] detected_triple(logic [43:0] codeword);
    /* verilator no_inline_task */
    logic [43:0] flip;
    logic [31:0] data;
    int          a;
    int          b;
    int          c;

    for (int tries = 0; tries < 200; tries++) begin
      a = $urandom_range(43, 0);
      b = $urandom_range(43, 0);
      c = $urandom_range(43, 0);
      if (a == b || a == c || b == c) continue;
      flip = '0;
      flip[a] = 1'b1;
      flip[b] = 1'b1;
      flip[c] = 1'b1;
      if (bch_decode(codeword ^ flip, data) == 2) begin
        return flip;
      end
    end
    $fatal(1, "no detected three-bit pattern found");
    return '0;
  endfunction

  task automatic run_latency_ecc();
    logic [175:0] flip;
    logic [175:0] cells;
    int           line;
    int           count;
    int           a;
    int           b;

    for (int n = 0; n < 2048; n++) begin
      preload(n, random_data());
    end

    // latency of lone reads
    axi.clear_stats();
    for (int i = 0; i < 16; i++) begin
      axi.read(array_address(97 * i + (i % 4)), (i % 3) + 1);
      axi.read_wait();
      repeat (6) @(negedge clk);
    end
    $display("FIGURE read_latency %0d", axi.latency_max);
    $display("read latency from AR handshake to first R beat: %0d to %0d cycles", axi.latency_min, axi.latency_max);
    if (axi.latency_max > 10) begin
      fail($sformatf("read latency %0d cycles, over the limit of 10", axi.latency_max));
    end
    if (axi.latency_min != 9 || axi.latency_max != 9) begin
      fail($sformatf("read latency %0d to %0d cycles with no contention, specified as 9",
                     axi.latency_min, axi.latency_max));
    end

    // per codeword: one error, two errors, a mix, three errors in two codewords
    ecc_corrected     = 0;
    ecc_uncorrectable = 0;
    for (int kind = 0; kind < 12; kind++) begin
      line  = 1000 + 37 * kind;
      cells = line_encode(expected_line[line]);
      flip  = '0;
      for (int cw = 0; cw < 4; cw++) begin
        case (kind % 4)
          0: count = 1;
          1: count = 2;
          2: count = cw % 3;
          default: count = (cw == kind / 4 || cw == 3) ? 3 : 0;
        endcase
        a = (kind == 0) ? 11 * cw : $urandom_range(43, 0);
        b = (a + 1 + $urandom_range(42, 0)) % 44;
        if (count >= 1) flip[44 * cw + a] = 1'b1;
        if (count == 2) flip[44 * cw + b] = 1'b1;
        if (count == 3) flip[44 * cw +: 44] = detected_triple(cells[44 * cw +: 44]);
      end
      inject(line, flip);
      read_counted(line, 1);
      axi.read_wait();
    end
    reg_check(REG_ECC_CORRECTED, ecc_corrected, 32'hFFFF_FFFF, "ECC_CORRECTED");
    reg_check(REG_ECC_UNCORRECTABLE, ecc_uncorrectable, 32'hFFFF_FFFF, "ECC_UNCORRECTABLE");
    $display("ECC: %0d codewords corrected, %0d detected as uncorrectable", ecc_corrected, ecc_uncorrectable);
    if (ecc_corrected < 20 || ecc_uncorrectable < 6) fail("bench injected too few errors");

    // faulty lines inside bursts: only their beats carry SLVERR
    read_counted(1000 + 37 * 3 - 5, 12);
    read_counted(1000 + 37 * 7 - 40, 80);
    axi.read_wait();
    reg_check(REG_ECC_CORRECTED, ecc_corrected, 32'hFFFF_FFFF, "ECC_CORRECTED after bursts");
    reg_check(REG_ECC_UNCORRECTABLE, ecc_uncorrectable, 32'hFFFF_FFFF, "ECC_UNCORRECTABLE after bursts");

    // bursts of other shapes
    axi.read(array_address(200) + 32'h30, 4, READ_CHECK, WRAP, 3'd4, 4'd3);
    axi.read(array_address(300) + 32'h50, 8, READ_CHECK, WRAP, 3'd4, 4'd4);
    axi.read(array_address(400) + 32'hF0, 16, READ_CHECK, WRAP, 3'd4, 4'd5);
    axi.read(array_address(500) + 32'h10, 2, READ_CHECK, WRAP, 3'd4, 4'd6);
    axi.read(array_address(600) + 32'h8, 12, READ_CHECK, INCR, 3'd2, 4'd7);
    axi.read(array_address(700), 4, READ_CHECK, FIXED, 3'd4, 4'd8);
    axi.read(32'h0004_0000, 4, READ_CHECK, INCR, 3'd4, 4'd9);
    axi.read(32'h8000_0000, 2, READ_CHECK, INCR, 3'd4, 4'd10);
    axi.read(array_address(16383 - 3), 4, READ_CHECK, INCR, 3'd4, 4'd11);
    axi.read_wait();
    reg_check(REG_ECC_CORRECTED, ecc_corrected, 32'hFFFF_FFFF, "ECC_CORRECTED after other bursts");

    // WRAP bursts of a length other than 2, 4, 8 or 16 get SLVERR on every beat
    foreach (wrap_refused[i]) begin
      axi.read(array_address(256), wrap_refused[i], READ_SLVERR, WRAP, 3'd4, 4'(i + 1));
    end
    axi.read(array_address(256), 4, READ_CHECK, WRAP, 3'd4, 4'd12);
    axi.read_wait();

    // Error beats right behind a line read for another ID must read zero,
    // not the line that the R channel returned last.
    axi.read(array_address(1600), 1, READ_CHECK, INCR, 3'd4, 4'd1);
    axi.read(PB_BASE, 1, READ_CHECK, INCR, 3'd4, 4'd2);
    axi.read(array_address(1601), 1, READ_CHECK, INCR, 3'd4, 4'd3);
    axi.read(array_address(1602), 2, READ_CHECK, FIXED, 3'd4, 4'd4);
    axi.read_wait();

    // Short bursts presented back to back with their own IDs: each AR is
    // taken while the burst before it streams, and the beats follow one
    // another with no gap.
    repeat (20) @(negedge clk);
    axi.clear_stats();
    ar_accepts.delete();
    burst_ends.delete();
    for (int i = 0; i < 8; i++) begin
      axi.read(array_address(1200 + 4 * i), 4, READ_CHECK, INCR, 3'd4, 4'((5 * i + 3) % 16));
    end
    axi.read_wait();
    if (axi.beats_seen != 32 || axi.last_beat_cycle - axi.first_beat_cycle != 31) begin
      fail($sformatf("8 bursts of 4 lines back to back: %0d beats in %0d cycles, expected 32 in 32",
                     axi.beats_seen, axi.last_beat_cycle - axi.first_beat_cycle + 1));
    end
    if (ar_accepts.size() != 8 || burst_ends.size() != 8) begin
      fail($sformatf("8 bursts back to back: %0d AR handshakes, %0d last beats", ar_accepts.size(), burst_ends.size()));
    end else begin
      for (int i = 1; i < 8; i++) begin
        if (ar_accepts[i] >= burst_ends[i - 1]) begin
          fail($sformatf("AR of burst %0d taken in cycle %0d, after the last beat of burst %0d in cycle %0d",
                         i, ar_accepts[i], i - 1, burst_ends[i - 1]));
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // retry: weak bits, escalation, hard failures and a nearly full queue
  // --------------------------------------------------------------------------

  // bits of a codeword that the program will change in array line n
  function automatic void changing_bits(int n, int cw, int count, output int bits [4]);
    logic [175:0] diff;
    int           found;

    diff  = bank_peek(n % 4, n / 4) ^ line_encode(page_plan[n % PAGE_LINES]);
    found = 0;
    for (int k = 0; k < 44 && found < count; k++) begin
      if (diff[44 * cw + k]) begin
        bits[found] = 44 * cw + k;
        found++;
      end
    end
    if (found < count) begin
      $fatal(1, "line %0d codeword %0d changes in fewer than %0d bits", n, cw, count);
    end
  endfunction

  task automatic run_retry();
    int           page;
    int           n;
    int           bits [4];
    logic [175:0] weak_mask;
    logic [31:0]  value;
    longint       done_cycle;
    int           stuck_count;
    int           drains [int];
    int           key;
    int           level;
    longint       first_drain;
    longint       last_early_drain;
    longint       first_read_of_last;
    logic [127:0] data;
    int           position;

    reg_write(REG_IRQ_ENABLE, 32'h2);

    // page 2 in half A at RETRY 2, max level 3, with non-default codes
    page = 2;
    write_settings(32'h0000_0F0F, 32'h4444_4444, 32'h0000_04C4, 32'h8888_8888, 32'h0000_0888, 32'h0000_0032);
    plan_page(page);

    // bank 1, bank lines 260 and 261: weak cells needing two and three pulses
    n = 260 * 4 + 1;
    changing_bits(n, 1, 3, bits);
    for (int i = 0; i < 3; i++) bank_weak(1, 260, bits[i], 2, 0);
    n = 261 * 4 + 1;
    changing_bits(n, 2, 1, bits);
    bank_weak(1, 261, bits[0], 3, 0);

    // bank 2, bank line 300: three cells of codeword 1 need the level-2 current
    n = 300 * 4 + 2;
    changing_bits(n, 1, 3, bits);
    weak_mask = '0;
    for (int i = 0; i < 3; i++) begin
      bank_weak(2, 300, bits[i], 1, 8);
      weak_mask[bits[i]] = 1'b1;
    end

    // bank 3, bank line 350: a cell of codeword 2 stuck against its target
    n = 350 * 4 + 3;
    changing_bits(n, 2, 1, bits);
    bank_stuck(3, 350, bits[0], ~plan_bit(n % PAGE_LINES, bits[0]));

    fill_half(0);
    monitor_clear();
    program_expect(0, page, OKAY);
    wait_free(4 * nominal_page_cycles, done_cycle);

    // retries on the weak lines carried only the bits still wrong
    foreach (pulse_log[i]) begin
      level = pulse_level(pulse_log[i]);
      if (level < 0 || level > 3) begin
        fail($sformatf("pulse on bank %0d line %0d with codes of no level 0..3 (ilim 0x%011h wterm 0x%011h)",
                       pulse_log[i].bank, pulse_log[i].line, pulse_log[i].ilim, pulse_log[i].wterm));
      end
      if (pulse_log[i].bank == 2 && pulse_log[i].line == 300 && level > 0 &&
          (pulse_log[i].mask & ~weak_mask) != 0) begin
        fail($sformatf("escalated pulse on bank 2 line 300 carries bits 0x%044h beyond the residual ones",
                       pulse_log[i].mask & ~weak_mask));
      end
      if (pulse_log[i].bank != 2 && pulse_log[i].bank != 3 && level > 0) begin
        fail($sformatf("escalated pulse on bank %0d line %0d, which needs none",
                       pulse_log[i].bank, pulse_log[i].line));
      end
      if (pulse_log[i].bank == 2 && pulse_log[i].line == 300) begin
        drains[level] = 1;
      end
    end
    if (!drains.exists(1) || !drains.exists(2) || drains.exists(3)) begin
      fail("bank 2 line 300 was not pulsed at levels 1 and 2 only after level 0");
    end
    check_page_commands(page, "retry page");
    check_array(page * PAGE_LINES, PAGE_LINES, "retry page");

    // the stuck cell gave one hard failure
    reg_check(REG_HARDFAIL_COUNT, 1, 32'hFFFF, "HARDFAIL_COUNT");
    reg_check(REG_HARDFAIL, {1'b1, 15'd0, 2'd2, 2'd3, 12'd350}, 32'h8000_FFFF, "HARDFAIL");
    reg_check(REG_IRQ_STATUS, 32'h3, 32'h7, "IRQ_STATUS");
    if (irq !== 1'b1) fail("irq low after a hard failure with its interrupt enabled");
    reg_write(REG_IRQ_STATUS, 32'h7);
    repeat (6) @(negedge clk);
    if (irq !== 1'b0) fail("irq high after IRQ_STATUS was cleared");
    reg_check(REG_PAGES_DONE, 1, 32'hFFFF, "PAGES_DONE");

    // the stuck cell is corrected on read
    axi.read(array_address(350 * 4 + 3), 1);
    axi.read(array_address(350 * 4 + 3), 1);
    axi.read_wait();
    reg_check(REG_ECC_CORRECTED, 2, 32'hFFFF_FFFF, "ECC_CORRECTED after reading the stuck line");

    // Page 3 in half B at RETRY 0, max level 1. Bank 0 lines 384..446 fail in
    // all four codewords and line 447 in one, which leaves the queue of
    // engine 0 with 253 entries; line 448 then fails in all four.
    page = 3;
    write_settings(32'h0000_0F0F, 32'h4444_4444, 32'h0000_0444, 32'h8888_8888, 32'h0000_0888, 32'h0000_0022);
    reg_write(REG_RETRY, 32'h0000_0010);
    plan_page(page);
    stuck_count = 0;
    for (int line = 384; line <= 448; line++) begin
      n = line * 4;
      data = page_plan[n % PAGE_LINES];
      for (int cw = 0; cw < 4; cw++) begin
        if (line == 447 && cw != 2) continue;
        position = 32 * cw + (line % 29);
        data[position] = 1'b1;
        stuck_count++;
      end
      page_plan[n % PAGE_LINES] = data;
      preload(n, '0);
      for (int cw = 0; cw < 4; cw++) begin
        if (line == 447 && cw != 2) continue;
        bank_stuck(0, line, data_bit_position(32 * cw + (line % 29)), 1'b0);
      end
    end
    fill_half(1);
    monitor_clear();
    program_expect(1, page, OKAY);

    // the half is freed only when every entry has ended in a hard failure
    forever begin
      reg_read(REG_STATUS, value);
      if (value[1] == 1'b0) break;
      if (cycle - first_command > 60000 && first_command > 0) begin
        fail("page with a nearly full retry queue never finished");
        break;
      end
      repeat (16) @(negedge clk);
    end
    reg_check(REG_HARDFAIL_COUNT, 1 + stuck_count, 32'hFFFF, "HARDFAIL_COUNT after the full queue");
    if (value[6] !== 1'b1) fail("STATUS shows retry queues not empty when the half is freed");

    // one level-1 drain per stuck codeword, each with only its stuck bit
    drains.delete();
    first_drain = -1;
    last_early_drain = -1;
    first_read_of_last = -1;
    foreach (pulse_log[i]) begin
      if (pulse_log[i].bank != 0) continue;
      level = pulse_level(pulse_log[i]);
      if (level == 1) begin
        if (first_drain < 0) first_drain = pulse_log[i].cycle;
        if (pulse_log[i].line < 448 && pulse_log[i].cycle > last_early_drain) begin
          last_early_drain = pulse_log[i].cycle;
        end
        for (int b = 0; b < 176; b++) begin
          if (pulse_log[i].mask[b]) begin
            key = pulse_log[i].line * 176 + b;
            drains[key] = drains.exists(key) ? drains[key] + 1 : 1;
          end
        end
        if ($countones(pulse_log[i].mask) != 1) begin
          fail($sformatf("drain pulse on line %0d carries %0d bits, expected the one stuck bit",
                         pulse_log[i].line, $countones(pulse_log[i].mask)));
        end
      end else if (level != 0) begin
        fail($sformatf("pulse at level %0d with the maximum level at 1", level));
      end
    end
    foreach (read_log[i]) begin
      if (read_log[i].bank == 0 && read_log[i].line == 448 && first_read_of_last < 0) begin
        first_read_of_last = read_log[i].cycle;
      end
    end
    if (drains.num() != stuck_count) begin
      fail($sformatf("%0d stuck codewords were drained, expected %0d", drains.num(), stuck_count));
    end
    foreach (drains[k]) begin
      if (drains[k] != 1) begin
        fail($sformatf("bank 0 line %0d bit %0d drained %0d times", k / 176, k % 176, drains[k]));
        break;
      end
    end
    // the queue drains until it is empty before the next line is taken, so
    // every drain pulse of lines 384..447 comes before line 448 is read
    if (first_drain < 0 || first_read_of_last < first_drain) begin
      fail("line 448 was taken before the queue with 253 entries was drained");
    end
    if (last_early_drain < 0 || first_read_of_last < last_early_drain) begin
      fail($sformatf("line 448 was read in cycle %0d, before the last drain pulse of lines 384..447 in cycle %0d",
                     first_read_of_last, last_early_drain));
    end
    check_array(page * PAGE_LINES, PAGE_LINES, "page after the full queue");
    reg_check(REG_HARDFAIL, {1'b1, 15'd0, 2'd0, 2'd0, 12'd0}, 32'h8000_3000, "HARDFAIL bank");
    reg_check(REG_PAGES_DONE, 2, 32'hFFFF, "PAGES_DONE");

    // stuck lines read back corrected
    axi.read(array_address(384 * 4), 16, READ_CHECK, INCR, 3'd4, 4'd1);
    axi.read_wait();

    reg_write(REG_RETRY, 32'h0000_0032);
    retry_page_order();
  endtask

  // The queued page starts only when every engine has finished the page
  // before it, and then on every engine together.
  task automatic retry_page_order();
    longint      done_cycle;
    longint      first_end;
    longint      second_start;
    longint      engine_start [4];
    logic [31:0] pages_before;
    logic [31:0] hardfails_before;

    reg_read(REG_PAGES_DONE, pages_before);
    reg_read(REG_HARDFAIL_COUNT, hardfails_before);
    slow_engine_pages(4, 5, 1'b1);
    wait_free(8 * nominal_page_cycles, done_cycle, "two queued pages");
    reg_write(REG_PULSE, 32'h0000_0F0F);

    page_span(4);
    first_end = span_last;
    page_span(5);
    second_start = span_first;
    engine_start = span_engine_first;
    $display("queued pages: page 4 ends in cycle %0d, page 5 starts in cycle %0d", first_end, second_start);
    if (second_start <= first_end + 3) begin
      fail($sformatf("queued page 5: first bank command in cycle %0d, while page 4 ran until its verify read in cycle %0d",
                     second_start, first_end));
    end
    for (int e = 0; e < engines; e++) begin
      if (engine_start[e] < 0 || engine_start[e] > second_start + 8) begin
        fail($sformatf("queued page 5: engine %0d starts in cycle %0d, the first engine in cycle %0d",
                       e, engine_start[e], second_start));
      end
    end
    reg_check(REG_PAGES_DONE, pages_before + 2, 32'hFFFF, "PAGES_DONE after two queued pages");
    reg_check(REG_HARDFAIL_COUNT, hardfails_before, 32'hFFFF, "HARDFAIL_COUNT after two queued pages");
    check_array(4 * PAGE_LINES, 2 * PAGE_LINES, "two queued pages");
  endtask

  // --------------------------------------------------------------------------
  // inflight: reads of the page being programmed
  // --------------------------------------------------------------------------
  task automatic run_inflight();
    int           page;
    int           n;
    int           bits [4];
    longint       done_cycle;
    longint       start;
    logic [31:0]  value;
    int           reads_before;

    for (int n = 0; n < 7 * PAGE_LINES; n++) begin
      preload(n, random_data());
    end
    page = 7;
    reg_write(REG_IRQ_ENABLE, 32'h4);
    plan_page(page);

    // bank 1 line 900: three cells of codeword 0 wait for the level-2 current
    n = 900 * 4 + 1;
    changing_bits(n, 0, 3, bits);
    for (int i = 0; i < 3; i++) bank_weak(1, 900, bits[i], 1, 8);
    fill_half(0);

    monitor_clear();
    program_expect(0, page, OKAY);

    // before: the last lines of every engine
    axi.read(array_address(page * PAGE_LINES + 508), 4);
    axi.read_wait();

    // the other half may not name the same page
    for (int l = 0; l < PAGE_LINES; l++) page_plan[l] = random_data();
    write_lines(1, 0, 16);
    program_expect(1, page, SLVERR);
    reg_check(REG_STATUS, 32'h1, 32'h3, "STATUS after the refused PROGRAM");
    reg_check(REG_IRQ_STATUS, 32'h4, 32'h4, "IRQ_STATUS refused bit");
    if (irq !== 1'b1) fail("irq low after a refused PROGRAM with its interrupt enabled");
    reg_write(REG_IRQ_STATUS, 32'h4);

    // during: while bank 2 pulses line 950, and after it
    wait_pulse(2, CMD_SET, 950);
    axi.read(array_address(950 * 4 + 2), 1);
    axi.read_wait();
    wait_pulse(2, CMD_RESET, 955);
    axi.read(array_address(950 * 4 + 2), 1);

    // queued: bank 1 has moved past line 900 with codeword 0 still wrong
    wait_pulse(1, CMD_RESET, 970);
    axi.read(array_address(900 * 4), 8);
    axi.read(array_address(page * PAGE_LINES), 256);
    axi.read(array_address(page * PAGE_LINES + 256), 256);
    axi.read_wait();
    if (bank_peek(1, 900) === line_encode(expected_line[900 * 4 + 1])) begin
      fail("bank 1 line 900 was programmed before its queued codeword was read");
    end

    // after the line has been drained, while the page is still in flight
    start = cycle;
    forever begin
      if (bank_peek(1, 900) === line_encode(expected_line[900 * 4 + 1])) break;
      axi.read(array_address(900 * 4 + 1), 1);
      axi.read_wait();
      repeat (40) @(negedge clk);
      if (cycle - start > 3 * nominal_page_cycles) begin
        fail("queued codeword of bank 1 line 900 never programmed");
        break;
      end
    end
    axi.read(array_address(900 * 4 + 1), 1);
    axi.read_wait();
    wait_free(3 * nominal_page_cycles, done_cycle);
    check_array(page * PAGE_LINES, PAGE_LINES, "page read while in flight");

    // after release the page comes from the array, not from the half
    for (int l = 0; l < PAGE_LINES; l++) page_plan[l] = ~buffer_line[0][l];
    fill_half(0);
    reads_before = bank_reads(0);
    axi.read(array_address(page * PAGE_LINES), 256);
    axi.read(array_address(page * PAGE_LINES + 256), 256);
    axi.read_wait();
    if (bank_reads(0) - reads_before != 128) begin
      fail($sformatf("reading the released page made %0d reads of bank 0, expected 128",
                     bank_reads(0) - reads_before));
    end
    reg_check(REG_ECC_CORRECTED, 0, 32'hFFFF_FFFF, "ECC_CORRECTED");
    reg_check(REG_ECC_UNCORRECTABLE, 0, 32'hFFFF_FFFF, "ECC_UNCORRECTABLE");

    // a full-rate read stream to other pages does not hold the page back
    page = 8;
    plan_page(page);
    fill_half(1);
    stream_first = 0;
    stream_lines = 7 * PAGE_LINES;
    stream_on = 1'b1;
    repeat (100) @(negedge clk);
    monitor_clear();
    program_expect(1, page, OKAY);
    start = axil.response_cycle;
    wait_free(stream_page_bound + 2000, done_cycle);
    stream_on = 1'b0;
    axi.read_wait();
    $display("FIGURE stream_page_cycles %0d", done_cycle - start);
    $display("page %0d under a full-rate read stream: %0d cycles from PROGRAM to free (bound %0d)",
             page, done_cycle - start, stream_page_bound);
    if (done_cycle - start > stream_page_bound) begin
      fail($sformatf("page under a read stream took %0d cycles, bound %0d", done_cycle - start, stream_page_bound));
    end
    check_array(page * PAGE_LINES, PAGE_LINES, "page under a read stream");
  endtask

  // --------------------------------------------------------------------------
  // ownership: PROGRAM against bursts, second PROGRAM, tests
  // --------------------------------------------------------------------------
  task automatic run_ownership();
    logic [31:0]  status;
    longint       done_cycle;
    longint       b_cycle;
    logic [3:0]   state;
    logic [11:0]  rtest_state;
    logic [127:0] data [$];
    logic [15:0]  strobes [$];
    logic [1:0]   resp;

    // page 9 from half A; page 10 must never be touched
    plan_page(9);
    plan_page(10);
    for (int l = 0; l < PAGE_LINES; l++) page_plan[l] = random_data();
    write_lines(0, 256, 256);

    // a burst into half A is open when PROGRAM(A) arrives
    monitor_clear();
    axi.write_hold      = 1'b1;
    axi.write_hold_beat = 8;
    axi.write_aw_done   = 1'b0;
    write_lines_start(0, 0, 256);
    wait (axi.write_aw_done);
    repeat (20) @(negedge clk);
    program_expect(0, 9, OKAY, 1'b0);
    reg_check(REG_STATUS, 32'h1, 32'h3, "STATUS with PROGRAM waiting for a burst");
    program_expect(0, 10, SLVERR);
    repeat (200) @(negedge clk);
    if (commands != 0) fail("page started before the open burst to its half had responded");
    axi.write_hold = 1'b0;
    write_lines_finish(0, 0, 256);
    b_cycle = axi.write_b_cycle;
    commit_page(0, 9);

    // a burst into the owned half is dropped
    for (int l = 0; l < 16; l++) page_plan[l] = ~page_plan[l];
    write_lines(0, 100, 16, SLVERR);
    axi.read(array_address(9 * PAGE_LINES + 100), 16);
    axi.read_wait();
    wait_free(3 * nominal_page_cycles, done_cycle);
    if (first_command <= b_cycle) begin
      fail($sformatf("first bank command of the page in cycle %0d, before the burst response in cycle %0d",
                     first_command, b_cycle));
    end
    check_page_commands(9, "page behind a burst");
    check_array(9 * PAGE_LINES, 2 * PAGE_LINES, "pages 9 and 10");
    reg_check(REG_PAGES_DONE, 1, 32'hFFFF, "PAGES_DONE");

    // memory BIST owns the block
    mbist_request(1'b1, state);
    wait_test_active(1'b1, 4000, "memory BIST");
    monitor_clear();
    program_expect(1, 11, SLVERR);
    axi.read(array_address(0), 4, READ_SLVERR);
    axi.read_wait();
    data.delete();
    strobes.delete();
    data.push_back(random_data());
    axi_write(page_buffer_address(0, 0), data, strobes, resp);
    if (resp !== SLVERR) fail($sformatf("write burst during memory BIST: BRESP %0d, expected SLVERR", resp));
    reg_check(REG_STATUS, 32'h10, 32'h13, "STATUS during memory BIST");
    mbist_wait_done(40000, state, status);
    if (state !== 4'b0110) fail($sformatf("memory BIST state %b, expected done and pass", state));
    wait_test_active(1'b0, 2000, "memory BIST end");
    if (commands != 0) fail("bank commands during memory BIST");

    // after BIST a half takes PROGRAM only once a burst into it has completed
    reg_check(REG_STATUS, 32'hC, 32'h1F, "STATUS after memory BIST");
    program_expect(0, 11, SLVERR);
    for (int l = 0; l < PAGE_LINES; l++) page_plan[l] = random_data();
    plan_page(11);
    write_lines(0, 0, 256);
    reg_check(REG_STATUS, 32'h8, 32'hF, "STATUS after a burst into half A");
    program_expect(1, 11, SLVERR);
    write_lines(0, 256, 256);
    program_expect(0, 11, OKAY);
    wait_free(3 * nominal_page_cycles, done_cycle);
    check_array(11 * PAGE_LINES, PAGE_LINES, "page 11 after BIST");

    // the RRAM test owns the block
    for (int b = 0; b < 4; b++) begin
      expected_line[b] = '0;
    end
    rtest_request(rtest_word(1'b1, 0, 4'hF, 12), rtest_state);
    wait_test_active(1'b1, 4000, "RRAM test");
    program_expect(0, 12, SLVERR);
    axi.read(array_address(64), 2, READ_SLVERR);
    axi.read_wait();
    rtest_wait_done(40000, status);
    rtest_result(rtest_state);
    if (rtest_state[3:0] !== 4'b0110) fail($sformatf("RRAM test state 0x%03h, expected done and pass", rtest_state));
    wait_test_active(1'b0, 2000, "RRAM test end");
    reg_check(REG_PAGES_DONE, 2, 32'hFFFF, "PAGES_DONE");
    check_array(0, 4, "lines under the RRAM test");
    check_array(4, 12 * PAGE_LINES - 4, "pages 0 to 11");

    ownership_last_line();
  endtask

  // After memory BIST, a burst whose last beat is line 511 of one half
  // clears the invalid mark of that half alone. The rest of the half holds
  // what the BIST left, so only the four written lines are checked.
  task automatic ownership_last_line();
    logic [31:0] status;
    logic [3:0]  state;
    longint      done_cycle;
    int          page;
    string       name;

    for (int half = 0; half < 2; half++) begin
      page = 13 + half;
      name = half ? "B" : "A";
      mbist_request(1'b1, state);
      mbist_wait_done(40000, state, status);
      if (state !== 4'b0110) fail($sformatf("memory BIST state %b, expected done and pass", state));
      wait_test_active(1'b0, 2000, "memory BIST end");
      reg_check(REG_STATUS, 32'h4C, 32'h7F, "STATUS after memory BIST");

      // beats at lines 508 to 511
      for (int l = 508; l < PAGE_LINES; l++) page_plan[l] = random_data();
      write_lines(half, 508, 4);
      reg_check(REG_STATUS, half ? 32'h44 : 32'h48, 32'h7F,
                $sformatf("STATUS after a burst ending on line 511 of half %s", name));
      program_expect(1 - half, page + 2, SLVERR, 1'b0);
      program_expect(half, page, OKAY, 1'b0);
      for (int l = 508; l < PAGE_LINES; l++) expected_line[page * PAGE_LINES + l] = page_plan[l];
      wait_free(3 * nominal_page_cycles, done_cycle, $sformatf("page of half %s after memory BIST", name));
      check_array(page * PAGE_LINES + 508, 4, $sformatf("lines 508 to 511 of half %s after memory BIST", name));
    end
  endtask

  // --------------------------------------------------------------------------
  // crossing: commands and events on both lite_clk phases, resets of each side
  // --------------------------------------------------------------------------

  // Light page: bank line 0 of banks 0 and 2 to program, the rest already in
  // place. With two engines, each serving two banks, one changed line per
  // engine keeps a set width change of one cycle visible at the page end.
  task automatic light_page(input int half, input int page);
    plan_page(page, 1);
    preload(page * PAGE_LINES + 1, page_plan[1]);
    preload(page * PAGE_LINES + 3, page_plan[3]);
    fill_half(half);
  endtask

  task automatic expect_quiet(input int cycles, input string what);
    int prior;

    prior = commands;
    repeat (cycles) @(negedge clk);
    if (commands != prior) begin
      fail($sformatf("%s: %0d bank commands with nothing to program", what, commands - prior));
    end
  endtask

  // whether the rising clk edge that ends cycle `edge_cycle - 1` is also a
  // rising edge of lite_clk; called in the middle of a clk cycle
  function automatic int lite_rise_at(longint edge_cycle);
    return int'(((cycle - edge_cycle) % 2 == 0) == (lite_clk == 1'b1));
  endfunction

  task automatic run_crossing();
    longint      done_cycle;
    logic [31:0] value;
    int          pages;
    int          hardfails;
    int          n;
    int          bits [4];
    bit          parity_seen [2];
    int          taken;
    int          widths_old;
    int          widths_default;
    int          outcome [2];

    pages = 0;
    hardfails = 0;
    parity_seen[0] = 0;
    parity_seen[1] = 0;
    reg_write(REG_IRQ_ENABLE, 32'h7);

    // four pages on each phase; set widths 15 and 14 move the page end by one cycle
    for (int i = 0; i < 8; i++) begin
      if (i == 4) shift_lite_phase();
      reg_write(REG_PULSE, (i % 2) ? 32'h0000_0E0F : 32'h0000_0F0F);
      light_page(i % 2, 14 + i);
      if (i % 4 >= 2) begin
        // a stuck cell gives one hard failure
        n = (14 + i) * PAGE_LINES + 2;
        changing_bits(n, 3, 1, bits);
        bank_stuck(2, n / 4, bits[0], ~plan_bit(n % PAGE_LINES, bits[0]));
        hardfails++;
      end
      monitor_clear();
      program_expect(i % 2, 14 + i, OKAY);
      wait_free(4 * nominal_page_cycles, done_cycle);
      pages++;
      parity_seen[lite_rise_at(last_read + 3)] = 1;
      reg_check(REG_IRQ_STATUS, (i % 4 >= 2) ? 32'h3 : 32'h1, 32'h7,
                $sformatf("IRQ_STATUS after page %0d on lite phase %0d", 14 + i, lite_phase));
      reg_check(REG_PAGES_DONE, pages, 32'hFFFF, "PAGES_DONE");
      reg_check(REG_HARDFAIL_COUNT, hardfails, 32'hFFFF, "HARDFAIL_COUNT");
      if (irq !== 1'b1) fail("irq low after page done");
      reg_write(REG_IRQ_STATUS, 32'h7);
      check_array((14 + i) * PAGE_LINES, PAGE_LINES, "light page");
    end
    if (!parity_seen[0] || !parity_seen[1]) begin
      fail("page ends fell on one parity of the clk cycle only");
    end

    // odd, then even, count of PROGRAMs prior each reset alone
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i <= round; i++) begin
        light_page(i % 2, 24 + i);
        program_expect(i % 2, 24 + i, OKAY);
        wait_free(4 * nominal_page_cycles, done_cycle);
      end
      monitor_clear();
      lite_reset(3);
      expect_quiet(300, "after lite_rst_n");
      reg_check(REG_STATUS, 32'h40, 32'h7F, "STATUS after lite_rst_n");
      core_reset(4);
      axi.read(array_address(24 * PAGE_LINES), 1);
      axi.read_wait();
      expect_quiet(300, "after rst_n");
      reg_check(REG_STATUS, 32'h40, 32'h7F, "STATUS after rst_n");
      reg_check(REG_UNDEF, 32'h0, 32'h8000_0000, "UNDEF after rst_n with no page in flight");
      check_array(0, LINES, "array after resets");
    end

    // lite_rst_n next to a page start: all old settings or all defaults
    outcome[0] = 0;
    outcome[1] = 0;
    for (int offset = 0; offset < 8; offset++) begin
      light_page(offset % 2, offset);
      write_settings(32'h0000_0B09, 32'h5555_5555, 32'h0000_0555, 32'h9999_9999, 32'h0000_0999, 32'h0000_0022);
      monitor_clear();
      lite_start(1'b1, REG_PROGRAM, {23'd0, 1'(offset % 2), 3'd0, 5'(offset)}, 4'hF);
      wait (axil.awvalid && axil.wvalid);
      repeat (offset) @(negedge clk);
      lite_reset(2, 2.0);
      wait_free(4 * nominal_page_cycles, done_cycle);
      widths_old     = 0;
      widths_default = 0;
      foreach (pulse_log[i]) begin
        if (pulse_log[i].width == ((pulse_log[i].cmd == CMD_SET) ? 11 : 9) &&
            pulse_log[i].ilim === {11{4'h5}} && pulse_log[i].wterm === {11{4'h9}}) begin
          widths_old++;
        end else if (pulse_log[i].width == 15 && pulse_log[i].ilim === {11{4'h4}} &&
                     pulse_log[i].wterm === {11{4'h8}}) begin
          widths_default++;
        end else begin
          fail($sformatf("pulse of width %0d with ilim 0x%011h after lite_rst_n", pulse_log[i].width,
                         pulse_log[i].ilim));
        end
      end
      if (widths_old != 0 && widths_default != 0) begin
        fail($sformatf("page %0d mixes old settings (%0d pulses) and defaults (%0d pulses)",
                       offset, widths_old, widths_default));
      end
      taken = (pulse_log.size() > 0);
      if (taken) begin
        commit_page(offset % 2, offset);
        outcome[widths_default != 0 ? 1 : 0]++;
      end
      $display("lite_rst_n %0d cycles after the PROGRAM request: %s", offset + 1,
               !taken ? "PROGRAM lost" : (widths_default != 0 ? "page ran at reset values" : "page ran at the old settings"));
      check_array(offset * PAGE_LINES, PAGE_LINES, "page next to lite_rst_n");
      settings_default();
    end
  endtask

  // --------------------------------------------------------------------------
  // reset_core: rst_n alone during a SET pulse
  // --------------------------------------------------------------------------
  task automatic run_reset_core();
    longint      done_cycle;
    logic [31:0] value;
    logic [31:0] id;
    logic [1:0]  resp;

    for (int n = 0; n < 512; n++) begin
      preload(n, random_data());
    end
    plan_page(18);
    fill_half(0);
    stream_first = 0;
    stream_lines = 512;
    stream_on = 1'b1;
    program_expect(0, 18, OKAY);

    // rst_n 2 ns after a falling edge, five cycles into a SET pulse
    wait_pulse(0, CMD_SET, 18 * 128 + 3);
    repeat (4) @(negedge clk);
    stream_on = 1'b0;
    #2;
    rst_n = 1'b0;
    axi.abort();
    #1;
    for (int b = 0; b < 4; b++) begin
      if (bank_cmd[b] !== CMD_IDLE) begin
        fail($sformatf("bank %0d cmd %0d 1 ns after rst_n fell, expected IDLE at once", b, bank_cmd[b]));
      end
    end

    // the core reads as in reset, and a PROGRAM is refused at once
    reg_check(REG_STATUS, 32'h20, 32'h20, "STATUS core in reset");
    program_page(1, 19, resp);
    if (resp !== SLVERR) fail($sformatf("PROGRAM during rst_n: BRESP %0d, expected SLVERR", resp));
    repeat (10) @(negedge clk);
    #1;
    rst_n = 1'b1;
    axi.resume();

    // read and register access from the first cycle after release
    axi.read(array_address(5), 3);
    reg_read(REG_ID, id);
    if (id !== 32'h4E56_4D43) fail($sformatf("ID read after rst_n: 0x%08h", id));
    axi.read_wait();
    if (axi.latency_last > 10) fail($sformatf("first read after rst_n: latency %0d", axi.latency_last));

    // the interrupted page is recorded, and nothing restarts it
    monitor_clear();
    reg_check(REG_UNDEF, {1'b1, 26'd0, 5'd18}, 32'h8000_001F, "UNDEF");
    reg_check(REG_STATUS, 32'h40, 32'h7F, "STATUS after rst_n");
    reg_check(REG_PAGES_DONE, 0, 32'hFFFF, "PAGES_DONE after rst_n");
    expect_quiet(200, "after rst_n during a page");

    // the page programs again over what the reset left
    for (int l = 0; l < PAGE_LINES; l++) page_plan[l] = random_data();
    fill_half(0);
    program_expect(0, 18, OKAY);
    wait_free(3 * nominal_page_cycles, done_cycle);
    check_array(18 * PAGE_LINES, PAGE_LINES, "page programmed again");
    reg_check(REG_UNDEF, {1'b1, 26'd0, 5'd18}, 32'h8000_001F, "UNDEF kept");

    // a second rst_n when idle, then lite_rst_n clears UNDEF
    core_reset(3, 4.0);
    axi.read(array_address(18 * PAGE_LINES), 4);
    axi.read_wait();
    lite_reset(2);
    reg_check(REG_UNDEF, 0, 32'hFFFF_FFFF, "UNDEF after lite_rst_n");

    reset_core_queued_page();
  endtask

  // rst_n while the last engine drains the first of two queued pages: the
  // first page is recorded in UNDEF, and the second, not yet started, is
  // dropped with its lines unchanged.
  task automatic reset_core_queued_page();
    int waited;
    bit draining;

    slow_engine_pages(20, 21, 1'b0);

    // a drain pulse of the last engine, which comes after its share
    waited   = 0;
    draining = 1'b0;
    while (!draining && waited < 8 * nominal_page_cycles) begin
      @(negedge clk);
      #0.5;
      waited++;
      for (int b = 0; b < 4; b++) begin
        if (last_engine_bank(b) && pulse_open[b] && open_pulse[b].line / 128 == 20 &&
            pulse_level(open_pulse[b]) >= 1) begin
          draining = 1'b1;
        end
      end
    end
    if (!draining) fail("page 20: no drain pulse of the last engine");

    core_reset(8);
    reg_check(REG_UNDEF, {1'b1, 26'd0, 5'd20}, 32'h8000_001F, "UNDEF after rst_n with a page queued");
    reg_check(REG_STATUS, 32'h40, 32'h7F, "STATUS after rst_n with a page queued");
    reg_check(REG_PAGES_DONE, 0, 32'hFFFF, "PAGES_DONE after rst_n with a page queued");
    reg_write(REG_PULSE, 32'h0000_0F0F);
    expect_quiet(300, "after rst_n with a page queued");
    check_array(21 * PAGE_LINES, PAGE_LINES, "queued page dropped by rst_n");
  endtask

  // --------------------------------------------------------------------------
  // reset_lite: lite_rst_n alone during a page and a read stream
  // --------------------------------------------------------------------------
  task automatic run_reset_lite();
    longint      done_cycle;
    logic [31:0] value;
    logic [31:0] id;
    logic [1:0]  resp;
    int          bad;

    for (int n = 0; n < 1024; n++) begin
      preload(n, random_data());
    end
    write_settings(32'h0000_0A0C, 32'h6666_6666, 32'h0000_0666, 32'hAAAA_AAAA, 32'h0000_0AAA, 32'h0000_0011);
    reg_write(REG_IRQ_ENABLE, 32'h7);
    plan_page(19);
    fill_half(1);
    stream_first = 0;
    stream_lines = 1024;
    stream_on = 1'b1;
    monitor_clear();
    program_expect(1, 19, OKAY);
    repeat (1500) @(negedge clk);

    // lite_rst_n 3 ns into a cycle, for three lite_clk cycles
    @(negedge clk);
    #3;
    lite_rst_n = 1'b0;
    repeat (6) @(negedge clk);
    #1;
    lite_rst_n = 1'b1;

    // a register read from the first lite_clk cycle after release
    reg_read(REG_ID, id);
    if (id !== 32'h4E56_4D43) fail($sformatf("ID read after lite_rst_n: 0x%08h", id));
    reg_check(REG_PULSE, 32'h0F0F, 32'hFFFF_FFFF, "PULSE after lite_rst_n");
    reg_check(REG_RETRY, 32'h32, 32'hFFFF_FFFF, "RETRY after lite_rst_n");
    reg_check(REG_ILIM_LO, 32'h4444_4444, 32'hFFFF_FFFF, "ILIM_LO after lite_rst_n");
    reg_check(REG_ILIM_HI, 32'h444, 32'hFFFF_FFFF, "ILIM_HI after lite_rst_n");
    reg_check(REG_WTERM_LO, 32'h8888_8888, 32'hFFFF_FFFF, "WTERM_LO after lite_rst_n");
    reg_check(REG_WTERM_HI, 32'h888, 32'hFFFF_FFFF, "WTERM_HI after lite_rst_n");
    reg_check(REG_STEP, 32'h22, 32'hFFFF_FFFF, "STEP after lite_rst_n");
    reg_check(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after lite_rst_n");
    reg_check(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after lite_rst_n");
    reg_check(REG_STATUS, 32'h2, 32'h3, "STATUS with the page still in flight");
    reg_write(REG_IRQ_ENABLE, 32'h1);

    // the page finishes with the settings copied at its start
    wait_free(3 * nominal_page_cycles, done_cycle);
    stream_on = 1'b0;
    axi.read_wait();
    bad = 0;
    foreach (pulse_log[i]) begin
      if (pulse_log[i].width != ((pulse_log[i].cmd == CMD_SET) ? 10 : 12) ||
          pulse_log[i].ilim !== {11{4'h6}} || pulse_log[i].wterm !== {11{4'hA}}) begin
        bad++;
        if (bad <= 3) begin
          fail($sformatf("pulse on bank %0d line %0d in cycle %0d: width %0d ilim 0x%011h, expected the copied settings",
                         pulse_log[i].bank, pulse_log[i].line, pulse_log[i].cycle, pulse_log[i].width, pulse_log[i].ilim));
        end
      end
    end
    check_array(19 * PAGE_LINES, PAGE_LINES, "page across lite_rst_n");
    reg_check(REG_PAGES_DONE, 1, 32'hFFFF, "PAGES_DONE");
    reg_check(REG_IRQ_STATUS, 32'h1, 32'h7, "IRQ_STATUS page done after lite_rst_n");
    if (irq !== 1'b1) fail("irq low after page done");
  endtask

  // --------------------------------------------------------------------------
  // tap: identification, bypass, memory BIST, RRAM test and its log
  // --------------------------------------------------------------------------
  task automatic run_tap();
    logic [3:0]   captured;
    logic [63:0]  out;
    logic [31:0]  status;
    logic [31:0]  entry;
    logic [3:0]   state;
    logic [11:0]  rtest_state;
    logic [127:0] data [$];
    logic [15:0]  strobes [$];
    logic [1:0]   resp;
    int           count;
    longint       start;
    longint       bist_cycles;
    longint       rise;
    longint       fall;
    int           poll;

    // IDCODE straight after trst_n, then through the instruction
    trst_n = 1'b0;
    #(45.0);
    trst_n = 1'b1;
    tap.idle(3);
    tap_shift(1'b0, 4'd0, 32, 64'd0, out, captured);
    if (out[31:0] !== 32'h1A5E_C0DB) fail($sformatf("IDCODE after trst_n: 0x%08h", out[31:0]));
    tap_scan(IR_IDCODE, 32, 64'd0, out);
    if (out[31:0] !== 32'h1A5E_C0DB) fail($sformatf("IDCODE: 0x%08h", out[31:0]));

    // bypass delays by one bit
    tap_scan(IR_BYPASS, 9, 64'h0_B5, out);
    if (out[8:0] !== 9'h16A) fail($sformatf("BYPASS gave 0x%03h, expected 0x16A", out[8:0]));

    // memory BIST of all ten SRAMs; the result fields read 0 while run is 1
    watch_start(40000, "memory BIST");
    mbist_request(1'b1, state);
    tap_status(status);
    if (status[2:1] !== 2'b00 || status[15:6] !== 10'd0) begin
      fail($sformatf("TAP STATUS 0x%08h with the memory BIST run bit set, expected zero results", status));
    end
    mbist_wait_done(40000, state, status);
    watch_end(rise, fall);
    if (state !== 4'b0110) fail($sformatf("memory BIST state %b, expected done and pass", state));
    if (status[2:1] !== 2'b11 || status[15:6] !== 10'd0) begin
      fail($sformatf("TAP STATUS 0x%08h after a passing memory BIST", status));
    end
    bist_cycles = fall - rise;
    start = cycle;
    reg_read(REG_STATUS, status);
    poll = int'(cycle - start);
    $display("memory BIST: %0d cycles, STATUS polled every %0d cycles", bist_cycles, poll);

    // March C- takes ten operations per word and the collars run together,
    // so the BIST lasts 10 x 512 cycles of the largest SRAMs plus the enable
    // guard cycles.
    if (bist_cycles < 10 * 512 - poll || bist_cycles > 10 * 512 + 8 + poll) begin
      fail($sformatf("memory BIST took %0d cycles, expected 5,120 to 5,128 within the polling step of %0d",
                     bist_cycles, poll));
    end
    bistaddr_check("after a passing memory BIST");
    reg_check(REG_STATUS, 32'hC, 32'h1F, "STATUS after memory BIST");

    // the run bit cleared itself, so run = 1 starts a new run; run = 1 while
    // it runs is ignored and leaves its length unchanged
    watch_start(40000, "second memory BIST");
    mbist_request(1'b1, state);
    if (state !== 4'b0110) fail($sformatf("memory BIST state %b before the second run, expected the first result", state));
    tap_status(status);
    if (status[2:1] !== 2'b00) fail($sformatf("TAP STATUS 0x%08h as the second memory BIST starts, expected zero results", status));
    repeat (bist_cycles / 3) @(negedge clk);
    mbist_request(1'b1, state);
    if (state !== 4'b0001) fail($sformatf("memory BIST state %b while running, expected busy only", state));
    mbist_wait_done(40000, state, status);
    if (state !== 4'b0110) fail($sformatf("second memory BIST state %b, expected done and pass", state));
    watch_end(rise, fall);
    if (fall - rise > bist_cycles + 24 || fall - rise < bist_cycles - 24) begin
      fail($sformatf("memory BIST with run = 1 shifted in while busy took %0d cycles, alone %0d",
                     fall - rise, bist_cycles));
    end
    bistaddr_check("after the second memory BIST");

    // an abort right after a passing BIST clears both done and pass
    mbist_request(1'b1, state);
    wait_test_active(1'b1, 4000, "memory BIST after a pass");
    tap_status(status);
    if (status[2:0] !== 3'b001) fail($sformatf("TAP STATUS 0x%08h while running after a pass, expected busy only", status));
    repeat (bist_cycles / 2) @(negedge clk);
    mbist_request(1'b0, state);
    wait_test_active(1'b0, 400, "memory BIST abort after a pass");
    tap_status(status);
    if (status[2:0] !== 3'b000 || status[15:6] !== 10'd0) begin
      fail($sformatf("TAP STATUS 0x%08h after an aborted memory BIST, expected neither done nor pass", status));
    end
    mbist_request(1'b0, state);
    if (state !== 4'b0000) fail($sformatf("memory BIST state %b after an abort, expected 0000", state));
    bistaddr_check("after an aborted memory BIST");

    // rst_n after the end starts nothing
    core_reset(4);
    expect_no_test(3000, "rst_n after a finished memory BIST");

    // run = 0 aborts a running BIST; run = 1 is then taken again
    mbist_request(1'b1, state);
    wait_test_active(1'b1, 4000, "memory BIST prior abort");
    repeat (bist_cycles / 3) @(negedge clk);
    mbist_request(1'b0, state);
    wait_test_active(1'b0, 400, "memory BIST abort by run = 0");
    tap_status(status);
    if (status[0] !== 1'b0) fail($sformatf("TAP STATUS 0x%08h after run = 0, expected memory BIST not busy", status));
    reg_check(REG_STATUS, 32'hC, 32'h1F, "STATUS after an aborted memory BIST");
    mbist_request(1'b1, state);
    mbist_wait_done(40000, state, status);
    if (state !== 4'b0110) fail($sformatf("memory BIST after an abort: state %b, expected done and pass", state));
    wait_test_active(1'b0, 2000, "memory BIST end after an abort");

    // RRAM march over eight lines of every bank, one cell stuck at 0; a run = 1
    // with other settings while it runs is ignored
    bank_stuck(2, 5, 37, 1'b0);
    monitor_clear();
    rtest_request(rtest_word(1'b1, 0, 4'hF, 9), rtest_state);
    wait_test_active(1'b1, 4000, "RRAM test");
    rtest_request(rtest_word(1'b1, 0, 4'hF, 7), rtest_state);
    if (rtest_state !== 12'h001) fail($sformatf("RRAM test state 0x%03h while running, expected busy only", rtest_state));
    tap_status(status);
    if (status[5:4] !== 2'b00) fail($sformatf("TAP STATUS 0x%08h with the RRAM test running, expected zero results", status));
    rtest_wait_done(60000, status);
    if (status[5:3] !== 3'b010) fail($sformatf("TAP STATUS 0x%08h after a failing RRAM test", status));
    wait_test_active(1'b0, 2000, "RRAM test end");
    for (int n = 0; n < 32; n++) expected_line[n] = '0;
    check_array(0, 64, "lines after the march");

    // the log: stuck at 0 is seen by the r1 of March C- elements 2 and 4
    count = 0;
    for (int i = 0; i < 4; i++) begin
      log_read(i, entry);
      if (entry[31] !== 1'b1) break;
      count++;
      if (entry[11:0] !== 12'd5 || entry[13:12] !== 2'd2 || entry[21:14] !== 8'd37) begin
        fail($sformatf("log entry %0d: 0x%08h, expected bank 2 line 5 bit 37", i, entry));
      end
      if (entry[30:25] !== 6'd0 || !(entry[24:22] inside {3'd2, 3'd4}) || (i == 0 && entry[24:22] !== 3'd2)) begin
        fail($sformatf("log entry %0d: 0x%08h, element %0d, expected element 2 first, then 4, and bits 30:25 zero",
                       i, entry, entry[24:22]));
      end
    end
    if (count < 1) fail("RRAM test log has no valid entry at index 0");
    rtest_result(rtest_state);
    if (rtest_state[3:0] !== 4'b1010) fail($sformatf("RRAM test state 0x%03h, expected done and fail", rtest_state));
    if (int'(rtest_state[11:4]) < count) fail($sformatf("RRAM test counts %0d log entries, %0d read", rtest_state[11:4], count));
    foreach (pulse_log[i]) begin
      if (pulse_log[i].line >= 8) begin
        fail($sformatf("RRAM test pulsed bank %0d line %0d outside its span", pulse_log[i].bank, pulse_log[i].line));
        break;
      end
    end
    foreach (read_log[i]) begin
      if (read_log[i].line >= 8) begin
        fail($sformatf("RRAM test read bank %0d line %0d outside its span", read_log[i].bank, read_log[i].line));
        break;
      end
    end
    if (pulse_log.size() == 0 || read_log.size() == 0) fail("RRAM test drove no pulses or reads");

    // rst_n after the end starts nothing
    monitor_clear();
    core_reset(4);
    expect_no_test(3000, "rst_n after a finished RRAM test");

    // a second run with its own settings: bank 1 line 0 only, which passes
    monitor_clear();
    rtest_request(rtest_word(1'b1, 0, 4'b0010, 12), rtest_state);
    rtest_wait_done(20000, status);
    if (status[5:3] !== 3'b110) fail($sformatf("TAP STATUS 0x%08h after a passing RRAM test of one line", status));
    rtest_result(rtest_state);
    if (rtest_state !== 12'h006) fail($sformatf("RRAM test state 0x%03h, expected done and pass, no log entries", rtest_state));
    wait_test_active(1'b0, 2000, "second RRAM test end");
    if (read_log.size() == 0) fail("second RRAM test drove no reads");
    foreach (read_log[i]) begin
      if (read_log[i].bank != 1 || read_log[i].line != 0) begin
        fail($sformatf("RRAM test of bank 1 line 0 read bank %0d line %0d", read_log[i].bank, read_log[i].line));
        break;
      end
    end
    foreach (pulse_log[i]) begin
      if (pulse_log[i].bank != 1 || pulse_log[i].line != 0) begin
        fail($sformatf("RRAM test of bank 1 line 0 pulsed bank %0d line %0d", pulse_log[i].bank, pulse_log[i].line));
        break;
      end
    end
    check_array(0, 64, "lines after the second march");

    // run = 0 while the BIST waits for an open burst withdraws it: nothing
    // starts, no half is marked invalid, and neither done nor pass is set
    for (int l = 0; l < PAGE_LINES; l++) page_plan[l] = random_data();
    axi.write_hold      = 1'b1;
    axi.write_hold_beat = 4;
    axi.write_aw_done   = 1'b0;
    write_lines_start(0, 0, 16);
    wait (axi.write_aw_done);
    mbist_request(1'b1, state);
    repeat (100) @(negedge clk);
    tap_status(status);
    if (status[2:0] !== 3'b001) fail($sformatf("TAP STATUS 0x%08h while memory BIST waits for a burst, expected busy only", status));
    mbist_request(1'b0, state);
    tap_status(status);
    if (status[2:0] !== 3'b000 || status[15:6] !== 10'd0) begin
      fail($sformatf("TAP STATUS 0x%08h after memory BIST was withdrawn before its start, expected neither done nor pass", status));
    end
    axi.write_hold = 1'b0;
    write_lines_finish(0, 0, 16);
    expect_no_test(2000, "memory BIST withdrawn before its start");
    reg_check(REG_STATUS, 32'h0, 32'h1F, "STATUS after memory BIST withdrawn before its start");
    mbist_request(1'b0, state);
    if (state !== 4'b0000) fail($sformatf("memory BIST state %b after it was withdrawn, expected 0000", state));

    // BIST asked for during traffic waits for the open burst
    for (int l = 0; l < PAGE_LINES; l++) page_plan[l] = random_data();
    axi.write_hold      = 1'b1;
    axi.write_hold_beat = 4;
    axi.write_aw_done   = 1'b0;
    write_lines_start(0, 0, 16);
    wait (axi.write_aw_done);
    mbist_request(1'b1, state);
    axi.read(array_address(100), 64);
    repeat (300) @(negedge clk);
    reg_read(REG_STATUS, status);
    if (status[4] !== 1'b0) fail("memory BIST started with a write burst open");
    axi.write_hold = 1'b0;
    write_lines_finish(0, 0, 16);
    axi.read_wait();
    wait_test_active(1'b1, 4000, "memory BIST after traffic");
    axi.read(array_address(0), 3, READ_SLVERR, INCR, 3'd4, 4'd2);
    axi.read_wait();
    data.delete();
    strobes.delete();
    data.push_back(random_data());
    data.push_back(random_data());
    axi_write(page_buffer_address(1, 0), data, strobes, resp);
    if (resp !== SLVERR) fail($sformatf("write during memory BIST: BRESP %0d, expected SLVERR", resp));
    mbist_wait_done(40000, state, status);
    if (state !== 4'b0110) fail($sformatf("memory BIST after traffic: state %b, expected done and pass", state));
    wait_test_active(1'b0, 2000, "memory BIST end");

    // trst_n during memory BIST aborts it
    mbist_request(1'b1, state);
    wait_test_active(1'b1, 4000, "memory BIST prior trst_n");
    repeat (500) @(negedge clk);
    #(7.0);
    trst_n = 1'b0;
    #(90.0);
    trst_n = 1'b1;
    tap.idle(3);
    tap_shift(1'b0, 4'd0, 32, 64'd0, out, captured);
    if (out[31:0] !== 32'h1A5E_C0DB) fail($sformatf("IDCODE right after trst_n: 0x%08h", out[31:0]));
    wait_test_active(1'b0, 2000, "memory BIST abort by trst_n");
    reg_check(REG_STATUS, 32'hC, 32'h1F, "STATUS after an aborted memory BIST");
    axi.read(array_address(64), 4);
    axi.read_wait();

    tap_trst_stopped();
    tap_rtest_settings();
    tap_rtest_core_reset();
    tap_forming();
    tap_scan_mode();
    tap_log_after_bist();
    tap_log_behind_bist();
    tap_log_behind_page(1'b0);
    tap_log_behind_page(1'b1);
  endtask

  // every command of the RRAM test on the enabled banks, below `lines`,
  // and FORM only when forming
  function automatic void check_rtest_commands(logic [3:0] banks, int lines, bit forming, string what);
    foreach (pulse_log[i]) begin
      if (!banks[pulse_log[i].bank] || pulse_log[i].line >= lines) begin
        fail($sformatf("%s: pulse on bank %0d line %0d", what, pulse_log[i].bank, pulse_log[i].line));
        break;
      end
      if (!forming && pulse_log[i].cmd == CMD_FORM) begin
        fail($sformatf("%s: FORM pulse on bank %0d line %0d", what, pulse_log[i].bank, pulse_log[i].line));
        break;
      end
    end
    foreach (read_log[i]) begin
      if (!banks[read_log[i].bank] || read_log[i].line >= lines) begin
        fail($sformatf("%s: read on bank %0d line %0d", what, read_log[i].bank, read_log[i].line));
        break;
      end
    end
    if (pulse_log.size() == 0 || read_log.size() == 0) fail($sformatf("%s: no pulses or no reads", what));
  endfunction

  // trst_n with tck stopped resets the TAP and aborts a test at once
  task automatic tap_trst_stopped();
    logic [3:0]  captured;
    logic [63:0] out;
    logic [31:0] status;
    logic [3:0]  state;

    tap_scan(IR_BYPASS, 1, 64'd0, out);
    tck_hold = 1'b1;
    #(60.0);
    trst_n = 1'b0;
    #(30.0);
    trst_n = 1'b1;
    #(60.0);
    tck_hold = 1'b0;
    tap.idle(3);
    tap_shift(1'b0, 4'd0, 32, 64'd0, out, captured);
    if (out[31:0] !== 32'h1A5E_C0DB) fail($sformatf("IDCODE after trst_n with tck stopped: 0x%08h", out[31:0]));

    mbist_request(1'b1, state);
    wait_test_active(1'b1, 4000, "memory BIST prior trst_n with tck stopped");
    repeat (300) @(negedge clk);
    tck_hold = 1'b1;
    #(60.0);
    trst_n = 1'b0;
    #(30.0);
    trst_n = 1'b1;
    wait_test_active(1'b0, 400, "memory BIST abort by trst_n with tck stopped");
    tck_hold = 1'b0;
    tap.idle(3);
    tap_status(status);
    if (status[2:0] !== 3'b000) fail($sformatf("TAP STATUS 0x%08h after trst_n aborted memory BIST", status));
    reg_check(REG_STATUS, 32'hC, 32'h1F, "STATUS after memory BIST aborted with tck stopped");
  endtask

  // RTEST settings shifted in while a run waits or runs are not taken
  task automatic tap_rtest_settings();
    logic [11:0] rtest_state;
    logic [31:0] status;

    for (int l = 0; l < PAGE_LINES; l++) page_plan[l] = random_data();
    monitor_clear();
    axi.write_hold      = 1'b1;
    axi.write_hold_beat = 4;
    axi.write_aw_done   = 1'b0;
    write_lines_start(0, 0, 16);
    wait (axi.write_aw_done);
    rtest_request(rtest_word(1'b1, 0, 4'b0001, 8), rtest_state);
    rtest_request(rtest_word(1'b1, 2, 4'b1110, 12), rtest_state);
    repeat (50) @(negedge clk);
    reg_read(REG_STATUS, status);
    if (status[4] !== 1'b0) fail("RRAM test started with a write burst open");
    axi.write_hold = 1'b0;
    write_lines_finish(0, 0, 16);
    wait_test_active(1'b1, 4000, "RRAM test after the write burst");
    rtest_request(rtest_word(1'b1, 1, 4'b1111, 11), rtest_state);
    if (rtest_state !== 12'h001) fail($sformatf("RRAM test state 0x%03h while running, expected busy only", rtest_state));
    rtest_wait_done(40000, status);
    if (status[5:3] !== 3'b110) fail($sformatf("TAP STATUS 0x%08h after a March C- of bank 0", status));
    wait_test_active(1'b0, 2000, "RRAM test of bank 0 end");
    check_rtest_commands(4'b0001, 16, 1'b0, "March C- of bank 0 lines 0 to 15");
    for (int l = 0; l < 16; l++) expected_line[4 * l] = '0;
    check_array(0, 64, "lines after the march of bank 0");
  endtask

  // RTEST run = 1 in core reset: the test starts at the release with the
  // settings of the accepted write, not those of the refused one after it
  task automatic tap_rtest_core_reset();
    logic [11:0] rtest_state;
    logic [31:0] status;

    monitor_clear();
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    axi.abort();
    rtest_request(rtest_word(1'b1, 0, 4'b0001, 12), rtest_state);
    rtest_request(rtest_word(1'b1, 2, 4'b0001, 12), rtest_state);
    if (commands != 0) fail($sformatf("RRAM test requested in core reset: %0d bank commands before the release", commands));
    @(negedge clk);
    #1;
    rst_n = 1'b1;
    axi.resume();
    rtest_wait_done(20000, status);
    if (status[5:3] !== 3'b110) fail($sformatf("TAP STATUS 0x%08h after a March C- requested in core reset", status));
    rtest_result(rtest_state);
    if (rtest_state !== 12'h006) fail($sformatf("RRAM test requested in core reset: state 0x%03h, expected done and pass", rtest_state));
    wait_test_active(1'b0, 2000, "RRAM test requested in core reset");
    check_rtest_commands(4'b0001, 1, 1'b0, "March C- requested in core reset");
    expected_line[0] = '0;
    check_array(0, 64, "lines after the March C- requested in core reset");
  endtask

  // forming all-zero on banks 0 and 2, then all-one on banks 1 and 3, over
  // bank lines 0 and 1, starting from unformed cells
  task automatic tap_forming();
    logic [11:0]  rtest_state;
    logic [31:0]  status;
    logic [175:0] cells;
    logic [127:0] data;
    int           corrected;
    int           uncorrectable;
    int           forms [4][2];
    int           resets [4][2];

    for (int pattern = 1; pattern <= 2; pattern++) begin
      logic [3:0] banks;

      banks = (pattern == 1) ? 4'b0101 : 4'b1010;
      for (int b = 0; b < 4; b++) begin
        for (int l = 0; l < 2; l++) begin
          if (banks[b]) bank_unformed(b, l);
          forms[b][l]  = 0;
          resets[b][l] = 0;
        end
      end
      monitor_clear();
      rtest_request(rtest_word(1'b1, pattern, banks, 11), rtest_state);
      rtest_wait_done(20000, status);
      if (status[5:3] !== 3'b110) fail($sformatf("TAP STATUS 0x%08h after forming pattern %0d", status, pattern));
      rtest_result(rtest_state);
      if (rtest_state !== 12'h006) fail($sformatf("forming pattern %0d: RTEST state 0x%03h, expected done and pass", pattern, rtest_state));
      wait_test_active(1'b0, 2000, "forming end");
      check_rtest_commands(banks, 2, 1'b1, $sformatf("forming pattern %0d", pattern));
      foreach (pulse_log[i]) begin
        if (pulse_log[i].line >= 2) continue;
        if (pulse_log[i].mask !== '1) begin
          fail($sformatf("forming pattern %0d: pulse %0d on bank %0d line %0d with mask 0x%044h", pattern,
                         pulse_log[i].cmd, pulse_log[i].bank, pulse_log[i].line, pulse_log[i].mask));
        end
        if (pulse_log[i].cmd == CMD_FORM) begin
          forms[pulse_log[i].bank][pulse_log[i].line]++;
        end else if (pulse_log[i].cmd == CMD_RESET && pattern == 1) begin
          if (forms[pulse_log[i].bank][pulse_log[i].line] == 0) begin
            fail($sformatf("forming all-zero: RESET before FORM on bank %0d line %0d", pulse_log[i].bank, pulse_log[i].line));
          end
          resets[pulse_log[i].bank][pulse_log[i].line]++;
        end else begin
          fail($sformatf("forming pattern %0d: pulse %0d on bank %0d line %0d", pattern, pulse_log[i].cmd,
                         pulse_log[i].bank, pulse_log[i].line));
        end
      end
      for (int b = 0; b < 4; b++) begin
        for (int l = 0; l < 2; l++) begin
          if (banks[b] && (forms[b][l] == 0 || (pattern == 1 && resets[b][l] == 0))) begin
            fail($sformatf("forming pattern %0d: bank %0d line %0d took %0d FORM and %0d RESET pulses",
                           pattern, b, l, forms[b][l], resets[b][l]));
          end
          if (banks[b]) begin
            cells = bank_peek(b, l);
            if (cells !== ((pattern == 1) ? 176'd0 : ~176'd0)) begin
              fail($sformatf("forming pattern %0d: bank %0d line %0d holds 0x%044h", pattern, b, l, cells));
            end
          end
        end
      end
    end

    // the all-one line is read back as the decoder sees it
    for (int n = 0; n < 8; n++) begin
      if (n % 2 == 1) begin
        data = line_decode(~176'd0, corrected, uncorrectable);
        expected_line[n] = data;
        if (uncorrectable > 0) expected_resp[n] = SLVERR;
      end else begin
        expected_line[n] = '0;
      end
    end
    if (!expected_resp.exists(1)) fail("the all-one line decodes as correctable in the code model");
    axi.read(array_address(0), 8);
    axi.read(array_address(4) + 32'h10, 4, READ_CHECK, WRAP, 3'd4, 4'd9);
    axi.read_wait();
  endtask

  // scan_mode raised during a pulse: every bank output goes to IDLE and an
  // empty mask at once
  task automatic tap_scan_mode();
    logic [11:0] rtest_state;
    int          waited;

    rtest_request(rtest_word(1'b1, 0, 4'b0100, 10), rtest_state);
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!((bank_cmd[2] == CMD_SET || bank_cmd[2] == CMD_RESET) && bank_mask[2] != '0) && waited < 4000);
    if (waited >= 4000) fail("no pulse on bank 2 for the scan_mode check");
    #1;
    banks_checking(1'b0);
    scan_mode = 1'b1;
    for (int i = 0; i < 6; i++) begin
      #0.5;
      for (int b = 0; b < 4; b++) begin
        if (bank_cmd[b] !== CMD_IDLE || bank_mask[b] !== '0) begin
          fail($sformatf("bank %0d cmd %0d mask 0x%044h with scan_mode high", b, bank_cmd[b], bank_mask[b]));
        end
      end
      @(posedge tck);
    end
    scan_mode = 1'b0;
    reset_all();
  endtask

  // Log entries read after memory BIST has been granted, at indices that the
  // RRAM test wrote and at others
  int log_indices [8] = '{0, 1, 20, 39, 40, 511, 512, 1023};

  task automatic expect_log_clear(input string what);
    logic [31:0] entry;

    foreach (log_indices[i]) begin
      log_read(log_indices[i], entry);
      if (entry !== 32'd0) begin
        fail($sformatf("%s: log entry %0d reads 0x%08h, expected 0", what, log_indices[i], entry));
      end
    end
  endtask

  // Memory BIST writes the log SRAMs, so once it has been granted no entry
  // of the RRAM test before it may be read back, while the result of that
  // test stays.
  task automatic tap_log_after_bist();
    logic [11:0] rtest_state;
    logic [11:0] state_after;
    logic [31:0] status;
    logic [31:0] entry;
    logic [3:0]  state;

    // a stuck-at-0 cell on five lines of each bank
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 5; k++) begin
        bank_stuck(b, 3 * k + 1, (37 * (5 * b + k)) % 176, 1'b0);
      end
    end
    rtest_request(rtest_word(1'b1, 0, 4'hF, 8), rtest_state);
    rtest_wait_done(60000, status);
    wait_test_active(1'b0, 2000, "March C- with stuck cells");
    rtest_result(rtest_state);
    if (rtest_state[3:0] !== 4'b1010 || int'(rtest_state[11:4]) < 20) begin
      fail($sformatf("March C- with 20 stuck lines: RTEST state 0x%03h, expected done and fail with 20 entries or more",
                     rtest_state));
    end
    log_read(0, entry);
    if (entry[31] !== 1'b1) fail($sformatf("March C- with stuck cells: log entry 0 reads 0x%08h", entry));

    // memory BIST aborted about 1,000 cycles in
    mbist_request(1'b1, state);
    wait_test_active(1'b1, 4000, "memory BIST after the March C-");
    repeat (1000) @(negedge clk);
    mbist_request(1'b0, state);
    wait_test_active(1'b0, 400, "memory BIST aborted after the March C-");
    expect_log_clear("after an aborted memory BIST");
    rtest_result(state_after);
    if (state_after !== rtest_state) begin
      fail($sformatf("RTEST state 0x%03h after an aborted memory BIST, 0x%03h before", state_after, rtest_state));
    end

    // a whole memory BIST
    mbist_request(1'b1, state);
    mbist_wait_done(40000, state, status);
    if (state !== 4'b0110) fail($sformatf("memory BIST after the March C-: state %b, expected done and pass", state));
    wait_test_active(1'b0, 2000, "memory BIST after the March C-");
    expect_log_clear("after memory BIST");
    rtest_result(state_after);
    if (state_after !== rtest_state) begin
      fail($sformatf("RTEST state 0x%03h after memory BIST, 0x%03h before", state_after, rtest_state));
    end

    // stuck cells read 0, as the march left them
    banks_clear_faults();
    for (int n = 0; n < 64; n++) expected_line[n] = '0;
    check_array(0, 64, "lines after the March C- with stuck cells");
  endtask

  // Faults of the RRAM tests behind memory BIST, on bank lines 0 to 3. Each
  // case also holds faults on banks or lines outside its test, which must
  // not be logged.
  function automatic cell_fault_t stuck_cell(int bank, int line, int bit_index, logic value);
    cell_fault_t fault;

    fault.bank      = bank;
    fault.line      = line;
    fault.bit_index = bit_index;
    fault.value     = value;
    fault.pulses    = 0;
    fault.level     = 0;
    return fault;
  endfunction

  function automatic cell_fault_t weak_cell(int bank, int line, int bit_index, int pulses, int level);
    cell_fault_t fault;

    fault.bank      = bank;
    fault.line      = line;
    fault.bit_index = bit_index;
    fault.value     = 1'b0;
    fault.pulses    = pulses;
    fault.level     = level;
    return fault;
  endfunction

  function automatic fault_list_t faults_banks_023();
    fault_list_t faults;

    faults.push_back(stuck_cell(0, 3, 87, 1'b1));
    faults.push_back(stuck_cell(2, 3, 12, 1'b1));
    faults.push_back(stuck_cell(3, 3, 100, 1'b1));
    faults.push_back(stuck_cell(3, 3, 20, 1'b0));
    faults.push_back(weak_cell(3, 0, 150, 2, 0));
    faults.push_back(stuck_cell(1, 2, 5, 1'b1));
    faults.push_back(stuck_cell(0, 4, 9, 1'b1));
    return faults;
  endfunction

  function automatic fault_list_t faults_bank_3();
    fault_list_t faults;

    faults.push_back(stuck_cell(3, 0, 46, 1'b1));
    faults.push_back(stuck_cell(3, 1, 0, 1'b0));
    faults.push_back(stuck_cell(3, 2, 175, 1'b1));
    faults.push_back(stuck_cell(3, 2, 130, 1'b0));
    faults.push_back(weak_cell(3, 3, 99, 2, 3));
    faults.push_back(stuck_cell(0, 0, 46, 1'b1));
    faults.push_back(stuck_cell(2, 3, 7, 1'b0));
    return faults;
  endfunction

  // no faults, and bank lines 0 to 4 of every bank at 0
  function automatic void clear_test_lines();
    banks_clear_faults();
    for (int b = 0; b < 4; b++) begin
      for (int l = 0; l < 5; l++) begin
        bank_load(b, l, '0);
      end
    end
    for (int n = 0; n < 20; n++) expected_line[n] = '0;
  endfunction

  function automatic void load_faults(fault_list_t faults);
    clear_test_lines();
    foreach (faults[i]) begin
      if (faults[i].pulses == 0) begin
        bank_stuck(faults[i].bank, faults[i].line, faults[i].bit_index, faults[i].value);
      end else begin
        bank_weak(faults[i].bank, faults[i].line, faults[i].bit_index, faults[i].pulses, faults[i].level);
      end
    end
  endfunction

  // First cycle of a command on bank lines below `lines` and last cycle of
  // any other, -1 where there is none
  function automatic void command_split(int lines, output longint test_first, output longint other_last);
    test_first = -1;
    other_last = -1;
    foreach (pulse_log[i]) begin
      if (pulse_log[i].line < lines) begin
        if (test_first < 0 || pulse_log[i].cycle < test_first) test_first = pulse_log[i].cycle;
      end else if (pulse_log[i].cycle > other_last) begin
        other_last = pulse_log[i].cycle;
      end
    end
    foreach (read_log[i]) begin
      if (read_log[i].line < lines) begin
        if (test_first < 0 || read_log[i].cycle < test_first) test_first = read_log[i].cycle;
      end else if (read_log[i].cycle > other_last) begin
        other_last = read_log[i].cycle;
      end
    end
  endfunction

  // Every index that the RRAM test wrote reads its entry in the order found,
  // and the next index and the last read 0.
  task automatic expect_log(input log_list_t expected, input string what);
    logic [31:0] entry;

    for (int i = 0; i <= expected.size(); i++) begin
      log_read(i, entry);
      if (i < expected.size() && entry !== expected[i]) begin
        fail($sformatf("%s: log entry %0d reads 0x%08h, expected 0x%08h", what, i, entry, expected[i]));
      end
      if (i == expected.size() && entry !== 32'd0) begin
        fail($sformatf("%s: log entry %0d, past the test's last, reads 0x%08h, expected 0", what, i, entry));
      end
    end
    log_read(1023, entry);
    if (entry !== 32'd0) fail($sformatf("%s: log entry 1023 reads 0x%08h, expected 0", what, entry));
  endtask

  // RRAM test result after memory BIST: both done, memory BIST passed, the
  // RRAM test failed with the modelled entries
  task automatic expect_both_done(input log_list_t expected, input string what);
    logic [31:0] status;
    logic [11:0] rtest_state;
    logic [3:0]  state;

    mbist_wait_done(40000, state, status);
    if (state !== 4'b0110) fail($sformatf("%s: memory BIST state %b, expected done and pass", what, state));
    rtest_wait_done(20000, status);
    if (status[15:0] !== 16'h0016) begin
      fail($sformatf("%s: TAP STATUS 0x%08h at the end, expected both tests done, memory BIST passed", what, status));
    end
    rtest_result(rtest_state);
    if (rtest_state !== {8'(expected.size()), 4'b1010}) begin
      fail($sformatf("%s: RTEST state 0x%03h, expected done and fail with %0d entries", what, rtest_state,
                     expected.size()));
    end
    wait_test_active(1'b0, 2000, what);
    $display("%s: %0d log entries expected, entry 0 0x%08h", what, expected.size(), expected[0]);
    expect_log(expected, what);
  endtask

  // The RRAM test asked for about 4.7 us into memory BIST waits for its end,
  // then runs and keeps its own log.
  task automatic tap_log_behind_bist();
    fault_list_t faults;
    log_list_t   expected;
    logic [31:0] status;
    logic [11:0] rtest_state;
    logic [3:0]  state;
    longint      requested;
    longint      test_first;
    longint      other_last;
    string       what;

    what     = "RRAM test of banks 0, 2 and 3 behind memory BIST";
    faults   = faults_banks_023();
    expected = march_log(faults, 4'hD, 4);
    load_faults(faults);
    monitor_clear();

    // memory BIST from an idle block
    mbist_request(1'b1, state);
    requested = cycle;
    wait_test_active(1'b1, 400, what);
    reg_check(REG_STATUS, 32'h5C, 32'hFFFF_FFFF, "STATUS as memory BIST is granted");

    // RRAM test request, waiting
    while (cycle - requested < 540) @(negedge clk);
    rtest_request(rtest_word(1'b1, 0, 4'hD, 10), rtest_state);
    tap_status(status);
    if (status[15:0] !== 16'h0009) begin
      fail($sformatf("%s: TAP STATUS 0x%08h after the request, expected both tests busy", what, status));
    end

    expect_both_done(expected, what);

    // the march started only after the whole memory BIST
    command_split(4, test_first, other_last);
    if (other_last >= 0) fail($sformatf("%s: bank command at cycle %0d outside the test's lines", what, other_last));
    if (test_first - requested < 10 * 512) begin
      fail($sformatf("%s: first bank command %0d cycles after the memory BIST request, expected 5,120 or more",
                     what, test_first - requested));
    end
    check_rtest_commands(4'hD, 4, 1'b0, what);
    clear_test_lines();
  endtask

  // Both tests asked for while a page is programmed: memory BIST starts
  // first when the page ends, and the RRAM test after it keeps its log.
  task automatic tap_log_behind_page(input bit rtest_first);
    fault_list_t faults;
    log_list_t   expected;
    logic [31:0] status;
    logic [11:0] rtest_state;
    logic [3:0]  state;
    longint      free_cycle;
    longint      test_first;
    longint      other_last;
    int          page;
    string       what;

    what     = rtest_first ? "RRAM test of bank 3 asked for before memory BIST during a page"
                           : "RRAM test of bank 3 asked for after memory BIST during a page";
    page     = rtest_first ? 7 : 6;
    faults   = faults_bank_3();
    expected = march_log(faults, 4'b1000, 4);
    load_faults(faults);

    // page with a quarter of its lines to change
    plan_page(page, 32);
    fill_half(int'(rtest_first));
    monitor_clear();
    program_expect(int'(rtest_first), page, OKAY);

    // both requests while the page runs
    if (rtest_first) begin
      rtest_request(rtest_word(1'b1, 0, 4'b1000, 10), rtest_state);
      mbist_request(1'b1, state);
    end else begin
      mbist_request(1'b1, state);
      rtest_request(rtest_word(1'b1, 0, 4'b1000, 10), rtest_state);
    end
    reg_read(REG_STATUS, status);
    if (status[4] !== 1'b0 || status[13] !== 1'b1) begin
      fail($sformatf("%s: STATUS 0x%08h after both requests, expected the page active and no test", what, status));
    end
    tap_status(status);
    if (status[15:0] !== 16'h0009) begin
      fail($sformatf("%s: TAP STATUS 0x%08h after both requests, expected both tests busy", what, status));
    end

    wait_free(4 * nominal_page_cycles, free_cycle, what);
    expect_both_done(expected, what);

    // Memory BIST ran between the page's last command and the march's first.
    command_split(4, test_first, other_last);
    if (test_first < 0 || other_last < 0 || test_first - other_last < 10 * 512) begin
      fail($sformatf("%s: last page command at cycle %0d, first test command at %0d, expected 5,120 cycles apart or more",
                     what, other_last, test_first));
    end
    foreach (pulse_log[i]) begin
      if (pulse_log[i].line < 4 && (pulse_log[i].bank != 3 || pulse_log[i].cmd == CMD_FORM)) begin
        fail($sformatf("%s: pulse %0d on bank %0d line %0d", what, pulse_log[i].cmd, pulse_log[i].bank,
                       pulse_log[i].line));
        break;
      end
    end
    foreach (read_log[i]) begin
      if (read_log[i].line < 4 && read_log[i].bank != 3) begin
        fail($sformatf("%s: read on bank %0d line %0d", what, read_log[i].bank, read_log[i].line));
        break;
      end
    end
    check_array(page * PAGE_LINES, PAGE_LINES, what);
    clear_test_lines();
  endtask

  // --------------------------------------------------------------------------
  // tap_handshake: run bits against rst_n and against short tests
  // --------------------------------------------------------------------------
  task automatic run_tap_handshake();
    tap_reset_running();
    tap_reset_waiting();
    tap_short_tests();
  endtask

  function automatic string test_title(bit bist);
    if (bist) return "memory BIST";
    return "an RRAM test";
  endfunction

  task automatic test_request(input bit bist);
    logic [3:0]  state;
    logic [11:0] rtest_state;

    if (bist) begin
      mbist_request(1'b1, state);
    end else begin
      rtest_request(rtest_word(1'b1, 0, 4'hF, 6), rtest_state);
    end
  endtask

  // After rst_n has ended a test or a request waiting for the block, nothing
  // starts again: no bank command after the release, STATUS idle with both
  // halves free and valid, and the test neither busy, done nor passed. A
  // test that started all the same is aborted, so that the next case starts
  // from an idle block.
  task automatic expect_test_ended(input bit bist, input string what);
    logic [31:0] status;
    logic [3:0]  state;
    logic [11:0] rtest_state;
    bit          started;
    longint      start;

    started = 1'b0;
    start   = cycle;
    while (cycle - start < 400 && !started) begin
      reg_read(REG_STATUS, status);
      if (status[6:0] !== 7'h40) begin
        fail($sformatf("%s: STATUS 0x%08h after the release, expected 0x40", what, status));
        started = 1'b1;
      end
    end
    if (commands != commands_at_release) begin
      fail($sformatf("%s: %0d bank commands after the release", what, commands - commands_at_release));
      started = 1'b1;
    end
    tap_status(status);
    if ((bist ? status[2:0] : status[5:3]) !== 3'b000) begin
      fail($sformatf("%s: TAP STATUS 0x%08h, expected %s neither busy, done nor passed", what, status,
                     test_title(bist)));
      started = 1'b1;
    end
    if (started) begin
      if (bist) begin
        mbist_request(1'b0, state);
      end else begin
        rtest_request(rtest_word(1'b0, 0, 4'h0, 0), rtest_state);
      end
      wait_test_active(1'b0, 400, {what, ", abort"});
    end
  endtask

  // a new request of each test is taken and runs to its end
  task automatic expect_tests_whole(input string what, input bit with_bist);
    logic [3:0]  state;
    logic [11:0] rtest_state;
    logic [31:0] status;

    monitor_clear();
    rtest_request(rtest_word(1'b1, 0, 4'hF, 12), rtest_state);
    rtest_wait_done(20000, status);
    if (status[5:3] !== 3'b110) fail($sformatf("%s: TAP STATUS 0x%08h after a March C- of line 0", what, status));
    wait_test_active(1'b0, 2000, {what, ": March C- of line 0"});
    check_rtest_commands(4'hF, 1, 1'b0, {what, ": March C- of line 0"});
    for (int n = 0; n < 4; n++) expected_line[n] = '0;
    check_array(0, 4, {what, ": lines after the March C-"});
    if (!with_bist) return;

    mbist_request(1'b1, state);
    mbist_wait_done(40000, state, status);
    if (state !== 4'b0110) fail($sformatf("%s: memory BIST state %b, expected done and pass", what, state));
    wait_test_active(1'b0, 2000, {what, ": memory BIST"});
  endtask

  // rst_n of five clk edges 1,500 to 1,900 cycles into a test. The steps of
  // 57 cycles put the reset at eight tck phases spread over the period, and
  // memory BIST takes every other one. No access follows the release,
  // because an open burst would hold the test start back until the run bit
  // had cleared.
  task automatic tap_reset_running();
    bit    bist;
    int    delay;
    string what;

    for (int i = 0; i < 12; i++) begin
      bist  = (i >= 8);
      delay = bist ? 1557 + 114 * (i % 4) : 1500 + 57 * i;
      what  = $sformatf("rst_n %0d cycles into %s", delay, test_title(bist));
      test_request(bist);
      wait_test_active(1'b1, 4000, what);
      repeat (delay) @(negedge clk);
      core_reset(5, 1.0, -1);
      expect_test_ended(bist, what);
    end
    expect_tests_whole("after rst_n ended running tests", 1'b0);
  endtask

  // rst_n of 5 to 12 clk edges while a test request waits for a page in
  // flight, at tck from 5 to 25 MHz, again with no access after the release.
  // Each case programs a page of its own, pages 8 to 25, from random data
  // over erased lines, so that no page ends before its reset.
  real wait_tck_periods [3] = '{40.0, 100.0, 200.0};
  int  wait_reset_edges [3] = '{5, 8, 12};

  task automatic tap_reset_waiting();
    logic [31:0] status;
    bit          bist;
    int          page;
    string       what;

    for (int l = 0; l < PAGE_LINES; l++) page_plan[l] = random_data();
    fill_half(0);
    page = 8;
    foreach (wait_tck_periods[p]) begin
      tck_period(wait_tck_periods[p]);
      foreach (wait_reset_edges[w]) begin
        for (int kind = 0; kind < 2; kind++) begin
          bist = kind;
          what = $sformatf("rst_n of %0d edges, tck %0.0f ns, %s waiting", wait_reset_edges[w],
                           wait_tck_periods[p], test_title(bist));

          // one beat clears the invalid mark that a memory BIST leaves
          write_lines(0, 0, 1);
          program_expect(0, page, OKAY, 1'b0);
          page++;
          test_request(bist);
          tap_status(status);
          if ((bist ? status[2:0] : status[5:3]) !== 3'b001) begin
            fail($sformatf("%s: TAP STATUS 0x%08h before rst_n, expected the request busy", what, status));
          end
          reg_check(REG_STATUS, 32'h01, 32'h11, {what, ": STATUS before rst_n"});
          core_reset(wait_reset_edges[w], 1.0, -1);
          expect_test_ended(bist, what);
        end
      end
    end
    tck_period(40.0);
    expect_tests_whole("after rst_n ended waiting requests", 1'b1);
  endtask

  // Tests that end within one tck period: an RRAM test of no bank at 6 to
  // 10 MHz, and forming all-one of one line at 1 MHz. Each must end with its
  // result readable, and the next request must be taken. tck returns to
  // 25 MHz once the forming has ended, to keep the polling short.
  real short_tck_periods [5] = '{100.0, 150.0, 155.0, 160.0, 166.0};

  task automatic tap_short_tests();
    logic [11:0] rtest_state;
    logic [31:0] status;
    real         period;
    string       what;

    monitor_clear();
    foreach (short_tck_periods[i]) begin
      period = short_tck_periods[i];
      what   = $sformatf("RRAM test of no bank, pattern %0d, span %0d, tck %0.0f ns", i % 3, 7 + 2 * i, period);
      tck_period(period);
      rtest_request(rtest_word(1'b1, i % 3, 4'h0, 7 + 2 * i), rtest_state);
      rtest_wait_done(20000, status);
      rtest_result(rtest_state);
      if (rtest_state[1:0] !== 2'b10 || rtest_state[2] === rtest_state[3]) begin
        fail($sformatf("%s: RTEST state 0x%03h, expected done with pass or fail", what, rtest_state));
      end
    end
    if (commands != 0) fail($sformatf("RRAM tests of no bank: %0d bank commands", commands));

    // forming all-one of bank 1 line 0
    tck_period(1000.0);
    rtest_request(rtest_word(1'b1, 2, 4'b0010, 12), rtest_state);
    tck_period(40.0);
    rtest_wait_done(20000, status);
    rtest_result(rtest_state);
    if (rtest_state !== 12'h006) begin
      fail($sformatf("forming all-one of one line at tck 1 MHz: RTEST state 0x%03h, expected done and pass",
                     rtest_state));
    end
    check_rtest_commands(4'b0010, 1, 1'b1, "forming all-one of one line at tck 1 MHz");
    if (bank_peek(1, 0) !== ~176'd0) fail($sformatf("forming all-one at tck 1 MHz: bank 1 line 0 holds 0x%044h", bank_peek(1, 0)));

    // the next request is taken, and a March C- puts the line back to 0
    monitor_clear();
    rtest_request(rtest_word(1'b1, 0, 4'b0010, 12), rtest_state);
    rtest_wait_done(20000, status);
    if (status[5:3] !== 3'b110) fail($sformatf("TAP STATUS 0x%08h after the March C- that follows the short tests", status));
    check_rtest_commands(4'b0010, 1, 1'b0, "March C- that follows the short tests");
    check_array(0, 4, "lines after the short tests");
  endtask

  // --------------------------------------------------------------------------
  // regs: reset values, access types, interrupts
  // --------------------------------------------------------------------------
  typedef struct {
    logic [11:0] addr;
    logic [31:0] reset;
    logic [31:0] mask;
    bit          writable;
    string       name;
  } register_t;

  task automatic run_regs();
    register_t   registers [$];
    register_t   r;
    logic [31:0] value;
    logic [31:0] prior;
    longint      done_cycle;

    registers = '{
      '{REG_ID,                32'h4E56_4D43, 32'hFFFF_FFFF, 0, "ID"},
      '{REG_STATUS,            32'h0000_0040, 32'hFFFF_FFFF, 0, "STATUS"},
      '{REG_IRQ_STATUS,        32'h0000_0000, 32'h0000_0007, 0, "IRQ_STATUS"},
      '{REG_IRQ_ENABLE,        32'h0000_0000, 32'h0000_0007, 1, "IRQ_ENABLE"},
      '{REG_PULSE,             32'h0000_0F0F, 32'h0000_FFFF, 1, "PULSE"},
      '{REG_RETRY,             32'h0000_0032, 32'h0000_007F, 1, "RETRY"},
      '{REG_ILIM_LO,           32'h4444_4444, 32'hFFFF_FFFF, 1, "ILIM_LO"},
      '{REG_ILIM_HI,           32'h0000_0444, 32'h0000_0FFF, 1, "ILIM_HI"},
      '{REG_WTERM_LO,          32'h8888_8888, 32'hFFFF_FFFF, 1, "WTERM_LO"},
      '{REG_WTERM_HI,          32'h0000_0888, 32'h0000_0FFF, 1, "WTERM_HI"},
      '{REG_STEP,              32'h0000_0022, 32'h0000_00FF, 1, "STEP"},
      '{REG_HARDFAIL,          32'h0000_0000, 32'hFFFF_FFFF, 0, "HARDFAIL"},
      '{REG_HARDFAIL_COUNT,    32'h0000_0000, 32'hFFFF_FFFF, 0, "HARDFAIL_COUNT"},
      '{REG_UNDEF,             32'h0000_0000, 32'hFFFF_FFFF, 0, "UNDEF"},
      '{REG_ECC_CORRECTED,     32'h0000_0000, 32'hFFFF_FFFF, 0, "ECC_CORRECTED"},
      '{REG_ECC_UNCORRECTABLE, 32'h0000_0000, 32'hFFFF_FFFF, 0, "ECC_UNCORRECTABLE"},
      '{REG_PAGES_DONE,        32'h0000_0000, 32'hFFFF_FFFF, 0, "PAGES_DONE"},
      '{REG_CONFIG,            32'(engines),     32'hFFFF_FFFF, 0, "CONFIG"}
    };

    // reset values
    foreach (registers[i]) begin
      reg_check(registers[i].addr, registers[i].reset, 32'hFFFF_FFFF, registers[i].name);
    end
    if (irq !== 1'b0) fail("irq high after reset");

    // read-write fields, byte strobes, reserved bits
    foreach (registers[i]) begin
      r = registers[i];
      if (r.writable) begin
        reg_write(r.addr, 32'hFFFF_FFFF);
        reg_check(r.addr, r.mask, 32'hFFFF_FFFF, {r.name, " all ones"});
        reg_write(r.addr, 32'h0);
        reg_check(r.addr, 32'h0, 32'hFFFF_FFFF, {r.name, " all zeros"});
        reg_write(r.addr, 32'hA5C3_5A3C, OKAY, 4'b0101);
        reg_check(r.addr, 32'h00C3_003C & r.mask, 32'hFFFF_FFFF, {r.name, " strobes 0101"});
        reg_write(r.addr, 32'h1234_5678, OKAY, 4'b1010);
        reg_check(r.addr, 32'h12C3_563C & r.mask, 32'hFFFF_FFFF, {r.name, " strobes 1010"});
        reg_write(r.addr, r.reset);
      end else if (r.addr != REG_IRQ_STATUS) begin
        reg_write(r.addr, 32'hFFFF_FFFF, SLVERR);
        reg_check(r.addr, r.reset, 32'hFFFF_FFFF, {r.name, " after a refused write"});
      end
    end

    // unmapped offsets
    begin
      logic [11:0] holes [5];
      holes = '{12'h04C, 12'h050, 12'h100, 12'h800, 12'hFFC};
      foreach (holes[i]) begin
        reg_read(holes[i], value, SLVERR);
        if (value !== 32'h0) fail($sformatf("unmapped 0x%03h read 0x%08h, expected 0", holes[i], value));
        reg_write(holes[i], 32'hFFFF_FFFF, SLVERR);
      end
    end

    // a refused PROGRAM and a finished page set their bits; W1C clears them
    plan_page(3, 0);
    fill_half(0);
    program_expect(0, 3, OKAY);
    reg_check(REG_STATUS, 32'h0000_2301, 32'h0000_7F13, "STATUS with page 3 in flight");
    program_expect(0, 4, SLVERR);
    reg_check(REG_IRQ_STATUS, 32'h4, 32'h4, "IRQ_STATUS refused");
    repeat (4) @(negedge clk);
    if (irq !== 1'b0) fail("irq high with no interrupt enabled");
    wait_free(2 * nominal_page_cycles, done_cycle);
    reg_check(REG_IRQ_STATUS, 32'h5, 32'h7, "IRQ_STATUS page done and refused");
    reg_check(REG_PAGES_DONE, 1, 32'hFFFF_FFFF, "PAGES_DONE");
    reg_check(REG_STATUS, 32'h0000_0040, 32'h0000_207F, "STATUS after the page");
    check_array(3 * PAGE_LINES, 2 * PAGE_LINES, "pages 3 and 4");

    reg_write(REG_IRQ_ENABLE, 32'h4);
    repeat (6) @(negedge clk);
    if (irq !== 1'b1) fail("irq low with the refused interrupt enabled");
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_check(REG_IRQ_STATUS, 32'h5, 32'h7, "IRQ_STATUS after writing zeros");
    reg_write(REG_IRQ_STATUS, 32'h4);
    reg_check(REG_IRQ_STATUS, 32'h1, 32'h7, "IRQ_STATUS after clearing bit 2");
    repeat (6) @(negedge clk);
    if (irq !== 1'b0) fail("irq high after its status bit was cleared");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    repeat (6) @(negedge clk);
    if (irq !== 1'b1) fail("irq low with the page-done interrupt enabled");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    repeat (6) @(negedge clk);
    if (irq !== 1'b0) fail("irq high after the enable was cleared");
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_check(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS cleared");

    // settings read back as written
    write_settings(32'h0000_1234, 32'h1357_9BDF, 32'h0000_0ACE, 32'hFEDC_BA98, 32'h0000_0765, 32'h0000_0043);
    reg_write(REG_RETRY, 32'h0000_0075);
    reg_check(REG_PULSE, 32'h1234, 32'hFFFF_FFFF, "PULSE");
    reg_check(REG_ILIM_LO, 32'h1357_9BDF, 32'hFFFF_FFFF, "ILIM_LO");
    reg_check(REG_ILIM_HI, 32'h0ACE, 32'hFFFF_FFFF, "ILIM_HI");
    reg_check(REG_WTERM_LO, 32'hFEDC_BA98, 32'hFFFF_FFFF, "WTERM_LO");
    reg_check(REG_WTERM_HI, 32'h0765, 32'hFFFF_FFFF, "WTERM_HI");
    reg_check(REG_STEP, 32'h43, 32'hFFFF_FFFF, "STEP");
    reg_check(REG_RETRY, 32'h75, 32'hFFFF_FFFF, "RETRY");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    // power-up reset
    rst_n      = 1'b0;
    lite_rst_n = 1'b0;
    trst_n     = 1'b0;

    scoreboard_clear();
    settings_default();
    bch_self_test();
    bch_vector_test("tests/cases/bch_vectors.hex");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    run_id = -1;
    foreach (run_names[i]) begin
      if (test_name == run_names[i]) run_id = i;
    end
    if (run_id < 0) begin
      $display("BENCH FAIL unknown run %s", test_name);
      $finish;
    end
    case (test_name)
      "workload":      watchdog_cycles = 40000;
      "retry":         watchdog_cycles = 80000;
      "inflight":      watchdog_cycles = 80000;
      "crossing":      watchdog_cycles = 80000;
      "ownership":     watchdog_cycles = 120000;
      "tap":           watchdog_cycles = 180000;
      "tap_handshake": watchdog_cycles = 250000;
      default:         watchdog_cycles = 40000;
    endcase

    reset_all(1'b1);
    read_engines();
    watchdog_cycles = watchdog_cycles * 4 / engines;
    run_started = 1'b1;
  end

  task automatic read_engines();
    logic [31:0] config_value;

    reg_read(REG_CONFIG, config_value);
    engines = int'(config_value[3:0]);
    if (config_value[31:4] != 0 || !(engines inside {1, 2, 4})) begin
      fail($sformatf("CONFIG reads 0x%08h, expected 1, 2 or 4 write engines", config_value));
      engines = 4;
    end
    nominal_page_cycles = PAGE_LINES / engines * 40;
    stream_page_bound   = 2 * nominal_page_cycles;
  endtask

  bit    run_started = 1'b0;
  int    run_id;
  string run_names [12] = '{"workload", "program", "latency_ecc", "retry", "inflight", "ownership",
                            "crossing", "reset_core", "reset_lite", "tap", "regs", "tap_handshake"};

  // one process per run keeps each run a separate routine for the compiler
  initial begin wait (run_started && run_id == 0);  run_workload();      finish_run(); end
  initial begin wait (run_started && run_id == 1);  run_program();       finish_run(); end
  initial begin wait (run_started && run_id == 2);  run_latency_ecc();   finish_run(); end
  initial begin wait (run_started && run_id == 3);  run_retry();         finish_run(); end
  initial begin wait (run_started && run_id == 4);  run_inflight();      finish_run(); end
  initial begin wait (run_started && run_id == 5);  run_ownership();     finish_run(); end
  initial begin wait (run_started && run_id == 6);  run_crossing();      finish_run(); end
  initial begin wait (run_started && run_id == 7);  run_reset_core();    finish_run(); end
  initial begin wait (run_started && run_id == 8);  run_reset_lite();    finish_run(); end
  initial begin wait (run_started && run_id == 9);  run_tap();           finish_run(); end
  initial begin wait (run_started && run_id == 10); run_regs();          finish_run(); end
  initial begin wait (run_started && run_id == 11); run_tap_handshake(); finish_run(); end

endmodule
