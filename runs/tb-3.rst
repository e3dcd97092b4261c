tb-3: checks for mutants that survived extra draws
==================================================

The sign-off mutants check draws 30 mutants over all modules and 20 in
control logic, and its default draw has been fully caught since tb-1. Ten
extra draws with ``--seed 2`` to ``--seed 11`` on the bench of tb-2 (folders
``tb2-seed2`` to ``tb2-seed11``) met the bars every time but left 41
distinct survivors, all in logic older than the register-map change: the
scan (10), ingress (8), the reset synchronizers (5), the core's status side
(4), the index (4) and a few single ones.

The bench gained directed checks, each written from the specifications:

- a probe with a tag of all ones but only one wildcard, which must still
  match the context, and keys whose tags differ in every bit, so that a lost
  tag or seed bit splits a group of keys,
- a full log whose youngest entry lies in H's own row below H, for H at each
  lane of the last row,
- no summary entry from before a core reset seen after it, with an
  oldest-entry probe on the empty log at every tail slot of the first lap,
- a stash census in which every entry holds a key and then its complement,
  so each key bit of each entry is seen at 0 and at 1,
- STATUS read in every fabric cycle while the occupancy steps up and down,
  and around a core reset long enough for the old copy to age out,
- an APPLY written while the core clears its index after a reset, and one
  written in the first cycles behind the last outcome,
- scans held to the rows that they read, and probes held behind a
  displacement to its end.

Results
-------

Run tb3-run (``signoff run ... --only bench,coverage,mutants``) on the final
bench::

  PASS  bench        13 of 13 items passed, 53 s
  PASS  coverage     3 of 3 items passed, 72 s
  PASS  mutants      2 of 2 items passed, 139 s

Lines and branches are covered at 100% (711 and 312), and the default draw
is caught 30 of 30 and 20 of 20. The ten extra draws were run again on the
final bench (``tb3-seed2`` to ``tb3-seed11``): every draw met its bars, and
the survivors fell from 41 distinct to 25, 17 of the old ones now caught and
one new one, drawn in place of a mutant that the check set aside.

.. list-table::
   :header-rows: 1

   * - Seed
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - survivors before
     - 4
     - 5
     - 0
     - 2
     - 3
     - 2
     - 8
     - 7
     - 6
     - 5
   * - survivors after
     - 2
     - 2
     - 0
     - 1
     - 0
     - 1
     - 6
     - 4
     - 6
     - 4

Misses
------

The 25 survivors below stand as misses. They were not yet classified into
those that a test can catch, those that change no output, and those that
change only what the specification leaves open.

.. code-block:: none

  "rtl/umq_apply_core.sv:43: '!fabric_in_reset' stuck at 1 in 'req_sync && !waiting && !apply_ack && !fabric_in_reset', in the logic of u_apply_core.begin_apply"
  "rtl/umq_index.sv:396: u_core_reset_sync.rst_n inverted in 'if (!rst_n) begin', in the logic of u_core.u_index.commit_valid"
  "rtl/umq_index.sv:576: u_core.u_index.commit_valid stuck at 0 in 'lookup_valid || decide_valid || commit_valid', in the logic of u_core.u_index.busy"
  "rtl/umq_ingress.sv:125: '!probe_ok' stuck at 1 in '!last_header || !probe_ok', in the logic of u_core.u_ingress.offer_hdr"
  "rtl/umq_ingress.sv:125: '!probe_ok' stuck at 1, in the logic of u_core.u_ingress.offer_hdr"
  "rtl/umq_ingress.sv:125: u_core.u_ingress.probe_ok inverted in '!probe_ok', in the logic of u_core.u_ingress.offer_hdr"
  "rtl/umq_ingress.sv:131: u_core_reset_sync.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_core.u_ingress.hdr_ready_q"
  "rtl/umq_ingress.sv:98: '!(issue_probe && issue_wildcard)' stuck at 1 in 'issue_valid && slot_start && !replay_hold && !(issue_probe && issue_wildcard)', in the logic of u_core.u_ingress.index_go"
  "rtl/umq_scan.sv:321: 'read_record[63:32] == probe_tag' stuck at 1, in the logic of u_core.u_scan.confirmed"
  "rtl/umq_scan.sv:343: 'state == CONFIRM && confirmed' stuck at 1 as the condition of 'if (state == CONFIRM && confirmed) begin', in the logic of u_core.u_scan.pop_key"
  "rtl/umq_status_core.sv:32: '!rst_n || !fab_rst_n' stuck at 0, in the logic of u_status_core.status_ack"
  "rtl/umq_status_core.sv:32: u_fab_reset_core_sync.rst_n stuck at 1 in '!fab_rst_n', in the logic of u_status_core.status_ack"
  "rtl/umq_status_core.sv:37: u_status_core.u_req_sync.data_out stuck at 0 in 'status_ack <= 1'b0;', in the logic of u_status_core.status_ack"
  "rtl/umq_status_core.sv:43: u_status_core.take inverted as the condition of 'snapshot <= {overflow, stash, span_full, occupancy};', in the logic of u_status_core.snapshot"
  "rtl/umq_status_fabric.sv:33: u_status_fabric.status_req inverted in 'status_req <= 1'b1;', in the logic of u_status_fabric.status_req"
  rtl/umq_clock_gate.sv:9: u_core.u_index.u_stash.g_key[0].u_gate.clk inverted at pin CLK of u_core.u_results.g_held[2].u_gate.u_cell
  rtl/umq_index.sv:395: u_core.u_index.commit_valid stuck at 0
  rtl/umq_index.sv:409: u_core.u_index.commit_key_write stuck at 1
  rtl/umq_reset_sync.sv:10: u_core_reset_fab_sync.rst_n is never reset
  rtl/umq_reset_sync.sv:10: u_core_reset_sync.first_stage is never reset
  rtl/umq_reset_sync.sv:10: u_fab_reset_core_sync.first_stage stuck at 1
  rtl/umq_reset_sync.sv:10: u_fab_reset_core_sync.rst_n is never reset
  rtl/umq_reset_sync.sv:10: u_fab_reset_core_sync.rst_n stuck at 1
  rtl/umq_sram_256x128.sv:11: u_core.u_index.u_stash.g_key[0].u_gate.clk inverted at pin clk of u_log1.u_macro
  rtl/umq_sram_256x64.sv:11: u_core.u_index.chain_ce[0] stuck at 1 at pin ce_in of u_chain0.u_macro
