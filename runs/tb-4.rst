tb-4: fabric reset checks in the main testbench
===============================================

The mutant draw of the 1.2 GHz grade left one control mutant alive for the
main testbench, a lost fabric reset of ``error_first`` in the AHB slave::

  survivor 100 (control): rtl/umq_ahb_regs.sv:103: u_ahb_regs.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_ahb_regs.error_first

With it, a transfer that gets ERROR and is in its address phase at a reset
edge starts its ERROR response while ``fab_rst_n`` is still low. The
testbench judged every cycle of a fabric reset, but its master drove IDLE
through every fabric reset after power-on. During the power-on reset it
drives junk, but only to the addresses 0x000 to 0x00C, and the mutant
survived that junk in all nine runs. The own bench
``tests/umq_fab_reset_tb.sv`` caught the mutant. An extra bench does not
count at a release, so under the release bars the grade's control score was
19 of 20.

We moved the own bench's cases into the resets run of the testbench and
deleted it, together with its ``[[extra_bench]]`` entries in the three
sign-off configurations. The RTL was not changed. design.json keeps its nine
bench runs, so the grade's design.json, which is built from it, did not have
to be rebuilt.

What changed in the bench
-------------------------

The master can now offer a list of transfers while ``fab_rst_n`` is low, one
at each reset edge. It can also assert ``fab_rst_n`` in a chosen cycle after
the address phase of a queued transfer. A write in its data phase at the
first reset edge, or offered at the last one, keeps its own data on
``hwdata`` in the cycle after, as a master would drive it. Before, the data
was random there.

The monitor now also judges the cycle before the first reset edge as a
normal data phase, because the slave takes its reset only at that edge
(*Interface of umq_filter*, section Resets). Before, a read or an ERROR
whose data phase ended at that edge was not checked.

The resets run ends with nine fabric resets around transfers. Before each
one, SEED0 and SEED1 are written away from their reset values. While
``fab_rst_n`` is low, a set of transfers is queued that starts in the first
cycle after release: an ID read, a STATUS read, an ID write and a halfword
SEED0 read (both get ERROR), SEED0 and SEED1 (both at their reset values)
and CONTROL. The monitor holds every cycle in between to the interface's
rule that from the first reset edge until release ``hreadyout`` is high,
``hresp`` is low, ``hrdata`` is zero and no transfer is taken.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Where ``fab_rst_n`` is first sampled low
   * - ERROR address phase
     - with an ID write in its address phase
   * - Read address phase
     - with a SEED0 read in its address phase
   * - First and second ERROR cycle
     - at the end of the first, and of the second, cycle of the ERROR
       response to a halfword SEED0 read
   * - Read data phase
     - at the end of a SEED0 read's data phase, which must return the seed
       written before
   * - Write data phase
     - at the end of a SEED1 write's data phase, whose write must be lost
   * - Transfers under reset, three orders
     - at the first of 12 reset edges, with a transfer at each edge: writes
       of ID, STATUS, 0x014, CONTROL with APPLY, SEED0 and SEED1, reads of
       SEED0, SEED1, ID, STATUS and 0x002, and a halfword SEED1 read. The
       last is a SEED0 write, a CONTROL write with APPLY or an ID read, whose
       data phase would be the first cycle after release.

STATUS is read right behind the first ID read. An APPLY taken from under the
reset would carry the reset seeds, which the core already uses, so only
apply_pending would show it.

The run prints ``9 fabric resets around transfers, 38 transfers offered under
reset``. The cases add about 0.4 us of simulated time to the resets run
(27.7 to 28.1 us), and its wall time stayed at about 0.3 s in Verilator. The
other eight runs print the same counts as with the bench before the change.
The resets run now checks 969 STATUS reads instead of 944. Nine come from
the new cases, and 16 are reads of the older cases whose data phase ends at
the first edge of a fabric reset.

Nothing is left that only the own bench checked. Its power-on reads of ID,
the seeds and STATUS, and its check of the idle cycle behind each transfer,
are done by the testbench in every run.

Faults
------

Each check was seen to fail on a copy of the register slave with one fault
put in. The copies were built in the build folder, and ``rtl/`` was never
touched. The table gives the first failure of the resets run in Verilator at
the base period. Two of the faults were already caught by older checks.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Fault
     - First failure
   * - ``error_first`` not reset (survivor 100)
     - assertion ``in_reset``, ``hreadyout low or hresp high during fabric
       reset``, at 27,649 ns, in the ERROR address phase case
   * - ``error_second`` not reset
     - the same assertion at 27,739 ns, reset in the first ERROR cycle
   * - ``read_id`` not reset
     - ``hrdata 00001801 during fabric reset``, transfers under reset
   * - ``write_seed0`` not reset
     - ``read of 000 returned deadbeef, expected 5a17c3e1``, the SEED0 write
       at the last reset edge
   * - ``write_control`` not reset
     - ``STATUS 00020000 shows apply_pending with no APPLY outstanding``, the
       CONTROL write at the last reset edge
   * - ``hrdata`` zero while ``fab_rst_n`` is low
     - ``read of 000 returned 00000000, expected a5a50001``, read data phase
   * - ``hresp`` low while ``fab_rst_n`` is low
     - assertion ``no_wait_state``, ``wait state without ERROR``, first
       ERROR cycle
   * - ``read_seed0`` not reset
     - ``hrdata 5a17c3e1 during fabric reset`` at 13 ns, in the power-on
       reset (older check)
   * - no transfer taken in the first cycle after release
     - ``read of 000 returned 5a17c3e1, expected a5a50000`` at 4,395 ns, in
       the older case of a SEED0 write right after a fabric reset

A tenth fault, a SEED1 write that wins over the reset at the same edge,
passed. It cannot change an output, because a fabric reset lasts at least
eight cycles and the next reset edge puts the seed back.

Survivor 100 was also built by hand as a copy of ``rtl/`` in which
``error_first`` loads ``error`` in every cycle, reset or not. The resets run
fails on it in Verilator at 0.943 and 0.833 ns, and in the simulator::

  BENCH FAIL at 27699.370 ns: hreadyout 0 hresp 1 during fabric reset

With the error limit raised, the simulator printed 13 failures, from the
ERROR address phase case and from each of the three orders of transfers
under reset. All nine runs passed in the simulator on ``rtl/``, and the
resets run also at 0.833 ns.

Sign-off runs
-------------

``--release`` cannot be combined with ``--only``::

  SIGNOFF ERROR: a release runs every check: drop --only

The runs were made with ``--only bench,coverage,mutants`` and no
``--release``. No extra bench is left, which was the only difference that
the release bars made to these checks here. Their bars are the command's
defaults (90% of lines and branches, 85% of 30 mutants and 70% of 20 control
mutants), no limits file tightens them, and nothing is pending.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run
     - Bench
     - Coverage, lines and branches
     - Mutants, all and control
   * - umq_filter_fast
     - tb4/fast-release
     - 13 of 13
     - 711 of 711, 312 of 312
     - 30 of 30, 20 of 20
   * - umq_filter
     - tb4/base-release
     - 13 of 13
     - 711 of 711, 312 of 312
     - 30 of 30, 20 of 20
   * - umq_filter-narrow
     - tb4/narrow-release
     - 13 of 13
     - 711 of 711, 312 of 312
     - 30 of 30, 20 of 20

The three configurations draw the same mutants with the same verdicts,
and in each the resets run catches survivor 100. From tb4/fast-release::

  PASS  coverage     3 of 3 items passed, 91 s
  PASS  bench        13 of 13 items passed, 93 s
  PASS  mutants      2 of 2 items passed, 226 s
  all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
  control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
  100,control,caught,test=resets,"rtl/umq_ahb_regs.sv:103: u_ahb_regs.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_ahb_regs.error_first"

The sign-off command timed the nine runs at 15.6 s (grade), 14.2 s (base)
and 11.2 s (narrower revision), with a layout build running at the same
time. The random runs took most of it.

Other draws
-----------

The ten other draws were run again on the base configuration, as in tb-3,
with ``signoff run signoff/umq_filter.toml --only mutants --seed N``
(runs tb4/seed2 to tb4/seed11). Each passed its bars.

.. list-table:: Mutants of the ten other draws caught, all and control
   :header-rows: 1

   * - Draw
     - tb3-seedN
     - tb4/seedN
   * - 2
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - 3
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - 4
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - 5
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - 6
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - 7
     - 30 of 30, 19 of 20
     - 30 of 30, 18 of 20
   * - 8
     - 27 of 30, 17 of 20
     - 27 of 30, 16 of 20
   * - 9
     - 30 of 30, 16 of 20
     - 30 of 30, 16 of 20
   * - 10
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - 11
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

They left 28 survivors, 27 distinct changes. Every one is a survivor of the
reading in tb-3 and keeps its class there. None was newly caught and none is
new. No survivor lies in the AHB slave, so the new cases could not reach
them, and no mutant of class (a) came back.

.. list-table::
   :header-rows: 1
   :widths: 30 22 8 40

   * - Place
     - Draws
     - Class
     - tb-4
   * - umq_status_core.sv:32
     - 2#13, 10#102
     - b
     - same as before
   * - umq_ingress.sv:131
     - 2#22
     - b
     - same as before
   * - umq_reset_sync.sv:10, fabric reset into the core
     - 3#16, 11#19
     - c
     - same as before
   * - umq_sram_256x64.sv:11
     - 3#19
     - b
     - same as before
   * - umq_reset_sync.sv:10, core reset into the fabric
     - 5#15
     - c
     - same as before
   * - umq_ingress.sv:147
     - 7#95, 8#100, 9#91
     - b
     - survivors again. The proof decided all three equivalent in the tb-3
       reruns and left them undecided here, so 7 and 8 read one control
       mutant lower and 9 drew no replacement
   * - umq_ingress.sv:125
     - 7#105, 10#107
     - c
     - same as before. 8#92 failed the apply run's set-up check again, as
       in tb3-seed8
   * - umq_clock_gate.sv:9
     - 8#14
     - b
     - same as before
   * - umq_index.sv:395, 396, 576
     - 8#109, 9#93, 8#21
     - c
     - same as before
   * - umq_apply_core.sv:43
     - 8#23
     - c
     - same as before
   * - umq_scan.sv:343
     - 8#90, 11#110
     - b
     - same as before
   * - umq_reset_sync.sv:10, core's own reset
     - 8#94
     - c
     - same as before
   * - umq_status_core.sv:37, 43; umq_status_fabric.sv:33
     - 9#95, 9#101, 11#15
     - c
     - same as before
   * - umq_sram_256x128.sv:11
     - 10#11
     - b
     - same as before
   * - umq_reset_sync.sv:10, first stage into the core
     - 10#12
     - b
     - same as before
   * - umq_scan.sv:321
     - 10#21
     - b
     - same as before
   * - umq_index.sv:409
     - 10#25
     - b
     - same as before
   * - umq_ingress.sv:98
     - 11#92
     - b
     - same as before

9#110, the replacement draw of the tb-3 reruns (class c), was not drawn.

Not run
-------

- gatesim was not run, so the new cases have not run on the netlists.
- No run used ``--release``, and no whole sign-off was run.
- The random runs still drive IDLE through a fabric reset. The new cases
  are directed, each at one alignment of the reset.
