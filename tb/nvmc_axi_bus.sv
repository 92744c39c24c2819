// ----------------------------------------------------------------------------
// nvmc_axi_bus.sv : AXI4 master and read checker for the testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// Inputs of the slave change at the falling edge of clk and are judged 1 ns
// later, so every handshake is decided half a period before the rising edge
// that takes it.
interface nvmc_axi_bus (
  input logic clk
);

  import nvmc_tb_pkg::*;

  logic [3:0]   awid;
  logic [31:0]  awaddr;
  logic [7:0]   awlen;
  logic [2:0]   awsize;
  logic [1:0]   awburst;
  logic         awvalid;
  logic         awready;
  logic [127:0] wdata;
  logic [15:0]  wstrb;
  logic         wlast;
  logic         wvalid;
  logic         wready;
  logic [3:0]   bid;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready;
  logic [3:0]   arid;
  logic [31:0]  araddr;
  logic [7:0]   arlen;
  logic [2:0]   arsize;
  logic [1:0]   arburst;
  logic         arvalid;
  logic         arready;
  logic [3:0]   rid;
  logic [127:0] rdata;
  logic [1:0]   rresp;
  logic         rlast;
  logic         rvalid;
  logic         rready;

  // ==========================================================================
  // Read requests and expected beats
  // ==========================================================================

  typedef struct {
    logic [3:0]  id;
    logic [31:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
  } request_t;

  typedef struct {
    logic [127:0] data;
    logic [1:0]   resp;
    bit           last;
    bit           first;
    logic [3:0]   id;
    bit           check_data;
    int           line;
    logic [31:0]  address;
  } beat_t;

  request_t requests [$];
  beat_t    beats [$];
  longint   handshakes [$];
  bit       ar_taken;

  // statistics, cleared by clear_stats
  longint first_beat_cycle;
  longint last_beat_cycle;
  int     beats_seen;
  int     bursts_seen;
  int     latency_min;
  int     latency_max;
  int     latency_last;
  int     slverr_beats;

  // rready is high in this share of cycles (percent)
  int rready_percent;

  // beats of a write burst from this index wait while w_hold is set
  bit write_hold;
  int write_hold_beat;
  int write_gap_percent;
  bit write_aw_done;
  longint write_b_cycle;

  // Set while the slave is in reset, to drop everything in flight. It starts
  // set, so nothing is judged until the power-up reset is released.
  bit stop = 1'b1;

  function automatic void clear_stats();
    first_beat_cycle = -1;
    last_beat_cycle  = -1;
    beats_seen       = 0;
    bursts_seen      = 0;
    latency_min      = 1000000;
    latency_max      = 0;
    latency_last     = 0;
    slverr_beats     = 0;
  endfunction

  initial begin
    awvalid           = 1'b0;
    wvalid            = 1'b0;
    wlast             = 1'b0;
    arvalid           = 1'b0;
    bready            = 1'b1;
    rready            = 1'b1;
    awid              = '0;
    awaddr            = '0;
    awlen             = '0;
    awsize            = '0;
    awburst           = '0;
    wdata             = '0;
    wstrb             = '0;
    arid              = '0;
    araddr            = '0;
    arlen             = '0;
    arsize            = '0;
    arburst           = '0;
    ar_taken          = 1'b0;
    rready_percent    = 100;
    write_hold        = 1'b0;
    write_hold_beat   = 0;
    write_gap_percent = 0;
    write_aw_done     = 1'b0;
    write_b_cycle     = 0;
    clear_stats();
  end

  // Queues a read burst. The expected beats are taken from the scoreboard now,
  // and every error beat other than an uncorrectable line must read zero.
  function automatic void read(logic [31:0] addr, int len, int mode = READ_CHECK,
                               logic [1:0] burst = INCR, logic [2:0] size = 3'd4,
                               logic [3:0] id = 4'd0);
    request_t request;
    beat_t    beat;
    logic [31:0] address;
    bit          refused;

    request.id    = id;
    request.addr  = addr;
    request.len   = 8'(len - 1);
    request.size  = size;
    request.burst = burst;
    requests.push_back(request);

    refused = (burst == FIXED) || (size > 3'd4) ||
              (burst == WRAP && !(len inside {2, 4, 8, 16}));

    for (int i = 0; i < len; i++) begin
      address         = beat_address(addr, len, size, burst, i);
      beat.first      = (i == 0);
      beat.last       = (i == len - 1);
      beat.id         = id;
      beat.line       = int'(address[17:4]);
      beat.address    = address;
      beat.data       = expected_line[address[17:4]];
      beat.resp       = OKAY;
      beat.check_data = 1'b1;

      // responses in the order of the specification's table
      if (mode == READ_SLVERR) begin
        beat.resp = SLVERR;
        beat.data = '0;
      end else if (address >= PB_BASE) begin
        beat.resp = DECERR;
        beat.data = '0;
      end else if (refused) begin
        beat.resp = SLVERR;
        beat.data = '0;
      end else if (expected_resp.exists(int'(address[17:4]))) begin
        beat.resp = expected_resp[int'(address[17:4])];
      end

      if (mode == READ_ANY) begin
        beat.resp       = 2'bxx;
        beat.check_data = 1'b0;
      end
      beats.push_back(beat);
    end
  endfunction

  function automatic bit read_idle();
    return requests.size() == 0 && beats.size() == 0 && !arvalid;
  endfunction

  task automatic read_wait();
    while (!read_idle()) begin
      @(negedge clk);
    end
  endtask

  function automatic int reads_queued();
    return requests.size();
  endfunction

  // ==========================================================================
  // AR channel
  // ==========================================================================

  initial begin
    request_t request;

    forever begin
      @(negedge clk);
      if (ar_taken || stop) begin
        arvalid  = 1'b0;
        ar_taken = 1'b0;
      end
      if (!arvalid && !stop && requests.size() > 0) begin
        request = requests.pop_front();
        arid    = request.id;
        araddr  = request.addr;
        arlen   = request.len;
        arsize  = request.size;
        arburst = request.burst;
        arvalid = 1'b1;
      end
      #1;
      if (arvalid && arready && !stop) begin
        handshakes.push_back(cycle);
        ar_taken = 1'b1;
      end
    end
  end

  // ==========================================================================
  // R channel checker
  // ==========================================================================

  initial begin
    beat_t        beat;
    bit           stalled;
    logic [127:0] stalled_data;
    logic [1:0]   stalled_resp;
    logic         stalled_last;
    int           latency;

    stalled = 1'b0;
    forever begin
      @(negedge clk);
      rready = (rready_percent >= 100) || ($urandom_range(99, 0) < rready_percent);
      #1;
      if (stop) begin
        stalled = 1'b0;
        continue;
      end

      // a beat offered must stay until taken
      if (stalled) begin
        if (!rvalid || rdata !== stalled_data || rresp !== stalled_resp || rlast !== stalled_last) begin
          fail("R beat changed or withdrawn before it was taken");
        end
      end
      stalled = rvalid && !rready;
      stalled_data = rdata;
      stalled_resp = rresp;
      stalled_last = rlast;

      if (rvalid && rready) begin
        if (beats.size() == 0) begin
          fail("R beat with no read outstanding");
          continue;
        end
        beat = beats.pop_front();
        if (beat.first) begin
          bursts_seen++;
          if (handshakes.size() == 0) begin
            fail("R beat before its AR handshake");
          end else begin
            latency = int'(cycle - handshakes.pop_front());
            latency_last = latency;
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
          end
        end
        if (first_beat_cycle < 0) begin
          first_beat_cycle = cycle;
        end
        last_beat_cycle = cycle;
        beats_seen++;
        if (rresp == SLVERR) begin
          slverr_beats++;
        end
        if (rid !== beat.id) begin
          fail($sformatf("RID %0d, expected %0d", rid, beat.id));
        end
        if (rlast !== beat.last) begin
          fail($sformatf("RLAST %0d on a beat of line %0d, expected %0d", rlast, beat.line, beat.last));
        end
        if (!$isunknown(beat.resp) && rresp !== beat.resp) begin
          fail($sformatf("RRESP %0d for line %0d, expected %0d", rresp, beat.line, beat.resp));
        end
        if (beat.check_data && rdata !== beat.data) begin
          fail($sformatf("read of 0x%08h, ID %0d, RRESP %0d: expected 0x%032h, seen 0x%032h",
                         beat.address, beat.id, beat.resp, beat.data, rdata));
        end
      end
    end
  end

  // ==========================================================================
  // Write bursts
  // ==========================================================================

  // Sends one burst and waits for its response; resp is 2'bxx when the
  // burst was abandoned by a reset.
  task automatic write(input logic [31:0] addr, input logic [127:0] data [$],
                       input logic [15:0] strobes [$], output logic [1:0] resp,
                       input logic [1:0] burst = INCR, input logic [2:0] size = 3'd4,
                       input logic [3:0] id = 4'd0);
    int len;

    len  = data.size();
    resp = 2'bxx;
    write_aw_done = 1'b0;

    // address
    @(negedge clk);
    awid    = id;
    awaddr  = addr;
    awlen   = 8'(len - 1);
    awsize  = size;
    awburst = burst;
    awvalid = 1'b1;
    #1;
    while (!awready) begin
      @(negedge clk);
      if (stop) begin
        awvalid = 1'b0;
        return;
      end
      #1;
    end
    write_aw_done = 1'b1;
    @(negedge clk);
    awvalid = 1'b0;

    // data
    for (int i = 0; i < len; i++) begin
      while ((write_hold && i >= write_hold_beat) ||
             (write_gap_percent > 0 && $urandom_range(99, 0) < write_gap_percent)) begin
        wvalid = 1'b0;
        @(negedge clk);
        if (stop) return;
      end
      wdata  = data[i];
      wstrb  = (strobes.size() > i) ? strobes[i] : 16'hFFFF;
      wlast  = (i == len - 1);
      wvalid = 1'b1;
      #1;
      while (!wready) begin
        @(negedge clk);
        if (stop) begin
          wvalid = 1'b0;
          return;
        end
        #1;
      end
      @(negedge clk);
      wvalid = 1'b0;
      wlast  = 1'b0;
    end

    // response
    #1;
    while (!bvalid) begin
      @(negedge clk);
      if (stop) return;
      #1;
    end
    write_b_cycle = cycle;
    resp = bresp;
    if (bid !== id) begin
      fail($sformatf("BID %0d, expected %0d", bid, id));
    end
  endtask

  // Drops everything in flight, as a master reset with the slave does.
  task automatic abort();
    stop = 1'b1;
    requests.delete();
    beats.delete();
    handshakes.delete();
    arvalid  = 1'b0;
    awvalid  = 1'b0;
    wvalid   = 1'b0;
    wlast    = 1'b0;
    ar_taken = 1'b0;
  endtask

  task automatic resume();
    requests.delete();
    beats.delete();
    handshakes.delete();
    stop = 1'b0;
  endtask

endinterface
