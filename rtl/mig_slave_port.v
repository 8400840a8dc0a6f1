// Slave port behind the xs_req port-in registers

module mig_slave_port (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         req_valid,
  input  wire         req_write,
  input  wire [1:0]   req_bank,
  input  wire [8:0]   req_addr,
  input  wire [63:0]  req_data,
  output wire [3:0]   bank_read,
  output wire [8:0]   bank_addr,
  output wire         load_valid,
  output wire         load_bank,
  output wire [8:0]   load_addr,
  output wire [63:0]  load_data,
  input  wire [255:0] bank_rdata,
  output wire         rsp_valid,
  output wire [63:0]  rsp_data
);

  wire read = req_valid & ~req_write;

  // read straight into the addressed bank request register
  assign bank_read[0] = read & (req_bank == 2'd0);
  assign bank_read[1] = read & (req_bank == 2'd1);
  assign bank_read[2] = read & (req_bank == 2'd2);
  assign bank_read[3] = read & (req_bank == 2'd3);
  assign bank_addr = req_addr;

  // loads go to the transform engine
  assign load_valid = req_valid & req_write;
  assign load_bank = req_bank[0];
  assign load_addr = req_addr;
  assign load_data = req_data;

  // follow each read to its read-data register
  reg [2:0] read_stage;
  reg [1:0] bank_stage1;
  reg [1:0] bank_stage2;
  reg [1:0] bank_stage3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 3'd0;
      bank_stage1 <= 2'd0;
      bank_stage2 <= 2'd0;
      bank_stage3 <= 2'd0;
    end else begin
      read_stage <= {read_stage[1:0], read};
      bank_stage1 <= req_bank;
      bank_stage2 <= bank_stage1;
      bank_stage3 <= bank_stage2;
    end
  end

  assign rsp_valid = read_stage[2];
  assign rsp_data = bank_rdata[64 * bank_stage3 +: 64];

endmodule
