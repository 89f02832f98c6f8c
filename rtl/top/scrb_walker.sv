// ----------------------------------------------------------------------------
// scrb_walker.sv  Patrol address walker for one subchannel
// ----------------------------------------------------------------------------

module scrb_walker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Register access
  input  logic        access,
  input  logic        access_write,
  input  logic [2:0]  access_index,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  // Patrol offers to the partition
  output logic        walk_valid,
  input  logic        walk_ready,
  output logic [33:0] walk_addr,

  // End of a pass
  output logic        pass_end
);

  localparam logic [2:0] PAT_CTRL     = 3'd0;
  localparam logic [2:0] PAT_INTERVAL = 3'd1;
  localparam logic [2:0] PAT_START_LO = 3'd2;
  localparam logic [2:0] PAT_START_HI = 3'd3;
  localparam logic [2:0] PAT_END_LO   = 3'd4;
  localparam logic [2:0] PAT_END_HI   = 3'd5;
  localparam logic [2:0] PAT_CUR_LO   = 3'd6;
  localparam logic [2:0] PAT_CUR_HI   = 3'd7;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic        enable;
  logic [15:0] interval;
  logic [33:0] start_addr;
  logic [33:0] end_addr;
  logic        write;
  logic        config_clk;

  assign write = access && access_write;

  scrb_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      enable     <= 1'b0;
      interval   <= '0;
      start_addr <= '0;
      end_addr   <= '0;
    end else begin
      case (access_index)
        PAT_CTRL:     enable            <= access_wdata[0];
        PAT_INTERVAL: interval          <= access_wdata[15:0];
        PAT_START_LO: start_addr[31:0]  <= access_wdata;
        PAT_START_HI: start_addr[33:32] <= access_wdata[1:0];
        PAT_END_LO:   end_addr[31:0]    <= access_wdata;
        PAT_END_HI:   end_addr[33:32]   <= access_wdata[1:0];
        default: begin
        end
      endcase
    end
  end

  logic enable_rise;
  logic enable_fall;

  assign enable_rise = write && (access_index == PAT_CTRL) && access_wdata[0] && !enable;
  assign enable_fall = write && (access_index == PAT_CTRL) && !access_wdata[0] && enable;

  // ==========================================================================
  // Address
  // ==========================================================================

  logic        accepted;
  logic        at_end;
  logic [33:0] next_addr;
  logic        address_load;
  logic        address_clk;

  assign accepted  = walk_valid && walk_ready;
  assign at_end    = (walk_addr >= end_addr);
  assign next_addr = at_end ? start_addr : walk_addr + 34'd1;

  assign address_load = enable_rise || accepted || !rst_n;

  scrb_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (!rst_n) begin
      walk_addr <= '0;
    end else if (accepted) begin
      walk_addr <= next_addr;
    end else begin
      walk_addr <= start_addr;
    end
  end

  // ==========================================================================
  // Pass end
  // ==========================================================================

  // Ungated, so that no clock gate is added to the tree
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_end <= 1'b0;
    end else begin
      pass_end <= accepted && at_end;
    end
  end

  // ==========================================================================
  // Interval and offer
  // ==========================================================================

  // An interval of n places the next offer n cycles after the cycle of the
  // acceptance or of the enabling write. Intervals 0 and 1 offer back to
  // back.
  logic [15:0] interval_left;
  logic        wait_start;
  logic        short_interval;

  assign wait_start     = enable_rise || (accepted && !enable_fall);
  assign short_interval = (interval <= 16'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid    <= 1'b0;
      interval_left <= '0;
    end else if (enable_fall) begin
      walk_valid    <= 1'b0;
      interval_left <= '0;
    end else if (wait_start) begin
      walk_valid    <= short_interval;
      interval_left <= short_interval ? 16'd0 : interval - 16'd1;
    end else if (interval_left != '0) begin
      walk_valid    <= (interval_left == 16'd1);
      interval_left <= interval_left - 16'd1;
    end
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================

  logic read_clk;

  scrb_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      access_rdata <= '0;
    end else begin
      case (access_index)
        PAT_CTRL:     access_rdata <= {31'b0, enable};
        PAT_INTERVAL: access_rdata <= {16'b0, interval};
        PAT_START_LO: access_rdata <= start_addr[31:0];
        PAT_START_HI: access_rdata <= {30'b0, start_addr[33:32]};
        PAT_END_LO:   access_rdata <= end_addr[31:0];
        PAT_END_HI:   access_rdata <= {30'b0, end_addr[33:32]};
        PAT_CUR_LO:   access_rdata <= walk_addr[31:0];
        PAT_CUR_HI:   access_rdata <= {30'b0, walk_addr[33:32]};
      endcase
    end
  end

endmodule
