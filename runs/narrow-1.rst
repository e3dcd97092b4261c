narrow-1 and narrow-2: the narrower revision
============================================

The narrower revision is an ECO on the base layout of freeze-1. It starts
from the placed, scan-stitched netlist of the base
(``build/umq_filter/place/umq_filter.v``) and reads the signal pin shapes
from the base's placed database. The east edge moves in by 202 sites
(10.908 um), the macros are placed again by the base's column rules, and
placement, clock tree, routing and finish are redone with ``make
narrow-finish``. The log column narrows from a 12.7 um channel to 10.3 um,
and u_log1 again stands against the east edge::

  core 206.928 x 136.08 um for 14833.0 um2 at 0.50
  pins from the base: 481, of which 162 moved 10.908 um west

Each stage takes under half a minute, so every layout below was built from
scratch.

Base unchanged
--------------

The base scripts take two settings for this revision: ``east_trim`` in the
floorplan and ``repair_options`` on every ``repair_timing`` after placement.
A revision's settings file is sourced by ``flow/stage/common.tcl`` when
``FLOW_SETTINGS`` names it. Both settings are empty in the base. After the
change ``make finish`` redid every base stage. The DEF and netlist of every
stage and each ``summary.txt`` came out byte for byte as before. The merged
GDS differs only in its time stamps, which the merge writes on every run.
``make ci`` on the changed tree ended with ``ci: 7 passed, 0 failed``.

Frozen logic
------------

A first sign-off of ``frozen`` alone, on a layout whose repairs ran with the
base's options, failed::

  fail logic: 3254 changes: u_chain0.u_macro (its logic differs from
  remap4831.Y, remap4835.Y and 1 more on), ...

The router's timing repair had rebuilt 86 cones of logic at placement and
127 at the clock tree. The narrow settings now give ``repair_timing
-skip_pin_swap``, which keeps the logic as it is, and the check then read
``logic: 0 changes``. Setup at the end of the flow rose from +29.5 to
+75.1 ps, so the rebuilds were not needed here.

Port buffer of fab_rst_n
------------------------

A run of slack, clocks and electrical on that layout failed one item::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: fab_rst_n

Setup repair during placement had moved an AND5 from behind the fab_rst_n
buffer onto the port net. ``-skip_buffer_removal`` did not stop it. The narrow
placement now marks the nets of all signal ports (clock ports aside) as
dont_touch before any repair, and the item passed in signoff-narrow-1.

signoff-narrow-1
----------------

The whole run on that layout (``-j 6``, about 11 minutes) ended::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for umq_filter-narrow: run once with --record, and commit it
  SIGNOFF FAIL umq_filter-narrow (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every other check passed, but hold at FF was only +0.5 ps, on ``scan_in[6]``
into the first flop of its chain (``u_core.u_results.out_data[37]``). The
flow had repaired that path to its 10 ps margin on global routes, and
extraction took the rest. The ECO stage (``make narrow-eco``) found eight ends
under the margin but placed no hold cell, since the router reported no room
left in the rows between the locked cells. We therefore raised the hold margin of the narrow layout to 15 ps and
built it again (narrow-2). A sign-off of slack gave +3.9 ps of hold at FF,
now on ``hdr_data[64]``, and +48.9 ps of setup at SS.

signoff-narrow-2
----------------

The whole run on narrow-2, with ``--record``, which added the rows of
umq_filter-narrow to ``runs/signoff.csv``, ended::

  SIGNOFF PASS umq_filter-narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (signoff-3)
     - signoff-narrow-1
     - signoff-narrow-2
   * - core (um)
     - 217.836 x 136.080
     - 206.928 x 136.080
     - 206.928 x 136.080
   * - utilization, routed
     - 51.1%
     - 53.7%
     - 53.8%
   * - cells
     - 27,619
     - 27,670
     - 28,247
   * - setup slack, func SS
     - +46.3 ps
     - +67.2 ps
     - +48.9 ps
   * - hold slack, func FF
     - +8.0 ps
     - +0.5 ps
     - +3.9 ps
   * - hold slack, func SS
     - +27.9 ps
     - +18.7 ps
     - +28.7 ps
   * - static IR drop
     - 0.76%
     - 1.03%
     - 0.99% (6.2 mV)
   * - power on the workload
     - 53.6 mW
     - 53.5 mW
     - 53.6 mW
   * - frozen logic
     - not judged
     - 0 changes
     - 0 changes
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (record)
     - SIGNOFF PASS

Other figures of signoff-narrow-2: 5,200 cells added, 1,352 removed and
3,353 resized against the base's placed netlist (all buffers and sizes), port
registers within 13.4 ps of the mean arrival at SS, clock-pin slew 26.6 ps
at TT, no router marker, no DRC violation beyond the 44,767 stock markers in
16 rules (66 of 330 windows), LVS clean, and the bench passed on the RTL and
on both netlists. The project's clock check on the same database read an
insertion delay of 286.6 ps and a skew of 61.3 ps at SS (31.7 ps at FF).

The pin comparison (``make narrow-pins``) passed::

  check-narrow-pins: PASS, 319 pins in place, 162 result pins moved 10908 dbu west with their order and pitch

It was seen to fail on three bad inputs: the narrow DEF with core_clk moved
by 48 nm, the same DEF with result_data[0] and [1] swapped, and the base DEF
given as the narrow one (east edge not moved).

Not checked, and open points
----------------------------

- check-utilization holds the placement to the base's 50% and fails on the
  narrow placement by design (52.6%). The narrow target is a sign-off goal
  instead (52% to 54.5%, measured 53.8%).
- check-scan and check-reset were not run on the narrow netlist. The chains
  are those of the base, but check-scan reads the chain report from the
  place log, which the narrow placement does not write.
- ``make signoff`` still builds and signs off the base alone. The narrow
  revision has its own target, ``make narrow-signoff``.
- Hold at FF (+3.9 ps) is thinner than the base's. The figures of the SRAMs
  rest on typical-only views, so timing into them, power and IR drop are
  estimates, as for the base.

Spare cells
-----------

Since release 1.1 the narrower revision inserts its own spare cells after its
placement, by the base's rule inside its own outline (32 clusters, 544 cells).
The frozen comparison still starts from the base's placed netlist, which has
no spares, because the base inserts its spares after placement as well. It
would count the 96 tied-off spare flops as added registers, while the spare
gates and tie cells, which drive nothing, are not counted as changes at all.
``signoff/umq_filter_narrow.toml`` therefore lists ``spare_*`` under
``frozen.except``, with its reason, and the check passes with no other change
in ports or logic (``runs/spares-1.rst``).
