source flow/stage/common.tcl
set stage_dir $build_dir/eco
file mkdir $stage_dir

open_stage $build_dir/finish/5_finish.odb
set ::clock_tree_built 1
read_constraints $constraints $macro_masters $scan_enable_port
set_propagated_clock [all_clocks]
set_macro_hold_uncertainty clk $sram_hold_uncertainty
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
define_process_corner -ext_model_index 0 X
read_spef $build_dir/finish/$design.spef

# Decaps are fill too here, and go with the fillers, so that new cells find
# room in the rows. The fill stage after the edits puts both back.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    odb::dbInst_destroy $inst
  }
}

# Unchanged cells are locked, so that only new and resized cells move.
set movable {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend movable $inst
  }
}

# A net whose pins change or move in the edits loses its wires, so that the
# detailed router takes it again.
set before [net_signatures]
global_route -start_incremental
source flow/$design/eco.tcl
detailed_placement
foreach inst $movable {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set rerouted 0
dict for {net signature} [net_signatures] {
  if {![dict exists $before $net] || [dict get $before $net] ne $signature} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "eco: $rerouted nets rerouted"
global_route -end_incremental
filler_placement $fill_masters
global_connect

detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $stage_dir/drc.rpt
set violations [route_violations $stage_dir/drc.rpt]
puts "eco: $violations violations left"

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$design.spef
require_connected_supplies {VDD VSS} $stage_dir
report_paths $stage_dir/timing.rpt ss 20
write_summary $stage_dir/summary.txt [dict merge [area_summary] [timing_summary] \
  [dict create router_violations $violations]]
save_stage $stage_dir 6_eco.odb $design
if {$violations > 0} {
  flow_fail "$violations routing violations (see $stage_dir/drc.rpt)"
}
exit
