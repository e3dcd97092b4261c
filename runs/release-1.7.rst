release-1.7: the five configurations signed off from a fresh clone
===================================================================

The release run made every result of release 1.7 from a fresh clone of the
release commit 34bab4d with an empty build folder and an empty HOME, on
this machine, in one script: ``make ci``, the layouts of all five
configurations with ``make check-layouts``, the whole sign-off of each with
the release bars and its project checks side by side, the IR drop near the
tall derivative's macro rows, every hand-off target, ``make
compare-abstracts`` against release 1.6's views, ``make
check-netlist-modules`` with three netlists, ``make check-outline`` against
the base's hand-off abstract, and ``make check-drc-full-umq_filter_tall``.
That last check needs the sweep's two draws of the die, which the script
did not make, so they and the check were run after it in the same clone
and build (section DRC of the tall derivative).

CI and layouts
--------------

``make ci`` passed 32 steps in 14.6 minutes (15:46 to 16:01), the tall
derivative's design and bench checks, synthesis, placement, spares,
equivalence in two steps, early sign-off, floorplan rules and outline check
among them::

  check-outline: PASS, core 136.134 x 217.620 um, 481 pins on their edges in the reference's order
  ci: 32 passed, 0 failed

The layouts were built in 2.0 minutes on top of CI's stages. ``make
check-layouts`` held the base's and the narrower revision's finished and
metal DEF and netlist to release 1.2's checksums, the grade's final ones to
release 1.4's and the single-log derivative's to release 1.6's::

  check-layouts: PASS, 12 files equal their release (1.2, grade 1.4, derivative 1.6)

The base's synthesis (``build/umq_filter/synth/umq_filter.v``) is byte-equal
to release 1.6's, after the one new RTL file. The tall derivative's final
DEF and netlist equal those of run tall-1 (md5 062992b7... and
225c236c...), and the commit after the release adds them to
``flow/released_layouts.md5``.

Sign-off
--------

All five ran with ``--release``, five at a time at three jobs each (16:03 to
16:39)::

  SIGNOFF PASS umq_filter: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS umq_filter-narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS umq_filter_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS umq_filter_single_log: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS umq_filter_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrower
     - 1.2 GHz grade
     - Single log
     - Tall
   * - setup slack, func SS
     - +88.2 ps
     - +71.0 ps
     - +33.4 ps
     - +57.1 ps
     - +120.5 ps
   * - hold slack, FF
     - +7.7 ps
     - +8.4 ps
     - +12.1 ps
     - +7.1 ps
     - +8.6 ps
   * - workload power
     - 53.5 mW
     - 53.6 mW
     - 60.5 mW
     - 50.8 mW
     - 53.7 mW
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - record
     - 18 of 18
     - 18 of 18
     - 18 of 18
     - 18 of 18
     - 18 of 18
   * - bench figures
     - 2 / 5 / 70
     - 2 / 5 / 70
     - 2 / 5 / 70
     - 2 / 5 / 70
     - 2 / 5 / 70

The tall derivative's record compares with its row of ``signoff.csv``,
written by the ``--record`` run of tall-1 on the same layout, and its
frozen check has nothing to hold, since its coordinates change on purpose;
the outline and pin check stands in for it. Every project check passed on
every configuration, the tall derivative's as::

  tall-check-reset          PASS  609 samples, 10 STATUS reads, 0 failures
  tall-check-scan           PASS  8 chains of 5087 flops, 2593 bits compared, 0 failing
  tall-check-floorplan      PASS  16 rules
  tall-check-utilization    PASS  49.9% against 50%, 1 point either way, core 135.9 x 217.4 um for 50% at 0.625:1, spares 0.3% apart
  tall-check-slvt           PASS  5.2% SLVT (1439 of 27809 cells), at most 35%
  tall-check-clock          PASS  SS: PASS, insertion 306.3 ps, skew 47.3 ps, port registers 16.1 ps; FF: PASS, insertion 191.6 ps, skew 25.5 ps, port registers 11.7 ps
  tall-check-outline        PASS  core 136.134 x 217.620 um, 481 pins on their edges in the reference's order

The base's checks read as in release 1.6 (skew 32.1 ps, insertion
282.0 ps, SLVT 2.3%), the narrower revision's pin and logic comparisons
passed, and the grade's and the single-log derivative's checks read as in
release 1.6.

IR drop near the macro rows
---------------------------

``make tall-ir-near-rows`` read sign-off's voltage maps within 5 um of each
of the ten macros (the north row at y 131.8 um and above, the south row
below y 90.6 um). The worst drop near each, VDD / VSS:

.. list-table::
   :header-rows: 1

   * - Macro
     - Row
     - Near (VDD / VSS)
     - The macro's pin (VDD / VSS)
   * - u_key0
     - north
     - 0.28% / 0.33%
     - 0.21% / 0.24%
   * - u_chain0
     - north
     - 0.36% / 0.35%
     - 0.36% / 0.35%
   * - u_link0
     - north
     - 0.43% / 0.49%
     - 0.43% / 0.49%
   * - u_sum0
     - north
     - 0.36% / 0.37%
     - 0.35% / 0.37%
   * - u_log0
     - north
     - 0.51% / 0.47%
     - 0.24% / 0.25%
   * - u_key1
     - south
     - 0.24% / 0.47%
     - 0.21% / 0.24%
   * - u_chain1
     - south
     - 0.36% / 0.35%
     - 0.36% / 0.35%
   * - u_link1
     - south
     - 0.45% / 0.51%
     - 0.45% / 0.51%
   * - u_sum1
     - south
     - 0.37% / 0.38%
     - 0.37% / 0.38%
   * - u_log1
     - south
     - 0.34% / 0.41%
     - 0.24% / 0.25%

The worst of the die is 0.51% on each rail (3.2 mV), and it stands near the
macro rows: VDD beside u_log0 in the north-east, VSS at u_link1 in the
south. The two rows read alike, each within about a quarter of the 2%
limit. These are estimates, with the SRAMs at the specification's power
figures.

Hand-off, abstracts and outline
-------------------------------

Every hand-off target wrote and read back its views, the Liberty views one
session a corner. The tall derivative's::

  handoff lef: PASS, 140.454 by 221.940 um, 483 pins with 547 shapes, 10 macros, each under obstructions on M2-M7
  handoff liberty: PASS, 481 ports in 3 views, clock to result_data SS 565.3 ps, TT 404.5 ps, FF 318.1 ps, minimum period of core_clk SS 827.4 ps, TT 663.2 ps, FF 583.9 ps
  handoff arcs: PASS, 48 figures at 3 corners within 2.0 ps of the block, worst 0.7 ps (headers setup SS)

and the base's gives result_data 531.6 / 387.3 / 305.1 ps after the clock
and a minimum period of 861.2 ps at SS, as in release 1.6. The four older
configurations' GDS are byte-equal to release 1.6's, and their abstracts'
outline and pins compare equal, the grade's and the single-log
derivative's with the base's::

  umq_filter_single_log against umq_filter:
  compare-abstract: PASS, outline and every pin shape equal, 483 pins, 222.156 x 140.4 um, against .../release16-build/handoff/umq_filter/umq_filter.lef
  check-netlist-modules: PASS, 3 netlists, 3 modules, none shared

The tall derivative's abstract is not compared shape for shape, since its
coordinates are its own; ``make check-outline`` held its final DEF against
the base's hand-off abstract of this run::

  aspect-ratio  PASS  136.134 x 217.620 um, ratio 1.599, core 2.160 um inside the die
  die-area      PASS  140.454 x 221.940 um, 31172.4 um2, limit 31200.0
  pin-edges     PASS  481 pins, west 212, south 107, east 162
  pin-order     PASS  west 212, south 107, east 162 in the reference's order
  port-set      PASS  481 signal ports, as in the reference

DRC of the tall derivative
--------------------------

Sign-off's own draw in the whole run passed. The release script then ran
``make check-drc-full-umq_filter_tall``, which cut and checked every window
but stopped in its judgement, as it must, since it judges against the
rules of the sweep's draws and those had not been made::

  check-drc-full-umq_filter_tall: ERROR, build/drc-sweep/umq_filter_tall-seed15: cannot read its report ([Errno 2] No such file or directory: ...)

In the same clone and build, the two draws (``make
drc-draw-umq_filter_tall-seed15 drc-draw-umq_filter_tall-seed29``, the
grade's first two seeds, not picked for this die) passed, 69 windows each,
in 13 minutes, and the check was made again on the same windows::

  check-drc-full-umq_filter_tall: PASS, 345 of 345 windows, no marker in a rule that sign-off judges, 185777 in the 16 rules that it leaves unjudged, 120 of ACTIVE.LUP.1 left to the whole die

The ACTIVE.LUP.1 markers are those of the window cut, which the deck's rule
cannot judge without 30 um of context; the tap-reach rule of the floorplan
check stands in for it on the whole die and passed. ``make drc-windows``
could not place sign-off's clips of this die in its grid at first: V5
vias of 0.288 um reached past the tolerance of a clip's edge. It now places a clip by the centres of its vias (commit after the
release), which lists the same windows as before for the base's, the
narrower revision's and the grade's draws, and for this die::

  drc-windows: INCOMPLETE, umq_filter_tall: 118 of 345 windows checked in 3 draws, 227 never drawn

So sign-off's draws reach 34% of the tall die, and the deck on every
window stands in for the rest.

Hold census of the released layout
----------------------------------

After the release, ``make tall-census CENSUS_STAGE=eco`` (commit abc84e5)
counted the hold cells of the tall derivative's final layout in this
machine's build, whose final DEF and netlist have the release run's
checksums::

  hold cells: 2628
  by stage: cts 2381, route 167, eco 80
  class                         cells    cts  route    eco   ends   runs     worst     mean    worst     mean
                                                                          loaded   loaded  without  without
  other                           119     63     55      1     60     73      30.4     48.8    -22.2      3.4
  port                            298    238      3     57    131    135      10.1     17.8    -19.0     -9.9
  scan-in                        2211   2080    109     22   2190   2190      11.2     20.7     -7.1      5.3

Against the first layout of tall-1 (4,699 cells: cts 2,470, route 969,
eco 1,260), repair of missed ends only took 802 cells out of the route
stage and 1,180 out of the ECO round, and 1,614 of the scan inputs'. No
functional end carries a hold cell. The 2,211 cells on scan inputs sit on
2,190 ends, about one a chain neighbour, whose mean slack without them is
+5.3 ps, under the 10 ps margin; the ports' ends would fail by 9.9 ps on
the mean without theirs.
