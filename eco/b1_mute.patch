Revision B1 mute: TOP_CTRL bits 7:4 mute carriers 0 to 3 by clearing their bit of the slot_sel register's D input.

--- a/rtl/top/cfg_arbiter.sv
+++ b/rtl/top/cfg_arbiter.sv
@@ -13,6 +13,7 @@
   input  logic             write_phase,
   input  logic             swap_pending,
   output logic             run,
+  output logic [3:0]       mute,
   output logic             swap_request,
   output logic             schedule_write,
   output logic [6:0]       schedule_address,
@@ -123,10 +124,12 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       run <= 1'b0;
+      mute <= '0;
       schedule_address <= '0;
     end else begin
       if (write_control) begin
         run <= request_data[0];
+        mute <= request_data[7:4];
       end
       if (write_address) begin
         schedule_address <= request_data[6:0];
--- a/rtl/top/slot_schedule.sv
+++ b/rtl/top/slot_schedule.sv
@@ -7,6 +7,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        run,
+  input  logic [3:0]  mute,
   input  logic        swap_request,
   input  logic        output_ready,
   input  logic        schedule_write,
@@ -145,7 +146,7 @@
     if (!rst_n) begin
       slot_sel_q <= '0;
     end else begin
-      slot_sel_q <= entry_sel;
+      slot_sel_q <= entry_sel & ~mute;
     end
   end
 
--- a/rtl/top/iqp_top.sv
+++ b/rtl/top/iqp_top.sv
@@ -187,6 +187,7 @@
 
   // Top registers
   logic        run;
+  logic [3:0]  mute;
   logic        swap_request;
   logic        swap_pending;
   logic        write_phase;
@@ -205,6 +206,7 @@
     .write_phase      (write_phase),
     .swap_pending     (swap_pending),
     .run              (run),
+    .mute             (mute),
     .swap_request     (swap_request),
     .schedule_write   (schedule_write),
     .schedule_address (schedule_address),
@@ -224,6 +226,7 @@
     .clk              (core_clk),
     .rst_n            (top_rst_n),
     .run              (run),
+    .mute             (mute),
     .swap_request     (swap_request),
     .output_ready     (output_ready),
     .schedule_write   (schedule_write),
