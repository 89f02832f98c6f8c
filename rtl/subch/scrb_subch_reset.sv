// ----------------------------------------------------------------------------
// scrb_subch_reset.sv  Partition core reset pipeline
// ----------------------------------------------------------------------------

module scrb_subch_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic rst_stage;

  // No reset of their own: these registers carry it
  always_ff @(posedge clk) begin
    rst_stage <= !rst_n;
    rst       <= rst_stage;
  end

endmodule
