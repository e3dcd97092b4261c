lup-1: the latch-up rule on tiles of the base die
=================================================

ACTIVE.LUP.1 asks for a tap of the other kind within 30 um of every device.
Our own check runs the kit flow's deck on windows with 1 um of margin, which
is far too little context for this rule, and the whole-die run of drc-1 did
not end. This run tried the rule on tiles of the base die that carry their
30 um of context with them. It used the base's layout in this machine's
build (``build/umq_filter/metal/umq_filter.gds``, sha256 06b47f7f..., the
file of drc-1 and release 1.7).

Tiles and deck
--------------

``make drc-lup-umq_filter`` cuts the die of 222.156 x 140.4 um into a grid
of 5 x 3 tiles of 44.4 x 46.8 um (``flow/lup_tiles.py``). Each tile is
clipped with 32 um of context on every side, or up to the die's edge, and
flattened, so an inner clip is 108.4 x 110.8 um. The context is 2 um more
than the rule's reach, because a device at a tile's edge sticks out of the
tile. The deck runs on each clip on one thread, eight clips at a time, in a
run-time copy that keeps every layer and only the two ACTIVE.LUP.1 outputs.
A marker counts when its box reaches into the tile itself, and a marker in
the context only is left to the tile next to it. GNU time records every
tile.

Each tile is capped at 4 GB of address space and one hour. Without a cap,
eight inner tiles at once would take more than the machine's 48 GB, as the
single tile below shows.

Result
------

The run took 4.6 minutes of wall time and 31.7 CPU minutes, and it ended in
ERROR::

  drc-lup-umq_filter: ERROR, the deck failed on 14 of 15 tiles (5 x 3) of 44.4 x 46.8 um with 32 um of context (t0_0 exit 1 in not_interacting at line 142, t0_1 exit 1 in not_interacting at line 142, t0_2 exit 1 in not_interacting at line 142, t1_0 exit 1 in not_interacting at line 142, ...); wall 4.6 min, longest tile 2.7 min, CPU 31.7 min, peak 3.78 GB a tile

Fourteen tiles ran out of their 4 GB in the rule's first half, the n-type
devices (``std::bad_alloc in Region::not_interacting``). Only the north-east
corner tile t4_2 ended, with no marker in the tile or its context. Devices
are the n-type device shapes that the rule grows by 30 um, as the deck's log
counts them:

.. list-table::
   :header-rows: 1

   * - Tile
     - Devices
     - Wall
     - Peak
     - State
   * - t4_2 (north-east corner)
     - 4,197
     - 73 s
     - 0.99 GB
     - ended, 0 markers
   * - t3_2, t0_2, t1_2, t2_2 (north row)
     - 12,155 to 18,124
     - 121 to 148 s
     - 3.74 to 3.78 GB
     - out of memory
   * - t4_0, t4_1 (east column)
     - 19,712 to 20,475
     - 118 to 121 s
     - 3.73 GB
     - out of memory
   * - t0_0, t0_1, t3_0, t3_1
     - 29,883 to 38,289
     - 121 to 147 s
     - 3.72 to 3.77 GB
     - out of memory
   * - t1_0, t1_1, t2_0, t2_1 (centre)
     - 42,861 to 48,611
     - 116 to 163 s
     - 3.70 to 3.72 GB
     - out of memory

Before that run, the inner tile t1_1 was run alone with no cap. It was
stopped after 17.7 minutes at 20.9 GB, still in the same step and growing
by about 1 GB a minute. It held 7.2 GB after 5 minutes and 15.5 GB after
11.6 minutes. The corner tile took 21 s in that step with 4,197 devices, so
the step grows much faster than the number of devices.

The rule grows every device by 30 um and merges the grown shapes before it
looks for taps. In an inner clip tens of thousands of such squares of 60 um
overlap, and that merge is what runs out of memory. A smaller tile does not
help much, because the context alone makes the clip at least 64 um wide. At
over 20 GB and 18 minutes a tile, the 15 tiles cannot run eight at a time on
this machine, and two at a time would take well over an hour. The whole
base die therefore does not end within an hour.

The rule stays unjudged on our side, and the floorplan rule tap-reach stays
its stand-in on every die. Note also that the merge makes the deck's rule
weaker than tap-reach on a dense die. A group of devices whose grown shapes
touch passes as soon as one tap touches the group, whereas tap-reach holds
every standard cell within 30 um of a tap in its own row.

Draws ahead of the whole-die check
----------------------------------

``make check-drc-full-CONFIG`` now makes the die's sweep draws first. A draw
is a file target (``build/drc-sweep/CONFIG-seedN.passed``, written only when
the draw passed), and it is made again when its signature changes (the GDS,
the DEF beside it, the configuration and the sign-off version), not its
dates. The tall derivative's draws were missing, so ``make
check-drc-full-umq_filter_tall`` ran from an empty sweep folder. It cut and
checked the 345 windows in 20.3 minutes, then ran the draws of seeds 15
and 29 (11.0 and 11.8 minutes, 69 windows each, drc passed), then the
judgement, 43.4 minutes of wall time in all::

  check-drc-full-umq_filter_tall: PASS, 345 of 345 windows, no marker in a rule that sign-off judges, 185777 in the 16 rules that it leaves unjudged, 120 of ACTIVE.LUP.1 left to the whole die

These are the same figures as release-1.7. A second call made no draw and
only judged, in 16 s. In a copy of the repository with a stand-in for
sign-off, the draws were made again after the GDS changed, and not after it
was only touched.

Bad input
---------

``tests/cases/drc-lup-planted-marker.sh`` copies the one tile that ended,
plants an ACTIVE.LUP.1 marker of 1 um at its centre, and the check fails as
it must::

  drc-lup-umq_filter: FAIL, 1 ACTIVE.LUP.1 markers in 1 of 1 tiles (5 x 3) of 44.4 x 46.8 um with 32 um of context: t4_2 (199.940, 117.000); wall 4.6 min, longest tile 1.2 min, CPU 1.2 min, peak 0.99 GB a tile

The same copy with its report removed ended in ERROR (no report), with the
marker moved into the context it passed (1 in the context only), and with
an exit status of 1 it ended in ERROR.

Not checked
-----------

- ACTIVE.LUP.1 on 14 of the base die's 15 tiles, and on the other four dies.
- The tile run was not held against a whole-die run of the rule, which has
  never ended.
- A cap above 4 GB for the whole die, and tiles smaller than 40 um.
