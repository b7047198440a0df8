module merino_epoch (
  input clk,
  input reset_n,
  input scan_en,

  input [7:0] commit_group,
  input [3:0] commit_member,
  input commit_epoch,

  input [6:0] table_index,
  output epoch,
  output live
);
  wire [127:0] epoch_bits;
  wire [127:0] live_bits;

  // sixteen tables a clock gate, opened by a commit to the group or by reset
  genvar group;
  genvar member;
  generate
    for (group = 0; group < 8; group = group + 1) begin : g_group
      reg [15:0] group_epoch;
      reg [15:0] group_live;
      wire group_clock;

      merino_clock_gate u_gate (
        .clk(clk),
        .enable(~reset_n | commit_group[group]),
        .test_enable(scan_en),
        .gated_clk(group_clock)
      );

      for (member = 0; member < 16; member = member + 1) begin : g_table
        always @(posedge group_clock) begin
          if (!reset_n) begin
            group_epoch[member] <= 1'b0;
            group_live[member] <= 1'b0;
          end else if (commit_group[group] && commit_member == member) begin
            group_epoch[member] <= commit_epoch;
            group_live[member] <= 1'b1;
          end
        end
      end

      assign epoch_bits[16*group +: 16] = group_epoch;
      assign live_bits[16*group +: 16] = group_live;
    end
  endgenerate

  // and-or select, so a table index that is unknown in simulation still reads a cleared live bit as 0
  wire [127:0] selected;

  genvar entry;
  generate
    for (entry = 0; entry < 128; entry = entry + 1) begin : g_select
      assign selected[entry] = (table_index == entry);
    end
  endgenerate

  assign epoch = |(epoch_bits & selected);
  assign live = |(live_bits & selected);
endmodule
