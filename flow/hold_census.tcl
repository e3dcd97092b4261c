# Census of the hold buffers of a stage: where they sit, what they repair,
# and the hold slack at FF of their endpoints with and without them
#
# FLOW_REPORT_DB names the stage's database; a SPEF beside it is read when
# there is one, else the wires are estimated from the placement. The repair
# names the buffers it inserts for hold hold<N>; a cell whose master is one of
# the kit's hold cells (HB*) counts too. CENSUS_NETLISTS lists the netlists of
# earlier stages, stage:file pairs in order, and a buffer is dated by the
# first of them that holds its name (else by the stage itself).
#
# Each hold cell is put in the class of the endpoint of the worst hold path
# through it: an SRAM input pin by macro and pin group (address, write data,
# mask, enables), a scan input between chain neighbours, a register's data
# input (functional), a port (an output port, or any path from an input port),
# a clock gate's enable, or other. Runs are series of hold cells, each but the
# last driving the next alone.
#
# Slack is taken at FF with the functional constraints, scan enable free (as
# the repair sees it), the flow's derates and the constraints' uncertainty,
# without the repair's extra uncertainty at the SRAM clock pins. "Without" is
# the same endpoint after every hold cell is taken out (remove_buffers) and
# the wires are estimated from the placement; "with" is then given on the same
# estimate, so that the two differ by the buffers alone.
#
# The report also splits the hold check of each class: data delay from the
# launching clock pin (for a port, from its reference clock arrival), the
# capture clock's lag behind the launch, and the required part (library hold
# plus uncertainty less the clock reconvergence credit). Anything it cannot read stops it with an error.

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
source flow/[flow_setting FLOW_DESIGN umq_filter]/setup.tcl
foreach settings [flow_setting FLOW_SETTINGS {}] {
  source $settings
}

set layout [flow_setting FLOW_REPORT_DB $build_dir/eco/6_eco.odb]
set report [flow_setting CENSUS_REPORT {}]
set stage [file tail [file dirname $layout]]
if {![file readable $layout]} {
  flow_fail "$layout not found"
}

read_kit $platform_dir $flavors $macro_masters {ff FF}
set_kit_parasitics $platform_dir
read_db $layout
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $constraints $macro_masters $scan_enable_port
set_propagated_clock [all_clocks]
set spef [file dirname $layout]/$design.spef
if {[file readable $spef]} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# dates from earlier netlists
set dated {}
foreach entry [flow_setting CENSUS_NETLISTS {}] {
  lassign [split $entry :] name file
  if {![file readable $file]} {
    flow_fail "census: netlist $file not found"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {- instance} [regexp -all -inline -line {^\s*\S+\s+\\?(hold\d+)\s*\(} $text] {
    if {![dict exists $dated $instance]} {
      dict set dated $instance $name
    }
  }
}

proc is_hold_cell {inst} {
  return [expr {[regexp {^hold\d+$} [$inst getName]]
                || [string match HB* [[$inst getMaster] getName]]}]
}

set hold_cells {}
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} {
    lappend hold_cells $inst
  }
}
if {[llength $hold_cells] == 0} {
  flow_fail "census: no hold cells in $layout"
}

proc sram_group {pin} {
  foreach {pattern group} {^addr address ^wd write-data ^w_mask mask ^(ce|we) enables} {
    if {[regexp $pattern $pin]} {
      return $group
    }
  }
  return other-pin
}

proc endpoint_class {start end} {
  if {![string match */* $start]} {
    return port
  }
  if {![string match */* $end]} {
    return port
  }
  if {[regexp {^(u_[a-z]+\d)\.u_macro/([a-z_]+)} $end - macro pin]} {
    return "sram $macro [sram_group $pin]"
  }
  switch -glob -- $end {
    */SI {return scan-in}
    */D {return functional}
    */ENA {return gate-enable}
  }
  return other
}

# worst hold path through each cell, with buffers, on the loaded parasitics
proc worst_hold_path {pin} {
  set ends [find_timing_paths -path_delay min -through [get_pins $pin] -group_path_count 1 \
              -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  return [lindex $ends 0]
}

set cell_class {}
set endpoints {}
set class_cells {}
foreach inst $hold_cells {
  set name [$inst getName]
  set path [worst_hold_path $name/A]
  if {$path eq {}} {
    set class unconstrained
    set end {}
  } else {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set class [endpoint_class $start $end]
    dict set endpoints $end $class
  }
  dict set cell_class $name $class
  set date [expr {[dict exists $dated $name] ? [dict get $dated $name] : $stage}]
  dict lappend class_cells $class [list $name $date [[$inst getMaster] getName]]
}

# runs: series of hold cells, each but the last driving the next alone
proc single_hold_load {inst} {
  set output [lindex [signal_iterms $inst OUTPUT] 0]
  set net [$output getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 && [is_hold_cell [lindex $loads 0]]} {
    return [lindex $loads 0]
  }
  return {}
}

set next {}
set has_previous {}
foreach inst $hold_cells {
  set load [single_hold_load $inst]
  if {$load ne {}} {
    dict set next [$inst getName] [$load getName]
    dict set has_previous [$load getName] 1
  }
}
set run_lengths {}
set class_runs {}
foreach inst $hold_cells {
  set name [$inst getName]
  if {[dict exists $has_previous $name]} {
    continue
  }
  set length 1
  while {[dict exists $next $name]} {
    set name [dict get $next $name]
    incr length
  }
  dict incr run_lengths $length
  set class [dict get $cell_class [$inst getName]]
  dict lappend class_runs $class $length
}

# slack and the parts of the check at each endpoint, on the parasitics loaded
proc hold_check {end} {
  set path [lindex [find_timing_paths -path_delay min -to [get_pins_or_ports $end] \
                      -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq {}} {
    return {}
  }
  set slack [get_property $path slack]
  set arrival [get_property $path arrival]
  set required [get_property $path required]
  set start [get_property $path startpoint]
  set launch [get_property $start arrival_min_rise]
  set start_name [get_full_name $start]
  if {[string match */* $start_name]} {
    set inst [$::block findInst [string range $start_name 0 [expr {[string last / $start_name] - 1}]]]
    foreach name {CLK clk} {
      if {$inst ne "NULL" && [$inst findITerm $name] ne "NULL"} {
        set launch [get_property [get_pins [$inst getName]/$name] arrival_min_rise]
        break
      }
    }
  }
  set capture 0.0
  set clock_pin [get_property $path endpoint_clock_pin]
  if {$clock_pin ne {} && $clock_pin ne "NULL"} {
    set capture [get_property $clock_pin arrival_min_rise]
  }
  return [list $slack [expr {$arrival - $launch}] [expr {$capture - $launch}] \
            [expr {$required - $capture}]]
}

proc get_pins_or_ports {name} {
  if {[string match */* $name]} {
    return [get_pins $name]
  }
  return [get_ports $name]
}

proc check_all {endpoints} {
  set result {}
  dict for {end class} $endpoints {
    set check [hold_check $end]
    if {$check eq {}} {
      flow_fail "census: no hold path to $end"
    }
    dict set result $end $check
  }
  return $result
}

set checks_loaded [check_all $endpoints]
estimate_parasitics -placement
set checks_with [check_all $endpoints]
set names {}
foreach inst $hold_cells {
  lappend names [$inst getName]
}
remove_buffers {*}$names
set left 0
foreach name $names {
  if {[$block findInst $name] ne "NULL"} {
    incr left
  }
}
if {$left > 0} {
  flow_fail "census: $left hold cells could not be taken out"
}
estimate_parasitics -placement
set checks_without [check_all $endpoints]

# report
proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc minimum {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [tcl::mathfunc::min {*}$values]
}

set lines {}
lappend lines "hold census: $layout ($stage), $parasitics, FF"
lappend lines "hold cells: [llength $hold_cells]"
set dates {}
set masters {}
dict for {class cells} $class_cells {
  foreach cell $cells {
    dict incr dates [lindex $cell 1]
    dict incr masters [lindex $cell 2]
  }
}
lappend lines "by stage: [join [lmap {k v} $dates {format "%s %d" $k $v}] {, }]"
lappend lines "by master: [join [lmap {k v} $masters {format "%s %d" $k $v}] {, }]"
lappend lines "runs by length: [join [lmap k [lsort -integer [dict keys $run_lengths]] {format "%d:%d" $k [dict get $run_lengths $k]}] {, }]"
lappend lines ""
lappend lines [format "%-28s %6s %6s %6s %6s %6s %6s  %8s %8s %8s %8s" class cells cts route eco ends \
                 runs worst mean worst mean]
lappend lines [format "%-28s %6s %6s %6s %6s %6s %6s  %8s %8s %8s %8s" {} {} {} {} {} {} {} \
                 loaded loaded without without]

# classes grouped: each SRAM group over all macros first, then by macro
set groups {}
dict for {class cells} $class_cells {
  if {[lindex $class 0] eq "sram"} {
    dict lappend groups "sram [lindex $class 2]" $class
    dict lappend groups "sram [lindex $class 1] [lindex $class 2]" $class
  } else {
    dict lappend groups $class $class
  }
}
foreach group [lsort [dict keys $groups]] {
  set classes [dict get $groups $group]
  set cells {}
  set runs {}
  foreach class $classes {
    lappend cells {*}[dict get $class_cells $class]
    if {[dict exists $class_runs $class]} {
      lappend runs {*}[dict get $class_runs $class]
    }
  }
  set ends [dict keys [dict filter $endpoints value {*}$classes]]
  set loaded [lmap end $ends {lindex [dict get $checks_loaded $end] 0}]
  set with [lmap end $ends {lindex [dict get $checks_with $end] 0}]
  set without [lmap end $ends {lindex [dict get $checks_without $end] 0}]
  set by_date {}
  foreach cell $cells {
    dict incr by_date [lindex $cell 1]
  }
  lappend lines [format "%-28s %6d %6d %6d %6d %6d %6d  %8.1f %8.1f %8.1f %8.1f" $group [llength $cells] \
                   [expr {[dict exists $by_date cts] ? [dict get $by_date cts] : 0}] \
                   [expr {[dict exists $by_date route] ? [dict get $by_date route] : 0}] \
                   [expr {[dict exists $by_date eco] ? [dict get $by_date eco] : 0}] \
                   [llength $ends] [llength $runs] [minimum $loaded] [mean $loaded] \
                   [minimum $without] [mean $without]]
}

lappend lines ""
lappend lines "parts of the hold check without hold cells (placement estimate), means over endpoints:"
lappend lines [format "%-28s %6s %9s %9s %9s %9s" class ends data capture-lag required slack]
foreach group [lsort [dict keys $groups]] {
  if {[llength [dict get $groups $group]] > 1 && [lindex $group 0] eq "sram" && [llength $group] == 3} {
    continue
  }
  set classes [dict get $groups $group]
  set ends [dict keys [dict filter $endpoints value {*}$classes]]
  set parts {{} {} {} {}}
  foreach end $ends {
    set check [dict get $checks_without $end]
    for {set i 0} {$i < 4} {incr i} {
      lset parts $i [concat [lindex $parts $i] [lindex $check $i]]
    }
  }
  lappend lines [format "%-28s %6d %9.1f %9.1f %9.1f %9.1f" $group [llength $ends] \
                   [mean [lindex $parts 1]] [mean [lindex $parts 2]] [mean [lindex $parts 3]] \
                   [mean [lindex $parts 0]]]
}
set text [join $lines \n]
puts $text
if {$report ne {}} {
  set channel [open $report w]
  puts $channel $text
  close $channel
}
exit
