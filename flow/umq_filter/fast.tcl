# umq_filter at 1.2 GHz, settings by stage on top of the design's
#
# The grade's core period and port budgets come from the grade table through
# the constraints. The settings below are the grade's own; the 1.06 GHz
# layouts leave each of them off.

# estimates
# The repair before detailed routing priced the long scan-in wires from the
# kit's layer values and passed ends that the extraction then failed by up to
# 13 ps. Estimates from the extraction rules left 6 ps on the worst of them.
set estimate_rules 1

# clock tree
# Chain neighbours on different clock leaves took most of the hold buffers,
# so the tree stage stitches the chains again with the flops of a leaf side
# by side.
set scan_leaf_order 1

# timing repair
# Hold repair pads only the ends under the margin. Padding the ends that meet
# it narrowly took most of the grade's hold buffers.
set hold_missed_only 1

# A series run of two or three hold buffers becomes one hold cell of about
# the same delay at FF, where setup keeps its margin.
set hold_run_cells 1

# After the repair on global routes, cells move to a higher Vt (SLVT first,
# then LVT, flops included) where setup at SS keeps this much slack and hold
# at FF its margin. The margin is the grade's 25 ps setup target plus about
# 10 ps for the change from global routes to the extraction.
set vt_move_margin 35.0

# eco
# The eco round repairs hold on the same extraction as sign-off, so it ends
# exactly at its margin. Three more picoseconds keep the grade's hold at FF
# clear of its 10 ps target.
set eco_hold_margin 13.0
