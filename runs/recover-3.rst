recover-3: chains stitched by clock leaf, and hold runs merged into hold cells
=============================================================================

Commit 6e1d16a adds ``scan_leaf_order``: right after the clock tree, and
before its repair, the tree stage stitches every chain again
(``scan_restitch_by_leaf`` in ``flow/lib/scan_order.tcl``) so that the flops
of one clock leaf are neighbours. Each domain keeps its chain numbers,
lengths, head nets and scan output buffers, and no chain ends on a
synchronizer's first stage. The leaves are cut into one slice a chain, west
to east, and each chain visits its leaves in a short path, with a step into
a leaf whose clock lags priced as extra distance. It also adds
``hold_run_cells``: after each repair, a series run of two or three hold
buffers becomes one HB2xp67 or HB3xp67 of about the same delay at FF
(``merge_hold_runs`` in ``flow/lib/hold_cells.tcl``), kept only where setup
at SS keeps the flow's 20 ps margin and hold does not drop.

On the grade's tree::

  scan order: chain 4, core_clk, 704 flops, leaf changes 396 -> 36 (late 313 -> 28), neighbour distance 2540 -> 1138 um
  scan order: 5087 flops in 8 chains, 20 cells removed
  [INFO RSZ-0046] Found 198 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 226 hold buffers.

Leaf changes along the chains fell from 3,448 to 363, the tree stage's ends
under the margin from 2,011 (recover-2) to 198, and its hold buffers from
2,068 to 226. With 97 more from routing and 6 from the eco round, less 56
removed by the merge, the layout ended with 273 hold cells in 25,454 cells.
``make fast-checks`` passed, the scan shift check among them (8 chains of
5,087 flops, 2,593 bits compared).

Sign-off of the slack, IR and electrical checks
(``signoff run ... --only slack,ir,electrical``) then failed::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 10 pins over; worst hold7969/Y 0.3908 ns (at most 0.32)
  PASS  slack        42 of 42 items passed
  figures: setup_slack_ns=0.039919 hold_slack_ns=0.009345

The ten pins are outputs of merged hold cells (HB2xp67) that drive long
wires. The cell is weaker than the two BUFx2 it replaced, and the repair of
slew limits runs before the merge. The merge now also puts back a swap whose
output breaks a slew or load limit (``limit_violators``); in the next layout
it put back 4 swaps at the tree stage and 14 at routing for that reason.
Hold at FF read +9.3 ps, which meets sign-off but not the recovery's target
of +10 ps, because the eco round repairs to its 10 ps margin on the same
extraction that sign-off reads and some ends sit just under it (recover-4).
