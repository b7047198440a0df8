module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 1.04;
  localparam int OFFERED = 8;
  localparam int LATENCY = 22;
  localparam int AFTER = 12;
  localparam int REPORTED = 10;
  localparam logic [1:0] OPCODE_LOOKUP = 2'd0;
  localparam logic [1:0] OPCODE_BEAT = 2'd1;

  logic clk = 1'b0;
  logic rst_n;
  logic [7:0] req_valid = '0;
  logic [447:0] req_data = '0;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  wire [7:0] req_ready;
  wire [7:0] rsp_valid;
  wire [191:0] rsp_data;
  wire [17:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  merino_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int low = 6;
  bit beat = 0;
  int edges = 0;
  int t;
  int u;
  int last;
  int unknown_samples = 0;
  int accepted = 0;
  int responses = 0;

  // request word of pipeline p for cycle k after reset
  function automatic logic [55:0] request(int p, int k);
    logic [55:0] word = '0;
    if (beat && p == 0 && k == 0) begin
      // write chunk 0 of association word 5: valid, route table 3
      word[55:54] = OPCODE_BEAT;
      word[53:52] = 2'd0;
      word[51:48] = 4'd8;
      word[47:39] = 9'd5;
      word[38:37] = 2'd0;
      word[31:0] = 32'h0000_0007;
    end else begin
      word[55:54] = OPCODE_LOOKUP;
      word[53:38] = 16'(p * 256 + k);
      word[37:32] = 6'(p + k);
      word[31:0] = 32'h0a00_0001 + 32'(p * 65536 + k);
    end
    return word;
  endfunction

  initial begin
    void'($value$plusargs("low=%d", low));
    void'($value$plusargs("beat=%d", beat));
    t = 1;
    u = t + low;
    last = u + 4 + OFFERED - 1 + LATENCY + AFTER;
    $display("reset sampled low at edges %0d to %0d, outputs watched from edge %0d to %0d", t, u - 1, t + 4, last);
    rst_n = 1'b0;
  end

  // stimulus, driven just after each rising edge
  always @(posedge clk) begin
    edges <= edges + 1;
    #0.1;
    if (edges == u - 1) rst_n = 1'b1;
    req_valid = '0;
    req_data = '0;
    if (edges >= u + 3 && edges < u + 3 + OFFERED) begin
      req_valid = '1;
      for (int p = 0; p < 8; p++) req_data[56*p +: 56] = request(p, edges - (u + 3));
    end
  end

  // every control output, in every cycle from the edge at which reset takes effect
  // req_ready falls one edge earlier, at t+3, and is watched from there.
  always @(posedge clk) begin
    #0.8;
    if (edges >= t + 3 && edges <= last && $isunknown(req_ready)) begin
      if (unknown_samples < REPORTED) $display("cycle after edge %0d: req_ready %b", edges, req_ready);
      unknown_samples++;
    end
    if (edges >= t + 4 && edges <= last && $isunknown({rsp_valid, scan_out})) begin
      if (unknown_samples < REPORTED) $display("cycle after edge %0d: rsp_valid %b scan_out %b", edges, rsp_valid, scan_out);
      unknown_samples++;
    end
    if (edges >= u + 3 && edges < u + 3 + OFFERED) accepted += $countones(req_valid & req_ready);
    if (edges > t + 4 && edges <= last) responses += $countones(rsp_valid);
    if (edges == last) begin
      $display("%0d requests accepted and %0d responses seen after reset", accepted, responses);
      if (unknown_samples) begin
        $display("RESET X CHECK FAILED: %0d samples of an unknown control output", unknown_samples);
        $error("reset x check failed");
      end else begin
        $display("RESET X CHECK PASSED");
      end
      $finish;
    end
  end
endmodule
