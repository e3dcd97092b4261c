source flow/stage/common.tcl
set stage_dir $build_dir/cts
file mkdir $stage_dir

open_stage $build_dir/spares/2_spares.odb
read_constraints $constraints $macro_masters $scan_enable_port
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/$design/clock.tcl

# The constraints are read again behind the tree, so that port delays count
# from the mean clock arrival.
set ::clock_tree_built 1
read_constraints $constraints $macro_masters $scan_enable_port
set_propagated_clock [all_clocks]
set_macro_hold_uncertainty clk $sram_hold_uncertainty
estimate_parasitics -placement

# chains by clock leaf, once the leaves are known
if {$scan_leaf_order} {
  scan_restitch_by_leaf $scan_chains $scan_in_port $scan_out_port
  estimate_parasitics -placement
}

repair_timing -setup -hold -hold_margin $hold_margin \
  {*}[hold_repair_options $hold_missed_only] -max_buffer_percent 40 {*}$repair_options
if {$hold_run_cells} {
  merge_hold_runs $setup_margin $hold_margin -placement
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

require_legal_macros $site_width $row_height
require_connected_supplies {VDD VSS} $stage_dir
require_constrained $stage_dir/check_setup.rpt

report_to $stage_dir/clock.rpt {
  report_clock_latency
  report_clock_skew
  report_clock_skew -hold
  report_port_skew core_clk [port_names {hdr_* probe_* result_* scan_in* scan_out*}] 30.0
}
report_paths $stage_dir/timing.rpt ss 20
write_summary $stage_dir/summary.txt [dict merge [area_summary] [timing_summary]]
save_stage $stage_dir 3_cts.odb $design
exit
