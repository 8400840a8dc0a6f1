// Image reader

module mig_image_reader (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        halt,
  input  wire        start,
  output reg         done,

  output reg         rd_valid,
  output reg  [1:0]  rd_slice,
  output reg  [1:0]  rd_bank,
  output reg  [8:0]  rd_addr,
  input  wire        rsp_valid,
  input  wire [63:0] rsp_data,

  output reg         img_valid,
  input  wire        img_ready,
  output reg  [63:0] img_data,
  output reg         img_last
);

  reg  [64:0] buffer [0:15];
  reg  [4:0]  buffer_write;
  reg  [4:0]  buffer_read;
  reg  [4:0]  credits;
  reg         active;
  reg  [12:0] issued;
  reg  [11:0] returned;
  reg         advanced;

  wire [5:0]  column = issued[11:6];
  wire [5:0]  row = issued[5:0];
  wire [5:0]  word = {row[0], row[1], row[2], row[3], row[4], row[5]};
  wire        issue = active & ~issued[12] & (credits != 5'd0);
  wire        filled = buffer_write != buffer_read;
  wire        advance = filled & (~img_valid | img_ready);
  wire        finish = img_valid & img_ready & img_last;
  wire        output_clk;

  // Clock the request and data registers only through a read-out.
  // The enable is taken from the state alone, a superset of issue and advance,
  // so that img_ready stays off the gate's enable path.
  mig_clock_gate u_output_gate (
    .clk(clk),
    .enable(active | filled),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  // Read requests, column layout of the accumulator
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      issued <= 13'd0;
      rd_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      rd_valid <= issue;
      done <= finish;
      if (halt || finish) begin
        active <= 1'b0;
      end else if (start) begin
        active <= 1'b1;
      end
      if (start) begin
        issued <= 13'd0;
      end else if (issue) begin
        issued <= issued + 13'd1;
      end
    end
  end

  always @(posedge output_clk) begin
    if (issue) begin
      rd_slice <= word[1:0];
      rd_bank <= {1'b1, column[0] ^ column[1] ^ word[2]};
      rd_addr <= {column[5:2], word[5:2], column[1]};
    end
  end

  // Count every read in flight against the buffer
  // Return a credit one cycle after its entry leaves, which keeps img_ready off
  // the counter.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advanced <= 1'b0;
      credits <= 5'd16;
    end else begin
      advanced <= advance;
      if (issue && !advanced) begin
        credits <= credits - 5'd1;
      end else if (advanced && !issue) begin
        credits <= credits + 5'd1;
      end
    end
  end

  // Return buffer, the last beat marked as it arrives
  // Clock each entry only on its own write
  genvar entry;
  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
      wire entry_clk;

      mig_clock_gate u_clock_gate (
        .clk(clk),
        .enable(rsp_valid & (buffer_write[3:0] == entry)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        buffer[entry] <= {returned == 12'd4095, rsp_data};
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= 5'd0;
      buffer_read <= 5'd0;
      returned <= 12'd0;
    end else begin
      if (rsp_valid) begin
        buffer_write <= buffer_write + 5'd1;
        returned <= returned + 12'd1;
      end
      if (advance) begin
        buffer_read <= buffer_read + 5'd1;
      end
    end
  end

  // Output register, closed at the core reset flag ahead of the clear
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      img_valid <= 1'b0;
      img_last <= 1'b0;
    end else if (halt) begin
      img_valid <= 1'b0;
      img_last <= 1'b0;
    end else if (advance) begin
      img_valid <= 1'b1;
      img_last <= buffer[buffer_read[3:0]][64];
    end else if (img_ready) begin
      img_valid <= 1'b0;
      img_last <= 1'b0;
    end
  end

  always @(posedge output_clk) begin
    if (advance) begin
      img_data <= buffer[buffer_read[3:0]][63:0];
    end
  end

  // Simulation only: the checks below are judged once the reset has acted.
  // The register starts at zero and is set while the reset is asserted;
  // nothing else reads it, so synthesis removes it.
  reg checks_on = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) checks_on <= 1'b1;
  end

  // Checks
  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(rsp_valid && buffer_write == {~buffer_read[4], buffer_read[3:0]}));
    end
  end

endmodule
