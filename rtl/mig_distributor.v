// Input distributor

module mig_distributor (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         rd_valid,
  input  wire [127:0] rd_data,
  input  wire         rd_first,
  input  wire         rd_last,
  output reg          rd_pop,

  input  wire         ctrl_enable,
  input  wire         engine_idle,
  input  wire         start_block,
  input  wire         load_start,
  input  wire         load_first,
  input  wire         abort,
  output reg          frame_request,
  output reg          link_error,
  output wire         angle_end,
  output wire         frame_begin,

  output reg          wr_valid,
  output reg  [1:0]   wr_slice,
  output reg  [1:0]   wr_bank,
  output reg  [8:0]   wr_addr,
  output reg  [63:0]  wr_data
);

  reg        dropping;
  reg        taking;
  reg        at_first;
  reg        at_last;
  reg [10:0] beat;
  reg [1:0]  phase;
  reg [63:0] high_word;

  wire expect_first = at_first;
  wire expect_last = at_last;
  wire take = taking & ~dropping & rd_valid & (phase == 2'd0);
  wire bad_first = rd_first & ~expect_first;
  wire bad_marks = (rd_first != expect_first) | (rd_last != expect_last);
  wire accept = take & ~bad_marks;

  assign angle_end = accept & expect_last;
  assign frame_begin = accept & expect_first;

  // Beat handling and link check
  always @(*) begin
    rd_pop = 1'b0;
    frame_request = 1'b0;
    link_error = 1'b0;
    if (take) begin
      rd_pop = ~bad_first;
      link_error = bad_marks;
    end else if (!taking && rd_valid && (dropping || engine_idle)) begin
      if (!rd_first) begin
        rd_pop = 1'b1;
      end else if (engine_idle && !start_block) begin
        frame_request = ctrl_enable;
        rd_pop = ~ctrl_enable;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b1;
      taking <= 1'b0;
      at_first <= 1'b0;
      at_last <= 1'b0;
      beat <= 11'd0;
    end else begin
      if (frame_request) begin
        dropping <= 1'b0;
      end else if (abort || link_error) begin
        dropping <= 1'b1;
      end

      if (abort || link_error) begin
        taking <= 1'b0;
      end else if (load_start) begin
        taking <= 1'b1;
        at_first <= load_first;
        at_last <= 1'b0;
        beat <= 11'd0;
      end else if (accept) begin
        beat <= beat + 11'd1;
        at_first <= 1'b0;
        at_last <= beat == 11'd2046;
        if (expect_last) begin
          taking <= 1'b0;
        end
      end
    end
  end

  // Two word writes per beat, then one idle cycle
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      wr_valid <= 1'b0;
    end else begin
      case (phase)
        2'd0: begin
          wr_valid <= accept;
          if (accept) begin
            phase <= 2'd1;
          end
        end
        2'd1: begin
          phase <= 2'd2;
        end
        default: begin
          wr_valid <= 1'b0;
          phase <= 2'd0;
        end
      endcase
    end
  end

  // Line layout, element e = beat >> 5 on slice e mod 4
  // Load the word registers whenever a beat may be taken, so that the link
  // check stays off their enables.
  always @(posedge clk) begin
    if (phase == 2'd0 && rd_valid) begin
      wr_slice <= beat[6:5];
      wr_bank <= {1'b0, beat[1] ^ beat[0]};
      wr_addr <= {beat[10:7], beat[4:0]};
      wr_data <= rd_data[63:0];
      high_word <= rd_data[127:64];
    end else if (phase == 2'd1) begin
      wr_bank <= {1'b0, ~wr_bank[0]};
      wr_data <= high_word;
    end
  end

endmodule
