# The clock buffer ahead of one result port register swapped for the slowest buffer

source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
source flow/[flow_setting FLOW_DESIGN umq_filter]/setup.tcl

set layout $::env(CASE_REAL_DB)
set copy $::env(CASE_DB)
set slow_master HB1xp67_ASAP7_75t_R

read_kit $platform_dir $flavors $macro_masters {ss SS}
read_db $layout
set slow [[ord::get_db] findMaster $slow_master]
if {$slow eq "NULL"} {
  puts "case: no master $slow_master"
  exit 1
}

# first result register, by name, whose clock comes straight from a buffer
set registers {}
foreach register [port_registers [port_names {result_data*}]] {
  lappend registers [list [$register getName] $register]
}
set swapped ""
foreach entry [lsort -index 0 $registers] {
  lassign $entry name register
  set driver [net_driver [[$register findITerm CLK] getNet]]
  if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
    continue
  }
  set buffer [$driver getInst]
  set cell [liberty_cell $buffer]
  if {$cell ne "" && [$cell is_buffer]} {
    set swapped [list $name [$buffer getName] [[$buffer getMaster] getName]]
    $buffer swapMaster $slow
    break
  }
}
if {$swapped eq ""} {
  puts "case: no result register is clocked by a buffer"
  exit 1
}
lassign $swapped name buffer master
puts "case: $buffer ($master), the clock buffer of $name, is now $slow_master"
write_db $copy
exit
