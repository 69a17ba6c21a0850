// ===========================================================================
// kf_fma.sv : four-stage FP32 fused multiply-add
// ===========================================================================

module kf_fma (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic        out_valid,
  output logic [31:0] result
);

  // ===========================================================================
  // Stage 1, operand decode, partial products and exponents
  // ===========================================================================

  logic       a_zero;
  logic       b_zero;
  logic       c_zero;
  logic       a_inf;
  logic       b_inf;
  logic       c_inf;
  logic       a_nan;
  logic       b_nan;
  logic       c_nan;
  logic       product_sign;
  logic       product_zero;
  logic       product_inf;
  logic       special_nan;
  logic       special_inf;
  logic       special_sign;
  logic       zero_negative;

  // Subnormal operands count as zeros of their sign.
  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign c_zero = c[30:23] == 8'd0;
  assign a_inf  = (a[30:23] == 8'hFF) && (a[22:0] == 23'd0);
  assign b_inf  = (b[30:23] == 8'hFF) && (b[22:0] == 23'd0);
  assign c_inf  = (c[30:23] == 8'hFF) && (c[22:0] == 23'd0);
  assign a_nan  = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan  = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);
  assign c_nan  = (c[30:23] == 8'hFF) && (c[22:0] != 23'd0);

  assign product_sign  = a[31] ^ b[31];
  assign product_zero  = a_zero | b_zero;
  assign product_inf   = a_inf | b_inf;
  assign special_nan   = a_nan | b_nan | c_nan
                       | (a_inf & b_zero) | (b_inf & a_zero)
                       | (product_inf & c_inf & (product_sign != c[31]));
  assign special_inf   = product_inf | c_inf;
  assign special_sign  = product_inf ? product_sign : c[31];
  assign zero_negative = product_zero & c_zero & product_sign & c[31];

  // Exponents
  logic signed [10:0] align_raw;
  logic               force_product_zero;
  logic [6:0]         align_shift;
  logic signed [9:0]  exponent_base;

  // The addend sits 27 binary places above the product in a 74-bit window
  // when align_raw is 0. A negative align_raw leaves the product below a
  // quarter of the addend's last place, so the result is the addend alone.
  assign align_raw          = 11'(a[30:23]) + 11'(b[30:23]) - 11'(c[30:23]) - 11'sd100;
  assign force_product_zero = product_zero | (align_raw < 0 && !c_zero);

  always_comb begin
    if (force_product_zero) begin
      align_shift = 7'd0;
    end else if (align_raw > 11'sd75) begin
      align_shift = 7'd75;
    end else begin
      align_shift = align_raw[6:0];
    end
  end

  always_comb begin
    if (force_product_zero) begin
      exponent_base = 10'(c[30:23]) + 10'sd1;
    end else begin
      exponent_base = 10'(a[30:23]) + 10'(b[30:23]) - 10'sd99;
    end
  end

  // Radix-4 Booth recoding of b, partial products of a
  logic [23:0]  mult_a;
  logic [26:0]  mult_b;
  logic [47:0]  rows [13];

  assign mult_a = {1'b1, a[22:0]};
  assign mult_b = {2'b00, 1'b1, b[22:0], 1'b0};

  always_comb begin
    for (int j = 0; j < 13; j++) begin
      logic        high;
      logic        mid;
      logic        low;
      logic        negative;
      logic        one;
      logic        two;
      logic [24:0] magnitude;
      logic [25:0] partial;

      high     = mult_b[2*j+2];
      mid      = mult_b[2*j+1];
      low      = mult_b[2*j];
      negative = high;
      one      = mid ^ low;
      two      = (high & ~mid & ~low) | (~high & mid & low);
      if (one) begin
        magnitude = {1'b0, mult_a};
      end else if (two) begin
        magnitude = {mult_a, 1'b0};
      end else begin
        magnitude = 25'd0;
      end
      partial = negative ? ~{1'b0, magnitude} : {1'b0, magnitude};

      rows[j] = 48'(partial) << (2 * j);

      // Sign extension by the inverted-sign constant
      if (j == 0) begin
        rows[j][26] = negative;
        rows[j][27] = negative;
        rows[j][28] = ~negative;
      end else if (j <= 10) begin
        rows[j][2*j+26] = ~negative;
        rows[j][2*j+27] = 1'b1;
      end
    end

    // Two's complement increments go into free low bits of the next row
    for (int j = 0; j < 12; j++) begin
      rows[j+1][2*j] = mult_b[2*j+2];
    end
  end

  // Carry-save reduction to three rows
  function automatic logic [95:0] compress(input logic [47:0] x, input logic [47:0] y,
                                           input logic [47:0] z);
    logic [47:0] sum;
    logic [47:0] carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  logic [47:0] level1 [9];
  logic [47:0] level2 [6];
  logic [47:0] level3 [4];
  logic [47:0] level4 [3];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      {level1[2*g+1], level1[2*g]} = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level1[8] = rows[12];

    for (int g = 0; g < 3; g++) begin
      {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end

    for (int g = 0; g < 2; g++) begin
      {level3[2*g+1], level3[2*g]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
  end

  // Stage 1 registers
  logic               gclk1;
  logic               s1_valid;
  logic [46:0]        s1_row0;
  logic [44:6]        s1_row1_high;
  logic               s1_row1_bit4;
  logic [47:19]       s1_row2_high;
  logic               s1_row2_bit17;
  logic [23:0]        s1_addend;
  logic [6:0]         s1_shift;
  logic               s1_force_zero;
  logic               s1_subtract;
  logic               s1_product_sign;
  logic               s1_addend_sign;
  logic signed [9:0]  s1_exponent;
  logic               s1_nan;
  logic               s1_inf;
  logic               s1_inf_sign;
  logic               s1_zero_negative;

  lib_clock_gate u_gate1 (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (gclk1)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge gclk1 or negedge rst_n) begin
    if (!rst_n) begin
      s1_row0          <= '0;
      s1_row1_high     <= '0;
      s1_row1_bit4     <= 1'b0;
      s1_row2_high     <= '0;
      s1_row2_bit17    <= 1'b0;
      s1_addend        <= '0;
      s1_shift         <= '0;
      s1_force_zero    <= 1'b0;
      s1_subtract      <= 1'b0;
      s1_product_sign  <= 1'b0;
      s1_addend_sign   <= 1'b0;
      s1_exponent      <= '0;
      s1_nan           <= 1'b0;
      s1_inf           <= 1'b0;
      s1_inf_sign      <= 1'b0;
      s1_zero_negative <= 1'b0;
    end else begin
      s1_row0          <= level4[0][46:0];
      s1_row1_high     <= level4[1][44:6];
      s1_row1_bit4     <= level4[1][4];
      s1_row2_high     <= level4[2][47:19];
      s1_row2_bit17    <= level4[2][17];
      s1_addend        <= c_zero ? 24'd0 : {1'b1, c[22:0]};
      s1_shift         <= align_shift;
      s1_force_zero    <= force_product_zero;
      s1_subtract      <= product_sign ^ c[31];
      s1_product_sign  <= product_sign;
      s1_addend_sign   <= c[31];
      s1_exponent      <= exponent_base;
      s1_nan           <= special_nan;
      s1_inf           <= special_inf;
      s1_inf_sign      <= special_sign;
      s1_zero_negative <= zero_negative;
    end
  end

  // ===========================================================================
  // Stage 2, product sum and addend alignment
  // ===========================================================================

  logic [47:0] product_sum;
  logic [47:0] product_carry;
  logic [47:0] product;
  logic [73:0] aligned;
  logic [24:0] lost_mask;
  logic        aligned_sticky;
  logic [73:0] addend_term;

  // Last compressor level. The row bits left out of the stage 1 registers
  // are zero for every operand pair.
  logic [47:0] full_row0;
  logic [47:0] full_row1;
  logic [47:0] full_row2;

  assign full_row0 = {1'b0, s1_row0};
  assign full_row1 = {3'd0, s1_row1_high, 1'b0, s1_row1_bit4, 4'd0};
  assign full_row2 = {s1_row2_high, 1'b0, s1_row2_bit17, 17'd0};
  assign {product_carry, product_sum} = compress(full_row0, full_row1, full_row2);
  assign product = s1_force_zero ? 48'd0 : product_sum + product_carry;
  assign aligned = {s1_addend, 50'd0} >> s1_shift;

  always_comb begin
    lost_mask = '0;
    for (int i = 0; i < 25; i++) begin
      lost_mask[i] = (s1_shift > 7'(50 + i));
    end
  end

  assign aligned_sticky = |({1'b0, s1_addend} & lost_mask);
  assign addend_term    = s1_subtract ? ~aligned : aligned;

  logic               gclk2;
  logic               s2_valid;
  logic [47:0]        s2_product;
  logic [73:0]        s2_addend;
  logic               s2_sticky;
  logic               s2_subtract;
  logic               s2_product_sign;
  logic               s2_addend_sign;
  logic signed [9:0]  s2_exponent;
  logic               s2_nan;
  logic               s2_inf;
  logic               s2_inf_sign;
  logic               s2_zero_negative;

  lib_clock_gate u_gate2 (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gclk        (gclk2)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge gclk2 or negedge rst_n) begin
    if (!rst_n) begin
      s2_product       <= '0;
      s2_addend        <= '0;
      s2_sticky        <= 1'b0;
      s2_subtract      <= 1'b0;
      s2_product_sign  <= 1'b0;
      s2_addend_sign   <= 1'b0;
      s2_exponent      <= '0;
      s2_nan           <= 1'b0;
      s2_inf           <= 1'b0;
      s2_inf_sign      <= 1'b0;
      s2_zero_negative <= 1'b0;
    end else begin
      s2_product       <= product;
      s2_addend        <= addend_term;
      s2_sticky        <= aligned_sticky;
      s2_subtract      <= s1_subtract;
      s2_product_sign  <= s1_product_sign;
      s2_addend_sign   <= s1_addend_sign;
      s2_exponent      <= s1_exponent;
      s2_nan           <= s1_nan;
      s2_inf           <= s1_inf;
      s2_inf_sign      <= s1_inf_sign;
      s2_zero_negative <= s1_zero_negative;
    end
  end

  // ===========================================================================
  // Stage 3, magnitude add and leading-zero count
  // ===========================================================================

  // The compound adder gives x + y and x + y + 1 from one prefix tree.
  logic [75:0] add_x;
  logic [75:0] add_y;
  logic [75:0] prefix_g;
  logic [75:0] prefix_p;
  logic [75:0] half_sum;
  logic [75:0] sum_plain;
  logic [74:0] sum_plus_one;

  assign add_x = {28'd0, s2_product};
  assign add_y = {{2{s2_subtract}}, s2_addend};

  always_comb begin
    half_sum = add_x ^ add_y;
    prefix_g = add_x & add_y;
    prefix_p = half_sum;
    for (int level = 0; level < 7; level++) begin
      for (int i = 0; i < 76; i++) begin
        if (((i >> level) & 1) == 1) begin
          prefix_g[i] = prefix_g[i] | (prefix_p[i] & prefix_g[((i >> level) << level) - 1]);
          prefix_p[i] = prefix_p[i] & prefix_p[((i >> level) << level) - 1];
        end
      end
    end
  end

  assign sum_plain    = half_sum ^ {prefix_g[74:0], 1'b0};
  assign sum_plus_one = half_sum[74:0] ^ {prefix_g[73:0] | prefix_p[73:0], 1'b1};

  // An effective subtraction adds the one's complement of the addend. A
  // negative plain sum is then exactly the negated difference, and a positive
  // one needs the carry-in unless shifted-out addend bits remain.
  logic        sum_negative;
  logic [74:0] magnitude;
  logic        result_sign;

  assign sum_negative = s2_subtract & sum_plain[75];

  always_comb begin
    if (sum_negative) begin
      magnitude = ~sum_plain[74:0];
    end else if (s2_subtract && !s2_sticky) begin
      magnitude = sum_plus_one[74:0];
    end else begin
      magnitude = sum_plain[74:0];
    end
  end

  assign result_sign = sum_negative ? s2_addend_sign : s2_product_sign;

  // Leading-zero count, binary tree over the magnitude padded to 128 bits
  logic [7:0][127:0]      lz_valid;
  logic [7:0][127:0][6:0] lz_count;
  logic [6:0]             leading_zeros;
  logic                   magnitude_zero;

  always_comb begin
    lz_valid = '0;
    lz_count = '0;
    lz_valid[0] = {magnitude, 53'd0};
    for (int level = 1; level < 8; level++) begin
      for (int i = 0; i < (128 >> level); i++) begin
        lz_valid[level][i] = lz_valid[level-1][2*i+1] | lz_valid[level-1][2*i];
        if (lz_valid[level-1][2*i+1]) begin
          lz_count[level][i] = lz_count[level-1][2*i+1];
        end else begin
          lz_count[level][i] = lz_count[level-1][2*i] | 7'(1 << (level - 1));
        end
      end
    end
  end

  assign leading_zeros  = lz_count[7][0];
  assign magnitude_zero = ~lz_valid[7][0];

  logic               gclk3;
  logic               s3_valid;
  logic [74:0]        s3_magnitude;
  logic [6:0]         s3_shift;
  logic               s3_zero;
  logic               s3_sticky;
  logic               s3_sign;
  logic signed [9:0]  s3_exponent;
  logic               s3_nan;
  logic               s3_inf;
  logic               s3_inf_sign;
  logic               s3_zero_negative;

  lib_clock_gate u_gate3 (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gclk        (gclk3)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge gclk3 or negedge rst_n) begin
    if (!rst_n) begin
      s3_magnitude     <= '0;
      s3_shift         <= '0;
      s3_zero          <= 1'b0;
      s3_sticky        <= 1'b0;
      s3_sign          <= 1'b0;
      s3_exponent      <= '0;
      s3_nan           <= 1'b0;
      s3_inf           <= 1'b0;
      s3_inf_sign      <= 1'b0;
      s3_zero_negative <= 1'b0;
    end else begin
      s3_magnitude     <= magnitude;
      s3_shift         <= leading_zeros;
      s3_zero          <= magnitude_zero;
      s3_sticky        <= s2_sticky;
      s3_sign          <= result_sign;
      s3_exponent      <= s2_exponent;
      s3_nan           <= s2_nan;
      s3_inf           <= s2_inf;
      s3_inf_sign      <= s2_inf_sign;
      s3_zero_negative <= s2_zero_negative;
    end
  end

  // ===========================================================================
  // Stage 4, normalization and rounding
  // ===========================================================================

  logic [24:0]        normalized;
  logic [74:0]        below_mask;
  logic [23:0]        mantissa;
  logic               guard;
  logic               sticky;
  logic               round_up;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0]        rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [10:0] exponent;
  logic [31:0]        packed_result;

  assign normalized = 25'((s3_magnitude << s3_shift) >> 50);
  assign mantissa   = normalized[24:1];
  assign guard      = normalized[0];

  // Bits that land below the guard position, found without the shifter
  always_comb begin
    for (int i = 0; i < 75; i++) begin
      below_mask[i] = 7'(i) < (7'd50 - s3_shift) && s3_shift < 7'd50;
    end
  end

  assign sticky     = (|(s3_magnitude & below_mask)) | s3_sticky;
  assign round_up   = guard & (sticky | mantissa[0]);
  assign rounded    = {1'b0, mantissa} + 25'(round_up);
  assign exponent   = 11'(s3_exponent) - 11'(s3_shift) + 11'(rounded[24]);

  // Results below 2^-126 after rounding flush to zero.
  always_comb begin
    if (s3_nan) begin
      packed_result = 32'h7FC0_0000;
    end else if (s3_inf) begin
      packed_result = {s3_inf_sign, 8'hFF, 23'd0};
    end else if (s3_zero) begin
      packed_result = {s3_zero_negative, 31'd0};
    end else if (exponent >= 11'sd255) begin
      packed_result = {s3_sign, 8'hFF, 23'd0};
    end else if (exponent <= 11'sd0) begin
      packed_result = {s3_sign, 31'd0};
    end else begin
      packed_result = {s3_sign, exponent[7:0], rounded[22:0]};
    end
  end

  logic gclk4;

  lib_clock_gate u_gate4 (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gclk        (gclk4)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s3_valid;
    end
  end

  always_ff @(posedge gclk4 or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= packed_result;
    end
  end

endmodule
