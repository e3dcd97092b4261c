revb-1: revision B made on the five released layouts
=====================================================

Revision B adds the read-only HIGHWATER register and map revision 2 in ID
(specification, section Revision B). This run made the change in every
layer on each configuration's released layout with ``make revb-NAME``,
proved each result against revision B's synthesis, signed each off with
``signoff run signoff/NAME_revb.toml --record`` and ran its project checks
with ``make revb-checks-NAME``. It ran on this machine's build, whose start
layouts carry the checksums of ``make check-layouts``, from commits
f028bb7 to 324738d. It is not a release run: release 1.8 is made later from
a fresh clone, and the drc-full sweep of the changed dies is recorded with
it.

What the first attempts showed
------------------------------

The first version of the RTL compared each mark with the core's unregistered
occupancy and stash count, as the status registers take them. In the base's
change the stash mark then sat behind the stash count's adder tree, and the
flow read its path at +17.6 ps at SS, from ``u_stash.used[2]`` through four
FAx1 and four MAJx2 to ``mark_stash[2]``. The marks now follow the
registered status fields, and the snapshot takes the higher of each mark and
its field, so a snapshot's marks are never below its own fields. The mark
path then left the worst setup path of the base where the release had it.

The first ECO round repaired hold with the flow's 10 ps margin and added
1,278 buffers, because the start layouts pass hold at FF by 7 to 12 ps and
every end under the margin was padded, touched or not. The round now mends
only ends that miss, with every start cell held, and added 7 to 23 cells.

Three faults of the change stage were found by checks and mended before the
figures below:

- Sign-off's parasitics check found 139 nets of the base with partial
  parasitics and its power check could not read the SPEF: the new
  registers carried their bracketed names unescaped, where the database
  keeps every flat name escaped. The stage escapes them now.
- The narrower revision's port check found ``fab_rst_n`` feeding new logic
  with no buffer: its repair had split the port over three buffers and an
  inverter, and the stage fell back to the port's own net. The stage now
  joins the buffer with the most loads.
- The grade's equivalence check found 16 mark and snapshot registers whose
  next states differed from the synthesis: they had joined leaves behind a
  clock gate, which the stage took for free ``core_clk`` leaves. It now
  takes only leaves that reach the clock port through buffers and
  inverters, and the proof runs right after every change.

Results
-------

::

  SIGNOFF PASS umq_filter-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS umq_filter-narrow-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS umq_filter_fast-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS umq_filter_single_log-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS umq_filter_tall-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  frozen: ports, pins, pin_order, outline 0 changes; placement 0 changes beyond the listed removed cells
  mutants: 30 of 30 caught, control 20 of 20 caught (each configuration)
  revb-umq_filter-check-scan PASS  8 chains of 5136 flops, 2576 bits compared, 0 failing
  revb-umq_filter-check-snapshot PASS  worst slack 684.0 ps over 33 bits under the one-period bound

The 16 snapshot bits that revision B added stay under the crossing's bound
of one ``core_clk`` period, set from ``core_clk`` to ``fab_clk`` (SS, each
layout on its own parasitics). The worst of all 33 bits, from
``make check-snapshot``::

  revb-umq_filter-check-snapshot PASS  worst slack 684.0 ps over 33 bits under the one-period bound
  revb-umq_filter_narrow-check-snapshot PASS  worst slack 699.3 ps over 33 bits under the one-period bound
  revb-umq_filter_fast-check-snapshot PASS  worst slack 574.5 ps over 33 bits under the one-period bound
  revb-umq_filter_single_log-check-snapshot PASS  worst slack 715.4 ps over 33 bits under the one-period bound
  revb-umq_filter_tall-check-snapshot PASS  worst slack 672.1 ps over 33 bits under the one-period bound

and the new bits of the base (bit, arrival, required, slack in ps)::

  17 191.1 914.9 723.8    21 162.4 913.9 751.4    25 194.7 913.8 719.1    29 182.4 914.8 732.4
  18 170.6 915.1 744.6    22 161.5 914.8 753.3    26 173.7 915.6 741.9    30 178.3 916.0 737.7
  19 181.2 913.3 732.1    23 178.0 913.7 735.7    27 173.7 914.9 741.2    31 175.5 916.2 740.7
  20 241.1 925.1 684.0    24 175.2 913.7 738.5    28 170.8 916.4 745.6    32 180.5 913.9 733.4

The record check reads N/A in these runs, which wrote each configuration's
row of ``runs/signoff.csv``. Every project check passed on all five
(``check-reset`` on revision B's RTL, ``check-scan``, ``check-floorplan``
with the spare rules, ``check-slvt``, ``check-clock``, ``check-snapshot``,
and ``check-outline`` on the tall derivative). ``check-utilization`` judges
the start layout's floorplan sizing, which the change keeps, and was not run
on the changed layouts.

Figures against release 1.7, sign-off at SS unless noted:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrower
     - Grade
     - Single log
     - Tall
   * - setup, func
     - +84.5 (+88.2)
     - +63.3 (+71.0)
     - +33.4 (+33.4)
     - +47.1 (+57.1)
     - +105.3 (+120.5)
   * - hold, SS / FF
     - +24.1 / +6.4 (+24.1 / +7.7)
     - +31.2 / +9.1 (+8.4 at FF)
     - +22.8 / +6.2 (+12.1 at FF)
     - +15.8 / +2.7 (+28.3 / +7.1)
     - +23.2 / +8.2 (+23.1 / +8.6)
   * - shift setup
     - +686.9 (+704.5)
     - +704.6
     - +673.6 (+674.4)
     - +719.5 (+728.2)
     - +587.6 (+589.6)
   * - skew / insertion, SS
     - 32.1 / 282.1 (32.1 / 282.0)
     - 56.3 / 288.1 (56.3 / 288.0)
     - 52.5 / 299.9 (43.7 / 290.9)
     - 32.0 / 291.3 (31.9 / 291.0)
     - 50.7 / 309.9 (47.3 / 306.3)
   * - port registers, SS
     - 14.5 (14.0)
     - 11.1 (11.1)
     - 27.4 (18.2)
     - 14.2 (15.6)
     - 16.4 (16.1)
   * - SLVT
     - 2.3%
     - 2.3%
     - 2.0%
     - 3.2%
     - 5.1%
   * - IR drop, VDD / VSS
     - 0.51% / 0.74%
     - 0.60% / 0.92%
     - 0.59% / 0.75%
     - 0.51% / 0.77%
     - 0.51% / 0.51%
   * - workload power
     - 53.6 mW (53.5)
     - 53.6 mW (53.6)
     - 60.6 mW (60.5)
     - 50.9 mW (50.8)
     - 53.8 mW (53.7)

Release 1.7's figures are in parentheses where they moved or where the
release notes give them. The tall derivative's setup lost 15.2 ps, the
single-log derivative's 10.0 ps, the narrower revision's 7.7 ps and the
base's 3.7 ps, each on the same kind of path, from ``u_displace.active`` to
a key or chain macro's address, which now is the worst path of all four.
The tall derivative's path was traced in the flow's timer on the start and
the changed database (SS, each on its own parasitics)::

                                       start      revision B
  u_displace.active/QN, fanout / cap   3 / 2.4 fF  4 / 5.9 fF
  clock to QN                          74.7 ps     96.6 ps
  arrival at u_key1 addr_in[0]         1005.1 ps   1031.4 ps
  slack                                +116.1 ps   +89.9 ps

The rest of the path is unchanged to within 0.6 ps a stage. The new load is
``revb__23092_``, a BUFx10 that revision B's synthesis put on
``u_displace.active`` and that came with the cone that clears the marks.
The copy re-derives the core's APPLY decision from the busy flags behind it,
since a cone stops only at registers, and so taps ``u_displace.active``
again instead of sharing the net that already carries the decision. Sharing it
would need the equivalent nets of the start netlist, which the sweep does
not list; the release keeps the loss, as every configuration still meets
its limits. The single-log derivative's hold at FF fell from 7.1 to 2.7 ps,
on a new chain link from ``u_core.mark_stash[0]`` to a stash key register's
SI, which the ECO round leaves as it is since it does not miss. The grade's
hold at FF fell 5.9 ps. The grade's clock figures moved most: skew from
43.7 to 52.5 ps and the port register spread from 18.2 to 27.4 ps at SS,
within their 80 and 30 ps. Which new sinks moved them was not traced in
this run; run record revb-trace-1 traced it later.

Hand-off views
--------------

``make revb-handoff`` wrote and read back every view of the five
revisions B, with the timing models within 0.7 ps of the block at every
corner. ``make revb-compare-abstracts`` against release 1.7's views found
the outline and every pin shape equal on all five, and
``make revb-netlist-modules`` read the three top-level netlists together::

  compare-abstract: PASS, outline and every pin shape equal, 483 pins, 222.156 x 140.4 um (base, grade, single log)
  compare-abstract: PASS, outline and every pin shape equal, 483 pins, 211.248 x 140.4 um (narrower)
  compare-abstract: PASS, outline and every pin shape equal, 483 pins, 140.454 x 221.94 um (tall)
  check-netlist-modules: PASS, 3 netlists, 3 modules, none shared

Clock to result_data at SS in the views grew against release 1.7's: base
547.5 ps (531.6), narrower 592.2 (566.9), grade 551.3 (538.5), single log
575.9 (575.6) and tall 593.9 (565.3). The result queue is not part of the
change, and which clock or route change moved it was not traced in this
run; run record revb-trace-1 traced it later.

What was not run
----------------

The drc-full sweep of the five changed dies and a release run from a fresh
clone were not part of this run. The five sign-off runs each judged
sign-off's own DRC draw, which passed.
