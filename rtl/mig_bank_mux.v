// Request mux of one bank

module mig_bank_mux (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        engine_valid,
  input  wire        engine_write,
  input  wire [8:0]  engine_addr,
  input  wire [63:0] engine_wdata,
  input  wire        turn_valid,
  input  wire [8:0]  turn_addr,
  input  wire [63:0] turn_wdata,
  input  wire        slave_valid,
  input  wire [8:0]  slave_addr,
  input  wire        interp_valid,
  input  wire        interp_write,
  input  wire [8:0]  interp_addr,
  input  wire [63:0] interp_wdata,
  output wire        req_valid,
  output wire        req_write,
  output wire [8:0]  req_addr,
  output wire [63:0] req_wdata
);

  // select by valid; the schedule keeps the sources one-hot
  assign req_valid = engine_valid | turn_valid | slave_valid | interp_valid;

  assign req_write = (engine_valid & engine_write)
                   | turn_valid
                   | (interp_valid & interp_write);

  assign req_addr = ({9{engine_valid}} & engine_addr)
                  | ({9{turn_valid}} & turn_addr)
                  | ({9{slave_valid}} & slave_addr)
                  | ({9{interp_valid}} & interp_addr);

  assign req_wdata = ({64{engine_valid}} & engine_wdata)
                   | ({64{turn_valid}} & turn_wdata)
                   | ({64{interp_valid}} & interp_wdata);

  // Simulation only: the checks below are judged once the reset has acted.
  // The register starts at zero and is set while the reset is asserted;
  // nothing else reads it, so synthesis removes it.
  reg checks_on = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) checks_on <= 1'b1;
  end

  // flag two sources on one bank in one cycle
  wire [2:0] source_count = {2'd0, engine_valid} + {2'd0, turn_valid}
                          + {2'd0, slave_valid} + {2'd0, interp_valid};

  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (source_count <= 3'd1);
    end
  end

endmodule
