// ----------------------------------------------------------------------------
// nvmc_pkg.sv : shared constants and bundles
// ----------------------------------------------------------------------------

package nvmc_pkg;

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------
  localparam int LINE_BITS      = 176;
  localparam int DATA_BITS      = 128;
  localparam int CW_BITS        = 44;
  localparam int CW_DATA_BITS   = 32;
  localparam int PARITY_BITS    = 12;
  localparam int SLICES         = 11;
  localparam int CODE_BITS      = 4 * SLICES;
  localparam int BANKS          = 4;
  localparam int BANK_LINE_BITS = 12;
  localparam int LINE_ADDR_BITS = 14;
  localparam int PAGE_BITS      = 5;
  localparam int PAGE_LINE_BITS = 9;
  localparam int RQ_ADDR_BITS   = 8;

  // ------------------------------------------------------------------------
  // Bank commands
  // ------------------------------------------------------------------------
  localparam logic [2:0] CMD_IDLE  = 3'd0;
  localparam logic [2:0] CMD_READ  = 3'd1;
  localparam logic [2:0] CMD_SET   = 3'd2;
  localparam logic [2:0] CMD_RESET = 3'd3;
  localparam logic [2:0] CMD_FORM  = 3'd4;

  // ------------------------------------------------------------------------
  // Write settings, register file to engines
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic [7:0]           reset_width;
    logic [7:0]           set_width;
    logic [3:0]           retry_count;
    logic [2:0]           max_level;
    logic [CODE_BITS-1:0] ilim;
    logic [CODE_BITS-1:0] wterm;
    logic [3:0]           ilim_step;
    logic [3:0]           wterm_step;
  } settings_t;

  // ------------------------------------------------------------------------
  // Core status, read by the register file
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0]  owned;
    logic [1:0]  invalid;
    logic        test_active;
    logic        queues_empty;
    logic [4:0]  active_page;
    logic        active_valid;
    logic        active_half;
    logic [11:0] hardfail_line;
    logic [1:0]  hardfail_bank;
    logic [1:0]  hardfail_cw;
    logic        hardfail_valid;
    logic [15:0] hardfail_count;
    logic [15:0] pages_done;
  } core_status_t;

  // ------------------------------------------------------------------------
  // Memory BIST broadcast bus, controller to collars
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic       run;
  } bist_bus_t;

endpackage
