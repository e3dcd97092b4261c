# Sign-off of revision B of the narrower revision of umq_filter
# The limits are those of the configuration that it starts from. The layout
# is the narrower revision's release-1.2 layout with metal revision 1,
# changed in every layer by eco/revb/change.tcl, whose cones join the start
# nets proved equal to theirs (eco/revb/share.py) instead of copying them.
# synth is the synthesis of revision B's RTL, against which the changed
# netlist is proved.
include = "signoff/umq_filter.limits.toml"
name = "umq_filter-narrow-revb"
design = "build/revb/src/design.json"

[files]
synth = "build/revb/umq_filter_narrow/synth/umq_filter.v"
def = "build/revb/umq_filter_narrow/change/umq_filter.def"
gds = "build/revb/umq_filter_narrow/change/umq_filter.gds"

# Change on the released layout
# Ports, pins, their order, the outline and the place of every start cell
# stay as in the start layout. The cells listed are those that the change
# removed, each with its reason in the change's record (revb.txt).
[frozen]
start = "build/umq_filter_narrow/metal/umq_filter.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_22523_",
  "_22525_",
  "_22527_",
  "_22529_",
  "_22499_",
  "_22501_",
  "_22503_",
  "_22505_",
  "_22507_",
  "_22509_",
  "_22511_",
  "_22513_",
  "_22515_",
  "_38637_",
  "_38658_",
  "_38666_",
  "_36636_",
  "_36634_",
  "_22497_",
  "_22526_",
  "_22498_",
  "_38636_",
  "_38657_",
  "_38665_",
  "_36629_",
  "rebuffer5885",
  "_36633_",
  "_22519_",
  "_22521_",
  "_38634_",
  "_36627_",
  "_36628_",
  "_36632_",
  "_22518_",
  "_22520_",
  "_38670_"
]
reason = "cells of the old error, read-data, APPLY acknowledge, ready and hold cones, which drive nothing once revision B's cones take their pins"

# Targets of the change: no start cell moves
[[goal]]
figure = "cells_moved"
max = 0

# Outline of this revision
[[goal]]
figure = "core_width_um"
min = 206.92
max = 206.94

[[goal]]
figure = "core_height_um"
min = 136.07
max = 136.09

# Utilization band of the narrowing, which holds here as on the narrower
# revision's own sign-off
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
