// ----------------------------------------------------------------------------
// scrb_top.sv  Scrub engine top level
// ----------------------------------------------------------------------------

module scrb_top (
  // Clocks and resets
  input  logic           clk,
  input  logic           ref_clk,
  input  logic           rst_n,
  input  logic           axi_rst_n,
  input  logic           ref_rst_n,
  output logic           axi_clk_out,

  // AXI4-Lite register bus
  input  logic           s_axi_awvalid,
  output logic           s_axi_awready,
  input  logic [15:0]    s_axi_awaddr,
  input  logic [2:0]     s_axi_awprot,
  input  logic           s_axi_wvalid,
  output logic           s_axi_wready,
  input  logic [31:0]    s_axi_wdata,
  input  logic [3:0]     s_axi_wstrb,
  output logic           s_axi_bvalid,
  input  logic           s_axi_bready,
  output logic [1:0]     s_axi_bresp,
  input  logic           s_axi_arvalid,
  output logic           s_axi_arready,
  input  logic [15:0]    s_axi_araddr,
  input  logic [2:0]     s_axi_arprot,
  output logic           s_axi_rvalid,
  input  logic           s_axi_rready,
  output logic [31:0]    s_axi_rdata,
  output logic [1:0]     s_axi_rresp,
  output logic           irq,

  // Test
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [51:0]    scan_in,
  output logic [51:0]    scan_out,

  // Subchannel 0 controller
  input  logic           mc0_rd_valid,
  output logic           mc0_rd_ready,
  input  logic           mc0_rd_last,
  input  logic           mc0_rd_patrol,
  input  logic [7:0]     mc0_rd_id,
  input  logic [33:0]    mc0_rd_addr,
  input  logic [319:0]   mc0_rd_data,
  output logic           mc0_rsp_valid,
  output logic           mc0_rsp_last,
  output logic           mc0_rsp_patrol,
  output logic [1:0]     mc0_rsp_status,
  output logic [3:0]     mc0_rsp_device,
  output logic [7:0]     mc0_rsp_id,
  output logic [255:0]   mc0_rsp_data,
  output logic           mc0_wb_valid,
  input  logic           mc0_wb_ready,
  output logic           mc0_wb_last,
  output logic [33:0]    mc0_wb_addr,
  output logic [319:0]   mc0_wb_data,
  input  logic           mc0_snp_valid,
  input  logic [33:0]    mc0_snp_addr,
  output logic           mc0_pat_valid,
  input  logic           mc0_pat_ready,
  output logic [33:0]    mc0_pat_addr,

  // Subchannel 1 controller
  input  logic           mc1_rd_valid,
  output logic           mc1_rd_ready,
  input  logic           mc1_rd_last,
  input  logic           mc1_rd_patrol,
  input  logic [7:0]     mc1_rd_id,
  input  logic [33:0]    mc1_rd_addr,
  input  logic [319:0]   mc1_rd_data,
  output logic           mc1_rsp_valid,
  output logic           mc1_rsp_last,
  output logic           mc1_rsp_patrol,
  output logic [1:0]     mc1_rsp_status,
  output logic [3:0]     mc1_rsp_device,
  output logic [7:0]     mc1_rsp_id,
  output logic [255:0]   mc1_rsp_data,
  output logic           mc1_wb_valid,
  input  logic           mc1_wb_ready,
  output logic           mc1_wb_last,
  output logic [33:0]    mc1_wb_addr,
  output logic [319:0]   mc1_wb_data,
  input  logic           mc1_snp_valid,
  input  logic [33:0]    mc1_snp_addr,
  output logic           mc1_pat_valid,
  input  logic           mc1_pat_ready,
  output logic [33:0]    mc1_pat_addr,

  // Subchannel 2 controller
  input  logic           mc2_rd_valid,
  output logic           mc2_rd_ready,
  input  logic           mc2_rd_last,
  input  logic           mc2_rd_patrol,
  input  logic [7:0]     mc2_rd_id,
  input  logic [33:0]    mc2_rd_addr,
  input  logic [319:0]   mc2_rd_data,
  output logic           mc2_rsp_valid,
  output logic           mc2_rsp_last,
  output logic           mc2_rsp_patrol,
  output logic [1:0]     mc2_rsp_status,
  output logic [3:0]     mc2_rsp_device,
  output logic [7:0]     mc2_rsp_id,
  output logic [255:0]   mc2_rsp_data,
  output logic           mc2_wb_valid,
  input  logic           mc2_wb_ready,
  output logic           mc2_wb_last,
  output logic [33:0]    mc2_wb_addr,
  output logic [319:0]   mc2_wb_data,
  input  logic           mc2_snp_valid,
  input  logic [33:0]    mc2_snp_addr,
  output logic           mc2_pat_valid,
  input  logic           mc2_pat_ready,
  output logic [33:0]    mc2_pat_addr,

  // Subchannel 3 controller
  input  logic           mc3_rd_valid,
  output logic           mc3_rd_ready,
  input  logic           mc3_rd_last,
  input  logic           mc3_rd_patrol,
  input  logic [7:0]     mc3_rd_id,
  input  logic [33:0]    mc3_rd_addr,
  input  logic [319:0]   mc3_rd_data,
  output logic           mc3_rsp_valid,
  output logic           mc3_rsp_last,
  output logic           mc3_rsp_patrol,
  output logic [1:0]     mc3_rsp_status,
  output logic [3:0]     mc3_rsp_device,
  output logic [7:0]     mc3_rsp_id,
  output logic [255:0]   mc3_rsp_data,
  output logic           mc3_wb_valid,
  input  logic           mc3_wb_ready,
  output logic           mc3_wb_last,
  output logic [33:0]    mc3_wb_addr,
  output logic [319:0]   mc3_wb_data,
  input  logic           mc3_snp_valid,
  input  logic [33:0]    mc3_snp_addr,
  output logic           mc3_pat_valid,
  input  logic           mc3_pat_ready,
  output logic [33:0]    mc3_pat_addr,

  // Subchannel 4 controller
  input  logic           mc4_rd_valid,
  output logic           mc4_rd_ready,
  input  logic           mc4_rd_last,
  input  logic           mc4_rd_patrol,
  input  logic [7:0]     mc4_rd_id,
  input  logic [33:0]    mc4_rd_addr,
  input  logic [319:0]   mc4_rd_data,
  output logic           mc4_rsp_valid,
  output logic           mc4_rsp_last,
  output logic           mc4_rsp_patrol,
  output logic [1:0]     mc4_rsp_status,
  output logic [3:0]     mc4_rsp_device,
  output logic [7:0]     mc4_rsp_id,
  output logic [255:0]   mc4_rsp_data,
  output logic           mc4_wb_valid,
  input  logic           mc4_wb_ready,
  output logic           mc4_wb_last,
  output logic [33:0]    mc4_wb_addr,
  output logic [319:0]   mc4_wb_data,
  input  logic           mc4_snp_valid,
  input  logic [33:0]    mc4_snp_addr,
  output logic           mc4_pat_valid,
  input  logic           mc4_pat_ready,
  output logic [33:0]    mc4_pat_addr,

  // Subchannel 5 controller
  input  logic           mc5_rd_valid,
  output logic           mc5_rd_ready,
  input  logic           mc5_rd_last,
  input  logic           mc5_rd_patrol,
  input  logic [7:0]     mc5_rd_id,
  input  logic [33:0]    mc5_rd_addr,
  input  logic [319:0]   mc5_rd_data,
  output logic           mc5_rsp_valid,
  output logic           mc5_rsp_last,
  output logic           mc5_rsp_patrol,
  output logic [1:0]     mc5_rsp_status,
  output logic [3:0]     mc5_rsp_device,
  output logic [7:0]     mc5_rsp_id,
  output logic [255:0]   mc5_rsp_data,
  output logic           mc5_wb_valid,
  input  logic           mc5_wb_ready,
  output logic           mc5_wb_last,
  output logic [33:0]    mc5_wb_addr,
  output logic [319:0]   mc5_wb_data,
  input  logic           mc5_snp_valid,
  input  logic [33:0]    mc5_snp_addr,
  output logic           mc5_pat_valid,
  input  logic           mc5_pat_ready,
  output logic [33:0]    mc5_pat_addr
);

  localparam int LANES = 6;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic axi_clk_divided;
  logic axi_clk;
  logic ref_clk_muxed;
  logic divider_phase_clear;

  scrb_clock_div u_axi_clk_div (
    .clk         (clk),
    .phase_clear (divider_phase_clear),
    .clk_out     (axi_clk_divided)
  );

  assign axi_clk_out = axi_clk_divided;

  scrb_clock_mux u_axi_clk_mux (
    .func_clk  (axi_clk_divided),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (axi_clk)
  );

  scrb_clock_mux u_ref_clk_mux (
    .func_clk  (ref_clk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (ref_clk_muxed)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic [LANES-1:0] subch_rst_n;
  logic [LANES-1:0] lane_rst_n;
  logic             core_rst_n;
  logic             axi_rst_sync_n;
  logic             ref_rst_sync_n;

  scrb_top_reset #(
    .LANES (LANES)
  ) u_reset (
    .clk                 (clk),
    .axi_clk             (axi_clk),
    .ref_clk             (ref_clk_muxed),
    .rst_n               (rst_n),
    .axi_rst_n           (axi_rst_n),
    .ref_rst_n           (ref_rst_n),
    .subch_rst_n         (subch_rst_n),
    .lane_rst_n          (lane_rst_n),
    .core_rst_n          (core_rst_n),
    .divider_phase_clear (divider_phase_clear),
    .axi_rst_sync_n      (axi_rst_sync_n),
    .ref_rst_sync_n      (ref_rst_sync_n)
  );

  // ==========================================================================
  // AXI slave
  // ==========================================================================

  logic        req;
  logic        req_write;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic        core_busy;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        irq_pending;

  scrb_axi_slave u_axi (
    .clk           (axi_clk),
    .rst_n         (axi_rst_sync_n),
    .scan_en       (scan_en),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .core_rst_n    (core_rst_n),
    .irq_pending   (irq_pending),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .core_busy     (core_busy),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata)
  );

  // Unused protection attributes
  logic unused_prot;

  assign unused_prot = ^{s_axi_awprot, s_axi_arprot};

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic                   tick_enable;
  logic [15:0]            tick_divisor;
  logic [4:0]             log_count;
  logic                   log_overflow;
  logic [15:0]            log_overflow_count;
  logic                   log_head_valid;
  logic [33:0]            log_head_addr;
  logic [2:0]             log_head_subch;
  logic [1:0]             log_head_kind;
  logic [3:0]             log_head_device;
  logic                   log_pop;
  logic                   log_overflow_clear;
  logic                   log_overflow_count_clear;
  logic [LANES-1:0]       walker_access;
  logic                   walker_write;
  logic [2:0]             walker_index;
  logic [31:0]            walker_wdata;
  logic [LANES-1:0][31:0] walker_rdata;
  logic [LANES-1:0]       walker_pass_end;
  logic                   csr_start;
  logic [2:0]             csr_lane;
  logic                   csr_write;
  logic [9:0]             csr_addr;
  logic [31:0]            csr_wdata;
  logic                   csr_done;
  logic [31:0]            csr_rdata;

  scrb_regfile #(
    .LANES (LANES)
  ) u_regfile (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .req                      (req),
    .req_write                (req_write),
    .req_addr                 (req_addr),
    .req_wdata                (req_wdata),
    .busy                     (core_busy),
    .ack                      (core_ack),
    .rdata                    (core_rdata),
    .tick_enable              (tick_enable),
    .tick_divisor             (tick_divisor),
    .irq_pending              (irq_pending),
    .log_count                (log_count),
    .log_overflow             (log_overflow),
    .log_overflow_count       (log_overflow_count),
    .log_head_valid           (log_head_valid),
    .log_head_addr            (log_head_addr),
    .log_head_subch           (log_head_subch),
    .log_head_kind            (log_head_kind),
    .log_head_device          (log_head_device),
    .log_pop                  (log_pop),
    .log_overflow_clear       (log_overflow_clear),
    .log_overflow_count_clear (log_overflow_count_clear),
    .walker_access            (walker_access),
    .walker_write             (walker_write),
    .walker_index             (walker_index),
    .walker_wdata             (walker_wdata),
    .walker_rdata             (walker_rdata),
    .walker_pass_end          (walker_pass_end),
    .csr_start                (csr_start),
    .csr_lane                 (csr_lane),
    .csr_write                (csr_write),
    .csr_addr                 (csr_addr),
    .csr_wdata                (csr_wdata),
    .csr_done                 (csr_done),
    .csr_rdata                (csr_rdata)
  );

  // ==========================================================================
  // Partition register master
  // ==========================================================================

  logic [LANES-1:0]       master_req_valid;
  logic [LANES-1:0]       master_rsp_valid;
  logic [LANES-1:0][31:0] master_rsp_rdata;

  scrb_csr_master #(
    .LANES (LANES)
  ) u_csr_master (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .start     (csr_start),
    .lane      (csr_lane),
    .done      (csr_done),
    .rdata     (csr_rdata),
    .req_valid (master_req_valid),
    .rsp_valid (master_rsp_valid),
    .rsp_rdata (master_rsp_rdata)
  );

  // ==========================================================================
  // Error log
  // ==========================================================================

  logic [LANES-1:0]       log_evt_valid;
  logic [LANES-1:0]       log_evt_take;
  logic [LANES-1:0][1:0]  log_evt_kind;
  logic [LANES-1:0][3:0]  log_evt_device;
  logic [LANES-1:0][33:0] log_evt_addr;

  scrb_errlog #(
    .LANES   (LANES),
    .ENTRIES (16)
  ) u_errlog (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .evt_valid            (log_evt_valid),
    .evt_take             (log_evt_take),
    .evt_kind             (log_evt_kind),
    .evt_device           (log_evt_device),
    .evt_addr             (log_evt_addr),
    .pop                  (log_pop),
    .overflow_clear       (log_overflow_clear),
    .overflow_count_clear (log_overflow_count_clear),
    .count                (log_count),
    .overflow             (log_overflow),
    .overflow_count       (log_overflow_count),
    .head_valid           (log_head_valid),
    .head_addr            (log_head_addr),
    .head_subch           (log_head_subch),
    .head_kind            (log_head_kind),
    .head_device          (log_head_device)
  );

  // ==========================================================================
  // Tick
  // ==========================================================================

  logic tick;

  scrb_tick u_tick (
    .ref_clk   (ref_clk_muxed),
    .ref_rst_n (ref_rst_sync_n),
    .clk       (clk),
    .rst_n     (core_rst_n),
    .enable    (tick_enable),
    .divisor   (tick_divisor),
    .tick      (tick)
  );

  // ==========================================================================
  // Lanes: walker and partition port registers
  // ==========================================================================

  logic [LANES-1:0]       subch_tick;
  logic [LANES-1:0]       subch_csr_req_valid;
  logic [LANES-1:0]       subch_csr_req_write;
  logic [LANES-1:0][9:0]  subch_csr_req_addr;
  logic [LANES-1:0][31:0] subch_csr_req_wdata;
  logic [LANES-1:0]       subch_csr_rsp_valid;
  logic [LANES-1:0][31:0] subch_csr_rsp_rdata;
  logic [LANES-1:0]       subch_evt_valid;
  logic [LANES-1:0]       subch_evt_ready;
  logic [LANES-1:0][1:0]  subch_evt_kind;
  logic [LANES-1:0][3:0]  subch_evt_device;
  logic [LANES-1:0][33:0] subch_evt_addr;
  logic [LANES-1:0]       subch_walk_valid;
  logic [LANES-1:0]       subch_walk_ready;
  logic [LANES-1:0][33:0] subch_walk_addr;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    scrb_walker u_walker (
      .clk          (clk),
      .rst_n        (lane_rst_n[lane]),
      .scan_en      (scan_en),
      .access       (walker_access[lane]),
      .access_write (walker_write),
      .access_index (walker_index),
      .access_wdata (walker_wdata),
      .access_rdata (walker_rdata[lane]),
      .walk_valid   (subch_walk_valid[lane]),
      .walk_ready   (subch_walk_ready[lane]),
      .walk_addr    (subch_walk_addr[lane]),
      .pass_end     (walker_pass_end[lane])
    );

    scrb_partition_port u_port (
      .clk              (clk),
      .rst_n            (lane_rst_n[lane]),
      .scan_en          (scan_en),
      .master_req_valid (master_req_valid[lane]),
      .master_req_write (csr_write),
      .master_req_addr  (csr_addr),
      .master_req_wdata (csr_wdata),
      .master_rsp_valid (master_rsp_valid[lane]),
      .master_rsp_rdata (master_rsp_rdata[lane]),
      .log_evt_valid    (log_evt_valid[lane]),
      .log_evt_take     (log_evt_take[lane]),
      .log_evt_kind     (log_evt_kind[lane]),
      .log_evt_device   (log_evt_device[lane]),
      .log_evt_addr     (log_evt_addr[lane]),
      .tick_in          (tick),
      .csr_req_valid    (subch_csr_req_valid[lane]),
      .csr_req_write    (subch_csr_req_write[lane]),
      .csr_req_addr     (subch_csr_req_addr[lane]),
      .csr_req_wdata    (subch_csr_req_wdata[lane]),
      .csr_rsp_valid    (subch_csr_rsp_valid[lane]),
      .csr_rsp_rdata    (subch_csr_rsp_rdata[lane]),
      .evt_valid        (subch_evt_valid[lane]),
      .evt_ready        (subch_evt_ready[lane]),
      .evt_kind         (subch_evt_kind[lane]),
      .evt_device       (subch_evt_device[lane]),
      .evt_addr         (subch_evt_addr[lane]),
      .tick             (subch_tick[lane])
    );

  end

  // ==========================================================================
  // Top scan chains
  // ==========================================================================

  // Chains 48 to 51 are stitched in layout.
  logic unused_scan_in;

  assign scan_out[51:48] = '0;
  assign unused_scan_in  = ^scan_in[51:48];

  // ==========================================================================
  // Partitions
  // ==========================================================================

  scrb_subch u_subch0 (
    .rd_valid      (mc0_rd_valid),
    .rd_ready      (mc0_rd_ready),
    .rd_last       (mc0_rd_last),
    .rd_patrol     (mc0_rd_patrol),
    .rd_id         (mc0_rd_id),
    .rd_addr       (mc0_rd_addr),
    .rd_data       (mc0_rd_data),
    .rsp_valid     (mc0_rsp_valid),
    .rsp_last      (mc0_rsp_last),
    .rsp_patrol    (mc0_rsp_patrol),
    .rsp_status    (mc0_rsp_status),
    .rsp_device    (mc0_rsp_device),
    .rsp_id        (mc0_rsp_id),
    .rsp_data      (mc0_rsp_data),
    .wb_valid      (mc0_wb_valid),
    .wb_ready      (mc0_wb_ready),
    .wb_last       (mc0_wb_last),
    .wb_addr       (mc0_wb_addr),
    .wb_data       (mc0_wb_data),
    .snp_valid     (mc0_snp_valid),
    .snp_addr      (mc0_snp_addr),
    .pat_valid     (mc0_pat_valid),
    .pat_ready     (mc0_pat_ready),
    .pat_addr      (mc0_pat_addr),
    .clk           (clk),
    .rst_n         (subch_rst_n[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0]),
    .tick          (subch_tick[0]),
    .csr_req_valid (subch_csr_req_valid[0]),
    .csr_req_write (subch_csr_req_write[0]),
    .csr_req_addr  (subch_csr_req_addr[0]),
    .csr_req_wdata (subch_csr_req_wdata[0]),
    .csr_rsp_valid (subch_csr_rsp_valid[0]),
    .csr_rsp_rdata (subch_csr_rsp_rdata[0]),
    .evt_valid     (subch_evt_valid[0]),
    .evt_ready     (subch_evt_ready[0]),
    .evt_kind      (subch_evt_kind[0]),
    .evt_device    (subch_evt_device[0]),
    .evt_addr      (subch_evt_addr[0]),
    .walk_valid    (subch_walk_valid[0]),
    .walk_ready    (subch_walk_ready[0]),
    .walk_addr     (subch_walk_addr[0])
  );

  scrb_subch u_subch1 (
    .rd_valid      (mc1_rd_valid),
    .rd_ready      (mc1_rd_ready),
    .rd_last       (mc1_rd_last),
    .rd_patrol     (mc1_rd_patrol),
    .rd_id         (mc1_rd_id),
    .rd_addr       (mc1_rd_addr),
    .rd_data       (mc1_rd_data),
    .rsp_valid     (mc1_rsp_valid),
    .rsp_last      (mc1_rsp_last),
    .rsp_patrol    (mc1_rsp_patrol),
    .rsp_status    (mc1_rsp_status),
    .rsp_device    (mc1_rsp_device),
    .rsp_id        (mc1_rsp_id),
    .rsp_data      (mc1_rsp_data),
    .wb_valid      (mc1_wb_valid),
    .wb_ready      (mc1_wb_ready),
    .wb_last       (mc1_wb_last),
    .wb_addr       (mc1_wb_addr),
    .wb_data       (mc1_wb_data),
    .snp_valid     (mc1_snp_valid),
    .snp_addr      (mc1_snp_addr),
    .pat_valid     (mc1_pat_valid),
    .pat_ready     (mc1_pat_ready),
    .pat_addr      (mc1_pat_addr),
    .clk           (clk),
    .rst_n         (subch_rst_n[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8]),
    .tick          (subch_tick[1]),
    .csr_req_valid (subch_csr_req_valid[1]),
    .csr_req_write (subch_csr_req_write[1]),
    .csr_req_addr  (subch_csr_req_addr[1]),
    .csr_req_wdata (subch_csr_req_wdata[1]),
    .csr_rsp_valid (subch_csr_rsp_valid[1]),
    .csr_rsp_rdata (subch_csr_rsp_rdata[1]),
    .evt_valid     (subch_evt_valid[1]),
    .evt_ready     (subch_evt_ready[1]),
    .evt_kind      (subch_evt_kind[1]),
    .evt_device    (subch_evt_device[1]),
    .evt_addr      (subch_evt_addr[1]),
    .walk_valid    (subch_walk_valid[1]),
    .walk_ready    (subch_walk_ready[1]),
    .walk_addr     (subch_walk_addr[1])
  );

  scrb_subch u_subch2 (
    .rd_valid      (mc2_rd_valid),
    .rd_ready      (mc2_rd_ready),
    .rd_last       (mc2_rd_last),
    .rd_patrol     (mc2_rd_patrol),
    .rd_id         (mc2_rd_id),
    .rd_addr       (mc2_rd_addr),
    .rd_data       (mc2_rd_data),
    .rsp_valid     (mc2_rsp_valid),
    .rsp_last      (mc2_rsp_last),
    .rsp_patrol    (mc2_rsp_patrol),
    .rsp_status    (mc2_rsp_status),
    .rsp_device    (mc2_rsp_device),
    .rsp_id        (mc2_rsp_id),
    .rsp_data      (mc2_rsp_data),
    .wb_valid      (mc2_wb_valid),
    .wb_ready      (mc2_wb_ready),
    .wb_last       (mc2_wb_last),
    .wb_addr       (mc2_wb_addr),
    .wb_data       (mc2_wb_data),
    .snp_valid     (mc2_snp_valid),
    .snp_addr      (mc2_snp_addr),
    .pat_valid     (mc2_pat_valid),
    .pat_ready     (mc2_pat_ready),
    .pat_addr      (mc2_pat_addr),
    .clk           (clk),
    .rst_n         (subch_rst_n[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16]),
    .tick          (subch_tick[2]),
    .csr_req_valid (subch_csr_req_valid[2]),
    .csr_req_write (subch_csr_req_write[2]),
    .csr_req_addr  (subch_csr_req_addr[2]),
    .csr_req_wdata (subch_csr_req_wdata[2]),
    .csr_rsp_valid (subch_csr_rsp_valid[2]),
    .csr_rsp_rdata (subch_csr_rsp_rdata[2]),
    .evt_valid     (subch_evt_valid[2]),
    .evt_ready     (subch_evt_ready[2]),
    .evt_kind      (subch_evt_kind[2]),
    .evt_device    (subch_evt_device[2]),
    .evt_addr      (subch_evt_addr[2]),
    .walk_valid    (subch_walk_valid[2]),
    .walk_ready    (subch_walk_ready[2]),
    .walk_addr     (subch_walk_addr[2])
  );

  scrb_subch u_subch3 (
    .rd_valid      (mc3_rd_valid),
    .rd_ready      (mc3_rd_ready),
    .rd_last       (mc3_rd_last),
    .rd_patrol     (mc3_rd_patrol),
    .rd_id         (mc3_rd_id),
    .rd_addr       (mc3_rd_addr),
    .rd_data       (mc3_rd_data),
    .rsp_valid     (mc3_rsp_valid),
    .rsp_last      (mc3_rsp_last),
    .rsp_patrol    (mc3_rsp_patrol),
    .rsp_status    (mc3_rsp_status),
    .rsp_device    (mc3_rsp_device),
    .rsp_id        (mc3_rsp_id),
    .rsp_data      (mc3_rsp_data),
    .wb_valid      (mc3_wb_valid),
    .wb_ready      (mc3_wb_ready),
    .wb_last       (mc3_wb_last),
    .wb_addr       (mc3_wb_addr),
    .wb_data       (mc3_wb_data),
    .snp_valid     (mc3_snp_valid),
    .snp_addr      (mc3_snp_addr),
    .pat_valid     (mc3_pat_valid),
    .pat_ready     (mc3_pat_ready),
    .pat_addr      (mc3_pat_addr),
    .clk           (clk),
    .rst_n         (subch_rst_n[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24]),
    .tick          (subch_tick[3]),
    .csr_req_valid (subch_csr_req_valid[3]),
    .csr_req_write (subch_csr_req_write[3]),
    .csr_req_addr  (subch_csr_req_addr[3]),
    .csr_req_wdata (subch_csr_req_wdata[3]),
    .csr_rsp_valid (subch_csr_rsp_valid[3]),
    .csr_rsp_rdata (subch_csr_rsp_rdata[3]),
    .evt_valid     (subch_evt_valid[3]),
    .evt_ready     (subch_evt_ready[3]),
    .evt_kind      (subch_evt_kind[3]),
    .evt_device    (subch_evt_device[3]),
    .evt_addr      (subch_evt_addr[3]),
    .walk_valid    (subch_walk_valid[3]),
    .walk_ready    (subch_walk_ready[3]),
    .walk_addr     (subch_walk_addr[3])
  );

  scrb_subch u_subch4 (
    .rd_valid      (mc4_rd_valid),
    .rd_ready      (mc4_rd_ready),
    .rd_last       (mc4_rd_last),
    .rd_patrol     (mc4_rd_patrol),
    .rd_id         (mc4_rd_id),
    .rd_addr       (mc4_rd_addr),
    .rd_data       (mc4_rd_data),
    .rsp_valid     (mc4_rsp_valid),
    .rsp_last      (mc4_rsp_last),
    .rsp_patrol    (mc4_rsp_patrol),
    .rsp_status    (mc4_rsp_status),
    .rsp_device    (mc4_rsp_device),
    .rsp_id        (mc4_rsp_id),
    .rsp_data      (mc4_rsp_data),
    .wb_valid      (mc4_wb_valid),
    .wb_ready      (mc4_wb_ready),
    .wb_last       (mc4_wb_last),
    .wb_addr       (mc4_wb_addr),
    .wb_data       (mc4_wb_data),
    .snp_valid     (mc4_snp_valid),
    .snp_addr      (mc4_snp_addr),
    .pat_valid     (mc4_pat_valid),
    .pat_ready     (mc4_pat_ready),
    .pat_addr      (mc4_pat_addr),
    .clk           (clk),
    .rst_n         (subch_rst_n[4]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:32]),
    .scan_out      (scan_out[39:32]),
    .tick          (subch_tick[4]),
    .csr_req_valid (subch_csr_req_valid[4]),
    .csr_req_write (subch_csr_req_write[4]),
    .csr_req_addr  (subch_csr_req_addr[4]),
    .csr_req_wdata (subch_csr_req_wdata[4]),
    .csr_rsp_valid (subch_csr_rsp_valid[4]),
    .csr_rsp_rdata (subch_csr_rsp_rdata[4]),
    .evt_valid     (subch_evt_valid[4]),
    .evt_ready     (subch_evt_ready[4]),
    .evt_kind      (subch_evt_kind[4]),
    .evt_device    (subch_evt_device[4]),
    .evt_addr      (subch_evt_addr[4]),
    .walk_valid    (subch_walk_valid[4]),
    .walk_ready    (subch_walk_ready[4]),
    .walk_addr     (subch_walk_addr[4])
  );

  scrb_subch u_subch5 (
    .rd_valid      (mc5_rd_valid),
    .rd_ready      (mc5_rd_ready),
    .rd_last       (mc5_rd_last),
    .rd_patrol     (mc5_rd_patrol),
    .rd_id         (mc5_rd_id),
    .rd_addr       (mc5_rd_addr),
    .rd_data       (mc5_rd_data),
    .rsp_valid     (mc5_rsp_valid),
    .rsp_last      (mc5_rsp_last),
    .rsp_patrol    (mc5_rsp_patrol),
    .rsp_status    (mc5_rsp_status),
    .rsp_device    (mc5_rsp_device),
    .rsp_id        (mc5_rsp_id),
    .rsp_data      (mc5_rsp_data),
    .wb_valid      (mc5_wb_valid),
    .wb_ready      (mc5_wb_ready),
    .wb_last       (mc5_wb_last),
    .wb_addr       (mc5_wb_addr),
    .wb_data       (mc5_wb_data),
    .snp_valid     (mc5_snp_valid),
    .snp_addr      (mc5_snp_addr),
    .pat_valid     (mc5_pat_valid),
    .pat_ready     (mc5_pat_ready),
    .pat_addr      (mc5_pat_addr),
    .clk           (clk),
    .rst_n         (subch_rst_n[5]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[47:40]),
    .scan_out      (scan_out[47:40]),
    .tick          (subch_tick[5]),
    .csr_req_valid (subch_csr_req_valid[5]),
    .csr_req_write (subch_csr_req_write[5]),
    .csr_req_addr  (subch_csr_req_addr[5]),
    .csr_req_wdata (subch_csr_req_wdata[5]),
    .csr_rsp_valid (subch_csr_rsp_valid[5]),
    .csr_rsp_rdata (subch_csr_rsp_rdata[5]),
    .evt_valid     (subch_evt_valid[5]),
    .evt_ready     (subch_evt_ready[5]),
    .evt_kind      (subch_evt_kind[5]),
    .evt_device    (subch_evt_device[5]),
    .evt_addr      (subch_evt_addr[5]),
    .walk_valid    (subch_walk_valid[5]),
    .walk_ready    (subch_walk_ready[5]),
    .walk_addr     (subch_walk_addr[5])
  );

endmodule
