diff -ru a/model/scrb_ref_pkg.sv b/model/scrb_ref_pkg.sv
--- a/model/scrb_ref_pkg.sv
+++ b/model/scrb_ref_pkg.sv
@@ -539,6 +539,95 @@
   endclass
 
   // ==========================================================================
+  // Identification, pass completion and interrupt
+  // ==========================================================================
+
+  localparam logic [15:0] BLOCK_CODE     = 16'h5C2B;
+  localparam int          BLOCK_REVISION = 2;
+
+  // Cycles from a taken pass-ending offer to its PAT_DONE bit
+  localparam int PASS_SET_DELAY = 2;
+
+  function automatic logic [31:0] id_value(int revision);
+    return {BLOCK_CODE, 16'(revision)};
+  endfunction
+
+  // A taken offer at or above the end address ends the pass and returns the
+  // walker to its start address
+  function automatic bit pass_ends(addr_t offered, addr_t last);
+    return offered >= last;
+  endfunction
+
+  function automatic addr_t walker_next(addr_t offered, addr_t start, addr_t last);
+    return pass_ends(offered, last) ? start : offered + 34'd1;
+  endfunction
+
+  // PAT_DONE, IRQ_STATUS, IRQ_ENABLE and the core's interrupt register, one
+  // core cycle a step. A write-one-to-clear in the cycle in which a bit sets
+  // leaves it set. The bench's bad-input runs change set_delay and
+  // clear_first.
+  class pass_model;
+    int                     set_delay;
+    bit                     clear_first;
+    logic [SUBCHANNELS-1:0] done;
+    logic [SUBCHANNELS-1:0] ending [4];
+    logic [2:0]             irq_enable;
+    bit                     pending;
+    bit                     log_nonempty;
+    bit                     log_overflow;
+    logic [SUBCHANNELS-1:0] clear_now;
+    bit                     enable_write;
+    logic [2:0]             enable_now;
+
+    function new();
+      set_delay   = PASS_SET_DELAY;
+      clear_first = 0;
+      core_reset();
+    endfunction
+
+    function void core_reset();
+      done         = '0;
+      irq_enable   = '0;
+      pending      = 0;
+      clear_now    = '0;
+      enable_write = 0;
+      log_nonempty = 0;
+      log_overflow = 0;
+      foreach (ending[i])
+        ending[i] = '0;
+    endfunction
+
+    function logic [2:0] irq_status();
+      return {|done, log_overflow, log_nonempty};
+    endfunction
+
+    function void write_pat_done(logic [31:0] data);
+      clear_now |= data[SUBCHANNELS-1:0];
+    endfunction
+
+    function void write_irq_enable(logic [31:0] data);
+      enable_write = 1;
+      enable_now   = data[2:0];
+    endfunction
+
+    // Pass-ending offers taken in this cycle, with the writes of this cycle
+    function void step(logic [SUBCHANNELS-1:0] taken_end);
+      for (int i = 3; i > 0; i--)
+        ending[i] = ending[i - 1];
+      ending[0] = taken_end;
+      pending   = |(irq_status() & irq_enable);
+      if (clear_first)
+        done = (ending[set_delay - 1] | done) & ~clear_now;
+      else
+        done = ending[set_delay - 1] | (done & ~clear_now);
+      if (enable_write)
+        irq_enable = enable_now;
+      clear_now    = '0;
+      enable_write = 0;
+    endfunction
+  endclass
+
+  // ==========================================================================
   // Self check of the arithmetic
   // ==========================================================================
 
diff -ru a/tb/scrb_tb.sv b/tb/scrb_tb.sv
--- a/tb/scrb_tb.sv
+++ b/tb/scrb_tb.sv
@@ -25,6 +25,7 @@
   localparam logic [15:0] TOP_LOG_DATA0  = 16'h0020;
   localparam logic [15:0] TOP_LOG_DATA1  = 16'h0024;
   localparam logic [15:0] TOP_LOG_POP    = 16'h0028;
+  localparam logic [15:0] TOP_PAT_DONE   = 16'h002C;
 
   localparam int PAT_CTRL     = 'h00;
   localparam int PAT_INTERVAL = 'h04;
@@ -54,12 +55,13 @@
   localparam int P_BANK        = 'h200;
   localparam int P_ROW         = 'h400;
 
-  localparam logic [31:0] ID_VALUE    = 32'h5C2B_0001;
   localparam logic [1:0]  RESP_OKAY   = 2'b00;
   localparam logic [1:0]  RESP_SLVERR = 2'b10;
 
   localparam int NS = SUBCHANNELS;
 
+  logic [31:0] id_expected = id_value(BLOCK_REVISION);
+
   function automatic logic [15:0] pat_reg(int n, int offset);
     return 16'(32'h0100 + 32'h20 * n + offset);
   endfunction
@@ -2414,7 +2416,7 @@
   // Bus behaviour while the core is in reset
   task automatic probe_core_reset();
     logic [31:0] data;
-    reg_expect(TOP_ID, ID_VALUE, "ID during core reset");
+    reg_expect(TOP_ID, id_expected, "ID during core reset");
     reg_read(TOP_STATUS, data);
     tb_check(data == 32'h1, $sformatf("STATUS 0x%08h during core reset", data));
     reg_expect_resp(TOP_CTRL, 0, RESP_SLVERR, "CTRL read during core reset");
@@ -2602,7 +2604,7 @@
       axi_reset(12);
       ref_reset(6);
     join
-    reg_expect(TOP_ID, ID_VALUE, "ID after all resets");
+    reg_expect(TOP_ID, id_expected, "ID after all resets");
     wait_sweep();
     reg_expect(TOP_CTRL, 0, "CTRL after all resets");
     restart_walkers();
@@ -2627,7 +2629,7 @@
         axi_reset(4);
       end
     join
-    reg_expect(TOP_ID, ID_VALUE, "ID after a minimum bus reset");
+    reg_expect(TOP_ID, id_expected, "ID after a minimum bus reset");
     reg_write(TOP_TICK_DIV, 1);
     reg_write(TOP_CTRL, 1);
     reg_read(part_reg(0, P_EPOCH), epoch[0]);
@@ -2715,7 +2717,7 @@
           axi_reset(4);
         end
       join
-      reg_expect(TOP_ID, ID_VALUE, "ID in the first cycle after a bus reset");
+      reg_expect(TOP_ID, id_expected, "ID in the first cycle after a bus reset");
       reg_read(part_reg(1, P_BANK_THRESH), data);
       tb_check(data == old_value || data == 32'h100 + k,
                $sformatf("BANK_THRESH 0x%08h after a write cut by axi_rst_n (before 0x%08h)", data, old_value));
@@ -3100,7 +3102,7 @@
       timing_watch(PORT_REF, 0, 4);
       begin
         cycles(20);
-        reg_expect(TOP_ID, ID_VALUE, "reset_timing: ID during ref_rst_n");
+        reg_expect(TOP_ID, id_expected, "reset_timing: ID during ref_rst_n");
       end
     join
 
@@ -3132,7 +3134,7 @@
       timing_watch(PORT_CORE, 0, WINDOW_CLK);
       begin
         cycles(8);
-        reg_expect(TOP_ID, ID_VALUE, "reset_timing: ID during rst_n");
+        reg_expect(TOP_ID, id_expected, "reset_timing: ID during rst_n");
       end
     join
     timing_report(PORT_CORE, 0);
@@ -3223,7 +3225,7 @@
     prime_lines();
 
     // Top registers
-    reg_expect(TOP_ID, ID_VALUE, "ID");
+    reg_expect(TOP_ID, id_expected, "ID");
     reg_expect(TOP_STATUS, 0, "STATUS");
     reg_expect(TOP_CTRL, 0, "CTRL reset");
     reg_expect(TOP_TICK_DIV, 0, "TICK_DIV reset");
@@ -3234,13 +3236,15 @@
     reg_expect(TOP_LOG_DATA0, 0, "LOG_DATA0 reset");
     reg_expect(TOP_LOG_DATA1, 0, "LOG_DATA1 reset");
     reg_expect(TOP_LOG_POP, 0, "LOG_POP read");
+    reg_expect(TOP_PAT_DONE, 0, "PAT_DONE reset");
     ro_check(TOP_ID, "ID");
     ro_check(TOP_STATUS, "STATUS");
     ro_check(TOP_LOG_COUNT, "LOG_COUNT");
     ro_check(TOP_LOG_DATA0, "LOG_DATA0");
     ro_check(TOP_LOG_DATA1, "LOG_DATA1");
+    ro_check(TOP_PAT_DONE, "PAT_DONE");
     rw_check(TOP_TICK_DIV, 32'h0000_FFFF, "TICK_DIV");
-    rw_check(TOP_IRQ_ENABLE, 32'h0000_0003, "IRQ_ENABLE");
+    rw_check(TOP_IRQ_ENABLE, 32'h0000_0007, "IRQ_ENABLE");
     irq_expect(0, "interrupts enabled with an empty log");
     rw_check(TOP_CTRL, 32'h0000_0001, "CTRL");
     reg_write(TOP_IRQ_STATUS, 32'hFFFF_FFFF);
@@ -3326,7 +3330,8 @@
 
     // Partial strobes
     strobe_check(TOP_CTRL, 1, "CTRL");
-    strobe_check(TOP_IRQ_ENABLE, 3, "IRQ_ENABLE");
+    strobe_check(TOP_IRQ_ENABLE, 7, "IRQ_ENABLE");
+    strobe_check(TOP_PAT_DONE, 32'h3F, "PAT_DONE");
     strobe_check(TOP_ID, 0, "ID");
     strobe_check(part_reg(1, P_CTRL), 0, "partition CTRL");
     strobe_check(part_reg(4, P_RD_COUNT + 8), 32'h77, "RD_COUNT");
@@ -3336,7 +3341,7 @@
     strobe_check(16'h9000, 32'h1, "unmapped address");
 
     // Unmapped addresses read 0 and ignore writes
-    unmapped = '{16'h002C, 16'h0030, 16'h0080, 16'h00FC, 16'h01C0, 16'h0200, 16'h0800, 16'h0FFC,
+    unmapped = '{16'h0030, 16'h0034, 16'h0080, 16'h00FC, 16'h01C0, 16'h0200, 16'h0800, 16'h0FFC,
                  16'h7000, 16'h8000, 16'hA5A4, 16'hFFFC};
     /* verilator unroll_disable */
     for (int n = 0; n < NS; n++) begin
@@ -3369,7 +3374,7 @@
     for (int i = 0; i < 24; i++) begin
       reg_write(part_reg(i % NS, P_BANK_THRESH), 32'(i * 37));
       reg_expect(part_reg(i % NS, P_BANK_THRESH), 32'(i * 37) & 32'h3FF, "BANK_THRESH with a slow master");
-      reg_expect(TOP_ID, ID_VALUE, "ID with a slow master");
+      reg_expect(TOP_ID, id_expected, "ID with a slow master");
     end
     u_axi.skew_max        = 0;
     u_axi.ready_delay_max = 0;
@@ -3450,6 +3455,656 @@
 
 
   // ==========================================================================
+  // Pass completion against the model
+  // ==========================================================================
+
+  // Measured on the RTL, not specified. A taken offer reaches pat_* in the
+  // next cycle while the partition's patrol buffer is empty, so the monitor
+  // steps the model two cycles behind the design. A top register write or
+  // read that the master starts at the bus clock edge after pass_cycle N is
+  // performed by the register file in cycle N + TOP_ACCESS_DELAY, when the
+  // bus and the register file are idle before it.
+  localparam int TOP_ACCESS_DELAY = 13;
+
+  pass_model     passes       = new();
+  int            pass_bad     = 0;
+  longint        pass_cycle   = 0;
+  bit            pass_exact   = 0;
+  bit            walk_on      [NS];
+  addr_t         walk_first   [NS];
+  addr_t         walk_last    [NS];
+  addr_t         walk_expect  [NS];
+  int            pass_count   [NS];
+  int            take_count   [NS];
+  longint        take_at      [NS];
+  bit            bus_reset_end [NS];
+  logic [NS-1:0] clear_at     [longint];
+  logic [2:0]    enable_at    [longint];
+  logic [NS-1:0] done_at      [longint];
+  logic [2:0]    status_at    [longint];
+  logic [2:0]    mask_at      [longint];
+  bit            pending_at   [longint];
+  longint        axi_rise     = -1;
+  bit            axi_seen     = 0;
+  int            irq_misses   = 0;
+
+  function automatic bit model_pass_ends(addr_t offered, addr_t last);
+    if (pass_bad == 7)
+      return offered == last;
+    return pass_ends(offered, last);
+  endfunction
+
+  always @(posedge clk) begin
+    logic [NS-1:0] ends;
+    bit            expected_irq;
+    pass_cycle++;
+    ends = '0;
+
+    if (!rst_n) begin
+      if (pass_bad != 4)
+        passes.core_reset();
+      foreach (walk_on[s])
+        walk_on[s] = 0;
+    end
+
+    // Offers as the controller sees them
+    /* verilator unroll_disable */
+    for (int s = 0; s < NS; s++) begin
+      if (walk_on[s] && pat_valid[s] && pat_ready[s]) begin
+        walk_order: assert (pat_addr[s] == walk_expect[s])
+          else tb_error($sformatf("sc%0d patrol offer 0x%09h, expected 0x%09h", s, pat_addr[s], walk_expect[s]));
+        take_count[s]++;
+        take_at[s] = pass_cycle;
+        if (model_pass_ends(pat_addr[s], walk_last[s])) begin
+          ends[s] = 1;
+          pass_count[s]++;
+          if (!axi_rst_n)
+            bus_reset_end[s] = 1;
+        end
+        walk_expect[s] = (pass_bad == 7 && !ends[s]) ? pat_addr[s] + 34'd1
+                                                      : walker_next(pat_addr[s], walk_first[s], walk_last[s]);
+      end
+    end
+
+    // Writes performed in the cycle that this step stands for
+    if (clear_at.exists(pass_cycle)) begin
+      passes.write_pat_done(32'(clear_at[pass_cycle]));
+      clear_at.delete(pass_cycle);
+    end
+    if (enable_at.exists(pass_cycle)) begin
+      passes.write_irq_enable(32'(enable_at[pass_cycle]));
+      enable_at.delete(pass_cycle);
+    end
+    passes.step(ends);
+    done_at[pass_cycle]    = passes.done;
+    status_at[pass_cycle]  = passes.irq_status();
+    mask_at[pass_cycle]    = passes.irq_enable;
+    pending_at[pass_cycle] = passes.pending;
+    if (done_at.exists(pass_cycle - 200)) begin
+      done_at.delete(pass_cycle - 200);
+      status_at.delete(pass_cycle - 200);
+      mask_at.delete(pass_cycle - 200);
+      pending_at.delete(pass_cycle - 200);
+    end
+
+    // The bus register takes the core's interrupt register at each rising
+    // edge of axi_clk_out
+    if (axi_clk_out === 1'b1 && !axi_seen)
+      axi_rise = pass_cycle - 1;
+    axi_seen = (axi_clk_out === 1'b1);
+    if (pass_exact && rst_n && axi_rst_n && !core_reset_recent() && axi_rise > 0
+        && pending_at.exists(axi_rise + 1)) begin
+      expected_irq = pending_at[axi_rise + 1];
+      irq_timing: assert (irq === expected_irq)
+        else begin
+          irq_misses++;
+          tb_error($sformatf("irq %b, model %b (PAT_DONE 0x%02h, IRQ_ENABLE %0d)", irq, expected_irq,
+                             done_at[axi_rise + 1], mask_at[axi_rise + 1]));
+        end
+    end
+  end
+
+  // A top register write at a core cycle that the model knows. The bus and
+  // the register file must be idle.
+  task automatic timed_write(input logic [15:0] addr, input logic [31:0] data, output longint performed);
+    @(posedge axi_clk_out);
+    performed = pass_cycle + TOP_ACCESS_DELAY;
+    if (addr == TOP_PAT_DONE)
+      clear_at[performed + 2] = data[NS-1:0];
+    else if (addr == TOP_IRQ_ENABLE)
+      enable_at[performed + 2] = (pass_bad == 6) ? data[2:0] & 3'b011 : data[2:0];
+    reg_write(addr, data);
+  endtask
+
+  // A top register read against the model at the cycle in which it is performed
+  task automatic timed_expect(input logic [15:0] addr, input string what);
+    logic [31:0] data;
+    logic [31:0] expected;
+    longint      performed;
+    @(posedge axi_clk_out);
+    performed = pass_cycle + TOP_ACCESS_DELAY;
+    reg_read(addr, data);
+    case (addr)
+      TOP_PAT_DONE:   expected = 32'(done_at[performed + 1]);
+      TOP_IRQ_STATUS: expected = 32'(status_at[performed + 1]);
+      default:        expected = 32'(mask_at[performed + 1]);
+    endcase
+    pass_read: assert (data === expected)
+      else tb_error($sformatf("%s (0x%04h) reads 0x%08h, model 0x%08h", what, addr, data, expected));
+  endtask
+
+  // ==========================================================================
+  // Run: pass_done
+  // ==========================================================================
+
+  task automatic walker_range(input int s, input addr_t first, input addr_t last, input int interval);
+    walk_on[s]         = 0;
+    u_mc.walk_check[s] = 0;
+    u_mc.pat_force[s]  = 1;
+    reg_write(pat_reg(s, PAT_CTRL), 0);
+    reg_write(pat_reg(s, PAT_INTERVAL), interval);
+    reg_write(pat_reg(s, PAT_START_LO), first[31:0]);
+    reg_write(pat_reg(s, PAT_START_HI), 32'(first[33:32]));
+    reg_write(pat_reg(s, PAT_END_LO), last[31:0]);
+    reg_write(pat_reg(s, PAT_END_HI), 32'(last[33:32]));
+    walk_first[s] = first;
+    walk_last[s]  = last;
+    pass_count[s] = 0;
+    take_count[s] = 0;
+  endtask
+
+  // The enabling write starts at the bus clock edge after pass_cycle `started`
+  task automatic walker_start(input int s, output longint started);
+    @(posedge axi_clk_out);
+    started        = pass_cycle;
+    walk_expect[s] = walk_first[s];
+    walk_on[s]     = 1;
+    reg_write(pat_reg(s, PAT_CTRL), 1);
+  endtask
+
+  task automatic walker_stop(input int s);
+    reg_write(pat_reg(s, PAT_CTRL), 0);
+    cycles(8);
+    walk_on[s] = 0;
+  endtask
+
+  task automatic wait_takes(input int s, input int count, input int limit);
+    int waited;
+    waited = 0;
+    while (take_count[s] < count && waited < limit) begin
+      @(posedge clk);
+      waited++;
+    end
+    takes_seen: assert (take_count[s] >= count)
+      else tb_error($sformatf("sc%0d %0d patrol offers taken in %0d cycles, expected %0d", s, take_count[s], limit,
+                              count));
+  endtask
+
+  // An earlier run in the same list can leave entries in the log
+  task automatic empty_log();
+    read_log();
+    reg_write(TOP_LOG_LOST, 0);
+    reg_write(TOP_IRQ_STATUS, 2);
+    /* verilator unroll_disable */
+    for (int s = 0; s < NS; s++)
+      u_mc.cm[s].clear_events();
+    passes.log_nonempty = 0;
+    passes.log_overflow = 0;
+  endtask
+
+  // Pass ends at intervals 0, 1 and 37, on ranges of one line and longer
+  task automatic pass_intervals();
+    longint started;
+    longint performed;
+    addr_t  a;
+    timed_write(TOP_IRQ_ENABLE, 4, performed);
+    timed_write(TOP_PAT_DONE, 32'h3F, performed);
+    timed_expect(TOP_PAT_DONE, "PAT_DONE before the first pass");
+
+    // One line at an odd interval, so that pass ends meet both phases of axi_clk_out
+    a = make_addr(0, 3, 600, 5, 3);
+    walker_range(3, a, a, 37);
+    walker_start(3, started);
+    /* verilator unroll_disable */
+    for (int i = 1; i <= 8; i++) begin
+      wait_takes(3, i, 120);
+      cycles(8);
+      timed_expect(TOP_IRQ_STATUS, "IRQ_STATUS after a pass end");
+      timed_write(TOP_PAT_DONE, 32'h8, performed);
+      timed_expect(TOP_PAT_DONE, "PAT_DONE after clearing bit 3");
+    end
+    walker_stop(3);
+    tb_check(pass_count[3] == take_count[3], $sformatf("sc3 one-line range: %0d offers, %0d pass ends", take_count[3],
+                                                       pass_count[3]));
+
+    // Five lines at an interval of 9
+    a = make_addr(1, 4, 601, 10, 4);
+    walker_range(4, a, a + 4, 9);
+    walker_start(4, started);
+    /* verilator unroll_disable */
+    for (int i = 1; i <= 4; i++) begin
+      wait_takes(4, 5 * i - 1, 200);
+      timed_expect(TOP_PAT_DONE, "PAT_DONE before the last line of a pass");
+      wait_takes(4, 5 * i, 200);
+      cycles(4);
+      timed_expect(TOP_PAT_DONE, "PAT_DONE after the last line of a pass");
+      timed_write(TOP_PAT_DONE, 32'h10, performed);
+    end
+    walker_stop(4);
+    tb_check(pass_count[4] == take_count[4] / 5, $sformatf("sc4 five-line range: %0d offers, %0d pass ends",
+                                                           take_count[4], pass_count[4]));
+
+    // Intervals 0 and 1, one line and three lines, all running together
+    a = make_addr(0, 1, 602, 0, 0);
+    walker_range(0, a, a, 0);
+    walker_range(1, a + 40, a + 40, 1);
+    walker_range(2, a + 80, a + 82, 1);
+    walker_range(5, a + 120, a + 122, 0);
+    walker_start(0, started);
+    walker_start(1, started);
+    walker_start(2, started);
+    walker_start(5, started);
+    /* verilator unroll_disable */
+    for (int i = 0; i < 6; i++) begin
+      cycles(13 + i);
+      timed_expect(TOP_PAT_DONE, "PAT_DONE with short intervals");
+      timed_write(TOP_PAT_DONE, 32'h27, performed);
+    end
+    /* verilator unroll_disable */
+    foreach (walk_on[s])
+      if (walk_on[s])
+        walker_stop(s);
+    cycles(8);
+    timed_expect(TOP_PAT_DONE, "PAT_DONE after the short intervals");
+    /* verilator unroll_disable */
+    for (int s = 0; s < NS; s++) begin
+      if (s == 0 || s == 1)
+        tb_check(pass_count[s] == take_count[s] && pass_count[s] >= 20,
+                 $sformatf("sc%0d one line at interval %0d: %0d offers, %0d pass ends", s, s, take_count[s],
+                           pass_count[s]));
+      if (s == 2 || s == 5)
+        tb_check(take_count[s] >= 20 && pass_count[s] == take_count[s] / 3,
+                 $sformatf("sc%0d three lines at interval %0d: %0d offers, %0d pass ends", s, (s == 2) ? 1 : 0,
+                           take_count[s], pass_count[s]));
+    end
+    timed_write(TOP_PAT_DONE, 32'h3F, performed);
+  endtask
+
+  // An end address below the start: every taken offer is the start address
+  // and ends a pass
+  task automatic pass_reversed();
+    longint started;
+    longint performed;
+    addr_t  a;
+    a = make_addr(1, 6, 603, 20, 1);
+    walker_range(1, a + 9, a, 5);
+    walker_start(1, started);
+    /* verilator unroll_disable */
+    for (int i = 1; i <= 4; i++) begin
+      wait_takes(1, 3 * i, 100);
+      timed_expect(TOP_PAT_DONE, "PAT_DONE with the end below the start");
+      timed_write(TOP_PAT_DONE, 32'h2, performed);
+    end
+    walker_stop(1);
+    tb_check(pass_count[1] == take_count[1] && take_count[1] >= 12,
+             $sformatf("sc1 end below start: %0d offers, %0d pass ends", take_count[1], pass_count[1]));
+    timed_expect(TOP_PAT_DONE, "PAT_DONE after the reversed range");
+  endtask
+
+  // A write of one in the cycle in which the bit sets, and one cycle either side
+  task automatic pass_clear_race();
+    longint performed;
+    longint started;
+    longint take_end;
+    longint target;
+    int     seen [3];
+    addr_t  a;
+    a = make_addr(0, 9, 604, 1, 2);
+    foreach (seen[i])
+      seen[i] = 0;
+    walker_range(2, a, a, 41);
+    walker_start(2, started);
+    wait_takes(2, 1, 100);
+    timed_write(TOP_PAT_DONE, 32'h4, performed);
+    /* verilator unroll_disable */
+    for (int trial = 0; trial < 9; trial++) begin
+      wait_takes(2, take_count[2] + 1, 100);
+
+      // The next pass-ending offer is seen in step take_end, two cycles after
+      // it is taken. A write performed one cycle after the take meets the set.
+      take_end = take_at[2] + 41;
+      target   = take_end - 1 + (trial % 3) - 1 - TOP_ACCESS_DELAY;
+      while (pass_cycle + 2 < target)
+        @(posedge axi_clk_out);
+      timed_write(TOP_PAT_DONE, 32'h4, performed);
+      cycles(4);
+      tb_check(take_at[2] == take_end, $sformatf("sc2 pass end seen in step %0d, expected %0d", take_at[2], take_end));
+      if (performed - (take_end - 1) >= -1 && performed - (take_end - 1) <= 1)
+        seen[performed - (take_end - 1) + 1]++;
+      timed_expect(TOP_PAT_DONE, $sformatf("PAT_DONE after a clear %0d cycles from the set", performed - (take_end - 1)));
+      if (performed == take_end - 1) begin
+        clear_race: assert (done_at[take_end + 2][2] === 1'b1)
+          else tb_error("model clears PAT_DONE bit 2 with a write in the cycle of its set");
+      end
+      timed_write(TOP_PAT_DONE, 32'h4, performed);
+    end
+    walker_stop(2);
+    tb_check(seen[0] > 0 && seen[1] > 0 && seen[2] > 0,
+             $sformatf("clears one cycle before, in and after the set: %0d, %0d, %0d", seen[0], seen[1], seen[2]));
+  endtask
+
+  // Disable mid-pass, with an offer pending, and in the cycle of the
+  // pass-ending offer
+  task automatic pass_disable();
+    longint started;
+    longint performed;
+    addr_t  a;
+    int     ends_before;
+
+    // Mid-pass, once with the bit clear and once with it set
+    a = make_addr(1, 2, 605, 0, 4);
+    walker_range(4, a, a + 7, 12);
+    walker_start(4, started);
+    wait_takes(4, 3, 100);
+    walker_stop(4);
+    tb_check(pass_count[4] == 0, "sc4 pass end from a disable mid-pass");
+    timed_expect(TOP_PAT_DONE, "PAT_DONE after a disable mid-pass");
+    walker_range(4, a, a + 3, 6);
+    walker_start(4, started);
+    wait_takes(4, 6, 100);
+    walker_stop(4);
+    timed_expect(TOP_PAT_DONE, "PAT_DONE after a disable mid-pass with the bit set");
+    tb_check(passes.done[4], "sc4 pass end not in the model before the disable");
+    timed_write(TOP_PAT_DONE, 32'h10, performed);
+
+    // Offer pending: pat_ready low fills the two-entry buffer, and the
+    // pass-ending third line waits at the walker
+    a = make_addr(0, 5, 606, 0, 1);
+    walker_range(1, a, a + 2, 1);
+    u_mc.pat_force[1] = 0;
+    walker_start(1, started);
+    cycles(40);
+    reg_write(pat_reg(1, PAT_CTRL), 0);
+    cycles(10);
+    u_mc.pat_force[1] = 1;
+    cycles(20);
+    walk_on[1] = 0;
+    tb_check(take_count[1] == 2 && pass_count[1] == ((pass_bad == 5) ? 1 : 0),
+             $sformatf("sc1 withdrawn offer: %0d offers taken, %0d pass ends", take_count[1], pass_count[1]));
+    timed_expect(TOP_PAT_DONE, "PAT_DONE after a withdrawn pass-ending offer");
+
+    // Disable at the bus clock edge n * interval after the enable lands the
+    // disable in the cycle in which the last offer is taken, and one cycle
+    // earlier or later with an odd product
+    /* verilator unroll_disable */
+    for (int shift = -1; shift <= 1; shift++) begin
+      int interval;
+      interval = (shift == 0) ? 12 : 11;
+      a = make_addr(1, 7, 607 + shift, 0, 5);
+      walker_range(5, a, a + 2, interval);
+      walker_start(5, started);
+      while (pass_cycle < started + 3 * interval + shift)
+        @(posedge axi_clk_out);
+      reg_write(pat_reg(5, PAT_CTRL), 0);
+      cycles(8);
+      walk_on[5] = 0;
+      if (shift < 0 || pass_bad == 5)
+        tb_check(take_count[5] == 2 && pass_count[5] == 0,
+                 $sformatf("sc5 disable %0d cycles from the last offer: %0d offers, %0d pass ends, expected 2 and 0",
+                           shift, take_count[5], pass_count[5]));
+      else
+        tb_check(take_count[5] == 3 && pass_count[5] == 1,
+                 $sformatf("sc5 disable %0d cycles from the last offer: %0d offers, %0d pass ends, expected 3 and 1",
+                           shift, take_count[5], pass_count[5]));
+      timed_expect(TOP_PAT_DONE, $sformatf("PAT_DONE after a disable %0d cycles from the last offer", shift));
+      timed_write(TOP_PAT_DONE, 32'h20, performed);
+    end
+  endtask
+
+  // A new range while the walker runs, with and without the sequence of the
+  // interface specification
+  task automatic pass_new_range();
+    longint started;
+    longint performed;
+    addr_t  a;
+    addr_t  b;
+
+    // With the sequence: the bit sets only after the new range has been offered
+    a = make_addr(0, 8, 608, 0, 4);
+    b = make_addr(1, 8, 609, 32, 4);
+    walker_range(4, a, a + 7, 9);
+    walker_start(4, started);
+    wait_takes(4, 3, 100);
+    reg_write(pat_reg(4, PAT_CTRL), 0);
+    cycles(4);
+    walk_on[4] = 0;
+    reg_write(pat_reg(4, PAT_START_LO), b[31:0]);
+    reg_write(pat_reg(4, PAT_START_HI), 32'(b[33:32]));
+    reg_write(pat_reg(4, PAT_END_LO), 32'(b[31:0] + 3));
+    reg_write(pat_reg(4, PAT_END_HI), 32'(b[33:32]));
+    walk_first[4] = b;
+    walk_last[4]  = b + 3;
+    timed_write(TOP_PAT_DONE, 32'h10, performed);
+    take_count[4] = 0;
+    walker_start(4, started);
+    wait_takes(4, 3, 100);
+    timed_expect(TOP_PAT_DONE, "PAT_DONE after three lines of the new range");
+    wait_takes(4, 4, 100);
+    cycles(4);
+    timed_expect(TOP_PAT_DONE, "PAT_DONE after the new range");
+    tb_check(pass_count[4] == 1 && passes.done[4], $sformatf("sc4 %0d pass ends over the new range", pass_count[4]));
+    walker_stop(4);
+    timed_write(TOP_PAT_DONE, 32'h10, performed);
+
+    // Without it: an end address below the current one ends the pass at the
+    // next taken offer, and a new start is used from the step after
+    a = make_addr(1, 10, 610, 0, 3);
+    walker_range(3, a, a + 15, 60);
+    walker_start(3, started);
+    wait_takes(3, 10, 800);
+    reg_write(pat_reg(3, PAT_END_LO), 32'(a[31:0] + 4));
+    walk_last[3] = a + 4;
+    timed_expect(TOP_PAT_DONE, "PAT_DONE after the end address was lowered");
+    wait_takes(3, 11, 100);
+    cycles(4);
+    tb_check(pass_count[3] == 1, $sformatf("sc3 %0d pass ends after the end address was lowered", pass_count[3]));
+    timed_expect(TOP_PAT_DONE, "PAT_DONE at the next offer after the end was lowered");
+    wait_takes(3, 12, 100);
+    reg_write(pat_reg(3, PAT_START_LO), 32'(a[31:0] + 2));
+    walk_first[3] = a + 2;
+    timed_write(TOP_PAT_DONE, 32'h8, performed);
+    wait_takes(3, 16, 300);
+    cycles(4);
+    timed_expect(TOP_PAT_DONE, "PAT_DONE after a pass from the new start");
+    walker_stop(3);
+    tb_check(pass_count[3] == 2, $sformatf("sc3 %0d pass ends after the new start", pass_count[3]));
+    timed_write(TOP_PAT_DONE, 32'h8, performed);
+  endtask
+
+  // Writes that change nothing, and the interrupt from each enable bit alone
+  task automatic pass_interrupt();
+    longint performed;
+    longint started;
+    addr_t  a;
+    timed_write(TOP_PAT_DONE, 32'h3F, performed);
+    a = make_addr(0, 11, 611, 0, 0);
+    walker_range(0, a, a, 7);
+    walker_start(0, started);
+    wait_takes(0, 1, 100);
+    walker_stop(0);
+    timed_expect(TOP_PAT_DONE, "PAT_DONE after one pass of walker 0");
+    timed_write(TOP_PAT_DONE, 0, performed);
+    timed_expect(TOP_PAT_DONE, "PAT_DONE after a write of 0");
+    timed_write(TOP_PAT_DONE, 32'hFFFF_FFC0, performed);
+    timed_expect(TOP_PAT_DONE, "PAT_DONE after a write to unused bits");
+    timed_write(TOP_IRQ_STATUS, 32'h4, performed);
+    timed_expect(TOP_IRQ_STATUS, "IRQ_STATUS after a write to bit 2");
+    timed_expect(TOP_PAT_DONE, "PAT_DONE after a write to IRQ_STATUS");
+
+    // Each enable bit alone with a pass end pending and an empty log
+    /* verilator unroll_disable */
+    for (int bit_index = 0; bit_index < 3; bit_index++) begin
+      timed_write(TOP_IRQ_ENABLE, 32'h1 << bit_index, performed);
+      timed_expect(TOP_IRQ_ENABLE, "IRQ_ENABLE with one bit");
+      irq_expect(bit_index == 2, $sformatf("IRQ_ENABLE bit %0d alone, a pass end pending, log empty", bit_index));
+    end
+
+    // IRQ_STATUS[2] is a level: it falls with the last PAT_DONE bit
+    timed_write(TOP_PAT_DONE, 32'h1, performed);
+    timed_expect(TOP_IRQ_STATUS, "IRQ_STATUS after the last PAT_DONE bit was cleared");
+    irq_expect(0, "PAT_DONE cleared");
+
+    // The log bits alone, with no pass end pending
+    pass_exact = 0;
+    u_mc.push_read(5, uncorrectable_item(make_addr(1, 12, 612, 3, 5)));
+    wait_idle(5, 200);
+    cycles(40);
+    passes.log_nonempty = 1;
+    pass_exact = 1;
+    timed_expect(TOP_IRQ_STATUS, "IRQ_STATUS with one log entry");
+    irq_expect(0, "log entry, only IRQ_ENABLE[2] set");
+    timed_write(TOP_IRQ_ENABLE, 1, performed);
+    irq_expect(1, "log entry, only IRQ_ENABLE[0] set");
+    timed_write(TOP_IRQ_ENABLE, 2, performed);
+    irq_expect(0, "log entry, only IRQ_ENABLE[1] set");
+    pass_exact = 0;
+    /* verilator unroll_disable */
+    for (int i = 0; i < 17; i++) begin
+      u_mc.push_read(i % NS, uncorrectable_item(make_addr(0, 13, 620 + i, 3, i % NS)));
+      wait_idle(i % NS, 200);
+      cycles(12);
+    end
+    cycles(40);
+    passes.log_overflow = 1;
+    pass_exact = 1;
+    timed_expect(TOP_IRQ_STATUS, "IRQ_STATUS after an overflow");
+    irq_expect(1, "overflow, only IRQ_ENABLE[1] set");
+    timed_write(TOP_IRQ_ENABLE, 0, performed);
+    irq_expect(0, "log full, interrupts disabled");
+    pass_exact = 0;
+    empty_log();
+    cycles(10);
+    pass_exact = 1;
+    timed_expect(TOP_IRQ_STATUS, "IRQ_STATUS after the log was emptied");
+  endtask
+
+  task automatic test_pass_done();
+    longint performed;
+    reg_expect(TOP_ID, id_expected, "ID");
+    reg_expect(TOP_PAT_DONE, 0, "PAT_DONE reset");
+    empty_log();
+    pass_exact = 1;
+    pass_intervals();
+    pass_reversed();
+    pass_clear_race();
+    pass_disable();
+    pass_new_range();
+    pass_interrupt();
+    timed_write(TOP_IRQ_ENABLE, 0, performed);
+    pass_exact = 0;
+    tb_check(irq_misses == 0, $sformatf("irq differed from the model in %0d cycles", irq_misses));
+  endtask
+
+  // ==========================================================================
+  // Run: pass_resets
+  // ==========================================================================
+
+  // A core reset alone and a bus reset alone in mid traffic, each followed by
+  // an access in its first cycle
+  task automatic test_pass_resets();
+    longint      started;
+    longint      performed;
+    logic [31:0] data;
+    logic [1:0]  resp;
+    bit          done;
+    addr_t       a;
+    prime_lines();
+    empty_log();
+
+    // Corrected lines only, so that the log stays empty
+    u_mc.err_device_pm  = 100;
+    u_mc.err_check_pm   = 0;
+    u_mc.err_two_pm     = 0;
+    u_mc.err_split_pm   = 0;
+    u_mc.err_garbage_pm = 0;
+    u_mc.snoop_pm       = 30;
+    u_mc.wb_ready_pm   = 800;
+    /* verilator unroll_disable */
+    for (int s = 0; s < NS; s++)
+      u_mc.gen_on[s] = 1;
+    pass_exact = 1;
+    a = make_addr(0, 14, 630, 0, 0);
+    walker_range(0, a, a, 0);
+    walker_range(3, a + 50, a + 51, 7);
+    walker_start(0, started);
+    walker_start(3, started);
+    timed_write(TOP_IRQ_ENABLE, 7, performed);
+    cycles(100);
+    timed_expect(TOP_PAT_DONE, "PAT_DONE before a core reset");
+    timed_expect(TOP_IRQ_ENABLE, "IRQ_ENABLE before a core reset");
+    irq_expect(1, "pass ends enabled before a core reset");
+
+    // Core reset alone: both registers answer SLVERR in the reset and read
+    // as zero after it
+    fork
+      core_reset(60);
+      begin
+        cycles(16);
+        reg_expect_resp(TOP_PAT_DONE, 0, RESP_SLVERR, "PAT_DONE read during core reset");
+        reg_expect_resp(TOP_PAT_DONE, 1, RESP_SLVERR, "PAT_DONE write during core reset");
+        reg_expect_resp(TOP_IRQ_ENABLE, 0, RESP_SLVERR, "IRQ_ENABLE read during core reset");
+        reg_expect_resp(TOP_IRQ_ENABLE, 1, RESP_SLVERR, "IRQ_ENABLE write during core reset");
+        reg_expect(TOP_ID, id_expected, "ID during core reset");
+      end
+    join
+    u_axi.read(TOP_PAT_DONE, data, resp, done);
+    tb_check(done && (resp == RESP_SLVERR || (resp == RESP_OKAY && data == passes.done)),
+             $sformatf("PAT_DONE in the first cycle after a core reset: answer %0d, 0x%08h, model 0x%02h", resp, data,
+                       passes.done));
+    u_axi.read(TOP_IRQ_ENABLE, data, resp, done);
+    tb_check(done && (resp == RESP_SLVERR || (resp == RESP_OKAY && data == passes.irq_enable)),
+             $sformatf("IRQ_ENABLE right after a core reset: answer %0d, 0x%08h, model %0d", resp, data,
+                       passes.irq_enable));
+    after_core_reset(1);
+    wait_sweep();
+    timed_expect(TOP_PAT_DONE, "PAT_DONE after a core reset");
+    timed_expect(TOP_IRQ_ENABLE, "IRQ_ENABLE after a core reset");
+    timed_expect(TOP_IRQ_STATUS, "IRQ_STATUS after a core reset");
+    irq_expect(0, "after a core reset");
+
+    // Bus reset alone: a pass end during it still sets its bit, and the
+    // enable is kept
+    walker_range(0, a, a, 0);
+    walker_range(2, a + 90, a + 90, 30);
+    walker_start(0, started);
+    timed_write(TOP_IRQ_ENABLE, 7, performed);
+    cycles(30);
+    walker_start(2, started);
+    pass_exact = 0;
+    axi_reset(16);
+    u_axi.read(TOP_PAT_DONE, data, resp, done);
+    tb_check(done && resp == RESP_OKAY && data == passes.done,
+             $sformatf("PAT_DONE in the first cycle after a bus reset: answer %0d, 0x%08h, model 0x%02h", resp, data,
+                       passes.done));
+    tb_check(bus_reset_end[2], "sc2 no pass end during the bus reset");
+    reg_expect(TOP_IRQ_ENABLE, 7, "IRQ_ENABLE after a bus reset");
+    irq_expect(1, "pass ends enabled after a bus reset");
+    walker_stop(0);
+    walker_stop(2);
+    cycles(10);
+    pass_exact = 1;
+    timed_expect(TOP_PAT_DONE, "PAT_DONE after a bus reset");
+    timed_expect(TOP_IRQ_ENABLE, "IRQ_ENABLE after a bus reset");
+    timed_write(TOP_PAT_DONE, 32'h3F, performed);
+    timed_write(TOP_IRQ_ENABLE, 0, performed);
+    cycles(10);
+    pass_exact = 0;
+    stop_traffic();
+    check_all_stats();
+    tb_check(irq_misses == 0, $sformatf("irq differed from the model in %0d cycles", irq_misses));
+  endtask
+
+  // ==========================================================================
   // Run: mixed
   // ==========================================================================
 
@@ -3595,7 +4250,7 @@
   // list in +test runs its runs in turn, after one start-up.
   typedef enum int {
     RUN_NONE, RUN_WORKLOAD, RUN_ERRORS, RUN_GAPS, RUN_SNOOP, RUN_COUNTERS, RUN_DECAY, RUN_ERRLOG,
-    RUN_RESETS, RUN_RESETS_BUS, RUN_RESET_TIMING, RUN_AXI, RUN_MIXED
+    RUN_RESETS, RUN_RESETS_BUS, RUN_RESET_TIMING, RUN_AXI, RUN_MIXED, RUN_PASS_DONE, RUN_PASS_RESETS
   } run_t;
 
   string run_list [$];
@@ -3616,6 +4271,8 @@
       "reset_timing": return RUN_RESET_TIMING;
       "axi":          return RUN_AXI;
       "mixed":        return RUN_MIXED;
+      "pass_done":    return RUN_PASS_DONE;
+      "pass_resets":  return RUN_PASS_RESETS;
       default:        return RUN_NONE;
     endcase
   endfunction
@@ -3644,6 +4301,17 @@
       test_name = "workload";
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
+
+    // Bad inputs: the model expects something that the specification does not
+    if (!$value$plusargs("pass_done_bad=%d", pass_bad))
+      pass_bad = 0;
+    case (pass_bad)
+      1: passes.set_delay = PASS_SET_DELAY - 1;
+      2: id_expected = id_value(BLOCK_REVISION - 1);
+      3: passes.clear_first = 1;
+      default: begin
+      end
+    endcase
     split_runs(test_name);
     tb_check(self_check() == 0, "reference model self check");
     if (run_list[0] == "counters")
@@ -3770,5 +4438,23 @@
       run_done = 1;
     end
   end
+
+  initial begin
+    wait (run_now != RUN_NONE);
+    if (run_listed(RUN_PASS_DONE)) begin
+      wait (run_now == RUN_PASS_DONE);
+      test_pass_done();
+      run_done = 1;
+    end
+  end
+
+  initial begin
+    wait (run_now != RUN_NONE);
+    if (run_listed(RUN_PASS_RESETS)) begin
+      wait (run_now == RUN_PASS_RESETS);
+      test_pass_resets();
+      run_done = 1;
+    end
+  end
 
 endmodule
