module merino_popcount #(
  parameter WIDTH = 16,
  parameter COUNT_WIDTH = 5
) (
  input [WIDTH-1:0] bits,
  output [COUNT_WIDTH-1:0] count
);
  localparam LEAVES = (WIDTH <= 2) ? 2 : (WIDTH <= 4) ? 4 : (WIDTH <= 8) ? 8 : (WIDTH <= 16) ? 16 : (WIDTH <= 32) ? 32 : 64;

  // balanced adder tree in heap order, node n adds nodes 2n and 2n+1
  wire [COUNT_WIDTH-1:0] sum [1:2*LEAVES-1];

  genvar n;
  generate
    for (n = 0; n < LEAVES; n = n + 1) begin : g_leaf
      if (n < WIDTH) begin : g_bit
        assign sum[LEAVES+n] = {{(COUNT_WIDTH-1){1'b0}}, bits[n]};
      end else begin : g_pad
        assign sum[LEAVES+n] = {COUNT_WIDTH{1'b0}};
      end
    end

    for (n = 1; n < LEAVES; n = n + 1) begin : g_node
      assign sum[n] = sum[2*n] + sum[2*n+1];
    end
  endgenerate

  assign count = sum[1];
endmodule
