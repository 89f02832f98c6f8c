// ----------------------------------------------------------------------------
// scrb_axi_slave.sv  AXI4-Lite slave in the bus clock domain
// ----------------------------------------------------------------------------

module scrb_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  // Core domain status
  input  logic        core_rst_n,
  input  logic        irq_pending,

  // Register request to the core domain
  output logic        req,
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  input  logic        core_busy,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5C2B_0002;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    DECODE,
    CORE_WAIT,
    CORE_REQUEST,
    RESPOND
  } state_t;

  state_t state;
  state_t state_next;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic awvalid_q;
  logic wvalid_q;
  logic arvalid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awvalid_q <= 1'b0;
      wvalid_q  <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      awvalid_q <= s_axi_awvalid;
      wvalid_q  <= s_axi_wvalid;
      arvalid_q <= s_axi_arvalid;
    end
  end

  // Address and data are taken at the handshake edge, which ends the cycle
  // with a ready high, and are then held as the request to the core.
  logic accepting;
  logic request_clk;
  logic strobe_ok;

  assign accepting = (state == WRITE_ACCEPT) || (state == READ_ACCEPT);

  scrb_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accepting),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (state == WRITE_ACCEPT) begin
      req_addr <= s_axi_awaddr[15:2];
    end else begin
      req_addr <= s_axi_araddr[15:2];
    end
    req_wdata <= s_axi_wdata;
    strobe_ok <= &s_axi_wstrb;
  end

  // Unused byte offset
  logic unused_byte_offset;

  assign unused_byte_offset = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // ==========================================================================
  // Core domain samples
  // ==========================================================================

  // Both clocks come from clk at a fixed phase, so one register suffices.
  // After an AXI reset the core is taken as busy until sampled, because an
  // access handed over before the reset may still be running there.
  logic core_in_reset_q;
  logic core_busy_q;
  logic core_ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_in_reset_q <= 1'b1;
      core_busy_q     <= 1'b1;
      core_ack_q      <= 1'b0;
    end else begin
      core_in_reset_q <= ~core_rst_n;
      core_busy_q     <= core_busy;
      core_ack_q      <= core_ack;
    end
  end

  // ==========================================================================
  // Transaction control
  // ==========================================================================

  logic        local_address;
  logic        respond;
  logic [1:0]  respond_code;
  logic [31:0] respond_data;
  logic        req_next;

  assign local_address = (req_addr[15:3] == '0);

  always_comb begin
    state_next   = state;
    respond      = 1'b0;
    respond_code = OKAY;
    respond_data = '0;
    req_next     = req;

    case (state)
      IDLE: begin
        if (awvalid_q && wvalid_q) begin
          state_next = WRITE_ACCEPT;
        end else if (arvalid_q) begin
          state_next = READ_ACCEPT;
        end
      end

      WRITE_ACCEPT,
      READ_ACCEPT: begin
        state_next = DECODE;
      end

      DECODE: begin
        if (req_write && !strobe_ok) begin
          respond      = 1'b1;
          respond_code = SLVERR;
        end else if (local_address) begin
          respond      = 1'b1;
          respond_data = req_addr[2] ? {31'b0, core_in_reset_q} : ID_VALUE;
        end else if (core_in_reset_q) begin
          respond      = 1'b1;
          respond_code = SLVERR;
        end else begin
          state_next = CORE_WAIT;
        end
      end

      // Four-phase handshake: raise only once the core side is idle
      CORE_WAIT: begin
        if (core_in_reset_q) begin
          respond      = 1'b1;
          respond_code = SLVERR;
        end else if (!core_busy_q) begin
          req_next   = 1'b1;
          state_next = CORE_REQUEST;
        end
      end

      CORE_REQUEST: begin
        if (core_in_reset_q) begin
          respond      = 1'b1;
          respond_code = SLVERR;
          req_next     = 1'b0;
        end else if (core_ack_q) begin
          respond      = 1'b1;
          respond_data = core_rdata;
          req_next     = 1'b0;
        end
      end

      RESPOND: begin
        if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    if (respond) begin
      state_next = RESPOND;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      req           <= 1'b0;
      req_write     <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      state         <= state_next;
      req           <= req_next;
      s_axi_awready <= (state_next == WRITE_ACCEPT);
      s_axi_wready  <= (state_next == WRITE_ACCEPT);
      s_axi_arready <= (state_next == READ_ACCEPT);
      if (state == IDLE) begin
        req_write <= awvalid_q && wvalid_q;
      end
    end
  end

  // ==========================================================================
  // Responses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= OKAY;
    end else begin
      if (respond && req_write) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= respond_code;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      if (respond && !req_write) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp  <= respond_code;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  logic read_data_load;
  logic read_data_clk;

  assign read_data_load = (respond && !req_write) || !rst_n;

  scrb_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_data_load),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!rst_n) begin
      s_axi_rdata <= '0;
    end else begin
      s_axi_rdata <= respond_data;
    end
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_pending;
    end
  end

endmodule
