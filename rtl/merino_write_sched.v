module merino_write_sched (
  input clk,
  input rst_n,
  input scan_en,
  input item_valid,
  input [3:0] item_target,
  input [8:0] item_address,
  input [127:0] item_data,
  output guard,
  output reg cfg_bubble,
  output reg cfg_write,
  output [3:0] cfg_target,
  output [8:0] cfg_addr,
  output [127:0] cfg_data
);

  localparam TARGET_ASSOCIATION = 4'd8;
  localparam TARGET_PROPAGATION = 4'd9;
  localparam TARGET_RESULT = 4'd10;
  localparam TARGET_COMMIT = 4'd15;

  wire [140:0] item_entry = {item_target, item_address, item_data};

  reg head_valid;
  reg tail_valid;
  reg [140:0] head_entry;
  reg [4:0] countdown;

  // next item to start
  wire idle = countdown == 5'd0;
  wire start = idle && (head_valid || item_valid);
  wire [140:0] start_entry = head_valid ? head_entry : item_entry;
  wire [3:0] start_target = start_entry[140:137];
  wire start_commit = start_target == TARGET_COMMIT;

  reg [4:0] start_delay;

  always @(*) begin
    case (start_target)
      TARGET_ASSOCIATION: start_delay = 5'd1;
      TARGET_PROPAGATION: start_delay = 5'd19;
      TARGET_RESULT: start_delay = 5'd19;
      TARGET_COMMIT: start_delay = 5'd0;
      default: start_delay = {1'b0, start_target[2:0], 1'b1} + 5'd2;
    endcase
  end

  // waiting queue
  // the tail entry is the parser's item register and staging word, which
  // hold still because the guard refuses every beat while an item waits
  wire pop = start && head_valid;
  wire push = item_valid && (head_valid || !idle);
  wire head_load = pop ? (tail_valid || push) : (push && !head_valid);
  wire head_valid_next = pop ? (tail_valid || push) : (head_valid || push);
  wire tail_valid_next = !pop && (tail_valid || (push && head_valid));

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  assign guard = !head_valid;

  wire head_clk;

  merino_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always @(posedge head_clk) begin
    head_entry <= item_entry;
  end

  // landing countdown
  always @(posedge clk) begin
    if (!rst_n) begin
      countdown <= 5'd0;
    end else if (start) begin
      countdown <= start_delay;
    end else if (!idle) begin
      countdown <= countdown - 5'd1;
    end
  end

  // configuration bus
  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_bubble <= 1'b0;
      cfg_write <= 1'b0;
    end else begin
      cfg_bubble <= start && !start_commit;
      cfg_write <= (start && start_commit) || countdown == 5'd1;
    end
  end

  wire bus_clk;
  reg [140:0] bus_entry;

  merino_clock_gate u_bus_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(bus_clk)
  );

  // a word's payload is loaded at its start and held until it is written
  always @(posedge bus_clk) begin
    bus_entry <= start_entry;
  end

  assign cfg_target = bus_entry[140:137];
  assign cfg_addr = bus_entry[136:128];
  assign cfg_data = bus_entry[127:0];

endmodule
