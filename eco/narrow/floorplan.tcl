# Floorplan of the narrower revision, on the base's scan-stitched netlist

set stage_corners {ss SS}
source flow/stage/common.tcl
source eco/narrow/setup.tcl
set stage_dir $build_dir/floorplan
file mkdir $stage_dir

read_verilog $netlist
link_design $design
read_constraints $constraints $macro_masters $scan_enable_port
set_dont_use $dont_use
require_constrained $stage_dir/check_setup.rpt

# outline, macros, rows and taps as in the base, with the east edge moved in
source flow/$design/floorplan.tcl

# pins from the base
# Every signal pin gets its base shape back. Pins on the base's east edge move
# west with that edge and keep their y, so the result pins keep their order
# and pitch. The rest are not moved at all, because the base's south pitch
# follows the die width.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die_x1 [[$block getDieArea] xMax]
set pin_data [open $base_pins]
set restored 0
set shifted 0
while {[gets $pin_data line] >= 0} {
  if {[regexp {^# die (\S+) (\S+) (\S+) (\S+)} $line -> base_x0 base_y0 base_x1 base_y1]} {
    set shift [expr {$die_x1 - $base_x1}]
    continue
  }
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line name layer x0 y0 x1 y1 status
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_fail "base port $name is not in the netlist"
  }
  if {$x1 == $base_x1} {
    incr x0 $shift
    incr x1 $shift
    incr shifted
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus $status
  incr restored
}
close $pin_data
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
if {$restored != $signals} {
  flow_fail "$restored pins restored from $base_pins for $signals signal ports"
}
puts "pins from the base: $restored, of which $shifted moved [to_microns [expr {-$shift}]] um west"

source flow/$design/pdn.tcl
global_connect

require_legal_macros $site_width $row_height
require_connected_supplies {VDD VSS} $stage_dir

write_summary $stage_dir/summary.txt [area_summary]
save_stage $stage_dir 1_floorplan.odb $design
exit
