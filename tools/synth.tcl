# gatesyn script: umq_filter, or the derivative, at the ASAP7 slow corner
# gatesyn tools/synth.tcl THREADS OUT_DIR RTL_FILES..

set threads [lindex $argv 0]
set out_dir [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
# The design's top and its macros: umq_filter by default, or the derivative's
# from DESIGN_TOP and DESIGN_MACROS.
set top umq_filter
set macros {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256}
if {[info exists env(DESIGN_TOP)] && $env(DESIGN_TOP) ne ""} {
  set top $env(DESIGN_TOP)
}
if {[info exists env(DESIGN_MACROS)] && $env(DESIGN_MACROS) ne ""} {
  set macros $env(DESIGN_MACROS)
}
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $threads

# Standard cells, slow corner
# LVT is read first and gives the flops. RVT and SLVT follow, and the SLVT
# share is checked below against the 35% cap.
foreach vt {LVT RVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}

# Macros, typical view only
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Cells kept out
# DFFHQx4 has no scan twin, so every flop must be a DFFHQN that the scan step
# can swap for SDFH. Flops of the other flavors are barred so that all come
# from LVT. The xp cells and scan cells follow the platform's own list.
set_dont_use {
  DFFHQx4_ASAP7_75t_*
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
  DFFASRHQN*_ASAP7_75t_R DFFASRHQN*_ASAP7_75t_SL
  DFFL*_ASAP7_75t_*
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF*_ASAP7*
}

# Registers as written
# The RTL check pairs registers by name, so none may be joined, dropped as
# constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/umq_filter.func.sdc

# Instantiated clock gates stay, also those tied enabled
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize -stages $out_dir/stages

# Reports
report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt

# Cell, flop and flavor counts, macros apart
set cells 0
set area 0.0
set macro_area 0.0
set flavors {L 0 R 0 SL 0}
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  incr cells
  set area [expr {$area + [get_property $cell area]}]
  regexp {_ASAP7_75t_(\w+)$} [get_property $cell ref_name] -> flavor
  dict incr flavors $flavor
}
set flops 0
foreach register [all_registers -cells] {
  if {![get_property $register is_macro]} {
    incr flops
  }
}
set share [expr {$cells ? 100.0 * [dict get $flavors SL] / $cells : 0.0}]
set summary [format "cells %d  flops %d  cell area %.1f um2  macro area %.1f um2\nLVT %d  RVT %d  SLVT %d (%.1f%%)\nworst slack %.1f ps (ideal clocks, wires by fan-out)" \
  $cells $flops $area $macro_area \
  [dict get $flavors L] [dict get $flavors R] [dict get $flavors SL] $share [worst_slack -max]]
puts $summary
set channel [open $out_dir/summary.txt w]
puts $channel $summary
close $channel

if {$share > 35.0} {
  puts "ERROR: the SLVT share of [format %.1f $share]% is over the 35% cap"
  exit 1
}

write_netlist $out_dir/$top.v
