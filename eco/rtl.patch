--- a/rtl/mig_axi_regs.v
+++ b/rtl/mig_axi_regs.v
@@ -40,14 +40,14 @@
   input  wire        begin_toggle
 );
 
-  localparam [31:0] ID_VALUE = 32'h4D494702;
+  localparam [31:0] ID_VALUE = 32'h4D494703;
 
   reg  [31:0] ctrl;
   reg  [31:0] scale_reg;
   reg  [2:0]  irq_status;
   reg  [2:0]  irq_enable;
   reg  [15:0] frames;
-  reg  [3:0]  angles_taken;
+  reg  [4:0]  angles_taken;
   reg  [31:0] stolt [0:15];
   reg  [31:0] phase [0:15];
 
@@ -141,7 +141,7 @@
     case (read_word)
       10'h000: read_value = {24'd0, ctrl[7:4], 3'd0, ctrl[0]};
       10'h001: read_value = {19'd0, scale_reg[12:0]};
-      10'h002: read_value = {4'd0, angles_taken, frames, 6'd0, irq_status[1], busy_seen};
+      10'h002: read_value = {3'd0, angles_taken, frames, 6'd0, irq_status[1], busy_seen};
       10'h003: read_value = {29'd0, irq_status};
       10'h004: read_value = {29'd0, irq_enable};
       10'h005: read_value = ID_VALUE;
@@ -235,14 +235,14 @@
     end
   end
 
-  // Angles taken in the current frame, counted modulo 16
+  // Angles taken in the current frame, 0 to 16, counted modulo 32
   always @(posedge clk) begin
     if (!clear_n) begin
-      angles_taken <= 4'd0;
+      angles_taken <= 5'd0;
     end else if (begin_event) begin
-      angles_taken <= 4'd0;
+      angles_taken <= 5'd0;
     end else if (angle_event) begin
-      angles_taken <= angles_taken + 4'd1;
+      angles_taken <= angles_taken + 5'd1;
     end
   end
 
