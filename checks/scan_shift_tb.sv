module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

`ifdef SCAN_TOP
  localparam int CHAINS = 18;
`else
  localparam int CHAINS = 2;
`endif
  localparam real PERIOD = 10.0;
  localparam int EXTRA = 512;
  localparam int REPORTED = 5;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // design under test, held in shift with every other input low
`ifdef SCAN_TOP
  merino_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .req_valid(8'd0),
    .req_ready(),
    .req_data(448'd0),
    .rsp_valid(),
    .rsp_data(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  merino_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .req_valid(1'b0),
    .req_ready(),
    .req_data(56'd0),
    .rsp_valid(),
    .rsp_data(),
    .cfg_bubble(1'b0),
    .cfg_write(1'b0),
    .cfg_target(4'd0),
    .cfg_addr(9'd0),
    .cfg_data(128'd0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int cycles [CHAINS];
  int parity [CHAINS];
  bit pattern [CHAINS][];
  int mismatches [CHAINS];
  int early [CHAINS];
  int compared [CHAINS];
  int longest = 0;
  logic expected;
  int failures = 0;

  // one xorshift sequence for each chain, so that crossed chains differ
  function automatic void fill(int chain, int length);
    bit [31:0] state = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);
    pattern[chain] = new[length];
    for (int k = 0; k < length; k++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pattern[chain][k] = state[31];
    end
  endfunction

  initial begin
    for (int n = 0; n < CHAINS; n++) begin
      if (!$value$plusargs($sformatf("chain_cycles_%0d=%%d", n), cycles[n])
          || !$value$plusargs($sformatf("chain_parity_%0d=%%d", n), parity[n])) begin
        $display("FAIL chain %0d has no traced length", n);
        failures++;
        cycles[n] = 0;
      end
      if (cycles[n] > longest) longest = cycles[n];
    end
    for (int n = 0; n < CHAINS; n++) fill(n, longest + EXTRA);

    // drive after each rising edge, sample just before the next
    for (int k = 0; k < longest + EXTRA; k++) begin
      @(posedge clk);
      #2;
      for (int n = 0; n < CHAINS; n++) scan_in[n] = pattern[n][k];
      #7;
      for (int n = 0; n < CHAINS; n++) begin
        if (k < cycles[n]) begin
          if (scan_out[n] !== 1'bx) early[n]++;
        end else begin
          expected = pattern[n][k - cycles[n]] ^ parity[n][0];
          compared[n]++;
          if (scan_out[n] !== expected) begin
            if (mismatches[n] < REPORTED) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", n, k, scan_out[n], expected);
            end
            mismatches[n]++;
          end
        end
      end
    end

    // A known value before the chain's length means a shorter path, since every
    // flop starts unknown.
    for (int n = 0; n < CHAINS; n++) begin
      if (cycles[n] == 0) continue;
      if (mismatches[n] || early[n]) begin
        $display("FAIL chain %0d: %0d of %0d bits wrong after %0d cycles, %0d known bits before", n,
          mismatches[n], compared[n], cycles[n], early[n]);
        failures++;
      end else begin
        $display("ok   chain %0d: %0d bits out after exactly %0d cycles, %s", n, compared[n], cycles[n],
          parity[n] ? "inverted" : "true");
      end
    end
    if (failures) begin
      $display("SCAN SHIFT CHECK FAILED: %0d", failures);
      $error("scan shift check failed");
    end else begin
      $display("SCAN SHIFT CHECK PASSED");
    end
    $finish;
  end
endmodule
