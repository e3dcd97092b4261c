# umq_filter_tall ECO round: the base's
source flow/umq_filter/eco.tcl
