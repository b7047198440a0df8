module merino_reset_sync (
  input clk,
  input rst_n,
  output rst_sync_n
);

  reg first_stage;
  reg second_stage;

  // plain flops, because no scan flop in the kit has an asynchronous clear
  always @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  assign rst_sync_n = second_stage;

endmodule
