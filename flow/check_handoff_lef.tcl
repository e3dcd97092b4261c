# Abstract of the block read back against the finished layout

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/[flow_setting FLOW_DESIGN umq_filter]/setup.tcl
set handoff_dir [flow_setting FLOW_HANDOFF build/handoff/$design]
set abstract [flow_setting FLOW_CHECK_LEF $handoff_dir/$design.lef]
set layout [file dirname [flow_setting FLOW_LAYOUT_DB $build_dir/metal/6_metal.odb]]/$design.def

proc verdict {result figure} {
  puts "handoff lef: $result, $figure"
  exit [expr {$result ne "PASS"}]
}

foreach file [list $abstract $layout] {
  if {![file readable $file] || [file size $file] == 0} {
    verdict FAIL "$file is missing or empty"
  }
}
read_kit_lefs $platform_dir $flavors $macro_masters
if {[catch {read_def $layout} message]} {
  verdict FAIL "$layout cannot be read: $message"
}
if {[catch {read_lef $abstract} message]} {
  verdict FAIL "$abstract cannot be read: $message"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  verdict FAIL "$abstract has no macro $design"
}
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set faults {}

# outline
set die [$block getDieArea]
if {[$master getType] ne "BLOCK"} {
  lappend faults "class [$master getType], not BLOCK"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend faults [format "size %.3f by %.3f um, the die is %.3f by %.3f um" \
    [expr {double([$master getWidth]) / $unit}] [expr {double([$master getHeight]) / $unit}] \
    [expr {double([$die dx]) / $unit}] [expr {double([$die dy]) / $unit}]]
}

# pins
# Every port must be a pin with the direction and the shapes of the layout,
# taken relative to the die's lower left corner.
set origin_x [$die xMin]
set origin_y [$die yMin]
set shape_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend faults "no pin $name"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    lappend faults "pin $name is [$mterm getIoType], the port is [$bterm getIoType]"
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [list [[$box getTechLayer] getName] [expr {[$box xMin] - $origin_x}] \
        [expr {[$box yMin] - $origin_y}] [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}]]
    }
  }
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $expected] == 0} {
    lappend faults "port $name has no shape in the layout"
  } elseif {[llength $found] != [llength $expected]} {
    lappend faults "pin $name has [llength $found] shapes, the port [llength $expected]"
  } elseif {[lsort $found] ne [lsort $expected]} {
    lappend faults "pin $name has shapes other than those of the port"
  }
  incr shape_count [llength $found]
}
set pin_count [llength [$master getMTerms]]
set port_count [llength [$block getBTerms]]
if {$pin_count != $port_count} {
  lappend faults "$pin_count pins for $port_count ports"
}

# macro cover
# Each macro must lie under an obstruction on every signal layer, so that the
# chip routes nothing through it.
lassign [split $signal_layers -] bottom top
set bottom_level [[[ord::get_db_tech] findLayer $bottom] getRoutingLevel]
set top_level [[[ord::get_db_tech] findLayer $top] getRoutingLevel]
set obstructions {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq "NULL"} {
    continue
  }
  dict lappend obstructions [[$box getTechLayer] getName] $box
}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  set outline [$inst getBBox]
  foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $bottom_level || $level > $top_level} {
      continue
    }
    set covered 0
    if {[dict exists $obstructions [$layer getName]]} {
      foreach box [dict get $obstructions [$layer getName]] {
        if {[$box xMin] <= [$outline xMin] - $origin_x && [$box yMin] <= [$outline yMin] - $origin_y
            && [$box xMax] >= [$outline xMax] - $origin_x && [$box yMax] >= [$outline yMax] - $origin_y} {
          set covered 1
          break
        }
      }
    }
    if {!$covered} {
      lappend faults "[$inst getName] is not covered on [$layer getName]"
    }
  }
}
# the index and summary's eight macros and those of the log
set expected_macros [expr {8 + [llength $log_macros] / 4}]
if {$macro_count != $expected_macros} {
  lappend faults "$macro_count macros in the layout, $expected_macros expected"
}

set figure [format "%.3f by %.3f um, %d pins with %d shapes, %d macros" \
  [expr {double([$master getWidth]) / $unit}] [expr {double([$master getHeight]) / $unit}] \
  $pin_count $shape_count $macro_count]
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    puts "    $fault"
  }
  verdict FAIL "[llength $faults] fault(s), $figure"
}
verdict PASS "$figure, each under obstructions on $signal_layers"
