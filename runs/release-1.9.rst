release-1.9: revision B with the mends from a fresh clone
=========================================================

The release run made every result of release 1.9 from a fresh clone of
ed21145 with an empty build folder and an empty HOME, in one script on this
machine: ``make ci``, then ``make signoff SIGNOFF_ARGS=--release``, which
builds every layout in one make, holds the start layouts and the
revisions B to their checksums with ``make check-layouts``, and runs the
ten sign-offs three side by side, each with its project checks.

``make ci`` passed 35 steps in 13.8 minutes (827 s)::

  ci: 35 passed, 0 failed

``make signoff SIGNOFF_ARGS=--release`` ended with exit 0 in 80.8 minutes
(4847 s, 16:24:20 to 17:45:07). The layouts took 5.4 minutes, every change
was proved against its synthesis right after it was made, and
``make check-layouts`` found all 24 files equal: the 14 start-layout files
equal their releases, and the five revisions B's changed DEF files and
netlists equal those of run revb-2::

  check-layouts: PASS, 24 files equal their release (1.2, grade 1.4, derivatives 1.6 and 1.7, revisions B 1.9)

Every run ended in SIGNOFF PASS with the release bars, the record check
among the passed ones, and every project check passed::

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
  check-narrow-pins: PASS, 319 pins in place, 162 result pins moved 10908 dbu west with their order and pitch
  signoff: ended 17:45:07, every run passed

The narrower revision's logic comparison with the base's is a one-check run
and reports SIGNOFF PARTIAL with that check passed, as in every release.
Every figure of the five revisions B's reports equals run revb-2's, the run
times aside, and the five start layouts' runs passed the record check
against their releases' figures.

DRC of the mended dies
----------------------

``make check-drc-full-NAME``, the kit flow's deck on every window after the
two draws of sign-off's DRC that its judgement reads, ran in the build of
run revb-2, whose changed layouts the release run reproduced byte for byte::

  check-drc-full-umq_filter_revb: PASS, 345 of 345 windows, no marker in a rule that sign-off judges, 187842 in the 16 rules that it leaves unjudged, 124 of ACTIVE.LUP.1 left to the whole die
  check-drc-full-umq_filter_fast_revb: PASS, 345 of 345 windows, no marker in a rule that sign-off judges, 187969 in the 16 rules that it leaves unjudged, 124 of ACTIVE.LUP.1 left to the whole die
  check-drc-full-umq_filter_narrow_revb: PASS, 330 of 330 windows, no marker in a rule that sign-off judges, 178691 in the 16 rules that it leaves unjudged, 108 of ACTIVE.LUP.1 left to the whole die
  check-drc-full-umq_filter_single_log_revb: PASS, 345 of 345 windows, no marker in a rule that sign-off judges, 188481 in the 16 rules that it leaves unjudged, 132 of ACTIVE.LUP.1 left to the whole die
  check-drc-full-umq_filter_tall_revb: PASS, 345 of 345 windows, no marker in a rule that sign-off judges, 186192 in the 16 rules that it leaves unjudged, 120 of ACTIVE.LUP.1 left to the whole die

The base's ran beside the release run's sign-offs with six jobs, the grade's
with three, and the other three side by side with three jobs each after the
release run had ended.

What was not run
----------------

The hand-off views were written and read back in run revb-2's
build, not in the release run, and ``make revb-compare-abstracts`` was not
run; sign-off's frozen check held the pins and outline of each revision B
to its start layout. The latch-up rule (ACTIVE.LUP.1) stays unjudged on
every die, as run record lup-1 gives.
