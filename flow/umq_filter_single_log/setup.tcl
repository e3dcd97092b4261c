# umq_filter_single_log settings, by stage: the base's, with the log in one
# macro

source flow/umq_filter/setup.tcl
set design umq_filter_single_log
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram7_256x256}

# floorplan
# The outline is the base's, so placed_area stays the base's figure. The one
# log macro stands where u_log1 stood, flush with the east edge with its pins
# to the west, where the write data come from, and its read data pins low on
# that edge, just above the result queue.
set log_macros {u_log fakeram7_256x256 east R0}

# clock tree
set clock_column_macros {fakeram_256x128 u_key0 fakeram_256x128 u_key1 fakeram7_64x256 u_sum0
                         fakeram7_256x256 u_log}

# placement
# The timing-driven placement left nine header inputs on inverters of their
# own, which the port buffering took for buffers, and a repair removed four
# more port buffers, so sign-off found 13 ports without one. Each port gets
# its buffer after the first repair and keeps it.
set keep_port_buffers 1

# estimates
# The repair before detailed routing priced wires from the kit's layer
# values, and the extracted layout lost 5 ps of hold at SS against the
# routed estimate. Estimates from the extraction rules close most of that
# gap, as on the 1.2 GHz grade.
set estimate_rules 1

# clock tree
# Chain neighbours on different clock leaves take hold buffers, so the tree
# stage stitches the chains again with the flops of a leaf side by side.
set scan_leaf_order 1

# timing repair
# The ECO round padded 1,268 ends to the 10 ps margin where 4 missed it, so
# hold repair pads only the ends under the margin.
set hold_missed_only 1

# spare cells
# The tree and the hold repair put cells into the rows west of the log macro,
# which placement had left nearly empty, 32 to 42 um from the nearest
# cluster, so every row's space is held within reach, not only the placed
# cells.
set spare_row_cover 1
