# umq_filter clock trees

# Clock wires are estimated on M5, where the trunks run, in place of the
# kit's 51 ohm/um average, which overstates the insertion delay.
set_wire_rc -clock -layer M5

# The SRAM clock pins are taken off while the tree is built and hung on the
# register tree after it, so that the SRAMs are clocked with their flops.
set macro_clocks [detach_macro_clocks clk]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40
attach_macro_clocks $macro_clocks
