// ----------------------------------------------------------------------------
// scrb_subch.sv  Subchannel partition
// ----------------------------------------------------------------------------

module scrb_subch #(
  parameter int WBQ_DEPTH = 32
) (
  // Read return
  input  logic           rd_valid,
  output logic           rd_ready,
  input  logic           rd_last,
  input  logic           rd_patrol,
  input  logic [7:0]     rd_id,
  input  logic [33:0]    rd_addr,
  input  logic [319:0]   rd_data,

  // Corrected return
  output logic           rsp_valid,
  output logic           rsp_last,
  output logic           rsp_patrol,
  output logic [1:0]     rsp_status,
  output logic [3:0]     rsp_device,
  output logic [7:0]     rsp_id,
  output logic [255:0]   rsp_data,

  // Write-back
  output logic           wb_valid,
  input  logic           wb_ready,
  output logic           wb_last,
  output logic [33:0]    wb_addr,
  output logic [319:0]   wb_data,

  // Host-write snoop
  input  logic           snp_valid,
  input  logic [33:0]    snp_addr,

  // Patrol request
  output logic           pat_valid,
  input  logic           pat_ready,
  output logic [33:0]    pat_addr,

  // Clock, reset and test
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out,

  // Decay tick
  input  logic           tick,

  // Register bus
  input  logic           csr_req_valid,
  input  logic           csr_req_write,
  input  logic [9:0]     csr_req_addr,
  input  logic [31:0]    csr_req_wdata,
  output logic           csr_rsp_valid,
  output logic [31:0]    csr_rsp_rdata,

  // Error events
  output logic           evt_valid,
  input  logic           evt_ready,
  output logic [1:0]     evt_kind,
  output logic [3:0]     evt_device,
  output logic [33:0]    evt_addr,

  // Patrol offers
  input  logic           walk_valid,
  output logic           walk_ready,
  input  logic [33:0]    walk_addr
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic rst;

  scrb_subch_reset u_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // The chains are stitched in layout, and test_mode selects no clock here
  assign scan_out = '0;

  // ==========================================================================
  // Decoder
  // ==========================================================================

  logic             line_valid;
  logic [1:0]       line_status;
  logic [3:0]       line_device;
  logic [33:0]      line_addr;
  logic [3:0]       stage_valid;
  logic [3:0][33:0] stage_addr;
  logic             record_valid;
  logic [33:0]      record_addr;
  logic [3:0]       stage_kill;
  logic             record_kill;
  logic             reserve_grant;
  logic             first_pass;
  logic             second_pass;
  logic             line_corrected;
  logic             line_reserved;
  logic             line_killed;
  logic [33:0]      pass_addr;

  scrb_dec u_dec (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst            (rst),
    .scan_en        (scan_en),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_last        (rd_last),
    .rd_patrol      (rd_patrol),
    .rd_id          (rd_id),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .rsp_valid      (rsp_valid),
    .rsp_last       (rsp_last),
    .rsp_patrol     (rsp_patrol),
    .rsp_status     (rsp_status),
    .rsp_device     (rsp_device),
    .rsp_id         (rsp_id),
    .rsp_data       (rsp_data),
    .line_valid     (line_valid),
    .line_status    (line_status),
    .line_device    (line_device),
    .line_addr      (line_addr),
    .stage_valid    (stage_valid),
    .stage_addr     (stage_addr),
    .record_valid   (record_valid),
    .record_addr    (record_addr),
    .stage_kill     (stage_kill),
    .record_kill    (record_kill),
    .reserve_grant  (reserve_grant),
    .first_pass     (first_pass),
    .second_pass    (second_pass),
    .line_corrected (line_corrected),
    .line_reserved  (line_reserved),
    .line_killed    (line_killed),
    .pass_addr      (pass_addr)
  );

  // ==========================================================================
  // Write-back queue and snoop
  // ==========================================================================

  logic             ctrl_wb_en;
  logic [5:0]       wbq_count;
  logic             wbq_empty;
  logic             wb_done_pulse;
  logic             wb_drop_full_pulse;
  logic             wb_killed_pulse;

  scrb_wbq #(
    .WBQ_DEPTH (WBQ_DEPTH)
  ) u_wbq (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .snp_valid          (snp_valid),
    .snp_addr           (snp_addr),
    .wb_valid           (wb_valid),
    .wb_ready           (wb_ready),
    .wb_last            (wb_last),
    .wb_addr            (wb_addr),
    .wb_data            (wb_data),
    .stage_valid        (stage_valid),
    .stage_addr         (stage_addr),
    .record_valid       (record_valid),
    .record_addr        (record_addr),
    .stage_kill         (stage_kill),
    .record_kill        (record_kill),
    .reserve_grant      (reserve_grant),
    .first_pass         (first_pass),
    .second_pass        (second_pass),
    .line_corrected     (line_corrected),
    .line_reserved      (line_reserved),
    .line_killed        (line_killed),
    .pass_addr          (pass_addr),
    .enqueue_data       (rsp_data),
    .ctrl_wb_en         (ctrl_wb_en),
    .wbq_count          (wbq_count),
    .wbq_empty          (wbq_empty),
    .wb_done_pulse      (wb_done_pulse),
    .wb_drop_full_pulse (wb_drop_full_pulse),
    .wb_killed_pulse    (wb_killed_pulse)
  );

  // ==========================================================================
  // Counters, registers and events
  // ==========================================================================

  scrb_mgmt u_mgmt (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .tick               (tick),
    .csr_req_valid      (csr_req_valid),
    .csr_req_write      (csr_req_write),
    .csr_req_addr       (csr_req_addr),
    .csr_req_wdata      (csr_req_wdata),
    .csr_rsp_valid      (csr_rsp_valid),
    .csr_rsp_rdata      (csr_rsp_rdata),
    .evt_valid          (evt_valid),
    .evt_ready          (evt_ready),
    .evt_kind           (evt_kind),
    .evt_device         (evt_device),
    .evt_addr           (evt_addr),
    .line_valid         (line_valid),
    .line_status        (line_status),
    .line_device        (line_device),
    .line_addr          (line_addr),
    .wb_done_pulse      (wb_done_pulse),
    .wb_drop_full_pulse (wb_drop_full_pulse),
    .wb_killed_pulse    (wb_killed_pulse),
    .wbq_count          (wbq_count),
    .wbq_empty          (wbq_empty),
    .ctrl_wb_en         (ctrl_wb_en)
  );

  // ==========================================================================
  // Patrol forwarding
  // ==========================================================================

  scrb_patrol_fwd u_patrol_fwd (
    .clk        (clk),
    .rst        (rst),
    .walk_valid (walk_valid),
    .walk_ready (walk_ready),
    .walk_addr  (walk_addr),
    .pat_valid  (pat_valid),
    .pat_ready  (pat_ready),
    .pat_addr   (pat_addr)
  );

endmodule
