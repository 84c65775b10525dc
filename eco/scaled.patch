diff --git a/model/pre_model.py b/model/pre_model.py
index 3df83e4..29cc186 100644
--- a/model/pre_model.py
+++ b/model/pre_model.py
@@ -296,6 +296,7 @@ class Run:
     totals: list
     scales: list
     solves: list
+    scaled: int
 
 
 def reproject(steer, weights, mute, reg_diag, nsb, headroom):
@@ -336,4 +337,5 @@ def reproject(steer, weights, mute, reg_diag, nsb, headroom):
                 g = scales[16 * p + port]
                 for layer in range(LAYERS):
                     words.append(pack_element(scale_weight(wn[port][layer], g)))
-    return Run(words, table, totals, scales, solves)
+    scaled = sum(1 << index for index in range(32) if totals[index] > headroom[index] * 64)
+    return Run(words, table, totals, scales, solves, scaled)
diff --git a/rtl/top/pre_cdc.sv b/rtl/top/pre_cdc.sv
index f5f6038..d80b6f3 100644
--- a/rtl/top/pre_cdc.sv
+++ b/rtl/top/pre_cdc.sv
@@ -23,6 +23,7 @@ module pre_cdc (
   output logic [15:0]   row_cycles,
   output logic [15:0]   solve_cycles,
   output logic [19:0]   reproj_cycles,
+  output logic [31:0]   scaled,
 
   output logic          fabric_reset,
   output logic          cmd_run,
@@ -40,7 +41,8 @@ module pre_cdc (
   input  logic          load_done,
   input  logic [15:0]   cnt_row,
   input  logic [15:0]   cnt_solve,
-  input  logic [19:0]   cnt_reproj
+  input  logic [19:0]   cnt_reproj,
+  input  logic [31:0]   run_scaled
 );
 
   logic fabric_reset_flag;
@@ -143,10 +145,12 @@ module pre_cdc (
       row_cycles    <= 16'd0;
       solve_cycles  <= 16'd0;
       reproj_cycles <= 20'd0;
+      scaled        <= 32'd0;
     end else begin
       row_cycles    <= cnt_row;
       solve_cycles  <= cnt_solve;
       reproj_cycles <= cnt_reproj;
+      scaled        <= run_scaled;
     end
   end
 
diff --git a/rtl/top/pre_power.sv b/rtl/top/pre_power.sv
index f7e87e7..b9945da 100644
--- a/rtl/top/pre_power.sv
+++ b/rtl/top/pre_power.sv
@@ -18,7 +18,8 @@ module pre_power (
   input  logic             raw_end,
   output logic             scaled_valid,
   output logic [31:0]      scaled_data,
-  output logic             scaled_end
+  output logic             scaled_end,
+  output logic [31:0]      run_scaled
 );
 
   localparam logic [15:0] UNITY = 16'd32768;
@@ -301,6 +302,24 @@ module pre_power (
     assign scale[port] = value_q;
   end
 
+  // ports scaled by the run, one bit a scale as it is written; the scales come in port order, those of
+  // polarization 0 first, so after the run's 32 scales bit 16p + q holds port q of polarization p
+  logic scaled_clk;
+
+  cg_clock_gate u_scaled_gate (
+    .clk         (clk),
+    .enable      ((product_valid_q & product_tag_q.scale & ~frozen) | run_start | ~rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (scaled_clk)
+  );
+
+  always_ff @(posedge scaled_clk) begin
+    if (!rst_n || run_start)
+      run_scaled <= 32'd0;
+    else
+      run_scaled <= {~product_tag_q.covered, run_scaled[31:1]};
+  end
+
   // output scaling
   logic        output_clk;
   logic        select_clk;
diff --git a/rtl/top/pre_regs.sv b/rtl/top/pre_regs.sv
index 60230ae..10adc51 100644
--- a/rtl/top/pre_regs.sv
+++ b/rtl/top/pre_regs.sv
@@ -33,7 +33,8 @@ module pre_regs (
   input  logic          done,
   input  logic [15:0]   row_cycles,
   input  logic [15:0]   solve_cycles,
-  input  logic [19:0]   reproj_cycles
+  input  logic [19:0]   reproj_cycles,
+  input  logic [31:0]   scaled
 );
 
   localparam logic [3:0] ID            = 4'd0;
@@ -50,6 +51,7 @@ module pre_regs (
   localparam logic [3:0] ROW_CYCLES    = 4'd11;
   localparam logic [3:0] SOLVE_CYCLES  = 4'd12;
   localparam logic [3:0] REPROJ_CYCLES = 4'd13;
+  localparam logic [3:0] SCALED        = 4'd14;
 
   localparam logic [31:0] ENGINE_ID = 32'h5052_4531;
 
@@ -64,7 +66,7 @@ module pre_regs (
 
   assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
   assign headroom_address = ahb_haddr[8:7] == 2'b10;
-  assign register_address = ahb_haddr[8:6] == 3'b000 && ahb_haddr[5:2] <= REPROJ_CYCLES;
+  assign register_address = ahb_haddr[8:6] == 3'b000 && ahb_haddr[5:2] <= SCALED;
   assign mapped = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00 && ahb_haddr[11:9] == 3'b000 && (headroom_address || register_address);
 
   // data phase
@@ -299,6 +301,7 @@ module pre_regs (
         ROW_CYCLES:    ahb_hrdata = {16'd0, row_cycles};
         SOLVE_CYCLES:  ahb_hrdata = {16'd0, solve_cycles};
         REPROJ_CYCLES: ahb_hrdata = {12'd0, reproj_cycles};
+        SCALED:        ahb_hrdata = scaled;
         default:       ahb_hrdata = 32'd0;
       endcase
     end
diff --git a/rtl/top/pre_top.sv b/rtl/top/pre_top.sv
index 6b24409..5afd52f 100644
--- a/rtl/top/pre_top.sv
+++ b/rtl/top/pre_top.sv
@@ -80,6 +80,7 @@ module pre_top (
   logic [15:0]   status_row_cycles;
   logic [15:0]   status_solve_cycles;
   logic [19:0]   status_reproj_cycles;
+  logic [31:0]   status_scaled;
 
   pre_regs u_regs (
     .hclk           (hclk),
@@ -113,7 +114,8 @@ module pre_top (
     .done           (status_done),
     .row_cycles     (status_row_cycles),
     .solve_cycles   (status_solve_cycles),
-    .reproj_cycles  (status_reproj_cycles)
+    .reproj_cycles  (status_reproj_cycles),
+    .scaled         (status_scaled)
   );
 
   logic          fabric_reset;
@@ -133,6 +135,7 @@ module pre_top (
   logic [15:0]   cnt_row;
   logic [15:0]   cnt_solve;
   logic [19:0]   cnt_reproj;
+  logic [31:0]   run_scaled;
 
   pre_cdc u_cdc (
     .hclk           (hclk),
@@ -158,6 +161,7 @@ module pre_top (
     .row_cycles     (status_row_cycles),
     .solve_cycles   (status_solve_cycles),
     .reproj_cycles  (status_reproj_cycles),
+    .scaled         (status_scaled),
     .fabric_reset   (fabric_reset),
     .cmd_run        (cmd_run),
     .cmd_load       (cmd_load),
@@ -174,7 +178,8 @@ module pre_top (
     .load_done      (load_done),
     .cnt_row        (cnt_row),
     .cnt_solve      (cnt_solve),
-    .cnt_reproj     (cnt_reproj)
+    .cnt_reproj     (cnt_reproj),
+    .run_scaled     (run_scaled)
   );
 
   // sequencer and stall
@@ -531,7 +536,8 @@ module pre_top (
     .raw_end       (raw_end),
     .scaled_valid  (scaled_valid),
     .scaled_data   (scaled_data),
-    .scaled_end    (scaled_end)
+    .scaled_end    (scaled_end),
+    .run_scaled    (run_scaled)
   );
 
   pre_out u_out (
