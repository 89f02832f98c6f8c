// ----------------------------------------------------------------------------
// scrb_reset_sync.sv  Two-stage synchronizer for an active-low reset
// ----------------------------------------------------------------------------

module scrb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  // The stages have no clear. The assertion is synchronized like the
  // release, and no other flop sees the raw port.
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n;
    sync_stage2 <= sync_stage1;
  end

  assign rst_sync_n = sync_stage2;

endmodule
