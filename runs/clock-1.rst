clock-1: the spine against the stock tree builder
=================================================

signoff-1 failed its clocks check on clock-pin slew at TT::

  slew/func/TT: 74.647 ps (at most 60), u_core.u_index.lookup_upper[36]$_DFFE_PP_/CLK; 59 of 5092 pins over

The stock builder also hung each SRAM clock pin on the nearest leaf, where it
arrived at about 470 ps against the 350 ps target, and hold repair needed
3,911 buffers after the tree. We built the tree as the specification plans
it: a root buffer at the south-west pin, a trunk on M6 and M7 driven from its
middle, one tap a floorplan column, gated branches built before the tap
trees, and the SRAM clock pins on their column's register tree with their
own drivers. For comparison the stock builder was also run with good settings
(a skew bound and LVT clock cells) on the same netlist. Figures are from
check-clock, except the sign-off lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock, default settings
     - Stock, good settings
     - Spine
   * - insertion delay SS / FF (ps)
     - 394.2 / 234.6
     - 284.2 / 171.1
     - 282.7 / 177.8
   * - skew SS / FF (ps)
     - 100.1 / 76.6
     - 74.0 / 38.9
     - 57.8 / 33.5
   * - port registers from the mean, SS / FF (ps)
     - 20.3 / 8.9
     - 7.6 / 4.6
     - 13.9 / 9.2
   * - hold buffers
     - 6,711
     - 3,099
     - 2,675
   * - clock-pin slew at TT, sign-off (ps)
     - not run
     - not run
     - 29.9, none over 60
   * - setup / hold slack, sign-off (ps)
     - not run
     - not run
     - +58.4 / +6.7

The spine was kept: it meets every target with the lowest skew and the
fewest hold buffers, and the stock builder with good settings left one
spacing violation on a wide-rule SRAM clock net near u_link1. Its port
spread is the better one, but both are well inside 30 ps.

Open points: sign-off's own TT parasitics price the 0.16 um clock wire to
u_log1 like a default-width wire and give that macro pin 62.8 ps of slew,
though its item covers register pins only; and hold at FF passes by
6.7 ps, so the margin is thin. These figures are on the outline before the
RTL freeze; freeze-1 has the figures on the final outline.
