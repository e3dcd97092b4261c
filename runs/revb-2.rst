revb-2: revision B with the APPLY and overflow-hold mends, made again on the five released layouts
==================================================================================================

Two faults of the core's RTL, shared by all five configurations, were
mended in revision B's patch (specification, section Revision B), and the
change was made again on each configuration's released layout with
``make revb-NAME``, proved against the new synthesis, signed off with
``signoff run signoff/NAME_revb.toml --record`` and judged by its project
checks with ``make revb-checks-NAME``. The run used this machine's build,
whose 14 start-layout files carry the checksums of ``make check-layouts``,
with the scripts of commits 67450ee to 7b6b576. It is not a release run.

The faults
----------

An APPLY written after a fabric reset got the outcome of the APPLY that the
reset abandoned. ``umq_apply_core`` keeps a decision running through a
fabric reset so that no new one starts on top of it, but the end of that
decision raised the acknowledge for the request then synchronized, the new
APPLY, and loaded the abandoned decision's outcome. The fabric dropped the
new request as answered, and the core never decided it: apply_refused read
0 and SEED0/SEED1 the new seeds, while the core hashed with the old ones. A
flag now marks a decision that a fabric reset abandons, and its end raises
no acknowledge and loads no outcome.

An exact probe accepted right behind the pop that follows a scan held issue
until its result was queued, even when the pop emptied the log and cleared
the overflow flag. The ingress read the flag's register in the probe's issue
cycle, which is the pop's decide cycle, one edge before the flag cleared.
Issue now reads the flag with the pop's removal counted.

Tests before and after
----------------------

Two directed tests were added to the testbench, ``+test=apply_abandoned``
and ``+test=overflow_clear``, and run on release 1.8's RTL and on the
mended RTL with the same bench (base top, 943 ps):

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Test
     - Release 1.8's RTL
     - Mended RTL
   * - apply_abandoned
     - BENCH FAIL (5 errors, the limit), first: "APPLY abandoned during a
       scan, fabric reset 1 cycles after its OKAY: APPLY of 6a09e667
       bb67ae85 read back taken, but the core hashes with 3c6ef372 a54ff53a
       of the APPLY that the fabric reset abandoned"
     - BENCH PASS, 12 cases behind a scan (fabric reset 0 to 11 cycles after
       the OKAY) and 6 behind the index clearing (0 to 5)
   * - overflow_clear
     - BENCH FAIL (2 errors): "header accepted 6 cycles after the exact miss
       ahead of it, expected 2", after an oldest-entry probe and after an
       any_source probe
     - BENCH PASS, the header 2 cycles after the miss in both cases

With ``+max_errors=100`` on release 1.8's RTL the first fault shows at
every delay from 1 to 11 behind a scan and 1 to 5 behind the index
clearing, at 943 and 833 ps. At delay 0 the reset lands before the request
reaches the core, so that case passes on both. Both tests pass on the
single-log and tall tops and at the grade's period, and every older run of
the testbench passes with the mends.

What the first attempts showed
------------------------------

The first version of the overflow mend fed the ingress the flag's full next
value from ``umq_log``, ``(overflow || overflow_set) && occupancy_next !=
0``. Its cone runs from the index compare through the live-count adder to
the ready registers, and the single-log derivative's change read -41.5 ps
at SS in the flow's timer (``decide_valid`` to ``hdr_ready_q``). Only the
pop that follows a scan can remove a header in decide while an exact probe
waits in issue with the flag set, so the mend now counts that removal alone,
from registered signals, and an assertion in ``umq_core`` checks it against
the full next value each time an exact probe leaves issue.

With that version, the sweep for change points found the ready registers and
``lookup_hold`` changed on the base and the single-log derivative but not on
the other three: its runs start from reset and do not reach the overflow
state. The proof after the change then failed on those three
(INCONCLUSIVE, ``lookup_hold`` differs), and ``eco/revb/listed.txt`` now
names the three registers as change points.

The tall derivative's change stopped with "input port probe_valid drives
nothing": its repair had left that port driving inverters alone. Such a
port is now joined at its own net.

Sign-off's setup slack on the grade was -3.5 ps, from ``issue_data[64]`` to
the chain macros' ``ce_in``. The copied ready cone hangs an AND2 of the
wildcard bits on ``issue_data[64]``'s output 47 um away, and the start path
through that flop's other load slowed. The change stage now ends with a
round after routing that steps the gates of a missing path to a faster
threshold flavor in place. On the grade it stepped 10 start gates of that
path once and the flow's worst setup went from -11.4 to +9.5 ps; on the
other four nothing missed.

Tried and dropped: letting the copied cones join start gates of the same
function and inputs, instead of copying them, which shared 38 to 65 nets a
layout. The new loads then sat on start nets of critical paths, such as the
repair inverter after ``decide_valid`` on the grade's live-count path, and
sign-off's setup was -36.7 ps on the grade, with hold at FF +0.3 ps on the
narrower revision.

Results
-------

The five sign-offs ran with ``--record``, three side by side, and each
configuration's project checks followed its run::

  SIGNOFF PASS umq_filter-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS umq_filter-narrow-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS umq_filter_fast-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS umq_filter_single_log-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS umq_filter_tall-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  frozen: ports, pins, pin_order, outline, placement 0 changes (each)
  mutants: 100% caught, control 100% caught (each)
  revb-umq_filter-check-scan PASS  8 chains of 5137 flops, 2583 bits compared, 0 failing
  revb-umq_filter-check-snapshot PASS  worst slack 707.6 ps over 33 bits under the one-period bound

Every project check passed on all five: ``check-reset`` on revision B's
RTL, ``check-scan``, ``check-floorplan`` with the spare rules,
``check-slvt``, ``check-clock``, ``check-snapshot`` and, on the tall
derivative, ``check-outline``.

Three sign-offs failed first and were run again after the fix:

- The tall derivative's electrical check: ``port_buffers``, probe_valid met
  the new logic with no buffer (the stage had joined the port's own net).
  The stage now puts a new buffer there.
- The narrower revision's goals check: ``utilisation_pct`` 54.523, against
  the narrowing's band of 52 to 54.5%, which its revision-B configuration no
  longer holds (release notes, Known weaknesses).
- The single-log derivative's ``check-floorplan``: one copied cell at
  31.5 um from the nearest spare cluster, beyond the 30 um reach. The stage
  now keeps new cells within the reach.

After those fixes ``make revb`` was run again for all five. The base, the
grade and the tall derivative came out byte-equal to the layouts that had
passed, and the narrower revision and the single-log derivative were
signed off again on their new layouts, with the results above.

Figures against release 1.8 (in parentheses), sign-off at SS unless noted:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrower
     - Grade
     - Single log
     - Tall
   * - setup, func
     - +25.9 (+84.5)
     - +37.8 (+63.3)
     - +21.5 (+33.4)
     - +32.9 (+47.1)
     - +44.9 (+105.3)
   * - hold, SS / FF
     - +22.4 / +6.3 (+24.1 / +6.4)
     - +21.3 / +4.4 (+31.2 / +9.1)
     - +17.3 / +3.9 (+22.8 / +6.2)
     - +18.9 / +4.6 (+15.8 / +2.7)
     - +23.1 / +7.8 (+23.2 / +8.2)
   * - shift setup
     - +698.0 (+686.9)
     - +702.7 (+704.6)
     - +664.7 (+673.6)
     - +718.7 (+719.5)
     - +586.7 (+587.6)
   * - skew / insertion, SS
     - 32.3 / 282.1 (32.1 / 282.1)
     - 56.4 / 288.2 (56.3 / 288.1)
     - 52.0 / 299.4 (52.5 / 299.9)
     - 32.0 / 291.2 (32.0 / 291.3)
     - 54.5 / 313.7 (50.7 / 309.9)
   * - port registers, SS
     - 13.8 (14.5)
     - 10.1 (11.1)
     - 26.9 (27.4)
     - 13.4 (14.2)
     - 19.8 (16.4)
   * - routed utilization
     - 51.6% (51.6%)
     - 54.5% (54.5%)
     - 50.8% (50.8%)
     - 51.3% (51.3%)
     - 51.4% (51.3%)
   * - worst snapshot bit
     - +707.6 (+684.0)
     - +694.9 (+699.3)
     - +575.9 (+574.5)
     - +715.2 (+715.4)
     - +676.9 (+672.1)
   * - rate, exact and wildcard latency
     - 2.00, 5, 70 (the same)
     - 2.00, 5, 70
     - 2.00, 5, 70
     - 2.00, 5, 70
     - 2.00, 5, 70

The rate and latencies are the testbench's figures in sign-off (rate in
cycles per exact probe or insert, latencies in cycles), and the overflow-hold
mend leaves them as they were: the workload that measures them never sets
the flag. The worst setup path of four configurations runs through the
change's copied ready cone, and the single-log derivative's starts at
``u_displace.active``, which the copied clear cone loads again, as in
release 1.8::

  base      +25.9 ps  probe_valid to u_core.u_ingress.hdr_ready_q
  narrower  +37.8 ps  probe_valid to u_core.u_ingress.hdr_ready_q
  grade     +21.5 ps  hdr_valid to u_core.u_ingress.probe_ready_q
  single    +32.9 ps  u_core.u_index.u_displace.active to u_chain0.u_macro
  tall      +44.9 ps  probe_valid to u_filter.u_core.u_ingress.hdr_ready_q

The flow's timer (``make revb-new-paths-NAME``) reads the worst path
through the new cells at -6.5 ps on the base, +27.2 on the narrower
revision, +14.7 on the grade, +66.6 on the single-log derivative and
+25.0 on the tall one. On the base it disagrees with sign-off by 32 ps and
with the change stage's own reading after extraction (+2.1 ps, worst of all
paths). The three timers were not reconciled in this run.

Hand-off views of all five were written and read back with ``make
revb-handoff-NAME``, every timing model within 0.7 ps of the block. Clock
to result_data at SS: base 531.6 ps, narrower 573.2, grade 564.0, single
log 575.7, tall 572.1 (release 1.7: 531.6, 566.9, 538.5, 575.6, 565.3).
``make revb-clock-trace-umq_filter_fast`` traced the grade's +25.5 ps to
one more load on the core reset synchronizer's output, an inverter of the
APPLY mend's ``abandoned`` flag cone (+18.4 ps at the register, +27.3 ps
at result_data[0]).

What was not run
----------------

``make drc-full`` was not part of this run (run record release-1.9 gives
it for the dies where it ran later in this build), and the abstracts were not
compared with release 1.7's (``make revb-compare-abstracts`` needs the start
layouts' views, which this build did not write); sign-off's frozen check
held the ports, pin shapes, pin order and outline of each to its start
layout.
