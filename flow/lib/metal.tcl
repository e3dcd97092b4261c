# Metal-only changes with spare cells
# Every net that a change reads is found by what it carries, never by a
# generated name, and every new gate is a free spare cell of the spare record.

proc inst_point {inst} {
  return [lmap value [inst_center $inst] {to_microns $value}]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The spare record of the spares stage, as a dict of free spares by instance
# name with master, cluster, domain and place.
proc read_spare_record {file} {
  if {![file exists $file]} {
    flow_fail "spare record $file not found"
  }
  set channel [open $file]
  set domains {}
  set spares {}
  foreach line [split [read $channel] "\n"] {
    switch -- [lindex $line 0] {
      cluster {
        dict set domains [lindex $line 1] [lindex $line 2]
      }
      cell {
        lassign $line kind cluster name master x y
        dict set spares $name [dict create master $master cluster $cluster \
                                 domain [dict get $domains $cluster] point [list $x $y]]
      }
    }
  }
  close $channel
  if {[dict size $spares] == 0} {
    flow_fail "no spare cells in $file"
  }
  return $spares
}

# Existing signals
# input PORT: the port's signal after its input buffer
# output PORT: the signal that the port's output buffer takes in
# register PATTERN PIN: the net on a pin of the register of that RTL name
proc find_source {block description} {
  lassign $description kind name pin
  switch -- $kind {
    input {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
        flow_fail "change: no input port $name"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[is_buffer_or_inverter $inst] && [[liberty_cell $inst] is_buffer]} {
          return [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
        }
      }
      return $net
    }
    output {
      set iterm [output_buffer_input $block $name]
      return [$iterm getNet]
    }
    register {
      set iterm [register_pin $block $name $pin]
      return [$iterm getNet]
    }
  }
  flow_fail "change: unknown source kind $kind"
}

# The input pin of the buffer that drives an output port
proc output_buffer_input {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
    flow_fail "change: no output port $name"
  }
  set driver [net_driver [$bterm getNet]]
  if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
    flow_fail "change: nothing drives $name"
  }
  set inst [$driver getInst]
  if {![is_buffer_or_inverter $inst] || ![[liberty_cell $inst] is_buffer]} {
    flow_fail "change: $name is driven by [$inst getName], which is no buffer"
  }
  return [lindex [signal_iterms $inst INPUT] 0]
}

proc register_pin {block pattern pin} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [is_register $inst]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    flow_fail "change: [llength $found] registers match $pattern"
  }
  set iterm [[lindex $found 0] findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "change: [[lindex $found 0] getName] has no pin $pin"
  }
  return $iterm
}

proc find_pin {block description} {
  lassign $description kind name pin
  switch -- $kind {
    output {
      return [output_buffer_input $block $name]
    }
    register {
      return [register_pin $block $name $pin]
    }
  }
  flow_fail "change: unknown pin kind $kind"
}

# The place of a net's driver, or of its port
proc driver_point {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    flow_fail "change: net [$net getName] has no driver"
  }
  if {[string match "*dbBTerm*" $driver]} {
    return [lmap value [bterm_center $driver] {to_microns $value}]
  }
  return [inst_point [$driver getInst]]
}

# The free spare of a master nearest to a point, in a cluster of the domain
# first and of any other cluster only when the domain has none left.
proc take_spare {spares_var master domain point} {
  upvar $spares_var spares
  set best ""
  foreach pass {own other} {
    set best_distance 1e9
    dict for {name spare} $spares {
      if {[dict get $spare master] ne $master || [dict exists $spare role]} {
        continue
      }
      if {($pass eq "own") != ([dict get $spare domain] eq $domain)} {
        continue
      }
      set distance [manhattan [dict get $spare point] $point]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $name
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  flow_fail "change: no free spare $master left"
}

proc spare_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "change: spare $name of the record is not in the layout"
  }
  return $inst
}

# Spare tie-off nets are dont-touch, so each net keeps that setting across
# the edit.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  set nets [list $net]
  if {$old ne "NULL"} {
    lappend nets $old
  }
  set held {}
  foreach each $nets {
    if {[$each isDoNotTouch]} {
      $each setDoNotTouch 0
      lappend held $each
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach each $held {
    $each setDoNotTouch 1
  }
}

# The clock net of a domain that reaches a register nearest to a point: a
# leaf of the tree once there is one, or the domain's net before it. Gated
# branches are left out.
proc nearest_clock_leaf {block domain point} {
  set best ""
  set best_distance 1e9
  foreach inst [$block getInsts] {
    if {![is_register $inst] || [string match $::spare_prefix* [$inst getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm SI] eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set net [$clock getNet]
    set driver [net_driver $net]
    if {$driver ne "" && ![string match "*dbBTerm*" $driver] && [is_clock_gate [$driver getInst]]} {
      continue
    }
    if {[clock_source $net] ne $domain} {
      continue
    }
    set distance [manhattan [inst_point $inst] $point]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $net $inst]
    }
  }
  if {$best eq ""} {
    flow_fail "change: no $domain register found"
  }
  return $best
}
