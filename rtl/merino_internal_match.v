module merino_internal_match #(
  parameter MAX_LENGTH = 3
) (
  input [(2<<MAX_LENGTH)-2:0] bitmap,
  input [3:0] stride,
  output hit,
  output [MAX_LENGTH:0] offset
);
  localparam COUNT_WIDTH = MAX_LENGTH + 1;

  wire [MAX_LENGTH:0] found;
  wire [COUNT_WIDTH*(MAX_LENGTH+1)-1:0] counts;

  // own prefix
  assign found[0] = bitmap[0];
  assign counts[COUNT_WIDTH-1:0] = {COUNT_WIDTH{1'b0}};

  // each length counts every set bit of the shorter lengths and those of its own below the match
  generate
    if (MAX_LENGTH < 4) begin : g_short
      wire [3-MAX_LENGTH:0] stride_unused = stride[3-MAX_LENGTH:0];
    end
  endgenerate

  genvar length;
  genvar position;
  generate
    for (length = 1; length <= MAX_LENGTH; length = length + 1) begin : g_length
      localparam FIRST = (1 << length) - 1;

      wire [length-1:0] value = stride[3 -: length];
      wire [FIRST-1:0] below;
      wire [length:0] count;

      assign found[length] = bitmap[FIRST+value];

      for (position = 0; position < FIRST; position = position + 1) begin : g_below
        assign below[position] = (value > position);
      end

      merino_popcount #(
        .WIDTH(2*FIRST),
        .COUNT_WIDTH(length+1)
      ) u_count (
        .bits({bitmap[FIRST +: FIRST] & below, bitmap[FIRST-1:0]}),
        .count(count)
      );

      if (length < MAX_LENGTH) begin : g_extend
        assign counts[length*COUNT_WIDTH +: COUNT_WIDTH] = {{(MAX_LENGTH-length){1'b0}}, count};
      end else begin : g_full
        assign counts[length*COUNT_WIDTH +: COUNT_WIDTH] = count;
      end
    end
  endgenerate

  // longest length wins
  reg [MAX_LENGTH:0] chosen;
  reg [COUNT_WIDTH-1:0] chosen_count;
  integer index;

  always @* begin
    chosen = found;
    for (index = 0; index < MAX_LENGTH; index = index + 1) begin
      chosen[index] = found[index] & ~|(found >> (index + 1));
    end
    chosen_count = {COUNT_WIDTH{1'b0}};
    for (index = 0; index <= MAX_LENGTH; index = index + 1) begin
      chosen_count = chosen_count | ({COUNT_WIDTH{chosen[index]}} & counts[index*COUNT_WIDTH +: COUNT_WIDTH]);
    end
  end

  assign hit = |found;
  assign offset = chosen_count;
endmodule
