# Sign-off of umq_filter_single_log, the derivative with one log macro
# The log's two 256x128 are one 256x256 behind the pairing adapter. The
# derivative drops into the base's place, so its outline, ports and every pin
# shape must be those of the base's signed-off layout; cells, macros, clock
# tree and wires are its own. The layout is the finished one after an ECO
# round.
include = "signoff/umq_filter_single_log.limits.toml"
design = "designs/umq_filter_single_log.json"

[files]
synth = "build/umq_filter_single_log/synth/umq_filter_single_log.v"
def = "build/umq_filter_single_log/eco/umq_filter_single_log.def"
gds = "build/umq_filter_single_log/eco/umq_filter_single_log.gds"

# Outline and pins of the base
# The comparison reads the start layout as a design of the derivative's name,
# so it starts from the base's signed-off DEF with only its DESIGN line
# renamed, which make single-frozen-start writes and checks.
[frozen]
start = "build/umq_filter_single_log/frozen/umq_filter.def"
keep = ["pins", "outline", "ports"]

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

# The kit's fakeram7_256x256 model ORs each write into the old word, and the
# log's rows are rewritten on every lap.
[[macro]]
name = "fakeram7_256x256"
model = ["sim/macros/fakeram7_256x256.v"]

# Clock gate cell model
[sim]
models = ["sim/cells/ICGx1_ASAP7_75t_R.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement"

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
