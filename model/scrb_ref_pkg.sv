// ----------------------------------------------------------------------------
// scrb_ref_pkg.sv  Reference model of the scrub engine
// ----------------------------------------------------------------------------

package scrb_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes and encodings
  // ==========================================================================

  localparam int DEVICES       = 10;
  localparam int CODEWORDS     = 4;
  localparam int SUBCHANNELS   = 6;
  localparam int WBQ_DEPTH_MIN = 8;
  localparam int WBQ_DEPTH_MAX = 32;

  // Lines are placed in the queue only when this many entries stay free
  // under the worst occupancy estimate, because the estimate cannot see the
  // exact cycle in which an entry is released.
  localparam int WBQ_MARGIN    = 2;

  localparam logic [1:0] ST_CLEAN  = 2'd0;
  localparam logic [1:0] ST_CORR   = 2'd1;
  localparam logic [1:0] ST_UNCORR = 2'd2;

  localparam logic [1:0] CW_CLEAN  = 2'd0;
  localparam logic [1:0] CW_SINGLE = 2'd1;
  localparam logic [1:0] CW_UNCORR = 2'd2;

  localparam int EVT_UNCORR = 0;
  localparam int EVT_RD     = 1;
  localparam int EVT_BANK   = 2;
  localparam int EVT_ROW    = 3;

  localparam int WBQ_NEVER = 0;
  localparam int WBQ_MAY   = 1;
  localparam int WBQ_MUST  = 2;

  typedef logic [33:0]  addr_t;
  typedef logic [319:0] half_t;
  typedef logic [255:0] data_t;

  typedef struct packed {
    logic [1:0] status;
    logic [3:0] device;
  } verdict_t;

  typedef struct packed {
    verdict_t   verdict;
    data_t      raw;
    data_t      fixed;
  } half_dec_t;

  typedef struct packed {
    addr_t      addr;
    logic [1:0] status;
    logic [3:0] device;
    logic       patrol;
  } line_result_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [3:0] device;
    addr_t      addr;
  } event_t;

  // ==========================================================================
  // GF(2^8), polynomial 0x11D
  // ==========================================================================

  function automatic logic [7:0] gf_xtime(logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1D : 8'h00);
  endfunction

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] term;
    product = 8'h00;
    term    = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= term;
      term = gf_xtime(term);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_alpha(int exponent);
    logic [7:0] power;
    power = 8'h01;
    for (int i = 0; i < exponent; i++)
      power = gf_xtime(power);
    return power;
  endfunction

  function automatic logic [7:0] gf_inv(logic [7:0] a);
    logic [7:0] result;
    logic [7:0] base;
    int         exponent;
    result   = 8'h01;
    base     = a;
    exponent = 254;
    while (exponent > 0) begin
      if (exponent[0])
        result = gf_mul(result, base);
      base     = gf_mul(base, base);
      exponent = exponent >> 1;
    end
    return result;
  endfunction

  // 1 / (alpha^8 + alpha^9), checked by self_check
  localparam logic [7:0] CHECK_DIVISOR_INV = 8'h8A;

  // ==========================================================================
  // Codeword bit map
  // ==========================================================================

  function automatic logic [7:0] symbol_get(half_t half, int codeword, int device);
    return {half[80*codeword + 40 + 4*device +: 4], half[80*codeword + 4*device +: 4]};
  endfunction

  function automatic half_t symbol_put(half_t half, int codeword, int device, logic [7:0] value);
    half_t result;
    result = half;
    result[80*codeword + 4*device +: 4]      = value[3:0];
    result[80*codeword + 40 + 4*device +: 4] = value[7:4];
    return result;
  endfunction

  function automatic data_t half_payload(half_t half);
    /* verilator no_inline_task */
    data_t payload;
    /* verilator unroll_disable */
    for (int c = 0; c < CODEWORDS; c++) begin
      /* verilator unroll_disable */
      for (int d = 0; d < 8; d++)
        payload[64*c + 8*d +: 8] = symbol_get(half, c, d);
    end
    return payload;
  endfunction

  // ==========================================================================
  // Code
  // ==========================================================================

  function automatic half_t encode_half(data_t payload);
    /* verilator no_inline_task */
    half_t      half;
    logic [7:0] sym [10];
    logic [7:0] d0;
    logic [7:0] d1;
    half = '0;
    /* verilator unroll_disable */
    for (int c = 0; c < CODEWORDS; c++) begin
      d0 = 8'h00;
      d1 = 8'h00;
      /* verilator unroll_disable */
      for (int d = 7; d >= 0; d--) begin
        sym[d] = payload[64*c + 8*d +: 8];
        d0 ^= sym[d];
        d1 = gf_xtime(d1) ^ sym[d];
      end
      sym[9] = gf_mul(d1 ^ gf_mul(gf_alpha(8), d0), CHECK_DIVISOR_INV);
      sym[8] = d0 ^ sym[9];
      /* verilator unroll_disable */
      for (int d = 0; d < DEVICES; d++)
        half = symbol_put(half, c, d, sym[d]);
    end
    return half;
  endfunction

  function automatic void syndromes(half_t half, int codeword, output logic [7:0] s0, output logic [7:0] s1);
    logic [7:0] value;
    s0 = 8'h00;
    s1 = 8'h00;
    /* verilator unroll_disable */
    for (int d = DEVICES - 1; d >= 0; d--) begin
      value = symbol_get(half, codeword, d);
      s0 ^= value;
      s1 = gf_xtime(s1) ^ value;
    end
  endfunction

  // Codeword verdict: kind, device and error value
  function automatic void codeword_verdict(half_t half, int codeword,
                                           output logic [1:0] kind, output logic [3:0] device,
                                           output logic [7:0] value);
    logic [7:0] s0;
    logic [7:0] s1;
    logic [7:0] probe;
    int         hits;
    syndromes(half, codeword, s0, s1);
    kind    = CW_CLEAN;
    device  = 4'd0;
    value   = s0;
    hits = 0;
    if (s0 == 8'h00 && s1 == 8'h00)
      return;
    if (s0 != 8'h00) begin
      probe = s0;
      /* verilator unroll_disable */
      for (int d = 0; d < DEVICES; d++) begin
        if (probe == s1) begin
          hits++;
          device = 4'(d);
        end
        probe = gf_xtime(probe);
      end
    end
    kind = (hits == 1) ? CW_SINGLE : CW_UNCORR;
  endfunction

  function automatic verdict_t verdict_merge(verdict_t a, verdict_t b);
    verdict_t uncorrectable;
    uncorrectable.status = ST_UNCORR;
    uncorrectable.device = 4'd0;
    if (a.status == ST_CLEAN)
      return b;
    if (b.status == ST_CLEAN)
      return a;
    if (a.status == ST_CORR && b.status == ST_CORR && a.device == b.device)
      return a;
    return uncorrectable;
  endfunction

  // Half verdict, raw payload, and payload with every single error repaired
  function automatic half_dec_t decode_half(half_t half);
    /* verilator no_inline_task */
    half_dec_t  result;
    logic [1:0] kind;
    logic [3:0] device;
    logic [7:0] value;
    verdict_t   cw;
    result.verdict.status = ST_CLEAN;
    result.verdict.device = 4'd0;
    result.raw            = half_payload(half);
    result.fixed          = result.raw;
    /* verilator unroll_disable */
    for (int c = 0; c < CODEWORDS; c++) begin
      codeword_verdict(half, c, kind, device, value);
      case (kind)
        CW_CLEAN: begin
          cw.status = ST_CLEAN;
          cw.device = 4'd0;
        end
        CW_SINGLE: begin
          cw.status = ST_CORR;
          cw.device = device;
          if (device < 8)
            result.fixed[64*c + 8*device +: 8] ^= value;
        end
        default: begin
          cw.status = ST_UNCORR;
          cw.device = 4'd0;
        end
      endcase
      result.verdict = verdict_merge(result.verdict, cw);
    end
    return result;
  endfunction

  // Response payload of a half under the verdict that binds it
  function automatic data_t payload_under(half_dec_t dec, verdict_t binding);
    return (binding.status == ST_CORR) ? dec.fixed : dec.raw;
  endfunction

  // ==========================================================================
  // Memory image
  // ==========================================================================

  function automatic logic [63:0] mix64(logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic data_t image_payload(int subchannel, addr_t addr, int unsigned version, bit second);
    /* verilator no_inline_task */
    data_t       payload;
    logic [63:0] seed;
    seed = {27'(subchannel), 1'(second), addr, 2'b00} ^ (64'(version) << 40);
    /* verilator unroll_disable */
    for (int w = 0; w < 4; w++)
      payload[64*w +: 64] = mix64(seed ^ 64'(w) * 64'h1234_5678_9ABC_DEF1);
    return payload;
  endfunction

  function automatic half_t image_half(int subchannel, addr_t addr, int unsigned version, bit second);
    /* verilator no_inline_task */
    return encode_half(image_payload(subchannel, addr, version, second));
  endfunction

  // ==========================================================================
  // Address decode and row hash
  // ==========================================================================

  function automatic int addr_rank(addr_t a);
    return int'(a[28]);
  endfunction

  function automatic int bank_index(addr_t a);
    return int'({a[28], a[10:6]});
  endfunction

  function automatic int row_index(addr_t a);
    logic [7:0] row_low;
    row_low = a[18:11];
    return int'(row_low ^ {a[10:6], a[28], 2'b00});
  endfunction

  function automatic int row_tag(addr_t a);
    return int'({a[28], a[10:6], a[27:19]});
  endfunction

  function automatic int rd_index(addr_t a, int device);
    return 10 * addr_rank(a) + device;
  endfunction

  // Line address from rank, bank, row and column
  function automatic addr_t make_addr(int rank, int bank, int row, int column, int high);
    /* verilator no_inline_task */
    addr_t a;
    a[5:0]   = 6'(column);
    a[10:6]  = 5'(bank);
    a[27:11] = 17'(row);
    a[28]    = 1'(rank);
    a[33:29] = 5'(high);
    return a;
  endfunction

  // Row whose hashed index is the one given
  function automatic int row_for_index(int rank, int bank, int index, int row_high);
    /* verilator no_inline_task */
    logic [7:0] low;
    low = 8'(index) ^ {5'(bank), 1'(rank), 2'b00};
    return int'({9'(row_high), low});
  endfunction

  // ==========================================================================
  // Counter arithmetic
  // ==========================================================================

  function automatic int unsigned sat_inc(int unsigned value, int unsigned limit);
    return (value < limit) ? value + 1 : limit;
  endfunction

  function automatic int unsigned sub_floor(int unsigned count, int unsigned amount);
    return (count > amount) ? count - amount : 0;
  endfunction

  // ==========================================================================
  // Write-back queue eligibility
  // ==========================================================================

  // occupancy_bound counts the entries that may still be held when the
  // first half reaches P3, not counting the line itself
  function automatic int wbq_class(bit corrected, bit first_line, bit wb_enable, int occupancy_bound);
    if (!corrected || first_line || !wb_enable)
      return WBQ_NEVER;
    if (occupancy_bound + 1 + WBQ_MARGIN <= WBQ_DEPTH_MIN)
      return WBQ_MUST;
    return WBQ_MAY;
  endfunction

  // ==========================================================================
  // Counter model of one partition
  // ==========================================================================

  class counter_model;
    int unsigned rd_count   [20];
    bit          rd_flag    [20];
    int unsigned bank_count [64];
    bit          bank_flag  [64];
    bit          row_valid  [256];
    int unsigned row_tag_q  [256];
    int unsigned row_count  [256];
    int unsigned rd_thresh;
    int unsigned bank_thresh;
    int unsigned row_thresh;
    int unsigned lines_clean;
    int unsigned lines_corrected;
    int unsigned lines_uncorr;
    int unsigned bank_events;
    int unsigned row_events;
    bit          counters_on;
    event_t      events [$];

    function new();
      clear();
    endfunction

    function void clear();
      clear_counters();
      lines_clean     = 0;
      lines_corrected = 0;
      lines_uncorr    = 0;
      counters_on     = 1;
    endfunction

    // Counters, thresholds and events, statistics kept
    function void clear_counters();
      foreach (rd_count[i]) begin
        rd_count[i] = 0;
        rd_flag[i]  = 0;
      end
      foreach (bank_count[i]) begin
        bank_count[i] = 0;
        bank_flag[i]  = 0;
      end
      foreach (row_count[i]) begin
        row_valid[i] = 0;
        row_tag_q[i] = 0;
        row_count[i] = 0;
      end
      rd_thresh       = 0;
      bank_thresh     = 0;
      row_thresh      = 0;
      bank_events     = 0;
      row_events      = 0;
      events.delete();
    endfunction

    function int event_count();
      return events.size();
    endfunction

    function event_t event_at(int index);
      return events[index];
    endfunction

    function void clear_events();
      events.delete();
    endfunction

    function void push_event(int kind, int device, addr_t addr);
      event_t e;
      e.kind   = 2'(kind);
      e.device = 4'(device);
      e.addr   = addr;
      events.push_back(e);
    endfunction

    function void line(line_result_t r);
      int          index;
      int          tag;
      int unsigned prior;
      int          device;
      case (r.status)
        ST_CLEAN:  lines_clean     = sat_inc(lines_clean, 32'hFFFF_FFFF);
        ST_CORR:   lines_corrected = sat_inc(lines_corrected, 32'hFFFF_FFFF);
        default:   lines_uncorr    = sat_inc(lines_uncorr, 32'hFFFF_FFFF);
      endcase
      if (r.status == ST_CLEAN)
        return;
      if (r.status == ST_UNCORR)
        push_event(EVT_UNCORR, 15, r.addr);
      if (!counters_on)
        return;
      device = (r.status == ST_CORR) ? int'(r.device) : 15;

      // Rank-device counter
      if (r.status == ST_CORR) begin
        index = rd_index(r.addr, int'(r.device));
        rd_count[index] = sat_inc(rd_count[index], 255);
        if (rd_thresh != 0 && rd_count[index] >= rd_thresh && !rd_flag[index]) begin
          rd_flag[index] = 1;
          push_event(EVT_RD, device, r.addr);
        end
      end

      // Bank counter
      bank_events++;
      index = bank_index(r.addr);
      bank_count[index] = sat_inc(bank_count[index], 1023);
      if (bank_thresh != 0 && bank_count[index] >= bank_thresh && !bank_flag[index]) begin
        bank_flag[index] = 1;
        push_event(EVT_BANK, device, r.addr);
      end

      // Row counter
      row_events++;
      index = row_index(r.addr);
      tag   = row_tag(r.addr);
      if (!row_valid[index] || row_tag_q[index] != tag) begin
        prior           = 0;
        row_valid[index] = 1;
        row_tag_q[index] = tag;
        row_count[index] = 1;
      end else begin
        prior           = row_count[index];
        row_count[index] = sat_inc(row_count[index], 255);
      end
      if (row_thresh != 0 && prior < row_thresh && row_count[index] >= row_thresh)
        push_event(EVT_ROW, device, r.addr);
    endfunction

    // Ticks while no line result is in flight
    function void ticks(int unsigned n);
      foreach (rd_count[i])
        rd_count[i] = sub_floor(rd_count[i], n);
      foreach (bank_count[i])
        bank_count[i] = sub_floor(bank_count[i], n);
      foreach (row_count[i])
        row_count[i] = sub_floor(row_count[i], n);
    endfunction

    function void write_bank(int index, logic [31:0] value);
      bank_count[index] = value[9:0];
      bank_flag[index]  = value[20];
    endfunction

    function void write_row(int index, logic [31:0] value);
      row_valid[index] = value[31];
      row_tag_q[index] = value[30:16];
      row_count[index] = value[7:0];
    endfunction

    function logic [31:0] bank_word(int index);
      return {11'd0, bank_flag[index], 10'd0, 10'(bank_count[index])};
    endfunction

    function logic [31:0] row_word(int index);
      return {row_valid[index], 15'(row_tag_q[index]), 8'd0, 8'(row_count[index])};
    endfunction

    function logic [31:0] rd_flags_word();
      logic [31:0] word;
      word = '0;
      foreach (rd_flag[i])
        word[i] = rd_flag[i];
      return word;
    endfunction
  endclass

  // ==========================================================================
  // Identification, pass completion and interrupt
  // ==========================================================================

  localparam logic [15:0] BLOCK_CODE     = 16'h5C2B;
  localparam int          BLOCK_REVISION = 2;

  // Cycles from a taken pass-ending offer to its PAT_DONE bit
  localparam int PASS_SET_DELAY = 2;

  function automatic logic [31:0] id_value(int revision);
    return {BLOCK_CODE, 16'(revision)};
  endfunction

  // A taken offer at or above the end address ends the pass and returns the
  // walker to its start address
  function automatic bit pass_ends(addr_t offered, addr_t last);
    return offered >= last;
  endfunction

  function automatic addr_t walker_next(addr_t offered, addr_t start, addr_t last);
    return pass_ends(offered, last) ? start : offered + 34'd1;
  endfunction

  // PAT_DONE, IRQ_STATUS, IRQ_ENABLE and the core's interrupt register, one
  // core cycle a step. A write-one-to-clear in the cycle in which a bit sets
  // leaves it set. The bench's bad-input runs change set_delay and
  // clear_first.
  class pass_model;
    int                     set_delay;
    bit                     clear_first;
    logic [SUBCHANNELS-1:0] done;
    logic [SUBCHANNELS-1:0] ending [4];
    logic [2:0]             irq_enable;
    bit                     pending;
    bit                     log_nonempty;
    bit                     log_overflow;
    logic [SUBCHANNELS-1:0] clear_now;
    bit                     enable_write;
    logic [2:0]             enable_now;

    function new();
      set_delay   = PASS_SET_DELAY;
      clear_first = 0;
      core_reset();
    endfunction

    function void core_reset();
      done         = '0;
      irq_enable   = '0;
      pending      = 0;
      clear_now    = '0;
      enable_write = 0;
      log_nonempty = 0;
      log_overflow = 0;
      foreach (ending[i])
        ending[i] = '0;
    endfunction

    function logic [2:0] irq_status();
      return {|done, log_overflow, log_nonempty};
    endfunction

    function void write_pat_done(logic [31:0] data);
      clear_now |= data[SUBCHANNELS-1:0];
    endfunction

    function void write_irq_enable(logic [31:0] data);
      enable_write = 1;
      enable_now   = data[2:0];
    endfunction

    // Pass-ending offers taken in this cycle, with the writes of this cycle
    function void step(logic [SUBCHANNELS-1:0] taken_end);
      for (int i = 3; i > 0; i--)
        ending[i] = ending[i - 1];
      ending[0] = taken_end;
      pending   = |(irq_status() & irq_enable);
      if (clear_first)
        done = (ending[set_delay - 1] | done) & ~clear_now;
      else
        done = ending[set_delay - 1] | (done & ~clear_now);
      if (enable_write)
        irq_enable = enable_now;
      clear_now    = '0;
      enable_write = 0;
    endfunction
  endclass

  // ==========================================================================
  // Self check of the arithmetic
  // ==========================================================================

  function automatic int self_check();
    /* verilator no_inline_task */
    int          failures;
    data_t       payload;
    half_t       half;
    half_t       bad;
    half_dec_t   dec;
    logic [7:0]  s0;
    logic [7:0]  s1;
    failures = 0;
    if (gf_mul(gf_alpha(8) ^ gf_alpha(9), CHECK_DIVISOR_INV) != 8'h01)
      failures++;
    if (gf_inv(8'h27) != CHECK_DIVISOR_INV)
      failures++;
    if (gf_alpha(8) != 8'h1D || gf_alpha(255) != 8'h01)
      failures++;
    /* verilator unroll_disable */
    for (int trial = 0; trial < 40; trial++) begin
      payload = image_payload(trial % 6, 34'(trial * 977), trial, trial[0]);
      half    = encode_half(payload);
      /* verilator unroll_disable */
      for (int c = 0; c < CODEWORDS; c++) begin
        syndromes(half, c, s0, s1);
        if (s0 != 0 || s1 != 0)
          failures++;
      end
      if (half_payload(half) != payload)
        failures++;
      bad = half;
      /* verilator unroll_disable */
      for (int c = 0; c < CODEWORDS; c++)
        bad = symbol_put(bad, c, trial % 10, symbol_get(bad, c, trial % 10) ^ 8'(c + 1 + trial));
      dec = decode_half(bad);
      if (dec.verdict.status != ST_CORR || dec.verdict.device != 4'(trial % 10) || dec.fixed != payload)
        failures++;
    end
    return failures;
  endfunction

endpackage
