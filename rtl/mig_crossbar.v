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
  reg  [3:0] next_req_valid;
  reg  [3:0] next_req_write;
  reg  [4:0] next_rsp_valid;
  // one loop variable for each always block
  integer    t_hit, m_hit, t_data, t_rec, k;
  integer    t_route, m_route, m_data, t_check;

  mig_clock_gate u_clock_gate (
    .clk(clk_core),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(clk)
  );

  // Decode targets, masters 0 to 3 are slices and 4 the image reader
  always @(*) begin
    for (t_hit = 0; t_hit < 4; t_hit = t_hit + 1) begin
      for (m_hit = 0; m_hit < 4; m_hit = m_hit + 1) begin
        read_hit[t_hit][m_hit] = xm_req_valid[m_hit] & (xm_req_slice[2*m_hit +: 2] == t_hit[1:0]);
      end
      read_hit[t_hit][4] = img_req_valid & (img_req_slice == t_hit[1:0]);
      write_hit[t_hit] = wr_valid & (wr_slice == t_hit[1:0]);
      next_bank[t_hit] = (write_hit[t_hit] ? wr_bank : 2'd0) | (read_hit[t_hit][4] ? img_req_bank : 2'd0);
      next_addr[t_hit] = (write_hit[t_hit] ? wr_addr : 9'd0) | (read_hit[t_hit][4] ? img_req_addr : 9'd0);
      next_req_valid[t_hit] = (|read_hit[t_hit]) | write_hit[t_hit];
      next_req_write[t_hit] = write_hit[t_hit];
      for (m_hit = 0; m_hit < 4; m_hit = m_hit + 1) begin
        next_bank[t_hit] = next_bank[t_hit] | (read_hit[t_hit][m_hit] ? xm_req_bank[2*m_hit +: 2] : 2'd0);
        next_addr[t_hit] = next_addr[t_hit] | (read_hit[t_hit][m_hit] ? xm_req_addr[9*m_hit +: 9] : 9'd0);
      end
    end
  end

  // Center request registers, one per slave port
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xs_req_valid <= 4'd0;
      xs_req_write <= 4'd0;
    end else begin
      xs_req_valid <= next_req_valid;
      xs_req_write <= next_req_write;
    end
  end

  always @(posedge clk) begin
    for (t_data = 0; t_data < 4; t_data = t_data + 1) begin
      xs_req_bank[2*t_data +: 2] <= next_bank[t_data];
      xs_req_addr[9*t_data +: 9] <= next_addr[t_data];
      if (write_hit[t_data]) begin
        xs_req_data[64*t_data +: 64] <= wr_data;
      end
    end
  end

  // Record of the reading master until the response reaches the center
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (t_rec = 0; t_rec < 4; t_rec = t_rec + 1) begin
        for (k = 0; k < 6; k = k + 1) begin
          record[t_rec][k] <= 5'd0;
        end
      end
    end else begin
      for (t_rec = 0; t_rec < 4; t_rec = t_rec + 1) begin
        record[t_rec][0] <= read_hit[t_rec];
        for (k = 1; k < 6; k = k + 1) begin
          record[t_rec][k] <= record[t_rec][k-1];
        end
      end
    end
  end

  // Center response registers, one per reading master
  always @(*) begin
    for (m_route = 0; m_route < 5; m_route = m_route + 1) begin
      for (t_route = 0; t_route < 4; t_route = t_route + 1) begin
        route[m_route][t_route] = record[t_route][5][m_route] & xs_rsp_valid[t_route];
      end
      next_rsp_valid[m_route] = |route[m_route];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xm_rsp_valid <= 4'd0;
      img_rsp_valid <= 1'b0;
    end else begin
      xm_rsp_valid <= next_rsp_valid[3:0];
      img_rsp_valid <= next_rsp_valid[4];
    end
  end

  always @(posedge clk) begin
    for (m_data = 0; m_data < 4; m_data = m_data + 1) begin
      if (|route[m_data]) begin
        xm_rsp_data[64*m_data +: 64] <= select_response(route[m_data], xs_rsp_data);
      end
    end
    if (|route[4]) begin
      img_rsp_data <= select_response(route[4], xs_rsp_data);
    end
  end

  function automatic [63:0] select_response;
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
      for (t_check = 0; t_check < 4; t_check = t_check + 1) begin
        assert ((({read_hit[t_check], write_hit[t_check]}) & ({read_hit[t_check], write_hit[t_check]} - 6'd1)) == 6'd0);
        assert (xs_rsp_valid[t_check] == (|record[t_check][5]));
      end
    end
  end

endmodule
