--- a/rtl/gain_divider.sv
+++ b/rtl/gain_divider.sv
@@ -1,7 +1,7 @@
 // Gain and offset of one candidate from its pass 1 sums.
 // The numerator n = 64 sum cr - sum c sum r and denominator d = 64 sum r^2 - (sum r)^2
 // are formed over two stages, then a restoring divider retires one bit of 128 n / d a cycle.
-// The flat, negative and saturating cases are decided from n and d while it runs, and the
+// The flat (d < 16384, ECO 1), negative and saturating cases are decided from n and d while it runs, and the
 // offset follows in two more stages, 13 cycles after the start.
 module gain_divider (
     input  logic              clk,
@@ -101,7 +101,7 @@
 
     always_ff @(posedge clk) begin
         if (dividing && (step == 3'd0)) begin
-            flat <= (divisor < 28'd4096);
+            flat <= (divisor < 28'd16384);
             nonpositive <= remainder[28] || (remainder == 29'd0);
             saturated <= ({1'b0, remainder} >= {1'b0, divisor, 1'b0});
         end
--- a/rtl/ring_slave.sv
+++ b/rtl/ring_slave.sv
@@ -145,7 +145,7 @@
 
     always_comb begin
         case (ring_in_data)
-            ADDRESS_ID: read_value = 32'h4D450001;
+            ADDRESS_ID: read_value = 32'h4D450002;
             ADDRESS_STATUS: read_value = {23'd0, bist_start_refused, 3'd0, status_bits, commit_pending};
             ADDRESS_FRAME_SIZE: read_value = {16'd0, frame_size};
             ADDRESS_REF_BASE: read_value = {8'd0, ref_base};
