deliberate test bug: a core reset in a frame clears bit 4 of ANGLES_TAKEN

--- a/build/eco2/rtl/mig_axi_regs.v
+++ b/build/eco2/rtl/mig_axi_regs.v
@@ -239,6 +239,8 @@
   always @(posedge clk) begin
     if (!clear_n) begin
       angles_taken <= 5'd0;
+    end else if (reset_event) begin
+      angles_taken <= {1'b0, angles_taken[3:0]};
     end else if (begin_event) begin
       angles_taken <= 5'd0;
     end else if (angle_event) begin
