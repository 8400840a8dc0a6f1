deliberate test bug: a frame's first beat clears ANGLES_TAKEN when it reaches the FIFO head, before it is taken

--- a/build/eco2/rtl/mig_distributor.v
+++ b/build/eco2/rtl/mig_distributor.v
@@ -44,7 +44,9 @@
   wire accept = take & ~bad_marks;
 
   assign angle_end = accept & expect_last;
-  assign frame_begin = accept & expect_first;
+  reg first_waiting;
+  always @(posedge clk) first_waiting <= rd_valid & rd_first & ~taking;
+  assign frame_begin = (accept & expect_first) | (rd_valid & rd_first & ~taking & ~first_waiting);
 
   // Beat handling and link check
   always @(*) begin
