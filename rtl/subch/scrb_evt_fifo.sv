// ----------------------------------------------------------------------------
// scrb_evt_fifo.sv  Two-entry event FIFO and event port
// ----------------------------------------------------------------------------

module scrb_evt_fifo (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Sources in order of age, oldest first
  input  logic [2:0]          push_valid,
  input  logic [2:0][1:0]     push_kind,
  input  logic [2:0][3:0]     push_device,
  input  logic [2:0][33:0]    push_addr,
  output logic [1:0]          drop_count,

  // Partition port
  output logic                evt_valid,
  input  logic                evt_ready,
  output logic [1:0]          evt_kind,
  output logic [3:0]          evt_device,
  output logic [33:0]         evt_addr
);

  logic               ready_reg;
  logic               offered;
  logic               taken;
  logic [1:0]         entry_valid;
  logic [39:0]        entry0;
  logic [39:0]        entry1;
  logic [1:0]         next_valid;
  logic [1:0][39:0]   next_entry;
  logic [1:0]         load;
  logic               entry0_clk;
  logic               entry1_clk;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // evt_ready arrives through its own port register, a cycle late. An event
  // is therefore shown for one cycle and then withdrawn for one, until the
  // registered ready says whether it was taken, so that no event is sent twice.
  assign taken = offered && ready_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_reg <= 1'b0;
      offered   <= 1'b0;
      evt_valid <= 1'b0;
    end else begin
      ready_reg <= evt_ready;
      offered   <= evt_valid;
      evt_valid <= !evt_valid && next_valid[0];
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  always_comb begin
    next_valid = entry_valid;
    next_entry = {entry1, entry0};
    load       = {1'b0, taken && entry_valid[1]};
    drop_count = 2'd0;

    if (taken) begin
      next_valid    = {1'b0, entry_valid[1]};
      next_entry[0] = entry1;
    end

    for (int i = 0; i < 3; i++) begin
      if (push_valid[i]) begin
        if (!next_valid[0]) begin
          next_valid[0] = 1'b1;
          next_entry[0] = {push_kind[i], push_device[i], push_addr[i]};
          load[0]       = 1'b1;
        end else if (!next_valid[1]) begin
          next_valid[1] = 1'b1;
          next_entry[1] = {push_kind[i], push_device[i], push_addr[i]};
          load[1]       = 1'b1;
        end else begin
          drop_count = drop_count + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 2'b00;
    end else begin
      entry_valid <= next_valid;
    end
  end

  scrb_clock_gate u_gate_entry0 (
    .clk         (clk),
    .enable      (rst || load[0]),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  always_ff @(posedge entry0_clk) begin
    if (rst) begin
      entry0 <= '0;
    end else begin
      entry0 <= next_entry[0];
    end
  end

  scrb_clock_gate u_gate_entry1 (
    .clk         (clk),
    .enable      (load[1]),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry1_clk) begin
    entry1 <= next_entry[1];
  end

  assign evt_kind   = entry0[39:38];
  assign evt_device = entry0[37:34];
  assign evt_addr   = entry0[33:0];

endmodule
