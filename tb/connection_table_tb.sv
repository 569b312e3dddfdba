// Connection table testbench

`timescale 1ns / 1ps

module connection_table_tb;
  import connection_model_pkg::*;

  // Clocks and resets
  real period_ns;
  real apb_phase_ns;
  logic clk;
  logic apb_clk;
  logic rst_n;
  logic apb_rst_n;

  // Lookup and result ports
  logic lookup_valid[PIPES];
  logic [295:0] lookup_key[PIPES];
  logic [9:0] lookup_vip[PIPES];
  logic [11:0] lookup_tag[PIPES];
  wire lookup_ready[PIPES];
  wire result_valid[PIPES];
  wire [11:0] result_tag[PIPES];
  wire result_hit[PIPES];
  wire [5:0] result_version[PIPES];

  // Learn and insert ports
  wire learn_valid;
  wire [127:0] learn_data;
  logic learn_ready;
  logic insert_valid;
  logic [63:0] insert_data;
  wire insert_ready;

  // APB and test ports
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_enable;
  logic test_mode;
  logic [39:0] scan_in;
  wire [39:0] scan_out;

  connection_table dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .lookup0_valid(lookup_valid[0]),
    .lookup0_key(lookup_key[0]),
    .lookup0_vip(lookup_vip[0]),
    .lookup0_tag(lookup_tag[0]),
    .lookup0_ready(lookup_ready[0]),
    .result0_valid(result_valid[0]),
    .result0_tag(result_tag[0]),
    .result0_hit(result_hit[0]),
    .result0_version(result_version[0]),
    .lookup1_valid(lookup_valid[1]),
    .lookup1_key(lookup_key[1]),
    .lookup1_vip(lookup_vip[1]),
    .lookup1_tag(lookup_tag[1]),
    .lookup1_ready(lookup_ready[1]),
    .result1_valid(result_valid[1]),
    .result1_tag(result_tag[1]),
    .result1_hit(result_hit[1]),
    .result1_version(result_version[1]),
    .lookup2_valid(lookup_valid[2]),
    .lookup2_key(lookup_key[2]),
    .lookup2_vip(lookup_vip[2]),
    .lookup2_tag(lookup_tag[2]),
    .lookup2_ready(lookup_ready[2]),
    .result2_valid(result_valid[2]),
    .result2_tag(result_tag[2]),
    .result2_hit(result_hit[2]),
    .result2_version(result_version[2]),
    .lookup3_valid(lookup_valid[3]),
    .lookup3_key(lookup_key[3]),
    .lookup3_vip(lookup_vip[3]),
    .lookup3_tag(lookup_tag[3]),
    .lookup3_ready(lookup_ready[3]),
    .result3_valid(result_valid[3]),
    .result3_tag(result_tag[3]),
    .result3_hit(result_hit[3]),
    .result3_version(result_version[3]),
    .learn_valid(learn_valid),
    .learn_data(learn_data),
    .learn_ready(learn_ready),
    .insert_valid(insert_valid),
    .insert_data(insert_data),
    .insert_ready(insert_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Test program. Verilator copies a module task into every call site, so the
  // program lives in a class, whose methods are compiled once each.

  class connection_test;
    longint seed;
    longint watchdog_ns;
    bit trace;
    int trace_pointer;
    int trace_delay;
    int trace_beat;

    function new(longint seed);
      this.seed = seed;
    endfunction

    // Random numbers, own generator so that a seed repeats a run exactly

    logic [63:0] random_state;

    function logic [63:0] random64();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state;
    endfunction

    function int random_below(int limit);
      logic [63:0] value;
      value = random64();
      return int'(value[62:32] % limit);
    endfunction

    function key_t random_key();
      key_t key;
      for (int i = 0; i < 5; i++) key[64*i+:64] = random64();
      return key;
    endfunction

    // Run state

    string test_name;
    longint edge_count;
    bit failed;
    bit checking;
    event tick;

    function void fail(string message);
      if (failed) return;
      failed = 1;
      $display("BENCH FAIL %s (edge %0d, %0t)", message, edge_count, $time);
      $finish;
    endfunction

    function void note(string message);
      $display("[%0t] %s: %s", $time, test_name, message);
    endfunction

    // Flows and key construction

    typedef struct {
      key_t key;
      logic [9:0] vip;
      hash_t hash;
    } flow_t;

    flow_t flows[$];
    key_t crc_basis[64];

    function logic [63:0] key_crcs(key_t key);
      return {crc_of_key(key, CRC32C_POLY), crc_of_key(key, CRC32_POLY)};
    endfunction

    // Find, for each CRC output bit, a key change that flips that bit alone.
    // Both CRCs are linear in the key, so any field value can then be reached.
    function void build_crc_basis();
      logic [63:0] vectors[$];
      key_t combinations[$];
      int pivots[$];
      key_t unit;
      key_t combination;
      logic [63:0] vector;
      int pivot;
      for (int j = 0; j < 296 && vectors.size() < 64; j++) begin
        unit = '0;
        unit[j] = 1'b1;
        vector = key_crcs(unit);
        combination = unit;
        foreach (vectors[i]) begin
          if (vector[pivots[i]]) begin
            vector ^= vectors[i];
            combination ^= combinations[i];
          end
        end
        if (vector == 0) continue;
        pivot = 63;
        while (!vector[pivot]) pivot--;
        foreach (vectors[i]) begin
          if (vectors[i][pivot]) begin
            vectors[i] ^= vector;
            combinations[i] ^= combination;
          end
        end
        vectors.push_back(vector);
        combinations.push_back(combination);
        pivots.push_back(pivot);
      end
      if (vectors.size() != 64) fail("CRC basis is not complete");
      foreach (vectors[i]) crc_basis[pivots[i]] = combinations[i];
    endfunction

    function key_t key_with_crcs(key_t seed, logic [63:0] target);
      key_t key;
      logic [63:0] difference;
      int bit_index;
      key = seed;
      difference = key_crcs(seed) ^ target;
      bit_index = 0;
      while (difference != 0) begin
        if (difference[0]) key ^= crc_basis[bit_index];
        difference = difference >> 1;
        bit_index++;
      end
      return key;
    endfunction

    function int add_flow(key_t key, logic [9:0] vip);
      flow_t flow;
      flow.key = key;
      flow.vip = vip;
      flow.hash = hash_key(key);
      flows.push_back(flow);
      return flows.size() - 1;
    endfunction

    function int random_flow(logic [9:0] vip);
      return add_flow(random_key(), vip);
    endfunction

    // Flow whose CRC pair is exactly {d, c}
    function int designed_flow(logic [31:0] c, logic [31:0] d, logic [9:0] vip);
      int id;
      id = add_flow(key_with_crcs(random_key(), {d, c}), vip);
      if (flows[id].hash.c != c || flows[id].hash.d != d) fail("designed key misses its CRC target");
      return id;
    endfunction

    // Field setters on a CRC pair
    function void place_index(ref logic [31:0] c, ref logic [31:0] d, input int way, input logic [8:0] index);
      case (way)
        0: c[8:0] = index;
        1: c[17:9] = index;
        2: c[26:18] = index;
        default: {c[31:27], d[3:0]} = index;
      endcase
    endfunction

    function void place_position(ref logic [31:0] c, ref logic [31:0] d, input int macro,
                                           input logic [12:0] position);
      case (macro)
        0: c[12:0] = position;
        1: c[25:13] = position;
        default: {c[31:26], d[30:24]} = position;
      endcase
    endfunction

    // Models and scoreboard

    partition_model partitions[PIPES];
    filter_model filters[$];
    string filter_death;

    typedef enum int {
      ENABLE_OFF,
      ENABLE_CHANGING,
      ENABLE_ON
    } enable_state_e;

    enable_state_e enable_state;
    bit learn_enable_model;
    bit clearing;
    bit in_reset;
    int reset_edges;
    longint release_edge;
    bit fork_interval;
    longint interval_started;
    int landing_offset;

    // Register mirrors
    logic [31:0] control_value;
    logic [31:0] interval_value;
    logic [31:0] version_address_value;
    logic [31:0] version_low_value;
    logic [31:0] version_high_value;
    longint lookup_count[PIPES];
    longint hit_count[PIPES];
    longint update_count;
    longint malformed_count;

    // Outstanding lookups
    typedef struct {
      longint accepted;
      int flow;
      logic [11:0] tag;
    } outstanding_t;

    outstanding_t outstanding[PIPES][$];
    int largest_latency;
    longint results_checked;
    longint accepted_total[PIPES];

    // Candidates on their way to the holding registers
    typedef struct {
      longint due;
      candidate_t candidate;
    } arrival_t;

    arrival_t arrivals[$];

    // Expected hint of chosen flows, by CRC pair
    logic [5:0] expected_hint[logic [63:0]];

    // Learn receiver
    int expected_beat;
    logic [127:0] beats[3];
    longint records_received;
    int cut_records;
    int learn_ready_percent;
    int learn_take_limit;
    bit learn_hold_at_record;

    // Learn port monitor
    bit beat_held;
    logic [127:0] held_data;
    longint beats_offered;
    longint beats_taken;
    longint last_take_edge;

    // Ready decided on the beat offered, at the falling edge
    bit ready_on_offer;
    int stall_plan[$];
    longint stall_base;
    longint stall_beat;
    int stall_left;
    int stalls_done[3][4];

    // Control plane
    bit control_plane_inserts;
    bit defer_inserts;
    logic [63:0] deferred_inserts[$];

    typedef struct {
      int pipe;
      int way;
      int bucket;
      int entry;
      int flow;
    } installed_t;

    installed_t installed[$];

    // Insert stream
    logic [63:0] insert_plan[$];
    longint inserts_accepted;
    longint insert_edge;

    // Accepted inserts and lost slots, logged while keep_logs is set
    typedef struct {
      longint accepted;
      logic [63:0] word;
    } logged_insert_t;

    bit keep_logs;
    logged_insert_t insert_log[$];
    longint slot_log[PIPES][$];
    bit insert_offered_at_reset;

    // Lookup sources
    typedef struct {
      int flow;
      longint not_before;
    } planned_t;

    planned_t lookup_plan[PIPES][$];
    int source_mode[PIPES];
    int filler_flows[PIPES][$];
    int filler_position[PIPES];
    int pool[PIPES][$];
    int new_flow_percent;
    logic [9:0] workload_vips[$];
    int offer_flow[PIPES];
    logic [11:0] next_tag[PIPES];
    logic drive_lookup_valid[PIPES];
    logic [295:0] drive_lookup_key[PIPES];
    logic [9:0] drive_lookup_vip[PIPES];
    logic [11:0] drive_lookup_tag[PIPES];
    logic drive_insert_valid;
    logic [63:0] drive_insert_data;
    logic drive_learn_ready;
    longint last_low_edge[PIPES];
    longint low_count[PIPES];
    bit react_armed[PIPES];
    int react_flow[PIPES];
    int react_distance[PIPES][$];

    localparam int SOURCE_IDLE = 0;
    localparam int SOURCE_FILLER = 1;
    localparam int SOURCE_WORKLOAD = 2;

    // Model upkeep

    function void reset_models();
      for (int p = 0; p < PIPES; p++) begin
        partitions[p].reset();
        outstanding[p].delete();
        lookup_count[p] = 0;
        hit_count[p] = 0;
      end
      filters.delete();
      for (int q = 0; q < PIPES; q++) begin
        for (int beat = 0; beat <= 2; beat++) begin
          for (int delay = -1; delay <= 3; delay++) begin
            filter_model filter;
            filter = new(q, edge_count, beat, delay);
            filter.trace = trace && q == trace_pointer && beat == trace_beat && delay == trace_delay;
            filters.push_back(filter);
          end
        end
      end
      arrivals.delete();
      update_count = 0;
      malformed_count = 0;
      enable_state = ENABLE_OFF;
      learn_enable_model = 0;
      clearing = 1;
      control_value = 0;
      interval_value = INTERVAL_RESET;
      version_address_value = 0;
      version_low_value = 0;
      version_high_value = 0;
      if (expected_beat != 0) cut_records++;
      expected_beat = 0;
    endfunction

    function void kill_filter(filter_model filter, string reason);
      if (!filter.alive) return;
      filter.alive = 0;
      filter.death = reason;
      if (trace) note($sformatf("reading dropped: %s [%s]", reason, filter.name));
      filter_death = $sformatf("%s [%s]", reason, filter.name);
    endfunction

    function void prune_filters();
      filter_model kept[$];
      foreach (filters[h]) if (filters[h].alive) kept.push_back(filters[h]);
      if (kept.size() == 0) fail($sformatf("filter model: %s", filter_death));
      else filters = kept;
    endfunction

    // Record taken from the learn port against every live filter reading
    function void check_record(record_t record);
      record_t expected;
      logic [63:0] hints;
      logic [63:0] crcs;
      foreach (filters[h]) begin
        if (!filters[h].alive) continue;
        if (filters[h].records.size() == 0) begin
          kill_filter(filters[h], $sformatf("learn record for pipe %0d VIP %0d was not expected", record[313:312],
                                            record[305:296]));
          continue;
        end
        expected = filters[h].records.pop_front();
        hints = filters[h].record_hints.pop_front();
        if (record[313:0] != expected[313:0] || !hints[record[319:314]]) begin
          kill_filter(filters[h], $sformatf(
                      "learn record (pipe %0d VIP %0d version %0d hint %02h key %h) differs from expected (pipe %0d VIP %0d version %0d hints %h key %h)",
                      record[313:312], record[305:296], record[311:306], record[319:314], record[295:0],
                      expected[313:312], expected[305:296], expected[311:306], hints, expected[295:0]));
        end
      end
      prune_filters();
      if (trace) note($sformatf("learn record pipe %0d VIP %0d version %0d hint %02h key %h", record[313:312],
                                record[305:296], record[311:306], record[319:314], record[63:0]));
      crcs = key_crcs(record[295:0]);
      if (expected_hint.exists(crcs) && expected_hint[crcs] != record[319:314])
        fail($sformatf("hint %02h in learn record, %02h expected", record[319:314], expected_hint[crcs]));
      records_received++;
      if (control_plane_inserts) install_from_record(record);
    endfunction

    // Control plane: insert a learned flow where its hint points, or anywhere
    // else half of the time, so that every way and entry is written
    function void install_from_record(record_t record);
      hash_t hash;
      int way;
      int entry;
      int pipe;
      logic [5:0] hint;
      logic [63:0] word;
      installed_t placed;
      hash = hash_key(record[295:0]);
      hint = record[319:314];
      pipe = int'(record[313:312]);
      if (hint[5] && random_below(2) == 0) begin
        way = int'(hint[4:2]);
        entry = int'(hint[1:0]);
      end else begin
        way = random_below(WAYS);
        entry = random_below(4);
      end
      word = encode_update(1, pipe, way, int'(hash.index[way]), entry, hash.digest, record[311:306]);
      if (defer_inserts) deferred_inserts.push_back(word);
      else insert_plan.push_back(word);
      placed.pipe = pipe;
      placed.way = way;
      placed.bucket = int'(hash.index[way]);
      placed.entry = entry;
      placed.flow = -1;
      installed.push_back(placed);
    endfunction

    // Beat on the port, taken or not: it must be the next beat in order
    function void check_offer(logic [127:0] data);
      beats_offered++;
      if (int'(data[127:126]) != expected_beat)
        fail($sformatf("learn beat %0d offered where beat %0d was expected", data[127:126], expected_beat));
      if (data[127:126] == 2'd2 && data[125:68] != 0) fail("learn beat 2 offered with bits 125 to 68 set");
    endfunction

    // Ready for the beat now on the port. A beat gets its planned number of
    // low cycles from the first cycle in which it is offered, then ready is high.
    function logic offer_ready();
      longint beat;
      int size;
      int index;
      if (!learn_valid) return 1'b1;
      beat = 3 * (records_received - stall_base) + expected_beat;
      if (beat != stall_beat) begin
        stall_beat = beat;
        size = stall_plan.size();
        index = (size > 0) ? int'(beat % size) : 0;
        stall_left = (size > 0) ? stall_plan[index] : 0;
        if (stall_left > 0) stalls_done[expected_beat][stall_left]++;
      end
      if (stall_left > 0) begin
        stall_left--;
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function void take_beat(logic [127:0] data);
      int number;
      record_t record;
      number = int'(data[127:126]);
      if (number != expected_beat) fail($sformatf("learn beat %0d where beat %0d was expected", number, expected_beat));
      beats[number] = data;
      if (number == 2) begin
        if (data[125:68] != 0) fail("learn beat 2 has bits 125 to 68 set");
        record = {beats[2][67:0], beats[1][125:0], beats[0][125:0]};
        expected_beat = 0;
        check_record(record);
      end else begin
        expected_beat = number + 1;
      end
    endfunction

    // Result of a lookup against every live table reading
    function void check_result(int pipe, outstanding_t lookup, logic hit, logic [5:0] version,
                                         longint now);
      outcome_t outcome;
      outcome_t first;
      bit agreed;
      bit matched;
      logic [63:0] hints;
      candidate_t candidate;
      arrival_t arrival;
      flow_t flow;
      flow = flows[lookup.flow];
      matched = 0;
      hints = '0;
      agreed = 1;
      first = partitions[pipe].evaluate(partitions[pipe].variants[0], flow.hash, flow.vip, lookup.accepted);
      foreach (partitions[pipe].variants[v]) begin
        if (!partitions[pipe].variants[v].alive) continue;
        if (v > 0 && partitions[pipe].changes.size() > 0)
          outcome = partitions[pipe].evaluate(partitions[pipe].variants[v], flow.hash, flow.vip, lookup.accepted);
        else outcome = first;
        if (outcome.hit == hit && outcome.version == version) begin
          matched = 1;
          hints[outcome.hint] = 1'b1;
        end else begin
          partitions[pipe].kill(partitions[pipe].variants[v], $sformatf(
                                "result of lookup accepted at edge %0d (tag %03h VIP %0d): hit %0d version %0d, expected hit %0d version %0d",
                                lookup.accepted, lookup.tag, flow.vip, hit, version, outcome.hit, outcome.version));
        end
      end
      partitions[pipe].prune();
      if (!matched) begin
        fail(partitions[pipe].failure);
        return;
      end
      results_checked++;
      if (hit) hit_count[pipe]++;
      if (trace && !hit) note($sformatf("pipe %0d miss accepted at edge %0d VIP %0d key %h", pipe, lookup.accepted,
                                       flow.vip, flow.key[63:0]));
      if (!hit) begin
        candidate.valid = 1;
        candidate.key = flow.key;
        candidate.vip = flow.vip;
        candidate.version = version;
        candidate.hints = hints;
        candidate.pipe = pipe;
        for (int m = 0; m < 3; m++) candidate.position[m] = flow.hash.position[m];
        arrival.due = now + 1;
        arrival.candidate = candidate;
        arrivals.push_back(arrival);
      end
    endfunction

    // Lookup sources

    function int workload_flow(int pipe);
      int id;
      if (pool[pipe].size() == 0 || random_below(100) < new_flow_percent) begin
        id = random_flow(workload_vips[random_below(workload_vips.size())]);
        pool[pipe].push_back(id);
        if (pool[pipe].size() > 160) void'(pool[pipe].pop_front());
        return id;
      end
      return pool[pipe][random_below(pool[pipe].size())];
    endfunction

    function int next_lookup(int pipe, longint now);
      int id;
      if (lookup_plan[pipe].size() > 0 && lookup_plan[pipe][0].not_before <= now) begin
        id = lookup_plan[pipe][0].flow;
        void'(lookup_plan[pipe].pop_front());
        return id;
      end
      if (source_mode[pipe] == SOURCE_FILLER && filler_flows[pipe].size() > 0) begin
        id = filler_flows[pipe][filler_position[pipe] % filler_flows[pipe].size()];
        filler_position[pipe]++;
        return id;
      end
      if (source_mode[pipe] == SOURCE_WORKLOAD) return workload_flow(pipe);
      return -1;
    endfunction

    // Core clock edge: sample, check, model, drive

    task core_edge();
      longint now;
      bit accepted[PIPES];
      slot_t slot;
      bit observed;
      candidate_t arriving[PIPES];
      outstanding_t lookup;
      int id;
      int rate;
      logged_insert_t logged;

      edge_count++;
      now = edge_count;
      for (int p = 0; p < PIPES; p++) accepted[p] = 0;

      // Reset: nothing may be ready and the core forgets everything
      if (!rst_n) begin
        reset_edges++;
        if (reset_edges == 1) insert_offered_at_reset = insert_valid;
        if (checking) begin
          for (int p = 0; p < PIPES; p++) begin
            if (lookup_ready[p]) fail($sformatf("lookup%0d_ready high during core reset", p));
            if (reset_edges > 1 && result_valid[p]) fail($sformatf("result%0d_valid high during core reset", p));
          end
          if (insert_ready) fail("insert_ready high during core reset");
          if (learn_valid) fail("learn_valid high during core reset");
        end
        if (reset_edges == 1) begin
          for (int p = 0; p < PIPES; p++) begin
            if (result_valid[p] && outstanding[p].size() > 0) begin
              lookup = outstanding[p].pop_front();
              if (now - 1 - lookup.accepted == LOOKUP_LATENCY && result_tag[p] == lookup.tag)
                check_result(p, lookup, result_hit[p], result_version[p], now);
              else if (checking) fail($sformatf("result%0d at reset edge does not belong to the oldest lookup", p));
            end
          end
        end
        in_reset = 1;
        beat_held = 0;
        if (reset_edges == 1) reset_models();
        drive_edge(now, accepted);
        ->tick;
        return;
      end
      if (in_reset) begin
        in_reset = 0;
        reset_edges = 0;
        release_edge = now;
        for (int f = 0; f < filters.size(); f++) filters[f].next_swap = now + INTERVAL_RESET;
      end

      // Readiness rules outside normal operation
      for (int p = 0; p < PIPES; p++) begin
        if (checking && lookup_ready[p] && (clearing || enable_state == ENABLE_OFF))
          fail($sformatf("lookup%0d_ready high while %s", p, clearing ? "the tables clear" : "lookups are disabled"));
      end
      if (checking && insert_ready && now < release_edge + CLEAR_CYCLES)
        fail($sformatf("insert_ready high %0d cycles after core reset, before the clear can be done",
                       now - release_edge));

      // Lookups and slots
      observed = (enable_state == ENABLE_ON) && !clearing;
      for (int p = 0; p < PIPES; p++) begin
        slot = '{SLOT_EMPTY, 5'd0, 0, 0};
        if (lookup_valid[p] && lookup_ready[p]) begin
          accepted[p] = 1;
          lookup.accepted = now;
          lookup.flow = offer_flow[p];
          lookup.tag = lookup_tag[p];
          outstanding[p].push_back(lookup);
          lookup_count[p]++;
          accepted_total[p]++;
          slot.kind = SLOT_LOOKUP;
          for (int w = 0; w < WAYS; w++) slot.bank[w] = flows[offer_flow[p]].hash.index[w][8];
        end
        if (!lookup_ready[p] && observed) begin
          last_low_edge[p] = now;
          low_count[p]++;
          if (keep_logs) slot_log[p].push_back(now);
          if (react_armed[p]) begin
            foreach (react_distance[p][i]) plan_lookup(p, react_flow[p], now + react_distance[p][i]);
            react_armed[p] = 0;
          end
        end
        partitions[p].step(now, lookup_ready[p], observed, slot);
        if (partitions[p].failure != "") fail(partitions[p].failure);
      end

      // Results
      for (int p = 0; p < PIPES; p++) begin
        if (result_valid[p]) begin
          if (outstanding[p].size() == 0) begin
            fail($sformatf("result%0d_valid with no lookup outstanding (tag %03h)", p, result_tag[p]));
            continue;
          end
          lookup = outstanding[p].pop_front();
          if (now - 1 - lookup.accepted > largest_latency) largest_latency = int'(now - 1 - lookup.accepted);
          if (now - 1 - lookup.accepted != LOOKUP_LATENCY)
            fail($sformatf("pipe %0d: lookup accepted at edge %0d returned after edge %0d (latency %0d, %0d specified)",
                           p, lookup.accepted, now - 1, now - 1 - lookup.accepted, LOOKUP_LATENCY));
          if (result_tag[p] != lookup.tag)
            fail($sformatf("pipe %0d: result tag %03h, expected %03h", p, result_tag[p], lookup.tag));
          check_result(p, lookup, result_hit[p], result_version[p], now);
        end
        if (outstanding[p].size() > 0 && now - 1 - outstanding[p][0].accepted > LOOKUP_LATENCY)
          fail($sformatf("pipe %0d: no result for the lookup accepted at edge %0d (tag %03h)", p,
                         outstanding[p][0].accepted, outstanding[p][0].tag));
      end

      // Learn beats. A beat that was not taken must be offered again unchanged.
      if (checking && beat_held) begin
        if (!learn_valid) fail($sformatf("learn_valid fell with beat %0d offered and not taken", held_data[127:126]));
        else if (learn_data != held_data)
          fail($sformatf("learn beat %0d changed while not taken (%h, then %h)", held_data[127:126], held_data,
                         learn_data));
      end
      if (learn_valid) check_offer(learn_data);
      beat_held = learn_valid && !learn_ready;
      held_data = learn_data;
      if (learn_valid && learn_ready) begin
        foreach (filters[h]) filters[h].learn_beat(now, int'(learn_data[127:126]));
        take_beat(learn_data);
        beats_taken++;
        last_take_edge = now;
        if (learn_take_limit > 0) learn_take_limit--;
      end

      // Filter readings
      for (int q = 0; q < PIPES; q++) arriving[q].valid = 0;
      while (arrivals.size() > 0 && arrivals[0].due <= now) begin
        arriving[arrivals[0].candidate.pipe] = arrivals[0].candidate;
        void'(arrivals.pop_front());
      end
      foreach (filters[h]) filters[h].step(now, arriving, learn_enable_model);

      // Inserts
      if (insert_valid && insert_ready) begin
        if (update_malformed(insert_data)) malformed_count++;
        else begin
          if (trace) note($sformatf("edge %0d insert accepted for pipe %0d: %h", now, decode_update(insert_data).pipe,
                                    insert_data));
          partitions[decode_update(insert_data).pipe].add_update(insert_data, now);
          update_count++;
        end
        inserts_accepted++;
        insert_edge = now;
        if (keep_logs) begin
          logged.accepted = now;
          logged.word = insert_data;
          insert_log.push_back(logged);
        end
        void'(insert_plan.pop_front());
      end

      drive_edge(now, accepted);
      ->tick;
    endtask

    // Next values of the bench's inputs, after this edge
    task drive_edge(longint now, bit accepted[PIPES]);
      int id;
      for (int p = 0; p < PIPES; p++) begin
        if (!lookup_valid[p] || accepted[p]) begin
          id = next_lookup(p, now + 1);
          if (id >= 0) begin
            offer_flow[p] = id;
            drive_lookup_valid[p] = 1'b1;
            drive_lookup_key[p] = flows[id].key;
            drive_lookup_vip[p] = flows[id].vip;
            drive_lookup_tag[p] = next_tag[p];
            next_tag[p] = next_tag[p] + 12'd1;
          end else begin
            drive_lookup_valid[p] = 1'b0;
            drive_lookup_key[p] = random_key();
          end
        end
      end

      if (insert_plan.size() > 0) begin
        drive_insert_valid = 1'b1;
        drive_insert_data = insert_plan[0];
      end else begin
        drive_insert_valid = 1'b0;
        drive_insert_data = random64();
      end

      if (learn_take_limit > 0) drive_learn_ready = 1'b1;
      else if (learn_take_limit == 0) drive_learn_ready = 1'b0;
      else if (learn_hold_at_record && expected_beat == 0) drive_learn_ready = 1'b0;
      else if (learn_ready_percent >= 100) drive_learn_ready = 1'b1;
      else drive_learn_ready = random_below(100) < learn_ready_percent;
    endtask

    // Waiting

    task wait_edges(int count);
      repeat (count) @(tick);
    endtask

    task wait_apb_edges(int count);
      repeat (count) @(posedge apb_clk);
    endtask

    function bit lookups_idle();
      for (int p = 0; p < PIPES; p++) begin
        if (lookup_plan[p].size() > 0 || outstanding[p].size() > 0 || lookup_valid[p]) return 0;
        if (source_mode[p] != SOURCE_IDLE) return 0;
      end
      return 1;
    endfunction

    function bit filters_idle();
      if (arrivals.size() > 0) return 0;
      foreach (filters[h]) if (filters[h].busy()) return 0;
      return 1;
    endfunction

    function bit updates_settled();
      if (insert_plan.size() > 0) return 0;
      for (int p = 0; p < PIPES; p++) if (!partitions[p].settled()) return 0;
      return 1;
    endfunction

    // Wait until no lookup, candidate or update is in flight
    task wait_quiet(int limit = 4000);
      int waited;
      waited = 0;
      while (!(lookups_idle() && filters_idle() && updates_settled())) begin
        @(tick);
        waited++;
        if (waited > limit) begin
          fail("traffic did not settle");
          return;
        end
      end
      wait_edges(24);
    endtask

    // Wait until every record has left the learn port
    task wait_drained(int limit = 6000);
      int waited;
      bit pending;
      waited = 0;
      forever begin
        pending = expected_beat != 0;
        foreach (filters[h]) if (filters[h].records.size() > 0) pending = 1;
        if (!pending) break;
        @(tick);
        waited++;
        if (waited > limit) begin
          fail("expected learn records were not sent");
          return;
        end
      end
      wait_edges(40);
      if (learn_valid) fail("learn_valid high with no record expected");
    endtask

    task stop_sources();
      for (int p = 0; p < PIPES; p++) source_mode[p] = SOURCE_IDLE;
    endtask

    function void plan_lookup(int pipe, int flow, longint not_before = 0);
      planned_t entry;
      entry.flow = flow;
      entry.not_before = not_before;
      lookup_plan[pipe].push_back(entry);
    endfunction

    // APB master

    bit apb_pending;
    bit apb_request_write;
    bit apb_request_modelled;
    logic [11:0] apb_request_address;
    logic [31:0] apb_request_data;
    logic [31:0] apb_response_data;
    bit apb_response_error;
    bit apb_response_aborted;

    // Reset levels, applied by a module process
    function void drive_resets(logic core_level, logic apb_level);
      reset_core_level = core_level;
      reset_apb_level = apb_level;
      ->reset_drive;
    endfunction

    function void drive_test_mode(logic level);
      test_mode_level = level;
      ->reset_drive;
    endfunction

    // APB master, stepped at every apb_clk edge
    localparam int APB_IDLE = 0;
    localparam int APB_SETUP = 1;
    localparam int APB_ACCESS = 2;
    int apb_phase;
    int apb_waits;
    logic drive_psel;
    logic drive_penable;
    logic drive_pwrite;
    logic [11:0] drive_paddr;
    logic [31:0] drive_pwdata;

    function void apb_finish(bit aborted);
      apb_response_aborted = aborted;
      drive_psel = 1'b0;
      drive_penable = 1'b0;
      drive_pwrite = 1'b0;
      drive_paddr = 12'(random64());
      drive_pwdata = 32'(random64());
      apb_phase = APB_IDLE;
      if (!aborted && apb_response_error && !apb_request_write && apb_response_data != 0)
        fail($sformatf("APB read of %03h with PSLVERR returned %08h, not zero", apb_request_address,
                       apb_response_data));
      if (apb_request_modelled && !aborted && !apb_response_error) write_done(apb_request_address, apb_request_data);
      apb_pending = 0;
    endfunction

    function void apb_setup();
      if (apb_request_modelled) write_started(apb_request_address, apb_request_data);
      drive_psel = 1'b1;
      drive_penable = 1'b0;
      drive_pwrite = apb_request_write;
      drive_paddr = apb_request_address;
      drive_pwdata = apb_request_data;
      apb_phase = APB_SETUP;
    endfunction

    // Second access of a pair, set up on the edge that completes the first
    bit apb_follow;
    bit follow_write;
    bit follow_modelled;
    logic [11:0] follow_address;
    logic [31:0] follow_data;
    logic [31:0] first_response_data;
    bit first_response_error;

    function void apb_start_follow();
      first_response_data = apb_response_data;
      first_response_error = apb_response_error;
      apb_follow = 0;
      apb_request_modelled = follow_modelled;
      apb_request_write = follow_write;
      apb_request_address = follow_address;
      apb_request_data = follow_data;
      apb_response_data = '0;
      apb_response_error = 0;
      apb_response_aborted = 0;
      apb_pending = 1;
      apb_setup();
    endfunction

    function void apb_edge();
      if (checking && !apb_rst_n && apb_pready) fail("apb_pready high during APB reset");
      case (apb_phase)
        APB_IDLE: begin
          if (apb_pending) begin
            apb_response_data = '0;
            apb_response_error = 0;
            apb_response_aborted = 0;
            if (!apb_rst_n) apb_finish(1);
            else apb_setup();
          end
        end
        APB_SETUP: begin
          if (!apb_rst_n) apb_finish(1);
          else begin
            drive_penable = 1'b1;
            apb_waits = 0;
            apb_phase = APB_ACCESS;
          end
        end
        default: begin
          if (!apb_rst_n) apb_finish(1);
          else if (apb_pready) begin
            apb_response_data = apb_prdata;
            apb_response_error = apb_pslverr;
            apb_finish(0);
            if (apb_follow) apb_start_follow();
          end else begin
            apb_waits++;
            if (apb_waits > 60) begin
              fail($sformatf("APB %s of %03h did not complete", apb_request_write ? "write" : "read",
                             apb_request_address));
              apb_finish(1);
            end
          end
        end
      endcase
    endfunction

    task apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit aborted,
                              input bit modelled = 0);
      apb_request_modelled = modelled;
      apb_request_write = write;
      apb_request_address = address;
      apb_request_data = data;
      apb_pending = 1;
      wait (!apb_pending);
      read_data = apb_response_data;
      error = apb_response_error;
      aborted = apb_response_aborted;
    endtask

    // Model effects of a register write, at its start and at its completion
    longint version_write_order[PIPES];

    function void write_started(logic [11:0] address, logic [31:0] data);
      case ({address[11:2], 2'b00})
        ADDR_CONTROL: begin
          if (data[0] != control_value[0]) enable_state = ENABLE_CHANGING;

          // Learning changes only while no candidate is in flight, so its landing edge does not matter
          if (data[1] != learn_enable_model) begin
            if (!filters_idle()) fail("learn enable changed while candidates are in flight");
            learn_enable_model = data[1];
          end
        end
        ADDR_VERSION_WRITE: begin
          if (data[0]) begin
            for (int p = 0; p < PIPES; p++) begin
              version_write_order[p] = partitions[p].add_version_write(int'(version_address_value[7:0]),
                                                                       {version_high_value, version_low_value},
                                                                       edge_count);
            end
          end
        end
        ADDR_INTERVAL: begin
          interval_started = edge_count;
          if (landing_offset > 0) begin
            foreach (filters[h]) begin
              filters[h].landing = edge_count + landing_offset;
              filters[h].landing_interval = (data < INTERVAL_MIN) ? INTERVAL_MIN : int'(data);
            end
          end else if (fork_interval) begin
            filter_model forks[$];
            foreach (filters[h]) begin
              for (int landing = 1; landing <= 90; landing++) begin
                filter_model copy;
                copy = filters[h].copy();
                copy.landing = edge_count + landing;
                copy.landing_interval = (data < INTERVAL_MIN) ? INTERVAL_MIN : int'(data);
                copy.name = $sformatf("%s, interval write at edge %0d", filters[h].name, copy.landing);
                forks.push_back(copy);
              end
            end
            filters = forks;
          end
        end
        default: ;
      endcase
    endfunction

    function void write_done(logic [11:0] address, logic [31:0] data);
      longint first;
      longint last;
      longint slot;
      case ({address[11:2], 2'b00})
        ADDR_CONTROL: begin
          control_value = data & 32'h3;
          enable_state = data[0] ? ENABLE_ON : ENABLE_OFF;
        end
        ADDR_INTERVAL: begin
          interval_value = (data < INTERVAL_MIN) ? INTERVAL_MIN : data;
          if (fork_interval || landing_offset > 0) begin
            foreach (filters[h]) begin
              if (filters[h].landing >= 0) kill_filter(filters[h], "interval write landed after its completion");
            end
            prune_filters();
          end else begin
            foreach (filters[h]) begin
              filters[h].landing = edge_count + 1;
              filters[h].landing_interval = int'(interval_value);
            end
          end
        end
        ADDR_VERSION_ADDRESS: version_address_value = data & 32'hFF;
        ADDR_VERSION_DATA_LOW: version_low_value = data;
        ADDR_VERSION_DATA_HIGH: version_high_value = data;
        ADDR_VERSION_WRITE: begin
          if (data[0]) begin
            first = -1;
            last = -1;
            for (int p = 0; p < PIPES; p++) begin
              if (partitions[p].changes_pending(1)) begin
                if (enable_state == ENABLE_ON && !clearing)
                  fail($sformatf("pipe %0d did not take the version write before the access completed", p));
              end
              slot = partitions[p].agreed_slot(version_write_order[p]);
              if (slot >= 0) begin
                if (first < 0 || slot < first) first = slot;
                if (slot > last) last = slot;
              end
            end
            if (enable_state == ENABLE_ON && !clearing && first >= 0 && last - first > 2)
              fail($sformatf("version write slots spread over edges %0d to %0d", first, last));
          end
        end
        ADDR_MALFORMED_COUNT: malformed_count = 0;
        ADDR_UPDATE_COUNT: update_count = 0;
        ADDR_LEARNED_COUNT: foreach (filters[h]) filters[h].learned = 0;
        ADDR_FILTERED_COUNT: foreach (filters[h]) filters[h].filtered = 0;
        ADDR_DROPPED_COUNT: foreach (filters[h]) filters[h].dropped = 0;
        ADDR_OVERWRITTEN_COUNT: foreach (filters[h]) filters[h].overwritten = 0;
        12'h050, 12'h054, 12'h058, 12'h05C: lookup_count[address[3:2]] = 0;
        12'h060, 12'h064, 12'h068, 12'h06C: hit_count[address[3:2]] = 0;
        default: ;
      endcase
    endfunction

    task reg_write(logic [11:0] address, logic [31:0] data);
      logic [31:0] read_data;
      bit error;
      bit aborted;
      apb_access(1, address, data, read_data, error, aborted, 1);
      if (aborted) fail($sformatf("APB write of %03h aborted", address));
      if (error) fail($sformatf("APB write of %03h completed with PSLVERR", address));
    endtask

    task reg_read(logic [11:0] address, output logic [31:0] data);
      bit error;
      bit aborted;
      apb_access(0, address, 32'h0, data, error, aborted);
      if (aborted) fail($sformatf("APB read of %03h aborted", address));
      if (error) fail($sformatf("APB read of %03h completed with PSLVERR", address));
    endtask

    task reg_check(logic [11:0] address, logic [31:0] expected, string what);
      logic [31:0] data;
      reg_read(address, data);
      if (data != expected) fail($sformatf("%s (%03h) reads %08h, expected %08h", what, address, data, expected));
    endtask

    task reg_expect_error(bit write, logic [11:0] address, logic [31:0] data);
      logic [31:0] read_data;
      bit error;
      bit aborted;
      apb_access(write, address, data, read_data, error, aborted);
      if (aborted) fail($sformatf("APB access of %03h aborted", address));
      if (!error) fail($sformatf("APB %s of %03h completed without PSLVERR", write ? "write" : "read", address));
      if (!write && read_data != 0) fail($sformatf("APB read of %03h with PSLVERR returned %08h", address, read_data));
    endtask

    // Back-to-back accesses
    typedef struct {
      bit write;
      logic [11:0] address;
      logic [31:0] data;
      logic [31:0] expected;
      bit fails;
    } access_t;

    function access_t access(bit write, logic [11:0] address, logic [31:0] data, logic [31:0] expected = '0,
                             bit fails = 0);
      access_t request;
      request.write = write;
      request.address = address;
      request.data = data;
      request.expected = expected;
      request.fails = fails;
      return request;
    endfunction

    function void check_response(access_t request, logic [31:0] data, bit error, string which);
      if (error != request.fails)
        fail($sformatf("%s access of a pair (%s %03h) completed %s PSLVERR", which, request.write ? "write" : "read",
                       request.address, error ? "with" : "without"));
      else if (!request.write && data != request.expected)
        fail($sformatf("%s access of a pair reads %08h at %03h, expected %08h", which, data, request.address,
                       request.expected));
    endfunction

    // The second access is set up on the edge that completes the first, while
    // the first acknowledge is still on its way back
    task apb_pair(access_t first, access_t second);
      logic [31:0] data;
      bit error;
      bit aborted;
      follow_write = second.write;
      follow_address = second.address;
      follow_data = second.data;
      follow_modelled = second.write && !second.fails;
      apb_follow = 1;
      apb_access(first.write, first.address, first.data, data, error, aborted, first.write && !first.fails);
      if (aborted || apb_follow) fail($sformatf("APB pair at %03h and %03h did not complete", first.address,
                                                second.address));
      apb_follow = 0;
      check_response(first, first_response_data, first_response_error, "first");
      check_response(second, data, error, "second");
    endtask

    // Counter expectations taken from the models
    function longint filter_counter(logic [11:0] address, filter_model filter);
      case (address)
        ADDR_LEARNED_COUNT: return filter.learned;
        ADDR_FILTERED_COUNT: return filter.filtered;
        ADDR_DROPPED_COUNT: return filter.dropped;
        default: return filter.overwritten;
      endcase
    endfunction

    task check_counters();
      logic [31:0] data;
      logic [11:0] address;
      for (int p = 0; p < PIPES; p++) begin
        reg_check(ADDR_LOOKUP_COUNT + 12'(4 * p), 32'(lookup_count[p]), $sformatf("LOOKUP_COUNT%0d", p));
        reg_check(ADDR_HIT_COUNT + 12'(4 * p), 32'(hit_count[p]), $sformatf("HIT_COUNT%0d", p));
      end
      reg_check(ADDR_UPDATE_COUNT, 32'(update_count), "UPDATE_COUNT");
      reg_check(ADDR_MALFORMED_COUNT, 32'(malformed_count), "MALFORMED_COUNT");
      for (int k = 0; k < 4; k++) begin
        address = ADDR_LEARNED_COUNT + 12'(4 * k);
        reg_read(address, data);
        foreach (filters[h]) begin
          if (filter_counter(address, filters[h]) != longint'(data))
            kill_filter(filters[h], $sformatf("counter %03h reads %0d, expected %0d", address, data,
                                              filter_counter(address, filters[h])));
        end
        prune_filters();
      end
      note($sformatf("counters agree: lookups %0d %0d %0d %0d, hits %0d %0d %0d %0d, updates %0d, learned %0d",
                     lookup_count[0], lookup_count[1], lookup_count[2], lookup_count[3], hit_count[0], hit_count[1],
                     hit_count[2], hit_count[3], update_count, filters[0].learned));
    endtask

    task check_status();
      logic [31:0] data;
      reg_read(ADDR_STATUS, data);
      if (!data[10]) fail("STATUS bit 10 (tables cleared) is 0");
      foreach (filters[h]) begin
        if (int'(data[6:0]) != filters[h].stored || data[8] != (filters[h].stored >= QUEUE_RECORDS))
          kill_filter(filters[h], $sformatf("STATUS %08h, queue holds %0d records", data, filters[h].stored));
      end
      prune_filters();
    endtask

    // Bring-up

    // Poll CORE_STATE until the core is out of reset and its tables are clear
    task wait_core_ready();
      logic [31:0] data;
      int polls;
      polls = 0;
      forever begin
        reg_read(ADDR_CORE_STATE, data);
        if (data[0]) break;
        polls++;
        if (polls > 200) begin
          fail("CORE_STATE stays 0");
          return;
        end
      end
      if (edge_count < release_edge + CLEAR_CYCLES)
        fail($sformatf("CORE_STATE is 1 only %0d cycles after core reset", edge_count - release_edge));
      clearing = 0;
    endtask

    task write_version_word(int address, logic [63:0] word);
      reg_write(ADDR_VERSION_ADDRESS, 32'(address));
      reg_write(ADDR_VERSION_DATA_LOW, word[31:0]);
      reg_write(ADDR_VERSION_DATA_HIGH, word[63:32]);
      reg_write(ADDR_VERSION_WRITE, 32'h1);
    endtask

    // Versions of the VIPs that the runs use
    logic [63:0] version_words[256];

    function void plan_versions(int words);
      for (int address = 0; address < words; address++) begin
        version_words[address] = '0;
        for (int k = 0; k < 4; k++) begin
          logic [9:0] vip;
          vip = 10'(4 * address + k);
          version_words[address] = set_vip_versions(version_words[address], vip, 6'((29 * vip + 5) % 64),
                                                    6'((29 * vip + 6 + 9 * (vip % 7)) % 64));
          version_words[address][16*k+12+:4] = 4'(random64());
        end
      end
    endfunction

    task restore_versions(int words);
      for (int address = 0; address < words; address++) write_version_word(address, version_words[address]);
    endtask

    task release_resets();
      #(40.0 + random_below(20000) / 1000.0);
      drive_resets(rst_n, 1'b1);
      #(random_below(8000) / 1000.0);
      drive_resets(1'b1, 1'b1);
    endtask

    task bring_up(int version_word_count, logic [31:0] control);
      release_resets();
      wait_core_ready();
      plan_versions(version_word_count);
      restore_versions(version_word_count);
      reg_write(ADDR_CONTROL, control);
      note("core ready, versions restored, lookups enabled");
    endtask

    task core_reset(real length_ns);
      drive_resets(1'b0, apb_rst_n);
      #(length_ns);
      drive_resets(1'b1, apb_rst_n);
    endtask

    // Four simultaneous misses settle the arbiter's first pointer
    task settle_arbiter();
      for (int p = 0; p < PIPES; p++) plan_lookup(p, random_flow(10'(4 + p)));
      wait_quiet();
      wait_drained();
    endtask

    // Run: workload

    task test_workload();
      longint start_edge;
      longint accepted_start[PIPES];
      real rate;
      real lowest;
      int steady_cycles;
      logic [63:0] word;

      bring_up(4, 32'h3);
      for (int v = 0; v < 16; v++) workload_vips.push_back(10'(v));
      learn_ready_percent = 85;
      control_plane_inserts = 1;

      // Learn a table
      new_flow_percent = 25;
      for (int p = 0; p < PIPES; p++) source_mode[p] = SOURCE_WORKLOAD;
      wait_edges(1500);
      note($sformatf("learning phase: %0d records, %0d inserts, %0d results", records_received, inserts_accepted,
                     results_checked));

      // Steady phase without updates
      defer_inserts = 1;
      new_flow_percent = 4;
      while (insert_plan.size() > 0 || !updates_settled()) @(tick);
      wait_edges(16);
      for (int p = 0; p < PIPES; p++) accepted_start[p] = accepted_total[p];
      start_edge = edge_count;
      steady_cycles = 1000;
      wait_edges(steady_cycles);
      lowest = 1.0;
      for (int p = 0; p < PIPES; p++) begin
        rate = real'(accepted_total[p] - accepted_start[p]) / real'(edge_count - start_edge);
        if (rate < lowest) lowest = rate;
      end
      $display("FIGURE lookup_rate %0.4f", lowest);
      if (lowest < 1.0) fail($sformatf("lookup rate %0.4f in the steady phase, 1.0 specified", lowest));

      // Updates again, then deletes
      defer_inserts = 0;
      while (deferred_inserts.size() > 0) insert_plan.push_back(deferred_inserts.pop_front());
      new_flow_percent = 15;
      for (int k = 0; k < 40; k++) begin
        installed_t victim;
        wait_edges(20);
        if (installed.size() == 0) continue;
        victim = installed[random_below(installed.size())];
        insert_plan.push_back(encode_update(2, victim.pipe, victim.way, victim.bucket, victim.entry, 20'd0, 6'd0));
      end
      note($sformatf("update phase: %0d records, %0d inserts, %0d results", records_received, inserts_accepted,
                     results_checked));

      // Move VIPs 0 to 3 on by one version under traffic, with no update pending
      defer_inserts = 1;
      while (insert_plan.size() > 0 || !updates_settled()) @(tick);
      word = version_words[0];
      for (int v = 0; v < 4; v++) word = set_vip_versions(word, 10'(v), live_version(10'(v)) + 6'd1, live_version(10'(v)));
      write_version_word(0, word);
      version_words[0] = word;
      defer_inserts = 0;
      while (deferred_inserts.size() > 0) insert_plan.push_back(deferred_inserts.pop_front());
      wait_edges(300);
      note("version word 0 rewritten under traffic");

      control_plane_inserts = 0;
      stop_sources();
      wait_quiet();
      learn_ready_percent = 100;
      wait_drained();
      check_counters();
      check_status();
      $display("FIGURE lookup_latency_cycles %0d", largest_latency);
      $display("FIGURE cycles %0d", edge_count);
    endtask

    // Run: updates

    // Flow in a chosen bucket of one way
    function int flow_in_bucket(int way, logic [8:0] index, logic [9:0] vip);
      logic [31:0] c;
      logic [31:0] d;
      c = 32'(random64());
      d = 32'(random64());
      place_index(c, d, way, index);
      return designed_flow(c, d, vip);
    endfunction

    function logic [63:0] insert_word(int pipe, int flow, int way, int entry, logic [5:0] version);
      return encode_update(1, pipe, way, int'(flows[flow].hash.index[way]), entry, flows[flow].hash.digest, version);
    endfunction

    function logic [5:0] live_version(logic [9:0] vip);
      return current_version(version_words[vip[9:2]], vip);
    endfunction

    // A version that is neither current nor previous for the VIP
    function logic [5:0] dead_version(logic [9:0] vip, logic [5:0] start);
      logic [5:0] version;
      version = start;
      while (version == live_version(vip) || version == previous_version(version_words[vip[9:2]], vip)) version++;
      return version;
    endfunction

    // Wait for the next slot that a pipe loses
    task wait_low(int pipe, output longint now, input int limit = 200);
      longint count_before;
      int waited;
      count_before = low_count[pipe];
      waited = 0;
      while (low_count[pipe] == count_before) begin
        @(tick);
        waited++;
        if (waited > limit) begin
          fail($sformatf("pipe %0d lost no slot for its update", pipe));
          return;
        end
      end
      now = last_low_edge[pipe];
    endtask

    // Offer a flow at chosen distances after the next lost slot
    task arm_reaction(int pipe, int flow, int distance, int second_distance);
      react_flow[pipe] = flow;
      react_distance[pipe].delete();
      react_distance[pipe].push_back(distance);
      if (second_distance > 0) react_distance[pipe].push_back(second_distance);
      react_armed[pipe] = 1;
    endtask

    task sweep_banks();
      int swept[$];
      logic [31:0] c;
      logic [31:0] d;
      logic [19:0] digest;
      int id;
      for (int pattern = 0; pattern < 2; pattern++) begin
        swept.delete();
        for (int p = 0; p < PIPES; p++) begin
          for (int way = 0; way < WAYS; way++) begin
            for (int bank = 0; bank < 2; bank++) begin
              for (int entry = 0; entry < 4; entry++) begin
                c = 32'(random64());
                d = 32'(random64());
                place_index(c, d, way, {1'(bank), 8'(37 * p + 11 * way + 101 * pattern)});
                digest = (pattern ? 20'h55555 : 20'hAAAAA) ^ 20'(entry);
                d[23:4] = digest;
                id = designed_flow(c, d, 10'd0);
                insert_plan.push_back(encode_update(1, p, way, int'(flows[id].hash.index[way]), entry, digest,
                                                    (pattern ^ entry[0]) ? previous_version(version_words[0], 10'd0) :
                                                                           live_version(10'd0)));
                swept.push_back(p);
                swept.push_back(id);
              end
            end
          end
        end
        wait_quiet();
        for (int i = 0; i < swept.size(); i += 2) plan_lookup(swept[i], swept[i + 1]);
        wait_quiet();
      end
      note("every bank written and read back with both polarities");
    endtask

    task test_updates();
      int target;
      int other_bank;
      int same_bank;
      int busy;
      int second;
      longint low_edge;
      longint lows_before;
      longint accepted_before;
      longint first_edge;
      logic [8:0] bucket;
      int flows_near[$];

      bring_up(1, 32'h1);
      version_words[0] = set_vip_versions(version_words[0], 10'd0, 6'h2A, 6'h15);
      write_version_word(0, version_words[0]);

      // Update against lookups of its own bucket every cycle (bank always busy)
      bucket = 9'h0A5;
      target = flow_in_bucket(1, bucket, 10'd0);
      filler_flows[0].delete();
      filler_flows[0].push_back(target);
      source_mode[0] = SOURCE_FILLER;
      wait_edges(20);
      lows_before = low_count[0];
      insert_plan.push_back(insert_word(0, target, 1, 2, live_version(10'd0)));
      wait_edges(60);
      if (low_count[0] - lows_before != 2)
        fail($sformatf("update under a busy bank cost %0d slots, 2 expected (update and flush)", low_count[0] - lows_before));
      note("update under a busy bank: 2 slots, every distance seen");
      stop_sources();
      wait_quiet();

      // Lookup of the updated bucket at each distance, bank idle between
      for (int distance = 1; distance <= 10; distance++) begin
        target = flow_in_bucket(1, 9'h0C3 + 9'(distance), 10'd0);
        other_bank = flow_in_bucket(1, 9'h0C3 + 9'(distance) ^ 9'h100, 10'd1);
        filler_flows[0].delete();
        filler_flows[0].push_back(other_bank);
        source_mode[0] = SOURCE_FILLER;
        wait_edges(12);
        lows_before = low_count[0];
        arm_reaction(0, target, distance, 0);
        insert_plan.push_back(insert_word(0, target, 1, distance % 4, live_version(10'd0)));
        wait_low(0, low_edge);
        wait_edges(30);
        if (low_count[0] - lows_before != 1)
          fail($sformatf("update with an idle bank cost %0d slots, 1 expected", low_count[0] - lows_before));
        stop_sources();
        wait_quiet();
      end
      note("lookups at distance 1 to 10 with an idle bank: 1 slot each");

      // Same distances with another bucket of the same bank keeping it busy
      for (int distance = 1; distance <= 10; distance++) begin
        target = flow_in_bucket(2, 9'h013 + 9'(distance), 10'd0);
        same_bank = flow_in_bucket(2, 9'h033 + 9'(distance), 10'd1);
        filler_flows[0].delete();
        filler_flows[0].push_back(same_bank);
        source_mode[0] = SOURCE_FILLER;
        wait_edges(12);
        lows_before = low_count[0];
        arm_reaction(0, target, distance, distance + 1);
        insert_plan.push_back(insert_word(0, target, 2, 3, live_version(10'd0)));
        wait_low(0, low_edge);
        wait_edges(40);
        if (low_count[0] - lows_before != 2)
          fail($sformatf("update with its bank kept busy cost %0d slots, 2 expected", low_count[0] - lows_before));
        stop_sources();
        wait_quiet();
      end
      note("lookups at distance 1 to 10 with the bank kept busy: 2 slots each");

      // Two updates of one bucket, two entries and then one entry twice
      bucket = 9'h1F0;
      target = flow_in_bucket(0, bucket, 10'd0);
      second = flow_in_bucket(0, bucket, 10'd0);
      filler_flows[0].delete();
      filler_flows[0].push_back(target);
      filler_flows[0].push_back(second);
      source_mode[0] = SOURCE_FILLER;
      wait_edges(12);
      insert_plan.push_back(insert_word(0, target, 0, 0, live_version(10'd0)));
      insert_plan.push_back(insert_word(0, second, 0, 1, live_version(10'd0)));
      wait_edges(40);
      insert_plan.push_back(insert_word(0, second, 0, 0, live_version(10'd0)));
      insert_plan.push_back(insert_word(0, target, 0, 0, live_version(10'd0)));
      wait_edges(40);
      stop_sources();
      wait_quiet();
      note("two updates of one bucket merged");

      // Update of another bucket while the buffer is full
      bucket = 9'h077;
      target = flow_in_bucket(3, bucket, 10'd0);
      second = flow_in_bucket(3, 9'h0F1, 10'd0);
      filler_flows[0].delete();
      filler_flows[0].push_back(target);
      filler_flows[0].push_back(second);
      source_mode[0] = SOURCE_FILLER;
      wait_edges(12);
      lows_before = low_count[0];
      insert_plan.push_back(insert_word(0, target, 3, 1, live_version(10'd0)));
      insert_plan.push_back(insert_word(0, second, 3, 2, live_version(10'd0)));
      wait_edges(60);
      if (low_count[0] - lows_before != 4)
        fail($sformatf("two updates of different buckets under a busy bank cost %0d slots, 4 expected (two updates, two flushes)",
                       low_count[0] - lows_before));
      stop_sources();
      wait_quiet();
      note("update of another bucket waited for the flush");

      // Malformed updates take no slot and return their credit
      reg_write(ADDR_MALFORMED_COUNT, 32'h0);
      target = flow_in_bucket(0, 9'h155, 10'd0);
      filler_flows[0].delete();
      filler_flows[0].push_back(flow_in_bucket(0, 9'h055, 10'd1));
      source_mode[0] = SOURCE_FILLER;
      wait_edges(12);
      lows_before = low_count[0];
      insert_plan.push_back(encode_update(0, 0, 0, 9'h155, 0, flows[target].hash.digest, 6'd2));
      insert_plan.push_back(encode_update(3, 0, 0, 9'h155, 0, flows[target].hash.digest, 6'd2));
      for (int way = WAYS; way < 8; way++)
        insert_plan.push_back(encode_update(1, 0, way, 9'h155, 1, flows[target].hash.digest, 6'd2));
      insert_plan.push_back(encode_update(2, 0, 5, 9'h155, 1, flows[target].hash.digest, 6'd2));
      insert_plan.push_back(insert_word(0, target, 0, 3, live_version(10'd0)));
      wait_edges(60);
      plan_lookup(0, target);
      wait_edges(20);
      if (low_count[0] - lows_before != 1)
        fail($sformatf("malformed updates and one insert cost %0d slots, 1 expected", low_count[0] - lows_before));
      stop_sources();
      wait_quiet();
      reg_check(ADDR_MALFORMED_COUNT, 32'(malformed_count), "MALFORMED_COUNT");
      note($sformatf("%0d malformed updates dropped and counted", malformed_count));

      // Deletes, and updates on every pipe routed by the pipe field
      for (int p = 0; p < PIPES; p++) begin
        flows_near.push_back(flow_in_bucket(p % WAYS, 9'(37 * p + 5), 10'd0));
        filler_flows[p].delete();
        filler_flows[p].push_back(flows_near[p]);
        source_mode[p] = SOURCE_FILLER;
      end
      wait_edges(12);
      for (int p = 0; p < PIPES; p++) insert_plan.push_back(insert_word(p, flows_near[(p + 1) % PIPES], (p + 1) % WAYS, p, live_version(10'd0)));
      for (int p = 0; p < PIPES; p++) insert_plan.push_back(insert_word(p, flows_near[p], p % WAYS, 1, live_version(10'd0)));
      wait_edges(50);
      for (int p = 0; p < PIPES; p++)
        insert_plan.push_back(encode_update(2, p, p % WAYS, int'(flows[flows_near[p]].hash.index[p % WAYS]), 1, 20'd0, 6'd0));
      wait_edges(50);
      stop_sources();
      wait_quiet();
      note("deletes and routing to every pipe");

      // Every entry of one bucket per bank of every way and pipe, with digests and
      // versions of both polarities, read back once the buffers are written
      sweep_banks();

      // Burst to one pipe behind which another pipe waits
      for (int k = 0; k < 8; k++) insert_plan.push_back(insert_word(1, flow_in_bucket(0, 9'(k), 10'd0), 0, k % 4, live_version(10'd0)));
      insert_plan.push_back(insert_word(2, flows_near[2], 2, 0, live_version(10'd0)));
      for (int p = 0; p < PIPES; p++) source_mode[p] = SOURCE_FILLER;
      wait_edges(80);
      stop_sources();
      wait_quiet();

      // Inserts to pipe 2 just after pipe 1 used up its credits. Pipe 1's
      // updates wait behind a buffered one while lookups keep their bank busy,
      // so its credits stay out, but nothing waits for a credit in the router
      // and insert_ready must stay high.
      for (int gap = 1; gap <= 5; gap += 2) begin
        filler_flows[1].delete();
        filler_flows[1].push_back(flow_in_bucket(0, 9'h0E0, 10'd1));
        source_mode[1] = SOURCE_FILLER;
        wait_edges(12);
        insert_plan.push_back(insert_word(1, flow_in_bucket(0, 9'h0E1, 10'd0), 0, gap % 4, live_version(10'd0)));
        wait_edges(10);
        accepted_before = inserts_accepted;
        for (int k = 0; k < 4; k++)
          insert_plan.push_back(insert_word(1, flow_in_bucket(0, 9'h0E2 + 9'(k), 10'd0), 0, k, live_version(10'd0)));
        while (inserts_accepted < accepted_before + 4) @(tick);
        wait_edges(gap);
        insert_plan.push_back(insert_word(2, flows_near[2], 2, 1, live_version(10'd0)));
        insert_plan.push_back(insert_word(2, flows_near[2], 2, 2, live_version(10'd0)));
        while (inserts_accepted < accepted_before + 5) @(tick);
        first_edge = insert_edge;
        while (inserts_accepted < accepted_before + 6) @(tick);
        if (insert_edge != first_edge + 1)
          fail($sformatf("insert_ready low at edge %0d with no insert waiting for a credit", first_edge + 1));
        stop_sources();
        wait_quiet();
      end
      note("inserts to a pipe with credits taken every cycle while another pipe has none");
      check_counters();
    endtask

    // Run: learning filter

    // Flow with chosen filter positions and random other fields
    function int flow_at_positions(logic [12:0] position0, logic [12:0] position1, logic [12:0] position2,
                                             logic [9:0] vip);
      logic [31:0] c;
      logic [31:0] d;
      c = 32'(random64());
      d = 32'(random64());
      place_position(c, d, 0, position0);
      place_position(c, d, 1, position1);
      place_position(c, d, 2, position2);
      return designed_flow(c, d, vip);
    endfunction

    task expect_counts(int learned, int filtered, int dropped, int overwritten, string what);
      foreach (filters[h]) begin
        if (filters[h].learned != learned || filters[h].filtered != filtered || filters[h].dropped != dropped ||
            filters[h].overwritten != overwritten)
          fail($sformatf("%s: model counts learned %0d filtered %0d dropped %0d overwritten %0d, case needs %0d %0d %0d %0d",
                         what, filters[h].learned, filters[h].filtered, filters[h].dropped, filters[h].overwritten,
                         learned, filtered, dropped, overwritten));
      end
    endtask

    task clear_filter_counters();
      reg_write(ADDR_LEARNED_COUNT, 32'h0);
      reg_write(ADDR_FILTERED_COUNT, 32'h0);
      reg_write(ADDR_DROPPED_COUNT, 32'h0);
      reg_write(ADDR_OVERWRITTEN_COUNT, 32'h0);
    endtask

    task test_filter();
      int a;
      int b;
      int c;
      int d;
      int e;
      int shared[$];
      int batch[$];
      logic [12:0] p0;
      logic [12:0] p1;
      logic [12:0] p2;

      bring_up(1, 32'h3);
      learn_ready_percent = 100;
      settle_arbiter();
      note($sformatf("arbiter pointer settled, %0d readings left", filters.size()));

      // A flow repeated on the next cycle and two cycles later
      clear_filter_counters();
      a = random_flow(10'd1);
      b = random_flow(10'd2);
      c = random_flow(10'd3);
      plan_lookup(0, a);
      plan_lookup(0, a);
      plan_lookup(0, b);
      plan_lookup(0, c);
      plan_lookup(0, b);
      wait_quiet();
      wait_drained();
      expect_counts(3, 2, 0, 0, "repeats on one pipe");
      check_counters();
      note("repeat on the next cycle and two cycles later learned once");

      // Candidates sharing filter words, decided with each other's bits
      clear_filter_counters();
      p0 = 13'h0A55;
      p1 = 13'h1234;
      p2 = 13'h0777;
      a = flow_at_positions(p0, p1, p2, 10'd1);
      b = flow_at_positions({p0[12:6], 6'd9}, {p1[12:6], 6'd17}, {p2[12:6], 6'd33}, 10'd1);
      c = flow_at_positions(p0, {p1[12:6], 6'd17}, p2, 10'd2);
      d = flow_at_positions({p0[12:6], 6'd61}, {p1[12:6], 6'd62}, {p2[12:6], 6'd63}, 10'd3);
      plan_lookup(0, a);
      plan_lookup(0, b);
      plan_lookup(0, c);
      plan_lookup(0, d);
      plan_lookup(0, a);
      wait_quiet();
      wait_drained();
      expect_counts(3, 2, 0, 0, "shared words back to back");
      e = flow_at_positions({p0[12:6], 6'd9}, p1, {p2[12:6], 6'd63}, 10'd4);
      plan_lookup(0, e);
      plan_lookup(0, b);
      plan_lookup(0, d);
      wait_quiet();
      wait_drained();
      expect_counts(3, 5, 0, 0, "bits kept by word writes");

      // Two cycles apart, and across pipes through the pipe fold of the word
      a = flow_at_positions(13'h0101, 13'h0202, 13'h0303, 10'd5);
      b = flow_at_positions({13'h0101 >> 6 ^ 13'd1, 6'd40}, {13'h0202 >> 6 ^ 13'd1, 6'd41}, {13'h0303 >> 6 ^ 13'd1, 6'd42},
                            10'd5);
      c = flow_at_positions(13'h0101, {13'h0202 >> 6 ^ 13'd1, 6'd41}, 13'h0303, 10'd6);
      plan_lookup(0, a);
      plan_lookup(1, b);
      plan_lookup(0, random_flow(10'd7));
      plan_lookup(0, c);
      plan_lookup(1, c);
      wait_quiet();
      wait_drained();
      check_counters();
      note("shared filter words decided on current bits");

      // One key on two pipes learned on both
      a = random_flow(10'd8);
      plan_lookup(0, a);
      plan_lookup(2, a);
      plan_lookup(3, a, edge_count + 6);
      wait_quiet();
      wait_drained();
      check_counters();
      note("one key learned on three pipes");

      // Folded words: a flow on pipe q aimed at pipe 0's bits is seen, one that is not aimed is new
      clear_filter_counters();
      a = random_flow(10'd9);
      plan_lookup(0, a);
      wait_quiet();
      for (int q = 1; q < PIPES; q++) begin
        logic [12:0] aimed[3];
        for (int m = 0; m < 3; m++)
          aimed[m] = {flows[a].hash.position[m][12:6] ^ 7'(q), flows[a].hash.position[m][5:0]};
        plan_lookup(q, flow_at_positions(aimed[0], aimed[1], aimed[2], 10'(q)));
      end
      wait_quiet();
      for (int q = 1; q < PIPES; q++)
        plan_lookup(q, flow_at_positions(flows[a].hash.position[0], flows[a].hash.position[1],
                                         flows[a].hash.position[2], 10'(q)));
      wait_quiet();
      wait_drained();
      expect_counts(4, 3, 0, 0, "pipe fold of the filter words");
      check_counters();
      note("pipe number folded into every filter word");

      // Contention: every pipe misses every cycle, with repeats
      clear_filter_counters();
      for (int k = 0; k < 40; k++) begin
        for (int p = 0; p < PIPES; p++) begin
          if (k % 5 == 2 && p == 1) plan_lookup(p, lookup_plan[p][lookup_plan[p].size() - 1].flow);
          else plan_lookup(p, random_flow(10'(k % 16)));
        end
      end
      wait_quiet();
      wait_drained();
      check_counters();
      note("contention with overwrites agrees with the model");

      // Queue full: drops, then admitted later
      clear_filter_counters();
      learn_ready_percent = 0;
      batch.delete();
      for (int k = 0; k < QUEUE_RECORDS + 6; k++) begin
        batch.push_back(random_flow(10'(k % 16)));
        plan_lookup(0, batch[k]);
      end
      wait_quiet();

      // A dropped candidate sets no bit, so one with its positions 1 or 2 cycles later is not seen
      a = random_flow(10'd3);
      b = flow_at_positions(flows[a].hash.position[0], flows[a].hash.position[1], flows[a].hash.position[2], 10'd4);
      c = random_flow(10'd5);
      d = flow_at_positions(flows[c].hash.position[0], flows[c].hash.position[1], flows[c].hash.position[2], 10'd6);
      plan_lookup(0, a);
      plan_lookup(0, batch[0]);
      plan_lookup(0, b);
      plan_lookup(0, c);
      plan_lookup(0, d);
      wait_quiet();
      check_status();
      expect_counts(QUEUE_RECORDS, 1, 10, 0, "queue full");
      check_counters();
      learn_ready_percent = 100;
      wait_drained();
      for (int k = QUEUE_RECORDS; k < QUEUE_RECORDS + 6; k++) plan_lookup(0, batch[k]);
      for (int k = 0; k < 3; k++) plan_lookup(0, batch[k]);
      wait_quiet();
      wait_drained();
      expect_counts(QUEUE_RECORDS + 6, 4, 10, 0, "after the queue drained");
      check_counters();
      check_status();
      note("full queue dropped 6 candidates, which were learned later");

      // Learn enable off: no admission and no count
      clear_filter_counters();
      reg_write(ADDR_CONTROL, 32'h1);
      batch.delete();
      for (int k = 0; k < 5; k++) begin
        batch.push_back(random_flow(10'(k)));
        plan_lookup(0, batch[k]);
      end
      plan_lookup(0, a);
      wait_quiet();
      wait_edges(60);
      if (learn_valid) fail("learn_valid while learning is disabled");
      expect_counts(0, 0, 0, 0, "learning disabled");
      check_counters();
      reg_write(ADDR_CONTROL, 32'h3);
      for (int k = 0; k < 5; k++) plan_lookup(0, batch[k]);
      wait_quiet();
      wait_drained();
      expect_counts(5, 0, 0, 0, "learning enabled again");
      check_counters();
      check_status();
      note("learn enable off admits and counts nothing");
    endtask

    // Run: generation interval

    // One new flow on even cycles, a repeat of an earlier one on odd cycles
    task stream_with_repeats(int cycles, ref int stream[$]);
      int lag;
      for (int k = 0; k < cycles; k++) begin
        if (k % 2 == 0 || stream.size() < 4) begin
          stream.push_back(random_flow(10'(k % 16)));
          plan_lookup(0, stream[stream.size() - 1]);
        end else begin
          case (random_below(4))
            0: lag = 2;
            1: lag = 20;
            2: lag = 140;
            default: lag = 300;
          endcase
          if (lag >= stream.size()) lag = stream.size() - 1;
          plan_lookup(0, stream[stream.size() - 1 - lag]);
        end
      end
    endtask

    // Earliest and latest next swap over the live readings
    function void swap_range(output longint first, output longint last);
      first = filters[0].next_swap;
      last = first;
      foreach (filters[h]) begin
        if (filters[h].next_swap < first) first = filters[h].next_swap;
        if (filters[h].next_swap > last) last = filters[h].next_swap;
      end
    endfunction

    // Pin the swap edge to one reading. An anchor flow is admitted two swaps
    // before the swap that clears its generation, and then one flow a cycle
    // on its bits runs across that swap. Only the first flow read after the
    // clear is new, so its learn record names the swap edge.
    task pin_swap();
      longint first;
      longint last;
      int anchor;
      logic [12:0] positions[3];

      swap_range(first, last);
      if (first < edge_count + 80) begin
        while (edge_count < last + 10) @(tick);
        swap_range(first, last);
      end
      anchor = random_flow(10'd12);
      plan_lookup(0, anchor);
      for (int m = 0; m < 3; m++) positions[m] = flows[anchor].hash.position[m];
      for (longint accepted = first + 256 - 20; accepted <= last + 256 + 5; accepted++)
        plan_lookup(0, flow_at_positions(positions[0], positions[1], positions[2], 10'd13), accepted);
      wait_quiet();
      wait_drained();
      swap_range(first, last);
      if (first != last) fail($sformatf("swap edge still open between edges %0d and %0d", first, last));
      note($sformatf("swap edge pinned at %0d, %0d readings left", first, filters.size()));
    endtask

    // INTERVAL writes that land 2 and 1 edges before a swap, on it, and 1
    // after it. Every access started on an apb_clk edge lands the same number
    // of core edges later, so once that number is known from the pinned swap,
    // each write of a chain starts 300 edges after the one before and lands
    // at its chosen distance from the swap that the one before set up.
    task expiry_cases();
      int distance[4];
      longint swap;
      longint last;
      longint start;
      logic [31:0] data;

      distance = '{-2, -1, 0, 1};
      pin_swap();
      swap_range(swap, last);
      landing_offset = 1 + int'((swap - interval_started - 1) % longint'(INTERVAL_MIN));
      if (landing_offset > 90) fail($sformatf("INTERVAL write landed %0d edges after its start", landing_offset));
      fork_interval = 0;
      note($sformatf("INTERVAL writes land %0d core edges after their setup edge", landing_offset));

      reg_write(ADDR_INTERVAL, 32'(300 - distance[0]));
      start = interval_started;
      for (int i = 0; i < 4; i++) begin
        while (edge_count < start + 295) @(tick);
        reg_write(ADDR_INTERVAL, (i < 3) ? 32'(300 - distance[i + 1]) : INTERVAL_RESET);
        if (interval_started != start + 300)
          fail($sformatf("INTERVAL write set up at edge %0d, %0d planned", interval_started, start + 300));
        start = interval_started;
        reg_read(ADDR_STATUS, data);
        foreach (filters[h]) begin
          if (data[9] != 1'(filters[h].current))
            kill_filter(filters[h], $sformatf("STATUS bit 9 is %0d after a write %0d edges from a swap", data[9],
                                              distance[i]));
        end
        prune_filters();
      end
      note("INTERVAL writes around the expiry edge: the write wins and restarts the count");
    endtask

    // Forwarding across a swap, and a word that a swap cleared. The readings
    // that the streams left place the swap edge within 60 edges, and every
    // flow here is decided well away from it.
    task swap_cases();
      longint first;
      longint last;
      longint start;
      int early[2][6];
      int admitted;
      int probe_flow;
      int sharer;
      int aliased;
      int other;
      logic [12:0] positions[3];
      logic [12:0] flipped[3];

      swap_range(first, last);
      if (last - first > 60 || first < edge_count + 120) begin
        while (edge_count < last + 20) @(tick);
        swap_range(first, last);
        if (last - first > 60) fail($sformatf("swap edge still open between edges %0d and %0d", first, last));
      end

      // Around two swaps, so that each generation is the one written once
      for (int swap = 0; swap < 2; swap++) begin
        start = first + 256 * swap;

        // Flows admitted before the swap
        for (int k = 0; k < 6; k++) begin
          early[swap][k] = random_flow(10'(k));
          plan_lookup(0, early[swap][k], start - 90 + k);
        end

        // After it, an admission followed 1 or 2 cycles later by a flow that takes its
        // position in one macro and an early flow's in the other two, so is never seen
        for (int k = 0; k < 6; k++) begin
          admitted = random_flow(10'(6 + k));
          for (int m = 0; m < 3; m++) positions[m] = flows[early[swap][k]].hash.position[m];
          positions[k % 3] = flows[admitted].hash.position[k % 3];
          probe_flow = flow_at_positions(positions[0], positions[1], positions[2], 10'(k));
          plan_lookup(0, admitted, last + 256 * swap + 40 + 4 * k);
          if (k >= 3) plan_lookup(0, early[swap][k], last + 256 * swap + 41 + 4 * k);
          plan_lookup(0, probe_flow, last + 256 * swap + ((k >= 3) ? 42 : 41) + 4 * k);
        end
      end

      // After the next swap the first early flows' generation is current again and
      // cleared: a flow sharing their words, then one aliasing their bits, is new
      for (int k = 0; k < 3; k++) begin
        other = early[0][k];
        for (int m = 0; m < 3; m++)
          flipped[m] = {flows[other].hash.position[m][12:6], ~flows[other].hash.position[m][5:0]};
        sharer = flow_at_positions(flipped[0], flipped[1], flipped[2], 10'd6);
        aliased = flow_at_positions(flows[other].hash.position[0], flows[other].hash.position[1],
                                    flows[other].hash.position[2], 10'd7);
        plan_lookup(0, sharer, last + 256 + 120 + 4 * k);
        plan_lookup(0, aliased, last + 256 + 122 + 4 * k);
      end
      wait_quiet();
      wait_drained();
      note("forwarding across swaps and words cleared by a swap agree");
    endtask

    task test_interval();
      int stream[$];
      logic [31:0] data;

      bring_up(4, 32'h3);
      learn_ready_percent = 100;

      // Register: reset value, floor at 256
      reg_check(ADDR_INTERVAL, INTERVAL_RESET, "INTERVAL after reset");
      reg_write(ADDR_INTERVAL, 32'd100);
      reg_check(ADDR_INTERVAL, 32'd256, "INTERVAL written with 100");
      reg_write(ADDR_INTERVAL, 32'd255);
      reg_check(ADDR_INTERVAL, 32'd256, "INTERVAL written with 255");
      reg_write(ADDR_INTERVAL, 32'd257);
      reg_check(ADDR_INTERVAL, 32'd257, "INTERVAL written with 257");
      reg_write(ADDR_INTERVAL, 32'd0);
      reg_check(ADDR_INTERVAL, 32'd256, "INTERVAL written with 0");
      reg_write(ADDR_INTERVAL, INTERVAL_RESET);
      note("INTERVAL stores at least 256");
      settle_arbiter();

      // Minimum interval, with admissions streaming across the swaps
      reg_read(ADDR_STATUS, data);
      fork_interval = 1;
      reg_write(ADDR_INTERVAL, 32'd256);
      note($sformatf("interval 256 written, %0d readings of its landing", filters.size()));
      stream_with_repeats(1300, stream);
      while (lookup_plan[0].size() > 0) @(tick);
      wait_quiet();
      wait_drained();
      note($sformatf("stream across swaps: %0d readings agree with the learn records", filters.size()));

      // A write while counting restarts the count
      reg_write(ADDR_INTERVAL, 32'd100);
      note($sformatf("interval rewritten while counting, %0d readings", filters.size()));
      stream_with_repeats(1300, stream);
      while (lookup_plan[0].size() > 0) @(tick);
      wait_quiet();
      wait_drained();
      note($sformatf("after the restart: %0d readings agree", filters.size()));
      swap_cases();
      expiry_cases();
      reg_check(ADDR_INTERVAL, INTERVAL_RESET, "INTERVAL after the expiry cases");
      reg_read(ADDR_STATUS, data);
      foreach (filters[h]) begin
        if (data[9] != 1'(filters[h].current))
          kill_filter(filters[h], $sformatf("STATUS bit 9 is %0d after %0d swaps", data[9], filters[h].swaps));
      end
      prune_filters();
      check_counters();
      note($sformatf("%0d swaps; generation in STATUS agrees", filters[0].swaps));
    endtask

    // Run: free-entry hint and hit select

    // Flow sharing the buckets of another in every way, with its own digest
    function int flow_beside(int other, logic [9:0] vip);
      logic [31:0] c;
      logic [31:0] d;
      c = flows[other].hash.c;
      d = flows[other].hash.d;
      d[31:24] = 8'(random64());
      d[23:4] = 20'(random64());
      if (d[23:4] == flows[other].hash.digest) d[4] = ~d[4];
      return designed_flow(c, d, vip);
    endfunction

    task probe(int pipe, int flow, logic [5:0] hint);
      if (hint != 6'h3F) expected_hint[{flows[flow].hash.d, flows[flow].hash.c}] = hint;
      plan_lookup(pipe, flow);
    endtask

    // Hint and hit select cases in the table of one pipe
    task hint_cases(int pipe, output int full);
      int owner;
      int newcomer;
      int dead;
      int twice;
      int live;
      int first;
      logic [5:0] current_a;
      logic [5:0] previous_a;
      logic [9:0] vip_a;
      logic [9:0] vip_b;

      vip_a = 10'(2 * pipe);
      vip_b = 10'(2 * pipe + 1);
      current_a = live_version(vip_a);
      previous_a = previous_version(version_words[vip_a[9:2]], vip_a);

      // Another VIP's live entry with another digest is never named
      owner = random_flow(vip_a);
      newcomer = flow_beside(owner, vip_b);
      insert_plan.push_back(insert_word(pipe, owner, 0, 0, current_a));
      wait_quiet();
      probe(pipe, owner, 6'h3F);
      probe(pipe, newcomer, {1'b1, 3'd0, 2'd1});
      wait_quiet();

      // Dead digest match wins over the first invalid entry
      dead = random_flow(vip_b);
      insert_plan.push_back(insert_word(pipe, dead, 2, 3, dead_version(vip_b, 6'(pipe))));
      twice = random_flow(vip_b);
      insert_plan.push_back(insert_word(pipe, twice, 3, 0, dead_version(vip_b, 6'(7 * pipe + 20))));
      insert_plan.push_back(insert_word(pipe, twice, 1, 2, dead_version(vip_b, 6'(7 * pipe + 20))));
      wait_quiet();
      probe(pipe, dead, {1'b1, 3'd2, 2'd3});
      probe(pipe, twice, {1'b1, 3'd1, 2'd2});
      wait_quiet();

      // Hit select: lowest way, then lowest entry
      live = random_flow(vip_a);
      insert_plan.push_back(insert_word(pipe, live, 1, 3, previous_a));
      insert_plan.push_back(insert_word(pipe, live, 2, 2, current_a));
      insert_plan.push_back(insert_word(pipe, live, 3, 0, dead_version(vip_a, 6'(pipe))));
      first = random_flow(vip_a);
      insert_plan.push_back(insert_word(pipe, first, 2, 3, current_a));
      insert_plan.push_back(insert_word(pipe, first, 2, 1, previous_a));
      wait_quiet();
      probe(pipe, live, 6'h3F);
      probe(pipe, first, 6'h3F);
      wait_quiet();

      // First invalid entry by way then entry, with the buckets filled one entry at a time
      // Each probe gets its own bit in filter macro 2, so that none of them is seen
      first = random_flow(vip_b);
      for (int slot = 0; slot < 4 * WAYS; slot++) begin
        logic [31:0] c;
        logic [31:0] d;
        c = flows[first].hash.c;
        d = flows[first].hash.d;
        d[23:4] = 20'(random64());
        d[30:24] = 7'(8 * slot + 5);
        probe(pipe, designed_flow(c, d, vip_b), {1'b1, 3'(slot / 4), 2'(slot % 4)});
        wait_quiet();
        insert_plan.push_back(insert_word(pipe, flow_beside(first, vip_a), slot / 4, slot % 4, current_a));
        wait_quiet();
      end
      full = random_flow(vip_b);
      for (int way = 0; way < WAYS; way++) begin
        for (int entry = 0; entry < 4; entry++)
          insert_plan.push_back(insert_word(pipe, flow_beside(full, vip_a), way, entry, 6'(way * 4 + entry)));
      end
      wait_quiet();
      probe(pipe, full, 6'h00);
      wait_quiet();
      wait_drained();
      note($sformatf("pipe %0d: hints and hit select as specified", pipe));
    endtask

    task test_hint();
      int full[PIPES];

      bring_up(2, 32'h3);
      learn_ready_percent = 100;
      for (int p = 0; p < PIPES; p++) hint_cases(p, full[p]);

      // Delete frees an entry, named once the filter has forgotten the flow
      for (int p = 0; p < PIPES; p++)
        insert_plan.push_back(encode_update(2, p, 3 - p, int'(flows[full[p]].hash.index[3 - p]), p, 20'd0, 6'd0));
      wait_quiet();
      reg_write(ADDR_INTERVAL, 32'd256);
      wait_edges(700);
      reg_write(ADDR_INTERVAL, INTERVAL_RESET);
      for (int p = 0; p < PIPES; p++) probe(p, full[p], {1'b1, 3'(3 - p), 2'(p)});
      wait_quiet();
      wait_drained();
      check_counters();
      note("deleted entries named after the filter forgot the flows");
    endtask

    // Run: registers

    // Write one version word with every field set to {reserved, previous,
    // current}, then look up every VIP of the word on every pipe with a flow
    // whose entry holds 3F, one whose entry holds 00 and a new flow that misses
    task version_word_case(int address, logic [15:0] field, int high_flow, int low_flow);
      logic [63:0] word;
      logic [9:0] vip;
      longint checked_before;
      for (int k = 0; k < 4; k++) word[16*k+:16] = field;
      write_version_word(address, word);
      version_words[address] = word;
      checked_before = results_checked;
      for (int k = 0; k < 4; k++) begin
        vip = 10'(4 * address + k);
        for (int p = 0; p < PIPES; p++) begin
          plan_lookup(p, add_flow(flows[high_flow].key, vip));
          plan_lookup(p, add_flow(flows[low_flow].key, vip));
          plan_lookup(p, random_flow(vip));
        end
      end
      wait_quiet();
      wait_drained();
      if (results_checked - checked_before != 3 * 4 * PIPES)
        fail($sformatf("version word %02h: %0d results checked, %0d expected", address,
                       results_checked - checked_before, 3 * 4 * PIPES));
    endtask

    // Flows of every bucket index, one for each index in every way at once
    task bucket_flows(ref int ids[$]);
      logic [31:0] c;
      logic [31:0] d;
      ids.delete();
      for (int index = 0; index < BUCKETS; index++) begin
        c = 32'(random64());
        d = 32'(random64());
        for (int way = 0; way < WAYS; way++) place_index(c, d, way, 9'(index));
        ids.push_back(designed_flow(c, d, 10'(index % 4)));
      end
    endtask

    // Look up every flow on every pipe and count the hits against the expected number
    task look_up_all(int ids[$], int expected_hits, string what);
      longint hits_before[PIPES];
      for (int p = 0; p < PIPES; p++) begin
        hits_before[p] = hit_count[p];
        foreach (ids[i]) plan_lookup(p, ids[i]);
      end
      wait_quiet();
      for (int p = 0; p < PIPES; p++) begin
        if (hit_count[p] - hits_before[p] != expected_hits)
          fail($sformatf("%s: %0d of %0d lookups on pipe %0d hit, %0d expected", what, hit_count[p] - hits_before[p],
                         ids.size(), p, expected_hits));
      end
    endtask

    task test_registers();
      logic [31:0] data;
      logic [31:0] count_before;
      logic [31:0] after;
      longint low_before;
      int flow_set[$];
      logic [63:0] word;
      logic [11:0] unmapped[10];
      longint start_total;
      longint done_total;
      int high_flow;
      int low_flow;
      int version_addresses[4] = '{8'hFF, 8'h00, 8'hA5, 8'h5A};

      release_resets();

      // Accesses during the clear
      wait_apb_edges(1);
      reg_check(ADDR_ID, ID_VALUE, "ID during the clear");
      reg_read(ADDR_CORE_STATE, data);
      if (data[0] && edge_count < release_edge + CLEAR_CYCLES) fail("CORE_STATE is 1 during the clear");
      reg_expect_error(0, ADDR_CONTROL, 0);
      reg_expect_error(1, ADDR_CONTROL, 32'h3);
      reg_expect_error(0, ADDR_STATUS, 0);
      reg_expect_error(1, ADDR_VERSION_ADDRESS, 32'h12);
      note("core registers answer PSLVERR during the clear");
      wait_core_ready();

      // Reset values
      reg_check(ADDR_ID, ID_VALUE, "ID");
      reg_check(ADDR_CORE_STATE, 32'h1, "CORE_STATE");
      reg_check(ADDR_CONTROL, 32'h0, "CONTROL");
      reg_check(ADDR_INTERVAL, INTERVAL_RESET, "INTERVAL");
      reg_read(ADDR_STATUS, data);
      if ((data & ~32'h0000_0200) != 32'h0000_0400) fail($sformatf("STATUS reads %08h after reset", data));
      reg_check(ADDR_VERSION_ADDRESS, 32'h0, "VERSION_ADDRESS");
      reg_check(ADDR_VERSION_DATA_LOW, 32'h0, "VERSION_DATA_LOW");
      reg_check(ADDR_VERSION_DATA_HIGH, 32'h0, "VERSION_DATA_HIGH");
      reg_check(ADDR_VERSION_WRITE, 32'h0, "VERSION_WRITE");
      for (int k = 0; k < 6; k++) reg_check(ADDR_MALFORMED_COUNT + 12'(4 * k), 32'h0, "event counter");
      for (int p = 0; p < PIPES; p++) begin
        reg_check(ADDR_LOOKUP_COUNT + 12'(4 * p), 32'h0, "LOOKUP_COUNT");
        reg_check(ADDR_HIT_COUNT + 12'(4 * p), 32'h0, "HIT_COUNT");
      end
      note("reset values");

      // Read-write registers, ignored address bits
      reg_write(ADDR_CONTROL, 32'h2);
      reg_check(ADDR_CONTROL, 32'h2, "CONTROL");
      reg_write(ADDR_CONTROL, 32'h0);
      reg_write(ADDR_VERSION_ADDRESS, 32'hA5);
      reg_write(ADDR_VERSION_DATA_LOW, 32'hDEAD_BEEF);
      reg_write(ADDR_VERSION_DATA_HIGH, 32'h1234_5678);
      reg_check(ADDR_VERSION_ADDRESS, 32'hA5, "VERSION_ADDRESS");
      reg_check(ADDR_VERSION_DATA_LOW, 32'hDEAD_BEEF, "VERSION_DATA_LOW");
      reg_check(ADDR_VERSION_DATA_HIGH, 32'h1234_5678, "VERSION_DATA_HIGH");
      reg_write(ADDR_INTERVAL, 32'd4096);
      reg_check(ADDR_INTERVAL + 12'd2, 32'd4096, "INTERVAL at byte offset 2");
      reg_check(ADDR_ID + 12'd3, ID_VALUE, "ID at byte offset 3");
      reg_write(ADDR_INTERVAL, INTERVAL_RESET);

      // Unmapped addresses and read-only registers
      unmapped = '{12'h008, 12'h00C, 12'h01C, 12'h048, 12'h04C, 12'h070, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
      foreach (unmapped[i]) begin
        reg_expect_error(0, unmapped[i], 0);
        reg_expect_error(1, unmapped[i], 32'hFFFF_FFFF);
      end
      reg_expect_error(1, ADDR_ID, 32'h0);
      reg_expect_error(1, ADDR_CORE_STATE, 32'h0);
      reg_expect_error(1, ADDR_STATUS, 32'hFFFF_FFFF);
      reg_check(ADDR_ID, ID_VALUE, "ID after a write");
      reg_check(ADDR_CORE_STATE, 32'h1, "CORE_STATE after a write");
      reg_check(ADDR_VERSION_ADDRESS, 32'hA5, "VERSION_ADDRESS after unmapped writes");
      reg_check(ADDR_CONTROL, 32'h0, "CONTROL after unmapped writes");
      note("PSLVERR on unmapped addresses and read-only writes");

      // Back-to-back pairs, core after core, with errors on either side
      apb_pair(access(1, ADDR_VERSION_ADDRESS, 32'h3C), access(0, ADDR_VERSION_ADDRESS, 0, 32'h3C));
      apb_pair(access(0, ADDR_VERSION_ADDRESS, 0, 32'h3C), access(1, ADDR_VERSION_DATA_LOW, 32'h0BAD_F00D));
      apb_pair(access(1, 12'h048, 32'hFFFF_FFFF, 0, 1), access(0, ADDR_VERSION_DATA_LOW, 0, 32'h0BAD_F00D));
      apb_pair(access(0, ADDR_VERSION_DATA_LOW, 0, 32'h0BAD_F00D), access(0, 12'h070, 0, 0, 1));
      apb_pair(access(1, ADDR_STATUS, 32'h0, 0, 1), access(1, ADDR_VERSION_ADDRESS, 32'hA5));
      apb_pair(access(1, ADDR_ID, 32'h0, 0, 1), access(0, ADDR_CONTROL, 0, 32'h0));
      apb_pair(access(0, ADDR_CORE_STATE, 0, 32'h1), access(0, ADDR_VERSION_ADDRESS, 0, 32'hA5));
      apb_pair(access(0, ADDR_VERSION_ADDRESS, 0, 32'hA5), access(0, ADDR_ID, 0, ID_VALUE));
      note("back-to-back accesses answer in order");

      // Versions, then counters from traffic
      plan_versions(4);
      restore_versions(4);
      reg_write(ADDR_CONTROL, 32'h3);
      learn_ready_percent = 100;
      settle_arbiter();
      for (int p = 0; p < PIPES; p++) begin
        int id;
        id = random_flow(10'(p));
        insert_plan.push_back(insert_word(p, id, p, 0, live_version(10'(p))));
        flow_set.push_back(id);
      end
      insert_plan.push_back(encode_update(0, 1, 0, 0, 0, 20'd0, 6'd0));
      wait_quiet();
      for (int p = 0; p < PIPES; p++) begin
        for (int k = 0; k <= p + 3; k++) plan_lookup(p, (k % 2 == 0) ? flow_set[p] : random_flow(10'(k)));
      end
      wait_quiet();
      wait_drained();
      check_counters();

      // Clearing writes, one counter at a time
      for (int k = 0; k < 6; k++) begin
        reg_write(ADDR_MALFORMED_COUNT + 12'(4 * k), 32'hFFFF_FFFF);
        check_counters();
      end
      for (int p = 0; p < PIPES; p++) begin
        reg_write(ADDR_LOOKUP_COUNT + 12'(4 * p), 32'h1);
        reg_write(ADDR_HIT_COUNT + 12'(4 * p), 32'h0);
      end
      check_counters();
      note("counters count and clear");

      // Counter clear against running lookups
      for (int p = 0; p < PIPES; p++) begin
        filler_flows[p].delete();
        filler_flows[p].push_back(flow_set[p]);
        source_mode[p] = SOURCE_FILLER;
      end
      wait_edges(20);
      start_total = accepted_total[0];
      reg_write(ADDR_LOOKUP_COUNT, 32'h0);
      done_total = accepted_total[0];
      stop_sources();
      wait_quiet();
      reg_read(ADDR_LOOKUP_COUNT, data);
      if (longint'(data) < accepted_total[0] - done_total || longint'(data) > accepted_total[0] - start_total)
        fail($sformatf("LOOKUP_COUNT0 reads %0d after a clear under traffic, %0d to %0d expected", data,
                       accepted_total[0] - done_total, accepted_total[0] - start_total));
      lookup_count[0] = longint'(data);
      note($sformatf("counter cleared under traffic reads %0d", data));

      // Version writes against lookups on every pipe. Entries hold 2A and 15,
      // which the two words make current and previous in turn, so that every
      // version bit of the word is seen as 0 and as 1 by every pipe.
      for (int p = 0; p < PIPES; p++) begin
        filler_flows[p].delete();
        for (int v = 0; v < 4; v++) begin
          for (int k = 0; k < 2; k++) begin
            int id;
            id = random_flow(10'(v));
            insert_plan.push_back(insert_word(p, id, (v + k + p) % WAYS, k, k ? 6'h15 : 6'h2A));
            filler_flows[p].push_back(id);
          end
        end
      end
      wait_quiet();
      for (int p = 0; p < PIPES; p++) source_mode[p] = SOURCE_FILLER;
      wait_edges(20);
      for (int pattern = 0; pattern < 2; pattern++) begin
        word = version_words[0];
        for (int v = 0; v < 4; v++)
          word = set_vip_versions(word, 10'(v), pattern ? 6'h15 : 6'h2A, pattern ? 6'h2A : 6'h15);
        low_before = low_count[0];
        write_version_word(0, word);
        version_words[0] = word;
        wait_edges(30);
        if (low_count[0] - low_before != 1)
          fail($sformatf("version write cost pipe 0 %0d slots", low_count[0] - low_before));
      end
      note("version writes switch lookups at their slot");
      low_before = low_count[0];
      reg_write(ADDR_VERSION_WRITE, 32'h0);
      reg_write(ADDR_VERSION_WRITE, 32'h2);
      wait_edges(30);
      if (low_count[0] != low_before) fail("a VERSION_WRITE write without bit 0 took a slot");
      reg_check(ADDR_VERSION_WRITE, 32'h0, "VERSION_WRITE");
      stop_sources();
      wait_quiet();
      wait_drained();
      check_counters();

      // Version words of all ones and all zeros at addresses that set and
      // clear every address bit. The entries of two flows hold 3F and 00 on
      // every pipe, so each version bit must read back as 1 and as 0 in the
      // current field (misses) and in the previous field (hits).
      high_flow = random_flow(10'd0);
      low_flow = random_flow(10'd0);
      for (int p = 0; p < PIPES; p++) begin
        insert_plan.push_back(insert_word(p, high_flow, p % WAYS, 2, 6'h3F));
        insert_plan.push_back(insert_word(p, low_flow, (p + 1) % WAYS, 3, 6'h00));
      end
      wait_quiet();
      foreach (version_addresses[i]) begin
        version_word_case(version_addresses[i], 16'hFFC0, high_flow, low_flow);
        version_word_case(version_addresses[i], 16'h003F, high_flow, low_flow);
      end
      check_counters();
      note("version words of all ones and all zeros read back on every pipe");

      // Fill one entry of every bucket of every way on every pipe. The entries
      // hold version 00, which stays live for VIPs 0 to 3 after the clear
      // zeroes the version table, so an entry left behind would hit.
      word = version_words[0];
      for (int v = 0; v < 4; v++) word = set_vip_versions(word, 10'(v), 6'h21, 6'h00);
      write_version_word(0, word);
      version_words[0] = word;
      bucket_flows(flow_set);
      foreach (flow_set[i]) begin
        for (int way = 0; way < WAYS; way++) begin
          for (int p = 0; p < PIPES; p++) insert_plan.push_back(insert_word(p, flow_set[i], way, (i + way + p) % 4, 6'h00));
        end
      end
      wait_quiet(20000);
      look_up_all(flow_set, BUCKETS, "every bucket filled");
      note($sformatf("%0d buckets of every way filled on every pipe", BUCKETS));

      // Clear after a core reset
      core_reset(40.0);
      wait_apb_edges(1);
      reg_expect_error(0, ADDR_LOOKUP_COUNT, 0);
      reg_check(ADDR_CORE_STATE, 32'h0, "CORE_STATE during the clear");
      wait_core_ready();
      reg_check(ADDR_CONTROL, 32'h0, "CONTROL after core reset");
      reg_check(ADDR_VERSION_ADDRESS, 32'h0, "VERSION_ADDRESS after core reset");
      check_counters();
      note("core reset clears the core registers");

      // Every bucket and the version words written before the reset read back as zero
      reg_write(ADDR_CONTROL, 32'h1);
      look_up_all(flow_set, 0, "every bucket after the clear");
      foreach (version_addresses[i]) begin
        for (int k = 0; k < 4; k++) begin
          for (int p = 0; p < PIPES; p++) plan_lookup(p, random_flow(10'(4 * version_addresses[i] + k)));
        end
      end
      wait_quiet();
      note("the clear leaves every bucket and version word empty");
    endtask

    // Runs: resets

    // Offer every pipe a lookup every cycle through a core reset
    task traffic_on(int new_percent);
      new_flow_percent = new_percent;
      for (int p = 0; p < PIPES; p++) source_mode[p] = SOURCE_WORKLOAD;
    endtask

    // Take exactly count beats, then hold learn_ready low
    task take_beats(int count);
      learn_take_limit = count;
      learn_ready_percent = 100;
      while (learn_take_limit > 0) @(tick);
      learn_take_limit = 0;
    endtask

    // Recover after a core reset with lookups offered throughout
    task recover_core(bit with_traffic);
      longint accepted_before[PIPES];
      wait_apb_edges(1);
      reg_check(ADDR_ID, ID_VALUE, "ID right after core reset");
      reg_expect_error(0, ADDR_CONTROL, 0);
      wait_core_ready();
      reg_check(ADDR_CONTROL, 32'h0, "CONTROL after core reset");
      reg_check(ADDR_INTERVAL, INTERVAL_RESET, "INTERVAL after core reset");
      check_counters();
      restore_versions(4);
      for (int p = 0; p < PIPES; p++) accepted_before[p] = accepted_total[p];
      reg_write(ADDR_CONTROL, 32'h3);
      if (with_traffic) begin
        for (int p = 0; p < PIPES; p++) begin
          if (accepted_total[p] == accepted_before[p])
            fail($sformatf("pipe %0d accepted no lookup by the end of the enabling write", p));
        end
      end
    endtask

    task test_reset_core();
      real length;
      int burst[$];
      int ids[$];
      longint first;
      logic [9:0] vip;

      // Hold test_mode through part of the power-on reset, which bypasses every reset synchronizer
      drive_test_mode(1'b1);
      wait (checking);
      wait_edges(4);
      drive_test_mode(1'b0);
      note("test_mode held during the power-on reset");
      bring_up(4, 32'h3);
      for (int v = 0; v < 16; v++) workload_vips.push_back(10'(v));
      learn_ready_percent = 70;
      control_plane_inserts = 1;
      settle_arbiter();

      // Core reset in mid-traffic: after beat 0, 1 and 2 of a record, then with beats flowing
      for (int cut = 0; cut <= 3; cut++) begin
        traffic_on(30);
        learn_ready_percent = 70;
        wait_edges(300 + random_below(200));
        if (cut < 3) begin
          learn_ready_percent = 100;
          learn_hold_at_record = 1;
          while (!(learn_valid && !learn_ready && expected_beat == 0)) @(tick);
          take_beats(cut + 1);
          learn_hold_at_record = 0;
          wait_edges(random_below(5));
        end
        length = 40.0 + random_below(20000) / 1000.0;

        // Assert just before an edge, so transfers are offered on the edge reset asserts
        @(posedge clk);
        #(period_ns - 0.01);
        core_reset(length);
        learn_take_limit = -1;
        note($sformatf("core reset of %0.3f ns %s", length, (cut < 3) ? $sformatf("after beat %0d of a record", cut) :
                       "with beats flowing"));
        learn_ready_percent = 100;
        insert_plan.push_back(encode_update(1, 0, 0, 1, 0, 20'h1, 6'd1));
        recover_core(1);
        if (cut < 2 && cut_records == 0) fail("the reset cut no learn record");
        if (cut == 2 && cut_records != 0) fail("a complete record was counted as cut");
        cut_records = 0;
        wait_edges(300);
      end
      stop_sources();
      control_plane_inserts = 0;
      wait_quiet();
      learn_ready_percent = 100;
      wait_drained();
      check_counters();

      // Core reset with inserts in the transport stages and credits on their
      // way back. Twelve inserts to the pipes in turn are accepted from an idle
      // router at edges n to n+11, and rst_n falls just before edge n+12, with
      // the thirteenth offered. By the specification's timing the first four
      // have taken their slots at n+8 and three of their credits are still
      // travelling, the next four reached the intakes at n+11, inserts 9 to 11
      // are in stages 3, 2 and 1, and the twelfth is in the router.
      traffic_on(30);
      learn_ready_percent = 70;
      wait_edges(100);
      for (int k = 0; k < 16; k++) begin
        vip = 10'(k % 16);
        burst.push_back(flow_in_bucket(k % WAYS, 9'(160 + 8 * k), vip));
        insert_plan.push_back(insert_word(k % PIPES, burst[k], k % WAYS, 1, live_version(vip)));
      end
      insert_log.delete();
      for (int p = 0; p < PIPES; p++) slot_log[p].delete();
      keep_logs = 1;
      while (insert_log.size() == 0) @(tick);
      first = insert_log[0].accepted;
      while (edge_count < first + 11) @(tick);
      #(period_ns - 0.01);
      length = 40.0 + random_below(20000) / 1000.0;
      core_reset(length);
      learn_take_limit = -1;
      learn_ready_percent = 100;
      if (insert_log.size() != 12 || insert_log[11].accepted != first + 11)
        fail($sformatf("%0d inserts accepted before the reset edge, 12 on consecutive edges planned",
                       insert_log.size()));
      if (!insert_offered_at_reset) fail("no insert offered on the reset edge");
      for (int p = 0; p < PIPES; p++) begin
        if (slot_log[p].size() == 0 || slot_log[p][0] != first + 8)
          insert_miss($sformatf("pipe %0d took its first slot of the burst at edge n+%0d, n+8 specified", p,
                                (slot_log[p].size() > 0) ? slot_log[p][0] - first : -1));
      end
      note($sformatf("core reset of %0.3f ns with 12 inserts accepted in the last 12 edges and one offered", length));
      recover_core(1);
      stop_sources();
      wait_quiet();
      keep_logs = 0;
      if (insert_log.size() != 16) fail($sformatf("%0d of 16 inserts accepted across the reset", insert_log.size()));

      // Inserts accepted before the reset are gone with the tables, the rest land
      for (int p = 0; p < PIPES; p++) begin
        ids.delete();
        for (int k = p; k < 12; k += PIPES) ids.push_back(burst[k]);
        read_back(p, ids, 0, "inserts in flight at the reset");
        ids.delete();
        for (int k = 12 + p; k < 16; k += PIPES) ids.push_back(burst[k]);
        read_back(p, ids, ids.size(), "inserts accepted after the reset");
      end
      wait_drained();
      note("no insert in flight at the reset landed, the four after it did");

      // Every credit count is four again
      for (int p = 0; p < PIPES; p++) head_blocking(p, (p + 1) % PIPES);
      check_counters();
      check_insert_misses();

      // Minimum length with everything idle, and an access in the first cycle after
      for (int k = 0; k < 3; k++) begin
        #(random_below(30000) / 1000.0);
        core_reset(40.0);
        recover_core(0);
      end
      traffic_on(10);
      wait_edges(200);
      stop_sources();
      wait_quiet();
      wait_drained();
      check_counters();
    endtask

    task test_reset_apb();
      logic [31:0] data;
      logic [31:0] read_data;
      bit error;
      bit aborted;
      real length;

      bring_up(4, 32'h3);
      for (int v = 0; v < 16; v++) workload_vips.push_back(10'(v));
      learn_ready_percent = 80;
      control_plane_inserts = 1;
      settle_arbiter();
      traffic_on(20);

      // APB reset alone in mid-traffic; core traffic goes on
      for (int k = 0; k < 4; k++) begin
        wait_edges(100 + random_below(100));
        length = 20.0 + random_below(15000) / 1000.0;
        #(random_below(10000) / 1000.0);
        drive_resets(rst_n, 1'b0);
        #(length);
        drive_resets(rst_n, 1'b1);
        reg_check(ADDR_CONTROL, 32'h3, "CONTROL in the first access after APB reset");
        reg_check(ADDR_ID, ID_VALUE, "ID after APB reset");
      end
      note("APB reset alone leaves the core and its traffic alone");

      // APB reset abandons a pending write, which still lands
      for (int k = 0; k < 6; k++) begin
        logic [31:0] value;
        value = 32'(8'h40 + k);
        fork
          begin
            apb_access(1, ADDR_VERSION_ADDRESS, value, read_data, error, aborted);
          end
          begin
            wait_apb_edges(2 + (k % 3));
            #(random_below(9000) / 1000.0);
            drive_resets(rst_n, 1'b0);
            #(20.0);
            drive_resets(rst_n, 1'b1);
          end
        join
        reg_read(ADDR_VERSION_ADDRESS, data);
        if (!aborted && !error) begin
          if (data != value) fail($sformatf("completed write of VERSION_ADDRESS reads %02h", data));
        end else if ((k % 3) > 0 && data != value) begin
          fail($sformatf("write pending at APB reset did not land (VERSION_ADDRESS %02h, %02h written)", data, value));
        end else if (data != value && data != version_address_value) begin
          fail($sformatf("VERSION_ADDRESS %02h after an abandoned write of %02h", data, value));
        end
        version_address_value = data;
      end
      note("abandoned writes complete in the core");

      // Both resets at their minimum lengths from random points
      for (int k = 0; k < 3; k++) begin
        wait_edges(150 + random_below(100));
        fork
          begin
            #(random_below(10000) / 1000.0);
            core_reset(40.0);
          end
          begin
            #(random_below(10000) / 1000.0);
            drive_resets(rst_n, 1'b0);
            #(20.0);
            drive_resets(rst_n, 1'b1);
          end
        join
        note("both resets at minimum length");
        recover_core(1);
      end
      stop_sources();
      control_plane_inserts = 0;
      wait_quiet();
      learn_ready_percent = 100;
      wait_drained();
      check_counters();
    endtask

    // rst_n asserted at each core cycle of an APB access crossing
    task test_reset_crossing();
      logic [31:0] read_data;
      logic [31:0] data;
      bit error;
      bit aborted;
      int outcomes[4];
      logic [31:0] value;

      bring_up(1, 32'h1);
      for (int write = 0; write < 2; write++) begin
        for (int offset = 0; offset < 60; offset += 1) begin
          value = 32'hA500 + 32'(offset);
          reg_write(ADDR_VERSION_DATA_LOW, value);
          fork
            begin
              apb_access(write[0], ADDR_VERSION_DATA_LOW, 32'h5A00 + 32'(offset), read_data, error, aborted);
            end
            begin
              @(posedge apb_clk);
              #(0.3 + offset * 1.0);
              core_reset(40.0);
            end
          join
          if (aborted) fail("access aborted without APB reset");
          if (!write) begin
            if (!error && read_data != value)
              fail($sformatf("read crossing cut by core reset at %0d ns returned %08h with OKAY, %08h held",
                             offset, read_data, value));
            outcomes[error ? 1 : 0]++;
          end else begin
            outcomes[error ? 3 : 2]++;
          end
          wait_core_ready();
          reg_check(ADDR_VERSION_DATA_LOW, 32'h0, "VERSION_DATA_LOW after core reset");
        end
      end
      note($sformatf("read crossings: %0d OKAY, %0d PSLVERR; write crossings: %0d OKAY, %0d PSLVERR", outcomes[0],
                     outcomes[1], outcomes[2], outcomes[3]));
      if (outcomes[1] == 0 || outcomes[3] == 0) fail("no crossing ended in PSLVERR");
    endtask

    // Runs: learn port

    // Low cycles of learn_ready for beats 0, 1 and 2 of consecutive records
    function void plan_stalls();
      int lengths[66];
      lengths = '{0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1, 2, 0, 0, 0, 2, 0, 0, 0, 2, 3, 0, 0, 0, 3, 0, 0, 0, 3, 1, 1, 1,
                  0, 0, 1, 1, 0, 0, 3, 3, 3, 0, 2, 3, 3, 1, 0, 2, 0, 3, 1, 2, 3, 3, 2, 1, 0, 0, 0, 2, 2, 0, 0, 1, 1};
      stall_plan.delete();
      foreach (lengths[i]) stall_plan.push_back(lengths[i]);
    endfunction

    // Apply the plan from the next record on
    function void start_stalls();
      stall_base = records_received;
      stall_beat = -1;
      stall_left = 0;
      for (int b = 0; b < 3; b++) for (int k = 0; k < 4; k++) stalls_done[b][k] = 0;
      ready_on_offer = 1;
    endfunction

    function void check_stalls(string what);
      for (int b = 0; b < 3; b++) begin
        for (int k = 1; k <= 3; k++) begin
          if (stalls_done[b][k] == 0) fail($sformatf("%s: beat %0d was never held for %0d cycles", what, b, k));
        end
      end
      note($sformatf("%s: beats 0, 1 and 2 held for 1, 2 and 3 cycles (%0d %0d %0d, %0d %0d %0d, %0d %0d %0d times)",
                     what, stalls_done[0][1], stalls_done[0][2], stalls_done[0][3], stalls_done[1][1],
                     stalls_done[1][2], stalls_done[1][3], stalls_done[2][1], stalls_done[2][2], stalls_done[2][3]));
    endfunction

    task test_learn_stall();
      int queued;

      bring_up(1, 32'h3);
      learn_ready_percent = 100;
      settle_arbiter();
      plan_stalls();
      queued = stall_plan.size() / 3;

      // Records queued back to back, each beat held from its first cycle
      learn_ready_percent = 0;
      for (int k = 0; k < queued; k++) plan_lookup(0, random_flow(10'(k % 16)));
      wait_quiet();
      learn_ready_percent = 100;
      start_stalls();
      wait_drained();
      ready_on_offer = 0;
      check_stalls($sformatf("%0d queued records", queued));

      // Records into an empty queue, learn_ready high until a beat is offered
      start_stalls();
      for (int k = 0; k < queued; k++) plan_lookup(0, random_flow(10'(k % 16)), edge_count + 10 + 24 * k);
      wait_quiet();
      wait_drained();
      ready_on_offer = 0;
      check_stalls($sformatf("%0d records into an empty queue", queued));

      // Admissions every cycle while beats are held
      start_stalls();
      for (int k = 0; k < 24; k++) begin
        for (int p = 0; p < PIPES; p++) plan_lookup(p, random_flow(10'(k % 16)));
      end
      wait_quiet();
      wait_drained();
      ready_on_offer = 0;
      check_stalls("records admitted while beats are held");

      // Random learn_ready, half of the cycles, with admissions every cycle
      learn_ready_percent = 50;
      for (int k = 0; k < 24; k++) begin
        for (int p = 0; p < PIPES; p++) plan_lookup(p, random_flow(10'(k % 16)));
      end
      wait_quiet();
      wait_drained();
      learn_ready_percent = 100;
      note("random learn_ready with admissions every cycle");
      check_counters();
      check_status();
    endtask

    // Beats per cycle from the first beat taken until no record is left, with
    // the place of the first cycle that sent no beat
    task measure_beat_rate(string what, output real rate);
      longint taken_before;
      longint first_edge;
      longint idle_edge;
      longint idle_record;
      int idle_beat;
      int waited;
      bit pending;

      taken_before = beats_taken;
      waited = 0;
      while (beats_taken == taken_before) begin
        @(tick);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("%s: no learn beat taken", what));
          return;
        end
      end
      first_edge = last_take_edge;
      taken_before = beats_taken - 1;
      idle_edge = -1;
      idle_record = 0;
      idle_beat = 0;
      forever begin
        pending = expected_beat != 0 || !filters_idle() || !lookups_idle();
        foreach (filters[h]) if (filters[h].records.size() > 0) pending = 1;
        if (!pending) break;
        @(tick);
        if (last_take_edge != edge_count && idle_edge < 0) begin
          idle_edge = edge_count;
          idle_record = records_received;
          idle_beat = expected_beat;
        end
        waited++;
        if (waited > 6000) begin
          fail($sformatf("%s: expected learn records were not sent", what));
          return;
        end
      end
      rate = real'(beats_taken - taken_before) / real'(last_take_edge - first_edge + 1);
      note($sformatf("%s: %0d beats in %0d cycles, %0.4f beats per cycle", what, beats_taken - taken_before,
                     last_take_edge - first_edge + 1, rate));
      if (idle_edge >= 0)
        fail($sformatf("%s: %0.4f beats per cycle, no beat at edge %0d before beat %0d of record %0d", what, rate,
                       idle_edge, idle_beat, idle_record));
    endtask

    task test_learn_full();
      int fill[$];
      longint hold_start;
      real queued_rate;
      real stream_rate;
      logic [31:0] data;

      bring_up(1, 32'h3);
      learn_ready_percent = 100;
      settle_arbiter();
      clear_filter_counters();

      // Fill the queue with learn_ready low: 64 admitted, 8 dropped
      learn_ready_percent = 0;
      for (int k = 0; k < QUEUE_RECORDS + 8; k++) begin
        fill.push_back(random_flow(10'(k % 16)));
        plan_lookup(0, fill[k]);
      end
      wait_quiet();
      hold_start = edge_count;
      expect_counts(QUEUE_RECORDS, 0, 8, 0, "queue filled with learn_ready low");
      reg_read(ADDR_STATUS, data);
      if (data[6:0] != 7'(QUEUE_RECORDS) || !data[8])
        fail($sformatf("STATUS %08h with the queue full, 64 records and bit 8 expected", data));

      // Hold learn_ready low. Queued flows are seen, dropped ones and new ones are dropped.
      for (int k = 0; k < 6; k++) begin
        wait_edges(250);
        plan_lookup(0, fill[k]);
        plan_lookup(0, fill[QUEUE_RECORDS + k]);
        plan_lookup(1 + k % 3, random_flow(10'd9), edge_count + 20);
      end
      wait_quiet();
      expect_counts(QUEUE_RECORDS, 6, 20, 0, "queue held full");
      check_counters();
      check_status();
      if (!learn_valid || learn_data[127:126] != 2'd0 || learn_data[125:0] != flows[fill[0]].key[125:0])
        fail("beat 0 of the first queued record is not offered while learn_ready is low");
      note($sformatf("queue held full for %0d cycles: 64 learned, 6 filtered, 20 dropped", edge_count - hold_start));

      // Release learn_ready: every record in order at one beat per cycle
      learn_ready_percent = 100;
      measure_beat_rate("full queue released", queued_rate);
      wait_drained();

      // Dropped flows are admitted now, queued ones are still seen
      for (int k = QUEUE_RECORDS; k < QUEUE_RECORDS + 8; k++) plan_lookup(0, fill[k]);
      for (int k = 0; k < 4; k++) plan_lookup(0, fill[k]);
      wait_quiet();
      wait_drained();
      expect_counts(QUEUE_RECORDS + 8, 10, 20, 0, "after the queue drained");
      check_counters();
      check_status();
      note("dropped flows learned after the queue drained");

      // Every pipe misses every cycle with learn_ready high, so records queue up
      for (int k = 0; k < 30; k++) begin
        for (int p = 0; p < PIPES; p++) plan_lookup(p, random_flow(10'(k % 16)));
      end
      measure_beat_rate("records admitted back to back", stream_rate);
      wait_quiet();
      wait_drained();
      check_counters();
      check_status();
      $display("FIGURE learn_beat_rate %0.4f", (queued_rate < stream_rate) ? queued_rate : stream_rate);
    endtask


    // Run: insert rates

    localparam int STREAM_DISTINCT = 0;
    localparam int STREAM_MERGED = 1;
    localparam int STREAM_MALFORMED = 2;
    localparam int STREAM_BLOCKED = 3;

    // Warm-up, window and allowed count difference of a rate measurement, as
    // the specification gives them
    localparam int RATE_WARMUP = 200;
    localparam int RATE_WINDOW = 1000;
    localparam int RATE_TOLERANCE = 4;

    int stream_kind;
    int stream_pipe;
    int stream_words;
    int stream_case;
    int stream_sent[PIPES];
    int stream_way[PIPES];
    logic [8:0] stream_bucket[PIPES];
    int stream_flows[PIPES][$];
    int stream_latest[PIPES][4];
    string insert_misses[$];

    // Transport stage that feeds a pipe's update port (insert_stage2 for pipe 3
    // up to insert_stage5 for pipe 0)
    function int transport_stage(int pipe);
      return 5 - pipe;
    endfunction

    // A timing or rate that differs from the specification. The run goes on
    // so that every figure is printed, and fails at its end.
    function void insert_miss(string message);
      note({"MISS ", message});
      insert_misses.push_back(message);
    endfunction

    function void check_insert_misses();
      if (insert_misses.size() > 0)
        fail($sformatf("%0d insert timings or rates differ from the specification, first: %s", insert_misses.size(),
                       insert_misses[0]));
    endfunction

    function void start_stream(int kind, int pipe);
      stream_kind = kind;
      stream_pipe = pipe;
      stream_words = 0;
      stream_case++;
      for (int p = 0; p < PIPES; p++) begin
        stream_sent[p] = 0;
        stream_flows[p].delete();
        stream_way[p] = (stream_case + p) % WAYS;
        stream_bucket[p] = 9'(97 * stream_case + 13 * p);
        for (int entry = 0; entry < 4; entry++) stream_latest[p][entry] = -1;
      end
    endfunction

    // Next word of the stream. Distinct words of a pipe change the way on
    // every word and never repeat a bucket and way within one case, merged
    // words of a pipe share one way and bucket, malformed words cycle
    // through both bad opcodes and every way from WAYS up.
    function logic [63:0] next_stream_word();
      int pipe;
      int kind;
      int count;
      int way;
      int entry;
      int id;
      int bad_ways;
      int choice;
      logic [9:0] vip;
      logic [8:0] bucket;
      pipe = (stream_pipe >= 0) ? stream_pipe : stream_words % PIPES;
      kind = stream_kind;
      if (kind == STREAM_BLOCKED) begin
        pipe = (stream_words % 2 == 0) ? 0 : 3;
        kind = (pipe == 0) ? STREAM_DISTINCT : STREAM_MERGED;
      end
      stream_words++;
      count = stream_sent[pipe];
      stream_sent[pipe]++;
      vip = 10'(random_below(16));
      case (kind)
        STREAM_DISTINCT: begin
          way = count % WAYS;
          entry = (stream_case + pipe) % 4;
          id = flow_in_bucket(way, 9'(64 * stream_case + 37 * (count / WAYS)), vip);
          stream_flows[pipe].push_back(id);
          return insert_word(pipe, id, way, entry, live_version(vip));
        end
        STREAM_MERGED: begin
          entry = count % 4;
          id = flow_in_bucket(stream_way[pipe], stream_bucket[pipe], vip);
          stream_latest[pipe][entry] = id;
          return insert_word(pipe, id, stream_way[pipe], entry, live_version(vip));
        end
        default: begin
          bad_ways = 8 - WAYS;
          choice = count % (bad_ways + 3);
          bucket = 9'(random64());
          entry = count % 4;
          case (choice)
            0: return encode_update(0, pipe, count % WAYS, int'(bucket), entry, 20'(random64()), live_version(vip));
            1: return encode_update(3, pipe, count % WAYS, int'(bucket), entry, 20'(random64()), live_version(vip));
            2: return encode_update(2, pipe, WAYS + count % bad_ways, int'(bucket), entry, 20'd0, 6'd0);
            default: return encode_update(1, pipe, WAYS + choice - 3, int'(bucket), entry, 20'(random64()),
                                          live_version(vip));
          endcase
        end
      endcase
    endfunction

    // Keep insert_valid high with the next word on every edge
    task feed_stream(int edges);
      repeat (edges) begin
        while (insert_plan.size() < 2) insert_plan.push_back(next_stream_word());
        @(tick);
      end
    endtask

    // Look up flows on one pipe and count their hits
    task read_back(int pipe, int ids[$], int expected_hits, string what);
      longint hits_before;
      hits_before = hit_count[pipe];
      foreach (ids[i]) plan_lookup(pipe, ids[i]);
      wait_quiet();
      if (hit_count[pipe] - hits_before != expected_hits)
        fail($sformatf("%s: %0d of %0d lookups on pipe %0d hit, %0d expected", what, hit_count[pipe] - hits_before,
                       ids.size(), pipe, expected_hits));
    endtask

    // Rate of one stream over a window after its warm-up. With at_most set,
    // the figure is a bound that the rate must not exceed.
    task measure_insert_rate(string name, int kind, int pipe, int numerator, int denominator, bit at_most = 0);
      longint lows_before[PIPES];
      longint updates[PIPES];
      longint window_count[PIPES];
      longint count_start;
      longint edge_start;
      longint count;
      real expected;
      real rate;
      int ids[$];
      int landed;
      string bound;
      update_t update;

      for (int p = 0; p < PIPES; p++) begin
        lows_before[p] = low_count[p];
        updates[p] = 0;
        window_count[p] = 0;
      end
      insert_log.delete();
      keep_logs = 1;
      start_stream(kind, pipe);
      feed_stream(RATE_WARMUP);
      count_start = inserts_accepted;
      edge_start = edge_count;
      feed_stream(RATE_WINDOW);
      count = inserts_accepted - count_start;
      wait_quiet();
      keep_logs = 0;
      landed = 0;

      // Rate against the specification's figure
      foreach (insert_log[i]) begin
        update = decode_update(insert_log[i].word);
        if (!update_malformed(insert_log[i].word)) updates[update.pipe]++;
        if (insert_log[i].accepted > edge_start && insert_log[i].accepted <= edge_start + RATE_WINDOW)
          window_count[update.pipe]++;
      end
      rate = real'(count) / real'(RATE_WINDOW);
      expected = real'(numerator) * real'(RATE_WINDOW) / real'(denominator);
      $display("FIGURE insert_rate_%s %0.4f", name, rate);
      bound = at_most ? "at most " : "";
      if (real'(count) > expected + RATE_TOLERANCE || (!at_most && real'(count) < expected - RATE_TOLERANCE))
        insert_miss($sformatf("insert rate %s: %0d inserts in %0d cycles (%0.4f), %s%0d/%0d (%0.1f inserts) specified",
                              name, count, RATE_WINDOW, rate, bound, numerator, denominator, expected));
      note($sformatf("insert rate %s: %0d inserts in %0d cycles (%0.4f, %0d/%0d specified), by pipe %0d %0d %0d %0d",
                     name, count, RATE_WINDOW, rate, numerator, denominator, window_count[0], window_count[1],
                     window_count[2], window_count[3]));

      // One lost slot for every update, none for a malformed one
      for (int p = 0; p < PIPES; p++) begin
        if (low_count[p] - lows_before[p] != updates[p])
          fail($sformatf("insert rate %s: pipe %0d lost %0d slots for %0d accepted updates", name, p,
                         low_count[p] - lows_before[p], updates[p]));
      end

      // Every distinct update and the last update of each merged entry read back
      for (int p = 0; p < PIPES; p++) begin
        ids.delete();
        foreach (stream_flows[p][i]) ids.push_back(stream_flows[p][i]);
        for (int entry = 0; entry < 4; entry++) if (stream_latest[p][entry] >= 0) ids.push_back(stream_latest[p][entry]);
        if (ids.size() > 0) read_back(p, ids, ids.size(), $sformatf("insert rate %s", name));
        landed += ids.size();
      end
      reg_check(ADDR_UPDATE_COUNT, 32'(update_count), "UPDATE_COUNT");
      reg_check(ADDR_MALFORMED_COUNT, 32'(malformed_count), "MALFORMED_COUNT");
      note($sformatf("insert rate %s: %0d updates on one slot each, %0d entries read back, counters agree", name,
                     updates[0] + updates[1] + updates[2] + updates[3], landed));
    endtask

    // From an idle router, five inserts to one pipe for other buckets, then
    // three to another pipe. The fifth waits in the head register for the
    // first one's credit and holds the sixth behind it.
    task head_blocking(int pipe, int other);
      int ids[$];
      int other_ids[$];
      longint accepted_before;
      longint first;
      int waited;
      int stage;
      int other_stage;
      logic [9:0] vip;

      stage = transport_stage(pipe);
      other_stage = transport_stage(other);
      insert_log.delete();
      slot_log[pipe].delete();
      slot_log[other].delete();
      keep_logs = 1;
      accepted_before = inserts_accepted;
      for (int k = 0; k < 8; k++) begin
        vip = 10'(random_below(16));
        if (k < 5) begin
          ids.push_back(flow_in_bucket(k % WAYS, 9'(256 * (k % 2) + 16 * pipe + k), vip));
          insert_plan.push_back(insert_word(pipe, ids[k], k % WAYS, 3, live_version(vip)));
        end else begin
          other_ids.push_back(flow_in_bucket(k % WAYS, 9'(128 + 16 * pipe + k), vip));
          insert_plan.push_back(insert_word(other, other_ids[k - 5], k % WAYS, 2, live_version(vip)));
        end
      end
      waited = 0;
      while (inserts_accepted < accepted_before + 8) begin
        @(tick);
        waited++;
        if (waited > 400) begin
          fail($sformatf("head blocking on pipe %0d: %0d of 8 inserts accepted", pipe, inserts_accepted - accepted_before));
          return;
        end
      end
      wait_quiet();
      keep_logs = 0;

      // Edges from the first acceptance n
      first = insert_log[0].accepted;
      for (int k = 1; k < 6; k++) begin
        if (insert_log[k].accepted != first + k)
          insert_miss($sformatf("head blocking on pipe %0d: insert %0d accepted at edge n+%0d, n+%0d specified", pipe,
                                k + 1, insert_log[k].accepted - first, k));
      end
      if (insert_log[6].accepted != first + 5 + 2 * stage)
        insert_miss($sformatf("head blocking on pipe %0d: seventh insert accepted at edge n+%0d, n+%0d specified", pipe,
                              insert_log[6].accepted - first, 5 + 2 * stage));
      if (slot_log[pipe].size() == 0 || slot_log[pipe][0] != first + 3 + stage)
        insert_miss($sformatf("head blocking on pipe %0d: first slot at edge n+%0d, n+%0d specified", pipe,
                              (slot_log[pipe].size() > 0) ? slot_log[pipe][0] - first : -1, 3 + stage));
      if (slot_log[other].size() == 0 || slot_log[other][0] != first + 7 + 2 * stage + other_stage)
        insert_miss($sformatf("head blocking on pipe %0d: the sixth insert's slot on pipe %0d at edge n+%0d, n+%0d specified",
                              pipe, other, (slot_log[other].size() > 0) ? slot_log[other][0] - first : -1,
                              7 + 2 * stage + other_stage));
      note($sformatf("head blocking on pipe %0d: inserts accepted at n to n+%0d and n+%0d, slots on pipe %0d at n+%0d and pipe %0d at n+%0d",
                     pipe, insert_log[5].accepted - first, insert_log[6].accepted - first, pipe,
                     (slot_log[pipe].size() > 0) ? slot_log[pipe][0] - first : -1, other,
                     (slot_log[other].size() > 0) ? slot_log[other][0] - first : -1));
      read_back(pipe, ids, ids.size(), $sformatf("head blocking on pipe %0d", pipe));
      read_back(other, other_ids, other_ids.size(), $sformatf("head blocking on pipe %0d", pipe));
    endtask

    task test_insert_rate();
      int merged_denominator[PIPES];

      // Denominators of the merged and malformed rates of pipes 0 to 3
      merged_denominator = '{13, 11, 9, 7};

      bring_up(4, 32'h1);
      for (int p = 0; p < PIPES; p++)
        measure_insert_rate($sformatf("distinct_pipe%0d", p), STREAM_DISTINCT, p, 1, 7);
      for (int p = 0; p < PIPES; p++)
        measure_insert_rate($sformatf("merged_pipe%0d", p), STREAM_MERGED, p, 4, merged_denominator[p]);
      for (int p = 0; p < PIPES; p++)
        measure_insert_rate($sformatf("malformed_pipe%0d", p), STREAM_MALFORMED, p, 4, merged_denominator[p]);
      check_counters();

      // Four pipes in turn
      measure_insert_rate("distinct_four", STREAM_DISTINCT, -1, 4, 7);
      measure_insert_rate("merged_four", STREAM_MERGED, -1, 1, 1);
      measure_insert_rate("malformed_four", STREAM_MALFORMED, -1, 1, 1);
      check_counters();

      // The head register's blocking: the example of the specification on
      // every pipe, then pipe 0 distinct and pipe 3 merged in turn, whose rate
      // is bounded by pipe 0's 1/7 over its half share
      for (int p = 0; p < PIPES; p++) head_blocking(p, (p + 1) % PIPES);
      measure_insert_rate("blocking", STREAM_BLOCKED, -1, 2, 7, 1);
      check_counters();

      check_insert_misses();
    endtask

    // Name the readings of open timing that agree with the design
    function void report_readings();
      string names;
      names = "";
      foreach (filters[h]) if (h < 4) names = {names, (h > 0) ? "; " : "", filters[h].name};
      note($sformatf("%0d filter readings agree, among them: %s", filters.size(), names));
      names = "";
      foreach (partitions[0].variants[v]) names = {names, (v > 0) ? ", " : "", partitions[0].variants[v].label()};
      note($sformatf("write buffer readings of pipe 0 that agree: %s", names));
    endfunction

    task watchdog();
      forever begin
        #1000.0;
        if ($time > watchdog_ns * 1.0) fail($sformatf("watchdog: %s still running", test_name));
      end
    endtask

    task main();
      watchdog_ns = 400000;
      trace = $test$plusargs("trace");
      if (!$value$plusargs("trace_pointer=%d", trace_pointer)) trace_pointer = 3;
      if (!$value$plusargs("trace_delay=%d", trace_delay)) trace_delay = 0;
      if (!$value$plusargs("trace_beat=%d", trace_beat)) trace_beat = 2;

      // Quiet inputs
      for (int p = 0; p < PIPES; p++) begin
        drive_lookup_valid[p] = 1'b0;
        drive_lookup_key[p] = '0;
        drive_lookup_vip[p] = '0;
        drive_lookup_tag[p] = '0;
        source_mode[p] = SOURCE_IDLE;
        filler_position[p] = 0;
        offer_flow[p] = 0;
        next_tag[p] = 12'h000;
        last_low_edge[p] = 0;
        low_count[p] = 0;
        react_armed[p] = 0;
        react_flow[p] = 0;
        accepted_total[p] = 0;
        partitions[p] = new(p);
        partitions[p].trace = trace;
      end
      drive_insert_valid = 1'b0;
      drive_insert_data = '0;
      drive_learn_ready = 1'b0;
      drive_psel = 1'b0;
      drive_penable = 1'b0;
      drive_pwrite = 1'b0;
      drive_paddr = '0;
      drive_pwdata = '0;
      apb_phase = APB_IDLE;
      apb_waits = 0;
      apb_pending = 0;
      apb_follow = 0;
      apb_request_modelled = 0;

      edge_count = 0;
      failed = 0;
      checking = 0;
      in_reset = 1;
      reset_edges = 0;
      release_edge = 0;
      fork_interval = 0;
      interval_started = 0;
      landing_offset = 0;
      largest_latency = 0;
      results_checked = 0;
      expected_beat = 0;
      records_received = 0;
      cut_records = 0;
      learn_ready_percent = 100;
      learn_take_limit = -1;
      learn_hold_at_record = 0;
      beat_held = 0;
      beats_offered = 0;
      beats_taken = 0;
      last_take_edge = 0;
      ready_on_offer = 0;
      stall_base = 0;
      stall_beat = -1;
      stall_left = 0;
      control_plane_inserts = 0;
      defer_inserts = 0;
      inserts_accepted = 0;
      insert_edge = 0;
      keep_logs = 0;
      insert_offered_at_reset = 0;
      stream_case = 0;
      new_flow_percent = 10;
      filter_death = "";
      reset_models();
      cut_records = 0;

      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

      random_state = 64'h2545F4914F6CDD1D ^ (64'(seed) * 64'h9E3779B97F4A7C15);
      if (random_state == 0) random_state = 1;
      build_crc_basis();
      note($sformatf("seed %0d, APB clock phase %0.3f ns", seed, apb_phase_ns));

      // Enable the checks once the reset has reached every flop
      fork
        begin
          repeat (4) @(posedge clk);
          repeat (3) @(posedge apb_clk);
          checking = 1;
        end
      join_none

      case (test_name)
        "workload": test_workload();
        "updates": test_updates();
        "filter": test_filter();
        "interval": test_interval();
        "hint": test_hint();
        "registers": test_registers();
        "reset_core": test_reset_core();
        "reset_apb": test_reset_apb();
        "reset_crossing": test_reset_crossing();
        "learn_stall": test_learn_stall();
        "learn_full": test_learn_full();
        "insert_rate": test_insert_rate();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      wait_edges(20);
      report_readings();
      if (!failed) begin
        note($sformatf("%0d results, %0d learn records and %0d offered beats checked in %0d cycles", results_checked,
                       records_received, beats_offered, edge_count));
        $display("BENCH PASS");
      end
      $finish;
    endtask

  endclass

  connection_test bench;

  // Clocks, then the program
  initial begin
    longint seed;
    clk = 1'b0;
    apb_clk = 1'b0;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    apb_phase_ns = 0.05 + real'((seed * 137) % 400) / 1000.0;
    bench = new(seed);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(apb_phase_ns);
        forever #5.0 apb_clk = ~apb_clk;
      end
      bench.watchdog();
      bench.main();
    join_none
  end

  // Drive every design input from module processes. Verilator does not
  // re-evaluate continuous assignments that read a signal written inside a
  // class method, so the program only sets the values that these copy.
  logic reset_core_level = 1'b0;
  logic reset_apb_level = 1'b0;
  logic test_mode_level = 1'b0;
  event reset_drive;

  initial begin
    for (int p = 0; p < PIPES; p++) begin
      lookup_valid[p] = 1'b0;
      lookup_key[p] = '0;
      lookup_vip[p] = '0;
      lookup_tag[p] = '0;
    end
    learn_ready = 1'b0;
    insert_valid = 1'b0;
    insert_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_enable = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    forever begin
      @(reset_drive);
      rst_n = reset_core_level;
      apb_rst_n = reset_apb_level;
      test_mode = test_mode_level;
    end
  end

  always @(posedge clk) begin
    bench.core_edge();
    for (int p = 0; p < PIPES; p++) begin
      lookup_valid[p] <= bench.drive_lookup_valid[p];
      lookup_key[p] <= bench.drive_lookup_key[p];
      lookup_vip[p] <= bench.drive_lookup_vip[p];
      lookup_tag[p] <= bench.drive_lookup_tag[p];
    end
    insert_valid <= bench.drive_insert_valid;
    insert_data <= bench.drive_insert_data;
  end

  // Set learn_ready in mid-cycle. The learn runs decide it from the beat on
  // the port, so that ready can fall in exactly the first cycle of a beat.
  always @(negedge clk) begin
    learn_ready <= bench.ready_on_offer ? bench.offer_ready() : bench.drive_learn_ready;
  end

  always @(posedge apb_clk) begin
    bench.apb_edge();
    apb_psel <= bench.drive_psel;
    apb_penable <= bench.drive_penable;
    apb_pwrite <= bench.drive_pwrite;
    apb_paddr <= bench.drive_paddr;
    apb_pwdata <= bench.drive_pwdata;
  end

  // Ready outputs drop as soon as rst_n falls
  always @(negedge rst_n) begin
    #0.001;
    if (bench.checking && !rst_n) begin
      for (int p = 0; p < PIPES; p++) if (lookup_ready[p]) bench.fail($sformatf("lookup%0d_ready still high after rst_n fell", p));
      if (insert_ready) bench.fail("insert_ready still high after rst_n fell");
      if (learn_valid) bench.fail("learn_valid still high after rst_n fell");
    end
  end

  always @(negedge apb_rst_n) begin
    #0.001;
    if (bench.checking && !apb_rst_n && apb_pready) bench.fail("apb_pready high after apb_rst_n fell");
  end


endmodule
