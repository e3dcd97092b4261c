# Hand-off views of the finished block

# Without FLOW_VIEW_CORNER or FLOW_VIEW_MODE the session writes the layout
# views. FLOW_VIEW_MODE names a mode whose constraints the session writes, and
# FLOW_VIEW_CORNER a corner whose Liberty view it writes. Each corner has a
# session of its own, because a session with several corners puts the slow
# minimum period into every view.
set view_corner ""
if {[info exists ::env(FLOW_VIEW_CORNER)]} {
  set view_corner [string toupper $::env(FLOW_VIEW_CORNER)]
}
set view_mode ""
if {[info exists ::env(FLOW_VIEW_MODE)]} {
  set view_mode $::env(FLOW_VIEW_MODE)
}
if {$view_corner eq ""} {
  set stage_corners {ss SS}
} else {
  set stage_corners [list [string tolower $view_corner] $view_corner]
}
source flow/stage/common.tcl
if {$view_corner ni {"" SS TT FF}} {
  flow_fail "corner $view_corner is none of SS, TT and FF"
}
if {$view_corner ne "" && $view_mode ne ""} {
  flow_fail "a session writes either a corner's Liberty view or a mode's constraints"
}
set handoff_dir [flow_setting FLOW_HANDOFF build/handoff/$design]
set work_dir $build_dir/handoff
file mkdir $handoff_dir $work_dir

set layout [flow_setting FLOW_LAYOUT_DB $build_dir/metal/6_metal.odb]
open_stage $layout
set ::clock_tree_built 1

# The flow frees scan_en after reading any constraints, so the value that a
# mode's own file gives it is set again before its views are written.
proc restore_scan_enable {file port} {
  set input [open $file]
  set text [read $input]
  close $input
  if {![regexp -line "^\\s*set_case_analysis\\s+(\[01\])\\s+\\\[get_ports\\s+\\{?$port\\}?\\\]" \
          $text -> value]} {
    flow_fail "$file holds no case analysis on $port"
  }
  set_case_analysis $value [get_ports $port]
}

# mode constraints
# Each mode's constraints lie beside the functional ones, named by the mode.
if {$view_mode ne ""} {
  set mode_file [file rootname [file rootname $constraints]].$view_mode.sdc
  if {![file readable $mode_file]} {
    flow_fail "no constraints $mode_file for mode $view_mode"
  }
  read_constraints $mode_file $macro_masters $scan_enable_port
  restore_scan_enable $mode_file $scan_enable_port
  set_propagated_clock [all_clocks]
  write_sdc $handoff_dir/$design.$view_mode.sdc
  exit
}

# layout views
if {$view_corner eq ""} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef

  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER}
          || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $handoff_dir/$design.v
  write_verilog -include_pwr_gnd $handoff_dir/${design}_pg.v

  define_process_corner -ext_model_index 0 X
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $handoff_dir/$design.spef

  # scan chains in shift order
  # Each chain is followed from its scan_in port through buffers and
  # inverters to the SI pin of each flop in turn and on to its scan_out port.
  # A flop keeps the bit at its SI and drives the next SI from QN, so every
  # flop inverts, and so does every inverter on the way.
  set block [ord::get_db_block]
  set chain_domains {}
  dict for {domain numbers} $scan_chains {
    foreach number $numbers {
      dict set chain_domains $number $domain
    }
  }
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
      dict set scan_flops [$inst getName] ""
    }
  }

  # SI pins and scan outputs that a net reaches through buffers and
  # inverters, each with the parity of the inversions on the way
  proc scan_loads {net parity} {
    set found {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_out_port\\\[*" [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[iterm_name $iterm] eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[is_buffer_or_inverter $inst]} {
        set next [expr {($parity + [[liberty_cell $inst] is_inverter]) % 2}]
        set output [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
        if {$output ne "NULL"} {
          lappend found {*}[scan_loads $output $next]
        }
      }
    }
    return $found
  }

  set chain_lines {}
  set flop_lines {}
  foreach number [lsort -integer [dict keys $chain_domains]] {
    set domain [dict get $chain_domains $number]
    set scan_in "$scan_in_port\[$number\]"
    set scan_out "$scan_out_port\[$number\]"
    set bterm [$block findBTerm $scan_in]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      flow_fail "scan port $scan_in is missing or open"
    }
    set net [$bterm getNet]
    set parity 0
    set length 0
    while {1} {
      set loads [scan_loads $net $parity]
      if {[llength $loads] != 1} {
        flow_fail "chain $number reaches [llength $loads] scan loads after $length flops"
      }
      lassign [lindex $loads 0] kind load parity
      if {$kind eq "port"} {
        if {$load ne $scan_out} {
          flow_fail "chain $number ends at $load, not at $scan_out"
        }
        break
      }
      set name [$load getName]
      if {![dict exists $scan_flops $name]} {
        flow_fail "chain $number reaches $name, which is no scan flop"
      }
      if {[dict get $scan_flops $name] ne ""} {
        flow_fail "$name is on chain [dict get $scan_flops $name] and on chain $number"
      }
      if {[clock_domain $load] ne $domain} {
        flow_fail "$name on chain $number is clocked by '[clock_domain $load]', not $domain"
      }
      dict set scan_flops $name $number
      incr length
      lappend flop_lines "flop $number $length [expr {$parity ? "-" : "+"}] [string map {\\ {}} $name]"
      set parity [expr {1 - $parity}]
      set net [[$load findITerm QN] getNet]
      if {$net eq "NULL"} {
        flow_fail "$name on chain $number has no net on QN"
      }
    }
    lappend chain_lines "chain $number $domain $scan_in $scan_out $length\
      [expr {$parity ? "inverted" : "true"}]"
  }
  # Spare flops stay off the chains, with SI on a tie cell.
  set stray {}
  set spares_left 0
  dict for {name number} $scan_flops {
    if {$number ne ""} {
      continue
    }
    set net [[[$block findInst $name] findITerm SI] getNet]
    set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
    if {[string match $spare_prefix* $name] && $driver ne "" && ![string match "*dbBTerm*" $driver]
        && [llength [signal_iterms [$driver getInst] INPUT]] == 0} {
      incr spares_left
    } else {
      lappend stray $name
    }
  }
  if {[llength $stray] > 0} {
    flow_fail "[llength $stray] scan flops are on no chain, such as [lindex $stray 0]"
  }
  set output [open $handoff_dir/${design}_chains.txt w]
  puts $output "# Generated by flow/stage/handoff.tcl from $layout"
  puts $output "# Scan chains in shift order. A chain line gives its clock, ports, length"
  puts $output "# and whether a bit leaves at scan_out as it was shifted in (true) or"
  puts $output "# inverted. A flop line gives the chain, the place from scan_in and"
  puts $output "# whether the flop holds a bit as shifted in (+) or its complement (-)."
  puts $output [join $chain_lines \n]
  puts $output [join $flop_lines \n]
  close $output
  puts "scan chains: [expr {[dict size $scan_flops] - $spares_left}] flops in [llength $chain_lines] chains,\
    $spares_left spare flops left out"
  exit
}

# timing view
# write_timing_model adds the driving cell of the clock port to every arc, so
# the view is written from a copy of the constraints without set_driving_cell.
set parasitics $handoff_dir/$design.spef
if {![file exists $parasitics]} {
  flow_fail "$parasitics not found, the layout views come first"
}
read_spef $parasitics

set input [open $constraints]
set text [read $input]
close $input
set view_constraints $work_dir/$design.views.sdc
set output [open $view_constraints w]
puts $output "# Generated by flow/stage/handoff.tcl from $constraints without set_driving_cell"
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $output $line
  }
}
close $output

read_constraints $view_constraints $macro_masters $scan_enable_port
restore_scan_enable $view_constraints $scan_enable_port
set_propagated_clock [all_clocks]
write_timing_model -corner [lindex $stage_corners 0] -library_name ${design}_$view_corner \
  -cell_name $design $handoff_dir/${design}_$view_corner.lib
exit
