# Checks that stop a stage

# Inputs without a delay are left to the port budgets of the sign-off, since
# an asynchronous input may be bounded by set_max_delay alone.
proc require_constrained {report} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
    -generated_clocks
  set text [string trim [sta::redirect_string_end]]
  set file [open $report w]
  puts $file $text
  close $file

  # An input that drives nothing (htrans[0], which an AHB-Lite slave without
  # bursts never reads) shows up as an endpoint once the port delays take a
  # reference pin. It has no path to constrain, so it alone is passed over.
  # Spare flops and clock gates have their clock pins tied off, so their
  # pins are unclocked until a change connects them.
  set kept {}
  set spare_pins 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {[string match "  *" $line] && [unread_input $name]} {
      puts "check_setup: $name is an unread input, passed over"
      continue
    }
    if {[string match "  *" $line] && [tied_spare_pin $name]} {
      incr spare_pins
      continue
    }
    lappend kept $line
  }
  if {$spare_pins > 0} {
    puts "check_setup: $spare_pins pins of tied-off spare cells passed over"
  }
  if {[llength [lsearch -all -inline -regexp $kept {^\s+\S}]] == 0} {
    set text ""
  }
  if {$text ne ""} {
    puts [join [lrange [split $text "\n"] 0 19] "\n"]
    flow_fail "check_setup found unconstrained or unclocked paths (see $report)"
  }
}

# A pin of a spare cell whose every input is tied to a tie cell
proc tied_spare_pin {name} {
  if {![info exists ::spare_prefix] || ![string match "$::spare_prefix*/*" $name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
  if {$inst eq "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set tied [string match "CORE_TIE*" [[[$other getInst] getMaster] getType]]
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}

proc unread_input {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    return 0
  }
  set net [$bterm getNet]
  return [expr {$net eq "NULL" || [llength [$net getITerms]] == 0}]
}

# Every macro placed inside the core, on the manufacturing grid, on the site
# and row grid of the core, and clear of every other macro.
proc require_legal_macros {site_width row_height} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set unit [$tech getDbUnitsPerMicron]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set site_step [expr {round($site_width * $unit)}]
  set row_step [expr {round($row_height * $unit)}]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % $site_step != 0
        || ([$box yMin] - [$core yMin]) % $row_step != 0} {
      lappend faults "$name is off the row grid"
    }
  }
  set count [llength $macros]
  for {set i 0} {$i < $count} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  foreach fault $faults {
    puts "macro: $fault"
  }
  if {[llength $faults] > 0} {
    flow_fail "[llength $faults] illegal macros"
  }
  puts "macros: $count legal"
}

# Every supply pin on a net after global_connect, and each supply net joined
# into one grid.
proc require_connected_supplies {nets report_directory} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supply: [$inst getName]/[iterm_name $iterm] is not connected"
        incr open
      }
    }
  }
  if {$open > 0} {
    flow_fail "$open supply pins are not connected"
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net -error_file $report_directory/$net.grid.rpt} message]} {
      flow_fail "grid of $net: $message"
    }
  }
}
