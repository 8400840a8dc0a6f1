// Slice crossbar

module mig_crossbar (
  input  wire         clk_core,
  input  wire         rst_n,
  input  wire         clock_enable,
  input  wire         scan_en,

  input  wire [3:0]   xm_req_valid,
  input  wire [7:0]   xm_req_slice,
  input  wire [7:0]   xm_req_bank,
  input  wire [35:0]  xm_req_addr,
  output reg  [3:0]   xm_rsp_valid,
  output reg  [255:0] xm_rsp_data,

  input  wire         wr_valid,
  input  wire [1:0]   wr_slice,
  input  wire [1:0]   wr_bank,
  input  wire [8:0]   wr_addr,
  input  wire [63:0]  wr_data,

  input  wire         img_req_valid,
  input  wire [1:0]   img_req_slice,
  input  wire [1:0]   img_req_bank,
  input  wire [8:0]   img_req_addr,
  output reg          img_rsp_valid,
  output reg  [63:0]  img_rsp_data,

  output reg  [3:0]   xs_req_valid,
  output reg  [3:0]   xs_req_write,
  output reg  [7:0]   xs_req_bank,
  output reg  [35:0]  xs_req_addr,
  output reg  [255:0] xs_req_data,
  input  wire [3:0]   xs_rsp_valid,
  input  wire [255:0] xs_rsp_data
);

  wire       clk;
  reg  [4:0] record [0:3][0:5];
  reg  [4:0] read_hit [0:3];
  reg        write_hit [0:3];
  reg  [3:0] route [0:4];
  reg  [1:0] next_bank [0:3];
  reg  [8:0] next_addr [0:3];
  integer    t;
  integer    m;
  integer    k;

  mig_clock_gate u_clock_gate (
    .clk(clk_core),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(clk)
  );

  // Decode targets, masters 0 to 3 are slices and 4 the image reader
  always @(*) begin
    for (t = 0; t < 4; t = t + 1) begin
      for (m = 0; m < 4; m = m + 1) begin
        read_hit[t][m] = xm_req_valid[m] & (xm_req_slice[2*m +: 2] == t[1:0]);
      end
      read_hit[t][4] = img_req_valid & (img_req_slice == t[1:0]);
      write_hit[t] = wr_valid & (wr_slice == t[1:0]);
      next_bank[t] = (write_hit[t] ? wr_bank : 2'd0) | (read_hit[t][4] ? img_req_bank : 2'd0);
      next_addr[t] = (write_hit[t] ? wr_addr : 9'd0) | (read_hit[t][4] ? img_req_addr : 9'd0);
      for (m = 0; m < 4; m = m + 1) begin
        next_bank[t] = next_bank[t] | (read_hit[t][m] ? xm_req_bank[2*m +: 2] : 2'd0);
        next_addr[t] = next_addr[t] | (read_hit[t][m] ? xm_req_addr[9*m +: 9] : 9'd0);
      end
    end
  end

  // Center request registers, one per slave port
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xs_req_valid <= 4'd0;
      xs_req_write <= 4'd0;
    end else begin
      for (t = 0; t < 4; t = t + 1) begin
        xs_req_valid[t] <= (|read_hit[t]) | write_hit[t];
        xs_req_write[t] <= write_hit[t];
      end
    end
  end

  always @(posedge clk) begin
    for (t = 0; t < 4; t = t + 1) begin
      xs_req_bank[2*t +: 2] <= next_bank[t];
      xs_req_addr[9*t +: 9] <= next_addr[t];
      if (write_hit[t]) begin
        xs_req_data[64*t +: 64] <= wr_data;
      end
    end
  end

  // Record of the reading master until the response reaches the center
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (t = 0; t < 4; t = t + 1) begin
        for (k = 0; k < 6; k = k + 1) begin
          record[t][k] <= 5'd0;
        end
      end
    end else begin
      for (t = 0; t < 4; t = t + 1) begin
        record[t][0] <= read_hit[t];
        for (k = 1; k < 6; k = k + 1) begin
          record[t][k] <= record[t][k-1];
        end
      end
    end
  end

  // Center response registers, one per reading master
  always @(*) begin
    for (m = 0; m < 5; m = m + 1) begin
      for (t = 0; t < 4; t = t + 1) begin
        route[m][t] = record[t][5][m] & xs_rsp_valid[t];
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xm_rsp_valid <= 4'd0;
      img_rsp_valid <= 1'b0;
    end else begin
      for (m = 0; m < 4; m = m + 1) begin
        xm_rsp_valid[m] <= |route[m];
      end
      img_rsp_valid <= |route[4];
    end
  end

  always @(posedge clk) begin
    for (m = 0; m < 4; m = m + 1) begin
      if (|route[m]) begin
        xm_rsp_data[64*m +: 64] <= select_response(route[m], xs_rsp_data);
      end
    end
    if (|route[4]) begin
      img_rsp_data <= select_response(route[4], xs_rsp_data);
    end
  end

  function [63:0] select_response;
    input [3:0]   hit;
    input [255:0] data;
    integer       i;
    begin
      select_response = 64'd0;
      for (i = 0; i < 4; i = i + 1) begin
        select_response = select_response | (hit[i] ? data[64*i +: 64] : 64'd0);
      end
    end
  endfunction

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
      for (t = 0; t < 4; t = t + 1) begin
        assert ((({read_hit[t], write_hit[t]}) & ({read_hit[t], write_hit[t]} - 6'd1)) == 6'd0);
        assert (xs_rsp_valid[t] == (|record[t][5]));
      end
    end
  end

endmodule
