# Scan insertion by database edits. The router has no scan commands of its
# own, so flops are swapped for scan flops after the floorplan and stitched by
# placement after the first global placement.

proc liberty_cell {inst} {
  return [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
}

proc is_buffer_or_inverter {inst} {
  set cell [liberty_cell $inst]
  return [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] isSequential] && ![is_clock_gate $inst]}]
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

proc iterm_name {iterm} {
  return [[$iterm getMTerm] getName]
}

# The driver of a net: an output pin, or an input port.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}



# The clock port behind a clock net, traced through buffers, inverters and
# clock gates; empty if the clock comes from anything else.
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [$driver getName]
    }
    set source [$driver getInst]
    if {[is_clock_gate $source]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[is_buffer_or_inverter $source]} {
      set net [[lindex [signal_iterms $source INPUT] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc clock_domain {inst {pin CLK}} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return ""
  }
  return [clock_source [$iterm getNet]]
}

# The register that feeds a pin, through buffers and inverters only.
proc feeding_register {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
      return ""
    }
    set source [$driver getInst]
    if {[is_register $source]} {
      return $source
    }
    if {![is_buffer_or_inverter $source]} {
      return ""
    }
    set net [[lindex [signal_iterms $source INPUT] 0] getNet]
  }
  return ""
}

# A synchronizer's first stage takes its data straight from a register of
# another clock domain.
proc is_synchronizer_first_stage {inst} {
  set source [feeding_register [$inst findITerm D]]
  if {$source eq ""} {
    return 0
  }
  return [expr {[clock_domain $source] ne [clock_domain $inst]}]
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    flow_fail "net name $name is taken"
  }
  return $net
}

# Swaps every flop of a mapped master for its scan twin, keeping name and
# connections, and ties SE to the scan enable. A flop with a true output
# gets an inverter, because ASAP7's scan flops have only QN.
proc scan_swap_flops {flop_map scan_enable_port inverter_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $scan_enable_port] getNet]
  if {$enable eq "NULL"} {
    flow_fail "scan enable $scan_enable_port has no net"
  }
  set inverter [$db findMaster $inverter_master]
  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $flop_map $old_master]} {
      continue
    }
    set master [$db findMaster [dict get $flop_map $old_master]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set connections [iterm_name $iterm] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    foreach pin {D CLK QN} {
      if {[dict exists $connections $pin]} {
        [$flop findITerm $pin] connect [dict get $connections $pin]
      }
    }
    if {[dict exists $connections Q]} {
      set inner [new_net $block "${name}_scan_qn"]
      [$flop findITerm QN] connect $inner
      set gate [odb::dbInst_create $block $inverter "${name}_scan_inverter"]
      [lindex [signal_iterms $gate INPUT] 0] connect $inner
      [lindex [signal_iterms $gate OUTPUT] 0] connect [dict get $connections Q]
      incr inverted
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped, $inverted with an inverter on Q"
  return $swapped
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders a domain's flops into chains of equal length: vertical slices by x,
# each run north on its west half and back south on its east half, so that
# both ends of a chain lie near the south edge and its scan pins.
proc order_chains {flops chain_count} {
  set located {}
  foreach flop $flops {
    lassign [inst_center $flop] x y
    lappend located [list $flop $x $y]
  }
  set located [lsort -integer -index 1 $located]
  set total [llength $located]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $chain_count}]
    set slice [lrange $located $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $slice] / 2}]
    set north [lsort -integer -index 2 [lrange $slice 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $slice $half end]]
    set order {}
    foreach entry [concat $north $south] {
      lappend order [lindex $entry 0]
    }
    lappend chains $order
  }
  return $chains
}

# Drops a port's old driver (the tie or buffer that synthesis left on an
# unstitched scan output) and the cells that then drive nothing.
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_buffer_or_inverter $inst] && ![string match TIE* [[$inst getMaster] getName]]} {
      return
    }
    set inputs {}
    foreach input [signal_iterms $inst INPUT] {
      if {[$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
  odb::dbNet_destroy $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_fail "scan port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $block $name]
    $bterm connect $net
  }
  return $net
}

proc flop_output_net {block flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [new_net $block "[$flop getName]_scan_out"]
    $output connect $net
  }
  return $net
}

# Stitches the scan flops into chains by location. The chains of each clock
# domain are numbered as the domain map gives, balanced within the domain and
# taken west to east, and none ends on a synchronizer's first stage. Each
# scan output is driven by a buffer of its own.
proc scan_stitch {domain_chains scan_in_port scan_out_port buffer_master} {
  set block [ord::get_db_block]
  set domains {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
      continue
    }
    set domain [clock_domain $inst]
    if {![dict exists $domain_chains $domain]} {
      flow_fail "scan flop [$inst getName] is on '$domain', which has no chains"
    }
    dict lappend domains $domain $inst
  }

  set chains {}
  dict for {domain numbers} $domain_chains {
    if {![dict exists $domains $domain]} {
      flow_fail "no scan flops on $domain for chains $numbers"
    }
    foreach order [order_chains [dict get $domains $domain] [llength $numbers]] \
            number $numbers {
      set last [lindex $order end]
      if {[is_synchronizer_first_stage $last]} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
          if {![is_synchronizer_first_stage [lindex $order $index]]} {
            set swap [lindex $order $index]
            set order [lreplace $order $index $index $last]
            set order [lreplace $order end end $swap]
            break
          }
        }
      }
      lappend chains [list $number $domain $order]
    }
  }

  set buffer [[ord::get_db] findMaster $buffer_master]
  foreach entry [lsort -integer -index 0 $chains] {
    lassign $entry index domain order
    set net [port_net $block "$scan_in_port\[$index\]"]
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [flop_output_net $block $flop]
    }
    set out [$block findBTerm "$scan_out_port\[$index\]"]
    if {$out eq "NULL"} {
      flow_fail "scan port $scan_out_port\[$index\] not found"
    }
    set old [$out getNet]
    if {$old ne "NULL"} {
      $out disconnect
      remove_dead_drivers $old
    }
    set port [$block findNet "$scan_out_port\[$index\]"]
    if {$port eq "NULL"} {
      set port [new_net $block "$scan_out_port\[$index\]"]
    } elseif {[net_driver $port] ne ""} {
      set port [new_net $block "${scan_out_port}_${index}_port"]
    }
    $out connect $port
    set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
    [lindex [signal_iterms $driver INPUT] 0] connect $net
    [lindex [signal_iterms $driver OUTPUT] 0] connect $port
    $driver setLocation [[$out getBBox] xMin] [[$block getCoreArea] yMin]
    $driver setPlacementStatus PLACED
    puts "scan: chain $index, $domain, [llength $order] flops"
  }
}

# Loads, buffers and largest fanout of the tree behind a net.
proc buffer_tree {net} {
  set loads 0
  set buffers 0
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if {[is_buffer_or_inverter $inst]} {
      lassign [buffer_tree [[lindex [signal_iterms $inst OUTPUT] 0] getNet]] below inner widest
      incr loads $below
      incr buffers [expr {$inner + 1}]
      set fanout [expr {max($fanout, $widest)}]
    } else {
      incr loads
    }
  }
  return [list $loads $buffers $fanout]
}
