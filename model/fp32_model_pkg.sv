// ===========================================================================
// fp32_model_pkg.sv : bit-exact FP32 multiply-add reference
// ===========================================================================

package fp32_model_pkg;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam logic [31:0] FP_QNAN     = 32'h7FC0_0000;
  localparam logic [31:0] FP_ZERO     = 32'h0000_0000;
  localparam logic [31:0] FP_ONE      = 32'h3F80_0000;
  localparam logic [31:0] FP_TWO      = 32'h4000_0000;

  // Exact sums are held as integers with the least significant bit at
  // 2^-OFFSET. The smallest product bit is 2^-298 and the largest sum bit
  // lies below 2^257, so 640 bits hold every exact result.
  localparam int WIDE   = 640;
  localparam int OFFSET = 320;

  typedef logic [WIDE-1:0] wide_t;

  // =========================================================================
  // Field tests
  // =========================================================================

  function automatic logic is_nan(logic [31:0] v);
    return (v[30:23] == 8'hFF) && (v[22:0] != 0);
  endfunction

  function automatic logic is_inf(logic [31:0] v);
    return (v[30:23] == 8'hFF) && (v[22:0] == 0);
  endfunction

  function automatic logic is_zero_flushed(logic [31:0] v);
    return v[30:23] == 8'h00;
  endfunction

  function automatic logic [31:0] negate(logic [31:0] v);
    return {~v[31], v[30:0]};
  endfunction

  // Position of the highest set bit, -1 for zero
  function automatic int msb_index(wide_t v);
    /*verilator no_inline_task*/
    for (int chunk = WIDE / 32 - 1; chunk >= 0; chunk--) begin
      logic [31:0] word;
      word = v[chunk*32 +: 32];
      if (word != 0) begin
        for (int bit_index = 31; bit_index >= 0; bit_index--) begin
          if (word[bit_index]) return chunk * 32 + bit_index;
        end
      end
    end
    return -1;
  endfunction

  // =========================================================================
  // Rounding of an exact magnitude
  // =========================================================================

  // Rounds sign * magnitude * 2^-OFFSET once to 24 bits, nearest even, then
  // applies the flush and overflow rules.
  function automatic logic [31:0] round_wide(logic sign, wide_t magnitude);
    /*verilator no_inline_task*/
    int          top;
    int          exponent;
    logic [24:0] mantissa;
    logic        guard;
    logic        sticky;
    wide_t       below;

    top = msb_index(magnitude);
    if (top < 0) return {sign, 31'd0};

    // Results this small are flushed whatever the rounding
    if (top < 24) return {sign, 31'd0};

    mantissa = {1'b0, magnitude[top -: 24]};
    guard    = magnitude[top - 24];
    below    = magnitude & ((wide_t'(1) << (top - 24)) - 1);
    sticky   = below != 0;
    if (guard && (sticky || mantissa[0])) mantissa = mantissa + 1;

    exponent = top - OFFSET;
    if (mantissa[24]) begin
      mantissa = mantissa >> 1;
      exponent = exponent + 1;
    end

    if (exponent < -126) return {sign, 31'd0};
    if (exponent >= 128) return {sign, 8'hFF, 23'd0};
    return {sign, 8'(exponent + 127), mantissa[22:0]};
  endfunction

  // =========================================================================
  // Fused multiply-add a * b + c
  // =========================================================================

  function automatic logic [31:0] fma(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    /*verilator no_inline_task*/
    logic  sign_product;
    logic  product_zero;
    logic  product_inf;
    logic  c_zero;
    wide_t product_mag;
    wide_t c_mag;
    wide_t sum_mag;
    logic  sum_sign;
    int    shift;

    // Specials
    if (is_nan(a) || is_nan(b) || is_nan(c)) return FP_QNAN;

    sign_product = a[31] ^ b[31];
    product_zero = is_zero_flushed(a) || is_zero_flushed(b);
    product_inf  = is_inf(a) || is_inf(b);
    c_zero       = is_zero_flushed(c);

    if (product_inf && product_zero) return FP_QNAN;
    if (product_inf && is_inf(c) && (sign_product != c[31])) return FP_QNAN;
    if (product_inf) return {sign_product, 8'hFF, 23'd0};
    if (is_inf(c)) return {c[31], 8'hFF, 23'd0};

    // Zero results of zero terms
    if (product_zero && c_zero) return {sign_product & c[31], 31'd0};

    // Exact terms
    product_mag = '0;
    if (!product_zero) begin
      product_mag = wide_t'({1'b1, a[22:0]}) * wide_t'({1'b1, b[22:0]});
      shift = int'(a[30:23]) + int'(b[30:23]) - 254 - 46 + OFFSET;
      product_mag = product_mag << shift;
    end

    c_mag = '0;
    if (!c_zero) begin
      c_mag = wide_t'({1'b1, c[22:0]});
      shift = int'(c[30:23]) - 127 - 23 + OFFSET;
      c_mag = c_mag << shift;
    end

    // Signed sum
    if (product_zero) begin
      sum_mag  = c_mag;
      sum_sign = c[31];
    end else if (c_zero) begin
      sum_mag  = product_mag;
      sum_sign = sign_product;
    end else if (sign_product == c[31]) begin
      sum_mag  = product_mag + c_mag;
      sum_sign = sign_product;
    end else if (product_mag > c_mag) begin
      sum_mag  = product_mag - c_mag;
      sum_sign = sign_product;
    end else if (product_mag < c_mag) begin
      sum_mag  = c_mag - product_mag;
      sum_sign = c[31];
    end else begin
      return FP_ZERO;
    end

    return round_wide(sum_sign, sum_mag);
  endfunction

  // =========================================================================
  // Conversions and compares
  // =========================================================================

  // Signed fixed-point value with frac_bits fraction bits, nearest even
  function automatic logic [31:0] from_fixed(logic signed [63:0] value, int frac_bits);
    /*verilator no_inline_task*/
    logic  sign;
    wide_t magnitude;
    logic [63:0] absolute;

    if (value == 0) return FP_ZERO;
    sign     = value < 0;
    absolute = sign ? 64'(-value) : 64'(value);
    magnitude = wide_t'(absolute) << (OFFSET - frac_bits);
    return round_wide(sign, magnitude);
  endfunction

  function automatic logic [31:0] from_int(int value);
    return from_fixed(64'(signed'(value)), 0);
  endfunction

  // a < b with NaN unordered and both zeros equal
  function automatic logic less_than(logic [31:0] a, logic [31:0] b);
    logic [31:0] fa;
    logic [31:0] fb;
    if (is_nan(a) || is_nan(b)) return 1'b0;
    fa = is_zero_flushed(a) ? FP_ZERO : a;
    fb = is_zero_flushed(b) ? FP_ZERO : b;
    if (fa == fb) return 1'b0;
    if (fa[31] != fb[31]) return fa[31];
    if (fa[31]) return fa[30:0] > fb[30:0];
    return fa[30:0] < fb[30:0];
  endfunction

endpackage
