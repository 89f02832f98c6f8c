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
  logic [33:0] end_next;
  logic        write;
  logic        config_clk;

  assign write = access && access_write;

  assign end_next[31:0]  = (write && access_index == PAT_END_LO) ? access_wdata : end_addr[31:0];
  assign end_next[33:32] = (write && access_index == PAT_END_HI) ? access_wdata[1:0] : end_addr[33:32];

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
        default: begin
        end
      endcase
      end_addr <= end_next;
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
  logic        low_ones;
  logic        middle_ones;
  logic [33:0] step_addr;
  logic [33:0] next_addr;
  logic        address_load;
  logic        address_clk;

  assign accepted  = walk_valid && walk_ready;
  assign step_addr = {walk_addr[33:23] + 11'(low_ones && middle_ones),
                      walk_addr[22:12] + 11'(low_ones),
                      walk_addr[11:0] + 12'd1};
  assign next_addr = at_end ? start_addr : step_addr;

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
  // End flag
  // ==========================================================================

  // at_end holds walk_addr >= end_addr. It is registered and computed a cycle
  // ahead for each address that the walker can load next, against END as this
  // cycle's write leaves it, so that a write to END takes effect at the same
  // offer as a compare of the registers would.
  logic start_at_end;
  logic walk_at_end;
  logic step_at_end;
  logic at_end_next;

  // Balanced tree, because a ripple compare is too deep for the period
  function automatic logic at_or_above(input logic [33:0] value, input logic [33:0] limit);
    logic [33:0] greater;
    logic [33:0] equal;
    int          count;
    greater = value & ~limit;
    equal   = value ~^ limit;
    count   = 34;
    for (int level = 0; level < 6; level++) begin
      for (int index = 0; index < 17; index++) begin
        if (2 * index + 1 < count) begin
          greater[index] = greater[2 * index + 1] | (equal[2 * index + 1] & greater[2 * index]);
          equal[index]   = equal[2 * index + 1] & equal[2 * index];
        end else if (2 * index < count) begin
          greater[index] = greater[2 * index];
          equal[index]   = equal[2 * index];
        end
      end
      count = (count + 1) / 2;
    end
    return greater[0] | equal[0];
  endfunction

  // value + 1 == limit without a carry chain: bit i of value ^ limit must be
  // the carry into bit i.
  function automatic logic follows(input logic [33:0] value, input logic [33:0] limit);
    logic [33:0] carry;
    carry = value ^ limit;
    return carry[0] && (carry[33:1] == (value[32:0] & carry[32:0]));
  endfunction

  assign start_at_end = at_or_above(start_addr, end_next);
  assign walk_at_end  = at_or_above(walk_addr, end_next);

  // walk_addr is below END whenever the walker steps, so walk_addr + 1 cannot
  // wrap, and it reaches END exactly when walk_addr already has or is one short.
  assign step_at_end  = walk_at_end || follows(walk_addr, end_next);

  always_comb begin
    if (accepted) begin
      at_end_next = at_end ? start_at_end : step_at_end;
    end else if (enable_rise) begin
      at_end_next = start_at_end;
    end else begin
      at_end_next = walk_at_end;
    end
  end

  // Ungated, so that it follows every write to END
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_end <= 1'b1;
    end else begin
      at_end <= at_end_next;
    end
  end

  // ==========================================================================
  // Step carry
  // ==========================================================================

  // low_ones and middle_ones hold &walk_addr[11:0] and &walk_addr[22:12], the
  // carries of a step into the upper groups. They are computed a cycle ahead,
  // so that a step adds three short groups side by side.
  logic load_start;
  logic low_ones_next;
  logic middle_ones_next;

  assign load_start = accepted ? at_end : enable_rise;

  always_comb begin
    if (accepted && !at_end) begin
      low_ones_next    = walk_addr[11:0] == 12'hffe;
      middle_ones_next = (&walk_addr[11:0]) ? walk_addr[22:12] == 11'h7fe : &walk_addr[22:12];
    end else if (load_start) begin
      low_ones_next    = &start_addr[11:0];
      middle_ones_next = &start_addr[22:12];
    end else begin
      low_ones_next    = &walk_addr[11:0];
      middle_ones_next = &walk_addr[22:12];
    end
  end

  // Ungated like at_end. The hold branch keeps them equal to walk_addr's
  // groups whatever state they start in.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_ones    <= 1'b0;
      middle_ones <= 1'b0;
    end else begin
      low_ones    <= low_ones_next;
      middle_ones <= middle_ones_next;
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
