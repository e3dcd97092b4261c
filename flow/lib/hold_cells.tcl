# Series runs of hold buffers merged into single hold cells

proc is_hold_buffer {inst} {
  if {![regexp {^hold\d+$} [$inst getName]]} {
    return 0
  }
  set cell [liberty_cell $inst]
  return [expr {$cell ne "" && [$cell is_buffer]}]
}

# The hold buffer that alone loads this one's output net, if there is one.
proc next_hold_buffer {inst} {
  set net [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [is_hold_buffer [lindex $loads 0]]} {
    return [lindex $loads 0]
  }
  return ""
}

# Chains of hold buffers, first to last, singles included
proc hold_buffer_runs {} {
  set next {}
  set followers {}
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_hold_buffer $inst]} {
      continue
    }
    lappend buffers $inst
    set load [next_hold_buffer $inst]
    if {$load ne ""} {
      dict set next [$inst getName] $load
      dict set followers [$load getName] 1
    }
  }
  set runs {}
  foreach inst $buffers {
    if {[dict exists $followers [$inst getName]]} {
      continue
    }
    set run [list $inst]
    while {[dict exists $next [[lindex $run end] getName]]} {
      lappend run [dict get $next [[lindex $run end] getName]]
    }
    lappend runs $run
  }
  return $runs
}

# A run of four or more is cut into pieces of three, with pieces of two at
# the end where a single buffer would be left over.
proc split_run {run} {
  set pieces {}
  while {[llength $run] >= 2} {
    set size [expr {[llength $run] in {2 4} ? 2 : 3}]
    lappend pieces [lrange $run 0 [expr {$size - 1}]]
    set run [lrange $run $size end]
  }
  return $pieces
}

proc iterm_connections {inst} {
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [iterm_name $iterm] [$net getName]
    }
  }
  return $connections
}

# Everything needed to put a piece back as it was
proc piece_record {piece} {
  set cells {}
  foreach inst $piece {
    lappend cells [dict create name [$inst getName] master [[$inst getMaster] getName] \
      location [$inst getLocation] orient [$inst getOrient] \
      status [$inst getPlacementStatus] connections [iterm_connections $inst]]
  }
  set inner {}
  foreach inst [lrange $piece 0 end-1] {
    lappend inner [[[lindex [signal_iterms $inst OUTPUT] 0] getNet] getName]
  }
  set first [lindex $piece 0]
  set last [lindex $piece end]
  return [dict create cells $cells inner $inner \
    input [iterm_name [lindex [signal_iterms $first INPUT] 0]] \
    output [iterm_name [lindex [signal_iterms $first OUTPUT] 0]] \
    out_net [[[lindex [signal_iterms $last OUTPUT] 0] getNet] getName]]
}

proc record_inst {record} {
  return [[ord::get_db_block] findInst [dict get [lindex [dict get $record cells] 0] name]]
}

proc record_pin {record side} {
  return [get_pins "[dict get [lindex [dict get $record cells] 0] name]/[dict get $record $side]"]
}

proc swap_piece {record master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set first [record_inst $record]
  set output [$first findITerm [dict get $record output]]
  $output disconnect
  foreach cell [lrange [dict get $record cells] 1 end] {
    odb::dbInst_destroy [$block findInst [dict get $cell name]]
  }
  foreach name [dict get $record inner] {
    odb::dbNet_destroy [$block findNet $name]
  }
  if {![$first swapMaster $master]} {
    flow_fail "hold cells: [$first getName] cannot take $master_name"
  }
  $output connect [$block findNet [dict get $record out_net]]
}

# The buffers come back with their own names, masters, places and nets.
proc restore_piece {record} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set first [record_inst $record]
  [$first findITerm [dict get $record output]] disconnect
  foreach name [dict get $record inner] {
    new_net $block $name
  }
  foreach cell [dict get $record cells] {
    set master [$db findMaster [dict get $cell master]]
    set inst [$block findInst [dict get $cell name]]
    if {$inst eq "NULL"} {
      set inst [odb::dbInst_create $block $master [dict get $cell name]]
    } elseif {![$inst swapMaster $master]} {
      flow_fail "hold cells: [$inst getName] cannot take back [dict get $cell master]"
    }
    $inst setOrient [dict get $cell orient]
    $inst setLocation {*}[dict get $cell location]
    $inst setPlacementStatus [dict get $cell status]
    foreach {pin net} [dict get $cell connections] {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect [$block findNet $net]
    }
  }
}

# Early arrivals rise and fall. The hold corner is the fast one, so the
# minimum over the corners is its arrival.
proc early_arrivals {pin} {
  set arrivals {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_min_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      return {}
    }
    lappend arrivals $arrival
  }
  return $arrivals
}

proc early_delay {from to} {
  set start [early_arrivals $from]
  set end [early_arrivals $to]
  if {$start eq {} || $end eq {}} {
    return {}
  }
  return [list [expr {[lindex $end 0] - [lindex $start 0]}] \
            [expr {[lindex $end 1] - [lindex $start 1]}]]
}

proc worst_slack_through {pin delay corner} {
  set ends [find_timing_paths -through $pin -path_delay $delay -scenes $corner \
              -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  return [get_property [lindex $ends 0] slack]
}

# Hold slack at FF of each endpoint given, by full name
proc endpoint_hold_slacks {endpoints} {
  set slacks {}
  if {[dict size $endpoints] == 0} {
    return $slacks
  }
  set ends [find_timing_paths -to [dict values $endpoints] -path_delay min -scenes ff \
              -group_path_count [expr {2 * [dict size $endpoints]}] -endpoint_path_count 1]
  foreach end $ends {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

proc hold_cell_usage {} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_hold_buffer $inst] || [string match HB* [[$inst getMaster] getName]]} {
      set master [$inst getMaster]
      incr count
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    }
  }
  return [list $count $area]
}

# Kept swaps that break the rule: setup slack at SS through the cell under
# the setup margin, or hold slack at FF of an endpoint under the lower of its
# slack before and the hold margin. Slacks in ps.
# Pins over their slew or capacitance limit. A hold cell is weaker than the
# buffers it replaces, and the repair of limits has run before the merge.
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line - pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc failing_swaps {pieces kept setup_margin hold_margin} {
  set endpoints {}
  foreach index $kept {
    dict for {name slack} [dict get [lindex $pieces $index] ends] {
      dict set endpoints $name [dict get [lindex $pieces $index] end_objects $name]
    }
  }
  set slacks [endpoint_hold_slacks $endpoints]
  set limited [limit_violators]
  set failing {}
  foreach index $kept {
    set piece [lindex $pieces $index]
    if {[get_full_name [record_pin $piece output]] in $limited} {
      dict set failing $index limit
      continue
    }
    set setup [worst_slack_through [record_pin $piece output] max ss]
    if {$setup ne {} && $setup < $setup_margin} {
      dict set failing $index setup
      continue
    }
    dict for {name before} [dict get $piece ends] {
      if {![dict exists $slacks $name]} {
        continue
      }
      if {[dict get $slacks $name] < min($before, $hold_margin) - 0.01} {
        dict set failing $index hold
        break
      }
    }
  }
  return $failing
}

# Replaces each series run of two or three hold buffers by one hold cell.
# A run gets the master whose delay at FF, with the run's load and input
# slew, is closest to the run's own without falling more than shortfall ps
# short on either edge. Swaps that cost setup or hold (see failing_swaps) are
# put back. estimate holds the stage's estimate_parasitics options.
proc merge_hold_runs {setup_margin hold_margin {estimate -placement}
                      {masters {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}} {shortfall 3.0}} {
  set block [ord::get_db_block]
  foreach name $masters {
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
      flow_fail "hold cells: no master $name"
    }
  }
  set usage [area_summary]
  set cells_before [dict get $usage cells]
  set area_before [dict get $usage cell_area_um2]
  lassign [hold_cell_usage] hold_before hold_area_before

  # runs and pieces
  set lengths {}
  set pieces {}
  foreach run [hold_buffer_runs] {
    dict incr lengths [llength $run]
    foreach piece [split_run $run] {
      lappend pieces $piece
    }
  }
  set found {}
  foreach length [lsort -integer [dict keys $lengths]] {
    lappend found "$length:[dict get $lengths $length]"
  }
  puts "hold cells: runs by length [join $found {, }], [llength $pieces] pieces of two or three"

  # delay and endpoints of each piece as it stands
  set records {}
  set undone {short 0 untimed 0 setup 0 hold 0 limit 0}
  set trial {}
  foreach piece $pieces {
    set record [piece_record $piece]
    set first [lindex $piece 0]
    set last [lindex $piece end]
    set input [get_pins "[$first getName]/[iterm_name [lindex [signal_iterms $first INPUT] 0]]"]
    set output [get_pins "[$last getName]/[iterm_name [lindex [signal_iterms $last OUTPUT] 0]]"]
    dict set record delay [early_delay $input $output]
    set ends {}
    set objects {}
    foreach end [find_timing_paths -through $output -path_delay min -scenes ff \
                   -group_path_count 100000 -endpoint_path_count 1] {
      set endpoint [get_property $end endpoint]
      dict set ends [get_full_name $endpoint] {}
      dict set objects [get_full_name $endpoint] $endpoint
    }
    dict set record end_objects $objects
    dict set record ends $ends
    if {[dict get $record delay] eq {}} {
      dict incr undone untimed
    } else {
      lappend trial [llength $records]
    }
    lappend records $record
  }
  set endpoints {}
  foreach record $records {
    set endpoints [dict merge $endpoints [dict get $record end_objects]]
  }
  set before_slacks [endpoint_hold_slacks $endpoints]
  set updated {}
  foreach record $records {
    dict for {name -} [dict get $record ends] {
      if {[dict exists $before_slacks $name]} {
        dict set record ends $name [dict get $before_slacks $name]
      } else {
        dict unset record ends $name
      }
    }
    lappend updated $record
  }
  set records $updated

  # trial of each master on every piece
  foreach index $trial {
    swap_piece [lindex $records $index] [lindex $masters 0]
  }
  set delays {}
  foreach master $masters {
    if {$master ne [lindex $masters 0]} {
      foreach index $trial {
        [record_inst [lindex $records $index]] swapMaster [[ord::get_db] findMaster $master]
      }
    }
    estimate_parasitics {*}$estimate
    foreach index $trial {
      set record [lindex $records $index]
      dict set delays $index $master \
        [early_delay [record_pin $record input] [record_pin $record output]]
    }
  }

  # choice per piece
  set kept {}
  set choice {}
  set differences {}
  foreach index $trial {
    lassign [dict get [lindex $records $index] delay] run_rise run_fall
    set best {}
    set best_distance {}
    foreach master $masters {
      set delay [dict get $delays $index $master]
      if {$delay eq {}} {
        continue
      }
      lassign $delay rise fall
      if {$run_rise - $rise > $shortfall || $run_fall - $fall > $shortfall} {
        continue
      }
      set distance [expr {(abs($rise - $run_rise) + abs($fall - $run_fall)) / 2.0}]
      if {$best eq {} || $distance < $best_distance} {
        set best $master
        set best_distance $distance
        set best_difference [expr {($rise - $run_rise + $fall - $run_fall) / 2.0}]
      }
    }
    if {$best eq {}} {
      restore_piece [lindex $records $index]
      dict incr undone short
      continue
    }
    set inst [record_inst [lindex $records $index]]
    if {[[$inst getMaster] getName] ne $best} {
      $inst swapMaster [[ord::get_db] findMaster $best]
    }
    dict set choice $index $best
    lappend differences $best_difference
    lappend kept $index
  }
  if {[llength $differences] > 0} {
    puts [format "hold cells: cell delay less run delay at FF, mean %.1f ps, %.1f to %.1f ps" \
            [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}] \
            [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
  }

  # Swaps are timed together and the failing ones put back until a check
  # finds none, then the cells are legalized and checked once more, because
  # the wider cells may move.
  set legalized 0
  for {set pass 0} {1} {incr pass} {
    set put_back 0
    for {set round 0} {1} {incr round} {
      estimate_parasitics {*}$estimate
      set failing [failing_swaps $records $kept $setup_margin $hold_margin]
      if {[dict size $failing] == 0} {
        break
      }
      if {$round == 8} {
        flow_fail "hold cells: [dict size $failing] swaps still fail after $round rounds"
      }
      dict for {index reason} $failing {
        restore_piece [lindex $records $index]
        dict incr undone $reason
        dict unset choice $index
      }
      set still {}
      foreach index $kept {
        if {![dict exists $failing $index]} {
          lappend still $index
        }
      }
      set kept $still
      incr put_back [dict size $failing]
    }
    if {$legalized && $put_back == 0} {
      break
    }
    if {$pass == 3} {
      flow_fail "hold cells: swaps still put back after legalizing $pass times"
    }
    detailed_placement
    set legalized 1
  }

  # summary
  set by_master {}
  foreach master $masters {
    dict set by_master $master 0
  }
  dict for {index master} $choice {
    dict incr by_master $master
  }
  set usage [area_summary]
  set cells_after [dict get $usage cells]
  set area_after [dict get $usage cell_area_um2]
  lassign [hold_cell_usage] hold_after hold_area_after
  puts "hold cells: kept [join [lmap {master count} $by_master {format "%d %s" $count $master}] {, }]"
  puts "hold cells: put back [dict get $undone short] too short, [dict get $undone setup] for setup,\
        [dict get $undone hold] for hold, [dict get $undone limit] over a slew or load limit,\
        and [dict get $undone untimed] untimed left alone"
  puts [format "hold cells: %d hold cells of %.1f um2 before, %d of %.1f um2 after" \
          $hold_before $hold_area_before $hold_after $hold_area_after]
  puts [format "hold cells: %d cells of %.1f um2 before, %d of %.1f um2 after" \
          $cells_before $area_before $cells_after $area_after]
  return [dict create runs $lengths pieces [llength $pieces] kept $by_master undone $undone \
            hold_cells_before $hold_before hold_cells_after $hold_after \
            hold_area_before [format %.2f $hold_area_before] \
            hold_area_after [format %.2f $hold_area_after] \
            cells_before $cells_before cells_after $cells_after \
            area_before $area_before area_after $area_after]
}
