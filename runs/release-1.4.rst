release-1.4: the release run of release 1.4
===========================================

The release run was made from a fresh clone of 063bab9 with an empty build
folder and an empty HOME, on four threads for the router and four jobs for
the sign-off command. Every step passed:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - ``make ci``
     - 20:46:27 to 20:54:12
     - ``ci: 16 passed, 0 failed``
   * - ``make signoff SIGNOFF_ARGS=--release``
     - 20:54:12 to 21:54:00
     - the base, the narrower revision and the 1.2 GHz grade SIGNOFF PASS
       under the release bars, every project check PASS, pin and logic
       comparisons PASS, ``check-layouts`` PASS
   * - ``make handoff narrow-handoff fast-handoff``
     - 21:54:00 to 21:57:22
     - every view of the three read back, arcs within 0.7 ps of the block
   * - ``make compare-abstracts REFERENCE_HANDOFF=...``
     - 21:57:22
     - each abstract equal in outline and every pin shape to release-1.2's
       views (the grade to the base's)

The clone's working tree was clean at the end.

Sign-off
--------

::

  SIGNOFF PASS umq_filter: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS umq_filter-narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults
  check-layouts: PASS, 8 files equal release 1.2
  SIGNOFF PASS umq_filter_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed 18 of 18 items on each configuration against
``runs/signoff.csv`` (eco-1 for the two revisions, recover-4 for the grade).
The grade's figures::

  figures: ... synth_cells=21396 die_area_um2=31191 core_area_um2=29643 cell_area_um2=4089.3
    wire_length_um=3.1833e+05 power_mw=60.486 period_ns=0.833 setup_slack_ns=0.033375
    hold_slack_ns=0.012096 ...

As in release 1.3, the grade's mutant draw under the release bars leaves one
control survivor that only the own bench catches, and the check passes::

  PASS  mutants      2 of 2 items passed, 1055 s
        note: survivor 100 (control): rtl/umq_ahb_regs.sv:103: u_ahb_regs.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_ahb_regs.error_first

Project checks of the grade::

  fast-check-scan           PASS  8 chains of 5087 flops, 2593 bits compared, 0 failing
  fast-check-floorplan      PASS  15 rules
  fast-check-utilization    PASS  50.0% against 50%, 1 point either way, core 217.7 x 135.8 um for 50% at 1.6:1, spares 0.3% apart
  fast-check-slvt           PASS  2.0% SLVT (497 of 25468 cells), at most 35%
  fast-check-clock          PASS  SS: PASS, insertion 290.9 ps, skew 43.7 ps, port registers 18.2 ps; FF: PASS, insertion 182.0 ps, skew 27.6 ps, port registers 11.5 ps

The grade's final DEF and netlist equal those of recover-4 (md5 8f6e55ed...
and 9de98b70...), so every recover-4 figure holds for the release.

Hand-off
--------

::

  handoff liberty: PASS, 481 ports in 3 views, clock to result_data SS 538.5 ps, TT 387.7 ps, FF 307.4 ps, minimum period of core_clk SS 796.2 ps, TT 650.0 ps, FF 568.1 ps
  handoff arcs: PASS, 48 figures at 3 corners within 2.0 ps of the block, worst 0.4 ps (result_data late FF)
  umq_filter_fast against umq_filter:
  compare-abstract: PASS, outline and every pin shape equal, 483 pins, 222.156 x 140.4 um

The reference of each comparison was the release-1.2 run's hand-off folder.
The base's and narrower revision's hand-off lines equal release-1.2's.

Not run here: ``make check-cases``, which ran on the working tree after
063bab9 (``check-cases: 12 passed, 0 failed``), ``make model``, and any
chip-level use of the views.
