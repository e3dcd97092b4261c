# kromeriz-umq

kromeriz-umq is the unexpected-message filter of an HPC NIC. Message headers
that arrive before their receive is posted wait here. Each header is appended
to an arrival-ordered log of 512 entries and indexed by its 64-bit match key
(context, source, tag) in a two-table cuckoo index with a stash. A posted
receive arrives as a probe and takes the oldest header it matches. Exact
probes go through the index, and wildcard probes scan a compact summary of
the log.

The block is one flat level, `umq_filter`, in ASAP7 with ten SRAM macros,
running at 1.06 GHz (943 ps) with an AHB-Lite register port at 500 MHz. It
comes in five released configurations. The base and a narrower revision,
whose east edge is moved in by 10.908 um, both carry metal revision 1, a
late fix of the register map made in metal alone with spare cells. The
1.2 GHz grade, `umq_filter_fast`, is a layout of its own of the same RTL at
833 ps in the base's outline and pins. The derivative `umq_filter_single_log`
keeps the log in one fakeram7_256x256 in place of two fakeram_256x128, so it
has nine macros, and drops into the base's place with the same ports, pins
and behaviour. The derivative in a tall outline, `umq_filter_tall`, is the
same RTL under a thin top, laid out at 1:1.6 (width to height) for a
slot taller than wide, in an outline and pin coordinates of its own but with
every pin on the base's edge and in the base's order.

![umq_filter after routing](doc/layout.png)

The picture shows the base after routing. It is made by `make doc-picture`
from the finished layout of the release run release-1.1, whose cells and
places release 1.2 keeps. The layout of the derivative with one log macro,
with u_log in the north-east corner, is `doc/layout-single-log.png`
(`make single-doc-picture`, single-1), and that of the derivative in a tall
outline `doc/layout-tall.png` (`make tall-doc-picture`, tall-1).

## Targets and measured results

Each column names the run that measured its figures. The release runs
release-1.4 to release-1.7 gave the same figures for the base and the grade,
release-1.3 the same for the base, release-1.6 and release-1.7 the same for
the derivative with one log macro, and release-1.7 the same for the
derivative in a tall outline. Timing is at SS, 0.63 V, 100 C with 5% OCV
unless noted. The SRAMs have typical-only views and the specification's
power estimates, so timing into and out of them, power and IR drop are
estimates. How each figure was measured, with the figures at the other
corners, is given in *Releases of umq_filter*, section Figures by
configuration. The narrower revision's figures (eco-1) stand in the same
notes, section Release 1.2.

| Target | Specification | Base (eco-1) | Grade (recover-4) | Single log (single-1) | Tall (tall-1) |
|---|---|---|---|---|---|
| core_clk setup slack | 943 ps (1.06 GHz), grade 833 ps (1.2 GHz) | +88.2 ps | +33.4 ps | +57.1 ps | +120.5 ps |
| fab_clk | 2.0 ns | met | met | met | met |
| scan shift setup slack | 10 ns on both clocks | +704.5 ps | +674.4 ps | +728.2 ps | +589.6 ps |
| hold slack at FF | met with 8 ps uncertainty | +7.7 ps | +12.1 ps | +7.1 ps | +8.6 ps |
| port budgets | 380 ps headers and probes, 425 ps results, 1.0 ns AHB-Lite | met | met | met | met |
| port registers | within 30 ps of the mean arrival | 14.0 ps | 18.2 ps | 15.6 ps | 16.1 ps |
| core clock skew | 80 ps | 32.1 ps | 43.7 ps | 31.9 ps | 47.3 ps |
| insertion delay | 350 ps | 282.0 ps | 290.9 ps | 291.0 ps | 306.3 ps |
| SLVT share | at most 35% of cells | 2.3% | 2.0% | 3.2% | 5.2% |
| outline | 1.6:1, die at most 31,200 um2 | 31,190.7 um2 | the base's | the base's | 1:1.6, 31,172.4 um2 |
| utilization, placed | 50% of the scan netlist | 50.0% | 50.0% | 50.2% | 49.9% |
| spare cells | about 1 to 2% of the cells, 30 um reach | 561 | 561 | 595 | 510 |
| metal-only change | cells and places as in release 1.1 | 0 cells moved | own layout | own layout | own layout |
| register map | CONTROL read OKAY and zero, ID 0x00001801 | passed | passed | passed | passed |
| ports and registers | as the base's, cycle for cycle | the reference | same RTL | no difference | same RTL |
| signal layers | M1 to M7 | met | met | met | met |
| static IR drop | 2% per rail | 0.74% | 0.75% | 0.77% | 0.51% |
| insert or exact probe rate | one every 2 cycles | 2.00 | 2.00 | 2.00 | 2.00 |
| exact probe latency | 6 cycles | 5 | 5 | 5 | 5 |
| wildcard latency | 72 cycles | 70 | 70 | 70 | 70 |
| routed cells | about 48,000 planned, corrected in the specification | 28,587 | 25,468 | 26,746 | 27,809 |
| stash depth | 16 planned, 8 to 24 | 24 | 24 | 24 | 24 |
| DRC, LVS, routing | clean | clean | clean | clean | clean |
| power | not a target | 53.5 mW | 60.5 mW | 50.8 mW | 53.7 mW |

## Current release

Release 1.8 is commit 84cf540. It ships revision B of all five
configurations: the read-only HIGHWATER register at 0x014 (the highest log
occupancy, stash use and overflow since the last core reset or taken APPLY)
and ID 0x00001802 (*Interface of umq_filter*, section Registers), made as
an ECO in every layer on each configuration's released layout. rtl/ and
tb/ stay as release 1.7 has them, every start layout equals its release
(`make check-layouts`), and `eco/revb/revb.patch` is applied to a copy.
`make revb` makes the change on every start layout, `make revb-signoff`
signs off each revision B with its project checks, and `make revb-handoff`
writes its views (*Specification of umq_filter*, section Revision B). The
release run release-1.8 signed off all five revisions B under the release
bars (SIGNOFF PASS, 30 checks passed on each, record 18 of 18, control
mutants 20 of 20). Older releases, the figures of every configuration and
every known weakness are described in *Releases of umq_filter*, the release
notes.

| State | Item | Record |
|---|---|---|
| closed | All five revisions B signed off under the release bars, every project check passed, no start cell moved, each change proved against revision B's synthesis | revb-1, release-1.8 |
| closed | Base: 288 cells added, 33 removed, 20 spares freed, 8 repair cells, 490 nets rerouted, setup +84.5 ps (release 1.7 +88.2), hold +6.4 ps at FF (+7.7) | revb-1, release-1.8 |
| closed | Setup at SS: narrower +63.3 ps (+71.0), grade +33.4 (+33.4), single log +47.1 (+57.1), tall +105.3 (+120.5); hold at FF +9.1, +6.2, +2.7 and +8.2 ps | release-1.8 |
| closed | Views of all five written and read back, abstracts equal to release 1.7's, the three top-level netlists read together | revb-1, release-1.8 |
| closed | Every window of all five changed dies clean by `make drc-full` (345 of 345 each, the narrower die 330 of 330) | release-1.8 |
| open | The copied cone that clears the marks loads `u_displace.active` again, the start of the worst setup path of four configurations (15.2 ps lost on the tall derivative) | revb-1 |
| open | The single-log derivative's hold at FF is +2.7 ps, on a new scan link | revb-1 |
| open | Clock to result_data in the views up to 28.6 ps later at SS than release 1.7's (tall derivative): the clear cone loads the core reset synchronizer's output, which gates result_data | revb-1, revb-trace-1 |
| open | The latch-up rule on tiles ran out of memory on 14 of the base die's 15 tiles; the tap-reach rule stays its stand-in | lup-1 |
| open | Seven of the tall derivative's path classes lose 27 to 94 ps at placement against the base; the repairs recover every class | tall-1 |
| open | Why placement moved the single-log derivative's lookup key registers east is not known | single-2 |
| open | Sign-off's own draws reach about 46% of each older die's windows and 34% of the tall die's | drc-1, release-1.7 |

![Revision B on the base layout: new cells in magenta, freed spares in yellow, rerouted wires in cyan](doc/revb-change.png)

## Building and testing

The test command is `make ci`. It runs the testbench, coverage and mutants
through the sign-off command, synthesis of the shipped RTL and of the
layouts' release-1.1 RTL, the flow through placement and the spare cells,
the metal change on the placed database, the equivalence checks (the
synthesis against the RTL, the changed placed netlist against the
synthesis), the early sign-off of the placed design and the floorplan rule
check, spare rules included. It then does the same for the 1.2 GHz grade
through its placement and spares (synthesis at 833 ps, equivalence in two
steps, early sign-off, floorplan rules), and for the derivative with one
log macro: sign-off's design and bench checks at its level, the lockstep of
both tops on two runs of the testbench, its synthesis, placement and spares,
equivalence in two steps, early sign-off and floorplan rules, and for the
derivative in a tall outline: sign-off's design and bench checks at its
level, its synthesis, placement and spares, equivalence in two steps, early
sign-off, floorplan rules and the outline and pin check, and for revision
B: sign-off's design and bench checks on its patched RTL, its synthesis, the
change on the base's placed database with its spares and metal revision 1,
and the proof of the changed netlist against revision B's synthesis. CI
calls it
from `.ci/run`, which installs what it uses. `make ci` took 16.0 minutes
for its 35 steps in the release run release-1.8, within the 20 minutes that
CI is held to, and the whole of `.ci/run` 21.0 minutes from a fresh clone
of 324738d with three sign-off runs beside it.

| Target | What it does |
|---|---|
| `make synth`, `layout-rtl`, `layout-synth`, `metal-patch` | synthesis of the shipped RTL at the slow corner, which sign-off proves the layouts against, the release-1.1 RTL that the layouts start from (rtl/ with `eco/metal1.patch` applied in reverse) and its synthesis, and the patch written again after an edit of rtl/ that belongs to the change |
| `make place`, `spares`, `cts`, `route`, `finish`, `eco`, `metal`, `metal-placed`, `handoff` | the base in `build/umq_filter/`, each stage rerunning only when its inputs change, the metal change on the finished layout (read by sign-off) and on the placed one (for CI), and the views in `build/handoff/umq_filter/` (GDS, LEF, Liberty per corner, netlists, SPEF, the constraints of both modes and the scan chains), each read back once with the timing models compared to the block |
| `make narrow-finish`, `narrow-metal`, `narrow-handoff`, `narrow-signoff` | the narrower revision in `build/umq_filter_narrow/`, its views, and its sign-off run followed by its project checks, the pin comparison and `make narrow-logic` (its logic against the base's), as *Integration of umq_filter*, section Narrower revision, describes |
| `make fast-synth`, `fast-place`, `fast-eco`, `fast-handoff`, `fast-signoff`, `fast-paths`, `fast-census`, `fast-hold-parts` | the 1.2 GHz grade in `build/umq_filter_fast/`: synthesis at 833 ps, the layout stages ending with an eco round of hold repair, its views, its sign-off run with `make fast-checks`, the 30 worst setup endpoints of a stage (`PATH_STAGE=STAGE`) by path class, the hold cells by class, and the parts of every hold check under one estimate of the wires |
| `make single-synth`, `single-eco`, `single-handoff`, `single-signoff`, `single-paths`, `single-edge-congestion`, `single-ir-near-log` | the derivative with one log macro in `build/umq_filter_single_log/`: synthesis of `designs/umq_filter_single_log.json`, the base's stages with its settings ending with an ECO round, its views, its sign-off run with `make single-checks`, its setup endpoints by path class, the route demand at the log macro's pin edge and the IR drop near it |
| `make tall-synth`, `tall-eco`, `tall-handoff`, `tall-signoff`, `tall-paths`, `tall-region-congestion`, `tall-ir-near-rows`, `tall-census`, `check-outline` | the derivative in a tall outline in `build/umq_filter_tall/`: synthesis of `designs/umq_filter_tall.json`, the base's stages with its own floorplan and settings ending with an ECO round, its views, its sign-off run with `make tall-checks`, its setup endpoints by path class, the route demand over the band and the key-to-chain channels with its map, the IR drop near each macro, its hold cells by class, and its outline, die area, pin edges and pin order against the base's |
| `make single-bench`, `lockstep`, `lockstep-full` | the testbench's runs at the derivative's level, and both tops driven in lockstep with every output compared every cycle (two runs for CI, or all) |
| `make revb-src`, `revb`, `revb-NAME`, `revb-signoff`, `revb-checks-NAME`, `revb-handoff`, `revb-compare-abstracts`, `revb-netlist-modules`, `check-snapshot`, `revb-picture`, `revb-port-delays-NAME`, `revb-new-paths-NAME`, `revb-clock-trace-NAME` | revision B: the patched copy in `build/revb/src/`, the change on each released layout in `build/revb/NAME/` (NAME is `umq_filter`, `umq_filter_narrow`, `umq_filter_fast`, `umq_filter_single_log` or `umq_filter_tall`), its sign-off with the project checks, its views and their comparison with the start's, the crossing bound on every snapshot bit, the picture of the base's change, and reports set beside the start layout's: hrdata arrivals, the worst paths through the new cells, and where the clock tree and the output paths moved |
| `make signoff` | every stage from a clean checkout, the base's sign-off run and `make checks`, then `make narrow-signoff`, `check-layouts`, `fast-signoff`, `single-signoff`, `tall-signoff` and `revb-signoff` |
| `make checks`, `check-cases` | the project's own checks (scan shift, four-state reset, floorplan, spare and scan rules on the changed layout, utilization, SLVT share, clock tree), and each of them run once on a bad input from `tests/cases`, which it must fail |
| `make equiv` | equivalence of the synthesis with the RTL, then of the changed placed netlist with the synthesis |
| `make metal-routes`, `compare-timing REFERENCE_SIGNOFF=DIR` | nets that the metal change routed anew in each revision, and slack through the change and clock arrivals against an earlier release's sign-off runs |
| `make check-layouts`, `compare-abstracts REFERENCE_HANDOFF=DIR`, `check-netlist-modules` | the released layouts' DEF and netlists against their checksums in `flow/released_layouts.md5` (release 1.2 for both revisions, 1.4 for the grade, 1.6 and 1.7 for the derivatives), the outline and pin shapes of each abstract against an earlier release's (the grade's and the single-log derivative's against the base's), and the hand-off netlists of the base and both derivatives read together, failing on a module that two define differently |
| `make drc-sweep`, `drc-windows`, `drc-full`, `drc-full-lup`, `drc-lup` | further draws of sign-off's DRC on each die, revision B's included (seeds in `flow/drc.mk`), with their verdicts and the windows each draw checked, the kit flow's deck on every window of each die after the draws that its judgement reads, and its latch-up rule on the whole die or on tiles with 32 um of context |
| `make ir-compare`, `fast-ir-compare` | the static IR drop of the signed-off layout on the stages' inputs, on sign-off's and on the specification's estimate, side by side |
| `make doc-picture`, `spare-picture`, `fast-doc-picture`, `single-doc-picture`, `tall-doc-picture` | the pictures in `doc/` (see Documents) |
| `make model` | the Murphi models of the messages and the pipeline, outside CI, which need the Debian package rumur (`apt-get install rumur`) |

The project needs the installed sign-off command `signoff`, which judges
every result. Only a run that ends in SIGNOFF PASS is signed off. It also
needs the team's synthesis, router, simulator and equivalence checker, whose
versions and steps are listed in `tools/README.rst`, together with OpenROAD,
KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts.

## Documents

| File | Contents |
|---|---|
| `doc/specification.rst` | the specification, with floorplan, clocking, sizes and margins, late changes, the 1.2 GHz grade and the two derivatives |
| `doc/interface.rst` | what is seen at the ports and registers |
| `doc/integration.rst` | notes for chip integration, the narrower revision, the grade and the derivatives included |
| `doc/release.rst` | release notes of releases 1.0 to 1.7, the figures of each configuration and the known weaknesses |
| `doc/design_review.rst` | faults found in the plan and what covers them |
| `doc/models.rst` | the Murphi models |
| `doc/layout.png` | the base after routing (`make doc-picture`, release-1.1's finished layout) |
| `doc/spares.png` | the spare clusters of the base with their 30 um reach (`make spare-picture`) |
| `doc/layout-single-log.png` | the final layout of the derivative with one log macro, from single-1 (`make single-doc-picture`) |
| `doc/layout-tall.png` | the final layout of the derivative in a tall outline, from tall-1 (`make tall-doc-picture`) |
| `doc/layout-fast.png` | the final layout of the 1.2 GHz grade of release 1.4, from recover-4 (`make fast-doc-picture`) |
| `runs/runs.rst` | the table of runs and their records |
| `tools/README.rst` | the team's tools, their versions and which step each runs |
