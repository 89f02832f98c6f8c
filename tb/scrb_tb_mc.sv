// ----------------------------------------------------------------------------
// scrb_tb_mc.sv  Memory controller model and line scoreboard
// ----------------------------------------------------------------------------

module scrb_tb_mc
  import scrb_ref_pkg::*;
  import scrb_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         rd_valid   [6],
  input  logic         rd_ready   [6],
  output logic         rd_last    [6],
  output logic         rd_patrol  [6],
  output logic [7:0]   rd_id      [6],
  output logic [33:0]  rd_addr    [6],
  output logic [319:0] rd_data    [6],

  input  logic         rsp_valid  [6],
  input  logic         rsp_last   [6],
  input  logic         rsp_patrol [6],
  input  logic [1:0]   rsp_status [6],
  input  logic [3:0]   rsp_device [6],
  input  logic [7:0]   rsp_id     [6],
  input  logic [255:0] rsp_data   [6],

  input  logic         wb_valid   [6],
  output logic         wb_ready   [6],
  input  logic         wb_last    [6],
  input  logic [33:0]  wb_addr    [6],
  input  logic [319:0] wb_data    [6],

  output logic         snp_valid  [6],
  output logic [33:0]  snp_addr   [6],

  input  logic         pat_valid  [6],
  output logic         pat_ready  [6],
  input  logic [33:0]  pat_addr   [6]
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NS                = SUBCHANNELS;
  localparam int RSP_LATENCY_LIMIT = 7;
  localparam int WB_SECOND_LIMIT   = 0;
  localparam int KILL_FREE_SLACK   = 16;
  localparam int RESET_SETTLE      = 12;

  // Driver steps
  localparam int STEP_FETCH  = 0;
  localparam int STEP_BEFORE = 1;
  localparam int STEP_FIRST  = 2;
  localparam int STEP_GAP    = 3;
  localparam int STEP_SECOND = 4;
  localparam int STEP_AFTER  = 5;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct {
    longint     t_acc;
    logic       last;
    logic       patrol;
    logic [1:0] status;
    logic [3:0] device;
    logic [7:0] id;
    data_t      data;
  } rsp_exp_t;

  typedef struct {
    bit          valid;
    addr_t       addr;
    longint      t_first;
    int unsigned version;
    half_t       half;
    verdict_t    verdict;
    data_t       data;
    bit          killed;
    longint      kill_at;
    bit          first_line;
    bit          wb_en;
    bit          wb_en_known;
    int          occupancy;
  } record_t;

  typedef struct {
    addr_t       addr;
    longint      t_first;
    longint      t_second;
    int unsigned version;
    bit          mem_ok;
    half_t       wb0;
    half_t       wb1;
    int          cls;
    bit          killed;
    longint      kill_at;
    bit          first_line;
    bit          wb_en;
  } cand_t;

  typedef struct {
    longint cycle;
    addr_t  addr;
  } snoop_t;

  // The queues of one subchannel live in an object and are reached only
  // through its methods, because the simulator loses queue updates made
  // through an element of an array of queues.
  class lane_queues;
    rd_item_t     reads   [$];
    rsp_exp_t     rsps    [$];
    cand_t        cands   [$];
    snoop_t       snoops  [$];
    addr_t        patrols [$];
    port_sample_t samples [$];

    function void clear();
      reads.delete();
      rsps.delete();
      cands.delete();
      snoops.delete();
      patrols.delete();
    endfunction

    function void sample_push(port_sample_t entry);
      samples.push_back(entry);
    endfunction

    function int sample_count();
      return samples.size();
    endfunction

    function port_sample_t sample_at(int index);
      return samples[index];
    endfunction

    function void sample_clear();
      samples.delete();
    endfunction

    function void read_push(rd_item_t item);
      reads.push_back(item);
    endfunction

    function int read_count();
      return reads.size();
    endfunction

    function rd_item_t read_pop();
      return reads.pop_front();
    endfunction

    function void rsp_push(rsp_exp_t entry);
      rsps.push_back(entry);
    endfunction

    function int rsp_count();
      return rsps.size();
    endfunction

    function rsp_exp_t rsp_front();
      return rsps[0];
    endfunction

    function rsp_exp_t rsp_pop();
      return rsps.pop_front();
    endfunction

    function void cand_push(cand_t entry);
      cands.push_back(entry);
    endfunction

    function int cand_count();
      return cands.size();
    endfunction

    function cand_t cand_at(int index);
      return cands[index];
    endfunction

    function cand_t cand_pop();
      return cands.pop_front();
    endfunction

    // Kill the lines with this address, returning how many
    function int cand_kill(addr_t a, longint c);
      int killed;
      killed = 0;
      foreach (cands[i]) begin
        if (cands[i].addr == a && !cands[i].killed) begin
          cands[i].killed  = 1;
          cands[i].kill_at = c;
          killed++;
        end
      end
      return killed;
    endfunction

    function void snoop_push(snoop_t entry);
      snoops.push_back(entry);
    endfunction

    // First scheduled snoop due by cycle c
    function bit snoop_due(longint c, output addr_t a);
      foreach (snoops[i]) begin
        if (snoops[i].cycle <= c) begin
          a = snoops[i].addr;
          snoops.delete(i);
          return 1;
        end
      end
      return 0;
    endfunction

    function void patrol_push(addr_t a);
      if (patrols.size() < 64)
        patrols.push_back(a);
    endfunction

    function int patrol_count();
      return patrols.size();
    endfunction

    function addr_t patrol_pop();
      return patrols.pop_front();
    endfunction
  endclass

  // ==========================================================================
  // Knobs, set by the test
  // ==========================================================================

  bit          gen_on        [NS];
  int          err_device_pm  = 0;
  int          err_two_pm     = 0;
  int          err_split_pm   = 0;
  int          err_garbage_pm = 0;
  int          err_check_pm   = 0;
  int          gap_pm         = 0;
  int          gap_max        = 0;
  int          after_pm       = 0;
  int          after_max      = 0;
  int          patrol_pm      = 1000;
  int          snoop_pm       = 0;
  int          snoop_hit_pm   = 500;
  int          wb_ready_pm    = 1000;
  int          pat_ready_pm   = 1000;
  int          pool_size      = 32;
  int          wb_force      [NS];
  int          pat_force     [NS];
  bit          wb_enable     [NS];
  bit          wb_enable_known [NS];
  bit          drive_junk     = 1;

  // Directed stimulus, placed relative to the accepted first half of plan_addr
  bit          trace_on         [NS];
  bit          drive_in_reset   [NS];
  bit          plan_armed       [NS];
  addr_t       plan_addr        [NS];
  addr_t       plan_snoop_addr  [NS];
  int          plan_snoop_from  [NS];
  int          plan_snoop_count [NS];
  int          plan_ready_from  [NS];
  int          plan_ready_len   [NS];
  logic [31:0] plan_ready_bits  [NS];
  longint      plan_first_at    [NS];
  longint      ready_from       [NS];
  int          ready_len        [NS];
  logic [31:0] ready_bits       [NS];

  // Walker expectation per subchannel
  bit          walk_check    [NS];
  addr_t       walk_start    [NS];
  addr_t       walk_end      [NS];
  addr_t       walk_next     [NS];
  int          walk_interval [NS];

  // ==========================================================================
  // State
  // ==========================================================================

  longint      cycle = 0;

  lane_queues  lanes     [NS];
  addr_t       pool      [NS][64];

  record_t     rec       [NS];
  bit          fresh     [NS];

  // Memory image versions, key {subchannel, address}
  int unsigned mem_ver      [logic [36:0]];
  int unsigned mem_prev_ver [logic [36:0]];
  longint      mem_wr_at    [logic [36:0]];

  counter_model cm [NS];

  // Driver
  int          drv_step    [NS];
  int          drv_count   [NS];
  rd_item_t    drv_item    [NS];
  half_t       drv_mask0   [NS];
  half_t       drv_mask1   [NS];
  int unsigned drv_version [NS];
  bit          drv_busy    [NS];
  bit          drv_shown   [NS];
  bit          drv_held    [NS];

  // Write-back port
  bit          wb_phase       [NS];
  cand_t       wb_com         [NS];
  longint      wb_commit_at   [NS];
  bit          wb_second_seen [NS];
  bit          wb_late        [NS];
  logic [33:0] wb_second_addr [NS];
  half_t       wb_second_data [NS];
  bit          wb_first_wait  [NS];
  logic [33:0] wb_first_addr  [NS];
  longint      wb_last_done   [NS];

  // Snoops driven in this and the previous cycle
  bit          snp_now_valid  [NS];
  addr_t       snp_now_addr   [NS];
  bit          snp_prev_valid [NS];
  addr_t       snp_prev_addr  [NS];

  // Patrol port
  bit          pat_wait      [NS];
  logic [33:0] pat_wait_addr [NS];
  longint      pat_last_at   [NS];

  // Reset tracking
  int          reset_low  [NS];
  int          reset_high [NS];
  bit          reset_seen = 0;

  // Results and coverage
  int unsigned window_rsp      [NS];
  bit          window_on        = 0;
  longint      window_cycles    = 0;
  int          latency_min      = 1000;
  int          latency_max      = 0;
  int unsigned wb_done         [NS];
  int unsigned wb_done_total   [NS];
  int unsigned killed_min      [NS];
  int unsigned killed_max      [NS];
  int unsigned drop_min        [NS];
  int unsigned drop_max        [NS];
  int unsigned lost_lines      [NS];
  int unsigned withdrawn       [NS];
  int unsigned snoop_after_commit [NS];
  int unsigned first_lines_seen    [NS];
  int unsigned no_record_lines [NS];
  int unsigned corr_seen       [DEVICES];
  int unsigned uncorr_seen      = 0;
  int unsigned class_seen      [3];
  int unsigned second_gap_max   = 0;
  int unsigned pat_count       [NS];
  int          pat_gap_min     [NS];
  int          pat_gap_max     [NS];

  initial begin
    foreach (corr_seen[d])
      corr_seen[d] = 0;
    foreach (class_seen[k])
      class_seen[k] = 0;
    for (int s = 0; s < NS; s++) begin
      cm[s]            = new();
      lanes[s]         = new();
      gen_on[s]        = 0;
      wb_force[s]      = -1;
      pat_force[s]     = -1;
      wb_enable[s]     = 1;
      wb_enable_known[s] = 1;
      walk_check[s]    = 0;
      walk_start[s]    = '0;
      walk_end[s]      = '0;
      walk_next[s]     = '0;
      walk_interval[s] = 0;
      rd_valid[s]      = 0;
      rd_last[s]       = 0;
      rd_patrol[s]     = 0;
      rd_id[s]         = 0;
      rd_addr[s]       = 0;
      rd_data[s]       = 0;
      wb_ready[s]      = 0;
      snp_valid[s]     = 0;
      snp_addr[s]      = 0;
      pat_ready[s]     = 0;
      reset_low[s]     = 0;
      reset_high[s]    = 0;
      pat_gap_min[s]   = 1 << 30;
      pat_gap_max[s]   = 0;
      window_rsp[s]          = 0;
      wb_done_total[s]       = 0;
      withdrawn[s]           = 0;
      snoop_after_commit[s]  = 0;
      first_lines_seen[s]    = 0;
      no_record_lines[s]     = 0;
      pat_count[s]           = 0;
      trace_on[s]            = 0;
      drive_in_reset[s]      = 0;
      plan_armed[s]          = 0;
      plan_first_at[s]       = -1;
      ready_len[s]           = 0;
      clear_subchannel(s);
      clear_results(s);
      for (int i = 0; i < 64; i++)
        pool[s][i] = random_addr();
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic addr_t random_addr();
    return {2'($urandom_range(3)), $urandom()};
  endfunction

  function automatic logic [36:0] mem_key(int s, addr_t a);
    return {3'(s), a};
  endfunction

  function automatic int unsigned version_of(int s, addr_t a);
    logic [36:0] key;
    key = mem_key(s, a);
    return mem_ver.exists(key) ? mem_ver[key] : 0;
  endfunction

  // Version seen by a transfer in cycle c, from host writes of earlier cycles
  function automatic int unsigned version_before(int s, addr_t a, longint c);
    logic [36:0] key;
    key = mem_key(s, a);
    if (!mem_ver.exists(key))
      return 0;
    if (mem_wr_at[key] >= c)
      return mem_prev_ver[key];
    return mem_ver[key];
  endfunction

  function automatic void host_write(int s, addr_t a, longint c);
    logic [36:0] key;
    key = mem_key(s, a);
    mem_prev_ver[key] = version_of(s, a);
    mem_ver[key]      = mem_prev_ver[key] + 1;
    mem_wr_at[key]    = c;
  endfunction

  function automatic bit chance(int per_mille);
    return ($urandom_range(999) < per_mille);
  endfunction

  function automatic void clear_subchannel(int s);
    lanes[s].clear();
    rec[s].valid          = 0;
    rec[s].killed         = 0;
    fresh[s]              = 1;
    drv_step[s]           = STEP_FETCH;
    drv_count[s]          = 0;
    drv_busy[s]           = 0;
    drv_shown[s]          = 0;
    drv_held[s]           = 0;
    wb_phase[s]           = 0;
    wb_second_seen[s]     = 0;
    wb_first_wait[s]      = 0;
    wb_last_done[s]       = -100;
    snp_now_valid[s]      = 0;
    snp_prev_valid[s]     = 0;
    pat_wait[s]           = 0;
    pat_last_at[s]        = -1;
    wb_enable[s]          = 1;
    wb_enable_known[s]    = 1;
  endfunction

  function automatic void clear_results(int s);
    cm[s].clear();
    wb_done[s]    = 0;
    killed_min[s] = 0;
    killed_max[s] = 0;
    drop_min[s]   = 0;
    drop_max[s]   = 0;
    lost_lines[s] = 0;
  endfunction

  // Device error in some codewords of one half
  function automatic half_t device_mask(int device, bit all_codewords);
    half_t mask;
    int    hits;
    mask = '0;
    hits = 0;
    /* verilator unroll_disable */
    for (int c = 0; c < CODEWORDS; c++) begin
      if (all_codewords || chance(700) || (c == 3 && hits == 0)) begin
        mask = symbol_put(mask, c, device, 8'($urandom_range(255, 1)));
        hits++;
      end
    end
    return mask;
  endfunction

  function automatic void make_masks(rd_item_t item, output half_t mask0, output half_t mask1);
    mask0 = '0;
    mask1 = '0;
    case (item.err_kind)
      ERR_DEVICE: begin
        if (item.err_halves[0])
          mask0 = device_mask(item.dev_a, 0);
        if (item.err_halves[1])
          mask1 = device_mask(item.dev_a, 0);
      end
      ERR_TWO: begin
        if (item.err_halves[0])
          mask0 = device_mask(item.dev_a, 1) ^ device_mask(item.dev_b, 0);
        if (item.err_halves[1])
          mask1 = device_mask(item.dev_a, 1) ^ device_mask(item.dev_b, 0);
      end
      ERR_SPLIT: begin
        mask0 = device_mask(item.dev_a, 0);
        mask1 = device_mask(item.dev_b, 0);
      end
      ERR_BAD_FIRST: begin
        mask0 = device_mask(item.dev_b, 1) ^ device_mask((item.dev_b + 1) % DEVICES, 1);
        mask1 = device_mask(item.dev_a, 0);
      end
      ERR_ONES: begin
        /* verilator unroll_disable */
        for (int c = 0; c < CODEWORDS; c++) begin
          mask0 = symbol_put(mask0, c, item.dev_a, 8'hFF);
          mask1 = symbol_put(mask1, c, item.dev_a, 8'hFF);
        end
      end
      ERR_GARBAGE: begin
        /* verilator unroll_disable */
        for (int w = 0; w < 10; w++) begin
          mask0[32*w +: 32] = $urandom() & $urandom();
          mask1[32*w +: 32] = $urandom() & $urandom();
        end
      end
      default: ;
    endcase
  endfunction

  // Devices touched by an error mask, as a bit set
  function automatic logic [9:0] mask_devices(half_t mask);
    logic [9:0] devices;
    devices = '0;
    /* verilator unroll_disable */
    for (int c = 0; c < CODEWORDS; c++) begin
      /* verilator unroll_disable */
      for (int d = 0; d < DEVICES; d++)
        if (symbol_get(mask, c, d) != 8'h00)
          devices[d] = 1;
    end
    return devices;
  endfunction

  function automatic rd_item_t random_item(int s);
    rd_item_t item;
    int       pick;
    addr_t    a;
    bit       patrol;
    patrol = 0;
    if (lanes[s].patrol_count() > 0 && chance(patrol_pm)) begin
      a      = lanes[s].patrol_pop();
      patrol = 1;
    end else if (pool_size > 0 && chance(900)) begin
      a = pool[s][$urandom_range(pool_size - 1)];
    end else begin
      a = random_addr();
    end
    item        = read_item(a);
    item.patrol = patrol;
    pick        = $urandom_range(999);
    item.dev_a  = $urandom_range(7);
    item.dev_b  = (item.dev_a + $urandom_range(9, 1)) % 10;
    if (pick < err_device_pm) begin
      item.err_kind   = ERR_DEVICE;
      item.err_halves = $urandom_range(3, 1);
    end else if (pick < err_device_pm + err_check_pm) begin
      item.err_kind   = ERR_DEVICE;
      item.dev_a      = 8 + $urandom_range(1);
      item.err_halves = $urandom_range(3, 1);
    end else if (pick < err_device_pm + err_check_pm + err_two_pm) begin
      item.err_kind   = ERR_TWO;
      item.err_halves = $urandom_range(3, 1);
    end else if (pick < err_device_pm + err_check_pm + err_two_pm + err_split_pm) begin
      item.err_kind = ERR_SPLIT;
    end else if (pick < err_device_pm + err_check_pm + err_two_pm + err_split_pm + err_garbage_pm) begin
      item.err_kind = ERR_GARBAGE;
    end
    if (gap_max > 0 && chance(gap_pm))
      item.gap = $urandom_range(gap_max);
    if (after_max > 0 && chance(after_pm))
      item.after = $urandom_range(after_max);
    return item;
  endfunction

  function automatic void push_read(int s, rd_item_t item);
    lanes[s].read_push(item);
  endfunction

  function automatic void schedule_snoop(int s, longint c, addr_t a);
    snoop_t entry;
    entry.cycle = c;
    entry.addr  = a;
    lanes[s].snoop_push(entry);
  endfunction

  // Snoops and a wb_ready pattern placed when the first half of plan_addr is accepted in cycle c
  function automatic void apply_plan(int s, longint c);
    for (int i = 0; i < plan_snoop_count[s]; i++)
      schedule_snoop(s, c + plan_snoop_from[s] + i, plan_snoop_addr[s]);
    ready_from[s]    = c + plan_ready_from[s];
    ready_len[s]     = plan_ready_len[s];
    ready_bits[s]    = plan_ready_bits[s];
    plan_first_at[s] = c;
    plan_armed[s]    = 0;
  endfunction

  // Upper bound of queue entries held when a first half accepted in cycle c reaches P3
  function automatic int occupancy_bound(int s, longint c);
    int     occupancy;
    longint older_free;
    bit     older_unknown;
    longint free_at;
    cand_t  entry;
    occupancy     = 0;
    older_free    = 0;
    older_unknown = 0;
    if (wb_phase[s])
      occupancy++;
    if (wb_last_done[s] >= c - 2)
      occupancy++;
    for (int i = 0; i < lanes[s].cand_count(); i++) begin
      entry = lanes[s].cand_at(i);
      if (entry.cls == WBQ_NEVER)
        continue;
      if (entry.killed) begin
        free_at = entry.kill_at;
        if (entry.t_second + 4 > free_at)
          free_at = entry.t_second + 4;
        if (older_free > free_at)
          free_at = older_free;
        free_at += KILL_FREE_SLACK;
        if (older_unknown || free_at > c + 4)
          occupancy++;
        older_free = free_at;
      end else begin
        occupancy++;
        older_unknown = 1;
      end
    end
    return occupancy;
  endfunction

  // Statistics of a line that the ring left behind
  function automatic void resolve_skipped(int s, cand_t c);
    if (c.first_line) begin
      if (c.killed)
        killed_min[s]++;
      killed_max[s]++;
    end else if (!c.wb_en) begin
      lost_lines[s]++;
      if (c.killed) begin
        drop_max[s]++;
        killed_max[s]++;
      end else begin
        drop_min[s]++;
        drop_max[s]++;
      end
    end else if (c.killed) begin
      lost_lines[s]++;
      if (c.cls == WBQ_MUST) begin
        killed_min[s]++;
        killed_max[s]++;
      end else begin
        killed_max[s]++;
        drop_max[s]++;
      end
    end else begin
      lost_lines[s]++;
      drop_min[s]++;
      drop_max[s]++;
    end
  endfunction

  // Settle every remaining line, and report those that had to be written back
  function automatic void resolve_all(int s);
    cand_t c;
    while (lanes[s].cand_count() > 0) begin
      c = lanes[s].cand_pop();
      if (c.cls == WBQ_MUST && !c.killed)
        tb_error($sformatf("sc%0d line 0x%09h (first half at cycle %0d) was never written back",
                           s, c.addr, c.t_first));
      else
        resolve_skipped(s, c);
    end
  endfunction

  function automatic bit idle(int s);
    return lanes[s].read_count() == 0 && drv_step[s] == STEP_FETCH && !drv_busy[s] && lanes[s].rsp_count() == 0;
  endfunction

  // ==========================================================================
  // Accepted half
  // ==========================================================================

  function automatic void accept_half(int s, longint c);
    half_dec_t    dec;
    rsp_exp_t     exp;
    verdict_t     line_v;
    line_result_t result;
    cand_t        cand;
    bit           matched;
    bit           first_line;
    half_t        image0;
    half_t        image1;
    logic [9:0]   touched;
    half_t        half;
    addr_t        a;

    half = rd_data[s];
    a    = rd_addr[s];
    dec  = decode_half(half);
    exp.t_acc  = c;
    exp.last   = rd_last[s];
    exp.patrol = rd_patrol[s];
    exp.id     = rd_id[s];

    if (!rd_last[s]) begin
      if (rec[s].valid)
        rec[s].occupancy = 1;
      else
        rec[s].occupancy = 0;
      rec[s].occupancy += occupancy_bound(s, c);
      rec[s].valid      = 1;
      rec[s].addr       = a;
      rec[s].t_first    = c;
      rec[s].version    = drv_version[s];
      rec[s].half       = half;
      rec[s].verdict    = dec.verdict;
      rec[s].data       = payload_under(dec, dec.verdict);
      rec[s].killed     = 0;
      rec[s].kill_at    = 0;
      rec[s].first_line = fresh[s];
      rec[s].wb_en      = wb_enable[s];
      rec[s].wb_en_known = wb_enable_known[s];
      fresh[s]          = 0;
      exp.status = dec.verdict.status;
      exp.device = (dec.verdict.status == ST_CORR) ? dec.verdict.device : 4'd0;
      exp.data   = rec[s].data;
      lanes[s].rsp_push(exp);
      return;
    end

    matched = rec[s].valid && rec[s].addr == a;
    if (matched) begin
      line_v     = verdict_merge(rec[s].verdict, dec.verdict);
      first_line = rec[s].first_line;
    end else begin
      line_v.status = ST_UNCORR;
      line_v.device = 4'd0;
      first_line    = fresh[s];
      no_record_lines[s]++;
    end
    fresh[s]   = 0;
    exp.status = line_v.status;
    exp.device = (line_v.status == ST_CORR) ? line_v.device : 4'd0;
    exp.data   = payload_under(dec, dec.verdict);
    lanes[s].rsp_push(exp);

    result.addr   = a;
    result.status = line_v.status;
    result.device = line_v.device;
    result.patrol = rd_patrol[s];
    cm[s].line(result);
    if (line_v.status == ST_CORR)
      corr_seen[line_v.device]++;
    else if (line_v.status == ST_UNCORR)
      uncorr_seen++;

    if (matched && line_v.status == ST_CORR) begin
      cand.addr       = a;
      cand.t_first    = rec[s].t_first;
      cand.t_second   = c;
      cand.version    = rec[s].version;
      cand.wb0        = encode_half(rec[s].data);
      cand.wb1        = encode_half(exp.data);
      cand.killed     = rec[s].killed;
      cand.kill_at    = rec[s].kill_at;
      cand.first_line = first_line;
      cand.wb_en      = rec[s].wb_en || !rec[s].wb_en_known;
      cand.cls        = wbq_class(1, first_line, rec[s].wb_en, rec[s].occupancy);
      if (!rec[s].wb_en_known && cand.cls == WBQ_NEVER && !first_line)
        cand.cls = WBQ_MAY;
      if (!rec[s].wb_en_known && cand.cls == WBQ_MUST)
        cand.cls = WBQ_MAY;
      if (first_line)
        first_lines_seen[s]++;
      class_seen[cand.cls]++;
      image0          = image_half(s, a, rec[s].version, 0);
      image1          = image_half(s, a, drv_version[s], 1);
      touched         = mask_devices(rec[s].half ^ image0) | mask_devices(half ^ image1);
      cand.mem_ok     = (rec[s].version == drv_version[s]) && ($countones(touched) <= 1);
      lanes[s].cand_push(cand);
    end
    rec[s].valid = 0;
  endfunction

  // ==========================================================================
  // Write-back commit and completion
  // ==========================================================================

  function automatic void wb_commit(int s, longint c);
    cand_t c_front;
    bit    found;
    bit    reported;
    addr_t a;
    half_t d;
    a        = wb_addr[s];
    d        = wb_data[s];
    found    = 0;
    reported = 0;
    while (lanes[s].cand_count() > 0) begin
      c_front = lanes[s].cand_at(0);
      if (c_front.addr == a && c_front.wb0 == d && c_front.cls != WBQ_NEVER && !c_front.killed) begin
        found = 1;
        void'(lanes[s].cand_pop());
        break;
      end
      if (c_front.cls == WBQ_MUST && !c_front.killed && !reported) begin
        if (c_front.addr == a)
          tb_error($sformatf("sc%0d write-back 0x%09h first half data differs from the corrected line",
                             s, a));
        else
          tb_error($sformatf("sc%0d write-back 0x%09h out of ring order: line 0x%09h (first half at cycle %0d) was due",
                             s, a, c_front.addr, c_front.t_first));
        reported = 1;
      end
      void'(lanes[s].cand_pop());
      if (!(c_front.cls == WBQ_MUST && !c_front.killed))
        resolve_skipped(s, c_front);
    end
    if (!found) begin
      if (!reported)
        tb_error($sformatf("sc%0d write-back 0x%09h matches no queued line (snooped, refused or never corrected)",
                           s, a));
      c_front.addr    = a;
      c_front.wb0     = d;
      c_front.wb1     = 'x;
      c_front.mem_ok  = 0;
      c_front.version = version_before(s, a, c);
      c_front.t_first = c;
    end else begin
      wb_fresh: assert (version_before(s, a, c) == c_front.version)
        else tb_error($sformatf("sc%0d write-back 0x%09h committed at cycle %0d carries version %0d, memory holds %0d",
                                s, a, c, c_front.version, version_before(s, a, c)));
      if (c_front.mem_ok) begin
        wb_image0: assert (d == image_half(s, a, c_front.version, 0))
          else tb_error($sformatf("sc%0d write-back 0x%09h first half differs from the memory image", s, a));
      end
    end
    wb_phase[s]       = 1;
    wb_com[s]         = c_front;
    wb_commit_at[s]   = c;
    wb_second_seen[s] = 0;
    wb_late[s]        = 0;
    wb_done[s]++;
    wb_done_total[s]++;
  endfunction

  function automatic void wb_complete(int s, longint c);
    if (wb_com[s].wb1 !== 'x) begin
      wb_data1: assert (wb_data[s] == wb_com[s].wb1)
        else tb_error($sformatf("sc%0d write-back 0x%09h second half differs from the corrected line",
                                s, wb_addr[s]));
      if (wb_com[s].mem_ok) begin
        wb_image1: assert (wb_data[s] == image_half(s, wb_com[s].addr, wb_com[s].version, 1))
          else tb_error($sformatf("sc%0d write-back 0x%09h second half differs from the memory image",
                                  s, wb_addr[s]));
      end
    end
    wb_phase[s]     = 0;
    wb_last_done[s] = c;
  endfunction

  // ==========================================================================
  // Snoop effect on lines in flight
  // ==========================================================================

  function automatic void snoop_seen(int s, addr_t a, longint c);
    if (rec[s].valid && rec[s].addr == a && !rec[s].killed) begin
      rec[s].killed  = 1;
      rec[s].kill_at = c;
    end
    void'(lanes[s].cand_kill(a, c));
    if (wb_phase[s] && wb_com[s].addr == a)
      snoop_after_commit[s]++;
  endfunction

  function automatic addr_t snoop_target(int s);
    int pick;
    if (!chance(snoop_hit_pm))
      return (pool_size > 0) ? pool[s][$urandom_range(pool_size - 1)] : random_addr();
    pick = $urandom_range(4);
    if (pick == 0 && rec[s].valid)
      return rec[s].addr;
    if (pick == 1 && lanes[s].cand_count() > 0)
      return lanes[s].cand_at($urandom_range(lanes[s].cand_count() - 1)).addr;
    if (pick == 2 && drv_busy[s])
      return drv_item[s].addr;
    if (pick == 3 && wb_first_wait[s])
      return wb_first_addr[s];
    if (wb_phase[s])
      return wb_com[s].addr;
    return (pool_size > 0) ? pool[s][$urandom_range(pool_size - 1)] : random_addr();
  endfunction

  // ==========================================================================
  // Read driver
  // ==========================================================================

  function automatic void present_half(int s, bit second, longint next);
    half_t image;
    half_t mask;
    addr_t a;
    if (!second) begin
      if (!drv_held[s])
        drv_version[s] = version_of(s, drv_item[s].addr);
    end else if (!drv_item[s].send_first)
      drv_version[s] = version_of(s, drv_item[s].addr2);
    a     = second ? drv_item[s].addr2 : drv_item[s].addr;
    image = image_half(s, a, drv_version[s], second);
    mask  = second ? drv_mask1[s] : drv_mask0[s];
    rd_valid[s]  <= 1;
    rd_last[s]   <= second;
    rd_patrol[s] <= drv_item[s].patrol;
    rd_id[s]     <= drv_item[s].id;
    rd_addr[s]   <= a;
    rd_data[s]   <= image ^ mask;
    if (!second && !drv_shown[s] && drv_item[s].snoop_en && drv_item[s].snoop_off >= 0)
      schedule_snoop(s, next + drv_item[s].snoop_off, drv_item[s].addr);
    drv_shown[s] = 1;
    if (!rst_n && !second)
      drv_held[s] = 1;
  endfunction

  function automatic void present_idle(int s);
    rd_valid[s] <= 0;
    if (drive_junk) begin
      rd_last[s]   <= 1'($urandom_range(1));
      rd_patrol[s] <= 1'($urandom_range(1));
      rd_id[s]     <= 8'($urandom_range(255));
      rd_addr[s]   <= random_addr();
      /* verilator unroll_disable */
      for (int w = 0; w < 10; w++)
        rd_data[s][32*w +: 32] <= $urandom();
    end
  endfunction

  function automatic void drive_read(int s, longint next);
    bit  done;
    int  guard;
    done  = 0;
    guard = 0;
    while (!done && guard < 8) begin
      guard++;
      case (drv_step[s])
        STEP_FETCH: begin
          if (lanes[s].read_count() > 0) begin
            drv_item[s] = lanes[s].read_pop();
          end else if (gen_on[s]) begin
            drv_item[s] = random_item(s);
          end else begin
            present_idle(s);
            drv_busy[s] = 0;
            done = 1;
          end
          if (!done) begin
            drv_busy[s] = 1;
            make_masks(drv_item[s], drv_mask0[s], drv_mask1[s]);
            drv_count[s] = drv_item[s].lead;
            if (drv_item[s].snoop_en && drv_item[s].snoop_off < 0) begin
              schedule_snoop(s, next, drv_item[s].addr);
              drv_count[s] = -drv_item[s].snoop_off;
            end
            drv_step[s] = STEP_BEFORE;
          end
        end
        STEP_BEFORE: begin
          if (drv_count[s] > 0) begin
            drv_count[s]--;
            present_idle(s);
            done = 1;
          end else begin
            drv_step[s] = drv_item[s].send_first ? STEP_FIRST : STEP_SECOND;
          end
        end
        STEP_FIRST: begin
          present_half(s, 0, next);
          done = 1;
        end
        STEP_GAP: begin
          if (drv_count[s] > 0) begin
            drv_count[s]--;
            present_idle(s);
            done = 1;
          end else if (drv_item[s].send_second) begin
            drv_step[s] = STEP_SECOND;
          end else begin
            drv_step[s]  = STEP_AFTER;
            drv_count[s] = drv_item[s].after;
          end
        end
        STEP_SECOND: begin
          present_half(s, 1, next);
          done = 1;
        end
        default: begin
          if (drv_count[s] > 0) begin
            drv_count[s]--;
            present_idle(s);
            done = 1;
          end else begin
            drv_step[s] = STEP_FETCH;
            drv_busy[s] = 0;
          end
        end
      endcase
    end
    if (!done)
      present_idle(s);
  endfunction

  // Half presented in the cycle just ended was accepted
  function automatic void driver_accepted(int s);
    drv_shown[s] = 0;
    drv_held[s]  = 0;
    if (drv_step[s] == STEP_FIRST) begin
      drv_step[s]  = STEP_GAP;
      drv_count[s] = drv_item[s].gap;
    end else if (drv_step[s] == STEP_SECOND) begin
      drv_step[s]  = STEP_AFTER;
      drv_count[s] = drv_item[s].after;
    end
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================

  always @(posedge clk) begin
    /* verilator unroll_disable */
    for (int s = 0; s < NS; s++)
      subchannel_cycle(s, cycle);
    if (window_on)
      window_cycles++;
    cycle++;
  end

  function automatic void subchannel_cycle(int s, longint c);
    rsp_exp_t     e;
    int           latency;
    addr_t        a;
    bit           snoop_done;
    port_sample_t sample;

    // Nothing is judged before the first core reset
    if (rst_n && !reset_seen) begin
      present_idle(s);
      snp_valid[s] <= 0;
      wb_ready[s]  <= 0;
      pat_ready[s] <= 0;
      return;
    end

    // Controller in reset
    if (!rst_n) begin
      reset_seen = 1;
      reset_low[s]++;
      reset_high[s] = 0;
      if (reset_low[s] == 1) begin
        clear_subchannel(s);
        clear_results(s);
      end
      if (reset_low[s] >= RESET_SETTLE) begin
        quiet_in_reset: assert (!rd_ready[s] && !rsp_valid[s] && !wb_valid[s] && !pat_valid[s])
          else tb_error($sformatf("sc%0d controller port active during core reset (rd_ready %b rsp %b wb %b pat %b)",
                                  s, rd_ready[s], rsp_valid[s], wb_valid[s], pat_valid[s]));
      end
      snp_now_valid[s]  = 0;
      snp_prev_valid[s] = 0;
      snp_valid[s]     <= 0;
      wb_ready[s]      <= 0;
      pat_ready[s]     <= 0;

      // A read held across the reset keeps the data of its first showing,
      // and a host write in reset is not seen by the partition.
      if (drive_in_reset[s]) begin
        drive_read(s, c + 1);
        if (lanes[s].snoop_due(c + 1, a)) begin
          host_write(s, a, c + 1);
          snp_valid[s] <= 1;
          snp_addr[s]  <= a;
        end
      end else begin
        present_idle(s);
      end
      return;
    end
    reset_low[s] = 0;
    if (reset_high[s] < 1000000)
      reset_high[s]++;

    if (reset_seen && reset_high[s] > RESET_SETTLE) begin
      no_x: assert (!$isunknown({rd_ready[s], rsp_valid[s], wb_valid[s], pat_valid[s]}))
        else tb_error($sformatf("sc%0d controller control output is X", s));
      ready_out_of_reset: assert (rd_ready[s])
        else tb_error($sformatf("sc%0d rd_ready low out of reset", s));
    end

    // Corrected return
    if (rsp_valid[s]) begin
      if (window_on)
        window_rsp[s]++;
      if (lanes[s].rsp_count() == 0) begin
        tb_error($sformatf("sc%0d rsp_valid with no half outstanding", s));
      end else begin
        e       = lanes[s].rsp_pop();
        latency = int'(c - e.t_acc);
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        rsp_latency: assert (latency <= RSP_LATENCY_LIMIT)
          else tb_error($sformatf("sc%0d half accepted at cycle %0d returned after %0d cycles", s, e.t_acc, latency));
        rsp_fields: assert (rsp_last[s] == e.last && rsp_patrol[s] == e.patrol && rsp_id[s] == e.id)
          else tb_error($sformatf("sc%0d rsp last/patrol/id %b/%b/%0d, expected %b/%b/%0d (accepted cycle %0d)",
                                  s, rsp_last[s], rsp_patrol[s], rsp_id[s], e.last, e.patrol, e.id, e.t_acc));
        rsp_verdict: assert (rsp_status[s] == e.status && rsp_device[s] == e.device)
          else tb_error($sformatf("sc%0d rsp status/device %0d/%0d, expected %0d/%0d (last %b, accepted cycle %0d)",
                                  s, rsp_status[s], rsp_device[s], e.status, e.device, e.last, e.t_acc));
        rsp_payload: assert (rsp_data[s] == e.data)
          else tb_error($sformatf("sc%0d rsp data differs (last %b, status %0d, accepted cycle %0d)",
                                  s, e.last, e.status, e.t_acc));
      end
    end
    if (lanes[s].rsp_count() > 0 && c - lanes[s].rsp_front().t_acc >= RSP_LATENCY_LIMIT) begin
      e = lanes[s].rsp_pop();
      tb_error($sformatf("sc%0d half accepted at cycle %0d not returned within %0d cycles",
                         s, e.t_acc, RSP_LATENCY_LIMIT));
    end

    // Port trace
    if (trace_on[s]) begin
      sample.cycle     = c;
      sample.rd_accept = rd_valid[s] && rd_ready[s];
      sample.rd_last   = rd_last[s];
      sample.rd_addr   = rd_addr[s];
      sample.wb_valid  = wb_valid[s];
      sample.wb_ready  = wb_ready[s];
      sample.wb_last   = wb_last[s];
      sample.wb_addr   = wb_addr[s];
      sample.snp_valid = snp_now_valid[s];
      sample.snp_addr  = snp_now_addr[s];
      lanes[s].sample_push(sample);
    end

    // Read return
    if (rd_valid[s] && rd_ready[s]) begin
      if (plan_armed[s] && !rd_last[s] && rd_addr[s] == plan_addr[s])
        apply_plan(s, c);
      accept_half(s, c);
      driver_accepted(s);
    end

    // Write-back
    if (wb_valid[s]) begin
      if (!wb_phase[s]) begin
        if (wb_last[s]) begin
          tb_error($sformatf("sc%0d second write-back half 0x%09h without an accepted first half", s, wb_addr[s]));
        end else begin
          s0_gate: assert (!(snp_prev_valid[s] && snp_prev_addr[s] == wb_addr[s]))
            else tb_error($sformatf("sc%0d write-back 0x%09h first half valid in the cycle after its snoop",
                                    s, wb_addr[s]));
          if (wb_ready[s]) begin
            wb_commit(s, c);
            wb_first_wait[s] = 0;
          end else begin
            wb_first_wait[s] = 1;
            wb_first_addr[s] = wb_addr[s];
          end
        end
      end else begin
        if (!wb_last[s]) begin
          tb_error($sformatf("sc%0d first write-back half 0x%09h while line 0x%09h waits for its second half",
                             s, wb_addr[s], wb_com[s].addr));
        end else begin
          wb_second_addr_ok: assert (wb_addr[s] == wb_com[s].addr)
            else tb_error($sformatf("sc%0d second write-back half 0x%09h after first half 0x%09h",
                                    s, wb_addr[s], wb_com[s].addr));
          if (!wb_second_seen[s] && c - wb_commit_at[s] > second_gap_max)
            second_gap_max = int'(c - wb_commit_at[s]);
          if (wb_second_seen[s]) begin
            wb_second_held: assert (wb_addr[s] == wb_second_addr[s] && wb_data[s] == wb_second_data[s])
              else tb_error($sformatf("sc%0d second write-back half changed before wb_ready", s));
          end
          if (wb_ready[s]) begin
            wb_complete(s, c);
          end else begin
            wb_second_seen[s] = 1;
            wb_second_addr[s] = wb_addr[s];
            wb_second_data[s] = wb_data[s];
          end
        end
      end
    end else begin
      if (wb_first_wait[s])
        withdrawn[s]++;
      wb_first_wait[s] = 0;
      if (wb_phase[s]) begin
        wb_second_kept: assert (!wb_second_seen[s])
          else tb_error($sformatf("sc%0d second write-back half 0x%09h withdrawn before wb_ready", s, wb_com[s].addr));
        wb_second_soon: assert (wb_late[s] || c - wb_commit_at[s] <= WB_SECOND_LIMIT)
          else tb_error($sformatf("sc%0d second write-back half of 0x%09h not presented %0d cycles after commit",
                                  s, wb_com[s].addr, c - wb_commit_at[s]));
        if (c - wb_commit_at[s] > WB_SECOND_LIMIT)
          wb_late[s] = 1;
        wb_second_seen[s] = 0;
      end
    end

    // Snoop driven in this cycle
    if (snp_now_valid[s])
      snoop_seen(s, snp_now_addr[s], c);

    // Patrol requests
    if (pat_valid[s]) begin
      if (pat_wait[s]) begin
        pat_held: assert (pat_addr[s] == pat_wait_addr[s])
          else tb_error($sformatf("sc%0d pat_addr changed before pat_ready", s));
      end
      if (pat_ready[s]) begin
        if (walk_check[s]) begin
          walk_order: assert (pat_addr[s] == walk_next[s])
            else tb_error($sformatf("sc%0d patrol address 0x%09h, expected 0x%09h", s, pat_addr[s], walk_next[s]));
          walk_next[s] = (walk_next[s] == walk_end[s]) ? walk_start[s] : walk_next[s] + 1;
        end
        if (pat_last_at[s] >= 0 && c - pat_last_at[s] < pat_gap_min[s])
          pat_gap_min[s] = int'(c - pat_last_at[s]);
        if (pat_last_at[s] >= 0 && c - pat_last_at[s] > pat_gap_max[s])
          pat_gap_max[s] = int'(c - pat_last_at[s]);
        pat_last_at[s] = c;
        pat_count[s]++;
        lanes[s].patrol_push(pat_addr[s]);
        pat_wait[s] = 0;
      end else begin
        pat_wait[s]      = 1;
        pat_wait_addr[s] = pat_addr[s];
      end
    end else begin
      pat_kept: assert (!pat_wait[s])
        else tb_error($sformatf("sc%0d pat_valid withdrawn before pat_ready", s));
      pat_wait[s] = 0;
    end

    // Next read half
    drive_read(s, c + 1);

    // Next host write
    snp_prev_valid[s] = snp_now_valid[s];
    snp_prev_addr[s]  = snp_now_addr[s];
    snoop_done        = lanes[s].snoop_due(c + 1, a);
    if (!snoop_done && snoop_pm > 0 && chance(snoop_pm)) begin
      a          = snoop_target(s);
      snoop_done = 1;
    end
    snp_now_valid[s] = snoop_done;
    if (snoop_done) begin
      snp_now_addr[s] = a;
      host_write(s, a, c + 1);
      snp_valid[s] <= 1;
      snp_addr[s]  <= a;
    end else begin
      snp_valid[s] <= 0;
      if (drive_junk)
        snp_addr[s] <= random_addr();
    end

    // Next write-back and patrol acceptance
    if (ready_len[s] > 0 && c + 1 >= ready_from[s] && c + 1 < ready_from[s] + ready_len[s])
      wb_ready[s] <= ready_bits[s][c + 1 - ready_from[s]];
    else if (wb_force[s] >= 0)
      wb_ready[s] <= wb_force[s][0];
    else
      wb_ready[s] <= chance(wb_ready_pm);
    if (pat_force[s] >= 0)
      pat_ready[s] <= pat_force[s][0];
    else
      pat_ready[s] <= chance(pat_ready_pm);
  endfunction

endmodule
