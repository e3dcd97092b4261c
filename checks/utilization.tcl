# Utilization of the placed scan netlist against its target, spares apart

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/[flow_setting FLOW_DESIGN umq_filter]/setup.tcl
set layout [flow_setting CHECK_DEF $build_dir/spares/$design.def]
if {![file readable $layout]} {
  puts "check-utilization: ERROR, $layout not found"
  exit 1
}
read_kit_lefs $platform_dir $flavors $macro_masters
if {[catch {read_def $layout} message]} {
  puts "check-utilization: ERROR, $layout cannot be read: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "check-utilization: ERROR, no design in $layout"
  exit 1
}
set unit [[ord::get_db_tech] getDbUnitsPerMicron]

# areas by kind
# Fill and decap cells are left out, as sign-off counts them. The spares came
# after the outline was sized, so they are counted apart from the logic.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set spare_area 0.0
set cells 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}
            || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  } elseif {[string match $spare_prefix* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spares
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $unit}]
set core_height [expr {double([$core dy]) / $unit}]
set core_area [expr {$core_width * $core_height}]
if {$cells == 0 || $core_area <= 0.0} {
  puts "check-utilization: ERROR, $layout holds no placed cells or no core"
  exit 1
}
set placed_area [expr {$cell_area + $tap_area + $macro_area}]
set utilization [expr {100.0 * $placed_area / $core_area}]
set spare_share [expr {100.0 * $spare_area / $core_area}]

# outline for the target
# The outline is derived from the area of an earlier placement, so a point
# either way is allowed. The base is held to 50% at 1.6:1, and a revision
# gives its own target and aspect ratio.
set target [flow_setting UTILIZATION_TARGET 50.0]
set tolerance 1.0
set ratio [flow_setting UTILIZATION_RATIO 1.6]
if {![string is double -strict $target] || ![string is double -strict $ratio]
    || $target <= 0.0 || $ratio <= 0.0} {
  puts "check-utilization: ERROR, target $target% or aspect ratio $ratio is not a positive number"
  exit 1
}
set height [expr {sqrt($placed_area / ($target / 100.0) / $ratio)}]
set width [snap_down [expr {$height * $ratio}] $site_width]
set height [snap_down $height $row_height]

puts [format "layout            %s" $layout]
puts [format "cells             %d, %.1f um2" $cells $cell_area]
puts [format "taps              %.1f um2" $tap_area]
puts [format "macros            %.1f um2" $macro_area]
puts [format "spares            %d, %.1f um2, %.2f%% of the core, not counted" $spares $spare_area $spare_share]
puts [format "core              %.3f x %.3f um, %.1f um2" $core_width $core_height $core_area]
puts [format "utilization       %.2f%%" $utilization]
puts [format "outline at %g%%    core %.3f x %.3f um (%.1f um2 placed), die %.3f x %.3f um" \
        $target $width $height $placed_area \
        [expr {$width + 2 * $core_margin}] [expr {$height + 2 * $core_margin}]]

set figure [format "%.1f%% against %g%%, %g point either way, core %.1f x %.1f um for %g%% at %g:1, spares %.1f%% apart" \
              $utilization $target $tolerance $width $height $target $ratio $spare_share]
if {abs($utilization - $target) > $tolerance} {
  puts "check-utilization: FAIL, $figure"
  exit 1
}
puts "check-utilization: PASS, $figure"
exit
