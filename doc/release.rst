Releases of umq_filter
======================

Each release ships the unexpected-message filter ``umq_filter`` for chip
integration: the base and the narrower revision, whose east edge is moved
in by 10.908 um as an ECO on the base's placed netlist (``eco/``), with
every pin other than a result pin at the base's coordinates (run record
narrow-1), and from release 1.3 on a 1.2 GHz grade beside them. Releases
1.0 and 1.1 have the same RTL (frozen at 046e4a2), and release 1.2 adds one
late change to it in metal alone, metal revision 1. Release 1.3 adds the
1.2 GHz grade of the base, and release 1.4 lays that grade out again with
far fewer hold buffers and less leakage. Release 1.6 adds a derivative with
one log macro, umq_filter_single_log, in the base's outline and pins, and
release 1.7 a derivative in a tall outline, umq_filter_tall, the base's RTL
laid out at 1:1.6 with every pin on the base's edge and in its order.
Release 1.8 ships revision B of all five configurations, the HIGHWATER
register made as an ECO in every layer on each released layout, whose RTL
is a patch on release 1.7's, and release 1.9 ships revision B again with
two mends of the core. Release 1.10 lays the narrower revision B out again
within the narrowing's utilization band. What the views carry and what the
chip must constrain is described in *Integration of umq_filter*. Section
Figures by configuration gives the figures of the five start layouts
against the targets as release 1.7 left them, sections Release 1.9 and
Release 1.10 those of the revisions B, and what is known to be weak today
is listed in section Known weaknesses at the end.

Release 1.10
------------

Release 1.10 is commit 250624a. It ships a new layout of the narrower
revision B and nothing else: its RTL, ports, pins, outline, register map and ID are release
1.9's, and the other four configurations' layouts are byte-equal to
release 1.9's.

Release 1.9's narrower revision B filled 54.52% of its core, above the band
of 52 to 54.5% under which the narrower revision was released, and its
sign-off configuration did not judge the band. Its change now joins, where
a cone of the new synthesis computes what a start net already computes,
that start net instead of copying the logic behind it. A simulation of both
netlists proposes such nets and Z3 proves each one, and the proof of the
whole changed netlist follows as before (specification, section Revision
B). On the narrower revision 71 start nets are joined, 233 cells are copied
instead of 361, and the layout fills 54.49%. Its sign-off configuration
holds the band again, and sign-off passes with it (run record revb-3).

The release run release-1.10 made every result again from a fresh clone of
the release commit: ``make ci`` passed 35 steps in 11.4 minutes, and ``make
signoff SIGNOFF_ARGS=--release`` ended in SIGNOFF PASS on all ten runs in
69 minutes, with every project check passed, the narrower revision B's
changed layout byte-equal to run revb-3's and the other four to release
1.9's, and every figure equal to those runs'. ``make drc-full`` passed on
every window of the narrower revision B's changed die (run record revb-3).

.. list-table::
   :header-rows: 1

   * - Figure (SS unless noted)
     - Narrower revision B (release 1.9)
   * - utilization
     - 54.49% (54.52%)
   * - cells added / removed / spares freed / repair cells
     - 284 / 36 / 20 / 8 (412 / 49 / 20 / 6)
   * - setup slack, func
     - +50.7 ps (+37.8 ps)
   * - hold slack at SS / FF
     - +24.5 / +7.0 ps (+21.3 / +4.4 ps)
   * - skew / insertion delay
     - 56.3 / 288.2 ps (56.4 / 288.2 ps)
   * - worst snapshot bit under the crossing bound
     - +707.1 ps (+694.9 ps)
   * - clock to result_data in the views
     - 567.1 ps (573.2 ps)
   * - rate, exact and wildcard latency (cycles)
     - 2.00, 5, 70 (the same)

The worst setup path still ends at ``probe_ready_q``, from the
``probe_valid`` port through five new gates. The other four configurations
keep the copied cones with which they were signed off in release 1.9.

Release 1.9
-----------

Release 1.9 is commit ed21145. It ships revision B of all five
configurations with two mends of the core's RTL, which every configuration
shares (specification, sections APPLY and Overflow and the hold behind an
exact probe):

- An APPLY written after a fabric reset is decided on its own. When the
  reset abandoned an APPLY that the core was deciding, release 1.8 answered
  the next APPLY with the abandoned one's outcome and never decided it, so
  apply_refused could read 0 while the core hashed with the older seeds.
- An exact probe accepted behind the pop that follows a scan is no longer
  held when that pop empties the log and clears the overflow flag. Release
  1.8 held issue until the probe's result was queued, four cycles lost each
  time.

The testbench's new runs apply_abandoned and overflow_clear fail on release
1.8's RTL and pass on release 1.9's (run record revb-2). Ports, pins,
outline, register map and ID 0x00001802 are unchanged. Each configuration's
revision B was made again on its released start layout with the mended
patch, so release 1.9's changed layouts replace release 1.8's.

Run revb-2 signed off each revision B with its project checks and wrote
their figures into the record. The release run release-1.9 made every
result again from a fresh clone of the release commit: ``make ci`` passed
35 steps in 13.8 minutes, and ``make signoff SIGNOFF_ARGS=--release`` ended
in SIGNOFF PASS on all ten runs (the five start layouts and the five
revisions B) in 81 minutes, with every project check passed and the five
changed layouts byte-equal to run revb-2's. The figures below are run
revb-2's, which the release run gave again, with release 1.8's in
parentheses.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless noted)
     - Base
     - Narrower
     - Grade
     - Single log
     - Tall
   * - cells added / removed / spares freed / repair cells
     - 412 / 52 / 20 / 11
     - 412 / 49 / 20 / 6
     - 387 / 53 / 0 / 12
     - 414 / 54 / 0 / 15
     - 409 / 53 / 0 / 10
   * - nets rerouted / start cells moved
     - 716 / 0
     - 712 / 0
     - 691 / 0
     - 715 / 0
     - 703 / 0
   * - setup slack, func
     - +25.9 (+84.5) ps
     - +37.8 (+63.3) ps
     - +21.5 (+33.4) ps
     - +32.9 (+47.1) ps
     - +44.9 (+105.3) ps
   * - hold slack at FF
     - +6.3 (+6.4) ps
     - +4.4 (+9.1) ps
     - +3.9 (+6.2) ps
     - +4.6 (+2.7) ps
     - +7.8 (+8.2) ps
   * - skew / insertion delay
     - 32.3 / 282.1 ps
     - 56.4 / 288.2 ps
     - 52.0 / 299.4 ps
     - 32.0 / 291.2 ps
     - 54.5 / 313.7 ps
   * - worst snapshot bit under the crossing bound
     - +707.6 ps
     - +694.9 ps
     - +575.9 ps
     - +715.2 ps
     - +676.9 ps
   * - rate, exact and wildcard latency (cycles)
     - 2.00, 5, 70
     - 2.00, 5, 70
     - 2.00, 5, 70
     - 2.00, 5, 70
     - 2.00, 5, 70

The worst setup path of four configurations now runs through the copied
cone of the overflow-hold mend into ``hdr_ready_q`` or ``probe_ready_q``,
and the single-log derivative's from ``u_displace.active`` (section Known
weaknesses). The grade's 10 start gates of the path from
``issue_data[64]`` to the chain macros were stepped to a faster threshold
flavor in place. ``make drc-full`` passed on all five mended dies, every window of each (run
record release-1.9).

What else changed
~~~~~~~~~~~~~~~~~

- The change stage takes change points that the sweep cannot reach from a
  list (``eco/revb/listed.txt``), gives a new buffer to an input port that
  drives inverters alone, keeps new cells within the spare rule's reach,
  and ends with a round after routing that steps the gates of a missing
  path to a faster threshold flavor (specification, section Revision B).
- Every sign-off configuration gives the right reason for allowing
  ``htrans[0]`` as an unread input: the slave treats BUSY as IDLE and SEQ
  as NONSEQ, so htrans[0] changes nothing.
- The narrower revision B's sign-off configuration did not hold the
  narrowing's utilization band (section Release 1.10).
- The interface specification bounds how late ``hdr_ready`` and span_full
  follow a removal, covers misses and probes behind other requests in its
  latency table, says that the core waits for the index clearing before it
  decides an APPLY and that a fabric reset does not set core_reset, and
  alone gives the ID value.

Release 1.8
-----------

Release 1.8 is commit 84cf540. It ships revision B of all five
configurations: the read-only HIGHWATER register at 0x014 and ID 0x00001802
(*Interface of umq_filter*, section Registers), made as an ECO in every
layer on each configuration's released layout (specification, section
Revision B). rtl/ and tb/ are release 1.7's, every start layout equals its
release (``make check-layouts``, 14 files equal), and revision B's RTL and
bench are the patch ``eco/revb/revb.patch``. The release-1.7 configurations
stay available unchanged.

Every figure below comes from the release run release-1.8, made from a
fresh clone of the release commit with an empty build folder and HOME.
``make ci`` passed 35 steps in 16.0 minutes. The five revisions B ended in
SIGNOFF PASS with the release bars, 30 checks passed on each, the record
check passed 18 of 18, mutants 30 of 30 and control 20 of 20 on each, and
every project check passed. Their changed DEF files are byte-equal to those
of run revb-1, whose change records give the figures of the change. The
kit flow's deck on every window (``make drc-full``) found no marker in a
rule that sign-off judges on all five changed dies; the narrower revision's
and the grade's were checked in the same build after the release script
had stopped (run record release-1.8).
The hand-off views of all five were read back, and their abstracts equal
release 1.7's.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless noted)
     - Base
     - Narrower
     - Grade
     - Single log
     - Tall
   * - cells added / removed / spares freed / repair cells
     - 288 / 33 / 20 / 8
     - 288 / 33 / 20 / 7
     - 282 / 33 / 0 / 16
     - 299 / 34 / 0 / 18
     - 285 / 34 / 0 / 10
   * - nets rerouted / start cells moved
     - 490 / 0
     - 484 / 0
     - 498 / 0
     - 497 / 0
     - 475 / 0
   * - setup slack, func (release 1.7)
     - +84.5 (+88.2) ps
     - +63.3 (+71.0) ps
     - +33.4 (+33.4) ps
     - +47.1 (+57.1) ps
     - +105.3 (+120.5) ps
   * - hold slack at FF (release 1.7)
     - +6.4 (+7.7) ps
     - +9.1 (+8.4) ps
     - +6.2 (+12.1) ps
     - +2.7 (+7.1) ps
     - +8.2 (+8.6) ps
   * - skew / insertion delay
     - 32.1 / 282.1 ps
     - 56.3 / 288.1 ps
     - 52.5 / 299.9 ps
     - 32.0 / 291.3 ps
     - 50.7 / 309.9 ps
   * - worst snapshot bit under the crossing bound
     - +684.0 ps
     - +699.3 ps
     - +574.5 ps
     - +715.4 ps
     - +672.1 ps
   * - worst path through the new cells (flow's timer)
     - +173.2 ps, ``haddr[11]`` to ``read_highwater``
     - +189.2 ps, ``haddr[11]`` to ``read_highwater``
     - +83.2 ps, ``status_occupancy[2]`` to ``mark_occupancy[0]``
     - +211.6 ps, ``status_occupancy[2]`` to ``snapshot[25]``
     - +187.7 ps, ``status_occupancy[3]`` to ``snapshot[24]``

The paths through the new cells come from ``make revb-new-paths-NAME``,
added after the release commit, on run revb-1's layouts, whose DEF files
equal the release run's. The losses on ``u_displace.active``'s paths,
which the new cells load but do not lie on, and their cause are in run
record revb-1 and section Known weaknesses.

What else changed
~~~~~~~~~~~~~~~~~

- ``make drc-full`` gives each die's judgement the sweep's draws that it
  reads as prerequisites, so it runs from an empty build. The latch-up rule
  was tried on tiles of the base die with 32 um of context and ran out of
  memory on 14 of 15 tiles (run record lup-1); the tap-reach rule stays its
  stand-in.
- CI applies revision B's patch, runs sign-off's design and bench checks on
  its RTL, makes the change on the base's placed database and proves it
  against revision B's synthesis.

Commits after 84cf540 change no RTL, constraint, layout script or limit.
``make revb-handoff`` takes the changed database as made (commit e27f975),
``make check-layouts`` holds the five revisions B's final DEF and netlists
too (24 files), ``make revb-new-paths-NAME``, ``revb-port-delays-NAME`` and
``revb-clock-trace-NAME`` report the change beside the start layout, one
corner a session, and ``make signoff`` builds every layout in one make and
then runs the ten sign-offs three side by side (commit ae8a0be). Run
signoff-5, ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of
ae8a0be, ended in SIGNOFF PASS on all ten runs in 78 minutes, with every
figure equal to release-1.7's and release-1.8's. The list of make targets
moved from the README to *Make targets of umq_filter*.

Release 1.7
-----------

Release 1.7 is commit 34bab4d. It adds the derivative in a tall outline,
umq_filter_tall, and ships the base, the narrower revision, the 1.2 GHz
grade and the derivative with one log macro as in release 1.6: their RTL,
synthesis, layouts and views are unchanged. Commits after 34bab4d change
run records, documents, the checksums of ``make check-layouts``, which now
hold the tall derivative's final DEF and netlist as well, add a make
target for its hold census, and make ``make drc-windows`` place a clip by
its vias' centres (commit e7f8bdf).

Every figure below comes from the release run release-1.7, made from a
fresh clone of the release commit with an empty build folder and HOME.
``make ci`` passed 32 steps in 14.6 minutes. All five configurations ended
in SIGNOFF PASS with the release bars, 30 checks passed on each of the four
older ones and 29 on the tall derivative, whose frozen check does not apply.
The record check passed 18 of 18 on each, every project check passed, and
the mutants check read 30 of 30 and control 20 of 20 on each. The four older
configurations' GDS are byte-equal to release 1.6's, and their abstracts'
outline and pins compare equal. The kit flow's deck on every window of
the tall derivative's die found no marker in a rule that sign-off judges,
and sign-off's draw with two more passed.

The derivative in a tall outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base's RTL stands one level down under a thin top, ``umq_filter_tall``,
that connects every port, so the GDS top cell, LEF macro, Liberty cell and
netlist top module carry the derivative's name and one chip library can hold
it beside the base and the single-log derivative (specification, section
Derivative in a tall outline). Its ports, register map (ID 0x00001801),
modes, clocks, budgets and cycle counts are the base's. The die is
140.454 x 221.940 um (31,172.4 um2), the core 136.134 x 217.620 um at 1:1.6
within a row and a site. The macros stand in a north and a south row with a
logic band across the middle, the result pins between the two log macros on
the east edge at 0.240 um, and every pin on the base's edge in the base's
order (``make check-outline``).

.. list-table::
   :header-rows: 1

   * - Figure (SS unless noted)
     - Base
     - Tall derivative
   * - setup slack, func
     - +88.2 ps
     - +120.5 ps (the ``result_ready`` port to the result queue's
       ``out_data[137]``)
   * - hold slack, SS / FF
     - +24.1 / +7.7 ps
     - +23.1 / +8.6 ps
   * - shift setup slack
     - +704.5 ps
     - +589.6 ps
   * - cells, synthesis / routed with spares
     - 21,207 / 28,587
     - 21,207 / 27,809
   * - hold buffers
     - 3,254
     - 2,628
   * - utilization, placed / routed
     - 50.0% / 51.4%
     - 49.9% / 51.2%
   * - SLVT
     - 2.3%
     - 5.2%
   * - skew / insertion delay
     - 32.1 / 282.0 ps
     - 47.3 / 306.3 ps
   * - static IR drop, worst rail / near the macro rows
     - 0.74% / 0.74% near the log
     - 0.51% / 0.51%
   * - workload power
     - 53.5 mW
     - 53.7 mW
   * - clock to result_data in the views, SS / minimum period, SS
     - 531.6 / 861.2 ps
     - 565.3 / 827.4 ps

The derivative runs the base's stages from its own settings with its own
floorplan script, which finds the macros by query and derives its columns
from their widths. It takes five fabric spare clusters, hold repair of
missed ends only and slew repair in the ECO round, each for a fault of an
earlier layout (run record tall-1). At placement every path class but the
SRAM-to-SRAM paths lost against the base's, seven of them by 27 to 94 ps,
each from the data flow crossing the band; in the final layout every class
keeps more margin than the base's.

What else changed
~~~~~~~~~~~~~~~~~

- The spare stage cuts each share of registers along the longer side of
  their spread, the floorplan rules and the path classes take an instance
  prefix, and the floorplan rules the macro rows of a tall die. None of it moved
  a released layout (``make check-layouts``, 12 files equal).
- ``make check-outline`` holds the tall derivative's aspect ratio, die area,
  pin edges and pin order against the base's abstract or DEF, and fails on
  the case outline-pins-swapped.
- ``make check-netlist-modules`` reads three hand-off netlists.
- ``make tall-region-congestion`` reads the route guides over the band and
  the key-to-chain channels, with a map; ``make tall-ir-near-rows`` reads the
  IR drop near each macro; ``make single-trace-paths`` traces the single-log
  derivative's two largest path-class losses (run record single-2).
- The README is shorter, with the detail of each configuration in section
  Figures by configuration. CI covers the tall derivative through placement
  and spares and took 14.6 minutes in the release run, within the 20 asked
  for.

Release 1.6
-----------

Release 1.6 is commit fed8231. It adds a derivative with one log macro,
umq_filter_single_log, and ships the base, the narrower revision and the
1.2 GHz grade as in release 1.5: their RTL, synthesis, layouts and views are
unchanged. Commits after fed8231 change run records, documents and the
checksums of ``make check-layouts``, which now hold the derivative's final
DEF and netlist as well (commit 8a350a9).

Every figure below comes from the release run release-1.6, made from a
fresh clone of the release commit with an empty build folder and HOME.
``make ci`` passed 24 steps in 13.7 minutes. All four configurations ended
in SIGNOFF PASS with the release bars and 30 checks passed, the record check
passed 18 of 18 on each, every project check passed, and the mutants check
read 30 of 30 and control 20 of 20 on each. The base's, the narrower
revision's and the grade's GDS are byte-equal to release 1.5's, and every
abstract's outline and pins compare equal, the derivative's with the base's.
The kit flow's deck on every window of the derivative's die found no marker
in a rule that sign-off judges, and sign-off's draw with two more passed.

The derivative
~~~~~~~~~~~~~~

The log's two fakeram_256x128 are one fakeram7_256x256 holding two records
a row, so the block has nine macros (specification, section Derivative with
one log macro). An adapter between the core's two log ports and the macro
holds each even record in a pair register until the odd record of its row
comes, writes the row whole, and serves a read of the held record from the
register. The core and every other unit are the base's files, unchanged.
The derivative has the base's outline, pins, ports, register map (ID
0x00001801), modes, clocks, budgets and cycle counts, and its ports behave
as the base's cycle for cycle: the lockstep bench drove both tops with
every run of the testbench and no output differed.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless noted)
     - Base
     - Derivative
   * - setup slack, func
     - +88.2 ps
     - +57.1 ps (u_displace's table register to u_chain0's address)
   * - hold slack, FF
     - +7.7 ps
     - +7.1 ps
   * - cells, synthesis / routed with spares
     - 21,207 / 28,587
     - 21,816 / 26,746
   * - hold buffers
     - 3,254
     - 1,085
   * - utilization, placed / routed
     - 50.0% / 51.4%
     - 50.2% / 51.2%
   * - SLVT
     - 2.3%
     - 3.2%
   * - skew / insertion delay
     - 32.1 / 282.0 ps
     - 31.9 / 291.0 ps
   * - workload power
     - 53.5 mW
     - 50.8 mW
   * - static IR drop, worst rail / near the log
     - 0.74% / 0.74%
     - 0.77% / 0.51%

The derivative runs the base's stages from its own settings, which add
kept port buffers, estimates from the extraction rules, chains by clock
leaf, hold repair of missed ends only and spare reach over the rows, each
for a fault of its first layout (run record single-1).

What else changed
~~~~~~~~~~~~~~~~~

- The testbench takes its top from ``UMQ_TOP``, and its directed run has
  four cases of the pairing, which pass on both tops.
- The pipeline model checks every read of the derivative's log against the
  base's two macros, with three faulty variants that fail.
- The floorplan rules have tap-reach, which stands in for the latch-up rule
  ACTIVE.LUP.1 on every die: every standard cell lies within 30 um of a tap
  in its own row. The three older dies pass it unchanged, at 25.5 um at
  worst.
- ``make check-netlist-modules`` reads the base's and the derivative's
  hand-off netlists together and fails on a module that both define with
  different contents.
- The constraints find the fakeram macros by name pattern, so the same files
  serve the derivative. The synthesis and equivalence scripts take the top
  and the macros from the design, and the layout scripts take the log
  column and the clock taps from the settings. None of it moved a released
  layout.
- CI covers the derivative and takes 14 minutes, within the 20 asked for.

Release 1.5
-----------

Release 1.5 is commit c54dbd9. It ships the three layouts of release 1.4
unchanged (the base and the narrower revision as in release 1.2, the grade
as in release 1.4) and adds the checks that a tape-out asks for. No RTL,
constraint or limit changed, and no check found a fault that would change a
layout. Commits after c54dbd9 change documents and run records only.

Every figure below comes from the release run release-1.5, made from a
fresh clone of the release commit with an empty build folder and HOME:
``make ci``, the whole sign-off of each configuration with the release bars
and their project checks, ``make drc-sweep``, ``make check-layouts``,
``make handoff narrow-handoff fast-handoff`` and ``make compare-abstracts``
against release 1.4's views, and ``make drc-windows``. ``make ci`` passed 16 steps in 9.5 minutes. All
three configurations ended in SIGNOFF PASS with 30 checks passed, the record
check passed 18 of 18 on each, every project check passed, and the mutants
check read 30 of 30 and control 20 of 20 on each. Every hand-off view equals
release 1.4's, the GDS files shape for shape, and every abstract's outline
and pins compare equal. Sign-off's own draws and the sweep's four a die
checked 159 of the base's 345 windows, 150 of the narrower revision's 330
and 160 of the grade's 345, all clean, and our own check of every window
(drc-1, on GDS files of the same sha256) found no marker in a rule that
sign-off judges.

What changed
~~~~~~~~~~~~

- DRC beyond the sample (run record drc-1). ``make drc-sweep`` makes four
  further sign-off draws of each die and prints their verdicts, and
  ``make drc-windows`` places each draw's clips in the die's grid, since a
  draw's folder does not name its windows. The draws favour the dense logic,
  so they cannot reach every window. ``make drc-full`` runs the kit flow's
  deck on every window of each die as our own check and judges its markers
  against the rules that sign-off leaves unjudged. It found none in another
  rule. The latch-up rule needs more context than a window gives and stays
  unjudged there.
- The fabric-reset cases of the old own bench now run in the main
  testbench's resets run, and the own bench is gone (run record tb-4). The
  grade's control mutant 100 (``error_first`` without its reset) is caught,
  and control reads 20 of 20 on every configuration's draw. The ten extra
  draws left the same survivors as tb-3, less three that the proof did not
  decide this time.
- The two IR-drop figures are traced (run record ir-1). The stages price the
  cells at the timer's default activity, about 3.5 times their workload
  power, and now write their figure as ``ir_drop_default_activity_pct``,
  the grade's with its own macro estimates. Sign-off's figure answers the
  2% limit, and ``make ir-compare`` and ``make fast-ir-compare`` set the
  stages' inputs, sign-off's and the specification's estimate side by side.
- ``make check-layouts`` holds the grade's final DEF and netlist to release
  1.4's checksums too, and fails on a bad input (``tests/cases``).
- The GDS is streamed without time stamps, so the same layout gives the
  same bytes and sign-off runs on equal inputs can be compared.
- The README was shortened, and the release history and known weaknesses
  moved here.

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
fresh clone of the release commit with an empty build folder: ``make ci``
(16 steps passed in 7.8 minutes), ``make signoff`` with the release bars for
all three configurations (every project check passed on each),
``make handoff narrow-handoff fast-handoff`` and ``make compare-abstracts``
against release 1.2's views. Each abstract equals release 1.2's, and the
grade's equals the base's.

The grade of release 1.3 stays buildable from its release commit: in a
fresh clone of 259eb9a, ``make fast-handoff`` (or ``make fast-signoff``)
builds it again in ``build/umq_filter_fast/``, with the eco stage's DEF of
md5 400011d0... as the release-1.3 run recorded. Releases 1.0 (f24498d),
1.1 (0fc17bd) and 1.2 (55b89ae) stay buildable from their commits as
before.

What changed
~~~~~~~~~~~~

The census of release 1.3's grade (run record recover-1) found 81% of its
hold buffers on scan inputs between chain neighbours that hang on different
clock leaves, not at the SRAM pins. It traced the gap that made the grade's
eco round necessary to two causes. The estimates were priced from the kit's
layer values, which read long chain-head wires up to 13 ps slow, and the
hold repair also padded ends that already met the margin (1,030 buffers for
8 ends in one round). The settings below answer both, and run records
recover-2 to recover-4 give their steps.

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
   * - hold slack at SS
     - met
     - +35.7 ps
     - +37.2 ps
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
   * - utilization routed
     - none
     - 51.8%
     - 50.7%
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
  of the finished layout. The timing repair after the clock tree and at
  global route closed every path class, so neither the RTL nor the macro
  places changed, and no useful skew or retiming was needed.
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
   * - utilization, placed / routed
     - 50%
     - 50.0% / 51.4%
     - 50.0% / 51.8%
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

Every figure below comes from the release run release-1.2 (run record
release-1.2), made from a fresh clone of the release commit with an empty
build folder: ``make ci`` (ten steps passed), then ``make signoff`` with the
sign-off command's release bars (``signoff run --release``), then ``make
handoff narrow-handoff`` and ``make compare-abstracts`` against the views of
release 1.1. The figures equal those of eco-1, the run that first signed the
change off, and run record eco-1 gives the paths through the change and the
figures before and after it.

What changed
~~~~~~~~~~~~

- rtl/ holds the design as it ships, with the change in
  ``umq_ahb_regs`` and ``umq_pkg`` as ordinary RTL and its reason in the
  module. The layouts are built from the RTL of release 1.1, which the build
  gets back by applying ``eco/metal1.patch`` in reverse to a copy of rtl/
  (``eco/metal.mk``), and equal the release run release-1.1's byte for byte
  before the change.
- A new flow stage, ``metal`` (``flow/stage/metal.tcl``, with the plan in
  ``flow/umq_filter/metal_change.tcl``), makes the change on the routed
  database of each revision (specification, section Late changes). Each
  revision takes 19 spare gates and one spare SDFH, found by query, from
  its own four fabric clusters, cuts their ties, joins them to the AHB
  input buffers, ``error_first`` and the output buffers of hrdata[0],
  hrdata[11] and hrdata[12], hangs the flop on the nearest ``fab_clk``
  leaf and restitches it into scan chain 7. The router took the 48 touched
  nets again with every other wire in place, and in the narrower revision
  moved four more nets' wires.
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
eco-1's (run record release-1.2).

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
  which rest on extra draws and on faults made by hand (run record tb-2).
  Ten extra draws left survivors in older logic, which are read one by one
  in run record tb-3: none stands as a miss, but 28 of the 41 are taken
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
(run record release-1.1), made from a fresh clone of 0fc17bd with an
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
  trees and repair came out differently around them (run record spares-1).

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
Release 1.0 below, and the two are compared in run record spares-1.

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

Thinnest margin
~~~~~~~~~~~~~~~

The thinnest margin was still hold at FF, +7.8 ps on the base and +8.4 ps on
the narrower revision. Section Known weaknesses lists the weaknesses as they
stand today.

Release 1.0
-----------

Release 1.0 is commit f24498d. It ships the unexpected-message filter
``umq_filter`` in two revisions for chip integration: the base, and the
narrower revision, whose east edge is moved in by 10.908 um as an ECO on the
base's placed netlist. Both revisions have the same RTL (frozen at 046e4a2),
the same scan-inserted netlist apart from repair buffering and sizing, and the
same pins apart from the x coordinate of the 162 result pins. Commits after
f24498d change documents only.

Every figure below comes from the release run release-1 (run record release-1),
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

One fault of the sign-off command was met on the way to this release (run
record signoff-1). Its mutants check simulates a rewritten form of the RTL in
which an indexed part-select write becomes a part-select with a negative
start, and that simulator wraps the start to 0. The three such writes in
``rtl/umq_index.sv`` therefore select the half by the slot bit, the same
logic in a form that every tool reads alike. That change is commit 046e4a2,
at which the RTL was frozen.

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
  input (run record checks-1), is not part of CI and was not repeated in
  the release run.
- No chip-level route or timing run used the views. Pin access under the
  abstract's obstructions and the shift-mode timing of the hand-off netlist
  were not checked.
- signoff/pending and tb/pending hold no rows: nothing is open against a
  target.

Thinnest margin
~~~~~~~~~~~~~~~

The thinnest margin was hold at FF, +8.5 ps on the base and +7.5 ps on the
narrower revision, against the 8 ps of uncertainty already in the
constraints.

Figures by configuration
------------------------

These are the figures of each start layout against the targets, as
release 1.7 ships them and revision B starts from them (section Release 1.8
gives the revisions B's), each from the run that heads its column: eco-1 for the base (the run
that signed off metal revision 1), recover-4 for the 1.2 GHz grade and
single-1 for the derivative with one log macro and tall-1 for the
derivative in a tall outline. The release runs release-1.4 to release-1.7
read the same for the base and the grade, release-1.3 the same for the
base, release-1.6 and release-1.7 the same for the single-log derivative,
and release-1.7 the same for the tall one. Timing is sign-off's, at SS (0.63 V, 100 C) with 5% OCV, in the
functional mode unless the row says otherwise. The SRAMs have typical-only
views and the specification's power estimates, so timing into and out of
them, power and IR drop are estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 17 17 17 17 18

   * - Target
     - Specification
     - Base (eco-1)
     - Grade (recover-4)
     - Single log (single-1)
     - Tall (tall-1)
   * - core_clk
     - 943 ps (1.06 GHz), grade 833 ps (1.2 GHz)
     - setup slack +88.2 ps (func, SS)
     - setup slack +33.4 ps (func, SS)
     - setup slack +57.1 ps (func, SS)
     - setup slack +120.5 ps (func, SS)
   * - fab_clk
     - 2.0 ns
     - met within the same slack
     - met within the same slack
     - met within the same slack
     - met within the same slack
   * - scan shift mode
     - 10 ns on both clocks
     - setup slack +704.5 ps
     - setup slack +674.4 ps
     - setup slack +728.2 ps
     - setup slack +589.6 ps
   * - hold, SS and FF
     - met with 8 ps uncertainty
     - +24.1 ps (SS), +7.7 ps (FF)
     - +37.2 ps (SS), +12.1 ps (FF)
     - +28.3 ps (SS), +7.1 ps (FF)
     - +23.1 ps (SS), +8.6 ps (FF)
   * - port budgets
     - 380 ps on headers and probes, 425 ps on results, 1.0 ns on AHB-Lite
     - constrained and met (sign-off's sdc and slack items)
     - constrained and met, result_ready +33.4 ps
     - constrained and met, result_data +153.9 ps
     - constrained and met, result_ready +120.5 ps
   * - port registers
     - within 30 ps of the mean arrival
     - 14.0 ps (SS), 8.8 ps (FF)
     - 18.2 ps (SS), 11.5 ps (FF)
     - 15.6 ps (SS), 8.8 ps (FF)
     - 16.1 ps (SS), 11.7 ps (FF)
   * - core clock skew
     - 80 ps
     - 32.1 ps (SS), 20.9 ps (FF), over every sink, the macros included
     - 43.7 ps (SS), 27.6 ps (FF)
     - 31.9 ps (SS), 20.4 ps (FF), u_log's clock pin included
     - 47.3 ps (SS), 25.5 ps (FF), the ten macros' clock pins included
   * - insertion delay
     - 350 ps
     - 282.0 ps (SS)
     - 290.9 ps (SS)
     - 291.0 ps (SS)
     - 306.3 ps (SS)
   * - SLVT share
     - at most 35% of cells
     - 2.3%
     - 2.0%
     - 3.2%
     - 5.2%
   * - outline
     - 1.6:1, die at most 31,200 um2, the grade in the base's outline and
       pins, the tall derivative at 1:1.6
     - core 217.8 x 136.1 um, die 31,190.7 um2
     - the base's, every pin shape equal (frozen check,
       ``make compare-abstracts``)
     - the base's, every pin shape equal (frozen check,
       ``make compare-abstracts``)
     - 1:1.6, core 136.134 x 217.620 um, die 31,172.4 um2, every pin on the
       base's edge in its order (``make check-outline``)
   * - utilization
     - 50% of the placed scan netlist
     - 50.0% placed without spares, 51.4% routed with them
     - 50.0% placed, 50.7% routed
     - 50.2% placed against the base's target of 50%, 51.2% routed
     - 49.9% placed against the base's target of 50%, 51.2% routed
   * - spare cells
     - about 1 to 2% of the cells, every cell within 30 um of a cluster
     - 561 cells (2.0%) in 33 clusters, 82.3 um2, worst reach 28.9 um
       (spares-1), 20 of them taken by metal revision 1
     - 561 cells in 33 clusters, worst reach 29.8 um, all free
     - 595 cells in 35 clusters, every row within reach, all free
     - 510 cells in 30 clusters (5 for the fabric), worst reach 29.4 um,
       all free
   * - metal-only change
     - cells and places, fill included, as in release 1.1
     - 0 cells added, removed, resized or moved, 48 nets rerouted
     - not applicable, the grade is a layout of its own
     - not applicable, a layout of its own
     - not applicable, a layout of its own
   * - register map
     - CONTROL read OKAY and zero, ID 0x00001801
     - bench and gate-level simulation of the changed netlist pass
     - the same, ID 0x00001801
     - the same, ID 0x00001801
     - the same, ID 0x00001801
   * - ports and registers of the derivative
     - the base's at every port and register, cycle for cycle
     -
     -
     - both tops in lockstep over every testbench run, no output differs
       (``make lockstep-full``)
     - the base's RTL under a thin top, every port connected; the
       testbench and gate-level simulation pass at its level
   * - signal layers
     - M1 to M7
     - routing check passed
     - routing check passed
     - routing check passed
     - routing check passed
   * - static IR drop
     - 2% per rail
     - 0.74% (4.7 mV), estimate, and 1.07% with the cells at the
       specification's estimate (ir-1)
     - 0.75% (4.7 mV), estimate, and 1.38% with the cells at the
       specification's estimate (ir-1)
     - 0.77% (4.9 mV), estimate, and 0.51% within 5 um of u_log
     - 0.51% (3.2 mV), estimate, and at most 0.51% within 5 um of a
       macro of the north or south row (release-1.7)
   * - insert or exact probe rate
     - one every 2 cycles
     - 2.00 cycles an operation
     - 2.00
     - 2.00
     - 2.00
   * - exact probe latency
     - 6 cycles
     - 5
     - 5
     - 5
     - 5
   * - wildcard latency
     - 72 cycles
     - 70
     - 70
     - 70
     - 70
   * - planned size
     - about 48,000 cells, corrected in the specification
     - 21,312 after synthesis of the layouts' RTL (21,207 for the shipped
       RTL), 28,587 routed with spares
     - 21,396 after synthesis at 833 ps, 25,468 routed (307 hold cells)
     - 21,816 after synthesis, 26,746 routed (1,085 hold buffers against the
       base's 3,254)
     - 21,207 after synthesis (the base's), 27,809 routed (2,628 hold
       buffers against the base's 3,254)
   * - stash depth
     - 16 planned, 8 to 24
     - 24
     - 24
     - 24
     - 24
   * - DRC, LVS, routing
     - clean
     - no violation, LVS passed, no router marker, every window clean in our
       own check except the latch-up rule (drc-1)
     - the same as the base
     - no violation on sign-off's draw, every window clean in our own check
       but the latch-up rule, for which tap-reach stands in, LVS passed, no
       router marker (release-1.6)
     - no violation on sign-off's draw and two more, every window clean in
       our own check but the latch-up rule, for which tap-reach stands in,
       LVS passed, no router marker (release-1.7)
   * - power
     - not a target
     - 53.5 mW on the workload, estimate
     - 60.5 mW, estimate (leakage 1.53 mW)
     - 50.8 mW, estimate (the 256x256 at 4.0 mW)
     - 53.7 mW, estimate

The narrower revision's figures are those of eco-1 in section Release 1.2,
with the rows that its change did not move in section Release 1.1. Its east
edge is moved in by 1/20 against a target of about 53% utilization, and it
reads a core of 206.9 x 136.1 um, 54.4% routed, setup slack +71.0 ps at SS,
hold slack +8.4 ps at FF and 52 nets rerouted by its change. It was not
built at 1.2 GHz and has no derivative.

Known weaknesses
----------------

These stand as of release 1.10. They were found by reasoning or by the runs,
and none of them fails a check today.

Revision B
~~~~~~~~~~

These stand for revision B as released in 1.9, and in 1.10 for the
narrower revision (run records revb-1, revb-2, revb-3, release-1.9 and
release-1.10).

- The change stage finds its change points by the equivalence checker's
  sweep with registers paired by name. A change that renamed a register
  would show as a new register and a dead one, and the stage would copy a
  register that needs none. Revision B renames none.
- The sweep's runs start from reset, so a register whose next state changes
  only in a state that they do not reach is a change point only if
  ``eco/revb/listed.txt`` names it. The overflow-hold mend needed three
  such names. A register missed there would still fail the proof that runs
  after every change, as the three did on three configurations before they
  were listed (run record revb-2).
- On the base, the grade and the two derivatives the change copies each
  cone back to registers and macro outputs. The cone of the overflow-hold
  mend is the whole grant of the ingress, with the hit compare behind the
  displacement hold, and its copies lie up to 50 um from the ingress. The
  worst setup path of the base, the grade and the tall derivative runs
  through those copies, from ``probe_valid`` or ``hdr_valid`` or from a
  chain macro's read data to ``hdr_ready_q`` or ``probe_ready_q``. Setup
  slack against release 1.8 fell from +84.5 to +25.9 ps on the base, from
  +33.4 to +21.5 ps on the grade, from +105.3 to +44.9 ps on the tall
  derivative, and from +47.1 to +32.9 ps on the single-log derivative,
  whose worst path starts at ``u_displace.active`` (next item). Joining
  start gates of the same function and inputs instead of copying them was
  tried, and it hung the new loads on start nets of critical paths
  (-36.7 ps on the grade, run record revb-2). The narrower revision's
  change joins start nets proved equal to its cones instead, and its worst
  path, +50.7 ps against +63.3 ps in release 1.8, still ends at
  ``probe_ready_q`` through five new gates after the ``probe_valid`` port
  buffer (run record revb-3).
- The narrower revision's cones join only the start nets that the
  simulation proposes, at most four a net and those with the fewest loads
  first, and the choice reads no timing: a joined net may lie on a
  critical start path. On the narrower revision the round after routing
  stepped 5 start gates of one such path to a faster flavor (run record
  revb-3). An equal start net that the random draws do not propose is
  never joined, which costs area and no correctness, since the proof of
  the whole changed netlist follows.
- On the base, the grade and the two derivatives the cone that clears the
  marks still loads ``u_displace.active`` and the core reset
  synchronizer's output again, as in release 1.8, because a copied cone
  stops only at registers. The single-log derivative's worst setup path
  runs from ``u_displace.active`` to a chain macro (+32.9 ps). On the
  narrower revision the cone joins start nets that follow both registers
  and loads neither; the other four keep the layouts that release 1.9
  signed off.
- On the grade the copied cone loads ``issue_data[64]`` 47 um away, and the
  start path through that flop's other load to the chain macros missed by
  3.5 ps until the round after routing stepped 10 of its start gates to a
  faster threshold flavor. That round acts only on ends that miss, by the
  change stage's own timing, which read the base's worst path through the
  new cells at +2.1 ps where the flow's report reads -6.5 ps and sign-off
  +25.9 ps (run record revb-2).
- A new flop joins the nearest leaf with fewer than 24 sinks, above the
  tree's clusters of 20, so the leaves nearest the new logic fill to 24
  sinks first. The leaf is chosen by distance, not by arrival: in the grade
  new snapshot bits joined the leaf that already held the latest sinks at
  the far end of its wire, and became the latest sink and the widest port
  register, so skew and port register spread grew by 8.3 and 8.7 ps (to
  52.0 and 26.9 ps at SS, within 80 and 30 ps; run records revb-trace-1 and
  revb-2).
- The testbench measures the bound on old marks after a taken APPLY from the
  STATUS read that shows the APPLY taken, not from the edge at which
  apply_pending clears, so it checks a slightly looser bound than the
  interface specification states. On the final RTL no read after the
  outcome showed old marks, so the allowance is not exercised; a mutant
  that never clears the marks fails it.
- A HIGHWATER bit 16 stuck at 0 is caught only by the highwater and directed
  runs, since the random and registers runs never reach the overflow.
- The ECO round mends only ends that miss, so a new scan link keeps what it
  has: the single-log derivative's hold at FF is +4.6 ps.
- The clock to result_data in the views grew against release 1.7 by
  25.5 ps at SS on the grade, where the cone of the APPLY mend's
  ``abandoned`` flag hangs one more load on the core reset synchronizer's
  output, which gates result_data, and by 0.1 to 6.8 ps on the base and
  the derivatives. On the narrower revision it is 0.2 ps above release
  1.7's (run record revb-3).

Timing margins
~~~~~~~~~~~~~~

- Hold at FF is the thinnest margin. It passes by 7.7 ps on the base and
  8.4 ps on the narrower revision (eco-1), and in revision B by 6.3 and
  7.0 ps (revb-3 for the narrower revision), with 3.9 ps on the grade, +4.6 ps on the single-log
  derivative and 7.8 ps on the tall one (revb-2). The 1.2 GHz grade's eco round
  repairs hold to 13 ps on the extracted layout (+12.1 ps in sign-off) with
  32 cells. The grade's estimate before detailed routing still reads the
  worst chain head 6 ps slow against the extraction, which is the shape of
  its global route (run record recover-1).
- The clock trees came out differently around the spare cells. Against
  release 1.0 the base's hold at FF is 0.7 ps lower, and the narrower
  revision carries 295 more hold buffers (about 30 um2), on shift paths
  between neighbouring chain flops (run record spares-1).
- Sign-off prices the 0.16 um clock wires of the SRAMs like default-width
  wires. The flow allows for it with 16 ps more hold uncertainty at the SRAM
  clock pins during repair. The route stage reroutes at the default width
  any such net whose wide wire keeps a fault, which release 1.0's narrower
  revision needed for one net and release 1.1 did not (run record clock-2).

The derivative in a tall outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- At placement every class but the SRAM-to-SRAM paths loses margin against
  the base, the summary's writes 94 ps and the probe fan-out 65 ps, because
  the data flow crosses the band and the logic of one flow stands 40 to
  110 um apart. The tree and route repairs recover every class, so the
  final layout keeps more margin than the base in each.
- Hold at FF passes by 8.6 ps, about as thin as the base's 7.7 ps.
- The ECO round's slew repair was added for one hold buffer that drives a
  write-data bit into both log macros. The route stage's hold repair can
  still place such a buffer on a net that spans both macro rows, and only
  the ECO round catches its slew.
- The worst IR drop of the die, 0.51% on each rail, stands near the macro
  rows (beside u_log0 and at u_link1), as an estimate from the
  specification's macro powers (run record release-1.7).
- Its skew, 47.3 ps at SS (54.5 ps in revision B), is above the base's
  32.1 ps, from the longer tree of the tall core, and its clock-to-output times are up to
  34 ps longer than the base's; both stay inside their targets.
- The outline and pin check compares each edge's pin order with the base's
  abstract, but not the pins' spacing against the chip's slot, which the
  chip must check.

The derivative with one log macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every path class of the flow's reading lost 20 to 75 ps against the base
  but the summary's and the AHB slave's (run record single-1). Sign-off
  reads +57.1 ps against the base's +88.2 ps. The two largest losses were
  traced on the released layouts (run record single-2). The wildcard class
  lost the route stage's repair, which worked on the base only because its
  tree stage had slowed that logic below the 20 ps margin. The worst
  probe-fanout path lost 151 ps of data path to placement (its lookup key
  register 27 um further east than in the base) and 48 ps to the skew
  between two column taps. Why placement moved the lookup registers east is
  still open.
- The pair register's outputs drive both the macro's write data and the
  bypass. The hold repair put the write data's hold buffers at the register,
  ahead of the split, so the bypass path carries about 130 ps of them
  (+61.1 ps in the second layout of single-1, +53.2 ps in the flow's
  reading of the released one).
- Hold at FF passes by 7.1 ps (a header input into its register), about
  as thin as the base's 7.7 ps.
- A core reset empties the pair register, but the first write after a reset
  loads it again before any log read, so no output shows the reset and no
  test can catch its loss.
- The lockstep bench runs the RTL of both tops in the simulator, not their
  netlists. It compares the outputs 1 ps after each clock edge and on every
  change, so a difference shorter than that is not seen.
- The pipeline model checks the derivative's log only without displacement
  (that configuration did not finish with it), starts from reset without a
  reset during operation, and takes the scan's confirm read earlier than the
  RTL does (*Murphi models of umq_filter*, section Single log).
- Sign-off's frozen check reads its start as a design of the configuration's
  name, so the derivative's starts from a copy of the base's signed-off DEF
  with only the DESIGN line renamed (``make single-frozen-start``, which
  fails on any other difference).
- The hand-off netlists are flat, one module each, so
  ``make check-netlist-modules`` compares their top names in practice. It
  does not compare the cell or macro masters that the netlists use.
- The derivative's top repeats the base's top wiring, because the base's
  files stay as released. A change to ``rtl/umq_filter.sv`` must be made in
  ``rtl/umq_filter_single_log.sv`` too, and only the lockstep bench would
  show one that was missed.
- The route demand at the log macro's edge is read from the route guides,
  which overstate it. The router's own count (no overflow) is the verdict.

The 1.2 GHz grade
~~~~~~~~~~~~~~~~~

- The grade's Vt moves spent its setup slack down to +33.4 ps at SS
  (result_ready into the result queue, +52.0 ps in release 1.3). They keep
  35 ps on global routes, and nothing else holds the 25 ps target after
  extraction. The moves pick cells by the worst slack over both loaded
  corners and stop after 16 rounds, so about 1,300 LVT cells with slack
  stay LVT.
- The grade's chains are stitched twice, by location at placement and by
  clock leaf after the tree, and flops move between chains of one clock.
  The chain report of the placement gives the lengths that the scan check
  holds the netlist to, not the order. The order stands in the hand-off's
  chain file. The re-stitch prices a step between leaves with the flow's
  derates of 1.05 and 0.95 written into it.
- The merge of hold runs checks hold only at the endpoints of the paths
  through each run, and a merged cell may be slower at FF than the run it
  replaced (setup and limits bound it). It kept 38 cells in the grade.
- The stages' IR figure (``ir_drop_default_activity_pct``) prices the
  cells at the timer's default activity, 26.2 mW on the base and 31.6 mW on
  the grade against 7.5 and 8.1 mW on the workload, and reads 1.68% and
  2.37%. It compares layouts and is not judged. Sign-off's 0.74% and 0.75%
  answer the limit, and ``make ir-compare`` reads 1.07% and 1.38% with the
  cells at the specification's estimate. The workload runs no displacement
  and no stash traffic, and the router's solver reads 0.1 to 0.3 points above
  sign-off's on the same powers for a reason not found. Release 1.3's grade
  was not rebuilt, so its 1.86% and 1.16% were not traced (run record ir-1).
- The grade's shift constraints count the scan ports' budgets from a
  register behind a stash clock gate. scan_en holds that gate open in shift,
  and OpenSTA then passes no clock through it, so in a chip's OpenSTA run the
  four chain heads fed by those ports show as unconstrained in shift.
  Sign-off times them, and the hand-off check passes them over for that
  reason.
- The grade's ID reads as the base's, so the block cannot tell software
  which grade it is. The chip's own identification must do that.

Spare cells and metal revision 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Metal revision 1 used all four AO221, three of the four AO32 and three
  NAND2 and NOR2 of the fabric clusters. A later fabric change therefore has
  no AO221 near the fabric logic. The address ORs reach up to 50.5 um
  (base) and 48.2 um (narrower revision), more than the 30 um that the spare
  rule gives for cluster placement, and those paths have over 360 ps of
  setup slack on the 2 ns clock. The spares are chosen greedily, nearest
  first in the plan's order, which is not the shortest total wire.
- The router of the narrower revision moved the wires of four nets that the
  change did not touch (fab_rst_n among them) while it cleared its markers.
  Sign-off passes them, and ``make metal-routes`` lists them.
- The metal change is found and checked by function, but its plan names the
  spare masters and the RTL register ``u_ahb_regs.error_first``, and the
  comparison of the narrower revision's logic with the base's excepts the
  two chain neighbours of the new flop by name.
- The worst distance from a cell to a whole cluster is 28.9 um on the base,
  1.1 um inside the 30 um rule. The checks know the spares by their name
  prefix and their insertion record. A DEF does not carry the dont-touch
  mark, so the floorplan check holds each spare's master and place to the
  record instead.

Verification
~~~~~~~~~~~~

- The fabric-reset cases of the resets run are directed, each at one
  reset alignment, and the random runs still drive IDLE through fabric
  resets. The proof of equivalent mutants varies between runs: in the ten
  extra draws of tb-4 three mutants that tb-3 had proved equivalent stayed
  undecided and counted as survivors (run record tb-4).
- The sign-off command's own mutant draw put no mutant on the new RTL lines
  of metal revision 1. Extra draws put two there (both caught), and the rest
  of the new lines are covered by 30 faults made by hand, of which the bench
  caught 29. The thirtieth cannot change an output (run record tb-2).
- Ten extra draws of the mutants check (seeds 2 to 11) met the bars every
  time, and their 41 distinct survivors in older logic were read one by one
  (run record tb-3). 13 are now caught by new directed checks, 14 change no
  output that the interface allows, and 14 change only what the
  specifications leave open. The last class includes three that let STATUS
  copy a snapshot that is still changing, which the bench cannot see in
  simulation.
- The bench's own set-up check in the apply run (that the APPLY write was
  driven at the fabric edge after it was queued) reads the current time
  rather than the address phase's. It failed once on a mutant that only
  changes which ready is raised while both ports are idle (run record tb-3,
  section Open points).
- The testbench takes from the specification the window in which the readys
  are low during a displacement, and the time within which the core decides
  an APPLY, because the interface specification gives neither. A scan's
  effect on STATUS is bounded only by its result transfer, span_full is
  judged apart from the other STATUS fields, and a taken APPLY in the random
  runs comes only with traffic paused (run record tb-1).
- The testbench and the sign-off command simulate the SRAMs with our own
  models, which return the stored word on a read and do not model a read in
  a write cycle.
- The equivalence check of CI proves the change in two steps, the synthesis
  against the RTL and the changed netlist against the synthesis, because a
  one-step proof ended without an answer.
- The equivalence checks treat an X of the RTL as free and do not look for
  glitches on clocks and resets (two clocks).
- The testbench keeps the seeds in use unknown after an APPLY lost to a
  fabric reset until a later APPLY is taken. A core reset, which puts the
  reset seeds back, does not clear that state in the bench, so a header
  accepted after such a reset fails the run as a bench fault. No test
  reaches it.
- Under Verilator, which sign-off's bench check uses, the bench's drivers
  assign with non-blocking statements inside tasks started from initial
  blocks, and Verilator runs those as blocking. The checks were not read
  for a difference that this could make at an exact edge.
- The abandoned-APPLY test covers a fabric reset 0 to 11 fabric cycles
  after the APPLY's OKAY behind a scan and 0 to 5 behind the index
  clearing. At delay 0 the reset lands before the request reaches the
  core, so that case passes on release 1.8's RTL as well.

Layout checks
~~~~~~~~~~~~~

- Sign-off's DRC draws favour the dense logic, so its draws cannot reach
  every window. The sweep's four draws a die and the sign-off run's own
  reach about 46% of each of the three older dies' windows, and the
  derivatives' three draws (the sign-off run's and two of the sweep) 34% of
  the tall die's (release-1.7). Our own check runs the kit flow's
  deck on every window with 1 um of margin, but the latch-up rule
  ACTIVE.LUP.1, which needs 30 um of context, is not judged there, and its
  whole-die run did not end (run record drc-1). On tiles of the base die
  with 32 um of context it ran out of memory on 14 of 15 tiles (run record
  lup-1), so it is still not judged on any die. Since release 1.6 the
  floorplan rule tap-reach stands in for it on every die: every standard
  cell lies within 30 um of a tap in its own row, measured from the cell's
  farther side edge (25.5 um at worst on each die). It leaves out devices
  inside the macros and the deck's own way of merging the active.

Hand-off views
~~~~~~~~~~~~~~

- The hand-off timing models carry the block's OCV in their setup and hold
  checks but not in their clock-to-output arcs or clock tree paths, and the
  maximum delay on ``fab_rst_n`` into the core domain is dropped from them.
  *Integration of umq_filter* says what the chip constrains instead.
- No chip-level route or timing run used the views, so pin access under the
  abstract's obstructions and shift timing of the hand-off netlist are
  unchecked.
