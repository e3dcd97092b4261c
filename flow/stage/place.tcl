set stage_corners {ss SS}
source flow/stage/common.tcl
set stage_dir $build_dir/place
file mkdir $stage_dir

open_stage $build_dir/floorplan/1_floorplan.odb
require_legal_macros $site_width $row_height
read_constraints $constraints $macro_masters $scan_enable_port
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, then chains by location
global_placement -timing_driven -density $placement_density
scan_stitch $scan_chains $scan_in_port $scan_out_port $buffer_master

# port buffers and electrical repair, scan enable tree included
buffer_ports
estimate_parasitics -placement
repair_design
if {$keep_port_buffers} {
  lassign [keep_port_buffers $port_buffer_master [list core_clk fab_clk $scan_enable_port]] \
    inserted kept
  puts "port buffers: $inserted inserted, $kept kept from the repairs"
}

global_placement -incremental -timing_driven -density $placement_density
estimate_parasitics -placement
repair_timing -setup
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
