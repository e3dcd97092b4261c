release-1.6: the four configurations signed off from a fresh clone
===================================================================

The release run made every result of release 1.6 from a fresh clone of the
release commit fed8231 with an empty build folder and an empty HOME, on
this machine, in one script: ``make ci``, the layouts of all four
configurations with ``make check-layouts``, the whole sign-off of each with
the release bars and its project checks side by side, two more sign-off DRC
draws of the derivative and ``make check-drc-full-umq_filter_single_log``,
every hand-off target, ``make compare-abstracts`` against release 1.5's
views, ``make check-netlist-modules``, the IR drop near the log macros, the
lockstep of both tops over every testbench run and ``make model``.

CI and layouts
--------------

``make ci`` passed 24 steps in 13.7 minutes (06:38 to 06:52), the
derivative's design and bench checks, lockstep, synthesis, placement,
spares, equivalence, early sign-off and floorplan rules among them::

  lockstep: PASS, 2 of 2 runs in lockstep
  ci: 24 passed, 0 failed

The layouts were built in 2.2 minutes. ``make check-layouts`` held the base's
and the narrower revision's finished and metal DEF and netlist to release
1.2's checksums and the grade's final ones to release 1.4's::

  check-layouts: PASS, 10 files equal their release (1.2, grade 1.4)

The base's synthesis (``build/umq_filter/synth/umq_filter.v``) is byte-equal
to release 1.5's, and so are the layouts' synthesis and the grade's. The
derivative's final DEF and netlist equal those of run single-1 (md5
196ad710... and 15a9f654...), and commit 8a350a9 adds them to
``flow/released_layouts.md5``.

Sign-off
--------

All four ran with ``--release``, four at a time (06:54 to 07:23)::

  SIGNOFF PASS umq_filter: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS umq_filter-narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS umq_filter_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS umq_filter_single_log: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrower
     - 1.2 GHz grade
     - Derivative
   * - setup slack, func SS
     - +88.2 ps
     - +71.0 ps
     - +33.4 ps
     - +57.1 ps
   * - hold slack, FF
     - +7.7 ps
     - +8.4 ps
     - +12.1 ps
     - +7.1 ps
   * - workload power
     - 53.5 mW
     - 53.6 mW
     - 60.5 mW
     - 50.8 mW
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - record
     - 18 of 18
     - 18 of 18
     - 18 of 18
     - 18 of 18
   * - bench figures
     - 2 / 5 / 70
     - 2 / 5 / 70
     - 2 / 5 / 70
     - 2 / 5 / 70

The derivative's record compares with its row of ``signoff.csv``, written
by the ``--record`` run of single-1 on the same layout. Its frozen check
passed against the base's signed-off DEF (ports, pins, outline). Every
project check passed on every configuration::

  single-check-reset        PASS  609 samples, 10 STATUS reads, 0 failures
  single-check-scan         PASS  8 chains of 5232 flops, 2616 bits compared, 0 failing
  single-check-floorplan    PASS  16 rules
  single-check-utilization  PASS  50.2% against 50%, 1 point either way, core 218.3 x 136.4 um for 50% at 1.6:1, spares 0.3% apart
  single-check-slvt         PASS  3.2% SLVT (846 of 26746 cells), at most 35%
  single-check-clock        PASS  SS: PASS, insertion 291.0 ps, skew 31.9 ps, port registers 15.6 ps; FF: PASS, insertion 181.5 ps, skew 20.4 ps, port registers 8.8 ps

The floorplan rules now hold 16 rules on every die, the new tap-reach rule
among them (every standard cell within 30 um of a tap in its row), and the
three older dies passed it unchanged. The base's checks read as in release
1.5 (skew 32.1 ps, insertion 282.0 ps, SLVT 2.3%), the narrower revision's
pin and logic comparisons passed, and the grade's checks read as in release
1.4.

Hand-off and abstracts
----------------------

Every hand-off target wrote and read back its views
(``handoff arcs: PASS, 48 figures at 3 corners within 2.0 ps of the block``
on each). The base's, the narrower revision's and the grade's GDS are
byte-equal to release 1.5's. Every abstract's outline and pins compare
equal, the derivative's with the base's::

  umq_filter_single_log against umq_filter:
  compare-abstract: PASS, outline and every pin shape equal, 483 pins, 222.156 x 140.4 um, against .../release15-build/handoff/umq_filter/umq_filter.lef
  check-netlist-modules: PASS, 2 netlists, 2 modules, none shared

The derivative's views give result_data 575.6 / 413.8 / 324.3 ps after the
clock at SS / TT / FF (base 531.6 / 387.3 / 305.1) and a minimum period of
895.7 ps at SS (base 861.2).

IR drop near the log
--------------------

From sign-off's voltage maps, within 5 um of each log macro::

  ir near u_log.u_macro (fakeram7_256x256)
    VDD: near 0.39% (2.46 mV), the macro's pin 0.30%, die worst 0.51%
    VSS: near 0.51% (3.22 mV), the macro's pin 0.30%, die worst 0.77%
  ir near u_log1.u_macro (fakeram_256x128), base
    VDD: near 0.27% (1.71 mV), the macro's pin 0.27%, die worst 0.51%
    VSS: near 0.29% (1.82 mV), the macro's pin 0.29%, die worst 0.74%
  ir near u_log0.u_macro (fakeram_256x128), base
    VDD: near 0.35% (2.20 mV), the macro's pin 0.22%, die worst 0.51%
    VSS: near 0.74% (4.64 mV), the macro's pin 0.23%, die worst 0.74%

The one macro's 4.0 mW raises the drop at its own pins a little against
the base's log macros, and the worst drop near the log falls from the
base's 0.74% (logic beside u_log0) to 0.51%.

Function
--------

``make lockstep-full`` drove both tops with every run of the testbench::

  lockstep-full: PASS, 9 of 9 runs in lockstep

``make model`` took 227 s in all::

  pipeline_single_log: passes, 1117581 states, 2126410 rules fired in 6s
  pipeline_even_record_alone: fails as it should, 8184 states, 10654 rules fired in 0s
  pipeline_no_pair_bypass: fails as it should, 249 states, 321 rules fired in 0s
  pipeline_record_write_at_commit: fails as it should, 80 states, 85 rules fired in 0s

DRC of the derivative
---------------------

Sign-off's own draw in the whole run and two more draws (seeds 15 and 29,
``make drc-draw-umq_filter_single_log-seed15`` and ``-seed29``, not picked
for this die) passed, 69 windows each. ``make
check-drc-full-umq_filter_single_log`` then ran the kit flow's deck on
every window of the derivative's die and judged its markers against the
rules that those draws leave unjudged::

  check-drc-full-umq_filter_single_log: PASS, 345 of 345 windows, no marker in a rule that sign-off judges, 187884 in the 16 rules that it leaves unjudged, 132 of ACTIVE.LUP.1 left to the whole die

The ACTIVE.LUP.1 markers are those of the window cut, which the deck's rule
cannot judge without 30 um of context. The tap-reach rule of the floorplan
check stands in for it on the whole die and passed. The windows that the
three draws reached were not listed (``make drc-windows`` needs the sweep's
draws of every die).

Not run: ``make drc-sweep`` and ``make drc-full`` of the three older dies,
whose GDS files are those that release-1.5 and drc-1 checked, and
``make check-cases``, which passed 20 of 20 on the working tree of 8a350a9
with this machine's build.
