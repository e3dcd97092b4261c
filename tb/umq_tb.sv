// Self-checking top-level testbench of umq_filter and of its derivative with one log
// macro. UMQ_TOP names the top under test, umq_filter unless defined, or umq_lockstep
// for both in lockstep.
`ifndef UMQ_TOP
`define UMQ_TOP umq_filter
`endif
`define UMQ_NAME(name) `"name`"

module umq_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import umq_pkg::*;
  import umq_model_pkg::*;

  localparam bit [1:0] TRANS_IDLE = 2'b00;
  localparam bit [1:0] TRANS_BUSY = 2'b01;
  localparam bit [1:0] TRANS_NONSEQ = 2'b10;
  localparam bit [1:0] TRANS_SEQ = 2'b11;

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_EITHER = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // bounds from the interface specification
  localparam int STATUS_AGE_CYCLES = 17;
  localparam realtime FABRIC_PERIOD = 2ns;
  localparam int READY_AFTER_RESET_CYCLES = 262;

  // ID register
  // Address and revision come from the interface specification and not from
  // the package, so a package that disagrees with it fails the bench.
  localparam bit [11:0] ID_ADDRESS = 12'h010;
  localparam bit [7:0] ID_REVISION = 8'd1;
  localparam bit [31:0] ID_VALUE = {19'd0, 5'(STASH_ENTRIES), ID_REVISION};

  // The core holds issue at most this many core cycles after the fabric
  // raises the APPLY request: up to three for the two synchronizer flops with
  // their phase, and one for the registered readys.
  localparam int APPLY_HOLD_CYCLES = 4;

  // run control
  string test_name = "directed";
  int unsigned run_seed = 1;
  real core_period_ns = 0.943;
  int core_period_ps = 943;
  int error_count = 0;
  int max_errors = 5;
  bit verbose = 1'b0;
  int watchdog_us = 200;
  int status_age_cycles = STATUS_AGE_CYCLES;
  int stall_limit = 20000;
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  // An APPLY lost to a fabric reset may or may not have reached the core.
  bit seeds_uncertain = 1'b0;

  // clocks
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  bit clocks_on = 1'b0;

  // core ports
  logic core_rst_n = 1'b1;
  logic hdr_valid = 1'b0;
  logic hdr_ready;
  logic [HEADER_BITS-1:0] hdr_data = '0;
  logic probe_valid = 1'b0;
  logic probe_ready;
  logic [PROBE_BITS-1:0] probe_data = '0;
  logic result_valid;
  logic result_ready = 1'b0;
  logic [RESULT_BITS-1:0] result_data;

  // fabric ports
  logic fab_rst_n = 1'b1;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = TRANS_IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  // scan
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // another slave on the same bus, with wait states
  logic other_ready = 1'b1;
  bit other_data_phase = 1'b0;
  assign hready = other_data_phase ? other_ready : hreadyout;

  `UMQ_TOP dut (
    .core_clk,
    .core_rst_n,
    .hdr_valid,
    .hdr_ready,
    .hdr_data,
    .probe_valid,
    .probe_ready,
    .probe_data,
    .result_valid,
    .result_ready,
    .result_data,
    .fab_clk,
    .fab_rst_n,
    .hsel,
    .haddr,
    .htrans,
    .hwrite,
    .hsize,
    .hwdata,
    .hready,
    .hrdata,
    .hreadyout,
    .hresp,
    .scan_en,
    .scan_in,
    .scan_out
  );

  // ---------------------------------------------------------------------
  // common functions

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $error("%s", message);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $finish;
    end
  endfunction

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic bit [63:0] random_payload();
    return {random_word(), random_word()};
  endfunction

  // clock generators
  initial begin
    wait (clocks_on);
    forever begin
      #((core_period_ps - core_period_ps / 2) * 1ps);
      core_clk = 1'b1;
      #((core_period_ps / 2) * 1ps);
      core_clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #0.37ns;
    forever begin
      #1ns;
      fab_clk = 1'b1;
      #1ns;
      fab_clk = 1'b0;
    end
  end

  // scan inputs carry junk, scan_en stays low
  always @(posedge fab_clk)
    if (chance(5))
      scan_in <= random_word()[7:0];

  // ---------------------------------------------------------------------
  // core side: model, expectations and checks

  umq_model model;

  typedef struct {
    result_t data;
    probe_t request;
    longint accepted;
    realtime accepted_at;
    int bound;
    bit clean_exact;
    bit idle_scan;
    bit scan;
    int false_hits;
    bit ready_dropped;
    bit removal_pending;
    int number;
  } expectation_t;

  // Each accepted request moves the core's state, as the model sees it, by
  // one step. A step can show in a snapshot from its acceptance on, and shows
  // for certain from its visible time on. A scan step's visible time is
  // known only when its result is transferred.
  typedef struct {
    realtime accepted;
    realtime visible;
    bit pending;
    int probe_number;
    core_status_t value;
  } status_step_t;

  typedef struct {
    realtime visible;
    bit pending;
    int probe_number;
    bit [9:0] head;
  } head_move_t;

  expectation_t expected [$];
  status_step_t status_steps [$];

  // The core's head pointer walks past removed slots one a cycle, so
  // span_full can stay set after the model's head has jumped. The lagging
  // head starts each walk only once the removal is certain to show.
  head_move_t head_moves [$];
  bit [9:0] head_target = '0;
  bit [9:0] lagging_head = '0;
  longint head_moved_cycle = 0;
  realtime span_full_lingers_until = -1ns;

  // displacement holds, as ranges of sampling edges
  typedef struct {
    longint first;
    longint last;
    key_t key;
    int kicks;
    longint issue;
    int offered;
  } hold_t;

  hold_t displacement_holds [$];
  longint issue_free_edge = 0;
  int displacement_cycles_checked = 0;
  int displacement_cycles_offered = 0;
  int displacements_offered = 0;
  bit kicks_offered [KICK_LIMIT + 1];

  // ready rise after a core reset
  bit reset_bound_armed = 1'b0;
  realtime reset_deadline = 0;
  bit header_waiting = 1'b0;
  bit probe_waiting = 1'b0;
  int reset_bound_checks = 0;
  int ready_rise_latest = 0;

  probe_outcome_t last_outcome;
  bit [9:0] last_stamp = '0;

  event core_sampled;
  longint core_cycle = 0;
  bit judge_core = 1'b0;
  bit hdr_taken = 1'b0;
  bit probe_taken = 1'b0;
  bit result_taken = 1'b0;
  longint core_release_cycle = 0;
  realtime core_assert_time = 0;
  realtime core_release_time = 0;
  longint last_accept_cycle = -1000;
  realtime last_accept_time = 0;
  longint last_displacing_cycle = -1000;
  longint last_ready_low_cycle = -1000;
  int probe_number = 0;
  int headers_accepted = 0;
  int probes_accepted = 0;
  int results_checked = 0;
  int stall_count = 0;
  int receive_counter = 0;
  int last_accept_kind = 0;
  bit other_port_steady = 1'b0;
  bit result_held = 1'b0;
  result_t held_data = '0;
  longint last_span_full_cycle = -1000;

  // Issue stays held behind a scan, and behind every exact probe while the
  // overflow flag is set, until the result is queued.
  bit scan_open = 1'b0;
  bit scan_checkable = 1'b0;
  int scan_number = 0;
  longint scan_result_seen = -1;
  longint scan_early_accept = -1;

  // what the run reached
  int method_count [4] = '{0, 0, 0, 0};
  int displacements = 0;
  int stash_peak = 0;
  int overflows = 0;

  // figures
  int max_exact_latency = 0;
  int max_wildcard_latency = 0;
  int max_method3_latency = 0;
  int exact_latency_count = 0;
  int wildcard_latency_count = 0;
  int scans_bounded = 0;
  int held_probes_bounded = 0;

  function automatic bit [13:0] next_receive_id();
    receive_counter++;
    return 14'(receive_counter);
  endfunction

  function automatic realtime core_period();
    return core_period_ps * 1ps;
  endfunction

  // time of a later sampling edge, counted like core_cycle
  function automatic realtime edge_time(longint sample_edge);
    return $realtime + (sample_edge - core_cycle) * core_period();
  endfunction

  // A request accepted right behind a displacing insert waits in issue
  // until the displacement ends.
  function automatic longint issue_edge();
    return core_cycle < issue_free_edge ? issue_free_edge : core_cycle;
  endfunction

  function automatic void add_status_step(core_status_t value, realtime visible, bit pending = 1'b0,
                                          int probe_number = 0);
    status_step_t change;
    change.accepted = $realtime;
    change.visible = visible;
    change.pending = pending;
    change.probe_number = probe_number;
    change.value = value;
    status_steps.push_back(change);
    while (status_steps.size() > 2 && !status_steps[1].pending &&
           status_steps[1].visible < $realtime - 2 * status_age())
      void'(status_steps.pop_front());
  endfunction

  // A scan's removal shows at the latest when its result leaves.
  function automatic void scan_removal_seen(int number);
    foreach (status_steps[index])
      if (status_steps[index].pending && status_steps[index].probe_number == number) begin
        status_steps[index].pending = 1'b0;
        status_steps[index].visible = $realtime;
      end
    foreach (head_moves[index])
      if (head_moves[index].pending && head_moves[index].probe_number == number) begin
        head_moves[index].pending = 1'b0;
        head_moves[index].visible = $realtime;
      end
  endfunction

  function automatic void walk_lagging_head();
    while (head_moves.size() > 0 && !head_moves[0].pending && head_moves[0].visible <= $realtime)
      head_target = head_moves.pop_front().head;
    if (lagging_head != head_target || head_moves.size() > 0)
      head_moved_cycle = core_cycle;
    if (lagging_head != head_target)
      lagging_head = lagging_head + 10'd1;
    if (10'(model.tail - lagging_head) >= 10'(LOG_SLOTS))
      span_full_lingers_until = $realtime + core_period();
  endfunction

  function automatic string describe_result(result_t value);
    return $sformatf("hit=%0d stamp=%0d method=%0d false_hits=%0d receive_id=%0d record=%h",
                     value[HEADER_BITS + STATUS_HIT_BIT],
                     value[HEADER_BITS + STATUS_STAMP_LSB +: STAMP_BITS],
                     value[HEADER_BITS + STATUS_METHOD_LSB +: 2],
                     value[HEADER_BITS + STATUS_FALSE_HITS_LSB +: 5],
                     value[HEADER_BITS +: RECEIVE_ID_BITS], value[127:0]);
  endfunction

  function automatic void core_reset_asserted();
    core_assert_time = $realtime;
    judge_core = 1'b1;
    model.reset();
    expected.delete();
    scan_open = 1'b0;
    result_held = 1'b0;
    last_accept_kind = 0;

    // the core's state is zero from the assertion on
    foreach (status_steps[index])
      if (status_steps[index].pending) begin
        status_steps[index].pending = 1'b0;
        status_steps[index].visible = $realtime;
      end
    add_status_step(model.status(), $realtime);
    head_moves.delete();
    head_target = '0;
    lagging_head = '0;
    head_moved_cycle = core_cycle;
    displacement_holds.delete();
    issue_free_edge = 0;
    reset_bound_armed = 1'b0;
    apply_core_reset();
  endfunction

  function automatic void core_reset_released();
    core_release_cycle = core_cycle;
    core_release_time = $realtime;
    reset_bound_armed = 1'b1;
    reset_deadline = $realtime + READY_AFTER_RESET_CYCLES * core_period();
    header_waiting = 1'b0;
    probe_waiting = 1'b0;
  endfunction

  function automatic void take_result();
    expectation_t entry;
    int latency;
    if (expected.size() == 0) begin
      fail($sformatf("result with no probe outstanding: %s", describe_result(result_data)));
      return;
    end
    entry = expected.pop_front();
    results_checked++;
    if (entry.removal_pending)
      scan_removal_seen(entry.number);
    if (result_data !== entry.data) begin
      fail($sformatf("result of probe %0d (%h) differs\n  expected %s\n  received %s",
                     entry.number, entry.request, describe_result(entry.data), describe_result(result_data)));
    end
    latency = int'(core_cycle - entry.accepted);
    if (verbose && entry.scan)
      $display("%0.3f ns: scan probe %0d took %0d cycles (bound %0d, idle %0d, back-pressure %0d): %s", $realtime,
               entry.number, latency, entry.bound, entry.idle_scan, entry.ready_dropped, describe_result(entry.data));
    if (!entry.ready_dropped) begin
      if (entry.bound > 0 && latency > entry.bound)
        fail($sformatf("probe %0d (%h) took %0d cycles, bound %0d", entry.number, entry.request, latency, entry.bound));
      if (entry.clean_exact) begin
        exact_latency_count++;
        if (latency > max_exact_latency)
          max_exact_latency = latency;
      end
      if (entry.idle_scan && entry.false_hits == 0) begin
        if (entry.data[HEADER_BITS + STATUS_METHOD_LSB +: 2] == METHOD_WILDCARD) begin
          wildcard_latency_count++;
          if (latency > max_wildcard_latency)
            max_wildcard_latency = latency;
        end else if (latency > max_method3_latency)
          max_method3_latency = latency;
      end
    end
    if (scan_open && entry.number == scan_number) begin
      if (scan_checkable && scan_early_accept >= 0 && scan_early_accept < scan_result_seen - 1)
        fail($sformatf("request accepted at cycle %0d before the result of probe %0d was queued (seen at %0d)",
                       scan_early_accept, entry.number, scan_result_seen));
      scan_open = 1'b0;
    end
  endfunction

  function automatic void note_accept(int kind);
    if (scan_open && scan_early_accept < 0)
      scan_early_accept = core_cycle;
    if (last_accept_kind == kind && other_port_steady)
      fail($sformatf("%s accepted twice in a row while the other port offered a request",
                     kind == 1 ? "header" : "probe"));
    last_accept_kind = kind;
    last_accept_cycle = core_cycle;
    last_accept_time = $realtime;
  endfunction

  function automatic void take_header();
    bit [9:0] given;
    core_status_t earlier;
    core_status_t partial;
    longint issue;
    if (model.span_full())
      fail("header accepted with the log span full");
    if (seeds_uncertain)
      fail("bench: header accepted while the seeds in use are unknown");
    note_accept(1);
    earlier = model.status();
    given = model.insert(hdr_data);
    last_stamp = given;
    journal_request(1'b1, hdr_data, 0, '0, model.last_kicks);

    // Both readys stay low from the decide cycle to the end of the kicks.
    // Kick k lands at edge 2k+1 after issue, and the last evicted key is
    // placed at edge 2k+2, where the request behind leaves issue.
    issue = issue_edge();
    if (model.last_kicks > 0) begin
      hold_t hold;
      hold.first = issue + 3;
      hold.last = issue + 2 * model.last_kicks + 2;
      hold.key = hdr_data[63:0];
      hold.kicks = model.last_kicks;
      hold.issue = issue;
      hold.offered = 0;
      displacement_holds.push_back(hold);
      issue_free_edge = issue + 2 * model.last_kicks + 2;
      partial = model.status();
      partial.stash = earlier.stash;
      partial.overflow = earlier.overflow;
      add_status_step(partial, edge_time(issue + 4));
      add_status_step(model.status(), edge_time(issue + 2 * model.last_kicks + 3));
    end else
      add_status_step(model.status(), edge_time(issue + 4));
    if (verbose)
      $display("%0.3f ns: header %h stamp %0d, %0d kicks, live %0d, stash %0d", $realtime, hdr_data[63:0], given,
               model.last_kicks, model.live_count, model.stash_count());
    headers_accepted++;
    if (model.last_kicks > 0) begin
      last_displacing_cycle = core_cycle;
      displacements++;
    end
    if (model.last_set_overflow)
      overflows++;
    if (model.stash_count() > stash_peak)
      stash_peak = model.stash_count();
  endfunction

  // Summary rows that a scan reads when its first candidate confirms, or
  // when it finds nothing. Reading starts at H's row and stops three rows
  // after the row of the oldest match, at the row of T - 1, or after 64
  // rows. Six more cycles take the last row to the result's transfer.
  function automatic int scan_rows(bit [9:0] head, bit [9:0] tail, probe_outcome_t outcome);
    int span;
    int lane;
    int reach;
    int rows;
    span = int'(10'(tail - head));
    lane = int'(head[2:0]);
    reach = (span == 0) ? 0 : (span + lane - 1) / 8;
    rows = reach + 1;
    if (outcome.hit) begin
      int age;
      age = int'(10'(outcome.data[HEADER_BITS + STATUS_STAMP_LSB +: STAMP_BITS] - head));
      if ((age + lane) / 8 + 4 < rows)
        rows = (age + lane) / 8 + 4;
    end
    return rows > 64 ? 64 : rows;
  endfunction

  function automatic void take_probe();
    expectation_t entry;
    probe_outcome_t outcome;
    bit overflow_before;
    bit idle;
    int base;
    bit [9:0] head_before;
    bit [9:0] tail_before;
    bit head_settled;

    if (expected.size() >= RESULT_DEPTH)
      fail("probe accepted with four results reserved");
    idle = expected.size() == 0 && core_cycle - last_accept_cycle >= 12 && core_cycle - last_displacing_cycle > 60;
    overflow_before = model.overflow;
    head_before = model.head;
    tail_before = model.tail;
    // The pop behind a scan clears its valid bit a few cycles after the result
    // leaves, so the block's head may still walk a while after the lagging one.
    head_settled = head_moves.size() == 0 && lagging_head == model.head && core_cycle - head_moved_cycle > 8;
    note_accept(2);
    outcome = model.probe(probe_data);
    last_outcome = outcome;
    method_count[outcome.method]++;
    if (verbose)
      $display("%0.3f ns: probe %h: %s, live %0d, stash %0d", $realtime, probe_data, describe_result(outcome.data),
               model.live_count, model.stash_count());
    probes_accepted++;
    probe_number++;

    entry.data = outcome.data;
    entry.request = probe_data;
    entry.accepted = core_cycle;
    entry.accepted_at = $realtime;
    entry.bound = 0;
    entry.clean_exact = 1'b0;
    entry.idle_scan = 1'b0;
    entry.scan = 1'b0;
    entry.false_hits = outcome.false_hits;
    entry.ready_dropped = core_cycle - last_ready_low_cycle <= 8;
    entry.number = probe_number;

    if (is_exact_probe(probe_data) && outcome.method != METHOD_OVERFLOW) begin
      if (!overflow_before) begin
        if (core_cycle < issue_free_edge) begin
          entry.bound = int'(issue_free_edge - core_cycle) + 5;
          held_probes_bounded++;
        end else if (core_cycle - last_displacing_cycle <= 42)
          entry.bound = 42;
        else begin
          entry.bound = 6;
          entry.clean_exact = 1'b1;
        end
      end
    end else begin
      entry.scan = 1'b1;
      base = (outcome.method == METHOD_OVERFLOW) ? 75 : 72;
      if (idle) begin
        entry.bound = base + 72 * outcome.false_hits;
        entry.idle_scan = 1'b1;
        if (head_settled && outcome.false_hits == 0) begin
          entry.bound = scan_rows(head_before, tail_before, outcome) + base - 66;
          scans_bounded++;
        end
      end else if (core_cycle - last_displacing_cycle > 60)
        entry.bound = base + 72 * outcome.false_hits + 12;
    end
    if (entry.scan || overflow_before) begin
      scan_open = 1'b1;
      scan_checkable = expected.size() == 0;
      scan_number = entry.number;
      scan_result_seen = -1;
      scan_early_accept = -1;
    end

    // An exact probe removes its header at edge 3 after issue and frees its
    // stash entry by edge 4. A scan, and every probe while the overflow flag
    // is set, removes it before the result is queued.
    entry.removal_pending = 1'b0;
    if (outcome.hit) begin
      head_move_t move;
      entry.removal_pending = entry.scan || overflow_before;
      move.pending = entry.removal_pending;
      move.visible = entry.removal_pending ? 0 : edge_time(issue_edge() + 5);
      move.probe_number = entry.number;
      move.head = model.head;
      head_moves.push_back(move);
      add_status_step(model.status(), move.visible, move.pending, entry.number);
    end
    expected.push_back(entry);
    journal_request(1'b0, 128'(probe_data), entry.number, outcome.data, 0);
  endfunction

  function automatic void check_core_outputs();
    longint since_release;
    since_release = core_cycle - core_release_cycle;
    if ($isunknown({hdr_ready, probe_ready, result_valid}))
      fail("unknown value on hdr_ready, probe_ready or result_valid");
    if (hdr_ready === 1'b1 && probe_ready === 1'b1)
      fail("hdr_ready and probe_ready high in the same cycle");
    if (result_valid !== 1'b1 && result_data !== '0)
      fail($sformatf("result_data %h while result_valid is low", result_data));
    if (core_rst_n !== 1'b1 || since_release <= 256) begin
      if (hdr_ready !== 1'b0 || probe_ready !== 1'b0 || result_valid !== 1'b0)
        fail("ready or valid high during core reset or the index clear");
    end else begin
      if (hdr_ready === 1'b1 && model.span_full())
        fail("hdr_ready high with the log span full");
      if (probe_ready === 1'b1 && expected.size() >= RESULT_DEPTH)
        fail("probe_ready high with four results reserved");
      if (result_valid === 1'b1 && expected.size() == 0)
        fail($sformatf("result_valid with no probe outstanding: %s", describe_result(result_data)));
      if (result_held && (result_valid !== 1'b1 || result_data !== held_data))
        fail("result withdrawn or changed before its transfer");
      if (result_valid === 1'b1 && scan_open && scan_result_seen < 0 && expected.size() > 0 &&
          expected[0].number == scan_number)
        scan_result_seen = core_cycle;
      check_displacement_hold();
    end
    if (model.span_full())
      last_span_full_cycle = core_cycle;
    if (result_ready !== 1'b1) begin
      last_ready_low_cycle = core_cycle;
      foreach (expected[index])
        expected[index].ready_dropped = 1'b1;
    end
    result_held = core_rst_n === 1'b1 && result_valid === 1'b1 && result_ready !== 1'b1;
    held_data = result_data;
  endfunction

  function automatic void check_displacement_hold();
    while (displacement_holds.size() > 0 && displacement_holds[0].last < core_cycle)
      void'(displacement_holds.pop_front());
    if (displacement_holds.size() == 0 || core_cycle < displacement_holds[0].first)
      return;
    displacement_cycles_checked++;
    if (hdr_valid === 1'b1 && probe_valid === 1'b1) begin
      displacement_cycles_offered++;
      displacement_holds[0].offered++;
    end
    if (hdr_ready === 1'b1 || probe_ready === 1'b1)
      fail($sformatf("%s high in cycle %0d after issue of the insert of key %h, which displaces with %0d kicks (both readys low in cycles 2 to %0d)",
                     hdr_ready === 1'b1 ? string'("hdr_ready") : string'("probe_ready"), core_cycle - 1 - displacement_holds[0].issue,
                     displacement_holds[0].key, displacement_holds[0].kicks, 2 * displacement_holds[0].kicks + 1));
    if (core_cycle == displacement_holds[0].last &&
        displacement_holds[0].offered == displacement_holds[0].last - displacement_holds[0].first + 1) begin
      displacements_offered++;
      kicks_offered[displacement_holds[0].kicks] = 1'b1;
    end
  endfunction

  // A request waiting from before the bound after a core reset is taken at
  // the latest at the first edge past it.
  function automatic void check_ready_rise();
    if (!reset_bound_armed)
      return;
    if (hdr_ready === 1'b1 || probe_ready === 1'b1) begin
      if (core_cycle - core_release_cycle > ready_rise_latest)
        ready_rise_latest = int'(core_cycle - core_release_cycle);
      if (hdr_valid === 1'b1 || probe_valid === 1'b1)
        reset_bound_checks++;
      reset_bound_armed = 1'b0;
    end else if ($realtime > reset_deadline) begin
      if ((header_waiting && hdr_valid === 1'b1) || (probe_waiting && probe_valid === 1'b1)) begin
        reset_bound_checks++;
        fail($sformatf("readys still low %0d core cycles after core_rst_n rose at %0.3f ns, with a %s waiting",
                       core_cycle - core_release_cycle, core_release_time,
                       header_waiting ? string'("header") : string'("probe")));
      end
      reset_bound_armed = 1'b0;
    end else begin
      header_waiting = hdr_valid === 1'b1;
      probe_waiting = probe_valid === 1'b1;
    end
  endfunction

  // A port counts as steadily offered when its valid was high, and its
  // request could be taken, in every cycle from the last acceptance on.
  // The head pointer may still be walking for a while after the span was
  // full, so the header port is not counted then.
  bit header_steady = 1'b0;
  bit probe_steady = 1'b0;
  bit header_open = 1'b0;
  bit probe_open = 1'b0;
  function automatic void sample_offers();
    header_open = hdr_valid === 1'b1 && !model.span_full() && core_cycle - last_span_full_cycle > 600;
    probe_open = probe_valid === 1'b1 && expected.size() < RESULT_DEPTH;
  endfunction

  function automatic void track_offers();
    if (hdr_taken || probe_taken) begin
      header_steady = header_open;
      probe_steady = probe_open;
    end else begin
      header_steady &= header_open;
      probe_steady &= probe_open;
    end
  endfunction

  always @(posedge core_clk) begin : core_monitor
    core_cycle++;
    hdr_taken = 1'b0;
    probe_taken = 1'b0;
    result_taken = 1'b0;
    if (judge_core) begin
      check_core_outputs();
      if (core_rst_n === 1'b1) begin
        check_ready_rise();
        walk_lagging_head();
        result_taken = result_valid === 1'b1 && result_ready === 1'b1;
        hdr_taken = hdr_valid === 1'b1 && hdr_ready === 1'b1;
        probe_taken = probe_valid === 1'b1 && probe_ready === 1'b1;
        sample_offers();
        if (result_taken)
          take_result();
        other_port_steady = probe_steady && probe_open;
        if (hdr_taken)
          take_header();
        other_port_steady = header_steady && header_open;
        if (probe_taken)
          take_probe();
        track_offers();
        if (hdr_taken || probe_taken || result_taken || (hdr_valid !== 1'b1 && probe_valid !== 1'b1 && expected.size() == 0))
          stall_count = 0;
        else if (++stall_count > stall_limit)
          fail($sformatf("no transfer for %0d core cycles", stall_limit));
      end
    end
    -> core_sampled;
  end

  // The readys and result_valid fall with core_rst_n, between clock edges too.
  always @(negedge core_rst_n) begin : outputs_at_reset
    #1ps;
    if (judge_core && core_rst_n === 1'b0 && (hdr_ready !== 1'b0 || probe_ready !== 1'b0 || result_valid !== 1'b0))
      fail("hdr_ready, probe_ready or result_valid not low 1 ps after core_rst_n fell");
  end

  always @(posedge hdr_ready or posedge probe_ready or posedge result_valid) begin : outputs_in_reset
    if (judge_core && core_rst_n === 1'b0 && $realtime > core_assert_time)
      fail("hdr_ready, probe_ready or result_valid rose while core_rst_n is low");
  end

  // ---------------------------------------------------------------------
  // core side drivers

  int ready_mode = READY_HIGH;
  int ready_percent = 100;

  always @(core_sampled) begin : result_ready_driver
    case (ready_mode)
      READY_HIGH: result_ready <= 1'b1;
      READY_LOW: result_ready <= 1'b0;
      default: result_ready <= chance(ready_percent);
    endcase
  end

  task automatic send_header(header_t header);
    hdr_data <= header;
    hdr_valid <= 1'b1;
    do @(core_sampled); while (!hdr_taken);
    hdr_valid <= 1'b0;
  endtask

  task automatic send_probe(probe_t request);
    probe_data <= request;
    probe_valid <= 1'b1;
    do @(core_sampled); while (!probe_taken);
    probe_valid <= 1'b0;
  endtask

  // back to back, valid held high between requests
  task automatic send_headers(header_t headers [$]);
    foreach (headers[index]) begin
      hdr_data <= headers[index];
      hdr_valid <= 1'b1;
      do @(core_sampled); while (!hdr_taken);
    end
    hdr_valid <= 1'b0;
  endtask

  task automatic send_probes(probe_t requests [$]);
    foreach (requests[index]) begin
      probe_data <= requests[index];
      probe_valid <= 1'b1;
      do @(core_sampled); while (!probe_taken);
    end
    probe_valid <= 1'b0;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(core_sampled);
  endtask

  // all results back and the pipeline quiet
  task automatic settle(int quiet_cycles = 16);
    int quiet;
    quiet = 0;
    while (quiet < quiet_cycles) begin
      @(core_sampled);
      if (expected.size() == 0 && hdr_valid !== 1'b1 && probe_valid !== 1'b1)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic probe_exact(key_t key);
    send_probe(make_probe(key, 1'b0, 1'b0, next_receive_id()));
  endtask

  task automatic probe_wildcard(key_t key, bit any_source, bit any_tag);
    send_probe(make_probe(key, any_source, any_tag, next_receive_id()));
  endtask

  task automatic probe_oldest();
    send_probe(make_oldest_entry_probe(next_receive_id()));
  endtask

  task automatic insert_key(key_t key);
    send_header(make_header(key, random_payload()));
  endtask

  // Removes every live header, oldest first.
  task automatic drain_log();
    while (model.live_count > 0)
      probe_exact(model.oldest_key());
    settle();
  endtask

  int key_counter = 0;
  function automatic key_t unique_key(bit [11:0] context_value);
    key_counter++;
    return make_key(context_value, 20'(32'h9_0000 + key_counter * 7), 32'hC000_0000 + 32'(key_counter));
  endfunction

  // A new key that would not start a displacement.
  function automatic key_t placeable_key(bit [11:0] context_value);
    key_t key;
    do key = unique_key(context_value); while (model.would_displace(key));
    return key;
  endfunction

  function automatic void expect_outcome(string label, bit hit, int method, int stamp = -1, int false_hits = 0);
    if (last_outcome.hit != hit || last_outcome.method != method || last_outcome.false_hits != false_hits ||
        (stamp >= 0 && last_outcome.data[HEADER_BITS + STATUS_STAMP_LSB +: STAMP_BITS] != 10'(stamp)))
      fail($sformatf("%s: model predicts %s, case needs hit=%0d method=%0d stamp=%0d false_hits=%0d",
                     label, describe_result(last_outcome.data), hit, method, stamp, false_hits));
  endfunction

  function automatic void expect_record(string label, header_t header);
    if (last_outcome.data[127:0] != header)
      fail($sformatf("%s: model returns %h, case needs %h", label, last_outcome.data[127:0], header));
  endfunction

  // ---------------------------------------------------------------------
  // fabric side: register model, AHB-Lite monitor and master

  bit [31:0] seed_register [2];
  bit apply_pending_model = 1'b0;
  longint apply_done_cycle = 0;
  bit apply_may_take = 1'b0;
  bit apply_may_refuse = 1'b0;
  bit apply_must_show_clear = 1'b0;
  bit refused_model = 1'b0;
  bit refused_known = 1'b1;
  bit core_reset_since_apply = 1'b0;
  bit [31:0] apply_seed [2];

  event fab_sampled;
  longint fab_cycle = 0;
  realtime fab_edge_time [64];
  bit judge_fab = 1'b0;
  bit fab_reset_previous = 1'b0;
  longint fab_release_cycle = -1000;
  bit hready_sampled = 1'b1;

  umq_ahb_checker ahb_checker (
    .fab_clk,
    .fab_rst_n,
    .enable(judge_fab),
    .hreadyout,
    .hresp
  );

  typedef struct {
    bit active;
    bit write;
    bit [11:0] addr;
    bit [2:0] size;
    int id;
    int response;
    bit [31:0] read_expected;
    bit status_read;
    bit error_first;
  } data_phase_t;

  data_phase_t data_phase;

  typedef struct {
    bit write;
    bit [11:0] addr;
    bit [2:0] size;
    bit [1:0] trans;
    bit select;
    bit [31:0] wdata;
    int idle_before;
    int reset_after;
    int id;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  ahb_request_t reset_traffic [$];
  ahb_request_t ahb_current;
  bit ahb_current_valid = 1'b0;
  int ahb_next_id = 1;
  int ahb_idle_count = 0;
  int fab_reset_request = 0;
  int fab_reset_countdown = 0;
  bit fab_junk = 1'b0;
  bit ahb_done_error [int];
  bit [31:0] ahb_done_data [int];
  int status_reads = 0;
  int address_phase_id = 0;

  function automatic realtime status_age();
    return status_age_cycles * FABRIC_PERIOD;
  endfunction

  // APPLY decision points
  // The core decides an APPLY at one point of the acceptance order: after
  // every request accepted before the fabric raised its request, and before
  // every request accepted once issue is held. Each acceptance in between is
  // a point where it may decide. A point with an empty model keeps a copy
  // of it, so that a taken APPLY can be replayed from there on the new seeds.
  typedef struct {
    bit empty;
    umq_model state;
    int journal_index;
  } apply_point_t;

  typedef struct {
    bit header;
    bit [HEADER_BITS-1:0] data;
    int number;
    result_t result;
    int kicks;
  } journal_entry_t;

  apply_point_t apply_points [$];
  journal_entry_t apply_journal [$];
  bit apply_tracked = 1'b0;
  realtime apply_hold_by = 0;
  realtime apply_outcome_at = -1us;
  int applies_judged = 0;

  function automatic void apply_core_reset();
    if (apply_pending_model) begin
      apply_may_refuse = 1'b1;
      core_reset_since_apply = 1'b1;
    end
    apply_tracked = 1'b0;
  endfunction

  function automatic void add_apply_point();
    apply_point_t point;
    point.empty = model.is_empty();
    point.state = point.empty ? model.clone() : null;
    point.journal_index = apply_journal.size();
    apply_points.push_back(point);
  endfunction

  function automatic void journal_request(bit header, bit [HEADER_BITS-1:0] data, int number, result_t result,
                                          int kicks);
    journal_entry_t entry;
    if (!apply_tracked)
      return;
    entry.header = header;
    entry.data = data;
    entry.number = number;
    entry.result = result;
    entry.kicks = kicks;
    apply_journal.push_back(entry);
    if ($realtime <= apply_hold_by)
      add_apply_point();
  endfunction

  // The request rises at the write, or up to six fabric cycles after the
  // last outcome while that handshake returns to idle. An APPLY written
  // during or right after a core reset is judged by predict_apply alone.
  function automatic void start_apply_tracking();
    realtime request_by;
    apply_points.delete();
    apply_journal.delete();
    apply_tracked = core_rst_n === 1'b1 && core_cycle - core_release_cycle > 300 && !seeds_uncertain;
    request_by = $realtime;
    if (apply_outcome_at + 6 * FABRIC_PERIOD > request_by)
      request_by = apply_outcome_at + 6 * FABRIC_PERIOD;
    apply_hold_by = request_by + APPLY_HOLD_CYCLES * core_period();
    if (apply_tracked)
      add_apply_point();
  endfunction

  function automatic void judge_tracked_apply(bit refused);
    int chosen;
    bit any_busy;
    umq_model next;
    applies_judged++;
    chosen = -1;
    any_busy = 1'b0;
    foreach (apply_points[index])
      if (apply_points[index].empty)
        chosen = index;
      else
        any_busy = 1'b1;
    if (refused && !any_busy)
      fail($sformatf("APPLY refused although the log and stash were empty at each of its %0d decision points",
                     apply_points.size()));
    if (!refused && chosen < 0)
      fail($sformatf("APPLY taken although the block held a header at each of its %0d decision points",
                     apply_points.size()));
    if (refused || chosen < 0)
      return;

    // Every point with an empty model gives the same state, as long as
    // the requests between them leave no trace that depends on the seeds.
    next = apply_points[chosen].state;
    void'(next.apply(apply_seed[0], apply_seed[1]));
    for (int index = apply_points[chosen].journal_index; index < apply_journal.size(); index++) begin
      if (apply_journal[index].header) begin
        void'(next.insert(apply_journal[index].data));
        if (next.last_kicks != apply_journal[index].kicks)
          fail("bench: an insert behind the APPLY displaces differently on the new seeds");
      end else begin
        probe_outcome_t outcome;
        outcome = next.probe(apply_journal[index].data[PROBE_BITS-1:0]);
        if (outcome.data != apply_journal[index].result)
          fail($sformatf("bench: probe %0d behind the APPLY resolves differently on the new seeds",
                         apply_journal[index].number));
      end
    end
    model = next;
  endfunction

  // 0: clear, 1: in reset, 2: either, as the fabric may see it at the
  // edge fab_cycle - back.
  function automatic int core_reset_view(int back);
    realtime window_start;
    if (fab_cycle < back + 8)
      return 2;
    window_start = fab_edge_time[(fab_cycle - back - 3) % 64];
    if (fab_cycle - fab_release_cycle < 16)
      return 2;
    if (core_rst_n === 1'b0 && core_assert_time < window_start)
      return 1;
    if (core_rst_n === 1'b1 && core_release_time < window_start)
      return 0;
    return 2;
  endfunction

  function automatic int expected_response(bit write, bit [11:0] addr, bit [2:0] size);
    int core_view;
    if (size != 3'd2 || addr[1:0] != 2'b00 || addr > ID_ADDRESS)
      return RESPONSE_ERROR;
    if (write && (addr == ADDR_STATUS || addr == ID_ADDRESS))
      return RESPONSE_ERROR;
    if (!write)
      return RESPONSE_OKAY;
    if (apply_pending_model)
      return (fab_cycle - apply_done_cycle <= 2) ? RESPONSE_ERROR : RESPONSE_EITHER;
    if (addr == ADDR_CONTROL) begin
      core_view = core_reset_view(0);
      if (core_view == 1)
        return RESPONSE_ERROR;
      if (core_view == 2)
        return RESPONSE_EITHER;
    end
    return RESPONSE_OKAY;
  endfunction

  // Whether the core can take an APPLY written now. It refuses with
  // headers in the log, and takes it with an empty and idle pipeline.
  function automatic void predict_apply();
    apply_may_take = 1'b1;
    apply_may_refuse = 1'b1;
    if (core_rst_n !== 1'b1) begin
      apply_may_take = 1'b0;
      return;
    end
    if (model.live_count > 4) begin
      apply_may_take = 1'b0;
      return;
    end
    if (expected.size() == 0 && hdr_valid !== 1'b1 && probe_valid !== 1'b1 &&
        core_cycle - last_accept_cycle > 20 && core_cycle - core_release_cycle > 270) begin
      if (model.live_count == 0)
        apply_may_refuse = 1'b0;
      else
        apply_may_take = 1'b0;
    end
  endfunction

  function automatic void fab_reset_edge();
    data_phase.active = 1'b0;
    other_data_phase = 1'b0;
    seed_register[0] = SEED0_RESET;
    seed_register[1] = SEED1_RESET;
    if (apply_pending_model && apply_may_take && !core_reset_since_apply)
      seeds_uncertain = 1'b1;
    apply_pending_model = 1'b0;
    apply_must_show_clear = 1'b0;
    refused_model = 1'b0;
    refused_known = 1'b1;
    apply_tracked = 1'b0;
  endfunction

  function automatic void resolve_apply(bit refused);
    apply_pending_model = 1'b0;
    apply_must_show_clear = 1'b0;
    refused_model = refused;
    refused_known = 1'b1;
    apply_outcome_at = $realtime;
    if (apply_tracked) begin
      judge_tracked_apply(refused);
      apply_tracked = 1'b0;
    end else if (!refused) begin
      if (core_reset_since_apply) begin
        // The reset put the reset seeds back, whatever the core did.
      end else if (!model.apply(apply_seed[0], apply_seed[1]))
        fail("APPLY taken while the model holds live headers");
    end
  endfunction

  function automatic void check_status_value(bit [31:0] value, realtime read_time);
    int view;
    int first;
    int last;
    bit lingers;
    bit after_fab_reset;
    realtime window_start;

    if (value[31:20] != '0)
      fail($sformatf("STATUS %h has bits 31:20 set", value));

    // handshake bits
    if (value[17] && value[18])
      fail($sformatf("STATUS %h shows apply_pending and apply_refused together", value));
    if (apply_pending_model) begin
      if (!value[17]) begin
        if (value[18] && !apply_may_refuse)
          fail($sformatf("STATUS %h: APPLY refused, expected it taken", value));
        if (!value[18] && !apply_may_take)
          fail($sformatf("STATUS %h: APPLY shown taken, expected refused", value));
        resolve_apply(value[18]);
      end else if (apply_must_show_clear)
        fail($sformatf("STATUS %h: apply_pending set after a register write was accepted", value));
    end else begin
      if (value[17])
        fail($sformatf("STATUS %h shows apply_pending with no APPLY outstanding", value));
      if (refused_known && value[18] != refused_model)
        fail($sformatf("STATUS %h: apply_refused should be %0d", value, refused_model));
    end

    // core_reset as seen from the fabric
    after_fab_reset = fab_cycle - fab_release_cycle < 16;
    view = core_reset_view(1);
    if (!after_fab_reset) begin
      if (view == 1 && !value[19])
        fail($sformatf("STATUS %h: core_reset clear while the core is in reset", value));
      if (view == 0 && value[19])
        fail($sformatf("STATUS %h: core_reset set while the core is out of reset", value));
    end

    // Fields copied from the core read zero while core_reset is set.
    // Otherwise they equal, all four together, the core's state after one
    // step that may have shown at some edge within the age bound. Steps
    // certain to show before the bound starts are taken as shown, and steps
    // accepted after the read cannot show.
    if (value[19]) begin
      if (value[16:0] != '0)
        fail($sformatf("STATUS %h: core fields not zero while core_reset is set", value));
      return;
    end
    if (after_fab_reset && value[16:0] == '0)
      return;
    window_start = read_time - status_age();
    first = 0;
    for (int index = 1; index < status_steps.size(); index++) begin
      if (status_steps[index].pending || status_steps[index].visible > window_start)
        break;
      first = index;
    end
    last = first;
    for (int index = first; index < status_steps.size(); index++)
      if (status_steps[index].accepted < read_time)
        last = index;
    lingers = span_full_lingers_until >= window_start;
    for (int index = first; index <= last; index++) begin
      core_status_t state;
      state = status_steps[index].value;
      if (state.occupancy == int'(value[9:0]) && state.stash == int'(value[15:11]) && state.overflow == value[16] &&
          (state.span_full == value[10] || (value[10] && lingers)))
        return;
    end
    for (int index = first; index <= last; index++)
      $display("  core state %0d: occupancy %0d span_full %0d stash %0d overflow %0d, accepted %0.3f ns, shows by %s",
               index - first, status_steps[index].value.occupancy, status_steps[index].value.span_full,
               status_steps[index].value.stash, status_steps[index].value.overflow, status_steps[index].accepted,
               status_steps[index].pending ? "its result" : $sformatf("%0.3f ns", status_steps[index].visible));
    fail($sformatf("STATUS %h: occupancy %0d span_full %0d stash %0d overflow %0d matches no core state from %0.3f ns on",
                   value, value[9:0], value[10], value[15:11], value[16], window_start));
  endfunction

  function automatic void complete_data_phase(bit error);
    bit [31:0] read_value;
    read_value = hrdata;
    if (data_phase.response == RESPONSE_OKAY && error)
      fail($sformatf("ERROR for %s of %h, expected OKAY", data_phase.write ? "write" : "read", data_phase.addr));
    if (data_phase.response == RESPONSE_ERROR && !error)
      fail($sformatf("OKAY for %s of %h size %0d, expected ERROR", data_phase.write ? "write" : "read",
                     data_phase.addr, data_phase.size));
    if (!error && !data_phase.write) begin
      if ($isunknown(read_value))
        fail($sformatf("unknown read data %h from %h", read_value, data_phase.addr));
      else if (data_phase.status_read) begin
        if (verbose)
          $display("%0.3f ns: STATUS %h (model occupancy %0d)", $realtime, read_value, model.live_count);
        check_status_value(read_value, $realtime);
        status_reads++;
      end else if (read_value !== data_phase.read_expected)
        fail($sformatf("read of %h returned %h, expected %h", data_phase.addr, read_value, data_phase.read_expected));
    end
    if (!error && data_phase.write) begin
      if (data_phase.response == RESPONSE_EITHER && apply_pending_model)
        apply_must_show_clear = 1'b1;
      case (data_phase.addr)
        ADDR_SEED0: seed_register[0] = hwdata;
        ADDR_SEED1: seed_register[1] = hwdata;
        ADDR_CONTROL:
          if (hwdata[0]) begin
            if (apply_pending_model && apply_may_take && !core_reset_since_apply)
              seeds_uncertain = 1'b1;
            apply_pending_model = 1'b1;
            apply_must_show_clear = 1'b0;
            apply_done_cycle = fab_cycle;
            apply_seed = seed_register;
            refused_model = 1'b0;
            refused_known = 1'b1;
            core_reset_since_apply = 1'b0;
            predict_apply();
            start_apply_tracking();
            if (verbose)
              $display("%0.3f ns: APPLY written, may take %0d, may refuse %0d", $realtime, apply_may_take, apply_may_refuse);
          end
        default: ;
      endcase
    end
    ahb_done_error[data_phase.id] = error;
    ahb_done_data[data_phase.id] = read_value;
    data_phase.active = 1'b0;
  endfunction

  function automatic void check_fab_outputs();
    if ($isunknown({hreadyout, hresp}))
      fail("unknown value on hreadyout or hresp");
    if (!data_phase.active) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("hreadyout %b hresp %b outside a data phase", hreadyout, hresp));
      if (hrdata !== '0)
        fail($sformatf("hrdata %h outside a read data phase", hrdata));
      return;
    end
    if (hreadyout === 1'b0) begin
      if (hresp !== 1'b1)
        fail("wait state without ERROR");
      if (data_phase.error_first)
        fail("ERROR response longer than two cycles");
      if (hrdata !== '0)
        fail($sformatf("hrdata %h during an ERROR response", hrdata));
      data_phase.error_first = 1'b1;
      return;
    end
    if (hresp === 1'b1) begin
      if (!data_phase.error_first)
        fail("ERROR response without its first cycle");
      if (hrdata !== '0)
        fail($sformatf("hrdata %h during an ERROR response", hrdata));
      complete_data_phase(1'b1);
      return;
    end
    if (data_phase.error_first)
      fail("OKAY after the first cycle of an ERROR");
    if (data_phase.write && hrdata !== '0)
      fail($sformatf("hrdata %h in a write data phase", hrdata));
    complete_data_phase(1'b0);
  endfunction

  function automatic void sample_address_phase();
    if (hready !== 1'b1)
      return;
    other_data_phase = hsel !== 1'b1 && htrans[1] === 1'b1;
    if (hsel === 1'b1 && htrans[1] === 1'b1) begin
      data_phase.active = 1'b1;
      data_phase.write = hwrite;
      data_phase.addr = haddr;
      data_phase.size = hsize;
      data_phase.id = ahb_current_valid ? ahb_current.id : 0;
      data_phase.response = expected_response(hwrite, haddr, hsize);
      data_phase.status_read = 1'b0;
      data_phase.error_first = 1'b0;
      address_phase_id = data_phase.id;
      if (!hwrite && data_phase.response == RESPONSE_OKAY) begin
        case (haddr)
          ADDR_SEED0: data_phase.read_expected = seed_register[0];
          ADDR_SEED1: data_phase.read_expected = seed_register[1];
          ADDR_CONTROL: data_phase.read_expected = '0;
          ID_ADDRESS: data_phase.read_expected = ID_VALUE;
          default: data_phase.status_read = 1'b1;
        endcase
      end
    end
  endfunction

  always @(posedge fab_clk) begin : fab_monitor
    fab_cycle++;
    fab_edge_time[fab_cycle % 64] = $realtime;
    hready_sampled = hready === 1'b1;
    if (fab_rst_n !== 1'b1) begin
      if (judge_fab && fab_reset_previous) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("hreadyout %b hresp %b during fabric reset", hreadyout, hresp));
        if (hrdata !== '0)
          fail($sformatf("hrdata %h during fabric reset", hrdata));
      end

      // The slave takes its reset at this edge, so the cycle before it is
      // still judged as a normal data phase.
      if (judge_fab && !fab_reset_previous)
        check_fab_outputs();
      fab_reset_edge();
      judge_fab = 1'b1;
      fab_reset_previous = 1'b1;
    end else begin
      if (fab_reset_previous)
        fab_release_cycle = fab_cycle;
      fab_reset_previous = 1'b0;
      if (judge_fab) begin
        check_fab_outputs();
        sample_address_phase();
      end
    end
    -> fab_sampled;
  end

  // AHB-Lite master, and the driver of fab_rst_n
  always @(fab_sampled) begin : ahb_master
    if (fab_reset_countdown > 0) begin
      fab_reset_countdown--;
      if (fab_reset_countdown == 0)
        fab_reset_request = 8;
    end
    if (fab_reset_request > 0) begin
      bit [31:0] junk_data;
      bit write_data_phase;
      fab_rst_n <= 1'b0;
      fab_reset_request--;
      write_data_phase = hready_sampled && ahb_current_valid && ahb_current.trans[1] &&
                         (ahb_current.write || ahb_current.wdata != '0);
      if (reset_traffic.size() > 0) begin
        // A transfer offered under reset keeps its write data on hwdata
        // in the next cycle, also when that is the first after release.
        hwdata <= write_data_phase ? ahb_current.wdata : random_word();
        ahb_current = reset_traffic.pop_front();
        ahb_current_valid = 1'b1;
        hsel <= ahb_current.select;
        haddr <= ahb_current.addr;
        htrans <= ahb_current.trans;
        hwrite <= ahb_current.write;
        hsize <= ahb_current.size;
      end else begin
        hsel <= fab_junk ? random_word()[0] : 1'b0;
        htrans <= fab_junk ? 2'(random_word()) : TRANS_IDLE;
        haddr <= 12'(random_word()) & 12'h00C;
        hwrite <= random_word()[0];

        // The junk word is drawn in either case, so that the random
        // stream of every other run stays as it was.
        junk_data = random_word();
        hwdata <= write_data_phase ? ahb_current.wdata : junk_data;
        ahb_current_valid = 1'b0;
      end
      ahb_idle_count = 0;
      other_ready <= 1'b1;
    end else begin
      fab_rst_n <= 1'b1;
      if (hready_sampled) begin
        // A read drives junk on hwdata unless its request gives a value.
        if (ahb_current_valid && ahb_current.trans[1] && (ahb_current.write || ahb_current.wdata != '0))
          hwdata <= ahb_current.wdata;
        else
          hwdata <= random_word();
        ahb_current_valid = 1'b0;
        if (ahb_queue.size() > 0 && ahb_idle_count >= ahb_queue[0].idle_before) begin
          ahb_current = ahb_queue.pop_front();
          ahb_current_valid = 1'b1;
          ahb_idle_count = 0;
          if (ahb_current.reset_after >= 0)
            fab_reset_countdown = ahb_current.reset_after + 1;
          hsel <= ahb_current.select;
          haddr <= ahb_current.addr;
          htrans <= ahb_current.trans;
          hwrite <= ahb_current.write;
          hsize <= ahb_current.size;
        end else begin
          ahb_idle_count++;
          hsel <= random_word()[0];
          haddr <= 12'(random_word()) & 12'hFFC;
          htrans <= TRANS_IDLE;
          hwrite <= random_word()[0];
          hsize <= 3'd2;
        end
      end
      other_ready <= other_data_phase ? chance(60) : 1'b1;
    end
  end

  function automatic int queue_transfer(bit write, bit [11:0] addr, bit [31:0] wdata,
                                        bit [2:0] size = 3'd2, bit [1:0] trans = TRANS_NONSEQ,
                                        bit select = 1'b1, int idle_before = 0);
    ahb_request_t request;
    request.write = write;
    request.addr = addr;
    request.size = size;
    request.trans = trans;
    request.select = select;
    request.wdata = wdata;
    request.idle_before = idle_before;
    request.reset_after = -1;
    request.id = ahb_next_id++;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  task automatic wait_transfer(int id, output bit error, output bit [31:0] data);
    int waited;
    waited = 0;
    while (!ahb_done_error.exists(id)) begin
      @(fab_sampled);
      if (++waited > 2000) begin
        fail($sformatf("AHB-Lite transfer %0d never completed", id));
        error = 1'b1;
        data = '0;
        return;
      end
    end
    error = ahb_done_error[id];
    data = ahb_done_data[id];
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] value, output bit error);
    bit [31:0] unused;
    int id;
    id = queue_transfer(1'b1, addr, value);
    wait_transfer(id, error, unused);
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] value, output bit error);
    int id;
    id = queue_transfer(1'b0, addr, '0);
    wait_transfer(id, error, value);
  endtask

  task automatic expect_write(bit [11:0] addr, bit [31:0] value, bit error_expected, string label);
    bit error;
    reg_write(addr, value, error);
    if (error != error_expected)
      fail($sformatf("%s: write of %h to %h got %s", label, value, addr, error ? "ERROR" : "OKAY"));
  endtask

  task automatic read_status(output bit [31:0] value);
    bit error;
    reg_read(ADDR_STATUS, value, error);
    if (error)
      fail("STATUS read got ERROR");
  endtask

  // Polls STATUS until the APPLY outcome is known, returns 1 when refused.
  task automatic wait_apply(output bit refused);
    bit [31:0] value;
    int polls;
    polls = 0;
    refused = 1'b1;
    while (apply_pending_model) begin
      read_status(value);
      if (++polls > 400) begin
        fail("APPLY outcome never returned");
        return;
      end
    end
    refused = refused_model;
  endtask

  task automatic apply_seeds(bit [31:0] seed0, bit [31:0] seed1, bit expect_taken);
    bit refused;
    expect_write(ADDR_SEED0, seed0, 1'b0, "seed write");
    expect_write(ADDR_SEED1, seed1, 1'b0, "seed write");
    expect_write(ADDR_CONTROL, 32'h1, 1'b0, "APPLY");
    wait_apply(refused);
    if (refused == expect_taken)
      fail($sformatf("APPLY of %h %h %s", seed0, seed1, refused ? "refused" : "taken"));
  endtask

  // Reads STATUS after the snapshot has settled and checks every field.
  task automatic check_status_settled(string label, int occupancy = -1, int span_full = -1,
                                      int stash = -1, int overflow = -1);
    bit [31:0] value;
    repeat (450) @(fab_sampled);
    read_status(value);
    if ((occupancy >= 0 && int'(value[9:0]) != occupancy) || (span_full >= 0 && int'(value[10]) != span_full) ||
        (stash >= 0 && int'(value[15:11]) != stash) || (overflow >= 0 && int'(value[16]) != overflow))
      fail($sformatf("%s: STATUS %h, case needs occupancy %0d span_full %0d stash %0d overflow %0d",
                     label, value, occupancy, span_full, stash, overflow));
    if (int'(value[9:0]) != model.live_count || value[10] != model.span_full() ||
        int'(value[15:11]) != model.stash_count() || value[16] != model.overflow)
      fail($sformatf("%s: STATUS %h after settling, model occupancy %0d span_full %0d stash %0d overflow %0d",
                     label, value, model.live_count, model.span_full(), model.stash_count(), model.overflow));
  endtask

  // ---------------------------------------------------------------------
  // resets

  task automatic core_reset_pulse(realtime length = 16ns);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_asserted();
    #10ps;
    if (hdr_ready !== 1'b0 || probe_ready !== 1'b0 || result_valid !== 1'b0)
      fail("ready or valid still high after core_rst_n fell");
    #(length - 10ps);
    core_rst_n = 1'b1;
    core_reset_released();
  endtask

  task automatic fab_reset_pulse(int cycles = 8);
    fab_reset_request = cycles;
    while (fab_reset_request > 0)
      @(fab_sampled);
    @(fab_sampled);
  endtask

  // Waits out the index clear after a core reset.
  task automatic wait_core_ready();
    while (core_rst_n !== 1'b1 || core_cycle - core_release_cycle < 270)
      @(core_sampled);
  endtask

  // ---------------------------------------------------------------------
  // seed check by placement

  key_t reset_group [$];

  // Five keys that share both rows under the seeds in use produce one
  // stash entry, and other seeds almost never do. The groups are spread
  // over every tag bit, so a single seed bit that differs splits them.
  task automatic placement_check(string label, key_t group [$]);
    int stashed;
    foreach (group[index])
      insert_key(group[index]);
    stashed = model.stash_count();
    foreach (group[index])
      probe_exact(group[index]);
    settle();
    if (model.live_count != 0)
      drain_log();
    $display("%s: seeds %h %h in use, %0d stash entries", label, model.seed[0], model.seed[1], stashed);
  endtask

  // ---------------------------------------------------------------------
  // power-on

  // Both resets are asserted right after time zero, with no assumption on
  // the state before, and every input toggles while they are held.
  task automatic power_on();
    #0.1ns;
    core_rst_n = 1'b0;
    core_reset_asserted();
    fab_reset_request = 12;
    fab_junk = 1'b1;
    repeat (20) begin
      @(core_sampled);
      hdr_valid <= random_word()[0];
      hdr_data <= {random_payload(), random_payload()};
      probe_valid <= random_word()[0];
      probe_data <= {random_word()[15:0], random_payload()};
    end
    hdr_valid <= 1'b0;
    probe_valid <= 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_reset_released();
    while (fab_reset_request > 0)
      @(fab_sampled);
    fab_junk = 1'b0;
    @(fab_sampled);
    wait_core_ready();
  endtask

  // ---------------------------------------------------------------------
  // workload

  // Picks the key of the next exact probe: mostly the oldest live header,
  // so the span stays short, sometimes another live one or a miss. With
  // keep_oldest set the oldest header is never picked.
  bit keep_oldest = 1'b0;
  function automatic key_t workload_probe_key();
    int pick;
    pick = random_below(100);
    if (model.live_count == 0 || pick < 8)
      return unique_key(12'h7FF);
    if (pick < 60 && !keep_oldest)
      return model.oldest_key();
    for (int tries = 0; tries < 8; tries++) begin
      int age;
      age = random_below(model.span());
      if (model.live_at_age(age) && !(keep_oldest && model.key_at_age(age) == model.oldest_key()))
        return model.key_at_age(age);
    end
    return keep_oldest ? unique_key(12'h7FF) : model.oldest_key();
  endfunction

  function automatic key_t workload_header_key();
    if (model.live_count > 0 && chance(25)) begin
      int age;
      age = random_below(model.span());
      if (model.live_at_age(age))
        return model.key_at_age(age);
    end
    return placeable_key(12'(random_below(64)));
  endfunction

  // Both ports offered in every cycle until the operation count is reached.
  int wildcard_percent = 0;
  task automatic stream(int operations);
    int start;
    start = headers_accepted + probes_accepted;
    fork
      begin : header_stream
        while (headers_accepted + probes_accepted - start < operations) begin
          hdr_data <= make_header(workload_header_key(), random_payload());
          hdr_valid <= 1'b1;
          do @(core_sampled); while (!hdr_taken);
        end
        hdr_valid <= 1'b0;
      end
      begin : probe_stream
        while (headers_accepted + probes_accepted - start < operations) begin
          key_t key;
          probe_t request;
          key = workload_probe_key();
          if (chance(wildcard_percent))
            request = make_probe(key, chance(50), 1'b1, next_receive_id());
          else
            request = make_probe(key, 1'b0, 1'b0, next_receive_id());
          probe_data <= request;
          probe_valid <= 1'b1;
          do @(core_sampled); while (!probe_taken);
        end
        probe_valid <= 1'b0;
      end
    join
    settle();
  endtask

  // New keys chosen as each header goes, so none of them displaces.
  task automatic fill_unique(int count, int context_base = 1000);
    for (int index = 0; index < count; index++) begin
      hdr_data <= make_header(placeable_key(12'(context_base + index)), random_payload());
      hdr_valid <= 1'b1;
      do @(core_sampled); while (!hdr_taken);
    end
    hdr_valid <= 1'b0;
  endtask

  // Brings the tail to the given slot alignment with an empty log.
  task automatic align_tail(int remainder);
    drain_log();
    while (int'(model.tail[2:0]) != remainder) begin
      insert_key(unique_key(12'hABC));
      drain_log();
    end
  endtask

  // A full log whose only match is its youngest entry.
  task automatic full_log_wildcard(int remainder, bit oldest_entry_too);
    key_t youngest;
    align_tail(remainder);
    fill_unique(LOG_SLOTS - 1);
    youngest = placeable_key(12'hE01);
    insert_key(youngest);
    settle(80);
    probe_wildcard(youngest, 1'b0, 1'b1);
    expect_outcome("full log, youngest match", 1'b1, METHOD_WILDCARD, int'(model.tail - 10'd1));
    settle(40);
    if (oldest_entry_too) begin
      probe_oldest();
      settle(40);
    end
    drain_log();
  endtask

  // R3: a wildcard posted at 100 live entries while headers stream in
  task automatic wildcard_under_stream();
    key_t target;
    longint wildcard_cycle;
    drain_log();
    target = placeable_key(12'hD00);
    insert_key(target);
    fill_unique(99);
    fork
      fill_unique(60, 2000);
      begin
        core_cycles(6);
        probe_wildcard(target, 1'b1, 1'b0);
        wildcard_cycle = last_accept_cycle;
        probe_exact(model.oldest_key());
        if (last_accept_cycle - wildcard_cycle > 100)
          fail($sformatf("exact probe behind a wildcard waited %0d cycles", last_accept_cycle - wildcard_cycle));
      end
    join
    settle();
  endtask

  task automatic run_workload();
    longint first_cycle;
    longint last_cycle;
    int first_count;
    int last_count;
    real cycles_per_op;

    ready_mode = READY_HIGH;
    fill_unique(40);

    // steady stream, throughput window in the middle
    wildcard_percent = 0;
    fork
      stream(4000);
      begin
        while (headers_accepted + probes_accepted < 540) @(core_sampled);
        first_cycle = core_cycle;
        first_count = headers_accepted + probes_accepted;
        while (headers_accepted + probes_accepted < 3540) @(core_sampled);
        last_cycle = core_cycle;
        last_count = headers_accepted + probes_accepted;
      end
    join
    cycles_per_op = real'(last_cycle - first_cycle) / real'(last_count - first_count);

    // mixed traffic with some wildcards and back-pressure
    wildcard_percent = 3;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    stream(3000);
    ready_mode = READY_HIGH;
    wildcard_percent = 0;

    wildcard_under_stream();
    full_log_wildcard(0, 1'b1);
    full_log_wildcard(4, 1'b0);

    $display("FIGURE exact_cycles_per_op %0.2f", cycles_per_op);
    $display("FIGURE exact_latency_cycles %0d", max_exact_latency);
    $display("FIGURE wildcard_latency_cycles %0d", max_wildcard_latency);
    if (exact_latency_count < 1000 || wildcard_latency_count < 2)
      fail($sformatf("too few latency samples: %0d exact, %0d wildcard", exact_latency_count, wildcard_latency_count));
  endtask

  // ---------------------------------------------------------------------
  // directed cases

  task automatic directed_basic();
    key_t key_a;
    key_t key_b;
    key_t key_c;
    header_t a1;
    header_t a2;
    header_t b1;
    bit [19:0] source;
    bit [19:0] twin;
    header_t headers [$];

    // exact hit, chain order, miss
    key_a = make_key(12'h001, 20'h1_2345, 32'h0000_0007);
    key_b = make_key(12'h001, 20'h1_2345, 32'h0000_0008);
    key_c = make_key(12'h001, 20'h1_2346, 32'h0000_0007);
    a1 = make_header(key_a, 64'h1111_2222_3333_4444);
    a2 = make_header(key_a, 64'h5555_6666_7777_8888);
    b1 = make_header(key_b, 64'h9999_AAAA_BBBB_CCCC);
    probe_exact(key_a);
    expect_outcome("exact on an empty log", 1'b0, METHOD_INDEX);
    probe_wildcard(key_a, 1'b1, 1'b1);
    expect_outcome("wildcard on an empty log", 1'b0, METHOD_WILDCARD);
    send_headers('{a1, a2, b1});
    probe_exact(key_a);
    expect_record("oldest of its key first", a1);
    probe_exact(key_c);
    expect_outcome("exact miss", 1'b0, METHOD_INDEX);
    probe_exact(key_a);
    expect_record("second of its key", a2);
    probe_exact(key_a);
    expect_outcome("key used up", 1'b0, METHOD_INDEX);
    probe_exact(key_b);
    expect_record("other tag", b1);
    settle();

    // wildcards and false hits
    source = 20'h3_5A5A;
    twin = source ^ 20'hF_FFFF;
    headers.delete();
    headers.push_back(make_header(make_key(12'h002, twin, 32'd1), random_payload()));
    headers.push_back(make_header(make_key(12'h002, twin, 32'd2), random_payload()));
    headers.push_back(make_header(make_key(12'h002, source, 32'd1), random_payload()));
    headers.push_back(make_header(make_key(12'h002, 20'h0_0001, 32'd1), random_payload()));
    headers.push_back(make_header(make_key(12'h003, source, 32'd1), random_payload()));
    headers.push_back(make_header(make_key(12'h002, source, 32'd2), random_payload()));
    headers.push_back(make_header(make_key(12'h004, 20'h0_0002, 32'hFFFF_FFFF), random_payload()));
    send_headers(headers);
    probe_wildcard(make_key(12'h002, source, 32'd9), 1'b0, 1'b1);
    expect_outcome("any_tag past two false hits", 1'b1, METHOD_WILDCARD, -1, 2);
    probe_wildcard(make_key(12'h002, source, 32'd1), 1'b0, 1'b1);
    expect_outcome("any_tag, next match", 1'b1, METHOD_WILDCARD, -1, 2);
    probe_wildcard(make_key(12'h002, source, 32'd2), 1'b0, 1'b1);
    expect_outcome("any_tag miss counts every false hit", 1'b0, METHOD_WILDCARD, -1, 2);
    probe_wildcard(make_key(12'h002, 20'h7_7777, 32'd2), 1'b1, 1'b0);
    expect_outcome("any_source", 1'b1, METHOD_WILDCARD);
    probe_wildcard(make_key(12'h004, 20'h0_0003, 32'hFFFF_FFFF), 1'b0, 1'b1);
    expect_outcome("any_tag with tag FFFFFFFF only", 1'b0, METHOD_WILDCARD);
    probe_wildcard(make_key(12'h003, 20'h0_0000, 32'h1234_5678), 1'b1, 1'b1);
    expect_outcome("both wildcards, context kept", 1'b1, METHOD_WILDCARD);
    probe_exact(make_key(12'h002, twin, 32'd1));
    expect_outcome("exact has no false hits", 1'b1, METHOD_INDEX);
    settle();

    // S4: the oldest-entry probe takes the oldest header whatever its context
    for (int index = 0; index < 6; index++)
      insert_key(make_key(12'(index * 611), 20'(index * 9001), 32'(index)));
    while (model.live_count > 0) begin
      bit [9:0] oldest_stamp;
      oldest_stamp = model.head;
      probe_oldest();
      expect_outcome("oldest-entry probe", 1'b1, METHOD_WILDCARD, int'(oldest_stamp));
    end
    probe_oldest();
    expect_outcome("oldest-entry probe on an empty log", 1'b0, METHOD_WILDCARD);
    settle();
  endtask

  // Only a probe with both wildcards is an oldest-entry probe. With one of
  // them and a tag field of all ones, the context still has to match.
  task automatic directed_tag_all_ones();
    header_t older;
    header_t younger;
    older = make_header(make_key(12'h0C1, 20'h4_4444, 32'h0000_0001), random_payload());
    younger = make_header(make_key(12'h0C2, 20'h4_4444, 32'h0000_0002), random_payload());
    send_headers('{older, younger});
    probe_wildcard(make_key(12'h0C2, 20'h4_4444, 32'hFFFF_FFFF), 1'b0, 1'b1);
    expect_record("any_tag with a tag of all ones", younger);
    older = make_header(make_key(12'h0C3, 20'h0_0001, 32'hFFFF_FFFF), random_payload());
    younger = make_header(make_key(12'h0C4, 20'h0_0002, 32'hFFFF_FFFF), random_payload());
    send_headers('{older, younger});
    probe_wildcard(make_key(12'h0C4, 20'h0_0003, 32'hFFFF_FFFF), 1'b1, 1'b0);
    expect_record("any_source with a tag of all ones", younger);
    settle();
    drain_log();
  endtask

  // STATUS follows the core once it is quiet, whatever the spacing of the
  // last two changes before it.
  task automatic directed_status_follows();
    bit [31:0] value;
    for (int gap = 0; gap < 24; gap++) begin
      key_t first;
      key_t second;
      first = placeable_key(12'h0B0);
      second = placeable_key(12'h0B1);
      insert_key(first);
      insert_key(second);
      core_cycles(gap);
      if (gap % 2 == 0)
        send_probes('{make_probe(first, 1'b0, 1'b0, next_receive_id()), make_probe(second, 1'b0, 1'b0, next_receive_id())});
      else begin
        probe_exact(first);
        core_cycles(gap);
        probe_exact(second);
      end
      settle(4);
      repeat (100) @(fab_sampled);
      read_status(value);
      if (value[9:0] != 10'(model.live_count))
        fail($sformatf("STATUS %h %0d core cycles after the last change, the log holds %0d headers",
                       value, int'((status_age() + 200ns) / core_period()), model.live_count));
    end
  endtask

  // Four results reserved: probes wait, headers go on.
  task automatic directed_back_pressure();
    key_t keys [$];
    int probes_before;
    int headers_before;
    for (int index = 0; index < 6; index++)
      keys.push_back(placeable_key(12'h050));
    foreach (keys[index])
      insert_key(keys[index]);
    ready_mode = READY_LOW;
    core_cycles(2);
    for (int index = 0; index < 4; index++)
      probe_exact(keys[index]);
    probes_before = probes_accepted;
    headers_before = headers_accepted;
    fork
      probe_exact(keys[4]);
      begin
        for (int index = 0; index < 3; index++)
          insert_key(placeable_key(12'h051));
        core_cycles(60);
        if (probes_accepted != probes_before)
          fail("probe accepted with four results reserved");
        if (headers_accepted != headers_before + 3)
          fail("headers not accepted while result_ready was low");
        ready_mode = READY_HIGH;
      end
    join
    settle();

    // scan results under random back-pressure
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    for (int index = 0; index < 6; index++) begin
      insert_key(make_key(12'h052, 20'(index), 32'(index)));
      probe_wildcard(make_key(12'h052, 20'(index), 32'd0), 1'b0, 1'b1);
      probe_exact(keys[5]);
      insert_key(keys[5]);
    end
    ready_mode = READY_HIGH;
    settle();
    drain_log();
  endtask

  // R1: a scan right behind an exact probe or another scan on one key
  task automatic directed_back_to_back_scans();
    key_t key;
    key_t other;
    header_t x;
    header_t y;
    header_t z;
    key = make_key(12'h0A5, 20'h0_0A5A, 32'h0000_0001);
    other = make_key(12'h0A5, 20'h0_0A5A, 32'h0000_0002);
    for (int round = 0; round < 2; round++) begin
      x = make_header(key, random_payload());
      y = make_header(key, random_payload());
      z = make_header(other, random_payload());
      send_headers('{x, y, z});
      if (round == 0) begin
        send_probes('{make_probe(key, 1'b0, 1'b0, next_receive_id()), make_probe(key, 1'b0, 1'b1, next_receive_id())});
        expect_record("wildcard behind an exact probe", y);
      end else begin
        send_probes('{make_probe(key, 1'b0, 1'b1, next_receive_id()), make_probe(key, 1'b0, 1'b1, next_receive_id())});
        expect_record("wildcard behind a wildcard", y);
      end
      probe_wildcard(key, 1'b0, 1'b1);
      expect_record("third match", z);
      settle();
    end
  endtask

  // R4: one unmatched header holds the span while 511 others pass
  task automatic directed_span_full();
    key_t held;
    key_t late;
    header_t held_header;
    bit [31:0] value;
    drain_log();
    held = placeable_key(12'hF0F);
    held_header = make_header(held, random_payload());
    send_header(held_header);
    for (int index = 0; index < LOG_SLOTS - 1; index++) begin
      key_t key;
      key = placeable_key(12'h0F0);
      insert_key(key);
      probe_exact(key);
    end
    late = placeable_key(12'h0F1);
    fork
      insert_key(late);
      begin
        core_cycles(300);
        if (model.live_count != 1)
          fail("header accepted with the span full");
        check_status_settled("span full", 1, 1, 0, 0);
        probe_oldest();
        expect_record("oldest-entry probe clears the span", held_header);
      end
    join
    settle();
    check_status_settled("span cleared", 1, 0, 0, 0);
    probe_exact(late);
    settle();
  endtask

  // The log is empty right after its last header is taken, while the head
  // pointer may still be walking: an APPLY then is taken.
  task automatic directed_apply_after_hole();
    key_t held;
    held = placeable_key(12'hF0E);
    insert_key(held);
    for (int index = 0; index < 200; index++) begin
      key_t key;
      key = placeable_key(12'h0F2);
      insert_key(key);
      probe_exact(key);
    end
    probe_exact(held);
    settle(24);
    apply_seeds(32'h1357_9BDF, 32'h2468_ACE0, 1'b1);
    placement_check("after a hole", applied_group_for(32'h1357_9BDF, 32'h2468_ACE0));
  endtask

  function automatic key_list_t applied_group_for(bit [31:0] seed0, bit [31:0] seed1);
    key_t group [$];
    find_spread_group(make_key(12'h777, 20'h7_7777, 32'h0), seed0, seed1, 5, group);
    return group;
  endfunction

  // Every slot of the first half is seen by the scan in the first lap after
  // a core reset, and every removed slot of the second half stays removed
  // while the next lap refills the first. Sixteen consecutive slots share
  // one key, and a wildcard probe with another source of the same source
  // hash misses with one false hit for each live header of the group. The
  // header in slot 256 holds the head there during the second lap.
  localparam bit [9:0] CENSUS_HASH = 10'h2A5;

  function automatic key_t census_key(bit [11:0] context_value, bit [9:0] source_high);
    return make_key(context_value, {source_high, source_high ^ CENSUS_HASH}, 32'hCE00_0000 + 32'(context_value));
  endfunction

  task automatic census(string label, bit [11:0] first_context, int groups, int live_each);
    for (int group = 0; group < groups; group++) begin
      probe_wildcard(census_key(first_context + 12'(group), 10'd0), 1'b0, 1'b1);
      expect_outcome(label, 1'b0, METHOD_WILDCARD, -1, live_each);
    end
  endtask

  task automatic directed_log_census();
    header_t headers [$];
    probe_t removals [$];
    key_t anchor;
    core_reset_pulse();
    wait_core_ready();
    anchor = make_key(12'h4FF, 20'h4_FFFF, 32'hCE00_04FF);

    // first lap, slots 0 to 255, then 256 to 511
    for (int slot = 0; slot < LOG_SLOTS; slot++)
      headers.push_back(make_header(slot == 256 ? anchor : census_key(12'h400 + 12'(slot / 16), 10'd1),
                                    random_payload()));
    send_headers(headers[0:255]);
    census("first lap, first half", 12'h400, 16, 16);
    send_headers(headers[256:511]);

    // every header but the anchor removed, then slots 0 to 255 again
    for (int slot = 0; slot < LOG_SLOTS; slot++)
      if (slot != 256)
        removals.push_back(make_probe(headers[slot][63:0], 1'b0, 1'b0, next_receive_id()));
    send_probes(removals);
    headers.delete();
    for (int slot = 0; slot < 256; slot++)
      headers.push_back(make_header(census_key(12'h500 + 12'(slot / 16), 10'd1), random_payload()));
    send_headers(headers);
    census("second lap, removed slots", 12'h410, 16, 0);
    drain_log();
  endtask

  // R2, and S1 with the true match in the wrapped lanes of H's row, on a
  // full span from stamp 0
  task automatic directed_full_span();
    header_t headers [$];
    header_t slot0;
    header_t slot1;
    header_t k1;
    header_t k2;
    header_t k3;
    header_t stamp300;
    bit [19:0] source_q;
    bit [19:0] source_twin;
    key_t key;

    core_reset_pulse();
    wait_core_ready();
    source_q = 20'h1_2345;
    source_twin = source_q ^ 20'hF_FFFF;
    for (int stamp = 0; stamp < LOG_SLOTS; stamp++) begin
      if (stamp == 80)
        key = make_key(12'hFA0, source_twin, 32'h0000_0050);
      else if (stamp == 5)
        key = make_key(12'hFA1, 20'h3_0300 ^ 20'hF_FFFF, 32'h0000_0005);
      else if (stamp == 300)
        key = make_key(12'hFA1, 20'h3_0300, 32'h0000_0001);
      else
        key = make_key(12'(16 + stamp), 20'(20'h2_0000 + stamp), 32'(stamp));
      headers.push_back(make_header(key, random_payload()));
    end
    slot0 = headers[0];
    slot1 = headers[1];
    stamp300 = headers[300];
    send_headers(headers);
    if (model.span() != LOG_SLOTS)
      fail("bench: full span not reached");

    // slot 0 reused at once, the wildcard must not see its old entry
    k1 = make_header(make_key(slot0[11:0], slot0[31:12], 32'hAAAA_0000), random_payload());
    fork
      probe_exact(slot0[63:0]);
      begin
        send_header(k1);
        probe_wildcard(slot0[63:0], 1'b0, 1'b1);
      end
    join
    expect_outcome("slot 0 reused", 1'b1, METHOD_WILDCARD, 512);

    // slot 1 reused by another context, the wildcard misses
    k2 = make_header(make_key(12'hFA0, source_q, 32'hBBBB_0000), random_payload());
    fork
      probe_exact(slot1[63:0]);
      begin
        send_header(k2);
        probe_wildcard(slot1[63:0], 1'b0, 1'b1);
      end
    join
    expect_outcome("slot 1 reused", 1'b0, METHOD_WILDCARD);

    // slot 2 reused, an older live match wins
    k3 = make_header(make_key(12'hFA1, 20'h3_0300, 32'h0000_0002), random_payload());
    fork
      probe_exact(headers[2][63:0]);
      begin
        send_header(k3);
        probe_wildcard(k3[63:0], 1'b0, 1'b1);
      end
    join
    expect_record("older match than the reused slot", stamp300);

    // H = 3, span full, slot 80 fails the confirm, slot 1 matches
    settle(80);
    if (int'(model.head) != 3 || !model.span_full())
      fail($sformatf("bench: head %0d span %0d before the false-hit case", model.head, model.span()));
    probe_wildcard(make_key(12'hFA0, source_q, 32'h0), 1'b0, 1'b1);
    expect_outcome("scan resumes after a false hit", 1'b1, METHOD_WILDCARD, 513, 1);
    expect_record("scan resumes after a false hit", k2);
    settle(80);

    // the false hit in H's own row, the match in its wrapped lanes
    probe_wildcard(k3[63:0], 1'b0, 1'b1);
    expect_outcome("false hit in the head row", 1'b1, METHOD_WILDCARD, 514, 1);
    settle(40);
    drain_log();
  endtask

  // S1: a false hit with the true match later in the same summary row
  task automatic directed_resume_in_row();
    key_t target;
    key_t twin;
    bit [9:0] twin_stamp;
    bit [9:0] target_stamp;
    align_tail(2);
    target = make_key(12'hF5E, 20'h1_5A3C, 32'h0000_0101);
    twin = make_key(12'hF5E, 20'h1_5A3C ^ 20'hF_FFFF, 32'h0000_0202);
    fill_unique(40);
    twin_stamp = model.tail;
    insert_key(twin);
    fill_unique(4);
    target_stamp = model.tail;
    insert_key(target);
    fill_unique(20);
    settle(80);
    if (twin_stamp[8:3] != target_stamp[8:3])
      fail("bench: the false hit and the match are not in one summary row");
    probe_wildcard(target, 1'b0, 1'b1);
    expect_outcome("scan resumes in the same row", 1'b1, METHOD_WILDCARD, int'(target_stamp), 1);
    settle(40);
    drain_log();
  endtask

  // S1: a false hit in the last summary row, the true match after the wrap
  task automatic directed_resume_across_wrap();
    key_t target;
    key_t twin;
    int fillers;
    bit [9:0] target_stamp;
    drain_log();
    fillers = (500 - int'(model.tail[8:0]) + LOG_SLOTS) % LOG_SLOTS;
    if (fillers > 0) begin
      fill_unique(fillers);
      drain_log();
    end
    target = make_key(12'hF5F, 20'h2_A5C3, 32'h0000_7777);
    twin = make_key(12'hF5F, 20'h2_A5C3 ^ 20'hF_FFFF, 32'h0000_7777);
    fill_unique(5);
    insert_key(twin);
    fill_unique(8);
    target_stamp = model.tail;
    insert_key(target);
    settle(80);
    probe_wildcard(target, 1'b0, 1'b1);
    expect_outcome("scan resumes across the wrap", 1'b1, METHOD_WILDCARD, int'(target_stamp), 1);
    settle(40);
    drain_log();
  endtask

  // A full log whose youngest entry lies in H's own row, below H, for H at
  // each lane of the last row. Each round takes the oldest header, which
  // moves H on by one, and refills the slot it leaves as the youngest.
  task automatic directed_wrapped_lanes();
    key_t target;
    int fillers;
    drain_log();
    fillers = (LOG_SLOTS - 8 - int'(model.tail[8:0]) + LOG_SLOTS) % LOG_SLOTS;
    if (fillers > 0) begin
      fill_unique(fillers);
      drain_log();
    end
    fill_unique(LOG_SLOTS - 1);
    for (int lane = 0; lane < 8; lane++) begin
      if (lane > 0) begin
        bit [9:0] oldest;
        oldest = model.head;
        probe_oldest();
        expect_outcome("oldest header of a full log", 1'b1, METHOD_WILDCARD, int'(oldest));
      end
      target = placeable_key(12'hE10 + 12'(lane));
      insert_key(target);
      settle(80);
      if (int'(model.head[2:0]) != lane || !model.span_full())
        fail($sformatf("bench: head %0d, span %0d for lane %0d", model.head, model.span(), lane));
      probe_wildcard(target, 1'b0, 1'b1);
      expect_outcome("youngest below H in its row", 1'b1, METHOD_WILDCARD, int'(model.tail - 10'd1));
      settle(40);
    end
    drain_log();
  endtask

  // No summary entry from before a core reset is seen after it. The log is
  // filled once from stamp 0, so every slot keeps an entry with the stamp
  // that the slot takes again in the first lap after the reset. An
  // oldest-entry probe on the empty log must then miss at every tail slot
  // of that lap.
  task automatic directed_stale_entries();
    core_reset_pulse();
    wait_core_ready();
    fill_unique(LOG_SLOTS, 2000);
    settle();
    core_reset_pulse();
    wait_core_ready();
    for (int slot = 0; slot < LOG_SLOTS; slot++) begin
      key_t key;
      probe_oldest();
      expect_outcome("empty log in the first lap after a core reset", 1'b0, METHOD_WILDCARD);
      key = placeable_key(12'hB05);
      insert_key(key);
      probe_exact(key);
    end
    settle();
  endtask

  // Every stash entry holds a key and then its complement, so each key bit
  // of each entry is seen at 0 and at 1. The complements share their rows
  // under the complemented seeds, because the hash takes the key XOR the
  // seed, and they take the same entries in the same order. Their tags
  // differ in every bit, so the group also breaks up if a seed bit is lost.
  task automatic stash_census_pass(bit [31:0] seed0, bit [31:0] seed1, key_t group [$]);
    drain_log();
    core_cycles(600);
    apply_seeds(seed0, seed1, 1'b1);
    foreach (group[index])
      insert_key(group[index]);
    settle();
    check_status_settled("stash census", group.size(), 0, STASH_ENTRIES, 0);
    foreach (group[index])
      probe_exact(group[index]);
    settle();
  endtask

  task automatic directed_stash_census();
    key_t group [$];
    key_t inverse [$];
    bit [31:0] seed0;
    bit [31:0] seed1;
    seed0 = 32'h3C5A_96E1;
    seed1 = 32'hA5C3_1E78;
    find_spread_group(make_key(12'h6C5, 20'h6_C5C5, 32'h0), seed0, seed1, STASH_ENTRIES + 4, group);
    foreach (group[index])
      inverse.push_back(~group[index]);
    stash_census_pass(seed0, seed1, group);
    stash_census_pass(~seed0, ~seed1, inverse);
  endtask

  // R6 and the overflow cases, with chosen seeds and keys
  task automatic directed_index_limits();
    key_t group [$];
    key_t other;
    key_t absent;
    key_t evicted;
    key_t table_key;
    key_t stash_key;
    bit found_table;
    bit found_stash;
    header_t late;
    header_t headers [$];
    bit [31:0] seed0;
    bit [31:0] seed1;

    drain_log();
    core_cycles(600);
    seed0 = 32'h0BAD_F00D;
    seed1 = 32'h600D_CAFE;
    apply_seeds(seed0, seed1, 1'b1);
    find_row_group(make_key(12'h123, 20'h5_4321, 32'h0), seed0, seed1, STASH_ENTRIES + 5, group);

    // four slots, then a full displacement into the stash with a probe behind it
    other = placeable_key(12'h124);
    insert_key(other);
    for (int index = 0; index < 4; index++)
      insert_key(group[index]);
    insert_key(group[4]);
    probe_exact(other);
    if (model.last_kicks != KICK_LIMIT || !model.last_went_to_stash)
      fail("bench: the fifth key of the group did not reach the stash");
    settle();
    check_status_settled("one stash entry", 5, 0, 1, 0);

    // fill the stash, then overflow
    for (int index = 5; index < STASH_ENTRIES + 4; index++)
      insert_key(group[index]);
    settle();
    check_status_settled("stash full", STASH_ENTRIES + 4, 0, STASH_ENTRIES, 0);
    insert_key(group[STASH_ENTRIES + 4]);
    if (!model.last_set_overflow)
      fail("bench: overflow not reached");
    settle();
    check_status_settled("overflow", STASH_ENTRIES + 5, 0, STASH_ENTRIES, 1);

    found_table = 1'b0;
    found_stash = 1'b0;
    evicted = group[0];
    foreach (group[index]) begin
      if (!model.is_indexed(group[index]))
        evicted = group[index];
      else if (model.in_stash(group[index])) begin
        stash_key = group[index];
        found_stash = 1'b1;
      end else begin
        table_key = group[index];
        found_table = 1'b1;
      end
    end

    if (!found_table || !found_stash)
      fail("bench: no table or no stash key in the group");

    // a second header of each kind of key
    insert_key(evicted);
    insert_key(stash_key);
    insert_key(table_key);
    probe_exact(evicted);
    expect_outcome("key outside the index", 1'b1, METHOD_OVERFLOW);
    probe_exact(stash_key);
    expect_outcome("stash key", 1'b1, METHOD_STASH);
    probe_exact(table_key);
    expect_outcome("table key", 1'b1, METHOD_INDEX);
    settle();

    // S2: an exact miss during overflow, and a header of its key at once
    absent = make_key(12'h125, 20'h0_0125, 32'h0000_0125);
    fork
      probe_exact(absent);
      begin
        @(core_sampled);
        insert_key(absent);
      end
    join
    settle();
    probe_exact(absent);
    expect_outcome("header not indexed during overflow", 1'b1, METHOD_OVERFLOW);
    absent = make_key(12'h126, 20'h0_0126, 32'h0000_0126);
    fork
      probe_exact(absent);
      insert_key(absent);
    join
    settle();
    probe_exact(absent);
    settle();

    // method 3 on a full log, youngest match and a miss
    while (!model.span_full() && model.span() < LOG_SLOTS - 1)
      insert_key(unique_key(12'h200));
    late = make_header(make_key(12'h201, 20'h0_0201, 32'h0000_0201), random_payload());
    if (!model.span_full())
      send_header(late);
    settle(80);
    probe_exact(late[63:0]);
    settle(40);
    probe_exact(make_key(12'h202, 20'h0_0202, 32'h0000_0202));
    expect_outcome("method 3 miss on a full log", 1'b0, METHOD_OVERFLOW);
    settle(40);

    // wildcards pop index and stash keys
    for (int index = 0; index < 6; index++)
      probe_wildcard(group[0], 1'b0, 1'b1);
    settle();
    check_status_settled("after wildcards during overflow");

    drain_log();
    check_status_settled("overflow cleared", 0, 0, 0, 0);
    probe_exact(group[0]);
    expect_outcome("miss after overflow cleared", 1'b0, METHOD_INDEX);
    settle();

    // displacement that ends inside the tables, with a probe behind it
    insert_key(other);
    for (int index = 0; index < 4; index++)
      insert_key(group[index]);
    for (int tries = 0; tries < 2000; tries++) begin
      key_t key;
      key = unique_key(12'h300);
      if (model.row_of(key, 0) == model.row_of(group[0], 0)) begin
        insert_key(key);
        probe_exact(other);
        break;
      end
    end
    settle();
    drain_log();
    core_reset_pulse();
    wait_core_ready();
  endtask

  // Registers, responses and the APPLY handshake
  task automatic directed_registers();
    bit [31:0] value;
    bit error;
    bit refused;
    int ids [$];
    bit [31:0] data;
    bit [11:0] bad_addresses [10];

    bad_addresses = '{12'h001, 12'h002, 12'h003, 12'h006, 12'h00D, 12'h011, 12'h014, 12'h100, 12'h800, 12'hFFC};

    // reset values and write-then-read at once
    reg_read(ADDR_SEED0, value, error);
    reg_read(ADDR_SEED1, value, error);
    ids.delete();
    ids.push_back(queue_transfer(1'b1, ADDR_SEED0, 32'hDEAD_BEEF));
    ids.push_back(queue_transfer(1'b0, ADDR_SEED0, '0));
    ids.push_back(queue_transfer(1'b1, ADDR_SEED1, 32'h0123_4567, 3'd2, TRANS_SEQ));
    ids.push_back(queue_transfer(1'b0, ADDR_SEED1, '0, 3'd2, TRANS_SEQ));
    ids.push_back(queue_transfer(1'b0, ADDR_STATUS, '0));
    foreach (ids[index])
      wait_transfer(ids[index], error, data);

    // ERROR cases, back to back, none changes a register
    ids.delete();
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        ids.push_back(queue_transfer(1'b1, ADDR_SEED0, 32'h1111_0000 + size, 3'(size)));
        ids.push_back(queue_transfer(1'b0, ADDR_SEED1, '0, 3'(size)));
      end
    foreach (bad_addresses[index]) begin
      ids.push_back(queue_transfer(1'b1, bad_addresses[index], 32'h2222_0000));
      ids.push_back(queue_transfer(1'b0, bad_addresses[index], '0));
    end
    ids.push_back(queue_transfer(1'b1, ID_ADDRESS, 32'hFFFF_FFFF));
    ids.push_back(queue_transfer(1'b1, ADDR_STATUS, 32'hFFFF_FFFF));
    ids.push_back(queue_transfer(1'b0, ADDR_SEED0, '0));
    ids.push_back(queue_transfer(1'b0, ADDR_SEED1, '0, 3'd2, TRANS_NONSEQ, 1'b1, 3));
    foreach (ids[index])
      wait_transfer(ids[index], error, data);

    // IDLE and BUSY change nothing, another slave's wait states hold ours
    ids.delete();
    void'(queue_transfer(1'b1, ADDR_SEED0, 32'h3333_3333, 3'd2, TRANS_IDLE));
    void'(queue_transfer(1'b1, ADDR_SEED0, 32'h4444_4444, 3'd2, TRANS_BUSY));
    void'(queue_transfer(1'b1, ADDR_CONTROL, 32'h1, 3'd2, TRANS_BUSY));
    void'(queue_transfer(1'b0, ID_ADDRESS, '0, 3'd2, TRANS_IDLE));
    void'(queue_transfer(1'b0, ID_ADDRESS, '0, 3'd2, TRANS_BUSY));
    void'(queue_transfer(1'b0, ID_ADDRESS, '0, 3'd2, TRANS_NONSEQ, 1'b0));
    for (int index = 0; index < 6; index++) begin
      void'(queue_transfer(1'b1, ADDR_SEED0, 32'h5555_5555, 3'd2, TRANS_NONSEQ, 1'b0));
      ids.push_back(queue_transfer(1'b0, index % 2 ? 12'h014 : ADDR_CONTROL, '0));
      void'(queue_transfer(1'b0, ADDR_SEED0, '0, 3'd2, TRANS_NONSEQ, 1'b0));
      ids.push_back(queue_transfer(1'b0, ADDR_SEED0, '0));
    end
    ids.push_back(queue_transfer(1'b0, ADDR_SEED0, '0));
    foreach (ids[index])
      wait_transfer(ids[index], error, data);

    // CONTROL with bit 0 clear does nothing
    expect_write(ADDR_CONTROL, 32'hFFFF_FFFE, 1'b0, "CONTROL without APPLY");
    read_status(value);
    if (value[17])
      fail("CONTROL write without bit 0 set apply_pending");

    // R10 and R11: APPLY with a non-empty log
    for (int index = 0; index < 8; index++)
      insert_key(placeable_key(12'h0C0));
    settle();
    ids.delete();
    ids.push_back(queue_transfer(1'b1, ADDR_SEED0, 32'hCAFE_0000));
    ids.push_back(queue_transfer(1'b1, ADDR_CONTROL, 32'h1));
    ids.push_back(queue_transfer(1'b1, ADDR_SEED0, 32'hBAD0_0000));
    ids.push_back(queue_transfer(1'b1, ADDR_CONTROL, 32'h1));
    ids.push_back(queue_transfer(1'b1, ADDR_SEED1, 32'hBAD1_0000));
    for (int index = 0; index < 40; index++)
      ids.push_back(queue_transfer(1'b0, ADDR_STATUS, '0, 3'd2, TRANS_SEQ));
    ids.push_back(queue_transfer(1'b0, ADDR_SEED0, '0));
    foreach (ids[index]) begin
      wait_transfer(ids[index], error, data);
      if (index == 2 && !error)
        fail("SEED0 write right after APPLY got OKAY");
      if (index == 3 && !error)
        fail("CONTROL write right after APPLY got OKAY");
    end
    wait_apply(refused);
    if (!refused)
      fail("APPLY with headers in the log was taken");
    drain_log();
    core_cycles(600);

    // APPLY with an empty log, SEED write while pending
    ids.delete();
    ids.push_back(queue_transfer(1'b1, ADDR_SEED0, 32'h0F0F_1234));
    ids.push_back(queue_transfer(1'b1, ADDR_SEED1, 32'hF0F0_5678));
    ids.push_back(queue_transfer(1'b1, ADDR_CONTROL, 32'h1));
    ids.push_back(queue_transfer(1'b1, ADDR_SEED1, 32'hBAD2_0000));
    for (int index = 0; index < 24; index++)
      ids.push_back(queue_transfer(1'b0, ADDR_STATUS, '0));
    foreach (ids[index]) begin
      wait_transfer(ids[index], error, data);
      if (index == 3 && !error)
        fail("SEED1 write right after APPLY got OKAY");
    end
    wait_apply(refused);
    if (refused)
      fail("APPLY with an empty log was refused");
    placement_check("applied seeds", applied_group_for(32'h0F0F_1234, 32'hF0F0_5678));
  endtask

  // STATUS read in every fabric cycle while the occupancy steps up and down
  // at changing spacings, so that each change is seen at many phases of the
  // status handshake. Every read is held to the age bound.
  task automatic status_in_every_cycle();
    key_t keys [$];
    bit reading;
    int reads_before;
    drain_log();
    reads_before = status_reads;
    reading = 1'b1;
    fork
      while (reading) begin
        if (ahb_queue.size() < 2)
          void'(queue_transfer(1'b0, ADDR_STATUS, '0));
        @(fab_sampled);
      end
      begin
        for (int step = 0; step < 160; step++) begin
          if (step % 40 < 20) begin
            keys.push_back(placeable_key(12'h0D3));
            insert_key(keys[keys.size() - 1]);
          end else
            probe_exact(keys.pop_front());
          core_cycles(17 + (step * 7) % 41);
        end
        reading = 1'b0;
      end
    join
    ahb_queue.delete();
    repeat (4) @(fab_sampled);
    settle();
    $display("STATUS in every cycle: %0d reads", status_reads - reads_before);
  endtask

  // ---------------------------------------------------------------------
  // register map: CONTROL reads and the ID register

  // Each transfer is queued with the response it must get, and a read with
  // its data unless the model alone judges it (STATUS).
  typedef struct {
    int id;
    string label;
    bit error;
    bit check_data;
    bit [31:0] data;
    bit got_error;
    bit [31:0] got_data;
  } map_transfer_t;

  map_transfer_t map_transfers [$];
  int map_checked = 0;
  int control_reads = 0;
  int status_in_reset = 0;

  function automatic void map_queue(string label, bit write, bit [11:0] addr, bit [2:0] size, bit [31:0] wdata,
                                    bit error, bit check_data, bit [31:0] data, int idle_before = 0);
    map_transfer_t transfer;
    transfer.id = queue_transfer(write, addr, wdata, size, TRANS_NONSEQ, 1'b1, idle_before);
    transfer.label = label;
    transfer.error = error;
    transfer.check_data = check_data;
    transfer.data = data;
    map_transfers.push_back(transfer);
  endfunction

  function automatic void map_read(string label, bit [11:0] addr, bit [31:0] data, int idle_before = 0);
    map_queue(label, 1'b0, addr, 3'd2, '0, 1'b0, 1'b1, data, idle_before);
  endfunction

  // hwdata carries all ones in the data phase of a CONTROL read, so a read
  // taken for a write would raise APPLY.
  function automatic void map_control_read(string label, int idle_before = 0);
    map_queue(label, 1'b0, ADDR_CONTROL, 3'd2, 32'hFFFF_FFFF, 1'b0, 1'b1, '0, idle_before);
    control_reads++;
  endfunction

  function automatic void map_status(string label);
    map_queue(label, 1'b0, ADDR_STATUS, 3'd2, '0, 1'b0, 1'b0, '0);
  endfunction

  function automatic void map_error(string label, bit write, bit [11:0] addr, bit [2:0] size = 3'd2);
    map_queue(label, write, addr, size, 32'hFFFF_FFFF, 1'b1, 1'b0, '0);
  endfunction

  task automatic map_finish();
    foreach (map_transfers[index]) begin
      wait_transfer(map_transfers[index].id, map_transfers[index].got_error, map_transfers[index].got_data);
      if (map_transfers[index].got_error != map_transfers[index].error)
        fail($sformatf("%s: %s, expected %s", map_transfers[index].label,
                       map_transfers[index].got_error ? "ERROR" : "OKAY", map_transfers[index].error ? "ERROR" : "OKAY"));
      else if (map_transfers[index].check_data && map_transfers[index].got_data !== map_transfers[index].data)
        fail($sformatf("%s: read %h, expected %h", map_transfers[index].label, map_transfers[index].got_data,
                       map_transfers[index].data));
      map_checked++;
    end
  endtask

  // SEED0, SEED1 and STATUS, read once the log and the handshakes are still
  task automatic registers_snapshot(output bit [31:0] values [3]);
    bit error;
    repeat (450) @(fab_sampled);
    reg_read(ADDR_SEED0, values[0], error);
    reg_read(ADDR_SEED1, values[1], error);
    read_status(values[2]);
  endtask

  task automatic registers_unchanged(string label, bit [31:0] saved [3]);
    bit [31:0] current [3];
    registers_snapshot(current);
    if (current != saved)
      fail($sformatf("%s: SEED0 %h SEED1 %h STATUS %h, before %h %h %h", label, current[0], current[1], current[2],
                     saved[0], saved[1], saved[2]));
  endtask

  // CONTROL reads in the data phase of an APPLY and right behind it, with
  // STATUS showing the APPLY pending. Returns whether it was refused.
  task automatic control_reads_during_apply(string label, bit [31:0] seed0, bit [31:0] seed1, output bit refused);
    expect_write(ADDR_SEED0, seed0, 1'b0, "seed write");
    expect_write(ADDR_SEED1, seed1, 1'b0, "seed write");
    map_transfers.delete();
    map_queue("APPLY", 1'b1, ADDR_CONTROL, 3'd2, 32'h1, 1'b0, 1'b0, '0);
    map_control_read({label, ", CONTROL behind APPLY"});
    map_status({label, ", STATUS behind CONTROL"});
    map_control_read({label, ", CONTROL behind STATUS"});
    map_read({label, ", ID behind CONTROL"}, ID_ADDRESS, ID_VALUE);
    map_control_read({label, ", CONTROL behind ID"});
    map_control_read({label, ", CONTROL behind CONTROL"});
    map_read({label, ", SEED0 behind CONTROL"}, ADDR_SEED0, seed0);
    map_status({label, ", STATUS at the end"});
    map_finish();
    if (!map_transfers[2].got_data[17])
      fail($sformatf("%s: STATUS %h two transfers behind the APPLY does not show it pending", label, map_transfers[2].got_data));
    wait_apply(refused);
  endtask

  task automatic directed_register_map();
    bit [31:0] saved [3];
    bit refused;
    bit [2:0] sizes [3];
    int in_reset;
    int after_reset;

    $display("ID expected %h (revision %0d, stash depth %0d)", ID_VALUE, ID_REVISION, STASH_ENTRIES);

    // Idle
    registers_snapshot(saved);
    map_transfers.delete();
    map_control_read("CONTROL idle");
    map_control_read("CONTROL behind CONTROL");
    map_status("STATUS behind CONTROL");
    map_control_read("CONTROL behind STATUS");
    map_read("SEED0 behind CONTROL", ADDR_SEED0, saved[0]);
    map_control_read("CONTROL behind SEED0");
    map_read("SEED1 behind CONTROL", ADDR_SEED1, saved[1]);
    map_finish();
    registers_unchanged("CONTROL reads idle", saved);

    // ID reads
    map_transfers.delete();
    map_read("ID", ID_ADDRESS, ID_VALUE);
    map_read("ID behind ID", ID_ADDRESS, ID_VALUE);
    map_control_read("CONTROL behind ID");
    map_read("ID behind CONTROL", ID_ADDRESS, ID_VALUE);
    map_read("SEED1 behind ID", ADDR_SEED1, saved[1]);
    map_read("ID behind SEED1", ID_ADDRESS, ID_VALUE);
    map_status("STATUS behind ID");
    map_read("ID behind STATUS", ID_ADDRESS, ID_VALUE);
    map_read("SEED0 behind ID", ADDR_SEED0, saved[0]);
    map_finish();

    // ERROR on ID and 0x014, each with a read right behind
    sizes = '{3'd0, 3'd1, 3'd3};
    map_transfers.delete();
    map_error("ID write", 1'b1, ID_ADDRESS);
    map_read("ID behind ID write", ID_ADDRESS, ID_VALUE);
    map_error("ID write", 1'b1, ID_ADDRESS);
    map_read("SEED0 behind ID write", ADDR_SEED0, saved[0]);
    map_error("ID write", 1'b1, ID_ADDRESS);
    map_status("STATUS behind ID write");
    foreach (sizes[index]) begin
      map_error($sformatf("ID read of size %0d", sizes[index]), 1'b0, ID_ADDRESS, sizes[index]);
      map_read($sformatf("ID behind ID read of size %0d", sizes[index]), ID_ADDRESS, ID_VALUE);
      map_error($sformatf("ID write of size %0d", sizes[index]), 1'b1, ID_ADDRESS, sizes[index]);
      map_control_read($sformatf("CONTROL behind ID write of size %0d", sizes[index]));
      map_error($sformatf("ID read of size %0d", sizes[index]), 1'b0, ID_ADDRESS, sizes[index]);
      map_read($sformatf("SEED1 behind ID read of size %0d", sizes[index]), ADDR_SEED1, saved[1]);
    end
    map_error("read of 014", 1'b0, 12'h014);
    map_read("ID behind read of 014", ID_ADDRESS, ID_VALUE);
    map_error("write of 014", 1'b1, 12'h014);
    map_read("ID behind write of 014", ID_ADDRESS, ID_VALUE);
    map_error("read of 014", 1'b0, 12'h014);
    map_control_read("CONTROL behind read of 014");
    map_error("write of 014", 1'b1, 12'h014);
    map_read("SEED0 behind write of 014", ADDR_SEED0, saved[0]);
    map_error("read of 014", 1'b0, 12'h014);
    map_status("STATUS behind read of 014");
    map_finish();
    registers_unchanged("ERROR on ID and 014", saved);

    // APPLY pending, refused with headers in the log
    for (int index = 0; index < 8; index++)
      insert_key(placeable_key(12'h0C2));
    settle();
    control_reads_during_apply("APPLY refused", 32'h6D61_7030, 32'h6D61_7031, refused);
    if (!refused)
      fail("APPLY with headers in the log was taken");

    // Idle again, with apply_refused set
    registers_snapshot(saved);
    if (!saved[2][18])
      fail($sformatf("STATUS %h after a refused APPLY", saved[2]));
    map_transfers.delete();
    map_control_read("CONTROL idle, refused");
    map_status("STATUS behind CONTROL, refused");
    map_control_read("CONTROL behind STATUS, refused");
    map_finish();
    registers_unchanged("CONTROL reads with apply_refused set", saved);
    drain_log();
    core_cycles(600);

    // APPLY pending, taken with an empty log
    control_reads_during_apply("APPLY taken", 32'h6D61_7040, 32'h6D61_7041, refused);
    if (refused)
      fail("APPLY with an empty log was refused");
    placement_check("seeds applied around CONTROL reads", applied_group_for(32'h6D61_7040, 32'h6D61_7041));

    // A CONTROL read in every fabric cycle through a core reset
    registers_snapshot(saved);
    map_transfers.delete();
    fork
      begin
        for (int index = 0; index < 60; index++)
          map_control_read($sformatf("CONTROL read %0d around a core reset", index));
        map_finish();
      end
      begin
        repeat (4) @(fab_sampled);
        core_reset_pulse(40ns);
      end
    join
    wait_core_ready();
    registers_unchanged("CONTROL reads through a core reset", saved);

    // CONTROL, STATUS and ID in turn through another, so that STATUS shows
    // the core in reset and clear again around the CONTROL reads
    map_transfers.delete();
    fork
      begin
        for (int index = 0; index < 20; index++) begin
          map_control_read("CONTROL around a core reset");
          map_status("STATUS behind CONTROL around a core reset");
          map_read("ID behind STATUS around a core reset", ID_ADDRESS, ID_VALUE);
        end
        map_finish();
      end
      begin
        repeat (4) @(fab_sampled);
        core_reset_pulse(40ns);
      end
    join
    in_reset = 0;
    after_reset = 0;
    for (int index = 1; index < map_transfers.size(); index += 3) begin
      if (map_transfers[index].got_data[19])
        in_reset++;
      else if (in_reset > 0)
        after_reset++;
    end
    status_in_reset += in_reset;
    if (in_reset < 5 || after_reset < 4)
      fail($sformatf("bench: %0d STATUS reads showed the core in reset and %0d after it, 5 and 4 needed",
                     in_reset, after_reset));
    wait_core_ready();
    registers_unchanged("CONTROL reads through a second core reset", saved);

    // A CONTROL read in the first, second and third cycle after a fabric reset
    for (int delay = 0; delay < 3; delay++) begin
      fab_reset_request = 8;
      @(fab_sampled);
      map_transfers.delete();
      map_control_read($sformatf("CONTROL %0d cycles after fabric reset", delay), delay);
      map_read("ID behind CONTROL after fabric reset", ID_ADDRESS, ID_VALUE);
      map_control_read("CONTROL behind ID after fabric reset");
      map_read("SEED0 behind CONTROL after fabric reset", ADDR_SEED0, SEED0_RESET);
      map_read("SEED1 after fabric reset", ADDR_SEED1, SEED1_RESET);
      map_status("STATUS after fabric reset");
      map_finish();
      registers_snapshot(saved);
      if (saved[0] != SEED0_RESET || saved[1] != SEED1_RESET || saved[2][18:17] != 2'b00)
        fail($sformatf("after fabric reset and CONTROL reads: SEED0 %h SEED1 %h STATUS %h", saved[0], saved[1],
                       saved[2]));
    end

    $display("register map: %0d transfers checked, %0d CONTROL reads, %0d STATUS reads showed the core in reset",
             map_checked, control_reads, status_in_reset);
  endtask

  // Displacements with both ports offered in every cycle. Eight keys share
  // both rows, so the last four take 16 kicks each and go to the stash. The
  // other keys fill the tables to about 40%, where some inserts displace and
  // end in a table after fewer kicks.
  task automatic directed_displacement_offered();
    key_t group [$];
    header_t headers [$];
    bit headers_done;
    int offered_before;
    int lengths;
    string kick_list;
    drain_log();
    find_row_group(make_key(12'h3A3, 20'h3_A3A3, 32'h0), model.seed[0], model.seed[1], 8, group);
    foreach (group[index])
      headers.push_back(make_header(group[index], random_payload()));
    for (int index = 0; index < 420; index++)
      headers.push_back(make_header(unique_key(12'h3A4), random_payload()));
    offered_before = displacements_offered;
    foreach (kicks_offered[kicks])
      kicks_offered[kicks] = 1'b0;
    headers_done = 1'b0;
    fork
      begin
        send_headers(headers);
        headers_done = 1'b1;
      end
      while (!headers_done) begin
        probe_data <= make_probe(unique_key(12'h3A5), 1'b0, 1'b0, next_receive_id());
        probe_valid <= 1'b1;
        do @(core_sampled); while (!probe_taken);
        probe_valid <= 1'b0;
      end
    join
    lengths = 0;
    kick_list = "";
    foreach (kicks_offered[kicks])
      if (kicks_offered[kicks]) begin
        lengths++;
        kick_list = {kick_list, $sformatf(" %0d", kicks)};
      end
    $display("displacements with both ports offered throughout: %0d, kicks%s", displacements_offered - offered_before,
             kick_list);
    if (displacements_offered - offered_before < 4 || !kicks_offered[KICK_LIMIT] || lengths < 2)
      fail($sformatf("bench: %0d displacements of %0d lengths with both ports offered, 4 of 16 kicks and a shorter one needed",
                     displacements_offered - offered_before, lengths));
    settle();
    drain_log();
  endtask

  // ---------------------------------------------------------------------
  // log rows of two slots

  // In the derivative with one log macro, row r of the macro holds slots 2r
  // and 2r+1. An even record waits in a pair register until the odd record
  // behind it comes, and the row is then written whole. These cases read the
  // records around that register. They are plain traffic for the base.

  // Brings the tail to the given slot with an empty log.
  task automatic tail_to_slot(int slot);
    int fillers;
    drain_log();
    fillers = (slot - int'(model.tail[8:0]) + LOG_SLOTS) % LOG_SLOTS;
    if (fillers > 0) begin
      fill_unique(fillers, 3000);
      drain_log();
    end
  endtask

  // An even record read back while it is held, by an exact probe accepted
  // right behind its header, then by the confirm read of a wildcard scan.
  task automatic directed_held_even_read();
    for (int round = 0; round < 2; round++) begin
      header_t header;
      tail_to_slot(round == 0 ? 74 : 274);
      header = make_header(placeable_key(12'hE30 + 12'(round)), random_payload());
      send_header(header);
      if (round == 0)
        probe_exact(header[63:0]);
      else
        probe_wildcard(header[63:0], 1'b0, 1'b1);
      expect_record(round == 0 ? "held even slot, exact probe" : "held even slot, wildcard probe", header);
      settle();
    end
  endtask

  // T - H = 511 with H in the odd slot of row r, so the next header takes
  // the even slot of the same row while the old odd record is still live.
  // The oldest header and the new tail are read by exact probes in the
  // first round and by wildcard probes in the second.
  task automatic directed_old_odd_half();
    for (int round = 0; round < 2; round++) begin
      header_t oldest;
      header_t youngest;
      bit [9:0] oldest_stamp;
      bit [9:0] youngest_stamp;
      tail_to_slot(round == 0 ? 181 : 321);
      oldest_stamp = model.tail;
      oldest = make_header(placeable_key(12'hE40 + 12'(round)), random_payload());
      send_header(oldest);
      fill_unique(LOG_SLOTS - 2, 3000);
      if (model.span() != LOG_SLOTS - 1)
        fail($sformatf("bench: span %0d before the even tail, 511 needed", model.span()));
      youngest_stamp = model.tail;
      youngest = make_header(placeable_key(12'hE42 + 12'(round)), random_payload());
      send_header(youngest);
      if (!oldest_stamp[0] || youngest_stamp[0] || oldest_stamp[8:1] != youngest_stamp[8:1])
        fail($sformatf("bench: stamps %0d and %0d do not share a row as odd and even", oldest_stamp,
                       youngest_stamp));
      settle(80);
      if (round == 0) begin
        probe_exact(oldest[63:0]);
        expect_record("old odd half beside the even tail, exact probe", oldest);
        probe_exact(youngest[63:0]);
        expect_record("even tail beside the old odd half, exact probe", youngest);
      end else begin
        probe_wildcard(oldest[63:0], 1'b0, 1'b1);
        expect_record("old odd half beside the even tail, wildcard probe", oldest);
        settle(40);
        probe_wildcard(youngest[63:0], 1'b0, 1'b1);
        expect_record("even tail beside the old odd half, wildcard probe", youngest);
      end
      settle(40);
      drain_log();
    end
  endtask

  // Slots 510, 511, 0 and 1, across the wrap of the log. In the first round
  // all four rows are written before the reads, youngest first. In the
  // second, slot 0 is read while it is held and slot 1 after it is written.
  task automatic directed_log_wrap();
    header_t headers [$];
    tail_to_slot(510);
    for (int index = 0; index < 4; index++)
      headers.push_back(make_header(placeable_key(12'hE50 + 12'(index)), random_payload()));
    send_headers(headers);
    for (int index = 3; index >= 0; index--) begin
      probe_exact(headers[index][63:0]);
      expect_record($sformatf("slot %0d across the wrap", (510 + index) % LOG_SLOTS), headers[index]);
    end
    settle();

    tail_to_slot(510);
    headers.delete();
    for (int index = 0; index < 4; index++)
      headers.push_back(make_header(placeable_key(12'hE54 + 12'(index)), random_payload()));
    send_headers(headers[0:2]);
    probe_exact(headers[2][63:0]);
    expect_record("slot 0 held after the wrap", headers[2]);
    probe_wildcard(headers[0][63:0], 1'b0, 1'b1);
    expect_record("slot 510 by a wildcard probe", headers[0]);
    send_header(headers[3]);
    probe_wildcard(headers[1][63:0], 1'b0, 1'b1);
    expect_record("slot 511 by a wildcard probe", headers[1]);
    probe_exact(headers[3][63:0]);
    expect_record("slot 1 after the wrap", headers[3]);
    settle();
  endtask

  // A core reset while an even record is held, in slot 402 and then in slot
  // 0. After the reset its key misses, and the same key is inserted again in
  // slot 0 and in the held slot, where the new record must be returned.
  task automatic directed_reset_with_held_record();
    for (int round = 0; round < 2; round++) begin
      key_t key;
      header_t held;
      header_t fresh;
      int slot;
      slot = round == 0 ? 402 : 0;
      tail_to_slot(slot);
      key = placeable_key(12'hE60 + 12'(round));
      held = make_header(key, random_payload());
      send_header(held);
      core_cycles(3);
      core_reset_pulse();
      wait_core_ready();
      probe_exact(key);
      expect_outcome("key of the held record after a core reset", 1'b0, METHOD_INDEX);
      probe_wildcard(key, 1'b0, 1'b1);
      expect_outcome("key of the held record after a core reset", 1'b0, METHOD_WILDCARD);
      probe_oldest();
      expect_outcome("oldest-entry probe after a core reset with a held record", 1'b0, METHOD_WILDCARD);
      fresh = make_header(key, random_payload());
      send_header(fresh);
      probe_exact(key);
      expect_record("slot 0 after a core reset", fresh);
      if (slot > 0) begin
        fill_unique(slot - 1, 3000);
        fresh = make_header(key, random_payload());
        send_header(fresh);
        probe_wildcard(key, 1'b0, 1'b1);
        expect_record("held slot refilled after a core reset", fresh);
      end
      settle();
      drain_log();
    end
  endtask

  task automatic run_directed();
    directed_basic();
    directed_tag_all_ones();
    directed_displacement_offered();
    directed_status_follows();
    directed_back_pressure();
    directed_back_to_back_scans();
    directed_span_full();
    directed_apply_after_hole();
    directed_full_span();
    directed_log_census();
    directed_resume_in_row();
    directed_resume_across_wrap();
    directed_index_limits();
    full_log_wildcard(6, 1'b1);
    directed_wrapped_lanes();
    directed_stash_census();
    directed_stale_entries();
    directed_held_even_read();
    directed_old_odd_half();
    directed_log_wrap();
    directed_reset_with_held_record();
  endtask

  // ---------------------------------------------------------------------
  // resets

  // Light traffic that keeps both ports and the result queue busy.
  bit background_on = 1'b0;
  task automatic background_traffic();
    while (background_on) begin
      if (model.span() < 400 && chance(50))
        insert_key(chance(70) ? placeable_key(12'(random_below(8))) : workload_header_key());
      else if (chance(85))
        probe_exact(workload_probe_key());
      else
        probe_wildcard(make_key(12'(random_below(8)), 20'h0, 32'h0), 1'b1, 1'b1);
    end
  endtask

  task automatic reset_mid_traffic(bit core, bit fabric);
    bit [31:0] value;
    bit error;
    expect_write(ADDR_SEED0, 32'h7777_0000 + 32'(core) * 2 + 32'(fabric), 1'b0, "seed before reset");
    background_on = 1'b1;
    fork
      background_traffic();
      begin
        core_cycles(300 + random_below(200));
        fork
          if (core) core_reset_pulse();
          if (fabric) fab_reset_pulse();
        join
        core_cycles(400);
        background_on = 1'b0;
      end
    join
    settle();
    reg_read(ADDR_SEED0, value, error);
    read_status(value);
    wait_core_ready();
    drain_log();
  endtask

  // A request offered in the first core cycle after release waits.
  task automatic first_cycle_after_core_reset();
    key_t key;
    longint accepted_at;
    key = make_key(12'h0E1, 20'h0_0E1E, 32'h0000_0E1E);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_asserted();
    #16ns;
    core_rst_n = 1'b1;
    core_reset_released();
    @(core_sampled);
    fork
      begin
        send_header(make_header(key, random_payload()));
        accepted_at = last_accept_cycle - core_release_cycle;
      end
      begin
        core_cycles(2);
        probe_exact(key);
      end
    join
    if (last_stamp != 10'd0)
      fail("first header after a core reset did not get stamp 0");
    if (accepted_at > 264)
      fail($sformatf("header offered at release accepted %0d cycles later", accepted_at));
    settle();
  endtask

  // A header, a probe or both wait through a core reset that starts and
  // ends at any phase of core_clk. The first is taken no later than the
  // first edge 262 cycles after the release.
  task automatic ready_rise_after_core_reset();
    int checks_before;
    checks_before = reset_bound_checks;
    for (int round = 0; round < 12; round++) begin
      int kind;
      kind = round % 3;
      settle();
      #(random_below(core_period_ps) * 1ps);
      core_rst_n = 1'b0;
      core_reset_asserted();
      #(random_below(4 * core_period_ps) * 1ps);
      fork
        if (kind != 1) insert_key(unique_key(12'h0E2));
        if (kind != 0) probe_exact(unique_key(12'h0E3));
        begin
          #(16ns + random_below(4 * core_period_ps) * 1ps);
          core_rst_n = 1'b1;
          core_reset_released();
        end
      join
      settle();
      if (model.live_count > 0)
        drain_log();
    end
    if (reset_bound_checks - checks_before != 12)
      fail($sformatf("bench: %0d of 12 ready rises after a core reset judged", reset_bound_checks - checks_before));
  endtask

  // R8: transfers in the first three cycles after the fabric reset
  task automatic first_cycles_after_fab_reset();
    int ids [$];
    bit error;
    bit [31:0] data;
    for (int delay = 0; delay < 3; delay++) begin
      ids.delete();
      fab_reset_request = 8;
      @(fab_sampled);
      ids.push_back(queue_transfer(1'b1, ADDR_SEED0, 32'hA5A5_0000 + delay, 3'd2, TRANS_NONSEQ, 1'b1, delay));
      ids.push_back(queue_transfer(1'b0, ADDR_SEED0, '0));
      foreach (ids[index]) begin
        wait_transfer(ids[index], error, data);
        if (error)
          fail($sformatf("transfer %0d cycles after fabric reset got ERROR", delay));
      end
      if (data != 32'hA5A5_0000 + delay)
        fail($sformatf("SEED0 write %0d cycles after fabric reset lost", delay));
    end
  endtask

  // R9: APPLY during a core reset, and in the first fabric cycle after it
  task automatic apply_around_core_reset();
    bit error;
    bit refused;
    bit [31:0] data;
    int id;
    expect_write(ADDR_SEED0, 32'h9999_0001, 1'b0, "seed");
    expect_write(ADDR_SEED1, 32'h9999_0002, 1'b0, "seed");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_asserted();
    repeat (5) @(fab_sampled);
    expect_write(ADDR_CONTROL, 32'h1, 1'b1, "APPLY during core reset");
    @(negedge core_clk);
    while ($realtime - core_assert_time < 16ns)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    core_reset_released();
    @(fab_sampled);
    id = queue_transfer(1'b1, ADDR_CONTROL, 32'h1);
    wait_transfer(id, error, data);
    if (!error) begin
      wait_apply(refused);
      $display("APPLY in the first fabric cycle after core reset: OKAY, %s", refused ? "refused" : "taken");
    end else
      $display("APPLY in the first fabric cycle after core reset: ERROR");
    wait_core_ready();
    placement_check("after APPLY around core reset", model.seed[0] == SEED0_RESET ? reset_group : applied_group_for(32'h9999_0001, 32'h9999_0002));
  endtask

  // APPLY written while the core clears its index after a reset. It must be
  // taken, and is decided in the first cycle after the clear.
  task automatic apply_during_index_clear();
    core_reset_pulse();
    while (core_reset_view(0) != 0)
      @(fab_sampled);
    if (core_cycle - core_release_cycle > 200)
      fail("bench: the APPLY after the core reset came too late for the index clear");
    apply_seeds(32'h8E8E_0001, 32'h8E8E_0002, 1'b1);
    wait_core_ready();
    placement_check("after APPLY during the index clear", applied_group_for(32'h8E8E_0001, 32'h8E8E_0002));
  endtask

  // S3, and the fabric reset in each cycle of the APPLY handshake
  task automatic resets_during_apply(bit core, bit log_empty);
    bit error;
    bit refused;
    bit [31:0] data;
    int id;
    for (int offset = 0; offset < 8; offset++) begin
      if (!log_empty)
        for (int index = 0; index < 6; index++)
          insert_key(placeable_key(12'h0D0));
      settle();
      expect_write(ADDR_SEED0, 32'h4242_0000 + offset, 1'b0, "seed");
      expect_write(ADDR_SEED1, 32'h2424_0000 + offset, 1'b0, "seed");
      id = queue_transfer(1'b1, ADDR_CONTROL, 32'h1);
      wait_transfer(id, error, data);
      if (error)
        fail("APPLY got ERROR");
      repeat (offset) @(fab_sampled);
      if (core) begin
        core_reset_pulse();
        wait_apply(refused);
        if (offset == 0 && !refused)
          fail("APPLY taken although the core reset came in its first cycle");
        $display("core reset %0d fabric cycles into APPLY (%s log): %s", offset, log_empty ? "empty" : "busy",
                 refused ? "refused" : "taken");
        wait_core_ready();
        placement_check("reset seeds after core reset", reset_group);
      end else begin
        fab_reset_pulse();
        read_status(data);
        if (data[17] || data[18])
          fail($sformatf("STATUS %h after fabric reset during APPLY", data));
        if (!log_empty)
          drain_log();
        if (seeds_uncertain) begin
          seeds_uncertain = 1'b0;
          core_cycles(600);
          apply_seeds(SEED0_RESET, SEED1_RESET, 1'b1);
        end
        placement_check("seeds after fabric reset", reset_group);
      end
      if (!log_empty && model.live_count > 0)
        drain_log();
    end
  endtask

  // Resets in each fabric cycle of the status handshake, with STATUS read
  // in every cycle around them.
  task automatic resets_during_status(bit core, bit fabric);
    int ids [$];
    bit error;
    bit [31:0] data;
    for (int offset = 0; offset < 8; offset++) begin
      ids.delete();
      for (int index = 0; index < 3; index++)
        insert_key(placeable_key(12'h0D1));
      @(fab_sampled);
      for (int index = 0; index < 30; index++)
        ids.push_back(queue_transfer(1'b0, ADDR_STATUS, '0));
      repeat (offset + 4) @(fab_sampled);
      fork
        if (core) core_reset_pulse();
        if (fabric) fab_reset_pulse();
      join
      ahb_queue.delete();
      repeat (4) @(fab_sampled);
      for (int index = 0; index < 20; index++)
        ids.push_back(queue_transfer(1'b0, ADDR_STATUS, '0));
      wait_transfer(ids[ids.size() - 1], error, data);
      wait_core_ready();
      if (model.live_count > 0)
        drain_log();
    end
  endtask

  // STATUS read in every fabric cycle around a core reset long enough for
  // the state before it to fall out of the age bound. Once core_reset reads
  // clear, the fields must show the empty core and not the copy from before.
  task automatic status_around_long_reset();
    int ids [$];
    bit error;
    bit [31:0] data;
    for (int index = 0; index < 5; index++)
      insert_key(placeable_key(12'h0D2));
    settle();
    check_status_settled("before a long core reset", 5, 0, 0, 0);
    for (int index = 0; index < 90; index++)
      ids.push_back(queue_transfer(1'b0, ADDR_STATUS, '0));
    core_reset_pulse(120ns);
    wait_transfer(ids[ids.size() - 1], error, data);
    wait_core_ready();
  endtask

  // Fabric reset around transfers
  // Each case loads seeds away from their reset values, asserts fab_rst_n at
  // one point of a transfer and serves a set of transfers from the first
  // cycle after release on. The monitor judges every cycle in between.
  int fab_reset_cases = 0;
  int transfers_under_reset = 0;

  function automatic void offer_under_reset(bit write, bit [11:0] addr, bit [2:0] size, bit [31:0] wdata);
    ahb_request_t request;
    request.write = write;
    request.addr = addr;
    request.size = size;
    request.trans = TRANS_NONSEQ;
    request.select = 1'b1;
    request.wdata = wdata;
    request.idle_before = 0;
    request.reset_after = -1;
    request.id = 0;
    reset_traffic.push_back(request);
    transfers_under_reset++;
  endfunction

  // The master asserts fab_rst_n in the given cycle after the address phase.
  function automatic int queue_reset_after(bit write, bit [11:0] addr, bit [2:0] size, bit [31:0] wdata,
                                           int cycles);
    int id;
    id = queue_transfer(write, addr, wdata, size);
    ahb_queue[ahb_queue.size() - 1].reset_after = cycles;
    return id;
  endfunction

  task automatic load_seeds(bit [31:0] seed0, bit [31:0] seed1);
    expect_write(ADDR_SEED0, seed0, 1'b0, "seed before fabric reset");
    expect_write(ADDR_SEED1, seed1, 1'b0, "seed before fabric reset");
  endtask

  // Queued while fab_rst_n is low, so that the ID read is driven in the
  // first cycle after release. STATUS comes right behind it because an
  // APPLY taken from under the reset would carry the reset seeds, which
  // the core already uses, and would show only as apply_pending.
  task automatic serve_after_release(string label);
    wait (fab_rst_n === 1'b0);
    map_transfers.delete();
    map_read({label, ": ID right after release"}, ID_ADDRESS, ID_VALUE);
    map_status({label, ": STATUS after release"});
    map_error({label, ": ID write after release"}, 1'b1, ID_ADDRESS);
    map_error({label, ": halfword SEED0 read after release"}, 1'b0, ADDR_SEED0, 3'd1);
    map_read({label, ": SEED0 after release"}, ADDR_SEED0, SEED0_RESET);
    map_read({label, ": SEED1 after release"}, ADDR_SEED1, SEED1_RESET);
    map_control_read({label, ": CONTROL after release"});
    map_finish();
    if (fab_cycle - fab_release_cycle > 40)
      fail($sformatf("bench: %s served too late after release", label));
    fab_reset_cases++;
  endtask

  task automatic fab_reset_around_transfers();
    ahb_request_t traffic [12];
    int traffic_shift [3] = '{0, 7, 4};
    int id;

    // ERROR and read address phases at the first reset edge
    load_seeds(32'h1234_5678, 32'h9ABC_DEF0);
    offer_under_reset(1'b1, ID_ADDRESS, 3'd2, 32'h0000_00AA);
    fab_reset_request = 8;
    serve_after_release("reset at an ERROR address phase");

    load_seeds(32'h0F0F_1E1E, 32'h2D2D_3C3C);
    offer_under_reset(1'b0, ADDR_SEED0, 3'd2, '0);
    fab_reset_request = 8;
    serve_after_release("reset at a read address phase");

    // first and second ERROR cycle
    for (int cycle = 0; cycle < 2; cycle++) begin
      load_seeds(32'hC001_D00D, 32'h600D_F00D);
      id = queue_reset_after(1'b0, ADDR_SEED0, 3'd0, '0, cycle);
      serve_after_release($sformatf("reset in ERROR cycle %0d", cycle + 1));
      if (cycle == 1 && !(ahb_done_error.exists(id) && ahb_done_error[id]))
        fail("halfword read with the reset in its second ERROR cycle did not end with ERROR");
    end

    // read and write data phases
    load_seeds(32'hA5A5_0001, 32'h5A5A_0002);
    id = queue_reset_after(1'b0, ADDR_SEED0, 3'd2, '0, 0);
    serve_after_release("reset in a SEED0 read data phase");
    if (!ahb_done_error.exists(id) || ahb_done_error[id] || ahb_done_data[id] !== 32'hA5A5_0001)
      fail("SEED0 read with the reset in its data phase did not return its seed");

    load_seeds(32'hA5A5_0001, 32'h5A5A_0002);
    void'(queue_reset_after(1'b1, ADDR_SEED1, 3'd2, 32'h7777_8888, 0));
    serve_after_release("reset in a SEED1 write data phase");

    // A transfer at every reset edge, in three orders. The last one is a
    // SEED0 write, a CONTROL write with APPLY or an ID read, whose data
    // phase would be the first cycle after release.
    traffic = '{
      '{1'b1, ID_ADDRESS, 3'd2, TRANS_NONSEQ, 1'b1, 32'h0000_0001, 0, -1, 0},
      '{1'b0, ADDR_SEED0, 3'd2, TRANS_NONSEQ, 1'b1, 32'd0, 0, -1, 0},
      '{1'b0, ADDR_SEED1, 3'd1, TRANS_NONSEQ, 1'b1, 32'd0, 0, -1, 0},
      '{1'b0, ID_ADDRESS, 3'd2, TRANS_NONSEQ, 1'b1, 32'd0, 0, -1, 0},
      '{1'b1, ADDR_STATUS, 3'd2, TRANS_NONSEQ, 1'b1, 32'hFFFF_FFFF, 0, -1, 0},
      '{1'b0, 12'h002, 3'd2, TRANS_NONSEQ, 1'b1, 32'd0, 0, -1, 0},
      '{1'b1, ADDR_CONTROL, 3'd2, TRANS_NONSEQ, 1'b1, 32'h0000_0001, 0, -1, 0},
      '{1'b0, ADDR_STATUS, 3'd2, TRANS_NONSEQ, 1'b1, 32'd0, 0, -1, 0},
      '{1'b1, 12'h014, 3'd2, TRANS_NONSEQ, 1'b1, 32'h0000_0002, 0, -1, 0},
      '{1'b1, ADDR_SEED1, 3'd2, TRANS_NONSEQ, 1'b1, 32'hBAD0_5EED, 0, -1, 0},
      '{1'b0, ADDR_SEED1, 3'd2, TRANS_NONSEQ, 1'b1, 32'd0, 0, -1, 0},
      '{1'b1, ADDR_SEED0, 3'd2, TRANS_NONSEQ, 1'b1, 32'hDEAD_BEEF, 0, -1, 0}
    };
    foreach (traffic_shift[round]) begin
      load_seeds(32'h3141_5926, 32'h2718_2818);
      for (int index = 0; index < 12; index++) begin
        ahb_request_t request;
        request = traffic[(index + traffic_shift[round]) % 12];
        offer_under_reset(request.write, request.addr, request.size, request.wdata);
      end
      fab_reset_request = 12;
      serve_after_release($sformatf("transfers under reset, order %0d", round + 1));
    end

    if (reset_traffic.size() != 0)
      fail("bench: transfers left over after a fabric reset");
    $display("%0d fabric resets around transfers, %0d transfers offered under reset", fab_reset_cases,
             transfers_under_reset);
  endtask

  task automatic run_resets();
    reset_group.delete();
    find_spread_group(make_key(12'h555, 20'h5_5555, 32'h0), SEED0_RESET, SEED1_RESET, 5, reset_group);
    placement_check("reset seeds after power-on", reset_group);
    first_cycle_after_core_reset();
    ready_rise_after_core_reset();
    first_cycles_after_fab_reset();
    reset_mid_traffic(1'b1, 1'b0);
    reset_mid_traffic(1'b0, 1'b1);
    reset_mid_traffic(1'b1, 1'b1);
    apply_around_core_reset();
    apply_during_index_clear();
    resets_during_apply(1'b1, 1'b1);
    resets_during_apply(1'b1, 1'b0);
    resets_during_apply(1'b0, 1'b1);
    resets_during_apply(1'b0, 1'b0);
    resets_during_status(1'b1, 1'b0);
    resets_during_status(1'b0, 1'b1);
    resets_during_status(1'b1, 1'b1);
    status_around_long_reset();
    fab_reset_around_transfers();
    placement_check("reset seeds at the end", reset_group);
  endtask

  // ---------------------------------------------------------------------
  // APPLY under traffic

  int applies_refused_in_traffic = 0;
  int applies_refused_insert_in_flight = 0;
  int applies_taken_probe_in_flight = 0;
  int applies_taken_scan_in_flight = 0;
  int applies_behind_outcome = 0;

  // Queued at a core edge, a transfer is driven at the next fabric edge,
  // and its data phase ends two fabric cycles later, where the APPLY
  // request rises. Returns once it is driven, with the time of that end.
  task automatic queue_apply(output int id, output realtime request_at);
    @(core_sampled);
    id = queue_transfer(1'b1, ADDR_CONTROL, 32'h1);
    @(fab_sampled);
    request_at = $realtime + 2 * FABRIC_PERIOD;
  endtask

  task automatic wait_address_phase(int id);
    while (address_phase_id != id)
      @(fab_sampled);
  endtask

  // The group of the seeds in use takes one stash entry, the group of the
  // other seeds none, so a core on the wrong seeds gives another method.
  task automatic seed_witness(string label, bit [31:0] other_seed0, bit [31:0] other_seed1);
    placement_check({label, ", group of the seeds in use"}, applied_group_for(model.seed[0], model.seed[1]));
    placement_check({label, ", group of the other seeds"}, applied_group_for(other_seed0, other_seed1));
  endtask

  // One header stays live at the head of the log while both ports stream,
  // so every decision point holds a header.
  task automatic apply_refused_in_traffic(bit [31:0] seed0, bit [31:0] seed1);
    key_t anchor;
    int start;
    int at_outcome;
    drain_log();
    anchor = make_key(12'hA0A, 20'h0_0A0A, 32'h0000_0A0A);
    insert_key(anchor);
    keep_oldest = 1'b1;
    wildcard_percent = 4;
    start = headers_accepted + probes_accepted;
    fork
      stream(500);
      begin
        while (headers_accepted + probes_accepted - start < 150)
          @(core_sampled);
        apply_seeds(seed0, seed1, 1'b0);
        at_outcome = headers_accepted + probes_accepted - start;
      end
    join
    keep_oldest = 1'b0;
    wildcard_percent = 0;
    if (at_outcome > 450)
      fail("bench: the traffic ended before the APPLY outcome");
    else
      applies_refused_in_traffic++;
    drain_log();
    seed_witness("after an APPLY refused in traffic", seed0, seed1);
  endtask

  // A header accepted on an empty log just before the fabric raises the
  // request is still in flight when the core sees it.
  task automatic apply_refused_insert_in_flight(bit [31:0] seed0, bit [31:0] seed1);
    key_t key;
    int id;
    bit error;
    bit refused;
    bit [31:0] data;
    realtime request_at;
    drain_log();
    core_cycles(40);
    expect_write(ADDR_SEED0, seed0, 1'b0, "seed write");
    expect_write(ADDR_SEED1, seed1, 1'b0, "seed write");
    key = placeable_key(12'hA0B);
    queue_apply(id, request_at);
    insert_key(key);
    $display("header accepted %0.2f core cycles before the APPLY request rose", (request_at - last_accept_time) / core_period());
    if (last_accept_time < request_at)
      applies_refused_insert_in_flight++;
    else
      fail("bench: the header was not accepted before the APPLY request rose");
    wait_address_phase(id);
    if ($realtime + FABRIC_PERIOD != request_at)
      fail("bench: the APPLY write was not driven at the fabric edge after it was queued");
    wait_transfer(id, error, data);
    if (error)
      fail("APPLY got ERROR");
    wait_apply(refused);
    if (!refused)
      fail("APPLY taken with an insert in flight");
    probe_exact(key);
    settle();
    seed_witness("after an APPLY refused with an insert in flight", seed0, seed1);
  endtask

  // The probe that removes the last header is accepted just before the
  // fabric raises the request, and misses follow it. Headers are offered
  // only once issue is held, so they all come after the decision. Four keys
  // of the new seeds' group go in before the outcome is known, which fill
  // their rows on either seeds, and the fifth after it.
  task automatic apply_taken_in_traffic(bit scan_last, bit [31:0] seed0, bit [31:0] seed1);
    key_t group [$];
    probe_t drain_probes [$];
    key_t last_key;
    bit [31:0] old_seed [2];
    bit outcome_known;
    bit refused;
    bit error;
    bit [31:0] data;
    int id;
    realtime request_at;
    realtime last_probe_at;

    old_seed = model.seed;
    group = applied_group_for(seed0, seed1);
    drain_log();
    placement_check("before the APPLY", applied_group_for(old_seed[0], old_seed[1]));
    expect_write(ADDR_SEED0, seed0, 1'b0, "seed write");
    expect_write(ADDR_SEED1, seed1, 1'b0, "seed write");

    // both ports busy, then every header but the youngest removed back to back
    wildcard_percent = 4;
    stream(200);
    wildcard_percent = 0;
    if (model.live_count == 0)
      insert_key(placeable_key(12'hA0D));
    for (int age = 0; age < model.span() - 1; age++)
      if (model.live_at_age(age))
        drain_probes.push_back(make_probe(model.key_at_age(age), 1'b0, 1'b0, next_receive_id()));
    last_key = model.key_at_age(model.span() - 1);
    send_probes(drain_probes);

    queue_apply(id, request_at);
    outcome_known = 1'b0;
    fork
      begin
        if (scan_last)
          probe_wildcard(last_key, 1'b0, 1'b1);
        else
          probe_exact(last_key);
        last_probe_at = last_accept_time;
        while (!outcome_known)
          probe_exact(unique_key(12'h7FE));
      end
      begin
        while ($realtime <= request_at + APPLY_HOLD_CYCLES * core_period())
          @(core_sampled);
        for (int index = 0; index < 4; index++)
          insert_key(group[index]);
      end
      begin
        wait_address_phase(id);
        if ($realtime + FABRIC_PERIOD != request_at)
          fail("bench: the APPLY write was not driven at the fabric edge after it was queued");
        wait_transfer(id, error, data);
        if (error)
          fail("APPLY got ERROR");
        wait_apply(refused);
        outcome_known = 1'b1;
      end
    join
    if (refused)
      fail($sformatf("APPLY refused after the last header was removed by %s",
                     scan_last ? string'("a wildcard probe") : string'("an exact probe")));
    $display("last header removed by %s accepted %0.2f core cycles before the APPLY request rose",
             scan_last ? string'("a wildcard probe") : string'("an exact probe"), (request_at - last_probe_at) / core_period());
    if (last_probe_at >= request_at)
      fail("bench: the last probe was not accepted before the APPLY request rose");
    else if (scan_last)
      applies_taken_scan_in_flight++;
    else
      applies_taken_probe_in_flight++;

    // the new seeds from the decision on
    insert_key(group[4]);
    if (model.stash_count() != 1 || model.seed[0] != seed0)
      fail("bench: no key of the new seeds' group is in the stash");
    foreach (group[index])
      if (!model.in_stash(group[index]))
        probe_exact(group[index]);
    foreach (group[index])
      if (model.in_stash(group[index])) begin
        probe_exact(group[index]);
        expect_outcome("stash key of the new seeds", 1'b1, METHOD_STASH);
      end
    settle();
    drain_log();
    placement_check("after the APPLY, group of the old seeds", applied_group_for(old_seed[0], old_seed[1]));
  endtask

  // An APPLY written as soon as the last outcome has returned. The first is
  // taken on an empty log, a header goes in once the core has decided it,
  // and the second, written in the first cycles after the first's outcome,
  // must be refused. CONTROL writes that get ERROR while the first is
  // pending alternate with STATUS reads, which give the bench the first
  // outcome before the accepted write completes. Such a pair takes three
  // fabric cycles, so the offset moves the pairs against the outcome.
  task automatic apply_behind_outcome(bit [31:0] seed0, bit [31:0] seed1, int offset);
    key_t key;
    int id;
    int attempts [$];
    bit error;
    bit refused;
    bit accepted;
    bit [31:0] data;
    realtime request_at;
    drain_log();
    core_cycles(40);
    expect_write(ADDR_SEED0, seed0, 1'b0, "seed write");
    expect_write(ADDR_SEED1, seed1, 1'b0, "seed write");
    key = placeable_key(12'hA0E);
    queue_apply(id, request_at);
    accepted = 1'b0;
    fork
      begin
        while ($realtime <= request_at + APPLY_HOLD_CYCLES * core_period())
          @(core_sampled);
        insert_key(key);
      end
      begin
        wait_transfer(id, error, data);
        if (error)
          fail("APPLY got ERROR");
        repeat (offset % 3) @(fab_sampled);
        while (!accepted) begin
          if (ahb_queue.size() < 2) begin
            void'(queue_transfer(1'b0, ADDR_STATUS, '0));
            attempts.push_back(queue_transfer(1'b1, ADDR_CONTROL, 32'h1));
          end
          @(fab_sampled);
          while (attempts.size() > 0 && ahb_done_error.exists(attempts[0]))
            accepted |= !ahb_done_error[attempts.pop_front()];
        end
        ahb_queue.delete();
        wait_apply(refused);
        if (!refused)
          fail("APPLY written right after an outcome was taken with a header in the log");
      end
    join
    applies_behind_outcome++;
  endtask

  task automatic run_apply();
    for (int offset = 0; offset < 6; offset++)
      apply_behind_outcome(32'h6F6F_0001 + 32'(offset), 32'h6F6F_0002, offset);
    apply_taken_in_traffic(1'b0, 32'h2B2B_0001, 32'h2B2B_0002);
    apply_refused_in_traffic(32'h3C3C_0001, 32'h3C3C_0002);
    apply_refused_insert_in_flight(32'h4D4D_0001, 32'h4D4D_0002);
    apply_taken_in_traffic(1'b1, 32'h5E5E_0001, 32'h5E5E_0002);
    $display("APPLY refused in traffic %0d, refused with an insert in flight %0d, taken with an exact probe in flight %0d, taken with a scan in flight %0d, written behind an outcome %0d",
             applies_refused_in_traffic, applies_refused_insert_in_flight, applies_taken_probe_in_flight,
             applies_taken_scan_in_flight, applies_behind_outcome);
  endtask

  // ---------------------------------------------------------------------
  // random traffic

  key_t pool [$];
  key_t hot_group [$];
  int hot_size = 7;
  int hot_percent = 15;

  // Headers take the keys of the hot group more often than probes do, so
  // the group piles up in the stash.
  function automatic key_t random_pool_key(bit for_header);
    if (hot_group.size() > 0 && chance(for_header ? hot_percent : 5))
      return hot_group[random_below(hot_group.size())];
    return pool[random_below(pool.size())];
  endfunction

  function automatic probe_t random_probe();
    key_t key;
    int kind;
    kind = random_below(100);
    if (model.span_full() || kind < 4 || (model.span() > 400 && chance(30)))
      return make_oldest_entry_probe(next_receive_id());
    if (kind < 50 && model.live_count > 0) begin
      int age;
      age = random_below(model.span());
      key = model.live_at_age(age) ? model.key_at_age(age) : random_pool_key(1'b0);
    end else
      key = random_pool_key(1'b0);
    if (kind < 70)
      return make_probe(key, 1'b0, 1'b0, next_receive_id());
    if (kind < 82)
      return make_probe(key, 1'b0, 1'b1, next_receive_id());
    if (kind < 94)
      return make_probe(key, 1'b1, 1'b0, next_receive_id());
    return make_probe(key, 1'b1, 1'b1, next_receive_id());
  endfunction

  bit traffic_pause = 1'b0;
  int header_density = 50;
  int probe_density = 50;

  task automatic random_headers(longint end_cycle);
    while (core_cycle < end_cycle) begin
      if (!traffic_pause && chance(header_density)) begin
        hdr_data <= make_header(random_pool_key(1'b1), random_payload());
        hdr_valid <= 1'b1;
        do @(core_sampled); while (!hdr_taken);
        hdr_valid <= 1'b0;
      end else begin
        if (!traffic_pause)
          hdr_data <= chance(50) ? '0 : {random_payload(), random_payload()};
        @(core_sampled);
      end
    end
  endtask

  task automatic random_probes(longint end_cycle);
    while (core_cycle < end_cycle) begin
      if (!traffic_pause && chance(probe_density)) begin
        probe_data <= random_probe();
        probe_valid <= 1'b1;
        do @(core_sampled); while (!probe_taken);
        probe_valid <= 1'b0;
      end else begin
        if (!traffic_pause)
          probe_data <= chance(50) ? '0 : {random_word()[15:0], random_payload()};
        @(core_sampled);
      end
    end
  endtask

  task automatic pause_traffic();
    traffic_pause = 1'b1;
    while (hdr_valid === 1'b1 || probe_valid === 1'b1)
      @(core_sampled);
    settle();
  endtask

  task automatic random_fabric(longint end_cycle);
    bit [31:0] value;
    bit error;
    bit refused;
    while (core_cycle < end_cycle) begin
      int pick;
      pick = random_below(100);
      if (pick < 50)
        read_status(value);
      else if (pick < 60)
        reg_read(chance(50) ? ADDR_SEED0 : ADDR_SEED1, value, error);
      else if (pick < 64) begin
        // APPLY with a busy log, refused while traffic goes on
        if (model.live_count > 16) begin
          expect_write(ADDR_SEED0, random_word(), 1'b0, "seed");
          if (model.live_count > 16) begin
            expect_write(ADDR_CONTROL, 32'h1, 1'b0, "APPLY");
            wait_apply(refused);
          end
        end
      end else if (pick < 66) begin
        // APPLY with traffic paused, and a new hot group for the new seeds
        bit [31:0] seed0;
        bit [31:0] seed1;
        pause_traffic();
        if (chance(50)) begin
          while (model.live_count > 0)
            probe_oldest();
          settle();
          core_cycles(600);
        end
        seed0 = random_word();
        seed1 = random_word();
        apply_seeds(seed0, seed1, model.live_count == 0);
        if (model.live_count == 0)
          find_row_group(pool[0], seed0, seed1, hot_size, hot_group);
        traffic_pause = 1'b0;
      end else if (pick < 70) begin
        int id;
        bit [31:0] data;
        bit [11:0] addr;
        bit [31:0] wdata;
        addr = 12'(random_word()) & 12'h01F;
        wdata = random_word();
        if (addr == ADDR_CONTROL)
          wdata[0] = 1'b0;
        id = queue_transfer(random_word()[0], addr, wdata, 3'(random_below(4)));
        wait_transfer(id, error, data);
      end else
        repeat (random_below(40)) @(fab_sampled);
    end
  endtask

  task automatic run_random();
    longint end_cycle;
    bit [19:0] source;
    pool.delete();
    source = 20'(random_word());
    for (int context_index = 0; context_index < 3; context_index++)
      for (int source_index = 0; source_index < 4; source_index++)
        for (int tag = 0; tag < 4; tag++) begin
          bit [19:0] chosen;
          case (source_index)
            0: chosen = source;
            1: chosen = source ^ 20'h0_0401;
            2: chosen = source + 20'h0_1000;
            default: chosen = 20'(context_index * 77 + 5);
          endcase
          pool.push_back(make_key(12'(context_index), chosen, 32'(tag)));
        end
    hot_size = (run_seed % 2 == 1) ? 7 : STASH_ENTRIES + 6;
    hot_percent = (run_seed % 2 == 1) ? 15 : 40;
    if (run_seed % 4 != 0)
      find_row_group(pool[0], SEED0_RESET, SEED1_RESET, hot_size, hot_group);
    for (int phase = 0; phase < 4; phase++) begin
      header_density = 20 + random_below(80);
      probe_density = 20 + random_below(80);
      ready_mode = READY_RANDOM;
      ready_percent = 30 + random_below(71);
      end_cycle = core_cycle + 6000;
      fork
        random_headers(end_cycle);
        random_probes(end_cycle);
        random_fabric(end_cycle);
      join
      if (phase == 2 && run_seed % 3 == 0) begin
        fork
          core_reset_pulse();
          if (run_seed % 2 == 0) fab_reset_pulse();
        join
        wait_core_ready();
        find_row_group(pool[0], SEED0_RESET, SEED1_RESET, hot_size, hot_group);
      end
    end
    ready_mode = READY_HIGH;
    settle();
    while (model.live_count > 0)
      probe_oldest();
    settle();
    check_status_settled("random end", 0, 0, 0, 0);
  endtask

  // ---------------------------------------------------------------------
  // main

  task automatic self_test_hash();
    for (int index = 0; index < 200; index++) begin
      key_t key;
      bit [31:0] seed;
      key = {random_word(), random_word()};
      seed = random_word();
      for (int t = 0; t < 2; t++)
        if (row_hash(key, seed, t[0]) != row_hash_by_bits(key, seed, t[0]))
          fail($sformatf("model: the two forms of the row hash differ for key %h seed %h", key, seed));
    end
  endtask

  initial begin : watchdog
    #1ns;
    #(watchdog_us * 1us);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("status_age=%d", status_age_cycles));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("period_ns=%f", core_period_ns))
      core_period_ps = int'(core_period_ns * 1000.0);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(run_seed) * 64'hD1B5_4A32_D192_ED03);
    void'(random_word());
    seed_register[0] = SEED0_RESET;
    seed_register[1] = SEED1_RESET;
    apply_seed[0] = SEED0_RESET;
    apply_seed[1] = SEED1_RESET;
    data_phase = '{default: '0};
    ahb_current = '{default: '0};
    last_outcome = '{default: '0};
    foreach (fab_edge_time[index])
      fab_edge_time[index] = 0;
    model = new();
    add_status_step(model.status(), 0);
    case (test_name)
      "workload": watchdog_us = 60;
      "random": watchdog_us = 120;
      default: watchdog_us = 200;
    endcase
    $display("test %s seed %0d core period %0d ps, top %s", test_name, run_seed, core_period_ps, `UMQ_NAME(`UMQ_TOP));
    self_test_hash();
    clocks_on = 1'b1;

    power_on();
    case (test_name)
      "workload": run_workload();
      "directed": run_directed();
      "registers": begin
        directed_registers();
        directed_register_map();
        status_in_every_cycle();
      end
      "resets": run_resets();
      "apply": run_apply();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    settle();

    $display("%0d headers, %0d probes, %0d results, %0d STATUS reads checked", headers_accepted, probes_accepted,
             results_checked, status_reads);
    $display("methods %0d %0d %0d %0d, %0d displacements, stash peak %0d, %0d overflows, method 3 latency up to %0d",
             method_count[0], method_count[1], method_count[2], method_count[3], displacements, stash_peak, overflows,
             max_method3_latency);
    $display("%0d displacement cycles checked, %0d of them with both ports offered, %0d displacements offered throughout",
             displacement_cycles_checked, displacement_cycles_offered, displacements_offered);
    $display("%0d ready rises after a core reset judged with a request waiting, latest %0d cycles after release",
             reset_bound_checks, ready_rise_latest);
    $display("%0d APPLY outcomes judged against their decision points", applies_judged);
    $display("%0d scans held to their rows read, %0d probes held behind a displacement to its end", scans_bounded,
             held_probes_bounded);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
