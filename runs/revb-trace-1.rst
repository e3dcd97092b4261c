revb-trace-1: where revision B moved the clock and result_data, traced
=====================================================================

Release 1.8 left two moves of revision B's views against release 1.7's
untraced: the clock to result_data, which grew by up to 28.6 ps at SS (tall
derivative), and the grade's core_clk skew and port register spread, which
grew by 8.8 and 9.2 ps. Both are traced here on the released layouts: each
configuration's start layout and its revision B, read from the working build
of commit 1670b97, whose 24 DEF and netlist files equal release 1.8's
checksums (``md5sum -c flow/released_layouts.md5``, all OK). Nothing was
rebuilt and no layout, setting or flow file was changed.

How the moves were traced
-------------------------

``make revb-clock-trace-NAME`` runs ``eco/revb/clock_trace.tcl`` on the start
layout and on revision B's, one corner a session (SS here), with the
layout's own parasitics and the functional constraints as the flow reads
them. It writes the late arrival at every cell of the core_clk and fab_clk
trees with its load count, the late and early arrival at every clock sink,
the core_clk port registers as the clock check takes them, and for each
result_data, result_valid and hrdata port the worst late paths from its four
worst registers, pin by pin with the fanout of each output.
``eco/revb/clock_trace.py`` sets the two side by side: the tree cells whose
own stage delay moved most, the latest and earliest core_clk sinks, the
widest port register, and for each port group the port that moved most with
its path in both layouts from the same register. It stops with an error on
a report line that does not parse or a port without its path; a report with
a sink line's arrival replaced by text and one with the path lines removed
both ended in ``clock-trace: ERROR`` (exit 2).

The figures are the flow's timer's on the layout, with the constraints'
driving cells, so they stand apart from the views' (which are written
without set_driving_cell); the moves of the worst result_data arrival agree
with the views' within 1.5 ps (base +16.6 against +15.9, narrower +26.6
against +25.3, grade +13.2 against +12.8, single log +0.3 against +0.3, tall
+30.1 against +28.6, views from run revb-1).

result_data: the core reset synchronizer's output carries the change
--------------------------------------------------------------------

result_data is cleared during a core reset, so every bit is gated by the
core reset synchronizer's output, ``u_core_reset_sync.rst_n``, through the
reset buffer tree. After the change this path is the worst to result_data in
every configuration. The clock at the synchronizer did not move (within
0.3 ps); the path did::

  config       worst result_data (ps)   largest move     synchronizer output
               start     revision B     (port, ps)       loads, QN arrival (ps)
  base         574.3     590.9          [91]   +27.3     1 -> 2, 323.0 -> 342.9
  narrower     611.1     637.7          [153]  +26.6     3 -> 4, 358.8 -> 376.2
  grade        581.7     594.9          [152]  +36.4     3 -> 2, two buffers added
  single log   567.4*    582.0*         [148]   +9.6     4 -> 5, 364.2 -> 370.1
  tall         609.4     639.5          [102]  +30.1     1 -> 2, 342.9 -> 363.8

  * worst path from the synchronizer; the worst of all starts at
    u_core.u_results.out_valid, 620.7 and 621.0 ps.

In the base, the narrower revision and both derivatives the change copied
the cone that clears the marks on a core reset back to the synchronizer's
register, so one more gate hangs on its QN. Its clock-to-output grows by 6 to
21 ps (tall: 55.6 to 76.4 ps, slew 28.1 to 58.9 ps), and the slower edge
costs the next buffer a few ps more. The base's path, pin by pin::

  revision B: rst_n/QN 342.9 /2, rebuffer3895/Y 384.8 /5, rebuffer2245/Y 415.2 /12,
              rebuffer2248/Y 465.6 /28, _22736_/Y 512.9 /1, output5345/Y 562.8, result_data[91] 566.0
  start:      rst_n/QN 323.0 /1, rebuffer3895/Y 358.1 /5, rebuffer2245/Y 388.1 /12,
              rebuffer2248/Y 438.3 /28, _22736_/Y 485.6 /1, output5345/Y 535.5, result_data[91] 538.6

In the grade the change's repair round put two buffers
(``rebuffer8097``, ``rebuffer8098``, its setup repair) between the
synchronizer and the reset buffer ``rebuffer4513`` that gates result_data,
so the path from the synchronizer to ``result_data[152]`` grew 39.2 ps (532.7
to 571.9 ps): the QN is 7.6 ps earlier with one load less, and the two
buffers with the reset buffer take 119.7 ps where the reset buffer took
72.9.

The narrower revision's result_valid is gated the same way and grew by
23.0 ps (560.2 to 583.2 ps); the other four moved it by at most 7.5 ps.

The grade's skew and port register spread: new snapshot bits on the latest leaf
-------------------------------------------------------------------------------

The grade's latest core_clk sinks before the change were the seed registers
under the leaves ``clkbuf_leaf_17_core_clk_tap1`` and
``clkbuf_leaf_19_core_clk_tap1`` (290.9 ps). Five of the new snapshot bits
(``u_status_core.snapshot[28]`` to ``[32]``) joined leaf 19 as the nearest
leaf with room, taking it from 19 to 24 loads. Its own stage grew 5.1 ps,
and the new bits sit at the far end of its wire, 3.8 ps after the leaf's
older sinks::

  start:      core_clk latest 290.9 ps u_core.seed1[13] (leaf 17), earliest 247.2 ps u_sum1.u_macro, skew 43.7 ps
  revision B: core_clk latest 299.9 ps u_status_core.snapshot[29] (leaf 19), earliest 247.4 ps u_sum1.u_macro, skew 52.6 ps
  start:      port registers' mean 249.9 ps, widest +18.2 ps u_core.seed0[23] (leaf 17)
  revision B: port registers' mean 250.3 ps, widest +27.4 ps u_status_core.snapshot[29] (leaf 19)

The snapshot bits are port registers in the clock check's sense, so the same
five bits set both the new latest sink and the widest port register. The
earliest sink did not move. The tall derivative's skew grew 3.4 ps the same
way (leaf ``clkbuf_leaf_1_core_clk_tap0``, 9 to 20 loads, 11 new sinks, new
latest sink ``u_filter.u_status_core.snapshot[22]`` at 309.9 ps). In the
base, the narrower revision and the single-log derivative skew moved by at
most 0.1 ps.

Leaves that gained sinks slowed by up to 10.4 ps (narrower,
``clkbuf_leaf_9_core_clk_tap1``, 13 to 24 loads), and every register on
them moved with them; the registers' hold and setup margins that this cost
are inside the sign-off figures of release-1.8.

hrdata's earliest arrival at FF, one corner a session
-----------------------------------------------------

``make revb-port-delays-umq_filter`` read SS and FF in one session, and
``make revb-new-paths-NAME`` loaded both while it reported SS. As a timer can
mix the clock latencies of corners loaded together, both now load one
corner a session (commit after 81fa78d). On the base, all 64 hrdata figures
of the new target (latest at SS, earliest at FF, start and revision B) equal
the old one-session figures to 0.1 ps (hrdata[12] 130.6 and 146.9 ps at
FF, hrdata[16] 143.2 and 129.8 ps), and the three new-path lines are the
same (+173.2, +212.1 and +173.2 ps), so the integration notes' figures and
release-1.8's stand. ``check-snapshot``, whose paths cross from core_clk to
fab_clk, loads SS alone as well; on all five revisions B its 33 lines per
layout are the same as with both corners loaded (worst +684.0 base, +699.3
narrower, +574.5 grade, +715.4 single log, +672.1 ps tall), and its case
snapshot-bits-missing still ends in its FAIL.

What would remove them
----------------------

Both causes lie in the change stage's choices, not in the layouts it started
from: a copied cone ends at a register's own output rather than at the
buffered net that already carries the signal (the same cause as the setup
loss on ``u_displace.active``), and a new flop joins the nearest leaf with
room rather than a leaf whose arrival matches the register's neighbours.
Neither was changed here: the released revisions B stand as they are, within
every limit, and the views carry the moved figures.
