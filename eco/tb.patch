--- a/tb/mig_engine_tb.sv
+++ b/tb/mig_engine_tb.sv
@@ -32,7 +32,7 @@
   localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
   localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
   localparam logic [11:0] REG_ID = 12'h014;
-  localparam logic [31:0] ID_VALUE = 32'h4D49_4702;
+  localparam logic [31:0] ID_VALUE = 32'h4D49_4703;
   localparam logic [31:0] SCALE_RESET = 32'h0000_1FFF;
 
   localparam logic [31:0] MASK_CTRL = 32'h0000_00F1;
@@ -41,7 +41,7 @@
   localparam logic [31:0] MASK_IRQ = 32'h0000_0003;
   localparam logic [31:0] MASK_ALL = 32'hFFFF_FFFF;
   localparam logic [31:0] MASK_IRQ_ALL = 32'h0000_0007;
-  localparam logic [31:0] MASK_ANGLES = 32'h0F00_0000;
+  localparam logic [31:0] MASK_ANGLES = 32'h1F00_0000;
   localparam logic [31:0] IRQ_ANGLE = 32'h0000_0004;
 
   // Ports
@@ -879,7 +879,7 @@
   end
 
   function automatic logic [31:0] status_angles(input int count);
-    return {4'h0, 4'(count % 16), 24'h0};
+    return {3'h0, 5'(count % 32), 24'h0};
   endfunction
 
   // Write with bready held high, the address and data offered for the rising edge of clk_axi numbered
@@ -967,8 +967,8 @@
         axi_write(REG_IRQ_ENABLE, 32'h3);
         do begin
           axi_read(REG_STATUS, value);
-          if (images_done != images_before) fail($sformatf("%s: ANGLES_TAKEN %0d at the end of the frame", what, value[27:24]));
-        end while (value[27:24] != 4'(angle + 1));
+          if (images_done != images_before) fail($sformatf("%s: ANGLES_TAKEN %0d at the end of the frame", what, value[28:24]));
+        end while (value[28:24] != 5'(angle + 1));
         angle_rise_edge.push_back(-1);
         angle_rises++;
         expect_irq_low({"with IRQ_STATUS[2] set and IRQ_ENABLE 3, ", what});
@@ -1075,9 +1075,9 @@
     start = core_cycle;
     while (images_done < images) begin
       axi_read(REG_STATUS, value);
-      if (int'(value[27:24]) != previous) begin
-        seen = previous < 0 ? $sformatf("%0d", value[27:24]) : $sformatf("%s %0d", seen, value[27:24]);
-        previous = int'(value[27:24]);
+      if (int'(value[28:24]) != previous) begin
+        seen = previous < 0 ? $sformatf("%0d", value[28:24]) : $sformatf("%s %0d", seen, value[28:24]);
+        previous = int'(value[28:24]);
       end
       if (core_cycle - start > timeout_cycles)
         fail($sformatf("%s: image %0d not complete after %0d core cycles", what, images, timeout_cycles));
@@ -1094,9 +1094,9 @@
     do begin
       axi_read(REG_STATUS, value);
       if (core_cycle - start > timeout_cycles)
-        fail($sformatf("%s: STATUS.ANGLES_TAKEN %0d after %0d core cycles, expected %0d", what, value[27:24],
+        fail($sformatf("%s: STATUS.ANGLES_TAKEN %0d after %0d core cycles, expected %0d", what, value[28:24],
                        timeout_cycles, count));
-    end while (value[27:24] != 4'(count));
+    end while (value[28:24] != 5'(count));
     passed($sformatf("%s: STATUS.ANGLES_TAKEN reached %0d", what, count));
   endtask
 
