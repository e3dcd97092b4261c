// Core engine on core_clk: issue, index, stash, log, scan and result queue.
// Requests are accepted at most once every two cycles and enter the index pipeline, or
// the summary scan when they carry a wildcard or miss the index during overflow. Results
// leave through a four-entry queue in acceptance order. An APPLY holds issue, waits for
// the pipeline to drain and takes the new seeds only while the log and stash are empty.
module umq_core
  import umq_pkg::*;
#(
  parameter int STASH_DEPTH = STASH_DEPTH_DEFAULT
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // header and probe ingress
  input  logic                          hdr_valid,
  output logic                          hdr_ready,
  input  logic [HEADER_BITS-1:0]        hdr_data,
  input  logic                          probe_valid,
  output logic                          probe_ready,
  input  logic [PROBE_BITS-1:0]         probe_data,

  // results
  output logic                          result_valid,
  input  logic                          result_ready,
  output logic [RESULT_BITS-1:0]        result_data,

  // seed update from the register crossing
  input  logic                          apply_start,
  input  logic [31:0]                   apply_seed0,
  input  logic [31:0]                   apply_seed1,
  output logic                          apply_done,
  output logic                          apply_taken,

  // status for the register crossing
  output logic [9:0]                    status_occupancy,
  output logic                          status_span_full,
  output logic [4:0]                    status_stash,
  output logic                          status_overflow,

  // log records, two 256x128
  output logic [1:0]                    log_ce,
  output logic [1:0]                    log_we,
  output logic [1:0][7:0]               log_addr,
  output logic [1:0][127:0]             log_wdata,
  input  logic [1:0][127:0]             log_rdata,

  // index keys, two 256x128
  output logic [1:0]                    key_ce,
  output logic [1:0]                    key_we,
  output logic [1:0][7:0]               key_addr,
  output logic [1:0][127:0]             key_wdata,
  input  logic [1:0][127:0]             key_rdata,

  // chain words, two 256x64
  output logic [1:0]                    chain_ce,
  output logic [1:0]                    chain_we,
  output logic [1:0][7:0]               chain_addr,
  output logic [1:0][63:0]              chain_wdata,
  input  logic [1:0][63:0]              chain_rdata,

  // links, two 256x32
  output logic [1:0]                    link_ce,
  output logic [1:0]                    link_we,
  output logic [1:0][7:0]               link_addr,
  output logic [1:0][31:0]              link_wdata,
  input  logic [1:0][31:0]              link_rdata,

  // summary, two 64x256
  output logic [1:0]                    sum_ce,
  output logic [1:0]                    sum_we,
  output logic [1:0][5:0]               sum_addr,
  output logic [1:0][255:0]             sum_wdata,
  input  logic [1:0][255:0]             sum_rdata
);

  // seeds
  logic [31:0]  seed0;
  logic [31:0]  seed1;
  logic         apply_pending;
  logic         apply_decide;
  logic         idle;

  // issue
  logic         issue_insert;
  logic         issue_exact;
  logic         issue_pop;
  logic         issue_hold;
  logic [127:0] issue_data;
  logic [9:0]   issue_stamp;
  logic [8:0]   issue_pop_slot;
  logic [8:0]   issue_pop_next;
  logic         index_go;
  logic         scan_go;
  logic         alloc;
  logic         ingress_busy;

  // index
  logic         record_write;
  logic [8:0]   record_slot;
  logic [127:0] record_data;
  logic         link_write;
  logic [8:0]   link_slot;
  logic [8:0]   link_next;
  logic         head_read;
  logic [8:0]   head_slot;
  logic         release_slot;
  logic [8:0]   released_slot;
  logic         live_increment;
  logic         live_decrement;
  logic         overflow_set;
  logic         index_result_write;
  logic [159:0] index_result_data;
  logic         scan_request;
  logic [63:0]  scan_key;
  logic [13:0]  scan_receive_id;
  logic         replay_hold;
  logic         probe_hold;
  logic         index_busy;
  logic         clearing;
  logic [4:0]   stash_count;

  // log
  logic [127:0] read_record;
  logic [8:0]   read_next;
  logic [9:0]   tail_stamp;
  logic [9:0]   head_stamp;
  logic [511:0] live;
  logic [9:0]   span;
  logic [9:0]   occupancy;
  logic         overflow;

  // scan
  logic         confirm_read;
  logic [8:0]   confirm_slot;
  logic         scan_result_write;
  logic [159:0] scan_result_data;
  logic         pop_valid;
  logic [63:0]  pop_key;
  logic [8:0]   pop_slot;
  logic [8:0]   pop_next;
  logic         pop_taken;
  logic         scan_busy;

  // results
  logic         result_taken;

  umq_ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_data       (hdr_data),
    .probe_valid    (probe_valid),
    .probe_ready    (probe_ready),
    .probe_data     (probe_data),
    .result_taken   (result_taken),
    .clearing       (clearing),
    .apply_pending  (apply_pending),
    .replay_hold    (replay_hold),
    .probe_hold     (probe_hold),
    .scan_busy      (scan_busy),
    .overflow       (overflow),
    .span           (span),
    .tail_stamp     (tail_stamp),
    .pop_valid      (pop_valid),
    .pop_key        (pop_key),
    .pop_slot       (pop_slot),
    .pop_next       (pop_next),
    .pop_taken      (pop_taken),
    .issue_insert   (issue_insert),
    .issue_exact    (issue_exact),
    .issue_pop      (issue_pop),
    .issue_hold     (issue_hold),
    .issue_data     (issue_data),
    .issue_stamp    (issue_stamp),
    .issue_pop_slot (issue_pop_slot),
    .issue_pop_next (issue_pop_next),
    .index_go       (index_go),
    .scan_go        (scan_go),
    .alloc          (alloc),
    .busy           (ingress_busy)
  );

  umq_index #(.STASH_DEPTH(STASH_DEPTH)) u_index (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .seed0           (seed0),
    .seed1           (seed1),
    .issue_go        (index_go),
    .issue_insert    (issue_insert),
    .issue_exact     (issue_exact),
    .issue_pop       (issue_pop),
    .issue_hold      (issue_hold),
    .issue_data      (issue_data),
    .issue_slot      (issue_stamp[8:0]),
    .issue_pop_slot  (issue_pop_slot),
    .issue_pop_next  (issue_pop_next),
    .overflow        (overflow),
    .head_stamp      (head_stamp),
    .record_write    (record_write),
    .record_slot     (record_slot),
    .record_data     (record_data),
    .link_write      (link_write),
    .link_slot       (link_slot),
    .link_next       (link_next),
    .head_read       (head_read),
    .head_slot       (head_slot),
    .read_record     (read_record),
    .read_next       (read_next),
    .release_slot    (release_slot),
    .released_slot   (released_slot),
    .live_increment  (live_increment),
    .live_decrement  (live_decrement),
    .overflow_set    (overflow_set),
    .result_write    (index_result_write),
    .result_data     (index_result_data),
    .scan_request    (scan_request),
    .scan_key        (scan_key),
    .scan_receive_id (scan_receive_id),
    .replay_hold     (replay_hold),
    .probe_hold      (probe_hold),
    .busy            (index_busy),
    .clearing        (clearing),
    .stash_count     (stash_count),
    .key_ce          (key_ce),
    .key_we          (key_we),
    .key_addr        (key_addr),
    .key_wdata       (key_wdata),
    .key_rdata       (key_rdata),
    .chain_ce        (chain_ce),
    .chain_we        (chain_we),
    .chain_addr      (chain_addr),
    .chain_wdata     (chain_wdata),
    .chain_rdata     (chain_rdata)
  );

  umq_log u_log (
    .clk            (clk),
    .rst_n          (rst_n),
    .alloc          (alloc),
    .release_slot   (release_slot),
    .released_slot  (released_slot),
    .live_increment (live_increment),
    .live_decrement (live_decrement),
    .overflow_set   (overflow_set),
    .record_write   (record_write),
    .record_slot    (record_slot),
    .record_data    (record_data),
    .link_write     (link_write),
    .link_slot      (link_slot),
    .link_next      (link_next),
    .head_read      (head_read),
    .head_slot      (head_slot),
    .confirm_read   (confirm_read),
    .confirm_slot   (confirm_slot),
    .read_record    (read_record),
    .read_next      (read_next),
    .tail_stamp     (tail_stamp),
    .head_stamp     (head_stamp),
    .live           (live),
    .span           (span),
    .occupancy      (occupancy),
    .overflow       (overflow),
    .log_ce         (log_ce),
    .log_we         (log_we),
    .log_addr       (log_addr),
    .log_wdata      (log_wdata),
    .log_rdata      (log_rdata),
    .link_ce        (link_ce),
    .link_we        (link_we),
    .link_addr      (link_addr),
    .link_wdata     (link_wdata),
    .link_rdata     (link_rdata)
  );

  umq_scan u_scan (
    .clk              (clk),
    .rst_n            (rst_n),
    .alloc            (alloc),
    .alloc_stamp      (issue_stamp),
    .alloc_key        (issue_data[63:0]),
    .wildcard_start       (scan_go),
    .wildcard_probe       (issue_data[79:0]),
    .exact_start      (scan_request),
    .exact_key        (scan_key),
    .exact_receive_id (scan_receive_id),
    .span             (span),
    .head_stamp       (head_stamp),
    .live             (live),
    .confirm_read     (confirm_read),
    .confirm_slot     (confirm_slot),
    .read_record      (read_record),
    .read_next        (read_next),
    .result_write     (scan_result_write),
    .result_data      (scan_result_data),
    .pop_valid        (pop_valid),
    .pop_key          (pop_key),
    .pop_slot         (pop_slot),
    .pop_next         (pop_next),
    .pop_taken        (pop_taken),
    .busy             (scan_busy),
    .sum_ce           (sum_ce),
    .sum_we           (sum_we),
    .sum_addr         (sum_addr),
    .sum_wdata        (sum_wdata),
    .sum_rdata        (sum_rdata)
  );

  umq_result_queue u_results (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write        (index_result_write || scan_result_write),
    .write_data   (scan_result_write ? scan_result_data : index_result_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .taken        (result_taken)
  );

  // APPLY, decided once nothing is in flight
  assign idle = !ingress_busy && !index_busy && !scan_busy && !clearing;
  assign apply_decide = apply_pending && idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_pending <= 1'b0;
      apply_done <= 1'b0;
      apply_taken <= 1'b0;
      seed0 <= SEED0_RESET;
      seed1 <= SEED1_RESET;
    end else begin
      apply_pending <= (apply_pending || apply_start) && !apply_decide;
      apply_done <= apply_decide;
      apply_taken <= apply_decide && (occupancy == 10'd0) && (stash_count == 5'd0);
      if (apply_decide && (occupancy == 10'd0) && (stash_count == 5'd0)) begin
        seed0 <= apply_seed0;
        seed1 <= apply_seed1;
      end
    end
  end

  // status, registered so that every field comes from one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_occupancy <= '0;
      status_span_full <= 1'b0;
      status_stash <= '0;
      status_overflow <= 1'b0;
    end else begin
      status_occupancy <= occupancy;
      status_span_full <= span == 10'd512;
      status_stash <= stash_count;
      status_overflow <= overflow;
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(index_result_write && scan_result_write));
      assert (!(scan_request && scan_busy));
    end
  end

endmodule
