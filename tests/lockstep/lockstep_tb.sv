// ----------------------------------------------------------------------------
// lockstep_tb.sv  Random traffic and register writes in their landing cycles
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

`define LOCKSTEP_LANE(n) \
    .mc``n``_rd_valid   (rd_valid[n]),   \
    .mc``n``_rd_ready   (rd_ready[n]),   \
    .mc``n``_rd_last    (rd_last[n]),    \
    .mc``n``_rd_patrol  (rd_patrol[n]),  \
    .mc``n``_rd_id      (rd_id[n]),      \
    .mc``n``_rd_addr    (rd_addr[n]),    \
    .mc``n``_rd_data    (rd_data[n]),    \
    .mc``n``_rsp_valid  (rsp_valid[n]),  \
    .mc``n``_rsp_last   (rsp_last[n]),   \
    .mc``n``_rsp_patrol (rsp_patrol[n]), \
    .mc``n``_rsp_status (rsp_status[n]), \
    .mc``n``_rsp_device (rsp_device[n]), \
    .mc``n``_rsp_id     (rsp_id[n]),     \
    .mc``n``_rsp_data   (rsp_data[n]),   \
    .mc``n``_wb_valid   (wb_valid[n]),   \
    .mc``n``_wb_ready   (wb_ready[n]),   \
    .mc``n``_wb_last    (wb_last[n]),    \
    .mc``n``_wb_addr    (wb_addr[n]),    \
    .mc``n``_wb_data    (wb_data[n]),    \
    .mc``n``_snp_valid  (snp_valid[n]),  \
    .mc``n``_snp_addr   (snp_addr[n]),   \
    .mc``n``_pat_valid  (pat_valid[n]),  \
    .mc``n``_pat_ready  (pat_ready[n]),  \
    .mc``n``_pat_addr   (pat_addr[n])

`define LOCKSTEP_PEEK_PARTITION(n) \
    assign rd_increment_seen[n] = dut.u_reference.u_subch``n``.u_mgmt.rd_increment;                    \
    assign rd_index_seen[n]     = dut.u_reference.u_subch``n``.u_mgmt.rd_index;                        \
    assign bank_fetch_seen[n]   = dut.u_reference.u_subch``n``.u_mgmt.u_cnt_bank.fetch_event;          \
    assign row_fetch_seen[n]    = dut.u_reference.u_subch``n``.u_mgmt.u_cnt_row.fetch_event;           \
    assign partition_landing[n][W_RD_THRESH]   = dut.u_reference.u_subch``n``.u_mgmt.u_csr.write_rd_threshold;   \
    assign partition_landing[n][W_BANK_THRESH] = dut.u_reference.u_subch``n``.u_mgmt.u_csr.write_bank_threshold; \
    assign partition_landing[n][W_ROW_THRESH]  = dut.u_reference.u_subch``n``.u_mgmt.u_csr.write_row_threshold;  \
    assign partition_landing[n][W_RD_COUNT]    = dut.u_reference.u_subch``n``.u_mgmt.rd_count_write;             \
    assign partition_landing[n][W_RD_FLAGS]    = dut.u_reference.u_subch``n``.u_mgmt.rd_flags_clear != '0

module lockstep_tb;

  import scrb_ref_pkg::*;

  localparam int NS = SUBCHANNELS;

  // ==========================================================================
  // Register map
  // ==========================================================================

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

  localparam int P_CTRL        = 'h000;
  localparam int P_STATUS      = 'h004;
  localparam int P_RD_THRESH   = 'h008;
  localparam int P_BANK_THRESH = 'h00C;
  localparam int P_ROW_THRESH  = 'h010;
  localparam int P_RD_FLAGS    = 'h018;
  localparam int P_WB_DONE     = 'h02C;
  localparam int P_WB_KILLED   = 'h034;
  localparam int P_CNT_DROP    = 'h038;
  localparam int P_RD_COUNT    = 'h100;
  localparam int P_BANK        = 'h200;
  localparam int P_ROW         = 'h400;
  localparam int P_STATISTICS  = 'h020;
  localparam int P_COPIES      = 'h820;

  function automatic logic [15:0] pat_reg(int n, int offset);
    return 16'(32'h0100 + 32'h20 * n + offset);
  endfunction

  function automatic logic [15:0] part_reg(int n, int offset);
    return 16'(32'h1000 * (n + 1) + offset);
  endfunction

  // ==========================================================================
  // Landing coverage
  // ==========================================================================

  // Writes whose landing cycle is measured
  localparam int W_END         = 0;
  localparam int W_START       = 1;
  localparam int W_CTRL        = 2;
  localparam int W_INTERVAL    = 3;
  localparam int W_DONE        = 4;
  localparam int W_RD_THRESH   = 5;
  localparam int W_RD_COUNT    = 6;
  localparam int W_RD_FLAGS    = 7;
  localparam int W_BANK_THRESH = 8;
  localparam int W_ROW_THRESH  = 9;
  localparam int W_SNOOP       = 10;
  localparam int KINDS         = 11;

  // Events that they land against
  localparam int E_OFFER       = 0;
  localparam int E_TAKE        = 1;
  localparam int E_PASS_END    = 2;
  localparam int E_INCREMENT   = 3;
  localparam int E_BANK_FETCH  = 4;
  localparam int E_ROW_FETCH   = 5;
  localparam int E_COMMIT      = 6;
  localparam int EVENTS        = 7;

  localparam int SPAN          = 3;

  string kind_name  [KINDS]  = '{"PAT_END", "PAT_START", "PAT_CTRL", "PAT_INTERVAL", "PAT_DONE",
                                 "RD_THRESH", "RD_COUNT", "RD_FLAGS", "BANK_THRESH", "ROW_THRESH",
                                 "snoop"};
  string event_name [EVENTS] = '{"offer", "taken offer", "pass end", "increment", "bank fetch",
                                 "row fetch", "planned commit"};

  int unsigned hits [KINDS][EVENTS][2*SPAN+1];

  // Tables that every run must fill
  function automatic bit required(int kind, int event_kind);
    case (kind)
      W_END, W_START, W_CTRL:                return event_kind <= E_PASS_END;
      W_INTERVAL:                            return event_kind <= E_TAKE;
      W_DONE:                                return event_kind == E_PASS_END;
      W_RD_THRESH, W_RD_COUNT, W_RD_FLAGS:   return event_kind == E_INCREMENT;
      W_BANK_THRESH:                         return event_kind == E_BANK_FETCH;
      W_ROW_THRESH:                          return event_kind == E_ROW_FETCH;
      default:                               return event_kind == E_COMMIT;
    endcase
  endfunction

  // d is the landing cycle less the event cycle
  function automatic void hit(int kind, int event_kind, longint landing, longint event_cycle);
    longint d;
    d = landing - event_cycle;
    if (d >= -SPAN && d <= SPAN)
      hits[kind][event_kind][d + SPAN]++;
  endfunction

  // First empty bin of a kind's required tables, as an offset, or a value
  // above SPAN when all are filled
  function automatic int empty_bin(int kind, output int event_kind);
    for (int e = 0; e < EVENTS; e++) begin
      if (!required(kind, e))
        continue;
      for (int d = 0; d <= 2 * SPAN; d++) begin
        if (hits[kind][e][d] == 0) begin
          event_kind = e;
          return d - SPAN;
        end
      end
    end
    event_kind = -1;
    return SPAN + 1;
  endfunction

  localparam int REFILLS = 12;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real    period_ns;
  logic   clk       = 0;
  logic   ref_clk   = 0;
  logic   rst_n     = 0;
  logic   axi_rst_n = 0;
  logic   ref_rst_n = 0;
  longint cycle     = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #2.71;
    forever begin
      ref_clk = ~ref_clk;
      #5.0;
    end
  end

  // Readers at the rising edge see the number of the cycle that ends there
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_cycle(input longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  // ==========================================================================
  // Ports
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
  logic         s_axi_awvalid = 0;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr  = 0;
  logic [2:0]   s_axi_awprot  = 0;
  logic         s_axi_wvalid  = 0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata   = 0;
  logic [3:0]   s_axi_wstrb   = 0;
  logic         s_axi_bvalid;
  logic         s_axi_bready  = 0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 0;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr  = 0;
  logic [2:0]   s_axi_arprot  = 0;
  logic         s_axi_rvalid;
  logic         s_axi_rready  = 0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [51:0]  scan_out;

  // ==========================================================================
  // Design
  // ==========================================================================

  scrb_top dut (
    .clk           (clk),
    .ref_clk       (ref_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .ref_rst_n     (ref_rst_n),
    .axi_clk_out   (axi_clk_out),
    .irq           (irq),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (52'd0),
    .scan_out      (scan_out),
    `LOCKSTEP_LANE(0),
    `LOCKSTEP_LANE(1),
    `LOCKSTEP_LANE(2),
    `LOCKSTEP_LANE(3),
    `LOCKSTEP_LANE(4),
    `LOCKSTEP_LANE(5)
  );

  // ==========================================================================
  // Landing monitor
  // ==========================================================================

  // Landings and walker offers are read from release 1.2's copy, whose names
  // are frozen. Stimulus timed from them reaches both copies alike.
  logic [NS-1:0]        walk_valid_seen;
  logic [NS-1:0]        accepted_seen;
  logic [NS-1:0]        at_end_seen;
  logic [NS-1:0][33:0]  walk_addr_seen;
  logic [NS-1:0]        walker_write_seen;
  logic [NS-1:0][2:0]   walker_index_seen;
  logic [NS-1:0]        done_clear_seen;
  logic [NS-1:0]        rd_increment_seen;
  logic [NS-1:0][4:0]   rd_index_seen;
  logic [NS-1:0]        bank_fetch_seen;
  logic [NS-1:0]        row_fetch_seen;
  logic [NS-1:0][9:0]   partition_landing;

  for (genvar n = 0; n < NS; n++) begin : g_peek_walker
    assign walk_valid_seen[n]   = dut.u_reference.g_lane[n].u_walker.walk_valid;
    assign accepted_seen[n]     = dut.u_reference.g_lane[n].u_walker.accepted;
    assign at_end_seen[n]       = dut.u_reference.g_lane[n].u_walker.at_end;
    assign walk_addr_seen[n]    = dut.u_reference.g_lane[n].u_walker.walk_addr;
    assign walker_write_seen[n] = dut.u_reference.g_lane[n].u_walker.write;
    assign walker_index_seen[n] = dut.u_reference.g_lane[n].u_walker.access_index;
    assign done_clear_seen[n]   = dut.u_reference.u_regfile.pass_done_clear[n];
  end

  `LOCKSTEP_PEEK_PARTITION(0);
  `LOCKSTEP_PEEK_PARTITION(1);
  `LOCKSTEP_PEEK_PARTITION(2);
  `LOCKSTEP_PEEK_PARTITION(3);
  `LOCKSTEP_PEEK_PARTITION(4);
  `LOCKSTEP_PEEK_PARTITION(5);

  logic [NS-1:0] walk_valid_before;
  logic [NS-1:0] accepted_before;
  longint        landing_cycle [NS][KINDS];
  longint        event_cycle   [NS][EVENTS];
  longint        last_landing  [NS];

  initial begin
    foreach (landing_cycle[n, k])
      landing_cycle[n][k] = -100;
    foreach (event_cycle[n, e])
      event_cycle[n][e] = -100;
    foreach (last_landing[n])
      last_landing[n] = -100;
    walk_valid_before = '0;
    accepted_before   = '0;
  end

  function automatic int walker_kind(logic [2:0] index);
    case (index)
      3'd0:       return W_CTRL;
      3'd1:       return W_INTERVAL;
      3'd2, 3'd3: return W_START;
      3'd4, 3'd5: return W_END;
      default:    return -1;
    endcase
  endfunction

  // A landing counts against the events of the SPAN cycles before it when it
  // is seen, and against those of the SPAN cycles after it when they are.
  function automatic void landed(int n, int kind, int first_event, int last_event);
    landing_cycle[n][kind] = cycle;
    last_landing[n]        = cycle;
    for (int e = first_event; e <= last_event; e++)
      if (event_cycle[n][e] != cycle)
        hit(kind, e, cycle, event_cycle[n][e]);
  endfunction

  function automatic void happened(int n, int event_kind, int first_kind, int last_kind);
    event_cycle[n][event_kind] = cycle;
    for (int k = first_kind; k <= last_kind; k++)
      hit(k, event_kind, landing_cycle[n][k], cycle);
  endfunction

  always @(posedge clk) begin
    /* verilator unroll_disable */
    for (int n = 0; n < NS; n++) begin
      if (walker_write_seen[n] && walker_kind(walker_index_seen[n]) >= 0)
        landed(n, walker_kind(walker_index_seen[n]), E_OFFER, E_PASS_END);
      if (done_clear_seen[n])
        landed(n, W_DONE, E_OFFER, E_PASS_END);
      for (int k = W_RD_THRESH; k <= W_RD_FLAGS; k++)
        if (partition_landing[n][k])
          landed(n, k, E_INCREMENT, E_INCREMENT);
      if (partition_landing[n][W_BANK_THRESH])
        landed(n, W_BANK_THRESH, E_BANK_FETCH, E_BANK_FETCH);
      if (partition_landing[n][W_ROW_THRESH])
        landed(n, W_ROW_THRESH, E_ROW_FETCH, E_ROW_FETCH);

      if (walk_valid_seen[n] && (!walk_valid_before[n] || accepted_before[n]))
        happened(n, E_OFFER, W_END, W_DONE);
      if (accepted_seen[n])
        happened(n, E_TAKE, W_END, W_DONE);
      if (accepted_seen[n] && at_end_seen[n])
        happened(n, E_PASS_END, W_END, W_DONE);
      if (rd_increment_seen[n])
        happened(n, E_INCREMENT, W_RD_THRESH, W_RD_FLAGS);
      if (bank_fetch_seen[n])
        happened(n, E_BANK_FETCH, W_BANK_THRESH, W_BANK_THRESH);
      if (row_fetch_seen[n])
        happened(n, E_ROW_FETCH, W_ROW_THRESH, W_ROW_THRESH);
    end
    walk_valid_before = walk_valid_seen;
    accepted_before   = accepted_seen;
  end

  // ==========================================================================
  // Controller model
  // ==========================================================================

  typedef struct {
    addr_t      addr;
    logic [7:0] id;
    bit         patrol;
    half_t      first;
    half_t      second;
    int         gap;
    bit         lone_second;
  } line_t;

  typedef struct {
    longint cycle;
    addr_t  addr;
  } timed_t;

  // Knobs, drawn from the seed
  int  line_percent;
  int  snoop_percent;
  int  wb_ready_percent;
  int  pat_ready_percent;
  int  plan_percent;
  int  patrol_return_percent;
  int  gap_max;

  bit  traffic_on    [NS];
  bit  pat_ready_hold[NS];

  addr_t   pool       [NS][24];
  addr_t   recent     [NS][8];
  line_t   directed   [NS][$];
  longint  directed_at[NS];
  timed_t  patrol_due [NS][$];
  timed_t  snoop_due  [NS][$];

  // Presentation state of each subchannel
  int      step       [NS];
  int      gap_left   [NS];
  line_t   current    [NS];

  // Write-back plan: wb_ready low until the planned commit cycle
  bit      plan_on    [NS];
  longint  plan_cycle [NS];
  bit      second_due [NS];

  int unsigned lines_sent    [NS];
  int unsigned commits       [NS];
  int unsigned planned       [NS];
  int unsigned planned_taken [NS];
  int unsigned patrol_taken  [NS];

  localparam int STEP_IDLE   = 0;
  localparam int STEP_FIRST  = 1;
  localparam int STEP_GAP    = 2;
  localparam int STEP_SECOND = 3;

  function automatic half_t inject(half_t half, int device, bit all_codewords);
    half_t result;
    logic [7:0] value;
    result = half;
    for (int c = 0; c < CODEWORDS; c++) begin
      if (all_codewords || c == 0) begin
        value  = 8'($urandom_range(255, 1));
        result = symbol_put(result, c, device, symbol_get(result, c, device) ^ value);
      end
    end
    return result;
  endfunction

  function automatic data_t random_payload();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // Error mix: clean, one device in both halves, one device in one half, two
  // devices in one codeword, a different device in each half
  function automatic line_t make_line(addr_t a, bit patrol);
    line_t line;
    int    kind;
    int    device;
    line.addr        = a;
    line.id          = 8'($urandom);
    line.patrol      = patrol;
    line.first       = encode_half(random_payload());
    line.second      = encode_half(random_payload());
    line.gap         = ($urandom_range(3) == 0) ? $urandom_range(gap_max) : 0;
    line.lone_second = ($urandom_range(60) == 0);
    kind   = $urandom_range(99);
    device = $urandom_range(DEVICES - 1);
    if (kind < 45) begin
    end else if (kind < 75) begin
      line.first  = inject(line.first, device, 1);
      line.second = inject(line.second, device, 1);
    end else if (kind < 85) begin
      if ($urandom_range(1))
        line.first = inject(line.first, device, 0);
      else
        line.second = inject(line.second, device, 0);
    end else if (kind < 93) begin
      line.first = inject(line.first, device, 0);
      line.first = inject(line.first, (device + 1 + $urandom_range(DEVICES - 2)) % DEVICES, 0);
    end else begin
      line.first  = inject(line.first, device, 1);
      line.second = inject(line.second, (device + 1 + $urandom_range(DEVICES - 2)) % DEVICES, 1);
    end
    return line;
  endfunction

  // Corrected line with one device of one rank, for the counter trials
  function automatic line_t counter_line(addr_t a, int device);
    line_t line;
    line.addr        = a;
    line.id          = 8'($urandom);
    line.patrol      = 0;
    line.first       = inject(encode_half(random_payload()), device, 1);
    line.second      = inject(encode_half(random_payload()), device, 1);
    line.gap         = 0;
    line.lone_second = 0;
    return line;
  endfunction

  function automatic addr_t pick_addr(int s);
    if ($urandom_range(3) == 0)
      return make_addr($urandom_range(1), $urandom_range(31), $urandom, $urandom_range(63), $urandom_range(3));
    return pool[s][$urandom_range(23)];
  endfunction

  function automatic void clear_subchannel(int s);
    directed[s].delete();
    patrol_due[s].delete();
    snoop_due[s].delete();
    step[s]       = STEP_IDLE;
    plan_on[s]    = 0;
    second_due[s] = 0;
  endfunction

  function automatic void drive_half(int s, bit last);
    rd_valid[s]  <= 1;
    rd_last[s]   <= last;
    rd_patrol[s] <= current[s].patrol;
    rd_id[s]     <= current[s].id;
    rd_addr[s]   <= current[s].addr;
    rd_data[s]   <= last ? current[s].second : current[s].first;
  endfunction

  function automatic void drive_idle(int s);
    rd_valid[s]  <= 0;
    rd_last[s]   <= 1'($urandom);
    rd_patrol[s] <= 1'($urandom);
    rd_id[s]     <= 8'($urandom);
    rd_addr[s]   <= 34'({$urandom, $urandom});
    rd_data[s]   <= {10{$urandom}};
  endfunction

  function automatic void start_line(int s);
    timed_t due;
    if (directed[s].size() > 0 && cycle + 1 >= directed_at[s]) begin
      current[s] = directed[s].pop_front();
    end else if (!traffic_on[s] || directed[s].size() > 0) begin
      drive_idle(s);
      return;
    end else if (patrol_due[s].size() > 0 && patrol_due[s][0].cycle <= cycle) begin
      due        = patrol_due[s].pop_front();
      current[s] = make_line(due.addr, 1);
    end else if ($urandom_range(99) < line_percent) begin
      current[s] = make_line(pick_addr(s), 0);
    end else begin
      drive_idle(s);
      return;
    end
    lines_sent[s]++;
    recent[s][lines_sent[s] % 8] = current[s].addr;
    if (current[s].lone_second) begin
      step[s] = STEP_SECOND;
      drive_half(s, 1);
    end else begin
      step[s] = STEP_FIRST;
      drive_half(s, 0);
    end
  endfunction

  // Read returns
  function automatic void read_cycle(int s);
    bit taken;
    taken = rd_valid[s] && rd_ready[s];
    case (step[s])
      STEP_IDLE: begin
        start_line(s);
      end
      STEP_FIRST: begin
        if (taken) begin
          gap_left[s] = current[s].gap;
          if (gap_left[s] == 0) begin
            step[s] = STEP_SECOND;
            drive_half(s, 1);
          end else begin
            step[s] = STEP_GAP;
            drive_idle(s);
          end
        end
      end
      STEP_GAP: begin
        gap_left[s]--;
        if (gap_left[s] <= 0) begin
          step[s] = STEP_SECOND;
          drive_half(s, 1);
        end
      end
      default: begin
        if (taken) begin
          step[s] = STEP_IDLE;
          start_line(s);
        end
      end
    endcase
  endfunction

  // Write-backs. A planned first half sees wb_ready only in its planned
  // commit cycle, with a snoop to its line placed up to SPAN cycles around.
  function automatic void write_back_cycle(int s);
    int     delay;
    int     offset;
    timed_t snoop;
    if (wb_valid[s] && wb_ready[s]) begin
      if (!wb_last[s]) begin
        commits[s]++;
        second_due[s] = 1;
        if (plan_on[s] && plan_cycle[s] == cycle)
          planned_taken[s]++;
      end else begin
        second_due[s] = 0;
      end
    end
    if (plan_on[s] && cycle >= plan_cycle[s])
      plan_on[s] = 0;

    if (!plan_on[s] && !second_due[s] && wb_valid[s] && !wb_last[s] && !wb_ready[s]
        && $urandom_range(99) < plan_percent) begin
      delay         = $urandom_range(4);
      offset        = $urandom_range(2 * SPAN) - SPAN;
      if (offset < -delay)
        offset = -delay;
      plan_on[s]    = 1;
      plan_cycle[s] = cycle + 1 + delay;
      planned[s]++;
      snoop.cycle = plan_cycle[s] + offset;
      snoop.addr  = wb_addr[s];
      snoop_due[s].push_back(snoop);
      hits[W_SNOOP][E_COMMIT][offset + SPAN]++;
    end

    if (plan_on[s])
      wb_ready[s] <= (cycle + 1 == plan_cycle[s]);
    else
      wb_ready[s] <= ($urandom_range(99) < wb_ready_percent);
  endfunction

  // Host-write snoops, to queued and in-flight lines as well as others
  function automatic void snoop_cycle(int s);
    timed_t snoop;
    int     choice;
    while (snoop_due[s].size() > 0 && snoop_due[s][0].cycle < cycle + 1)
      void'(snoop_due[s].pop_front());
    if (snoop_due[s].size() > 0 && snoop_due[s][0].cycle == cycle + 1) begin
      snoop = snoop_due[s].pop_front();
      snp_valid[s] <= 1;
      snp_addr[s]  <= snoop.addr;
    end else if (traffic_on[s] && $urandom_range(99) < snoop_percent) begin
      choice = $urandom_range(9);
      snp_valid[s] <= 1;
      if (choice < 3 && wb_valid[s])
        snp_addr[s] <= wb_addr[s];
      else if (choice < 7)
        snp_addr[s] <= recent[s][$urandom_range(7)];
      else
        snp_addr[s] <= pick_addr(s);
    end else begin
      snp_valid[s] <= 0;
      snp_addr[s]  <= 34'({$urandom, $urandom});
    end
  endfunction

  // Patrol requests, returned as patrol reads after a random delay
  function automatic void patrol_cycle(int s);
    timed_t due;
    if (pat_valid[s] && pat_ready[s]) begin
      patrol_taken[s]++;
      if ($urandom_range(99) < patrol_return_percent) begin
        due.cycle = cycle + $urandom_range(30);
        due.addr  = pat_addr[s];
        patrol_due[s].push_back(due);
      end
    end
    pat_ready[s] <= pat_ready_hold[s] || ($urandom_range(99) < pat_ready_percent);
  endfunction

  // Inputs change just after the rising edge, outputs are taken before it
  always @(posedge clk) begin
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++) begin
      if (!rst_n) begin
        clear_subchannel(s);
        drive_idle(s);
        wb_ready[s]  <= 0;
        pat_ready[s] <= 0;
        snp_valid[s] <= 0;
      end else begin
        read_cycle(s);
        write_back_cycle(s);
        snoop_cycle(s);
        patrol_cycle(s);
      end
    end
  end

  // ==========================================================================
  // Register bus master
  // ==========================================================================

  int unsigned bus_errors = 0;
  int          bus_hold_max = 0;

  task automatic bus_edge();
    @(posedge axi_clk_out);
    #0.1;
  endtask

  localparam int BUS_AW = 0;
  localparam int BUS_B  = 1;
  localparam int BUS_AR = 2;
  localparam int BUS_R  = 3;

  function automatic logic bus_ready(int channel);
    case (channel)
      BUS_AW:  return s_axi_awready;
      BUS_B:   return s_axi_bvalid;
      BUS_AR:  return s_axi_arready;
      default: return s_axi_rvalid;
    endcase
  endfunction

  // Sampled in the middle of the bus cycle
  task automatic bus_wait(input int channel);
    int waited;
    waited = 0;
    @(negedge axi_clk_out);
    while (!bus_ready(channel)) begin
      bus_edge();
      @(negedge axi_clk_out);
      if (++waited > 400) begin
        $display("ERROR %0.1f ns: bus channel %0d timed out", $realtime, channel);
        bus_errors++;
        return;
      end
    end
  endtask

  task automatic bus_write(input logic [15:0] addr, input logic [31:0] data);
    bus_edge();
    s_axi_awaddr  = addr;
    s_axi_awprot  = 3'($urandom);
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid  = 1;
    bus_wait(BUS_AW);
    bus_edge();
    s_axi_awvalid = 0;
    s_axi_wvalid  = 0;
    s_axi_awaddr  = 16'($urandom);
    s_axi_wdata   = $urandom;
    repeat ($urandom_range(bus_hold_max))
      bus_edge();
    s_axi_bready = 1;
    bus_wait(BUS_B);
    bus_edge();
    s_axi_bready = 0;
  endtask

  task automatic bus_read(input logic [15:0] addr, output logic [31:0] data);
    bus_edge();
    s_axi_araddr  = addr;
    s_axi_arprot  = 3'($urandom);
    s_axi_arvalid = 1;
    bus_wait(BUS_AR);
    bus_edge();
    s_axi_arvalid = 0;
    s_axi_araddr  = 16'($urandom);
    repeat ($urandom_range(bus_hold_max))
      bus_edge();
    s_axi_rready = 1;
    bus_wait(BUS_R);
    data = s_axi_rdata;
    bus_edge();
    s_axi_rready = 0;
  endtask

  task automatic bus_poll(input logic [15:0] addr);
    logic [31:0] data;
    bus_read(addr, data);
  endtask

  // ==========================================================================
  // Start-up and housekeeping
  // ==========================================================================

  task automatic wait_sweeps();
    logic [31:0] data;
    for (int s = 0; s < NS; s++) begin
      do begin
        bus_read(part_reg(s, P_STATUS), data);
      end while (data[0]);
    end
  endtask

  task automatic core_reset(input int length);
    rst_n = 0;
    cycles(length);
    rst_n = 1;
    cycles(12);
  endtask

  task automatic drain_log();
    logic [31:0] count;
    logic [31:0] data;
    bus_read(TOP_LOG_COUNT, count);
    repeat (count[4:0]) begin
      bus_read(TOP_LOG_DATA0, data);
      bus_read(TOP_LOG_DATA1, data);
      bus_write(TOP_LOG_POP, 0);
    end
    bus_poll(TOP_LOG_LOST);
    bus_write(TOP_IRQ_STATUS, 32'h2);
  endtask

  task automatic setup();
    bus_write(TOP_TICK_DIV, $urandom_range(4, 1));
    bus_write(TOP_CTRL, 1);
    bus_write(TOP_IRQ_ENABLE, $urandom_range(7));
    for (int s = 0; s < NS; s++) begin
      bus_write(part_reg(s, P_RD_THRESH), $urandom_range(6, 2));
      bus_write(part_reg(s, P_BANK_THRESH), $urandom_range(8, 2));
      bus_write(part_reg(s, P_ROW_THRESH), $urandom_range(6, 2));
    end
    for (int n = 0; n < NS; n++) begin
      bus_write(pat_reg(n, PAT_INTERVAL), $urandom_range(6));
      bus_write(pat_reg(n, PAT_START_LO), 32'h40 * n);
      bus_write(pat_reg(n, PAT_END_LO), 32'h40 * n + $urandom_range(40, 4));
      bus_write(pat_reg(n, PAT_CTRL), 1);
    end
  endtask

  task automatic quiet(input int n);
    traffic_on[n] = 0;
    while (step[n] != STEP_IDLE || directed[n].size() > 0)
      @(posedge clk);
    cycles(20);
  endtask

  // ==========================================================================
  // Random register traffic
  // ==========================================================================

  // Revision 3 variant only: a statistic cleared by a write or a copy read and
  // then read, and STATUS reads, under traffic. Without +revision3_traffic no
  // number is drawn for them, so the release's comparison keeps its sequence.
  bit revision3_traffic = 0;

  task automatic revision3_access(input int n);
    logic [31:0] data;
    int          i;
    i = $urandom_range(7);
    case ($urandom_range(2))
      0: begin
        bus_write(part_reg(n, P_STATISTICS + 4 * i), $urandom);
        bus_read(part_reg(n, P_STATISTICS + 4 * i), data);
      end
      1: begin
        bus_read(part_reg(n, P_COPIES + 4 * i), data);
        bus_read(part_reg(n, P_STATISTICS + 4 * i), data);
      end
      default: begin
        bus_read(part_reg(n, P_STATUS), data);
      end
    endcase
  endtask

  task automatic random_access();
    int          n;
    logic [31:0] data;
    n = $urandom_range(NS - 1);
    if (revision3_traffic && $urandom_range(3) == 0) begin
      revision3_access(n);
      return;
    end
    case ($urandom_range(14))
      0:  bus_write(pat_reg(n, PAT_END_LO), 32'h40 * n + $urandom_range(48));
      1:  bus_write(pat_reg(n, PAT_START_LO), 32'h40 * n + $urandom_range(24));
      2:  bus_write(pat_reg(n, PAT_CTRL), $urandom_range(1));
      3:  bus_write(pat_reg(n, PAT_INTERVAL), $urandom_range(5));
      4:  bus_write(TOP_PAT_DONE, $urandom_range(63));
      5:  bus_write(part_reg(n, P_RD_THRESH), $urandom_range(5));
      6:  bus_write(part_reg(n, P_BANK_THRESH), $urandom_range(6));
      7:  bus_write(part_reg(n, P_ROW_THRESH), $urandom_range(5));
      8:  bus_write(part_reg(n, P_RD_FLAGS), $urandom);
      9:  bus_write(part_reg(n, P_RD_COUNT + 4 * $urandom_range(19)), $urandom_range(6));
      10: bus_write(TOP_IRQ_ENABLE, $urandom_range(7));
      11: drain_log();
      12: bus_read(pat_reg(n, PAT_CUR_LO), data);
      13: bus_write(part_reg(n, P_CTRL), $urandom_range(3));
      default: begin
        case ($urandom_range(5))
          0: bus_read(TOP_PAT_DONE, data);
          1: bus_read(TOP_IRQ_STATUS, data);
          2: bus_read(part_reg(n, P_RD_FLAGS), data);
          3: bus_read(part_reg(n, $urandom_range(1) ? P_WB_KILLED : P_WB_DONE), data);
          4: bus_read(part_reg(n, P_CNT_DROP), data);
          default: bus_read(part_reg(n, $urandom_range(1) ? P_BANK + 4 * $urandom_range(63)
                                                           : P_ROW + 4 * $urandom_range(255)), data);
        endcase
      end
    endcase
  endtask

  task automatic random_phase(input int length);
    longint stop;
    stop = cycle + length;
    for (int s = 0; s < NS; s++)
      traffic_on[s] = 1;
    while (cycle < stop) begin
      random_access();
      cycles($urandom_range(12));
    end
  endtask

  // ==========================================================================
  // Walker writes in their landing cycles
  // ==========================================================================

  // Cycles from the first bus edge of a write to its landing, as measured
  int landing_delay = 12;

  task automatic wait_offer(input int n, input addr_t a, output longint seen);
    longint limit;
    limit = cycle + 3000;
    do begin
      @(posedge clk);
    end while (!(accepted_seen[n] && walk_addr_seen[n] == a) && cycle < limit);
    seen = cycle;
  endtask

  // The write lands near the taken offer of address x. Variant 0 meets an
  // ordinary offer at x: END lowered from x + 40 to x as in the range case,
  // START, CTRL 0 and INTERVAL. Variants 1 and 2 meet the pass end at x:
  // END raised to x + 8, START, CTRL 0 (1 in variant 2) and the clear of the
  // PAT_DONE bit.
  task automatic walker_trial(input int kind, input int variant, input int n, input addr_t x,
                              input int offset, input int interval);
    longint first;
    longint second;
    longint target;
    longint issue;
    logic [31:0] data;

    bus_write(pat_reg(n, PAT_CTRL), 0);
    bus_write(pat_reg(n, PAT_START_LO), 32'(x - 34));
    bus_write(pat_reg(n, PAT_END_LO), 32'((variant == 0) ? x + 40 : x));
    bus_write(pat_reg(n, PAT_INTERVAL), interval);
    bus_write(TOP_PAT_DONE, 32'(1) << n);
    bus_write(pat_reg(n, PAT_CTRL), 1);

    wait_offer(n, x - 32, first);
    wait_offer(n, x - 16, second);
    target = second + (second - first);
    issue  = target + offset - landing_delay;
    wait_cycle(issue);
    issue = cycle;
    case (kind)
      W_END:      bus_write(pat_reg(n, PAT_END_LO), 32'((variant == 0) ? x : x + 8));
      W_START:    bus_write(pat_reg(n, PAT_START_LO), 32'(x + 100));
      W_CTRL:     bus_write(pat_reg(n, PAT_CTRL), 32'(variant == 2));
      W_INTERVAL: bus_write(pat_reg(n, PAT_INTERVAL), interval + 1 + $urandom_range(2));
      default:    bus_write(TOP_PAT_DONE, 32'(1) << n);
    endcase
    if (last_landing[n] >= issue)
      landing_delay = int'(last_landing[n] - issue);

    wait_cycle(target + 20);
    bus_read(TOP_PAT_DONE, data);
  endtask

  // Every landing is tied to the phase of the bus clock. Intervals 1 to 3
  // give the taken offer at x both phases. With pat_ready held high the
  // partition's walk_ready still falls behind back-to-back offers, so offers
  // at interval 1 also wait before they are taken.
  task automatic walker_sweeps();
    int n;
    bus_write(TOP_IRQ_ENABLE, 3'b100);
    for (int lane = 0; lane < NS; lane++) begin
      bus_write(pat_reg(lane, PAT_START_HI), 0);
      bus_write(pat_reg(lane, PAT_END_HI), 0);
    end
    for (int kind = W_END; kind <= W_DONE; kind++) begin
      for (int variant = 0; variant < 3; variant++) begin
        if ((kind == W_INTERVAL && variant != 0) || (kind == W_DONE && variant != 1)
            || (kind != W_CTRL && variant == 2))
          continue;
        for (int interval = 1; interval <= 3; interval++) begin
          for (int offset = -SPAN; offset <= SPAN; offset++) begin
            n = $urandom_range(NS - 1);
            pat_ready_hold[n] = 1;
            walker_trial(kind, variant, n, 34'h1000 + 34'h80 * $urandom_range(64), offset, interval);
            bus_write(pat_reg(n, PAT_CTRL), 0);
            pat_ready_hold[n] = 0;
          end
        end
      end
    end

    // Trials aimed at bins that a phase error left empty
    for (int kind = W_END; kind <= W_DONE; kind++) begin
      for (int refill = 0; refill < REFILLS; refill++) begin
        int event_kind;
        int offset;
        int variant;
        offset = empty_bin(kind, event_kind);
        if (offset > SPAN)
          break;
        variant = (event_kind == E_PASS_END || kind == W_DONE) ? 1 : 0;
        if (kind == W_INTERVAL)
          variant = 0;
        else if (kind == W_CTRL && event_kind == E_PASS_END && offset < 0)
          variant = 2;
        n = $urandom_range(NS - 1);
        pat_ready_hold[n] = 1;
        walker_trial(kind, variant, n, 34'h1000 + 34'h80 * $urandom_range(64), offset, $urandom_range(3, 1));
        bus_write(pat_reg(n, PAT_CTRL), 0);
        pat_ready_hold[n] = 0;
      end
    end
  endtask

  // Range case: START 0, END 0x1000, and END 0x800 written as the walker
  // comes to offer 0x800, where release 1.2 ends the pass. The six lanes
  // start 100 cycles apart, so that each write meets its own lane, at
  // offsets -3 to 2 from the taken offer.
  task automatic range_case();
    longint first;
    longint second;
    longint target;
    logic [31:0] data;
    bus_write(TOP_IRQ_ENABLE, 3'b100);
    for (int n = 0; n < NS; n++) begin
      bus_write(pat_reg(n, PAT_CTRL), 0);
      bus_write(pat_reg(n, PAT_START_LO), 0);
      bus_write(pat_reg(n, PAT_START_HI), 0);
      bus_write(pat_reg(n, PAT_END_LO), 32'h1000);
      bus_write(pat_reg(n, PAT_END_HI), 0);
      bus_write(pat_reg(n, PAT_INTERVAL), 1);
      pat_ready_hold[n] = 1;
    end
    bus_write(TOP_PAT_DONE, 32'h3F);
    for (int n = 0; n < NS; n++) begin
      bus_write(pat_reg(n, PAT_CTRL), 1);
      cycles(100);
    end
    for (int n = 0; n < NS; n++) begin
      wait_offer(n, 34'h7E0, first);
      wait_offer(n, 34'h7F0, second);
      target = second + (second - first);
      wait_cycle(target + n - 3 - landing_delay);
      bus_write(pat_reg(n, PAT_END_LO), 32'h800);
    end
    cycles(200);
    bus_read(TOP_PAT_DONE, data);
    bus_write(TOP_PAT_DONE, 32'h3F);
    for (int n = 0; n < NS; n++) begin
      bus_read(pat_reg(n, PAT_CUR_LO), data);
      bus_write(pat_reg(n, PAT_CTRL), 0);
      pat_ready_hold[n] = 0;
    end
  endtask

  // ==========================================================================
  // Counter writes in their landing cycles
  // ==========================================================================

  // Cycles from a line's first half to its event and from a write's first
  // bus edge to its landing, as measured on the first trials
  int event_delay [KINDS];
  int write_delay [KINDS];
  int fresh_entry [NS];

  task automatic counter_trial(input int kind, input int s, input int offset, input int shift);
    longint  base;
    longint  present;
    longint  issue;
    longint  event_seen;
    line_t   line;
    addr_t   a;
    int      entry;
    int      rank;
    int      bank;
    int      device;
    int      index;
    int      count;
    logic [31:0] data;

    // A bank entry and a row entry of the trial's own, cleared by the core
    // reset before the sweeps
    entry  = fresh_entry[s]++;
    rank   = (entry / 32) % 2;
    bank   = entry % 32;
    device = $urandom_range(DEVICES - 1);
    index  = 10 * rank + device;
    count  = $urandom_range(4);
    a      = make_addr(rank, bank, row_for_index(rank, bank, entry % 256, $urandom_range(511)),
                       $urandom_range(63), 0);

    bus_write(part_reg(s, P_RD_COUNT + 4 * index), count);
    bus_write(part_reg(s, P_RD_FLAGS), 32'hF_FFFF);
    bus_write(part_reg(s, P_RD_THRESH), (kind == W_RD_THRESH) ? 0 : count + 1);
    bus_write(part_reg(s, P_BANK_THRESH), 0);
    bus_write(part_reg(s, P_ROW_THRESH), 0);
    drain_log();

    line    = counter_line(a, device);
    base    = cycle + 40 + shift;
    present = base;
    issue   = base + event_delay[kind] + offset - write_delay[kind];
    if (issue < cycle + 4) begin
      present += cycle + 4 - issue;
      issue    = cycle + 4;
    end
    directed_at[s] = present;
    directed[s].push_back(line);
    fork
      begin
        wait_cycle(issue);
        issue = cycle;
        case (kind)
          W_RD_THRESH:   bus_write(part_reg(s, P_RD_THRESH), count + 1);
          W_RD_COUNT:    bus_write(part_reg(s, P_RD_COUNT + 4 * index), count + $urandom_range(2));
          W_RD_FLAGS:    bus_write(part_reg(s, P_RD_FLAGS), 32'(1) << index);
          W_BANK_THRESH: bus_write(part_reg(s, P_BANK_THRESH), 1);
          W_ROW_THRESH:  bus_write(part_reg(s, P_ROW_THRESH), 1);
          default: begin
          end
        endcase
      end
      begin
        event_seen = -1;
        while (event_seen < 0 && cycle < present + 200) begin
          @(posedge clk);
          if ((kind <= W_RD_FLAGS && rd_increment_seen[s] && rd_index_seen[s] == 5'(index))
              || (kind == W_BANK_THRESH && bank_fetch_seen[s])
              || (kind == W_ROW_THRESH && row_fetch_seen[s]))
            event_seen = cycle;
        end
      end
    join

    // First trial of a kind measures the two delays
    if (event_delay[kind] < 0) begin
      event_delay[kind] = int'(event_seen - present);
      write_delay[kind] = int'(landing_cycle[s][kind] - issue);
    end

    cycles(20);
    bus_read(part_reg(s, P_RD_FLAGS), data);
    bus_read(part_reg(s, P_RD_COUNT + 4 * index), data);
    bus_read(TOP_IRQ_STATUS, data);
    drain_log();
  endtask

  // The sweeps start from a core reset, with ticks stopped so that no decay
  // moves a count, and with every subchannel quiet so that irq shows the
  // trial's own event.
  task automatic counter_sweeps();
    for (int n = 0; n < NS; n++) begin
      quiet(n);
      fresh_entry[n] = 0;
    end
    core_reset(20);
    wait_sweeps();
    bus_write(TOP_IRQ_ENABLE, 3'b001);
    for (int kind = W_RD_THRESH; kind <= W_ROW_THRESH; kind++) begin
      event_delay[kind] = -1;
      counter_trial(kind, $urandom_range(NS - 1), 0, 0);
      for (int offset = -SPAN; offset <= SPAN; offset++) begin
        for (int shift = 0; shift < 2; shift++)
          counter_trial(kind, $urandom_range(NS - 1), offset, shift);
      end
      for (int refill = 0; refill < REFILLS; refill++) begin
        int event_kind;
        int offset;
        offset = empty_bin(kind, event_kind);
        if (offset > SPAN)
          break;
        counter_trial(kind, $urandom_range(NS - 1), offset, $urandom_range(1));
      end
    end
    bus_write(TOP_CTRL, 1);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  int seed;

  task automatic report();
    string line;
    int    empty;
    empty = 0;
    for (int k = 0; k < KINDS; k++) begin
      for (int e = 0; e < EVENTS; e++) begin
        if (!required(k, e))
          continue;
        line = $sformatf("landings %-12s against %-14s", kind_name[k], event_name[e]);
        for (int d = 0; d <= 2 * SPAN; d++) begin
          line = {line, $sformatf(" %5d", hits[k][e][d])};
          if (hits[k][e][d] == 0)
            empty++;
        end
        $display("%s", line);
      end
    end
    for (int s = 0; s < NS; s++)
      $display("subchannel %0d: %0d lines, %0d commits, %0d planned commits (%0d taken), %0d patrol requests",
               s, lines_sent[s], commits[s], planned[s], planned_taken[s], patrol_taken[s]);
    $display("run lockstep seed %0d: %0d core cycles, %0d bus errors, %0d landing bins empty",
             seed, cycle, bus_errors, empty);
    if (bus_errors == 0 && empty == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  endtask

  initial begin
    revision3_traffic = $test$plusargs("revision3_traffic");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    line_percent          = $urandom_range(90, 40);
    snoop_percent         = $urandom_range(25, 5);
    wb_ready_percent      = $urandom_range(80, 20);
    pat_ready_percent     = $urandom_range(90, 30);
    plan_percent          = $urandom_range(70, 30);
    patrol_return_percent = $urandom_range(100, 50);
    gap_max               = $urandom_range(12, 2);
    bus_hold_max          = $urandom_range(3);
    for (int s = 0; s < NS; s++) begin
      traffic_on[s]     = 0;
      pat_ready_hold[s] = 0;
      directed_at[s]    = 0;
      clear_subchannel(s);
      for (int i = 0; i < 24; i++)
        pool[s][i] = make_addr($urandom_range(1), $urandom_range(3), $urandom_range(7), $urandom_range(63), 0);
      for (int i = 0; i < 8; i++)
        recent[s][i] = pool[s][i];
    end

    cycles(30);
    ref_rst_n = 1;
    axi_rst_n = 1;
    cycles(4);
    rst_n = 1;
    cycles(12);
    wait_sweeps();

    setup();
    random_phase(6000);
    $display("NOTE  cycle %0d: walker writes", cycle);
    walker_sweeps();
    $display("NOTE  cycle %0d: range case", cycle);
    range_case();
    $display("NOTE  cycle %0d: counter writes", cycle);
    counter_sweeps();
    $display("NOTE  cycle %0d: random traffic and a core reset", cycle);
    random_phase(3000);

    core_reset($urandom_range(40, 16));
    wait_sweeps();
    setup();
    random_phase(3000);

    for (int s = 0; s < NS; s++)
      traffic_on[s] = 0;
    cycles(200);
    report();
    $finish;
  end

  // Watchdog
  initial begin
    #400000.0;
    $display("ERROR watchdog after %0d cycles", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
