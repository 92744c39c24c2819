// ----------------------------------------------------------------------------
// nvmc_regfile.sv : AXI4-Lite register file
// ----------------------------------------------------------------------------

module nvmc_regfile
  import nvmc_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input  logic         clk,
  input  logic         rst_a_n,
  input  logic         rst_s_n,

  // AXI4-Lite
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
  output logic         irq,

  // core
  output settings_t    settings,
  output logic         prog_req,
  output logic         prog_half,
  output logic [4:0]   prog_page,
  input  logic         prog_ack,
  input  logic         prog_nak,
  input  logic         evt_page_done,
  input  logic         evt_hardfail,
  input  logic         core_in_reset,
  input  core_status_t core_status,
  input  logic [31:0]  ecc_corrected,
  input  logic [31:0]  ecc_uncorrectable
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [11:0] REG_ID                = 12'h000;
  localparam logic [11:0] REG_PROGRAM           = 12'h004;
  localparam logic [11:0] REG_STATUS            = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS        = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE        = 12'h010;
  localparam logic [11:0] REG_PULSE             = 12'h014;
  localparam logic [11:0] REG_RETRY             = 12'h018;
  localparam logic [11:0] REG_ILIM_LO           = 12'h01C;
  localparam logic [11:0] REG_ILIM_HI           = 12'h020;
  localparam logic [11:0] REG_WTERM_LO          = 12'h024;
  localparam logic [11:0] REG_WTERM_HI          = 12'h028;
  localparam logic [11:0] REG_STEP              = 12'h02C;
  localparam logic [11:0] REG_HARDFAIL          = 12'h030;
  localparam logic [11:0] REG_HARDFAIL_COUNT    = 12'h034;
  localparam logic [11:0] REG_UNDEF             = 12'h038;
  localparam logic [11:0] REG_ECC_CORRECTED     = 12'h03C;
  localparam logic [11:0] REG_ECC_UNCORRECTABLE = 12'h040;
  localparam logic [11:0] REG_PAGES_DONE        = 12'h044;
  localparam logic [11:0] REG_CONFIG            = 12'h048;

  // ==========================================================================
  // Write channel
  // ==========================================================================

  logic        awready_q;
  logic        wready_q;
  logic        aw_full_q;
  logic        w_full_q;
  logic [11:0] aw_addr_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        prog_wait_q;
  logic        aw_full_next;
  logic        w_full_next;
  logic        write_now;
  logic        b_done;
  logic [31:0] write_mask;

  assign b_done       = bvalid_q & s_axil_bready;
  assign aw_full_next = b_done ? 1'b0 : (aw_full_q | (s_axil_awvalid & awready_q));
  assign w_full_next  = b_done ? 1'b0 : (w_full_q | (s_axil_wvalid & wready_q));
  assign write_now    = aw_full_q & w_full_q & ~bvalid_q & ~prog_wait_q;

  for (genvar i = 0; i < 4; i++) begin : g_write_mask
    assign write_mask[8*i +: 8] = {8{wstrb_q[i]}};
  end

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      aw_full_q <= 1'b0;
      w_full_q  <= 1'b0;
      aw_addr_q <= '0;
      wdata_q   <= '0;
      wstrb_q   <= '0;
    end else begin
      awready_q <= ~aw_full_next;
      wready_q  <= ~w_full_next;
      aw_full_q <= aw_full_next;
      w_full_q  <= w_full_next;
      if (s_axil_awvalid && awready_q) begin
        aw_addr_q <= s_axil_awaddr;
      end
      if (s_axil_wvalid && wready_q) begin
        wdata_q <= s_axil_wdata;
        wstrb_q <= s_axil_wstrb;
      end
    end
  end

  // ==========================================================================
  // Write decode and response
  // ==========================================================================

  logic write_program;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_setting;

  assign write_program    = write_now & (aw_addr_q == REG_PROGRAM);
  assign write_irq_status = write_now & (aw_addr_q == REG_IRQ_STATUS);
  assign write_irq_enable = write_now & (aw_addr_q == REG_IRQ_ENABLE);

  always_comb begin
    case (aw_addr_q)
      REG_PULSE,
      REG_RETRY,
      REG_ILIM_LO,
      REG_ILIM_HI,
      REG_WTERM_LO,
      REG_WTERM_HI,
      REG_STEP: write_setting = 1'b1;
      default:  write_setting = 1'b0;
    endcase
  end

  // A PROGRAM is answered when the core's pulse is seen, or at once with
  // SLVERR while the core is in reset, because no answer would come.
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      bvalid_q    <= 1'b0;
      bresp_q     <= RESP_OKAY;
      prog_wait_q <= 1'b0;
    end else begin
      if (b_done) begin
        bvalid_q <= 1'b0;
      end

      if (write_now) begin
        if (write_program) begin
          if (core_in_reset) begin
            bvalid_q <= 1'b1;
            bresp_q  <= RESP_SLVERR;
          end else begin
            prog_wait_q <= 1'b1;
          end
        end else if (write_irq_status || write_irq_enable || write_setting) begin
          bvalid_q <= 1'b1;
          bresp_q  <= RESP_OKAY;
        end else begin
          bvalid_q <= 1'b1;
          bresp_q  <= RESP_SLVERR;
        end
      end

      if (prog_wait_q) begin
        if (prog_ack) begin
          prog_wait_q <= 1'b0;
          bvalid_q    <= 1'b1;
          bresp_q     <= RESP_OKAY;
        end else if (prog_nak || core_in_reset) begin
          prog_wait_q <= 1'b0;
          bvalid_q    <= 1'b1;
          bresp_q     <= RESP_SLVERR;
        end
      end
    end
  end

  assign s_axil_awready = awready_q;
  assign s_axil_wready  = wready_q;
  assign s_axil_bvalid  = bvalid_q;
  assign s_axil_bresp   = bresp_q;

  // ==========================================================================
  // Registers read by the core
  // ==========================================================================

  // These clear on the synchronous reset only, so the core never samples
  // them in the middle of an asynchronous clear.
  logic        prog_req_q;
  logic        prog_half_q;
  logic [4:0]  prog_page_q;
  logic [15:0] pulse_q;
  logic [6:0]  retry_q;
  logic [31:0] ilim_lo_q;
  logic [11:0] ilim_hi_q;
  logic [31:0] wterm_lo_q;
  logic [11:0] wterm_hi_q;
  logic [7:0]  step_q;

  always_ff @(posedge clk) begin
    if (!rst_s_n) begin
      prog_req_q  <= 1'b0;
      prog_half_q <= 1'b0;
      prog_page_q <= '0;
    end else begin
      prog_req_q <= write_program & ~core_in_reset;
      if (write_program && !core_in_reset) begin
        prog_half_q <= wdata_q[8];
        prog_page_q <= wdata_q[4:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_s_n) begin
      pulse_q    <= 16'h0F0F;
      retry_q    <= 7'h32;
      ilim_lo_q  <= 32'h4444_4444;
      ilim_hi_q  <= 12'h444;
      wterm_lo_q <= 32'h8888_8888;
      wterm_hi_q <= 12'h888;
      step_q     <= 8'h22;
    end else if (write_now) begin
      case (aw_addr_q)
        REG_PULSE:    pulse_q    <= (pulse_q & ~write_mask[15:0]) | (wdata_q[15:0] & write_mask[15:0]);
        REG_RETRY:    retry_q    <= (retry_q & ~write_mask[6:0]) | (wdata_q[6:0] & write_mask[6:0]);
        REG_ILIM_LO:  ilim_lo_q  <= (ilim_lo_q & ~write_mask) | (wdata_q & write_mask);
        REG_ILIM_HI:  ilim_hi_q  <= (ilim_hi_q & ~write_mask[11:0]) | (wdata_q[11:0] & write_mask[11:0]);
        REG_WTERM_LO: wterm_lo_q <= (wterm_lo_q & ~write_mask) | (wdata_q & write_mask);
        REG_WTERM_HI: wterm_hi_q <= (wterm_hi_q & ~write_mask[11:0]) | (wdata_q[11:0] & write_mask[11:0]);
        REG_STEP:     step_q     <= (step_q & ~write_mask[7:0]) | (wdata_q[7:0] & write_mask[7:0]);
        default:      ;
      endcase
    end
  end

  assign prog_req   = prog_req_q;
  assign prog_half  = prog_half_q;
  assign prog_page  = prog_page_q;

  assign settings.reset_width = pulse_q[7:0];
  assign settings.set_width   = pulse_q[15:8];
  assign settings.retry_count = retry_q[3:0];
  assign settings.max_level   = retry_q[6:4];
  assign settings.ilim        = {ilim_hi_q, ilim_lo_q};
  assign settings.wterm       = {wterm_hi_q, wterm_lo_q};
  assign settings.ilim_step   = step_q[3:0];
  assign settings.wterm_step  = step_q[7:4];

  // ==========================================================================
  // Interrupts
  // ==========================================================================

  logic [2:0] irq_status_q;
  logic [2:0] irq_enable_q;
  logic [2:0] irq_set;
  logic       irq_q;

  assign irq_set = {prog_nak, evt_hardfail, evt_page_done};

  // a new event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      irq_status_q <= '0;
      irq_enable_q <= '0;
      irq_q        <= 1'b0;
    end else begin
      if (write_irq_status) begin
        irq_status_q <= (irq_status_q & ~(wdata_q[2:0] & write_mask[2:0])) | irq_set;
      end else begin
        irq_status_q <= irq_status_q | irq_set;
      end
      if (write_irq_enable) begin
        irq_enable_q <= (irq_enable_q & ~write_mask[2:0]) | (wdata_q[2:0] & write_mask[2:0]);
      end
      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  assign irq = irq_q;

  // ==========================================================================
  // Page left undefined by a core reset
  // ==========================================================================

  logic       core_reset_q;
  logic       last_active_valid_q;
  logic [4:0] last_active_page_q;
  logic       undef_valid_q;
  logic [4:0] undef_page_q;

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      core_reset_q        <= 1'b0;
      last_active_valid_q <= 1'b0;
      last_active_page_q  <= '0;
      undef_valid_q       <= 1'b0;
      undef_page_q        <= '0;
    end else begin
      core_reset_q        <= core_in_reset;
      last_active_valid_q <= core_status.active_valid;
      last_active_page_q  <= core_status.active_page;
      if (core_in_reset && !core_reset_q && last_active_valid_q) begin
        undef_valid_q <= 1'b1;
        undef_page_q  <= last_active_page_q;
      end
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic        arready_q;
  logic        ar_full_q;
  logic [11:0] ar_addr_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic        ar_full_next;
  logic        r_done;
  logic [31:0] read_data;
  logic        read_error;

  assign r_done       = rvalid_q & s_axil_rready;
  assign ar_full_next = r_done ? 1'b0 : (ar_full_q | (s_axil_arvalid & arready_q));

  always_comb begin
    read_data  = '0;
    read_error = 1'b0;
    case (ar_addr_q)
      REG_ID: begin
        read_data = 32'h4E56_4D43;
      end
      REG_STATUS: begin
        read_data[0]    = core_status.owned[0];
        read_data[1]    = core_status.owned[1];
        read_data[2]    = core_status.invalid[0];
        read_data[3]    = core_status.invalid[1];
        read_data[4]    = core_status.test_active;
        read_data[5]    = core_in_reset;
        read_data[6]    = core_status.queues_empty;
        read_data[12:8] = core_status.active_page;
        read_data[13]   = core_status.active_valid;
        read_data[14]   = core_status.active_half;
      end
      REG_IRQ_STATUS: begin
        read_data[2:0] = irq_status_q;
      end
      REG_IRQ_ENABLE: begin
        read_data[2:0] = irq_enable_q;
      end
      REG_PULSE: begin
        read_data[15:0] = pulse_q;
      end
      REG_RETRY: begin
        read_data[6:0] = retry_q;
      end
      REG_ILIM_LO: begin
        read_data = ilim_lo_q;
      end
      REG_ILIM_HI: begin
        read_data[11:0] = ilim_hi_q;
      end
      REG_WTERM_LO: begin
        read_data = wterm_lo_q;
      end
      REG_WTERM_HI: begin
        read_data[11:0] = wterm_hi_q;
      end
      REG_STEP: begin
        read_data[7:0] = step_q;
      end
      REG_HARDFAIL: begin
        read_data[11:0]  = core_status.hardfail_line;
        read_data[13:12] = core_status.hardfail_bank;
        read_data[15:14] = core_status.hardfail_cw;
        read_data[31]    = core_status.hardfail_valid;
      end
      REG_HARDFAIL_COUNT: begin
        read_data[15:0] = core_status.hardfail_count;
      end
      REG_UNDEF: begin
        read_data[4:0] = undef_page_q;
        read_data[31]  = undef_valid_q;
      end
      REG_ECC_CORRECTED: begin
        read_data = ecc_corrected;
      end
      REG_ECC_UNCORRECTABLE: begin
        read_data = ecc_uncorrectable;
      end
      REG_PAGES_DONE: begin
        read_data[15:0] = core_status.pages_done;
      end
      REG_CONFIG: begin
        read_data[3:0] = 4'(ENGINES);
      end
      default: begin
        read_error = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      arready_q <= 1'b0;
      ar_full_q <= 1'b0;
      ar_addr_q <= '0;
      rvalid_q  <= 1'b0;
      rdata_q   <= '0;
      rresp_q   <= RESP_OKAY;
    end else begin
      arready_q <= ~ar_full_next;
      ar_full_q <= ar_full_next;
      if (s_axil_arvalid && arready_q) begin
        ar_addr_q <= s_axil_araddr;
      end
      if (r_done) begin
        rvalid_q <= 1'b0;
      end else if (ar_full_q && !rvalid_q) begin
        rvalid_q <= 1'b1;
        rdata_q  <= read_data;
        rresp_q  <= read_error ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

  assign s_axil_arready = arready_q;
  assign s_axil_rvalid  = rvalid_q;
  assign s_axil_rdata   = rdata_q;
  assign s_axil_rresp   = rresp_q;

endmodule
