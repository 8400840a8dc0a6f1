deliberate test bug: STATUS bit 29 returns ANGLES_TAKEN bit 4 as well as bit 28

--- a/build/eco2/rtl/mig_axi_regs.v
+++ b/build/eco2/rtl/mig_axi_regs.v
@@ -141,7 +141,7 @@
     case (read_word)
       10'h000: read_value = {24'd0, ctrl[7:4], 3'd0, ctrl[0]};
       10'h001: read_value = {19'd0, scale_reg[12:0]};
-      10'h002: read_value = {3'd0, angles_taken, frames, 6'd0, irq_status[1], busy_seen};
+      10'h002: read_value = {2'd0, angles_taken[4], angles_taken, frames, 6'd0, irq_status[1], busy_seen};
       10'h003: read_value = {29'd0, irq_status};
       10'h004: read_value = {29'd0, irq_enable};
       10'h005: read_value = ID_VALUE;
