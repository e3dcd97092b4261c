# umq_filter_single_log pdn: the base's
source flow/umq_filter/pdn.tcl
