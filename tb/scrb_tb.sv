// ----------------------------------------------------------------------------
// scrb_tb.sv  Self-checking testbench of the scrub engine
// ----------------------------------------------------------------------------

module scrb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import scrb_ref_pkg::*;
  import scrb_tb_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] TOP_ID         = 16'h0000;
  localparam logic [15:0] TOP_STATUS     = 16'h0004;
  localparam logic [15:0] TOP_CTRL       = 16'h0008;
  localparam logic [15:0] TOP_TICK_DIV   = 16'h000C;
  localparam logic [15:0] TOP_IRQ_STATUS = 16'h0010;
  localparam logic [15:0] TOP_IRQ_ENABLE = 16'h0014;
  localparam logic [15:0] TOP_LOG_COUNT  = 16'h0018;
  localparam logic [15:0] TOP_LOG_LOST   = 16'h001C;
  localparam logic [15:0] TOP_LOG_DATA0  = 16'h0020;
  localparam logic [15:0] TOP_LOG_DATA1  = 16'h0024;
  localparam logic [15:0] TOP_LOG_POP    = 16'h0028;
  localparam logic [15:0] TOP_PAT_DONE   = 16'h002C;

  localparam int PAT_CTRL     = 'h00;
  localparam int PAT_INTERVAL = 'h04;
  localparam int PAT_START_LO = 'h08;
  localparam int PAT_START_HI = 'h0C;
  localparam int PAT_END_LO   = 'h10;
  localparam int PAT_END_HI   = 'h14;
  localparam int PAT_CUR_LO   = 'h18;
  localparam int PAT_CUR_HI   = 'h1C;

  localparam int P_CTRL        = 'h000;
  localparam int P_STATUS      = 'h004;
  localparam int P_RD_THRESH   = 'h008;
  localparam int P_BANK_THRESH = 'h00C;
  localparam int P_ROW_THRESH  = 'h010;
  localparam int P_EPOCH       = 'h014;
  localparam int P_RD_FLAGS    = 'h018;
  localparam int P_LINES_CLEAN = 'h020;
  localparam int P_LINES_CORR  = 'h024;
  localparam int P_LINES_UNC   = 'h028;
  localparam int P_WB_DONE     = 'h02C;
  localparam int P_WB_DROP     = 'h030;
  localparam int P_WB_KILLED   = 'h034;
  localparam int P_CNT_DROP    = 'h038;
  localparam int P_EVT_DROP    = 'h03C;
  localparam int P_RD_COUNT    = 'h100;
  localparam int P_BANK        = 'h200;
  localparam int P_ROW         = 'h400;

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  localparam int NS = SUBCHANNELS;

  logic [31:0] id_expected = id_value(BLOCK_REVISION);

  function automatic logic [15:0] pat_reg(int n, int offset);
    return 16'(32'h0100 + 32'h20 * n + offset);
  endfunction

  function automatic logic [15:0] part_reg(int n, int offset);
    return 16'(32'h1000 * (n + 1) + offset);
  endfunction

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  period_ns;
  real  ref_period_ns = 10.0;
  logic clk           = 0;
  logic ref_clk       = 0;
  logic rst_n         = 0;
  logic axi_rst_n     = 0;
  logic ref_rst_n     = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Reference clock starts at a phase that is not a multiple of the core period
  initial begin
    #3.37;
    forever begin
      ref_clk = ~ref_clk;
      #(ref_period_ns / 2.0);
    end
  end

  // ==========================================================================
  // Controller ports, one row per subchannel
  // ==========================================================================

  logic         rd_valid   [NS];
  logic         rd_ready   [NS];
  logic         rd_last    [NS];
  logic         rd_patrol  [NS];
  logic [7:0]   rd_id      [NS];
  logic [33:0]  rd_addr    [NS];
  logic [319:0] rd_data    [NS];
  logic         rsp_valid  [NS];
  logic         rsp_last   [NS];
  logic         rsp_patrol [NS];
  logic [1:0]   rsp_status [NS];
  logic [3:0]   rsp_device [NS];
  logic [7:0]   rsp_id     [NS];
  logic [255:0] rsp_data   [NS];
  logic         wb_valid   [NS];
  logic         wb_ready   [NS];
  logic         wb_last    [NS];
  logic [33:0]  wb_addr    [NS];
  logic [319:0] wb_data    [NS];
  logic         snp_valid  [NS];
  logic [33:0]  snp_addr   [NS];
  logic         pat_valid  [NS];
  logic         pat_ready  [NS];
  logic [33:0]  pat_addr   [NS];

  logic         axi_clk_out;
  logic         irq;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [51:0]  scan_out;

  // ==========================================================================
  // Design
  // ==========================================================================

  scrb_top dut (
    .clk            (clk),
    .ref_clk        (ref_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .ref_rst_n      (ref_rst_n),
    .axi_clk_out    (axi_clk_out),
    .irq            (irq),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (52'd0),
    .scan_out       (scan_out),
    // Subchannel 0
    .mc0_rd_valid  (rd_valid[0]),
    .mc0_rd_ready  (rd_ready[0]),
    .mc0_rd_last   (rd_last[0]),
    .mc0_rd_patrol (rd_patrol[0]),
    .mc0_rd_id     (rd_id[0]),
    .mc0_rd_addr   (rd_addr[0]),
    .mc0_rd_data   (rd_data[0]),
    .mc0_rsp_valid (rsp_valid[0]),
    .mc0_rsp_last  (rsp_last[0]),
    .mc0_rsp_patrol(rsp_patrol[0]),
    .mc0_rsp_status(rsp_status[0]),
    .mc0_rsp_device(rsp_device[0]),
    .mc0_rsp_id    (rsp_id[0]),
    .mc0_rsp_data  (rsp_data[0]),
    .mc0_wb_valid  (wb_valid[0]),
    .mc0_wb_ready  (wb_ready[0]),
    .mc0_wb_last   (wb_last[0]),
    .mc0_wb_addr   (wb_addr[0]),
    .mc0_wb_data   (wb_data[0]),
    .mc0_snp_valid (snp_valid[0]),
    .mc0_snp_addr  (snp_addr[0]),
    .mc0_pat_valid (pat_valid[0]),
    .mc0_pat_ready (pat_ready[0]),
    .mc0_pat_addr  (pat_addr[0]),
    // Subchannel 1
    .mc1_rd_valid  (rd_valid[1]),
    .mc1_rd_ready  (rd_ready[1]),
    .mc1_rd_last   (rd_last[1]),
    .mc1_rd_patrol (rd_patrol[1]),
    .mc1_rd_id     (rd_id[1]),
    .mc1_rd_addr   (rd_addr[1]),
    .mc1_rd_data   (rd_data[1]),
    .mc1_rsp_valid (rsp_valid[1]),
    .mc1_rsp_last  (rsp_last[1]),
    .mc1_rsp_patrol(rsp_patrol[1]),
    .mc1_rsp_status(rsp_status[1]),
    .mc1_rsp_device(rsp_device[1]),
    .mc1_rsp_id    (rsp_id[1]),
    .mc1_rsp_data  (rsp_data[1]),
    .mc1_wb_valid  (wb_valid[1]),
    .mc1_wb_ready  (wb_ready[1]),
    .mc1_wb_last   (wb_last[1]),
    .mc1_wb_addr   (wb_addr[1]),
    .mc1_wb_data   (wb_data[1]),
    .mc1_snp_valid (snp_valid[1]),
    .mc1_snp_addr  (snp_addr[1]),
    .mc1_pat_valid (pat_valid[1]),
    .mc1_pat_ready (pat_ready[1]),
    .mc1_pat_addr  (pat_addr[1]),
    // Subchannel 2
    .mc2_rd_valid  (rd_valid[2]),
    .mc2_rd_ready  (rd_ready[2]),
    .mc2_rd_last   (rd_last[2]),
    .mc2_rd_patrol (rd_patrol[2]),
    .mc2_rd_id     (rd_id[2]),
    .mc2_rd_addr   (rd_addr[2]),
    .mc2_rd_data   (rd_data[2]),
    .mc2_rsp_valid (rsp_valid[2]),
    .mc2_rsp_last  (rsp_last[2]),
    .mc2_rsp_patrol(rsp_patrol[2]),
    .mc2_rsp_status(rsp_status[2]),
    .mc2_rsp_device(rsp_device[2]),
    .mc2_rsp_id    (rsp_id[2]),
    .mc2_rsp_data  (rsp_data[2]),
    .mc2_wb_valid  (wb_valid[2]),
    .mc2_wb_ready  (wb_ready[2]),
    .mc2_wb_last   (wb_last[2]),
    .mc2_wb_addr   (wb_addr[2]),
    .mc2_wb_data   (wb_data[2]),
    .mc2_snp_valid (snp_valid[2]),
    .mc2_snp_addr  (snp_addr[2]),
    .mc2_pat_valid (pat_valid[2]),
    .mc2_pat_ready (pat_ready[2]),
    .mc2_pat_addr  (pat_addr[2]),
    // Subchannel 3
    .mc3_rd_valid  (rd_valid[3]),
    .mc3_rd_ready  (rd_ready[3]),
    .mc3_rd_last   (rd_last[3]),
    .mc3_rd_patrol (rd_patrol[3]),
    .mc3_rd_id     (rd_id[3]),
    .mc3_rd_addr   (rd_addr[3]),
    .mc3_rd_data   (rd_data[3]),
    .mc3_rsp_valid (rsp_valid[3]),
    .mc3_rsp_last  (rsp_last[3]),
    .mc3_rsp_patrol(rsp_patrol[3]),
    .mc3_rsp_status(rsp_status[3]),
    .mc3_rsp_device(rsp_device[3]),
    .mc3_rsp_id    (rsp_id[3]),
    .mc3_rsp_data  (rsp_data[3]),
    .mc3_wb_valid  (wb_valid[3]),
    .mc3_wb_ready  (wb_ready[3]),
    .mc3_wb_last   (wb_last[3]),
    .mc3_wb_addr   (wb_addr[3]),
    .mc3_wb_data   (wb_data[3]),
    .mc3_snp_valid (snp_valid[3]),
    .mc3_snp_addr  (snp_addr[3]),
    .mc3_pat_valid (pat_valid[3]),
    .mc3_pat_ready (pat_ready[3]),
    .mc3_pat_addr  (pat_addr[3]),
    // Subchannel 4
    .mc4_rd_valid  (rd_valid[4]),
    .mc4_rd_ready  (rd_ready[4]),
    .mc4_rd_last   (rd_last[4]),
    .mc4_rd_patrol (rd_patrol[4]),
    .mc4_rd_id     (rd_id[4]),
    .mc4_rd_addr   (rd_addr[4]),
    .mc4_rd_data   (rd_data[4]),
    .mc4_rsp_valid (rsp_valid[4]),
    .mc4_rsp_last  (rsp_last[4]),
    .mc4_rsp_patrol(rsp_patrol[4]),
    .mc4_rsp_status(rsp_status[4]),
    .mc4_rsp_device(rsp_device[4]),
    .mc4_rsp_id    (rsp_id[4]),
    .mc4_rsp_data  (rsp_data[4]),
    .mc4_wb_valid  (wb_valid[4]),
    .mc4_wb_ready  (wb_ready[4]),
    .mc4_wb_last   (wb_last[4]),
    .mc4_wb_addr   (wb_addr[4]),
    .mc4_wb_data   (wb_data[4]),
    .mc4_snp_valid (snp_valid[4]),
    .mc4_snp_addr  (snp_addr[4]),
    .mc4_pat_valid (pat_valid[4]),
    .mc4_pat_ready (pat_ready[4]),
    .mc4_pat_addr  (pat_addr[4]),
    // Subchannel 5
    .mc5_rd_valid  (rd_valid[5]),
    .mc5_rd_ready  (rd_ready[5]),
    .mc5_rd_last   (rd_last[5]),
    .mc5_rd_patrol (rd_patrol[5]),
    .mc5_rd_id     (rd_id[5]),
    .mc5_rd_addr   (rd_addr[5]),
    .mc5_rd_data   (rd_data[5]),
    .mc5_rsp_valid (rsp_valid[5]),
    .mc5_rsp_last  (rsp_last[5]),
    .mc5_rsp_patrol(rsp_patrol[5]),
    .mc5_rsp_status(rsp_status[5]),
    .mc5_rsp_device(rsp_device[5]),
    .mc5_rsp_id    (rsp_id[5]),
    .mc5_rsp_data  (rsp_data[5]),
    .mc5_wb_valid  (wb_valid[5]),
    .mc5_wb_ready  (wb_ready[5]),
    .mc5_wb_last   (wb_last[5]),
    .mc5_wb_addr   (wb_addr[5]),
    .mc5_wb_data   (wb_data[5]),
    .mc5_snp_valid (snp_valid[5]),
    .mc5_snp_addr  (snp_addr[5]),
    .mc5_pat_valid (pat_valid[5]),
    .mc5_pat_ready (pat_ready[5]),
    .mc5_pat_addr  (pat_addr[5])
  );

  // ==========================================================================
  // Controller model and bus master
  // ==========================================================================

  scrb_tb_mc u_mc (
    .clk        (clk),
    .rst_n      (rst_n),
    .rd_valid   (rd_valid),
    .rd_ready   (rd_ready),
    .rd_last    (rd_last),
    .rd_patrol  (rd_patrol),
    .rd_id      (rd_id),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .rsp_valid  (rsp_valid),
    .rsp_last   (rsp_last),
    .rsp_patrol (rsp_patrol),
    .rsp_status (rsp_status),
    .rsp_device (rsp_device),
    .rsp_id     (rsp_id),
    .rsp_data   (rsp_data),
    .wb_valid   (wb_valid),
    .wb_ready   (wb_ready),
    .wb_last    (wb_last),
    .wb_addr    (wb_addr),
    .wb_data    (wb_data),
    .snp_valid  (snp_valid),
    .snp_addr   (snp_addr),
    .pat_valid  (pat_valid),
    .pat_ready  (pat_ready),
    .pat_addr   (pat_addr)
  );

  scrb_tb_axi u_axi (
    .aclk      (axi_clk_out),
    .axi_rst_n (axi_rst_n),
    .awvalid   (s_axi_awvalid),
    .awready   (s_axi_awready),
    .awaddr    (s_axi_awaddr),
    .awprot    (s_axi_awprot),
    .wvalid    (s_axi_wvalid),
    .wready    (s_axi_wready),
    .wdata     (s_axi_wdata),
    .wstrb     (s_axi_wstrb),
    .bvalid    (s_axi_bvalid),
    .bready    (s_axi_bready),
    .bresp     (s_axi_bresp),
    .arvalid   (s_axi_arvalid),
    .arready   (s_axi_arready),
    .araddr    (s_axi_araddr),
    .arprot    (s_axi_arprot),
    .rvalid    (s_axi_rvalid),
    .rready    (s_axi_rready),
    .rdata     (s_axi_rdata),
    .rresp     (s_axi_rresp),
    .irq       (irq)
  );

  // ==========================================================================
  // Port checks outside the controller interface
  // ==========================================================================

  longint clk_count   = 0;
  longint axi_edges   = 0;
  bit     ports_armed = 0;

  always @(posedge clk) begin
    clk_count++;
    if (ports_armed) begin
      top_no_x: assert (!$isunknown({axi_clk_out, irq, scan_out}))
        else tb_error("axi_clk_out, irq or scan_out is X");
      scan_low: assert (scan_out == '0)
        else tb_error("scan_out not tied low");
    end
  end

  // The bus clock must run at half the core clock whatever the resets do
  longint axi_last_edge = -1;

  always @(posedge axi_clk_out) begin
    if (ports_armed && axi_last_edge >= 0) begin
      divider_rate: assert (clk_count - axi_last_edge == 2 || !rst_n || core_reset_recent())
        else tb_error($sformatf("axi_clk_out period of %0d core cycles", clk_count - axi_last_edge));
    end
    axi_last_edge = clk_count;
    axi_edges++;
  end

  // Divider phase after a core reset. The clear holds axi_clk_out low in the
  // cycle after the third clk edge that follows the fall of rst_n, and a high
  // phase never lasts longer than one clk cycle.
  int released_for = 0;
  int phase_edges  = -1;
  bit phase_known  = 0;
  bit last_high    = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1)
      released_for++;
    if (phase_edges >= 0)
      phase_edges++;
  end

  always @(negedge rst_n) begin
    phase_edges  = (released_for >= 3) ? 0 : -1;
    released_for = 0;
  end

  always @(negedge clk) begin
    if (phase_edges == 3) begin
      divider_phase: assert (axi_clk_out === 1'b0)
        else tb_error("axi_clk_out high in the cycle in which the core reset clears the divider");
      phase_edges = -1;
      phase_known = 1;
    end else if (phase_known) begin
      divider_high: assert (!(last_high && axi_clk_out === 1'b1))
        else tb_error("axi_clk_out high for two clk cycles");
    end
    last_high = (axi_clk_out === 1'b1);
  end

  longint core_reset_at = -1000;

  always @(posedge clk)
    if (!rst_n)
      core_reset_at = clk_count;

  function automatic bit core_reset_recent();
    return clk_count - core_reset_at < 12;
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    bit         done;
    u_axi.write(addr, data, 4'hF, resp, done);
    if (!done)
      tb_error($sformatf("write 0x%04h did not finish", addr));
    else if (resp != RESP_OKAY)
      tb_error($sformatf("write 0x%04h answered %0d", addr, resp));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit         done;
    u_axi.read(addr, data, resp, done);
    if (!done)
      tb_error($sformatf("read 0x%04h did not finish", addr));
    else if (resp != RESP_OKAY)
      tb_error($sformatf("read 0x%04h answered %0d", addr, resp));
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    reg_value: assert (data === expected)
      else tb_error($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  task automatic reg_expect_resp(input logic [15:0] addr, input bit write, input logic [1:0] expected,
                                 input string what);
    logic [1:0]  resp;
    logic [31:0] data;
    bit          done;
    if (write)
      u_axi.write(addr, 32'h0000_0001, 4'hF, resp, done);
    else
      u_axi.read(addr, data, resp, done);
    if (!done)
      tb_error($sformatf("%s (0x%04h) did not finish", what, addr));
    else begin
      bus_resp: assert (resp == expected)
        else tb_error($sformatf("%s (0x%04h) answered %0d, expected %0d", what, addr, resp, expected));
    end
  endtask

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Core reset for exactly `length` core cycles, as the controller sees it
  task automatic core_reset(input int length);
    @(posedge clk);
    #(0.2 * period_ns);
    rst_n = 0;
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      u_mc.walk_check[s] = 0;
    repeat (length) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1;
  endtask

  task automatic axi_reset(input int axi_cycles);
    @(posedge axi_clk_out);
    #(0.4 * period_ns);
    axi_rst_n = 0;
    repeat (axi_cycles) @(posedge axi_clk_out);
    #(0.4 * period_ns);
    axi_rst_n = 1;
  endtask

  task automatic ref_reset(input int ref_cycles);
    @(posedge ref_clk);
    #(0.5);
    ref_rst_n = 0;
    repeat (ref_cycles) @(posedge ref_clk);
    #(0.5);
    ref_rst_n = 1;
  endtask

  // Wait until every partition has finished its clearing sweep
  task automatic wait_sweep();
    logic [31:0] data;
    int          polls;
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      polls = 0;
      do begin
        reg_read(part_reg(s, P_STATUS), data);
        polls++;
        if (data[0])
          cycles(32);
      end while (data[0] && polls < 40);
      sweep_ends: assert (!data[0])
        else tb_error($sformatf("sc%0d STATUS.CLEARING still set", s));
    end
  endtask

  // Start with the core reset released for a few cycles, because the divider
  // takes its phase from a release-to-assert step of the synchronized reset.
  task automatic power_on();
    rst_n     = 1;
    axi_rst_n = 0;
    ref_rst_n = 0;
    repeat (5) @(posedge clk);
    #(0.2 * period_ns);
    rst_n = 0;
    repeat (50) @(posedge clk);
    #(0.2 * period_ns);
    ref_rst_n = 1;
    @(posedge clk);
    #(0.3 * period_ns);
    axi_rst_n = 1;
    @(posedge clk);
    #(0.1 * period_ns);
    rst_n = 1;
    repeat (16) @(posedge clk);
    ports_armed = 1;
  endtask

  task automatic startup();
    power_on();
    wait_sweep();
  endtask

  // ==========================================================================
  // Line helpers
  // ==========================================================================

  int unsigned unique_row = 1;

  // Address never used before in this run
  function automatic addr_t fresh_addr(int s);
    unique_row++;
    return make_addr(unique_row[0], (unique_row >> 1) % 32, 17'(unique_row * 7 + s), s, 31);
  endfunction

  task automatic wait_idle(input int s, input int limit);
    int waited;
    waited = 0;
    while (!u_mc.idle(s) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    idle_reached: assert (u_mc.idle(s))
      else tb_error($sformatf("sc%0d reads still outstanding after %0d cycles", s, limit));
  endtask

  task automatic wait_all_idle(input int limit);
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      wait_idle(s, limit);
  endtask

  // Every write-back has left and the port has been quiet for a while
  task automatic drain_writebacks(input int s, input int limit, input int quiet_needed = 48);
    int quiet;
    int waited;
    quiet  = 0;
    waited = 0;
    u_mc.wb_force[s] = 1;
    while (quiet < quiet_needed && waited < limit) begin
      @(posedge clk);
      waited++;
      if (wb_valid[s] || u_mc.wb_phase[s])
        quiet = 0;
      else
        quiet++;
    end
    drained: assert (quiet >= quiet_needed)
      else tb_error($sformatf("sc%0d write-backs still leaving after %0d cycles", s, limit));
    u_mc.resolve_all(s);
    u_mc.wb_force[s] = -1;
  endtask

  // A corrected line right after reset is returned but never written back
  task automatic prime_lines();
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      u_mc.push_read(s, corrected_item(fresh_addr(s), $urandom_range(9)));
    wait_all_idle(200);
  endtask

  task automatic stop_traffic();
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      u_mc.gen_on[s] = 0;
    u_mc.snoop_pm = 0;
    wait_all_idle(3000);
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      drain_writebacks(s, 4000);
  endtask

  // ==========================================================================
  // Statistics against the model
  // ==========================================================================

  task automatic check_stats(input int s);
    logic [31:0] data;
    logic [31:0] killed;
    logic [31:0] dropped;
    drain_writebacks(s, 2000);
    reg_expect(part_reg(s, P_LINES_CLEAN), u_mc.cm[s].lines_clean, $sformatf("sc%0d LINES_CLEAN", s));
    reg_expect(part_reg(s, P_LINES_CORR), u_mc.cm[s].lines_corrected, $sformatf("sc%0d LINES_CORRECTED", s));
    reg_expect(part_reg(s, P_LINES_UNC), u_mc.cm[s].lines_uncorr, $sformatf("sc%0d LINES_UNCORR", s));
    reg_expect(part_reg(s, P_WB_DONE), u_mc.wb_done[s], $sformatf("sc%0d WB_DONE", s));
    reg_read(part_reg(s, P_WB_KILLED), killed);
    killed_count: assert (killed >= u_mc.killed_min[s] && killed <= u_mc.killed_max[s])
      else tb_error($sformatf("sc%0d WB_KILLED %0d, expected %0d..%0d", s, killed, u_mc.killed_min[s],
                              u_mc.killed_max[s]));
    reg_read(part_reg(s, P_WB_DROP), dropped);
    drop_count: assert (dropped >= u_mc.drop_min[s] && dropped <= u_mc.drop_max[s])
      else tb_error($sformatf("sc%0d WB_DROP_FULL %0d, expected %0d..%0d", s, dropped, u_mc.drop_min[s],
                              u_mc.drop_max[s]));
    every_loss_counted: assert (killed + dropped >= u_mc.lost_lines[s])
      else tb_error($sformatf("sc%0d %0d corrected lines not written back, WB_KILLED %0d and WB_DROP_FULL %0d",
                              s, u_mc.lost_lines[s], killed, dropped));
    reg_read(part_reg(s, P_STATUS), data);
    queue_idle: assert (data[1] && data[13:8] == 0 && !data[0])
      else tb_error($sformatf("sc%0d STATUS 0x%08h after the queue drained", s, data));
  endtask

  task automatic check_all_stats();
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      check_stats(s);
  endtask

  // Every uncorrectable line event reached the log, was lost to a full log,
  // or was dropped in its partition
  task automatic check_event_total();
    logic [31:0] held;
    logic [31:0] lost;
    logic [31:0] data;
    int unsigned dropped;
    int unsigned expected;
    dropped  = 0;
    expected = 0;
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      reg_read(part_reg(s, P_EVT_DROP), data);
      dropped += data;
      expected += u_mc.cm[s].event_count();
    end
    reg_read(TOP_LOG_COUNT, held);
    reg_read(TOP_LOG_LOST, lost);
    event_total: assert (held + lost + dropped == expected)
      else tb_error($sformatf("log holds %0d, lost %0d, partitions dropped %0d, expected %0d events",
                              held, lost, dropped, expected));
  endtask

  // ==========================================================================
  // Patrol walkers
  // ==========================================================================

  task automatic program_walker(input int s, input addr_t start, input addr_t last, input int interval);
    reg_write(pat_reg(s, PAT_CTRL), 0);
    reg_write(pat_reg(s, PAT_INTERVAL), interval);
    reg_write(pat_reg(s, PAT_START_LO), start[31:0]);
    reg_write(pat_reg(s, PAT_START_HI), 32'(start[33:32]));
    reg_write(pat_reg(s, PAT_END_LO), last[31:0]);
    reg_write(pat_reg(s, PAT_END_HI), 32'(last[33:32]));
    u_mc.walk_start[s]    = start;
    u_mc.walk_end[s]      = last;
    u_mc.walk_next[s]     = start;
    u_mc.walk_interval[s] = interval;
    u_mc.walk_check[s]    = 1;
    u_mc.pat_gap_min[s]   = 1 << 30;
    u_mc.pat_gap_max[s]   = 0;
    u_mc.pat_last_at[s]   = -1;
    reg_write(pat_reg(s, PAT_CTRL), 1);
  endtask

  // ==========================================================================
  // Error log
  // ==========================================================================

  typedef struct {
    int    sub;
    int    kind;
    int    device;
    addr_t addr;
  } log_entry_t;

  log_entry_t log_seen [$];

  // Pop every entry of the log into log_seen
  task automatic read_log();
    logic [31:0] count;
    logic [31:0] data0;
    logic [31:0] data1;
    log_entry_t  entry;
    log_seen.delete();
    reg_read(TOP_LOG_COUNT, count);
    log_count_range: assert (count <= 16)
      else tb_error($sformatf("LOG_COUNT %0d", count));
    /* verilator unroll_disable */
    for (int i = 0; i < int'(count); i++) begin
      reg_read(TOP_LOG_DATA0, data0);
      reg_read(TOP_LOG_DATA1, data1);
      log_entry_valid: assert (data1[31] && data1[18:16] < 6 && data1[30:19] == 0 && data1[15:14] == 0
                               && data1[7:2] == 0)
        else tb_error($sformatf("log entry %0d: LOG_DATA1 0x%08h", i, data1));
      entry.sub    = data1[18:16];
      entry.kind   = data1[13:12];
      entry.device = data1[11:8];
      entry.addr   = {data1[1:0], data0};
      log_seen.push_back(entry);
      reg_write(TOP_LOG_POP, 0);
    end
    reg_expect(TOP_LOG_COUNT, 0, "LOG_COUNT after popping");
    reg_expect(TOP_LOG_DATA1, 0, "LOG_DATA1 of an empty log");
    reg_expect(TOP_LOG_DATA0, 0, "LOG_DATA0 of an empty log");
  endtask

  // Log contents against the counter models, whose events are then cleared
  task automatic check_log_model(input string what);
    logic [31:0] lost;
    log_entry_t  pending [$];
    log_entry_t  entry;
    event_t      expected;
    bit          found;
    read_log();
    reg_read(TOP_LOG_LOST, lost);
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      /* verilator unroll_disable */
      for (int j = 0; j < u_mc.cm[s].event_count(); j++) begin
        expected     = u_mc.cm[s].event_at(j);
        entry.sub    = s;
        entry.kind   = expected.kind;
        entry.device = expected.device;
        entry.addr   = expected.addr;
        pending.push_back(entry);
      end
      u_mc.cm[s].clear_events();
    end
    /* verilator unroll_disable */
    foreach (log_seen[i]) begin
      found = 0;
      /* verilator unroll_disable */
      foreach (pending[j]) begin
        if (pending[j] == log_seen[i]) begin
          pending.delete(j);
          found = 1;
          break;
        end
      end
      log_expected: assert (found)
        else tb_error($sformatf("%s: unexpected log entry sc%0d kind %0d device %0d addr 0x%09h", what,
                                log_seen[i].sub, log_seen[i].kind, log_seen[i].device, log_seen[i].addr));
    end
    if (pending.size() > int'(lost)) begin
      /* verilator unroll_disable */
      foreach (pending[j])
        tb_note($sformatf("%s: sc%0d event kind %0d device %0d addr 0x%09h not logged", what, pending[j].sub,
                          pending[j].kind, pending[j].device, pending[j].addr));
    end
    log_complete: assert (pending.size() == int'(lost))
      else tb_error($sformatf("%s: %0d events not in the log, LOG_OVERFLOW_COUNT %0d", what, pending.size(),
                              lost));
    reg_write(TOP_LOG_LOST, 0);
    reg_write(TOP_IRQ_STATUS, 2);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  bit          poll_stop = 0;
  int unsigned polls_done = 0;

  // Statistics polled while traffic runs never fall
  task automatic poll_statistics();
    logic [31:0] data;
    logic [31:0] last_seen [NS];
    int          s;
    /* verilator unroll_disable */
    foreach (last_seen[i])
      last_seen[i] = 0;
    while (!poll_stop) begin
      s = $urandom_range(NS - 1);
      reg_read(part_reg(s, P_LINES_CORR), data);
      poll_monotonic: assert (data >= last_seen[s] && data <= u_mc.cm[s].lines_corrected)
        else tb_error($sformatf("sc%0d LINES_CORRECTED polled %0d after %0d, model %0d", s, data, last_seen[s],
                                u_mc.cm[s].lines_corrected));
      last_seen[s] = data;
      polls_done++;
    end
  endtask

  task automatic test_workload();
    int  window;
    real gbps;
    real lowest;
    window = 6000;
    prime_lines();

    // Patrol on every subchannel, decay ticks running
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      program_walker(s, make_addr(s % 2, 4 * s, 1000 + s, 0, s), make_addr(s % 2, 4 * s, 1000 + s, 63, s), 24);
    reg_write(TOP_TICK_DIV, 3);
    reg_write(TOP_CTRL, 1);

    // Back-to-back halves with a realistic error mix
    u_mc.err_device_pm  = 70;
    u_mc.err_check_pm   = 10;
    u_mc.err_two_pm     = 4;
    u_mc.err_split_pm   = 3;
    u_mc.err_garbage_pm = 3;
    u_mc.gap_pm         = 0;
    u_mc.after_pm       = 0;
    u_mc.snoop_pm       = 40;
    u_mc.snoop_hit_pm   = 500;
    u_mc.wb_ready_pm    = 850;
    u_mc.pat_ready_pm   = 900;
    u_mc.pool_size      = 48;
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      u_mc.gen_on[s] = 1;
    cycles(200);

    poll_stop = 0;
    fork
      poll_statistics();
    join_none
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      u_mc.window_rsp[s] = 0;
    u_mc.window_cycles = 0;
    u_mc.window_on     = 1;
    cycles(window);
    u_mc.window_on = 0;
    poll_stop      = 1;
    cycles(100);
    wait (!u_axi.busy);

    lowest = 1.0e9;
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      gbps = 32.0 * real'(u_mc.window_rsp[s]) / real'(u_mc.window_cycles);
      $display("sc%0d returned %0d halves in %0d cycles (%0.2f bytes per ns)", s, u_mc.window_rsp[s],
               u_mc.window_cycles, gbps);
      if (gbps < lowest)
        lowest = gbps;
    end
    $display("FIGURE read_gbps %0.2f", lowest);

    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      reg_write(pat_reg(s, PAT_CTRL), 0);
      tb_check(u_mc.pat_count[s] > 0, $sformatf("sc%0d no patrol request seen", s));
    end
    reg_write(TOP_CTRL, 0);
    stop_traffic();
    check_all_stats();
    check_event_total();
    tb_check(polls_done > 10, "too few statistics polls");
    $display("latency %0d..%0d cycles, %0d polls", u_mc.latency_min, u_mc.latency_max, polls_done);
  endtask

  // ==========================================================================
  // Run: errors
  // ==========================================================================

  task automatic test_errors();
    rd_item_t item;
    int       count [NS];
    prime_lines();
    u_mc.wb_ready_pm = 700;

    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      count[s] = 0;

      // Single-device errors in every device, in either half or both
      /* verilator unroll_disable */
      for (int d = 0; d < DEVICES; d++) begin
        /* verilator unroll_disable */
        for (int halves = 1; halves <= 3; halves++) begin
          item            = corrected_item(fresh_addr(s), d);
          item.err_halves = halves;
          u_mc.push_read(s, item);
        end
      end

      // Every symbol of one device wrong by all ones
      item          = corrected_item(fresh_addr(s), s);
      item.err_kind = ERR_ONES;
      u_mc.push_read(s, item);

      // Two devices in one line
      /* verilator unroll_disable */
      for (int i = 0; i < 12; i++) begin
        item            = read_item(fresh_addr(s));
        item.err_kind   = ERR_TWO;
        item.dev_a      = $urandom_range(9);
        item.dev_b      = (item.dev_a + $urandom_range(9, 1)) % 10;
        item.err_halves = $urandom_range(3, 1);
        u_mc.push_read(s, item);
      end

      // Different devices in the two halves
      /* verilator unroll_disable */
      for (int i = 0; i < 10; i++)
        u_mc.push_read(s, uncorrectable_item(fresh_addr(s)));

      // Uncorrectable first half, second half corrected, mostly in device 0
      /* verilator unroll_disable */
      for (int i = 0; i < 6; i++) begin
        item          = read_item(fresh_addr(s));
        item.err_kind = ERR_BAD_FIRST;
        item.dev_a    = (i < 4) ? 0 : $urandom_range(9, 1);
        item.dev_b    = $urandom_range(9);
        item.gap      = i % 3;
        u_mc.push_read(s, item);
      end

      // First half names device 3, one idle cycle, second half device 5
      item       = uncorrectable_item(fresh_addr(s));
      item.dev_a = 3;
      item.dev_b = 5;
      item.gap   = 1;
      u_mc.push_read(s, item);

      // Check-symbol devices only, clean lines between
      /* verilator unroll_disable */
      for (int i = 0; i < 6; i++) begin
        item            = corrected_item(fresh_addr(s), 8 + i % 2);
        item.err_halves = 1 + i % 3;
        u_mc.push_read(s, item);
        u_mc.push_read(s, read_item(fresh_addr(s)));
      end

      // Noise beyond the code
      /* verilator unroll_disable */
      for (int i = 0; i < 6; i++) begin
        item          = read_item(fresh_addr(s));
        item.err_kind = ERR_GARBAGE;
        u_mc.push_read(s, item);
      end
    end
    wait_all_idle(4000);

    // Enqueue refused while WB_EN is 0
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      reg_write(part_reg(s, P_CTRL), 2);
      u_mc.wb_enable[s] = 0;
      /* verilator unroll_disable */
      for (int i = 0; i < 4; i++)
        u_mc.push_read(s, corrected_item(fresh_addr(s), i + s));
    end
    wait_all_idle(500);
    cycles(40);
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      reg_write(part_reg(s, P_CTRL), 3);
      u_mc.wb_enable[s] = 1;
    end

    // Random mix with the same error kinds
    u_mc.err_device_pm  = 300;
    u_mc.err_check_pm   = 80;
    u_mc.err_two_pm     = 80;
    u_mc.err_split_pm   = 60;
    u_mc.err_garbage_pm = 40;
    u_mc.gap_pm         = 200;
    u_mc.gap_max        = 3;
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      u_mc.gen_on[s] = 1;
    cycles(1500);
    stop_traffic();
    check_all_stats();
    /* verilator unroll_disable */
    for (int d = 0; d < DEVICES; d++)
      tb_check(u_mc.corr_seen[d] > 0, $sformatf("no line corrected in device %0d", d));
    tb_check(u_mc.uncorr_seen > 0, "no uncorrectable line returned");
  endtask

  // ==========================================================================
  // Run: gaps
  // ==========================================================================

  task automatic test_gaps();
    rd_item_t item;
    addr_t    a;
    int       done_before;
    prime_lines();
    u_mc.wb_ready_pm = 800;

    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      // Split devices across a gap of every length up to 12
      /* verilator unroll_disable */
      for (int g = 0; g <= 12; g++) begin
        item     = uncorrectable_item(fresh_addr(s));
        item.gap = g;
        u_mc.push_read(s, item);
        item     = corrected_item(fresh_addr(s), (g + s) % 10);
        item.gap = g;
        u_mc.push_read(s, item);
      end

      // A first half replaced by another first half
      item             = corrected_item(fresh_addr(s), 2);
      item.send_second = 0;
      item.after       = s;
      u_mc.push_read(s, item);
      u_mc.push_read(s, corrected_item(fresh_addr(s), 4));

      // A second half with no record
      item            = corrected_item(fresh_addr(s), 6);
      item.send_first = 0;
      u_mc.push_read(s, item);

      // A second half whose address is not the record's
      item       = corrected_item(fresh_addr(s), 1);
      item.addr2 = fresh_addr(s);
      item.gap   = s;
      u_mc.push_read(s, item);

      // A second half after the record was consumed
      a                = fresh_addr(s);
      item             = corrected_item(a, 7);
      u_mc.push_read(s, item);
      item             = corrected_item(a, 7);
      item.send_first  = 0;
      u_mc.push_read(s, item);
    end
    wait_all_idle(3000);

    // Reset between the halves of a line
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      item             = corrected_item(fresh_addr(s), 5);
      item.send_second = 0;
      u_mc.push_read(s, item);
    end
    wait_all_idle(200);
    core_reset(20);
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      item             = corrected_item(u_mc.drv_item[s].addr, 5);
      item.send_first  = 0;
      u_mc.push_read(s, item);
      u_mc.push_read(s, corrected_item(fresh_addr(s), 3));
    end
    wait_sweep();
    wait_all_idle(500);
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      tb_check(u_mc.no_record_lines[s] >= 3, $sformatf("sc%0d second halves without a record not covered", s));

    // Random gaps with errors split across them
    u_mc.err_device_pm = 250;
    u_mc.err_split_pm  = 120;
    u_mc.err_two_pm    = 30;
    u_mc.gap_pm        = 700;
    u_mc.gap_max       = 20;
    u_mc.after_pm      = 300;
    u_mc.after_max     = 6;
    u_mc.snoop_pm      = 20;
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      u_mc.gen_on[s] = 1;
    cycles(2500);
    stop_traffic();
    check_all_stats();
  endtask

  // ==========================================================================
  // Directed protocol cases
  // ==========================================================================

  // Cycles from the accepted second half to the first write-back offer, measured
  // on an empty queue
  int          offer_delay  [NS] = '{default: -1};
  logic [31:0] case_done    [NS];
  logic [31:0] case_killed  [NS];

  function automatic longint first_offer(int s, addr_t a);
    port_sample_t p;
    for (int i = 0; i < u_mc.lanes[s].sample_count(); i++) begin
      p = u_mc.lanes[s].sample_at(i);
      if (p.wb_valid && !p.wb_last && p.wb_addr == a)
        return p.cycle;
    end
    return -1;
  endfunction

  function automatic longint last_offer(int s, addr_t a);
    port_sample_t p;
    longint       found;
    found = -1;
    for (int i = 0; i < u_mc.lanes[s].sample_count(); i++) begin
      p = u_mc.lanes[s].sample_at(i);
      if (p.wb_valid && !p.wb_last && p.wb_addr == a)
        found = p.cycle;
    end
    return found;
  endfunction

  function automatic longint accepted_at(int s, addr_t a, bit last);
    port_sample_t p;
    for (int i = 0; i < u_mc.lanes[s].sample_count(); i++) begin
      p = u_mc.lanes[s].sample_at(i);
      if (p.rd_accept && p.rd_last == last && p.rd_addr == a)
        return p.cycle;
    end
    return -1;
  endfunction

  // Samples are kept for every cycle outside reset, so the index follows the cycle
  function automatic port_sample_t sample_in(int s, longint c);
    port_sample_t p;
    longint       index;
    p       = '{default: '0};
    p.cycle = -1;
    if (u_mc.lanes[s].sample_count() == 0)
      return p;
    index = c - u_mc.lanes[s].sample_at(0).cycle;
    if (index >= 0 && index < u_mc.lanes[s].sample_count())
      p = u_mc.lanes[s].sample_at(int'(index));
    return p;
  endfunction

  function automatic void arm_plan(int s, addr_t a, addr_t snoop_addr, int snoop_from, int snoop_count,
                                   int ready_from, int ready_len, logic [31:0] ready_bits);
    u_mc.plan_addr[s]        = a;
    u_mc.plan_snoop_addr[s]  = snoop_addr;
    u_mc.plan_snoop_from[s]  = snoop_from;
    u_mc.plan_snoop_count[s] = snoop_count;
    u_mc.plan_ready_from[s]  = ready_from;
    u_mc.plan_ready_len[s]   = ready_len;
    u_mc.plan_ready_bits[s]  = ready_bits;
    u_mc.plan_first_at[s]    = -1;
    u_mc.plan_armed[s]       = 1;
  endfunction

  task automatic case_start(input int s);
    drain_writebacks(s, 300, 12);
    u_mc.wb_force[s] = 0;
    reg_read(part_reg(s, P_WB_DONE), case_done[s]);
    reg_read(part_reg(s, P_WB_KILLED), case_killed[s]);
    u_mc.lanes[s].sample_clear();
    u_mc.trace_on[s] = 1;
  endtask

  // The trace stays on through the drain, so that a late offer is seen
  task automatic case_end(input int s, input string name, input int done_step, input int killed_step);
    logic [31:0] done;
    logic [31:0] killed;
    drain_writebacks(s, 300, 12);
    u_mc.trace_on[s]  = 0;
    u_mc.ready_len[s] = 0;
    reg_read(part_reg(s, P_WB_DONE), done);
    reg_read(part_reg(s, P_WB_KILLED), killed);
    tb_check(done - case_done[s] == done_step && killed - case_killed[s] == killed_step,
             $sformatf("sc%0d %s: WB_DONE +%0d and WB_KILLED +%0d, expected +%0d and +%0d", s, name,
                       done - case_done[s], killed - case_killed[s], done_step, killed_step));
  endtask

  task automatic wait_line(input int s, input int settle);
    wait_idle(s, 100);
    cycles(settle);
  endtask

  // Probe line with wb_ready low until its offer
  task automatic measure_offer(input int s);
    addr_t  a;
    longint second;
    longint offer;
    case_start(s);
    a = fresh_addr(s);
    u_mc.push_read(s, corrected_item(a, 2));
    wait_line(s, 30);
    second = accepted_at(s, a, 1);
    offer  = first_offer(s, a);
    tb_check(second >= 0 && offer > second, $sformatf("sc%0d probe line 0x%09h not offered", s, a));
    offer_delay[s] = int'(offer - second);
    tb_note($sformatf("sc%0d write-back offered %0d cycles after the second half", s, offer_delay[s]));
    case_end(s, "probe", 1, 0);
  endtask

  // 7.1 The snoop finds the line only in the first-half record
  task automatic record_snoop_case(input int s);
    addr_t    a;
    rd_item_t item;
    longint   c;
    case_start(s);
    a         = fresh_addr(s);
    item      = corrected_item(a, 4);
    item.gap  = 7;
    arm_plan(s, a, a, 6, 1, 0, 0, '0);
    u_mc.push_read(s, item);
    wait_line(s, 30);
    c = u_mc.plan_first_at[s];
    tb_check(c >= 0 && accepted_at(s, a, 1) == c + 8 && sample_in(s, c + 6).snp_valid,
             $sformatf("sc%0d 7.1: stimulus off its cycles", s));
    case_end(s, "7.1", 0, 1);
    tb_check(first_offer(s, a) < 0, $sformatf("sc%0d 7.1: line 0x%09h snooped in the record was offered", s, a));
  endtask

  // 7.2 Snoops to another line in every cycle must not hold the write-back
  task automatic snoop_storm_case(input int s);
    addr_t        a;
    addr_t        b;
    longint       c;
    longint       offer;
    port_sample_t p;
    case_start(s);
    a = fresh_addr(s);
    b = fresh_addr(s);
    arm_plan(s, b, a, 2, 40, 0, 0, '0);
    u_mc.wb_force[s] = 1;
    u_mc.push_read(s, corrected_item(b, 5));
    wait_line(s, 45);
    c     = u_mc.plan_first_at[s];
    offer = first_offer(s, b);
    p     = sample_in(s, offer);
    tb_check(c >= 0 && accepted_at(s, b, 1) == c + 1, $sformatf("sc%0d 7.2: stimulus off its cycles", s));
    tb_check(offer == c + 1 + offer_delay[s] && p.wb_ready && offer < c + 42,
             $sformatf("sc%0d 7.2: line 0x%09h offered at %0d under a snoop storm, expected %0d", s, b,
                       offer - c, 1 + offer_delay[s]));
    case_end(s, "7.2", 1, 0);
  endtask

  // 7.3 A snoop at or after the commit leaves the second half in place
  task automatic commit_snoop_case(input int s, input int shift);
    addr_t        a;
    longint       c;
    longint       w;
    port_sample_t p;
    bit           held;
    string        name;
    name = $sformatf("7.3 (snoop at W+%0d)", shift);
    case_start(s);
    a = fresh_addr(s);
    arm_plan(s, a, a, 1 + offer_delay[s] + shift, 1, 1 + offer_delay[s], 5, 32'b10001);
    u_mc.push_read(s, corrected_item(a, 6));
    wait_line(s, offer_delay[s] + 15);
    c = u_mc.plan_first_at[s];
    w = c + 1 + offer_delay[s];
    p = sample_in(s, w);
    tb_check(c >= 0 && first_offer(s, a) == w && p.wb_ready && sample_in(s, w + shift).snp_valid,
             $sformatf("sc%0d %s: no commit at W", s, name));
    held = 1;
    for (int i = 1; i <= 4; i++) begin
      p = sample_in(s, w + i);
      if (!(p.wb_valid && p.wb_last && p.wb_addr == a))
        held = 0;
    end
    tb_check(held && sample_in(s, w + 4).wb_ready,
             $sformatf("sc%0d %s: second half of 0x%09h not held from W+1 to W+4", s, name, a));
    case_end(s, name, 1, 0);
  endtask

  // 7.5 A snoop in S0 holds wb_valid of its line low
  task automatic offer_gate_case(input int s, input int shift);
    addr_t        a;
    longint       c;
    longint       w;
    port_sample_t p;
    bit           offered;
    string        name;
    name = (shift < 0) ? $sformatf("7.5 (snoop at W-%0d)", -shift) : $sformatf("7.5 (snoop at W+%0d)", shift);
    case_start(s);
    a = fresh_addr(s);
    arm_plan(s, a, a, 1 + offer_delay[s] + shift, 1, 2 + offer_delay[s] + shift, 4, 32'hF);
    u_mc.push_read(s, corrected_item(a, 7));
    wait_line(s, offer_delay[s] + 15);
    c = u_mc.plan_first_at[s];
    w = c + 1 + offer_delay[s];
    tb_check(c >= 0 && sample_in(s, w + shift).snp_valid, $sformatf("sc%0d %s: stimulus off its cycles", s, name));
    offered = 1;
    for (int i = 0; i <= shift; i++) begin
      p = sample_in(s, w + i);
      if (!(p.wb_valid && !p.wb_last && p.wb_addr == a))
        offered = 0;
    end
    tb_check(offered, $sformatf("sc%0d %s: line 0x%09h not offered from W", s, name, a));
    p = sample_in(s, w + shift + 1);
    tb_check(!p.wb_valid, $sformatf("sc%0d %s: wb_valid high in the cycle after the snoop", s, name));
    case_end(s, name, 0, 1);
    tb_check(last_offer(s, a) <= w + shift, $sformatf("sc%0d %s: line 0x%09h offered after its snoop", s, name, a));
  endtask

  // 7.6 A snoop in S0 while the second half is in P3
  task automatic p3_snoop_case(input int s);
    addr_t  a;
    longint c;
    case_start(s);
    a = fresh_addr(s);
    arm_plan(s, a, a, 4, 1, 0, 0, '0);
    u_mc.push_read(s, corrected_item(a, 8));
    wait_line(s, 30);
    c = u_mc.plan_first_at[s] + 1;
    tb_check(c > 0 && accepted_at(s, a, 1) == c && sample_in(s, c + 3).snp_valid,
             $sformatf("sc%0d 7.6: stimulus off its cycles", s));
    case_end(s, "7.6", 0, 1);
    tb_check(first_offer(s, a) < 0, $sformatf("sc%0d 7.6: line 0x%09h snooped in P3 was offered", s, a));
  endtask

  task automatic directed_snoop(input int s);
    measure_offer(s);
    record_snoop_case(s);
    snoop_storm_case(s);
    /* verilator unroll_disable */
    for (int shift = 0; shift <= 2; shift++)
      commit_snoop_case(s, shift);
    /* verilator unroll_disable */
    for (int shift = -1; shift <= 2; shift++)
      offer_gate_case(s, shift);
    p3_snoop_case(s);
    u_mc.wb_force[s] = -1;
  endtask

  // ==========================================================================
  // Run: snoop
  // ==========================================================================

  int unsigned trials_killed    [NS] = '{default: 0};
  int unsigned trials_committed [NS] = '{default: 0};

  // One corrected line with a host write `offset` cycles after its first half.
  // The line waits in the write-back buffer, a one-cycle wb_ready pulse
  // commits it, and its second half then waits with wb_ready low.
  task automatic snoop_trial(input int s, input int offset, input int gap);
    rd_item_t    item;
    int          waited;
    int unsigned done_before;
    item            = corrected_item(fresh_addr(s), $urandom_range(9));
    item.gap        = gap;
    item.snoop_en   = 1;
    item.snoop_off  = offset;
    u_mc.wb_force[s] = 0;
    done_before     = u_mc.wb_done_total[s];
    u_mc.push_read(s, item);
    waited = 0;
    while (waited < 60 && !(wb_valid[s] && !wb_last[s])) begin
      @(posedge clk);
      waited++;
    end
    cycles(6);
    u_mc.wb_force[s] = 1;
    @(posedge clk);
    u_mc.wb_force[s] = 0;
    cycles(5);
    u_mc.wb_force[s] = 1;
    wait_idle(s, 100);
    drain_writebacks(s, 200, 12);
    u_mc.wb_force[s] = 0;
    if (u_mc.wb_done_total[s] == done_before)
      trials_killed[s]++;
    else
      trials_committed[s]++;
  endtask

  task automatic snoop_sweep(input int s);
    int gaps [3];
    gaps = '{0, 4, 9};
    /* verilator unroll_disable */
    foreach (gaps[g]) begin
      /* verilator unroll_disable */
      for (int offset = -2 + s; offset <= 46; offset += NS)
        snoop_trial(s, offset, gaps[g]);
    end
    u_mc.wb_force[s] = -1;
  endtask

  // Two queued lines with one address
  task automatic same_address(input int s);
    rd_item_t    item;
    addr_t       a;
    int unsigned done_before;

    // Both written back, in ring order
    a = fresh_addr(s);
    u_mc.wb_force[s] = 0;
    done_before = u_mc.wb_done_total[s];
    u_mc.push_read(s, corrected_item(a, 1));
    item       = corrected_item(a, 2);
    item.lead = 3;
    u_mc.push_read(s, item);
    wait_idle(s, 100);
    cycles(30);
    drain_writebacks(s, 300);
    tb_check(u_mc.wb_done_total[s] - done_before == 2,
             $sformatf("sc%0d two queued lines with one address: %0d write-backs", s,
                       u_mc.wb_done_total[s] - done_before));

    // One snoop kills both
    a = fresh_addr(s);
    u_mc.wb_force[s] = 0;
    done_before = u_mc.wb_done_total[s];
    u_mc.push_read(s, corrected_item(a, 3));
    u_mc.push_read(s, corrected_item(a, 4));
    wait_idle(s, 100);
    cycles(30);
    u_mc.schedule_snoop(s, u_mc.cycle + 2, a);
    cycles(6);
    drain_writebacks(s, 300);
    tb_check(u_mc.wb_done_total[s] == done_before,
             $sformatf("sc%0d snooped pair: %0d write-backs", s, u_mc.wb_done_total[s] - done_before));

    // Snoop between the reads, only the newer line written back
    a = fresh_addr(s);
    u_mc.wb_force[s] = 0;
    done_before = u_mc.wb_done_total[s];
    u_mc.push_read(s, corrected_item(a, 5));
    wait_idle(s, 100);
    cycles(20);
    u_mc.schedule_snoop(s, u_mc.cycle + 2, a);
    cycles(6);
    u_mc.push_read(s, corrected_item(a, 6));
    wait_idle(s, 100);
    cycles(20);
    drain_writebacks(s, 300);
    tb_check(u_mc.wb_done_total[s] - done_before == 1,
             $sformatf("sc%0d pair snooped between reads: %0d write-backs", s,
                       u_mc.wb_done_total[s] - done_before));
  endtask

  // Fill the queue with wb_ready low, then drain it under a stream of corrected lines
  task automatic full_queue(input int s);
    logic [31:0] status;
    logic [31:0] data;
    int          depth;
    int unsigned done_before;
    int          lines;
    lines = 40;
    drain_writebacks(s, 300);
    reg_write(part_reg(s, P_WB_DROP), 0);
    reg_write(part_reg(s, P_WB_KILLED), 0);
    u_mc.drop_min[s]   = 0;
    u_mc.drop_max[s]   = 0;
    u_mc.killed_min[s] = 0;
    u_mc.killed_max[s] = 0;
    u_mc.lost_lines[s] = 0;

    u_mc.wb_force[s] = 0;
    done_before = u_mc.wb_done_total[s];
    /* verilator unroll_disable */
    for (int i = 0; i < lines; i++)
      u_mc.push_read(s, corrected_item(fresh_addr(s), i % 10));
    wait_idle(s, 400);
    cycles(40);
    reg_read(part_reg(s, P_STATUS), status);
    depth = status[13:8];
    $display("%0.1f ns: sc%0d queue full at %0d entries", $realtime, s, depth);
    depth_range: assert (depth >= WBQ_DEPTH_MIN && depth <= WBQ_DEPTH_MAX && !status[1])
      else tb_error($sformatf("sc%0d STATUS 0x%08h with a full queue", s, status));
    drain_writebacks(s, 1000);
    tb_check(int'(u_mc.wb_done_total[s] - done_before) == depth,
             $sformatf("sc%0d full queue gave %0d write-backs, STATUS said %0d", s,
                       u_mc.wb_done_total[s] - done_before, depth));
    reg_read(part_reg(s, P_WB_DROP), data);
    tb_check(int'(data) == lines - depth,
             $sformatf("sc%0d WB_DROP_FULL %0d after %0d lines into %0d entries", s, data, lines, depth));

    // Refill, then stream corrected lines while the port drains
    u_mc.wb_force[s] = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < lines; i++)
      u_mc.push_read(s, corrected_item(fresh_addr(s), i % 10));
    wait_idle(s, 400);
    cycles(20);
    done_before = u_mc.wb_done_total[s];
    u_mc.wb_force[s] = 1;
    /* verilator unroll_disable */
    for (int i = 0; i < 300; i++)
      u_mc.push_read(s, corrected_item(fresh_addr(s), i % 10));
    wait_idle(s, 2000);
    tb_check(int'(u_mc.wb_done_total[s] - done_before) >= depth,
             $sformatf("sc%0d only %0d write-backs while 300 corrected lines streamed into a full queue", s,
                       u_mc.wb_done_total[s] - done_before));
    drain_writebacks(s, 2000);
  endtask

  // Snoops to every line queued behind a waiting head leave its offer in place
  task automatic queue_snoop_round(input int s, input string name);
    logic [31:0]  status;
    addr_t        lines [$];
    int           depth;
    longint       snoop_from;
    longint       offer;
    longint       commit;
    bit           held;
    port_sample_t p;
    case_start(s);
    /* verilator unroll_disable */
    for (int i = 0; i < 40; i++) begin
      lines.push_back(fresh_addr(s));
      u_mc.push_read(s, corrected_item(lines[i], i % 10));
    end
    wait_idle(s, 400);
    cycles(40);
    reg_read(part_reg(s, P_STATUS), status);
    depth = status[13:8];
    tb_check(depth >= WBQ_DEPTH_MIN && depth <= WBQ_DEPTH_MAX,
             $sformatf("sc%0d %s: STATUS 0x%08h with a full queue", s, name, status));

    // One host write a cycle, to each queued line but the head
    snoop_from = u_mc.cycle + 2;
    /* verilator unroll_disable */
    for (int i = 1; i < depth; i++)
      u_mc.schedule_snoop(s, snoop_from + i - 1, lines[i]);
    cycles(depth + 6);
    u_mc.wb_force[s] = 1;
    cycles(4);

    // Offered from before the snoops to the first cycle of wb_ready
    offer  = first_offer(s, lines[0]);
    commit = -1;
    /* verilator unroll_disable */
    for (int i = 0; i < u_mc.lanes[s].sample_count() && commit < 0; i++) begin
      p = u_mc.lanes[s].sample_at(i);
      if (p.wb_ready)
        commit = p.cycle;
    end
    held = offer >= 0 && offer < snoop_from && commit > snoop_from + depth;
    /* verilator unroll_disable */
    for (longint c = offer; held && c <= commit; c++) begin
      p = sample_in(s, c);
      if (!(p.wb_valid && !p.wb_last && p.wb_addr == lines[0]))
        held = 0;
    end
    tb_check(held, $sformatf("sc%0d %s: head 0x%09h not offered from cycle %0d to its commit at %0d under %0d snoops",
                             s, name, lines[0], offer, commit, depth - 1));
    case_end(s, name, 1, depth - 1);
  endtask

  // A full round moves the ring by its whole depth, so one line in between
  // gives the second round another head entry.
  task automatic queued_snoops(input int s);
    queue_snoop_round(s, "queued snoops");
    u_mc.wb_force[s] = 1;
    u_mc.push_read(s, corrected_item(fresh_addr(s), 2));
    wait_idle(s, 100);
    drain_writebacks(s, 300, 12);
    queue_snoop_round(s, "queued snoops, ring moved by one");
    u_mc.wb_force[s] = -1;
  endtask

  // A presented first half withdrawn by a snoop is no transfer
  task automatic withdraw_trial(input int s);
    addr_t       a;
    int          waited;
    int unsigned done_before;
    int unsigned withdrawn_before;
    a = fresh_addr(s);
    u_mc.wb_force[s] = 0;
    done_before      = u_mc.wb_done_total[s];
    withdrawn_before = u_mc.withdrawn[s];
    u_mc.push_read(s, corrected_item(a, 7));
    waited = 0;
    while (waited < 60 && !(wb_valid[s] && !wb_last[s] && wb_addr[s] == a)) begin
      @(posedge clk);
      waited++;
    end
    tb_check(waited < 60, $sformatf("sc%0d corrected line never presented for write-back", s));
    cycles(3);
    u_mc.schedule_snoop(s, u_mc.cycle + 1, a);
    cycles(4);
    u_mc.wb_force[s] = 1;
    cycles(3);
    drain_writebacks(s, 200);
    tb_check(u_mc.wb_done_total[s] == done_before,
             $sformatf("sc%0d withdrawn write-back was committed", s));
    tb_check(u_mc.withdrawn[s] > withdrawn_before,
             $sformatf("sc%0d write-back valid not withdrawn after the snoop", s));
  endtask

  task automatic test_snoop();
    prime_lines();
    on_every_subchannel("directed_snoop");
    on_every_subchannel("snoop_sweep");
    on_every_subchannel("same_address");
    on_every_subchannel("withdraw_trial");
    on_every_subchannel("full_queue");
    on_every_subchannel("queued_snoops");

    // Random host writes against a slow write-back port
    u_mc.err_device_pm = 400;
    u_mc.gap_pm        = 300;
    u_mc.gap_max       = 8;
    u_mc.snoop_pm      = 120;
    u_mc.snoop_hit_pm  = 800;
    u_mc.wb_ready_pm   = 400;
    u_mc.pool_size     = 12;
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      u_mc.gen_on[s] = 1;
    cycles(2000);
    stop_traffic();
    check_all_stats();

    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      $display("sc%0d snoop trials: %0d killed, %0d written back, %0d snoops after commit, %0d withdrawn",
               s, trials_killed[s], trials_committed[s], u_mc.snoop_after_commit[s], u_mc.withdrawn[s]);
      tb_check(trials_killed[s] > 0 && trials_committed[s] > 0, $sformatf("sc%0d snoop sweep one-sided", s));
      tb_check(u_mc.snoop_after_commit[s] > 0, $sformatf("sc%0d no snoop reached a committed line", s));
    end
  endtask

  // ==========================================================================
  // Run: counters
  // ==========================================================================

  task automatic spaced_line(input int s, input rd_item_t item);
    item.after = 22;
    u_mc.push_read(s, item);
  endtask

  task automatic expect_counters(input int s, input int rd_list [$], input int bank_list [$], input int row_list [$],
                                 input string what);
    /* verilator unroll_disable */
    foreach (rd_list[i])
      reg_expect(part_reg(s, P_RD_COUNT + 4 * rd_list[i]), u_mc.cm[s].rd_count[rd_list[i]],
                 $sformatf("%s sc%0d RD_COUNT[%0d]", what, s, rd_list[i]));
    reg_expect(part_reg(s, P_RD_FLAGS), u_mc.cm[s].rd_flags_word(), $sformatf("%s sc%0d RD_FLAGS", what, s));
    /* verilator unroll_disable */
    foreach (bank_list[i])
      reg_expect(part_reg(s, P_BANK + 4 * bank_list[i]), u_mc.cm[s].bank_word(bank_list[i]),
                 $sformatf("%s sc%0d BANK_COUNT[%0d]", what, s, bank_list[i]));
    /* verilator unroll_disable */
    foreach (row_list[i])
      reg_expect(part_reg(s, P_ROW + 4 * row_list[i]), u_mc.cm[s].row_word(row_list[i]),
                 $sformatf("%s sc%0d ROW_ENTRY[%0d]", what, s, row_list[i]));
  endtask

  // Thresholds, flags, saturation, row replacement and CNT_EN, one line at a time
  task automatic counters_exact(input int s);
    addr_t    a0;
    addr_t    a1;
    addr_t    a2;
    addr_t    a3;
    int       index;
    int       rds [$];
    int       banks [$];
    int       rows [$];
    rd_item_t item;
    a0 = make_addr(0, 3 + s, 100 + s, 1, s);
    a1 = make_addr(1, 3 + s, 100 + s, 2, s);
    a2 = make_addr(0, 3 + s, 356 + s, 1, s);
    a3 = make_addr(0, 20 + s, 7, 0, s);

    // One line for every rank and device
    /* verilator unroll_disable */
    for (int i = 0; i < 20; i++)
      spaced_line(s, corrected_item(make_addr(i / 10, 31, 600 + 3 * i + s, i, s), i % 10));
    wait_idle(s, 2000);
    cycles(40);

    reg_write(part_reg(s, P_RD_THRESH), 3);
    reg_write(part_reg(s, P_BANK_THRESH), 4);
    reg_write(part_reg(s, P_ROW_THRESH), 2);
    u_mc.cm[s].rd_thresh   = 3;
    u_mc.cm[s].bank_thresh = 4;
    u_mc.cm[s].row_thresh  = 2;

    // Counters one step below saturation
    index = rd_index(a3, 6);
    reg_write(part_reg(s, P_RD_COUNT + 4 * index), 254);
    u_mc.cm[s].rd_count[index] = 254;
    index = bank_index(a3);
    reg_write(part_reg(s, P_BANK + 4 * index), 1022);
    u_mc.cm[s].write_bank(index, 1022);
    index = row_index(a3);
    reg_write(part_reg(s, P_ROW + 4 * index), {1'b1, 15'(row_tag(a3)), 8'd0, 8'd254});
    u_mc.cm[s].write_row(index, {1'b1, 15'(row_tag(a3)), 8'd0, 8'd254});

    repeat (3) spaced_line(s, corrected_item(a0, 2));
    repeat (2) spaced_line(s, corrected_item(a1, 2));
    spaced_line(s, corrected_item(a2, 2));
    spaced_line(s, corrected_item(a0, 2));
    repeat (2) spaced_line(s, corrected_item(a3, 6));
    spaced_line(s, uncorrectable_item(a0));
    spaced_line(s, corrected_item(a3, 9));
    wait_idle(s, 2000);
    cycles(60);

    // Sticky flags cleared by software fire again
    index = rd_index(a0, 2);
    reg_write(part_reg(s, P_RD_FLAGS), 32'h1 << index);
    u_mc.cm[s].rd_flag[index] = 0;
    index = bank_index(a0);
    reg_write(part_reg(s, P_BANK + 4 * index), 1);
    u_mc.cm[s].write_bank(index, 1);
    repeat (3) spaced_line(s, corrected_item(a0, 2));
    wait_idle(s, 1000);
    cycles(60);

    // Counting off
    reg_write(part_reg(s, P_CTRL), 1);
    u_mc.cm[s].counters_on = 0;
    repeat (2) spaced_line(s, corrected_item(a3, 6));
    wait_idle(s, 1000);
    cycles(40);
    reg_write(part_reg(s, P_CTRL), 3);
    u_mc.cm[s].counters_on = 1;

    rds.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < 20; i++)
      rds.push_back(i);
    banks = '{bank_index(a0), bank_index(a1), bank_index(a3)};
    rows  = '{row_index(a0), row_index(a1), row_index(a3)};
    expect_counters(s, rds, banks, rows, "thresholds");
    reg_expect(part_reg(s, P_CNT_DROP), 0, $sformatf("sc%0d CNT_DROP with spaced lines", s));
  endtask

  bit          burst_stop = 0;
  int unsigned burst_reads = 0;

  localparam int BURST_LINES = 16;

  // Sixteen lines with their own bank and row entries
  function automatic addr_t burst_addr(int s, int i);
    int j;
    j = i % BURST_LINES;
    return make_addr(j / 8, 4 * (j % 8) + 1, row_for_index(j / 8, 4 * (j % 8) + 1, 16 * j, 1 + s), i % 64, s);
  endfunction

  // Software reads counters while a failing device corrects every line
  task automatic burst_reader();
    logic [31:0] data;
    int          s;
    int          j;
    int          bank;
    int          row;
    int unsigned last_bank [NS][BURST_LINES];
    int unsigned last_row  [NS][BURST_LINES];
    /* verilator unroll_disable */
    for (int a = 0; a < NS; a++) begin
      /* verilator unroll_disable */
      for (int b = 0; b < BURST_LINES; b++) begin
        last_bank[a][b] = 0;
        last_row[a][b]  = 0;
      end
    end
    while (!burst_stop) begin
      s = $urandom_range(NS - 1);
      j = $urandom_range(BURST_LINES - 1);
      bank = bank_index(burst_addr(s, j));
      row  = row_index(burst_addr(s, j));
      reg_read(part_reg(s, P_BANK + 4 * bank), data);
      burst_bank: assert (data[9:0] >= last_bank[s][j] && data[9:0] <= u_mc.cm[s].bank_count[bank])
        else tb_error($sformatf("sc%0d BANK_COUNT[%0d] read %0d after %0d, at most %0d", s, bank, data[9:0],
                                last_bank[s][j], u_mc.cm[s].bank_count[bank]));
      last_bank[s][j] = data[9:0];
      reg_read(part_reg(s, P_ROW + 4 * row), data);
      burst_row: assert (data[7:0] >= last_row[s][j] && data[7:0] <= u_mc.cm[s].row_count[row])
        else tb_error($sformatf("sc%0d ROW_ENTRY[%0d] read %0d after %0d, at most %0d", s, row, data[7:0],
                                last_row[s][j], u_mc.cm[s].row_count[row]));
      last_row[s][j] = data[7:0];
      burst_reads++;
    end
  endtask

  // Counts applied plus counts dropped equal the updates asked for
  task automatic check_conservation(input int s);
    logic [31:0] data;
    logic [31:0] dropped;
    int unsigned applied;
    int          bank;
    int          row;
    applied = 0;
    /* verilator unroll_disable */
    for (int j = 0; j < BURST_LINES; j++) begin
      bank = bank_index(burst_addr(s, j));
      row  = row_index(burst_addr(s, j));
      reg_read(part_reg(s, P_BANK + 4 * bank), data);
      tb_check(data[9:0] <= u_mc.cm[s].bank_count[bank],
               $sformatf("sc%0d BANK_COUNT[%0d] %0d above %0d", s, bank, data[9:0], u_mc.cm[s].bank_count[bank]));
      applied += data[9:0];
      reg_read(part_reg(s, P_ROW + 4 * row), data);
      tb_check(data[7:0] <= u_mc.cm[s].row_count[row],
               $sformatf("sc%0d ROW_ENTRY[%0d] %0d above %0d", s, row, data[7:0], u_mc.cm[s].row_count[row]));
      applied += data[7:0];
    end
    reg_read(part_reg(s, P_CNT_DROP), dropped);
    $display("sc%0d counter updates: %0d applied, %0d dropped, %0d asked", s, applied, dropped,
             u_mc.cm[s].bank_events + u_mc.cm[s].row_events);
    cnt_drop_model: assert (applied + dropped == u_mc.cm[s].bank_events + u_mc.cm[s].row_events)
      else tb_error($sformatf("sc%0d %0d counts applied and CNT_DROP %0d, model asked for %0d updates", s,
                              applied, dropped, u_mc.cm[s].bank_events + u_mc.cm[s].row_events));
    /* verilator unroll_disable */
    for (int i = 0; i < 20; i++)
      reg_expect(part_reg(s, P_RD_COUNT + 4 * i), u_mc.cm[s].rd_count[i], $sformatf("burst sc%0d RD_COUNT[%0d]", s, i));
  endtask

  // Every rank-device counter and flag of every subchannel reads zero
  task automatic reset_counts(input string what);
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 20; i++)
        reg_expect(part_reg(s, P_RD_COUNT + 4 * i), 0, $sformatf("sc%0d RD_COUNT[%0d] %s", s, i, what));
      reg_expect(part_reg(s, P_RD_FLAGS), 0, $sformatf("sc%0d RD_FLAGS %s", s, what));
    end
  endtask

  localparam int MERGE_LINES = 120;

  // Counts applied plus CNT_DROP equal the updates asked for when two lines
  // alternate faster than the SRAM port serves them
  task automatic merge_burst(input int s);
    logic [31:0] data;
    logic [31:0] dropped;
    addr_t       pair [2];
    int unsigned applied;
    pair[0] = make_addr(0, 29, row_for_index(0, 29, 200 + s, 3), 5, s);
    pair[1] = make_addr(1, 30, row_for_index(1, 30, 220 + s, 4), 6, s);
    reg_write(part_reg(s, P_CNT_DROP), 0);
    /* verilator unroll_disable */
    for (int k = 0; k < 2; k++) begin
      reg_write(part_reg(s, P_BANK + 4 * bank_index(pair[k])), 0);
      u_mc.cm[s].write_bank(bank_index(pair[k]), 0);
      reg_write(part_reg(s, P_ROW + 4 * row_index(pair[k])), 0);
      u_mc.cm[s].write_row(row_index(pair[k]), 0);
    end
    /* verilator unroll_disable */
    for (int i = 0; i < MERGE_LINES; i++)
      u_mc.push_read(s, corrected_item(pair[i % 2], 7));
    wait_idle(s, 2000);
    cycles(40);
    applied = 0;
    /* verilator unroll_disable */
    for (int k = 0; k < 2; k++) begin
      reg_read(part_reg(s, P_BANK + 4 * bank_index(pair[k])), data);
      merge_bank: assert (data[9:0] <= MERGE_LINES / 2 && data[20] == 0)
        else tb_error($sformatf("sc%0d BANK_COUNT[%0d] 0x%08h after %0d lines", s, bank_index(pair[k]), data,
                                MERGE_LINES / 2));
      applied += data[9:0];
      reg_read(part_reg(s, P_ROW + 4 * row_index(pair[k])), data);
      merge_row: assert (data[7:0] <= MERGE_LINES / 2 && data[31] && data[30:16] == 15'(row_tag(pair[k])))
        else tb_error($sformatf("sc%0d ROW_ENTRY[%0d] 0x%08h after %0d lines", s, row_index(pair[k]), data,
                                MERGE_LINES / 2));
      applied += data[7:0];
    end
    reg_read(part_reg(s, P_CNT_DROP), dropped);
    $display("sc%0d merged updates: %0d applied, %0d dropped", s, applied, dropped);
    merge_total: assert (applied + dropped == 2 * MERGE_LINES)
      else tb_error($sformatf("sc%0d %0d counts applied and CNT_DROP %0d after %0d alternating lines", s, applied,
                              dropped, MERGE_LINES));
    reg_expect(part_reg(s, P_RD_COUNT + 4 * rd_index(pair[0], 7)), u_mc.cm[s].rd_count[rd_index(pair[0], 7)],
               $sformatf("merge sc%0d RD_COUNT rank 0", s));
    reg_expect(part_reg(s, P_RD_COUNT + 4 * rd_index(pair[1], 7)), u_mc.cm[s].rd_count[rd_index(pair[1], 7)],
               $sformatf("merge sc%0d RD_COUNT rank 1", s));
  endtask

  task automatic test_counters();
    logic [31:0] data;
    addr_t       a;
    int          banks [$];
    int          rows [$];

    // Lines during the clearing sweep after power-on
    power_on();
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 12; i++) begin
        rd_item_t item;
        item       = uncorrectable_item(make_addr(i % 2, i, 40 + i, 0, s));
        item.after = 6;
        u_mc.push_read(s, item);
      end
    end
    cycles(30);
    reg_read(part_reg(0, P_STATUS), data);
    tb_check(data[0] == 1, $sformatf("STATUS.CLEARING not set during the sweep (0x%08h)", data));
    reg_write(part_reg(0, P_BANK + 4 * 5), 32'h0010_0155);
    reg_expect(part_reg(0, P_BANK + 4 * 5), 0, "BANK_COUNT[5] during the sweep");
    reg_expect(part_reg(1, P_ROW + 4 * 9), 0, "ROW_ENTRY[9] during the sweep");
    wait_all_idle(1000);
    wait_sweep();
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      reg_read(part_reg(s, P_CNT_DROP), data);
      tb_check(data == 24, $sformatf("sc%0d CNT_DROP %0d after 12 lines in the sweep, expected 24", s, data));
      reg_write(part_reg(s, P_CNT_DROP), 0);
      reg_expect(part_reg(s, P_CNT_DROP), 0, $sformatf("sc%0d CNT_DROP after a write", s));
    end
    /* verilator unroll_disable */
    for (int j = 0; j < 64; j += 2)
      reg_expect(part_reg(0, P_BANK + 4 * j), 0, $sformatf("sc0 BANK_COUNT[%0d] after the sweep", j));
    /* verilator unroll_disable */
    for (int j = 0; j < 256; j += 8)
      reg_expect(part_reg(0, P_ROW + 4 * j), 0, $sformatf("sc0 ROW_ENTRY[%0d] after the sweep", j));
    /* verilator unroll_disable */
    for (int s = 1; s < NS; s++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 12; i += 3) begin
        a = make_addr(i % 2, i, 40 + i, 0, s);
        reg_expect(part_reg(s, P_BANK + 4 * bank_index(a)), 0, $sformatf("sc%0d bank entry after the sweep", s));
        reg_expect(part_reg(s, P_ROW + 4 * row_index(a)), 0, $sformatf("sc%0d row entry after the sweep", s));
      end
    end
    reset_counts("after power-on");
    check_log_model("events during the sweep");
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      u_mc.cm[s].clear_counters();

    // Exact counts and events, one line at a time
    on_every_subchannel("counters_exact");
    check_log_model("threshold events");
    check_all_stats();

    // Core reset clears every counter
    core_reset(20);
    wait_sweep();
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      a = make_addr(0, 3 + s, 100 + s, 1, s);
      reg_expect(part_reg(s, P_BANK + 4 * bank_index(a)), 0, $sformatf("sc%0d bank entry after a core reset", s));
      reg_expect(part_reg(s, P_ROW + 4 * row_index(a)), 0, $sformatf("sc%0d row entry after a core reset", s));
      reg_expect(part_reg(s, P_RD_THRESH), 0, $sformatf("sc%0d RD_THRESH after a core reset", s));
    end
    reset_counts("after a core reset");

    // A failing device corrects every line at full rate
    u_mc.wb_ready_pm = 900;
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 800; i++)
        u_mc.push_read(s, corrected_item(burst_addr(s, i), (3 * s) % 10));
    end
    burst_stop = 0;
    fork
      burst_reader();
    join_none
    wait_all_idle(4000);
    burst_stop = 1;
    cycles(100);
    wait (!u_axi.busy);
    tb_check(burst_reads > 20, $sformatf("only %0d counter reads during the burst", burst_reads));
    check_conservation(0);
    check_conservation(2);
    check_conservation(5);

    // Two lines in turn at full rate, so that buffered events merge
    on_every_subchannel("merge_burst");
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      drain_writebacks(s, 3000);
    check_all_stats();
  endtask

  // ==========================================================================
  // Run: decay
  // ==========================================================================

  // Ticks for a while, then the epoch advance as every partition reports it
  task automatic run_ticks(input int core_cycles, output int unsigned advance);
    logic [31:0] prior;
    logic [31:0] after;
    logic [31:0] other;
    reg_read(part_reg(0, P_EPOCH), prior);
    reg_write(TOP_CTRL, 1);
    cycles(core_cycles);
    reg_write(TOP_CTRL, 0);
    cycles(60);
    reg_read(part_reg(0, P_EPOCH), after);
    /* verilator unroll_disable */
    for (int s = 1; s < NS; s++) begin
      reg_read(part_reg(s, P_EPOCH), other);
      tb_check(other == after, $sformatf("sc%0d EPOCH %0d, sc0 %0d", s, other, after));
    end
    advance = (after - prior) & 32'h3FF;
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      u_mc.cm[s].ticks(advance);
  endtask

  task automatic write_counter_set(input int s, input int rd [$], input int bank [$], input int row [$],
                                   input int unsigned value);
    logic [31:0] word;
    /* verilator unroll_disable */
    foreach (rd[i]) begin
      reg_write(part_reg(s, P_RD_COUNT + 4 * rd[i]), (value + 17 * i) % 256);
      u_mc.cm[s].rd_count[rd[i]] = (value + 17 * i) % 256;
    end
    /* verilator unroll_disable */
    foreach (bank[i]) begin
      word = 32'((value * 4 + 91 * i) % 1024);
      reg_write(part_reg(s, P_BANK + 4 * bank[i]), word);
      u_mc.cm[s].write_bank(bank[i], word);
    end
    /* verilator unroll_disable */
    foreach (row[i]) begin
      word = {1'b1, 15'(13 * row[i] + s), 8'd0, 8'((value + 23 * i) % 256)};
      reg_write(part_reg(s, P_ROW + 4 * row[i]), word);
      u_mc.cm[s].write_row(row[i], word);
    end
  endtask

  function automatic addr_t addr_for_row(int index, int tag, int column);
    logic [14:0] t;
    t = 15'(tag);
    return make_addr(t[14], t[13:9], row_for_index(t[14], t[13:9], index, t[8:0]), column, 0);
  endfunction

  localparam int TICK_PERIODS = 40;

  // Starts the divisor with one register write, then checks that the first
  // tick comes exactly TICK_PERIODS reference periods later
  task automatic tick_start(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] start_epoch;
    logic [31:0] data;
    longint      started;
    longint      written;
    int          ref_cycles;
    ref_cycles = int'(ref_period_ns / period_ns);
    reg_read(part_reg(0, P_EPOCH), start_epoch);
    started = clk_count;
    reg_write(addr, value);
    written = clk_count;
    cycles(int'(started + 3 * TICK_PERIODS * ref_cycles / 4 - clk_count));
    reg_read(part_reg(0, P_EPOCH), data);
    tick_early: assert (data == start_epoch)
      else tb_error($sformatf("%s: tick within %0d reference periods at TICK_DIV %0d", what, 3 * TICK_PERIODS / 4,
                              TICK_PERIODS));
    cycles(int'(written + (TICK_PERIODS + 3) * ref_cycles - clk_count));
    reg_read(part_reg(0, P_EPOCH), data);
    tick_late: assert (data == ((start_epoch + 1) & 32'h3FF))
      else tb_error($sformatf("%s: EPOCH %0d after %0d reference periods, expected %0d", what, data,
                              TICK_PERIODS + 3, (start_epoch + 1) & 32'h3FF));
  endtask

  // Each way of stopping the divisor clears its count
  task automatic tick_period();
    logic [31:0] first;
    logic [31:0] last;
    reg_read(part_reg(0, P_EPOCH), first);
    reg_write(TOP_TICK_DIV, TICK_PERIODS);
    tick_start(TOP_CTRL, 1, "TICK_EN set");
    cycles(150);
    reg_write(TOP_CTRL, 0);
    cycles(130);
    tick_start(TOP_CTRL, 1, "TICK_EN set again");
    cycles(150);
    reg_write(TOP_TICK_DIV, 0);
    cycles(130);
    tick_start(TOP_TICK_DIV, TICK_PERIODS, "TICK_DIV written after 0");
    reg_write(TOP_CTRL, 0);
    cycles(60);
    reg_read(part_reg(0, P_EPOCH), last);
    tb_check(((last - first) & 32'h3FF) == 3, $sformatf("EPOCH went from %0d to %0d in three tick trials", first, last));
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      u_mc.cm[s].ticks((last - first) & 32'h3FF);
  endtask

  task automatic test_decay();
    int          rd_set [$];
    int          bank_set [$];
    int          row_set [$];
    int unsigned advance;
    int unsigned total;
    logic [31:0] epoch;
    addr_t       a;
    int          needed;
    prime_lines();
    tick_period();
    reg_write(TOP_TICK_DIV, 1);

    // Short decay of every counter kind
    rd_set   = '{0, 7, 13, 19};
    bank_set = '{1, 10, 33, 63};
    row_set  = '{0, 77, 128, 255};
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      write_counter_set(s, rd_set, bank_set, row_set, 200 + 9 * s);

    // More entries written while EPOCH[5] is set
    reg_read(part_reg(0, P_EPOCH), epoch);
    /* verilator unroll_disable */
    for (int step = 0; step < 8 && !epoch[5]; step++) begin
      run_ticks(120, advance);
      reg_read(part_reg(0, P_EPOCH), epoch);
    end
    tb_check(epoch[5], $sformatf("EPOCH %0d before the second counter set", epoch));
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      write_counter_set(s, '{}, '{2, 20, 40, 62}, '{3, 90, 140, 250}, 150 + 7 * s);
    bank_set = '{1, 10, 33, 63, 2, 20, 40, 62};
    row_set  = '{0, 77, 128, 255, 3, 90, 140, 250};
    run_ticks(700, advance);
    $display("short decay: %0d ticks", advance);
    tb_check(advance >= 50 && advance <= 90, $sformatf("%0d ticks in 700 cycles at TICK_DIV 1", advance));
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      expect_counters(s, rd_set, bank_set, row_set, "short decay");

    // A row crosses its threshold again after decay
    a = addr_for_row(77, 13 * 77, 5);
    reg_write(part_reg(0, P_ROW + 4 * 77), {1'b1, 15'(13 * 77), 8'd0, 8'd10});
    u_mc.cm[0].write_row(77, {1'b1, 15'(13 * 77), 8'd0, 8'd10});
    reg_write(part_reg(0, P_ROW_THRESH), 12);
    u_mc.cm[0].row_thresh = 12;
    repeat (3) spaced_line(0, corrected_item(a, 4));
    wait_idle(0, 500);
    cycles(40);
    run_ticks(60, advance);
    needed = 12 - int'(u_mc.cm[0].row_count[77]);
    /* verilator unroll_disable */
    for (int i = 0; i < needed; i++)
      spaced_line(0, corrected_item(a, 4));
    wait_idle(0, 1000);
    cycles(40);
    expect_counters(0, '{rd_index(a, 4)}, bank_set, row_set, "row threshold after decay");
    check_log_model("row events across decay");
    tb_check(u_mc.cm[0].row_count[77] >= 12, "row threshold case did not reach the threshold");

    // Long decay across the wrap of the epoch
    reg_read(part_reg(0, P_EPOCH), epoch);
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      write_counter_set(s, '{2, 3}, '{5, 6, 7}, '{10, 11, 12}, 250);
    total = 0;
    /* verilator unroll_disable */
    for (int step = 0; step < 12 && epoch < 980; step++) begin
      run_ticks((1000 - int'(epoch)) * 9 > 1500 ? 1500 : (1000 - int'(epoch)) * 9, advance);
      total += advance;
      reg_read(part_reg(0, P_EPOCH), epoch);
    end
    $display("long decay: %0d ticks, EPOCH %0d", total, epoch);
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      expect_counters(s, '{2, 3}, '{5, 6, 7}, '{10, 11, 12}, "long decay");
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      write_counter_set(s, '{4}, '{8, 9}, '{13, 14}, 180);
    run_ticks(900, advance);
    reg_read(part_reg(0, P_EPOCH), epoch);
    $display("wrap: %0d ticks, EPOCH %0d", advance, epoch);
    tb_check(epoch < 200, $sformatf("EPOCH %0d did not wrap", epoch));
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      expect_counters(s, '{2, 3, 4}, '{5, 6, 7, 8, 9}, '{10, 11, 12, 13, 14}, "decay across the epoch wrap");

    // Saturating increments on decayed entries
    a = addr_for_row(14, 13 * 14, 9);
    reg_write(part_reg(0, P_ROW + 4 * 14), {1'b1, 15'(13 * 14), 8'd0, 8'd254});
    u_mc.cm[0].write_row(14, {1'b1, 15'(13 * 14), 8'd0, 8'd254});
    reg_write(part_reg(0, P_BANK + 4 * bank_index(a)), 1022);
    u_mc.cm[0].write_bank(bank_index(a), 1022);
    repeat (3) spaced_line(0, corrected_item(a, 1));
    wait_idle(0, 500);
    cycles(40);
    expect_counters(0, '{rd_index(a, 1)}, '{bank_index(a)}, '{14}, "saturation");
    check_log_model("decay run events");
    stop_traffic();
    check_all_stats();
  endtask

  // ==========================================================================
  // Run: errlog
  // ==========================================================================

  task automatic irq_expect(input bit level, input string what);
    repeat (8) @(posedge axi_clk_out);
    irq_level: assert (irq === level)
      else tb_error($sformatf("irq %b, expected %b: %s", irq, level, what));
  endtask

  task automatic test_errlog();
    logic [31:0] data;
    logic [31:0] held;
    addr_t       sent [$];
    int          seen [NS];
    int          accepted [NS];
    int          lo;
    int          hi;
    int unsigned dropped;
    int unsigned lost_before;
    prime_lines();

    // Fields and order, interrupt enable and level status
    /* verilator unroll_disable */
    for (int i = 0; i < 6; i++) begin
      addr_t a;
      a = make_addr(i % 2, 7 * i, 300 + i, i, 8 + i);
      a[33:32] = 2'(i);
      sent.push_back(a);
      u_mc.push_read(i, uncorrectable_item(a));
      wait_idle(i, 200);
      cycles(20);
    end
    reg_expect(TOP_LOG_COUNT, 6, "LOG_COUNT after six events");
    reg_expect(TOP_IRQ_STATUS, 1, "IRQ_STATUS with a non-empty log");
    irq_expect(0, "log non-empty, interrupts disabled");
    reg_write(TOP_IRQ_ENABLE, 1);
    irq_expect(1, "log non-empty, LOG_NONEMPTY enabled");
    reg_write(TOP_IRQ_ENABLE, 2);
    irq_expect(0, "log non-empty, only LOG_OVERFLOW enabled");
    reg_write(TOP_IRQ_ENABLE, 1);
    /* verilator unroll_disable */
    for (int i = 0; i < 6; i++) begin
      reg_expect(TOP_LOG_DATA0, sent[i][31:0], $sformatf("LOG_DATA0 of entry %0d", i));
      reg_expect(TOP_LOG_DATA1, {1'b1, 12'd0, 3'(i), 2'd0, 2'd0, 4'd15, 6'd0, sent[i][33:32]},
                 $sformatf("LOG_DATA1 of entry %0d", i));
      reg_write(TOP_LOG_POP, 0);
    end
    reg_expect(TOP_LOG_COUNT, 0, "LOG_COUNT after popping");
    reg_expect(TOP_IRQ_STATUS, 0, "IRQ_STATUS of an empty log");
    irq_expect(0, "empty log");
    reg_write(TOP_LOG_POP, 0);
    reg_expect(TOP_LOG_COUNT, 0, "LOG_COUNT after popping an empty log");
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      u_mc.cm[s].clear_events();

    // Six ports raise an event in one cycle, twice
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      /* verilator unroll_disable */
      for (int s = 0; s < NS; s++) begin
        rd_item_t item;
        item        = uncorrectable_item(make_addr(0, s, 500 + round, 0, s));
        item.lead = 2;
        u_mc.push_read(s, item);
      end
      wait_all_idle(200);
      cycles(30);
    end
    read_log();
    tb_check(log_seen.size() == 12, $sformatf("%0d log entries after twelve events", log_seen.size()));
    /* verilator unroll_disable */
    for (int round = 0; round < 2 && log_seen.size() == 12; round++) begin
      /* verilator unroll_disable */
      foreach (seen[s])
        seen[s] = 0;
      /* verilator unroll_disable */
      for (int i = 0; i < 6; i++)
        seen[log_seen[6 * round + i].sub]++;
      /* verilator unroll_disable */
      foreach (seen[s])
        rr_fair: assert (seen[s] == 1)
          else tb_error($sformatf("round %0d of simultaneous events: sc%0d logged %0d times", round, s, seen[s]));
    end
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      u_mc.cm[s].clear_events();

    // Twenty events into sixteen entries
    sent.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < 20; i++) begin
      addr_t a;
      a = make_addr(1, i, 700 + i, 3, 2);
      sent.push_back(a);
      u_mc.push_read(i % NS, uncorrectable_item(a));
      wait_idle(i % NS, 200);
      cycles(12);
    end
    reg_expect(TOP_LOG_COUNT, 16, "LOG_COUNT of a full log");
    reg_expect(TOP_LOG_LOST, 4, "LOG_OVERFLOW_COUNT after four lost events");
    reg_expect(TOP_IRQ_STATUS, 3, "IRQ_STATUS after an overflow");
    reg_write(TOP_IRQ_ENABLE, 2);
    irq_expect(1, "overflow enabled");
    reg_write(TOP_IRQ_STATUS, 1);
    reg_expect(TOP_IRQ_STATUS, 3, "IRQ_STATUS after writing 1 to the level bit");
    reg_write(TOP_IRQ_STATUS, 2);
    reg_expect(TOP_IRQ_STATUS, 1, "IRQ_STATUS after clearing LOG_OVERFLOW");
    irq_expect(0, "overflow cleared");
    reg_write(TOP_LOG_LOST, 32'h1234);
    reg_expect(TOP_LOG_LOST, 0, "LOG_OVERFLOW_COUNT after a write");
    read_log();
    /* verilator unroll_disable */
    for (int i = 0; i < 16 && i < log_seen.size(); i++)
      log_first_kept: assert (log_seen[i].addr == sent[i] && log_seen[i].sub == i % NS && log_seen[i].kind == 0)
        else tb_error($sformatf("full log entry %0d: sc%0d addr 0x%09h, expected sc%0d 0x%09h", i,
                                log_seen[i].sub, log_seen[i].addr, i % NS, sent[i]));
    reg_write(TOP_IRQ_ENABLE, 0);
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      u_mc.cm[s].clear_events();

    // Events faster than the log takes them
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 40; i++)
        u_mc.push_read(s, uncorrectable_item(make_addr(0, i % 32, 900 + i, 0, s)));
    end
    wait_all_idle(400);
    cycles(60);
    reg_read(TOP_LOG_COUNT, held);
    reg_read(TOP_LOG_LOST, data);
    dropped = 0;
    lo      = 1000;
    hi      = 0;
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      logic [31:0] evt_drop;
      reg_read(part_reg(s, P_EVT_DROP), evt_drop);
      dropped += evt_drop;
      accepted[s] = 40 - int'(evt_drop);
      if (accepted[s] < lo)
        lo = accepted[s];
      if (accepted[s] > hi)
        hi = accepted[s];
    end
    $display("event burst: log %0d, lost %0d, dropped in partitions %0d, accepted per port %0d..%0d",
             held, data, dropped, lo, hi);
    tb_check(held + data + dropped == 240,
             $sformatf("240 events: log %0d, lost %0d, dropped %0d", held, data, dropped));
    tb_check(dropped > 0, "no EVT_DROP under a burst of events");
    tb_check(hi - lo <= 3, $sformatf("round robin served ports %0d..%0d times", lo, hi));
    read_log();
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      reg_write(part_reg(s, P_EVT_DROP), 0);
      reg_expect(part_reg(s, P_EVT_DROP), 0, $sformatf("sc%0d EVT_DROP after a write", s));
      u_mc.cm[s].clear_events();
    end
    reg_write(TOP_LOG_LOST, 0);
    reg_write(TOP_IRQ_STATUS, 2);
    stop_traffic();
    check_all_stats();
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  // Bus behaviour while the core is in reset
  task automatic probe_core_reset();
    logic [31:0] data;
    reg_expect(TOP_ID, id_expected, "ID during core reset");
    reg_read(TOP_STATUS, data);
    tb_check(data == 32'h1, $sformatf("STATUS 0x%08h during core reset", data));
    reg_expect_resp(TOP_CTRL, 0, RESP_SLVERR, "CTRL read during core reset");
    reg_expect_resp(TOP_TICK_DIV, 1, RESP_SLVERR, "TICK_DIV write during core reset");
    reg_expect_resp(part_reg(1, P_CTRL), 0, RESP_SLVERR, "partition CTRL read during core reset");
    reg_expect_resp(part_reg(5, P_ROW + 12), 1, RESP_SLVERR, "ROW_ENTRY write during core reset");
    reg_expect_resp(16'h0080, 0, RESP_SLVERR, "unmapped read during core reset");
    reg_expect_resp(16'h7004, 1, RESP_SLVERR, "unmapped write during core reset");
  endtask

  task automatic restart_walkers();
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      program_walker(s, make_addr(0, s, 2000 + s, 0, s), make_addr(0, s, 2000 + s, 15, s), 30);
  endtask

  // Corrected first line after a reset, with host writes to it while the partitions leave reset
  task automatic after_core_reset(input bit snoops);
    addr_t    a;
    rd_item_t item;
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      a = fresh_addr(s);
      u_mc.push_read(s, corrected_item(a, $urandom_range(9)));
      item        = corrected_item(a, $urandom_range(9));
      item.lead = 14;
      u_mc.push_read(s, item);
      if (snoops) begin
        /* verilator unroll_disable */
        for (int i = 0; i < 10; i++)
          u_mc.schedule_snoop(s, u_mc.cycle + i, a);
      end
    end
  endtask

  // 7.4 A read held across a core reset, with a host write to it in reset.
  // The line must be returned and counted in WB_KILLED, never written back.
  task automatic first_line_case();
    addr_t        a [NS];
    longint       first;
    port_sample_t p;
    logic [31:0]  killed;
    fork
      core_reset(24);
      begin
        cycles(3);
        /* verilator unroll_disable */
        for (int s = 0; s < NS; s++) begin
          a[s] = fresh_addr(s);
          u_mc.lanes[s].sample_clear();
          u_mc.trace_on[s]       = 1;
          u_mc.drive_in_reset[s] = 1;
          u_mc.wb_force[s]       = 0;
          u_mc.push_read(s, corrected_item(a[s], $urandom_range(9)));
          u_mc.schedule_snoop(s, u_mc.cycle + 6, a[s]);
        end
      end
    join
    wait_all_idle(200);
    cycles(30);
    wait_sweep();

    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      u_mc.drive_in_reset[s] = 0;
      first = -1;
      for (int i = 0; i < u_mc.lanes[s].sample_count() && first < 0; i++) begin
        p = u_mc.lanes[s].sample_at(i);
        if (p.rd_accept)
          first = p.cycle;
      end
      p = sample_in(s, first);
      tb_check(first >= 0 && !p.rd_last && p.rd_addr == a[s] && accepted_at(s, a[s], 1) == first + 1,
               $sformatf("sc%0d 7.4: held first half of 0x%09h not accepted first after the reset", s, a[s]));
      drain_writebacks(s, 300, 12);
      u_mc.trace_on[s] = 0;
      tb_check(first_offer(s, a[s]) < 0,
               $sformatf("sc%0d 7.4: first line 0x%09h after the reset was offered for write-back", s, a[s]));
      reg_expect(part_reg(s, P_WB_DONE), 0, $sformatf("sc%0d 7.4: WB_DONE", s));
      reg_read(part_reg(s, P_WB_KILLED), killed);
      tb_check(killed == 1, $sformatf("sc%0d 7.4: WB_KILLED %0d after the first line, expected 1", s, killed));
    end
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] epoch [4];
    logic [31:0] old_value;
    logic [1:0]  resp;
    bit          done;
    prime_lines();
    restart_walkers();
    u_mc.err_device_pm = 150;
    u_mc.err_split_pm  = 20;
    u_mc.gap_pm        = 100;
    u_mc.gap_max       = 4;
    u_mc.snoop_pm      = 30;
    u_mc.wb_ready_pm   = 800;
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      u_mc.gen_on[s] = 1;
    cycles(400);

    // Core reset alone, in mid traffic, with the bus probing it
    reg_write(part_reg(2, P_RD_THRESH), 32'h33);
    reg_write(TOP_TICK_DIV, 5);
    reg_write(TOP_IRQ_ENABLE, 1);
    fork
      core_reset(200);
      begin
        cycles(14);
        probe_core_reset();
      end
    join
    after_core_reset(1);
    cycles(20);
    reg_read(part_reg(0, P_STATUS), data);
    tb_check(data[0], $sformatf("STATUS.CLEARING not set right after a core reset (0x%08h)", data));
    wait_sweep();
    reg_expect(part_reg(2, P_RD_THRESH), 0, "RD_THRESH after a core reset");
    reg_expect(TOP_TICK_DIV, 0, "TICK_DIV after a core reset");
    reg_expect(TOP_IRQ_ENABLE, 0, "IRQ_ENABLE after a core reset");
    reg_expect(pat_reg(3, PAT_CTRL), 0, "PAT_CTRL after a core reset");
    irq_expect(0, "after a core reset");
    restart_walkers();
    cycles(300);

    // Host writes while the partitions leave reset
    core_reset(24);
    after_core_reset(1);
    wait_sweep();
    restart_walkers();
    cycles(200);

    // Bus reset alone, at several points of a write
    reg_write(TOP_TICK_DIV, 7);
    reg_write(TOP_IRQ_ENABLE, 3);
    reg_read(part_reg(2, P_RD_THRESH), old_value);
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) begin
      fork
        u_axi.write(part_reg(2, P_RD_THRESH), 32'h40 + k, 4'hF, resp, done);
        begin
          repeat (k) @(posedge axi_clk_out);
          axi_reset(4);
        end
      join
      reg_read(part_reg(2, P_RD_THRESH), data);
      tb_check(data == old_value || data == 32'h40 + k,
               $sformatf("RD_THRESH 0x%08h after a write cut by axi_rst_n (before 0x%08h)", data, old_value));
      old_value = data;
    end
    reg_expect(TOP_TICK_DIV, 7, "TICK_DIV across bus resets");
    reg_expect(TOP_IRQ_ENABLE, 3, "IRQ_ENABLE across bus resets");
    reg_read(TOP_IRQ_STATUS, data);
    tb_check(data != 0, "no interrupt source to show across bus resets");
    irq_expect(1, "interrupt enabled and pending after bus resets");
    reg_write(TOP_IRQ_ENABLE, 0);
    reg_write(TOP_TICK_DIV, 1);
    reg_write(TOP_CTRL, 1);

    // Reference reset alone
    reg_read(part_reg(0, P_EPOCH), epoch[0]);
    fork
      ref_reset(50);
      begin
        cycles(120);
        reg_read(part_reg(0, P_EPOCH), epoch[1]);
        cycles(200);
        reg_read(part_reg(0, P_EPOCH), epoch[2]);
      end
    join
    cycles(300);
    reg_read(part_reg(0, P_EPOCH), epoch[3]);
    tb_check(epoch[2] == epoch[1], $sformatf("EPOCH moved from %0d to %0d during ref_rst_n", epoch[1], epoch[2]));
    tb_check(epoch[3] != epoch[2], "ticks did not resume after ref_rst_n");
    tb_check(epoch[1] != epoch[0], "no tick before ref_rst_n");

    // All three together, released in turn
    fork
      begin
        core_reset(40);
        after_core_reset(0);
      end
      axi_reset(12);
      ref_reset(6);
    join
    reg_expect(TOP_ID, id_expected, "ID after all resets");
    wait_sweep();
    reg_expect(TOP_CTRL, 0, "CTRL after all resets");
    restart_walkers();
    cycles(300);

    // Minimum lengths
    reg_write(part_reg(4, P_CTRL), 1);
    reg_write(TOP_TICK_DIV, 9);
    core_reset(16);
    after_core_reset(1);
    wait_sweep();
    reg_expect(part_reg(4, P_CTRL), 3, "partition CTRL after a minimum core reset");
    reg_expect(TOP_TICK_DIV, 0, "TICK_DIV after a minimum core reset");
    restart_walkers();
    fork
      begin
        logic [31:0] unused;
        u_axi.read(part_reg(1, P_STATUS), unused, resp, done);
      end
      begin
        @(posedge axi_clk_out);
        axi_reset(4);
      end
    join
    reg_expect(TOP_ID, id_expected, "ID after a minimum bus reset");
    reg_write(TOP_TICK_DIV, 1);
    reg_write(TOP_CTRL, 1);
    reg_read(part_reg(0, P_EPOCH), epoch[0]);
    ref_reset(4);
    cycles(200);
    reg_read(part_reg(0, P_EPOCH), epoch[1]);
    tb_check(epoch[1] != epoch[0], "no tick after a minimum ref_rst_n");
    reg_write(TOP_CTRL, 0);

    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      reg_write(pat_reg(s, PAT_CTRL), 0);
    stop_traffic();
    check_all_stats();
    first_line_case();
    check_all_stats();
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      tb_check(u_mc.first_lines_seen[s] >= 5, $sformatf("sc%0d corrected first lines after reset not covered", s));
  endtask

  // ==========================================================================
  // Run: resets_bus
  // ==========================================================================

  task automatic test_resets_bus();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [1:0]  resp;
    logic [1:0]  resp_next;
    bit          done;
    bit          done_next;
    int          n;
    prime_lines();

    // Core reset in every cycle of a partition register access
    /* verilator unroll_disable */
    for (int write = 0; write < 2; write++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < 32; k++) begin
        n = k % NS;
        @(posedge axi_clk_out);
        fork
          begin
            if (write)
              u_axi.write(part_reg(n, P_RD_THRESH), k + 1, 4'hF, resp, done);
            else
              u_axi.read(part_reg(n, P_CTRL), data, resp, done);
          end
          begin
            cycles(k);
            core_reset(16);
          end
        join
        tb_check(done, $sformatf("access %0d cycles before a core reset never answered", k));
        tb_check(resp == RESP_OKAY || resp == RESP_SLVERR, $sformatf("access answered %0d", resp));

        // Access in the first cycle after the reset
        if (write)
          u_axi.write(part_reg((n + 1) % NS, P_ROW_THRESH), k + 7, 4'hF, resp_next, done_next);
        else
          u_axi.read(part_reg((n + 1) % NS, P_CTRL), data, resp_next, done_next);
        tb_check(done_next, "access in the first cycle after a core reset never answered");
        if (!write && resp_next == RESP_OKAY)
          tb_check(data == 3, $sformatf("partition CTRL 0x%08h right after a core reset", data));
        if (write && done_next) begin
          cycles(20);
          reg_expect(part_reg((n + 1) % NS, P_ROW_THRESH), (resp_next == RESP_OKAY) ? k + 7 : 0,
                     $sformatf("ROW_THRESH written %s right after a core reset",
                               (resp_next == RESP_OKAY) ? "OKAY" : "SLVERR"));
        end
      end
    end
    wait_sweep();

    // Bus reset in every cycle of a partition register write
    reg_read(part_reg(1, P_BANK_THRESH), old_value);
    /* verilator unroll_disable */
    for (int k = 0; k < 24; k++) begin
      @(posedge axi_clk_out);
      fork
        u_axi.write(part_reg(1, P_BANK_THRESH), 32'h100 + k, 4'hF, resp, done);
        begin
          cycles(k);
          axi_reset(4);
        end
      join
      reg_expect(TOP_ID, id_expected, "ID in the first cycle after a bus reset");
      reg_read(part_reg(1, P_BANK_THRESH), data);
      tb_check(data == old_value || data == 32'h100 + k,
               $sformatf("BANK_THRESH 0x%08h after a write cut by axi_rst_n (before 0x%08h)", data, old_value));
      old_value = data;
    end
    stop_traffic();
    check_all_stats();
  endtask

  // ==========================================================================
  // Run: reset_timing
  // ==========================================================================

  typedef enum int {
    OUT_RD_READY, OUT_RSP_VALID, OUT_WB_VALID, OUT_PAT_VALID,
    OUT_RSP_LAST, OUT_RSP_PATROL, OUT_RSP_STATUS, OUT_RSP_DEVICE, OUT_RSP_ID, OUT_RSP_DATA,
    OUT_WB_LAST, OUT_WB_ADDR, OUT_WB_DATA, OUT_PAT_ADDR,
    OUT_IRQ, OUT_AWREADY, OUT_WREADY, OUT_BVALID, OUT_ARREADY, OUT_RVALID
  } reset_output_t;

  typedef enum int { PORT_CORE, PORT_AXI, PORT_REF } reset_port_t;

  localparam int OUTPUT_COUNT       = 20;
  localparam int CONTROLLER_OUTPUTS = 14;

  localparam int NONE = -1;
  localparam int LOW  = 0;
  localparam int FREE = 1;

  localparam int COL_CORE_ASSERT     = 0;
  localparam int COL_CORE_VALUE      = 1;
  localparam int COL_CORE_RELEASE    = 2;
  localparam int COL_AXI_ASSERT      = 3;
  localparam int COL_AXI_RELEASE     = 4;
  localparam int COL_AXI_ASSERT_BUS  = 5;
  localparam int COL_AXI_RELEASE_BUS = 6;
  localparam int COL_REF_ASSERT      = 7;

  // Cycle 1 of an edge at a reset port begins at the first edge of the
  // counting clock that samples the new level, and the table gives the cycle
  // from which the output shows its reset value (assertion) or its working
  // value again (release). Columns count clk cycles except the axi_clk pair.
  // NONE: the reset leaves the output alone, or nothing brings it back.
  // FREE: a payload that the core reset does not hold.
  localparam int RESET_TIMING [OUTPUT_COUNT][8] = '{
    //  rst_n                 axi_rst_n, clk     axi_rst_n, axi_clk  ref_rst_n
    //  assert  value  back   assert  back       assert  back        assert
    '{  5,      LOW,   5,     NONE,   NONE,      NONE,   NONE,       NONE },  // rd_ready
    '{  6,      LOW,   NONE,  NONE,   NONE,      NONE,   NONE,       NONE },  // rsp_valid
    '{  6,      LOW,   NONE,  NONE,   NONE,      NONE,   NONE,       NONE },  // wb_valid
    '{  6,      LOW,   NONE,  NONE,   NONE,      NONE,   NONE,       NONE },  // pat_valid
    '{  6,      LOW,   NONE,  NONE,   NONE,      NONE,   NONE,       NONE },  // rsp_last
    '{  6,      LOW,   NONE,  NONE,   NONE,      NONE,   NONE,       NONE },  // rsp_patrol
    '{  6,      LOW,   NONE,  NONE,   NONE,      NONE,   NONE,       NONE },  // rsp_status
    '{  6,      LOW,   NONE,  NONE,   NONE,      NONE,   NONE,       NONE },  // rsp_device
    '{  6,      LOW,   NONE,  NONE,   NONE,      NONE,   NONE,       NONE },  // rsp_id
    '{  NONE,   FREE,  NONE,  NONE,   NONE,      NONE,   NONE,       NONE },  // rsp_data
    '{  6,      LOW,   NONE,  NONE,   NONE,      NONE,   NONE,       NONE },  // wb_last
    '{  NONE,   FREE,  NONE,  NONE,   NONE,      NONE,   NONE,       NONE },  // wb_addr
    '{  NONE,   FREE,  NONE,  NONE,   NONE,      NONE,   NONE,       NONE },  // wb_data
    '{  6,      LOW,   NONE,  NONE,   NONE,      NONE,   NONE,       NONE },  // pat_addr
    '{  6,      LOW,   NONE,  6,      6,         3,      3,          NONE },  // irq
    '{  NONE,   NONE,  NONE,  6,      NONE,      3,      NONE,       NONE },  // s_axi_awready
    '{  NONE,   NONE,  NONE,  6,      NONE,      3,      NONE,       NONE },  // s_axi_wready
    '{  NONE,   NONE,  NONE,  6,      NONE,      3,      NONE,       NONE },  // s_axi_bvalid
    '{  NONE,   NONE,  NONE,  6,      NONE,      3,      NONE,       NONE },  // s_axi_arready
    '{  NONE,   NONE,  NONE,  6,      NONE,      3,      NONE,       NONE }   // s_axi_rvalid
  };

  localparam int WINDOW_CLK = 12;
  localparam int WINDOW_AXI = 6;

  int timing_skew = 0;
  bit output_steady [OUTPUT_COUNT];
  int last_away     [2][OUTPUT_COUNT];
  int first_back    [2][OUTPUT_COUNT];

  // Subchannel -1 names the port of every subchannel
  function automatic string output_name(int o, int s);
    string lane;
    lane = (s < 0) ? "N" : $sformatf("%0d", s);
    case (o)
      OUT_RD_READY:   return {"mc", lane, "_rd_ready"};
      OUT_RSP_VALID:  return {"mc", lane, "_rsp_valid"};
      OUT_WB_VALID:   return {"mc", lane, "_wb_valid"};
      OUT_PAT_VALID:  return {"mc", lane, "_pat_valid"};
      OUT_RSP_LAST:   return {"mc", lane, "_rsp_last"};
      OUT_RSP_PATROL: return {"mc", lane, "_rsp_patrol"};
      OUT_RSP_STATUS: return {"mc", lane, "_rsp_status"};
      OUT_RSP_DEVICE: return {"mc", lane, "_rsp_device"};
      OUT_RSP_ID:     return {"mc", lane, "_rsp_id"};
      OUT_RSP_DATA:   return {"mc", lane, "_rsp_data"};
      OUT_WB_LAST:    return {"mc", lane, "_wb_last"};
      OUT_WB_ADDR:    return {"mc", lane, "_wb_addr"};
      OUT_WB_DATA:    return {"mc", lane, "_wb_data"};
      OUT_PAT_ADDR:   return {"mc", lane, "_pat_addr"};
      OUT_IRQ:        return "irq";
      OUT_AWREADY:    return "s_axi_awready";
      OUT_WREADY:     return "s_axi_wready";
      OUT_BVALID:     return "s_axi_bvalid";
      OUT_ARREADY:    return "s_axi_arready";
      default:       return "s_axi_rvalid";
    endcase
  endfunction

  function automatic string reset_name(int kind);
    case (kind)
      PORT_CORE: return "rst_n";
      PORT_AXI:  return "axi_rst_n";
      default:   return "ref_rst_n";
    endcase
  endfunction

  function automatic logic reset_level(int kind);
    case (kind)
      PORT_CORE: return rst_n;
      PORT_AXI:  return axi_rst_n;
      default:   return ref_rst_n;
    endcase
  endfunction

  // Output away from its reset value, which is 0 for every output listed
  function automatic bit output_away(int o, int s);
    case (o)
      OUT_RD_READY:   return rd_ready[s] !== 1'b0;
      OUT_RSP_VALID:  return rsp_valid[s] !== 1'b0;
      OUT_WB_VALID:   return wb_valid[s] !== 1'b0;
      OUT_PAT_VALID:  return pat_valid[s] !== 1'b0;
      OUT_RSP_LAST:   return rsp_last[s] !== 1'b0;
      OUT_RSP_PATROL: return rsp_patrol[s] !== 1'b0;
      OUT_RSP_STATUS: return rsp_status[s] !== '0;
      OUT_RSP_DEVICE: return rsp_device[s] !== '0;
      OUT_RSP_ID:     return rsp_id[s] !== '0;
      OUT_RSP_DATA:   return rsp_data[s] !== '0;
      OUT_WB_LAST:    return wb_last[s] !== 1'b0;
      OUT_WB_ADDR:    return wb_addr[s] !== '0;
      OUT_WB_DATA:    return wb_data[s] !== '0;
      OUT_PAT_ADDR:   return pat_addr[s] !== '0;
      OUT_IRQ:        return irq !== 1'b0;
      OUT_AWREADY:    return s_axi_awready !== 1'b0;
      OUT_WREADY:     return s_axi_wready !== 1'b0;
      OUT_BVALID:     return s_axi_bvalid !== 1'b0;
      OUT_ARREADY:    return s_axi_arready !== 1'b0;
      default:       return s_axi_rvalid !== 1'b0;
    endcase
  endfunction

  function automatic int output_lanes(int o);
    return (o < CONTROLLER_OUTPUTS) ? NS : 1;
  endfunction

  function automatic int timing_expected(int o, int column);
    if (column < 0 || RESET_TIMING[o][column] == NONE)
      return NONE;
    return RESET_TIMING[o][column] + timing_skew;
  endfunction

  function automatic int assert_column(int kind, bit bus_clock);
    case (kind)
      PORT_CORE: return COL_CORE_ASSERT;
      PORT_AXI:  return bus_clock ? COL_AXI_ASSERT_BUS : COL_AXI_ASSERT;
      default:   return COL_REF_ASSERT;
    endcase
  endfunction

  function automatic int release_column(int kind, bit bus_clock);
    case (kind)
      PORT_CORE: return COL_CORE_RELEASE;
      PORT_AXI:  return bus_clock ? COL_AXI_RELEASE_BUS : COL_AXI_RELEASE;
      default:   return -1;
    endcase
  endfunction

  function automatic bit outputs_active();
    /* verilator unroll_disable */
    for (int o = 0; o < OUTPUT_COUNT; o++) begin
      /* verilator unroll_disable */
      for (int s = 0; s < output_lanes(o); s++)
        if (output_steady[o] && output_away(o, s) !== 1'b1)
          return 0;
    end
    return 1;
  endfunction

  // One cycle of a reset window, counted by the cycles of the port at each level
  function automatic void timing_judge(int kind, bit bus_clock, int low_cycles, int high_cycles);
    int    clear_at;
    int    back_at;
    int    hold_until;
    int    value;
    bit    away;
    string clock_name;
    string port_name;
    clock_name = bus_clock ? "axi_clk" : "clk";
    port_name  = reset_name(kind);
    hold_until = (kind == PORT_CORE) ? timing_expected(OUT_RD_READY, COL_CORE_RELEASE) : 1 << 30;
    /* verilator unroll_disable */
    for (int o = bus_clock ? CONTROLLER_OUTPUTS : 0; o < OUTPUT_COUNT; o++) begin
      clear_at = timing_expected(o, assert_column(kind, bus_clock));
      back_at  = timing_expected(o, release_column(kind, bus_clock));
      value    = (kind == PORT_CORE) ? RESET_TIMING[o][COL_CORE_VALUE] : LOW;
      /* verilator unroll_disable */
      for (int s = 0; s < output_lanes(o); s++) begin
        away = output_away(o, s);
        if (clear_at == NONE) begin
          timing_kept: assert (!output_steady[o] || away)
            else tb_error($sformatf("reset_timing: %s left its working value in %s cycle %0d after %s %s",
                                    output_name(o, s), clock_name, (high_cycles == 0) ? low_cycles : high_cycles,
                                    port_name, (high_cycles == 0) ? "fell" : "rose"));
        end else if (high_cycles == 0) begin
          if (away && low_cycles > last_away[bus_clock][o])
            last_away[bus_clock][o] = low_cycles;
          timing_cleared: assert (low_cycles < clear_at || value != LOW || !away)
            else tb_error($sformatf("reset_timing: %s not at its reset value in %s cycle %0d after %s fell, table %0d",
                                    output_name(o, s), clock_name, low_cycles, port_name, clear_at));
        end else if (back_at != NONE) begin
          if (away && first_back[bus_clock][o] < 0)
            first_back[bus_clock][o] = high_cycles;
          timing_early: assert (high_cycles >= back_at || !away)
            else tb_error($sformatf("reset_timing: %s at its working value in %s cycle %0d after %s rose, table %0d",
                                    output_name(o, s), clock_name, high_cycles, port_name, back_at));
          timing_back: assert (high_cycles != back_at || away)
            else tb_error($sformatf("reset_timing: %s not at its working value in %s cycle %0d after %s rose, table %0d",
                                    output_name(o, s), clock_name, high_cycles, port_name, back_at));
        end else if (value == LOW && high_cycles < hold_until) begin
          timing_held: assert (!away)
            else tb_error($sformatf("reset_timing: %s left its reset value in %s cycle %0d after %s rose",
                                    output_name(o, s), clock_name, high_cycles, port_name));
        end
      end
    end
  endfunction

  task automatic timing_watch(input int kind, input bit bus_clock, input int window);
    int low_cycles;
    int high_cycles;
    case (kind)
      PORT_CORE: @(negedge rst_n);
      PORT_AXI:  @(negedge axi_rst_n);
      default:   @(negedge ref_rst_n);
    endcase
    low_cycles  = 0;
    high_cycles = 0;
    while (high_cycles < window) begin
      if (bus_clock)
        @(posedge axi_clk_out);
      else
        @(posedge clk);
      if (reset_level(kind))
        high_cycles++;
      else
        low_cycles++;
      if (bus_clock)
        @(negedge axi_clk_out);
      else
        @(negedge clk);
      timing_judge(kind, bus_clock, low_cycles, high_cycles);
    end
  endtask

  function automatic void timing_clear();
    /* verilator unroll_disable */
    for (int o = 0; o < OUTPUT_COUNT; o++) begin
      last_away[0][o]  = 0;
      last_away[1][o]  = 0;
      first_back[0][o] = -1;
      first_back[1][o] = -1;
    end
  endfunction

  // Measured figures against the table, once every trial of a reset has run
  function automatic void timing_report(int kind, bit bus_clock);
    int    clear_at;
    int    back_at;
    int    measured;
    string clock_name;
    clock_name = bus_clock ? "axi_clk" : "clk";
    /* verilator unroll_disable */
    for (int o = bus_clock ? CONTROLLER_OUTPUTS : 0; o < OUTPUT_COUNT; o++) begin
      clear_at = timing_expected(o, assert_column(kind, bus_clock));
      back_at  = timing_expected(o, release_column(kind, bus_clock));
      if (clear_at != NONE) begin
        measured = last_away[bus_clock][o] + 1;
        tb_note($sformatf("reset_timing: %s falls, %s at its reset value from %s cycle %0d", reset_name(kind),
                          output_name(o, -1), clock_name, measured));
        timing_measured: assert (measured == clear_at)
          else tb_error($sformatf("reset_timing: %s at its reset value from %s cycle %0d after %s fell, table %0d",
                                  output_name(o, -1), clock_name, measured, reset_name(kind), clear_at));
      end
      if (back_at != NONE)
        tb_note($sformatf("reset_timing: %s rises, %s at its working value from %s cycle %0d", reset_name(kind),
                          output_name(o, -1), clock_name, first_back[bus_clock][o]));
    end
  endfunction

  // Every valid and ready held at its working value before a reset:
  // back-to-back halves, corrected lines waiting on wb_*, patrol requests
  // waiting on pat_*, and an enabled interrupt with an entry in the log.
  // Odd subchannels run a cycle behind, so that rsp_last is 1 on some of them
  // in any cycle.
  task automatic timing_prepare();
    rd_item_t item;
    int       waited;
    u_mc.err_device_pm  = 1000;
    u_mc.err_check_pm   = 0;
    u_mc.err_two_pm     = 0;
    u_mc.err_split_pm   = 0;
    u_mc.err_garbage_pm = 0;
    u_mc.gap_pm         = 0;
    u_mc.after_pm       = 0;
    u_mc.snoop_pm       = 0;
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      item      = corrected_item(fresh_addr(s), $urandom_range(7, 1));
      item.lead = s % 2;
      u_mc.push_read(s, item);
      u_mc.wb_force[s]  = 0;
      u_mc.pat_force[s] = 0;
      u_mc.gen_on[s]    = 1;
    end
    restart_walkers();
    u_mc.push_read(0, uncorrectable_item(fresh_addr(0)));
    reg_write(TOP_IRQ_ENABLE, 1);
    /* verilator unroll_disable */
    for (int o = 0; o < OUTPUT_COUNT; o++)
      output_steady[o] = (o <= OUT_PAT_VALID || o == OUT_IRQ);
    waited = 0;
    while (!outputs_active() && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    tb_check(outputs_active(), "reset_timing: valids, readys and irq not all active before the resets");
  endtask

  // Bus reset at every offset of a write and a read to ID, with the
  // response held by a slow master, so that each bus output is active in
  // the last cycle before it clears in some trial
  task automatic timing_bus_trials();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    timing_clear();
    u_axi.ready_delay_max = 20;
    /* verilator unroll_disable */
    for (int write = 0; write < 2; write++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < 10; k++) begin
        @(posedge axi_clk_out);
        fork
          begin
            if (write)
              u_axi.write(TOP_ID, 32'h0, 4'hF, resp, done);
            else
              u_axi.read(TOP_ID, data, resp, done);
          end
          begin
            repeat (k) @(posedge axi_clk_out);
            axi_reset(4);
          end
          timing_watch(PORT_AXI, 0, WINDOW_CLK);
          timing_watch(PORT_AXI, 1, WINDOW_AXI);
        join
      end
    end
    u_axi.ready_delay_max = 0;
    timing_report(PORT_AXI, 0);
    timing_report(PORT_AXI, 1);
  endtask

  task automatic test_reset_timing();
    rd_item_t item;
    if (!$value$plusargs("reset_timing_skew=%d", timing_skew))
      timing_skew = 0;
    prime_lines();
    timing_prepare();
    timing_bus_trials();

    // Reference reset, which no output follows
    timing_clear();
    fork
      ref_reset(8);
      timing_watch(PORT_REF, 0, 4);
      begin
        cycles(20);
        reg_expect(TOP_ID, id_expected, "reset_timing: ID during ref_rst_n");
      end
    join

    // Core reset with a first half presented throughout, so that rsp_valid
    // must be cleared and not only drained. Patrol reads and second
    // write-back halves in the cycles before it set the payload bits that
    // traffic leaves at 0.
    timing_clear();
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 8; i++) begin
        item        = corrected_item(fresh_addr(s), $urandom_range(7, 1));
        item.patrol = 1;
        u_mc.push_read(s, item);
      end
      u_mc.drive_in_reset[s] = 1;
    end
    /* verilator unroll_disable */
    for (int s = NS / 2; s < NS; s++)
      u_mc.wb_force[s] = 1;
    @(negedge clk);
    /* verilator unroll_disable */
    for (int s = NS / 2; s < NS; s++)
      u_mc.wb_force[s] = 0;
    cycles(4);
    fork
      core_reset(24);
      timing_watch(PORT_CORE, 0, WINDOW_CLK);
      begin
        cycles(8);
        reg_expect(TOP_ID, id_expected, "reset_timing: ID during rst_n");
      end
    join
    timing_report(PORT_CORE, 0);
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      u_mc.drive_in_reset[s] = 0;
      u_mc.pat_force[s]      = -1;
    end
    wait_sweep();
    stop_traffic();
    check_all_stats();
  endtask

  // ==========================================================================
  // Run: axi
  // ==========================================================================

  const logic [31:0] PATTERNS [3] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h0000_0000};

  task automatic rw_check(input logic [15:0] addr, input logic [31:0] mask, input string what);
    /* verilator unroll_disable */
    foreach (PATTERNS[i]) begin
      reg_write(addr, PATTERNS[i]);
      reg_expect(addr, PATTERNS[i] & mask, what);
    end
  endtask

  task automatic ro_check(input logic [15:0] addr, input string what);
    logic [31:0] prior;
    reg_read(addr, prior);
    reg_write(addr, ~prior);
    reg_expect(addr, prior, {what, " after a write"});
  endtask

  // Distinct values into an array of entries, read back after all writes
  task automatic entry_sweep(input int n, input int base, input int entries, input int stride,
                             input logic [31:0] mask);
    logic [31:0] value;
    /* verilator unroll_disable */
    for (int i = n % stride; i < entries; i += stride) begin
      value = mix64(64'(i * 7 + n))[31:0];
      if (i % 16 == n % stride)
        value = 32'hFFFF_FFFF;
      reg_write(part_reg(n, base + 4 * i), value);
      case (base)
        P_RD_COUNT: u_mc.cm[n].rd_count[i] = value[7:0];
        P_BANK:     u_mc.cm[n].write_bank(i, value);
        default:    u_mc.cm[n].write_row(i, value);
      endcase
    end
    /* verilator unroll_disable */
    for (int i = n % stride; i < entries; i += stride) begin
      value = mix64(64'(i * 7 + n))[31:0];
      if (i % 16 == n % stride)
        value = 32'hFFFF_FFFF;
      reg_expect(part_reg(n, base + 4 * i), value & mask, $sformatf("sc%0d entry 0x%03h", n, base + 4 * i));
    end
  endtask

  // A write with a partial strobe is refused and changes nothing
  task automatic strobe_check(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [1:0]  resp;
    logic [31:0] prior;
    bit          done;
    logic [3:0]  strobes [6];
    strobes = '{4'h0, 4'h1, 4'h3, 4'h7, 4'h8, 4'hE};
    reg_read(addr, prior);
    /* verilator unroll_disable */
    foreach (strobes[i]) begin
      u_axi.write(addr, value, strobes[i], resp, done);
      strobe_slverr: assert (done && resp == RESP_SLVERR)
        else tb_error($sformatf("%s with wstrb %h answered %0d", what, strobes[i], resp));
    end
    reg_expect(addr, prior, {what, " after partial-strobe writes"});
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] cur;
    logic [31:0] epoch [4];
    longint      start_cycle;
    longint      tick_cycles;
    bit          write_first;
    bit          done;
    logic [15:0] unmapped [$];
    int          count_before [NS];
    addr_t       a;
    prime_lines();

    // Top registers
    reg_expect(TOP_ID, id_expected, "ID");
    reg_expect(TOP_STATUS, 0, "STATUS");
    reg_expect(TOP_CTRL, 0, "CTRL reset");
    reg_expect(TOP_TICK_DIV, 0, "TICK_DIV reset");
    reg_expect(TOP_IRQ_STATUS, 0, "IRQ_STATUS reset");
    reg_expect(TOP_IRQ_ENABLE, 0, "IRQ_ENABLE reset");
    reg_expect(TOP_LOG_COUNT, 0, "LOG_COUNT reset");
    reg_expect(TOP_LOG_LOST, 0, "LOG_OVERFLOW_COUNT reset");
    reg_expect(TOP_LOG_DATA0, 0, "LOG_DATA0 reset");
    reg_expect(TOP_LOG_DATA1, 0, "LOG_DATA1 reset");
    reg_expect(TOP_LOG_POP, 0, "LOG_POP read");
    reg_expect(TOP_PAT_DONE, 0, "PAT_DONE reset");
    ro_check(TOP_ID, "ID");
    ro_check(TOP_STATUS, "STATUS");
    ro_check(TOP_LOG_COUNT, "LOG_COUNT");
    ro_check(TOP_LOG_DATA0, "LOG_DATA0");
    ro_check(TOP_LOG_DATA1, "LOG_DATA1");
    ro_check(TOP_PAT_DONE, "PAT_DONE");
    rw_check(TOP_TICK_DIV, 32'h0000_FFFF, "TICK_DIV");
    rw_check(TOP_IRQ_ENABLE, 32'h0000_0007, "IRQ_ENABLE");
    irq_expect(0, "interrupts enabled with an empty log");
    rw_check(TOP_CTRL, 32'h0000_0001, "CTRL");
    reg_write(TOP_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_expect(TOP_IRQ_STATUS, 0, "IRQ_STATUS after writing ones");
    /* verilator unroll_disable */
    for (int n = 0; n < NS; n++) begin
      reg_expect(pat_reg(n, PAT_CTRL), 0, $sformatf("PAT_CTRL_%0d reset", n));
      if (n == 0 || n == NS - 1) begin
        rw_check(pat_reg(n, PAT_INTERVAL), 32'h0000_FFFF, $sformatf("PAT_INTERVAL_%0d", n));
        rw_check(pat_reg(n, PAT_START_LO), 32'hFFFF_FFFF, $sformatf("PAT_START_LO_%0d", n));
        rw_check(pat_reg(n, PAT_START_HI), 32'h0000_0003, $sformatf("PAT_START_HI_%0d", n));
        rw_check(pat_reg(n, PAT_END_LO), 32'hFFFF_FFFF, $sformatf("PAT_END_LO_%0d", n));
        rw_check(pat_reg(n, PAT_END_HI), 32'h0000_0003, $sformatf("PAT_END_HI_%0d", n));
        ro_check(pat_reg(n, PAT_CUR_LO), $sformatf("PAT_CUR_LO_%0d", n));
        ro_check(pat_reg(n, PAT_CUR_HI), $sformatf("PAT_CUR_HI_%0d", n));
      end else begin
        /* verilator unroll_disable */
        for (int r = PAT_INTERVAL; r <= PAT_END_HI; r += 4) begin
          reg_write(pat_reg(n, r), 32'h1234_5679 * (n + r));
          reg_expect(pat_reg(n, r), (32'h1234_5679 * (n + r)) & ((r == PAT_INTERVAL) ? 32'hFFFF :
                                                                  (r[2] ? 32'h3 : 32'hFFFF_FFFF)),
                     $sformatf("walker %0d register 0x%02h", n, r));
        end
      end
    end

    // Partition registers
    /* verilator unroll_disable */
    for (int n = 0; n < NS; n++) begin
      reg_expect(part_reg(n, P_CTRL), 3, $sformatf("sc%0d CTRL reset", n));
      reg_expect(part_reg(n, P_STATUS), 2, $sformatf("sc%0d STATUS idle", n));
      reg_expect(part_reg(n, P_RD_THRESH), 0, $sformatf("sc%0d RD_THRESH reset", n));
      reg_expect(part_reg(n, P_BANK_THRESH), 0, $sformatf("sc%0d BANK_THRESH reset", n));
      reg_expect(part_reg(n, P_ROW_THRESH), 0, $sformatf("sc%0d ROW_THRESH reset", n));
      reg_expect(part_reg(n, P_RD_FLAGS), 0, $sformatf("sc%0d RD_FLAGS reset", n));
      if (n == 0 || n == NS - 1) begin
        ro_check(part_reg(n, P_STATUS), $sformatf("sc%0d STATUS", n));
        ro_check(part_reg(n, P_EPOCH), $sformatf("sc%0d EPOCH", n));
        rw_check(part_reg(n, P_RD_THRESH), 32'h0000_00FF, $sformatf("sc%0d RD_THRESH", n));
        rw_check(part_reg(n, P_BANK_THRESH), 32'h0000_03FF, $sformatf("sc%0d BANK_THRESH", n));
        rw_check(part_reg(n, P_ROW_THRESH), 32'h0000_00FF, $sformatf("sc%0d ROW_THRESH", n));
        rw_check(part_reg(n, P_CTRL), 32'h0000_0003, $sformatf("sc%0d CTRL", n));
      end else begin
        reg_write(part_reg(n, P_BANK_THRESH), 32'hFFFF_FC00 | 32'(37 * n));
        reg_expect(part_reg(n, P_BANK_THRESH), 32'(37 * n), $sformatf("sc%0d BANK_THRESH", n));
        reg_write(part_reg(n, P_BANK_THRESH), 0);
      end
      reg_write(part_reg(n, P_CTRL), 3);
      u_mc.wb_enable[n] = 1;

      // Counter entries: every one in partition 0, a few elsewhere
      entry_sweep(n, P_RD_COUNT, 20, (n == 0) ? 1 : 7, 32'h0000_00FF);
      entry_sweep(n, P_BANK, 64, (n == 0) ? 1 : 21, 32'h0010_03FF);
      entry_sweep(n, P_ROW, 256, (n == 0) ? 5 : 85, 32'hFFFF_00FF);

      // Statistics clear on a write
      check_stats(n);
      reg_write(part_reg(n, P_LINES_CORR), 32'h5555_5555);
      u_mc.cm[n].lines_corrected = 0;
      reg_expect(part_reg(n, P_LINES_CORR), 0, $sformatf("sc%0d LINES_CORRECTED after a write", n));
      reg_write(part_reg(n, P_WB_DONE), 1);
      u_mc.wb_done[n] = 0;
      reg_expect(part_reg(n, P_WB_DONE), 0, $sformatf("sc%0d WB_DONE after a write", n));
    end

    // A flag set by a line, cleared by writing one
    a = make_addr(1, 9, 77, 0, 3);
    reg_write(part_reg(2, P_RD_THRESH), 1);
    u_mc.cm[2].rd_thresh = 1;
    u_mc.push_read(2, corrected_item(a, 4));
    wait_idle(2, 200);
    cycles(40);
    reg_expect(part_reg(2, P_RD_FLAGS), 32'h1 << 14, "RD_FLAGS after one line at threshold 1");
    reg_write(part_reg(2, P_RD_FLAGS), ~(32'h1 << 14));
    reg_expect(part_reg(2, P_RD_FLAGS), 32'h1 << 14, "RD_FLAGS after writing zero to the flag");
    reg_write(part_reg(2, P_RD_FLAGS), 32'h1 << 14);
    u_mc.cm[2].rd_flag[14] = 0;
    reg_expect(part_reg(2, P_RD_FLAGS), 0, "RD_FLAGS after writing one to the flag");
    reg_write(part_reg(2, P_RD_THRESH), 0);
    u_mc.cm[2].rd_thresh = 0;
    check_log_model("flag event");
    reg_write(TOP_IRQ_STATUS, 2);

    // Partial strobes
    strobe_check(TOP_CTRL, 1, "CTRL");
    strobe_check(TOP_IRQ_ENABLE, 7, "IRQ_ENABLE");
    strobe_check(TOP_PAT_DONE, 32'h3F, "PAT_DONE");
    strobe_check(TOP_ID, 0, "ID");
    strobe_check(part_reg(1, P_CTRL), 0, "partition CTRL");
    strobe_check(part_reg(4, P_RD_COUNT + 8), 32'h77, "RD_COUNT");
    strobe_check(part_reg(5, P_LINES_CLEAN), 0, "LINES_CLEAN");
    strobe_check(pat_reg(2, PAT_START_LO), 32'h1234_5678, "PAT_START_LO");
    strobe_check(16'h0040, 32'h1, "unmapped top address");
    strobe_check(16'h9000, 32'h1, "unmapped address");

    // Unmapped addresses read 0 and ignore writes
    unmapped = '{16'h0030, 16'h0034, 16'h0080, 16'h00FC, 16'h01C0, 16'h0200, 16'h0800, 16'h0FFC,
                 16'h7000, 16'h8000, 16'hA5A4, 16'hFFFC};
    /* verilator unroll_disable */
    for (int n = 0; n < NS; n++) begin
      unmapped.push_back(part_reg(n, 'h01C));
      unmapped.push_back(part_reg(n, 'h800 + 4 * n));
      if (n == 0 || n == NS - 1) begin
        unmapped.push_back(part_reg(n, 'h040));
        unmapped.push_back(part_reg(n, 'h150));
        unmapped.push_back(part_reg(n, 'h300));
        unmapped.push_back(part_reg(n, 'hFFC));
      end
    end
    /* verilator unroll_disable */
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 0, "unmapped address");
    end
    reg_expect(TOP_CTRL, 0, "CTRL after writes to unmapped addresses");

    // Write and read offered in one cycle
    u_axi.write_and_read(part_reg(4, P_ROW_THRESH), 32'h9C, data, write_first, done);
    tb_check(done && write_first && data == 32'h9C,
             $sformatf("write and read in one cycle: done %b, write first %b, read 0x%08h", done, write_first, data));
    reg_write(part_reg(4, P_ROW_THRESH), 0);

    // Slow master
    u_axi.skew_max        = 3;
    u_axi.ready_delay_max = 5;
    /* verilator unroll_disable */
    for (int i = 0; i < 24; i++) begin
      reg_write(part_reg(i % NS, P_BANK_THRESH), 32'(i * 37));
      reg_expect(part_reg(i % NS, P_BANK_THRESH), 32'(i * 37) & 32'h3FF, "BANK_THRESH with a slow master");
      reg_expect(TOP_ID, id_expected, "ID with a slow master");
    end
    u_axi.skew_max        = 0;
    u_axi.ready_delay_max = 0;

    // Walker order, wrap and interval
    /* verilator unroll_disable */
    for (int n = 0; n < NS; n++)
      program_walker(n, make_addr(n % 2, n, 4000 + n, 60, n), make_addr(n % 2, n, 4000 + n, 63, n), 20 + 4 * n);
    cycles(800);
    /* verilator unroll_disable */
    for (int n = 0; n < NS; n++) begin
      tb_check(u_mc.pat_count[n] >= 8, $sformatf("sc%0d only %0d patrol requests", n, u_mc.pat_count[n]));
      tb_check(u_mc.pat_gap_min[n] >= 20 + 4 * n && u_mc.pat_gap_max[n] <= 23 + 4 * n,
               $sformatf("sc%0d patrol requests %0d..%0d cycles apart at PAT_INTERVAL %0d", n, u_mc.pat_gap_min[n],
                         u_mc.pat_gap_max[n], 20 + 4 * n));
      reg_read(pat_reg(n, PAT_CUR_LO), cur);
      tb_check(cur[5:0] >= 60, $sformatf("sc%0d PAT_CUR_LO 0x%08h outside the range", n, cur));
    end

    // Clearing enable withdraws a waiting offer
    /* verilator unroll_disable */
    for (int n = 0; n < NS; n++)
      u_mc.pat_force[n] = 0;
    cycles(300);
    /* verilator unroll_disable */
    for (int n = 0; n < NS; n++) begin
      reg_write(pat_reg(n, PAT_CTRL), 0);
      count_before[n] = u_mc.pat_count[n];
    end
    cycles(20);
    /* verilator unroll_disable */
    for (int n = 0; n < NS; n++)
      u_mc.pat_force[n] = 1;
    cycles(300);
    /* verilator unroll_disable */
    for (int n = 0; n < NS; n++) begin
      tb_check(u_mc.pat_count[n] - count_before[n] <= 3,
               $sformatf("sc%0d %0d patrol requests after the walker was disabled", n, u_mc.pat_count[n] - count_before[n]));
      reg_read(pat_reg(n, PAT_CUR_LO), cur);
      tb_check(cur == u_mc.walk_next[n][31:0],
               $sformatf("sc%0d PAT_CUR_LO 0x%08h after disable, next expected 0x%08h", n, cur, u_mc.walk_next[n][31:0]));
      u_mc.pat_force[n] = -1;
    end

    // Interval 0 acts as 1, re-enable restarts at PAT_START
    program_walker(1, make_addr(0, 0, 5000, 0, 1), make_addr(0, 0, 5000, 2, 1), 0);
    cycles(100);
    tb_check(u_mc.pat_gap_min[1] >= 1, "patrol requests at interval 0");
    reg_write(pat_reg(1, PAT_CTRL), 0);
    cycles(60);
    u_mc.gen_on[1] = 1;
    while (u_mc.lanes[1].patrol_count() != 0)
      @(posedge clk);
    u_mc.gen_on[1] = 0;

    // Ticks follow TICK_DIV and TICK_EN
    reg_write(TOP_TICK_DIV, 0);
    reg_write(TOP_CTRL, 1);
    reg_read(part_reg(0, P_EPOCH), epoch[0]);
    cycles(300);
    reg_read(part_reg(0, P_EPOCH), epoch[1]);
    tb_check(epoch[1] == epoch[0], "ticks with TICK_DIV 0");
    start_cycle = clk_count;
    reg_write(TOP_TICK_DIV, 2);
    cycles(600);
    reg_write(TOP_CTRL, 0);
    tick_cycles = clk_count - start_cycle;
    cycles(60);
    reg_read(part_reg(0, P_EPOCH), epoch[2]);
    tb_check(int'(epoch[2] - epoch[1]) >= int'(tick_cycles / 20) - 3 && int'(epoch[2] - epoch[1]) <= int'(tick_cycles / 20) + 3,
             $sformatf("%0d ticks in %0d cycles at TICK_DIV 2", epoch[2] - epoch[1], tick_cycles));
    cycles(300);
    reg_expect(part_reg(0, P_EPOCH), epoch[2], "EPOCH with TICK_EN 0");

    stop_traffic();
    check_all_stats();
  endtask


  // ==========================================================================
  // Pass completion against the model
  // ==========================================================================

  // Measured on the RTL, not specified. A taken offer reaches pat_* in the
  // next cycle while the partition's patrol buffer is empty, so the monitor
  // steps the model two cycles behind the design. A top register write or
  // read that the master starts at the bus clock edge after pass_cycle N is
  // performed by the register file in cycle N + TOP_ACCESS_DELAY, when the
  // bus and the register file are idle before it.
  localparam int TOP_ACCESS_DELAY = 13;

  pass_model     passes       = new();
  int            pass_bad     = 0;
  longint        pass_cycle   = 0;
  bit            pass_exact   = 0;
  bit            walk_on      [NS];
  addr_t         walk_first   [NS];
  addr_t         walk_last    [NS];
  addr_t         walk_expect  [NS];
  int            pass_count   [NS];
  int            take_count   [NS];
  longint        take_at      [NS];
  bit            bus_reset_end [NS];
  logic [NS-1:0] clear_at     [longint];
  logic [2:0]    enable_at    [longint];
  logic [NS-1:0] done_at      [longint];
  logic [2:0]    status_at    [longint];
  logic [2:0]    mask_at      [longint];
  bit            pending_at   [longint];
  longint        axi_rise     = -1;
  bit            axi_seen     = 0;
  int            irq_misses   = 0;

  function automatic bit model_pass_ends(addr_t offered, addr_t last);
    if (pass_bad == 7)
      return offered == last;
    return pass_ends(offered, last);
  endfunction

  always @(posedge clk) begin
    logic [NS-1:0] ends;
    bit            expected_irq;
    pass_cycle++;
    ends = '0;

    if (!rst_n) begin
      if (pass_bad != 4)
        passes.core_reset();
      foreach (walk_on[s])
        walk_on[s] = 0;
    end

    // Offers as the controller sees them
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      if (walk_on[s] && pat_valid[s] && pat_ready[s]) begin
        walk_order: assert (pat_addr[s] == walk_expect[s])
          else tb_error($sformatf("sc%0d patrol offer 0x%09h, expected 0x%09h", s, pat_addr[s], walk_expect[s]));
        take_count[s]++;
        take_at[s] = pass_cycle;
        if (model_pass_ends(pat_addr[s], walk_last[s])) begin
          ends[s] = 1;
          pass_count[s]++;
          if (!axi_rst_n)
            bus_reset_end[s] = 1;
        end
        walk_expect[s] = (pass_bad == 7 && !ends[s]) ? pat_addr[s] + 34'd1
                                                      : walker_next(pat_addr[s], walk_first[s], walk_last[s]);
      end
    end

    // Writes performed in the cycle that this step stands for
    if (clear_at.exists(pass_cycle)) begin
      passes.write_pat_done(32'(clear_at[pass_cycle]));
      clear_at.delete(pass_cycle);
    end
    if (enable_at.exists(pass_cycle)) begin
      passes.write_irq_enable(32'(enable_at[pass_cycle]));
      enable_at.delete(pass_cycle);
    end
    passes.step(ends);
    done_at[pass_cycle]    = passes.done;
    status_at[pass_cycle]  = passes.irq_status();
    mask_at[pass_cycle]    = passes.irq_enable;
    pending_at[pass_cycle] = passes.pending;
    if (done_at.exists(pass_cycle - 200)) begin
      done_at.delete(pass_cycle - 200);
      status_at.delete(pass_cycle - 200);
      mask_at.delete(pass_cycle - 200);
      pending_at.delete(pass_cycle - 200);
    end

    // The bus register takes the core's interrupt register at each rising
    // edge of axi_clk_out
    if (axi_clk_out === 1'b1 && !axi_seen)
      axi_rise = pass_cycle - 1;
    axi_seen = (axi_clk_out === 1'b1);
    if (pass_exact && rst_n && axi_rst_n && !core_reset_recent() && axi_rise > 0
        && pending_at.exists(axi_rise + 1)) begin
      expected_irq = pending_at[axi_rise + 1];
      irq_timing: assert (irq === expected_irq)
        else begin
          irq_misses++;
          tb_error($sformatf("irq %b, model %b (PAT_DONE 0x%02h, IRQ_ENABLE %0d)", irq, expected_irq,
                             done_at[axi_rise + 1], mask_at[axi_rise + 1]));
        end
    end
  end

  // A top register write at a core cycle that the model knows. The bus and
  // the register file must be idle.
  task automatic timed_write(input logic [15:0] addr, input logic [31:0] data, output longint performed);
    @(posedge axi_clk_out);
    performed = pass_cycle + TOP_ACCESS_DELAY;
    if (addr == TOP_PAT_DONE)
      clear_at[performed + 2] = data[NS-1:0];
    else if (addr == TOP_IRQ_ENABLE)
      enable_at[performed + 2] = (pass_bad == 6) ? data[2:0] & 3'b011 : data[2:0];
    reg_write(addr, data);
  endtask

  // A top register read against the model at the cycle in which it is performed
  task automatic timed_expect(input logic [15:0] addr, input string what);
    logic [31:0] data;
    logic [31:0] expected;
    longint      performed;
    @(posedge axi_clk_out);
    performed = pass_cycle + TOP_ACCESS_DELAY;
    reg_read(addr, data);
    case (addr)
      TOP_PAT_DONE:   expected = 32'(done_at[performed + 1]);
      TOP_IRQ_STATUS: expected = 32'(status_at[performed + 1]);
      default:        expected = 32'(mask_at[performed + 1]);
    endcase
    pass_read: assert (data === expected)
      else tb_error($sformatf("%s (0x%04h) reads 0x%08h, model 0x%08h", what, addr, data, expected));
  endtask

  // ==========================================================================
  // Run: pass_done
  // ==========================================================================

  task automatic walker_range(input int s, input addr_t first, input addr_t last, input int interval);
    walk_on[s]         = 0;
    u_mc.walk_check[s] = 0;
    u_mc.pat_force[s]  = 1;
    reg_write(pat_reg(s, PAT_CTRL), 0);
    reg_write(pat_reg(s, PAT_INTERVAL), interval);
    reg_write(pat_reg(s, PAT_START_LO), first[31:0]);
    reg_write(pat_reg(s, PAT_START_HI), 32'(first[33:32]));
    reg_write(pat_reg(s, PAT_END_LO), last[31:0]);
    reg_write(pat_reg(s, PAT_END_HI), 32'(last[33:32]));
    walk_first[s] = first;
    walk_last[s]  = last;
    pass_count[s] = 0;
    take_count[s] = 0;
  endtask

  // The enabling write starts at the bus clock edge after pass_cycle `started`
  task automatic walker_start(input int s, output longint started);
    @(posedge axi_clk_out);
    started        = pass_cycle;
    walk_expect[s] = walk_first[s];
    walk_on[s]     = 1;
    reg_write(pat_reg(s, PAT_CTRL), 1);
  endtask

  task automatic walker_stop(input int s);
    reg_write(pat_reg(s, PAT_CTRL), 0);
    cycles(8);
    walk_on[s] = 0;
  endtask

  task automatic wait_takes(input int s, input int count, input int limit);
    int waited;
    waited = 0;
    while (take_count[s] < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    takes_seen: assert (take_count[s] >= count)
      else tb_error($sformatf("sc%0d %0d patrol offers taken in %0d cycles, expected %0d", s, take_count[s], limit,
                              count));
  endtask

  // An earlier run in the same list can leave entries in the log
  task automatic empty_log();
    read_log();
    reg_write(TOP_LOG_LOST, 0);
    reg_write(TOP_IRQ_STATUS, 2);
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      u_mc.cm[s].clear_events();
    passes.log_nonempty = 0;
    passes.log_overflow = 0;
  endtask

  // Pass ends at intervals 0, 1 and 37, on ranges of one line and longer
  task automatic pass_intervals();
    longint started;
    longint performed;
    addr_t  a;
    timed_write(TOP_IRQ_ENABLE, 4, performed);
    timed_write(TOP_PAT_DONE, 32'h3F, performed);
    timed_expect(TOP_PAT_DONE, "PAT_DONE before the first pass");

    // One line at an odd interval, so that pass ends meet both phases of axi_clk_out
    a = make_addr(0, 3, 600, 5, 3);
    walker_range(3, a, a, 37);
    walker_start(3, started);
    /* verilator unroll_disable */
    for (int i = 1; i <= 8; i++) begin
      wait_takes(3, i, 120);
      cycles(8);
      timed_expect(TOP_IRQ_STATUS, "IRQ_STATUS after a pass end");
      timed_write(TOP_PAT_DONE, 32'h8, performed);
      timed_expect(TOP_PAT_DONE, "PAT_DONE after clearing bit 3");
    end
    walker_stop(3);
    tb_check(pass_count[3] == take_count[3], $sformatf("sc3 one-line range: %0d offers, %0d pass ends", take_count[3],
                                                       pass_count[3]));

    // Five lines at an interval of 9
    a = make_addr(1, 4, 601, 10, 4);
    walker_range(4, a, a + 4, 9);
    walker_start(4, started);
    /* verilator unroll_disable */
    for (int i = 1; i <= 4; i++) begin
      wait_takes(4, 5 * i - 1, 200);
      timed_expect(TOP_PAT_DONE, "PAT_DONE before the last line of a pass");
      wait_takes(4, 5 * i, 200);
      cycles(4);
      timed_expect(TOP_PAT_DONE, "PAT_DONE after the last line of a pass");
      timed_write(TOP_PAT_DONE, 32'h10, performed);
    end
    walker_stop(4);
    tb_check(pass_count[4] == take_count[4] / 5, $sformatf("sc4 five-line range: %0d offers, %0d pass ends",
                                                           take_count[4], pass_count[4]));

    // Intervals 0 and 1, one line and three lines, all running together
    a = make_addr(0, 1, 602, 0, 0);
    walker_range(0, a, a, 0);
    walker_range(1, a + 40, a + 40, 1);
    walker_range(2, a + 80, a + 82, 1);
    walker_range(5, a + 120, a + 122, 0);
    walker_start(0, started);
    walker_start(1, started);
    walker_start(2, started);
    walker_start(5, started);
    /* verilator unroll_disable */
    for (int i = 0; i < 6; i++) begin
      cycles(13 + i);
      timed_expect(TOP_PAT_DONE, "PAT_DONE with short intervals");
      timed_write(TOP_PAT_DONE, 32'h27, performed);
    end
    /* verilator unroll_disable */
    foreach (walk_on[s])
      if (walk_on[s])
        walker_stop(s);
    cycles(8);
    timed_expect(TOP_PAT_DONE, "PAT_DONE after the short intervals");
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      if (s == 0 || s == 1)
        tb_check(pass_count[s] == take_count[s] && pass_count[s] >= 20,
                 $sformatf("sc%0d one line at interval %0d: %0d offers, %0d pass ends", s, s, take_count[s],
                           pass_count[s]));
      if (s == 2 || s == 5)
        tb_check(take_count[s] >= 20 && pass_count[s] == take_count[s] / 3,
                 $sformatf("sc%0d three lines at interval %0d: %0d offers, %0d pass ends", s, (s == 2) ? 1 : 0,
                           take_count[s], pass_count[s]));
    end
    timed_write(TOP_PAT_DONE, 32'h3F, performed);
  endtask

  // An end address below the start: every taken offer is the start address
  // and ends a pass
  task automatic pass_reversed();
    longint started;
    longint performed;
    addr_t  a;
    a = make_addr(1, 6, 603, 20, 1);
    walker_range(1, a + 9, a, 5);
    walker_start(1, started);
    /* verilator unroll_disable */
    for (int i = 1; i <= 4; i++) begin
      wait_takes(1, 3 * i, 100);
      timed_expect(TOP_PAT_DONE, "PAT_DONE with the end below the start");
      timed_write(TOP_PAT_DONE, 32'h2, performed);
    end
    walker_stop(1);
    tb_check(pass_count[1] == take_count[1] && take_count[1] >= 12,
             $sformatf("sc1 end below start: %0d offers, %0d pass ends", take_count[1], pass_count[1]));
    timed_expect(TOP_PAT_DONE, "PAT_DONE after the reversed range");
  endtask

  // A write of one in the cycle in which the bit sets, and one cycle either side
  task automatic pass_clear_race();
    longint performed;
    longint started;
    longint take_end;
    longint target;
    int     seen [3];
    addr_t  a;
    a = make_addr(0, 9, 604, 1, 2);
    foreach (seen[i])
      seen[i] = 0;
    walker_range(2, a, a, 41);
    walker_start(2, started);
    wait_takes(2, 1, 100);
    timed_write(TOP_PAT_DONE, 32'h4, performed);
    /* verilator unroll_disable */
    for (int trial = 0; trial < 9; trial++) begin
      wait_takes(2, take_count[2] + 1, 100);

      // The next pass-ending offer is seen in step take_end, two cycles after
      // it is taken. A write performed one cycle after the take meets the set.
      take_end = take_at[2] + 41;
      target   = take_end - 1 + (trial % 3) - 1 - TOP_ACCESS_DELAY;
      while (pass_cycle + 2 < target)
        @(posedge axi_clk_out);
      timed_write(TOP_PAT_DONE, 32'h4, performed);
      cycles(4);
      tb_check(take_at[2] == take_end, $sformatf("sc2 pass end seen in step %0d, expected %0d", take_at[2], take_end));
      if (performed - (take_end - 1) >= -1 && performed - (take_end - 1) <= 1)
        seen[performed - (take_end - 1) + 1]++;
      timed_expect(TOP_PAT_DONE, $sformatf("PAT_DONE after a clear %0d cycles from the set", performed - (take_end - 1)));
      if (performed == take_end - 1) begin
        clear_race: assert (done_at[take_end + 2][2] === 1'b1)
          else tb_error("model clears PAT_DONE bit 2 with a write in the cycle of its set");
      end
      timed_write(TOP_PAT_DONE, 32'h4, performed);
    end
    walker_stop(2);
    tb_check(seen[0] > 0 && seen[1] > 0 && seen[2] > 0,
             $sformatf("clears one cycle before, in and after the set: %0d, %0d, %0d", seen[0], seen[1], seen[2]));
  endtask

  // Disable mid-pass, with an offer pending, and in the cycle of the
  // pass-ending offer
  task automatic pass_disable();
    longint started;
    longint performed;
    addr_t  a;
    int     ends_before;

    // Mid-pass, once with the bit clear and once with it set
    a = make_addr(1, 2, 605, 0, 4);
    walker_range(4, a, a + 7, 12);
    walker_start(4, started);
    wait_takes(4, 3, 100);
    walker_stop(4);
    tb_check(pass_count[4] == 0, "sc4 pass end from a disable mid-pass");
    timed_expect(TOP_PAT_DONE, "PAT_DONE after a disable mid-pass");
    walker_range(4, a, a + 3, 6);
    walker_start(4, started);
    wait_takes(4, 6, 100);
    walker_stop(4);
    timed_expect(TOP_PAT_DONE, "PAT_DONE after a disable mid-pass with the bit set");
    tb_check(passes.done[4], "sc4 pass end not in the model before the disable");
    timed_write(TOP_PAT_DONE, 32'h10, performed);

    // Offer pending: pat_ready low fills the two-entry buffer, and the
    // pass-ending third line waits at the walker
    a = make_addr(0, 5, 606, 0, 1);
    walker_range(1, a, a + 2, 1);
    u_mc.pat_force[1] = 0;
    walker_start(1, started);
    cycles(40);
    reg_write(pat_reg(1, PAT_CTRL), 0);
    cycles(10);
    u_mc.pat_force[1] = 1;
    cycles(20);
    walk_on[1] = 0;
    tb_check(take_count[1] == 2 && pass_count[1] == ((pass_bad == 5) ? 1 : 0),
             $sformatf("sc1 withdrawn offer: %0d offers taken, %0d pass ends", take_count[1], pass_count[1]));
    timed_expect(TOP_PAT_DONE, "PAT_DONE after a withdrawn pass-ending offer");

    // Disable at the bus clock edge n * interval after the enable lands the
    // disable in the cycle in which the last offer is taken, and one cycle
    // earlier or later with an odd product
    /* verilator unroll_disable */
    for (int shift = -1; shift <= 1; shift++) begin
      int interval;
      interval = (shift == 0) ? 12 : 11;
      a = make_addr(1, 7, 607 + shift, 0, 5);
      walker_range(5, a, a + 2, interval);
      walker_start(5, started);
      while (pass_cycle < started + 3 * interval + shift)
        @(posedge axi_clk_out);
      reg_write(pat_reg(5, PAT_CTRL), 0);
      cycles(8);
      walk_on[5] = 0;
      if (shift < 0 || pass_bad == 5)
        tb_check(take_count[5] == 2 && pass_count[5] == 0,
                 $sformatf("sc5 disable %0d cycles from the last offer: %0d offers, %0d pass ends, expected 2 and 0",
                           shift, take_count[5], pass_count[5]));
      else
        tb_check(take_count[5] == 3 && pass_count[5] == 1,
                 $sformatf("sc5 disable %0d cycles from the last offer: %0d offers, %0d pass ends, expected 3 and 1",
                           shift, take_count[5], pass_count[5]));
      timed_expect(TOP_PAT_DONE, $sformatf("PAT_DONE after a disable %0d cycles from the last offer", shift));
      timed_write(TOP_PAT_DONE, 32'h20, performed);
    end
  endtask

  // A new range while the walker runs, with and without the sequence of the
  // interface specification
  task automatic pass_new_range();
    longint started;
    longint performed;
    addr_t  a;
    addr_t  b;

    // With the sequence: the bit sets only after the new range has been offered
    a = make_addr(0, 8, 608, 0, 4);
    b = make_addr(1, 8, 609, 32, 4);
    walker_range(4, a, a + 7, 9);
    walker_start(4, started);
    wait_takes(4, 3, 100);
    reg_write(pat_reg(4, PAT_CTRL), 0);
    cycles(4);
    walk_on[4] = 0;
    reg_write(pat_reg(4, PAT_START_LO), b[31:0]);
    reg_write(pat_reg(4, PAT_START_HI), 32'(b[33:32]));
    reg_write(pat_reg(4, PAT_END_LO), 32'(b[31:0] + 3));
    reg_write(pat_reg(4, PAT_END_HI), 32'(b[33:32]));
    walk_first[4] = b;
    walk_last[4]  = b + 3;
    timed_write(TOP_PAT_DONE, 32'h10, performed);
    take_count[4] = 0;
    walker_start(4, started);
    wait_takes(4, 3, 100);
    timed_expect(TOP_PAT_DONE, "PAT_DONE after three lines of the new range");
    wait_takes(4, 4, 100);
    cycles(4);
    timed_expect(TOP_PAT_DONE, "PAT_DONE after the new range");
    tb_check(pass_count[4] == 1 && passes.done[4], $sformatf("sc4 %0d pass ends over the new range", pass_count[4]));
    walker_stop(4);
    timed_write(TOP_PAT_DONE, 32'h10, performed);

    // Without it: an end address below the current one ends the pass at the
    // next taken offer, and a new start is used from the step after
    a = make_addr(1, 10, 610, 0, 3);
    walker_range(3, a, a + 15, 60);
    walker_start(3, started);
    wait_takes(3, 10, 800);
    reg_write(pat_reg(3, PAT_END_LO), 32'(a[31:0] + 4));
    walk_last[3] = a + 4;
    timed_expect(TOP_PAT_DONE, "PAT_DONE after the end address was lowered");
    wait_takes(3, 11, 100);
    cycles(4);
    tb_check(pass_count[3] == 1, $sformatf("sc3 %0d pass ends after the end address was lowered", pass_count[3]));
    timed_expect(TOP_PAT_DONE, "PAT_DONE at the next offer after the end was lowered");
    wait_takes(3, 12, 100);
    reg_write(pat_reg(3, PAT_START_LO), 32'(a[31:0] + 2));
    walk_first[3] = a + 2;
    timed_write(TOP_PAT_DONE, 32'h8, performed);
    wait_takes(3, 16, 300);
    cycles(4);
    timed_expect(TOP_PAT_DONE, "PAT_DONE after a pass from the new start");
    walker_stop(3);
    tb_check(pass_count[3] == 2, $sformatf("sc3 %0d pass ends after the new start", pass_count[3]));
    timed_write(TOP_PAT_DONE, 32'h8, performed);
  endtask

  // Writes that change nothing, and the interrupt from each enable bit alone
  task automatic pass_interrupt();
    longint performed;
    longint started;
    addr_t  a;
    timed_write(TOP_PAT_DONE, 32'h3F, performed);
    a = make_addr(0, 11, 611, 0, 0);
    walker_range(0, a, a, 7);
    walker_start(0, started);
    wait_takes(0, 1, 100);
    walker_stop(0);
    timed_expect(TOP_PAT_DONE, "PAT_DONE after one pass of walker 0");
    timed_write(TOP_PAT_DONE, 0, performed);
    timed_expect(TOP_PAT_DONE, "PAT_DONE after a write of 0");
    timed_write(TOP_PAT_DONE, 32'hFFFF_FFC0, performed);
    timed_expect(TOP_PAT_DONE, "PAT_DONE after a write to unused bits");
    timed_write(TOP_IRQ_STATUS, 32'h4, performed);
    timed_expect(TOP_IRQ_STATUS, "IRQ_STATUS after a write to bit 2");
    timed_expect(TOP_PAT_DONE, "PAT_DONE after a write to IRQ_STATUS");

    // Each enable bit alone with a pass end pending and an empty log
    /* verilator unroll_disable */
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      timed_write(TOP_IRQ_ENABLE, 32'h1 << bit_index, performed);
      timed_expect(TOP_IRQ_ENABLE, "IRQ_ENABLE with one bit");
      irq_expect(bit_index == 2, $sformatf("IRQ_ENABLE bit %0d alone, a pass end pending, log empty", bit_index));
    end

    // IRQ_STATUS[2] is a level: it falls with the last PAT_DONE bit
    timed_write(TOP_PAT_DONE, 32'h1, performed);
    timed_expect(TOP_IRQ_STATUS, "IRQ_STATUS after the last PAT_DONE bit was cleared");
    irq_expect(0, "PAT_DONE cleared");

    // The log bits alone, with no pass end pending
    pass_exact = 0;
    u_mc.push_read(5, uncorrectable_item(make_addr(1, 12, 612, 3, 5)));
    wait_idle(5, 200);
    cycles(40);
    passes.log_nonempty = 1;
    pass_exact = 1;
    timed_expect(TOP_IRQ_STATUS, "IRQ_STATUS with one log entry");
    irq_expect(0, "log entry, only IRQ_ENABLE[2] set");
    timed_write(TOP_IRQ_ENABLE, 1, performed);
    irq_expect(1, "log entry, only IRQ_ENABLE[0] set");
    timed_write(TOP_IRQ_ENABLE, 2, performed);
    irq_expect(0, "log entry, only IRQ_ENABLE[1] set");
    pass_exact = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 17; i++) begin
      u_mc.push_read(i % NS, uncorrectable_item(make_addr(0, 13, 620 + i, 3, i % NS)));
      wait_idle(i % NS, 200);
      cycles(12);
    end
    cycles(40);
    passes.log_overflow = 1;
    pass_exact = 1;
    timed_expect(TOP_IRQ_STATUS, "IRQ_STATUS after an overflow");
    irq_expect(1, "overflow, only IRQ_ENABLE[1] set");
    timed_write(TOP_IRQ_ENABLE, 0, performed);
    irq_expect(0, "log full, interrupts disabled");
    pass_exact = 0;
    empty_log();
    cycles(10);
    pass_exact = 1;
    timed_expect(TOP_IRQ_STATUS, "IRQ_STATUS after the log was emptied");
  endtask

  task automatic test_pass_done();
    longint performed;
    reg_expect(TOP_ID, id_expected, "ID");
    reg_expect(TOP_PAT_DONE, 0, "PAT_DONE reset");
    empty_log();
    pass_exact = 1;
    pass_intervals();
    pass_reversed();
    pass_clear_race();
    pass_disable();
    pass_new_range();
    pass_interrupt();
    timed_write(TOP_IRQ_ENABLE, 0, performed);
    pass_exact = 0;
    tb_check(irq_misses == 0, $sformatf("irq differed from the model in %0d cycles", irq_misses));
  endtask

  // ==========================================================================
  // Run: pass_resets
  // ==========================================================================

  // A core reset alone and a bus reset alone in mid traffic, each followed by
  // an access in its first cycle
  task automatic test_pass_resets();
    longint      started;
    longint      performed;
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    addr_t       a;
    prime_lines();
    empty_log();

    // Corrected lines only, so that the log stays empty
    u_mc.err_device_pm  = 100;
    u_mc.err_check_pm   = 0;
    u_mc.err_two_pm     = 0;
    u_mc.err_split_pm   = 0;
    u_mc.err_garbage_pm = 0;
    u_mc.snoop_pm       = 30;
    u_mc.wb_ready_pm   = 800;
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      u_mc.gen_on[s] = 1;
    pass_exact = 1;
    a = make_addr(0, 14, 630, 0, 0);
    walker_range(0, a, a, 0);
    walker_range(3, a + 50, a + 51, 7);
    walker_start(0, started);
    walker_start(3, started);
    timed_write(TOP_IRQ_ENABLE, 7, performed);
    cycles(100);
    timed_expect(TOP_PAT_DONE, "PAT_DONE before a core reset");
    timed_expect(TOP_IRQ_ENABLE, "IRQ_ENABLE before a core reset");
    irq_expect(1, "pass ends enabled before a core reset");

    // Core reset alone: both registers answer SLVERR in the reset and read
    // as zero after it
    fork
      core_reset(60);
      begin
        cycles(16);
        reg_expect_resp(TOP_PAT_DONE, 0, RESP_SLVERR, "PAT_DONE read during core reset");
        reg_expect_resp(TOP_PAT_DONE, 1, RESP_SLVERR, "PAT_DONE write during core reset");
        reg_expect_resp(TOP_IRQ_ENABLE, 0, RESP_SLVERR, "IRQ_ENABLE read during core reset");
        reg_expect_resp(TOP_IRQ_ENABLE, 1, RESP_SLVERR, "IRQ_ENABLE write during core reset");
        reg_expect(TOP_ID, id_expected, "ID during core reset");
      end
    join
    u_axi.read(TOP_PAT_DONE, data, resp, done);
    tb_check(done && (resp == RESP_SLVERR || (resp == RESP_OKAY && data == passes.done)),
             $sformatf("PAT_DONE in the first cycle after a core reset: answer %0d, 0x%08h, model 0x%02h", resp, data,
                       passes.done));
    u_axi.read(TOP_IRQ_ENABLE, data, resp, done);
    tb_check(done && (resp == RESP_SLVERR || (resp == RESP_OKAY && data == passes.irq_enable)),
             $sformatf("IRQ_ENABLE right after a core reset: answer %0d, 0x%08h, model %0d", resp, data,
                       passes.irq_enable));
    after_core_reset(1);
    wait_sweep();
    timed_expect(TOP_PAT_DONE, "PAT_DONE after a core reset");
    timed_expect(TOP_IRQ_ENABLE, "IRQ_ENABLE after a core reset");
    timed_expect(TOP_IRQ_STATUS, "IRQ_STATUS after a core reset");
    irq_expect(0, "after a core reset");

    // Bus reset alone: a pass end during it still sets its bit, and the
    // enable is kept
    walker_range(0, a, a, 0);
    walker_range(2, a + 90, a + 90, 30);
    walker_start(0, started);
    timed_write(TOP_IRQ_ENABLE, 7, performed);
    cycles(30);
    walker_start(2, started);
    pass_exact = 0;
    axi_reset(16);
    u_axi.read(TOP_PAT_DONE, data, resp, done);
    tb_check(done && resp == RESP_OKAY && data == passes.done,
             $sformatf("PAT_DONE in the first cycle after a bus reset: answer %0d, 0x%08h, model 0x%02h", resp, data,
                       passes.done));
    tb_check(bus_reset_end[2], "sc2 no pass end during the bus reset");
    reg_expect(TOP_IRQ_ENABLE, 7, "IRQ_ENABLE after a bus reset");
    irq_expect(1, "pass ends enabled after a bus reset");
    walker_stop(0);
    walker_stop(2);
    cycles(10);
    pass_exact = 1;
    timed_expect(TOP_PAT_DONE, "PAT_DONE after a bus reset");
    timed_expect(TOP_IRQ_ENABLE, "IRQ_ENABLE after a bus reset");
    timed_write(TOP_PAT_DONE, 32'h3F, performed);
    timed_write(TOP_IRQ_ENABLE, 0, performed);
    cycles(10);
    pass_exact = 0;
    stop_traffic();
    check_all_stats();
    tb_check(irq_misses == 0, $sformatf("irq differed from the model in %0d cycles", irq_misses));
  endtask

  // ==========================================================================
  // Run: mixed
  // ==========================================================================

  task automatic random_knobs();
    u_mc.err_device_pm  = $urandom_range(300, 40);
    u_mc.err_check_pm   = $urandom_range(50);
    u_mc.err_two_pm     = $urandom_range(40);
    u_mc.err_split_pm   = $urandom_range(40);
    u_mc.err_garbage_pm = $urandom_range(20);
    u_mc.gap_pm         = $urandom_range(500);
    u_mc.gap_max        = $urandom_range(12);
    u_mc.after_pm       = $urandom_range(300);
    u_mc.after_max      = $urandom_range(5);
    u_mc.snoop_pm       = $urandom_range(150);
    u_mc.snoop_hit_pm   = $urandom_range(900, 300);
    u_mc.wb_ready_pm    = $urandom_range(1000, 300);
    u_mc.pat_ready_pm   = $urandom_range(1000, 300);
    u_mc.pool_size      = $urandom_range(48, 4);
  endtask

  task automatic random_setup();
    addr_t start;
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      start = make_addr($urandom_range(1), $urandom_range(31), $urandom_range(1000), $urandom_range(63), s);
      program_walker(s, start, start + $urandom_range(40), $urandom_range(60, 8));
    end
    reg_write(TOP_TICK_DIV, $urandom_range(4, 1));
    reg_write(TOP_CTRL, 1);
  endtask

  // Random traffic, broken by core resets and write-back enables at random
  task automatic test_mixed();
    int n;
    prime_lines();
    random_setup();
    random_knobs();
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      u_mc.gen_on[s] = 1;
    /* verilator unroll_disable */
    for (int round = 0; round < 4; round++) begin
      cycles($urandom_range(2000, 800));
      case ($urandom_range(2))
        0: begin
          core_reset($urandom_range(40, 16));
          after_core_reset($urandom_range(1));
          wait_sweep();
          random_setup();
        end
        1: begin
          n = $urandom_range(NS - 1);
          u_mc.wb_enable_known[n] = 0;
          reg_write(part_reg(n, P_CTRL), {1'b1, ~u_mc.wb_enable[n]});
          u_mc.wb_enable[n] = ~u_mc.wb_enable[n];
          cycles(12);
          u_mc.wb_enable_known[n] = 1;
        end
        default: random_knobs();
      endcase
    end
    cycles(1000);
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      reg_write(pat_reg(s, PAT_CTRL), 0);
    reg_write(TOP_CTRL, 0);
    stop_traffic();
    check_all_stats();
    check_event_total();
  endtask

  // ==========================================================================
  // One task on every subchannel at once
  // ==========================================================================

  task automatic subchannel_task(input string name, input int s);
    case (name)
      "snoop_sweep":    snoop_sweep(s);
      "same_address":   same_address(s);
      "withdraw_trial": withdraw_trial(s);
      "directed_snoop": directed_snoop(s);
      "full_queue":     full_queue(s);
      "queued_snoops":  queued_snoops(s);
      "counters_exact": counters_exact(s);
      "merge_burst":    merge_burst(s);
      default:          tb_error({"no subchannel task ", name});
    endcase
  endtask

  task automatic on_every_subchannel(input string name);
    fork
      begin
        /* verilator unroll_disable */
        for (int s = 0; s < NS; s++) begin
          fork
            automatic int k = s;
            subchannel_task(name, k);
          join_none
        end
        wait fork;
      end
    join
  endtask

  // ==========================================================================
  // Run selection and end of run
  // ==========================================================================

  string test_name;
  int    seed;
  real   watchdog_ns;

  task automatic end_run();
    $display("corrected lines for write-back: %0d must, %0d may, %0d never", u_mc.class_seen[WBQ_MUST],
             u_mc.class_seen[WBQ_MAY], u_mc.class_seen[WBQ_NEVER]);
    $display("response latency %0d..%0d cycles, second write-back half at most %0d cycles after its commit",
             u_mc.latency_min, u_mc.latency_max, u_mc.second_gap_max);
    $display("run %s: %0d core cycles, %0d errors", test_name, clk_count, error_count);
    if (test_name == "workload")
      $display("FIGURE cycles %0d", clk_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog, in core cycles
  initial begin
    #1;
    case (test_name)
      "counters": watchdog_ns = 60000.0;
      "decay":    watchdog_ns = 60000.0;
      default:    watchdog_ns = 40000.0;
    endcase
    #(watchdog_ns * period_ns);
    tb_error($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns * period_ns));
    end_run();
  end

  // Each run has its own process, so that the simulator compiles the runs
  // as separate routines instead of one very large one. A comma-separated
  // list in +test runs its runs in turn, after one start-up.
  typedef enum int {
    RUN_NONE, RUN_WORKLOAD, RUN_ERRORS, RUN_GAPS, RUN_SNOOP, RUN_COUNTERS, RUN_DECAY, RUN_ERRLOG,
    RUN_RESETS, RUN_RESETS_BUS, RUN_RESET_TIMING, RUN_AXI, RUN_MIXED, RUN_PASS_DONE, RUN_PASS_RESETS
  } run_t;

  string run_list [$];
  run_t  run_now  = RUN_NONE;
  bit    run_done = 0;

  function automatic run_t run_code(string name);
    case (name)
      "workload":     return RUN_WORKLOAD;
      "errors":       return RUN_ERRORS;
      "gaps":         return RUN_GAPS;
      "snoop":        return RUN_SNOOP;
      "counters":     return RUN_COUNTERS;
      "decay":        return RUN_DECAY;
      "errlog":       return RUN_ERRLOG;
      "resets":       return RUN_RESETS;
      "resets_bus":   return RUN_RESETS_BUS;
      "reset_timing": return RUN_RESET_TIMING;
      "axi":          return RUN_AXI;
      "mixed":        return RUN_MIXED;
      "pass_done":    return RUN_PASS_DONE;
      "pass_resets":  return RUN_PASS_RESETS;
      default:        return RUN_NONE;
    endcase
  endfunction

  function automatic bit run_listed(run_t code);
    foreach (run_list[i])
      if (run_code(run_list[i]) == code)
        return 1;
    return 0;
  endfunction

  function automatic void split_runs(string text);
    int start;
    start = 0;
    /* verilator unroll_disable */
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        run_list.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // Bad inputs: the model expects something that the specification does not
    if (!$value$plusargs("pass_done_bad=%d", pass_bad))
      pass_bad = 0;
    case (pass_bad)
      1: passes.set_delay = PASS_SET_DELAY - 1;
      2: id_expected = id_value(BLOCK_REVISION - 1);
      3: passes.clear_first = 1;
      default: begin
      end
    endcase
    split_runs(test_name);
    tb_check(self_check() == 0, "reference model self check");
    if (run_list[0] == "counters")
      power_on();
    else
      startup();
    /* verilator unroll_disable */
    foreach (run_list[i]) begin
      run_done = 0;
      run_now  = run_code(run_list[i]);
      if (run_now == RUN_NONE) begin
        tb_error($sformatf("unknown run %s", run_list[i]));
        break;
      end
      wait (run_done);
    end
    end_run();
  end

  initial begin
    wait (run_now != RUN_NONE);
    if (run_listed(RUN_WORKLOAD)) begin
      wait (run_now == RUN_WORKLOAD);
      test_workload();
      run_done = 1;
    end
  end

  initial begin
    wait (run_now != RUN_NONE);
    if (run_listed(RUN_ERRORS)) begin
      wait (run_now == RUN_ERRORS);
      test_errors();
      run_done = 1;
    end
  end

  initial begin
    wait (run_now != RUN_NONE);
    if (run_listed(RUN_GAPS)) begin
      wait (run_now == RUN_GAPS);
      test_gaps();
      run_done = 1;
    end
  end

  initial begin
    wait (run_now != RUN_NONE);
    if (run_listed(RUN_SNOOP)) begin
      wait (run_now == RUN_SNOOP);
      test_snoop();
      run_done = 1;
    end
  end

  initial begin
    wait (run_now != RUN_NONE);
    if (run_listed(RUN_COUNTERS)) begin
      wait (run_now == RUN_COUNTERS);
      test_counters();
      run_done = 1;
    end
  end

  initial begin
    wait (run_now != RUN_NONE);
    if (run_listed(RUN_DECAY)) begin
      wait (run_now == RUN_DECAY);
      test_decay();
      run_done = 1;
    end
  end

  initial begin
    wait (run_now != RUN_NONE);
    if (run_listed(RUN_ERRLOG)) begin
      wait (run_now == RUN_ERRLOG);
      test_errlog();
      run_done = 1;
    end
  end

  initial begin
    wait (run_now != RUN_NONE);
    if (run_listed(RUN_RESETS)) begin
      wait (run_now == RUN_RESETS);
      test_resets();
      run_done = 1;
    end
  end

  initial begin
    wait (run_now != RUN_NONE);
    if (run_listed(RUN_RESETS_BUS)) begin
      wait (run_now == RUN_RESETS_BUS);
      test_resets_bus();
      run_done = 1;
    end
  end

  initial begin
    wait (run_now != RUN_NONE);
    if (run_listed(RUN_RESET_TIMING)) begin
      wait (run_now == RUN_RESET_TIMING);
      test_reset_timing();
      run_done = 1;
    end
  end

  initial begin
    wait (run_now != RUN_NONE);
    if (run_listed(RUN_AXI)) begin
      wait (run_now == RUN_AXI);
      test_axi();
      run_done = 1;
    end
  end

  initial begin
    wait (run_now != RUN_NONE);
    if (run_listed(RUN_MIXED)) begin
      wait (run_now == RUN_MIXED);
      test_mixed();
      run_done = 1;
    end
  end

  initial begin
    wait (run_now != RUN_NONE);
    if (run_listed(RUN_PASS_DONE)) begin
      wait (run_now == RUN_PASS_DONE);
      test_pass_done();
      run_done = 1;
    end
  end

  initial begin
    wait (run_now != RUN_NONE);
    if (run_listed(RUN_PASS_RESETS)) begin
      wait (run_now == RUN_PASS_RESETS);
      test_pass_resets();
      run_done = 1;
    end
  end

endmodule
