fast-4: hold repair on the finished grade, and the grade signed off
==================================================================

The grade now ends with the flow's eco stage on its finished layout
(``make fast-eco``, commit ce2cb70). It reads the finished layout's SPEF,
repairs setup and hold with the base's 10 ps hold margin, places the new
cells with every old cell locked, fills again and routes what changed.

The first eco run found 35 endpoints under the margin and inserted nothing::

  [WARNING RSZ-9913] No room was found in the rows for more hold cells.

The rows were full of decaps, which ``remove_fillers`` leaves in place. The
stage now removes every fill and decap cell before the edits, and the fill
step after them puts them back. The round then added 1,249 hold buffers and
the router left no violation::

  final |  0 | 1249 | 0 | +0.6% | 13.312 | 0.000 | u_core.u_index.decide_pop_next[1]/SI
  eco: 0 violations left

A run with the 15 ps margin of fast-3 and the eco round (1,293 buffers) read
+15.5 ps at FF in sign-off. Since the eco round alone does the work, the
grade keeps the base's margin, with 746 fewer hold buffers before the round.

Sign-off
--------

The --record run on this layout wrote the grade's row of
``runs/signoff.csv``::

  PASS  slack        42 of 42 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  figures: ... setup_slack_ns=0.051966 hold_slack_ns=0.012745 ...
  SIGNOFF PASS umq_filter_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make fast-checks`` on it::

  fast-check-scan           PASS  8 chains of 5087 flops, 2593 bits compared, 0 failing
  fast-check-floorplan      PASS  15 rules
  fast-check-utilization    PASS  50.0% against 50%, 1 point either way, core 217.8 x 136.1 um for 50% at 1.6:1, spares 0.3% apart
  fast-check-slvt           PASS  3.3% SLVT (981 of 29571 cells), at most 35%
  fast-check-clock          PASS  SS: PASS, insertion 294.1 ps, skew 43.5 ps, port registers 13.7 ps; FF: PASS, insertion 183.5 ps, skew 25.3 ps, port registers 10.0 ps

The hand-off views passed their read-back, and the abstract's outline and
pins equal release 1.2's base abstract::

  umq_filter_fast against umq_filter:
  compare-abstract: PASS, outline and every pin shape equal, 483 pins, 222.156 x 140.4 um

The shift view's check first failed on four scan inputs: their budgets count
from a stash register that the tree clocks through a clock gate, which
scan_en holds open in shift, and the timer then gives the port no clock
arrival. The check now passes such a port over as it passes the registers
behind those gates, and it still fails on a scan input whose delay is taken
out of the view (tried on a copy of the shift view: ``handoff sdc shift:
FAIL, 1 fault(s)``, ``check_setup: scan_in[0]``).

``make fast-paths PATH_STAGE=eco`` on the final layout (the flow's own
extraction) puts the 30 worst endpoints in these classes::

  wildcard        4 endpoints, worst 38.9 ps
  other          10 endpoints, worst 46.8 ps
  port-out        3 endpoints, worst 47.9 ps
  port-in         7 endpoints, worst 49.8 ps
  sram-address    4 endpoints, worst 54.9 ps
  sram-sram       2 endpoints, worst 56.8 ps

Grade against the base
----------------------

The base's figures are release-1.2's sign-off and project checks, the
grade's are this run's. Cells by kind come from ``flow/cell_counts.py`` on
each signed-off netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release 1.2 (943 ps)
     - Grade (833 ps)
   * - Setup WNS / TNS at SS
     - +88.2 ps / 0
     - +52.0 ps / 0
   * - Hold at SS / FF
     - +24.1 / +7.7 ps
     - +35.7 / +12.7 ps
   * - SLVT share
     - 2.3% (656 cells)
     - 3.3% (981 cells)
   * - Cells / cell area
     - 28,587 / 4,303.9 um2
     - 29,571 / 4,415.2 um2
   * - Buffers (clock, hold, other)
     - 467, 3,254, 1,666
     - 461, 4,310, 1,660
   * - Utilization, placed / routed
     - 50.0% / 51.4%
     - 50.0% / 51.8%
   * - Workload power / leakage at SS
     - 53.5 / 1.60 mW
     - 61.0 / 1.66 mW
   * - core_clk skew at SS / FF
     - 32.1 / 20.9 ps
     - 43.5 / 25.3 ps
   * - core_clk insertion at SS / FF
     - 282.0 / 174.3 ps
     - 294.1 / 183.5 ps
   * - Static IR drop, worst rail
     - 0.74%
     - 1.16%
   * - Wire length
     - 327,878 um
     - 321,751 um
   * - DRC (69 of 345 windows) / LVS
     - 0 / pass
     - 0 / pass

The hold buffers grew by a third. Before the eco round the grade had 3,061,
fewer than the base's 3,254, and the round added 1,249. Power
rises mostly with the macros' estimates (46.0 to 52.4 mW), which the
limits scale with the clock.

Not checked: DRC runs on a sample of windows, the SRAMs' timing, power and
IR drop are estimates, and no chip-level route or timing used the grade's
views.
