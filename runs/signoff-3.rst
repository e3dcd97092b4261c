signoff-2 and signoff-3: sign-off of the frozen design
======================================================

signoff-2 ran on the freeze-1 layout before its tap buffers were renamed.
Every check that reads the final netlist stopped on the same line::

  final.v:100810: ERROR: Cannot add cell `\core_clk_tap0' because a signal
  with the same name was already created

so gatesim, equiv, rtl, structure, crossings, power and ir failed, and
parasitics missed the five tap nets. The tap buffers are now named
``core_clk_tapN_buffer`` (commit efb4d5a); the layout is otherwise the
same, and the flow reproduced the freeze-1 figures exactly.

signoff-3 ran every check on that layout in both modes at SS, TT and FF, on
six cores in about eleven minutes, and ended::

  SIGNOFF PASS umq_filter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It was run with ``--record``, which wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ps)
     - Hold slack (ps)
   * - func
     - SS
     - +46.3
     - +27.9
   * - func
     - TT
     - +221.4
     - +16.6
   * - func
     - FF
     - +282.0
     - +8.0
   * - shift
     - SS
     - +709.9
     - +27.9
   * - shift
     - FF
     - +828.3
     - +8.0

Other figures: register clock skew 28.0 ps and mean latency 261.6 ps (the
check's own figures, registers only), port registers within 13.9 ps of the
mean, clock-pin slew 28.8 ps at TT, no router marker, no DRC violation beyond
the 45,914 stock markers in 16 rules that stock blocks break too, LVS clean,
power 53.6 mW on the workload (46.0 mW of it the macros' estimates) and a
static IR drop of 0.76% (4.8 mV). The bench passed all eight runs on the RTL
and, in gatesim, on the synthesized and final netlists from three random
starts and all ones. Coverage was 100% of lines and branches, and the mutants
check caught 30 of 30 drawn over all modules and 20 of 20 in control logic.

Caveats: the macros have typical-only timing views, derated by 10%, and the
power and IR figures take the specification's macro power estimates, so those
figures are estimates. ASAP7 has no antenna rules and no LVS deck with
devices: LVS traced metal and vias to every pin. DRC ran on 69 of 345 windows
of 10 um, as the sign-off command samples a large die. Hold at FF passes by
8.0 ps, the thinnest margin of the run.

signoff-4 repeated it from a fresh clone of db80fb6 with an empty build
folder: ``make ci`` (seven steps passed), then ``make signoff``, which rebuilt
the layout, ran the whole sign-off and then the project's checks. It ended in
``SIGNOFF PASS umq_filter: 29 passed`` with the record check comparing the
figures against ``runs/signoff.csv`` (18 of 18 within 2%), and every project
check passed with the figures of freeze-1. The layout and every figure were
the same as in signoff-3.
