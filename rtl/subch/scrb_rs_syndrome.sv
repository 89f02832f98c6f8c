// ----------------------------------------------------------------------------
// scrb_rs_syndrome.sv  Syndromes of the four codewords in a half
// ----------------------------------------------------------------------------

module scrb_rs_syndrome
  import scrb_rs_pkg::*;
(
  input  logic [RS_HALF_BITS-1:0]        half_data,
  output logic [RS_DATA_BITS-1:0]        raw_data,
  output logic [RS_CODEWORDS-1:0][7:0]   syndrome0,
  output logic [RS_CODEWORDS-1:0][7:0]   syndrome1
);

  for (genvar codeword = 0; codeword < RS_CODEWORDS; codeword++) begin : g_codeword

    logic [RS_SYMBOLS-1:0][7:0] symbol;
    logic [RS_SYMBOLS-1:0][7:0] weighted;

    for (genvar device = 0; device < RS_SYMBOLS; device++) begin : g_device
      localparam int         LOW_BIT  = rs_low_nibble_bit(codeword, device);
      localparam int         HIGH_BIT = rs_high_nibble_bit(codeword, device);
      localparam gf_matrix_t WEIGHT   = gf_mul_matrix(gf_alpha_power(device));

      assign symbol[device]   = {half_data[HIGH_BIT +: 4], half_data[LOW_BIT +: 4]};
      assign weighted[device] = gf_mul_by_matrix(symbol[device], WEIGHT);
    end

    // Data symbols in the response layout
    for (genvar device = 0; device < RS_DATA_SYMBOLS; device++) begin : g_data
      assign raw_data[rs_data_bit(codeword, device) +: 8] = symbol[device];
    end

    // Sums over all ten symbols
    always_comb begin
      syndrome0[codeword] = '0;
      syndrome1[codeword] = '0;
      for (int device = 0; device < RS_SYMBOLS; device++) begin
        syndrome0[codeword] = syndrome0[codeword] ^ symbol[device];
        syndrome1[codeword] = syndrome1[codeword] ^ weighted[device];
      end
    end

  end

endmodule
