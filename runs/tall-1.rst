tall-1: the derivative in a tall outline, laid out and signed off
==================================================================

The derivative umq_filter_tall was synthesized from the base's RTL under its
thin top and laid out three times in ``build/umq_filter_tall/`` by ``make
tall-eco``: first with the base's settings and the tall floorplan, then with
one change for each fault that the earlier layout showed. Figures are
sign-off's unless they say the flow, which reads the same extraction with
its own timer. The base's figures are eco-1's, the layout that release 1.6
still ships.

Synthesis and floorplan
-----------------------

Synthesis (``make tall-synth``) gave the base's figures exactly, one level
down under ``u_filter``::

  cells 21207  flops 5093  cell area 3267.1 um2  macro area 10602.5 um2
  LVT 8198  RVT 12389  SLVT 620 (2.9%)

The floorplan found all ten macros under the prefix (review row T3). Its
first run stopped in detailed routing: 1,220 pins of the macros mirrored
about the x axis had no access point, because on the 2.16 um grid their
pins sit 0.024 um off the M4 tracks. The south macros now take the grid
moved up by half a step (1.08 um), which puts their pins back on the tracks.
The stage prints::

  core 136.134 x 217.62 um for 14833.0 um2 at 0.50
  band y 89.24 to 131.92 um, 42.68 um high
  result pins at a pitch of 0.240 um from y 91.260 um

Placement
---------

Placement reached 49.9% utilization of the scan netlist (the base's 50.0%)
and met timing with ideal clocks at +41.1 ps. The path classes at placement
(``make tall-paths PATH_STAGE=place PATH_COUNT=30000`` against ``make paths
PATH_STAGE=place PATH_COUNT=30000`` on the base, whose placement is eco-1's)
and their worst paths (``flow/path_detail.tcl``):

.. list-table::
   :header-rows: 1

   * - Class
     - Base
     - Tall
     - Cause of a loss over 20 ps
   * - sram-address
     - +72.3 ps
     - +41.1 ps
     - the address pins of a north macro lie at the north end of its pin
       edge, so the last drivers of u_key0's address run 71 and 65 um from
       the band up the channel
   * - wildcard
     - +101.9 ps
     - +75.1 ps
     - the lane logic stands beside both summary macros, so a path from the
       scan's row register crosses from the band to the south lane rows and
       back (nets of 112, 55, 53 and 49 um)
   * - summary
     - +169.5 ps
     - +76.0 ps
     - the write data of u_sum1 come from the band 60 um north of the lane
       rows, and the lane register's fan-out takes a chain of ten
       buffers and inverters there
   * - probe-fanout
     - +143.9 ps
     - +78.7 ps
     - the lookup key registers landed at x 86 um, east of the tables, and
       the stash's hit collects in the west column, so one key bit crosses
       60 um of band with nets of 64 and 111 um
   * - log-read
     - +129.6 ps
     - +85.6 ps
     - the two log macros' read data meet in the band between them, the
       confirm compare stands 20 um west of the log column and the result
       queue east of it again (nets of 49, 45 and 24 um)
   * - other
     - +120.0 ps
     - +110.1 ps
     -
   * - key-compare
     - +169.3 ps
     - +116.2 ps
     - the stash stands in the west column, 60 um west of the chain macros'
       read pins
   * - port-in
     - +137.1 ps
     - +118.3 ps
     -
   * - port-out
     - +143.5 ps
     - +128.6 ps
     -
   * - sram-sram
     - +75.5 ps
     - +144.6 ps
     -
   * - gate-enable
     - +275.5 ps
     - +204.9 ps
     - the log-read path above, into the result queue's clock gates

Every loss comes from the data flow crossing the band, which places the
logic of a flow 40 to 110 um apart where the base lined it up under its
macros. No class fails at placement, and the repairs of the tree and route
stages recover every class: in the final layout each class keeps more
margin than the base's (table below).

Global route
------------

The router's global routing ended without overflow after one extra round,
with its tightest area at (109.4, 47.9) um, 117% of what detailed routing can
fill, in the 8.7 um channel between u_sum1's and u_log1's pin edges, and
1.3% of the die above 100%. The band and the key-to-chain channels were read
from the route guides of the tree stage (``make tall-region-congestion``,
``flow/region_congestion.tcl``)::

  band: x 2.16 to 138.29 um, y 89.24 to 131.92 um
    layer   worst use   mean use   gcells
    M2         132.6%      36.0%    17612
    M3         151.6%      48.2%    17612
    M4         109.5%      44.3%    17612
    M5         117.9%      24.7%    17612
    M6         101.1%      31.7%    17612
    M7         112.3%      20.1%    17612
  channel 0: x 44.91 to 56.92 um, y 133.92 to 173.76 um
    M3          56.8%       8.4%     1380
    M5          67.4%       8.3%     1380
  channel 1: x 44.91 to 56.92 um, y 48.60 to 87.24 um
    M3          50.5%      10.2%     1340
    M5          67.4%      10.3%     1340

The figures count guides on gcells of 0.57 um, which reach past each pin and
take no power grid off the capacity, so single gcells read over 100% where
the router found room. The band is used at 20 to 48% a layer on the mean,
and M6, the only horizontal layer over the macros, at 32%. The channels stay
under 70% on every layer. The map (``build/umq_filter_tall/cts/
region_congestion.png``, ``flow/congestion_map.py``) shows the band's west
half, the log macros' west pin edges and the channel between the summary and
log macros hottest, and the channels between key and chain macros cool.

Three layouts
-------------

The first layout took the base's settings with the tall floorplan and clock
columns. Its spare stage stopped at first: the fabric registers spread 62 um
up the west column (the base's spread 31 um along the south edge), and four
equal shares of them, cut along x as the base's are, left eight registers
out of the 30 um reach. The shares are now cut along the longer side of the
spread, which left one out, and the derivative takes five fabric clusters.
The layout then routed with no router marker, and sign-off passed every
check but the record (+54.3 ps setup at SS, +12.8 ps hold at FF). Its hold
cells were counted by class (``flow/hold_census.tcl`` on its eco database)::

  hold cells: 4699
  by stage: cts 2470, route 969, eco 1260
  class                         cells    cts  route    eco   ends
  functional                       81     19     59      3     70
  other                           368    120    236     12    259
  port                            425    239     79    107    162
  scan-in                        3825   2092    595   1138   2751

By default the repair also pads ends that already meet the margin
narrowly. The ECO round added 1,260 cells where the finish stage's worst
hold was +8.9 ps in the flow, 1.1 ps under the 10 ps margin, so the second
layout repairs hold only at the ends under the margin, in every stage. Its
hold cells fell to 2,628. It kept every check but one: sign-off's electrical check found a hold buffer of the route stage
(``hold7987``, a BUFx2) at 369 ps slew at SS against the 320 ps limit. It
drives one write-data bit into both log macros, from the band to the north
and the south row. The third layout repairs slew in its ECO round wherever a
driver is over 80% of its limit on the extracted wires, which resized one
cell and added one buffer, with no net rerouted and no router marker.

The finish stage's DEF of the second layout and of the third, built again
after the settings' comments changed, have the same checksum
(74a771d962800af4ada7cc267241c76a), so the stages repeat exactly.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless noted)
     - Base (eco-1)
     - First layout
     - Third layout
   * - setup slack, func
     - +88.2 ps
     - +54.3 ps
     - +120.5 ps
   * - hold slack, SS / FF
     - +24.1 / +7.7 ps
     - +36.1 / +12.8 ps
     - +23.1 / +8.6 ps
   * - shift setup slack
     - +704.5 ps
     - +613.2 ps
     - +589.6 ps
   * - cells routed, spares included
     - 28,587
     - 29,873
     - 27,809
   * - hold buffers
     - 3,254
     - 4,699
     - 2,628
   * - utilization, routed
     - 51.4%
     - 51.8%
     - 51.2%
   * - workload power
     - 53.5 mW
     - 53.7 mW
     - 53.7 mW

Sign-off
--------

``signoff run signoff/umq_filter_tall.toml -j 4 --record`` on the third
layout (``make tall-signoff TALL_SIGNOFF_ARGS=--record``), which wrote the
derivative's row of ``signoff.csv``::

  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        4 of 4 items passed
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: ... die_area_um2=31172 ... power_mw=53.747 period_ns=0.943 setup_slack_ns=0.120518 hold_slack_ns=0.008606 ...
  SIGNOFF PASS umq_filter_tall: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The frozen check has nothing to hold, since the coordinates change on
purpose. The mutants check read 100% and control 100%. The worst setup path
at SS runs from the ``result_ready`` port into the result queue's
``out_data[137]`` (+120.5 ps), through the port's fan-out to the 162 result
registers. The worst hold path at FF (+8.6 ps) runs from the stash's
``heads[140]`` into the ingress's ``issue_data[69]`` in func mode. The flow's classes on the third layout (``make tall-paths
PATH_STAGE=eco PATH_COUNT=30000``) against eco-1's:

.. list-table::
   :header-rows: 1

   * - Class
     - Base (eco-1)
     - Tall
   * - port-in
     - +80.7 ps
     - +99.3 ps
   * - sram-address
     - +81.8 ps
     - +115.6 ps
   * - wildcard
     - +122.4 ps
     - +122.8 ps
   * - other
     - +90.1 ps
     - +130.0 ps
   * - summary
     - +105.3 ps
     - +130.4 ps
   * - sram-sram
     - +106.5 ps
     - +134.4 ps
   * - gate-enable
     - +122.7 ps
     - +134.7 ps
   * - log-read
     - +100.8 ps
     - +138.7 ps
   * - port-out
     - +123.5 ps
     - +153.1 ps
   * - probe-fanout
     - +101.9 ps
     - +156.5 ps
   * - key-compare
     - +107.9 ps
     - +158.1 ps

Project checks
--------------

``make tall-checks`` on the third layout::

  tall-check-reset          PASS  609 samples, 10 STATUS reads, 0 failures
  tall-check-scan           PASS  8 chains of 5087 flops, 2593 bits compared, 0 failing
  tall-check-floorplan      PASS  16 rules
  tall-check-utilization    PASS  49.9% against 50%, 1 point either way, core 135.9 x 217.4 um for 50% at 0.625:1, spares 0.3% apart
  tall-check-slvt           PASS  5.2% SLVT (1439 of 27809 cells), at most 35%
  tall-check-clock          PASS  SS: PASS, insertion 306.3 ps, skew 47.3 ps, port registers 16.1 ps; FF: PASS, insertion 191.6 ps, skew 25.5 ps, port registers 11.7 ps
  tall-check-outline        PASS  core 136.134 x 217.620 um, 481 pins on their edges in the reference's order

Skew and insertion delay count every ``core_clk`` sink, the ten macros'
clock pins included. The spare stage placed 30 clusters (5 for the fabric),
510 cells with ties, worst reach 29.4 um. Static IR drop is 0.51% (3.2 mV)
in sign-off's estimate.

Not done
--------

The hand-off views, ``make check-netlist-modules`` with them, ``make
drc-full`` on the derivative, the IR drop read near the macro rows from the
map, and the release run were not made in this run. The hold census of the
third layout was not taken. ``make ci`` passed 32 steps in 19.8 minutes
from a fresh clone of 61d0700 while a sign-off and a layout ran beside it,
and the whole of ``.ci/run`` in 16.8 minutes from a fresh clone of 31bad26.
