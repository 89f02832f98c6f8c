// ----------------------------------------------------------------------------
// scrb_fourstate_tb.sv  Control outputs known after reset, from X
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

`define LANE_PORTS(n) \
  logic         mc``n``_rd_valid; \
  logic         mc``n``_rd_ready; \
  logic         mc``n``_rd_last; \
  logic         mc``n``_rd_patrol; \
  logic [7:0]   mc``n``_rd_id; \
  logic [33:0]  mc``n``_rd_addr; \
  logic [319:0] mc``n``_rd_data; \
  logic         mc``n``_rsp_valid; \
  logic         mc``n``_rsp_last; \
  logic         mc``n``_rsp_patrol; \
  logic [1:0]   mc``n``_rsp_status; \
  logic [3:0]   mc``n``_rsp_device; \
  logic [7:0]   mc``n``_rsp_id; \
  logic [255:0] mc``n``_rsp_data; \
  logic         mc``n``_wb_valid; \
  logic         mc``n``_wb_ready; \
  logic         mc``n``_wb_last; \
  logic [33:0]  mc``n``_wb_addr; \
  logic [319:0] mc``n``_wb_data; \
  logic         mc``n``_snp_valid; \
  logic [33:0]  mc``n``_snp_addr; \
  logic         mc``n``_pat_valid; \
  logic         mc``n``_pat_ready; \
  logic [33:0]  mc``n``_pat_addr;

`define LANE_IDLE(n) \
  mc``n``_rd_valid  = 1'b0; \
  mc``n``_rd_last   = 1'b0; \
  mc``n``_rd_patrol = 1'b0; \
  mc``n``_rd_id     = '0; \
  mc``n``_rd_addr   = '0; \
  mc``n``_rd_data   = '0; \
  mc``n``_wb_ready  = 1'b1; \
  mc``n``_snp_valid = 1'b0; \
  mc``n``_snp_addr  = '0; \
  mc``n``_pat_ready = 1'b1;

`define LANE_CONTROL(n) \
  {mc``n``_rd_ready, mc``n``_rsp_valid, mc``n``_rsp_last, mc``n``_rsp_status, \
   mc``n``_wb_valid, mc``n``_wb_last, mc``n``_pat_valid}

`define LANE_NAMES(n) \
  `"mc``n``_rd_ready`", `"mc``n``_rsp_valid`", `"mc``n``_rsp_last`", `"mc``n``_rsp_status`", \
  `"mc``n``_wb_valid`", `"mc``n``_wb_last`", `"mc``n``_pat_valid`"

module scrb_fourstate_tb;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk = 1'b0;
  logic        ref_clk = 1'b0;
  logic        rst_n;
  logic        axi_rst_n;
  logic        ref_rst_n;
  logic        axi_clk_out;

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;

  logic        scan_en;
  logic        test_mode;
  logic [51:0] scan_in;
  logic [51:0] scan_out;

  `LANE_PORTS(0)
  `LANE_PORTS(1)
  `LANE_PORTS(2)
  `LANE_PORTS(3)
  `LANE_PORTS(4)
  `LANE_PORTS(5)

  scrb_top dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #0.5 clk = ~clk;

  // The reference clock starts at an odd phase, as it is asynchronous.
  initial begin
    #3.37;
    forever #5 ref_clk = ~ref_clk;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  localparam int LANE_BITS  = 8;
  localparam int NAMES      = 6 * 7 + 11;

  wire [6 * LANE_BITS - 1:0] lane_control = {
    `LANE_CONTROL(5), `LANE_CONTROL(4), `LANE_CONTROL(3),
    `LANE_CONTROL(2), `LANE_CONTROL(1), `LANE_CONTROL(0)
  };

  string names [NAMES] = '{
    `LANE_NAMES(0), `LANE_NAMES(1), `LANE_NAMES(2),
    `LANE_NAMES(3), `LANE_NAMES(4), `LANE_NAMES(5),
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp",
    "s_axi_arready", "s_axi_rvalid", "s_axi_rdata", "s_axi_rresp",
    "irq", "axi_clk_out", "scan_out"
  };

  // One flag per named output, in the order of the names
  function automatic logic [NAMES - 1:0] unknown_outputs();
    logic [NAMES - 1:0] flags;
    flags = '0;
    for (int lane = 0; lane < 6; lane++) begin
      logic [LANE_BITS - 1:0] bits;
      bits = lane_control[lane * LANE_BITS +: LANE_BITS];
      flags[lane * 7 + 0] = $isunknown(bits[7]);
      flags[lane * 7 + 1] = $isunknown(bits[6]);
      flags[lane * 7 + 2] = $isunknown(bits[5]);
      flags[lane * 7 + 3] = $isunknown(bits[4:3]);
      flags[lane * 7 + 4] = $isunknown(bits[2]);
      flags[lane * 7 + 5] = $isunknown(bits[1]);
      flags[lane * 7 + 6] = $isunknown(bits[0]);
    end
    flags[42] = $isunknown(s_axi_awready);
    flags[43] = $isunknown(s_axi_wready);
    flags[44] = $isunknown(s_axi_bvalid);
    flags[45] = $isunknown(s_axi_bresp);
    flags[46] = $isunknown(s_axi_arready);
    flags[47] = $isunknown(s_axi_rvalid);
    flags[48] = $isunknown(s_axi_rdata);
    flags[49] = $isunknown(s_axi_rresp);
    flags[50] = $isunknown(irq);
    flags[51] = $isunknown(axi_clk_out);
    flags[52] = $isunknown(scan_out);
    return flags;
  endfunction

  // ==========================================================================
  // Reset sequence and check
  // ==========================================================================

  // rst_n is high for lead_cycles before its first assertion, so that the
  // divider sees the synchronized reset step from released to asserted.
  // The reset lengths are the specification's minimums. axi_rst_n counts
  // its four axi_clk cycles from the divider's phase, three clk edges after
  // rst_n falls.
  int lead_cycles  = 3;
  int check_cycles = 400;
  string label     = "design";

  logic [NAMES - 1:0] seen_unknown;
  int                 first_cycle [NAMES];
  int                 cycle;

  initial begin
    void'($value$plusargs("lead_cycles=%d", lead_cycles));
    void'($value$plusargs("label=%s", label));

    `LANE_IDLE(0)
    `LANE_IDLE(1)
    `LANE_IDLE(2)
    `LANE_IDLE(3)
    `LANE_IDLE(4)
    `LANE_IDLE(5)
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_awprot  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arprot  = '0;
    s_axi_rready  = 1'b1;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;

    rst_n     = lead_cycles > 0;
    axi_rst_n = lead_cycles > 0;
    ref_rst_n = lead_cycles > 0;
    if (lead_cycles > 0) begin
      repeat (lead_cycles) @(posedge clk);
      @(negedge clk);
      rst_n     = 1'b0;
      axi_rst_n = 1'b0;
      ref_rst_n = 1'b0;
    end
    fork
      begin
        repeat (16) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (3 + 2 * 4) @(negedge clk);
        axi_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge ref_clk);
        @(negedge ref_clk);
        ref_rst_n = 1'b1;
      end
    join

    // Two reference cycles to pass its synchronizer, then the core pipeline
    repeat (2) @(posedge ref_clk);
    repeat (8) @(negedge clk);

    seen_unknown = '0;
    for (cycle = 0; cycle < check_cycles; cycle++) begin
      logic [NAMES - 1:0] flags;
      @(negedge clk);
      flags = unknown_outputs();
      for (int index = 0; index < NAMES; index++) begin
        if (flags[index] && !seen_unknown[index]) begin
          first_cycle[index] = cycle;
        end
      end
      seen_unknown |= flags;
    end

    if (seen_unknown == '0) begin
      $display("ok    fourstate %s: %0d control outputs known for %0d cycles after reset",
               label, NAMES, check_cycles);
    end else begin
      string listing;
      int    count;
      listing = "";
      count   = 0;
      for (int index = 0; index < NAMES; index++) begin
        if (seen_unknown[index]) begin
          count++;
          if (count <= 8) begin
            listing = {listing, " ", names[index], $sformatf("@%0d", first_cycle[index])};
          end
        end
      end
      $display("MISS  fourstate %s: %0d control outputs unknown after reset:%s",
               label, count, listing);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
