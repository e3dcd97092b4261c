# Clock tree procedures

# Takes the clock pins of the macros off their nets, so that the tree builder
# does not put the SRAMs on a macro tree of their own, and returns them with
# their nets.
proc detach_macro_clocks {pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set domain [clock_source [$iterm getNet]]
    if {$domain eq ""} {
      flow_fail "no clock port behind [$inst getName]/$pin_name"
    }
    lappend detached [list $iterm $domain]
    $iterm disconnect
  }
  return $detached
}

# Registers next to a port: the first stage behind each input and the last
# before each output, found through combinational cells.
proc port_registers {ports} {
  set block [ord::get_db_block]
  set found {}
  foreach name $ports {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
    set visited {}
    set pending [list $net]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $visited $net]} {
        continue
      }
      dict set visited $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set io [$iterm getIoType]
        if {($direction eq "forward" && $io ne "INPUT")
            || ($direction eq "backward" && $io ne "OUTPUT")} {
          continue
        }
        if {[is_register $inst]} {
          dict set found [$inst getName] $inst
          continue
        }
        if {[[$inst getMaster] isBlock] || [is_clock_gate $inst]} {
          continue
        }
        set next [expr {$direction eq "forward" ? "OUTPUT" : "INPUT"}]
        foreach other [signal_iterms $inst $next] {
          if {[$other getNet] ne "NULL"} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  return [dict values $found]
}

# Clock arrival of each port register against the mean over all registers of
# the clock, worst first.
proc report_port_skew {clock_port ports limit} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register $inst] && [clock_domain $inst] eq $clock_port} {
      lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set rows {}
  foreach inst [port_registers $ports] {
    if {[clock_domain $inst] ne $clock_port} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    lappend rows [list [expr {$arrival - $mean}] [$inst getName]]
  }
  set rows [lsort -real -decreasing -index 0 [lmap row $rows {
    list [expr {abs([lindex $row 0])}] [lindex $row 0] [lindex $row 1]}]]
  puts [format "port registers of %s: %d, mean arrival %.1f ps" $clock_port [llength $rows] $mean]
  set over 0
  foreach row $rows {
    lassign $row size offset name
    if {$size > $limit} {
      incr over
    }
  }
  foreach row [lrange $rows 0 9] {
    puts [format "  %+7.1f  %s" [lindex $row 1] [lindex $row 2]]
  }
  puts "port registers beyond $limit ps of the mean: $over"
  return $over
}

proc bterm_center {bterm} {
  set box [$bterm getBBox]
  return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Column of a point, for column edges listed from west to east
proc column_index {x edges} {
  set column 0
  while {$column < [llength $edges] - 2 && $x >= [lindex $edges [expr {$column + 1}]]} {
    incr column
  }
  return $column
}

# A clock buffer placed by hand near a point in microns. Detailed placement
# later moves it to the nearest free site.
proc add_clock_buffer {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    flow_fail "no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_input {inst} {
  if {[is_clock_gate $inst]} {
    return [$inst findITerm CLK]
  }
  return [lindex [signal_iterms $inst INPUT] 0]
}

proc clock_output {inst} {
  return [lindex [signal_iterms $inst OUTPUT] 0]
}

# Clock pins of the registers and macros of one clock port
proc clock_sinks {clock_port macro_pin} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set pin [expr {[[$inst getMaster] isBlock] ? $macro_pin : "CLK"}]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[clock_source [$iterm getNet]] eq $clock_port} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc sink_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[iterm_name $iterm]] arrival_max_rise]
}

# Holds a net to a range of routing layers. The database does not keep the
# router's layer setting, so the range is also kept as a property of the net,
# from which each later stage that routes sets it again.
proc hold_net_layers {net layers} {
  set property [odb::dbStringProperty_find $net routing_layers]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $net routing_layers $layers
  } else {
    $property setValue $layers
  }
  set_net_routing -layers $layers [get_nets [$net getName]]
}

proc restore_net_layers {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set property [odb::dbStringProperty_find $net routing_layers]
    if {$property ne "NULL"} {
      set_net_routing -layers [$property getValue] [get_nets [$net getName]]
      incr count
    }
  }
  return $count
}

# Delays the branches of a clock tree whose sinks all arrive early. Each round
# times the tree on the given estimate (placement or global_routing) and puts
# one buffer in front of the highest cell below the tops whose sinks all
# arrive more than the window before the latest sink, if that cell's own
# latest sink can take one more step of delay.
proc pad_early_branches {sinks tops window step buffer_master rounds estimate} {
  set padded 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -$estimate
    set early {}
    set late {}
    set children {}
    set latest 0.0
    foreach sink $sinks {
      set arrival [sink_arrival $sink]
      set latest [expr {max($latest, $arrival)}]
      set net [$sink getNet]
      set below ""
      while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
          break
        }
        set inst [$driver getInst]
        if {$below ne ""} {
          dict set children $inst $below 1
        }
        if {![dict exists $early $inst] || $arrival < [dict get $early $inst]} {
          dict set early $inst $arrival
        }
        if {![dict exists $late $inst] || $arrival > [dict get $late $inst]} {
          dict set late $inst $arrival
        }
        if {[lsearch -exact $tops $inst] >= 0} {
          break
        }
        set below $inst
        set net [[clock_input $inst] getNet]
      }
    }
    set floor [expr {$latest - $window}]
    set pending $tops
    set count 0
    while {[llength $pending] > 0} {
      set inst [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {![dict exists $early $inst]} {
        continue
      }
      if {[dict get $early $inst] < $floor && [dict get $late $inst] + $step <= $latest} {
        # The buffer cannot go in front of a cell under dont_touch, so
        # that mark is lifted around the insertion.
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set input [clock_input $inst]
        set pad [insert_buffer -buffer_cell $buffer_master \
                   -load_pins [get_pins [$inst getName]/[iterm_name $input]] \
                   -buffer_name clock_pad -net_name clock_pad]
        $inst setDoNotTouch $kept
        [[ord::get_db_block] findInst [get_full_name $pad]] setDoNotTouch 1
        incr count
      } elseif {[dict exists $children $inst]} {
        lappend pending {*}[dict keys [dict get $children $inst]]
      }
    }
    puts [format "clock padding: round %d, latest sink %.1f ps, %d buffers" \
            [expr {$round + 1}] $latest $count]
    incr padded $count
    if {$count == 0} {
      break
    }
  }
  return $padded
}

# Delays the SRAM clock branches that arrive more than the window before the
# latest register. Each SRAM clock pin has a driver of its own at the end of
# its branch, so one buffer in front of that driver delays the SRAM alone.
# A branch is padded only while one more step keeps it ahead of the latest
# register.
proc pad_macro_branches {macro_sinks registers window step buffer_master rounds estimate} {
  set padded 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -$estimate
    set latest 0.0
    foreach sink $registers {
      set latest [expr {max($latest, [sink_arrival $sink])}]
    }
    set count 0
    foreach sink $macro_sinks {
      set arrival [sink_arrival $sink]
      if {$arrival >= $latest - $window || $arrival + $step > $latest} {
        continue
      }
      set net [$sink getNet]
      if {[llength [$net getITerms]] != 2} {
        flow_fail "[$net getName] drives more than [[$sink getInst] getName]"
      }
      set inst [[net_driver $net] getInst]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set pad [insert_buffer -buffer_cell $buffer_master \
                 -load_pins [get_pins [$inst getName]/[iterm_name [clock_input $inst]]] \
                 -buffer_name clock_macro_pad -net_name clock_macro_pad]
      $inst setDoNotTouch $kept
      [[ord::get_db_block] findInst [get_full_name $pad]] setDoNotTouch 1
      incr count
    }
    puts [format "macro clock padding: round %d, latest register %.1f ps, %d buffers" \
            [expr {$round + 1}] $latest $count]
    incr padded $count
    if {$count == 0} {
      break
    }
  }
  return $padded
}

# Hold uncertainty on the clock pins of the macros, for the repair stages
# alone. A pin's uncertainty takes the place of its clock's.
proc set_macro_hold_uncertainty {pin_name uncertainty} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm $pin_name] ne "NULL"} {
      lappend pins [$inst getName]/$pin_name
    }
  }
  if {[llength $pins] == 0} {
    flow_fail "no macro clock pin $pin_name"
  }
  set_clock_uncertainty -hold $uncertainty [get_pins $pins]
  return [llength $pins]
}

# Moves each clock gate to the middle of the registers it drives. The placer
# leaves a gate beside its enable logic, while its registers may spread over
# half the core, which makes the tree behind it deep.
proc center_clock_gates {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_gate $inst] || [$inst isFixed]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[clock_output $inst] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lassign [inst_center [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {round($sum_x / $count - [$master getWidth] / 2.0)}] \
      [expr {round($sum_y / $count - [$master getHeight] / 2.0)}]
    incr moved
  }
  return $moved
}
