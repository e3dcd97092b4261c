# kromeriz-umq

kromeriz-umq is the unexpected-message filter of an HPC NIC: one flat hard
block, `umq_filter`, in ASAP7 with ten SRAM macros, at 1.06 GHz with an
AHB-Lite register port at 500 MHz. Headers that arrive before their receive
is posted are appended to an arrival-ordered log of 512 entries and indexed
by their 64-bit match key in a two-table cuckoo index with a stash, and a
probe takes the oldest header that it matches. It ships in five
configurations: the base, a narrower revision (east edge 10.908 um in), a
1.2 GHz grade (`umq_filter_fast`) and two derivatives, with one log macro
(`umq_filter_single_log`) and in a tall outline (`umq_filter_tall`). The
current release, 1.8, is revision B of all five: the HIGHWATER register and
ID 0x00001802, made as an ECO in every layer on each released layout.

![The base's revision B after routing (make revb-doc-picture)](doc/layout-revb.png)

## Targets and measured results

Each column's figures come from the release run release-1.8 (a fresh clone
of 84cf540, release bars) and the change's counts from run revb-1, whose
changed layouts the release run reproduced byte for byte. Run signoff-5 gave
every figure of sign-off and of the project checks again. Timing is sign-off's at SS (0.63 V, 100 C) with 5%
OCV. Timing at the SRAMs, IR drop and power rest on typical-only SRAM views
and the specification's power figures, so they are estimates.

| Target | Specification | Base (revb-1, release-1.8) | Narrower (revb-1, release-1.8) | Grade (revb-1, release-1.8) | Single log (revb-1, release-1.8) | Tall (revb-1, release-1.8) |
|---|---|---|---|---|---|---|
| core_clk setup slack | 943 ps, grade 833 ps | +84.5 ps | +63.3 ps | +33.4 ps | +47.1 ps | +105.3 ps |
| fab_clk setup | 2.0 ns | met | met | met | met | met |
| hold slack, SS / FF | met with 8 ps uncertainty | +24.1 / +6.4 ps | +31.2 / +9.1 ps | +22.8 / +6.2 ps | +15.8 / +2.7 ps | +23.2 / +8.2 ps |
| scan shift setup slack | 10 ns on both clocks | +686.9 ps | +704.6 ps | +673.6 ps | +719.5 ps | +587.6 ps |
| port budgets | 380 ps headers and probes, 425 ps results, 1.0 ns AHB-Lite | met | met | met | met | met |
| port registers | within 30 ps of their mean arrival | 14.5 ps | 11.1 ps | 27.4 ps | 14.2 ps | 16.4 ps |
| skew / insertion, every core_clk sink | 80 / 350 ps | 32.1 / 282.1 ps | 56.3 / 288.1 ps | 52.5 / 299.9 ps | 32.0 / 291.3 ps | 50.7 / 309.9 ps |
| SLVT share | at most 35% of cells | 2.3% | 2.3% | 2.0% | 3.2% | 5.1% |
| outline, die area | 1.6:1, at most 31,200 um2 (tall 1:1.6) | 31,190.7 um2 | 29,659.2 um2 | the base's | the base's | 1:1.6, 31,172.4 um2 |
| utilization, placed / routed | 50%, narrower about 53% | 50.0% start's (eco-1) / 51.6% | 52.6% start's (eco-1) / 54.5% | 50.0% start's (recover-4) / 50.8% | 50.2% start's (single-1) / 51.3% | 49.9% start's (tall-1) / 51.3% |
| signal layers | M1 to M7 | met | met | met | met | met |
| static IR drop, VDD / VSS | 2% per rail | 0.51 / 0.74% | 0.60 / 0.92% | 0.59 / 0.75% | 0.51 / 0.77% | 0.51 / 0.51% |
| insert or exact probe rate, exact and wildcard latency | 1 per 2 cycles, 6 and 72 cycles | 2.00, 5, 70 | 2.00, 5, 70 | 2.00, 5, 70 | 2.00, 5, 70 | 2.00, 5, 70 |
| cells routed, stash depth | about 48,000 planned (corrected in the specification), stash 8 to 24 | 28,850, 24 | 29,725, 24 | 25,740, 24 | 27,026, 24 | 28,070, 24 |
| DRC and LVS | clean | clean, 345 of 345 windows | clean, 330 of 330 | clean, 345 of 345 | clean, 345 of 345 | clean, 345 of 345 |
| spare cells | about 1 to 2% of the cells, 30 um reach | 561, all free | 544, all free | 561, all free | 595, all free | 510, all free |
| start cells moved | none (frozen check) | 0 | 0 | 0 | 0 | 0 |
| cells added / removed / repair (revb-1) | | 288 / 33 / 8 | 288 / 33 / 7 | 282 / 33 / 16 | 299 / 34 / 18 | 285 / 34 / 10 |

Placed utilization is the start layout's, as the change keeps its floorplan
and places. `make drc-full` checked every window of each die with the kit
flow's deck. Power is not a target: 50.9 to 60.6 mW on the workload.

## State

| State | Item | Record |
|---|---|---|
| closed | Revision B of all five configurations: SIGNOFF PASS under the release bars, every project check passed, no start cell moved, each change proved against revision B's synthesis, views read back | release-1.8 |
| closed | `make signoff SIGNOFF_ARGS=--release` from a fresh clone: SIGNOFF PASS on all ten runs (five start layouts, five revisions B), every project check passed, every figure equal to the release runs' | signoff-5 |
| open | Copied cones end at registers: the clear cone loads `u_displace.active` (tall setup 15.2 ps lost) and the core reset synchronizer that gates result_data (up to 28.6 ps later) | revb-1, revb-trace-1 |
| open | New flops join the nearest clock leaf with room, not one matching their neighbours' arrival (grade skew +8.8 ps); the single-log derivative's hold at FF is +2.7 ps on a new scan link | revb-1, revb-trace-1 |
| open | The latch-up rule is unjudged (out of memory on tiles); tap-reach stands in | lup-1 |

The figures come from release 1.8, commit 84cf540; the release notes list every known weakness.

## Building and testing

The project needs the installed sign-off command `signoff`, which judges
every result; only a run that ends in SIGNOFF PASS is signed off. It also
needs the team's synthesis, router, simulator and equivalence checker,
listed with their versions in `tools/README.rst`, and OpenROAD, KLayout,
Verilator and the ASAP7 platform of OpenROAD-flow-scripts.

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls after installing what it uses: 35 steps in 16.0 minutes in release-1.8 |
| `make signoff SIGNOFF_ARGS=--release` | every level from a clean checkout, then the ten sign-off runs three side by side: 78 minutes in signoff-5 |
| `make revb` | revision B's change on each released layout, proved after each |
| `make handoff`, `make revb-handoff` | the views (GDS, LEF, Liberty per corner, netlists, SPEF, SDC, scan chains) of the released layouts and of the revisions B, each read back |
| `make check-layouts` | the released layouts' DEF and netlists against their checksums |

Every other target is listed in *Make targets of umq_filter*.

## Documents

| File | Contents |
|---|---|
| `doc/specification.rst` | the specification: floorplan, clocking, sizes and margins, late changes, the grade, the derivatives and revision B |
| `doc/interface.rst` | what is seen at the ports and registers |
| `doc/integration.rst` | notes for chip integration, every configuration and revision B included |
| `doc/release.rst` | release notes of releases 1.0 to 1.8, the figures of each configuration and the known weaknesses |
| `doc/design_review.rst` | faults found in the plan and what covers them |
| `doc/models.rst` | the Murphi models |
| `doc/make-targets.rst` | every make target, what CI runs and how `make signoff` runs |
| `doc/layout-revb.png` | the base's revision B, as shipped (`make revb-doc-picture`, from the changed layout) |
| `doc/revb-change.png` | revision B on the base: new cells, freed spares and rerouted wires (`make revb-picture`) |
| `doc/layout.png` | the base after routing, release-1.1's layout that releases 1.2 to 1.7 keep (`make doc-picture`) |
| `doc/spares.png` | the base's spare clusters with their 30 um reach (`make spare-picture`) |
| `doc/layout-fast.png` | the 1.2 GHz grade of release 1.4, recover-4 (`make fast-doc-picture`) |
| `doc/layout-single-log.png` | the derivative with one log macro, single-1 (`make single-doc-picture`) |
| `doc/layout-tall.png` | the derivative in a tall outline, tall-1 (`make tall-doc-picture`) |
| `runs/runs.rst` | the table of runs and their records |
| `tools/README.rst` | the team's tools, their versions and which step each runs |
