# Static IR drop of a finished layout on the stage's inputs and on sign-off's

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/[flow_setting FLOW_DESIGN umq_filter]/setup.tcl
foreach settings [flow_setting FLOW_SETTINGS {}] {
  source $settings
}

set layout [flow_setting FLOW_REPORT_DB $build_dir/metal/6_metal.odb]
set limits_file [flow_setting IR_LIMITS signoff/$design.limits.toml]
set workload_file [flow_setting IR_WORKLOAD {}]
set cell_estimate_mw [flow_setting IR_CELL_MW 10.0]
set report [flow_setting IR_REPORT {}]
set scratch [flow_setting IR_DIR [file dirname $layout]/ir_compare]
set corner ss

foreach file [list $layout $limits_file $workload_file signoff/$design.limits.toml] {
  if {$file eq "" || ![file readable $file]} {
    flow_fail "ir_compare: cannot read '$file' (FLOW_REPORT_DB, IR_LIMITS, IR_WORKLOAD)"
  }
}
set channel [open $limits_file]
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} [read $channel] -> limit_pct]} {
  flow_fail "ir_compare: no ir_drop_pct in $limits_file"
}
close $channel
file mkdir $scratch

# layout and timer, as the finish stage reads them
read_kit $platform_dir $flavors $macro_masters $corners
set_kit_parasitics $platform_dir
read_db $layout
set ::clock_tree_built 1
read_constraints $constraints $macro_masters $scan_enable_port
set_propagated_clock [all_clocks]
set spef [file dirname $layout]/$design.spef
if {![file readable $spef]} {
  flow_fail "ir_compare: no extraction $spef beside the layout"
}
read_spef $spef
set block [ord::get_db_block]
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -corner $corner \
    -voltage [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
}

# power groups as report_power forms them
proc power_group {inst} {
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  set sta_inst [sta::find_instance [$inst getName]]
  set outputs 0
  set clocks 0
  foreach pin [get_pins -quiet -of_objects $sta_inst -filter "direction == output"] {
    incr outputs
    if {[sta::is_clock $pin]} {
      incr clocks
    }
  }
  if {$outputs > 0 && $clocks == $outputs} {
    return clock
  }
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {$cell ne "" && [get_property [lindex $cell 0] is_sequential]} {
    return sequential
  }
  return combinational
}

# Instances with a Liberty cell, their group, centre and default-activity power
set instances {}
set sta_corner [sta::cmd_corner]
foreach inst [$block getInsts] {
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL" || [get_lib_cells -quiet */[[$inst getMaster] getName]] eq ""} {
    continue
  }
  set box [$inst getBBox]
  dict set instances [$inst getName] [dict create \
    master [[$inst getMaster] getName] group [power_group $inst] \
    x [expr {0.5 * ([$box xMin] + [$box xMax])}] y [expr {0.5 * ([$box yMin] + [$box yMax])}] \
    default [lindex [sta::instance_power $sta_inst $sta_corner] 3]]
}

# workload power of each instance, from a sign-off run's power/instances.tsv
set channel [open $workload_file]
gets $channel header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
  flow_fail "ir_compare: $workload_file is no instance power table"
}
set workload {}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  dict set workload [string map {\\ {}} [lindex $fields 0]] [lindex $fields end]
}
close $channel
set missing 0
dict for {name info} $instances {
  set key [string map {\\ {}} $name]
  if {[dict exists $workload $key]} {
    dict set instances $name workload [dict get $workload $key]
  } else {
    incr missing
  }
}
if {$missing > 0} {
  flow_fail "ir_compare: $missing instances of $layout have no workload power"
}

set stage_estimate [limit_macro_powers signoff/$design.limits.toml]
set macro_estimate [limit_macro_powers $limits_file]
proc estimate_watts {estimate master} {
  if {![dict exists $estimate $master]} {
    flow_fail "ir_compare: no macro power for $master"
  }
  return [expr {[dict get $estimate $master] * 1e-3}]
}

proc group_sums {key} {
  set sums [dict create sequential 0.0 combinational 0.0 clock 0.0 macro 0.0]
  dict for {name info} $::instances {
    dict set sums [dict get $info group] \
      [expr {[dict get $sums [dict get $info group]] + [dict get $info $key]}]
  }
  return $sums
}
set default_groups [group_sums default]
set workload_groups [group_sums workload]
set workload_cells [expr {[dict get $workload_groups sequential] + [dict get $workload_groups combinational]
                          + [dict get $workload_groups clock]}]

# Instance powers of each case, in watts
proc case_powers {cells macros} {
  set powers {}
  dict for {name info} $::instances {
    set master [dict get $info master]
    if {[dict get $info group] eq "macro"} {
      switch $macros {
        stage    { set watts [estimate_watts $::stage_estimate $master] }
        estimate { set watts [estimate_watts $::macro_estimate $master] }
        default  { set watts [expr {[dict get $info $macros] + [estimate_watts $::macro_estimate $master]}] }
      }
    } elseif {$cells eq "scaled"} {
      set watts [expr {[dict get $info workload] * $::cell_estimate_mw * 1e-3 / $::workload_cells}]
    } else {
      set watts [dict get $info $cells]
    }
    dict set powers $name $watts
  }
  return $powers
}

# Sign-off feeds a net over its pin shapes on their highest layer alone,
# where the solver takes every pin shape as a source. The pins are turned
# into wires and one pin of the M8 shapes takes their place.
proc feed_at_top_pins {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  set top {}
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        lappend top [list [$layer getRoutingLevel] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $pin
    }
  }
  if {$top eq {}} {
    flow_fail "ir_compare: $net_name has no pin shapes"
  }
  set level [lindex [lsort -integer -index 0 $top] end 0]
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  set count 0
  foreach shape $top {
    if {[lindex $shape 0] == $level} {
      odb::dbBox_create $pin {*}[lrange $shape 1 end]
      incr count
    }
  }
  $pin setPlacementStatus FIRM
  return "$count [[lindex [lindex $top 0] 1] getName] shapes"
}

# What lies at a spot: the nearest macro, and the cells' power density over
# one strap pitch against the mean over the rows
set pitch 10.8
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + double([[$inst getBBox] getDX]) * [[$inst getBBox] getDY]}]
  }
}
set core [$block getCoreArea]
set row_area [expr {(double([$core dx]) * [$core dy] - $macro_area) / $unit / $unit}]
proc spot_text {powers x y} {
  set unit $::unit
  set nearest {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {max(0.0, max(double([$box xMin]) / $unit - $x, $x - double([$box xMax]) / $unit))}]
    set dy [expr {max(0.0, max(double([$box yMin]) / $unit - $y, $y - double([$box yMax]) / $unit))}]
    set distance [expr {hypot($dx, $dy)}]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance "[$inst getName] ([[$inst getMaster] getName])"]
    }
  }
  lassign $nearest distance macro
  if {$distance == 0.0} {
    return "in $macro"
  }
  set half [expr {$::pitch / 2}]
  set local 0.0
  set count 0
  set total 0.0
  dict for {name info} $::instances {
    if {[dict get $info group] eq "macro"} {
      continue
    }
    set watts [dict get $powers $name]
    set total [expr {$total + $watts}]
    if {abs([dict get $info x] / $unit - $x) <= $half && abs([dict get $info y] / $unit - $y) <= $half} {
      set local [expr {$local + $watts}]
      incr count
    }
  }
  set density [expr {$local / ($::pitch * $::pitch)}]
  set mean [expr {$total / $::row_area}]
  return [format "%.1f um from %s, %d cells drawing %.2f uW/um2 within %.1f um, %.1f times the rows' mean" \
            $distance $macro $count [expr {$density * 1e6}] $::pitch [expr {$density / $mean}]]
}

proc worst_pin {file net} {
  set channel [open $file]
  gets $channel
  set worst {}
  set worst_drop -1.0
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $::supply_voltage - $volts : $volts}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst [list $inst $layer $x $y]
    }
  }
  close $channel
  return $worst
}

set results {}
proc run_case {name text cells macros sources} {
  set powers [case_powers $cells $macros]
  dict for {inst watts} $powers {
    set_pdnsim_inst_power -inst $inst -corner $::corner -power $watts
  }
  set total 0.0
  dict for {inst watts} $powers {
    set total [expr {$total + $watts}]
  }
  foreach net {VDD VSS} {
    set voltages $::scratch/$name.$net.voltage.csv
    sta::redirect_string_begin
    analyze_power_grid -net $net -corner $::corner -voltage_file $voltages
    set log [sta::redirect_string_end]
    if {![regexp {Worstcase IR drop:\s*([-0-9.eE+]+)} $log -> drop]} {
      puts $log
      flow_fail "ir_compare: no IR drop figure for $net in case $name"
    }
    lassign [worst_pin $voltages $net] inst layer x y
    lappend ::results [dict create case $name text $text sources $sources net $net \
      power_mw [expr {$total * 1e3}] drop_mv [expr {abs($drop) * 1e3}] \
      drop_pct [expr {100.0 * abs($drop) / $::supply_voltage}] \
      inst $inst layer $layer x $x y $y spot [spot_text $powers $x $y]]
  }
}

# cases on every pin shape, as the stages feed the grid
set all_pins {}
foreach net {VDD VSS} {
  set count 0
  foreach port [[$block findNet $net] getBTerms] {
    foreach pin [$port getBPins] {
      incr count [llength [$pin getBoxes]]
    }
  }
  lappend all_pins "$net $count shapes"
}
set all_pins "all pin shapes ([join $all_pins {, }])"
run_case stage "default activity, macros at signoff/$design.limits.toml" default stage $all_pins

# cases on the top pin shapes alone, as sign-off feeds the grid
set top_pins "top pin shapes (VDD [feed_at_top_pins VDD], VSS [feed_at_top_pins VSS])"
run_case top "default activity, macros at signoff/$design.limits.toml" default stage $top_pins
run_case liberty "default activity, macros at Liberty plus $limits_file" default default $top_pins
run_case workload "workload, macros at Liberty plus $limits_file" workload workload $top_pins
run_case estimate [format "workload cells scaled to %.1f mW, macros at %s" $cell_estimate_mw $limits_file] \
  scaled estimate $top_pins

# report
set lines {}
lappend lines "ir_compare: $layout at $corner, [format %.2f $supply_voltage] V, limit [format %.1f $limit_pct]%"
lappend lines "workload: $workload_file"
lappend lines ""
lappend lines [format "%-28s %10s %13s %7s %7s %7s %7s" "power (mW)" sequential combinational clock cells macro total]
set estimate_total 0.0
dict for {name info} $instances {
  if {[dict get $info group] eq "macro"} {
    set estimate_total [expr {$estimate_total + [estimate_watts $macro_estimate [dict get $info master]]}]
  }
}
foreach {label groups} [list "default activity" $default_groups "workload" $workload_groups] {
  set cells [expr {[dict get $groups sequential] + [dict get $groups combinational] + [dict get $groups clock]}]
  lappend lines [format "%-28s %10.2f %13.2f %7.2f %7.2f %7.2f %7.2f" $label \
    [expr {[dict get $groups sequential] * 1e3}] [expr {[dict get $groups combinational] * 1e3}] \
    [expr {[dict get $groups clock] * 1e3}] [expr {$cells * 1e3}] [expr {[dict get $groups macro] * 1e3}] \
    [expr {($cells + [dict get $groups macro]) * 1e3}]]
}
lappend lines [format "macro estimate %.2f mW, from %s" [expr {$estimate_total * 1e3}] $limits_file]
lappend lines ""
set failed {}
foreach result $results {
  dict with result {
    if {$net eq "VDD"} {
      lappend lines "$case: $text"
      lappend lines "  fed at $sources"
    }
    set judged [expr {$case in {workload estimate}}]
    set verdict [expr {!$judged ? "not judged" : ($drop_pct <= $limit_pct ? "pass" : "FAIL")}]
    if {$verdict eq "FAIL"} {
      lappend failed "$case $net"
    }
    lappend lines [format "  %-3s %6.2f mW %6.2f mV %5.2f%% %-10s at %s on %s (%s, %s)" \
      $net $power_mw $drop_mv $drop_pct $verdict $inst $layer $x $y]
    lappend lines "      $spot"
  }
}
if {$failed ne {}} {
  lappend lines "" "IR COMPARE FAIL: [join $failed {, }] over [format %.1f $limit_pct]%"
} else {
  lappend lines "" "IR COMPARE PASS: workload and estimate cases within [format %.1f $limit_pct]%"
}
set text [join $lines \n]
puts $text
if {$report ne ""} {
  set channel [open $report w]
  puts $channel $text
  close $channel
}
if {$failed ne {}} {
  exit 1
}
