# umq_filter at 1.2 GHz, settings by stage on top of the design's
#
# The grade's core period and port budgets come from the grade table through
# the constraints, and every setting of the flow is the base's. A setting that
# differs goes here, with its reason.

# timing repair
# The repair before detailed routing priced the long scan-in wires from the
# kit's layer values and passed ends that the extraction then failed by up to
# 13 ps. Estimates from the extraction rules left 6 ps on the worst of them.
set estimate_rules 1

# Hold repair pads only the ends under the margin. Padding the ends that meet
# it narrowly took most of the grade's hold buffers.
set hold_missed_only 1

# A series run of two or three hold buffers becomes one hold cell of about
# the same delay at FF, where setup keeps its margin.
set hold_run_cells 1

# scan
# Chain neighbours on different clock leaves took most of the hold buffers,
# so the tree stage stitches the chains again with the flops of a leaf side
# by side.
set scan_leaf_order 1
