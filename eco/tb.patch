--- a/tb/mig_engine_tb.sv
+++ b/tb/mig_engine_tb.sv
@@ -32,7 +32,7 @@
   localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
   localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
   localparam logic [11:0] REG_ID = 12'h014;
-  localparam logic [31:0] ID_VALUE = 32'h4D49_4701;
+  localparam logic [31:0] ID_VALUE = 32'h4D49_4702;
   localparam logic [31:0] SCALE_RESET = 32'h0000_1FFF;
 
   localparam logic [31:0] MASK_CTRL = 32'h0000_00F1;
@@ -40,6 +40,9 @@
   localparam logic [31:0] MASK_STATUS = 32'h00FF_FF03;
   localparam logic [31:0] MASK_IRQ = 32'h0000_0003;
   localparam logic [31:0] MASK_ALL = 32'hFFFF_FFFF;
+  localparam logic [31:0] MASK_IRQ_ALL = 32'h0000_0007;
+  localparam logic [31:0] MASK_ANGLES = 32'h0F00_0000;
+  localparam logic [31:0] IRQ_ANGLE = 32'h0000_0004;
 
   // Ports
   logic clk_core;
@@ -332,6 +335,13 @@
     axi_offer_pair(address, data, read_from, 1'b1);
   endfunction
 
+  function automatic void axi_offer_read(input logic [11:0] address);
+    read_address = address;
+    read_r_delay = 0;
+    read_in_reset = 1'b1;
+    read_requests++;
+  endfunction
+
   task automatic axi_wait_done();
     wait (writes_done == write_requests && reads_done == read_requests);
   endtask
@@ -558,6 +568,34 @@
   bit source_offer = 0;
   logic [131:0] source_beat;
 
+  // Core cycle of the clk_axi period at this moment: 0 for the cycle that starts with a clk_axi rise
+  realtime axi_rise_time = 0.0;
+  always @(posedge clk_axi) axi_rise_time = $realtime;
+
+  function automatic int axi_phase_now();
+    return ($realtime - axi_rise_time) < period_ns ? 0 : 1;
+  endfunction
+
+  // Steer each acq_last beat into alternate clk_axi phases. The beat is held until the FIFO has
+  // drained, so that the core takes it a fixed number of cycles after acq_ready accepts it, and is
+  // then offered so that it is accepted three core cycles after an edge of the other phase.
+  localparam int STEER_IDLE_CYCLES = 4;
+  bit steer_phases = 0;
+  int steer_idle = 0;
+  int steer_count = 0;
+
+  function automatic bit steer_hold(input logic [131:0] beat);
+    if (!steer_phases || !beat[128]) return 1'b0;
+    if (steer_idle < STEER_IDLE_CYCLES) begin
+      steer_idle++;
+      return 1'b1;
+    end
+    if (axi_phase_now() == steer_count % 2) return 1'b1;
+    steer_idle = 0;
+    steer_count++;
+    return 1'b0;
+  endfunction
+
   function automatic bit source_gap();
     if (acq_gap_percent <= 0) return 1'b0;
     source_random_state = xorshift(source_random_state);
@@ -584,6 +622,8 @@
       source_offer = 1'b0;
     end else if (acq_valid && !taken) begin
       source_offer = 1'b1;
+    end else if (source_queue.size() > 0 && steer_hold(source_queue[0])) begin
+      source_offer = 1'b0;
     end else if (source_queue.size() > 0 && !source_gap()) begin
       source_offer = 1'b1;
       source_beat = source_queue[0];
@@ -603,7 +643,10 @@
     for (int beat = first; beat < first + count; beat++) source_queue.push_back(beat_memory[case_base[index] + beat]);
   endfunction
 
+  int frame_angles = 0;
+
   function automatic void send_frame(input int index);
+    frame_angles = case_angles(index);
     note($sformatf("front end sends %s, %0d beats", case_names[index], case_beats(index)));
     send_beats(index, 0, case_beats(index));
   endfunction
@@ -766,11 +809,306 @@
     passed({"axi_irq low ", what});
   endtask
 
+  // Angle events on axi_irq
+  // The core's take of a beat is not visible at the ports. The event is bounded by the acceptance of the
+  // acq_last beat at acq_ready and by the acceptance of the eighth beat after it, which needs the acq_last
+  // beat out of the FIFO.
+  localparam int FIFO_BEATS = 8;
+  localparam int EVENT_FIRST_EDGE = 2;
+  localparam int EVENT_LAST_EDGE = 3;
+
+  bit angle_watch = 0;
+  bit angle_masked = 0;
+  int angle_beats = 0;
+  int angle_accepted = 0;
+  int angle_rises = 0;
+  longint angle_accept_edge [$];
+  int angle_accept_phase [$];
+  int angle_accept_beat [$];
+  longint angle_bound_edge [$];
+  longint angle_rise_edge [$];
+  longint irq_fall_edge = 0;
+  logic irq_before = 1'b0;
+
+  function automatic void clear_angle_records();
+    angle_beats = 0;
+    angle_accepted = 0;
+    angle_rises = 0;
+    angle_accept_edge.delete();
+    angle_accept_phase.delete();
+    angle_accept_beat.delete();
+    angle_bound_edge.delete();
+    angle_rise_edge.delete();
+  endfunction
+
+  always @(posedge clk_acq) begin
+    if (angle_watch && acq_valid && acq_ready === 1'b1) begin
+      angle_beats++;
+      for (int angle = angle_rises; angle < angle_accepted; angle++)
+        if (angle_bound_edge[angle] < 0 && angle_beats == angle_accept_beat[angle] + FIFO_BEATS)
+          angle_bound_edge[angle] = axi_cycle + EVENT_LAST_EDGE;
+      if (acq_last) begin
+        angle_accept_edge.push_back(axi_cycle);
+        angle_accept_phase.push_back(axi_phase_now());
+        angle_accept_beat.push_back(angle_beats);
+        angle_bound_edge.push_back(-1);
+        angle_accepted++;
+      end
+    end
+  end
+
+  always @(negedge clk_axi) begin
+    longint delay;
+    if (angle_watch && !angle_masked) begin
+      if (axi_irq === 1'b1 && irq_before !== 1'b1) begin
+        if (angle_rises >= angle_accepted)
+          fail($sformatf("axi_irq rose with IRQ_ENABLE 4 and no acq_last beat accepted since event %0d", angle_rises));
+        delay = axi_cycle - angle_accept_edge[angle_rises];
+        if (delay < EVENT_FIRST_EDGE)
+          fail($sformatf("angle %0d: IRQ_STATUS[2] set at clk_axi edge %0d after its acq_last beat was accepted, before the take",
+                         angle_rises, delay));
+        angle_rise_edge.push_back(axi_cycle);
+        angle_rises++;
+      end
+      if (angle_rises < angle_accepted && angle_bound_edge[angle_rises] >= 0 && axi_cycle > angle_bound_edge[angle_rises])
+        fail($sformatf("angle %0d: no IRQ_STATUS[2] event by the clk_axi edge %0d after the eighth beat behind its acq_last was accepted",
+                       angle_rises, EVENT_LAST_EDGE));
+    end
+    if (axi_irq === 1'b0 && irq_before === 1'b1) irq_fall_edge = axi_cycle;
+    irq_before = axi_irq;
+  end
+
+  function automatic logic [31:0] status_angles(input int count);
+    return {4'h0, 4'(count % 16), 24'h0};
+  endfunction
+
+  // Write with bready held high, the address and data offered for the rising edge of clk_axi numbered
+  // target, or for the next one if that has passed
+  task automatic write_at_edge(input logic [11:0] address, input logic [31:0] data, input longint target,
+                               output longint accepted);
+    bit aw_done;
+    bit w_done;
+    bit b_done;
+    int cycle;
+    while (axi_cycle < target - 1) @(negedge clk_axi);
+    axi_awvalid = 1'b1;
+    axi_awaddr = address;
+    axi_wvalid = 1'b1;
+    axi_wdata = data;
+    axi_wstrb = 4'hF;
+    axi_bready = 1'b1;
+    aw_done = 1'b0;
+    w_done = 1'b0;
+    b_done = 1'b0;
+    accepted = 0;
+    cycle = 0;
+    while (!b_done) begin
+      @(posedge clk_axi);
+      if (accepted != 0 && axi_bvalid === 1'b1) b_done = 1'b1;
+      if (axi_awvalid && axi_awready === 1'b1) aw_done = 1'b1;
+      if (axi_wvalid && axi_wready === 1'b1) w_done = 1'b1;
+      if (aw_done && w_done && accepted == 0) accepted = axi_cycle + 1;
+      cycle++;
+      if (cycle > 100) fail($sformatf("write of %03h at clk_axi edge %0d not finished", address, target));
+      @(negedge clk_axi);
+      if (aw_done) axi_awvalid = 1'b0;
+      if (w_done) axi_wvalid = 1'b0;
+      if (b_done) axi_bready = 1'b0;
+    end
+  endtask
+
+  // Clear IRQ_STATUS[2] and return the clk_axi edges from the accepted write to the fall of axi_irq
+  task automatic clear_angle_event(input string what, output longint clear_edges);
+    axi_write(REG_IRQ_STATUS, IRQ_ANGLE);
+    repeat (4) @(negedge clk_axi);
+    if (axi_irq !== 1'b0) fail($sformatf("%s: axi_irq %b after W1C of IRQ_STATUS[2]", what, axi_irq));
+    clear_edges = irq_fall_edge - (write_accept_cycle + 1);
+    expect_register(REG_IRQ_STATUS, 32'h0, MASK_IRQ_ALL, {"IRQ_STATUS after W1C of bit 2, ", what});
+  endtask
+
+  // Follow the angle events of a frame with IRQ_ENABLE 4. With coincide set, the W1C for an angle is
+  // timed to meet its event, from the delays seen in earlier angles of the same clk_axi phase.
+  localparam int COINCIDE_STEPS = 4;
+  int coincide_step [COINCIDE_STEPS] = '{0, 0, -1, 1};
+
+  task automatic follow_angle_events(input int index, input bit coincide, input bit mask_one);
+    string what;
+    logic [31:0] value;
+    int angles;
+    int images_before;
+    int image_wait;
+    int phase_count [2];
+    longint delay_of_phase [2];
+    longint clear_edges;
+    longint planned;
+    longint written;
+    longint effect;
+    longint rise;
+    int coincided;
+    int early;
+    int late;
+    bit timed;
+
+    angles = case_angles(index);
+    images_before = images_done;
+    phase_count = '{0, 0};
+    delay_of_phase = '{-1, -1};
+    clear_edges = -1;
+    coincided = 0;
+    early = 0;
+    late = 0;
+    for (int angle = 0; angle < angles; angle++) begin
+      what = $sformatf("%s angle %0d", case_names[index], angle);
+      timed = 1'b0;
+
+      // Mask the event of one angle and raise it with the enable afterwards
+      if (mask_one && angle == 1) begin
+        angle_masked = 1'b1;
+        axi_write(REG_IRQ_ENABLE, 32'h3);
+        do begin
+          axi_read(REG_STATUS, value);
+          if (images_done != images_before) fail($sformatf("%s: ANGLES_TAKEN %0d at the end of the frame", what, value[27:24]));
+        end while (value[27:24] != 4'(angle + 1));
+        angle_rise_edge.push_back(-1);
+        angle_rises++;
+        expect_irq_low({"with IRQ_STATUS[2] set and IRQ_ENABLE 3, ", what});
+        expect_register(REG_IRQ_STATUS, IRQ_ANGLE, MASK_IRQ_ALL, {"IRQ_STATUS with the event masked, ", what});
+        axi_write(REG_IRQ_ENABLE, IRQ_ANGLE);
+        repeat (4) @(negedge clk_axi);
+        if (axi_irq !== 1'b1) fail($sformatf("%s: axi_irq %b after IRQ_ENABLE 4 with IRQ_STATUS[2] set", what, axi_irq));
+        passed({"axi_irq follows IRQ_ENABLE[2] with IRQ_STATUS[2] set, ", what});
+        clear_angle_event(what, clear_edges);
+        angle_masked = 1'b0;
+        phase_count[angle_accept_phase[angle]]++;
+        continue;
+      end
+
+      // Meet the event with a W1C once its delay is known
+      if (coincide && clear_edges >= 0) begin
+        while (angle_accepted <= angle) @(posedge clk_core);
+        if (delay_of_phase[angle_accept_phase[angle]] >= 0) begin
+          planned = angle_accept_edge[angle] + delay_of_phase[angle_accept_phase[angle]] - clear_edges +
+                    coincide_step[angle % COINCIDE_STEPS];
+          write_at_edge(REG_IRQ_STATUS, IRQ_ANGLE, planned, written);
+          effect = written + clear_edges;
+          timed = 1'b1;
+        end
+      end
+
+      // Wait for the event; the last angle must have it before the image starts
+      image_wait = 0;
+      while (angle_rises <= angle) begin
+        @(posedge clk_core);
+        if (image_beat > 0 || images_done != images_before) image_wait++;
+        if (image_wait > 8) fail($sformatf("%s: no IRQ_STATUS[2] event before the image started", what));
+      end
+      rise = angle_rise_edge[angle];
+      phase_count[angle_accept_phase[angle]]++;
+      if (delay_of_phase[angle_accept_phase[angle]] < 0)
+        delay_of_phase[angle_accept_phase[angle]] = rise - angle_accept_edge[angle];
+      note($sformatf("%s: acq_last accepted in core cycle %0d of a clk_axi period, IRQ_STATUS[2] set %0d clk_axi edges later",
+                     what, angle_accept_phase[angle], rise - angle_accept_edge[angle]));
+      expect_register(REG_STATUS, 32'h1 | status_angles(angle + 1), MASK_ANGLES | 32'h1, {"STATUS.ANGLES_TAKEN after ", what});
+
+      // The event wins over a W1C that acts on its own edge or before it
+      if (timed) begin
+        while (axi_cycle < effect + 2) @(negedge clk_axi);
+        if (effect <= rise) begin
+          if (effect == rise) coincided++;
+          else early++;
+          if (axi_irq !== 1'b1 || irq_fall_edge > rise)
+            fail($sformatf("%s: W1C acting on clk_axi edge %0d cleared the event set on edge %0d", what, effect, rise));
+          expect_register(REG_IRQ_STATUS, IRQ_ANGLE, MASK_IRQ_ALL,
+                          $sformatf("IRQ_STATUS after a W1C %0s the event, %s", effect == rise ? "in the cycle of" : "before", what));
+        end else begin
+          late++;
+          if (irq_fall_edge != effect)
+            fail($sformatf("%s: axi_irq fell on clk_axi edge %0d after a W1C acting on edge %0d", what, irq_fall_edge, effect));
+          expect_register(REG_IRQ_STATUS, 32'h0, MASK_IRQ_ALL, {"IRQ_STATUS after a W1C behind the event, ", what});
+        end
+      end else begin
+        expect_register(REG_IRQ_STATUS, IRQ_ANGLE, MASK_IRQ_ALL, {"IRQ_STATUS after ", what});
+      end
+
+      // Clear the event and check the next one is the only source of axi_irq
+      if (axi_irq === 1'b1) begin
+        clear_angle_event(what, clear_edges);
+        note($sformatf("%s: axi_irq fell %0d clk_axi edges after the W1C was accepted", what, clear_edges));
+      end
+    end
+
+    if (angle_rises != angles) fail($sformatf("%s: %0d angle events, expected %0d", case_names[index], angle_rises, angles));
+    passed($sformatf("%s: one IRQ_STATUS[2] event for each of %0d angles, %0d and %0d acq_last beats accepted in the two core cycles of clk_axi",
+                     case_names[index], angles, phase_count[0], phase_count[1]));
+    if (coincide) begin
+      if (phase_count[0] == 0 || phase_count[1] == 0)
+        fail($sformatf("%s: acq_last beats accepted in one clk_axi phase only", case_names[index]));
+      if (coincided == 0)
+        fail($sformatf("%s: no W1C met an event in its own cycle (%0d before, %0d after)", case_names[index], early, late));
+      passed($sformatf("%s: W1C in the cycle of the event %0d times, before it %0d, after it %0d", case_names[index],
+                       coincided, early, late));
+    end
+  endtask
+
+  task automatic start_angle_events(input string what);
+    clear_angle_records();
+    axi_write(REG_IRQ_STATUS, IRQ_ANGLE);
+    axi_write(REG_IRQ_ENABLE, IRQ_ANGLE);
+    expect_irq_low({"with IRQ_ENABLE 4 before ", what});
+    angle_watch = 1'b1;
+  endtask
+
+  task automatic stop_angle_events();
+    angle_watch = 1'b0;
+    axi_write(REG_IRQ_ENABLE, 32'h3);
+  endtask
+
+  // Read STATUS until the images are done, and compare the ANGLES_TAKEN values seen in turn
+  task automatic follow_angles_taken(input int images, input string expected, input longint timeout_cycles,
+                                     input string what);
+    logic [31:0] value;
+    string seen;
+    int previous;
+    longint start;
+    seen = "";
+    previous = -1;
+    start = core_cycle;
+    while (images_done < images) begin
+      axi_read(REG_STATUS, value);
+      if (int'(value[27:24]) != previous) begin
+        seen = previous < 0 ? $sformatf("%0d", value[27:24]) : $sformatf("%s %0d", seen, value[27:24]);
+        previous = int'(value[27:24]);
+      end
+      if (core_cycle - start > timeout_cycles)
+        fail($sformatf("%s: image %0d not complete after %0d core cycles", what, images, timeout_cycles));
+    end
+    if (seen != expected) fail($sformatf("%s: STATUS.ANGLES_TAKEN read %s in turn, expected %s", what, seen, expected));
+    passed($sformatf("%s: STATUS.ANGLES_TAKEN read %s in turn", what, seen));
+  endtask
+
+  // Read STATUS until ANGLES_TAKEN reaches count
+  task automatic wait_angles_taken(input int count, input longint timeout_cycles, input string what);
+    logic [31:0] value;
+    longint start;
+    start = core_cycle;
+    do begin
+      axi_read(REG_STATUS, value);
+      if (core_cycle - start > timeout_cycles)
+        fail($sformatf("%s: STATUS.ANGLES_TAKEN %0d after %0d core cycles, expected %0d", what, value[27:24],
+                       timeout_cycles, count));
+    end while (value[27:24] != 4'(count));
+    passed($sformatf("%s: STATUS.ANGLES_TAKEN reached %0d", what, count));
+  endtask
+
   // Interrupt and status after a finished frame
   task automatic check_frame_done_registers();
     wait_irq(200, "frame done");
     expect_register(REG_IRQ_STATUS, 32'h1, MASK_IRQ, "IRQ_STATUS after a frame");
-    expect_register(REG_STATUS, {8'h00, 16'(frames_counted), 8'h00}, 32'h00FF_FF02, "STATUS after a frame");
+    if (source_queue.size() == 0 && expected_images.size() == 0)
+      expect_register(REG_STATUS, status_angles(frame_angles) | {8'h00, 16'(frames_counted), 8'h00},
+                      MASK_ANGLES | 32'h00FF_FF02, $sformatf("STATUS after a frame (ANGLES_TAKEN of %0d angles)", frame_angles));
+    else
+      expect_register(REG_STATUS, {8'h00, 16'(frames_counted), 8'h00}, 32'h00FF_FF02, "STATUS after a frame");
     axi_write(REG_IRQ_STATUS, 32'h1);
     expect_register(REG_IRQ_STATUS, 32'h0, MASK_IRQ, "IRQ_STATUS after W1C");
     expect_irq_low("after W1C");
@@ -788,13 +1126,19 @@
   endtask
 
   // Run one frame and check its image, registers and figures
-  task automatic run_frame(input int index, input bit reprogram = 1'b1);
+  task automatic run_frame(input int index, input bit reprogram = 1'b1, input bit events = 1'b0,
+                           input bit coincide = 1'b0, input bit mask_one = 1'b0);
     longint timeout;
     if (reprogram) program_case(index);
     last_beat_cycles.delete();
     last_beat_times.delete();
+    if (events) start_angle_events(case_names[index]);
     expect_image(index);
     send_frame(index);
+    if (events) begin
+      follow_angle_events(index, coincide, mask_one);
+      stop_angle_events();
+    end
     timeout = 40000 * longint'(case_angles(index)) + 60000;
     if (img_ready_percent < 100) timeout = timeout + 16 * IMAGE_BEATS;
     if (acq_gap_percent > 0) timeout = timeout + 6 * longint'(case_beats(index));
@@ -909,12 +1253,14 @@
   // axi_rst_n rises at the 16th to 20th rising edge of clk_axi after rst_axi_n rises, and falls only in
   // an AXI reset. The edge is counted at the falling edge of clk_axi, after axi_rst_n has settled.
   logic axi_rst_seen = 1'b0;
+  longint axi_rst_rise_cycle = 0;
 
   always @(posedge clk_axi) if (axi_release_counting) axi_release_edges++;
 
   always @(negedge clk_axi) begin
     if (axi_clock_known && axi_release_counting) begin
       if (axi_rst_n === 1'b1) begin
+        axi_rst_rise_cycle = axi_cycle;
         axi_release_edge = axi_release_edges;
         axi_release_counting = 1'b0;
         if (axi_release_edge < AXI_RELEASE_FIRST_EDGE || axi_release_edge > AXI_RELEASE_LAST_EDGE)
@@ -1057,7 +1403,7 @@
     realtime load_start;
     realtime load_end;
     power_on_reset();
-    run_frame(FRAME4);
+    run_frame(FRAME4, 1'b1, 1'b1, 1'b0, 1'b1);
     print_frame_figures("frame4");
     load_start = last_beat_times[0];
     load_end = last_beat_times[last_beat_times.size() - 1];
@@ -1079,11 +1425,13 @@
     base = beats_accepted;
     expect_image(FRAME4B);
     send_frame(FRAME4B);
+    follow_angles_taken(1, "1", 100000, "frame1");
     wait_images(1, 100000, "frame1");
     last_beat_cycles.delete();
     last_beat_times.delete();
     passed("frame1 finished with frame4b's beats queued behind it");
     check_frame_done_registers();
+    follow_angles_taken(2, "0 1 2 3 4", 260000, "frame4b");
     wait_images(2, 260000, "frame4b");
     if (beats_accepted - base != case_beats(FRAME4B)) fail("frame4b: beat count wrong");
     print_frame_figures("frame4b");
@@ -1092,16 +1440,18 @@
 
   task automatic test_frame16();
     power_on_reset();
-    run_frame(FRAME16);
+    steer_phases = 1'b1;
+    run_frame(FRAME16, 1'b1, 1'b1, 1'b1);
+    steer_phases = 1'b0;
     print_frame_figures("frame16");
   endtask
 
   task automatic test_backpressure();
     power_on_reset();
     note($sformatf("img_ready %0d%% with stalls, acq_valid gaps %0d%%", img_ready_percent, acq_gap_percent));
-    run_frame(FRAME1);
-    run_frame(FRAME4B);
-    run_frame(FRAME4S);
+    run_frame(FRAME1, 1'b1, 1'b1);
+    run_frame(FRAME4B, 1'b1, 1'b1);
+    run_frame(FRAME4S, 1'b1, 1'b1);
   endtask
 
   task automatic test_registers();
@@ -1119,6 +1469,9 @@
     expect_register(REG_IRQ_STATUS, 32'h0, MASK_IRQ, "IRQ_STATUS at reset");
     expect_register(REG_IRQ_ENABLE, 32'h0, MASK_IRQ, "IRQ_ENABLE at reset");
     expect_register(REG_ID, ID_VALUE, MASK_ALL, "ID");
+    expect_register(REG_STATUS, 32'h0, MASK_ANGLES, "STATUS.ANGLES_TAKEN at reset");
+    expect_register(REG_IRQ_STATUS, 32'h0, MASK_IRQ_ALL, "IRQ_STATUS[2:0] at reset");
+    expect_register(REG_IRQ_ENABLE, 32'h0, MASK_IRQ_ALL, "IRQ_ENABLE[2:0] at reset");
     for (int word = 0; word < 32; word++) expect_register(entry_address(word), 32'h0, MASK_ALL, {entry_name(word), " at reset"});
     expect_irq_low("at reset");
 
@@ -1135,8 +1488,19 @@
     expect_register(REG_ID, ID_VALUE, MASK_ALL, "ID after a write");
     axi_write(REG_STATUS, 32'hFFFF_FFFF);
     expect_register(REG_STATUS, 32'h0, MASK_STATUS, "STATUS after a write");
+    expect_register(REG_STATUS, 32'h0, MASK_ANGLES, "STATUS.ANGLES_TAKEN after a write");
     axi_write(REG_IRQ_STATUS, 32'h3);
     expect_register(REG_IRQ_STATUS, 32'h0, MASK_IRQ, "IRQ_STATUS after W1C with nothing pending");
+    axi_write(REG_IRQ_STATUS, 32'h7);
+    expect_register(REG_IRQ_STATUS, 32'h0, MASK_IRQ_ALL, "IRQ_STATUS after W1C of bits 2:0 with nothing pending");
+
+    // Angle-taken enable
+    axi_write(REG_IRQ_ENABLE, 32'h7);
+    expect_register(REG_IRQ_ENABLE, 32'h7, MASK_ALL, "IRQ_ENABLE after writing 7");
+    axi_write(REG_IRQ_ENABLE, IRQ_ANGLE);
+    expect_register(REG_IRQ_ENABLE, IRQ_ANGLE, MASK_ALL, "IRQ_ENABLE after writing 4");
+    expect_irq_low("with IRQ_ENABLE 4 and nothing pending");
+    axi_write(REG_IRQ_ENABLE, 32'h0);
 
     // Byte strobes
     axi_write(entry_address(10), 32'hFFFF_FFFF);
@@ -1206,6 +1570,7 @@
     // Interrupt enable, W1C and the frame count
     wait_irq(200, "frame done");
     expect_register(REG_STATUS, 32'h0000_0100, MASK_STATUS, "STATUS after the frame (FRAMES 1, idle)");
+    expect_register(REG_STATUS, status_angles(4), MASK_ANGLES, "STATUS.ANGLES_TAKEN after the frame");
     axi_write(REG_IRQ_ENABLE, 32'h2);
     expect_irq_low("with IRQ_ENABLE 2 and the done event pending");
     axi_write(REG_IRQ_ENABLE, 32'h1);
@@ -1216,9 +1581,26 @@
     expect_register(REG_IRQ_STATUS, 32'h1, MASK_IRQ, "IRQ_STATUS after writing 0");
     axi_write(REG_IRQ_STATUS, 32'h2);
     expect_register(REG_IRQ_STATUS, 32'h1, MASK_IRQ, "IRQ_STATUS after writing 1 to the abort bit");
+    expect_register(REG_IRQ_STATUS, 32'h5, MASK_IRQ_ALL, "IRQ_STATUS[2:0] after writing 1 to the abort bit");
     axi_write(REG_IRQ_STATUS, 32'h1);
     expect_register(REG_IRQ_STATUS, 32'h0, MASK_IRQ, "IRQ_STATUS after W1C of the done bit");
     expect_irq_low("after W1C");
+
+    // Angle event alone on axi_irq, masked and enabled
+    expect_register(REG_IRQ_STATUS, IRQ_ANGLE, MASK_IRQ_ALL, "IRQ_STATUS[2:0] after W1C of the done bit");
+    axi_write(REG_IRQ_ENABLE, 32'h3);
+    expect_irq_low("with only IRQ_STATUS[2] pending and IRQ_ENABLE 3");
+    axi_write(REG_IRQ_ENABLE, IRQ_ANGLE);
+    repeat (4) @(posedge clk_axi);
+    if (axi_irq !== 1'b1) fail("axi_irq low with IRQ_STATUS[2] pending and IRQ_ENABLE 4");
+    passed("axi_irq high with IRQ_STATUS[2] pending and IRQ_ENABLE 4");
+    axi_write(REG_IRQ_STATUS, 32'h3);
+    expect_register(REG_IRQ_STATUS, IRQ_ANGLE, MASK_IRQ_ALL, "IRQ_STATUS after W1C of bits 1:0");
+    if (axi_irq !== 1'b1) fail("axi_irq fell after W1C of bits 1:0");
+    axi_write(REG_IRQ_STATUS, IRQ_ANGLE);
+    expect_register(REG_IRQ_STATUS, 32'h0, MASK_IRQ_ALL, "IRQ_STATUS after W1C of bit 2");
+    expect_irq_low("after W1C of bit 2");
+    axi_write(REG_IRQ_ENABLE, 32'h1);
     expect_register(REG_CTRL, 32'h0000_0001, MASK_CTRL, "CTRL after the frame");
     expect_register(REG_SCALE, 32'h0000_1FFF, MASK_SCALE, "SCALE after the frame");
   endtask
@@ -1317,16 +1699,23 @@
     expect_register(REG_IRQ_STATUS, 32'h0, MASK_IRQ, {"IRQ_STATUS after ", name});
     expect_register(REG_IRQ_ENABLE, 32'h0, MASK_IRQ, {"IRQ_ENABLE after ", name});
     expect_register(REG_ID, ID_VALUE, MASK_ALL, {"ID after ", name});
+    expect_register(REG_STATUS, 32'h0, MASK_ANGLES, {"STATUS.ANGLES_TAKEN after ", name});
+    expect_register(REG_IRQ_STATUS, 32'h0, MASK_IRQ_ALL, {"IRQ_STATUS[2:0] after ", name});
+    expect_register(REG_IRQ_ENABLE, 32'h0, MASK_IRQ_ALL, {"IRQ_ENABLE[2:0] after ", name});
     for (int word = 0; word < 32; word++)
       expect_register(entry_address(word), word == 31 ? RESET_MARKER : 32'h0, MASK_ALL,
                       {entry_name(word), word == 31 ? " written in reset, after " : " after ", name});
     if (axi_irq !== 1'b0) fail($sformatf("axi_irq %b after %s", axi_irq, name));
     passed({"axi_irq low after ", name});
+    expect_register(REG_IRQ_STATUS, 32'h0, MASK_IRQ_ALL, {"IRQ_STATUS[2:0] after the entries were read, ", name});
+    note($sformatf("%s: transfers offered in reset accepted %0d clk_axi edges after the edge that raised axi_rst_n",
+                   name, write_accept_cycle - axi_rst_rise_cycle));
   endtask
 
   // Reset of one domain in mid-load of angle 1 of frame4, after a finished frame1
   task automatic test_domain_reset(input bit core, input bit acq, input bit axi, input string name);
     int base;
+    int target;
     realtime fall;
     realtime length;
     power_on_reset();
@@ -1334,7 +1723,15 @@
     program_case(FRAME4);
     base = beats_accepted;
     send_frame(FRAME4);
-    wait_beats(base + ANGLE_BEATS + 600 + int'(test_random(800)), "frame4 to mid angle 1");
+    target = base + ANGLE_BEATS + 600 + int'(test_random(800));
+
+    // Set the angle fields up for the reset early in angle 1
+    wait_beats(base + ANGLE_BEATS + 300, "frame4 to angle 1");
+    expect_register(REG_STATUS, status_angles(1), MASK_ANGLES, "STATUS.ANGLES_TAKEN in angle 1 of frame4");
+    expect_register(REG_IRQ_STATUS, IRQ_ANGLE, MASK_IRQ_ALL, "IRQ_STATUS[2:0] in angle 1 of frame4");
+    if (core) axi_write(REG_IRQ_STATUS, IRQ_ANGLE);
+    if (core || axi) axi_write(REG_IRQ_ENABLE, 32'h7);
+    wait_beats(target, "frame4 to mid angle 1");
 
     // Write the next frame's registers while frame4 runs
     if (acq) program_case(FRAME1);
@@ -1349,23 +1746,43 @@
       expect_register(REG_CTRL, case_param(FRAME4, 0), MASK_CTRL, "CTRL read during rst_core_n");
       expect_register(REG_SCALE, case_param(FRAME4, 1), MASK_SCALE, "SCALE read during rst_core_n");
       expect_register(entry_address(3), case_param(FRAME4, 5), MASK_ALL, "PHASE[1] read during rst_core_n");
+      expect_register(REG_STATUS, status_angles(1), MASK_ANGLES, "STATUS.ANGLES_TAKEN read during rst_core_n");
+      expect_register(REG_IRQ_STATUS, 32'h0, IRQ_ANGLE, "IRQ_STATUS[2] read during rst_core_n");
+      expect_register(REG_IRQ_ENABLE, 32'h7, MASK_IRQ_ALL, "IRQ_ENABLE read during rst_core_n");
+    end
+    if (acq) begin
+      restart_in_reset(fall, FRAME1);
+      expect_register(REG_STATUS, status_angles(1), MASK_ANGLES, "STATUS.ANGLES_TAKEN read during rst_acq_n");
+      expect_register(REG_IRQ_STATUS, IRQ_ANGLE, IRQ_ANGLE, "IRQ_STATUS[2] read during rst_acq_n");
     end
-    if (acq) restart_in_reset(fall, FRAME1);
     if (axi) offer_during_axi_reset(fall);
     wait_until(fall + length);
     release_resets();
     check_clock_ran(length, name);
 
     if (core || acq) begin
+      axi_offer_read(REG_STATUS);
       check_first_beat_after_reset(name);
+      axi_wait_done();
+      check_value(read_data, status_angles(1), MASK_ANGLES, {"STATUS.ANGLES_TAKEN read in the first clk_axi cycle after ", name});
       check_abort_registers(name);
       passed($sformatf("STATUS.FRAMES kept at %0d through %s", frames_counted, name));
     end
     if (core) begin
+      expect_register(REG_IRQ_ENABLE, 32'h7, MASK_IRQ_ALL, "IRQ_ENABLE after rst_core_n");
+      expect_register(REG_IRQ_STATUS, 32'h0, MASK_IRQ_ALL, "IRQ_STATUS[2:0] after rst_core_n");
+      expect_register(REG_STATUS, status_angles(1), MASK_ANGLES, "STATUS.ANGLES_TAKEN after rst_core_n");
+    end
+    if (acq) begin
+      expect_register(REG_IRQ_STATUS, IRQ_ANGLE, MASK_IRQ_ALL, "IRQ_STATUS[2:0] after rst_acq_n");
+    end
+    if (core) begin
       expect_register(REG_CTRL, case_param(FRAME4, 0), MASK_CTRL, "CTRL after rst_core_n");
       expect_register(REG_SCALE, case_param(FRAME4, 1), MASK_SCALE, "SCALE after rst_core_n");
       wait_source_empty(60000, "frame4 beats after rst_core_n");
       passed("the rest of frame4 was taken and dropped with no image");
+      expect_irq_low("with IRQ_ENABLE 7 after the rest of frame4 was dropped");
+      expect_register(REG_STATUS, status_angles(1), MASK_ANGLES, "STATUS.ANGLES_TAKEN after the rest of frame4 was dropped");
       run_frame(FRAME1);
       core_reset_in_image();
       test_mode_core_reset();
@@ -1591,6 +2008,8 @@
         frames_counted = 0;
       end
       wait_engine_idle(release_cycle, name);
+      expect_register(REG_STATUS, status_angles(acq ? 1 : 0), MASK_ANGLES, {"STATUS.ANGLES_TAKEN after ", name});
+      expect_register(REG_IRQ_STATUS, acq ? IRQ_ANGLE : 32'h0, MASK_IRQ_ALL, {"IRQ_STATUS[2:0] after ", name});
     end
 
     // The next frame must run to its image
@@ -1623,6 +2042,8 @@
     expect_register(REG_IRQ_STATUS, 32'h1, MASK_IRQ, {"IRQ_STATUS after the frame finished through ", name});
     expect_register(REG_STATUS, {8'h00, 16'(frames_counted), 8'h00}, MASK_STATUS,
                     {"STATUS after the frame finished through ", name});
+    expect_register(REG_STATUS, 32'h0, MASK_ANGLES, {"STATUS.ANGLES_TAKEN after the frame finished through ", name});
+    expect_register(REG_IRQ_STATUS, 32'h1, MASK_IRQ_ALL, {"IRQ_STATUS[2:0] after the frame finished through ", name});
     expect_irq_low("with IRQ_ENABLE back at its reset value");
     axi_write(REG_IRQ_ENABLE, 32'h1);
     wait_irq(20, "done event enabled after the AXI reset");
@@ -1727,6 +2148,8 @@
     $display("FIGURE idle_end_ns %0d", longint'($realtime));
     expect_register(REG_STATUS, 32'h0, MASK_STATUS, "STATUS while idle");
     expect_register(REG_IRQ_STATUS, 32'h0, MASK_IRQ, "IRQ_STATUS while idle");
+    expect_register(REG_IRQ_STATUS, 32'h0, MASK_IRQ_ALL, "IRQ_STATUS[2:0] while idle");
+    expect_register(REG_STATUS, 32'h0, MASK_ANGLES, "STATUS.ANGLES_TAKEN while idle");
   endtask
 
 
@@ -1746,6 +2169,8 @@
     expect_register(REG_STATUS, 32'h0, MASK_STATUS, "STATUS after beats without acq_first");
     expect_register(REG_IRQ_STATUS, 32'h0, MASK_IRQ, "IRQ_STATUS after beats without acq_first");
     expect_irq_low("after beats without acq_first");
+    expect_register(REG_IRQ_STATUS, 32'h0, MASK_IRQ_ALL, "IRQ_STATUS[2:0] after a dropped beat with acq_last");
+    expect_register(REG_STATUS, 32'h0, MASK_ANGLES, "STATUS.ANGLES_TAKEN after a dropped beat with acq_last");
 
     note("300 beats from acq_first on with CTRL.ENABLE clear");
     axi_write(REG_CTRL, case_param(FRAME1, 0) & ~32'h1);
@@ -1756,9 +2181,12 @@
     expect_register(REG_STATUS, 32'h0, MASK_STATUS, "STATUS after a frame start with CTRL.ENABLE clear");
     expect_register(REG_IRQ_STATUS, 32'h0, MASK_IRQ, "IRQ_STATUS after a frame start with CTRL.ENABLE clear");
     expect_irq_low("after a frame start with CTRL.ENABLE clear");
+    expect_register(REG_IRQ_STATUS, 32'h0, MASK_IRQ_ALL, "IRQ_STATUS[2:0] after a frame start with CTRL.ENABLE clear");
+    expect_register(REG_STATUS, 32'h0, MASK_ANGLES, "STATUS.ANGLES_TAKEN after a frame start with CTRL.ENABLE clear");
     axi_write(REG_CTRL, case_param(FRAME1, 0));
     run_frame(FRAME1, 1'b0);
     passed("frame1 after 601 dropped beats gives its own image");
+    axi_write(REG_IRQ_STATUS, IRQ_ANGLE);
 
     note("frame with acq_last missing on beat 2047");
     base = beats_accepted;
@@ -1768,7 +2196,10 @@
     source_queue.push_back(beat);
     wait_beats(base + ANGLE_BEATS, "frame1 without acq_last");
     check_abort_registers("a missing acq_last");
+    expect_register(REG_IRQ_STATUS, 32'h0, MASK_IRQ_ALL, "IRQ_STATUS[2:0] after a missing acq_last");
+    expect_register(REG_STATUS, 32'h0, MASK_ANGLES, "STATUS.ANGLES_TAKEN after a missing acq_last");
     run_frame(FRAME1, 1'b0);
+    axi_write(REG_IRQ_STATUS, IRQ_ANGLE);
 
     note("frame with acq_last on beat 999");
     base = beats_accepted;
@@ -1779,8 +2210,25 @@
     send_beats(FRAME1, 1000, ANGLE_BEATS - 1000);
     wait_beats(base + ANGLE_BEATS, "frame1 with an early acq_last");
     check_abort_registers("an early acq_last");
+    expect_register(REG_IRQ_STATUS, 32'h0, MASK_IRQ_ALL, "IRQ_STATUS[2:0] after an early acq_last");
+    expect_register(REG_STATUS, 32'h0, MASK_ANGLES, "STATUS.ANGLES_TAKEN after an early acq_last");
     run_frame(FRAME1, 1'b0);
 
+    note("frame4b with acq_last on beat 999 of angle 1");
+    program_case(FRAME4B);
+    base = beats_accepted;
+    send_beats(FRAME4B, 0, ANGLE_BEATS + 999);
+    beat = beat_memory[case_base[FRAME4B] + ANGLE_BEATS + 999];
+    beat[128] = 1'b1;
+    source_queue.push_back(beat);
+    wait_beats(base + ANGLE_BEATS + FIFO_BEATS, "frame4b to angle 1");
+    wait_angles_taken(1, 100, "frame4b angle 0");
+    axi_write(REG_IRQ_STATUS, IRQ_ANGLE);
+    wait_beats(base + ANGLE_BEATS + 1000, "frame4b with an early acq_last in angle 1");
+    check_abort_registers("an early acq_last in angle 1");
+    expect_register(REG_IRQ_STATUS, 32'h0, MASK_IRQ_ALL, "IRQ_STATUS[2:0] after an early acq_last in angle 1");
+    expect_register(REG_STATUS, status_angles(1), MASK_ANGLES, "STATUS.ANGLES_TAKEN after an early acq_last in angle 1");
+
     note("acq_first on beat 1200 of a running frame starts the next frame");
     program_case(FRAME4B);
     base = beats_accepted;
