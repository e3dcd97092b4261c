source flow/stage/common.tcl
set stage_dir $build_dir/route
file mkdir $stage_dir

open_stage $build_dir/cts/3_cts.odb
set ::clock_tree_built 1
read_constraints $constraints $macro_masters $scan_enable_port
set_propagated_clock [all_clocks]
set_macro_hold_uncertainty clk $sram_hold_uncertainty
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
restore_net_layers

# global route, then repair on its parasitics
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -hold -hold_margin $hold_margin \
  {*}[hold_repair_options $hold_missed_only] \
  {*}$repair_options
if {$hold_run_cells} {
  merge_hold_runs $setup_margin $hold_margin -global_routing
}
if {$vt_move_margin > 0} {
  move_to_higher_vt $vt_move_margin $hold_margin {SL L} $spare_prefix
}
detailed_placement
global_route -end_incremental

# Fillers and decaps go in ahead of detailed routing, because decaps added
# after it can break spacing to the wires.
filler_placement $fill_masters
global_connect
check_placement -verbose

set route_args [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -output_drc $stage_dir/drc.rpt]
detailed_route {*}$route_args
set violations [route_violations $stage_dir/drc.rpt]
puts "route: $violations violations left"

# A spacing fault can remain inside one wide SRAM clock wire, at a jog that
# the router keeps on every pass. The nets named in the report lose their
# wires and their wide rule and are routed once more, with every other wire in
# place. Sign-off prices those wires at the default width in any case.
if {$violations > 0} {
  set nets [violation_nets $stage_dir/drc.rpt]
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      puts "route: $name loses its rule [[$net getNonDefaultRule] getName]"
      $net setNonDefaultRule NULL
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  file rename -force $stage_dir/drc.rpt $stage_dir/drc_first.rpt
  detailed_route {*}$route_args
  set violations [route_violations $stage_dir/drc.rpt]
  puts "route: $violations violations left after rerouting [join $nets {, }]"
}

require_connected_supplies {VDD VSS} $stage_dir
report_paths $stage_dir/timing.rpt ss 20
write_summary $stage_dir/summary.txt [dict merge [area_summary] [timing_summary] \
  [dict create router_violations $violations]]
save_stage $stage_dir 4_route.odb $design
if {$violations > 0} {
  flow_fail "$violations routing violations (see $stage_dir/drc.rpt)"
}
exit
