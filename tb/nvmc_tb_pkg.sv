// ----------------------------------------------------------------------------
// nvmc_tb_pkg.sv : testbench code model, scoreboard and counters
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package nvmc_tb_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LINES      = 16384;
  localparam int PAGE_LINES = 512;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [1:0] FIXED = 2'b00;
  localparam logic [1:0] INCR  = 2'b01;
  localparam logic [1:0] WRAP  = 2'b10;

  localparam logic [31:0] PB_BASE = 32'h0004_0000;

  // read check modes
  localparam int READ_CHECK  = 0;
  localparam int READ_SLVERR = 1;
  localparam int READ_ANY    = 2;

  // register offsets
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

  // IRQ bits
  localparam int IRQ_PAGE_DONE = 0;
  localparam int IRQ_HARDFAIL  = 1;
  localparam int IRQ_REFUSED   = 2;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE   = 4'b0001;
  localparam logic [3:0] IR_MBIST    = 4'b0010;
  localparam logic [3:0] IR_RTEST    = 4'b0011;
  localparam logic [3:0] IR_LOGREAD  = 4'b0100;
  localparam logic [3:0] IR_STATUS   = 4'b0101;
  localparam logic [3:0] IR_BISTADDR = 4'b0110;
  localparam logic [3:0] IR_BYPASS   = 4'b1111;

  // ==========================================================================
  // Run state
  // ==========================================================================

  longint cycle;
  int     errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void check_equal(string what, logic [127:0] seen, logic [127:0] expected);
    if (seen !== expected) begin
      fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, expected, seen));
    end
  endfunction

  // ==========================================================================
  // BCH (44,32), t = 2, GF(2^6) with p(x) = x^6 + x + 1
  // ==========================================================================

  localparam logic [12:0] GENERATOR = 13'h1539;

  // The code functions below take no package state, so they stay out of line
  // and are not copied into every caller.

  function automatic int gf_mul(int a, int b);
    /* verilator no_inline_task */
    int product;

    product = 0;
    for (int i = 0; i < 6; i++) begin
      if (b & (1 << i)) begin
        product = product ^ (a << i);
      end
    end
    for (int i = 10; i >= 6; i--) begin
      if (product & (1 << i)) begin
        product = product ^ ('h43 << (i - 6));
      end
    end
    return product;
  endfunction

  function automatic int gf_power(int a, int n);
    /* verilator no_inline_task */
    int value;

    value = 1;
    for (int i = 0; i < n; i++) begin
      value = gf_mul(value, a);
    end
    return value;
  endfunction

  // exponent k of alpha^k = a, or -1 for zero
  function automatic int gf_log(int a);
    /* verilator no_inline_task */
    int value;

    value = 1;
    for (int k = 0; k < 63; k++) begin
      if (value == a) begin
        return k;
      end
      value = gf_mul(value, 2);
    end
    return -1;
  endfunction

  function automatic int gf_div(int a, int b);
    /* verilator no_inline_task */
    return gf_mul(a, gf_power(b, 62));
  endfunction

  // g(x) from its roots, the conjugates of alpha and alpha^3
  function automatic logic [12:0] generator_from_roots();
    /* verilator no_inline_task */
    int          poly [13];
    int          root;
    logic [12:0] result;

    for (int i = 0; i < 13; i++) begin
      poly[i] = 0;
    end
    poly[0] = 1;
    for (int r = 0; r < 12; r++) begin
      root = gf_power(2, (r < 6) ? (1 << r) : ((3 << (r - 6)) % 63));
      for (int i = 12; i > 0; i--) begin
        poly[i] = poly[i - 1] ^ gf_mul(poly[i], root);
      end
      poly[0] = gf_mul(poly[0], root);
    end
    for (int i = 0; i <= 12; i++) begin
      result[i] = (poly[i] == 1);
      if (poly[i] > 1) begin
        result = '0;
        break;
      end
    end
    return result;
  endfunction

  function automatic logic [43:0] bch_encode(logic [31:0] data);
    /* verilator no_inline_task */
    logic [11:0] remainder;
    logic        feedback;

    remainder = '0;
    for (int i = 31; i >= 0; i--) begin
      feedback  = data[i] ^ remainder[11];
      remainder = remainder << 1;
      if (feedback) begin
        remainder = remainder ^ GENERATOR[11:0];
      end
    end
    return {data, remainder};
  endfunction

  function automatic int syndrome(logic [43:0] word, int power);
    /* verilator no_inline_task */
    int x;
    int value;

    x     = gf_power(2, power);
    value = 0;
    for (int k = 43; k >= 0; k--) begin
      value = gf_mul(value, x) ^ int'(word[k]);
    end
    return value;
  endfunction

  // Returns 0 clean, 1 corrected, 2 uncorrectable; data is passed through
  // uncorrected when uncorrectable.
  function automatic int bch_decode(logic [43:0] word, output logic [31:0] data);
    /* verilator no_inline_task */
    int   s1;
    int   s3;
    int   sigma2;
    int   found;
    int   position [2];
    int   x;
    logic [43:0] fixed;

    s1    = syndrome(word, 1);
    s3    = syndrome(word, 3);
    data  = word[43:12];
    fixed = word;
    if (s1 == 0 && s3 == 0) begin
      return 0;
    end
    if (s1 == 0) begin
      return 2;
    end
    if (s3 == gf_mul(s1, gf_mul(s1, s1))) begin
      if (gf_log(s1) >= 44) begin
        return 2;
      end
      fixed[gf_log(s1)] = ~fixed[gf_log(s1)];
      data = fixed[43:12];
      return 1;
    end

    // locator x^2 + s1 x + sigma2, sigma2 = (s3 + s1^3) / s1
    sigma2 = gf_div(s3 ^ gf_mul(s1, gf_mul(s1, s1)), s1);
    found  = 0;
    x = 1;
    for (int k = 0; k < 63; k++) begin
      if (k > 0) x = gf_mul(x, 2);
      if ((gf_mul(x, x) ^ gf_mul(s1, x) ^ sigma2) == 0) begin
        if (found < 2) begin
          position[found] = k;
        end
        found++;
      end
    end
    if (found != 2 || position[0] >= 44 || position[1] >= 44) begin
      return 2;
    end
    fixed[position[0]] = ~fixed[position[0]];
    fixed[position[1]] = ~fixed[position[1]];
    data = fixed[43:12];
    return 1;
  endfunction

  function automatic logic [175:0] line_encode(logic [127:0] data);
    /* verilator no_inline_task */
    logic [175:0] line;

    for (int i = 0; i < 4; i++) begin
      line[44 * i +: 44] = bch_encode(data[32 * i +: 32]);
    end
    return line;
  endfunction

  // Decodes the four codewords; counts corrected and uncorrectable codewords.
  function automatic logic [127:0] line_decode(logic [175:0] line, output int corrected,
                                               output int uncorrectable);
    /* verilator no_inline_task */
    logic [127:0] data;
    logic [31:0]  word;
    int           status;

    corrected     = 0;
    uncorrectable = 0;
    for (int i = 0; i < 4; i++) begin
      status = bch_decode(line[44 * i +: 44], word);
      data[32 * i +: 32] = word;
      if (status == 1) corrected++;
      if (status == 2) uncorrectable++;
    end
    return data;
  endfunction

  // Line bit of data bit j (0..127) of a line
  function automatic int data_bit_position(int j);
    return 44 * (j / 32) + 12 + (j % 32);
  endfunction

  // Vectors of the reference model, where present, are checked as well; the
  // bench does not need them.
  function automatic void bch_vector_test(string path);
    int          file;
    int          fields;
    int          count;
    int          status;
    int          expected_status;
    string       text;
    logic [31:0] data;
    logic [43:0] codeword;
    logic [43:0] error;
    logic [31:0] corrected;
    logic [31:0] decoded;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("NOTE %s not found, code checked against its definition only", path);
      return;
    end
    count = 0;
    while ($fgets(text, file) > 0) begin
      if (text.len() < 2 || text.substr(0, 1) == "//") continue;
      fields = $sscanf(text, "%h %h %h %h %d", data, codeword, error, corrected, expected_status);
      if (fields != 5) continue;
      count++;
      if (bch_encode(data) !== codeword) begin
        fail($sformatf("bench BCH encoder: data 0x%08h gives 0x%011h, vector 0x%011h", data, bch_encode(data), codeword));
      end
      status = bch_decode(codeword ^ error, decoded);
      if (status != expected_status || decoded !== corrected) begin
        fail($sformatf("bench BCH decoder: 0x%011h gives status %0d data 0x%08h, vector %0d 0x%08h",
                       codeword ^ error, status, decoded, expected_status, corrected));
      end
    end
    $fclose(file);
    $display("bench BCH code checked against %0d reference vectors", count);
  endfunction

  // Encoder and decoder checks against the definition of the code
  function automatic void bch_self_test();
    logic [31:0]  data;
    logic [31:0]  decoded;
    logic [43:0]  word;
    logic [43:0]  bad;
    int           status;
    int           a;
    int           b;

    if (generator_from_roots() !== GENERATOR) begin
      fail($sformatf("bench BCH generator 0x%0h differs from m1(x) m3(x)", generator_from_roots()));
    end
    if (bch_encode('0) !== '0) begin
      fail("bench BCH encoder: zero data must give the zero codeword");
    end
    for (int n = 0; n < 40; n++) begin
      data = $urandom;
      word = bch_encode(data);
      if (syndrome(word, 1) != 0 || syndrome(word, 3) != 0) begin
        fail("bench BCH encoder gives a word with nonzero syndromes");
      end
      a = $urandom_range(43, 0);
      b = (a + 1 + $urandom_range(42, 0)) % 44;
      bad = word;
      bad[a] = ~bad[a];
      status = bch_decode(bad, decoded);
      if (status != 1 || decoded !== data) begin
        fail("bench BCH decoder misses a single error");
      end
      bad[b] = ~bad[b];
      status = bch_decode(bad, decoded);
      if (status != 1 || decoded !== data) begin
        fail("bench BCH decoder misses a double error");
      end
    end
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // data expected from a read of each array line, and the response where
  // it is not OKAY
  logic [127:0] expected_line [LINES];
  logic [1:0]   expected_resp [int];

  // page buffer contents written by the bench
  logic [127:0] buffer_line [2][PAGE_LINES];

  function automatic void scoreboard_clear();
    for (int n = 0; n < LINES; n++) begin
      expected_line[n] = '0;
    end
    expected_resp.delete();
    for (int h = 0; h < 2; h++) begin
      for (int l = 0; l < PAGE_LINES; l++) begin
        buffer_line[h][l] = '0;
      end
    end
  endfunction

  function automatic logic [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [31:0] page_buffer_address(int half, int line);
    return PB_BASE + 32'(half) * 32'h2000 + 32'(line) * 32'h10;
  endfunction

  function automatic logic [31:0] array_address(int line);
    return 32'(line) * 32'h10;
  endfunction

  // Address of beat i of an AXI burst
  function automatic logic [31:0] beat_address(logic [31:0] start, int len, logic [2:0] size,
                                               logic [1:0] burst, int beat);
    /* verilator no_inline_task */
    logic [31:0] bytes;
    logic [31:0] aligned;
    logic [31:0] wrap_size;
    logic [31:0] lower;
    logic [31:0] address;

    bytes   = 32'd1 << size;
    aligned = start & ~(bytes - 1);
    if (burst == FIXED || beat == 0) begin
      return start;
    end
    address = aligned + bytes * 32'(beat);
    if (burst == WRAP) begin
      wrap_size = bytes * 32'(len);
      lower     = start & ~(wrap_size - 1);
      address   = lower + ((aligned + bytes * 32'(beat) - lower) % wrap_size);
    end
    return address;
  endfunction

  // ==========================================================================
  // RRAM test log model
  // ==========================================================================

  // A cell fault as the bank model takes it: stuck at `value` when `pulses`
  // is 0, else weak, switching after `pulses` pulses at ilim code `level` or
  // above.
  typedef struct {
    int   bank;
    int   line;
    int   bit_index;
    logic value;
    int   pulses;
    int   level;
  } cell_fault_t;

  typedef cell_fault_t fault_list_t [$];
  typedef logic [31:0] log_list_t [$];

  // default ilim code, which every slice of an RRAM test pulse carries
  localparam int TEST_ILIM = 4;

  function automatic logic [31:0] log_entry(int element, int bit_index, int bank, int line);
    return {1'b1, 6'd0, 3'(element), 8'(bit_index), 2'(bank), 12'(line)};
  endfunction

  // Entries of a March C- over bank lines 0 to lines - 1 of the enabled
  // banks, with every weak cell at 0 before the run and every cell not
  // listed good. Elements: w0 up, (r0 w1) up, (r1 w0) up, (r0 w1) down,
  // (r1 w0) down, r0 up.
  function automatic log_list_t march_log(fault_list_t faults, logic [3:0] banks, int lines);
    /* verilator no_inline_task */
    log_list_t entries;
    logic      cell_value [$];
    int        taken [$];
    int        line;
    int        lowest;
    logic      read_value;
    int        write_value;

    foreach (faults[i]) begin
      cell_value.push_back((faults[i].pulses == 0) ? faults[i].value : 1'b0);
      taken.push_back(0);
    end

    for (int element = 0; element < 6; element++) begin
      read_value  = (element == 2 || element == 4);
      write_value = (element == 5) ? -1 : (element % 2);
      for (int k = 0; k < lines; k++) begin
        line = (element == 3 || element == 4) ? lines - 1 - k : k;
        for (int bank = 0; bank < 4; bank++) begin
          if (!banks[bank]) continue;

          // read, logging the lowest failing bit
          lowest = -1;
          if (element > 0) begin
            foreach (faults[i]) begin
              if (faults[i].bank == bank && faults[i].line == line && cell_value[i] != read_value &&
                  (lowest < 0 || faults[i].bit_index < lowest)) begin
                lowest = faults[i].bit_index;
              end
            end
          end
          if (lowest >= 0) entries.push_back(log_entry(element, lowest, bank, line));

          // write; a pulse on a cell already at its target does not count
          if (write_value < 0) continue;
          foreach (faults[i]) begin
            if (faults[i].bank != bank || faults[i].line != line || faults[i].pulses == 0) continue;
            if (cell_value[i] == 1'(write_value) || TEST_ILIM < faults[i].level) continue;
            taken[i]++;
            if (taken[i] >= faults[i].pulses) begin
              cell_value[i] = 1'(write_value);
              taken[i]      = 0;
            end
          end
        end
      end
    end
    return entries;
  endfunction

endpackage
