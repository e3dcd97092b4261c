checks-1: every project check on a bad input, and the narrow checks
===================================================================

Until this run only the pin comparison had been seen to fail on a bad input.
``make check-cases`` runs the eight cases in ``tests/cases``. Each copies a
real input of the base or narrow layout into ``build/check-cases/CASE``,
breaks it in one place and runs one check on the copy through the Makefile's
variables. A case passes only when the check exits non-zero, its last verdict
is FAIL and a line of its output matches the rule that the case names, so a
PASS, an ERROR or a FAIL on another rule fails the case. The runner was seen
to fail too: three throw-away cases (the real SLVT netlist unchanged, a
netlist that does not exist, and the turned macro with the wrong rule named)
ended in ``check-cases: 0 passed, 3 failed``.

The run was made on 6c0c910 with the check changes in the working tree, on
the freeze-1 base layout and the narrow-2 layout, and ended::

  check-cases: 8 passed, 0 failed

The cases were run again, with two more for the spare cells, on the layouts
of spares-1 (``runs/checks-2.rst``).

.. list-table::
   :header-rows: 1

   * - Case
     - Check
     - Bad input
     - FAIL line
   * - reset-held-count
     - check-reset
     - a copy of ``rtl/umq_result_queue.sv`` without ``held_count <= '0;`` in
       its reset branch
     - ``check-reset: FAIL, 609 samples, 10 STATUS reads, 584 failures``
   * - scan-chain-cut
     - check-scan
     - the final netlist with the SI pin of one scan flop tied to 0
     - ``check-scan: FAIL, chain 0 breaks after 404 flops: 0 scan loads on
       _01652_``
   * - scan-enable-tied
     - check-scan
     - the final netlist with the SE pin of one scan flop tied to 0, chain
       intact
     - ``check-scan: FAIL, 8 chains of 5086 flops, 2594 bits compared, 1
       failing``
   * - floorplan-macro-turned
     - check-floorplan
     - the placed DEF with u_log0 placed N in place of FN
     - ``check-floorplan: FAIL, 1 rules broken`` (``u_log0 is R0, not MY``)
   * - floorplan-narrow-pin-moved
     - check-floorplan, narrow settings
     - the narrow placed DEF with scan_out[7] 5 um further east
     - ``check-floorplan: FAIL, 1 rules broken`` (``scan_out[7] at x 134.9 is
       east of 60% of the width``)
   * - utilization-core-widened
     - check-utilization
     - the placed DEF with the die and the rows 21.762 um wider
     - ``check-utilization: FAIL, 45.4% against 50%, 1 point either way``
   * - slvt-cells-swapped
     - check-slvt
     - the final netlist with every RVT cell made SLVT
     - ``check-slvt: FAIL, 76.5% SLVT (21132 of 27619 cells), at most 35%``
   * - clock-port-register-late
     - check-clock
     - the finished database with the leaf buffer ahead of
       ``u_core.u_results.out_data[0]`` swapped from BUFx8 to HB1xp67
     - ``check-clock: FAIL, SS: FAIL, insertion 389.3 ps, skew 166.9 ps, port
       registers 93.9 ps; FF: FAIL, ...``

check-scan has two cases because it judges twice: a cut chain stops the
netlist trace before any simulation, while a flop held out of shift keeps the
chain whole and is caught only by the shift, where it drives X into chain 0.

Narrow checks
-------------

``make narrow-signoff`` now runs every project check on the narrower layout
after the sign-off command, then the pin comparison. check-reset simulates
the RTL, which both revisions share, and runs with the base's checks only.
check-scan reads the chain report of the base placement, whose chains the
narrow netlist keeps. The floorplan rules read the narrow settings, so their
utilization rule takes 50% / (1 - 0.05) = 52.6% within 3 points, and the
south 60% and east 5% of the pin rules are those of the base die, since every
pin but the results keeps its base coordinates. check-utilization holds the
narrow placement to the 52.6% that the specification gives (section
Narrower revision), with the base check's point either way. That target is
the frozen netlist's own figure in the narrower core, so the check guards
the outline rather than the placement.

The first run, on the narrow-2 layout::

  narrow-check-scan         PASS  8 chains of 5086 flops, 2594 bits compared, 0 failing
  narrow-check-floorplan    PASS  6 rules
  narrow-check-utilization  PASS  52.6% against 52.6%, 1 point either way, core 206.9 x 136.1 um for 52.6% at 1.52:1
  narrow-check-slvt         PASS  3.9% SLVT (1115 of 28247 cells), at most 35%
  narrow-check-clock        PASS  SS: PASS, insertion 286.6 ps, skew 61.3 ps, port registers 13.3 ps; FF: PASS, insertion 176.8 ps, skew 31.7 ps, port registers 8.9 ps
  check-narrow-pins: PASS, 319 pins in place, 162 result pins moved 10908 dbu west with their order and pitch

Under the old pin rule the narrow layout failed pin-sides, since
scan_in[7], scan_out[6] and scan_out[7] lie east of 60% of the narrower die
at their base positions. Those pins keep their base coordinates by design,
so the rule now measures them against the base die.

Not covered: ``make check-cases`` is not part of CI, and it uses the layouts
in the build folder as they stand. If the base is rebuilt and the narrow
layout is not, the narrow check-scan fails on chain lengths rather than
passing.
