// ----------------------------------------------------------------------------
// nvmc_axi_slave.sv : AXI4 data slave, array reads and page loads
// ----------------------------------------------------------------------------

module nvmc_axi_slave (
  input  logic         clk,
  input  logic         rst_a_n,

  // AXI4 slave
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

  // page buffer
  output logic         hw_valid,
  output logic         hw_half,
  output logic [8:0]   hw_line,
  output logic [127:0] hw_data,
  output logic [15:0]  hw_strb,
  output logic         aw_check,
  output logic         aw_check_half,
  input  logic         aw_refuse,
  output logic [1:0]   wr_open,
  output logic         wr_done,
  output logic         wr_done_half,
  output logic         axi_busy,
  output logic         axi_handshake,
  input  logic         test_active,

  // read path
  output logic         ln_valid,
  output logic [13:0]  ln_addr,
  input  logic         ln_ready,
  input  logic         ret_valid,
  input  logic [127:0] ret_data,
  input  logic         ret_err
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [1:0] BURST_WRAP = 2'b10;

  // Storage for returned beats: the R register and FIFO_DEPTH entries. A beat
  // is issued only while at most FIFO_DEPTH - 1 beats are unanswered, so every
  // beat in the read pipeline has a place when it arrives. A beat is handed
  // over eight cycles after its issue, so nine entries keep one beat per cycle
  // with rready held high.
  localparam int FIFO_DEPTH = 9;

  // beats issued and not yet returned: two in the request queue of the read
  // path and six from its grant to the return
  localparam int TAG_DEPTH = 8;

  // ==========================================================================
  // Burst decoding
  // ==========================================================================

  // response of a whole burst, judged at its address handshake
  function automatic logic [1:0] burst_response(input logic test_owned,
                                                input logic in_window,
                                                input logic [1:0] burst,
                                                input logic [2:0] size,
                                                input logic [7:0] len);
    logic legal;
    legal = (burst == BURST_INCR) || ((burst == BURST_WRAP) && ((len == 8'd1) || (len == 8'd3) || (len == 8'd7) || (len == 8'd15)));
    legal = legal && (size <= 3'd4);
    if (test_owned) begin
      return RESP_SLVERR;
    end
    if (!in_window) begin
      return RESP_DECERR;
    end
    if (!legal) begin
      return RESP_SLVERR;
    end
    return RESP_OKAY;
  endfunction

  // low address bits below one transfer
  function automatic logic [3:0] size_mask(input logic [2:0] size);
    logic [4:0] step;
    step = 5'd1 << size;
    return 4'(step - 5'd1);
  endfunction

  // address bits that wrap, zero for INCR
  function automatic logic [7:0] wrap_mask(input logic [1:0] burst,
                                           input logic [2:0] size,
                                           input logic [3:0] len);
    logic [7:0] span;
    span = ({4'd0, len} << size) | {4'd0, size_mask(size)};
    return (burst == BURST_WRAP) ? span : 8'd0;
  endfunction

  // address of the next beat
  function automatic logic [17:0] next_address(input logic [17:0] address,
                                               input logic [3:0]  low_mask,
                                               input logic [7:0]  wrapping);
    logic [17:0] stepped;
    stepped = (address | {14'd0, low_mask}) + 18'd1;
    if (wrapping == 8'd0) begin
      return stepped;
    end
    return (address & ~{10'd0, wrapping}) | (stepped & {10'd0, wrapping});
  endfunction

  // ==========================================================================
  // Read address: pending AR and beat issue
  // ==========================================================================

  logic        ar_ready_q;
  logic        ar_fire;
  logic        pend_valid;
  logic [3:0]  pend_id;
  logic [17:0] pend_addr;
  logic [7:0]  pend_len;
  logic [3:0]  pend_low_mask;
  logic [7:0]  pend_wrap_mask;
  logic [1:0]  pend_resp;
  logic [1:0]  ar_resp;

  // current burst, address of the beat last loaded into the slot
  logic [3:0]  burst_id;
  logic [17:0] burst_addr;
  logic [7:0]  burst_left;
  logic        burst_more;
  logic [3:0]  burst_low_mask;
  logic [7:0]  burst_wrap_mask;
  logic [1:0]  burst_resp;

  // issue slot
  logic        slot_valid;
  logic        slot_real;
  logic        slot_last;
  logic [3:0]  slot_id;
  logic [1:0]  slot_resp;
  logic        slot_fire;
  logic        slot_load;
  logic        credit_ok;
  logic [3:0]  unanswered;
  logic [3:0]  lines_open;

  // next burst source
  logic        take_next_burst;
  logic        take_pending;
  logic        take_ar;
  logic [3:0]  new_id;
  logic [17:0] new_addr;
  logic [7:0]  new_len;
  logic [3:0]  new_low_mask;
  logic [7:0]  new_wrap_mask;
  logic [1:0]  new_resp;
  logic [17:0] continue_addr;

  assign s_axi_arready = ar_ready_q;
  assign ar_fire       = s_axi_arvalid && ar_ready_q;
  assign ar_resp       = burst_response(test_active, s_axi_araddr[31:18] == 14'd0, s_axi_arburst, s_axi_arsize, s_axi_arlen);

  // An error beat waits until every line read ahead of it has returned, so
  // that beats arrive in issue order.
  assign slot_fire = slot_valid && (slot_real ? ln_ready : (lines_open == '0));
  assign credit_ok = unanswered <= 4'(FIFO_DEPTH - 1);
  assign slot_load = (!slot_valid || slot_fire) && credit_ok;

  assign take_next_burst = slot_load && !burst_more;
  assign take_pending    = take_next_burst && pend_valid;
  assign take_ar         = take_next_burst && !pend_valid && ar_fire;

  assign new_id        = pend_valid ? pend_id : s_axi_arid;
  assign new_addr      = pend_valid ? pend_addr : s_axi_araddr[17:0];
  assign new_len       = pend_valid ? pend_len : s_axi_arlen;
  assign new_low_mask  = pend_valid ? pend_low_mask : size_mask(s_axi_arsize);
  assign new_wrap_mask = pend_valid ? pend_wrap_mask : wrap_mask(s_axi_arburst, s_axi_arsize, s_axi_arlen[3:0]);
  assign new_resp      = pend_valid ? pend_resp : ar_resp;

  assign continue_addr = next_address(burst_addr, burst_low_mask, burst_wrap_mask);

  // pending AR
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      ar_ready_q     <= 1'b0;
      pend_valid     <= 1'b0;
      pend_id        <= '0;
      pend_addr      <= '0;
      pend_len       <= '0;
      pend_low_mask  <= '0;
      pend_wrap_mask <= '0;
      pend_resp      <= '0;
    end else begin
      if (ar_fire && !take_ar) begin
        pend_valid     <= 1'b1;
        pend_id        <= s_axi_arid;
        pend_addr      <= s_axi_araddr[17:0];
        pend_len       <= s_axi_arlen;
        pend_low_mask  <= size_mask(s_axi_arsize);
        pend_wrap_mask <= wrap_mask(s_axi_arburst, s_axi_arsize, s_axi_arlen[3:0]);
        pend_resp      <= ar_resp;
        ar_ready_q     <= 1'b0;
      end else if (take_pending) begin
        pend_valid     <= 1'b0;
        ar_ready_q     <= 1'b1;
      end else begin
        ar_ready_q     <= !pend_valid;
      end
    end
  end

  // burst and slot
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      burst_id        <= '0;
      burst_addr      <= '0;
      burst_left      <= '0;
      burst_more      <= 1'b0;
      burst_low_mask  <= '0;
      burst_wrap_mask <= '0;
      burst_resp      <= '0;
      slot_valid      <= 1'b0;
      slot_real       <= 1'b0;
      slot_last       <= 1'b0;
      slot_id         <= '0;
      slot_resp       <= '0;
      ln_addr         <= '0;
    end else begin
      if (slot_load && burst_more) begin
        burst_addr <= continue_addr;
        burst_left <= burst_left - 8'd1;
        burst_more <= burst_left != 8'd1;
        slot_valid <= 1'b1;
        slot_real  <= burst_resp == RESP_OKAY;
        slot_last  <= burst_left == 8'd1;
        slot_id    <= burst_id;
        slot_resp  <= burst_resp;
        ln_addr    <= continue_addr[17:4];
      end else if (take_pending || take_ar) begin
        burst_id        <= new_id;
        burst_addr      <= new_addr;
        burst_left      <= new_len;
        burst_more      <= new_len != 8'd0;
        burst_low_mask  <= new_low_mask;
        burst_wrap_mask <= new_wrap_mask;
        burst_resp      <= new_resp;
        slot_valid      <= 1'b1;
        slot_real       <= new_resp == RESP_OKAY;
        slot_last       <= new_len == 8'd0;
        slot_id         <= new_id;
        slot_resp       <= new_resp;
        ln_addr         <= new_addr[17:4];
      end else if (slot_fire) begin
        slot_valid <= 1'b0;
        slot_real  <= 1'b0;
      end
    end
  end

  assign ln_valid = slot_real;

  // ==========================================================================
  // Beat tags, issue to arrival
  // ==========================================================================

  // A line read returns on ret_valid after a variable wait in the read path,
  // and an error beat arrives in the cycle after its issue.
  typedef struct packed {
    logic       real_line;
    logic       last;
    logic [3:0] id;
    logic [1:0] resp;
  } tag_t;

  localparam int TAG_BITS = $clog2(TAG_DEPTH);

  tag_t                tag_q [TAG_DEPTH];
  tag_t                tag_in;
  tag_t                tag_head;
  logic [TAG_BITS-1:0] tag_rd;
  logic [TAG_BITS-1:0] tag_wr;
  logic [TAG_BITS:0]   tag_count;
  logic                tag_pop;
  logic                line_fire;

  assign tag_in.real_line = slot_real;
  assign tag_in.last      = slot_last;
  assign tag_in.id        = slot_id;
  assign tag_in.resp      = slot_resp;

  assign tag_head  = tag_q[tag_rd];
  assign tag_pop   = (tag_count != '0) && (tag_head.real_line ? ret_valid : 1'b1);
  assign line_fire = slot_fire && slot_real;

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      tag_rd    <= '0;
      tag_wr    <= '0;
      tag_count <= '0;
      for (int i = 0; i < TAG_DEPTH; i++) begin
        tag_q[i] <= '0;
      end
    end else begin
      if (slot_fire) begin
        tag_q[tag_wr] <= tag_in;
        tag_wr        <= tag_wr + 1'b1;
      end
      if (tag_pop) begin
        tag_rd <= tag_rd + 1'b1;
      end
      tag_count <= tag_count + {{TAG_BITS{1'b0}}, slot_fire} - {{TAG_BITS{1'b0}}, tag_pop};
    end
  end

  // line reads not yet returned
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      lines_open <= '0;
    end else begin
      lines_open <= lines_open + {3'd0, line_fire} - {3'd0, ret_valid};
    end
  end

  // ==========================================================================
  // R channel: output register and FIFO
  // ==========================================================================

  typedef struct packed {
    logic [127:0] data;
    logic [1:0]   resp;
    logic         last;
    logic [3:0]   id;
  } beat_t;

  localparam int BEAT_BITS       = $bits(beat_t);
  localparam int FIFO_COUNT_BITS = $clog2(FIFO_DEPTH + 1);

  // The read side is kept in one copy per slice of the beat (135 = 5 x 27
  // bits), so that no select register drives more than about 30 loads and
  // rready meets only one gate before each copy. The copies hold the same
  // value, and each is fed back from its own output so that synthesis does not
  // merge them.
  localparam int SLICES     = 5;
  localparam int SLICE_BITS = BEAT_BITS / SLICES;
  localparam int DATA_LOW   = BEAT_BITS - 128;

  logic                       arrive;
  beat_t                      arrive_beat;
  beat_t                      fifo_q [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0]      fifo_line_q;
  logic [FIFO_DEPTH-1:0]      fifo_tail;
  logic [FIFO_COUNT_BITS-1:0] fifo_count;
  logic                       fifo_empty;
  logic                       fifo_last_entry;
  logic                       fifo_push;
  logic                       fifo_pop;
  logic [FIFO_DEPTH-1:0]      slice_head_q [SLICES];
  logic [SLICES-1:0]          slice_empty_q;
  logic [SLICES-1:0]          slice_valid_q;
  logic                       r_valid_q;
  beat_t                      r_beat_q;
  logic                       r_pop;
  logic                       r_load;

  // The returned line is taken ungated, even for an error beat, to keep the
  // decoder output one gate from the FIFO. Error beats are cleared on the read
  // side instead, by the real-line bit of each entry.
  assign arrive           = tag_pop;
  assign arrive_beat.data = ret_data;
  assign arrive_beat.resp = tag_head.real_line ? (ret_err ? RESP_SLVERR : RESP_OKAY) : tag_head.resp;
  assign arrive_beat.last = tag_head.last;
  assign arrive_beat.id   = tag_head.id;

  function automatic logic [FIFO_DEPTH-1:0] fifo_rotate(input logic [FIFO_DEPTH-1:0] pointer);
    return {pointer[FIFO_DEPTH-2:0], pointer[FIFO_DEPTH-1]};
  endfunction

  assign fifo_empty      = fifo_count == '0;
  assign fifo_last_entry = fifo_count == FIFO_COUNT_BITS'(1);
  assign r_pop           = r_valid_q && s_axi_rready;
  assign r_load          = !r_valid_q || s_axi_rready;
  assign fifo_pop        = r_load && !fifo_empty;
  assign fifo_push       = arrive && !(r_load && fifo_empty);

  // FIFO write
  // Every arriving beat is written at the tail, and the tail moves only on a
  // push. This keeps rready out of the write enables of the 1,215 entry bits.
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      fifo_tail   <= FIFO_DEPTH'(1);
      fifo_count  <= '0;
      fifo_line_q <= '0;
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        fifo_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        if (arrive && fifo_tail[i]) begin
          fifo_q[i]      <= arrive_beat;
          fifo_line_q[i] <= tag_head.real_line;
        end
      end
      if (fifo_push) begin
        fifo_tail <= fifo_rotate(fifo_tail);
      end
      fifo_count <= fifo_count + FIFO_COUNT_BITS'(fifo_push) - FIFO_COUNT_BITS'(fifo_pop);
    end
  end

  // R valid
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      r_valid_q <= 1'b0;
    end else if (r_load) begin
      r_valid_q <= !fifo_empty || arrive;
    end
  end

  // Read select and R register, by slice
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int LOW = s * SLICE_BITS;

    logic [SLICE_BITS-1:0] stored;
    logic [SLICE_BITS-1:0] arrive_select;
    logic [FIFO_DEPTH-1:0] line_head;
    logic                  slice_ready;
    logic                  slice_pop;
    logic                  slice_push;
    logic                  take_arrive;
    logic                  take_line;
    logic                  keep;

    // Data bits of an error beat read zero. Both selects are ANDed with
    // register-derived real-line flags, never with the returned line.
    assign line_head = slice_head_q[s] & fifo_line_q;
    assign take_line = take_arrive && tag_head.real_line;

    always_comb begin
      stored = '0;
      for (int b = 0; b < SLICE_BITS; b++) begin
        for (int i = 0; i < FIFO_DEPTH; i++) begin
          stored[b] = stored[b] | (fifo_q[i][LOW + b] & ((LOW + b >= DATA_LOW) ? line_head[i] : slice_head_q[s][i]));
        end
        arrive_select[b] = (LOW + b >= DATA_LOW) ? take_line : take_arrive;
      end
    end

    assign slice_ready = !slice_valid_q[s] || s_axi_rready;
    assign slice_pop   = slice_ready && !slice_empty_q[s];
    assign slice_push  = arrive && !(slice_ready && slice_empty_q[s]);
    assign take_arrive = slice_ready && slice_empty_q[s] && arrive;
    assign keep        = !(take_arrive || slice_pop);

    always_ff @(posedge clk or negedge rst_a_n) begin
      if (!rst_a_n) begin
        slice_head_q[s]  <= FIFO_DEPTH'(1);
        slice_empty_q[s] <= 1'b1;
        slice_valid_q[s] <= 1'b0;
      end else begin
        if (slice_pop) begin
          slice_head_q[s] <= fifo_rotate(slice_head_q[s]);
        end
        slice_empty_q[s] <= (slice_empty_q[s] || (fifo_last_entry && slice_pop)) && !slice_push;
        if (slice_ready) begin
          slice_valid_q[s] <= !slice_empty_q[s] || arrive;
        end
      end
    end

    // The load enable is written as an AND-OR with the hold term, so that the
    // returned line passes one gate level and no enable multiplexer.
    always_ff @(posedge clk or negedge rst_a_n) begin
      if (!rst_a_n) begin
        r_beat_q[LOW +: SLICE_BITS] <= '0;
      end else begin
        r_beat_q[LOW +: SLICE_BITS] <= (arrive_beat[LOW +: SLICE_BITS] & arrive_select)
                                     | (stored & {SLICE_BITS{slice_pop}})
                                     | (r_beat_q[LOW +: SLICE_BITS] & {SLICE_BITS{keep}});
      end
    end
  end

  assign s_axi_rvalid = r_valid_q;
  assign s_axi_rdata  = r_beat_q.data;
  assign s_axi_rresp  = r_beat_q.resp;
  assign s_axi_rlast  = r_beat_q.last;
  assign s_axi_rid    = r_beat_q.id;

  // beats issued and not yet handed over
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      unanswered <= '0;
    end else begin
      unanswered <= unanswered + {3'd0, slot_fire} - {3'd0, r_pop};
    end
  end

  // ==========================================================================
  // Write channel
  // ==========================================================================

  typedef enum logic [1:0] {
    W_IDLE = 2'd0,
    W_DATA = 2'd1,
    W_RESP = 2'd2
  } write_state_t;

  write_state_t w_state;
  logic         aw_ready_q;
  logic         aw_fire;
  logic         w_fire;
  logic [1:0]   aw_resp;
  logic [3:0]   w_id;
  logic [17:0]  w_addr;
  logic         w_half;
  logic [3:0]   w_low_mask;
  logic [7:0]   w_wrap_mask;
  logic [1:0]   w_resp;
  logic         w_write;
  logic         w_ready_q;
  logic         b_valid_q;
  logic         b_fire;

  assign s_axi_awready = aw_ready_q;
  assign s_axi_wready  = w_ready_q;
  assign s_axi_bvalid  = b_valid_q;
  assign s_axi_bid     = w_id;
  assign s_axi_bresp   = w_resp;

  assign aw_fire       = s_axi_awvalid && aw_ready_q;
  assign w_fire        = s_axi_wvalid && w_ready_q;
  assign b_fire        = b_valid_q && s_axi_bready;
  assign aw_check      = aw_fire;
  assign aw_check_half = s_axi_awaddr[13];
  assign aw_resp       = burst_response(test_active, s_axi_awaddr[31:14] == 18'h00010, s_axi_awburst, s_axi_awsize, s_axi_awlen);

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      w_state      <= W_IDLE;
      aw_ready_q   <= 1'b0;
      w_ready_q    <= 1'b0;
      b_valid_q    <= 1'b0;
      w_id         <= '0;
      w_addr       <= '0;
      w_half       <= 1'b0;
      w_low_mask   <= '0;
      w_wrap_mask  <= '0;
      w_resp       <= '0;
      w_write      <= 1'b0;
      wr_open      <= '0;
      wr_done      <= 1'b0;
      wr_done_half <= 1'b0;
    end else begin
      wr_done <= 1'b0;
      case (w_state)
        W_IDLE: begin
          aw_ready_q <= 1'b1;
          if (aw_fire) begin
            w_state     <= W_DATA;
            aw_ready_q  <= 1'b0;
            w_ready_q   <= 1'b1;
            w_id        <= s_axi_awid;
            w_addr      <= s_axi_awaddr[17:0];
            // The half is kept from the handshake, since the address is
            // stepped past the last beat before the response.
            w_half      <= s_axi_awaddr[13];
            w_low_mask  <= size_mask(s_axi_awsize);
            w_wrap_mask <= wrap_mask(s_axi_awburst, s_axi_awsize, s_axi_awlen[3:0]);
            if ((aw_resp == RESP_OKAY) && aw_refuse) begin
              w_resp  <= RESP_SLVERR;
              w_write <= 1'b0;
            end else begin
              w_resp  <= aw_resp;
              w_write <= aw_resp == RESP_OKAY;
            end
            if ((aw_resp == RESP_OKAY) && !aw_refuse) begin
              wr_open[s_axi_awaddr[13]] <= 1'b1;
            end
          end
        end
        W_DATA: begin
          if (w_fire) begin
            w_addr <= next_address(w_addr, w_low_mask, w_wrap_mask);
            if (s_axi_wlast) begin
              w_state   <= W_RESP;
              w_ready_q <= 1'b0;
              b_valid_q <= 1'b1;
            end
          end
        end
        default: begin
          if (b_fire) begin
            w_state      <= W_IDLE;
            b_valid_q    <= 1'b0;
            aw_ready_q   <= 1'b1;
            wr_open      <= '0;
            wr_done      <= w_write;
            wr_done_half <= w_half;
          end
        end
      endcase
    end
  end

  // one beat to the page buffer, a cycle after its handshake
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      hw_valid <= 1'b0;
      hw_half  <= 1'b0;
      hw_line  <= '0;
      hw_data  <= '0;
      hw_strb  <= '0;
    end else begin
      hw_valid <= w_fire && w_write;
      if (w_fire && w_write) begin
        hw_half <= w_half;
        hw_line <= w_addr[12:4];
        hw_data <= s_axi_wdata;
        hw_strb <= s_axi_wstrb;
      end
    end
  end

  // ==========================================================================
  // Activity for the page buffer
  // ==========================================================================

  assign axi_handshake = aw_fire || ar_fire;
  assign axi_busy      = pend_valid || burst_more || slot_valid || (unanswered != '0) || (w_state != W_IDLE);

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Every check waits for reset, because registers start at random values in
  // simulation.

  // a returned line always belongs to the oldest tag
  assert property (@(posedge clk) disable iff (!rst_a_n)
    !ret_valid || ((tag_count != '0) && tag_head.real_line));

  // the issue credit keeps the FIFO from overflowing, and the tags fit
  assert property (@(posedge clk) disable iff (!rst_a_n)
    !(fifo_push && !fifo_pop && (fifo_count == FIFO_COUNT_BITS'(FIFO_DEPTH))));
  assert property (@(posedge clk) disable iff (!rst_a_n)
    !(slot_fire && !tag_pop && (tag_count == (TAG_BITS + 1)'(TAG_DEPTH))));

  // error beats carry no data
  assert property (@(posedge clk) disable iff (!rst_a_n)
    !(r_valid_q && (r_beat_q.resp == RESP_DECERR) && (r_beat_q.data != '0)));

  // copies of the read select agree
  for (genvar s = 0; s < SLICES; s++) begin : g_slice_check
    assert property (@(posedge clk) disable iff (!rst_a_n)
      $onehot(slice_head_q[s]) && (slice_head_q[s] == slice_head_q[0]) && (slice_empty_q[s] == fifo_empty)
      && (slice_valid_q[s] == r_valid_q));
  end

endmodule
