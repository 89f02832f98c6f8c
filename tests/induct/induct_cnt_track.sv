// ----------------------------------------------------------------------------
// induct_cnt_track.sv  SRAM counter at full depth, one tracked SRAM word
// ----------------------------------------------------------------------------

module induct_cnt_track #(
  parameter int ROW     = 0,
  parameter int INDEX_W = 6,
  parameter int COUNT_W = 10,
  parameter int EPOCH_W = 10,
  parameter int DATA_W  = 21,
  parameter int HEAD_W  = DATA_W - EPOCH_W - COUNT_W,
  parameter int KEY_W   = INDEX_W + HEAD_W - 1
) (
  input  logic                       formal_clock,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       clearing,
  input  logic [INDEX_W-1:0]         sweep_index,
  input  logic                       refresh,
  input  logic [EPOCH_W-1:0]         epoch,
  input  logic [COUNT_W-1:0]         threshold,
  input  logic                       event_valid,
  input  logic [KEY_W-1:0]           event_key,
  input  logic [33:0]                event_addr,
  input  logic [3:0]                 event_device,
  input  logic                       csr_start,
  input  logic                       csr_write,
  input  logic [INDEX_W-1:0]         csr_index,
  input  logic [HEAD_W+COUNT_W-1:0]  csr_wdata,
  input  logic [DATA_W-1:0]          shared_data,
  input  logic [DATA_W-1:0]          grade_data
);

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  // Each step of the solver is half a clock period
  logic        clk         = 1'b0;
  logic [1:0]  formal_step = 2'd0;

  always_ff @(posedge formal_clock) begin
    clk <= !clk;
    if (formal_step != 2'd2) begin
      formal_step <= formal_step + 2'd1;
    end
  end

  // Reset is asserted through the first clock cycle. The scan enable is held
  // low, because it opens every clock gate, and in the netlist the flops
  // then shift the scan chain, which the RTL does not contain.
  always_comb begin
    if (formal_step != 2'd2) begin
      assume (rst);
    end
    assume (!scan_en);
  end

  // ==========================================================================
  // Tracked SRAM word
  // ==========================================================================

  // The script takes away the initial value of this register, so the solver
  // chooses the address, and it never changes.
  logic [INDEX_W-1:0]        tracked_address;

  always_ff @(posedge formal_clock) begin
    tracked_address <= tracked_address;
  end

  induct_track u_track (
    .tracked_address   (8'(tracked_address)),
    .reference_address (8'(u_reference.ram_address)),
    .grade_address     (8'(u_grade.ram_address)),
    .shared_data       (256'(shared_data)),
    .grade_data        (256'(grade_data))
  );

  // ==========================================================================
  // Both counters
  // ==========================================================================

  logic                      reference_event_drop;
  logic                      reference_csr_done;
  logic [DATA_W-1:0]         reference_csr_rdata;
  logic                      reference_alarm_valid;
  logic [33:0]               reference_alarm_addr;
  logic [3:0]                reference_alarm_device;
  logic                      grade_event_drop;
  logic                      grade_csr_done;
  logic [DATA_W-1:0]         grade_csr_rdata;
  logic                      grade_alarm_valid;
  logic [33:0]               grade_alarm_addr;
  logic [3:0]                grade_alarm_device;

  reference_scrb_cnt_sram #(
    .ROW     (ROW),
    .INDEX_W (INDEX_W),
    .COUNT_W (COUNT_W),
    .EPOCH_W (EPOCH_W),
    .DATA_W  (DATA_W)
  ) u_reference (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .clearing     (clearing),
    .sweep_index  (sweep_index),
    .refresh      (refresh),
    .epoch        (epoch),
    .threshold    (threshold),
    .event_valid  (event_valid),
    .event_key    (event_key),
    .event_addr   (event_addr),
    .event_device (event_device),
    .event_drop   (reference_event_drop),
    .csr_start    (csr_start),
    .csr_write    (csr_write),
    .csr_index    (csr_index),
    .csr_wdata    (csr_wdata),
    .csr_done     (reference_csr_done),
    .csr_rdata    (reference_csr_rdata),
    .alarm_valid  (reference_alarm_valid),
    .alarm_addr   (reference_alarm_addr),
    .alarm_device (reference_alarm_device)
  );

  grade_scrb_cnt_sram #(
    .ROW     (ROW),
    .INDEX_W (INDEX_W),
    .COUNT_W (COUNT_W),
    .EPOCH_W (EPOCH_W),
    .DATA_W  (DATA_W)
  ) u_grade (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .clearing     (clearing),
    .sweep_index  (sweep_index),
    .refresh      (refresh),
    .epoch        (epoch),
    .threshold    (threshold),
    .event_valid  (event_valid),
    .event_key    (event_key),
    .event_addr   (event_addr),
    .event_device (event_device),
    .event_drop   (grade_event_drop),
    .csr_start    (csr_start),
    .csr_write    (csr_write),
    .csr_index    (csr_index),
    .csr_wdata    (csr_wdata),
    .csr_done     (grade_csr_done),
    .csr_rdata    (grade_csr_rdata),
    .alarm_valid  (grade_alarm_valid),
    .alarm_addr   (grade_alarm_addr),
    .alarm_device (grade_alarm_device)
  );

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    assert (reference_event_drop   == grade_event_drop);
    assert (reference_csr_done     == grade_csr_done);
    assert (reference_csr_rdata    == grade_csr_rdata);
    assert (reference_alarm_valid  == grade_alarm_valid);
    assert (reference_alarm_addr   == grade_alarm_addr);
    assert (reference_alarm_device == grade_alarm_device);
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

`define SAME(name) assert (u_reference.name == u_grade.name);

  // Registers that both releases hold
  always_comb begin
    `SAME(csr_pending)
    `SAME(refresh_pending)
    `SAME(refresh_index)
    `SAME(held_valid)
    `SAME(held0_key)
    `SAME(held0_count)
    `SAME(held0_addr)
    `SAME(held0_device)
    `SAME(held1_key)
    `SAME(held1_count)
    `SAME(held1_addr)
    `SAME(held1_device)
    `SAME(fetch_valid)
    `SAME(fetch_update)
    `SAME(fetch_event)
    `SAME(fetch_read)
    `SAME(fetch_key)
    `SAME(fetch_count)
    `SAME(fetch_addr)
    `SAME(fetch_device)
    `SAME(calc_valid)
    `SAME(calc_update)
    `SAME(calc_event)
    `SAME(calc_read)
    `SAME(calc_kill)
    `SAME(calc_key)
    `SAME(calc_count)
    `SAME(calc_addr)
    `SAME(calc_device)
    `SAME(calc_need)
    `SAME(calc_threshold)
    `SAME(write_valid)
    `SAME(write_update)
    `SAME(write_read)
    `SAME(write_kill)
    `SAME(write_alarm)
    `SAME(write_index)
    `SAME(write_result)
    `SAME(write_addr)
    `SAME(write_device)
    `SAME(ram_read_data)
  end

  // The grade registers the forwarded base that release 1.2 selects in the
  // calculate stage. It is loaded only for a read, so it matches only while
  // the calculate stage is valid.
  always_comb begin
    if (u_reference.calc_valid) begin
      assert (u_reference.base == u_grade.calc_base);
    end
  end

  // Both SRAMs hold the same word at the tracked address. Since the address
  // is any address, the words are then equal at every address, and two reads
  // of the same untracked address can share one free value.
  if (ROW != 0) begin : g_row
    always_comb begin
      `SAME(g_row_ram.u_ram.u_ram.u_model.tracked_word)
    end
  end else begin : g_bank
    always_comb begin
      `SAME(g_bank_ram.u_ram.u_ram.u_model.tracked_word)
    end
  end

`undef SAME

endmodule
