// ----------------------------------------------------------------------------
// induct_cnt_flop.sv  Counter flags against release 1.2's, by induction
// ----------------------------------------------------------------------------

module induct_cnt_flop (
  input  logic          formal_clock,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          tick,
  input  logic          csr_req_valid,
  input  logic          csr_req_write,
  input  logic [9:0]    csr_req_addr,
  input  logic [31:0]   csr_req_wdata,
  input  logic          evt_ready,
  input  logic          line_valid,
  input  logic [1:0]    line_status,
  input  logic [3:0]    line_device,
  input  logic [33:0]   line_addr,
  input  logic          wb_done_pulse,
  input  logic          wb_drop_full_pulse,
  input  logic          wb_killed_pulse,
  input  logic [5:0]    wbq_count,
  input  logic          wbq_empty,

  // Outputs of the SRAM counter stubs
  input  logic          bank_event_drop,
  input  logic          bank_csr_done,
  input  logic [20:0]   bank_csr_rdata,
  input  logic          bank_alarm_valid,
  input  logic [33:0]   bank_alarm_addr,
  input  logic [3:0]    bank_alarm_device,
  input  logic          row_event_drop,
  input  logic          row_csr_done,
  input  logic [31:0]   row_csr_rdata,
  input  logic          row_alarm_valid,
  input  logic [33:0]   row_alarm_addr,
  input  logic [3:0]    row_alarm_device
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
  // Both partitions' management units
  // ==========================================================================

  logic          reference_csr_rsp_valid;
  logic [31:0]   reference_csr_rsp_rdata;
  logic          reference_evt_valid;
  logic [1:0]    reference_evt_kind;
  logic [3:0]    reference_evt_device;
  logic [33:0]   reference_evt_addr;
  logic          reference_ctrl_wb_en;
  logic          grade_csr_rsp_valid;
  logic [31:0]   grade_csr_rsp_rdata;
  logic          grade_evt_valid;
  logic [1:0]    grade_evt_kind;
  logic [3:0]    grade_evt_device;
  logic [33:0]   grade_evt_addr;
  logic          grade_ctrl_wb_en;

  reference_scrb_mgmt u_reference (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .tick               (tick),
    .csr_req_valid      (csr_req_valid),
    .csr_req_write      (csr_req_write),
    .csr_req_addr       (csr_req_addr),
    .csr_req_wdata      (csr_req_wdata),
    .csr_rsp_valid      (reference_csr_rsp_valid),
    .csr_rsp_rdata      (reference_csr_rsp_rdata),
    .evt_valid          (reference_evt_valid),
    .evt_ready          (evt_ready),
    .evt_kind           (reference_evt_kind),
    .evt_device         (reference_evt_device),
    .evt_addr           (reference_evt_addr),
    .line_valid         (line_valid),
    .line_status        (line_status),
    .line_device        (line_device),
    .line_addr          (line_addr),
    .wb_done_pulse      (wb_done_pulse),
    .wb_drop_full_pulse (wb_drop_full_pulse),
    .wb_killed_pulse    (wb_killed_pulse),
    .wbq_count          (wbq_count),
    .wbq_empty          (wbq_empty),
    .ctrl_wb_en         (reference_ctrl_wb_en)
  );

  grade_scrb_mgmt u_grade (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .tick               (tick),
    .csr_req_valid      (csr_req_valid),
    .csr_req_write      (csr_req_write),
    .csr_req_addr       (csr_req_addr),
    .csr_req_wdata      (csr_req_wdata),
    .csr_rsp_valid      (grade_csr_rsp_valid),
    .csr_rsp_rdata      (grade_csr_rsp_rdata),
    .evt_valid          (grade_evt_valid),
    .evt_ready          (evt_ready),
    .evt_kind           (grade_evt_kind),
    .evt_device         (grade_evt_device),
    .evt_addr           (grade_evt_addr),
    .line_valid         (line_valid),
    .line_status        (line_status),
    .line_device        (line_device),
    .line_addr          (line_addr),
    .wb_done_pulse      (wb_done_pulse),
    .wb_drop_full_pulse (wb_drop_full_pulse),
    .wb_killed_pulse    (wb_killed_pulse),
    .wbq_count          (wbq_count),
    .wbq_empty          (wbq_empty),
    .ctrl_wb_en         (grade_ctrl_wb_en)
  );

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    assert (reference_csr_rsp_valid == grade_csr_rsp_valid);
    assert (reference_csr_rsp_rdata == grade_csr_rsp_rdata);
    assert (reference_evt_valid     == grade_evt_valid);
    assert (reference_evt_kind      == grade_evt_kind);
    assert (reference_evt_device    == grade_evt_device);
    assert (reference_evt_addr      == grade_evt_addr);
    assert (reference_ctrl_wb_en    == grade_ctrl_wb_en);
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

`define SAME(name) assert (u_reference.name == u_grade.name);

  // Registers that both releases hold
  always_comb begin
    `SAME(tick_reg)
    `SAME(line_reg)
    `SAME(line_status_reg)
    `SAME(line_device_reg)
    `SAME(line_addr_reg)
    `SAME(wb_done_reg)
    `SAME(wb_drop_full_reg)
    `SAME(wb_killed_reg)
    `SAME(epoch)
    `SAME(clearing)
    `SAME(sweep_index)
    `SAME(refresh_timer)
    `SAME(u_csr.request)
    `SAME(u_csr.request_write)
    `SAME(u_csr.request_addr)
    `SAME(u_csr.request_wdata)
    `SAME(u_csr.ctrl_wb_en)
    `SAME(u_csr.ctrl_cnt_en)
    `SAME(u_csr.rd_threshold)
    `SAME(u_csr.bank_threshold)
    `SAME(u_csr.row_threshold)
    `SAME(u_csr.csr_rsp_valid)
    `SAME(u_csr.csr_rsp_rdata)
    `SAME(rd_counts)
    `SAME(rd_flags)
    `SAME(u_evt_fifo.ready_reg)
    `SAME(u_evt_fifo.offered)
    `SAME(u_evt_fifo.evt_valid)
    `SAME(u_evt_fifo.entry_valid)
    `SAME(u_evt_fifo.entry0)
    `SAME(u_evt_fifo.entry1)
    `SAME(u_stats.pending)
    `SAME(stats)
  end

  // The SRAM counters are compared at their pins
  always_comb begin
    `SAME(u_cnt_bank.rst)
    `SAME(u_cnt_bank.scan_en)
    `SAME(u_cnt_bank.clearing)
    `SAME(u_cnt_bank.sweep_index)
    `SAME(u_cnt_bank.refresh)
    `SAME(u_cnt_bank.epoch)
    `SAME(u_cnt_bank.threshold)
    `SAME(u_cnt_bank.event_valid)
    `SAME(u_cnt_bank.event_key)
    `SAME(u_cnt_bank.event_addr)
    `SAME(u_cnt_bank.event_device)
    `SAME(u_cnt_bank.csr_start)
    `SAME(u_cnt_bank.csr_write)
    `SAME(u_cnt_bank.csr_index)
    `SAME(u_cnt_bank.csr_wdata)
    `SAME(u_cnt_row.rst)
    `SAME(u_cnt_row.scan_en)
    `SAME(u_cnt_row.clearing)
    `SAME(u_cnt_row.sweep_index)
    `SAME(u_cnt_row.refresh)
    `SAME(u_cnt_row.epoch)
    `SAME(u_cnt_row.threshold)
    `SAME(u_cnt_row.event_valid)
    `SAME(u_cnt_row.event_key)
    `SAME(u_cnt_row.event_addr)
    `SAME(u_cnt_row.event_device)
    `SAME(u_cnt_row.csr_start)
    `SAME(u_cnt_row.csr_write)
    `SAME(u_cnt_row.csr_index)
    `SAME(u_cnt_row.csr_wdata)
  end

`undef SAME

  // The grade's registered threshold write is the slave's decode of it
  always_comb begin
    assert (u_grade.rd_threshold_write == u_grade.u_csr.write_rd_threshold);
  end

  // Each flag is release 1.2's compare of the count after an increment with
  // the present threshold, the count taken as it is now (steady) or after a
  // decay tick (decay)
  logic [7:0] threshold;

  assign threshold = u_grade.rd_threshold;

  for (genvar i = 0; i < 20; i++) begin : g_flag
    logic [7:0] count;
    logic [7:0] steady_count;
    logic [7:0] decay_count;

    assign count        = u_grade.rd_counts[i];
    assign steady_count = (count == 8'hFF) ? 8'hFF : count + 8'd1;
    assign decay_count  = (count == 8'd0) ? 8'd1 : count;

    always_comb begin
      assert (u_grade.u_cnt_flop.primed_steady[i] == (threshold != 8'd0 && steady_count >= threshold));
      assert (u_grade.u_cnt_flop.primed_decay[i]  == (threshold != 8'd0 && decay_count >= threshold));
    end
  end

endmodule
