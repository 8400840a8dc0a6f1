// SRAM bank with request and read-data registers

module mig_sram_bank (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_enable,
  input  wire        req_valid,
  input  wire        req_write,
  input  wire [8:0]  req_addr,
  input  wire [63:0] req_wdata,
  output wire [63:0] rdata
);

  reg        mem_enable;
  reg        write_enable;
  reg        read_enable;
  reg [8:0]  addr_q;
  reg [63:0] wdata_q;
  reg        read_done;
  reg [63:0] rdata_q;
  wire       sram_clk;
  wire       rdata_clk;
  wire [63:0] sram_dout;

  // request register, drives the macro pins directly
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      mem_enable <= req_valid;
      write_enable <= req_valid & req_write;
      read_enable <= req_valid & ~req_write;
    end
  end

  always @(posedge clk) begin
    if (req_valid) begin
      addr_q <= req_addr;
      wdata_q <= req_wdata;
    end
  end

  // clock the macro only in cycles that carry a request
  mig_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (mem_enable),
    .test_enable (test_enable),
    .gated_clk   (sram_clk)
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (sram_clk),
    .A_MEN       (mem_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // capture the macro output the cycle after a read
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_done <= 1'b0;
    else
      read_done <= read_enable;
  end

  // The read-data register is gated rather than given an enable mux, so that
  // nothing but the wire sits between A_DOUT and its D pins.
  mig_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always @(posedge rdata_clk) begin
    rdata_q <= sram_dout;
  end

  assign rdata = rdata_q;

endmodule
