// ----------------------------------------------------------------------------
// scrb_dec.sv  Read-return decoder pipeline
// ----------------------------------------------------------------------------

module scrb_dec
  import scrb_rs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          rst,
  input  logic                          scan_en,

  // Read return
  input  logic                          rd_valid,
  output logic                          rd_ready,
  input  logic                          rd_last,
  input  logic                          rd_patrol,
  input  logic [7:0]                    rd_id,
  input  logic [33:0]                   rd_addr,
  input  logic [RS_HALF_BITS-1:0]       rd_data,

  // Corrected return
  output logic                          rsp_valid,
  output logic                          rsp_last,
  output logic                          rsp_patrol,
  output logic [1:0]                    rsp_status,
  output logic [RS_DEVICE_BITS-1:0]     rsp_device,
  output logic [7:0]                    rsp_id,
  output logic [RS_DATA_BITS-1:0]       rsp_data,

  // Line result
  output logic                          line_valid,
  output logic [1:0]                    line_status,
  output logic [RS_DEVICE_BITS-1:0]     line_device,
  output logic [33:0]                   line_addr,

  // Stage addresses for the snoop
  output logic [3:0]                    stage_valid,
  output logic [3:0][33:0]              stage_addr,
  output logic                          record_valid,
  output logic [33:0]                   record_addr,

  // Kills from the snoop, one per stage and the record
  input  logic [3:0]                    stage_kill,
  input  logic                          record_kill,

  // Queue handshake in P3
  input  logic                          reserve_grant,
  output logic                          first_pass,
  output logic                          second_pass,
  output logic                          line_corrected,
  output logic                          line_reserved,
  output logic                          line_killed,
  output logic [33:0]                   pass_addr
);

  // ==========================================================================
  // P0 input port register
  // ==========================================================================

  logic                      ready_stage;
  logic                      rd_accept;
  logic                      p0_gated_clk;
  logic                      p0_valid;
  logic                      p0_last;
  logic                      p0_patrol;
  logic [7:0]                p0_id;
  logic [33:0]               p0_addr;
  logic [RS_HALF_BITS-1:0]   p0_data;

  // Ready has its own copy of the two-stage partition reset pipeline. It
  // equals !rst in every cycle, so no transfer is taken while the pipeline
  // is in reset, and the port is not loaded by the reset tree.
  always_ff @(posedge clk) begin
    ready_stage <= rst_n;
    rd_ready    <= ready_stage;
  end

  assign rd_accept = rd_valid && rd_ready;

  scrb_clock_gate u_gate_p0 (
    .clk         (clk),
    .enable      (rd_accept),
    .test_enable (scan_en),
    .gated_clk   (p0_gated_clk)
  );

  always_ff @(posedge p0_gated_clk) begin
    p0_last   <= rd_last;
    p0_patrol <= rd_patrol;
    p0_id     <= rd_id;
    p0_addr   <= rd_addr;
    p0_data   <= rd_data;
  end

  // ==========================================================================
  // P1 syndromes
  // ==========================================================================

  logic [RS_DATA_BITS-1:0]           p0_raw_data;
  logic [RS_CODEWORDS-1:0][7:0]      p0_syndrome0;
  logic [RS_CODEWORDS-1:0][7:0]      p0_syndrome1;
  logic                              p1_gated_clk;
  logic                              p1_valid;
  logic                              p1_kill;
  logic                              p1_last;
  logic                              p1_patrol;
  logic [7:0]                        p1_id;
  logic [33:0]                       p1_addr;
  logic [RS_DATA_BITS-1:0]           p1_raw_data;
  logic [RS_CODEWORDS-1:0][7:0]      p1_syndrome0;
  logic [RS_CODEWORDS-1:0][7:0]      p1_syndrome1;

  scrb_rs_syndrome u_syndrome (
    .half_data (p0_data),
    .raw_data  (p0_raw_data),
    .syndrome0 (p0_syndrome0),
    .syndrome1 (p0_syndrome1)
  );

  scrb_clock_gate u_gate_p1 (
    .clk         (clk),
    .enable      (p0_valid),
    .test_enable (scan_en),
    .gated_clk   (p1_gated_clk)
  );

  always_ff @(posedge p1_gated_clk) begin
    p1_last      <= p0_last;
    p1_patrol    <= p0_patrol;
    p1_id        <= p0_id;
    p1_addr      <= p0_addr;
    p1_raw_data  <= p0_raw_data;
    p1_syndrome0 <= p0_syndrome0;
    p1_syndrome1 <= p0_syndrome1;
  end

  // ==========================================================================
  // P2 locator
  // ==========================================================================

  rs_verdict_t [RS_CODEWORDS-1:0]    p1_verdict;
  logic                              p2_gated_clk;
  logic                              p2_valid;
  logic                              p2_kill;
  logic                              p2_last;
  logic                              p2_patrol;
  logic [7:0]                        p2_id;
  logic [33:0]                       p2_addr;
  logic [RS_DATA_BITS-1:0]           p2_raw_data;
  logic [RS_CODEWORDS-1:0][7:0]      p2_syndrome0;
  rs_verdict_t [RS_CODEWORDS-1:0]    p2_verdict;

  scrb_rs_locate u_locate (
    .syndrome0 (p1_syndrome0),
    .syndrome1 (p1_syndrome1),
    .verdict   (p1_verdict)
  );

  scrb_clock_gate u_gate_p2 (
    .clk         (clk),
    .enable      (p1_valid),
    .test_enable (scan_en),
    .gated_clk   (p2_gated_clk)
  );

  always_ff @(posedge p2_gated_clk) begin
    p2_last      <= p1_last;
    p2_patrol    <= p1_patrol;
    p2_id        <= p1_id;
    p2_addr      <= p1_addr;
    p2_raw_data  <= p1_raw_data;
    p2_syndrome0 <= p1_syndrome0;
    p2_verdict   <= p1_verdict;
  end

  // ==========================================================================
  // P3 half verdict
  // ==========================================================================

  // The data is corrected between the P3 and P4 registers, where there is
  // slack to spare. P3 therefore holds the raw data and S0 in place of the
  // corrected data.
  rs_status_e                        p2_half_status;
  logic [RS_DEVICE_BITS-1:0]         p2_half_device;
  logic                              p3_gated_clk;
  logic                              p3_valid;
  logic                              p3_kill;
  logic                              p3_last;
  logic                              p3_patrol;
  logic [7:0]                        p3_id;
  logic [33:0]                       p3_addr;
  rs_status_e                        p3_half_status;
  logic [RS_DEVICE_BITS-1:0]         p3_half_device;
  logic [RS_DATA_BITS-1:0]           p3_raw_data;
  logic [RS_CODEWORDS-1:0][7:0]      p3_syndrome0;
  logic [RS_DATA_BITS-1:0]           p3_corrected_data;

  scrb_clock_gate u_gate_p3 (
    .clk         (clk),
    .enable      (p2_valid),
    .test_enable (scan_en),
    .gated_clk   (p3_gated_clk)
  );

  always_ff @(posedge p3_gated_clk) begin
    p3_last        <= p2_last;
    p3_patrol      <= p2_patrol;
    p3_id          <= p2_id;
    p3_addr        <= p2_addr;
    p3_half_status <= p2_half_status;
    p3_half_device <= p2_half_device;
    p3_raw_data    <= p2_raw_data;
    p3_syndrome0   <= p2_syndrome0;
  end

  scrb_rs_correct u_correct (
    .verdict        (p2_verdict),
    .half_status    (p2_half_status),
    .half_device    (p2_half_device),
    .repair_status  (p3_half_status),
    .repair_device  (p3_half_device),
    .syndrome0      (p3_syndrome0),
    .raw_data       (p3_raw_data),
    .corrected_data (p3_corrected_data)
  );

  // ==========================================================================
  // Valid and kill bits
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      p0_valid <= 1'b0;
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end else begin
      p0_valid <= rd_accept;
      p1_valid <= p0_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_kill <= stage_kill[0];
    p2_kill <= p1_kill || stage_kill[1];
    p3_kill <= p2_kill || stage_kill[2];
  end

  assign stage_valid = {p3_valid, p2_valid, p1_valid, p0_valid};
  assign stage_addr  = {p3_addr, p2_addr, p1_addr, p0_addr};

  // ==========================================================================
  // First-half record
  // ==========================================================================

  logic                          record_load;
  logic                          record_gated_clk;
  logic                          record_kill_bit;
  logic                          record_reserved;
  rs_status_e                    record_status;
  logic [RS_DEVICE_BITS-1:0]     record_device;

  assign record_load = p3_valid && !p3_last;

  scrb_clock_gate u_gate_record (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (record_gated_clk)
  );

  always_ff @(posedge record_gated_clk) begin
    record_addr   <= p3_addr;
    record_status <= p3_half_status;
    record_device <= p3_half_device;
  end

  // A first half replaces the record, a second half consumes it
  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid    <= 1'b0;
      record_kill_bit <= 1'b0;
      record_reserved <= 1'b0;
    end else if (record_load) begin
      record_valid    <= 1'b1;
      record_kill_bit <= p3_kill || stage_kill[3];
      record_reserved <= reserve_grant;
    end else if (p3_valid) begin
      record_valid    <= 1'b0;
      record_kill_bit <= 1'b0;
      record_reserved <= 1'b0;
    end else begin
      record_kill_bit <= record_kill_bit || record_kill;
    end
  end

  // ==========================================================================
  // Line verdict
  // ==========================================================================

  logic                          record_hit;
  rs_status_e                    merged_status;
  logic [RS_DEVICE_BITS-1:0]     merged_device;
  rs_status_e                    line_verdict;
  logic [RS_DEVICE_BITS-1:0]     line_verdict_device;

  assign record_hit = record_valid && (record_addr == p3_addr);

  scrb_rs_merge u_merge (
    .first_status  (record_status),
    .first_device  (record_device),
    .second_status (p3_half_status),
    .second_device (p3_half_device),
    .line_status   (merged_status),
    .line_device   (merged_device)
  );

  // A second half without its own first half is uncorrectable
  always_comb begin
    if (record_hit) begin
      line_verdict        = merged_status;
      line_verdict_device = merged_device;
    end else begin
      line_verdict        = RS_UNCORRECTABLE;
      line_verdict_device = '0;
    end
  end

  // ==========================================================================
  // Queue handshake
  // ==========================================================================

  // The queue adds the kills of this cycle to line_killed
  assign first_pass     = p3_valid && !p3_last;
  assign second_pass    = p3_valid && p3_last;
  assign line_corrected = (line_verdict == RS_CORRECTED);
  assign line_reserved  = record_hit && record_reserved;
  assign line_killed    = (record_hit && record_kill_bit) || p3_kill;
  assign pass_addr      = p3_addr;

  // ==========================================================================
  // P4 correction and output port register
  // ==========================================================================

  logic                          p4_gated_clk;

  scrb_clock_gate u_gate_p4 (
    .clk         (clk),
    .enable      (p3_valid),
    .test_enable (scan_en),
    .gated_clk   (p4_gated_clk)
  );

  always_ff @(posedge p4_gated_clk) begin
    rsp_data  <= p3_corrected_data;
    line_addr <= p3_addr;
  end

  // Short fields are reset so that no status output is unknown
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid  <= 1'b0;
      rsp_last   <= 1'b0;
      rsp_patrol <= 1'b0;
      rsp_status <= RS_CLEAN;
      rsp_device <= '0;
      rsp_id     <= '0;
    end else begin
      rsp_valid <= p3_valid;
      if (p3_valid) begin
        rsp_last   <= p3_last;
        rsp_patrol <= p3_patrol;
        rsp_id     <= p3_id;
        if (p3_last) begin
          rsp_status <= line_verdict;
          rsp_device <= line_verdict_device;
        end else begin
          rsp_status <= p3_half_status;
          rsp_device <= p3_half_device;
        end
      end
    end
  end

  assign line_valid  = rsp_valid && rsp_last;
  assign line_status = rsp_status;
  assign line_device = rsp_device;

endmodule
