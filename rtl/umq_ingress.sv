// Header and probe ingress and the issue register, the first stage of every operation.
// Issue runs in two-cycle slots. The readys are decided in the first cycle of a slot and
// registered for the second, so at most one request is accepted every two cycles and it
// enters issue in step with the index pipeline. The grant alternates when both ports have
// a request waiting, and the pop that follows a scan enters issue while both readys are low.
module umq_ingress
  import umq_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // ports
  input  logic          hdr_valid,
  output logic          hdr_ready,
  input  logic [127:0]  hdr_data,
  input  logic          probe_valid,
  output logic          probe_ready,
  input  logic [79:0]   probe_data,
  input  logic          result_taken,

  // conditions on issue
  input  logic          clearing,
  input  logic          apply_pending,
  input  logic          replay_hold,
  input  logic          probe_hold,
  input  logic          scan_busy,
  input  logic          overflow,
  input  logic [9:0]    span,
  input  logic [9:0]    tail_stamp,

  // pop after a scan
  input  logic          pop_valid,
  input  logic [63:0]   pop_key,
  input  logic [8:0]    pop_slot,
  input  logic [8:0]    pop_next,
  output logic          pop_taken,

  // issue stage
  output logic          issue_insert,
  output logic          issue_exact,
  output logic          issue_pop,
  output logic          issue_hold,
  output logic [127:0]  issue_data,
  output logic [9:0]    issue_stamp,
  output logic [8:0]    issue_pop_slot,
  output logic [8:0]    issue_pop_next,
  output logic          index_go,
  output logic          scan_go,
  output logic          alloc,
  output logic          busy
);

  logic        slot_second;
  logic        slot_start;
  logic        hdr_ready_q;
  logic        probe_ready_q;
  logic        last_header;
  logic [2:0]  reserved;

  logic        issue_valid;
  logic        issue_fresh;
  logic        issue_probe;
  logic        issue_wildcard;
  logic        issue_clock;

  logic        hdr_take;
  logic        probe_take;
  logic        port_load;
  logic        pop_load;
  logic        fresh_probe;
  logic        span_full_after;
  logic [2:0]  reserved_after;
  logic        blocked;
  logic        hdr_ok;
  logic        probe_ok;
  logic        want_hdr;
  logic        want_probe;
  logic        offer_hdr;
  logic        offer_probe;

  // slot phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_second <= 1'b1;
    end else begin
      slot_second <= !slot_second;
    end
  end

  assign slot_start = !slot_second;

  // issue decode
  assign issue_probe = !issue_insert && !issue_pop;
  assign issue_wildcard = issue_data[ANY_SOURCE_BIT] || issue_data[ANY_TAG_BIT];
  assign issue_exact = issue_probe && !issue_wildcard;
  assign issue_hold = issue_exact && overflow;
  assign index_go = issue_valid && slot_start && !replay_hold && !(issue_probe && issue_wildcard);
  assign scan_go = issue_valid && slot_start && !replay_hold && issue_probe && issue_wildcard;
  assign alloc = issue_valid && issue_fresh && issue_insert;
  assign fresh_probe = issue_valid && issue_fresh && issue_probe;

  // room
  assign span_full_after = (span == 10'd512) || (alloc && span == 10'd511);
  assign reserved_after = reserved + 3'(fresh_probe);

  // grant, decided in the first cycle of a slot
  assign blocked = clearing
                || apply_pending
                || replay_hold
                || probe_hold
                || scan_busy
                || (issue_valid && issue_probe && (issue_wildcard || overflow));
  assign hdr_ok = !blocked && !span_full_after;
  assign probe_ok = !blocked && !reserved_after[2];
  assign want_hdr = hdr_valid && hdr_ok;
  assign want_probe = probe_valid && probe_ok;

  always_comb begin
    if (want_hdr && want_probe) begin
      offer_hdr = !last_header;
    end else if (want_hdr || want_probe) begin
      offer_hdr = want_hdr;
    end else begin
      offer_hdr = hdr_ok && (!last_header || !probe_ok);
    end
    offer_probe = probe_ok && !offer_hdr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_ready_q <= 1'b0;
      probe_ready_q <= 1'b0;
    end else begin
      hdr_ready_q <= slot_start && offer_hdr;
      probe_ready_q <= slot_start && offer_probe;
    end
  end

  assign hdr_ready = hdr_ready_q && rst_n;
  assign probe_ready = probe_ready_q && rst_n;

  // acceptance
  assign hdr_take = hdr_valid && hdr_ready_q;
  assign probe_take = probe_valid && probe_ready_q;
  assign port_load = hdr_ready_q || probe_ready_q;
  assign pop_load = pop_valid && slot_second && !issue_valid;
  assign pop_taken = pop_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_header <= 1'b0;
    end else if (hdr_take) begin
      last_header <= 1'b1;
    end else if (probe_take) begin
      last_header <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved_after - 3'(result_taken);
    end
  end

  // issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_fresh <= 1'b0;
    end else begin
      if (port_load) begin
        issue_valid <= hdr_take || probe_take;
      end else if (pop_load) begin
        issue_valid <= 1'b1;
      end else if (index_go || scan_go) begin
        issue_valid <= 1'b0;
      end
      issue_fresh <= port_load;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load || pop_load) begin
      issue_insert <= hdr_ready_q;
      issue_pop <= pop_load;
      issue_stamp <= tail_stamp;
      issue_pop_slot <= pop_slot;
      issue_pop_next <= pop_next;
    end
  end

  umq_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (port_load || pop_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    if (pop_load) begin
      issue_data <= {64'd0, pop_key};
    end else if (hdr_ready_q) begin
      issue_data <= hdr_data;
    end else begin
      issue_data <= {48'd0, probe_data};
    end
  end

  assign busy = issue_valid || hdr_ready_q || probe_ready_q;

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(hdr_ready_q && probe_ready_q));
      assert (!(port_load && (pop_load || issue_valid)));
      assert (!(pop_valid && (hdr_ready_q || probe_ready_q)));
      assert (!(result_taken && reserved == 3'd0));
    end
  end

endmodule
