// ----------------------------------------------------------------------------
// stats_sat.sv  Statistics counters from a free state
// ----------------------------------------------------------------------------

module stats_sat (
  input  logic             formal_clock,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [7:0][1:0]  increment,
  input  logic [7:0]       clear
);

  // ==========================================================================
  // Clock
  // ==========================================================================

  // Each step of the solver is half a clock period
  logic  clk = 1'b0;

  always_ff @(posedge formal_clock) begin
    clk <= !clk;
  end

  // ==========================================================================
  // Unit
  // ==========================================================================

  logic [7:0][31:0]  value;

  // The partition's statistics 6 and 7 rise by up to 3, the others by 1
  localparam logic [7:0] WIDE = 8'b1100_0000;

  scrb_stats #(
    .COUNT (8),
    .WIDE  (WIDE)
  ) u_stats (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .increment (increment),
    .clear     (clear),
    .value     (value)
  );

  // ==========================================================================
  // State before each edge
  // ==========================================================================

  // The counts and the registered increments have no initial value, so the
  // first edge starts from any state, saturated counts included. Each later
  // edge is judged against the state and inputs that it samples.
  logic              checked = 1'b0;
  logic              before_rst;
  logic              before_scan_en;
  logic [7:0]        before_clear;
  logic [7:0][1:0]   before_increment;
  logic [7:0][1:0]   before_pending;
  logic [7:0][31:0]  before_count;

  always_ff @(posedge clk) begin
    checked          <= 1'b1;
    before_rst       <= rst;
    before_scan_en   <= scan_en;
    before_clear     <= clear;
    before_increment <= increment;
    before_pending   <= u_stats.pending;
    before_count     <= value;
  end

  // ==========================================================================
  // Each statistic
  // ==========================================================================

  for (genvar i = 0; i < 8; i++) begin : g_stat
    logic [32:0]  total;
    logic [31:0]  expected;
    logic         changed;

    assign total = 33'(before_count[i]) + 33'(before_pending[i]);

    always_comb begin
      if (before_rst) begin
        expected = 32'd0;
      end else if (before_clear[i]) begin
        expected = WIDE[i] ? 32'(before_pending[i]) : 32'(before_pending[i][0]);
      end else if (total > 33'hFFFF_FFFF) begin
        expected = 32'hFFFF_FFFF;
      end else begin
        expected = total[31:0];
      end
    end

    assign changed = expected != before_count[i];

    // Result of the edge
    always_comb begin
      if (checked) begin
        assert (value[i] == expected);
        assert (u_stats.pending[i] == (before_rst ? 2'd0 : before_increment[i]));
      end
    end

    // A change that the gate did not pass would be lost, so the gated clock
    // must rise at every edge that changes the count.
    always_comb begin
      if (checked && clk && changed) begin
        assert (u_stats.value_clk[i]);
      end
    end

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    logic  counting;
    logic  clearing;

    assign counting = checked && !before_rst && !before_clear[i];
    assign clearing = checked && !before_rst && before_clear[i];

    always_comb begin
      cover (counting && before_count[i] == 32'hFFFF_FFFF && before_pending[i] != 2'd0);
      cover (counting && before_count[i] == 32'hFFFF_FFFE && before_pending[i] == 2'd2);
      cover (counting && before_count[i] == 32'hFFFF_FFFE && before_pending[i] == 2'd3);
      cover (counting && before_count[i] == 32'h0001_0000 && before_pending[i] == 2'd3);
      cover (counting && clk && !u_stats.value_clk[i] && before_count[i] != 32'd0);
      cover (checked && before_rst && before_clear[i] && before_pending[i] == 2'd3
             && before_count[i] != 32'd0);
    end

    for (genvar step = 0; step < 4; step++) begin : g_step
      always_comb begin
        cover (clearing && before_count[i] == 32'hFFFF_FFFF && before_pending[i] == 2'(step));
        cover (clearing && before_count[i] == 32'h0000_1234 && before_pending[i] == 2'(step));
      end
    end
  end

endmodule
