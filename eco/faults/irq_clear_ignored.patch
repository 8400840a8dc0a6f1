deliberate test bug: a write of ones to IRQ_STATUS no longer clears it

--- a/build/eco2/rtl/mig_axi_regs.v
+++ b/build/eco2/rtl/mig_axi_regs.v
@@ -227,7 +227,7 @@
       frames <= 16'd0;
       axi_irq <= 1'b0;
     end else begin
-      irq_status <= (irq_status & ~irq_clear) | irq_set;
+      irq_status <= irq_status | irq_set;
       if (done_event) begin
         frames <= frames + 16'd1;
       end
