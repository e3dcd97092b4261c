signoff-5: make signoff with the release bars from a fresh clone
================================================================

This run is ``make signoff`` as the README gives it, the one command that
rebuilds every level and judges it, from a fresh clone of ae8a0be with an
empty build folder and an empty HOME::

  make signoff SIGNOFF_ARGS=--release

It had not run whole since revision B, whose release run used a script of
its own. ae8a0be is the commit that makes ``make signoff`` build every
layout in one make and then run the ten sign-offs three side by side; the
commits after it change documents and run records only.

Wall time was 78.1 minutes (4685 s, 03:32:20 to 04:50:25), and make ended
with exit 0. Every run ended in SIGNOFF PASS with the release bars, every project check passed, and every figure equals the
release runs' (release-1.7 for the five start layouts, release-1.8 for the
revisions B)::

  SIGNOFF PASS umq_filter: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS umq_filter-narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS umq_filter_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS umq_filter_single_log: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS umq_filter_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS umq_filter-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS umq_filter-narrow-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS umq_filter_fast-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS umq_filter_single_log-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS umq_filter_tall-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff: ended 04:50:25, every run passed

Layouts
-------

The five start layouts, the narrower revision and revision B's change on
each were built by one make with three stages at a time in 4.5 minutes,
synthesis included, and every change was proved against revision B's
synthesis right after it was made. ``make check-layouts`` then found every
start layout and every revision B equal to its release::

  check-layouts: PASS, 24 files equal their release (1.2, grade 1.4, derivatives 1.6 and 1.7, revisions B 1.8)

Sign-off runs
-------------

The ten runs went three at a time, each with four threads, in the order
that ``make signoff`` lists them:

.. list-table::
   :header-rows: 1

   * - Run
     - Started
     - Ended
     - Minutes
   * - base-signoff, narrow-signoff, fast-signoff
     - 03:36:52
     - 03:53:35 to 03:53:52
     - 16.7 to 17.0
   * - single-signoff, tall-signoff, revb-signoff-umq_filter
     - 03:53:35 to 03:53:52
     - 04:11:01 to 04:11:45
     - 17.3 to 18.2
   * - revb-signoff-umq_filter_narrow, _fast, _single_log
     - 04:11:01 to 04:11:45
     - 04:30:41 to 04:31:52
     - 19.4 to 20.1
   * - revb-signoff-umq_filter_tall
     - 04:30:41
     - 04:50:25
     - 19.7

The runs' own times add up to 182.8 minutes. The last run, alone on the
machine, took as long as the others beside each other (19.7 minutes, most
of it the mutants check), so one after another the ten would take about
three hours and ten minutes with the layouts, against 78 minutes side by
side. ``SIGNOFF_PARALLEL=1`` runs them in a row.

The narrower revision's run ends with ``make narrow-logic``, sign-off's
frozen check alone on its logic against the base's. A run of one check
reports itself as partial, and its one check passed::

  check-narrow-pins: PASS, 319 pins in place, 162 result pins moved 10908 dbu west with their order and pitch
  SIGNOFF PARTIAL umq_filter-narrow-logic (not signed off): 1 passed; not run: lock, design, ...

Against the release runs
------------------------

Each run's sign-off report was compared with that of its release run, figure
by figure (setup and hold in both modes at every corner, clock arrivals,
skew, port registers, cells added, removed and moved, nets rerouted,
utilization, wire length per layer, power, IR drop, DRC counts, bench
figures, coverage and mutants), every check's status and the text of each
of its 283 to 298 items. No figure and no status differs, and the only item
text that differs is the DRC deck's, which names the run's own folder for
its markers. The project checks' lines equal those of release-1.7 for the
start layouts and of release-1.8 for the revisions B, line for line.

Against the documents
---------------------

Two figures of run record revb-1 and the table of runs were wrong, not the
run:

- revb-1 gave the tall derivative's revision B a scan shift setup slack of
  +684.3 ps. Sign-off reads +587.6 ps in revb-1's own report, in
  release-1.8's and here (release 1.7's start: +589.6 ps). The record now
  gives +587.6 ps.
- The table of runs gave the tall revision B 51.4% routed utilization for
  revb-1 and release-1.8. Sign-off reads 51.35%, so 51.3%.

Every other figure of the README and of the release notes' section Release
1.8 equals this run's.

The list at the end of the output takes each run's SIGNOFF lines and the
lines of its project checks, so the pin comparison of the narrower
revision (``check-narrow-pins``) and ``check-layouts``, whose lines have
another form, stand only in the run's log and in the output above the
list.

What was not run
----------------

``make signoff`` does not write the hand-off views and does not run
``make drc-full``. Both were last run in release-1.8 on the same layouts,
whose DEF files this run's ``make check-layouts`` found equal.
