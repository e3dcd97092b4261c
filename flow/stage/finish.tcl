source flow/stage/common.tcl
set stage_dir $build_dir/finish
file mkdir $stage_dir

open_stage $build_dir/route/4_route.odb
set ::clock_tree_built 1
read_constraints $constraints $macro_masters $scan_enable_port
set_propagated_clock [all_clocks]
global_connect

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$design.spef

require_connected_supplies {VDD VSS} $stage_dir
file delete $stage_dir/ir_drop.rpt
# The drop at the timer's default activity compares layouts with each
# other. It prices the cells at about 3.5 times their workload power, so
# sign-off's figure on the workload answers the limit.
set limits_file signoff/$design.limits.toml
if {[info exists ::env(UMQ_GRADE)] && [file readable signoff/${design}_$::env(UMQ_GRADE).limits.toml]} {
  set limits_file signoff/${design}_$::env(UMQ_GRADE).limits.toml
}
set ir_drop [report_ir_drop {VDD VSS} ss $supply_voltage \
  [limit_macro_powers $limits_file] $stage_dir/ir_drop.rpt]
require_constrained $stage_dir/check_setup.rpt
report_paths $stage_dir/timing.rpt ss 20
write_summary $stage_dir/summary.txt [dict merge [area_summary] [timing_summary] \
  [dict create ir_drop_default_activity_pct $ir_drop]]
save_stage $stage_dir 5_finish.odb $design
write_sdc $stage_dir/$design.sdc
exit
