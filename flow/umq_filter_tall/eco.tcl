# umq_filter_tall ECO round: the base's, then slew repair

source flow/umq_filter/eco.tcl

# In the second layout a hold buffer of the route stage (hold7987, a BUFx2)
# drove one write-data bit into both log macros, from the band to the north
# and the south row, and sign-off's extraction put its slew at 369 ps at SS,
# over the 320 ps limit. Every driver over 80% of its slew limit on the
# extracted wires is repaired here.
repair_design -slew_margin 20
