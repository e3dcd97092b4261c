# Worst setup path of each listed class at placement, stage by stage
#
# Reads a stage database with ideal clocks and placement estimates, as
# flow/path_classes.tcl does for a placed stage, and for each startpoint and
# endpoint pair in PATH_PAIRS ("start end" pin names, one pair a line) prints
# the path with the place of every cell and the wire length of every net.

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
source flow/[flow_setting FLOW_DESIGN umq_filter]/setup.tcl

set layout [flow_setting FLOW_REPORT_DB $build_dir/place/2_place.odb]
set pairs [split [string trim [flow_setting PATH_PAIRS {}]] \n]
if {[llength $pairs] == 0} {
  flow_fail "no PATH_PAIRS given"
}
read_kit $platform_dir $flavors $macro_masters {ss SS}
set_kit_parasitics $platform_dir
read_db $layout
read_constraints $constraints $macro_masters $scan_enable_port
set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -placement

# half perimeter of a net's pins, in um
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [iterm_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [bterm_center $bterm] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

foreach pair $pairs {
  lassign $pair from to
  set paths [find_timing_paths -from [get_pins $from] -to [get_pins $to] -path_delay max]
  if {[llength $paths] == 0} {
    flow_fail "no path from $from to $to"
  }
  set path [lindex $paths 0]
  puts [format "path %s -> %s, slack %.1f ps" $from $to [get_property $path slack]]
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [inst_center $inst] x y
    set net_length ""
    if {$previous ne ""} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL"} {
        set net_length [format "net %.1f um" [net_span $net]]
      }
    }
    puts [format "  %8.1f ps  %-60s %-24s x %6.1f y %6.1f %s" [get_property $point arrival] $name \
            [[$inst getMaster] getName] [to_microns $x] [to_microns $y] $net_length]
    set previous $pin
  }
}
exit
