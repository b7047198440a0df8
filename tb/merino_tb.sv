module merino_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import merino_ref_pkg::*;

  localparam int MAX_ERRORS = 20;
  localparam int TIE_REPORTS = 5;
  localparam int REASON_REPORTS = 5;
  localparam int WATCHDOG_CYCLES = 120000;
  localparam int SETTLE_LIMIT = 6000;

  localparam int MODE_BURST = 0;
  localparam int MODE_PACED = 1;
  localparam int MODE_TIGHT = 2;

  typedef struct {
    bit [31:0] prefix;
    int length;
    bit [127:0] entry;
  } route_t;

  typedef route_t route_list_t [$];

  typedef struct {
    int target;
    int address;
    bit [127:0] data;
  } word_t;

  typedef struct {
    bit [55:0] word;
    int mode;
  } beat_t;

  typedef struct {
    bit [5:0] source;
    bit [31:0] destination;
    bit [31:0] mask;
  } probe_t;

  typedef struct {
    int level;
    bit [31:0] path;
    int number;
    bit [15:0] external;
    bit [30:0] internal;
    int child_base;
    int result_base;
  } trie_node_t;

  class random_source;
    bit [63:0] state;

    function new(bit [63:0] start);
      state = start == 0 ? 64'd1 : start;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function bit [63:0] next64();
      bit [63:0] value;
      value[31:0] = next();
      value[63:32] = next();
      return value;
    endfunction

    function bit [127:0] next128();
      bit [127:0] value;
      value[63:0] = next64();
      value[127:64] = next64();
      return value;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // tree bitmap builder

  class trie_builder;
    random_source prng;
    trie_node_t nodes [$];
    int node_place [bit [35:0]];
    bit [127:0] node_entry [int];
    int node_cursor [8];
    int result_cursor;
    int numbered_start;
    int numbered_size;
    word_t built [$];

    bit [31:0] path_destination;
    int path_table;
    int path_number [8];
    bit [127:0] path_primary [8];
    bit [127:0] path_alternate [8];
    bit [31:0] path_probe [$];
    int path_probe_level [$];
    int path_entry_address [$];
    bit [127:0] path_entry_data [$];
    int path_lengths [10];

    function new(random_source source);
      prng = source;
      path_lengths = '{0, 1, 5, 9, 13, 17, 21, 25, 29, 32};
      numbered_start = 0;
      numbered_size = 0;
    endfunction

    // result records

    function bit [16:0] record(bit valid, bit [1:0] kind, int origin, int length, int attachment);
      return {valid, kind, 2'(origin), 6'(length), 6'(attachment)};
    endfunction

    function bit [127:0] entry_of(bit [16:0] records [$]);
      bit [127:0] entry;
      entry = prng.next128();
      for (int i = 0; i < CANDIDATES; i++) begin
        entry[17 * i + 16] = 1'b0;
        if (i < records.size())
          entry[17 * i +: 17] = records[i];
      end
      return entry;
    endfunction

    function bit [127:0] static_entry(int length, int attachment);
      bit [16:0] records [$];
      records.push_back(record(1, KIND_STATIC, prng.below(4), length, attachment));
      return entry_of(records);
    endfunction

    function bit [127:0] random_entry(int length);
      bit [16:0] records [$];
      for (int i = 0; i < CANDIDATES; i++) begin
        int pick;
        int candidate_length;
        int origin;
        int attachment;
        bit valid;
        bit [1:0] kind;
        pick = prng.below(100);
        kind = pick < 30 ? KIND_STATIC : pick < 45 ? KIND_BLACKHOLE : pick < 88 ? KIND_PROPAGATED : KIND_RESERVED;
        candidate_length = length;
        if (prng.chance(50))
          candidate_length = prng.below(length + 1);
        valid = prng.chance(80);
        origin = prng.below(4);
        attachment = prng.below(64);
        records.push_back(record(valid, kind, origin, candidate_length, attachment));
      end
      return entry_of(records);
    endfunction

    // a static and a blackhole record at the longest length, in random records
    function bit [127:0] tie_entry(int length);
      bit [127:0] entry;
      int first;
      int second;
      entry = random_entry(length);
      first = below(CANDIDATES);
      second = (first + 1 + below(CANDIDATES - 1)) % CANDIDATES;
      entry[17 * first +: 17] = record(1, KIND_STATIC, below(4), length, below(64));
      entry[17 * second +: 17] = record(1, KIND_BLACKHOLE, below(4), length, below(64));
      return entry;
    endfunction

    // each arm returns on its own, because verilator evaluates both calls of
    // an if/else that assigns one wide variable
    function bit [127:0] style_entry(int style, int length, int attachment);
      if (style == 0)
        return static_entry(length, attachment);
      if (style == 1)
        return random_entry(length);
      return tie_entry(length);
    endfunction

    function bit [127:0] retarget_entry(bit [127:0] entry, bit [5:0] change);
      for (int i = 0; i < CANDIDATES; i++)
        entry[17 * i +: 6] = entry[17 * i +: 6] ^ change;
      return entry;
    endfunction

    // prefixes and nodes

    function bit [31:0] prefix_mask(int length);
      if (length == 0)
        return 32'd0;
      return ~(32'hffff_ffff >> length);
    endfunction

    function int route_level(int length);
      return (length >= 28) ? 7 : length / 4;
    endfunction

    function int route_position(bit [31:0] prefix, int length);
      int k;
      int l;
      int stride;
      k = route_level(length);
      l = length - 4 * k;
      stride = (prefix >> (28 - 4 * k)) & 15;
      return (1 << l) - 1 + (stride >> (4 - l));
    endfunction

    function route_t route(bit [31:0] prefix, int length, bit [127:0] entry);
      route_t r;
      r.prefix = prefix & prefix_mask(length);
      r.length = length;
      r.entry = entry;
      return r;
    endfunction

    function int find_node(int level, bit [31:0] path);
      if (node_place.exists({4'(level), path}))
        return node_place[{4'(level), path}];
      return -1;
    endfunction

    function int ensure_node(int level, bit [31:0] path);
      int found;
      trie_node_t node;
      found = find_node(level, path);
      if (found >= 0)
        return found;
      node.level = level;
      node.path = path;
      node.number = -1;
      node.external = '0;
      node.internal = '0;
      node.child_base = prng.below(256);
      node.result_base = prng.below(512);
      nodes.push_back(node);
      node_place[{4'(level), path}] = nodes.size() - 1;
      return nodes.size() - 1;
    endfunction

    function bit [127:0] encode_node(trie_node_t node, bit [7:0] order);
      bit [63:0] word;
      word = prng.next64();
      if (node.level < 7) begin
        word[15:0] = node.external;
        word[30:16] = node.internal[14:0];
        word[38:31] = 8'(node.child_base);
        word[47:39] = 9'(node.result_base);
        if (node.level == 0)
          word[55:48] = order;
      end else begin
        word[30:0] = node.internal;
        word[47:39] = 9'(node.result_base);
      end
      return {64'd0, word};
    endfunction

    function void place(int area);
      for (int j = 1; j < 8; j++)
        node_cursor[j] = 24 * area;
      result_cursor = 48 * area;
    endfunction

    // tree bitmap from a prefix list, results first and the root last
    function void build(route_list_t routes, int route_table, bit epoch, bit [7:0] order);
      int root;
      nodes.delete();
      node_place.delete();
      node_entry.delete();
      built.delete();
      root = ensure_node(0, 32'd0);
      nodes[root].number = 2 * route_table + epoch;
      foreach (routes[r])
        for (int j = 1; j <= route_level(routes[r].length); j++)
          void'(ensure_node(j, routes[r].prefix & prefix_mask(4 * j)));

      for (int j = 0; j < 7; j++)
        foreach (nodes[i]) begin
          trie_node_t node;
          int count;
          if (nodes[i].level != j)
            continue;
          node = nodes[i];
          count = 0;
          for (int s = 0; s < 16; s++) begin
            int child;
            child = find_node(j + 1, node.path | (32'(s) << (28 - 4 * j)));
            if (child < 0)
              continue;
            node.external[s] = 1'b1;
            nodes[child].number = (node_cursor[j + 1] + count) % 256;
            count++;
          end
          if (count > 0) begin
            node.child_base = node_cursor[j + 1];
            node_cursor[j + 1] = (node_cursor[j + 1] + count) % 256;
          end
          nodes[i] = node;
        end

      foreach (routes[r]) begin
        trie_node_t node;
        int i;
        int q;
        i = find_node(route_level(routes[r].length), routes[r].prefix & prefix_mask(4 * route_level(routes[r].length)));
        q = route_position(routes[r].prefix, routes[r].length);
        node = nodes[i];
        if (node.internal[q])
          continue;
        node.internal[q] = 1'b1;
        nodes[i] = node;
        node_entry[32 * i + q] = routes[r].entry;
      end

      foreach (nodes[i]) begin
        int count;
        if (nodes[i].internal == 0)
          continue;
        if (numbered_size > 0) begin
          nodes[i].result_base = numbered_start + prng.below(numbered_size + 1 - popcount({1'b0, nodes[i].internal}));
          continue;
        end
        nodes[i].result_base = result_cursor;
        count = 0;
        for (int q = 0; q < 31; q++) begin
          word_t word;
          if (!nodes[i].internal[q])
            continue;
          word.target = TARGET_RESULT;
          word.address = (result_cursor + count) % 512;
          word.data = node_entry[32 * i + q];
          built.push_back(word);
          count++;
        end
        result_cursor = (result_cursor + count) % 512;
      end

      for (int j = 7; j >= 0; j--)
        foreach (nodes[i]) begin
          word_t word;
          if (nodes[i].level != j)
            continue;
          word.target = j;
          word.address = nodes[i].number;
          word.data = encode_node(nodes[i], order);
          built.push_back(word);
        end
    endfunction

    // prefixes clustered round a few addresses, so that they nest deeply
    function route_list_t random_routes(int count, int style);
      route_list_t routes;
      bit [31:0] hot [4];
      foreach (hot[i])
        hot[i] = prng.next();
      while (routes.size() < count) begin
        bit [31:0] prefix;
        bit [127:0] entry;
        int pick;
        int length;
        bit duplicate;
        pick = prng.below(4);
        prefix = hot[pick];
        if (prng.chance(30))
          prefix ^= 32'd1 << prng.below(32);
        if (prng.chance(15))
          length = prng.below(9);
        else
          length = prng.below(33);
        prefix &= prefix_mask(length);
        duplicate = 0;
        foreach (routes[i])
          if (routes[i].prefix == prefix && routes[i].length == length)
            duplicate = 1;
        if (duplicate)
          continue;
        entry = style_entry(style, length, 1 + routes.size());
        routes.push_back(route(prefix, length, entry));
      end
      return routes;
    endfunction

    function bit [7:0] random_order();
      return 8'(prng.next());
    endfunction

    // the prefixes of each node along one address, those up to a cut length
    // at one density and the longer ones at another, and sibling children, so
    // that every length wins at every level with many set bits below it
    function route_list_t dense_routes(bit [31:0] destination, int first_cut, int high, int low, int siblings);
      route_list_t routes;
      for (int k = 0; k < 8; k++) begin
        bit [31:0] base;
        int top;
        int cut;
        base = destination & prefix_mask(4 * k);
        top = k < 7 ? 3 : 4;
        cut = (first_cut + k) % (top + 1);
        for (int l = 0; l <= top; l++)
          for (int v = 0; v < (1 << l); v++)
            if (prng.chance(l <= cut ? high : low))
              routes.push_back(route(l == 0 ? base : base | (32'(v) << (32 - 4 * k - l)), 4 * k + l, '0));
        if (k < 7)
          for (int s = 0; s < 16; s++)
            if (s != destination[28 - 4 * k +: 4] && prng.chance(siblings))
              routes.push_back(route(base | (32'(s) << (28 - 4 * k)), 4 * k + 4, '0));
      end
      return routes;
    endfunction

    // one prefix per level along one address, with a second copy of each
    // node's results, so that rewriting any one word changes some answer
    function void build_path(int route_table, int area, int alternate_area, bit [7:0] order);
      route_list_t routes;
      int alternate;
      path_table = route_table;
      path_destination = prng.next();
      foreach (path_lengths[i]) begin
        bit [16:0] records [$];
        records.push_back(record(1, KIND_STATIC, prng.below(4), path_lengths[i], 1 + i));
        records.push_back(record(1, KIND_PROPAGATED, prng.below(4), path_lengths[i] + 1, 20 + i));
        routes.push_back(route(path_destination, path_lengths[i], entry_of(records)));
      end
      place(area);
      result_cursor = 250;
      build(routes, route_table, 0, order);
      path_entry_address.delete();
      path_entry_data.delete();
      foreach (built[i])
        if (built[i].target == TARGET_RESULT) begin
          path_entry_address.push_back(built[i].address);
          path_entry_data.push_back(built[i].data);
        end

      alternate = 48 * alternate_area;
      for (int k = 0; k < 8; k++) begin
        int i;
        trie_node_t node;
        i = find_node(k, path_destination & prefix_mask(4 * k));
        node = nodes[i];
        path_number[k] = node.number;
        path_primary[k] = encode_node(node, order);
        node.result_base = alternate;
        for (int q = 0; q < 31; q++)
          if (node.internal[q]) begin
            word_t word;
            word.target = TARGET_RESULT;
            word.address = alternate;
            word.data = retarget_entry(node_entry[32 * i + q], 6'h20);
            built.push_back(word);
            alternate++;
          end
        path_alternate[k] = encode_node(node, order);
      end

      path_probe.delete();
      path_probe_level.delete();
      path_probe.push_back(path_destination ^ 32'h8000_0000);
      path_probe_level.push_back(0);
      for (int k = 0; k < 8; k++) begin
        path_probe.push_back(path_destination ^ (32'd1 << (28 - 4 * k)));
        path_probe_level.push_back(k);
      end
      path_probe.push_back(path_destination);
      path_probe_level.push_back(7);
    endfunction

    function bit [63:0] path_propagation(bit [9:0] eligible);
      bit [63:0] bits;
      bits = prng.next64();
      for (int i = 0; i < 10; i++) begin
        bits[20 + i] = eligible[i];
        bits[52 + i] = eligible[i];
      end
      return bits;
    endfunction
  endclass

  // lookup questions

  class probe_list;
    random_source prng;
    probe_t probes [$];
    int association_table [64];
    bit association_valid [64];

    function new(random_source source);
      prng = source;
      foreach (association_valid[a]) begin
        association_valid[a] = 0;
        association_table[a] = 0;
      end
    endfunction

    function void add(bit [5:0] source, bit [31:0] destination, bit [31:0] mask);
      probe_t probe;
      probe.source = source;
      probe.destination = destination;
      probe.mask = mask;
      probes.push_back(probe);
    endfunction

    function bit [5:0] source_of(int route_table);
      int sources [$];
      int pick;
      for (int a = 0; a < 64; a++)
        if (association_valid[a] && association_table[a] == route_table)
          sources.push_back(a);
      if (sources.size() == 0)
        return 6'(prng.below(64));
      pick = prng.below(sources.size());
      return 6'(sources[pick]);
    endfunction

    // each prefix, its exact address and its last bit flipped
    function void add_routes(route_list_t routes, int route_table);
      foreach (routes[r]) begin
        bit [31:0] low;
        low = routes[r].length == 0 ? 32'hffff_ffff : 32'hffff_ffff >> routes[r].length;
        add(source_of(route_table), routes[r].prefix, low);
        add(source_of(route_table), routes[r].prefix, 32'd0);
        if (routes[r].length > 0)
          add(source_of(route_table), routes[r].prefix ^ (32'h8000_0000 >> (routes[r].length - 1)), low);
      end
    endfunction

    function void add_random(int count);
      repeat (count) begin
        bit [5:0] source;
        source = 6'(prng.below(64));
        add(source, prng.next(), 32'hffff_ffff);
      end
    endfunction

    function void add_path(trie_builder trie, int level, int source);
      foreach (trie.path_probe[i])
        if (level < 0 || trie.path_probe_level[i] == level)
          add(source < 0 ? source_of(trie.path_table) : 6'(source), trie.path_probe[i], 32'd0);
    endfunction
  endclass

  // configuration beats

  class config_writer;
    random_source prng;
    beat_t beats [$];
    bit [127:0] shadow [TARGETS][512];
    bit shadow_valid [TARGETS][512];

    function new(random_source source);
      prng = source;
      foreach (shadow_valid[target, address]) begin
        shadow_valid[target][address] = 0;
        shadow[target][address] = '0;
      end
    endfunction

    function bit [55:0] beat_word(bit [1:0] command, int target, int address, int chunk, bit [31:0] data);
      bit [4:0] unused;
      unused = 5'(prng.next());
      return {OPCODE_BEAT, command, 4'(target), 9'(address), 2'(chunk), unused, data};
    endfunction

    function void queue_raw(bit [55:0] word, int mode);
      beat_t beat;
      beat.word = word;
      beat.mode = mode;
      beats.push_back(beat);
    endfunction

    // chunks in random order, last chunk last, junk above the table depth
    function void queue_word(int target, int address, bit [127:0] data, int mode);
      int chunks [$];
      int last;
      int depth;
      int wide_address;
      last = last_chunk(target);
      depth = table_depth(target);
      for (int c = 0; c < last; c++)
        chunks.push_back(c);
      for (int i = chunks.size() - 1; i > 0; i--) begin
        int j;
        int swap;
        j = prng.below(i + 1);
        swap = chunks[i];
        chunks[i] = chunks[j];
        chunks[j] = swap;
      end
      chunks.push_back(last);
      wide_address = address % depth + depth * prng.below(512 / depth);
      foreach (chunks[i])
        queue_raw(beat_word(COMMAND_WRITE, target, wide_address, chunks[i], data[32 * chunks[i] +: 32]), mode);
      shadow[target][address % depth] = data & width_mask(target);
      shadow_valid[target][address % depth] = 1;
    endfunction

    function void queue_commit(int route_table, bit epoch, int mode);
      int target;
      int chunk;
      target = prng.below(TARGETS);
      chunk = prng.below(4);
      queue_raw(beat_word(COMMAND_COMMIT, target, {1'b0, epoch, 7'(route_table)}, chunk, prng.next()), mode);
    endfunction

    function void queue_built(trie_builder trie, int mode);
      foreach (trie.built[i])
        queue_word(trie.built[i].target, trie.built[i].address, trie.built[i].data, mode);
    endfunction

    function void queue_propagation(int route_table, bit [63:0] bits, int mode);
      queue_word(TARGET_PROPAGATION, route_table, {64'd0, bits}, mode);
    endfunction

    // rewrite what a reset left unwritten or uncertain, as software would
    function int resend(merino_ref model, bit unknown_only, int mode);
      int count;
      count = 0;
      for (int target = 0; target < TARGETS; target++)
        for (int address = 0; address < table_depth(target); address++) begin
          if (!shadow_valid[target][address])
            continue;
          if (model.known[target][address] &&
              (unknown_only || model.memory[target][address] == shadow[target][address]))
            continue;
          queue_word(target, address, shadow[target][address], mode);
          count++;
        end
      return count;
    endfunction
  endclass

  // ports

  logic clk;
  logic rst_n;
  logic [7:0] req_valid;
  logic [7:0] req_ready;
  logic [447:0] req_data;
  logic [7:0] rsp_valid;
  logic [191:0] rsp_data;
  logic scan_en;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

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

  // clock and watchdog

  real period_ns;

  initial begin
    real half;
    half = 0.52;
    if ($value$plusargs("period_ns=%f", half))
      half = half / 2.0;
    clk = 1'b0;
    forever #(half) clk = ~clk;
  end

  initial begin
    real limit;
    limit = 1.04;
    void'($value$plusargs("period_ns=%f", limit));
    #(limit * WATCHDOG_CYCLES);
    $display("BENCH FAIL watchdog after %0d cycles", WATCHDOG_CYCLES);
    $fatal(1, "watchdog");
  end

  // bench state

  merino_ref model;
  random_source prng;
  trie_builder trie;
  config_writer writer;
  string test_name;
  int unsigned seed;

  int edge_index;
  bit ready_expected [PIPELINES];
  bit offer_valid [PIPELINES];
  bit [55:0] offer_word [PIPELINES];
  bit offer_beat;
  bit accepted_last [PIPELINES];
  bit armed_ready;
  bit armed_response;

  int offer_pct [PIPELINES];
  int hold_pct;
  int withdraw_pct;
  int illegal_pct;
  bit pair_sources;
  bit [5:0] pair_source [2];
  probe_list lookups;
  bit [55:0] illegal_beats [$];

  bit rst_target;
  real rst_phase;
  bit engine_started = 1'b0;

  // routes of the selection test, each named after the case it holds
  typedef struct {
    int route_table;
    bit [31:0] prefix;
    int length;
    string name;
    int checked;
    int wrong;
    int differ;
    int reasons;
  } named_case_t;

  named_case_t named_cases [$];
  int tie_count;
  int tie_wrong;
  int differ_count;
  int reason_count;
  int reason_wrong;
  int drop_fields [3];

  int errors;
  int latency_max;
  int responses_checked;
  int outcome_count [4];
  int accepted_count;
  int bubble_count;
  int wait_count;

  function automatic bit [31:0] random32();
    return prng.next();
  endfunction

  function automatic bit [63:0] random64();
    return prng.next64();
  endfunction

  function automatic bit [127:0] random128();
    return prng.next128();
  endfunction

  function automatic int below(int limit);
    return prng.below(limit);
  endfunction

  function automatic bit chance(int percent);
    return prng.chance(percent);
  endfunction

  function automatic real random_phase();
    if (chance(50))
      return 0.05 + 0.3 * below(100) / 100.0;
    return 0.45 + 0.4 * below(100) / 100.0;
  endfunction

  // a mismatch that a case or the tie count also tallies, so it never stops the run
  function automatic void report(string message);
    errors++;
    $display("mismatch at edge %0d: %s", edge_index, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("mismatch at edge %0d: %s", edge_index, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: %0d mismatches, stopped", test_name, errors);
      $fatal(1, "too many mismatches");
    end
  endfunction

  function automatic void name_case(int route_table, route_t route, string name);
    named_case_t named;
    named.route_table = route_table;
    named.prefix = route.prefix;
    named.length = route.length;
    named.name = name;
    named.checked = 0;
    named.wrong = 0;
    named.differ = 0;
    named.reasons = 0;
    named_cases.push_back(named);
  endfunction

  // the longest named route that holds the lookup's destination
  function automatic int case_of(response_t response);
    int found;
    found = -1;
    foreach (named_cases[i]) begin
      if (named_cases[i].route_table != response.route_table)
        continue;
      if (((response.request[31:0] ^ named_cases[i].prefix) & trie.prefix_mask(named_cases[i].length)) != 0)
        continue;
      if (found < 0 || named_cases[i].length > named_cases[found].length)
        found = i;
    end
    return found;
  endfunction

  // a named case reports its first wrong response, and a response that the
  // other rule 2 or the other drop reason explains reports its first few, as a
  // tie or a drop reason; all of them count the others
  function automatic void wrong_response(int named, response_t response, bit [23:0] observed, string message);
    bit as_other_rule;
    bit as_other_reason;
    as_other_rule = response.rules_differ && observed === {response.tag, response.other_rule};
    as_other_reason = response.reasons_differ && observed === {response.tag, response.other_reason};
    if (response.rules_differ)
      message = $sformatf("%s (the other rule 2 gives %h)", message, {response.tag, response.other_rule});
    if (response.reasons_differ)
      message = $sformatf("%s (the other drop reason gives %h)", message, {response.tag, response.other_reason});
    if (named >= 0) begin
      named_cases[named].wrong++;
      if (named_cases[named].wrong == 1)
        report($sformatf("%s, case %s", message, named_cases[named].name));
    end else if (response.tie && as_other_rule) begin
      tie_wrong++;
      if (tie_wrong <= TIE_REPORTS)
        report($sformatf("%s, static and blackhole tie", message));
    end else if (as_other_reason) begin
      reason_wrong++;
      if (reason_wrong <= REASON_REPORTS)
        report($sformatf("%s, drop reason", message));
    end else begin
      fail(message);
    end
  endfunction

  // one clock cycle

  function automatic bit beat_completes(bit [55:0] word);
    int target;
    if (word[53:52] == COMMAND_COMMIT)
      return 1;
    if (word[53:52] != COMMAND_WRITE)
      return 0;
    target = word[51:48];
    return target < TARGETS && word[38:37] == last_chunk(target);
  endfunction

  function automatic bit beat_allowed(beat_t beat, int n);
    if (beat.mode == MODE_BURST || !beat_completes(beat.word))
      return 1;
    if (beat.mode == MODE_PACED)
      return !model.item_would_wait(n + 1);
    return !model.item_would_wait(n + 2);
  endfunction

  function automatic bit [55:0] make_lookup(int p);
    probe_t probe;
    int pick;
    bit [1:0] opcode;
    bit [15:0] tag;
    bit [31:0] destination;
    pick = below(lookups.probes.size());
    probe = lookups.probes[pick];
    destination = (probe.destination & ~probe.mask) | (random32() & probe.mask);
    opcode = OPCODE_LOOKUP;
    if (chance(illegal_pct)) begin
      if (p == 0)
        opcode = 2'(2 + below(2));
      else
        opcode = 2'(1 + below(3));
      if (opcode == OPCODE_BEAT && illegal_beats.size() > 0 && chance(60)) begin
        pick = below(illegal_beats.size());
        return illegal_beats[pick];
      end
    end
    tag = 16'(random32());
    return {opcode, tag, probe.source, destination};
  endfunction

  function automatic void drive_offers();
    int n;
    n = edge_index;
    for (int p = 0; p < PIPELINES; p++) begin
      bit pending;
      pending = offer_valid[p] && !accepted_last[p];

      // an offer that the port refuses may be withdrawn, and junk goes on the lane
      if (pending && !ready_expected[p] && chance(withdraw_pct)) begin
        offer_valid[p] = 0;
        offer_word[p] = 56'(random64());
        if (p == 0)
          offer_beat = 0;
        continue;
      end

      // a beat may displace a lookup that is waiting on pipeline 0
      if (p == 0) begin
        bit pending_beat;
        pending_beat = pending && offer_beat;
        if (pending_beat && chance(hold_pct))
          continue;
        offer_beat = 0;
        if (!pending_beat && writer.beats.size() > 0 && beat_allowed(writer.beats[0], n)) begin
          offer_valid[0] = 1;
          offer_word[0] = writer.beats[0].word;
          offer_beat = 1;
          continue;
        end
        if (pending_beat)
          pending = 0;
      end
      if (pending && chance(hold_pct))
        continue;
      offer_valid[p] = lookups.probes.size() > 0 && chance(offer_pct[p]);
      if (offer_valid[p])
        offer_word[p] = make_lookup(p);
      else
        offer_word[p] = 56'(random64());
    end

    // sharing attachments see the same lookups on pipelines p and p+4
    if (pair_sources)
      for (int p = 0; p < 4; p++) begin
        if (p == 0 && offer_beat)
          continue;
        if (offer_valid[p] && offer_word[p][55:54] == OPCODE_LOOKUP) begin
          offer_word[p][37:32] = pair_source[0];
          offer_valid[p + 4] = 1;
          offer_word[p + 4] = offer_word[p];
          offer_word[p + 4][37:32] = pair_source[1];
        end
      end

    for (int p = 0; p < PIPELINES; p++) begin
      req_valid[p] = offer_valid[p];
      req_data[56 * p +: 56] = offer_word[p];
    end
  endfunction

  logic [23:0] last_response [PIPELINES];
  bit last_known [PIPELINES];

  function automatic void check_outputs();
    int n;
    n = edge_index;
    // the response register may load a discarded slot at the edge that resets it
    if (model.reset_low >= 0 && n == model.reset_low + 4)
      for (int p = 0; p < PIPELINES; p++)
        last_known[p] = 0;
    if (!armed_ready && model.reset_low >= 0 && n >= model.reset_low + 3)
      armed_ready = 1;
    if (!armed_response && model.reset_low >= 0 && n >= model.reset_low + 4)
      armed_response = 1;
    for (int p = 0; p < PIPELINES; p++) begin
      if (armed_ready && req_ready[p] !== ready_expected[p])
        fail($sformatf("pipeline %0d req_ready %b, expected %b", p, req_ready[p], ready_expected[p]));
      if (!armed_response)
        continue;
      if (rsp_valid[p] === 1'b1) begin
        response_t response;
        bit [23:0] word;
        int named;
        if (model.expected[p].size() == 0) begin
          fail($sformatf("pipeline %0d response %h with no request", p, rsp_data[24 * p +: 24]));
          continue;
        end
        response = model.expected[p].pop_front();
        if (n - response.accepted > latency_max)
          latency_max = n - response.accepted;
        responses_checked++;
        outcome_count[response.outcome]++;
        named = case_of(response);
        if (named >= 0) begin
          named_cases[named].checked++;
          if (response.rules_differ)
            named_cases[named].differ++;
          if (response.reasons_differ)
            named_cases[named].reasons++;
        end
        if (response.tie)
          tie_count++;
        if (response.rules_differ)
          differ_count++;
        if (response.reasons_differ)
          reason_count++;
        if (response.outcome == OUTCOME_DROP)
          drop_fields[response.field == 0 ? 0 : response.field == 63 ? 1 : 2]++;
        word = {response.tag, response.outcome, response.attachment};
        if (n - response.accepted != LATENCY)
          fail($sformatf("pipeline %0d response to the request of edge %0d after %0d edges", p,
                         response.accepted, n - response.accepted));
        else if (!response.known)
          fail($sformatf("pipeline %0d request of edge %0d reads a word the bench never wrote", p,
                         response.accepted));
        else if (rsp_data[24 * p +: 24] !== word)
          wrong_response(named, response, rsp_data[24 * p +: 24],
                         $sformatf("pipeline %0d request %h of edge %0d: response %h, expected %h", p,
                                   response.request, response.accepted, rsp_data[24 * p +: 24], word));
        last_response[p] = rsp_data[24 * p +: 24];
        last_known[p] = 1;
      end else if (rsp_valid[p] !== 1'b0) begin
        fail($sformatf("pipeline %0d rsp_valid %b", p, rsp_valid[p]));
      end else if (last_known[p] && rsp_data[24 * p +: 24] !== last_response[p]) begin
        fail($sformatf("pipeline %0d rsp_data %h changed to %h while rsp_valid is low", p, last_response[p],
                       rsp_data[24 * p +: 24]));
      end else if (model.response_due(p, n)) begin
        response_t response;
        response = model.expected[p].pop_front();
        fail($sformatf("pipeline %0d no response to the request of edge %0d", p, response.accepted));
      end
    end
  endfunction

  task automatic cycle();
    bit accepted [PIPELINES];
    bit reset_change;
    @(posedge clk);
    edge_index++;
    for (int p = 0; p < PIPELINES; p++)
      accepted[p] = offer_valid[p] && ready_expected[p];
    model.clock_edge(edge_index, rst_n);
    if (model.bubble(edge_index))
      bubble_count++;
    for (int p = 0; p < PIPELINES; p++) begin
      accepted_last[p] = accepted[p];
      if (!accepted[p])
        continue;
      accepted_count++;
      model.accept_request(p, edge_index, offer_word[p]);
      if (p == 0 && offer_beat && writer.beats.size() > 0)
        void'(writer.beats.pop_front());
    end
    for (int p = 0; p < PIPELINES; p++)
      ready_expected[p] = model.ready(p, edge_index);
    if (!ready_expected[0] && ready_expected[1])
      wait_count++;

    // rst_n moves at a random point of the cycle, away from both edges
    reset_change = rst_n !== rst_target;
    if (reset_change && rst_phase < 0.4) begin
      #(period_ns * rst_phase);
      rst_n = rst_target;
      #(period_ns * (0.4 - rst_phase));
    end else begin
      #(period_ns * 0.4);
    end
    drive_offers();
    if (reset_change && rst_phase >= 0.4) begin
      #(period_ns * (rst_phase - 0.4));
      rst_n = rst_target;
      #(period_ns * (0.9 - rst_phase));
    end else begin
      #(period_ns * 0.5);
    end
    check_outputs();
  endtask

  // one process runs every cycle and the tests follow it by the event,
  // because verilator inlines a task body at each of its calls
  event cycle_done;

  initial begin
    wait (engine_started);
    forever begin
      cycle();
      ->cycle_done;
    end
  end

  task automatic run(int cycles);
    repeat (cycles)
      @(cycle_done);
  endtask

  task automatic settle();
    int spent;
    spent = 0;
    while ((writer.beats.size() > 0 || !model.idle()) && spent < SETTLE_LIMIT) begin
      @(cycle_done);
      spent++;
    end
    if (spent >= SETTLE_LIMIT)
      fail("configuration traffic never drained");
  endtask

  task automatic drain();
    settle();
    for (int p = 0; p < PIPELINES; p++)
      offer_pct[p] = 0;
    illegal_pct = 0;
    run(LATENCY + 6);
  endtask

  function automatic void offer_all(int percent);
    for (int p = 0; p < PIPELINES; p++)
      offer_pct[p] = percent;
  endfunction

  function automatic void queue_association(int source, bit valid, int route_table, int mode);
    lookups.association_valid[source] = valid;
    lookups.association_table[source] = route_table;
    writer.queue_word(TARGET_ASSOCIATION, source, {120'd0, 7'(route_table), valid}, mode);
  endfunction

  function automatic void probe_path_level(int level);
    lookups.probes.delete();
    lookups.add_path(trie, level, -1);
  endfunction

  function automatic void queue_path_node(int level, bit alternate, int mode);
    writer.queue_word(level, trie.path_number[level], alternate ? trie.path_alternate[level] : trie.path_primary[level],
                      mode);
  endfunction

  // common set-up

  task automatic power_up();
    rst_n = 1'b0;
    rst_target = 1'b0;
    run(8);
    rst_target = 1'b1;
    rst_phase = random_phase();
    run(5);
  endtask

  // rst_n falls in the next cycle (edge t), u is t + low_edges, and the task
  // returns at edge u or t + 4, whichever is later, after the reset has acted
  task automatic reset_pulse(int low_edges);
    rst_target = 1'b0;
    rst_phase = random_phase();
    run(low_edges);
    writer.beats.delete();
    rst_target = 1'b1;
    rst_phase = random_phase();
    run(low_edges < 4 ? 6 - low_edges : 2);
  endtask

  task automatic write_associations(int mode);
    for (int a = 0; a < 64; a++)
      queue_association(a, lookups.association_valid[a], lookups.association_table[a], mode);
  endtask

  // no table live yet
  task automatic expect_misses(int cycles);
    lookups.probes.delete();
    lookups.add_random(32);
    offer_all(100);
    run(cycles);
  endtask

  // tests

  route_list_t table_routes [int];

  localparam int NUMBERED_START = 100;
  localparam int NUMBERED_SIZE = 64;
  localparam int DENSE_PATHS = 5;

  function automatic void add_dense_probes(bit [31:0] destination, int route_table);
    for (int k = 0; k < 8; k++)
      lookups.add(lookups.source_of(route_table), destination, 32'hffff_ffff >> (4 * k));
    lookups.add(lookups.source_of(route_table), destination, 32'd0);
  endfunction

  task automatic test_match();
    route_list_t routes;
    bit [31:0] destination;
    bit [31:0] dense [2][DENSE_PATHS];

    for (int a = 0; a < 64; a++) begin
      lookups.association_valid[a] = a < 56;
      lookups.association_table[a] = a < 48 ? 10 + a % 6 : 100;
    end
    write_associations(MODE_BURST);
    settle();
    expect_misses(40);

    // every length along one address, with siblings
    destination = random32();
    for (int length = 0; length <= 32; length++)
      routes.push_back(trie.route(destination, length, trie.static_entry(length, 1 + length)));
    foreach (trie.path_lengths[i])
      if (trie.path_lengths[i] > 0 && trie.path_lengths[i] < 32)
        routes.push_back(trie.route(destination ^ (32'h8000_0000 >> trie.path_lengths[i]), trie.path_lengths[i] + 1,
                               trie.static_entry(trie.path_lengths[i] + 1, 34 + i)));
    table_routes[10] = routes;
    trie.place(1);
    trie.result_cursor = 230;
    trie.build(routes, 10, 0, trie.random_order());
    writer.queue_built(trie, MODE_BURST);

    // child and result numbers that wrap
    routes = trie.random_routes(16, 0);
    for (int s = 0; s < 4; s++)
      routes.push_back(trie.route({4'(s), 28'd0}, 4, trie.static_entry(4, 50 + s)));
    table_routes[11] = routes;
    for (int j = 1; j < 8; j++)
      trie.node_cursor[j] = 250;
    trie.result_cursor = 505;
    trie.build(routes, 11, 1, trie.random_order());
    writer.queue_built(trie, MODE_BURST);

    routes = trie.random_routes(20, 1);
    table_routes[12] = routes;
    trie.place(3);
    trie.result_cursor = 300;
    trie.build(routes, 12, 0, trie.random_order());
    writer.queue_built(trie, MODE_BURST);

    // no short prefixes, so many walks end without a match
    routes.delete();
    destination = random32();
    while (routes.size() < 12) begin
      int length;
      bit [31:0] spread;
      bit [127:0] entry;
      length = 8 + below(25);
      spread = ~trie.prefix_mask(8 + below(8));
      spread &= random32();
      entry = trie.static_entry(length, 60 + routes.size() % 4);
      routes.push_back(trie.route(destination ^ spread, length, entry));
    end
    table_routes[13] = routes;
    trie.place(5);
    trie.result_cursor = 350;
    trie.build(routes, 13, 0, trie.random_order());
    writer.queue_built(trie, MODE_BURST);

    settle();

    // dense tables on one region of results named by their address, so that
    // a count that is off by any amount reads another attachment
    for (int e = 0; e < NUMBERED_SIZE; e++)
      writer.queue_word(TARGET_RESULT, NUMBERED_START + e, trie.static_entry(0, (NUMBERED_START + e) % 64), MODE_BURST);
    trie.numbered_start = NUMBERED_START;
    trie.numbered_size = NUMBERED_SIZE;
    // table 14 fills every length up to the cut, table 15 leaves gaps
    for (int t = 0; t < 2; t++) begin
      routes.delete();
      for (int path = 0; path < DENSE_PATHS; path++) begin
        int high;
        int low;
        int siblings;
        high = t == 0 ? 100 : 80;
        low = t == 0 ? 30 * (path % 2) : 20;
        siblings = t == 0 ? 25 : 50;
        dense[t][path] = random32();
        routes = {routes, trie.dense_routes(dense[t][path], path, high, low, siblings)};
      end
      for (int j = 1; j < 8; j++)
        trie.node_cursor[j] = 130 + 60 * t;
      trie.build(routes, 14 + t, t, trie.random_order());
      writer.queue_built(trie, MODE_BURST);
      settle();
    end
    trie.numbered_size = 0;

    for (int t = 10; t < 16; t++)
      writer.queue_propagation(t, random64(), MODE_BURST);
    settle();
    expect_misses(30);

    writer.queue_commit(10, 0, MODE_PACED);
    writer.queue_commit(11, 1, MODE_PACED);
    writer.queue_commit(12, 0, MODE_PACED);
    writer.queue_commit(13, 0, MODE_PACED);
    writer.queue_commit(14, 0, MODE_PACED);
    writer.queue_commit(15, 1, MODE_PACED);
    lookups.probes.delete();
    for (int t = 10; t < 14; t++)
      lookups.add_routes(table_routes[t], t);
    lookups.add_random(40);
    for (int t = 0; t < 2; t++)
      for (int path = 0; path < DENSE_PATHS; path++)
        add_dense_probes(dense[t][path], 14 + t);
    offer_all(100);
    run(1500);

    // walks that end at every level of the dense tables
    lookups.probes.delete();
    for (int t = 0; t < 2; t++)
      for (int path = 0; path < DENSE_PATHS; path++)
        add_dense_probes(dense[t][path], 14 + t);
    run(2000);

    for (int t = 10; t < 14; t++)
      lookups.add_routes(table_routes[t], t);
    offer_all(60);
    hold_pct = 50;
    run(300);
  endtask

  function automatic bit [16:0] invalid_record();
    return trie.record(0, 2'(below(4)), below(4), below(64), below(64));
  endfunction

  task automatic test_select();
    bit [16:0] records [$];
    route_list_t routes;
    bit [63:0] propagation;
    bit [7:0] order_first;
    bit [7:0] order_second;
    int root_word;

    for (int a = 0; a < 64; a++) begin
      lookups.association_valid[a] = !(a >= 48 && a < 56);
      lookups.association_table[a] = a < 32 ? 20 : a < 48 ? 21 : 22;
    end
    write_associations(MODE_BURST);

    // ranks: class 0 is 2, class 1 is 0, class 2 is 3, class 3 is 1
    order_first = {2'd1, 2'd3, 2'd0, 2'd2};
    // ranks: class 0 and class 1 are 1, class 2 is 0, class 3 is 2
    order_second = {2'd2, 2'd0, 2'd1, 2'd1};
    propagation = '1;
    propagation[23] = 1'b0;
    propagation[27] = 1'b0;
    propagation[45] = 1'b0;

    for (int c = 0; c < 49; c++) begin
      string name;
      name = $sformatf("select %0d", c);
      records.delete();
      case (c)
        0: begin
          records.push_back(trie.record(1, KIND_STATIC, 0, 8, 1));
          records.push_back(trie.record(1, KIND_PROPAGATED, 0, 16, 2));
        end
        1: begin
          records.push_back(trie.record(1, KIND_PROPAGATED, 1, 16, 3));
          records.push_back(trie.record(1, KIND_STATIC, 2, 16, 4));
        end
        2: begin
          records.push_back(trie.record(1, KIND_PROPAGATED, 1, 16, 5));
          records.push_back(trie.record(1, KIND_BLACKHOLE, 2, 16, 6));
        end
        3: begin
          records.push_back(trie.record(1, KIND_STATIC, 2, 16, 7));
          records.push_back(trie.record(1, KIND_BLACKHOLE, 1, 16, 8));
        end
        4: begin
          records.push_back(trie.record(1, KIND_BLACKHOLE, 2, 16, 9));
          records.push_back(trie.record(1, KIND_STATIC, 1, 16, 10));
        end
        5: begin
          records.push_back(trie.record(1, KIND_STATIC, 0, 20, 11));
          records.push_back(trie.record(1, KIND_STATIC, 2, 20, 12));
          records.push_back(trie.record(1, KIND_STATIC, 3, 20, 13));
          records.push_back(trie.record(1, KIND_STATIC, 1, 20, 14));
        end
        6: begin
          records.push_back(trie.record(1, KIND_STATIC, 3, 20, 15));
          records.push_back(trie.record(1, KIND_STATIC, 3, 20, 16));
        end
        7: begin
          records.push_back(trie.record(1, KIND_PROPAGATED, 0, 20, 17));
          records.push_back(trie.record(1, KIND_PROPAGATED, 0, 20, 18));
        end
        8: begin
          records.push_back(trie.record(1, KIND_RESERVED, 1, 30, 19));
          records.push_back(trie.record(1, KIND_STATIC, 0, 10, 20));
        end
        9: begin
          records.push_back(trie.record(0, KIND_STATIC, 1, 30, 21));
          records.push_back(trie.record(1, KIND_STATIC, 0, 10, 22));
        end
        10: begin
          records.push_back(trie.record(1, KIND_PROPAGATED, 1, 30, 23));
          records.push_back(trie.record(1, KIND_STATIC, 0, 10, 24));
        end
        11: begin
          records.push_back(trie.record(1, KIND_RESERVED, 0, 9, 25));
          records.push_back(trie.record(0, KIND_STATIC, 0, 9, 26));
          records.push_back(trie.record(1, KIND_PROPAGATED, 0, 9, 27));
        end
        12: begin
          records.push_back(trie.record(1, KIND_STATIC, 0, 10, 28));
          records.push_back(trie.record(1, KIND_PROPAGATED, 3, 12, 29));
        end
        13: records.push_back(trie.record(1, KIND_BLACKHOLE, 2, 12, 30));
        14: begin
          for (int i = 0; i < 5; i++)
            records.push_back(trie.record(1, KIND_STATIC, 2, 10, 31 + i));
          records.push_back(trie.record(1, KIND_STATIC, 2, 11, 36));
        end
        15: begin
          records.push_back(trie.record(1, KIND_STATIC, 2, 14, 37));
          records.push_back(trie.record(1, KIND_PROPAGATED, 1, 14, 38));
          records.push_back(trie.record(1, KIND_STATIC, 0, 14, 39));
          records.push_back(trie.record(1, KIND_BLACKHOLE, 2, 14, 40));
          records.push_back(trie.record(1, KIND_STATIC, 1, 14, 41));
          records.push_back(trie.record(1, KIND_STATIC, 3, 14, 42));
        end
        16: begin
          records.push_back(trie.record(1, KIND_STATIC, 0, 20, 43));
          records.push_back(trie.record(1, KIND_STATIC, 1, 20, 44));
        end
        17: begin
          records.push_back(trie.record(1, KIND_PROPAGATED, 2, 40, 45));
          records.push_back(trie.record(1, KIND_PROPAGATED, 3, 5, 46));
          records.push_back(trie.record(1, KIND_BLACKHOLE, 0, 5, 47));
        end
        18: begin
          records.push_back(trie.record(1, KIND_PROPAGATED, 3, 63, 48));
          records.push_back(trie.record(1, KIND_STATIC, 0, 62, 49));
        end

        // static and blackhole records of one length
        20: begin
          name = "static then blackhole";
          records.push_back(trie.record(1, KIND_STATIC, 2, 24, 50));
          records.push_back(trie.record(1, KIND_BLACKHOLE, 2, 24, 51));
        end
        21: begin
          name = "blackhole then static";
          records.push_back(trie.record(1, KIND_BLACKHOLE, 2, 24, 52));
          records.push_back(trie.record(1, KIND_STATIC, 2, 24, 53));
        end
        22: begin
          name = "static in record 0, blackhole in record 6";
          records.push_back(trie.record(1, KIND_STATIC, 0, 24, 54));
          repeat (5)
            records.push_back(invalid_record());
          records.push_back(trie.record(1, KIND_BLACKHOLE, 0, 24, 55));
        end
        23: begin
          name = "blackhole in record 0, static in record 6";
          records.push_back(trie.record(1, KIND_BLACKHOLE, 0, 24, 56));
          repeat (5)
            records.push_back(invalid_record());
          records.push_back(trie.record(1, KIND_STATIC, 0, 24, 57));
        end

        // attachments 23 and 24 take turns in the propagation word, so one
        // propagated record is always eligible
        24: begin
          name = "static then blackhole beside an eligible propagated";
          records.push_back(trie.record(1, KIND_PROPAGATED, 1, 24, 23));
          records.push_back(trie.record(1, KIND_STATIC, 2, 24, 58));
          records.push_back(trie.record(1, KIND_PROPAGATED, 1, 24, 24));
          records.push_back(trie.record(1, KIND_BLACKHOLE, 2, 24, 59));
        end
        25: begin
          name = "blackhole then static beside an eligible propagated";
          records.push_back(trie.record(1, KIND_PROPAGATED, 1, 24, 24));
          records.push_back(trie.record(1, KIND_BLACKHOLE, 2, 24, 60));
          records.push_back(trie.record(1, KIND_PROPAGATED, 1, 24, 23));
          records.push_back(trie.record(1, KIND_STATIC, 2, 24, 61));
        end

        // records that must not take part
        26: begin
          name = "invalid blackholes beside static";
          records.push_back(trie.record(0, KIND_BLACKHOLE, 1, 27, 62));
          records.push_back(trie.record(0, KIND_BLACKHOLE, 1, 24, 63));
          records.push_back(trie.record(1, KIND_STATIC, 2, 24, 1));
        end
        27: begin
          name = "kind 3 beside static and blackhole";
          records.push_back(trie.record(1, KIND_RESERVED, 1, 24, 2));
          records.push_back(trie.record(1, KIND_STATIC, 2, 24, 3));
          records.push_back(trie.record(1, KIND_BLACKHOLE, 2, 24, 4));
        end
        28: begin
          name = "kind 3 beside static";
          records.push_back(trie.record(1, KIND_RESERVED, 1, 24, 5));
          records.push_back(trie.record(1, KIND_STATIC, 2, 24, 6));
        end

        // length still comes first
        29: begin
          name = "blackhole shorter than static";
          records.push_back(trie.record(1, KIND_BLACKHOLE, 1, 23, 7));
          records.push_back(trie.record(1, KIND_STATIC, 2, 24, 8));
        end
        30: begin
          name = "static shorter than blackhole";
          records.push_back(trie.record(1, KIND_STATIC, 1, 23, 9));
          records.push_back(trie.record(1, KIND_BLACKHOLE, 2, 24, 10));
        end

        // class 1 ranks ahead of class 3 in both origin orders
        31: begin
          name = "ranks favour static, static first";
          repeat (4)
            records.push_back(invalid_record());
          records.push_back(trie.record(1, KIND_STATIC, 1, 24, 11));
          records.push_back(trie.record(1, KIND_BLACKHOLE, 3, 24, 12));
        end
        32: begin
          name = "ranks favour static, blackhole first";
          repeat (2)
            records.push_back(invalid_record());
          records.push_back(trie.record(1, KIND_BLACKHOLE, 3, 24, 13));
          records.push_back(trie.record(1, KIND_STATIC, 1, 24, 14));
        end
        33: begin
          name = "ranks favour blackhole, static first";
          records.push_back(trie.record(1, KIND_STATIC, 3, 24, 15));
          records.push_back(trie.record(1, KIND_BLACKHOLE, 1, 24, 16));
        end
        34: begin
          name = "two statics and two blackholes";
          records.push_back(invalid_record());
          records.push_back(trie.record(1, KIND_STATIC, 1, 24, 17));
          records.push_back(trie.record(1, KIND_BLACKHOLE, 3, 24, 18));
          records.push_back(invalid_record());
          records.push_back(trie.record(1, KIND_STATIC, 2, 24, 19));
          records.push_back(trie.record(1, KIND_BLACKHOLE, 0, 24, 20));
        end

        // the winning blackhole's field, with shorter records beside it
        35: begin
          name = "drop reason 0";
          records.push_back(trie.record(1, KIND_BLACKHOLE, 1, 22, 63));
          records.push_back(trie.record(1, KIND_STATIC, 1, 23, 33));
          records.push_back(trie.record(1, KIND_BLACKHOLE, 2, 24, 0));
        end
        36: begin
          name = "drop reason 63";
          records.push_back(invalid_record());
          records.push_back(trie.record(1, KIND_STATIC, 0, 20, 2));
          records.push_back(trie.record(1, KIND_BLACKHOLE, 3, 24, 63));
        end
        37: begin
          name = "drop reason 42";
          repeat (3)
            records.push_back(invalid_record());
          records.push_back(trie.record(1, KIND_BLACKHOLE, 0, 24, 42));
          records.push_back(trie.record(1, KIND_BLACKHOLE, 1, 12, 21));
        end
        38: begin
          name = "drop reason 21 in record 6";
          repeat (6)
            records.push_back(invalid_record());
          records.push_back(trie.record(1, KIND_BLACKHOLE, 2, 24, 21));
        end

        // blackholes of one length: the first origin order ranks class 1
        // ahead of class 0 and class 3 ahead of class 2, and the second ranks
        // classes 0 and 1 equal and class 2 ahead of class 3
        39: begin
          name = "two blackholes, class 0 then class 1";
          records.push_back(trie.record(1, KIND_BLACKHOLE, 0, 24, 11));
          records.push_back(trie.record(1, KIND_BLACKHOLE, 1, 24, 52));
        end
        40: begin
          name = "two blackholes, class 2 then class 3";
          repeat (4)
            records.push_back(invalid_record());
          records.push_back(trie.record(1, KIND_BLACKHOLE, 2, 24, 38));
          records.push_back(trie.record(1, KIND_BLACKHOLE, 3, 24, 25));
        end
        41: begin
          name = "two blackholes of one class";
          records.push_back(trie.record(1, KIND_STATIC, 3, 23, 40));
          records.push_back(invalid_record());
          records.push_back(trie.record(1, KIND_BLACKHOLE, 3, 24, 44));
          records.push_back(trie.record(1, KIND_BLACKHOLE, 3, 24, 19));
        end
        42: begin
          name = "three blackholes of one length";
          records.push_back(invalid_record());
          records.push_back(trie.record(1, KIND_BLACKHOLE, 0, 24, 17));
          records.push_back(invalid_record());
          records.push_back(trie.record(1, KIND_BLACKHOLE, 2, 24, 34));
          repeat (2)
            records.push_back(invalid_record());
          records.push_back(trie.record(1, KIND_BLACKHOLE, 1, 24, 50));
        end
        43: begin
          name = "three blackholes, two of one rank";
          records.push_back(trie.record(1, KIND_PROPAGATED, 2, 24, 24));
          records.push_back(trie.record(1, KIND_BLACKHOLE, 0, 24, 57));
          repeat (2)
            records.push_back(invalid_record());
          records.push_back(trie.record(1, KIND_BLACKHOLE, 1, 24, 6));
          records.push_back(trie.record(1, KIND_BLACKHOLE, 3, 24, 28));
        end

        // length and kind against other records
        44: begin
          name = "drop reason 63 shorter than static";
          records.push_back(trie.record(1, KIND_BLACKHOLE, 1, 23, 63));
          records.push_back(trie.record(1, KIND_STATIC, 2, 24, 26));
        end
        45: begin
          name = "blackhole before propagated of its length";
          records.push_back(trie.record(1, KIND_PROPAGATED, 1, 24, 23));
          records.push_back(trie.record(1, KIND_PROPAGATED, 2, 24, 24));
          records.push_back(trie.record(1, KIND_BLACKHOLE, 0, 24, 13));
        end
        46: begin
          name = "blackhole below a longer propagated that comes and goes";
          records.push_back(trie.record(1, KIND_PROPAGATED, 1, 30, 27));
          records.push_back(trie.record(1, KIND_BLACKHOLE, 2, 24, 46));
        end
        47: begin
          name = "kind 3 longer than a blackhole";
          records.push_back(trie.record(1, KIND_RESERVED, 1, 28, 55));
          records.push_back(trie.record(1, KIND_BLACKHOLE, 2, 24, 12));
        end
        48: begin
          name = "kind 3 beside a blackhole of its length";
          records.push_back(trie.record(1, KIND_RESERVED, 1, 24, 49));
          records.push_back(trie.record(1, KIND_BLACKHOLE, 2, 24, 14));
        end
        default: ;
      endcase
      routes.push_back(trie.route({8'h0a, 8'(c), 16'd0}, 16 + c % 9, trie.entry_of(records)));
      name_case(20, routes[c], name);
    end
    table_routes[20] = routes;
    trie.place(1);
    trie.build(routes, 20, 0, order_first);
    writer.queue_built(trie, MODE_BURST);
    foreach (trie.nodes[i])
      if (trie.nodes[i].level == 0)
        root_word = i;
    writer.queue_word(0, 2 * 20 + 1, trie.encode_node(trie.nodes[root_word], order_second), MODE_BURST);
    writer.queue_propagation(20, propagation, MODE_BURST);

    // table 20 takes level 4 nodes up to 72
    routes = trie.random_routes(24, 1);
    table_routes[21] = routes;
    trie.place(4);
    trie.build(routes, 21, 0, trie.random_order());
    writer.queue_built(trie, MODE_BURST);
    trie.place(5);
    trie.build(routes, 21, 1, trie.random_order());
    writer.queue_built(trie, MODE_BURST);
    writer.queue_propagation(21, random64(), MODE_BURST);
    settle();
    expect_misses(30);

    writer.queue_commit(20, 0, MODE_PACED);
    writer.queue_commit(21, 0, MODE_PACED);
    lookups.probes.delete();
    lookups.add_routes(table_routes[20], 20);
    lookups.add_routes(table_routes[21], 21);
    for (int a = 48; a < 64; a++)
      lookups.add(6'(a), random32(), 32'hffff_ffff);
    offer_all(100);
    run(500);

    // other origin order, then other propagation words
    for (int round = 0; round < 4; round++) begin
      writer.queue_commit(20, round % 2 == 0, MODE_TIGHT);
      writer.queue_commit(21, round % 2 == 0, MODE_PACED);
      run(200);
      writer.queue_propagation(21, random64(), MODE_PACED);
      writer.queue_propagation(20, round % 2 == 0 ? ~propagation : propagation, MODE_PACED);
      run(150);
    end
  endtask

  // attachments 3 and 9 share table 5, asked alike on pipelines p and p+4
  task automatic test_order();
    route_list_t routes;
    trie_node_t root;
    bit live_epoch;

    for (int a = 0; a < 64; a++) begin
      lookups.association_valid[a] = a != 40;
      lookups.association_table[a] = (a == 3 || a == 9) ? 5 : 6;
    end
    write_associations(MODE_BURST);

    for (int r = 0; r < 12; r++) begin
      bit [16:0] records [$];
      bit [31:0] prefix;
      bit [1:0] kind;
      int length;
      int classes [4];
      foreach (classes[i])
        classes[i] = i;
      for (int i = 3; i > 0; i--) begin
        int j;
        int swap;
        j = below(i + 1);
        swap = classes[i];
        classes[i] = classes[j];
        classes[j] = swap;
      end
      kind = r % 3 == 2 ? KIND_PROPAGATED : KIND_STATIC;
      length = 8 + below(20);
      for (int i = 0; i < 4; i++)
        records.push_back(trie.record(1, i == 3 && r % 4 == 1 ? KIND_BLACKHOLE : kind, classes[i], length, 4 * r + i + 1));
      prefix = random32();
      routes.push_back(trie.route(prefix, length, trie.entry_of(records)));
    end
    table_routes[5] = routes;
    trie.place(1);
    trie.build(routes, 5, 0, trie.random_order());
    writer.queue_built(trie, MODE_BURST);
    root = trie.nodes[trie.find_node(0, 32'd0)];
    writer.queue_propagation(5, {64{1'b1}}, MODE_BURST);

    routes = trie.random_routes(12, 1);
    table_routes[6] = routes;
    trie.place(3);
    trie.build(routes, 6, 0, trie.random_order());
    writer.queue_built(trie, MODE_BURST);
    writer.queue_propagation(6, random64(), MODE_BURST);
    settle();
    expect_misses(30);

    writer.queue_commit(5, 0, MODE_PACED);
    writer.queue_commit(6, 0, MODE_PACED);
    lookups.probes.delete();
    lookups.add_routes(table_routes[5], 5);
    pair_sources = 1;
    pair_source[0] = 3;
    pair_source[1] = 9;
    offer_all(100);
    run(200);

    // new order in the idle root, then commit it
    live_epoch = 0;
    for (int round = 0; round < 8; round++) begin
      root.number = 2 * 5 + !live_epoch;
      writer.queue_word(0, root.number, trie.encode_node(root, trie.random_order()), MODE_BURST);
      writer.queue_commit(5, !live_epoch, round % 3 == 0 ? MODE_BURST : round % 3 == 1 ? MODE_TIGHT : MODE_PACED);
      live_epoch = !live_epoch;
      run(80);
    end

    // new order written in place into the live root
    for (int round = 0; round < 4; round++) begin
      root.number = 2 * 5 + live_epoch;
      writer.queue_word(0, root.number, trie.encode_node(root, trie.random_order()), MODE_PACED);
      run(60);
    end

    // the other sharer leaves and comes back
    queue_association(9, 1, 6, MODE_PACED);
    run(60);
    queue_association(9, 1, 5, MODE_PACED);
    run(60);
    pair_sources = 0;
  endtask

  task automatic test_propagate();
    route_list_t routes;

    for (int a = 0; a < 64; a++) begin
      lookups.association_valid[a] = 1;
      lookups.association_table[a] = a < 40 ? 30 : 31;
    end
    write_associations(MODE_BURST);

    for (int r = 0; r < 14; r++) begin
      bit [16:0] records [$];
      bit [31:0] prefix;
      int length;
      length = 4 + below(29);
      records.push_back(trie.record(1, KIND_STATIC, below(4), length - 2, 1 + r));
      for (int i = 0; i < 4; i++) begin
        int origin;
        origin = below(4);
        records.push_back(trie.record(1, KIND_PROPAGATED, origin, length - below(2), 16 + 4 * (r % 8) + i));
      end
      begin
        bit [1:0] kind;
        kind = chance(50) ? KIND_PROPAGATED : KIND_RESERVED;
        records.push_back(trie.record(1, kind, below(4), length, 48 + r));
      end
      prefix = random32();
      routes.push_back(trie.route(prefix, length, trie.entry_of(records)));
    end
    table_routes[30] = routes;
    trie.place(1);
    trie.build(routes, 30, 0, trie.random_order());
    writer.queue_built(trie, MODE_BURST);
    routes = trie.random_routes(10, 1);
    table_routes[31] = routes;
    trie.place(3);
    trie.build(routes, 31, 1, trie.random_order());
    writer.queue_built(trie, MODE_BURST);
    writer.queue_propagation(30, '0, MODE_BURST);
    writer.queue_propagation(31, '1, MODE_BURST);
    settle();
    expect_misses(30);

    writer.queue_commit(30, 0, MODE_PACED);
    writer.queue_commit(31, 1, MODE_PACED);
    lookups.probes.delete();
    lookups.add_routes(table_routes[30], 30);
    lookups.add_routes(table_routes[31], 31);
    offer_all(100);
    run(100);

    for (int change = 0; change < 40; change++) begin
      bit [63:0] bits;
      int mode;
      mode = change % 3;
      if (change % 4 == 0)
        bits = random64();
      else
        bits = writer.shadow[TARGET_PROPAGATION][30][63:0] ^ (64'd1 << (16 + below(48)));
      writer.queue_propagation(30, bits, mode);
      if (change % 5 == 0)
        writer.queue_propagation(31, random64(), mode);
      run(change % 4 == 0 ? 5 : 10 + below(40));
    end
  endtask

  // route table sweep

  localparam int SWEEP_RESULT = 400;

  // entry 15 drops, the others forward to attachments of their own
  function automatic bit [127:0] sweep_entry(int code);
    bit [16:0] records [$];
    if (code == 15)
      records.push_back(trie.record(1, KIND_BLACKHOLE, below(4), 0, below(64)));
    else
      records.push_back(trie.record(1, KIND_STATIC, below(4), 0, 1 + 4 * code + below(4)));
    return trie.entry_of(records);
  endfunction

  // a lone root whose answer tells its table's low bits and its epoch
  function automatic bit [127:0] sweep_root(int route_table, bit epoch);
    trie_node_t node;
    node.level = 0;
    node.path = '0;
    node.number = 2 * route_table + epoch;
    node.external = '0;
    node.internal = 31'd1;
    node.child_base = below(256);
    node.result_base = SWEEP_RESULT + 2 * (route_table % 8) + epoch;
    return trie.encode_node(node, trie.random_order());
  endfunction

  task automatic sweep_associations(int first_table);
    for (int a = 0; a < 64; a++)
      queue_association(a, 1, first_table + a, MODE_BURST);
    settle();
    run(40);
  endtask

  // epoch 2 picks one at random for each table
  task automatic sweep_commits(int first_table, int epoch);
    int order [64];
    foreach (order[i])
      order[i] = first_table + i;
    for (int i = 63; i > 0; i--) begin
      int j;
      int swap;
      j = below(i + 1);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    foreach (order[i]) begin
      writer.queue_commit(order[i], epoch == 2 ? chance(50) : epoch == 1, i % 3 == 0 ? MODE_TIGHT : MODE_PACED);
      run(4 + below(8));
    end
    settle();
    run(30);
  endtask

  // every route table committed and looked up in both epochs on every
  // pipeline, half of them at a time through the association map, with
  // misses before each commit and after a single-edge and a longer reset
  task automatic sweep_route_tables();
    for (int code = 0; code < 16; code++)
      writer.queue_word(TARGET_RESULT, SWEEP_RESULT + code, sweep_entry(code), MODE_BURST);
    for (int n = 0; n < 256; n++)
      writer.queue_word(0, n, sweep_root(n / 2, n % 2), MODE_BURST);
    lookups.probes.delete();
    for (int a = 0; a < 64; a++)
      lookups.add(6'(a), random32(), 32'hffff_ffff);
    offer_all(100);
    sweep_associations(0);

    sweep_commits(0, 0);
    sweep_commits(0, 1);
    sweep_associations(64);
    sweep_commits(64, 0);
    sweep_commits(64, 1);
    reset_pulse(1);
    run(40);
    sweep_commits(64, 2);
    sweep_associations(0);
    sweep_commits(0, 2);
    reset_pulse(2 + below(6));
    run(40);
  endtask

  // every table rewritten under probes that its words change
  task automatic test_tables();
    route_list_t routes;
    bit [63:0] propagation;

    sweep_route_tables();

    for (int a = 0; a < 64; a++) begin
      lookups.association_valid[a] = a < 48;
      lookups.association_table[a] = a < 24 ? 40 : 41;
    end
    write_associations(MODE_BURST);
    trie.build_path(40, 1, 6, trie.random_order());
    writer.queue_built(trie, MODE_BURST);
    routes = trie.random_routes(12, 1);
    table_routes[41] = routes;
    trie.place(3);
    trie.build(routes, 41, 0, trie.random_order());
    writer.queue_built(trie, MODE_BURST);
    propagation = trie.path_propagation(10'b1010101010);
    writer.queue_propagation(40, propagation, MODE_BURST);
    writer.queue_propagation(41, random64(), MODE_BURST);
    settle();
    expect_misses(30);

    writer.queue_commit(40, 0, MODE_PACED);
    writer.queue_commit(41, 0, MODE_PACED);
    probe_path_level(-1);
    offer_all(100);
    run(60);

    // node memory of every level
    for (int k = 0; k < 8; k++) begin
      probe_path_level(k);
      queue_path_node(k, 1, k % 3);
      run(40);
      queue_path_node(k, 0, (k + 1) % 3);
      run(40);
    end

    // result memory, both macros
    probe_path_level(-1);
    foreach (trie.path_entry_address[i]) begin
      writer.queue_word(TARGET_RESULT, trie.path_entry_address[i], trie.retarget_entry(trie.path_entry_data[i], 6'h10), i % 3);
      run(25);
    end
    foreach (trie.path_entry_address[i])
      writer.queue_word(TARGET_RESULT, trie.path_entry_address[i], trie.path_entry_data[i], MODE_BURST);
    run(60);

    // propagation map
    for (int change = 0; change < 6; change++) begin
      propagation = trie.path_propagation(10'(random32()));
      writer.queue_propagation(40, propagation, change % 3);
      run(30);
    end

    // association map
    for (int change = 0; change < 6; change++) begin
      int source;
      source = below(24);
      lookups.probes.delete();
      lookups.add_path(trie, -1, source);
      lookups.add_routes(table_routes[41], 41);
      queue_association(source, 0, 40, change % 3);
      run(12);
      queue_association(source, 1, 41, MODE_TIGHT);
      run(12);
      queue_association(source, 1, 40, MODE_BURST);
      run(12);
    end

    // commits to a root that points at the other result copies
    writer.queue_word(0, 2 * 40 + 1, trie.path_alternate[0], MODE_BURST);
    settle();
    probe_path_level(0);
    for (int round = 0; round < 6; round++) begin
      writer.queue_commit(40, round % 2 == 0, round % 3);
      run(30);
    end
    probe_path_level(-1);
    lookups.add_routes(table_routes[41], 41);
    run(100);
  endtask

  // back-to-back words of unequal landing delay
  task automatic test_burst();
    route_list_t routes;
    bit alternate [8];

    for (int a = 0; a < 64; a++) begin
      lookups.association_valid[a] = a < 60;
      lookups.association_table[a] = a < 40 ? 40 : 41;
    end
    write_associations(MODE_BURST);
    trie.build_path(40, 1, 6, trie.random_order());
    writer.queue_built(trie, MODE_BURST);
    routes = trie.random_routes(10, 1);
    table_routes[41] = routes;
    trie.place(3);
    trie.build(routes, 41, 0, trie.random_order());
    writer.queue_built(trie, MODE_BURST);
    trie.place(4);
    trie.build(routes, 41, 1, trie.random_order());
    writer.queue_built(trie, MODE_BURST);
    writer.queue_propagation(40, trie.path_propagation(10'b0110011001), MODE_BURST);
    writer.queue_propagation(41, random64(), MODE_BURST);
    settle();
    expect_misses(30);

    writer.queue_commit(40, 0, MODE_PACED);
    writer.queue_commit(41, 0, MODE_PACED);
    probe_path_level(-1);
    lookups.add_routes(table_routes[41], 41);
    offer_all(100);
    hold_pct = 50;
    run(50);

    foreach (alternate[k])
      alternate[k] = 0;
    for (int round = 0; round < 6; round++) begin
      int mode;
      mode = round < 4 ? MODE_BURST : MODE_TIGHT;
      for (int i = 0; i < 3; i++)
        writer.queue_propagation(40, trie.path_propagation(10'(random32())), mode);
      foreach (alternate[k])
        if (k inside {7, 5, 3, 0}) begin
          alternate[k] = !alternate[k];
          queue_path_node(k, alternate[k], mode);
        end
      queue_association(lookups.probes[0].source, round % 2 == 1, 40, mode);
      if (round % 2 == 1)
        writer.queue_commit(41, round % 4 == 1, mode);
      run(20 + below(60));
    end
    settle();
    run(40);

    // random words of every kind, as fast as the port takes them
    hold_pct = 30;
    for (int i = 0; i < 40; i++) begin
      int pick;
      pick = below(6);
      case (pick)
        0: writer.queue_propagation(40, trie.path_propagation(10'(random32())), MODE_BURST);
        1: begin
          int k;
          k = below(8);
          alternate[k] = !alternate[k];
          queue_path_node(k, alternate[k], MODE_BURST);
        end
        2: begin
          int e;
          e = below(trie.path_entry_address.size());
          writer.queue_word(TARGET_RESULT, trie.path_entry_address[e], trie.retarget_entry(trie.path_entry_data[e], 6'(below(2) * 16)), MODE_BURST);
        end
        3: begin
          int source;
          bit valid;
          source = below(40);
          valid = chance(80);
          queue_association(source, valid, chance(80) ? 40 : 41, MODE_BURST);
        end
        4: writer.queue_commit(41, below(2) == 1, MODE_BURST);
        default: writer.queue_propagation(41, random64(), MODE_BURST);
      endcase
      if (chance(20))
        run(below(30));
    end
    settle();
    run(60);

    // a result word completed behind a waiting item is held in the staging
    // word itself, while pipeline 0 carries other data
    foreach (alternate[k])
      if (alternate[k]) begin
        alternate[k] = 0;
        queue_path_node(k, 0, MODE_BURST);
      end
    settle();
    probe_path_level(-1);
    run(30);
    for (int round = 0; round < 8; round++) begin
      int e;
      int source;
      int chunks [3];
      bit [127:0] data;
      e = below(trie.path_entry_address.size());
      data = trie.path_entry_data[e];
      data[17 * 6 +: 17] = trie.record(1, KIND_STATIC, below(4), 63, below(64));
      chunks = '{0, 1, 2};
      for (int i = 2; i > 0; i--) begin
        int j;
        int swap;
        j = below(i + 1);
        swap = chunks[i];
        chunks[i] = chunks[j];
        chunks[j] = swap;
      end
      writer.queue_propagation(40, trie.path_propagation(10'(random32())), MODE_BURST);
      foreach (chunks[i])
        writer.queue_raw(writer.beat_word(COMMAND_WRITE, TARGET_RESULT, trie.path_entry_address[e], chunks[i],
                                          data[32 * chunks[i] +: 32]), MODE_BURST);
      if (round % 2 == 0) begin
        writer.queue_commit(41, chance(50), MODE_BURST);
      end else begin
        // the association beat takes chunk 0 of the staging word
        source = lookups.source_of(40);
        queue_association(source, 1, 40, MODE_BURST);
        data[31:0] = {24'd0, 7'd40, 1'b1};
      end
      writer.queue_raw(writer.beat_word(COMMAND_WRITE, TARGET_RESULT, trie.path_entry_address[e], 3, data[127:96]),
                       MODE_BURST);
      writer.shadow[TARGET_RESULT][trie.path_entry_address[e]] = data;
      run(60);
    end
  endtask

  function automatic bit [55:0] reserved_beat(bit [1:0] command, int target, int chunk);
    int address;
    address = below(512);
    return writer.beat_word(command, target, address, chunk, random32());
  endfunction

  task automatic test_illegal();
    route_list_t routes;
    bit [127:0] data;
    bit [127:0] other;

    for (int a = 0; a < 64; a++) begin
      lookups.association_valid[a] = a < 50;
      lookups.association_table[a] = a < 25 ? 10 : 11;
    end
    write_associations(MODE_BURST);
    routes = trie.random_routes(14, 0);
    table_routes[10] = routes;
    trie.place(1);
    trie.build(routes, 10, 0, trie.random_order());
    writer.queue_built(trie, MODE_BURST);
    trie.place(2);
    routes = trie.random_routes(8, 0);
    trie.build(routes, 10, 1, trie.random_order());
    writer.queue_built(trie, MODE_BURST);
    routes = trie.random_routes(14, 1);
    table_routes[11] = routes;
    trie.place(3);
    trie.build(routes, 11, 0, trie.random_order());
    writer.queue_built(trie, MODE_BURST);
    writer.queue_propagation(10, '1, MODE_BURST);
    writer.queue_propagation(11, random64(), MODE_BURST);
    settle();

    // beats on pipelines 1 to 7 that would commit or rewrite if taken
    illegal_beats.delete();
    illegal_beats.push_back(writer.beat_word(COMMAND_COMMIT, 0, {2'b00, 7'd10}, 0, random32()));
    illegal_beats.push_back(writer.beat_word(COMMAND_COMMIT, 0, {2'b01, 7'd10}, 0, random32()));
    illegal_beats.push_back(writer.beat_word(COMMAND_COMMIT, 0, {2'b00, 7'd11}, 0, random32()));
    illegal_beats.push_back(writer.beat_word(COMMAND_WRITE, TARGET_ASSOCIATION, 5, 0, 32'h0000_0017));
    illegal_beats.push_back(writer.beat_word(COMMAND_WRITE, TARGET_PROPAGATION, 10, 1, random32()));
    illegal_beats.push_back(writer.beat_word(COMMAND_WRITE, 0, 20, 1, random32()));
    lookups.probes.delete();
    lookups.add_random(30);
    offer_all(100);
    illegal_pct = 40;
    run(80);

    writer.queue_commit(10, 0, MODE_PACED);
    writer.queue_commit(11, 0, MODE_PACED);
    lookups.probes.delete();
    lookups.add_routes(table_routes[10], 10);
    lookups.add_routes(table_routes[11], 11);
    lookups.add_random(10);
    run(300);

    // reserved commands and targets between the chunks of a word
    illegal_pct = 25;
    for (int round = 0; round < 6; round++) begin
      int e;
      int target;
      e = below(40);
      data = random128();
      writer.queue_raw(writer.beat_word(COMMAND_WRITE, TARGET_RESULT, 48 + e, 0, data[31:0]), MODE_BURST);
      writer.queue_raw(reserved_beat(2'd2 + 2'(round % 2), below(16), 1), MODE_BURST);
      writer.queue_raw(writer.beat_word(COMMAND_WRITE, TARGET_RESULT, 48 + e, 1, data[63:32]), MODE_BURST);
      writer.queue_raw(reserved_beat(COMMAND_WRITE, 11 + below(5), 2), MODE_BURST);
      writer.queue_raw(writer.beat_word(COMMAND_WRITE, TARGET_RESULT, 48 + e, 2, data[95:64]), MODE_BURST);
      writer.queue_raw(reserved_beat(COMMAND_WRITE, 11 + below(5), 0), MODE_BURST);
      target = below(16);
      writer.queue_raw(reserved_beat(2'd2 + 2'(round / 3), target, below(4)), MODE_BURST);
      writer.queue_raw(writer.beat_word(COMMAND_WRITE, TARGET_RESULT, 48 + e, 3, data[127:96]), MODE_BURST);
      writer.shadow[TARGET_RESULT][48 + e] = data;
      writer.shadow_valid[TARGET_RESULT][48 + e] = 1;
      run(40);
    end
    settle();

    // the staging word keeps chunks from the word before
    data = random128();
    writer.queue_word(TARGET_RESULT, 50, data, MODE_PACED);
    other = data;
    other[127:96] = random32();
    writer.queue_raw(writer.beat_word(COMMAND_WRITE, TARGET_RESULT, 51, 3, other[127:96]), MODE_PACED);
    writer.shadow[TARGET_RESULT][51] = other;
    other[63:32] = random32();
    writer.queue_raw(writer.beat_word(COMMAND_WRITE, TARGET_ASSOCIATION, 7, 1, other[63:32]), MODE_PACED);
    writer.queue_raw(writer.beat_word(COMMAND_COMMIT, 3, {2'b00, 7'd11}, 2, random32()), MODE_PACED);
    writer.queue_raw(writer.beat_word(COMMAND_WRITE, TARGET_RESULT, 52, 3, other[127:96]), MODE_PACED);
    writer.shadow[TARGET_RESULT][52] = other;
    writer.queue_raw(writer.beat_word(COMMAND_WRITE, 2, 33, 3, random32()), MODE_PACED);
    writer.queue_raw(writer.beat_word(COMMAND_WRITE, TARGET_RESULT, 53, 2, random32()), MODE_PACED);
    writer.queue_raw(writer.beat_word(COMMAND_WRITE, TARGET_RESULT, 53, 2, other[95:64]), MODE_PACED);
    writer.queue_raw(writer.beat_word(COMMAND_WRITE, TARGET_RESULT, 53, 3, other[127:96]), MODE_PACED);
    writer.shadow[TARGET_RESULT][53] = other;
    run(200);
    settle();

    // tables whose words came through the staging paths
    hold_pct = 60;
    offer_all(70);
    run(200);
  endtask

  task automatic setup_tables(int first_table, int count, int mode);
    for (int t = 0; t < count; t++) begin
      route_list_t routes;
      routes = trie.random_routes(10, t % 2);
      table_routes[first_table + t] = routes;
      trie.place(2 * t + 1);
      trie.build(routes, first_table + t, 0, trie.random_order());
      writer.queue_built(trie, mode);
      writer.queue_propagation(first_table + t, random64(), mode);
    end
  endtask

  task automatic commit_tables(int first_table, int count, int mode);
    for (int t = 0; t < count; t++)
      writer.queue_commit(first_table + t, 0, mode);
  endtask

  task automatic probe_tables(int first_table, int count);
    lookups.probes.delete();
    for (int t = 0; t < count; t++)
      lookups.add_routes(table_routes[first_table + t], first_table + t);
    lookups.add_random(8);
  endtask

  // resets under full traffic, with words in flight or waiting
  task automatic test_reset_traffic();
    bit [127:0] entry;

    for (int a = 0; a < 64; a++) begin
      lookups.association_valid[a] = a < 60;
      lookups.association_table[a] = 70 + a % 3;
    end
    write_associations(MODE_BURST);
    setup_tables(70, 3, MODE_BURST);
    settle();
    commit_tables(70, 3, MODE_PACED);
    probe_tables(70, 3);
    offer_all(100);
    run(100);

    // rounds 8 to 11 take resets of one to three low edges
    for (int round = 0; round < 12; round++) begin
      int low_edges;
      low_edges = round < 8 ? 4 + below(6) : 1 + (round % 2) * below(3);
      if (round % 2 == 1) begin
        for (int i = 0; i < 4; i++) begin
          int route_table;
          route_table = 70 + 2 * below(2);
          writer.queue_propagation(route_table, random64(), MODE_BURST);
        end
        entry = trie.random_entry(16);
        writer.queue_word(TARGET_RESULT, 48 + below(4), entry, MODE_BURST);
      end
      if (round % 2 == 1)
        run(20 + below(30));
      else
        run(30 + below(100));
      if (round == 6)
        hold_pct = 50;
      reset_pulse(low_edges);

      // the first beat after reset goes in at edge u+4 in some rounds
      if (round % 3 == 0)
        writer.queue_commit(71, 0, MODE_BURST);
      run(4 + below(30));
      void'(writer.resend(model, 0, MODE_BURST));
      settle();
      run(below(20));
      commit_tables(70, 3, round % 2 == 1 ? MODE_BURST : MODE_PACED);
      run(60);
    end
  endtask

  // reset in mid-rewrite
  task automatic test_reset_rewrite();
    route_list_t routes;

    for (int a = 0; a < 64; a++) begin
      lookups.association_valid[a] = 1;
      lookups.association_table[a] = a < 32 ? 50 : 51;
    end
    write_associations(MODE_BURST);
    routes = trie.random_routes(12, 0);
    table_routes[50] = routes;
    trie.place(1);
    trie.build(routes, 50, 0, trie.random_order());
    writer.queue_built(trie, MODE_BURST);
    routes = trie.random_routes(12, 1);
    table_routes[51] = routes;
    trie.place(3);
    trie.build(routes, 51, 0, trie.random_order());
    writer.queue_built(trie, MODE_BURST);
    writer.queue_propagation(50, '1, MODE_BURST);
    writer.queue_propagation(51, '1, MODE_BURST);
    settle();
    writer.queue_commit(50, 0, MODE_PACED);
    writer.queue_commit(51, 0, MODE_PACED);
    probe_tables(50, 2);
    offer_all(100);
    run(80);

    for (int round = 0; round < 4; round++) begin
      route_list_t fresh;

      // rewrite table 50 in its idle epoch and table 51 in place
      fresh = trie.random_routes(12, round % 2);
      trie.place(round % 2 == 0 ? 2 : 1);
      trie.build(fresh, 50, round % 2 == 0, trie.random_order());
      writer.queue_built(trie, MODE_BURST);
      writer.queue_commit(50, round % 2 == 0, MODE_BURST);
      for (int e = 0; e < 6; e++)
        writer.queue_word(TARGET_RESULT, 48 * 3 + e, trie.random_entry(16), MODE_BURST);
      writer.queue_propagation(51, random64(), MODE_BURST);
      run(40 + 37 * round);
      reset_pulse(4 + round);

      // misses until the commit
      run(40);
      void'(writer.resend(model, 1, MODE_BURST));
      settle();
      run(20);
      writer.queue_commit(51, 0, MODE_PACED);
      run(60);

      // rewrite table 50 from the start and commit it
      trie.place(round % 2 == 0 ? 2 : 1);
      trie.build(fresh, 50, round % 2 == 0, trie.random_order());
      writer.queue_built(trie, MODE_BURST);
      writer.queue_commit(50, round % 2 == 0, MODE_PACED);
      table_routes[50] = fresh;
      probe_tables(50, 2);
      settle();
      run(60);
    end
  endtask

  int workload_rebuilds;

  function automatic void workload_rebuild(int route_table, bit epoch);
    route_list_t routes;
    routes = trie.random_routes(12, 1);
    table_routes[route_table] = routes;
    trie.place(2 * (route_table - 60) + epoch + 1);
    trie.build(routes, route_table, epoch, trie.random_order());
    writer.queue_built(trie, MODE_PACED);
    writer.queue_commit(route_table, epoch, MODE_PACED);
    workload_rebuilds++;
  endfunction

  // sustained lookups with paced rewrites and commits
  task automatic test_workload();
    int window;
    int window_start;
    int accepted_start;
    int bubble_start;
    int wait_start;
    int commits;
    bit epoch [4];
    real start_ns;
    real slots;
    bit [127:0] entry;

    for (int a = 0; a < 64; a++) begin
      lookups.association_valid[a] = a != 63;
      lookups.association_table[a] = 60 + a % 4;
    end
    write_associations(MODE_BURST);
    for (int t = 0; t < 4; t++) begin
      route_list_t routes;
      routes = trie.random_routes(12, 1);
      table_routes[60 + t] = routes;
      trie.place(2 * t + 1);
      trie.build(routes, 60 + t, 0, trie.random_order());
      writer.queue_built(trie, MODE_BURST);
      writer.queue_propagation(60 + t, random64(), MODE_BURST);
      epoch[t] = 0;
    end
    settle();
    expect_misses(30);
    commit_tables(60, 4, MODE_PACED);
    probe_tables(60, 4);
    offer_all(100);
    run(100);

    window = 4000;
    window_start = edge_index;
    accepted_start = accepted_count;
    bubble_start = bubble_count;
    wait_start = wait_count;
    start_ns = $realtime;
    commits = 0;
    while (edge_index < window_start + window) begin
      if (writer.beats.size() < 4) begin
        int pick;
        int t;
        pick = below(10);
        t = below(4);
        if (pick < 3) begin
          epoch[t] = !epoch[t];
          workload_rebuild(60 + t, epoch[t]);
          commits++;
        end else if (pick < 6) begin
          writer.queue_propagation(60 + t, random64(), MODE_PACED);
        end else if (pick < 8) begin
          int e;
          e = 48 * (2 * t + epoch[t] + 1) + below(4);
          entry = trie.random_entry(8 + below(24));
          writer.queue_word(TARGET_RESULT, e, entry, MODE_PACED);
        end else begin
          writer.queue_commit(60 + t, epoch[t], MODE_PACED);
          commits++;
        end
      end
      @(cycle_done);
      if (edge_index % 500 == 0)
        probe_tables(60, 4);
    end
    slots = 100.0 * (accepted_count - accepted_start + 8 * (bubble_count - bubble_start)) / (8.0 * window);
    $display("workload: %0d cycles, %0d accepted, %0d words, %0d commits, %0d rebuilds, %0d waiting cycles",
             window, accepted_count - accepted_start, bubble_count - bubble_start, commits, workload_rebuilds,
             wait_count - wait_start);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("FIGURE lookup_slots_pct %0.2f", slots);
    if (wait_count != wait_start)
      fail("an item waited in the workload");
  endtask

  // two or three blackhole records at the longest length, with fields of 0 and
  // 63 more often than others. They come from a source of their own, so that
  // the rest of the random runs' stimulus does not move.
  random_source blackhole_source;

  function automatic bit [127:0] add_blackholes(bit [127:0] entry, int length);
    int first;
    int step;
    int count;
    first = blackhole_source.below(CANDIDATES);
    step = 1 + blackhole_source.below(CANDIDATES - 1);
    count = 2 + blackhole_source.below(2);
    for (int i = 0; i < count; i++) begin
      int pick;
      int field;
      pick = blackhole_source.below(4);
      field = pick == 0 ? 0 : pick == 1 ? 63 : blackhole_source.below(64);
      entry[17 * ((first + i * step) % CANDIDATES) +: 17] = trie.record(1, KIND_BLACKHOLE, blackhole_source.below(4),
                                                                         length, field);
    end
    return entry;
  endfunction

  function automatic route_list_t with_blackholes(route_list_t routes);
    foreach (routes[r])
      if (blackhole_source.chance(25))
        routes[r].entry = add_blackholes(routes[r].entry, routes[r].length);
    return routes;
  endfunction

  task automatic test_random();
    int count;
    bit epoch [4];

    for (int a = 0; a < 64; a++) begin
      lookups.association_valid[a] = chance(90);
      lookups.association_table[a] = 90 + below(4);
    end
    write_associations(MODE_BURST);
    for (int t = 0; t < 4; t++) begin
      route_list_t routes;
      count = 6 + below(10);
      routes = with_blackholes(trie.random_routes(count, below(3)));
      table_routes[90 + t] = routes;
      trie.place(2 * t + 1);
      trie.build(routes, 90 + t, 0, trie.random_order());
      writer.queue_built(trie, MODE_BURST);
      writer.queue_propagation(90 + t, random64(), MODE_BURST);
      epoch[t] = 0;
    end
    settle();
    expect_misses(20);
    commit_tables(90, 4, MODE_BURST);
    probe_tables(90, 4);
    for (int p = 0; p < PIPELINES; p++)
      offer_pct[p] = 50 + below(51);
    run(100);

    for (int step = 0; step < 60; step++) begin
      int pick;
      int t;
      int mode;
      pick = below(100);
      t = below(4);
      mode = below(3);
      if (pick < 20) begin
        route_list_t routes;
        epoch[t] = !epoch[t];
        count = 4 + below(12);
        routes = with_blackholes(trie.random_routes(count, below(3)));
        table_routes[90 + t] = routes;
        trie.place(2 * t + epoch[t] + 1);
        trie.build(routes, 90 + t, epoch[t], trie.random_order());
        writer.queue_built(trie, mode);
        writer.queue_commit(90 + t, epoch[t], mode);
      end else if (pick < 40) begin
        writer.queue_propagation(90 + t, random64(), mode);
      end else if (pick < 55) begin
        bit [127:0] entry;
        int style;
        int length;
        // length before style, the order in which the simulator drew the
        // arguments of the single call that this replaces
        length = below(33);
        style = below(4) == 0 ? 2 : 1;
        entry = trie.style_entry(style, length, 0);
        if (blackhole_source.chance(50))
          entry = add_blackholes(entry, length);
        writer.queue_word(TARGET_RESULT, 48 * (2 * t + epoch[t] + 1) + below(6), entry, mode);
      end else if (pick < 65) begin
        int source;
        bit valid;
        source = below(64);
        valid = chance(85);
        queue_association(source, valid, 90 + below(4), mode);
      end else if (pick < 72) begin
        writer.queue_commit(90 + t, epoch[t], mode);
      end else if (pick < 80) begin
        hold_pct = below(100);
        illegal_pct = 0;
        if (below(3) == 0)
          illegal_pct = below(30);
        for (int p = 0; p < PIPELINES; p++) begin
          offer_pct[p] = 100;
          if (below(4) == 0)
            offer_pct[p] = below(100);
        end
      end else if (pick < 84) begin
        run(below(40));
        reset_pulse(chance(30) ? 1 + below(3) : 4 + below(8));
        run(below(30));
        void'(writer.resend(model, 0, MODE_BURST));
        for (int u = 0; u < 4; u++)
          writer.queue_commit(90 + u, epoch[u], MODE_BURST);
      end else begin
        probe_tables(90, 4);
      end
      run(below(60));
    end
    settle();
    run(50);
  endtask

  // main

  initial begin
    bit [63:0] start;
    if (RELEASES_NAMED != 1) begin
      $display("BENCH FAIL the model names %0d releases: define exactly one of %s", RELEASES_NAMED,
               "MERINO_RELEASE_1_1, MERINO_RELEASE_1_2 and MERINO_RELEASE_1_3");
      $fatal(1, "no single release");
    end
    period_ns = 1.04;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "match";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    start = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    foreach (test_name[i])
      start = (start ^ 64'(test_name[i])) * 64'h0000_0100_0000_01b3;
    prng = new(start);
    blackhole_source = new(~start);
    trie = new(prng);
    writer = new(prng);
    lookups = new(prng);
    model = new();

    edge_index = 0;
    errors = 0;
    latency_max = 0;
    responses_checked = 0;
    foreach (outcome_count[i])
      outcome_count[i] = 0;
    accepted_count = 0;
    bubble_count = 0;
    wait_count = 0;
    armed_ready = 0;
    armed_response = 0;
    offer_beat = 0;
    hold_pct = 100;
    withdraw_pct = 40;
    illegal_pct = 0;
    pair_sources = 0;
    workload_rebuilds = 0;
    rst_phase = 0.5;
    rst_n = 1'b0;
    rst_target = 1'b0;
    foreach (offer_valid[p]) begin
      offer_valid[p] = 0;
      offer_word[p] = '0;
      accepted_last[p] = 0;
      ready_expected[p] = 0;
      offer_pct[p] = 0;
    end
    req_valid = '0;
    req_data = '0;
    scan_en = 1'b0;
    scan_in = '0;

    tie_count = 0;
    tie_wrong = 0;
    differ_count = 0;
    reason_count = 0;
    reason_wrong = 0;
    foreach (drop_fields[i])
      drop_fields[i] = 0;
    $display("model of release %s", RELEASE_NAME);
    if (BLACKHOLE_FIRST)
      $display("selection rule 2: blackhole before static before propagated");
    else
      $display("selection rule 2: static and blackhole equal, before propagated");
    if (DROP_REASON)
      $display("drop reason: the winning record's attachment field");
    else
      $display("drop reason: 0");

    engine_started = 1;
    power_up();
    case (test_name)
      "match": test_match();
      "select": test_select();
      "order": test_order();
      "propagate": test_propagate();
      "tables": test_tables();
      "burst": test_burst();
      "illegal": test_illegal();
      "reset_traffic": test_reset_traffic();
      "reset_rewrite": test_reset_rewrite();
      "workload": test_workload();
      "random": test_random();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    drain();

    if (model.outstanding() != 0)
      fail($sformatf("%0d responses never came", model.outstanding()));
    if (model.unknown_lookups != 0)
      fail($sformatf("%0d lookups read words the bench never wrote", model.unknown_lookups));
    if (responses_checked == 0)
      fail("no response was checked");
    $display("%s: %0d cycles, %0d responses checked (%0d forward, %0d drop, %0d miss)", test_name, edge_index,
             responses_checked, outcome_count[OUTCOME_FORWARD], outcome_count[OUTCOME_DROP], outcome_count[OUTCOME_MISS]);
    $display("%s: %0d words, %0d cycles with pipeline 0 held by the queue, %0d words discarded by reset", test_name,
             bubble_count, wait_count, model.words_discarded);
    $display("%s: %0d responses with static and blackhole records at the winning length, %0d of them wrong", test_name,
             tie_count, tie_wrong);
    $display("%s: %0d responses answered otherwise by the other rule 2", test_name, differ_count);
    $display("%s: %0d drops whose winning record holds field 0, %0d field 63 and %0d another field", test_name,
             drop_fields[0], drop_fields[1], drop_fields[2]);
    $display("%s: %0d responses answered otherwise by the other drop reason, %0d of them wrong outside a case", test_name,
             reason_count, reason_wrong);
    if (test_name == "random" && (drop_fields[0] == 0 || drop_fields[1] == 0 || drop_fields[2] == 0))
      fail("the random drops missed field 0, field 63 or another field");
    foreach (named_cases[i]) begin
      $display("case %s: %0d responses checked, %0d wrong, %0d answered otherwise by the other rule 2, %0d by the other drop reason",
               named_cases[i].name, named_cases[i].checked, named_cases[i].wrong, named_cases[i].differ,
               named_cases[i].reasons);
      if (named_cases[i].checked == 0)
        fail($sformatf("case %s was never looked up", named_cases[i].name));
      if (named_cases[i].wrong != 0)
        $display("CASE FAIL %s: %0d of %0d responses wrong", named_cases[i].name, named_cases[i].wrong,
                 named_cases[i].checked);
      else
        $display("CASE PASS %s: %0d responses", named_cases[i].name, named_cases[i].checked);
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    if (errors != 0) begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
      $fatal(1, "mismatches");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
