// ----------------------------------------------------------------------------
// scrb_rs_locate.sv  Error locator and codeword verdicts
// ----------------------------------------------------------------------------

module scrb_rs_locate
  import scrb_rs_pkg::*;
(
  input  logic [RS_CODEWORDS-1:0][7:0] syndrome0,
  input  logic [RS_CODEWORDS-1:0][7:0] syndrome1,
  output rs_verdict_t [RS_CODEWORDS-1:0] verdict
);

  for (genvar codeword = 0; codeword < RS_CODEWORDS; codeword++) begin : g_codeword

    logic [RS_SYMBOLS-1:0]     match;
    logic                      syndrome0_zero;
    logic                      syndrome1_zero;
    logic [RS_DEVICE_BITS-1:0] match_device;

    // Compare S1 with alpha^d S0 for every device
    for (genvar device = 0; device < RS_SYMBOLS; device++) begin : g_device
      localparam gf_matrix_t WEIGHT = gf_mul_matrix(gf_alpha_power(device));

      assign match[device] = (gf_mul_by_matrix(syndrome0[codeword], WEIGHT) == syndrome1[codeword]);
    end

    assign syndrome0_zero = (syndrome0[codeword] == '0);
    assign syndrome1_zero = (syndrome1[codeword] == '0);

    // With S0 nonzero the ten products differ, so at most one device matches
    // and an OR of the matching indices is the device number.
    always_comb begin
      match_device = '0;
      for (int device = 0; device < RS_SYMBOLS; device++) begin
        if (match[device]) begin
          match_device = match_device | RS_DEVICE_BITS'(device);
        end
      end
    end

    // S0 = 0 with S1 != 0 matches no device and falls through to uncorrectable
    always_comb begin
      if (syndrome0_zero && syndrome1_zero) begin
        verdict[codeword].status = RS_CLEAN;
        verdict[codeword].device = '0;
      end else if (match != '0) begin
        verdict[codeword].status = RS_CORRECTED;
        verdict[codeword].device = match_device;
      end else begin
        verdict[codeword].status = RS_UNCORRECTABLE;
        verdict[codeword].device = '0;
      end
    end

  end

endmodule
