// Migration slice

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
  output wire        ctl_done,
  output wire        xm_req_valid,
  output wire [1:0]  xm_req_slice,
  output wire [1:0]  xm_req_bank,
  output wire [8:0]  xm_req_addr,
  input  wire        xm_rsp_valid,
  input  wire [63:0] xm_rsp_data,
  input  wire        xs_req_valid,
  input  wire        xs_req_write,
  input  wire [1:0]  xs_req_bank,
  input  wire [8:0]  xs_req_addr,
  input  wire [63:0] xs_req_data,
  output wire        xs_rsp_valid,
  output wire [63:0] xs_rsp_data
);

  localparam OP_ABORT = 3'd0;
  localparam OP_LOAD_TT = 3'd1;
  localparam OP_TURN = 3'd2;
  localparam OP_ELEM = 3'd3;
  localparam OP_INTERP = 3'd4;
  localparam OP_KZ_INV = 3'd5;
  localparam OP_X_INV = 3'd6;

  wire rst_n = rst_core_n;

  // Scan chains are stitched in the layout flow.
  assign scan_out = 4'd0;

  // command port-in registers, on the ungated clock
  reg        ctl_run_q;
  reg        ctl_valid_q;
  reg [2:0]  ctl_op_q;
  reg        ctl_first_q;
  reg        ctl_array_q;
  reg [15:0] ctl_coef_a_q;
  reg [15:0] ctl_coef_b_q;
  reg [15:0] ctl_phase0_q;
  reg [15:0] ctl_phase_step_q;
  reg [6:0]  ctl_scale_q;

  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ctl_run_q <= 1'b0;
      ctl_valid_q <= 1'b0;
    end else begin
      ctl_run_q <= ctl_run;
      ctl_valid_q <= ctl_valid;
    end
  end

  // Register the tied quadrant number too, so that no input reaches the
  // turn and interpolator address logic without a flop at the slice edge.
  reg [1:0] slice_id_q;

  always @(posedge clk_core) begin
    slice_id_q <= slice_id;
    ctl_op_q <= ctl_op;
    ctl_first_q <= ctl_first;
    ctl_array_q <= ctl_array;
    ctl_coef_a_q <= ctl_coef_a;
    ctl_coef_b_q <= ctl_coef_b;
    ctl_phase0_q <= ctl_phase0;
    ctl_phase_step_q <= ctl_phase_step;
    ctl_scale_q <= ctl_scale;
  end

  // root clock gate and its enable
  wire engine_busy;
  wire interp_busy;
  wire turn_busy;
  wire clk_root;
  reg  [2:0] root_hold;

  wire root_activity = ctl_run_q | ctl_valid_q | engine_busy | interp_busy | turn_busy;

  // Keep the root clock for a few cycles after the last activity, so that
  // done strobes and port-out valids return low.
  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n)
      root_hold <= 3'd0;
    else if (root_activity)
      root_hold <= 3'd7;
    else if (root_hold != 3'd0)
      root_hold <= root_hold - 3'd1;
  end

  mig_clock_gate u_root_gate (
    .clk         (clk_core),
    .enable      (root_activity | (root_hold != 3'd0)),
    .test_enable (scan_en),
    .gated_clk   (clk_root)
  );

  // remaining port-in registers
  reg        xm_rsp_valid_q;
  reg [63:0] xm_rsp_data_q;
  reg        xs_req_valid_q;
  reg        xs_req_write_q;
  reg [1:0]  xs_req_bank_q;
  reg [8:0]  xs_req_addr_q;
  reg [63:0] xs_req_data_q;

  always @(posedge clk_root or negedge rst_n) begin
    if (!rst_n) begin
      xm_rsp_valid_q <= 1'b0;
      xs_req_valid_q <= 1'b0;
    end else begin
      xm_rsp_valid_q <= xm_rsp_valid;
      xs_req_valid_q <= xs_req_valid;
    end
  end

  always @(posedge clk_root) begin
    xm_rsp_data_q <= xm_rsp_data;
    xs_req_write_q <= xs_req_write;
    xs_req_bank_q <= xs_req_bank;
    xs_req_addr_q <= xs_req_addr;
    xs_req_data_q <= xs_req_data;
  end

  // decode the command
  wire command = ctl_valid_q;
  wire engine_command = command & ((ctl_op_q == OP_LOAD_TT) | (ctl_op_q == OP_ELEM)
                                 | (ctl_op_q == OP_KZ_INV) | (ctl_op_q == OP_X_INV)
                                 | ((ctl_op_q == OP_ABORT) & engine_busy));
  wire turn_start = command & (ctl_op_q == OP_TURN);
  wire interp_start = command & (ctl_op_q == OP_INTERP);
  wire [6:0] engine_scale = (ctl_op_q == OP_X_INV) ? {1'b0, ctl_scale_q[5:0]} : ctl_scale_q;

  // free-running cycle parity for the accumulate
  reg cycle_odd;

  always @(posedge clk_root or negedge rst_n) begin
    if (!rst_n)
      cycle_odd <= 1'b0;
    else
      cycle_odd <= ~cycle_odd;
  end

  // unit clock gates, held open two cycles past the unit's activity
  wire engine_done;
  wire load_valid;
  wire clk_engine;
  wire clk_interp;
  wire clk_turn;
  reg  [1:0] engine_hold;
  reg  [1:0] interp_hold;
  reg  [1:0] turn_hold;

  wire engine_activity = engine_command | engine_busy | engine_done | interp_busy | load_valid;
  wire interp_activity = interp_start | interp_busy;
  wire turn_activity = turn_start | turn_busy;

  always @(posedge clk_root or negedge rst_n) begin
    if (!rst_n) begin
      engine_hold <= 2'd0;
      interp_hold <= 2'd0;
      turn_hold <= 2'd0;
    end else begin
      engine_hold <= {engine_hold[0], engine_activity};
      interp_hold <= {interp_hold[0], interp_activity};
      turn_hold <= {turn_hold[0], turn_activity};
    end
  end

  mig_clock_gate u_engine_gate (
    .clk         (clk_root),
    .enable      (engine_activity | (|engine_hold)),
    .test_enable (scan_en),
    .gated_clk   (clk_engine)
  );

  mig_clock_gate u_interp_gate (
    .clk         (clk_root),
    .enable      (interp_activity | (|interp_hold)),
    .test_enable (scan_en),
    .gated_clk   (clk_interp)
  );

  mig_clock_gate u_turn_gate (
    .clk         (clk_root),
    .enable      (turn_activity | (|turn_hold)),
    .test_enable (scan_en),
    .gated_clk   (clk_turn)
  );

  // bank read data: 0 W0, 1 W1, 2 A0, 3 A1
  wire [63:0] rdata0;
  wire [63:0] rdata1;
  wire [63:0] rdata2;
  wire [63:0] rdata3;

  // slave port
  wire [3:0]  slave_read;
  wire [8:0]  slave_addr;
  wire        load_bank;
  wire [8:0]  load_addr;
  wire [63:0] load_data;
  wire        slave_rsp_valid;
  wire [63:0] slave_rsp_data;

  mig_slave_port u_slave (
    .clk        (clk_root),
    .rst_n      (rst_n),
    .req_valid  (xs_req_valid_q),
    .req_write  (xs_req_write_q),
    .req_bank   (xs_req_bank_q),
    .req_addr   (xs_req_addr_q),
    .req_data   (xs_req_data_q),
    .bank_read  (slave_read),
    .bank_addr  (slave_addr),
    .load_valid (load_valid),
    .load_bank  (load_bank),
    .load_addr  (load_addr),
    .load_data  (load_data),
    .bank_rdata ({rdata3, rdata2, rdata1, rdata0}),
    .rsp_valid  (slave_rsp_valid),
    .rsp_data   (slave_rsp_data)
  );

  // transform engine
  wire         engine_array;
  wire [1:0]   engine_valid;
  wire [1:0]   engine_write;
  wire [17:0]  engine_addr;
  wire [127:0] engine_wdata;
  wire [33:0]  mult_value;
  wire [7:0]   mult_phase;
  wire [31:0]  mult_product;

  mig_transform u_transform (
    .clk          (clk_engine),
    .rst_n        (rst_n),
    .cmd_valid    (engine_command),
    .cmd_op       (ctl_op_q),
    .cmd_scale    (engine_scale),
    .cmd_done     (engine_done),
    .busy         (engine_busy),
    .load_valid   (load_valid),
    .load_bank    (load_bank),
    .load_addr    (load_addr),
    .load_data    (load_data),
    .bank_array   (engine_array),
    .bank_valid   (engine_valid),
    .bank_write   (engine_write),
    .bank_addr    (engine_addr),
    .bank_wdata   (engine_wdata),
    .bank_rdata   (engine_array ? {rdata3, rdata2} : {rdata1, rdata0}),
    .mult_lend    (interp_busy),
    .mult_value   (mult_value),
    .mult_phase   (mult_phase),
    .mult_product (mult_product)
  );

  // corner turn
  wire        turn_done;
  wire        master_valid;
  wire [1:0]  master_slice;
  wire [1:0]  master_bank;
  wire [8:0]  master_addr;
  wire        turn_write;
  wire        turn_array;
  wire        turn_bank;
  wire [8:0]  turn_addr;
  wire [63:0] turn_wdata;

  mig_turn u_turn (
    .clk            (clk_turn),
    .rst_n          (rst_n),
    .slice_id       (slice_id_q),
    .start          (turn_start),
    .start_array    (ctl_array_q),
    .busy           (turn_busy),
    .done           (turn_done),
    .master_valid   (master_valid),
    .master_slice   (master_slice),
    .master_bank    (master_bank),
    .master_addr    (master_addr),
    .response_valid (xm_rsp_valid_q),
    .response_data  (xm_rsp_data_q),
    .write_valid    (turn_write),
    .write_array    (turn_array),
    .write_bank     (turn_bank),
    .write_addr     (turn_addr),
    .write_data     (turn_wdata)
  );

  // interpolator
  wire         interp_done;
  wire         source_valid;
  wire         source_bank;
  wire [8:0]   source_addr;
  wire         acc_valid;
  wire         acc_write;
  wire         acc_bank;
  wire [8:0]   acc_addr;
  wire [63:0]  acc_wdata;

  mig_interp u_interp (
    .clk              (clk_interp),
    .rst_n            (rst_n),
    .slice_id         (slice_id_q),
    .cycle_odd        (cycle_odd),
    .start            (interp_start),
    .start_first      (ctl_first_q),
    .start_coef_a     (ctl_coef_a_q),
    .start_coef_b     (ctl_coef_b_q),
    .start_phase0     (ctl_phase0_q),
    .start_phase_step (ctl_phase_step_q),
    .busy             (interp_busy),
    .done             (interp_done),
    .source_valid     (source_valid),
    .source_bank      (source_bank),
    .source_addr      (source_addr),
    .source_rdata     ({rdata1, rdata0}),
    .acc_valid        (acc_valid),
    .acc_write        (acc_write),
    .acc_bank         (acc_bank),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_rdata        ({rdata3, rdata2}),
    .mult_value       (mult_value),
    .mult_phase       (mult_phase),
    .mult_product     (mult_product)
  );

  // banks W0, W1, A0, A1
  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_bank
      localparam [0:0] ARRAY = (n >= 2) ? 1'b1 : 1'b0;
      localparam [0:0] BANK = (n % 2 == 1) ? 1'b1 : 1'b0;
      wire        engine_req = engine_valid[BANK] & (engine_array == ARRAY);
      wire        turn_req = turn_write & (turn_array == ARRAY) & (turn_bank == BANK);
      wire        interp_req = (ARRAY == 1'b1) ? acc_valid & (acc_bank == BANK)
                                            : source_valid & (source_bank == BANK);
      wire        req_valid;
      wire        req_write;
      wire [8:0]  req_addr;
      wire [63:0] req_wdata;
      wire [63:0] rdata;

      mig_bank_mux u_mux (
        .clk          (clk_root),
        .rst_n        (rst_n),
        .engine_valid (engine_req),
        .engine_write (engine_write[BANK]),
        .engine_addr  (engine_addr[9 * BANK +: 9]),
        .engine_wdata (engine_wdata[64 * BANK +: 64]),
        .turn_valid   (turn_req),
        .turn_addr    (turn_addr),
        .turn_wdata   (turn_wdata),
        .slave_valid  (slave_read[n]),
        .slave_addr   (slave_addr),
        .interp_valid (interp_req),
        .interp_write ((ARRAY == 1'b1) & acc_write),
        .interp_addr  ((ARRAY == 1'b1) ? acc_addr : source_addr),
        .interp_wdata (acc_wdata),
        .req_valid    (req_valid),
        .req_write    (req_write),
        .req_addr     (req_addr),
        .req_wdata    (req_wdata)
      );

      mig_sram_bank u_bank (
        .clk         (clk_root),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .req_valid   (req_valid),
        .req_write   (req_write),
        .req_addr    (req_addr),
        .req_wdata   (req_wdata),
        .rdata       (rdata)
      );
    end
  endgenerate

  assign rdata0 = g_bank[0].rdata;
  assign rdata1 = g_bank[1].rdata;
  assign rdata2 = g_bank[2].rdata;
  assign rdata3 = g_bank[3].rdata;

  // port-out registers
  reg        ctl_done_q;
  reg        xm_req_valid_q;
  reg [1:0]  xm_req_slice_q;
  reg [1:0]  xm_req_bank_q;
  reg [8:0]  xm_req_addr_q;
  reg        xs_rsp_valid_q;
  reg [63:0] xs_rsp_data_q;

  always @(posedge clk_root or negedge rst_n) begin
    if (!rst_n) begin
      ctl_done_q <= 1'b0;
      xm_req_valid_q <= 1'b0;
      xs_rsp_valid_q <= 1'b0;
    end else begin
      ctl_done_q <= engine_done | turn_done | interp_done;
      xm_req_valid_q <= master_valid;
      xs_rsp_valid_q <= slave_rsp_valid;
    end
  end

  always @(posedge clk_root) begin
    xm_req_slice_q <= master_slice;
    xm_req_bank_q <= master_bank;
    xm_req_addr_q <= master_addr;
    xs_rsp_data_q <= slave_rsp_data;
  end

  assign ctl_done = ctl_done_q;
  assign xm_req_valid = xm_req_valid_q;
  assign xm_req_slice = xm_req_slice_q;
  assign xm_req_bank = xm_req_bank_q;
  assign xm_req_addr = xm_req_addr_q;
  assign xs_rsp_valid = xs_rsp_valid_q;
  assign xs_rsp_data = xs_rsp_data_q;

endmodule
