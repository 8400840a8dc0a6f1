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
@@ -41,7 +41,8 @@
   localparam logic [31:0] MASK_IRQ = 32'h0000_0003;
   localparam logic [31:0] MASK_ALL = 32'hFFFF_FFFF;
   localparam logic [31:0] MASK_IRQ_ALL = 32'h0000_0007;
-  localparam logic [31:0] MASK_ANGLES = 32'h0F00_0000;
+  localparam logic [31:0] MASK_ANGLES = 32'h1F00_0000;
+  localparam logic [31:0] MASK_STATUS_UNUSED = 32'hE000_0000;
   localparam logic [31:0] IRQ_ANGLE = 32'h0000_0004;
 
   // Ports
@@ -581,12 +582,16 @@
   // then offered so that it is accepted three core cycles after an edge of the other phase.
   localparam int STEER_IDLE_CYCLES = 4;
   bit steer_phases = 0;
+  // With the FIFO drained for four cycles only, the take can move by a clk_axi edge from one angle to the
+  // next. Angles whose event edge is to be hit by a read are held for this many cycles, which fixes it.
+  localparam int STEER_SETTLE_CYCLES = 16;
+  bit steer_settle = 0;
   int steer_idle = 0;
   int steer_count = 0;
 
   function automatic bit steer_hold(input logic [131:0] beat);
     if (!steer_phases || !beat[128]) return 1'b0;
-    if (steer_idle < STEER_IDLE_CYCLES) begin
+    if (steer_idle < (steer_settle ? STEER_SETTLE_CYCLES : STEER_IDLE_CYCLES)) begin
       steer_idle++;
       return 1'b1;
     end
@@ -678,6 +683,13 @@
   endtask
 
   // Image sink, sampling on the rising edge of clk_core and driving img_ready on the falling edge
+  // An image queued as UNCHECKED_IMAGE is counted and its img_last checked, but its data is not compared.
+  localparam int UNCHECKED_IMAGE = -1;
+
+  function automatic string image_name(input int index);
+    return index == UNCHECKED_IMAGE ? "unchecked image" : case_names[index];
+  endfunction
+
   int expected_images [$];
   int image_beat = 0;
   int image_errors = 0;
@@ -703,7 +715,7 @@
         if (expected_images.size() == 0)
           fail($sformatf("image beat with no image expected (img_data %016h, img_last %b)", img_data, img_last));
         index = expected_images[0];
-        expected = image_memory[index * IMAGE_BEATS + image_beat];
+        expected = index == UNCHECKED_IMAGE ? img_data : image_memory[index * IMAGE_BEATS + image_beat];
         if (img_data !== expected) begin
           if (image_errors < 8)
             note($sformatf("%s beat %0d (x %0d, z %0d): img_data %016h, expected %016h", case_names[index],
@@ -712,15 +724,18 @@
           image_errors++;
         end
         if (img_last !== (image_beat == IMAGE_BEATS - 1))
-          fail($sformatf("%s beat %0d: img_last %b, expected %b", case_names[index], image_beat, img_last,
+          fail($sformatf("%s beat %0d: img_last %b, expected %b", image_name(index), image_beat, img_last,
                          image_beat == IMAGE_BEATS - 1));
         if (image_beat == IMAGE_BEATS - 1) begin
           image_last_cycle = core_cycle;
           if (image_errors != 0)
             fail($sformatf("image %s: %0d of %0d beats differ, the first at beat %0d", case_names[index],
                            image_errors, IMAGE_BEATS, first_error_beat));
-          passed($sformatf("image %s: all %0d beats match, img_last on beat %0d only", case_names[index],
-                           IMAGE_BEATS, IMAGE_BEATS - 1));
+          if (index == UNCHECKED_IMAGE)
+            passed($sformatf("image of %0d beats, not compared, img_last on beat %0d only", IMAGE_BEATS, IMAGE_BEATS - 1));
+          else
+            passed($sformatf("image %s: all %0d beats match, img_last on beat %0d only", case_names[index],
+                             IMAGE_BEATS, IMAGE_BEATS - 1));
           void'(expected_images.pop_front());
           image_beat = 0;
           image_errors = 0;
@@ -879,7 +894,7 @@
   end
 
   function automatic logic [31:0] status_angles(input int count);
-    return {4'h0, 4'(count % 16), 24'h0};
+    return {3'h0, 5'(count % 32), 24'h0};
   endfunction
 
   // Write with bready held high, the address and data offered for the rising edge of clk_axi numbered
@@ -926,8 +941,52 @@
     expect_register(REG_IRQ_STATUS, 32'h0, MASK_IRQ_ALL, {"IRQ_STATUS after W1C of bit 2, ", what});
   endtask
 
+  // Read with rready held high, timed to be accepted on the rising edge of clk_axi numbered target,
+  // or as soon as possible if that has passed. The register port can take a read some edges after
+  // arvalid rises, so the address is offered as many edges early as the last read needed.
+  int read_lead_edges = 0;
+
+  task automatic read_at_edge(input logic [11:0] address, input longint target, output logic [31:0] value,
+                              output longint accepted);
+    bit done;
+    bit taken;
+    int cycle;
+    longint offered;
+    do @(negedge clk_axi); while (axi_cycle < target - read_lead_edges - 1);
+    offered = axi_cycle + 1;
+    axi_arvalid = 1'b1;
+    axi_araddr = address;
+    axi_rready = 1'b1;
+    done = 1'b0;
+    accepted = 0;
+    cycle = 0;
+    while (!done) begin
+      @(posedge clk_axi);
+      if (accepted != 0 && axi_rvalid === 1'b1) begin
+        done = 1'b1;
+        value = axi_rdata;
+      end
+      taken = axi_arvalid && axi_arready === 1'b1;
+      cycle++;
+      if (cycle > 100) fail($sformatf("read of %03h at clk_axi edge %0d not finished", address, target));
+
+      // Number the accepting edge once axi_cycle has counted it
+      @(negedge clk_axi);
+      if (taken) begin
+        accepted = axi_cycle;
+        axi_arvalid = 1'b0;
+      end
+      if (done) axi_rready = 1'b0;
+    end
+    read_lead_edges = int'(accepted - offered);
+  endtask
+
   // Follow the angle events of a frame with IRQ_ENABLE 4. With coincide set, the W1C for an angle is
   // timed to meet its event, from the delays seen in earlier angles of the same clk_axi phase.
+  // With edge_read_last set, the last three angles are held as STEER_SETTLE_CYCLES says, and the last
+  // angle's W1C is replaced by a read of STATUS, timed by the delay of the angle two before it to be
+  // accepted on its event edge.
+  bit edge_read_last = 0;
   localparam int COINCIDE_STEPS = 4;
   int coincide_step [COINCIDE_STEPS] = '{0, 0, -1, 1};
 
@@ -939,20 +998,29 @@
     int image_wait;
     int phase_count [2];
     longint delay_of_phase [2];
+    longint settled_delay [2];
     longint clear_edges;
     longint planned;
     longint written;
     longint effect;
     longint rise;
     int coincided;
+    logic [31:0] edge_value;
+    longint edge_read;
+    bit edge_timed;
     int early;
     int late;
     bit timed;
 
     angles = case_angles(index);
     images_before = images_done;
+    if (edge_read_last) begin
+      read_at_edge(REG_STATUS, 0, edge_value, edge_read);
+      note($sformatf("a read offered alone is accepted %0d clk_axi edges after arvalid rises", read_lead_edges));
+    end
     phase_count = '{0, 0};
     delay_of_phase = '{-1, -1};
+    settled_delay = '{-1, -1};
     clear_edges = -1;
     coincided = 0;
     early = 0;
@@ -960,6 +1028,8 @@
     for (int angle = 0; angle < angles; angle++) begin
       what = $sformatf("%s angle %0d", case_names[index], angle);
       timed = 1'b0;
+      edge_timed = 1'b0;
+      steer_settle = edge_read_last && angle >= angles - 3;
 
       // Mask the event of one angle and raise it with the enable afterwards
       if (mask_one && angle == 1) begin
@@ -967,8 +1037,8 @@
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
@@ -983,8 +1053,15 @@
         continue;
       end
 
-      // Meet the event with a W1C once its delay is known
-      if (coincide && clear_edges >= 0) begin
+      // Read STATUS on the last angle's event edge, or meet the event with a W1C once its delay is known
+      if (edge_read_last && angle == angles - 1) begin
+        while (angle_accepted <= angle) @(posedge clk_core);
+        if (settled_delay[angle_accept_phase[angle]] < 0)
+          fail($sformatf("%s: no earlier held angle in clk_axi phase %0d to time the read by", what, angle_accept_phase[angle]));
+        planned = angle_accept_edge[angle] + settled_delay[angle_accept_phase[angle]];
+        read_at_edge(REG_STATUS, planned, edge_value, edge_read);
+        edge_timed = 1'b1;
+      end else if (coincide && clear_edges >= 0) begin
         while (angle_accepted <= angle) @(posedge clk_core);
         if (delay_of_phase[angle_accept_phase[angle]] >= 0) begin
           planned = angle_accept_edge[angle] + delay_of_phase[angle_accept_phase[angle]] - clear_edges +
@@ -1006,8 +1083,15 @@
       phase_count[angle_accept_phase[angle]]++;
       if (delay_of_phase[angle_accept_phase[angle]] < 0)
         delay_of_phase[angle_accept_phase[angle]] = rise - angle_accept_edge[angle];
+      if (steer_settle) settled_delay[angle_accept_phase[angle]] = rise - angle_accept_edge[angle];
       note($sformatf("%s: acq_last accepted in core cycle %0d of a clk_axi period, IRQ_STATUS[2] set %0d clk_axi edges later",
                      what, angle_accept_phase[angle], rise - angle_accept_edge[angle]));
+      if (edge_timed) begin
+        if (edge_read != rise)
+          fail($sformatf("%s: STATUS read accepted on clk_axi edge %0d, not on the event edge %0d", what, edge_read, rise));
+        check_value(edge_value, status_angles(angle), MASK_ANGLES | MASK_STATUS_UNUSED,
+                    {"STATUS read accepted on the event edge of ", what});
+      end
       expect_register(REG_STATUS, 32'h1 | status_angles(angle + 1), MASK_ANGLES | 32'h1, {"STATUS.ANGLES_TAKEN after ", what});
 
       // The event wins over a W1C that acts on its own edge or before it
@@ -1037,6 +1121,7 @@
       end
     end
 
+    steer_settle = 1'b0;
     if (angle_rises != angles) fail($sformatf("%s: %0d angle events, expected %0d", case_names[index], angle_rises, angles));
     passed($sformatf("%s: one IRQ_STATUS[2] event for each of %0d angles, %0d and %0d acq_last beats accepted in the two core cycles of clk_axi",
                      case_names[index], angles, phase_count[0], phase_count[1]));
@@ -1075,9 +1160,9 @@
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
@@ -1094,9 +1179,9 @@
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
 
@@ -1436,14 +1521,126 @@
     if (beats_accepted - base != case_beats(FRAME4B)) fail("frame4b: beat count wrong");
     print_frame_figures("frame4b");
     check_frame_done_registers();
+    run_short_frame(FRAME16, 15);
+  endtask
+
+  // Run the first angles of a case as a frame of their own. Its image is counted, not compared.
+  task automatic run_short_frame(input int index, input int angles);
+    logic [31:0] control;
+    control = case_param(index, 0);
+    control[7:4] = 4'(angles - 1);
+    for (int word = 0; word < 2 * angles; word++) axi_write(entry_address(word), case_param(index, 2 + word));
+    axi_write(REG_SCALE, case_param(index, 1));
+    axi_write(REG_IRQ_ENABLE, 32'h3);
+    axi_write(REG_CTRL, control);
+    expect_register(REG_CTRL, control, MASK_CTRL, $sformatf("CTRL for %0d angles of %s", angles, case_names[index]));
+    last_beat_cycles.delete();
+    last_beat_times.delete();
+    expect_image(UNCHECKED_IMAGE);
+    frame_angles = angles;
+    note($sformatf("front end sends the first %0d angles of %s, %0d beats", angles, case_names[index], angles * ANGLE_BEATS));
+    send_beats(index, 0, angles * ANGLE_BEATS);
+    wait_images(images_done + 1, 40000 * longint'(angles) + 60000, $sformatf("%0d angles of %s", angles, case_names[index]));
+    if (last_beat_cycles.size() != angles)
+      fail($sformatf("%0d angles of %s: %0d beats with acq_last accepted", angles, case_names[index], last_beat_cycles.size()));
+    check_frame_done_registers();
   endtask
 
   task automatic test_frame16();
+    int base;
     power_on_reset();
+
+    // Follow the 16 angles, reading STATUS on the edge of the last event
     steer_phases = 1'b1;
-    run_frame(FRAME16, 1'b1, 1'b1, 1'b1);
+    edge_read_last = 1'b1;
+    program_case(FRAME16);
+    last_beat_cycles.delete();
+    last_beat_times.delete();
+    start_angle_events(case_names[FRAME16]);
+    expect_image(FRAME16);
+    send_frame(FRAME16);
+    follow_angle_events(FRAME16, 1'b1, 1'b0);
+    stop_angle_events();
     steer_phases = 1'b0;
+    edge_read_last = 1'b0;
+    expect_register(REG_STATUS, status_angles(16), MASK_ANGLES | MASK_STATUS_UNUSED, "STATUS[31:24] after frame16 angle 15");
+
+    // Queue frame1 behind it, so that its first beat waits in the FIFO through the frame tail
+    program_case(FRAME1);
+    base = beats_accepted;
+    expect_image(FRAME1);
+    send_frame(FRAME1);
+    wait_beats(base + 1, "frame1's first beat behind frame16");
+    note("frame1's first beat waits in the FIFO behind frame16");
+    follow_angles_taken(1, "16", 100000, "frame16 tail with frame1's first beat waiting");
+    if (last_beat_cycles.size() != case_angles(FRAME16))
+      fail($sformatf("frame16: %0d beats with acq_last accepted, expected %0d", last_beat_cycles.size(),
+                     case_angles(FRAME16)));
     print_frame_figures("frame16");
+    check_frame_done_registers();
+    follow_angles_taken(2, "0 1", 100000, "frame1 behind frame16");
+    check_frame_done_registers();
+  endtask
+
+  // Reset each domain alone with ANGLES_TAKEN at 16, first rst_acq_n in the tail of a 16-angle frame,
+  // then rst_core_n in its image and rst_axi_n once the engine is idle
+  task automatic frame16_tail_resets();
+    string name;
+    realtime fall;
+    longint start;
+    program_case(FRAME16);
+    last_beat_cycles.delete();
+    last_beat_times.delete();
+    expect_image(FRAME16);
+    send_frame(FRAME16);
+    start = core_cycle;
+    while (last_beat_cycles.size() < case_angles(FRAME16)) begin
+      @(posedge clk_core);
+      if (core_cycle - start > 400000) fail("frame16: last acq_last not accepted");
+    end
+    wait_angles_taken(16, 2000, "frame16 before the resets");
+
+    // Reset acquisition after the last angle, which the frame runs through
+    name = "rst_acq_n with ANGLES_TAKEN 16";
+    fall = $realtime;
+    assert_resets(1'b0, 1'b1, 1'b0);
+    expect_register(REG_STATUS, status_angles(16), MASK_ANGLES, {"STATUS.ANGLES_TAKEN read during ", name});
+    wait_until(fall + RESET_MIN_NS);
+    release_resets();
+    check_clock_ran(RESET_MIN_NS, name);
+    axi_offer_read(REG_STATUS);
+    axi_wait_done();
+    check_value(read_data, status_angles(16) | 32'h1, MASK_ANGLES | 32'h3,
+                {"STATUS (ANGLES_TAKEN, BUSY, no ABORT) read in the first clk_axi cycle after ", name});
+    expect_register(REG_IRQ_STATUS, IRQ_ANGLE, MASK_IRQ_ALL, {"IRQ_STATUS[2:0] after ", name});
+
+    // Reset the core in the image, which loses the frame and keeps the count
+    name = "rst_core_n with ANGLES_TAKEN 16";
+    wait_image_beats(100 + int'(test_random(2000)), "frame16 image before rst_core_n");
+    fall = $realtime;
+    assert_resets(1'b1, 1'b0, 1'b0);
+    expect_register(REG_STATUS, status_angles(16), MASK_ANGLES, {"STATUS.ANGLES_TAKEN read during ", name});
+    repeat (24) @(posedge clk_core);
+    drop_cut_image(name);
+    wait_until(fall + RESET_MIN_NS);
+    release_resets();
+    check_clock_ran(RESET_MIN_NS, name);
+    axi_offer_read(REG_STATUS);
+    axi_wait_done();
+    check_value(read_data, status_angles(16), MASK_ANGLES, {"STATUS.ANGLES_TAKEN read in the first clk_axi cycle after ", name});
+    check_abort_registers(name);
+    expect_register(REG_STATUS, status_angles(16), MASK_ANGLES | MASK_STATUS_UNUSED, {"STATUS[31:24] after ", name});
+    expect_register(REG_IRQ_STATUS, IRQ_ANGLE, MASK_IRQ_ALL, {"IRQ_STATUS[2:0] after ", name});
+
+    // Reset the register port, which clears the count
+    name = "rst_axi_n with ANGLES_TAKEN 16";
+    fall = $realtime;
+    assert_resets(1'b0, 1'b0, 1'b1);
+    offer_during_axi_reset(fall);
+    wait_until(fall + RESET_MIN_NS);
+    release_resets();
+    check_clock_ran(RESET_MIN_NS, name);
+    check_axi_reset_outcome(name);
   endtask
 
   task automatic test_backpressure();
@@ -1470,6 +1667,7 @@
     expect_register(REG_IRQ_ENABLE, 32'h0, MASK_IRQ, "IRQ_ENABLE at reset");
     expect_register(REG_ID, ID_VALUE, MASK_ALL, "ID");
     expect_register(REG_STATUS, 32'h0, MASK_ANGLES, "STATUS.ANGLES_TAKEN at reset");
+    expect_register(REG_STATUS, 32'h0, MASK_STATUS_UNUSED, "STATUS[31:29] at reset");
     expect_register(REG_IRQ_STATUS, 32'h0, MASK_IRQ_ALL, "IRQ_STATUS[2:0] at reset");
     expect_register(REG_IRQ_ENABLE, 32'h0, MASK_IRQ_ALL, "IRQ_ENABLE[2:0] at reset");
     for (int word = 0; word < 32; word++) expect_register(entry_address(word), 32'h0, MASK_ALL, {entry_name(word), " at reset"});
@@ -1489,6 +1687,7 @@
     axi_write(REG_STATUS, 32'hFFFF_FFFF);
     expect_register(REG_STATUS, 32'h0, MASK_STATUS, "STATUS after a write");
     expect_register(REG_STATUS, 32'h0, MASK_ANGLES, "STATUS.ANGLES_TAKEN after a write");
+    expect_register(REG_STATUS, 32'h0, MASK_STATUS_UNUSED, "STATUS[31:29] after a write");
     axi_write(REG_IRQ_STATUS, 32'h3);
     expect_register(REG_IRQ_STATUS, 32'h0, MASK_IRQ, "IRQ_STATUS after W1C with nothing pending");
     axi_write(REG_IRQ_STATUS, 32'h7);
@@ -1786,6 +1985,7 @@
       run_frame(FRAME1);
       core_reset_in_image();
       test_mode_core_reset();
+      frame16_tail_resets();
     end
     if (acq) begin
       wait_images(images_done + 1, 100000, "frame1 after rst_acq_n");
@@ -2357,7 +2557,9 @@
     void'($value$plusargs("load_end_offsets=%d", load_end_offsets));
     case (test_name)
       "frame16": timeout_us = 6000;
-      "reset_min", "reset_sweep", "link_error", "core_reset", "acq_reset", "axi_reset": timeout_us = 5000;
+      "back_to_back": timeout_us = 6000;
+      "core_reset": timeout_us = 9000;
+      "reset_min", "reset_sweep", "link_error", "acq_reset", "axi_reset": timeout_us = 5000;
       "idle": timeout_us = 200;
       default: timeout_us = 3000;
     endcase
