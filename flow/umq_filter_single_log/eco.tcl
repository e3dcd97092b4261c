# umq_filter_single_log eco: the base's
source flow/umq_filter/eco.tcl
