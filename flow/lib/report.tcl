# Stage reports

# Areas in um2 by kind, and utilization as the sign-off reads it: cells,
# taps and macros over the core.
proc area_summary {} {
  set block [ord::get_db_block]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set areas [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
  set counts [dict create cells 0 taps 0 macros 0 fill 0 flops 0 scan_flops 0 slvt 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    set type [$master getType]
    if {[$master isBlock]} {
      set kind macros
    } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      set kind taps
    } elseif {$type eq "CORE_SPACER" || [string match {FILLER*} [$master getName]]
              || [string match {DECAP*} [$master getName]]} {
      set kind fill
    } else {
      set kind cells
      if {[string match *_SL [$master getName]]} {
        dict incr counts slvt
      }
      if {[$inst findITerm SI] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
        dict incr counts scan_flops
      }
      if {[is_register $inst]} {
        dict incr counts flops
      }
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    dict incr counts $kind
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
  set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
  return [dict create \
    core_width_um [format %.3f [expr {double([$core dx]) / $unit}]] \
    core_height_um [format %.3f [expr {double([$core dy]) / $unit}]] \
    core_area_um2 [format %.1f $core_area] \
    cell_area_um2 [format %.1f [dict get $areas cells]] \
    tap_area_um2 [format %.1f [dict get $areas taps]] \
    macro_area_um2 [format %.1f [dict get $areas macros]] \
    placed_area_um2 [format %.1f $used] \
    utilization_pct [format %.2f [expr {100.0 * $used / $core_area}]] \
    cells [dict get $counts cells] \
    slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]] \
    flops [dict get $counts flops] \
    scan_flops [dict get $counts scan_flops] \
    taps [dict get $counts taps] \
    macros [dict get $counts macros]]
}

# Worst slacks over the corners loaded.
proc timing_summary {} {
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  return [dict create \
    setup_wns_ps [format %.1f [expr {min(0.0, $wns * 1e12)}]] \
    setup_worst_slack_ps [format %.1f [expr {$wns * 1e12}]] \
    setup_tns_ps [format %.1f [expr {$tns * 1e12}]] \
    hold_worst_slack_ps [format %.1f [expr {$hold * 1e12}]]]
}

proc write_summary {file summary} {
  set channel [open $file w]
  dict for {key value} $summary {
    puts $channel [format "%-24s %s" $key $value]
    puts [format "%-24s %s" $key $value]
  }
  close $channel
}

proc report_paths {file corner count} {
  report_to $file {
    report_checks -path_delay max -corner $corner -group_path_count 50 -sort_by_slack \
      -format end
    report_checks -path_delay max -corner $corner -group_path_count $count -sort_by_slack \
      -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
}

# Markers left in a detailed router report; none when it wrote no file.
proc route_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Nets named by the violations of a router report
proc violation_nets {file} {
  set channel [open $file]
  set names [regexp -all -line -inline {net:([^\s,]+)} [read $channel]]
  close $channel
  set nets {}
  foreach {match name} $names {
    dict set nets $name 1
  }
  return [dict keys $nets]
}

# Pins and their places for each signal net, to find the nets an edit touched.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [iterm_name $iterm] [$inst getLocation] \
                      [[$inst getMaster] getName]]
    }
    dict set signatures $net [lsort $pins]
  }
  return $signatures
}

# Macro powers in mW as the limits file gives them (macro_mw.NAME = VALUE).
proc limit_macro_powers {limits_file} {
  set channel [open $limits_file]
  set powers {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> master power]} {
      dict set powers $master $power
    }
  }
  close $channel
  return $powers
}

# Static drop of each supply net at a corner, with the macros at their
# estimated power and the cells at the timer's default activity. Returns
# the worst drop in percent of the supply.
proc report_ir_drop {nets corner supply macro_powers report} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_powers $master]} {
      set_pdnsim_inst_power -inst [$inst getName] -corner $corner \
        -power [expr {[dict get $macro_powers $master] * 1e-3}]
    }
  }
  set worst 0.0
  foreach net $nets {
    set voltage [expr {[string match VSS* $net] ? 0.0 : $supply}]
    set_pdnsim_net_voltage -net $net -voltage $voltage -corner $corner
    sta::redirect_string_begin
    analyze_power_grid -net $net -corner $corner
    set text [sta::redirect_string_end]
    puts $text
    set channel [open $report a]
    puts $channel $text
    close $channel
    if {[regexp {Worstcase IR drop:\s*([-0-9.eE+]+)} $text -> drop]} {
      set worst [expr {max($worst, 100.0 * abs($drop) / $supply)}]
    } else {
      flow_fail "no IR drop figure for $net"
    }
  }
  return [format %.2f $worst]
}
