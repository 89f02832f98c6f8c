// ----------------------------------------------------------------------------
// scrb_rs_encode.sv  Check symbols and codeword layout of a half
// ----------------------------------------------------------------------------

module scrb_rs_encode
  import scrb_rs_pkg::*;
(
  input  logic [RS_DATA_BITS-1:0] data,
  output logic [RS_HALF_BITS-1:0] half_data
);

  for (genvar codeword = 0; codeword < RS_CODEWORDS; codeword++) begin : g_codeword

    logic [RS_DATA_SYMBOLS-1:0][7:0] symbol;
    logic [RS_DATA_SYMBOLS-1:0][7:0] term8;
    logic [RS_DATA_SYMBOLS-1:0][7:0] term9;
    logic [7:0]                      check8;
    logic [7:0]                      check9;

    // Check symbols straight from the data, without D0 and D1 in between,
    // to keep each check bit one XOR tree deep.
    for (genvar device = 0; device < RS_DATA_SYMBOLS; device++) begin : g_data
      localparam gf_matrix_t WEIGHT8 = gf_mul_matrix(rs_check8_coefficient(device));
      localparam gf_matrix_t WEIGHT9 = gf_mul_matrix(rs_check9_coefficient(device));

      assign symbol[device] = data[rs_data_bit(codeword, device) +: 8];
      assign term8[device]  = gf_mul_by_matrix(symbol[device], WEIGHT8);
      assign term9[device]  = gf_mul_by_matrix(symbol[device], WEIGHT9);
    end

    always_comb begin
      check8 = '0;
      check9 = '0;
      for (int device = 0; device < RS_DATA_SYMBOLS; device++) begin
        check8 = check8 ^ term8[device];
        check9 = check9 ^ term9[device];
      end
    end

    // Codeword layout
    for (genvar device = 0; device < RS_DATA_SYMBOLS; device++) begin : g_layout
      assign half_data[rs_low_nibble_bit(codeword, device) +: 4]  = symbol[device][3:0];
      assign half_data[rs_high_nibble_bit(codeword, device) +: 4] = symbol[device][7:4];
    end

    assign half_data[rs_low_nibble_bit(codeword, 8) +: 4]  = check8[3:0];
    assign half_data[rs_high_nibble_bit(codeword, 8) +: 4] = check8[7:4];
    assign half_data[rs_low_nibble_bit(codeword, 9) +: 4]  = check9[3:0];
    assign half_data[rs_high_nibble_bit(codeword, 9) +: 4] = check9[7:4];

  end

endmodule
