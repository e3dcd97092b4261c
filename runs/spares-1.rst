spares-1: spare cells in both revisions
=======================================

Release 1.0 had no spare cells, so a functional change after the base layers
were fixed would have needed every layer again. The flow of dbfc4cf inserts
them as a stage of its own between placement and the clock tree
(``flow/stage/spares.tcl``), in the clusters that the specification plans
(section Spare cells): 14 spares and three tie cells each, on a lattice of
26 um Manhattan reach, with four clusters for the fabric registers. The
narrower revision inserts its own after its placement by the same rule.

spares-1 is ``make signoff SIGNOFF_ARGS=--record`` on dbfc4cf in a working
build folder. The synthesized netlist was reused, since its inputs had not
changed, and every layout stage of both revisions was built again. Both
sign-off runs ended in SIGNOFF PASS and every project check passed::

  SIGNOFF PASS umq_filter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  check-floorplan           PASS  13 rules
  check-utilization         PASS  50.0% against 50%, 1 point either way, core 217.7 x 135.8 um for 50% at 1.6:1, spares 0.3% apart
  check-clock               PASS  SS: PASS, insertion 281.9 ps, skew 32.1 ps, port registers 14.0 ps; FF: PASS, insertion 174.3 ps, skew 20.9 ps, port registers 8.8 ps
  SIGNOFF PASS umq_filter-narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  narrow-check-floorplan    PASS  13 rules
  narrow-check-clock        PASS  SS: PASS, insertion 288.0 ps, skew 56.3 ps, port registers 11.3 ps; FF: PASS, insertion 177.8 ps, skew 32.4 ps, port registers 7.4 ps
  check-narrow-pins: PASS, 319 pins in place, 162 result pins moved 10908 dbu west with their order and pitch

The spare rules of the floorplan check read on the finished layouts::

  spare-clusters         PASS
      33 clusters (33 complete, 4 fab), 561 cells with ties, 82.3 um2
  spare-reach            PASS
      worst 28.9 um (load_slew9679 to cluster 24), fab worst 22.2 um over 164 registers (u_ahb_regs.write_seed1$_SDFF_PP0_ to cluster 00), reach 30.0 um
  spare-ties             PASS
      1320 spare inputs tied
  spare-isolation        PASS
      66 spare scan flops off the chains, 505 clock nets

The narrower revision has 32 clusters (4 fabric), 544 cells and 79.8 um2,
with a worst reach of 28.3 um. Its frozen comparison with the base's placed
netlist found no change in ports or logic once the spares were excepted. The
start netlist has no spares, because the base inserts them after placement
too, and the 96 tied-off spare flops count as added registers, so
``signoff/umq_filter_narrow.toml`` lists ``spare_*`` under ``frozen.except``
with its reason. Without that entry the check failed in a first run on the
same layout::

  FAIL  frozen       1 of 2 items passed, 30 s
          fail logic: 96 changes: spare_00_dffasrhqnx1_0 (added), spare_00_sdfhx1_0 (added), ...

With it the check passes and notes ``logic: frozen.except allows 96
changes``. The spare gates and tie cells, which drive nothing, are not
reported as changes at all.

Before and after
----------------

Release-1 figures are from the release run of release 1.0. Global-route
figures come from a first global route of each clock-tree database with the
flow's layers (the route stage of release 1.0 did not print them), and the
global route of every layout ended without overflow. Timing is sign-off's,
worst over both modes, in ps.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - base release-1
     - base spares-1
     - narrow release-1
     - narrow spares-1
   * - cells after routing
     - 28,175
     - 28,587 (561 spares)
     - 28,620
     - 29,463 (544 spares)
   * - hold buffers (tree stage + route stage)
     - 2,448 + 1,036
     - 2,467 + 788
     - 3,083 + 538
     - 3,026 + 833
   * - utilization of the frozen logic, placed
     - 50.0%
     - 50.0%, spares 0.28% apart
     - 52.6%
     - 52.6%, spares 0.28% apart
   * - utilization routed, spares included
     - 51.2%
     - 51.4%
     - 54.0%
     - 54.4%
   * - setup SS / FF
     - +43.2 / +261.6
     - +88.2 / +285.9
     - +59.8 / +281.7
     - +71.0 / +285.1
   * - hold SS / FF
     - +26.0 / +8.5
     - +24.1 / +7.8
     - +30.7 / +7.5
     - +33.6 / +8.4
   * - skew SS / FF
     - 47.4 / 24.2
     - 32.1 / 20.9
     - 52.7 / 29.7
     - 56.3 / 32.4
   * - insertion delay SS / FF
     - 302.5 / 185.8
     - 281.9 / 174.3
     - 288.7 / 176.4
     - 288.0 / 177.8
   * - port registers from the mean, SS / FF
     - 15.0 / 9.7
     - 14.0 / 8.8
     - 13.4 / 8.8
     - 11.3 / 7.4
   * - static IR drop
     - 0.74% (4.6 mV)
     - 0.74% (4.7 mV)
     - 1.05% (6.6 mV)
     - 0.92% (5.8 mV)
   * - power on the workload (leakage)
     - 53.7 mW (1.61)
     - 53.5 mW (1.60)
     - 53.6 mW (1.64)
     - 53.6 mW (1.61)
   * - global route: usage, tightest area, die above 100%
     - 11.96%, 122%, 3.5%
     - 12.00%, 124%, 3.5%
     - 12.90%, 122%, 2.5%
     - 12.95%, 122%, 2.5%
   * - router markers after detailed routing
     - 0
     - 0
     - 0 after one reroute
     - 0
   * - DRC deck, stock markers (not judged)
     - 46,558
     - 47,490
     - 45,225
     - 45,496

Causes
------

The spares take free sites of the legal placement and move no other cell, so
their own cost is their area (0.28% of each core), their leakage (within the
0.01 mW of the power figure) and their tie nets, which global routing barely
notices. The larger moves in the table come from the clock tree. The tree
builder and the legalizer after it see the spares as fixed cells, and the
trees come out different: on the tree stage's global route the base's latest
register arrived at 304.1 ps against 313.8 ps, so the register branches took
7 pads instead of 18 and the SRAM branches 5 instead of 9.

The base's setup gain of 45 ps is the path from ``result_ready`` into
``u_core.u_results.held_count[1]``, which led in release-1. There it passed
two hold buffers (``hold10632`` behind the port and ``hold10390`` before the
flop) that repair had added at the tree stage, and its hold slack at FF ended
at +41.1 ps. In spares-1 the path has no hold buffer, its hold slack at FF is
+16.1 ps, and its setup slack rose to +93.5 ps in the flow's own timing. The
worst setup paths are now the table addresses from
``u_core.u_index.u_displace.active`` (+94.4 ps) and the same
``held_count[1]`` endpoint from ``u_log1``'s read data (+88.2 ps). The
narrower revision's worst path is the same displacement address path as in
release-1, into u_key0 instead of u_key1, 11.2 ps better.

The narrower revision took 295 more hold buffers at the route stage, where
repair found 409 endpoints under its 15 ps hold margin after global routing
against 211 in release-1. A global route of each clock-tree database put 218
scan inputs (SI) under that margin against 73, and 66 data inputs against 24,
while the SRAM inputs stayed about as they were (119 against 109). A shift
path has no logic between two flops of a chain, so a change of skew between
neighbours shows up in full in its hold. We did not trace which leaf buffers
the new pairs straddle. The base went the other way, with 248 fewer.

The flow repeats itself exactly: a rerun of release 1.0's flow on eight
threads instead of four gave the same layouts to the last figure of every
stage summary. To see how far the tree moves when only the spares' places
change, we built both revisions twice more with the lattice at 25 and 27 um
(spares-1-p25 and spares-1-p27, working copies of dbfc4cf with that one
setting changed, timed with ``signoff run --only slack,clocks,electrical``
and check-clock):

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1
     - p25
     - spares-1 (26)
     - p27
   * - base clusters
     - none
     - 30
     - 33
     - 36
   * - base setup SS
     - +43.2
     - +129.0
     - +88.2
     - +69.4
   * - base hold FF
     - +8.5
     - +7.2
     - +7.8
     - +7.9
   * - base skew SS
     - 47.4
     - 54.8
     - 32.1
     - 49.4
   * - base insertion SS
     - 302.5
     - 278.6
     - 281.9
     - 279.9
   * - narrow setup SS
     - +59.8
     - +87.3
     - +71.0
     - +63.1
   * - narrow hold FF
     - +7.5
     - +4.8
     - +8.4
     - +10.3
   * - narrow skew SS
     - 52.7
     - 55.8
     - 56.3
     - 47.8
   * - narrow cells after routing, spares aside
     - 28,620
     - 28,799
     - 28,919
     - 28,827

Across these layouts skew moves by up to 23 ps and hold at FF by 5.5 ps with
nothing but the spare sites changed. Release-1 lies inside that spread for
skew on both revisions and for the narrower revision's hold. It lies outside
it in four figures, in the same direction in all three layouts:

- Setup at SS is better with spares, by 26 to 86 ps on the base, because the
  hold buffers on the ``result_ready`` path went, and by 3 to 28 ps on the
  narrower revision.
- The base's insertion delay at SS is 21 to 24 ps lower, with 2 to 7 register
  pads against 18. We did not trace why the latest register arrives earlier
  in every spare layout.
- Hold at FF on the base is 0.6 to 1.3 ps lower. The worst path of spares-1
  runs from ``scan_in[7]`` into ``u_ahb_regs.error_first`` (+7.8 ps), a
  shift input of the fabric domain, where release-1's ran from ``hwdata[2]``
  (+8.5 ps).
- The narrower revision carries 179 to 299 more cells besides its spares,
  18 to 36 um2 (0.1% of its core), nearly all hold buffers, while the base
  carries 149 to 485 fewer.

The last two are the spares' only cost beyond their own area and leakage,
and both are small against the margins. Release 1.1 keeps the 26 um lattice
of the specification.

Hand-off and cases
------------------

``make handoff narrow-handoff`` on these layouts first failed in the read-back
of the functional constraints, on the clock pins of the spare flops::

  check_setup: Warning: There are 99 unclocked register/latch pins.
  handoff sdc func: FAIL, 100 fault(s), 2 clocks (core_clk 943 ps, fab_clk 2000 ps), scan_en at 0, ...

Since 7c7709f that check passes over a pin of a spare whose every input is
tied, and counts it (99 pins on the base, 96 on the narrower revision). The
layouts rebuilt on 7c7709f were the same as those signed off here (equal
DEFs and netlist), and every hand-off check then passed, with the abstracts'
outline and pin shapes equal to release 1.0's. ``make check-cases`` on these
layouts passed all ten cases (``runs/checks-2.rst``).

Not run
-------

The variants p25 and p27 were not signed off in full, and their power, IR
drop and DRC were not measured.
