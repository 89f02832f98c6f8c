// ----------------------------------------------------------------------------
// scrb_clock_div.sv  Divide-by-two clock with a known phase
// ----------------------------------------------------------------------------

module scrb_clock_div (
  input  logic clk,
  input  logic phase_clear,
  output logic clk_out
);

  logic divided;

  // Toggle, or hold low for one cycle when the phase is cleared. The toggle
  // sits in the true branch so that an unknown phase_clear in four-state
  // simulation also clears the register instead of leaving it unknown.
  always_ff @(posedge clk) begin
    if (!phase_clear) begin
      divided <= ~divided;
    end else begin
      divided <= 1'b0;
    end
  end

  // Root of the divided clock
  BUFx4_ASAP7_75t_R u_axi_clk_buf (
    .A (divided),
    .Y (clk_out)
  );

endmodule
