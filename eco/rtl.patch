--- a/rtl/mig_axi_regs.v
+++ b/rtl/mig_axi_regs.v
@@ -35,16 +35,19 @@
   input  wire        core_flag_n,
   input  wire        core_busy,
   input  wire        done_toggle,
-  input  wire        abort_toggle
+  input  wire        abort_toggle,
+  input  wire        angle_toggle,
+  input  wire        begin_toggle
 );
 
-  localparam [31:0] ID_VALUE = 32'h4D494701;
+  localparam [31:0] ID_VALUE = 32'h4D494702;
 
   reg  [31:0] ctrl;
   reg  [31:0] scale_reg;
-  reg  [1:0]  irq_status;
-  reg  [1:0]  irq_enable;
+  reg  [2:0]  irq_status;
+  reg  [2:0]  irq_enable;
   reg  [15:0] frames;
+  reg  [3:0]  angles_taken;
   reg  [31:0] stolt [0:15];
   reg  [31:0] phase [0:15];
 
@@ -53,6 +56,8 @@
   reg         busy_seen;
   reg         done_seen;
   reg         abort_seen;
+  reg         angle_seen;
+  reg         begin_seen;
 
   wire        write_fire = axi_awready & axi_awvalid & axi_wvalid;
   wire        read_fire = axi_arready & axi_arvalid;
@@ -65,8 +70,10 @@
   wire        done_event = settled & core_flag_n & (done_toggle != done_seen);
   wire        abort_event = settled & core_flag_n & (abort_toggle != abort_seen);
   wire        reset_event = settled & core_up & ~core_flag_n & busy_seen;
-  wire [1:0]  irq_set = {abort_event | reset_event, done_event};
-  wire [1:0]  irq_clear = (write_fire && write_word == 10'h003 && axi_wstrb[0]) ? axi_wdata[1:0] : 2'b00;
+  wire        angle_event = settled & core_flag_n & (angle_toggle != angle_seen);
+  wire        begin_event = settled & core_flag_n & (begin_toggle != begin_seen);
+  wire [2:0]  irq_set = {angle_event, abort_event | reset_event, done_event};
+  wire [2:0]  irq_clear = (write_fire && write_word == 10'h003 && axi_wstrb[0]) ? axi_wdata[2:0] : 3'b000;
   reg  [31:0] read_value;
   wire        table_clk;
   wire        access_clk;
@@ -134,9 +141,9 @@
     case (read_word)
       10'h000: read_value = {24'd0, ctrl[7:4], 3'd0, ctrl[0]};
       10'h001: read_value = {19'd0, scale_reg[12:0]};
-      10'h002: read_value = {8'd0, frames, 6'd0, irq_status[1], busy_seen};
-      10'h003: read_value = {30'd0, irq_status};
-      10'h004: read_value = {30'd0, irq_enable};
+      10'h002: read_value = {4'd0, angles_taken, frames, 6'd0, irq_status[1], busy_seen};
+      10'h003: read_value = {29'd0, irq_status};
+      10'h004: read_value = {29'd0, irq_enable};
       10'h005: read_value = ID_VALUE;
       default: begin
         if (read_word[9:5] == 5'b00010) begin
@@ -159,7 +166,7 @@
     if (!clear_n) begin
       ctrl <= 32'd0;
       scale_reg <= 32'h00001FFF;
-      irq_enable <= 2'b00;
+      irq_enable <= 3'b000;
     end else if (write_fire) begin
       if (write_word == 10'h000) begin
         ctrl <= ((ctrl & ~strobe_mask) | (axi_wdata & strobe_mask)) & 32'h000000F1;
@@ -168,7 +175,7 @@
         scale_reg <= ((scale_reg & ~strobe_mask) | (axi_wdata & strobe_mask)) & 32'h00001FFF;
       end
       if (write_word == 10'h004 && axi_wstrb[0]) begin
-        irq_enable <= axi_wdata[1:0];
+        irq_enable <= axi_wdata[2:0];
       end
     end
   end
@@ -200,19 +207,23 @@
       busy_seen <= 1'b0;
       done_seen <= 1'b0;
       abort_seen <= 1'b0;
+      angle_seen <= 1'b0;
+      begin_seen <= 1'b0;
     end else begin
       settled <= 1'b1;
       core_up <= core_flag_n;
       busy_seen <= core_busy & core_flag_n;
       done_seen <= done_toggle;
       abort_seen <= abort_toggle;
+      angle_seen <= angle_toggle;
+      begin_seen <= begin_toggle;
     end
   end
 
   // Status, interrupt and frame count, an event wins over a clear
   always @(posedge clk) begin
     if (!clear_n) begin
-      irq_status <= 2'b00;
+      irq_status <= 3'b000;
       frames <= 16'd0;
       axi_irq <= 1'b0;
     end else begin
@@ -224,6 +235,17 @@
     end
   end
 
+  // Angles taken in the current frame, counted modulo 16
+  always @(posedge clk) begin
+    if (!clear_n) begin
+      angles_taken <= 4'd0;
+    end else if (begin_event) begin
+      angles_taken <= 4'd0;
+    end else if (angle_event) begin
+      angles_taken <= angles_taken + 4'd1;
+    end
+  end
+
   // Simulation only: the checks below are judged once the reset has acted.
   // The register starts at zero and is set while the reset is asserted;
   // nothing else reads it, so synthesis removes it.
--- a/rtl/mig_distributor.v
+++ b/rtl/mig_distributor.v
@@ -19,6 +19,7 @@
   output reg          frame_request,
   output reg          link_error,
   output wire         angle_end,
+  output wire         frame_begin,
 
   output reg          wr_valid,
   output reg  [1:0]   wr_slice,
@@ -43,6 +44,7 @@
   wire accept = take & ~bad_marks;
 
   assign angle_end = accept & expect_last;
+  assign frame_begin = accept & expect_first;
 
   // Beat handling and link check
   always @(*) begin
--- a/rtl/mig_engine.v
+++ b/rtl/mig_engine.v
@@ -83,6 +83,9 @@
   wire         frame_request;
   wire         link_error;
   wire         angle_end;
+  wire         frame_begin;
+  wire         angle_toggle;
+  wire         begin_toggle;
   wire         engine_idle;
   wire         start_block;
   wire         load_start;
@@ -211,6 +214,7 @@
     .frame_request(frame_request),
     .link_error(link_error),
     .angle_end(angle_end),
+    .frame_begin(frame_begin),
     .wr_valid(wr_valid),
     .wr_slice(wr_slice),
     .wr_bank(wr_bank),
@@ -231,6 +235,7 @@
     .frame_request(frame_request),
     .link_error(link_error),
     .angle_end(angle_end),
+    .frame_begin(frame_begin),
     .load_word(wr_valid),
     .acq_down(acq_down),
     .axi_down(~axi_flag_n),
@@ -254,7 +259,9 @@
     .image_done(image_done),
     .busy(busy),
     .done_toggle(done_toggle),
-    .abort_toggle(abort_toggle)
+    .abort_toggle(abort_toggle),
+    .angle_toggle(angle_toggle),
+    .begin_toggle(begin_toggle)
   );
 
   // Image reader
@@ -342,7 +349,9 @@
     .core_flag_n(core_flag_axi_n),
     .core_busy(busy),
     .done_toggle(done_toggle),
-    .abort_toggle(abort_toggle)
+    .abort_toggle(abort_toggle),
+    .angle_toggle(angle_toggle),
+    .begin_toggle(begin_toggle)
   );
 
   // Hold the interrupt low while the register port is in reset.
--- a/rtl/mig_sequencer.v
+++ b/rtl/mig_sequencer.v
@@ -15,6 +15,7 @@
   input  wire        frame_request,
   input  wire        link_error,
   input  wire        angle_end,
+  input  wire        frame_begin,
   input  wire        load_word,
   input  wire        acq_down,
   input  wire        axi_down,
@@ -41,7 +42,9 @@
 
   output reg         busy,
   output reg         done_toggle,
-  output reg         abort_toggle
+  output reg         abort_toggle,
+  output reg         angle_toggle,
+  output reg         begin_toggle
 );
 
   localparam [2:0] OP_ABORT  = 3'd0;
@@ -86,7 +89,9 @@
   reg         frame_done;
   reg         frame_abort;
   reg         update_q;
-  reg  [2:0]  status_q;
+  reg  [4:0]  status_q;
+  reg         angle_flip;
+  reg         begin_flip;
 
   wire        abort_source = link_error | acq_down | axi_down;
   wire        abort_now = abort_source & ~aborted & ~loaded & (state != S_IDLE) & (state != S_QUIET);
@@ -106,6 +111,25 @@
       busy <= (state != S_IDLE) & (state != S_QUIET);
       done_toggle <= frame_done;
       abort_toggle <= frame_abort;
+      angle_toggle <= angle_flip;
+      begin_toggle <= begin_flip;
+    end
+  end
+
+  // Beat events towards the register file: a frame's first beat and each
+  // angle's last beat taken from the FIFO. A flip holds the event until the
+  // aligned phase passes it on, so the register file sees it exactly once.
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      angle_flip <= 1'b0;
+      begin_flip <= 1'b0;
+    end else begin
+      if (angle_end) begin
+        angle_flip <= ~angle_flip;
+      end
+      if (frame_begin) begin
+        begin_flip <= ~begin_flip;
+      end
     end
   end
 
@@ -121,12 +145,12 @@
   // register file samples it
   always @(posedge clk) begin
     update_q <= axi_update;
-    status_q <= {busy, done_toggle, abort_toggle};
+    status_q <= {busy, done_toggle, abort_toggle, angle_toggle, begin_toggle};
   end
 
   always @(posedge clk) begin
     if (checks_on && rst_n && !update_q) begin
-      assert ({busy, done_toggle, abort_toggle} === status_q);
+      assert ({busy, done_toggle, abort_toggle, angle_toggle, begin_toggle} === status_q);
     end
   end
 
