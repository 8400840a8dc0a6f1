--- a/tests/bench/mig_engine_review_tb.sv
+++ b/tests/bench/mig_engine_review_tb.sv
@@ -14,7 +14,7 @@
   localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
   localparam logic [11:0] REG_ID = 12'h014;
   localparam logic [11:0] REG_ENTRY = 12'h100;
-  localparam logic [31:0] ID_VALUE = 32'h4D49_4702;
+  localparam logic [31:0] ID_VALUE = 32'h4D49_4703;
 
   localparam logic [31:0] IRQ_DONE = 32'h0000_0001;
   localparam logic [31:0] IRQ_ABORT = 32'h0000_0002;
@@ -253,7 +253,7 @@
   endtask
 
   function automatic int angles_taken(input logic [31:0] status);
-    return int'(status[27:24]);
+    return int'(status[28:24]);
   endfunction
 
   function automatic int frames_done(input logic [31:0] status);
@@ -264,7 +264,8 @@
     logic [31:0] status;
     @(negedge clk_axi);
     axi_read(REG_STATUS, status);
-    if ($isunknown(status[27:24])) fail($sformatf("STATUS %08h has unknown ANGLES_TAKEN bits", status));
+    if ($isunknown(status[28:24])) fail($sformatf("STATUS %08h has unknown ANGLES_TAKEN bits", status));
+    if (status[31:29] !== 3'b000) fail($sformatf("STATUS %08h: bits 31:29 not 0", status));
     count = angles_taken(status);
   endtask
 
@@ -571,6 +572,9 @@
     int kept_open = 0;
     int cleared_open = 0;
     int must_cases = 0;
+    int rest_start;
+    int rest_count;
+    int rest_cases = 0;
     realtime last_old = -1.0e9;
     realtime first_new = 1.0e9;
     realtime fall_after;
@@ -631,11 +635,27 @@
       end else begin
         cleared_open++;
       end
+
+      // Send the rest of the lost frame's angle where the count was kept. The core drops these beats,
+      // so the angles of two frames never add up in one count.
+      if (count == 1) begin
+        rest_start = beats_accepted;
+        for (int beat = 1; beat < ANGLE_BEATS; beat++)
+          source_queue.push_back(make_beat(1'b0, 1'b0, beat == ANGLE_BEATS - 1, beat));
+        wait_accepted(rest_start + ANGLE_BEATS - 1, 40000, $sformatf("offset %0d, rest of the lost angle", offset));
+        repeat (200) @(posedge clk_core);
+        read_angles(rest_count);
+        if (rest_count != 1)
+          fail($sformatf("offset %0d: ANGLES_TAKEN %0d after the rest of the lost frame's angle, expected 1", offset, rest_count));
+        rest_cases++;
+      end
       clear_interrupts();
       if (count == 0) one_angle_frame($sformatf("offset %0d, next frame", offset));
     end
 
     if (must_cases < 2) fail("the sweep does not reach both sides of the window");
+    if (rest_cases == 0) fail("no offset kept the count, so no lost angle was sent");
+    passed($sformatf("after %0d kept counts the rest of the lost frame's angle left ANGLES_TAKEN at 1", rest_cases));
     passed($sformatf("%0d offsets outside the window kept or cleared the count as required; inside it %0d kept and %0d cleared",
                      must_cases, kept_open, cleared_open));
   endtask
@@ -676,7 +696,7 @@
       note($sformatf("acq_last accepted at clk_axi edge %0d, event edge %0d, read accepted at edge %0d", last_accept_edge,
                      event_edge, read_edge));
       if (address == REG_STATUS) begin
-        if ($isunknown(value[27:24])) fail($sformatf("STATUS %08h", value));
+        if ($isunknown(value[28:24])) fail($sformatf("STATUS %08h", value));
         after = angles_taken(value) == 1;
         if (angles_taken(value) != (offset <= 0 ? 0 : 1))
           fail($sformatf("phase %0d: STATUS read accepted %0d edges from the event edge gave ANGLES_TAKEN %0d, expected %0d",
--- a/tests/bench/run.sh
+++ b/tests/bench/run.sh
@@ -3,15 +3,16 @@
 
 set -u
 here=$(cd "$(dirname "$0")" && pwd)
-root=$(cd "$here/../.." && pwd)
+root=${REVIEW_ROOT:-$(cd "$here/../.." && pwd)}
 build=${REVIEW_BUILD:-$root/build/checks/review}
 kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
 mkdir -p "$build"
 cd "$root"
 
 # list the design's RTL, the PDK's models and the bench
+design=${REVIEW_DESIGN:-designs/engine.json}
 list=$build/files.f
-python3 -c 'import json; print("\n".join(json.load(open("designs/engine.json"))["files"]))' > "$list"
+python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" > "$list" || exit 2
 printf '%s\n' "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
   "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
   "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
@@ -19,7 +20,7 @@
 
 # Build on one thread, because the fault check runs several copies of this script at once.
 # Verilator stands in for the project's simulator here, as sign-off runs its benches there.
-echo "== review bench: building"
+echo "== review bench: building from $design"
 if ! verilator --binary --timing --timescale 1ns/1ps -j 1 -DFUNCTIONAL \
     -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-MODDUP \
     --x-initial unique --x-assign unique \
