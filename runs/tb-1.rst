tb-1: readys in displacement and after reset, APPLY in flight, STATUS
=====================================================================

The README listed four gaps in the testbench: it did not check the readys
during a displacement, it did not bound how soon the readys rise after a core
reset, APPLY in the random runs came only with traffic paused, and STATUS was
checked field by field against a window of recent values. The new checks are
written from the interface specification and work from the ports alone. The
RTL was not changed (frozen at 046e4a2), and no new check failed on it.

What the bench now checks
-------------------------

Displacement. For every insert that the model says displaces with K kicks,
both readys must be low at each edge of cycles 2 to 2K+1 after its issue
(specification, section Displacement). This runs in every run. A new directed
case offers both ports in every cycle through the displacements of an 8-key
row group and a 428-header fill, and fails unless at least four 16-kick
displacements and one shorter one happen with both valids high throughout.

Core reset. The readys and ``result_valid`` are checked low just after
``core_rst_n`` falls and at any rise while it is low. A request waiting from
before release must be accepted by the first ``core_clk`` edge past release
plus 262 cycles. The resets run adds 12 core resets at random phases with a
header, a probe or both waiting.

APPLY. Each outcome is judged against the points at which the core could have
decided it: the model state after every request accepted up to the CONTROL
write, and after each one accepted in the next 4 core cycles. Refused needs a
point with a header or stash entry, and taken needs an empty one. A taken
APPLY is replayed on the new seeds from the last empty point, and every
result and kick count after it must agree. Groups of keys that share rows
under one pair of seeds and not the other show which seeds the core uses. The
new run ``+test=apply`` takes APPLY with an exact probe and with a scan
removing the last header just before the request, and refuses it with a
header kept at the head while both ports stream and with an insert accepted
just before the request.

STATUS. Occupancy, stash and overflow must together equal one state of the
model that may have shown within 17 fabric cycles (34 ns) before the end of
the data phase. The interface specification now states that bound (section
Registers), and the bound that a waiting request meets after a core reset
(section Resets). span_full may also read 1 while the head could still be
walking. The old check took each field apart within 150 ns, and span_full
within 800 ns.

Log census. In the directed run, 16-slot groups of one key fill the log, and
wildcard misses with a twin source must count 16 false hits in each live
group and none in each removed one.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - the nine runs in the simulator (``make bench``)
     - BENCH PASS each, about 5.5 s together in Verilator
   * - ``signoff run --only bench,gatesim``
     - ``PASS bench 13 of 13``, ``PASS gatesim 18 of 18`` (RTL, synthesized
       and final netlists of freeze-1)
   * - ``signoff run --only coverage,mutants``
     - ``coverage lines 100 %, 709 of 709``, ``branches 100 %, 312 of 312``,
       ``mutants all 100 %, 30 of 30 caught``, ``control 100 %, 20 of 20
       caught``

.. list-table:: What the runs exercised
   :header-rows: 1

   * - Run
     - Displacements
     - Displacement cycles checked
     - STATUS reads
     - APPLY judged
     - Reset bounds judged
   * - directed
     - 37
     - 974
     - 38
     - 2
     - 0
   * - registers
     - 1
     - 32
     - 66
     - 2
     - 0
   * - resets
     - 35
     - 1,120
     - 794
     - 8
     - 15
   * - apply
     - 6
     - 192
     - 19
     - 4
     - 0
   * - random, seeds 1, 3, 6 and 8
     - 382
     - 12,086
     - 2,750
     - 192
     - 0

An interim mutants run, before the census, left one survivor:
``rtl/umq_log.sv:94``, bit 8 of ``tail_stamp`` inverted in the live-bit
update. The old bench had caught it only as a 20,000-cycle stall at one
alignment of the tail, and the new displacement case moved that alignment.
The census catches it directly (a removed slot counted one false hit), and
the final run caught 30 of 30.

Each new check was seen to fail once, with a temporary edit of the bench that
was then reverted: the displacement window widened by two edges, the reset
bound cut to 259 cycles, the STATUS bound cut to 12 fabric cycles, and the
emptiness of the APPLY decision points inverted.

Open points
-----------

- The interface specification says only that both readys are low during a
  displacement. The cycle window comes from the specification. The RTL keeps
  them low one cycle longer, which the bench allows.
- The 4-cycle limit on when the core decides an APPLY is read from the
  crossing figures of the specification. Neither document states it.
- A scan's removal shows in STATUS by its result transfer at the latest, so
  under back-pressure the check accepts older states for longer. On the RTL a
  13-cycle window still passed and 12 failed, against the 17 stated.
- span_full is judged apart from the other fields while the head may still
  be walking.
- A taken APPLY in the random runs still comes only with traffic paused.
  Refused ones come with traffic running, and ``+test=apply`` takes it with
  traffic in flight.
- The reset bound is judged only with a request waiting, which happens in the
  resets run alone.
