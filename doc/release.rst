Release 1.0 of umq_filter
=========================

Release 1.0 is commit f24498d. It ships the unexpected-message filter
``umq_filter`` in two revisions for chip integration: the base, and the
narrower revision, whose east edge is moved in by 10.908 um as an ECO on the
base's placed netlist. Both revisions have the same RTL (frozen at 046e4a2),
the same scan-inserted netlist apart from repair buffering and sizing, and the
same pins apart from the x coordinate of the 162 result pins. Commits after
f24498d change documents only.

Every figure below comes from the release run release-1 (``runs/release-1.rst``),
made from a fresh clone of f24498d with an empty build folder: ``make ci``,
then ``make signoff`` (both revisions, the sign-off command and every project
check), then ``make handoff narrow-handoff``.

What ships
----------

Each revision is handed off as the views that ``make handoff`` and
``make narrow-handoff`` write, in ``build/handoff/umq_filter/`` and
``build/handoff/umq_filter_narrow/``. The design name and the file names are
the same in both, so a chip uses one revision or the other.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``umq_filter.gds``
     - layout with the macros' and cells' layouts merged
   * - ``umq_filter.lef``
     - abstract, pins on M4 and M5, supply straps on M7 and M8
   * - ``umq_filter_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, one corner each
   * - ``umq_filter.v``, ``umq_filter_pg.v``
     - netlist without physical cells, and with supply connections
   * - ``umq_filter.spef``
     - extracted parasitics
   * - ``umq_filter.func.sdc``, ``umq_filter.shift.sdc``
     - the constraints of both modes as the block was timed
   * - ``umq_filter_chains.txt``
     - the eight scan chains in shift order
   * - ``manifest.txt``
     - size and MD5 sum of each view, and the commit it was built from

What the views carry and what the chip must constrain instead is described in
*Integration of umq_filter*.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Base
     - Narrower revision
   * - sign-off command
     - SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults, record
     - SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels,
       faults, record
   * - check-reset (four-state reset, RTL)
     - PASS, 609 samples, 10 STATUS reads, 0 failures
     - the same RTL, run once with the base
   * - check-scan (shift through all eight chains)
     - PASS, 8 chains of 5,086 flops, 2,594 bits compared
     - PASS, 8 chains of 5,086 flops, 2,594 bits compared
   * - check-floorplan (floorplan and scan rules)
     - PASS, 6 rules
     - PASS, 6 rules, narrow outline
   * - check-utilization
     - PASS, 50.0% against 50%
     - PASS, 52.6% against 52.6%
   * - check-slvt
     - PASS, 2.9% SLVT (822 of 28,175 cells)
     - PASS, 3.5% SLVT (1,011 of 28,620 cells)
   * - check-clock, SS
     - PASS, insertion 302.5 ps, skew 47.4 ps, port registers 15.0 ps
     - PASS, insertion 288.7 ps, skew 52.7 ps, port registers 13.4 ps
   * - check-clock, FF
     - PASS, insertion 185.8 ps, skew 24.2 ps, port registers 9.7 ps
     - PASS, insertion 176.4 ps, skew 29.7 ps, port registers 8.8 ps
   * - pin comparison with the base
     -
     - PASS, 319 pins in place, 162 result pins moved 10.908 um west with
       their order and pitch
   * - hand-off read-back and arc check
     - PASS
     - PASS

The release run was made with ``--record``, which writes the run's figures
into ``runs/signoff.csv`` and so leaves the record check not applicable. The
other items that are not applicable have no inputs here: the kit has no
antenna rules, no view is rebuilt, the block is one level, and no fault list
is configured. The base freezes nothing, while the narrower revision holds
its ports and logic to the base's placed netlist.

Figures against the targets
---------------------------

Timing is sign-off's, at SS (0.63 V, 100 C) with 5% OCV, in the functional
mode unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 26 22 26 26

   * - Target
     - Specification
     - Base
     - Narrower revision
   * - core_clk
     - 943 ps (1.06 GHz)
     - setup slack +43.2 ps
     - setup slack +59.8 ps
   * - hold, every corner
     - met with 8 ps uncertainty
     - +8.5 ps (FF), +16.1 ps (TT), +26.0 ps (SS)
     - +7.5 ps (FF), +16.0 ps (TT), +30.7 ps (SS)
   * - scan shift
     - 10 ns on both clocks
     - setup slack +710.5 ps
     - setup slack +713.2 ps
   * - port registers
     - within 30 ps of the mean arrival
     - 15.0 ps (SS), 9.7 ps (FF)
     - 13.4 ps (SS), 8.8 ps (FF)
   * - core clock skew, every sink
     - 80 ps
     - 47.4 ps (SS), 24.2 ps (FF)
     - 52.7 ps (SS), 29.7 ps (FF)
   * - insertion delay
     - 350 ps
     - 302.5 ps (SS)
     - 288.7 ps (SS)
   * - clock-pin slew at TT
     - 60 ps
     - 28.7 ps
     - 25.7 ps
   * - SLVT share
     - at most 35% of cells
     - 2.9%
     - 3.5%
   * - die area
     - at most 31,200 um2
     - 31,190.7 um2 (222.156 x 140.400 um)
     - 29,659.2 um2 (211.248 x 140.400 um)
   * - utilization
     - 50% at RTL freeze, about 53% for the narrower revision
     - 51.2% routed
     - 54.0% routed
   * - static IR drop
     - 2% of each rail
     - 0.74% (4.6 mV), estimate
     - 1.05% (6.6 mV), estimate
   * - insert or exact probe rate
     - one every 2 cycles
     - 2.00 cycles an operation
     - the same netlist
   * - exact probe latency
     - 6 cycles
     - 5
     - the same netlist
   * - wildcard latency
     - 72 cycles
     - 70
     - the same netlist
   * - DRC, LVS, routing
     - clean
     - no violation, LVS passed, no open or short
     - no violation, LVS passed, no open or short
   * - coverage and mutants
     - at least 90% and 85%
     - 100% of lines and branches, 30 of 30 and 20 of 20 mutants caught
     - the same RTL and bench
   * - power
     - not a target
     - 53.7 mW on the workload, estimate
     - 53.6 mW on the workload, estimate

What was not run, or rests on an estimate
-----------------------------------------

- The SRAMs have typical-only timing views, which sign-off derates by 10% at
  every corner, so every path into or out of a macro is an estimate.
- Power and IR drop take the macro powers of the specification (46.0 mW of
  the 53.7 mW), so both are estimates.
- The sign-off command ran DRC on a sample of the die: 69 of 345 windows of
  the base and 66 of 330 of the narrower revision. The rest of the die was
  not checked for DRC in this run. Markers in the 16 rules that the kit's own
  blocks break too are not judged.
- ASAP7 has no LVS deck with devices, so LVS traced metal and vias to the
  cells' and macros' pins, and the macros are taken as their LEF pins.
- The equivalence check compares the placed netlist with the RTL with
  ``scan_en`` at 0 and leaves the scan outputs out.
- ``make check-cases``, which shows every project check failing on a bad
  input (``runs/checks-1.rst``), is not part of CI and was not repeated in
  the release run.
- No chip-level route or timing run used the views. Pin access under the
  abstract's obstructions and the shift-mode timing of the hand-off netlist
  were not checked.
- signoff/pending and tb/pending hold no rows: nothing is open against a
  target.

Known weaknesses
----------------

The README lists them (section Known weaknesses) as of this release. The
thinnest margin is hold at FF, +8.5 ps on the base and +7.5 ps on the
narrower revision, against the 8 ps of uncertainty already in the
constraints.
