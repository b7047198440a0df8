module merino_top (
  input clk,
  input rst_n,
  input [7:0] req_valid,
  output [7:0] req_ready,
  input [447:0] req_data,
  output [7:0] rsp_valid,
  output [191:0] rsp_data,
  input scan_en,
  input [17:0] scan_in,
  output [17:0] scan_out
);

  localparam OPCODE_BEAT = 2'd1;

  // reset distribution
  wire synchronized_rst_n;
  reg slice_rst_n;
  reg control_rst_n;

  merino_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_sync_n(synchronized_rst_n)
  );

  // the second register puts the top's control logic into reset at the
  // same edge as the slices' own reset registers
  always @(posedge clk) begin
    slice_rst_n <= synchronized_rst_n;
    control_rst_n <= slice_rst_n;
  end

  // pipeline 0 split
  wire guard;
  wire slice0_ready;
  wire beat = req_data[55:54] == OPCODE_BEAT;
  wire slice0_valid = req_valid[0] && guard && !beat;
  wire beat_accept = req_valid[0] && req_ready[0] && beat;

  assign req_ready[0] = slice0_ready && guard;

  // configuration
  wire item_valid;
  wire [3:0] item_target;
  wire [8:0] item_address;
  wire [127:0] staging;

  merino_parser u_parser (
    .clk(clk),
    .rst_n(control_rst_n),
    .scan_en(scan_en),
    .beat_accept(beat_accept),
    .beat_command(req_data[53:52]),
    .beat_target(req_data[51:48]),
    .beat_address(req_data[47:39]),
    .beat_chunk(req_data[38:37]),
    .beat_data(req_data[31:0]),
    .item_valid(item_valid),
    .item_target(item_target),
    .item_address(item_address),
    .staging(staging)
  );

  wire cfg_bubble;
  wire cfg_write;
  wire [3:0] cfg_target;
  wire [8:0] cfg_addr;
  wire [127:0] cfg_data;

  merino_write_sched u_write_sched (
    .clk(clk),
    .rst_n(control_rst_n),
    .scan_en(scan_en),
    .item_valid(item_valid),
    .item_target(item_target),
    .item_address(item_address),
    .item_data(staging),
    .guard(guard),
    .cfg_bubble(cfg_bubble),
    .cfg_write(cfg_write),
    .cfg_target(cfg_target),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data)
  );

  // slices
  merino_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n),
    .req_valid(slice0_valid),
    .req_ready(slice0_ready),
    .req_data(req_data[55:0]),
    .rsp_valid(rsp_valid[0]),
    .rsp_data(rsp_data[23:0]),
    .cfg_bubble(cfg_bubble),
    .cfg_write(cfg_write),
    .cfg_target(cfg_target),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );

  merino_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n),
    .req_valid(req_valid[1]),
    .req_ready(req_ready[1]),
    .req_data(req_data[111:56]),
    .rsp_valid(rsp_valid[1]),
    .rsp_data(rsp_data[47:24]),
    .cfg_bubble(cfg_bubble),
    .cfg_write(cfg_write),
    .cfg_target(cfg_target),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  merino_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n),
    .req_valid(req_valid[2]),
    .req_ready(req_ready[2]),
    .req_data(req_data[167:112]),
    .rsp_valid(rsp_valid[2]),
    .rsp_data(rsp_data[71:48]),
    .cfg_bubble(cfg_bubble),
    .cfg_write(cfg_write),
    .cfg_target(cfg_target),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  merino_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n),
    .req_valid(req_valid[3]),
    .req_ready(req_ready[3]),
    .req_data(req_data[223:168]),
    .rsp_valid(rsp_valid[3]),
    .rsp_data(rsp_data[95:72]),
    .cfg_bubble(cfg_bubble),
    .cfg_write(cfg_write),
    .cfg_target(cfg_target),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  merino_slice u_slice4 (
    .clk(clk),
    .rst_n(slice_rst_n),
    .req_valid(req_valid[4]),
    .req_ready(req_ready[4]),
    .req_data(req_data[279:224]),
    .rsp_valid(rsp_valid[4]),
    .rsp_data(rsp_data[119:96]),
    .cfg_bubble(cfg_bubble),
    .cfg_write(cfg_write),
    .cfg_target(cfg_target),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8])
  );

  merino_slice u_slice5 (
    .clk(clk),
    .rst_n(slice_rst_n),
    .req_valid(req_valid[5]),
    .req_ready(req_ready[5]),
    .req_data(req_data[335:280]),
    .rsp_valid(rsp_valid[5]),
    .rsp_data(rsp_data[143:120]),
    .cfg_bubble(cfg_bubble),
    .cfg_write(cfg_write),
    .cfg_target(cfg_target),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(scan_out[11:10])
  );

  merino_slice u_slice6 (
    .clk(clk),
    .rst_n(slice_rst_n),
    .req_valid(req_valid[6]),
    .req_ready(req_ready[6]),
    .req_data(req_data[391:336]),
    .rsp_valid(rsp_valid[6]),
    .rsp_data(rsp_data[167:144]),
    .cfg_bubble(cfg_bubble),
    .cfg_write(cfg_write),
    .cfg_target(cfg_target),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(scan_out[13:12])
  );

  merino_slice u_slice7 (
    .clk(clk),
    .rst_n(slice_rst_n),
    .req_valid(req_valid[7]),
    .req_ready(req_ready[7]),
    .req_data(req_data[447:392]),
    .rsp_valid(rsp_valid[7]),
    .rsp_data(rsp_data[191:168]),
    .cfg_bubble(cfg_bubble),
    .cfg_write(cfg_write),
    .cfg_target(cfg_target),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(scan_out[15:14])
  );

  // top chains, stitched after placement
  wire [1:0] scan_unused = scan_in[17:16];

  assign scan_out[17:16] = 2'b00;

endmodule
