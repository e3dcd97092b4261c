source flow/stage/common.tcl
set stage_dir $build_dir/route
file mkdir $stage_dir

open_stage $build_dir/cts/3_cts.odb
set ::clock_tree_built 1
read_constraints $constraints $macro_masters $scan_enable_port
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
restore_net_layers

# global route, then repair on its parasitics
global_route -congestion_report_file $stage_dir/congestion.rpt
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -hold -hold_margin $hold_margin {*}$repair_options
detailed_placement
global_route -end_incremental

# Fillers and decaps go in ahead of detailed routing, because decaps added
# after it can break spacing to the wires.
filler_placement $fill_masters
global_connect
check_placement -verbose

detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $stage_dir/drc.rpt
set violations [route_violations $stage_dir/drc.rpt]
puts "route: $violations violations left"

require_connected_supplies {VDD VSS} $stage_dir
report_paths $stage_dir/timing.rpt ss 20
write_summary $stage_dir/summary.txt [dict merge [area_summary] [timing_summary] \
  [dict create router_violations $violations]]
save_stage $stage_dir 4_route.odb $design
if {$violations > 0} {
  flow_fail "$violations routing violations (see $stage_dir/drc.rpt)"
}
exit
