deliberate test bug: the first angle of a frame reads the accumulator instead of writing it alone

--- a/build/eco2/rtl/mig_interp.v
+++ b/build/eco2/rtl/mig_interp.v
@@ -479,7 +479,7 @@
   reg [63:0] slot_data0;
   reg [63:0] slot_data1;
 
-  wire read_issue = word_issue & ~first;
+  wire read_issue = word_issue;
   wire write_back = flight_valid[2];
 
   always @(posedge clk or negedge rst_n) begin
