deliberate test bug: a write of 1 to CAP_OVERFLOW wins over a set event on the same edge
--- a/build/eco_b/src/rtl/ffn_registers.sv
+++ b/build/eco_b/src/rtl/ffn_registers.sv
@@ -92,10 +92,10 @@
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       cap_overflow_flag <= 1'b0;
-    end else if (cap_overflow) begin
-      cap_overflow_flag <= 1'b1;
     end else if (write_strobe && access_addr == ADDR_STATUS && access_wdata[3]) begin
       cap_overflow_flag <= 1'b0;
+    end else if (cap_overflow) begin
+      cap_overflow_flag <= 1'b1;
     end
   end
 
