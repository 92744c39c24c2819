// ----------------------------------------------------------------------------
// nvmc_bch_decoder.sv : (44,32) BCH decoder, two error correcting
// ----------------------------------------------------------------------------

module nvmc_bch_decoder (
  input  logic        clk,
  input  logic        rst_a_n,
  input  logic [43:0] codeword,
  input  logic        bypass,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // ==========================================================================
  // GF(2^6) arithmetic, p(x) = x^6 + x + 1
  // ==========================================================================

  function automatic logic [5:0] gf_mul(input logic [5:0] a, input logic [5:0] b);
    logic [5:0] product;
    logic [5:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 6; i++) begin
      product = product ^ (shifted & {6{b[i]}});
      shifted = {shifted[4:0], 1'b0} ^ {4'b0000, shifted[5], shifted[5]};
    end
    return product;
  endfunction

  // alpha^(step*k) for the 44 bit positions
  function automatic logic [43:0][5:0] power_table(input int step);
    logic [43:0][5:0] table_out;
    logic [5:0]       alpha_step;
    logic [5:0]       power;
    alpha_step = 6'b000001;
    for (int i = 0; i < step; i++) begin
      alpha_step = gf_mul(alpha_step, 6'b000010);
    end
    power = 6'b000001;
    for (int k = 0; k < 44; k++) begin
      table_out[k] = power;
      power = gf_mul(power, alpha_step);
    end
    return table_out;
  endfunction

  // inverse of 0 is taken as 0
  function automatic logic [63:0][5:0] inverse_table();
    logic [63:0][5:0] table_out;
    table_out = '0;
    for (int a = 1; a < 64; a++) begin
      for (int b = 1; b < 64; b++) begin
        if (gf_mul(6'(a), 6'(b)) == 6'b000001) begin
          table_out[a] = 6'(b);
        end
      end
    end
    return table_out;
  endfunction

  localparam logic [43:0][5:0] POWER1  = power_table(1);
  localparam logic [43:0][5:0] POWER2  = power_table(2);
  localparam logic [43:0][5:0] POWER3  = power_table(3);
  localparam logic [63:0][5:0] INVERSE = inverse_table();

  // ==========================================================================
  // Stage 1: syndromes and locator
  // ==========================================================================

  logic [5:0]  syndrome1;
  logic [5:0]  syndrome3;
  logic [5:0]  sigma2;
  logic [5:0]  s1_q;
  logic [5:0]  s3_q;
  logic [5:0]  sigma2_q;
  logic [31:0] data_q;
  logic        bypass_q;

  always_comb begin
    syndrome1 = '0;
    syndrome3 = '0;
    for (int k = 0; k < 44; k++) begin
      syndrome1 = syndrome1 ^ (POWER1[k] & {6{codeword[k]}});
      syndrome3 = syndrome3 ^ (POWER3[k] & {6{codeword[k]}});
    end
  end

  // Error locations X satisfy X^2 + S1*X + sigma2 = 0. It is formed here
  // rather than in stage 2, which holds the longer search.
  assign sigma2 = gf_mul(syndrome3, INVERSE[syndrome1]) ^ gf_mul(syndrome1, syndrome1);

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      s1_q     <= '0;
      s3_q     <= '0;
      sigma2_q <= '0;
      data_q   <= '0;
      bypass_q <= 1'b0;
    end else begin
      s1_q     <= syndrome1;
      s3_q     <= syndrome3;
      sigma2_q <= sigma2;
      data_q   <= codeword[43:12];
      bypass_q <= bypass;
    end
  end

  // ==========================================================================
  // Stage 2: locate and correct
  // ==========================================================================

  logic [43:0] root;
  logic        any_root;
  logic        odd_roots;
  logic        no_error;
  logic        single;
  logic        failed;

  always_comb begin
    for (int k = 0; k < 44; k++) begin
      root[k] = (gf_mul(s1_q, POWER1[k]) ^ sigma2_q) == POWER2[k];
    end
  end

  // The locator has at most two roots, so their parity separates one
  // root from two. With one error sigma2 is 0 and the second root is
  // X = 0, which is no bit position.
  assign any_root  = |root;
  assign odd_roots = ^root;
  assign no_error  = (s1_q == '0) && (s3_q == '0);
  assign single    = sigma2_q == '0;
  assign failed    = !no_error && ((s1_q == '0) || (single ? !odd_roots : (odd_roots || !any_root)));

  assign data          = (bypass_q || failed) ? data_q : (data_q ^ root[43:12]);
  assign corrected     = !bypass_q && !no_error && !failed;
  assign uncorrectable = !bypass_q && failed;

endmodule
