// ----------------------------------------------------------------------------
// scrb_rs_pkg.sv  RS(10,8) field arithmetic, sizes and verdict types
// ----------------------------------------------------------------------------

package scrb_rs_pkg;

  // ==========================================================================
  // Code geometry
  // ==========================================================================

  localparam int RS_SYMBOLS      = 10;
  localparam int RS_DATA_SYMBOLS = 8;
  localparam int RS_CODEWORDS    = 4;
  localparam int RS_BEAT_BITS    = 40;
  localparam int RS_HALF_BITS    = 320;
  localparam int RS_DATA_BITS    = 256;
  localparam int RS_DEVICE_BITS  = 4;

  localparam logic [8:0] GF_POLYNOMIAL = 9'h11D;

  // ==========================================================================
  // Verdicts
  // ==========================================================================

  // One encoding serves a codeword, a half and a line. For a codeword,
  // RS_CORRECTED means a single symbol error at the given device.
  typedef enum logic [1:0] {
    RS_CLEAN         = 2'd0,
    RS_CORRECTED     = 2'd1,
    RS_UNCORRECTABLE = 2'd2
  } rs_status_e;

  typedef struct packed {
    rs_status_e                status;
    logic [RS_DEVICE_BITS-1:0] device;
  } rs_verdict_t;

  typedef logic [7:0] gf_symbol_t;

  // Row j holds the input bits that feed output bit j of a product by a constant
  typedef logic [7:0][7:0] gf_matrix_t;

  // ==========================================================================
  // Field arithmetic
  // ==========================================================================

  function automatic gf_symbol_t gf_times_alpha(input gf_symbol_t value);
    gf_symbol_t result;
    result = {value[6:0], 1'b0};
    if (value[7]) begin
      result = result ^ GF_POLYNOMIAL[7:0];
    end
    return result;
  endfunction

  function automatic gf_symbol_t gf_mul(input gf_symbol_t left, input gf_symbol_t right);
    gf_symbol_t result;
    gf_symbol_t shifted;
    result  = '0;
    shifted = left;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (right[bit_index]) begin
        result = result ^ shifted;
      end
      shifted = gf_times_alpha(shifted);
    end
    return result;
  endfunction

  function automatic gf_symbol_t gf_alpha_power(input int exponent);
    gf_symbol_t result;
    result = 8'h01;
    for (int step = 0; step < exponent % 255; step++) begin
      result = gf_times_alpha(result);
    end
    return result;
  endfunction

  function automatic gf_symbol_t gf_inverse(input gf_symbol_t value);
    gf_symbol_t result;
    result = '0;
    for (int candidate = 1; candidate < 256; candidate++) begin
      if (gf_mul(value, gf_symbol_t'(candidate)) == 8'h01) begin
        result = gf_symbol_t'(candidate);
      end
    end
    return result;
  endfunction

  function automatic gf_symbol_t gf_divide(input gf_symbol_t numerator, input gf_symbol_t denominator);
    return gf_mul(numerator, gf_inverse(denominator));
  endfunction

  // ==========================================================================
  // Products by a constant
  // ==========================================================================

  // Build the matrix at elaboration, so the logic is one XOR tree per bit
  function automatic gf_matrix_t gf_mul_matrix(input gf_symbol_t constant);
    gf_matrix_t matrix;
    gf_symbol_t column;
    matrix = '0;
    column = constant;
    for (int input_bit = 0; input_bit < 8; input_bit++) begin
      for (int output_bit = 0; output_bit < 8; output_bit++) begin
        matrix[output_bit][input_bit] = column[output_bit];
      end
      column = gf_times_alpha(column);
    end
    return matrix;
  endfunction

  function automatic gf_symbol_t gf_mul_by_matrix(input gf_symbol_t value, input gf_matrix_t matrix);
    gf_symbol_t result;
    for (int output_bit = 0; output_bit < 8; output_bit++) begin
      result[output_bit] = ^(matrix[output_bit] & value);
    end
    return result;
  endfunction

  // Encoder coefficients: s9 = XOR of k(d) s_d and s8 = XOR of (1 + k(d)) s_d,
  // with k(d) = (alpha^d + alpha^8) / (alpha^8 + alpha^9)
  function automatic gf_symbol_t rs_check9_coefficient(input int device);
    gf_symbol_t denominator;
    denominator = gf_alpha_power(8) ^ gf_alpha_power(9);
    return gf_divide(gf_alpha_power(device) ^ gf_alpha_power(8), denominator);
  endfunction

  function automatic gf_symbol_t rs_check8_coefficient(input int device);
    return rs_check9_coefficient(device) ^ 8'h01;
  endfunction

  // ==========================================================================
  // Bit map
  // ==========================================================================

  // Low nibble from beat 2c, high nibble from beat 2c+1
  function automatic int rs_low_nibble_bit(input int codeword, input int device);
    return 2 * RS_BEAT_BITS * codeword + 4 * device;
  endfunction

  function automatic int rs_high_nibble_bit(input int codeword, input int device);
    return 2 * RS_BEAT_BITS * codeword + RS_BEAT_BITS + 4 * device;
  endfunction

  function automatic int rs_data_bit(input int codeword, input int device);
    return 8 * RS_DATA_SYMBOLS * codeword + 8 * device;
  endfunction

endpackage
