release-1.10: the narrower revision B within its band, from a fresh clone
=========================================================================

The release run made every result of release 1.10 from a fresh clone of
250624a with an empty build folder and an empty HOME, in one script on this
machine: ``make ci``, then ``make signoff SIGNOFF_ARGS=--release``, which
builds every layout in one make, holds the start layouts and the
revisions B to their checksums with ``make check-layouts``, and runs the
ten sign-offs three side by side, each with its project checks.

``make ci`` passed 35 steps in 11.4 minutes (682 s)::

  ci: 35 passed, 0 failed

``make signoff SIGNOFF_ARGS=--release`` ended with exit 0 in 69.0 minutes
(4142 s, 20:44:04 to 21:53:06). The layouts took 4.0 minutes, every change
was proved against its synthesis right after it was made, and
``make check-layouts`` found all 24 files equal: the 14 start-layout files
equal their releases, the narrower revision B's changed DEF and netlist
equal run revb-3's, and the other four revisions B's equal release 1.9's::

  check-layouts: PASS, 24 files equal their release (1.2, grade 1.4, derivatives 1.6 and 1.7, revisions B 1.9, narrower revision B 1.10)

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
  revb-umq_filter_narrow-check-snapshot PASS  worst slack 707.1 ps over 33 bits under the one-period bound
  signoff: ended 21:53:06, every run passed

The narrower revision B's goals held its utilization, 54.493%, within the
narrowing's band of 52 to 54.5%. The narrower revision's logic comparison
with the base's is a one-check run and reports SIGNOFF PARTIAL with that
check passed, as in every release. Every figure of the five revisions B's
reports equals those of the sign-offs that the README's targets cite (run
revb-3 for the narrower revision, run revb-2 for the others), the run times
aside.

What was not run
----------------

``make drc-full`` was not part of this run; the narrower revision B's
changed die passed it on every window in run revb-3's build, whose layout
this run reproduced byte for byte, and the other four dies are those of
release 1.9 (run record release-1.9). The hand-off views were written and
read back in run revb-3's build, not here. The latch-up rule
(ACTIVE.LUP.1) stays unjudged on every die, as run record lup-1 gives.
