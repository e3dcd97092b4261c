Design review of umq_filter
===========================

The plan of the block was reviewed before any design work, with only the
requirements and the plan to go on. The review worked concrete cases through
the plan step by step (ordinary traffic, limits, errors and mode changes, and
the area, pin, timing, clock and cycle budgets), recomputed its budgets, and
kept only faults it could show with a failing case. Those are R1 to R12. A
second review of the corrected plan worked four more cases, S1 to S4. Every fix
below is in the specification and, where it shows at the ports, in the
interface specification.

Tests are runs of the testbench ``tb/umq_tb.sv``, selected with ``+test=``, or
of the Murphi models ``model/umq_pipeline.m`` and ``model/umq_messages.m``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An exact probe P takes the oldest entry X of key K, and a wildcard W
       issued next masks X's row before P clears its valid bit. W returns X
       again, and its pop removes the next entry Y of K, which is lost. Two
       wildcards back to back race the same way through the first one's pop.
     - serious
     - A scan starts only when every earlier operation has finished its chain,
       valid-bit and summary writes, and the pop checks that the chain head is
       the confirmed slot.
     - +test=directed (exact then wildcard on one key, wildcard then
       wildcard), model/umq_pipeline.m
   * - R2
     - With T - H = 511, P pops slot 0, an insert takes slot 0 again, and W
       reads row 0 before that insert's summary write. The lane still holds
       the old entry, passes the mask, and W returns the wrong header.
     - serious
     - Issue is held while a scan runs, and a lane counts only if its stored
       stamp equals its slot's current stamp.
     - +test=directed (this sequence), model/umq_pipeline.m (full span)
   * - R3
     - Headers at the issue rate keep a summary macro busy in every cycle. A
       wildcard posted at 100 live entries reads nothing until the log fills,
       about 900 cycles, and every probe waits behind it.
     - serious
     - Issue is held while a scan runs, so the scan has both summary macros.
     - +test=workload (``hdr_valid`` held high, wildcard at 100 live entries,
       its latency and the probe stall checked)
   * - R4
     - Header X waits for its receive while 511 later headers arrive and are
       matched. T - H reaches 512 and ``hdr_ready`` stays low with one live
       entry until X's receive is posted.
     - serious
     - None in the architecture, because the log must be arrival-ordered and
       the summary stamp is 10 bits. The interface specification states the
       admission rule, STATUS reports span_full apart from the occupancy, and
       the NIC clears it with an oldest-entry probe (S4).
     - +test=directed (one unmatched header and 511 matched ones,
       ``hdr_ready`` and STATUS checked)
   * - R5
     - A full log whose only match is the youngest entry. A row could not be
       matched and reduced to the oldest in the cycle its data arrive (about
       1,590 ps), and with the result sent after the pop the probe took 73 to
       75 cycles against the bound of 72.
     - serious
     - Row evaluation is pipelined to take one row a cycle, the log record and
       link word are read together, the result is sent from that read, and
       the pop runs behind it. The plan counted 68 cycles, and the RTL takes
       70 (workload run of signoff-3).
     - wildcard_latency_cycles of +test=workload, and +test=directed with
       that case at H row-aligned and mid-row
   * - R6
     - An exact probe that misses during overflow goes to the scan (about 75
       cycles), and a probe behind an insert that runs 16 kicks is replayed
       about 38 cycles after acceptance. Six cycles was stated for both.
     - serious
     - Six cycles holds only while the overflow flag is clear and no
       displacement or scan is running. The interface specification bounds
       the other cases, and both readys are low during displacement.
     - exact_latency_cycles of +test=workload (those conditions only), and
       +test=directed forcing stash overflow and 16 kicks with chosen seeds
   * - R7
     - The spine starts at the south-west corner, so the input registers are
       early and the result registers late. A tree at 270 ps west and 350 ps
       east meets the 80 ps skew target, but puts the result registers 50 ps
       from the mean, over the 47 ps (5% of the period) that sign-off allows.
     - serious
     - Every port register is balanced to within 30 ps of the mean arrival at
       SS and FF, and the clock script reports it.
     - port skew of the sign-off timing check at both corners, and the clock
       script
   * - R8
     - The AHB-Lite master, released synchronously, writes SEED0 at the first
       edge after reset. The slave's own release synchronizer still holds it
       in reset, so the write is lost while the master sees OKAY.
     - serious
     - ``fab_rst_n`` is HRESETn, released synchronously, and the slave takes
       it directly. ``hreadyout`` is high during reset.
     - +test=resets (SEED0 written at the first, second and third edge after
       release and read back), AHB-Lite assertions in every run
   * - R9
     - With ``core_rst_n`` low, an APPLY gets OKAY and is dropped. STATUS shows
       neither pending nor refused, and SEED0 and SEED1 read back new values
       while the core keeps the reset seeds.
     - serious
     - A CONTROL write while the core is in reset or an APPLY is pending gets
       ERROR.
     - +test=registers and +test=resets (APPLY during a core reset and in the
       first fabric cycle after it, response and seeds in use checked)
   * - R10
     - An APPLY with a non-empty log, then STATUS read at once, shows
       apply_pending and apply_refused both clear, which looks like success.
     - serious
     - apply_pending is set by the CONTROL write, the outcome returns on the
       acknowledge, and pending clears only as the outcome is captured.
     - +test=registers (STATUS read in every fabric cycle until refused is
       seen)
   * - R11
     - A SEED write while an APPLY is pending can tear the seed being taken.
     - minor
     - Such a write gets ERROR.
     - +test=registers
   * - R12
     - One stash entry is 190 to 270 cells, so the range of 8 to 24 entries
       moves the count by only about 2,200 and cannot bring an estimate near
       35,000 to the planned 48,000. Hold buffers on the 1,312 macro input
       pins were not counted.
     - minor
     - The stash depth is still set within 8 to 24 to come nearest 48,000,
       and the planned size is corrected in the specification if the count
       stays well off. Nothing is added to reach a size. The area estimate
       counts the hold buffers.
     - runs/ (cell count after synthesis and after hold repair)
   * - S1
     - A wildcard with an exact source rejects candidate X (age 40) for a
       false source hash, while Y of the same key at age 45 sits in X's row.
       Resuming at the next row skips Y and returns a younger header, and
       resuming at H finds X again and never ends.
     - serious
     - After a false hit of age a, the scan takes the oldest match with age
       above a. It restarts at the rejected entry's row and reads H's row
       again at the end for its wrapped lanes, so every live entry is
       considered once and the scan ends. Each rejection adds at most 72
       cycles.
     - +test=directed (false hit with a true match later in its row, and in
       the wrapped lanes of H's row, false_hits checked)
   * - S2
     - With the overflow flag set, an exact probe learns of its miss in cycle
       2, when the header accepted behind it is already in flight. Its scan
       then meets that header's summary and valid-bit writes, and can return a
       header that arrived after the probe.
     - serious
     - While the overflow flag is set, an exact probe holds issue behind it
       until its result is queued, so no later request is in flight when it
       turns to the scan.
     - +test=directed (overflow forced, exact probe followed at once by a
       header of its key), model/umq_pipeline.m
   * - S3
     - A core reset while an APPLY is pending clears the core side of the
       handshake, so no acknowledge returns. apply_pending stays set and every
       later CONTROL and SEED write gets ERROR.
     - serious
     - When the fabric side sees a core reset with an APPLY pending, it clears
       apply_pending and sets apply_refused.
     - +test=resets (core reset in each cycle of an APPLY handshake, STATUS
       and responses checked)
   * - S4
     - The span is full and the oldest header belongs to a context the NIC
       does not know. Every wildcard probe names a context, so the NIC cannot
       reach that header and ``hdr_ready`` stays low.
     - serious
     - A probe with any_source, any_tag and tag 0xFFFFFFFF ignores the
       context and takes the oldest live header. The NIC uses it to clear
       span full.
     - +test=directed (span full cleared by oldest-entry probes)

The review also recomputed these budgets and found them met: the macro area
and core outline, the fit of the table, summary and log columns, the pin
pitches of every edge, the index read cycle (with little margin, so SLVT on
that path is likely), the key's fan-out to the stash and the hash to the macro
address, the port budgets counted from the mean clock arrival, and the
forwarding of the exact path for the same key, a new key, shared rows,
back-to-back pops, a probe behind a displacing insert, stash keys and the wrap
of slot 511. The static IR drop could not be checked, because the plan gave
no strap widths or pitches. The specification now gives them, with an
estimate.

Review of the 1.2 GHz grade
---------------------------

The plan of the 1.2 GHz grade was reviewed before it was ordered, from the
requirements, the plan's grade section, the grade's limits and its work
order. It found G1 to G4. The grade needed no change of the RTL, so no row
below names a retiming.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Port budgets scaled with the period (336 and 375 ps) would let the
       block use the time that the match unit and the receive DMA still need
       in ps. The base's result_ready path, near 400 ps inside, passes at
       375 ps and misses the real neighbour at 425 ps.
     - high
     - The grade keeps 380 and 425 ps, from the grade table, and the plan
       reads the port paths first, result_ready before the others.
     - sign-off's port budget items (sdc, slack) of umq_filter_fast in
       fast-3 and release-1.3; result_ready meets 425 ps with +52.0 ps
   * - G2
     - The grade runs the shipped RTL and the testbench expects ID
       0x00001801, so the ID cannot tell the grades apart, and its metal
       revision field reads 1 on a layout without a metal change.
     - medium
     - The ID reads as the base's. The interface specification says what the
       field then means, and software tells the grades apart by the chip's
       own identification.
     - +test=registers of the testbench, run by the grade's sign-off
       (bench, gatesim)
   * - G3
     - A grade that missed 833 ps and stood listed as open would fail a
       release run with the release bars, and stop the release of the two
       revisions that it does not touch.
     - medium
     - The grade takes the release bars only once it has closed
       (``FAST_SIGNOFF_ARGS``); otherwise it runs without them and its
       verdict and best figures go into the README and the release notes.
     - release-1.3 (the grade closed, so it ran with the release bars)
   * - G4
     - The locked open-items row ``*`` lets the released revisions list open
       items too, so a regression of the base made by shared script changes
       could be listed instead of fixed.
     - medium
     - The row stays. The released layouts are held to release 1.2's
       checksums (finished and metal DEF and netlist of both revisions), and
       the release bars fail on any listed item.
     - make check-layouts in make signoff (fails on a changed checksum,
       tests/cases/layouts-moved.sh); the release bars in release-1.3

Review of the recovery
----------------------

The plan to recover the grade's area and power was reviewed before the work
was ordered, from the requirements, the whole plan with its recovery
section, the grade's limits and the run records. It found P1 and P2, and no
other fault in normal operation, at the limits or across a mode change. It
also noted a risk without a failing case: in fast-3 a 5 ps higher hold margin
moved the extracted hold slack by 0.2 ps, so the gap that made the eco round
necessary was not a margin. recover-1 traced it (chain-head wires priced from
the kit's layer values, and a repair that pads ends meeting the margin).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The draft counted on clocking the SRAMs earlier still. They already
       lead the latest register by up to 50 ps, and with fast-4's latest sink
       at 294.1 ps and skew at 43.5 ps the 80 ps skew limit, which counts the
       SRAM pins, leaves 36.5 ps at SS, or about 13 ps once the 23 ps that
       skew moved between layouts is set aside. That buys about 8 ps at FF,
       while the lead the hold requirement would want (41 ps) takes skew to
       109 ps and the SRAM address class from +54.9 to about -11 ps.
     - high
     - No further lead is counted on. Any lead is capped at one tree level,
       skew over every core_clk sink is held to 57 ps (80 less 23), and the
       SRAM address and SRAM-to-SRAM classes are read at SS in each record. A
       larger lead would need the latest registers brought earlier first.
       The recovery took no lead: the census found the SRAM pins a minor
       class.
     - make fast-checks (check-clock counts the macros: skew 43.7 ps SS,
       27.6 ps FF in recover-4); path classes at SS and the SRAM rows of the
       census in recover-1 and recover-4
   * - P2
     - The draft let hold repair use the kit's hold cells. The repair takes
       one cell for a whole run, which would be HB4xp67, and inserts it only
       where setup slack less the margin exceeds its delay. On result_ready
       into its port register, 15 ps short at FF, two BUFx2 (28 ps at SS) fit
       in +49.8 ps less the 20 ps margin and HB4xp67 (108 ps at SS) does
       not, so hold at FF would fail by about 5 ps. SRAM pins with 40 to
       130 ps of setup slack would be left short the same way.
     - high
     - The repair keeps BUFx2 (the hold cells stay barred). A grade-only
       step after it merges each series run of two or three hold buffers into
       one HB2xp67 or HB3xp67 of about the same delay at FF, kept only where
       setup at SS keeps its margin, hold does not drop and no slew or load
       limit is broken.
     - sign-off hold at FF of umq_filter_fast (recover-4, release-1.4); the
       hold cells rows of the census in recover-4

Review of the derivative with one log macro
-------------------------------------------

The plan of the derivative umq_filter_single_log was reviewed the same way,
with the base's records to go on. D1 to D4 are its faults.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The draft ran the main testbench unchanged. It instantiates
       ``umq_filter`` by name, so at the new level it elaborates the base's
       RTL, never reaches the adapter, and fails to elaborate against the
       derivative's netlist. Bench, gate simulation, coverage, the three
       figures and every adapter mutant would measure the base or fail.
     - high
     - The testbench takes its top from the define ``UMQ_TOP``
       (``umq_filter`` unless defined), the pairing cases are in the directed
       run, where sign-off's mutants meet them, and the lockstep bench
       instantiates both tops by name.
     - sign-off's function checks at the new level (bench, gatesim,
       coverage, mutants and the figures of umq_filter_single_log in
       single-1 and release-1.6); make lockstep-full
   * - D2
     - The draft put a half select and a bypass select ahead of the core's
       own select by slot bit 0. The base's worst path runs from the log's
       read data through the confirm compare into the result queue at
       +88.2 ps (SS, eco-1). Two AO22 at about 59 ps each, with 5% OCV, cost
       about 124 ps and leave about -36 ps.
     - high
     - The macro's upper half goes straight to the core's port 1 and its
       lower half to port 0 through the one bypass select, so the core's
       select stays the half select, with the bypass hit registered early in
       eight copies. The log's read path was read at placement first, and
       SLVT on the selects stayed in reserve.
     - sign-off's setup check (worst +61.1 ps at SS, from the pair register,
       in single-1); the path classes at placement and after the ECO round
       in single-1
   * - D3
     - The draft planned no simulation model for fakeram7_256x256. The kit's
       model ORs each write into the old word, so after the ring wraps, row
       0 written as {A1, A0} and later as {B1, B0} reads B0 OR A0, and the
       bench and the lockstep run fail on a correct design.
     - medium
     - Our own model ``sim/macros/fakeram7_256x256.v`` (plain write, read
       data held while idle, X on an unknown enable), with its ``[[macro]]``
       entry and its place in the design's file list.
     - make lockstep-full, whose runs wrap the ring many times; the
       directed case of the wrap from slot 511 to 0
   * - D4
     - The draft said that the log is read only at odd edges. A wildcard
       probe's confirm read is taken at edge 68, and after a false-hit
       resume at either parity, so an adapter that steered by parity, or
       moved the row write to a free odd edge, would collide with the
       confirm.
     - low
     - The specification states the real rule: in the index pipeline reads
       and writes fall on opposite edges, and no log write happens while a
       scan runs. The adapter steers by ce and we alone and asserts that no
       two accesses meet.
     - the adapter's assertion in every RTL simulation of the derivative
       (sign-off's bench, coverage and mutant runs, make single-bench,
       make lockstep-full, check-reset); the pipeline model's run of the
       derivative's log (make model)

Review of the derivative in a tall outline
------------------------------------------

The plan of the derivative umq_filter_tall was read against the base's
settings and the derivative's first floorplan. T1 to T3 are its faults.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The first floorplan set the 162 result pins between the log macros at
       the base's pitch of 0.288 um. u_log1 stands at y 0 to 84 um of the
       core and u_log0 at 131.76 to 215.76 um, so the space between their
       keep-outs, less 1 um at each end, is 41.76 um. The pins need
       161 x 0.288 = 46.37 um, so only 146 fit, and the top 16 would land in
       front of u_log0, where M4 is blocked. The macros cannot move apart,
       because the two rows and the band fill the height.
     - medium
     - The floorplan script derives the pitch as the largest whole number of
       M4 tracks (0.048 um) that fits the space. That is 0.240 um, 5 tracks
       and 38.64 um for all the pins, and the floorplan stage prints it. In
       the layout the south macros stand 1.08 um higher (mirrored macros
       need the half-step grid to keep their pins on tracks), so the space
       is 40.68 um and the pins are centred in it, at y 91.26 to 129.90 um
       of the die.
     - make check-floorplan, rule pin-sides (result pins evenly spaced and
       in bit order), and make check-outline, rule pin-order
   * - T2
     - The first floorplan's columns were too narrow for the macros with
       their keep-outs. The tables need 49.4 um (2 + 16.72 + 12 + 16.72 + 2),
       not 48. The summary column then leaves 8.7 um between the keep-outs of
       u_sum0 and u_log0, a piece of row under 14 um that the tap step drops,
       so lane logic placed beside each summary macro would have no rows.
     - low
     - The floorplan script derives the column edges from the macro widths,
       the channel and the keep-outs. The summary macros stand at the north
       and south edges with their lane logic in the rows between each macro
       and the band, and the 8.7 um gap is left as a wire channel.
     - make check-floorplan, rules macro-orientation (rows west to east,
       12 um channels, shared columns, flush edges) and keep-outs, and the
       placement recorded in tall-1
   * - T3
     - The thin top puts every instance one level down, so u_key0 becomes
       u_filter.u_key0. Settings that name instances from the top (sign-off's
       crossings, the flow's macro lookup, the clock columns, the scan and
       clock checks and the path classes) would match nothing, and the
       floorplan would stop with no fakeram_256x128 found under u_key0.
     - low
     - The derivative's settings take the prefix ``u_filter.``
       (``instance_prefix``), and its log macros, clock columns and
       sign-off crossings name their instances under it. The base's settings
       are unchanged.
     - the derivative's first floorplan, which found all ten macros, and
       sign-off's crossing checks, which pass at its level

Review of revision B
--------------------

The plan of revision B, which adds HIGHWATER on every configuration as an
ECO in every layer, was reviewed from the RTL change, the released layouts
with their spare and metal records, and the plan's method. B1 to B5 are its
faults.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The draft found the change by comparing registers by name and copied
       each changed register's fan-in cone. ``hrdata`` is a combinational
       cone from the read flags to the ports and lies in no register's
       fan-in, and ID bits 0 and 1 change there as well. The new read flag
       would drive nothing, so a read of 0x014 returns zero, ID still reads
       0x00001801, and sign-off's equivalence check fails on ``hrdata`` in
       every configuration. ``error_first`` keeps its inputs and only its
       function changes, so a test by fan-in misses it too, and a HIGHWATER
       read would get ERROR.
     - high
     - A change point is every point that the equivalence checker cannot
       prove between the start netlist and revision B's synthesis, register
       next states and output ports alike. Their cones are copied and the
       proof is run again.
     - sign-off's equiv and rtl checks of each revision B; the ID and
       HIGHWATER reads of the testbench
   * - B2
     - The draft stitched each new flop in beside its nearest scan
       neighbour. The 32 new core flops sit together by the status logic,
       so they would land in one or two of the seven ``core_clk`` chains of
       703 to 704 flops, which grow to about 719 to 735. The scan rule
       (chains of a domain within one flop) then fails the floorplan check
       and ``make checks`` on every layout.
     - medium
     - The new flops are first shared out among their domain's chains by
       count, and each then goes in at the nearest point of its own chain.
       Shift hold at FF is read on every new link.
     - the floorplan and scan rules of each revision B; sign-off's shift
       timing
   * - B3
     - The draft put revision B into rtl/. It edits lines that the metal
       patch adds (the legal-address and write-direction decode, the ID
       term of the read data, the revision constant), so that patch no
       longer applies in reverse. Release 1.1's RTL and the base's and the
       narrower revision's layouts could not be rebuilt, and CI's synthesis
       of the layouts' RTL fails. The requirements also keep a frozen
       design's RTL as it is and put an ECO's RTL and test changes in a
       patch in eco/, applied to a copy.
     - medium
     - rtl/ and the testbench stay at release 1.7. Revision B is a forward
       patch in eco/ that make applies to a copy, and each configuration's
       revision B has a sign-off configuration of its own.
     - ``make check-layouts``; CI's synthesis of the layouts' RTL
   * - B4
     - The draft's clean-up removed every cell that no longer drives
       anything, spares included. In the base and the narrower revision,
       metal revision 1 feeds ``error_first`` through the OAI21x1 and an
       inverter of cluster 00 and drives ``hrdata`` bits 0, 11 and 12
       through spares, so the spare-cluster rules would fail (cluster 00
       without its OAI21x1, too few complete fabric clusters). The draft's
       reason for changing every layer, one spare flop a cluster, was wrong
       as well. Each cluster holds two SDFHx1 and one DFFASRHQNx1 (99 flops
       on the base), and the shortage is local: the fabric clusters have 11
       free flops against the 17 new ``fab_clk`` flops, and the 14 free
       flops within 30 um of the fabric logic are the same 14 that the core
       side would need.
     - medium
     - Spares stay out of the clean-up. A spare that the change frees is
       disconnected, tied off again and counted as free. The reason is
       restated from each layout's own count by clock, reach and type
       (specification, section Revision B).
     - the spare-cluster rules of each revision B; the change's cell list;
       ``flow/spare_reach.py`` on each start layout
   * - B5
     - The APPLY outcome and the snapshot cross by separate handshakes. A
       snapshot with the old marks (0x0001C1F4, say), taken one core cycle
       before the APPLY is taken, reaches the fabric at the edge that clears
       apply_pending with the APPLY taken. The next snapshot, with the marks
       cleared, arrives about 16 ns later, so for about eight fabric cycles
       STATUS shows the APPLY taken while HIGHWATER still shows the old
       marks.
     - low
     - The APPLY handshake stays. The interface specification states the
       bound, and the testbench checks it.
     - the testbench's highwater test

The review also worked these through and found them sound: the field
widths (512 headers in 10 bits, 24 stash entries in 5), the marks after a
taken APPLY, which are zero whether the clear or the update wins, the
crossing's bound of one period, which covers the 16 new snapshot bits
because it is set between the clocks, the decode at 0x018 and at unaligned
addresses, which still get ERROR, the read path, whose one more AND-OR term
meets about 548 ps of setup slack, and the time that the new steps add to
CI.
