module merino_root (
  input clk,
  input reset_n,
  input scan_en,

  input accept,
  input [55:0] request,

  input write_select,
  input [5:0] write_address,
  input [20:0] write_data,

  input [7:0] commit_group,
  input [3:0] commit_member,
  input commit_epoch,

  output reg out_valid,
  output out_walk,
  output [7:0] out_root,
  output [31:0] out_dest,
  output [15:0] out_tag,
  output [6:0] out_table
);
  // request stage
  reg request_valid;
  reg [1:0] request_opcode;
  reg [15:0] request_tag;
  reg [5:0] request_source;
  reg [31:0] request_dest;
  wire request_clock;

  merino_clock_gate u_request_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(request_clock)
  );

  always @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= accept;
    end
  end

  always @(posedge request_clock) begin
    request_opcode <= request[55:54];
    request_tag <= request[53:38];
    request_source <= request[37:32];
    request_dest <= request[31:0];
  end

  // association map, read only for a lookup
  wire request_lookup = (request_opcode == 2'd0);
  wire [20:0] association;

  merino_sram_64x21 u_association (
    .clk(clk),
    .chip_enable(write_select | (request_valid & request_lookup)),
    .write_enable(write_select),
    .address(write_select ? write_address : request_source),
    .write_data(write_data),
    .read_data(association)
  );

  // association stage
  reg lookup_valid;
  reg lookup;
  reg [15:0] lookup_tag;
  reg [31:0] lookup_dest;
  wire lookup_clock;

  merino_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(request_valid),
    .test_enable(scan_en),
    .gated_clk(lookup_clock)
  );

  always @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= request_valid;
    end
  end

  always @(posedge lookup_clock) begin
    lookup <= request_lookup;
    lookup_tag <= request_tag;
    lookup_dest <= request_dest;
  end

  // root index
  wire association_valid = association[0];
  wire [6:0] table_index = association[7:1];
  wire [12:0] reserved_unused = association[20:8];
  wire epoch;
  wire live;

  merino_epoch u_epoch (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .commit_group(commit_group),
    .commit_member(commit_member),
    .commit_epoch(commit_epoch),
    .table_index(table_index),
    .epoch(epoch),
    .live(live)
  );

  // root stage
  reg root_walk;
  reg [7:0] root_index;
  reg [15:0] root_tag;
  reg [31:0] root_dest;
  wire root_clock;

  merino_clock_gate u_root_gate (
    .clk(clk),
    .enable(lookup_valid),
    .test_enable(scan_en),
    .gated_clk(root_clock)
  );

  always @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= lookup_valid;
    end
  end

  always @(posedge root_clock) begin
    root_walk <= lookup & association_valid & live;
    root_index <= {table_index, epoch};
    root_tag <= lookup_tag;
    root_dest <= lookup_dest;
  end

  assign out_walk = root_walk;
  assign out_root = root_index;
  assign out_dest = root_dest;
  assign out_tag = root_tag;
  assign out_table = root_index[7:1];
endmodule
