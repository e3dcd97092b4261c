set stage_corners {ss SS}
source flow/stage/common.tcl
set stage_dir $build_dir/floorplan
file mkdir $stage_dir

read_verilog $netlist
link_design $design
read_constraints $constraints $macro_masters $scan_enable_port
set_dont_use $dont_use
require_constrained $stage_dir/check_setup.rpt

source flow/$design/floorplan.tcl
source flow/$design/pdn.tcl

# scan flops go in before placement so that it sees their size
scan_swap_flops $scan_flops $scan_enable_port $inverter_master
global_connect

require_legal_macros $site_width $row_height
require_connected_supplies {VDD VSS} $stage_dir

write_summary $stage_dir/summary.txt [area_summary]
save_stage $stage_dir 1_floorplan.odb $design
exit
