module merino_write_channel #(
  parameter WIDTH = 64
) (
  input clk,
  input enable,
  input scan_en,
  input [WIDTH-1:0] in_data,
  output reg [WIDTH-1:0] out_data
);
  wire channel_clock;

  merino_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(channel_clock)
  );

  // launched on the falling edge, so the data holds half a cycle past the writing edge
  always @(negedge channel_clock) begin
    out_data <= in_data;
  end
endmodule
