module merino_config (
  input clk,
  input reset_n,
  input scan_en,

  input cfg_write,
  input [3:0] cfg_target,
  input [8:0] cfg_addr,
  input [127:0] cfg_data,

  output reg association_select,
  output reg [7:0] level_select,
  output reg propagation_select,
  output reg [1:0] result_select,
  output reg [7:0] commit_group,
  output [7:0] write_address,
  output [127:0] write_data
);
  // write selects, and commits by group of sixteen tables
  always @(posedge clk) begin
    if (!reset_n) begin
      association_select <= 1'b0;
      level_select <= 8'd0;
      propagation_select <= 1'b0;
      result_select <= 2'd0;
      commit_group <= 8'd0;
    end else begin
      association_select <= cfg_write & (cfg_target == 4'd8);
      level_select[0] <= cfg_write & (cfg_target == 4'd0);
      level_select[1] <= cfg_write & (cfg_target == 4'd1);
      level_select[2] <= cfg_write & (cfg_target == 4'd2);
      level_select[3] <= cfg_write & (cfg_target == 4'd3);
      level_select[4] <= cfg_write & (cfg_target == 4'd4);
      level_select[5] <= cfg_write & (cfg_target == 4'd5);
      level_select[6] <= cfg_write & (cfg_target == 4'd6);
      level_select[7] <= cfg_write & (cfg_target == 4'd7);
      propagation_select <= cfg_write & (cfg_target == 4'd9);
      result_select[0] <= cfg_write & (cfg_target == 4'd10) & ~cfg_addr[8];
      result_select[1] <= cfg_write & (cfg_target == 4'd10) & cfg_addr[8];
      commit_group[0] <= cfg_write & (cfg_target == 4'd15) & (cfg_addr[6:4] == 3'd0);
      commit_group[1] <= cfg_write & (cfg_target == 4'd15) & (cfg_addr[6:4] == 3'd1);
      commit_group[2] <= cfg_write & (cfg_target == 4'd15) & (cfg_addr[6:4] == 3'd2);
      commit_group[3] <= cfg_write & (cfg_target == 4'd15) & (cfg_addr[6:4] == 3'd3);
      commit_group[4] <= cfg_write & (cfg_target == 4'd15) & (cfg_addr[6:4] == 3'd4);
      commit_group[5] <= cfg_write & (cfg_target == 4'd15) & (cfg_addr[6:4] == 3'd5);
      commit_group[6] <= cfg_write & (cfg_target == 4'd15) & (cfg_addr[6:4] == 3'd6);
      commit_group[7] <= cfg_write & (cfg_target == 4'd15) & (cfg_addr[6:4] == 3'd7);
    end
  end

  // payload registers
  reg [7:0] address;
  reg [127:0] data;
  wire payload_clock;

  merino_clock_gate u_payload_gate (
    .clk(clk),
    .enable(cfg_write),
    .test_enable(scan_en),
    .gated_clk(payload_clock)
  );

  always @(posedge payload_clock) begin
    address <= cfg_addr[7:0];
    data <= cfg_data;
  end

  assign write_address = address;
  assign write_data = data;
endmodule
