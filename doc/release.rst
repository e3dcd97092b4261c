Releases of umq_filter
======================

Each release ships the unexpected-message filter ``umq_filter`` in two
revisions for chip integration: the base, and the narrower revision, whose
east edge is moved in by 10.908 um as an ECO on the base's placed netlist.
Releases 1.0 and 1.1 have the same RTL (frozen at 046e4a2), and release
1.2 adds one late change to it. Release 1.3 adds a 1.2 GHz grade of the
base, and release 1.4 lays that grade out again with far fewer hold buffers
and less leakage. What the views carry and what the chip must constrain is described in
*Integration of umq_filter*.

Release 1.4
-----------

Release 1.4 is commit 063bab9. It keeps both 1.06 GHz revisions of release
1.2 as they are and ships a new layout of the 1.2 GHz grade
``umq_filter_fast``, from the same RTL, constraints and limits, in the same
outline and pins, with the macros where they were and the eight scan chains'
ports and lengths unchanged. The grade of release 1.3 carried 4,310 hold
buffers and 1.66 mW of leakage; release 1.4's carries 307 hold cells and
1.53 mW. The specification's section Recovery of the grade gives the census,
the causes and the fixes, and *Integration of umq_filter*, section 1.2 GHz
grade, what a chip sees differently. The grade's runs are recover-1 to
recover-4. Commits after 063bab9 change documents and run records only.

Every figure below comes from the release run release-1.4, made from a
fresh clone of the release commit with an empty build folder: ``make ci``,
``make signoff`` with the release bars for all three configurations,
``make handoff narrow-handoff fast-handoff`` and ``make compare-abstracts``
against release 1.2's views.

The grade of release 1.3 stays buildable from its release commit: in a
fresh clone of 259eb9a, ``make fast-handoff`` (or ``make fast-signoff``)
builds it again in ``build/umq_filter_fast/``, with the eco stage's DEF of
md5 400011d0... as the release-1.3 run recorded. Releases 1.0 (f24498d),
1.1 (0fc17bd) and 1.2 (55b89ae) stay buildable from their commits as
before.

What changed
~~~~~~~~~~~~

- Settings of the grade alone (``flow/umq_filter/fast.tcl``), which the
  1.06 GHz layouts leave off, so that their finished and metal DEF and
  netlist still equal release 1.2's (``make check-layouts``):
  estimates from the extraction rules, hold repair of missed ends only,
  chains stitched again by clock leaf after the tree, series runs of hold
  buffers merged into one HB2xp67 or HB3xp67, Vt moves after the repair on
  global routes, and an eco round that repairs hold to 13 ps.
- The router's own commands behind two of them stand in
  ``tools/router_steps.tcl``.
- ``make fast-census`` and ``make fast-hold-parts`` (with
  ``flow/compare_hold_parts.py``) count hold cells by class and compare the
  parts of every hold check between two estimates.
- The grade's row of ``runs/signoff.csv`` was recorded again by recover-4,
  a run with ``--record`` on the release layout.

Sign-off
~~~~~~~~

The base and the narrower revision read as in release 1.2 below, with the
same figures. The grade:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - 1.2 GHz grade
   * - sign-off command, ``--release``
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels,
       faults; record 18 of 18 against recover-4
   * - frozen against the base's layout
     - ports, pins and outline equal
   * - check-scan
     - PASS, 8 chains of 5,087 flops, 2,593 bits compared
   * - check-floorplan
     - PASS, 15 rules
   * - check-utilization
     - PASS, 50.0% against 50%, spares 0.3% apart
   * - check-slvt
     - PASS, 2.0% SLVT (497 of 25,468 cells)
   * - check-clock, SS / FF
     - PASS, insertion 290.9 / 182.0 ps, skew 43.7 / 27.6 ps, port registers
       18.2 / 11.5 ps
   * - hand-off read-back and arc check
     - PASS
   * - abstract against release 1.2's base
     - PASS, outline and all 483 pin shapes equal

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Recovery target
     - Grade, release 1.3
     - Grade, release 1.4
   * - hold buffers and hold cells
     - at most 2,155
     - 4,310
     - 307
   * - leakage at SS
     - at most 1.66 mW
     - 1.66 mW
     - 1.53 mW
   * - workload power at SS, logic part
     - at most 61.0 mW
     - 61.0 mW, 8.6 mW
     - 60.5 mW, 8.1 mW
   * - setup slack at SS, func
     - at least +25 ps
     - +52.0 ps
     - +33.4 ps
   * - hold slack at FF
     - at least +10 ps
     - +12.7 ps
     - +12.1 ps
   * - skew / insertion delay at SS
     - at most 57 / 350 ps
     - 43.5 / 294.1 ps
     - 43.7 / 290.9 ps
   * - SLVT share, utilization placed
     - at most 35%, 50%
     - 3.3%, 50.0%
     - 2.0%, 50.0%
   * - cells, cell area
     - none
     - 29,571, 4,415.2 um2
     - 25,468, 4,089.3 um2
   * - static IR drop
     - 2% of each rail
     - 1.16%, estimate
     - 0.75%, estimate

What was not run, or rests on an estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lists of releases 1.3, 1.2, 1.1 and 1.0 below hold for this release as
well, except that the gap before the grade's eco round is now traced. In
addition:

- The Vt moves spent the grade's setup slack down to about +33 ps at SS
  (result_ready, +52.0 ps in release 1.3). The moves keep 35 ps on global
  routes, which is the only thing that stands between them and the 25 ps
  target after extraction.
- The scan chains of the grade are stitched twice: by location at placement,
  and again by clock leaf after the tree. The placement log's chain report
  gives the lengths that the scan check holds the netlist to, not the order.
- Sizing cells down was not done: the repair's built-in power recovery
  changed about 20 cells.

Release 1.3
-----------

Release 1.3 is commit 259eb9a. It keeps both revisions of release 1.2 as
they are and adds ``umq_filter_fast``, a 1.2 GHz grade of the base: a layout
of its own of the shipped RTL that closes ``core_clk`` at 833 ps in the
base's outline and pins, with the base's function, modes, scan ports and ID
(0x00001801). The specification's section 1.2 GHz grade gives its budgets
and the paths that bound it, and *Integration of umq_filter*, section 1.2 GHz
grade, what a chip sees differently. Releases 1.0 (f24498d), 1.1 (0fc17bd)
and 1.2 (55b89ae) stay buildable from their commits. Commits after 259eb9a
up to 86d017d change documents and run records only.

Every figure below comes from the release run release-1.3, made from a
fresh clone of the release commit with an empty build folder: ``make ci``,
``make signoff`` with the release bars for all three configurations (the
grade had closed), ``make handoff narrow-handoff fast-handoff`` and ``make
compare-abstracts`` against release 1.2's views. The grade's runs are
fast-1 to fast-4.

What changed
~~~~~~~~~~~~

- The functional constraints take the core period and port budgets from the
  grade table (``constraints/umq_filter.grades.tcl``), for the grade that
  ``UMQ_GRADE`` names, and derive the crossings', core reset's and scan
  ports' bounds from the period. The base's and narrower revision's finished
  and metal DEF and netlist equal release 1.2's, which ``make
  check-layouts`` checks in every ``make signoff``.
- ``flow/fast.mk`` builds the grade with the base's stages and settings in
  ``build/umq_filter_fast/``, from a synthesis of rtl/ at 833 ps, and ends
  with the eco stage, which repairs hold again on the extracted parasitics
  of the finished layout. The RTL is unchanged: the flow's repair closed
  every path class, with no macro move, useful skew or retiming.
- The spares stage keeps the clock root's space within a cluster's reach,
  the eco stage takes decaps out with the fillers, and the hand-off
  constraint check reads the grade table and passes over scan ports whose
  budgets count from a register behind a clock gate held open in shift.
- CI builds the grade through its spares, proves it against the RTL in two
  steps, runs its early sign-off and the floorplan rules (16 steps, under 8
  minutes).
- An own bench (``tests/umq_fab_reset_tb.sv``) covers the AHB slave around
  ``fab_rst_n``. It is an extra bench of all three configurations, which
  counts for coverage and mutants but not at a release.
- The project's open items now stand in ``tb/pending``, under the locked
  bench. Nothing is open, so the file does not exist.

Sign-off
~~~~~~~~

The base and the narrower revision read as in release 1.2 below, with the
same figures. The grade:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - 1.2 GHz grade
   * - sign-off command, ``--release``
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels,
       faults
   * - frozen against the base's layout
     - ports, pins and outline equal
   * - check-scan
     - PASS, 8 chains of 5,087 flops, 2,593 bits compared
   * - check-floorplan
     - PASS, 15 rules, 561 spares in 33 clusters, all free
   * - check-utilization
     - PASS, 50.0% against 50%, spares 0.3% apart
   * - check-slvt
     - PASS, 3.3% SLVT (981 of 29,571 cells)
   * - check-clock, SS / FF
     - PASS, insertion 294.1 / 183.5 ps, skew 43.5 / 25.3 ps, port registers
       13.7 / 10.0 ps
   * - hand-off read-back and arc check
     - PASS
   * - abstract against release 1.2's base
     - PASS, outline and all 483 pin shapes equal

check-reset simulates the RTL, which the grade shares, and ran with the
base. The record check passed its 18 items on each configuration. The
grade's row of ``runs/signoff.csv`` was written by fast-4, a run with
``--record`` on the same layout, before the release commit.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 22 26 26

   * - Target
     - Specification
     - Base (release 1.2's layout)
     - 1.2 GHz grade
   * - core_clk
     - 943 ps; grade 833 ps
     - setup slack +88.2 ps
     - setup slack +52.0 ps
   * - hold, SS and FF
     - met with 8 ps uncertainty
     - +24.1 / +7.7 ps
     - +35.7 / +12.7 ps
   * - scan shift
     - 10 ns on both clocks
     - setup slack +704.5 ps
     - setup slack +712.6 ps
   * - port budgets
     - 380 ps headers and probes, 425 ps results
     - met, result_ready +106.0 ps
     - met, result_ready +52.0 ps
   * - static IR drop
     - 2% of each rail
     - 0.74%, estimate
     - 1.16%, estimate
   * - cycle counts
     - 2 cycles an operation, exact 6, wildcard 72
     - 2.00, 5, 70
     - 2.00, 5, 70
   * - coverage and mutants
     - at least 90% and 85%
     - 100% of lines and branches, 30 of 30 and 20 of 20
     - 100% of lines and branches, 30 of 30 and 19 of 20 at the release
       (20 of 20 with the own bench)
   * - power
     - not a target
     - 53.5 mW, leakage 1.60 mW, estimate
     - 61.0 mW, leakage 1.66 mW, estimate

What was not run, or rests on an estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lists of releases 1.2, 1.1 and 1.0 below hold for this release as well.
In addition:

- The grade's FF hold needs the eco round: before it, the repair's estimate
  of the scan-in paths was 11 ps optimistic against the extracted layout,
  and that gap was not traced.
- The grade's mutant draw leaves one control survivor for the locked bench
  alone, caught only by the own bench, which does not count at a release.
- In a chip's OpenSTA run, the grade's shift view leaves four chain heads
  unconstrained, because their ports' budgets count from a register behind
  a clock gate that scan_en holds open. Sign-off times them.
- The grade's ID cannot tell it from the base.
- No chip-level route or timing used the grade's views.


Release 1.2
-----------

Release 1.2 is commit 55b89ae, metal revision 1 of both revisions of release
1.1. It changes
the register map and nothing else that the chip sees: a CONTROL read now
completes with OKAY and reads zero in every state, and the read-only ID
register at 0x010 reads 0x00001801 (metal revision 1 in bits 7:0, the stash
depth of 24 in bits 12:8), as the interface specification's section
Registers gives. A write of ID, an access to ID whose ``hsize`` is not 2 and
every address outside the table still get ERROR. The change was made in the
metal and via layers alone, with spare cells, on the layouts of release 1.1:
every cell and its place, fill included, the outline and every pin shape of
both abstracts equal release 1.1's. Releases 1.0 (f24498d) and 1.1 (0fc17bd)
stay buildable from their commits. Commits after 55b89ae change documents
only.

Every figure below comes from the release run release-1.2
(``runs/release-1.2.rst``), made from a fresh clone of the release commit
with an empty build folder: ``make ci``, then ``make signoff`` with the
sign-off command's release bars (``signoff run --release``), then ``make
handoff narrow-handoff`` and ``make compare-abstracts`` against the views of
release 1.1. The paths through the change and the figures before and after
it are in ``runs/eco-1.rst``.

What changed
~~~~~~~~~~~~

- rtl/ holds the design as it ships, with the change in
  ``umq_ahb_regs`` and ``umq_pkg`` as ordinary RTL and its reason in the
  module. The layouts are built from the RTL of release 1.1, which the build
  gets back from ``eco/metal1.patch``, and equal the release run
  release-1.1's byte for byte before the change.
- A new flow stage, ``metal``, makes the change on the routed database of
  each revision (specification, section Late changes). Each revision takes
  19 spare gates and one spare SDFH from its four fabric clusters, cuts
  their ties, joins them to the AHB input buffers, ``error_first`` and the
  output buffers of hrdata[0], hrdata[11] and hrdata[12], hangs the flop on
  the nearest ``fab_clk`` leaf and restitches it into scan chain 7. The
  router took the 48 touched nets again with every other wire in place, and
  in the narrower revision moved four more nets' wires.
- Sign-off's frozen check holds base layers, pins, outline and ports of each
  revision to its release-1.1 layout: 0 cells added, removed, resized or
  moved, 48 nets rerouted in the base and 52 in the narrower revision. The
  equivalence check proves each changed netlist against the synthesis of the
  changed RTL, and ``make narrow-logic`` shows that the narrower revision's
  logic still differs from the base's only in repair buffering, sizing and
  the spares that serve the change.
- The floorplan check tells taken spares from free ones by the change's
  record, the scan check follows the restitched chain, which now has 163
  flops and inverts, and the hand-off chain file lists the new flop.
- The late clock-to-output arcs of hrdata[0], hrdata[11] and hrdata[12]
  are longer by up to 70 ps at SS, and the early ones of hrdata[11] and
  hrdata[12] shorter by up to 25 ps (*Integration of umq_filter*, section
  Metal revision 1). No arc was added or removed.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Base
     - Narrower revision
   * - sign-off command, ``--release``
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels,
       faults
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels,
       faults
   * - frozen against release 1.1
     - base layers, pins, outline and ports unchanged; 48 nets rerouted
     - base layers, pins, outline and ports unchanged; 52 nets rerouted
   * - check-reset (four-state reset, RTL)
     - PASS, 609 samples, 10 STATUS reads, 0 failures
     - the same RTL, run once with the base
   * - check-scan (shift through all eight chains)
     - PASS, 8 chains of 5,087 flops, 2,593 bits compared
     - PASS, 8 chains of 5,087 flops, 2,593 bits compared
   * - check-floorplan (floorplan, spare and scan rules, changed layout)
     - PASS, 15 rules, 20 spares taken and 442 free
     - PASS, 15 rules, 20 spares taken and 428 free, narrow outline
   * - check-utilization (frozen logic, placed)
     - PASS, 50.0% against 50%, spares 0.3% apart
     - PASS, 52.6% against 52.6%, spares 0.3% apart
   * - check-slvt
     - PASS, 2.3% SLVT (656 of 28,587 cells)
     - PASS, 2.3% SLVT (674 of 29,463 cells)
   * - check-clock, SS
     - PASS, insertion 282.0 ps, skew 32.1 ps, port registers 14.0 ps
     - PASS, insertion 288.0 ps, skew 56.3 ps, port registers 11.1 ps
   * - check-clock, FF
     - PASS, insertion 174.3 ps, skew 20.9 ps, port registers 8.8 ps
     - PASS, insertion 177.8 ps, skew 32.4 ps, port registers 7.4 ps
   * - pin comparison with the base
     -
     - PASS, 319 pins in place, 162 result pins moved 10.908 um west with
       their order and pitch
   * - logic against the base (``make narrow-logic``)
     -
     - PASS, frozen logic with the spares and the new flop's two chain
       neighbours excepted
   * - hand-off read-back and arc check
     - PASS
     - PASS
   * - abstract against release 1.1 (``make compare-abstracts``)
     - PASS, outline and all 483 pin shapes equal
     - PASS, outline and all 483 pin shapes equal

The release bars add the record check, which compares the run with
``runs/signoff.csv``, the check that nothing stands open in
``signoff/pending`` (it holds no rows), and the faults marked for releases
(none is configured). The command refuses ``--record`` together with
``--release``, so ``runs/signoff.csv`` was written by eco-1, a run with
``--record`` on each revision on the same layouts, before the release
commit. The record check passed its 18 items on each revision. The finished
and changed DEFs and netlists of the release run have the same checksums as
eco-1's (``runs/release-1.2.rst``).

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timing is sign-off's, at SS (0.63 V, 100 C) with 5% OCV, in the functional
mode unless the row says otherwise. Rows that the change did not move are
those of release 1.1 below.

.. list-table::
   :header-rows: 1
   :widths: 26 22 26 26

   * - Target
     - Specification
     - Base
     - Narrower revision
   * - core_clk
     - 943 ps (1.06 GHz)
     - setup slack +88.2 ps
     - setup slack +71.0 ps
   * - hold, every corner
     - met with 8 ps uncertainty
     - +7.7 ps (FF), +14.4 ps (TT), +24.1 ps (SS)
     - +8.4 ps (FF), +17.6 ps (TT), +33.7 ps (SS)
   * - scan shift
     - 10 ns on both clocks
     - setup slack +704.5 ps
     - setup slack +714.2 ps
   * - register map
     - CONTROL read OKAY and zero, ID 0x00001801
     - bench and gate-level simulation of the changed netlist pass
     - gate-level simulation of the changed netlist passes
   * - metal-only change
     - cells and places, fill included, as in release 1.1
     - 0 cells added, removed, resized or moved
     - 0 cells added, removed, resized or moved
   * - static IR drop
     - 2% of each rail
     - 0.74% (4.7 mV), estimate
     - 0.92% (5.8 mV), estimate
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
     - 53.5 mW on the workload, estimate
     - 53.6 mW on the workload, estimate

What was not run, or rests on an estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lists of releases 1.1 and 1.0 below hold for this release as well,
except that a metal-only change has now been made with the spares. In
addition:

- The change used every AO221 of the fabric clusters, and its address ORs
  reach up to 50.5 um, more than the 30 um that the spare rule gives for
  cluster placement (with over 360 ps of setup slack).
- The router of the narrower revision moved the wires of four untouched nets
  (``make metal-routes``). Sign-off passes them.
- The sign-off command's own mutant draw put no mutant on the new RTL lines,
  which rest on extra draws and on faults made by hand (``runs/tb-2.rst``).
  Ten extra draws left survivors in older logic, which are read one by one
  in ``runs/tb-3.rst``: none stands as a miss, but 28 of the 41 are taken
  as changing no allowed output or only what the specifications leave open.
- DRC is sampled as before, and the unjudged markers of the rules that stock
  blocks break too grew by 4 and 7. They were not read one by one.

Release 1.1
-----------

Release 1.1 is commit 0fc17bd. It adds spare cells to both layouts,
ready for a metal-only functional change, and changes nothing else that the
chip sees: the RTL and the function are those of release 1.0, and the
outline, the pins and every pin shape of both abstracts equal release 1.0's.
Release 1.0 stays buildable from its commit, f24498d. Commits after 0fc17bd
change documents only.

Every figure below comes from the release run release-1.1
(``runs/release-1.1.rst``), made from a fresh clone of 0fc17bd with an
empty build folder: ``make ci``, then ``make signoff`` with the sign-off
command's release bars (``signoff run --release``), then
``make handoff narrow-handoff``.

What changed
~~~~~~~~~~~~

- A flow stage between placement and the clock tree inserts clusters of spare
  cells (specification, section Spare cells). Each cluster holds two SDFHx1,
  a DFFASRHQNx1, an ICGx1, two INVx1, a BUFx2, NAND2x1, NOR2x1, AOI21x1,
  OAI21x1, XOR2x2, AO32x1 and AO221x1, and three tie cells, 17 cells and
  2.49 um2. Every standard cell lies within 30 um of a whole cluster, and
  the fabric registers have four clusters of their own. Inputs are tied
  through the cluster's tie cells, outputs are open, and the spare flops and
  clock gate are on no clock tree and in no scan chain.
- The base has 33 clusters (561 cells, 82.3 um2) and the narrower revision,
  which inserts its own by the same rule, 32 (544 cells, 79.8 um2). That is
  about 2% of the routed cells and 0.28% of each core, counted apart from the
  utilization of the frozen logic.
- The floorplan rule check holds the finished layouts to the plan with seven
  spare rules, the scan check and the hand-off chain file leave the tied-off
  spare flops out, and the hand-off constraint check passes over their tied
  clock pins.
- The netlists, GDS, SPEF and timing models carry the spares, and the clock
  trees and repair came out differently around them (``runs/spares-1.rst``).

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Base
     - Narrower revision
   * - sign-off command, ``--release``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels,
       faults
   * - check-reset (four-state reset, RTL)
     - PASS, 609 samples, 10 STATUS reads, 0 failures
     - the same RTL, run once with the base
   * - check-scan (shift through all eight chains)
     - PASS, 8 chains of 5,086 flops, 2,594 bits compared
     - PASS, 8 chains of 5,086 flops, 2,594 bits compared
   * - check-floorplan (floorplan, spare and scan rules, finished layout)
     - PASS, 13 rules
     - PASS, 13 rules, narrow outline
   * - check-utilization (frozen logic, placed)
     - PASS, 50.0% against 50%, spares 0.3% apart
     - PASS, 52.6% against 52.6%, spares 0.3% apart
   * - check-slvt
     - PASS, 2.3% SLVT (656 of 28,587 cells)
     - PASS, 2.3% SLVT (674 of 29,463 cells)
   * - check-clock, SS
     - PASS, insertion 281.9 ps, skew 32.1 ps, port registers 14.0 ps
     - PASS, insertion 288.0 ps, skew 56.3 ps, port registers 11.3 ps
   * - check-clock, FF
     - PASS, insertion 174.3 ps, skew 20.9 ps, port registers 8.8 ps
     - PASS, insertion 177.8 ps, skew 32.4 ps, port registers 7.4 ps
   * - pin comparison with the base
     -
     - PASS, 319 pins in place, 162 result pins moved 10.908 um west with
       their order and pitch
   * - hand-off read-back and arc check
     - PASS
     - PASS
   * - abstract against release 1.0 (``make compare-abstracts``)
     - PASS, outline and all 483 pin shapes equal
     - PASS, outline and all 483 pin shapes equal

With ``--release`` the sign-off command applies its release bars on top of a
plain run. Nothing may stand open in ``signoff/pending`` (it holds no rows),
every fault marked for releases must be caught (none is configured), and the
record check must compare the run with ``runs/signoff.csv`` rather than
write it. That check passed its 18 items on each revision, every figure
equal to its record. Every other check ran as in a plain run, DRC on the
same sample of windows. The command refuses ``--record`` together with
``--release``, so ``runs/signoff.csv`` was written by spares-1, a plain run
with ``--record`` on the same layouts (the finished DEFs of both revisions
are the same files), and the release run compared against it. Apart from
the simulation time, every figure of both sign-off reports equals that of
spares-1.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timing is sign-off's, at SS (0.63 V, 100 C) with 5% OCV, in the functional
mode unless the row says otherwise. Release 1.0's figures are in section
Release 1.0 below, and the two are compared in ``runs/spares-1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 26 22 26 26

   * - Target
     - Specification
     - Base
     - Narrower revision
   * - core_clk
     - 943 ps (1.06 GHz)
     - setup slack +88.2 ps
     - setup slack +71.0 ps
   * - hold, every corner
     - met with 8 ps uncertainty
     - +7.8 ps (FF), +14.4 ps (TT), +24.1 ps (SS)
     - +8.4 ps (FF), +17.7 ps (TT), +33.6 ps (SS)
   * - scan shift
     - 10 ns on both clocks
     - setup slack +704.7 ps
     - setup slack +714.2 ps
   * - port registers
     - within 30 ps of the mean arrival
     - 14.0 ps (SS), 8.8 ps (FF)
     - 11.3 ps (SS), 7.4 ps (FF)
   * - core clock skew, every sink
     - 80 ps
     - 32.1 ps (SS), 20.9 ps (FF)
     - 56.3 ps (SS), 32.4 ps (FF)
   * - insertion delay
     - 350 ps
     - 281.9 ps (SS)
     - 288.0 ps (SS)
   * - clock-pin slew at TT
     - 60 ps
     - 25.7 ps
     - 26.0 ps
   * - SLVT share
     - at most 35% of cells
     - 2.3%
     - 2.3%
   * - die area
     - at most 31,200 um2
     - 31,190.7 um2 (222.156 x 140.400 um)
     - 29,659.2 um2 (211.248 x 140.400 um)
   * - utilization
     - 50% at RTL freeze, about 53% for the narrower revision
     - 50.0% placed without spares, 51.4% routed with them
     - 52.6% placed without spares, 54.4% routed with them
   * - spare cells
     - about 1 to 2% of the cells, every cell within 30 um of a cluster
     - 33 clusters, 561 cells (2.0%), 82.3 um2, worst reach 28.9 um
     - 32 clusters, 544 cells (1.8%), 79.8 um2, worst reach 28.3 um
   * - static IR drop
     - 2% of each rail
     - 0.74% (4.7 mV), estimate
     - 0.92% (5.8 mV), estimate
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
     - 53.5 mW on the workload, estimate
     - 53.6 mW on the workload, estimate

The workload figures (2.00 cycles an operation, 5 cycles exact latency,
70 cycles wildcard latency) are those of release 1.0, from the same RTL and
bench.

What was not run, or rests on an estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The list of release 1.0 below holds for this release as well, with the DRC
sample of this run (69 of 345 windows of the base, 66 of 330 of the
narrower revision). In addition:

- No metal-only change has been made with the spares yet, so how well a real
  fix routes to them is untested. A spare flop that a change takes must be
  hung on the clock tree by hand, and a spare SDFH used as a plain flop stays
  out of the scan chains unless the change restitches one.
- The worst reach of 28.9 um on the base leaves 1.1 um against the 30 um
  rule. The rule holds for the finished layout, and a later change that adds
  cells far from every cluster would break it.

Known weaknesses
~~~~~~~~~~~~~~~~

The README lists them as of this release. The thinnest margin is still hold
at FF, +7.8 ps on the base and +8.4 ps on the narrower revision.

Release 1.0
-----------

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
~~~~~~~~~~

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
~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~

The README lists them (section Known weaknesses) as of this release. The
thinnest margin is hold at FF, +8.5 ps on the base and +7.5 ps on the
narrower revision, against the 8 ps of uncertainty already in the
constraints.
