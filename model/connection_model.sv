// Connection table reference model

package connection_model_pkg;

  // Sizes
  localparam int WAYS = 4;
  localparam int PIPES = 4;
  localparam int BUCKETS = 512;
  localparam int QUEUE_RECORDS = 64;
  localparam int LOOKUP_LATENCY = 9;
  localparam int INTERVAL_MIN = 256;
  localparam int INTERVAL_RESET = 65536;
  localparam int CLEAR_CYCLES = 256;

  localparam logic [31:0] CRC32_POLY = 32'h04C11DB7;
  localparam logic [31:0] CRC32C_POLY = 32'h1EDC6F41;

  typedef logic [295:0] key_t;
  typedef logic [319:0] record_t;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CORE_STATE = 12'h004;
  localparam logic [11:0] ADDR_CONTROL = 12'h010;
  localparam logic [11:0] ADDR_INTERVAL = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h018;
  localparam logic [11:0] ADDR_VERSION_ADDRESS = 12'h020;
  localparam logic [11:0] ADDR_VERSION_DATA_LOW = 12'h024;
  localparam logic [11:0] ADDR_VERSION_DATA_HIGH = 12'h028;
  localparam logic [11:0] ADDR_VERSION_WRITE = 12'h02C;
  localparam logic [11:0] ADDR_MALFORMED_COUNT = 12'h030;
  localparam logic [11:0] ADDR_UPDATE_COUNT = 12'h034;
  localparam logic [11:0] ADDR_LEARNED_COUNT = 12'h038;
  localparam logic [11:0] ADDR_FILTERED_COUNT = 12'h03C;
  localparam logic [11:0] ADDR_DROPPED_COUNT = 12'h040;
  localparam logic [11:0] ADDR_OVERWRITTEN_COUNT = 12'h044;
  localparam logic [11:0] ADDR_LOOKUP_COUNT = 12'h050;
  localparam logic [11:0] ADDR_HIT_COUNT = 12'h060;

  localparam logic [31:0] ID_VALUE = 32'h43540001;

  typedef enum int {
    REG_NONE,
    REG_RO,
    REG_RW,
    REG_WO,
    REG_RC
  } register_access_e;

  // Access class of an address (bits 1 and 0 ignored)
  function automatic register_access_e register_access(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    case (word)
      ADDR_ID, ADDR_CORE_STATE, ADDR_STATUS: return REG_RO;
      ADDR_CONTROL, ADDR_INTERVAL: return REG_RW;
      ADDR_VERSION_ADDRESS, ADDR_VERSION_DATA_LOW, ADDR_VERSION_DATA_HIGH: return REG_RW;
      ADDR_VERSION_WRITE: return REG_WO;
      ADDR_MALFORMED_COUNT, ADDR_UPDATE_COUNT, ADDR_LEARNED_COUNT: return REG_RC;
      ADDR_FILTERED_COUNT, ADDR_DROPPED_COUNT, ADDR_OVERWRITTEN_COUNT: return REG_RC;
      12'h050, 12'h054, 12'h058, 12'h05C: return REG_RC;
      12'h060, 12'h064, 12'h068, 12'h06C: return REG_RC;
      default: return REG_NONE;
    endcase
  endfunction

  // Registers of the apb_clk domain, served without the handshake
  function automatic bit register_in_apb_domain(logic [11:0] address);
    return address[11:3] == 9'd0;
  endfunction

  // Bit-serial CRC, key bit 295 first, zero start, no reflection or inversion
  function automatic logic [31:0] crc_of_key(key_t key, logic [31:0] poly);
    logic [31:0] crc;
    logic feedback;
    crc = '0;
    for (int i = 295; i >= 0; i--) begin
      feedback = crc[31] ^ key[i];
      crc = {crc[30:0], 1'b0} ^ (feedback ? poly : 32'h0);
    end
    return crc;
  endfunction

  typedef struct {
    logic [31:0] c;
    logic [31:0] d;
    logic [8:0] index[5];
    logic [19:0] digest;
    logic [12:0] position[3];
  } hash_t;

  // Field cuts from the two CRCs
  function automatic hash_t cut_fields(logic [31:0] c, logic [31:0] d);
    hash_t hash;
    hash.c = c;
    hash.d = d;
    hash.index[0] = c[8:0];
    hash.index[1] = c[17:9];
    hash.index[2] = c[26:18];
    hash.index[3] = {c[31:27], d[3:0]};
    hash.index[4] = c[8:0] ^ c[26:18];
    hash.digest = d[23:4];
    hash.position[0] = c[12:0];
    hash.position[1] = c[25:13];
    hash.position[2] = {c[31:26], d[30:24]};
    return hash;
  endfunction

  function automatic hash_t hash_key(key_t key);
    return cut_fields(crc_of_key(key, CRC32_POLY), crc_of_key(key, CRC32C_POLY));
  endfunction

  // Entry and version word fields
  function automatic logic [31:0] make_entry(logic [19:0] digest, logic [5:0] version);
    return {5'b00000, 1'b1, version, digest};
  endfunction

  function automatic logic [5:0] current_version(logic [63:0] word, logic [9:0] vip);
    return word[16*vip[1:0]+:6];
  endfunction

  function automatic logic [5:0] previous_version(logic [63:0] word, logic [9:0] vip);
    return word[16*vip[1:0]+6+:6];
  endfunction

  function automatic logic [63:0] set_vip_versions(logic [63:0] word, logic [9:0] vip,
                                                    logic [5:0] current, logic [5:0] previous);
    logic [63:0] result;
    result = word;
    result[16*vip[1:0]+:16] = {4'b0000, previous, current};
    return result;
  endfunction

  typedef struct {
    logic hit;
    logic [5:0] version;
    logic [5:0] hint;
  } outcome_t;

  // Hit select and free-entry hint over the buckets a lookup reads
  function automatic outcome_t decide_lookup(logic [127:0] buckets[WAYS], logic [63:0] version_word,
                                             logic [9:0] vip, logic [19:0] digest);
    outcome_t outcome;
    logic [5:0] current;
    logic [5:0] previous;
    logic [31:0] entry;
    bit match;
    bit live;
    bit dead_found;
    bit free_found;
    logic [5:0] dead_hint;
    logic [5:0] free_hint;
    current = current_version(version_word, vip);
    previous = previous_version(version_word, vip);
    outcome.hit = 1'b0;
    outcome.version = current;
    outcome.hint = 6'd0;
    dead_found = 0;
    free_found = 0;
    dead_hint = 6'd0;
    free_hint = 6'd0;
    for (int way = 0; way < WAYS; way++) begin
      for (int slot = 0; slot < 4; slot++) begin
        entry = buckets[way][32*slot+:32];
        match = entry[26] && (entry[19:0] == digest);
        live = (entry[25:20] == current) || (entry[25:20] == previous);
        if (match && live && !outcome.hit) begin
          outcome.hit = 1'b1;
          outcome.version = entry[25:20];
        end
        if (match && !live && !dead_found) begin
          dead_found = 1;
          dead_hint = {1'b1, way[2:0], slot[1:0]};
        end
        if (!entry[26] && !free_found) begin
          free_found = 1;
          free_hint = {1'b1, way[2:0], slot[1:0]};
        end
      end
    end
    if (dead_found) outcome.hint = dead_hint;
    else if (free_found) outcome.hint = free_hint;
    return outcome;
  endfunction

  // Learn record and beats
  function automatic record_t make_record(key_t key, logic [9:0] vip, logic [5:0] version,
                                          logic [1:0] pipe, logic [5:0] hint);
    return {hint, pipe, version, vip, key};
  endfunction

  function automatic logic [127:0] record_beat(record_t record, int beat);
    logic [127:0] data;
    data = '0;
    data[127:126] = beat[1:0];
    if (beat < 2) data[125:0] = record[126*beat+:126];
    else data[67:0] = record[319:252];
    return data;
  endfunction

  // Update word
  typedef struct {
    logic [19:0] digest;
    logic [5:0] version;
    int entry;
    int bucket;
    int way;
    int pipe;
    int opcode;
  } update_t;

  function automatic update_t decode_update(logic [63:0] word);
    update_t update;
    update.digest = word[19:0];
    update.version = word[25:20];
    update.entry = int'(word[27:26]);
    update.bucket = int'(word[36:28]);
    update.way = int'(word[39:37]);
    update.pipe = int'(word[41:40]);
    update.opcode = int'(word[43:42]);
    return update;
  endfunction

  function automatic logic [63:0] encode_update(int opcode, int pipe, int way, int bucket, int entry,
                                                logic [19:0] digest, logic [5:0] version);
    logic [63:0] word;
    word = '0;
    word[19:0] = digest;
    word[25:20] = version;
    word[27:26] = entry[1:0];
    word[36:28] = bucket[8:0];
    word[39:37] = way[2:0];
    word[41:40] = pipe[1:0];
    word[43:42] = opcode[1:0];
    return word;
  endfunction

  function automatic bit update_malformed(logic [63:0] word);
    update_t update;
    update = decode_update(word);
    return update.opcode == 0 || update.opcode == 3 || update.way >= WAYS;
  endfunction

  // Filter word of a position for one pipe
  function automatic logic [6:0] filter_word(logic [12:0] position, int pipe);
    return position[12:6] ^ {5'b00000, pipe[1:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Partition: table contents, slots and the write buffer
  // ---------------------------------------------------------------------------

  typedef enum int {
    SLOT_EMPTY,
    SLOT_LOOKUP,
    SLOT_UPDATE,
    SLOT_VERSION,
    SLOT_FLUSH
  } slot_kind_e;

  typedef struct {
    slot_kind_e kind;
    logic [4:0] bank;
    int way;
    int bucket;
  } slot_t;

  typedef struct {
    bit is_version;
    longint order;
    longint earliest;
    int way;
    int bucket;
    int entry;
    logic [31:0] value;
    int address;
    logic [63:0] word;
  } change_t;

  // One reading of the timing that the specification leaves open: the edge
  // at which the buffer fills after its update slot, the age at which it
  // takes a flush slot, and whether a merge restarts that age.
  class update_variant;
    int fill_delay;
    int flush_age;
    bit merge_restarts;
    bit alive;
    string death;
    slot_t history[8];
    longint slot_edge[longint];
    bit buffer_full;
    int buffer_way;
    int buffer_bucket;
    longint buffer_filled;
    longint flush_taken;
    longint in_flight_edge[$];
    int in_flight_way[$];
    int in_flight_bucket[$];

    function new(int fill_delay, int flush_age, bit merge_restarts);
      this.fill_delay = fill_delay;
      this.flush_age = flush_age;
      this.merge_restarts = merge_restarts;
      alive = 1;
      death = "";
      buffer_full = 0;
      buffer_way = 0;
      buffer_bucket = 0;
      buffer_filled = 0;
      flush_taken = -1;
      for (int i = 0; i < 8; i++) history[i] = '{SLOT_EMPTY, 5'd0, 0, 0};
    endfunction

    function string label();
      string text;
      text = $sformatf("fill %0d, flush %0d", fill_delay, flush_age);
      if (merge_restarts) text = {text, ", merge restarts"};
      return text;
    endfunction

    function bit idle_for_buffer(slot_t slot);
      case (slot.kind)
        SLOT_LOOKUP: return slot.bank[buffer_way] != buffer_bucket[8];
        SLOT_UPDATE: return slot.way != buffer_way;
        default: return 1;
      endcase
    endfunction

    function bit flush_due(longint now);
      return buffer_full && flush_taken < 0 && now >= buffer_filled + flush_age;
    endfunction

    // Buffer write-back and fill at an edge
    function void advance(longint now);
      slot_t at_l3;
      at_l3 = history[(now - 4) & 7];
      if (buffer_full && buffer_filled <= now - 1 && idle_for_buffer(at_l3)) begin
        buffer_full = 0;
        flush_taken = -1;
      end
      while (in_flight_edge.size() > 0 && in_flight_edge[0] + fill_delay <= now) begin
        if (buffer_full) begin
          if (buffer_way != in_flight_way[0] || buffer_bucket != in_flight_bucket[0]) begin
            alive = 0;
            death = $sformatf("update of way %0d bucket %0d met a full buffer of bucket %0d", in_flight_way[0],
                              in_flight_bucket[0], buffer_bucket);
          end
          if (merge_restarts) buffer_filled = now;
        end else begin
          buffer_full = 1;
          buffer_filled = now;
          buffer_way = in_flight_way[0];
          buffer_bucket = in_flight_bucket[0];
        end
        void'(in_flight_edge.pop_front());
        void'(in_flight_way.pop_front());
        void'(in_flight_bucket.pop_front());
      end
    endfunction

    function bit update_eligible(int way, int bucket);
      if (buffer_full && (buffer_way != way || buffer_bucket != bucket)) return 0;
      foreach (in_flight_edge[i]) begin
        if (in_flight_way[i] != way || in_flight_bucket[i] != bucket) return 0;
      end
      return 1;
    endfunction

    function void record_slot(longint now, slot_t slot);
      history[now & 7] = slot;
    endfunction
  endclass

  // Table of one pipe. Changes (updates and version writes) are applied at the
  // slot that each variant gives them, and a lookup sees every change whose
  // slot edge came before its own acceptance edge.
  class partition_model;
    int pipe;
    logic [127:0] bucket[WAYS][BUCKETS];
    logic [63:0] version_word[256];
    change_t changes[$];
    longint next_order;
    update_variant variants[$];
    string failure;
    bit trace;

    function new(int pipe);
      this.pipe = pipe;
      reset();
    endfunction

    function void reset();
      for (int way = 0; way < WAYS; way++) begin
        for (int index = 0; index < BUCKETS; index++) bucket[way][index] = '0;
      end
      for (int address = 0; address < 256; address++) version_word[address] = '0;
      changes.delete();
      next_order = 0;
      variants.delete();
      for (int fill = 5; fill <= 6; fill++) begin
        for (int age = 7; age <= 10; age++) begin
          for (int restart = 0; restart < 2; restart++) begin
            update_variant variant;
            variant = new(fill, age, restart[0]);
            variants.push_back(variant);
          end
        end
      end
      failure = "";
    endfunction

    function void add_update(logic [63:0] word, longint accepted_edge);
      update_t update;
      change_t change;
      update = decode_update(word);
      change.is_version = 0;
      change.order = next_order++;
      change.earliest = accepted_edge + 2;
      change.way = update.way;
      change.bucket = update.bucket;
      change.entry = update.entry;
      change.value = (update.opcode == 1) ? make_entry(update.digest, update.version) : 32'h0;
      change.address = 0;
      change.word = '0;
      changes.push_back(change);
    endfunction

    function longint add_version_write(int address, logic [63:0] word, longint issued_edge);
      change_t change;
      change.is_version = 1;
      change.order = next_order++;
      change.earliest = issued_edge;
      change.way = 0;
      change.bucket = 0;
      change.entry = 0;
      change.value = '0;
      change.address = address;
      change.word = word;
      changes.push_back(change);
      return change.order;
    endfunction

    // Oldest change of a kind that a variant has not slotted yet
    function int pending_change(update_variant variant, bit is_version);
      foreach (changes[i]) begin
        if (changes[i].is_version == is_version && !variant.slot_edge.exists(changes[i].order)) return i;
      end
      return -1;
    endfunction

    function bit changes_pending(bit is_version);
      foreach (variants[v]) begin
        if (variants[v].alive && pending_change(variants[v], is_version) >= 0) return 1;
      end
      return 0;
    endfunction

    function int alive_count();
      int count;
      count = 0;
      foreach (variants[v]) if (variants[v].alive) count++;
      return count;
    endfunction

    function void kill(update_variant variant, string reason);
      if (!variant.alive) return;
      variant.alive = 0;
      variant.death = reason;
      if (trace) $display("pipe %0d variant %s dropped: %s", pipe, variant.label(), reason);
      if (alive_count() == 0) failure = $sformatf("pipe %0d: %s (variant %s)", pipe, reason, variant.label());
    endfunction

    // One core edge. ready is the sampled lookupN_ready, observed is 0 while
    // the slot kinds cannot be seen (lookup enable off or changing, clear),
    // lookup holds the accepted lookup's slot or SLOT_EMPTY.
    function void step(longint now, bit ready, bit observed, slot_t lookup);
      int index;
      slot_t slot;
      foreach (variants[v]) begin
        update_variant variant;
        variant = variants[v];
        if (!variant.alive) continue;

        // Choose the slot from the state before the edge
        slot = lookup;
        if (ready) begin
          if (observed && variant.flush_due(now)) begin
            kill(variant, $sformatf("write buffer full since edge %0d but no flush slot at edge %0d",
                                    variant.buffer_filled, now));
            continue;
          end
        end else begin
          slot = '{SLOT_EMPTY, 5'd0, 0, 0};
          if (variant.flush_due(now)) begin
            slot.kind = SLOT_FLUSH;
            variant.flush_taken = now;
          end else begin
            index = pending_change(variant, 1);
            if (index >= 0 && changes[index].earliest <= now) begin
              slot.kind = SLOT_VERSION;
              variant.slot_edge[changes[index].order] = now;
            end else begin
              index = pending_change(variant, 0);
              if (index >= 0 && changes[index].earliest <= now &&
                  variant.update_eligible(changes[index].way, changes[index].bucket)) begin
                slot.kind = SLOT_UPDATE;
                slot.way = changes[index].way;
                slot.bucket = changes[index].bucket;
                variant.slot_edge[changes[index].order] = now;
                variant.in_flight_edge.push_back(now);
                variant.in_flight_way.push_back(slot.way);
                variant.in_flight_bucket.push_back(slot.bucket);
              end else if (observed) begin
                kill(variant, $sformatf("lookup_ready low at edge %0d with no flush, version write or update due",
                                        now));
                continue;
              end
            end
          end
        end
        variant.record_slot(now, slot);
        if (trace && v == 0 && slot.kind != SLOT_LOOKUP && slot.kind != SLOT_EMPTY)
          $display("edge %0d pipe %0d slot %s way %0d bucket %03h (%s)", now, pipe, slot.kind.name(), slot.way,
                   slot.bucket, variant.label());

        // Then the write-back and fill at the same edge
        variant.advance(now);
        if (!variant.alive) begin
          variant.alive = 1;
          kill(variant, variant.death);
        end
      end
      prune();
      commit(now);
    endfunction

    function void prune();
      update_variant kept[$];
      foreach (variants[v]) if (variants[v].alive) kept.push_back(variants[v]);
      if (kept.size() > 0) variants = kept;
    endfunction

    // Fold changes that every variant slotted long ago into the tables
    function void commit(longint now);
      while (changes.size() > 0) begin
        bit settled;
        settled = 1;
        foreach (variants[v]) begin
          if (!variants[v].alive) continue;
          if (!variants[v].slot_edge.exists(changes[0].order)) settled = 0;
          else if (variants[v].slot_edge[changes[0].order] > now - 24) settled = 0;
        end
        if (!settled) break;
        apply_change(changes[0]);
        foreach (variants[v]) variants[v].slot_edge.delete(changes[0].order);
        void'(changes.pop_front());
      end
    endfunction

    function void apply_change(change_t change);
      if (change.is_version) version_word[change.address] = change.word;
      else bucket[change.way][change.bucket][32*change.entry+:32] = change.value;
    endfunction

    // Outcome of a lookup accepted at an edge, as one variant sees the table
    function outcome_t evaluate(update_variant variant, hash_t hash, logic [9:0] vip, longint accepted_edge);
      logic [127:0] buckets[WAYS];
      logic [63:0] word;
      for (int way = 0; way < WAYS; way++) buckets[way] = bucket[way][hash.index[way]];
      word = version_word[vip[9:2]];
      foreach (changes[i]) begin
        if (!variant.slot_edge.exists(changes[i].order)) continue;
        if (variant.slot_edge[changes[i].order] >= accepted_edge) continue;
        if (changes[i].is_version) begin
          if (changes[i].address == int'(vip[9:2])) word = changes[i].word;
        end else if (changes[i].bucket == int'(hash.index[changes[i].way])) begin
          buckets[changes[i].way][32*changes[i].entry+:32] = changes[i].value;
        end
      end
      return decide_lookup(buckets, word, vip, hash.digest);
    endfunction

    // Every variant has slotted every change
    function bit settled();
      foreach (variants[v]) begin
        if (!variants[v].alive) continue;
        if (pending_change(variants[v], 0) >= 0 || pending_change(variants[v], 1) >= 0) return 0;
        if (variants[v].buffer_full || variants[v].in_flight_edge.size() > 0) return 0;
      end
      return 1;
    endfunction

    // Edge at which the change with this order number was slotted, -1 if
    // the live variants do not agree
    function longint agreed_slot(longint order);
      longint now;
      now = -2;
      foreach (variants[v]) begin
        if (!variants[v].alive) continue;
        if (!variants[v].slot_edge.exists(order)) return -1;
        if (now == -2) now = variants[v].slot_edge[order];
        else if (now != variants[v].slot_edge[order]) return -1;
      end
      return now;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Top: candidate arbiter, learning filter and learn queue
  // ---------------------------------------------------------------------------

  typedef struct {
    bit valid;
    key_t key;
    logic [9:0] vip;
    logic [5:0] version;
    logic [63:0] hints;
    int pipe;
    logic [12:0] position[3];
  } candidate_t;

  // One reading of the filter: the arbiter's first pointer, the beat and
  // delay after which a record leaving the queue frees its room, and the edge
  // at which the last INTERVAL write took effect in the core.
  class filter_model;
    string name;
    bit alive;
    string death;
    int last_grant;
    longint next_swap;
    int interval;
    longint landing;
    int landing_interval;
    candidate_t holding[PIPES];
    candidate_t granted;
    candidate_t reading;
    bit reading_seen;
    int reading_generation;
    logic [63:0] bits[2][3][128];
    int current;
    int swaps;
    record_t records[$];
    logic [63:0] record_hints[$];
    int stored;
    int learned;
    int filtered;
    int dropped;
    int overwritten;
    bit trace;
    int free_beat;
    int free_delay;
    longint frees[$];

    function new(int last_grant, longint start_edge, int free_beat = 2, int free_delay = 0);
      this.last_grant = last_grant;
      this.free_beat = free_beat;
      this.free_delay = free_delay;
      name = $sformatf("first grant after pipe %0d, room freed %0d after beat %0d", last_grant, free_delay,
                       free_beat);
      alive = 1;
      death = "";
      interval = INTERVAL_RESET;
      next_swap = start_edge + INTERVAL_RESET;
      landing = -1;
      landing_interval = 0;
      for (int q = 0; q < PIPES; q++) holding[q].valid = 0;
      granted.valid = 0;
      reading.valid = 0;
      reading_seen = 0;
      reading_generation = 0;
      for (int g = 0; g < 2; g++) clear_generation(g);
      current = 0;
      swaps = 0;
      stored = 0;
      learned = 0;
      filtered = 0;
      dropped = 0;
      overwritten = 0;
    endfunction

    function void clear_generation(int generation);
      for (int m = 0; m < 3; m++) begin
        for (int w = 0; w < 128; w++) bits[generation][m][w] = '0;
      end
    endfunction

    function bit all_set(int generation, candidate_t candidate);
      for (int m = 0; m < 3; m++) begin
        if (!bits[generation][m][filter_word(candidate.position[m], candidate.pipe)][candidate.position[m][5:0]])
          return 0;
      end
      return 1;
    endfunction

    function bit seen(candidate_t candidate);
      return all_set(current, candidate) || all_set(current ^ 1, candidate);
    endfunction

    // Beat taken from the learn port
    function void learn_beat(longint now, int beat);
      if (beat == free_beat) frees.push_back(now + 1 + free_delay);
    endfunction

    // One core edge: decision, read, swap, grant, holding registers
    function void step(longint now, candidate_t arrivals[PIPES], bit learn_enable);
      while (frees.size() > 0 && frees[0] <= now) begin
        stored--;
        void'(frees.pop_front());
      end
      if (reading.valid) begin
        if (trace)
          $display("edge %0d filter %s: pipe %0d VIP %0d key %h %s (queue %0d)", now, name, reading.pipe, reading.vip,
                   reading.key[63:0], !learn_enable ? "not decided" : reading_seen ? "seen" :
                   stored >= QUEUE_RECORDS ? "dropped" : "admitted", stored);
        if (learn_enable) begin
          if (reading_seen) filtered++;
          else if (stored >= QUEUE_RECORDS) dropped++;
          else begin
            for (int m = 0; m < 3; m++) begin
              bits[reading_generation][m][filter_word(reading.position[m], reading.pipe)][reading.position[m][5:0]] = 1'b1;
            end
            records.push_back(make_record(reading.key, reading.vip, reading.version, reading.pipe[1:0], 6'd0));
            record_hints.push_back(reading.hints);
            stored++;
            learned++;
          end
        end
        reading.valid = 0;
      end

      if (granted.valid) begin
        reading = granted;
        reading_seen = seen(granted);
        reading_generation = current;
        granted.valid = 0;
      end

      if (landing == now) begin
        interval = landing_interval;
        next_swap = now + interval;
        landing = -1;
      end else if (now == next_swap) begin
        current ^= 1;
        clear_generation(current);
        next_swap = now + interval;
        swaps++;
      end

      for (int k = 1; k <= PIPES; k++) begin
        int q;
        q = (last_grant + k) % PIPES;
        if (holding[q].valid) begin
          granted = holding[q];
          holding[q].valid = 0;
          last_grant = q;
          break;
        end
      end

      for (int q = 0; q < PIPES; q++) begin
        if (arrivals[q].valid) begin
          if (trace && holding[q].valid)
            $display("edge %0d filter %s: pipe %0d VIP %0d key %h overwritten", now, name, q, holding[q].vip,
                     holding[q].key[63:0]);
          if (holding[q].valid) overwritten++;
          holding[q] = arrivals[q];
        end
      end
    endfunction

    function bit busy();
      if (granted.valid || reading.valid) return 1;
      for (int q = 0; q < PIPES; q++) if (holding[q].valid) return 1;
      return 0;
    endfunction

    function filter_model copy();
      filter_model other;
      other = new(last_grant, 0, free_beat, free_delay);
      other.name = name;
      other.frees = frees;
      other.alive = alive;
      other.death = death;
      other.next_swap = next_swap;
      other.interval = interval;
      other.landing = landing;
      other.landing_interval = landing_interval;
      other.holding = holding;
      other.granted = granted;
      other.reading = reading;
      other.reading_seen = reading_seen;
      other.reading_generation = reading_generation;
      other.bits = bits;
      other.current = current;
      other.swaps = swaps;
      other.records = records;
      other.record_hints = record_hints;
      other.stored = stored;
      other.learned = learned;
      other.filtered = filtered;
      other.dropped = dropped;
      other.overwritten = overwritten;
      other.trace = trace;
      return other;
    endfunction
  endclass

endpackage
