Specification of umq_filter
===========================

umq_filter holds the message headers that reach the NIC before their receive
is posted. Every header is appended to an arrival-ordered log of 512 slots and
indexed by its 64-bit match key (context, source, tag). A posted receive comes
in as a probe and takes the oldest live header that it matches. Exact probes
find their key in a two-table cuckoo index whose slots chain each key's log
entries oldest first. Probes with a wildcard source or tag scan a compact
summary of the log and confirm the oldest hit against the full record.

The block is one flat level in ASAP7 with ten single-port SRAM macros. The core
runs on ``core_clk`` at 1.06 GHz, and an AHB-Lite register slave runs on
``fab_clk`` at 500 MHz, asynchronous to the core. We keep it flat because the
two loops that set the clock, the index read and the scan, cross every unit,
and because about 21,000 cells and ten macros lay out quickly as one level.

What is seen at the ports and registers (field layouts, matching rules, the
hash, latency bounds, reset behaviour) is the contract in the interface
specification, *Interface of umq_filter*. This document says how the block
meets it.

The RTL is split as follows. ``umq_filter`` holds the core, the register slave
and its crossings, the reset synchronizers and the ten SRAM wrappers.
``umq_core`` holds everything on ``core_clk``. ``umq_pkg`` holds the widths,
field positions and constants. Every SRAM sits behind a wrapper
(``umq_sram_256x128``, ``umq_sram_256x64``, ``umq_sram_256x32``,
``umq_sram_64x256``, ports ``clk``, ``ce``, ``we``, ``addr``, ``wdata``,
``rdata``) whose macro instance is ``u_macro``, so a macro's path is for
example ``u_log0/u_macro``. Clock gates use ``umq_clock_gate`` on the kit's
ICGx1 cell, single-bit crossings use ``umq_sync``, and resets are released
through ``umq_reset_sync``.


Normal operation
----------------

Issue
~~~~~

The core takes one request, a header or a probe, every two cycles. When both
ports offer a request the arbiter alternates between them, and it raises at
most one ready in a cycle, chosen from registered state. Requests are served
strictly in acceptance order, so a probe sees exactly the headers accepted
before it. Issue is held (both readys low) during a displacement, during a
scan, while an APPLY is decided, and in the cases of section Special cases.

Log
~~~

The log is a ring of 512 slots filled in arrival order. A 10-bit tail stamp T
(a lap bit above the slot number) is given to each accepted header, and a
10-bit head stamp H marks the oldest slot that may still be live. A 512-bit
valid vector in flops marks the live slots. Removing a header clears one valid
bit, and H then walks past cleared slots one slot a cycle until it reaches a
live slot or T. The age of an entry is its stamp minus H (modulo 1024), which
is below 512 for every live entry. A header is accepted only while T - H is
below 512. This span counts every header accepted after the oldest live one,
removed or not, so one header that waits long enough blocks the log (section
Span full). An occupancy counter tracks the live headers for STATUS and for
clearing the overflow flag.

Insert and exact probe
~~~~~~~~~~~~~~~~~~~~~~

Inserts and exact probes share one pipeline of four stages: issue, lookup,
decide and commit. The request is accepted at edge 0, and cycle *n* is the
interval from edge *n* to edge *n+1*. A macro access presented in cycle *n* is
taken at edge *n+1*, and its read data arrive 218 ps (typical) after that edge.
Requests are accepted only at every second edge, so outside a displacement the
key and chain macros are read at odd edges and written at even edges.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Insert
     - Exact probe
   * - 0, issue
     - Both row hashes are formed, and the key and chain rows of both tables
       and the summary row of slot T are read at edge 1. T advances and the
       valid bit of the slot is set at edge 1.
     - Both row hashes are formed, and the key and chain rows of both tables
       are read at edge 1. One result queue entry is reserved.
   * - 1, lookup
     - The four slot keys and the stash are compared with the key. The log
       record and the summary row are written at edge 2.
     - The same compare.
   * - 2, decide
     - The insert appends, takes a new slot, displaces, or is not indexed.
       The link word of the old tail is written and the occupancy rises by
       one at edge 3.
     - The log record and link word of the chain head are read, its valid bit
       is cleared and the occupancy falls by one at edge 3. A miss while the
       overflow flag is set starts the scan instead (method 3).
   * - 3, commit
     - The chain word is written at edge 4, and the key too for a new key.
     - The new head is taken from the link read, and the chain word is
       written at edge 4. The result goes into the result queue at edge 4.
   * - 4
     -
     - The result is offered and transferred at edge 5.

An exact probe therefore takes 5 cycles against the bound of 6, and the
workload run of the testbench printed exact_latency_cycles 5.

A header whose key is found joins that key's chain. Its slot is written into
the link word of the old tail, and the chain word gets the new tail. A header
with a new key takes the first free slot of its two rows in the order the
interface specification gives (section Index, stash and overflow), and its
chain word gets the slot as head and tail. A free slot is one whose chain word
is not valid. If all four are taken, the insert displaces. A key found in the
stash is handled the same way, with its head and tail in the stash entry.

An exact probe that finds its key takes the chain head. The link word of the
head gives the next head, and the log record of the head becomes the result.
When the head equals the tail, the chain word is written invalid, and the key
leaves its slot. A probe whose key is not found returns a miss (method 0) and
changes nothing.

Forwarding
~~~~~~~~~~

The operation accepted two cycles behind reads its rows at edge 3, one edge
before the commit write of the operation ahead lands at edge 4. In that cycle
the operation ahead is in commit and the one behind in lookup. Where table and
row match, lookup takes the row from the commit registers rather than from the
macros, both for its compare and for the row it passes to decide. The commit
row already holds the new head after an exact probe, which arrives from the
link read during commit, so back-to-back operations on one key or one row go
at full rate. An operation two places behind reads at edge 5, after the write
at edge 4 has landed, so only the operation directly ahead needs forwarding.
The stash needs none, because its entries are flops written at the end of
decide or commit, before the operation behind compares or selects them.

Displacement
~~~~~~~~~~~~

An insert of a new key that finds its four slots taken runs the displacement
steps of the interface specification (section Index, stash and overflow) from
its decide cycle. Kick *k* writes the moving key into its landing row at edge
2k+1 and, at the same edge, reads the row of the evicted key in the other
table. In the next cycle the evicted key takes a free slot of that row (slot 0
first), which is one read-modify-write, or that row becomes the landing row of
kick k+1. The evicted key carries its chain word with it. Kick 16 is written at
edge 33, and at edge 34 the last evicted key is either placed or written into
the lowest free stash entry.

No request is accepted from the decide cycle of the insert until the
displacement ends. The request accepted just behind the insert, at edge 2,
waits in issue with its index read held back, and reads its rows at edge 35.
If it is an exact probe, its result is transferred at edge 39, 37 cycles after
its acceptance, against the bound of 42.

Stash
~~~~~

The stash holds ``STASH_DEPTH`` entries (24 by default, 8 to 24 accepted) of
key, head slot and tail slot in flops. Every insert and probe compares its key
with every entry in cycle 1, and the registered result joins the slot select in
cycle 2. A key is either in a table slot or in the stash, never both. A stash
entry is freed when its last header is removed. An exact probe that hits the
stash returns method 1.

When the stash is full and a displacement ends without a free entry, the
homeless key leaves the index and the sticky overflow flag is set. The key's
headers stay live in the log and the summary, but no chain reaches them. While
the flag is set, a header whose key is not in the index or stash is written to
the log and the summary only, and an exact probe that misses is resolved by the
scan (method 3). The flag clears when the occupancy reaches zero, at which
point every chain is empty too. It is updated at the end of decide and read by
each request in its own decide cycle, so it takes effect in acceptance order.
A probe that empties the log clears the flag for the requests behind it.

Wildcard scan
~~~~~~~~~~~~~

A probe with any_source or any_tag, and an exact probe that misses while the
overflow flag is set, run the scan. A wildcard probe starts it in its issue
cycle. By then the operation ahead has written its summary row, and its valid
bit lands no later than the edge that takes the first summary row. The scan's
valid vector and summary are therefore exactly those of the headers accepted
before it. Issue stays held until its result is queued and its pop has entered
issue, so the scan has both summary macros to itself.

The scan takes H as it stands and reads both summary macros one row a cycle,
starting at the row that holds H (row ``H[8:3]``). Each read of the pair
yields eight lanes, one for each of the slots 8r to 8r+7 of row r. Rows are
evaluated in three registered stages, which lets a new row enter every cycle.

1. Mask and match. A lane counts if its valid bit is set, its stored stamp
   equals the current stamp of its slot, and it agrees with the probe on
   context, on tag unless any_tag is set, and on the 10-bit source hash unless
   any_source is set. Each lane's age is its stamp minus H.
2. Oldest of the row. The matching lanes reduce to the one with the smallest
   age, the oldest.
3. Merge. The oldest lane of the row replaces the best candidate so far if it
   is older.

Rows are read in order of age, except for the lanes of H's own row whose slots
lie below H (the youngest entries, which wrapped). Reading stops once the
candidate is older than every entry of the next row, or once the rows read
cover every stamp from H to T - 1, or after 64 rows. The first condition
holds three rows after the first row with a hit outside the wrapped lanes,
because a row takes three cycles to reach the merge. Rows still in the stages
when reading stops cannot beat the candidate.

The candidate's log record and link word are read together, and the full key
is compared under the probe's mask. If it agrees, the result (method 2, or 3
for an exact probe) goes into the result queue straight from this read. The
confirmed entry is the oldest of its key, so it is the head of its chain, and
it is popped through the index pipeline behind the result. The pop enters
issue at the next issue edge after the result is queued, checks in decide that
the chain head is that slot, clears its valid bit and writes the chain word in
commit, using the link word already read. The next request is accepted two
cycles after the pop enters issue. A key that is not indexed (overflow) has no
chain, and the pop only clears its valid bit.

The interface bound for a wildcard probe whose first candidate confirms is
counted for the worst case, a full log whose only match is the youngest entry,
with the pipeline idle and ``result_ready`` high.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - 0
     - probe accepted, issue held, first row address presented
   * - 1 to 64
     - one summary row of both macros taken at each edge
   * - 65
     - mask and match of the last row registered
   * - 66
     - oldest lane of the last row registered
   * - 67
     - merge registered, which gives the candidate
   * - 68
     - the candidate's log and link reads taken
   * - 69
     - key compared, result written into the result queue
   * - 70
     - result transferred, pop enters issue
   * - 72
     - next request accepted

That is 70 cycles against the 72 of the bound, and the workload run of the
testbench printed wildcard_latency_cycles 70. An exact probe that turns to the
scan starts it in its decide cycle, so its rows are taken from edge 3 on and
its result is transferred at edge 72, against its bound of 75.

Oldest-entry probe
~~~~~~~~~~~~~~~~~~

A probe with any_source, any_tag and tag 0xFFFFFFFF ignores the context as
well and takes the oldest live header of the log. It runs the scan with every
match term forced true, so the first live lane from H on is the answer. Since
H rests on a live slot except while it walks past freed ones, the first row
almost always holds the answer. Reading then stops three rows later, and the
result is transferred about ten cycles after acceptance. The NIC uses it to
clear span full.

Results
~~~~~~~

Each accepted probe reserves one of four result queue entries, so the pipeline
never stalls on ``result_ready``, and ``probe_ready`` is low while all four are
reserved. Results are written in acceptance order, because exact probes finish
in order and a scan holds issue, and they leave in that order. The result
fields are those of the interface specification (section Field layouts).
``result_data`` is forced to zero while ``result_valid`` is low.


Special cases
-------------

False hits and resume
~~~~~~~~~~~~~~~~~~~~~

The summary holds a 10-bit hash of the source, so a scan with an exact source
can pick a candidate whose source differs. The confirm then rejects it, the
false_hits count of the result goes up by one (saturating at 31), and the scan
resumes as follows. After a false hit of age *a*, the scan looks for the oldest
matching entry with an age above *a*. It restarts at the rejected entry's row,
reads on to the end, and reads H's row once more at the end for its wrapped
lanes. Every live entry is thereby considered exactly once, and the scan always
ends.

For example, take a full log with H = 100, in row 12 (slots 96 to 103), and a
rejected candidate in slot 140 (age 40), in row 17 (slots 136 to 143). The
scan reads rows 17 to 63, rows 0 to 11, and then row 12 again, where only
slots 96 to 99 (ages 508 to 511) can still count. Slots 141 to 143 (ages 41
to 43) are considered in the first row of the restart. Each restart reads at
most 64 rows, so each rejection adds about 70 cycles, within the 72 that the
interface specification allows. The directed run of the testbench holds
probes with one rejection to their bound of 144 cycles.

Overflow and the hold behind an exact probe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An exact probe learns that it missed the index only in cycle 2, when a request
accepted behind it may already be in flight. If the probe then turned to the
scan, that request's log, summary or valid-bit writes could land under the
scan. So while the overflow flag is set, every exact probe holds issue behind
it until its result is queued, even one that hits the index, and the next
request is accepted at edge 6 at the earliest. No later request is then in
flight when a probe turns to the scan. This costs throughput only while the
flag is set. Issue judges the flag as the probe's own decide cycle will see
it. The pop that follows a scan decides in the issue cycle of the request
behind it, so when that pop removes the last live header, its removal is
counted and the probe is not held. No other request can remove a header in
decide while an exact probe waits in issue with the flag set, and an
assertion in ``umq_core`` checks this.

Span full
~~~~~~~~~

Because the log is arrival-ordered, one header that is never matched holds
``hdr_ready`` low after 511 later arrivals, however many of those were
removed. STATUS reports this as span_full, apart from the occupancy. The NIC
clears it with an oldest-entry probe, which returns the oldest header as its
record and lets H move on. Probes are still accepted while the span is full.

APPLY
~~~~~

A CONTROL write with APPLY set raises the APPLY request of the crossing
(section Registers and crossings). When the core sees it, it holds issue, lets
the operations in flight finish, and takes the seeds only if the log and the
stash are empty. Otherwise it refuses and keeps its seeds. Seeds only ever
change while the index is empty, so a repeated or late APPLY can never
misplace an entry. If the fabric side sees a core reset while an APPLY is
pending, it clears apply_pending and sets apply_refused, because the core side
of the handshake has been cleared and no acknowledge will come. After a core
reset the index uses the reset seeds until the next APPLY. A fabric reset
while the core decides an APPLY marks that decision abandoned in
``umq_apply_core``: it runs to its end, so that no new decision starts on
top of it, but it raises no acknowledge and loads no outcome, and an APPLY
written after the reset then starts a decision of its own.

Resets
~~~~~~

``core_rst_n`` is asserted asynchronously and released through
``umq_reset_sync``, two flops with an asynchronous clear and a synchronous
release. The synchronized active-low ``rst_n`` feeds the synchronous reset of
every control flop in the core. ``hdr_ready``, ``probe_ready`` and
``result_valid`` are ANDed with ``rst_n``, so no core port offers or accepts a
transfer from the moment of assertion. After release the core writes zero to
all 256 rows of both chain macros, one row a cycle, before it raises a ready.
Keys, links, log records and summary entries need no clearing, because every
use of them is gated by a chain valid bit or a log valid bit. The readys rise
after the 256 clearing cycles, within the 262 cycles from the rise of
``core_rst_n`` that the interface specification allows, and the testbench
holds a waiting request to that bound. A core reset clears the log, index, stash, overflow flag, result queue and seeds
in use. The fabric registers keep their values.

``fab_rst_n`` is the AHB-Lite HRESETn and is released synchronously to
``fab_clk``, so the slave uses it directly as a synchronous reset and leaves
reset at the same edge as the master. A transfer in the first cycle after
release is served. It clears SEED0, SEED1, apply_pending and apply_refused,
and the core keeps its log, index and seeds in use.

Each reset is also synchronized into the other domain by a ``umq_reset_sync``,
where it returns that side of both handshakes to idle. The synchronizers of the
handshakes (``umq_sync``) have no reset. A side that leaves reset while a stale
request or acknowledge is still in its synchronizer would act on it, so each
reset must last until both handshakes are idle on both sides. The minimum
length is the longest chain a reset must outlast, counted in cycles of the
slower clock, ``fab_clk``.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step after assertion
     - fab_clk cycles
   * - The reset passes the two-flop synchronizer into the other domain and is
       seen there
     - 2
   * - A handshake caught with request and acknowledge both high returns to
       idle. The core's side drops at the next core edge, the change crosses
       two fabric flops (up to three fabric cycles with the phase), the fabric
       answers at its next edge, and that crosses two core flops (up to three
       core cycles, under two fabric cycles). The other handshake is shorter.
     - up to 6
   * - The core's own pipeline and control state, cleared at the first core
       edge with ``rst_n`` low
     - 0 (overlaps)
   * - Total
     - 8 (16 ns)

The same chain, with the sides swapped, sets the length of ``fab_rst_n``. Both
figures are those of the interface specification (section Resets), which also
bounds how long the readys stay low after release.


Memories
--------

Every macro does one read or one write a cycle and has no write mask, so a
partial-row write is a read-modify-write. Read data are registered inside the
macro and appear 218 ps (typical) after the edge that takes the read. The
data of a write cycle are not used. Slot *s* is a 9-bit log slot, and t is the
table number.

.. list-table::
   :header-rows: 1
   :widths: 16 17 19 25 23

   * - Instances
     - Macro
     - Wrapper
     - Contents
     - Addressing
   * - u_log0, u_log1
     - fakeram_256x128
     - umq_sram_256x128
     - log records, as received
     - macro s[0], row s[8:1]
   * - u_key0, u_key1
     - fakeram_256x128
     - umq_sram_256x128
     - table t, two keys a row
     - row_t(key, seed_t)
   * - u_chain0, u_chain1
     - fakeram_256x64
     - umq_sram_256x64
     - table t, two chain words a row
     - row_t(key, seed_t)
   * - u_link0, u_link1
     - fakeram7_256x32
     - umq_sram_256x32
     - next slot of the same key, for each log slot
     - macro s[0], row s[8:1]
   * - u_sum0, u_sum1
     - fakeram7_64x256
     - umq_sram_64x256
     - one 64-bit summary entry a slot, four a row
     - row s[8:3], macro s[2], lane s[1:0] of the macro

.. list-table:: Word layouts
   :header-rows: 1
   :widths: 22 78

   * - Word
     - Bits
   * - key row
     - 63:0 key of slot 0, 127:64 key of slot 1
   * - chain row
     - 31:0 chain word of slot 0, 63:32 chain word of slot 1
   * - chain word
     - 0 valid, 9:1 head slot, 18:10 tail slot, 31:19 zero
   * - link word
     - 8:0 next slot, 31:9 zero
   * - summary entry
     - 11:0 context, 43:12 tag, 53:44 source hash, 63:54 stamp, with lane l
       of the row at bits 64l+63 to 64l

The link word of a tail is never read, so it needs no end marker. The kit's
simulation models do not serve (the fakeram7_64x256 model is an empty stub,
and the others OR a write into the old word), so the simulator uses our own
models in ``sim/macros/``. The macros have a typical view only, and sign-off
derates them by 10%.


Registers and crossings
-----------------------

The register map, the responses and the STATUS fields are those of the
interface specification (section Registers). The slave answers every transfer
from ``fab_clk`` state alone and never waits on the core.

Two four-phase handshakes cross between the domains. Only their request and
acknowledge bits pass through ``umq_sync``. Everything else is bundled data,
held stable by the sending side from before its request rises until the
acknowledge is seen.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Handshake
     - Direction
     - Scheme
   * - APPLY
     - fabric to core
     - The CONTROL write copies SEED0 and SEED1 into the request's own
       registers, which are the bundled data, sets apply_pending, and raises
       the request once the previous acknowledge has been seen low. The core
       raises its acknowledge with the outcome bit (taken or refused) beside
       it, held while the acknowledge is high. At one edge the fabric clears
       apply_pending, writes the outcome into apply_refused and drops its
       request.
   * - STATUS
     - core to fabric
     - The fabric raises its request whenever the acknowledge is low. On
       seeing it the core loads a snapshot of occupancy, span_full, stash and
       overflow at one core edge and raises its acknowledge. The fabric copies
       the snapshot into STATUS when it sees the acknowledge and drops its
       request. STATUS is thereby refreshed continuously and is always one
       consistent core cycle. It reads zero while the core is in reset.

Revision B carries the core's high-water marks in the same snapshot, above
the STATUS fields (section Revision B).

The core reset, synchronized into ``fab_clk``, also drives the core_reset bit
of STATUS and the ERROR of a CONTROL write during a core reset.

ID is wired in. Bits 7:0 are ``METAL_REVISION`` of ``umq_pkg`` and bits 12:8
the stash depth, and in the layout the bits that read 1 are the read flag of
ID, ORed into the output buffers of those ``hrdata`` bits. A later metal-only
change raises ``METAL_REVISION`` by one in the RTL and moves the flag's ORs in
metal to the bits of the new value (a spare gate for each new bit, a cut for
each old one), so that software can tell the metal revision of a part from ID
alone (section Late changes). Revision B could not be made in metal, and
its patch renames the constant to ``MAP_REVISION`` and sets it to 2.

Every crossing path (synchronizer inputs and the bundled seeds and snapshot)
is bounded in both directions with ``set_max_delay -ignore_clock_latency`` of
one ``core_clk`` period, the shorter of the two, together with
``set_false_path -hold``. The bundled data settle before the request or
acknowledge that announces them has passed two receiving edges, so one period
keeps them stable when they are sampled. ``core_rst_n`` gets the same bound to
its synchronizers, and ``fab_rst_n`` one ``fab_clk`` period into the core's
synchronizer. No clock groups are used.


Test mode
---------

In the mode ``shift``, ``scan_en`` is high, both clocks run at 100 MHz from
their own pins, and both resets are held high. Flops are swapped for SDFH
cells after the floorplan and stitched in placement order after the first
global placement into eight chains from ``scan_in[n]`` to ``scan_out[n]``.
Each chain stays in one clock domain. The chains are shared out between the
domains by flop count, every domain getting at least one, which gives one
chain to the few hundred ``fab_clk`` flops and seven to ``core_clk``. Within a
domain the chains are equal to within one flop, and their lengths follow from
the synthesized netlist. Clock gates take ``scan_en`` on
their test enable. The reset synchronizer flops have an asynchronous clear and
stay out of the chains, and no chain ends on the first stage of a
synchronizer. ``scan_en`` gets its own buffer tree.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 20 12 12 18 26

   * - Clock
     - Pin
     - func
     - shift
     - Uncertainty
     - Loads
   * - core_clk
     - south-west corner
     - 943 ps
     - 10 ns
     - 28 ps setup, 8 ps hold
     - core and all ten macros
   * - fab_clk
     - south edge, beside core_clk
     - 2.0 ns
     - 10 ns
     - 28 ps setup, 8 ps hold
     - register slave and its side of the crossings

The ``core_clk`` pin is at the south-west corner, while the log, the result
queue and most macro clock pins lie far to the east and north of it. Its tree
is a spine. A BUFx24 root buffer at the pin feeds a second BUFx24 at the middle
of a horizontal trunk at y = 47 um on the die (44.8 um above the core's south
edge), just below the tall macros, where the registers are densest. That
driver feeds the trunk both ways, so every tap sees the same cells and nearly
the same wire, and a balance made at SS holds at FF. The feed and the trunk
run on M6 and M7 with a double-spacing rule. ASAP7 allows only 0.032 um,
0.16 um and wider widths on those layers, and a 0.16 um trunk gave no gain.
Five BUFx16f taps sit on the trunk, one in the middle of each floorplan column
(west logic, table 0, table 1, summary and log), 40 to 47 um apart. All clock
cells are LVT.

``fab_clk`` drives a few hundred flops in the south-west and gets a plain tree.
Wide register groups that load on an enable (request registers, stash entries,
result queue entries) are clocked through the 31 instances of
``umq_clock_gate``. The trees are built in this order:

1. Each clock gate is moved to the middle of the registers it drives.
2. The 31 gated trees and the ``fab_clk`` tree are built.
3. The five tap trees are built with a skew bound of 30 ps. Since the gated
   trees already exist, the tap trees see the delay behind each clock gate.
4. Each SRAM clock pin is a sink of the tap tree of its column. It gets its
   own BUFx16f driver and a 0.16 um rule on M6 and M7, because the pins sit up
   to 80 um of wire from the nearest row, at the top of the macro channels.
5. Register branches that arrive more than 40 ps ahead of the latest register
   get a BUFx4 pad of about 20 ps, timed on global routes.
6. An SRAM branch that arrives more than 50 ps ahead of the latest register
   gets a BUFx4 pad in front of its own driver. The SRAMs are left up to
   50 ps early on purpose, because their inputs need 50 ps of hold at FF.
   Without this step the builder hung the table SRAMs so high in their
   columns that they set the skew (run clock-2).

Sign-off extracts the 0.16 um SRAM clock wires as default-width wires and so
clocks the SRAMs up to 16 ps later at FF than the flow does. The repair
stages therefore give the SRAM clock pins 16 ps more hold uncertainty than
the constraints.

The targets are 80 ps of skew and 350 ps of insertion delay at SS, measured by
our clock script over every ``core_clk`` sink, macros included. The sign-off
timing check holds every register on a port path to within 47 ps (5% of the
period) of the mean arrival at every corner. The input registers sit at the
west end and the result registers at the east end, so the tree is balanced to
put every port register within 30 ps of the mean at SS and at FF, and the
clock script reports each one. On the release run release-1.1 it gave these
figures for the base:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay (ps)
     - Skew (ps)
     - Port registers from the mean (ps)
   * - SS
     - 281.9
     - 32.1
     - 14.0
   * - FF
     - 174.3
     - 20.9
     - 8.8
   * - Target
     - 350
     - 80
     - 30

The router's stock tree builder, run on the same netlist in run clock-1, gave
394.2 ps of insertion delay and 100.1 ps of skew at SS.


Floorplan
---------

The data flow runs west to east: ingress and stash, the two index tables, the
summary, the log and the result queue. The core is 1.6 times as wide as it is
high, 217.836 by 136.080 um as derived in section Sizes and margins, and the
die adds 2.16 um (eight rows) on every side. Coordinates below are from the
core's lower-left corner. Each column starts at a fixed fraction of the core
width (34, 84, 134 and 186 parts in 236), or one keep-out east of the macros to
its west where that is farther. In this outline the keep-out moves table 1 and
the summary east by 1.4 and 2.7 um.

.. list-table:: Regions
   :header-rows: 1
   :widths: 16 84

   * - x (um)
     - Contents
   * - 0 to 31.4
     - request registers, arbiter, hash, stash and its compare, with the
       header and probe pins on the west edge, and the register slave,
       crossings and reset synchronizers in the south-west
   * - 31.4 to 78.9
     - table 0: u_key0 and u_chain0 in the north facing each other across a
       12 um channel, u_link0 in the south under u_key0, and the compare and
       slot select below the channel
   * - 78.9 to 126.4
     - table 1: the same with u_key1, u_chain1 and u_link1
   * - 126.4 to 171.7
     - summary: u_sum0 north and u_sum1 south, lane logic east of each, the
       oldest-stamp tree and merge in the band between them
   * - 171.7 to 217.8
     - log: u_log0 and u_log1 in the north facing each other across a 12.7 um
       channel, u_log1 against the east edge, with the result queue and result
       pins below them

The fakeram pins all sit on the macro's west edge (M4), so each macro is
placed either as drawn (R0, pins west) or mirrored about the y axis (MY, pins
east) to face its logic. North macros are placed with their tops within
2.16 um of the core edge and south macros on the core's south edge, on a grid
of eight rows (2.16 um, also a whole number of M4 tracks), so their pins land
on tracks. An 84 um macro above a 42 um one leaves only 9.8 um between them,
too little for rows once the halos are taken off. The only such pairs are the
narrow link macros under the key macros, where the gap carries wires only, and
every other column holds one tall macro or two short ones.

.. list-table:: Macro orientations
   :header-rows: 1
   :widths: 26 14 60

   * - Instances
     - Orientation
     - Pins face
   * - u_key0, u_key1
     - MY
     - east, to the compare below the channel
   * - u_chain0, u_chain1
     - R0
     - west, to the compare below the channel
   * - u_link0, u_link1
     - MY
     - east, to the compare and the chain logic
   * - u_sum0, u_sum1
     - MY
     - east, to their lane logic
   * - u_log0
     - MY
     - east, to the result queue below the log channel
   * - u_log1
     - R0
     - west, to the result queue below the log channel

The read data of the key and chain macros leave the lower part of their facing
edges, which is why the compare sits just below the channel.

Pins
~~~~

Pins along the west and east edges are on M4 and those along the south edge on
M5. The pitch on each edge is the space available divided by the gaps between
the pins, rounded down to whole routing tracks (0.048 um on both layers). Pins
go in bit order.

.. list-table::
   :header-rows: 1
   :widths: 10 34 28 28

   * - Edge
     - Pins
     - Space
     - Pitch
   * - west
     - hdr_valid, hdr_ready, hdr_data, probe_valid, probe_ready, probe_data
       (212), headers to the north
     - core height less 1 um at each end, 134.08 um
     - 134.08 / 211 = 0.635 um, so 0.624 um (13 tracks)
   * - east
     - result_valid, result_ready, result_data (162), from the south
     - 1 um above the core's south edge to 2 um below the log macros, 48.84 um
     - 48.84 / 161 = 0.303 um, so 0.288 um (6 tracks)
   * - south
     - core_clk, fab_clk, fab_rst_n, AHB-Lite (86), core_rst_n, scan_en,
       scan_in, scan_out (107), core_clk at the corner
     - 0.5 um from the core's west edge to 1 um short of 60% of the die
       width, 129.63 um
     - 129.63 / 106 = 1.223 um, so 1.2 um (25 tracks)

The north edge has no signal pins. The supply pins are the M7 and M8 straps of
the power grid.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 22 36

   * - Layer
     - Direction
     - Width (um)
     - Pitch of one net (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on every row boundary, M1 and M2 stitched
   * - M5
     - vertical
     - 0.12
     - 5.4, and 2.7 over macros
     - over rows, and over every macro landing on its M4 supply bars
   * - M6
     - horizontal
     - 0.288
     - 5.4
     -
   * - M7
     - vertical
     - 0.544
     - 10.8
     - block supply pins
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - block supply pins

Signals are routed on M2 to M7. The straps take about 4% of the M5 tracks (9%
over macros), 11% of M6 and 10% of M7. The clock trunk and the SRAM clock nets
run on M6 and M7 between the straps.

Keep-outs
~~~~~~~~~

- A 2 um placement halo surrounds every macro.
- Row pieces shorter than 14 um (the channels between facing macros, the log
  pair included, and the gaps between columns) would get no well tap, so they
  are removed and those channels carry wires only. Every cell must lie within
  30 um of a tap along its row.
- The south macros sit on the core's south edge, so the south pins in front of
  them leave on M5 over the macro, which blocks only M1 to M4.
- Nothing that must keep its place in the narrower revision lies in the east
  5% (x above 206.9 um). Only u_log1, result queue logic and the result pins
  are there, and all three are redone.

Spare cells
~~~~~~~~~~~

The layout carries spare cells, so that a functional change found after the
base layers are fixed can be made in metal alone. We size them for a fix of
up to about 40 gates and 8 flops in either clock domain. Every cluster holds
the same mix, taken from the cells that the routed netlist of release-1 uses
most and from what such a fix needs:

.. list-table:: One cluster
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Reason
   * - SDFHx1 (LVT)
     - 2
     - the design's flop without reset (5,070 in release-1), used as a plain
       flop with its scan enable tied low
   * - DFFASRHQNx1
     - 1
     - flop with asynchronous set and clear, as in the reset synchronizers
   * - ICGx1
     - 1
     - the clock gate of ``umq_clock_gate``, for a change that adds a gated
       register group
   * - INVx1, BUFx2
     - 2, 1
     - the commonest inverter and buffer (3,881 and 3,363)
   * - NAND2x1, NOR2x1, AOI21x1, OAI21x1
     - 1 each
     - two-input NAND and NOR, AOI and OAI, which most small fixes are made of
   * - XOR2x2
     - 1
     - the most used two-input gate (1,378), XNOR with an inverter
   * - AO32x1, AO221x1
     - 1 each
     - the most used complex gates (2,966 and 920)
   * - TIELOx1, TIEHIx1
     - 2, 1
     - ties for the inputs

A cluster thus has 14 spares (3 flops, a clock gate and 10 gates) and three
tie cells, 17 cells and 2.49 um2, and four clusters hold a fix of 40 gates and
12 flops.

Every standard cell must lie within 30 um (Manhattan, centre to centre) of
every cell of one complete cluster, so that a change never wires a spare from
far away. The clusters sit on a lattice whose points are 52 um apart along a
row, with rows 26 um apart and every other row shifted by 26 um. The diamonds
of 26 um Manhattan radius around the points tile the core, and the 4 um left
of the 30 um are for the spread of a cluster's own cells. The spare stage
runs after placement, before the clock tree, and places them as follows:

1. The 164 ``fab_clk`` registers in the south-west get four clusters of their
   own, at the centroids of four equal shares of them ordered by x, so that a
   fabric fix finds 40 gates and 12 flops by the fabric logic.
2. A lattice point whose diamond holds at least 150 cells gets a cluster at
   the cell of its diamond nearest to the point, since the point itself may
   lie on a macro. A diamond with 3,000 cells or more gets one more cluster
   for each 3,000 instead, at the centroids of equal shares of its cells
   ordered by x, so the clusters are denser where the logic is.
3. Cells still out of reach get one more cluster at a time, each where it
   reaches the most of them, until none is left.

Each spare goes to the free site nearest its cluster's target in the legal
placement, widest first, so no other cell moves. The rows already leave out
the macro halos and the channels between facing macros, and the spare stage
also keeps clear of the clock trunk (y = 45.0 to 49.3 um on the die, the
trunk row and 2 um either side) and of 4 um round the root buffer at the
``core_clk`` pin.

Every input of a spare is tied through a tie cell of its own cluster: the
flops and the clock gate to one TIELO cell, the gates to the other, and the
set and clear of DFFASRHQN to the TIEHI cell. A change takes a spare by
cutting its pins from the tie net in metal and wiring them to the fix.
Outputs are left open. The spare flops and clock gate have their clock pins
tied low, so they are on no clock tree and in no scan chain, and the tree is
unchanged until a change connects one. A change that uses a spare flop hangs
it on the tree by hand, and a spare SDFH stays out of the chains unless the
change restitches one. The spares and their tie nets are placed as fixed and
marked dont-touch, so that no repair removes, resizes or moves them. Their
names (``spare_NN_...``, NN the cluster) and places are recorded when they are
inserted, and the floorplan rule check holds the finished layout to that
record and to the rules above.

The outline was fixed at RTL freeze, so utilization keeps counting the
frozen logic, taps and macros against 50% (52.6% in the narrower outline),
and the spares are reported apart. Release 1.1 has 33 clusters (561 cells,
82.3 um2, 0.28% of the core) in the base and 32 (544 cells, 79.8 um2) in the
narrower revision, about 2% of the routed cells.

Narrower revision
~~~~~~~~~~~~~~~~~

After the base closes, the east edge moves in by a twentieth of the width
(217.836 / 20 = 10.9 um, rounded up to 202 sites), which gives a core of
206.928 by 136.080 um. The result pins keep their order, their pitch and their
y coordinates on the new edge. Every other pin, both clock pins included,
keeps its coordinates. The scan-inserted netlist and the constraints stay
frozen apart from repair buffering and sizing, while macros, placement, clock
tree and routing are redone. The columns keep their order and move west into
the narrower core, and u_log1 again stands against the new east edge. Its
spares are inserted again by the same rule inside its own outline, after its
placement. The
frozen netlist as placed in freeze-1 (14,807.7 um2) then fills 52.6% of the
narrower core, and as routed, with hold buffers and the clock tree
(15,149.3 um2), 53.8%.


Sizes and margins
-----------------

Apart from the cell count and the outline, which rest on the synthesized and
placed netlist, every figure here is an estimate made before synthesis. The
measured area, timing and drop of each run are recorded in ``runs/``. Figures
that include a macro rest on its typical-only view.

Macro area
~~~~~~~~~~

From the kit's LEF sizes: four fakeram_256x128 at 16.72 x 84.0 = 1,404.5 um2,
two fakeram_256x64 at 16.72 x 42.0 = 702.2 um2, two fakeram7_256x32 at
8.36 x 42.0 = 351.1 um2 and two fakeram7_64x256 at 33.25 x 46.8 = 1,556.1 um2.
The ten macros take 5,617.9 + 1,404.5 + 702.2 + 3,112.2 = 10,836.8 um2.

Cell count and area
~~~~~~~~~~~~~~~~~~~

The plan took about 48,000 cells, and an early unit-by-unit count about 35,000
at a stash depth of 16. The first synthesis of the complete RTL (slow corner,
registers kept, clock gates instantiated) counted far fewer:

.. list-table::
   :header-rows: 1

   * - STASH_DEPTH
     - Cells
     - Flops
     - Cell area (um2)
   * - 8
     - 17,224
     - 3,732
     - 2,549
   * - 16
     - 19,274
     - 4,412
     - 2,905
   * - 24
     - 21,286
     - 5,092
     - 3,263

One stash entry costs about 250 cells, so the depth moves the count by only
about 4,000 across its range. We set it to 24, the value nearest 48,000, and
correct the planned size of this block to about 21,000 cells after synthesis.
Scan insertion, taps, the clock tree and hold repair on the macro inputs add
to that in the layout (the figures of each run are in runs/). Nothing is added
or cut to reach a size. The planned count was high mainly because the index,
scan and log keep their state in the macros, so the logic around them is
narrow: the flops are the live vector (512), the stash (24 entries of about
83 bits), the result queue (640), and the pipeline and scan registers.

Outline
~~~~~~~

Utilization is the area of cells, taps and macros over the core area of the
placed scan netlist. The outline was fixed at RTL freeze from the placed scan
netlist of the frozen RTL, which measured 14,833 um2 in place-2 (cells
3,895.7 um2, taps 100.4 um2 and macros 10,836.8 um2). At 50%, the core is
14,833 / 0.5 = 29,666 um2. At 1.6:1 its height is the square root of
29,666 / 1.6, 136.17 um, and its width 217.87 um. Rounded down to whole rows
(0.27 um) and sites (0.054 um), the core is 217.836 by 136.080 um (4,034 sites
by 504 rows), and the die, with 2.16 um on every side, is 222.156 by
140.400 um. Run freeze-1 placed the design at 49.95% of this core. Before
synthesis the area was estimated at 17,912 um2, for a core of 239.4 by
149.6 um.

Hold buffers
~~~~~~~~~~~~

The ten macros have 1,312 data, address and control input pins (4 x 138 +
2 x 74 + 2 x 42 + 2 x 264), each with a 50 ps hold requirement, which we take
as 55 ps with the 10% derate. At FF the requirement is 55 ps plus 8 ps of
uncertainty plus up to 20 ps of local skew, 83 ps in all. A register that
drives a pin directly gives 44 ps of clock to output (SDFHx1), 42 ps after the
5% early derate, so up to 41 ps must be added. A BUFx2 gives about 18.5 ps at
FF (17.6 ps derated), so three buffers are needed on such a pin and two fall
short. If every pin needed three, repair would add 3,936 cells and 287 um2,
raising the utilization from 50.0% to 50.8%. At SS the same three buffers cost
about 100 ps on paths into the macros, which the address and write paths
(about 630 ps with the buffers) can afford.

Index read cycle
~~~~~~~~~~~~~~~~

Before synthesis we took the index read cycle as the critical loop, from the
edge that takes the index read to a register that holds the selected slot.
Gate delays are the kit's SS figures for RVT cells at 30 ps input slew and
3 fF load. As built, the four hits and both rows are registered at the end of
lookup (cycle 1), and the chain word is selected in decide, so the two select
items of the estimate fall in cycle 2. The worst paths of the runs end on the
table macro addresses instead (place-2 and signoff-1).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - clock period
     - 943
   * - setup uncertainty
     - -28
   * - clock OCV, 5% of about 150 ps of unshared tree at launch and capture
     - -15
   * - local skew, macro clock to capture register (same leaf column)
     - -20
   * - **available for data**
     - **880**
   * - macro clock to read data, 218 ps plus 10%
     - 240
   * - read data to the compare below the macro, up to 40 um
     - 20
   * - key forwarding mux (AO22x1)
     - 59
   * - 64-bit compare (XNOR2x1, then four levels of NAND3x1 and NOR3x1)
     - 213
   * - table 1 hits to the select, 50 um of buffered wire and two gates
     - 120
   * - chain word select (hit buffer, AO22x1, NAND2x1)
     - 135
   * - setup of SDFHx1
     - 36
   * - OCV, 5% of the 547 ps of cells and wire
     - 27
   * - **total**
     - **850**
   * - **margin**
     - **30**

The estimated margin is thin, so the four slot compare trees (about 400 cells)
are the first candidates for SLVT. That cuts the compare to about 140 ps for
under 1% of the cells, against the 35% allowed.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers. Inside the
block, a port path loses the setup uncertainty, up to 30 ps because its
register may sit that far from the mean, and about 18 ps of OCV on the
register's own 350 ps of clock path. Outputs use the same deductions on the
launching side.

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 34 8 8

   * - Path
     - Outside
     - Inside
     - Estimate
     - ps
     - Margin
   * - hdr_data, probe_data to register
     - 380
     - 487
     - input buffer 35, wire 15, load mux 59, setup 36
     - 145
     - 342
   * - hdr_valid, probe_valid to load enables
     - 380
     - 487
     - input buffer 35, wire 15, three fan-out levels 105, mux 59, setup 36
     - 250
     - 237
   * - hdr_ready, probe_ready
     - 380
     - 487
     - clock to output 89, AND with rst_n 44, wire 15, output buffer 42
     - 190
     - 297
   * - result_data, result_valid
     - 425
     - 442
     - clock to output 89, zero gating 44, wire 20, output buffer 42
     - 195
     - 247
   * - result_ready to queue pointers
     - 425
     - 442
     - input buffer 35, wire 20, three gates 120, setup 36
     - 211
     - 231

The AHB-Lite ports have 1.0 ns outside on a 2.0 ns clock, which leaves 924 ps
inside for an address decode or a registered output, and needs no further
arithmetic. Hold at the input ports is met at FF by the input buffer and the
load mux (about 50 ps) against the 38 ps needed for 8 ps of uncertainty and a
register up to 30 ps late. The router's hold repair covers any path that falls
short.

IR drop
~~~~~~~

The limit is 2% of 0.63 V, 12.6 mV, on each rail. The macros are taken at
2 mW for each fakeram_256x128 and fakeram7_64x256 and 1 mW for each other
macro, 16 mW in all. The cells are not known until the workload runs on the
netlist. Our estimate is about 10 mW, from about 4,800 flops at about 1 fJ a
cycle (the kit's clock-pin energy of about 0.38 fJ an edge plus the pin's
0.45 fF) at 1.06 GHz, and as much again for the tree and the logic. That is
26 mW, or 41 mA on each rail.

The densest spot is a summary macro, 2 mW over 1,556 um2, which draws
2.04 uA/um2. Taking each layer fed ideally where it crosses the layer above
(sheet resistances 0.463, 0.380 and 0.401 ohm a square on M5, M6 and M7, vias
at 11.8 and 8.2 ohm a cut), the drop of a strip between two feeds a distance L
apart is r j L^2 / 8, and the drops add. Sign-off feeds each net at its M8
pins.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - mV
   * - M7, 0.737 ohm/um, 44 uA/um, feeds 21.6 um apart
     - 1.89
   * - M6, 1.32 ohm/um, 11 uA/um, feeds 21.6 um apart
     - 0.85
   * - M5, 3.86 ohm/um, 5.5 uA/um, feeds 5.4 um apart
     - 0.08
   * - vias V4 to V7 at the crossings, counted with few cuts
     - 0.84
   * - **total**
     - **3.7 (0.6%)**

Standard cells at three times their mean density draw about the same current
per area. Their M5 straps are twice as far apart, and the M1 and M2 rails with
their via stacks to M5 add 0.25 mV, which gives 4.1 mV (0.65%). The estimate
is about a third of the limit. The chip grid's own drop down to the block's
pins is the chip's share of the supply margin.

The estimate takes the M7 and M8 straps 21.6 um apart. The grid was built at
half that pitch, which cuts the M6 and M7 parts to a quarter or less, and
sign-off measured a static drop of 3.4 mV (0.54%) in signoff-1.

Sign-off judges the limit. It feeds each net at its 13 M8 pin shapes and
takes every cell at its power on the workload. It adds the macro estimates
above to the macros' Liberty power of 30.0 mW, most of it clock-pin energy,
so the macros count 46.0 mW. On the workload the cells draw 7.5 mW
(sequential 3.3, combinational 2.3, clock 2.0 mW). Release 1.4 reads 0.74%
(4.7 mV) on VSS for the base and 0.75% for the grade, both at BUFx16f clock
leaf buffers at row ends beside u_key1 (run record ir-1).

The workload keeps both ports busy at the full rate for most of its run but
uses neither displacement nor the stash, and its cells draw less than our
10 mW estimate. ``make ir-compare`` (``make fast-ir-compare`` for the grade)
therefore also scales the workload's cell powers to 10 mW, or 11.3 mW for the
grade with its clock, with the macros at the estimates alone. The router's
solver then reads 1.07% for the base and 1.38% for the grade, against the
2% limit. This solver reads 0.1 to 0.3 points above sign-off's on the same
powers and sources.

The finish and metal stages report ``ir_drop_default_activity_pct``, a drop
at the timer's default activity. It gives every register and input 0.1
toggles a cycle and adds the rates up through XOR, adder and mux trees, so
the SRAM address logic reaches about 9 to 18 toggles a cycle. That prices the
cells at 26.2 mW (31.6 mW for the grade) and reads 1.68% (2.37%). The figure
compares layouts with each other and is not judged against the limit.


Verification
------------

A transaction-level reference model, written from the interface
specification, predicts every result, every ready and every STATUS read. The
self-checking testbench ``tb/umq_tb.sv``, also written from the specifications
and not from the RTL, runs the RTL and later the netlists against it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Covers
   * - +test=directed
     - the cases of the design review, exact and wildcard probes on one key and
       one row, displacement with chosen seeds up to 16 kicks with both valids
       held high through it, stash hits and overflow, method 3, false hits and
       the resume, span full and the oldest-entry probe, a census of the log's
       live slots, and every counterexample of the Murphi models
   * - +test=resets
     - each reset alone, in mid-traffic, with an access in the first cycle
       after it ends, at its minimum length alone and together, from a random
       start state, in each cycle of an APPLY and a STATUS transfer, core
       resets at random phases with requests waiting, which must be accepted
       within the bound after release, and fabric resets at an address phase,
       in either ERROR cycle, in a data phase and with a transfer offered at
       every reset edge
   * - +test=registers
     - the AHB-Lite protocol under assertions, every ERROR case, APPLY taken
       and refused, and STATUS read in every fabric cycle
   * - +test=apply
     - APPLY with headers and probes in flight, taken once the block is empty
       and refused while it holds a header, with the traffic before and after
       it checked against the model on the old and the new seeds
   * - +test=workload
     - sustained traffic that prints the figures below and gives the activity
       for power
   * - +test=random
     - constrained-random headers and probes with wildcards and chosen keys,
       checked against the reference model

In every run the bench holds both readys low through each displacement that
the model predicts, and checks each STATUS read against the states of the
model within the window that the interface specification gives.

Matching order is the block's main job, and the pipeline reads chain state and
writes it three cycles later, so two small Murphi models check it before the
index RTL is written. ``model/umq_messages.m`` models the messages (insert,
exact probe, wildcard probe, displacement, stash overflow), and
``model/umq_pipeline.m`` models the pipeline cycle by cycle with its
forwarding, replay and scan. They are described, with what they leave out and
what they found, in *Murphi models of umq_filter*, and ``make model`` runs
them. Each counterexample becomes a directed test.

The workload prints three figures, which sign-off holds to the bounds of the
interface specification (section Latency and throughput).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Measures
   * - exact_cycles_per_op
     - cycles per accepted header or exact probe, with both ports offered,
       the overflow flag clear and no displacement
   * - exact_latency_cycles
     - the longest latency of exact probes accepted with the overflow flag
       clear and no displacement or scan running
   * - wildcard_latency_cycles
     - the longest latency of wildcard and oldest-entry probes accepted into an
       idle pipeline whose first candidate confirms, including a full log whose
       only match is the youngest entry, with H row-aligned and mid-row

Besides the testbench, a scan shift simulation runs through every chain, a
four-state simulation checks that no control output is unknown after reset,
and the equivalence check proves each netlist equal to the RTL.


RTL freeze
----------

The RTL is frozen at commit 046e4a2, with ``STASH_DEPTH`` at its default
of 24. Synthesis of the frozen RTL gives 21,286 cells, 5,092 of them flops, and
its routed layout in freeze-1 has 27,619 cells. The outline and the clock tree
described above are those of this netlist. After the freeze, a change to the
RTL needs a reason from a report, a review or a failing test, and its commit
names that reason.


Late changes
------------

A change after release is made in metal alone when the spare cells can carry
it. rtl/ then holds the design as it ships, with the change written as
ordinary RTL and its reason in the module, and the layout of the release it
starts from is built again from that release's RTL. The build gets that RTL
back by applying the change's patch (``eco/metal1.patch``) in reverse to a
copy of rtl/, and its layouts equal the release's byte for byte. The metal stage
of the flow then makes the change on the routed database of each revision. It
finds every net by what it carries (a port's signal after its input buffer,
the input of the buffer that drives an output port, a pin of a register of
the RTL, the ``fab_clk`` leaf nearest a spare), takes the nearest free spare
for each new gate, cuts that spare's tie connections, makes the plan's
connections, and routes only the nets that it touched. Every cell and place,
fill included, stays as it was. The same edits run in CI on the placed
database with its spares, where the equivalence check proves them against the
changed RTL. A change that the spares cannot carry is made in every layer
as an ECO on the released layouts, and its RTL stays out of rtl/ (section
Revision B).

Metal revision 1
~~~~~~~~~~~~~~~~

The first change lets a CONTROL read complete with OKAY and read zero, and
adds the read-only ID register at 0x010 (interface specification, section
Registers). Software that dumps the whole map at start-up took a bus fault on
CONTROL, and could not tell a part with a metal fix from one without.

In the release-1.1 netlist the data-phase flag ``error_first`` takes the
registered error term, which is already the AND of the transfer, the fabric
reset and the old error rules. For a CONTROL read or an ID read of a word
that term is 1 exactly when the transfer is valid, so the change needs no
other state. Four pins are cut from their nets: the D pin of
``error_first``, which then takes the error term masked by a new decode, and
the inputs of the output buffers of the three ``hrdata`` bits that are 1 in
0x00001801 (bits 0, 11 and 12), which then take their old signal ORed with a
new read flag. The new logic joins the outputs of the input buffers of
``haddr``, ``hsize`` and ``hwrite``, the error term and the three old
``hrdata`` signals, and the flag's flop joins a ``fab_clk`` leaf, a scan
enable net and a scan chain (below).

Nothing of the old logic is changed in place. The old error term still feeds
the accept logic of the other data-phase flags, where it differs from the new
rule only for a CONTROL or ID read, and neither read sets any of those flags, so
nothing is left dead and nothing changes for the other registers.

.. list-table:: New logic, on 19 spare gates and one spare flop
   :header-rows: 1
   :widths: 24 22 54

   * - Signal
     - Spare
     - Function
   * - any_11_9, any_8_6, any_5_2_1, any_0_size
     - 4 AO221 (pins paired)
     - ORs of haddr[11:9], haddr[8:6], haddr[5], haddr[2:1], and of haddr[0],
       hsize[2] and hsize[0]
   * - zero_11_6, zero_5_0_size
     - 2 NOR2
     - those bits are all zero
   * - word_low
     - AO32 (B tied low)
     - AND of both and hsize[1]: a word access to 0x000, 0x008, 0x010 or
       0x018
   * - one_of_3_4
     - XOR2
     - exactly one of haddr[3] and haddr[4], so 0x008 or 0x010
   * - late_miss, late_read
     - NAND2, NOR2
     - not such an address; a word read of CONTROL or ID
   * - error_fixed_n, error_fixed
     - OAI21, INV
     - the old error term unless late_read, into ``error_first``
   * - read_id_next
     - AO32 (B tied low)
     - old error term, late_read and haddr[4]: an ID read that is taken
   * - read_id_n
     - SDFHx1
     - the ID read's data-phase flag, inverted at QN
   * - read_id, rdata_0_fixed
     - INV, AO32 (pins tripled and paired)
     - hrdata[0] OR read_id, into its output buffer
   * - rdata_11_n, rdata_11_fixed, rdata_12_n, rdata_12_fixed
     - 2 INV, 2 NAND2
     - hrdata[11] and hrdata[12] OR read_id, into their output buffers

The logic sits between the AHB input buffers (x = 17 to 29 um on the south
edge), ``error_first`` and the ``hrdata`` buffers (x = 44 to 58 um), so the
four fabric clusters by the south edge serve it first, each cell from the
nearest one that still has its type. They give every AO221 and three of the
four AO32, and keep for a later fabric change 7 SDFH, 4 DFFASRHQN, 4 ICG,
4 AOI21, 3 OAI21, 3 XOR2, 4 BUF, 4 INV, one each of NAND2, NOR2 and AO32, and
every core cluster. Each cluster has one AO221, so the four ORs of the
address spread over all four clusters, and the farthest connection, from the
AO221 of the easternmost cluster to the buffers of haddr[0] and hsize, is
50.5 um in the base and 48.2 um in the narrower revision (the change's record
lists each spare's distance). That is more than the 30 um of the spare rule,
which bounds where clusters sit, and costs nothing here, as these paths have
over 360 ps of setup slack on the 2 ns fabric clock.

The flag's spare SDFH is clocked from the ``fab_clk`` leaf that drives the
nearest fabric register, so its skew to the flags beside it is that of one
leaf. It has no reset pin: its D is 0 during a fabric reset because the old
error term already includes ``fab_rst_n``, as the RTL's synchronous reset
asks. It is restitched by metal into the scan chain of that nearest register:
its SI takes the net that fed that register's SI, its QN feeds that SI, and
its SE joins the register's scan enable, so scan keeps every functional flop
and the chain grows by one. The shift hold of that link and the leaf's skew
are read from sign-off after the change: both links of the chain hold at FF
with 15.8 ps or more in either revision, and the spread of the ``fab_clk``
sinks stayed at 2.2 ps (base) and 1.6 ps (narrower revision) at SS (run
record eco-1).

Revision B
~~~~~~~~~~

Revision B adds the read-only register HIGHWATER at 0x014, which holds the
highest occupancy and stash use since the marks were last cleared and
whether the overflow flag has been set, and raises the map revision in ID
to 2 (interface specification, section Registers). It also carries two
mends of the core: an APPLY that a fabric reset abandons ends with no
outcome (section APPLY), and issue counts the removal by the pop after a
scan when it judges the overflow flag (section Overflow and the hold behind
an exact probe). It is made on all five configurations, and unlike metal
revision 1 it changes every layer.

The marks sit in ``umq_core`` beside the status registers and follow the
registered status fields, so their compares stay off the index and log
paths. A mark register lags its field by one cycle, and the snapshot takes
the higher of each mark and its field, so a snapshot's marks are never below
its own status fields. The occupancy and stash marks each need a compare
and a select, the overflow mark an OR, and a core reset or an APPLY that
the core takes clears them. The first version compared the marks with the
unregistered occupancy and stash count, and the stash count's adder tree
then left the mark path 17.6 ps of setup slack at SS in the base's change
(run record revb-1). They cross to the fabric in the STATUS snapshot,
which grows from 17 to 33 bits with the marks above the STATUS fields. The
new registers are these:

.. list-table::
   :header-rows: 1
   :widths: 38 14 10 38

   * - Register
     - Clock
     - Flops
     - Module
   * - ``mark_occupancy``, ``mark_stash``, ``mark_overflow``
     - core_clk
     - 16
     - ``umq_core``
   * - ``snapshot[32:17]``
     - core_clk
     - 16
     - ``umq_status_core``
   * - ``core_status[32:17]``
     - fab_clk
     - 16
     - ``umq_status_fabric``
   * - ``read_highwater``
     - fab_clk
     - 1
     - ``umq_ahb_regs``
   * - ``abandoned``
     - core_clk
     - 1
     - ``umq_apply_core``

That is 33 new ``core_clk`` flops and 17 new ``fab_clk`` flops. In the
fabric the slave also decodes 0x014 as a legal address that refuses a
write, which changes the function of ``error_first`` but not its inputs,
and each of the 16 ``hrdata`` bits that HIGHWATER drives gets one more
AND-OR term. ``METAL_REVISION`` of ``umq_pkg`` becomes ``MAP_REVISION``
with the value 2, so an ID read turns bit 1 of ``hrdata`` on and bit 0 off.
The APPLY outcome and the snapshot still cross by their own handshakes, and
the interface specification bounds how long HIGHWATER can lag a taken
APPLY (design review, item B5).

Why not in metal
^^^^^^^^^^^^^^^^

We count a spare flop as usable when it lies within the spare rule's 30 um
of the logic that it joins, and counted each layout's spares that way. The
script ``flow/spare_reach.py`` reads a layout's final DEF, its spare record
and, for the base and the narrower revision, the record of the spares that
metal revision 1 took. It takes the centroid of the registers that the new
flops join (``u_status_fabric.core_status`` and ``u_ahb_regs.read_*`` on
``fab_clk``, ``u_core.status_*`` and ``u_status_core.snapshot`` on
``core_clk``) and counts the free spare flops, SDFHx1 and DFFASRHQNx1,
within 30 um of it, centre to centre (Manhattan), with cell sizes from the
kit's LEFs under ``FLOW_HOME``. A spare flop's clock pin is tied low, so a
flop of any cluster can join either tree, and one in reach of both groups
counts for each. For the base the command is::

  python3 flow/spare_reach.py build/umq_filter/metal/umq_filter.def \
    build/umq_filter/spares/spares.txt --metal build/umq_filter/metal/metal.txt

and it ends with::

  both domains: 49 needed, 14 free spare flops in reach of either
  fab_clk: 17 needed, 14 free spare flops in reach (98 free in the layout)
  core_clk: 32 needed, 14 free spare flops in reach (98 free in the layout)

.. list-table:: Free spare flops within 30 um of the logic, against the new flops
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Configuration
     - fab_clk
     - core_clk
     - either clock
     - free in the layout
   * - base
     - 14 of 17
     - 14 of 32
     - 14 of 49
     - 98
   * - narrower revision
     - 14 of 17
     - 14 of 32
     - 14 of 49
     - 95
   * - 1.2 GHz grade
     - 15 of 17
     - 12 of 32
     - 18 of 49
     - 102
   * - single-log derivative
     - 15 of 17
     - 18 of 32
     - 18 of 49
     - 105
   * - tall derivative
     - 18 of 17
     - 16 of 32
     - 19 of 49
     - 90

The other rows come from the same command on each layout's final DEF and
spare record, with the metal record for the narrower revision as well. The
grade and the two derivatives carry metal revision 1 in their RTL, so
their layouts have no metal record and every spare is free.

Every layout has about twice as many free spare flops as the change needs
(90 to 105 against 49), but not where it needs them. The core's status and
snapshot registers sit by the crossing, about 15 um from the fabric logic in
the base, so both clocks draw on the same few clusters there. Only the tall
derivative has enough for the fabric side alone, and that would leave 2
flops in reach for the 32 of the core. Gates are short as well in the base
and the narrower revision, where metal revision 1 took every AO221 of the
four fabric clusters and all but one AO32, NAND2 and NOR2, and the 16 new
AND-OR terms of ``hrdata`` would need their gates from those same clusters.
A metal change is therefore not possible on any configuration (design
review, item B4). The counts cover the HIGHWATER flops. The APPLY mend's
one more flop, ``abandoned`` in ``umq_apply_core``, would only add to the
shortage.

Start layouts
^^^^^^^^^^^^^

Each configuration's revision B starts from its released layout, which
``make check-layouts`` holds to its checksum:

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Configuration
     - Start layout
     - Release
   * - base
     - the metal revision 1 layout
     - 1.2
   * - narrower revision
     - the metal revision 1 layout
     - 1.2
   * - 1.2 GHz grade
     - the final layout after the ECO round
     - 1.4
   * - single-log derivative
     - the final layout after the ECO round
     - 1.6
   * - tall derivative
     - the final layout after the ECO round
     - 1.7

Method
^^^^^^

The change is made on each start layout in these steps:

1. Revision B is synthesized with the configuration's own settings.
2. The equivalence checker compares the start layout's netlist with that
   synthesis. Every point that it cannot prove, a register's next state or
   an output port, is a change point (design review, item B1). Its runs
   start from reset and do not reach the overflow state in which the ready
   registers and ``lookup_hold`` change, so ``eco/revb/listed.txt`` names
   those three as change points too.
3. The cones of the change points are copied from the new synthesis into
   the start database, and the cells of the old cones that then drive
   nothing are removed. Spare cells stay out of that clean-up. A spare that
   the change frees is disconnected, tied off again and counted as free
   (item B4). New logic joins an input port after its buffers, and a port
   that drives inverters alone gets a new buffer for it. On the narrower
   revision a cone joins a start net instead of copying the logic behind
   it wherever the start net computes the same function of the same
   registers, macro outputs and input ports: a simulation of both
   netlists on random values proposes such nets and a solver proves each
   one (``eco/revb/share.py``), since the full copies would fill that
   outline beyond the narrowing's band of 52 to 54.5%.
4. The proof is run again, between the changed netlist and the synthesis.
5. Each new cell is placed at the centroid of the pins that it connects and
   legalized with every start cell locked. A cell that would lie beyond the
   spare rule's 30 um reach of every cluster moves toward the nearest one
   first, and deeper while legalization puts it outside.
6. Each new flop becomes a scan flop on the nearest leaf buffer of its own
   clock that has room, that is fewer than 24 sinks. The tree was built
   with clusters of 20, and the fabric's nine leaves held 165 flops, too
   few places for 18 more. A leaf behind a clock gate is never taken. The new flops of a domain are first shared out
   among its chains by count, and each then goes into its own chain at the
   nearest point, so the chains of a domain stay within one flop of each
   other (item B2). No chain ends on the first stage of a synchronizer.
7. Only the nets whose pins changed are routed again.
8. An ECO round of repair follows, and its changes are counted. It mends
   only ends that miss, with every start cell held, since the start layout
   meets every limit and a margin would pad ends that the change never
   touched.
9. After routing and extraction, while an end still misses at SS, the gates
   of its worst path step to a faster threshold flavor in place, start
   cells included. Footprint, pins and wires stay, so no cell moves and no
   net is routed again.
10. Sign-off's frozen check holds the ports, pins, pin order, outline and
    placement to the start layout, and every exception is listed with its
    reason.

The HIGHWATER logic stays off the two loops that set the clock, the index
read and the scan. The copy of the ingress grant that the overflow-hold
mend brings does not, and it carries the worst setup path of four
configurations (release notes, Known weaknesses). The 16 new snapshot bits fall under the crossing's bound of
one ``core_clk`` period, which is set between the clocks and so covers them
without a new constraint. The read data gain one AND-OR term ahead of the
``hrdata`` buffers, on a path that had +548.2 ps of setup slack at SS in
the base's layout and +561.2 ps in the narrower revision's after metal
revision 1 (run record eco-1).

Where revision B lives
^^^^^^^^^^^^^^^^^^^^^^

rtl/ and the testbench stay as release 1.7 has them, so every released
layout still rebuilds from them and the reverse of the metal patch still
applies (design review, item B3). Revision B is the patch
``eco/revb/revb.patch``, which ``make revb-src`` applies to a copy of rtl/,
tb/ and the design files. ``make revb`` makes the change on all five start
layouts (``make revb-NAME`` on one), ``make revb-signoff`` signs off each
with its project checks, and ``make revb-handoff`` writes its views. Each
configuration's revision B has its own sign-off configuration
(``signoff/NAME_revb.toml``) with the same locked limits, a ``[frozen]``
table that lists the removed cells with their reason, and a goal of no
start cell moved.

Figures of the change
^^^^^^^^^^^^^^^^^^^^^

The table below gives, for each configuration, the cells added and
removed, the spares freed, the cells that the ECO rounds added or resized,
the nets routed again, the new clock sinks with the number of leaves that
they joined, and the chain lengths before and after the change, from the
change records of run revb-2, and of run revb-3 for the narrower revision
(generated by ``eco/revb/figures.py``). No
start cell moved in any layout (sign-off's ``cells_moved``, 0 in each). The
base and the narrower revision add 51 registers, one more than the others,
because the ID read flag that metal revision 1 put on a spare flop is a
register of its own in revision B's synthesis, and the spare is freed. The
grade's 18 resized gates are 8 new gates of the repair round and 10 start
gates of the path from ``issue_data[64]`` to the chain macros, which the
round after routing stepped to a faster flavor. The narrower revision's
cones join 71 start nets, so it adds fewer cells and removes fewer, and its
14 resized gates are 3 new gates of the repair round and 6 new and 5 start
gates of one path that the round after routing stepped.

.. list-table:: Figures of the change
   :header-rows: 1

   * - Layout
     - Cells added
     - Removed
     - Spares freed
     - Repair cells
     - Resized
     - Nets rerouted
     - New clock sinks on leaves
     - Chain lengths (flops)
   * - base
     - 412
     - 52
     - 20
     - 11
     - 0
     - 716
     - 51 on 11
     - core_clk 703-704 before, 708-709 after; fab_clk 162 before, 180 after
   * - narrower
     - 284
     - 36
     - 20
     - 8
     - 14
     - 518
     - 51 on 11
     - core_clk 703-704 before, 708-709 after; fab_clk 162 before, 180 after
   * - grade
     - 387
     - 53
     - 0
     - 12
     - 18
     - 691
     - 50 on 12
     - core_clk 703-704 before, 708-709 after; fab_clk 163 before, 180 after
   * - single-log
     - 414
     - 54
     - 0
     - 15
     - 0
     - 715
     - 50 on 12
     - core_clk 724-725 before, 728-729 after; fab_clk 163 before, 180 after
   * - tall
     - 409
     - 53
     - 0
     - 10
     - 0
     - 703
     - 50 on 11
     - core_clk 703-704 before, 708-709 after; fab_clk 163 before, 180 after


1.2 GHz grade
-------------

The 1.2 GHz grade (umq_filter_fast) is a second layout of the shipped RTL
that closes ``core_clk`` at 833 ps and drops into the base revision's place.
Its outline, ports and every pin shape are the base's, and so are its
function, modes, scan ports and ID register. Placement, clock tree and
routing are its own. Its macros are placed by the base's floorplan rules and
land where the base's stand, since no path needed them moved. The two
1.06 GHz revisions stay as they are.

Against the base's limits only the core period and the macro power estimates
change: 2.3 mW for each fakeram_256x128 and fakeram7_64x256 and 1.2 mW for
each other macro, scaled with the clock. The ``fab_clk`` period, the AHB-Lite
budgets, scan shift, uncertainty, IR drop, layers, cell ceiling, die area and
the cycle-count goals are the base's, as are the targets of our own checks
(core clock skew at most 80 ps and insertion delay at most 350 ps at SS, hold
met at FF, at most 35% SLVT cells, the spare rule).

Budgets
~~~~~~~

The match unit and the receive DMA keep their logic, so the port budgets stay
in ps: 380 ps outside on headers and probes and 425 ps on results, in and out.
Each port path therefore keeps 110 ps less inside the block. The inside
column deducts, as in Port budgets, the setup uncertainty, 30 ps of register
spread around the mean arrival and 18 ps of OCV. The slack columns are
sign-off's at SS, for the base in release-1.2 and for the grade in fast-4.

.. list-table::
   :header-rows: 1

   * - Path
     - Outside (ps)
     - Inside at 943 ps
     - Inside at 833 ps
     - Base slack (ps)
     - Grade slack (ps)
   * - hdr_valid, probe_valid in
     - 380
     - 487
     - 377
     - +122.8
     - +84.0
   * - hdr_data, probe_data in
     - 380
     - 487
     - 377
     - +178.9
     - +100.6
   * - hdr_ready, probe_ready out
     - 380
     - 487
     - 377
     - +139.8
     - +121.4
   * - result_ready in
     - 425
     - 442
     - 332
     - +106.0
     - +52.0
   * - result_data, result_valid out
     - 425
     - 442
     - 332
     - +186.1
     - +83.0

``result_ready`` is the tightest. It enables the load of the result queue's
160-bit output register, and its path in the base used about 384 ps inside,
which would have missed 833 ps by about 4 ps as it stood. In the grade the
timing repair drives it through an SLVT inverter tree and uses 256 ps.

The constraints take the period and the budgets from the grade table
(``constraints/umq_filter.grades.tcl``), and derive every other bound from the
period:

.. list-table::
   :header-rows: 1

   * - Bound
     - Base (ps)
     - Grade (ps)
   * - core_clk period
     - 943
     - 833
   * - Crossings, core_clk to fab_clk and back (set_max_delay)
     - 943
     - 833
   * - core_rst_n to its synchronizers (set_max_delay)
     - 943
     - 833
   * - Core scan ports in func, 30% of the period rounded up
     - 283
     - 250
   * - fab_rst_n into the core (set_max_delay), fabric scan ports
     - 2000, 600
     - 2000, 600
   * - Scan shift, both clocks, and its port budgets
     - 10000, 3000
     - 10000, 3000

Every crossing is a handshake bit into a synchronizer or a word that holds
still while its handshake is open (section Registers and crossings), so the
shorter bound costs nothing. The worst crossing path has over
600 ps of slack at SS.

Paths at 833 ps
~~~~~~~~~~~~~~~

The first placement at 833 ps (run record fast-1) used the flow as it stood,
with only the period and budgets changed. Of its 30 worst setup endpoints at
SS (scan flops, clock gates, OCV and uncertainty in, clocks still ideal),
eight failed, all in one class.

.. list-table::
   :header-rows: 1

   * - Class
     - Of 30
     - Worst at placement (ps)
     - Fix
   * - Displacement check: the evicted row's valid bits into the other table's address
     - 9
     - -64.2
     - sizing and Vt by the repair after the clock tree, with the SRAMs' real
       clock arrivals
   * - SRAM address from registers
     - 15
     - +22.6
     - as above
   * - Wildcard scan
     - 2
     - +67.6
     - none
   * - Probe key fan-out to the four slots and the stash
     - 1
     - +78.5
     - none
   * - Port paths, result_ready first
     - 3
     - +79.0
     - SLVT inverter tree on result_ready
   * - SRAM read into the key compare, summary row into the oldest-stamp
       tree, clock-gate enables, AHB side
     - 0
     - over +80
     - none

The displacement check failed because its mux select sits by the ingress,
west of u_key0, and drives chain1's address 80 um away, and legalization left
its inverter with 222 ps of slew. The placement stage also gives the SRAMs no
clock arrival. After the clock tree and the repair that follows it, and again
at global route, the class met with room (over +60 ps in run record fast-2,
and +56.8 ps on the final layout's extracted parasitics in fast-4). The
routed layout met setup by +62.6 ps in sign-off with the flow unchanged, so
no class needed a macro move, useful skew, a change of the clock tree or a
change of the RTL. The RTL of the grade
is rtl/ as it ships, and no patch under eco/ exists for it. The cycle counts
are the base's: an exact probe in 5 cycles, one insert or exact probe every
2 cycles, and a wildcard probe in 70.

The routed layout met hold at FF by 3.8 ps only (run record fast-2). With
hold repaired to 15 ps instead of 10 ps before detailed routing, the worst
path, ``scan_in[7]`` into the head of chain 7, still read +4.0 ps once
extracted (fast-3), so a higher margin did not help. The grade therefore ends
with an ECO round on the finished layout, which repairs hold again on the
extracted parasitics with the base's 10 ps margin. It added 1,249 hold
buffers (0.6% of cell area), and hold at FF reads +12.7 ps in sign-off,
against the base's +7.7 ps. Release 1.4 traced that gap and recovered most of
the grade's hold buffers (section Recovery of the grade below).

Recovery of the grade
~~~~~~~~~~~~~~~~~~~~~

Release 1.3's grade (fast-4) carried 4,310 hold buffers, 15% of its 29,571
cells. Release 1.4 keeps the RTL, the constraints, outline, pins, macros and
the eight chains' ports and lengths, and lays the grade out again with the
settings of ``flow/umq_filter/fast.tcl`` that the 1.06 GHz layouts leave off.

The census of fast-4 (run record recover-1, ``make fast-census``) sorts the
buffers by the endpoint they repair. Slack is at FF on the extracted wires,
without the repair's extra 16 ps at the SRAM clock pins.

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Endpoints
     - Mean slack without buffers (ps)
     - Cause
   * - Scan input between chain neighbours
     - 3,482
     - 2,578
     - +7.4
     - neighbours on different clock leaves lose the reconvergence credit
       below the branch point, and the repair pads ends that meet the margin
   * - Ports, mostly scan_in into a chain head
     - 345
     - 161
     - -5.6
     - the input delays' reference clock; long head wires read slow on global
       routes (below)
   * - SRAM write data, address and enables
     - 409
     - 323
     - +22.6
     - the repair's extra 16 ps at the SRAM clock pins; the 50 ps requirement
       itself is covered by 104 ps of clock to output and logic
   * - Functional, register to register
     - 74
     - 61
     - +21.8
     - padding of ends that meet the margin

So the scan inputs dominate, not the SRAM pins that section Hold buffers
expected to take two or three buffers each. Of the three figures the repair
works to at an SRAM pin, the 16 ps of clock wire pricing decides; the 50 ps
requirement and the 10 ps margin are met by the logic in front of most pins.

The 1,249 buffers of the eco round have two causes. The repair before
detailed routing priced the wires from the kit's layer values, which read
the long chain-head wires (``scan_in[7]`` to its first register: 13.2 fF
against 7.7 fF extracted) up to 13 ps slow at FF, so those ends passed there
and failed the margin once extracted. And the repair pads ends that meet the
margin narrowly, which turned 8 ends under the margin into 1,249 buffers.

The fixes, each at its cause:

.. list-table::
   :header-rows: 1

   * - Fix
     - Class
     - Expected
     - Cost elsewhere
   * - Estimates from the extraction rules (``estimate_rules``)
     - ports, and every estimate
     - the eco round finds the ends that the extraction fails before
       routing
     - none seen; the flow's setup estimates move by a few ps
   * - Hold repair of missed ends only (``hold_missed_only``)
     - all
     - about half of the buffers; 11 instead of 1,030 in one eco round on
       fast-4
     - hold ends nearer the margin, so the eco round's margin is 13 ps
   * - Chains stitched again by clock leaf after the tree
       (``scan_leaf_order``)
     - scan inputs
     - leaf changes along the chains from 3,448 to 363, and ends under the
       margin at the tree stage's repair from 2,011 to 198 (recover-2 against
       recover-4)
     - chain lengths and ports stay, the order is new; the scan wiring
       between neighbours is 18% shorter in all, the western chains longer
   * - Series runs of two or three hold buffers merged into one HB2xp67 or
       HB3xp67 (``hold_run_cells``)
     - what runs are left
     - a few tens of cells
     - none where setup keeps its margin and no slew limit breaks
   * - Vt moves after the repair on global routes (``vt_move_margin``)
     - leakage
     - cell leakage down by about a third
     - setup slack spent down to about +33 ps at SS in sign-off

A further lead of the SRAM clocks was not used. Skew over every ``core_clk``
sink, macros included, is held to 57 ps (80 ps less the 23 ps seen to move
between layouts), and the census showed no SRAM class that would need it.
The Vt moves spend setup slack only down to the grade's target of +25 ps at
SS plus about 10 ps for the change from global routes to extraction, which
is why result_ready, the tightest port path, reads +33.4 ps in release 1.4
against +52.0 ps in release 1.3.

The recovered grade (run record recover-4) has 307 hold cells (192 from the
tree stage, 83 from routing, 32 from the eco round; 38 of them HB2xp67 or
HB3xp67) in 25,468 cells, against 4,310 in 29,571. Of the 307, 162 are on
port paths, 48 on scan inputs and 97 at SRAM pins. In sign-off, setup is
+33.4 ps at SS, hold +12.1 ps at FF and +37.2 ps at SS, leakage 1.53 mW and
the workload power 60.5 mW, of which 8.1 mW is logic (fast-4: 8.6 mW).

Vt mix and leakage
~~~~~~~~~~~~~~~~~~

Synthesis maps the flops to LVT and mixes LVT, RVT and SLVT logic by slack,
and the flow's repairs may swap any cell but a spare to SLVT. At 833 ps
synthesis gave 3.9% SLVT cells against 2.9% at 943 ps, and the finished grade
has 3.3% (981 of 29,571 cells) against the base's 2.3%. Of those 981, 258
are clock buffers below the clock gates (222 in the base), one is the output
flop of the core reset synchronizer (SLVT in the base too) and one is a hold
buffer. The rest are logic and repair buffers on setup paths. SLVT leaks several
times as much as RVT, so the grade's leakage at SS was 1.66 mW against the
base's 1.60 mW (+3.4%) in release 1.3, and the cap of 35% is far from
binding. The macros account for 1.29 mW of it. In release 1.4 the Vt moves
after the repair take SLVT to 2.0% (497 cells) and move most flops to RVT,
and the leakage at SS is 1.53 mW.

Area and power
~~~~~~~~~~~~~~

The outline is the base's, so utilization is held to the base's derivation:
50% of the placed scan netlist at 1.6:1, a point either way
(``check-utilization``). Synthesis at 833 ps adds 0.9% of cells and the
placed grade fills 50.0%. After the tree, repair and the hold ECO the routed
utilization was 51.8% in release 1.3 and is 50.7% in release 1.4 (base
51.4%). The workload power is 60.5 mW at SS (61.0 mW in release 1.3) against
the base's 53.5 mW: the macros' estimates rise from 46.0 to 52.4 mW with the
clock, and the cells' part rises with it. Static IR drop is 0.75% (4.7 mV) in
release 1.4 and was 1.16% in release 1.3, against the limit of 2%.


Derivative with one log macro
-----------------------------

The derivative umq_filter_single_log keeps the log's 512 records in one
fakeram7_256x256 in place of u_log0 and u_log1, so the block has nine macros.
It drops into the base's place: the outline, every pin shape, the ports, the
function, the register map and ID, the modes, clocks, port
budgets and cycle counts are the base's, at 1.06 GHz, and its ports behave as
the base's cycle for cycle. The level and the top module are both
``umq_filter_single_log``, so that its GDS top cell, LEF macro, Liberty cell
and netlist modules can sit in one chip library beside the base's. The base,
the narrower revision and the 1.2 GHz grade are not changed by it. Its
sign-off limits are the base's, with the 256x256 priced at 4.0 mW because each
of its accesses moves twice the bits of a 256x128.

Memory
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 24 28

   * - Instance
     - Macro
     - Wrapper
     - Contents
     - Addressing
   * - u_log
     - fakeram7_256x256
     - umq_sram_256x256
     - log records, two a row
     - row s[8:1], slot s[0] in bits 128 s[0] + 127 to 128 s[0]

Every other macro, instance name and address map is the base's. The macro is
33.25 by 84.0 um (2,793 um2 by its LEF against 2,809 um2 for the two 256x128,
and 2,751.9 um2 by its Liberty area, as the two together). Its 523 signal pins
lie on its west edge on M4 at a 0.144 um pitch: ``rd_out`` in the lowest
36.8 um, ``wd_in`` from 39.7 to 76.5 um, and address, enables and clock at the
top. The kit's simulation model ORs each write into the old word, which breaks
the log once the ring wraps (row 0 written as {A1, A0} and later as {B1, B0}
would read B0 OR A0), so the simulator uses our own model
``sim/macros/fakeram7_256x256.v``: a plain write, read data held while idle,
and unknown data on an unknown enable or address.

Pairing and bypass
~~~~~~~~~~~~~~~~~~

The core keeps its two log ports, port 0 for even slots and port 1 for odd
ones, each with its own ce, we, row address, write data and read data. The
adapter ``umq_log_pair`` joins them to the one macro. The macro has no write
mask, so writing one record alone would overwrite the other half of its row.
The log is filled in slot order, so the two slots of a row are written by two
consecutive accepted headers, the even slot first. The adapter holds the even
record, with its row, in a 128-bit pair register, and writes the row when the
odd record comes, with both halves new. This halves the log's writes.

Both old halves are dead when the row is written. Say the even slot has stamp
T. Header T + 1 is accepted only while T + 1 - H < 512, so H > T - 511, and the
previous lap's records of that row, stamps T - 512 and T - 511, are both older
than H. Before the odd header comes the old odd half (stamp T - 511) can still
be live, exactly when T - H = 511. That is why the even record must never be
written alone: at a span of 511 with an even tail, a row write of {old odd
half, new even record} would need the old odd half read first, and writing
the even record with any other upper half would lose a live header.

A read of the even slot that the pair register holds (valid, same row) is
served from the register. The hit is registered at the read's edge, in eight
copies that each drive 16 of the 128 selects, so the select settles long
before the macro's read data. A read of the odd slot of the held row reads the
macro, which still holds the previous lap's odd record, correctly, since the
row has not been written. After the odd write the register's valid bit
clears, and its record and row stay, so that a repeated odd write (a replay)
writes the same row again. A core reset empties the register with the log;
the first write after a reset goes to slot 0 and loads it again, and no log
read comes before it, so the reset changes no output.

.. list-table:: Adapter, by core access
   :header-rows: 1
   :widths: 30 70

   * - Core access
     - Adapter
   * - port 0 write (even slot)
     - record and row into the pair register, no macro access
   * - port 1 write (odd slot)
     - macro write of row addr[1] with {odd record, pair record}
   * - port 0 read (even slot)
     - macro read of row addr[0]; bypass hit registered
   * - port 1 read (odd slot)
     - macro read of row addr[1]
   * - read data
     - port 1 gets bits 255:128 directly, port 0 gets bits 127:0 or the pair
       record, by the registered hit

Access rule
~~~~~~~~~~~

The base's core never presents two log accesses in one cycle, and the
adapter relies on that rule. In the index pipeline an insert writes its record
at edge 2 of its operation and an exact probe reads at edge 3, and operations
are accepted every second edge, so reads and writes fall on opposite edges. No
log write happens while a scan runs, because issue is held from the scan's
start until its pop has entered issue, and the pop touches no log port. The
scan's confirm read (edge 68 of a wildcard probe, and either parity after a
false-hit resume) therefore meets no write. The adapter is steered by the
ports' ce and we alone, never by edge parity, and it asserts in every
simulation that the two ports are never enabled together and that an odd
write finds the even record of its own row in the register. No stall is added,
so the cycle counts are the base's.

Read-path budget
~~~~~~~~~~~~~~~~

The base's worst setup path runs from the log's read data through the
confirm's key compare into the result queue, at +88.2 ps at SS in eco-1. The
macro's upper half goes straight to the core's port 1 and its lower half to
port 0 through the one bypass select, so the core's own select by slot bit 0
stays the half select, and the pair register is the only thing added to the
read path. One AO22 at SS is about 59 ps, 62 ps with OCV, so the bypassed half
was planned to keep about +26 ps. In the layout synthesis merges the bypass
and the half select into one AO222 per bit, and the bypass hit, registered
early, is off the critical input. The worst path of the derivative starts at
the pair register instead: its outputs also feed the macro's write data,
whose 50 ps hold took three hold buffers at the register, and the path runs
from there through the AO222, the key compare and the result queue's select
at +61.1 ps in sign-off's reading of the second layout of run single-1. In
the signed-off layout the worst path is a table address (+57.1 ps), and the
pair register's paths keep +53.2 ps in the flow's reading. The macro's own read data
keep +63.2 ps in the flow's reading of the signed-off layout, against
+100.8 ps on the base. SLVT on the 128 selects is held in reserve and
was not needed.

Log column
~~~~~~~~~~

The log column (x 171.7 to 217.8 um of the core) holds one 33.25 um macro
where it held two 16.72 um macros and a 12.7 um channel. The orientation
follows the data flow. Write data come from the ingress in the west, and read
data go to the result queue and the result pins on the east edge below the
log. The macro therefore stands in the north, flush with the east edge, as
drawn (R0) with its pins to the west, at x 184.6 to 217.8 and y 51.8 to
135.8 um of the core. Its read data pins, the lowest 36.8 um of the edge, end
just above the result queue. The 13 um west of the macro (x 171.7 to
184.6 um) is free for the write data and the adapter, and the result queue
keeps the base's band below the macro (y 0 to 49.8 um), with the result pins
on the east edge below the macro's keep-out.

The halo is the base's 2 um keep-out all round, which keeps rows and cells off
the macro and, because the macro's north edge sits within 2.16 um of the
core's edge, leaves no row there. The 523 pins at a 0.144 um pitch take every
third M4 track (48 nm pitch) of the edge, so the wires leave on M4 and turn
onto M3 and M5 in the 13 um band west of the macro. The global routes ended
without overflow, with the tightest area in table 1, and the route guides
along the edge fill M4 and M5 at their worst rows (run single-1). The macro's supply bars lie on M4 across its width,
as on the other fakerams, and the SRAM grid lays M5 straps over them at a
2.7 um pitch, tied up to the core's M6 straps. The clock tree treats the
macro as it treated u_log0: its clock pin hangs on the register tree of the
log column's tap, and the clock checks count it among the ``core_clk`` sinks.

Every other column is the base's. The macros stand where the base's stand but
for the log, so the spare-cell lattice, the clock trunk and the taps keep
their places, and the column taps split at the macros' west edges as in the
base, with the log column's split at u_log's west edge.

Layout settings
~~~~~~~~~~~~~~~

The derivative runs the base's stages from its own settings
(``flow/umq_filter_single_log/setup.tcl``), which start from the base's and
add the following, each for a cause seen in its first layout.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Setting
     - Cause
   * - port buffers kept
     - The timing-driven placement left nine header inputs on inverters of
       their own, which the port buffering took for buffers, and a later
       repair removed four port buffers, so sign-off found 13 ports without
       one. Each signal port now gets a buffer after the first repair and
       keeps it.
   * - estimates from the extraction rules
     - Hold at SS fell from 10.0 ps on the routed estimate to 5.1 ps once
       extracted, as on the 1.2 GHz grade.
   * - chains by clock leaf
     - Chain neighbours on different clock leaves take hold buffers.
   * - hold repair of missed ends only
     - The ECO round padded 1,268 ends to the 10 ps margin where four missed
       it.
   * - spare reach over the rows
     - The tree and the hold repair put cells into the rows west of the log
       macro's top, which placement had left nearly empty, 32 to 42 um from
       the nearest spare cluster. Points along every tenth row, 5 um apart,
       are held within the 30 um reach as well as the placed cells, which
       takes 35 clusters where the base's rule alone took 30.

With them the hold buffers fell from at least 4,374 to 1,085 (the base has
3,254) and the routed cells from 31,268 to 26,746 (run single-1). The levers
of the 1.2 GHz grade that are not listed (hold runs merged into hold cells,
Vt moves) were not needed and stay off.

Derivative in a tall outline
----------------------------

The derivative umq_filter_tall is the base's shipped RTL laid out for a slot
that is taller than it is wide. Its outline is 1:1.6 (width to height) with
the base's core area, so the die stays within the base's 31,200 um2. Ports,
function, interface, register map and ID, modes, clocks, port
budgets, uncertainty, skew and insertion-delay targets, cycle counts and the
ten macros are the base's, at 1.06 GHz. Every pin keeps its edge and its
order along that edge. Cells, macro places, pin coordinates, power grid,
clock tree and wires are its own. The base, the narrower revision, the
1.2 GHz grade and the derivative with one log macro are not changed by it.

Thin top
~~~~~~~~

The level and its top module are both ``umq_filter_tall``, so that its GDS
top cell, LEF macro, Liberty cell and netlist top module can sit in one chip
library beside the base's and the single-log derivative's. The top
(``rtl/umq_filter_tall.sv``) instantiates ``umq_filter`` as ``u_filter`` with
every port connected, and no other RTL file changes, so synthesis gives the
base's cells (21,207) one level down. Every instance then carries the prefix
``u_filter.`` in the flat netlist. The derivative's settings name it
(``instance_prefix``), and its log macros, clock columns, floorplan rules,
path classes and the crossings of its sign-off configuration take it, while
the base's settings stay as they are.

Outline
~~~~~~~

The base's core area, 29,666 um2 from the frozen RTL's placed scan netlist
(14,833 um2) at 50%, gives a height of the square root of 29,666 x 1.6,
217.87 um, and a width of 136.17 um. Both round down to whole rows (0.27 um)
and sites (0.054 um), as the base's do, to 806 rows and 2,521 sites.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - core
     - 136.134 x 217.620 um, 29,625.5 um2
   * - die, 2.16 um margin on every side
     - 140.454 x 221.940 um, 31,172.4 um2
   * - one more row
     - die 222.210 um high, 31,210.3 um2, over the 31,200 um2 goal

Floorplan
~~~~~~~~~

The data flow still runs west to east, from the header and probe pins to the
result pins, but across the short side. Two 84 um macros fit one above the
other in the 217.6 um height, so the ten macros stand in a north row and a
south row, and a logic band across the middle carries the data flow east.
Every macro faces the band with its read data. The fakeram pins lie on the
west edge with read data lowest and address and clock highest, so the north
macros stand as drawn (R0) or mirrored about the y axis (MY), and the south
macros are mirrored about the x axis as well (MX, R180).

The columns follow from the macro widths, the 12 um channel between a key
macro and its chain macro, and the 2 um keep-outs. The script
(``flow/umq_filter_tall/floorplan.tcl``) finds each macro by its master and
wrapper and derives every edge from those sizes.

.. list-table:: Macros, in core coordinates
   :header-rows: 1

   * - Instance
     - Orientation
     - x (um)
     - y (um)
   * - u_key0, u_key1
     - MY, R180
     - 26.03 to 42.75
     - 131.76 to 215.76, 1.08 to 85.08
   * - u_chain0, u_chain1
     - R0, MX
     - 54.76 to 71.48
     - 129.60 to 171.60, 46.44 to 88.44
   * - u_link0, u_link1
     - R0, MX
     - 54.76 to 63.12
     - 174.96 to 216.96, 1.08 to 43.08
   * - u_sum0, u_sum1
     - MY, R180
     - 73.44 to 106.69
     - 170.64 to 217.44, 1.08 to 47.88
   * - u_log0, u_log1
     - R0, MX
     - 119.39 to 136.11
     - 131.76 to 215.76, 1.08 to 85.08

The west column (x 0 to 24 um) holds the request registers, the arbiter, the
hash and the stash, next to the header and probe pins, and the register
slave, the crossings and the reset synchronizers in the south-west. The
tables take 49.4 um (2 + 16.72 + 12 + 16.72 + 2). Each chain macro stands
nearer the band than its link macro, so the chain's read data are nearest
the band. The summary macros stand at the north and south edges, and their
lane logic takes the rows between each and the band. The log macros stand
flush with the east edge. Between the summary and log macros' keep-outs
8.7 um remain, a row piece under 14 um that the tap step drops, so that gap
is a wire channel, with the summary's pins on its west side and the log's on
its east side.

Macros go on the site grid in x and on a grid of 8 rows (2.16 um) in y,
where their pins meet the M4 tracks. A macro mirrored about the x axis has
its pins 0.024 um off the tracks on that grid, so the south macros take the
grid moved up by half a step, which is why they stand at 1.08 um and not at
the core's edge. The band runs between the keep-outs of the log macros, at
y 87.08 to 129.76 um of the core, 42.68 um high. The base carried the same
flows 218 um along a band of about 45 um. Here they travel 136 um. Over the
macros only M5 to M7 are free, and M6 is the only horizontal signal layer
there, so the band's congestion was read first at global route.

Pins
~~~~

West and east pins are on M4 and south pins on M5, on whole tracks, in the
base's order along each edge.

.. list-table:: Pins, in die coordinates
   :header-rows: 1

   * - Edge
     - Pins
     - Pitch
     - Span
   * - west, from north to south
     - 212 headers and probes
     - 0.720 um (15 tracks)
     - y 186.54 to 34.62 um, centred on the band
   * - east, from south to north
     - 162 results
     - 0.240 um (5 tracks)
     - y 91.26 to 129.90 um, between the log macros
   * - south, from west to east
     - 107 register slave, resets, clocks and scan
     - 0.480 um (10 tracks)
     - x 2.65 to 53.53 um, core_clk at the corner

The header and probe pins are centred on the band, where the request
registers and the stash meet the data flow. The result pins stand between
the log macros' keep-outs less 1 um at each end, 40.68 um. The base's
0.288 um would need 46.37 um, so the pitch is the largest whole number of
tracks that fits, 0.240 um (38.64 um in all), centred in that space. The
south pins keep to the west part of the edge next to the register slave, and
where they lie in front of u_key1 they leave on M5 over it.

Clock
~~~~~

The ``core_clk`` pin stays at the south-west corner. The tree is the base's
by construction: a root buffer at the pin, a feed to a driver in the middle
of a horizontal trunk, and a tap for each column (west logic, tables,
summary, log), split at the west edges of u_key0, u_sum0 and u_log0. The
trunk runs along the band at y 110.0 um of the die, on M6 and M7. Each
macro's clock pin hangs on its column's tap, and the targets are measured
over every ``core_clk`` sink, macros included. The farthest sink, u_log0's
clock pin at the top of its pin edge, is about 118 um east and 215 um north
of the pin.

Power and IR drop
~~~~~~~~~~~~~~~~~

The grid is the base's by layer, width and pitch, with M5 straps over every
macro's M4 supply bars and the M7 and M8 straps as the block's supply pins.
The M8 straps now run across the short side, 20 a net of 140 um. The
macro power estimates and the 2% per rail are the base's. ``make
tall-ir-near-rows`` reads the drop within 5 um of each macro of the north
and south rows from sign-off's voltage maps (run release-1.7: at most 0.51%
on either rail, beside u_log0 and u_link1, which is the die's worst).

Layout settings
~~~~~~~~~~~~~~~

The derivative runs the base's stages from its own settings
(``flow/umq_filter_tall/setup.tcl``), which start from the base's. Besides
the outline, floorplan, pins and clock columns above, it changes two
settings and adds one step, each for a cause seen in an earlier layout (run
tall-1).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Setting
     - Cause
   * - five fabric spare clusters
     - The fabric registers spread 62 um up the west column (the base's
       spread 31 um along the south edge), and four equal shares of them
       left one register out of the 30 um reach. The shares are also
       cut along the longer side of the registers' spread, which is the
       base's x.
   * - hold repair of missed ends only
     - Of the first layout's 4,699 hold buffers, 3,825 sat on scan inputs,
       and the tree, route and ECO repairs padded ends that already met the
       10 ps margin (the ECO round alone added 1,260).
   * - slew repair in the ECO round
     - In the second layout a hold buffer of the route stage drove one write
       data bit into both log macros, from the band to the north and the
       south row, at 369 ps slew at SS in sign-off's extraction against the
       320 ps limit. The ECO round repairs every driver over 80% of its slew
       limit on the extracted wires.

The other levers of the earlier layouts (kept port buffers, estimates from
the extraction rules, chains by clock leaf, spare reach over the rows) were
not taken, since the first layout showed none of their faults: sign-off's
electrical check found every port buffered, the routed and extracted hold
differed by 1.1 ps, and every cell was within reach of a spare cluster.
