checks-2: the bad-input cases on the spare layouts
==================================================

The floorplan rule check gained seven spare rules with the spare cells
(``runs/spares-1.rst``), and two cases in ``tests/cases`` break a spare
layout for it. The two floorplan cases of checks-1 now take the placement
with its spares, so that the spare rules pass and only the rule of the case
fails. ``make check-cases`` ran on 7c7709f with the layouts of spares-1 and
ended::

  check-cases: 10 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Case
     - Check
     - Bad input
     - FAIL line
   * - spare-cluster-removed
     - check-floorplan
     - the spare DEF without cluster 32 (17 cells and 3 tie nets)
     - ``check-floorplan: FAIL, 2 rules broken`` (spare-clusters: ``cluster
       32 of the record has no cells in the layout``; spare-record:
       ``spare_32_ao221x1_0 is missing from the layout`` and 16 more)
   * - spare-output-connected
     - check-floorplan
     - the spare DEF with the output Y of ``spare_00_invx1_0`` joined to the
       logic net ``_00343_``
     - ``check-floorplan: FAIL, 1 rules broken`` (spare-outputs:
       ``spare_00_invx1_0 Y drives _00343_ with 2 other pins``)
   * - floorplan-macro-turned
     - check-floorplan
     - the spare DEF with u_log0 placed N in place of FN
     - ``check-floorplan: FAIL, 1 rules broken`` (macro-orientation)
   * - floorplan-narrow-pin-moved
     - check-floorplan, narrow settings
     - the narrow spare DEF with scan_out[7] 5 um further east
     - ``check-floorplan: FAIL, 1 rules broken`` (pin-sides)
   * - reset-held-count
     - check-reset
     - ``rtl/umq_result_queue.sv`` without ``held_count <= '0`` in its reset
       branch
     - ``check-reset: FAIL, 609 samples, 10 STATUS reads, 584 failures``
   * - scan-chain-cut
     - check-scan
     - the final netlist with SI of the 1000th scan flop tied to 0
     - ``check-scan: FAIL, chain 3 breaks after 339 flops: 0 scan loads on
       _01704_``
   * - scan-enable-tied
     - check-scan
     - the final netlist with SE of the 1000th scan flop tied to 0
     - ``check-scan: FAIL, 8 chains of 5086 flops, 2594 bits compared, 1
       failing``
   * - utilization-core-widened
     - check-utilization
     - the spare DEF with the die and the east rows 21.762 um longer
     - ``check-utilization: FAIL, 45.4% against 50%, ..., spares 0.3% apart``
   * - slvt-cells-swapped
     - check-slvt
     - the final netlist with every RVT cell made SLVT
     - ``check-slvt: FAIL, 76.9% SLVT (21977 of 28587 cells), at most 35%``
   * - clock-port-register-late
     - check-clock
     - the finished database with the leaf buffer of
       ``u_core.u_results.out_data[0]`` swapped for HB1xp67
     - ``check-clock: FAIL, SS: FAIL, insertion 322.1 ps, skew 72.3 ps, port
       registers 49.6 ps; FF: PASS, ...``

Each spare rule was also seen to fail once on a broken copy outside the
cases, on an earlier build of the same spare layout: a spare resized
(spare-clusters and spare-record), two clusters removed so that a cell lies
33.4 um from the nearest (spare-reach), SETN of a spare flop moved to the
tie-low net and a tie cell wired to another cluster's spare (spare-ties), the
clock pin of a spare clock gate on core_clk and SE of a spare flop not tied
low (spare-isolation), a spare moved into the trunk band, the root box and
the channel of table 0 (spare-places), and a spare moved from its recorded
place (spare-record). Those copies were not kept. On release 1.0's DEFs,
which have no spares, all seven spare rules fail.

In the clock case the slow leaf buffer (a BUFx4 in this tree, a BUFx8 in
checks-1) now breaks the port-register rule at SS alone, with 49.6 ps against
30 ps, while at FF the spread stays at 19.8 ps. The case names that rule, so
it passes.
