deliberate test bug: the register file takes a frame event while the core's reset flag is raised

--- a/build/eco2/rtl/mig_axi_regs.v
+++ b/build/eco2/rtl/mig_axi_regs.v
@@ -71,7 +71,7 @@
   wire        abort_event = settled & core_flag_n & (abort_toggle != abort_seen);
   wire        reset_event = settled & core_up & ~core_flag_n & busy_seen;
   wire        angle_event = settled & core_flag_n & (angle_toggle != angle_seen);
-  wire        begin_event = settled & core_flag_n & (begin_toggle != begin_seen);
+  wire        begin_event = settled & (begin_toggle != begin_seen);
   wire [2:0]  irq_set = {angle_event, abort_event | reset_event, done_event};
   wire [2:0]  irq_clear = (write_fire && write_word == 10'h003 && axi_wstrb[0]) ? axi_wdata[2:0] : 3'b000;
   reg  [31:0] read_value;
