Integration of umq_filter
=========================

umq_filter is the unexpected-message filter of the NIC, one flat hard block
with ten SRAM macros. Headers and probes come in from the match unit on the
west edge, results leave for the receive DMA on the east edge, and the
AHB-Lite register port, the resets, the clocks and the scan ports are on the
south edge. The behaviour at the ports is specified in *Interface of
umq_filter*, which these notes refer to as the interface specification. The
block ships in two revisions, the base and a narrower one (section Narrower
revision), with the same netlist apart from repair buffering and sizing.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Pin
     - What to provide
   * - core_clk
     - 1.06 GHz (943 ps) from the NIC's clock generator, at the south-west
       corner pin. 100 MHz in scan shift.
   * - fab_clk
     - 500 MHz from the fabric, asynchronous to core_clk, at the pin beside
       it. 100 MHz in scan shift.
   * - core_rst_n
     - Active low, asserted at any time, released at any time (the block
       synchronizes the release). Held high in scan shift.
   * - fab_rst_n
     - The fabric's HRESETn, released synchronously to fab_clk as AHB-Lite
       requires, because the slave uses it directly. Held high in scan shift.

Each reset must be held for at least the minimum length in the interface
specification (section Resets). Both minimums are counted in fab_clk cycles,
so fab_clk must run while either reset is asserted. core_clk must run as well,
because the core's flops take their reset at a clock edge. After
``core_rst_n`` rises, the block clears its index and keeps ``hdr_ready`` and
``probe_ready`` low for the time that section gives. A header or probe offered
meanwhile simply waits.

Port timing
-----------

The block is constrained with these delays outside it. They count from the
mean arrival of the block's clock at its port registers, which the block holds
to within 30 ps of that mean at SS and FF. The budgets therefore assume that
the match unit and the receive DMA are clocked at that mean arrival. The
block's insertion delay (at most 350 ps at SS) is folded into the arcs of its
Liberty views, so the chip's own timing shows any mismatch.

.. list-table::
   :header-rows: 1
   :widths: 50 14 18 18

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - hdr_valid, hdr_data, probe_valid, probe_data, hdr_ready, probe_ready
     - core_clk
     - 380 ps
     - 380 ps
   * - result_valid, result_data, result_ready
     - core_clk
     - 425 ps
     - 425 ps
   * - fab_rst_n and the AHB-Lite ports
     - fab_clk
     - 1.0 ns
     - 1.0 ns
   * - scan_en, scan_in, scan_out
     - both, in shift
     - 30% of the period
     - 30% of the period

Every port is constrained with a BUFx2 driver and a 5 fF load. Every output
comes from a register through at most one gate, and every input goes to a
register through its load-enable logic.

Pins and outline
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Pins
     - Placement
   * - west
     - headers and probes (212), M4
     - 0.624 um pitch over the core height
   * - east
     - results (162), M4
     - 0.288 um pitch, from the south up to the log macros
   * - south
     - core_clk, fab_clk, resets, AHB-Lite, scan (107), M5
     - 1.2 um pitch in the west 60%, core_clk first at the corner
   * - north
     - none
     -

The base die is 222.156 by 140.400 um, with the core (217.836 by 136.080 um)
2.16 um inside it, as fixed from the measured area at RTL freeze. Signals are routed on M2 to
M7. The supply pins are VDD and VSS straps, vertical on M7 (0.544 um wide) and
horizontal on M8 (1.6 um wide), every 10.8 um for each net. The chip connects
to the M8 straps from M9 and routes over the block on M9 only. The block meets
its static IR-drop limit (2% of the supply on each rail) counted from its M8
pins, so the drop of the chip's own grid down to them is the chip's share of
the supply margin and must be budgeted there.

Hand-off views
--------------

``make handoff`` writes the views of the finished layout, the same database
that sign-off reads, into ``build/handoff/umq_filter/``. These are the views
of the base revision. The narrower revision has the same set of files in a
folder of its own (section Narrower revision).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - umq_filter.gds
     - the full layout, with the SRAM and cell layouts merged in
   * - umq_filter.lef
     - the abstract: outline, signal pins, the VDD and VSS straps on M7 and
       M8 as pins, and obstructions over the whole block up to M8
   * - umq_filter_SS.lib, umq_filter_TT.lib, umq_filter_FF.lib
     - a timing model for each corner
   * - umq_filter.v
     - the routed, scan-inserted netlist without taps, fillers and decaps
   * - umq_filter_pg.v
     - the same netlist with every cell and the supply connections, for LVS
   * - umq_filter.spef
     - the extracted parasitics, one file for every corner because the kit
       has one set of RC rules
   * - umq_filter.sdc
     - the functional constraints as the block was timed, with scan_en held
       low and the reference pins of the port budgets written out
   * - manifest.txt
     - the size and MD5 sum of each file above

Each timing model is written in a session that loads its corner alone,
because with several corners loaded the slow minimum period of core_clk
ends up in every model. The models are written from the functional
constraints without their ``set_driving_cell`` lines, since the BUFx2 on
core_clk would otherwise be counted into every arc. They contain no OCV
derate, so the chip applies its own. The insertion delay of each clock is a
clock tree path of the model and counts only where the chip propagates the
clock. At SS, for example, core_clk to result_data reads about 580 ps with a
propagated clock and about 310 ps with an ideal one. With ideal clocks and
several corners in one OpenSTA session, every corner takes off the clock tree
path of the view read first, so ideal-clock timing must be judged one corner
at a time.

The models leave out path exceptions that name an end point. fab_rst_n
therefore has ordinary setup and hold checks against core_clk in the models,
while the block itself only bounds that path to 2 ns. The chip should time
fab_rst_n against fab_clk alone.

Before the manifest is written, every view is read back once, and the target
fails on a missing or empty view or on any of these checks:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Check
   * - LEF
     - read in OpenROAD beside the finished DEF. The size equals the die,
       every port is a pin with the direction and shapes of the layout, and
       each of the ten macros lies under an obstruction on M2 to M7.
   * - Liberty
     - all three read in OpenSTA. Every port of the netlist is a pin with
       its direction and at least one arc, apart from scan_en (held low) and
       htrans[0] (never read). Both core_clk to result_data and the minimum
       period of core_clk fall from SS to TT to FF.

Admission and span full
-----------------------

The log keeps arrival order, so it accepts a header only while the span from
the oldest live header to the next free slot is below 512 slots (interface
specification, section Admission). One header that is never matched therefore
blocks new headers after 511 later arrivals, however many of those were
matched. Probes are still accepted. STATUS shows the condition as span_full,
apart from the occupancy.

When span_full stays set for longer than the NIC's policy allows, the NIC
should move the oldest header to software.

1. Send an oldest-entry probe: any_source and any_tag set, tag 0xFFFFFFFF,
   with any context and a receive_id that the NIC keeps for this purpose.
2. The result carries the oldest live header as its record (method 2). Hand
   it to software's list of unexpected messages.
3. Read STATUS again, and repeat while span_full is still set.

Each oldest-entry probe removes exactly one header, the oldest, and usually
returns within a few cycles because that header sits in the first summary row
the scan reads.

APPLY procedure
---------------

The hash seeds only change the placement of keys in the index, never which
header a probe matches. Software normally leaves the reset seeds alone and
loads new ones only if a workload displaces too often (the stash field of
STATUS keeps rising). The core takes new seeds only while it holds no header.

1. Stop headers and probes at the NIC, and let the results drain.
2. Read STATUS until occupancy and stash are both zero.
3. Write SEED0 and SEED1.
4. Write CONTROL with bit 0 set. An ERROR response means that the core is in
   reset or that an earlier APPLY is still pending. Wait and try again.
5. Read STATUS until apply_pending is clear. apply_refused then shows the
   outcome: clear if the seeds were taken, set if the core still held a
   header or was reset in the meantime.
6. Resume traffic.

SEED0 and SEED1 read back what was written, which is not always what the core
uses. After a core reset, and after a refused APPLY, the core runs on the reset
seeds or its earlier seeds until the next APPLY is taken.

Test mode
---------

For scan shift, hold ``scan_en`` high and both resets high, and run both
clocks at 100 MHz from their pins. The eight chains run from ``scan_in[n]`` to
``scan_out[n]``, each within one clock domain (one chain on fab_clk and seven
on core_clk). Which chain serves fab_clk, and the chain lengths and order, come
with the scan-inserted netlist. In functional operation ``scan_en`` must be low, and ``scan_in`` is
ignored.

Narrower revision
-----------------

The receive DMA to the east may grow, so the block also ships narrower. Its
east edge is moved in by a twentieth of the core width, rounded up to whole
sites: 202 sites or 10.908 um. The core is then 206.928 by 136.080 um and the
die 211.248 by 140.400 um. The result pins keep their order, their 0.288 um
pitch and their y coordinates on the new east edge. Every other signal pin,
both clock pins included, keeps its coordinates exactly. The supply straps
keep their positions, the horizontal M8 straps end at the new edge, and the
easternmost vertical M7 strap of each net falls outside it. The netlist and the
constraints are those of the base apart from repair buffering and sizing, so
the two revisions connect alike at the chip level, while their layouts and
timing views differ. Each revision comes with its own views and is signed off
under the same limits.

The narrow layout is an ECO on the base. It starts from the base's placed,
scan-stitched netlist, reads the pin shapes from the base's placed database,
and redoes the floorplan, placement, clock tree and routing. The base's own
database and results are not touched, and ``make finish`` still rebuilds them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make narrow-floorplan``, ``narrow-place``
     - the narrow outline with the macros placed again by the base's column
       rules and the pins copied from the base, then placement of the frozen
       netlist, in ``build/umq_filter_narrow/``
   * - ``make narrow-cts``, ``narrow-route``, ``narrow-finish``, ``narrow-eco``
     - the base's later stages on the narrow folder, with repair limited to
       buffering and sizing
   * - ``make narrow-handoff``
     - the hand-off views of the narrow layout in
       ``build/handoff/umq_filter_narrow/``, the same files as for the base
       and read back in the same way
   * - ``make narrow-pins``
     - compares the narrow DEF with the base DEF: every signal pin other than
       a result pin has its base layer and shape, and the result pins lie on
       the new east edge at their base y coordinates
   * - ``make narrow-signoff``
     - the whole sign-off run of ``signoff/umq_filter_narrow.toml``, then
       the pin comparison

The narrow views carry the same port timing and the same notes as the base
views above. The file names are the same, so a chip that changes revision
takes the views from the other folder.
