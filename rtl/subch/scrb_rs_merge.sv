// ----------------------------------------------------------------------------
// scrb_rs_merge.sv  Line verdict from two half verdicts
// ----------------------------------------------------------------------------

module scrb_rs_merge
  import scrb_rs_pkg::*;
(
  input  rs_status_e                first_status,
  input  logic [RS_DEVICE_BITS-1:0] first_device,
  input  rs_status_e                second_status,
  input  logic [RS_DEVICE_BITS-1:0] second_device,
  output rs_status_e                line_status,
  output logic [RS_DEVICE_BITS-1:0] line_device
);

  logic first_clean;
  logic first_corrected;
  logic second_clean;
  logic second_corrected;
  logic same_device;

  // Status 3 never comes from a half and is treated as uncorrectable
  assign first_clean      = (first_status == RS_CLEAN);
  assign first_corrected  = (first_status == RS_CORRECTED);
  assign second_clean     = (second_status == RS_CLEAN);
  assign second_corrected = (second_status == RS_CORRECTED);
  assign same_device      = (first_device == second_device);

  always_comb begin
    if (first_clean && second_clean) begin
      line_status = RS_CLEAN;
      line_device = '0;
    end else if (first_corrected && second_clean) begin
      line_status = RS_CORRECTED;
      line_device = first_device;
    end else if (first_clean && second_corrected) begin
      line_status = RS_CORRECTED;
      line_device = second_device;
    end else if (first_corrected && second_corrected && same_device) begin
      line_status = RS_CORRECTED;
      line_device = first_device;
    end else begin
      line_status = RS_UNCORRECTABLE;
      line_device = '0;
    end
  end

endmodule
