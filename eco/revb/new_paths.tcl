# One corner a session: a timer can mix the clock latencies of corners
# loaded together.
set stage_corners {ss SS}
source flow/stage/common.tcl

# Worst setup paths at SS into and out of the registers that revision B
# added, and through its other new cells, on the changed layout.
set layout [flow_setting REVB_LAYOUT ""]
set record [flow_setting REVB_RECORD ""]
open_stage $layout
set ::clock_tree_built 1
read_constraints $constraints $macro_masters $scan_enable_port
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
read_spef [file dirname $layout]/$design.spef

set registers {}
set cells {}
set channel [open $record]
foreach line [split [read $channel] "\n"] {
  if {[lindex $line 0] ne "added"} {
    continue
  }
  set name [string map [list "\[" "\\\[" "\]" "\\\]"] [lindex $line 1]]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    puts "new-paths: ERROR, [lindex $line 1] of the record is not in the layout"
    exit 1
  }
  if {[string match "*new register*" $line]} {
    lappend registers [get_cells -quiet [$inst getName]]
  } else {
    lappend cells [get_cells -quiet [$inst getName]]
  }
}
close $channel
if {[llength $registers] == 0 || [llength $cells] == 0} {
  puts "new-paths: ERROR, no new registers or cells in $record"
  exit 1
}

proc worst {label paths} {
  if {[llength $paths] == 0} {
    puts "new-paths: ERROR, no timed path $label"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "new-paths: %s %+.1f ps, %s to %s" $label [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set data_pins {}
foreach register $registers {
  lappend data_pins [get_pins -of_objects $register -filter "direction == input && name == D"]
}
worst "into new registers" [find_timing_paths -to $data_pins -path_delay max -corner ss -sort_by_slack]
worst "out of new registers" [find_timing_paths -from $registers -path_delay max -corner ss -sort_by_slack]
set outputs {}
foreach cell $cells {
  lappend outputs [get_pins -of_objects $cell -filter "direction == output"]
}
worst "through new cells" [find_timing_paths -through $outputs -path_delay max -corner ss -sort_by_slack]
exit
