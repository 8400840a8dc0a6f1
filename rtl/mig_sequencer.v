// Frame and angle sequencer

module mig_sequencer (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [3:0]  ctrl_angles,
  input  wire [12:0] scale,
  output wire [3:0]  angle_index,
  input  wire [31:0] angle_stolt,
  input  wire [31:0] angle_phase,

  input  wire        axi_update,

  input  wire        frame_request,
  input  wire        link_error,
  input  wire        angle_end,
  input  wire        frame_begin,
  input  wire        load_word,
  input  wire        acq_down,
  input  wire        axi_down,
  output wire        engine_idle,
  output wire        start_block,
  output reg         load_start,
  output reg         load_first,
  output wire        abort,

  output reg         ctl_run,
  output reg         ctl_valid,
  output reg  [2:0]  ctl_op,
  output reg         ctl_first,
  output reg         ctl_array,
  output reg  [15:0] ctl_coef_a,
  output reg  [15:0] ctl_coef_b,
  output reg  [15:0] ctl_phase0,
  output reg  [15:0] ctl_phase_step,
  output reg  [6:0]  ctl_scale,
  input  wire [3:0]  ctl_done,

  output reg         image_start,
  input  wire        image_done,

  output reg         busy,
  output reg         done_toggle,
  output reg         abort_toggle,
  output reg         angle_toggle,
  output reg         begin_toggle
);

  localparam [2:0] OP_ABORT  = 3'd0;
  localparam [2:0] OP_LOAD   = 3'd1;
  localparam [2:0] OP_TURN   = 3'd2;
  localparam [2:0] OP_ELEM   = 3'd3;
  localparam [2:0] OP_INTERP = 3'd4;
  localparam [2:0] OP_KZ     = 3'd5;
  localparam [2:0] OP_X      = 3'd6;

  localparam [2:0] S_IDLE    = 3'd0;
  localparam [2:0] S_WAKE    = 3'd1;
  localparam [2:0] S_ISSUE   = 3'd2;
  localparam [2:0] S_WAIT    = 3'd3;
  localparam [2:0] S_IMAGE   = 3'd4;
  localparam [2:0] S_QUIET   = 3'd5;
  localparam [2:0] S_DRAIN   = 3'd6;

  localparam [3:0] T_LOAD    = 4'd0;
  localparam [3:0] T_TURN    = 4'd1;
  localparam [3:0] T_ELEM    = 4'd2;
  localparam [3:0] T_BACK    = 4'd3;
  localparam [3:0] T_INTERP  = 4'd4;
  localparam [3:0] T_KZ      = 4'd5;
  localparam [3:0] T_ACC     = 4'd6;
  localparam [3:0] T_X       = 4'd7;
  localparam [3:0] T_IMAGE   = 4'd8;
  localparam [3:0] T_ABORT   = 4'd9;

  reg  [2:0]  state;
  reg  [3:0]  step;
  reg  [3:0]  angle;
  reg  [3:0]  angle_last;
  reg  [12:0] scale_frame;
  reg  [3:0]  done_seen;
  reg  [3:0]  done_in;
  reg  [4:0]  count;
  reg         aborted;
  reg         loaded;
  reg         open_load;
  reg         load_wait;
  reg         frame_done;
  reg         frame_abort;
  reg         update_q;
  reg  [4:0]  status_q;
  reg         angle_flip;
  reg         begin_flip;

  wire        abort_source = link_error | acq_down | axi_down;
  wire        abort_now = abort_source & ~aborted & ~loaded & (state != S_IDLE) & (state != S_QUIET);
  wire        abort_record = link_error | acq_down;
  wire [3:0]  done_all = done_seen | done_in;
  wire        all_done = &done_all;

  assign engine_idle = state == S_IDLE;
  assign start_block = acq_down | axi_down;
  assign abort = abort_now;
  assign angle_index = angle;

  // Status towards the register file, on the aligned phase only. The quiet
  // cycles that drain the crossbar follow the last step, so they are not busy.
  always @(posedge clk) begin
    if (axi_update) begin
      busy <= (state != S_IDLE) & (state != S_QUIET);
      done_toggle <= frame_done;
      abort_toggle <= frame_abort;
      angle_toggle <= angle_flip;
      begin_toggle <= begin_flip;
    end
  end

  // Beat events towards the register file: a frame's first beat and each
  // angle's last beat taken from the FIFO. A flip holds the event until the
  // aligned phase passes it on, so the register file sees it exactly once.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_flip <= 1'b0;
      begin_flip <= 1'b0;
    end else begin
      if (angle_end) begin
        angle_flip <= ~angle_flip;
      end
      if (frame_begin) begin
        begin_flip <= ~begin_flip;
      end
    end
  end

  // Simulation only: the checks below are judged once the reset has acted.
  // The register starts at zero and is set while the reset is asserted;
  // nothing else reads it, so synthesis removes it.
  reg checks_on = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) checks_on <= 1'b1;
  end

  // Check that the status holds at every clk_axi_int rise, where the
  // register file samples it
  always @(posedge clk) begin
    update_q <= axi_update;
    status_q <= {busy, done_toggle, abort_toggle, angle_toggle, begin_toggle};
  end

  always @(posedge clk) begin
    if (checks_on && rst_n && !update_q) begin
      assert ({busy, done_toggle, abort_toggle, angle_toggle, begin_toggle} === status_q);
    end
  end

  // Slice done strobes at the center
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_in <= 4'd0;
    end else begin
      done_in <= ctl_done;
    end
  end

  // Step order
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      step <= T_LOAD;
      angle <= 4'd0;
      angle_last <= 4'd0;
      scale_frame <= 13'd0;
      done_seen <= 4'd0;
      count <= 5'd0;
      aborted <= 1'b0;
      loaded <= 1'b0;
      open_load <= 1'b0;
      load_wait <= 1'b0;
      ctl_run <= 1'b0;
      ctl_valid <= 1'b0;
      ctl_op <= OP_ABORT;
      ctl_first <= 1'b0;
      ctl_array <= 1'b0;
      ctl_scale <= 7'd0;
      load_start <= 1'b0;
      load_first <= 1'b0;
      image_start <= 1'b0;
      frame_done <= 1'b0;
      frame_abort <= 1'b0;
    end else begin
      ctl_valid <= 1'b0;
      load_start <= 1'b0;
      image_start <= 1'b0;
      open_load <= 1'b0;
      load_wait <= open_load;

      // Record no abort for an AXI reset, whose register file is being cleared
      if (abort_now) begin
        aborted <= 1'b1;
        if (abort_record) begin
          frame_abort <= ~frame_abort;
        end
      end

      // Mark the frame's last acq_last, after which nothing aborts the frame
      if (angle_end && angle == angle_last && state != S_IDLE) begin
        loaded <= 1'b1;
      end

      // Let the slices take load writes four cycles after the command
      if (load_wait && !abort_now && !aborted) begin
        load_start <= 1'b1;
        load_first <= angle == 4'd0;
      end

      case (state)
        S_IDLE: begin
          aborted <= 1'b0;
          loaded <= 1'b0;
          if (frame_request) begin
            angle <= 4'd0;
            angle_last <= ctrl_angles;
            scale_frame <= scale;
            step <= T_LOAD;
            ctl_run <= 1'b1;
            count <= 5'd0;
            state <= S_WAKE;
          end
        end

        // Give the slice clocks a few cycles to start
        S_WAKE: begin
          count <= count + 5'd1;
          if (abort_now) begin
            count <= 5'd0;
            state <= S_QUIET;
          end else if (count == 5'd3) begin
            state <= S_ISSUE;
          end
        end

        // Keep the load's done strobes across an ABORT, and collect them while
        // it waits to be sent, because a slice that has already finished its
        // load may give no second strobe.
        S_ISSUE: begin
          ctl_valid <= 1'b1;
          if (step != T_ABORT) begin
            done_seen <= 4'd0;
          end else begin
            done_seen <= done_all;
          end
          state <= S_WAIT;
          case (step)
            T_LOAD: begin
              ctl_op <= OP_LOAD;
              ctl_first <= angle == 4'd0;
              open_load <= 1'b1;
            end
            T_TURN, T_BACK: begin
              ctl_op <= OP_TURN;
              ctl_array <= 1'b0;
            end
            T_ELEM: begin
              ctl_op <= OP_ELEM;
            end
            T_INTERP: begin
              ctl_op <= OP_INTERP;
              ctl_first <= angle == 4'd0;
            end
            T_KZ: begin
              ctl_op <= OP_KZ;
              ctl_scale <= scale_frame[6:0];
            end
            T_ACC: begin
              ctl_op <= OP_TURN;
              ctl_array <= 1'b1;
            end
            T_X: begin
              ctl_op <= OP_X;
              ctl_scale <= {1'b0, scale_frame[12:7]};
            end
            default: begin
              ctl_op <= OP_ABORT;
            end
          endcase
        end

        S_WAIT: begin
          done_seen <= done_all;
          if ((abort_now || aborted) && step == T_LOAD) begin
            count <= 5'd0;
            state <= S_DRAIN;
          end else if (all_done) begin
            if (aborted || abort_now || step == T_ABORT) begin
              count <= 5'd0;
              state <= S_QUIET;
            end else begin
              state <= S_ISSUE;
              case (step)
                T_LOAD: begin
                  step <= T_TURN;
                end
                T_TURN: begin
                  step <= T_ELEM;
                end
                T_ELEM: begin
                  step <= T_BACK;
                end
                T_BACK: begin
                  step <= T_INTERP;
                end
                T_INTERP: begin
                  if (angle == angle_last) begin
                    step <= T_KZ;
                  end else begin
                    angle <= angle + 4'd1;
                    step <= T_LOAD;
                  end
                end
                T_KZ: begin
                  step <= T_ACC;
                end
                T_ACC: begin
                  step <= T_X;
                end
                default: begin
                  step <= T_IMAGE;
                  image_start <= 1'b1;
                  state <= S_IMAGE;
                end
              endcase
            end
          end
        end

        // Send ABORT once the load words have stopped for four cycles
        S_DRAIN: begin
          done_seen <= done_all;
          if (load_word) begin
            count <= 5'd0;
          end else begin
            count <= count + 5'd1;
          end
          if (count == 5'd3 && !load_word) begin
            step <= T_ABORT;
            state <= S_ISSUE;
          end
        end

        S_IMAGE: begin
          if (image_done) begin
            frame_done <= ~frame_done;
            count <= 5'd0;
            state <= S_QUIET;
          end
        end

        // Drain the crossbar and late done strobes before the clocks stop
        default: begin
          count <= count + 5'd1;
          if (count == 5'd31) begin
            ctl_run <= 1'b0;
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  // Angle parameters at the start of each angle
  always @(posedge clk) begin
    if (state == S_ISSUE && step == T_LOAD) begin
      ctl_coef_a <= angle_stolt[15:0];
      ctl_coef_b <= angle_stolt[31:16];
      ctl_phase0 <= angle_phase[15:0];
      ctl_phase_step <= angle_phase[31:16];
    end
  end

endmodule
