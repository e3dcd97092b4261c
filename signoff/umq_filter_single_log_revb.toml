# Sign-off of revision B of umq_filter_single_log
# The limits are those of the configuration that it starts from. The layout
# is the derivative's release-1.6 layout, changed in every layer by
# eco/revb/change.tcl, and synth is the synthesis of revision B's RTL,
# against which the changed netlist is proved.
include = "signoff/umq_filter_single_log.limits.toml"
name = "umq_filter_single_log-revb"
design = "build/revb/src/designs/umq_filter_single_log.json"

[files]
synth = "build/revb/umq_filter_single_log/synth/umq_filter_single_log.v"
def = "build/revb/umq_filter_single_log/change/umq_filter_single_log.def"
gds = "build/revb/umq_filter_single_log/change/umq_filter_single_log.gds"

# Change on the released layout
# Ports, pins, their order, the outline and the place of every start cell
# stay as in the start layout. The cells listed are those that the change
# removed, each with its reason in the change's record (revb.txt).
[frozen]
start = "build/umq_filter_single_log/eco/umq_filter_single_log.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_22997_",
  "_23019_",
  "_23021_",
  "_23023_",
  "_23025_",
  "_23027_",
  "_23029_",
  "_22999_",
  "_23001_",
  "_23003_",
  "_23005_",
  "_23007_",
  "_23009_",
  "_23011_",
  "_23013_",
  "_23015_",
  "hold7624",
  "_39493_",
  "_39515_",
  "_39523_",
  "_37558_",
  "_37557_",
  "_22996_",
  "_23018_",
  "_23020_",
  "_23022_",
  "_23024_",
  "_23026_",
  "_23028_",
  "_22998_",
  "_23000_",
  "_23002_",
  "_23004_",
  "_23006_",
  "_23008_",
  "_23010_",
  "_23012_",
  "_23014_",
  "_39529_",
  "_39492_",
  "_39514_",
  "_39522_",
  "_37556_",
  "_35485_",
  "_39490_",
  "_37555_",
  "_37549_",
  "_37553_",
  "_37554_",
  "_37551_",
  "_37552_",
  "_25261_",
  "_34009_",
  "_37550_"
]
reason = "cells of the old error, read-data, APPLY acknowledge, ready and hold cones, which drive nothing once revision B's cones take their pins"

# Targets of the change: no start cell moves
[[goal]]
figure = "cells_moved"
max = 0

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
