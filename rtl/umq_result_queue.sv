// Result queue of four entries, the output register and three held entries behind it.
// Every accepted probe has reserved an entry, so a write always finds room. The outputs
// come straight from the output register.
module umq_result_queue (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          write,
  input  logic [159:0]  write_data,

  output logic          result_valid,
  input  logic          result_ready,
  output logic [159:0]  result_data,
  output logic          taken
);

  logic                out_valid;
  logic [159:0]        out_data;
  logic [2:0][159:0]   held;
  logic [1:0]          held_count;
  logic [1:0]          read_index;
  logic [1:0]          write_index;
  logic [2:0]          held_clock;
  logic                out_free;
  logic                from_held;
  logic                direct;
  logic                to_held;
  logic [159:0]        held_head;

  assign taken = out_valid && result_ready;
  assign out_free = !out_valid || result_ready;
  assign from_held = out_free && (held_count != 2'd0);
  assign direct = out_free && (held_count == 2'd0) && write;
  assign to_held = write && !direct;

  // oldest held entry
  always_comb begin
    case (read_index)
      2'd1: held_head = held[1];
      2'd2: held_head = held[2];
      default: held_head = held[0];
    endcase
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= from_held || direct;
    end
  end

  always_ff @(posedge clk) begin
    if (from_held) begin
      out_data <= held_head;
    end else if (direct) begin
      out_data <= write_data;
    end
  end

  // held entries
  // A write also lands in the entry at write_index when it goes straight out. This keeps
  // result_ready, which arrives late, out of the clock gate enables.
  for (genvar e = 0; e < 3; e++) begin : g_held
    umq_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_index == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (held_clock[e])
    );

    logic [159:0] entry_q;

    always_ff @(posedge held_clock[e]) begin
      entry_q <= write_data;
    end

    assign held[e] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= '0;
      read_index <= '0;
      write_index <= '0;
    end else begin
      held_count <= held_count + 2'(to_held) - 2'(from_held);
      if (from_held) begin
        read_index <= (read_index == 2'd2) ? 2'd0 : read_index + 2'd1;
      end
      if (to_held) begin
        write_index <= (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
      end
    end
  end

  // Outputs
  // result_data reads zero whenever result_valid is low, reset included.
  assign result_valid = out_valid && rst_n;
  assign result_data = out_data & {160{result_valid}};

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(to_held && held_count == 2'd3));
    end
  end

endmodule
