// Displacement of index keys when a new key finds all four of its slots taken.
// A kick writes the moving key into slot kick[1] of its landing row and, at the same edge,
// reads the evicted key's row in the other table. In the next cycle the evicted key takes
// a free slot of that row if there is one (slot 0 first), or the row becomes the landing
// row of the next kick. After 16 kicks the moving key goes to the stash, or leaves the
// index and sets the overflow flag when the stash is full. A kick takes two cycles.
module umq_displace (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [31:0]       seed0,
  input  logic [31:0]       seed1,

  // insert in the decide stage
  input  logic              start,
  input  logic [63:0]       new_key,
  input  logic [8:0]        new_slot,
  input  logic [7:0]        new_row,

  // landing rows, held in the decide stage row registers
  input  logic [1:0][127:0] land_keys,
  input  logic [1:0][37:0]  land_chains,

  // row read by the last kick
  input  logic [1:0][127:0] read_keys,
  input  logic [1:0][37:0]  read_chains,

  // macro commands
  output logic              write_enable,
  output logic              write_table,
  output logic [7:0]        write_row,
  output logic [127:0]      write_keys,
  output logic [37:0]       write_chains,
  output logic              read_enable,
  output logic              read_table,
  output logic [7:0]        read_row,
  output logic              land_load,
  output logic              land_table,

  // stash and overflow
  input  logic              stash_full,
  output logic              stash_insert,
  output logic [63:0]       stash_key,
  output logic [8:0]        stash_head,
  output logic [8:0]        stash_tail,
  output logic              overflow_set,

  output logic              busy
);

  localparam int WORD = 19;

  logic         active;
  logic         checking;
  logic [4:0]   kicks;
  logic         table_q;
  logic [7:0]   row_q;
  logic [63:0]  moving_key;
  logic [18:0]  moving_chain;

  logic         kicking;
  logic         kick_table;
  logic [4:0]   kick_count;
  logic         kick_slot;
  logic [63:0]  kick_key;
  logic [18:0]  kick_chain;
  logic [127:0] kick_keys;
  logic [37:0]  kick_chains;
  logic [63:0]  victim_key;
  logic [18:0]  victim_chain;
  logic [1:0][7:0] victim_rows;

  logic         check;
  logic [127:0] found_keys;
  logic [37:0]  found_chains;
  logic         free0;
  logic         free1;
  logic         place;
  logic         place_slot;
  logic         last_kick;

  // the first kick starts from the insert's own row in table 0, so every select below is a register
  assign kick_table = active ? table_q : 1'b0;
  assign kick_count = active ? kicks : 5'd0;
  assign kick_slot = kick_count[1];
  assign kick_key = active ? moving_key : new_key;
  assign kick_chain = active ? moving_chain : {new_slot, new_slot, 1'b1};
  assign kick_keys = land_keys[kick_table];
  assign kick_chains = land_chains[kick_table];
  assign victim_key = kick_slot ? kick_keys[127:64] : kick_keys[63:0];
  assign victim_chain = kick_slot ? kick_chains[37:19] : kick_chains[18:0];

  // rows of the evicted key
  umq_row_hash #(.TABLE(0)) u_hash0 (
    .key  (victim_key),
    .seed (seed0),
    .row  (victim_rows[0])
  );

  umq_row_hash #(.TABLE(1)) u_hash1 (
    .key  (victim_key),
    .seed (seed1),
    .row  (victim_rows[1])
  );

  // kick
  assign kicking = start || (active && !checking);

  // check the evicted key's row
  assign check = active && checking;
  assign found_keys = read_keys[table_q];
  assign found_chains = read_chains[table_q];
  assign free0 = !found_chains[0];
  assign free1 = !found_chains[WORD];
  assign place = check && (free0 || free1);
  assign place_slot = !free0;
  assign last_kick = kicks == 5'd16;

  // commands
  // A check writes the table and row that the last kick read.
  assign write_enable = kicking || place;
  assign write_table = kick_table;
  assign write_row = active ? row_q : new_row;

  always_comb begin
    if (check) begin
      write_keys = place_slot ? {moving_key, found_keys[63:0]} : {found_keys[127:64], moving_key};
      write_chains = place_slot ? {moving_chain, found_chains[18:0]} : {found_chains[37:19], moving_chain};
    end else begin
      write_keys = kick_slot ? {kick_key, kick_keys[63:0]} : {kick_keys[127:64], kick_key};
      write_chains = kick_slot ? {kick_chain, kick_chains[18:0]} : {kick_chains[37:19], kick_chain};
    end
  end

  assign read_enable = kicking;
  assign read_table = !kick_table;
  assign read_row = victim_rows[!kick_table];
  assign land_load = check && !place;
  assign land_table = table_q;

  assign stash_insert = land_load && last_kick && !stash_full;
  assign overflow_set = land_load && last_kick && stash_full;
  assign stash_key = moving_key;
  assign stash_head = moving_chain[9:1];
  assign stash_tail = moving_chain[18:10];

  assign busy = active;

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      checking <= 1'b0;
    end else if (kicking) begin
      active <= 1'b1;
      checking <= 1'b1;
    end else if (check) begin
      active <= !place && !last_kick;
      checking <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (kicking) begin
      kicks <= kick_count + 5'd1;
      table_q <= !kick_table;
      row_q <= read_row;
      moving_key <= victim_key;
      moving_chain <= victim_chain;
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && active));
      assert (!(kicking && kick_count >= 5'd16));
    end
  end

endmodule
