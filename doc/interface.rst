Interface of umq_filter
=======================

umq_filter holds message headers that reach the NIC before their receive is
posted. A header is appended to an arrival-ordered log of 512 entries and
indexed by its 64-bit match key. A posted receive arrives as a probe and takes
the oldest live header that it matches, and the block answers every probe with
one result. This document gives everything that can be seen at the ports and
registers. The internal organization is in the specification.

The derivative umq_filter_single_log, which keeps the log in one memory macro,
behaves as umq_filter at every port and register, cycle for cycle: the same
ports, port budgets, register map, ID value, modes and cycle counts. The
derivative in a tall outline, umq_filter_tall, is the base's RTL under a thin
top of its own name, so every port and register behaves as the base's, cycle
for cycle. Only the top module's name and the pin coordinates differ.
Everything below holds for all three.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - core clock, 1.06 GHz (943 ps)
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - hdr_valid, hdr_ready
     - in, out
     - 1
     - core_clk
     - header handshake
   * - hdr_data
     - in
     - 128
     - core_clk
     - header
   * - probe_valid, probe_ready
     - in, out
     - 1
     - core_clk
     - probe handshake
   * - probe_data
     - in
     - 80
     - core_clk
     - probe
   * - result_valid, result_ready
     - out, in
     - 1
     - core_clk
     - result handshake
   * - result_data
     - out
     - 160
     - core_clk
     - result
   * - fab_clk
     - in
     - 1
     -
     - fabric clock, 500 MHz, asynchronous to core_clk
   * - fab_rst_n
     - in
     - 1
     - fab_clk
     - AHB-Lite HRESETn, active low, released synchronously
   * - hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0], hwdata[31:0], hready
     - in
     -
     - fab_clk
     - AHB-Lite slave inputs
   * - hrdata[31:0], hreadyout, hresp
     - out
     -
     - fab_clk
     - AHB-Lite slave outputs
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, low in functional operation
   * - scan_in[7:0], scan_out[7:0]
     - in, out
     - 8
     -
     - scan chains, connected when scan is inserted

All core ports are sampled on the rising edge of core_clk and use the usual
valid/ready rule. A transfer happens in a cycle where both valid and ready are
high. The sender must hold valid and its data stable until the transfer.
Ready never depends on valid in the same cycle, and ``hdr_ready`` and
``probe_ready`` are never high in the same cycle. ``result_data`` is all zero
while ``result_valid`` is low.

Field layouts
-------------

Header (``hdr_data``). The header is stored unchanged and returned as the
record of a result.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - context
   * - 31:12
     - source
   * - 63:32
     - tag
   * - 127:64
     - payload

The match key of a header is bits 63:0, that is ``{tag, source, context}``.

Probe (``probe_data``).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - context
     - must equal the header's context
   * - 31:12
     - source
     - must equal the header's source, unless any_source is set
   * - 63:32
     - tag
     - must equal the header's tag, unless any_tag is set
   * - 64
     - any_source
     - source is a wildcard
   * - 65
     - any_tag
     - tag is a wildcard
   * - 79:66
     - receive_id
     - returned in the result

A probe with both any_source and any_tag set and a tag field of 0xFFFFFFFF is
an oldest-entry probe. It ignores the context as well and takes the oldest live
header of the log. The NIC uses it to move the oldest header to software when
the log span is full (see Admission). With any other tag value the tag field
of a probe with any_tag set is ignored.

A probe with neither wildcard bit set is an exact probe. Every other probe is
a wildcard probe.

Result (``result_data``).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:0
     - record
     - the matched header as received, zero on a miss
   * - 141:128
     - receive_id
     - the probe's receive_id
   * - 142
     - hit
     - a header was matched and removed
   * - 152:143
     - stamp
     - arrival stamp of the matched header, zero on a miss
   * - 154:153
     - method
     - how the probe was resolved (below)
   * - 159:155
     - false_hits
     - summary candidates rejected by the confirm, saturating at 31

.. list-table::
   :header-rows: 1

   * - method
     - Meaning
   * - 0
     - exact probe resolved in the index tables, hit or miss
   * - 1
     - exact probe that hit a key held in the stash
   * - 2
     - wildcard or oldest-entry probe, resolved by the scan
   * - 3
     - exact probe that missed the index while the overflow flag was set,
       resolved by the scan

The stamp is a 10-bit arrival count. The first header after a core reset gets
stamp 0, and every accepted header gets the previous stamp plus one, modulo
1024. Bits 8:0 of the stamp are the header's log slot.

false_hits counts the live headers, older than the result's header (all of them
on a miss), that agree with the probe on context, on tag unless any_tag is set,
and on the source hash, but differ from it in source. It is zero for methods 0
and 1, and for probes with any_source set. The source hash is
``source[9:0] ^ source[19:10]``.

Matching and order
------------------

Requests are served in acceptance order. A header and a probe are never
accepted in the same cycle, so the order is the order of the transfer cycles.
When both ports offer a request, the block accepts them alternately; which of
the two goes first is free. A probe sees exactly the headers accepted before it
and not yet removed, and takes the oldest of them that it matches, by
acceptance order. A header matches a probe when the contexts are equal (always
true for an oldest-entry probe), the tags are equal or any_tag is set, and the
sources are equal or any_source is set. The matched header is removed, and no
later probe can take it. A probe that matches nothing returns a miss and
changes nothing.

Results leave in probe acceptance order, one result for each probe. The block
reserves a result entry when it accepts a probe, and holds ``probe_ready`` low
while four results are reserved and not yet transferred. Headers are still
accepted while ``result_ready`` is low.

Admission
---------

The log is a ring of 512 slots filled in arrival order. A header is accepted
only while the span from the oldest live header to the next free slot is
below 512 slots. The span counts every header accepted after the oldest live
one, live or removed. So one header that is never matched holds
``hdr_ready`` low after 511 later arrivals, however many of those were
removed. STATUS shows this as span full, apart from the occupancy. The
oldest slot advances past removed slots one a cycle, so ``hdr_ready`` and
span_full can follow a removal up to 8 cycles late, counted from the edge
that transfers the result of the probe that removed the oldest live header.
A request accepted in those cycles is served first. The NIC clears the
condition with an oldest-entry probe, which returns the oldest header as its
record.

Index, stash and overflow
-------------------------

The index is visible through the result's method field and STATUS, and the
directed tests force its corner cases by choosing keys and seeds. It is
therefore specified here exactly.

Each of the two tables has 256 rows of two slots. A key's row in table t is
``row_t(key, seed_t)``:

- ``x = key ^ {seed_t, seed_t}`` (64 bits)
- ``y[i] = x[i] ^ (~x[(i+1) mod 64] & x[(i+2) mod 64])`` for i = 0 to 63
- ``row_0[j] = XOR over k = 0..7 of y[8k + j]``
- ``row_1[j] = XOR over k = 0..7 of y[8k + ((j + k) mod 8)]``

Every key in the index occupies one slot of its row in table 0 or table 1, or
one entry of the stash, and owns the chain of its live headers. The stash has
STASH_DEPTH entries, a parameter of 8 to 24 with a default of 24.

A header whose key is in the index joins that key's chain. A header with a new
key, while the overflow flag is clear, takes the first free slot in the order
table 0 slot 0, table 0 slot 1, table 1 slot 0, table 1 slot 1 of its rows. If
all four are taken, the key displaces another:

1. The moving key is the new key, and the kick count is 0.
2. The moving key evicts the key in slot ``kick[1]`` of its row in the table
   where it lands (table 0 for the new key, else the other table of the one it
   was evicted from), and takes that slot. The kick count increases by one.
3. The evicted key becomes the moving key. If its row in its other table has a
   free slot (slot 0 first), it takes it and displacement ends.
4. Otherwise, while the kick count is below 16, go to step 2.
5. After 16 kicks the moving key goes to the lowest free stash entry. If the
   stash is full, the key leaves the index and the overflow flag is set.

Both readys are low during displacement. While the overflow flag is set, a
header whose key is not in the index is not indexed, and an exact probe that
misses the index is resolved by the scan (method 3). The flag clears when the
log holds no live header. A key leaves its slot or stash entry when its last
header is removed. Stash keys stay in the stash until then.

Latency and throughput
----------------------

Cycles are counted from the edge that accepts a probe to the edge that
transfers its result, with ``result_ready`` high.

.. list-table::
   :header-rows: 1

   * - Case
     - Bound
   * - exact probe resolved in the index or stash (method 0 or 1), no
       displacement or scan running
     - 6 cycles
   * - exact probe behind an insert that displaces
     - 42 cycles
   * - wildcard or oldest-entry probe, accepted into an idle pipeline, that
       misses or whose first candidate confirms
     - 72 cycles
   * - exact probe resolved by the scan (method 3), otherwise as above
     - 75 cycles
   * - each rejected candidate (false_hits) adds at most
     - 72 cycles

The bounds also hold for a probe accepted behind other requests. Right behind
an insert that displaces, a probe may take 36 cycles more.

With both ports offered in every cycle, the overflow flag clear, no
displacement and ``result_ready`` high, one header or exact probe is accepted
every two cycles. Both readys are low from the acceptance of a wildcard or
oldest-entry probe until its result is queued and its header removed. While
the overflow flag is set, both readys are also low behind every exact probe
until its result is queued, so that a probe that goes to the scan has no
later request in flight.

Registers
---------

The AHB-Lite slave decodes ``haddr[11:0]``. Every access is a 32-bit word
(``hsize`` = 2) at an aligned address.

Revision B, a late change made on every configuration, adds the read-only
register HIGHWATER at 0x014 and raises ID to 0x00001802. A part without
revision B, as release 1.7 ships it, has no HIGHWATER and reads ID
0x00001801, and an access to 0x014 gets ERROR there as at any other address
outside the table. Everything else in this section holds for both.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - SEED0
     - RW
     - 0x5A17C3E1
     - hash seed of table 0
   * - 0x004
     - SEED1
     - RW
     - 0x1F0D8B72
     - hash seed of table 1
   * - 0x008
     - CONTROL
     - RW
     -
     - bit 0 APPLY on a write, reads zero
   * - 0x00C
     - STATUS
     - R
     - 0x00080000 after power-up with both resets asserted
     - fields below
   * - 0x010
     - ID
     - R
     - 0x00001802
     - fields below (0x00001801 without revision B)
   * - 0x014
     - HIGHWATER
     - R
     - 0x00000000
     - fields below, from revision B on

.. list-table:: STATUS
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - occupancy
     - live headers in the log, 0 to 512
   * - 10
     - span_full
     - no header can be accepted until the oldest live header is removed
   * - 15:11
     - stash
     - stash entries in use
   * - 16
     - overflow
     - the overflow flag
   * - 17
     - apply_pending
     - an APPLY has been written and its outcome has not yet returned
   * - 18
     - apply_refused
     - the last APPLY was refused or lost to a core reset
   * - 19
     - core_reset
     - the core is in reset, as seen from the fabric clock. A fabric reset
       does not set it.
   * - 31:20
     - zero
     -

The fields 9:0 to 16 are copied from the core continuously. A STATUS value is
a consistent snapshot of the core at one core cycle, and that cycle ends at
most 17 fabric cycles (34 ns) before the end of the read's data phase. The
bound adds up one refresh of the copy, whose four synchronizer crossings take
at most three cycles of the receiving clock and one more to answer each (8
core and 8 fabric cycles, under 12 fabric cycles), the crossing from the
snapshot to its copy (4 fabric cycles) and the data phase. The fields read
zero while core_reset is set, and for the few cycles after a fabric reset
until the first copy arrives.

.. list-table:: ID
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - revision
     - revision of the register map, 1 from metal revision 1 (which added
       ID) and 2 from revision B
   * - 12:8
     - stash_depth
     - STASH_DEPTH, 24 by default
   * - 31:13
     - zero
     -

The revision field counts the RTL's revisions of the register map, not the
layouts. The 1.2 GHz grade is a layout of its own of the same RTL and reads
ID as the base does, although it never had a metal change. Software that
must tell the grades apart reads the chip's own identification, which names
the grade that the chip was built with. The same holds for the derivative
with one log macro (umq_filter_single_log) and the derivative in a tall
outline (umq_filter_tall).

.. list-table:: HIGHWATER
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - occupancy
     - the most live headers in the log at once, 0 to 512
   * - 10
     - zero
     -
   * - 15:11
     - stash
     - the most stash entries in use at once
   * - 16
     - overflow
     - the overflow flag has been set
   * - 31:17
     - zero
     -

Each field covers the time since the marks were last cleared. The marks are
kept in the core and follow its registered STATUS fields in every core
cycle. The copy in the fabric carries the STATUS fields of one core cycle
together with marks that include those fields, so within one copy
HIGHWATER is never below STATUS, field by field (occupancy, stash and
overflow). A mark never falls until it is cleared, so
no copy holds lower marks than an earlier one unless a clear was made
between the two. For example, after a burst that filled the log to 500
headers, used 24 stash entries and set the overflow flag, HIGHWATER reads
0x0001C1F4 until the marks are cleared, however far the log has drained
since.

A core reset clears the marks, and so does an APPLY that the core takes. A
refused APPLY leaves them, and so does a fabric reset alone. An APPLY that a
fabric reset abandons clears them if the core took it. When a clear and an
update fall in one cycle the clear wins. The result is the same either way,
because the core takes an APPLY only with the log and the stash empty and
issue held, and the overflow flag is clear whenever the occupancy is zero.

The APPLY handshake is unchanged. Its outcome crosses to the fabric apart
from the copy of the marks, so for up to one refresh of the copy after
apply_pending clears with the APPLY taken, HIGHWATER can still read the
marks from before the clear. A HIGHWATER value is as old as the STATUS core
fields, so a HIGHWATER read whose data phase ends 17 fabric cycles (34 ns)
or more after the edge at which apply_pending clears reads the marks counted
from the clear.

HIGHWATER reads zero while core_reset is set, and for the few cycles after
a fabric reset until the first copy arrives, as the core fields of STATUS
do. After a core reset the marks start again from zero. After a fabric
reset alone the core keeps its marks, and HIGHWATER shows them again from
the first copy.

A CONTROL read gets OKAY and zero in every state, also while an APPLY is
pending or the core is in reset, and changes nothing.

Responses. The slave answers every transfer (``hsel``, ``hready`` and
``htrans`` NONSEQ or SEQ) in the next cycle with OKAY and no wait state, or
with a two-cycle ERROR: ``hreadyout`` low and ``hresp`` high, then both high.
IDLE and BUSY transfers get OKAY and change nothing. ERROR is given to:

- an access whose ``hsize`` is not 2, or whose address is unaligned or not in
  the table (0x018 included),
- a write of STATUS, ID or HIGHWATER,
- a CONTROL write while the core is in reset or an APPLY is pending,
- a SEED0 or SEED1 write while an APPLY is pending.

A transfer that gets ERROR changes nothing. Read data is driven in the data
phase and reflects every write whose data phase has ended, so a write
followed at once by a read of the same register returns the new value.
``hrdata`` is zero outside the data phase of a read that gets OKAY.

APPLY. A CONTROL write with bit 0 set sets apply_pending, clears
apply_refused and passes both seeds to the core. A CONTROL write with bit 0
clear does nothing. The core takes the seeds only while the log and the stash
are empty and no operation is in flight. It then uses them for every later
insert and probe. Otherwise it refuses the APPLY and keeps its seeds. The core
holds issue while it decides. When the outcome returns, apply_pending clears
and apply_refused shows the outcome, in the same cycle, so a STATUS read never
shows apply_pending and apply_refused both clear before the outcome is known.
If the core is reset while an APPLY is pending, apply_pending clears and
apply_refused is set, and the core uses the reset seeds. Every core reset
returns the core to the reset seeds, so software writes APPLY again after it.
The core decides an APPLY once the operations in flight have finished, which
includes a running scan and the index clearing after a core reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - core_rst_n
     - 16 ns (8 fab_clk cycles)
     - clears the log, index, stash, overflow flag, result queue, seeds in
       use and high-water marks; fabric registers keep their values
   * - fab_rst_n
     - 8 fab_clk cycles
     - clears SEED0, SEED1, apply_pending and apply_refused; the core keeps
       its log, index, seeds in use and high-water marks

Both lengths come from the slower clock. Each reset is synchronized into the
other domain through two stages and must be seen there, and the APPLY and
status handshakes take up to six fabric cycles to return to idle.

core_rst_n may be asserted at any time. From the assertion, ``hdr_ready``,
``probe_ready`` and ``result_valid`` are low, and queued results are lost.
After release the core clears its index for 256 cycles, so the readys stay low
for at most 262 core cycles after ``core_rst_n`` rises. A request offered
earlier simply waits, and the first one waiting is accepted at the latest at
the first rising edge of core_clk after those 262 cycles. Seen from the
fabric, core_reset is set within three fabric cycles of the assertion and
clears within three of the release. A CONTROL write while core_reset is set
gets ERROR.

fab_rst_n is HRESETn. It is sampled on ``fab_clk``, so the registers take
their reset values at the first rising edge with it low. From that edge until
release, ``hreadyout`` is high, ``hresp`` is low and no transfer is taken. A
transfer whose address phase is in the first cycle after release is served.
A fabric reset with an APPLY in flight abandons it. The core may or may not
have taken the seeds, and apply_pending reads 0, so software writes APPLY
again after the reset. That APPLY is decided on its own once the abandoned
decision has ended, and its outcome tells whether its own seeds were taken.

Scan
----

In the scan shift mode ``scan_en`` is high, both clocks run at 100 MHz from
their pins and both resets are held high. Eight chains run from
``scan_in[n]`` to ``scan_out[n]``, each within one clock domain. In
functional operation ``scan_en`` must be low, and ``scan_in`` is ignored.
