// ----------------------------------------------------------------------------
// scrb_csr_slave.sv  Partition register slave
// ----------------------------------------------------------------------------

module scrb_csr_slave (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // Partition port
  input  logic               csr_req_valid,
  input  logic               csr_req_write,
  input  logic [9:0]         csr_req_addr,
  input  logic [31:0]        csr_req_wdata,
  output logic               csr_rsp_valid,
  output logic [31:0]        csr_rsp_rdata,

  // Read-only state
  input  logic               clearing,
  input  logic               wbq_empty,
  input  logic [5:0]         wbq_count,
  input  logic [9:0]         epoch,
  input  logic [19:0]        rd_flags,
  input  logic [19:0][7:0]   rd_counts,
  input  logic [7:0][31:0]   stats,

  // Control registers
  output logic               ctrl_wb_en,
  output logic               ctrl_cnt_en,
  output logic [7:0]         rd_threshold,
  output logic [9:0]         bank_threshold,
  output logic [7:0]         row_threshold,

  // Writes to the counters
  output logic [7:0]         stats_clear,
  output logic [19:0]        rd_flags_clear,
  output logic               rd_count_write,
  output logic [4:0]         rd_count_index,
  output logic [7:0]         rd_count_data,

  // SRAM counters, held until the answer
  output logic               bank_start,
  output logic               row_start,
  output logic               sram_write,
  output logic [7:0]         sram_index,
  output logic [10:0]        bank_wdata,
  output logic [23:0]        row_wdata,
  input  logic               bank_done,
  input  logic [20:0]        bank_rdata,
  input  logic               row_done,
  input  logic [31:0]        row_rdata
);

  localparam logic [9:0] ADDR_CTRL        = 10'h000;
  localparam logic [9:0] ADDR_STATUS      = 10'h001;
  localparam logic [9:0] ADDR_RD_THRESH   = 10'h002;
  localparam logic [9:0] ADDR_BANK_THRESH = 10'h003;
  localparam logic [9:0] ADDR_ROW_THRESH  = 10'h004;
  localparam logic [9:0] ADDR_EPOCH       = 10'h005;
  localparam logic [9:0] ADDR_RD_FLAGS    = 10'h006;

  // ==========================================================================
  // Input port register
  // ==========================================================================

  logic          request;
  logic          request_write;
  logic [9:0]    request_addr;
  logic [31:0]   request_wdata;
  logic          request_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else begin
      request <= csr_req_valid;
    end
  end

  // Held until the next request, which comes only after the answer
  scrb_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (rst || csr_req_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (rst) begin
      request_write <= 1'b0;
      request_addr  <= '0;
      request_wdata <= '0;
    end else begin
      request_write <= csr_req_write;
      request_addr  <= csr_req_addr;
      request_wdata <= csr_req_wdata;
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic          in_stats;
  logic          in_rd_count;
  logic          in_bank;
  logic          in_row;
  logic          in_sram;
  logic          local_write;

  assign in_stats    = request_addr[9:3] == 7'd1;
  assign in_rd_count = request_addr[9:5] == 5'b00010 && request_addr[4:0] < 5'd20;
  assign in_bank     = request_addr[9:6] == 4'b0010;
  assign in_row      = request_addr[9:8] == 2'b01;
  assign in_sram     = in_bank || in_row;
  assign local_write = request && request_write && !in_sram;

  // ==========================================================================
  // Control registers
  // ==========================================================================

  logic          rd_threshold_clk;
  logic          bank_threshold_clk;
  logic          row_threshold_clk;
  logic          write_rd_threshold;
  logic          write_bank_threshold;
  logic          write_row_threshold;

  assign write_rd_threshold   = local_write && request_addr == ADDR_RD_THRESH;
  assign write_bank_threshold = local_write && request_addr == ADDR_BANK_THRESH;
  assign write_row_threshold  = local_write && request_addr == ADDR_ROW_THRESH;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_wb_en  <= 1'b1;
      ctrl_cnt_en <= 1'b1;
    end else if (local_write && request_addr == ADDR_CTRL) begin
      ctrl_wb_en  <= request_wdata[0];
      ctrl_cnt_en <= request_wdata[1];
    end
  end

  scrb_clock_gate u_gate_rd_threshold (
    .clk         (clk),
    .enable      (rst || write_rd_threshold),
    .test_enable (scan_en),
    .gated_clk   (rd_threshold_clk)
  );

  always_ff @(posedge rd_threshold_clk) begin
    if (rst) begin
      rd_threshold <= '0;
    end else begin
      rd_threshold <= request_wdata[7:0];
    end
  end

  scrb_clock_gate u_gate_bank_threshold (
    .clk         (clk),
    .enable      (rst || write_bank_threshold),
    .test_enable (scan_en),
    .gated_clk   (bank_threshold_clk)
  );

  always_ff @(posedge bank_threshold_clk) begin
    if (rst) begin
      bank_threshold <= '0;
    end else begin
      bank_threshold <= request_wdata[9:0];
    end
  end

  scrb_clock_gate u_gate_row_threshold (
    .clk         (clk),
    .enable      (rst || write_row_threshold),
    .test_enable (scan_en),
    .gated_clk   (row_threshold_clk)
  );

  always_ff @(posedge row_threshold_clk) begin
    if (rst) begin
      row_threshold <= '0;
    end else begin
      row_threshold <= request_wdata[7:0];
    end
  end

  // ==========================================================================
  // Writes to the counters
  // ==========================================================================

  for (genvar i = 0; i < 8; i++) begin : g_stats_clear
    assign stats_clear[i] = local_write && in_stats && request_addr[2:0] == 3'(i);
  end

  assign rd_flags_clear = (local_write && request_addr == ADDR_RD_FLAGS) ? request_wdata[19:0] : '0;
  assign rd_count_write = local_write && in_rd_count;
  assign rd_count_index = request_addr[4:0];
  assign rd_count_data  = request_wdata[7:0];

  // During the clearing sweep the slave answers SRAM counters itself
  assign bank_start = request && in_bank && !clearing;
  assign row_start  = request && in_row && !clearing;
  assign sram_write = request_write;
  assign sram_index = request_addr[7:0];
  assign bank_wdata = {request_wdata[20], request_wdata[9:0]};
  assign row_wdata  = {request_wdata[31:16], request_wdata[7:0]};

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0]   local_rdata;

  always_comb begin
    local_rdata = 32'd0;
    if (in_stats) begin
      local_rdata = stats[request_addr[2:0]];
    end else if (in_rd_count) begin
      local_rdata = {24'd0, rd_counts[request_addr[4:0]]};
    end else begin
      case (request_addr)
        ADDR_CTRL:        local_rdata = {30'd0, ctrl_cnt_en, ctrl_wb_en};
        ADDR_STATUS:      local_rdata = {18'd0, wbq_count, 6'd0, wbq_empty, clearing};
        ADDR_RD_THRESH:   local_rdata = {24'd0, rd_threshold};
        ADDR_BANK_THRESH: local_rdata = {22'd0, bank_threshold};
        ADDR_ROW_THRESH:  local_rdata = {24'd0, row_threshold};
        ADDR_EPOCH:       local_rdata = {22'd0, epoch};
        ADDR_RD_FLAGS:    local_rdata = {12'd0, rd_flags};
        default:          local_rdata = 32'd0;
      endcase
    end
  end

  // ==========================================================================
  // Output port register
  // ==========================================================================

  logic          answer_local;
  logic          answer;
  logic [31:0]   answer_rdata;
  logic          answer_clk;

  assign answer_local = request && (!in_sram || clearing);
  assign answer       = answer_local || bank_done || row_done;

  always_comb begin
    if (request_write || (answer_local && in_sram)) begin
      answer_rdata = 32'd0;
    end else if (answer_local) begin
      answer_rdata = local_rdata;
    end else if (bank_done) begin
      answer_rdata = {11'd0, bank_rdata};
    end else begin
      answer_rdata = row_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      csr_rsp_valid <= 1'b0;
    end else begin
      csr_rsp_valid <= answer;
    end
  end

  scrb_clock_gate u_gate_answer (
    .clk         (clk),
    .enable      (rst || answer),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (rst) begin
      csr_rsp_rdata <= '0;
    end else begin
      csr_rsp_rdata <= answer_rdata;
    end
  end

endmodule
