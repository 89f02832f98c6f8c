// ----------------------------------------------------------------------------
// scrb_errlog.sv  Error event log with round-robin arbiter
// ----------------------------------------------------------------------------

module scrb_errlog #(
  parameter int LANES   = 6,
  parameter int ENTRIES = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Events from the lanes
  input  logic [LANES-1:0]       evt_valid,
  output logic [LANES-1:0]       evt_take,
  input  logic [LANES-1:0][1:0]  evt_kind,
  input  logic [LANES-1:0][3:0]  evt_device,
  input  logic [LANES-1:0][33:0] evt_addr,

  // Register interface
  input  logic                   pop,
  input  logic                   overflow_clear,
  input  logic                   overflow_count_clear,
  output logic [4:0]             count,
  output logic                   overflow,
  output logic [15:0]            overflow_count,
  output logic                   head_valid,
  output logic [33:0]            head_addr,
  output logic [2:0]             head_subch,
  output logic [1:0]             head_kind,
  output logic [3:0]             head_device
);

  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int LANE_BITS    = $clog2(LANES);

  typedef struct packed {
    logic [2:0]  subch;
    logic [1:0]  kind;
    logic [3:0]  device;
    logic [33:0] addr;
  } entry_t;

  // ==========================================================================
  // Round-robin arbiter
  // ==========================================================================

  // The lowest valid lane above the last grant wins, else the lowest valid
  // lane.
  logic [LANE_BITS-1:0] last_grant;
  logic [LANE_BITS-1:0] grant_lane;
  logic                 grant;

  always_comb begin
    grant      = 1'b0;
    grant_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (evt_valid[lane]) begin
        grant      = 1'b1;
        grant_lane = LANE_BITS'(lane);
      end
    end
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (evt_valid[lane] && (LANE_BITS'(lane) > last_grant)) begin
        grant_lane = LANE_BITS'(lane);
      end
    end
  end

  always_comb begin
    evt_take = '0;
    if (grant) begin
      evt_take[grant_lane] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= LANE_BITS'(LANES - 1);
    end else if (grant) begin
      last_grant <= grant_lane;
    end
  end

  entry_t incoming;

  assign incoming = '{
    subch:  3'(grant_lane),
    kind:   evt_kind[grant_lane],
    device: evt_device[grant_lane],
    addr:   evt_addr[grant_lane]
  };

  // ==========================================================================
  // Pointers and count
  // ==========================================================================

  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic                    full;
  logic                    empty;
  logic                    push;
  logic                    lost;
  logic                    remove;

  assign full   = (count == 5'(ENTRIES));
  assign empty  = (count == '0);
  assign push   = grant && !full;
  assign lost   = grant && full;
  assign remove = pop && !empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (remove) begin
        head <= head + 1'b1;
      end
      if (push && !remove) begin
        count <= count + 1'b1;
      end else if (remove && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  entry_t [ENTRIES-1:0] entry;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic   entry_clk;
    entry_t stored;

    scrb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (tail == POINTER_BITS'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign entry[index] = stored;
  end

  // Head fields read as zero while the log is empty.
  entry_t head_entry;

  assign head_entry  = empty ? '0 : entry[head];
  assign head_valid  = !empty;
  assign head_addr   = head_entry.addr;
  assign head_subch  = head_entry.subch;
  assign head_kind   = head_entry.kind;
  assign head_device = head_entry.device;

  // ==========================================================================
  // Overflow
  // ==========================================================================

  // A loss in the same cycle as a clear sets the flag again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow       <= 1'b0;
      overflow_count <= '0;
    end else begin
      if (lost) begin
        overflow <= 1'b1;
      end else if (overflow_clear) begin
        overflow <= 1'b0;
      end

      if (overflow_count_clear) begin
        overflow_count <= {15'b0, lost};
      end else if (lost && (overflow_count != '1)) begin
        overflow_count <= overflow_count + 1'b1;
      end
    end
  end

endmodule
