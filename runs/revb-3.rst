revb-3: the narrower revision B within the narrowing's utilization band, its cones joining proved start nets
===========================================================================================================

The narrower revision B of release 1.9 filled 54.523% of its core, above
the band of 52 to 54.5% under which the narrower revision was released, and
its sign-off configuration had been given no utilization goal. The goal is
back in ``signoff/umq_filter_narrow_revb.toml``, unchanged, and the change
was made again on the narrower revision's released start layout with
``make revb-umq_filter_narrow``, signed off with ``signoff run
signoff/umq_filter_narrow_revb.toml --record`` and judged by its project
checks with ``make revb-checks-umq_filter_narrow``. The run used this
machine's build and the scripts of commit 8ad4f86. It is not a release run.

Where the area was
------------------

The goal needs the cells of the narrower revision B at or below 15,346.5
um2 with taps and macros, 6.4 um2 less than release 1.9 had. By the change
record of run revb-2, its change added 50.2 um2 of cells: 51 new flops
(18.6 um2) and 361 cells copied from the new synthesis (31.6 um2), and it
removed 49 cells (5.1 um2). The change stage copied every cone back to
registers, macro outputs and ports, so much of what it copied is logic that
the start layout already has. The copied cones of the three ready and hold
registers of the overflow-hold mend alone held 90 cells and 7.8 um2 for a
term of a few gates.

These ways to find the 6.4 um2 were counted on that record before any was
tried:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Way
     - Cell area saved
     - Counted how
   * - new flops on free spare scan flops
     - about 2.9 um2
     - The new flops whose names the crossing list and ``check-snapshot``
       do not need (the marks, ``abandoned``, ``read_id`` and
       ``read_highwater``), matched to the nearest free SDFHx1 of their
       clock's clusters within the spare rule's 30 um: 8 of 19.
   * - join start gates of the same function and inputs
     - at most 3.6 um2
     - 60 of the 361 copied cells match a start cell by master function and
       inputs, buffers passed over; the way tried and dropped in run revb-2.
   * - smallest size of each copied gate
     - at most 1.7 um2
     - Every copied gate at the smallest drive of its function.
   * - join start nets of the same function, proved
     - at most 12.6 um2
     - 149 of the 361 copied cells drive a net whose value on random draws
       equals a start net's; joined where that is proved.

Only the last reaches the 6.4 um2 alone, and it is the change that
a functional ECO is meant to make: the new logic joins what the layout
already computes.

The change
----------

``eco/revb/share.py``, which ``eco/revb/cones.py`` calls with ``--share``
on the narrower revision alone (``REVB_SHARE_`` in ``eco/revb/revb.mk``),
simulates the start layout's netlist and the new synthesis on the same
random values of the registers, macro outputs and input ports (1024 draws,
each 64-bit slice with its own share of ones), and takes each start net of
the same value as a candidate for a net that a cone would copy, fewest loads
first and at most four a net. Z3 then proves the candidate equal for every
value of those leaves or refutes it, and only a proved net is joined. Nets
of spare cells and of output ports are never candidates. The change
stage's proof of the whole changed netlist against the new synthesis runs
after it as before.

::

  revb-cones: 73 change points (1 failing, 3 listed, 51 new register, 18 reads a new register), 51 new registers, 233 cells copied, 71 start nets joined (71 proved, 114 refuted, 0 undecided)
  change: 284 cells added, 36 removed, 20 spares freed
  change: 518 nets rerouted in 1 s, 0 violations left
  change: round 1 after routing, worst slack -6.6 ps, 11 gates to a faster flavor
  revb umq_filter_narrow: the changed netlist equals revision B synthesis

Joined nets keep 13 old cells that the copies had left dead, so 36 cells
are removed instead of 49. The ECO round added 8 slew buffers and resized 3
new gates. The round after routing stepped 6 new gates and 5 start gates
(``rebuffer4847``, ``rebuffer1784``, ``rebuffer4036``, ``rebuffer1777`` and
``_36626_``) of one path one flavor faster, after which no end missed in the
change stage's timer. The 51 new flops joined 11 leaves, and the chains are
708 or 709 flops on ``core_clk`` and 180 on ``fab_clk``, as in revb-2. The
frozen table's exceptions list the 36 removed cells.

The copied cells hold 21.0 um2 now, against 31.6 um2: the ready and hold
cones of the mend went from 7.8 to 2.6 um2, the marks' from 8.8 to 7.2 um2,
the read data's from 4.8 to 2.9 um2, the error flag's from 2.1 to 1.8 um2,
and the cone of the APPLY mend's flag from 1.0 to 0.2 um2. The cone that
clears the marks no longer loads ``u_displace.active`` or the core reset
synchronizer's output: it joins start nets that follow them.

The four other configurations' change stages ran again with the new
scripts, without ``--share``, and their DEF and netlists came out equal to
release 1.9's checksums, so their sign-offs stand. The new bad-input case
``share-unequal-net`` offers an OR of two register outputs for an AND of
the same two and sees it refuted and not joined, an equal NAND and inverter
proved, and a solver that cannot run stop the change.

Results
-------

::

  SIGNOFF PASS umq_filter-narrow-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  goals utilisation_pct/max | 54.493 (at most 54.5)
  frozen: ports, pins, pin_order, outline, placement 0 changes; 0 frozen.except names that match no change
  revb-umq_filter_narrow-check-reset PASS  609 samples, 10 STATUS reads, 0 failures
  revb-umq_filter_narrow-check-scan PASS  8 chains of 5137 flops, 2583 bits compared, 0 failing
  revb-umq_filter_narrow-check-floorplan PASS  16 rules
  revb-umq_filter_narrow-check-slvt PASS  2.3% SLVT (682 of 29719 cells), at most 35%
  revb-umq_filter_narrow-check-clock PASS  SS: PASS, insertion 288.2 ps, skew 56.3 ps, port registers 10.9 ps; FF: PASS, insertion 177.9 ps, skew 32.4 ps, port registers 7.4 ps
  revb-umq_filter_narrow-check-snapshot PASS  worst slack 707.1 ps over 33 bits under the one-period bound

A first sign-off of the same layout without ``--record`` passed all 30
checks, the record check with 18 of 18 figures within 2% of run revb-2's
record, and gave the same figures.

Figures against run revb-2 (in parentheses), sign-off at SS unless noted:

.. list-table::
   :header-rows: 1

   * - Figure
     - Narrower revision B
   * - utilization (utilisation_pct)
     - 54.493% (54.523%), within 52 to 54.5%
   * - cell area
     - 4408.26 um2 (4416.63 um2)
   * - cells routed
     - 29,719 (29,832)
   * - setup, func
     - +50.7 ps (+37.8 ps)
   * - hold, SS / FF
     - +24.5 / +7.0 ps (+21.3 / +4.4 ps)
   * - shift setup
     - +710.2 ps (+702.7 ps)
   * - skew / insertion, SS
     - 56.3 / 288.2 ps (56.4 / 288.2 ps)
   * - port registers, SS
     - 10.9 ps (10.1 ps)
   * - SLVT share
     - 2.3% (2.4%)
   * - IR drop, VDD / VSS
     - 0.60 / 0.92% (0.60 / 0.92%)
   * - worst snapshot bit
     - +707.1 ps (+694.9 ps)
   * - cells added / removed / repair (change record)
     - 284 / 36 / 8 (412 / 49 / 6)
   * - rate, exact and wildcard latency
     - 2.00, 5, 70 (the same)

The worst setup path still ends at a ready register through new gates,
five of them after the ``probe_valid`` port buffer::

  narrower  +50.7 ps  probe_valid to u_core.u_ingress.probe_ready_q

The worst hold path at FF is ``scan_in[7]`` to ``u_ahb_regs.error_first``'s
scan input (+7.0 ps). The flow's timer (``make
revb-new-paths-umq_filter_narrow``) reads the worst path through new cells
at +41.8 ps (probe_valid to ``probe_ready_q``), into new registers at
+143.4 ps and out of them at +224.4 ps.

DRC of the changed die
----------------------

``make check-drc-full-umq_filter_narrow_revb``, the kit flow's deck on every
window after the two draws of sign-off's DRC that its judgement reads, with
8 jobs in 25 minutes::

  check-drc-full-umq_filter_narrow_revb: PASS, 330 of 330 windows, no marker in a rule that sign-off judges, 178664 in the 16 rules that it leaves unjudged, 108 of ACTIVE.LUP.1 left to the whole die

Bad-input cases
---------------

``make check-cases`` ran in this build: 23 cases passed, the new
``share-unequal-net`` among them. The three DRC cases
(``drc-full-judged-marker``, ``drc-lup-planted-marker`` and
``drc-windows-clip-missing``) stopped with ERROR, because their inputs, the
base's full DRC windows, latch-up tiles and sweep draw of seed 15, were not
made in this build; they did not run here and are not counted as passed.

Hand-off
--------

``make revb-handoff-umq_filter_narrow`` wrote the views and read them back::

  handoff lef: PASS, 211.248 by 140.400 um, 483 pins with 545 shapes, 10 macros, each under obstructions on M2-M7
  handoff liberty: PASS, 481 ports in 3 views, clock to result_data SS 567.1 ps, TT 402.6 ps, FF 312.2 ps, minimum period of core_clk SS 906.9 ps, TT 700.0 ps, FF 604.6 ps
  handoff arcs: PASS, 48 figures at 3 corners within 2.0 ps of the block, worst 0.5 ps (result_data late SS)

The clock to result_data at SS is 567.1 ps, against 573.2 ps in run revb-2
and 566.9 ps in release 1.7.

What was not run
----------------

The abstract was not compared with release 1.7's (``make
revb-compare-abstracts`` needs the start layouts' views, which this build
did not write); sign-off's frozen check held the ports, pin shapes, pin
order and outline to the start layout. The other four revisions B were not
signed off again, since their layouts are byte-equal to those that run
revb-2 signed off.
