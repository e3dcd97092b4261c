// Index pipeline over the two cuckoo tables and the stash.
// An operation reads both table rows at the end of issue, compares the four slots and the
// stash in lookup, chooses its action in decide and writes its chain word in commit. Table
// reads and writes fall on alternate edges, so lookup takes a row that commit is still
// writing from the commit registers rather than from the macros. After a reset every chain
// row is cleared before the first issue.
module umq_index
  import umq_pkg::*;
#(
  parameter int STASH_DEPTH = STASH_DEPTH_DEFAULT
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [31:0]                seed0,
  input  logic [31:0]                seed1,

  // operation leaving issue
  input  logic                       issue_go,
  input  logic                       issue_insert,
  input  logic                       issue_exact,
  input  logic                       issue_pop,
  input  logic                       issue_hold,
  input  logic [HEADER_BITS-1:0]     issue_data,
  input  logic [SLOT_BITS-1:0]       issue_slot,
  input  logic [SLOT_BITS-1:0]       issue_pop_slot,
  input  logic [SLOT_BITS-1:0]       issue_pop_next,

  // log state
  input  logic                       overflow,
  input  logic [STAMP_BITS-1:0]      head_stamp,

  // log record and link traffic
  output logic                       record_write,
  output logic [SLOT_BITS-1:0]       record_slot,
  output logic [HEADER_BITS-1:0]     record_data,
  output logic                       link_write,
  output logic [SLOT_BITS-1:0]       link_slot,
  output logic [SLOT_BITS-1:0]       link_next,
  output logic                       head_read,
  output logic [SLOT_BITS-1:0]       head_slot,
  input  logic [HEADER_BITS-1:0]     read_record,
  input  logic [SLOT_BITS-1:0]       read_next,

  // log bookkeeping
  output logic                       release_slot,
  output logic [SLOT_BITS-1:0]       released_slot,
  output logic                       live_increment,
  output logic                       live_decrement,
  output logic                       overflow_set,

  // results of exact probes
  output logic                       result_write,
  output logic [RESULT_BITS-1:0]     result_data,

  // exact probe that missed while the overflow flag is set
  output logic                       scan_request,
  output logic [KEY_BITS-1:0]        scan_key,
  output logic [RECEIVE_ID_BITS-1:0] scan_receive_id,

  // issue control
  output logic                       replay_hold,
  output logic                       probe_hold,
  output logic                       busy,
  output logic                       clearing,
  output logic [4:0]                 stash_count,

  // index keys, two 256x128
  output logic [1:0]                 key_ce,
  output logic [1:0]                 key_we,
  output logic [1:0][7:0]            key_addr,
  output logic [1:0][127:0]          key_wdata,
  input  logic [1:0][127:0]          key_rdata,

  // chain words, two 256x64
  output logic [1:0]                 chain_ce,
  output logic [1:0]                 chain_we,
  output logic [1:0][7:0]            chain_addr,
  output logic [1:0][63:0]           chain_wdata,
  input  logic [1:0][63:0]           chain_rdata
);

  // chain word of valid bit, head slot and tail slot, two words a row
  localparam int WORD = 19;

  // hash
  logic [1:0][7:0]          hash_row;

  // lookup stage
  logic                     lookup_valid;
  logic                     lookup_insert;
  logic                     lookup_exact;
  logic                     lookup_pop;
  logic                     lookup_hold;
  logic [63:0]              lookup_key;
  logic [63:0]              lookup_upper;
  logic [8:0]               lookup_slot;
  logic [8:0]               lookup_pop_slot;
  logic [8:0]               lookup_pop_next;
  logic [1:0][7:0]          lookup_row;
  logic [1:0][37:0]         read_chains;
  logic [1:0]               take_commit;
  logic [1:0][1:0]          read_match;
  logic [1:0]               commit_match;
  logic [1:0][1:0]          lookup_hit;
  logic [STASH_DEPTH-1:0]   stash_hit;

  // decide stage
  logic                     decide_valid;
  logic                     decide_insert;
  logic                     decide_exact;
  logic                     decide_pop;
  logic                     decide_hold;
  logic [63:0]              decide_key;
  logic [13:0]              decide_receive_id;
  logic [8:0]               decide_slot;
  logic [8:0]               decide_pop_slot;
  logic [8:0]               decide_pop_next;
  logic [1:0][7:0]          decide_row;
  logic [1:0][1:0]          decide_hit;
  logic [STASH_DEPTH-1:0]   decide_stash_hit;
  logic [1:0][127:0]        decide_keys;
  logic [1:0][37:0]         decide_chains;
  logic [1:0]               row_clock;

  logic                     index_hit;
  logic                     in_stash;
  logic                     hit;
  logic                     hit_table;
  logic                     hit_slot;
  logic [8:0]               hit_head;
  logic [8:0]               hit_tail;
  logic [8:0]               stash_head;
  logic [8:0]               stash_tail;
  logic [8:0]               chain_head;
  logic [8:0]               chain_tail;
  logic                     single;
  logic [1:0][1:0]          slot_free;
  logic                     free_any;
  logic                     free_table;
  logic                     free_slot;
  logic [8:0]               new_slot;
  logic                     append;
  logic                     new_key;
  logic                     displace;
  logic                     probe_hit;
  logic                     probe_scan;
  logic                     probe_miss;
  logic                     pop_hit;
  logic                     remove;
  logic                     row_update;
  logic                     update_table;
  logic                     update_slot;
  logic [127:0]             update_keys;
  logic [37:0]              update_chains;
  logic [18:0]              update_word;
  logic [9:0]               head_entry_stamp;

  // commit stage
  logic                     commit_valid;
  logic                     commit_hold;
  logic                     commit_write;
  logic                     commit_table;
  logic [7:0]               commit_row;
  logic [127:0]             commit_keys;
  logic [37:0]              commit_chains;
  logic                     commit_key_write;
  logic                     commit_link_head;
  logic                     commit_link_slot;
  logic [37:0]              commit_chain_data;
  logic                     commit_result;
  logic                     commit_result_hit;
  logic                     commit_result_stash;
  logic [9:0]               commit_stamp;
  logic [13:0]              commit_receive_id;
  logic                     commit_stash_write;
  logic                     commit_stash_from_link;
  logic [8:0]               commit_stash_value;
  logic [STASH_DEPTH-1:0]   commit_stash_select;
  logic                     commit_clock;

  // displacement
  logic                     displace_write;
  logic                     displace_write_table;
  logic [7:0]               displace_write_row;
  logic [127:0]             displace_write_keys;
  logic [37:0]              displace_write_chains;
  logic                     displace_read;
  logic                     displace_read_table;
  logic [7:0]               displace_read_row;
  logic                     land_load;
  logic                     land_table;
  logic                     stash_full;
  logic                     stash_insert;
  logic [63:0]              stash_insert_key;
  logic [8:0]               stash_insert_head;
  logic [8:0]               stash_insert_tail;
  logic                     displace_busy;

  // reset clear of the chain rows
  logic [7:0]               clear_row;

  // rows of the issuing key
  umq_row_hash #(.TABLE(0)) u_hash0 (
    .key  (issue_data[63:0]),
    .seed (seed0),
    .row  (hash_row[0])
  );

  umq_row_hash #(.TABLE(1)) u_hash1 (
    .key  (issue_data[63:0]),
    .seed (seed1),
    .row  (hash_row[1])
  );

  // lookup registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= issue_go;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_go) begin
      lookup_insert <= issue_insert;
      lookup_exact <= issue_exact;
      lookup_pop <= issue_pop;
      lookup_hold <= issue_hold;
      lookup_key <= issue_data[63:0];
      lookup_upper <= issue_data[127:64];
      lookup_slot <= issue_slot;
      lookup_pop_slot <= issue_pop_slot;
      lookup_pop_next <= issue_pop_next;
      lookup_row <= hash_row;
    end
  end

  // compare, with the row under commit taken from the commit registers
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      read_chains[t] = {chain_rdata[t][32 +: WORD], chain_rdata[t][0 +: WORD]};
      take_commit[t] = commit_write && (commit_table == 1'(t)) && (commit_row == lookup_row[t]);
      for (int s = 0; s < 2; s++) begin
        read_match[t][s] = read_chains[t][WORD * s] && (key_rdata[t][64 * s +: 64] == lookup_key);
      end
    end
    for (int s = 0; s < 2; s++) begin
      commit_match[s] = commit_chains[WORD * s] && (commit_keys[64 * s +: 64] == lookup_key);
    end
    for (int t = 0; t < 2; t++) begin
      lookup_hit[t] = take_commit[t] ? commit_match : read_match[t];
    end
  end

  // the log record is written at the end of lookup, on an edge that no probe reads
  assign record_write = lookup_valid && lookup_insert;
  assign record_slot = lookup_slot;
  assign record_data = {lookup_upper, lookup_key};

  // decide registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      decide_insert <= lookup_insert;
      decide_exact <= lookup_exact;
      decide_pop <= lookup_pop;
      decide_hold <= lookup_hold;
      decide_key <= lookup_key;
      decide_receive_id <= lookup_upper[15:2];
      decide_slot <= lookup_slot;
      decide_pop_slot <= lookup_pop_slot;
      decide_pop_next <= lookup_pop_next;
      decide_row <= lookup_row;
      decide_hit <= lookup_hit;
      decide_stash_hit <= stash_hit;
    end
  end

  // row registers, also the landing rows of a displacement
  for (genvar t = 0; t < 2; t++) begin : g_row
    umq_clock_gate u_gate (
      .clk         (clk),
      .enable      (lookup_valid || (land_load && land_table == 1'(t))),
      .test_enable (scan_en),
      .gated_clk   (row_clock[t])
    );

    logic [127:0] keys_q;
    logic [37:0]  chains_q;

    always_ff @(posedge row_clock[t]) begin
      keys_q <= take_commit[t] ? commit_keys : key_rdata[t];
      chains_q <= take_commit[t] ? commit_chain_data : read_chains[t];
    end

    assign decide_keys[t] = keys_q;
    assign decide_chains[t] = chains_q;
  end

  // hit slot and its chain
  assign index_hit = |decide_hit;
  assign in_stash = |decide_stash_hit;
  assign hit = index_hit || in_stash;
  assign hit_table = decide_hit[1][0] || decide_hit[1][1];
  assign hit_slot = decide_hit[0][1] || decide_hit[1][1];
  assign hit_head = decide_chains[hit_table][WORD * hit_slot + 1 +: 9];
  assign hit_tail = decide_chains[hit_table][WORD * hit_slot + 10 +: 9];
  assign chain_head = in_stash ? stash_head : hit_head;
  assign chain_tail = in_stash ? stash_tail : hit_tail;
  assign single = chain_head == chain_tail;
  assign new_slot = decide_slot;

  // first free slot in the order table 0 slot 0, table 0 slot 1, table 1 slot 0, table 1 slot 1
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int s = 0; s < 2; s++) begin
        slot_free[t][s] = !decide_chains[t][WORD * s];
      end
    end
    free_any = |slot_free;
    free_table = !(slot_free[0][0] || slot_free[0][1]);
    free_slot = free_table ? !slot_free[1][0] : !slot_free[0][0];
  end

  // action
  assign append = decide_valid && decide_insert && hit;
  assign new_key = decide_valid && decide_insert && !hit && !overflow && free_any;
  assign displace = decide_valid && decide_insert && !hit && !overflow && !free_any;
  assign probe_hit = decide_valid && decide_exact && hit;
  assign probe_scan = decide_valid && decide_exact && !hit && overflow;
  assign probe_miss = decide_valid && decide_exact && !hit && !overflow;
  assign pop_hit = decide_valid && decide_pop && hit && (chain_head == decide_pop_slot);
  assign remove = probe_hit || pop_hit;

  // log traffic and bookkeeping
  assign link_write = append;
  assign link_slot = chain_tail;
  assign link_next = new_slot;
  assign head_read = probe_hit;
  assign head_slot = chain_head;
  assign release_slot = probe_hit || (decide_valid && decide_pop);
  assign released_slot = decide_pop ? decide_pop_slot : chain_head;
  assign live_increment = decide_valid && decide_insert;
  assign live_decrement = release_slot;
  assign scan_request = probe_scan;
  assign scan_key = decide_key;
  assign scan_receive_id = decide_receive_id;

  // chain row for commit
  assign row_update = ((append || remove) && index_hit) || new_key;
  assign update_table = new_key ? free_table : hit_table;
  assign update_slot = new_key ? free_slot : hit_slot;

  always_comb begin
    update_keys = decide_keys[update_table];
    update_chains = decide_chains[update_table];
    update_word = update_chains[WORD * update_slot +: WORD];
    if (new_key) begin
      if (update_slot) begin
        update_keys[127:64] = decide_key;
      end else begin
        update_keys[63:0] = decide_key;
      end
      update_word = {new_slot, new_slot, 1'b1};
    end else if (append) begin
      update_word[18:10] = new_slot;
    end else if (single) begin
      update_word[0] = 1'b0;
    end else if (decide_pop) begin
      update_word[9:1] = decide_pop_next;
    end
    // Slot writes select a half by the slot bit instead of an indexed part
    // select. One simulation path of the sign-off mutants check evaluates the
    // rewritten form of such a write wrongly.
    if (update_slot) begin
      update_chains[2 * WORD - 1:WORD] = update_word;
    end else begin
      update_chains[WORD - 1:0] = update_word;
    end
  end

  // stamp of the chain head, which lies within 512 of H
  assign head_entry_stamp = {head_stamp[9] ^ (chain_head < head_stamp[8:0]), chain_head};

  // commit registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      commit_write <= 1'b0;
      commit_result <= 1'b0;
      commit_stash_write <= 1'b0;
    end else begin
      commit_valid <= decide_valid;
      commit_write <= row_update;
      commit_result <= probe_hit || probe_miss;
      commit_stash_write <= remove && in_stash && !single;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_valid) begin
      commit_hold <= decide_hold;
      commit_table <= update_table;
      commit_row <= decide_row[update_table];
      commit_key_write <= new_key;
      commit_link_head <= probe_hit && index_hit && !single;
      commit_link_slot <= hit_slot;
      commit_result_hit <= probe_hit;
      commit_result_stash <= in_stash;
      commit_stamp <= head_entry_stamp;
      commit_receive_id <= decide_receive_id;
      commit_stash_from_link <= probe_hit;
      commit_stash_value <= decide_pop_next;
      commit_stash_select <= decide_stash_hit;
    end
  end

  umq_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (decide_valid),
    .test_enable (scan_en),
    .gated_clk   (commit_clock)
  );

  always_ff @(posedge commit_clock) begin
    commit_keys <= update_keys;
    commit_chains <= update_chains;
  end

  // the new head of a probe's chain arrives from the link macro during commit
  always_comb begin
    commit_chain_data = commit_chains;
    if (commit_link_head && commit_link_slot) begin
      commit_chain_data[WORD + 9:WORD + 1] = read_next;
    end else if (commit_link_head) begin
      commit_chain_data[9:1] = read_next;
    end
  end

  // result of an exact probe, method 0 or 1
  assign result_write = commit_result;

  always_comb begin
    result_data = '0;
    result_data[HEADER_BITS +: RECEIVE_ID_BITS] = commit_receive_id;
    if (commit_result_hit) begin
      result_data[HEADER_BITS-1:0] = read_record;
      result_data[HEADER_BITS + STATUS_HIT_BIT] = 1'b1;
      result_data[HEADER_BITS + STATUS_STAMP_LSB +: STAMP_BITS] = commit_stamp;
      result_data[HEADER_BITS + STATUS_METHOD_LSB +: 2] = commit_result_stash ? METHOD_STASH : METHOD_INDEX;
    end
  end

  // stash
  umq_stash #(.DEPTH(STASH_DEPTH)) u_stash (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .compare_key   (lookup_key),
    .hit           (stash_hit),
    .select        (decide_stash_hit),
    .select_head   (stash_head),
    .select_tail   (stash_tail),
    .tail_write    (append && in_stash),
    .tail_value    (new_slot),
    .release_entry (remove && in_stash && single),
    .head_select   (commit_stash_select),
    .head_write    (commit_stash_write),
    .head_value    (commit_stash_from_link ? read_next : commit_stash_value),
    .insert        (stash_insert),
    .insert_key    (stash_insert_key),
    .insert_head   (stash_insert_head),
    .insert_tail   (stash_insert_tail),
    .full          (stash_full),
    .count         (stash_count)
  );

  // displacement
  umq_displace u_displace (
    .clk          (clk),
    .rst_n        (rst_n),
    .seed0        (seed0),
    .seed1        (seed1),
    .start        (displace),
    .new_key      (decide_key),
    .new_slot     (new_slot),
    .new_row      (decide_row[0]),
    .land_keys    (decide_keys),
    .land_chains  (decide_chains),
    .read_keys    (key_rdata),
    .read_chains  (read_chains),
    .write_enable (displace_write),
    .write_table  (displace_write_table),
    .write_row    (displace_write_row),
    .write_keys   (displace_write_keys),
    .write_chains (displace_write_chains),
    .read_enable  (displace_read),
    .read_table   (displace_read_table),
    .read_row     (displace_read_row),
    .land_load    (land_load),
    .land_table   (land_table),
    .stash_full   (stash_full),
    .stash_insert (stash_insert),
    .stash_key    (stash_insert_key),
    .stash_head   (stash_insert_head),
    .stash_tail   (stash_insert_tail),
    .overflow_set (overflow_set),
    .busy         (displace_busy)
  );

  // chain rows are cleared after a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 8'd1;
      clearing <= clear_row != 8'd255;
    end
  end

  // macro ports
  // The sources never meet in one cycle. The issue read is the default, so the hash reaches
  // the address through a single select.
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      logic commit_here;
      logic write_here;
      logic read_here;
      logic [7:0] other_row;
      commit_here = commit_write && (commit_table == 1'(t));
      write_here = displace_write && (displace_write_table == 1'(t));
      read_here = displace_read && (displace_read_table == 1'(t));
      if (clearing) begin
        other_row = clear_row;
      end else if (commit_here) begin
        other_row = commit_row;
      end else if (write_here) begin
        other_row = displace_write_row;
      end else begin
        other_row = displace_read_row;
      end

      key_ce[t] = issue_go || (commit_here && commit_key_write) || write_here || read_here;
      key_we[t] = (commit_here && commit_key_write) || write_here;
      key_addr[t] = (commit_here || write_here || read_here) ? other_row : hash_row[t];
      key_wdata[t] = commit_here ? commit_keys : displace_write_keys;

      chain_ce[t] = issue_go || commit_here || write_here || read_here || (clearing && rst_n);
      chain_we[t] = commit_here || write_here || clearing;
      chain_addr[t] = (clearing || commit_here || write_here || read_here) ? other_row : hash_row[t];
      if (clearing) begin
        chain_wdata[t] = '0;
      end else if (commit_here) begin
        chain_wdata[t] = {13'd0, commit_chain_data[37:19], 13'd0, commit_chain_data[18:0]};
      end else begin
        chain_wdata[t] = {13'd0, displace_write_chains[37:19], 13'd0, displace_write_chains[18:0]};
      end
    end
  end

  // issue control
  assign replay_hold = displace || displace_busy;
  assign probe_hold = (lookup_valid && lookup_hold)
                   || (decide_valid && decide_hold)
                   || (commit_valid && commit_hold);
  assign busy = lookup_valid || decide_valid || commit_valid || displace_busy;

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue_go && (clearing || commit_write || displace_busy || displace)));
      assert (!(commit_write && (displace_write || displace_read)));
      assert (!(lookup_valid && displace_busy));
      assert (!(decide_valid && index_hit && in_stash));
      assert ($onehot0(decide_hit) || !decide_valid);
      assert (!(decide_valid && decide_pop && hit && !pop_hit));
    end
  end

endmodule
