freeze-1: the frozen RTL on its derived outline
===============================================

The RTL was frozen at 046e4a2 and the core sized from the placed area of its
scan netlist (14,833 um2 in place-2) for 50% at 1.6:1: 217.8 by 136.1 um.
The flow ran from synthesis to GDS in 57 s on four threads (commit
7865d38, with the tap buffers renamed in efb4d5a, which leaves the
layout otherwise the same).

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup (ps)
     - Worst hold (ps)
     - Cells
     - Utilization
   * - placement
     - +72.3
     - +38.4 (ideal clocks)
     - 24,399
     - 49.95%
   * - clock tree
     - +22.3
     - +10.0
     - 26,909
     - 50.8%
   * - routing
     - +26.6
     - +10.1
     - 27,619
     - 51.1%
   * - finish
     - +38.6
     - +7.9
     - 27,619
     - 51.1%

The project's own checks on this build::

  check-reset        PASS  609 samples, 10 STATUS reads, 0 failures
  check-scan         PASS  8 chains of 5086 flops, 2594 bits compared, 0 failing
  check-floorplan    PASS  6 rules
  check-utilization  PASS  50.0% against 50%, core 217.7 x 135.8 um for 50% at 1.6:1
  check-slvt         PASS  2.6% SLVT (711 of 27619 cells), at most 35%
  check-clock        PASS  SS: PASS, insertion 301.4 ps, skew 78.9 ps, port registers 14.0 ps;
                           FF: PASS, insertion 185.2 ps, skew 46.9 ps, port registers 9.4 ps

Skew at SS grew from 57.8 ps (clock-1) to 78.9 ps on the smaller outline,
which leaves 1.1 ps against the 80 ps target. The first whole sign-off of
this layout (signoff-2) could not read its final netlist, because the tap
buffers and their nets shared names; see signoff-3 for the sign-off of the
renamed layout.
