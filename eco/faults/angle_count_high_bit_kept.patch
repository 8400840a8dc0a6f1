deliberate test bug: the frame's first beat clears bits 3:0 of ANGLES_TAKEN and leaves bit 4

--- a/build/eco2/rtl/mig_axi_regs.v
+++ b/build/eco2/rtl/mig_axi_regs.v
@@ -240,7 +240,7 @@
     if (!clear_n) begin
       angles_taken <= 5'd0;
     end else if (begin_event) begin
-      angles_taken <= 5'd0;
+      angles_taken <= {angles_taken[4], 4'd0};
     end else if (angle_event) begin
       angles_taken <= angles_taken + 5'd1;
     end
