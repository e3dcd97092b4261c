release-1.5: tape-out checks of the three layouts
=================================================

The release run of 1.5 started from a fresh clone of c54dbd9 with an empty
build folder and an empty HOME. It ran
``make ci``, built the layouts with ``make check-layouts``, then ran the
whole sign-off of each configuration with ``--release`` side by side (the
base with ``make checks``, ``make narrow-signoff`` and ``make fast-signoff``,
which is what ``make signoff`` runs one after another), ``make drc-sweep``
beside them, ``make handoff narrow-handoff fast-handoff``, ``make
compare-abstracts`` against release 1.4's views (built from a fresh clone of
063bab9) and ``make drc-windows``.

CI and the layouts
------------------

``make ci`` passed 16 steps in 9.5 minutes. ``make check-layouts`` passed
with every released file equal::

  check-layouts: PASS, 10 files equal their release (1.2, grade 1.4)

Sign-off
--------

::

  SIGNOFF PASS umq_filter: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS umq_filter-narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS umq_filter_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed 18 of 18 items on each, against eco-1's rows for
the two revisions and recover-4's for the grade, so every figure of those
records holds. The mutants check under the release bars, with no extra bench
left, read on every configuration::

  100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
  100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

Release 1.4's grade draw had left control mutant 100 (``error_first``
without its fabric reset) alive for the main bench; the resets run now
catches it (run record tb-4).

Every project check passed on each configuration (scan 8 chains of 5,087
flops, floorplan 15 rules, utilization 50.0% / 52.6% / 50.0%, SLVT 2.3% /
2.3% / 2.0%, clock skew at SS 32.1 / 56.3 / 43.7 ps, the reset check with
609 samples on the base, the narrower revision's 319 pins in place and its
logic against the base's).

DRC
---

Each sign-off run drew its own windows (69 of 345 on the base and the
grade, 66 of 330 on the narrower revision), and ``make drc-sweep`` made four
more draws of each::

  umq_filter-seed15          PASS  drc   3 of 3 items passed
  umq_filter-seed28          PASS  drc   3 of 3 items passed
  umq_filter-seed10          PASS  drc   3 of 3 items passed
  umq_filter-seed6           PASS  drc   3 of 3 items passed
  umq_filter_narrow-seed8    PASS  drc   3 of 3 items passed
  umq_filter_narrow-seed13   PASS  drc   3 of 3 items passed
  umq_filter_narrow-seed10   PASS  drc   3 of 3 items passed
  umq_filter_narrow-seed15   PASS  drc   3 of 3 items passed
  umq_filter_fast-seed15     PASS  drc   3 of 3 items passed
  umq_filter_fast-seed29     PASS  drc   3 of 3 items passed
  umq_filter_fast-seed8      PASS  drc   3 of 3 items passed
  umq_filter_fast-seed18     PASS  drc   3 of 3 items passed

Each ended in SIGNOFF PARTIAL with its drc check passed and no violation.

``make drc-windows`` placed every clip of these draws::

  drc-windows: INCOMPLETE, umq_filter: 159 of 345 windows checked in 5 draws, 186 never drawn
  drc-windows: INCOMPLETE, umq_filter_narrow: 150 of 330 windows checked in 5 draws, 180 never drawn
  drc-windows: INCOMPLETE, umq_filter_fast: 160 of 345 windows checked in 5 draws, 185 never drawn

The five draws of each die are the sign-off run's own and the sweep's four,
and each window list is in ``build/drc-sweep/NAME.windows``. They reach the
counts that the screens of drc-1 predicted.

No draw found a marker in a rule that sign-off judges, so no layout
changed. The rest of each die was checked by our own check of every window
on GDS files with the same sha256 as this run's (run record drc-1), which
was not run again here.
The sha256 of the three GDS files in this run (06b47f7f..., 58b5d84e...,
d6c18ed1...) are those that drc-1 checked.

Hand-off
--------

The run's last check-layouts passed again after every step. Every view was
written and read back (15 hand-off checks passed). Each
view equals release 1.4's byte for byte except the manifest, which names the
commit, and the GDS, which now carries no time stamps; the GDS files equal
release 1.4's cell for cell and shape for shape (KLayout's layout diff).
``make compare-abstracts``::

  compare-abstract: PASS, outline and every pin shape equal, 483 pins, 222.156 x 140.4 um (base against 1.4's base)
  compare-abstract: PASS, outline and every pin shape equal, 483 pins, 211.248 x 140.4 um (narrower revision)
  compare-abstract: PASS, outline and every pin shape equal, 483 pins, 222.156 x 140.4 um (grade against 1.4's base)

Not run
-------

- ``make drc-full`` and ``make drc-full-lup`` were not run in this run.
  The first ran in drc-1 on byte-equal GDS files, and the second did not
  end there.
- ``make check-cases`` ran on the working tree, not in this run, with this
  run's sweep draws for its two DRC cases: 15 passed, 0 failed.
- No gate-level simulation of the netlists beyond sign-off's own.
