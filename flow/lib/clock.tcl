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

# True when the net is reached from its clock port through buffers and
# inverters only, never through a clock gate.
proc is_free_running {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    if {[string match "*dbBTerm*" $driver]} {
      return 1
    }
    set source [$driver getInst]
    if {![is_buffer_or_inverter $source]} {
      return 0
    }
    set net [[lindex [signal_iterms $source INPUT] 0] getNet]
  }
  return 0
}

# Leaf nets of the register tree: nets that reach register clock pins of
# the domain and run free of clock gates.
proc leaf_nets {domain} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst] || [clock_domain $inst] ne $domain} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves $net]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
      continue
    }
    if {[is_free_running $net]} {
      dict set leaves $net [inst_center [$driver getInst]]
    }
  }
  return $leaves
}

# Hangs each detached macro clock pin on the leaf of its domain whose driver
# is nearest.
proc attach_macro_clocks {detached} {
  set leaves {}
  foreach entry $detached {
    lassign $entry iterm domain
    if {![dict exists $leaves $domain]} {
      dict set leaves $domain [leaf_nets $domain]
    }
    set candidates [dict get $leaves $domain]
    if {[dict size $candidates] == 0} {
      flow_fail "no free-running leaf of $domain for [[$iterm getInst] getName]"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    dict for {net place} $candidates {
      lassign $place leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
    puts [format "clock: %s on %s, %.1f um from its driver" \
            [[$iterm getInst] getName] [$best getName] [to_microns $best_distance]]
  }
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
