diff -ruN a/rtl/top/pre_cdc.sv b/rtl/top/pre_cdc.sv
--- a/rtl/top/pre_cdc.sv
+++ b/rtl/top/pre_cdc.sv
@@ -24,6 +24,7 @@
   output logic [15:0]   solve_cycles,
   output logic [19:0]   reproj_cycles,
   output logic [31:0]   scaled,
+  output logic          scaled_event,
 
   output logic          fabric_reset,
   output logic          cmd_run,
@@ -42,7 +43,8 @@
   input  logic [15:0]   cnt_row,
   input  logic [15:0]   cnt_solve,
   input  logic [19:0]   cnt_reproj,
-  input  logic [31:0]   run_scaled
+  input  logic [31:0]   run_scaled,
+  input  logic          run_scaled_any
 );
 
   logic fabric_reset_flag;
@@ -127,6 +129,9 @@
   end
 
   assign done = request & acknowledge_seen & !core_reset;
+
+  // a START's DONE whose scaled ports are not all clear; the core holds the flag with the ports
+  assign scaled_event = done & !request_load & run_scaled_any;
   assign busy = request_pending | request | acknowledge_seen | running | loading | core_reset;
 
   // cycle counters
diff -ruN a/rtl/top/pre_power.sv b/rtl/top/pre_power.sv
--- a/rtl/top/pre_power.sv
+++ b/rtl/top/pre_power.sv
@@ -19,7 +19,8 @@
   output logic             scaled_valid,
   output logic [31:0]      scaled_data,
   output logic             scaled_end,
-  output logic [31:0]      run_scaled
+  output logic [31:0]      run_scaled,
+  output logic             run_scaled_any
 );
 
   localparam logic [15:0] UNITY = 16'd32768;
@@ -320,6 +321,14 @@
       run_scaled <= {~product_tag_q.covered, run_scaled[31:1]};
   end
 
+  // set once any port of the run is scaled
+  always_ff @(posedge scaled_clk) begin
+    if (!rst_n || run_start)
+      run_scaled_any <= 1'b0;
+    else
+      run_scaled_any <= run_scaled_any | ~product_tag_q.covered;
+  end
+
   // output scaling
   logic        output_clk;
   logic        select_clk;
diff -ruN a/rtl/top/pre_regs.sv b/rtl/top/pre_regs.sv
--- a/rtl/top/pre_regs.sv
+++ b/rtl/top/pre_regs.sv
@@ -34,7 +34,8 @@
   input  logic [15:0]   row_cycles,
   input  logic [15:0]   solve_cycles,
   input  logic [19:0]   reproj_cycles,
-  input  logic [31:0]   scaled
+  input  logic [31:0]   scaled,
+  input  logic          scaled_event
 );
 
   localparam logic [3:0] ID            = 4'd0;
@@ -54,7 +55,7 @@
   localparam logic [3:0] SCALED        = 4'd14;
 
   localparam logic [23:0] ENGINE_NAME = 24'h50_5245;
-  localparam logic [7:0]  REVISION    = 8'h31;
+  localparam logic [7:0]  REVISION    = 8'h32;
 
   localparam logic [12:0] STEERING_WORDS = 13'd1536;
   localparam logic [12:0] WEIGHT_WORDS   = 13'd1024;
@@ -263,15 +264,15 @@
 
   // interrupt
   logic       irq_clk;
-  logic [1:0] irq_status;
-  logic [1:0] irq_enable;
-  logic [1:0] irq_clear;
-  logic [1:0] irq_status_next;
-  logic [1:0] irq_enable_next;
-
-  assign irq_clear = write_irq_status ? ahb_hwdata[1:0] : 2'b00;
-  assign irq_status_next = (irq_status & ~irq_clear) | {refused, done};
-  assign irq_enable_next = write_irq_enable ? ahb_hwdata[1:0] : irq_enable;
+  logic [2:0] irq_status;
+  logic [2:0] irq_enable;
+  logic [2:0] irq_clear;
+  logic [2:0] irq_status_next;
+  logic [2:0] irq_enable_next;
+
+  assign irq_clear = write_irq_status ? ahb_hwdata[2:0] : 3'b000;
+  assign irq_status_next = (irq_status & ~irq_clear) | {scaled_event, refused, done};
+  assign irq_enable_next = write_irq_enable ? ahb_hwdata[2:0] : irq_enable;
 
   cg_clock_gate u_irq_gate (
     .clk         (hclk),
@@ -283,8 +284,8 @@
   // irq is taken from the next values and has no cycle of lag
   always_ff @(posedge irq_clk) begin
     if (!hresetn) begin
-      irq_status <= 2'b00;
-      irq_enable <= 2'b00;
+      irq_status <= 3'b000;
+      irq_enable <= 3'b000;
       irq        <= 1'b0;
     end else begin
       irq_status <= irq_status_next;
@@ -308,8 +309,8 @@
         LOAD_TABLE:    ahb_hrdata = {31'd0, load_table};
         LOAD_START:    ahb_hrdata = {21'd0, load_start};
         LOAD_COUNT:    ahb_hrdata = {20'd0, load_count};
-        IRQ_STATUS:    ahb_hrdata = {30'd0, irq_status};
-        IRQ_ENABLE:    ahb_hrdata = {30'd0, irq_enable};
+        IRQ_STATUS:    ahb_hrdata = {29'd0, irq_status};
+        IRQ_ENABLE:    ahb_hrdata = {29'd0, irq_enable};
         ROW_CYCLES:    ahb_hrdata = {16'd0, row_cycles};
         SOLVE_CYCLES:  ahb_hrdata = {16'd0, solve_cycles};
         REPROJ_CYCLES: ahb_hrdata = {12'd0, reproj_cycles};
diff -ruN a/rtl/top/pre_top.sv b/rtl/top/pre_top.sv
--- a/rtl/top/pre_top.sv
+++ b/rtl/top/pre_top.sv
@@ -81,6 +81,7 @@
   logic [15:0]   status_solve_cycles;
   logic [19:0]   status_reproj_cycles;
   logic [31:0]   status_scaled;
+  logic          status_scaled_event;
 
   pre_regs u_regs (
     .hclk           (hclk),
@@ -115,7 +116,8 @@
     .row_cycles     (status_row_cycles),
     .solve_cycles   (status_solve_cycles),
     .reproj_cycles  (status_reproj_cycles),
-    .scaled         (status_scaled)
+    .scaled         (status_scaled),
+    .scaled_event   (status_scaled_event)
   );
 
   logic          fabric_reset;
@@ -136,6 +138,7 @@
   logic [15:0]   cnt_solve;
   logic [19:0]   cnt_reproj;
   logic [31:0]   run_scaled;
+  logic          run_scaled_any;
 
   pre_cdc u_cdc (
     .hclk           (hclk),
@@ -162,6 +165,7 @@
     .solve_cycles   (status_solve_cycles),
     .reproj_cycles  (status_reproj_cycles),
     .scaled         (status_scaled),
+    .scaled_event   (status_scaled_event),
     .fabric_reset   (fabric_reset),
     .cmd_run        (cmd_run),
     .cmd_load       (cmd_load),
@@ -179,7 +183,8 @@
     .cnt_row        (cnt_row),
     .cnt_solve      (cnt_solve),
     .cnt_reproj     (cnt_reproj),
-    .run_scaled     (run_scaled)
+    .run_scaled     (run_scaled),
+    .run_scaled_any (run_scaled_any)
   );
 
   // sequencer and stall
@@ -537,7 +542,8 @@
     .scaled_valid  (scaled_valid),
     .scaled_data   (scaled_data),
     .scaled_end    (scaled_end),
-    .run_scaled    (run_scaled)
+    .run_scaled    (run_scaled),
+    .run_scaled_any (run_scaled_any)
   );
 
   pre_out u_out (
