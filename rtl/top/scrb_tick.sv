// ----------------------------------------------------------------------------
// scrb_tick.sv  Reference toggle, synchronizer and tick divisor
// ----------------------------------------------------------------------------

module scrb_tick (
  input  logic        ref_clk,
  input  logic        ref_rst_n,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enable,
  input  logic [15:0] divisor,
  output logic        tick
);

  // ==========================================================================
  // Reference domain
  // ==========================================================================

  // Held at zero during its reset. A reset that finds it high counts as one
  // reference period on the core side.
  logic ref_toggle;

  always_ff @(posedge ref_clk) begin
    if (!ref_rst_n) begin
      ref_toggle <= 1'b0;
    end else begin
      ref_toggle <= ~ref_toggle;
    end
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================

  logic toggle_sync;
  logic toggle_seen;
  logic period;

  scrb_sync u_toggle_sync (
    .clk (clk),
    .d   (ref_toggle),
    .q   (toggle_sync)
  );

  // Tracks through a core reset, because the release must not count as a
  // period.
  always_ff @(posedge clk) begin
    toggle_seen <= toggle_sync;
  end

  assign period = toggle_sync ^ toggle_seen;

  // Divisor
  logic [15:0] period_count;
  logic        running;

  assign running = enable && (divisor != '0);

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      period_count <= '0;
      tick         <= 1'b0;
    end else if (period) begin
      if (period_count >= divisor - 16'd1) begin
        period_count <= '0;
        tick         <= 1'b1;
      end else begin
        period_count <= period_count + 16'd1;
        tick         <= 1'b0;
      end
    end else begin
      tick <= 1'b0;
    end
  end

endmodule
