release-1.1: the release run of release 1.1
===========================================

The release run was made from a fresh clone of 0fc17bd with an empty build
folder and an empty HOME, on four threads for the router and four jobs for
the sign-off command. It ran four steps in turn, and every step passed:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - ``make ci``
     - 07:36:20 to 07:41:02
     - ``ci: 8 passed, 0 failed``
   * - ``make signoff SIGNOFF_ARGS=--release``
     - 07:41:02 to 08:15:52
     - both revisions SIGNOFF PASS under the release bars, every project
       check PASS
   * - ``make handoff narrow-handoff``
     - 08:15:52 to 08:17:29
     - every view read back, arcs within 0.5 ps of the block
   * - ``make compare-abstracts REFERENCE_HANDOFF=...``
     - 08:17:29 to 08:17:30
     - both abstracts equal release-1's in outline and every pin shape

``make signoff`` rebuilt both layouts from synthesis, spare cells included,
ran the whole sign-off of the base, the base's project checks, then the
narrower revision's layout, sign-off, project checks and pin comparison. The
working tree stayed clean, which the hand-off manifests say. The reference
of the last step was the hand-off folder of release-1, kept from that run.

Sign-off
--------

::

  SIGNOFF PASS umq_filter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  check-reset               PASS  609 samples, 10 STATUS reads, 0 failures
  check-scan                PASS  8 chains of 5086 flops, 2594 bits compared, 0 failing
  check-floorplan           PASS  13 rules
  check-utilization         PASS  50.0% against 50%, 1 point either way, core 217.7 x 135.8 um for 50% at 1.6:1, spares 0.3% apart
  check-slvt                PASS  2.3% SLVT (656 of 28587 cells), at most 35%
  check-clock               PASS  SS: PASS, insertion 281.9 ps, skew 32.1 ps, port registers 14.0 ps; FF: PASS, insertion 174.3 ps, skew 20.9 ps, port registers 8.8 ps

  SIGNOFF PASS umq_filter-narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults
  narrow-check-scan         PASS  8 chains of 5086 flops, 2594 bits compared, 0 failing
  narrow-check-floorplan    PASS  13 rules
  narrow-check-utilization  PASS  52.6% against 52.6%, 1 point either way, core 206.9 x 136.1 um for 52.6% at 1.52:1, spares 0.3% apart
  narrow-check-slvt         PASS  2.3% SLVT (674 of 29463 cells), at most 35%
  narrow-check-clock        PASS  SS: PASS, insertion 288.0 ps, skew 56.3 ps, port registers 11.3 ps; FF: PASS, insertion 177.8 ps, skew 32.4 ps, port registers 7.4 ps
  check-narrow-pins: PASS, 319 pins in place, 162 result pins moved 10908 dbu west with their order and pitch

The release bars made the record check run, where release-1's run with
``--record`` had written the record and left the check not applicable. It
compared 18 figures on each revision with ``runs/signoff.csv``, which
spares-1 had written, and found each equal::

  PASS  record       18 of 18 items passed, 0 s

No row stood open in ``signoff/pending``, and no fault is configured, so the
other two bars had nothing to judge. Every other check was the same as in a
plain run, DRC included (69 of 345 windows of the base and 66 of 330 of the
narrower revision). The sign-off command refuses ``--record`` in a release
run (``CI and releases compare figures with the record; write it in a run of
your own``), so the record stays that of spares-1. Both layouts of this run
are the same as those of spares-1 (equal finished DEFs and netlists), and
every figure of both sign-off reports equals that of spares-1 apart from the
RTL simulation time. The narrower revision's frozen comparison passed with
``logic: frozen.except allows 96 changes``, the spare flops.

.. list-table:: Sign-off's timing, worst over both modes (ps)
   :header-rows: 1

   * - Revision
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - base
     - +88.2
     - +221.8
     - +285.9
     - +24.1
     - +14.4
     - +7.8
   * - narrower
     - +71.0
     - +225.4
     - +285.1
     - +33.6
     - +17.7
     - +8.4

Other figures, base and narrower revision: 28,587 and 29,463 cells after
routing, 561 and 544 of them spares, 51.4% and 54.4% of the core, no DRC
violation beyond 47,490 and 45,496 stock markers, LVS passed, static IR drop
0.74% (4.7 mV) and 0.92% (5.8 mV), power 53.5 and 53.6 mW on the workload,
clock-pin slew at TT 25.7 and 26.0 ps. The bench passed all nine runs on the
RTL and in gatesim on both netlists, coverage was 100% of lines and branches,
and the mutants check caught 30 of 30 and 20 of 20. Neither layout needed a
reroute after detailed routing.

Hand-off
--------

::

  handoff lef: PASS, 222.156 by 140.400 um, 483 pins with 547 shapes, 10 macros, each under obstructions on M2-M7
  handoff sdc func: PASS, 2 clocks (core_clk 943 ps, fab_clk 2000 ps), scan_en at 0, passed over: 1 inputs bounded by set_max_delay alone, 0 unread inputs, 0 endpoints at registers behind clock gates held open, 99 pins of tied-off spare cells
  handoff arcs: PASS, 48 figures at 3 corners within 2.0 ps of the block, worst 0.3 ps (result_data late SS)
  scan chains: 5086 flops in 8 chains, 66 spare flops left out
  compare-abstract: PASS, outline and every pin shape equal, 483 pins, 222.156 x 140.4 um, against .../release-1/.../umq_filter.lef
  compare-abstract: PASS, outline and every pin shape equal, 483 pins, 211.248 x 140.4 um, against .../release-1/.../umq_filter_narrow/umq_filter.lef

(the lines of the base, and the two comparisons; the narrower revision
passed every read-back, with 96 spare pins passed over and 64 spare flops
left out of its chains, and its worst arc difference was 0.5 ps). The tables
of *Integration of umq_filter* were generated from this run's views and logs
with ``flow/integration_tables.py`` (``make integration-tables
HANDOFF_RUN=release-1.1 NARROW_HANDOFF_RUN=release-1.1``), and
``doc/layout.png`` and ``doc/spares.png`` from its base layout.

Not run: ``make check-cases`` and ``make model`` are outside the release
steps and were not repeated here. The cases ran on the same layouts in
checks-2.
