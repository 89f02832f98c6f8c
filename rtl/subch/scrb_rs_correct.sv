// ----------------------------------------------------------------------------
// scrb_rs_correct.sv  Half verdict and data correction
// ----------------------------------------------------------------------------

module scrb_rs_correct
  import scrb_rs_pkg::*;
(
  // Half verdict, in P3
  input  rs_verdict_t [RS_CODEWORDS-1:0] verdict,
  output rs_status_e                     half_status,
  output logic [RS_DEVICE_BITS-1:0]      half_device,

  // Correction, in P4
  input  rs_status_e                     repair_status,
  input  logic [RS_DEVICE_BITS-1:0]      repair_device,
  input  logic [RS_CODEWORDS-1:0][7:0]   syndrome0,
  input  logic [RS_DATA_BITS-1:0]        raw_data,
  output logic [RS_DATA_BITS-1:0]        corrected_data
);

  // ==========================================================================
  // Half verdict
  // ==========================================================================

  logic [RS_CODEWORDS-1:0]        single;
  logic [RS_CODEWORDS-1:0]        uncorrectable;
  logic                           device_conflict;
  logic [RS_DEVICE_BITS-1:0]      named_device;
  logic                           half_corrected;

  // Codeword classes
  for (genvar codeword = 0; codeword < RS_CODEWORDS; codeword++) begin : g_class
    assign single[codeword]        = (verdict[codeword].status == RS_CORRECTED);
    assign uncorrectable[codeword] = (verdict[codeword].status != RS_CLEAN) && !single[codeword];
  end

  // Single errors must agree on the device
  always_comb begin
    device_conflict = 1'b0;
    named_device    = '0;
    for (int first = 0; first < RS_CODEWORDS; first++) begin
      if (single[first]) begin
        named_device = named_device | verdict[first].device;
      end
      for (int second = first + 1; second < RS_CODEWORDS; second++) begin
        if (single[first] && single[second] && (verdict[first].device != verdict[second].device)) begin
          device_conflict = 1'b1;
        end
      end
    end
  end

  assign half_corrected = (single != '0) && (uncorrectable == '0) && !device_conflict;

  always_comb begin
    if ((uncorrectable != '0) || device_conflict) begin
      half_status = RS_UNCORRECTABLE;
    end else if (half_corrected) begin
      half_status = RS_CORRECTED;
    end else begin
      half_status = RS_CLEAN;
    end
  end

  assign half_device = half_corrected ? named_device : '0;

  // ==========================================================================
  // Correction
  // ==========================================================================

  logic [RS_DATA_SYMBOLS-1:0]     repair;

  // A clean codeword has S0 = 0, so one enable per device serves all four
  // codewords. Devices 8 and 9 carry check symbols and change no data. The
  // registered half verdict names the device only when it is corrected.
  for (genvar device = 0; device < RS_DATA_SYMBOLS; device++) begin : g_repair
    assign repair[device] = (repair_status == RS_CORRECTED) && (repair_device == RS_DEVICE_BITS'(device));
  end

  for (genvar codeword = 0; codeword < RS_CODEWORDS; codeword++) begin : g_codeword
    for (genvar device = 0; device < RS_DATA_SYMBOLS; device++) begin : g_device
      localparam int FIRST_BIT = rs_data_bit(codeword, device);

      assign corrected_data[FIRST_BIT +: 8] = raw_data[FIRST_BIT +: 8] ^ (syndrome0[codeword] & {8{repair[device]}});
    end
  end

endmodule
