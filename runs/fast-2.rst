fast-2: the grade routed with the flow as it stood
=================================================

The placement of fast-1 was carried through the clock tree, routing and
finish with no change (``make fast-finish``, under a minute for the three
stages), and the finished layout went through a whole sign-off run of
``signoff/umq_filter_fast.toml`` and the project's checks on the grade.

The flow's own figures at finish, on extracted parasitics::

  cells                    28538
  slvt_pct                 6.3
  setup_wns_ps             0.0
  hold_worst_slack_ps      3.4

``make fast-paths PATH_STAGE=finish`` put 29 of the 30 worst endpoints on
``result_ready`` (worst +52.2 ps) and one on an SRAM address (+62.6 ps). The
displacement check that failed at placement had gone to over +60 ps: the
repair after the clock tree sized the mux select and its driver, once the
SRAMs had their real clock arrivals.

Sign-off
--------

Every check passed but ``record``, which had no row yet for the grade::

  PASS  slack        42 of 42 items passed
  PASS  ir           2 of 2 items passed
  ERROR record       0 of 1 items passed
  figures: ... setup_slack_ns=0.062649 hold_slack_ns=0.003819 ...
  SIGNOFF FAIL umq_filter_fast (not signed off): 29 passed; failed: record

Setup met by +62.6 ps at SS and hold by +3.8 ps at FF (the base +7.7 ps).
The IR drop was 1.22% in sign-off, where the flow's own estimate had read
2.19%. The mutants check of this configuration drew one control mutant that
the locked bench leaves alive (a lost reset of the AHB data-phase flags,
``rtl/umq_ahb_regs.sv:103``). The check still passed at 19 of 20.

Project checks
--------------

``make fast-checks`` passed scan shift (8 chains of 5,087 flops),
utilization (50.0%), SLVT and the clock (SS skew 43.9 ps, insertion
294.8 ps), and failed one floorplan rule::

  spare-reach            FAIL
      core_clk_root at 3.5 2.3 is 30.3 um from cluster 25, the nearest

The clock tree puts the root buffer into the space kept for it at the
``core_clk`` pin after the spares stage, which placed clusters to reach only
the cells that existed then.

What it decided
---------------

- The flow's repair closes every path class at 833 ps with about 60 ps to
  spare, so the grade needs no macro move, no useful skew, no change of the
  clock tree and no change of the RTL. Its settings stay the base's.
- The spares stage counts the root buffer's space among the points that a
  cluster must reach (commit bd57664). The base and narrower layouts were
  rebuilt and came out equal to release 1.2's.
- Hold at FF is thinner than the base's and is taken up in fast-3.
- The surviving mutant gets an own bench (``tests/umq_fab_reset_tb.sv``,
  an extra bench of all three configurations), since the locked bench can't
  change. It catches the mutant (20 of 20 in a mutants run), and does not
  count at a release.
