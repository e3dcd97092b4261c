# umq_filter_tall clock trees: the base's, on the tall core's columns
source flow/umq_filter/clock.tcl
