# core_clk insertion delay, skew and port register spread at one corner

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
source flow/[flow_setting FLOW_DESIGN umq_filter]/setup.tcl

set corner [string toupper [flow_setting CLOCK_CORNER SS]]
set layout [flow_setting CLOCK_DB $build_dir/finish/5_finish.odb]
set max_insertion 350.0
set max_skew 80.0
set max_port_spread 30.0

proc give_up {reason} {
  puts "clock $::corner: ERROR, $reason"
  exit 1
}

# inputs
if {$corner ni {SS FF}} {
  give_up "corner $corner is neither SS nor FF"
}
if {![file readable $layout]} {
  give_up "$layout not found"
}
set parasitics [flow_setting CLOCK_SPEF [file dirname $layout]/$design.spef]
if {[info exists ::env(CLOCK_SPEF)] && ![file readable $parasitics]} {
  give_up "$parasitics not found"
}

# One corner a session, because the timer mixes the clock latencies of the
# corners loaded together.
read_kit $platform_dir $flavors $macro_masters [dict create [string tolower $corner] $corner]
set_kit_parasitics $platform_dir
if {[catch {read_db $layout} message]} {
  give_up "$layout cannot be read: $message"
}
if {[ord::get_db_block] eq "NULL"} {
  give_up "no design in $layout"
}
set ::clock_tree_built 1
read_constraints $constraints $macro_masters $scan_enable_port
set_propagated_clock [all_clocks]

if {[file readable $parasitics]} {
  if {[catch {read_spef $parasitics} message]} {
    give_up "$parasitics cannot be read: $message"
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated} $text]} {
    give_up "no annotation count after reading $parasitics"
  }
  set unannotated {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
      dict set unannotated $pin 1
    }
  }
  set source "parasitics from $parasitics"
} else {
  # Clock wires as the tree was built
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "estimated parasitics"
}

# sinks
# Insertion delay and skew are taken on the late arrival at each clock pin,
# with the late derate of the constraints.
set sinks [clock_sinks core_clk clk]
set registers 0
set macros 0
set latest {}
set earliest {}
set middle {}
foreach sink $sinks {
  set pin [get_pins [[$sink getInst] getName]/[iterm_name $sink]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set name [[$sink getInst] getName]/[iterm_name $sink]
  if {$latest eq "" || $late > [lindex $latest 0]} {
    set latest [list $late $name]
  }
  if {$earliest eq "" || $late < [lindex $earliest 0]} {
    set earliest [list $late $name]
  }
  if {[[[$sink getInst] getMaster] isBlock]} {
    incr macros
  } else {
    incr registers
    dict set middle [$sink getInst] [expr {($early + $late) / 2}]
  }
}
if {$registers == 0} {
  give_up "core_clk reaches no register in $layout"
}

# Every net of the tree must have its parasitics, or the figures are not
# those of the layout.
if {[info exists unannotated]} {
  set drivers {}
  foreach sink $sinks {
    set driver [net_driver [$sink getNet]]
    while {$driver ne "" && ![string match "*dbBTerm*" $driver]
           && ![dict exists $drivers $driver]} {
      set name [get_full_name [get_pins [[$driver getInst] getName]/[iterm_name $driver]]]
      dict set drivers $driver $name
      set driver [net_driver [[clock_input [$driver getInst]] getNet]]
    }
  }
  set missing [lmap name [dict values $drivers] {
    expr {[dict exists $unannotated $name] ? $name : [continue]}}]
  if {[llength $missing] > 0} {
    give_up "[llength $missing] clock nets have no parasitics in $parasitics, such as [lindex $missing 0]"
  }
}

puts "clock report: $layout at $corner, $source"
puts "core_clk sinks: $registers registers, $macros macros"
puts [format "  latest   %6.1f ps  %s" {*}$latest]
puts [format "  earliest %6.1f ps  %s" {*}$earliest]

# port registers around the mean
# The mean is taken over the registers alone, midway between the early and
# late arrival of each, as the sign-off timing check takes it.
set mean [expr {[tcl::mathop::+ {*}[dict values $middle]] / $registers}]
set offsets {}
foreach inst [port_registers [port_names {hdr_* probe_* result_* scan_in* scan_out*}]] {
  if {[dict exists $middle $inst]} {
    lappend offsets [list [expr {[dict get $middle $inst] - $mean}] [$inst getName]]
  }
}
if {[llength $offsets] == 0} {
  give_up "no core_clk register found on a port path"
}
set offsets [lsort -real -decreasing -index 0 [lmap entry $offsets {
  list [expr {abs([lindex $entry 0])}] {*}$entry}]]

# verdicts
set insertion [lindex $latest 0]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set spread [lindex $offsets 0 0]
set failed 0
proc verdict {value limit} {
  if {$value > $limit} {
    incr ::failed
    return FAIL
  }
  return PASS
}
puts [format "insertion delay  %s  %6.1f ps (at most %.0f)" \
        [verdict $insertion $max_insertion] $insertion $max_insertion]
puts [format "skew             %s  %6.1f ps (at most %.0f)" \
        [verdict $skew $max_skew] $skew $max_skew]
puts [format "port registers   %s  %6.1f ps from the mean of %.1f ps (at most %.0f), %d registers" \
        [verdict $spread $max_port_spread] $spread $mean $max_port_spread [llength $offsets]]
foreach entry [lrange $offsets 0 4] {
  puts [format "  %+7.1f  %s" [lindex $entry 1] [lindex $entry 2]]
}

set figures [format "insertion %.1f ps, skew %.1f ps, port registers %.1f ps" $insertion $skew $spread]
if {$failed > 0} {
  puts "clock $corner: FAIL, $figures"
  exit 1
}
puts "clock $corner: PASS, $figures"
exit
