diff -ruN a/rtl/subch/scrb_cnt_flop.sv b/rtl/subch/scrb_cnt_flop.sv
--- a/rtl/subch/scrb_cnt_flop.sv
+++ b/rtl/subch/scrb_cnt_flop.sv
@@ -117,7 +117,9 @@
   // Sticky flags
   // ==========================================================================
 
-  // A flag raised in the cycle of a clearing write stays set
+  // An increment that reaches the threshold sets its flag, also when the flag
+  // is set and a write clears it in the same cycle. A set flag needs no edge
+  // otherwise, so the gate opens on a raise or a clear.
   scrb_clock_gate u_gate_flags (
     .clk         (clk),
     .enable      (rst || (|raise) || (|flag_clear)),
@@ -129,7 +131,7 @@
     if (rst) begin
       flags <= '0;
     end else begin
-      flags <= (flags & ~flag_clear) | raise;
+      flags <= (flags & ~flag_clear) | reach;
     end
   end
 
diff -ruN a/rtl/subch/scrb_csr_slave.sv b/rtl/subch/scrb_csr_slave.sv
--- a/rtl/subch/scrb_csr_slave.sv
+++ b/rtl/subch/scrb_csr_slave.sv
@@ -18,6 +18,7 @@
   // Read-only state
   input  logic               clearing,
   input  logic               wbq_empty,
+  input  logic               patrol_held,
   input  logic [5:0]         wbq_count,
   input  logic [9:0]         epoch,
   input  logic [19:0]        rd_flags,
@@ -102,13 +103,15 @@
   // ==========================================================================
 
   logic          in_stats;
+  logic          stats_access;
   logic          in_rd_count;
   logic          in_bank;
   logic          in_row;
   logic          in_sram;
   logic          local_write;
 
-  assign in_stats    = request_addr[9:3] == 7'd1;
+  // Bit 9 selects the read-to-clear copy of a statistic
+  assign in_stats    = request_addr[8:3] == 6'd1;
   assign in_rd_count = request_addr[9:5] == 5'b00010 && request_addr[4:0] < 5'd20;
   assign in_bank     = request_addr[9:6] == 4'b0010;
   assign in_row      = request_addr[9:8] == 2'b01;
@@ -189,8 +192,12 @@
   // Writes to the counters
   // ==========================================================================
 
+  // A write clears a statistic, and a read of its copy does. A write to the
+  // copy and a read of the statistic clear nothing.
+  assign stats_access = request && in_stats && (request_write != request_addr[9]);
+
   for (genvar i = 0; i < 8; i++) begin : g_stats_clear
-    assign stats_clear[i] = local_write && in_stats && request_addr[2:0] == 3'(i);
+    assign stats_clear[i] = stats_access && request_addr[2:0] == 3'(i);
   end
 
   assign rd_flags_clear = (local_write && request_addr == ADDR_RD_FLAGS) ? request_wdata[19:0] : '0;
@@ -221,7 +228,7 @@
     end else begin
       case (request_addr)
         ADDR_CTRL:        local_rdata = {30'd0, ctrl_cnt_en, ctrl_wb_en};
-        ADDR_STATUS:      local_rdata = {18'd0, wbq_count, 6'd0, wbq_empty, clearing};
+        ADDR_STATUS:      local_rdata = {18'd0, wbq_count, 5'd0, patrol_held, wbq_empty, clearing};
         ADDR_RD_THRESH:   local_rdata = {24'd0, rd_threshold};
         ADDR_BANK_THRESH: local_rdata = {22'd0, bank_threshold};
         ADDR_ROW_THRESH:  local_rdata = {24'd0, row_threshold};
diff -ruN a/rtl/subch/scrb_mgmt.sv b/rtl/subch/scrb_mgmt.sv
--- a/rtl/subch/scrb_mgmt.sv
+++ b/rtl/subch/scrb_mgmt.sv
@@ -35,6 +35,7 @@
   input  logic          wb_killed_pulse,
   input  logic [5:0]    wbq_count,
   input  logic          wbq_empty,
+  input  logic          patrol_held,
   output logic          ctrl_wb_en
 );
 
@@ -220,6 +221,7 @@
     .csr_rsp_rdata  (csr_rsp_rdata),
     .clearing       (clearing),
     .wbq_empty      (wbq_empty),
+    .patrol_held    (patrol_held),
     .wbq_count      (wbq_count),
     .epoch          (epoch),
     .rd_flags       (rd_flags),
@@ -407,7 +409,8 @@
   assign stats_increment[7] = evt_drop_count;
 
   scrb_stats #(
-    .COUNT (8)
+    .COUNT (8),
+    .WIDE  (8'b1100_0000)
   ) u_stats (
     .clk       (clk),
     .rst       (rst),
diff -ruN a/rtl/subch/scrb_patrol_fwd.sv b/rtl/subch/scrb_patrol_fwd.sv
--- a/rtl/subch/scrb_patrol_fwd.sv
+++ b/rtl/subch/scrb_patrol_fwd.sv
@@ -5,6 +5,7 @@
 module scrb_patrol_fwd (
   input  logic          clk,
   input  logic          rst,
+  input  logic          rst_next,
 
   // Walker offers
   input  logic          walk_valid,
@@ -30,7 +31,9 @@
   assign head_free = !pat_valid || pop;
 
   // Ready ignores the pop of this cycle, so pat_ready from the south edge never
-  // reaches the walk_ready register at the north edge
+  // reaches the walk_ready register at the north edge. It is cleared from the
+  // reset of the next cycle, so that it is low in every cycle of a reset, as
+  // rd_ready is.
   assign held_level = 2'(pat_valid) + 2'(spare_valid) + 2'(push);
 
   always_ff @(posedge clk) begin
@@ -45,7 +48,7 @@
       end else begin
         spare_valid <= spare_valid || push;
       end
-      walk_ready <= held_level < 2'd2;
+      walk_ready <= !rst_next && held_level < 2'd2;
     end
   end
 
diff -ruN a/rtl/subch/scrb_stats.sv b/rtl/subch/scrb_stats.sv
--- a/rtl/subch/scrb_stats.sv
+++ b/rtl/subch/scrb_stats.sv
@@ -3,7 +3,9 @@
 // ----------------------------------------------------------------------------
 
 module scrb_stats #(
-  parameter int COUNT = 8
+  parameter int               COUNT = 8,
+  // Statistics whose increment can exceed 1
+  parameter logic [COUNT-1:0] WIDE  = '1
 ) (
   input  logic                    clk,
   input  logic                    rst,
@@ -26,7 +28,8 @@
     end
   end
 
-  // A clearing write wins over an increment in the same cycle
+  // A clear keeps the increment of its own cycle, so that no event is lost
+  // between a read and its clear
   for (genvar i = 0; i < COUNT; i++) begin : g_stat
     logic [31:0] count;
     logic [32:0] sum;
@@ -41,8 +44,10 @@
     );
 
     always_ff @(posedge value_clk[i]) begin
-      if (rst || clear[i]) begin
+      if (rst) begin
         count <= 32'd0;
+      end else if (clear[i]) begin
+        count <= {30'd0, WIDE[i] ? pending[i][1] : 1'b0, pending[i][0]};
       end else if (sum[32]) begin
         count <= 32'hFFFF_FFFF;
       end else begin
diff -ruN a/rtl/subch/scrb_subch.sv b/rtl/subch/scrb_subch.sv
--- a/rtl/subch/scrb_subch.sv
+++ b/rtl/subch/scrb_subch.sv
@@ -76,11 +76,13 @@
   // ==========================================================================
 
   logic rst;
+  logic rst_next;
 
   scrb_subch_reset u_reset (
-    .clk   (clk),
-    .rst_n (rst_n),
-    .rst   (rst)
+    .clk      (clk),
+    .rst_n    (rst_n),
+    .rst      (rst),
+    .rst_next (rst_next)
   );
 
   // The chains are stitched in layout, and test_mode selects no clock here
@@ -221,6 +223,7 @@
     .wb_killed_pulse    (wb_killed_pulse),
     .wbq_count          (wbq_count),
     .wbq_empty          (wbq_empty),
+    .patrol_held        (pat_valid),
     .ctrl_wb_en         (ctrl_wb_en)
   );
 
@@ -231,6 +234,7 @@
   scrb_patrol_fwd u_patrol_fwd (
     .clk        (clk),
     .rst        (rst),
+    .rst_next   (rst_next),
     .walk_valid (walk_valid),
     .walk_ready (walk_ready),
     .walk_addr  (walk_addr),
diff -ruN a/rtl/subch/scrb_subch_reset.sv b/rtl/subch/scrb_subch_reset.sv
--- a/rtl/subch/scrb_subch_reset.sv
+++ b/rtl/subch/scrb_subch_reset.sv
@@ -5,7 +5,8 @@
 module scrb_subch_reset (
   input  logic clk,
   input  logic rst_n,
-  output logic rst
+  output logic rst,
+  output logic rst_next
 );
 
   logic rst_stage;
@@ -16,4 +17,6 @@
     rst       <= rst_stage;
   end
 
+  assign rst_next = rst_stage;
+
 endmodule
diff -ruN a/rtl/top/scrb_axi_slave.sv b/rtl/top/scrb_axi_slave.sv
--- a/rtl/top/scrb_axi_slave.sv
+++ b/rtl/top/scrb_axi_slave.sv
@@ -41,7 +41,7 @@
   input  logic [31:0] core_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5C2B_0002;
+  localparam logic [31:0] ID_VALUE = 32'h5C2B_0003;
   localparam logic [1:0]  OKAY     = 2'b00;
   localparam logic [1:0]  SLVERR   = 2'b10;
 
@@ -218,26 +218,38 @@
     end
   end
 
+  logic awready_q;
+  logic wready_q;
+  logic arready_q;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      state         <= IDLE;
-      req           <= 1'b0;
-      req_write     <= 1'b0;
-      s_axi_awready <= 1'b0;
-      s_axi_wready  <= 1'b0;
-      s_axi_arready <= 1'b0;
+      state     <= IDLE;
+      req       <= 1'b0;
+      req_write <= 1'b0;
+      awready_q <= 1'b0;
+      wready_q  <= 1'b0;
+      arready_q <= 1'b0;
     end else begin
-      state         <= state_next;
-      req           <= req_next;
-      s_axi_awready <= (state_next == WRITE_ACCEPT);
-      s_axi_wready  <= (state_next == WRITE_ACCEPT);
-      s_axi_arready <= (state_next == READ_ACCEPT);
+      state     <= state_next;
+      req       <= req_next;
+      awready_q <= (state_next == WRITE_ACCEPT);
+      wready_q  <= (state_next == WRITE_ACCEPT);
+      arready_q <= (state_next == READ_ACCEPT);
       if (state == IDLE) begin
         req_write <= awvalid_q && wvalid_q;
       end
     end
   end
 
+  // In the first cycle of a reset the registers still hold their working
+  // values, and a transfer taken at its end would be lost. The synchronized
+  // reset is itself a register, so the readies are low in every cycle in
+  // which the slave is in reset.
+  assign s_axi_awready = awready_q & rst_n;
+  assign s_axi_wready  = wready_q & rst_n;
+  assign s_axi_arready = arready_q & rst_n;
+
   // ==========================================================================
   // Responses
   // ==========================================================================
diff -ruN a/rtl/top/scrb_csr_master.sv b/rtl/top/scrb_csr_master.sv
--- a/rtl/top/scrb_csr_master.sv
+++ b/rtl/top/scrb_csr_master.sv
@@ -43,6 +43,15 @@
   end
 
   assign done  = waiting && rsp_valid[target];
-  assign rdata = rsp_rdata[target];
+  // Lanes 6 and 7 do not exist, so their read data is written as release
+  // 2.1's netlist has it. A proof of the ECO'd netlist against a new
+  // synthesis of this text then holds in those states too.
+  always_comb begin
+    if (target < 3'(LANES)) begin
+      rdata = rsp_rdata[target];
+    end else begin
+      rdata = {rsp_rdata[target - 3'd4][31:3] | rsp_rdata[target - 3'd2][31:3], rsp_rdata[target - 3'd2][2:0]};
+    end
+  end
 
 endmodule
diff -ruN a/rtl/top/scrb_evt_slice.sv b/rtl/top/scrb_evt_slice.sv
--- a/rtl/top/scrb_evt_slice.sv
+++ b/rtl/top/scrb_evt_slice.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             rst_next_n,
   input  logic             scan_en,
 
   input  logic             in_valid,
@@ -18,8 +19,9 @@
   output logic [WIDTH-1:0] out_data
 );
 
-  // Ready is a register of its own. It stays low during reset, and the
-  // slice takes at most one event every two cycles.
+  // Ready is a register of its own. It is cleared from the reset of the next
+  // cycle, so that it is low in every cycle of a reset, and the slice takes
+  // at most one event every two cycles.
   logic take;
   logic full_next;
   logic data_clk;
@@ -33,7 +35,7 @@
       in_ready  <= 1'b0;
     end else begin
       out_valid <= full_next;
-      in_ready  <= !full_next;
+      in_ready  <= !full_next && rst_next_n;
     end
   end
 
diff -ruN a/rtl/top/scrb_partition_port.sv b/rtl/top/scrb_partition_port.sv
--- a/rtl/top/scrb_partition_port.sv
+++ b/rtl/top/scrb_partition_port.sv
@@ -5,6 +5,7 @@
 module scrb_partition_port (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        rst_next_n,
   input  logic        scan_en,
 
   // Register bus from the master
@@ -159,29 +160,33 @@
   scrb_evt_slice #(
     .WIDTH (40)
   ) u_port_evt (
-    .clk       (clk),
-    .rst_n     (rst_n),
-    .scan_en   (scan_en),
-    .in_valid  (evt_valid),
-    .in_ready  (evt_ready),
-    .in_data   ({evt_kind, evt_device, evt_addr}),
-    .out_valid (port_evt_valid),
-    .out_ready (port_evt_ready),
-    .out_data  (port_evt_data)
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .rst_next_n (rst_next_n),
+    .scan_en    (scan_en),
+    .in_valid   (evt_valid),
+    .in_ready   (evt_ready),
+    .in_data    ({evt_kind, evt_device, evt_addr}),
+    .out_valid  (port_evt_valid),
+    .out_ready  (port_evt_ready),
+    .out_data   (port_evt_data)
   );
 
+  // The port slice ahead holds nothing during reset, so this one needs no
+  // early clear
   scrb_evt_slice #(
     .WIDTH (40)
   ) u_pipe_evt (
-    .clk       (clk),
-    .rst_n     (rst_n),
-    .scan_en   (scan_en),
-    .in_valid  (port_evt_valid),
-    .in_ready  (port_evt_ready),
-    .in_data   (port_evt_data),
-    .out_valid (log_evt_valid),
-    .out_ready (log_evt_take),
-    .out_data  ({log_evt_kind, log_evt_device, log_evt_addr})
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .rst_next_n (rst_n),
+    .scan_en    (scan_en),
+    .in_valid   (port_evt_valid),
+    .in_ready   (port_evt_ready),
+    .in_data    (port_evt_data),
+    .out_valid  (log_evt_valid),
+    .out_ready  (log_evt_take),
+    .out_data   ({log_evt_kind, log_evt_device, log_evt_addr})
   );
 
   // ==========================================================================
diff -ruN a/rtl/top/scrb_regfile.sv b/rtl/top/scrb_regfile.sv
--- a/rtl/top/scrb_regfile.sv
+++ b/rtl/top/scrb_regfile.sv
@@ -20,6 +20,7 @@
 
   // Top registers
   output logic                   tick_enable,
+  output logic                   pat_hold,
   output logic [15:0]            tick_divisor,
   output logic                   irq_pending,
 
@@ -196,6 +197,15 @@
     end
   end
 
+  // The patrol hold is clocked ungated like the pass-done enable
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pat_hold <= 1'b0;
+    end else if (top_write && (word == CTRL)) begin
+      pat_hold <= access_wdata[1];
+    end
+  end
+
   // ==========================================================================
   // Pass done
   // ==========================================================================
@@ -228,7 +238,7 @@
   always_comb begin
     top_rdata = '0;
     case (word)
-      CTRL:               top_rdata = {31'b0, tick_enable};
+      CTRL:               top_rdata = {30'b0, pat_hold, tick_enable};
       TICK_DIV:           top_rdata = {16'b0, tick_divisor};
       IRQ_STATUS:         top_rdata = {29'b0, irq_status};
       IRQ_ENABLE:         top_rdata = {29'b0, irq_mask};
@@ -321,6 +331,19 @@
   logic        rdata_load;
   logic [31:0] rdata_next;
   logic        rdata_clk;
+  logic [31:0] walker_read;
+
+  // Lanes 6 and 7 do not exist, so their reads are written as release 2.1's
+  // netlist has them. A proof of the ECO'd netlist against a new synthesis of
+  // this text then holds in those states too.
+  always_comb begin
+    if (target_lane < 3'(LANES)) begin
+      walker_read = walker_rdata[target_lane];
+    end else begin
+      walker_read = {walker_rdata[target_lane - 3'd4][31:3] | walker_rdata[target_lane - 3'd2][31:3],
+                     walker_rdata[target_lane - 3'd2][2:0]};
+    end
+  end
 
   always_comb begin
     rdata_load = 1'b0;
@@ -332,7 +355,7 @@
       end
       WALKER_READ: begin
         rdata_load = 1'b1;
-        rdata_next = walker_rdata[target_lane];
+        rdata_next = walker_read;
       end
       CSR_WAIT: begin
         rdata_load = csr_done;
diff -ruN a/rtl/top/scrb_top.sv b/rtl/top/scrb_top.sv
--- a/rtl/top/scrb_top.sv
+++ b/rtl/top/scrb_top.sv
@@ -235,6 +235,7 @@
 
   logic [LANES-1:0] subch_rst_n;
   logic [LANES-1:0] lane_rst_n;
+  logic             lane_rst_next_n;
   logic             core_rst_n;
   logic             axi_rst_sync_n;
   logic             ref_rst_sync_n;
@@ -250,6 +251,7 @@
     .ref_rst_n           (ref_rst_n),
     .subch_rst_n         (subch_rst_n),
     .lane_rst_n          (lane_rst_n),
+    .lane_rst_next_n     (lane_rst_next_n),
     .core_rst_n          (core_rst_n),
     .divider_phase_clear (divider_phase_clear),
     .axi_rst_sync_n      (axi_rst_sync_n),
@@ -312,6 +314,7 @@
   // ==========================================================================
 
   logic                   tick_enable;
+  logic                   pat_hold;
   logic [15:0]            tick_divisor;
   logic [4:0]             log_count;
   logic                   log_overflow;
@@ -352,6 +355,7 @@
     .ack                      (core_ack),
     .rdata                    (core_rdata),
     .tick_enable              (tick_enable),
+    .pat_hold                 (pat_hold),
     .tick_divisor             (tick_divisor),
     .irq_pending              (irq_pending),
     .log_count                (log_count),
@@ -471,6 +475,9 @@
   logic [LANES-1:0][33:0] subch_evt_addr;
   logic [LANES-1:0]       subch_walk_valid;
   logic [LANES-1:0]       subch_walk_ready;
+  logic [LANES-1:0]       walker_valid;
+  logic [LANES-1:0]       walker_ready;
+  logic [LANES-1:0]       lane_hold;
   logic [LANES-1:0][33:0] subch_walk_addr;
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
@@ -484,15 +491,28 @@
       .access_index (walker_index),
       .access_wdata (walker_wdata),
       .access_rdata (walker_rdata[lane]),
-      .walk_valid   (subch_walk_valid[lane]),
-      .walk_ready   (subch_walk_ready[lane]),
+      .walk_valid   (walker_valid[lane]),
+      .walk_ready   (walker_ready[lane]),
       .walk_addr    (subch_walk_addr[lane]),
       .pass_end     (walker_pass_end[lane])
     );
 
+    // While held, the offer is kept from the partition and nothing is
+    // accepted, so the walker keeps its place and its interval count. The
+    // hold reaches each lane through a register beside the partition's pins,
+    // one cycle after PAT_HOLD, because the register file lies up to 300 um
+    // away and the partition samples walk_valid early in the cycle.
+    always_ff @(posedge clk) begin
+      lane_hold[lane] <= pat_hold;
+    end
+
+    assign subch_walk_valid[lane] = walker_valid[lane] && !lane_hold[lane];
+    assign walker_ready[lane]     = subch_walk_ready[lane] && !lane_hold[lane];
+
     scrb_partition_port u_port (
       .clk              (clk),
       .rst_n            (lane_rst_n[lane]),
+      .rst_next_n       (lane_rst_next_n),
       .scan_en          (scan_en),
       .master_req_valid (master_req_valid[lane]),
       .master_req_write (csr_write),
diff -ruN a/rtl/top/scrb_top_reset.sv b/rtl/top/scrb_top_reset.sv
--- a/rtl/top/scrb_top_reset.sv
+++ b/rtl/top/scrb_top_reset.sv
@@ -14,6 +14,7 @@
 
   output logic [LANES-1:0] subch_rst_n,
   output logic [LANES-1:0] lane_rst_n,
+  output logic             lane_rst_next_n,
   output logic             core_rst_n,
   output logic             divider_phase_clear,
   output logic             axi_rst_sync_n,
@@ -63,6 +64,9 @@
     core_rst_n    <= core_stage2_n;
   end
 
+  // The lanes' reset as it will be in the next cycle
+  assign lane_rst_next_n = core_stage2_n;
+
   // First cycle of a synchronized core reset
   assign divider_phase_clear = core_stage1_n & ~core_rst_sync_n;
 
