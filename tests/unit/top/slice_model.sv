// Slice stand-in for the top-level benches

module mig_slice (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out,
  input  wire [1:0]  slice_id,
  input  wire        ctl_run,
  input  wire        ctl_valid,
  input  wire [2:0]  ctl_op,
  input  wire        ctl_first,
  input  wire        ctl_array,
  input  wire [15:0] ctl_coef_a,
  input  wire [15:0] ctl_coef_b,
  input  wire [15:0] ctl_phase0,
  input  wire [15:0] ctl_phase_step,
  input  wire [6:0]  ctl_scale,
  output reg         ctl_done,
  output reg         xm_req_valid,
  output reg  [1:0]  xm_req_slice,
  output reg  [1:0]  xm_req_bank,
  output reg  [8:0]  xm_req_addr,
  input  wire        xm_rsp_valid,
  input  wire [63:0] xm_rsp_data,
  input  wire        xs_req_valid,
  input  wire        xs_req_write,
  input  wire [1:0]  xs_req_bank,
  input  wire [8:0]  xs_req_addr,
  input  wire [63:0] xs_req_data,
  output reg         xs_rsp_valid,
  output reg  [63:0] xs_rsp_data
);

  reg [63:0] memory [0:2047];
  reg        in_valid;
  reg        in_write;
  reg [10:0] in_index;
  reg [63:0] in_data;
  reg        bank_valid;
  reg [10:0] bank_index;
  reg        sram_valid;
  reg [63:0] sram_data;
  reg        read_valid;
  reg [63:0] read_data;
  reg        cmd_valid;
  reg [2:0]  cmd_op;
  reg [63:0] cmd_word;

  integer    busy = 0;
  integer    loads = 0;
  integer    load_errors = 0;
  integer    command_count = 0;
  reg [63:0] commands [0:255];
  reg [2:0]  running_op = 3'd0;

  // Port timing of the command rules, in core cycles
  integer    cycle = 0;
  integer    run_rise = -1000;
  integer    last_done = -1000;
  integer    last_write = -1000;
  integer    load_command = -1000;
  integer    load_lead = -1;
  integer    min_load_lead = 1000000;
  integer    min_abort_lag = 1000000;
  integer    aborts = 0;
  integer    dones = 0;
  integer    rule_errors = 0;
  reg        run_seen = 1'b0;
  reg        first_write_pending = 1'b0;

  wire [9:0] q = {in_data[39:32] >> 2, 6'd0} + in_data[9:0];
  wire [5:0] element = in_data[37:32];

  assign scan_out = scan_in;

  // Check ctl_run, LOAD_TT and ABORT against the load words at the port
  always @(posedge clk_core) begin
    if (rst_core_n) begin
      cycle <= cycle + 1;
      run_seen <= ctl_run;
      if (ctl_run && !run_seen) begin
        run_rise <= cycle;
      end
      if (!ctl_run && run_seen && (cycle - last_done < 4 || busy != 0)) begin
        $display("ERROR: slice %0d ctl_run fell %0d cycles after the last done, busy %0d", slice_id, cycle - last_done, busy);
        rule_errors <= rule_errors + 1;
      end
      if (ctl_done) begin
        last_done <= cycle;
        dones <= dones + 1;
      end
      if (ctl_valid && (!ctl_run || cycle - run_rise < 4)) begin
        $display("ERROR: slice %0d command %0d %0d cycles after ctl_run rose", slice_id, ctl_op, cycle - run_rise);
        rule_errors <= rule_errors + 1;
      end
      if (ctl_valid && ctl_op == 3'd1) begin
        load_command <= cycle;
        first_write_pending <= 1'b1;
      end
      if (ctl_valid && ctl_op == 3'd0) begin
        aborts <= aborts + 1;
        if (cycle - last_write < min_abort_lag) begin
          min_abort_lag <= cycle - last_write;
        end
        if (cycle - last_write < 4) begin
          $display("ERROR: slice %0d ABORT %0d cycles after the last load word", slice_id, cycle - last_write);
          rule_errors <= rule_errors + 1;
        end
      end
      if (xs_req_valid && xs_req_write) begin
        last_write <= cycle;
        if (first_write_pending) begin
          first_write_pending <= 1'b0;
          load_lead <= cycle - load_command;
          if (cycle - load_command < min_load_lead) begin
            min_load_lead <= cycle - load_command;
          end
          if (cycle - load_command < 4) begin
            $display("ERROR: slice %0d first load word %0d cycles after LOAD_TT", slice_id, cycle - load_command);
            rule_errors <= rule_errors + 1;
          end
        end
      end
    end
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_valid <= 1'b0;
      bank_valid <= 1'b0;
      sram_valid <= 1'b0;
      read_valid <= 1'b0;
      xs_rsp_valid <= 1'b0;
      cmd_valid <= 1'b0;
      ctl_done <= 1'b0;
      xm_req_valid <= 1'b0;
      busy <= 0;
      loads <= 0;
    end else begin
      // Slave port stations
      in_valid <= xs_req_valid;
      in_write <= xs_req_write;
      in_index <= {xs_req_bank, xs_req_addr};
      in_data <= xs_req_data;
      if (in_valid && in_write) begin
        memory[in_index] <= in_data;
        loads <= loads + 1;
        // Load words carry their element and word of the line
        if (!ctl_run || element[1:0] != slice_id || in_index[10:9] != {1'b0, q[0] ^ q[1] ^ q[2]} || in_index[8:0] != q[9:1] || (busy != -1)) begin
          $display("ERROR: slice %0d load of element %0d word %0d at %h", slice_id, element, in_data[9:0], in_index);
          load_errors <= load_errors + 1;
        end
      end
      bank_valid <= in_valid && !in_write;
      bank_index <= in_index;
      sram_valid <= bank_valid;
      sram_data <= memory[bank_index];
      read_valid <= sram_valid;
      read_data <= sram_data;
      xs_rsp_valid <= read_valid;
      xs_rsp_data <= read_data;

      // Commands finish after a short fixed time, a load once its words landed
      cmd_valid <= ctl_valid;
      cmd_op <= ctl_op;
      // Keep only the fields that the command uses
      cmd_word <= ((ctl_op == 3'd1 || ctl_op == 3'd4) ? {ctl_coef_a, ctl_coef_b, ctl_phase0, ctl_phase_step} : 64'd0)
                  ^ {ctl_first & (ctl_op == 3'd1 || ctl_op == 3'd4), ctl_array & (ctl_op == 3'd2),
                     ctl_scale & {7{ctl_op == 3'd5 || ctl_op == 3'd6}}, 52'd0, ctl_op};
      ctl_done <= 1'b0;
      if (cmd_valid) begin
        if (busy != 0 && cmd_op != 3'd0) begin
          $display("ERROR: slice %0d got command %0d while busy", slice_id, cmd_op);
          load_errors <= load_errors + 1;
        end
        if (busy != 0 && cmd_op == 3'd0 && running_op != 3'd1) begin
          $display("ERROR: slice %0d got ABORT in command %0d", slice_id, running_op);
          load_errors <= load_errors + 1;
        end
        commands[command_count] <= cmd_word;
        command_count <= command_count + 1;
        // ABORT ends a running LOAD_TT with its one done and does nothing idle
        if (cmd_op == 3'd1) begin
          busy <= -1;
          loads <= 0;
          running_op <= cmd_op;
        end else if (cmd_op == 3'd0) begin
          if (busy != 0) begin
            busy <= 2;
          end
        end else begin
          busy <= 40 + slice_id;
          running_op <= cmd_op;
        end
      end else if (busy == -1) begin
        if (loads == 1024) begin
          busy <= 30;
        end
      end else if (busy > 0) begin
        busy <= busy - 1;
        if (busy == 1) begin
          ctl_done <= 1'b1;
        end
      end
    end
  end

endmodule
