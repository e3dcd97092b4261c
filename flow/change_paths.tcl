# Paths through the metal change at one corner, before or after it
# FLOW_LAYOUT_DB names the database, whose SPEF lies beside it.

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
source flow/[flow_setting FLOW_DESIGN umq_filter]/setup.tcl

set corner [string toupper [flow_setting CHANGE_CORNER SS]]
set layout [flow_setting FLOW_LAYOUT_DB $build_dir/metal/6_metal.odb]
set parasitics [file dirname $layout]/$design.spef
foreach file [list $layout $parasitics] {
  if {![file readable $file]} {
    flow_fail "$file not found"
  }
}

# One corner a session, as sign-off times them.
read_kit $platform_dir $flavors $macro_masters [dict create [string tolower $corner] $corner]
set_kit_parasitics $platform_dir
read_db $layout
set ::clock_tree_built 1
read_constraints $constraints $macro_masters $scan_enable_port
set_case_analysis 0 [get_ports $scan_enable_port]
set_propagated_clock [all_clocks]
read_spef $parasitics

set endpoints [list [get_ports {hrdata[0]}] [get_ports {hrdata[11]}] [get_ports {hrdata[12]}] \
  [get_pins {u_ahb_regs.error_first*/D}]]
foreach delay {max min} {
  foreach endpoint $endpoints {
    report_checks -path_delay $delay -to $endpoint -fields {fanout cap} -digits 1
  }
}
