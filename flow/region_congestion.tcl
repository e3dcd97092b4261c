# Global-route demand over regions of the core, before detailed routing
#
# Routes the clock-tree database globally, as the route stage does, and reads
# its guides. For each gcell and layer, demand is the nets whose guides cover
# that gcell and capacity the layer's tracks across it. The report gives the
# worst and mean use per layer over each region: the band between the macro
# rows (between the keep-outs of the log macros, full width), and the channel
# of each table (between key and chain macro, over the height both cover).
# Guides reach a gcell past each pin and the power grid is not taken off the
# capacity, so the figures read high on M4 at pin edges and low on M5 and
# M6. The router's own overflow count after global routing (route.log) stays
# the verdict. The use of every gcell goes to REGION_MAP for the picture that
# flow/congestion_map.py draws.

source flow/stage/common.tcl

set layout [flow_setting FLOW_REPORT_DB $build_dir/cts/3_cts.odb]
set report [flow_setting REGION_REPORT $build_dir/cts/region_congestion.txt]
set map [flow_setting REGION_MAP [file rootname $report].csv]
set guides [file rootname $report].guide

open_stage $layout
set ::clock_tree_built 1
read_constraints $constraints $macro_masters $scan_enable_port
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
restore_net_layers
global_route -guide_file $guides

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

# guides: a net name, then boxes "x0 y0 x1 y1 layer" between parentheses
set channel [open $guides]
set gcell 0
set boxes {}
set net ""
while {[gets $channel line] >= 0} {
  set words [split [string trim $line]]
  if {[llength $words] == 1 && $words ne "(" && $words ne ")"} {
    set net $words
  } elseif {[llength $words] == 5} {
    lassign $words bx0 by0 bx1 by1 layer
    if {$gcell == 0 || $by1 - $by0 < $gcell} {
      set gcell [expr {$by1 - $by0}]
    }
    lappend boxes [list $net $layer $bx0 $by0 $bx1 $by1]
  } elseif {$line ne "" && $words ne "(" && $words ne ")"} {
    close $channel
    flow_fail "guides: unread line '$line'"
  }
}
close $channel
if {$gcell <= 0 || [llength $boxes] == 0} {
  flow_fail "no guides in $guides"
}

# nets by gcell and layer
set x_origin [$die xMin]
set y_origin [$die yMin]
set demand {}
foreach box $boxes {
  lassign $box net layer bx0 by0 bx1 by1
  for {set column [expr {($bx0 - $x_origin) / $gcell}]} \
      {$x_origin + $column * $gcell < $bx1} {incr column} {
    for {set row [expr {($by0 - $y_origin) / $gcell}]} \
        {$y_origin + $row * $gcell < $by1} {incr row} {
      dict set demand $layer $column,$row $net 1
    }
  }
}
set layers {M2 M3 M4 M5 M6 M7}
set capacity {}
foreach layer_name $layers {
  dict set capacity $layer_name [expr {double($gcell) / [[$tech findLayer $layer_name] getPitch]}]
}
proc use {layer key} {
  if {![dict exists $::demand $layer $key]} {
    return 0.0
  }
  return [expr {100.0 * [dict size [dict get $::demand $layer $key]] / [dict get $::capacity $layer]}]
}

# regions, as boxes in database units
proc macro_box {master wrapper} {
  set box [[find_macro $master $wrapper] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set prefix [expr {[info exists instance_prefix] ? $instance_prefix : ""}]
set keepout [expr {round($macro_keepout * $unit)}]
set core [$block getCoreArea]
set south [macro_box fakeram_256x128 [lindex $log_macros 4]]
set north [macro_box fakeram_256x128 [lindex $log_macros 0]]
set regions [list band [list [$core xMin] [expr {[lindex $south 3] + $keepout}] \
                           [$core xMax] [expr {[lindex $north 1] - $keepout}]]]
foreach table {0 1} {
  set key [macro_box fakeram_256x128 ${prefix}u_key$table]
  set chain [macro_box fakeram_256x64 ${prefix}u_chain$table]
  lappend regions "channel $table" [list [lindex $key 2] [expr {max([lindex $key 1], [lindex $chain 1])}] \
                                      [lindex $chain 0] [expr {min([lindex $key 3], [lindex $chain 3])}]]
}

set lines {}
lappend lines [format "region congestion: gcell %.3f um, %s" [expr {double($gcell) / $unit}] $layout]
foreach {name box} $regions {
  lassign $box rx0 ry0 rx1 ry1
  lappend lines [format "%s: x %.2f to %.2f um, y %.2f to %.2f um" $name \
    [expr {double($rx0) / $unit}] [expr {double($rx1) / $unit}] \
    [expr {double($ry0) / $unit}] [expr {double($ry1) / $unit}]]
  lappend lines [format "  %-6s %10s %10s %8s" layer "worst use" "mean use" gcells]
  foreach layer_name $layers {
    set uses {}
    for {set column [expr {($rx0 - $x_origin) / $gcell}]} \
        {$x_origin + ($column + 1) * $gcell <= $rx1} {incr column} {
      for {set row [expr {($ry0 - $y_origin) / $gcell}]} \
          {$y_origin + ($row + 1) * $gcell <= $ry1} {incr row} {
        if {$x_origin + $column * $gcell < $rx0 || $y_origin + $row * $gcell < $ry0} {
          continue
        }
        lappend uses [use $layer_name $column,$row]
      }
    }
    if {[llength $uses] == 0} {
      flow_fail "region $name holds no whole gcell"
    }
    lappend lines [format "  %-6s %9.1f%% %9.1f%% %8d" $layer_name [tcl::mathfunc::max {*}$uses] \
                     [expr {[tcl::mathop::+ {*}$uses] / [llength $uses]}] [llength $uses]]
  }
}
set text [join $lines \n]
puts $text
set channel [open $report w]
puts $channel $text
close $channel

# map: every gcell with its worst layer, and the macros
set channel [open $map w]
puts $channel "kind,x0,y0,x1,y1,value"
puts $channel [format "die,%.3f,%.3f,%.3f,%.3f,0" {*}[lmap value \
  [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $unit}}]]
set columns [expr {([$die xMax] - $x_origin + $gcell - 1) / $gcell}]
set rows [expr {([$die yMax] - $y_origin + $gcell - 1) / $gcell}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set worst 0.0
    foreach layer_name $layers {
      set worst [expr {max($worst, [use $layer_name $column,$row])}]
    }
    set x0 [expr {double($x_origin + $column * $gcell) / $unit}]
    set y0 [expr {double($y_origin + $row * $gcell) / $unit}]
    puts $channel [format "gcell,%.3f,%.3f,%.3f,%.3f,%.1f" $x0 $y0 \
      [expr {$x0 + double($gcell) / $unit}] [expr {$y0 + double($gcell) / $unit}] $worst]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $channel [format "macro,%.3f,%.3f,%.3f,%.3f,0" {*}[lmap value \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $unit}}]]
  }
}
close $channel
exit
