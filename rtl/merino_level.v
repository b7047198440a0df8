module merino_level #(
  parameter LEVEL = 0,
  parameter PAYLOAD_WIDTH = 23,
  parameter DEST_WIDTH = 32 - 4 * LEVEL,
  parameter OUT_DEST_WIDTH = (LEVEL == 7) ? 1 : 28 - 4 * LEVEL,
  parameter OFFSET_WIDTH = (LEVEL == 7) ? 5 : 4
) (
  input clk,
  input reset_n,
  input scan_en,

  input write_select,
  input [7:0] write_address,
  input [63:0] write_data,

  input in_valid,
  input in_walk,
  input [7:0] in_node_base,
  input [3:0] in_node_offset,
  input in_match_new,
  input [8:0] in_match_base,
  input [4:0] in_match_offset,
  input in_match_old_valid,
  input [8:0] in_match_old,
  input [DEST_WIDTH-1:0] in_dest,
  input [7:0] in_order,
  input [PAYLOAD_WIDTH-1:0] in_payload,

  output reg out_valid,
  output out_walk,
  output [7:0] out_node_base,
  output [3:0] out_node_offset,
  output out_match_new,
  output [8:0] out_match_base,
  output [4:0] out_match_offset,
  output out_match_old_valid,
  output [8:0] out_match_old,
  output [OUT_DEST_WIDTH-1:0] out_dest,
  output [7:0] out_order,
  output [PAYLOAD_WIDTH-1:0] out_payload
);
  // second cycle of the previous hop
  wire [7:0] node_address = in_node_base + {4'd0, in_node_offset};
  wire read_enable = in_valid & in_walk;

  // node memory
  wire [63:0] node;

  merino_sram_256x64 u_memory (
    .clk(clk),
    .chip_enable(write_select | read_enable),
    .write_enable(write_select),
    .address(write_select ? write_address : node_address),
    .write_data(write_data),
    .read_data(node)
  );

  // read stage
  reg read_valid;
  reg read_walk;
  reg [DEST_WIDTH-1:0] read_dest;
  reg [PAYLOAD_WIDTH-1:0] read_payload;
  wire read_clock;

  merino_clock_gate u_read_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  always @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= in_valid;
    end
  end

  always @(posedge read_clock) begin
    read_walk <= in_walk;
    read_dest <= in_dest;
    read_payload <= in_payload;
  end

  // node stage
  wire [3:0] stride = read_dest[DEST_WIDTH-1 -: 4];
  wire internal_hit;
  wire [OFFSET_WIDTH-1:0] internal_offset;
  reg node_match_new;
  reg [8:0] node_result_base;
  reg [OFFSET_WIDTH-1:0] node_result_offset;
  reg [7:0] node_order;
  reg [PAYLOAD_WIDTH-1:0] node_payload;
  wire node_clock;

  merino_clock_gate u_node_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clk(node_clock)
  );

  always @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= read_valid;
    end
  end

  always @(posedge node_clock) begin
    node_match_new <= read_walk & internal_hit;
    node_result_base <= node[47:39];
    node_result_offset <= internal_offset;
    node_payload <= read_payload;
  end

  // the root has no shallower match and carries the table's origin order
  generate
    if (LEVEL == 0) begin : g_root
      wire [32:0] root_unused = {in_order, in_match_new, in_match_base, in_match_offset, in_match_old_valid, in_match_old};

      always @(posedge node_clock) begin
        node_order <= node[55:48];
      end

      assign out_match_old_valid = 1'b0;
      assign out_match_old = 9'd0;
    end else begin : g_carry
      wire [8:0] match_index = in_match_new ? in_match_base + {4'd0, in_match_offset} : in_match_old;
      reg [7:0] read_order;
      reg read_match_valid;
      reg [8:0] read_match;
      reg node_match_old_valid;
      reg [8:0] node_match_old;

      always @(posedge read_clock) begin
        read_order <= in_order;
        read_match_valid <= in_match_new | in_match_old_valid;
        read_match <= match_index;
      end

      always @(posedge node_clock) begin
        node_order <= read_order;
        node_match_old_valid <= read_match_valid;
        node_match_old <= read_match;
      end

      assign out_match_old_valid = node_match_old_valid;
      assign out_match_old = node_match_old;
    end
  endgenerate

  // internal match, and the external bitmap with the child of levels 0 to 6
  generate
    if (LEVEL == 7) begin : g_last
      wire [23:0] reserved_unused = {node[63:48], node[38:31]};

      merino_internal_match #(
        .MAX_LENGTH(4)
      ) u_internal (
        .bitmap(node[30:0]),
        .stride(stride),
        .hit(internal_hit),
        .offset(internal_offset)
      );

      assign out_walk = 1'b0;
      assign out_node_base = 8'd0;
      assign out_node_offset = 4'd0;
      assign out_dest = 1'b0;
      assign out_match_offset = node_result_offset;
    end else begin : g_inner
      wire [14:0] below_stride;
      wire [15:0] external = node[15:0];
      wire external_hit = external[stride];
      wire [3:0] child_offset;
      reg node_walk;
      reg [7:0] node_child_base;
      reg [3:0] node_child_offset;
      reg [DEST_WIDTH-5:0] node_dest;

      if (LEVEL == 0) begin : g_reserved_root
        wire [7:0] reserved_unused = node[63:56];
      end else begin : g_reserved
        wire [15:0] reserved_unused = node[63:48];
      end

      genvar position;
      for (position = 0; position < 15; position = position + 1) begin : g_below
        assign below_stride[position] = (stride > position);
      end

      merino_popcount #(
        .WIDTH(15),
        .COUNT_WIDTH(4)
      ) u_external (
        .bits(external[14:0] & below_stride),
        .count(child_offset)
      );

      merino_internal_match #(
        .MAX_LENGTH(3)
      ) u_internal (
        .bitmap(node[30:16]),
        .stride(stride),
        .hit(internal_hit),
        .offset(internal_offset)
      );

      always @(posedge node_clock) begin
        node_walk <= read_walk & external_hit;
        node_child_base <= node[38:31];
        node_child_offset <= child_offset;
        node_dest <= read_dest[DEST_WIDTH-5:0];
      end

      assign out_walk = node_walk;
      assign out_node_base = node_child_base;
      assign out_node_offset = node_child_offset;
      assign out_dest = node_dest;
      assign out_match_offset = {1'b0, node_result_offset};
    end
  endgenerate

  assign out_match_new = node_match_new;
  assign out_match_base = node_result_base;
  assign out_order = node_order;
  assign out_payload = node_payload;
endmodule
