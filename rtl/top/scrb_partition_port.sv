// ----------------------------------------------------------------------------
// scrb_partition_port.sv  Top-side registers of one partition's north ports
// ----------------------------------------------------------------------------

module scrb_partition_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Register bus from the master
  input  logic        master_req_valid,
  input  logic        master_req_write,
  input  logic [9:0]  master_req_addr,
  input  logic [31:0] master_req_wdata,
  output logic        master_rsp_valid,
  output logic [31:0] master_rsp_rdata,

  // Events to the log
  output logic        log_evt_valid,
  input  logic        log_evt_take,
  output logic [1:0]  log_evt_kind,
  output logic [3:0]  log_evt_device,
  output logic [33:0] log_evt_addr,

  // Tick from the divisor
  input  logic        tick_in,

  // Partition pins
  output logic        csr_req_valid,
  output logic        csr_req_write,
  output logic [9:0]  csr_req_addr,
  output logic [31:0] csr_req_wdata,
  input  logic        csr_rsp_valid,
  input  logic [31:0] csr_rsp_rdata,
  input  logic        evt_valid,
  output logic        evt_ready,
  input  logic [1:0]  evt_kind,
  input  logic [3:0]  evt_device,
  input  logic [33:0] evt_addr,
  output logic        tick
);

  // ==========================================================================
  // Register request, pipeline and port stages
  // ==========================================================================

  logic        pipe_req_valid;
  logic        pipe_req_write;
  logic [9:0]  pipe_req_addr;
  logic [31:0] pipe_req_wdata;
  logic        pipe_req_clk;
  logic        port_req_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_req_valid <= 1'b0;
      csr_req_valid  <= 1'b0;
    end else begin
      pipe_req_valid <= master_req_valid;
      csr_req_valid  <= pipe_req_valid;
    end
  end

  scrb_clock_gate u_pipe_req_gate (
    .clk         (clk),
    .enable      (master_req_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_req_clk)
  );

  always_ff @(posedge pipe_req_clk) begin
    if (!rst_n) begin
      pipe_req_write <= 1'b0;
      pipe_req_addr  <= '0;
      pipe_req_wdata <= '0;
    end else begin
      pipe_req_write <= master_req_write;
      pipe_req_addr  <= master_req_addr;
      pipe_req_wdata <= master_req_wdata;
    end
  end

  scrb_clock_gate u_port_req_gate (
    .clk         (clk),
    .enable      (pipe_req_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_req_clk)
  );

  always_ff @(posedge port_req_clk) begin
    if (!rst_n) begin
      csr_req_write <= 1'b0;
      csr_req_addr  <= '0;
      csr_req_wdata <= '0;
    end else begin
      csr_req_write <= pipe_req_write;
      csr_req_addr  <= pipe_req_addr;
      csr_req_wdata <= pipe_req_wdata;
    end
  end

  // ==========================================================================
  // Register response, port and pipeline stages
  // ==========================================================================

  logic        port_rsp_valid;
  logic [31:0] port_rsp_rdata;
  logic        port_rsp_clk;
  logic        pipe_rsp_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_rsp_valid   <= 1'b0;
      master_rsp_valid <= 1'b0;
    end else begin
      port_rsp_valid   <= csr_rsp_valid;
      master_rsp_valid <= port_rsp_valid;
    end
  end

  scrb_clock_gate u_port_rsp_gate (
    .clk         (clk),
    .enable      (csr_rsp_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_rsp_clk)
  );

  always_ff @(posedge port_rsp_clk) begin
    if (!rst_n) begin
      port_rsp_rdata <= '0;
    end else begin
      port_rsp_rdata <= csr_rsp_rdata;
    end
  end

  scrb_clock_gate u_pipe_rsp_gate (
    .clk         (clk),
    .enable      (port_rsp_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_rsp_clk)
  );

  always_ff @(posedge pipe_rsp_clk) begin
    if (!rst_n) begin
      master_rsp_rdata <= '0;
    end else begin
      master_rsp_rdata <= port_rsp_rdata;
    end
  end

  // ==========================================================================
  // Events, port and pipeline slices
  // ==========================================================================

  logic        port_evt_valid;
  logic        port_evt_ready;
  logic [39:0] port_evt_data;

  scrb_evt_slice #(
    .WIDTH (40)
  ) u_port_evt (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (evt_valid),
    .in_ready  (evt_ready),
    .in_data   ({evt_kind, evt_device, evt_addr}),
    .out_valid (port_evt_valid),
    .out_ready (port_evt_ready),
    .out_data  (port_evt_data)
  );

  scrb_evt_slice #(
    .WIDTH (40)
  ) u_pipe_evt (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (port_evt_valid),
    .in_ready  (port_evt_ready),
    .in_data   (port_evt_data),
    .out_valid (log_evt_valid),
    .out_ready (log_evt_take),
    .out_data  ({log_evt_kind, log_evt_device, log_evt_addr})
  );

  // ==========================================================================
  // Tick
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick <= 1'b0;
    end else begin
      tick <= tick_in;
    end
  end

endmodule
