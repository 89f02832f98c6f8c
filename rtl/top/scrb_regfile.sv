// ----------------------------------------------------------------------------
// scrb_regfile.sv  Core-domain register file and access sequencer
// ----------------------------------------------------------------------------

module scrb_regfile #(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Request from the AXI slave
  input  logic                   req,
  input  logic                   req_write,
  input  logic [15:2]            req_addr,
  input  logic [31:0]            req_wdata,
  output logic                   busy,
  output logic                   ack,
  output logic [31:0]            rdata,

  // Top registers
  output logic                   tick_enable,
  output logic [15:0]            tick_divisor,
  output logic                   irq_pending,

  // Error log
  input  logic [4:0]             log_count,
  input  logic                   log_overflow,
  input  logic [15:0]            log_overflow_count,
  input  logic                   log_head_valid,
  input  logic [33:0]            log_head_addr,
  input  logic [2:0]             log_head_subch,
  input  logic [1:0]             log_head_kind,
  input  logic [3:0]             log_head_device,
  output logic                   log_pop,
  output logic                   log_overflow_clear,
  output logic                   log_overflow_count_clear,

  // Walker registers
  output logic [LANES-1:0]       walker_access,
  output logic                   walker_write,
  output logic [2:0]             walker_index,
  output logic [31:0]            walker_wdata,
  input  logic [LANES-1:0][31:0] walker_rdata,
  input  logic [LANES-1:0]       walker_pass_end,

  // Partition registers
  output logic                   csr_start,
  output logic [2:0]             csr_lane,
  output logic                   csr_write,
  output logic [9:0]             csr_addr,
  output logic [31:0]            csr_wdata,
  input  logic                   csr_done,
  input  logic [31:0]            csr_rdata
);

  // Word offsets of the top registers
  localparam logic [5:0] CTRL               = 6'h02;
  localparam logic [5:0] TICK_DIV           = 6'h03;
  localparam logic [5:0] IRQ_STATUS         = 6'h04;
  localparam logic [5:0] IRQ_ENABLE         = 6'h05;
  localparam logic [5:0] LOG_COUNT          = 6'h06;
  localparam logic [5:0] LOG_OVERFLOW_COUNT = 6'h07;
  localparam logic [5:0] LOG_DATA0          = 6'h08;
  localparam logic [5:0] LOG_DATA1          = 6'h09;
  localparam logic [5:0] LOG_POP            = 6'h0A;
  localparam logic [5:0] PAT_DONE           = 6'h0B;

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    WALKER_WAIT,
    WALKER_READ,
    CSR_WAIT,
    DONE
  } state_t;

  state_t state;

  // ==========================================================================
  // Request capture
  // ==========================================================================

  // The request level is sampled in every cycle, reset included. A request
  // still high when the core leaves reset is then not taken as new.
  logic req_seen;
  logic start;

  always_ff @(posedge clk) begin
    req_seen <= req;
  end

  assign start = rst_n && (state == IDLE) && req && !req_seen;

  logic        access_write;
  logic [15:2] access_addr;
  logic [31:0] access_wdata;
  logic        access_clk;

  scrb_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= req_write;
    access_addr  <= req_addr;
    access_wdata <= req_wdata;
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic       top_page;
  logic       top_register;
  logic       walker_page;
  logic       walker_hit;
  logic [2:0] walker_lane;
  logic       partition_hit;
  logic [5:0] word;

  assign word          = access_addr[7:2];
  assign top_page      = (access_addr[15:8] == 8'h00);
  assign top_register  = top_page && (word <= PAT_DONE);
  assign walker_page   = (access_addr[15:8] == 8'h01);
  assign walker_lane   = access_addr[7:5];
  assign walker_hit    = walker_page && (walker_lane < 3'(LANES));
  assign partition_hit = (access_addr[15:12] != 4'h0) && (access_addr[15:12] <= 4'(LANES));

  assign walker_write  = access_write;
  assign walker_index  = access_addr[4:2];
  assign walker_wdata  = access_wdata;

  assign csr_lane      = 3'(access_addr[15:12] - 4'h1);
  assign csr_write     = access_write;
  assign csr_addr      = access_addr[11:2];
  assign csr_wdata     = access_wdata;
  assign csr_start     = (state == ACCESS) && partition_hit;

  // ==========================================================================
  // Top register writes
  // ==========================================================================

  logic top_write;

  assign top_write = (state == ACCESS) && top_register && access_write;

  assign log_pop                  = top_write && (word == LOG_POP);
  assign log_overflow_clear       = top_write && (word == IRQ_STATUS) && access_wdata[1];
  assign log_overflow_count_clear = top_write && (word == LOG_OVERFLOW_COUNT);

  logic [1:0] irq_enable;
  logic       control_load;
  logic       control_clk;

  assign control_load = (top_write && ((word == CTRL) || (word == TICK_DIV) || (word == IRQ_ENABLE)))
                      || !rst_n;

  scrb_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_load),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      tick_enable  <= 1'b0;
      tick_divisor <= '0;
      irq_enable   <= '0;
    end else begin
      if (word == CTRL) begin
        tick_enable <= access_wdata[0];
      end
      if (word == TICK_DIV) begin
        tick_divisor <= access_wdata[15:0];
      end
      if (word == IRQ_ENABLE) begin
        irq_enable <= access_wdata[1:0];
      end
    end
  end

  // The pass-done enable is clocked ungated, so that no clock gate is added
  // to the tree.
  logic irq_enable_pass_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable_pass_done <= 1'b0;
    end else if (top_write && (word == IRQ_ENABLE)) begin
      irq_enable_pass_done <= access_wdata[2];
    end
  end

  // ==========================================================================
  // Pass done
  // ==========================================================================

  // A set wins over a clear in the same cycle, so that no pass end is lost
  logic [LANES-1:0] pass_done;
  logic [LANES-1:0] pass_done_clear;

  assign pass_done_clear = (top_write && (word == PAT_DONE)) ? access_wdata[LANES-1:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_done <= '0;
    end else begin
      pass_done <= walker_pass_end | (pass_done & ~pass_done_clear);
    end
  end

  // ==========================================================================
  // Top register reads
  // ==========================================================================

  logic [31:0] top_rdata;
  logic [2:0]  irq_status;
  logic [2:0]  irq_mask;

  assign irq_status = {(pass_done != '0), log_overflow, (log_count != '0)};
  assign irq_mask   = {irq_enable_pass_done, irq_enable};

  always_comb begin
    top_rdata = '0;
    case (word)
      CTRL:               top_rdata = {31'b0, tick_enable};
      TICK_DIV:           top_rdata = {16'b0, tick_divisor};
      IRQ_STATUS:         top_rdata = {29'b0, irq_status};
      IRQ_ENABLE:         top_rdata = {29'b0, irq_mask};
      LOG_COUNT:          top_rdata = {27'b0, log_count};
      LOG_OVERFLOW_COUNT: top_rdata = {16'b0, log_overflow_count};
      LOG_DATA0:          top_rdata = log_head_addr[31:0];
      LOG_DATA1:          top_rdata = {log_head_valid, 12'b0, log_head_subch, 2'b0, log_head_kind,
                                       log_head_device, 6'b0, log_head_addr[33:32]};
      PAT_DONE:           top_rdata = {{(32 - LANES){1'b0}}, pass_done};
      default:            top_rdata = '0;
    endcase
    if (!top_register) begin
      top_rdata = '0;
    end
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  // Walker registers are one cycle away and answer one cycle later.
  logic [2:0] target_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      busy          <= 1'b0;
      ack           <= 1'b0;
      walker_access <= '0;
      target_lane   <= '0;
    end else begin
      walker_access <= '0;

      case (state)
        IDLE: begin
          if (start) begin
            state <= ACCESS;
            busy  <= 1'b1;
          end
        end

        ACCESS: begin
          target_lane <= walker_lane;
          if (walker_hit) begin
            state                      <= WALKER_WAIT;
            walker_access[walker_lane] <= 1'b1;
          end else if (partition_hit) begin
            state <= CSR_WAIT;
          end else begin
            state <= DONE;
            ack   <= 1'b1;
          end
        end

        WALKER_WAIT: begin
          state <= WALKER_READ;
        end

        WALKER_READ: begin
          state <= DONE;
          ack   <= 1'b1;
        end

        CSR_WAIT: begin
          if (csr_done) begin
            state <= DONE;
            ack   <= 1'b1;
          end
        end

        DONE: begin
          if (!req) begin
            state <= IDLE;
            busy  <= 1'b0;
            ack   <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic        rdata_load;
  logic [31:0] rdata_next;
  logic        rdata_clk;

  always_comb begin
    rdata_load = 1'b0;
    rdata_next = '0;
    case (state)
      ACCESS: begin
        rdata_load = !walker_hit && !partition_hit;
        rdata_next = top_rdata;
      end
      WALKER_READ: begin
        rdata_load = 1'b1;
        rdata_next = walker_rdata[target_lane];
      end
      CSR_WAIT: begin
        rdata_load = csr_done;
        rdata_next = csr_rdata;
      end
      default: begin
      end
    endcase
  end

  scrb_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= rdata_next;
    end
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_pending <= 1'b0;
    end else begin
      irq_pending <= |(irq_status & irq_mask);
    end
  end

endmodule
