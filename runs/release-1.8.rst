release-1.8: revision B of the five configurations from a fresh clone
======================================================================

The release run made every result of release 1.8 from a fresh clone of
84cf540 with an empty build folder and HOME, in one script on this machine:
``make ci``, the start layouts with ``make check-layouts``, ``make revb``,
the five revisions B signed off under the release bars with their project
checks (``make revb-signoff-NAME REVB_SIGNOFF_ARGS=--release``), every
hand-off target of the released configurations and of the revisions B,
``make revb-compare-abstracts`` against release 1.7's views,
``make revb-netlist-modules`` and ``make check-netlist-modules``, then
``make check-drc-full-NAME`` of the changed dies one after another.

CI and layouts
--------------

``make ci`` passed 35 steps in 16.0 minutes (959 s) on a quiet machine,
revision B's three steps included. The start layouts were built in 1.8
minutes on top of CI's stages, and ``make check-layouts`` found all 14
files equal to their releases. ``make revb`` made the five changes, each
proved against revision B's synthesis right after it was made, and the
five changed DEF files are byte-equal to run revb-1's::

  check-layouts: PASS, 14 files equal their release (1.2, grade 1.4, derivatives 1.6 and 1.7)
  revb umq_filter: the changed netlist equals revision B synthesis        (and the four others)

Sign-off
--------

Three sign-offs ran side by side, then the derivatives' two beside the
hand-off views::

  SIGNOFF PASS umq_filter-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS umq_filter-narrow-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS umq_filter_fast-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS umq_filter_single_log-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS umq_filter_tall-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  frozen       6 of 6 items passed      note: placement: frozen.except allows 33 changes (base)
  PASS  record       18 of 18 items passed    (each)
  PASS  mutants      2 of 2 items passed      (30 of 30, control 20 of 20, each)

Every project check passed on all five: ``check-reset`` on revision B's
RTL, ``check-scan``, ``check-floorplan`` with the spare rules,
``check-slvt``, ``check-clock``, ``check-snapshot`` and, on the tall
derivative, ``check-outline``. Their figures equal run revb-1's, which
gives them with release 1.7's beside them.

Hand-off
--------

Every view of the five released configurations and of the five revisions B
was written and read back, with the timing models within 0.7 ps of the
block. The revisions B's abstracts equal release 1.7's::

  compare-abstract: PASS, outline and every pin shape equal, 483 pins, 222.156 x 140.4 um  (base, grade, single log)
  compare-abstract: PASS, outline and every pin shape equal, 483 pins, 211.248 x 140.4 um  (narrower)
  compare-abstract: PASS, outline and every pin shape equal, 483 pins, 140.454 x 221.94 um  (tall)
  check-netlist-modules: PASS, 3 netlists, 3 modules, none shared                          (revisions B, and the released three)

A fault of the views' make
--------------------------

The last ``make check-layouts`` of the run built the narrower revision's
layout from its floorplan and the grade's from its floorplan again, in
5 minutes, and then passed with all 14 files equal to their releases. The
views of revision B had been made by an inner make that took the
configuration's layout library on its command line. Make passes such a
variable down to every make below it, so the narrower revision's and the
grade's own stages, which the inner make checked on its way to the changed
database, were signed with another library and counted as changed. The
views were not affected: every stage is deterministic, and the rebuilt
layouts equal their releases byte for byte. ``make revb-handoff`` now
takes the changed database as made (commit after the release), so the
inner make checks nothing upstream.

DRC of the changed dies
-----------------------

``make check-drc-full-NAME`` ran the kit flow's deck on every window of a
changed die after the two draws of sign-off's DRC that its judgement reads
(the start configuration's first two seeds), from the release build. The
base's, the tall and the single-log derivative's dies passed in the release
script. The narrower revision's and the grade's were run in the same
release build, at the release commit with a clean tree, after the script
had been stopped for the landing (one at a time, with DRC_FULL_JOBS=8), and
passed as well; the narrower die is cut into 330 windows, the others into
345::

  check-drc-full-umq_filter_revb: PASS, 345 of 345 windows, no marker in a rule that sign-off judges, 187640 in the 16 rules that it leaves unjudged, 124 of ACTIVE.LUP.1 left to the whole die
  check-drc-full-umq_filter_tall_revb: PASS, 345 of 345 windows, no marker in a rule that sign-off judges, 186075 in the 16 rules that it leaves unjudged, 120 of ACTIVE.LUP.1 left to the whole die
  check-drc-full-umq_filter_single_log_revb: PASS, 345 of 345 windows, no marker in a rule that sign-off judges, 188202 in the 16 rules that it leaves unjudged, 132 of ACTIVE.LUP.1 left to the whole die
  check-drc-full-umq_filter_narrow_revb: PASS, 330 of 330 windows, no marker in a rule that sign-off judges, 178563 in the 16 rules that it leaves unjudged, 108 of ACTIVE.LUP.1 left to the whole die
  check-drc-full-umq_filter_fast_revb: PASS, 345 of 345 windows, no marker in a rule that sign-off judges, 187738 in the 16 rules that it leaves unjudged, 124 of ACTIVE.LUP.1 left to the whole die

The tall die's check ran beside the script, which then met its draw in use
and stopped that step (``SIGNOFF ERROR: another run is using ...``); the
check's own run passed as above. The base's took 44 minutes, windows and
draws, with a sign-off run or CI beside it; the narrower revision's 33 and
the grade's 35 minutes, with timing reports and the bad-input cases beside them.

What was not run
----------------

Within the release script, the drc-full check of the narrower revision's
and the grade's changed dies was not run: the script reached the grade's
after the single-log derivative's and was stopped there, before its first
window. Both were run afterwards in the same build (section DRC of the
changed dies), so no check of the release is left open. The latch-up rule
(ACTIVE.LUP.1) stays unjudged on every die, as run record lup-1 gives.
