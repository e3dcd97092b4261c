single-2: the wildcard and probe-fanout losses of the derivative, traced
========================================================================

The derivative umq_filter_single_log meets timing in every path class, but
record single-1 left its losses against the base unexplained. Its two
largest are traced here on the released layouts, the derivative's
``eco/6_eco.odb`` (release-1.6 checksums of DEF and netlist) and the base's
``metal/6_metal.odb`` (eco-1's). Nothing was rebuilt and no layout, setting
or flow file was changed. Every figure is at SS on the flow's timer, with the
constraints read as sign-off reads them, 5% OCV and the 28 ps uncertainty.

The class reports were made again first. ``make single-paths PATH_STAGE=eco
PATH_COUNT=30000`` and ``make paths PATH_STAGE=metal PATH_COUNT=30000`` wrote
the same reports that single-1 had left, so the ranking stands::

  class          base (eco-1)   derivative   loss
  wildcard       +122.4         +47.3        75.1
  probe-fanout   +101.9         +59.9        42.0
  log-read       +100.8         +63.2        37.6
  other           +90.1         +53.2        36.9
  sram-address    +81.8         +47.9        33.9

How the paths were traced
-------------------------

``make single-trace-paths`` runs ``flow/trace_paths.tcl`` and writes to
``build/umq_filter_single_log/trace/`` alone. It makes both class reports
afresh, takes the four worst endpoints of each of the two classes from each
layout and traces every such pair (startpoint and endpoint) in both layouts.
For each path it splits the slack into the launch clock (late arrival at the
start register's clock pin), the capture clock (early arrival of the
capturing edge, less one period), reconvergence credit, setup time, and the
data path, which it lists stage by stage with cell and wire delay, fanout,
load, wire length, place and the kind of cell (as synthesized, or added or
rebuilt by a repair). It also gives each endpoint's own worst slack from any
start, the place and clock of a few register groups, and the late clock
arrival of every sink by column tap.

The same trace runs on every earlier stage database of both layouts. The two
tree databases are also priced on global routes that the script makes in
memory, as the route stage prices the design ahead of its repair, with the
derivative's extraction rules for estimates. Those figures are labelled
"tree stage on routes" below. Skew is capture less launch, so it carries
the derates and a negative skew costs slack.

No traced path in either layout has a hold buffer on it.

Wildcard: the base's cone was rebuilt by the route stage's repair
-----------------------------------------------------------------

The derivative's worst wildcard path runs from ``u_scan.base[1]`` to
``u_scan.winner_age[8]`` (+47.3 ps). It is the base lane subtracted from the
picked lane of the oldest-lane stage. The same pair has +166.9 ps in the
base, a loss of 119.6 ps. The cells take 119.9 ps of it, the skew 4.0 ps
and the reconvergence credit 2.6 ps, while the wires give back 1.2 ps and
the setup time 5.7 ps. Both registers sit on tap 3 in both layouts, and the
wires add under 5 ps in either. The difference is in the cells::

  base        data 716.9 = cells 712.0 + wires 5.0 over 20 stages, 68.0 um of wire;
              register 1, rebuffer 1, synthesis 14, remap 4; L 5, R 5, SL 10
  derivative  data 835.7 = cells 831.9 + wires 3.8 over 21 stages, 49.8 um of wire;
              register 1, synthesis 20; L 14, R 7

In the base, ``base[1]`` drives three pins, one of them a BUFx2 that drives
15 more. Four cells of the cone were rebuilt and ten are SLVT. In the derivative
the cone is as synthesized, with no SLVT cell, and ``base[1]`` drives 11
pins itself (103.8 ps against 76.8 ps at the flop's output).

The stage history shows where the base's cells came from. The rebuilt cells
first appear in the route stage. That stage repairs setup to a 20 ps margin,
and on the tree database's global routes the base's winner_age endpoints
were under it (+15.5 ps at ``winner_age[8]``, +18.8 ps at ``[7]``). The
repair rebuilt the cone and left those ends at +165 to +180 ps. The
derivative's same endpoints started routing at +64.8 and +68.5 ps, above the
margin, so the repair had no reason to touch them, and routing and
extraction then took them down to +47.3 and +57.9 ps.

The base's cone came under the margin because its tree stage had slowed it.
At placement, with ideal clocks, the base's pair had +229.1 ps, with 12 SLVT
cells and no RVT cell on the path. In the tree database it had +45.1 ps, with
4 SLVT and 11 RVT cells. The derivative's tree stage changed its cone far
less (+135.9 to +71.2 ps). The base's tree stage pads hold on every end near
the margin, not only on those that miss it (its layout carries 3,254 hold
buffers against the derivative's 1,085), and hold repair can resize cells
around the buffers that it adds. That is the likely source of the swaps,
but we did not isolate it. Synthesis itself gave the derivative's cone two
more stages and 38.7 ps less slack before placement.

So the wildcard loss is lost resizing. The base's margin is the route stage's
repair overshooting on a cone that its own tree stage had made critical. The
derivative's cone never came under the margin and keeps its synthesized
cells. Note that the base's worst wildcard path (``probe_tag[11]`` to
``match_lanes[5]``, +122.4 ps) has +251.4 ps in the derivative, so the class
did not lose as a whole. Over the 380 endpoints that both class reports
put in the wildcard class, the median loss is 3.7 ps.

Probe-fanout: clock columns and a wider placement of the lookup registers
-------------------------------------------------------------------------

The derivative's worst probe-fanout path runs from ``u_index.lookup_key[30]``
to ``u_index.decide_hit[2]`` (+59.9 ps, +263.5 ps in the base). Of the
203.6 ps, the skew takes 47.9 ps, the data path 150.7 ps (cells 145.6 ps,
wires 5.1 ps) and the reconvergence credit 5.8 ps::

  base        slack 263.5  launch 251.5 (clkbuf_leaf_70_core_clk_tap1)
              capture 240.3 (clkbuf_leaf_51_core_clk_tap1)  skew -11.2
  derivative  slack 59.9   launch 285.2 (clkbuf_leaf_13_core_clk_tap2)
              capture 226.1 (clkbuf_leaf_27_core_clk_tap1)  skew -59.1

The launch register stands 27 um further east in the derivative (104.3, 44.0
against 77.1, 48.1 um), in tap 2's column, and its data path carries 187 um
of wire against 114 um. The register drives 8 pins (8.2 fF, 107.9 ps)
against 3 (3.0 fF, 80.3 ps), two of its fanout buffers drive 23 and 18 pins,
and an OR5x1 drives 25 um of wire in 113.7 ps::

       8    8.2  110.4  107.9  393.1 ^ u_core.u_index.lookup_key[30]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      23   19.6  105.7   92.8  485.9 ^ rebuffer3445/Y (BUFx3_ASAP7_75t_R)
       5    3.4   54.3   44.1  529.9 v rebuffer399/Y (INVx1_ASAP7_75t_L)
      18   18.7   75.9   72.8  602.7 v rebuffer5598/Y (BUFx3_ASAP7_75t_R)
       1    0.5   17.2   70.9  673.7 v _34856_/Y (AO32x1_ASAP7_75t_R)
       1    1.4   27.6   55.1  728.8 v _34857_/Y (AO221x1_ASAP7_75t_R)
       1    6.0   82.6  113.7  842.4 v _34861_/Y (OR5x1_ASAP7_75t_R)

The logic itself is no slower. Before placement the pair has +309.2 ps in
the derivative and +312.3 ps in the base. The loss appears at placement
(+89.4 against +282.0 ps with ideal clocks), where the lookup registers spread
east, and the tree adds the skew. As for the wildcard class, the base's
decide endpoints started routing under the margin (``decide_hit[2]`` at
-61.3 ps from ``commit_row[6]``) and were repaired to +89 to +161 ps. The
derivative's started at +31 to +97 ps and were left alone.

The clock part is systematic. Each tap serves the column between two macro
west edges, with a leaf tree of its own. The derivative's columns hold very
different numbers of sinks from the base's, and its tap 1, which clocks
every decide register, arrives 18 ps ahead of tap 2, where 43 of the 64
lookup registers sit. In the base the two taps arrive within 2.1 ps.
Late clock arrival by tap, at every register and macro clock pin, from
``base.metal.txt`` and ``single.eco.txt`` of ``make single-trace-paths``:

.. list-table::
   :header-rows: 1

   * - Tap (column)
     - Base sinks
     - Base mean (ps)
     - Derivative sinks
     - Derivative mean (ps)
   * - tap0 (west of u_key0)
     - 297
     - 268.3
     - 25
     - 284.1
   * - tap1 (u_key0 to u_key1)
     - 1,401
     - 268.4
     - 925
     - 262.9
   * - tap2 (u_key1 to u_sum0)
     - 1,762
     - 266.3
     - 2,364
     - 281.3
   * - tap3 (u_sum0 to the log)
     - 751
     - 256.4
     - 1,170
     - 284.7
   * - tap4 (the log column)
     - 727
     - 272.4
     - 598
     - 277.6

Tap 3's column is wider in the derivative, because the log's west edge moved
from 173.9 um (u_log0) to 186.7 um (u_log), and placement moved registers
out of the two west columns. The lookup registers' centre moved from 89.7 to
96.7 um, and their mean late clock from 260.5 to 277.5 ps, while the decide
registers' fell from 272.6 to 263.3 ps (decide_hit) and from 280.4 to
263.2 ps (decide_stash_hit).

So the probe-fanout loss has two causes. One is a different placement of
the lookup registers and their fanout, with longer wires and heavier loads.
The other is a different capture clock, because the derivative's tap 1
column is early against tap 2. The base's margin is again partly the route
stage's repair of ends that the derivative never brought under the margin.
Its worst pair (``lookup_key[28]`` to ``decide_hit[0]``, +101.9 ps) has
+273.1 ps in the derivative. Why placement moved the lookup registers east
was not traced.

Before and after, path by path
------------------------------

Final layouts, base (eco-1's metal layout) / derivative, in ps, from
``single.eco.compare.txt`` and the two ``.tsv`` tables of ``make
single-trace-paths``. Skew is capture less launch. The pairs ending at a log
macro's ``ce_in`` have no counterpart, because the base's log is two macros
and the derivative's one (base to u_log1 +130.4 ps, derivative to u_log
+63.1 ps).

.. list-table::
   :header-rows: 1

   * - Class, start to end
     - Slack
     - Launch / capture
     - Skew
     - Cells + wires
     - Stages
     - Wire (um)
   * - wildcard, base[1] to winner_age[8]
     - +166.9 / +47.3
     - 258.4, 221.9 / 285.8, 245.3
     - -36.5 / -40.5
     - 712.0 + 5.0 / 831.9 + 3.8
     - 20 / 21
     - 68 / 50
   * - wildcard, base[1] to winner_age[7]
     - +174.0 / +57.9
     - 258.4, 221.0 / 285.8, 245.0
     - -37.3 / -40.8
     - 703.0 + 4.9 / 809.5 + 3.8
     - 19 / 21
     - 65 / 49
   * - wildcard, base[1] to winner_age[6]
     - +179.3 / +65.5
     - 258.4, 222.3 / 285.8, 245.3
     - -36.1 / -40.6
     - 706.8 + 4.8 / 813.6 + 3.7
     - 19 / 20
     - 64 / 48
   * - wildcard, probe_tag[11] to match_lanes[5]
     - +122.4 / +251.4
     - 258.3, 222.2 / 284.9, 246.0
     - -36.0 / -39.0
     - 755.8 + 6.1 / 616.6 + 9.5
     - 13 / 9
     - 174 / 111
   * - wildcard, read_row[3] to match_lanes[7]
     - +127.0 / +196.1
     - 255.7, 221.0 / 286.0, 245.7
     - -34.6 / -40.3
     - 743.6 + 15.9 / 682.4 + 4.5
     - 13 / 13
     - 202 / 84
   * - wildcard, read_row[0] to match_lanes[6]
     - +130.2 / +96.4
     - 255.0, 221.4 / 286.0, 246.0
     - -33.6 / -40.0
     - 734.1 + 11.5 / 783.0 + 10.6
     - 12 / 13
     - 204 / 136
   * - probe-fanout, lookup_key[30] to decide_hit[2]
     - +263.5 / +59.9
     - 251.5, 240.3 / 285.2, 226.1
     - -11.2 / -59.1
     - 625.2 + 10.0 / 770.8 + 15.1
     - 10 / 11
     - 114 / 187
   * - probe-fanout, lookup_key[8] to decide_stash_hit[20]
     - +414.3 / +72.0
     - 281.0, 240.4 / 260.6, 226.6
     - -40.6 / -34.0
     - 449.9 + 15.4 / 791.3 + 16.1
     - 7 / 11
     - 164 / 249
   * - probe-fanout, lookup_key[10] to decide_hit[1]
     - +128.1 / +75.1
     - 256.8, 240.2 / 263.7, 226.1
     - -16.6 / -37.6
     - 728.4 + 31.6 / 785.1 + 18.5
     - 12 / 12
     - 307 / 261
   * - probe-fanout, lookup_key[19] to decide_stash_hit[15]
     - +250.1 / +77.0
     - 259.3, 241.3 / 284.5, 226.5
     - -18.0 / -58.0
     - 617.3 + 17.3 / 761.0 + 8.3
     - 9 / 11
     - 144 / 149
   * - probe-fanout, lookup_key[28] to decide_hit[0]
     - +101.9 / +273.1
     - 259.5, 240.2 / 285.1, 228.9
     - -19.3 / -56.2
     - 760.0 + 22.6 / 564.0 + 10.3
     - 14 / 8
     - 202 / 127
   * - probe-fanout, lookup_key[10] to decide_hit[3]
     - +123.4 / +92.8
     - 256.8, 214.8 / 263.7, 225.8
     - -42.0 / -37.9
     - 707.6 + 30.2 / 766.8 + 18.6
     - 13 / 12
     - 285 / 263
   * - probe-fanout, lookup_key[8] to decide_hit[1]
     - +123.8 / +158.5
     - 281.0, 240.2 / 260.6, 226.1
     - -40.8 / -34.5
     - 734.8 + 22.3 / 693.8 + 23.7
     - 10 / 10
     - 192 / 262
   * - probe-fanout, lookup_key[8] to decide_hit[2]
     - +133.6 / +144.3
     - 281.0, 240.3 / 260.6, 226.1
     - -40.7 / -34.5
     - 725.7 + 21.1 / 705.3 + 29.9
     - 10 / 11
     - 190 / 234

The two worst pairs of the derivative through the stages, base /
derivative, with each endpoint's own worst slack from any start in the last
two columns. Each row comes from the stage's ``.tsv`` of ``make
single-trace-paths``.

.. list-table::
   :header-rows: 1

   * - Stage (wires, clocks)
     - base[1] to winner_age[8]
     - lookup_key[30] to decide_hit[2]
     - winner_age[8], any start
     - decide_hit[2], any start
   * - floorplan (none, ideal)
     - +185.5 / +146.8
     - +312.3 / +309.2
     - +149.0 / +146.8
     - +199.5 / +221.0
   * - placement (estimate, ideal)
     - +229.1 / +135.9
     - +282.0 / +89.4
     - +229.1 / +135.9
     - +170.7 / +82.3
   * - tree stage (estimate)
     - +45.1 / +71.2
     - +254.1 / +78.2
     - +21.4 / +71.2
     - +39.7 / +65.2
   * - tree stage on routes
     - +41.4 / +67.3
     - +226.6 / +61.3
     - +15.5 / +64.8
     - -61.3 / +52.1
   * - route (global routes)
     - +165.1 / +39.8
     - +256.3 / +38.2
     - +165.1 / +39.8
     - +95.3 / +21.6
   * - finish (extracted)
     - +166.9 / +47.3
     - +263.5 / +59.9
     - +166.9 / +47.3
     - +133.6 / +59.9
   * - final (extracted)
     - +166.9 / +47.3
     - +263.5 / +59.9
     - +166.9 / +47.3
     - +133.6 / +59.9

What a future layout could do
-----------------------------

No change is proposed here. A later layout of the derivative could bring the
two classes near the base in two ways. It could let the route stage's repair
see these cones, with a larger setup margin in that stage or in the ECO
round. It could also bring the arrival of tap 1 and tap 2 together, as
they are in the base. The first costs cells and
leakage on paths that already meet timing, and both should be judged on the
whole die, not on these two classes.

Not checked
-----------

- The tree stage's cell swaps in the base's wildcard cone were seen between
  two databases only. The step that made them (hold repair or another) was
  not isolated.
- Why placement put the lookup registers further east, and fewer registers
  in the two west columns, was not traced.
- The tree stage on routes is our own global routing of the tree database.
  It prices the design as the route stage does before its repair, but it is
  not that stage's own estimate, and the route stage's electrical repair,
  which runs ahead of the setup repair, is left out.
- Only setup at SS was traced, and only the four worst endpoints of each
  class in each layout. Hold, FF and the other classes that lost 20 to 38 ps
  (log-read, other, sram-address, sram-sram, key-compare, port-in) were not
  traced, though the route stage's margin may explain some of them too.
- The figures are the flow's timer, not sign-off's.
