# Sign-off of revision B of umq_filter_tall
# The limits are those of the configuration that it starts from. The layout
# is the derivative's release-1.7 layout, changed in every layer by
# eco/revb/change.tcl, and synth is the synthesis of revision B's RTL,
# against which the changed netlist is proved.
include = "signoff/umq_filter_tall.limits.toml"
name = "umq_filter_tall-revb"
design = "build/revb/src/designs/umq_filter_tall.json"

[files]
synth = "build/revb/umq_filter_tall/synth/umq_filter_tall.v"
def = "build/revb/umq_filter_tall/change/umq_filter_tall.def"
gds = "build/revb/umq_filter_tall/change/umq_filter_tall.gds"

# Change on the released layout
# Ports, pins, their order, the outline and the place of every start cell
# stay as in the start layout. The cells listed are those that the change
# removed, each with its reason in the change's record (revb.txt).
[frozen]
start = "build/umq_filter_tall/eco/umq_filter_tall.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_22388_",
  "_22411_",
  "_22413_",
  "_22415_",
  "_22417_",
  "_22419_",
  "_22421_",
  "_22390_",
  "_22392_",
  "_22394_",
  "_22396_",
  "_22399_",
  "_22401_",
  "_22403_",
  "_22405_",
  "_22407_",
  "_38450_",
  "_38417_",
  "_38436_",
  "_38444_",
  "_36486_",
  "_36485_",
  "_22387_",
  "_22410_",
  "_22412_",
  "_22414_",
  "_22416_",
  "_22418_",
  "_22420_",
  "_22389_",
  "_22391_",
  "_22393_",
  "_22395_",
  "_22398_",
  "_22400_",
  "_22402_",
  "_22404_",
  "_22406_",
  "_36484_",
  "_38435_",
  "_38442_",
  "_38443_",
  "_31304_",
  "_22386_",
  "_38416_",
  "rebuffer975",
  "_31303_",
  "_31278_",
  "_31302_",
  "_31301_",
  "_31298_",
  "_31300_",
  "_31299_"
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
to = ["u_filter.u_fab_reset_core_sync.*"]
reason = "AHB-Lite HRESETn, which reaches the core domain only through its own umq_reset_sync"

# Handshakes between core_clk and fab_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_filter.u_apply_fabric.apply_req", "u_filter.u_apply_core.apply_ack", "u_filter.u_status_fabric.status_req", "u_filter.u_status_core.status_ack"]
reason = "four-phase request and acknowledge of the APPLY and STATUS handshakes, each into a umq_sync"

[[crossing]]
scheme = "qualified"
from = ["u_filter.u_apply_fabric.req_seed0", "u_filter.u_apply_fabric.req_seed1"]
reason = "the fabric copies of the seeds hold still while the APPLY request is high, and the core loads them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_filter.u_apply_core.taken_held"]
reason = "the APPLY outcome holds still while the acknowledge is high, and the fabric takes it on its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_filter.u_status_core.snapshot"]
reason = "the status snapshot changes only while the acknowledge is low, and the fabric takes it on its synchronized acknowledge"

# Structure
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats BUSY as IDLE and SEQ as NONSEQ (interface specification, section Registers, Responses), so htrans[0] changes nothing"
