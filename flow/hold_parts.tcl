# Parts of the hold check at FF of every endpoint that matches a pattern, as
# a table for comparing two estimates of one layout
#
# FLOW_REPORT_DB names the database. HOLD_PARASITICS tells how its wires are
# priced: spef (the SPEF beside the database), global_routing (the cells are
# routed globally again, as the repair before detailed routing prices them),
# or placement. HOLD_ENDPOINTS is a glob on the endpoint's full name (default
# */SI, the scan inputs), HOLD_PARTS the table to write. The constraints are
# the functional ones with scan enable free, as the repair reads them, with
# the flow's derates and the constraints' uncertainty.
#
# Columns: endpoint, startpoint, slack, data (arrival less the launching
# clock's arrival), launch and capture (clock arrivals at the two registers'
# clock pins; for a port, the arrival of its reference), required (required
# time less the capture clock's arrival: library hold and uncertainty less
# the reconvergence credit), and the leaf cells that drive the two clock pins.

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
source flow/[flow_setting FLOW_DESIGN umq_filter]/setup.tcl
foreach settings [flow_setting FLOW_SETTINGS {}] {
  source $settings
}

set layout [flow_setting FLOW_REPORT_DB {}]
set mode [flow_setting HOLD_PARASITICS spef]
set pattern [flow_setting HOLD_ENDPOINTS */SI]
set table [flow_setting HOLD_PARTS {}]
if {![file readable $layout]} {
  flow_fail "hold parts: database '$layout' not found"
}
if {$table eq {}} {
  flow_fail "hold parts: name the table, HOLD_PARTS=..."
}

read_kit $platform_dir $flavors $macro_masters {ff FF}
set_kit_parasitics $platform_dir
if {[flow_setting HOLD_RULES 0]} {
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
}
read_db $layout
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $constraints $macro_masters $scan_enable_port
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
switch -- $mode {
  spef {
    set spef [file dirname $layout]/$design.spef
    if {![file readable $spef]} {
      flow_fail "hold parts: no SPEF beside $layout"
    }
    read_spef $spef
  }
  global_routing {
    restore_net_layers
    global_route
    estimate_parasitics -global_routing
  }
  placement {
    estimate_parasitics -placement
  }
  default {
    flow_fail "hold parts: HOLD_PARASITICS must be spef, global_routing or placement"
  }
}

proc clock_pin_of {pin_name} {
  if {![string match */* $pin_name]} {
    return {}
  }
  set inst [$::block findInst [file dirname $pin_name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  }
  if {$inst eq "NULL"} {
    return {}
  }
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return {}
}

proc leaf_of {iterm} {
  if {$iterm eq {} || [$iterm getNet] eq "NULL"} {
    return -
  }
  set driver [net_driver [$iterm getNet]]
  if {$driver eq ""} {
    return -
  }
  return [[$driver getInst] getName]
}

proc arrival_of {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[iterm_name $iterm]] arrival_min_rise]
}

set rows 0
set channel [open $table w]
puts $channel [join {endpoint startpoint slack data launch capture required launch_leaf capture_leaf} \t]
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                -unique_paths_to_endpoint] {
  set end [get_full_name [get_property $path endpoint]]
  if {![string match $pattern $end]} {
    continue
  }
  set start [get_full_name [get_property $path startpoint]]
  set launch_pin [clock_pin_of $start]
  if {$launch_pin ne {}} {
    set launch [arrival_of $launch_pin]
  } else {
    set launch [get_property [get_property $path startpoint] arrival_min_rise]
  }
  set capture_pin [clock_pin_of $end]
  if {$capture_pin ne {}} {
    set capture [arrival_of $capture_pin]
  } elseif {![string match */* $end]} {
    # an output port: its check counts from the clock edge alone
    set capture 0.0
  } else {
    flow_fail "hold parts: no clock pin for $end"
  }
  set arrival [get_property $path arrival]
  set required [get_property $path required]
  puts $channel [join [list $end $start [format %.2f [get_property $path slack]] \
                         [format %.2f [expr {$arrival - $launch}]] [format %.2f $launch] \
                         [format %.2f $capture] [format %.2f [expr {$required - $capture}]] \
                         [leaf_of $launch_pin] [leaf_of $capture_pin]] \t]
  incr rows
}
close $channel
if {$rows == 0} {
  flow_fail "hold parts: no endpoint matches $pattern"
}
puts "hold parts: $rows endpoints ($pattern, $mode) in $table"
exit
