# Worst setup endpoints of a stage at one corner, sorted into path classes
#
# FLOW_REPORT_DB names the stage's database (default: the placement). Before
# the clock tree the clocks are ideal and the wires are estimated from the
# placement; from the tree on (any stage but floorplan, place,
# spares and metal_placed) the clocks are propagated, and a SPEF beside
# the database is read when there is one, else the wires are estimated from
# the global routes if the database has them, else from the placement. The
# functional constraints are read as sign-off reads them, scan enable held
# low, with the flow's derates (5% OCV, 10% on the SRAMs) and uncertainty.
# PATH_COUNT endpoints are listed (default 30), each with its class, and the
# report ends with a count by class. A database or constraint that cannot be
# read stops the report with an error.

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
source flow/[flow_setting FLOW_DESIGN umq_filter]/setup.tcl
foreach settings [flow_setting FLOW_SETTINGS {}] {
  source $settings
}

set corner [string toupper [flow_setting REPORT_CORNER SS]]
set layout [flow_setting FLOW_REPORT_DB $build_dir/place/2_place.odb]
set count [flow_setting PATH_COUNT 30]
set report [flow_setting PATH_REPORT {}]
if {![file readable $layout]} {
  flow_fail "$layout not found"
}

read_kit $platform_dir $flavors $macro_masters [dict create [string tolower $corner] $corner]
set_kit_parasitics $platform_dir
read_db $layout

# The stage's folder tells whether the clock tree is built.
set stage [file tail [file dirname $layout]]
set tree_built [expr {$stage ni {floorplan place spares metal_placed}}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_constraints $constraints $macro_masters $scan_enable_port
set_case_analysis 0 [get_ports $scan_enable_port]
set spef [file dirname $layout]/$design.spef
if {$tree_built} {
  set_propagated_clock [all_clocks]
  if {[file readable $spef]} {
    read_spef $spef
    set parasitics "extracted ($spef)"
  } elseif {[string match */route/* $layout]} {
    estimate_parasitics -global_routing
    set parasitics "global routes"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate, ideal clocks"
}

# Classes, first match wins: a name, a pattern on the startpoint, one on the
# endpoint (regular expressions on full pin or port names; {} matches any).
# The derivative's one log macro is u_log, without a number.
set classes {
  port-in     {^[a-z_]+(\[\d+\])?$}                 {}
  port-out    {}                                    {^[a-z_]+(\[\d+\])?$}
  ahb         {^u_(ahb_regs|apply_fabric|status_fabric)\.} {}
  ahb         {}                                    {^u_(ahb_regs|apply_fabric|status_fabric)\.}
  gate-enable {}                                    {/ENA$}
  sram-sram   {^u_(key|chain|link|log|sum)\d?\.u_macro/} {^u_(key|chain|link|log|sum)\d?\.u_macro/}
  key-compare {^u_(key|chain)\d\.u_macro/}          {}
  summary     {^u_sum\d\.u_macro/}                  {}
  summary     {}                                    {^u_sum\d\.u_macro/}
  log-read    {^u_(log|link)\d?\.u_macro/}          {}
  wildcard    {^u_core\.u_scan\.}                   {}
  probe-fanout {^u_core\.u_index\.(lookup_key|issue_data|probe)} {}
  probe-fanout {^u_core\.u_ingress\.issue_data}     {^u_core\.u_(index|stash)}
  sram-address {}                                   {^u_(key|chain|link|log|sum)\d?\.u_macro/}
  other       {}                                    {}
}

# A derivative under a thin top names the base's instances after its prefix.
proc path_class {start end} {
  if {[info exists ::instance_prefix]} {
    foreach name {start end} {
      if {[string first $::instance_prefix [set $name]] == 0} {
        set $name [string range [set $name] [string length $::instance_prefix] end]
      }
    }
  }
  foreach {name start_pattern end_pattern} $::classes {
    if {($start_pattern eq {} || [regexp -- $start_pattern $start])
        && ($end_pattern eq {} || [regexp -- $end_pattern $end])} {
      return $name
    }
  }
  return other
}

# every group, each endpoint once, sorted by slack
set rows {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $count \
                    -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  lappend rows [list [get_property $path_end slack] $start $end [path_class $start $end]]
}
if {[llength $rows] == 0} {
  flow_fail "no setup paths found in $layout"
}
set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]

set lines {}
lappend lines "path classes: $layout at $corner, $parasitics, core_clk period [get_property [get_clocks core_clk] period] ps"
lappend lines [format "%-4s %9s  %-13s %-52s %s" # slack class startpoint endpoint]
set index 0
set counts {}
foreach row $rows {
  lassign $row slack start end class
  incr index
  lappend lines [format "%-4d %9.1f  %-13s %-52s %s" $index $slack $class $start $end]
  dict incr counts $class
}
lappend lines "classes:"
dict for {class number} $counts {
  set worst [lindex [lsearch -index 3 -inline -all $rows $class] 0 0]
  lappend lines [format "  %-13s %3d endpoints, worst %.1f ps" $class $number $worst]
}
set text [join $lines \n]
puts $text
if {$report ne {}} {
  set channel [open $report w]
  puts $channel $text
  close $channel
}
exit
