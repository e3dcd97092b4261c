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
current release, 1.10, is revision B of all five: the HIGHWATER register and
ID 0x00001802 with two mends of the core (an APPLY after a fabric reset,
the overflow hold), made as an ECO in every layer on each released layout,
with the narrower revision's change joining start nets proved equal to its
cones so that it fills its core within the narrowing's band.

![The base's revision B after routing (make revb-doc-picture)](doc/layout-revb.png)

## Targets and measured results

Each column's figures come from sign-off and the project checks on each
configuration's revision B with the mends: run revb-3 for the narrower
revision, run revb-2 for the others. The release run release-1.10 (a fresh
clone of 250624a, release bars) gave every one of them again from
byte-equal layouts. Timing is sign-off's at SS (0.63 V,
100 C) with 5% OCV. Timing at the SRAMs, IR drop
and power rest on typical-only SRAM views and the specification's power
figures, so they are estimates.

| Target | Specification | Base (revb-2) | Narrower (revb-3) | Grade (revb-2) | Single log (revb-2) | Tall (revb-2) |
|---|---|---|---|---|---|---|
| core_clk setup slack | 943 ps, grade 833 ps | +25.9 ps | +50.7 ps | +21.5 ps | +32.9 ps | +44.9 ps |
| fab_clk setup | 2.0 ns | met | met | met | met | met |
| hold slack, SS / FF | met with 8 ps uncertainty | +22.4 / +6.3 ps | +24.5 / +7.0 ps | +17.3 / +3.9 ps | +18.9 / +4.6 ps | +23.1 / +7.8 ps |
| scan shift setup slack | 10 ns on both clocks | +698.0 ps | +710.2 ps | +664.7 ps | +718.7 ps | +586.7 ps |
| port budgets | 380 ps headers and probes, 425 ps results, 1.0 ns AHB-Lite | met | met | met | met | met |
| port registers | within 30 ps of their mean arrival | 13.8 ps | 10.9 ps | 26.9 ps | 13.4 ps | 19.8 ps |
| skew / insertion, every core_clk sink | 80 / 350 ps | 32.3 / 282.1 ps | 56.3 / 288.2 ps | 52.0 / 299.4 ps | 32.0 / 291.2 ps | 54.5 / 313.7 ps |
| SLVT share | at most 35% of cells | 2.4% | 2.3% | 2.0% | 3.3% | 5.2% |
| outline, die area | 1.6:1, at most 31,200 um2 (tall 1:1.6) | 31,190.7 um2 | 29,659.2 um2 | the base's | the base's | 1:1.6, 31,172.4 um2 |
| utilization, placed / routed | 50%, narrower about 53% (band 52 to 54.5%) | 50.0% start's (eco-1) / 51.6% | 52.6% start's (eco-1) / 54.49% | 50.0% start's (recover-4) / 50.8% | 50.2% start's (single-1) / 51.3% | 49.9% start's (tall-1) / 51.4% |
| signal layers | M1 to M7 | met | met | met | met | met |
| static IR drop, VDD / VSS | 2% per rail | 0.51 / 0.74% | 0.60 / 0.92% | 0.59 / 0.75% | 0.51 / 0.77% | 0.51 / 0.51% |
| insert or exact probe rate, exact and wildcard latency | 1 per 2 cycles, 6 and 72 cycles | 2.00, 5, 70 | 2.00, 5, 70 | 2.00, 5, 70 | 2.00, 5, 70 | 2.00, 5, 70 |
| cells routed, stash depth | about 48,000 planned (corrected in the specification), stash 8 to 24 | 28,958, 24 | 29,719, 24 | 25,814, 24 | 27,121, 24 | 28,175, 24 |
| DRC and LVS | clean | clean, 345 of 345 windows | clean, 330 of 330 | clean, 345 of 345 | clean, 345 of 345 | clean, 345 of 345 |
| spare cells | about 1 to 2% of the cells, 30 um reach | 561, all free | 544, all free | 561, all free | 595, all free | 510, all free |
| start cells moved | none (frozen check) | 0 | 0 | 0 | 0 | 0 |
| cells added / removed / repair | | 412 / 52 / 11 | 284 / 36 / 8 | 387 / 53 / 12 | 414 / 54 / 15 | 409 / 53 / 10 |

Placed utilization is the start layout's, as the change keeps its floorplan
and places. `make drc-full` checked every window of each mended die with
the kit flow's deck. Power is not a target: 50.9 to 60.6 mW on the
workload.

## State

| State | Item | Record |
|---|---|---|
| closed | Revision B with the mends on all five configurations: SIGNOFF PASS, every project check passed, no start cell moved, each change proved against its synthesis; the tests of both faults fail on release 1.8's RTL and pass | revb-2, revb-3 |
| closed | The narrower revision B fills 54.49% of its core, within the narrowing's band of 52 to 54.5%, which its sign-off judges: its cones join 71 start nets proved equal to theirs instead of copying the logic, SIGNOFF PASS, every project check passed; the other four layouts unchanged | revb-3 |
| closed | Release 1.10 from a fresh clone: `make ci` 35 of 35, then `make signoff SIGNOFF_ARGS=--release`, SIGNOFF PASS on all ten runs, the narrower revision B's utilization goal among them, every project check passed, every figure equal to revb-2's and revb-3's | release-1.10 |
| open | The overflow-hold mend's copied ready cone carries the worst setup path of four configurations (base +84.5 to +25.9 ps; narrower +50.7 ps through five new gates); in the four configurations that copy their cones, the clear cone still loads `u_displace.active` (the single-log derivative's worst path) and the core reset synchronizer | revb-2, revb-3 |
| open | New flops join the nearest clock leaf with room, not one matching their neighbours' arrival (grade skew +8.3 ps) | revb-2, revb-trace-1 |
| open | The latch-up rule is unjudged (out of memory on tiles); tap-reach stands in | lup-1 |

The figures come from runs revb-2 and revb-3 and release 1.10, commit 250624a; the release notes list every known weakness.

## Building and testing

The project needs the installed sign-off command `signoff`, which judges
every result; only a run that ends in SIGNOFF PASS is signed off. It also
needs the team's synthesis, router, simulator and equivalence checker,
listed with their versions in `tools/README.rst`, and OpenROAD, KLayout,
Verilator, Z3 and the ASAP7 platform of OpenROAD-flow-scripts.

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls after installing what it uses: 35 steps in 11.4 minutes in release-1.10 |
| `make signoff SIGNOFF_ARGS=--release` | every level from a clean checkout, then the ten sign-off runs three side by side: 69 minutes in release-1.10 |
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
| `doc/release.rst` | release notes of releases 1.0 to 1.9, the figures of each configuration and the known weaknesses |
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
