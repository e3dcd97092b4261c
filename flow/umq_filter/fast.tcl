# umq_filter at 1.2 GHz, settings by stage on top of the design's
#
# The grade's core period and port budgets come from the grade table through
# the constraints, and every setting of the flow is the base's. A setting that
# differs goes here, with its reason.
