deliberate test bug: ID still reads the release 1.4 value 0x4D494702

--- a/build/eco2/rtl/mig_axi_regs.v
+++ b/build/eco2/rtl/mig_axi_regs.v
@@ -40,7 +40,7 @@
   input  wire        begin_toggle
 );
 
-  localparam [31:0] ID_VALUE = 32'h4D494703;
+  localparam [31:0] ID_VALUE = 32'h4D494702;
 
   reg  [31:0] ctrl;
   reg  [31:0] scale_reg;
