source flow/stage/common.tcl
source flow/lib/spares.tcl
source flow/lib/metal.tcl

# The database keeps the brackets of a flat name escaped, as the netlist
# and DEF readers left them.
proc db_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

# Revision B on a released layout
# The change file of eco/revb/cones.py names every new cell with the pins it
# joins. Start cells keep their places, the clock tree and the wires of every
# net whose pins stay. On the placed database (CI) the stage stops before
# routing, where the equivalence check proves the netlist.
set start [flow_setting REVB_START ""]
set change_file [flow_setting REVB_CHANGE ""]
set stage_dir [flow_setting REVB_DIR ""]
set routed [flow_setting REVB_ROUTED 1]
set spare_file [flow_setting REVB_SPARES ""]
set taken_file [flow_setting REVB_TAKEN ""]
set start_spef [flow_setting REVB_SPEF ""]
foreach {name value} [list REVB_START $start REVB_CHANGE $change_file REVB_DIR $stage_dir \
                        REVB_SPARES $spare_file] {
  if {$value eq ""} {
    flow_fail "$name is not set"
  }
}
file mkdir $stage_dir
open_stage $start
set block [ord::get_db_block]
set db [ord::get_db]
set spares [read_spare_record $spare_file]

# spares that metal revision 1 took, if it ran on this layout
set taken {}
if {$taken_file ne ""} {
  set channel [open $taken_file]
  foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "taken"} {
      dict set taken [lindex $line 1] $line
    }
  }
  close $channel
}

if {$routed} {
  set ::clock_tree_built 1
  read_constraints $constraints $macro_masters $scan_enable_port
  set_propagated_clock [all_clocks]
  set_macro_hold_uncertainty clk $sram_hold_uncertainty
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers -clock $clock_layers
  define_process_corner -ext_model_index 0 X
  if {$start_spef ne ""} {
    read_spef $start_spef
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
      odb::dbInst_destroy $inst
    }
  }
  set before [net_signatures]
  global_route -start_incremental
}

# start cells, with their places and settings
set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [$inst getLocation] [$inst getOrient] \
                                          [$inst getPlacementStatus] [$inst isDoNotTouch]]
}

# change file
if {![file exists $change_file]} {
  flow_fail "change file $change_file not found"
}
set channel [open $change_file]
set lines [split [read $channel] "\n"]
close $channel
set new_cells {}
set new_registers {}
set connections {}
set points {}
set line_number 0
foreach line $lines {
  incr line_number
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch -- [lindex $line 0] {
    cell {
      dict set new_cells [lindex $line 1] [list [lindex $line 2] [lindex $line 3]]
    }
    register {
      dict set new_registers [lindex $line 1] [list [lindex $line 2] [lindex $line 3]]
    }
    connect {
      lappend connections [lrange $line 1 end]
    }
    point {
      lappend points [lrange $line 1 [expr {[lsearch $line "#"] - 1}]]
    }
    default {
      flow_fail "$change_file:$line_number: unread line"
    }
  }
}
if {[dict size $new_cells] + [dict size $new_registers] == 0} {
  flow_fail "$change_file names no cell"
}

# An input port's signal after its buffers. Where the repair split the port
# over several buffers and inverters, the new logic joins the buffer with
# the most loads. A port that drives inverters alone gets a new buffer for
# the new logic, since a port must meet a buffer before any logic.
set port_buffers {}
proc port_signal {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    flow_fail "change: no input port $name"
  }
  set best ""
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![is_buffer_or_inverter $inst]} {
      flow_fail "change: input port $name drives [$inst getName], which is no buffer"
    }
    if {![[liberty_cell $inst] is_buffer]} {
      continue
    }
    set output [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
    set loads [llength [$output getITerms]]
    if {$best eq "" || $loads > $best_loads} {
      set best $output
      set best_loads $loads
    }
  }
  if {$best eq ""} {
    set port_net [$bterm getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::buffer_master] [db_name revb_${name}_buffer]]
    if {$inst eq "NULL"} {
      flow_fail "change: instance name revb_${name}_buffer is taken"
    }
    set best [new_net $block [db_name revb_${name}_buffered]]
    set held [$port_net isDoNotTouch]
    $port_net setDoNotTouch 0
    [$inst findITerm A] connect $port_net
    $port_net setDoNotTouch $held
    [$inst findITerm Y] connect $best
    lappend ::port_buffers $inst
  }
  return $best
}

# Existing signals, all found before the first edit
set signals {}
proc signal_of {reference} {
  global block signals
  if {[dict exists $signals $reference]} {
    return [dict get $signals $reference]
  }
  switch -- [lindex $reference 0] {
    new {
      set net [new_net $block [db_name revb_[lindex $reference 1]]]
    }
    in {
      set net [port_signal $block [lindex $reference 1]]
    }
    pin {
      lassign $reference kind name pin
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        flow_fail "change: the start layout has no $name"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        flow_fail "change: $name/$pin is not connected in the start layout"
      }
      set net [$iterm getNet]
    }
    default {
      flow_fail "change: unknown signal $reference"
    }
  }
  dict set signals $reference $net
  return $net
}
foreach connection $connections {
  set reference [lrange $connection 2 end]
  if {[lindex $reference 0] ne "new"} {
    signal_of $reference
  }
}
set point_pins {}
foreach point $points {
  if {[lindex $point 0] eq "output"} {
    lappend point_pins [list [output_buffer_input $block [lindex $point 1]] [lrange $point 2 end]]
  } else {
    lassign $point kind name pin
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      flow_fail "change: the start layout has no pin $name/$pin"
    }
    lappend point_pins [list [$inst findITerm $pin] [lrange $point 3 end]]
  }
}

# new cells
# Copies of the new synthesis's cells get its names with a prefix, and its
# registers keep theirs, so that the proof pairs them by name.
set record {}
set added {}
dict for {name entry} $new_cells {
  lassign $entry master_name point
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    flow_fail "change: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master [db_name revb_$name]]
  if {$inst eq "NULL"} {
    flow_fail "change: instance name revb_$name is taken"
  }
  dict set added [db_name revb_$name] $inst
  lappend record [list added revb_$name $master_name "cone of $point"]
}
foreach inst $port_buffers {
  dict set added [$inst getName] $inst
  lappend record [list added [$inst getName] [[$inst getMaster] getName] "buffer of an input port that drives inverters alone"]
}
dict for {name entry} $new_registers {
  lassign $entry master_name clock
  if {![dict exists $scan_flops $master_name]} {
    flow_fail "change: $master_name has no scan twin"
  }
  set master [$db findMaster [dict get $scan_flops $master_name]]
  set inst [odb::dbInst_create $block $master [db_name $name]]
  if {$inst eq "NULL"} {
    flow_fail "change: instance name $name is taken"
  }
  dict set added [db_name $name] $inst
  lappend record [list added $name [$master getName] "new register on $clock"]
}
foreach connection $connections {
  lassign $connection name pin
  set inst_name [expr {[dict exists $new_cells $name] ? "revb_$name" : $name}]
  set inst [dict get $added [db_name $inst_name]]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "change: [[$inst getMaster] getName] has no pin $pin"
  }
  set net [signal_of [lrange $connection 2 end]]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# moved pins
# A kept port buffer is dont-touch, and is released for the move alone.
set cut {}
foreach entry $point_pins {
  lassign $entry iterm reference
  set old [$iterm getNet]
  set net [signal_of $reference]
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  move_pin $iterm $net
  $inst setDoNotTouch $held
  lappend record [list moved [[$iterm getInst] getName] [iterm_name $iterm] [$old getName] [$net getName]]
  lappend cut [$old getName]
}

# cells that the change leaves driving nothing
# A spare goes back to its tie cells and counts as free. Any other such cell
# is removed, and the nets into it are looked at in turn.
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

proc tie_net {spare pin} {
  global block spare_prefix spare_high_pins
  regexp "^${spare_prefix}(\\d+)_" [$spare getName] -> tag
  if {$pin in $spare_high_pins} {
    set name ${spare_prefix}${tag}_hi_0
  } elseif {[[$spare getMaster] isSequential]} {
    set name ${spare_prefix}${tag}_lo_0
  } else {
    set name ${spare_prefix}${tag}_lo_1
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    flow_fail "change: no tie net $name for [$spare getName]"
  }
  return $net
}

proc free_spare {spare} {
  global block
  set inputs {}
  $spare setDoNotTouch 0
  foreach iterm [signal_iterms $spare INPUT] {
    set net [$iterm getNet]
    set tie [tie_net $spare [iterm_name $iterm]]
    if {$net ne $tie} {
      move_pin $iterm $tie
      if {$net ne "NULL"} {
        lappend inputs $net
      }
    }
  }
  foreach iterm [signal_iterms $spare OUTPUT] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  $spare setDoNotTouch 1
  return $inputs
}

proc clear_dead {work} {
  global block spares record removed freed
  while {[llength $work] > 0} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [net_loads $net] > 0} {
      continue
    }
    set driver [net_driver $net]
    set name [$net getName]
    if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    set idle 1
    foreach output [signal_iterms $inst OUTPUT] {
      if {[$output getNet] ne "NULL" && [net_loads [$output getNet]] > 0} {
        set idle 0
      }
    }
    if {!$idle} {
      continue
    }
    if {[dict exists $spares [$inst getName]]} {
      lappend record [list freed [$inst getName] [[$inst getMaster] getName] "drove only $name"]
      incr freed
      foreach input [free_spare $inst] {
        lappend work [$input getName]
      }
      continue
    }
    if {[is_register $inst] || [$inst isDoNotTouch]} {
      flow_fail "change: [$inst getName] drives nothing after the change and may not be removed"
    }
    set inputs {}
    foreach input [signal_iterms $inst INPUT] {
      if {[$input getNet] ne "NULL"} {
        lappend inputs [[$input getNet] getName]
      }
    }
    lappend record [list removed [$inst getName] [[$inst getMaster] getName] "drove only $name"]
    incr removed
    set outputs {}
    foreach output [signal_iterms $inst OUTPUT] {
      if {[$output getNet] ne "NULL"} {
        lappend outputs [$output getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach output $outputs {
      odb::dbNet_destroy $output
    }
    lappend work {*}$inputs
  }
}
set removed 0
set freed 0
clear_dead $cut

# A spare flop that a change took and that now feeds only its scan chain
# leaves the chain, and its neighbours join.
proc functional_loads {net {depth 0}} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[iterm_name $iterm] eq "SI"} {
      continue
    }
    if {[is_buffer_or_inverter $inst] && $depth < 16} {
      set output [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
      if {$output ne "NULL"} {
        incr count [functional_loads $output [expr {$depth + 1}]]
      }
      continue
    }
    incr count
  }
  return $count
}
dict for {name line} $taken {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "change: taken spare $name is not in the layout"
  }
  if {![is_register $inst]} {
    continue
  }
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL" || [functional_loads $output] > 0} {
    continue
  }
  set head [[$inst findITerm SI] getNet]
  foreach iterm [$output getITerms] {
    if {$iterm ne [$inst findITerm QN]} {
      move_pin $iterm $head
    }
  }
  foreach bterm [$output getBTerms] {
    flow_fail "change: taken spare $name drives the port [$bterm getName]"
  }
  lappend record [list freed $name [[$inst getMaster] getName] "fed only its scan chain"]
  incr freed
  clear_dead [lmap net [free_spare $inst] {$net getName}]
}

puts "change: [dict size $added] cells added, $removed removed, $freed spares freed"

# places
# Each new cell goes to the centroid of the start pins that it joins, and of
# the new cells that it joins once they have places, then all are legalised
# with every start cell locked.
proc pin_points {inst} {
  global added
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $added [$other_inst getName]]} {
        if {[dict exists $::places [$other_inst getName]]} {
          lappend points [dict get $::places [$other_inst getName]]
        }
      } else {
        lappend points [inst_point $other_inst]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend points [lmap value [bterm_center $bterm] {to_microns $value}]
    }
  }
  return $points
}
set places {}
for {set pass 0} {$pass < 6} {incr pass} {
  dict for {name inst} $added {
    set joined [pin_points $inst]
    if {[llength $joined] > 0} {
      dict set places $name [centroid $joined]
    }
  }
}
# spare reach
# Every standard cell lies within the spare rule's reach of a cluster, the
# farthest cell of the cluster counted. A new cell whose centroid lies beyond
# it moves toward the nearest cluster's centre until it is 2 um inside, which
# leaves room for legalization. A cell that legalization still puts beyond
# the reach goes 3 um deeper each round.
set cluster_points {}
dict for {name entry} $spares {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    dict lappend cluster_points [dict get $entry cluster] [inst_point $inst]
  }
}
proc cluster_distance {points x y} {
  set distance 0.0
  foreach point $points {
    set distance [expr {max($distance, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
  }
  return $distance
}
proc within_spare_reach {x y {inside 2.0}} {
  global cluster_points spare_reach
  set best inf
  set best_points {}
  dict for {tag points} $cluster_points {
    set distance [cluster_distance $points $x $y]
    if {$distance < $best} {
      set best $distance
      set best_points $points
    }
  }
  if {$best <= $spare_reach} {
    return [list $x $y]
  }
  lassign [centroid $best_points] center_x center_y
  set low 0.0
  set high 1.0
  for {set step 0} {$step < 30} {incr step} {
    set middle [expr {($low + $high) / 2.0}]
    set try_x [expr {$x + $middle * ($center_x - $x)}]
    set try_y [expr {$y + $middle * ($center_y - $y)}]
    if {[cluster_distance $best_points $try_x $try_y] <= $spare_reach - $inside} {
      set high $middle
    } else {
      set low $middle
    }
  }
  return [list [expr {$x + $high * ($center_x - $x)}] [expr {$y + $high * ($center_y - $y)}]]
}
if {[dict size $cluster_points] == 0} {
  flow_fail "change: no spare cluster of the record is in the layout"
}
set pulled 0
dict for {name place} $places {
  set inside [within_spare_reach {*}$place]
  if {$inside ne $place} {
    dict set places $name $inside
    incr pulled
  }
}
puts "change: $pulled new cells moved within the spare reach"

dict for {name inst} $added {
  if {![dict exists $places $name]} {
    flow_fail "change: $name joins nothing with a place"
  }
  lassign [dict get $places $name] x y
  set master [$inst getMaster]
  $inst setOrient R0
  $inst setLocation [expr {[to_dbu $x] - [$master getWidth] / 2}] [expr {[to_dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc lock_start {lock} {
  global block start_insts
  foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]]} {
      continue
    }
    if {$lock} {
      $inst setPlacementStatus LOCKED
    } else {
      $inst setPlacementStatus [lindex [dict get $start_insts [$inst getName]] 2]
    }
  }
}
lock_start 1
detailed_placement
lock_start 0
for {set round 1} {$round <= 5} {incr round} {
  set outside 0
  dict for {name inst} $added {
    set point [inst_point $inst]
    set inside [within_spare_reach {*}$point [expr {2.0 + 3.0 * $round}]]
    if {$inside eq $point} {
      continue
    }
    lassign $inside x y
    set master [$inst getMaster]
    $inst setLocation [expr {[to_dbu $x] - [$master getWidth] / 2}] [expr {[to_dbu $y] - [$master getHeight] / 2}]
    incr outside
  }
  if {$outside == 0} {
    break
  }
  puts "change: round $round of legalization, $outside new cells moved within the spare reach"
  lock_start 1
  detailed_placement
  lock_start 0
}
dict for {name inst} $added {
  set point [inst_point $inst]
  if {[within_spare_reach {*}$point 0.0] ne $point} {
    flow_fail "change: $name lies beyond the spare reach after legalization"
  }
}

# clock leaves and scan chains
# Each new flop joins the nearest leaf of its clock that has room. The tree
# was built with clusters of 20 sinks, and a leaf takes up to 24 here, since
# the fabric's nine leaves hold 165 flops and 18 more must join them. The
# ECO round's slew repair and sign-off judge the fuller leaves. The new
# flops of a domain are shared out among its chains so that their lengths
# stay within one, and each goes in where its chain passes nearest, never
# behind the last flop.
set leaf_room 24
proc leaf_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr count
    }
  }
  return $count
}
# The clock port behind a net through buffers and inverters alone, empty
# behind a clock gate
proc free_clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [$driver getName]
    }
    set source [$driver getInst]
    if {![is_buffer_or_inverter $source]} {
      return ""
    }
    set net [[lindex [signal_iterms $source INPUT] 0] getNet]
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {![is_register $inst] || [dict exists $spares [$inst getName]] || [dict exists $added [$inst getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set net [$clock getNet]
  set driver [net_driver $net]
  if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
    set place ""
  } elseif {[is_clock_gate [$driver getInst]]} {
    continue
  } else {
    set place [inst_point [$driver getInst]]
  }
  set domain [free_clock_source $net]
  if {$domain eq ""} {
    continue
  }
  if {![dict exists $leaves $domain $net]} {
    dict set leaves $domain $net [list $place [leaf_sinks $net]]
  }
}

set new_flops {}
dict for {name entry} $new_registers {
  set inst [dict get $added [db_name $name]]
  set domain [lindex $entry 1]
  if {![dict exists $leaves $domain]} {
    flow_fail "change: no leaf of $domain"
  }
  set point [inst_point $inst]
  set best ""
  set best_distance 1e9
  dict for {net leaf} [dict get $leaves $domain] {
    lassign $leaf place sinks
    if {$place eq ""} {
      set place $point
    } elseif {$sinks >= $leaf_room} {
      continue
    }
    set distance [manhattan $place $point]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    flow_fail "change: no leaf of $domain with room for $name"
  }
  [$inst findITerm CLK] connect $best
  dict set leaves $domain $best [lreplace [dict get $leaves $domain $best] 1 1 \
                                   [expr {[lindex [dict get $leaves $domain $best] 1] + 1}]]
  lappend record [list clock $name [$best getName]]
  dict lappend new_flops $domain $inst
}

# Each chain is followed from its scan input, through buffers and
# inverters, from SI pin to SI pin up to its scan output.
proc scan_next {net port} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach each $nets {
      foreach bterm [$each getBTerms] {
        if {[$bterm getName] eq $port} {
          lappend found port
        }
      }
      foreach iterm [$each getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          continue
        }
        set inst [$iterm getInst]
        if {[iterm_name $iterm] eq "SI"} {
          lappend found $inst
        } elseif {[is_buffer_or_inverter $inst]} {
          set output [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
          if {$output ne "NULL"} {
            lappend next_nets $output
          }
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

proc scan_orders {} {
  global block scan_chains scan_in_port scan_out_port
  set chains {}
  dict for {domain numbers} $scan_chains {
    foreach number $numbers {
      set net [port_net $block "$scan_in_port\[$number\]"]
      set order {}
      while {1} {
        set next [scan_next $net "$scan_out_port\[$number\]"]
        if {[llength $next] != 1} {
          flow_fail "chain $number reaches [llength $next] scan loads after [llength $order] flops"
        }
        if {$next eq "port"} {
          break
        }
        lappend order $next
        if {[llength $order] > 100000} {
          flow_fail "chain $number does not end"
        }
        set net [[$next findITerm QN] getNet]
      }
      dict set chains $number [list $domain $order]
    }
  }
  return $chains
}

set chains [scan_orders]
set lengths_before {}
set chain_points {}
dict for {number chain} $chains {
  dict set lengths_before $number [llength [lindex $chain 1]]
}
dict for {domain flops} $new_flops {
  set numbers [dict get $scan_chains $domain]
  set quota {}
  foreach number $numbers {
    dict set quota $number 0
  }
  foreach flop $flops {
    set shortest ""
    foreach number $numbers {
      set length [expr {[dict get $lengths_before $number] + [dict get $quota $number]}]
      if {$shortest eq "" || $length < $shortest_length} {
        set shortest $number
        set shortest_length $length
      }
    }
    dict incr quota $shortest
  }

  foreach flop $flops {
    set best ""
    set point [inst_point $flop]
    foreach number $numbers {
      if {[dict get $quota $number] == 0} {
        continue
      }
      set previous ""
      set position 0
      foreach member [lindex [dict get $chains $number] 1] {
        if {![dict exists $chain_points $member]} {
          dict set chain_points $member [inst_point $member]
        }
        set next [dict get $chain_points $member]
        if {$previous eq ""} {
          set cost [manhattan $point $next]
        } else {
          set cost [expr {[manhattan $previous $point] + [manhattan $point $next] - [manhattan $previous $next]}]
        }
        if {$best eq "" || $cost < $best_cost} {
          set best [list $flop $number $position]
          set best_cost $cost
        }
        set previous $next
        incr position
      }
    }
    lassign $best flop number position
    set order [lindex [dict get $chains $number] 1]
    set next [lindex $order $position]
    set next_input [$next findITerm SI]
    move_pin [$flop findITerm SE] [[$next findITerm SE] getNet]
    move_pin [$flop findITerm SI] [$next_input getNet]
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [new_net $block revb_[$flop getName]_scan]
      [$flop findITerm QN] connect $output
    }
    move_pin $next_input $output
    dict set chains $number [lreplace [dict get $chains $number] 1 1 [linsert $order $position $flop]]
    dict incr quota $number -1
    lappend record [list chain [$flop getName] [$next getName]]
  }
}

# The chains as they stand, held to the scan rules
set chains [scan_orders]
set chain_lines {}
dict for {domain numbers} $scan_chains {
  set shortest 1e9
  set longest 0
  foreach number $numbers {
    lassign [dict get $chains $number] chain_domain order
    set length [llength $order]
    set shortest [expr {min($shortest, $length)}]
    set longest [expr {max($longest, $length)}]
    if {[is_synchronizer_first_stage [lindex $order end]]} {
      flow_fail "chain $number ends on a synchroniser's first stage"
    }
    lappend chain_lines "scan: chain $number, $domain, $length flops (before [dict get $lengths_before $number])"
  }
  if {$longest - $shortest > 1} {
    flow_fail "the $domain chains are $shortest to $longest flops long"
  }
}
foreach line $chain_lines {
  puts $line
}

# start cells where they stood
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name]
      && [$inst getLocation] ne [lindex [dict get $start_insts $name] 0]} {
    incr moved
    puts "change: $name moved"
  }
}
if {$moved > 0} {
  flow_fail "$moved start cells moved"
}

proc write_record {file} {
  global record chain_lines start change_file
  set output [open $file w]
  puts $output "# Generated by eco/revb/change.tcl from $start and $change_file"
  puts $output "revision B"
  puts $output "# added INSTANCE MASTER REASON, removed INSTANCE MASTER REASON, freed SPARE MASTER REASON"
  puts $output "# moved INSTANCE PIN OLD_NET NEW_NET, clock INSTANCE NET, chain INSTANCE NEXT_INSTANCE"
  puts $output "# repair INSTANCE MASTER, rerouted NET"
  foreach entry $record {
    puts $output [join $entry]
  }
  foreach line $chain_lines {
    puts $output $line
  }
  close $output
}

# Spares still taken, in the metal record's form, for the floorplan rules.
# With none left there is no record, and every spare is free.
set still_taken {}
dict for {name line} $taken {
  set freed_here 0
  foreach entry $record {
    if {[lindex $entry 0] eq "freed" && [lindex $entry 1] eq $name} {
      set freed_here 1
    }
  }
  if {!$freed_here} {
    lappend still_taken $line
  }
}
file delete -force $stage_dir/taken.txt
if {[llength $still_taken] > 0} {
  set output [open $stage_dir/taken.txt w]
  puts $output "# Generated by eco/revb/change.tcl: the spares that stay taken after revision B"
  puts $output "revision 1"
  foreach line $still_taken {
    puts $output $line
  }
  close $output
}

if {!$routed} {
  write_record $stage_dir/revb.txt
  save_stage $stage_dir 2_revb.odb $design
  exit
}

# ECO round
# Repair adds buffers and resizes new cells only: every start cell is held.
# It mends only ends that miss, since the start layout meets every limit and
# a margin would pad ends that the change never touched.
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach name [dict keys $start_insts] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
set count_before [llength [$block getInsts]]
set names_before {}
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] [[$inst getMaster] getName]
}
repair_design
repair_timing -setup -hold -setup_margin 0 -hold_margin 0 {*}$repair_options {*}[hold_repair_options 1]
lock_start 1
detailed_placement
lock_start 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name]} {
    $inst setDoNotTouch [lindex [dict get $start_insts $name] 3]
  } elseif {![dict exists $names_before $name]} {
    lappend record [list repair $name [[$inst getMaster] getName]]
  } elseif {[dict get $names_before $name] ne [[$inst getMaster] getName]} {
    lappend record [list resized $name [dict get $names_before $name] [[$inst getMaster] getName]]
  }
}

# routing of the touched nets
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
foreach name [lsort $rerouted] {
  lappend record [list rerouted $name]
}
global_route -end_incremental
filler_placement $fill_masters
global_connect
set route_start [clock seconds]
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $stage_dir/drc.rpt
set violations [route_violations $stage_dir/drc.rpt]
set route_seconds [expr {[clock seconds] - $route_start}]
puts "change: [llength $rerouted] nets rerouted in $route_seconds s, $violations violations left"
write_record $stage_dir/revb.txt

# timing on extracted parasitics
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# ECO round after routing
# Where an end still misses on the extracted wires, the gates of its worst
# path step to a faster threshold flavor in place, start cells included.
# Footprint, pins and wires stay, so no cell moves and no net is routed
# again. Flops, clock gates and clock tree cells keep their flavor.
proc faster_flavor {inst} {
  global dont_use
  set name [[$inst getMaster] getName]
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {![string match "*$from" $name]} {
      continue
    }
    set faster [string range $name 0 end-[string length $from]]$to
    foreach pattern $dont_use {
      if {[string match $pattern $faster]} {
        return ""
      }
    }
    if {[[ord::get_db] findMaster $faster] eq "NULL"} {
      return ""
    }
    return $faster
  }
  return ""
}

set swaps 0
for {set round 0} {$round < 20} {incr round} {
  set worst ""
  foreach path [find_timing_paths -path_delay max -corner ss -sort_by_slack -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq "" || [get_property $worst slack] >= 0} {
    break
  }
  set stepped 0
  foreach point [get_property $worst points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set faster [faster_flavor $inst]
    if {$faster eq ""} {
      continue
    }
    lappend record [list resized [$inst getName] [$master getName] $faster]
    replace_cell [$inst getName] $faster
    incr stepped
  }
  puts [format "change: round %d after routing, worst slack %.1f ps, %d gates to a faster flavor" \
          [expr {$round + 1}] [get_property $worst slack] $stepped]
  if {$stepped == 0} {
    break
  }
  incr swaps $stepped
}
if {$swaps > 0} {
  write_record $stage_dir/revb.txt
}
write_spef $stage_dir/$design.spef
require_connected_supplies {VDD VSS} $stage_dir
require_constrained $stage_dir/check_setup.rpt
report_paths $stage_dir/timing.rpt ss 20
set counts {}
foreach kind {added removed freed repair resized} {
  dict set counts $kind 0
}
foreach entry $record {
  if {[dict exists $counts [lindex $entry 0]]} {
    dict incr counts [lindex $entry 0]
  }
}
write_summary $stage_dir/summary.txt [dict merge [area_summary] [timing_summary] \
  [dict create router_violations $violations router_seconds $route_seconds nets_rerouted [llength $rerouted] \
     cells_added [dict get $counts added] cells_removed [dict get $counts removed] \
     spares_freed [dict get $counts freed] repair_cells [dict get $counts repair] \
     repair_resized [dict get $counts resized]]]
save_stage $stage_dir 6_revb.odb $design
write_sdc $stage_dir/$design.sdc
if {$violations > 0} {
  flow_fail "$violations routing violations (see $stage_dir/drc.rpt)"
}
exit
