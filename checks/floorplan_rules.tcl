# Floorplan and scan rules of umq_filter, checked on the placed DEF

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/[flow_setting FLOW_DESIGN umq_filter]/setup.tcl
foreach settings [flow_setting FLOW_SETTINGS {}] {
  source $settings
}
set layout [flow_setting FLOW_CHECK_DEF $build_dir/place/$design.def]
if {![file exists $layout]} {
  puts "check-floorplan: ERROR, $layout not found"
  exit 1
}
read_kit $platform_dir $flavors $macro_masters {ss SS}
read_def $layout

set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc microns {value} {
  return [expr {double($value) / $::unit}]
}

proc rule {name faults} {
  if {[llength $faults] == 0} {
    puts [format "%-22s PASS" $name]
    return
  }
  puts [format "%-22s FAIL" $name]
  foreach fault [lrange $faults 0 19] {
    puts "    $fault"
  }
  if {[llength $faults] > 20} {
    puts "    ... [llength $faults] in all"
  }
  incr ::failures
}

proc passes_signal {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc gates_clock {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set macros {}
set cells {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}

# utilization
# A revision that trims the east edge keeps the base's cells in the smaller
# core, so its target rises by the same share.
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set target [expr {100.0 * $target_utilization}]
if {[info exists east_trim]} {
  set target [expr {$target / (1.0 - $east_trim)}]
}
set tolerance 3.0
set faults {}
if {abs($utilization - $target) > $tolerance} {
  lappend faults [format "%.1f%% of the core, target %.1f%% within %.0f points" \
                    $utilization $target $tolerance]
}
rule utilization $faults
puts [format "    %.1f%% (cells %.0f, taps %.0f, macros %.0f of %.0f um2)" \
        $utilization $cell_area $tap_area $macro_area $core_area]

# keep-outs
set faults {}
set keepout [expr {round($macro_keepout * $unit)}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $keepout}]
  set y0 [expr {[$box yMin] - $keepout}]
  set x1 [expr {[$box xMax] + $keepout}]
  set y1 [expr {[$box yMax] + $keepout}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
      lappend faults "row [$row getName] within $macro_keepout um of [$macro getName]"
    }
  }
  foreach cell $cells {
    set area [$cell getBBox]
    if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
      lappend faults "[$cell getName] within $macro_keepout um of [$macro getName]"
    }
  }
}
rule keep-outs $faults

# pin sides
# The narrower revision moves the east edge in by 5% of the width and keeps
# every pin but the results where it is, so no other pin may lie there.
# Macros, cells and the grid are laid out again for it. A revision built on
# the base's pins (base_pins set) is held to the base die for the south 60%
# and the east 5%, since those pins have not moved.
set pin_width $die_width
if {[info exists base_pins]} {
  if {[catch {open $base_pins} pin_data]} {
    puts "check-floorplan: ERROR, base pins $base_pins cannot be read"
    exit 1
  }
  set pin_width ""
  while {[gets $pin_data line] >= 0} {
    if {[regexp {^# die (-?\d+) \S+ (-?\d+) \S+} $line -> base_x0 base_x1]} {
      set pin_width [microns [expr {$base_x1 - $base_x0}]]
    }
  }
  close $pin_data
  if {$pin_width eq ""} {
    puts "check-floorplan: ERROR, no die line in $base_pins"
    exit 1
  }
}

proc pin_side {name} {
  if {[regexp {^(hdr|probe)_} $name]} {
    return west
  }
  if {[regexp {^result_} $name]} {
    return east
  }
  return south
}

set faults {}
set results {}
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set side [pin_side $name]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set on_edge [dict create \
    west [expr {[$box xMin] == [$die xMin]}] \
    east [expr {[$box xMax] == [$die xMax]}] \
    south [expr {[$box yMin] == [$die yMin]}]]
  if {![dict get $on_edge $side]} {
    lappend faults "$name is not on the $side edge"
  }
  if {[$layer getRoutingLevel] > 7} {
    lappend faults "$name is on [$layer getName]"
  }
  if {$side eq "south"} {
    lappend south [list $x $name]
    if {$x > 0.6 * $pin_width} {
      lappend faults [format "%s at x %.1f is east of 60%% of the width" $name $x]
    }
  }
  if {$side ne "east" && $x > 0.95 * $pin_width} {
    lappend faults [format "%s at x %.1f lies in the east 5%%" $name $x]
  }
  if {$side eq "east"} {
    lappend results [list $y $name]
  }
}
set south [lsort -real -index 0 $south]
if {[lindex $south 0 1] ne "core_clk" || [lindex $south 0 0] > 5.0} {
  lappend faults "core_clk is not the first pin at the south-west corner"
}
if {[lindex $south 1 1] ne "fab_clk"} {
  lappend faults "fab_clk is not beside core_clk"
}
set expected {}
foreach name {result_valid result_ready} {
  lappend expected $name
}
for {set bit 0} {$bit < [expr {[llength $results] - 2}]} {incr bit} {
  lappend expected "result_data\[$bit\]"
}
set results [lsort -real -index 0 $results]
set spacing {}
for {set index 1} {$index < [llength $results]} {incr index} {
  lappend spacing [format %.3f [expr {[lindex $results $index 0] - [lindex $results [expr {$index - 1}] 0]}]]
}
if {[llength [lsort -unique $spacing]] > 1} {
  lappend faults "result pins are not evenly spaced: [lsort -unique $spacing]"
}
set order {}
foreach entry $results {
  lappend order [lindex $entry 1]
}
if {$order ne $expected} {
  lappend faults "result pins are not in bit order from the south"
}
rule pin-sides $faults
if {$pin_width != $die_width} {
  puts [format "    south 60%% and east 5%% of the base die, %.3f um wide" $pin_width]
}

# macro orientation
# Each macro by its wrapper: side and orientation (MY puts the pins on the
# east edge, R0 on the west). The columns run west to east as the data flows,
# each chain macro faces its key macro across a 12 um channel, each link macro
# shares its key macro's column, u_sum1 shares u_sum0's, and u_log1 is flush
# with the east edge.
set plan {
  u_key0 north MY   u_chain0 north R0   u_link0 south MY
  u_key1 north MY   u_chain1 north R0   u_link1 south MY
  u_sum0 north MY   u_sum1 south MY
  u_log0 north MY   u_log1 north R0
}
set faults {}
set boxes {}
foreach {wrapper side orientation} $plan {
  set found {}
  foreach macro $macros {
    if {[regexp "^\\\\?${wrapper}\[./\]u_macro$" [$macro getName]]} {
      lappend found $macro
    }
  }
  if {[llength $found] != 1} {
    lappend faults "$wrapper: [llength $found] macros"
    continue
  }
  set macro [lindex $found 0]
  set box [$macro getBBox]
  dict set boxes $wrapper [list [microns [$box xMin]] [microns [$box xMax]]]
  if {[$macro getOrient] ne $orientation} {
    lappend faults "$wrapper is [$macro getOrient], not $orientation"
  }
  # flush: too close to the edge for a row beside its keep-out
  set gap [expr {$side eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
  if {[microns $gap] >= $macro_keepout + $row_height} {
    lappend faults "$wrapper is not flush with the $side edge"
  }
}
if {[dict size $boxes] == [llength $plan] / 3} {
  set order {u_key0 u_chain0 u_key1 u_chain1 u_sum0 u_log0 u_log1}
  foreach west [lrange $order 0 end-1] east [lrange $order 1 end] {
    if {[lindex [dict get $boxes $east] 0] < [lindex [dict get $boxes $west] 1]} {
      lappend faults "$east does not lie east of $west"
    }
  }
  foreach table {0 1} {
    set channel [expr {[lindex [dict get $boxes u_chain$table] 0] - [lindex [dict get $boxes u_key$table] 1]}]
    if {abs($channel - 12.0) > 0.06} {
      lappend faults [format "the channel of table %d is %.2f um" $table $channel]
    }
  }
  foreach {first second} {u_key0 u_link0 u_key1 u_link1 u_sum0 u_sum1} {
    if {[lindex [dict get $boxes $first] 0] != [lindex [dict get $boxes $second] 0]} {
      lappend faults "$second is not in the column of $first"
    }
  }
  if {abs([lindex [dict get $boxes u_log1] 1] - [microns [$core xMax]]) >= $site_width} {
    lappend faults "u_log1 is not flush with the east edge"
  }
}
rule macro-orientation $faults

# scan chains
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[gates_clock $driver]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[passes_signal $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan inputs (SI) and the scan output port reached from a net through
# buffers and inverters.
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_out_port\\\[*" [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[passes_signal $inst]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc feeds_from_other_domain {flop} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[[$driver getMaster] isSequential] && ![gates_clock $driver]} {
      return [expr {[clock_port $driver] ne [clock_port $flop]}]
    }
    if {![passes_signal $driver]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set faults {}
set scan_flops {}
foreach cell $cells {
  if {[$cell findITerm SI] ne "NULL"} {
    dict set scan_flops [$cell getName] 0
  }
}
set lengths {}
foreach chain [lsort -integer [concat {*}[dict values $scan_chains]]] {
  set port "$scan_in_port\[$chain\]"
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend faults "$port is missing"
    continue
  }
  set loads [scan_loads [$bterm getNet]]
  set domains {}
  set count 0
  set last ""
  while {1} {
    if {[llength $loads] != 1} {
      lappend faults "chain $chain breaks after $count flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      if {$target ne "$scan_out_port\[$chain\]"} {
        lappend faults "chain $chain ends on $target"
      }
      break
    }
    set name [$target getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      lappend faults "chain $chain meets $name twice or a cell without SI"
      break
    }
    dict set scan_flops $name 1
    dict set domains [clock_port $target] 1
    incr count
    set last $target
    set loads [scan_loads [[$target findITerm QN] getNet]]
  }
  if {[dict size $domains] != 1} {
    lappend faults "chain $chain spans the clocks [dict keys $domains]"
  }
  dict for {domain numbers} $scan_chains {
    if {$chain in $numbers && [dict keys $domains] ne [list $domain]} {
      lappend faults "chain $chain is on [dict keys $domains], not $domain"
    }
  }
  if {$last ne "" && [feeds_from_other_domain $last]} {
    lappend faults "chain $chain ends on the synchronizer stage [$last getName]"
  }
  dict lappend lengths [lindex [dict keys $domains] 0] $count
  puts "    chain $chain: $count flops on [dict keys $domains]"
}
dict for {name stitched} $scan_flops {
  if {!$stitched} {
    lappend faults "$name is in no chain"
  }
}
dict for {domain counts} $lengths {
  set sorted [lsort -integer $counts]
  if {[lindex $sorted end] - [lindex $sorted 0] > 1} {
    lappend faults "chains on $domain are not balanced: $counts"
  }
}
rule scan-chains $faults

# routing layers
set faults {}
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] bottom top
  foreach layer [list $bottom $top] {
    set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
    if {$level < 1 || $level > 7} {
      lappend faults "$kind layers $range leave M1 to M7"
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getRoutingLevel] > 7} {
      lappend faults "[$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}
rule routing-layers $faults

if {$failures > 0} {
  puts "check-floorplan: FAIL, $failures rules broken"
  exit 1
}
puts "check-floorplan: PASS"
exit
