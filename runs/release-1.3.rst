release-1.3: the release run of release 1.3
===========================================

The release run was made from a fresh clone of 259eb9a with an empty build
folder and an empty HOME, on four threads for the router and four jobs for
the sign-off command. Every step passed:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - ``make ci``
     - 15:58:08 to 16:05:37
     - ``ci: 16 passed, 0 failed``
   * - ``make signoff SIGNOFF_ARGS=--release``
     - 16:05:37 to 16:58:52
     - the base, the narrower revision and the 1.2 GHz grade SIGNOFF PASS
       under the release bars, every project check PASS, pin and logic
       comparisons PASS, ``check-layouts`` PASS
   * - ``make handoff narrow-handoff fast-handoff``
     - 16:58:52 to 17:01:19
     - every view of the three read back, arcs within 0.7 ps of the block
   * - ``make compare-abstracts REFERENCE_HANDOFF=...``
     - 17:01:19
     - each abstract equal in outline and every pin shape to release-1.2's
       views (the grade to the base's)

The grade had closed in fast-4, so it took the release bars with the two
revisions. The clone's working tree was clean at the end.

Sign-off
--------

::

  SIGNOFF PASS umq_filter: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS umq_filter-narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults
  check-layouts: PASS, 8 files equal release 1.2
  SIGNOFF PASS umq_filter_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed 18 of 18 items on each configuration, so every main
figure lies within the command's tolerance of ``runs/signoff.csv`` (eco-1
for the two revisions, fast-4 for the grade). The grade's figures::

  figures: ... synth_cells=21396 die_area_um2=31191 core_area_um2=29643 cell_area_um2=4415.2
    wire_length_um=3.2175e+05 power_mw=61.025 period_ns=0.833 setup_slack_ns=0.051966
    hold_slack_ns=0.012745 ...

Under the release bars only the design's own bench counts. The grade's
mutant draw then leaves its one control survivor, the lost fabric reset of
the AHB data-phase flags, which the own bench catches outside a release; the
check passes at 19 of 20::

  PASS  mutants      2 of 2 items passed, 965 s
        note: survivor 100 (control): rtl/umq_ahb_regs.sv:103: u_ahb_regs.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_ahb_regs.error_first

Project checks of the grade::

  fast-check-scan           PASS  8 chains of 5087 flops, 2593 bits compared, 0 failing
  fast-check-floorplan      PASS  15 rules
  fast-check-utilization    PASS  50.0% against 50%, 1 point either way, core 217.8 x 136.1 um for 50% at 1.6:1, spares 0.3% apart
  fast-check-slvt           PASS  3.3% SLVT (981 of 29571 cells), at most 35%
  fast-check-clock          PASS  SS: PASS, insertion 294.1 ps, skew 43.5 ps, port registers 13.7 ps; FF: PASS, insertion 183.5 ps, skew 25.3 ps, port registers 10.0 ps

The base's and the narrower revision's checks read as in release-1.2, and
their finished and metal DEF and netlist equal release 1.2's
(``flow/released_layouts.md5``). The grade's final DEF and netlist equal
those of fast-4 (md5 400011d0... and 4665ae12...).

Hand-off
--------

::

  handoff liberty: PASS, 481 ports in 3 views, clock to result_data SS 540.5 ps, TT 393.3 ps, FF 308.9 ps, minimum period of core_clk SS 794.1 ps, TT 641.5 ps, FF 565.2 ps
  handoff sdc func: PASS, 2 clocks (core_clk 833 ps, fab_clk 2000 ps), scan_en at 0, ...
  handoff sdc shift: PASS, 2 clocks (core_clk 10000 ps, fab_clk 10000 ps), scan_en at 1, ... 2649 endpoints at registers behind clock gates held open, ...
  handoff arcs: PASS, 48 figures at 3 corners within 2.0 ps of the block, worst 0.5 ps (readys late SS)
  umq_filter against umq_filter:
  compare-abstract: PASS, outline and every pin shape equal, 483 pins, 222.156 x 140.4 um
  umq_filter_narrow against umq_filter_narrow:
  compare-abstract: PASS, outline and every pin shape equal, 483 pins, 211.248 x 140.4 um
  umq_filter_fast against umq_filter:
  compare-abstract: PASS, outline and every pin shape equal, 483 pins, 222.156 x 140.4 um

The reference of each comparison was the release-1.2 run's hand-off folder.
The base's and narrower revision's hand-off lines equal release-1.2's.

Not run here: ``make check-cases``, which ran on the working tree after
38f0c34 (``check-cases: 12 passed, 0 failed``, the new case layouts-moved
among them), ``make model``, and any chip-level use of the views.
