// Angle count review bench
`timescale 1ns/1ps

module mig_engine_review_tb;

  localparam int ANGLE_BEATS = 2048;
  localparam int IMAGE_BEATS = 4096;
  localparam real RESET_NS = 420.0;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_SCALE = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_ID = 12'h014;
  localparam logic [11:0] REG_ENTRY = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4D49_4703;

  localparam logic [31:0] IRQ_DONE = 32'h0000_0001;
  localparam logic [31:0] IRQ_ABORT = 32'h0000_0002;
  localparam logic [31:0] IRQ_ANGLE = 32'h0000_0004;

  // The specification says only that a waiting first beat is taken a few core cycles after the
  // engine becomes idle. The bench holds the clear to this many core cycles after img_last.
  localparam int CLEAR_AFTER_DONE_CYCLES = 100;

  logic clk_core;
  logic clk_acq;
  logic rst_core_n;
  logic rst_acq_n;
  logic rst_axi_n;
  logic acq_valid;
  logic acq_ready;
  logic [127:0] acq_data;
  logic acq_first;
  logic acq_last;
  logic img_valid;
  logic img_ready;
  logic [63:0] img_data;
  logic img_last;
  logic clk_axi;
  logic axi_rst_n;
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_irq;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  mig_engine dut (
    .clk_core    (clk_core),
    .clk_acq     (clk_acq),
    .rst_core_n  (rst_core_n),
    .rst_acq_n   (rst_acq_n),
    .rst_axi_n   (rst_axi_n),
    .acq_valid   (acq_valid),
    .acq_ready   (acq_ready),
    .acq_data    (acq_data),
    .acq_first   (acq_first),
    .acq_last    (acq_last),
    .img_valid   (img_valid),
    .img_ready   (img_ready),
    .img_data    (img_data),
    .img_last    (img_last),
    .clk_axi     (clk_axi),
    .axi_rst_n   (axi_rst_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_irq     (axi_irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  string test_name = "next_frame";
  real period_ns = 8.333;
  real acq_phase_ns = 2.0;
  int first_offset = 0;
  int last_offset = 18;
  longint timeout_us = 2000;
  int checks = 0;

  // Report helpers
  function automatic void fail(input string reason);
    $display("BENCH FAIL: %s (at %0.3f ns)", reason, $realtime);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void note(input string text);
    $display("%0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void passed(input string text);
    checks++;
    $display("%0.3f ns: check %s: ok", $realtime, text);
  endfunction

  // Clocks
  // Both half periods are rounded to whole picoseconds first, and clk_acq takes exactly three of the
  // core's (24.999 ns against 25 ns, within 0.01%). Its phase to clk_core and clk_axi then never
  // drifts, and every point of a sweep meets the same edges.
  real half_ns;

  initial begin
    clk_core = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    forever begin
      #(half_ns);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_acq = 1'b0;
    void'($value$plusargs("acq_phase_ns=%f", acq_phase_ns));
    #(acq_phase_ns);
    forever begin
      #(3.0 * half_ns);
      clk_acq = ~clk_acq;
    end
  end

  longint core_cycle = 0;
  longint axi_edge = 0;
  realtime axi_rise_time = 0.0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  always @(posedge clk_axi) begin
    axi_edge <= axi_edge + 1;
    axi_rise_time = $realtime;
  end

  // Event edge monitor
  // The monitors start once the power-on reset has acted, because a netlist starts from random
  // register values.
  bit monitors_armed = 1'b0;
  // axi_irq rises on the clk_axi edge that sets IRQ_STATUS[2] while only IRQ_ENABLE[2] is set, so
  // its rise marks the event edge. It is sampled on the falling edge, after the rise has settled.
  logic irq_seen = 1'b0;
  longint irq_rise_edge = -1;
  int irq_rises = 0;

  always @(negedge clk_axi) begin
    if (monitors_armed && axi_irq === 1'b1 && !irq_seen) begin
      irq_rise_edge = axi_edge;
      irq_rises++;
    end
    irq_seen = (axi_irq === 1'b1);
  end

  // AXI4-Lite master
  // Signals are driven on the falling edge of clk_axi and sampled on its rising edge, because
  // clk_axi comes out of the design.
  longint read_accept_edge = 0;
  realtime read_accept_time = 0.0;
  longint read_accept_cycle = 0;
  int read_lead = 1;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    longint start;
    bit address_done;
    bit data_done;
    start = core_cycle;
    @(negedge clk_axi);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      @(posedge clk_axi);
      if (axi_awvalid && axi_awready === 1'b1) address_done = 1'b1;
      if (axi_wvalid && axi_wready === 1'b1) data_done = 1'b1;
      @(negedge clk_axi);
      if (address_done) axi_awvalid = 1'b0;
      if (data_done) axi_wvalid = 1'b0;
      if (core_cycle - start > 200) fail($sformatf("AXI write to %03h not accepted", address));
    end
    axi_bready = 1'b1;
    do begin
      @(posedge clk_axi);
      if (core_cycle - start > 200) fail($sformatf("AXI write to %03h: no response", address));
    end while (axi_bvalid !== 1'b1);
    if (axi_bresp !== 2'b00) fail($sformatf("AXI write to %03h: bresp %b", address, axi_bresp));
    @(negedge clk_axi);
    axi_bready = 1'b0;
  endtask

  // Offer the read on a falling edge of clk_axi. read_accept_edge gives the edge that accepted it, and
  // read_lead the number of rising edges from the offer to the acceptance.
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    longint start;
    start = core_cycle;
    read_lead = int'(axi_edge);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    do begin
      @(posedge clk_axi);
      if (core_cycle - start > 200) fail($sformatf("AXI read of %03h not accepted", address));
    end while (axi_arready !== 1'b1);
    read_accept_time = $realtime;
    read_accept_cycle = core_cycle;
    @(negedge clk_axi);
    read_accept_edge = axi_edge;
    read_lead = int'(read_accept_edge) - read_lead;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    do begin
      @(posedge clk_axi);
      if (core_cycle - start > 200) fail($sformatf("AXI read of %03h: no data", address));
    end while (axi_rvalid !== 1'b1);
    data = axi_rdata;
    if (axi_rresp !== 2'b00) fail($sformatf("AXI read of %03h: rresp %b", address, axi_rresp));
    @(negedge clk_axi);
    axi_rready = 1'b0;
  endtask

  function automatic int angles_taken(input logic [31:0] status);
    return int'(status[28:24]);
  endfunction

  function automatic int frames_done(input logic [31:0] status);
    return int'(status[23:8]);
  endfunction

  task automatic read_angles(output int count);
    logic [31:0] status;
    @(negedge clk_axi);
    axi_read(REG_STATUS, status);
    if ($isunknown(status[28:24])) fail($sformatf("STATUS %08h has unknown ANGLES_TAKEN bits", status));
    if (status[31:29] !== 3'b000) fail($sformatf("STATUS %08h: bits 31:29 not 0", status));
    count = angles_taken(status);
  endtask

  task automatic expect_angles(input int expected, input string what);
    int count;
    read_angles(count);
    if (count != expected) fail($sformatf("%s: ANGLES_TAKEN %0d, expected %0d", what, count, expected));
    passed($sformatf("%s: ANGLES_TAKEN %0d", what, count));
  endtask

  task automatic clear_interrupts();
    axi_write(REG_IRQ_STATUS, IRQ_DONE | IRQ_ABORT | IRQ_ANGLE);
  endtask

  // Front end
  // Beats are sampled on the rising edge of clk_acq and driven on the falling edge. A beat marked
  // steered waits until the FIFO has drained for eight clk_acq cycles and is then accepted on a
  // clk_acq edge whose core edge is in the chosen clk_axi phase, so that the core takes it a fixed
  // number of cycles after acq_ready accepts it.
  localparam int STEER_IDLE_CYCLES = 8;

  logic [130:0] source_queue [$];
  int beats_accepted = 0;
  longint accept_cycle = 0;
  longint accept_edge = 0;
  realtime accept_time = 0.0;
  longint first_accept_cycle = -1;
  longint first_accept_edge = -1;
  realtime first_accept_time = 0.0;
  longint last_accept_cycle = -1;
  longint last_accept_edge = -1;
  int steer_phase = 0;
  int steer_idle = 0;
  bit offer = 1'b0;
  logic [130:0] offer_beat;
  int edge_phase = 0;

  function automatic logic [130:0] make_beat(input bit steer, input bit first, input bit last, input int number);
    logic [127:0] data;
    for (int sample = 0; sample < 8; sample++) data[16 * sample +: 16] = 16'((number * 37 + sample * 1021) % 4093 - 2046);
    return {steer, first, last, data};
  endfunction

  always @(posedge clk_acq) begin : source
    bit taken;
    // Phase 0 when the core edge just before this one raised clk_axi
    edge_phase = ($realtime - axi_rise_time) < period_ns ? 0 : 1;
    taken = acq_valid && acq_ready === 1'b1;
    if (taken) begin
      beats_accepted++;
      accept_cycle = core_cycle;
      accept_edge = axi_edge;
      accept_time = $realtime;
      if (acq_first) begin
        first_accept_cycle = core_cycle;
        first_accept_edge = axi_edge;
        first_accept_time = $realtime;
      end
      if (acq_last) begin
        last_accept_cycle = core_cycle;
        last_accept_edge = axi_edge;
      end
      void'(source_queue.pop_front());
    end
    if (acq_valid && !taken) begin
      offer = 1'b1;
    end else if (source_queue.size() == 0) begin
      offer = 1'b0;
      steer_idle++;
    end else if (source_queue[0][130] && (steer_idle < STEER_IDLE_CYCLES || (1 - edge_phase) != steer_phase)) begin
      offer = 1'b0;
      steer_idle++;
    end else begin
      offer = 1'b1;
      offer_beat = source_queue[0];
      steer_idle = 0;
    end
  end

  always @(negedge clk_acq) begin
    acq_valid = offer;
    acq_first = offer && offer_beat[129];
    acq_last = offer && offer_beat[128];
    acq_data = offer ? offer_beat[127:0] : 128'd0;
  end

  // Queue one angle; the first beat opens a new frame
  function automatic void queue_angle(input bit new_frame, input bit steer_first, input bit steer_last);
    for (int beat = 0; beat < ANGLE_BEATS; beat++)
      source_queue.push_back(make_beat((beat == 0 && steer_first) || (beat == ANGLE_BEATS - 1 && steer_last),
                                       new_frame && beat == 0, beat == ANGLE_BEATS - 1, beat));
  endfunction

  task automatic flush_source();
    @(negedge clk_acq);
    source_queue.delete();
    offer = 1'b0;
    acq_valid = 1'b0;
    acq_first = 1'b0;
    acq_last = 1'b0;
  endtask

  task automatic wait_accepted(input int count, input longint limit, input string what);
    longint start;
    start = core_cycle;
    while (beats_accepted < count) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) fail($sformatf("%s: %0d of %0d beats accepted", what, beats_accepted, count));
    end
  endtask

  // Image sink, always ready
  // Beats count only once the power-on reset has acted, and a core reset ends an image without
  // img_last.
  int image_beats = 0;
  longint image_last_cycle = -1;
  realtime image_last_time = 0.0;

  always @(posedge clk_core) begin
    if (!monitors_armed || rst_core_n !== 1'b1) begin
      image_beats = 0;
    end else if (img_valid === 1'b1 && img_ready === 1'b1) begin
      image_beats++;
      if (img_last === 1'b1) begin
        image_last_cycle = core_cycle;
        image_last_time = $realtime;
        if (image_beats != IMAGE_BEATS) fail($sformatf("img_last on beat %0d of %0d", image_beats, IMAGE_BEATS));
        image_beats = 0;
      end
    end
  end

  // Resets
  task automatic power_on_reset();
    rst_core_n = 1'b0;
    rst_acq_n = 1'b0;
    rst_axi_n = 1'b0;
    #(2.0 * RESET_NS);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_acq_n = 1'b1;
    rst_axi_n = 1'b1;
    wait (axi_rst_n === 1'b1);
    repeat (4) @(posedge clk_axi);
    monitors_armed = 1'b1;
    note("power-on reset done");
  endtask

  // Hold rst_core_n low for the minimum time, release it on a falling core edge and wait until the
  // FIFO is out of reset
  task automatic core_reset_from_now();
    longint start;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    #(RESET_NS);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    start = core_cycle;
    @(posedge clk_acq);
    while (acq_ready !== 1'b1) begin
      @(posedge clk_acq);
      if (core_cycle - start > 400) fail("acq_ready still low 400 core cycles after rst_core_n rose");
    end
  endtask

  task automatic wait_irq_rise(input int rises, input longint limit, input string what);
    longint start;
    start = core_cycle;
    while (irq_rises < rises) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) fail($sformatf("%s: axi_irq did not rise", what));
    end
  endtask

  // Registers of a frame
  task automatic program_frame(input int angles);
    for (int entry = 0; entry < angles; entry++) begin
      axi_write(REG_ENTRY + 12'(8 * entry), {16'h0080 + 16'(entry), 16'h00FE - 16'(entry)});
      axi_write(REG_ENTRY + 12'(8 * entry + 4), {16'h0100, 16'hEC00 + 16'(entry * 64)});
    end
    axi_write(REG_SCALE, 32'h0000_1FFF);
    axi_write(REG_CTRL, {24'd0, 4'(angles - 1), 4'b0001});
  endtask

  task automatic setup(input int angles);
    logic [31:0] value;
    power_on_reset();
    @(negedge clk_axi);
    axi_read(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID %08h, expected %08h", value, ID_VALUE));
    program_frame(angles);
    axi_write(REG_IRQ_ENABLE, IRQ_ANGLE);
    expect_angles(0, "after power-on reset");
  endtask

  // Take one angle of a new frame, then end the frame with a core reset once its event has been
  // seen, which leaves ANGLES_TAKEN at 1. With a shift given, STATUS is read back to back from that
  // clk_axi edge after the first beat until the count reads 0, and the reads are kept.
  realtime poll_times [$];
  int poll_counts [$];

  task automatic one_angle_frame(input string what, input int shift = -1);
    logic [31:0] status;
    int rises;
    int accepted;
    rises = irq_rises;
    accepted = beats_accepted;
    queue_angle(1'b1, shift >= 0, 1'b0);
    if (shift >= 0) begin
      wait_accepted(accepted + 1, 2000, what);
      do @(negedge clk_axi); while (axi_edge < first_accept_edge + 1 + shift - read_lead);
      for (int read = 0; read < 40; read++) begin
        axi_read(REG_STATUS, status);
        poll_times.push_back(read_accept_time - first_accept_time);
        poll_counts.push_back(angles_taken(status));
        if (angles_taken(status) == 0) break;
      end
    end
    wait_irq_rise(rises + 1, 12000, what);
    core_reset_from_now();
    clear_interrupts();
    expect_angles(1, {what, ", after the core reset"});
  endtask

  // Count while the next frame's first beat waits in the FIFO (E4)
  task automatic test_next_frame();
    logic [31:0] status;
    int count;
    int frames_before;
    int reads_waiting = 0;
    int reads_after_done = 0;
    int held_after_done = 0;
    longint cleared_cycle = -1;
    longint held_cycle = -1;
    int previous = 2;
    int second_first;

    setup(2);
    queue_angle(1'b1, 1'b0, 1'b0);
    queue_angle(1'b0, 1'b0, 1'b0);
    second_first = 2 * ANGLE_BEATS + 1;
    queue_angle(1'b1, 1'b0, 1'b0);
    note("frame A of two angles and the first angle of frame B queued");

    wait_irq_rise(1, 40000, "frame A, angle 0");
    clear_interrupts();
    wait_irq_rise(2, 40000, "frame A, angle 1");
    read_angles(count);
    if (count != 2) fail($sformatf("frame A: ANGLES_TAKEN %0d after its second event, expected 2", count));
    axi_read(REG_STATUS, status);
    frames_before = frames_done(status);
    wait_accepted(second_first, 400, "frame B's first beat");
    note($sformatf("frame B's first beat accepted at core cycle %0d, waits behind frame A", first_accept_cycle));

    // Poll STATUS until frame B's first angle is counted
    @(negedge clk_axi);
    while (1) begin
      axi_read(REG_STATUS, status);
      count = angles_taken(status);
      if ($isunknown(status)) fail($sformatf("STATUS %08h has unknown bits", status));
      if (frames_done(status) == frames_before) begin
        reads_waiting++;
        if (count != 2)
          fail($sformatf("ANGLES_TAKEN %0d while frame A runs and frame B's first beat waits, expected 2", count));
      end else begin
        reads_after_done++;
        if (count == 2) begin
          held_after_done++;
          held_cycle = read_accept_cycle;
          if (previous != 2) fail("ANGLES_TAKEN returned to 2 after it was cleared");
        end else if (count == 0) begin
          if (cleared_cycle < 0) cleared_cycle = read_accept_cycle;
        end else if (count == 1) begin
          if (cleared_cycle < 0) fail("ANGLES_TAKEN went from 2 to 1 without reading 0");
          break;
        end else begin
          fail($sformatf("ANGLES_TAKEN %0d after frame A, expected 2, 0 or 1", count));
        end
      end
      previous = count;
      if (core_cycle - first_accept_cycle > 120000) fail("frame B's first angle not counted");
    end

    if (reads_waiting < 100) fail($sformatf("only %0d reads while frame B's first beat waited", reads_waiting));
    passed($sformatf("%0d reads while frame B's first beat waited in the FIFO all gave ANGLES_TAKEN 2",
                     reads_waiting));
    if (image_last_cycle < 0) fail("frame A sent no img_last");
    if (cleared_cycle - image_last_cycle > CLEAR_AFTER_DONE_CYCLES)
      fail($sformatf("ANGLES_TAKEN first read 0 %0d core cycles after img_last, bound %0d", cleared_cycle - image_last_cycle,
                     CLEAR_AFTER_DONE_CYCLES));
    passed($sformatf("of %0d reads after frame A was done, %0d gave 2 (the last %0d core cycles after img_last), then 0 from %0d core cycles after img_last, then 1",
                     reads_after_done, held_after_done, held_cycle - image_last_cycle, cleared_cycle - image_last_cycle));
    axi_read(REG_IRQ_STATUS, status);
    if (status[0] !== 1'b1) fail($sformatf("IRQ_STATUS %08h: frame A's done bit not set", status));
    passed("IRQ_STATUS[0] set for frame A");
  endtask

  // Fall of rst_core_n swept across the take of a first beat (E5)
  // The clear is first timed without a reset. Four frames read STATUS back to back from shifted
  // edges, which gives the clk_axi edge that clears the count. The take is two or three core cycles
  // before that edge, and the specification's window around the fall then decides which offsets must
  // keep the count, which must clear it and which may do either.
  task automatic test_clear_window();
    int count;
    int must;
    int kept_open = 0;
    int cleared_open = 0;
    int must_cases = 0;
    int rest_start;
    int rest_count;
    int rest_cases = 0;
    realtime last_old = -1.0e9;
    realtime first_new = 1.0e9;
    realtime fall_after;
    realtime clear_after;

    void'($value$plusargs("first_offset=%d", first_offset));
    void'($value$plusargs("last_offset=%d", last_offset));
    setup(1);
    steer_phase = 0;
    one_angle_frame("count set before the sweep");

    for (int shift = 0; shift < 4; shift++) one_angle_frame($sformatf("clear timing, shift %0d", shift), shift);
    foreach (poll_counts[index]) begin
      if (poll_counts[index] == 1 && poll_times[index] > last_old) last_old = poll_times[index];
      if (poll_counts[index] == 0 && poll_times[index] < first_new) first_new = poll_times[index];
      if (poll_counts[index] != 0 && poll_counts[index] != 1)
        fail($sformatf("ANGLES_TAKEN %0d after a first beat, expected 1 or 0", poll_counts[index]));
    end
    if (first_new - last_old > 2.0 * period_ns + 0.1 || first_new < last_old)
      fail($sformatf("the clear edge is not fixed: reads gave 1 until %0.3f ns and 0 from %0.3f ns after the beat",
                     last_old, first_new));
    clear_after = first_new - 2.0 * period_ns;
    passed($sformatf("the count is cleared on the clk_axi edge %0.3f ns (%0.2f core cycles) after the first beat is accepted",
                     clear_after, clear_after / period_ns));

    for (int offset = first_offset; offset <= last_offset; offset++) begin
      int accepted;
      accepted = beats_accepted;
      source_queue.push_back(make_beat(1'b1, 1'b1, 1'b0, 0));
      wait_accepted(accepted + 1, 2000, $sformatf("offset %0d", offset));
      while (core_cycle < accept_cycle + offset) @(posedge clk_core);
      @(negedge clk_core);
      rst_core_n = 1'b0;
      fall_after = $realtime - first_accept_time;
      flush_source();
      #(RESET_NS);
      @(negedge clk_core);
      rst_core_n = 1'b1;
      repeat (60) @(posedge clk_core);
      read_angles(count);

      // The take lies two or three core cycles before the clear edge. A take more than four cycles
      // before the fall is counted, and none comes more than three cycles after it.
      if (fall_after - clear_after > 2.0 * period_ns) must = 0;
      else if (clear_after - fall_after > 6.0 * period_ns) must = 1;
      else must = -1;
      note($sformatf("offset %0d: rst_core_n fell %0.2f core cycles after the first beat, %0.2f after the clear edge, ANGLES_TAKEN %0d (%s, %s)",
                     offset, fall_after / period_ns, (fall_after - clear_after) / period_ns, count,
                     count == 1 ? "kept" : "cleared", must < 0 ? "either allowed" : must == 1 ? "must keep" : "must clear"));
      if (count != 0 && count != 1)
        fail($sformatf("offset %0d: ANGLES_TAKEN %0d after the reset, expected 1 (kept) or 0 (cleared)", offset, count));
      if (must >= 0) begin
        must_cases++;
        if (count != must)
          fail($sformatf("offset %0d: ANGLES_TAKEN %0d, the specification's window requires %0d", offset, count, must));
      end else if (count == 1) begin
        kept_open++;
      end else begin
        cleared_open++;
      end

      // Send the rest of the lost frame's angle where the count was kept. The core drops these beats,
      // so the angles of two frames never add up in one count.
      if (count == 1) begin
        rest_start = beats_accepted;
        for (int beat = 1; beat < ANGLE_BEATS; beat++)
          source_queue.push_back(make_beat(1'b0, 1'b0, beat == ANGLE_BEATS - 1, beat));
        wait_accepted(rest_start + ANGLE_BEATS - 1, 40000, $sformatf("offset %0d, rest of the lost angle", offset));
        repeat (200) @(posedge clk_core);
        read_angles(rest_count);
        if (rest_count != 1)
          fail($sformatf("offset %0d: ANGLES_TAKEN %0d after the rest of the lost frame's angle, expected 1", offset, rest_count));
        rest_cases++;
      end
      clear_interrupts();
      if (count == 0) one_angle_frame($sformatf("offset %0d, next frame", offset));
    end

    if (must_cases < 2) fail("the sweep does not reach both sides of the window");
    if (rest_cases == 0) fail("no offset kept the count, so no lost angle was sent");
    passed($sformatf("after %0d kept counts the rest of the lost frame's angle left ANGLES_TAKEN at 1", rest_cases));
    passed($sformatf("%0d offsets outside the window kept or cleared the count as required; inside it %0d kept and %0d cleared",
                     must_cases, kept_open, cleared_open));
  endtask

  // Reads of STATUS or IRQ_STATUS on the clk_axi edge that sets IRQ_STATUS[2], and one edge either side (E8)
  int covered [string];

  task automatic event_edge_frame(input int phase, input logic [11:0] address, input int target, input bit calibrate,
                                  inout int delay);
    logic [31:0] value;
    int rises;
    int accepted;
    longint event_edge;
    longint read_edge;
    int offset;
    bit after;
    string name;

    name = address == REG_STATUS ? "STATUS" : "IRQ_STATUS";
    steer_phase = phase;
    rises = irq_rises;
    accepted = beats_accepted;
    queue_angle(1'b1, 1'b0, 1'b1);
    wait_accepted(accepted + ANGLE_BEATS, 12000, "angle");

    if (calibrate) begin
      wait_irq_rise(rises + 1, 200, "calibration");
      delay = int'(irq_rise_edge - last_accept_edge);
      note($sformatf("phase %0d: the event edge is clk_axi edge %0d after the acq_last beat was accepted", phase, delay));
      if (delay < 2) fail($sformatf("phase %0d: axi_irq rose %0d clk_axi edges after acq_last was accepted", phase, delay));
    end else begin
      do @(negedge clk_axi); while (axi_edge < last_accept_edge + delay + target - read_lead);
      axi_read(address, value);
      read_edge = read_accept_edge;
      wait_irq_rise(rises + 1, 200, "event");
      event_edge = irq_rise_edge;
      offset = int'(read_edge - event_edge);
      note($sformatf("acq_last accepted at clk_axi edge %0d, event edge %0d, read accepted at edge %0d", last_accept_edge,
                     event_edge, read_edge));
      if (address == REG_STATUS) begin
        if ($isunknown(value[28:24])) fail($sformatf("STATUS %08h", value));
        after = angles_taken(value) == 1;
        if (angles_taken(value) != (offset <= 0 ? 0 : 1))
          fail($sformatf("phase %0d: STATUS read accepted %0d edges from the event edge gave ANGLES_TAKEN %0d, expected %0d",
                         phase, offset, angles_taken(value), offset <= 0 ? 0 : 1));
      end else begin
        if ($isunknown(value[2])) fail($sformatf("IRQ_STATUS %08h", value));
        after = value[2];
        if (value[2] != (offset <= 0 ? 1'b0 : 1'b1))
          fail($sformatf("phase %0d: IRQ_STATUS read accepted %0d edges from the event edge gave bit 2 %b, expected %b",
                         phase, offset, value[2], offset <= 0 ? 1'b0 : 1'b1));
      end
      passed($sformatf("phase %0d: %s read accepted at event edge %s%0d returns the value %s the event", phase, name,
                       offset < 0 ? "" : "+", offset, after ? "after" : "before"));
      covered[$sformatf("%s %0d %0d", name, phase, offset)] = 1;
    end
    core_reset_from_now();
    clear_interrupts();
  endtask

  task automatic test_event_edge();
    int delay [2];
    int offsets [3] = '{-1, 0, 1};
    string name;

    setup(1);
    for (int phase = 0; phase < 2; phase++) begin
      event_edge_frame(phase, REG_STATUS, 0, 1'b1, delay[phase]);
      foreach (offsets[index]) begin
        if (phase == 1 && offsets[index] != 0) continue;
        event_edge_frame(phase, REG_STATUS, offsets[index], 1'b0, delay[phase]);
        event_edge_frame(phase, REG_IRQ_STATUS, offsets[index], 1'b0, delay[phase]);
      end
    end

    foreach (offsets[index]) begin
      for (int phase = 0; phase < 2; phase++) begin
        if (phase == 1 && offsets[index] != 0) continue;
        name = $sformatf("STATUS %0d %0d", phase, offsets[index]);
        if (!covered.exists(name)) fail($sformatf("no read landed at %s", name));
        name = $sformatf("IRQ_STATUS %0d %0d", phase, offsets[index]);
        if (!covered.exists(name)) fail($sformatf("no read landed at %s", name));
      end
    end
    passed("reads of STATUS and IRQ_STATUS landed one edge before, on and one edge after the event edge");
  endtask

  // axi_irq through writes of IRQ_ENABLE and IRQ_STATUS
  logic [2:0] status_model = 3'b000;
  logic [2:0] enable_model = 3'b000;

  function automatic logic irq_model();
    return |(status_model & enable_model);
  endfunction

  task automatic wait_image_last(input longint last, input longint limit, input string what);
    longint start;
    start = core_cycle;
    wait (image_last_cycle != last || core_cycle - start > limit);
    if (image_last_cycle == last) fail($sformatf("%s: no img_last within %0d core cycles", what, limit));
  endtask

  // Offer address and data together and keep bready high, then compare axi_irq with the registers on
  // each falling clk_axi edge, from before the accepting edge to two edges after it
  task automatic irq_write(input logic [11:0] address, input logic [2:0] data);
    string name;
    logic old_level;
    logic new_level;
    bit accepted;
    longint start;
    longint write_edge;

    name = address == REG_IRQ_ENABLE ? "IRQ_ENABLE" : "IRQ_STATUS";
    old_level = irq_model();
    if (address == REG_IRQ_ENABLE) enable_model = data;
    else status_model = status_model & ~data;
    new_level = irq_model();
    start = core_cycle;

    @(negedge clk_axi);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = {29'd0, data};
    axi_wstrb = 4'hF;
    axi_bready = 1'b1;
    do begin
      @(posedge clk_axi);
      accepted = axi_awready === 1'b1;
      @(negedge clk_axi);
      if (!accepted && axi_irq !== old_level)
        fail($sformatf("%s write %03b not yet accepted: axi_irq %b after clk_axi edge %0d, expected %b", name, data,
                       axi_irq, axi_edge, old_level));
      if (core_cycle - start > 200) fail($sformatf("%s write %03b not accepted", name, data));
    end while (!accepted);
    write_edge = axi_edge;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;

    for (int step = 0; step < 3; step++) begin
      if (step > 0) begin
        @(posedge clk_axi);
        @(negedge clk_axi);
      end
      if (axi_irq !== new_level)
        fail($sformatf("%s write %03b accepted on clk_axi edge %0d: axi_irq %b after edge %0d, expected %b (IRQ_STATUS %03b, IRQ_ENABLE %03b)",
                       name, data, write_edge, axi_irq, write_edge + step, new_level, status_model, enable_model));
      if (step == 0 && (axi_bvalid !== 1'b1 || axi_bresp !== 2'b00))
        fail($sformatf("%s write %03b accepted on clk_axi edge %0d: bvalid %b bresp %b after it", name, data, write_edge,
                       axi_bvalid, axi_bresp));
      if (step == 1) begin
        if (axi_bvalid !== 1'b0)
          fail($sformatf("%s write %03b: response not taken on clk_axi edge %0d", name, data, write_edge + 1));
        axi_bready = 1'b0;
      end
    end
    passed($sformatf("%s write %03b on clk_axi edge %0d: axi_irq %b through edge %0d (IRQ_STATUS %03b, IRQ_ENABLE %03b)",
                     name, data, write_edge, new_level, write_edge + 2, status_model, enable_model));
  endtask

  task automatic test_irq_enable();
    logic [31:0] value;
    longint last;

    setup(1);
    clear_interrupts();
    last = image_last_cycle;
    queue_angle(1'b1, 1'b0, 1'b0);
    note("one-angle frame queued");
    wait_image_last(last, 80000, "one-angle frame");
    note($sformatf("img_last accepted at core cycle %0d", image_last_cycle));

    // Expect done and angle taken
    repeat (20) @(posedge clk_core);
    @(negedge clk_axi);
    axi_read(REG_IRQ_STATUS, value);
    if (value !== 32'h0000_0005) fail($sformatf("IRQ_STATUS %08h after the frame, expected 00000005", value));
    passed("IRQ_STATUS 00000005 after the frame");
    status_model = 3'b101;
    enable_model = 3'b100;
    if (axi_irq !== irq_model()) fail($sformatf("axi_irq %b before the writes, expected %b", axi_irq, irq_model()));

    // Step IRQ_ENABLE through every value twice
    for (int write = 1; write <= 16; write++) irq_write(REG_IRQ_ENABLE, 3'(write));

    // Interleave clears and enables
    irq_write(REG_IRQ_ENABLE, 3'b001);
    irq_write(REG_IRQ_STATUS, 3'b001);
    irq_write(REG_IRQ_ENABLE, 3'b100);
    irq_write(REG_IRQ_ENABLE, 3'b010);
    irq_write(REG_IRQ_ENABLE, 3'b100);
    irq_write(REG_IRQ_STATUS, 3'b100);
    irq_write(REG_IRQ_ENABLE, 3'b111);

    // Read both registers back
    axi_read(REG_IRQ_STATUS, value);
    if (value !== {29'd0, status_model}) fail($sformatf("IRQ_STATUS %08h at the end, expected %08h", value, status_model));
    axi_read(REG_IRQ_ENABLE, value);
    if (value !== {29'd0, enable_model}) fail($sformatf("IRQ_ENABLE %08h at the end, expected %08h", value, enable_model));
    passed("IRQ_STATUS and IRQ_ENABLE read back as written");
  endtask

  // Fall of rst_core_n just after img_last
  // The offsets are in ns from the clk_core edge that accepts img_last, 2 ns apart over three core
  // cycles. Each offset is taken by two frames whose first beats are steered to the two clk_axi
  // phases, which puts that edge on a clk_axi rise in one frame and between rises in the other.
  localparam int RESET_OFFSETS = 7;

  task automatic test_reset_after_done();
    logic [31:0] start_status;
    logic [31:0] status;
    logic [31:0] irq;
    longint last;
    longint released;
    realtime fall_after;
    realtime fall_after_rise;
    realtime image_after_rise;
    realtime axi_period;
    int fall_phase;
    int image_phase;
    int expected_frames;
    int falls [2] = '{0, 0};
    bit placed [RESET_OFFSETS][2];
    int wrong = 0;
    string first_wrong = "";
    string image_where;
    string result;
    real offset_ns;

    axi_period = 4.0 * half_ns;
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 2000 + 800 * RESET_OFFSETS;
    setup(1);
    for (int index = 0; index < 2 * RESET_OFFSETS; index++) begin
      offset_ns = 0.5 + 2.0 * real'(index / 2);
      steer_phase = index % 2;
      clear_interrupts();
      axi_read(REG_STATUS, start_status);
      if (start_status[1:0] !== 2'b00)
        fail($sformatf("STATUS %08h before the frame, BUSY and ABORT should be clear", start_status));
      last = image_last_cycle;
      queue_angle(1'b1, 1'b1, 1'b0);
      wait_image_last(last, 80000, $sformatf("offset %0.1f ns", offset_ns));

      // Drop rst_core_n at the offset, hold it and release it on a falling core edge
      #(offset_ns - ($realtime - image_last_time));
      rst_core_n = 1'b0;
      fall_after = $realtime - image_last_time;
      fall_after_rise = $realtime - axi_rise_time;
      fall_phase = fall_after_rise < 2.0 * half_ns ? 0 : 1;
      image_after_rise = image_last_time - axi_rise_time;
      image_after_rise = image_after_rise - axi_period * $floor(image_after_rise / axi_period);
      image_phase = (image_after_rise > half_ns && image_after_rise < 3.0 * half_ns) ? 1 : 0;
      image_where = image_phase == 0 ? "a clk_axi rise" : "between clk_axi rises";
      placed[index / 2][image_phase] = 1'b1;
      falls[fall_phase]++;
      #(400.0);
      @(negedge clk_core);
      rst_core_n = 1'b1;
      released = core_cycle;

      // Read both registers 100 core cycles after the release
      repeat (100) @(posedge clk_core);
      @(negedge clk_axi);
      axi_read(REG_IRQ_STATUS, irq);
      axi_read(REG_STATUS, status);
      expected_frames = (frames_done(start_status) + 1) % 65536;
      result = $sformatf("offset %0.1f ns (img_last on core cycle %0d, %s; fall %0.1f ns after a clk_axi rise): %s",
                         fall_after, image_last_cycle, image_where, fall_after_rise,
                         $sformatf("IRQ_STATUS %08h, FRAMES %0d -> %0d, ABORT %b, BUSY %b", irq, frames_done(start_status),
                                   frames_done(status), status[1], status[0]));
      if (irq !== 32'h0000_0005 || frames_done(status) != expected_frames || status[1:0] !== 2'b00) begin
        wrong++;
        if (first_wrong == "")
          first_wrong = $sformatf("%s, expected IRQ_STATUS 00000005, FRAMES %0d, ABORT 0, BUSY 0", result, expected_frames);
        note({result, ", WRONG"});
      end else begin
        passed(result);
      end

      // Wait for the FIFO to leave reset
      while (acq_ready !== 1'b1) begin
        @(posedge clk_acq);
        if (core_cycle - released > 400) fail("acq_ready still low 400 core cycles after rst_core_n rose");
      end
    end

    if (wrong > 0)
      fail($sformatf("%0d of %0d frames lost their done; first %s", wrong, 2 * RESET_OFFSETS, first_wrong));
    for (int index = 0; index < RESET_OFFSETS; index++)
      if (!placed[index][0] || !placed[index][1])
        fail($sformatf("offset %0.1f ns: img_last was not taken both on and between clk_axi rises", 0.5 + 2.0 * real'(index)));
    if (falls[0] == 0 || falls[1] == 0)
      fail($sformatf("the falls did not cover both core cycles of a clk_axi period (%0d and %0d)", falls[0], falls[1]));
    passed($sformatf("done counted and no abort in all %0d frames, img_last on and between clk_axi rises at each offset", 2 * RESET_OFFSETS));
    passed($sformatf("%0d and %0d falls in the first and second core cycle of a clk_axi period", falls[0], falls[1]));
  endtask

  // Watchdog
  // A test may raise the limit as it starts, so the wait is renewed until the limit holds.
  initial begin
    void'($value$plusargs("timeout_us=%d", timeout_us));
    while ($realtime < real'(timeout_us) * 1000.0) #(real'(timeout_us) * 1000.0 - $realtime);
    fail($sformatf("watchdog: %s not finished after %0d us", test_name, timeout_us));
  end

  // Main
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 20'd0;
    acq_valid = 1'b0;
    acq_first = 1'b0;
    acq_last = 1'b0;
    acq_data = 128'd0;
    img_ready = 1'b1;
    axi_awvalid = 1'b0;
    axi_awaddr = 12'd0;
    axi_wvalid = 1'b0;
    axi_wdata = 32'd0;
    axi_wstrb = 4'h0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = 12'd0;
    axi_rready = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    note($sformatf("test %s", test_name));

    case (test_name)
      "next_frame": test_next_frame();
      "clear_window": test_clear_window();
      "event_edge": test_event_edge();
      "irq_enable": test_irq_enable();
      "reset_after_done": test_reset_after_done();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%0d checks passed", checks));
    $display("BENCH PASS");
    $finish;
  end

endmodule
