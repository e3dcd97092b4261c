// Transaction-level reference model of umq_filter
package umq_model_pkg;
  import umq_pkg::*;

  localparam int STASH_ENTRIES = STASH_DEPTH_DEFAULT;

  typedef bit [KEY_BITS-1:0] key_t;
  typedef bit [HEADER_BITS-1:0] header_t;
  typedef bit [PROBE_BITS-1:0] probe_t;
  typedef bit [RESULT_BITS-1:0] result_t;
  typedef key_t key_list_t [$];

  // field access
  function automatic bit [11:0] context_of(bit [63:0] key);
    return key[11:0];
  endfunction

  function automatic bit [19:0] source_of(bit [63:0] key);
    return key[31:12];
  endfunction

  function automatic bit [31:0] tag_of(bit [63:0] key);
    return key[63:32];
  endfunction

  function automatic key_t make_key(bit [11:0] context_value, bit [19:0] source, bit [31:0] tag);
    return {tag, source, context_value};
  endfunction

  function automatic header_t make_header(key_t key, bit [63:0] payload);
    return {payload, key};
  endfunction

  function automatic probe_t make_probe(key_t key, bit any_source, bit any_tag, bit [13:0] receive_id);
    return {receive_id, any_tag, any_source, key};
  endfunction

  function automatic probe_t make_oldest_entry_probe(bit [13:0] receive_id);
    return {receive_id, 1'b1, 1'b1, OLDEST_ENTRY_TAG, 20'd0, 12'd0};
  endfunction

  function automatic bit is_exact_probe(probe_t probe);
    return !probe[ANY_SOURCE_BIT] && !probe[ANY_TAG_BIT];
  endfunction

  function automatic bit is_oldest_entry_probe(probe_t probe);
    return probe[ANY_SOURCE_BIT] && probe[ANY_TAG_BIT] && tag_of(probe[63:0]) == OLDEST_ENTRY_TAG;
  endfunction

  function automatic bit [SOURCE_HASH_BITS-1:0] source_hash(bit [19:0] source);
    return source[9:0] ^ source[19:10];
  endfunction

  // row hash, word form
  function automatic bit [ROW_BITS-1:0] row_hash(key_t key, bit [31:0] seed, bit table_one);
    bit [63:0] x;
    bit [63:0] y;
    bit [7:0] row;
    x = key ^ {seed, seed};
    y = x ^ (~{x[0], x[63:1]} & {x[1:0], x[63:2]});
    row = '0;
    for (int k = 0; k < 8; k++) begin
      bit [7:0] lane;
      lane = y[8*k +: 8];
      if (table_one)
        lane = (lane >> k) | (lane << (8 - k));
      row ^= lane;
    end
    return row;
  endfunction

  // row hash, bit by bit as written in the interface specification
  function automatic bit [ROW_BITS-1:0] row_hash_by_bits(key_t key, bit [31:0] seed, bit table_one);
    bit [63:0] x;
    bit [63:0] y;
    bit [7:0] row;
    x = key ^ {seed, seed};
    for (int i = 0; i < 64; i++)
      y[i] = x[i] ^ (~x[(i + 1) % 64] & x[(i + 2) % 64]);
    for (int j = 0; j < 8; j++) begin
      row[j] = 1'b0;
      for (int k = 0; k < 8; k++)
        row[j] ^= table_one ? y[8*k + ((j + k) % 8)] : y[8*k + j];
    end
    return row;
  endfunction

  function automatic result_t pack_result(header_t record, bit [13:0] receive_id, bit hit,
                                          bit [9:0] stamp, bit [1:0] method, int false_hits);
    result_t result;
    result = '0;
    result[127:0] = record;
    result[HEADER_BITS +: RECEIVE_ID_BITS] = receive_id;
    result[HEADER_BITS + STATUS_HIT_BIT] = hit;
    result[HEADER_BITS + STATUS_STAMP_LSB +: STAMP_BITS] = stamp;
    result[HEADER_BITS + STATUS_METHOD_LSB +: 2] = method;
    result[HEADER_BITS + STATUS_FALSE_HITS_LSB +: 5] = (false_hits > 31) ? 5'd31 : 5'(false_hits);
    return result;
  endfunction

  // Keys that share both rows with base under the given seeds, found by
  // counting up the tag. About 65,536 tries are needed for each key.
  function automatic void find_row_group(key_t base, bit [31:0] seed0, bit [31:0] seed1,
                                         int count, ref key_t keys[$]);
    bit [7:0] row0;
    bit [7:0] row1;
    key_t candidate;
    keys.delete();
    keys.push_back(base);
    row0 = row_hash(base, seed0, 1'b0);
    row1 = row_hash(base, seed1, 1'b1);
    candidate = base;
    while (keys.size() < count) begin
      candidate[63:32] = candidate[63:32] + 32'd1;
      if (row_hash(candidate, seed0, 1'b0) == row0 && row_hash(candidate, seed1, 1'b1) == row1)
        keys.push_back(candidate);
    end
  endfunction

  // As above, with tags that differ from the base in every bit position, so
  // the keys of one group disagree in all of their upper 32 bits.
  function automatic void find_spread_group(key_t base, bit [31:0] seed0, bit [31:0] seed1,
                                            int count, ref key_t keys[$]);
    bit [7:0] row0;
    bit [7:0] row1;
    key_t candidate;
    keys.delete();
    keys.push_back(base);
    row0 = row_hash(base, seed0, 1'b0);
    row1 = row_hash(base, seed1, 1'b1);
    candidate = base;
    while (keys.size() < count) begin
      candidate[63:32] = candidate[63:32] + 32'h9E37_79B1;
      if (row_hash(candidate, seed0, 1'b0) == row0 && row_hash(candidate, seed1, 1'b1) == row1)
        keys.push_back(candidate);
    end
  endfunction

  typedef struct {
    result_t data;
    bit hit;
    bit [1:0] method;
    int false_hits;
  } probe_outcome_t;

  typedef struct {
    int occupancy;
    bit span_full;
    int stash;
    bit overflow;
  } core_status_t;

  class umq_model;
    bit [31:0] seed [2];

    // log
    header_t record [LOG_SLOTS];
    bit [STAMP_BITS-1:0] stamp [LOG_SLOTS];
    bit live [LOG_SLOTS];
    bit [STAMP_BITS-1:0] head;
    bit [STAMP_BITS-1:0] tail;
    int live_count;

    // index
    bit slot_used [2][TABLE_ROWS][2];
    key_t slot_key [2][TABLE_ROWS][2];
    bit stash_used [STASH_ENTRIES];
    key_t stash_key [STASH_ENTRIES];
    int indexed_count [key_t];
    bit overflow;

    // last insert
    int last_kicks;
    bit last_went_to_stash;
    bit last_set_overflow;

    function new();
      reset();
    endfunction

    function void reset();
      seed[0] = SEED0_RESET;
      seed[1] = SEED1_RESET;
      head = '0;
      tail = '0;
      live_count = 0;
      overflow = 1'b0;
      indexed_count.delete();
      foreach (live[slot]) begin
        live[slot] = 1'b0;
        record[slot] = '0;
        stamp[slot] = '0;
      end
      foreach (slot_used[t, row, s])
        slot_used[t][row][s] = 1'b0;
      foreach (stash_used[entry])
        stash_used[entry] = 1'b0;
      last_kicks = 0;
      last_went_to_stash = 1'b0;
      last_set_overflow = 1'b0;
    endfunction

    function umq_model clone();
      umq_model copy;
      copy = new this;
      return copy;
    endfunction

    function bit is_empty();
      return live_count == 0 && stash_count() == 0;
    endfunction

    // The core takes new seeds only with an empty log and stash.
    function bit apply(bit [31:0] seed0, bit [31:0] seed1);
      if (!is_empty())
        return 1'b0;
      seed[0] = seed0;
      seed[1] = seed1;
      return 1'b1;
    endfunction

    function int span();
      return int'(10'(tail - head));
    endfunction

    function bit span_full();
      return span() >= LOG_SLOTS;
    endfunction

    function int stash_count();
      int count;
      count = 0;
      foreach (stash_used[entry])
        count += stash_used[entry];
      return count;
    endfunction

    function core_status_t status();
      core_status_t value;
      value.occupancy = live_count;
      value.span_full = span_full();
      value.stash = stash_count();
      value.overflow = overflow;
      return value;
    endfunction

    function bit [7:0] row_of(key_t key, int table_index);
      return row_hash(key, seed[table_index], table_index[0]);
    endfunction

    function bit is_indexed(key_t key);
      return indexed_count.exists(key);
    endfunction

    function bit in_stash(key_t key);
      foreach (stash_used[entry])
        if (stash_used[entry] && stash_key[entry] == key)
          return 1'b1;
      return 1'b0;
    endfunction

    // A header with this key would start a displacement.
    function bit would_displace(key_t key);
      bit [7:0] row0;
      bit [7:0] row1;
      if (is_indexed(key) || overflow)
        return 1'b0;
      row0 = row_of(key, 0);
      row1 = row_of(key, 1);
      return slot_used[0][row0][0] && slot_used[0][row0][1] && slot_used[1][row1][0] && slot_used[1][row1][1];
    endfunction

    function int slot_of_age(int age);
      return int'(9'(head + 10'(age)));
    endfunction

    function key_t key_at_age(int age);
      return record[slot_of_age(age)][63:0];
    endfunction

    function bit live_at_age(int age);
      return live[slot_of_age(age)];
    endfunction

    function key_t oldest_key();
      return key_at_age(0);
    endfunction

    // cuckoo placement of a new key
    function void place_new_key(key_t key);
      bit [7:0] row;
      key_t moving;
      key_t evicted;
      int table_index;
      int kicks;
      int landing;

      last_kicks = 0;
      last_went_to_stash = 1'b0;
      last_set_overflow = 1'b0;

      for (int t = 0; t < 2; t++) begin
        row = row_of(key, t);
        for (int s = 0; s < 2; s++)
          if (!slot_used[t][row][s]) begin
            slot_used[t][row][s] = 1'b1;
            slot_key[t][row][s] = key;
            return;
          end
      end

      moving = key;
      table_index = 0;
      kicks = 0;
      forever begin
        row = row_of(moving, table_index);
        landing = (kicks >> 1) & 1;
        evicted = slot_key[table_index][row][landing];
        slot_key[table_index][row][landing] = moving;
        kicks++;
        moving = evicted;
        table_index = 1 - table_index;
        row = row_of(moving, table_index);
        for (int s = 0; s < 2; s++)
          if (!slot_used[table_index][row][s]) begin
            slot_used[table_index][row][s] = 1'b1;
            slot_key[table_index][row][s] = moving;
            last_kicks = kicks;
            return;
          end
        if (kicks >= KICK_LIMIT)
          break;
      end
      last_kicks = kicks;

      for (int entry = 0; entry < STASH_ENTRIES; entry++)
        if (!stash_used[entry]) begin
          stash_used[entry] = 1'b1;
          stash_key[entry] = moving;
          last_went_to_stash = 1'b1;
          return;
        end

      // The homeless key and its live headers leave the index.
      indexed_count.delete(moving);
      overflow = 1'b1;
      last_set_overflow = 1'b1;
    endfunction

    function void free_key(key_t key);
      for (int t = 0; t < 2; t++) begin
        bit [7:0] row;
        row = row_of(key, t);
        for (int s = 0; s < 2; s++)
          if (slot_used[t][row][s] && slot_key[t][row][s] == key) begin
            slot_used[t][row][s] = 1'b0;
            return;
          end
      end
      foreach (stash_used[entry])
        if (stash_used[entry] && stash_key[entry] == key) begin
          stash_used[entry] = 1'b0;
          return;
        end
      $fatal(1, "model: indexed key %h has no slot", key);
    endfunction

    // Returns the stamp given to the header.
    function bit [9:0] insert(header_t header);
      key_t key;
      int slot;
      bit [9:0] given;
      if (span_full())
        $fatal(1, "model: insert with the span full");
      key = header[63:0];
      given = tail;
      slot = int'(given[8:0]);
      record[slot] = header;
      stamp[slot] = given;
      live[slot] = 1'b1;
      tail = tail + 10'd1;
      live_count++;

      last_kicks = 0;
      last_went_to_stash = 1'b0;
      last_set_overflow = 1'b0;
      if (is_indexed(key))
        indexed_count[key] = indexed_count[key] + 1;
      else if (!overflow) begin
        indexed_count[key] = 1;
        place_new_key(key);
      end
      return given;
    endfunction

    function void remove(int slot);
      key_t key;
      key = record[slot][63:0];
      live[slot] = 1'b0;
      live_count--;
      if (is_indexed(key)) begin
        indexed_count[key] = indexed_count[key] - 1;
        if (indexed_count[key] == 0) begin
          indexed_count.delete(key);
          free_key(key);
        end
      end
      while (head != tail && !live[head[8:0]])
        head = head + 10'd1;
      if (live_count == 0) begin
        if (indexed_count.size() != 0 || stash_count() != 0)
          $fatal(1, "model: index not empty with an empty log");
        overflow = 1'b0;
      end
    endfunction

    function bit header_matches(probe_t request, key_t key);
      if (is_oldest_entry_probe(request))
        return 1'b1;
      if (context_of(key) != context_of(request[63:0]))
        return 1'b0;
      if (!request[ANY_TAG_BIT] && tag_of(key) != tag_of(request[63:0]))
        return 1'b0;
      if (!request[ANY_SOURCE_BIT] && source_of(key) != source_of(request[63:0]))
        return 1'b0;
      return 1'b1;
    endfunction

    function bit false_hit(probe_t request, key_t key);
      if (request[ANY_SOURCE_BIT])
        return 1'b0;
      if (context_of(key) != context_of(request[63:0]))
        return 1'b0;
      if (!request[ANY_TAG_BIT] && tag_of(key) != tag_of(request[63:0]))
        return 1'b0;
      return source_hash(source_of(key)) == source_hash(source_of(request[63:0])) &&
             source_of(key) != source_of(request[63:0]);
    endfunction

    // oldest live match, -1 on a miss
    function int oldest_match(probe_t request);
      for (int age = 0; age < span(); age++)
        if (live_at_age(age) && header_matches(request, key_at_age(age)))
          return age;
      return -1;
    endfunction

    function probe_outcome_t probe(probe_t request);
      probe_outcome_t outcome;
      key_t key;
      int age;
      int slot;
      bit scan;

      key = request[63:0];
      outcome.false_hits = 0;
      if (is_exact_probe(request)) begin
        if (is_indexed(key)) begin
          outcome.method = in_stash(key) ? METHOD_STASH : METHOD_INDEX;
          scan = 1'b0;
        end else if (overflow) begin
          outcome.method = METHOD_OVERFLOW;
          scan = 1'b1;
        end else begin
          outcome.method = METHOD_INDEX;
          scan = 1'b0;
        end
      end else begin
        outcome.method = METHOD_WILDCARD;
        scan = 1'b1;
      end

      age = oldest_match(request);
      if (!scan && age >= 0 && !is_indexed(key))
        $fatal(1, "model: live header of key %h outside the index", key);

      if (scan) begin
        int limit;
        limit = (age >= 0) ? age : span();
        for (int older = 0; older < limit; older++)
          if (live_at_age(older) && false_hit(request, key_at_age(older)))
            outcome.false_hits++;
      end

      outcome.hit = (age >= 0);
      if (outcome.hit) begin
        slot = slot_of_age(age);
        outcome.data = pack_result(record[slot], request[RECEIVE_ID_LSB +: RECEIVE_ID_BITS], 1'b1,
                                   stamp[slot], outcome.method, outcome.false_hits);
        remove(slot);
      end else begin
        outcome.data = pack_result('0, request[RECEIVE_ID_LSB +: RECEIVE_ID_BITS], 1'b0, '0,
                                   outcome.method, outcome.false_hits);
      end
      return outcome;
    endfunction
  endclass

endpackage
