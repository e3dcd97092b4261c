# Logic of the narrower revision against the base, both with metal revision 1
# Run with --only frozen (make narrow-logic). The start is the base's placed
# netlist with the same change (the CI stage metal_placed), since two clock
# trees built apart cannot be compared gate for gate. Only repair buffering,
# sizing and the spares that serve the change may differ.
include = "signoff/umq_filter.limits.toml"
name = "umq_filter-narrow-logic"
design = "design.json"

[files]
synth = "build/umq_filter/synth/umq_filter.v"
def = "build/umq_filter_narrow/metal/umq_filter.def"
gds = "build/umq_filter_narrow/metal/umq_filter.gds"

[frozen]
start = "build/umq_filter/metal_placed/umq_filter.v"
keep = ["ports", "logic"]
except = ["spare_*", "u_ahb_regs.seed1[14]", "u_apply_fabric.req_seed0[19]"]
reason = "each revision serves the change from spares of its own clusters, inserted by the same rule in its own outline, so which spare cell holds which gate of the change may differ, and the spare flop joins the scan chain ahead of the fabric register nearest to it, u_ahb_regs.seed1[14] in the base and u_apply_fabric.req_seed0[19] in the narrower revision, whose scan inputs therefore differ"

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]
