deliberate test bug: the turn writes returned words into the slots of the wrong partner

--- a/build/eco2/rtl/mig_turn.v
+++ b/build/eco2/rtl/mig_turn.v
@@ -110,7 +110,7 @@
   end
 
   // write the returned word into P(k, partner)
-  wire [1:0] write_partner = slice_id ^ write_phase;
+  wire [1:0] write_partner = slice_id + write_phase;
   wire [7:0] write_k = write_step[7:0];
 
   assign write_valid = write_active & ~write_step[8];
