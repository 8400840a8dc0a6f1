deliberate test bug: the distributor no longer checks acq_last

--- a/build/eco1/rtl/mig_distributor.v	2026-12-24 14:36:38.411841803 +0000
+++ b/build/eco1/rtl/mig_distributor.v	2026-12-24 14:36:38.427459099 +0000
@@ -40,7 +40,7 @@
   wire expect_last = at_last;
   wire take = taking & ~dropping & rd_valid & (phase == 2'd0);
   wire bad_first = rd_first & ~expect_first;
-  wire bad_marks = (rd_first != expect_first) | (rd_last != expect_last);
+  wire bad_marks = (rd_first != expect_first);
   wire accept = take & ~bad_marks;
 
   assign angle_end = accept & expect_last;
