diff -ru a/rtl/top/scrb_axi_slave.sv b/rtl/top/scrb_axi_slave.sv
--- a/rtl/top/scrb_axi_slave.sv
+++ b/rtl/top/scrb_axi_slave.sv
@@ -41,7 +41,7 @@
   input  logic [31:0] core_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5C2B_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5C2B_0002;
   localparam logic [1:0]  OKAY     = 2'b00;
   localparam logic [1:0]  SLVERR   = 2'b10;
 
diff -ru a/rtl/top/scrb_regfile.sv b/rtl/top/scrb_regfile.sv
--- a/rtl/top/scrb_regfile.sv
+++ b/rtl/top/scrb_regfile.sv
@@ -42,6 +42,7 @@
   output logic [2:0]             walker_index,
   output logic [31:0]            walker_wdata,
   input  logic [LANES-1:0][31:0] walker_rdata,
+  input  logic [LANES-1:0]       walker_pass_end,
 
   // Partition registers
   output logic                   csr_start,
@@ -63,6 +64,7 @@
   localparam logic [5:0] LOG_DATA0          = 6'h08;
   localparam logic [5:0] LOG_DATA1          = 6'h09;
   localparam logic [5:0] LOG_POP            = 6'h0A;
+  localparam logic [5:0] PAT_DONE           = 6'h0B;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -122,7 +124,7 @@
 
   assign word          = access_addr[7:2];
   assign top_page      = (access_addr[15:8] == 8'h00);
-  assign top_register  = top_page && (word <= LOG_POP);
+  assign top_register  = top_page && (word <= PAT_DONE);
   assign walker_page   = (access_addr[15:8] == 8'h01);
   assign walker_lane   = access_addr[7:5];
   assign walker_hit    = walker_page && (walker_lane < 3'(LANES));
@@ -182,27 +184,60 @@
     end
   end
 
+  // The pass-done enable is clocked ungated, so that no clock gate is added
+  // to the tree.
+  logic irq_enable_pass_done;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      irq_enable_pass_done <= 1'b0;
+    end else if (top_write && (word == IRQ_ENABLE)) begin
+      irq_enable_pass_done <= access_wdata[2];
+    end
+  end
+
+  // ==========================================================================
+  // Pass done
+  // ==========================================================================
+
+  // A set wins over a clear in the same cycle, so that no pass end is lost
+  logic [LANES-1:0] pass_done;
+  logic [LANES-1:0] pass_done_clear;
+
+  assign pass_done_clear = (top_write && (word == PAT_DONE)) ? access_wdata[LANES-1:0] : '0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pass_done <= '0;
+    end else begin
+      pass_done <= walker_pass_end | (pass_done & ~pass_done_clear);
+    end
+  end
+
   // ==========================================================================
   // Top register reads
   // ==========================================================================
 
   logic [31:0] top_rdata;
-  logic [1:0]  irq_status;
+  logic [2:0]  irq_status;
+  logic [2:0]  irq_mask;
 
-  assign irq_status = {log_overflow, (log_count != '0)};
+  assign irq_status = {(pass_done != '0), log_overflow, (log_count != '0)};
+  assign irq_mask   = {irq_enable_pass_done, irq_enable};
 
   always_comb begin
     top_rdata = '0;
     case (word)
       CTRL:               top_rdata = {31'b0, tick_enable};
       TICK_DIV:           top_rdata = {16'b0, tick_divisor};
-      IRQ_STATUS:         top_rdata = {30'b0, irq_status};
-      IRQ_ENABLE:         top_rdata = {30'b0, irq_enable};
+      IRQ_STATUS:         top_rdata = {29'b0, irq_status};
+      IRQ_ENABLE:         top_rdata = {29'b0, irq_mask};
       LOG_COUNT:          top_rdata = {27'b0, log_count};
       LOG_OVERFLOW_COUNT: top_rdata = {16'b0, log_overflow_count};
       LOG_DATA0:          top_rdata = log_head_addr[31:0];
       LOG_DATA1:          top_rdata = {log_head_valid, 12'b0, log_head_subch, 2'b0, log_head_kind,
                                        log_head_device, 6'b0, log_head_addr[33:32]};
+      PAT_DONE:           top_rdata = {{(32 - LANES){1'b0}}, pass_done};
       default:            top_rdata = '0;
     endcase
     if (!top_register) begin
@@ -331,7 +366,7 @@
     if (!rst_n) begin
       irq_pending <= 1'b0;
     end else begin
-      irq_pending <= |(irq_status & irq_enable);
+      irq_pending <= |(irq_status & irq_mask);
     end
   end
 
diff -ru a/rtl/top/scrb_top.sv b/rtl/top/scrb_top.sv
--- a/rtl/top/scrb_top.sv
+++ b/rtl/top/scrb_top.sv
@@ -329,6 +329,7 @@
   logic [2:0]             walker_index;
   logic [31:0]            walker_wdata;
   logic [LANES-1:0][31:0] walker_rdata;
+  logic [LANES-1:0]       walker_pass_end;
   logic                   csr_start;
   logic [2:0]             csr_lane;
   logic                   csr_write;
@@ -369,6 +370,7 @@
     .walker_index             (walker_index),
     .walker_wdata             (walker_wdata),
     .walker_rdata             (walker_rdata),
+    .walker_pass_end          (walker_pass_end),
     .csr_start                (csr_start),
     .csr_lane                 (csr_lane),
     .csr_write                (csr_write),
@@ -484,7 +486,8 @@
       .access_rdata (walker_rdata[lane]),
       .walk_valid   (subch_walk_valid[lane]),
       .walk_ready   (subch_walk_ready[lane]),
-      .walk_addr    (subch_walk_addr[lane])
+      .walk_addr    (subch_walk_addr[lane]),
+      .pass_end     (walker_pass_end[lane])
     );
 
     scrb_partition_port u_port (
diff -ru a/rtl/top/scrb_walker.sv b/rtl/top/scrb_walker.sv
--- a/rtl/top/scrb_walker.sv
+++ b/rtl/top/scrb_walker.sv
@@ -17,7 +17,10 @@
   // Patrol offers to the partition
   output logic        walk_valid,
   input  logic        walk_ready,
-  output logic [33:0] walk_addr
+  output logic [33:0] walk_addr,
+
+  // End of a pass
+  output logic        pass_end
 );
 
   localparam logic [2:0] PAT_CTRL     = 3'd0;
@@ -80,12 +83,14 @@
   // ==========================================================================
 
   logic        accepted;
+  logic        at_end;
   logic [33:0] next_addr;
   logic        address_load;
   logic        address_clk;
 
   assign accepted  = walk_valid && walk_ready;
-  assign next_addr = (walk_addr >= end_addr) ? start_addr : walk_addr + 34'd1;
+  assign at_end    = (walk_addr >= end_addr);
+  assign next_addr = at_end ? start_addr : walk_addr + 34'd1;
 
   assign address_load = enable_rise || accepted || !rst_n;
 
@@ -106,6 +111,19 @@
     end
   end
 
+  // ==========================================================================
+  // Pass end
+  // ==========================================================================
+
+  // Ungated, so that no clock gate is added to the tree
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pass_end <= 1'b0;
+    end else begin
+      pass_end <= accepted && at_end;
+    end
+  end
+
   // ==========================================================================
   // Interval and offer
   // ==========================================================================
