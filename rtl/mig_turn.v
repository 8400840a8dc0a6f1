// Corner turn master

module mig_turn (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [1:0]  slice_id,
  input  wire        start,
  input  wire        start_array,
  output wire        busy,
  output reg         done,
  output wire        master_valid,
  output wire [1:0]  master_slice,
  output wire [1:0]  master_bank,
  output wire [8:0]  master_addr,
  input  wire        response_valid,
  input  wire [63:0] response_data,
  output wire        write_valid,
  output wire        write_array,
  output wire        write_bank,
  output wire [8:0]  write_addr,
  output wire [63:0] write_data
);

  localparam PHASE_CYCLES = 9'd264;
  localparam WRITE_DELAY = 9'd9;

  reg        array;
  reg        read_active;
  reg [1:0]  read_phase;
  reg [8:0]  read_step;
  reg        write_active;
  reg [1:0]  write_phase;
  reg [8:0]  write_step;
  reg [63:0] data_q;
  reg        response_valid_q;

  wire read_last_step = read_step == PHASE_CYCLES - 9'd1;
  wire write_last_step = write_step == PHASE_CYCLES - 9'd1;
  wire write_final = write_active & (write_phase == 2'd3) & (write_step == 9'd255);

  // step counter of the remote reads
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      array <= 1'b0;
      read_active <= 1'b0;
      read_phase <= 2'd0;
      read_step <= 9'd0;
    end else if (start) begin
      array <= start_array;
      read_active <= 1'b1;
      read_phase <= 2'd1;
      read_step <= 9'd0;
    end else if (read_active) begin
      if (read_last_step) begin
        read_step <= 9'd0;
        read_phase <= read_phase + 2'd1;
        if (read_phase == 2'd3)
          read_active <= 1'b0;
      end else begin
        read_step <= read_step + 9'd1;
      end
    end
  end

  // step counter of the local writes, ten cycles behind
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_phase <= 2'd0;
      write_step <= 9'd0;
    end else if (read_active & (read_phase == 2'd1) & (read_step == WRITE_DELAY)) begin
      write_active <= 1'b1;
      write_phase <= 2'd1;
      write_step <= 9'd0;
    end else if (write_active) begin
      if (write_final) begin
        write_active <= 1'b0;
      end else if (write_last_step) begin
        write_step <= 9'd0;
        write_phase <= write_phase + 2'd1;
      end else begin
        write_step <= write_step + 9'd1;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      done <= 1'b0;
    else
      done <= write_final;
  end

  assign busy = read_active | write_active;

  // read P(k, own id) of the partner
  wire [1:0] read_partner = slice_id ^ read_phase;
  wire [7:0] read_k = read_step[7:0];

  assign master_valid = read_active & ~read_step[8];
  assign master_slice = read_partner;
  assign master_bank = {array, slice_id[0] ^ slice_id[1] ^ read_k[0]};
  assign master_addr = {read_k, slice_id[1]};

  // Hold the returned word one register beyond the port-in register. The
  // write then meets the partner's read of step k + 7, which is always in
  // the other bank.
  always @(posedge clk) begin
    data_q <= response_data;
  end

  // write the returned word into P(k, partner)
  wire [1:0] write_partner = slice_id ^ write_phase;
  wire [7:0] write_k = write_step[7:0];

  assign write_valid = write_active & ~write_step[8];
  assign write_array = array;
  assign write_bank = write_partner[0] ^ write_partner[1] ^ write_k[0];
  assign write_addr = {write_k, write_partner[1]};
  assign write_data = data_q;

  // Simulation only: the checks below are judged once the reset has acted.
  // The register starts at zero and is set while the reset is asserted;
  // nothing else reads it, so synthesis removes it.
  reg checks_on = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) checks_on <= 1'b1;
  end

  // every local write carries a returned word
  always @(posedge clk) begin
    if (checks_on & rst_n & write_valid) begin
      assert (response_valid_q);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      response_valid_q <= 1'b0;
    else
      response_valid_q <= response_valid;
  end

endmodule
