deliberate test bug: a W1C of IRQ_STATUS[2] in the cycle of an angle event clears the event

--- a/build/eco2/rtl/mig_axi_regs.v
+++ b/build/eco2/rtl/mig_axi_regs.v
@@ -227,7 +227,7 @@
       frames <= 16'd0;
       axi_irq <= 1'b0;
     end else begin
-      irq_status <= (irq_status & ~irq_clear) | irq_set;
+      irq_status <= (irq_status & ~irq_clear) | (irq_set & ~{irq_clear[2], 2'b00});
       if (done_event) begin
         frames <= frames + 16'd1;
       end
