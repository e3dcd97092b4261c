# umq_filter_tall power grid: the base's
source flow/umq_filter/pdn.tcl
