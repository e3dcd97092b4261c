# Scan chains stitched again by clock leaf, once the clock tree stands

# The register or input port behind a pin, found through buffers and
# inverters, with the inverters passed on the way
proc scan_source {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [list port [$driver getName] $inversions]
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return [list flop $inst $inversions]
    }
    if {![is_buffer_or_inverter $inst]} {
      return [list cell $inst $inversions]
    }
    if {[[liberty_cell $inst] is_inverter]} {
      incr inversions
    }
    set net [[lindex [signal_iterms $inst INPUT] 0] getNet]
  }
  return [list none "" $inversions]
}

proc net_load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

# A chain ends on the input of a buffer that serves its scan output alone
# (scan_out_buffer_N, or the port buffer once the repair has merged the two).
# We take the innermost such input behind which an even number of inverters
# is bypassed, so that the port keeps its polarity. The repair may have hung
# the port on an inverter off the flop's true output, for one. Returns the
# last flop and that pin.
proc scan_tail {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    flow_fail "scan port $port not found or not connected"
  }
  set net [$bterm getNet]
  set cells {}
  set alone 1
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
      break
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      set inversions 0
      foreach entry [lreverse $cells] {
        lassign $entry input inverter alone
        if {$alone && $inversions % 2 == 0} {
          return [list $inst $input]
        }
        incr inversions $inverter
      }
      flow_fail "$port has no buffer of its own behind [$inst getName]"
    }
    if {![is_buffer_or_inverter $inst]} {
      break
    }
    set input [lindex [signal_iterms $inst INPUT] 0]
    set alone [expr {$alone && [net_load_count $net] == 1}]
    lappend cells [list $input [[liberty_cell $inst] is_inverter] $alone]
    set net [$input getNet]
  }
  flow_fail "no chain found behind $port"
}

# Traces the chains as they are stitched now, from each scan input through
# the SI pins, up to the last flop behind the scan output. Returns a dict by
# chain number of domain, flops in order, head net name and tail pin.
proc trace_scan_chains {domain_chains scan_in_port scan_out_port} {
  set block [ord::get_db_block]
  set successors {}
  set stitched 0
  foreach inst [$block getInsts] {
    set pin [$inst findITerm SI]
    if {$pin eq "NULL" || [$inst findITerm SE] eq "NULL"} {
      continue
    }
    lassign [scan_source $pin] kind source inversions
    # A spare flop stays off the chains with its SI on a tie cell.
    if {$kind eq "cell" && [string match TIE* [[$source getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    if {$kind eq "flop"} {
      set key [$source getName]
    } elseif {$kind eq "port"} {
      set key $source
    } else {
      flow_fail "scan flop $name has no chain behind its SI"
    }
    if {$inversions % 2} {
      flow_fail "$inversions inverters between $key and $name/SI"
    }
    if {[dict exists $successors $key]} {
      flow_fail "$key feeds the SI of both [[dict get $successors $key] getName] and $name"
    }
    dict set successors $key $inst
    incr stitched
  }

  set chains {}
  set seen {}
  dict for {domain numbers} $domain_chains {
    foreach number $numbers {
      set port "$scan_in_port\[$number\]"
      if {![dict exists $successors $port]} {
        flow_fail "no flop behind $port"
      }
      set flop [dict get $successors $port]
      set head [[$flop findITerm SI] getNet]
      lassign [scan_tail $block "$scan_out_port\[$number\]"] last tail
      set order {}
      while {1} {
        set name [$flop getName]
        if {[dict exists $seen $name]} {
          flow_fail "chain $number meets $name a second time"
        }
        dict set seen $name 1
        lappend order $flop
        if {$flop eq $last} {
          break
        }
        if {![dict exists $successors $name]} {
          flow_fail "chain $number breaks after [llength $order] flops, at $name"
        }
        set flop [dict get $successors $name]
      }
      dict set chains $number [list $domain $order [$head getName] $tail]
    }
  }
  if {[dict size $seen] != $stitched} {
    flow_fail "[expr {$stitched - [dict size $seen]}] stitched scan flops lie on no traced chain"
  }
  return $chains
}

proc clock_leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL" || [net_driver $net] eq "" || [string match "*dbBTerm*" [net_driver $net]]} {
    flow_fail "[$flop getName] hangs on no clock buffer"
  }
  return [[[net_driver $net] getInst] getName]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc dbu_centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# The clock cells above a leaf, from the leaf up, each with the early clock
# arrival at its output
proc clock_ancestry {leaf} {
  set block [ord::get_db_block]
  set inst [$block findInst $leaf]
  set ancestry {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set name [$inst getName]
    set arrival [get_property [get_pins $name/[iterm_name [clock_output $inst]]] arrival_min_rise]
    if {![string is double -strict $arrival]} {
      flow_fail "no clock arrival at $name"
    }
    dict set ancestry $name $arrival
    set driver [net_driver [[clock_input $inst] getNet]]
    if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
      return $ancestry
    }
    set inst [$driver getInst]
  }
  flow_fail "clock tree above $leaf is deeper than 64 cells"
}

# How far the capturing leaf's clock lags the launching one's in a hold
# check. Only the clock path below their nearest common cell counts, because
# the reconvergence credit takes back the derates above it. Arrivals are
# early ones, and the late capture is scaled up to the late derate.
proc leaf_lag {ancestry arrivals ratio from to} {
  set common 0.0
  set reach [dict get $ancestry $to]
  dict for {name arrival} [dict get $ancestry $from] {
    if {[dict exists $reach $name]} {
      set common $arrival
      break
    }
  }
  return [expr {$ratio * ([dict get $arrivals $to] - $common) - ([dict get $arrivals $from] - $common)}]
}

# Leaf changes, late leaf changes (lag over the allowance) and neighbour
# distance in DBU of an order
proc chain_figures {order places leaves ancestry arrivals ratio allowance} {
  set changes 0
  set late 0
  set length 0
  set previous ""
  foreach flop $order {
    if {$previous ne ""} {
      incr length [scan_distance [dict get $places $previous] [dict get $places $flop]]
      set from [dict get $leaves $previous]
      set to [dict get $leaves $flop]
      if {$from ne $to} {
        incr changes
        if {[leaf_lag $ancestry $arrivals $ratio $from $to] > $allowance} {
          incr late
        }
      }
    }
    set previous $flop
  }
  return [list $changes $late $length]
}

# Cost of a path of leaves between two fixed points: centroid distance plus
# the price of each step, set beforehand from the clock lag
proc group_path_cost {start end centers prices sequence} {
  set cost 0
  set point $start
  set previous ""
  foreach group $sequence {
    set center [dict get $centers $group]
    incr cost [scan_distance $point $center]
    if {$previous ne ""} {
      incr cost [dict get $prices "$previous $group"]
    }
    set point $center
    set previous $group
  }
  return [expr {$cost + [scan_distance $point $end]}]
}

# Improves a path by segment reversal and by moving single elements, until
# neither helps. The cost is a command prefix that takes the sequence.
proc improve_path {sequence cost_command} {
  set best [{*}$cost_command $sequence]
  set count [llength $sequence]
  set improved 1
  while {$improved} {
    set improved 0
    for {set first 0} {$first < $count - 1} {incr first} {
      for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
        set trial [concat [lrange $sequence 0 [expr {$first - 1}]] \
                     [lreverse [lrange $sequence $first $last]] [lrange $sequence [expr {$last + 1}] end]]
        set cost [{*}$cost_command $trial]
        if {$cost < $best} {
          set best $cost
          set sequence $trial
          set improved 1
        }
      }
    }
    for {set from 0} {$from < $count} {incr from} {
      set item [lindex $sequence $from]
      set rest [lreplace $sequence $from $from]
      for {set to 0} {$to < $count} {incr to} {
        if {$to == $from} {
          continue
        }
        set trial [linsert $rest $to $item]
        set cost [{*}$cost_command $trial]
        if {$cost < $best} {
          set best $cost
          set sequence $trial
          set improved 1
          break
        }
      }
    }
  }
  return $sequence
}

proc point_path_cost {places start end sequence} {
  set cost 0
  set point $start
  foreach item $sequence {
    set next [dict get $places $item]
    incr cost [scan_distance $point $next]
    set point $next
  }
  return [expr {$cost + [scan_distance $point $end]}]
}

# A short path through the flops of one leaf, from the point before it toward
# the point after it: nearest neighbour first, then improved.
proc leaf_path {flops places start end} {
  set path {}
  set point $start
  set left $flops
  while {[llength $left] > 0} {
    set nearest 0
    set shortest ""
    for {set index 0} {$index < [llength $left]} {incr index} {
      set span [scan_distance $point [dict get $places [lindex $left $index]]]
      if {$shortest eq "" || $span < $shortest} {
        set shortest $span
        set nearest $index
      }
    }
    set flop [lindex $left $nearest]
    lappend path $flop
    set point [dict get $places $flop]
    set left [lreplace $left $nearest $nearest]
  }
  return [improve_path $path [list point_path_cost $places $start $end]]
}

# Re-stitches every chain so that flops sharing a clock leaf are neighbours.
# The placement stitched by location alone, and a shift path between two
# leaves loses most of its reconvergence credit, so nearly every one of them
# went to the hold repair. Two flops on one leaf share their whole clock path.
#
# Each domain keeps its chain numbers and lengths, and each chain its head net
# and scan output buffer, while flops may move between the chains of one
# domain. The leaves of a domain are cut into vertical slices, one a chain
# west to east as at placement, and each chain visits its leaves in a short
# path from its head to its scan output. A step to a leaf whose clock lags is
# priced at lag_price um for each ps of lag over lag_allowance, so the path
# takes a short detour to avoid one. Clock arrivals must be timed (propagated
# clocks, parasitics estimated) before the call, and the parasitics estimated
# again after it.
proc scan_restitch_by_leaf {domain_chains scan_in_port scan_out_port {lag_price 20.0} {lag_allowance 2.0}} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  # late over early derate of the flow (set_flow_derates)
  set ratio [expr {1.05 / 0.95}]
  set chains [trace_scan_chains $domain_chains $scan_in_port $scan_out_port]

  # flops, leaves and clock arrivals
  set places {}
  set leaves {}
  set flop_arrivals {}
  set flop_objects {}
  set members {}
  dict for {number entry} $chains {
    lassign $entry domain order
    foreach flop $order {
      set name [$flop getName]
      if {[clock_domain $flop] ne $domain} {
        flow_fail "$name on chain $number is not clocked by $domain"
      }
      set arrival [get_property [get_pins $name/CLK] arrival_min_rise]
      if {![string is double -strict $arrival]} {
        flow_fail "no clock arrival at $name/CLK"
      }
      dict set places $name [inst_center $flop]
      dict set leaves $name [clock_leaf $flop]
      dict set flop_arrivals $name $arrival
      dict set flop_objects $name $flop
      dict lappend members [dict get $leaves $name] $name
    }
  }
  set arrivals {}
  set centers {}
  set ancestry {}
  dict for {leaf names} $members {
    set sum 0.0
    set points {}
    foreach name $names {
      set sum [expr {$sum + [dict get $flop_arrivals $name]}]
      lappend points [dict get $places $name]
    }
    dict set arrivals $leaf [expr {$sum / [llength $names]}]
    dict set centers $leaf [dbu_centroid $points]
    dict set ancestry $leaf [clock_ancestry $leaf]
  }
  set spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
  if {$spread < 1.0} {
    flow_fail "clock leaves all arrive together, so the clock tree is not timed"
  }

  # end points of each chain
  set starts {}
  set ends {}
  dict for {number entry} $chains {
    lassign $entry domain order head tail
    set driver [net_driver [$block findNet $head]]
    if {[string match "*dbBTerm*" $driver]} {
      set box [$driver getBBox]
      dict set starts $number [list [$box xMin] [$box yMin]]
    } else {
      dict set starts $number [inst_center [$driver getInst]]
    }
    dict set ends $number [inst_center [$tail getInst]]
  }

  set orders {}
  dict for {domain numbers} $domain_chains {
    # leaf slices, one a chain
    # A leaf at a slice boundary is split by x between the two chains, so
    # that each chain keeps its length exactly.
    set pool {}
    foreach number $numbers {
      foreach flop [lindex [dict get $chains $number] 1] {
        lappend pool [$flop getName]
      }
    }
    set domain_leaves {}
    foreach name $pool {
      dict set domain_leaves [dict get $leaves $name] 1
    }
    set located {}
    foreach leaf [dict keys $domain_leaves] {
      lappend located [list $leaf [lindex [dict get $centers $leaf] 0]]
    }
    set queue {}
    foreach entry [lsort -integer -index 1 $located] {
      set leaf [lindex $entry 0]
      set sorted {}
      foreach name [dict get $members $leaf] {
        lappend sorted [list $name [lindex [dict get $places $name] 0]]
      }
      foreach entry [lsort -integer -index 1 $sorted] {
        lappend queue [list [lindex $entry 0] $leaf]
      }
    }

    set position 0
    foreach number $numbers {
      set size [llength [lindex [dict get $chains $number] 1]]
      set groups {}
      foreach entry [lrange $queue $position [expr {$position + $size - 1}]] {
        dict lappend groups [lindex $entry 1] [lindex $entry 0]
      }
      incr position $size

      # leaf order
      # The start is the order of placement at leaf scale: north on the
      # west half of the slice and back south on the east half.
      set start [dict get $starts $number]
      set end [dict get $ends $number]
      set group_centers {}
      set located {}
      dict for {leaf names} $groups {
        set points {}
        foreach name $names {
          lappend points [dict get $places $name]
        }
        dict set group_centers $leaf [dbu_centroid $points]
        lappend located [list $leaf {*}[dict get $group_centers $leaf]]
      }
      set prices {}
      foreach from [dict keys $groups] {
        foreach to [dict keys $groups] {
          set lag [leaf_lag $ancestry $arrivals $ratio $from $to]
          dict set prices "$from $to" [expr {round(max(0.0, $lag - $lag_allowance) * $lag_price * $microns)}]
        }
      }
      set located [lsort -integer -index 1 $located]
      set half [expr {[llength $located] / 2}]
      set sequence {}
      foreach entry [concat [lsort -integer -index 2 [lrange $located 0 [expr {$half - 1}]]] \
                       [lsort -integer -decreasing -index 2 [lrange $located $half end]]] {
        lappend sequence [lindex $entry 0]
      }
      set sequence [improve_path $sequence [list group_path_cost $start $end $group_centers $prices]]

      # flops within each leaf
      set order {}
      set point $start
      for {set index 0} {$index < [llength $sequence]} {incr index} {
        set leaf [lindex $sequence $index]
        if {$index + 1 < [llength $sequence]} {
          set toward [dict get $group_centers [lindex $sequence [expr {$index + 1}]]]
        } else {
          set toward $end
        }
        set path [leaf_path [dict get $groups $leaf] $places $point $toward]
        lappend order {*}$path
        set point [dict get $places [lindex $path end]]
      }

      # As at placement, a chain may not end on a synchronizer's first stage.
      # Such a last flop is swapped with the nearest one before it that is not.
      if {[is_synchronizer_first_stage [dict get $flop_objects [lindex $order end]]]} {
        set swapped 0
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
          set name [lindex $order $index]
          if {![is_synchronizer_first_stage [dict get $flop_objects $name]]} {
            set order [lreplace $order $index $index [lindex $order end]]
            set order [lreplace $order end end $name]
            set swapped 1
            break
          }
        }
        if {!$swapped} {
          flow_fail "chain $number holds synchronizer first stages alone"
        }
      }
      if {[llength $order] != $size} {
        flow_fail "chain $number would take [llength $order] flops in place of $size"
      }
      dict set orders $number $order
    }
    if {$position != [llength $pool]} {
      flow_fail "$domain has [llength $pool] flops and its chains take $position"
    }
  }

  # figures before and after
  set taken {}
  dict for {number order} $orders {
    foreach name $order {
      if {[dict exists $taken $name]} {
        flow_fail "$name is ordered into two chains"
      }
      dict set taken $name $number
    }
  }
  if {[dict size $taken] != [dict size $places]} {
    flow_fail "[expr {[dict size $places] - [dict size $taken]}] scan flops would be lost"
  }
  dict for {number order} $orders {
    lassign [dict get $chains $number] domain old
    set old [lmap flop $old {$flop getName}]
    lassign [chain_figures $old $places $leaves $ancestry $arrivals $ratio $lag_allowance] changes late length
    lassign [chain_figures $order $places $leaves $ancestry $arrivals $ratio $lag_allowance] \
      new_changes new_late new_length
    puts [format "scan order: chain %d, %s, %d flops, leaf changes %d -> %d (late %d -> %d), neighbour distance %.0f -> %.0f um" \
            $number $domain [llength $order] $changes $new_changes $late $new_late \
            [expr {double($length) / $microns}] [expr {double($new_length) / $microns}]]
  }

  # stitching
  # Every old SI and tail connection is taken off first, so that no net ever
  # carries two chains. Cells that were left driving nothing go afterwards,
  # by net name, because one removal can take several old nets with it.
  set old_nets {}
  dict for {number entry} $chains {
    lassign $entry domain old head tail
    foreach flop $old {
      set pin [$flop findITerm SI]
      lappend old_nets [[$pin getNet] getName]
      $pin disconnect
    }
    lappend old_nets [[$tail getNet] getName]
    $tail disconnect
  }
  dict for {number order} $orders {
    lassign [dict get $chains $number] domain old head tail
    set net [$block findNet $head]
    foreach name $order {
      set flop [dict get $flop_objects $name]
      [$flop findITerm SI] connect $net
      set net [flop_output_net $block $flop]
    }
    $tail connect $net
  }
  set cells [llength [$block getInsts]]
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [net_load_count $net] == 0} {
      remove_dead_drivers $net
    }
  }
  set removed [expr {$cells - [llength [$block getInsts]]}]

  # check by a new trace
  set traced [trace_scan_chains $domain_chains $scan_in_port $scan_out_port]
  dict for {number order} $orders {
    set found [lmap flop [lindex [dict get $traced $number] 1] {$flop getName}]
    if {$found ne $order} {
      flow_fail "chain $number traces to [llength $found] flops after stitching, [llength $order] were ordered"
    }
  }
  puts "scan order: [dict size $taken] flops in [dict size $orders] chains, $removed cells removed"
  return [dict size $taken]
}
