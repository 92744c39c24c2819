// ----------------------------------------------------------------------------
// nvmc.sv : resistive-memory controller, top level
// ----------------------------------------------------------------------------

module nvmc
  import nvmc_pkg::*;
#(
  parameter int ENGINES = 2
) (
  // clocks, resets and test control
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lite_clk,
  input  logic         lite_rst_n,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // TAP
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,

  // bank 0
  input  logic [175:0] bank0_rdata,
  output logic [11:0]  bank0_addr,
  output logic [2:0]   bank0_cmd,
  output logic [175:0] bank0_mask,
  output logic [43:0]  bank0_ilim,
  output logic [43:0]  bank0_wterm,

  // bank 1
  input  logic [175:0] bank1_rdata,
  output logic [11:0]  bank1_addr,
  output logic [2:0]   bank1_cmd,
  output logic [175:0] bank1_mask,
  output logic [43:0]  bank1_ilim,
  output logic [43:0]  bank1_wterm,

  // bank 2
  input  logic [175:0] bank2_rdata,
  output logic [11:0]  bank2_addr,
  output logic [2:0]   bank2_cmd,
  output logic [175:0] bank2_mask,
  output logic [43:0]  bank2_ilim,
  output logic [43:0]  bank2_wterm,

  // bank 3
  input  logic [175:0] bank3_rdata,
  output logic [11:0]  bank3_addr,
  output logic [2:0]   bank3_cmd,
  output logic [175:0] bank3_mask,
  output logic [43:0]  bank3_ilim,
  output logic [43:0]  bank3_wterm,

  // AXI4 data slave
  input  logic [3:0]   s_axi_awid,
  input  logic [31:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [127:0] s_axi_wdata,
  input  logic [15:0]  s_axi_wstrb,
  input  logic         s_axi_wlast,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [3:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [3:0]   s_axi_arid,
  input  logic [31:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [3:0]   s_axi_rid,
  output logic [127:0] s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // AXI4-Lite registers
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq
);

  // ==========================================================================
  // Clock roots and resets
  // ==========================================================================

  logic core_clk;
  logic lite_clk_root;
  logic core_rst_a_n;
  logic core_rst_s_n;
  logic lite_rst_a_n;
  logic lite_rst_s_n;
  logic tap_rst_a_n;
  logic tap_rst_s_n;

  nvmc_clock_mux u_core_clock_mux (
    .clk0    (clk),
    .clk1    (tck),
    .sel     (scan_mode),
    .clk_out (core_clk)
  );

  nvmc_clock_mux u_lite_clock_mux (
    .clk0    (lite_clk),
    .clk1    (tck),
    .sel     (scan_mode),
    .clk_out (lite_clk_root)
  );

  nvmc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_a_n   (core_rst_a_n),
    .rst_s_n   (core_rst_s_n)
  );

  nvmc_reset_sync u_lite_reset_sync (
    .clk       (lite_clk_root),
    .rst_n     (lite_rst_n),
    .scan_mode (scan_mode),
    .rst_a_n   (lite_rst_a_n),
    .rst_s_n   (lite_rst_s_n)
  );

  nvmc_reset_sync u_tap_reset_sync (
    .clk       (tck),
    .rst_n     (trst_n),
    .scan_mode (scan_mode),
    .rst_a_n   (tap_rst_a_n),
    .rst_s_n   (tap_rst_s_n)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic               engines_run;
  logic               dec_clk_en;
  logic               test_clk_en;
  logic               core_in_reset;
  logic               engine_gate_enable;
  logic               dec_gate_enable;
  logic               test_gate_enable;
  logic [ENGINES-1:0] engine_clk;
  logic               dec_clk;
  logic               test_clk;

  // Every gate is held open during a core reset, so that a register behind
  // it is clocked through the reset even when the enable was low. The
  // synchronous reset opens the gates because it changes only after a clock
  // edge, never while the gate latch closes.
  assign core_in_reset      = ~core_rst_s_n;
  assign engine_gate_enable = engines_run | core_in_reset;
  assign dec_gate_enable    = dec_clk_en | core_in_reset;
  assign test_gate_enable   = test_clk_en | core_in_reset;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine_gate
    nvmc_clock_gate u_engine_clock_gate (
      .clk     (core_clk),
      .enable  (engine_gate_enable),
      .scan_en (scan_en),
      .gclk    (engine_clk[e])
    );
  end

  nvmc_clock_gate u_dec_clock_gate (
    .clk     (core_clk),
    .enable  (dec_gate_enable),
    .scan_en (scan_en),
    .gclk    (dec_clk)
  );

  nvmc_clock_gate u_test_clock_gate (
    .clk     (core_clk),
    .enable  (test_gate_enable),
    .scan_en (scan_en),
    .gclk    (test_clk)
  );

  // ==========================================================================
  // Register file (lite_clk)
  // ==========================================================================

  settings_t    settings;
  core_status_t core_status;
  logic         prog_req;
  logic         prog_half;
  logic [4:0]   prog_page;
  logic         prog_ack;
  logic         prog_nak;
  logic         evt_page_done;
  logic         evt_hardfail;
  logic [31:0]  ecc_corrected;
  logic [31:0]  ecc_uncorrectable;

  nvmc_regfile #(
    .ENGINES (ENGINES)
  ) u_regfile (
    .clk               (lite_clk_root),
    .rst_a_n           (lite_rst_a_n),
    .rst_s_n           (lite_rst_s_n),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .irq               (irq),
    .settings          (settings),
    .prog_req          (prog_req),
    .prog_half         (prog_half),
    .prog_page         (prog_page),
    .prog_ack          (prog_ack),
    .prog_nak          (prog_nak),
    .evt_page_done     (evt_page_done),
    .evt_hardfail      (evt_hardfail),
    .core_in_reset     (core_in_reset),
    .core_status       (core_status),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable)
  );

  // ==========================================================================
  // Host side: AXI4 slave, page buffer, read path, decoders
  // ==========================================================================

  // AXI slave to page buffer
  logic         hw_valid;
  logic         hw_half;
  logic [8:0]   hw_line;
  logic [127:0] hw_data;
  logic [15:0]  hw_strb;
  logic         aw_check;
  logic         aw_check_half;
  logic         aw_refuse;
  logic [1:0]   wr_open;
  logic         wr_done;
  logic         wr_done_half;
  logic         axi_busy;
  logic         axi_handshake;
  logic         test_active;

  // AXI slave to read path
  logic         ln_valid;
  logic [13:0]  ln_addr;
  logic         ln_ready;
  logic         ret_valid;
  logic [127:0] ret_data;
  logic         ret_err;

  // read path to page buffer
  logic [1:0]       inflight_valid;
  logic [1:0][4:0]  inflight_page;
  logic             pr_req;
  logic             pr_half;
  logic [8:0]       pr_line;
  logic             pr_grant;
  logic [127:0]     pr_data;

  // read path to bank ports
  logic [3:0]         rd_req;
  logic [3:0][11:0]   rd_addr;
  logic [3:0]         rd_grant;
  logic [3:0]         rd_valid;
  logic [3:0][175:0]  cap_data;

  // page buffer SRAM halves
  logic [1:0]         pb_men;
  logic [1:0]         pb_wen;
  logic [1:0]         pb_ren;
  logic [1:0][8:0]    pb_addr;
  logic [1:0][127:0]  pb_din;
  logic [1:0][127:0]  pb_bm;
  logic [1:0][127:0]  pb_dout;

  // page buffer to engines
  logic [ENGINES-1:0]      fetch_req;
  logic [ENGINES-1:0]      fetch_half;
  logic [ENGINES-1:0][8:0] fetch_line;
  logic [ENGINES-1:0]      fetch_grant;
  logic [ENGINES-1:0]      tgt_valid;
  logic [175:0]            tgt_data;
  logic [ENGINES-1:0]      page_start;
  logic                    page_half;
  logic [4:0]              page_num;
  logic [ENGINES-1:0]      page_done;
  logic [ENGINES-1:0]      engine_busy;
  logic [ENGINES-1:0]      queue_empty;
  logic [ENGINES-1:0]      hardfail;
  logic [ENGINES-1:0][1:0] hardfail_bank;
  logic [ENGINES-1:0][11:0] hardfail_line;
  logic [ENGINES-1:0][1:0] hardfail_cw;

  // tests
  logic [1:0] test_req;
  logic [1:0] test_grant;

  nvmc_axi_slave u_axi_slave (
    .clk           (core_clk),
    .rst_a_n       (core_rst_a_n),
    .s_axi_awid    (s_axi_awid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awlen   (s_axi_awlen),
    .s_axi_awsize  (s_axi_awsize),
    .s_axi_awburst (s_axi_awburst),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wlast   (s_axi_wlast),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bid     (s_axi_bid),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_arid    (s_axi_arid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arlen   (s_axi_arlen),
    .s_axi_arsize  (s_axi_arsize),
    .s_axi_arburst (s_axi_arburst),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rid     (s_axi_rid),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rlast   (s_axi_rlast),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .hw_valid      (hw_valid),
    .hw_half       (hw_half),
    .hw_line       (hw_line),
    .hw_data       (hw_data),
    .hw_strb       (hw_strb),
    .aw_check      (aw_check),
    .aw_check_half (aw_check_half),
    .aw_refuse     (aw_refuse),
    .wr_open       (wr_open),
    .wr_done       (wr_done),
    .wr_done_half  (wr_done_half),
    .axi_busy      (axi_busy),
    .axi_handshake (axi_handshake),
    .test_active   (test_active),
    .ln_valid      (ln_valid),
    .ln_addr       (ln_addr),
    .ln_ready      (ln_ready),
    .ret_valid     (ret_valid),
    .ret_data      (ret_data),
    .ret_err       (ret_err)
  );

  nvmc_read_path u_read_path (
    .clk               (core_clk),
    .dec_clk           (dec_clk),
    .rst_a_n           (core_rst_a_n),
    .rst_s_n           (core_rst_s_n),
    .ln_valid          (ln_valid),
    .ln_addr           (ln_addr),
    .ln_ready          (ln_ready),
    .ret_valid         (ret_valid),
    .ret_data          (ret_data),
    .ret_err           (ret_err),
    .inflight_valid    (inflight_valid),
    .inflight_page     (inflight_page),
    .pr_req            (pr_req),
    .pr_half           (pr_half),
    .pr_line           (pr_line),
    .pr_grant          (pr_grant),
    .pr_data           (pr_data),
    .rd_req            (rd_req),
    .rd_addr           (rd_addr),
    .rd_grant          (rd_grant),
    .rd_valid          (rd_valid),
    .cap_data          (cap_data),
    .dec_clk_en        (dec_clk_en),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable)
  );

  nvmc_page_buffer #(
    .ENGINES (ENGINES)
  ) u_page_buffer (
    .clk            (core_clk),
    .rst_a_n        (core_rst_a_n),
    .rst_s_n        (core_rst_s_n),
    .hw_valid       (hw_valid),
    .hw_half        (hw_half),
    .hw_line        (hw_line),
    .hw_data        (hw_data),
    .hw_strb        (hw_strb),
    .aw_check       (aw_check),
    .aw_check_half  (aw_check_half),
    .aw_refuse      (aw_refuse),
    .wr_open        (wr_open),
    .wr_done        (wr_done),
    .wr_done_half   (wr_done_half),
    .axi_busy       (axi_busy),
    .axi_handshake  (axi_handshake),
    .test_active    (test_active),
    .inflight_valid (inflight_valid),
    .inflight_page  (inflight_page),
    .pr_req         (pr_req),
    .pr_half        (pr_half),
    .pr_line        (pr_line),
    .pr_grant       (pr_grant),
    .pr_data        (pr_data),
    .pb_men         (pb_men),
    .pb_wen         (pb_wen),
    .pb_ren         (pb_ren),
    .pb_addr        (pb_addr),
    .pb_din         (pb_din),
    .pb_bm          (pb_bm),
    .pb_dout        (pb_dout),
    .engines_run    (engines_run),
    .fetch_req      (fetch_req),
    .fetch_half     (fetch_half),
    .fetch_line     (fetch_line),
    .fetch_grant    (fetch_grant),
    .tgt_valid      (tgt_valid),
    .tgt_data       (tgt_data),
    .page_start     (page_start),
    .page_half      (page_half),
    .page_num       (page_num),
    .page_done      (page_done),
    .engine_busy    (engine_busy),
    .queue_empty    (queue_empty),
    .hardfail       (hardfail),
    .hardfail_bank  (hardfail_bank),
    .hardfail_line  (hardfail_line),
    .hardfail_cw    (hardfail_cw),
    .prog_req       (prog_req),
    .prog_half      (prog_half),
    .prog_page      (prog_page),
    .prog_ack       (prog_ack),
    .prog_nak       (prog_nak),
    .evt_page_done  (evt_page_done),
    .evt_hardfail   (evt_hardfail),
    .core_status    (core_status),
    .test_req       (test_req),
    .test_grant     (test_grant)
  );

  // ==========================================================================
  // Write engines and bank ports
  // ==========================================================================

  localparam int PORTS = 4 / ENGINES;

  // engine step requests, one set per bank
  logic [3:0]         eng_step_req;
  logic [3:0][2:0]    eng_step_cmd;
  logic [3:0][7:0]    eng_step_width;
  logic [3:0][11:0]   eng_step_addr;
  logic [3:0][175:0]  eng_step_mask;
  logic [3:0][43:0]   eng_step_ilim;
  logic [3:0][43:0]   eng_step_wterm;

  // test engine step requests
  logic [3:0]         tst_step_req;
  logic [3:0][2:0]    tst_step_cmd;
  logic [3:0][7:0]    tst_step_width;
  logic [3:0][11:0]   tst_step_addr;
  logic [3:0][175:0]  tst_step_mask;
  logic [3:0][43:0]   tst_step_ilim;
  logic [3:0][43:0]   tst_step_wterm;

  // bank port step interface
  logic [3:0]         step_req;
  logic [3:0][2:0]    step_cmd;
  logic [3:0][7:0]    step_width;
  logic [3:0][11:0]   step_addr;
  logic [3:0][175:0]  step_mask;
  logic [3:0][43:0]   step_ilim;
  logic [3:0][43:0]   step_wterm;
  logic [3:0]         step_grant;
  logic [3:0]         step_done;

  // retry queue SRAMs, one per engine
  logic [ENGINES-1:0]       rq_men;
  logic [ENGINES-1:0]       rq_wen;
  logic [ENGINES-1:0]       rq_ren;
  logic [ENGINES-1:0][7:0]  rq_addr;
  logic [ENGINES-1:0][63:0] rq_din;
  logic [ENGINES-1:0][63:0] rq_dout;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    nvmc_write_engine #(
      .ENGINE (e),
      .PORTS  (PORTS)
    ) u_write_engine (
      .clk           (engine_clk[e]),
      .rst_a_n       (core_rst_a_n),
      .rst_s_n       (core_rst_s_n),
      .settings      (settings),
      .page_start    (page_start[e]),
      .page_half     (page_half),
      .page_num      (page_num),
      .page_done     (page_done[e]),
      .busy          (engine_busy[e]),
      .queue_empty   (queue_empty[e]),
      .fetch_req     (fetch_req[e]),
      .fetch_half    (fetch_half[e]),
      .fetch_line    (fetch_line[e]),
      .fetch_grant   (fetch_grant[e]),
      .tgt_valid     (tgt_valid[e]),
      .tgt_data      (tgt_data),
      .step_req      (eng_step_req[e*PORTS +: PORTS]),
      .step_cmd      (eng_step_cmd[e*PORTS +: PORTS]),
      .step_width    (eng_step_width[e*PORTS +: PORTS]),
      .step_addr     (eng_step_addr[e*PORTS +: PORTS]),
      .step_mask     (eng_step_mask[e*PORTS +: PORTS]),
      .step_ilim     (eng_step_ilim[e*PORTS +: PORTS]),
      .step_wterm    (eng_step_wterm[e*PORTS +: PORTS]),
      .step_grant    (step_grant[e*PORTS +: PORTS]),
      .step_done     (step_done[e*PORTS +: PORTS]),
      .cap_data      (cap_data[e*PORTS +: PORTS]),
      .rq_men        (rq_men[e]),
      .rq_wen        (rq_wen[e]),
      .rq_ren        (rq_ren[e]),
      .rq_addr       (rq_addr[e]),
      .rq_din        (rq_din[e]),
      .rq_dout       (rq_dout[e]),
      .hardfail      (hardfail[e]),
      .hardfail_bank (hardfail_bank[e]),
      .hardfail_line (hardfail_line[e]),
      .hardfail_cw   (hardfail_cw[e])
    );
  end

  // the test engine drives the banks only while it owns the block
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (test_grant[1]) begin
        step_req[b]   = tst_step_req[b];
        step_cmd[b]   = tst_step_cmd[b];
        step_width[b] = tst_step_width[b];
        step_addr[b]  = tst_step_addr[b];
        step_mask[b]  = tst_step_mask[b];
        step_ilim[b]  = tst_step_ilim[b];
        step_wterm[b] = tst_step_wterm[b];
      end else begin
        step_req[b]   = eng_step_req[b];
        step_cmd[b]   = eng_step_cmd[b];
        step_width[b] = eng_step_width[b];
        step_addr[b]  = eng_step_addr[b];
        step_mask[b]  = eng_step_mask[b];
        step_ilim[b]  = eng_step_ilim[b];
        step_wterm[b] = eng_step_wterm[b];
      end
    end
  end

  logic [3:0][175:0] bank_rdata;
  logic [3:0][11:0]  bank_addr;
  logic [3:0][2:0]   bank_cmd;
  logic [3:0][175:0] bank_mask;
  logic [3:0][43:0]  bank_ilim;
  logic [3:0][43:0]  bank_wterm;

  assign bank_rdata[0] = bank0_rdata;
  assign bank_rdata[1] = bank1_rdata;
  assign bank_rdata[2] = bank2_rdata;
  assign bank_rdata[3] = bank3_rdata;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    nvmc_bank_port u_bank_port (
      .clk        (core_clk),
      .rst_a_n    (core_rst_a_n),
      .scan_mode  (scan_mode),
      .rd_req     (rd_req[b]),
      .rd_addr    (rd_addr[b]),
      .rd_grant   (rd_grant[b]),
      .rd_valid   (rd_valid[b]),
      .step_req   (step_req[b]),
      .step_cmd   (step_cmd[b]),
      .step_width (step_width[b]),
      .step_addr  (step_addr[b]),
      .step_mask  (step_mask[b]),
      .step_ilim  (step_ilim[b]),
      .step_wterm (step_wterm[b]),
      .step_grant (step_grant[b]),
      .step_done  (step_done[b]),
      .cap_data   (cap_data[b]),
      .bank_rdata (bank_rdata[b]),
      .bank_addr  (bank_addr[b]),
      .bank_cmd   (bank_cmd[b]),
      .bank_mask  (bank_mask[b]),
      .bank_ilim  (bank_ilim[b]),
      .bank_wterm (bank_wterm[b])
    );
  end

  assign bank0_addr  = bank_addr[0];
  assign bank0_cmd   = bank_cmd[0];
  assign bank0_mask  = bank_mask[0];
  assign bank0_ilim  = bank_ilim[0];
  assign bank0_wterm = bank_wterm[0];
  assign bank1_addr  = bank_addr[1];
  assign bank1_cmd   = bank_cmd[1];
  assign bank1_mask  = bank_mask[1];
  assign bank1_ilim  = bank_ilim[1];
  assign bank1_wterm = bank_wterm[1];
  assign bank2_addr  = bank_addr[2];
  assign bank2_cmd   = bank_cmd[2];
  assign bank2_mask  = bank_mask[2];
  assign bank2_ilim  = bank_ilim[2];
  assign bank2_wterm = bank_wterm[2];
  assign bank3_addr  = bank_addr[3];
  assign bank3_cmd   = bank_cmd[3];
  assign bank3_mask  = bank_mask[3];
  assign bank3_ilim  = bank_ilim[3];
  assign bank3_wterm = bank_wterm[3];

  // ==========================================================================
  // TAP, test engine and memory BIST
  // ==========================================================================

  logic        mbist_run;
  logic        rtest_run;
  logic [1:0]  rtest_pattern;
  logic [3:0]  rtest_banks;
  logic [3:0]  rtest_span;
  logic        log_req;
  logic [9:0]  log_index;
  logic        mbist_run_sync;
  logic        rtest_run_sync;
  logic        log_req_sync;
  logic        mbist_armed;
  logic        mbist_answer;
  logic        mbist_busy;
  logic        mbist_done;
  logic        mbist_pass;
  logic [9:0]  mbist_fail_map;
  logic        rtest_armed;
  logic        rtest_answer;
  logic        rtest_busy;
  logic        rtest_done;
  logic        rtest_pass;
  logic [7:0]  rtest_log_count;
  logic        log_ack;
  logic [31:0] log_data;
  bist_bus_t   bist_bus;
  logic [9:0]  bist_fail;
  logic [9:0][8:0] bist_fail_addr;
  logic [9:0]  bist_done;

  // test logic
  logic [1:0]        tl_men;
  logic [1:0]        tl_wen;
  logic [1:0]        tl_ren;
  logic [1:0][8:0]   tl_addr;
  logic [1:0][31:0]  tl_din;
  logic [1:0][31:0]  tl_dout;

  nvmc_tap u_tap (
    .tck             (tck),
    .rst_a_n         (tap_rst_a_n),
    .tms             (tap_tms),
    .tdi             (tap_tdi),
    .tdo             (tap_tdo),
    .mbist_run       (mbist_run),
    .rtest_run       (rtest_run),
    .rtest_pattern   (rtest_pattern),
    .rtest_banks     (rtest_banks),
    .rtest_span      (rtest_span),
    .log_req         (log_req),
    .log_index       (log_index),
    .mbist_answer    (mbist_answer),
    .mbist_busy      (mbist_busy),
    .mbist_done      (mbist_done),
    .mbist_pass      (mbist_pass),
    .mbist_fail_map  (mbist_fail_map),
    .mbist_fail_addr (bist_fail_addr),
    .rtest_answer    (rtest_answer),
    .rtest_busy      (rtest_busy),
    .rtest_done      (rtest_done),
    .rtest_pass      (rtest_pass),
    .rtest_log_count (rtest_log_count),
    .log_ack         (log_ack),
    .log_data        (log_data)
  );

  // The run levels are sampled through a core reset, since the test
  // controllers judge a new request by the level that they last saw.
  nvmc_sync u_mbist_run_sync (
    .clk     (core_clk),
    .rst_a_n (1'b1),
    .d       (mbist_run),
    .q       (mbist_run_sync)
  );

  nvmc_sync u_rtest_run_sync (
    .clk     (core_clk),
    .rst_a_n (1'b1),
    .d       (rtest_run),
    .q       (rtest_run_sync)
  );

  nvmc_sync u_log_req_sync (
    .clk     (core_clk),
    .rst_a_n (core_rst_a_n),
    .d       (log_req),
    .q       (log_req_sync)
  );

  // The test clock also runs while a controller has not seen its run level
  // low since its reset or its last request. It then sees the fall, which
  // drops its answer and arms the next request.
  assign test_clk_en = mbist_run_sync | rtest_run_sync | ~mbist_armed | ~rtest_armed | log_req_sync | log_ack | mbist_busy | rtest_busy;

  nvmc_mbist_ctrl u_mbist_ctrl (
    .clk        (test_clk),
    .rst_a_n    (core_rst_a_n),
    .run        (mbist_run_sync),
    .armed      (mbist_armed),
    .answer     (mbist_answer),
    .test_req   (test_req[0]),
    .test_grant (test_grant[0]),
    .busy       (mbist_busy),
    .done       (mbist_done),
    .pass       (mbist_pass),
    .fail_map   (mbist_fail_map),
    .bist_bus   (bist_bus),
    .bist_fail  (bist_fail),
    .bist_done  (bist_done)
  );

  nvmc_test_engine u_test_engine (
    .clk         (test_clk),
    .rst_a_n     (core_rst_a_n),
    .run         (rtest_run_sync),
    .armed       (rtest_armed),
    .answer      (rtest_answer),
    .bist_run    (bist_bus.run),
    .pattern     (rtest_pattern),
    .banks       (rtest_banks),
    .span        (rtest_span),
    .log_req     (log_req_sync),
    .log_index   (log_index),
    .log_ack     (log_ack),
    .log_data    (log_data),
    .test_req    (test_req[1]),
    .test_grant  (test_grant[1]),
    .busy        (rtest_busy),
    .done        (rtest_done),
    .pass        (rtest_pass),
    .log_count   (rtest_log_count),
    .step_req    (tst_step_req),
    .step_cmd    (tst_step_cmd),
    .step_width  (tst_step_width),
    .step_addr   (tst_step_addr),
    .step_mask   (tst_step_mask),
    .step_ilim   (tst_step_ilim),
    .step_wterm  (tst_step_wterm),
    .step_grant  (step_grant),
    .step_done   (step_done),
    .cap_data    (cap_data),
    .tl_men      (tl_men),
    .tl_wen      (tl_wen),
    .tl_ren      (tl_ren),
    .tl_addr     (tl_addr),
    .tl_din      (tl_din),
    .tl_dout     (tl_dout)
  );

  // ==========================================================================
  // SRAMs behind their BIST collars
  // ==========================================================================

  // page buffer: PB0 and PB1 hold half A, PB2 and PB3 half B
  for (genvar m = 0; m < 4; m++) begin : g_pb
    nvmc_mbist_collar #(
      .DEPTH (512),
      .WIDTH (64)
    ) u_collar (
      .clk            (core_clk),
      .rst_a_n        (core_rst_a_n),
      .scan_mode      (scan_mode),
      .men            (pb_men[m/2]),
      .wen            (pb_wen[m/2]),
      .ren            (pb_ren[m/2]),
      .addr           (pb_addr[m/2]),
      .din            (pb_din[m/2][64*(m%2) +: 64]),
      .bm             (pb_bm[m/2][64*(m%2) +: 64]),
      .dout           (pb_dout[m/2][64*(m%2) +: 64]),
      .bist_bus       (bist_bus),
      .bist_fail      (bist_fail[m]),
      .bist_fail_addr (bist_fail_addr[m]),
      .bist_done      (bist_done[m])
    );
  end

  // retry queues: RQe for engine e; with two engines RQ0 and RQ2 are fitted
  for (genvar q = 0; q < 4; q++) begin : g_rq
    if (q % PORTS == 0) begin : g_fitted
      nvmc_mbist_collar #(
        .DEPTH (256),
        .WIDTH (64)
      ) u_collar (
        .clk            (core_clk),
        .rst_a_n        (core_rst_a_n),
        .scan_mode      (scan_mode),
        .men            (rq_men[q/PORTS]),
        .wen            (rq_wen[q/PORTS]),
        .ren            (rq_ren[q/PORTS]),
        .addr           (rq_addr[q/PORTS]),
        .din            (rq_din[q/PORTS]),
        .bm             ({64{1'b1}}),
        .dout           (rq_dout[q/PORTS]),
        .bist_bus       (bist_bus),
        .bist_fail      (bist_fail[4+q]),
        .bist_fail_addr (bist_fail_addr[4+q]),
        .bist_done      (bist_done[4+q])
      );
    end else begin : g_absent
      assign bist_fail[4+q]      = 1'b0;
      assign bist_fail_addr[4+q] = '0;
      assign bist_done[4+q]      = 1'b1;
    end
  end

  // test failure log: TL0 and TL1
  for (genvar t = 0; t < 2; t++) begin : g_tl
    nvmc_mbist_collar #(
      .DEPTH (512),
      .WIDTH (32)
    ) u_collar (
      .clk            (core_clk),
      .rst_a_n        (core_rst_a_n),
      .scan_mode      (scan_mode),
      .men            (tl_men[t]),
      .wen            (tl_wen[t]),
      .ren            (tl_ren[t]),
      .addr           (tl_addr[t]),
      .din            (tl_din[t]),
      .bm             ({32{1'b1}}),
      .dout           (tl_dout[t]),
      .bist_bus       (bist_bus),
      .bist_fail      (bist_fail[8+t]),
      .bist_fail_addr (bist_fail_addr[8+t]),
      .bist_done      (bist_done[8+t])
    );
  end

endmodule
