module merino_sram_64x21 (
  input clk,
  input chip_enable,
  input write_enable,
  input [5:0] address,
  input [20:0] write_data,
  output [20:0] read_data
);
  fakeram7_64x21 u_macro (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );
endmodule
