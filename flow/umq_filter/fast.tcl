# umq_filter at 1.2 GHz, settings by stage on top of the design's
#
# The grade's core period and port budgets come from the grade table through
# the constraints. Each setting below differs from the base's for the reason
# that stands with it.

# timing repair
# With the base's 10 ps the grade's first routed layout met hold at FF by
# 3.8 ps in sign-off (the base 7.7 ps): the tighter setup repair sizes up and
# swaps to faster cells on paths that are short too. The grade repairs hold
# to 15 ps, as the narrower revision does.
set hold_margin 15.0
