checks-3: the project checks on the metal-only change
=====================================================

Metal revision 1 takes 20 spare cells in each revision, 19 gates and one
SDFHx1 flop, and puts the flop into the ``fab_clk`` chain (specification,
section Late changes). The floorplan and scan checks held every spare to its
plan, so on the metal layouts they failed. The 20 spares have inputs off their
ties and loaded outputs, the flop sits on a clock leaf and in chain 7, and
chain 7 is one flop longer than the chain report of the placement. Both
checks now read the record that the metal stage writes with its layout
(``metal.txt``) and hold each spare either to its plan or to that record.

We ran everything below on the working tree after 9bc749d, with the metal
layouts of both revisions as the metal stage last wrote them.

Floorplan rules
---------------

check-floorplan takes the record in ``FLOW_METAL_RECORD``. A spare that the
record takes is held to it by the new rule spare-taken:

- its master and cluster are those of its spare record line, and its place
  is still checked by spare-record,
- every input is on the net of its ``pin`` line, and every input has one,
- its output drives a net,
- a register is on the net of its ``clock`` line, and that net belongs to a
  clock tree,
- a scan flop sits just ahead of the flop of its ``chain`` line in the chain
  that the layout traces,
- no other pin of a taken spare is on a clock tree net.

The ``moved`` lines are checked as well, with each moved pin on its new net.
Every other spare is free and held to the plan by spare-ties, spare-outputs
and spare-isolation, as before. A free spare that is wired like a taken one
(a loaded output, an input off its own cluster's ties, or a place on a scan
chain) also fails the new rule spare-unrecorded. spare-clusters, spare-reach
and spare-record still count and check every spare, taken or free. Under
spare-taken the check prints the count of taken and free spares. When there
is no record (``FLOW_METAL_RECORD=``, as for the spare DEF), every spare is
free. A record line that cannot be read stops the check with an ERROR.

Sign-off checks judge the metal layout of each revision with its own record.
CI's check-floorplan judges the placed database with the same edits (the
``metal_placed`` stage) with the record of that stage.

Scan check
----------

The chain tracer takes the record in ``SCAN_METAL_RECORD``. It finds the flop
that a ``chain`` line names as the next one, checks that the record's flop is
just ahead of it, and expects that chain to be one flop longer than the chain
report. Every other length must still match the report. The shift simulation
takes its lengths from the netlist trace, so it shifts chain 7 through 163
flops, the new one included. The new flop drives the chain from its QN, so
chain 7 now inverts.

.. list-table:: Figures before and after the change (base / narrow)
   :header-rows: 1

   * - Figure
     - Before, finished layout
     - After, metal layout and its record
   * - check-floorplan rules
     - 13
     - 15
   * - taken, free spares and tie cells
     - 0, 462, 99 / 0, 448, 96
     - 20, 442, 99 / 20, 428, 96
   * - free spare inputs tied
     - 1,320 / 1,280
     - 1,260 / 1,220
   * - free spare scan flops off the chains
     - 66 / 64
     - 65 / 63
   * - chain 7
     - 162 flops, not inverting
     - 163 flops, inverting
   * - check-scan
     - 8 chains of 5,086 flops, 2,594 bits compared
     - 8 chains of 5,087 flops, 2,593 bits compared
   * - check-cases
     - 10 passed
     - 11 passed

The flop of the record is ahead of ``u_ahb_regs.seed1[14]`` in the base and
ahead of ``u_apply_fabric.req_seed0[19]`` in the narrower revision.

Checks of both revisions
------------------------

``make checks`` and ``make narrow-checks`` ended::

  check-reset               PASS  609 samples, 10 STATUS reads, 0 failures
  check-scan                PASS  8 chains of 5087 flops, 2593 bits compared, 0 failing
  check-floorplan           PASS  15 rules
  check-utilization         PASS  50.0% against 50%, 1 point either way, core 217.7 x 135.8 um for 50% at 1.6:1, spares 0.3% apart
  check-slvt                PASS  2.3% SLVT (656 of 28587 cells), at most 35%
  check-clock               PASS  SS: PASS, insertion 282.0 ps, skew 32.1 ps, port registers 14.0 ps; FF: PASS, insertion 174.3 ps, skew 20.9 ps, port registers 8.8 ps

  narrow-check-scan         PASS  8 chains of 5087 flops, 2593 bits compared, 0 failing
  narrow-check-floorplan    PASS  15 rules
  narrow-check-utilization  PASS  52.6% against 52.6%, 1 point either way, core 206.9 x 136.1 um for 52.6% at 1.52:1, spares 0.3% apart
  narrow-check-slvt         PASS  2.3% SLVT (674 of 29463 cells), at most 35%
  narrow-check-clock        PASS  SS: PASS, insertion 288.0 ps, skew 56.3 ps, port registers 11.1 ps; FF: PASS, insertion 177.8 ps, skew 32.4 ps, port registers 7.4 ps

CI's check-floorplan passed all 15 rules on the placed database with the
change (20 taken, 442 free).

Bad inputs
----------

The new case spare-taken-unrecorded drops the first taken gate from a copy of
the base record and runs check-floorplan on the real metal DEF with it. The
four floorplan cases on spare DEFs now pass ``FLOW_METAL_RECORD=``, so that
they judge those DEFs with every spare free, as before. ``make check-cases``
ended::

  check-cases: 11 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Case
     - Check
     - Bad input
     - FAIL line
   * - spare-taken-unrecorded
     - check-floorplan
     - the base metal record without the ``taken`` line and the 5 ``pin``
       lines of ``spare_00_ao221x1_0``, on the base metal DEF
     - ``check-floorplan: FAIL, 3 rules broken`` (spare-unrecorded:
       ``spare_00_ao221x1_0 is wired as a taken spare (Y drives
       metal1_any_11_9, A1 on net4890, A2 on net4890, B1 on net4889), but the
       metal record does not take it``, with spare-ties and spare-outputs on
       the same spare)
   * - spare-cluster-removed
     - check-floorplan
     - the spare DEF without cluster 32 (17 cells and 3 tie nets)
     - ``check-floorplan: FAIL, 2 rules broken`` (spare-clusters and
       spare-record)
   * - spare-output-connected
     - check-floorplan
     - the spare DEF with Y of ``spare_00_invx1_0`` joined to ``_00343_``
     - ``check-floorplan: FAIL, 2 rules broken`` (spare-outputs: ``Y drives
       _00343_ with 2 other pins``; spare-unrecorded: ``wired as a taken spare
       (Y drives _00343_), but no metal record is given``)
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
     - the base metal netlist with SI of the 1000th scan flop tied to 0
     - ``check-scan: FAIL, chain 3 breaks after 339 flops: 0 scan loads on
       _01704_``
   * - scan-enable-tied
     - check-scan
     - the base metal netlist with SE of the 1000th scan flop tied to 0
     - ``check-scan: FAIL, 8 chains of 5087 flops, 2593 bits compared, 1
       failing``
   * - utilization-core-widened
     - check-utilization
     - the spare DEF with the die and the east rows 21.762 um longer
     - ``check-utilization: FAIL, 45.4% against 50%, ..., spares 0.3% apart``
   * - slvt-cells-swapped
     - check-slvt
     - the base metal netlist with every RVT cell made SLVT
     - ``check-slvt: FAIL, 76.9% SLVT (21977 of 28587 cells), at most 35%``
   * - clock-port-register-late
     - check-clock
     - the base metal database with the leaf buffer of
       ``u_core.u_results.out_data[0]`` swapped for HB1xp67
     - ``check-clock: FAIL, SS: FAIL, insertion 322.2 ps, skew 72.3 ps, port
       registers 49.6 ps; FF: PASS, ...``

Outside the cases we gave check-scan the base record with the ``chain`` line
naming ``u_ahb_regs.seed1[3]`` in place of ``u_ahb_regs.seed1[14]``, and
without any record. It failed both times::

  check-scan: FAIL, chain 7 has u_ahb_regs.seed1[14]$_SDFFE_PP0P_ ahead of u_ahb_regs.seed1[3]$_SDFFE_PP0P_, the metal record puts spare_01_sdfhx1_0 there
  check-scan: FAIL, chain 7 has 163 flops in the netlist and 162 in the chain report

spare-taken was seen to fail on the base metal DEF with a copy of its record
that had five faults: a pin on the wrong net, the wrong clock leaf, the wrong
next flop, a ``moved`` line with the wrong new net and a ``pin`` line for a
spare that the record does not take. Each gave its own line, for example
``spare_01_sdfhx1_0 CLK is on clknet_leaf_3_fab_clk, recorded on
clknet_leaf_4_fab_clk``. A record with a second ``chain`` line for the flop
failed spare-taken too, and a line that cannot be read stopped the check with
an ERROR. Those copies were not kept.

What was not checked
--------------------

- CI's check-floorplan ran with the ``metal_placed`` stage marked old. Its
  database was written at 08:49, before the placement was redone at 08:58,
  and it was not built again. Its spares still matched the spare record of
  the new placement (spare-record passed).
- The ``REACH_UM`` column is not checked. It gives the distance from a
  taken spare to the farthest cell that it joins. Six taken gates of the base
  and five of the narrower revision join cells farther away than the 30 um
  reach of the plan, up to 50.5 um for ``spare_03_ao221x1_0`` (48.2 um in the
  narrower revision).
- The ``rerouted`` lines are not checked. The routing of those nets is left
  to the sign-off DRC and connectivity checks.
- The shift test runs both clocks in phase at one period, so a taken flop on
  the wrong clock would still shift correctly. The clock net comes from
  spare-taken and the domain of each chain from scan-chains instead.
