ir-1: the stages' IR estimate against sign-off's
================================================

The finish and metal stages report a static IR drop of 1.68% for the base
and, on the grade's finish stage, 2.37%, which is over the 2% limit. Sign-off
reads 0.74% and 0.75% on the same layouts. The grade's eco stage reports no
figure of its own. This run traces the gap on the base's metal layout
(``build/umq_filter/metal``) and the grade's eco layout
(``build/umq_filter_fast/eco``), both as built from commit 302ed78, with
``flow/ir_compare.tcl``. That script solves each layout in the router for
the stages' inputs, then changes one input at a time until it reaches
sign-off's.

Commands::

  signoff run signoff/umq_filter.toml --only ir -j 4 -v --out build/ir1/signoff_base
  signoff run build/ir1/fast/umq_filter_fast.toml --only ir -j 4 -v --out build/ir1/signoff_fast
  make ir-compare, make fast-ir-compare (target text tried from a makefile of the build folder)

The grade's configuration was copied into the build folder with only its
``design`` path changed. The copy points to a design.json written by the
recipe of ``make fast-design``, because ``build/umq_filter_fast/design.json``
did not exist.

Cause
-----

The gap comes from the cells' activity. At the timer's default activity the
cells draw 26.2 mW in the base and 31.6 mW in the grade. On the workload they
draw 7.5 and 8.1 mW. Most of the difference is combinational (16.6 against
2.3 mW in the base). The timer gives every register output and input 0.1
toggles a cycle, and XOR trees, adders and the SRAM address muxes add their
inputs' rates up. So single cells reach about 9 to 18 toggles a cycle. In the
hottest 10.8 um square the cells draw 1.25 mW in the base and 1.70 mW in the
grade at default activity. On the workload the same cells draw 0.16 and
0.21 mW. In the grade the stage figure's worst drop lies on such a cluster.
In the base it lies at a row end beside a macro, where the cells draw 1.9
times the rows' mean.

The sources and the grid model explain little. The router's solver takes
every pin shape of a net as an ideal source, 20 on M7 and 13 on M8, whatever
``-source_type`` says. BUMPS, FULL and STRAPS gave the same figures, and no
current flowed in the M7 or M8 pieces. Sign-off turns the pins into wires and
feeds each net at its 13 M8 shapes alone, which costs up to 0.22 points. Both
tools use the same sheet resistances (M1 1.268 to M7 0.401 ohm a square, V1
to V3 17.2, V4 and V5 11.8, V6 and V7 8.2 ohm a cut). Setting sign-off's
values on the technology layers changed no figure in the router. The M8 and
M9 values differ (0.336 and 0.356 against 0.401 ohm a square), but they do
not count because the M8 shapes are sources in both tools. The macros count
16.0 mW in the stages and 46.0 mW in sign-off (Liberty's 30.0 mW, mostly
clock-pin energy, plus the limits' estimates). This moves the worst spots by
0.01 to 0.02 points, because every worst spot lies in the rows. On the same powers
and sources the router's solver still reads 0.09 to 0.27 points above
sign-off's. That part is the solver.

.. list-table::
   :header-rows: 1

   * - Worst drop, VDD / VSS
     - Base (metal)
     - Grade (eco)
   * - Stage inputs: default activity, macros 16 mW, all pin shapes
     - 1.07 / 1.68%
     - 2.22 / 2.37%
   * - Fed at the M8 pin shapes alone
     - 1.13 / 1.70%
     - 2.44 / 2.51%
   * - Macros at Liberty plus the estimates
     - 1.14 / 1.71%
     - 2.46 / 2.52%
   * - Workload (sign-off's inputs), router's solver
     - 0.62 / 0.83%
     - 0.86 / 1.01%
   * - Sign-off
     - 0.51 / 0.74% (4.69 mV)
     - 0.59 / 0.75% (4.72 mV)
   * - Specification's basis: cells 10 mW (grade 11.3), macros at the estimates
     - 0.63 / 1.07%
     - 1.16 / 1.38%

Power at SS by group, in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Base, default
     - Base, workload
     - Grade, default
     - Grade, workload
   * - Sequential
     - 7.53
     - 3.32
     - 8.44
     - 3.44
   * - Combinational
     - 16.58
     - 2.25
     - 20.63
     - 2.32
   * - Clock
     - 2.11
     - 1.95
     - 2.48
     - 2.32
   * - Cells
     - 26.22
     - 7.52
     - 31.55
     - 8.08
   * - Macros, Liberty
     - 30.05
     - 30.01
     - 33.89
     - 33.80
   * - Macros, limits' estimates
     - 16.00
     - 16.00
     - 18.60
     - 18.60
   * - Total in the IR analysis
     - 42.22
     - 53.53
     - 47.55
     - 60.49

The grade's stage takes the base's limits file, so its macros count 16.0 mW
and not the grade's 18.6 mW. The workload's totals equal sign-off's power
figures (53.528 and 60.486 mW).

Worst spots
-----------

.. list-table::
   :header-rows: 1

   * - Analysis
     - Base
     - Grade
   * - Stage, VSS
     - clkbuf_leaf_5_core_clk_tap2 (101.03, 91.80) on M1, 3.3 um east of
       u_key1, in the row ends beside the macro, 1.9 times the rows' mean
       power density
     - _26654_ (74.63, 90.72) on M1, an AO332x2 of the key and chain SRAM
       address logic (u_core.u_index to u_key1 and u_chain1), 4.3 um below
       u_chain0, 310 cells at 6.5 times the rows' mean
   * - Stage, VDD
     - clkbuf_leaf_0_core_clk_tap3 (162.27, 88.29), 2.5 um from u_sum0
     - _26654_ (74.63, 90.45)
   * - Sign-off, VSS
     - clkbuf_leaf_5_core_clk_tap2 (101.03, 91.80)
     - clkbuf_leaf_0_core_clk_tap2 (100.66, 92.88), 2.9 um east of u_key1
   * - Sign-off, VDD
     - u_link1.u_macro (85.23, 23.33), the macro's own node
     - clkbuf_leaf_0_core_clk_tap4 (171.13, 88.29), 2.8 um from u_log0

On the workload, every worst spot in the rows is a BUFx16f clock leaf buffer
of 20 to 24 uW at a row end beside a macro. These are among the highest-power
cells after the macros. At the stages' default activity the grade's worst
spot moves onto the address logic cluster.

Why the recovery raised the stage figure
----------------------------------------

The Vt moves are not the cause. Undoing them in the timer on the grade's eco
layout raises the default-activity power, because the lower Vt has the larger
internal energy in these libraries, and the drop rises or stays the same:

.. list-table::
   :header-rows: 1

   * - Grade eco, stage inputs
     - Group power
     - VDD / VSS
   * - As built
     - sequential 8.44, combinational 20.63 mW
     - 2.22 / 2.37%
   * - 4,577 RVT flops back to LVT
     - sequential 9.12 mW
     - 2.22 / 2.37%
   * - 1,581 LVT logic cells to SLVT
     - combinational 21.77 mW
     - 2.27 / 2.43%
   * - 17,705 RVT logic cells to LVT
     - combinational 22.68 mW
     - 2.26 / 2.41%

The 4,003 fewer hold buffers also remove default-activity power. What rose is
the peak of one cluster. The recovery's estimates from the extraction rules
act from placement on, so the grade was placed and repaired anew. The grade's
key and chain address logic now lies in one 10.8 um square that draws
1.70 mW at default activity, against 1.25 mW for the base's hottest square.
Release 1.3's grade layout (commit 259eb9a) was not rebuilt, so its hot spot
and its 1.86% were not traced.

Which figure stands
-------------------

The specification's derivation feeds each net at its M8 pins with the macros
at the estimates and the cells at about 10 mW. Sign-off's figure answers the
limit. It uses those sources and the whole grid from M1 to M8, with more
macro power (46.0 mW) and less cell power (7.5 mW). The stage figure prices
every net at default activity and is no figure for the limit.

The workload keeps both ports offered for most of the base run's 21,318
core cycles (4,732 headers and 5,022 probes at 2.0 cycles an operation). It has 44
wildcard results, but no displacement and no stash entry. So it is a busy
case but not a worst case, and its cells draw less than the 10 mW estimate.
The specification's-basis case (``estimate`` in the report) scales the
workload's cell powers to 10 mW for the base and to 11.3 mW for the grade
(10 mW times 0.943 / 0.833) and puts the macros at the estimates alone. It
reads 1.07% and 1.38% in the router's solver. It takes the workload's spread
of power over the cells, so logic that only displacement wakes gets no more
than its share.

Fix
---

``flow/ir_compare.tcl`` reads a finished database and a sign-off run's
``power/instances.tsv``. It reports the group powers and the five cases of
the first table, with each worst spot and what lies there. It fails when the
workload or the estimate case is over the limit, or when an input is missing
or does not match the layout. The stage cases are printed as not judged.
``make ir-compare`` and ``make fast-ir-compare`` run it after a sign-off run
of the ir check.

The stage figure is now labelled for what it is. The finish and metal stages
write it as ``ir_drop_default_activity_pct``, and the grade's stages take the
macro estimates of the grade's own limits file (18.6 mW), which left its
finish figure at 2.37%. Both stages were rerun, and ``make check-layouts``
found every released DEF and netlist unchanged.

From the base's report::

  stage: default activity, macros at signoff/umq_filter.limits.toml
    VSS  42.22 mW  10.60 mV  1.68% not judged at clkbuf_leaf_5_core_clk_tap2 on M1 (101.0340, 91.8000)
  workload: workload, macros at Liberty plus signoff/umq_filter.limits.toml
    VSS  53.53 mW   5.21 mV  0.83% pass       at clkbuf_leaf_0_core_clk_tap4 on M1 (171.1260, 88.0200)
  estimate: workload cells scaled to 10.0 mW, macros at signoff/umq_filter.limits.toml
    VSS  26.00 mW   6.73 mV  1.07% pass       at clkbuf_leaf_0_core_clk_tap4 on M1 (171.1260, 88.0200)
  IR COMPARE PASS: workload and estimate cases within 2.0%

The check was seen to fail on bad inputs. With the cells at 40 mW it read
4.24% on VSS and ended ``IR COMPARE FAIL: estimate VDD, estimate VSS over
2.0%``. A missing workload file stopped it, and so did the grade's instance
table on the base's layout (6,258 instances with no workload power). All
three exited with 1.

Not measured
------------

- Release 1.3's grade layout was not rebuilt. Its stage figure of 1.86% and
  sign-off's 1.16% were not traced, nor was the drop from 1.16% to 0.75%.
- The gap of 0.09 to 0.27 points between the router's solver and sign-off's,
  on the same inputs, is solver behaviour. Its source was not found.
- No activity other than the workload and the default was simulated. In
  particular no displacement or stash traffic was simulated.
- The chip grid above the block's M8 pins is outside both analyses.
