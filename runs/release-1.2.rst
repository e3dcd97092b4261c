release-1.2: the release run of release 1.2
===========================================

The release run was made from a fresh clone of 55b89ae with an empty build
folder and an empty HOME, on four threads for the router and four jobs for
the sign-off command. Every step passed:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - ``make ci``
     - 12:32:18 to 12:36:36
     - ``ci: 10 passed, 0 failed``
   * - ``make signoff SIGNOFF_ARGS=--release``
     - 12:36:36 to 13:10:47
     - both revisions SIGNOFF PASS under the release bars, every project
       check PASS, pin and logic comparisons PASS
   * - ``make handoff narrow-handoff``
     - 13:10:47 to 13:12:23
     - every view read back, arcs within 0.7 ps of the block
   * - ``make compare-abstracts REFERENCE_HANDOFF=...``
     - 13:12:23
     - both abstracts equal release-1.1's in outline and every pin shape
   * - ``make metal-routes``, ``make compare-timing REFERENCE_SIGNOFF=...``
     - 13:12:23 to 13:12:31
     - the nets routed anew, and the slack through the change against
       release-1.1

``make signoff`` synthesized the shipped RTL and the release-1.1 RTL that the
build gets back from ``eco/metal1.patch``, rebuilt both layouts, made the
metal change on each, and ran the whole sign-off of both revisions with
their project checks. The references of the last three steps were the
hand-off and sign-off folders of the release run release-1.1, kept from that
run. The working tree stayed clean, which the hand-off manifests say.

Sign-off
--------

::

  check-floorplan: PASS
  SIGNOFF PASS umq_filter: 30 passed; not applicable: antenna, rebuilt, levels, faults
  check-reset               PASS  609 samples, 10 STATUS reads, 0 failures
  check-scan                PASS  8 chains of 5087 flops, 2593 bits compared, 0 failing
  check-floorplan           PASS  15 rules
  check-utilization         PASS  50.0% against 50%, 1 point either way, core 217.7 x 135.8 um for 50% at 1.6:1, spares 0.3% apart
  check-slvt                PASS  2.3% SLVT (656 of 28587 cells), at most 35%
  check-clock               PASS  SS: PASS, insertion 282.0 ps, skew 32.1 ps, port registers 14.0 ps; FF: PASS, insertion 174.3 ps, skew 20.9 ps, port registers 8.8 ps
  SIGNOFF PASS umq_filter-narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults
  narrow-check-scan         PASS  8 chains of 5087 flops, 2593 bits compared, 0 failing
  narrow-check-floorplan    PASS  15 rules
  narrow-check-utilization  PASS  52.6% against 52.6%, 1 point either way, core 206.9 x 136.1 um for 52.6% at 1.52:1, spares 0.3% apart
  narrow-check-slvt         PASS  2.3% SLVT (674 of 29463 cells), at most 35%
  narrow-check-clock        PASS  SS: PASS, insertion 288.0 ps, skew 56.3 ps, port registers 11.1 ps; FF: PASS, insertion 177.8 ps, skew 32.4 ps, port registers 7.4 ps
  check-narrow-pins: PASS, 319 pins in place, 162 result pins moved 10908 dbu west with their order and pitch

The record check compared 18 figures on each revision with
``runs/signoff.csv``, written by eco-1's ``--record`` runs on the same
layouts, and passed both times. The frozen check held base layers, pins,
outline and ports of each revision to its rebuilt release-1.1 DEF (0 cells
added, removed, resized or moved; 48 and 52 nets rerouted), and
``make narrow-logic`` passed (``logic: frozen.except allows 3 changes``).

Layouts
-------

The finished layouts that the change starts from equal the release run
release-1.1's, and the changed layouts equal eco-1's:

.. list-table::
   :header-rows: 1

   * - File
     - Base md5
     - Narrower revision md5
   * - ``finish/umq_filter.def``
     - 461c0834fcdcf6db98cc046e4d596390
     - b18667a98faedca6c964786569143aae
   * - ``finish/umq_filter.v``
     - 29f5005c240a1c42cfc13ce972825465
     - 756556158983b4d5ef45fa289f8429a0
   * - ``metal/umq_filter.def``
     - 121768f97a660e12365002053d118ac0
     - afc141d8bf94108cfffaceca1a0ef510
   * - ``metal/umq_filter.v``
     - 1e26600c3ea3aa97525017b8a445f2bb
     - 86a47934f59d93b3b2120a800e8f8016

Hand-off and comparisons
------------------------

::

  handoff lef: PASS, 222.156 by 140.400 um, 483 pins with 547 shapes, 10 macros, each under obstructions on M2-M7
  handoff liberty: PASS, 481 ports in 3 views, clock to result_data SS 531.6 ps, TT 387.3 ps, FF 305.1 ps, minimum period of core_clk SS 861.2 ps, TT 674.6 ps, FF 588.8 ps
  handoff sdc func: PASS, 2 clocks (core_clk 943 ps, fab_clk 2000 ps), scan_en at 0, passed over: 1 inputs bounded by set_max_delay alone, 0 unread inputs, 0 endpoints at registers behind clock gates held open, 98 pins of tied-off spare cells
  handoff sdc shift: PASS, 2 clocks (core_clk 10000 ps, fab_clk 10000 ps), scan_en at 1, passed over: 1 inputs bounded by set_max_delay alone, 0 unread inputs, 2642 endpoints at registers behind clock gates held open, 98 pins of tied-off spare cells
  handoff arcs: PASS, 48 figures at 3 corners within 2.0 ps of the block, worst 0.7 ps (ahb_inputs setup SS)
  handoff lef: PASS, 211.248 by 140.400 um, 483 pins with 545 shapes, 10 macros, each under obstructions on M2-M7
  handoff liberty: PASS, 481 ports in 3 views, clock to result_data SS 566.9 ps, TT 402.4 ps, FF 312.1 ps, minimum period of core_clk SS 885.3 ps, TT 699.9 ps, FF 604.6 ps
  handoff sdc func: PASS, 2 clocks (core_clk 943 ps, fab_clk 2000 ps), scan_en at 0, passed over: 1 inputs bounded by set_max_delay alone, 0 unread inputs, 0 endpoints at registers behind clock gates held open, 95 pins of tied-off spare cells
  handoff sdc shift: PASS, 2 clocks (core_clk 10000 ps, fab_clk 10000 ps), scan_en at 1, passed over: 1 inputs bounded by set_max_delay alone, 0 unread inputs, 2642 endpoints at registers behind clock gates held open, 95 pins of tied-off spare cells
  handoff arcs: PASS, 48 figures at 3 corners within 2.0 ps of the block, worst 0.5 ps (result_data late SS)
  compare-abstract: PASS, outline and every pin shape equal, 483 pins, 222.156 x 140.4 um, against the release-1.1 run's base abstract (handoff/umq_filter/umq_filter.lef)
  compare-abstract: PASS, outline and every pin shape equal, 483 pins, 211.248 x 140.4 um, against the release-1.1 run's narrow abstract (handoff/umq_filter_narrow/umq_filter.lef)
  compare-routes: 48 nets routed anew (48 touched by the change, 0 others), 0 removed, 0 touched nets with their old routing
  compare-routes: 52 nets routed anew (48 touched by the change, 4 others), 0 removed, 0 touched nets with their old routing
    not touched, routed anew: _10978_
    not touched, routed anew: _20354_
    not touched, routed anew: fab_rst_n
    not touched, routed anew: net951

The slack through the change and the clock arrivals from ``make
compare-timing`` equal those of eco-1 to the last digit, and
``runs/eco-1.rst`` gives them with the paths read.

Not run
-------

The lists of eco-1 and of release-1.1 hold: DRC sampled on 69 of 345 and 66
of 330 windows, no chip-level run of the views, and the SRAM figures are
estimates.
