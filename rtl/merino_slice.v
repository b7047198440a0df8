module merino_slice #(
  parameter CANDIDATES = 7
) (
  input clk,
  input rst_n,
  input req_valid,
  output req_ready,
  input [55:0] req_data,
  output rsp_valid,
  output [23:0] rsp_data,
  input cfg_bubble,
  input cfg_write,
  input [3:0] cfg_target,
  input [8:0] cfg_addr,
  input [127:0] cfg_data,
  input scan_en,
  input [1:0] scan_in,
  output [1:0] scan_out
);
  localparam PAYLOAD_WIDTH = 23;

  // ready falls one edge before the logic enters reset, so no transfer completes on the reset edge.
  // A bubble sampled while the slice is in reset belongs to a word that reset discards, so it
  // must not hold ready low in the first cycle after a single-edge reset.
  reg ready;
  reg reset_n;

  always @(posedge clk) begin
    ready <= rst_n & ~(cfg_bubble & reset_n);
    reset_n <= rst_n;
  end

  assign req_ready = ready;

  // configuration bus
  wire association_select;
  wire [7:0] level_select;
  wire propagation_select;
  wire [1:0] result_select;
  wire [7:0] commit_group;
  wire [7:0] write_address;
  wire [127:0] write_data;
  wire [63:0] channel1_data;
  wire [127:0] channel2_data;

  merino_config u_config (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .cfg_write(cfg_write),
    .cfg_target(cfg_target),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .association_select(association_select),
    .level_select(level_select),
    .propagation_select(propagation_select),
    .result_select(result_select),
    .commit_group(commit_group),
    .write_address(write_address),
    .write_data(write_data)
  );

  // each channel takes every payload on the falling edge after it is registered, beside the macros it feeds
  merino_write_channel #(
    .WIDTH(64)
  ) u_channel1 (
    .clk(clk),
    .enable(cfg_write),
    .scan_en(scan_en),
    .in_data(write_data[63:0]),
    .out_data(channel1_data)
  );

  merino_write_channel #(
    .WIDTH(128)
  ) u_channel2 (
    .clk(clk),
    .enable(cfg_write),
    .scan_en(scan_en),
    .in_data(write_data),
    .out_data(channel2_data)
  );

  // request, association map and root
  wire root_valid;
  wire root_walk;
  wire [7:0] root_index;
  wire [31:0] root_dest;
  wire [15:0] root_tag;
  wire [6:0] root_table;

  merino_root u_root (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .accept(req_valid & ready),
    .request(req_data),
    .write_select(association_select),
    .write_address(write_address[5:0]),
    .write_data(channel1_data[20:0]),
    .commit_group(commit_group),
    .commit_member(write_address[3:0]),
    .commit_epoch(write_address[7]),
    .out_valid(root_valid),
    .out_walk(root_walk),
    .out_root(root_index),
    .out_dest(root_dest),
    .out_tag(root_tag),
    .out_table(root_table)
  );


  // level 0
  wire level0_valid;
  wire level0_walk;
  wire [7:0] level0_node_base;
  wire [3:0] level0_node_offset;
  wire level0_match_new;
  wire [8:0] level0_match_base;
  wire [4:0] level0_match_offset;
  wire level0_match_old_valid;
  wire [8:0] level0_match_old;
  wire [27:0] level0_dest;
  wire [7:0] level0_order;
  wire [PAYLOAD_WIDTH-1:0] level0_payload;

  merino_level #(
    .LEVEL(0),
    .PAYLOAD_WIDTH(PAYLOAD_WIDTH)
  ) u_level0 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write_select(level_select[0]),
    .write_address(write_address),
    .write_data(channel1_data),
    .in_valid(root_valid),
    .in_walk(root_walk),
    .in_node_base(root_index),
    .in_node_offset(4'd0),
    .in_match_new(1'b0),
    .in_match_base(9'd0),
    .in_match_offset(5'd0),
    .in_match_old_valid(1'b0),
    .in_match_old(9'd0),
    .in_dest(root_dest),
    .in_order(8'd0),
    .in_payload({root_tag, root_table}),
    .out_valid(level0_valid),
    .out_walk(level0_walk),
    .out_node_base(level0_node_base),
    .out_node_offset(level0_node_offset),
    .out_match_new(level0_match_new),
    .out_match_base(level0_match_base),
    .out_match_offset(level0_match_offset),
    .out_match_old_valid(level0_match_old_valid),
    .out_match_old(level0_match_old),
    .out_dest(level0_dest),
    .out_order(level0_order),
    .out_payload(level0_payload)
  );

  // level 1
  wire level1_valid;
  wire level1_walk;
  wire [7:0] level1_node_base;
  wire [3:0] level1_node_offset;
  wire level1_match_new;
  wire [8:0] level1_match_base;
  wire [4:0] level1_match_offset;
  wire level1_match_old_valid;
  wire [8:0] level1_match_old;
  wire [23:0] level1_dest;
  wire [7:0] level1_order;
  wire [PAYLOAD_WIDTH-1:0] level1_payload;

  merino_level #(
    .LEVEL(1),
    .PAYLOAD_WIDTH(PAYLOAD_WIDTH)
  ) u_level1 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write_select(level_select[1]),
    .write_address(write_address),
    .write_data(channel1_data),
    .in_valid(level0_valid),
    .in_walk(level0_walk),
    .in_node_base(level0_node_base),
    .in_node_offset(level0_node_offset),
    .in_match_new(level0_match_new),
    .in_match_base(level0_match_base),
    .in_match_offset(level0_match_offset),
    .in_match_old_valid(level0_match_old_valid),
    .in_match_old(level0_match_old),
    .in_dest(level0_dest),
    .in_order(level0_order),
    .in_payload(level0_payload),
    .out_valid(level1_valid),
    .out_walk(level1_walk),
    .out_node_base(level1_node_base),
    .out_node_offset(level1_node_offset),
    .out_match_new(level1_match_new),
    .out_match_base(level1_match_base),
    .out_match_offset(level1_match_offset),
    .out_match_old_valid(level1_match_old_valid),
    .out_match_old(level1_match_old),
    .out_dest(level1_dest),
    .out_order(level1_order),
    .out_payload(level1_payload)
  );

  // level 2
  wire level2_valid;
  wire level2_walk;
  wire [7:0] level2_node_base;
  wire [3:0] level2_node_offset;
  wire level2_match_new;
  wire [8:0] level2_match_base;
  wire [4:0] level2_match_offset;
  wire level2_match_old_valid;
  wire [8:0] level2_match_old;
  wire [19:0] level2_dest;
  wire [7:0] level2_order;
  wire [PAYLOAD_WIDTH-1:0] level2_payload;

  merino_level #(
    .LEVEL(2),
    .PAYLOAD_WIDTH(PAYLOAD_WIDTH)
  ) u_level2 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write_select(level_select[2]),
    .write_address(write_address),
    .write_data(channel1_data),
    .in_valid(level1_valid),
    .in_walk(level1_walk),
    .in_node_base(level1_node_base),
    .in_node_offset(level1_node_offset),
    .in_match_new(level1_match_new),
    .in_match_base(level1_match_base),
    .in_match_offset(level1_match_offset),
    .in_match_old_valid(level1_match_old_valid),
    .in_match_old(level1_match_old),
    .in_dest(level1_dest),
    .in_order(level1_order),
    .in_payload(level1_payload),
    .out_valid(level2_valid),
    .out_walk(level2_walk),
    .out_node_base(level2_node_base),
    .out_node_offset(level2_node_offset),
    .out_match_new(level2_match_new),
    .out_match_base(level2_match_base),
    .out_match_offset(level2_match_offset),
    .out_match_old_valid(level2_match_old_valid),
    .out_match_old(level2_match_old),
    .out_dest(level2_dest),
    .out_order(level2_order),
    .out_payload(level2_payload)
  );

  // level 3
  wire level3_valid;
  wire level3_walk;
  wire [7:0] level3_node_base;
  wire [3:0] level3_node_offset;
  wire level3_match_new;
  wire [8:0] level3_match_base;
  wire [4:0] level3_match_offset;
  wire level3_match_old_valid;
  wire [8:0] level3_match_old;
  wire [15:0] level3_dest;
  wire [7:0] level3_order;
  wire [PAYLOAD_WIDTH-1:0] level3_payload;

  merino_level #(
    .LEVEL(3),
    .PAYLOAD_WIDTH(PAYLOAD_WIDTH)
  ) u_level3 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write_select(level_select[3]),
    .write_address(write_address),
    .write_data(channel1_data),
    .in_valid(level2_valid),
    .in_walk(level2_walk),
    .in_node_base(level2_node_base),
    .in_node_offset(level2_node_offset),
    .in_match_new(level2_match_new),
    .in_match_base(level2_match_base),
    .in_match_offset(level2_match_offset),
    .in_match_old_valid(level2_match_old_valid),
    .in_match_old(level2_match_old),
    .in_dest(level2_dest),
    .in_order(level2_order),
    .in_payload(level2_payload),
    .out_valid(level3_valid),
    .out_walk(level3_walk),
    .out_node_base(level3_node_base),
    .out_node_offset(level3_node_offset),
    .out_match_new(level3_match_new),
    .out_match_base(level3_match_base),
    .out_match_offset(level3_match_offset),
    .out_match_old_valid(level3_match_old_valid),
    .out_match_old(level3_match_old),
    .out_dest(level3_dest),
    .out_order(level3_order),
    .out_payload(level3_payload)
  );

  // level 4
  wire level4_valid;
  wire level4_walk;
  wire [7:0] level4_node_base;
  wire [3:0] level4_node_offset;
  wire level4_match_new;
  wire [8:0] level4_match_base;
  wire [4:0] level4_match_offset;
  wire level4_match_old_valid;
  wire [8:0] level4_match_old;
  wire [11:0] level4_dest;
  wire [7:0] level4_order;
  wire [PAYLOAD_WIDTH-1:0] level4_payload;

  merino_level #(
    .LEVEL(4),
    .PAYLOAD_WIDTH(PAYLOAD_WIDTH)
  ) u_level4 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write_select(level_select[4]),
    .write_address(write_address),
    .write_data(channel1_data),
    .in_valid(level3_valid),
    .in_walk(level3_walk),
    .in_node_base(level3_node_base),
    .in_node_offset(level3_node_offset),
    .in_match_new(level3_match_new),
    .in_match_base(level3_match_base),
    .in_match_offset(level3_match_offset),
    .in_match_old_valid(level3_match_old_valid),
    .in_match_old(level3_match_old),
    .in_dest(level3_dest),
    .in_order(level3_order),
    .in_payload(level3_payload),
    .out_valid(level4_valid),
    .out_walk(level4_walk),
    .out_node_base(level4_node_base),
    .out_node_offset(level4_node_offset),
    .out_match_new(level4_match_new),
    .out_match_base(level4_match_base),
    .out_match_offset(level4_match_offset),
    .out_match_old_valid(level4_match_old_valid),
    .out_match_old(level4_match_old),
    .out_dest(level4_dest),
    .out_order(level4_order),
    .out_payload(level4_payload)
  );

  // level 5
  wire level5_valid;
  wire level5_walk;
  wire [7:0] level5_node_base;
  wire [3:0] level5_node_offset;
  wire level5_match_new;
  wire [8:0] level5_match_base;
  wire [4:0] level5_match_offset;
  wire level5_match_old_valid;
  wire [8:0] level5_match_old;
  wire [7:0] level5_dest;
  wire [7:0] level5_order;
  wire [PAYLOAD_WIDTH-1:0] level5_payload;

  merino_level #(
    .LEVEL(5),
    .PAYLOAD_WIDTH(PAYLOAD_WIDTH)
  ) u_level5 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write_select(level_select[5]),
    .write_address(write_address),
    .write_data(channel1_data),
    .in_valid(level4_valid),
    .in_walk(level4_walk),
    .in_node_base(level4_node_base),
    .in_node_offset(level4_node_offset),
    .in_match_new(level4_match_new),
    .in_match_base(level4_match_base),
    .in_match_offset(level4_match_offset),
    .in_match_old_valid(level4_match_old_valid),
    .in_match_old(level4_match_old),
    .in_dest(level4_dest),
    .in_order(level4_order),
    .in_payload(level4_payload),
    .out_valid(level5_valid),
    .out_walk(level5_walk),
    .out_node_base(level5_node_base),
    .out_node_offset(level5_node_offset),
    .out_match_new(level5_match_new),
    .out_match_base(level5_match_base),
    .out_match_offset(level5_match_offset),
    .out_match_old_valid(level5_match_old_valid),
    .out_match_old(level5_match_old),
    .out_dest(level5_dest),
    .out_order(level5_order),
    .out_payload(level5_payload)
  );

  // level 6
  wire level6_valid;
  wire level6_walk;
  wire [7:0] level6_node_base;
  wire [3:0] level6_node_offset;
  wire level6_match_new;
  wire [8:0] level6_match_base;
  wire [4:0] level6_match_offset;
  wire level6_match_old_valid;
  wire [8:0] level6_match_old;
  wire [3:0] level6_dest;
  wire [7:0] level6_order;
  wire [PAYLOAD_WIDTH-1:0] level6_payload;

  merino_level #(
    .LEVEL(6),
    .PAYLOAD_WIDTH(PAYLOAD_WIDTH)
  ) u_level6 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write_select(level_select[6]),
    .write_address(write_address),
    .write_data(channel2_data[63:0]),
    .in_valid(level5_valid),
    .in_walk(level5_walk),
    .in_node_base(level5_node_base),
    .in_node_offset(level5_node_offset),
    .in_match_new(level5_match_new),
    .in_match_base(level5_match_base),
    .in_match_offset(level5_match_offset),
    .in_match_old_valid(level5_match_old_valid),
    .in_match_old(level5_match_old),
    .in_dest(level5_dest),
    .in_order(level5_order),
    .in_payload(level5_payload),
    .out_valid(level6_valid),
    .out_walk(level6_walk),
    .out_node_base(level6_node_base),
    .out_node_offset(level6_node_offset),
    .out_match_new(level6_match_new),
    .out_match_base(level6_match_base),
    .out_match_offset(level6_match_offset),
    .out_match_old_valid(level6_match_old_valid),
    .out_match_old(level6_match_old),
    .out_dest(level6_dest),
    .out_order(level6_order),
    .out_payload(level6_payload)
  );

  // level 7
  wire level7_valid;
  wire level7_walk_unused;
  wire [7:0] level7_node_base_unused;
  wire [3:0] level7_node_offset_unused;
  wire level7_match_new;
  wire [8:0] level7_match_base;
  wire [4:0] level7_match_offset;
  wire level7_match_old_valid;
  wire [8:0] level7_match_old;
  wire level7_dest_unused;
  wire [7:0] level7_order;
  wire [PAYLOAD_WIDTH-1:0] level7_payload;

  merino_level #(
    .LEVEL(7),
    .PAYLOAD_WIDTH(PAYLOAD_WIDTH)
  ) u_level7 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write_select(level_select[7]),
    .write_address(write_address),
    .write_data(channel2_data[63:0]),
    .in_valid(level6_valid),
    .in_walk(level6_walk),
    .in_node_base(level6_node_base),
    .in_node_offset(level6_node_offset),
    .in_match_new(level6_match_new),
    .in_match_base(level6_match_base),
    .in_match_offset(level6_match_offset),
    .in_match_old_valid(level6_match_old_valid),
    .in_match_old(level6_match_old),
    .in_dest(level6_dest),
    .in_order(level6_order),
    .in_payload(level6_payload),
    .out_valid(level7_valid),
    .out_walk(level7_walk_unused),
    .out_node_base(level7_node_base_unused),
    .out_node_offset(level7_node_offset_unused),
    .out_match_new(level7_match_new),
    .out_match_base(level7_match_base),
    .out_match_offset(level7_match_offset),
    .out_match_old_valid(level7_match_old_valid),
    .out_match_old(level7_match_old),
    .out_dest(level7_dest_unused),
    .out_order(level7_order),
    .out_payload(level7_payload)
  );

  // result memories and propagation map
  wire fetch_valid;
  wire fetch_match;
  wire [7:0] fetch_order;
  wire [15:0] fetch_tag;
  wire [127:0] result_word;
  wire [63:0] propagation_word;

  merino_result u_result (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .propagation_select(propagation_select),
    .result_select(result_select),
    .write_address(write_address),
    .write_data(channel2_data),
    .in_valid(level7_valid),
    .in_match_new(level7_match_new),
    .in_match_base(level7_match_base),
    .in_match_offset(level7_match_offset),
    .in_match_old_valid(level7_match_old_valid),
    .in_match_old(level7_match_old),
    .in_order(level7_order),
    .in_tag(level7_payload[22:7]),
    .in_table(level7_payload[6:0]),
    .out_valid(fetch_valid),
    .out_match(fetch_match),
    .out_order(fetch_order),
    .out_tag(fetch_tag),
    .result_word(result_word),
    .propagation_word(propagation_word)
  );

  // selection
  wire winner_valid;
  wire [15:0] winner_tag;
  wire winner_found;
  wire winner_drop;
  wire [5:0] winner_attachment;

  merino_select #(
    .CANDIDATES(CANDIDATES)
  ) u_select (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .in_valid(fetch_valid),
    .in_match(fetch_match),
    .in_order(fetch_order),
    .in_tag(fetch_tag),
    .result_word(result_word),
    .propagation_word(propagation_word),
    .out_valid(winner_valid),
    .out_tag(winner_tag),
    .out_found(winner_found),
    .out_drop(winner_drop),
    .out_attachment(winner_attachment)
  );

  // response
  reg response_valid;
  reg [23:0] response;
  wire response_clock;

  merino_clock_gate u_response_gate (
    .clk(clk),
    .enable(winner_valid),
    .test_enable(scan_en),
    .gated_clk(response_clock)
  );

  always @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= winner_valid;
    end
  end

  always @(posedge response_clock) begin
    response[23:8] <= winner_tag;
    response[7:6] <= winner_found ? {1'b0, winner_drop} : 2'd2;
    response[5:0] <= (winner_found & ~winner_drop) ? winner_attachment : 6'd0;
  end

  assign rsp_valid = response_valid;
  assign rsp_data = response;

  // scan chains are stitched after placement
  wire [1:0] scan_unused = scan_in;

  assign scan_out = 2'b00;
endmodule
