# umq_filter_single_log clock: the base's
source flow/umq_filter/clock.tcl
