// ----------------------------------------------------------------------------
// scrb_cnt_flop.sv  Rank-device counters and their flags
// ----------------------------------------------------------------------------

module scrb_cnt_flop (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              tick,

  // Corrected line, index = 10 * rank + device
  input  logic              increment,
  input  logic [4:0]        increment_index,

  // Threshold register as it will be in the next cycle
  input  logic [7:0]        next_threshold,

  // Register writes
  input  logic              count_write,
  input  logic [4:0]        count_index,
  input  logic [7:0]        count_data,
  input  logic [19:0]       flag_clear,

  output logic [19:0][7:0]  counts,
  output logic [19:0]       flags,
  output logic              alarm
);

  logic [19:0]        bump;
  logic [19:0]        load;
  logic [19:0][7:0]   next_count;
  logic [19:0]        primed_steady;
  logic [19:0]        primed_decay;
  logic [19:0]        primed;
  logic [19:0]        reach;
  logic [19:0]        raise;
  logic [19:0]        count_clk;
  logic               flags_clk;

  // ==========================================================================
  // Reach bounds of the next cycle
  // ==========================================================================

  // The threshold test is made a cycle ahead, on the next count. An increment
  // reaches the threshold if the count before it is at least one below the
  // threshold, or, when a tick decays the count in the same cycle, at least
  // the threshold itself (any count for a threshold of 1). That tick is
  // registered only in the cycle of the increment, so each counter keeps a
  // flag for both cases and the registered tick picks one.
  logic               next_armed;
  logic [7:0]         steady_bound;
  logic [7:0]         decay_bound;

  assign next_armed   = next_threshold != 8'd0;
  assign steady_bound = next_threshold - 8'd1;
  assign decay_bound  = (next_threshold == 8'd1) ? 8'd0 : next_threshold;

  // ==========================================================================
  // Counters
  // ==========================================================================

  for (genvar i = 0; i < 20; i++) begin : g_count
    logic [7:0] value;
    logic [7:0] lowered;

    assign bump[i] = increment && increment_index == 5'(i);
    assign load[i] = count_write && count_index == 5'(i);

    // Decay first, then the increment, so a tick and an error in the same
    // cycle leave a nonzero count unchanged.
    assign lowered = (tick && counts[i] != 8'd0) ? counts[i] - 8'd1 : counts[i];

    always_comb begin
      if (load[i]) begin
        next_count[i] = count_data;
      end else if (bump[i] && lowered != 8'hFF) begin
        next_count[i] = lowered + 8'd1;
      end else begin
        next_count[i] = lowered;
      end
    end

    assign primed[i] = tick ? primed_decay[i] : primed_steady[i];
    assign reach[i]  = bump[i] && !load[i] && primed[i];
    assign raise[i]  = reach[i] && !flags[i];

    scrb_clock_gate u_gate_count (
      .clk         (clk),
      .enable      (rst || tick || bump[i] || load[i]),
      .test_enable (scan_en),
      .gated_clk   (count_clk[i])
    );

    always_ff @(posedge count_clk[i]) begin
      if (rst) begin
        value <= 8'd0;
      end else begin
        value <= next_count[i];
      end
    end

    assign counts[i] = value;

    // Ungated, because a threshold write changes them as well
    always_ff @(posedge clk) begin
      if (rst) begin
        primed_steady[i] <= 1'b0;
        primed_decay[i]  <= 1'b0;
      end else begin
        primed_steady[i] <= next_armed && next_count[i] >= steady_bound;
        primed_decay[i]  <= next_armed && next_count[i] >= decay_bound;
      end
    end
  end

  // ==========================================================================
  // Sticky flags
  // ==========================================================================

  // A flag raised in the cycle of a clearing write stays set
  scrb_clock_gate u_gate_flags (
    .clk         (clk),
    .enable      (rst || (|raise) || (|flag_clear)),
    .test_enable (scan_en),
    .gated_clk   (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    if (rst) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~flag_clear) | raise;
    end
  end

  // Only the incremented counter can raise its flag, so the alarm tests a
  // count write to that counter by one index compare. This keeps the decode
  // of the count write's index off the way to the event buffer.
  assign alarm = (|(bump & primed & ~flags)) && !(count_write && count_index == increment_index);

endmodule
