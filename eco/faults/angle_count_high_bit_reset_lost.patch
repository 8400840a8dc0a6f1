deliberate test bug: the register-port reset clears bits 3:0 of ANGLES_TAKEN and leaves bit 4

--- a/build/eco2/rtl/mig_axi_regs.v
+++ b/build/eco2/rtl/mig_axi_regs.v
@@ -238,7 +238,7 @@
   // Angles taken in the current frame, 0 to 16, counted modulo 32
   always @(posedge clk) begin
     if (!clear_n) begin
-      angles_taken <= 5'd0;
+      angles_taken <= {angles_taken[4], 4'd0};
     end else if (begin_event) begin
       angles_taken <= 5'd0;
     end else if (angle_event) begin
