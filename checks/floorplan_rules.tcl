# Floorplan, scan and spare cell rules of umq_filter, on a DEF with spares and any metal change

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/[flow_setting FLOW_DESIGN umq_filter]/setup.tcl
foreach settings [flow_setting FLOW_SETTINGS {}] {
  source $settings
}
set layout [flow_setting FLOW_CHECK_DEF $build_dir/spares/$design.def]
set record_file [flow_setting FLOW_SPARE_RECORD $build_dir/spares/spares.txt]
foreach {kind file} [list layout $layout "spare record" $record_file] {
  if {![file readable $file]} {
    puts "check-floorplan: ERROR, $kind $file not found or not readable"
    exit 1
  }
}

# spare record
# Clusters by number as {domain x y}, and cells by instance as
# {number master x y} with the lower-left corner in um.
set record_clusters {}
set record_cells {}
set record_faults {}
set record_input [open $record_file]
set line_number 0
set decimal {[-+]?[0-9]+(?:\.[0-9]*)?}
while {[gets $record_input line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp "^cluster\\s+(\\d\\d)\\s+(core|fab)\\s+($decimal)\\s+($decimal)$" $line -> tag domain x y]} {
    if {[dict exists $record_clusters $tag]} {
      lappend record_faults "cluster $tag is recorded twice"
    }
    dict set record_clusters $tag [list $domain $x $y]
  } elseif {[regexp "^cell\\s+(\\d\\d)\\s+(\\S+)\\s+(\\S+)\\s+($decimal)\\s+($decimal)$" $line -> tag name master x y]} {
    if {[dict exists $record_cells $name]} {
      lappend record_faults "$name is recorded twice"
    }
    dict set record_cells $name [list $tag $master $x $y]
  } else {
    puts "check-floorplan: ERROR, line $line_number of $record_file cannot be read: $line"
    exit 1
  }
}
close $record_input

# metal record
# A layout with a metal-only change comes with the record of its change, and
# the spares that it lists as taken are held to it instead of the plan. With
# no record every spare must be free. Names are kept as the database writes
# them, backslashes included, so each line is split on white space and never
# read as a Tcl list.
set metal_file [flow_setting FLOW_METAL_RECORD ""]
set metal_taken {}
set metal_pins {}
set metal_clocks {}
set metal_chains {}
set metal_moves {}
set metal_faults {}
set metal_revision ""
if {$metal_file ne ""} {
  if {![file readable $metal_file]} {
    puts "check-floorplan: ERROR, metal record $metal_file not found or not readable"
    exit 1
  }
  set shapes {revision 2 taken 6 clock 3 chain 3 moved 5 pin 4 rerouted 2}
  set metal_input [open $metal_file]
  set line_number 0
  while {[gets $metal_input line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    set kind [lindex $fields 0]
    if {![dict exists $shapes $kind] || [llength $fields] != [dict get $shapes $kind]} {
      puts "check-floorplan: ERROR, line $line_number of $metal_file cannot be read: $line"
      exit 1
    }
    lassign $fields kind name first second third
    switch -- $kind {
      revision {
        set metal_revision $name
      }
      taken {
        if {[dict exists $metal_taken $name]} {
          lappend metal_faults "$name is taken twice in the metal record"
        }
        dict set metal_taken $name [list $first $second $third]
      }
      clock - chain {
        if {[dict exists [set metal_${kind}s] $name]} {
          lappend metal_faults "$name has two $kind lines in the metal record"
        }
        dict set metal_${kind}s $name $first
      }
      moved {
        lappend metal_moves [list $name $first $second $third]
      }
      pin {
        if {[dict exists $metal_pins $name $first]} {
          lappend metal_faults "$name $first has two pin lines in the metal record"
        }
        dict set metal_pins $name $first $second
      }
    }
  }
  close $metal_input
  if {[dict size $metal_taken] == 0} {
    puts "check-floorplan: ERROR, $metal_file lists no taken spare"
    exit 1
  }
}

read_kit $platform_dir $flavors $macro_masters {ss SS}
if {[catch {read_def $layout} message]} {
  puts "check-floorplan: ERROR, $layout cannot be read: $message"
  exit 1
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "check-floorplan: ERROR, no design in $layout"
  exit 1
}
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
# Fill and decap cells of a finished layout are left out, as sign-off counts
# them. Spares are cells too, but their area is kept apart from the logic.
set macros {}
set cells {}
set spares {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $master_name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}
            || [string match FILLER* $master_name] || [string match DECAP* $master_name]} {
    continue
  } elseif {[string match $spare_prefix* [$inst getName]]} {
    lappend cells $inst
    lappend spares $inst
    set spare_area [expr {$spare_area + $area}]
  } else {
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
puts [format "    %.1f%% (cells %.0f, taps %.0f, macros %.0f of %.0f um2), spares %.0f um2 apart" \
        $utilization $cell_area $tap_area $macro_area $core_area $spare_area]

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

# tap reach
# The kit's latch-up rule ACTIVE.LUP.1 (ASAP7 Design Rule Manual, Table
# 3.5.2) puts device active within 30 um of a well tap's active, and
# sign-off runs the kit's deck only on sampled windows, so this rule covers
# the whole die. A cell's farther side edge is measured along the row to the
# nearer side edge of the closest tap in its own row piece. Every ASAP7 cell
# and the tap keep their active 0.046 um inside the side edges and on the
# same fins, so the actives are never farther apart than these edges.
# Decaps hold devices and are measured, fillers hold none, and macros are
# left out.
set tap_limit 30.0
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getName]]
}

proc row_of {box} {
  if {![dict exists $::row_spans [$box yMin]]} {
    return ""
  }
  foreach span [dict get $::row_spans [$box yMin]] {
    lassign $span x0 x1 name
    if {$x0 <= [$box xMin] && [$box xMax] <= $x1} {
      return $name
    }
  }
  return ""
}

set faults {}
set row_taps {}
set reach_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set row [row_of $box]
  if {$row eq ""} {
    lappend faults [format "%s at %.3f %.3f lies in no row" [$inst getName] \
                      [microns [$box xMin]] [microns [$box yMin]]]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    dict lappend row_taps $row [list [$box xMin] [$box xMax]]
  } else {
    lappend reach_cells [list $inst $row [$box xMin] [$box xMax]]
  }
}
dict for {row taps} $row_taps {
  set taps [lsort -integer -index 0 $taps]
  set starts {}
  foreach tap $taps {
    lappend starts [lindex $tap 0]
  }
  dict set row_taps $row [list $starts $taps]
}

set farthest 0
set farthest_cell "no cell"
foreach entry $reach_cells {
  lassign $entry inst row x0 x1
  if {![dict exists $row_taps $row]} {
    lappend faults "[$inst getName] is in $row, which has no tap"
    continue
  }
  lassign [dict get $row_taps $row] starts taps
  set west [lsearch -integer -sorted -bisect $starts $x0]
  set reach ""
  if {$west >= 0} {
    set reach [expr {$x1 - [lindex $taps $west 1]}]
  }
  if {$west + 1 < [llength $taps]} {
    set east [expr {[lindex $taps [expr {$west + 1}] 0] - $x0}]
    if {$reach eq "" || $east < $reach} {
      set reach $east
    }
  }
  set reach [microns $reach]
  if {$reach > $farthest} {
    set farthest $reach
    set farthest_cell [$inst getName]
  }
  if {$reach > $tap_limit} {
    lappend faults [format "%s at x %.3f in %s is %.3f um from a tap" [$inst getName] \
                      [microns $x0] $row $reach]
  }
}
if {[llength $reach_cells] == 0} {
  lappend faults "no cell to measure"
}
rule tap-reach $faults
puts [format "    %d cells in %d tapped rows, the farthest %.3f um from a tap (%s), limit %.1f um" \
        [llength $reach_cells] [dict size $row_taps] $farthest $farthest_cell $tap_limit]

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
# shares its key macro's column, u_sum1 shares u_sum0's, and the log macros of
# the settings stand north with the last flush with the east edge. A layout
# of its own floorplan gives these as macro_plan (side - for a macro flush
# with neither edge), macro_rows (each row's wrappers west to east, which the
# log macros of its side join) and macro_columns (pairs of one column).
# A derivative under a thin top names the wrappers after its prefix.
set prefix [expr {[info exists instance_prefix] ? $instance_prefix : ""}]
if {![info exists macro_plan]} {
  set macro_plan {
    u_key0 north MY   u_chain0 north R0   u_link0 south MY
    u_key1 north MY   u_chain1 north R0   u_link1 south MY
    u_sum0 north MY   u_sum1 south MY
  }
  set macro_rows {{u_key0 u_chain0 u_key1 u_chain1 u_sum0}}
  set macro_columns {u_key0 u_link0 u_key1 u_link1 u_sum0 u_sum1}
}
set plan {}
foreach {wrapper side orientation} $macro_plan {
  lappend plan $prefix$wrapper $side $orientation
}
set rows {}
foreach row $macro_rows {
  lappend rows [lmap wrapper $row {string cat $prefix $wrapper}]
}
set east_macro {}
foreach {name master column orientation} $log_macros {
  set side [expr {$orientation in {R0 MY} ? "north" : "south"}]
  lappend plan $name $side $orientation
  set rows [lmap row $rows {
    set first [lindex $row 0]
    set first_side [lindex $plan [expr {[lsearch -exact $plan $first] + 1}]]
    expr {$first_side eq $side ? [concat $row [list $name]] : $row}
  }]
  if {$column eq "east"} {
    set east_macro $name
  }
}
set faults {}
set boxes {}
set wrapper_macros {}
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
  dict set wrapper_macros $wrapper $macro
  set box [$macro getBBox]
  dict set boxes $wrapper [list [microns [$box xMin]] [microns [$box xMax]]]
  if {[$macro getOrient] ne $orientation} {
    lappend faults "$wrapper is [$macro getOrient], not $orientation"
  }
  # flush: too close to the edge for a row beside its keep-out
  if {$side eq "-"} {
    continue
  }
  set gap [expr {$side eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
  if {[microns $gap] >= $macro_keepout + $row_height} {
    lappend faults "$wrapper is not flush with the $side edge"
  }
}
if {[dict size $boxes] == [llength $plan] / 3} {
  foreach row $rows {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      if {[lindex [dict get $boxes $east] 0] < [lindex [dict get $boxes $west] 1]} {
        lappend faults "$east does not lie east of $west"
      }
    }
  }
  foreach table {0 1} {
    set channel [expr {[lindex [dict get $boxes ${prefix}u_chain$table] 0]
                       - [lindex [dict get $boxes ${prefix}u_key$table] 1]}]
    if {abs($channel - 12.0) > 0.06} {
      lappend faults [format "the channel of table %d is %.2f um" $table $channel]
    }
  }
  foreach {first second} $macro_columns {
    if {[lindex [dict get $boxes $prefix$first] 0] != [lindex [dict get $boxes $prefix$second] 0]} {
      lappend faults "$prefix$second is not in the column of $prefix$first"
    }
  }
  if {$east_macro eq ""
      || abs([lindex [dict get $boxes $east_macro] 1] - [microns [$core xMax]]) >= $site_width} {
    lappend faults "no log macro is flush with the east edge"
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
set chained_spares {}
set scan_next {}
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
    if {$last ne ""} {
      dict set scan_next [$last getName] $name
    }
    if {[string match $spare_prefix* $name]} {
      dict set chained_spares $name $chain
    }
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
# Spare flops are left unstitched on purpose, and spare-isolation checks
# that their scan pins are tied.
set spares_left 0
dict for {name stitched} $scan_flops {
  if {$stitched} {
    continue
  }
  if {[string match $spare_prefix* $name]} {
    incr spares_left
  } else {
    lappend faults "$name is in no chain"
  }
}
puts "    $spares_left spare flops left out"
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
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
      lappend faults "[$net getName] is routed on [$layer getName]"
      break
    }
  }
}
rule routing-layers $faults

# spare cells
# Every spare is named spare_NN_STEM_K, with NN its cluster, STEM its master's
# name up to the first underscore in lower case, and the tie cells tielo_0,
# tielo_1 and tiehi_0.
proc master_stem {master_name} {
  return [string tolower [lindex [split $master_name _] 0]]
}

proc spare_cluster {name} {
  if {![string match $::spare_prefix* $name]} {
    return ""
  }
  set start [string length $::spare_prefix]
  return [string range $name $start [expr {$start + 1}]]
}

proc spare_role {name} {
  return [string range $name [expr {[string length $::spare_prefix] + 3}] end]
}

proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc signal_pins {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

set tie_masters [dict create tielo_0 $spare_tie_low tielo_1 $spare_tie_low tiehi_0 $spare_tie_high]
set tie_nets [dict create tielo_0 lo_0 tielo_1 lo_1 tiehi_0 hi_0]
set mix {}
dict for {master count} $spare_mix {
  dict incr mix $master $count
}

# clusters
set faults {}
set clusters {}
foreach inst $spares {
  set name [$inst getName]
  if {![regexp {^(\d\d)_(.+)_(\d+)$} [string range $name [string length $spare_prefix] end] \
          -> tag stem index]} {
    lappend faults "$name does not name its cluster, master and number"
    continue
  }
  dict lappend clusters $tag $inst
}
set complete {}
set spare_count 0
dict for {tag members} [lsort -stride 2 -index 0 $clusters] {
  set found {}
  set ties {}
  set cluster_faults {}
  foreach inst $members {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set role [spare_role $name]
    if {[dict exists $tie_masters $role]} {
      dict set ties $role 1
      if {$master ne [dict get $tie_masters $role]} {
        lappend cluster_faults "$name is $master, not [dict get $tie_masters $role]"
      }
      continue
    }
    dict incr found $master
    if {![string match [master_stem $master]_* $role]} {
      lappend cluster_faults "$name is $master"
    }
  }
  foreach master [lsort -unique [concat [dict keys $mix] [dict keys $found]]] {
    set want [expr {[dict exists $mix $master] ? [dict get $mix $master] : 0}]
    set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$want != $have} {
      lappend cluster_faults "cluster $tag holds $have $master, not $want"
    }
  }
  foreach role [dict keys $tie_masters] {
    if {![dict exists $ties $role]} {
      lappend cluster_faults "cluster $tag has no $spare_prefix${tag}_$role"
    }
  }
  if {![dict exists $record_clusters $tag]} {
    lappend cluster_faults "cluster $tag is not in the record"
  }
  if {[llength $cluster_faults] == 0} {
    dict set complete $tag [lindex [dict get $record_clusters $tag] 0]
  }
  lappend faults {*}$cluster_faults
  incr spare_count [llength $members]
}
if {[llength $spares] == 0} {
  lappend faults "no $spare_prefix* cells in the layout"
}
dict for {tag entry} $record_clusters {
  if {![dict exists $clusters $tag]} {
    lappend faults "cluster $tag of the record has no cells in the layout"
  }
}
set fabric_clusters [llength [lsearch -all [dict values $complete] fab]]
if {$fabric_clusters < $spare_fabric_clusters} {
  lappend faults "$fabric_clusters complete fab clusters, at least $spare_fabric_clusters wanted"
}
rule spare-clusters $faults
puts [format "    %d clusters (%d complete, %d fab), %d cells with ties, %.1f um2" \
        [dict size $clusters] [dict size $complete] $fabric_clusters $spare_count $spare_area]

# reach
# The largest Manhattan distance from a point to any of a cluster's centres
# is found exactly from the four largest sums and differences of their
# coordinates.
set spare_extremes {}
dict for {tag domain} $complete {
  set sums {-inf -inf -inf -inf}
  foreach inst [dict get $clusters $tag] {
    lassign [cell_center $inst] x y
    lassign $sums a b c d
    set sums [list [expr {max($a, $x + $y)}] [expr {max($b, $x - $y)}] \
                [expr {max($c, $y - $x)}] [expr {max($d, -$x - $y)}]]
  }
  dict set spare_extremes $tag [list $domain {*}$sums]
}

proc nearest_cluster {x y domains} {
  set best inf
  set best_tag ""
  dict for {tag entry} $::spare_extremes {
    lassign $entry domain a b c d
    if {$domain ni $domains} {
      continue
    }
    set distance [expr {max($a - $x - $y, $b - $x + $y, $c + $x - $y, $d + $x + $y)}]
    if {$distance < $best} {
      set best $distance
      set best_tag $tag
    }
  }
  return [list $best $best_tag]
}

set faults {}
set worst {0.0 "" ""}
set fabric_worst {0.0 "" ""}
set fabric_registers 0
if {[dict size $spare_extremes] == 0} {
  lappend faults "no complete cluster to reach"
} else {
  foreach cell $cells {
    if {[string match $spare_prefix* [$cell getName]]} {
      continue
    }
    lassign [cell_center $cell] x y
    lassign [nearest_cluster $x $y {core fab}] distance tag
    if {$distance > [lindex $worst 0]} {
      set worst [list $distance [$cell getName] $tag]
    }
    if {$distance > $spare_reach} {
      lappend faults [format "%s at %.1f %.1f is %.1f um from cluster %s, the nearest" \
                        [$cell getName] $x $y $distance $tag]
    }
    set master [$cell getMaster]
    if {![$master isSequential] || [gates_clock $cell] || [$cell findITerm CLK] eq "NULL"
        || [clock_port $cell] ne "fab_clk"} {
      continue
    }
    incr fabric_registers
    lassign [nearest_cluster $x $y fab] distance tag
    if {$distance > [lindex $fabric_worst 0]} {
      set fabric_worst [list $distance [$cell getName] $tag]
    }
    if {$distance > $spare_reach} {
      lappend faults [format "fab register %s at %.1f %.1f is %.1f um from fab cluster %s, the nearest" \
                        [$cell getName] $x $y $distance $tag]
    }
  }
  if {$fabric_registers == 0} {
    lappend faults "no register is clocked from fab_clk"
  }
}
rule spare-reach $faults
if {[dict size $spare_extremes] > 0} {
  puts [format "    worst %.1f um (%s to cluster %s), fab worst %.1f um over %d registers (%s to cluster %s), reach %.1f um" \
          {*}$worst [lindex $fabric_worst 0] $fabric_registers {*}[lrange $fabric_worst 1 2] $spare_reach]
}

# ties
set faults {}
set loads_checked 0
foreach inst $spares {
  set name [$inst getName]
  set tag [spare_cluster $name]
  set role [spare_role $name]
  if {[dict exists $tie_masters $role]} {
    set output [lindex [signal_pins $inst OUTPUT] 0]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set want $spare_prefix${tag}_[dict get $tie_nets $role]
    if {[$net getName] ne $want} {
      lappend faults "$name drives [$net getName], not $want"
    }
    foreach bterm [$net getBTerms] {
      lappend faults "$name drives the port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst} {
        continue
      }
      set load_name [$load getName]
      if {[spare_cluster $load_name] ne $tag || [dict exists $tie_masters [spare_role $load_name]]
          || [$iterm getIoType] ne "INPUT"} {
        lappend faults "$name drives $load_name [[$iterm getMTerm] getName], outside cluster $tag"
      }
    }
    continue
  }
  if {[dict exists $metal_taken $name]} {
    continue
  }
  foreach iterm [signal_pins $inst INPUT] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "$name $pin is open"
      continue
    }
    incr loads_checked
    set drivers {}
    foreach other [$net getITerms] {
      if {[$other getIoType] in {OUTPUT INOUT}} {
        lappend drivers [[$other getInst] getName]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend drivers "port [$bterm getName]"
    }
    set level [expr {$pin in $spare_high_pins ? "tiehi_0" : "tielo_*"}]
    if {[llength $drivers] != 1 || ![string match $spare_prefix${tag}_$level [lindex $drivers 0]]} {
      lappend faults "$name $pin is on [$net getName], driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}],\
        not by $spare_prefix${tag}_$level alone"
    }
  }
}
if {[llength $spares] == 0} {
  lappend faults "no spare to check"
}
rule spare-ties $faults
puts "    $loads_checked free spare inputs tied"

# outputs
set faults {}
set outputs_checked 0
foreach inst $spares {
  set name [$inst getName]
  if {[dict exists $tie_masters [spare_role $name]] || [dict exists $metal_taken $name]} {
    continue
  }
  foreach iterm [signal_pins $inst OUTPUT] {
    incr outputs_checked
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$others > 0} {
      lappend faults "[$inst getName] [[$iterm getMTerm] getName] drives [$net getName] with $others other pins"
    }
  }
}
if {$outputs_checked == 0} {
  lappend faults "no spare output to check"
}
rule spare-outputs $faults

# isolation
# Nets of the clock trees, from each clock port through buffers, inverters
# and clock gates.
set tree_nets {}
foreach port {core_clk fab_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set pending [list [$bterm getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $tree_nets $net]} {
      continue
    }
    dict set tree_nets $net $port
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      if {[gates_clock $load] && [[$iterm getMTerm] getName] eq "CLK"} {
        set next [[$load findITerm GCLK] getNet]
      } elseif {[passes_signal $load]} {
        set next [[lindex [signal_pins $load OUTPUT] 0] getNet]
      } else {
        continue
      }
      if {$next ne "NULL"} {
        lappend pending $next
      }
    }
  }
}

set faults {}
if {[dict size $tree_nets] == 0} {
  lappend faults "no clock net found from core_clk or fab_clk"
}
set scan_spares 0
foreach inst $spares {
  set name [$inst getName]
  if {[dict exists $metal_taken $name]} {
    continue
  }
  if {[dict exists $chained_spares $name]} {
    lappend faults "$name is on scan chain [dict get $chained_spares $name]"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $tree_nets $net]} {
      lappend faults "$name [[$iterm getMTerm] getName] is on [$net getName] of the [dict get $tree_nets $net] tree"
    }
  }
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  incr scan_spares
  foreach pin {SI SE} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      lappend faults "$name has no $pin"
      continue
    }
    set net [$iterm getNet]
    set tied 0
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      foreach other [$net getITerms] {
        if {[$other getIoType] eq "OUTPUT"} {
          set tied [expr {[[[$other getInst] getMaster] getName] eq $spare_tie_low}]
        }
      }
    }
    if {!$tied} {
      lappend faults "$name $pin is not tied low"
    }
  }
  foreach iterm [signal_pins $inst OUTPUT] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend faults "$name [[$iterm getMTerm] getName] is not open"
    }
  }
}
if {$scan_spares == 0} {
  lappend faults "no spare scan flop to check"
}
rule spare-isolation $faults
puts "    $scan_spares free spare scan flops off the chains, [dict size $tree_nets] clock nets"

# taken spares
# A spare of the metal record keeps the master and cluster of its spare
# record line (spare-record checks its place), has every input on the net of
# its pin line and drives a net. A taken register is on the recorded clock
# net and just ahead of the recorded flop in its scan chain. Clock tree nets
# are allowed at that clock pin alone.
proc net_name {net} {
  return [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
}

set faults $metal_faults
set taken_registers 0
dict for {name entry} $metal_taken {
  lassign $entry master tag signal
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name ($signal) is taken but not in the layout"
    continue
  }
  if {![dict exists $record_cells $name]} {
    lappend faults "$name ($signal) is taken but is no cell of the spare record"
    continue
  }
  lassign [dict get $record_cells $name] spare_tag spare_master
  if {$master ne $spare_master || $tag ne $spare_tag} {
    lappend faults "$name is taken as $master of cluster $tag, a spare $spare_master of cluster $spare_tag"
  }
  if {[dict exists $tie_masters [spare_role $name]]} {
    lappend faults "$name is a tie cell"
  }

  set recorded [expr {[dict exists $metal_pins $name] ? [dict get $metal_pins $name] : {}}]
  set inputs {}
  foreach iterm [signal_pins $inst INPUT] {
    set pin [[$iterm getMTerm] getName]
    set have [net_name [$iterm getNet]]
    dict set inputs $pin 1
    if {![dict exists $recorded $pin]} {
      lappend faults "$name $pin is on $have, with no pin line in the metal record"
    } elseif {$have ne [dict get $recorded $pin]} {
      lappend faults "$name $pin is on $have, recorded on [dict get $recorded $pin]"
    }
  }
  dict for {pin net} $recorded {
    if {![dict exists $inputs $pin]} {
      lappend faults "$name has no input $pin, recorded on $net"
    }
  }
  foreach iterm [signal_pins $inst OUTPUT] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      lappend faults "$name [[$iterm getMTerm] getName] ($signal) drives nothing"
    }
  }

  set clock_pin [$inst findITerm CLK]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $tree_nets $net]
        && !($iterm eq $clock_pin && [dict exists $metal_clocks $name])} {
      lappend faults "$name [[$iterm getMTerm] getName] is on [$net getName] of the\
        [dict get $tree_nets $net] tree, which the record does not name"
    }
  }
  if {$clock_pin ne "NULL"} {
    incr taken_registers
    set net [$clock_pin getNet]
    if {![dict exists $metal_clocks $name]} {
      lappend faults "$name has no clock line in the metal record"
    } elseif {[net_name $net] ne [dict get $metal_clocks $name]} {
      lappend faults "$name CLK is on [net_name $net], recorded on [dict get $metal_clocks $name]"
    } elseif {![dict exists $tree_nets $net]} {
      lappend faults "$name CLK is on [$net getName], which no clock port reaches"
    }
  }
  if {[$inst findITerm SI] ne "NULL"} {
    if {![dict exists $metal_chains $name]} {
      lappend faults "$name has no chain line in the metal record"
    } elseif {![dict exists $chained_spares $name]} {
      lappend faults "$name is on no scan chain, recorded ahead of [dict get $metal_chains $name]"
    } else {
      set next [expr {[dict exists $scan_next $name] ? [dict get $scan_next $name] : "the scan output"}]
      if {$next ne [dict get $metal_chains $name]} {
        lappend faults "$name is ahead of $next on chain [dict get $chained_spares $name],\
          recorded ahead of [dict get $metal_chains $name]"
      }
    }
  }
}
foreach {kind lines} [list clock $metal_clocks chain $metal_chains pin $metal_pins] {
  foreach name [dict keys $lines] {
    if {![dict exists $metal_taken $name]} {
      lappend faults "the metal record has a $kind line for $name, which it does not take"
    }
  }
}
foreach move $metal_moves {
  lassign $move name pin old new
  set inst [$block findInst $name]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
  if {$iterm eq "NULL"} {
    lappend faults "$name $pin, moved in the metal record, is not in the layout"
  } elseif {[net_name [$iterm getNet]] ne $new} {
    lappend faults "$name $pin is on [net_name [$iterm getNet]], recorded as moved from $old to $new"
  }
}
rule spare-taken $faults
set tie_count 0
foreach inst $spares {
  if {[dict exists $tie_masters [spare_role [$inst getName]]]} {
    incr tie_count
  }
}
set free_count [expr {[llength $spares] - $tie_count - [dict size $metal_taken]}]
if {$metal_file eq ""} {
  puts "    no metal record: 0 taken, $free_count free spares and $tie_count tie cells"
} else {
  puts "    [dict size $metal_taken] taken spares ($taken_registers with a clock pin), $free_count free spares and\
    $tie_count tie cells, metal revision $metal_revision of $metal_file"
}

# unrecorded spares
# A spare outside the record that is wired like a taken one, with a loaded
# output, an input off its own cluster's ties, or a place on a chain or a
# clock tree, is a change that nobody recorded.
set faults {}
foreach inst $spares {
  set name [$inst getName]
  set tag [spare_cluster $name]
  if {[dict exists $tie_masters [spare_role $name]] || [dict exists $metal_taken $name]} {
    continue
  }
  set signs {}
  foreach iterm [signal_pins $inst OUTPUT] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend signs "[[$iterm getMTerm] getName] drives [$net getName]"
    }
  }
  foreach iterm [signal_pins $inst INPUT] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set drivers {}
    foreach other [$net getITerms] {
      if {[$other getIoType] in {OUTPUT INOUT}} {
        lappend drivers [[$other getInst] getName]
      }
    }
    if {[llength [$net getBTerms]] > 0 || [llength $drivers] != 1
        || ![string match $spare_prefix${tag}_tie* [lindex $drivers 0]]} {
      lappend signs "[[$iterm getMTerm] getName] on [$net getName]"
    }
  }
  if {[dict exists $chained_spares $name]} {
    lappend signs "on scan chain [dict get $chained_spares $name]"
  }
  if {[llength $signs] > 0} {
    set reason [expr {$metal_file eq "" ? "no metal record is given" : "the metal record does not take it"}]
    lappend faults "$name is wired as a taken spare ([join [lrange $signs 0 3] {, }]), but $reason"
  }
}
rule spare-unrecorded $faults

# places
# The core_clk trunk row, with its clearance, and a box of 4 um round the
# root buffer at the core_clk pin on the south edge of the core stay free.
set faults {}
set band_y0 [expr {round(($clock_trunk_y - $spine_clearance) * $unit)}]
set band_y1 [expr {round(($clock_trunk_y + $row_height + $spine_clearance) * $unit)}]
set root_margin [expr {round(4.0 * $unit)}]
set root_pin [$block findBTerm core_clk]
if {$root_pin eq "NULL"} {
  lappend faults "no core_clk pin to place the root buffer by"
  set root_box {}
} else {
  set pin_box [$root_pin getBBox]
  set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set root_box [list [expr {$root_x - $root_margin}] [expr {[$core yMin] - $root_margin}] \
                  [expr {$root_x + $root_margin}] [expr {[$core yMin] + $root_margin}]]
}
set keepout [expr {round($macro_keepout * $unit)}]
set blocked {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend blocked [list "the keep-out of [$macro getName]" \
                     [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
                     [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
}
# A channel runs where the key and chain macros of a table face each other,
# over the height that both cover. The rows south of the shorter chain macro
# are open to logic.
foreach table {0 1} {
  set key ${prefix}u_key$table
  set chain ${prefix}u_chain$table
  if {![dict exists $wrapper_macros $key] || ![dict exists $wrapper_macros $chain]} {
    lappend faults "no channel of table $table to check, its macros were not found"
    continue
  }
  set west [[dict get $wrapper_macros $key] getBBox]
  set east [[dict get $wrapper_macros $chain] getBBox]
  lappend blocked [list "the channel of table $table" [$west xMax] \
                     [expr {max([$west yMin], [$east yMin])}] [$east xMin] \
                     [expr {min([$west yMax], [$east yMax])}]]
}
if {[llength $root_box] == 4} {
  lappend blocked [list "the core_clk root box" {*}$root_box]
}
foreach inst $spares {
  set box [$inst getBBox]
  if {[$box yMin] < $band_y1 && $band_y0 < [$box yMax]} {
    lappend faults [format "%s at y %.3f to %.3f is in the trunk band %.3f to %.3f" [$inst getName] \
                      [microns [$box yMin]] [microns [$box yMax]] [microns $band_y0] [microns $band_y1]]
  }
  foreach area $blocked {
    lassign $area what x0 y0 x1 y1
    if {[overlaps $box $x0 $y0 $x1 $y1]} {
      lappend faults [format "%s at %.3f %.3f is in %s" [$inst getName] \
                        [microns [$box xMin]] [microns [$box yMin]] $what]
    }
  }
}
if {[llength $spares] == 0} {
  lappend faults "no spare to check"
}
rule spare-places $faults
puts [format "    trunk band %.3f to %.3f um, %d areas round the macros and the root buffer" \
        [microns $band_y0] [microns $band_y1] [llength $blocked]]

# record
# A spare that was removed, resized or moved after insertion no longer
# matches its record line. DEF writes the LOCKED cells as FIXED, which reads
# back as FIRM.
set faults $record_faults
dict for {name entry} $record_cells {
  lassign $entry tag master x y
  if {[spare_cluster $name] ne $tag} {
    lappend faults "$name is recorded in cluster $tag"
  }
  if {![dict exists $record_clusters $tag]} {
    lappend faults "$name is in cluster $tag, which the record does not list"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name is missing from the layout"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend faults "$name is [[$inst getMaster] getName], recorded as $master"
  }
  lassign [$inst getLocation] left bottom
  if {$left != round($x * $unit) || $bottom != round($y * $unit)} {
    lappend faults [format "%s is at %.3f %.3f, recorded at %.3f %.3f" $name \
                      [microns $left] [microns $bottom] $x $y]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
}
foreach inst $spares {
  if {![dict exists $record_cells [$inst getName]]} {
    lappend faults "[$inst getName] is not in the record"
  }
}
if {[dict size $record_cells] == 0} {
  lappend faults "the record lists no cells"
}
rule spare-record $faults
puts "    [dict size $record_cells] recorded cells in [dict size $record_clusters] clusters"

if {$failures > 0} {
  puts "check-floorplan: FAIL, $failures rules broken"
  exit 1
}
puts "check-floorplan: PASS"
exit
