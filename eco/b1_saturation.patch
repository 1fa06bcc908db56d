Revision B1 saturation: -32768 becomes -32767 on I and Q at the compressor input register of every partition.

--- a/rtl/carrier/compressor.sv
+++ b/rtl/carrier/compressor.sv
@@ -60,9 +60,16 @@
   // Input register
   // The revision B1 saturation patch is placed on the D side of input_data, so nothing but the load mux may stand
   // between fir_data and this register.
+  logic [31:0] saturated_data;
+
+  assign saturated_data[15:1] = fir_data[15:1];
+  assign saturated_data[0] = fir_data[0] | (fir_data[15:0] == 16'h8000);
+  assign saturated_data[31:17] = fir_data[31:17];
+  assign saturated_data[16] = fir_data[16] | (fir_data[31:16] == 16'h8000);
+
   always_ff @(posedge clk) begin
     if (fir_valid) begin
-      input_data <= fir_data;
+      input_data <= saturated_data;
     end
   end
 
