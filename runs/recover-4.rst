recover-4: Vt moves, and the recovered grade signed off
=======================================================

Commit b3f0a34 adds the last two grade settings. After the repair on global
routes, ``vt_move_margin`` moves cells to a higher Vt (SLVT to RVT, then
SLVT to LVT, then LVT to RVT, flops included) where setup at SS keeps 35 ps
and hold at FF its margin (``move_to_higher_vt`` in ``flow/lib/vt_moves.tcl``).
Clock tree cells, spares and dont-touch cells stay. The 35 ps are the grade's
25 ps target plus about 10 ps for the change from global routes to the
extraction. ``eco_hold_margin`` lets the grade's eco round repair hold to
13 ps: the round works on the same extraction as sign-off and ends exactly at
its margin, and with 10 ps the first run of this layout read +10.03 ps at FF
in sign-off, too close to the target. The built-in power recovery of the
repair was tried on the same stage first and changed about 20 cells, so
sizing down is left out.

On the routing stage::

  vt moves: kept 6044 moves (SL to R 297, SL to L 179, L to R 5568), put back 9070 for setup and 88 for hold
  vt moves: worst setup at ss 24.9 ps before, 25.2 ps after
  vt moves: leakage at ss 1.6595 mW before, 1.5221 mW after (cells 0.3705 and 0.2331 mW)

Sign-off
--------

``make fast-signoff`` passed every check but the record, which compares with
fast-4's row of ``runs/signoff.csv`` and failed on the figures the recovery
set out to change::

  fail cell_area_um2  4089.3, recorded as 4415.2 (within 88.3)
  fail setup_slack_ns 0.033375, recorded as 0.051966 (within 0.0167)
  SIGNOFF FAIL umq_filter_fast (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

A run of its own with ``--record`` on the same layout then wrote the grade's
new row::

  PASS  slack        42 of 42 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 69 of the die's 345 windows; --seed draws others
  figures: ... cell_area_um2=4089.3 wire_length_um=3.1833e+05 power_mw=60.486 period_ns=0.833 setup_slack_ns=0.033375 hold_slack_ns=0.012096 ...
  SIGNOFF PASS umq_filter_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make fast-checks``::

  fast-check-scan           PASS  8 chains of 5087 flops, 2593 bits compared, 0 failing
  fast-check-floorplan      PASS  15 rules
  fast-check-utilization    PASS  50.0% against 50%, 1 point either way, core 217.7 x 135.8 um for 50% at 1.6:1, spares 0.3% apart
  fast-check-slvt           PASS  2.0% SLVT (497 of 25468 cells), at most 35%
  fast-check-clock          PASS  SS: PASS, insertion 290.9 ps, skew 43.7 ps, port registers 18.2 ps; FF: PASS, insertion 182.0 ps, skew 27.6 ps, port registers 11.5 ps

``make fast-handoff`` read every view back (``handoff arcs: PASS, 48 figures
at 3 corners within 2.0 ps of the block``), and the abstract equals release
1.2's base abstract::

  umq_filter_fast against umq_filter:
  compare-abstract: PASS, outline and every pin shape equal, 483 pins, 222.156 x 140.4 um

Before and after
----------------

Sign-off figures unless noted. Hold cells and SRAM hold come from
``make fast-census``, path classes from ``make fast-paths PATH_STAGE=eco
PATH_COUNT=20000`` (the flow's extraction at SS, worst endpoint of each
class).

.. list-table::
   :header-rows: 1

   * - Figure
     - fast-4
     - recover-4
   * - Hold cells, all (of them from the eco round)
     - 4,310 (1,249)
     - 307 (32)
   * - Hold cells on scan inputs / ports / SRAM pins / functional
     - 3,482 / 345 / 409 / 74
     - 48 / 162 / 97 / 0
   * - Hold cells by master
     - 3,697 BUFx2, 613 BUFx4
     - 192 BUFx2, 77 BUFx4, 22 HB2xp67, 16 HB3xp67
   * - Cells, cell area
     - 29,571, 4,415.2 um2
     - 25,468, 4,089.3 um2
   * - Leakage at SS
     - 1.66 mW
     - 1.53 mW
   * - Workload power at SS, logic power (less the macros' 52.4 mW)
     - 61.0 mW, 8.6 mW
     - 60.5 mW, 8.1 mW
   * - Setup at SS / FF, func
     - +52.0 / +200.6 ps
     - +33.4 / +184.8 ps
   * - Hold at SS / FF
     - +35.7 / +12.7 ps
     - +37.2 / +12.1 ps
   * - Worst hold at SRAM write data / address / enables, FF
     - +39.4 / +40.8 / +44.3 ps
     - +42.1 / +50.0 / +42.9 ps
   * - Into the SRAMs (SRAM address), flow
     - +54.9 ps
     - +42.4 ps
   * - Out of the SRAMs (log read, summary, key compare), flow
     - +67.2 / +73.1 / +96.9 ps
     - +45.6 / +51.1 / +78.8 ps
   * - SRAM to SRAM, flow
     - +56.8 ps
     - +40.1 ps
   * - Ports in / out, flow
     - +49.8 / +47.9 ps
     - +37.2 / +36.2 ps
   * - Wildcard, flow
     - +38.9 ps
     - +37.5 ps
   * - core_clk skew at SS / FF, macros included
     - 43.5 / 25.3 ps
     - 43.7 / 27.6 ps
   * - Insertion delay at SS / FF
     - 294.1 / 183.5 ps
     - 290.9 / 182.0 ps
   * - SLVT share
     - 3.3% (981 cells)
     - 2.0% (497 cells)
   * - Utilization placed / routed
     - 50.0% / 51.8%
     - 50.0% / 50.7%
   * - Static IR drop, worst rail
     - 1.16% (7.3 mV)
     - 0.75% (4.7 mV)
   * - Wire length
     - 321,751 um
     - 318,325 um
   * - DRC, LVS
     - 0 deck markers, pass
     - 0 deck markers, pass

Every recovery target is met: 307 hold cells against at most 2,155, leakage
1.53 against 1.66 mW, workload power 60.5 against 61.0 mW, setup +33.4
against at least +25 ps, hold at FF +12.1 against at least +10 ps, skew
43.7 ps against 57 ps (80 less the 23 ps of layout noise), insertion
290.9 ps against 350 ps.

Where margin went. The Vt moves spent setup slack across every class down to
their 35 ps on global routes, which sign-off reads as +33.4 ps on
result_ready into the result queue (+52.0 ps in fast-4); that is the figure
that the 25 ps target bounds. Hold at FF lost 0.6 ps against fast-4, and the
SRAM pins gained hold at FF, since the SRAM clocks were not moved (no further
lead was taken).

Not measured here: DRC was sampled (69 of 345 windows) as in every earlier
run, and the SRAM timing, power and IR figures rest on the macro estimates.
