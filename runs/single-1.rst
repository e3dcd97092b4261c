single-1: the derivative with one log macro, laid out and signed off
=====================================================================

The derivative umq_filter_single_log was synthesized from its own RTL and
laid out three times in ``build/umq_filter_single_log/`` by ``make
single-eco``, with the base's settings first and then with one fix for each
fault that the first layout showed. The third layout passed every sign-off
check but the record, which needs a row of its own in ``signoff.csv``, and
every project check. The figures below are sign-off's unless they say the
flow, which reads the same extraction with its own timer.

Synthesis and placement
-----------------------

Synthesis (``make single-synth``) gave 21,816 cells against the shipped
base's 21,207: the pair register (128 record bits, 8 row bits and a valid
bit), the eight bypass hit flops and the 128 bypass selects, with the macro
area equal by Liberty::

  cells 21816  flops 5238  cell area 3335.6 um2  macro area 10602.5 um2
  LVT 6007  RVT 15095  SLVT 714 (3.3%)

The floorplan puts u_log in the north, flush with the east edge, as drawn
(R0), at x 186.732 to 219.982 um and y 54.0 to 138.0 um of the die. The
log's read path was read first at placement, with ideal clocks
(``make single-paths PATH_STAGE=place``). In the first layout its worst end
was +52.6 ps (``u_log.u_macro/rd_out[146]`` into ``u_core.u_scan.next_row``)
and its paths into the result queue +57.0 ps and more, with the block's
worst at +30.2 ps on a table address. At the placement of the final layout
the log's read data kept +73.9 ps, the bypass hit flops took +41.9 ps from
the scan's row counter, and no path from the pair register was among the
worst 40.

Congestion at the macro's pin edge was read on the global routes of the
clock tree stage (``make single-edge-congestion``), in the band along the
macro's west edge over its height::

  layer  direction    tracks  worst use   mean use
  M2     horizontal       15       6.7%       0.8%
  M3     vertical         15      40.0%       7.7%
  M4     horizontal       11     100.0%      67.8%
  M5     vertical         11     100.0%      48.3%
  M6     horizontal        8     112.5%      22.6%
  M7     vertical          8      75.0%      38.7%

The figures count route guides, which reach a gcell past each pin, so they
read high, and M4 is full where the pins leave it. The router itself ended
global routing without overflow after four extra rounds, with its tightest
area in table 1 (121% at x 80.9, y 35.3 um), not at the log. Detailed
routing then left no marker.

Three layouts
-------------

The first layout took the base's settings. The flow closed timing (+61.2 ps
after the ECO round), but sign-off's electrical check failed
``port_buffers``: 13 header inputs met logic with no buffer. The
timing-driven placement had left nine of them on inverters of their own,
which the port buffering took for buffers, and a repair removed four more.
The tree stage also added 3,106 hold buffers and the ECO round 1,268 more,
where only four ends missed the margin.

The second layout added four settings, each for its cause (specification,
section Derivative with one log macro): port buffers kept (each signal port
gets a buffer after the first repair and keeps it), estimates from the
extraction rules, chains by clock leaf and hold repair of missed ends only.
Sign-off's timing groups passed. The floorplan rules then failed
``spare-reach``: the tree and the hold repair put a clock buffer and hold
buffers in the rows west of the macro's top, which placement had left nearly
empty, 32 to 42 um from the nearest cluster.

The third layout adds ``spare_row_cover``: the spare stage holds points
along every tenth row, 5 um apart, within reach as well as the placed cells,
and placed 35 clusters (595 cells with ties) where the second placed 30.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless noted)
     - Base (eco-1)
     - First layout
     - Third layout
   * - setup slack, func
     - +88.2 ps
     - +61.2 ps (flow)
     - +57.1 ps
   * - hold slack, SS / FF
     - +24.1 / +7.7 ps
     - +13.3 ps at SS (flow)
     - +28.3 / +7.1 ps
   * - cells routed, spares included
     - 28,587
     - 31,268
     - 26,746
   * - hold buffers
     - 3,254
     - at least 4,374
     - 1,085
   * - utilization, placed / routed
     - 50.0% / 51.4%
     - 50.3% / 52.4%
     - 50.2% / 51.2%
   * - ports without a buffer (sign-off)
     - 0
     - 13
     - 0

Sign-off
--------

``signoff run signoff/umq_filter_single_log.toml -j 4`` on the third
layout::

  PASS  frozen       3 of 3 items passed
  PASS  slack        42 of 42 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 69 of the die's 345 windows; --seed draws others
  PASS  mutants      2 of 2 items passed
  PASS  goals        4 of 4 items passed
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for umq_filter_single_log: run once with --record, and commit it
  figures: bench_exact_cycles_per_op=2 bench_exact_latency_cycles=5 bench_wildcard_latency_cycles=70 synth_cells=21816 ... power_mw=50.819 period_ns=0.943 setup_slack_ns=0.057078 hold_slack_ns=0.007136 ...
  SIGNOFF FAIL umq_filter_single_log (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The frozen check holds ports, pins and outline to the base's signed-off
DEF. It reads its start as a design of the derivative's name, so it starts
from a copy of the base's DEF with only the DESIGN line renamed
(``make single-frozen-start``, which fails on any other difference). The
mutants check read 30 of 30 and control 20 of 20; one of the drawn mutants
sits in the adapter (bit 7 of the held row) and was caught by the workload.
The run with ``--record`` that writes the derivative's row followed.

The worst setup path at SS runs from the displacement's table register to
u_chain0's address (+57.1 ps). In the second layout the worst ran from the
pair register (+61.1 ps): its outputs also feed the macro's write data,
whose 50 ps hold took three hold buffers at the register, ahead of the one
AO222 that synthesis made of the bypass and the half select, the key
compare and the result queue. The flow's classes on the third layout, every
endpoint counted once (``make single-paths PATH_STAGE=eco PATH_COUNT=30000``
against ``make paths PATH_STAGE=metal PATH_COUNT=30000`` on the base, whose
layout is eco-1's):

.. list-table::
   :header-rows: 1

   * - Class
     - Base (eco-1)
     - Derivative
   * - wildcard
     - +122.4 ps
     - +47.3 ps
   * - sram-address
     - +81.8 ps
     - +47.9 ps
   * - other (the pair register into the result queue)
     - +90.1 ps
     - +53.2 ps
   * - port-in
     - +80.7 ps
     - +59.8 ps
   * - probe-fanout
     - +101.9 ps
     - +59.9 ps
   * - log-read
     - +100.8 ps
     - +63.2 ps
   * - sram-sram
     - +106.5 ps
     - +73.7 ps
   * - key-compare
     - +107.9 ps
     - +78.0 ps
   * - gate-enable
     - +122.7 ps
     - +105.5 ps
   * - summary
     - +105.3 ps
     - +107.1 ps
   * - port-out
     - +123.5 ps
     - +120.3 ps
   * - ahb
     - +701.6 ps
     - +725.5 ps

Every class but the summary and the AHB slave lost margin, 20 to 75 ps.
The derivative carries a third of the base's hold buffers, whose repair on
the base also resized the paths around them, and its placement is its own.
The losses were not traced further, since every class meets timing with
+47 ps or more in the flow and +57.1 ps in sign-off.

Project checks
--------------

``make single-checks``::

  single-check-reset        PASS  609 samples, 10 STATUS reads, 0 failures
  single-check-scan         PASS  8 chains of 5232 flops, 2616 bits compared, 0 failing
  single-check-floorplan    PASS  16 rules
  single-check-utilization  PASS  50.2% against 50%, 1 point either way, core 218.3 x 136.4 um for 50% at 1.6:1, spares 0.3% apart
  single-check-slvt         PASS  3.2% SLVT (846 of 26746 cells), at most 35%
  single-check-clock        PASS  SS: PASS, insertion 291.0 ps, skew 31.9 ps, port registers 15.6 ps; FF: PASS, insertion 181.5 ps, skew 20.4 ps, port registers 8.8 ps

The clock check counts every ``core_clk`` sink, u_log's clock pin among
them. The static IR drop near the log macro, read from sign-off's voltage
maps (``make single-ir-near-log``, within 5 um of the macro)::

  VDD: near 0.39% (2.46 mV), the macro's pin 0.30%, die worst 0.51%
  VSS: near 0.51% (3.22 mV), the macro's pin 0.30%, die worst 0.77%

The 4.0 mW of the log enter through one macro's supply pins, and the drop
there stays below the die's worst, which lies in table 1 and the summary.

Verification at the new level
-----------------------------

Sign-off's bench, gate simulation, coverage and mutants ran at the
derivative's level with the testbench's top from ``UMQ_TOP``. The three
figures read 2.00 cycles an operation, 5 and 70 cycles. ``make
lockstep-full`` drove both tops with every run of the testbench and found no
output that differed (``lockstep-full: PASS, 9 of 9 runs in lockstep``), and
the bad-input case ``lockstep-no-bypass`` failed it as it must, at the first
exact probe of a held even slot. ``make model`` passes the pipeline model's
run of the derivative's log (1,117,581 states) and fails its three faulty
variants as it must (*Murphi models of umq_filter*, section Single log).

Not done here: ``make drc-full`` on the derivative, and the hand-off views
of the base, which the release run makes.
