Make targets of umq_filter
==========================

Every result is made by ``make`` from the checkout. Each layout stage and
each synthesis writes a signature of its inputs' content, so a stage is
redone when an input changes, not when its date does, and a stage's
database is kept in ``build/`` for the next one to start from. ``build/``
may be a link to a folder elsewhere, so that a clone starts empty.

CI
--

The test command is ``make ci``, which ``.ci/run`` calls after it has
installed what it uses. It runs the testbench, coverage and mutants through
the sign-off command, synthesis of the shipped RTL and of the layouts'
release-1.1 RTL, the flow through placement and the spare cells, the metal
change on the placed database, the equivalence checks (the synthesis
against the RTL, the changed placed netlist against the synthesis), the
early sign-off of the placed design and the floorplan rule check, spare
rules included. It does the same for the 1.2 GHz grade through its
placement and spares (synthesis at 833 ps, equivalence in two steps, early
sign-off, floorplan rules). For the derivative with one log macro it runs
sign-off's design and bench checks at its level, the lockstep of both tops
on two runs of the testbench, its synthesis, placement and spares,
equivalence in two steps, early sign-off and floorplan rules. For the
derivative in a tall outline it runs sign-off's design and bench checks at
its level, its synthesis, placement and spares, equivalence in two steps,
early sign-off, floorplan rules and the outline and pin check. For revision
B it runs sign-off's design and bench checks on the patched RTL, its
synthesis, the change on the base's placed database with its spares and
metal revision 1, and the proof of the changed netlist against revision B's
synthesis. ``make ci`` took 11.4 minutes for its 35 steps in the release
run release-1.10 (13.8 minutes in release-1.9), within the 20 minutes that
CI is held to. The whole of
``.ci/run``, package installation included, took 21.0 minutes from a fresh
clone of 324738d with three sign-off runs beside it, and 14.6 minutes
(873 s, 35 of 35 passed) from a fresh clone of 1159f40 with an empty HOME
on a quiet machine.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--release`` rebuilds every level from a clean
checkout and judges it under the release bars. One make first builds the
five start layouts, the narrower revision among them, and revision B's
change on each (``SIGNOFF_LAYOUT_JOBS`` stages at a time, three by
default), so that no two runs ever build the same stage, and ``make
check-layouts`` then holds the start layouts and the revisions B to their
releases. The ten sign-off runs follow, the five
released configurations and the five revisions B, each with its project
checks: ``base-signoff``, ``narrow-signoff``, ``fast-signoff``,
``single-signoff``, ``tall-signoff`` and ``revb-signoff-NAME``. They run
``SIGNOFF_PARALLEL`` at a time, three by default, as three runs of four
threads fit the machine's 15 cores and 48 GB. Each writes its log to
``build/signoff-logs/RUN.log``, a failing run does not stop the others, and
the end of the output lists every run's verdict and project checks. In the
release run release-1.10 the whole took 69 minutes from a fresh clone (81
in release-1.9), where the ten runs' own times add up to about three hours (``SIGNOFF_PARALLEL=1`` runs them in a
row). ``make signoff`` writes no hand-off views and does not run ``make
drc-full``.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make synth``, ``layout-rtl``, ``layout-synth``, ``metal-patch``
     - synthesis of the shipped RTL at the slow corner, which sign-off proves the layouts against, the release-1.1 RTL that the layouts start from (rtl/ with ``eco/metal1.patch`` applied in reverse) and its synthesis, and the patch written again after an edit of rtl/ that belongs to the change
   * - ``make place``, ``spares``, ``cts``, ``route``, ``finish``, ``eco``, ``metal``, ``metal-placed``, ``handoff``
     - the base in ``build/umq_filter/``, each stage rerunning only when its inputs change, the metal change on the finished layout (read by sign-off) and on the placed one (for CI), and the views in ``build/handoff/umq_filter/`` (GDS, LEF, Liberty per corner, netlists, SPEF, the constraints of both modes and the scan chains), each read back once with the timing models compared to the block
   * - ``make narrow-finish``, ``narrow-metal``, ``narrow-handoff``, ``narrow-signoff``
     - the narrower revision in ``build/umq_filter_narrow/``, its views, and its sign-off run followed by its project checks, the pin comparison and ``make narrow-logic`` (its logic against the base's), as *Integration of umq_filter*, section Narrower revision, describes
   * - ``make fast-synth``, ``fast-place``, ``fast-eco``, ``fast-handoff``, ``fast-signoff``, ``fast-paths``, ``fast-census``, ``fast-hold-parts``
     - the 1.2 GHz grade in ``build/umq_filter_fast/``: synthesis at 833 ps, the layout stages ending with an eco round of hold repair, its views, its sign-off run with ``make fast-checks``, the 30 worst setup endpoints of a stage (``PATH_STAGE=STAGE``) by path class, the hold cells by class, and the parts of every hold check under one estimate of the wires
   * - ``make single-synth``, ``single-eco``, ``single-handoff``, ``single-signoff``, ``single-paths``, ``single-edge-congestion``, ``single-ir-near-log``
     - the derivative with one log macro in ``build/umq_filter_single_log/``: synthesis of ``designs/umq_filter_single_log.json``, the base's stages with its settings ending with an ECO round, its views, its sign-off run with ``make single-checks``, its setup endpoints by path class, the route demand at the log macro's pin edge and the IR drop near it
   * - ``make tall-synth``, ``tall-eco``, ``tall-handoff``, ``tall-signoff``, ``tall-paths``, ``tall-region-congestion``, ``tall-ir-near-rows``, ``tall-census``, ``check-outline``
     - the derivative in a tall outline in ``build/umq_filter_tall/``: synthesis of ``designs/umq_filter_tall.json``, the base's stages with its own floorplan and settings ending with an ECO round, its views, its sign-off run with ``make tall-checks``, its setup endpoints by path class, the route demand over the band and the key-to-chain channels with its map, the IR drop near each macro, its hold cells by class, and its outline, die area, pin edges and pin order against the base's
   * - ``make single-bench``, ``lockstep``, ``lockstep-full``
     - the testbench's runs at the derivative's level, and both tops driven in lockstep with every output compared every cycle (two runs for CI, or all)
   * - ``make revb-src``, ``revb``, ``revb-NAME``, ``revb-signoff``, ``revb-signoff-NAME``, ``revb-checks-NAME``, ``revb-handoff``, ``revb-compare-abstracts``, ``revb-netlist-modules``, ``check-snapshot``, ``revb-picture``, ``revb-doc-picture``, ``revb-port-delays-NAME``, ``revb-new-paths-NAME``, ``revb-clock-trace-NAME``
     - revision B: the patched copy in ``build/revb/src/``, the change on each released layout in ``build/revb/NAME/`` (NAME is ``umq_filter``, ``umq_filter_narrow``, ``umq_filter_fast``, ``umq_filter_single_log`` or ``umq_filter_tall``), its sign-off with the project checks, its views in ``build/handoff/NAME_revb/`` and their comparison with the start's, the crossing bound on every snapshot bit, the pictures of the base's change and of its layout, and reports set beside the start layout's: hrdata arrivals, the worst paths through the new cells, and where the clock tree and the output paths moved
   * - ``make signoff``, ``base-signoff``
     - every level from a clean checkout, as section Sign-off describes, and the base's sign-off run followed by ``make checks``
   * - ``make checks``, ``check-cases``
     - the project's own checks (scan shift, four-state reset, floorplan, spare and scan rules on the changed layout, utilization, SLVT share, clock tree), and each of them run once on a bad input from ``tests/cases``, which it must fail, as must the proof by which the narrower revision B's cones join start nets
   * - ``make equiv``
     - equivalence of the synthesis with the RTL, then of the changed placed netlist with the synthesis
   * - ``make metal-routes``, ``compare-timing REFERENCE_SIGNOFF=DIR``
     - nets that the metal change routed anew in each revision, and slack through the change and clock arrivals against an earlier release's sign-off runs
   * - ``make check-layouts``, ``compare-abstracts REFERENCE_HANDOFF=DIR``, ``check-netlist-modules``
     - the released layouts' DEF and netlists against their checksums in ``flow/released_layouts.md5`` (release 1.2 for both revisions, 1.4 for the grade, 1.6 and 1.7 for the derivatives, 1.9 for the revisions B and 1.10 for the narrower revision B), the outline and pin shapes of each abstract against an earlier release's (the grade's and the single-log derivative's against the base's), and the hand-off netlists of the base and both derivatives read together, failing on a module that two define differently
   * - ``make drc-sweep``, ``drc-windows``, ``drc-full``, ``drc-full-lup``, ``drc-lup``
     - further draws of sign-off's DRC on each die, revision B's included (seeds in ``flow/drc.mk``), with their verdicts and the windows each draw checked, the kit flow's deck on every window of each die after the draws that its judgement reads, and its latch-up rule on the whole die or on tiles with 32 um of context
   * - ``make ir-compare``, ``fast-ir-compare``
     - the static IR drop of the signed-off layout on the stages' inputs, on sign-off's and on the specification's estimate, side by side
