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
comes in four configurations. The base and a narrower revision, whose east
edge is moved in by 10.908 um, both carry metal revision 1, a late fix of
the register map made in metal alone with spare cells. The 1.2 GHz grade,
`umq_filter_fast`, is a layout of its own of the same RTL at 833 ps in the
base's outline and pins. The derivative `umq_filter_single_log` keeps the
log in one fakeram7_256x256 in place of two fakeram_256x128, so it has nine
macros, and drops into the base's place with the same ports, pins and
behaviour.

![umq_filter after routing](doc/layout.png)

The picture shows the base after routing. It is made by `make doc-picture`
from the finished layout of the release run release-1.1, whose cells and
places release 1.2 keeps. The derivative's layout, with u_log in the
north-east corner, is `doc/layout-single-log.png` (`make single-doc-picture`,
single-1).

## Targets and measured results

Figures are from eco-1 on the base, the run that signed off metal revision
1, from recover-4 on the 1.2 GHz grade and from single-1 on the derivative
with one log macro. The release runs release-1.4 to release-1.6 gave the
same figures for the base and the grade, release-1.3 the same for the base,
and release-1.6 the same for the derivative. The narrower
revision's figures are from eco-1 and stand in full in *Releases of
umq_filter*, section Release 1.2. Timing is at SS, 0.63 V, 100 C with 5% OCV
unless noted. Where the grade's specification differs from the base's, it is
given in its column. The SRAMs have typical-only views and the
specification's power estimates, so timing into and out of them, power and IR
drop are estimates.

| Target | Specification | Base (eco-1) | 1.2 GHz grade (recover-4) | Derivative with one log macro (single-1) |
|---|---|---|---|---|
| core_clk | 943 ps (1.06 GHz), grade 833 ps (1.2 GHz) | setup slack +88.2 ps (func, SS) | setup slack +33.4 ps (func, SS) | setup slack +57.1 ps (func, SS) |
| fab_clk | 2.0 ns | met within the same slack | met within the same slack | met within the same slack |
| scan shift mode | 10 ns on both clocks | setup slack +704.5 ps | setup slack +674.4 ps | setup slack +728.2 ps |
| hold, SS and FF | met, 8 ps uncertainty | +24.1 ps (SS), +7.7 ps (FF) | +37.2 ps (SS), +12.1 ps (FF) | +28.3 ps (SS), +7.1 ps (FF) |
| port budgets | 380 ps on headers and probes, 425 ps on results, 1.0 ns on AHB-Lite | constrained and met (sdc, slack) | constrained and met, result_ready +33.4 ps | constrained and met, result_data +153.9 ps |
| port registers | within 30 ps of the mean arrival | 14.0 ps (SS), 8.8 ps (FF) | 18.2 ps (SS), 11.5 ps (FF) | 15.6 ps (SS), 8.8 ps (FF) |
| core clock skew | 80 ps | 32.1 ps (SS), 20.9 ps (FF), every sink with macros | 43.7 ps (SS), 27.6 ps (FF) | 31.9 ps (SS), 20.4 ps (FF), u_log's clock pin included |
| insertion delay | 350 ps | 282.0 ps (SS) | 290.9 ps (SS) | 291.0 ps (SS) |
| SLVT share | at most 35% of cells | 2.3% | 2.0% | 3.2% |
| outline | 1.6:1, die at most 31,200 um2, grade in the base's outline and pins | core 217.8 x 136.1 um, die 31,190.7 um2 | the base's, every pin shape equal (frozen, compare-abstracts) | the base's, every pin shape equal (frozen, compare-abstracts) |
| utilization | 50% of the placed scan netlist | 50.0% placed without spares, 51.4% routed with them | 50.0% placed, 50.7% routed | 50.2% placed, 51.2% routed (base's target 50%) |
| spare cells | about 1 to 2% of the cells, every cell within 30 um of a cluster | 561 cells (2.0%) in 33 clusters, 82.3 um2, worst reach 28.9 um (spares-1), 20 taken by metal revision 1 | 561 cells, 33 clusters, worst reach 29.8 um, all free | 595 cells in 35 clusters, every row within reach, all free |
| metal-only change | cells and places, fill included, as in release 1.1 | 0 cells added, removed, resized or moved, 48 nets rerouted | not applicable, the grade is a layout of its own | not applicable, a layout of its own |
| register map | CONTROL read OKAY and zero, ID 0x00001801 | bench and gate-level simulation of the changed netlist pass | the same, ID 0x00001801 | the same, ID 0x00001801 |
| ports of the derivative | the base's at every port and register, cycle for cycle | | | both tops in lockstep over every testbench run, no output differs (lockstep-full) |
| signal layers | M1 to M7 | routing check passed | routing check passed | routing check passed |
| static IR drop | 2% per rail | 0.74% (4.7 mV), estimate (1.07% with cells at the specification's estimate, ir-1) | 0.75% (4.7 mV), estimate (1.38%, ir-1) | 0.77% (4.9 mV), estimate; 0.51% within 5 um of u_log |
| insert or exact probe rate | one every 2 cycles | 2.00 cycles an operation | 2.00 | 2.00 |
| exact probe latency | 6 cycles | 5 | 5 | 5 |
| wildcard latency | 72 cycles | 70 | 70 | 70 |
| planned size | about 48,000 cells | 21,312 after synthesis of the layouts' RTL (21,207 for the shipped RTL), 28,587 routed with spares (corrected in the specification) | 21,396 after synthesis at 833 ps, 25,468 routed (307 hold cells) | 21,816 after synthesis, 26,746 routed (1,085 hold buffers against the base's 3,254) |
| stash depth | 16 planned, 8 to 24 | 24 | 24 | 24 |
| DRC, LVS, routing | clean | no violation, LVS passed, no router marker, every window clean in our own check except the latch-up rule (drc-1) | the same | no violation on sign-off's draw, every window clean in our own check but the latch-up rule, which tap-reach stands in for, LVS passed, no router marker (release-1.6) |
| power | not a target | 53.5 mW on the workload, estimate | 60.5 mW, estimate (leakage 1.53 mW) | 50.8 mW, estimate (the 256x256 at 4.0 mW) |
| narrower revision | east edge in by 1/20, about 53% | core 206.9 x 136.1 um, 54.4% routed, setup +71.0 ps (SS), hold +8.4 ps (FF), 52 nets rerouted by its change (eco-1) | not built at 1.2 GHz | none |

## Current release

Release 1.6 is commit fed8231, and the commits after it change run records,
documents and the checksums that `make check-layouts` holds. It adds the
derivative with one log macro, `umq_filter_single_log`, and ships the base,
the narrower revision and the 1.2 GHz grade unchanged (their layouts and
views equal release 1.5's). The release run release-1.6 signed off all four
configurations under the release bars (SIGNOFF PASS, 30 checks passed each,
control mutants 20 of 20 each). Older releases and every known weakness are
described in *Releases of umq_filter*, the release notes.

| State | Item | Record |
|---|---|---|
| closed | Derivative signed off under the release bars in the base's outline and pins: setup +57.1 ps (base +88.2), hold +7.1 ps at FF, 1,085 hold buffers (base 3,254) | single-1, release-1.6 |
| closed | Both tops in lockstep over every testbench run, no output differs; the pairing cases in the directed run; the pipeline model checks every read of the single log | single-1, release-1.6 |
| closed | Base, narrower revision and grade signed off again, layouts equal to releases 1.2 and 1.4, synthesis of the base byte-equal to release 1.5's | release-1.6 |
| closed | Tap-reach rule (every cell within 30 um of a tap in its row) stands in for ACTIVE.LUP.1 on every die | release-1.6 |
| closed | `make check-layouts` holds the derivative's final DEF and netlist too | release-1.6 |
| open | Every path class of the derivative lost 20 to 75 ps against the base, not traced | single-1 |
| open | Sign-off's own draws reach about 46% of each die's windows; the kit deck's whole-die latch-up run did not end | drc-1 |
| open | Hold at FF passes by 7.7 ps on the base and 7.1 ps on the derivative | *Releases of umq_filter*, section Known weaknesses |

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
equivalence in two steps, early sign-off and floorplan rules. CI calls it
from `.ci/run`, which installs what it uses. On this machine the whole of
`.ci/run` took 14 minutes from a fresh clone of 1f662b3, 24 steps.

| Target | What it does |
|---|---|
| `make synth` | synthesis of the shipped RTL at the slow corner, which sign-off proves the layouts against |
| `make layout-rtl`, `layout-synth` | the release-1.1 RTL, got back by applying `eco/metal1.patch` in reverse to a copy of rtl/, and its synthesis, which the layouts start from |
| `make metal-patch` | writes `eco/metal1.patch` again after any edit of rtl/ that belongs to the change |
| `make place`, `spares`, `cts`, `route`, `finish`, `eco` | layout stages, each saving its database under `build/umq_filter/` and rerunning only when its inputs change |
| `make metal`, `metal-placed` | the metal change on the finished layout (what sign-off reads), and the same edits on the placed database with its spares (for CI) |
| `make equiv` | equivalence of the synthesis with the RTL, then of the changed placed netlist with the synthesis |
| `make metal-routes`, `compare-timing REFERENCE_SIGNOFF=DIR` | nets that the change routed anew in each revision, and slack through the change and clock arrivals against an earlier release's sign-off runs |
| `make signoff` | every stage from a clean checkout, the whole sign-off run, then `make checks`, then the same for the narrower revision (`make narrow-signoff`), `make check-layouts`, and the 1.2 GHz grade (`make fast-signoff`) |
| `make checks` | the project's own checks (scan shift, four-state reset, floorplan, spare and scan rules on the changed layout, utilization, SLVT share, clock tree) |
| `make check-cases` | each project check run once on a bad input from `tests/cases`, which it must fail |
| `make doc-picture`, `spare-picture`, `fast-doc-picture` | the pictures `doc/layout.png`, `doc/spares.png` and `doc/layout-fast.png` |
| `make compare-abstracts REFERENCE_HANDOFF=DIR` | outline and pin shapes of both revisions' abstracts against those of an earlier release, and of the grade's against the base's |
| `make model` | the Murphi models of the messages and the pipeline, outside CI, which need the Debian package rumur (`apt-get install rumur`) |
| `make handoff` | hand-off views of the changed layout in `build/handoff/umq_filter/` (GDS, LEF, Liberty per corner, netlists, SPEF, the constraints of both modes and the scan chains), each read back once, with the timing models compared to the block |
| `make fast-synth`, `fast-place`, `fast-eco`, `fast-handoff`, `fast-signoff` | the 1.2 GHz grade in `build/umq_filter_fast/`: synthesis at the grade's period, the layout stages ending with an eco round of hold repair, its views in `build/handoff/umq_filter_fast/`, and its whole sign-off run followed by its project checks (`make fast-checks`) |
| `make fast-paths PATH_STAGE=STAGE` | the grade's 30 worst setup endpoints of a stage at SS, sorted into path classes |
| `make fast-census`, `fast-hold-parts` | the grade's hold cells by class, and the parts of every hold check under one estimate of the wires |
| `make check-layouts` | the base's and narrower revision's finished and metal DEF and netlist against release 1.2's checksums, and the grade's final DEF and netlist against release 1.4's (`flow/released_layouts.md5`) |
| `make drc-sweep`, `drc-windows` | further draws of sign-off's DRC on each configuration (seeds in `flow/drc.mk`), printing only their verdicts, and the windows that each draw checked |
| `make drc-full`, `drc-full-lup` | the kit flow's DRC deck on every window of each die, the own check that stands in for the windows that no draw reaches, and its latch-up rule on each whole die |
| `make ir-compare`, `fast-ir-compare` | the static IR drop of the signed-off layout on the stages' inputs, on sign-off's and on the specification's estimate, side by side |
| `make single-synth`, `single-eco`, `single-handoff`, `single-signoff` | the derivative with one log macro in `build/umq_filter_single_log/`: synthesis of `designs/umq_filter_single_log.json`, the base's stages with its settings ending with an ECO round, its views in `build/handoff/umq_filter_single_log/`, and its whole sign-off run followed by its project checks (`make single-checks`) |
| `make single-bench`, `lockstep`, `lockstep-full` | the testbench's runs at the derivative's level, and both tops driven in lockstep with every output compared every cycle (two runs for CI, or all) |
| `make single-paths`, `single-edge-congestion`, `single-ir-near-log` | the derivative's setup endpoints by path class, the route demand at the log macro's pin edge, and the IR drop near it from sign-off's maps |
| `make check-netlist-modules` | the base's and the derivative's hand-off netlists read together, failing on a module that both define with different contents |
| `make narrow-finish`, `narrow-metal`, `narrow-handoff`, `narrow-signoff` | the narrower revision in `build/umq_filter_narrow/`, its views in `build/handoff/umq_filter_narrow/`, and its whole sign-off run followed by its project checks, the pin comparison and `make narrow-logic` (its logic against the base's), as *Integration of umq_filter*, section Narrower revision, describes |

The project needs the installed sign-off command `signoff`, which judges
every result. Only a run that ends in SIGNOFF PASS is signed off. It also
needs the team's synthesis, router, simulator and equivalence checker, whose
versions and steps are listed in `tools/README.rst`, together with OpenROAD,
KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts.

## Documents

| File | Contents |
|---|---|
| `doc/specification.rst` | the specification, with floorplan, clocking, sizes and margins, late changes, the 1.2 GHz grade and the derivative with one log macro |
| `doc/interface.rst` | what is seen at the ports and registers |
| `doc/integration.rst` | notes for chip integration, the narrower revision, the grade and the derivative included |
| `doc/release.rst` | release notes of releases 1.0 to 1.4, and the known weaknesses |
| `doc/design_review.rst` | faults found in the plan and what covers them |
| `doc/models.rst` | the Murphi models |
| `doc/layout.png` | the base after routing (`make doc-picture`, release-1.1's finished layout) |
| `doc/spares.png` | the spare clusters of the base with their 30 um reach (`make spare-picture`) |
| `doc/layout-single-log.png` | the final layout of the derivative with one log macro, from single-1 (`make single-doc-picture`) |
| `doc/layout-fast.png` | the final layout of the 1.2 GHz grade of release 1.4, from recover-4 (`make fast-doc-picture`) |
| `runs/runs.rst` | the table of runs and their records |
| `tools/README.rst` | the team's tools, their versions and which step each runs |
