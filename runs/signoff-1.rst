signoff-1: the first whole sign-off run
=======================================

The sign-off command ran every check in both modes at SS, TT and FF on the
GDS and database of flow-2 (commit b8978f5, with the testbench as it stood in
the working tree), on six cores in about ten minutes. The verdict was SIGNOFF
FAIL: 22 checks passed, and bench, coverage, mutants, gatesim, structure,
clocks and record failed.

Timing, extracted, 5% OCV and 10% on the macros:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ps)
     - Hold slack (ps)
   * - func
     - SS
     - +44.3
     - +15.8
   * - func
     - TT
     - +188.0
     - +9.9
   * - func
     - FF
     - +256.7
     - +8.1
   * - shift
     - SS
     - +665.1
     - +15.8
   * - shift
     - FF
     - +805.3
     - +8.1

The worst setup path runs from the displacement state through the kick's
victim hash into a chain macro address::

  u_core.u_index.u_displace.table_q$_DFFE_PP_/CLK       0.3259
  ... _24147_/Y (AO32x2_ASAP7_75t_R)                     1.1545
  u_chain0.u_macro/addr_in[3] (fakeram_256x64)          1.1622   data arrival time

Port registers sat within 23.6 ps (SS), 15.3 ps (TT) and 11.2 ps (FF) of the
mean core_clk arrival, against 47.15 ps. The mean register latency was
304 ps at SS. Electrical, constrained, exceptions, sdc, crossings (92
crossings), equiv, rtl, routing, macros, grid, placement, drc and lvs passed,
the last two with the kit's stock markers (44,999 in 16 rules that stock
blocks break too) left out. Power on the workload was 53.2 mW, 46.0 mW of it
the macros' estimates, and the static IR drop 0.54% (3.4 mV).

Failures, their cause and what followed:

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause and fix
   * - bench, gatesim, coverage
     - ``run/test=resets: BENCH FAIL at 17033.370 ns: STATUS 00080003: core
       fields not zero while core_reset is set``
     - The fabric copy of the core fields clears one edge after
       ``core_in_reset`` rises. The STATUS read mux now masks the fields
       (commit a31000e), and the run passes on the RTL.
   * - structure
     - ``1 unread inputs not listed under [[allow]]: htrans[0]``
     - Listed, with the reason (commit 00f318c).
   * - clocks
     - ``slew/func/TT: 74.647 ps (at most 60),
       u_core.u_index.lookup_upper[36]$_DFFE_PP_/CLK; 59 of 5092 pins over``
     - The stock tree leaves gated branches weakly driven. The clock tree is
       being rebuilt as the specification's spine.
   * - mutants
     - ``with no mutant on, run test=workload of umq_tb does not pass on the
       RTL as Yosys reads it``
     - Under investigation; the same run passes on the RTL and on both
       netlists from random starts.
   * - record
     - ``runs/signoff.csv has no row for umq_filter``
     - Recorded once the run passes the function checks.

Not judged here: antenna rules (the kit has none), and the SRAMs' timing,
power and IR figures, which rest on typical-only views and the
specification's power estimates, so they are estimates.
