package merino_ref_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PIPELINES = 8;
  localparam int LATENCY = 22;
  localparam int CANDIDATES = 7;
  localparam int TABLES = 128;

  localparam int TARGET_ASSOCIATION = 8;
  localparam int TARGET_PROPAGATION = 9;
  localparam int TARGET_RESULT = 10;
  localparam int TARGETS = 11;

  localparam bit [1:0] OUTCOME_FORWARD = 2'd0;
  localparam bit [1:0] OUTCOME_DROP = 2'd1;
  localparam bit [1:0] OUTCOME_MISS = 2'd2;

  localparam bit [1:0] KIND_STATIC = 2'd0;
  localparam bit [1:0] KIND_BLACKHOLE = 2'd1;
  localparam bit [1:0] KIND_PROPAGATED = 2'd2;
  localparam bit [1:0] KIND_RESERVED = 2'd3;

  localparam bit [1:0] OPCODE_LOOKUP = 2'd0;
  localparam bit [1:0] OPCODE_BEAT = 2'd1;

  localparam bit [1:0] COMMAND_WRITE = 2'd0;
  localparam bit [1:0] COMMAND_COMMIT = 2'd1;

  // release of the design under test, named by exactly one define
`ifdef MERINO_RELEASE_1_1
  localparam int RELEASE_1_1 = 1;
`else
  localparam int RELEASE_1_1 = 0;
`endif
`ifdef MERINO_RELEASE_1_2
  localparam int RELEASE_1_2 = 1;
`else
  localparam int RELEASE_1_2 = 0;
`endif
`ifdef MERINO_RELEASE_1_3
  localparam int RELEASE_1_3 = 1;
`else
  localparam int RELEASE_1_3 = 0;
`endif
  localparam int RELEASES_NAMED = RELEASE_1_1 + RELEASE_1_2 + RELEASE_1_3;
  localparam string RELEASE_NAME = RELEASE_1_1 != 0 ? "1.1" : RELEASE_1_2 != 0 ? "1.2" : "1.3";

  // rule 2 puts blackhole before static from release 1.2, and a drop carries
  // the record's field from release 1.3
  localparam bit BLACKHOLE_FIRST = RELEASE_1_2 != 0 || RELEASE_1_3 != 0;
  localparam bit DROP_REASON = RELEASE_1_3 != 0;

  typedef struct {
    int accepted;
    bit [55:0] request;
    bit [15:0] tag;
    bit [1:0] outcome;
    bit [5:0] attachment;
    bit [5:0] field;
    bit known;
    int route_table;
    bit tie;
    bit rules_differ;
    bit [7:0] other_rule;
    bit reasons_differ;
    bit [7:0] other_reason;
  } response_t;

  typedef struct {
    bit commit;
    int target;
    int address;
    bit [127:0] data;
    bit known;
    int complete;
    int start;
    int landing;
    int visible;
    int written;
    bit applied;
    bit [127:0] previous;
    bit previous_known;
  } item_t;

  function automatic int landing_delay(bit commit, int target);
    if (commit)
      return 0;
    if (target < 8)
      return 3 + 2 * target;
    if (target == TARGET_ASSOCIATION)
      return 1;
    return 19;
  endfunction

  function automatic int last_chunk(int target);
    if (target == TARGET_ASSOCIATION)
      return 0;
    if (target == TARGET_RESULT)
      return 3;
    return 1;
  endfunction

  function automatic int table_depth(int target);
    if (target < 8)
      return 256;
    if (target == TARGET_ASSOCIATION)
      return 64;
    if (target == TARGET_PROPAGATION)
      return 128;
    return 512;
  endfunction

  function automatic bit [127:0] width_mask(int target);
    if (target == TARGET_ASSOCIATION)
      return {107'd0, {21{1'b1}}};
    if (target == TARGET_RESULT)
      return {128{1'b1}};
    return {64'd0, {64{1'b1}}};
  endfunction

  function automatic int popcount(bit [31:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 32; i++)
      count += value[i];
    return count;
  endfunction

  class merino_ref;

    bit [127:0] memory [TARGETS][512];
    bit known [TARGETS][512];
    bit epoch [TABLES];
    bit live [TABLES];
    bit [31:0] staging [4];
    bit staging_known [4];

    item_t items [$];
    bit item_since_reset;
    int next_start;

    bit rst_previous;
    int reset_low;
    int reset_high;

    response_t expected [PIPELINES][$];

    int unknown_lookups;
    int words_discarded;

    function new();
      foreach (memory[target, address]) begin
        memory[target][address] = '0;
        known[target][address] = 0;
      end
      foreach (staging[c]) begin
        staging[c] = '0;
        staging_known[c] = 0;
      end
      foreach (epoch[t]) begin
        epoch[t] = 0;
        live[t] = 0;
      end
      item_since_reset = 0;
      next_start = 0;
      rst_previous = 1;
      reset_low = -1;
      reset_high = -1;
      unknown_lookups = 0;
      words_discarded = 0;
    endfunction

    // reset window

    function bit reset_ready_low(int n);
      if (reset_low < 0)
        return 0;
      if (n < reset_low + 3)
        return 0;
      return reset_high < 0 || n <= reset_high + 2;
    endfunction

    // a payload landing at the reset edge may or may not be written, and later
    // ones are undone newest first, so that two writes to one address unwind
    function void reset_state(int n);
      for (int i = items.size() - 1; i >= 0; i--) begin
        if (items[i].commit)
          continue;
        if (items[i].written > n) begin
          words_discarded++;
          if (items[i].applied) begin
            memory[items[i].target][items[i].address] = items[i].previous;
            known[items[i].target][items[i].address] = items[i].previous_known;
          end
        end else if (items[i].written == n) begin
          known[items[i].target][items[i].address] = 0;
        end
      end
      items.delete();
      item_since_reset = 0;
      foreach (epoch[t]) begin
        epoch[t] = 0;
        live[t] = 0;
      end
      foreach (staging_known[c])
        staging_known[c] = 0;
      for (int p = 0; p < PIPELINES; p++)
        while (expected[p].size() > 0 && expected[p][expected[p].size() - 1].accepted + LATENCY >= n)
          void'(expected[p].pop_back());
    endfunction

    // edge processing, before the requests accepted at edge n

    function void clock_edge(int n, bit rst_level);
      if (rst_previous && !rst_level) begin
        reset_low = n;
        reset_high = -1;
      end
      if (!rst_previous && rst_level && reset_low >= 0)
        reset_high = n;
      rst_previous = rst_level;

      if (reset_low >= 0 && n == reset_low + 4)
        reset_state(n);

      foreach (items[i]) begin
        if (items[i].applied || items[i].visible > n)
          continue;
        if (items[i].commit) begin
          epoch[items[i].address[6:0]] = items[i].address[7];
          live[items[i].address[6:0]] = 1;
        end else begin
          items[i].previous = memory[items[i].target][items[i].address];
          items[i].previous_known = known[items[i].target][items[i].address];
          memory[items[i].target][items[i].address] = items[i].data;
          known[items[i].target][items[i].address] = items[i].known;
        end
        items[i].applied = 1;
      end

      while (items.size() > 0 && items[0].applied &&
             (items[0].commit ? items[0].start + 1 : items[0].written) < n)
        void'(items.pop_front());
    endfunction

    // ready for the cycle after edge n

    function bit ready(int p, int n);
      if (reset_ready_low(n))
        return 0;
      foreach (items[i])
        if (!items[i].commit && items[i].start + 2 == n + 1)
          return 0;
      if (p == 0)
        foreach (items[i])
          if (items[i].complete + 1 <= n && n < items[i].start)
            return 0;
      return 1;
    endfunction

    function bit bubble(int n);
      foreach (items[i])
        if (!items[i].commit && items[i].start + 2 == n)
          return 1;
      return 0;
    endfunction

    function bit item_would_wait(int n);
      return item_since_reset && next_start > n + 1;
    endfunction

    function bit idle();
      return items.size() == 0;
    endfunction

    function bit any_live();
      foreach (live[t])
        if (live[t])
          return 1;
      return 0;
    endfunction

    // configuration

    function void add_item(int n, bit commit, int target, int address, bit [127:0] data, bit data_known);
      item_t item;
      item.commit = commit;
      item.target = target;
      item.address = address;
      item.data = data;
      item.known = data_known;
      item.complete = n;
      item.landing = landing_delay(commit, target);
      item.start = n + 1;
      if (item_since_reset && next_start > item.start)
        item.start = next_start;
      item.visible = item.start + (commit ? 1 : 3);
      item.written = item.start + item.landing + 2;
      item.applied = 0;
      item.previous = '0;
      item.previous_known = 0;
      next_start = item.start + item.landing + 1;
      item_since_reset = 1;
      items.push_back(item);
    endfunction

    function void accept_beat(int n, bit [55:0] word);
      bit [1:0] command;
      int target;
      bit [8:0] address;
      int chunk;
      bit [127:0] value;
      bit value_known;
      command = word[53:52];
      target = word[51:48];
      address = word[47:39];
      chunk = word[38:37];
      if (command == COMMAND_COMMIT) begin
        add_item(n, 1, 15, {1'b0, address[7:0]}, '0, 1);
        return;
      end
      if (command != COMMAND_WRITE || target >= TARGETS)
        return;
      staging[chunk] = word[31:0];
      staging_known[chunk] = 1;
      if (chunk != last_chunk(target))
        return;
      value = {staging[3], staging[2], staging[1], staging[0]} & width_mask(target);
      value_known = 1;
      for (int c = 0; c <= last_chunk(target); c++)
        value_known &= staging_known[c];
      add_item(n, 0, target, address % table_depth(target), value, value_known);
    endfunction

    // lookup

    function int kind_rank(bit [1:0] kind, bit blackhole_first);
      if (kind == KIND_PROPAGATED)
        return 2;
      if (kind == KIND_BLACKHOLE && blackhole_first)
        return 0;
      return 1;
    endfunction

    function bit better(bit [16:0] challenger, bit [16:0] holder, bit [7:0] order,
                        bit blackhole_first = BLACKHOLE_FIRST);
      bit [1:0] challenger_rank;
      bit [1:0] holder_rank;
      if (challenger[11:6] != holder[11:6])
        return challenger[11:6] > holder[11:6];
      if (kind_rank(challenger[15:14], blackhole_first) != kind_rank(holder[15:14], blackhole_first))
        return kind_rank(challenger[15:14], blackhole_first) < kind_rank(holder[15:14], blackhole_first);
      challenger_rank = order[2 * challenger[13:12] +: 2];
      holder_rank = order[2 * holder[13:12] +: 2];
      return challenger_rank < holder_rank;
    endfunction

    // outcome and attachment of a winning record
    function bit [7:0] answer(bit [16:0] record, bit drop_reason);
      if (record[15:14] == KIND_BLACKHOLE)
        return {OUTCOME_DROP, drop_reason ? record[5:0] : 6'd0};
      return {OUTCOME_FORWARD, record[5:0]};
    endfunction

    function response_t evaluate(bit [55:0] word, int n);
      response_t response;
      bit [5:0] source;
      bit [31:0] destination;
      bit [20:0] association;
      int route_table;
      int index;
      bit [63:0] node;
      bit [7:0] order;
      bit have_match;
      int match;
      bit [127:0] entry;
      int winner;
      bit [16:0] best;
      int other_winner;
      bit [16:0] other_best;
      bit [63:0] static_lengths;
      bit [63:0] blackhole_lengths;

      response.accepted = n;
      response.request = word;
      response.tag = word[53:38];
      response.outcome = OUTCOME_MISS;
      response.attachment = '0;
      response.field = '0;
      response.known = 1;
      response.route_table = -1;
      response.tie = 0;
      response.rules_differ = 0;
      response.other_rule = {OUTCOME_MISS, 6'd0};
      response.reasons_differ = 0;
      response.other_reason = {OUTCOME_MISS, 6'd0};
      if (word[55:54] != OPCODE_LOOKUP)
        return response;

      source = word[37:32];
      destination = word[31:0];
      if (!known[TARGET_ASSOCIATION][source]) begin
        response.known = !any_live();
        return response;
      end
      association = memory[TARGET_ASSOCIATION][source][20:0];
      if (!association[0])
        return response;
      route_table = association[7:1];
      response.route_table = route_table;
      if (!live[route_table])
        return response;

      // trie walk
      index = 2 * route_table + epoch[route_table];
      have_match = 0;
      match = 0;
      order = '0;
      for (int k = 0; k < 8; k++) begin
        bit [3:0] stride;
        bit [30:0] internal;
        int top;
        if (!known[k][index]) begin
          response.known = 0;
          return response;
        end
        node = memory[k][index][63:0];
        stride = destination[28 - 4 * k +: 4];
        if (k == 0)
          order = node[55:48];
        if (k < 7) begin
          internal = {16'd0, node[30:16]};
          top = 3;
        end else begin
          internal = node[30:0];
          top = 4;
        end
        for (int l = top; l >= 0; l--) begin
          int position;
          position = (1 << l) - 1 + (stride >> (4 - l));
          if (internal[position]) begin
            match = (node[47:39] + popcount({1'b0, internal} & ((32'd1 << position) - 1))) % 512;
            have_match = 1;
            break;
          end
        end
        if (k == 7 || !node[stride])
          break;
        index = (node[38:31] + popcount({16'd0, node[15:0]} & ((32'd1 << stride) - 1))) % 256;
      end
      if (!have_match)
        return response;

      // selection
      if (!known[TARGET_RESULT][match]) begin
        response.known = 0;
        return response;
      end
      entry = memory[TARGET_RESULT][match];
      winner = -1;
      best = '0;
      other_winner = -1;
      other_best = '0;
      static_lengths = '0;
      blackhole_lengths = '0;
      for (int i = 0; i < CANDIDATES; i++) begin
        bit [16:0] record;
        record = entry[17 * i +: 17];
        if (!record[16] || record[15:14] == KIND_RESERVED)
          continue;
        if (record[15:14] == KIND_PROPAGATED) begin
          if (!known[TARGET_PROPAGATION][route_table]) begin
            response.known = 0;
            return response;
          end
          if (!memory[TARGET_PROPAGATION][route_table][record[5:0]])
            continue;
        end
        if (winner < 0 || better(record, best, order)) begin
          winner = i;
          best = record;
        end

        // the winner under the other rule 2, to count the lookups it decides
        if (other_winner < 0 || better(record, other_best, order, !BLACKHOLE_FIRST)) begin
          other_winner = i;
          other_best = record;
        end
        if (record[15:14] == KIND_STATIC)
          static_lengths[record[11:6]] = 1'b1;
        if (record[15:14] == KIND_BLACKHOLE)
          blackhole_lengths[record[11:6]] = 1'b1;
      end
      if (winner < 0)
        return response;
      response.tie = static_lengths[best[11:6]] && blackhole_lengths[best[11:6]];
      {response.outcome, response.attachment} = answer(best, DROP_REASON);
      response.field = best[5:0];

      // the answers under the other rule 2 and the other drop reason
      response.other_rule = answer(other_best, DROP_REASON);
      response.other_reason = answer(best, !DROP_REASON);
      response.rules_differ = {response.outcome, response.attachment} != response.other_rule;
      response.reasons_differ = {response.outcome, response.attachment} != response.other_reason;
      return response;
    endfunction

    function void accept_request(int p, int n, bit [55:0] word);
      response_t response;
      if (p == 0 && word[55:54] == OPCODE_BEAT) begin
        accept_beat(n, word);
        return;
      end
      response = evaluate(word, n);
      if (!response.known)
        unknown_lookups++;
      expected[p].push_back(response);
    endfunction

    // responses presented after edge n

    function bit response_due(int p, int n);
      return expected[p].size() > 0 && expected[p][0].accepted + LATENCY <= n;
    endfunction

    function int outstanding();
      int count;
      count = 0;
      for (int p = 0; p < PIPELINES; p++)
        count += expected[p].size();
      return count;
    endfunction

  endclass

endpackage
