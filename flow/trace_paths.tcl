# Worst setup paths of chosen path classes, stage by stage, with their clocks

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
source tools/router_steps.tcl
source flow/[flow_setting FLOW_DESIGN umq_filter]/setup.tcl

# settings
set layout [flow_setting FLOW_REPORT_DB {}]
set label [flow_setting TRACE_LABEL {}]
set out_dir [flow_setting TRACE_DIR {}]
set classes [flow_setting TRACE_CLASSES {wildcard probe-fanout}]
set count [flow_setting TRACE_COUNT 4]
set lists [flow_setting TRACE_LISTS {}]
set reference [flow_setting TRACE_REFERENCE {}]
set groups [flow_setting TRACE_GROUPS {}]
set pricing [flow_setting TRACE_PARASITICS stage]
set corner [string toupper [flow_setting REPORT_CORNER SS]]
if {![file readable $layout]} {
  flow_fail "trace: database '$layout' not found"
}
if {$label eq {} || $out_dir eq {}} {
  flow_fail "trace: TRACE_LABEL and TRACE_DIR must be given"
}
if {$pricing ni {stage global_routing}} {
  flow_fail "trace: TRACE_PARASITICS must be stage or global_routing"
}
if {$reference ne {} && ![file readable $reference]} {
  flow_fail "trace: reference table '$reference' not found"
}

# Pairs to trace: the worst endpoints of each class in every list, in the
# order of the lists. A list is a report of flow/path_classes.tcl, and one
# that has no row of a class, or a row that does not parse, stops the trace.
set pairs {}
foreach list_file $lists {
  if {![file readable $list_file]} {
    flow_fail "trace: class report '$list_file' not found"
  }
  set channel [open $list_file]
  set rows [split [read $channel] \n]
  close $channel
  if {![string match {path classes: *} [lindex $rows 0]]} {
    flow_fail "trace: $list_file is not a class report"
  }
  foreach class $classes {
    set taken 0
    foreach row [lrange $rows 2 end] {
      if {$row eq {classes:}} {
        break
      }
      if {![regexp {^(\d+)\s+(-?[0-9.]+)\s+(\S+)\s+(\S+)\s+(\S+)$} $row -> index slack row_class start end]} {
        flow_fail "trace: $list_file: cannot read '$row'"
      }
      if {$row_class ne $class || $taken >= $count} {
        continue
      }
      incr taken
      if {[lsearch -exact $pairs [list $class $start $end]] < 0} {
        lappend pairs [list $class $start $end]
      }
    }
    if {$taken == 0} {
      flow_fail "trace: $list_file has no endpoint of class $class"
    }
  }
}
if {[llength $pairs] == 0} {
  flow_fail "trace: no pairs, TRACE_LISTS names no class report"
}

# Timing is read as flow/path_classes.tcl reads it. With global_routing a
# database with its tree built is routed globally again in memory and priced
# on those routes, as the route stage prices it ahead of its repair, with the
# design's own estimate rules. Nothing is written back.
read_kit $platform_dir $flavors $macro_masters [dict create [string tolower $corner] $corner]
set_kit_parasitics $platform_dir
read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage [file tail [file dirname $layout]]
set tree_built [expr {$stage ni {floorplan place spares metal_placed}}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_constraints $constraints $macro_masters $scan_enable_port
set_case_analysis 0 [get_ports $scan_enable_port]
set spef [file dirname $layout]/$design.spef
if {$pricing eq "global_routing"} {
  if {!$tree_built} {
    flow_fail "trace: global_routing needs a database with its clock tree, not $stage"
  }
  set_propagated_clock [all_clocks]
  if {$estimate_rules} {
    estimate_from_extraction_rules $platform_dir/rcx_patterns.rules
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  restore_net_layers
  global_route
  estimate_parasitics -global_routing
  set parasitics "global routes made here[expr {$estimate_rules ? ", extraction rules" : ""}]"
} elseif {$tree_built} {
  set_propagated_clock [all_clocks]
  if {[file readable $spef]} {
    read_spef $spef
    set parasitics "extracted"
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
set period [get_property [get_clocks core_clk] period]

proc pin_named {name} {
  set pattern [string map {[ \\[ ] \\]} $name]
  if {[string first / $name] < 0} {
    return [get_ports -quiet $pattern]
  }
  return [get_pins -quiet $pattern]
}

proc inst_of {pin_name} {
  return [$::block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
}

# The clock pin of a register or macro, and the tree buffer that drives it
proc clock_iterm {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return {}
}

proc leaf_name {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return -
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] || [$driver getIoType] eq "OUTPUT"} {
      return [[$driver getInst] getName]
    }
  }
  return -
}

# The column tap above a clock pin, found by walking up the tree
proc tap_name {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal] || [$candidate getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {}} {
      return -
    }
    if {[regexp {_tap(\d+)_buffer$} [$driver getName] -> number]} {
      return tap$number
    }
    set net NULL
    set gate_clock [clock_iterm $driver]
    if {$gate_clock ne {}} {
      set net [$gate_clock getNet]
      continue
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return -
}

proc cell_kind {name} {
  foreach {pattern kind} {
    {^hold\d+$} hold {^rebuffer\d+$} rebuffer {^remap\d+$} remap {^split\d+$} split
    {^(input|output)\d+$} port {^port_buffer} port {^spare_} spare {^_\d+_$} synthesis
  } {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return register
}

proc ps {value} {
  return [format %.1f $value]
}

# One path: its clocks, then every stage with the cell and wire delay of
# its driver, the driver's net and place.
proc trace_pair {class start end} {
  set start_pin [pin_named $start]
  set end_pin [pin_named $end]
  if {$start_pin eq {} || $end_pin eq {}} {
    return [list absent {}]
  }
  if {[string first / $start] < 0} {
    set ends [find_timing_paths -path_delay max -from $start_pin -to $end_pin]
  } else {
    set ends [find_timing_paths -path_delay max -through $start_pin -to $end_pin]
  }
  if {[llength $ends] == 0} {
    return [list unconstrained {}]
  }
  set path_end [lindex $ends 0]

  # Clocks: with ideal clocks both edges are at zero. Otherwise the launch
  # is the arrival at the start register's clock pin, and the capture the
  # capturing edge less one period.
  set launch 0.0
  set launch_leaf ideal
  set capture_leaf ideal
  if {$::tree_built} {
    set launch_leaf -
    set capture_leaf -
    if {[string first / $start] >= 0} {
      set clock_pin [clock_iterm [inst_of $start]]
      if {$clock_pin ne {}} {
        set name [[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]
        set launch [get_property [pin_named $name] arrival_max_rise]
        set launch_leaf "[leaf_name $clock_pin] [tap_name $clock_pin]"
      }
    }
    if {[string first / $end] >= 0} {
      set clock_pin [clock_iterm [inst_of $end]]
      if {$clock_pin ne {}} {
        set capture_leaf "[leaf_name $clock_pin] [tap_name $clock_pin]"
      }
    }
  }
  set capture [expr {[$path_end target_clk_arrival] * 1e12 - $::period}]
  set crpr [expr {[$path_end check_crpr] * 1e12}]
  set setup [expr {[$path_end margin] * 1e12}]
  set slack [get_property $path_end slack]
  set arrival [expr {[$path_end data_arrival_time] * 1e12}]

  # stages: a driver's output follows the input that it passed
  set lines {}
  set cell_total 0.0
  set wire_total 0.0
  set length_total 0.0
  set kinds {}
  set flavors {}
  set stages 0
  set previous $launch
  set previous_pin {}
  set driver {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq "output" || $previous_pin eq {}} {
      set cell [expr {$time - $previous}]
      set cell_total [expr {$cell_total + $cell}]
      set driver $pin
      set driver_cell $cell
      set driver_name $name
    } else {
      set wire [expr {$time - $previous}]
      set wire_total [expr {$wire_total + $wire}]
      if {$driver ne {}} {
        lappend lines [stage_line $driver_name $driver $driver_cell $wire kinds flavors length_total]
        incr stages
        set driver {}
      }
    }
    set previous $time
    set previous_pin $pin
  }
  # A clock-to-output delay outside 0 to 400 ps means that the launch clock
  # was not read from the tree, and the split below would be wrong.
  set clock_to_output [expr {[get_property [lindex [get_property $path_end points] 0] arrival] - $launch}]
  if {$clock_to_output <= 0 || $clock_to_output > 400} {
    flow_fail "trace: launch clock of $start read as [ps $launch] ps, a clock-to-output delay of [ps $clock_to_output] ps"
  }
  set data [expr {$arrival - $launch}]
  set skew [expr {$capture - $launch}]

  # The endpoint's own worst path, from any start, which is what a repair
  # with a margin looks at
  set end_path [lindex [find_timing_paths -path_delay max -to $end_pin] 0]
  set end_slack [get_property $end_path slack]
  set end_start [get_full_name [get_property $end_path startpoint]]
  set row [list $class $start $end [ps $slack] [ps $launch] [ps $capture] [ps $skew] [ps $crpr] \
             [ps $setup] [ps $data] [ps $cell_total] [ps $wire_total] $stages \
             [format %.1f $length_total] [dict_text $kinds] [dict_text $flavors] $launch_leaf $capture_leaf \
             [ps $end_slack] $end_start]
  set head [list [format "  slack %s  launch %s (%s)  capture %s (%s)  skew %s  crpr %s  setup %s" \
                    [ps $slack] [ps $launch] $launch_leaf [ps $capture] $capture_leaf [ps $skew] [ps $crpr] \
                    [ps $setup]]]
  lappend head [format "  endpoint's worst %s from %s" [ps $end_slack] $end_start]
  lappend head [format "  data %s = cells %s + wires %s over %d stages, %.1f um of wire; %s; %s" \
                  [ps $data] [ps $cell_total] [ps $wire_total] $stages $length_total \
                  [dict_text $kinds] [dict_text $flavors]]
  lappend head [format "  %-40s %-24s %-9s %6s %6s %4s %6s %6s %7s %s" \
                  driver cell kind cell wire fan cap slew wire_um x,y]
  return [list ok $row [concat $head $lines]]
}

proc dict_text {counts} {
  set words {}
  dict for {key value} $counts {
    lappend words "$key $value"
  }
  return [join $words {, }]
}

proc stage_line {name pin cell wire kinds_var flavors_var length_var} {
  upvar 1 $kinds_var kinds $flavors_var flavors $length_var length_total
  if {[string first / $name] < 0} {
    dict incr kinds port
    return [format "  %-40s %-24s %-9s %6.1f %6.1f" $name - port $cell $wire]
  }
  set inst [inst_of $name]
  set master [[$inst getMaster] getName]
  set kind [cell_kind [$inst getName]]
  dict incr kinds $kind
  if {[regexp {_ASAP7_75t_(\w+)$} $master -> flavor]} {
    dict incr flavors $flavor
  }
  set iterm [$inst findITerm [file tail $name]]
  set net [$iterm getNet]
  set fanout 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      incr fanout
    }
  }
  set length 0.0
  if {[$net getWire] ne "NULL"} {
    set length [expr {double([[$net getWire] getLength]) / $::dbu}]
  } else {
    set box [$net getTermBBox]
    set length [expr {double([$box dx] + [$box dy]) / $::dbu}]
  }
  set length_total [expr {$length_total + $length}]
  set sta_net [get_nets -of_objects $pin]
  set cap [get_property $sta_net capacitance]
  set slew [get_property $pin slew_max]
  lassign [$inst getLocation] x y
  return [format "  %-40s %-24s %-9s %6.1f %6.1f %4d %6.1f %6.1f %7.1f %.1f,%.1f" \
            $name $master $kind $cell $wire $fanout $cap $slew $length \
            [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# trace
file mkdir $out_dir
set report $out_dir/$label.txt
set table $out_dir/$label.tsv
set columns {class start end slack launch capture skew crpr setup data cells wires stages
             wire_um kinds flavors launch_leaf capture_leaf end_slack end_start}
set detail [list "trace: $layout at $corner, $parasitics, core_clk period [ps $period] ps" ""]
set rows {}
set absent 0
set worst {}
foreach pair $pairs {
  lassign $pair class start end
  lassign [trace_pair $class $start $end] status row lines
  lappend detail "$class: $start -> $end"
  if {$status ne "ok"} {
    lappend detail "  $status in this layout" ""
    incr absent
    continue
  }
  lappend rows $row
  set detail [concat $detail $lines [list ""]]
  if {![dict exists $worst $class] || [lindex $row 3] < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list [lindex $row 3] $start $end]
  }
}
if {[llength $rows] == 0} {
  flow_fail "trace: none of the [llength $pairs] pairs has a path in $layout"
}

set channel [open $table w]
puts $channel [join $columns \t]
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel

# Macros, and the place, spread and clock of the instances that each glob
# of TRACE_GROUPS names
lappend detail "placement:"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    lappend detail [format "  %-32s %-18s at %.1f,%.1f %s" [$inst getName] [[$inst getMaster] getName] \
                      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
  }
}
foreach glob $groups {
  set members 0
  set sum_x 0.0
  set sum_y 0.0
  set box {}
  set arrivals {}
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match $glob [$inst getName]]} {
      continue
    }
    incr members
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {$box eq {}} {
      set box [list $x $y $x $y]
    }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    set clock_pin [clock_iterm $inst]
    if {$tree_built && $clock_pin ne {}} {
      set name [$inst getName]/[[$clock_pin getMTerm] getName]
      set arrival [get_property [pin_named $name] arrival_max_rise]
      if {abs($arrival) < 1e9} {
        lappend arrivals $arrival
        dict incr taps [tap_name $clock_pin]
      }
    }
  }
  if {$members == 0} {
    flow_fail "trace: no instance matches $glob"
  }
  set line [format "  %-32s %3d  centre %.1f,%.1f  box %.1f,%.1f to %.1f,%.1f" $glob $members \
              [expr {$sum_x / $members}] [expr {$sum_y / $members}] {*}$box]
  if {[llength $arrivals] > 0} {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    append line [format "  late clock %.1f (%.1f to %.1f)  %s" $mean [tcl::mathfunc::min {*}$arrivals] \
                   [tcl::mathfunc::max {*}$arrivals] [dict_text $taps]]
  }
  lappend detail $line
}

# Late clock arrival at every register and macro clock pin, by column tap
if {$tree_built} {
  set tap_arrivals {}
  foreach inst [$block getInsts] {
    set clock_pin [clock_iterm $inst]
    if {$clock_pin eq {} || [$clock_pin getNet] eq "NULL" || ![is_register $inst] && ![[$inst getMaster] isBlock]} {
      continue
    }
    # fab_clk sinks have no tap, and a pin that no clock reaches reads as infinite
    set name [$inst getName]/[[$clock_pin getMTerm] getName]
    set arrival [get_property [pin_named $name] arrival_max_rise]
    if {abs($arrival) < 1e9} {
      dict lappend tap_arrivals [tap_name $clock_pin] $arrival
    }
  }
  lappend detail "late clock arrival at register and macro clock pins, by tap:"
  foreach tap [lsort [dict keys $tap_arrivals]] {
    set arrivals [dict get $tap_arrivals $tap]
    lappend detail [format "  %-5s %5d sinks  mean %.1f  %.1f to %.1f" $tap [llength $arrivals] \
                      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
                      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

set channel [open $report w]
puts $channel [join $detail \n]
close $channel

# the timer's own report of the worst traced path of each class
report_to $out_dir/$label.paths.txt {
  dict for {class entry} $worst {
    lassign $entry slack start end
    puts "worst traced $class path"
    if {[string first / $start] < 0} {
      report_checks -path_delay max -from [pin_named $start] -to [pin_named $end] \
        -format full_clock_expanded -fields {fanout cap slew} -digits 1
    } else {
      report_checks -path_delay max -through [pin_named $start] -to [pin_named $end] \
        -format full_clock_expanded -fields {fanout cap slew} -digits 1
    }
  }
}

# Side by side with the reference layout's table, pair by pair. A pair
# that the reference lacks is listed as such.
set compare {}
if {$reference ne {}} {
  set channel [open $reference]
  set reference_rows [lrange [split [string trim [read $channel]] \n] 1 end]
  close $channel
  set known {}
  foreach line $reference_rows {
    set fields [split $line \t]
    if {[llength $fields] != [llength $columns]} {
      flow_fail "trace: $reference: cannot read '$line'"
    }
    dict set known [lrange $fields 0 2] $fields
  }
  lappend compare "compare: $label / [file rootname [file tail $reference]], in ps"
  lappend compare [format "%-13s %-44s %-44s %13s %13s %13s %13s %13s %13s %13s %7s %7s %13s" class start end \
                     slack launch capture skew data cells wires stages loss "end worst"]
  foreach row $rows {
    set key [lrange $row 0 2]
    lassign $key class start end
    if {![dict exists $known $key]} {
      lappend compare [format "%-13s %-44s %-44s not in the reference" $class $start $end]
      continue
    }
    set other [dict get $known $key]
    set cells {}
    foreach index {3 4 5 6 9 10 11 12} {
      lappend cells "[lindex $row $index]/[lindex $other $index]"
    }
    set loss [format %.1f [expr {[lindex $other 3] - [lindex $row 3]}]]
    lappend compare [format "%-13s %-44s %-44s %13s %13s %13s %13s %13s %13s %13s %7s %7s %13s" \
                       $class $start $end {*}$cells $loss "[lindex $row 18]/[lindex $other 18]"]
  }
  set channel [open $out_dir/$label.compare.txt w]
  puts $channel [join $compare \n]
  close $channel
}

puts "trace: [llength $rows] of [llength $pairs] pairs traced in $layout ($parasitics), $absent absent"
puts "trace: $report, $table"
if {$compare ne {}} {
  puts [join $compare \n]
}
exit
