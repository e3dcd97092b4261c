# Loaded first by every stage

foreach library {stage kit floorplan scan clock checks report hold_cells scan_order vt_moves ports} {
  source flow/lib/$library.tcl
}
source tools/router_steps.tcl
source flow/[flow_setting FLOW_DESIGN umq_filter]/setup.tcl
# a revision's own settings on top of the design's
foreach settings [flow_setting FLOW_SETTINGS {}] {
  source $settings
}
if {![info exists stage_corners]} {
  set stage_corners $corners
}
read_kit $platform_dir $flavors $macro_masters $stage_corners
set_kit_parasitics $platform_dir
if {$estimate_rules} {
  estimate_from_extraction_rules $platform_dir/rcx_patterns.rules
}
