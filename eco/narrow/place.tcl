# Placement of the narrower revision, without scan stitch or port buffers

set stage_corners {ss SS}
source flow/stage/common.tcl
source eco/narrow/setup.tcl
set stage_dir $build_dir/place
file mkdir $stage_dir

open_stage $build_dir/floorplan/1_floorplan.odb
require_legal_macros $site_width $row_height
read_constraints $constraints $macro_masters $scan_enable_port
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# port nets
# Setup repair moved a load from behind the fab_rst_n buffer onto the port
# net itself, which left the port without a buffer. The nets of the signal
# ports are kept as the base buffered them. The clock ports are left free for
# the tree.
set clock_ports [dict keys $scan_chains]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}
      || [$bterm getName] in $clock_ports} {
    continue
  }
  $net setDoNotTouch 1
}

global_placement -timing_driven -density $placement_density
estimate_parasitics -placement
repair_design

global_placement -incremental -timing_driven -density $placement_density
estimate_parasitics -placement
repair_timing -setup {*}$repair_options
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

require_legal_macros $site_width $row_height
require_connected_supplies {VDD VSS} $stage_dir
require_constrained $stage_dir/check_setup.rpt

lassign [buffer_tree [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]] \
  enable_loads enable_buffers enable_fanout
report_paths $stage_dir/timing.rpt ss 20
write_summary $stage_dir/summary.txt [dict merge [area_summary] [timing_summary] \
  [dict create scan_enable_loads $enable_loads scan_enable_buffers $enable_buffers \
     scan_enable_fanout $enable_fanout]]
save_stage $stage_dir 2_place.odb $design
exit
