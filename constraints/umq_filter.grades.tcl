# umq_filter speed grades: the core clock period and the port budgets of each
# grade, in ps. The functional constraints read them here, and so does the
# build, for the grade's synthesis, layout and design description. Every other
# value of the constraints is common to both grades.
#
#   base  1.06 GHz, the base and the narrower revision
#   fast  1.2 GHz, a layout of its own in the base's outline and pins
#
# The port budgets are the neighbours' delays in ps, which do not scale with
# the period: the match unit and the receive DMA keep their logic.
set ::umq_grades {
  base {core_period 943 ingress_budget 380 result_budget 425}
  fast {core_period 833 ingress_budget 380 result_budget 425}
}

# The grade named by UMQ_GRADE (a Tcl or environment variable), or the base.
proc umq_grade_name {} {
  if {[info exists ::UMQ_GRADE] && $::UMQ_GRADE ne ""} {
    return $::UMQ_GRADE
  }
  if {[info exists ::env(UMQ_GRADE)] && $::env(UMQ_GRADE) ne ""} {
    return $::env(UMQ_GRADE)
  }
  return base
}

# One value of a grade; an unknown grade or key is an error.
proc umq_grade_value {grade key} {
  if {![dict exists $::umq_grades $grade $key]} {
    error "umq_filter.grades.tcl: grade '$grade' has no value '$key'"
  }
  return [dict get $::umq_grades $grade $key]
}
