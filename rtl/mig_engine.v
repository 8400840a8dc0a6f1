// Plane-wave migration engine

module mig_engine (
  input  wire         clk_core,
  input  wire         clk_acq,
  input  wire         rst_core_n,
  input  wire         rst_acq_n,
  input  wire         rst_axi_n,

  input  wire         acq_valid,
  output wire         acq_ready,
  input  wire [127:0] acq_data,
  input  wire         acq_first,
  input  wire         acq_last,

  output wire         img_valid,
  input  wire         img_ready,
  output wire [63:0]  img_data,
  output wire         img_last,

  output wire         clk_axi,
  output wire         axi_rst_n,
  input  wire         axi_awvalid,
  output wire         axi_awready,
  input  wire [11:0]  axi_awaddr,
  input  wire         axi_wvalid,
  output wire         axi_wready,
  input  wire [31:0]  axi_wdata,
  input  wire [3:0]   axi_wstrb,
  output wire         axi_bvalid,
  input  wire         axi_bready,
  output wire [1:0]   axi_bresp,
  input  wire         axi_arvalid,
  output wire         axi_arready,
  input  wire [11:0]  axi_araddr,
  output wire         axi_rvalid,
  input  wire         axi_rready,
  output wire [31:0]  axi_rdata,
  output wire [1:0]   axi_rresp,
  output wire         axi_irq,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [19:0]  scan_in,
  output wire [19:0]  scan_out
);

  // Clocks and resets
  wire         clk_axi_int;
  wire         axi_phase;
  wire         axi_update;
  wire         divider_rst_n;
  wire         core_flag_axi_n;
  wire         clk_acq_domain;
  wire         clk_axi_domain;
  wire         core_flag_n;
  wire         core_rst_n;
  wire         acq_flag_n;
  wire         acq_clear_n;
  wire         axi_flag_n;
  wire         axi_clear_n;

  // Acquisition path
  wire         fifo_valid;
  wire [127:0] fifo_data;
  wire         fifo_first;
  wire         fifo_last;
  wire         fifo_pop;
  wire         acq_down;
  wire         wr_valid;
  wire [1:0]   wr_slice;
  wire [1:0]   wr_bank;
  wire [8:0]   wr_addr;
  wire [63:0]  wr_data;

  // Control
  wire         ctrl_enable;
  wire [3:0]   ctrl_angles;
  wire [12:0]  scale;
  wire [3:0]   angle_index;
  wire [31:0]  angle_stolt;
  wire [31:0]  angle_phase;
  wire         frame_request;
  wire         link_error;
  wire         angle_end;
  wire         frame_begin;
  wire         angle_toggle;
  wire         begin_toggle;
  wire         engine_idle;
  wire         start_block;
  wire         load_start;
  wire         load_first;
  wire         abort;
  wire         busy;
  wire         done_toggle;
  wire         abort_toggle;
  wire         image_start;
  wire         image_done;
  wire         irq_flag;

  wire         ctl_run;
  wire         ctl_valid;
  wire [2:0]   ctl_op;
  wire         ctl_first;
  wire         ctl_array;
  wire [15:0]  ctl_coef_a;
  wire [15:0]  ctl_coef_b;
  wire [15:0]  ctl_phase0;
  wire [15:0]  ctl_phase_step;
  wire [6:0]   ctl_scale;
  wire [3:0]   ctl_done;

  // Crossbar
  wire [3:0]   xm_req_valid;
  wire [7:0]   xm_req_slice;
  wire [7:0]   xm_req_bank;
  wire [35:0]  xm_req_addr;
  wire [3:0]   xm_rsp_valid;
  wire [255:0] xm_rsp_data;
  wire [3:0]   xs_req_valid;
  wire [3:0]   xs_req_write;
  wire [7:0]   xs_req_bank;
  wire [35:0]  xs_req_addr;
  wire [255:0] xs_req_data;
  wire [3:0]   xs_rsp_valid;
  wire [255:0] xs_rsp_data;
  wire         img_req_valid;
  wire [1:0]   img_req_slice;
  wire [1:0]   img_req_bank;
  wire [8:0]   img_req_addr;
  wire         img_rsp_valid;
  wire [63:0]  img_rsp_data;

  // Divided clock and test clock selection
  mig_clock_divider u_clock_divider (
    .clk_core(clk_core),
    .rst_n(divider_rst_n),
    .clk_axi_int(clk_axi_int),
    .clk_axi(clk_axi),
    .axi_phase(axi_phase)
  );

  mig_clock_mux u_acq_clock_mux (
    .clk_func(clk_acq),
    .clk_test(clk_core),
    .test_mode(test_mode),
    .clk_out(clk_acq_domain)
  );

  mig_clock_mux u_axi_clock_mux (
    .clk_func(clk_axi_int),
    .clk_test(clk_core),
    .test_mode(test_mode),
    .clk_out(clk_axi_domain)
  );

  mig_reset_ctrl u_reset_ctrl (
    .clk_core(clk_core),
    .clk_acq(clk_acq_domain),
    .clk_axi(clk_axi_domain),
    .rst_core_n(rst_core_n),
    .rst_acq_n(rst_acq_n),
    .rst_axi_n(rst_axi_n),
    .test_mode(test_mode),
    .axi_phase(axi_phase),
    .axi_update(axi_update),
    .divider_rst_n(divider_rst_n),
    .core_flag_n(core_flag_n),
    .core_flag_axi_n(core_flag_axi_n),
    .core_rst_n(core_rst_n),
    .acq_flag_n(acq_flag_n),
    .acq_clear_n(acq_clear_n),
    .axi_flag_n(axi_flag_n),
    .axi_clear_n(axi_clear_n),
    .axi_port_rst_n(axi_rst_n)
  );

  // Acquisition FIFO and distributor
  mig_acq_fifo u_acq_fifo (
    .clk_acq(clk_acq_domain),
    .acq_flag_n(acq_flag_n),
    .acq_clear_n(acq_clear_n),
    .acq_valid(acq_valid),
    .acq_ready(acq_ready),
    .acq_data(acq_data),
    .acq_first(acq_first),
    .acq_last(acq_last),
    .scan_en(scan_en),
    .clk_core(clk_core),
    .core_flag_n(core_flag_n),
    .core_rst_n(core_rst_n),
    .rd_valid(fifo_valid),
    .rd_data(fifo_data),
    .rd_first(fifo_first),
    .rd_last(fifo_last),
    .rd_pop(fifo_pop),
    .acq_down(acq_down)
  );

  mig_distributor u_distributor (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .rd_valid(fifo_valid),
    .rd_data(fifo_data),
    .rd_first(fifo_first),
    .rd_last(fifo_last),
    .rd_pop(fifo_pop),
    .ctrl_enable(ctrl_enable),
    .engine_idle(engine_idle),
    .start_block(start_block),
    .load_start(load_start),
    .load_first(load_first),
    .abort(abort),
    .frame_request(frame_request),
    .link_error(link_error),
    .angle_end(angle_end),
    .frame_begin(frame_begin),
    .wr_valid(wr_valid),
    .wr_slice(wr_slice),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data(wr_data)
  );

  // Sequencer
  mig_sequencer u_sequencer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .ctrl_angles(ctrl_angles),
    .scale(scale),
    .angle_index(angle_index),
    .angle_stolt(angle_stolt),
    .angle_phase(angle_phase),
    .axi_update(axi_update),
    .frame_request(frame_request),
    .link_error(link_error),
    .angle_end(angle_end),
    .frame_begin(frame_begin),
    .load_word(wr_valid),
    .acq_down(acq_down),
    .axi_down(~axi_flag_n),
    .engine_idle(engine_idle),
    .start_block(start_block),
    .load_start(load_start),
    .load_first(load_first),
    .abort(abort),
    .ctl_run(ctl_run),
    .ctl_valid(ctl_valid),
    .ctl_op(ctl_op),
    .ctl_first(ctl_first),
    .ctl_array(ctl_array),
    .ctl_coef_a(ctl_coef_a),
    .ctl_coef_b(ctl_coef_b),
    .ctl_phase0(ctl_phase0),
    .ctl_phase_step(ctl_phase_step),
    .ctl_scale(ctl_scale),
    .ctl_done(ctl_done),
    .image_start(image_start),
    .image_done(image_done),
    .busy(busy),
    .done_toggle(done_toggle),
    .abort_toggle(abort_toggle),
    .angle_toggle(angle_toggle),
    .begin_toggle(begin_toggle)
  );

  // Image reader
  mig_image_reader u_image_reader (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .halt(~core_flag_n),
    .start(image_start),
    .done(image_done),
    .rd_valid(img_req_valid),
    .rd_slice(img_req_slice),
    .rd_bank(img_req_bank),
    .rd_addr(img_req_addr),
    .rsp_valid(img_rsp_valid),
    .rsp_data(img_rsp_data),
    .img_valid(img_valid),
    .img_ready(img_ready),
    .img_data(img_data),
    .img_last(img_last)
  );

  // Crossbar, clocked only while a frame runs
  mig_crossbar u_crossbar (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .clock_enable(ctl_run),
    .scan_en(scan_en),
    .xm_req_valid(xm_req_valid),
    .xm_req_slice(xm_req_slice),
    .xm_req_bank(xm_req_bank),
    .xm_req_addr(xm_req_addr),
    .xm_rsp_valid(xm_rsp_valid),
    .xm_rsp_data(xm_rsp_data),
    .wr_valid(wr_valid),
    .wr_slice(wr_slice),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .img_req_valid(img_req_valid),
    .img_req_slice(img_req_slice),
    .img_req_bank(img_req_bank),
    .img_req_addr(img_req_addr),
    .img_rsp_valid(img_rsp_valid),
    .img_rsp_data(img_rsp_data),
    .xs_req_valid(xs_req_valid),
    .xs_req_write(xs_req_write),
    .xs_req_bank(xs_req_bank),
    .xs_req_addr(xs_req_addr),
    .xs_req_data(xs_req_data),
    .xs_rsp_valid(xs_rsp_valid),
    .xs_rsp_data(xs_rsp_data)
  );

  // Register file
  mig_axi_regs u_axi_regs (
    .clk(clk_axi_domain),
    .clear_n(axi_clear_n),
    .port_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_irq(irq_flag),
    .ctrl_enable(ctrl_enable),
    .ctrl_angles(ctrl_angles),
    .scale(scale),
    .angle_index(angle_index),
    .angle_stolt(angle_stolt),
    .angle_phase(angle_phase),
    .core_flag_n(core_flag_axi_n),
    .core_busy(busy),
    .done_toggle(done_toggle),
    .abort_toggle(abort_toggle),
    .angle_toggle(angle_toggle),
    .begin_toggle(begin_toggle)
  );

  // Hold the interrupt low while the register port is in reset.
  // Its flop sees no clk_axi_int edge while the divider is held through a joint
  // reset, and the port reset register is cleared through the hold. Both are
  // launched on clk_axi_int, so the pin keeps an ordinary clk_axi_int path.
  assign axi_irq = irq_flag & axi_rst_n;

  // Slices
  mig_slice u_slice0 (
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .slice_id(2'd0),
    .ctl_run(ctl_run),
    .ctl_valid(ctl_valid),
    .ctl_op(ctl_op),
    .ctl_first(ctl_first),
    .ctl_array(ctl_array),
    .ctl_coef_a(ctl_coef_a),
    .ctl_coef_b(ctl_coef_b),
    .ctl_phase0(ctl_phase0),
    .ctl_phase_step(ctl_phase_step),
    .ctl_scale(ctl_scale),
    .ctl_done(ctl_done[0]),
    .xm_req_valid(xm_req_valid[0]),
    .xm_req_slice(xm_req_slice[1:0]),
    .xm_req_bank(xm_req_bank[1:0]),
    .xm_req_addr(xm_req_addr[8:0]),
    .xm_rsp_valid(xm_rsp_valid[0]),
    .xm_rsp_data(xm_rsp_data[63:0]),
    .xs_req_valid(xs_req_valid[0]),
    .xs_req_write(xs_req_write[0]),
    .xs_req_bank(xs_req_bank[1:0]),
    .xs_req_addr(xs_req_addr[8:0]),
    .xs_req_data(xs_req_data[63:0]),
    .xs_rsp_valid(xs_rsp_valid[0]),
    .xs_rsp_data(xs_rsp_data[63:0])
  );

  mig_slice u_slice1 (
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .slice_id(2'd1),
    .ctl_run(ctl_run),
    .ctl_valid(ctl_valid),
    .ctl_op(ctl_op),
    .ctl_first(ctl_first),
    .ctl_array(ctl_array),
    .ctl_coef_a(ctl_coef_a),
    .ctl_coef_b(ctl_coef_b),
    .ctl_phase0(ctl_phase0),
    .ctl_phase_step(ctl_phase_step),
    .ctl_scale(ctl_scale),
    .ctl_done(ctl_done[1]),
    .xm_req_valid(xm_req_valid[1]),
    .xm_req_slice(xm_req_slice[3:2]),
    .xm_req_bank(xm_req_bank[3:2]),
    .xm_req_addr(xm_req_addr[17:9]),
    .xm_rsp_valid(xm_rsp_valid[1]),
    .xm_rsp_data(xm_rsp_data[127:64]),
    .xs_req_valid(xs_req_valid[1]),
    .xs_req_write(xs_req_write[1]),
    .xs_req_bank(xs_req_bank[3:2]),
    .xs_req_addr(xs_req_addr[17:9]),
    .xs_req_data(xs_req_data[127:64]),
    .xs_rsp_valid(xs_rsp_valid[1]),
    .xs_rsp_data(xs_rsp_data[127:64])
  );

  mig_slice u_slice2 (
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .slice_id(2'd2),
    .ctl_run(ctl_run),
    .ctl_valid(ctl_valid),
    .ctl_op(ctl_op),
    .ctl_first(ctl_first),
    .ctl_array(ctl_array),
    .ctl_coef_a(ctl_coef_a),
    .ctl_coef_b(ctl_coef_b),
    .ctl_phase0(ctl_phase0),
    .ctl_phase_step(ctl_phase_step),
    .ctl_scale(ctl_scale),
    .ctl_done(ctl_done[2]),
    .xm_req_valid(xm_req_valid[2]),
    .xm_req_slice(xm_req_slice[5:4]),
    .xm_req_bank(xm_req_bank[5:4]),
    .xm_req_addr(xm_req_addr[26:18]),
    .xm_rsp_valid(xm_rsp_valid[2]),
    .xm_rsp_data(xm_rsp_data[191:128]),
    .xs_req_valid(xs_req_valid[2]),
    .xs_req_write(xs_req_write[2]),
    .xs_req_bank(xs_req_bank[5:4]),
    .xs_req_addr(xs_req_addr[26:18]),
    .xs_req_data(xs_req_data[191:128]),
    .xs_rsp_valid(xs_rsp_valid[2]),
    .xs_rsp_data(xs_rsp_data[191:128])
  );

  mig_slice u_slice3 (
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .slice_id(2'd3),
    .ctl_run(ctl_run),
    .ctl_valid(ctl_valid),
    .ctl_op(ctl_op),
    .ctl_first(ctl_first),
    .ctl_array(ctl_array),
    .ctl_coef_a(ctl_coef_a),
    .ctl_coef_b(ctl_coef_b),
    .ctl_phase0(ctl_phase0),
    .ctl_phase_step(ctl_phase_step),
    .ctl_scale(ctl_scale),
    .ctl_done(ctl_done[3]),
    .xm_req_valid(xm_req_valid[3]),
    .xm_req_slice(xm_req_slice[7:6]),
    .xm_req_bank(xm_req_bank[7:6]),
    .xm_req_addr(xm_req_addr[35:27]),
    .xm_rsp_valid(xm_rsp_valid[3]),
    .xm_rsp_data(xm_rsp_data[255:192]),
    .xs_req_valid(xs_req_valid[3]),
    .xs_req_write(xs_req_write[3]),
    .xs_req_bank(xs_req_bank[7:6]),
    .xs_req_addr(xs_req_addr[35:27]),
    .xs_req_data(xs_req_data[255:192]),
    .xs_rsp_valid(xs_rsp_valid[3]),
    .xs_rsp_data(xs_rsp_data[255:192])
  );

  // Top chains are stitched in the layout
  assign scan_out[19:16] = 4'd0;

endmodule
