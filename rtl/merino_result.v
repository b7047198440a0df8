module merino_result (
  input clk,
  input reset_n,
  input scan_en,

  input propagation_select,
  input [1:0] result_select,
  input [7:0] write_address,
  input [127:0] write_data,

  input in_valid,
  input in_match_new,
  input [8:0] in_match_base,
  input [4:0] in_match_offset,
  input in_match_old_valid,
  input [8:0] in_match_old,
  input [7:0] in_order,
  input [15:0] in_tag,
  input [6:0] in_table,

  output reg out_valid,
  output out_match,
  output [7:0] out_order,
  output [15:0] out_tag,
  output [127:0] result_word,
  output [63:0] propagation_word
);
  // deepest match
  wire [8:0] result_index = in_match_new ? in_match_base + {4'd0, in_match_offset} : in_match_old;
  wire match = in_match_new | in_match_old_valid;
  wire read_enable = in_valid & match;

  // propagation map
  merino_sram_128x64 u_propagation (
    .clk(clk),
    .chip_enable(propagation_select | read_enable),
    .write_enable(propagation_select),
    .address(propagation_select ? write_address[6:0] : in_table),
    .write_data(write_data[63:0]),
    .read_data(propagation_word)
  );

  // result memories, index bit 8 picks the bank
  wire [127:0] bank0_word;
  wire [127:0] bank1_word;

  merino_sram_256x128 u_result0 (
    .clk(clk),
    .chip_enable(result_select[0] | (read_enable & ~result_index[8])),
    .write_enable(result_select[0]),
    .address(result_select[0] ? write_address[7:0] : result_index[7:0]),
    .write_data(write_data),
    .read_data(bank0_word)
  );

  merino_sram_256x128 u_result1 (
    .clk(clk),
    .chip_enable(result_select[1] | (read_enable & result_index[8])),
    .write_enable(result_select[1]),
    .address(result_select[1] ? write_address[7:0] : result_index[7:0]),
    .write_data(write_data),
    .read_data(bank1_word)
  );

  // fetch stage
  reg fetch_match;
  reg [7:0] fetch_bank;
  reg [7:0] fetch_order;
  reg [15:0] fetch_tag;
  wire fetch_clock;

  merino_clock_gate u_fetch_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(fetch_clock)
  );

  always @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always @(posedge fetch_clock) begin
    fetch_match <= match;
    fetch_bank <= {8{result_index[8]}};
    fetch_order <= in_order;
    fetch_tag <= in_tag;
  end

  assign out_match = fetch_match;
  assign out_order = fetch_order;
  assign out_tag = fetch_tag;

  // one copy of the bank select for every 16 bits, so the select needs no buffer tree behind the read
  genvar slice;
  generate
    for (slice = 0; slice < 8; slice = slice + 1) begin : g_bank
      assign result_word[16*slice +: 16] = fetch_bank[slice] ? bank1_word[16*slice +: 16] : bank0_word[16*slice +: 16];
    end
  endgenerate
endmodule
