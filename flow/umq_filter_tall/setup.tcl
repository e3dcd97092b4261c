# umq_filter_tall settings, by stage: the base's, in a tall outline

source flow/umq_filter/setup.tcl
set design umq_filter_tall

# The thin top puts every instance of the base under u_filter.
set instance_prefix u_filter.

# floorplan
# The base's core area (placed_area at 50%) at 1:1.6, width to height. The
# west column holds the request registers, arbiter, hash and stash, and the
# band between the north and south macro rows carries the data flow east.
set aspect_ratio 0.625
set west_column 24.0
set channel 12.0
set log_macros {u_filter.u_log0 fakeram_256x128 east R0 u_filter.u_log1 fakeram_256x128 east MX}
set west_pin_pitch 0.72
set south_pin_pitch 0.48

# clock tree
# Taps split at the west edges of the table, summary and log columns, and
# the trunk runs along the middle of the band.
set clock_column_macros {fakeram_256x128 u_filter.u_key0 fakeram7_64x256 u_filter.u_sum0
                         fakeram_256x128 u_filter.u_log0}
set clock_trunk_y 110.0

# floorplan rules
# Wrappers by side and orientation (- for a chain macro, flush with neither
# edge), each row west to east, and the pairs that share a column.
set macro_plan {
  u_key0 north MY    u_chain0 - R0   u_link0 north R0   u_sum0 north MY
  u_key1 south R180  u_chain1 - MX   u_link1 south MX   u_sum1 south R180
}
set macro_rows {{u_key0 u_chain0 u_sum0} {u_key1 u_chain1 u_sum1}}
set macro_columns {u_key0 u_key1 u_chain0 u_link0 u_chain1 u_link1 u_chain0 u_chain1 u_sum0 u_sum1}

# spare cells
# The fabric registers spread 62 um up the west column, where the base's
# spread 31 um along the south edge, and four equal shares of them left one
# register out of the 30 um reach, so the fabric gets five clusters.
set spare_fabric_clusters 5

# timing repair
# Of the first layout's 4,699 hold buffers, 3,825 sat on scan inputs, and
# the tree, route and ECO repairs padded ends that already met the 10 ps
# margin (the ECO round alone added 1,260), so hold repair pads only the
# ends under the margin.
set hold_missed_only 1
