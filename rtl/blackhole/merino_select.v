module merino_select #(
  parameter CANDIDATES = 7
) (
  input clk,
  input reset_n,
  input scan_en,

  input in_valid,
  input in_match,
  input [7:0] in_order,
  input [15:0] in_tag,
  input [127:0] result_word,
  input [63:0] propagation_word,

  output reg out_valid,
  output [15:0] out_tag,
  output out_found,
  output out_drop,
  output [5:0] out_attachment
);
  localparam KEY_WIDTH = 11;

  wire [127-17*CANDIDATES:0] ignored_unused = result_word[127:17*CANDIDATES];

  // eligibility and rank
  wire [CANDIDATES-1:0] eligible;
  wire [CANDIDATES-1:0] preferred;
  wire [CANDIDATES-1:0] blackhole;
  wire [6*CANDIDATES-1:0] length;
  wire [2*CANDIDATES-1:0] rank;
  wire [6*CANDIDATES-1:0] attachment;

  genvar record;
  generate
    for (record = 0; record < CANDIDATES; record = record + 1) begin : g_record
      wire [16:0] fields = result_word[17*record +: 17];
      wire [5:0] record_attachment = fields[5:0];
      wire [1:0] origin = fields[13:12];
      wire [1:0] kind = fields[15:14];
      wire propagates = propagation_word[record_attachment];

      assign eligible[record] = in_match & fields[16] & ((kind == 2'd0) | (kind == 2'd1) | ((kind == 2'd2) & propagates));
      assign preferred[record] = ~kind[1];
      assign blackhole[record] = (kind == 2'd1);
      assign length[6*record +: 6] = fields[11:6];
      assign rank[2*record +: 2] = in_order[2*origin +: 2];
      assign attachment[6*record +: 6] = record_attachment;
    end
  endgenerate

  // candidate stage
  reg candidate_valid;
  reg [15:0] candidate_tag;
  reg [CANDIDATES-1:0] candidate_eligible;
  reg [CANDIDATES-1:0] candidate_preferred;
  reg [CANDIDATES-1:0] candidate_blackhole;
  reg [6*CANDIDATES-1:0] candidate_length;
  reg [2*CANDIDATES-1:0] candidate_rank;
  reg [6*CANDIDATES-1:0] candidate_attachment;
  wire candidate_clock;

  merino_clock_gate u_candidate_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(candidate_clock)
  );

  always @(posedge clk) begin
    if (!reset_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= in_valid;
    end
  end

  always @(posedge candidate_clock) begin
    candidate_tag <= in_tag;
    candidate_eligible <= eligible;
    candidate_preferred <= preferred;
    candidate_blackhole <= blackhole;
    candidate_length <= length;
    candidate_rank <= rank;
    candidate_attachment <= attachment;
  end

  // every pair compared at once, ties go to the lower record
  wire [KEY_WIDTH*CANDIDATES-1:0] key;
  wire [CANDIDATES*CANDIDATES-1:0] beats;
  wire [CANDIDATES-1:0] winner;

  genvar first;
  genvar second;
  generate
    for (first = 0; first < CANDIDATES; first = first + 1) begin : g_key
      assign key[KEY_WIDTH*first +: KEY_WIDTH] = {candidate_eligible[first], candidate_length[6*first +: 6], candidate_preferred[first],
        candidate_blackhole[first], ~candidate_rank[2*first +: 2]};
      assign beats[CANDIDATES*first+first] = 1'b1;
    end

    for (first = 0; first < CANDIDATES; first = first + 1) begin : g_first
      for (second = first + 1; second < CANDIDATES; second = second + 1) begin : g_second
        assign beats[CANDIDATES*first+second] = (key[KEY_WIDTH*first +: KEY_WIDTH] >= key[KEY_WIDTH*second +: KEY_WIDTH]);
        assign beats[CANDIDATES*second+first] = ~beats[CANDIDATES*first+second];
      end
    end

    for (first = 0; first < CANDIDATES; first = first + 1) begin : g_winner
      assign winner[first] = &beats[CANDIDATES*first +: CANDIDATES];
    end
  endgenerate

  reg winner_drop_value;
  reg [5:0] winner_attachment_value;
  integer index;

  always @* begin
    winner_drop_value = 1'b0;
    winner_attachment_value = 6'd0;
    for (index = 0; index < CANDIDATES; index = index + 1) begin
      winner_drop_value = winner_drop_value | (winner[index] & candidate_blackhole[index]);
      winner_attachment_value = winner_attachment_value | ({6{winner[index]}} & candidate_attachment[6*index +: 6]);
    end
  end

  // winner stage
  reg [15:0] winner_tag;
  reg winner_found;
  reg winner_drop;
  reg [5:0] winner_attachment;
  wire winner_clock;

  merino_clock_gate u_winner_gate (
    .clk(clk),
    .enable(candidate_valid),
    .test_enable(scan_en),
    .gated_clk(winner_clock)
  );

  always @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= candidate_valid;
    end
  end

  always @(posedge winner_clock) begin
    winner_tag <= candidate_tag;
    winner_found <= |candidate_eligible;
    winner_drop <= winner_drop_value;
    winner_attachment <= winner_attachment_value;
  end

  assign out_tag = winner_tag;
  assign out_found = winner_found;
  assign out_drop = winner_drop;
  assign out_attachment = winner_attachment;
endmodule
