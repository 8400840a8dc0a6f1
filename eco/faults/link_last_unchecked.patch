deliberate test bug: the distributor no longer checks acq_last

--- a/build/eco2/rtl/mig_distributor.v
+++ b/build/eco2/rtl/mig_distributor.v
@@ -40,7 +40,7 @@
   wire expect_last = at_last;
   wire take = taking & ~dropping & rd_valid & (phase == 2'd0);
   wire bad_first = rd_first & ~expect_first;
-  wire bad_marks = (rd_first != expect_first) | (rd_last != expect_last);
+  wire bad_marks = (rd_first != expect_first);
   wire accept = take & ~bad_marks;
 
   assign angle_end = accept & expect_last;
