// ----------------------------------------------------------------------------
// scrb_top_reset.sv  Reset synchronizers and core reset pipeline
// ----------------------------------------------------------------------------

module scrb_top_reset #(
  parameter int LANES = 6
) (
  input  logic             clk,
  input  logic             axi_clk,
  input  logic             ref_clk,
  input  logic             rst_n,
  input  logic             axi_rst_n,
  input  logic             ref_rst_n,

  output logic [LANES-1:0] subch_rst_n,
  output logic [LANES-1:0] lane_rst_n,
  output logic             core_rst_n,
  output logic             divider_phase_clear,
  output logic             axi_rst_sync_n,
  output logic             ref_rst_sync_n
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic core_rst_sync_n;

  scrb_reset_sync u_core_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_rst_sync_n)
  );

  scrb_reset_sync u_axi_rst_sync (
    .clk        (axi_clk),
    .rst_n      (axi_rst_n),
    .rst_sync_n (axi_rst_sync_n)
  );

  scrb_reset_sync u_ref_rst_sync (
    .clk        (ref_clk),
    .rst_n      (ref_rst_n),
    .rst_sync_n (ref_rst_sync_n)
  );

  // ==========================================================================
  // Core reset pipeline
  // ==========================================================================

  // Stage 1 drives the partition pins, which add two stages of their own.
  // The top's logic takes stages 2 and 3 and leaves reset on the same edge.
  // Stages 1 and 3 are copied once per lane to shorten the wires along the
  // strip.
  logic core_stage1_n;
  logic core_stage2_n;

  always_ff @(posedge clk) begin
    subch_rst_n   <= {LANES{core_rst_sync_n}};
    core_stage1_n <= core_rst_sync_n;
    core_stage2_n <= core_stage1_n;
    lane_rst_n    <= {LANES{core_stage2_n}};
    core_rst_n    <= core_stage2_n;
  end

  // First cycle of a synchronized core reset
  assign divider_phase_clear = core_stage1_n & ~core_rst_sync_n;

endmodule
