// ----------------------------------------------------------------------------
// scrb_evt_slice.sv  One-entry register slice for error events
// ----------------------------------------------------------------------------

module scrb_evt_slice #(
  parameter int WIDTH = 40
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // Ready is a register of its own. It stays low during reset, and the
  // slice takes at most one event every two cycles.
  logic take;
  logic full_next;
  logic data_clk;

  assign take      = in_valid && in_ready;
  assign full_next = take || (out_valid && !out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      in_ready  <= 1'b0;
    end else begin
      out_valid <= full_next;
      in_ready  <= !full_next;
    end
  end

  scrb_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= in_data;
    end
  end

endmodule
