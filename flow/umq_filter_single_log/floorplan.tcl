# umq_filter_single_log floorplan: the base's
source flow/umq_filter/floorplan.tcl
