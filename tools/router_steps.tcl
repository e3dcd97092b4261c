# Layout steps that take the router's own commands and options (laypnr)
#
# The layout scripts reach them through these procs, with plain settings, so
# that another router needs only new definitions here.

# Estimates before extraction are priced from the extraction rules. Without
# them laypnr prices wires from the layer values of the kit alone, which put
# the grade's long scan-in wires 5 ps slower at FF than the extraction.
proc estimate_from_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Options of hold repair. By default laypnr also pads ends that meet the
# hold margin narrowly: on the grade's extracted wires one round took 1,030
# buffers for 8 ends under the margin, and 11 with -hold_missed_only, which
# pads only the ends under it.
proc hold_repair_options {missed_only} {
  if {$missed_only} {
    return {-hold_missed_only}
  }
  return {}
}
