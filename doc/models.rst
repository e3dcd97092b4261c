Murphi models of umq_filter
===========================

Matching order is the main job of umq_filter, and two parts of the core can
break it. The index pipeline reads a key's chain word in one cycle and writes
it three cycles later, while the next request already reads the same row. The
scan reads the valid vector and the summary while earlier requests are still
writing them. We check both with two small Murphi models in ``model/``,
verified by Rumur. ``make model`` runs the messages model in two
configurations and the pipeline model in three, and six faulty variants that
must fail, and writes the verifier logs and ``build/model/summary.txt``.

Messages model
--------------

``model/umq_messages.m`` treats each request as one step. Its state is the
log (valid bit, key and link word for each slot), the two index tables, the
stash, the overflow flag and the key in flight during a displacement. The log
is kept relative to its oldest live header, because at this level nothing
depends on where the ring starts, and rotated logs then count as one state.

Requests are insert, exact probe, wildcard probe and oldest-entry probe. A
displacement is split into the messages the index sends itself while both
readys are low, a kick and then either a stash placement or an overflow. The
handler knows which messages each state expects (requests while idle, a kick
while kicking, stash or overflow for a homeless key) and stops with an error
on any other. So a ready that rises too early, or a displacement step out of
turn, appears as a counterexample. A wildcard probe is resolved at this level
by the reference order itself, and the model checks that the header it takes
is at the head of its chain, or log-only while the overflow flag is set.

.. list-table:: Sizes of the messages model
   :header-rows: 1

   * - Setting
     - Default
     - ``WIDE``
   * - log slots
     - 5
     - 5
   * - keys
     - 5
     - 5
   * - rows a table
     - 2
     - 1
   * - slots a row
     - 1
     - 2
   * - stash entries
     - 1
     - 1
   * - kick limit
     - 1
     - 3
   * - reaches
     - a kick that ends in a free slot, the stash, overflow
     - eviction of slot 1, the stash

Keys 0 to 3 sit in context 0 with every combination of two sources and two
tags, and key 4 sits in context 1. Only key 1 has its own row in table 1 in
the default configuration, so evicting it ends the displacement in a free
slot. Four index slots and one stash entry hold every key of the ``WIDE``
configuration, so it never overflows. Wildcard probes are offered in context
0 only.

Pipeline model
--------------

``model/umq_pipeline.m`` fires one rule for each core cycle, and the rule
takes at most one request that the readys allow. It holds the key and chain
rows of both tables, the stash, the link words, log records, valid vector and
summary lanes with their stamps, the head and tail stamps, the pipeline
stages, the replay register, the displacement engine and the scan engine. A
reference array, updated as each request is accepted, gives the answer every
probe must return.

The model follows the stage timing of the specification (section Insert and
exact probe). Stage n below ends at edge n, the request being accepted at
edge 0.

.. list-table:: Stages as modelled
   :header-rows: 1

   * - Stage
     - Insert
     - Exact probe
     - Pop behind a scan
   * - 0
     - accepted, T advances, valid bit set
     - accepted
     - enters issue
   * - 1
     - index rows read
     - index rows read
     - index rows read
   * - 2
     - log record and summary lane written, compare with forwarding
     - compare with forwarding
     - compare with forwarding
   * - 3
     - stash entry selected, link of the old tail and stash tail written
     - stash entry selected, log record and link read at the head, valid bit
       cleared, stash entry freed with its last header
     - stash entry selected, head checked, valid bit cleared
   * - 4
     - chain and key row written
     - chain row or stash head written
     - chain row or stash head written
   * - 5
     -
     - result checked as it enters the queue
     -

Index reads and writes fall in alternate cycles while an op holds the index.
An op that issues two cycles behind another reads its rows a cycle before the
other's stage 4 write lands, so its compare takes the pending chain word and
key from stage 4. The stash is not forwarded. Its entries change at the end of
stage 3, except for the new head of a pop, and the op behind compares keys in
stage 2 and takes head and tail in its own stage 3. An insert whose compare
finds no free slot hands its key to the displacement engine, which writes one
kick in every second cycle. The request accepted in that cycle waits in the
replay register and restarts at stage 1 when the displacement ends.

A wildcard or oldest-entry probe starts the scan in the cycle after its
acceptance, and an exact probe that misses the index while the overflow flag
is set starts it from stage 2. The scan takes H as its snapshot and reads one
summary row a cycle from the row of H. A lane counts if its valid bit is set
and its stamp equals the slot's current stamp. The scan stops when no unread
row can hold an older candidate and confirms the candidate against its log
record. After a false hit it resumes as described under Decisions. A
confirmed header is popped through the index pipeline. Issue is held from the
probe's acceptance until the pop enters issue, and the next request follows
two cycles later.

.. list-table:: Sizes of the pipeline model
   :header-rows: 1

   * - Setting
     - Default
     - ``DISPLACING``
   * - log slots
     - 4
     - 4
   * - summary
     - 2 rows of 2 lanes
     - 2 rows of 2 lanes
   * - keys
     - 2
     - 4
   * - rows a table
     - 1
     - 1
   * - slots a row
     - 2
     - 1
   * - stash entries, kick limit
     - 1, 1
     - 1, 1
   * - scan probes offered
     - four wildcards and oldest-entry
     - one wildcard and oldest-entry
   * - reaches
     - two keys in one row, false hits, a resume that takes a wrapped lane
     - displacement, replay, the stash, overflow, exact probes resolved by
       the scan

The source hash of the model is ``source[1:0] ^ source[3:2]``. Keys 0 and 1
sit in context 0 with sources 0 and 5, which hash alike, so each is a false
hit for a probe on the other's source. Key 2 (source 1) hashes apart, and key
3 sits in context 1.

Single log
----------

The derivative umq_filter_single_log keeps the log records in one
single-port macro of two records a row instead of the base's two macros, one
for the even slots and one for the odd slots. ``SINGLE_LOG`` adds this log to
the pipeline model beside the base's records, at the default sizes. Its state
is the macro (two rows of two records for the four slots) and the pair
register (valid bit, row and record).

The core's log ports are modelled as the core drives them. A record write in
stage 2, a head read in stage 3 and a confirm read of the scan each enable
the port of the slot's bit 0 (ce, and we for the write) at row s / 2. At the
end of the cycle the adapter acts on the ports alone, as in the RTL:

- an even write fills the pair register and leaves the macro alone,
- an odd write writes its row whole, with the held even record in the lower
  half and the odd record in the upper half, and empties the pair register,
- a read returns the row, and an even read of the row that the pair register
  holds takes the lower half from the register instead.

A row keeps its old records until it is written again. The macro is
undefined after reset, so reading a half that was never written is an
error. The pair register keeps its row and record after the odd write, as in
the RTL. The model starts from reset with the pair register empty and has no
later reset.

Every log read is checked. The record returned to the core must equal the
one the base's two macros return, which are the model's records, and every
odd write must find the even record of its row in the pair register. Every
run, with the single log or without, also checks that no two log accesses
fall in one cycle, because the macro has one port. Two covers must be
reached: an even read served from the pair register, and an even record held
while the odd half of its row is still live. The second case is the full
log, where the odd half holds the header at T - 3 (T - 511 in the block). It
is why the even record must never be written alone. At the odd write both
old halves are dead, because header T + 1 is accepted only while
T + 1 - H < 4 (512 in the block).

Three faulty variants must fail. The last one breaks the core's side and
runs without the single log.

.. list-table:: Faulty variants of the log
   :header-rows: 1

   * - Setting
     - Fault
     - Fails on
     - Trace
   * - ``HOLD_EVEN_RECORD=false``
     - The even write also writes its row at once, with an unknown odd half.
     - a read of the single log differs from the base log
     - Headers at slots 1, 2 and 3 with H at slot 1, then a header at slot 0.
       A wildcard then confirms slot 1 and reads the lost odd half.
   * - ``BYPASS_EVEN_READS=false``
     - Even reads always take the macro.
     - a read of the single log differs from the base log
     - A header into an empty log and a wildcard right behind it, whose
       confirm reads slot 0 before slot 1 is written.
   * - ``RECORD_WRITE_IN_LOOKUP=false``
     - The record is written with the chain row at edge 4 instead of edge 2.
     - two log accesses in one cycle
     - The same two requests. The confirm read falls on the insert's edge 4.

The single log is not checked in the ``DISPLACING`` configuration. With it
the search had passed 76 million states after 475 seconds without finishing,
against 21 million states for the whole ``DISPLACING`` run. The check of two
accesses in one cycle runs there all the same, since it adds no state. The
single-log run also skips the liveness proof, which takes more than twice
as long as its search, because no decision of the pipeline reads the single
log's state.

Properties
----------

Every run also fails if a situation listed under "reaches" is never reached.

.. list-table::
   :header-rows: 1

   * - Kind
     - Property
     - Messages model
     - Pipeline model
   * - ownership
     - Every live header is on exactly one chain, or log-only while the
       overflow flag is set and its key is not indexed. Each key sits in one
       place, and chains run oldest first.
     - every state
     - every state with no op in flight
   * - data
     - A probe returns a live header that was accepted before it and that it
       matches.
     - every probe
     - every result as it is queued
   * - order
     - That header is the oldest such one, and the oldest live header for an
       oldest-entry probe.
     - every probe
     - every result as it is queued
   * - deadlock
     - No reachable state leaves every rule without effect.
     - every state
     - every state
   * - liveness
     - From every state the log can drain (messages) or the pipeline can
       drain (pipeline).
     - every state
     - every state of the default configuration
   * - messages
     - No message arrives in a state that does not expect it.
     - every message
     -
   * - removal
     - A removed header is the head of its chain.
     - every removal
     - every pop
   * - scan view
     - A scan sees exactly the headers accepted before its probe.
     -
     - every lane read
   * - slot reuse
     - No slot is allocated while a scan runs.
     -
     - every insert
   * - overflow hold
     - No request is accepted behind an exact probe while the overflow flag
       is set, until the probe's result is queued.
     -
     - every request
   * - false hits
     - false_hits equals the count from the reference.
     -
     - every scan result
   * - scan end
     - A scan ends within R + (R + 1) F row reads, for R summary rows and F
       false hits.
     -
     - every row read
   * - log port
     - No two log accesses fall in one cycle.
     -
     - every cycle
   * - single log
     - A log read returns the record of the base's two macros, and an odd
       write finds the even record of its row in the pair register.
     -
     - every log read and odd write, with ``SINGLE_LOG``

Results
-------

These figures are from ``build/model/summary.txt`` of one ``make model`` run
of all eleven runs from a clean ``build/model``, on the development machine
with Rumur v2025.02.02 and four threads, while other jobs shared the machine.
The seconds are those the verifier reports. The verifiers are generated and
compiled first, four at a time, and then run one after another.

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
     - States
     - Seconds
   * - messages
     - passes
     - 286,057
     - 33
   * - messages, ``WIDE``
     - passes
     - 446,636
     - 54
   * - pipeline
     - passes
     - 341,688
     - 6
   * - pipeline, ``DISPLACING``
     - passes
     - 21,227,864
     - 130
   * - pipeline, ``SINGLE_LOG``
     - passes
     - 1,117,581
     - 7
   * - messages, new keys indexed during overflow
     - fails on ownership
     - 10,535
     - 0
   * - pipeline, no hold behind an exact probe during overflow
     - fails on the overflow hold
     - 28,127
     - 0
   * - pipeline, resume without the wrapped lanes
     - fails on the false_hits count
     - 41,952
     - 1
   * - pipeline, even record written alone
     - fails on the single log
     - 9,454
     - 0
   * - pipeline, no bypass of even reads
     - fails on the single log
     - 249
     - 0
   * - pipeline, record written at commit
     - fails on the log port
     - 249
     - 0

The whole target took 4 minutes 29 seconds (269 s). Each run is stopped and
fails after five minutes. The ``DISPLACING`` run offers one wildcard instead
of four, and proves no liveness property, because proving it took over three
minutes more. The failing variants stop at the first error that one of the
verifier threads finds, so their state counts change from run to run. The
resume variant fails on a missed match or on the false_hits count, depending
on which thread gets there first.

Decisions
---------

The models pass with the rules below, and the specification states most of
them already. Where a rule is not obvious, we ran the pipeline model with the
rule changed, in a scratch copy, and name what then failed.

#. An insert sets the valid bit of its slot as T advances past it. Set with
   the log write in stage 2 instead, H walks past the slot in the next cycle
   and the invariant that live headers lie inside the span fails.
#. Only the op in stage 4 forwards to the op in stage 2, that is the request
   accepted two cycles earlier. It forwards its chain word and, for a new
   key, its key. The forwarded word must also be merged into the row that the
   later op writes back, because a chain row holds two words and is written
   whole. With the compare forwarded but the write-back taken from the raw
   read, a header is lost (ownership fails). Without forwarding, two new keys
   back to back take the same slot. Forwarding the one word is enough.
#. The stash needs no forwarding if its key compare stays in stage 2 and its
   head and tail are taken in stage 3, and if a pop frees an entry in stage
   3, when it learns that the header is the last one. Taking head and tail
   at the compare lets two exact probes back to back on a stash key take the
   same header. Freeing the entry in stage 4 lets the op behind select an
   entry that is gone.
#. The log record and summary lane of an insert are written at edge 2, and a
   probe clears its valid bit at edge 3. The scan can then start in the
   cycle after its probe is accepted. With the summary written at edge 4, a
   wildcard right behind an insert reads a lane that is not written yet.
   With the valid bit cleared at edge 4, a wildcard right behind a pop sees
   the header just taken (scan view fails).
#. The request accepted in the cycle where an insert finds no free slot is
   replayed from its index read after the displacement. Issue is held from
   the next issue cycle until the displacement ends. A wildcard accepted in
   that cycle scans beside the displacement, since it reads only the valid
   vector and the summary, and its pop enters issue after the displacement
   ends. With one kick the two never overlap in the model, so the specification
   should state this rule for the longer displacements of the block.
#. While the overflow flag is set, an exact probe holds issue from its
   acceptance until its result is queued, and until its pop enters issue if
   the scan resolves it. The hold is evaluated in every cycle from the
   current flag and from every exact probe in flight, including one waiting
   for replay. Decided once at acceptance, it misses the probe accepted
   behind the insert whose displacement sets the flag, and a wildcard
   accepted behind that probe requests a second scan while the first is
   pending.
#. A scan that rejects a candidate of age a resumes at the candidate's row
   with an age floor of a, so that only lanes younger than the candidate
   count. It reads on to the last row and then reads the row of H once more,
   counting only its wrapped lanes (the lanes below H's lane), and ends. If
   the rejected candidate itself sat in a wrapped lane, only that last read
   is made.
#. While the overflow flag is set, a key that is not in the index is never
   indexed, even when a slot of its rows is free. Otherwise an older header
   of that key stays log-only behind a newer indexed one.
#. The flag clears when the occupancy reaches zero in stage 3. Inserts
   accepted but not yet in stage 3 are not counted, and they read the flag
   after it has cleared.
#. The pop behind a scan finds the confirmed header at the head of its key's
   chain in every reachable state, so its check never fires in a correct
   design and stays as a guard.
#. The lap check (stored stamp equal to the slot's current stamp) never
   rejects a lane in any reachable state, because no summary write or slot
   allocation reaches a scan. With the check removed, both configurations
   of the pipeline model reach exactly the same states. It stays as a guard.
#. The model lets an idle pipeline accept a request in any cycle, which
   covers the fixed parity of the specification.

Counterexamples and directed tests
----------------------------------

Each counterexample below should become a directed testbench case. The sizes
in the tests are those of the block, and the keys and seeds are chosen so
that the named keys share their rows.

Resume through the wrapped lanes
   Model trace: H at slot 1 with slots 1 and 2 already free, a false hit
   (key 1) at slot 3 (age 2), key 0 at slot 0 (age 3, a wrapped lane of H's
   row), and a wildcard probe with any_tag on key 0's source. The first pass
   ends at slot 3, the confirm rejects it, and the resume reads row 1 again.
   Without the wrap read it then returns a miss. Test: H = 3 with the span
   full, slot 1 (age 510) truly matching an any_tag probe, slot 80 (age 77) a
   false hit by source hash, every other live header in another context. The
   result must be slot 1 with false_hits 1 and method 2. A second case adds a
   false hit at slot 3 (age 0) and expects false_hits 2.

Hold behind an exact probe during overflow
   Model trace: an exact probe is accepted behind the insert whose
   displacement overflows the stash. The probe is replayed with the flag now
   set, and a second exact probe is accepted two cycles later. We also ran
   this variant with the accept check removed. A wildcard accepted in the
   cycle where the probe learns its miss then requests a second scan. With
   only headers allowed behind the probe, a slot is allocated while its scan
   waits, and with that check removed as well the scan sees the later
   header. Test: force overflow with colliding keys, so that key K leaves
   the index, and take K's header with an exact probe (method 3). Offer
   another exact probe for K with a header of K in the next issue cycle. The
   probe must miss with method 3 and the header must stay. Repeat with the
   probe accepted behind the insert that sets the flag, and check that both
   readys stay low until its result is queued.

New key during overflow
   Model trace (messages model with the faulty rule): key 3 overflows with
   one live header, and another header of key 3 arrives while the flag is
   set. It is taken as a new key and starts a displacement, so key 3 is
   indexed while its older header stays log-only. Test: force overflow so
   that key K leaves the index with one live header, insert another header
   of K, and send two exact probes for K. They must return the older header
   first, both by method 3. Repeat with a slot of K's rows freed before the
   second header arrives.

Stash head taken in stage 3
   Model trace: key 2 in the stash with two headers, and two exact probes
   for it back to back. Test: the same at block size, and an insert of a
   stash key right behind an exact probe that removes its last header.

Early log and valid writes
   Model traces: a header followed at once by a wildcard that matches it,
   and two wildcards back to back on one header. Test: both sequences, with
   the first wildcard of the second one taking the header and the second
   missing, and a header into an empty log followed at once by an
   oldest-entry probe.

Forwarded word merged into the row
   Model trace: two headers of new keys that share a row, back to back.
   Test: the same, and two headers of one new key back to back, followed by
   exact probes that must return every header in arrival order.

Pair register of the single log
   Model traces (faulty variants of the single log): written alone, the even
   record of a full log destroys the odd half of its row, which holds the
   oldest header. Without the bypass, a wildcard right behind a header into
   an empty log reads slot 0 before its row is written. Test on
   umq_filter_single_log: fill the log to 511 live headers with T even, add
   a header (slot T), and take the oldest header (slot T + 1, the odd half of
   the same row) first with an oldest-entry probe and, in a second case,
   with an exact probe. Also send a header into an empty log followed at
   once by a wildcard that matches it, and an exact probe right behind an
   even header of a key already indexed.

Oldest-entry probe
   No counterexample. Test: an oldest-entry probe while the oldest live
   header is in another context from all others, while it is log-only under
   overflow, and while the span is full.

What the models leave out
-------------------------

The models check order, ownership and deadlock at the sizes above. They
leave the following to the testbench:

- the result queue, result_ready and the limit of four reserved results
  (results are checked as they enter the queue),
- the arbiter between the two ports (the model offers any one request),
- the register port, the APPLY handshake, the seeds and the resets,
- the row hash (every key of a run shares its rows, apart from key 1 of the
  default messages configuration),
- the evaluation stages of a summary row (a row is evaluated in the cycle it
  is read), so the latency bounds are not checked beyond the number of rows
  read,
- the exact edges of the kicks (the model writes a kick every second cycle
  from stage 4, the specification from edge 3),
- the result fields other than the record, hit and false_hits (receive id,
  stamp, method), payloads, and the saturation of false_hits at 31,
- in the pipeline model, a displacement of more than one kick, a kick that
  ends in a free slot and a stash of more than one entry, which the messages
  model covers,
- for the single log, its data under displacement, replay, the stash and
  overflow, a reset during operation and the link macros, which stay two in
  the derivative. The log port check holds for the model's scan timing, in
  which the confirm read comes earlier than in the RTL.
