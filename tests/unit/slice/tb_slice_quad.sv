// Four-slice frame bench

`timescale 1ns/1ps

module tb_slice_quad;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #4.1665 clk = ~clk;

  integer cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // shared command port
  reg         scan_en = 1'b0;
  reg         ctl_run = 1'b0;
  reg         ctl_valid = 1'b0;
  reg  [2:0]  ctl_op = 3'd0;
  reg         ctl_first = 1'b0;
  reg         ctl_array = 1'b0;
  reg  [15:0] ctl_coef_a = 16'd0;
  reg  [15:0] ctl_coef_b = 16'd0;
  reg  [15:0] ctl_phase0 = 16'd0;
  reg  [15:0] ctl_phase_step = 16'd0;
  reg  [6:0]  ctl_scale = 7'd0;
  wire [3:0]  ctl_done;

  // master and slave ports of each slice
  wire [3:0]  xm_req_valid;
  wire [1:0]  xm_req_slice [0:3];
  wire [1:0]  xm_req_bank [0:3];
  wire [8:0]  xm_req_addr [0:3];
  reg  [3:0]  xm_rsp_valid = 4'd0;
  reg  [63:0] xm_rsp_data [0:3];
  wire [3:0]  xs_req_valid;
  wire [3:0]  xs_req_write;
  wire [1:0]  xs_req_bank [0:3];
  wire [8:0]  xs_req_addr [0:3];
  wire [63:0] xs_req_data [0:3];
  wire [3:0]  xs_rsp_valid;
  wire [63:0] xs_rsp_data [0:3];

  // the bench drives the slave ports directly outside a turn
  reg  [3:0]  tb_valid = 4'd0;
  reg  [3:0]  tb_write = 4'd0;
  reg  [1:0]  tb_bank [0:3];
  reg  [8:0]  tb_addr [0:3];
  reg  [63:0] tb_data [0:3];

  // crossbar centre registers
  reg  [3:0]  center_valid = 4'd0;
  reg  [1:0]  center_bank [0:3];
  reg  [8:0]  center_addr [0:3];
  reg  [1:0]  record_master [0:3][0:5];
  reg  [5:0]  record_valid [0:3];

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slice
      wire [3:0] scan_out;

      assign xs_req_valid[s] = tb_valid[s] | center_valid[s];
      assign xs_req_write[s] = tb_valid[s] & tb_write[s];
      assign xs_req_bank[s] = tb_valid[s] ? tb_bank[s] : center_bank[s];
      assign xs_req_addr[s] = tb_valid[s] ? tb_addr[s] : center_addr[s];
      assign xs_req_data[s] = tb_data[s];

      mig_slice dut (
        .clk_core       (clk),
        .rst_core_n     (rst_n),
        .scan_en        (scan_en),
        .test_mode      (1'b0),
        .scan_in        (4'd0),
        .scan_out       (scan_out),
        .slice_id       (s[1:0]),
        .ctl_run        (ctl_run),
        .ctl_valid      (ctl_valid),
        .ctl_op         (ctl_op),
        .ctl_first      (ctl_first),
        .ctl_array      (ctl_array),
        .ctl_coef_a     (ctl_coef_a),
        .ctl_coef_b     (ctl_coef_b),
        .ctl_phase0     (ctl_phase0),
        .ctl_phase_step (ctl_phase_step),
        .ctl_scale      (ctl_scale),
        .ctl_done       (ctl_done[s]),
        .xm_req_valid   (xm_req_valid[s]),
        .xm_req_slice   (xm_req_slice[s]),
        .xm_req_bank    (xm_req_bank[s]),
        .xm_req_addr    (xm_req_addr[s]),
        .xm_rsp_valid   (xm_rsp_valid[s]),
        .xm_rsp_data    (xm_rsp_data[s]),
        .xs_req_valid   (xs_req_valid[s]),
        .xs_req_write   (xs_req_write[s]),
        .xs_req_bank    (xs_req_bank[s]),
        .xs_req_addr    (xs_req_addr[s]),
        .xs_req_data    (xs_req_data[s]),
        .xs_rsp_valid   (xs_rsp_valid[s]),
        .xs_rsp_data    (xs_rsp_data[s])
      );
    end
  endgenerate

  integer errors = 0;

  // route requests one register on, and responses back by a record of who asked
  always @(posedge clk) begin
    integer target;
    integer master;
    integer hits;
    integer depth;
    for (target = 0; target < 4; target = target + 1) begin
      hits = 0;
      center_valid[target] <= 1'b0;
      for (master = 0; master < 4; master = master + 1) begin
        if (xm_req_valid[master] && xm_req_slice[master] == target[1:0]) begin
          hits = hits + 1;
          center_valid[target] <= 1'b1;
          center_bank[target] <= xm_req_bank[master];
          center_addr[target] <= xm_req_addr[master];
          record_master[target][0] <= master[1:0];
        end
      end
      if (hits > 1) begin
        $display("ERROR %0d masters address slice %0d at cycle %0d", hits, target, cycle);
        errors = errors + 1;
      end
      record_valid[target] <= {record_valid[target][4:0], hits != 0};
      for (depth = 1; depth < 6; depth = depth + 1)
        record_master[target][depth] <= record_master[target][depth - 1];
      if (tb_valid[target] && center_valid[target]) begin
        $display("ERROR bench and crossbar both drive slice %0d at cycle %0d", target, cycle);
        errors = errors + 1;
      end
    end
    for (master = 0; master < 4; master = master + 1) begin
      xm_rsp_valid[master] <= 1'b0;
      for (target = 0; target < 4; target = target + 1) begin
        if (record_valid[target][5] && record_master[target][5] == master[1:0]) begin
          if (!xs_rsp_valid[target]) begin
            $display("ERROR slice %0d gave no response when due at cycle %0d", target, cycle);
            errors = errors + 1;
          end
          xm_rsp_valid[master] <= 1'b1;
          xm_rsp_data[master] <= xs_rsp_data[target];
        end
      end
    end
  end

  // watchdog
  initial begin
    #20000000;
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  // case and dumps
  string case_dir;
  string dump_dir;
  logic [131:0] beats [0:32767];
  logic [31:0]  params [0:33];
  integer angles;
  integer step_number = 0;

  // banks as read back: [slice][bank 0..3 = W0 W1 A0 A1][address]
  logic [63:0] banks [0:3][0:3][0:511];
  logic [63:0] saved [0:3][0:3][0:511];
  logic [63:0] expected [0:511];

  // bank and address of local word q
  function automatic [9:0] locate(input integer q);
    logic [9:0] word;
    word = q[9:0];
    locate = {word[0] ^ word[1] ^ word[2], word[9:1]};
  endfunction

  // bench reads, answered in order by each slave port
  integer read_queue [0:3][$];
  integer issue_queue [0:3][$];
  integer latency_errors = 0;

  always @(posedge clk) begin
    integer slice;
    integer where;
    integer issued;
    for (slice = 0; slice < 4; slice = slice + 1) begin
      if (xs_rsp_valid[slice] && read_queue[slice].size() != 0) begin
        where = read_queue[slice].pop_front();
        issued = issue_queue[slice].pop_front();
        if (cycle - issued != 5) begin
          latency_errors = latency_errors + 1;
          if (latency_errors <= 3)
            $display("ERROR slice %0d: read answered after %0d cycles", slice, cycle - issued);
        end
        banks[slice][where >> 9][where % 512] = xs_rsp_data[slice];
      end
    end
  end

  // read every address of one array in all four slices
  task automatic read_array(input integer array);
    integer address;
    integer bank;
    integer slice;
    for (bank = 0; bank < 2; bank = bank + 1) begin
      for (address = 0; address < 512; address = address + 1) begin
        for (slice = 0; slice < 4; slice = slice + 1) begin
          tb_valid[slice] <= 1'b1;
          tb_write[slice] <= 1'b0;
          tb_bank[slice] <= {array[0], bank[0]};
          tb_addr[slice] <= address[8:0];
          read_queue[slice].push_back(512 * (2 * array + bank) + address);
          issue_queue[slice].push_back(cycle);
        end
        @(posedge clk);
      end
    end
    tb_valid <= 4'd0;
    repeat (8) @(posedge clk);
    for (slice = 0; slice < 4; slice = slice + 1) begin
      if (read_queue[slice].size() != 0) begin
        $display("ERROR slice %0d: %0d reads unanswered", slice, read_queue[slice].size());
        errors = errors + 1;
      end
    end
  endtask

  // compare one array of every slice with a dump folder
  task automatic check_dump(input string label, input integer array);
    integer slice;
    integer bank;
    integer address;
    integer bad;
    string file;
    bad = 0;
    for (slice = 0; slice < 4; slice = slice + 1) begin
      for (bank = 0; bank < 2; bank = bank + 1) begin
        file = $sformatf("%s/%s/slice%0d_%s%0d.hex", dump_dir, label, slice, array ? "A" : "W", bank);
        $readmemh(file, expected);
        for (address = 0; address < 512; address = address + 1) begin
          if (!$isunknown(expected[address]) && banks[slice][2 * array + bank][address] !== expected[address]) begin
            bad = bad + 1;
            if (bad <= 5)
              $display("ERROR %s slice %0d %s%0d[%0d]: got %016h expected %016h", label, slice,
                       array ? "A" : "W", bank, address, banks[slice][2 * array + bank][address],
                       expected[address]);
          end
        end
      end
    end
    $display("%s: %0d words differ from the model", label, bad);
    errors = errors + bad;
  endtask

  // check a turn against the permutation of the words read before it
  task automatic check_turn(input integer array);
    integer slice;
    integer partner;
    integer k;
    integer bad;
    integer q_own;
    integer q_from;
    logic [9:0] own;
    logic [9:0] from;
    bad = 0;
    for (slice = 0; slice < 4; slice = slice + 1) begin
      for (partner = 0; partner < 4; partner = partner + 1) begin
        for (k = 0; k < 256; k = k + 1) begin
          // word P(k, partner) of this slice comes from P(k, slice) of the partner
          q_own = 64 * (k >> 4) + 4 * (k % 16) + partner;
          q_from = 64 * (k >> 4) + 4 * (k % 16) + slice;
          own = locate(q_own);
          from = locate(q_from);
          if (banks[slice][2 * array + own[9]][own[8:0]] !== saved[partner][2 * array + from[9]][from[8:0]]) begin
            bad = bad + 1;
            if (bad <= 5)
              $display("ERROR turn: slice %0d word %0d is not word %0d of slice %0d", slice, q_own, q_from, partner);
          end
        end
      end
    end
    $display("turn of array %0d: %0d words break the permutation", array, bad);
    errors = errors + bad;
  endtask

  task automatic save_banks;
    saved = banks;
  endtask

  // command strobe to all four, then wait for every ctl_done
  task automatic command(input string label, input [2:0] op, output integer cycles);
    integer start_cycle;
    logic [3:0] seen;
    ctl_valid <= 1'b1;
    ctl_op <= op;
    @(posedge clk);
    start_cycle = cycle - 1;
    ctl_valid <= 1'b0;
    seen = 4'd0;
    while (seen != 4'hF) begin
      @(posedge clk);
      if ((seen & ctl_done) != 4'd0) begin
        $display("ERROR %s: a second ctl_done", label);
        errors = errors + 1;
      end
      seen = seen | ctl_done;
    end
    cycles = cycle - start_cycle;
    $display("%s: %0d cycles from ctl_valid to the last ctl_done", label, cycles);
  endtask

  // feed one angle's beats: two words in consecutive cycles, a beat every three
  task automatic feed_angle(input integer angle);
    integer beat;
    integer element;
    integer slice;
    integer half;
    integer q;
    logic [9:0] where;
    logic [127:0] data;
    for (beat = 0; beat < 2048; beat = beat + 1) begin
      data = beats[2048 * angle + beat][127:0];
      element = beat >> 5;
      slice = element % 4;
      for (half = 0; half < 2; half = half + 1) begin
        q = 64 * (element >> 2) + 2 * (beat % 32) + half;
        where = locate(q);
        tb_valid[slice] <= 1'b1;
        tb_write[slice] <= 1'b1;
        tb_bank[slice] <= {1'b0, where[9]};
        tb_addr[slice] <= where[8:0];
        tb_data[slice] <= data[64 * half +: 64];
        @(posedge clk);
      end
      tb_valid <= 4'd0;
      tb_write <= 4'd0;
      @(posedge clk);
    end
  endtask

  string label;

  initial begin
    integer angle;
    integer cycles;
    integer load_cycles;
    integer start_cycle;
    integer worst_interp;
    integer worst_turn;
    scan_en = $test$plusargs("gates_open");
    if (scan_en)
      $display("every clock gate held open through scan_en");
    if (!$value$plusargs("case=%s", case_dir))
      case_dir = "tests/cases/frame1";
    if (!$value$plusargs("dump=%s", dump_dir)) begin
      $display("BENCH FAIL no model dump folder, give it with +dump=<folder>");
      $fatal(1);
    end
    $readmemh({case_dir, "/params.hex"}, params);
    $readmemh({case_dir, "/beats.hex"}, beats);
    angles = params[0][7:4] + 1;
    $display("case %s, %0d angles, dumps in %s", case_dir, angles, dump_dir);
    worst_interp = 0;
    worst_turn = 0;

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    ctl_run <= 1'b1;
    repeat (3) @(posedge clk);

    for (angle = 0; angle < angles; angle = angle + 1) begin
      // load and time transform
      ctl_first <= angle == 0;
      ctl_valid <= 1'b1;
      ctl_op <= 3'd1;
      @(posedge clk);
      start_cycle = cycle - 1;
      ctl_valid <= 1'b0;
      fork
        feed_angle(angle);
        begin
          logic [3:0] seen;
          seen = 4'd0;
          while (seen != 4'hF) begin
            @(posedge clk);
            seen = seen | ctl_done;
          end
        end
      join
      load_cycles = cycle - start_cycle;
      $display("angle %0d LOAD_TT: %0d cycles from ctl_valid to the last ctl_done", angle, load_cycles);
      step_number = step_number + 2;
      read_array(0);
      check_dump($sformatf("%02d_a%02d_tt", step_number, angle), 0);

      // turn
      save_banks();
      ctl_array <= 1'b0;
      command($sformatf("angle %0d TURN", angle), 3'd2, cycles);
      worst_turn = (cycles > worst_turn) ? cycles : worst_turn;
      read_array(0);
      check_turn(0);
      step_number = step_number + 1;
      check_dump($sformatf("%02d_a%02d_turn", step_number, angle), 0);

      // element transform
      command($sformatf("angle %0d ELEM", angle), 3'd3, cycles);
      read_array(0);
      step_number = step_number + 1;
      check_dump($sformatf("%02d_a%02d_elem", step_number, angle), 0);

      // turn back
      command($sformatf("angle %0d TURN back", angle), 3'd2, cycles);
      read_array(0);
      step_number = step_number + 1;
      check_dump($sformatf("%02d_a%02d_turnback", step_number, angle), 0);

      // interpolate
      ctl_coef_a <= params[2 + 2 * angle][15:0];
      ctl_coef_b <= params[2 + 2 * angle][31:16];
      ctl_phase0 <= params[3 + 2 * angle][15:0];
      ctl_phase_step <= params[3 + 2 * angle][31:16];
      command($sformatf("angle %0d INTERP", angle), 3'd4, cycles);
      worst_interp = (cycles > worst_interp) ? cycles : worst_interp;
      ctl_coef_a <= 16'hxxxx;
      ctl_coef_b <= 16'hxxxx;
      ctl_phase0 <= 16'hxxxx;
      ctl_phase_step <= 16'hxxxx;
      read_array(1);
      step_number = step_number + 1;
      check_dump($sformatf("%02d_a%02d_interp", step_number, angle), 1);
    end

    // frame tail
    ctl_scale <= params[1][6:0];
    command("KZ_INV", 3'd5, cycles);
    read_array(1);
    step_number = step_number + 1;
    check_dump($sformatf("%02d_kzinv", step_number), 1);

    save_banks();
    ctl_array <= 1'b1;
    command("TURN of the accumulator", 3'd2, cycles);
    worst_turn = (cycles > worst_turn) ? cycles : worst_turn;
    read_array(1);
    check_turn(1);
    step_number = step_number + 1;
    check_dump($sformatf("%02d_turn", step_number), 1);

    ctl_scale <= {1'b0, params[1][12:7]};
    command("X_INV", 3'd6, cycles);
    read_array(1);
    step_number = step_number + 1;
    check_dump($sformatf("%02d_xinv", step_number), 1);

    $display("longest TURN %0d cycles, longest INTERP %0d cycles", worst_turn, worst_interp);
    errors = errors + latency_errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
