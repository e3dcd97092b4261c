# Sign-off of revision B of umq_filter at 1.2 GHz
# The limits are those of the configuration that it starts from. The layout
# is the grade's release-1.4 layout, changed in every layer by
# eco/revb/change.tcl, and synth is the synthesis of revision B's RTL,
# against which the changed netlist is proved.
include = "signoff/umq_filter_fast.limits.toml"
name = "umq_filter_fast-revb"
design = "build/revb/src/design_fast.json"

[files]
synth = "build/revb/umq_filter_fast/synth/umq_filter.v"
def = "build/revb/umq_filter_fast/change/umq_filter.def"
gds = "build/revb/umq_filter_fast/change/umq_filter.gds"

# Change on the released layout
# Ports, pins, their order, the outline and the place of every start cell
# stay as in the start layout. The cells listed are those that the change
# removed, each with its reason in the change's record (revb.txt).
[frozen]
start = "build/umq_filter_fast/eco/umq_filter.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_22550_",
  "_22572_",
  "_22574_",
  "_22576_",
  "_22578_",
  "_22580_",
  "_22582_",
  "_22552_",
  "_22554_",
  "_22556_",
  "_22558_",
  "_22560_",
  "_22562_",
  "_22564_",
  "_22566_",
  "_22568_",
  "_38807_",
  "_38777_",
  "_38794_",
  "_38801_",
  "_36870_",
  "_36869_",
  "_22549_",
  "_22571_",
  "_22573_",
  "_22575_",
  "_22577_",
  "_22579_",
  "_22581_",
  "_22551_",
  "_22553_",
  "_22555_",
  "_22557_",
  "_22559_",
  "_22561_",
  "_22563_",
  "_22565_",
  "_22567_",
  "_38776_",
  "_38793_",
  "_38799_",
  "_38800_",
  "_36868_",
  "_38775_",
  "rebuffer6774",
  "remap7079",
  "_36864_",
  "_36865_",
  "_36866_",
  "_36863_",
  "_36861_",
  "_36862_",
  "_36860_"
]
reason = "cells of the old error, read-data, APPLY acknowledge, ready and hold cones, which drive nothing once revision B's cones take their pins"

# Targets of the change: no start cell moves
[[goal]]
figure = "cells_moved"
max = 0

# Modes
# UMQ_GRADE picks the grade's core period and port budgets from the grade
# table, which the functional constraints read.
[[mode]]
name = "func"
sdc = ["constraints/umq_filter.func.sdc"]
vars = { UMQ_GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/umq_filter.shift.sdc"]
vars = { UMQ_GRADE = "fast" }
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
