# Sign-off of the narrower revision of umq_filter
# The limits are the base's. The layout is an ECO on the base's placed,
# scan-stitched netlist with the east edge moved in by 10.908 um, with metal
# revision 1 on top.
include = "signoff/umq_filter.limits.toml"
name = "umq_filter-narrow"
design = "design.json"

[files]
synth = "build/umq_filter/synth/umq_filter.v"
def = "build/umq_filter_narrow/metal/umq_filter.def"
gds = "build/umq_filter_narrow/metal/umq_filter.gds"

# Metal-only change
# The narrower revision takes metal revision 1 with its own spares. Cells and
# their places, fill included, pins and outline stay those of its release-1.1
# layout, which the flow builds again as its finished layout. That its logic
# still differs from the base's only in repair buffering, sizing and the
# spares that serve the change is shown by make narrow-logic.
[frozen]
start = "build/umq_filter_narrow/finish/umq_filter.def"
keep = ["base_layers", "pins", "outline", "ports"]

# Outline of this revision
[[goal]]
figure = "core_width_um"
min = 206.92
max = 206.94

[[goal]]
figure = "core_height_um"
min = 136.07
max = 136.09

[[goal]]
figure = "utilisation_pct"
min = 52.0
max = 54.5

# Modes
[[mode]]
name = "func"
sdc = ["constraints/umq_filter.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/umq_filter.shift.sdc"]

# Macro models
# The kit's fakeram7_64x256 model is an empty stub and the others OR their
# writes, so every macro is simulated with our own model.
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

# Clock gate cell model
[sim]
models = ["sim/cells/ICGx1_ASAP7_75t_R.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into eight chains in the base layout, whose placed netlist this revision starts from"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asserted asynchronously, released through umq_reset_sync in each clock domain"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset_core_sync.*"]
reason = "AHB-Lite HRESETn, which reaches the core domain only through its own umq_reset_sync"

# Handshakes between core_clk and fab_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apply_fabric.apply_req", "u_apply_core.apply_ack", "u_status_fabric.status_req", "u_status_core.status_ack"]
reason = "four-phase request and acknowledge of the APPLY and STATUS handshakes, each into a umq_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apply_fabric.req_seed0", "u_apply_fabric.req_seed1"]
reason = "the fabric copies of the seeds hold still while the APPLY request is high, and the core loads them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apply_core.taken_held"]
reason = "the APPLY outcome holds still while the acknowledge is high, and the fabric takes it on its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_status_core.snapshot"]
reason = "the status snapshot changes only while the acknowledge is low, and the fabric takes it on its synchronized acknowledge"

# Structure
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats BUSY as IDLE and SEQ as NONSEQ (interface specification, section Registers, Responses), so htrans[0] changes nothing"
