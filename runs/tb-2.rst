tb-2: CONTROL reads and the ID register
=======================================

The register map was changed late, for metal revision 1 of the release 1.1
layouts. A CONTROL read now completes with OKAY and reads zero in every
state, and a read-only ID register at 0x010 returns 0x00001801 (revision 1 in
bits 7:0, the stash depth of 24 in bits 12:8). The testbench still expected
ERROR for both, so on the changed RTL two runs failed::

  registers  BENCH FAIL at 397.370 ns: OKAY for read of 010 size 2, expected ERROR
  registers  BENCH FAIL at 431.370 ns: OKAY for read of 008 size 2, expected ERROR
  random-6   BENCH FAIL at 3185.370 ns: OKAY for read of 008 size 2, expected ERROR

We brought the bench to the interface specification (section Registers) and
added directed checks for the new rules. The RTL was not changed, and no new
check failed on it.

What changed in the bench
-------------------------

The register model now answers a CONTROL read with OKAY and zero, an ID read
with the ID value, and an ID write or any address above 0x010 with ERROR. The
ID value is built from the stash depth of the design's package, while the
address 0x010 and revision 1 are written into the bench from the
specification, so a package that disagrees with the specification fails.

The old register test used 0x010 as a bad address and a CONTROL read as an
ERROR case. 0x010 was replaced by 0x011 (unaligned ID) and the CONTROL read
by an ID write. The transfers behind another slave's wait states now
alternate a CONTROL read with a read of 0x014, so that ERROR under wait
states is still exercised, and an IDLE, a BUSY and an unselected transfer to
ID were added. A read request can now set ``hwdata`` for its data phase,
which the new checks use to drive all ones during a CONTROL read.

New checks
----------

The new checks run at the end of ``+test=registers``. Each transfer is
queued with the response and data it must get, and is also judged by the
register model. "Unchanged" means that SEED0, SEED1 and STATUS, read after
the core has settled, equal the values read before.

.. list-table::
   :header-rows: 1

   * - Case
     - What it proves
   * - CONTROL read, idle
     - OKAY and zero, back to back with CONTROL, STATUS, SEED0 and SEED1
       reads, with all ones on ``hwdata``. STATUS right behind shows no
       APPLY. Unchanged, once with apply_refused clear and once with it set.
   * - ID read
     - 0x00001801, back to back with ID, CONTROL, SEED0, SEED1 and STATUS
       reads, each returning its own value.
   * - ID write, ID at ``hsize`` 0, 1 and 3, 0x014
     - Two-cycle ERROR for each (reads and writes, all ones written), each
       followed at once by a read of ID, SEED0, SEED1, CONTROL or STATUS that
       returns its own value with OKAY. Unchanged.
   * - CONTROL read, APPLY pending
     - Four CONTROL reads from the cycle right behind the APPLY write, mixed
       with ID, SEED0 and STATUS reads. The STATUS two transfers behind the
       APPLY must show apply_pending. With 8 headers in the log the APPLY is
       refused, and with an empty log it is taken and the written seeds are
       the ones in use.
   * - CONTROL read, core reset
     - A CONTROL read in every fabric cycle for 60 cycles around a 40 ns
       core reset, which covers its start, the reset itself and the first
       cycles after the fabric sees it end. A second reset takes CONTROL,
       STATUS and ID in turn, and at least 5 STATUS reads must show
       core_reset and 4 more must show it clear (7 did). Unchanged.
   * - CONTROL read, fabric reset
     - A CONTROL read in the first, second and third cycle after
       ``fab_rst_n`` rises, followed by ID, CONTROL, SEED0, SEED1 and STATUS
       reads. The seeds read their reset values and both APPLY bits are
       clear.

The registers run now checks 209 transfers in these cases, 105 of them
CONTROL reads.

Each check was seen to fail on a copy of the register slave with one fault
put in. The copies were simulated in place of the RTL by the same make
targets, and ``rtl/`` was never touched. Of 30 faults, 29 were caught by the
registers run. The one that passed, an ID read flag set on writes as well,
cannot change an output because every ID write gets ERROR.

.. list-table:: Faults in a copy of the register slave
   :header-rows: 1

   * - Fault
     - A failure it caused in the registers run
   * - CONTROL read gives ERROR as before
     - ``CONTROL idle: ERROR, expected OKAY``
   * - CONTROL read acts as a write
     - ``STATUS 00020000 shows apply_pending with no APPLY outstanding``
   * - CONTROL read returns ID or SEED0
     - ``read of 008 returned 00001801, expected 00000000``
   * - CONTROL read blocked while an APPLY is pending, or while pending or
       in reset
     - ``APPLY refused, CONTROL behind APPLY: ERROR, expected OKAY``
   * - CONTROL read blocked while the core is in reset
     - ``CONTROL read 4 around a core reset: ERROR, expected OKAY``
   * - CONTROL read blocked in the first cycle the core is out of reset
     - ``CONTROL read 26 around a core reset: ERROR, expected OKAY``
   * - CONTROL read blocked in the first cycle after a fabric reset
     - ``CONTROL 0 cycles after fabric reset: ERROR, expected OKAY``
   * - ID decoded at 0x014, or at 0x010 to 0x017
     - ``OKAY for read of 014 size 2, expected ERROR`` (0x011 for the wider
       decode)
   * - ID decode inverted
     - ``read of 000 returned 5a17dbe1, expected 5a17c3e1``
   * - ID write accepted, in two forms
     - ``OKAY for write of 010 size 2, expected ERROR``
   * - ID at ``hsize`` 0, 1 or 3 accepted (three faults), or at any size
     - ``ID read of size 0: OKAY, expected ERROR`` (and sizes 1 and 3)
   * - ID word with stash depth 23, revision 0, bit 31 set or bit 12 clear
     - ``ID: read 00001701, expected 00001801`` (and the others)
   * - ID term left out of ``hrdata``, or read flag stuck at 0
     - ``ID: read 00000000, expected 00001801``
   * - ID read flag set without ``accept``, stuck at 1, set in reset, or
       inverted in ``hrdata``
     - ``hrdata 00001801 outside a read data phase`` or ``during fabric
       reset``
   * - write-direction check inverted
     - ``ERROR for read of 00c, expected OKAY``

Three temporary edits of the bench, each reverted, showed the bench's own
checks failing: the unchanged comparison with one seed bit flipped, the
pending test inverted, and the expected revision set to 2.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Before (bench of tb-1)
     - After
   * - ``make bench``, nine runs
     - registers and random-6 fail
     - BENCH PASS each
   * - ``make check-reset``
     - PASS
     - ``check-reset: PASS, 609 samples, 10 STATUS reads, 0 failures``
   * - coverage, lines
     - 709 of 709 (RTL before the change)
     - 100 %, 711 of 711
   * - coverage, branches
     - 312 of 312
     - 100 %, 312 of 312
   * - mutants
     - 30 of 30, control 20 of 20
     - 30 of 30, control 20 of 20

The figures after the change come from run tb2-run, ``signoff run --only
bench,coverage,mutants``::

  PASS  bench        13 of 13 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
  control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

None of the 50 mutants of that draw fell on a changed line. Four fell on
older lines of the register slave (``pending_ahead``, ``write_seed0``,
``error_first`` twice) and were caught. To reach the new lines we ran the
mutants check alone with ten other draws (``--seed`` 2 to 11). Two mutants
fell on them, ``is_id`` stuck at 0 (seed 4) and the address term of
``bad_access`` inverted (seed 5), and the registers run caught both. No draw
reached ``bad_direction``, ``read_id``, ``id_word`` or the ID term of
``hrdata``, so these lines are covered by the faults above only. Every one
of the ten draws passed its bars.

``check-reset`` was not changed. Its STATUS reads already catch an unknown
ID read flag, because ``hrdata`` includes the ID term.

Open points
-----------

- gatesim was not run. The layout netlist will not hold the change until the
  layouts are edited in metal.
- The ten other draws left 42 survivors in older logic (0 to 8 a draw), each
  draw still within its bars. Most are in the scan, the ingress arbitration, the
  index commit, the status handshake and the reset synchronizers, for
  example ``rtl/umq_status_fabric.sv:26``, ``'!rst_n || core_in_reset'``
  stuck at 0 (seed 3), and ``rtl/umq_apply_fabric.sv:47``, ``'!ack_sync'``
  stuck at 1 (seed 6). None touches the register map change. They want
  better tests of their own, which this record does not add.
- The ID value takes the stash depth of the package's default. The bench
  instantiates the design with that default, so a different STASH_DEPTH on
  the instance is not checked.
- The random runs reach CONTROL and ID reads only through their 4% of random
  addresses, and rarely. The directed checks above carry the new rules.
