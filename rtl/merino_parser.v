module merino_parser (
  input clk,
  input rst_n,
  input scan_en,
  input beat_accept,
  input [1:0] beat_command,
  input [3:0] beat_target,
  input [8:0] beat_address,
  input [1:0] beat_chunk,
  input [31:0] beat_data,
  output reg item_valid,
  output reg [3:0] item_target,
  output reg [8:0] item_address,
  output [127:0] staging
);

  localparam COMMAND_WRITE = 2'd0;
  localparam COMMAND_COMMIT = 2'd1;
  localparam TARGET_ASSOCIATION = 4'd8;
  localparam TARGET_RESULT = 4'd10;
  localparam TARGET_COMMIT = 4'd15;

  // beat decode
  wire write_beat = beat_command == COMMAND_WRITE && beat_target <= TARGET_RESULT;
  wire commit_beat = beat_command == COMMAND_COMMIT;

  reg [1:0] last_chunk;

  always @(*) begin
    case (beat_target)
      TARGET_ASSOCIATION: last_chunk = 2'd0;
      TARGET_RESULT: last_chunk = 2'd3;
      default: last_chunk = 2'd1;
    endcase
  end

  wire word_done = write_beat && beat_chunk == last_chunk;

  // completed item
  always @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else begin
      item_valid <= beat_accept && (word_done || commit_beat);
    end
  end

  always @(posedge clk) begin
    if (beat_accept) begin
      item_target <= commit_beat ? TARGET_COMMIT : beat_target;
      item_address <= commit_beat ? {1'b0, beat_address[7:0]} : beat_address;
    end
  end

  // staging word, one gated chunk at a time
  genvar chunk;

  generate
    for (chunk = 0; chunk < 4; chunk = chunk + 1) begin : g_chunk
      localparam [1:0] INDEX = chunk;
      wire load = beat_accept && write_beat && beat_chunk == INDEX;
      wire chunk_clk;
      reg [31:0] bits;

      merino_clock_gate u_gate (
        .clk(clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(chunk_clk)
      );

      always @(posedge chunk_clk) begin
        bits <= beat_data;
      end

      assign staging[32 * chunk + 31:32 * chunk] = bits;
    end
  endgenerate

endmodule
