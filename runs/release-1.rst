release-1: the release run of release 1.0
=========================================

The release run was made from a fresh clone of f24498d with an empty build
folder and an empty HOME, on four threads for the router and four jobs for
the sign-off command. It ran three steps in turn, and every step passed:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - ``make ci``
     - 04:11:35 to 04:17:02
     - ``ci: 7 passed, 0 failed``
   * - ``make signoff SIGNOFF_ARGS=--record``
     - 04:17:02 to 04:52:47
     - both revisions SIGNOFF PASS, every project check PASS
   * - ``make handoff narrow-handoff``
     - 04:52:47 to 04:54:41
     - every view read back, arcs within 0.4 ps of the block

``make signoff`` rebuilt both layouts from synthesis, ran the whole sign-off
of the base, the base's project checks, then the narrower revision's layout,
sign-off, project checks and pin comparison. With ``--record`` the sign-off
command wrote each revision's figures into ``runs/signoff.csv``, which is
committed from this run, and reported its record check as not applicable.
That file was also the only change in the working tree when the hand-off
views were written, which their manifests say.

Sign-off
--------

::

  SIGNOFF PASS umq_filter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  check-reset               PASS  609 samples, 10 STATUS reads, 0 failures
  check-scan                PASS  8 chains of 5086 flops, 2594 bits compared, 0 failing
  check-floorplan           PASS  6 rules
  check-utilization         PASS  50.0% against 50%, 1 point either way, core 217.7 x 135.8 um for 50% at 1.6:1
  check-slvt                PASS  2.9% SLVT (822 of 28175 cells), at most 35%
  check-clock               PASS  SS: PASS, insertion 302.5 ps, skew 47.4 ps, port registers 15.0 ps; FF: PASS, insertion 185.8 ps, skew 24.2 ps, port registers 9.7 ps

  SIGNOFF PASS umq_filter-narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  narrow-check-scan         PASS  8 chains of 5086 flops, 2594 bits compared, 0 failing
  narrow-check-floorplan    PASS  6 rules
  narrow-check-utilization  PASS  52.6% against 52.6%, 1 point either way, core 206.9 x 136.1 um for 52.6% at 1.52:1
  narrow-check-slvt         PASS  3.5% SLVT (1011 of 28620 cells), at most 35%
  narrow-check-clock        PASS  SS: PASS, insertion 288.7 ps, skew 52.7 ps, port registers 13.4 ps; FF: PASS, insertion 176.4 ps, skew 29.7 ps, port registers 8.8 ps
  check-narrow-pins: PASS, 319 pins in place, 162 result pins moved 10908 dbu west with their order and pitch

.. list-table:: Sign-off's timing, worst over both modes (ps)
   :header-rows: 1

   * - Revision
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - base
     - +43.2
     - +185.2
     - +261.6
     - +26.0
     - +16.1
     - +8.5
   * - narrower
     - +59.8
     - +221.8
     - +281.7
     - +30.7
     - +16.0
     - +7.5

The worst setup path of the base runs from ``result_ready`` into
``u_core.u_results.held_count[1]``, and that of the narrower revision from
``u_core.u_index.u_displace.active`` into the address of u_key1. The worst
hold paths at FF end at ``u_ahb_regs.seed0[2]`` (from hwdata[2]) on the base
and at ``u_core.u_results.out_data[37]`` (from scan_in[6]) on the narrower
revision.

Other figures, base and narrower revision: 28,175 and 28,620 cells after
routing, 51.2% and 54.0% of the core, no DRC violation beyond 46,558 and
45,225 stock markers (DRC ran on 69 of 345 and 66 of 330 windows), LVS
passed, static IR drop 0.74% (4.6 mV) and 1.05% (6.6 mV), power 53.7 and
53.6 mW on the workload, clock-pin slew at TT 28.7 and 25.7 ps. The bench
passed all nine runs on the RTL and in gatesim on both netlists, coverage was
100% of lines and branches, and the mutants check caught 30 of 30 and 20 of
20. In the narrower layout the route stage left one spacing fault on the
wide clock wire of u_sum0 and rerouted that net at the default width, as in
clock-2.

Hand-off
--------

::

  handoff lef: PASS, 211.248 by 140.400 um, 483 pins with 545 shapes, 10 macros, each under obstructions on M2-M7
  handoff sdc func: PASS, 2 clocks (core_clk 943 ps, fab_clk 2000 ps), scan_en at 0, ...
  handoff sdc shift: PASS, 2 clocks (core_clk 10000 ps, fab_clk 10000 ps), scan_en at 1, ...
  handoff arcs: PASS, 48 figures at 3 corners within 2.0 ps of the block, worst 0.4 ps (readys late TT)

(the LEF line of the narrower revision and the other lines of the base; both
revisions passed every read-back). The tables of *Integration of umq_filter*
were generated from this run's views and logs with
``make integration-tables HANDOFF_RUN=release-1 NARROW_HANDOFF_RUN=release-1``.

Against the README and the release notes
----------------------------------------

Every figure in the sign-off reports of this run, the simulation times
aside, equals that of a rehearsal of ``make signoff`` on 2c6a90a in a working
copy, which differs from f24498d in the testbench alone. The figures of the README's targets table,
of its status and of *Release 1.0 of umq_filter* were brought to this run
after it, and the README's picture was generated from this run's base
layout. The earlier figures in the README (signoff-3 and signoff-narrow-2)
differ from this run in setup, hold, skew, cell count and IR drop, because of
the clock change in clock-2.

Not run: ``make check-cases`` and ``make model`` are outside ``make signoff``
and were not repeated here.
