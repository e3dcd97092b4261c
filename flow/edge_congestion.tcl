# Global-route demand at a macro's pin edge, before detailed routing
#
# Routes the clock-tree database of a stage globally, as the route stage does,
# and reads its guides in the band one gcell wide along the west edge of
# EDGE_MACRO (an instance name) over the macro's height. For each gcell row of
# the band and each layer, demand is the nets whose guides cover that gcell
# and capacity the layer's tracks across it; the report gives the worst and
# the mean use per layer. Guides cover every gcell that a net may use, a
# gcell wider round its pins, so the use reads above what the router fills,
# and the wires of the power grid are not taken off the capacity, so M5 and
# M6 read low by the straps' share. The router's own overflow count after
# global routing (route.log) stays the verdict.

source flow/stage/common.tcl

set layout [flow_setting FLOW_REPORT_DB $build_dir/cts/3_cts.odb]
set macro_name [flow_setting EDGE_MACRO u_log.u_macro]
set report [flow_setting EDGE_REPORT $build_dir/route/edge_congestion.txt]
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
set macro [$block findInst $macro_name]
if {$macro eq "NULL"} {
  flow_fail "no instance $macro_name"
}
set box [$macro getBBox]
set edge_x [$box xMin]
set y0 [$box yMin]
set y1 [$box yMax]

# guides: a net name, then boxes "x0 y0 x1 y1 layer" between parentheses
set channel [open $guides]
set boxes {}
set net ""
set gcell 0
while {[gets $channel line] >= 0} {
  set words [split [string trim $line]]
  if {[llength $words] == 1 && $words ne "(" && $words ne ")"} {
    set net $words
  } elseif {[llength $words] == 5} {
    lassign $words bx0 by0 bx1 by1 layer
    if {$gcell == 0 || $by1 - $by0 < $gcell} {
      set gcell [expr {$by1 - $by0}]
    }
    if {$bx1 > $edge_x - 1 && $bx0 < $edge_x && $by1 > $y0 && $by0 < $y1} {
      lappend boxes [list $net $layer $by0 $by1]
    }
  } elseif {$line ne "" && $words ne "(" && $words ne ")"} {
    close $channel
    flow_fail "guides: unread line '$line'"
  }
}
close $channel
if {$gcell <= 0 || [llength $boxes] == 0} {
  flow_fail "no guides at the west edge of $macro_name"
}

set lines {}
lappend lines [format "edge congestion: west edge of %s at x %.3f um, y %.3f to %.3f um, gcell %.3f um, %s" \
  $macro_name [expr {double($edge_x) / $unit}] [expr {double($y0) / $unit}] \
  [expr {double($y1) / $unit}] [expr {double($gcell) / $unit}] $layout]
lappend lines [format "%-6s %-10s %8s %10s %10s" layer direction tracks "worst use" "mean use"]
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set direction [string tolower [$layer getDirection]]
  set pitch [$layer getPitch]
  # A horizontal layer crosses the band along the gcell's height, a
  # vertical one along the band's width of one gcell.
  set capacity [expr {$gcell / $pitch}]
  set uses {}
  for {set row $y0} {$row < $y1} {incr row $gcell} {
    set nets {}
    foreach entry $boxes {
      lassign $entry net layer by0 by1
      if {$layer eq $layer_name && $by1 > $row && $by0 < $row + $gcell} {
        dict set nets $net 1
      }
    }
    lappend uses [expr {100.0 * [dict size $nets] / $capacity}]
  }
  set worst [tcl::mathfunc::max {*}$uses]
  set mean [expr {[tcl::mathop::+ {*}$uses] / [llength $uses]}]
  lappend lines [format "%-6s %-10s %8d %9.1f%% %9.1f%%" $layer_name $direction $capacity $worst $mean]
}
set text [join $lines \n]
puts $text
set channel [open $report w]
puts $channel $text
close $channel
exit
