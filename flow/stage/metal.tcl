source flow/stage/common.tcl
source flow/lib/spares.tcl
source flow/lib/metal.tcl
source flow/$design/metal_change.tcl

# The change is made on the routed database, and in CI on the placed one with
# its spares, where the equivalence check proves it. Cells and their places
# stay as they are in both, fill included.
set routed [expr {[flow_setting FLOW_METAL_SOURCE routed] eq "routed"}]
if {$routed} {
  set stage_dir $build_dir/metal
  set start $build_dir/finish/5_finish.odb
} else {
  set stage_dir $build_dir/metal_placed
  set start $build_dir/spares/2_spares.odb
}
file mkdir $stage_dir
open_stage $start
set block [ord::get_db_block]
set spares [read_spare_record $build_dir/spares/spares.txt]

if {$routed} {
  set ::clock_tree_built 1
  read_constraints $constraints $macro_masters $scan_enable_port
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set before [net_signatures]
  global_route -start_incremental
}

# signals and pins, all found before the first edit
set signals {}
dict for {name description} $metal_sources {
  dict set signals $name [find_source $block $description]
}
set moves {}
foreach {description signal} $metal_moves {
  lappend moves [list [find_pin $block $description] $signal]
}
set record {}
set points {}

# new cells
# Each takes the free spare nearest to the cells that it joins.
foreach {signal master pins} $metal_cells {
  set joined {}
  foreach {pin input} $pins {
    if {[dict exists $points $input]} {
      lappend joined [dict get $points $input]
    } elseif {[dict exists $signals $input]} {
      lappend joined [driver_point [dict get $signals $input]]
    } else {
      flow_fail "change: $signal reads $input, which is not yet made"
    }
  }
  foreach move $moves {
    lassign $move iterm target
    if {$target eq $signal} {
      lappend joined [inst_point [$iterm getInst]]
    }
  }
  set name [take_spare spares $master $metal_clusters [centroid $joined]]
  dict set spares $name role $signal
  set inst [spare_inst $block $name]
  $inst setDoNotTouch 0
  dict set points $signal [inst_point $inst]

  foreach {pin input} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      flow_fail "change: $master has no pin $pin"
    }
    move_pin $iterm [dict get $signals $input]
  }
  set outputs [signal_iterms $inst OUTPUT]
  if {[llength $outputs] != 1} {
    flow_fail "change: $master has [llength $outputs] outputs"
  }
  set net [new_net $block metal${metal_revision}_$signal]
  [lindex $outputs 0] connect $net
  dict set signals $signal $net

  # A register goes on the nearest leaf of its clock and into the scan
  # chain ahead of the register that it found there.
  if {[is_register $inst]} {
    lassign [nearest_clock_leaf $block $metal_clock [inst_point $inst]] leaf next
    set next_input [$next findITerm SI]
    if {[$next_input getNet] eq "NULL"} {
      flow_fail "change: [$next getName] is in no scan chain"
    }
    move_pin [$inst findITerm CLK] $leaf
    move_pin [$inst findITerm SE] [[$next findITerm SE] getNet]
    move_pin [$inst findITerm SI] [$next_input getNet]
    lappend record [list clock $name [$leaf getName]]
    lappend record [list chain $name [$next getName]]
    lappend moves [list $next_input $signal]
  }
  $inst setDoNotTouch 1
}

# moved pins
foreach move $moves {
  lassign $move iterm signal
  set old [$iterm getNet]
  move_pin $iterm [dict get $signals $signal]
  lappend record [list moved [[$iterm getInst] getName] [iterm_name $iterm] [$old getName] \
                    [[dict get $signals $signal] getName]]
}

# record of the taken spares, with the distance to the farthest cell that each
# one joins: the drivers of its inputs and the loads of its output
set taken {}
dict for {name spare} $spares {
  if {![dict exists $spare role]} {
    continue
  }
  set inst [$block findInst $name]
  set point [inst_point $inst]
  set joined {}
  foreach iterm [signal_iterms $inst INPUT] {
    lappend joined [driver_point [$iterm getNet]]
  }
  set net [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
  foreach other [$net getITerms] {
    if {[$other getInst] ne $inst} {
      lappend joined [inst_point [$other getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend joined [lmap value [bterm_center $bterm] {to_microns $value}]
  }
  set reach 0.0
  foreach other $joined {
    set reach [expr {max($reach, [manhattan $point $other])}]
  }
  lappend taken [list $name [dict get $spare master] [dict get $spare cluster] \
                   [dict get $spare role] [format %.1f $reach]]
  foreach iterm [signal_iterms $inst INPUT] {
    lappend record [list pin $name [iterm_name $iterm] [[$iterm getNet] getName]]
  }
}
puts "change: [llength $taken] spares taken"

# routing of the touched nets
# A net whose pins changed loses its wires, and the router takes it again with
# every other wire in place.
if {$routed} {
  set rerouted {}
  dict for {net signature} [net_signatures] {
    if {![dict exists $before $net] || [dict get $before $net] ne $signature} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend rerouted [$net getName]
    }
  }
  puts "change: [llength $rerouted] nets touched"
  global_route -end_incremental
  set route_start [clock seconds]
  detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $stage_dir/drc.rpt
  set violations [route_violations $stage_dir/drc.rpt]
  set route_seconds [expr {[clock seconds] - $route_start}]
  puts "change: routed in $route_seconds s, $violations violations left"
}

# record
set output [open $stage_dir/metal.txt w]
puts $output "# Generated by flow/stage/metal.tcl from $start"
puts $output "revision $metal_revision"
puts $output "# taken INSTANCE MASTER CLUSTER SIGNAL REACH_UM"
foreach entry [lsort -index 0 $taken] {
  puts $output "taken [join $entry]"
}
puts $output "# pin INSTANCE PIN NET, clock INSTANCE NET, chain INSTANCE NEXT_INSTANCE"
puts $output "# moved INSTANCE PIN OLD_NET NEW_NET"
foreach entry $record {
  puts $output [join $entry]
}
if {$routed} {
  puts $output "# touched nets, routed again"
  foreach name [lsort $rerouted] {
    puts $output "rerouted $name"
  }
}
close $output

if {!$routed} {
  save_stage $stage_dir 2_metal.odb $design
  exit
}

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$design.spef
require_connected_supplies {VDD VSS} $stage_dir
# The drop at the timer's default activity compares layouts with each
# other. It prices the cells at about 3.5 times their workload power, so
# sign-off's figure on the workload answers the limit.
set limits_file signoff/$design.limits.toml
if {[info exists ::env(UMQ_GRADE)] && [file readable signoff/${design}_$::env(UMQ_GRADE).limits.toml]} {
  set limits_file signoff/${design}_$::env(UMQ_GRADE).limits.toml
}
set ir_drop [report_ir_drop {VDD VSS} ss $supply_voltage \
  [limit_macro_powers $limits_file] $stage_dir/ir_drop.rpt]
require_constrained $stage_dir/check_setup.rpt
report_paths $stage_dir/timing.rpt ss 20
write_summary $stage_dir/summary.txt [dict merge [area_summary] [timing_summary] \
  [dict create ir_drop_default_activity_pct $ir_drop router_violations $violations router_seconds $route_seconds \
     nets_touched [llength $rerouted] spares_taken [llength $taken]]]
save_stage $stage_dir 6_metal.odb $design
write_sdc $stage_dir/$design.sdc
if {$violations > 0} {
  flow_fail "$violations routing violations (see $stage_dir/drc.rpt)"
}
exit
