// ----------------------------------------------------------------------------
// scrb_extra_tb.sv  Walker end compare and bank refresh testbench
// ----------------------------------------------------------------------------

module scrb_extra_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import scrb_ref_pkg::*;
  import scrb_tb_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] TOP_CTRL       = 16'h0008;
  localparam logic [15:0] TOP_TICK_DIV   = 16'h000C;
  localparam logic [15:0] TOP_IRQ_ENABLE = 16'h0014;
  localparam logic [15:0] TOP_PAT_DONE   = 16'h002C;

  localparam int PAT_CTRL     = 'h00;
  localparam int PAT_INTERVAL = 'h04;
  localparam int PAT_START_LO = 'h08;
  localparam int PAT_START_HI = 'h0C;
  localparam int PAT_END_LO   = 'h10;
  localparam int PAT_END_HI   = 'h14;
  localparam int PAT_CUR_LO   = 'h18;
  localparam int PAT_CUR_HI   = 'h1C;

  localparam int P_STATUS   = 'h004;
  localparam int P_EPOCH    = 'h014;
  localparam int P_CNT_DROP = 'h038;
  localparam int P_BANK     = 'h200;

  localparam logic [1:0] RESP_OKAY = 2'b00;

  localparam int NS = SUBCHANNELS;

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
    .mc0_rd_valid   (rd_valid[0]),
    .mc0_rd_ready   (rd_ready[0]),
    .mc0_rd_last    (rd_last[0]),
    .mc0_rd_patrol  (rd_patrol[0]),
    .mc0_rd_id      (rd_id[0]),
    .mc0_rd_addr    (rd_addr[0]),
    .mc0_rd_data    (rd_data[0]),
    .mc0_rsp_valid  (rsp_valid[0]),
    .mc0_rsp_last   (rsp_last[0]),
    .mc0_rsp_patrol (rsp_patrol[0]),
    .mc0_rsp_status (rsp_status[0]),
    .mc0_rsp_device (rsp_device[0]),
    .mc0_rsp_id     (rsp_id[0]),
    .mc0_rsp_data   (rsp_data[0]),
    .mc0_wb_valid   (wb_valid[0]),
    .mc0_wb_ready   (wb_ready[0]),
    .mc0_wb_last    (wb_last[0]),
    .mc0_wb_addr    (wb_addr[0]),
    .mc0_wb_data    (wb_data[0]),
    .mc0_snp_valid  (snp_valid[0]),
    .mc0_snp_addr   (snp_addr[0]),
    .mc0_pat_valid  (pat_valid[0]),
    .mc0_pat_ready  (pat_ready[0]),
    .mc0_pat_addr   (pat_addr[0]),
    // Subchannel 1
    .mc1_rd_valid   (rd_valid[1]),
    .mc1_rd_ready   (rd_ready[1]),
    .mc1_rd_last    (rd_last[1]),
    .mc1_rd_patrol  (rd_patrol[1]),
    .mc1_rd_id      (rd_id[1]),
    .mc1_rd_addr    (rd_addr[1]),
    .mc1_rd_data    (rd_data[1]),
    .mc1_rsp_valid  (rsp_valid[1]),
    .mc1_rsp_last   (rsp_last[1]),
    .mc1_rsp_patrol (rsp_patrol[1]),
    .mc1_rsp_status (rsp_status[1]),
    .mc1_rsp_device (rsp_device[1]),
    .mc1_rsp_id     (rsp_id[1]),
    .mc1_rsp_data   (rsp_data[1]),
    .mc1_wb_valid   (wb_valid[1]),
    .mc1_wb_ready   (wb_ready[1]),
    .mc1_wb_last    (wb_last[1]),
    .mc1_wb_addr    (wb_addr[1]),
    .mc1_wb_data    (wb_data[1]),
    .mc1_snp_valid  (snp_valid[1]),
    .mc1_snp_addr   (snp_addr[1]),
    .mc1_pat_valid  (pat_valid[1]),
    .mc1_pat_ready  (pat_ready[1]),
    .mc1_pat_addr   (pat_addr[1]),
    // Subchannel 2
    .mc2_rd_valid   (rd_valid[2]),
    .mc2_rd_ready   (rd_ready[2]),
    .mc2_rd_last    (rd_last[2]),
    .mc2_rd_patrol  (rd_patrol[2]),
    .mc2_rd_id      (rd_id[2]),
    .mc2_rd_addr    (rd_addr[2]),
    .mc2_rd_data    (rd_data[2]),
    .mc2_rsp_valid  (rsp_valid[2]),
    .mc2_rsp_last   (rsp_last[2]),
    .mc2_rsp_patrol (rsp_patrol[2]),
    .mc2_rsp_status (rsp_status[2]),
    .mc2_rsp_device (rsp_device[2]),
    .mc2_rsp_id     (rsp_id[2]),
    .mc2_rsp_data   (rsp_data[2]),
    .mc2_wb_valid   (wb_valid[2]),
    .mc2_wb_ready   (wb_ready[2]),
    .mc2_wb_last    (wb_last[2]),
    .mc2_wb_addr    (wb_addr[2]),
    .mc2_wb_data    (wb_data[2]),
    .mc2_snp_valid  (snp_valid[2]),
    .mc2_snp_addr   (snp_addr[2]),
    .mc2_pat_valid  (pat_valid[2]),
    .mc2_pat_ready  (pat_ready[2]),
    .mc2_pat_addr   (pat_addr[2]),
    // Subchannel 3
    .mc3_rd_valid   (rd_valid[3]),
    .mc3_rd_ready   (rd_ready[3]),
    .mc3_rd_last    (rd_last[3]),
    .mc3_rd_patrol  (rd_patrol[3]),
    .mc3_rd_id      (rd_id[3]),
    .mc3_rd_addr    (rd_addr[3]),
    .mc3_rd_data    (rd_data[3]),
    .mc3_rsp_valid  (rsp_valid[3]),
    .mc3_rsp_last   (rsp_last[3]),
    .mc3_rsp_patrol (rsp_patrol[3]),
    .mc3_rsp_status (rsp_status[3]),
    .mc3_rsp_device (rsp_device[3]),
    .mc3_rsp_id     (rsp_id[3]),
    .mc3_rsp_data   (rsp_data[3]),
    .mc3_wb_valid   (wb_valid[3]),
    .mc3_wb_ready   (wb_ready[3]),
    .mc3_wb_last    (wb_last[3]),
    .mc3_wb_addr    (wb_addr[3]),
    .mc3_wb_data    (wb_data[3]),
    .mc3_snp_valid  (snp_valid[3]),
    .mc3_snp_addr   (snp_addr[3]),
    .mc3_pat_valid  (pat_valid[3]),
    .mc3_pat_ready  (pat_ready[3]),
    .mc3_pat_addr   (pat_addr[3]),
    // Subchannel 4
    .mc4_rd_valid   (rd_valid[4]),
    .mc4_rd_ready   (rd_ready[4]),
    .mc4_rd_last    (rd_last[4]),
    .mc4_rd_patrol  (rd_patrol[4]),
    .mc4_rd_id      (rd_id[4]),
    .mc4_rd_addr    (rd_addr[4]),
    .mc4_rd_data    (rd_data[4]),
    .mc4_rsp_valid  (rsp_valid[4]),
    .mc4_rsp_last   (rsp_last[4]),
    .mc4_rsp_patrol (rsp_patrol[4]),
    .mc4_rsp_status (rsp_status[4]),
    .mc4_rsp_device (rsp_device[4]),
    .mc4_rsp_id     (rsp_id[4]),
    .mc4_rsp_data   (rsp_data[4]),
    .mc4_wb_valid   (wb_valid[4]),
    .mc4_wb_ready   (wb_ready[4]),
    .mc4_wb_last    (wb_last[4]),
    .mc4_wb_addr    (wb_addr[4]),
    .mc4_wb_data    (wb_data[4]),
    .mc4_snp_valid  (snp_valid[4]),
    .mc4_snp_addr   (snp_addr[4]),
    .mc4_pat_valid  (pat_valid[4]),
    .mc4_pat_ready  (pat_ready[4]),
    .mc4_pat_addr   (pat_addr[4]),
    // Subchannel 5
    .mc5_rd_valid   (rd_valid[5]),
    .mc5_rd_ready   (rd_ready[5]),
    .mc5_rd_last    (rd_last[5]),
    .mc5_rd_patrol  (rd_patrol[5]),
    .mc5_rd_id      (rd_id[5]),
    .mc5_rd_addr    (rd_addr[5]),
    .mc5_rd_data    (rd_data[5]),
    .mc5_rsp_valid  (rsp_valid[5]),
    .mc5_rsp_last   (rsp_last[5]),
    .mc5_rsp_patrol (rsp_patrol[5]),
    .mc5_rsp_status (rsp_status[5]),
    .mc5_rsp_device (rsp_device[5]),
    .mc5_rsp_id     (rsp_id[5]),
    .mc5_rsp_data   (rsp_data[5]),
    .mc5_wb_valid   (wb_valid[5]),
    .mc5_wb_ready   (wb_ready[5]),
    .mc5_wb_last    (wb_last[5]),
    .mc5_wb_addr    (wb_addr[5]),
    .mc5_wb_data    (wb_data[5]),
    .mc5_snp_valid  (snp_valid[5]),
    .mc5_snp_addr   (snp_addr[5]),
    .mc5_pat_valid  (pat_valid[5]),
    .mc5_pat_ready  (pat_ready[5]),
    .mc5_pat_addr   (pat_addr[5])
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

  longint clk_count = 0;

  always @(posedge clk)
    clk_count++;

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

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // ==========================================================================
  // Start-up
  // ==========================================================================

  // The core reset is released for a few cycles first, because the bus clock
  // divider takes its phase from a release-to-assert step of the reset.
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
  endtask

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

  // ==========================================================================
  // Walker model
  // ==========================================================================

  bit    walk_on     [NS];
  addr_t walk_first  [NS];
  addr_t walk_last   [NS];
  addr_t walk_expect [NS];
  int    walk_takes  [NS];
  int    walk_ends   [NS];

  // Offers as the controller takes them, in the walker's order
  always @(posedge clk) begin
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      if (walk_on[s] && rst_n && pat_valid[s] && pat_ready[s]) begin
        walk_order: assert (pat_addr[s] == walk_expect[s])
          else tb_error($sformatf("sc%0d patrol offer 0x%09h, expected 0x%09h (start 0x%09h, end 0x%09h)", s,
                                  pat_addr[s], walk_expect[s], walk_first[s], walk_last[s]));
        walk_takes[s]++;
        if (pass_ends(pat_addr[s], walk_last[s]))
          walk_ends[s]++;
        walk_expect[s] = walker_next(pat_addr[s], walk_first[s], walk_last[s]);
      end
    end
  end

  // ==========================================================================
  // Run: walker_ends
  // ==========================================================================

  localparam int SPLITS = 35;

  logic [1:0] start_high [NS];
  logic [1:0] end_high   [NS];

  function automatic addr_t random_line();
    return {2'($urandom_range(3)), $urandom()};
  endfunction

  // START and END are equal above bit split - 1. At that bit START holds
  // start_above and END its inverse, and the bits below are drawn apart. A
  // split of 0 makes them equal. The equal-bit terms of the end compare then
  // decide the result up to the root of its tree.
  function automatic void end_pair(int s, int split, bit start_above, output addr_t first, output addr_t last);
    addr_t base;
    addr_t below;
    base        = random_line();
    base[33:32] = 2'(s);
    first       = base;
    last        = base;
    if (split > 0) begin
      below            = (34'd1 << (split - 1)) - 34'd1;
      first[split - 1] = start_above;
      last[split - 1]  = !start_above;
      first            = (first & ~below) | (random_line() & below);
      last             = (last & ~below) | (random_line() & below);
    end
  endfunction

  task automatic walker_program(input int s, input addr_t first, input addr_t last);
    reg_write(pat_reg(s, PAT_START_LO), first[31:0]);
    if (first[33:32] != start_high[s]) begin
      reg_write(pat_reg(s, PAT_START_HI), 32'(first[33:32]));
      start_high[s] = first[33:32];
    end
    reg_write(pat_reg(s, PAT_END_LO), last[31:0]);
    if (last[33:32] != end_high[s]) begin
      reg_write(pat_reg(s, PAT_END_HI), 32'(last[33:32]));
      end_high[s] = last[33:32];
    end
    walk_first[s]  = first;
    walk_last[s]   = last;
    walk_expect[s] = first;
    walk_takes[s]  = 0;
    walk_ends[s]   = 0;
  endtask

  // Disable every walker, let the partitions' patrol buffers drain, and check
  // the next address, the pass-end bits and the interrupt
  task automatic walker_settle(input string what);
    logic [NS-1:0] ended;
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      reg_write(pat_reg(s, PAT_CTRL), 0);
    cycles(16);
    ended = '0;
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      reg_expect(pat_reg(s, PAT_CUR_LO), walk_expect[s][31:0], $sformatf("%s: sc%0d PAT_CUR_LO", what, s));
      if (walk_first[s][33:32] != walk_last[s][33:32])
        reg_expect(pat_reg(s, PAT_CUR_HI), 32'(walk_expect[s][33:32]), $sformatf("%s: sc%0d PAT_CUR_HI", what, s));
      ended[s] = (walk_ends[s] > 0);
      if (walk_takes[s] < 4)
        tb_error($sformatf("%s: sc%0d took only %0d offers", what, s, walk_takes[s]));
    end
    reg_expect(TOP_PAT_DONE, 32'(ended), {what, ": PAT_DONE"});
    irq_level: assert (irq === (ended != '0))
      else tb_error($sformatf("%s: irq %b with PAT_DONE 0x%02h", what, irq, ended));
    reg_write(TOP_PAT_DONE, 32'h3F);
    cycles(8);
    irq_cleared: assert (irq === 1'b0)
      else tb_error($sformatf("%s: irq %b after PAT_DONE was cleared", what, irq));
  endtask

  // Every split on every walker, with START at or above END and with START
  // below END. Walker s takes split (round + 6 s) mod 35, so that each round
  // gives the six walkers different splits.
  task automatic test_walker_ends();
    addr_t first;
    addr_t last;
    int    split;
    bit    above;
    reg_write(TOP_IRQ_ENABLE, 4);
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      reg_write(pat_reg(s, PAT_INTERVAL), 1);
      reg_write(pat_reg(s, PAT_START_HI), 0);
      reg_write(pat_reg(s, PAT_END_HI), 0);
      start_high[s]     = 2'd0;
      end_high[s]       = 2'd0;
      u_mc.pat_force[s] = 1;
    end
    /* verilator unroll_disable */
    for (int round = 0; round < 2 * SPLITS; round++) begin
      above = (round < SPLITS);
      /* verilator unroll_disable */
      for (int s = 0; s < NS; s++) begin
        split = (round + 6 * s) % SPLITS;
        end_pair(s, split, above, first, last);
        walker_program(s, first, last);
      end
      /* verilator unroll_disable */
      for (int s = 0; s < NS; s++) begin
        walk_on[s] = 1;
        reg_write(pat_reg(s, PAT_CTRL), 1);
      end
      cycles(24);
      walker_settle($sformatf("round %0d (%s)", round, above ? "start at or above end" : "start below end"));
    end
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      walk_on[s] = 0;
  endtask

  // ==========================================================================
  // Run: refresh_wrap
  // ==========================================================================

  // First halves of corrected lines on subchannel 0, in a frame of 32
  // cycles. Their bank counter updates hold the SRAM port at offsets that
  // delay successive refreshes by different amounts, at every phase of the
  // refresh timer, so an index that moved outside its own refresh slots would
  // leave some entries unrefreshed.
  localparam int FRAME       = 32;
  localparam int FRAME_LINES = 7;
  localparam int LINE_STARTS [FRAME_LINES] = '{5, 8, 10, 20, 22, 25, 31};

  localparam int WRAP_EPOCHS = 1024;
  localparam int WRAP_MARGIN = 80;
  localparam int BANK_FULL   = 1023;

  bit          feed_on = 0;
  int          feed_count = 0;
  int unsigned epoch_total = 0;
  logic [9:0]  epoch_seen = 0;

  task automatic line_feeder();
    rd_item_t item;
    int       slot;
    slot = 0;
    while (feed_on) begin
      if (u_mc.lanes[0].read_count() < 4) begin
        item       = corrected_item(make_addr(0, 1 + slot, 300 + feed_count / 64, feed_count % 64, 0),
                                    $urandom_range(DEVICES - 1));
        item.after = (LINE_STARTS[(slot + 1) % FRAME_LINES] - LINE_STARTS[slot] + FRAME) % FRAME - 2;
        u_mc.push_read(0, item);
        slot = (slot + 1) % FRAME_LINES;
        feed_count++;
      end
      @(posedge clk);
    end
  endtask

  // EPOCH wraps at 1024 ticks, so the run reads it every 2,000 cycles and
  // keeps a running total
  task automatic epoch_update();
    logic [31:0] data;
    reg_read(part_reg(0, P_EPOCH), data);
    epoch_total += (10'(data[9:0]) - epoch_seen) & 10'h3FF;
    epoch_seen   = data[9:0];
  endtask

  // Each line of the frame goes to a bank of its own (banks 1 to 7 of rank
  // 0), so that no two buffered counter events merge. These entries are not
  // checked.
  function automatic bit event_bank(int index);
    return index >= 1 && index <= FRAME_LINES;
  endfunction

  task automatic test_refresh_wrap();
    logic [31:0] data;
    int unsigned written_at;
    int unsigned checked;
    int unsigned full;
    int          waited;
    int          line_offset;
    if (!$value$plusargs("line_offset=%d", line_offset))
      line_offset = 0;
    u_mc.wb_force[0] = 1;
    cycles(line_offset);
    feed_on = 1;
    fork
      line_feeder();
    join_none
    epoch_update();
    reg_write(TOP_TICK_DIV, 1);
    reg_write(TOP_CTRL, 1);
    cycles(400);

    // Every bank entry that no line reaches starts full
    /* verilator unroll_disable */
    for (int i = 0; i < 64; i++)
      if (!event_bank(i))
        reg_write(part_reg(0, P_BANK + 4 * i), BANK_FULL);
    epoch_update();
    written_at = epoch_total;
    reg_read(part_reg(0, P_BANK + 4 * 63), data);
    tb_check(data[9:0] >= BANK_FULL - 40 && data[20] == 0,
             $sformatf("sc0 BANK_COUNT[63] reads 0x%08h just after it was written", data));

    // Wait past the epoch wrap with no register access to the counters
    waited = 0;
    while (epoch_total < written_at + WRAP_EPOCHS + WRAP_MARGIN && waited < 40) begin
      cycles(2000);
      epoch_update();
      waited++;
    end
    tb_check(epoch_total >= written_at + WRAP_EPOCHS + WRAP_MARGIN,
             $sformatf("sc0 epoch advanced %0d ticks, expected %0d", epoch_total - written_at,
                       WRAP_EPOCHS + WRAP_MARGIN));

    // Every entry has decayed to zero
    checked = 0;
    full    = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 64; i++) begin
      if (event_bank(i))
        continue;
      reg_read(part_reg(0, P_BANK + 4 * i), data);
      checked++;
      if (data != 0) begin
        full++;
        tb_error($sformatf("sc0 BANK_COUNT[%0d] reads 0x%08h after %0d ticks, expected 0", i, data,
                           epoch_total - written_at));
      end
    end
    feed_on = 0;
    cycles(200);
    reg_read(part_reg(0, P_CNT_DROP), data);
    $display("refresh_wrap: %0d lines, %0d ticks after the writes, %0d entries checked, %0d not decayed, CNT_DROP %0d",
             feed_count, epoch_total - written_at, checked, full, data);
    reg_write(TOP_CTRL, 0);
  endtask

  // ==========================================================================
  // Run selection and end of run
  // ==========================================================================

  string test_name;
  int    watchdog_cycles;

  task automatic end_run();
    $display("run %s: %0d core cycles, %0d errors", test_name, clk_count, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #1;
    watchdog_cycles = (test_name == "refresh_wrap") ? 40000 : 120000;
    #(watchdog_cycles * period_ns);
    tb_error($sformatf("watchdog: run %s still going after %0d core cycles", test_name, watchdog_cycles));
    end_run();
  end

  initial begin
    foreach (walk_on[s]) begin
      walk_on[s]    = 0;
      walk_takes[s] = 0;
      walk_ends[s]  = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "walker_ends";
    power_on();
    wait_sweep();
    case (test_name)
      "walker_ends":  test_walker_ends();
      "refresh_wrap": test_refresh_wrap();
      default:        tb_error($sformatf("unknown run %s", test_name));
    endcase
    end_run();
  end

endmodule
