// Stash of keys that found no table slot within the kick limit.
// Each entry holds a key and the head and tail slots of its chain in flops. The lookup
// stage compares its key with every entry, the decide stage reads the hit entry, and a
// displacement that runs out of kicks fills the lowest free entry.
module umq_stash #(
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // lookup
  input  logic [63:0]      compare_key,
  output logic [DEPTH-1:0] hit,

  // decide stage
  input  logic [DEPTH-1:0] select,
  output logic [8:0]       select_head,
  output logic [8:0]       select_tail,
  input  logic             tail_write,
  input  logic [8:0]       tail_value,
  input  logic             release_entry,

  // commit stage
  input  logic [DEPTH-1:0] head_select,
  input  logic             head_write,
  input  logic [8:0]       head_value,

  // displacement
  input  logic             insert,
  input  logic [63:0]      insert_key,
  input  logic [8:0]       insert_head,
  input  logic [8:0]       insert_tail,
  output logic             full,

  output logic [4:0]       count
);

  logic [DEPTH-1:0]       used;
  logic [DEPTH-1:0][63:0] keys;
  logic [DEPTH-1:0][8:0]  heads;
  logic [DEPTH-1:0][8:0]  tails;
  logic [DEPTH-1:0]       lowest_free;
  logic [DEPTH-1:0]       key_clock;

  // compare
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      hit[e] = used[e] && (keys[e] == compare_key);
    end
  end

  // read of the selected entry
  always_comb begin
    select_head = '0;
    select_tail = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (select[e]) begin
        select_head = select_head | heads[e];
        select_tail = select_tail | tails[e];
      end
    end
  end

  // lowest free entry
  always_comb begin
    lowest_free = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (!used[e]) begin
        lowest_free = '0;
        lowest_free[e] = 1'b1;
      end
    end
  end

  assign full = &used;

  always_comb begin
    count = '0;
    for (int e = 0; e < DEPTH; e++) begin
      count = count + 5'(used[e]);
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (insert && lowest_free[e]) begin
          used[e] <= 1'b1;
        end else if (release_entry && select[e]) begin
          used[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (insert && lowest_free[e]) begin
        heads[e] <= insert_head;
      end else if (head_write && head_select[e]) begin
        heads[e] <= head_value;
      end
      if (insert && lowest_free[e]) begin
        tails[e] <= insert_tail;
      end else if (tail_write && select[e]) begin
        tails[e] <= tail_value;
      end
    end
  end

  // keys, written only by a displacement
  for (genvar e = 0; e < DEPTH; e++) begin : g_key
    umq_clock_gate u_gate (
      .clk         (clk),
      .enable      (insert && lowest_free[e]),
      .test_enable (scan_en),
      .gated_clk   (key_clock[e])
    );

    logic [63:0] key_q;

    always_ff @(posedge key_clock[e]) begin
      key_q <= insert_key;
    end

    assign keys[e] = key_q;
  end

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot0(hit));
      assert (!(insert && full));
      assert (!(insert && (tail_write || release_entry || head_write)));
    end
  end

endmodule
